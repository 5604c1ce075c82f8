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

  // Decimator gates, the output gate last, and the time of each one's last
  // clock edge
  localparam int LINE_WORDS = 8;

  int line_gates = 0;
  int out_gates = 0;
  realtime gate_edge[LINE_WORDS + 1] = '{default: -1.0};
  longint line_writes = 0;
  longint out_cycles = 0;
  int line_failures = 0;

  // Bank of an integral macro from its path, -1 where there is none
  function automatic int bank_of(input string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[" && path[i + 7] >= "0" && path[i + 7] <= "3")
        return path[i + 7] - "0";
    return -1;
  endfunction

  // Line entry of a decimator gate, LINE_WORDS for its output gate, -1 for others
  function automatic int decimator_gate(input string path);
    for (int i = 0; i + 11 < path.len(); i++)
      if (path.substr(i, i + 10) == "u_decimator") begin
        for (int k = i; k + 7 < path.len(); k++)
          if (path.substr(k, k + 6) == "g_line[" && path[k + 7] >= "0" && path[k + 7] <= "7")
            return path[k + 7] - "0";
        for (int k = i; k + 9 < path.len(); k++)
          if (path.substr(k, k + 9) == "u_out_gate")
            return LINE_WORDS;
      end
    return -1;
  endfunction

endpackage

// Bound to every clock gate cell. The bench holds scan_en at 0, and at the
// end of a run the matcher is idle, so every gate must be closed then. The
// watcher wakes only when a pin changes, which keeps the runs short.
module ncc_gate_idle_watch (
  input wire GCLK,
  input wire GATE,
  input wire SCE
);
  import ncc_unit_checks_pkg::*;

  int decimator = -1;

  initial begin
    gates++;
    decimator = decimator_gate($sformatf("%m"));
    if (decimator == LINE_WORDS)
      out_gates++;
    else if (decimator >= 0)
      line_gates++;
  end

  always @(posedge GCLK)
    if (decimator >= 0)
      gate_edge[decimator] = $realtime;

  // A mutant holds a test enable at a constant, which the end of the run shows
  final begin
    if (SCE !== 1'b0)
      $error("%m: test enable of a clock gate is %b in a functional run", SCE);
    if (GATE !== 1'b0)
      $error("%m: clock gate still open at the end of the run, enable %b", GATE);
  end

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

// Decimator line entries, and the count of every watcher
// A line entry is written on an even row only, in the cycle in which its word
// of the row arrives. So its gate never opens together with another entry's,
// nor in a cycle in which the output gate opens for an odd row.
module ncc_unit_checks_count (
  input wire clk
);
  import ncc_unit_checks_pkg::*;

  realtime rise = -1.0;

  always @(posedge clk)
    rise = $realtime;

  function automatic bit open_at_rise(input int k);
    return gate_edge[k] == rise;
  endfunction

  always @(negedge clk) begin
    int open;
    bit odd_row;
    open = 0;
    if (rise >= 0.0) begin
      for (int w = 0; w < LINE_WORDS; w++)
        open += open_at_rise(w);
      odd_row = open_at_rise(LINE_WORDS);
      line_writes += open;
      out_cycles += odd_row;
      if (open > 1 || (open == 1 && odd_row)) begin
        line_failures++;
        if (line_failures <= 8)
          ncc_score_pkg::mismatch($sformatf("unit checks: %0d decimator line gates open at %0.3f ns%s", open, rise,
                                            odd_row ? ", with the output gate of an odd row" : ""));
        else
          ncc_score_pkg::mismatches++;
      end
    end
  end

  initial begin
    #1;
    if (gates == 0 || banks != 4 || line_gates != LINE_WORDS || out_gates != 1)
      $error("unit checks: %0d clock gates, %0d integral banks and %0d + %0d decimator gates watched, expected some, 4 and %0d + 1",
             gates, banks, line_gates, out_gates, LINE_WORDS);
    $display("unit checks: %0d clock gates, %0d integral banks and %0d decimator gates watched in %s", gates, banks,
             line_gates + out_gates, ncc_watch_count_pkg::where());
  end

  final
    $display("unit checks: %0d reads of banks 2 and 3, %0d line entry writes, %0d odd row words, %0d decimator failures",
             bank_reads, line_writes, out_cycles, line_failures);

endmodule

bind sg13g2_slgcp_1 ncc_gate_idle_watch u_gate_idle_watch (.GCLK(GCLK), .GATE(GATE), .SCE(SCE));
bind RM_IHPSG13_1P_256x48_c2_bm_bist ncc_integral_bank_watch u_bank_watch (.*);
bind ncc_matcher ncc_unit_checks_count u_unit_checks_count (.clk(clk));
