// Image stream input

// Words enter a two-entry skid FIFO behind a registered s_axis_tready, and packets are
// decoded at its head. Template words go to the partitions' store with one stall cycle for
// each half-resolution or sums word that shares the write port. Region words go to the
// full-resolution bank and, decimated, to the half-resolution queue. A table of the two
// region banks feeds the sequencer, and a template header waits at the head of the FIFO
// until every earlier region has its result.

module ncc_stream_in (
  input  logic        clk,
  input  logic        rst_n,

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

  typedef enum logic [1:0] {
    PACKET_HEADER,
    PACKET_TEMPLATE,
    PACKET_REGION,
    PACKET_DROP
  } packet_state_t;

  typedef enum logic [1:0] {
    EXTRA_NONE,
    EXTRA_HALF,
    EXTRA_FULL_SUMS,
    EXTRA_HALF_SUMS
  } extra_t;

  // Skid FIFO
  logic [63:0] skid_data [2];
  logic [1:0]  skid_last;
  logic        skid_wr_ptr;
  logic        skid_rd_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        push;
  logic        pop;

  // Packet decode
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
  logic        template_exact;
  logic        region_makes_half;
  logic        template_makes_half;
  logic        half_room;
  logic        region_header;
  logic        template_waits;
  logic        template_at_head;

  // Template angle and write port schedule
  logic [1:0]  tpl_part;
  logic [2:0]  tpl_local;
  logic [4:0]  tpl_angle;
  logic [1:0]  stall_left;
  logic        sums_due;
  extra_t      extra_next;
  extra_t      extra_q;

  // First pipeline stage
  logic        p1_template;
  logic        p1_region;
  logic [8:0]  p1_index;
  logic [63:0] p1_data;
  logic        p1_bank;
  logic        p1_odd_row;
  logic [2:0]  p1_word;
  logic        p1_makes_half;

  // Decimator output and its tags
  logic        dec_pixels;
  logic        dec_valid;
  logic [63:0] dec_data;
  logic [6:0]  half_addr_q;
  logic        half_bank_q;
  logic        half_region_q;
  logic        half_template_q;
  logic        half_first_q;

  // Half-resolution queue
  logic [63:0] hres_data [2];
  logic [6:0]  hres_addr [2];
  logic [1:0]  hres_half;
  logic        hres_wr_ptr;
  logic        hres_rd_ptr;
  logic [1:0]  hres_count;
  logic        hres_push;
  logic        hres_inflight;

  // Template sums
  logic [8:0]  pair_sum [4];
  logic [9:0]  quad_sum [2];
  logic [15:0] pixel_square [8];
  logic [16:0] square_pair [4];
  logic [10:0] pixel_sum;
  logic        full_sums_valid;
  logic        full_sums_first;
  logic [17:0] full_sum;
  logic [26:0] full_sumsq;
  logic [8:0]  half_pair_sum [2];
  logic [15:0] half_square [4];
  logic [16:0] half_square_pair [2];
  logic [9:0]  half_pixel_sum;
  logic        half_sums_valid;
  logic        half_sums_first;
  logic [15:0] half_sum;
  logic [23:0] half_sumsq;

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
  // While tready is high the entry at the write pointer is free, so the data flops take
  // the pins with an enable alone and tvalid only moves the pointers.
  assign push = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      skid_data[skid_wr_ptr] <= s_axis_tdata;
      skid_last[skid_wr_ptr] <= s_axis_tlast;
    end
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
  assign head_data = skid_data[skid_rd_ptr];
  assign head_last = skid_last[skid_rd_ptr];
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
  assign template_makes_half = (word_count[9:7] == 3'd0) & word_count[2] & word_count[0];
  assign region_makes_half = ~word_count[9] & word_count[3] & word_count[0];

  // A half word from a word popped now reaches the queue two cycles later, and at most one
  // other is on its way, so we leave room for both.
  assign hres_inflight = p1_makes_half | (dec_valid & half_region_q);
  assign half_room = (hres_count == 2'd0) | ((hres_count == 2'd1) & ~hres_inflight);

  // Pop decision
  always_comb begin
    pop = 1'b0;
    if (head_valid && stall_left == 2'd0) begin
      case (state)
        PACKET_HEADER: pop = region_header ? ~bank_busy[next_bank] : ~(template_waits & regions_held);
        PACKET_REGION: pop = ~region_makes_half | half_room;
        default: pop = 1'b1;
      endcase
    end
  end

  assign header_pop = pop & (state == PACKET_HEADER);
  assign payload_pop = pop & (state != PACKET_HEADER);

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge clk) begin
    if (header_pop && head_kind == KIND_TEMPLATE) begin
      tpl_angle <= head_angle;
      tpl_part <= 2'(head_angle / 5'd6);
      tpl_local <= 3'(head_angle % 5'd6);
    end
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_valid <= 24'd0;
    end else if (template_at_head) begin
      tpl_valid[head_angle] <= 1'b0;
    end else if (payload_pop && state == PACKET_TEMPLATE && head_last && template_exact) begin
      tpl_valid[tpl_angle] <= 1'b1;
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

  // Write port schedule
  // Each template word that completes a half-resolution word is followed by one stall
  // cycle, and the exact last word by three: half word, full sums, half sums.
  always_comb begin
    extra_next = EXTRA_NONE;
    if (stall_left != 2'd0) begin
      if (!sums_due || stall_left == 2'd3) begin
        extra_next = EXTRA_HALF;
      end else if (stall_left == 2'd2) begin
        extra_next = EXTRA_FULL_SUMS;
      end else begin
        extra_next = EXTRA_HALF_SUMS;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_left <= 2'd0;
      sums_due <= 1'b0;
      extra_q <= EXTRA_NONE;
    end else begin
      extra_q <= extra_next;
      if (payload_pop && state == PACKET_TEMPLATE && template_makes_half) begin
        if (head_last && template_exact) begin
          stall_left <= 2'd3;
          sums_due <= 1'b1;
        end else begin
          stall_left <= 2'd1;
          sums_due <= 1'b0;
        end
      end else if (stall_left != 2'd0) begin
        stall_left <= stall_left - 2'd1;
      end
    end
  end

  // First pipeline stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_template <= 1'b0;
      p1_region <= 1'b0;
    end else begin
      p1_template <= payload_pop & (state == PACKET_TEMPLATE) & (word_count[9:7] == 3'd0);
      p1_region <= payload_pop & (state == PACKET_REGION) & ~word_count[9];
    end
  end

  always_ff @(posedge clk) begin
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
  ncc_decimator u_decimator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (p1_template | p1_region),
    .in_data   (p1_data),
    .in_odd_row(p1_odd_row),
    .in_word   (p1_word),
    .out_pixels(dec_pixels),
    .out_valid (dec_valid),
    .out_data  (dec_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_region_q <= 1'b0;
      half_template_q <= 1'b0;
    end else begin
      half_region_q <= p1_region;
      half_template_q <= p1_template;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_template || p1_region) begin
      half_addr_q <= p1_region ? {p1_index[8:4], p1_index[2:1]} : {2'b00, p1_index[6:3], p1_index[1]};
      half_bank_q <= p1_bank;
      half_first_q <= p1_index[6:0] == 7'd4;
    end
  end

  // Half-resolution queue
  assign hres_push = dec_valid & half_region_q;
  assign hres_wr_en = (hres_count != 2'd0) & hres_wr_ready;
  assign hres_wr_data = hres_data[hres_rd_ptr];
  assign hres_wr_addr = hres_addr[hres_rd_ptr];
  assign hres_wr_half = hres_half[hres_rd_ptr];

  always_ff @(posedge clk) begin
    if (hres_push) begin
      hres_data[hres_wr_ptr] <= dec_data;
      hres_addr[hres_wr_ptr] <= half_addr_q;
      hres_half[hres_wr_ptr] <= half_bank_q;
    end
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
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] = {1'b0, p1_data[16*i +: 8]} + {1'b0, p1_data[16*i+8 +: 8]};
    end
    for (int i = 0; i < 8; i++) begin
      pixel_square[i] = 16'(p1_data[8*i +: 8]) * 16'(p1_data[8*i +: 8]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square_pair[i] <= {1'b0, pixel_square[2*i]} + {1'b0, pixel_square[2*i+1]};
    end
    pixel_sum <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
    full_sums_first <= p1_index[6:0] == 7'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_sums_valid <= 1'b0;
    end else begin
      full_sums_valid <= p1_template;
    end
  end

  always_ff @(posedge clk) begin
    if (full_sums_valid) begin
      full_sum <= (full_sums_first ? 18'd0 : full_sum) + 18'(pixel_sum);
      full_sumsq <= (full_sums_first ? 27'd0 : full_sumsq) + 27'(square_pair[0]) + 27'(square_pair[1]) + 27'(square_pair[2]) + 27'(square_pair[3]);
    end
  end

  // Half-resolution template sums
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      half_pair_sum[i] = {1'b0, dec_data[32+16*i +: 8]} + {1'b0, dec_data[40+16*i +: 8]};
    end
    for (int i = 0; i < 4; i++) begin
      half_square[i] = 16'(dec_data[32+8*i +: 8]) * 16'(dec_data[32+8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      half_square_pair[i] <= {1'b0, half_square[2*i]} + {1'b0, half_square[2*i+1]};
    end
    half_pixel_sum <= {1'b0, half_pair_sum[0]} + {1'b0, half_pair_sum[1]};
    half_sums_first <= half_first_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sums_valid <= 1'b0;
    end else begin
      half_sums_valid <= dec_pixels & half_template_q;
    end
  end

  always_ff @(posedge clk) begin
    if (half_sums_valid) begin
      half_sum <= (half_sums_first ? 16'd0 : half_sum) + 16'(half_pixel_sum);
      half_sumsq <= (half_sums_first ? 24'd0 : half_sumsq) + 24'(half_square_pair[0]) + 24'(half_square_pair[1]);
    end
  end

  // Template store writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_wr_en <= 1'b0;
    end else begin
      tpl_wr_en <= p1_template | (extra_q != EXTRA_NONE);
    end
  end

  always_ff @(posedge clk) begin
    tpl_wr_part <= tpl_part;
    if (p1_template) begin
      tpl_wr_addr <= {tpl_local, p1_index[6:0]};
      tpl_wr_data <= p1_data;
    end else begin
      case (extra_q)
        EXTRA_HALF: begin
          tpl_wr_addr <= {2'b11, tpl_local, half_addr_q[4:0]};
          tpl_wr_data <= dec_data;
        end
        EXTRA_FULL_SUMS: begin
          tpl_wr_addr <= {6'b111100, tpl_local, 1'b0};
          tpl_wr_data <= {5'd0, full_sumsq, 14'd0, full_sum};
        end
        default: begin
          tpl_wr_addr <= {6'b111100, tpl_local, 1'b1};
          tpl_wr_data <= {8'd0, half_sumsq, 16'd0, half_sum};
        end
      endcase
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

  always_ff @(posedge clk) begin
    if (header_pop && head_kind == KIND_REGION) begin
      bank_tag[next_bank] <= head_data[31:16];
    end
  end

  // Component queue
  assign comp_valid = bank_busy[take_ptr] & ~bank_taken[take_ptr];
  assign comp_stored = bank_stored[take_ptr];
  assign comp_tag = bank_tag[take_ptr];
  assign comp_bank = take_ptr;
  assign comp_error = {bank_template_error[take_ptr], bank_length_error[take_ptr]};

endmodule
