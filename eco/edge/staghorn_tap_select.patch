--- a/rtl/staghorn_tap_select.sv
+++ b/rtl/staghorn_tap_select.sv
@@ -54,18 +54,31 @@
   assign frame_width = signed'({1'b0, width_blocks, 5'd0});
   assign frame_height = signed'({1'b0, height_blocks, 5'd0});
 
-  // An out-of-frame tap selects pixel 0 of class 0. Without that, taps 0 and 2 (and 1 and 3)
-  // would share their low code bits, and synthesis would merge their code registers.
+  // Every tap reads inside the frame, its column and row clamped to the nearest edge. W and H
+  // are multiples of 32, so the last column has pixel select 7 and the last row class 3. The
+  // zero flags are never set in this revision, and synthesis removes their registers.
   always_comb begin
     for (int tap = 0; tap < 4; tap++) begin
       logic signed [11:0] column;
       logic signed [11:0] row;
       column = signed'(tap_source_column) - 12'sd1 + 12'(tap);
       row = signed'(source_row) - 12'sd1 + 12'(tap);
-      column_zero_next[tap] = column[11] | (column >= frame_width);
-      row_zero_next[tap] = row[11] | (row >= frame_height);
-      column_select_next[tap] = column_zero_next[tap] ? 3'd0 : column[2:0];
-      row_class_next[tap] = row_zero_next[tap] ? 2'd0 : row[1:0];
+      column_zero_next[tap] = 1'b0;
+      row_zero_next[tap] = 1'b0;
+      if (column[11]) begin
+        column_select_next[tap] = 3'd0;
+      end else if (column >= frame_width) begin
+        column_select_next[tap] = 3'd7;
+      end else begin
+        column_select_next[tap] = column[2:0];
+      end
+      if (row[11]) begin
+        row_class_next[tap] = 2'd0;
+      end else if (row >= frame_height) begin
+        row_class_next[tap] = 2'd3;
+      end else begin
+        row_class_next[tap] = row[1:0];
+      end
     end
   end
 
