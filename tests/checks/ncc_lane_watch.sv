`timescale 1ns / 1ps

// Lane clocks and unload words of the partitions, for every run of the main bench
//
// The same rules as the lane checks of the extra bench. A run that starts no
// pass judges nothing, and the bit coverage of each lane is reported rather
// than required, since only the long runs reach it.

package ncc_lane_watch_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTITIONS = 4;
  localparam int LANES = 16;
  localparam int REPORTS = 8;

  // From a random start the partition reset can begin low and never fall,
  // and then the simulator never applies it to the lanes, which are clocked
  // only through their gates. Their valid flops keep the start values and
  // can open a lane gate for up to two partition clock edges, which silicon
  // would not. We judge lanes only after this many partition clock edges
  // since reset to avoid those.
  localparam int GRACE = 4;

  // Clock gate edges, counted by the watchers bound to the gate cell
  int lane_edges[PARTITIONS][LANES] = '{default: '{default: 0}};
  realtime lane_edge_time[PARTITIONS][LANES] = '{default: '{default: 0.0}};
  int part_edges[PARTITIONS] = '{default: 0};
  realtime part_edge_time[PARTITIONS] = '{default: 0.0};
  int lane_gates = 0;
  int part_gates = 0;
  int pass_watchers = 0;

  // Failures of each check, of which the first few are printed
  int phase_errors = 0;
  int group_errors = 0;
  int lane_set_errors = 0;
  int score_errors = 0;

  function automatic void fail(inout int count, input string text);
    count++;
    if (count <= REPORTS)
      ncc_score_pkg::mismatch(text);
    else
      ncc_score_pkg::mismatches++;
  endfunction

  // Partition and lane of a scope, from its path: -1 where there is none.
  // A flattened netlist keeps the same names inside escaped identifiers.
  function automatic void locate(input string path, output int part, output int lane);
    part = -1;
    lane = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_corr" && path[i + 6] >= "0" && path[i + 6] <= "3")
        part = path[i + 6] - "0";
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[") begin
        lane = 0;
        for (int k = i + 7; k < path.len() && path[k] >= "0" && path[k] <= "9"; k++)
          lane = 10 * lane + (path[k] - "0");
      end
  endfunction

endpackage

// Bound to every clock gate cell
module ncc_lane_tick_watch (
  input wire GCLK
);
  import ncc_lane_watch_pkg::*;

  int part = -1;
  int lane = -1;

  initial begin
    locate($sformatf("%m"), part, lane);
    if (part >= 0 && lane >= 0)
      lane_gates++;
    else if (part >= 0)
      part_gates++;
  end

  always @(posedge GCLK) begin
    if (part >= 0 && lane >= 0) begin
      lane_edges[part][lane]++;
      lane_edge_time[part][lane] = $realtime;
    end else if (part >= 0) begin
      part_edges[part]++;
      part_edge_time[part] = $realtime;
    end
  end

endmodule

// Bound to the matcher: clock phase of every partition gate, and the lane
// groups that the pass schedule allows
module ncc_lane_phase_watch (
  input wire clk,
  input wire rst_n
);
  import ncc_lane_watch_pkg::*;

  realtime clk_rise = 0.0;
  bit reset_seen = 0;
  int base[PARTITIONS] = '{default: 0};
  int seen[PARTITIONS][LANES] = '{default: '{default: 0}};
  int part_seen[PARTITIONS] = '{default: 0};
  longint cycles = 0;
  longint group_cycles = 0;

  always @(posedge clk)
    clk_rise = $realtime;

  // Edges are taken between clk edges, where no gate output may move
  always @(negedge clk) begin
    logic [LANES-1:0] ticked;

    cycles++;
    if (rst_n === 1'b0) begin
      reset_seen = 1;
      base = part_edges;
    end

    for (int k = 0; k < PARTITIONS; k++) begin
      ticked = '0;
      for (int j = 0; j < LANES; j++) begin
        if (lane_edges[k][j] != seen[k][j]) begin
          ticked[j] = 1'b1;
          if (lane_edges[k][j] - seen[k][j] > 1)
            fail(phase_errors, $sformatf("partition %0d lane %0d: %0d lane clock edges in one clk cycle",
                                         k, j, lane_edges[k][j] - seen[k][j]));
          else if (lane_edge_time[k][j] != clk_rise)
            fail(phase_errors, $sformatf("partition %0d lane %0d: lane clock rose at %0.3f ns, clk at %0.3f ns",
                                         k, j, lane_edge_time[k][j], clk_rise));
          seen[k][j] = lane_edges[k][j];
        end
      end
      if (part_edges[k] != part_seen[k]) begin
        if (part_edge_time[k] != clk_rise)
          fail(phase_errors, $sformatf("partition %0d: partition clock rose at %0.3f ns, clk at %0.3f ns",
                                       k, part_edge_time[k], clk_rise));
        part_seen[k] = part_edges[k];
      end

      // Coarse passes run every lane and refinement passes lanes 0 to 2
      if (reset_seen && part_edges[k] - base[k] > GRACE) begin
        group_cycles++;
        if (ticked[LANES-1:3] != '0 && ticked[LANES-1:3] != '1)
          fail(group_errors, $sformatf("partition %0d: lanes 3 to 15 clocked apart, edges %04h", k, ticked));
        else if (ticked[2:0] != 3'b000 && ticked[2:0] != 3'b111)
          fail(group_errors, $sformatf("partition %0d: lanes 0 to 2 clocked apart, edges %04h", k, ticked));
        else if (ticked[LANES-1:3] == '1 && ticked[2:0] != 3'b111)
          fail(group_errors, $sformatf("partition %0d: lanes 3 to 15 clocked without lanes 0 to 2, edges %04h",
                                       k, ticked));
      end
    end
  end

  // Every gate must be watched, or the checks above see nothing. The
  // partitions' ports exist where the partitions are modules of their own.
  initial begin
    #1;
    if (lane_gates != PARTITIONS * LANES || part_gates != PARTITIONS)
      $error("lane checks: %0d lane clock gates and %0d partition clock gates found, expected %0d and %0d",
             lane_gates, part_gates, PARTITIONS * LANES, PARTITIONS);
    if (pass_watchers != 0 && pass_watchers != PARTITIONS)
      $error("lane checks: %0d partitions watched, expected %0d", pass_watchers, PARTITIONS);
    if (pass_watchers == 0 && ncc_watch_count_pkg::rtl_top())
      $error("lane checks: no partition is watched in the RTL");
    $display("lane checks: %0d lane clock gates and %0d partition clock gates watched in %s", lane_gates, part_gates,
             ncc_watch_count_pkg::where());
    if (pass_watchers == 0)
      $display("lane checks: no partition is a module of its own in %s, so only the clock phase and lane group rules run",
               ncc_watch_count_pkg::where());
    else
      $display("lane checks: %0d partitions watched at their ports", pass_watchers);
  end

  final begin
    int edges;
    edges = 0;
    foreach (seen[k, j])
      edges += seen[k][j];
    $display("lane checks: %0d clk cycles, %0d lane clock edges, %0d partition cycles under the group rule",
             cycles, edges, group_cycles);
    $display("lane checks: %0d clock phase, %0d lane group, %0d lane set and %0d score word failures",
             phase_errors, group_errors, lane_set_errors, score_errors);
    if ((edges == 0 || group_cycles == 0) && $test$plusargs("test=workload"))
      $error("lane checks: no lane clock edge was judged in the workload");
    else if (edges == 0)
      $display("lane checks: no lane clock edge in this run, nothing judged");
  end

endmodule

// Bound to each partition. We model the partition from its own inputs with
// the pass schedule and arithmetic of the partition's description, check that
// only lanes of a pass get clock edges, and compare every unload beat.
module ncc_partition_watch (
  input wire        clk,
  input wire        rst_n,
  input wire        tpl_wr_en,
  input wire [9:0]  tpl_wr_addr,
  input wire [63:0] tpl_wr_data,
  input wire        roi_valid,
  input wire        roi_first,
  input wire [63:0] roi_data,
  input wire        cmd_start,
  input wire        cmd_level,
  input wire [2:0]  cmd_angle,
  input wire [15:0] cmd_lanes,
  input wire [2:0]  cmd_offset,
  input wire        cmd_unload,
  input wire        score_valid,
  input wire        score_last,
  input wire [43:0] score_data
);
  import ncc_lane_watch_pkg::*;

  localparam int PIXELS = 41;
  localparam int WORDS = 6;
  localparam int HORIZON = 2048;
  localparam int BITS = 26;
  localparam int SLOTS = 4;

  typedef struct {
    longint start;
    bit level;
    int angle;
    logic [15:0] lanes;
    int offset;
    int steps;
    int side;
    int rows_taken;
    int slot;
  } pass_t;

  typedef struct {
    longint cycle;
    bit last;
    logic [43:0] data;
    bit known;
    int beat;
  } beat_t;

  int part = -1;
  int lane_unused = -1;
  longint cycle = 0;
  bit judging = 0;
  int base = 0;

  // Template store and shadow row, as written at the pins
  logic [63:0] store[1024];
  bit store_known[1024];
  logic [63:0] shadow[WORDS];
  bit shadow_known[WORDS];
  int slot = 0;

  // Passes in flight, each with its rows and sums in a slot of its own
  pass_t passes[$];
  int passes_started = 0;
  logic [7:0] rows[SLOTS][32][PIXELS];
  bit row_known[SLOTS][32][PIXELS];
  logic [25:0] sums[SLOTS][LANES];
  bit sums_known[SLOTS][LANES];
  logic [43:0] template_sums[SLOTS];
  bit template_known[SLOTS];

  // Results held and unloads under way
  logic [25:0] holding[LANES];
  bit holding_known[LANES];
  logic [43:0] held_sums;
  bit held_sums_known;
  longint unloads[$];
  beat_t beats[$];

  // Lanes allowed a clock edge at the end of each cycle, as a ring
  logic [LANES-1:0] allowed[HORIZON];
  int seen[LANES] = '{default: 0};

  // Bits of each lane's sum compared as 0 and as 1
  int compared[LANES] = '{default: 0};
  int beat0_compared = 0;
  logic [BITS-1:0] seen_zero[LANES];
  logic [BITS-1:0] seen_one[LANES];
  int passes_modelled = 0;
  int edges_judged = 0;

  initial begin
    locate($sformatf("%m"), part, lane_unused);
    pass_watchers++;
    foreach (store_known[i])
      store_known[i] = 0;
    foreach (shadow_known[i])
      shadow_known[i] = 0;
    foreach (holding_known[j]) begin
      holding_known[j] = 0;
      seen_zero[j] = '0;
      seen_one[j] = '0;
      compared[j] = 0;
    end
    held_sums_known = 0;
    foreach (allowed[i])
      allowed[i] = '0;
  end

  // Lane j adds W[j + c] * T[r][c], and lanes 0 to 2 read offset pixels further
  function automatic void score_pass(input pass_t p);
    logic [7:0] pixels[1024];
    bit pixels_known;
    int address;

    pixels_known = 1;
    for (int step = 0; step < p.steps; step++) begin
      address = p.level ? 768 + 32 * p.angle + step / 8 : 128 * p.angle + step / 8;
      pixels_known &= store_known[address];
      pixels[step] = store[address][8 * (step % 8) +: 8];
    end

    for (int j = 0; j < LANES; j++) begin
      logic [31:0] total;
      bit known;
      int shift;
      if (!p.lanes[j])
        continue;
      total = 0;
      known = pixels_known;
      shift = j + ((j < 3) ? p.offset : 0);
      for (int r = 0; r < p.side; r++)
        for (int c = 0; c < p.side; c++) begin
          known &= row_known[p.slot][r][shift + c];
          total += 32'(rows[p.slot][r][shift + c]) * 32'(pixels[r * p.side + c]);
        end
      sums[p.slot][j] = total[25:0];
      sums_known[p.slot][j] = known;
    end
    address = 960 + 2 * p.angle + int'(p.level);
    template_sums[p.slot] = {store[address][57:32], store[address][17:0]};
    template_known[p.slot] = store_known[address];
    passes_modelled++;
  endfunction

  function automatic void clear_state();
    passes.delete();
    unloads.delete();
    beats.delete();
    slot = 0;
  endfunction

  always @(negedge clk) begin
    logic [LANES-1:0] ticked;
    logic [LANES-1:0] slot_allowed;

    // Lane edges at the end of the last cycle
    ticked = '0;
    for (int j = 0; j < LANES; j++)
      if (lane_edges[part][j] != seen[j]) begin
        ticked[j] = 1'b1;
        seen[j] = lane_edges[part][j];
      end
    slot_allowed = '0;
    if (cycle > 0) begin
      slot_allowed = allowed[(cycle - 1) % HORIZON];
      allowed[(cycle - 1) % HORIZON] = '0;
    end
    if (judging && part_edges[part] - base > GRACE) begin
      edges_judged += $countones(ticked);
      if ((ticked & ~slot_allowed) != '0)
        fail(lane_set_errors, $sformatf("partition %0d: lanes %04h clocked at the end of cycle %0d, only %04h run a pass there",
                                        part, ticked & ~slot_allowed, cycle - 1, slot_allowed));
    end

    if (rst_n === 1'b0) begin
      if (!judging)
        $display("lane checks: partition %0d watched from cycle %0d", part, cycle);
      judging = 1;
      base = part_edges[part];

      // A pass cut short by the reset leaves its lanes' sums unknown
      foreach (passes[i]) begin
        held_sums_known = 0;
        for (int j = 0; j < LANES; j++)
          if (passes[i].lanes[j])
            holding_known[j] = 0;
      end
      clear_state();
    end else if (judging) begin

      // Inputs of this cycle
      if (tpl_wr_en === 1'b1) begin
        store[tpl_wr_addr] = tpl_wr_data;
        store_known[tpl_wr_addr] = !$isunknown(tpl_wr_data);
      end
      if (roi_valid === 1'b1) begin
        slot = roi_first ? 0 : slot + 1;
        if (slot < WORDS) begin
          shadow[slot] = roi_data;
          shadow_known[slot] = !$isunknown(roi_data);
        end
      end
      if (cmd_start === 1'b1) begin
        pass_t p;
        p.start = cycle;
        p.level = cmd_level;
        p.angle = int'(cmd_angle);
        p.lanes = cmd_lanes;
        p.offset = int'(cmd_offset);
        p.steps = cmd_level ? 256 : 1024;
        p.side = cmd_level ? 16 : 32;
        p.rows_taken = 0;
        p.slot = passes_started % SLOTS;
        passes_started++;
        passes.push_back(p);
        for (longint c = cycle + 5; c <= cycle + p.steps + 6; c++)
          allowed[c % HORIZON] |= cmd_lanes;
      end
      if (cmd_unload === 1'b1)
        unloads.push_back(cycle);

      // Row k of a pass is the shadow row once the pins of cycle kR + 3 are in
      foreach (passes[i]) begin
        if (passes[i].rows_taken < passes[i].side &&
            cycle == passes[i].start + passes[i].rows_taken * passes[i].side + 3) begin
          for (int x = 0; x < PIXELS; x++) begin
            rows[passes[i].slot][passes[i].rows_taken][x] = shadow[x / 8][8 * (x % 8) +: 8];
            row_known[passes[i].slot][passes[i].rows_taken][x] = shadow_known[x / 8];
          end
          passes[i].rows_taken++;
          if (passes[i].rows_taken == passes[i].side)
            score_pass(passes[i]);
        end
      end

      // Sums word held from S + 4, lane sums from S + 7
      foreach (passes[i]) begin
        if (cycle == passes[i].start + passes[i].steps + 4) begin
          held_sums = template_sums[passes[i].slot];
          held_sums_known = template_known[passes[i].slot];
        end
        if (cycle == passes[i].start + passes[i].steps + 7)
          for (int j = 0; j < LANES; j++)
            if (passes[i].lanes[j]) begin
              holding[j] = sums[passes[i].slot][j];
              holding_known[j] = sums_known[passes[i].slot][j];
            end
      end
      while (passes.size() > 0 && cycle >= passes[0].start + passes[0].steps + 7)
        void'(passes.pop_front());

      // Beat b of an unload in cycle u leaves in u + 2 + b, formed from cycle u + 1 + b
      foreach (unloads[i]) begin
        int b;
        b = int'(cycle - unloads[i] - 1);
        if (b >= 0 && b <= LANES) begin
          beat_t e;
          e.cycle = cycle + 1;
          e.beat = b;
          e.last = (b == LANES);
          if (b == 0) begin
            e.data = held_sums;
            e.known = held_sums_known;
          end else begin
            e.data = {18'd0, holding[b - 1]};
            e.known = holding_known[b - 1];
          end
          beats.push_back(e);
        end
      end
      while (unloads.size() > 0 && cycle > unloads[0] + LANES + 1)
        void'(unloads.pop_front());
    end

    // Outputs of this cycle: a beat, or zeros between unloads
    if (judging && rst_n === 1'b1) begin
      if (beats.size() > 0 && beats[0].cycle < cycle)
        void'(beats.pop_front());
      if (beats.size() > 0 && beats[0].cycle == cycle) begin
        beat_t e;
        e = beats.pop_front();
        if (score_valid !== 1'b1 || score_last !== e.last)
          fail(score_errors, $sformatf("partition %0d cycle %0d: beat %0d has valid %b last %b, expected 1 %b",
                                       part, cycle, e.beat, score_valid, score_last, e.last));
        else if (e.known && score_data !== e.data)
          fail(score_errors, $sformatf("partition %0d cycle %0d: beat %0d is %011h, expected %011h",
                                       part, cycle, e.beat, score_data, e.data));
        if (e.known && e.beat == 0)
          beat0_compared++;
        if (e.known && e.beat > 0) begin
          compared[e.beat - 1]++;
          seen_zero[e.beat - 1] |= ~e.data[BITS-1:0];
          seen_one[e.beat - 1] |= e.data[BITS-1:0];
        end
      end else if (score_valid !== 1'b0 || score_last !== 1'b0 || score_data !== '0)
        fail(score_errors, $sformatf("partition %0d cycle %0d: outside an unload valid %b last %b data %011h",
                                     part, cycle, score_valid, score_last, score_data));
    end

    cycle++;
  end

  final begin
    string lanes_short;
    lanes_short = "";
    for (int j = 0; j < LANES; j++)
      if (seen_zero[j][21:0] != '1 || seen_one[j][21:0] != '1)
        lanes_short = {lanes_short, $sformatf(" %0d", j)};
    $display("lane checks: partition %0d, %0d passes modelled, %0d lane edges judged, %0d sums words and %0d to %0d beats a lane compared",
             part, passes_modelled, edges_judged, beat0_compared, min_compared(), max_compared());
    if ((!judging || passes_modelled == 0 || beat0_compared == 0) && $test$plusargs("test=workload"))
      $error("lane checks: partition %0d was never judged in the workload", part);
    if (lanes_short != "")
      $display("lane checks: partition %0d lanes%s did not show bits 0 to 21 both ways", part, lanes_short);
  end

  function automatic int min_compared();
    int m;
    m = compared[0];
    foreach (compared[j])
      if (compared[j] < m)
        m = compared[j];
    return m;
  endfunction

  function automatic int max_compared();
    int m;
    m = compared[0];
    foreach (compared[j])
      if (compared[j] > m)
        m = compared[j];
    return m;
  endfunction

endmodule

bind sg13g2_slgcp_1 ncc_lane_tick_watch u_lane_tick_watch (.GCLK(GCLK));
bind ncc_matcher ncc_lane_phase_watch u_lane_phase_watch (.clk(clk), .rst_n(rst_n));
bind ncc_correlator ncc_partition_watch u_partition_watch (.*);
