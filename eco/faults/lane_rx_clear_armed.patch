Bad input of the clearing checks. A lane stays armed once its read pointer
has reached the mark, so the next words past the mark are cleared too.

--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -388,7 +388,7 @@
 
   always_comb begin
     clear_mark_next = clear_mark;
-    clear_armed_next = clear_armed && (read_gray != clear_mark);
+    clear_armed_next = clear_armed;
     if (in_reset) begin
       clear_armed_next = 1'b0;
     end else if (clear) begin
