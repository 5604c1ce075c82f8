`timescale 1ns / 1ps

// Self-checking testbench of the matcher. We work out every result in a
// scoreboard from the stream words as they are queued, and the receiver checks
// each result word against it in order. The ring host checks every frame that
// comes back, and a run ends with BENCH PASS or, on any mismatch, BENCH FAIL.
module ncc_matcher_tb;
  import ncc_score_pkg::*;

  typedef int template_t[1024];
  typedef int region_t[4096];

  localparam realtime RESET_LOW_NS = 160.0;
  localparam realtime RING_PERIOD_NS = 40.0;
  localparam int COMPONENT_LIMIT = 40000;

  // Clocks

  real period_ns = 8.333;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase, so its edges wander across clk's.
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

  // Scan inputs toggle at random; with scan_en low they must not matter
  always @(posedge clk)
    scan_in <= 9'($urandom);

  // Outputs during and after reset

  bit judge = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && s_axis_tready !== 1'b0)
      mismatch("s_axis_tready is not low during rst_n");
    if (rst_n === 1'b0 && m_axis_tvalid !== 1'b0)
      mismatch("m_axis_tvalid is not low during rst_n");
    if (judge && $isunknown(s_axis_tready))
      mismatch("s_axis_tready is unknown");
  end

  // Run state

  string test = "workload";
  string cases_folder = "tests/cases";
  ncc_reference scoreboard;
  template_t templates[ANGLES];
  logic [15:0] next_tag = 16'h1000;
  logic [15:0] threshold_register = THRESHOLD_RESET;
  longint cycle_limit = 400000;
  longint watchdog_cycles = 60000;

  // Verdict

  task automatic finish_run();
    if (mismatches == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d mismatches in run %s", mismatches, test);
      $error("run %s failed", test);
    end
    $finish;
  endtask

  task automatic abandon(input string reason);
    $display("[%0.3f ns] %s", $realtime, reason);
    $display("BENCH FAIL: %s in run %s", reason, test);
    $error("run %s failed", test);
    $finish;
  endtask

  // A run that stops moving ends here. Matching one component takes at most
  // 40,000 cycles, so a longer silence means a hang.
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
      if (quiet > watchdog_cycles)
        abandon($sformatf("watchdog: nothing moved for %0d clk cycles (%0d results waiting, %0d words queued)",
                          quiet, sink.pending.size(), source.words.size()));
      if (source.cycle > cycle_limit)
        abandon($sformatf("watchdog: the run passed its limit of %0d clk cycles", cycle_limit));
    end
  end

  // Pictures

  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  function automatic template_t random_template();
    template_t t;
    for (int i = 0; i < 1024; i++)
      t[i] = $urandom_range(255);
    return t;
  endfunction

  function automatic region_t random_region();
    region_t r;
    for (int i = 0; i < 4096; i++)
      r[i] = $urandom_range(255);
    return r;
  endfunction

  function automatic region_t flat_region(input int value);
    region_t r;
    for (int i = 0; i < 4096; i++)
      r[i] = value;
    return r;
  endfunction

  // Swaps pixels inside every 2x2 block: across (1), down (2) or both (3).
  // The half-resolution template stays the same, so the coarse scores tie.
  function automatic template_t block_swapped(input template_t t, input int kind);
    template_t s;
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++)
        s[32 * y + x] = t[32 * (kind[1] ? y ^ 1 : y) + (kind[0] ? x ^ 1 : x)];
    return s;
  endfunction

  // Places a*T + b with its top left pixel at (x, y)
  function automatic region_t paste(input region_t r, input template_t t, input int x, input int y,
                                    input int scale = 1, input int offset = 0);
    for (int i = 0; i < 1024; i++)
      r[64 * (y + i / 32) + x + i % 32] = scale * t[i] + offset;
    return r;
  endfunction

  // Packets

  function automatic void send(input bit last, input logic [63:0] data);
    scoreboard.take_word(last, data);
    while (scoreboard.results.size() > 0)
      sink.expect_result(scoreboard.results.pop_front());
    source.push(last, data);
  endfunction

  function automatic logic [63:0] template_word(input template_t t, input int i);
    logic [63:0] word;
    for (int k = 0; k < 8; k++)
      word[8 * k +: 8] = 8'(t[32 * (i / 4) + 8 * (i % 4) + k]);
    return word;
  endfunction

  function automatic logic [63:0] region_word(input region_t r, input int i);
    logic [63:0] word;
    for (int k = 0; k < 8; k++)
      word[8 * k +: 8] = 8'(r[64 * (i / 8) + 8 * (i % 8) + k]);
    return word;
  endfunction

  // Headers carry noise in the bits that the matcher ignores
  function automatic logic [63:0] header(input logic [3:0] kind, input int angle, input logic [15:0] tag);
    logic [63:0] word;
    word = noise();
    word[3:0] = kind;
    if (kind == KIND_TEMPLATE)
      word[12:8] = 5'(angle);
    if (kind == KIND_REGION)
      word[31:16] = tag;
    return word;
  endfunction

  function automatic void send_template(input int angle, input template_t t, input int words = TEMPLATE_WORDS);
    send(words == 0, header(KIND_TEMPLATE, angle, '0));
    for (int i = 0; i < words; i++)
      send(i == words - 1, (i < TEMPLATE_WORDS) ? template_word(t, i) : noise());
  endfunction

  function automatic logic [15:0] send_region(input region_t r, input int words = REGION_WORDS);
    logic [15:0] tag;
    tag = next_tag;
    next_tag++;
    send(words == 0, header(KIND_REGION, 0, tag));
    for (int i = 0; i < words; i++)
      send(i == words - 1, (i < REGION_WORDS) ? region_word(r, i) : noise());
    return tag;
  endfunction

  function automatic void send_packet(input logic [3:0] kind, input int words);
    send(words == 0, header(kind, $urandom_range(31), 16'($urandom)));
    for (int i = 0; i < words; i++)
      send(i == words - 1, noise());
  endfunction

  function automatic void load_templates();
    for (int a = 0; a < ANGLES; a++) begin
      templates[a] = random_template();
      send_template(a, templates[a]);
    end
  endfunction

  // Waiting

  task automatic wait_idle();
    while (!source.done() || sink.pending.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_results(input longint count);
    while (sink.taken < count)
      @(posedge clk);
  endtask

  task automatic wait_headers(input int count);
    while (source.header_cycles.size() < count)
      @(posedge clk);
  endtask

  task automatic wait_taken(input longint count);
    while (source.taken < count)
      @(posedge clk);
  endtask

  // Resets

  function automatic void clk_reset_effects();
    source.flush();
    sink.flush();
    scoreboard.clk_reset();
  endfunction

  function automatic void ring_reset_effects();
    threshold_register = THRESHOLD_RESET;
    sink.set_threshold(THRESHOLD_RESET, 3000.0);
  endfunction

  // Each pulse starts between clock edges and returns at the instant it ends
  task automatic clk_reset_pulse(input realtime low_ns);
    rst_n = 0;
    clk_reset_effects();
    #(low_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset_pulse(input realtime low_ns);
    ring_rst_n = 0;
    ring_reset_effects();
    #(low_ns);
    ring_rst_n = 1;
  endtask

  task automatic both_reset_pulse(input realtime low_ns);
    rst_n = 0;
    ring_rst_n = 0;
    clk_reset_effects();
    ring_reset_effects();
    #(low_ns);
    rst_n = 1;
    ring_rst_n = 1;
  endtask

  task automatic between_clk_edges();
    @(posedge clk);
    #(period_ns * 0.37);
  endtask

  // Ring accesses

  task automatic ring_access(input logic [31:0] frame, output bit answered, output logic [3:0] status,
                             output logic [15:0] value);
    answer_t answer;
    host.transfer(frame, answer);
    answered = answer.answered;
    status = answer.frame[19:16];
    value = answer.frame[15:0];
  endtask

  task automatic ring_read(input logic [3:0] register, output bit answered, output logic [3:0] status,
                           output logic [15:0] value);
    ring_access(host.request(0, register, 16'($urandom)), answered, status, value);
  endtask

  task automatic ring_write(input logic [3:0] register, input logic [15:0] data, output bit answered,
                            output logic [3:0] status);
    logic [15:0] value;
    ring_access(host.request(1, register, data), answered, status, value);
  endtask

  task automatic expect_read(input logic [3:0] register, input logic [15:0] expected, input logic [15:0] mask,
                             input string where);
    bit answered;
    logic [3:0] status;
    logic [15:0] value;
    ring_read(register, answered, status, value);
    if (!answered)
      mismatch($sformatf("%s: no response to a read of register %0d", where, register));
    else if (status != 0)
      mismatch($sformatf("%s: read of register %0d gave status %0d", where, register, status));
    else if ((value & mask) !== (expected & mask))
      mismatch($sformatf("%s: register %0d reads %04h, expected %04h", where, register, value & mask, expected & mask));
  endtask

  task automatic write_threshold(input logic [15:0] value);
    bit answered;
    logic [3:0] status;
    ring_write(REG_THRESHOLD, value, answered, status);
    if (!answered || status != 0)
      mismatch($sformatf("write of THRESHOLD %04h: answered %0d status %0d", value, answered, status));
    else begin
      threshold_register = value;
      sink.set_threshold(value, 3000.0);
    end
  endtask

  // STATUS bit 0 rises once the clk domain holds THRESHOLD
  task automatic wait_status_ready(input string where);
    bit answered;
    logic [3:0] status;
    logic [15:0] value;
    for (int i = 0; i < 50; i++) begin
      ring_read(REG_STATUS, answered, status, value);
      if (answered && status == 0 && value[0])
        return;
    end
    mismatch($sformatf("%s: STATUS bit 0 did not rise", where));
  endtask

  function automatic logic [15:0] valid_register(input logic [3:0] register, input logic [23:0] valid);
    return (register == REG_VALID_LO) ? valid[15:0] : {8'h00, valid[23:16]};
  endfunction

  // Every register against the bench's account, once the snapshot has settled
  task automatic check_registers(input string where);
    logic [23:0] valid;
    repeat (30) @(posedge ring_clk);
    valid = scoreboard.valid_bits();
    expect_read(REG_ID, ID_VALUE, '1, where);
    expect_read(REG_THRESHOLD, threshold_register, '1, where);
    expect_read(REG_STATUS, 16'h0001, 16'h0001, where);
    expect_read(REG_RESULTS, 16'(sink.since_reset), '1, where);
    expect_read(REG_ERRORS, 16'(scoreboard.errors), '1, where);
    expect_read(REG_VALID_LO, valid_register(REG_VALID_LO, valid), '1, where);
    expect_read(REG_VALID_HI, valid_register(REG_VALID_HI, valid), '1, where);
  endtask

  // After a ring reset, registers 3 to 6 hold their reset value until the clk
  // domain sends its next snapshot, so either value is right there.
  task automatic check_snapshot_either(input string where);
    logic [23:0] valid;
    logic [15:0] truth[4];
    bit answered;
    logic [3:0] status;
    logic [15:0] value;
    valid = scoreboard.valid_bits();
    truth[0] = 16'(sink.since_reset);
    truth[1] = 16'(scoreboard.errors);
    truth[2] = valid_register(REG_VALID_LO, valid);
    truth[3] = valid_register(REG_VALID_HI, valid);
    for (int k = 0; k < 4; k++) begin
      ring_read(4'(REG_RESULTS + k), answered, status, value);
      if (!answered || status != 0)
        mismatch($sformatf("%s: read of register %0d: answered %0d status %0d", where, REG_RESULTS + k, answered, status));
      else if (value !== 16'h0000 && value !== truth[k])
        mismatch($sformatf("%s: register %0d reads %04h, expected 0000 or %04h", where, REG_RESULTS + k, value, truth[k]));
    end
  endtask

  // Committed cases

  function automatic void send_case(input ncc_case c);
    int first;
    first = sink.pending.size();
    foreach (c.stream[i])
      send(c.stream[i][64], c.stream[i][63:0]);
    if (sink.pending.size() - first != c.expected.size())
      mismatch($sformatf("case %s: the scoreboard expects %0d results, the model's case %0d",
                         c.name, sink.pending.size() - first, c.expected.size()));
    foreach (c.expected[k])
      if (first + k < sink.pending.size()) begin
        logic [63:0] word;
        word = result_word(sink.pending[first + k], c.threshold);
        if (word !== c.expected[k])
          mismatch($sformatf("case %s result %0d: the scoreboard gives %016h (%s), the model's case %016h (%s)",
                             c.name, k, word, describe(word), c.expected[k], describe(c.expected[k])));
        sink.expect_model(first + k, c.expected[k]);
      end
  endfunction

  function automatic void compare_case_totals(input ncc_case c);
    if (c.has_totals && (c.errors_total != scoreboard.errors || c.valid_total != scoreboard.valid_bits()))
      mismatch($sformatf("case %s: the scoreboard counts %0d errors and valid %06h, the model's case %0d and %06h",
                         c.name, scoreboard.errors, scoreboard.valid_bits(), c.errors_total, c.valid_total));
  endfunction

  task automatic open_case(input string name, output ncc_case c);
    c = new(name);
    if (!c.load(cases_folder))
      abandon($sformatf("cannot read case %s from %s", name, cases_folder));
  endtask

  // Start of every run but reset_both: both resets at the start

  task automatic start_clean();
    #2;
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_LOW_NS + 40.0);
    rst_n = 1;
    ring_rst_n = 1;
    judge = 1;
    sink.judge = 1;
    host.judge = 1;
    wait_status_ready("after the first reset");
  endtask

  `include "ncc_matcher_runs.svh"

  initial begin
    int seed;
    scoreboard = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases_dir=%s", cases_folder));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s", test);
    case (test)
      "workload": run_workload();
      "cases": run_cases();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "order": run_order();
      "hres_phase": run_hres_phase();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "ring": run_ring();
      "rebuild": run_rebuild();
      "held": run_held();
      default: abandon($sformatf("no run is called %s", test));
    endcase
    finish_run();
  end

endmodule
