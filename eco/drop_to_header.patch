diff -ruN a/rtl/lane_rx.sv b/rtl/lane_rx.sv
--- a/rtl/lane_rx.sv	2026-12-21 17:08:17.655477438 +0000
+++ b/rtl/lane_rx.sv	2026-12-21 17:08:21.556025805 +0000
@@ -216,9 +216,16 @@
   logic     buffer_full;
   logic     write_word;
   logic     write_armed_next;
+  logic     dropping;
+  logic     dropping_next;
 
   assign buffer_full = ((write_gray ^ FULL_FLIP) == read_gray_sync);
-  assign write_word = lock_next && !buffer_full;
+
+  // After a dropped word nothing is written until a header finds room, so
+  // the buffer holds whole frames or the first words of one. A later word
+  // of the damaged frame would otherwise be read in the dropped word's slot.
+  assign write_word = lock_next && !buffer_full && (!dropping || frame_in);
+  assign dropping_next = lock_next && !write_word && (buffer_full || dropping);
 
   // The entry at write_index is clocked whenever a write may come, and a
   // word that is then dropped leaves only the free entry changed.
@@ -235,6 +242,7 @@
       write_index <= '0;
       write_gray <= to_code('0, 1'b0);
       write_armed <= 1'b0;
+      dropping <= 1'b0;
     end else begin
       if (frame_in) begin
         word_gap <= 3'd0;
@@ -247,6 +255,7 @@
       bad_once <= bad_once_next;
       lock <= lock_next;
       write_armed <= write_armed_next;
+      dropping <= dropping_next;
       if (write_word) begin
         write_index <= next_index(write_index);
         write_gray <= next_code(write_index, write_gray);
diff -ruN a/tests/lane_rx/lane_rx_tb.sv b/tests/lane_rx/lane_rx_tb.sv
--- a/tests/lane_rx/lane_rx_tb.sv	2026-12-21 17:08:17.653812531 +0000
+++ b/tests/lane_rx/lane_rx_tb.sv	2026-12-21 17:08:21.556519580 +0000
@@ -509,6 +509,10 @@
       end
       if (position > 0) begin
         words_dropped += position;
+        if (word[32] !== 1'b1) begin
+          fail(current, $sformatf("entry %0d: %0d words dropped ahead of the payload word %h, where only a header may follow a drop",
+                                  read_entry, position, word));
+        end
         if (gaps_allowed > 0) begin
           gaps_allowed--;
           gaps_seen++;
