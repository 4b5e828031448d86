diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1234,6 +1234,11 @@
         frames.append(case.add_frame(frame, gap_before=START_GAP if index == 0 else None, narrow=BASE["thresh_l"],
                                      lead=index in (0, 3, 4, 5), tail=index in (3, 5)))
 
+    # Add a frame without targets, whose pose flags are both set
+    empty = renderer.frame(SMALL_WIDTH, SMALL_HEIGHT)
+    shorten_lines(empty, range(empty.height), threshold=BASE["thresh_l"])
+    frames.append(case.add_frame(empty))
+
     # Build a hash with every word wrong, for the load that the reset cuts
     wrong_hash, _ = indexer.build_hash(map_points, BASE["side_shift"] + 1, 6)
     wrong_hash = [word ^ (1 << 5) if word & 1 else word for word in wrong_hash]
@@ -1291,6 +1296,22 @@
     case.wait_feeds()
     case.wait_packets()
     case.read_status()
+
+    # Commit the empty frame, then reset the idle core, which must clear the
+    # flags with the other LAST_ figures
+    case.release_frames(1)
+    outcome = case.expect_frame(frames[6])
+    require(outcome["pose_flags"] == 3, "empty frame has pose flags %d" % outcome["pose_flags"])
+    case.wait_feeds()
+    case.wait_packets()
+    case.read("last_counts")
+    case.op(OP_RESET, CORE, 0)
+    case.model.core_reset()
+    case.end_segment(len(case.segments[-1]), False)
+    case.wait_ns(60)
+    case.op(OP_RELEASE, CORE)
+    case.wait_ns(200)
+    case.read_status()
     case.finish()
 
 
@@ -1682,6 +1703,10 @@
             case.write("disp_min", cfg["disp_min"])
             case.write("disp_max", cfg["disp_max"])
             case.wait_ns(300)
+
+        # Read the frame's pose flags back, the collinear frame with pivot floor alone
+        case.wait_packets()
+        case.read("last_counts")
     print("  degenerate: %s" % matches)
     require(matches["disparity"][0] == 0, "hot-pixel frame has targets")
     require(matches["two"][1] == 2, "two-match frame matches %d" % matches["two"][1])
