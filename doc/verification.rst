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
the tie rules and the packet rules, and that the generator writes the
committed cases unchanged.

The case ``divider_low_bits`` is built for one gap of the bench, which sees
only the best score of each component. The normalizer's divider forms
``q0 >> 1`` in 16 restoring steps over three units, and the third unit's
four steps set its lowest bits, which reach a score unshifted at ``d = 0``
(scores 0x4000 to 0x7FFE) and shifted by one at ``d = -1`` (0x2000 to
0x3FFF). The generator holds a model of that divider with bit 5 of the third
unit's divisor at 0, and takes for each component the first noise seed from
0 whose paste is still found where it lies and whose result word the faulty
model moves. It writes the seeds into the case file. A test in
``tests/model`` holds that the faulty model without its fault is the score
rule, and that the case's own check rejects a saturated paste, whose result
the fault cannot move.

================ ======= ===============================================================
Case             Regions Purpose
================ ======= ===============================================================
exact_paste      6       I = T at even and odd offsets, I = 2T + 5, I = 255 - T, corners
lanes_low        8       best match at each even coarse x, all four partitions
lanes_high       8       the same at the other offsets
template_errors  9       short, long, out-of-range and header-only packets
extremes         6       flat and saturated windows, negative best score
threshold_zero   4       presence at the edge of a signed threshold
ordering         5       ties between angles and offsets
sustained        4       the cycle figure
divider_low_bits 3       best scores set by the divider's last four steps, at ``d = 0`` and ``d = -1``
================ ======= ===============================================================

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

Sign-off figures of run r08, the clean release run of release 1.1, with the
twelve runs above: every run passes on the RTL, and on the synthesized and
routed netlists from three random starts and from all ones. Lines are 100%
covered and branches 99.8% at the top; the branch left out is the
normalizer's negative saturation, which the normalizer bench takes. Mutants
by the main bench alone, as a release counts them: at the top 26 of 30
(86.7%, against the bar of 85%) and 17 of 20 in control logic, where r07
had 25 of 30 before the case ``divider_low_bits``; at the partition 27 of
30 and 16 of 20, with three and one replaced as proved equivalent by the
command; in CI's run of the same commit the partition's proofs decided none
in control logic, which gives 15 of 20 there, since they run under fixed
CPU limits. Outside a release the extra benches below count as well: with
them CI's run counts 30 of 30 and 19 of 20 at the top, and 28 of 30 and 19
of 20 at the partition (r08).

In r07 the twelve runs took 58.7 s of simulation on the RTL, run side by
side, one per core, against the 40 s that the sign-off command asks for.
The ``cases`` run takes most of it, since it plays every committed case in
turn, and ``rebuild`` 5.1 s; no other run takes more than 3.6 s. One after
the other on the same bench build, ``cases`` took 32.3 s with the seven
cases of r07 and 34.6 s with ``divider_low_bits`` appended (r08). The same
runs with every watcher of the extra bench below took 95.9 s (``cases``
47.2 s, r07). In the mutant check, whose netlist keeps only the clock gate
and SRAM watchers, the twelve runs took 80.5 s without and 117.1 s with the
watchers (r07).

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

``make pace-checks`` runs the sustained workload with it, and the extra
bench of the twelve runs below carries it in every run. In r06 the workload
judged 432 pass ends and 26,304 normalizer items with no failure. The
workload fails when it sees no pass end or no item, and any other run that
starts no pass says so. A copy of the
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

The survivors of the main bench at the top in r08 are below, with the
check that now catches each. Those of the partition are unchanged from
release 1.0. Bit 5 of the third divider unit's divisor stuck at 0 (draw 10)
survived the main bench up to r07, since it moves only the lowest quotient
bits and no best score of the runs depended on them; the ``cases`` run now
catches it with the case ``divider_low_bits``, whose three results each come
out one count high (r08).

