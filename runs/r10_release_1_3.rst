r10: metal revision of release 1.2 (release 1.3)
=================================================

Release 1.3 changes one rule of the top: ERRORS stops at 0xFFFF instead of
counting modulo 2^16, and stays there until ``rst_n``. The change was made
as an ECO on release 1.2's routed top, with spare cells that 1.2 placed and
new wiring on Metal2 to Metal4 (Via1 to Via3, with Metal1 and Via1 at the
pins). The base layers, the fill, the partition, the clock tree, the pins,
the outline and Metal5 to TopMetal2 with their vias are those of 1.2. This
record gives the change and its gates, the spares within reach and those
chosen, the three runs of the change, the changed layers, the timing of the
changed top and of the changed logic, and the figures against r09.

The change
----------

The RTL patch (``eco/rtl.patch``) adds the sum and the wrap to the ring
node's counter and changes its update::

   assign error_sum = error_count + 16'(ev_error_stream) + 16'(ev_error_result);
   assign error_wrap = error_count[15] & ~error_sum[15];
   ...
   error_count <= error_sum | {16{error_wrap}};

An increment is at most 2, so the sum has wrapped exactly when bit 15 of
the count is set and that of the sum is clear, and the sum is then 0 or 1.
On 1.2's netlist the cone difference is therefore one wrap signal and an OR
of it into every D pin of ``u_ring.error_count``. Nothing else in the cone
changes, and the sum's gates stay as synthesis and repair left them.

Bit 15 of the sum is an ``sg13g2_xnor2_1`` of the count's bit 15 and a
carry term ``c`` (``u_ring._0148_``), and ``count[15] & ~xnor(count[15], c)``
equals ``count[15] & ~c``. The patch takes the wrap from ``c``, one gate
earlier than the sum, as ``and2(count[15], nand2(c, count[15]))``. Each OR
is one of four forms that a spare group offers: ``or2``; ``mux2`` with the
wrap on A1 and S; ``nor2`` followed by the group's ``inv``; and ``xor2``,
which equals the OR wherever the wrap is set because bits 15 to 1 of the sum
are then 0, so it takes no bit 0. A group thus gives four ORs, and the
group's ``buf`` repeats the wrap to them, keeping every net under the
fanout limit of 8. The patch takes 28 cells:

=========== ===== ======================================
Cells       Count Use
=========== ===== ======================================
nand2, and2 2     the wrap, in the group nearest bit 15
buf         5     the wrap's repeater in each group used
or2         4     ORs
xor2        4     ORs of bits 1 to 15
mux2        3     ORs
nor2, inv   10    ORs, five pairs
=========== ===== ======================================

Bench and proof
---------------

The bench patch (``eco/tests.patch``) makes the scoreboard count errors up
to 0xFFFF and adds to the ``errors`` run, so the bench keeps its twelve
runs. One-word packets of unknown kinds, taken one a cycle, bring ERRORS to
0xFFFD; it is read over the ring there, at 0xFFFE, after an error result and
a dropped packet in one cycle (0xFFFF), after one more error and after two
more at once (0xFFFF), and after ``rst_n`` and three more errors (3). Before
anything was laid out, this bench passed on the patched RTL and failed on
1.2's in the ``errors`` run alone (``after two errors at once from 0xFFFE:
register 4 reads 0000, expected ffff``), and five faulty counters of its own
were each caught. The ``errors`` run grew from 101,363 to 168,953 ``clk``
cycles (limit 400,000) and by 0.4 to 0.7 s; the twelve runs took 69.1, 63.9
and 68.4 s against 72.8 and 67.4 s with 1.2's bench, within the machine's
load.

