--- a/tb/pcc_tb_model.sv
+++ b/tb/pcc_tb_model.sv
@@ -133,10 +133,18 @@
     return total_i * total_i + total_q * total_q;
   endfunction
 
+  // ANGLE ORDER
+  // Revision A ranks equal magnitudes by the distance from boresight, then by the lower index
+  localparam int BORESIGHT = 64;
+
+  function automatic int angle_key(int angle);
+    return 2 * (angle < BORESIGHT ? BORESIGHT - angle : angle - BORESIGHT) + int'(angle > BORESIGHT);
+  endfunction
+
   function automatic bit better(longint m, int angle, int ring,
                                 longint best_m, int best_angle, int best_ring);
     if (m != best_m) return m > best_m;
-    if (angle != best_angle) return angle < best_angle;
+    if (angle != best_angle) return angle_key(angle) < angle_key(best_angle);
     return ring < best_ring;
   endfunction
 
@@ -165,7 +173,7 @@
     best_angle = 0;
     for (int a = 1; a < ANGLES; a++) begin
       m = magnitude(FAR_RING, a);
-      if (m > best_m) begin
+      if (better(m, a, FAR_RING, best_m, best_angle, FAR_RING)) begin
         best_m = m;
         best_angle = a;
       end
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -1188,12 +1188,13 @@
     int          offset [RINGS];
     logic [31:0] defocus [RINGS];
 
-    // all magnitudes equal: angle 0 ring 0
+    // all magnitudes equal: angle 64 ring 0
     plan_zero();
     write_coefficients();
     start_searches(1);
     queue_random_vectors(2);
     wait_drained();
+    check_winner("all equal", 64, 0);
 
     // one antenna: many equal magnitudes on every ring
     go_idle();
@@ -1220,6 +1221,91 @@
       void'(queue_vector());
       wait_drained();
     end
+
+    test_boresight_ties();
+  endtask
+
+  // BORESIGHT TIES
+  logic [31:0] random_plan [SLICES][RINGS][COEF_WORDS];
+
+  function automatic void check_winner(string name, int angle, int ring);
+    logic [31:0] last;
+    last = taken[taken.size() - 1];
+    if (last[9:0] != {3'(ring), 7'(angle)})
+      fail($sformatf("bench: %s won at angle %0d ring %0d, planned angle %0d ring %0d", name, last[6:0],
+                     last[9:7], angle, ring));
+  endfunction
+
+  // Phase m(n) (a - first)(a - second) on every antenna n of one ring, m(n) stepping along the antennas
+  // from random words. Both roots have phase 0 on all antennas, so their magnitudes are exactly equal,
+  // and every other angle is incoherent.
+  function automatic void plan_roots(int s, int r, int first, int second);
+    for (int w = 0; w < 3; w++) begin
+      logic [31:0] step;
+      step = random32();
+      plan[s][r][w]     = 32'(first * second) * step;
+      plan[s][r][w + 3] = 32'(1 - first - second) * step;
+      plan[s][r][w + 6] = 32'd2 * step;
+    end
+  endfunction
+
+  task automatic tie_search(string name, int angle, int ring);
+    go_idle();
+    write_coefficients(1'b1);
+    start_searches(1);
+    make_constant(random_range(40, 200) * (random_range(0, 1) == 1 ? 1 : -1), random_range(-200, 200), 0);
+    void'(queue_vector());
+    wait_drained();
+    check_winner(name, angle, ring);
+  endtask
+
+  // Equal magnitudes at two angles of the far ring, on every slice
+  task automatic far_tie(int first, int second, int winner);
+    plan = random_plan;
+    for (int s = 0; s < SLICES; s++) plan_roots(s, FAR_RING, first, second);
+    tie_search($sformatf("far tie %0d against %0d", first, second), winner, FAR_RING);
+  endtask
+
+  // Full peaks on the listed rings of one window (ring, angle pairs, -1 ending the list). Unless it
+  // takes a peak itself, the far ring is coherent on slices 0 to 3 alone, so it opens the window on
+  // the centre and stays below the peaks there.
+  task automatic window_tie(int center, int peaks [6], int angle, int ring);
+    bit far_peak;
+    plan = random_plan;
+    far_peak = 1'b0;
+    for (int p = 0; p < 6 && peaks[p] >= 0; p += 2) begin
+      for (int s = 0; s < SLICES; s++) plan_roots(s, peaks[p], peaks[p + 1], peaks[p + 1]);
+      if (peaks[p] == FAR_RING) far_peak = 1'b1;
+    end
+    if (!far_peak)
+      for (int s = 0; s < SLICES / 2; s++) plan_roots(s, FAR_RING, center, center);
+    tie_search($sformatf("window tie at %0d", center), angle, ring);
+  endtask
+
+  task automatic test_boresight_ties();
+    int          pairs [13][3] = '{'{63, 65, 63}, '{1, 127, 1}, '{2, 126, 2}, '{30, 98, 30}, '{62, 66, 62},
+                                   '{64, 0, 64}, '{64, 1, 64}, '{63, 64, 64}, '{64, 65, 64}, '{127, 64, 64},
+                                   '{10, 70, 70}, '{0, 127, 127}, '{0, 1, 1}};
+    int          other;
+
+    plan_random();
+    random_plan = plan;
+
+    // far pass: 63 against 65, a against 128 - a, 64 against others, nearer boresight at a higher index
+    foreach (pairs[i]) far_tie(pairs[i][0], pairs[i][1], pairs[i][2]);
+    other = random_range(3, 61);
+    far_tie(128 - other, other, other);
+    do other = random_range(0, ANGLES - 1); while (other == 64);
+    far_tie(other, 64, 64);
+
+    // window: equal peaks across rings, the far ring among them in the last two
+    window_tie(62, '{2, 63, 5, 61, -1, -1}, 63, 2);
+    window_tie(60, '{1, 58, 6, 62, -1, -1}, 62, 6);
+    window_tie(64, '{6, 62, 1, 66, -1, -1}, 62, 6);
+    window_tie(64, '{0, 63, 3, 64, 6, 65}, 64, 3);
+    window_tie(66, '{4, 65, 2, 65, -1, -1}, 65, 2);
+    window_tie(60, '{7, 60, 3, 61, -1, -1}, 61, 3);
+    window_tie(70, '{7, 70, 2, 70, 5, 71}, 70, 2);
   endtask
 
   task automatic test_framing();
