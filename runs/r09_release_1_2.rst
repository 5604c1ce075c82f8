r09: the 133 MHz grade (release 1.2)
====================================

Release 1.2 is a faster grade of release 1.1: ``clk`` at 7.5 ns (133.3 MHz)
in place of 8.333 ns, with the same pins, outline, partitions, memories,
function, testbench and cycle figures, and with spare cells in both layouts.
The RTL did not change. This record gives the baseline at 7.5 ns on the
r08 layouts, the failing ends of the first run by class and what fixed each,
the runs between, the flow settings as reviewed for the new period, the
spare cells, and the figures of the recorded sign-off against r08.

The grade
---------

``constraints/grade.sdc`` sets ``clk_period`` once. Both levels' functional
SDC read it for the clock, the top's ring crossing bounds and the reset
bound; the timing views and flat timing read those SDC files; the model
comparison sources it; ``scripts/grade.py --write`` writes the designs' clk
entries (period and target, which give the bench ``+period_ns``); and the
project's own benches take ``+period_ns`` from it. ``make grade-check``
fails when a design's entry differs (it failed on the 8.333 ns entries
before they were written, and a planted 8.333 ns design fails it under
``make own-faults``). The locked limits keep 8.333 ns as the ceiling, and
the sign-off report gives ``period_ns=7.5`` at both levels. The partition's
port budgets stay as they were (input 4.0 ns, output 4.5 ns): at 7.5 ns the
partition's side of an output keeps 2.75 ns, 1.8 times its model's 1.5 ns,
and a second run with 4.0 ns was refused by the sign-off configuration's
own budget of 4.5 ns, so it went back.

Baseline on the r08 layouts
---------------------------

Flat timing of the routed r08 netlists and sign-off parasitics with
``clk`` at 7.5 ns (``make flat-timing`` with the SRAM lines added in this
job) fails at one end at the slow corner: the read of the region buffer's
second full-resolution macro, -0.290 ns. Lead is the mean arrival of the
registers in the SRAM's wrapper less the SRAM's own, midway between early
and late:

=============================== ====== =========== ========== =========== ==========
Memory                          Copies Lead, slow  Read slack Input setup Lead, fast
=============================== ====== =========== ========== =========== ==========
template banks                  8      0.28-0.29   0.195      4.17        0.11
region buffer, full resolution  2      0.27-0.30   -0.290     4.54        0.10-0.13
region buffer, half resolution  1      0.19        0.484      5.16        0.08
integral banks                  4      0.22-0.29   0.315      0.54        0.09-0.12
=============================== ====== =========== ========== =========== ==========

The worst read, ``u_buffer.g_full[1].u_sram.u_macro/A_DOUT[21]`` to its
``rdata`` register, carried a ``max_cap`` buffer of 0.38 ns: the register
sat about 300 um from the pin, and the macro's output may drive only
0.064 pF. That register's own clock came 0.01 ns before the macro's, so
the lead of that path was nothing.

First run: the 1.1 netlists at 7.5 ns
-------------------------------------

Both levels were placed and routed at 7.5 ns from the 1.1 netlists with the
1.1 flow (``make -o`` on both ``synth.v``). Failing setup ends after
placement, in func at the slow corner, by class
(``STAGE.classes.txt``):

========= ======================= ===== ============
Level     Class                   Ends  Worst
========= ======================= ===== ============
partition macro read, 512 x 64    109   -0.030 ns
top       macro read, 512 x 64    26    -0.009 ns
========= ======================= ===== ============

No other class failed: macro address, data and enable inputs, the
normalizer, top-4 insertion, lane accumulate, port paths and clock gate
enables all had positive slack. From the tree on no end failed: the flow
read +0.193 ns at the partition and +0.195 ns at the top after routing,
with hold +0.054 and +0.062 ns at the fast corner. The reads were the only
thing to fix, and their fix is at the cause:

- The read register and its enable mux of each data bit move to the bit's
  pin after global placement, outside the macro's halo on its pin side,
  where the read keeps less than 0.6 ns and the paths out of the registers
  keep 1.0 ns more (``pin_edge_read_slack``, ``pin_edge_out_margin``).
  That takes the 512 x 64 and 256 x 64 macros, not the integral's
  256 x 48 ones: in the third run their registers, moved too, drove the
  integral's adders over 0.17 pF (1.09 ns clock to output), and the top read
  -0.119 ns at routing.
