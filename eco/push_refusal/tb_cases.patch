diff --git a/tb/nrutx_tb.sv b/tb/nrutx_tb.sv
--- a/tb/nrutx_tb.sv
+++ b/tb/nrutx_tb.sv
@@ -107,6 +107,7 @@ module nrutx_tb;
   // RUN SETTINGS
   string test_name;
   string case_dir;
+  string cases_root;
   real   pll_period;
   real   sr_period;
   real   scan_period;
@@ -144,7 +145,9 @@ module nrutx_tb;
   initial begin
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    case_dir = {"tests/cases/", test_name};
+    cases_root = "tests/cases/";
+    void'($value$plusargs("cases=%s", cases_root));
+    case_dir = {cases_root, test_name};
     pll_period = 1.0;
     if ($value$plusargs("period_ns=%f", period_arg))
       pll_period = period_arg;
diff --git a/tb/nrutx_tb_cases.svh b/tb/nrutx_tb_cases.svh
--- a/tb/nrutx_tb_cases.svh
+++ b/tb/nrutx_tb_cases.svh
@@ -100,7 +100,7 @@
     for (int k = 0; k < MAX_SAMPLES; k++)
       dfe_mem[k] = {1'b1, 38'h0};
 
-    path = "tests/cases/twiddle.hex";
+    path = {cases_root, "twiddle.hex"};
     $readmemh(path, twiddle_mem);
     path = {case_dir, "/grants.hex"};
     $readmemh(path, grant_mem);
