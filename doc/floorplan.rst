Floorplan
=========

The matcher is laid out in two levels. Four copies of the correlator
partition (``u_corr0`` to ``u_corr3``) stand in a row along the south edge of
the die, and the top's own logic and its seven SRAMs fill a strip above them.
The partition is placed once, on its own, and the top sees it as a block
through its abstract and its timing models. Every size below is worked out by
the floorplan stage from the netlist of the run, and printed to
``build/LEVEL/floorplan.txt``; the figures quoted are those of the first runs
on the full RTL, at placement.

Partition
---------

Outline
~~~~~~~

The starting utilization of 52 % counts the standard cells and the two
template macros over the core. The cells are counted at the area of their
scan twins, since the swap to scan flops follows the floorplan, so the 52 %
holds once scan is in. The core is as wide as a template macro plus a side
channel on either side, and as tall as the utilization asks.

========================================= ====================
Item                                      Value
========================================= ====================
Cell area, flops as scan twins            245,924 um2
Template macros, 2 x 784.48 x 191.34 um   300,205 um2
Core area needed at 52 %                  1,050,248 um2
Core width, 784.48 + 2 x 36 um, in sites  856.80 um
Core height, 325 rows of 3.78 um          1,228.50 um
Die, with margins of whole sites and rows 865.44 x 1,243.62 um
========================================= ====================

The side channels are the only way between the lanes and the channel of the
banks: the macros block Metal1 to Metal4, and the partition routes no higher
than Metal5, whose tracks run east to west, so the write data and the
addresses must go round the upper bank.
With 20 um on each side the global route of the first placement was 1,539
tracks short, all of them upright beside the upper bank; with 36 um it is
short of 2 tracks.

Macros
~~~~~~

The two template macros lie unrotated across the south end, one above the
other and face to face. The lower one is mirrored (MX) so that its pins point
up, the upper one stands as drawn (R0) with its pins down, and 99.72 um
(100 um on the row grid) separate them. Bit i of both banks then lies at the
same x, so the pin registers, the bank mux and the pixel select fill the
channel, and only the pixel and the bank controls leave it at its ends. The
macros stay unrotated so that their supply pins run upright on Metal4 and the
horizontal Metal5 straps cross them. No rows lie within 6 um of a macro.

Pins
~~~~

Every port is on the north edge, on Metal4, facing the top's logic.

=============================== =========================================
Port                            Place on the north edge
=============================== =========================================
``clk``                         middle, 432.7 um from the west corner
``scan_in[0]``, ``scan_out[0]`` 1/8 and 3/8 of the width
``scan_in[1]``, ``scan_out[1]`` 5/8 and 7/8 of the width
all others                      by the pin placer, for the shortest wires
=============================== =========================================

Top
---

Outline
~~~~~~~

The partitions fix the width: four of 865.44 um with three plain channels of
40 um make a row of 3,581.76 um. The outline of 1.5:1 then gives the height,
and the strip above the partitions is what is left.

============================== ======================
Item                           Value
============================== ======================
Core width                     3,582.24 um
Die                            3,590.88 x 2,400.30 um
Strip above the partitions     1,149 um
Top cells, flops as scan twins 651,364 um2
Top SRAMs                      676,785 um2
Utilization of the strip       33 %
============================== ======================

The strip is less full than a partition, because the outline's aspect ratio
sets it rather than the top's own area. The channels between the partitions
carry no cells: placement is blocked there.

Macros
~~~~~~

======================= ===== ============================================= ===========
Memory                  Count Place                                         Orientation
======================= ===== ============================================= ===========
512x64, region buffer   2     side by side, 40 um apart, in the middle of   R0
                              the strip's south side, 150 um above the
                              partitions
256x64, half resolution 1     west end, at the same height                  R0
256x48, integral sums   4     two by two at the north-east corner, the rows lower MX,
                              60 um apart                                   upper R0
======================= ===== ============================================= ===========

The region macros face south, towards the partitions' ports, and the gap of
150 um below them holds the broadcast registers and the template write
registers. That gap carries the broadcast and write buses along the row of
partitions and the escape of the macros' pins. At 60 um a global route of
the placed top needed 357 % of the tracks at the region macros' pin edge; at
150 um the worst place needs 108 %, before any routing repair. The
integral macros face each other across their channel, so that the four reads
of a window meet in one place, with the normalizer, the top-4 list and the
result logic south of them.

