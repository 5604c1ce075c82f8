`timescale 1ns / 1ps

// Score normalizer against the model's vectors, item by item

module ncc_normalizer_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam int LATENCY = 13;
  localparam int WORD_BITS = 100;
  localparam int MAX_ITEMS = 65536;
  localparam int REPORTS = 10;
  localparam int KIND_TEMPLATE = 1;
  localparam int KIND_SCORE = 2;

  typedef struct packed {
    logic [7:0]  gap;
    logic [1:0]  kind;
    logic        fine;
    logic [17:0] sum;
    logic [25:0] sumsq;
    logic [25:0] swt;
    logic [15:0] expected;
    logic [2:0]  pad;
  } item_t;

  typedef struct {
    logic [15:0] score;
    longint      cycle;
    int          index;
  } pending_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_template = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_fine;
  logic [17:0] in_sum;
  logic [25:0] in_sumsq;
  logic [25:0] in_swt;
  logic        out_valid;
  logic [15:0] out_score;

  ncc_normalizer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_template(in_template),
    .in_valid   (in_valid),
    .in_fine    (in_fine),
    .in_sum     (in_sum),
    .in_sumsq   (in_sumsq),
    .in_swt     (in_swt),
    .out_valid  (out_valid),
    .out_score  (out_score)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic [WORD_BITS-1:0] vectors [MAX_ITEMS];
  int       items = 0;
  int       scores_sent = 0;
  int       templates_sent = 0;
  int       compared = 0;
  int       mismatches = 0;
  int       driven_index = 0;
  logic [15:0] driven_expected = '0;
  longint   cycle = 0;
  bit       done = 0;
  pending_t pending[$];

  task automatic fail(input string text);
    mismatches++;
    if (mismatches <= REPORTS)
      $error("normalizer: %s", text);
  endtask

  // Inputs that no item uses carry random bits
  task automatic drive_idle();
    in_template <= 1'b0;
    in_valid <= 1'b0;
    in_fine <= 1'($urandom);
    in_sum <= 18'($urandom);
    in_sumsq <= 26'($urandom);
    in_swt <= 26'($urandom);
  endtask

  // An item's sums stay at the ports in the cycle after its pulse
  task automatic drive_hold();
    in_template <= 1'b0;
    in_valid <= 1'b0;
  endtask

  // Driver
  initial begin
    string path;
    item_t item;

    if (!$value$plusargs("vectors=%s", path))
      path = "build/normalizer/vectors.hex";
    $readmemh(path, vectors);
    items = int'(vectors[0]);
    if ($isunknown(vectors[0]) || items <= 0 || items >= MAX_ITEMS) begin
      $error("normalizer: no vectors in %s", path);
      $finish;
    end
    $display("normalizer: %0d items from %s", items, path);

    // Inputs change at falling edges, away from the edges that the unit's
    // gated clock takes.
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 1; i <= items; i++) begin
      item = item_t'(vectors[i]);
      if ($isunknown(vectors[i]) || item.gap < 2 || !(item.kind inside {KIND_TEMPLATE, KIND_SCORE})) begin
        $error("normalizer: vector %0d is malformed: %025h", i, vectors[i]);
        $finish;
      end
      @(negedge clk);
      drive_hold();
      repeat (item.gap - 2) begin
        @(negedge clk);
        drive_idle();
      end
      @(negedge clk);
      drive_idle();
      in_template <= item.kind == 2'(KIND_TEMPLATE);
      in_valid <= item.kind == 2'(KIND_SCORE);
      in_fine <= item.fine;
      in_sum <= item.sum;
      in_sumsq <= item.sumsq;
      in_swt <= item.swt;
      driven_expected <= item.expected;
      driven_index <= i;
    end
    @(negedge clk);
    drive_hold();
    @(negedge clk);
    drive_idle();
    repeat (LATENCY + 8) @(negedge clk);
    done = 1;
  end

  // Monitor
  // An item counts at the rising edge that takes it, and a score at the
  // rising edge that would take it, the one after the falling edge at which
  // out_valid is seen. The score is due LATENCY rising edges after its item.
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (in_template === 1'b1)
        templates_sent++;
      if (in_valid === 1'b1) begin
        scores_sent++;
        pending.push_back('{score: driven_expected, cycle: cycle, index: driven_index});
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(out_valid))
        fail($sformatf("cycle %0d: out_valid is unknown", cycle));
      if (out_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail($sformatf("cycle %0d: a score %04h that no item asked for", cycle, out_score));
        end else begin
          pending_t p;
          p = pending.pop_front();
          compared++;
          if (cycle + 1 - p.cycle != LATENCY)
            fail($sformatf("item %0d: score after %0d cycles, expected %0d", p.index, cycle + 1 - p.cycle, LATENCY));
          else if (out_score !== p.score)
            fail($sformatf("item %0d: score %04h, expected %04h", p.index, out_score, p.score));
        end
      end
      if (pending.size() > 0 && cycle + 1 - pending[0].cycle > LATENCY) begin
        pending_t p;
        p = pending.pop_front();
        fail($sformatf("item %0d: no score %0d cycles after it", p.index, LATENCY));
      end
    end
  end

  initial begin
    wait (done);
    $display("normalizer: %0d templates and %0d scores sent, %0d compared, %0d failures",
             templates_sent, scores_sent, compared, mismatches);
    if (scores_sent == 0 || compared != scores_sent || pending.size() != 0)
      $error("normalizer: %0d of %0d scores came out", compared, scores_sent);
    if (mismatches == 0 && scores_sent > 0 && compared == scores_sent)
      $display("normalizer: PASS");
    else
      $display("normalizer: FAIL");
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 2000000);
    $error("normalizer: the run did not end");
    $finish;
  end

endmodule
