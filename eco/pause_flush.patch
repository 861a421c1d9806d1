--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -2,9 +2,10 @@
 // Each lane is in Reset, Align or Run. In Align it drops words until its head
 // is a header of the expected BX or of one of the next two, and at a release
 // with the expected one it enters Run. When the expected tag moves on without
-// a release, a held BX has passed, and its header is dropped. In Run it takes
-// word k in cycle R + ceil(3.75 k), and any fault sends it back to Align and
-// is counted.
+// a release, a held BX has passed, and its header is dropped. After a pause
+// of the strobes or a jump of the tag, the first release clears the buffers
+// of the lanes in Align instead. In Run it takes word k in cycle
+// R + ceil(3.75 k), and any fault sends it back to Align and is counted.
 module lane_deskew (
   input  logic                  clk,
   input  logic                  scan_en,
@@ -15,8 +16,10 @@ module lane_deskew (
   input  logic [3:0]            lane_in_reset,
   input  logic [3:0]            head_valid,
   input  logic [3:0]            head_full,
+  input  logic [3:0]            clearing,
   input  logic [3:0][32:0]      head_word,
   output logic [3:0]            pop,
+  output logic [3:0]            clear,
   output logic [3:0]            take,
   output logic [2:0]            word_index,
   output logic                  cell_slot_a,
@@ -55,6 +58,34 @@ module lane_deskew (
 
   assign tag_step = (expected_tag != tag_previous) && !release_previous;
 
+  // Release after a pause or a jump. The front ends go on sending while the
+  // strobes pause, and their frames can carry tags of the BXs that follow a
+  // load of the count, so a lane in Align clears its buffer at this release
+  // and aligns on headers that come after it. Every frame sent before the
+  // released BX's frame has then gone, since that header is in the buffer by
+  // R. A pause leaves more than 32 cycles before the release without another
+  // release or a step of the tag, which a held BX makes 29 cycles before, and
+  // a jump is a move of the tag by other than one.
+  logic [5:0] quiet_count;
+  logic       tag_jump;
+  logic       jump_seen;
+  logic       jump_seen_d;
+  logic       flush_release;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      quiet_count <= 6'd63;
+    end else if (release_now || tag_step) begin
+      quiet_count <= 6'd1;
+    end else if (quiet_count != 6'd63) begin
+      quiet_count <= quiet_count + 6'd1;
+    end
+  end
+
+  assign tag_jump = (expected_tag != tag_previous) && (expected_tag != tag_previous + 4'd1);
+  assign jump_seen_d = !rst && !release_now && (jump_seen || tag_jump);
+  assign flush_release = release_now && (jump_seen || (quiet_count > 6'(RELEASE_IDLE_LIMIT)));
+
   // Word slots 1 to 7, decoded a cycle ahead
   logic       slot_active;
   logic [2:0] slot_word;
@@ -111,6 +142,7 @@ module lane_deskew (
   always_ff @(posedge schedule_clk) begin
     tag_previous <= expected_tag;
     release_previous <= release_now;
+    jump_seen <= jump_seen_d;
     slot_active <= slot_active_d;
     slot_word <= slot_word_d;
     cell_slot_a <= cell_slot_a_d;
@@ -128,8 +160,14 @@ module lane_deskew (
   logic             counter_root_clk;
   logic [3:0][3:0]  count_enable;
 
+  // The events reach the register through a net of their own, so that rst,
+  // which comes late from the top, stays at the last gate
+  (* keep *) logic deskew_events;
+
+  assign deskew_events = |{frame_done, missing, late, mistag};
+
   always_ff @(posedge clk) begin
-    deskew_root_enable_inverted <= !(rst_early || (|{frame_done, missing, late, mistag}));
+    deskew_root_enable_inverted <= !(rst_early || deskew_events);
   end
 
   // Event gate of the counters' event flags. A flag is set by its event and
@@ -195,13 +233,14 @@ module lane_deskew (
       frame_done[l] = 1'b0;
       case (state[l])
         LANE_ALIGN: begin
-          if (release_now && expected_header) begin
+          if (release_now && expected_header && !flush_release && !clearing[l]) begin
             state_next[l] = LANE_RUN;
             take[l] = 1'b1;
           end
           // A full buffer drops its head too, so that a header kept while the
           // strobes pause does not hold back the frames behind it
-          pop[l] = head_valid[l] && (!(is_header && (tag_match || tag_ahead)) || passed_header || head_full[l]);
+          pop[l] = head_valid[l] && (!(is_header && (tag_match || tag_ahead)) || passed_header || head_full[l]
+                                     || flush_release || clearing[l]);
         end
         LANE_RUN: begin
           if (release_now) begin
@@ -254,6 +293,9 @@ module lane_deskew (
 
     assign state_d[l] = rst ? LANE_RESET : state_next[l];
 
+    // The buffer pops every word that it shows at the release
+    assign clear[l] = flush_release && (state[l] == LANE_ALIGN) && !lane_in_reset[l] && !rst;
+
     // Only Reset and Align are left without a release or a slot
     assign state_moves[l] = lane_in_reset[l] ? (state[l] != LANE_RESET) : (state[l] != LANE_ALIGN) && (state[l] != LANE_RUN);
 
@@ -339,7 +381,7 @@ module lane_deskew (
     @(posedge clk) disable iff (!checks_armed)
     !schedule_enable |-> (state_d == state) && (slot_active_d == slot_active) && (slot_word_d == slot_word)
       && (cell_slot_a_d == cell_slot_a) && (cell_slot_b_d == cell_slot_b) && (tag_previous == expected_tag)
-      && (release_previous == release_now)
+      && (release_previous == release_now) && (jump_seen_d == jump_seen)
   );
 
   // Header check of every lane in Run. A lane entering its own reset is left
@@ -388,6 +430,18 @@ module lane_deskew (
         |-> pop[l]
     );
 
+    // A lane in Align takes nothing at a release after a pause or a jump, and
+    // clears every word that its buffer held then
+    flush_not_taken : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      (state[l] == LANE_ALIGN) && (flush_release || clearing[l]) |-> !take[l]
+    );
+
+    flush_cleared : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      clearing[l] && (state[l] == LANE_ALIGN) && !lane_in_reset[l] && !rst |-> pop[l]
+    );
+
     // Align never leaves a full buffer full
     full_buffer_drained : assert property (
       @(posedge clk) disable iff (!checks_armed)
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -16,10 +16,12 @@ module lane_rx #(
   input  logic        scan_en,
   input  logic        reset_request,
   input  logic        pop,
+  input  logic        clear,
   output logic        in_reset,
   output logic        locked,
   output logic        head_valid,
   output logic        head_full,
+  output logic        clearing,
   output logic [32:0] head_word
 );
 
@@ -374,7 +376,28 @@ module lane_rx #(
     end
   end
 
-  assign pointer_enable = in_reset || pop;
+  // Clearing: every word that the read side sees at the request is popped.
+  // The mark is the synchronized write pointer at the request, and the lane
+  // is clearing until the read pointer reaches it.
+  code_t clear_mark;
+  code_t clear_mark_next;
+  logic  clear_armed;
+  logic  clear_armed_next;
+
+  assign clearing = clear_armed && (read_gray != clear_mark);
+
+  always_comb begin
+    clear_mark_next = clear_mark;
+    clear_armed_next = clear_armed && (read_gray != clear_mark);
+    if (in_reset) begin
+      clear_armed_next = 1'b0;
+    end else if (clear) begin
+      clear_mark_next = write_gray_sync;
+      clear_armed_next = (read_gray_next != write_gray_sync);
+    end
+  end
+
+  assign pointer_enable = in_reset || pop || clear;
 
   clock_gate u_pointer_gate (
     .clk        (clk),
@@ -386,6 +409,8 @@ module lane_rx #(
   always_ff @(posedge pointer_clk) begin
     read_index <= read_index_next;
     read_gray <= read_gray_next;
+    clear_mark <= clear_mark_next;
+    clear_armed <= clear_armed_next;
   end
 
   assign head_valid = !in_reset && (read_gray != write_gray_sync);
@@ -424,6 +449,13 @@ module lane_rx #(
     end
   end
 
+  // A clearing lane has a word at its head, and its mark is never behind the
+  // words that it has read
+  clearing_valid : assert property (
+    @(posedge clk) disable iff (!read_checks_armed)
+    clearing |-> head_valid
+  );
+
   // Each pointer bus moves by at most one bit per edge, the wrap included
   write_gray_step : assert property (
     @(posedge write_clk) disable iff (!write_checks_armed)
--- a/rtl/tcb_port.sv
+++ b/rtl/tcb_port.sv
@@ -146,6 +146,8 @@ module tcb_port #(
   logic [3:0]       lane_frame;
   logic [3:0]       head_valid;
   logic [3:0]       head_full;
+  logic [3:0]       clearing;
+  logic [3:0]       clear;
   logic [3:0][32:0] head_word;
   logic [3:0]       pop;
 
@@ -163,10 +165,12 @@ module tcb_port #(
       .scan_en      (scan_en),
       .reset_request(rst_q || !lane_enable[l] || lane_soft_reset[l]),
       .pop          (pop[l]),
+      .clear        (clear[l]),
       .in_reset     (lane_in_reset[l]),
       .locked       (lane_locked[l]),
       .head_valid   (head_valid[l]),
       .head_full    (head_full[l]),
+      .clearing     (clearing[l]),
       .head_word    (head_word[l])
     );
   end
@@ -193,8 +197,10 @@ module tcb_port #(
     .lane_in_reset(lane_in_reset),
     .head_valid   (head_valid),
     .head_full    (head_full),
+    .clearing     (clearing),
     .head_word    (head_word),
     .pop          (pop),
+    .clear        (clear),
     .take         (take),
     .word_index   (word_index),
     .cell_slot_a  (cell_slot_a),
--- a/tb/tcb_model.sv
+++ b/tb/tcb_model.sv
@@ -418,6 +418,7 @@ package tcb_model_pkg;
     int hold_left;
     int invalid_readouts;
     int last_release;
+    int last_release_tag;
     bit any_release;
     int bx_skipped;
     int strobe_errors;
@@ -860,13 +861,37 @@ package tcb_model_pkg;
     // Release: every lane reads its frame, cells go to the histogram
     // ---------------------------------------------------------------
 
+    // A release clears the buffers of the lanes in Align after a move of the tag other than
+    // one step, or after more than RUN_TIMEOUT cycles without a release or a step of the tag.
+    // A held BX steps the tag in the cycle after its release cycle. A load that the resuming
+    // strobe takes after a pause moves it too, early enough to leave the pause in force.
     function void evaluate_release(bx_record record);
       int tag;
+      int previous_tag;
+      int quiet_from;
+      bit paused;
+      bit run_over;
+      bit flush;
       tag = record.bx % 16;
-      for (int lane = 0; lane < LANES; lane++) evaluate_lane(record, lane, tag);
+      previous_tag = last_release_tag;
+      quiet_from = last_release;
+      flush = 0;
+      foreach (held_release[i]) begin
+        if (held_release[i] <= last_release || held_release[i] >= record.release_cycle) continue;
+        if (held_tag[i] != (previous_tag + 1) % 16) flush = 1;
+        previous_tag = held_tag[i];
+        quiet_from = held_release[i] + 1;
+      end
+      paused = !any_release || record.release_cycle - quiet_from > RUN_TIMEOUT;
+      if (tag != (previous_tag + 1) % 16) flush = 1;
+      flush = flush || paused;
+      run_over = !any_release || record.release_cycle - last_release > RUN_TIMEOUT;
+      if (verbose > 0 && flush) $display("model: BX %0d at %0d clears the lanes in Align", record.bx, record.release_cycle);
+      for (int lane = 0; lane < LANES; lane++) evaluate_lane(record, lane, tag, flush, run_over);
       if (crossbar_on) crossbar.convert(record);
       any_release = 1;
       last_release = record.release_cycle;
+      last_release_tag = tag;
       record.evaluated = 1;
     endfunction
 
@@ -889,7 +914,7 @@ package tcb_model_pkg;
       return record.release_cycle <= uncertain_until[lane] || record.period < settled_period[lane];
     endfunction
 
-    function void evaluate_lane(bx_record record, input int lane, input int tag);
+    function void evaluate_lane(bx_record record, input int lane, input int tag, input bit flush, input bit run_over);
       int release_cycle;
       int header_index;
       real header_arrival;
@@ -917,8 +942,12 @@ package tcb_model_pkg;
                  uncertain_from[lane], uncertain_until[lane], buffer[lane].size());
       scanned_before = scanned_to[lane];
       scanned_to[lane] = release_cycle - ARRIVAL_MARGIN;
+      // With no release for more than RUN_TIMEOUT cycles, a lane out of reset is in Align,
+      // whatever its lock, and a clearing release clears its buffer
       if (lane_uncertain(lane, record)) begin
         uncertain_release(record, lane);
+        if (flush && run_over && !in_reset[lane] && lane_active(lane)) flush_lane(lane, release_cycle);
+        read_state[lane] = LANE_EITHER;
         return;
       end
       if (state == LANE_RESET || in_reset[lane] || !lane_active(lane)) begin
@@ -927,6 +956,13 @@ package tcb_model_pkg;
         return;
       end
 
+      // A lane that may be in Run or in Align at a clearing release reads either its frame or
+      // nothing
+      if (flush && state == LANE_EITHER) begin
+        uncertain_release(record, lane);
+        return;
+      end
+
       // Align: the first header whose tag is bx_tag, bx_tag + 1 or bx_tag + 2 is kept. A lane
       // with a header of the expected tag at the release moves to Run.
       if (state == LANE_ALIGN || state == LANE_EITHER) begin
@@ -988,6 +1024,10 @@ package tcb_model_pkg;
             take_head(lane, early, last_pop);
           end
         end
+        if (flush) begin
+          flush_lane(lane, release_cycle);
+          return;
+        end
         if (header_index < 0 || buffer[lane][0].data[29:26] != tag) begin
           read_state[lane] = LANE_ALIGN;
           return;
@@ -999,6 +1039,24 @@ package tcb_model_pkg;
       read_frame(record, lane, tag);
     endfunction
 
+    // At a clearing release a lane in Align takes nothing and pops every word that its buffer
+    // shows at R, one a cycle. A header that may or may not show by then is an open outcome.
+    function void flush_lane(input int lane, input int release_cycle);
+      int popped;
+      settle(lane, release_cycle + 1);
+      popped = 0;
+      while (buffer[lane].size() > 0 && buffer[lane][0].arrival <= release_cycle) begin
+        lane_word_t word_entry;
+        word_entry = buffer[lane][0];
+        if (word_entry.flag && word_entry.arrival > release_cycle - ARRIVAL_MARGIN)
+          stimulus($sformatf("lane %0d header at %.2f is too close to the clearing release at %0d", lane,
+                             word_entry.arrival, release_cycle));
+        take_head(lane, release_cycle + popped, release_cycle + popped + 3);
+        popped++;
+      end
+      read_state[lane] = LANE_ALIGN;
+    endfunction
+
     // Align drops a header at the cycle after the first held release whose BX has its tag,
     // once the header shows. Returns that held release, or -1 where none comes before the
     // limit.
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -1039,12 +1039,15 @@ module tcb_tb #(
     int k;
 
     // Lanes far ahead build their frames up to 2.5 BXs before the release, so the load is
-    // planned three periods before the strobe that takes it
-    k = period_now() + 3;
-    if (number < 0) number = (plan.bx_number(k) + 1) % 3564;
-    plan.load(k + 1, number);
+    // planned three periods before the strobe that takes it. That strobe comes before the
+    // holds and the enables, so the release that clears the lanes after the load's jump of
+    // the tag finds them still in reset.
+    k = period_now() + 4;
+    if (number < 0) number = (plan.bx_number(k - 1) + 2) % 3564;
+    plan.load(k, (number + 3563) % 3564);
+    wait_cycle(strobe_cycle(k - 1) + 3);
+    cfg_write(0, 12'h002, (number + 3563) % 3564);
     wait_cycle(strobe_cycle(k) + 3);
-    cfg_write(0, 12'h002, number);
     cfg_write(0, 12'h001, offset_base);
     for (int hop = 1; hop <= 8; hop++) cfg_write(hop, 12'h104, 8'h0f);
     for (int j = 1; j < HOLD_WRITES; j++) begin
@@ -1502,7 +1505,7 @@ module tcb_tb #(
     wait_cycle(release_cycle(q + 2) + 25);
     pulse_reset(3);
     read_check(0, 12'h001);
-    q = period_now() + 3 + 3 * HOLD_WRITES + 1;
+    q = period_now() + 4 + 3 * HOLD_WRITES + 1;
     plan.set_traffic(q - 3 * HOLD_WRITES - 3, q + 4, TRAFFIC_IDLE);
     plan.set_traffic(q, q + 1, TRAFFIC_FEW);
     enable_lanes(-1);
--- a/tests/lane_rx/lane_rx_tb.sv
+++ b/tests/lane_rx/lane_rx_tb.sv
@@ -101,6 +101,7 @@ module lane_rx_tb;
   logic        locked;
   logic        head_valid;
   logic        head_full;
+  logic        clearing;
   logic [32:0] head_word;
 
   lane_rx #(
@@ -113,10 +114,12 @@ module lane_rx_tb;
     .scan_en      (1'b0),
     .reset_request(reset_request),
     .pop          (pop),
+    .clear        (1'b0),
     .in_reset     (in_reset),
     .locked       (locked),
     .head_valid   (head_valid),
     .head_full    (head_full),
+    .clearing     (clearing),
     .head_word    (head_word)
   );
 
