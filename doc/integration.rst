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
spare cells           ``LEVEL.spares.txt``                      every spare cell with its cell and place (see below)
===================== ========================================= ==============================================================

Grade
~~~~~

Release 1.2 is the 133 MHz grade: ``clk`` at 7.5 ns in the functional mode
(``constraints/grade.sdc``), against the specification's ceiling of
8.333 ns. The functional constraints, the timing models and the parasitics
of both levels are those of that period; the shift mode stays at 40 ns and
``ring_clk`` at 40 ns. Release 1.1 is the 120 MHz grade of the same block,
with the same pins, outline, memories and function.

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

``clk`` runs at 133 MHz (7.5 ns) in release 1.2 and at 120 MHz in release
1.1, and ``ring_clk`` at 25 MHz, with no phase relation.
Every register, SRAM and partition flop is clocked from the ``clk`` pin
through the matcher's own trees. The specification holds the insertion delay
of ``clk`` at every register, through the hierarchy, to at most 5.1 ns and
the skew to at most 0.7 ns, so that the chip can balance its other sinks to
the matcher. Flat timing of the linked levels of release 1.5's 1.2-outline
top (run r13) gave, against 3.575, 2.228 and 1.481 ns of insertion and
0.283, 0.179 and 0.137 ns of skew in release 1.2 (r09):

======= =============== ======
Corner  Insertion, max  Skew
======= =============== ======
slow    3.284 ns        0.423 ns
typical 2.071 ns        0.249 ns
fast    1.393 ns        0.162 ns
======= =============== ======

Each partition's clock pin lags behind two buffers at the pin, so that the
partitions' registers, which the tree builder would otherwise balance by the
longest clock path of their model, arrive with the top's.

Only the top has ``ring_clk`` registers (137, all on scan chain 8), so
sign-off's clock check of each top measures every one of them. It gives the
mean arrival of each clock at the top's own registers, and the largest
distance of any register's arrival from that mean. In shift mode every
register is reached from a port through its chain, so the distance there
covers all 4,615 ``clk`` and all 137 ``ring_clk`` registers of the top. The
figures below come from the sign-off runs of the release build of r13.
At the slow corner every ``ring_clk`` register of every top is clocked
between 0.72 and 0.82 ns after the pin.

============ ======= ============ ========== ============ ==========
Top          Corner  ``clk``                 ``ring_clk``
------------ ------- ----------------------- -----------------------
..                   Mean arrival Largest    Mean arrival Largest
                                  distance                distance
============ ======= ============ ========== ============ ==========
1.2          slow    2.883 ns     0.195 ns   0.799 ns     0.020 ns
1.2          typical 1.824 ns     0.119 ns   0.510 ns     0.007 ns
1.2          fast    1.228 ns     0.074 ns   0.348 ns     0.003 ns
1.3, changed slow    2.883 ns     0.195 ns   0.799 ns     0.020 ns
1.3, changed typical 1.824 ns     0.119 ns   0.510 ns     0.007 ns
1.3, changed fast    1.228 ns     0.074 ns   0.348 ns     0.003 ns
1.4, compact slow    2.895 ns     0.179 ns   0.734 ns     0.013 ns
1.4, compact typical 1.796 ns     0.134 ns   0.463 ns     0.007 ns
1.4, compact fast    1.178 ns     0.108 ns   0.309 ns     0.005 ns
============ ======= ============ ========== ============ ==========

These ``clk`` figures leave out the partitions' registers, which the flat
timing above takes in. ``ring_clk`` needs no such run, since no partition
register is on it.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must stay low for at least
160 ns at any ``clk`` period (4 ``ring_clk`` cycles), with its clock
running. In function the way from each reset pin to its synchronizer is
held to one ``clk`` period.

Scan
----

In scan test ``test_mode`` is 1 throughout, and each domain's reset then
follows its own pin past the synchronizer. ``scan_en`` opens every clock
gate, so with ``scan_en`` at 1 the nine chains shift at up to 25 MHz, the
tester driving both clocks in phase and holding ``rst_n`` and ``ring_rst_n``
high. In a capture (``scan_en`` at 0) every gate follows its functional
enable, and a reset pin pulled low clears the flops of its domain. The test
mode's constraints time both reset pins, like ``scan_en``, as inputs of their
clocks at 20 ns of the 40 ns period, recovery and removal included. Each of chains 0 to 7 runs through one eighth
of the top's ``clk`` flops and then through one partition chain (partition
``k / 2``, chain ``k % 2``). Chain 8 runs on ``ring_clk``. Every chain that
leaves by a port ends on a flop whose value is known from reset on, so
``scan_out`` is known in normal operation too.

