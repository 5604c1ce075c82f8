Rotifer-NCC matcher
===================

The matcher is the component presence, offset and polarity checker of an
AOI inspection controller. For each component the frame-buffer DMA sends a
64 x 64 region of interest, and the matcher scores it by normalized
cross-correlation against 24 templates of 32 x 32 pixels: twelve angles near
the nominal orientation and the same twelve flipped for polarity. It returns
one result word with presence, the offset from the nominal position, the
angle and the polarity. It is the controller's only matcher and scores one
component at a time.

The block is built as a top level, ``ncc_matcher``, and one hardened
partition, ``ncc_correlator``, placed four times (``u_corr0`` to
``u_corr3``). It runs on ``clk`` at 120 MHz or faster in IHP SG13G2: the
specification's period is at most 8.333 ns, and release 1.2 is the 133 MHz
grade, with ``clk`` at 7.5 ns (``constraints/grade.sdc``). The ports, the
stream and result formats, the score arithmetic and the reset behaviour are
in :doc:`interface`, and the ports between units in :doc:`units`.

How a component is matched
--------------------------

We match in two steps. A coarse pass at half resolution scores every angle
at every offset and keeps the four best candidates. A refinement pass then
rescores each candidate at full resolution on the 3 x 3 offsets around it,
and the best of those wins.

The region arrives as 512 words and is written into one bank of the
full-resolution region buffer. On the way a decimator forms the 32 x 32
half-resolution region (2 x 2 mean, rounded) into one half of the
half-resolution memory, and the integral unit builds the integral image of
that half-resolution region, with sums and sums of squares, so that the sums
of any 16 x 16 window can be read in one cycle.

Templates are loaded ahead of the regions, at full and half resolution, into
the partitions. Partition ``p`` holds angles ``6p`` to ``6p + 5``. With its
sums words (the sum and sum of squares of each template level) it stores
6 x (128 + 32 + 2) = 972 words.

Coarse pass
~~~~~~~~~~~

The half-resolution template is 16 x 16 and is searched over 16 x 16 offsets
of the 32 x 32 half-resolution region. Each partition has 16
multiply-accumulate lanes. In one row pass, lane ``j`` scores offset
``(j, cy)``: the partition sends one template pixel a cycle to all 16 lanes,
and a window register, loaded with the region row under the template row and
shifted by one pixel a cycle, gives each lane its region pixel. A row pass
takes 16 x 16 = 256 cycles. The four partitions run in lockstep on the same
broadcast region words, each on its own angle, and each covers its six
angles in turn::

    6 angles x 16 rows x 256 cycles = 24,576 cycles

At the end of a row pass every lane copies its accumulator to a holding
register, and during the next pass the sequencer unloads partition 0, then
1, 2 and 3, 17 beats each (the template sums word and 16 accumulators). The
normalizer takes an item every second cycle, so the unload commands come 34
cycles apart and take 136 of the 256 cycles. Each score is normalized with
its window sums from the integral image and offered to the top-4 list. The
scores reach the list one every second cycle, with a gap of four cycles
where the next partition's sums word goes in, from cycle ``S + 24`` to
``S + 156`` after the start of the pass that they belong to (``S = 256``).

Refinement
~~~~~~~~~~

Each of the four candidates, in list order, is rescored on the 3 x 3
full-resolution offsets around twice its coarse offset. Only the partition
that holds the candidate's angle runs, with lanes 0 to 2, one row of three
offsets a pass of 32 x 32 = 1,024 cycles::

    4 candidates x 3 rows x 1,024 cycles = 12,288 cycles

All other lanes and the idle partitions are clock gated. The sequencer forms
the window sums of the three offsets from the same broadcast words.

Cycle budget
~~~~~~~~~~~~

=================== ======
Item                Cycles
=================== ======
coarse passes       24,576
refinement passes   12,288
nominal total       36,864
limit per component 40,000
left for overheads  3,136
=================== ======

