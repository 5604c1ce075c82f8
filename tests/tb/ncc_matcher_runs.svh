// Runs of the matcher bench, included into its top

  // Sustained workload: the sustained case at full rate, results taken at once
  task automatic run_workload();
    ncc_case c;
    longint region_headers[$];
    longint isolated;
    longint longest;

    cycle_limit = 400000;
    open_case("sustained", c);
    start_clean();
    if (c.threshold != threshold_register)
      write_threshold(c.threshold);
    send_case(c);
    wait_idle();
    compare_case_totals(c);
    check_registers("after the workload");

    if (source.dropped_valid)
      mismatch("the source dropped s_axis_tvalid in the workload");
    foreach (source.header_words[i])
      if (source.header_words[i][3:0] == KIND_REGION)
        region_headers.push_back(source.header_cycles[i]);
    if (region_headers.size() < 2 || sink.result_cycles.size() != region_headers.size())
      mismatch($sformatf("workload: %0d regions and %0d results", region_headers.size(), sink.result_cycles.size()));
    else begin
      isolated = sink.result_cycles[0] - region_headers[0];
      longest = 0;
      for (int k = 1; k < sink.result_cycles.size(); k++)
        if (sink.result_cycles[k] - sink.result_cycles[k - 1] > longest)
          longest = sink.result_cycles[k] - sink.result_cycles[k - 1];
      $display("FIGURE component_cycles %0d", longest);
      $display("FIGURE isolated_cycles %0d", isolated);
      if (longest > COMPONENT_LIMIT)
        mismatch($sformatf("results of consecutive components %0d cycles apart, over %0d", longest, COMPONENT_LIMIT));
      if (isolated > COMPONENT_LIMIT)
        mismatch($sformatf("an isolated component took %0d cycles, over %0d", isolated, COMPONENT_LIMIT));
    end
  endtask

  // Committed cases, each from a fresh clk domain. The two THRESHOLD writes
  // go back to back, so the copy must end on the second.
  task automatic run_cases();
    string list;
    string names[$];
    int start;

    cycle_limit = 3000000;
    list = "exact_paste,lanes_low,lanes_high,template_errors,extremes,threshold_zero,ordering";
    void'($value$plusargs("cases=%s", list));
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end

    start_clean();
    foreach (names[n]) begin
      ncc_case c;
      int first_id;
      answer_t first;
      answer_t second;
      open_case(names[n], c);
      $display("case %s: %0d words, %0d results", c.name, c.stream.size(), c.expected.size());
      if (n > 0) begin
        between_clk_edges();
        clk_reset_pulse(RESET_LOW_NS);
        wait_status_ready({"before case ", c.name});
      end

      @(negedge ring_clk);
      first_id = host.post(host.request(1, REG_THRESHOLD, ~c.threshold));
      host.transfer(host.request(1, REG_THRESHOLD, c.threshold), second);
      host.wait_answer(first_id, first);
      if (!first.answered || first.frame[19:16] != 0 || !second.answered || second.frame[19:16] != 0)
        mismatch($sformatf("case %s: THRESHOLD writes answered %0d/%0d with status %0d/%0d", c.name,
                           first.answered, second.answered, first.frame[19:16], second.frame[19:16]));
      threshold_register = c.threshold;
      sink.set_threshold(c.threshold, 0.0);

      send_case(c);
      wait_idle();
      compare_case_totals(c);
      check_registers({"after case ", c.name});
    end
  endtask

  // Random back-pressure on results and gaps in the stream. Short error
  // regions queue behind the matched ones, so results leave in bursts.
  task automatic run_backpressure();
    longint last_read;
    bit stop_reading;
    int reads;

    cycle_limit = 400000;
    start_clean();
    sink.ready_mode = READY_RANDOM;
    source.gap_percent = 20;
    source.gap_longest = 6;
    last_read = 0;
    stop_reading = 0;
    reads = 0;

    fork
      begin
        for (int i = 0; i < 6; i++)
          void'(send_region(random_region(), (i == 2) ? REGION_WORDS : $urandom_range(40)));
        load_templates();
        void'(send_region(paste(random_region(), templates[$urandom_range(23)], 2 * $urandom_range(15), $urandom_range(31))));
        for (int i = 0; i < 10; i++)
          void'(send_region(random_region(), $urandom_range(20)));
        void'(send_region(paste(random_region(), templates[$urandom_range(23)], 2 * $urandom_range(15) + 1, $urandom_range(31), 2, 5)));
        for (int i = 0; i < 10; i++)
          void'(send_region(random_region(), (i == 5) ? REGION_WORDS + 3 : $urandom_range(20)));

        // Angles 0, 6 and 12 tie in the coarse pass and fill the list in
        // that order, so only the third entry's refinement finds the paste
        templates[0] = random_template();
        templates[6] = block_swapped(templates[0], 1);
        templates[12] = block_swapped(templates[0], 3);
        send_template(0, templates[0]);
        send_template(6, templates[6]);
        send_template(12, templates[12]);
        void'(send_region(paste(random_region(), templates[12], 2 * $urandom_range(15), 2 * $urandom_range(15))));
        wait_idle();
        stop_reading = 1;
      end

      // RESULTS read while snapshots are in flight: whole, and never ahead of the receiver
      begin
        while (!stop_reading) begin
          bit answered;
          logic [3:0] status;
          logic [15:0] value;
          repeat ($urandom_range(40, 1)) @(posedge ring_clk);
          ring_read(REG_RESULTS, answered, status, value);
          if (!answered || status != 0)
            mismatch($sformatf("read of RESULTS: answered %0d status %0d", answered, status));
          else if (value < last_read || value > 16'(sink.since_reset))
            mismatch($sformatf("RESULTS reads %0d after %0d, with %0d results taken", value, last_read, sink.since_reset));
          else
            last_read = value;
          reads++;
        end
      end
    join
    $display("%0d results, %0d cycles with a result held by back-pressure, %0d reads of RESULTS",
             sink.taken, sink.held, reads);

    sink.ready_mode = READY_ALWAYS;
    check_registers("after back-pressure");
  endtask

  // Every packet error, each followed by a region whose result shows what
  // the error left behind
  task automatic run_errors();
    template_t stray;
    template_t fresh;

    cycle_limit = 400000;
    start_clean();
    source.gap_percent = 3;
    source.gap_longest = 3;

    // Regions before the templates are valid
    void'(send_region(random_region()));
    void'(send_region(random_region(), 300));
    load_templates();
    templates[5] = random_template();
    send_template(5, templates[5], 0);
    void'(send_region(random_region(), 0));
    wait_idle();
    check_registers("after regions before valid templates");

    // Short, long and header-only templates clear the angle
    send_template(5, templates[5]);
    send_template(5, templates[5], 100);
    void'(send_region(paste(random_region(), templates[5], 10, 12)));
    send_template(5, templates[5]);
    send_template(5, templates[5], 130);
    void'(send_region(paste(random_region(), templates[5], 10, 12)));
    send_template(7, templates[7], 0);
    void'(send_region(random_region()));
    wait_idle();
    check_registers("after short and long templates");

    // Angles 24 to 31 write nothing, whatever their length
    stray = random_template();
    send_template(27, stray);
    send_template(31, stray, 0);
    send_template(24, stray, 7);

    // Unknown kinds are dropped whole
    send_packet(4'd0, 3);
    send_packet(4'd3, REGION_WORDS);
    send_packet(4'd15, 0);
    send_packet(4'd9, TEMPLATE_WORDS);
    wait_idle();
    check_registers("after out-of-range angles and unknown kinds");

    // Reloaded angles and the stray template: an angle that took the stray
    // picture would match it exactly at an even offset
    fresh = random_template();
    templates[5] = fresh;
    send_template(5, fresh);
    send_template(7, templates[7]);
    void'(send_region(paste(random_region(), stray, 14, 6)));

    // Wrong lengths with every template valid
    void'(send_region(random_region(), REGION_WORDS - 1));
    void'(send_region(random_region(), REGION_WORDS + 1));
    void'(send_region(random_region(), 1));
    void'(send_region(random_region(), 0));

    // Lengths that a wrapping word counter would take for exact ones
    void'(send_region(random_region(), 3 * REGION_WORDS));
    send_template(9, random_template(), TEMPLATE_WORDS + 256);
    send_template(11, random_template(), TEMPLATE_WORDS + 1024);
    void'(send_region(random_region()));
    send_template(9, templates[9]);
    send_template(11, templates[11]);
    void'(send_region(paste(random_region(), fresh, 21, 9)));
    wait_idle();
    check_registers("after the errors");
  endtask

  // Templates meet running components, at phases taken from the first
  // component's time. Angle 0 is scored first in the coarse pass, so an early
  // write would show in the refinement of these regions.
  task automatic run_order();
    template_t next;
    longint template_first;
    longint template_last;
    longint component;
    int headers;
    bit answered;
    logic [3:0] status;
    logic [15:0] value;

    cycle_limit = 400000;
    start_clean();
    load_templates();
    wait_idle();

    // Template right behind a region, the source not pausing
    headers = source.header_cycles.size();
    void'(send_region(paste(random_region(), templates[0], 9, 17)));
    next = random_template();
    template_first = source.next_index() + 1;
    template_last = template_first + TEMPLATE_WORDS - 1;
    send_template(0, next);
    templates[0] = next;
    void'(send_region(paste(random_region(), next, 12, 4)));

    // While the template waits its angle reads as not valid
    wait_headers(headers + 2);
    repeat (30) @(posedge ring_clk);
    ring_read(REG_VALID_LO, answered, status, value);
    if (!answered || status != 0)
      mismatch($sformatf("read of VALID_LO: answered %0d status %0d", answered, status));
    else if (source.taken <= template_last && value[0] !== 1'b0)
      mismatch($sformatf("VALID_LO reads %04h while the template for angle 0 waits", value));

    // Because s_axis_tready comes from a flop, two words after the header may
    // go into the skid buffer before the earlier result. The result is formed a cycle or two
    // before it leaves, hence the slack of four cycles.
    wait_results(1);
    wait_taken(template_first + 2);
    begin
      int early;
      early = 0;
      for (longint i = template_first; i <= template_last && i < source.taken; i++)
        if (source.taken_cycles[i] + 4 < sink.result_cycles[0])
          early++;
      if (early > 2)
        mismatch($sformatf("%0d template words after the header taken from cycle %0d on, before the earlier region's result in cycle %0d; at most 2 may be",
                           early, source.taken_cycles[template_first], sink.result_cycles[0]));
    end
    component = sink.result_cycles[0] - source.header_cycles[headers];
    $display("first component: %0d cycles; later templates come %0d and %0d cycles into a component",
             component, component * 3 / 10, component * 17 / 20);

    // Template in the coarse pass of the second region, the source pausing
    wait_headers(headers + 3);
    repeat (component * 3 / 10) @(posedge clk);
    next = random_template();
    send_template(0, next);
    templates[0] = next;
    void'(send_region(paste(random_region(), next, 3, 28)));

    // Short template in the refinement of the third region
    wait_headers(headers + 5);
    repeat (component * 17 / 20) @(posedge clk);
    if (sink.taken != 2)
      $display("note: the third region finished before the short template was offered");
    send_template(0, random_template(), 100);
    void'(send_region(random_region()));
    wait_idle();
    check_registers("after the ordering");
  endtask

  // The next region arrives at different phases of the running component's
  // coarse rows, so decimator writes meet coarse reads in each slot
  task automatic run_hres_phase();
    int phase;
    int headers;

    cycle_limit = 400000;
    start_clean();
    load_templates();
    wait_idle();

    headers = source.header_cycles.size();
    void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32))));
    wait_headers(headers + 1);
    phase = $urandom_range(15);
    $display("second region offered %0d cycles into a coarse row period", phase);
    repeat (3000 + phase) @(posedge clk);
    void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32))));

    wait_results(1);
    phase = $urandom_range(15);
    $display("third region offered %0d cycles after the first result, with gaps", phase);
    repeat (phase + 1) @(posedge clk);
    source.gap_percent = 30;
    source.gap_longest = 2;
    void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32))));
    wait_idle();
    check_registers("after the phases");
  endtask

  // rst_n alone in mid-traffic. A THRESHOLD write during the reset is
  // refused, and a region offered in the first cycle after it waits.
  task automatic run_reset_clk();
    logic [15:0] programmed;
    int write_id;
    int status_id;
    answer_t write_answer;
    answer_t status_answer;
    int headers;

    cycle_limit = 400000;
    start_clean();
    programmed = 16'h8123;
    write_threshold(programmed);
    headers = source.header_cycles.size();
    load_templates();
    void'(send_region(random_region()));
    void'(send_region(random_region()));
    wait_headers(headers + ANGLES + 2);
    repeat (200) @(posedge clk);

    between_clk_edges();
    fork
      clk_reset_pulse(RESET_LOW_NS);
      begin
        // Sampled at the third and fourth ring edges of the reset, after the
        // node's synchronizer has seen it
        @(posedge ring_clk);
        @(negedge ring_clk);
        write_id = host.post(host.request(1, REG_THRESHOLD, 16'h1234));
        status_id = host.post(host.request(0, REG_STATUS, 16'($urandom)));
      end
    join
    void'(send_region(random_region()));
    source.present_now();

    host.wait_answer(write_id, write_answer);
    host.wait_answer(status_id, status_answer);
    if (!write_answer.answered || write_answer.frame[19:16] != 4'd3)
      mismatch($sformatf("THRESHOLD write during rst_n: answered %0d status %0d, expected status 3",
                         write_answer.answered, write_answer.frame[19:16]));
    if (!status_answer.answered || status_answer.frame[19:16] != 0 || status_answer.frame[0] !== 1'b0)
      mismatch($sformatf("STATUS read during rst_n: answered %0d status %0d value %04h",
                         status_answer.answered, status_answer.frame[19:16], status_answer.frame[15:0]));

    wait_idle();
    check_registers("after rst_n");
    load_templates();
    void'(send_region(random_region()));
    wait_idle();
    check_registers("after the templates were reloaded");
  endtask

  // ring_rst_n alone, its start stepped across a THRESHOLD write and across
  // a snapshot, with a read-back of every register after each
  task automatic run_reset_ring();
    int outcomes[4];
    int reads_answered;

    cycle_limit = 400000;
    outcomes = '{0, 0, 0, 0};
    reads_answered = 0;
    start_clean();
    write_threshold(16'h8001);
    load_templates();
    wait_idle();

    // Configuration write: the frame is taken 540 ns after each start
    for (int i = 0; i < 52; i++) begin
      realtime offset;
      logic [15:0] value;
      logic [15:0] expected;
      answer_t write_answer;
      answer_t first_answer;
      int first_id;
      realtime reset_end;
      bit answered;
      logic [3:0] status;
      logic [15:0] read;

      offset = -500.0 + 16.0 * i;
      value = 16'h8000 | 16'(37 * i + 3);
      @(negedge ring_clk);
      fork
        begin
          #(540.0 + offset);
          ring_reset_pulse(RESET_LOW_NS);
          reset_end = $realtime;
          first_id = host.inject_now(host.request(0, REG_ID, 16'($urandom)));
        end
        begin
          repeat (12) @(negedge ring_clk);
          host.transfer(host.request(1, REG_THRESHOLD, value), write_answer);
        end
      join
      host.wait_answer(first_id, first_answer);
      if (first_answer.answered && first_answer.frame[15:0] !== ID_VALUE)
        mismatch($sformatf("ID read in the first cycle after ring_rst_n answered %08h", first_answer.frame));

      // The node learns that rst_n is high again through its own synchronizer,
      // which ring_rst_n restarts, so a write in the first few cycles after the
      // reset may still be refused. Any later refusal is a fault.
      if (write_answer.answered && write_answer.frame[19:16] != 0 &&
          !(write_answer.frame[19:16] == 4'd3 && write_answer.at < reset_end + 6 * RING_PERIOD_NS))
        mismatch($sformatf("THRESHOLD write %0.0f ns after ring_rst_n answered with status %0d",
                           write_answer.at - reset_end, write_answer.frame[19:16]));
      expected = (write_answer.answered && write_answer.frame[19:16] == 0 && write_answer.at > reset_end) ?
                 value : THRESHOLD_RESET;
      if (!write_answer.answered)
        outcomes[1]++;
      else if (write_answer.frame[19:16] != 0)
        outcomes[2]++;
      else if (write_answer.at > reset_end)
        outcomes[3]++;
      else
        outcomes[0]++;
      threshold_register = expected;
      sink.set_threshold(expected, 3000.0);

      repeat (12) @(posedge ring_clk);
      wait_status_ready($sformatf("ring reset %0.0f ns from a write", offset));
      expect_read(REG_ID, ID_VALUE, '1, "after ring_rst_n");
      expect_read(REG_THRESHOLD, expected, '1, $sformatf("ring reset %0.0f ns from a write", offset));
      check_snapshot_either($sformatf("ring reset %0.0f ns from a write", offset));
      ring_read(4'd7, answered, status, read);
      if (!answered || status != 4'd1)
        mismatch($sformatf("read of register 7 after ring_rst_n: answered %0d status %0d", answered, status));
    end

    $display("writes near ring_rst_n: %0d taken before it, %0d lost, %0d refused, %0d taken after it",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);

    // A region accepted before the next resets goes on through them, and its
    // presence follows the THRESHOLD read back above
    void'(send_region(random_region()));

    // Snapshot: an unknown packet moves ERRORS, and a read of it is in flight
    for (int i = 0; i < 26; i++) begin
      realtime offset;
      int read_id;
      answer_t read_answer;
      logic [15:0] errors_before;

      offset = -120.0 + 20.0 * i;
      errors_before = 16'(scoreboard.errors);
      @(negedge clk);
      fork
        begin
          #(200.0 + offset);
          ring_reset_pulse(RESET_LOW_NS);
        end
        begin
          #200.0;
          send_packet(4'd12, 0);
        end
        begin
          #300.0;
          @(negedge ring_clk);
          host.transfer(host.request(0, REG_ERRORS, 16'($urandom)), read_answer);
        end
      join
      if (read_answer.answered)
        reads_answered++;
      if (read_answer.answered && (read_answer.frame[19:16] != 0 ||
          (read_answer.frame[15:0] !== 16'h0000 && read_answer.frame[15:0] !== errors_before &&
           read_answer.frame[15:0] !== 16'(scoreboard.errors))))
        mismatch($sformatf("ERRORS read near ring_rst_n answered %08h; expected 0000, %04h or %04h",
                           read_answer.frame, errors_before, 16'(scoreboard.errors)));
      while (!source.done())
        @(posedge clk);
      repeat (12) @(posedge ring_clk);
      wait_status_ready($sformatf("ring reset %0.0f ns from a snapshot", offset));
      expect_read(REG_THRESHOLD, THRESHOLD_RESET, '1, $sformatf("ring reset %0.0f ns from a snapshot", offset));
      check_snapshot_either($sformatf("ring reset %0.0f ns from a snapshot", offset));
    end

    $display("ERRORS reads near ring_rst_n: %0d of 26 answered", reads_answered);

    // One more change sends a whole snapshot
    send_packet(4'd12, 0);
    wait_idle();
    check_registers("after the ring resets");
  endtask

  // Both resets: first from a random start, then in mid-traffic, each with
  // an access on both ports in the first cycle after they end
  task automatic run_reset_both();
    int id_read;
    answer_t answer;
    int headers;

    cycle_limit = 400000;
    sink.ready_mode = READY_RANDOM;
    repeat (40) @(posedge clk);
    between_clk_edges();
    both_reset_pulse(RESET_LOW_NS);
    void'(send_region(random_region()));
    source.present_now();
    id_read = host.inject_now(host.request(0, REG_ID, 16'($urandom)));
    judge = 1;
    sink.judge = 1;
    host.judge = 1;
    host.wait_answer(id_read, answer);
    if (answer.answered && (answer.frame[19:16] != 0 || answer.frame[15:0] !== ID_VALUE))
      mismatch($sformatf("ID read in the first cycle after both resets answered %08h", answer.frame));
    wait_idle();
    check_registers("after both resets from a random start");

    headers = source.header_cycles.size();
    load_templates();
    void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32))));
    wait_headers(headers + ANGLES + 1);
    repeat (6000) @(posedge clk);
    between_clk_edges();
    both_reset_pulse(RESET_LOW_NS);
    void'(send_region(random_region()));
    source.present_now();
    id_read = host.inject_now(host.request(0, REG_ID, 16'($urandom)));
    host.wait_answer(id_read, answer);
    if (answer.answered && (answer.frame[19:16] != 0 || answer.frame[15:0] !== ID_VALUE))
      mismatch($sformatf("ID read in the first cycle after both resets answered %08h", answer.frame));
    wait_idle();
    check_registers("after both resets in mid-traffic");

    sink.ready_mode = READY_ALWAYS;
    load_templates();
    void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32), 2, 3)));
    wait_idle();
    check_registers("after the templates were reloaded");
  endtask

  // Ring protocol: every register, foreign frames, bursts, one cycle a node
  task automatic run_ring();
    bit answered;
    logic [3:0] status;
    logic [15:0] value;
    logic [15:0] corners[4];
    int ids[$];
    logic [31:0] frames[$];

    cycle_limit = 400000;
    start_clean();
    host.strict_latency = 1;

    templates[0] = random_template();
    templates[3] = random_template();
    templates[17] = random_template();
    templates[23] = random_template();
    send_template(0, templates[0]);
    send_template(3, templates[3]);
    send_template(17, templates[17]);
    send_template(23, templates[23]);
    send_packet(4'd6, 2);
    void'(send_region(random_region(), 0));
    wait_idle();
    check_registers("after a few templates");

    // Registers 7 to 15 do not exist
    for (int r = 7; r < 16; r++) begin
      ring_read(4'(r), answered, status, value);
      if (!answered || status != 4'd1)
        mismatch($sformatf("read of register %0d: answered %0d status %0d, expected status 1", r, answered, status));
    end

    // Writes to every register
    for (int r = 0; r < 16; r++) begin
      logic [3:0] expected;
      expected = (r == REG_THRESHOLD) ? 4'd0 : (r < 7) ? 4'd2 : 4'd1;
      value = 16'($urandom);
      ring_write(4'(r), value, answered, status);
      if (!answered || status != expected)
        mismatch($sformatf("write of register %0d: answered %0d status %0d, expected status %0d",
                           r, answered, status, expected));
      if (r == REG_THRESHOLD && answered && status == 0) begin
        threshold_register = value;
        sink.set_threshold(value, 3000.0);
      end
    end
    check_registers("after writes to every register");

    corners = '{16'h0000, 16'hFFFF, 16'h7FFF, 16'h8000};
    foreach (corners[k]) begin
      write_threshold(corners[k]);
      expect_read(REG_THRESHOLD, corners[k], '1, "THRESHOLD read back");
    end

    // Frames for other nodes, and responses and reserved frames for this one
    for (int i = 0; i < 40; i++) begin
      logic [31:0] frame;
      answer_t answer;
      frame = $urandom;
      if (i < 32)
        while (frame[29:24] == NODE_ADDRESS)
          frame[29:24] = 6'($urandom);
      else begin
        frame[31] = 1'b1;
        frame[29:24] = NODE_ADDRESS;
      end
      host.transfer(frame, answer);
      if (!answer.answered)
        mismatch($sformatf("frame %08h for another node did not come back", frame));
    end

    // A burst, one frame a cycle
    @(negedge ring_clk);
    for (int i = 0; i < 24; i++) begin
      logic [31:0] frame;
      case (i % 4)
        0: frame = host.request(0, 4'($urandom_range(8)), 16'($urandom));
        1: frame = host.request(1, 4'd0, 16'($urandom));
        2: frame = {$urandom} & 32'hC0FF_FFFF | 32'h0500_0000;
        default: frame = host.request(0, REG_ID, 16'($urandom));
      endcase
      frames.push_back(frame);
      ids.push_back(host.post(frame));
    end
    foreach (ids[i]) begin
      answer_t answer;
      host.wait_answer(ids[i], answer);
      if (!answer.answered)
        mismatch($sformatf("frame %08h of a burst did not come back", frames[i]));
      else if (i % 4 == 3 && (answer.frame[19:16] != 0 || answer.frame[15:0] !== ID_VALUE))
        mismatch($sformatf("ID read in a burst answered %08h", answer.frame));
    end
    check_registers("after the ring run");
  endtask

  // Long regions, each followed at once by a matched region whose header
  // comes while the long one's integral build still runs, so the build
  // starts again from a half-built image. The build reads the
  // half-resolution memory in bursts that repeat every 16 cycles, and the
  // lengths move the restart across the build in steps of 67 cycles, 3 more
  // than four periods, so that at least one restart finds reads in flight.
  task automatic run_rebuild();
    int lengths[6];

    cycle_limit = 400000;
    start_clean();
    load_templates();
    wait_idle();

    foreach (lengths[k])
      lengths[k] = REGION_WORDS + 1 + 67 * k;

    foreach (lengths[i]) begin
      int headers;
      longint results;
      longint took;
      headers = source.header_cycles.size();
      results = sink.taken;
      void'(send_region(random_region(), lengths[i]));
      void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32))));
      wait_idle();
      took = sink.result_cycles[results + 1] - source.header_cycles[headers + 1];
      $display("region of %0d words, the next header %0d cycles after its own, result %0d cycles after that",
               lengths[i], source.header_cycles[headers + 1] - source.header_cycles[headers], took);
      if (took > COMPONENT_LIMIT)
        mismatch($sformatf("the region behind one of %0d words took %0d cycles, over %0d", lengths[i], took, COMPONENT_LIMIT));
    end
    check_registers("after the restarted builds");
  endtask

  // The receiver stops for longer than two components. Two error results
  // fill the result buffer, the matched region behind them forms its result
  // and holds it, and the next region runs its coarse phase and must then
  // wait for a place before its refinement starts.
  task automatic run_held();
    longint first;
    longint taken_before;
    int reads;

    cycle_limit = 400000;
    start_clean();
    load_templates();
    wait_idle();

    taken_before = sink.since_reset;
    sink.ready_mode = READY_NEVER;
    void'(send_region(random_region(), 0));
    void'(send_region(random_region(), $urandom_range(40, 1)));
    first = source.next_index();
    void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32))));
    void'(send_region(paste(random_region(), templates[$urandom_range(23)], $urandom_range(32), $urandom_range(32))));
    wait_taken(first + 1);

    // No word leaves while the receiver is stopped, and RESULTS says so
    reads = 0;
    while (source.cycle < source.taken_cycles[first] + 2 * COMPONENT_LIMIT) begin
      bit answered;
      logic [3:0] status;
      logic [15:0] value;
      repeat (200) @(posedge ring_clk);
      ring_read(REG_RESULTS, answered, status, value);
      if (!answered || status != 0)
        mismatch($sformatf("read of RESULTS while results are held: answered %0d status %0d", answered, status));
      else if (value !== 16'(taken_before))
        mismatch($sformatf("RESULTS reads %0d while results are held, with %0d taken", value, taken_before));
      reads++;
    end
    if (m_axis_tvalid !== 1'b1)
      mismatch("no result word offered after two components with the receiver stopped");
    $display("a result held for %0d cycles, %0d reads of RESULTS", sink.held, reads);

    sink.ready_mode = READY_ALWAYS;
    wait_idle();
    check_registers("after the held results");
  endtask
