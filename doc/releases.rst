Releases
========

The matcher has been released in two grades of the same block, 120 MHz
(release 1.1) and 133 MHz (release 1.2), and in two derivatives of the
133 MHz grade: a metal revision (release 1.3) and a top laid out again in a
lower outline (release 1.4). Release 1.5 lays out all of them again with
clock gates and resets that scan test can observe. Every release is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of its commit. That rebuilds
every level to GDS, writes the hand-off, runs the sign-off command on the
partition and then on each top, and runs the project's own checks
(:doc:`verification`). A configuration is signed off only by ``SIGNOFF
PASS``. The figures of each release are those of its run record in
``runs/``. In every release the 1024 x 64 macro of the first plan is
withdrawn, and every memory is built from 512 x 64, 256 x 64 and 256 x 48
macros (:doc:`specification`).

Release 1.0
-----------

Release 1.0 is ``4dc4c9f`` (tag ``v1.0``), at 120 MHz (``clk`` at
8.333 ns). Its release run (r05) took 22.6 minutes on 8 threads and gave
``SIGNOFF PASS`` with ``--release`` at both levels. The top was far over
its plan: 35,456 cells of its own after synthesis and 43,665 placed,
against 15,000 in the first estimate, and the matcher drew 92.62 mW in the
workload (r05), over the target of 87 mW.

Release 1.1
-----------

Release 1.1 keeps what the matcher computes and brings the top toward its
planned size. The normalizer takes a score every second cycle, template
words are taken one every four cycles, and the top's idle registers sit
behind clock gates. The partition did not change.

Three commits with the same RTL and layout were taken as candidates:

========= =========== === ==============================================================================================
Candidate Commit      Run Verdict with ``--release``
========= =========== === ==============================================================================================
first     ``ef366d5`` r06 partition ``SIGNOFF PASS``, the top's run did not finish
second    ``c2e243f`` r07 partition ``SIGNOFF PASS``, top ``SIGNOFF FAIL`` on the mutant bar alone (25 of 30 against 26)
release   ``40918be`` r08 ``SIGNOFF PASS`` at both levels
========= =========== === ==============================================================================================

Release 1.1 is ``40918be``. Its clean release run (r08) gave ``SIGNOFF
PASS`` with ``--release`` at both levels with nothing open, the project's
own checks passed, and ``make handoff`` passed on the same build. It
differs from the second candidate by one committed case,
``divider_low_bits``, which the top's ``cases`` run appends. With it the
locked main bench catches 26 of 30 mutants.

Release 1.2
-----------

Release 1.2 is the 133 MHz grade of the same block, with ``clk`` at 7.5 ns
(set in ``constraints/grade.sdc``). The pins, outline, partitions, memories,
RTL, testbench and cycle figures are those of release 1.1, and both layouts
gain spare cells for metal-only changes. Release 1.2 is ``d15b274``. Its
clean release run (r09) gave ``SIGNOFF PASS`` with ``--release`` at both
levels with nothing open, the project's own checks passed, and ``make
handoff`` passed on the same build. Release 1.1 (``40918be``) stays the
120 MHz release.

The figures below are release 1.2's, from r09, with release 1.1's (r06,
r08) beside them. The release run gave the same figures as the recorded
sign-off that went into ``runs/signoff.csv``.

======================================= ============================= ================================================ ============================ =================================================
Target                                  Limit                         Release 1.2 (r09)                                Release 1.1 (r06, r08)       Where
======================================= ============================= ================================================ ============================ =================================================
Grade, ``clk`` in func                  at most 8.333 ns              7.5 ns, 133.3 MHz                                8.333 ns, 120 MHz            ``constraints/grade.sdc``, sign-off ``period_ns``
Cycles per component, sustained         at most 40,000                37,047                                           37,047                       bench ``+test=workload``
Cycles per component, from idle         at most 40,000                37,607                                           37,607                       bench ``+test=workload``, goal
Throughput, sustained                   --                            277.9 us a component, 3,599 components/s         308.7 us, 3,239 components/s cycles times the period
Die area, partition                     at most 1,076,300 um2         1,076,278 um2                                    1,076,278 um2                goal
Die area, top                           at most 8,619,200 um2         8,619,189 um2 (3,590.88 x 2,400.30 um)           the same                     goal
``clk`` setup, slow corner, func        0 or more                     +0.470 partition, +0.373 top, +0.371 flat        +1.028, +0.543, +0.543       sign-off, flat timing
``clk`` hold, slow and fast             0 or more                     +0.052 partition, +0.042 top, +0.047 flat (fast) +0.062, +0.059, +0.062       sign-off, flat timing
Scan shift at 25 MHz, setup             0 or more                     +11.11 partition, +7.01 top                      +11.96, +7.90                sign-off
``clk`` insertion through the hierarchy at most 5.1 ns                3.575 ns (slow), 2.228 (typical), 1.481 (fast)   3.349, 2.144, 1.456          flat timing
``clk`` skew through the hierarchy      at most 0.7 ns                0.283 ns (slow), 0.179 (typical), 0.137 (fast)   0.361, 0.270, 0.208          flat timing
Static IR drop per rail                 1.0% partition, 2.0% top      0.036% partition, 0.043% top                     0.025%, 0.037%               sign-off
Power, workload, typical                at most 87 mW                 82.67 mW (top with four partitions)              72.35 mW (92.62 in 1.0)      sign-off
SRAM read latency                       2 cycles                      2 cycles, every wrapper size                     the same                     ``make sram-latency``
Mutants, top, main bench                26 of 30, 14 of 20 in control 26 of 30, 17 of 20                               26 of 30, 17 of 20 (r08)     sign-off
Starting utilization, partition         52%                           51.7% in the held outline                        51.9% (r01)                  floorplan check
Channels between partitions             at most 40 um                 40.0 um                                          40.0 um                      floorplan check
Withdrawn macro in any netlist          none                          none                                             none in 92 built files       ``make withdrawn``
DRC, LVS                                clean                         clean at both levels                             clean at both levels         sign-off
======================================= ============================= ================================================ ============================ =================================================