The overheads are the pipeline fill at the start of each phase, the last
unload, the normalizer and sorter latency and the result. So each of the 96
row passes may add at most 16 cycles and each of the 12 refinement passes
20, which leaves room for the 513 cycles of a region that arrives while the
matcher is idle. The next region streams into the other buffer during the
current component, and its integral image is built during the current
refinement, so the sustained rate is the matching time alone.

The paced unload holds the last coarse score of a component back by 64
cycles, and only the wait before refinement grows, so every component takes
64 cycles more than in release 1.0, which the 3,136 cycles left for
overheads still hold. The bench gives 37,047 cycles sustained and 37,607
from idle, which leaves 2,953 and 2,393 cycles of the limit. :doc:`units`
derives the unload's cycles.

A region that arrives while the matcher is idle has no earlier refinement to
hide its integral build, which takes about 1,100 cycles. The build therefore
starts as soon as the integral memory is free and follows the half-resolution
rows as they are written, while the coarse pass starts once the region is
stored. The unload of coarse row ``cy`` needs image rows up to ``cy + 15``
and waits for them, but the build stays ahead: row ``cy + 15`` is done about
``512 + 32 cy`` cycles after the header, and the unload of row ``cy`` comes
about ``770 + 256 cy`` cycles after it.

Memories
--------

The 1024 x 64 macro of the first plan is withdrawn, and every memory is
built from the kit's 512 x 64, 256 x 64 and 256 x 48 single-port macros.

========================== ============ ============================================================
Memory                     Macros       Contents
========================== ============ ============================================================
template store, each part. 2 x 512 x 64 972 words, address bit 9 selects the bank
full-resolution region     2 x 512 x 64 one 4,096-byte region a bank, double buffered
half-resolution region     1 x 256 x 64 128 words a region, two halves
integral image             4 x 256 x 48 32 x 32 entries banked by quadrant (row bit 4, column bit 4)
========================== ============ ============================================================

That is 8 macros in the partitions and 7 at the top, 15 in all.

Read path
~~~~~~~~~

At the slow corner a 512 x 64 macro gives its read word 6.4 to 6.6 ns after
its clock (6.8 ns with the derate), against a period of 7.5 to 8.333 ns, so nothing can follow it in that
cycle. A register at the macro pins captures every read word. The bank mux
and pixel select follow in the next cycle and the broadcast to the lanes in
the one after, so a template pixel reaches the lane input register four
cycles after its address is registered, the same latency as the withdrawn
macro with its bank select. The region and integral macros have the same
pin registers.

Integral banking
~~~~~~~~~~~~~~~~

The corners of a 16 x 16 window at offset ``(cx, cy)`` lie on rows
``cy - 1`` and ``cy + 15`` and on columns ``cx - 1`` and ``cx + 15``. For
``cy`` from 1 to 15 row ``cy - 1`` is below 16 and row ``cy + 15`` is 16 or
more, and for ``cy = 0`` only row 15 is read. The same holds for the
columns, so the four corners always fall in four different quadrants and are
read in one cycle. A window of 256 pixels needs 16 bits for its sum and 24
for its sum of squares, and the four-corner difference is exact modulo 2^16
and 2^24, so an entry keeps its sums in those widths and uses 40 of the 48
bits.

Units
-----

===================== ========= =======================================================================
Unit                  Level     Work
===================== ========= =======================================================================
``ncc_stream_in``     top       header decode, length checks, template and region writes, template sums
``ncc_decimator``     top       2 x 2 mean with rounding, one line buffer
``ncc_region_buffer`` top       region memories, write queue, broadcast to the partitions
``ncc_integral``      top       integral image build and window sums
``ncc_sequencer``     top       pass schedule, refinement, window sums of the refinement offsets
``ncc_normalizer``    top       score, one item every second cycle
``ncc_top4``          top       top-4 insertion, one score a cycle
``ncc_result``        top       result word and output stream
``ncc_ring_node``     top       ring node, registers and crossings to and from ``clk``
``ncc_template_bank`` partition template store, pin registers, bank mux, pixel select, broadcast
``ncc_window``        partition region pixel window
``ncc_lane``          partition 8 x 8 multiply, 26-bit accumulate, holding register, clock gate
``ncc_corr_ctrl``     partition pass control and score unload
===================== ========= =======================================================================

