r07: bound checks in every run, the waiting unload, hold cells, and the release run
===================================================================================

Release 1.1 (``ef366d5``, run r06) met its size and power targets, and the
partition gave ``SIGNOFF PASS`` with ``--release`` from a clean checkout. The
top did not: its locked main bench catches 25 of 30 drawn mutants against
the release bar of 26. The design and its layout did not change in this
run. The work went into the checks that see what the result stream cannot
show, a test of the coarse unload that waits for the integral build, the
hold cells of the released layout, and a clean release run.

Bound checks
------------

The gate, lane, pace and unit watchers were to join the main bench, so that
each of its twelve runs carries them. The sign-off command refuses that. Its
design check fails on any bind in the main bench's files::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 11 places where the bench reaches inside the design:
            tests/checks/ncc_watch_count.sv:33 bind ncc_reset_sync, ...

The watchers therefore stand in an extra bench at both levels that is the
main bench with the watcher files added and the same twelve runs. The
locked files, the twelve runs and their plusargs did not change, and
``signoff lock`` passes. The pace and unit extra benches of r06, which ran
the workload alone, are gone, since the new bench carries them in every
run. New in this run:

- ``tests/checks/ncc_score_checks.sv`` checks every normalizer score
  against the score rule applied to its item's sums, 13 cycles after the
  item. It answers the divider bit of r06.
- The unit checks gained the decimator rule: a line entry's gate opens only
  on an even row and alone. It answers the decimator line gate of r06.
- ``tests/checks/ncc_lane_watch.sv`` is the lane checks for every run. A run
  without passes judges nothing and says so, and the bit coverage of the
  lanes is printed rather than required.
- Each watcher prints where it ran and how many instances it bound, and in
  the RTL a lost watcher fails the run. In the mutant check's flattened
  netlist the workload printed::

      pace checks: the sequencer is flattened in a netlist of the top, so the pace checks do not run
      score checks: the normalizer is flattened in a netlist of the top, so the score checks do not run
      unit checks: 132 clock gates, 4 integral banks and 9 decimator gates watched in a netlist of the top

