// Integral image of the half-resolution region
//
// Builds the inclusive sums S[y][x] of the pixels and of their squares for the
// 32 x 32 region, and answers window sum requests from the four corners of the
// window, which always sit in four different quadrant banks. The build takes
// each entry as the one above it plus the row prefix, and the right column half
// runs one row behind the left, so that the left half's row total is known when
// the right half needs it. Entries are kept modulo 2^16 and 2^24, which is all a
// 16 x 16 window needs, since the corner difference is exact in that width.

module ncc_integral (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        build_start,
  input  logic        build_half,
  input  logic [7:0]  hres_words,
  output logic [5:0]  build_rows,
  output logic        ib_rd_en,
  output logic        ib_rd_half,
  output logic [6:0]  ib_rd_addr,
  input  logic        ib_rd_grant,
  input  logic        ib_rd_valid,
  input  logic [63:0] ib_rd_data,
  input  logic        ws_req,
  input  logic [3:0]  ws_cx,
  input  logic [3:0]  ws_cy,
  output logic        ws_valid,
  output logic [17:0] ws_sum,
  output logic [25:0] ws_sumsq
);

  typedef struct packed {
    logic [23:0] sumsq;
    logic [15:0] sum;
  } entry_t;

  typedef struct packed {
    logic [20:0] sumsq;
    logic [12:0] sum;
  } prefix_t;

  localparam logic [5:0] LAST_PASS = 6'd32;
  localparam logic [7:0] FETCH_END = 8'd132;

  // Fetch slots
  // Slot 4p + s of pass p fetches, in the order they are consumed, the left
  // half's words 0 and 1 of row p (s = 0, 2) and the right half's words 2 and 3
  // of row p - 1 (s = 1, 3). The right half has no row in pass 0 and the left
  // half none in pass 32.
  function automatic logic slot_used(input logic [5:0] pass, input logic right);
    return pass <= LAST_PASS && !(right && pass == 6'd0) && !(!right && pass == LAST_PASS);
  endfunction

  function automatic logic [7:0] slot_after(input logic [7:0] slot);
    logic [7:0] next;
    next = slot + 8'd1;
    return slot_used(next[7:2], next[0]) ? next : slot + 8'd2;
  endfunction

  // Pass 32 only fetches row 31, so the pass is needed modulo 32 here.
  function automatic logic [6:0] slot_address(input logic [6:0] slot);
    logic [4:0] row;
    row = slot[6:2] - {4'd0, slot[0]};
    return {row, slot[0], slot[1]};
  endfunction

  // Window request
  // The corner rows cy - 1 and cy + 15 share their low four bits, and so do the
  // corner columns, so all four banks read one address. A corner at -1 is zero.
  logic       request_clk;
  logic       request_valid;
  logic [7:0] request_addr;
  logic       request_row_high;
  logic       request_col_high;
  logic [3:0] request_banks;
  logic [1:0] window_valid;
  logic [1:0] window_row_high;
  logic [1:0] window_col_high;

  ncc_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (ws_req | request_valid | window_valid[0]),
    .test_enable(scan_en),
    .gclk       (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ws_req;
    end
  end

  always_ff @(posedge request_clk) begin
    request_addr <= {ws_cy - 4'd1, ws_cx - 4'd1};
    request_row_high <= ws_cy != 4'd0;
    request_col_high <= ws_cx != 4'd0;
    window_row_high <= {window_row_high[0], request_row_high};
    window_col_high <= {window_col_high[0], request_col_high};
  end

  assign request_banks = request_valid ? {request_row_high & request_col_high, request_row_high, request_col_high, 1'b1} : 4'd0;

  // Build state
  logic       build_clk;
  logic       active;
  logic       half;
  logic [7:0] fetch_slot;
  logic [7:0] return_slot;
  logic [1:0] words_used [2];
  logic [2:0] outstanding;
  logic [2:0] discard;
  logic [5:0] issue_pass;
  logic [3:0] issue_pair;
  logic [5:0] write_pass;
  logic [3:0] write_pair;

  // Outside a build only a returning read word changes anything here. The
  // gate is also open in reset, so that the reset acts on these flops in
  // simulation when it starts low and has no falling edge.
  ncc_clock_gate u_build_gate (
    .clk        (clk),
    .enable     (~rst_n | build_start | active | ib_rd_valid),
    .test_enable(scan_en),
    .gclk       (build_clk)
  );

  // Word queues, two slots for each column half
  logic [1:0][63:0] queue [2];
  logic [1:0]  queue_write [2];
  logic [1:0]  queue_read [2];

  // Region buffer reads
  logic       fetch_half;
  logic [6:0] fetch_addr;
  logic       fetch_open;
  logic       fetch_grant;
  logic       keep;
  logic [1:0] push;
  logic [1:0] pop;

  assign fetch_half = fetch_slot[0];
  assign fetch_addr = slot_address(fetch_slot[6:0]);
  assign fetch_open = (fetch_slot < FETCH_END) & ({1'b0, fetch_addr} < hres_words);
  assign ib_rd_en = active & (discard == 3'd0) & fetch_open & (words_used[fetch_half] != 2'd2);
  assign ib_rd_half = half;
  assign ib_rd_addr = fetch_addr;
  assign fetch_grant = ib_rd_en & ib_rd_grant;
  assign keep = ib_rd_valid & (discard == 3'd0);
  assign push[0] = keep & ~return_slot[0];
  assign push[1] = keep & return_slot[0];

  // Each slot is clocked only when a word lands in it. At most two words of a
  // half are fetched and not yet used, so a push never finds both slots full.
  for (genvar h = 0; h < 2; h++) begin : g_queue
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic        slot_clk;
      logic [63:0] word;

      ncc_clock_gate u_gate (
        .clk        (clk),
        .enable     (push[h] & (queue_write[h][0] == 1'(s))),
        .test_enable(scan_en),
        .gclk       (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= ib_rd_data;
      end

      assign queue[h][s] = word;
    end
  end

  // Read side of the build
  // A pair of entries, column x on the left and x + 16 on the right, starts
  // with a read of the row above. Writes come first, and a read starts only
  // with no entry waiting and none started in the cycle before, which keeps at
  // most two entries in flight and gives one pair every two cycles.
  logic [1:0]  half_on;
  logic [1:0]  reading;
  logic [5:0]  read_row [2];
  logic [3:0]  read_banks;
  logic        pixels_ready;
  logic        read_free;
  logic        read_go;
  logic [7:0]  pixel [2];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic        stage1_valid;

  assign half_on[0] = issue_pass != LAST_PASS;
  assign half_on[1] = issue_pass != 6'd0;
  assign reading[0] = issue_pass != 6'd0 && issue_pass != LAST_PASS;
  assign reading[1] = issue_pass > 6'd1;
  assign read_row[0] = issue_pass - 6'd1;
  assign read_row[1] = issue_pass - 6'd2;
  assign read_banks[0] = reading[0] & ~read_row[0][4];
  assign read_banks[1] = reading[1] & ~read_row[1][4];
  assign read_banks[2] = reading[0] & read_row[0][4];
  assign read_banks[3] = reading[1] & read_row[1][4];
  assign pixels_ready = (~half_on[0] | (queue_write[0] != queue_read[0])) & (~half_on[1] | (queue_write[1] != queue_read[1]));
  assign read_free = (read_banks & request_banks) == 4'd0;
  assign read_go = active & (issue_pass <= LAST_PASS) & pixels_ready & (fifo_write == fifo_read) & ~stage1_valid & read_free;
  assign pop[0] = read_go & half_on[0] & (issue_pair[2:0] == 3'd7);
  assign pop[1] = read_go & half_on[1] & (issue_pair[2:0] == 3'd7);

  for (genvar h = 0; h < 2; h++) begin : g_pixel
    assign pixel[h] = queue[h][queue_read[h][0]][8*issue_pair[2:0] +: 8];
  end

  // Write side of the build
  logic        write_go;
  logic [5:0]  write_row [2];
  logic [3:0]  write_banks;
  entry_t [1:0][1:0] fifo;
  entry_t [1:0]      fifo_head;

  assign write_row[0] = write_pass;
  assign write_row[1] = write_pass - 6'd1;
  assign write_banks[0] = (write_pass != LAST_PASS) & ~write_row[0][4];
  assign write_banks[1] = (write_pass != 6'd0) & ~write_row[1][4];
  assign write_banks[2] = (write_pass != LAST_PASS) & write_row[0][4];
  assign write_banks[3] = (write_pass != 6'd0) & write_row[1][4];
  assign write_go = (fifo_write != fifo_read) & ((write_banks & request_banks) == 4'd0);
  assign fifo_head = fifo[fifo_read[0]];

  // Bank ports
  logic [3:0]  bank_cs;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [47:0] bank_wdata [4];
  logic [47:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_cs[b] = request_banks[b] | (read_go & read_banks[b]) | (write_go & write_banks[b]);
    assign bank_we[b] = write_go & write_banks[b];

    always_comb begin
      if (request_banks[b]) begin
        bank_addr[b] = request_addr;
      end else if (write_go) begin
        bank_addr[b] = {write_row[b%2][3:0], write_pair};
      end else begin
        bank_addr[b] = {read_row[b%2][3:0], issue_pair};
      end
    end

    assign bank_wdata[b] = {8'd0, fifo_head[b%2]};

    ncc_sram_256x48 u_sram (
      .clk  (clk),
      .cs   (bank_cs[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // Build pipeline
  // Stage 1 holds the pixels and their squares, stage 2 adds them to the row
  // prefix, and in stage 3 the row above arrives from the bank and the new
  // entry goes into the write queue. The data of a read is at the bank output
  // only in stage 3, since a window read may follow it on the same bank. The
  // stage registers load in every cycle of a build and are read only in the
  // cycle after a valid step.
  logic        prefix_clk;
  logic        stage1_first;
  logic [7:0]  stage1_pixel [2];
  logic [15:0] stage1_square [2];
  logic [1:0]  stage1_reading;
  logic [1:0]  stage1_row_high;
  logic        stage2_valid;
  logic [1:0]  stage2_reading;
  logic [1:0]  stage2_row_high;
  prefix_t     prefix [2];
  entry_t      above [2];
  entry_t      entry [2];

  ncc_clock_gate u_prefix_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gclk       (prefix_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_entry
    always_comb begin
      if (!stage2_reading[h]) begin
        above[h] = '0;
      end else if (stage2_row_high[h]) begin
        above[h] = bank_rdata[2+h][39:0];
      end else begin
        above[h] = bank_rdata[h][39:0];
      end
    end

    assign entry[h].sum = above[h].sum + 16'(prefix[h].sum);
    assign entry[h].sumsq = above[h].sumsq + 24'(prefix[h].sumsq);
  end

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_go & ~build_start;
      stage2_valid <= stage1_valid & ~build_start;
    end
  end

  always_ff @(posedge build_clk) begin
    stage1_first <= issue_pair == 4'd0;
    stage1_reading <= reading;
    stage1_row_high <= {read_row[1][4], read_row[0][4]};
    for (int h = 0; h < 2; h++) begin
      stage1_pixel[h] <= pixel[h];
      stage1_square[h] <= pixel[h] * pixel[h];
    end
    stage2_reading <= stage1_reading;
    stage2_row_high <= stage1_row_high;
  end

  always_ff @(posedge prefix_clk) begin
    if (stage1_first) begin
      prefix[0].sum <= 13'(stage1_pixel[0]);
      prefix[0].sumsq <= 21'(stage1_square[0]);
      prefix[1].sum <= prefix[0].sum + 13'(stage1_pixel[1]);
      prefix[1].sumsq <= prefix[0].sumsq + 21'(stage1_square[1]);
    end else begin
      for (int h = 0; h < 2; h++) begin
        prefix[h].sum <= prefix[h].sum + 13'(stage1_pixel[h]);
        prefix[h].sumsq <= prefix[h].sumsq + 21'(stage1_square[h]);
      end
    end
  end

  // Write queue
  // Two slots, each clocked only when an entry lands in it.
  for (genvar s = 0; s < 2; s++) begin : g_fifo
    logic         slot_clk;
    entry_t [1:0] held;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage2_valid & (fifo_write[0] == 1'(s))),
      .test_enable(scan_en),
      .gclk       (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= {entry[1], entry[0]};
    end

    assign fifo[s] = held;
  end

  // Schedule, fetch counters and queue pointers
  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      build_rows <= '0;
      fetch_slot <= '0;
      return_slot <= '0;
      issue_pass <= '0;
      issue_pair <= '0;
      write_pass <= '0;
      write_pair <= '0;
      outstanding <= '0;
      discard <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      for (int h = 0; h < 2; h++) begin
        words_used[h] <= '0;
        queue_write[h] <= '0;
        queue_read[h] <= '0;
      end
    end else begin
      outstanding <= outstanding + {2'd0, fetch_grant} - {2'd0, ib_rd_valid};
      if (build_start) begin
        // Words still on their way belong to the old build. We drop them and
        // hold new requests until they are all in, so at most four are ever out.
        active <= 1'b1;
        half <= build_half;
        build_rows <= '0;
        fetch_slot <= '0;
        return_slot <= '0;
        issue_pass <= '0;
        issue_pair <= '0;
        write_pass <= '0;
        write_pair <= '0;
        discard <= outstanding + {2'd0, fetch_grant} - {2'd0, ib_rd_valid};
        fifo_write <= '0;
        fifo_read <= '0;
        for (int h = 0; h < 2; h++) begin
          words_used[h] <= '0;
          queue_write[h] <= '0;
          queue_read[h] <= '0;
        end
      end else begin
        if (ib_rd_valid && discard != 3'd0) begin
          discard <= discard - 3'd1;
        end
        if (fetch_grant) begin
          fetch_slot <= slot_after(fetch_slot);
        end
        if (keep) begin
          return_slot <= slot_after(return_slot);
        end
        for (int h = 0; h < 2; h++) begin
          words_used[h] <= words_used[h] + {1'b0, fetch_grant && fetch_half == 1'(h)} - {1'b0, pop[h]};
          queue_write[h] <= queue_write[h] + {1'b0, push[h]};
          queue_read[h] <= queue_read[h] + {1'b0, pop[h]};
        end
        fifo_write <= fifo_write + {1'b0, stage2_valid};
        fifo_read <= fifo_read + {1'b0, write_go};
        if (read_go) begin
          issue_pair <= issue_pair + 4'd1;
          if (issue_pair == 4'd15) begin
            issue_pass <= issue_pass + 6'd1;
          end
        end
        if (write_go) begin
          write_pair <= write_pair + 4'd1;
          if (write_pair == 4'd15) begin
            write_pass <= write_pass + 6'd1;
            if (write_pass != 6'd0) begin
              build_rows <= write_pass;
            end
            if (write_pass == LAST_PASS) begin
              active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Window sums
  // The banks are read in the cycle after the request and their words arrive
  // two cycles later. With rh = (cy != 0) and ch = (cx != 0) the window is
  // b3 - b2 - b1 + b0 for rh and ch, b2 - b0 for rh alone, b1 - b0 for ch
  // alone and b0 for neither, where bk is bank k's word. We add the four words
  // in one sum, each negated as its inverse plus a carry, and hold the result
  // one more cycle for the fixed latency.
  logic       window_clk;
  logic       sum_clk;
  logic       row_high;
  logic       col_high;
  logic [3:0] corner_on;
  logic [3:0] corner_negated;
  logic [1:0] carry;
  entry_t     term [4];
  logic       sum_valid;
  entry_t     window_sum;
  entry_t     window_out;

  ncc_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_valid[1]),
    .test_enable(scan_en),
    .gclk       (window_clk)
  );

  ncc_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gclk       (sum_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      sum_valid <= 1'b0;
      ws_valid <= 1'b0;
    end else begin
      window_valid <= {window_valid[0], request_valid};
      sum_valid <= window_valid[1];
      ws_valid <= sum_valid;
    end
  end

  assign row_high = window_row_high[1];
  assign col_high = window_col_high[1];
  assign corner_on = {row_high & col_high, row_high, col_high, 1'b1};
  assign corner_negated = {1'b0, col_high, row_high, row_high ^ col_high};
  assign carry = 2'(corner_negated[0]) + 2'(corner_on[1] & corner_negated[1]) + 2'(corner_on[2] & corner_negated[2]);

  for (genvar b = 0; b < 4; b++) begin : g_term
    assign term[b] = corner_on[b] ? (bank_rdata[b][39:0] ^ {40{corner_negated[b]}}) : '0;
  end

  always_ff @(posedge window_clk) begin
    window_sum.sum <= term[0].sum + term[1].sum + term[2].sum + term[3].sum + 16'(carry);
    window_sum.sumsq <= term[0].sumsq + term[1].sumsq + term[2].sumsq + term[3].sumsq + 24'(carry);
  end

  always_ff @(posedge sum_clk) begin
    window_out <= window_sum;
  end

  assign ws_sum = {2'd0, window_out.sum};
  assign ws_sumsq = {2'd0, window_out.sumsq};

endmodule
