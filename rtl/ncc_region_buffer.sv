// Region memories and the broadcast to the partitions
//
// Each full-resolution region fills one 512 x 64 bank, and its decimated
// copy one half of the 256 x 64 memory. The sequencer's broadcast reads go
// first on every macro, the integral's reads next, and half-resolution
// writes wait in a four-word queue. Every macro input and the broadcast word
// come from registers, since the macros sit between the stream input and
// the partitions.

module ncc_region_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        roi_start,
  input  logic        roi_start_bank,
  input  logic        roi_wr_en,
  input  logic        roi_wr_bank,
  input  logic [8:0]  roi_wr_addr,
  input  logic [63:0] roi_wr_data,
  input  logic        hres_wr_en,
  input  logic        hres_wr_half,
  input  logic [6:0]  hres_wr_addr,
  input  logic [63:0] hres_wr_data,
  output logic        hres_wr_ready,
  output logic [7:0]  hres_words0,
  output logic [7:0]  hres_words1,
  input  logic        bcast_req,
  input  logic        bcast_full,
  input  logic        bcast_bank,
  input  logic [8:0]  bcast_addr,
  input  logic        bcast_first,
  input  logic [3:0]  bcast_parts,
  input  logic        ib_rd_en,
  input  logic        ib_rd_half,
  input  logic [6:0]  ib_rd_addr,
  output logic        ib_rd_grant,
  output logic        ib_rd_valid,
  output logic [63:0] ib_rd_data,
  output logic [3:0]  roi_valid,
  output logic        roi_first,
  output logic [63:0] roi_data
);

  localparam int QUEUE = 4;

  logic        half_read;
  logic [QUEUE-1:0][63:0] queue_data;
  logic [QUEUE-1:0][6:0]  queue_addr;
  logic [QUEUE-1:0]       queue_half;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [1:0]  full_cs;
  logic [1:0]  full_we;
  logic [63:0] full_wdata;
  logic        half_cs;
  logic        half_we;
  logic [7:0]  half_addr;
  logic [63:0] half_wdata;
  logic [63:0] full_rdata [2];
  logic [63:0] half_rdata;
  logic [1:0]  src_full [3];
  logic [2:0]  src_first;
  logic [3:0]  src_parts [3];
  logic [2:0]  ib_pipe;
  logic [63:0] bcast_word;
  logic        pop_clk;
  logic        full_data_clk;
  logic        bcast_clk;

  // Half-resolution arbitration
  assign half_read = bcast_req & ~bcast_full;
  assign ib_rd_grant = ib_rd_en & ~half_read;
  assign queue_pop = (queue_count != 3'd0) & ~half_read & ~ib_rd_en;
  assign hres_wr_ready = queue_count != 3'(QUEUE);

  // Write queue
  // Each entry is clocked only when the stream input writes it.
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic        entry_clk;
    logic [63:0] data;
    logic [6:0]  addr;
    logic        half;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (hres_wr_en & (queue_tail == 2'(i))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= hres_wr_data;
      addr <= hres_wr_addr;
      half <= hres_wr_half;
    end

    assign queue_data[i] = data;
    assign queue_addr[i] = addr;
    assign queue_half[i] = half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (hres_wr_en) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(hres_wr_en) - 3'(queue_pop);
    end
  end

  // Words written since each region header
  // A word counts once its write is at the macro pins, so a read requested
  // in the next cycle already finds it. The counters and the write data
  // register run only while a header comes or the queue holds a word, and in
  // reset, so that the reset also acts in simulation when it starts low.
  ncc_clock_gate u_pop_gate (
    .clk        (clk),
    .enable     (~rst_n | roi_start | (queue_count != 3'd0)),
    .test_enable(scan_en),
    .gclk       (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      hres_words0 <= '0;
      hres_words1 <= '0;
    end else begin
      if (roi_start && !roi_start_bank) begin
        hres_words0 <= '0;
      end else if (queue_pop && !queue_half[queue_head]) begin
        hres_words0 <= hres_words0 + 1'b1;
      end
      if (roi_start && roi_start_bank) begin
        hres_words1 <= '0;
      end else if (queue_pop && queue_half[queue_head]) begin
        hres_words1 <= hres_words1 + 1'b1;
      end
    end
  end

  // Macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_cs <= '0;
      full_we <= '0;
      half_cs <= 1'b0;
      half_we <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        full_cs[b] <= (roi_wr_en && roi_wr_bank == 1'(b)) || (bcast_req && bcast_full && bcast_bank == 1'(b));
        full_we[b] <= roi_wr_en && roi_wr_bank == 1'(b);
      end
      half_cs <= half_read | ib_rd_en | queue_pop;
      half_we <= queue_pop;
    end
  end

  ncc_clock_gate u_full_data_gate (
    .clk        (clk),
    .enable     (roi_wr_en),
    .test_enable(scan_en),
    .gclk       (full_data_clk)
  );

  always_ff @(posedge full_data_clk) begin
    full_wdata <= roi_wr_data;
  end

  // The write data follows the queue head, and the macro takes it in the
  // cycle after the pop.
  always_ff @(posedge pop_clk) begin
    half_wdata <= queue_data[queue_head];
  end

  always_ff @(posedge clk) begin
    if (half_read) begin
      half_addr <= {bcast_bank, bcast_addr[6:0]};
    end else if (ib_rd_en) begin
      half_addr <= {ib_rd_half, ib_rd_addr};
    end else if (queue_pop) begin
      half_addr <= {queue_half[queue_head], queue_addr[queue_head]};
    end
  end

  // Macros
  // A region is written only into a bank that no component holds, so a
  // broadcast read and a write never meet on one macro.
  for (genvar b = 0; b < 2; b++) begin : g_full
    logic       addr_clk;
    logic [8:0] addr;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     ((roi_wr_en & (roi_wr_bank == 1'(b))) | (bcast_req & bcast_full & (bcast_bank == 1'(b)))),
      .test_enable(scan_en),
      .gclk       (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= (roi_wr_en && roi_wr_bank == 1'(b)) ? roi_wr_addr : bcast_addr;
    end

    ncc_sram_512x64 u_sram (
      .clk  (clk),
      .cs   (full_cs[b]),
      .we   (full_we[b]),
      .addr (addr),
      .wdata(full_wdata),
      .rdata(full_rdata[b])
    );
  end

  ncc_sram_256x64 u_half (
    .clk  (clk),
    .cs   (half_cs),
    .we   (half_we),
    .addr (half_addr),
    .wdata(half_wdata),
    .rdata(half_rdata)
  );

  // Read sources alongside the macro pipe
  // Stage 0 is the macro input register, stage 2 the pin register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        src_full[s] <= '0;
        src_parts[s] <= '0;
      end
      src_first <= '0;
      ib_pipe <= '0;
    end else begin
      src_full[0] <= {bcast_req & bcast_full & bcast_bank, bcast_req & bcast_full & ~bcast_bank};
      src_first[0] <= bcast_first;
      src_parts[0] <= bcast_req ? bcast_parts : 4'd0;
      ib_pipe[0] <= ib_rd_grant;
      for (int s = 1; s < 3; s++) begin
        src_full[s] <= src_full[s-1];
        src_parts[s] <= src_parts[s-1];
      end
      src_first[2:1] <= src_first[1:0];
      ib_pipe[2:1] <= ib_pipe[1:0];
    end
  end

  // Integral reads return from the pin register
  assign ib_rd_valid = ib_pipe[2];
  assign ib_rd_data = half_rdata;

  // Broadcast register
  always_comb begin
    if (src_full[2][1]) begin
      bcast_word = full_rdata[1];
    end else if (src_full[2][0]) begin
      bcast_word = full_rdata[0];
    end else begin
      bcast_word = half_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_valid <= '0;
      roi_first <= 1'b0;
    end else begin
      roi_valid <= src_parts[2];
      roi_first <= src_first[2];
    end
  end

  ncc_clock_gate u_bcast_gate (
    .clk        (clk),
    .enable     (|src_parts[2]),
    .test_enable(scan_en),
    .gclk       (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    roi_data <= bcast_word;
  end

endmodule