======= ============ ===============================================================================
Chain   Clock        Flops (run r13, ``make scan-shift``)
======= ============ ===============================================================================
0 to 7  ``clk``      1,780 to 1,784 each: 576 to 580 at the top, then 1,204 in a partition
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

========= ====== ================================= ================================= ===================================
Level     Limit  Sign-off, typical, workload (r13) Sign-off, typical, workload (r06) Flow, slow corner, default activity (r06)
========= ====== ================================= ================================= ===================================
Partition 1.0 %  0.035 %                           0.025 %                           0.17 % VDD, 0.19 % VSS
Top       2.0 %  0.043 %                           0.037 %                           0.49 % VDD, 0.69 % VSS
========= ====== ================================= ================================= ===================================

Sign-off gives 82.3 mW for the 1.2-outline top with the four partitions
during the workload at 7.5 ns, at the typical corner (run r13; release 1.1
drew 72.3 mW at 8.333 ns, release 1.0 92.6 mW). The partitions take
58.8 mW of it (14.7 mW each) and the top 23.4 mW, of which 5.2 mW is in
its SRAMs. The spare cells' flops are clocked and drew 0.37 mW in r09.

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

At 7.5 ns a 512 x 64 read leaves about 0.7 ns for the wire, the pin
register's enable mux and setup, the uncertainty and the clock. Each SRAM
is therefore clocked ahead of the registers of its wrapper by its lead,
built by giving the SRAM a buffer of its own on a tree net nearer the root,
not by delaying the registers; where a read kept less than 0.3 ns of slack
after the tree the flow moved it up. The read registers of the 512 x 64 and
256 x 64 macros stand at their data pins. The lead takes the same time off
the macro's input side, which the table gives as well. From flat timing of
the release layout at the slow corner (``make flat-timing``; lead against
the mean arrival of the wrapper's registers, midway between early and late):

=============================== ======== ====== =============== =========== ========== ===========
Memory                          Macro    Copies Clock to output Lead        Read slack Input setup
=============================== ======== ====== =============== =========== ========== ===========
template banks (each partition) 512 x 64 8      6.78 ns         0.54-0.55   0.47-0.49  3.72-3.97
region buffer, full resolution  512 x 64 2      6.78 ns         0.41-0.47   0.37-0.40  3.96-4.86
region buffer, half resolution  256 x 64 1      5.54 ns         0.14        0.48       5.41
integral image banks            256 x 48 4      5.59-5.64 ns    0.21-0.32   0.40-1.28  1.36-2.52
=============================== ======== ====== =============== =========== ========== ===========

Leads, read and input slack are in ns. At the fast corner the leads are
0.06 to 0.22 ns and every read has at least 4.7 ns of slack. Release 1.1, at 8.333 ns, read 0.543 ns at the region
buffer's second macro on the top's own timing.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, placed after global
placement and before the clock tree (``flow/scripts/spares.tcl``) and kept
by every later stage. The groups stand on a regular grid over the level's
standard-cell area: the rows of the 50 um tiles that global placement filled
to at least 15 % with cells, so that no group waits in an empty stretch of
rows far from any logic, and at least 35 um from a macro, a partition and
the core's edge, so none lies in a channel or under a macro. A group holds
one each of ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``,
``inv_1``, ``mux2_1``, ``xor2_1``, ``buf_1`` and the reset flop
``sdfrbpq_1``, with every input on a tie cell and every output open: three
``sg13g2_tielo`` and one ``sg13g2_tiehi`` a group, none driving more than
the cells' fanout limit of 8 inputs. The flop's reset is held inactive by
the tie-high cell, and its clock is ``clk`` through the level's own tree, so
its arrival counts in the skew; it is on no scan chain.

========= ====== ===== ======== ==========================================
Level     Groups Cells Pitch    Area
========= ====== ===== ======== ==========================================
Partition 29     377   124.1 um 4,946 um2, 1.02 % of 484,407 um2 of rows
Top       64     832   117.5 um 10,915 um2, 1.04 % of 1,047,113 um2 of rows
========= ====== ===== ======== ==========================================

Every spare cell's name starts with ``spare_``, then its group (``g1``,
``g2``, ...) and its cell: ``spare_g7_xor2_1``, ``spare_g7_tie_lo0``. The
tie nets are ``spare_gN_tie_loK_net`` and ``spare_gN_tie_hi0_net``. The file
``LEVEL.spares.txt`` of the hand-off lists each spare cell with its cell and
the lower left corner of its place in um; the hand-off check compares it
with the netlist and fails on a spare that either lacks. The gates and ties
are placed FIXED and kept from repair; the cell tables count them apart.

