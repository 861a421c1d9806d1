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
@@ -1211,6 +1218,8 @@
     real earliest;
     real latest;
     int driven_words;
+    int hold_period;
+    int drops_before [LANES];
     q = period_now() + 3;
     plan.set_traffic(q, q + 40, TRAFFIC_WORKLOAD);
     figure_period = q + 1;
@@ -1240,12 +1249,30 @@
     wait_status(hop_of_partition(7), 12'h444, 12'h044, 10, seen);
     if (!seen) model.fail("lane 30 does not come back to Run after its clock restarts");
 
-    wait_cycle(release_cycle(q + 40) + HIST_FIRST + 28 + 2);
+    // Every lane at the end: an offset write after the strobe of period h holds the next three,
+    // and the header of period h + 1 carries the tag of h + 5. Align keeps that header at the
+    // head through the release of h + 4, so the buffer fills behind it and drops words while it
+    // is still unread, and the last release takes its cells. The header is only one BX ahead
+    // of the first release after the hold, because the tag that the deskew expects reads one
+    // lower for a cycle at each held strobe, and Align drops a header three BXs ahead.
+    hold_period = period_now() + 3;
+    for (int lane = 0; lane < LANES; lane++) plan.tag_ahead(lane, hold_period + 1, 4);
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
@@ -1259,7 +1286,7 @@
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
@@ -103,7 +103,12 @@
               the next header (``MISSING``), lane 26's once it has sampled
               word 2 (``LATE``), and lane 30 takes a soft reset while its
               clock is stopped, which ``LANE_STATUS`` must show until the
-              clock returns.
+              clock returns. At the end a write of ``RELEASE_OFFSET`` holds
+              three strobes, and the next header of every lane carries the
+              tag of the second BX released after the hold, with cells. Align
+              keeps that header at the head, so every buffer fills behind it
+              and drops words, and the last release of the run takes the
+              held frame. The run fails unless every lane drops words there.
 resets        ``rst`` at R+25 of a full BX, a soft reset set and cleared by two
               packets, ``rst`` between a write's header and body, ``rst`` after
               a response header, and a one-cycle ``rst`` whose first edge
@@ -268,6 +273,26 @@
 histograms that differ from the model, and so does a ``lane_rx`` that writes
 the words after a drop, because they slide into the dropped word's slot.
 
+A lane in Run that overflows never shows whether the entry gates stay shut
+in a full buffer. The reader pops a word about every 3.75 cycles, and the
+write side sees each pop two lane edges late, so the entry at the write index
+has always been read by the time the write side finds the buffer full. The
+entry is still unread only when the reader waits, which is what the end of
+``skew`` arranges. After the offset write, the lanes leave Run 32 cycles after
+the last release and wait in Align at a header that names the second BX after
+the hold. The buffer of a lane with the latest header is full 117 cycles after
+the last release, 3 cycles before the first release after the hold, and the
+lanes further ahead fill earlier. With the full term of the group gates stuck
+at 1, the first dropped word lands on the held header, so the lane takes a
+frame a BX early or none at all, and the histogram differs from the model.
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
@@ -558,6 +583,41 @@
 mutant's own assertion with each of them. The same assertions also stop
 every other run on each mutant.
 
+On the release 1.3 sources the top's draw has one more survivor in control
+logic, the full term of lane 19's group gates stuck at 1 (``'write_armed &&
+!buffer_full'`` in ``u_port_4.g_lane[3]``). The end of ``skew`` now catches it
+at the ports, and the same mutant in any of the 32 lanes, applied by hand to a
+bench built without assertions, fails ``skew`` with a histogram that differs
+from the model. ``make eco-mutant-bench-kills`` repeats this for lanes 19, 0,
+21 and 5 (``tests/cases/mutant_lane_group_full.patch``). With it the top's draw gives 30 of 30 and 18 of 20 in control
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
