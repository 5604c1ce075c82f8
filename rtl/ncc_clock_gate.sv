// Latch-based clock gate
//
// test_enable opens the gate whatever its enable. Every instance takes scan_en
// there, so the gate is open while the chains shift and follows its enable in
// a capture, as in function.

module ncc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK(gclk),
    .GATE(enable),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
