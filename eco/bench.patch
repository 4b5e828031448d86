diff -ru a/tb/eider_rtt_tb.sv b/tb/eider_rtt_tb.sv
--- a/tb/eider_rtt_tb.sv
+++ b/tb/eider_rtt_tb.sv
@@ -1176,7 +1176,7 @@
       fail("no +test=NAME given");
       finish_run();
     end
-    case_dir = {"tests/cases/bench/", test_name, "/"};
+    case_dir = {"build/eco/src/tests/cases/bench/", test_name, "/"};
     note($sformatf("run %s, clk_core period %0.3f ns", test_name, period_ns));
     load_expected();
     fd = open_case("seq.hex");
