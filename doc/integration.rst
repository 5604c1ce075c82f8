Integration notes
=================

These notes are for the chip team that places the matcher. The matcher is
delivered as a hardened top level, ``ncc_matcher``, with four copies of the
hardened correlator partition, ``ncc_correlator``, merged into it. The chip
places the top alone; the partition's views are handed off as well, since
the top's LEF and timing models describe it only at its pins. The ports,
formats and reset behaviour are in :doc:`interface`, the floorplan and grid
in :doc:`floorplan`.

Views
-----

``make handoff`` builds one folder per level under ``build/handoff`` from the
flow's routed databases, then checks both folders (``scripts/check_handoff.py``)
and compares the top's timing models with the routed top.

===================== ========================================= ==============================================================
View                  File in ``build/handoff/LEVEL/``          Notes
===================== ========================================= ==============================================================
layout                ``LEVEL.gds``                             the top's holds the four partitions, the SRAMs and the cells
abstract              ``LEVEL.lef``                             every pin with its layer, supply pins, obstructions
timing models         ``LEVEL_slow.lib``, ``_typ``, ``_fast``   one corner per session, with the scan arcs
routed netlist        ``LEVEL.v``                               the netlist that sign-off simulates and times
netlist with supplies ``LEVEL.pg.v``                            for the chip's LVS
parasitics            ``LEVEL_slow.spef``, ``_typ``, ``_fast``  the flow's extraction, scaled as sign-off scales it
constraints           ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   stand-alone, written by the timer from the routed layout
===================== ========================================= ==============================================================

The corners are those of the kit's libraries: slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C). The parasitics come from the same
extractor that sign-off runs, with the capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one, as sign-off does. Each timing model is
written in a session of its own with one corner loaded, so the fast model
carries the fast clock-to-output. The models are written from constraints
without a driving cell, so that no arc carries the delay of the chip's
driver. The constraints name the flop clock pins that the port budgets are
measured from (``-reference_pin``), so the budgets follow the routed clock
tree.

The top's models were compared with the routed top on the arcs of each
interface, both timed with propagated clocks, the project's derates and a
20 fF load (``make model-compare``, ``build/handoff/model_compare.txt``).
Every arc agrees within 4.4 ps at the slow and the fast corner (runs r05).

Pins
----

The top is 3,590.88 x 2,400.30 um and the partition 865.44 x 1,243.62 um.

========= ======= ==============================================================================
Edge      Layer   Top pins
========= ======= ==============================================================================
north     Metal4  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
                  ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
west      Metal3  ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
east      Metal3  ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
========= ======= ==============================================================================

Every partition pin is on its north edge, on Metal4, facing the top's logic.
Both abstracts block every layer that their level uses over the whole
outline, Metal1 to TopMetal1 in the partition and Metal1 to TopMetal2 at the
top, so the chip routes over the matcher on no layer.

Clock and reset
---------------

``clk`` runs at 120 MHz and ``ring_clk`` at 25 MHz, with no phase relation.
Every register, SRAM and partition flop is clocked from the ``clk`` pin
through the matcher's own trees. The specification holds the insertion delay
of ``clk`` at every register, through the hierarchy, to at most 5.1 ns and
the skew to at most 0.7 ns, so that the chip can balance its other sinks to
the matcher. Flat timing of the linked levels in run r06 gave:

======= =============== ======
Corner  Insertion, max  Skew
======= =============== ======
slow    3.349 ns        0.361 ns
typical 2.144 ns        0.270 ns
fast    1.456 ns        0.208 ns
======= =============== ======

Sign-off counts the top's own registers alone and gives a mean ``clk``
arrival of 3.05 ns at the slow corner in r06, and 0.88 ns for ``ring_clk``.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must stay low for at least
160 ns (20 ``clk`` cycles, 4 ``ring_clk`` cycles), with its clock running.
The way from each reset pin to its synchronizer is held to one ``clk``
period.

Scan
----

``test_mode`` at 1 opens every clock gate and holds every reset inactive.
With ``scan_en`` at 1 the nine chains shift at up to 25 MHz, the tester
driving both clocks in phase. Each of chains 0 to 7 runs through one eighth
of the top's ``clk`` flops and then through one partition chain (partition
``k / 2``, chain ``k % 2``). Chain 8 runs on ``ring_clk``. Every chain that
leaves by a port ends on a flop whose value is known from reset on, so
``scan_out`` is known in normal operation too.

