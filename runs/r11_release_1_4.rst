r11: compact top (release 1.4)
==============================

Release 1.4 lays release 1.3's top out again in a lower outline, for a slot
as wide as the partition row but shorter. The partition and its views are
the ones that the same build makes for 1.2 and 1.3. The top starts from the
synthesis of the patched sources that the changed top takes as its
reference, so ERRORS stops at 0xFFFF in the top's own gates, and goes
through 1.2's stages with ``flow/ncc_matcher_compact.tcl``. This record
gives the outline's derivation, the runs that set the height, the density
and the broadcast gap, the congestion against 1.2's, a fault of the routed
database and its mend, the sign-off of the compact top, the DRC with the
kit's extra rules, and the release run.

Outline
-------

The die area goal is at most 7,000,000 um2 at the partition row's width of
3,590.88 um. An outline of 1.84:1 rounds to 514 rows and 7,031,087 um2, so
the outline is set as a row count, ``core_rows`` 511: 3,590.88 x
1,946.70 um, 6,990,366 um2. The strip above the partitions is then
687.96 um high to the core's edge, where 1.2 has 1,141.56 um, and its cells
and SRAMs fill 47 % of it (1.2: 28 %).

At the east end the plan's stack is 150 + 191.34 + 12 + 118.78 + 60 +
118.78 + 40 = 690.9 um. The macro stage rounds every place down to the row
grid, so 1.2 placed a broadcast gap of 147.42 um, an integral channel of
58.88 um and a margin of 43.76 um to the core's edge. In 511 rows the gap,
the region macro, the halos, the channel and both integral rows keep 1.2's
figures exactly, and the margin gives way from 43.76 to 39.98 um
(``north_margin`` 38 um; any setting from 35.2 to 38.8 um gives the same
rows). The integral pair cannot leave region macro 1's x range: it is
1,232.96 um wide, and only 986.72 um lie east of that macro. Only the north
pins' escape crosses the margin, about 95 tracks a layer at 39.98 um.

The first run placed the macros as computed:

======================= ===================== ===========
Macro                   Lower left, um        Orientation
======================= ===================== ===========
region 0 and 1          990.72 and 1,815.36,  R0
                        1,398.60
half resolution         44.16, 1,398.60       R0
integral 0 and 1        2,313.60 and          MX
                        2,950.08, 1,602.72
integral 2 and 3        2,313.60 and          R0
                        2,950.08, 1,780.38
======================= ===================== ===========

.. image:: img/r11_ncc_matcher_compact_place.png
   :width: 640
   :alt: Placed compact top: partitions along the south edge, the seven SRAMs in the strip above them

Placement density and the broadcast gap
---------------------------------------

At placement the worst setup path was -0.221 ns (TNS -0.658 ns) on the
normalizer's first stage, before the tree and repair. The top's cells are
denser in the lower strip: the band of the broadcast gap holds 10,477 cells
(186,607 um2) where 1.2's held 7,735 (135,790 um2). We judged the density at
global route on the congestion map, drawn by
``scripts/congestion_picture.py`` from the global router's report over the
placed DEF, before any detailed route. A second run at a density of 0.65
was the only other one; a lower density would spread the cells further
into the gap.

============================================ ============ ============ ============
Global route                                 1.2 (r09)    1.4, 0.55    1.4, 0.65
============================================ ============ ============ ============
gcell edges over the adjusted capacity       983          2,280        1,494
of them in the broadcast gap                 592          1,490        939
of them along the region macros              212          345          207
tracks over, whole die                       998          2,936        1,608
edges without a free track                   0            0            0
worst setup, slow corner                     +0.345       +0.427       -0.024
============================================ ============ ============ ============

.. image:: img/r11_congestion_1_2.png
   :width: 640
   :alt: Congestion of 1.2's top at global route: crowded edges under the region macros' pin edge