========= ============================================================ =======================================================================================================================
Level     Mutant                                                       Why the main bench does not see it, and what does
========= ============================================================ =======================================================================================================================
top       integral build gate's test enable stuck at 1 (draw 4)        the gate stays open, so idle build registers load values that nothing reads; the unit checks see the test enable high
top       lane 1's gate ``enable | template_valid`` stuck at 1 (7)     the lane is clocked in passes without it and keeps a sum that is not unloaded; the lane groups catch it
top       integral read condition ``issue_pass != LAST_PASS`` (11)     in the last pass the left half also reads the row above and drops the entry; no window uses row 31, and the unit checks fail on its read
top       decimator line gate enable ``~in_odd_row`` stuck at 1 (20)   the line entry is also written on odd rows, and every entry is written again before it is read; the decimator rule of the unit checks catches it
top       ``build_start`` of the sequencer not reset (control 98)      its inputs are 0 in reset, so it clears at the first ``clk`` edge of the reset, before the integral unit leaves reset; no functional input shows it
top       integral ``active`` stuck at 1 after the last pass (101)     by then every word is fetched and every pass issued, so ``active`` gates nothing; the unit checks' idle gates catch it
partition template macro pin register also loaded after a write        writes come only while no pass runs, and every read loads the register again before its word is used
partition ``cmd_start_q`` not reset                                    its input is 0 in reset, so it clears at the first ``clk`` edge of the reset
partition lane 11 accumulator loaded in every lane clock cycle         the extra loads come in the first two lane clock cycles of a pass, before its first product restarts the sum
========= ============================================================ =======================================================================================================================

The ``build_start`` mutant differs from the design only while ``rst_n`` is
low and before the next edge of ``clk``. The reset synchronizer holds the
internal reset for two more edges after ``rst_n`` rises, and the integral
unit is in reset over the same time. A bypass of the synchronizer exists
only with ``test_mode`` high, which no functional run sets. No test can show
it, so ``make unreset-proof`` proves it from the flattened RTL, as Yosys
reads it, with ``scripts/unreset_proof.py``. With ``test_mode`` at 0 it
settles three things by a three-valued evaluation, in which every source is
unknown except the registers that the internal reset holds and the held
input:

- the register's input is 0 whenever the internal reset is asserted (28
  cells of its cone evaluated);
- the internal reset comes from two registers of the synchronizer, cleared
  together by ``rst_n`` and clocked by ``clk`` like ``build_start``, so an
  edge of ``clk`` comes while the reset is still asserted, at which a copy
  without the reset loads 0 as well;
- of the 66 ends of its fan-out, 65 are inputs of registers that the same
  reset holds, and the last, the enable of the integral's build clock gate,
  is 1 while the reset is asserted whether ``build_start`` is 0 or 1; no
  output port reads it.

So the copy without the reset holds the design's value whenever the reset
is released, and while it is asserted nothing reads the register. The
evaluation fails on a cell type it does not know and on any end that it
cannot settle. ``make own-faults`` plants three faults for it: the
sequencer's ``queued_valid`` without its reset (the input is unknown in
reset), the integral's pipeline valids without theirs (they load from
``build_start`` in reset), and a synchronizer of one stage. The partition's
``cmd_start_q`` is not settled this way: in reset it reaches registers of
the partition's control without a reset, such as ``pass_level``, which the
next pass start loads again before they are used, and which the evaluation
cannot follow in time. This is a proof by the project's own script, not by
a model checker.

Unit checks
~~~~~~~~~~~

``tests/units/ncc_unit_checks.sv`` binds a watcher to every clock gate cell
and one to each integral bank. The rules are these:

================ ===============================================================================================
Check            What it holds
================ ===============================================================================================
idle gates       every gate's enable is low at the end of a run, when the matcher is idle
test enables     every gate's test enable is low at the end of a run, since the bench holds ``scan_en`` at 0
unread row       no read of row 31 of the integral image, which no window uses
decimator lines  a line entry's gate opens only on an even row and alone: never with another entry's gate, and never in a cycle in which the output gate opens for an odd row
================ ===============================================================================================

A mutant holds a test enable at a constant, which the end of the run shows.
An earlier form that reported the test enable from every gate as it rose
made the ``cases`` run 27% slower. The decimator rule follows from the
decimator's description in :doc:`units`, where only even rows write the line
buffer and odd rows form the output words. A run fails if it finds no gate,
other than four banks or other than nine decimator gates. In the workload of
r07 it watched 132 gates, 46,560 reads of the upper banks and 2,560 line
entry writes. A copy of the decimator that also writes entry 4 on odd rows
fails it (``make own-faults``).

Score checks
~~~~~~~~~~~~

