// Scan shift through every chain of a routed netlist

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
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Device under test
    // Functional inputs are held at 0 and resets inactive; test_mode
    // overrides the resets in any case.
`ifdef SCAN_TOP
    ncc_matcher dut (
        .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
        .s_axis_tdata(64'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tready(),
        .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tlast(), .m_axis_tready(1'b0),
        .ring_in_valid(1'b0), .ring_in_data(32'd0), .ring_out_valid(), .ring_out_data(),
        .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`else
    ncc_correlator dut (
        .clk(clk), .rst_n(1'b1),
        .tpl_wr_en(1'b0), .tpl_wr_addr(10'd0), .tpl_wr_data(64'd0),
        .roi_valid(1'b0), .roi_first(1'b0), .roi_data(64'd0),
        .cmd_start(1'b0), .cmd_unload(1'b0), .cmd_level(1'b0), .cmd_angle(3'd0), .cmd_offset(3'd0),
        .cmd_lanes(16'd0),
        .score_valid(), .score_last(), .score_data(),
        .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`endif

    // Both clocks in phase at the tester's rate
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    int length[CHAINS];
    bit invert[CHAINS];
    bit sent[CHAINS][$];
    logic seen[CHAINS][$];
    logic [31:0] lfsr[CHAINS];
    int cycles;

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
        $finish;
    endtask

endmodule