======= ============ ===============================================================================
Chain   Clock        Flops (run r06, ``make scan-shift``)
======= ============ ===============================================================================
0 to 7  ``clk``      1,779 to 1,783 each: 574 to 580 at the top, then 1,203 or 1,205 in a partition
8       ``ring_clk`` 137
======= ============ ===============================================================================

In normal operation ``test_mode`` and ``scan_en`` must be held at 0 and
``scan_in`` may take any value.

Power
-----

The top's supply pins are its TopMetal2 straps, 5 um wide at a pitch of
60 um across the whole die, VDD and VSS alternating, where the chip's grid
must connect. The partition's supply pins are TopMetal1 straps, 4 um wide at
a pitch of 60 um, which the top's TopMetal2 straps cross.

The specification allows a static drop of 3 % per rail, shared as 1.0 %
inside the partition and 2.0 % at the top. Both figures assume the matcher
is fed from an area array of bumps at a pitch of 140 um over the whole die,
VDD and VSS alternating like a chessboard, each landing on the nearest
TopMetal2 strap of its net (213 feed points per rail, listed in the top's
sign-off configuration as ``power.sources``). A chip grid with fewer feed
points over the matcher must be checked again.

========= ====== ================================= ===================================
Level     Limit  Sign-off, typical, workload (r06) Flow, slow corner, default activity
========= ====== ================================= ===================================
Partition 1.0 %  0.025 %                           0.17 % VDD, 0.19 % VSS
Top       2.0 %  0.037 %                           0.49 % VDD, 0.69 % VSS
========= ====== ================================= ===================================

Sign-off gives 72.3 mW for the top with the four partitions during the
workload, at the typical corner (run r06; release 1.0 drew 92.6 mW). The
partitions take 52.1 mW of it (13.0 mW each) and the top 20.3 mW, of which
4.7 mW is in its SRAMs.

Memory read latency
-------------------

Every memory keeps the read latency of the withdrawn macro with its bank
select. Each SRAM wrapper returns its word two cycles after the read is
presented: the macro samples the request at the first edge and its pin
register captures the word at the second. ``make sram-latency`` measures this
on the kit's models for all three sizes (16 reads each, run r04). In the
partition a template pixel reaches the lane input register four cycles after
its address is registered (address register, macro, pin register, bank mux
and pixel select, broadcast register), as the partition's testbench measures.

At the slow corner the macros give their words as below, from flat timing
on the sign-off parasitics of run r04 (``make flat-timing``, slow corner).
The pin register takes each word with the slack given.

=============================== ======== ====== =============== ==========
Memory                          Macro    Copies Clock to output Read slack
=============================== ======== ====== =============== ==========
template banks (each partition) 512 x 64 8      6.77 ns         1.03 ns
region buffer, full resolution  512 x 64 2      6.78-6.82 ns    0.92 ns
region buffer, half resolution  256 x 64 1      5.56 ns         1.66 ns
integral image banks            256 x 48 4      5.61-5.66 ns    0.84 ns
=============================== ======== ====== =============== ==========

What the views leave out
------------------------

- The timing models hold no power and no noise data. Power comes from
  sign-off's run of the workload.
- The top's models and abstract see the partitions only through their own
  models, so paths inside a partition are timed in the partition's sign-off,
  not at the top. Flat timing of both netlists together (``make
  flat-timing``) covers the paths across the boundary.
- The constraints hold the port budgets of the specification and the
  derates of the project (5 % on cells and wires, early and late). The chip's
  own derates and uncertainties replace them.
- The timing models' clock-to-output arcs carry no derate, while their setup
  and hold arcs have the project's derates built in. The chip's timing must
  apply its cell derate to the models, as ``make model-compare`` does; left
  out, the top's clock-to-output arcs read 0.22 ns short at the slow corner.
- ``ring_clk`` insertion is not measured through the hierarchy, since only
  the top has ``ring_clk`` flops.
- No timing with delays was simulated on the netlists. The gate-level runs
  of the testbench are zero-delay.
