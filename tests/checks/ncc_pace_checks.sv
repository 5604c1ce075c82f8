`timescale 1ns / 1ps

// White-box checks of the sequencer's paced unload

package ncc_pace_checks_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  int watchers = 0;

endpackage

// Bound to the sequencer. The unload descriptor is replaced at the end of
// every pass, and the scores leaving the normalizer are named from it, so the
// unload of a pass and all its scores must be finished by the end of the next
// pass. A lane must leave its buffer word before the word is written again,
// and normalizer items must be at least two cycles apart.
module ncc_pace_watch (
  input wire       clk,
  input wire       rst_n,
  input wire       pass_end,
  input wire       unload_pending,
  input wire       unload_active,
  input wire       norm_template,
  input wire       norm_valid,
  input wire       norm_out_valid,
  input wire       feed,
  input wire [4:0] feed_beat,
  input wire [7:0] lane_write
);

  localparam int REPORTS = 8;

  int  in_flight = 0;
  int  failures = 0;
  int  replaced = 0;
  int  items = 0;
  bit  item_before = 0;
  bit  waiting [8] = '{default: 0};

  initial
    ncc_pace_checks_pkg::watchers++;

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTS)
      ncc_score_pkg::mismatch($sformatf("pace checks: %s", text));
    else
      ncc_score_pkg::mismatches++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight = 0;
      item_before = 0;
      waiting = '{default: 0};
    end else begin
      if (pass_end) begin
        replaced++;
        if (unload_pending || unload_active)
          fail($sformatf("pass %0d ended while the unload before it was still running", replaced));
        if (in_flight != 0 || norm_out_valid)
          fail($sformatf("pass %0d ended with %0d scores of the unload before it in the normalizer", replaced, in_flight));
      end

      if ((norm_template || norm_valid) && item_before)
        fail("two normalizer items in consecutive cycles");
      item_before = norm_template || norm_valid;
      items += norm_template || norm_valid;

      if (feed && feed_beat != 5'd0)
        waiting[3'(feed_beat - 5'd1)] = 0;
      for (int k = 0; k < 8; k++) begin
        if (lane_write[k]) begin
          if (waiting[k])
            fail($sformatf("lane buffer word %0d written again before its lane was fed", k));
          waiting[k] = 1;
        end
      end

      in_flight += int'(norm_valid) - int'(norm_out_valid);
      if (in_flight < 0)
        fail("a score left the normalizer without an item");
    end
  end

  final begin
    $display("pace checks: %0d passes ended, %0d normalizer items, %0d failures", replaced, items, failures);
    if ((replaced == 0 || items == 0) && $test$plusargs("test=workload"))
      $error("pace checks: no pass end or normalizer item was judged in the workload");
    else if (replaced == 0 && items == 0)
      $display("pace checks: no pass ran in this run, nothing judged");
  end

endmodule

// The sequencer is a module of its own only in the RTL
module ncc_pace_count;
  initial begin
    #1;
    if (ncc_pace_checks_pkg::watchers != int'(ncc_watch_count_pkg::rtl_top()))
      $error("pace checks: %0d sequencers watched in %s", ncc_pace_checks_pkg::watchers, ncc_watch_count_pkg::where());
    else if (ncc_pace_checks_pkg::watchers == 0)
      $display("pace checks: the sequencer is flattened in %s, so the pace checks do not run", ncc_watch_count_pkg::where());
    else
      $display("pace checks: 1 sequencer watched in %s", ncc_watch_count_pkg::where());
  end
endmodule

bind ncc_sequencer ncc_pace_watch u_pace_watch (.*);
bind ncc_matcher ncc_pace_count u_pace_count ();
