Bad input of the patched lane_rx unit test. After a dropped word the write
side goes on writing the rest of the frame, so a later word takes the
dropped word's place.

--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -224,7 +224,7 @@
   // After a dropped word nothing is written until a header finds room, so
   // the buffer holds whole frames or the first words of one. A later word
   // of the damaged frame would otherwise be read in the dropped word's slot.
-  assign write_word = lock_next && !buffer_full && (!dropping || frame_in);
+  assign write_word = lock_next && !buffer_full;
   assign dropping_next = lock_next && !write_word && (buffer_full || dropping);
 
   // The entry at write_index is clocked whenever a write may come, and a
