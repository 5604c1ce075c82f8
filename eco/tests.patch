--- a/tests/tb/ncc_matcher_runs.svh
+++ b/tests/tb/ncc_matcher_runs.svh
@@ -225,6 +225,41 @@
     void'(send_region(paste(random_region(), fresh, 21, 9)));
     wait_idle();
     check_registers("after the errors");
+
+    // ERRORS stops at 0xFFFF. One-word packets of unknown kinds are taken
+    // one a cycle, so the count reaches 0xFFFD in about 65,500 cycles.
+    source.gap_percent = 0;
+    while (scoreboard.errors < 'hFFFD)
+      send_packet(unknown_kind(), 0);
+    wait_idle();
+    check_registers("with ERRORS at 0xFFFD");
+    send_packet(unknown_kind(), 0);
+    wait_idle();
+    check_registers("with ERRORS at 0xFFFE");
+
+    // An error result and a dropped packet counted in the same cycle
+    error_pair(PAIR_DELAY);
+    check_registers("after two errors at once from 0xFFFE");
+    send_packet(unknown_kind(), 0);
+    wait_idle();
+    check_registers("after one more error at 0xFFFF");
+
+    // The error result is counted in the same cycle as one of the dropped
+    // packets behind it
+    void'(send_region(flat_region(0), 0));
+    for (int i = 0; i < 64; i++)
+      send_packet(unknown_kind(), 0);
+    wait_idle();
+    check_registers("after two errors at once at 0xFFFF");
+
+    // rst_n clears it, and it counts again, two at once as well
+    between_clk_edges();
+    clk_reset_pulse(RESET_LOW_NS);
+    wait_status_ready("after rst_n with ERRORS at 0xFFFF");
+    check_registers("after rst_n with ERRORS at 0xFFFF");
+    send_packet(unknown_kind(), 0);
+    error_pair(PAIR_DELAY);
+    check_registers("with ERRORS counting again after rst_n");
   endtask
 
   // Templates meet running components, at phases taken from the first
--- a/tests/tb/ncc_matcher_tb.sv
+++ b/tests/tb/ncc_matcher_tb.sv
@@ -273,6 +273,13 @@
       send(i == words - 1, noise());
   endfunction
 
+  // Kinds 0 and 3 to 15
+  function automatic logic [3:0] unknown_kind();
+    int kind;
+    kind = $urandom_range(13);
+    return (kind == 0) ? 4'd0 : 4'(kind + 2);
+  endfunction
+
   function automatic void load_templates();
     for (int a = 0; a < ANGLES; a++) begin
       templates[a] = random_template();
@@ -302,6 +309,27 @@
       @(posedge clk);
   endtask
 
+  // An error region, and an unknown packet taken a given number of cycles
+  // after the region's header. With the matcher idle, the error result of a
+  // header-only region is counted in the same cycle as an unknown packet
+  // taken 19 cycles after it. That cycle does not show at the ports, so if
+  // the latency changes in the RTL, the pair is counted as two single steps
+  // and the bench does not notice.
+  localparam int PAIR_DELAY = 19;
+
+  task automatic error_pair(input int delay);
+    longint region;
+    region = source.next_index();
+    void'(send_region(flat_region(0), 0));
+    wait_taken(region + 1);
+    repeat (delay - 2) @(posedge clk);
+    send_packet(unknown_kind(), 0);
+    wait_idle();
+    if (source.taken_cycles[region + 1] - source.taken_cycles[region] != delay)
+      $display("note: the unknown packet was taken %0d cycles after the error region, not %0d",
+               source.taken_cycles[region + 1] - source.taken_cycles[region], delay);
+  endtask
+
   // Resets
 
   function automatic void clk_reset_effects();
--- a/tests/tb/ncc_score_pkg.sv
+++ b/tests/tb/ncc_score_pkg.sv
@@ -216,6 +216,12 @@
       return bits;
     endfunction
 
+    // ERRORS stops at 0xFFFF until rst_n
+    function void count_error();
+      if (errors < 32'hFFFF)
+        errors++;
+    endfunction
+
     // Stream words
 
     function void take_word(input bit last, input logic [63:0] data);
@@ -252,7 +258,7 @@
             prepare_template(angle);
             valid[angle] = 1;
           end else
-            errors++;
+            count_error();
         end
         KIND_REGION: begin
           e.tag = tag;
@@ -263,13 +269,13 @@
             e.x = 16;
             e.y = 16;
             e.angle = 0;
-            errors++;
+            count_error();
           end else
             match(e);
           results.push_back(e);
         end
         default:
-          errors++;
+          count_error();
       endcase
     endfunction
 
