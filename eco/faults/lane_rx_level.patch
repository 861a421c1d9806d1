Bad input of the patched lane_rx unit test. The level reads one word short
between 5 and 19 words, where neither flag shows it, so a clearing release
would leave a word behind.

--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -410,7 +410,7 @@
   assign write_index_sync = from_code(write_gray_sync);
   assign level_span = 6'(write_index_sync) - 6'(read_index)
                       + ((write_gray_sync[POINTER_BITS] != read_gray[POINTER_BITS]) ? 6'(EB_DEPTH) : 6'd0);
-  assign head_level = in_reset ? 5'd0 : level_span[4:0];
+  assign head_level = in_reset ? 5'd0 : level_span[4:0] - 5'((level_span > 6'd4) && (level_span < 6'd20));
 
   // An index past the last entry only exists before the first reset. Reading zero
   // there keeps the read inside the array, so the word is never unknown.
