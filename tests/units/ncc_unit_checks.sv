`timescale 1ns / 1ps

// White-box checks of the clock gates and of the integral image's reads. They
// bind to the gate cell and to the integral's SRAM model, which a flattened
// netlist keeps, so they also run on the netlists of the mutant check.

package ncc_unit_checks_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  int gates = 0;
  int banks = 0;
  longint bank_reads = 0;

  // Bank of an integral macro from its path, -1 where there is none
  function automatic int bank_of(input string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[" && path[i + 7] >= "0" && path[i + 7] <= "3")
        return path[i + 7] - "0";
    return -1;
  endfunction

endpackage

// Bound to every clock gate cell. The bench holds test_mode at 0, and at the
// end of a run the matcher is idle, so every gate must be closed then.
module ncc_gate_idle_watch (
  input wire CLK,
  input wire GATE,
  input wire SCE
);
  import ncc_unit_checks_pkg::*;

  bit test_seen = 0;

  initial
    gates++;

  always @(posedge CLK)
    if (SCE === 1'b1 && !test_seen) begin
      test_seen = 1;
      ncc_score_pkg::mismatch($sformatf("%m: test enable of a clock gate is high in a functional run"));
    end

  final
    if (GATE !== 1'b0)
      $error("%m: clock gate still open at the end of the run, enable %b", GATE);

endmodule

// Bound to each integral bank. Row 31 of the image is written by the build but
// never read: window corners lie on rows up to 30, and the build reads the row
// above the entry it forms.
module ncc_integral_bank_watch (
  input wire       A_CLK,
  input wire       A_MEN,
  input wire       A_WEN,
  input wire [7:0] A_ADDR
);
  import ncc_unit_checks_pkg::*;

  int bank = -1;

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank >= 0)
      banks++;
  end

  always @(posedge A_CLK)
    if (bank >= 2 && A_MEN === 1'b1 && A_WEN === 1'b0) begin
      bank_reads++;
      if (A_ADDR[7:4] === 4'hf)
        ncc_score_pkg::mismatch($sformatf("integral bank %0d: row 31 read at address %02h", bank, A_ADDR));
    end

endmodule

// Every watcher must be in place, or the checks see nothing
module ncc_unit_checks_count;
  import ncc_unit_checks_pkg::*;

  initial begin
    #1;
    if (gates == 0 || banks != 4)
      $error("unit checks: %0d clock gates and %0d integral banks watched, expected some and 4", gates, banks);
  end

  final
    $display("unit checks: %0d clock gates and %0d integral banks watched, %0d reads of banks 2 and 3", gates, banks,
             bank_reads);

endmodule

bind sg13g2_slgcp_1 ncc_gate_idle_watch u_gate_idle_watch (.CLK(CLK), .GATE(GATE), .SCE(SCE));
bind RM_IHPSG13_1P_256x48_c2_bm_bist ncc_integral_bank_watch u_bank_watch (.*);
bind ncc_matcher ncc_unit_checks_count u_unit_checks_count ();
