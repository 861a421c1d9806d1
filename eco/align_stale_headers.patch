--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -1,8 +1,10 @@
 // Deskew of the four lanes on the release schedule.
 // Each lane is in Reset, Align or Run. In Align it drops words until its head
 // is a header of the expected BX or of one of the next two, and at a release
-// with the expected one it enters Run. In Run it takes word k in cycle
-// R + ceil(3.75 k), and any fault sends it back to Align and is counted.
+// with the expected one it enters Run. When the expected tag moves on without
+// a release, a held BX has passed, and its header is dropped. In Run it takes
+// word k in cycle R + ceil(3.75 k), and any fault sends it back to Align and
+// is counted.
 module lane_deskew (
   input  logic                  clk,
   input  logic                  scan_en,
@@ -12,6 +14,7 @@
   input  logic [3:0]            expected_tag,
   input  logic [3:0]            lane_in_reset,
   input  logic [3:0]            head_valid,
+  input  logic [3:0]            head_full,
   input  logic [3:0][32:0]      head_word,
   output logic [3:0]            pop,
   output logic [3:0]            take,
@@ -44,6 +47,14 @@
     end
   end
 
+  // Tag steps without a release. bx_tag moves in the cycle after a release, or
+  // after a held BX's release cycle, or with a load of the BX count.
+  logic [3:0] tag_previous;
+  logic       release_previous;
+  logic       tag_step;
+
+  assign tag_step = (expected_tag != tag_previous) && !release_previous;
+
   // Word slots 1 to 7, decoded a cycle ahead
   logic       slot_active;
   logic [2:0] slot_word;
@@ -87,7 +98,8 @@
   assign cell_slot_a_d = !rst && slot_next && (slot_word_next <= 3'd6);
   assign cell_slot_b_d = !rst && slot_next && slot_word_next[0] && (slot_word_next <= 3'd5);
 
-  assign schedule_enable = rst || release_now || slot_next || slot_active || (cycle_count == 6'(RELEASE_IDLE_LIMIT)) || (|state_moves);
+  assign schedule_enable = rst || release_now || release_previous || (expected_tag != tag_previous) || slot_next
+                           || slot_active || (cycle_count == 6'(RELEASE_IDLE_LIMIT)) || (|state_moves);
 
   clock_gate u_schedule_gate (
     .clk        (clk),
@@ -97,6 +109,8 @@
   );
 
   always_ff @(posedge schedule_clk) begin
+    tag_previous <= expected_tag;
+    release_previous <= release_now;
     slot_active <= slot_active_d;
     slot_word <= slot_word_d;
     cell_slot_a <= cell_slot_a_d;
@@ -151,6 +165,8 @@
     logic        tag_match;
     logic        tag_ahead;
     logic        expected_header;
+    logic        passed_header;
+    logic        after_frame;
 
     assign is_header = head_word[l][32];
     assign tag_lead = head_word[l][29:26] - expected_tag;
@@ -161,6 +177,14 @@
     // so Align keeps a header up to two BXs ahead instead of dropping it.
     assign tag_ahead = (tag_lead == 4'd1) || (tag_lead == 4'd2);
 
+    // The header of the BX whose release or held release has just passed. With
+    // 4-bit tags it can look like a header of one of the next BXs, after a short
+    // orbit's end or a load of the count, so it goes at the step.
+    assign passed_header = tag_step && is_header && (head_word[l][29:26] == tag_previous);
+
+    // Past word 7's slot a lane in Run has nothing more to read before a release
+    assign after_frame = (cycle_count > 6'(word_cycle(WORDS_PER_FRAME - 1)));
+
     always_comb begin
       state_next[l] = state[l];
       pop[l] = 1'b0;
@@ -175,7 +199,9 @@
             state_next[l] = LANE_RUN;
             take[l] = 1'b1;
           end
-          pop[l] = head_valid[l] && !(is_header && (tag_match || tag_ahead));
+          // A full buffer drops its head too, so that a header kept while the
+          // strobes pause does not hold back the frames behind it
+          pop[l] = head_valid[l] && (!(is_header && (tag_match || tag_ahead)) || passed_header || head_full[l]);
         end
         LANE_RUN: begin
           if (release_now) begin
@@ -199,6 +225,9 @@
               take[l] = 1'b1;
               frame_done[l] = (slot_word == 3'(WORDS_PER_FRAME - 1));
             end
+          end else if (tag_step && after_frame) begin
+            state_next[l] = LANE_ALIGN;
+            pop[l] = head_valid[l] && passed_header;
           end else if (cycle_count == 6'(RELEASE_IDLE_LIMIT)) begin
             state_next[l] = LANE_ALIGN;
           end
@@ -309,7 +338,8 @@
   schedule_held : assert property (
     @(posedge clk) disable iff (!checks_armed)
     !schedule_enable |-> (state_d == state) && (slot_active_d == slot_active) && (slot_word_d == slot_word)
-      && (cell_slot_a_d == cell_slot_a) && (cell_slot_b_d == cell_slot_b)
+      && (cell_slot_a_d == cell_slot_a) && (cell_slot_b_d == cell_slot_b) && (tag_previous == expected_tag)
+      && (release_previous == release_now)
   );
 
   // Header check of every lane in Run. A lane entering its own reset is left
@@ -350,6 +380,20 @@
       release_in_run && take[l] |-> head_valid[l] && head_word[l][32] && (head_word[l][29:26] == expected_tag)
     );
 
+    // A lane outside Reset never keeps the header of a BX that has just passed
+    passed_header_dropped : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      tag_step && !release_now && (state[l] != LANE_RESET) && !lane_in_reset[l] && head_valid[l] && head_word[l][32]
+        && (head_word[l][29:26] == tag_previous) && ((state[l] == LANE_ALIGN) || (cycle_count > 6'd27))
+        |-> pop[l]
+    );
+
+    // Align never leaves a full buffer full
+    full_buffer_drained : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      (state[l] == LANE_ALIGN) && !lane_in_reset[l] && head_full[l] |-> pop[l]
+    );
+
     // Flagged words only at a release
     flag_taken_at_release : assert property (
       @(posedge clk) disable iff (!checks_armed)
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -19,6 +19,7 @@
   output logic        in_reset,
   output logic        locked,
   output logic        head_valid,
+  output logic        head_full,
   output logic [32:0] head_word
 );
 
@@ -388,6 +389,9 @@
   end
 
   assign head_valid = !in_reset && (read_gray != write_gray_sync);
+
+  // Full as the read side sees it, with the write pointer a lap ahead
+  assign head_full = !in_reset && ((read_gray ^ FULL_FLIP) == write_gray_sync);
   // An index past the last entry only exists before the first reset. Reading zero
   // there keeps the read inside the array, so the word is never unknown.
   if (EB_DEPTH == (1 << POINTER_BITS)) begin : g_head_full
--- a/rtl/tcb_port.sv
+++ b/rtl/tcb_port.sv
@@ -145,6 +145,7 @@
   logic [3:0][31:0] lane_data;
   logic [3:0]       lane_frame;
   logic [3:0]       head_valid;
+  logic [3:0]       head_full;
   logic [3:0][32:0] head_word;
   logic [3:0]       pop;
 
@@ -165,6 +166,7 @@
       .in_reset     (lane_in_reset[l]),
       .locked       (lane_locked[l]),
       .head_valid   (head_valid[l]),
+      .head_full    (head_full[l]),
       .head_word    (head_word[l])
     );
   end
@@ -190,6 +192,7 @@
     .expected_tag (expected_tag),
     .lane_in_reset(lane_in_reset),
     .head_valid   (head_valid),
+    .head_full    (head_full),
     .head_word    (head_word),
     .pop          (pop),
     .take         (take),
--- a/tests/lane_rx/lane_rx_tb.sv
+++ b/tests/lane_rx/lane_rx_tb.sv
@@ -100,6 +100,7 @@
   logic        in_reset;
   logic        locked;
   logic        head_valid;
+  logic        head_full;
   logic [32:0] head_word;
 
   lane_rx #(
@@ -115,6 +116,7 @@
     .in_reset     (in_reset),
     .locked       (locked),
     .head_valid   (head_valid),
+    .head_full    (head_full),
     .head_word    (head_word)
   );
 
@@ -601,6 +603,9 @@
     if ((head_valid !== 1'b0) && (in_reset === 1'b1)) begin
       fail(current, "head_valid is not low in reset");
     end
+    if ((head_full === 1'b1) && (head_valid !== 1'b1)) begin
+      fail(current, "head_full is high with no word at the head");
+    end
     if (take) begin
       check_word(head_word);
       words_read++;
