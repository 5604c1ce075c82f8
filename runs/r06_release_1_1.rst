r06: area and power recovery at the top, and release 1.1
========================================================

Release 1.0 signed off with a top far over its plan: 35,456 cells of its own
at synthesis and 43,665 placed, against 15,000 in the first estimate. Two
units held most of the excess, and both were built for a rate that the
design never uses. The normalizer took a score every cycle, while the 64
scores of a row pass came in 68 of its 256 cycles. The stream input squared
twelve pixels a cycle for template sums, while template loads lie outside
the 40,000-cycle figure. Most of the top's flops were also clocked in every
cycle whatever their unit was doing, and sign-off put 21.0 mW of the top's
37.6 mW into sequential cells and 9.6 mW into the clock network.

The partition did not change. At the top we changed these units, without
changing a result word, a score or the locked testbench:

- The normalizer takes an item every second cycle. It shares two 18 x 18
  products and one leading-one shifter between the two halves of a score,
  forms the template's variance once per unload, and divides in three
  iterating units. The sequencer sends the unload commands 34 cycles apart
  and holds lane beats in an eight-word buffer. :doc:`../doc/units` shows on
  paper that each unload and its scores end within the next pass at every
  pace, and that each component takes 64 cycles more.
- The stream input takes template words one every four cycles with three
  squarers, so a template takes 514 cycles (162 before).
- The integral unit keeps its sums modulo 2^16 and 2^24, which holds every
  window exactly, and forms a window sum in one add of four bank words. Its
  queues, the region buffer's and the result unit's lost their shift muxes.
- The stream input, integral, region buffer, ring node, result unit,
  sequencer and normalizer put their registers behind 64 clock gates of the
  wrapper, each with ``test_mode`` as its test enable.

The top was then laid out again on the same outline. The review of the
settings for the smaller logic is in :doc:`../doc/floorplan`: macros, pins,
density, grid and tree settings stayed, for the reasons given there. The
first layout met timing, so no setting was changed.

.. image:: img/r06_ncc_matcher_final.png
   :width: 480
   :alt: Routed top level of release 1.1

Baseline and result by unit
---------------------------