Cell counts, with the compact top of release 1.4 beside 1.2's top. The
routed counts leave the spare cells out.

============================ ============ ============= =============== ========== ========== ==========
Cells                        First plan   Target        1.2 synthesized 1.2 routed 1.2 spares 1.1 routed
============================ ============ ============= =============== ========== ========== ==========
Partition (``LANES`` = 16)   16,500       --            11,399          13,830     377        14,112
Top, own                     15,000       33,000 routed 22,801          30,307     832        30,093
Top, own, compact top of 1.4 15,000       33,000 routed 22,699          30,495     819        --
Whole matcher                about 81,000 90,000 routed 68,397          85,627     2,340      86,541
============================ ============ ============= =============== ========== ========== ==========

Release 1.3
-----------

Release 1.3 is ``0a4dd9b``, a metal revision of release 1.2 on 1.2's base
layers. ERRORS stops at 0xFFFF until ``rst_n`` instead of wrapping. The RTL,
bench and document changes are patches in ``eco/``, and the layout change
is a scripted stage on 1.2's routed top (``flow/scripts/eco_*.tcl``). It
connects 28 spare cells of five groups at the error counter's D pins and
routes the 56 changed nets on Metal2 to Metal4, with every other wire held.
The new masks are Metal1 to Metal4 and Via1 to Via3.

The clean release run (r10) rebuilt release 1.2 and checked its base layers
against a digest of 1.2's release GDS. It gave ``SIGNOFF PASS`` with
``--release`` for the partition, the top and the changed top
(``signoff/ncc_matcher_eco.toml``). Its ``[frozen]`` table and goals hold
that no cell is added, removed, moved or resized, that at most the patch's
56 nets are rerouted, and that Metal5 and up and every base layer stay
unchanged. The project's own checks passed, and ``make handoff`` passed on
the same build.

