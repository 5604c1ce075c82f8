r12: release run of the hand-off state of release 1.4
=====================================================

Release 1.4 stays ``69afe57``. Since then the project has shortened its
README, retired the pin-grid checks, written ``ring_clk``'s tree figures
into the integration notes, added the clock paths of the earliest and the
latest register to flat timing's report, and run CI's steps side by side.
No RTL, constraint, layout script or limit changed. This run repeats the
release run on ``1114d96``, the commit that holds all of that, to show that
the repository as handed on still signs off.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of
``1114d96`` on an empty build folder, on 8 threads, with nothing else on the
machine, in 92 min 35 s. It rebuilt the partition once, 1.2's top, the
change of 1.3 and the compact top, and ended::

   SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ncc_matcher: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ncc_matcher_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ncc_matcher_compact: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at every level (16 of 16, then 17 of 17 items at
each top), so every recorded figure equals r11's. Every other figure of the
four reports equals r11's as well, except the bench's own time and one
mutant count:

============================== ============== ============== ==============================================
Figure                         r11            r12            Why
============================== ============== ============== ==============================================
Bench wall time on the RTL     59.5 to 87.7 s 57.1 to 88.1 s not recorded; it follows the machine's speed
Mutants, changed top           27 of 30       26 of 30       mutant 20 set aside in r11, a survivor in r12
============================== ============== ============== ==============================================

Mutant 20 is the decimator line gate's enable stuck on
(``ncc_decimator.sv:47``), which the sign-off command sets aside only when
its analysis of the gated registers finishes within its time. That
happened in r11 on the changed and the compact top, and in r12 on the
compact top alone, so the changed top caught 26 of 30, as in r10, where
the bar is 26. The control count stays 17 of 20 on every top.

Every project check in the run passed: the grade check, scan shift, the
four-state check, the SRAM read latency, the normalizer bench, the pace
checks, the ``build_start`` proof, flat timing at three corners and the
withdrawn macro on 1.2's levels; 1.2's base-layer digest
(``base-digest: PASS``), the changed layers (``layer-diff: PASS (7 layers
changed, all allowed)``), the error counter's proof and the patched
model's tests; and on the compact top flat timing, scan shift through its
nine chains, the four-state check, the withdrawn macro (27 files), the
flow's drop (0.700 % and 0.744 %) and the floorplan check of its level. The
pin-grid checks no longer run. The DRC of each configuration ran the kit's
main deck and passed, and each DRC log names ``metal1_pin_Offgrid`` among
the rules that it ran.

``make handoff`` on the same build passed in 1 min 38 s, with the model
comparison within 0.01 ns (``model-compare: PASS``).
``make own-faults`` then caught all 79 planted faults and missed none
(20 min 31 s), two fewer than r11 since the pin-grid faults went with their
checks.

The compact top's routed layout, drawn by the build, is the same as r11's
pixel for pixel:

.. image:: img/r11_ncc_matcher_compact_final.png
   :width: 640
   :alt: Routed compact top, the same in r11 and r12

Clock figures
-------------

Flat timing now writes the clock path of the earliest and the latest
register. For the compact top at the slow corner they are partition 3's
``tpl_wr_addr_q[8]`` and region macro 1's read register ``rdata[27]``, as
in r11, and the paths show the cause that the floorplan document gives.
Late arrivals along them:

================================ ======= =================================
Point                            Late    Path
================================ ======= =================================
``clkbuf_0_clk`` output          0.229   both (16x)
``u_corr3`` second lag buffer    1.126   after four tree buffers
``u_corr3/tpl_wr_addr_q[8]``     2.928   the partition's own tree and gate
``rdata[27]`` register's clock   3.372   after fifteen tree buffers
================================ ======= =================================

``ring_clk``'s mean arrival and largest distance from the mean, taken from
the clock check of each top, equal r11's at every corner (the integration
notes give them).

CI
--

CI now starts the partition's function run beside a prelude of synthesis
and placement at 8 threads, then runs the top's and the changed top's
function runs and a lane of single-thread checks beside it (7, 5 and 5
cores for the sign-off runs). In a clean clone of ``1114d96`` with an empty
home, on an idle machine right after this run, it passed in 14 min 28 s
(868 s of steps), against 27 min 27 s for r11's CI with its steps one after
another. The partition's function run set the time (867 s); the top's took
746 s and the changed top's 776 s. The mean load was 13.5 on 15 cores.
CI of ``114c494``, which adds this record, passed in 13 min 52 s (832 s of
steps, the partition's run 830 s, mean load 13.0).

The machine's speed varies between runs. Earlier the same evening the
sign-off runs in CI took up to 40 % longer in the arrangements that the
verification document lists, and this release run took 92 min 35 s where
r11's took 80 min 14 s, with the partition's bench at 79.4 s against
70.4 s.

What was not run
----------------

- The kit's density rules, which no configuration asks for.
- Gate-level simulation with delays.
- The kit's extra DRC rules, which r11 ran on the changed and the compact
  top outside a release, on layouts with the same figures.
