// Image stream input

// Words enter a two-entry skid FIFO behind a registered s_axis_tready, and packets are
// decoded at its head. Region words are taken one a cycle and go to the full-resolution
// bank and, decimated, to the half-resolution queue. Template words are taken one every
// four cycles while a quarter of their pixels is squared in each cycle for the sums, and
// their half-resolution words use the store's write port in between. A template header
// waits at the head until every earlier region has its result.

module ncc_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        cfg_valid,

  output logic        tpl_wr_en,
  output logic [1:0]  tpl_wr_part,
  output logic [9:0]  tpl_wr_addr,
  output logic [63:0] tpl_wr_data,
  output logic [23:0] tpl_valid,

  output logic        roi_start,
  output logic        roi_start_bank,
  output logic        roi_wr_en,
  output logic        roi_wr_bank,
  output logic [8:0]  roi_wr_addr,
  output logic [63:0] roi_wr_data,

  output logic        hres_wr_en,
  output logic        hres_wr_half,
  output logic [6:0]  hres_wr_addr,
  output logic [63:0] hres_wr_data,
  input  logic        hres_wr_ready,

  output logic        comp_valid,
  output logic        comp_stored,
  output logic [15:0] comp_tag,
  output logic        comp_bank,
  output logic [1:0]  comp_error,
  input  logic        comp_take,
  input  logic        comp_release,

  output logic        ev_error
);

  localparam logic [3:0] KIND_TEMPLATE = 4'd1;
  localparam logic [3:0] KIND_REGION = 4'd2;

  // Cycles per template word (2 or 4), and the pixels squared in each of them
  localparam int SHARES = 4;
  localparam int SHARE_BITS = $clog2(SHARES);
  localparam int FULL_PIXELS = 8 / SHARES;
  localparam int HALF_PIXELS = 4 / SHARES;
  localparam logic [SHARE_BITS-1:0] SHARE_LAST = SHARE_BITS'(SHARES - 1);

  typedef enum logic [1:0] {
    PACKET_HEADER,
    PACKET_TEMPLATE,
    PACKET_REGION,
    PACKET_DROP
  } packet_state_t;

  // Skid FIFO
  logic [64:0] skid_words [2];
  logic        skid_wr_ptr;
  logic        skid_rd_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        push;
  logic        pop;

  // Packet decode
  logic        head_clk;
  packet_state_t state;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_valid;
  logic [3:0]  head_kind;
  logic [4:0]  head_angle;
  logic        head_angle_ok;
  logic [9:0]  word_count;
  logic        header_pop;
  logic        payload_pop;
  logic        template_pop;
  logic        template_done;
  logic        template_exact;
  logic        region_makes_half;
  logic        half_room;
  logic        region_header;
  logic        template_waits;
  logic        template_at_head;

  // Template angle and pacing
  logic [1:0]  tpl_part;
  logic [2:0]  tpl_local;
  logic        full_active;
  logic [SHARE_BITS-1:0] full_share;
  logic        half_active;
  logic [SHARE_BITS-1:0] half_share;
  logic        sums_due;
  logic        pace_hold;

  // First pipeline stage
  logic        p1_clk;
  logic        p1_template;
  logic        p1_region;
  logic [8:0]  p1_index;
  logic [63:0] p1_data;
  logic        p1_bank;
  logic        p1_odd_row;
  logic [2:0]  p1_word;
  logic        p1_makes_half;

  // Decimator output and its tags
  logic        dec_in_valid;
  logic        dec_tag_clk;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic [6:0]  half_addr_q;
  logic        half_bank_q;
  logic        half_region_q;
  logic        half_first_q;

  // Half-resolution queue
  logic [71:0] hres_entries [2];
  logic        hres_wr_ptr;
  logic        hres_rd_ptr;
  logic [1:0]  hres_count;
  logic        hres_push;
  logic        hres_inflight;

  // Template sums
  logic        full_sums_clk;
  logic [8*FULL_PIXELS-1:0] full_pixels;
  logic [10:0] full_share_sum;
  logic [18:0] full_share_sumsq;
  logic        full_first;
  logic [17:0] full_sum;
  logic [26:0] full_sumsq;
  logic        half_sums_clk;
  logic [8*HALF_PIXELS-1:0] half_pixels;
  logic [9:0]  half_share_sum;
  logic [17:0] half_share_sumsq;
  logic        half_first;
  logic [15:0] half_sum;
  logic [23:0] half_sumsq;

  // Template store writes
  logic        half_write;
  logic        full_sums_write;
  logic        half_sums_write;

  // Region banks
  logic [1:0]  bank_busy;
  logic [1:0]  bank_taken;
  logic [1:0]  bank_stored;
  logic [1:0]  bank_length_error;
  logic [1:0]  bank_template_error;
  logic [15:0] bank_tag [2];
  logic        next_bank;
  logic        region_bank;
  logic        take_ptr;
  logic        release_ptr;
  logic        regions_held;
  logic        take;
  logic        release_bank;

  // Skid FIFO
  // Each entry is clocked only when a word moves into it. Its gate takes s_axis_tvalid
  // from the pin through a single AND, well inside the pin's input budget.
  assign push = s_axis_tvalid & s_axis_tready;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic        entry_clk;
    logic [64:0] entry;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (skid_wr_ptr == 1'(e))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {s_axis_tlast, s_axis_tdata};
    end

    assign skid_words[e] = entry;
  end

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_wr_ptr <= ~skid_wr_ptr;
      end
      if (pop) begin
        skid_rd_ptr <= ~skid_rd_ptr;
      end
      s_axis_tready <= cfg_valid & (skid_count_next != 2'd2);
    end
  end

  // Head of the FIFO
  assign head_data = skid_words[skid_rd_ptr][63:0];
  assign head_last = skid_words[skid_rd_ptr][64];
  assign head_valid = skid_count != 2'd0;
  assign head_kind = head_data[3:0];
  assign head_angle = head_data[12:8];
  assign head_angle_ok = head_angle < 5'd24;

  assign regions_held = bank_busy[0] | bank_busy[1];
  assign region_header = head_kind == KIND_REGION;

  // A template with payload waits at the head of the FIFO, which holds it and at most one
  // more word, until every earlier region has its result. Its valid bit clears at once.
  assign template_waits = (head_kind == KIND_TEMPLATE) & head_angle_ok & ~head_last;
  assign template_at_head = head_valid & (state == PACKET_HEADER) & (head_kind == KIND_TEMPLATE) & head_angle_ok;
  assign template_exact = word_count == 10'd127;
  assign region_makes_half = ~word_count[9] & word_count[3] & word_count[0];

  // A half word from a word popped now reaches the queue two cycles later, and at most one
  // other is on its way, so we leave room for both.
  assign hres_inflight = p1_makes_half | (dec_valid & half_region_q);
  assign half_room = (hres_count == 2'd0) | ((hres_count == 2'd1) & ~hres_inflight);

  // Template pacing
  // A template word stays in the first stage until its last share is squared. After the
  // exact last word the next header also waits for the two sums writes, which still use
  // the template's angle.
  assign pace_hold = (full_active & (full_share != SHARE_LAST)) | (sums_due & (full_active | half_active));

  // Pop decision
  always_comb begin
    pop = 1'b0;
    if (head_valid && !pace_hold) begin
      case (state)
        PACKET_HEADER: pop = region_header ? ~bank_busy[next_bank] : ~(template_waits & regions_held);
        PACKET_REGION: pop = ~region_makes_half | half_room;
        default: pop = 1'b1;
      endcase
    end
  end

  assign header_pop = pop & (state == PACKET_HEADER);
  assign payload_pop = pop & (state != PACKET_HEADER);
  assign template_pop = payload_pop & (state == PACKET_TEMPLATE) & (word_count[9:7] == 3'd0);
  assign template_done = payload_pop & (state == PACKET_TEMPLATE) & head_last & template_exact;

  // Packet state
  // Nothing here changes without a word at the head, so the group stops with an empty FIFO.
  ncc_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PACKET_HEADER;
      word_count <= 10'd0;
    end else begin
      if (header_pop) begin
        word_count <= 10'd0;
        if (head_last) begin
          state <= PACKET_HEADER;
        end else if (head_kind == KIND_REGION) begin
          state <= PACKET_REGION;
        end else if (head_kind == KIND_TEMPLATE && head_angle_ok) begin
          state <= PACKET_TEMPLATE;
        end else begin
          state <= PACKET_DROP;
        end
      end else if (payload_pop) begin
        if (!word_count[9]) begin
          word_count <= word_count + 10'd1;
        end
        if (head_last) begin
          state <= PACKET_HEADER;
        end
      end
    end
  end

  // Template angle
  always_ff @(posedge head_clk) begin
    if (header_pop && head_kind == KIND_TEMPLATE) begin
      tpl_part <= 2'(head_angle / 5'd6);
      tpl_local <= 3'(head_angle % 5'd6);
    end
  end

  // Valid bits
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_valid <= 24'd0;
    end else if (template_at_head) begin
      tpl_valid[head_angle] <= 1'b0;
    end else if (template_done) begin
      tpl_valid[5'(6 * tpl_part) + 5'(tpl_local)] <= 1'b1;
    end
  end

  // Dropped packets and template errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_error <= 1'b0;
    end else if (header_pop) begin
      ev_error <= head_last & (head_kind != KIND_REGION);
    end else if (payload_pop && head_last) begin
      ev_error <= (state == PACKET_DROP) | ((state == PACKET_TEMPLATE) & ~template_exact);
    end else begin
      ev_error <= 1'b0;
    end
  end

  // Template shares and sums schedule
  // The half-resolution shares run one cycle behind the full-resolution ones, on the
  // decimator's output. The two sums words follow the last shares of the exact last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_active <= 1'b0;
      full_share <= '0;
      half_active <= 1'b0;
      half_share <= '0;
      sums_due <= 1'b0;
    end else begin
      if (template_pop) begin
        full_active <= 1'b1;
        full_share <= '0;
      end else if (full_active) begin
        full_active <= full_share != SHARE_LAST;
        full_share <= full_share + SHARE_BITS'(1);
      end
      half_active <= full_active & p1_odd_row;
      half_share <= full_share;
      if (template_done) begin
        sums_due <= 1'b1;
      end else if (half_sums_write) begin
        sums_due <= 1'b0;
      end
    end
  end

  // First pipeline stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_region <= 1'b0;
    end else begin
      p1_region <= payload_pop & (state == PACKET_REGION) & ~word_count[9];
    end
  end

  assign p1_template = full_active & (full_share == '0);

  ncc_clock_gate u_p1_gate (
    .clk        (clk),
    .enable     (head_valid & (state != PACKET_HEADER)),
    .test_enable(scan_en),
    .gclk       (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    if (payload_pop) begin
      p1_data <= head_data;
      p1_index <= word_count[8:0];
      p1_bank <= region_bank;
    end
  end

  assign p1_odd_row = p1_region ? p1_index[3] : p1_index[2];
  assign p1_word = p1_region ? p1_index[2:0] : {1'b0, p1_index[1:0]};
  assign p1_makes_half = p1_region & p1_index[3] & p1_index[0];

  // Full-resolution region writes
  assign roi_wr_en = p1_region;
  assign roi_wr_bank = p1_bank;
  assign roi_wr_addr = p1_index;
  assign roi_wr_data = p1_data;

  // Decimator
  assign dec_in_valid = p1_template | p1_region;

  ncc_decimator u_decimator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (dec_in_valid),
    .in_data   (p1_data),
    .in_odd_row(p1_odd_row),
    .in_word   (p1_word),
    .out_valid (dec_valid),
    .out_data  (dec_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_region_q <= 1'b0;
    end else begin
      half_region_q <= p1_region;
    end
  end

  ncc_clock_gate u_dec_tag_gate (
    .clk        (clk),
    .enable     (dec_in_valid),
    .test_enable(scan_en),
    .gclk       (dec_tag_clk)
  );

  always_ff @(posedge dec_tag_clk) begin
    half_addr_q <= p1_region ? {p1_index[8:4], p1_index[2:1]} : {2'b00, p1_index[6:3], p1_index[1]};
    half_bank_q <= p1_bank;
    half_first_q <= p1_index[6:0] == 7'd4;
  end

  // Half-resolution queue
  assign hres_push = dec_valid & half_region_q;
  assign hres_wr_en = (hres_count != 2'd0) & hres_wr_ready;
  assign hres_wr_data = hres_entries[hres_rd_ptr][63:0];
  assign hres_wr_addr = hres_entries[hres_rd_ptr][70:64];
  assign hres_wr_half = hres_entries[hres_rd_ptr][71];

  for (genvar e = 0; e < 2; e++) begin : g_hres
    logic        entry_clk;
    logic [71:0] entry;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (hres_push & (hres_wr_ptr == 1'(e))),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {half_bank_q, half_addr_q, dec_data};
    end

    assign hres_entries[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hres_count <= 2'd0;
      hres_wr_ptr <= 1'b0;
      hres_rd_ptr <= 1'b0;
    end else begin
      if (hres_push && !hres_wr_en) begin
        hres_count <= hres_count + 2'd1;
      end else if (hres_wr_en && !hres_push) begin
        hres_count <= hres_count - 2'd1;
      end
      if (hres_push) begin
        hres_wr_ptr <= ~hres_wr_ptr;
      end
      if (hres_wr_en) begin
        hres_rd_ptr <= ~hres_rd_ptr;
      end
    end
  end

  // Full-resolution template sums
  assign full_pixels = p1_data[8*FULL_PIXELS*full_share +: 8*FULL_PIXELS];
  assign full_first = (p1_index[6:0] == 7'd0) & (full_share == '0);

  always_comb begin
    full_share_sum = '0;
    full_share_sumsq = '0;
    for (int i = 0; i < FULL_PIXELS; i++) begin
      full_share_sum = full_share_sum + 11'(full_pixels[8*i +: 8]);
      full_share_sumsq = full_share_sumsq + 19'(full_pixels[8*i +: 8]) * 19'(full_pixels[8*i +: 8]);
    end
  end

  ncc_clock_gate u_full_sums_gate (
    .clk        (clk),
    .enable     (full_active),
    .test_enable(scan_en),
    .gclk       (full_sums_clk)
  );

  always_ff @(posedge full_sums_clk) begin
    full_sum <= (full_first ? 18'd0 : full_sum) + 18'(full_share_sum);
    full_sumsq <= (full_first ? 27'd0 : full_sumsq) + 27'(full_share_sumsq);
  end

  // Half-resolution template sums
  assign half_pixels = dec_data[32 + 8*HALF_PIXELS*half_share +: 8*HALF_PIXELS];
  assign half_first = half_first_q & (half_share == '0);

  always_comb begin
    half_share_sum = '0;
    half_share_sumsq = '0;
    for (int i = 0; i < HALF_PIXELS; i++) begin
      half_share_sum = half_share_sum + 10'(half_pixels[8*i +: 8]);
      half_share_sumsq = half_share_sumsq + 18'(half_pixels[8*i +: 8]) * 18'(half_pixels[8*i +: 8]);
    end
  end

  ncc_clock_gate u_half_sums_gate (
    .clk        (clk),
    .enable     (half_active),
    .test_enable(scan_en),
    .gclk       (half_sums_clk)
  );

  always_ff @(posedge half_sums_clk) begin
    half_sum <= (half_first ? 16'd0 : half_sum) + 16'(half_share_sum);
    half_sumsq <= (half_first ? 24'd0 : half_sumsq) + 24'(half_share_sumsq);
  end

  // Template store writes
  // The matcher registers these before the partitions. A template word is written in the
  // cycle after its pop, its half-resolution word in the next one, and the two sums words
  // after the last shares.
  assign half_write = dec_valid & ~half_region_q;
  assign full_sums_write = sums_due & ~full_active & half_active;
  assign half_sums_write = sums_due & ~full_active & ~half_active;

  assign tpl_wr_en = p1_template | half_write | full_sums_write | half_sums_write;
  assign tpl_wr_part = tpl_part;

  always_comb begin
    if (p1_template) begin
      tpl_wr_addr = {tpl_local, p1_index[6:0]};
      tpl_wr_data = p1_data;
    end else if (half_write) begin
      tpl_wr_addr = {2'b11, tpl_local, half_addr_q[4:0]};
      tpl_wr_data = dec_data;
    end else if (full_sums_write) begin
      tpl_wr_addr = {6'b111100, tpl_local, 1'b0};
      tpl_wr_data = {5'd0, full_sumsq, 14'd0, full_sum};
    end else begin
      tpl_wr_addr = {6'b111100, tpl_local, 1'b1};
      tpl_wr_data = {8'd0, half_sumsq, 16'd0, half_sum};
    end
  end

  // Region banks
  assign take = comp_take & comp_valid;
  assign release_bank = comp_release & bank_taken[release_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      bank_taken <= 2'b00;
      bank_stored <= 2'b00;
      bank_length_error <= 2'b00;
      bank_template_error <= 2'b00;
      next_bank <= 1'b0;
      region_bank <= 1'b0;
      take_ptr <= 1'b0;
      release_ptr <= 1'b0;
      roi_start <= 1'b0;
      roi_start_bank <= 1'b0;
    end else begin
      roi_start <= 1'b0;
      if (header_pop && head_kind == KIND_REGION) begin
        bank_busy[next_bank] <= 1'b1;
        bank_taken[next_bank] <= 1'b0;
        bank_stored[next_bank] <= head_last;
        bank_length_error[next_bank] <= head_last;
        bank_template_error[next_bank] <= ~&tpl_valid;
        region_bank <= next_bank;
        next_bank <= ~next_bank;
        roi_start <= 1'b1;
        roi_start_bank <= next_bank;
      end
      if (payload_pop && state == PACKET_REGION && head_last) begin
        bank_stored[region_bank] <= 1'b1;
        bank_length_error[region_bank] <= word_count != 10'd511;
      end
      if (take) begin
        bank_taken[take_ptr] <= 1'b1;
        take_ptr <= ~take_ptr;
      end
      if (release_bank) begin
        bank_busy[release_ptr] <= 1'b0;
        bank_taken[release_ptr] <= 1'b0;
        release_ptr <= ~release_ptr;
      end
    end
  end

  // Region tags
  // The next free bank's tag takes every header that waits at the head. The region header
  // that claims the bank is the last one written, since the bank is busy from then on.
  for (genvar b = 0; b < 2; b++) begin : g_tag
    logic        tag_clk;
    logic [15:0] tag;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (head_valid & (state == PACKET_HEADER) & (next_bank == 1'(b)) & ~bank_busy[b]),
      .test_enable(scan_en),
      .gclk       (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= head_data[31:16];
    end

    assign bank_tag[b] = tag;
  end

  // Component queue
  assign comp_valid = bank_busy[take_ptr] & ~bank_taken[take_ptr];
  assign comp_stored = bank_stored[take_ptr];
  assign comp_tag = bank_tag[take_ptr];
  assign comp_bank = take_ptr;
  assign comp_error = {bank_template_error[take_ptr], bank_length_error[take_ptr]};

endmodule
