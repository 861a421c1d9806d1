--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,13 +104,9 @@
               word 2 (``LATE``), and lane 30 takes a soft reset while its
               clock is stopped, which ``LANE_STATUS`` must show until the
               clock returns. At the end a write of ``RELEASE_OFFSET`` holds
-              three strobes, and the next header of every lane carries the
-              tag of the second BX released after the hold, with cells. The
-              odd lanes lose one to three words of the frame before it, from
-              word 4 on, to a stopped clock. Align keeps that header at the
-              head, so every buffer fills behind it and drops words, and the
-              last release of the run takes the held frame. The run fails
-              unless every lane drops words there.
+              three strobes. Align drops each held BX's header at the cycle
+              in which that BX would have been released, and every lane must
+              read the first BX after the hold without dropping a word.
 resets        ``rst`` at R+25 of a full BX, a soft reset set and cleared by two
               packets, ``rst`` between a write's header and body, ``rst`` after
               a response header, and a one-cycle ``rst`` whose first edge
@@ -192,6 +188,18 @@
               ``DROPS`` is read before ``rst`` and at the end, and so are the
               ``FRAMES`` of every lane and all counters of lanes 10, 15, 21
               and 29.
+stale_tags    case A: an orbit of 18 BXs (``BX_LAST`` 17) from a load of 0,
+              with ``RELEASE_OFFSET`` 2 and lanes up to 5 words apart, and an
+              offset write 14 cycles before the strobe of BX 15, so that BXs
+              15, 16 and 17 are held. BX 16 carries BX 0's tag and BX 17 a tag
+              inside Align's window. Case B: the LHC orbit, with the strobes
+              paused for 13 to 19 BXs after single releases while the lanes
+              go on sending, and ``BX_LOAD`` written 60 cycles before the
+              strobe that resumes with the number that its frames carry.
+              Header sums carry the BX number, every histogram is checked, and
+              while the strobes pause every lane's ``MODULE_SUM`` of one or
+              two partitions must show a BX that was released, never a frame
+              of a held or paused BX.
 ============  ==================================================================
 
 Checks in every run
@@ -285,40 +293,20 @@
 histograms that differ from the model, and so does a ``lane_rx`` that writes
 the words after a drop, because they slide into the dropped word's slot.
 
-A lane in Run that overflows never shows whether the entry gates stay shut in
-a full buffer. The reader pops a word about every 3.75 cycles, and the write
-side sees each pop two lane edges late, so the entry at the write index has
-always been read by the time the write side finds the buffer full. The entry
-is still unread only when the reader waits, which is what the end of ``skew``
-arranges. After the offset write, the lanes leave Run 32 cycles after the last
-release and wait in Align at a header that names the second BX after the hold.
-The buffer of a lane with the latest header is full 117 cycles after the last
-release, 3 cycles before the first release after the hold, and the lanes
-further ahead fill earlier. A lane that has lost words before the held header
-fills up to 11 cycles later, 22 cycles before the last release. With the full
-term of the group gates stuck at 1, the first dropped word lands on the held
-header, so the lane takes a frame a BX early or none at all, and the histogram
-differs from the model.
-
-Each entry group has its own gate, and a gate held open shows only when the
-held header sits in its group. A lane that has lost no words writes its
-headers eight entries apart, in groups 0, 2 and 4 at 24 entries, so the odd
-lanes lose one to three words before the held header, which moves it into
-group 1, 3 or 5. The clock restarts where no word of the frame comes within
-the arrival margins of its read cycle. Which of the three a lane reaches
-depends on the frames it has written since its write side left reset, which
-the model does not know exactly, because it locks a lane as late as the design
-may. The hold comes two periods after the first that the run could take, which
-puts lane 19's held header in entries 4 to 7 (group 1). That group's gate is
-the survivor of the top's draw, and ``make eco-mutant-bench-kills`` fails if a
-change to the stimulus before the hold moves the header out of it.
-
-The held header is only one BX ahead of the first release after the hold,
-because the tag that the deskew expects reads one lower for a short time after
-each held strobe (one cycle in this run). The BX numbers ahead of the count
-pass through a chain of registers, which catches up with a held strobe a cycle
-or more after the count of held strobes has dropped, so Align briefly sees a
-header two BXs ahead as three ahead and drops it.
+A lane in Align drops its head when the read side sees its buffer full, so a
+header kept there never holds back the frames behind it for long. A lane
+within the tolerated skew never fills its buffer, in Run or in Align, and the
+model drops a kept header at the arrival of the word that fills the buffer
+behind it, one to four cycles later. Align also drops a header at the cycle
+after the held release of the BX with its tag, and the model takes the held
+releases from the strobes that it counts in ``BX_SKIPPED``. A lane that
+leaves Run does so at the first such step after word 7 or at the timeout, and
+the model pops its next words from then on.
+
+The write side still finds its buffer full in Align, in the pauses of
+``stale_tags``, but by then the read side has already popped the entry at the
+write index, so those runs do not show whether the entry gates stay shut in a
+full buffer.
 
 ``make eco-skew-depths`` builds the bench of the release 1.3 sources at every
 accepted depth (12 to 24), with ``tcb_port``'s default depth set in a copy of
