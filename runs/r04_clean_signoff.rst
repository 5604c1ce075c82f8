r04: chain ends, sign-off extraction in the flow, sign-off from a clean checkout
================================================================================

Three changes went into the layouts after r03, and ``make signoff`` was run
twice from a clean checkout, each time rebuilding both levels from the
committed files and running the sign-off command whole on the partition and
then the top, followed by the project's own checks.

.. image:: img/r04_ncc_matcher_final.png
   :width: 480
   :alt: Routed top level of r04

.. image:: img/r04_ncc_correlator_final.png
   :width: 240
   :alt: Routed partition of r04

Scan chain ends
---------------

In r03 the four-state run of the routed netlists left ``scan_out[0]`` to
``scan_out[7]`` unknown after reset, because each partition chain ended on a
data register without reset. The stitch now ends every chain that leaves by
a scan output on a flop whose value is known from reset on (see
:doc:`../doc/floorplan`). In the partition five flops qualify, the registered
valids of the inputs. Chain 0 borrows ``roi_first_q`` from chain 1's share,
259 um from its last flop, and chain 1 ends on ``cmd_start_q``::

    scan: 0 flops known after reset from their own state, 5 with ports
    scan: chain ends on roi_first_q$_DFF_PN0_, 259.2 um from the last flop
    scan: chain ends on cmd_start_q$_DFF_PN0_, 67.6 um from the last flop
    scan: chain 0 holds 1205 flops
    scan: chain 1 holds 1203 flops

The four-state run now passes on the routed netlists, and scan shift still
passes on every chain::

    xcheck scan_out[0]: known in all 600 cycles: PASS
    xcheck: PASS (13 outputs, 600 cycles after reset)
    scan-shift ncc_matcher: PASS (9 chains)

First clean run: the top misses by 2 ps
---------------------------------------

The first ``make signoff`` from a clean checkout (commit ``ea77822``) took
59 minutes. The partition signed off. The top failed three checks::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_corr1/score_data[27] 325.5 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.002164 ns (at least 0), u_sequencer.norm_st[10]$_DFF_P_/Q
         to u_normalizer.s1_stst_high[25]$_DFF_P_/D; 1 of 13030 endpoints miss
    fail setup_slack_ns: -0.002164, recorded as 0.19765 (within 0.167)
    SIGNOFF FAIL ncc_matcher (not signed off): 27 passed; failed: slack, electrical, record

Flat timing failed on the same path (-0.003 ns). The flow had read that
layout at +0.275 ns with no load over its limit. Timing the same database
on the sign-off run's parasitics gave the sign-off figure to 1 ps, so the
difference lay in the parasitics alone. Sign-off extracts with OpenROAD's
extractor and scales the capacitance by 1.12 at the slow corner and 0.88 at
the fast one (the ``*C_UNIT`` of its SPEF files). The flow had timed every
corner on the router's own extraction, unscaled. On the failing path the
launch clock arrived 0.28 ns later on sign-off's wires, and the partition
output net carried 0.33 pF against the flow's 0.30 pF.

Each routed checkpoint is now extracted as sign-off extracts it, one file a
corner, and the ECO, the final report and the partition's timing views read
those files. The ECO also mends ends with less than 50 ps of setup, since
the nets that it routes again are extracted only afterwards. The
partition's layout came out unchanged, and its views carried the scaled
wires to the top, whose tree was built again:

=========================== ========= ================= ===========
Top, slow setup and loads   Flow      Sign-off          Flat timing
=========================== ========= ================= ===========
before (``ea77822``)        +0.275 ns -0.002 ns, 3 pins -0.003 ns
after (``055405e``)         +0.370 ns +0.369 ns, none   +0.370 ns
=========================== ========= ================= ===========

The ECO found ``worst setup -0.152 ns, worst hold 0.083 ns, 6 slew, load or
fanout misses`` on the routed top and routed 40 nets again. Hold at the fast
corner reads +0.085 ns in the flow and +0.082 ns at sign-off. The recorded
timing figures of the top were renewed with ``--record`` on that group.

Second clean run
----------------

The second ``make signoff`` from a clean checkout (commit ``2e1d1e9``) also
ran the bench's twelve runs (:doc:`../doc/verification`).

It took 71 minutes, 55 of them in the top's run (its DRC alone 3,274 s),
and both levels signed off::

    SIGNOFF PASS ncc_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  slack        setup/func/slow_1p08V_125C: 0.36919 ns, u_sequencer.norm_st[3]$_DFF_P_/Q to u_normalizer.s1_stst_high[25]$_DFF_P_/D
    PASS  electrical   capacitance/func/slow_1p08V_125C: 0 pins over
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk: 0.095553 ns (at most 0.5); slew 82.9 ps (at most 150)
    PASS  ir           drop/VDD 0.04725 %, drop/VSS 0.053667 % (at most 2)
    PASS  power        92.62 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  mutants      27 of 30 caught; control 17 of 20
    PASS  coverage     lines 1420 of 1420, branches 598 of 598
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          13 of 13 items passed, 851 s
    PASS  drc          3 of 3 items passed, 3274 s
    SIGNOFF PASS ncc_matcher: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check needs the project's locked copies beside the checkout and
is not applicable in a clean clone; on the working tree it passes.

=================== =========== ============
Figure              Partition   Top
=================== =========== ============
Setup, slow         +1.028 ns   +0.369 ns
Hold, fast          +0.062 ns   +0.082 ns
Clock latency       1.817 ns    2.949 ns
Clock skew          0.114 ns    0.367 ns
Power, typical      13.76 mW    92.62 mW
IR drop, worst rail 0.025 %     0.054 %
Placed cells        14,112      43,665
Wire length         0.796 m     3.353 m
=================== =========== ============

Project checks of the second run:

=================== =================================================================================
Check               Result
=================== =================================================================================
scan shift          pass: partition chains of 1,205 and 1,203 flops; top chains of 1,930 to 1,933 and 137
four-state, RTL     pass: every output known in the 600 cycles after reset
four-state, netlist pass: every output known in the 600 cycles after reset
flat timing         pass at all three corners: setup +0.370 ns (slow), hold +0.009 ns (fast); insertion 3.374, 2.091 and 1.361 ns; skew 0.429, 0.268 and 0.167 ns
withdrawn macro     pass on 89 files
=================== =================================================================================

Flat hold at the fast corner (+0.009 ns) is thinner than the top's
sign-off figure (+0.082 ns). Its six worst ends are all first flops of top
chains, timed from ``scan_in`` with the port budget of the constraints,
and the worst of them reads +0.082 ns at sign-off. That budget
counts from the mean clock arrival at the registers, and the flat netlist
adds the partitions' own registers to that mean. On the worst end the
input delay counts from 1.087 ns in flat timing and from 1.161 ns at
sign-off, while the capturing clock edge (1.292 ns with uncertainty) and
the hold time are the same in both, which accounts for the whole 74 ps.

Added after this run and run on its layouts and parasitics: ``make
sram-latency`` passes with two cycles for each wrapper size, and flat timing
now lists each SRAM's clock to output and read slack (slow corner: 6.77 to
6.82 ns for 512 x 64, 5.56 ns for 256 x 64, 5.61 to 5.66 ns for 256 x 48;
worst read slack 0.84 ns, an integral bank). The integration notes carry
the table.

Not checked here: ``ring_clk`` insertion in flat timing, and gate-level
simulation with delays.
