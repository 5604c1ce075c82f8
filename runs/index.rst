Runs
====

One row per run that decided something. Timing is in ns at the slow corner
in func mode unless a row says otherwise; hold before the clock tree is with
ideal clocks and is repaired in the tree stage. Overflow is the placer's
final density overflow, DRC the router's markers, area the die.

=== ============== ========= ====== === ====== ======== === ==========
Run Level          Stage     WNS    TNS Hold   Overflow DRC Area (mm2)
=== ============== ========= ====== === ====== ======== === ==========
r01 ncc_correlator placement +0.795 0.0 -0.235 0.099    --  1.070
r01 ncc_matcher    placement +0.742 0.0 -0.678 0.099    --  8.619
=== ============== ========= ====== === ====== ======== === ==========

Records
-------

.. toctree::

   r01_first_placement
