// Score normalizer
//
// Turns the five sums of one window into its signed Q1.15 score, one score a
// cycle and 16 cycles later, with the tag carried alongside. We reduce num,
// varW and varT to 18-bit mantissas with exponents, and the square, the product
// and the division then work on 18 bits. The divider is a restoring one with
// two quotient bits a stage. The clock stops while no score is in flight.

module ncc_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_fine,
  input  logic [25:0] in_swt,
  input  logic [17:0] in_sw,
  input  logic [25:0] in_sww,
  input  logic [17:0] in_st,
  input  logic [25:0] in_stt,
  input  logic [15:0] in_tag,
  output logic        out_valid,
  output logic [15:0] out_score,
  output logic [15:0] out_tag
);

  localparam int DIV_STEPS = 17;
  localparam int STEPS_PER_STAGE = 2;
  localparam int DIV_STAGES = (DIV_STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int LATENCY = 6 + DIV_STAGES + 1;

  typedef struct packed {
    logic [5:0]  zeros;
    logic [16:0] fraction;
  } mantissa_t;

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

  // Restoring step against {1, fraction}
  function automatic logic [18:0] divide_step(input logic [18:0] partial, input logic [16:0] fraction);
    logic [19:0] difference;
    difference = {1'b0, partial} - {3'b001, fraction};
    return difference[19] ? {1'b0, partial[17:0]} : {1'b1, difference[17:0]};
  endfunction

  // Clock gate
  logic               gclk;
  logic [LATENCY-1:0] valid_pipe;
  logic [15:0]        tag_pipe [LATENCY];

  ncc_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid | (|valid_pipe)),
    .test_enable(test_mode),
    .gclk       (gclk)
  );

  // Valid and tag alongside the data
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge gclk) begin
    tag_pipe[0] <= in_tag;
    for (int k = 1; k < LATENCY; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

  // Stage 1: partial products
  logic [26:0] s1_swst_low;
  logic [26:0] s1_swst_high;
  logic [26:0] s1_swsw_low;
  logic [26:0] s1_swsw_high;
  logic [26:0] s1_stst_low;
  logic [26:0] s1_stst_high;
  logic [25:0] s1_swt;
  logic [25:0] s1_sww;
  logic [25:0] s1_stt;
  logic        s1_fine;

  always_ff @(posedge gclk) begin
    s1_swst_low <= in_sw * in_st[8:0];
    s1_swst_high <= in_sw * in_st[17:9];
    s1_swsw_low <= in_sw * in_sw[8:0];
    s1_swsw_high <= in_sw * in_sw[17:9];
    s1_stst_low <= in_st * in_st[8:0];
    s1_stst_high <= in_st * in_st[17:9];
    s1_swt <= in_swt;
    s1_sww <= in_sww;
    s1_stt <= in_stt;
    s1_fine <= in_fine;
  end

  // Stage 2: products
  logic [35:0] s2_swst;
  logic [35:0] s2_swsw;
  logic [35:0] s2_stst;
  logic [25:0] s2_swt;
  logic [25:0] s2_sww;
  logic [25:0] s2_stt;
  logic        s2_fine;

  always_ff @(posedge gclk) begin
    s2_swst <= {s1_swst_high, 9'd0} + 36'(s1_swst_low);
    s2_swsw <= {s1_swsw_high, 9'd0} + 36'(s1_swsw_low);
    s2_stst <= {s1_stst_high, 9'd0} + 36'(s1_stst_low);
    s2_swt <= s1_swt;
    s2_sww <= s1_sww;
    s2_stt <= s1_stt;
    s2_fine <= s1_fine;
  end

  // Stage 3: num, varW and varT
  // We subtract both ways and keep the positive difference, which gives |num|
  // without a negation in the next stage. A negative variance cannot come from
  // real pixels, and we treat it as zero.
  logic [35:0] scaled_swt;
  logic [35:0] scaled_sww;
  logic [35:0] scaled_stt;
  logic [36:0] num_up;
  logic [35:0] num_down;
  logic [36:0] var_w;
  logic [36:0] var_t;
  logic [35:0] s3_num_abs;
  logic        s3_num_negative;
  logic [35:0] s3_var_w;
  logic        s3_var_w_negative;
  logic [35:0] s3_var_t;
  logic        s3_var_t_negative;

  assign scaled_swt = s2_fine ? {s2_swt, 10'd0} : {2'd0, s2_swt, 8'd0};
  assign scaled_sww = s2_fine ? {s2_sww, 10'd0} : {2'd0, s2_sww, 8'd0};
  assign scaled_stt = s2_fine ? {s2_stt, 10'd0} : {2'd0, s2_stt, 8'd0};
  assign num_up = {1'b0, scaled_swt} - {1'b0, s2_swst};
  assign num_down = s2_swst - scaled_swt;
  assign var_w = {1'b0, scaled_sww} - {1'b0, s2_swsw};
  assign var_t = {1'b0, scaled_stt} - {1'b0, s2_stst};

  always_ff @(posedge gclk) begin
    s3_num_abs <= num_up[36] ? num_down : num_up[35:0];
    s3_num_negative <= num_up[36];
    s3_var_w <= var_w[35:0];
    s3_var_w_negative <= var_w[36];
    s3_var_t <= var_t[35:0];
    s3_var_t_negative <= var_t[36];
  end

  // Stage 4: mantissas and exponents
  mantissa_t num_norm;
  mantissa_t var_w_norm;
  mantissa_t var_t_norm;
  mantissa_t s4_num;
  mantissa_t s4_var_w;
  mantissa_t s4_var_t;
  logic      s4_zero;
  logic      s4_negative;

  assign num_norm = normalize(s3_num_abs);
  assign var_w_norm = normalize(s3_var_w);
  assign var_t_norm = normalize(s3_var_t);

  always_ff @(posedge gclk) begin
    s4_num <= num_norm;
    s4_var_w <= var_w_norm;
    s4_var_t <= var_t_norm;
    s4_zero <= (s3_num_abs == '0) | (s3_var_w == '0) | s3_var_w_negative | (s3_var_t == '0) | s3_var_t_negative;
    s4_negative <= s3_num_negative;
  end

  // Stage 5: partial products of mn*mn and mw*mt
  // With e = 18 - zeros, 2*en - ew - et reduces to the sum of shifts below.
  logic [17:0]       mn;
  logic [17:0]       mw;
  logic [17:0]       mt;
  logic [26:0]       s5_nn_low;
  logic [26:0]       s5_nn_high;
  logic [26:0]       s5_wt_low;
  logic [26:0]       s5_wt_high;
  logic signed [7:0] s5_exponent;
  logic              s5_zero;
  logic              s5_negative;

  assign mn = {1'b1, s4_num.fraction};
  assign mw = {1'b1, s4_var_w.fraction};
  assign mt = {1'b1, s4_var_t.fraction};

  always_ff @(posedge gclk) begin
    s5_nn_low <= mn * mn[8:0];
    s5_nn_high <= mn * mn[17:9];
    s5_wt_low <= mw * mt[8:0];
    s5_wt_high <= mw * mt[17:9];
    s5_exponent <= $signed({2'd0, s4_var_w.zeros}) + $signed({2'd0, s4_var_t.zeros}) - $signed({1'b0, s4_num.zeros, 1'b0});
    s5_zero <= s4_zero;
    s5_negative <= s4_negative;
  end

  // Stage 6: second normalization
  // Both products lie in [2^34, 2^36), so one bit of shift is enough.
  logic [35:0]       product_p;
  logic [35:0]       product_q;
  logic [16:0]       s6_mp;
  logic [16:0]       s6_mq;
  logic              s6_p_top;
  logic              s6_q_top;
  logic signed [7:0] s6_exponent;
  logic              s6_zero;
  logic              s6_negative;

  assign product_p = {s5_nn_high, 9'd0} + 36'(s5_nn_low);
  assign product_q = {s5_wt_high, 9'd0} + 36'(s5_wt_low);

  always_ff @(posedge gclk) begin
    s6_mp <= product_p[35] ? product_p[34:18] : product_p[33:17];
    s6_mq <= product_q[35] ? product_q[34:18] : product_q[33:17];
    s6_p_top <= product_p[35];
    s6_q_top <= product_q[35];
    s6_exponent <= s5_exponent;
    s6_zero <= s5_zero;
    s6_negative <= s5_negative;
  end

  // Exponent difference d
  logic signed [7:0] difference;
  logic              saturate;
  logic              underflow;

  assign difference = s6_exponent + $signed({7'd0, s6_p_top}) - $signed({7'd0, s6_q_top});
  assign saturate = difference >= 8'sd2;
  assign underflow = difference <= -8'sd16;

  // Stages 7 to 15: division
  for (genvar s = 0; s < DIV_STAGES; s++) begin : g_div
    logic [17:0] remainder_in;
    logic [16:0] divisor_in;
    logic [16:0] quotient_in;
    logic [17:0] remainder_out;
    logic [16:0] quotient_out;
    logic [16:0] quotient;
    logic [4:0]  shift;
    logic        saturated;
    logic        zero;
    logic        negative;

    if (s == 0) begin : g_first
      assign remainder_in = {1'b1, s6_mp};
      assign divisor_in = s6_mq;
      assign quotient_in = '0;

      always_ff @(posedge gclk) begin
        shift <= 5'(8'sd1 - difference);
        saturated <= saturate;
        zero <= s6_zero | underflow;
        negative <= s6_negative;
      end
    end else begin : g_next
      assign remainder_in = g_div[s-1].g_carry.remainder;
      assign divisor_in = g_div[s-1].g_carry.divisor;
      assign quotient_in = g_div[s-1].quotient;

      always_ff @(posedge gclk) begin
        shift <= g_div[s-1].shift;
        saturated <= g_div[s-1].saturated;
        zero <= g_div[s-1].zero;
        negative <= g_div[s-1].negative;
      end
    end

    // The first step compares mp itself and every later one the doubled remainder.
    always_comb begin
      logic [18:0] step;
      remainder_out = remainder_in;
      quotient_out = quotient_in;
      for (int k = 0; k < STEPS_PER_STAGE; k++) begin
        if (s * STEPS_PER_STAGE + k < DIV_STEPS) begin
          step = divide_step((s == 0 && k == 0) ? {1'b0, remainder_out} : {remainder_out, 1'b0}, divisor_in);
          remainder_out = step[17:0];
          quotient_out = {quotient_out[15:0], step[18]};
        end
      end
    end

    always_ff @(posedge gclk) begin
      quotient <= quotient_out;
    end

    // Remainder and divisor for the next stage
    if (s < DIV_STAGES - 1) begin : g_carry
      logic [17:0] remainder;
      logic [16:0] divisor;

      always_ff @(posedge gclk) begin
        remainder <= remainder_out;
        divisor <= divisor_in;
      end
    end
  end

  // Stage 16: shift, saturation and sign
  logic [16:0] shifted;
  logic        over;

  assign shifted = g_div[DIV_STAGES-1].quotient >> g_div[DIV_STAGES-1].shift;
  assign over = g_div[DIV_STAGES-1].saturated | shifted[16] | shifted[15];

  always_ff @(posedge gclk) begin
    if (g_div[DIV_STAGES-1].zero) begin
      out_score <= '0;
    end else if (g_div[DIV_STAGES-1].negative) begin
      out_score <= over ? 16'h8000 : 16'(-{1'b0, shifted[14:0]});
    end else begin
      out_score <= over ? 16'h7fff : {1'b0, shifted[14:0]};
    end
  end

endmodule