``tests/checks/ncc_score_checks.sv`` binds a watcher to the normalizer. It
takes ``St``, ``Stt`` and ``N`` from each template item, applies the score
rule of :doc:`interface` to each score item's sums, and expects that score
exactly 13 cycles later. It also fails when an item's sums change in its
second cycle. The main bench sees only the best score of each component,
and this check sees every score. Over the twelve runs of r07 it compared
every score with no failure, 24,720 of them in the workload and 37,080 in
``cases``. A copy of the normalizer with bit 5 of the third divider unit's
divisor stuck at 0 passes the workload, since its scores there never come
near a correlation of 1, and fails the seven cases of r07 with 11 scores one
count off (``make own-faults`` runs ``make watch-checks WATCH_TEST=cases``
for it). The ``cases`` run of the main bench now fails on that fault too,
with ``divider_low_bits``.

Watchers in every run
~~~~~~~~~~~~~~~~~~~~~

The watchers above hold in every run, not only in the workload: resets in
mid-traffic, error packets, back-pressure, the ring runs, the rebuild and
the held runs. The sign-off command refuses binds in the main bench
(``bench/inside``), so both levels list a second bench that is the main
bench with ``tests/checks/ncc_watch_count.sv``,
``tests/checks/ncc_lane_watch.sv``, ``tests/checks/ncc_pace_checks.sv``,
``tests/checks/ncc_score_checks.sv`` and ``tests/units/ncc_unit_checks.sv``,
with the same twelve runs. An extra bench counts for coverage and mutants,
but not at a release and not in the gate-level runs. The lane watch is the
lane checks above for every run: a run that starts no pass judges nothing
and says so, and the bit coverage of each lane is printed, since only the
long runs reach it.

Each watcher file prints where it ran and how many instances it bound. A
netlist of the top keeps the clock gate cells and the SRAMs under their
names, but not the RTL modules that synthesis flattens, so the sequencer,
normalizer and partition watchers elaborate nothing there. A marker bound to
the reset synchronizers, which only the top's RTL has as modules, tells the
RTL from a netlist. In the RTL a missing sequencer, normalizer or partition
watcher fails the run. In a netlist each says that it does not run, for
example ``pace checks: the sequencer is flattened in a netlist of the top,
so the pace checks do not run``. The gate-level runs of the sign-off command
flatten the kit's cells as well, so the gate watchers could not run there
either.

``make watch-checks`` runs the workload with every watcher and passes only
with each watcher's summary line and no failure. ``make own-faults`` plants
three faults for it: the divider bit above, an odd-row line write and a lane
gate that is always open, which the lane set check catches at the first
cycle outside a pass.

Coarse unload held by the integral build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coarse unload starts only once the integral image holds the rows under
its windows (``unload_go`` in :doc:`units`). The wait test
(``tests/wait``, ``make wait-test``) runs the ``wait_build`` case with
watchers bound in the sequencer and the normalizer. It compares all 18,540
normalizer scores, the tag of every coarse offer to the top-4 list and the
four results with the model, runs the pace checks, and counts the cycles in
which a coarse unload is held only by the build. It fails unless at least
one unload waited.

No input reaches that wait, and the test fails on that rule alone. This is
a listed miss. The build of a region starts at its header at the earliest,
or when the previous component's coarse phase ends, and the region takes
512 cycles to stream in before it can be taken. The build holds 16 rows 563
cycles after it starts, and the component's first coarse unload is ready
777 cycles after the header, so that unload is ready 213 cycles after its
rows. A region stored during the previous coarse phase waits for that
component's refinement, and its image is complete 12,034 cycles before its
first unload. Every later coarse pass starts only once the rows that the
previous unload needs are built, so the build term of ``unload_go`` never
decides. All twelve runs of the main bench give the same two figures, and a
copy without the term gives the same scores and results.

``make wait-test-slowed`` runs the same test on a copy of the integral unit
whose build reads in one cycle of four. There two unloads wait, 329 and 331
cycles, and every score, offer and result still matches, so the wait itself
works. CI runs both: the slowed copy must pass, and the design must fail the
wait test on its one rule with every score and result compared. The test is
not a sign-off extra bench, since it would fail the bench check.

Scan capture and resets
-----------------------

