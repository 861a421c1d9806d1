Bad input of the clearing checks. A lane reset leaves the clearing armed, so
the lane goes on clearing through its reset.

--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -389,9 +389,7 @@
   always_comb begin
     clear_mark_next = clear_mark;
     clear_armed_next = clear_armed && (read_gray != clear_mark);
-    if (in_reset) begin
-      clear_armed_next = 1'b0;
-    end else if (clear) begin
+    if (clear) begin
       clear_mark_next = write_gray_sync;
       clear_armed_next = (read_gray_next != write_gray_sync);
     end
