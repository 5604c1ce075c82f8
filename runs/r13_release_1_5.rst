r13: release 1.5, scan-testable clock gates and resets
======================================================

Every clock gate took its test enable from ``test_mode``, which stays 1
through scan test, and each reset synchronizer forced its output inactive
in test mode. In a capture every gate was therefore open whatever its
enable, and neither reset pin did anything, so a gate enable or a reset
path stuck at one value gave a good die's response to every pattern. A
partition whose gate enable is stuck at 0 would pass test and never take a
template.

Fix
---

Every gate of the RTL now takes ``scan_en`` as its test enable, and the
layout's scan stage moves the 246 gates that synthesis infers in each
partition (2 at the top) from their tie to ``scan_en`` too. A gate is open
while the chains shift and follows its enable in a capture. In test mode
``ncc_reset_sync`` passes its input pin to its output, and its own flops
are reset by that pin alone, so ``rst_n`` and ``ring_rst_n`` clear their
domains in a capture. The partition loses its unused ``test_mode`` port.
In shift both reset pins are timed as inputs of their clocks at 20 ns, as
``scan_en`` is, which adds 877 timed endpoints at each top (27,978 against
27,101).

The capture and reset tests of ``make scan-shift`` show the fault on the
netlists of ``82fa964`` (placed and stitched) and its absence on the new
routed ones:

================================ =========================== ===========================
Test, top level                  ``82fa964``                 r13
================================ =========================== ===========================
gates seen closed in 4 captures  0 of 1,118 (all open by     1,065 of 1,118, 805 seen
                                 their test enable)          both ways
flops held behind a closed gate  0                           13,254
flops loaded through open gates  24,462                      11,105
``rst_n`` low in a capture       0 of 1,198 flops cleared    1,198 of 1,198
``ring_rst_n`` low in a capture  0 of 121 flops cleared      121 of 121
verdict                          FAIL                        PASS
================================ =========================== ===========================

The old partition alone fails the capture test too (all 263 gates open);
its reset test passes, since its ``rst_n`` pin drives its flops directly.

Layout
------

The partition and both tops were laid out again from synthesis, and the
changed top's ERRORS patch was made again on the new start. Every stage
met its targets except two, which the flow now mends.

The change's patch found only three spare groups within 450 um of the
error counter, which sits at 1512, 2162 um in the new layout, and 12 slots
for 16 bits. The reach is now 600 um (six groups). The first route found
the buffer of g36 and the or2 of g47 shut in by wiring, so both pins are
listed, and a slot is taken only where its group's wrap buffer is free
too. The patch uses 28 spares of five groups and changes 56 nets, and its
worst path ends at ``error_count[1]`` with +0.59 ns at the slow corner.
1.2's base digest no longer applies, since the start is no longer 1.2's
layout, so ``eco-start-digest`` left the sign-off. It runs at
``82fa964`` and before.

Flat timing of the 1.2-outline top then failed hold at the fast corner by
0.0004 ns, at ``m_axis_tdata[62]``. The result outputs' hold is referred
to the mean clock arrival, which over the whole matcher lies about 0.12 ns
later at the fast corner than over the top's own registers, so the top's
+0.12 ns at that port became nothing. An ECO hold margin of 100 ps did not
reach the port. The ECO stage now turns the port buffer of each result
output with less than 0.2 ns of hold at the top into
``sg13g2_dlygate4sd1_1`` (17 ports, 88 nets routed again), and flat hold
at the fast corner is +0.043 ns. The compact top keeps 1.4's ECO
margins without the delay cells, since its flat hold stays +0.050 ns.

============================== ========= ======== ========= ======== =====
Figure (setup slow, hold fast) r12 setup r12 hold r13 setup r13 hold Limit
============================== ========= ======== ========= ======== =====
Partition                      +0.470    +0.052   +0.385    +0.075   0
1.2-outline top                +0.373    +0.042   +0.249    +0.101   0
Changed top                    +0.314    +0.042   +0.249    +0.101   0
Compact top                    +0.177    +0.055   +0.133    +0.050   0
============================== ========= ======== ========= ======== =====

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of
``7cf4e41`` on an empty build folder, on 8 threads, in 61 min 17 s. It ended::

   SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ncc_matcher: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ncc_matcher_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ncc_matcher_compact: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at every level (16 of 16, then 17 of 17 at each
top). It compared the run with figures taken from sign-off runs of the
same sources in the working build, before the result outputs got their
delay cells, so the two tops with those cells differ within its
tolerance; ``runs/signoff.csv`` now holds r13's own figures
(``scripts/record_figures.py``). The partition and the compact top gave
the same figures in both builds to the last digit. The changed top's
frozen check passed with its goals (no cell added, moved, resized or
removed, 56 nets rerouted at most).

====================================== ============== ==============
Figure                                 r12            r13
====================================== ============== ==============
Timed endpoints, each top              27,101         27,978
Exceptions, partition                  3              1
Power, workload, typical, compact top  82.71 mW       82.28 mW
Static IR drop, compact top, VDD, VSS  0.052, 0.040 % 0.047, 0.080 %
Flat insertion and skew, compact, slow 3.372, 0.423   3.228, 0.322 ns
Flat hold, 1.2-outline top, fast       +0.047 (r09)   +0.043 ns
Mutants, main bench, partition         27 of 30       27 of 30
Mutants, main bench, each top          26 to 27 of 30 26 of 30
Control mutants, partition and tops    16, 17 of 20   16, 17 of 20
====================================== ============== ==============

The partition loses one case analysis in each mode with its ``test_mode``
port. The tops' survivors are the four of r12 (the integral build gate's
test enable, lane 1's gate enable in partition 2, the integral read
condition and the decimator line gate's enable); this time the sign-off
command set mutant 20 aside on none of the tops. The partition's are the
template pin register loaded after a write, bit 5 of lane 13's holding
register and ``cmd_start_q`` without reset.

Every project check of the run passed. The scan check gave, at the
partition and at each top::

   scan-shift ncc_correlator: PASS (2 chains, 4 capture patterns, resets rst_n)
   scan-shift ncc_matcher: PASS (9 chains, 4 capture patterns, resets rst_n and ring_rst_n)

and flat timing passed at three corners for every top. ``make handoff``
passed inside the run, and again alone on the same build in 63 s, with the
model comparison within 0.01 ns. A first try beside ``make pictures`` in
the same folder had stopped on a stamp that both wrote. ``make own-faults`` then caught all 80
planted faults and missed none (15 min 36 s): the capture test's
``gate_test_high`` and the reset test's ``reset_held`` are new, and the
base digest's ``move_cell`` left with its check.

CI (``scripts/ci.sh`` through ``.ci/run``) passed on ``a3f230f``, the commit
that adds this record, in a clean clone with an empty home in 12 min 24 s
(744 s of steps; the partition's function run 742 s, the top's 687 s, the
changed top's 702 s).

.. image:: img/r13_ncc_matcher_compact_final.png
   :width: 640
   :alt: Routed compact top of release 1.5

.. image:: img/r13_ncc_matcher_final.png
   :width: 640
   :alt: Routed 1.2-outline top of release 1.5

.. image:: img/r13_ncc_correlator_final.png
   :width: 320
   :alt: Routed partition of release 1.5

.. image:: img/r13_change.png
   :width: 640
   :alt: The changed top's spares and new wiring on the 1.2-outline top of release 1.5

What was not run
----------------

- The kit's density rules, which no configuration asks for.
- Gate-level simulation with delays. The scan tests run without delays,
  so recovery and removal of the reset pins in test mode rest on the shift
  mode's timing alone.
- The kit's extra DRC rules.