--- a/tb/tcb_model.sv
+++ b/tb/tcb_model.sv
@@ -427,6 +427,11 @@
     int last_reset;
     int top_write_cycles[$];
 
+    // Release cycles of the held strobes, at which bx_tag passes their BX without a release,
+    // and that BX's tag
+    int held_release[$];
+    int held_tag[$];
+
     // Lanes. Words enter the buffer unsettled and are stored or dropped once the pops that
     // the write side has seen by then are known.
     int buffer_depth;
@@ -554,6 +559,8 @@
       strobe_errors = 0;
       skipped_events.delete();
       strobe_error_events.delete();
+      held_release.delete();
+      held_tag.delete();
       count_events.delete();
       last_reset = cycle;
       for (int lane = 0; lane < LANES; lane++) begin
@@ -822,14 +829,16 @@
         offset_pending = 0;
         hold_left = HOLD_STROBES;
       end
+      offset = release_offset > 29 ? 29 : release_offset;
       if (hold_left > 0) begin
         hold_left--;
         bx_skipped++;
         skipped_events.push_back(event_entry);
+        held_release.push_back(cycle + offset + RELEASE_LATENCY);
+        held_tag.push_back(bx_count % 16);
         return;
       end
 
-      offset = release_offset > 29 ? 29 : release_offset;
       record = new();
       record.strobe = cycle;
       record.release_cycle = cycle + offset + RELEASE_LATENCY;
@@ -886,12 +895,17 @@
       real header_arrival;
       lane_state_e state;
       real scanned_before;
+      int align_from;
       release_cycle = record.release_cycle;
       state = read_state[lane];
 
       // A lane that saw no release for 32 cycles went back to Align
+      align_from = -1000000;
       if ((state == LANE_RUN || state == LANE_EITHER) && last_read_release[lane] > -1000000 &&
-          release_cycle - last_read_release[lane] > RUN_TIMEOUT) state = LANE_ALIGN;
+          release_cycle - last_read_release[lane] > RUN_TIMEOUT) begin
+        state = LANE_ALIGN;
+        align_from = run_left(last_read_release[lane]);
+      end
 
       if (state == LANE_RESET && !in_reset[lane] && !exit_pending[lane] && lane_active(lane))
         state = LANE_ALIGN;
@@ -920,7 +934,7 @@
         real last_pop;
         header_index = -1;
         held = 0;
-        last_pop = -1000000.0;
+        last_pop = align_from - 1;
         while (buffer[lane].size() > 0) begin
           lane_word_t word_entry;
           logic [3:0] ahead;
@@ -935,18 +949,43 @@
           end
           ahead = word_entry.data[29:26] - 4'(tag);
           if (word_entry.flag && ahead <= 2) begin
-            header_index = 0;
-            break;
+            int passed;
+            real shown_early;
+            real shown_late;
+            real filled;
+            shown_early = word_entry.arrival + 1 > last_pop + 1 ? word_entry.arrival + 1 : last_pop + 1;
+            shown_late = word_entry.arrival + ARRIVAL_MARGIN > last_pop + 1 ? word_entry.arrival + ARRIVAL_MARGIN
+                                                                           : last_pop + 1;
+            passed = passed_at(lane, word_entry, shown_early, shown_late, release_cycle);
+            filled = full_at(lane, release_cycle - ARRIVAL_MARGIN);
+            if (passed < 0 && filled < 0) begin
+              header_index = 0;
+              break;
+            end
+
+            // Dropped at a held release or at a full buffer, whichever comes first
+            if (passed >= 0 && (filled < 0 || passed + 1 < filled + 1)) begin
+              take_head(lane, passed + 1, passed + 1);
+              last_pop = passed + 1;
+            end else begin
+              take_head(lane, filled + 1, filled + 4);
+              last_pop = $ceil(filled) + 4;
+            end
+            held = 0;
+            continue;
           end
 
           // Align pops a word once it shows, one a cycle. A word already in the buffer at the last
