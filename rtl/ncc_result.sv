// Result word buffer and output stream
//
// Forms the result word when a result is pushed and holds up to two words, the
// one on m_axis and one waiting behind it. The output register takes a new word
// when it is empty or its word is taken, and keeps its last word while
// m_axis_tvalid is low. m_axis_tready drives that load enable directly, because
// a registered ready would offer a taken word a second time.

module ncc_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  output logic        ready,
  input  logic [15:0] res_tag,
  input  logic [1:0]  res_error,
  input  logic [15:0] res_score,
  input  logic [4:0]  res_x,
  input  logic [4:0]  res_y,
  input  logic [4:0]  res_angle,
  input  logic [15:0] cfg_threshold,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        ev_result,
  output logic        ev_error
);

  // Variable bits of the word
  // An offset keeps its sign in bit 4, which the word repeats in its upper
  // three bits. The waiting word is kept in this form, while the output
  // register holds all 64 bits, since every output of the matcher comes from
  // a flop.
  typedef struct packed {
    logic [1:0]  error;
    logic        present;
    logic        flipped;
    logic [3:0]  angle;
    logic [4:0]  offset_y;
    logic [4:0]  offset_x;
    logic [15:0] score;
    logic [15:0] tag;
  } result_t;

  function automatic logic [63:0] result_word(input result_t value);
    return {6'd0, value.error, 2'd0, value.present, value.flipped, value.angle,
            {3{value.offset_y[4]}}, value.offset_y, {3{value.offset_x[4]}}, value.offset_x,
            value.score, value.tag};
  endfunction

  result_t     result;
  logic        failed;
  logic        flipped;
  result_t     waiting;
  logic        waiting_valid;
  logic        load;
  logic        waiting_clk;
  logic        output_clk;

  // Result word
  // An offset of 0 to 31 less 16 is the offset with bit 4 inverted, sign extended.
  assign failed = |res_error;
  assign flipped = res_angle >= 5'd12;

  always_comb begin
    result = '0;
    result.tag = res_tag;
    if (failed) begin
      result.error = res_error;
    end else begin
      result.score = res_score;
      result.offset_x = {~res_x[4], res_x[3:0]};
      result.offset_y = {~res_y[4], res_y[3:0]};
      result.angle = flipped ? 4'(res_angle - 5'd12) : res_angle[3:0];
      result.flipped = flipped;
      result.present = $signed(res_score) >= $signed(cfg_threshold);
    end
  end

  // Two-word buffer
  // A push lands in the output register when it loads and behind it otherwise.
  // Pushes wait for ready, and a waiting word and a push therefore never meet.
  // Every push also writes the waiting register, which is read only while
  // waiting_valid is set.
  assign load = m_axis_tready | ~m_axis_tvalid;
  assign ready = ~waiting_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= waiting_valid | push;
        waiting_valid <= 1'b0;
      end else if (push) begin
        waiting_valid <= 1'b1;
      end
    end
  end

  ncc_clock_gate u_waiting_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gclk       (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting <= result;
  end

  // The gate is also open in reset, so that the reset acts on the output
  // register in simulation when it starts low and has no falling edge.
  ncc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (~rst_n | push | waiting_valid),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
    end else if (load) begin
      m_axis_tdata <= result_word(waiting_valid ? waiting : result);
    end
  end

  assign m_axis_tlast = m_axis_tvalid;

  // Events for the status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_result <= 1'b0;
      ev_error <= 1'b0;
    end else begin
      ev_result <= m_axis_tvalid & m_axis_tready;
      ev_error <= push & failed;
    end
  end

endmodule
