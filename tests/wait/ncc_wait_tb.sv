`timescale 1ns / 1ps

// Testbench of the coarse unload that waits for the integral build
module ncc_wait_tb;
  import ncc_score_pkg::*;

  localparam realtime RESET_LOW_NS = 160.0;
  localparam realtime RING_PERIOD_NS = 40.0;
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam longint CYCLE_LIMIT = 400000;

  // Clocks

  real period_ns = 8.333;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #13.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Design

  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ncc_matcher dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ncc_stream_source source (
    .clk(clk),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready)
  );

  ncc_result_sink sink (
    .clk(clk),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  ncc_ring_host host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Run state

  string case_name = "wait_build";
  string cases_folder = "tests/cases";
  ncc_reference scoreboard;
  ncc_case c;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic abandon(input string reason);
    $display("[%0.3f ns] %s", $realtime, reason);
    $display("BENCH FAIL: %s", reason);
    $error("wait test failed");
    $finish;
  endtask

  initial begin : watchdog
    longint progress;
    longint last;
    longint quiet;
    last = -1;
    quiet = 0;
    forever begin
      @(posedge clk);
      progress = source.taken + sink.taken + longint'(host.answered_count);
      if (progress != last) begin
        last = progress;
        quiet = 0;
      end else
        quiet++;
      if (quiet > WATCHDOG_CYCLES)
        abandon($sformatf("watchdog: nothing moved for %0d clk cycles (%0d results waiting, %0d words queued)",
                          quiet, sink.pending.size(), source.words.size()));
      if (cycle > CYCLE_LIMIT)
        abandon($sformatf("watchdog: the run passed its limit of %0d clk cycles", CYCLE_LIMIT));
    end
  end

  // Ring accesses

  task automatic ring_read(input logic [3:0] register, output bit answered, output logic [3:0] status,
                           output logic [15:0] value);
    answer_t answer;
    host.transfer(host.request(0, register, 16'($urandom)), answer);
    answered = answer.answered;
    status = answer.frame[19:16];
    value = answer.frame[15:0];
  endtask

  task automatic wait_status_ready();
    bit answered;
    logic [3:0] status;
    logic [15:0] value;
    for (int i = 0; i < 50; i++) begin
      ring_read(REG_STATUS, answered, status, value);
      if (answered && status == 0 && value[0])
        return;
    end
    mismatch("STATUS bit 0 did not rise after the reset");
  endtask

  task automatic write_threshold(input logic [15:0] value);
    answer_t answer;
    host.transfer(host.request(1, REG_THRESHOLD, value), answer);
    if (!answer.answered || answer.frame[19:16] != 0)
      mismatch($sformatf("write of THRESHOLD %04h: answered %0d status %0d", value, answer.answered,
                         answer.frame[19:16]));
    sink.set_threshold(value, 0.0);
  endtask

  // Stream

  function automatic void send(input bit last, input logic [63:0] data);
    scoreboard.take_word(last, data);
    while (scoreboard.results.size() > 0)
      sink.expect_result(scoreboard.results.pop_front());
    source.push(last, data);
  endfunction

  task automatic send_case();
    int first;
    first = sink.pending.size();
    foreach (c.stream[i])
      send(c.stream[i][64], c.stream[i][63:0]);
    if (sink.pending.size() - first != c.expected.size())
      mismatch($sformatf("the scoreboard expects %0d results, the model's case %0d",
                         sink.pending.size() - first, c.expected.size()));
    foreach (c.expected[k])
      if (first + k < sink.pending.size())
        sink.expect_model(first + k, c.expected[k]);
  endtask

  task automatic wait_idle();
    while (!source.done() || sink.pending.size() > 0)
      @(posedge clk);
    repeat (100) @(posedge clk);
  endtask

  // Verdict

  task automatic judge_run();
    int coarse;
    $display("wait test: %0d coarse unloads waited for the integral build, longest %0d cycles, total %0d",
             ncc_wait_pkg::waited, ncc_wait_pkg::longest_wait, ncc_wait_pkg::total_wait);
    $display("wait test: %0d coarse unloads, the least slack of those not held %0d cycles",
             ncc_wait_pkg::coarse_unloads, ncc_wait_pkg::least_slack);
    foreach (ncc_wait_pkg::first_unload[k])
      $display("wait test: build %0d, %s", k + 1, ncc_wait_pkg::first_unload[k]);
    $display("wait test: %0d of %0d normalizer scores and %0d top-4 offers compared with the model, %0d of %0d results",
             ncc_wait_pkg::scores_compared, ncc_wait_pkg::expected.size(), ncc_wait_pkg::offers_compared,
             sink.taken, c.expected.size());
    $display("wait test: %0d clk cycles", cycle);

    coarse = 0;
    foreach (ncc_wait_pkg::expected[k])
      coarse += !ncc_wait_pkg::expected[k][29];
    if (ncc_wait_pkg::waited == 0)
      mismatch("no coarse unload waited for the integral build");
    if (ncc_wait_pkg::scores_compared != ncc_wait_pkg::expected.size())
      mismatch($sformatf("%0d normalizer scores seen, the model gives %0d", ncc_wait_pkg::scores_compared,
                         ncc_wait_pkg::expected.size()));
    if (ncc_wait_pkg::offers_compared != coarse)
      mismatch($sformatf("%0d top-4 offers seen, the model gives %0d", ncc_wait_pkg::offers_compared, coarse));
    if (sink.taken != c.expected.size())
      mismatch($sformatf("%0d results taken, the model's case has %0d", sink.taken, c.expected.size()));

    if (mismatches == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d mismatches", mismatches);
      $error("wait test failed");
    end
  endtask

  initial begin
    scoreboard = new();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases_dir=%s", cases_folder));
    c = new(case_name);
    if (!c.load(cases_folder))
      abandon($sformatf("cannot read case %s from %s", case_name, cases_folder));
    if (!ncc_wait_pkg::load({cases_folder, "/", case_name, ".scores.hex"}))
      abandon($sformatf("cannot read the scores of case %s from %s", case_name, cases_folder));
    $display("case %s: %0d words, %0d results, %0d scores", case_name, c.stream.size(), c.expected.size(),
             ncc_wait_pkg::expected.size());

    #2;
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_LOW_NS + 40.0);
    rst_n = 1;
    ring_rst_n = 1;
    sink.judge = 1;
    host.judge = 1;
    wait_status_ready();
    if (c.threshold != THRESHOLD_RESET)
      write_threshold(c.threshold);

    send_case();
    wait_idle();
    judge_run();
    $finish;
  end

endmodule
