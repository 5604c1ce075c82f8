Design review
=============

The plan was reviewed before design work by reading concrete cases through
it. Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Rows R1 to R12 come from
the first round and S1 to S3 from a second reading of the plan. The
testbench runs are those of ``tests/tb`` (``+test=NAME``).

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
