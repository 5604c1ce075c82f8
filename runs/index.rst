Runs
====

One row per run that decided something. Timing is in ns at the slow corner
in func mode. Hold is the worst of the slow and fast corners; before the
clock tree it is with ideal clocks and is repaired in the tree stage.
Overflow is the placer's final density overflow at placement and the
global router's overflow on real tracks after it. DRC counts the router's
markers after routing and the kit deck's markers at sign-off. Area is the
die in mm2. The first r04 row of the top is the first run from a clean
checkout, before the flow timed on sign-off's extraction; the last two rows
are the second.

=== =================== ========= ====== ====== ====== ======== === =====
Run Level               Stage     WNS    TNS    Hold   Overflow DRC Area
=== =================== ========= ====== ====== ====== ======== === =====
r01 ncc_correlator      placement +0.795 0.0    -0.235 0.099    --  1.076
r01 ncc_matcher         placement +0.742 0.0    -0.678 0.099    --  8.619
r02 ncc_correlator      route     +0.937 0.0    +0.094 0        0   1.076
r02 ncc_matcher         route     +0.459 0.0    +0.070 0        0   8.619
r03 ncc_correlator      sign-off  +0.946 0.0    +0.064 --       0   1.076
r03 ncc_matcher         sign-off  +0.198 0.0    +0.071 --       0   8.619
r04 ncc_matcher         sign-off  -0.002 -0.002 +0.047 --       0   8.619
r04 ncc_correlator      sign-off  +1.028 0.0    +0.062 --       0   1.076
r04 ncc_matcher         sign-off  +0.369 0.0    +0.082 --       0   8.619
r05 ncc_correlator      release   +1.028 0.0    +0.062 --       0   1.076
r05 ncc_matcher         release   +0.369 0.0    +0.082 --       0   8.619
r06 ncc_matcher         route     +0.543 0.0    +0.067 0        0   8.619
r06 ncc_matcher         sign-off  +0.543 0.0    +0.059 --       0   8.619
r07 ncc_correlator      release   +1.028 0.0    +0.062 --       0   1.076
r07 ncc_matcher         release   +0.543 0.0    +0.059 --       0   8.619
r08 ncc_correlator      release   +1.028 0.0    +0.062 --       0   1.076
r08 ncc_matcher         release   +0.543 0.0    +0.059 --       0   8.619
r09 ncc_correlator      placement -0.030 -1.264 -0.194 --       --  1.076
r09 ncc_matcher         placement -0.009 -0.121 -0.697 --       --  8.619
r09 ncc_correlator      route     +0.470 0.0    +0.052 0        0   1.076
r09 ncc_matcher         route     +0.371 0.0    +0.071 0        0   8.619
r09 ncc_correlator      sign-off  +0.470 0.0    +0.052 --       0   1.076
r09 ncc_matcher         sign-off  +0.373 0.0    +0.042 --       --  8.619
r10 ncc_matcher_eco     route     -0.556 -1.756 +0.071 --       0   8.619
r10 ncc_matcher_eco     route     +0.314 0.0    +0.071 --       0   8.619
r10 ncc_matcher_eco     sign-off  +0.314 0.0    +0.042 --       --  8.619
r10 ncc_correlator      release   +0.470 0.0    +0.052 --       0   1.076
r10 ncc_matcher         release   +0.373 0.0    +0.042 --       0   8.619
r10 ncc_matcher_eco     release   +0.314 0.0    +0.042 --       0   8.619
r11 ncc_matcher_compact placement -0.221 -0.658 -0.688 0.099    --  6.990
r11 ncc_matcher_compact glob. rt. +0.427 0.0    +0.097 0        --  6.990
r11 ncc_matcher_compact glob. rt. -0.024 -0.024 +0.099 0        --  6.990
r11 ncc_matcher_compact route     +0.177 0.0    +0.055 0        0   6.990
r11 ncc_matcher_compact sign-off  +0.177 0.0    +0.055 --       --  6.990
r11 ncc_correlator      release   +0.470 0.0    +0.052 --       0   1.076
r11 ncc_matcher         release   +0.373 0.0    +0.042 --       0   8.619
r11 ncc_matcher_eco     release   +0.314 0.0    +0.042 --       0   8.619
r11 ncc_matcher_compact release   +0.177 0.0    +0.055 --       0   6.990
r12 ncc_correlator      release   +0.470 0.0    +0.052 --       0   1.076
r12 ncc_matcher         release   +0.373 0.0    +0.042 --       0   8.619
r12 ncc_matcher_eco     release   +0.314 0.0    +0.042 --       0   8.619
r12 ncc_matcher_compact release   +0.177 0.0    +0.055 --       0   6.990
r13 ncc_correlator      placement -0.015 -0.111 -0.305 0.099    --  1.076
r13 ncc_matcher         placement -0.053 -0.950 -0.689 0.099    --  8.619
r13 ncc_matcher_compact placement -0.046 -0.091 -0.705 0.099    --  6.990
r13 ncc_correlator      route     +0.373 0.0    +0.085 0        0   1.076
r13 ncc_matcher         route     +0.331 0.0    +0.101 0        0   8.619
r13 ncc_matcher_compact route     +0.243 0.0    +0.098 0        0   6.990
r13 ncc_correlator      release   +0.385 0.0    +0.075 --       0   1.076
r13 ncc_matcher         release   +0.249 0.0    +0.101 --       0   8.619
r13 ncc_matcher_eco     release   +0.249 0.0    +0.101 --       0   8.619
r13 ncc_matcher_compact release   +0.133 0.0    +0.050 --       0   6.990
=== =================== ========= ====== ====== ====== ======== === =====

From r09 on the period is the 7.5 ns of the 133 MHz grade. The r09
placement rows are its first run, the 1.1 netlists and flow at 7.5 ns; the
route rows are its last run, after the final stage; the sign-off rows are
the recorded sign-off in the working tree, whose top left DRC to the
release run. The r10 rows are the metal revision of the top (release 1.3):
its second and third runs after the final stage of the change, its
recorded sign-off, which also left DRC to the release run, and the release
run of release 1.3, which rebuilt both levels of 1.2 and made the change.
The r11 rows are the compact top of release 1.4: placement, global route
at the placement densities of 0.55 and 0.65 (the flow keeps 0.55), the
final stage of the run at 0.55, its recorded sign-off, which left DRC to
runs of its own, and the release run of release 1.4, which rebuilt every
level and signed off all four configurations. The r12 rows repeat that
release run on the hand-off state of release 1.4, after the documents, CI
and the project's checks changed. The r13 rows are release 1.5, every
level laid out again with scan-testable clock gates and resets: placement
and route of the working build, then the release run, whose layouts the
working build gave as well except the 1.2-outline top's ECO, which gained
delay cells at its result outputs in between.

Each release's commit, run and figures against its targets are gathered in
:doc:`../doc/releases`.

Records
-------

.. toctree::

   r01_first_placement
   r02_first_gds
   r03_whole_signoff
   r04_clean_signoff
   r05_release
   r06_release_1_1
   r07_release_1_1_top
   r08_release_1_1
   r09_release_1_2
   r10_release_1_3
   r11_release_1_4
   r12_handoff_1_4
   r13_release_1_5