The two errors in one cycle at 0xFFFE rest on the error result's latency in
the present RTL (the packet is taken 19 cycles after the region's header),
which the ports do not show. ``make errors-proof`` (``scripts/errors_proof.py``)
evaluates the counter's next state behind its clock gate for all 65,536
counts and the four pairs of events, with every other input and register
unknown::

   errors-proof: count 0xFFFD, events none 0xFFFD, stream 0xFFFE, result 0xFFFE, both 0xFFFF
   errors-proof: count 0xFFFE, events none 0xFFFE, stream 0xFFFF, result 0xFFFF, both 0xFFFF
   errors-proof: count 0xFFFF, events none 0xFFFF, stream 0xFFFF, result 0xFFFF, both 0xFFFF
   errors-proof: PASS, next error_count = min(error_count + ev_error_stream + ev_error_result, 0xFFFF) in all 262,144 cases

On 1.2's RTL it fails: ``4 of 262,144 cases wrong; count 0xFFFE with
ev_error_stream 1, ev_error_result 1 gives 0x0000, expected 0xFFFF``.

The main bench alone, in a scratch configuration with the patched RTL,
caught 26 of 30 mutants and 17 of 20 in control logic (the bars are 26 and
14), twice, with the seven survivors of 1.2 (r09). None of the 50 mutants
drawn lies in the new logic; the three drawn in the ring node were caught.
The recorded sign-off of the changed top gave the same counts, lines at
100% and branches at 99.8%.

Spare groups within reach
-------------------------

The patch stage counts the groups within 450 um (Manhattan) of the centre
of the counter's 16 registers, at 1634.8, 2173.3 um, before it connects
anything. Six of the top's 64 groups are within reach:

===== ================= ======== ==================================
Group Centre, um        Distance Used for
===== ================= ======== ==================================
g61   1590.3, 2184.1    55.3     the wrap; bits 15, 14, 13 and 12
g56   1592.4, 2064.9    150.8    bits 11, 10, 9 and 8
g57   1708.4, 2065.2    181.6    bits 7, 6 and 5 (its mux2 is shut in)
g62   1944.4, 2182.1    318.4    bit 4
g58   1944.3, 2065.2    417.6    bits 3, 2, 1 and 0
g63   2060.1, 2182.7    434.7    none
===== ================= ======== ==================================

Bits are placed in order of their setup slack in 1.2 (2.120 ns at bit 15
to 4.915 ns at bit 0, on 1.2's extracted wires), each on the free slot with
the shortest wire from its sum's driver to the register, so the late bits
at the end of the carry chain take the nearest groups:

==== ========= ============ ==== ========= ============
Bit  Slot      Wire, est.   Bit  Slot      Wire, est.
==== ========= ============ ==== ========= ============
15   g61 xor2  141 um       7    g57 nor2  362 um
14   g61 mux2  190 um       6    g57 or2   359 um
13   g61 or2   218 um       5    g57 xor2  352 um
12   g61 nor2  177 um       4    g62 nor2  720 um
11   g56 or2   364 um       3    g58 nor2  695 um
10   g56 nor2  363 um       2    g58 or2   697 um
9    g56 xor2  383 um       1    g58 xor2  629 um
8    g56 mux2  357 um       0    g58 mux2  688 um
==== ========= ============ ==== ========= ============

Runs of the change
------------------

Each run is the whole scripted stage on 1.2's routed database: patch
(``flow/scripts/eco_patch.tcl``), route with every other net held
(``eco_route.tcl``), splice (``eco_splice.py``), then the final database,
extraction and GDS. It takes about a minute and a half.

Run 1 took the four nearest groups, whose 16 ORs just fit the 16 bits. The
route stopped before it began: the router found no access point for
``spare_g57_mux2_1/X``. 1.2's router had run a wire over the unused spare's
output pin, and a held wire may not move. The pin is listed in
``flow/ncc_matcher_eco.tcl`` (``eco_shut_pins``), and the reach grew from
400 to 450 um so that the slot could come from another group.

Run 2 routed the 56 changed nets with no violation but missed setup by
0.556 ns (total -1.756 ns) at slow, at ``u_ring.error_count[13]``, whose OR
was in g63, 435 um away. The wrap was taken from bit 15 of the sum, whose
``xnor2_1`` now drove a long wire too (0.78 ns); the wrap's ``and2_1`` drove
five repeaters over 900 um of wire (0.60 ns); and the far ``xor2_1`` drove
the 450 um back to the register (0.73 ns)::

   u_ring._0442_/Y (sg13g2_xnor2_1)     0.78    8.55
   spare_g61_nand2_1/Y (sg13g2_nand2_1) 0.24    8.79
   spare_g61_and2_1/X (sg13g2_and2_1)   0.60    9.39
   spare_g63_buf_1/X (sg13g2_buf_1)     0.31    9.70
   spare_g63_xor2_1/X (sg13g2_xor2_1)   0.73   10.43
   data required time                          9.87    slack -0.56

Run 3 took the wrap from the carry term one gate before the sum, which
also spares the sum's driver the load, and placed the bits by their slack
as above, so that the far groups serve the low bits, whose sums settle 2 to
3 ns earlier. The worst path through the change then ends at bit 1, in
g58, with +0.314 ns::

   u_ring._0440_/Y (sg13g2_nand3_1)     0.39    7.98
   spare_g61_nand2_1/Y (sg13g2_nand2_1) 0.14    8.12
   spare_g61_and2_1/X (sg13g2_and2_1)   0.57    8.69
   spare_g58_buf_1/X (sg13g2_buf_1)     0.38    9.07
   spare_g58_xor2_1/X (sg13g2_xor2_1)   0.56    9.63
   data required time                          9.95    slack +0.31

Two faults of the route script itself were mended on the way, neither of
the design: net names with escaped brackets were read back without their
backslashes, so that the count's bit 15 was held as special wiring and left
open, and the DEF writer takes no held box of odd width as a path, so the
held shapes are dropped before the session writes its DEF, which only the
changed nets' wiring leaves (``tools/README.rst``).

Held wiring and the changed layers
----------------------------------

The route session holds 30,344 nets as 556,837 special shapes and routes
the 56 changed nets alone, on Metal2 to Metal4: 7,800 um of wire (Metal2
770, Metal3 4,576, Metal4 2,453). The splice writes 1.2's DEF entry of every
other net unchanged, and fails otherwise: ``splice: 30344 nets held as in
release 1.2, 56 nets with new wiring, 0 new vias``. The nets are the 16
sums, the count's bit 15 and the carry term, whose loads changed, the 10
tie nets of the groups used, which lost loads, and 28 new nets.

The top's own wiring against 1.2's, by layer (``make eco-layers``,
``scripts/layer_diff.py``):

=============== ======= ======= ===== =======
Layer           1.2     1.3     Added Removed
=============== ======= ======= ===== =======
Metal1          121,793 121,820 48    21
Via1            262,173 262,200 48    21
Metal2          388,183 388,334 352   201
Via2            257,574 257,644 123   53
Metal3          251,961 252,233 380   108
Via3            183,098 183,177 85    6
Metal4          112,508 112,639 140   9
=============== ======= ======= ===== =======

Every other layer, base layers, Via4, Metal5 and the top metals, pins and
labels included, is unchanged. The base layers of the start match the
digest of 1.2's release GDS (``make eco-start-digest``), and a start with one
cell moved by a site fails it on six layers.

Connections changed against 1.2's netlist
-----------------------------------------

From ``scripts/netlist_diff.py`` on the two routed netlists: no instance is
added, removed or resized, and 93 connections changed. Spares used by kind:
and2 1, buf 5, inv 5, mux2 3, nand2 1, nor2 5, or2 4, xor2 4. Spares left:
and2 63, buf 59, inv 59, mux2 61, nand2 63, nor2 59, or2 60, xor2 60,
sdfrbpq 64, with their tie cells.

.. code-block:: text

   instance/pin                                 1.2 net                      new net
   spare_g56_buf_1/A                            spare_g56_tie_lo1_net        eco_errors_wrap
   spare_g56_buf_1/X                            -                            eco_errors_wrap_g56
   spare_g56_inv_1/A                            spare_g56_tie_lo1_net        eco_errors_nor_10
   spare_g56_inv_1/Y                            -                            eco_errors_next_10
   spare_g56_mux2_1/A0                          spare_g56_tie_lo1_net        u_ring._0136_
   spare_g56_mux2_1/A1                          spare_g56_tie_lo1_net        eco_errors_wrap_g56
   spare_g56_mux2_1/S                           spare_g56_tie_lo1_net        eco_errors_wrap_g56
   spare_g56_mux2_1/X                           -                            eco_errors_next_8
   spare_g56_nor2_1/A                           spare_g56_tie_lo0_net        u_ring._0141_
   spare_g56_nor2_1/B                           spare_g56_tie_lo0_net        eco_errors_wrap_g56
   spare_g56_nor2_1/Y                           -                            eco_errors_nor_10
   spare_g56_or2_1/A                            spare_g56_tie_lo0_net        u_ring._0142_
   spare_g56_or2_1/B                            spare_g56_tie_lo0_net        eco_errors_wrap_g56
   spare_g56_or2_1/X                            -                            eco_errors_next_11
   spare_g56_xor2_1/A                           spare_g56_tie_lo1_net        u_ring._0138_
   spare_g56_xor2_1/B                           spare_g56_tie_lo1_net        eco_errors_wrap_g56
   spare_g56_xor2_1/X                           -                            eco_errors_next_9
   spare_g57_buf_1/A                            spare_g57_tie_lo1_net        eco_errors_wrap
   spare_g57_buf_1/X                            -                            eco_errors_wrap_g57
   spare_g57_inv_1/A                            spare_g57_tie_lo1_net        eco_errors_nor_7
   spare_g57_inv_1/Y                            -                            eco_errors_next_7
   spare_g57_nor2_1/A                           spare_g57_tie_lo0_net        u_ring._0135_
   spare_g57_nor2_1/B                           spare_g57_tie_lo0_net        eco_errors_wrap_g57
   spare_g57_nor2_1/Y                           -                            eco_errors_nor_7
   spare_g57_or2_1/A                            spare_g57_tie_lo0_net        u_ring._0132_
   spare_g57_or2_1/B                            spare_g57_tie_lo0_net        eco_errors_wrap_g57
   spare_g57_or2_1/X                            -                            eco_errors_next_6
   spare_g57_xor2_1/A                           spare_g57_tie_lo1_net        u_ring._0130_
   spare_g57_xor2_1/B                           spare_g57_tie_lo1_net        eco_errors_wrap_g57
   spare_g57_xor2_1/X                           -                            eco_errors_next_5
   spare_g58_buf_1/A                            spare_g58_tie_lo1_net        eco_errors_wrap
   spare_g58_buf_1/X                            -                            eco_errors_wrap_g58
   spare_g58_inv_1/A                            spare_g58_tie_lo1_net        eco_errors_nor_3
   spare_g58_inv_1/Y                            -                            eco_errors_next_3
   spare_g58_mux2_1/A0                          spare_g58_tie_lo1_net        u_ring._0120_
   spare_g58_mux2_1/A1                          spare_g58_tie_lo1_net        eco_errors_wrap_g58
   spare_g58_mux2_1/S                           spare_g58_tie_lo1_net        eco_errors_wrap_g58
   spare_g58_mux2_1/X                           -                            eco_errors_next_0
   spare_g58_nor2_1/A                           spare_g58_tie_lo0_net        u_ring._0126_
   spare_g58_nor2_1/B                           spare_g58_tie_lo0_net        eco_errors_wrap_g58
   spare_g58_nor2_1/Y                           -                            eco_errors_nor_3
   spare_g58_or2_1/A                            spare_g58_tie_lo0_net        u_ring._0124_
   spare_g58_or2_1/B                            spare_g58_tie_lo0_net        eco_errors_wrap_g58
   spare_g58_or2_1/X                            -                            eco_errors_next_2
   spare_g58_xor2_1/A                           spare_g58_tie_lo1_net        u_ring._0122_
   spare_g58_xor2_1/B                           spare_g58_tie_lo1_net        eco_errors_wrap_g58
   spare_g58_xor2_1/X                           -                            eco_errors_next_1
   spare_g61_and2_1/A                           spare_g61_tie_lo0_net        u_ring.error_count[15]
   spare_g61_and2_1/B                           spare_g61_tie_lo0_net        eco_errors_wrap_n
   spare_g61_and2_1/X                           -                            eco_errors_wrap
   spare_g61_buf_1/A                            spare_g61_tie_lo1_net        eco_errors_wrap
   spare_g61_buf_1/X                            -                            eco_errors_wrap_g61
   spare_g61_inv_1/A                            spare_g61_tie_lo1_net        eco_errors_nor_12
   spare_g61_inv_1/Y                            -                            eco_errors_next_12
   spare_g61_mux2_1/A0                          spare_g61_tie_lo1_net        u_ring._0149_
   spare_g61_mux2_1/A1                          spare_g61_tie_lo1_net        eco_errors_wrap_g61
   spare_g61_mux2_1/S                           spare_g61_tie_lo1_net        eco_errors_wrap_g61
   spare_g61_mux2_1/X                           -                            eco_errors_next_14
   spare_g61_nand2_1/A                          spare_g61_tie_lo0_net        u_ring._0148_
   spare_g61_nand2_1/B                          spare_g61_tie_lo0_net        u_ring.error_count[15]
   spare_g61_nand2_1/Y                          -                            eco_errors_wrap_n
   spare_g61_nor2_1/A                           spare_g61_tie_lo0_net        u_ring._0145_
   spare_g61_nor2_1/B                           spare_g61_tie_lo0_net        eco_errors_wrap_g61
   spare_g61_nor2_1/Y                           -                            eco_errors_nor_12
   spare_g61_or2_1/A                            spare_g61_tie_lo0_net        u_ring._0146_
   spare_g61_or2_1/B                            spare_g61_tie_lo0_net        eco_errors_wrap_g61
   spare_g61_or2_1/X                            -                            eco_errors_next_13
   spare_g61_xor2_1/A                           spare_g61_tie_lo1_net        u_ring._0150_
   spare_g61_xor2_1/B                           spare_g61_tie_lo1_net        eco_errors_wrap_g61
   spare_g61_xor2_1/X                           -                            eco_errors_next_15
   spare_g62_buf_1/A                            spare_g62_tie_lo1_net        eco_errors_wrap
   spare_g62_buf_1/X                            -                            eco_errors_wrap_g62
   spare_g62_inv_1/A                            spare_g62_tie_lo1_net        eco_errors_nor_4
   spare_g62_inv_1/Y                            -                            eco_errors_next_4
   spare_g62_nor2_1/A                           spare_g62_tie_lo0_net        u_ring._0128_
   spare_g62_nor2_1/B                           spare_g62_tie_lo0_net        eco_errors_wrap_g62
   spare_g62_nor2_1/Y                           -                            eco_errors_nor_4
   u_ring.error_count[0]$_DFF_PP0_/D            u_ring._0120_                eco_errors_next_0
   u_ring.error_count[10]$_DFF_PP0_/D           u_ring._0141_                eco_errors_next_10
   u_ring.error_count[11]$_DFF_PP0_/D           u_ring._0142_                eco_errors_next_11
   u_ring.error_count[12]$_DFF_PP0_/D           u_ring._0145_                eco_errors_next_12
   u_ring.error_count[13]$_DFF_PP0_/D           u_ring._0146_                eco_errors_next_13
   u_ring.error_count[14]$_DFF_PP0_/D           u_ring._0149_                eco_errors_next_14
   u_ring.error_count[15]$_DFF_PP0_/D           u_ring._0150_                eco_errors_next_15
   u_ring.error_count[1]$_DFF_PP0_/D            u_ring._0122_                eco_errors_next_1
   u_ring.error_count[2]$_DFF_PP0_/D            u_ring._0124_                eco_errors_next_2
   u_ring.error_count[3]$_DFF_PP0_/D            u_ring._0126_                eco_errors_next_3
   u_ring.error_count[4]$_DFF_PP0_/D            u_ring._0128_                eco_errors_next_4
   u_ring.error_count[5]$_DFF_PP0_/D            u_ring._0130_                eco_errors_next_5
   u_ring.error_count[6]$_DFF_PP0_/D            u_ring._0132_                eco_errors_next_6
   u_ring.error_count[7]$_DFF_PP0_/D            u_ring._0135_                eco_errors_next_7
   u_ring.error_count[8]$_DFF_PP0_/D            u_ring._0136_                eco_errors_next_8
   u_ring.error_count[9]$_DFF_PP0_/D            u_ring._0138_                eco_errors_next_9

Timing of the changed top
-------------------------

The five worst setup ends of the changed top at the slow corner, in the
flow's final report on the sign-off extraction:

================================================== ======
End                                                Slack
================================================== ======
u_ring.error_count[1] (D)                          +0.314
u_buffer.g_full[1].u_sram.rdata[15] (D)            +0.37
u_buffer.g_full[1].u_sram.rdata[18] (D)            +0.37
u_buffer.g_full[1].u_sram.rdata[53] (D)            +0.37
u_normalizer.s1_low[26] (D)                        +0.37
================================================== ======

The worst path through the changed logic is the first. Hold at the
counter's D pins, the ends of every path through the change: +0.99 ns at
slow and +0.35 ns at fast (bit 12); the top's worst hold is 1.2's, +0.042 ns
at fast at the stream's skid registers.

Figures against r09
-------------------

Recorded sign-off of the changed top in the working tree (all checks but
DRC, whose run follows in the release run), against r09's recorded top:

==================================== ============== ====================
Figure                               r09, 1.2 top   r10, 1.3 top
==================================== ============== ====================
setup, slow, func                    +0.373 ns      +0.314 ns
hold, worst corner                   +0.042 ns      +0.042 ns
power, workload, typical             82.67 mW       82.67 mW
IR drop, VDD and VSS                 0.043%, 0.038% 0.043%, 0.038%
wire length                          2,807,630 um   2,814,980 um
cell area                            552,655 um2    552,655 um2
cells added, removed, moved, resized --             0, 0, 0, 0
nets rerouted                        --             56 (goal at most 56)
mutants, main bench                  26/30, 17/20   26/30, 17/20
coverage, lines and branches         100%, 99.8%    100%, 99.8%
synthesized cells                    22,801         22,699
==================================== ============== ====================

Flat timing of the changed top with its partitions (working build, on the
recorded sign-off's parasitics) against 1.2's:

=========================== ================= =================
Figure                      1.2               1.3
=========================== ================= =================
setup, slow                 +0.371 ns         +0.314 ns
hold, slow and fast         +0.188, +0.047 ns +0.188, +0.047 ns
clk insertion, slow         3.575 ns          3.576 ns
clk skew, slow/typ/fast     0.283/0.179/0.137 0.275/0.176/0.137
=========================== ================= =================

Skew at slow fell by 8 ps because the earliest register of 1.2,
``u_ring.snapshot_ack_delay[0]``, now comes 13 ps later (3.122 to 3.135 ns,
midway between early and late): its leaf net, ``clknet_leaf_125_clk``, also
clocks the spare flop of group g61, and the new wiring near that group adds
coupling to it. The tree's cells and wires are 1.2's.

The synthesized count is that of the patched RTL, the reference of the
equivalence checks; the layout is not made from it. The change's stage,
from 1.2's database to the changed top's GDS, takes about a minute and a
half.

Release run
-----------

Release 1.3 is ``0a4dd9b``. Its release run cloned that commit into an
empty folder with an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff``: 73 min 19 s and 1 min
23 s, beside a DRC run of the changed top with the kit's extra rules on
four cores. It rebuilt both levels of release 1.2, made the change and its
views and hand-offs, and signed off three configurations::

   SIGNOFF PASS ncc_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ncc_matcher: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ncc_matcher_eco: 32 passed; not applicable: rebuilt, faults

The partition and the top gave r09's figures (setup +0.470 and +0.373 ns,
hold +0.052 and +0.042 ns, power 14.84 and 82.67 mW), and the changed top
the recorded ones above, all within the record check's bounds. From the
changed top's report:

.. code-block:: text

   frozen  ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes;
           layer/Metal5, TopMetal1, TopMetal2, Via4, TopVia1, TopVia2: 0 changes
   goals   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0);
           nets_rerouted 56 (at most 56)
   drc     ran 590 KLayout rules
   lvs     compared 237008 instances, 30950 nets and 226 ports
   levels  build/signoff/ncc_correlator/report.json says PASS

The project's own checks passed on the same build, those of 1.2's levels
and those of the change::

   base-digest: PASS (10 layers of build/ncc_matcher/final.gds match eco/ncc_matcher_1_2.base.txt, 8 s)
   layer-diff: PASS (7 layers changed, all allowed: 8/0 Metal1.drawing, 10/0 Metal2.drawing, 19/0 Via1.drawing,
               29/0 Via2.drawing, 30/0 Metal3.drawing, 49/0 Via3.drawing, 50/0 Metal4.drawing)
   errors-proof: PASS, next error_count = min(error_count + ev_error_stream + ev_error_result, 0xFFFF) in all 262,144 cases
   flat-timing slow: PASS, typ: PASS, fast: PASS (changed top with its partitions)
   scan-shift ncc_matcher: PASS (9 chains)
   xcheck: PASS (13 outputs, 600 cycles after reset), on the patched RTL and on the changed netlists
   withdrawn: PASS (32 files)

``make handoff`` passed, with ``check-handoff: PASS`` for 1.3's folder
(``ncc_matcher: 832 spare cells in 64 groups, 28 of them used``). The
changed top's DEF in the release build equals the one of the working build
byte for byte.

.. image:: img/r10_change.png
   :alt: The change: counter registers cyan, used spares yellow, free spares red, new wires by layer

.. image:: img/r10_ncc_matcher_eco_final.png
   :alt: Routed top of release 1.3

CI on ``c1099a5`` (the release commit and a tools note), in a clean clone
with an empty home, passed in 31 min 36 s, the changed top's function
checks on the patched copy in 525 s of it, beside ``make own-faults`` on the
release build. That caught all 45 planted faults: the moved-cell start,
1.2's wrapping counter and 14 faults of 1.3's hand-off (two of them on used
spares), and the 29 of the other checks.

DRC with the kit's extra rules
------------------------------

Outside a release, the sign-off command's DRC of a top runs the kit's
extra rules as well. Run so on the changed top in the working build (on
four cores beside the other runs, 3 h 36 min), it ran 862 rules and failed
on one::

   FAIL  drc          3 of 4 items passed, 12957 s
         fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
         (All features are on a drawing grid of 5 nm)' at (3521.03, 339.78) in ncc_matcher, ... and 8189 more
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist,
         RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Every one of 512 markers sampled evenly from the 8,192 (the report's cap)
lies on a Metal1 pin shape of the kit's cell ``RM_IHPSG13_1P_BLDRV`` inside
a 512 x 64 SRAM. The kit's own GDS of that macro has 795 Metal1 pin shapes
off the 5 nm grid, so the markers are the kit's drawing, in macros that the
same check says it takes as black boxes. The six extra rule sets, the front
and well rules and every other offgrid rule found nothing.

The item stands in ``signoff/pending`` as a fault of the command
(``tool:``). ``make eco-pin-grid`` (``scripts/pin_grid.py``) stands in for
it: every Metal1 pin shape of the changed top outside the kit's SRAMs must
be on the 5 nm grid. It passes (0 of 1,213,737 off; 10,669 of 312,335
inside the kit's SRAMs are off), and fails on a copy with one pin shape of
``sg13g2_inv_1`` moved by 1 nm (``make eco-faults``). CI on ``eb6631e``, with the row
and the stand-in, passed in 30 min 30 s. The release run of
r10 ran the release bars, which leave the extra rules out, before this was
found, and the row was added after it; release 1.2's top holds the same
SRAMs, and its extra rules were not run.

Not run
-------

- Increments of 2 at 0xFFFD are not driven at the ports, since a run passes
  0xFFFD once; those at 0xFFFE rest on a latency that the ports do not
  show. ``make errors-proof`` covers every count and pair of events.
- The reference model (``model/ncc_model.py``) still counts errors without
  a limit. No committed case comes near 0xFFFF errors.
- The drawn mutants hold none in the new logic, so the mutant bars say
  nothing of it; the errors run, the bench's own faulty counters and the
  proof stand in.
- ``scripts/layer_diff.py`` compares the top's own wiring, and the digest
  the base layers of the whole tree. The partition's and the SRAMs' metal
  is compared by neither; the partition's GDS is the one that the same
  build signs off at its own level.
- Not run: a second mutant draw, gate-level simulation with delays, the
  flow's own IR analysis at 7.5 ns, and ``ring_clk`` insertion through the
  hierarchy (as in r09).
