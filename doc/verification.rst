Verification
============

The matcher is checked at three levels: the reference model against cases
built to have known answers, the testbench against the RTL and the netlists,
and the project's own checks of the layout. The sign-off command runs the
testbench on the RTL, on the synthesized and on the routed netlists, and
draws mutants from the RTL.

Reference model
---------------

``model/ncc_model.py`` follows every packet rule and the score arithmetic of
:doc:`interface` bit for bit. ``model/make_cases.py`` writes the committed
cases in ``tests/cases`` and checks each of them before writing: exact pastes
must be found at the pasted offset with 0x7FFF, and every matched result must
agree with a floating-point score computed apart from the model within three
counts. ``tests/model`` tests the score rule, decimation, the schedule order,
the tie rules and the packet rules.

=============== ======= ===============================================================
Case            Regions Purpose
=============== ======= ===============================================================
exact_paste     6       I = T at even and odd offsets, I = 2T + 5, I = 255 - T, corners
lanes_low       8       best match at each even coarse x, all four partitions
lanes_high      8       the same at the other offsets
template_errors 9       short, long, out-of-range and header-only packets
extremes        6       flat and saturated windows, negative best score
threshold_zero  4       presence at the edge of a signed threshold
ordering        5       ties between angles and offsets
sustained       4       the cycle figure
=============== ======= ===============================================================

Testbench
---------

The testbench (``tests/tb``) computes its own expected results from the
specification and compares each committed case with the model's expected
words as well. It stands the matcher once as ``dut`` and tests the
partitions where they stand. In every run the receiver also checks that a
result word it has not taken stays on ``m_axis`` unchanged.

============ ===================================================================================================================================
Run          Checks
============ ===================================================================================================================================
workload     sustained regions at full rate: ``FIGURE component_cycles``, ``FIGURE isolated_cycles``
cases        every committed case, with a clk reset between cases
backpressure random ``m_axis_tready``, stream gaps, results once and in order, RESULTS reads in flight, three angles that tie in the coarse pass
errors       every packet error, lengths that a wrapping counter would take for exact ones, ERRORS and VALID over the ring
order        templates meeting running components, with and without source pauses
hres_phase   the next region arriving at every phase of a coarse row
reset_clk    ``rst_n`` alone at 160 ns in mid-traffic, refused ring write, THRESHOLD still in force, access in the first cycle after
reset_ring   ``ring_rst_n`` alone in each cycle of a write and of a status read
reset_both   both resets together from a random start and in mid-traffic
ring         every register, statuses 1 and 2, foreign frames, one-cycle pass-through
rebuild      long regions, each followed at once by a matched one, so the integral build restarts at six points of a half-built image, some with reads in flight
held         receiver stopped for two components: error results fill the result buffer, a formed result waits behind them, the next refinement waits for a place
============ ===================================================================================================================================

Sign-off figures of the release run r05, with the twelve runs above: every
run passes on the RTL at both levels, and on the synthesized and routed
netlists from three random starts and from all ones. Lines and branches are
100% covered at both levels. Mutants, by the main bench alone as a release
counts them: 27 of 30 and 17 of 20 in control logic are caught at the top,
and 27 of 30 and 16 of 20 at the partition. The twelve runs of the top's
r05 build, repeated one after another from their command files on an idle
machine, took 29.3 s together, against the 40 s allowed. The bench check itself reported 50 s at the top and 58 s at
the partition, which include building the bench.

Lane checks
~~~~~~~~~~~

The main bench sees the matcher only at its ports, so the lane clocks and
the partitions' unload words are checked by a second bench. It is the same
testbench built with ``tests/tb/ncc_lane_checks.sv``, which binds watchers
to every clock gate cell, to the matcher and to each partition. Both sign-off
configurations list it as an extra bench with one run, ``hres_phase`` with
seed 21: 24 templates and three matched regions, so every partition runs
coarse passes, unloads and refinement passes. The sign-off command uses an
extra bench for the coverage and mutant checks only, not at a release and
not in the gate-level runs.

================= ========================================================================================================================
Check             What it holds
================= ========================================================================================================================
clock phase       every rising edge of a lane clock or a partition clock comes at a rising edge of ``clk``, at most one a cycle
lane groups       in each partition lanes 3 to 15 are clocked together, lanes 0 to 2 together, and lanes 3 to 15 never without lanes 0 to 2
lane set          a lane is clocked at the end of cycle ``c`` only if a pass started in cycle ``t`` with the lane in ``cmd_lanes`` and ``t + 5 <= c <= t + S + 6``
unload words      ``score_valid``, ``score_last`` and ``score_data`` of each partition in every cycle: each beat of an unload, and zeros between unloads
================= ========================================================================================================================

The lane group rule follows from the pass schedule, because coarse passes
run every lane and refinement passes run lanes 0 to 2. The lane set window
is the pass's ``S`` steps from the lane input register (cycle ``t + 5``)
plus the two cycles in which the last pixel drains through the input and
product registers, as :doc:`units` describes for the lane clock.

