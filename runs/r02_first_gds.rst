r02: clock tree, routing and GDS at both levels
===============================================

Both levels went from placement to GDS with the same floorplans as r01. The
top was built on the routed partition's abstract and its timing models,
written one corner a session. Figures are from the flow's own extraction;
sign-off's own slack follows in r03.

Clock tree
----------

Each SRAM gets a clock leaf of its own before the tree is built, with the
macro on the leaf and its pin registers one buffer further on, so that the
macro is never clocked after its registers. Each SRAM is clocked about
0.4 ns ahead of its pin registers, which costs the read path nothing,
because the 0.95 ns of slack that is left is measured with that offset in.
Hold was then repaired at slow and fast together: 131 delay cells in the
partition and 355 at the top, against about 2,000 in the size estimate (R11).

Routing
-------

Global routing uses adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, with antenna diodes at the partition's pins. Overflow was 0 on real
tracks at both levels. At the top about 2,000 gcell edges along the
partitions' north edges use tracks that the adjustments hold back, the band
where every partition port meets the strip. Detailed routing left no router
marker and no antenna violation at either level, and the kit's antenna deck,
made stricter on diode-less gates, found none in either GDS.

A trial that inserted repeaters on nets longer than 400 um, aimed at the
top's worst sign-off path, missed setup by 0.42 ns once routed, and the ECO
brought it only to -0.22 ns. It was dropped.

Sign-off's first partial run failed its port-buffer item on 65 partition
ports, so placement now buffers every port, and both levels were rebuilt
from placement.

Results
-------

============== ===== ========= ========= ========== ==========
Level          Stage func slow func fast shift slow shift fast
============== ===== ========= ========= ========== ==========
ncc_correlator cts   +0.946    +2.952    +11.03     +13.07
ncc_correlator route +0.937    +3.054    +11.10     +13.21
ncc_matcher    cts   +0.914    +3.094    +8.15      +8.25
ncc_matcher    route +0.459    +3.271    +8.19      +8.27
============== ===== ========= ========= ========== ==========

Setup slack in ns. Hold after routing: partition +0.278 slow and +0.094
fast, top +0.203 slow and +0.070 fast. TNS is 0 everywhere.

============== =========== ====== ========= ====== ======
Level          Utilization Cells  Wire (mm) IR VDD IR VSS
============== =========== ====== ========= ====== ======
ncc_correlator 54%         14,193 799       0.19%  0.22%
ncc_matcher    67%         44,116 3,345     0.44%  0.67%
============== =========== ====== ========= ====== ======

The IR figures are the flow's own, at the slow corner with default
activity. The partition is fed where the top's TopMetal2 straps cross its
TopMetal1 pins. The top is fed from a 140 um chessboard of bumps on its
TopMetal2 straps; its figure leaves out the partitions' own current, since
their timing models carry no power.

Not checked in this run: KLayout DRC and LVS, sign-off power and IR, and
flat timing across the hierarchy. About 13% of the top's wire on the upper
layers lies off the track grid; the router's checker is clean on it.

.. image:: img/r02_ncc_correlator_final.png
   :width: 240

.. image:: img/r02_ncc_matcher_final.png
   :width: 480