``make scan-shift`` runs on the routed netlists of every level. After the
shift test it loads four pseudo-random states through the chains and
captures each with ``scan_en`` low and ``test_mode`` high, then shifts it
out. The trace (``scripts/scan_shift.py``) gives each flop its chain
position and the clock gates on its clock path, walking back through
buffers, inverters and gates, and across the partition's clock pin into
the top. Just before the edge the bench reads every gate's latched enable
and every flop's D and Q. A flop behind a closed gate must keep Q and one
behind open gates must take D, as read from the chain after the capture,
and no gate may have its test enable high while ``scan_en`` is low. The
reset test loads the chains, pulls one reset pin low with ``test_mode``
high and no clock edge, and shifts out. Every flop whose reset pin traces
back to that domain's reset must read its reset value, and every other
flop must keep its value. The trace takes a reset root into a domain when
it is the port or comes from the port through the synchronizer's last
stage within a few gates.

A run fails on any wrong flop, on a zero count of held or loaded flops,
on a domain without reset flops, and on any line of the log that it cannot
read. On the netlists of ``82fa964``, where ``test_mode`` opened every gate
and held both resets inactive, every capture and both reset tests fail
(run r13). Planted faults tie one gate's test enable high
(``gate_test_high``) and hold the clk reset's bypass at 1
(``reset_held``).

Project checks
--------------

============================== ==============================================================================================================
Check                          What it holds
============================== ==============================================================================================================
``scripts/check_floorplan.py`` utilization, keep-outs, bank channel, partition channels, pin edges, macro orientation, chains, routing layers, at three levels
``scripts/check_faults.sh``    each floorplan item fails on its planted fault
``scripts/check_withdrawn.sh`` no withdrawn macro in any netlist, DEF or source file (``make withdrawn`` on the built levels)
``make scan-shift``            a walking one and a pseudo-random pattern through every chain of the routed netlists, then captures: gated flops keep or take their data as their gates' enables say, and each reset pin clears its domain
``make xcheck``                no unknown control output after both resets, from an all-X start, on the RTL and the routed netlists
``make sram-latency``          read latency of each SRAM wrapper size on the kit's model, in cycles
``make normalizer-test``       every score of the normalizer and its cycle against the reference model's vectors
``make pace-checks``           the paced unload's rules in the sustained workload, from watchers bound in the sequencer
``make watch-checks``          the workload with every bound watcher, each with its summary line and no failure
``make wait-test``             at least one coarse unload waits for the integral build, with every score and result compared (a listed miss)
``make wait-test-slowed``      the wait test on a copy whose build reads in one cycle of four, where unloads wait and every score and result matches
``make unreset-proof``         the sequencer's ``build_start`` needs no reset, from the flattened RTL
``make flat-timing``           setup and hold of both levels linked, clk insertion and skew through the hierarchy, at each corner; the clock paths of the earliest and latest register; each SRAM's lead, read and input slack
``make grade-check``           the designs' clk entries hold the period of ``constraints/grade.sdc``
``scripts/check_handoff.py``   every view of the hand-off, the spare list against the netlist and the groups' contents, used spares' nets (``make handoff``, which also compares the top's timing models with its layout)
``make errors-proof``          the error counter's next state for every count and pair of events, against min(count + events, 0xFFFF)
``make eco-start-digest``      the base layers of the rebuilt 1.2 top's GDS against the digest of release 1.2's masks; run up to ``82fa964``, since the top has been laid out again
``make eco-layers``            the changed top's own wiring differs from its start's only on Metal1 to Metal4 and Via1 to Via3
``make eco-flat-timing``       flat timing, as above, of the changed top with its partitions
``make eco-scan-shift``        the scan shift, as above, through the changed top's chains
``make eco-xcheck``            the four-state check, as above, on the patched RTL and the changed top's netlist
``make eco-withdrawn``         the withdrawn macro, as above, in the changed top's build
``make eco-model-test``        the model's unit tests on the patched copy, with the error count taken to 0xFFFF from 0xFFFD and from reset
``make eco-faults``            the proof fails on 1.2's wrapping counter, the model test on 1.2's model, the hand-off check on the hand-off faults of 1.3
``make compact-flat-timing``   flat timing, as above, of the compact top with its partitions
``make compact-scan-shift``    the scan shift, as above, through the compact top's chains
``make compact-xcheck``        the four-state check, as above, on the patched RTL and the compact top's netlist
``make compact-withdrawn``     the withdrawn macro, as above, in the compact top's build
``make compact-floorplan``     the floorplan check of the compact level: keep-outs, channels, macro plan, pin edges and the side pins beside the strip, chains, layers
``make compact-ir``            the flow's static drop of the compact top at the slow corner against the top's 2.0 %
``make compact-faults``        flat timing without parasitics, the floorplan faults of the compact level, the hand-off faults
``make own-faults``            every planted fault, those of ``eco-faults`` and ``compact-faults`` among them, makes its check fail with the expected message
============================== ==============================================================================================================

``make signoff`` runs the project's checks after the sign-off command, on
whatever it gave. On 1.2's levels these are the grade check, the scan
shift, the four-state check, the SRAM read latency, the normalizer bench,
the pace checks, the ``build_start`` proof, flat timing and the withdrawn
macro. For release 1.3 it also applies the patches in ``eco/`` to a copy of
the sources (``make eco-src``), makes the metal revision on the routed top
of 1.2's outline (``make eco``, in ``build/ncc_matcher_eco``), signs off the changed top
and runs the ``eco-`` checks, the error counter's proof and the patched
model's tests. For release 1.4 it lays out the compact top (``make
compact``, in ``build/ncc_matcher_compact``), signs it off and runs the
``compact-`` checks. ``make handoff`` writes the hand-off of each top in
``build/handoff/``, ``build/handoff_eco/`` and ``build/handoff_compact/``
(:doc:`integration`). ``make pictures`` draws each level's routed layout
and its spare cells.