Every watcher held in all twelve runs at both levels on the first attempt,
so no design fault and no check tighter than the specification came up. The
gate-level runs of the sign-off command flatten the kit's cells too, which
the first attempt showed (``unit checks: 68 clock gates ... watched``, from
the partitions' RTL alone), and they use the main bench only.

Each new check failed on a planted fault (``make own-faults``): the divider
bit, with 11 scores one count off in ``cases``; entry 4 of the line buffer
written on odd rows; and a lane gate that never closes, caught by the lane
set rule at cycle 116 of the workload.

Mutants
-------

Sign-off ``--only design,bench,coverage,mutants`` at both levels, on the
same draws as r06:

========= ========================= ========== ==========
Level     Benches                   r06        r07
========= ========================= ========== ==========
top       main bench alone          25 / 30    25 / 30
top       main bench alone, control 17 / 20    17 / 20
top       with the extra benches    28 / 30    29 / 30
top       extra benches, control    19 / 20    19 / 20
partition main bench alone          27 / 30    27 / 30
partition main bench alone, control 15 / 20    15 / 20
partition with the extra benches    28 / 30    28 / 30
partition extra benches, control    19 / 20    19 / 20
========= ========================= ========== ==========

At the top the extra bench now catches the decimator line gate (draw 20,
in ``reset_both``) along with draws 4, 7, 11 and 101. The divider bit (draw
10) survives: the score checks catch it on the RTL, but the mutant check
simulates a flattened netlist that has no normalizer to bind to. The
``build_start`` draw (control 98) survives everywhere. It differs from the
design only between an assertion of ``rst_n`` and the next ``clk`` edge,
while the integral unit is in reset too, so no functional input shows it
(:doc:`../doc/verification`). At a release only the main bench counts, so
the top stays at 25 of 30 and the row in ``signoff/pending`` stays, with
these survivors.

Four of the five survivors of the main bench are of the kinds that the
sign-off command's help says its proofs replace: a power-saving enable whose
extra loads nothing uses, a clock gate's test pin, and reads that no output
uses. Its proofs run under CPU limits of 20 s and 18 s and ended with no
answer on the flattened top. A further run with ``patience = 30`` in a
scratch configuration left both limits unchanged (``prlimit --cpu=20`` and
``--cpu=18`` in ``proofs/*.log.cmd``), although the help says that patience
multiplies every tool's time-out, and gave the same figures in 8 minutes.
The pending row therefore starts with ``tool:``. It stays a row of the
project's own, because a sign-off key fails outside a release, where the
check passes with the extra benches.

The twelve runs took 58.7 s on the RTL, side by side one per core, of which
``cases`` took 31.5 s. With every watcher they took 95.9 s (``cases``
47.2 s). A watcher that reported test enables as they rose cost the
``cases`` run 27% on its own, so the test enables are judged at the end of
each run.

The waiting unload
------------------

``tests/wait`` runs a case that the model wrote for it, with the pace
watchers and a wait watcher bound in the sequencer, and compares every
normalizer score, every coarse offer to the top-4 list and every result
with the model. No input makes a coarse unload wait for the integral build,
so the test fails on its one rule and stands as a listed miss::

    wait test: 0 coarse unloads waited for the integral build, longest 0 cycles, total 0
    wait test: 288 coarse unloads, the least slack of those not held 213 cycles
    wait test: 18540 of 18540 normalizer scores and 18432 top-4 offers compared with the model, 4 of 4 results
    mismatch: no coarse unload waited for the integral build
    BENCH FAIL: 1 mismatches

The first coarse unload of a component is ready 213 cycles after the rows
under its windows, and every later coarse pass starts only once those rows
are built. On a copy of the integral unit that builds four times slower
(``make wait-test-slowed``) two unloads waited 329 and 331 cycles, and every
score, offer and result matched. CI holds the design to failing on that rule
alone and the slowed copy to passing. The test is not a sign-off extra
bench, because it would fail the bench check.

Hold cells
----------

``scripts/hold_cells.py`` counts the hold cells of a routed DEF by the unit
and the kind of endpoint they delay, and ``scripts/hold_arrivals.tcl`` times
their endpoints at one corner. The 355 cells that r06 gave for release 1.0
were r02's count after the clock tree; the routed top of release 1.0 holds
551::

    python3 scripts/hold_cells.py --labels r06,r05 build/ncc_matcher/final.def RELEASE_1_0/final.def

==================== ===== ===== = =================================== ===== =====
Unit                 r06   r05     Endpoint group                      r06   r05
==================== ===== ===== = =================================== ===== =====
``u_buffer``         256   197     SRAM input pin                      376   391
``u_integral``       163   202     data pin, register behind a gate    130   9
``u_ring``           114   105     data pin, register on the free tree 49    124
``u_stream``         111   0       scan input, behind a gate           111   5
``u_sequencer``      26    22      scan input, free tree               7     10
``u_normalizer``     0     13      scan enable                         8     12
scan enable tree     8     12      output port                         9     0
output ports         9     0       scan output port                    1     0
other                4     0
total                691   551     total                               691   551
==================== ===== ===== = =================================== ===== =====

At the fast corner with the flow's extracted wires, the tree's mean arrival
at the top's registers is 1.306 ns. The 1,011 registers on the free tree
arrive at 1.299 ns on average and the 3,604 behind a gate at 1.308 ns, but
the gated groups spread from 0.029 ns before the mean (``g_line[0]``) to
0.066 ns after it (``u_buffer.u_pop_gate``). The worst hold, +0.0587 ns at
``u_stream.g_skid[1].entry[7]``, is not a late clock: both skid gates'
registers arrive 0.015 to 0.017 ns before the mean. The input budget counts
from the reference register's early arrival (1.240 ns), the skid register
captures on its late one (1.350 ns), and the port path gets no reconvergence
credit. By cause the cells fall as follows:

=============================================== ===== ============================================
Cause                                           Cells Figure
=============================================== ===== ============================================
SRAM inputs                                     376   SRAM clocked 0.114 ns before its registers
``ring_clk`` to ``clk`` in shift mode           104   capture 0.90 ns after launch
register to register into gated registers       129   capture after launch by 0.046 ns (scan) and 0.079 ns (data)
input ports                                     34    23 of them at the skid registers
partition to ``beat_data``                      23    capture 0.80 ns after launch
outputs and scan enable                         18
register to register into free registers        7     capture 0.03 ns after launch
=============================================== ===== ============================================

The growth from release 1.0 is at the gated registers (241 cells against
14). A gate's distance from its registers does not explain it: over the 62
gates on ``clk`` the correlation between the mean gate-to-register distance
and the registers' lateness is 0.01, and the farthest gates
(``u_result.u_output_gate`` at 691 um on average) are early, because the
tree taps them earlier. So placing each gate beside its registers would not
change the count. Balancing the gated branches against each other would
take the 129 cells between gated groups, mostly scan links from one gate's
registers to another's. Taking the input budget from the skid registers'
own arrival, or giving the port paths the reconvergence credit, would take
the 23 at the skid registers and the worst hold end. The SRAM and
shift-mode cells stay with any of these.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``c2e243f``, the commit of the bench change, on an empty build folder. It
rebuilt both levels to GDS, ran the sign-off command on the partition and
then on the top, and ran the project's checks, in 34 minutes 25 seconds on
8 threads a step. ``make handoff`` on the same build then passed. The
layout came out as in r06: the same slacks, cells and power to the last
digit. The partition signs off, and the top fails on the mutant bar alone::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  slack        42 of 42 items passed, 156 s
    PASS  gatesim      24 of 24 items passed, 293 s
    FAIL  mutants      1 of 2 items passed, 671 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  lvs          13 of 13 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ncc_matcher (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The project's checks of the same run all passed: scan shift through the 2
and 9 chains, the four-state checks, SRAM latency, the normalizer bench, the
pace checks, flat timing at three corners (setup +0.543 ns and hold
+0.062 ns at the fast corner, insertion 3.349 ns and skew 0.361 ns at the
slow one) and the withdrawn macro in 92 files. No figure of
``runs/signoff.csv`` moved, so it was not recorded again. Release 1.1 is
therefore still not signed off at the top, and ``signoff/pending`` keeps the
mutant row with the survivors above.

.. image:: img/r07_ncc_matcher_final.png
   :width: 480
   :alt: Routed top level of release 1.1 from the clean release run

Not run
-------

- A formal proof of the ``build_start`` draw.
- ``ring_clk`` insertion through the hierarchy, and gate-level simulation
  with delays.
- The watchers on the gate-level netlists, which the sign-off command
  simulates with the main bench alone and with the kit's cells flattened.
- Release 1.0's arrivals: its build keeps no parasitics, so only its hold
  cells are counted.
