Bad input of the patched lane_rx unit test. The entry gates no longer close
while the buffer is full, so a dropped word is clocked into the entry at
write_index, which in a full buffer holds the oldest word.

--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -278,7 +278,7 @@
   // In a full buffer the entry at write_index holds the oldest word, so no
   // group gate opens while the buffer is full.
   for (genvar g = 0; g < GROUPS; g++) begin : g_group
-    assign group_enable[g] = write_armed && !buffer_full && (write_index[POINTER_BITS-1:GROUP_BITS] == (POINTER_BITS - GROUP_BITS)'(g));
+    assign group_enable[g] = write_armed && (write_index[POINTER_BITS-1:GROUP_BITS] == (POINTER_BITS - GROUP_BITS)'(g));
 
     clock_gate u_gate (
       .clk        (write_clk),
