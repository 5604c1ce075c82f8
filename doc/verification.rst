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

Sign-off figures of run r06, the layout of release 1.1, with the twelve
runs above: every run passes on the RTL, and on the synthesized and routed
netlists from three random starts and from all ones. Lines are 100% covered
and branches 99.8% at the top; the branch left out is the normalizer's
negative saturation, which the normalizer bench takes. Mutants at the top,
by the main bench alone as a release counts them: 25 of 30 (83.3%, below the
bar of 85%) and 17 of 20 in control logic. With the three extra benches
below the top's check catches 28 of 30 and 19 of 20. The shortfall at a
release stands in ``signoff/pending``, because the bench is locked for
release 1.1. The partition's RTL did not change, and its figures are those of
r05: 27 of 30 and 16 of 20. The twelve runs took 64 s in the bench check of
r06, against the 40 s that the sign-off command asks for.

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

Paced unload
~~~~~~~~~~~~

The scores that leave the normalizer carry no tag. The sequencer names each
from the unload it belongs to, which is only correct while every score of an
unload leaves before the next pass ends and replaces the unload's
description. ``tests/checks/ncc_pace_checks.sv`` binds a watcher to the
sequencer that holds this and two more rules of the paced unload:

=================== ============================================================================================
Check               What it holds
=================== ============================================================================================
unload before pass  no pass ends while the unload of the pass before it is pending, running or has a score in the normalizer
lane buffer         a word of the eight-word lane buffer is not written again before its lane has been fed
item spacing        normalizer items (template or score) are at least two cycles apart
=================== ============================================================================================

``make pace-checks`` runs the sustained workload with it, and the top's
sign-off configuration lists it as a second extra bench with the same run.
In r06 the run judged 432 pass ends and 26,304 normalizer items with no
failure. A run that sees no pass end or no item fails. A copy of the
sequencer whose unload slots come in every cycle fails it on item spacing
(``make own-faults``).

Normalizer bench
~~~~~~~~~~~~~~~~

``tests/normalizer`` tests the normalizer alone, because the main bench sees
only the best score of each component. ``make_vectors.py`` writes items and
their scores from the reference model: sums of real pixels at both ``N``,
windows equal to the template and to ``255 - T``, zero and negative
variances, ``num = 0``, the largest sums at the ports, every ``d`` from -18
to 4 in both signs, divisions that miss a quotient bit by less than 64 at
each of the 16 steps, template items between back-to-back unloads with
scores in flight, items at the full rate and with gaps that stop the clock,
and random sums. The bench compares every score and the cycle it leaves in,
and fails on a wrong, missing or extra score and on a run without scores.
``make normalizer-test`` runs it (3,862 scores and 528 template items, no
failure), and a copy whose positive saturation is one count low fails it
with 715 mismatches (``make own-faults``).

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

The survivors of r06 at the top are below. Those of the partition are
unchanged from release 1.0.

========= ============================================================ =======================================================================================================================
Level     Mutant                                                       Why the main bench does not see it
========= ============================================================ =======================================================================================================================
top       integral build gate's test enable stuck at 1 (draw 4)        the gate stays open, so idle build registers load values that nothing reads; the unit checks see the test enable high
top       lane 1's gate ``enable | template_valid`` stuck at 1 (7)     the lane is clocked in passes without it and keeps a sum that is not unloaded; the lane checks catch it
top       third divider unit's divisor bit 5 stuck at 0 (draw 10)      it moves only the lowest quotient bits of a third of the scores, and no best score of the runs falls there; the normalizer bench catches it
top       integral read condition ``issue_pass != LAST_PASS`` (11)     in the last pass the left half also reads the row above and drops the entry; no window uses row 31, which the unit checks watch
top       decimator line gate enable ``~in_odd_row`` stuck at 1 (20)   the line entry is also written on odd rows, and every entry is written again before it is read; no check sees it
top       ``build_start`` of the sequencer not reset (control 98)      its inputs are 0 in reset, so it clears at the first ``clk`` edge of the reset, before the integral unit leaves reset
top       integral ``active`` stuck at 1 after the last pass (101)     by then every word is fetched and every pass issued, so ``active`` gates nothing; caught only by the unit checks' idle gates
partition template macro pin register also loaded after a write        writes come only while no pass runs, and every read loads the register again before its word is used
partition ``cmd_start_q`` not reset                                    its input is 0 in reset, so it clears at the first ``clk`` edge of the reset
partition lane 11 accumulator loaded in every lane clock cycle         the extra loads come in the first two lane clock cycles of a pass, before its first product restarts the sum
========= ============================================================ =======================================================================================================================

Unit checks
~~~~~~~~~~~

``tests/units/ncc_unit_checks.sv`` is the third extra bench of the top, run
with the sustained workload. It binds a watcher to every clock gate cell,
which fails when a gate's test enable is high in a functional run or when a
gate is still open at the end of the run, when the matcher is idle, and one
to each integral bank, which fails on a read of row 31, which no window
uses. A run that finds no gate or other than four banks fails. In r06 it
watched 132 gates and 46,560 reads of the upper banks.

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
``make normalizer-test``       every score of the normalizer and its cycle against the reference model's vectors
``make pace-checks``           the paced unload's rules in the sustained workload, from watchers bound in the sequencer
``make flat-timing``           setup and hold of both levels linked, clk insertion and skew through the hierarchy, at each corner
============================== ==============================================================================================================

What is not run: ``ring_clk`` insertion in flat timing, and gate-level
simulation with delays.