Pins
~~~~

========================================== ===============================
Ports                                      Place
========================================== ===============================
``s_axis_*``                               west edge, by the stream input
``m_axis_*``                               east edge, by the result logic
``clk``                                    middle of the north edge
``ring_*``, ``rst_n``, ``ring_rst_n``,     north edge
``scan_en``, ``test_mode``
``scan_in[k]``, ``scan_out[k]``, k below 8 north edge, above partition k/2
``scan_in[8]``, ``scan_out[8]``            north edge, beside the middle
========================================== ===============================

Clocks
------

``clk`` enters in the middle of the top's north edge, so the tree's root is
central, and reaches each partition at the clock pin in the middle of that
partition's north edge. The farthest partition clock pin, of ``u_corr0`` or
``u_corr3``, lies 2.5 mm of wire from the root. ``ring_clk`` reaches only the
ring node and its synchronizers.

Inside a partition only the input registers run on ``clk`` itself. Everything
else runs on the partition clock behind ``u_gate``, and each lane has its own
gate below that. Synthesis turns the enables of eight or more register bits
into further gates of the same cell (246 in the partition, 2 at the top, where
the units' own 64 gates of the RTL cover the registers that idle). It
leaves the registers at the SRAM pins out, so that each SRAM and its pin
registers share one clock net and can hang on one leaf buffer, with the SRAM
no later than its registers. Every gate's test enable is ``scan_en``, for
the gates of the RTL and for those of synthesis alike, so the gates are open
while the chains shift and follow their enables in a capture. The tree itself, with its limits of 5.1 ns of insertion
and 0.7 ns of skew through the hierarchy, is built in the clock tree stage.

Clock tree
~~~~~~~~~~

The tree is built with the cells' fanout limit of 8 on every clock net,
leaves included, and a skew bound of 0.25 ns in the partition and 0.3 ns at
the top. Before the tree is built, each SRAM gets a leaf buffer of its own.
The SRAM's clock pin hangs on it directly, and its 65 pin registers (45 at
an integral macro) hang behind a second buffer, under which the tree fans
them out. The read path then shares its clock with the SRAM down to that
leaf, and the SRAM is clocked about 0.4 ns before its registers at the slow
corner. That adds to the read's 1.1 ns of slack, and it takes the same time
off the SRAM's input hold, which is 0.8 to 1.1 ns at the slow corner. The
hold repair after the tree (both corners, 0.1 ns of margin) needed 131
delay cells in a partition and 355 at the top, far below the 2,000 that
were budgeted for a tree that clocks the SRAMs with their registers.

The top's tree balances each partition's clock pin against the partition's
own latency, which its timing model takes from the routed partition. The
figures below are rising-edge arrivals at registers, midway between early
and late, on extracted wires of the first run to GDS (``final.arrivals.txt``
of each level). SRAM clock pins and clock gates are left out, since the
SRAMs are early on purpose. Through the hierarchy, a partition register's
arrival is its clock pin's arrival at the top plus its own in the partition.

===================================== ================ ================
Item                                  Slow corner      Fast corner
===================================== ================ ================
Partition registers, from its pin     1.548 to 1.694   0.654 to 0.729
Partition clock pins at the top       0.779 to 0.849   0.341 to 0.386
Top registers                         2.372 to 2.684   1.034 to 1.146
All ``clk`` registers, hierarchy      2.327 to 2.684   0.995 to 1.146
Insertion delay (limit 5.1 ns)        2.684            1.146
Skew through the hierarchy (0.7 ns)   0.357            0.151
``ring_clk`` registers                0.507 to 0.539   0.215 to 0.228
===================================== ================ ================

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the tree's mean arrival, and setup and
hold are repaired at both corners in both modes.

Layout of release 1.1
---------------------

Release 1.1 took the top from 35,456 cells to 22,507 at synthesis and put
most of its registers behind clock gates. We laid it out again on the same
outline, and looked at each setting against the smaller logic before the
run, then against its result (run r06).

