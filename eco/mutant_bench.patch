--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -80,6 +80,7 @@
     traffic_e traffic [int];
     bit lane_quiet [longint];
     bit lane_mistagged [longint];
+    int tag_lead [longint];
     bit spurious_flag [longint];
     bit unflagged [longint];
     bit upper_lane [LANES];
@@ -155,6 +156,12 @@
       for (int p = first; p <= final_period; p++) lane_mistagged[key(lane, p, 0)] = 1'b1;
     endfunction
 
+    // A header with the tag of a later period, whose release is to take the frame
+    function void tag_ahead(input int lane, input int frame_period, input int periods);
+      tag_lead[key(lane, frame_period, 0)] = periods;
+      model.periods_ahead[lane][frame_period] = periods;
+    endfunction
+
     // Stop the lane clock from one word slot to another
     function void stop(input int lane, input int from_period, input int from_word, input int to_period,
                        input int to_word);
@@ -303,6 +310,7 @@
       if (lane_quiet.exists(key(lane, frame_period, 0))) kind = TRAFFIC_IDLE;
       tag = 4'(bx_number(frame_period));
       if (lane_mistagged.exists(key(lane, frame_period, 0))) tag = tag + 4'd8;
+      if (tag_lead.exists(key(lane, frame_period, 0))) tag = 4'(bx_number(frame_period + tag_lead[key(lane, frame_period, 0)]));
 
       if (kind == TRAFFIC_IDLE) begin
         foreach (words[w]) words[w] = '0;
@@ -1060,11 +1068,10 @@
     for (int address = 12'h010; address < 12'h020; address++) read_check(0, address);
   endtask
 
-  task automatic finish_run();
-    int last_period;
+  task automatic finish_run(input int last_period = -1);
     int data;
     bit predicted;
-    last_period = period_now() + 3;
+    if (last_period < 0) last_period = period_now() + 3;
     strobes_end_period = last_period;
     wait_cycle(release_cycle(last_period) + HIST_FIRST + 28 + 40);
     read_registers();
@@ -1204,6 +1211,23 @@
   endtask
 
   localparam int OVERFLOW_LANE = 5;
+  localparam int HOLD_DELAY = 2;
+
+  // Whether a frame whose clock stops from word 4 to word restart keeps every read clear of
+  // the arrival margins. Word 3 waits in the input register until the restart edge, and the
+  // words after it come in the slots of words 4 on, then the next header. Times are from R.
+  function automatic bit clear_of_reads(input int lane, input int restart);
+    real arrival [$];
+    arrival.push_back(3.75 * restart - lane_lead[lane]);
+    for (int w = restart; w < 8; w++) arrival.push_back(3.75 * (w + 1) - lane_lead[lane]);
+    arrival.push_back(33.75 - lane_lead[lane]);
+    for (int k = 3; k < 8; k++) begin
+      real due;
+      due = $ceil(3.75 * k);
+      if (arrival[k - 3] > due - 3.0) return arrival[k - 3] >= due + 2.5;
+    end
+    return 1'b1;
+  endfunction
 
   task automatic run_skew();
     int q;
@@ -1211,6 +1235,8 @@
     real earliest;
     real latest;
     int driven_words;
+    int hold_period;
+    int drops_before [LANES];
     q = period_now() + 3;
     plan.set_traffic(q, q + 40, TRAFFIC_WORKLOAD);
     figure_period = q + 1;
@@ -1240,12 +1266,47 @@
     wait_status(hop_of_partition(7), 12'h444, 12'h044, 10, seen);
     if (!seen) model.fail("lane 30 does not come back to Run after its clock restarts");
 
