--- a/rtl/ncc_ring_node.sv
+++ b/rtl/ncc_ring_node.sv
@@ -86,6 +86,8 @@
   logic        threshold_arrives;
   logic [15:0] result_count;
   logic [15:0] error_count;
+  logic [15:0] error_sum;
+  logic        error_wrap;
   logic [23:0] valid_seen;
   logic        snapshot_dirty;
   logic        snapshot_event;
@@ -353,6 +355,11 @@
     .gclk       (count_clk)
   );
 
+  // ERRORS stops at FFFF. An increment is at most 2, so the sum has wrapped
+  // exactly when bit 15 falls, and it is then 0 or 1.
+  assign error_sum = error_count + 16'(ev_error_stream) + 16'(ev_error_result);
+  assign error_wrap = error_count[15] & ~error_sum[15];
+
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       result_count <= 16'd0;
@@ -360,7 +367,7 @@
       valid_seen <= 24'd0;
     end else begin
       result_count <= result_count + 16'(ev_result);
-      error_count <= error_count + 16'(ev_error_stream) + 16'(ev_error_result);
+      error_count <= error_sum | {16{error_wrap}};
       valid_seen <= st_valid;
     end
   end