Every SRAM sits behind a wrapper (``ncc_sram_512x64``, ``ncc_sram_256x64``,
``ncc_sram_256x48``), as do the clock gate (``ncc_clock_gate``) and the
synchronizers (``ncc_sync``, ``ncc_reset_sync``).

Normalizer width
~~~~~~~~~~~~~~~~

In refinement ``num`` needs 37 bits and its square 72. A divider of full
width, one score a cycle, would need about 2,560 flops, two thirds of the
top's cell area. The normalizer therefore reduces ``num``, ``varW`` and
``varT`` to 18-bit mantissas with exponents, forms the two products, reduces
them again and divides 18-bit mantissas. The truncations are fixed in
:doc:`interface`, and the reference model follows them bit for bit. Since
the paced unload gives it an item every second cycle, the normalizer uses
each of its two 18 x 18 products twice for a score and divides in three
iterating units, which comes to about 5,500 cells.

Clocks and resets
-----------------

``clk`` (8.333 ns at most; 7.5 ns in the 133 MHz grade) clocks the whole image path. ``ring_clk`` (40 ns) clocks
only the ring half of the ring node, and is asynchronous to ``clk``. Both
resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain.

The configuration register lives in the ring domain and the ``clk`` domain
holds a copy, updated by a toggle handshake with held data. Status returns
the same way. Each domain sees the other's reset only as a level through a
synchronizer of its own, and clears its end of each crossing synchronously
when it sees it. Toggle detection is delayed by two flops beyond the
synchronizer, so a toggle that the other side's reset has cleared is never
taken before that reset is seen. The ring node sends THRESHOLD again after
either reset ends, and the stream waits until the copy has arrived, so a
reset of one domain alone can neither replay, invent nor lose a
configuration value.

The clk tree enters each partition through one clock pin in the middle of
its north edge. Insertion delay at every ``clk`` register, through the
hierarchy, is at most 5.1 ns and skew at most 0.7 ns, to match the
neighbouring blocks' trees. Each SRAM and the registers at its pins hang on
one leaf buffer, with the SRAM clocked no later than its registers, because
the read leaves only about 1.1 ns of slack at the slow corner.

Clock gates sit on each lane, on each partition as a whole, on the idle
top units and on groups of registers inside the top units, which open only
when those registers must change. Every gate takes ``scan_en`` as its test
enable, so it is open while the chains shift and follows its own enable in
a capture.

Scan
----

Every flop is a scan flop. Each partition has two chains. Top chains 0 to 7
each run through one eighth of the top's ``clk`` flops and then through
partition ``k / 2``, chain ``k % 2``. Chain 8 holds the ``ring_clk`` flops.
No chain ends on the first stage of a synchronizer, and every chain ends on
a flop whose value is known from reset on, so that no scan output is unknown
in function mode. Scan shift runs at 25 MHz. ``test_mode`` is 1 through the
whole test, and each domain's reset then follows its own pin past the
synchronizer. The tester holds ``rst_n`` and ``ring_rst_n`` high while it
shifts and may pull either low in a capture, so the reset logic can be set
and observed like any other.

Modes
~~~~~

===== ================================== ==========================================================
Mode  Held by case analysis              Timed
===== ================================== ==========================================================
func  ``scan_en = 0``, ``test_mode = 0`` ``clk`` at the grade's period, ``ring_clk`` at 40 ns
shift ``test_mode = 1``                  both clocks at 40 ns, ``scan_en`` and both resets free with an input delay
===== ================================== ==========================================================

