--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -260,11 +260,24 @@
 1   THRESHOLD RW   0x4000 presence threshold, signed Q1.15
 2   STATUS    RO   0      bit 0: the ``clk`` domain is out of reset and holds THRESHOLD
 3   RESULTS   RO   0      result words sent, modulo 2^16
-4   ERRORS    RO   0      error results and dropped packets, modulo 2^16
+4   ERRORS    RO   0      error results and dropped packets, held at 0xFFFF
 5   VALID_LO  RO   0      valid bits of angles 15 to 0
 6   VALID_HI  RO   0      valid bits of angles 23 to 16 in bits 7:0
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
