Verification
============

The matcher is checked at three levels: the reference model against cases
built to have known answers, the testbench against the RTL and the netlists,
and the project's own checks of the layout. The sign-off command runs the
testbench on the RTL, on the synthesized and on the routed netlists, and
draws mutants from the RTL.

Reference model
---------------

``model/ncc_model.py`` follows every packet rule and the score arithmetic of
:doc:`interface` bit for bit. ``model/make_cases.py`` writes the committed
cases in ``tests/cases`` and checks each of them before writing: exact pastes
must be found at the pasted offset with 0x7FFF, and every matched result must
agree with a floating-point score computed apart from the model within three
counts. ``tests/model`` tests the score rule, decimation, the schedule order,
the tie rules and the packet rules.

=============== ======= ===============================================================
Case            Regions Purpose
=============== ======= ===============================================================
exact_paste     6       I = T at even and odd offsets, I = 2T + 5, I = 255 - T, corners
lanes_low       8       best match at each even coarse x, all four partitions
lanes_high      8       the same at the other offsets
template_errors 9       short, long, out-of-range and header-only packets
extremes        6       flat and saturated windows, negative best score
threshold_zero  4       presence at the edge of a signed threshold
ordering        5       ties between angles and offsets
sustained       4       the cycle figure
=============== ======= ===============================================================

Testbench
---------

The testbench (``tests/tb``) computes its own expected results from the
specification and compares each committed case with the model's expected
words as well. It stands the matcher once as ``dut`` and tests the
partitions where they stand.

============ ===================================================================================================================================
Run          Checks
============ ===================================================================================================================================
workload     sustained regions at full rate: ``FIGURE component_cycles``, ``FIGURE isolated_cycles``
cases        every committed case, with a clk reset between cases
backpressure random ``m_axis_tready``, stream gaps, results once and in order, RESULTS reads in flight, three angles that tie in the coarse pass
errors       every packet error, lengths that a wrapping counter would take for exact ones, ERRORS and VALID over the ring
order        templates meeting running components, with and without source pauses
hres_phase   the next region arriving at every phase of a coarse row
reset_clk    ``rst_n`` alone at 160 ns in mid-traffic, refused ring write, THRESHOLD still in force, access in the first cycle after
reset_ring   ``ring_rst_n`` alone in each cycle of a write and of a status read
reset_both   both resets together from a random start and in mid-traffic
ring         every register, statuses 1 and 2, foreign frames, one-cycle pass-through
============ ===================================================================================================================================

Sign-off figures of commit ``ec69682``: every run passes on the RTL, and on
the synthesized and routed netlists from three random starts and from all
ones. Lines and branches are 100% covered at the partition. Mutants: 27 of
30 and 16 of 20 in control logic are caught at both levels.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor stays listed until a test catches it; the design is not
changed to remove one.

==================================================== =============================================================================================
Mutant                                               Status
==================================================== =============================================================================================
lane clock gate enable stuck at 1 (two draws)        the gate only saves power, and the registers behind it load the same values; no port shows it
clock gate of one lane clocked on the inverted clock a half-cycle shift that zero-delay simulation is not expected to expose; not analysed further
integral read condition ``issue_pass != LAST_PASS``  open: no test reaches a difference yet
``build_start`` of the sequencer not reset           open: no test reaches a difference yet
integral ``active`` stuck at 1                       open: no test reaches a difference yet
sequencer ``next_ready`` stuck at 1                  open: no test reaches a difference yet
==================================================== =============================================================================================

Project checks
--------------

============================== ==============================================================================================================
Check                          What it holds
============================== ==============================================================================================================
``scripts/check_floorplan.py`` utilization, keep-outs, bank channel, partition channels, pin edges, macro orientation, chains, routing layers
``scripts/check_faults.sh``    each floorplan item fails on its planted fault
``scripts/check_withdrawn.sh`` no withdrawn macro in any netlist, DEF or source file
``make scan-shift``            a walking one and a pseudo-random pattern through every chain of the routed netlists
``make xcheck``                no unknown control output after both resets, from an all-X start, on the RTL and the routed netlists
``make flat-timing``           setup and hold of both levels linked, clk insertion and skew through the hierarchy
============================== ==============================================================================================================

What is not run: the typical corner in flat timing, ``ring_clk`` insertion
in flat timing, and gate-level simulation with delays.