Leaving ``scan_en`` free in shift times its tree from the pin to every scan
flop and clock gate, and the capture paths, which a constant in both modes
would leave untimed. The resets are timed in shift from their pins, recovery
and removal alike, because test mode takes them past their synchronizers.

Power
-----

The grid uses Metal5, TopMetal1 and TopMetal2. The partition has horizontal
Metal5 straps across its SRAMs, whose supply pins run upright on Metal4, and
TopMetal1 straps as its supply pins. The top joins them from TopMetal2.
Static IR drop is shared out as 1.0% in the partition and 2.0% at the top,
which add to the 3% per rail. Signals use Metal1 to Metal5 in the partitions
and up to TopMetal1 at the top. The floorplan, the grid and the port budgets
are derived in :doc:`floorplan`.

Size
----

========= ========== =========== ====== =====
Level     First plan Synthesized Routed SRAMs
========= ========== =========== ====== =====
partition 16,500     11,792      14,112 2
top, own  15,000     22,507      30,093 7
whole     81,000     69,675      86,541 15
========= ========== =========== ====== =====

The counts are those of the sign-off command (``synth_cells`` and
``placed_cells``), from run r06. The partition's are those of release 1.0,
since release 1.1 leaves the partition as it was, and the whole counts the
partition four times.

The first synthesis corrected the plan (run r01). The lane count is the
parameter ``LANES``, and it stays at 16. A row pass scores the 16
half-resolution offsets of one row, so lanes beyond 16 would have no offset
to score and would only pad the partition, while fewer than 16 need two
passes a row and lose the 40,000-cycle figure. A 16-lane partition came to
about 11,300 cells after synthesis and 14,200 after routing in the first
layout, which includes scan, the clock tree and 131 hold delay cells. The
top came to more than twice its first estimate, mostly because of the
normalizer. The routed counts of that layout included the clock trees, the
hold repair (486 delay cells in all, against 2,000 allowed for) and the port
buffers.

In release 1.1 the top's own cells come down to 22,507 after synthesis, half
again its first estimate. The normalizer has two 18 x 18 products and a
divider of three iterating units (about 5,500 cells). The stream input takes
template words one every four cycles and forms their sums with three 8-bit
squarers, and with its decimator it comes to 3,165 cells (7,234 in release
1.0). The integral unit keeps narrower sums, and it, the region buffer, the
ring node and the result unit have leaner queues and clock gates.

Outline
~~~~~~~

The partition's core is sized for 52% starting utilization of cells (as
scan twins) and its two macros: 245,924 um2 of cells and 300,205 um2 of
SRAM need 1,050,248 um2 of core. The core is as wide as a macro with a 36 um
side channel on each side (856.80 um), so it is 325 rows tall, and the die is
865.44 x 1,243.62 um. Four partitions with three 40 um channels make the top
3,581.76 um wide, and the outline of 1.5:1 makes it 2,400.30 um tall, so the
top's die is 3,590.88 x 2,400.30 um (8.62 mm2). These outlines were fixed at
RTL freeze. :doc:`floorplan` gives the rest of the derivation.

Release 1.4 is a compact derivative of the top, for a slot as wide as the
partition row but shorter. Its die is 3,590.88 x 1,946.70 um (511 rows,
6.99 mm2) against a goal of at most 7,000,000 um2, so its outline is about
1.84:1 and departs from the 1.5:1 above on purpose. Everything else stands
as in release 1.3: the partition and its views, the ports, clocks, modes,
chains, memories, pin sides and order, the grade, and ERRORS stopping at
0xFFFF, which the compact top builds in its own gates from the patched
sources.

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit ``ec69682`` on. Both levels reached GDS and a
whole sign-off run from it, and those runs called for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test.

Verification
------------

The reference model (``model/ncc_model.py``) is bit exact at the ports. The
self-checking testbench (``tests/tb``) computes its own expected results from
this specification, and agrees with the model on the committed cases in
``tests/cases``. One of its runs is the sustained workload, which prints
``FIGURE component_cycles N`` and gives the activity for power.
