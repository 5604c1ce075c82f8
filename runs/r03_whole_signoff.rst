r03: first whole sign-off runs at both levels
=============================================

The layouts of r02 were put through a whole ``signoff run`` at each level,
the partition first. The project's own checks ran on the same layouts: scan
shift, the four-state run after reset, flat timing across the hierarchy and
the withdrawn macro.

Partition
---------

Every check passed except ``record``, which needs a run with ``--record``
to write ``runs/signoff.csv``::

    PASS  slack        setup/func/slow_1p08V_125C 0.94578 ns, u_bank.u_bank0.u_macro/A_DOUT[29] to u_bank.u_bank0.rdata[29]
    PASS  slack        hold/func/fast_1p32V_m40C 0.064201 ns, tpl_wr_data_q[55] to u_bank.u_bank1.u_macro/A_DIN[55]
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.075744 ns (at most 0.5)
    PASS  ir           drop/VDD 0.026417 % (at most 1)
    PASS  coverage     lines 100 %, branches 100 %
    PASS  mutants      27 of 30 caught, control 16 of 20
    PASS  lvs          compared 53352 instances, 14490 nets and 222 ports
    PASS  drc          ran 862 KLayout rules
    FAIL  record       runs/signoff.csv has no row for ncc_correlator

A rerun with ``--record`` wrote ``runs/signoff.csv``, and the run after it,
on the same GDS and RTL, signed the partition off::

    SIGNOFF PASS ncc_correlator: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The closest setup path is the SRAM read into its pin register: 6.77 ns from
the macro's clock to its output at the slow corner, 0.95 ns to spare.

Top
---

The first top run failed three items, each of the configuration and none of
the layout:

- ``crossings``: the ring node's synchronizers, the two reset synchronizers
  and the held data of both handshakes had no ``[[crossing]]`` entry. The
  entries now give each its scheme and reason, and the check passes 10 of 10
  items on the same netlist.
- ``equiv`` and ``rtl``: the partitions' scan inputs are fed from the top's
  scan ports in the RTL and from the top's chains in the layout. They are
  now held at 0 for the functional comparison, with the scan enables, and
  both checks pass (``rtl`` with 329 of 20,375 points, the integral unit's
  squarers, resting on 20,000 random cycles).
- ``levels`` and ``record`` wait for a recorded partition run and a
  recorded top run.

A second whole top run, with ``--record`` and the mended configuration,
passed every check, DRC included (2,731 s, the kit deck's extra rules
with it; density was not checked), and failed only because the pending
rows for ``levels`` and ``record`` no longer had anything under them::

    PASS  drc          3 of 3 items passed, 2731 s
    PASS  goals        1 of 1 items passed
    FAIL  levels       fail pending/*: nothing fails under the pending row ncc_matcher:levels: remove the row
    FAIL  record       fail pending/*: nothing fails under the pending row ncc_matcher:record: remove the row
    SIGNOFF FAIL ncc_matcher (not signed off): 29 passed; failed: levels, record

The rows are removed, and ``levels`` alone then passes. A whole top run
without them has not been made yet.

In the first top run the DRC did not finish. The kit deck's main tables (front end, back
end, wells) and four of its six groups of extra rules reported no marker;
the other two groups of extra rules, which run on one core, were still
running after 40 minutes when the run was stopped to make room for the
recorded partition run.

Other figures of the top run::

    PASS  slack        setup 0.198 ns func slow, hold 0.071 ns func fast
    PASS  clocks       skew 0.33 ns, latency 2.64 ns, slew 74 ps
    PASS  power        93.6 mW on the workload, typical corner
    PASS  ir           0.05 % per rail, fed from 213 and 212 bump points
    PASS  lvs          13 of 13 items
    PASS  mutants      27 of 30 caught, control 16 of 20

Project checks
--------------

=================== ===============================================================================
Check               Result
=================== ===============================================================================
scan shift          pass: partition chains of 1,204 flops; top chains of 1,930 to 1,934 and 137
flat timing         pass: setup +0.196 ns, hold +0.042 ns (fast), insertion 2.976 ns, skew 0.436 ns
withdrawn macro     pass on 106 files
four-state, RTL     pass: every output known in the 600 cycles after reset
four-state, netlist fail: ``scan_out[0]`` to ``scan_out[7]`` unknown after reset
=================== ===============================================================================

The last miss comes from the stitch: each partition chain ends on a data
register without reset (``roi_data_q[26]``, ``cmd_lanes_q[4]``), and the top
chains end in the partitions, so the scan outputs carry X in functional mode
until those registers are first loaded. The fix is to end each chain on a
register with a reset. It needs the partition rebuilt from the stitch and the
top from synthesis, so it goes into the next layout run and stands in
``signoff/pending`` until then.
