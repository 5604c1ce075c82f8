// Pass schedule of the matcher
//
// The issue engine walks each component's passes: 96 coarse row passes on
// all four partitions, then three refinement rows for each top-4 entry on the
// partition that holds its angle. Region words of each template row are
// broadcast one row slot ahead, so passes run back to back, and the first
// row of the next pass is fetched in the last slot of the current one. The
// unload engine empties each finished pass into the normalizer, an item every
// second cycle with its window sums, and the score engine feeds the top-4
// list, keeps the best refined score and pushes the result.

module ncc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        comp_valid,
  input  logic        comp_stored,
  input  logic [15:0] comp_tag,
  input  logic        comp_bank,
  input  logic [1:0]  comp_error,
  output logic        comp_take,
  output logic        comp_release,
  output logic        build_start,
  output logic        build_half,
  input  logic [5:0]  build_rows,
  output logic        ws_req,
  output logic [3:0]  ws_cx,
  output logic [3:0]  ws_cy,
  input  logic [17:0] ws_sum,
  input  logic [25:0] ws_sumsq,
  output logic        bcast_req,
  output logic        bcast_full,
  output logic        bcast_bank,
  output logic [8:0]  bcast_addr,
  output logic        bcast_first,
  output logic [3:0]  bcast_parts,
  input  logic [63:0] roi_data,
  output logic [3:0]  cmd_start,
  output logic        cmd_level,
  output logic [2:0]  cmd_angle,
  output logic [15:0] cmd_lanes,
  output logic [2:0]  cmd_offset,
  output logic [3:0]  cmd_unload,
  input  logic        score_valid,
  input  logic        score_last,
  input  logic [43:0] score_data,
  output logic        norm_template,
  output logic        norm_valid,
  output logic        norm_fine,
  output logic [17:0] norm_sum,
  output logic [25:0] norm_sumsq,
  output logic [25:0] norm_swt,
  input  logic        norm_out_valid,
  input  logic [15:0] norm_out_score,
  output logic        top4_clear,
  output logic        top4_valid,
  output logic [15:0] top4_score,
  output logic [12:0] top4_tag,
  input  logic [51:0] ent_tag,
  output logic        res_push,
  input  logic        res_ready,
  output logic [15:0] res_tag,
  output logic [1:0]  res_error,
  output logic [15:0] res_score,
  output logic [4:0]  res_x,
  output logic [4:0]  res_y,
  output logic [4:0]  res_angle
);

  // Pass descriptor
  typedef struct packed {
    logic       coarse;
    logic [4:0] angle;
    logic [2:0] local_angle;
    logic [3:0] cy;
    logic [1:0] entry;
    logic [1:0] row;
    logic [4:0] bx;
    logic [4:0] by;
    logic [1:0] part;
    logic       bank;
  } pass_t;

  typedef enum logic [1:0] {
    ISSUE_WAIT,
    ISSUE_PREFETCH,
    ISSUE_RUN
  } issue_t;

  // Unload timing
  // The normalizer takes an item every second cycle, so the unload works in
  // slots of two steps, 17 slots for each partition. Slot 17p + j sends
  // partition p its command (j = 0) and requests the window sums of lane j,
  // which the integral unit returns six steps later. Slot 17p + b + FEED_LAG
  // loads beat b into the normalizer's inputs, the sums word as a template
  // item and lane b - 1 with the window sums that have just returned. Beat b
  // reaches us 4 + b steps after the command, so the sums word is taken as
  // it arrives and lane b - 1 waits b steps in the lane buffer.
  localparam int BEATS = 17;
  localparam int FEED_LAG = 2;
  localparam logic [7:0] FEED_FIRST = 8'(2 * FEED_LAG + 1);
  localparam logic [7:0] ASK_END = 8'(2 * BEATS * 4);
  localparam logic [7:0] COARSE_END = 8'(FEED_FIRST + 2 * (4 * BEATS - 1));
  localparam logic [7:0] FINE_END = 8'(FEED_FIRST + 2 * 3);
  localparam logic [12:0] COARSE_SCORES = 13'd6144;
  localparam logic [5:0] FINE_SCORES = 6'd36;

  // An error region can be released a few cycles after its last word, while
  // its last half-resolution words are still on their way to the memory. We
  // hold its result for 16 cycles, so a new region in the same half never
  // counts them as its own.
  localparam logic [4:0] ERROR_HOLD = 5'd16;

  // Component intake
  logic        queued_valid;
  logic        queued_built;
  logic        queued_failed;
  logic [1:0]  queued_error;
  logic [15:0] queued_tag;
  logic        queued_bank;
  logic [4:0]  queued_age;
  logic        header_built;
  logic        take;
  logic        coarse_phase;
  logic        build_queued;
  logic        build_header;

  // Issue engine
  issue_t      state;
  pass_t       run;
  pass_t       fetch;
  pass_t       planned;
  pass_t       next_pass;
  logic        more_passes;
  logic        next_exists;
  logic        next_ready;
  logic        next_is_first;
  logic        chained;
  logic        planned_first;
  logic [4:0]  tick;
  logic [4:0]  run_row;
  logic [4:0]  row_end;
  logic        slot_end;
  logic        pass_end;
  logic        last_slot;
  logic        fetch_on;
  logic [4:0]  fetch_row;
  logic        fetch_word_now;
  logic [2:0]  fetch_word;
  logic [4:0]  prefetch_end;
  logic        start_now;
  logic        result_owed;
  logic        coarse_done;
  logic [15:0] cur_tag;
  logic [15:0] fine_tag;
  logic        error_push;

  // Unload engine
  pass_t       unload;
  logic        unload_pending;
  logic [2:0]  unload_wait;
  logic        unload_active;
  logic [7:0]  unload_step;
  logic        unload_go;
  logic        unload_end;
  logic        slot;
  logic        ask;
  logic [1:0]  ask_part;
  logic [4:0]  ask_beat;
  logic        feed;
  logic [4:0]  feed_beat;
  logic [2:0]  feed_lane;

  // Score engine
  logic [43:0] beat_data;
  logic [4:0]  pin_index;
  logic [7:0]  lane_write;
  logic [25:0] lane_buffer [8];
  logic        norm_clk;
  logic [5:0]  out_index;
  logic [12:0] coarse_count;
  logic [5:0]  fine_count;
  logic        fine_out;
  logic        result_ready;
  logic [15:0] best_score;
  logic [4:0]  best_angle;
  logic [4:0]  best_x;
  logic [4:0]  best_y;

  // Refinement window sums
  logic        sums_clk;
  logic        sums_enable;
  logic [4:0]  flag_valid;
  logic [2:0]  flag_word [5];
  logic [2:0]  flag_offset [5];
  logic [4:0]  flag_first;
  logic [4:0]  flag_last;
  logic [63:0] sum_word;
  logic [2:0]  sum_word_index;
  logic [2:0]  sum_offset;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  pair_left;
  logic [1:0]  pair;
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic [7:0]  a_pixel [2];
  logic [2:0]  a_mask [2];
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [7:0]  b_pixel [2];
  logic [15:0] b_square [2];
  logic [2:0]  b_mask [2];
  logic [17:0] acc_sum [3];
  logic [25:0] acc_sumsq [3];
  logic [17:0] held_sum [3];
  logic [25:0] held_sumsq [3];

  // Pass helpers
  function automatic logic [4:0] origin(input logic [3:0] coarse_offset);
    return (coarse_offset == 4'd0) ? 5'd0 : {coarse_offset, 1'b0} - 5'd1;
  endfunction

  function automatic pass_t coarse_pass(input logic [2:0] local_angle, input logic [3:0] cy, input logic bank);
    pass_t p;
    p = '0;
    p.coarse = 1'b1;
    p.angle = {2'b00, local_angle};
    p.local_angle = local_angle;
    p.cy = cy;
    p.bank = bank;
    return p;
  endfunction

  function automatic pass_t fine_pass(input logic [1:0] entry, input logic [1:0] row, input logic bank, input logic [51:0] tags);
    pass_t p;
    logic [12:0] tag;
    tag = tags[13 * entry +: 13];
    p = '0;
    p.coarse = 1'b0;
    p.angle = tag[12:8];
    p.part = 2'(tag[12:8] / 5'd6);
    p.local_angle = 3'(tag[12:8] % 5'd6);
    p.entry = entry;
    p.row = row;
    p.bx = origin(tag[7:4]);
    p.by = origin(tag[3:0]);
    p.bank = bank;
    return p;
  endfunction

  // Component intake
  // A region is taken once it is stored, so its error flags are final. Its
  // integral build may start earlier, at its header, as long as no component
  // is in its coarse phase and so the integral memory is free.
  assign take = comp_valid & comp_stored & ~queued_valid;
  assign build_queued = queued_valid & ~queued_failed & ~queued_built & ~coarse_phase;
  assign build_header = (~queued_valid | queued_failed) & comp_valid & ~header_built & (comp_error == 2'd0) & ~coarse_phase & ~take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_built <= 1'b0;
      queued_failed <= 1'b0;
      queued_age <= '0;
      header_built <= 1'b0;
      comp_take <= 1'b0;
      build_start <= 1'b0;
    end else begin
      comp_take <= take;
      build_start <= build_queued | build_header;
      if (take) begin
        queued_valid <= 1'b1;
        queued_built <= header_built;
        queued_failed <= comp_error != 2'd0;
        queued_age <= '0;
        header_built <= 1'b0;
      end else begin
        if (start_now && planned_first) begin
          queued_valid <= 1'b0;
        end
        if (error_push) begin
          queued_valid <= 1'b0;
        end
        if (build_queued) begin
          queued_built <= 1'b1;
        end
        if (build_header) begin
          header_built <= 1'b1;
        end
        if (queued_age != ERROR_HOLD) begin
          queued_age <= queued_age + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      queued_tag <= comp_tag;
      queued_bank <= comp_bank;
      queued_error <= comp_error;
    end
    if (build_queued) begin
      build_half <= queued_bank;
    end else if (build_header) begin
      build_half <= comp_bank;
    end
  end

  // Next pass
  // Within a component a coarse pass follows the last one only once the
  // integral image holds the rows that the last one's unload needs, and the
  // first refinement pass only once every coarse score is in the list and
  // the previous result has been pushed.
  always_comb begin
    next_pass = '0;
    next_exists = 1'b0;
    next_ready = 1'b0;
    next_is_first = 1'b0;
    if (more_passes) begin
      next_exists = 1'b1;
      if (run.coarse) begin
        if (run.cy != 4'd15) begin
          next_pass = coarse_pass(run.local_angle, run.cy + 4'd1, run.bank);
          next_ready = {1'b0, build_rows} > 7'(run.cy) + 7'd15;
        end else if (run.local_angle != 3'd5) begin
          next_pass = coarse_pass(run.local_angle + 3'd1, 4'd0, run.bank);
          next_ready = {1'b0, build_rows} > 7'(run.cy) + 7'd15;
        end else begin
          next_pass = fine_pass(2'd0, 2'd0, run.bank, ent_tag);
          next_ready = coarse_done & ~result_owed;
        end
      end else if (run.row != 2'd2) begin
        next_pass = fine_pass(run.entry, run.row + 2'd1, run.bank, ent_tag);
        next_ready = 1'b1;
      end else begin
        next_pass = fine_pass(run.entry + 2'd1, 2'd0, run.bank, ent_tag);
        next_ready = 1'b1;
      end
    end else if (queued_valid && !queued_failed) begin
      next_exists = 1'b1;
      next_is_first = 1'b1;
      next_pass = coarse_pass(3'd0, 4'd0, queued_bank);
      next_ready = queued_built;
    end
  end

  // Issue engine timing
  assign row_end = run.coarse ? 5'd15 : 5'd31;
  assign slot_end = tick == row_end;
  assign last_slot = run_row == row_end;
  assign pass_end = (state == ISSUE_RUN) & slot_end & last_slot;
  assign prefetch_end = planned.coarse ? 5'd4 : 5'd24;
  assign start_now = ((state == ISSUE_PREFETCH) & (tick == prefetch_end)) | (pass_end & chained);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ISSUE_WAIT;
      tick <= '0;
      run_row <= '0;
      more_passes <= 1'b0;
      chained <= 1'b0;
      run <= '0;
      planned <= '0;
      planned_first <= 1'b0;
    end else begin
      case (state)
        ISSUE_WAIT: begin
          if (next_exists && next_ready) begin
            planned <= next_pass;
            planned_first <= next_is_first;
            state <= ISSUE_PREFETCH;
            tick <= '0;
          end
        end
        ISSUE_PREFETCH: begin
          tick <= tick + 1'b1;
        end
        default: begin
          tick <= slot_end ? 5'd0 : tick + 1'b1;
          if (slot_end) begin
            run_row <= run_row + 1'b1;
          end
          if (last_slot && tick == 5'd0) begin
            chained <= next_exists & next_ready;
            planned <= next_pass;
            planned_first <= next_is_first;
          end
          if (pass_end && !chained) begin
            state <= ISSUE_WAIT;
          end
        end
      endcase
      if (start_now) begin
        state <= ISSUE_RUN;
        tick <= '0;
        run_row <= '0;
        chained <= 1'b0;
        run <= planned;
        more_passes <= planned.coarse | (planned.entry != 2'd3) | (planned.row != 2'd2);
      end
    end
  end

  // Component state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_phase <= 1'b0;
      coarse_done <= 1'b0;
      result_owed <= 1'b0;
    end else begin
      if (start_now && planned_first) begin
        coarse_phase <= 1'b1;
        coarse_done <= 1'b0;
      end else if (coarse_count == COARSE_SCORES - 1'b1 && top4_valid) begin
        coarse_done <= 1'b1;
      end
      if (unload_end && unload.coarse && unload.local_angle == 3'd5 && unload.cy == 4'd15) begin
        coarse_phase <= 1'b0;
      end
      if (start_now && !planned.coarse && planned.entry == 2'd0 && planned.row == 2'd0) begin
        result_owed <= 1'b1;
      end else if (res_push && res_error == 2'd0) begin
        result_owed <= 1'b0;
      end
    end
  end

  // The next component's first pass can start before the previous result
  // has been pushed, so the tag of the component in refinement is kept.
  always_ff @(posedge clk) begin
    if (start_now && planned_first) begin
      cur_tag <= queued_tag;
    end
    if (start_now && !planned.coarse && planned.entry == 2'd0 && planned.row == 2'd0) begin
      fine_tag <= cur_tag;
    end
  end

  // Row fetch, one slot ahead
  // Coarse rows are 4 half-resolution words in the first 4 cycles of a slot,
  // and refinement rows 6 full-resolution words 4 cycles apart, so that the
  // window sums below can take two pixels a cycle.
  always_comb begin
    fetch = run;
    fetch_row = run_row + 1'b1;
    fetch_on = 1'b0;
    if (state == ISSUE_PREFETCH) begin
      fetch = planned;
      fetch_row = '0;
      fetch_on = 1'b1;
    end else if (state == ISSUE_RUN) begin
      if (!last_slot) begin
        fetch_on = 1'b1;
      end else if (tick == 5'd0) begin
        fetch = next_pass;
        fetch_row = '0;
        fetch_on = next_exists & next_ready;
      end else begin
        fetch = planned;
        fetch_row = '0;
        fetch_on = chained;
      end
    end
  end

  assign fetch_word_now = fetch.coarse ? tick < 5'd4 : (tick[1:0] == 2'd0) & (tick < 5'd24);
  assign fetch_word = fetch.coarse ? {1'b0, tick[1:0]} : tick[4:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_req <= 1'b0;
      bcast_parts <= '0;
    end else begin
      bcast_req <= fetch_on & fetch_word_now;
      bcast_parts <= fetch.coarse ? 4'hf : 4'(1 << fetch.part);
    end
  end

  always_ff @(posedge clk) begin
    bcast_full <= ~fetch.coarse;
    bcast_bank <= fetch.bank;
    bcast_first <= fetch_word == 3'd0;
    if (fetch.coarse) begin
      bcast_addr <= {2'b00, 5'(fetch.cy) + fetch_row, fetch_word[1:0]};
    end else begin
      bcast_addr <= {6'(fetch.by) + 6'(fetch.row) + 6'(fetch_row), 3'd0} + 9'(fetch.bx[4:3]) + 9'(fetch_word);
    end
  end

  // Pass commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= '0;
      top4_clear <= 1'b0;
    end else begin
      cmd_start <= start_now ? (planned.coarse ? 4'hf : 4'(1 << planned.part)) : 4'd0;
      top4_clear <= start_now & planned_first;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      cmd_level <= planned.coarse;
      cmd_angle <= planned.local_angle;
      cmd_lanes <= planned.coarse ? 16'hffff : 16'h0007;
      cmd_offset <= planned.coarse ? 3'd0 : planned.bx[2:0];
    end
  end

  // Unload engine
  // A partition takes the unload of a pass from 6 cycles after the pass's
  // last slot, once its last product is in the holding registers. A coarse
  // unload also waits for the integral rows under its windows.
  assign unload_go = unload_pending & (unload_wait == 3'd0) & (~unload.coarse | ({1'b0, build_rows} > 7'(unload.cy) + 7'd15));
  assign unload_end = unload_active & (unload_step == (unload.coarse ? COARSE_END : FINE_END));
  assign slot = unload_active & unload_step[0];
  assign ask = slot & (unload_step < ASK_END);
  assign feed = slot & (unload_step >= FEED_FIRST);
  assign feed_lane = 3'(feed_beat - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_pending <= 1'b0;
      unload_wait <= '0;
      unload_active <= 1'b0;
      unload_step <= '0;
      unload <= '0;
    end else begin
      if (pass_end) begin
        unload <= run;
        unload_pending <= 1'b1;
        unload_wait <= 3'd2;
      end else if (unload_go) begin
        unload_pending <= 1'b0;
      end else if (unload_wait != 3'd0) begin
        unload_wait <= unload_wait - 1'b1;
      end
      if (unload_go) begin
        unload_active <= 1'b1;
        unload_step <= '0;
      end else if (unload_active) begin
        unload_step <= unload_step + 1'b1;
        if (unload_end) begin
          unload_active <= 1'b0;
        end
      end
    end
  end

  // Beat of each slot, asked for and then fed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask_part <= '0;
      ask_beat <= '0;
      feed_beat <= '0;
    end else if (unload_go) begin
      ask_part <= unload.coarse ? 2'd0 : unload.part;
      ask_beat <= '0;
      feed_beat <= '0;
    end else begin
      if (slot) begin
        ask_beat <= (ask_beat == 5'(BEATS - 1)) ? 5'd0 : ask_beat + 1'b1;
        if (ask_beat == 5'(BEATS - 1)) begin
          ask_part <= ask_part + 1'b1;
        end
      end
      if (feed) begin
        feed_beat <= (feed_beat == 5'(BEATS - 1)) ? 5'd0 : feed_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_unload <= '0;
      ws_req <= 1'b0;
    end else begin
      cmd_unload <= (ask && ask_beat == 5'd0) ? 4'(1 << ask_part) : 4'd0;
      ws_req <= ask & unload.coarse & (ask_beat != 5'(BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    ws_cx <= ask_beat[3:0];
    ws_cy <= unload.cy;
  end

  // Score engine
  // Beats come back in unload order: the sums word, then lanes 0 to 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      beat_data <= score_data;
    end
  end

  // Lane buffer
  // Lane j waits in word j % 8 from its beat until its slot, at most 16
  // cycles, and lane j + 8 arrives no earlier than that slot. Each word has
  // its own clock gate, which a strobe opens in the cycle after the beat was
  // at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_index <= '0;
      lane_write <= '0;
    end else begin
      if (unload_go) begin
        pin_index <= '0;
      end else if (score_valid) begin
        pin_index <= score_last ? 5'd0 : pin_index + 1'b1;
      end
      lane_write <= (score_valid && pin_index != 5'd0 && (unload.coarse || pin_index <= 5'd3)) ? 8'(1 << 3'(pin_index - 5'd1)) : 8'd0;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic        lane_clk;
    logic [25:0] word;

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_write[k]),
      .test_enable(scan_en),
      .gclk       (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word <= beat_data[25:0];
    end

    assign lane_buffer[k] = word;
  end

  // Normalizer items
  // A fine unload feeds only the sums word and lanes 0 to 2. The item's sums
  // stay in these registers for the cycle after its pulse, as the normalizer
  // needs them, and their clock runs only in the cycles that load an item.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_template <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      norm_template <= feed & (feed_beat == 5'd0);
      norm_valid <= feed & (feed_beat != 5'd0);
    end
  end

  ncc_clock_gate u_norm_gate (
    .clk        (clk),
    .enable     (feed),
    .test_enable(scan_en),
    .gclk       (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    if (feed_beat == 5'd0) begin
      norm_fine <= ~unload.coarse;
      norm_sum <= beat_data[17:0];
      norm_sumsq <= beat_data[43:18];
    end else if (unload.coarse) begin
      norm_sum <= ws_sum;
      norm_sumsq <= ws_sumsq;
    end else begin
      norm_sum <= held_sum[2'(feed_lane)];
      norm_sumsq <= held_sumsq[2'(feed_lane)];
    end
    norm_swt <= lane_buffer[feed_lane];
  end

  // Scores out of the normalizer
  // All scores of an unload leave the normalizer before the next pass ends,
  // so the unload descriptor still names them, and we count them to find
  // the partition and lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
    end else if (unload_go) begin
      out_index <= '0;
    end else if (norm_out_valid) begin
      out_index <= out_index + 1'b1;
    end
  end

  // Coarse scores into the list
  assign fine_out = norm_out_valid & ~unload.coarse;
  assign top4_valid = norm_out_valid & unload.coarse;
  assign top4_score = norm_out_score;
  assign top4_tag = {5'(out_index[5:4]) * 5'd6 + 5'(unload.local_angle), out_index[3:0], unload.cy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_count <= '0;
    end else if (top4_valid) begin
      coarse_count <= (coarse_count == COARSE_SCORES - 1'b1) ? 13'd0 : coarse_count + 1'b1;
    end
  end

  // Best refined score, replaced only by a greater one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_count <= '0;
      result_ready <= 1'b0;
    end else begin
      if (fine_out) begin
        fine_count <= (fine_count == FINE_SCORES - 1'b1) ? 6'd0 : fine_count + 1'b1;
      end
      if (fine_out && fine_count == FINE_SCORES - 1'b1) begin
        result_ready <= 1'b1;
      end else if (res_push && res_error == 2'd0) begin
        result_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fine_out && (fine_count == 6'd0 || $signed(norm_out_score) > $signed(best_score))) begin
      best_score <= norm_out_score;
      best_angle <= unload.angle;
      best_x <= unload.bx + 5'(out_index);
      best_y <= unload.by + 5'(unload.row);
    end
  end

  // Results, in component order
  // The result buffer's ready falls one cycle after a push, so we never push
  // in two cycles in a row.
  assign error_push = (state == ISSUE_WAIT) & ~more_passes & queued_valid & queued_failed & ~result_owed & (queued_age == ERROR_HOLD) & res_ready & ~res_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_push <= 1'b0;
      comp_release <= 1'b0;
    end else begin
      res_push <= error_push | (result_ready & res_ready & ~res_push);
      comp_release <= error_push | (result_ready & res_ready & ~res_push);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tag <= '0;
      res_error <= '0;
      res_score <= '0;
      res_x <= '0;
      res_y <= '0;
      res_angle <= '0;
    end else if (error_push) begin
      res_tag <= queued_tag;
      res_error <= queued_error;
      res_score <= '0;
      res_x <= '0;
      res_y <= '0;
      res_angle <= '0;
    end else begin
      res_tag <= fine_tag;
      res_error <= 2'd0;
      res_score <= best_score;
      res_x <= best_x;
      res_y <= best_y;
      res_angle <= best_angle;
    end
  end

  // Refinement window sums
  // Each refinement word is kept for four cycles, two pixels a cycle. A pixel
  // at x adds to window j (x from bx + j to bx + j + 31) of the pass, and the
  // sums of a pass are held from its last word until the next pass ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[3:0], fetch_on & fetch_word_now & ~fetch.coarse};
    end
  end

  always_ff @(posedge clk) begin
    flag_word[0] <= fetch_word;
    flag_offset[0] <= fetch.bx[2:0];
    flag_first[0] <= (fetch_row == 5'd0) & (fetch_word == 3'd0);
    flag_last[0] <= (fetch_row == 5'd31) & (fetch_word == 3'd5);
    for (int s = 1; s < 5; s++) begin
      flag_word[s] <= flag_word[s-1];
      flag_offset[s] <= flag_offset[s-1];
    end
    flag_first[4:1] <= flag_first[3:0];
    flag_last[4:1] <= flag_last[3:0];
  end

  assign sums_enable = flag_valid[4] | (pair_left != 3'd0) | a_valid | b_valid;

  ncc_clock_gate u_sums_gate (
    .clk        (clk),
    .enable     (sums_enable),
    .test_enable(scan_en),
    .gclk       (sums_clk)
  );

  // The word reaches the broadcast register 4 cycles after its request, in
  // flag stage 4.
  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_left <= '0;
      pair <= '0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (flag_valid[4]) begin
        pair_left <= 3'd4;
        pair <= '0;
      end else if (pair_left != 3'd0) begin
        pair_left <= pair_left - 1'b1;
        pair <= pair + 1'b1;
      end
      a_valid <= pair_left != 3'd0;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge sums_clk) begin
    if (flag_valid[4]) begin
      sum_word <= roi_data;
      sum_word_index <= flag_word[4];
      sum_offset <= flag_offset[4];
      sum_first <= flag_first[4];
      sum_last <= flag_last[4];
    end
  end

  // Pixel pair and window masks
  always_ff @(posedge sums_clk) begin
    a_first <= sum_first & (pair == 2'd0);
    a_last <= sum_last & (pair == 2'd3);
    for (int i = 0; i < 2; i++) begin
      logic signed [7:0] d;
      d = $signed({2'b00, sum_word_index, pair, 1'(i)}) - $signed({5'd0, sum_offset});
      a_pixel[i] <= sum_word[16 * pair + 8 * i +: 8];
      for (int j = 0; j < 3; j++) begin
        a_mask[i][j] <= (d >= $signed(8'(j))) && (d <= $signed(8'(j + 31)));
      end
    end
  end

  // Squares
  always_ff @(posedge sums_clk) begin
    b_first <= a_first;
    b_last <= a_last;
    for (int i = 0; i < 2; i++) begin
      b_pixel[i] <= a_pixel[i];
      b_square[i] <= 16'(a_pixel[i]) * 16'(a_pixel[i]);
      b_mask[i] <= a_mask[i];
    end
  end

  // Accumulate
  always_ff @(posedge sums_clk) begin
    if (b_valid) begin
      for (int j = 0; j < 3; j++) begin
        logic [17:0] add_sum;
        logic [25:0] add_sumsq;
        logic [17:0] new_sum;
        logic [25:0] new_sumsq;
        add_sum = (b_mask[0][j] ? 18'(b_pixel[0]) : 18'd0) + (b_mask[1][j] ? 18'(b_pixel[1]) : 18'd0);
        add_sumsq = (b_mask[0][j] ? 26'(b_square[0]) : 26'd0) + (b_mask[1][j] ? 26'(b_square[1]) : 26'd0);
        new_sum = b_first ? add_sum : acc_sum[j] + add_sum;
        new_sumsq = b_first ? add_sumsq : acc_sumsq[j] + add_sumsq;
        acc_sum[j] <= new_sum;
        acc_sumsq[j] <= new_sumsq;
        if (b_last) begin
          held_sum[j] <= new_sum;
          held_sumsq[j] <= new_sumsq;
        end
      end
    end
  end

endmodule
