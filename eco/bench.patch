Revision B testbench, case folder taken from +cases

--- a/tb/ocg_tb.sv
+++ b/tb/ocg_tb.sv
@@ -49,6 +49,7 @@
   logic [95:0] expected [EXPECTED_DEPTH];
   string test_name;
   string case_name;
+  string case_folder;
   int seed;
   real period_ns;
   int period_ps;
@@ -509,6 +510,8 @@
     // Plusargs
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -533,10 +536,10 @@
     // Case files
     stim[0] = {OP_END, 92'd0};
     expected[0] = '0;
-    $readmemh({"tests/cases/", case_name, ".stim"}, stim);
-    $readmemh({"tests/cases/", case_name, ".exp"}, expected);
+    $readmemh({case_folder, "/", case_name, ".stim"}, stim);
+    $readmemh({case_folder, "/", case_name, ".exp"}, expected);
     if (stim[0][95:92] != OP_RESET && stim[0][95:92] != OP_RANDOM_DRIVE)
-      fail({"cannot read tests/cases/", case_name, ".stim"});
+      fail({"cannot read ", case_folder, "/", case_name, ".stim"});
 
     // Clock, from scan_clk with scan_mode high in the scan run
     if (scan_run) begin
