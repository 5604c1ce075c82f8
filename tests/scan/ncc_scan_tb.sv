// Scan shift, capture and reset tests through every chain of a routed netlist

`timescale 1ns / 1ps

module ncc_scan_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 9;
`else
    localparam int CHAINS = 2;
`endif
    localparam real PERIOD = 40.0;
    localparam int MARGIN = 64;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Device under test
    // Functional inputs are held at 0, and the resets are inactive except in
    // the reset test.
`ifdef SCAN_TOP
    ncc_matcher dut (
        .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .s_axis_tdata(64'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tready(),
        .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tlast(), .m_axis_tready(1'b0),
        .ring_in_valid(1'b0), .ring_in_data(32'd0), .ring_out_valid(), .ring_out_data(),
        .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`else
    ncc_correlator dut (
        .clk(clk), .rst_n(rst_n),
        .tpl_wr_en(1'b0), .tpl_wr_addr(10'd0), .tpl_wr_data(64'd0),
        .roi_valid(1'b0), .roi_first(1'b0), .roi_data(64'd0),
        .cmd_start(1'b0), .cmd_unload(1'b0), .cmd_level(1'b0), .cmd_angle(3'd0), .cmd_offset(3'd0),
        .cmd_lanes(16'd0),
        .score_valid(), .score_last(), .score_data(),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

    // Both clocks in phase at the tester's rate
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    // Peeks at the flops and clock gates, written by the trace
    `include "scan_cells.svh"

    int length[CHAINS];
    bit invert[CHAINS];
    bit sent[CHAINS][$];
    logic seen[CHAINS][$];
    logic [31:0] lfsr[CHAINS];
    int cycles;

    // Flops and clock gates of the trace
    localparam int REPORTED = 8;

    int patterns;
    int longest;
    int flop_chain[FLOPS];
    int flop_position[FLOPS];
    bit flop_invert[FLOPS];
    int flop_domain[FLOPS];
    int flop_reset[FLOPS];
    int flop_gates[FLOPS][$];
    string flop_name[FLOPS];
    string gate_name[GATES];
    string domain_name[$];
    int domain_size[$];
    int flop_at[CHAINS][$];
    logic unloaded[CHAINS][$];
    logic q_before[FLOPS];
    logic q_after[FLOPS];
    bit gate_closed_seen[GATES];
    bit gate_open_seen[GATES];
    int held_total;
    int loaded_total;

    // Pattern of chain k at cycle m
    // Zeros for one chain length flush the X of the start, then a lone 1
    // walks through, then a pseudo-random sequence of one length and more
    // goes in and, behind it, out.
    function automatic bit pattern(int k, int m);
        if (m < length[k] + MARGIN)
            return m == length[k];
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        return lfsr[k][0];
    endfunction

    initial begin
        automatic int chains;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
            $fatal(1, "scan shift: +chains=%0d given, the bench has %0d", chains, CHAINS);
        cycles = 0;
        for (int k = 0; k < CHAINS; k++) begin
            automatic int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1)
                $fatal(1, "scan shift: no +length%0d", k);
            invert[k] = $value$plusargs($sformatf("invert%0d=%%d", k), value) && value != 0;
            lfsr[k] = 32'h1ace_b00c ^ (k * 32'h9e37_79b9);
            if (3 * length[k] + 2 * MARGIN > cycles)
                cycles = 3 * length[k] + 2 * MARGIN;
        end

        // Shift
        // Inputs change and outputs are read at the falling edge, half a
        // period from the capturing one.
        for (int m = 0; m < cycles; m++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                automatic bit value = pattern(k, m);
                seen[k].push_back(scan_out[k]);
                sent[k].push_back(value);
                scan_in[k] = value;
            end
        end

        finish_check();
        read_cells();
        capture_test();
        for (int domain = 0; domain < domain_name.size(); domain++)
            reset_test(domain);
        $finish;
    end

    // Verdict
    // Bit m of the input must come out after exactly the chain's length of
    // rising edges; the lone 1 also gives the length that the chain has.
    task automatic finish_check();
        int failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            int wrong = 0;
            int unknown = 0;
            int first_wrong = -1;
            int measured = -1;
            for (int m = length[k]; m < cycles; m++) begin
                logic expected = sent[k][m - length[k]] ^ invert[k];
                if ($isunknown(seen[k][m]))
                    unknown++;
                if (seen[k][m] !== expected) begin
                    wrong++;
                    if (first_wrong < 0)
                        first_wrong = m;
                end
            end
            for (int m = 0; m < cycles && measured < 0; m++)
                if (seen[k][m] === (1'b1 ^ invert[k]) && m >= length[k])
                    measured = m - length[k];
            if (wrong == 0) begin
                $display("scan chain %0d: %0d flops, %0d bits shifted, %0d checked: PASS",
                         k, length[k], cycles, cycles - length[k]);
            end else begin
                failed++;
                $display("scan chain %0d: %0d flops traced, %0d of %0d bits wrong (%0d unknown) from cycle %0d, lone 1 out after %0s: FAIL",
                         k, length[k], wrong, cycles - length[k], unknown, first_wrong,
                         measured < 0 ? "never" : $sformatf("%0d cycles", measured));
            end
        end
        if (failed) begin
            $display("scan shift: FAIL (%0d of %0d chains)", failed, CHAINS);
            $error("scan shift failed");
        end else begin
            $display("scan shift: PASS (%0d chains)", CHAINS);
        end
    endtask

    // Table of the trace
    // Each flop has its chain, its position from scan_in, the inversion
    // from scan_in to it, its reset domain and value (-1 for none), and
    // the clock gates on its clock path.
    task automatic read_cells();
        string path, kind, name;
        int file, index, count, flops_read;
        if (!$value$plusargs("patterns=%d", patterns) || patterns < 1)
            $fatal(1, "scan capture: no +patterns");
        if (!$value$plusargs("cells=%s", path))
            $fatal(1, "scan capture: no +cells");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "scan capture: cannot read %s", path);
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            flop_at[k] = {};
            repeat (length[k]) flop_at[k].push_back(-1);
            if (length[k] > longest)
                longest = length[k];
        end
        flops_read = 0;
        while ($fscanf(file, "%s", kind) == 1) begin
            if (kind == "domain") begin
                if ($fscanf(file, "%d %s %d", index, name, count) != 3 || index != domain_name.size())
                    $fatal(1, "scan capture: unreadable domain line in %s", path);
                domain_name.push_back(name);
                domain_size.push_back(count);
            end else if (kind == "gate") begin
                if ($fscanf(file, "%d %s", index, name) != 2 || index < 0 || index >= GATES)
                    $fatal(1, "scan capture: unreadable gate line in %s", path);
                gate_name[index] = name;
            end else if (kind == "flop") begin
                int chain, position, inverted, domain, reset;
                if ($fscanf(file, "%d %d %d %d %d %d %d", index, chain, position, inverted, domain, reset, count) != 7
                        || index < 0 || index >= FLOPS || chain < 0 || chain >= CHAINS
                        || position < 0 || position >= length[chain] || flop_at[chain][position] >= 0)
                    $fatal(1, "scan capture: unreadable flop line in %s after %0d flops", path, flops_read);
                for (int j = 0; j < count; j++) begin
                    int gate;
                    if ($fscanf(file, "%d", gate) != 1 || gate < 0 || gate >= GATES)
                        $fatal(1, "scan capture: unreadable gate of flop %0d in %s", index, path);
                    flop_gates[index].push_back(gate);
                end
                if ($fscanf(file, "%s", name) != 1)
                    $fatal(1, "scan capture: flop %0d has no name in %s", index, path);
                flop_chain[index] = chain;
                flop_position[index] = position;
                flop_invert[index] = inverted != 0;
                flop_domain[index] = domain;
                flop_reset[index] = reset;
                flop_name[index] = name;
                flop_at[chain][position] = index;
                flops_read++;
            end else begin
                $fatal(1, "scan capture: unknown line '%s' in %s", kind, path);
            end
        end
        $fclose(file);
        if (flops_read != FLOPS)
            $fatal(1, "scan capture: %0d flops in %s, the include has %0d", flops_read, path, FLOPS);
        for (int k = 0; k < CHAINS; k++)
            for (int p = 0; p < length[k]; p++)
                if (flop_at[k][p] < 0)
                    $fatal(1, "scan capture: no flop at position %0d of chain %0d", p, k);
    endtask

    function automatic bit random_bit(int k);
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        return lfsr[k][0];
    endfunction

    // Value that the reset test loads: the opposite of the reset value, and
    // 1 in flops without a reset
    function automatic bit preset(int flop);
        return flop_reset[flop] >= 0 ? flop_reset[flop] == 0 : 1'b1;
    endfunction

    // Load and unload
    // The bit driven at the falling edge before shift edge c ends at
    // position longest - 1 - c, and the bit read there left position
    // length - 1 - c. A negative domain loads pseudo-random bits, any other
    // the reset test's values.
    task automatic shift(int domain);
        for (int k = 0; k < CHAINS; k++)
            unloaded[k] = {};
        for (int c = 0; c < longest; c++) begin
            @(negedge clk);
            scan_en = 1'b1;
            for (int k = 0; k < CHAINS; k++) begin
                automatic int position = longest - 1 - c;
                unloaded[k].push_back(scan_out[k]);
                if (domain < 0)
                    scan_in[k] = random_bit(k);
                else if (position < length[k])
                    scan_in[k] = preset(flop_at[k][position]) ^ flop_invert[flop_at[k][position]];
                else
                    scan_in[k] = 1'b0;
            end
        end
    endtask

    function automatic logic unloaded_value(int flop);
        automatic int k = flop_chain[flop];
        return unloaded[k][length[k] - 1 - flop_position[flop]] ^ invert[k] ^ flop_invert[flop];
    endfunction

    // Capture test
    // Each pattern loads pseudo-random bits, captures with one edge of both
    // clocks at scan_en 0, and is judged on the next unload.
    task automatic capture_test();
        int failed = 0;
        int closed = 0;
        int opened = 0;
        int both = 0;
        held_total = 0;
        loaded_total = 0;
        for (int pattern = 0; pattern <= patterns; pattern++) begin
            shift(-1);
            if (pattern > 0)
                failed += judge_capture(pattern);
            if (pattern == patterns)
                break;

            // Gate enables, D and Q are peeked a quarter period before the
            // edge, when the gates' latches are transparent.
            @(negedge clk);
            scan_en = 1'b0;
            #(PERIOD / 4);
            peek_gates();
            peek_flop_inputs();
            peek_flop_outputs();
            q_before = flop_q;
            @(posedge clk);
            #(PERIOD / 4);
            peek_flop_outputs();
            q_after = flop_q;
        end

        for (int g = 0; g < GATES; g++) begin
            closed += gate_closed_seen[g];
            opened += gate_open_seen[g];
            both += gate_closed_seen[g] & gate_open_seen[g];
        end
        failed += held_total == 0 || loaded_total == 0;
        $display("scan capture: %0d patterns, %0d flops, %0d held behind a closed gate, %0d loaded through an open gate, %0d of %0d gates seen closed, %0d seen open, %0d both: %s",
                 patterns, FLOPS, held_total, loaded_total, closed, GATES, opened, both, failed ? "FAIL" : "PASS");
        if (failed)
            $error("scan capture failed");
    endtask

    // Verdict of one capture
    // A flop must take its D if every clock gate on its path was open, by
    // its latched enable or its test enable, and keep its Q otherwise. The
    // value shifted out must also equal the Q peeked after the edge. A gate
    // whose test enable is not 0 at scan_en 0 fails by itself.
    function automatic int judge_capture(int pattern);
        int wrong = 0;
        int unknown = 0;
        int held = 0;
        int loaded = 0;
        int forced = 0;
        int reported = 0;
        logic gate_open[GATES];
        for (int g = 0; g < GATES; g++) begin
            gate_open[g] = gate_enable[g] | gate_test[g];
            gate_closed_seen[g] |= gate_open[g] === 1'b0;
            gate_open_seen[g] |= gate_open[g] === 1'b1;
            if (gate_test[g] !== 1'b0) begin
                forced++;
                if (reported++ < REPORTED)
                    $display("scan capture pattern %0d gate %s: test enable %b at scan_en 0: FAIL",
                             pattern, gate_name[g], gate_test[g]);
            end
        end
        for (int i = 0; i < FLOPS; i++) begin
            logic open = 1'b1;
            logic expected;
            logic read;
            for (int j = 0; j < flop_gates[i].size(); j++)
                open &= gate_open[flop_gates[i][j]];
            expected = open === 1'b1 ? flop_d[i] : open === 1'b0 ? q_before[i] : 1'bx;
            read = unloaded_value(i);
            unknown += $isunknown(expected);
            if (open === 1'bx || read !== expected || read !== q_after[i]) begin
                wrong++;
                if (reported++ < REPORTED)
                    $display("scan capture pattern %0d flop %s: read %b, Q after the edge %b, expected %b (D %b, Q %b, gates %s): FAIL",
                             pattern, flop_name[i], read, q_after[i], expected, flop_d[i], q_before[i],
                             open === 1'b1 ? "open" : open === 1'b0 ? "closed" : "unknown");
            end else if (flop_gates[i].size() > 0 && !$isunknown({flop_d[i], q_before[i]}) && flop_d[i] != q_before[i]) begin
                held += open === 1'b0;
                loaded += open === 1'b1;
            end
        end
        held_total += held;
        loaded_total += loaded;
        $display("scan capture pattern %0d: %0d flops, %0d held behind a closed gate, %0d loaded through an open gate, %0d unknown, %0d wrong, %0d gates open by their test enable: %s",
                 pattern, FLOPS, held, loaded, unknown, wrong, forced, wrong || forced ? "FAIL" : "PASS");
        return wrong + forced;
    endfunction

    // Reset test of one domain
    // Every flop is loaded with the opposite of its reset value, or 1, and
    // the domain's reset pin is pulsed low at scan_en 0 between two clock
    // edges. The domain's flops must then shift out their reset values and
    // every other flop the value that it was loaded with.
    task automatic reset_test(int domain);
        logic loaded[FLOPS];
        logic held[FLOPS];
        int reset = 0;
        int kept = 0;
        int wrong = 0;
        shift(domain);
        @(posedge clk);
        #(PERIOD / 10);
        scan_en = 1'b0;
        peek_flop_outputs();
        loaded = flop_q;
        #(PERIOD / 10);
        drive_reset(domain, 1'b0);
        #(PERIOD / 10);
        peek_flop_outputs();
        held = flop_q;
        drive_reset(domain, 1'b1);
        #(PERIOD / 10);
        scan_en = 1'b1;
        shift(-1);

        for (int i = 0; i < FLOPS; i++) begin
            logic read = unloaded_value(i);
            bit in_domain = flop_domain[i] == domain;
            logic expected = in_domain ? flop_reset[i] : preset(i);
            if (loaded[i] === preset(i) && read === expected && (!in_domain || held[i] === expected)) begin
                reset += in_domain;
                kept += !in_domain;
            end else begin
                if (wrong++ < REPORTED)
                    $display("scan reset %s flop %s: loaded %b, %b with the reset low, read %b, expected %b: FAIL",
                             domain_name[domain], flop_name[i], loaded[i], held[i], read, expected);
            end
        end
        $display("scan reset %s: %0d of %0d flops at their reset value, %0d other flops kept their value, %0d wrong: %s",
                 domain_name[domain], reset, domain_size[domain], kept, wrong,
                 wrong == 0 && reset > 0 && reset == domain_size[domain] ? "PASS" : "FAIL");
        if (wrong || reset == 0 || reset != domain_size[domain])
            $error("scan reset failed");
    endtask

    task automatic drive_reset(int domain, logic value);
        if (domain_name[domain] == "rst_n")
            rst_n = value;
        else if (domain_name[domain] == "ring_rst_n")
            ring_rst_n = value;
        else
            $fatal(1, "scan reset: the bench has no reset pin %s", domain_name[domain]);
    endtask

endmodule
