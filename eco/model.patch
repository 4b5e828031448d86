diff -ru a/model/eider/top.py b/model/eider/top.py
--- a/model/eider/top.py
+++ b/model/eider/top.py
@@ -323,7 +323,8 @@
         counts["pair_rejects"] += stereo_counts["pair_rejects"]
         counts["range_rejects"] += stereo_counts["range_rejects"]
         counts["targets_dropped"] += queue_drops + list_drops
-        self.last_counts = found["n_targets"] | (found["n_matches"] << 16)
+        self.last_counts = (found["n_targets"] | (found["n_matches"] << 16)
+                            | ((solved["flags"] & 0x3) << 26))
         self.last_pass = solved["pass_cycles"] | (solved["step_cycles"] << 16)
         self.frame_count += 1
 
