// Integral image of the half-resolution region
//
// Builds the inclusive sums S[y][x] of the pixels and of their squares for the
// 32 x 32 region, and answers window sum requests from the four corners of the
// window, which always sit in four different quadrant banks. The build takes
// each entry as the one above it plus the row prefix, with a read and a write
// per entry in each bank. The right column half runs one row behind the left, so
// that the left half's row total is known when the right half needs it, and
// the two halves share one schedule of 33 passes of 32 cycles.

module ncc_integral (
  input  logic        clk,
  input  logic        rst_n,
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
    logic [25:0] sumsq;
    logic [17:0] sum;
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
  logic       request_valid;
  logic [7:0] request_addr;
  logic       request_row_high;
  logic       request_col_high;
  logic [3:0] request_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ws_req;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= {ws_cy - 4'd1, ws_cx - 4'd1};
    request_row_high <= ws_cy != 4'd0;
    request_col_high <= ws_cx != 4'd0;
  end

  assign request_banks = request_valid ? {request_row_high & request_col_high, request_row_high, request_col_high, 1'b1} : 4'd0;

  // Build state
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

  // Word queues, one per column half
  logic [63:0] queue [2][2];
  logic [1:0]  queue_count [2];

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
  logic [1:0]  fifo_count;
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
  assign pixels_ready = (~half_on[0] | (queue_count[0] != 2'd0)) & (~half_on[1] | (queue_count[1] != 2'd0));
  assign read_free = (read_banks & request_banks) == 4'd0;
  assign read_go = active & (issue_pass <= LAST_PASS) & pixels_ready & (fifo_count == 2'd0) & ~stage1_valid & read_free;
  assign pop[0] = read_go & half_on[0] & (issue_pair[2:0] == 3'd7);
  assign pop[1] = read_go & half_on[1] & (issue_pair[2:0] == 3'd7);

  for (genvar h = 0; h < 2; h++) begin : g_pixel
    assign pixel[h] = queue[h][0][8*issue_pair[2:0] +: 8];
  end

  // Write side of the build
  logic        write_go;
  logic [5:0]  write_row [2];
  logic [3:0]  write_banks;
  entry_t      fifo [2][2];

  assign write_row[0] = write_pass;
  assign write_row[1] = write_pass - 6'd1;
  assign write_banks[0] = (write_pass != LAST_PASS) & ~write_row[0][4];
  assign write_banks[1] = (write_pass != 6'd0) & ~write_row[1][4];
  assign write_banks[2] = (write_pass != LAST_PASS) & write_row[0][4];
  assign write_banks[3] = (write_pass != 6'd0) & write_row[1][4];
  assign write_go = (fifo_count != 2'd0) & ((write_banks & request_banks) == 4'd0);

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

    assign bank_wdata[b] = {4'd0, fifo[0][b%2]};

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
  // only in stage 3, since a window read may follow it on the same bank.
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

  for (genvar h = 0; h < 2; h++) begin : g_entry
    always_comb begin
      if (!stage2_reading[h]) begin
        above[h] = '0;
      end else if (stage2_row_high[h]) begin
        above[h] = bank_rdata[2+h][43:0];
      end else begin
        above[h] = bank_rdata[h][43:0];
      end
    end

    assign entry[h].sum = above[h].sum + 18'(prefix[h].sum);
    assign entry[h].sumsq = above[h].sumsq + 26'(prefix[h].sumsq);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_go & ~build_start;
      stage2_valid <= stage1_valid & ~build_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      stage1_first <= issue_pair == 4'd0;
      stage1_reading <= reading;
      stage1_row_high <= {read_row[1][4], read_row[0][4]};
      for (int h = 0; h < 2; h++) begin
        stage1_pixel[h] <= pixel[h];
        stage1_square[h] <= pixel[h] * pixel[h];
      end
    end
    if (stage1_valid) begin
      stage2_reading <= stage1_reading;
      stage2_row_high <= stage1_row_high;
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
  end

  // Write queue, head in place 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
    end else if (build_start) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, stage2_valid} - {1'b0, write_go};
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      fifo[0] <= fifo[1];
    end
    if (stage2_valid) begin
      fifo[fifo_count[0] & ~write_go] <= entry;
    end
  end

  // Schedule and fetch counters
  always_ff @(posedge clk or negedge rst_n) begin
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
      for (int h = 0; h < 2; h++) begin
        words_used[h] <= '0;
        queue_count[h] <= '0;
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
        for (int h = 0; h < 2; h++) begin
          words_used[h] <= '0;
          queue_count[h] <= '0;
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
          queue_count[h] <= queue_count[h] + {1'b0, push[h]} - {1'b0, pop[h]};
        end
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

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (pop[h]) begin
        queue[h][0] <= queue[h][1];
      end
      if (push[h]) begin
        queue[h][queue_count[h][0] & ~pop[h]] <= ib_rd_data;
      end
    end
  end

  // Window sums
  // The banks are read in the cycle after the request and their words arrive
  // two cycles later; we then take the two row differences and subtract them.
  logic [1:0] window_valid;
  logic [1:0] window_row_high;
  logic [1:0] window_col_high;
  entry_t     corner_a;
  entry_t     corner_b;
  entry_t     corner_c;
  entry_t     corner_d;
  logic       difference_valid;
  entry_t     upper;
  entry_t     lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      difference_valid <= 1'b0;
      ws_valid <= 1'b0;
    end else begin
      window_valid <= {window_valid[0], request_valid};
      difference_valid <= window_valid[1];
      ws_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_row_high <= {window_row_high[0], request_row_high};
    window_col_high <= {window_col_high[0], request_col_high};
  end

  always_comb begin
    logic row_high;
    logic col_high;
    row_high = window_row_high[1];
    col_high = window_col_high[1];
    corner_a = bank_rdata[{row_high, col_high}][43:0];
    corner_b = row_high ? bank_rdata[{1'b0, col_high}][43:0] : '0;
    corner_c = col_high ? bank_rdata[{row_high, 1'b0}][43:0] : '0;
    corner_d = (row_high & col_high) ? bank_rdata[0][43:0] : '0;
  end

  always_ff @(posedge clk) begin
    if (window_valid[1]) begin
      upper.sum <= corner_a.sum - corner_c.sum;
      upper.sumsq <= corner_a.sumsq - corner_c.sumsq;
      lower.sum <= corner_b.sum - corner_d.sum;
      lower.sumsq <= corner_b.sumsq - corner_d.sumsq;
    end
    if (difference_valid) begin
      ws_sum <= upper.sum - lower.sum;
      ws_sumsq <= upper.sumsq - lower.sumsq;
    end
  end

endmodule