The data flow did not change, so the macros and pins stay where they were.
The stream still enters in the west by the stream input, the region macros
still face the partitions' ports across the broadcast gap, and the
normalizer and top-4 list still sit south of the integral macros. The top's
cell area at sign-off fell from 720,723 to 538,124 um2, and the strip is
now 30 % full with its SRAMs.

The placement density stays at 0.55. It sets how tightly cells pack where
they are, not how much of the strip they cover, so fewer cells take a
smaller area beside their macros and the wires get shorter (3.35 m to
2.80 m of signal wire). A lower density would spread the units over the
empty strip and lengthen the broadcast and window sum paths, and a higher one
would crowd Metal2 and Metal3 at the region macros' pin edge, where the
global route is tightest. There, 1,705 gcell edges exceed the adjusted
capacity but all still have free tracks, and detailed routing ended with
no violation.

The grid stays as it is. It was sized for the drop of the larger top at a
higher power, and the top now draws 20.3 mW in place of 37.6 mW.

The clock tree keeps the cells' fanout limit of 8 and the skew bound of
0.3 ns. The top now has 66 clock gates where it had 5, and the tree builder
balances the gated branches against the free ones. The top's registers
spread over 0.257 ns at the slow corner, within the bound. They arrive later
than before (2.933 to 3.190 ns, against 2.372 to 2.684 ns), because each
gated group has its gate and a small tree of its own, and the partitions'
clock pins follow them (1.118 to 1.228 ns). Through the hierarchy the
insertion delay is 3.349 ns and the skew 0.361 ns at the slow corner, within
5.1 and 0.7 ns. The hold margin of 0.1 ns stays, and sign-off reads
+0.059 ns at the fast corner on the stream's skid registers. Their clock is
not late. At the fast corner the two skid gates' registers arrive 0.015 to
0.017 ns before the tree's mean arrival of 1.306 ns, but the input budget
counts from the reference register's early arrival (1.240 ns) and the skid
register captures on its late one (1.350 ns), with no reconvergence credit
for the port. Hold repair put in 691 delay cells at the top, where the
routed top of release 1.0 holds 551. More than half sit at SRAM inputs,
which are clocked ahead of their registers on purpose, and 104 are on
shift-mode paths from ``ring_clk`` into ``clk``. The growth is at the
registers behind a gate, on their data and scan inputs: 241 cells against
14, where the gated branches arrive from 0.029 ns before to 0.066 ns after
the tree's mean. A gate's distance from its registers does not explain that
spread (correlation 0.01). Run r07 gives the tables.


Compact top of release 1.4
--------------------------

Release 1.4 lays the same top out again in a lower outline, for a slot as
wide as the partition row but shorter. The partition, its views and the
partition row stay as they are. The top starts from the synthesis of the
patched sources of release 1.3, so it carries the saturating ERRORS in its
own gates, and its settings (``flow/ncc_matcher_compact.tcl``) change only
the outline, one margin and the side pins.

Outline
~~~~~~~

The outline is given as a row count, since a ratio rounds to whole rows and
can take the die over its area goal of 7,000,000 um2. A ratio of 1.84 rounds
to 514 rows and 7,031,087 um2. With 511 rows the die is 3,590.88 x
1,946.70 um, or 6,990,366 um2, about 1.84:1 where the specification's
outline is 1.5:1.

============================== ================= =================
Item                           1.2               1.4
============================== ================= =================
Die                            3,590.88 x        3,590.88 x
                               2,400.30 um       1,946.70 um
Die area                       8,619,189 um2     6,990,366 um2
Rows                           631               511
Strip height                   1,141.56 um       687.96 um
Utilization of the strip       28 %              47 %
============================== ================= =================

Macros
~~~~~~

The east end sets the height. Where region macro 1 and the integral pair
overlap in x, from 2,313.60 to 2,599.84 um, the strip must hold the
broadcast gap, the region macro, two halos, the integral pair with its
channel, and a margin to the north edge. With the plan's figures that is
150 + 191.34 + 12 + 118.78 + 60 + 118.78 + 40 = 690.9 um, about 3 um more
than the strip's 687.96 um.

