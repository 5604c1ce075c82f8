`timescale 1ns / 1ps

// Result receiver and checker of the matcher bench
module ncc_result_sink
  import ncc_score_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  // Results expected in stream order, and the model's words for committed cases
  expected_t pending[$];
  logic [63:0] model_words[$];
  bit model_check[$];

  // Threshold in force, and the one before it while a new value crosses
  logic [15:0] threshold = THRESHOLD_RESET;
  logic [15:0] threshold_before = THRESHOLD_RESET;
  realtime settled_at = 0;

  ready_mode_t ready_mode = READY_ALWAYS;
  int phase_kind = 0;
  int phase_left = 0;

  bit judge = 0;
  longint cycle = 0;
  longint taken = 0;
  longint held = 0;
  int since_reset = 0;
  longint result_cycles[$];

  // Word offered at the last edge and not taken
  bit offered = 0;
  logic [63:0] offered_word;

  initial m_axis_tready = 1;

  function void expect_result(input expected_t e);
    pending.push_back(e);
    model_check.push_back(0);
    model_words.push_back('0);
  endfunction

  // Attaches the model's word to a waiting result
  function void expect_model(input int index, input logic [63:0] word);
    model_check[index] = 1;
    model_words[index] = word;
  endfunction

  function void set_threshold(input logic [15:0] value, input realtime settle_ns);
    threshold_before = threshold;
    threshold = value;
    settled_at = $realtime + settle_ns;
  endfunction

  // A clk reset loses every result not yet taken
  function void flush();
    pending.delete();
    model_check.delete();
    model_words.delete();
    since_reset = 0;
    offered = 0;
  endfunction

  function bit next_ready();
    if (ready_mode == READY_ALWAYS)
      return 1;
    if (ready_mode == READY_NEVER)
      return 0;
    if (phase_left == 0) begin
      phase_kind = $urandom_range(4);
      phase_left = (phase_kind == 1) ? $urandom_range(2000, 1) : $urandom_range(600, 1);
    end
    phase_left--;
    case (phase_kind)
      0: return 1;
      1: return 0;
      2: return 1'($urandom);
      3: return $urandom_range(9) != 0;
      default: return 1'(cycle);
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (judge && $isunknown(m_axis_tvalid))
      mismatch("m_axis_tvalid is unknown");
    if (judge && m_axis_tvalid === 1'b1 && !m_axis_tready)
      held++;

    // A word that was not taken stays on the port, unchanged, until it is
    if (judge && offered && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== offered_word))
      mismatch($sformatf("result word %016h offered and not taken, then valid %b with %016h",
                         offered_word, m_axis_tvalid, m_axis_tdata));
    offered = judge && m_axis_tvalid === 1'b1 && !m_axis_tready;
    offered_word = m_axis_tdata;

    if (judge && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      taken++;
      since_reset++;
      result_cycles.push_back(cycle);
      if (m_axis_tlast !== 1'b1)
        mismatch($sformatf("m_axis_tlast is %b with a result word", m_axis_tlast));
      if (pending.size() == 0)
        mismatch($sformatf("result word %016h (%s) with none expected", m_axis_tdata, describe(m_axis_tdata)));
      else begin
        expected_t e;
        logic [63:0] word;
        logic [63:0] model;
        bit compare_model;
        e = pending.pop_front();
        model = model_words.pop_front();
        compare_model = model_check.pop_front();
        word = result_word(e, threshold);
        if (m_axis_tdata !== word && $realtime < settled_at && m_axis_tdata === result_word(e, threshold_before))
          word = m_axis_tdata;
        if (m_axis_tdata !== word) begin
          mismatch($sformatf("result %0d: seen %016h (%s), expected %016h (%s)",
                             taken - 1, m_axis_tdata, describe(m_axis_tdata), word, describe(word)));
          if (!e.length_error && !e.template_error)
            foreach (e.top[k])
              $display("    coarse entry %0d: score %04h angle %0d cx %0d cy %0d",
                       k, e.top[k].score[15:0], e.top[k].angle, e.top[k].cx, e.top[k].cy);
        end
        if (compare_model && m_axis_tdata !== model)
          mismatch($sformatf("result %0d: seen %016h, the model's case says %016h", taken - 1, m_axis_tdata, model));
      end
    end

    m_axis_tready <= next_ready();
  end

endmodule
