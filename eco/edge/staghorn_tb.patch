--- a/tb/staghorn_tb.sv
+++ b/tb/staghorn_tb.sv
@@ -641,10 +641,11 @@
     $readmemh(path, program_memory);
     load_case(".stream.hex", path);
     $readmemh(path, stream_memory);
-    load_case(".expect.hex", path);
+    // staghorn_eco expectations, edge taps replicated
+    load_case(".eco.expect.hex", path);
     $readmemh(path, expect_memory);
-    $display("test %s, seed %0d, MULTIPLIERS %0d, clk_core %0.3f ns, clk_disp %0.3f ns", test_name, seed, MULTIPLIERS,
-             core_period_ns, DISP_PERIOD_NS);
+    $display("test %s, revision staghorn_eco, seed %0d, MULTIPLIERS %0d, clk_core %0.3f ns, clk_disp %0.3f ns", test_name, seed,
+             MULTIPLIERS, core_period_ns, DISP_PERIOD_NS);
   endtask
 
   task automatic run_case();
