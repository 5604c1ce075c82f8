`timescale 1ns / 1ps

// Watchers of the wait test, bound to the sequencer and the normalizer

// A coarse unload is held by the build in a cycle where it is pending, its
// wait after the pass is over, and the image does not yet hold row cy + 15.
// We count those cycles, and for an unload that is not held, how long ago
// its last row was built. Each coarse score is also checked as the top-4
// offer of its tag.
module ncc_wait_watch (
  input wire        clk,
  input wire        rst_n,
  input wire        build_start,
  input wire [5:0]  build_rows,
  input wire        unload_pending,
  input wire [2:0]  unload_wait,
  input wire        unload_go,
  input wire        unload_coarse,
  input wire [3:0]  unload_cy,
  input wire        norm_out_valid,
  input wire        top4_valid,
  input wire [15:0] top4_score,
  input wire [12:0] top4_tag
);
  import ncc_wait_pkg::*;

  localparam int REPORTS = 8;

  longint cycle = 0;
  longint built_at [33];
  int held = 0;
  bit judged = 0;
  bit first = 0;
  bit rows_ready;
  longint slack = 0;
  int index = 0;
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTS)
      ncc_score_pkg::mismatch($sformatf("wait watch: %s", text));
    else
      ncc_score_pkg::mismatches++;
  endfunction

  initial
    foreach (built_at[k])
      built_at[k] = -1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      held = 0;
      judged = 0;
      foreach (built_at[k])
        built_at[k] = -1;
    end else begin
      // Cycle in which each row count was reached in the current build
      if (build_start) begin
        first = 1;
        foreach (built_at[k])
          built_at[k] = -1;
      end else if (built_at[build_rows] < 0)
        built_at[build_rows] = cycle;

      // Coarse unload ready but for the build
      if (unload_pending && unload_wait == 3'd0 && unload_coarse) begin
        rows_ready = build_rows > 6'(unload_cy) + 6'd15;
        if (!judged) begin
          judged = 1;
          slack = 0;
          if (rows_ready && built_at[int'(unload_cy) + 16] >= 0) begin
            slack = cycle - built_at[int'(unload_cy) + 16];
            if (least_slack < 0 || slack < least_slack)
              least_slack = slack;
          end
        end

        if (unload_go) begin
          if (!rows_ready)
            fail($sformatf("coarse unload of cy %0d started with %0d rows built", unload_cy, build_rows));
          coarse_unloads++;
          if (first) begin
            if (!rows_ready)
              first_unload.push_back($sformatf("its first coarse unload started with %0d rows", build_rows));
            else if (held > 0)
              first_unload.push_back($sformatf("its first coarse unload waited %0d cycles", held));
            else
              first_unload.push_back($sformatf("its first coarse unload was ready %0d cycles after its rows", slack));
          end
          first = 0;
          if (held > 0) begin
            waited++;
            total_wait += held;
            if (held > longest_wait)
              longest_wait = held;
          end
          held = 0;
          judged = 0;
        end else if (rows_ready)
          fail($sformatf("coarse unload of cy %0d not started with %0d rows built", unload_cy, build_rows));
        else
          held++;
      end

      // Each score as coarse or refined, and each offer with its tag
      if (norm_out_valid) begin
        if (index >= expected.size())
          fail($sformatf("score %0d leaves the normalizer with %0d expected", index, expected.size()));
        else begin
          if (top4_valid === expected[index][29])
            fail($sformatf("score %0d: top-4 offer %b, the model's score refined %b", index, top4_valid,
                           expected[index][29]));
          else if (top4_valid) begin
            offers_compared++;
            if (top4_tag !== expected[index][28:16] || top4_score !== expected[index][15:0])
              fail($sformatf("offer %0d: tag %04h score %04h, the model's tag %04h score %04h", index,
                             top4_tag, top4_score, expected[index][28:16], expected[index][15:0]));
          end
        end
        index++;
      end
    end
  end

endmodule

// Every score that leaves the normalizer against the model's, in order
module ncc_wait_score_watch (
  input wire        clk,
  input wire        rst_n,
  input wire        out_valid,
  input wire [15:0] out_score
);
  import ncc_wait_pkg::*;

  localparam int REPORTS = 8;

  int failures = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (scores_compared >= expected.size()) begin
        failures++;
        ncc_score_pkg::mismatch($sformatf("score watch: score %04h with none expected", out_score));
      end else if (out_score !== expected[scores_compared][15:0]) begin
        failures++;
        if (failures <= REPORTS)
          ncc_score_pkg::mismatch($sformatf("score watch: score %0d is %04h, the model's %04h", scores_compared,
                                            out_score, expected[scores_compared][15:0]));
        else
          ncc_score_pkg::mismatches++;
      end
      scores_compared++;
    end
  end

endmodule

bind ncc_sequencer ncc_wait_watch u_wait_watch (
  .clk           (clk),
  .rst_n         (rst_n),
  .build_start   (build_start),
  .build_rows    (build_rows),
  .unload_pending(unload_pending),
  .unload_wait   (unload_wait),
  .unload_go     (unload_go),
  .unload_coarse (unload.coarse),
  .unload_cy     (unload.cy),
  .norm_out_valid(norm_out_valid),
  .top4_valid    (top4_valid),
  .top4_score    (top4_score),
  .top4_tag      (top4_tag)
);

bind ncc_normalizer ncc_wait_score_watch u_wait_score_watch (
  .clk      (clk),
  .rst_n    (rst_n),
  .out_valid(out_valid),
  .out_score(out_score)
);
