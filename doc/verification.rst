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
partitions where they stand. In every run the receiver also checks that a
result word it has not taken stays on ``m_axis`` unchanged.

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
rebuild      long regions, each followed at once by a matched one, so the integral build restarts at six points of a half-built image, some with reads in flight
held         receiver stopped for two components: error results fill the result buffer, a formed result waits behind them, the next refinement waits for a place
============ ===================================================================================================================================

Sign-off figures of run r04, with the twelve runs above: every run passes on
the RTL at both levels, and on the synthesized and routed netlists from three
random starts and from all ones. Lines and branches are 100% covered at both
levels. Mutants: 27 of 30 and 17 of 20 in control logic are caught at the
top, and 27 of 30 and 16 of 20 at the partition. Together the runs took
36.8 s at the top and 36.7 s at the partition on a busy machine, against
the 40 s allowed.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor stays listed until a test catches it; the design is not
changed to remove one. The sequencer's ``next_ready`` stuck at 1 in the
wait state, which let a refinement start before the previous result had
left, is now caught by ``held``. The sign-off analysis neither proved the
survivors below equivalent nor set them aside. Read against the RTL, none
of them changes a port of the matcher in zero-delay simulation; for the
last one this holds only from the all-ones start that the mutant runs use.

========= ======================================================= =======================================================================================================================
Level     Mutant                                                  Why the bench does not see it
========= ======================================================= =======================================================================================================================
top       lane clock gate enable stuck at 1 (two draws)           the gate only saves power, and the registers behind it load the same values
top       clock gate of one lane clocked on the inverted clock    the lane takes the same values half a cycle early; unloads read its holding register long after it settles and long before it is overwritten
top       integral read condition ``issue_pass != LAST_PASS``     in the last pass the left half also reads the row above and drops the entry; the read gives way to window reads, and no window uses row 31
top       ``build_start`` of the sequencer not reset              its inputs are 0 in reset, so it clears at the first ``clk`` edge of the reset, before the integral unit leaves reset
top       integral ``active`` stuck at 1 after the last pass      by then every word is fetched and every pass issued, so ``active`` gates nothing; the next build sets it anyway
partition template macro pin register also loaded after a write   writes come only while no pass runs, and every read loads the register again before its word is used
partition bit 5 of lane 13's holding register stuck at 0          moves coarse scores at ``cx = 13`` of angles 0 to 5 by a few counts; only a tie for a place in the top-4 list would show it, and no run builds one there
partition ``cmd_start_q`` not reset                               its input is 0 in reset, so it clears at the first ``clk`` edge of the reset
partition lane ``product_valid`` stuck at 1 (lanes 2 and 13)      each pass's first product restarts the sum and its last loads the holding register; lane 13 also loads it in refinement, in beats that are not scored
partition lane 11 accumulator loaded in every lane clock cycle    the extra loads come before a pass's first product, which restarts the sum
partition pass lane mask never loaded                             from the all-ones start of the mutant runs every lane also runs in refinement, in beats that are not scored; from zeros or a random start every matching run fails
========= ======================================================= =======================================================================================================================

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
``make sram-latency``          read latency of each SRAM wrapper size on the kit's model, in cycles
``make flat-timing``           setup and hold of both levels linked, clk insertion and skew through the hierarchy, at each corner
============================== ==============================================================================================================

What is not run: ``ring_clk`` insertion in flat timing, and gate-level
simulation with delays.
