Integration notes
=================

These notes are for the chip team that places the matcher. The ports,
formats and reset behaviour are in :doc:`interface`, the floorplan and grid
in :doc:`floorplan`.

Views
-----

``make handoff`` writes the views of both levels into ``build/``:

============================================= ===============================================
View                                          File
============================================= ===============================================
GDS, top with the partitions merged in        ``build/ncc_matcher/final.gds``
GDS, partition                                ``build/ncc_correlator/final.gds``
routed netlists                               ``build/LEVEL/final.v``
constraints as the layout was closed          ``build/LEVEL/final.func.sdc``, ``final.shift.sdc``
partition abstract and timing models          ``ncc_correlator.lef``, ``ncc_correlator_slow.lib``, ``_typ.lib``, ``_fast.lib``
extracted parasitics                          ``build/signoff/LEVEL/parasitics/CORNER.spef``, written by sign-off
============================================= ===============================================

The parasitics come from the sign-off command's own extraction, so they are
the ones that its timing used. The partition's timing models are written one
corner per session, from constraints without a driving cell, so the fast
model carries the fast corner's clock to output. Each is timed on the
partition's routed wires as the sign-off extraction gives them at that
corner, so the models agree with the partition's own sign-off.

Clock and reset
---------------

``clk`` enters on the middle of the north edge and ``ring_clk`` beside it.
The specification holds the insertion delay of ``clk`` at every register,
through the hierarchy, to at most 5.1 ns and the skew to at most 0.7 ns, so
that the neighbours' trees can be matched. Both resets are asynchronous,
active low, and must stay low for at least 160 ns.

Scan
----

``test_mode`` at 1 opens every clock gate and holds every reset inactive.
With ``scan_en`` at 1 the nine chains shift at 25 MHz: chains 0 to 7 on
``clk``, each through one eighth of the top's flops and then through
partition ``k / 2``, chain ``k % 2``, and chain 8 on ``ring_clk``.

Power
-----

The supply straps of the top are on TopMetal2, where the chip grid connects
to them. The static drop limit of 3% per rail is shared as 1.0% inside the
partition and 2.0% at the top.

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
