r05: lane checks, hand-off views and release 1.0
================================================

Three things changed after r04. The locked limits now hold both dies to the
outline fixed at RTL freeze and the top's cycles from idle to 40,000. The
testbench gained the lane checks (:doc:`../doc/verification`), an extra
bench that watches the lane clocks and the partitions' unload words. And
``make handoff`` now writes and checks the views of both levels, the top's
own abstract, timing models and supply netlist among them
(:doc:`../doc/integration`). No RTL, constraint or layout script changed,
and the routed DEF of both levels came out byte for byte equal to r04's.

Release 1.0 is commit ``4dc4c9f`` (tag ``v1.0``). From a clean checkout of
it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels, wrote the
hand-off, ran the sign-off command with ``--release`` on the partition and
then the top, and ran the project's own checks. It took 22.6 minutes on
8 threads. ``make handoff`` and ``make own-faults`` then ran on the same
build.

.. image:: img/r05_ncc_matcher_final.png
   :width: 480
   :alt: Routed top level of release 1.0

.. image:: img/r05_ncc_correlator_final.png
   :width: 240
   :alt: Routed partition of release 1.0

Sign-off
--------

::

    SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        die_area_um2 1.0763e+06 (at most 1.0763e+06)
    PASS  mutants      27 of 30 caught; control 16 of 20
    PASS  slack        setup/func/slow_1p08V_125C: 1.0277 ns; hold/func/fast_1p32V_m40C: 0.062 ns
    SIGNOFF PASS ncc_matcher: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  lock         0 of 2 locked files are missing or changed
    PASS  goals        bench_component_cycles 36983, bench_isolated_cycles 37538 (at most 40000); die_area_um2 8.6192e+06 (at most 8.6192e+06)
    PASS  slack        setup/func/slow_1p08V_125C: 0.36919 ns; hold/func/fast_1p32V_m40C: 0.082393 ns
    PASS  ir           drop/VDD 0.04725 %, drop/VSS 0.053667 % (at most 2)
    PASS  power        92.62 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  mutants      27 of 30 caught; control 17 of 20
    PASS  levels       build/signoff/ncc_correlator/report.json says PASS
    PASS  drc          3 of 3 items passed, 653 s
    PASS  lvs          13 of 13 items passed, 668 s

The clone stood beside the locked copies, so the lock check ran and passed
at both levels, where r04's clean clone could not run it. The outline goals
pass with little to spare: 1,076,278 against 1,076,300 um2 and 8,619,189
against 8,619,200 um2, because the outline is the one fixed at RTL freeze.

================== ================ ================
Figure             r04              r05 (release)
================== ================ ================
Setup, top, slow   +0.369 ns        +0.369 ns
Hold, top, fast    +0.082 ns        +0.082 ns
Setup, partition   +1.028 ns        +1.028 ns
Hold, partition    +0.062 ns        +0.062 ns
IR drop, top       0.054 %          0.054 %
Power, top         92.62 mW         92.62 mW
Top mutants        27/30, 17/20     27/30, 17/20 (main bench, as at a release)
Partition mutants  27/30, 16/20     27/30, 16/20 (main bench, as at a release)
Lock               not applicable   pass
Outline goals      --               pass at both levels
Hand-off check     --               pass, both levels
Run time           71 min           22.6 min
Twelve bench runs  36.8 s (busy)    29.3 s (idle, repeated after the run)
================== ================ ================

At a release the sign-off command leaves the kit's extra DRC rules out at
this size, which took the top's DRC from 3,274 s to 653 s. The r04 run,
which ran them, passed on the same routed DEF.

Project checks on the release build:

=================== =================================================================================
Check               Result
=================== =================================================================================
scan shift          pass: partition chains of 1,205 and 1,203 flops; top chains of 1,930 to 1,933 and 137
four-state          pass on the RTL and the routed netlists: 13 outputs known in the 600 cycles after reset
SRAM latency        pass: 2 cycles for 512 x 64, 256 x 64 and 256 x 48
flat timing         pass at all three corners: setup +0.370 ns (slow), hold +0.009 ns (fast); insertion 3.374, 2.091 and 1.361 ns; skew 0.429, 0.268 and 0.167 ns
withdrawn macro     pass on 91 files
hand-off            pass: six kinds of view for both levels (``build/handoff/check.txt``)
planted faults      18 caught of 18 (``make own-faults``), 10 of them on the hand-off check
=================== =================================================================================

Lane checks and mutants
-----------------------

The extra bench counts for the mutant check but not at a release, so it was
judged on the working tree with ``signoff run --only coverage,mutants`` at
each level, on the same draws as r04:

========= ====================== ============================== ========================
Level     Main bench (release)   Main bench and lane checks     Survivors left
========= ====================== ============================== ========================
top       27 of 30, 17 of 20     29 of 30, 18 of 20             draws 10, 101, 104
partition 27 of 30, 16 of 20     28 of 30, 19 of 20             draws 3, 19, 99
========= ====================== ============================== ========================

::

    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    pass all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The lane gate enables stuck at 1, the lane gate on the inverted clock,
bit 5 of lane 13's holding register, ``product_valid`` stuck at 1 and the
pass lane mask never loaded are caught. The six survivors change no port,
unload word or lane clock, and stay listed with their reasons in
:doc:`../doc/verification`. A copy of the lane checks without the
partition bind failed its run (``no partition is watched``), as it must.

Hand-off
--------

``make handoff`` writes ``build/handoff/ncc_correlator`` and
``build/handoff/ncc_matcher`` and holds them to ``scripts/check_handoff.py``.
The top's timing models were timed against the routed top on the arcs of
each interface, with propagated clocks, the project's derates and a 20 fF
load. The slack columns are absolute figures of these plain budgets, not of
the sign-off constraints, whose budgets follow the clock tree.

====== =========================== ===== ========= ========= ==========
Corner Arc                         Check Routed    Model     Difference
====== =========================== ===== ========= ========= ==========
slow   stream in to registers      setup  5.4711    5.4711    0.0000
slow   stream in to registers      hold  -2.2503   -2.2503    0.0000
slow   m_axis_tready to registers  setup  5.1239    5.1239    0.0000
slow   m_axis_tready to registers  hold  -2.3979   -2.3979    0.0000
slow   registers to results        setup -0.1764   -0.1803   -0.0039
slow   registers to results        hold   3.5938    3.5938    0.0000
slow   registers to s_axis_tready  setup  0.7712    0.7668   -0.0044
slow   ring in to registers        setup 16.8950   16.8941   -0.0009
slow   ring in to registers        hold  -0.0578   -0.0578    0.0000
slow   registers to ring out       setup 18.9248   18.9240   -0.0008
fast   registers to results        setup  3.0061    3.0058   -0.0003
fast   ring in to registers        setup 18.8207   18.8194   -0.0013
====== =========================== ===== ========= ========= ==========

The other arcs at both corners agree within 0.5 ps
(``build/handoff/model_compare.txt``). The first comparison, without the
derate in the model's session, read the clock-to-output arcs 0.22 ns short
at the slow corner: the models' output arcs carry no cell derate, so the
chip's timing must apply its own.

Not run
-------

- The kit's extra DRC rules in the release run (they passed in r04 on the
  same routed DEF).
- ``ring_clk`` insertion in flat timing.
- Gate-level simulation with delays.
- The lane checks at a release and in the gate-level runs, which the
  sign-off command does not give an extra bench.
