// Result word buffer and output stream
//
// Forms the result word when a result is pushed and holds up to two words, the
// one on m_axis and one waiting behind it. The output register loads whenever
// it is empty or its word is taken. m_axis_tready drives that load enable
// directly, because a registered ready would offer a taken word a second time.

module ncc_result (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [63:0] word;
  logic        failed;
  logic        flipped;
  logic [3:0]  angle;
  logic        present;
  logic [7:0]  offset_x;
  logic [7:0]  offset_y;
  logic [63:0] waiting;
  logic        waiting_valid;
  logic        load;

  // Result word
  // An offset of 0 to 31 less 16 is the offset with bit 4 inverted, sign extended.
  assign failed = |res_error;
  assign flipped = res_angle >= 5'd12;
  assign angle = flipped ? 4'(res_angle - 5'd12) : res_angle[3:0];
  assign present = $signed(res_score) >= $signed(cfg_threshold);
  assign offset_x = {{4{~res_x[4]}}, res_x[3:0]};
  assign offset_y = {{4{~res_y[4]}}, res_y[3:0]};

  always_comb begin
    word = '0;
    word[15:0] = res_tag;
    if (failed) begin
      word[57:56] = res_error;
    end else begin
      word[31:16] = res_score;
      word[39:32] = offset_x;
      word[47:40] = offset_y;
      word[51:48] = angle;
      word[52] = flipped;
      word[53] = present;
    end
  end

  // Two-word buffer
  // A push lands in the output register when it loads and behind it otherwise.
  // Pushes wait for ready, and a waiting word and a push therefore never meet.
  assign load = m_axis_tready | ~m_axis_tvalid;
  assign ready = ~waiting_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      waiting_valid <= 1'b0;
      waiting <= '0;
    end else begin
      if (load) begin
        m_axis_tvalid <= waiting_valid | push;
        m_axis_tdata <= waiting_valid ? waiting : word;
        waiting_valid <= 1'b0;
      end else if (push) begin
        waiting <= word;
        waiting_valid <= 1'b1;
      end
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
