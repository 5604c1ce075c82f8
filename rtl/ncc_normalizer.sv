// Score normalizer
//
// Turns the sums of one window into its signed Q1.15 score, taking an item
// every second cycle and giving the score 13 cycles after it. A template item
// brings St, Stt and N of the scores that follow, and we keep its varT as a
// mantissa and exponent. Each score uses the two multipliers and the
// leading-one shifter twice, and a restoring divider of three units, each
// holding a score for two cycles, forms q0 >> 1. The clock stops while no
// item is in flight.

module ncc_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_template,
  input  logic        in_valid,
  input  logic        in_fine,
  input  logic [17:0] in_sum,
  input  logic [25:0] in_sumsq,
  input  logic [25:0] in_swt,
  output logic        out_valid,
  output logic [15:0] out_score
);

  localparam int UNITS = 3;
  localparam int LATENCY = 7 + 2 * UNITS;

  typedef struct packed {
    logic [5:0]  zeros;
    logic [16:0] fraction;
  } mantissa_t;

  typedef struct packed {
    logic [17:0] remainder;
    logic [15:0] quotient;
  } division_t;

  typedef struct packed {
    logic [3:0] shift;
    logic       saturated;
    logic       zero;
    logic       negative;
  } side_t;

  // Steps a cycle of each divider unit, 16 in all
  function automatic int unit_steps(input int u);
    return (u < 2) ? 3 : 2;
  endfunction

  function automatic int steps_before(input int u);
    int steps;
    steps = 0;
    for (int v = 0; v < u; v++) begin
      steps += 2 * unit_steps(v);
    end
    return steps;
  endfunction

  // Leading-one shift to bit 35
  // We keep only the 17 mantissa bits below the leading one, and the exponent
  // is 18 minus the shift.
  function automatic mantissa_t normalize(input logic [35:0] value);
    logic [35:0] shifted;
    logic [5:0]  zeros;
    shifted = value;
    zeros[5] = shifted[35:4] == '0;
    shifted = zeros[5] ? {shifted[3:0], 32'd0} : shifted;
    zeros[4] = shifted[35:20] == '0;
    shifted = zeros[4] ? {shifted[19:0], 16'd0} : shifted;
    zeros[3] = shifted[35:28] == '0;
    shifted = zeros[3] ? {shifted[27:0], 8'd0} : shifted;
    zeros[2] = shifted[35:32] == '0;
    shifted = zeros[2] ? {shifted[31:0], 4'd0} : shifted;
    zeros[1] = shifted[35:34] == '0;
    shifted = zeros[1] ? {shifted[33:0], 2'd0} : shifted;
    zeros[0] = ~shifted[35];
    shifted = zeros[0] ? {shifted[34:0], 1'b0} : shifted;
    return '{zeros: zeros, fraction: shifted[34:18]};
  endfunction

  // Restoring steps against {1, fraction}
  // Each step doubles the remainder and shifts in low_bit, which is 0 but
  // in the first step of a division.
  function automatic division_t divide(input division_t state, input logic [16:0] fraction, input int steps,
                                       input logic low_bit);
    logic [18:0] partial;
    logic [19:0] difference;
    for (int k = 0; k < steps; k++) begin
      partial = {state.remainder, (k == 0) & low_bit};
      difference = {1'b0, partial} - {3'b001, fraction};
      state.remainder = difference[19] ? partial[17:0] : difference[17:0];
      state.quotient = {state.quotient[14:0], ~difference[19]};
    end
    return state;
  endfunction

  // Item positions
  // score_pipe[k] marks a score in its cycle k + 1 after in_valid, and
  // template_pipe[k] a template item likewise.
  logic               gclk;
  logic [LATENCY-1:0] score_pipe;
  logic [1:0]         template_pipe;

  ncc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid | in_template | (|score_pipe) | (|template_pipe)),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      score_pipe <= '0;
      template_pipe <= '0;
    end else begin
      score_pipe <= {score_pipe[LATENCY-2:0], in_valid};
      template_pipe <= {template_pipe[0], in_template};
    end
  end

  assign out_valid = score_pipe[LATENCY-1];

  // Template of the scores that follow
  // A template item replaces St and N at once and varT two cycles later. A
  // score reads N in its cycles 0 and 1, St in cycle 1 and varT in cycles 3
  // and 4, so the scores offered before the template item keep the values of
  // the previous one. These registers have clock gates of their own.
  logic        template_clk;
  logic        var_t_clk;
  logic [17:0] held_st;
  logic        held_fine;
  mantissa_t   held_var_t;
  logic        held_var_t_zero;

  ncc_clock_gate u_template_gate (
    .clk        (clk),
    .enable     (in_template),
    .test_enable(scan_en),
    .gclk       (template_clk)
  );

  ncc_clock_gate u_var_t_gate (
    .clk        (clk),
    .enable     (template_pipe[1]),
    .test_enable(scan_en),
    .gclk       (var_t_clk)
  );

  always_ff @(posedge template_clk) begin
    held_st <= in_sum;
    held_fine <= in_fine;
  end

  // First multiplier
  // Cycle 0 of an item forms N*Sww - Sw*Sw, or N*Stt - St*St for a template
  // item, and cycle 1 of a score N*Swt - Sw*St, each as a high part with N*X
  // and a low partial product, which the next cycle subtracts. The score's
  // sums are still at the ports in cycle 1.
  logic        first_second;
  logic [17:0] first_b;
  logic [25:0] first_x;
  logic        first_fine;
  logic [35:0] first_scaled;
  logic [26:0] first_high;
  logic [36:0] s1_high;
  logic [26:0] s1_low;

  assign first_second = score_pipe[0];
  assign first_b = first_second ? held_st : in_sum;
  assign first_x = first_second ? in_swt : in_sumsq;
  assign first_fine = in_template ? in_fine : held_fine;
  assign first_scaled = first_fine ? {first_x, 10'd0} : {2'd0, first_x, 8'd0};
  assign first_high = in_sum * first_b[17:9];

  always_ff @(posedge gclk) begin
    s1_high <= {1'b0, first_scaled} - {1'b0, first_high, 9'd0};
    s1_low <= in_sum * first_b[8:0];
  end

  // Difference and its magnitude
  // We subtract both ways and keep the positive one, which gives |num|
  // without a negation afterwards.
  logic [36:0] difference_up;
  logic [36:0] difference_down;
  logic [35:0] s2_magnitude;
  logic        s2_negative;

  assign difference_up = s1_high - 37'(s1_low);
  assign difference_down = 37'(s1_low) - s1_high;

  always_ff @(posedge gclk) begin
    s2_magnitude <= difference_up[36] ? difference_down[35:0] : difference_up[35:0];
    s2_negative <= difference_up[36];
  end

  // Leading-one shifter
  // Cycle 2 normalizes varW, or varT of a template item, and cycle 3 |num|. A
  // negative variance cannot come from real pixels, and we treat it as zero.
  mantissa_t magnitude_norm;
  logic      magnitude_zero;
  mantissa_t s3_norm;
  logic      s3_zero;
  logic      s3_negative;

  assign magnitude_norm = normalize(s2_magnitude);
  assign magnitude_zero = s2_magnitude == '0;

  always_ff @(posedge gclk) begin
    s3_norm <= magnitude_norm;
    s3_zero <= magnitude_zero | (s2_negative & ~score_pipe[2]);
    s3_negative <= s2_negative;
  end

  always_ff @(posedge var_t_clk) begin
    held_var_t <= magnitude_norm;
    held_var_t_zero <= magnitude_zero | s2_negative;
  end

  // varW's exponent and zero, kept while |num| is normalized
  logic [5:0] s4_var_w_zeros;
  logic       s4_var_w_zero;

  always_ff @(posedge gclk) begin
    s4_var_w_zeros <= s3_norm.zeros;
    s4_var_w_zero <= s3_zero;
  end

  // Second multiplier: mw*mt in cycle 3, mn*mn in cycle 4
  logic [17:0] second_a;
  logic [17:0] second_b;
  logic [26:0] s4_low;
  logic [26:0] s4_high;

  assign second_a = {1'b1, s3_norm.fraction};
  assign second_b = score_pipe[3] ? second_a : {1'b1, held_var_t.fraction};

  always_ff @(posedge gclk) begin
    s4_low <= second_a * second_b[8:0];
    s4_high <= second_a * second_b[17:9];
  end

  // Exponent and zero of the score
  // With e = 18 - zeros, ew + et - 2*en reduces to the sum of shifts below.
  logic signed [7:0] s5_exponent;
  logic              s5_zero;
  logic              s5_negative;

  always_ff @(posedge gclk) begin
    s5_exponent <= $signed({1'b0, s3_norm.zeros, 1'b0}) - $signed({2'd0, s4_var_w_zeros}) - $signed({2'd0, held_var_t.zeros});
    s5_zero <= s3_zero | s4_var_w_zero | held_var_t_zero;
    s5_negative <= s3_negative;
  end

  // Second normalization
  // Both products lie in [2^34, 2^36), so one bit of shift is enough. mq
  // waits a cycle for mp, which goes straight into the first divider unit.
  logic [35:0] product;
  logic [16:0] product_norm;
  logic [16:0] s5_mq;
  logic        s5_q_top;

  assign product = {s4_high, 9'd0} + 36'(s4_low);
  assign product_norm = product[35] ? product[34:18] : product[33:17];

  always_ff @(posedge gclk) begin
    s5_mq <= product_norm;
    s5_q_top <= product[35];
  end

  // Exponent difference
  // The rule's q0 has 17 bits, but q drops its lowest bit whenever d < 1 and
  // saturates otherwise, so we divide for q0 >> 1 alone, which is q at d = 0,
  // and keep -d as the shift.
  logic signed [7:0] negative_d;
  side_t             side;

  assign negative_d = s5_exponent - $signed({7'd0, product[35]}) + $signed({7'd0, s5_q_top});
  assign side.shift = negative_d[3:0];
  assign side.saturated = negative_d < 8'sd0;
  assign side.zero = s5_zero | (negative_d >= 8'sd16);
  assign side.negative = s5_negative;

  // Division
  // Unit u takes a score in cycle 5 + 2u and steps it in cycles 6 + 2u and
  // 7 + 2u, the second time into the next unit's registers. The divisor and
  // side bits are held for both cycles behind a clock gate of the unit.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int STEPS = unit_steps(u);
    localparam int HELD = steps_before(u) + STEPS;

    logic            enter;
    logic            unit_clk;
    logic [17:0]     remainder;
    logic [HELD-1:0] quotient;
    logic [16:0]     divisor;
    side_t           held_side;
    logic            low_bit;
    division_t       after;

    assign enter = score_pipe[4 + 2 * u];
    assign after = divide('{remainder: remainder, quotient: 16'(quotient)}, divisor, STEPS, low_bit);

    ncc_clock_gate u_gate (
      .clk        (clk),
      .enable     (enter),
      .test_enable(scan_en),
      .gclk       (unit_clk)
    );

    if (u == 0) begin : g_load
      logic first_bit;

      assign low_bit = first_bit & score_pipe[5];

      always_ff @(posedge unit_clk) begin
        first_bit <= product_norm[0];
        divisor <= s5_mq;
        held_side <= side;
      end

      always_ff @(posedge gclk) begin
        remainder <= enter ? {2'b01, product_norm[16:1]} : after.remainder;
        quotient <= enter ? '0 : after.quotient[HELD-1:0];
      end
    end else begin : g_load
      assign low_bit = 1'b0;

      always_ff @(posedge unit_clk) begin
        divisor <= g_unit[u-1].divisor;
        held_side <= g_unit[u-1].held_side;
      end

      always_ff @(posedge gclk) begin
        remainder <= enter ? g_unit[u-1].after.remainder : after.remainder;
        quotient <= enter ? g_unit[u-1].after.quotient[HELD-1:0] : after.quotient[HELD-1:0];
      end
    end
  end

  logic [15:0] s12_quotient;
  side_t       s12_side;

  always_ff @(posedge gclk) begin
    s12_quotient <= g_unit[UNITS-1].after.quotient;
    s12_side <= g_unit[UNITS-1].held_side;
  end

  // Shift, saturation and sign
  logic [15:0] shifted;
  logic        over;

  assign shifted = s12_quotient >> s12_side.shift;
  assign over = s12_side.saturated | shifted[15];

  always_ff @(posedge gclk) begin
    if (s12_side.zero) begin
      out_score <= '0;
    end else if (s12_side.negative) begin
      out_score <= over ? 16'h8000 : 16'(-{1'b0, shifted[14:0]});
    end else begin
      out_score <= over ? 16'h7fff : {1'b0, shifted[14:0]};
    end
  end

endmodule