-    wait_cycle(release_cycle(q + 40) + HIST_FIRST + 28 + 2);
+    // Every lane at the end: an offset write after the strobe of period h holds the next three,
+    // and the header of period h + 1 carries the tag of h + 5. Align keeps that header at the
+    // head through the release of h + 4, so the buffer fills behind it and drops words while it
+    // is still unread, and the last release takes its cells. The header is only one BX ahead
+    // of the first release after the hold, because the tag that the deskew expects reads one
+    // lower for a cycle at each held strobe, and Align drops a header three BXs ahead.
+    hold_period = period_now() + 3 + HOLD_DELAY;
+
+    // A full buffer opens only the gate of the held header's entry group. Headers sit eight
+    // entries apart, so a lane that has lost no words keeps them in the even groups. Frame h of
+    // every odd lane loses one to three words from word 4 on to a stopped clock, which moves its
+    // held header into an odd group, with the restart chosen clear of the arrival margins. The
+    // hold comes two periods after the first that the run could take, which puts lane 19's held
+    // header in group 1.
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane % 2 == 1) begin
+        for (int restart = 7; restart >= 5; restart--) begin
+          if (clear_of_reads(lane, restart)) begin
+            plan.stop(lane, hold_period, 4, hold_period, restart);
+            break;
+          end
+        end
+      end
+      plan.tag_ahead(lane, hold_period + 1, 4);
+    end
+    plan.set_traffic(hold_period + 1, hold_period + 1, TRAFFIC_WORKLOAD);
+    strobes_end_period = hold_period + 5;
+    change_offset(hold_period, offset_base);
     foreach (model.dropped_words[l]) begin
       if (l == OVERFLOW_LANE && model.dropped_words[l] == 0)
         model.fail($sformatf("lane %0d one word beyond the tolerated skew overflows no buffer", l));
       if (l != OVERFLOW_LANE && model.dropped_words[l] != 0)
         model.fail($sformatf("lane %0d drops %0d words", l, model.dropped_words[l]));
+      drops_before[l] = model.dropped_words[l];
+    end
+
+    // The model reads a release's lane words 32 cycles after it
+    wait_cycle(release_cycle(hold_period + 5) + 40);
+    foreach (model.dropped_words[l]) begin
+      if (model.dropped_words[l] == drops_before[l])
+        model.fail($sformatf("lane %0d drops no word behind its held header", l));
     end
 
     // Skew between the headers of one BX as they were driven, in whole lane words
@@ -1259,7 +1320,7 @@
     $display("FIGURE skew_words %0d", driven_words);
     if (driven_words < EB_DEPTH - 4)
       model.fail($sformatf("the lanes were driven %0d words apart, short of %0d", driven_words, EB_DEPTH - 4));
-    finish_run();
+    finish_run(hold_period + 5);
   endtask
 
   // ---------------------------------------------------------------
--- a/tb/tcb_model.sv
+++ b/tb/tcb_model.sv
@@ -429,6 +429,7 @@
     pop_t pops[LANES][$];
     int epoch[LANES];
     int dropped_words[LANES];
+    int periods_ahead[LANES][int];
     dropping_e dropping[LANES];
     bit write_gap[LANES];
     real last_edge[LANES];
@@ -1019,7 +1020,8 @@
         return;
       end
       take_head(lane, release_cycle, release_cycle);
-      if (header.period != record.period)
+      if (header.period != record.period &&
+          !(periods_ahead[lane].exists(header.period) && header.period + periods_ahead[lane][header.period] == record.period))
         stimulus($sformatf("lane %0d reads the frame of period %0d for the release of period %0d",
                            lane, header.period, record.period));
       words[0] = header;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -103,7 +103,14 @@
               the next header (``MISSING``), lane 26's once it has sampled
               word 2 (``LATE``), and lane 30 takes a soft reset while its
               clock is stopped, which ``LANE_STATUS`` must show until the
-              clock returns.
+              clock returns. At the end a write of ``RELEASE_OFFSET`` holds
+              three strobes, and the next header of every lane carries the
+              tag of the second BX released after the hold, with cells. The
+              odd lanes lose one to three words of the frame before it, from
+              word 4 on, to a stopped clock. Align keeps that header at the
+              head, so every buffer fills behind it and drops words, and the
+              last release of the run takes the held frame. The run fails
+              unless every lane drops words there.
 resets        ``rst`` at R+25 of a full BX, a soft reset set and cleared by two
               packets, ``rst`` between a write's header and body, ``rst`` after
               a response header, and a one-cycle ``rst`` whose first edge
@@ -268,6 +275,41 @@
 histograms that differ from the model, and so does a ``lane_rx`` that writes
 the words after a drop, because they slide into the dropped word's slot.
 