.. image:: img/r11_congestion_compact_d055.png
   :width: 640
   :alt: Congestion of the compact top at a density of 0.55: more crowded edges in the broadcast gap, under both region macros and the half-resolution macro's east end

.. image:: img/r11_congestion_compact_d065.png
   :width: 640
   :alt: Congestion of the compact top at a density of 0.65: about a third fewer crowded edges in the gap

In the pictures orange marks an edge up to 150 % of its adjusted capacity
and red one above. The compact top's crowded edges lie under both region
macros and at the half-resolution macro's east end, where 1.2 had them only
under the middle of the region pair. Every crowded edge still has free
tracks, since the adjustments hold back 65 % of Metal2, 50 % of Metal3 and
15 % above. A density of 0.65 frees about a third of the gap's crowded
edges, but costs 0.45 ns of setup at global route, so the flow keeps 1.2's
density of 0.55 and 1.2's gap. The detailed route of that run ended with no
violation in 37 s, and with no antenna violation.

A routed net read in part
-------------------------

The first sign-off of the routed compact top (all checks but DRC) passed
everything but parasitics::

   fail slow_1p08V_125C: 1 of 30519 loaded nets have no or partial parasitics
        (unrouted or open?): spare_g5_tie_lo0_net

The router had reported that it opened a ring of wire on one net, and left
that spare tie net as paths of which one starts at a point that no earlier
path reached. The extraction took the branch to the OR gate's inputs as a
separate piece (its two pins and two nodes had no resistor to the driver),
while routing and LVS, which read the shapes, passed. Routing the net again
gave the same wires in the same order. The mend stage
(``flow/scripts/mend.tcl``) after routing takes the partly annotated
drivers from the flow's own extraction and writes those nets' paths again,
each from a point already reached, with the same shapes. On the mended
database no driver is partly annotated, and sign-off's parasitics check
passes (3 of 3).

Sign-off of the compact top
---------------------------

.. image:: img/r11_ncc_matcher_compact_final.png
   :width: 640
   :alt: Routed compact top: partitions along the south edge, the strip above them filled with the top's logic

.. image:: img/r11_ncc_matcher_compact_spares.png
   :width: 640
   :alt: Spare cells of the compact top in red over its routed layout


The recorded sign-off ran every check but DRC (``--only`` with
``--record``, build/so_compact_rec), after the partition's whole run on the
same partition GDS::

   PASS  slack        42 of 42 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PARTIAL ncc_matcher_compact (not signed off): 29 passed; not applicable:
   record; not run: frozen, drc, rebuilt, faults

Five worst paths of that run, func mode:

========= ======= ======================================= ==========================================
Check     Slack   Start                                   End
========= ======= ======================================= ==========================================
setup     +0.177  ``u_integral.stage2_reading[0]``        ``u_integral.g_fifo[0].held[39]``
setup     +0.188  ``u_integral.stage2_reading[0]``        ``u_integral.g_fifo[0].held[38]``
setup     +0.206  ``u_integral.stage2_reading[0]``        ``u_integral.g_fifo[1].held[39]``
setup     +0.217  ``u_integral.stage2_reading[0]``        ``u_integral.g_fifo[1].held[38]``
setup     +0.235  ``u_integral.stage2_reading[0]``        ``u_integral.g_fifo[0].held[11]``
hold      +0.055  ``u_buffer.g_full[0].addr[4]``          ``u_integral.queue_write[1][1]``
hold      +0.056  ``u_buffer.full_cs[0]``                 ``u_integral.discard[2]``
hold      +0.058  ``u_integral.window_sum[27]``           ``u_integral.stage1_pixel[0][5]``
hold      +0.060  ``u_sequencer.queued_age[0]``           ``u_integral.queue_read[1][1]``
hold      +0.063  ``u_normalizer.held_st[8]``             ``u_integral.write_pass[1]``
========= ======= ======================================= ==========================================

