// Control outputs known after reset, from an all-X start

`timescale 1ns / 1ps

module ncc_xcheck_tb;

    localparam real CLK_PERIOD = 8.333;
    localparam real RING_PERIOD = 40.0;
    localparam real RESET_LENGTH = 160.0;
    localparam int CYCLES = 600;
    // The sink holds off for a while, so that a valid output has to stand on
    // its reset value before ready can load it.
    localparam int SINK_IDLE = 64;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'bx;
    logic ring_rst_n = 1'bx;
    logic m_axis_tready = 1'bx;
    logic [8:0] scan_in = 'x;
    wire s_axis_tready;
    wire m_axis_tvalid;
    wire m_axis_tlast;
    wire ring_out_valid;
    wire [63:0] m_axis_tdata;
    wire [31:0] ring_out_data;
    wire [8:0] scan_out;

    // Device under test
    // Valids are held low; data buses stay unknown, as they may be while
    // nothing is valid.
    ncc_matcher dut (
        .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .s_axis_tdata(64'bx), .s_axis_tvalid(1'b0), .s_axis_tlast(1'bx), .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready),
        .ring_in_valid(1'b0), .ring_in_data(32'bx), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out));

    // Clocks with no phase relation
    always #(CLK_PERIOD / 2) clk = ~clk;
    initial begin
        #7.1;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Both resets asserted together for their minimum length
    initial begin
        #3.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // Output sink
    logic [15:0] lfsr = 16'hace1;
    int cycle = 0;
    always @(posedge clk) begin
        if (rst_n === 1'b1)
            cycle <= cycle + 1;
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        m_axis_tready <= (rst_n === 1'b1 && cycle >= SINK_IDLE) ? lfsr[0] : 1'b0;
    end

    // Checks at every falling clk edge after the release
    string names[$] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ring_out_valid"};
    int unknown[string];
    realtime first[string];

    task automatic expect_known(string name, logic value);
        if ($isunknown(value)) begin
            if (!unknown.exists(name)) begin
                unknown[name] = 0;
                first[name] = $realtime;
            end
            unknown[name]++;
        end
    endtask

    initial begin
        for (int k = 0; k < 9; k++)
            names.push_back($sformatf("scan_out[%0d]", k));
        wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
        for (int m = 0; m < CYCLES; m++) begin
            @(negedge clk);
            expect_known("s_axis_tready", s_axis_tready);
            expect_known("m_axis_tvalid", m_axis_tvalid);
            expect_known("m_axis_tlast", m_axis_tlast);
            expect_known("ring_out_valid", ring_out_valid);
            for (int k = 0; k < 9; k++)
                expect_known($sformatf("scan_out[%0d]", k), scan_out[k]);
        end

        foreach (names[k]) begin
            if (unknown.exists(names[k]))
                $display("xcheck %s: unknown in %0d of %0d cycles, first at %0.3f ns: FAIL",
                         names[k], unknown[names[k]], CYCLES, first[names[k]]);
            else
                $display("xcheck %s: known in all %0d cycles: PASS", names[k], CYCLES);
        end
        if (unknown.size()) begin
            $display("xcheck: FAIL (%0d of %0d outputs)", unknown.size(), names.size());
            $error("control outputs unknown after reset");
        end else begin
            $display("xcheck: PASS (%0d outputs, %0d cycles after reset)", names.size(), CYCLES);
        end
        $finish;
    end

endmodule