Cells of each top unit in the synthesized netlist and in the routed DEF,
and power at the typical corner during the sign-off workload
(``scripts/unit_cells.py`` on sign-off's per-instance power table). The
baseline is the release 1.0 commit rebuilt and signed off again on this
machine with ``--release``; its routed DEFs and figures equal r05's. Routed
cells without a unit in their name (buffers of repair) are given the unit of
most of their neighbours. Fill, tap, decap and antenna cells are left out, so
the totals are below sign-off's ``placed_cells`` (43,665 and 30,093).

=============== ========= ========= ========= ========= ========== ==========
Unit            Synth 1.0 Synth 1.1 Routed 1.0 Routed 1.1 Power 1.0 Power 1.1
=============== ========= ========= ========= ========= ========== ==========
normalizer      11,514    5,468     12,038    5,640     2.80 mW    2.12 mW
stream input    7,234     3,124     8,084     4,288     5.93 mW    1.13 mW
integral        5,929     4,153     7,314     5,394     4.75 mW    1.52 mW
sequencer       5,068     5,334     5,510     5,902     3.79 mW    3.32 mW
region buffer   3,159     2,144     4,449     3,669     3.82 mW    1.74 mW
ring node       928       587       1,203     921       0.92 mW    0.19 mW
top-4 list      660       676       745       718       0.10 mW    0.11 mW
result          543       408       712       579       0.64 mW    0.03 mW
other logic     413       606       1,656     1,069     0.34 mW    0.32 mW
clock tree      --        --        1,028     1,020     9.58 mW    5.10 mW
SRAMs (7)       --        --        --        --        4.89 mW    4.66 mW
top             35,456    22,507    42,772    29,211    37.57 mW   20.26 mW
=============== ========= ========= ========= ========= ========== ==========

The partitions drew 13.76 mW each in release 1.0 and draw 13.02 mW each in
release 1.1, with the same layout: the paced unload spreads their unload
beats, and the workload's activity inside them changed with it. The
sequencer grew by its lane buffer and its item registers, and it is now the
top's largest consumer. Other logic grew at synthesis because the template
store's write register moved from the stream input into the top's partition
write register.

Sign-off of the layout
----------------------

We first signed off the working tree's top with ``--release`` on the new
layout. It failed on two checks. ``levels`` failed because the partition's
report was older than the RTL, which a whole ``make signoff`` runs first.
``mutants`` failed the release bar::

    FAIL  mutants      1 of 2 items passed, 1026 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 4 (all): rtl/ncc_clock_gate.sv:10: ... test_enable stuck at 1 at pin SCE of u_integral.u_build_gate.u_cell
            note: survivor 7 (all): rtl/ncc_lane.sv:27: 'enable | template_valid' stuck at 1, ... u_corr2.g_lane[1].u_lane.u_gate.enable
            note: survivor 10 (all): rtl/ncc_normalizer.sv:328: u_normalizer.g_unit[2].divisor[5] stuck at 0
            note: survivor 11 (all): rtl/ncc_integral.sv:196: 'issue_pass != LAST_PASS' stuck at 1 ...
            note: survivor 20 (all): rtl/ncc_decimator.sv:47: '~in_odd_row' stuck at 1, ... g_line[4].u_gate.enable

At a release only the main bench counts, and it is locked for this job.
Three of the five survivors are clock gate enables that only clock idle
registers. The command replaces such a mutant when its proof shows no output
change, but every proof ran out of its 20 s of CPU time. A second run with
ten times every time-out gave the same survivors, so that setting was taken
out again. The new checks catch three of the survivors outside a release:
the lane checks, the pace checks and the unit checks together give 28 of 30
and 19 of 20, and the normalizer bench catches the divider bit. The
decimator gate's survivor writes a line entry that is always written again
before it is read, and no check sees it. The shortfall stands in
``signoff/pending`` and keeps the top from a release pass.

Every other check passed, among them::

    PASS  slack        setup/func/slow_1p08V_125C: 0.54348 ns, u_buffer.g_full[1].u_sram.u_macro/A_DOUT[21] to ...rdata[21]
    PASS  goals        3 of 3 items passed
    PASS  power        75.31 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  ir           drop/VDD 0.035417 %, drop/VSS 0.037417 % (at most 2)
    PASS  rtl          7 of 7 items passed, 964 s
    PASS  gatesim      24 of 24 items passed, 514 s
    PASS  lvs          13 of 13 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 1504 s

The worst hold end moved to the stream's skid registers, which are now
behind clock gates, and hold at the fast corner fell from +0.082 to
+0.059 ns. Run r07 traces it to the input budget's reference rather than to
a late clock at the skid registers. Hold repair put in 691 delay cells, where
the routed top of release 1.0 holds 551 (run r07 counts both; the 355 of r02
was the count after the clock tree). A run with ``--record`` then wrote the
top's new figures to ``runs/signoff.csv``.

The first release run from a clean checkout (commit ``cd5db2d``) stopped at
the partition, whose record check failed::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 13.021, recorded as 13.747 (within 0.275)

The partition did not change, but its power comes from the top's workload,
and the paced unload changed the activity inside it. The top's first run
had counted each partition with the 13.76 mW of its release 1.0 report, so
its 75.31 mW was also too high. We signed the partition off again in the
working tree, recorded its figures, and recorded the top's power again with
the partition's new report: 72.35 mW (20.26 mW of the top and 4 x 13.02 mW).

Figures against r05
-------------------

================================= ================ ============== ==============
Figure                            Limit or target  r05            r06
================================= ================ ============== ==============
Top cells, synthesized            25,000           35,456         22,507
Top cells, placed (sign-off)      33,000           43,665         30,093
Matcher cells, routed             90,000           100,113        86,541
Power, typical, workload          87 mW            92.62 mW       72.35 mW
Cycles per component, sustained   40,000           36,983         37,047
Cycles per component, from idle   40,000           37,538         37,607
Template time                     none             162 cycles     514 cycles
Top setup, slow, func             0 or more        +0.369 ns      +0.543 ns
Top hold, fast                    0 or more        +0.082 ns      +0.059 ns
Top scan shift setup, slow        0 or more        +7.60 ns       +7.90 ns
clk insertion, flat, slow         5.1 ns           3.374 ns       3.349 ns
clk skew, flat, slow              0.7 ns           0.429 ns       0.361 ns
Flat hold, fast                   0 or more        +0.009 ns      +0.062 ns
IR drop, top, sign-off            2.0 %            0.054 %        0.037 %
DRC, LVS                          clean            clean          clean
Die area, top                     8,619,200 um2    8,619,189 um2  8,619,189 um2
Mutants at a release, top         26 of 30         27 of 30       25 of 30 (open)
Control mutants at a release, top 14 of 20         17 of 20       17 of 20
Lines, branches                   90 %             100 %, 100 %   100 %, 99.8 %
================================= ================ ============== ==============

The cycle figures grew by 64 and 69 cycles: 64 from the slower unload of the
last coarse pass, as the derivation gives, and 5 more from idle because the
first region header waits behind the last template's sums writes. Flat
timing at all three corners, scan shift through all nine chains, the
four-state run, the SRAM latency, the normalizer bench, the pace checks and
the withdrawn-macro check all passed on the same build.

Release 1.1 is commit ``ef366d5``, the commit with these records. Its
release run from a clean checkout gave, for the partition::

    SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its top run did not finish within this record, so the top's verdict at
the release bars is not shown. What the record rests on is
the working tree's build of the same layout and commit content: the top's
``--release`` run above, the partition's whole run (29 passed, the record
of its power failed and was recorded again) and the project's checks.

What was not run: ``ring_clk`` insertion through the hierarchy, and
gate-level simulation with delays. The kit's extra DRC rules are left out at
a release of this size, as in r05.