Setup is at the slow corner and hold at the fast one. The worst setup paths
are now the integral unit's reads into its FIFO, with the integral pair
450 um lower than in 1.2; 1.2's were region macro 1's reads (+0.373 ns,
r09), which the compact top keeps at the same place.

The project's own checks on the compact top, on that run's parasitics:

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
``compact-flat-timing``         setup +0.177 ns; hold +0.234 (slow), +0.052 ns (fast);
                                insertion 3.372, 2.142, 1.449 ns; skew 0.423, 0.288,
                                0.203 ns at the slow, typical and fast corners
``compact-scan-shift``          9 chains, each a walking one and a pseudo-random
                                sequence: PASS
``compact-xcheck``              13 control outputs known in all 600 cycles after reset
``compact-withdrawn``           27 files, none names the withdrawn macro
``compact-ir``                  the flow's drop at the slow corner: 0.700 % VDD,
                                0.744 % VSS (limit 2.0 %)
``compact-floorplan``           all items PASS, the side pins above 1,251.18 um
``compact-pin-grid``            PASS
``eco-model-test``              31 tests, PASS
``compact-faults``              2 planted faults of its checks, 20 of the floorplan
                                check and the hand-off faults: all caught
=============================== ==========================================================

Figures against r09 and r10
---------------------------

================================ ============== ============== ==============
Figure                           r09, 1.2 top   r10, 1.3       r11, 1.4
================================ ============== ============== ==============
Die area                         8,619,189 um2  8,619,189 um2  6,990,366 um2
clk setup, slow                  +0.373         +0.314         +0.177
clk hold, top                    +0.042         +0.042         +0.055
Flat hold, slow and fast         +0.188, +0.047 +0.188, +0.047 +0.234, +0.052
Insertion, slow                  3.575          3.576          3.372
Skew through the hierarchy, slow 0.283          0.275          0.423
Power, workload, typical         82.67 mW       82.67 mW       82.71 mW
Static IR drop, VDD and VSS      0.043, 0.038 % 0.043, 0.038 % 0.052, 0.040 %
Cell area at the top             552,655 um2    552,655 um2    555,234 um2
Signal wire                      2.81 m         2.81 m         3.02 m
Top cells, routed, spares apart  30,307         30,307         30,495
Mutants, main bench              26/30, 17/20   26/30, 17/20   26/30, 17/20
================================ ============== ============== ==============

The compact top's signal wire is 7 % longer than 1.2's, on the same
netlist but for the ERRORS change.

The DRC row of release 1.3
--------------------------

After release 1.3 a DRC of the changed top outside a release had failed on
``metal1_pin_Offgrid`` with 8,192 markers, and ``signoff/pending`` held it
as a fault of the sign-off command, on the strength of 512 sampled markers.
We classified every marker by the instance whose box holds it, and counted
the rule's shapes again from the checked GDS:

======================================================= =======
Place                                                   Markers
======================================================= =======
each partition's ``u_bank.u_bank0.u_macro`` (512 x 64)  1,024
each partition's ``u_bank.u_bank1.u_macro`` (512 x 64)  1,024
the top's own seven SRAMs                               0
outside any SRAM                                        0
======================================================= =======

All 8,192 lie on the one off-grid Metal1 pin box of the kit's cell
``RM_IHPSG13_1P_BLDRV``, 256 of which stand in each 512 x 64 macro (four
corners each), and the recount found exactly 8,192, so no cap cut the list.
The kit's own GDS holds 1,024 such points in a 512 x 64 or 256 x 64 macro
and 768 in a 256 x 48. The rule belongs to the kit's main deck, not to the
extra rules, and it ran in the partition's own run as well.

