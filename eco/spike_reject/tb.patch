--- a/tb/fluorite_mpe_tb.sv
+++ b/tb/fluorite_mpe_tb.sv
@@ -850,7 +850,7 @@
       $finish;
     end
 
-    prefix = {"tests/cases/", test_name};
+    prefix = {"build/eco/tests/cases/", test_name};
     for (int i = 0; i < STEP_DEPTH; i++)
       step_mem[i] = '0;
     $readmemh({prefix, ".stim"}, stim_mem);
--- a/tb/fluorite_mpe_quad_tb.sv
+++ b/tb/fluorite_mpe_quad_tb.sv
@@ -642,10 +642,10 @@
 
     for (int i = 0; i < STEP_DEPTH; i++)
       step_mem[i] = '0;
-    $readmemh({"tests/cases/", case_name, ".stim"}, stim_mem);
-    $readmemh({"tests/cases/", case_name, ".cmd"}, cmd_mem);
-    $readmemh({"tests/cases/", case_name, ".exp"}, exp_mem);
-    $readmemh({"tests/cases/", case_name, ".steps"}, step_mem);
+    $readmemh({"build/eco/tests/cases/", case_name, ".stim"}, stim_mem);
+    $readmemh({"build/eco/tests/cases/", case_name, ".cmd"}, cmd_mem);
+    $readmemh({"build/eco/tests/cases/", case_name, ".exp"}, exp_mem);
+    $readmemh({"build/eco/tests/cases/", case_name, ".steps"}, step_mem);
     if (step_mem[0][95:88] != 8'(OP_NOTE)) begin
       $display("BENCH FAIL no script for case %s", case_name);
       $finish;