+A lane in Run that overflows never shows whether the entry gates stay shut in
+a full buffer. The reader pops a word about every 3.75 cycles, and the write
+side sees each pop two lane edges late, so the entry at the write index has
+always been read by the time the write side finds the buffer full. The entry
+is still unread only when the reader waits, which is what the end of ``skew``
+arranges. After the offset write, the lanes leave Run 32 cycles after the last
+release and wait in Align at a header that names the second BX after the hold.
+The buffer of a lane with the latest header is full 117 cycles after the last
+release, 3 cycles before the first release after the hold, and the lanes
+further ahead fill earlier. A lane that has lost words before the held header
+fills up to 11 cycles later, 22 cycles before the last release. With the full
+term of the group gates stuck at 1, the first dropped word lands on the held
+header, so the lane takes a frame a BX early or none at all, and the histogram
+differs from the model.
+
+Each entry group has its own gate, and a gate held open shows only when the
+held header sits in its group. A lane that has lost no words writes its
+headers eight entries apart, in groups 0, 2 and 4 at 24 entries, so the odd
+lanes lose one to three words before the held header, which moves it into
+group 1, 3 or 5. The clock restarts where no word of the frame comes within
+the arrival margins of its read cycle. Which of the three a lane reaches
+depends on the frames it has written since its write side left reset, which
+the model does not know exactly, because it locks a lane as late as the design
+may. The hold comes two periods after the first that the run could take, which
+puts lane 19's held header in entries 4 to 7 (group 1). That group's gate is
+the survivor of the top's draw, and ``make eco-mutant-bench-kills`` fails if a
+change to the stimulus before the hold moves the header out of it.
+
+The held header is only one BX ahead of the first release after the hold,
+because the tag that the deskew expects reads one lower for a short time after
+each held strobe (one cycle in this run). The BX numbers ahead of the count
+pass through a chain of registers, which catches up with a held strobe a cycle
+or more after the count of held strobes has dropped, so Align briefly sees a
+header two BXs ahead as three ahead and drops it.
+
 ``make eco-skew-depths`` builds the bench of the release 1.3 sources at every
 accepted depth (12 to 24), with ``tcb_port``'s default depth set in a copy of
 its file and the bench's ``EB_DEPTH`` set to match, and runs ``skew`` at each.
@@ -558,6 +600,44 @@
 mutant's own assertion with each of them. The same assertions also stop
 every other run on each mutant.
 
+On the release 1.3 sources the top's draw has one more survivor in control
+logic, the full term of the gate of lane 19's entry group 1 stuck at 1
+(``'write_armed && !buffer_full'`` in ``u_port_4.g_lane[3]``, entries 4 to 7).
+The end of ``skew`` now catches it at the ports. Applied by hand to a bench
+built without assertions, the same mutant fails ``skew`` with a histogram that
+differs from the model in every lane, in the group that holds the lane's held
+header. The lane's other five groups are not reached, and lane 19 passes with
+each of them. ``make eco-mutant-bench-kills`` repeats the check for group 1 of
+lane 19, group 2 of lane 0, group 3 of lane 21 and group 0 of lane 5
+(``tests/cases/mutant_lane_group_full.patch``). With it the top's draw gives 30 of 30 and 18 of 20 in control
+logic, and the partition's 27 of 30 and 19 of 20. The survivors left are
+these, and none of them changes what the ports show:
+
+=================================================  ===========================================
+Survivor                                           Why the ports cannot show it
+=================================================  ===========================================
+RAM 0 of bank 1 read whenever the readout selects  A read only reloads the RAM's output
+RAM 0 (top)                                        register. The add stage takes that register
+                                                   in the cycle after an update read of the
+                                                   same RAM, and the row stage in the cycle
+                                                   after a readout read of a written RAM, and
+                                                   the design makes both of those reads too.
+bit 1 of ``u_port_6``'s reply step read as 0 in    The increment is taken only from steps 0
+its increment (top)                                and 1, whose bit 1 is 0 anyway. Only step 3
+                                                   would differ, and ``rst`` clears the step
+                                                   and no step leads to 3.
+the rx clock inverted at the clock gate of lane    as for lane 1 above
+0's first entry group (partition)
+``scan_clk`` inverted at lane 1's clock mux        as above
+(partition)
+pipe 0's control gate held open (partition)        Every register below that gate holds its
+                                                   value while the enable is low, so the extra
+                                                   edges change nothing.
+lane 1's ``data_frame_next`` stuck at 1            The data bits of idle payload words reach
+(partition)                                        the input register and the entries, but
+                                                   only the header of an idle frame is used.
+=================================================  ===========================================
+
 The ten runs reach 99.8% of the top's lines and 99.3% of its branches, and
 100% of the partition's lines and 99.4% of its branches, with the same
 branches left as above.