The integral pair cannot leave the region macro's x range. The pair is
1,232.96 um wide, east of region macro 1 there are 986.72 um, and the region
pair can move west by only 122 um before it meets the half-resolution macro.
The macro stage rounds every place down to the row grid, so 1.2's figures as
placed are smaller than the plan's: a broadcast gap of 147.42 um, a channel
of 58.88 um and 43.76 um from the upper integral row to the core's edge. In
511 rows the first five stay exactly as in 1.2, and the north margin gives
way, from 43.76 to 39.98 um. We kept the gap, because the global route is
tightest there (below), and the channel, which holds the window sum
registers between the four reads. The margin to the north edge only carries
the escape of the north pins above the pair, ``scan_in[6]`` to
``scan_out[7]``, and at 39.98 um it still holds about 95 tracks a layer.
Any ``north_margin`` from 35.2 to 38.8 um gives this place, and the setting
is 38 um.

======================= ============================ ============================
Memory                  1.2, lower left corner       1.4, lower left corner
======================= ============================ ============================
512x64, region buffer   990.72 and 1,815.36, 1,398.60 the same
256x64, half resolution 44.16, 1,398.60               the same
256x48, integral, lower 2,313.60 and 2,950.08,        2,313.60 and 2,950.08,
                        2,052.54 (MX)                 1,602.72 (MX)
256x48, integral, upper 2,313.60 and 2,950.08,        2,313.60 and 2,950.08,
                        2,230.20 (R0)                 1,780.38 (R0)
======================= ============================ ============================

Placement density and the broadcast gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's cells now fill half the strip rather than a third, and the band
of the broadcast gap holds 10,477 cells where 1.2's held 7,735. We judged the
density at global route, on the congestion map (gcell edges over their
adjusted capacity, from ``scripts/congestion_picture.py``) and the slack,
before any detailed route.

================================== ============= ============= =============
Global route                       1.2, 0.55     1.4, 0.55     1.4, 0.65
================================== ============= ============= =============
Edges over the adjusted capacity   983           2,280         1,494
Of them in the broadcast gap       592           1,490         939
Tracks over, whole die             998           2,936         1,608
Edges without a free track         0             0             0
Worst setup, slow corner           +0.345 ns     +0.427 ns     -0.024 ns
================================== ============= ============= =============

A density of 0.65 packs the cells closer to their macros and frees a third
of the gap's crowded edges, but it costs 0.45 ns of setup at global route.
At 0.55 every crowded edge still has free tracks, so the flow keeps 1.2's
density, and the detailed route ended with no violation (run r11).

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

The pins keep 1.2's sides and order. The stream and result pins are held to
the edges of the strip (``side_pins_in_strip``), where the placer put them
from 1,543 to 1,682 um (west) and from 1,472 to 1,610 um (east). The north
pins stand at the same shares of the width as in 1.2.

The grid keeps its straps. The area array at a pitch of 140 um gives 163 VDD
and 162 VSS bumps over the lower die, against 213 and 212. The flow's own
drop at the slow corner, with the timer's default activity, is 0.70 % on VDD
and 0.74 % on VSS (1.2: 0.49 % and 0.69 %), within the top's 2.0 %.

Spare cells follow 1.2's rule. In release 1.5 the compact top has 61
groups of 13 cells (793 cells), against 66 groups at the 1.2-outline top
(r13; 63 and 64 in r11).

Clock skew
~~~~~~~~~~

Flat timing at the slow corner (r13) puts the compact top's earliest
register at the top (``u_sequencer.run[27]``, 2.752 ns midway between
early and late) and its latest at a read register of region macro 1
(``u_buffer.g_full[1].u_sram.rdata[58]``, 3.074 ns), 0.322 ns apart. The
1.2-outline top spans 0.423 ns, from ``u_ring.cfg_threshold[6]``
(2.705 ns) to a read register of partition 2's second template bank
(3.128 ns). In r11's compact top the tree reached the partitions' taps
through four buffers with a 16x root, where 1.2 used five with a 4x root,
so the partitions' registers opened its spread of 0.423 ns. In r13 the
tree built again for the compact top no longer sets a partition register
at either end.

Mended wiring
~~~~~~~~~~~~~

In the compact top the detailed router opened a ring of wire on one spare
tie net (``spare_g5_tie_lo0_net``) and left its paths in an order in which
a later path starts at a point that no earlier one has reached. A reader of
the DEF then takes the branch to the OR gate's inputs as a separate piece,
and the extraction of sign-off gave that net partial parasitics. The mend
stage (``flow/scripts/mend.tcl``) finds such nets from the flow's own
extraction and writes their paths again in an order that starts from the
driver's path, with the same shapes. It runs after routing in the compact
top's flow and passes the database on unchanged when no net is partial.

