`timescale 1ns / 1ps

// Every score of the normalizer against the score rule applied to its item's sums

package ncc_score_checks_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 13;
  localparam int REPORTS = 8;

  int watchers = 0;

endpackage

// Bound to the normalizer. Each score item takes St, Stt and N of the template
// item offered last before it, and its score must leave exactly 13 cycles
// later with the rule's value. The sums must hold for the item's second cycle.
module ncc_score_watch (
  input wire        clk,
  input wire        rst_n,
  input wire        in_template,
  input wire        in_valid,
  input wire        in_fine,
  input wire [17:0] in_sum,
  input wire [25:0] in_sumsq,
  input wire [25:0] in_swt,
  input wire        out_valid,
  input wire [15:0] out_score
);
  import ncc_score_checks_pkg::*;

  typedef struct {
    longint cycle;
    int     expected;
    bit     known;
  } item_t;

  longint cycle = 0;
  int     failures = 0;
  longint compared = 0;
  longint unknown = 0;
  longint negative = 0;
  longint saturated = 0;

  // Template held from the last template item
  longint n = 0;
  longint st = 0;
  longint stt = 0;
  bit     template_known = 0;

  // Item of the previous cycle, whose sums must still stand
  bit          item_before = 0;
  logic [17:0] sum_before;
  logic [25:0] sumsq_before;
  logic [25:0] swt_before;

  item_t pending[$];

  initial
    watchers++;

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTS)
      ncc_score_pkg::mismatch($sformatf("score checks: %s", text));
    else
      ncc_score_pkg::mismatches++;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      pending.delete();
      item_before = 0;
      template_known = 0;
    end else begin

      // Sums of an item in its second cycle
      if (item_before && (in_sum !== sum_before || in_sumsq !== sumsq_before || in_swt !== swt_before))
        fail($sformatf("cycle %0d: the sums of the item before changed in its second cycle", cycle));
      item_before = (in_valid === 1'b1);
      sum_before = in_sum;
      sumsq_before = in_sumsq;
      swt_before = in_swt;

      // Scores leaving
      if (out_valid === 1'b1) begin
        if (pending.size() == 0 || pending[0].cycle + LATENCY != cycle)
          fail($sformatf("cycle %0d: a score left with no item 13 cycles before it", cycle));
        else begin
          item_t item;
          item = pending.pop_front();
          if (!item.known)
            unknown++;
          else if ($signed(out_score) != item.expected)
            fail($sformatf("cycle %0d: score %0d, the rule gives %0d for the item of cycle %0d",
                           cycle, $signed(out_score), item.expected, item.cycle));
          else begin
            compared++;
            negative += (item.expected < 0);
            saturated += (item.expected == 32767 || item.expected == -32768);
          end
        end
      end else if (out_valid !== 1'b0)
        fail($sformatf("cycle %0d: out_valid is %b", cycle, out_valid));
      while (pending.size() > 0 && pending[0].cycle + LATENCY < cycle) begin
        fail($sformatf("cycle %0d: the score of the item of cycle %0d did not leave", cycle, pending[0].cycle));
        void'(pending.pop_front());
      end

      // Items entering
      if (in_template === 1'b1) begin
        n = (in_fine === 1'b1) ? 1024 : 256;
        st = longint'(in_sum);
        stt = longint'(in_sumsq);
        template_known = !$isunknown({in_fine, in_sum, in_sumsq});
      end
      if (in_valid === 1'b1) begin
        item_t item;
        item.cycle = cycle;
        item.known = template_known && !$isunknown({in_sum, in_sumsq, in_swt});
        item.expected = item.known ? ncc_score_pkg::score(n, longint'(in_swt), longint'(in_sum), longint'(in_sumsq), st, stt)
                                   : 0;
        pending.push_back(item);
      end
    end
    cycle++;
  end

  final
    $display("score checks: %0d scores compared with the rule (%0d negative, %0d saturated), %0d with unknown sums, %0d failures",
             compared, negative, saturated, unknown, failures);

endmodule

// The normalizer is a module of its own only in the RTL
module ncc_score_count;
  import ncc_score_checks_pkg::*;

  initial begin
    #1;
    if (watchers != int'(ncc_watch_count_pkg::rtl_top()))
      $error("score checks: %0d normalizers watched in %s", watchers, ncc_watch_count_pkg::where());
    else if (watchers == 0)
      $display("score checks: the normalizer is flattened in %s, so the score checks do not run", ncc_watch_count_pkg::where());
    else
      $display("score checks: 1 normalizer watched in %s", ncc_watch_count_pkg::where());
  end
endmodule

bind ncc_normalizer ncc_score_watch u_score_watch (.*);
bind ncc_matcher ncc_score_count u_score_count ();