- After the tree, an SRAM whose worst read keeps less than 0.3 ns
  (``sram_read_margin``) is clocked earlier by the difference, while its
  inputs keep 0.5 ns: its clock pin leaves its leaf for a buffer of its own
  on a tree net nearer the root, so the pin registers, which count in the
  skew, stay where the tree put them.

With the registers at the pins the reads needed less lead than the 0.8 ns
that the region buffer's read would have needed without them. In the last
run the flow clocked the region buffer's macros 0.08 ns and the partition's
banks 0.26 to 0.27 ns earlier; the integral and half-resolution macros kept their
leaves.

Runs
----

Each run is the whole flow of both levels from its netlists, on 8 threads a
step, in 4 to 6 minutes. Slack is the flow's after routing (the final
stage, on the sign-off extractor's parasitics) in func at the slow corner;
hold at the fast corner.

=== ============================================================== ============ ============ ======================
Run Change                                                         Partition    Top          Result
=== ============================================================== ============ ============ ======================
1   1.1 netlists and flow at 7.5 ns                                +0.193       +0.195       reads failed at placement only
2   synthesis at 7.5 ns, read registers at the pins, SRAM lead,    +0.375       +0.289       sign-off timing +0.375 and +0.292; partition sdc failed on an output budget of 4.0 ns
    spare cells
3   output budget back at 4.5 ns                                   +0.407       +0.130       top -0.119 at routing, integral reads moved to their pins
4   registers move only where the read binds                       +0.407       +0.434       partition outline 1,239.84 um, not the frozen 1,243.62
5   the partition's 325 rows held                                  +0.457       +0.412       top's own registers spread 0.350 ns; flat skew 0.619 ns and flat hold -0.134 ns
6   (recorded sign-off of run 5, stopped)                          --           --           --
7   spares only in tiles with logic, 35 um clear of macros         +0.470       +0.213       flat hold -0.015 ns at the slow corner
8   partition clock pins lag two buffers                           +0.470       +0.371       flat timing passes at three corners
=== ============================================================== ============ ============ ======================

Run 5's spares stood on a grid over the top's whole strip, two thirds of
which is empty rows: 202 spare flops took 35,000 um of clock wire more than
r08 (189,845 against 154,416 um), and the tree's late registers came 0.1 to
0.2 ns later. With the spares only in 50 um tiles that global placement
filled to 15 % or more, run 7's tree took 159,540 um.

Flat timing of run 7 then found hold at the stream's skid registers
-0.015 ns at the slow corner, where the top's own sign-off reads +0.23 ns.
The port budgets count from the register nearest the mean clock arrival,
and in flat timing that mean takes in the partitions' 9,748 registers. The
top's tree builder balances each partition clock pin against the longest
clock path of the partition's model (1.83 ns at slow), which the SRAM pin
registers set, so the partitions' registers as a whole came early: their
mean arrival was 3.026 ns against the top's 3.238 ns at the slow corner,
1.237 against 1.333 ns at the fast one. The flat reference was
``u_corr0/g_lane[15].u_lane.product[6]`` at 2.84 ns where the top's is a
sequencer register at 3.08 ns. Each partition clock pin now lags behind two
``sg13g2_buf_4`` at the pin (0.257 to 0.269 ns at slow), and flat hold at
the slow corner came to +0.188 ns.

Flow settings at 7.5 ns
-----------------------

- Placement density (0.62 partition, 0.55 top) and timing-driven global
  placement: kept. At 7.5 ns only the reads failed at placement, every other
  class kept positive slack, and the global route of the last run has no
  overflow.
- Repair margins: setup margin 0 at placement and after the tree, hold
  margin 0.1 ns after the tree and slew margin 10 %: kept. The tree stage
  reached +0.453 and +0.325 ns, routing kept it, and sign-off reads hold
  of +0.05 ns at the fast corner at both levels.
- Clock tree: the cells' fanout limit of 8 on every net and skew bounds of
  0.25 and 0.3 ns, kept. New after the tree: the SRAM lead above, and at the
  top the partition clock lag. The spares' flops are sinks of the tree.
- ECO stage: margins of 0.05 ns, kept. In the last run it found nothing to
  mend at either level.
- New settings: ``pin_edge_read_slack`` 0.6 and ``pin_edge_out_margin`` 1.0
  (placement), ``sram_read_margin`` 0.3, ``sram_input_margin`` 0.5,
  ``sram_early_buffer`` ``sg13g2_buf_8`` (tree), ``partition_clock_lag``
  two ``sg13g2_buf_4`` (top), ``frozen_rows`` 325 (partition floorplan:
  the outline had come from the synthesized area at 52 % and shrank to
  1,239.84 um with the new netlist), and the spare settings.