Scan
----

After the floorplan every flop becomes its scan twin, whose shift enable
joins ``scan_en``. After a first global placement the chains are stitched by
location, and the placement repair builds the buffer tree of ``scan_en``.

================== ===============================================================
Level              Chains
================== ===============================================================
Partition          two, each of half the flops taken from the west, down its west
                   half and back up its east half, so both ends lie on the north
                   edge; 1,205 and 1,203 flops
Top, chains 0 to 7 one eighth of the top's ``clk`` flops each, taken from the west
                   and snaking from the pin down to the partition below, then on
                   through partition k/2, chain k mod 2
Top, chain 8       the ``ring_clk`` flops
================== ===============================================================

A synchronizer's first stage is always stitched directly ahead of its second
stage, so its output feeds nothing but that stage and no chain ends on it.

A chain's last flop drives a scan output in function mode too, so every chain
ends on a flop whose value is known from reset on: one with a real reset,
whose D cone and the enables of the clock gates ahead of it hold only ports,
ties and other such flops (the greatest set closed under that rule, with
cones of at most 200 gates). Flops fed from no port are taken first, then
those fed from ports, which at the level above are valids that reset holds.
The stitch takes the known flop nearest the chain's far end, from the chain's
own share or else from its neighbour's, and fails where there is none. In the
partition five flops qualify, the registered valids of the command, region
and template inputs; chain 0 ends on ``roi_valid_q``, chain 1 on
``cmd_start_q``. Chain 8 at the top ends on ``u_ring.ring_alive``.

Power grid
----------

The grid uses Metal5, TopMetal1 and TopMetal2, over Metal1 rails under the
rows.

========= ========= ===============================================================
Level     Layer     Straps
========= ========= ===============================================================
Partition Metal1    rails of 0.44 um under every row
Partition Metal5    over each SRAM only: 2 um wide at a pitch of 30 um, crossing
                    the SRAMs' upright Metal4 supply pins
Partition TopMetal1 4 um wide at a pitch of 60 um, upright; they are the
                    partition's supply pins
Top       Metal1    rails under every row of the strip
Top       Metal5    over each SRAM, as in the partition
Top       TopMetal1 4 um wide at a pitch of 60 um, upright, outside the partitions
Top       TopMetal2 5 um wide at a pitch of 60 um, across the whole die; the top is
                    fed on them, and they land on the partitions' TopMetal1 pins
========= ========= ===============================================================

Over an SRAM the Metal5 pitch is 30 um because the VDD! bars along the pin
edge are only 38.8 um long: each of them is crossed by two straps of each
net. The static drop is shared between the levels as the specification does,
1.0 % in the partition and 2.0 % at the top, which add up to the 3 % of each
rail.

The flow checks the static drop of each rail on the final database at the
slow corner (1.08 V), with the timer's default switching activity. The
partition is fed where the top's TopMetal2 straps cross its TopMetal1 pins,
every 60 um along each pin. The top has no pad ring, so it is fed from an
area array of bumps at a pitch of 140 um over the whole die, VDD and VSS
alternating like a chessboard, and each bump lands on the nearest TopMetal2
strap of its net. Bumps over the partitions then feed their TopMetal1 pins
through one via, and those over the strip feed the top's own cells through
its grid. The feed points are written to ``build/LEVEL/ir_NET.sources.*``.

========= ====== ============= ============ =======
Level     Rail   Power         Worst drop   Limit
========= ====== ============= ============ =======
Partition VDD    26 mW         0.19 %       1.0 %
Partition VSS    26 mW         0.22 %       1.0 %
Top       VDD    127 mW        0.44 %       2.0 %
Top       VSS    127 mW        0.67 %       2.0 %
========= ====== ============= ============ =======

The top's figures leave out the partitions' current, since their timing
models carry no power. Scaled up by the four partitions' 105 mW, the drop of
the top would stay below 1.3 %. Sign-off reruns both levels with the
workload's activity at the typical corner.

Routing
-------

