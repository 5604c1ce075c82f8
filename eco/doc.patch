--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -270,11 +270,24 @@
 1   THRESHOLD RW   0x4000 presence threshold, signed Q1.15
 2   STATUS    RO   0      bit 0: the ``clk`` domain is out of reset and holds THRESHOLD; bits 15:1 read 0
 3   RESULTS   RO   0      result words sent, modulo 2^16
-4   ERRORS    RO   0      error results and dropped packets, modulo 2^16
+4   ERRORS    RO   0      error results and dropped packets, held at 0xFFFF
 5   VALID_LO  RO   0      valid bits of angles 15 to 0
 6   VALID_HI  RO   0      valid bits of angles 23 to 16 in bits 7:0; bits 15:8 read 0
 === ========= ==== ====== =============================================================
 
+ERRORS rises by the number of errors in a cycle, which is at most two (a
+dropped packet and an error result together). Once it reaches 0xFFFF it
+stays there until ``rst_n`` clears it, so a host that reads it seldom never
+takes a wrapped count for a small one. RESULTS still wraps.
+
+====== ====== ====== ======
+ERRORS +0     +1     +2
+====== ====== ====== ======
+0xFFFD 0xFFFD 0xFFFE 0xFFFF
+0xFFFE 0xFFFE 0xFFFF 0xFFFF
+0xFFFF 0xFFFF 0xFFFF 0xFFFF
+====== ====== ====== ======
+
 Registers 3 to 6 come from a snapshot that the ``clk`` domain sends whenever
 one of them changes and the previous snapshot has arrived. A read returns one
 whole snapshot, never a mix of two. The ``clk`` domain holds a copy of
--- a/doc/units.rst
+++ b/doc/units.rst
@@ -361,6 +361,9 @@
 ======================= === =====================================================================
 
 The counters behind RESULTS and ERRORS are in the ``clk`` half of the node.
+The error counter stops at 0xFFFF. Because it rises by at most 2 a cycle,
+its sum has wrapped exactly when bit 15 of the count is set and that of the
+sum is clear, and every bit of the sum is then forced to 1.
 
 The held data of both crossings and their destinations are clock gated by the
 toggle conditions that load them: ``threshold_hold`` by the THRESHOLD send on
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -61,7 +61,7 @@
 workload     sustained regions at full rate: ``FIGURE component_cycles``, ``FIGURE isolated_cycles``
 cases        every committed case, with a clk reset between cases
 backpressure random ``m_axis_tready``, stream gaps, results once and in order, RESULTS reads in flight, three angles that tie in the coarse pass
-errors       every packet error, lengths that a wrapping counter would take for exact ones, ERRORS and VALID over the ring
+errors       every packet error, lengths that a wrapping counter would take for exact ones, ERRORS and VALID over the ring, ERRORS held at 0xFFFF
 order        templates meeting running components, with and without source pauses
 hres_phase   the next region arriving at every phase of a coarse row
 reset_clk    ``rst_n`` alone at 160 ns in mid-traffic, refused ring write, THRESHOLD still in force, access in the first cycle after
@@ -72,6 +72,15 @@
 held         receiver stopped for two components: error results fill the result buffer, a formed result waits behind them, the next refinement waits for a place
 ============ ===================================================================================================================================
 
+The errors run drives ERRORS past 0xFFFF with one-word packets of unknown
+kinds and reads it over the ring at 0xFFFD, 0xFFFE and 0xFFFF, after a
+further error, and after ``rst_n``. It also brings an error result and a
+dropped packet into one cycle, at 0xFFFE and at 0xFFFF. At 0xFFFE that rests
+on the result's latency in the present RTL (the packet is taken 19 cycles
+after the region's header), which the ports do not show, so ``make
+errors-proof`` settles the counter's next state for every count and every
+pair of events, and fails on the wrapping counter of release 1.2.
+
 Sign-off figures of run r08, the clean release run of release 1.1, with the
 twelve runs above: every run passes on the RTL, and on the synthesized and
 routed netlists from three random starts and from all ones. Lines are 100%
