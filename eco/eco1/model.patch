--- a/model/pcc_model.py
+++ b/model/pcc_model.py
@@ -17,6 +17,7 @@
 ACC_BITS = 22
 FAR_RING = 7
 WINDOW = 5
+BORESIGHT = 64             # revision A orders equal magnitudes by the distance from it
 
 MASK32 = (1 << 32) - 1
 
@@ -130,22 +131,24 @@
                       for a in range(ANGLES)] for r in range(RINGS)]
 
         # far pass
-        best_angle = 0
-        for angle in range(1, ANGLES):
-            if magnitude[FAR_RING][angle] > magnitude[FAR_RING][best_angle]:
-                best_angle = angle
+        best_angle = min(range(ANGLES), key=lambda a: (-magnitude[FAR_RING][a], angle_key(a)))
 
         # window
         start = min(max(best_angle - 2, 0), ANGLES - WINDOW)
         candidates = [(magnitude[r][a], a, r)
                       for r in range(RINGS) for a in range(start, start + WINDOW)]
-        best = min(candidates, key=lambda c: (-c[0], c[1], c[2]))
+        best = min(candidates, key=lambda c: (-c[0], angle_key(c[1]), c[2]))
 
         word = result_word(best[1], best[2], self.count, best[0])
         self.count += 1
         return word
 
 
+def angle_key(angle):
+    """Nearer boresight first, the lower index at an equal distance."""
+    return 2 * abs(angle - BORESIGHT) + (angle > BORESIGHT)
+
+
 def result_word(angle, ring, count, magnitude):
     length = magnitude.bit_length()
     mantissa = ((magnitude << 11) >> length) & 0x3FF if length else 0
