Design review
=============

The plan was reviewed before design work by reading concrete cases through
it. Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Rows R1 to R12 come from
the first round, S1 to S3 from a second reading of the plan, C1 to C4
from a reading of the rate changes of release 1.1, V1 from a gap of the
bench that the mutant check of release 1.1 showed, G1 to G5 from a
review of the 133 MHz grade of release 1.2, E1 to E6 from a review of
the metal-only change of release 1.3, D1 to D4 from a review of the compact
derivative of release 1.4, D5 to D8 from a second reading of release
1.3's documents and records, and T1 from a reading of scan test. The
testbench runs are
those of ``tests/tb`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window equal to the template gives a quotient of exactly 1.0, which
       wraps to 0x8000 in Q1.15, so the true position drops out of the top-4
       and presence is false.
     - high
     - The quotient saturates at 0x7FFF; the model does the same.
     - case ``exact_paste`` (I = T at even and odd offsets, I = 2T + 5,
       I = 255 - T), run ``cases``
   * - R2
     - All four partitions end a row pass together and each drives 16
       scores, but the normalizer takes one a cycle, so 48 of 64 are lost.
     - high
     - Lanes keep their results in holding registers and the sequencer
       unloads partition 0 to 3 in turn during the next pass.
     - case ``lanes`` (best match at each of the 16 lane positions and in
       each partition), run ``cases``
   * - R3
     - A short template for a valid angle overwrites part of it and leaves
       the old sums and valid bit; a long one writes into the next angle.
     - high
     - The header clears the valid bit, writes stop after 128 words, sums
       and valid bit are written only at an exact-length last word, and
       angles above 23 write nothing.
     - case ``template_errors``, run ``errors``
   * - R4
     - A reset of one domain alone makes the toggle handshake replay or
       invent a transfer, and ring writes during ``rst_n`` are taken and
       lost.
     - high
     - Each domain clears its end of every crossing when it sees either
       reset, the ring node refuses writes during ``rst_n``, and each
       minimum reset length covers the other clock.
     - runs ``reset_ring``, ``reset_clk``, ``reset_both``
   * - R5
     - The template macros' supply pins are upright Metal4 bars; rotated,
       they run beside the horizontal Metal5 straps and get no vias, and
       the two banks' bits end up far apart.
     - high
     - Macros unrotated and face to face (MX below, R0 above) with a channel
       of about 100 um, Metal5 straps crossing the Metal4 bars.
     - floorplan check (orientation, channel), sign-off grid and ir checks
       at the partition
   * - R6
     - A registered ``m_axis_tready`` sends an accepted result a second
       time.
     - high
     - ``m_axis_tready`` drives the result registers' hold enable directly,
       with a 4.3 ns budget.
     - run ``backpressure``
   * - R7
     - A template accepted while an earlier region waits rewrites an angle
       before that region is scored, and a registered ``s_axis_tready``
       takes words that have nowhere to go.
     - medium
     - Packets take effect in stream order; a template waits, its header and
       skid words held, until every earlier region has its result.
     - run ``order``
   * - R8
     - The coarse pass reads the half-resolution macro while the decimator
       writes the next region into it.
     - medium
     - Reads go first; writes wait in a four-word queue, and the stream
       stalls while it is full.
     - run ``hres_phase``
   * - R9
     - A template brings 128 words at one a cycle, but the partition must
       take 162 writes through one port.
     - medium
     - The stream stalls one cycle for each extra word, 162 cycles a
       template. Since release 1.1 template words are taken one every four
       cycles and the extra words are written between them, 514 cycles a
       template.
     - runs ``cases`` and ``workload`` (templates at full stream rate, then
       regions checked)
   * - R10
     - A full-width normalizer needs about 2,560 scan flops, most of the
       top's cell budget.
     - medium
     - 18-bit mantissas with exponents, truncation fixed in the
       specification and the model.
     - cell count of the first synthesis in ``runs/``; case ``extremes``
   * - R11
     - SRAM input hold is worst at the slow corner, and the read leaves
       about 1.1 ns of slack, less than skew plus derate if the SRAM is
       clocked late.
     - medium
     - Hold repaired at slow and fast, each SRAM and its pin registers on
       one leaf buffer.
     - placed and signed-off slack at slow and fast at both levels
   * - R12
     - With ``scan_en`` held by case analysis in both modes, its tree and
       the capture paths are never timed. (The claim that a constant
       ``scan_en`` breaks the timing rule does not stand, since it differs
       between modes.)
     - medium
     - In shift only ``test_mode`` is held; ``scan_en`` is free with an
       input delay.
     - timing in shift at both levels
   * - S1
     - After ``rst_n`` alone the ``clk`` copy of THRESHOLD is back at its
       reset value while the ring register still holds the programmed one,
       and nothing sends it again; a write acknowledged just before the
       reset is lost the same way.
     - high
     - The ring node sends THRESHOLD after either reset ends, and
       ``s_axis_tready`` stays low until the copy has arrived.
     - run ``reset_clk`` (programmed threshold still decides presence after
       the reset)
   * - S2
     - A reset of one domain reaches running flops of the other
       asynchronously, so a write and its status can disagree, and a
       cleared toggle can be seen a cycle before the reset that cleared it.
     - high
     - The other domain's reset is only ever seen through a synchronizer of
       one's own, never as an asynchronous reset; toggle detection is
       delayed by two more flops; held data is not reset.
     - runs ``reset_ring`` and ``reset_both``; crossing check at sign-off
   * - S3
     - A region that arrives while the matcher is idle has no earlier
       refinement to hide its 2,048-cycle integral build, so the component
       takes about 40,700 cycles.
     - medium
     - The build starts as soon as the integral memory is free and follows
       the half-resolution rows as they are written; only an unload whose
       rows are unfinished waits.
     - run ``workload`` (``FIGURE isolated_cycles``)
   * - C1
     - With the paced unload the coarse scores of a pass reach the top-4
       list one every second cycle from cycle ``S + 24`` to ``S + 156``,
       with a gap of four cycles at each partition, but the specification
       still said that the 64 scores take 68 cycles and enter one a cycle,
       so a check written from it fails.
     - low
     - The specification's coarse pass gives 136 cycles of unload commands
       and the scores one every second cycle from ``S + 24`` to
       ``S + 156``, and :doc:`units` derives the unload's cycles.
     - ``make pace-checks`` (no pass ends before the unload before it and
       all its scores are done, normalizer items at least two cycles
       apart); runs ``cases`` and ``workload``
   * - C2
     - The specification's size paragraph still named twelve squarers of
       5,300 cells for the template sums, while the stream input now has
       three 8-bit squarers at one template word every four cycles.
     - low
     - The size paragraph names the three squarers and the stream input's
       3,165 synthesized cells.
     - document only
   * - C3
     - As first written for release 1.1, the units page said that every
       gate enable comes from flops, but the two skid entry gates of the stream input take ``s_axis_tvalid`` from
       the pin through an AND, an input path to a latch that no budget
       covered. It also said that the stream input's counters stay on
       ``clk``, while the word count and the packet state run on the gate
       of the skid head. A timing or gating check written from it would
       flag the skid gates and miss the gated counters.
     - low
     - The stream input's section states the exception once, with its
       budget (the 3.75 ns input delay and the AND, against the gate's
       setup at its clock edge) and the hold repair it needs, and names the
       registers that stay on ``clk``.
     - all 12 main bench runs pass with the gated skid entries; sign-off
       of run r06 times the path, with hold at the skid registers the
       top's worst at +0.059 ns
   * - C4
     - A template header arrives while a region is held. The header is
       taken in cycle 0 and its first word in cycle 1, and
       ``s_axis_tready`` is low from cycle 2, so only one further word is
       taken, where the interface said at most two.
     - low
     - The interface says the header and at most one further word.
     - run ``order``, which allows at most two words taken early and so
       checks only the looser bound
   * - V1
     - The bench compares only the best score of each component. No best
       score of its runs depended on the last four steps of the divider, so
       bit 5 of the third divider unit's divisor stuck at 0 passed every run
       of the main bench (mutant draw 10 at the top).
     - medium
     - No change to the design. The case ``divider_low_bits`` holds three
       components whose best score the fault moves by one count: two
       near-exact pastes at ``d = 0`` (0x7F8D) and a noisy one at
       ``d = -1`` (0x2EED), found by ``model/make_cases.py`` with a model
       of the faulty divider.
     - case ``divider_low_bits``, run ``cases``
   * - G1
     - At 7.5 ns the region buffer's read misses: the 512 x 64 macro gives
       its word 6.77 to 6.82 ns after its clock at the slow corner, and on
       the r08 layout the read of the second full-resolution macro reads
       -0.290 ns in flat timing, with a clock lead of 0.266 ns.
     - high
     - Read registers of the 512 x 64 and 256 x 64 macros move to the data
       pins after global placement, which takes off the buffer that the
       long wire needed; after the tree each SRAM whose read keeps less than
       0.3 ns is clocked earlier from a tree net nearer the root, its
       registers left where the tree put them.
     - ``make flat-timing`` (each SRAM's lead, read and input slack), slack
       at the slow corner at both levels, run r09
   * - G2
     - One tie cell a spare group would drive 15 or more inputs, against
       the cells' fanout limit of 8.
     - medium
     - Each group takes a new tie cell whenever the last drives 8 inputs:
       three tie-low cells and one tie-high cell a group.
     - electrical check at both levels, run r09
   * - G3
     - A spare flop marked dont_touch stops the tree builder, and one with
       a tied clock fails the constrained check.
     - medium
     - The spare flop is clocked from ``clk`` and left free, so the tree
       builder takes it in; its arrival counts in the skew.
     - clock tree stage, clocks and constrained checks at both levels, run
       r09
   * - G4
     - The locked main bench is at its mutant bar at the top, and retimed
       RTL is drawn again, so an RTL change for timing could drop the count
       below the bar.
     - medium
     - Each RTL change is counted with the main bench alone before it is
       laid out. The 133 MHz grade closed without an RTL change, so the
       count of r08 stands.
     - mutants at both levels in the release run, run r09
   * - G5
     - The record check fails a release run whose figures moved from
       ``runs/signoff.csv``, and period, exception bounds and power all move
       at 7.5 ns.
     - medium
     - Both levels are signed off with ``--record`` in the working tree, the
       partition first, and ``runs/signoff.csv`` goes into the release
       commit.
     - record check in the release run, run r09
   * - E1
     - An incremental route on the routed top moves neighbours and clock
       trunks on Metal1 to Metal4, which a frozen check of Metal5 and above
       does not see.
     - high
     - Every unchanged net is held as special wiring while the changed nets
       are routed, and only their wiring is spliced into the patched DEF,
       which must hold every other net's entry exactly as 1.2 has it.
     - splice check, and frozen with the goal on ``nets_rerouted`` in the
       changed top's sign-off, run r10
   * - E2
     - A resynthesized cone does not map onto the repaired netlist or onto
       the gate kinds of a spare group.
     - high
     - The patch is written on the routed top's netlist at the counter's D
       pins, in or2, mux2, xor2 and nor2 with an inverter, after the groups
       within reach (600 um) are counted. The changed netlist is proved against the
       patched RTL's synthesis.
     - equiv and rtl of the changed top, run r10
   * - E3
     - A thirteenth bench run fails the design check.
     - medium
     - The saturation test is part of the ``errors`` run.
     - design and bench checks of the changed top, CI
   * - E4
     - Flat timing, scan shift and the four-state check read 1.2's top, not
       the changed one.
     - medium
     - Each has a target of its own that reads the changed top's netlist,
       and flat timing the parasitics of the changed top's sign-off run.
     - ``eco-flat-timing``, ``eco-scan-shift``, ``eco-xcheck`` in the
       release run, run r10
   * - E5
     - The frozen check compares the change with whatever was rebuilt, not
       with release 1.2's masks.
     - high
     - A digest of 1.2's base layers and fill, taken from its release GDS,
       is committed, and the rebuilt start's GDS had to match it. Since the
       top was laid out again with scan-testable clock gates and resets
       (T1), the change starts from that top, and the check runs only at
       ``82fa964`` and before.
     - ``eco-start-digest`` in the release runs up to r12, with a planted
       start that has one cell moved, run r10
   * - E6
     - A spare pin can be shut in by wiring that the top routed over the
       unused spare, so the router finds no access point (in the top laid
       out again, the buffer of group g36 and the or2 of g47).
     - medium
     - Such pins are listed for the patch, which takes no slot whose gates
       or group buffer are shut in and moves to the next group within
       reach.
     - route stage of the change, run r10
   * - D1
     - The east end's macro stack does not fit in 511 rows: 150 + 191.34 +
       12 + 118.78 + 60 + 118.78 + 40 = 690.9 um against 687.96 um, and an
       outline of 1.84:1 rounds to 514 rows and 7,031,087 um2, over the
       area goal.
     - high
     - The outline is set as 511 rows. Places round down to the row grid,
       so 1.2's gap and channel stand exactly as placed (147.42 and
       58.88 um), and the north margin gives way from 43.76 to 39.98 um.
       The congestion map at global route, with a second density, kept the
       gap and the density of 1.2.
     - floorplan check of the compact level and the die area goal of its
       sign-off, run r11
   * - D2
     - The DRC row of the changed top and its pin grid check cover the
       changed top only, while the compact top has the same SRAMs.
     - medium
     - The compact top runs the kit's extra rules outside the release, and
       the pin grid check ran on its GDS in the release run with a planted
       off-grid pin. The row's cause was found to be the order of the runs
       (D7). Both pin grid checks were retired after r11, because the
       off-grid Metal1 rule is in the kit's main deck, which sign-off's DRC
       runs in every release run (:doc:`verification`, Project checks).
     - ``compact-pin-grid`` and ``compact-faults`` in the release run, DRC
       with the extra rules, run r11. After r11, sign-off's DRC in every
       release run, where the rule passed in r10, r11 and r12.
   * - D3
     - CI places no top, and the floorplan check knows only the partition
       and 1.2's top.
     - medium
     - CI runs the compact top's early run on the synthesis that it shares
       with the changed top. The floorplan check learns the compact level
       and runs on it in the release run, with its planted faults; its
       scan item now leaves out the destinations of qualified crossings,
       which failed it at both tops.
     - ``early_ncc_matcher_compact`` in CI, ``compact-floorplan`` and
       ``check_faults.sh`` for the compact level, run r11
   * - D4
     - The derivative's area goal is not in the locked limits.
     - low
     - The compact top's configuration adds ``die_area_um2`` at most
       7,000,000 to the locked limits, which leave the outline out.
     - goals check of the compact top, run r11
   * - D5
     - The README listed ``signoff/pending`` as empty among what is closed
       while it held a row.
     - low
     - The README lists the row and what the release run does with it.
     - README, run r11
   * - D6
     - The README said a release run of the current tree would stop on the
       open row, but a row under which nothing fails must be removed, and
       with ``--release`` the extra rules are not run.
     - medium
     - The row was tried again (D7) and removed, and the README says what
       the release run of 1.4 did.
     - release run, run r11
   * - D7
     - The DRC row rested on 512 sampled markers, and did not say whether
       they lie in the top's SRAMs or in the partitions', nor why the
       partition's own run with the same macro was clean.
     - high
     - All 8,192 markers lie in the partitions' 512 x 64 SRAMs (1,024 in
       each), none in the top's. The check takes a hardened block as a
       black box only when it finds a passing whole run of that block on
       the same GDS. The changed top's DRC had run before the partition's
       whole run on that GDS, so the partitions were checked flat with
       their SRAMs inside. Run after it, the same check passes.
     - DRC of the changed and the compact top with the extra rules after
       the partition's whole run, run r11
   * - D8
     - The reference model counted errors without a limit while the
       changed and the compact top stop at 0xFFFF.
     - medium
     - ``eco/model.patch`` limits the patched model's count, with a model
       test from 0xFFFD and from reset that fails on the unlimited count.
     - ``make eco-model-test`` in CI and the release run, planted fault
       ``unlimited_errors``, run r11
   * - T1
     - In a scan capture every clock gate was open through ``test_mode`` and
       every reset held inactive, so a gate enable or a reset path stuck at
       one value gave the same response as a good die. A partition whose
       gate enable is stuck at 0 would pass test and never score.
     - high
     - Every gate takes ``scan_en`` as its test enable, those of the RTL and
       those that synthesis infers, so it is open in shift and follows its
       enable in a capture. In test mode each domain's reset follows its
       pin past the synchronizer, and the shift constraints time both
       reset pins as inputs of their clocks.
     - capture tests of ``make scan-shift`` at each level, planted faults,
       run r13

The rate changes of release 1.1 were read against the plan in the same way,
by working concrete cases through the new text of the documents and the
RTL. These were the normalizer at one item every second cycle with the
sequencer's paced unload, template words at one every four cycles with three
squarers, and the narrower sums, leaner queues and clock gates of the
integral unit, region buffer, ring node and result unit. The cases covered
every unload against the partition's rules and the end of the next pass at
each pace that the sequencer runs, the order of the top-4 list, the
divider's ``q0 >> 1`` against the score rule, the template variance held
while scores are in flight, window sums kept modulo 2^16 and 2^24, the
template pace and the packet rules, the enable of every new clock gate and
the cycle figures. They found no fault in the design. C1 to C4 are
statements in the documents that the change made false or that its new text
got wrong. One path is checked
only by reading: by the plan's own figures a coarse unload never waits for
``build_rows`` in the bench's runs, so no run takes that wait.
