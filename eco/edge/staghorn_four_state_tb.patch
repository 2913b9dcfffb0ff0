--- a/tb/staghorn_four_state_tb.sv
+++ b/tb/staghorn_four_state_tb.sv
@@ -110,7 +110,7 @@
   // MAIN
   initial begin
     $readmemh("tests/cases/surfaces.stream.hex", stream);
-    $readmemh("tests/cases/surfaces.expect.hex", expected, 0, FRAME_BEATS - 1);
+    $readmemh("tests/cases/surfaces.eco.expect.hex", expected, 0, FRAME_BEATS - 1);
     #2;
     rst_core_n = 1'b0;
     rst_disp_n = 1'b0;