CI (``scripts/ci.sh``) runs the grade check, the model's unit test, the
normalizer bench, the pace checks, the watchers on the workload, the wait
test on the slowed copy and as its listed miss, and the ``build_start``
proof. It runs the sign-off command's function checks (``signoff run
--only lock,design,bench,coverage,mutants``) at both levels and on the
changed top with the patched copy, with the error counter's proof and the
patched model's tests. ``make ci`` takes the partition through its first
placement and proves the netlist equal to the RTL. CI then runs the
sign-off command's early runs (``--early``) on the placed partition, on the
top's synthesized netlist and on the compact top's, which it shares with
the changed top, and the floorplan and scan check with its planted faults
and the withdrawn-macro check.

CI runs its steps side by side. The partition's function run starts first,
beside a prelude that makes the patched copy, takes the partition through
global placement with its proof and synthesizes both tops at the release
build's 8 threads. The function runs of the top and the changed top and a
lane of the single-thread steps then run beside it, on 7, 5 and 5 cores
for the three sign-off runs. The log ends with each step's verdict and time
and the whole time.

The partition's function run sets CI's time. Alone on the machine it takes
about 10 minutes (606 s in release 1.3's CI, where the steps ran one after
another), and beside the other two 14 to 20 minutes (867 to 1,207 s), as
the machine's speed varies. Its mutants that survive or are proved
equivalent each repeat the bench's twelve runs, about 70 s on the RTL, one
after another, and every run is slower when all cores are busy. The bench
is the locked main bench, and the mutant and coverage bars are the
specification's, so the run cannot be shortened without dropping a check
that the specification asks for. Measured on an idle
machine from a clean clone, the last two rows being the arrangement in use
(r12 and r13), where the machine ran faster than for the rows above them:

============================================= ========= ======= =========== ===========
Arrangement                                   Partition Top     Changed top Whole
============================================= ========= ======= =========== ===========
one after another, on all cores (release 1.3) 606 s     507 s   512 s       30 min 30 s
side by side on 4, 4 and 4 cores              1,797 s   1,261 s 1,318 s     29 min 59 s
side by side on 6, 4 and 5 cores              1,208 s   1,114 s 942 s       20 min 49 s
side by side on 7, 5 and 5 cores              1,207 s   1,047 s 1,049 s     20 min 59 s
the partition beside the prelude, 7, 5 and 5  867 s     746 s   776 s       14 min 28 s
the same, on release 1.5 (r13)                742 s     687 s   702 s       12 min 24 s
============================================= ========= ======= =========== ===========