Spare cells
-----------

Spare cells stand on a grid over each level's standard-cell area after
global placement and before the tree (``flow/scripts/spares.tcl``), and
every later stage keeps them (``STAGE.spares.txt``: 377 and 832 cells from
placement to the final database). A group holds one each of
``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_1``,
``mux2_1``, ``xor2_1``, ``buf_1`` and ``sdfrbpq_1``, with 18 inputs tied low
and the flop's reset tied high. A tie cell takes a new one at 8 inputs, so a
group has three ``sg13g2_tielo`` and one ``sg13g2_tiehi``: 13 cells. The
gates and ties are dont_touch and FIXED after legalisation; the flop is
clocked from ``clk`` and left free, so the tree builder takes it in (no
ODB-0370) and the constrained check passes (no tied clock). Sign-off's
electrical check holds every tie net to the fanout limit of 8 at both
levels.

========= ====== ===== ======== ============================================
Level     Groups Cells Pitch    Area
========= ====== ===== ======== ============================================
Partition 29     377   124.1 um 4,946 um2, 1.02 % of 484,407 um2 of rows
Top       64     832   117.5 um 10,915 um2, 1.04 % of 1,047,113 um2 of rows
========= ====== ===== ======== ============================================

The rows counted are those of the 50 um tiles that global placement filled
to 15 % or more, at least 35 um from a macro, a partition or the core's
edge; the partition's rows are 727,293 um2 in all and the top's 3,393,663.
The hand-off lists them (``LEVEL.spares.txt``) and ``check_handoff.py``
compares the list with the netlist and the groups' contents (a dropped
spare fails it). The scan shift check expects no spare flop on a chain.
Gatesim, equivalence, the RTL proof, LVS and DRC ran with the spares in.

.. image:: img/r09_ncc_matcher_spares.png
   :width: 480
   :alt: Spare groups of the top, red, over its placed cells, with the region, integral and partition macros grey

.. image:: img/r09_ncc_correlator_spares.png
   :width: 240
   :alt: Spare groups of the partition over its placed cells, template banks grey at the south end

Recorded sign-off
-----------------

