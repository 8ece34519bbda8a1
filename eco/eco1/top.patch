--- a/rtl/top/pcc_angle_key.sv
+++ b/rtl/top/pcc_angle_key.sv
@@ -4,6 +4,9 @@
   output logic [7:0] key          // one bit wider than the angle
 );
 
-  assign key = {1'b0, angle};
+  // Angles rank by their distance from boresight (64), the lower index first at one distance:
+  // 64, 63, 65, 62, 66 and on to 127 and 0. That rank is the low six bits, inverted below 64,
+  // followed by bit 6 inverted, so the top bit stays 0.
+  assign key = {1'b0, angle[5:0] ^ {6{!angle[6]}}, !angle[6]};
 
 endmodule
--- a/rtl/top/pcc_compare.sv
+++ b/rtl/top/pcc_compare.sv
@@ -26,6 +26,13 @@
     .key  (candidate_key)
   );
 
+  // The best key is formed again from the best angle. A register of its own would be 7 more flops,
+  // since the key is no longer a copy of the angle.
+  pcc_angle_key u_best_key (
+    .angle(best_angle),
+    .key  (best_key)
+  );
+
   // ORDER
   always_comb begin
     if (candidate_magnitude != best_magnitude) begin
@@ -41,7 +48,6 @@
   always_ff @(posedge clk) begin
     if (candidate_valid && (candidate_first || better)) begin
       best_magnitude <= candidate_magnitude;
-      best_key       <= candidate_key;
       best_angle     <= candidate_angle;
       best_ring      <= candidate_ring;
     end