The pin-grid checks of the changed and the compact top (``make
eco-pin-grid``, ``make compact-pin-grid``) and their planted off-grid pins
were retired after r11. They held every Metal1 pin shape outside the kit's
SRAMs to the 5 nm grid while the DRC row of release 1.3 stood open, and
the rule they repeated, ``metal1_pin_Offgrid``, is in the kit's main deck.
Sign-off's DRC runs that deck in every release run, so sign-off holds the
rule. In r10's release run it ran on the changed top and passed. In r11's
release run it passed on the changed top and on the compact top, and in
r11's runs with the kit's extra rules, after the partition's whole run,
both tops passed all 862 rules. ``make own-faults`` caught 81 of 81 faults
in r11, and the two pin-grid faults were retired with their checks.

The 133 MHz grade (release 1.2) changed no RTL and no bench. Every bench
run, the signed-off ones and the project's own, takes ``+period_ns=7.5``
from the grade, and the cycle figures, the wait test's counts and its
listed miss came out as at 8.333 ns (37,047 and 37,607 cycles; 18,540
scores and 18,432 offers). Since the RTL and the draws are those of release
1.1, the mutant counts of r08 stand and were taken again in the recorded
sign-off of r09 (top: 26 of 30 and 17 of 20 by the main bench alone). The
spare cells are in the final netlists, so gatesim, the equivalence proofs,
the RTL proof, LVS and DRC ran with them. Spare flops are on no scan chain,
and the scan shift check leaves them out of the flops that the chains must
hold.

The metal revision (release 1.3) changes the RTL, the bench and this
document only through the patches in ``eco/``, which ``make eco-src``
applies to a copy in ``build/eco/src``. Its sign-off configuration,
``signoff/ncc_matcher_eco.toml``, runs the patched bench on the patched RTL
and on the changed top's netlist, and its equivalence checks prove the
changed netlist against the patched RTL and its synthesis. The main bench
alone catches 26 of 30 and 17 of 20 of the patched RTL's mutants, with the
survivors of release 1.2; none of the drawn mutants lies in the new logic,
so the saturation rests on the errors run and on ``make errors-proof``.

The model's error count stops at 0xFFFF from release 1.3 on, as the ring
node's counter does, through ``eco/model.patch`` on the patched copy, so the
frozen model of 1.2 stays as it is. ``make eco-model-test`` runs the model's
unit tests there, with ``test_errors_limit.py``, which takes the count to
the limit from 0xFFFD through every kind of error packet and from reset
through packets alone. It runs in CI as ``eco_model`` and in the release
run. Among the planted faults, the limit test runs against 1.2's model,
where the count passes 0xFFFF, and must fail with its ``errors limit``
message. The model counts one error a packet where the counter can add two
in one cycle, and since both stop at the limit their totals agree.

The compact top of release 1.4 has the sources and bench of the changed top,
so the function checks of the patched RTL run once, in the changed top's
configuration, and the compact top's own sign-off repeats them on its own
netlist (gatesim, equiv, rtl). The floorplan check reads the compact
level's settings and limits, and its scan item leaves out the 72
destinations of the qualified crossings in the ring node, which take held
data of the other domain only after its request has passed a synchronizer;
before, that item failed on both tops, where the check had not been run.
A chain may still not end on such a destination, which is not known from
reset.

Listed weaknesses
-----------------

The weaknesses below stay listed at release 1.5. Most are described in
full with their checks above, and the list gathers them.

- Mutant survivors (`Surviving mutants`_). At the top the sequencer's
  ``build_start`` without reset shows at no functional input, and ``make
  unreset-proof`` settles it by the project's own script rather than a
  model checker. At a release, where the main bench alone counts, four
  more survive at the top: the integral build gate's test enable, lane 1's
  gate enable in partition 2, the integral read condition and a decimator
  line gate's enable. The watchers of the extra bench catch them, and the
  sign-off command's proofs decided none of them. At the partition the
  template pin register loaded after a write, ``cmd_start_q`` without reset
  and bit 5 of lane 13's holding register survive (r13; in r11 lane 11's
  accumulator loaded in every lane clock cycle in place of the last).