-          // release may have waited behind a header kept there, until any time before this one.
-          if (word_entry.arrival < scanned_before) held = 1;
+          // release may have waited behind a header kept there, until any time before this one,
+          // unless the lane was in Run then and has left it since.
+          if (word_entry.arrival < scanned_before && align_from == -1000000) held = 1;
           if (held) begin
             take_head(lane, word_entry.arrival + 1, release_cycle);
           end else begin
+            real early;
+            early = word_entry.arrival + 1 > last_pop + 1 ? word_entry.arrival + 1 : last_pop + 1;
             last_pop = $ceil(word_entry.arrival) + 3 > last_pop + 1 ? $ceil(word_entry.arrival) + 3 : last_pop + 1;
-            take_head(lane, word_entry.arrival + 1, last_pop);
+            take_head(lane, early, last_pop);
           end
         end
         if (header_index < 0 || buffer[lane][0].data[29:26] != tag) begin
@@ -960,6 +999,48 @@
       read_frame(record, lane, tag);
     endfunction
 
+    // Align drops a header at the cycle after the first held release whose BX has its tag,
+    // once the header shows. Returns that held release, or -1 where none comes before the
+    // limit.
+    function int passed_at(input int lane, input lane_word_t header, input real shown_early, input real shown_late,
+                           input int limit);
+      foreach (held_release[i]) begin
+        if (held_tag[i] != int'(header.data[29:26]) || held_release[i] >= limit) continue;
+        if (held_release[i] + 1 >= shown_late) return held_release[i];
+        if (held_release[i] + 2 > shown_early)
+          stimulus($sformatf("lane %0d header at %.2f shows at the held release of cycle %0d", lane, header.arrival,
+                             held_release[i]));
+      end
+      return -1;
+    endfunction
+
+    // A lane in Run leaves after word 7 at the first step of the tag without a release, or at
+    // the timeout
+    function int run_left(input int last_read);
+      foreach (held_release[i])
+        if (held_release[i] + 1 > last_read + 27 && held_release[i] + 1 <= last_read + RUN_TIMEOUT)
+          return held_release[i] + 1;
+      return last_read + RUN_TIMEOUT + 1;
+    endfunction
+
+    // Where a kept header fills the buffer behind it, Align drops it once the read side sees
+    // the buffer full. Returns the arrival of the word that fills it, or -1 where none comes
+    // before the limit.
+    function real full_at(input int lane, input real limit);
+      int count;
+      int i;
+      i = 1;
+      count = 1;
+      while (i < buffer[lane].size()) begin
+        if (!buffer[lane][i].settled) settle(lane, buffer[lane][i].arrival + 0.01);
+        if (i >= buffer[lane].size() || buffer[lane][i].arrival >= limit) break;
+        if (buffer[lane][i].epoch == buffer[lane][0].epoch) count++;
+        if (count >= buffer_depth) return buffer[lane][i].arrival;
+        i++;
+      end
+      return -1.0;
+    endfunction
+
     function bit lane_active(input int lane);
       int partition;
       int bit_index;
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -98,6 +98,7 @@
     int numbered_to;
     int random_period;
     int random_banks [288];
+    bit number_sums;
 
     function new(input int run_seed, tcb_model run_model);
       seed = run_seed;
@@ -351,6 +352,7 @@
         end
         frame_kind = 2'b10;
         module_sum = 8'(next_random(state));
+        if (number_sums) module_sum = 8'(bx_number(frame_period));
 
         // Header kinds other than data carry no cells, and counts above 9 mean 9
         if (kind == TRAFFIC_KINDS) begin
@@ -574,6 +576,7 @@
   // Plan items that belong to the bench's own timing
   int offset_plan [int];
   int strobes_end_period = 1 << 30;
+  bit strobe_paused [int];
   int extra_strobe [int];
   int numbering_from = 1 << 30;
   tcb_plan plan;
@@ -751,7 +754,8 @@
 
       // Drive the next cycle's strobe
       cycle++;
-      if (cycle >= FIRST_STROBE && (cycle - FIRST_STROBE) % 30 == 0 && period_now() <= strobes_end_period) begin
+      if (cycle >= FIRST_STROBE && (cycle - FIRST_STROBE) % 30 == 0 && period_now() <= strobes_end_period
+          && !strobe_paused.exists(period_now())) begin
         strobe_next = 1'b1;
         strobe_period_next = period_now();
       end else if (extra_strobe.exists(cycle)) begin
@@ -1231,23 +1235,6 @@
   endtask
 
   localparam int OVERFLOW_LANE = 5;
-  localparam int HOLD_DELAY = 2;
-
-  // Whether a frame whose clock stops from word 4 to word restart keeps every read clear of
-  // the arrival margins. Word 3 waits in the input register until the restart edge, and the
-  // words after it come in the slots of words 4 on, then the next header. Times are from R.
-  function automatic bit clear_of_reads(input int lane, input int restart);
-    real arrival [$];
-    arrival.push_back(3.75 * restart - lane_lead[lane]);
-    for (int w = restart; w < 8; w++) arrival.push_back(3.75 * (w + 1) - lane_lead[lane]);
-    arrival.push_back(33.75 - lane_lead[lane]);
-    for (int k = 3; k < 8; k++) begin
-      real due;
-      due = $ceil(3.75 * k);
-      if (arrival[k - 3] > due - 3.0) return arrival[k - 3] >= due + 2.5;
-    end
-    return 1'b1;
-  endfunction
 
   task automatic run_skew();
     int q;
@@ -1286,32 +1273,12 @@
     wait_status(hop_of_partition(7), 12'h444, 12'h044, 10, seen);
     if (!seen) model.fail("lane 30 does not come back to Run after its clock restarts");
 
-    // Every lane at the end: an offset write after the strobe of period h holds the next three,
-    // and the header of period h + 1 carries the tag of h + 5. Align keeps that header at the
-    // head through the release of h + 4, so the buffer fills behind it and drops words while it
-    // is still unread, and the last release takes its cells. The header is only one BX ahead
-    // of the first release after the hold, because the tag that the deskew expects reads one
-    // lower for a cycle at each held strobe, and Align drops a header three BXs ahead.
-    hold_period = period_now() + 3 + HOLD_DELAY;
-
-    // A full buffer opens only the gate of the held header's entry group. Headers sit eight
-    // entries apart, so a lane that has lost no words keeps them in the even groups. Frame h of
-    // every odd lane loses one to three words from word 4 on to a stopped clock, which moves its
-    // held header into an odd group, with the restart chosen clear of the arrival margins. The
-    // hold comes two periods after the first that the run could take, which puts lane 19's held
-    // header in group 1.
-    for (int lane = 0; lane < LANES; lane++) begin
-      if (lane % 2 == 1) begin
-        for (int restart = 7; restart >= 5; restart--) begin
-          if (clear_of_reads(lane, restart)) begin
-            plan.stop(lane, hold_period, 4, hold_period, restart);
-            break;
-          end
-        end
-      end
-      plan.tag_ahead(lane, hold_period + 1, 4);
-    end
-    plan.set_traffic(hold_period + 1, hold_period + 1, TRAFFIC_WORKLOAD);
+    // Every lane at the end: an offset write after the strobe of period h holds the next three.
+    // Align drops each held BX's header at the cycle in which that BX would have been
+    // released, so every lane meets the first release after the hold with its header, and
+    // the last release of the run reads it.
+    hold_period = period_now() + 3;
+    plan.set_traffic(hold_period + 1, hold_period + 5, TRAFFIC_WORKLOAD);
     strobes_end_period = hold_period + 5;
     change_offset(hold_period, offset_base);
     foreach (model.dropped_words[l]) begin
@@ -1325,8 +1292,8 @@
     // The model reads a release's lane words 32 cycles after it
     wait_cycle(release_cycle(hold_period + 5) + 40);
     foreach (model.dropped_words[l]) begin
-      if (model.dropped_words[l] == drops_before[l])
-        model.fail($sformatf("lane %0d drops no word behind its held header", l));
+      if (model.dropped_words[l] != drops_before[l])
+        model.fail($sformatf("lane %0d drops words in the hold", l));
     end
 
     // Skew between the headers of one BX as they were driven, in whole lane words
@@ -2143,6 +2110,72 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Headers of passed BXs: a hold across a short orbit's end, pauses of the strobes
+  // ---------------------------------------------------------------
+
+  // MODULE_SUM of every lane of a partition while the strobes pause. The header sums carry
+  // the BX number, and each lane must show the BX of the last release or an earlier one
+  // that it read, never that of a frame released to none.
+  task automatic check_sums(input int partition, input int allowed [$]);
+    int data;
+    bit predicted;
+    for (int l = 0; l < 4; l++) begin
+      cfg_read(hop_of_partition(partition), 12'h120 + l, data, predicted);
+      if (!(data inside {allowed}))
+        model.fail($sformatf("MODULE_SUM of lane %0d reads %0d, the sum of a BX that it was not released", 4 * partition + l,
+                             data));
+    end
+  endtask
+
+  task automatic run_stale_tags();
+    int q;
+    int h;
+    int resume;
+    int allowed [$];
+    plan.number_sums = 1'b1;
+
+    // Case A: an orbit of 18 BXs from BX 0, and an offset write 14 cycles before the strobe of
+    // BX 15, so that BXs 15, 16 and 17 are held. BX 16 carries BX 0's tag and BX 17 one inside
+    // Align's window, and both headers must go at their held releases.
+    q = period_now() + 4;
+    h = q + 16;
+    resume = h + 18;
+    plan.set_traffic(q - 1, resume + 8 * 20, TRAFFIC_WORKLOAD);
+    plan.last(q + 1, 17);
+    plan.load(q + 1, 0);
+    plan.last(h + 5, 3563);
+    write_at_strobe(q, 12'h003, 17);
+    cfg_write(0, 12'h002, 0);
+    if (plan.bx_number(h) != 15) model.stimulus($sformatf("period %0d carries BX %0d, not 15", h, plan.bx_number(h)));
+    wait_cycle(strobe_cycle(h) - 14);
+    cfg_write(0, 12'h001, offset_base);
+    offset_plan[h] = offset_base;
+
+    // The strobes pause after BX 1, and then for 13 to 19 BXs after each release (case B).
+    // BX_LOAD takes the number that the frames carry at the strobe that resumes, written 60
+    // cycles before it, and BX_LAST is back at 3563 from the first pause on.
+    for (int p = h + 5; p < resume; p++) strobe_paused[p] = 1'b1;
+    wait_cycle(release_cycle(h + 4) + 40);
+    write_at_strobe(h + 6, 12'h003, 3563);
+    allowed = '{0, 1, 14};
+    check_sums(0, allowed);
+    check_sums(5, allowed);
+    for (int pause = 13; pause <= 20; pause++) begin
+      wait_cycle(strobe_cycle(resume) - 60);
+      cfg_write(0, 12'h002, plan.bx_number(resume));
+      if (pause == 20) break;
+      for (int p = resume + 1; p <= resume + pause; p++) strobe_paused[p] = 1'b1;
+      wait_cycle(release_cycle(resume) + 40);
+      allowed.push_back(plan.bx_number(resume) % 256);
+      check_sums(pause % PARTITIONS, allowed);
+      allowed.delete(0);
+      resume = resume + pause + 1;
+    end
+    wait_cycle(release_cycle(resume + 3) + HIST_FIRST + 28 + 2);
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------
   // Settings by run, then the run itself
   // ---------------------------------------------------------------
 
@@ -2241,6 +2274,12 @@
         model.crossbar_on = 1'b1;
         queue_tables = 1'b1;
       end
+      "stale_tags": begin
+        offset_base = 2;
+        first_number = 0;
+        foreach (skew_words[l]) skew_words[l] = l % 6;
+        watchdog_cycles = 60000;
+      end
       default: ;
     endcase
 
@@ -2284,6 +2323,7 @@
       "crossbar": run_crossbar();
       "idle_data": run_idle_data();
       "full_queue": run_full_queue();
+      "stale_tags": run_stale_tags();
       default: begin
         model.fail($sformatf("unknown run %s", test_name));
         report();