Release 1.3: metal revision of 1.2
----------------------------------

Release 1.3 changes one rule of the top, in metal only: ERRORS stops at
0xFFFF instead of wrapping (:doc:`interface` as patched by
``eco/doc.patch``). Its base layers are those of the 1.2-outline top of the
same release, release 1.2's in 1.3 and release 1.5's since, so the chip
keeps that top's base masks and takes new masks for Metal1 to Metal4 and
Via1 to Via3 alone. The partition is that top's, unchanged; so are the
pins, the outline, the memories, the clock tree, the grid on Metal5 and the
top metals, and every timing and cycle figure but those of the counter's
own paths.

Each D pin of the error counter now takes its sum ORed with a wrap signal,
which is set when bit 15 of the count is set and that of the sum is clear.
The gates are spare cells of five groups near the ring node (g64, g60,
g61, g47 and g65 in release 1.5), wired on Metal2 to Metal4 with every
other net left as the start routed it. The hand-off, in
``build/handoff_eco``, holds the partition's views and the changed top's
views, whose ``ncc_matcher.spares.txt``
marks each used spare with ``used`` and the pins and nets that it now has.
The spares left for later changes are in the table below.

========= ===== ===== ===== ===== ===== ===== ===== ===== =======
Level     nand2 nor2  and2  or2   inv   mux2  xor2  buf   sdfrbpq
========= ===== ===== ===== ===== ===== ===== ===== ===== =======
Top, 1.5  65    61    65    63    61    62    62    61    66
========= ===== ===== ===== ===== ===== ===== ===== ===== =======


Release 1.4: compact top
------------------------

Release 1.4 is the same block in a lower outline, for a slot as wide as the
partition row but shorter: 3,590.88 x 1,946.70 um (6.99 mm2) where 1.2 and
1.3 take 3,590.88 x 2,400.30 um (8.62 mm2). It carries 1.3's function, so
ERRORS stops at 0xFFFF, in its own gates rather than in spare cells. The
partition and its views are those of 1.2 and 1.3, from the same build.
The ports, clocks, modes, scan chains, memories, grade (``clk`` at 7.5 ns)
and timing budgets are 1.2's, and so are the pin sides and their order.

========= ======= ============================================================
Edge      Layer   Place in the compact outline
========= ======= ============================================================
north     Metal4  at the same shares of the die's width as in 1.2
west      Metal3  ``s_axis_*``, from 1,543 to 1,682 um, beside the strip
east      Metal3  ``m_axis_*``, from 1,472 to 1,610 um, beside the strip
========= ======= ============================================================

The side pins stand only beside the strip above the partitions (above
1,251.18 um), which is 695.52 um to the die's north edge. The supply is fed
as before from an area array at a pitch of 140 um on the top's TopMetal2
straps, now 163 VDD and 162 VSS bumps; the places are those of
``signoff/ncc_matcher_compact.toml``. The compact top's hand-off, in
``build/handoff_compact``, holds the partition's views and the compact top's
GDS, abstract, timing models at three corners, routed netlists with and
without supplies, parasitics at three corners, stand-alone constraints,
spare list, and ``ncc_matcher.sram_latency.txt`` with the read latency of
each SRAM wrapper size on the kit's models (2 cycles for all three). The
figures below are those of the recorded sign-off of the compact top and
its flat timing in run r13, beside those of the changed top of the same
build.

============================================ ================== ==================
Figure                                       Compact top        Changed top
============================================ ================== ==================
clk setup, slow corner, top                  +0.133 ns          +0.249 ns
clk hold, fast corner, top                   +0.050 ns          +0.101 ns
Flat hold, slow and fast                     +0.233, +0.050 ns  +0.158, +0.043 ns
clk insertion through the hierarchy, slow    3.228 ns           3.284 ns
clk skew through the hierarchy, slow         0.322 ns           0.423 ns
Power, workload, typical                     82.28 mW           82.29 mW
Static IR drop, VDD and VSS                  0.047 %, 0.080 %   0.037 %, 0.043 %
Signal wire                                  2.85 m             2.90 m
Spare cells at the top                       793 in 61 groups   858 in 66 groups
============================================ ================== ==================

Through the hierarchy the compact top's earliest register at the slow
corner is the sequencer's ``run[27]`` (2.752 ns) and its latest a read
register of region macro 1 (3.074 ns). Both figures stay within the
specification's limits.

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
- No timing with delays was simulated on the netlists. The gate-level runs
  of the testbench are zero-delay.