Signals route on Metal2 to Metal5 in the partition and up to TopMetal1 at
the top. The global route keeps 65 % of Metal2, 50 % of Metal3 and 15 % of
the layers above free for pin access and detours, and repair on the global
routes keeps 10 % of each slew limit, because the routed wires to the top's
integral SRAM addresses came out 5 % slower than their estimates. Antenna
diodes go in on the global routes. At the top, each partition input gets a
diode beside its pin and each gate that a partition drives one beside it,
because the partition's abstract tells the router nothing of the gates or
drivers behind its pins. Fill cells go in before the detailed route, and no
decap cells are used.

========================================= ============== ==============
Item (first run to GDS)                   Partition      Top
========================================= ============== ==============
Global route overflow, real tracks        0              0
Router violations                         0              0
Antenna violations                        0              0
Wire length                               799 mm         3,345 mm
Utilization                               54 %           67 %
Instances without fill                    14,193         44,116
========================================= ============== ==============

The kit's antenna deck, made stricter so that a driver joined only through
a higher metal does not count as a diode, found no marker in either GDS of
that run.

The top's crowded place is the band along the partitions' north edges,
where the broadcast and write buses run east to west over the ports: about
2,000 gcell edges there use tracks that the layer adjustments hold back, and
13 % of the top's wire lies off the tracks on the upper layers. A global
route with repeaters on every net over 400 um made the routed top miss
setup by 0.22 ns after the ECO, so the flow keeps to the slew margin alone.

Partition port budgets
----------------------

Every partition input and output is registered at the partition's edge, so
each path across the edge runs from a register at one level to a register at
the other, within one cycle of 8.333 ns less 0.25 ns of uncertainty. The top launches
the template writes and the region words from registers in the gap between
the partitions and the region macros, and each of these words goes to all four
partitions, so the farthest pin lies up to about 3 mm of wire from its
register. Placement runs on this kit give about 0.35 ns a millimetre for a
buffered wire at the slow corner, so the top's side takes a flop's 0.45 ns,
about 1.05 ns of wire and 0.3 ns for the four-way fan-out, about 1.8 ns in
all. The partition's side is an input buffer, at most an enable mux and the
setup of the edge register, which its timing model puts at 0.65 ns. The score
outputs run the other way: an output register and its buffer in the
partition, which its model puts at 1.5 ns, then the wire, the OR of the four
partitions and the setup of the sequencer's input register at the top, about
1.5 ns.

We give each side at least twice its estimate and share out the rest of the
cycle between them.

============================================== ===== ======================================
Ports                                          Mode  Budget
============================================== ===== ======================================
``tpl_wr_*``, ``roi_*``, ``cmd_*``, ``rst_n``, both  input 4.0 ns after the clock, hold 0
``scan_in[*]``
``score_*``, ``scan_out[*]``                   both  output 4.5 ns before the clock, hold 0
``scan_en``                                    shift input 25.0 ns after the clock
============================================== ===== ======================================

``rst_n`` comes from the top's reset synchronizer and is released on a
``clk`` edge, so its recovery and removal checks take the data's budget. In
test mode the top passes its own pin there instead, about 20 ns into the
40 ns shift period. The partition keeps the 4.0 ns budget in both modes,
which is the tighter, and the top's shift timing checks the later arrival
against the partition's model. The
scan ports take the data's budgets too, since a chain enters from the last
top flop of its top chain and leaves for the top's scan output. ``scan_en``
is timed in shift only: the top's own input delay of 20 ns, half the shift
period, and 5 ns for the top's buffer tree to the partition pins. Budgets
count from the mean clock arrival at the registers, and the inputs are driven
by ``sg13g2_buf_2`` and the outputs loaded with 20 fF, as at the top.

At the top the partitions are timed by their own models, so a path across the
edge is held to the partition's real need and not to its budget; the budget
keeps the partition's closure independent of the top's. The first top
placement does not yet keep to it everywhere: the template write registers
sit west of the middle, where the stream input pulls them, and their bus
reaches ``u_corr3`` 5.06 ns after the clock, 2.40 ns within the partition's
model but past the 4.0 ns budget, since repair leaves a path alone that
meets its check. Score data leave ``u_corr0`` 1.27 ns after the clock and
reach the sequencer at 3.15 ns, within both budgets.