- The tops' mutant count by the main bench can differ by one between
  release runs of the same sources. The sign-off command sets aside the
  decimator line gate's enable stuck on (mutant 20) only when its analysis
  of the gated registers ends within its time, and then draws another,
  which the bench catches. The changed top caught 27 of 30 in r11 and 26
  in r12, the compact top 27 in both and 1.2's top 26 in both. In r13 every
  top caught 26. The bar is 26.
- The extra benches count for coverage and mutants only outside a release,
  and never on netlists.
- Listed miss: the wait test fails, because no input makes a coarse unload
  wait for the integral build (`Coarse unload held by the integral
  build`_). The first coarse unload of a component is ready 213 cycles
  after its rows. The slowed copy shows that the wait works, and CI holds
  both.
- The stream's skid registers take their gate enable from
  ``s_axis_tvalid`` through one gate, so that input also feeds a clock
  gate's enable. It is timed, and hold at those registers is the worst of
  1.2's top (+0.042 ns in r09, +0.059 ns in 1.1), set by the input
  budget's reference (r07). In flat timing the reference takes in the
  partitions' registers. Release 1.2 delays each partition clock pin by two
  buffers so that these arrive with the top's, and flat hold is then
  +0.188 ns slow and +0.047 ns fast (r09).
- Spare flops are clocked and draw power: 0.37 mW at the top and 0.17 mW a
  partition in the workload (r09).
- A release run takes the kit's main deck alone (590 rules) at this size,
  so the kit's extra rules run outside a release. They ran clean on release
  1.2's partition in r09 and were not run on 1.2's top. In r11 the changed
  top and the compact top passed them after the partition's whole run on
  the same GDS. The order matters, because a top's DRC takes a hardened
  partition as a black box only when it finds a passing whole run of that
  partition on the same GDS, and otherwise checks it flat with the kit's
  SRAMs inside. In r10 a DRC of the changed top ran before the partition's
  whole run on that GDS and failed on ``metal1_pin_Offgrid`` with 8,192
  markers, all on the kit's own drawing inside the partitions' 512 x 64
  SRAMs. The row that it left in ``signoff/pending`` was removed in r11.
- The twelve bench runs take longer than the 40 s that the sign-off command
  asks for: 58.7 s on the RTL in r07 (`Testbench`_), 88 s in r08's release
  run beside the layout checks, and 69 s at the top and 70 s at the
  partition in r09's.
- The scan capture test judges each flop by its gates' enables as the
  simulation reads them, so a gate held open by its test enable looks
  right at every flop behind it. The rule that no test enable is high
  while ``scan_en`` is low catches it (planted fault ``gate_test_high``).
- In four capture patterns 805 of the top's 1,118 clock gates are seen
  both closed and open, 260 are never seen open and 53 never closed,
  mostly because the bench holds the functional inputs at 0 (r13).
- The scan simulation has no delays. Recovery and removal of the reset
  pins in test mode are held by the shift mode's timing alone.
- The planted fault ``reset_held`` finds the clk reset's bypass as a mux2
  after the synchronizer's last stage. A netlist built otherwise stops
  ``make own-faults`` with a message that the fault was not planted.
- Release 1.3: two errors counted in one cycle at 0xFFFE are shown at the
  ports only through the error result's latency in the present RTL, and
  not at 0xFFFD. ``make errors-proof`` covers every count and pair of
  events. No drawn mutant lies in the new logic. The GDS checks compare the
  top's own wiring and the base layers of the whole tree, not the
  partition's metal, which is the same build's signed-off partition (r10).
- Release 1.4: the floorplan check does not tell the compact outline from
  1.2's, and the die area goal of the compact top's sign-off holds it. The
  compact top's clock skew through the hierarchy is 0.423 ns at the slow
  corner, against 0.283 ns in 1.2, within the 0.7 ns limit, and the
  floorplan document gives its cause. Its detailed
  route opened a ring of wire on one spare tie net in an order that
  extraction could not follow. The mend stage writes such nets again, and
  runs in the compact top's flow only (r11).
- Not run: gate-level simulation with delays, the kit's density rules,
  which no configuration asks for (r11), and a proof of the partition's
  ``cmd_start_q`` survivor, which in reset reaches control registers
  without a reset.

Only the top has ``ring_clk`` registers, so ``ring_clk`` needs no flat
timing. Its insertion and skew at each top and corner are taken from
sign-off's clock reports and stand in :doc:`integration`, under Clock and
reset.