====================================================== ====================== =================================================================== ==============================
Target                                                 Limit                  Release 1.3, changed top (r10)                                      Release 1.2 top (r09)
====================================================== ====================== =================================================================== ==============================
``clk`` setup, slow corner, func                       0 or more              +0.314 top (the new logic's worst), +0.314 flat                     +0.373, +0.371 flat
``clk`` hold, slow and fast                            0 or more              +0.042 top, +0.188 and +0.047 flat (+0.99 and +0.35 at the counter) +0.042, +0.188 and +0.047 flat
``clk`` insertion and skew through the hierarchy, slow 5.1 ns, 0.7 ns         3.576 ns, 0.275 ns                                                  3.575 ns, 0.283 ns
Power, workload, typical                               at most 87 mW          82.67 mW                                                            82.67 mW
Static IR drop, VDD and VSS                            2.0%                   0.043%, 0.038%                                                      the same
Cells added, removed, moved, resized                   0                      0, 0, 0, 0                                                          --
Nets rerouted                                          at most the patch's 56 56                                                                  --
Mutants, top, main bench                               26 of 30, 14 of 20     26 of 30, 17 of 20                                                  26 of 30, 17 of 20
Cycles, sustained and from idle                        at most 40,000         37,047 and 37,607                                                   the same
====================================================== ====================== =================================================================== ==============================

After release 1.3, ``signoff/pending`` held one row on the DRC of the
changed top with the kit's extra rules, as a fault of the sign-off command.
Run r11 found that it came from the order of the runs and removed it
(:doc:`verification`, Listed weaknesses).

Release 1.4
-----------

Release 1.4 is a compact derivative of release 1.3, for a slot as wide as
the partition row but shorter. The partition is the one that the same
build makes for 1.2 and 1.3. The top (``signoff/ncc_matcher_compact.toml``,
built in ``build/ncc_matcher_compact`` with ``flow/ncc_matcher_compact.tcl``)
starts from the synthesis of the patched sources, so ERRORS stops at 0xFFFF
in its own gates. It keeps every port, clock, mode, chain and memory of 1.2
with the same pin sides and order, at 7.5 ns.

The outline is 511 rows, 3,590.88 x 1,946.70 um, in place of 1.2's
3,590.88 x 2,400.30 um. That is 6,990,366 um2 against the goal of at most
7,000,000 um2, and about 1.84:1 where the specification's outline is 1.5:1.
:doc:`floorplan` derives it.

Release 1.4 is ``69afe57``. Its clean release run (r11) rebuilt the
partition once, 1.2's top, 1.3's change and the compact top, and gave
``SIGNOFF PASS`` with ``--release`` for all four configurations with
nothing open, in 80 min 14 s. The project's own checks passed on every top,
and ``make handoff`` passed on the same build with the compact top's views
in ``build/handoff_compact/``. ``make own-faults`` on the release build
caught all 81 planted faults, the two of the pin grid checks among them,
which were retired after r11 (:doc:`verification`, Project checks). CI on
the release commit passed in 27 min 27 s.

====================================================== ================================== =============================================== ==============================
Target                                                 Limit                              Release 1.4, compact top (r11)                  Release 1.3, changed top (r10)
====================================================== ================================== =============================================== ==============================
Die area                                               at most 7,000,000 um2 (1.4's goal) 6,990,366 um2                                   8,619,189 um2
``clk`` setup, slow corner, func                       0 or more                          +0.177 top, +0.177 flat                         +0.314, +0.314 flat
``clk`` hold                                           0 or more                          +0.055 top, +0.234 and +0.052 flat (slow, fast) +0.042, +0.188 and +0.047 flat
``clk`` insertion and skew through the hierarchy, slow 5.1 ns, 0.7 ns                     3.372 ns, 0.423 ns                              3.576 ns, 0.275 ns
Power, workload, typical                               at most 87 mW                      82.71 mW                                        82.67 mW
Static IR drop, VDD and VSS                            2.0%                               0.052%, 0.040%                                  0.043%, 0.038%
Mutants, top, main bench                               26 of 30, 14 of 20                 27 of 30, 17 of 20                              26 of 30, 17 of 20
Cycles, sustained and from idle                        at most 40,000                     37,047 and 37,607                               the same
====================================================== ================================== =============================================== ==============================

Release 1.5
-----------

Release 1.5 is release 1.4's set of configurations laid out again, so that
scan capture observes the clock gates' enables and the reset paths. Every
gate takes ``scan_en`` as its test enable, and in test mode each domain's
reset follows its pin past the synchronizer (:doc:`specification`, Scan).
The partition, the 1.2-outline top and the compact top were laid out from
synthesis, with their outlines, floorplans and settings, and the change of
1.3 (ERRORS stops at 0xFFFF) was patched in spare cells on the new
1.2-outline top as before. The patch now reaches 600 um for its spares,
and the result outputs of the 1.2-outline top get delay cells for flat
hold at the fast corner (run r13).

Release 1.5 is ``7cf4e41``. Its clean release run (r13) rebuilt every
level and gave ``SIGNOFF PASS`` with ``--release`` for all four
configurations with nothing open, in 61 min 17 s. The project's own checks
passed on every top, the scan capture and reset tests among them.

=============================== ================== ================== ==================
Target                          Limit              Release 1.5 (r13)  Release 1.4 (r11)
=============================== ================== ================== ==================
Partition setup, hold           0 or more          +0.385, +0.075     +0.470, +0.052
1.2-outline top setup, hold     0 or more          +0.249, +0.101     +0.373, +0.042
Changed top setup, hold         0 or more          +0.249, +0.101     +0.314, +0.042
Compact top setup, hold         0 or more          +0.133, +0.050     +0.177, +0.055
Flat hold, compact, slow, fast  0 or more          +0.233, +0.050     +0.234, +0.052
Compact insertion, skew, flat   5.1 ns, 0.7 ns     3.228, 0.322 ns    3.372, 0.423 ns
Power, compact, workload        at most 87 mW      82.28 mW           82.71 mW
Static IR drop, compact         2.0%               0.047%, 0.080%     0.052%, 0.040%
Mutants, tops, main bench       26 of 30, 14 of 20 26 of 30, 17 of 20 26 or 27, 17
=============================== ================== ================== ==================