Both levels were signed off in the working tree with ``--record`` from the
last run's build, the partition first: the partition whole, ``SIGNOFF PASS
ncc_correlator: 29 passed``; the top whole but for DRC, 29 passed,
``SIGNOFF PARTIAL`` with ``drc`` not run. The command refuses ``--record``
together with ``--release`` ("CI and releases compare figures with the
record; write it in a run of your own"), and outside a release it runs the
kit's extra DRC rules, which on the top ran for over an hour in a first
recording of run 5 before that run was stopped; no recorded figure comes
from DRC, and the release run checks DRC. ``runs/signoff.csv`` went into the
release commit ``d15b274``. Figures against r08, in ns at the slow corner
unless named:

======================================= ========== ========== ============ ====================================================
Figure                                  r08 (1.1)  r09 (1.2)  Limit        Why it moved
======================================= ========== ========== ============ ====================================================
period, func                            8.333      7.5        8.333        the grade
setup, partition                        +1.028     +0.470     0            0.833 ns less period; the banks' lead gave 0.26 ns back
setup, top                              +0.543     +0.373     0            as above; the reads' registers now at their pins
hold, partition (fast)                  +0.062     +0.052     0
hold, top (fast)                        +0.059     +0.042     0            the stream's skid registers against a later mean arrival
setup, flat                             +0.543     +0.371     0
hold, flat (fast / slow)                +0.062     +0.047 /   0            partition clock pins lag two buffers
                                        / +0.235   +0.188
clk insertion, flat                     3.349      3.575      5.1          partition pins 0.26 ns later; gated branches deeper
clk skew, flat (slow / fast)            0.361 /    0.283 /    0.7
                                        0.208      0.137
top's own skew, sign-off                0.257      0.282      --           spare flops and deeper gated branches
scan shift setup, top                   +7.90      +7.01      0
power, workload, typical (mW)           72.35      82.67      87           11 % more edges; clock tree 5.10 to 6.06 mW at the top
partition power (mW)                    13.02      14.84      --           the same, and 0.17 mW of spares
IR drop, partition / top (%)            0.023 /    0.036 /    1.0 / 2.0    more current at 7.5 ns
                                        0.037      0.043
cell area, top (um2)                    538,124    552,655    --           10,915 um2 of spares, repair at 7.5 ns
cell area, partition (um2)              267,980    271,556    --           4,946 um2 of spares, a smaller netlist
cells synthesized, top / partition      22,507 /   22,801 /   25,000 /     synthesized again at 7.5 ns
                                        11,792     11,399     --
cells placed, top, spares apart         30,093     30,307     33,000       832 spares besides
cells placed, whole matcher             86,541     85,627     90,000       2,340 spares besides
mutants, top, main bench                26/30,     26/30,     26/30, 14/20 same RTL, same draws
                                        17/20      17/20
bench cycles, sustained / from idle     37,047 /   37,047 /   40,000
                                        37,607     37,607
======================================= ========== ========== ============ ====================================================

The partition's main bench alone caught 27 of 30 and, with the extra
benches, 28 of 30 and 19 of 20 in control logic; the top's with its extras
30 of 30 and 19 of 20.

Hold cells
----------

Hold cells of the routed layouts by unit and endpoint group
(``scripts/hold_cells.py`` on the final DEFs of r09 and r08):

============== ===== ===== ========================== ===== =====
Top, by unit   r09   r08   Top, by endpoint group     r09   r08
============== ===== ===== ========================== ===== =====
ports          21    9     D gated                    114   130
scan_en        9     8     D free                     49    49
u_buffer       201   256   SCD gated                  48    111
u_integral     146   163   SCD free                   22    7
u_normalizer   5     0     scan en                    9     8
u_ring         126   114   SRAM                       310   376
u_sequencer    29    26    out port                   21    9
u_stream       34    111   scan port                  0     1
others         2     4
total          573   691   total                      573   691
============== ===== ===== ========================== ===== =====

The partition has 26 (r08: 59), 23 of them at its SRAMs' inputs (55).
SRAM inputs take fewer because the macros that were clocked earlier gained
the lead on their hold. ``u_stream`` fell from 111 to 34 with its scan data
inputs behind clock gates. Three classes grew. Output ports (m_axis_tdata,
21 against 9): the result registers arrive earlier than the mean that the
output budget counts from, which rose from 3.05 to 3.25 ns at the slow
corner with the later tree. Scan data inputs on the free tree (22 against
7): scan neighbours now lie between the moved read registers and the free
tree's early ends, at the region buffer, the stream input and the
sequencer. ``u_ring`` (126 against 114): shift-mode paths from ``ring_clk``
into ``clk``, whose registers now arrive later. The normalizer took 5 at
its first divider unit's gated registers.

Power by unit
-------------

Sign-off's power of the workload at the typical corner, by unit of the top
(``scripts/unit_cells.py power`` on sign-off's instance table), in mW:

============================== ======= ====== ======= ======
Unit                           r09            r08
------------------------------ -------------- --------------
\                              cells   mW     cells   mW
============================== ======= ====== ======= ======
sequencer                      5,970   3.687  5,902   3.323
normalizer                     5,772   2.353  5,640   2.122
integral                       5,444   1.686  5,394   1.523
stream input                   4,156   1.232  4,288   1.131
region buffer                  3,692   1.963  3,669   1.743
clock tree                     982     6.058  1,020   5.103
spare cells                    832     0.368  --      --
ring node, top-4, result, glue 3,409   0.787  3,298   0.660
SRAMs (7)                      --      5.167  --      4.658
top in all                     30,257  23.300 29,211  20.262
partition, each                14,205  14.843 --      13.021
============================== ======= ====== ======= ======

At 7.5 ns every unit draws about 11 % more for the same work. The clock
tree draws 0.96 mW more, 0.4 mW beyond the rate, for the spare flops and
the partition clock lag; the spares themselves 0.37 mW at the top and
0.17 mW a partition (of which the partition's tree takes 4.02 mW against
3.38). The whole matcher draws 82.67 mW against the limit of 87.

Five worst setup paths at the end
---------------------------------

Sign-off's setup report, func at the slow corner:

========= ======= ================================================ ==========================================
Level     Slack   Start                                            End
========= ======= ================================================ ==========================================
partition +0.470  ``u_bank.u_bank0.u_macro``                       ``u_bank.u_bank0.rdata[35]``
partition +0.480  ``u_bank.u_bank0.u_macro``                       ``u_bank.u_bank0.rdata[45]``
partition +0.481  ``u_bank.u_bank0.u_macro``                       ``u_bank.u_bank0.rdata[43]``
partition +0.482  ``u_bank.u_bank0.u_macro``                       ``u_bank.u_bank0.rdata[37]``
partition +0.482  ``u_bank.u_bank0.u_macro``                       ``u_bank.u_bank0.rdata[41]``
top       +0.373  ``u_buffer.g_full[1].u_sram.u_macro``            ``u_buffer.g_full[1].u_sram.rdata[15]``
top       +0.375  ``u_buffer.g_full[1].u_sram.u_macro``            ``u_buffer.g_full[1].u_sram.rdata[18]``
top       +0.375  ``u_normalizer.score_pipe[0]``                   ``u_normalizer.s1_low[26]``
top       +0.376  ``u_buffer.g_full[1].u_sram.u_macro``            ``u_buffer.g_full[1].u_sram.rdata[53]``
top       +0.377  ``u_buffer.g_full[1].u_sram.u_macro``            ``u_buffer.g_full[1].u_sram.rdata[57]``
========= ======= ================================================ ==========================================

The reads still set the worst ends at both levels, 0.37 to 0.48 ns clear;
the normalizer's first logic path follows at +0.375 ns. The classes within
1 ns at the top after routing are the 512 x 64 reads, the normalizer, the
integral's reads and adders, the stream input's sums of squares, the reset
into the partitions and one input port (``build/LEVEL/final.classes.txt``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``d15b274`` on an empty build folder, in 35 minutes 55 seconds on 8 threads
a step (r08: 50 min 47 s). It rebuilt both levels from the RTL to GDS, ran
the sign-off command on the partition and then the top, and ran the
project's checks. ``make handoff`` on the same build then passed in 40 s
(``check-handoff: PASS``, with 377 and 832 spare cells listed;
``model-compare: PASS (within 0.01 ns)``). Both levels sign off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  drc          3 of 3 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 443 s
    PASS  lvs          10 of 10 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 590 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  lvs          13 of 13 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ncc_matcher: 31 passed; not applicable: frozen, rebuilt, faults

    figures: ... power_mw=14.843 period_ns=7.5 setup_slack_ns=0.47038 hold_slack_ns=0.051557 ...
    figures: ... power_mw=82.67 period_ns=7.5 setup_slack_ns=0.37317 hold_slack_ns=0.041773 ...

The layout came out as in the recorded sign-off, to the last digit of every
recorded figure. The top's survivors are those of r08 (draws 4, 7, 11 and 20,
and 98, 100 and 101 in control logic): 26 of 30 and 17 of 20. The project's
checks of the same run all passed: the grade, scan shift through the 2 and 9
chains (1,204 flops a partition chain; 1,780 to 1,784 on chains 0 to 7 at
the top), the four-state checks on the RTL and the routed netlists, SRAM
latency, the normalizer bench, the pace checks, the ``build_start`` proof,
flat timing at three corners (setup +0.371 ns at slow, hold +0.188 ns slow
and +0.047 ns fast, insertion 3.575 ns and skew 0.283 ns at slow) and the
withdrawn macro in 92 files. The bench's twelve runs took 69 s at the top
and 70 s at the partition, beside the layout checks.

CI (``.ci/run`` in a clean clone of ``d15b274`` with an empty home) passed
in 20 min 28 s, with the grade check, the model's tests, the watchers, the
wait test on the slowed copy and as its listed miss, the ``build_start``
proof and the command's function checks at both levels. ``make own-faults``
on the working build of the same layout caught all 28 planted faults, the
stale design entry of the grade check and the dropped spare of the hand-off
check among them, and missed none (11 min 45 s).

.. image:: img/r09_ncc_matcher_final.png
   :width: 480
   :alt: Routed top level of release 1.2 from the clean release run of d15b274

.. image:: img/r09_ncc_correlator_final.png
   :width: 240
   :alt: Routed partition of release 1.2 from the same run

Not run
-------

- The kit's extra DRC rules on release 1.2's top: a release leaves them out
  over 10,000 cells, and the recording stopped before they ended; they ran
  clean on release 1.2's partition in its recorded sign-off.
- A metal-only change with the spares: none was needed, so none was routed.
- A count of mutants by the main bench alone before layout: the grade
  changed no RTL, so none was due (review row G4).
- The flow's own IR drop analysis (``make ir``) at 7.5 ns; sign-off's drop
  is given above.
- Carried from 1.1: gate-level simulation with delays, ``ring_clk``
  insertion through the hierarchy, a proof of the partition's
  ``cmd_start_q`` survivor and a negative-score case for the divider.
