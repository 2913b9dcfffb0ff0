--- a/rtl/staghorn_warp.sv
+++ b/rtl/staghorn_warp.sv
@@ -456,7 +456,10 @@
   logic       frame_end;
 
   assign complete = (head_pointer != result_pointer);
-  assign beat_push = complete & ~dropping & ~fifo_full;
+
+  // A beat completed in the flush cycle is not written: the new configuration's width is already
+  // in place, so its tlast would be wrong.
+  assign beat_push = complete & ~dropping & ~fifo_full & ~flush;
   assign release_beat = complete & (dropping | ~fifo_full);
   assign beat_data = entry[head_pointer[1:0]];
   assign beat_first = (push_word == 8'd0) && (push_row == 10'd0);
