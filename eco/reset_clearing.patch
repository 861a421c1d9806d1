--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -449,11 +449,17 @@ module lane_rx #(
     end
   end
 
-  // A clearing lane has a word at its head, and its mark is never behind the
-  // words that it has read
+  // Out of reset, a clearing lane has a word at its head, and its mark is never
+  // behind the words that it has read. A lane reset empties the head at once and
+  // ends the clearing at its first edge.
   clearing_valid : assert property (
     @(posedge clk) disable iff (!read_checks_armed)
-    clearing |-> head_valid
+    clearing && !in_reset |-> head_valid
+  );
+
+  clearing_reset : assert property (
+    @(posedge clk) disable iff (!read_checks_armed)
+    in_reset |=> !clearing
   );
 
   // Each pointer bus moves by at most one bit per edge, the wrap included
