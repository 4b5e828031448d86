diff -ru a/rtl/eider_rtt.v b/rtl/eider_rtt.v
--- a/rtl/eider_rtt.v
+++ b/rtl/eider_rtt.v
@@ -675,6 +675,7 @@
         .solve_cycles      (solve_cycles),
         .pass_cycles       (pass_cycles),
         .step_cycles       (step_cycles),
+        .pose_flags        (pose_flags),
         .status_words      (status_words)
     );
 
diff -ru a/rtl/eider_status.v b/rtl/eider_status.v
--- a/rtl/eider_status.v
+++ b/rtl/eider_status.v
@@ -34,6 +34,7 @@
     input  [15:0]  solve_cycles,
     input  [15:0]  pass_cycles,
     input  [15:0]  step_cycles,
+    input  [1:0]   pose_flags,
 
     output [511:0] status_words
 );
@@ -116,6 +117,7 @@
     reg [15:0] last_solve;
     reg [15:0] last_pass;
     reg [15:0] last_step;
+    reg [1:0]  last_flags;
 
     always @(posedge counter_clk) begin
         if (reset) begin
@@ -124,12 +126,14 @@
             last_solve <= 16'd0;
             last_pass <= 16'd0;
             last_step <= 16'd0;
+            last_flags <= 2'd0;
         end else if (pose_valid) begin
             last_targets <= frame_targets;
             last_matches <= frame_matches;
             last_solve <= solve_cycles;
             last_pass <= pass_cycles;
             last_step <= step_cycles;
+            last_flags <= pose_flags;
         end
     end
 
@@ -147,7 +151,7 @@
     assign status_words[351:320] = short_frames;
     assign status_words[383:352] = long_frames;
     assign status_words[415:384] = load_errors;
-    assign status_words[447:416] = {6'd0, last_matches, 6'd0, last_targets};
+    assign status_words[447:416] = {4'd0, last_flags, last_matches, 6'd0, last_targets};
     assign status_words[479:448] = {16'd0, last_solve};
     assign status_words[511:480] = {last_step, last_pass};
 
