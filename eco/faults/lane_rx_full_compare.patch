Bad input of the patched lane_rx unit test. The full compare flips the lap
bit alone, as it would for a plain binary lap, so a write pointer one lap
ahead never matches and the write side runs over unread entries.

--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -34,7 +34,7 @@
   // A full buffer's write pointer is a lap ahead of the read pointer, so the
   // two differ in the lap bit and in the top bit of the index code, which
   // the second lap flips
-  localparam code_t FULL_FLIP = code_t'(3) << (POINTER_BITS - 1);
+  localparam code_t FULL_FLIP = code_t'(1) << POINTER_BITS;
 
   // Reflected code of the next power of two, trimmed at both ends
   function automatic pointer_t to_gray(input pointer_t index);