The partition's run was clean because there the two SRAMs are its own
placements, which the check takes as black boxes. At the top the check
takes the partition as a black box only when it finds a passing whole run of
the partition on the same GDS; the changed top's DRC had written its
checked GDS at 09:17, and the partition's whole run on that GDS began at
09:50. So the partitions went in whole, with the kit's SRAMs inside, and
their BLDRV pins were checked. In the release run of r10 the partition's run
came first, and the main deck ran the same rule on the changed top
(``OFFGRID enabled: true``, ``Executing rule metal1_pin_Offgrid``) and
passed. The row named a fault that the command does not have, and nothing
fails under it in a run that follows the partition's, so it was removed.
The pin grid checks that stood in for it still run in the release run.

The compact top and the changed top then ran DRC with the kit's extra rules
outside a release, after the partition's whole run on the same GDS
(build/so_compact_drc, build/so_eco_drc2). Neither checked GDS holds the
partition or a kit SRAM, and both passed every one of the 862 rules::

   PASS  drc          3 of 3 items passed, 3496 s      (compact top)
   PASS  drc          3 of 3 items passed, 5305 s      (changed top)
         note: black boxes, not checked inside: ncc_correlator (passed in
         build/signoff/ncc_correlator/report.json)
         note: nothing fails under the pending row
         ncc_matcher_eco:drc:rule/metal1_pin_Offgrid in signoff 1.6d: remove
         the row if its fault is mended

The second run had read ``signoff/pending`` before the row was taken out.
The compact top therefore needs no row of its own: with the partition's
whole run before it, no rule of the kit fails on it. The planted off-grid
pin of ``compact-faults`` shows that the pin grid check still fails on a
shifted pin of the top's own cells.

Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of ``69afe57`` on an empty build folder, on 8 threads, in 80 min 14 s,
while the two DRC runs above still ran beside it. It rebuilt the partition
once, 1.2's top, the change of 1.3 and the compact top, and ended::

   SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ncc_matcher: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ncc_matcher_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ncc_matcher_compact: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at every level: every figure equals the recorded
one (the compact top's setup +0.17718 ns, hold +0.054596 ns, power
82.71 mW, die area 6,990,366 um2 against its goal of 7,000,000). The DRC of
each run took the main deck (590 rules), as a release does above 10,000
cells, and passed, with ``signoff/pending`` empty. Every project check in
the run passed, among them 1.2's base-layer digest (``base-digest: PASS``,
so the changed scripts rebuild 1.2's top with its base layers), the error
counter's proof and the patched model's tests, and on the compact top flat
timing at three corners, the scan shift through its nine chains, the
four-state check, the withdrawn macro (27 files), the flow's drop (0.700 %
and 0.744 %), the floorplan check of its level and the pin grid (990,047
Metal1 pin shapes outside the kit's SRAMs, none off the grid). ``make
handoff`` on the same build then passed in 1 min 56 s: three hand-off
checks, the compact top's among them, and the model comparison within
0.01 ns.

``make own-faults`` on the release build then caught all 81 planted
faults and missed none (28 min 12 s): those of release 1.2's and 1.3's
checks and hand-offs, the patched model's limit test against 1.2's model,
and for the compact top the pin grid, flat timing without parasitics, the
20 floorplan faults of its level and its hand-off faults.

CI
--

CI in a clean clone of ``69afe57`` with an empty home passed in 27 min 27 s
on an otherwise idle machine (1,647 s of steps), against 30 min 30 s for
release 1.3's. Its new steps are the patched model's tests (``eco_model``,
7 s), the synthesis of the patched top (8 s) and the compact top's early
run on that netlist (23 s). An earlier run of the same commit, beside the
two DRC runs and the recorded sign-off, took 37 min 23 s.

What was not run
----------------

- The kit's density rules, which no configuration asks for.
- Gate-level simulation with delays, and ``ring_clk`` insertion through
  the hierarchy, as in earlier releases.
- The floorplan check does not tell the compact outline from 1.2's; the
  die area goal of the compact top's sign-off holds it.
- Only one other placement density (0.65) was routed globally; the
  broadcast gap was not varied, since the strip left no room to widen it
  and 1.2's placed gap stands exactly.