For the last two checks a model of each partition takes the template
writes, region words and commands at the partition's inputs and applies
the pass schedule and arithmetic of :doc:`units`. Row ``k`` of a pass is the
shadow row once the region words of cycle ``kR + 3`` are in, lane ``j`` adds
``W[j + c] * T[r][c]`` (lanes 0 to 2 with ``cmd_offset`` added), the sums word
comes from address ``960 + 2 l + cmd_level``, and a lane that is off keeps
its sum. So both checks judge the partition alone. The decimation and the
pass order are judged by the main bench's results. A value that the model
cannot know, such as the sum of a lane that has not run since time 0, is
not compared. At the end every lane must have shown bits 0 to 21 of its
sum both as 0 and as 1. In this run every lane also shows bit 22 both
ways. No coarse sum of its random pixels reaches 2^23, so bits 23 to 25 are
set only by refinement sums, in lanes 0 to 2.

From a random start the partition reset can begin low and never fall in
simulation. The lanes' valid flops, which are clocked only through their
gates, then keep their start values and can open a gate for up to two
partition clock edges. Lanes are therefore judged from the fifth partition
clock edge after each reset.

In the top's mutant check the matcher is simulated as one flattened
netlist, in which the partitions' ports no longer exist. The run then says
that only the clock phase and lane group checks run, and the lane set and
unload words are not checked at that level. The group rule cannot see a
fault that runs every lane in refinement, so that one is left to the lane
set check in the partition's mutant check. A run fails if it finds other
than 64 lane gates and 4 partition gates, if only some of the partitions
are watched, or if it judged no lane clock edge or unload. The partition's
extra bench also passes ``+partition_watch``, which fails the run when no
partition is watched at all, so a lost bind cannot pass there.

On the RTL the run takes about 3.3 s, against 1.55 s for the same run
without the watchers. In the mutant checks below, its run without a mutant
took 2.0 to 2.2 s on the flattened partition and 1.4 to 2.0 s on the
flattened top.

The mutant check of each level was run again on its own with the lane
checks, on the same draws as r04. It catches 29 of 30 and 18 of 20 in
control logic at the top, and 28 of 30 and 19 of 20 at the partition. The
main bench alone catches 27 of 30 and 17 of 20 at the top, and 27 of 30 and
15 of 20 at the partition. The partition's control draws now keep lane
13's gate ``template_valid`` stuck at 1, which the sign-off analysis had
proved to change no port and replaced, because the lane checks catch it.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor stays listed until a test catches it; the design is not
changed to remove one. The sequencer's ``next_ready`` stuck at 1 in the
wait state is caught by ``held``. The lane checks catch the mutants below,
each from the all-ones start of the mutant runs:

========= ============================================================= ===================================
Level     Mutant                                                        Caught by
========= ============================================================= ===================================
top       lane gate ``enable | template_valid`` stuck at 1 (draw 6)     lane groups
top       lane gate ``enable`` stuck at 1 (draw 103)                    lane groups
top       clock gate of one lane clocked on the inverted clock (16)     clock phase
partition bit 5 of lane 13's holding register stuck at 0 (draw 11)      unload words
partition lane 2 ``product_valid`` stuck at 1 (draw 91)                 lane set, lane groups
partition lane 13 ``product_valid`` stuck at 1 (draw 102)               lane set, lane groups, unload words
partition lane 13 gate ``template_valid`` stuck at 1 (draw 92)          lane set, lane groups
partition pass lane mask never loaded (draw 103)                        lane set, unload words
========= ============================================================= ===================================

The sign-off analysis neither proved the survivors below equivalent nor set
them aside. Read against the RTL, none of them changes a port of the
matcher or of a partition, or a lane clock, in zero-delay simulation, and
the lane checks pass with each of them on.

========= ======================================================= =======================================================================================================================
Level     Mutant                                                  Why no test sees it
========= ======================================================= =======================================================================================================================
top       integral read condition ``issue_pass != LAST_PASS``     in the last pass the left half also reads the row above and drops the entry; the read gives way to window reads, and no window uses row 31
top       ``build_start`` of the sequencer not reset              its inputs are 0 in reset, so it clears at the first ``clk`` edge of the reset, before the integral unit leaves reset
top       integral ``active`` stuck at 1 after the last pass      by then every word is fetched and every pass issued, so ``active`` gates nothing; the next build sets it anyway
partition template macro pin register also loaded after a write   writes come only while no pass runs, and every read loads the register again before its word is used
partition ``cmd_start_q`` not reset                               its input is 0 in reset, so it clears at the first ``clk`` edge of the reset
partition lane 11 accumulator loaded in every lane clock cycle    the extra loads come in the first two lane clock cycles of a pass, before its first product restarts the sum
========= ======================================================= =======================================================================================================================

Project checks
--------------

============================== ==============================================================================================================
Check                          What it holds
============================== ==============================================================================================================
``scripts/check_floorplan.py`` utilization, keep-outs, bank channel, partition channels, pin edges, macro orientation, chains, routing layers
``scripts/check_faults.sh``    each floorplan item fails on its planted fault
``scripts/check_withdrawn.sh`` no withdrawn macro in any netlist, DEF or source file
``make scan-shift``            a walking one and a pseudo-random pattern through every chain of the routed netlists
``make xcheck``                no unknown control output after both resets, from an all-X start, on the RTL and the routed netlists
``make sram-latency``          read latency of each SRAM wrapper size on the kit's model, in cycles
``make flat-timing``           setup and hold of both levels linked, clk insertion and skew through the hierarchy, at each corner
============================== ==============================================================================================================

What is not run: ``ring_clk`` insertion in flat timing, and gate-level
simulation with delays.
