r01: first synthesis and placement at full size
===============================================

The whole RTL was synthesized at 120 MHz and placed at both levels on the
designed floorplans, with scan flops swapped in, chains stitched by
location, clock gates, 5% derates and 250 ps of setup uncertainty. The top
was placed on the partition's abstract and timing models. This run decides
the lane count and records the size against the plan.

Cell counts
-----------

Counts are of the synthesized netlists without buffers, and of placed
instances after repair.

======================= ====== ======
Level or unit           Cells  Plan
======================= ====== ======
partition, synthesized  11,313 16,500
partition, placed       13,302
lanes (16 of 512 cells) 7,905
window                  1,416
top, own, synthesized   33,768 15,000
normalizer              11,409
stream input            5,306
integral                4,903
sequencer               4,865
region buffer           2,148
decimator               1,533
======================= ====== ======

The partition holds 2,408 flops and 263 clock gates, the top 5,955 flops.

We keep ``LANES`` at 16. The schedule scores one row of 16 half-resolution
offsets a pass, so lanes beyond 16 would have no offset to score and would
only pad the partition, while 12 lanes need two passes a row and lose the
40,000-cycle figure. A 20-lane partition would come to about 15,350 placed
cells, nearer the plan, but four of its lanes would never work. The
specification gives the corrected planned sizes.

The top is more than twice its plan. Most of the excess is the normalizer
(R10): its five 18 x 18 products and nine divider stages come to 11,409
cells, against the 2,560 flops that a full-width divider alone would need.
The top's own count stays within the 45,000 cells that the size check
allows (1.5 times the locked 30,000).

Placed timing
-------------

============== ===== ========== ========= ========== =========
Level          Mode  Slow setup Slow hold Fast setup Fast hold
============== ===== ========== ========= ========== =========
ncc_correlator func  +0.795     -0.235    +3.120     -0.080
ncc_correlator shift +10.302    -0.235    +12.722    -0.080
ncc_matcher    func  +0.742     -0.678    +3.276     -0.281
ncc_matcher    shift +8.294     -0.678    +8.316     -0.281
============== ===== ========== ========= ========== =========

Setup meets the target of this step (WNS no worse than about -0.42 ns) in
both modes at both levels. The partition's closest path is the SRAM read
into its pin registers (6.75 ns clock to output). The lane accumulate has
1.46 ns to spare. At the top the closest path runs from the sequencer's
template sums into the normalizer's first product stage. Hold misses sit at
the SRAM data inputs and wait for the tree stage, where they are repaired at
slow and fast (R11).

Floorplan changes
-----------------

Two changes came from the congestion estimate. The partition's side channels
beside the macros went from 20 to 36 um, because at 20 um global routing was
1,539 tracks short beside the upper bank. At the top the gap between the
partitions and the region macros went from 60 to 150 um, because the worst
cell of the congestion map was at 357% at the macros' pin edge. The top's
outline grew to 3,590.88 x 2,400.30 um, so the farthest partition clock pin
is now about 2.5 mm of wire from the clock port.

Open after this run
-------------------

- The template write bus reaches ``u_corr3`` 5.06 ns after the clock,
  beyond the partition's 4.0 ns input budget, because the write registers
  sit west of the middle next to the stream input.
- The platform's copy of the SRAM Liberty gives ``A_DOUT`` a maximum
  capacitance that no load meets. The flow reads the kit's own copy.
- The equivalence proof covers the partition only.

.. image:: img/r01_ncc_correlator_place.png
   :width: 240

.. image:: img/r01_ncc_matcher_place.png
   :width: 480
