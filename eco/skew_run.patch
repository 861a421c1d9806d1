--- a/tb/README.rst
+++ b/tb/README.rst
@@ -81,9 +81,24 @@
               last slot, a workload BX and four seeded tables with 18 cells per
               bank. Every cell has energy 1, and binned plus dropped must equal
               offered for every bank, with ``DROPS`` read between the BXs.
-skew          lanes 0 to 17 words apart beyond their phases, so that the
-              earliest leads R by at most 74 cycles, within the
-              ``EB_DEPTH`` - 5 words of the specification. Lane 9 loses its
+skew          lanes up to ``EB_DEPTH`` - 4 words apart (20 at 24), the skew
+              that the requirements ask for, with the release as early as it
+              can be. The latest lanes sample their headers 6.875 cycles
+              before R, so R is the first cycle that leaves the 6 of the
+              specification, and the earliest lanes exactly 20 words before
+              them (81.875 cycles). Lane L sits 8L mod (``EB_DEPTH`` - 3)
+              words behind the latest lanes, but for lane 5 at the full
+              ``EB_DEPTH`` - 4 and lane 26 at 2. The lanes at neither end
+              keep random phases. ``FIGURE skew_words`` is the skew
+              between the headers of one BX as driven, in whole words. Lane
+              5 then gains one word more for three BXs, through 15 lane edges
+              that come a quarter cycle early each and 15 later ones that
+              come a quarter late. Its buffer overflows once. Word 3 of that
+              frame and the rest of it are dropped, the deskew counts
+              ``MISTAG`` when it finds the next header in the slot of word 3,
+              the cells of words 1 and 2 are binned and the others are lost,
+              and the lane reads the next frame whole. The run fails unless
+              lane 5 drops words and no other lane does. Lane 9 loses its
               lock and regains it, lane 20's clock stops once it has sampled
               the next header (``MISSING``), lane 26's once it has sampled
               word 2 (``LATE``), and lane 30 takes a soft reset while its
@@ -214,6 +229,35 @@
 of the core period, so that no lane edge meets a core edge, and the bench
 changes its core-side inputs at the falling edge of ``core_clk``.
 
+Full buffers
+~~~~~~~~~~~~
+
+The model holds ``EB_DEPTH`` words in a lane's buffer (the bench's parameter
+of that name, 24 by default, since the bench cannot read the partition's).
+A word is dropped when the buffer is full as the write side sees it: the words
+written before it, less the pops that the read pointer showed at the lane edge
+before last, because that pointer crosses on two flops of the lane clock.
+After a drop, every word is dropped until a header finds room, as the
+specification's 'Elastic buffer and frame lock' states. A pop in Run comes at
+the cycle of its word, and a pop in Align at some cycle after the word shows.
+Where the Align pops leave the outcome open, the model keeps the word as
+doubtful, and a frame that reads it is a stimulus error.
+
+At 24 entries, a lane whose header comes 81.875 cycles before R (20 words
+behind a latest lane at 6.875) fills its buffer without a drop, and one word
+more (85.625 cycles) drops a word. At exactly 21 words behind a latest lane at
+6.375 nothing is dropped, so the run places the latest lanes at 6.875, where
+one word more is the first to overflow. The release 1.2 ``lane_rx``, which
+holds 23 words, drops words of the 20-word lanes and fails ``skew`` with
+histograms that differ from the model, and so does a ``lane_rx`` that writes
+the words after a drop, because they slide into the dropped word's slot.
+
+``make eco-skew-depths`` builds the bench of the release 1.3 sources at every
+accepted depth (12 to 24), with ``tcb_port``'s default depth set in a copy of
+its file and the bench's ``EB_DEPTH`` set to match, and runs ``skew`` at each.
+It fails unless every depth passes and prints ``FIGURE skew_words`` of
+``EB_DEPTH`` - 4.
+
 Crossbar drop rate
 ------------------
 
--- a/tb/tcb_model.sv
+++ b/tb/tcb_model.sv
@@ -33,6 +33,7 @@
   localparam real ARRIVAL_MARGIN = 2.5;
 
   typedef enum int {LANE_RESET, LANE_ALIGN, LANE_RUN, LANE_EITHER} lane_state_e;
+  typedef enum int {DROP_NONE, DROP_ALL, DROP_MAYBE} dropping_e;
   typedef enum int {CHECK_EXACT, CHECK_IDENTITY} check_mode_e;
 
   // Cycle at which word k of a frame is taken
@@ -67,8 +68,21 @@
     bit flag;
     int period;
     int word;
+    int epoch;
+    bit settled;
+    bit doubtful;
+    bit after_gap;
+    real pops_before;
   } lane_word_t;
 
+  // A word taken off a buffer, at a cycle known to lie in [early, late]
+  typedef struct {
+    real early;
+    real late;
+    int epoch;
+    bit doubtful;
+  } pop_t;
+
   // A counter event whose exact cycle is only known to lie in [early, late]
   typedef struct {
     int early;
@@ -408,8 +422,18 @@
     int last_reset;
     int top_write_cycles[$];
 
-    // Lanes
+    // Lanes. Words enter the buffer unsettled and are stored or dropped once the pops that
+    // the write side has seen by then are known.
+    int buffer_depth;
     lane_word_t buffer[LANES][$];
+    pop_t pops[LANES][$];
+    int epoch[LANES];
+    int dropped_words[LANES];
+    dropping_e dropping[LANES];
+    bit write_gap[LANES];
+    real last_edge[LANES];
+    real edge_before_last[LANES];
+    real scanned_to[LANES];
     lane_state_e read_state[LANES];
     bit lane_enabled[LANES];
     bit lane_soft[LANES];
@@ -466,6 +490,14 @@
       open_matched_bx = 0;
       verbose = 0;
       max_errors = 40;
+      buffer_depth = 24;
+      foreach (epoch[l]) epoch[l] = 0;
+      foreach (dropped_words[l]) dropped_words[l] = 0;
+      foreach (dropping[l]) dropping[l] = DROP_NONE;
+      foreach (write_gap[l]) write_gap[l] = 0;
+      foreach (last_edge[l]) last_edge[l] = -1000000.0;
+      foreach (scanned_to[l]) scanned_to[l] = -1000000.0;
+      foreach (edge_before_last[l]) edge_before_last[l] = -1000000.0;
       foreach (geometry[l, i]) begin
         geometry[l][i].loaded = 0;
         geometry[l][i].previous_loaded = 0;
@@ -560,6 +592,7 @@
                             input bit flag, input real arrival);
       lane_word_t entry;
       lane_word_t sampled;
+      real pops_before;
       bit write_word;
       bit good;
       sampled.arrival = arrival;
@@ -567,7 +600,16 @@
       sampled.flag = flag;
       sampled.period = period;
       sampled.word = word;
+      sampled.settled = 0;
+      sampled.doubtful = 0;
+      sampled.after_gap = 0;
       if (flag && data[31:30] == 2'b10 && data[17:14] != 0) cell_periods[lane][period] = 1'b1;
+
+      // The write side sees the read pointer as it was at the lane edge before the last one
+      pops_before = edge_before_last[lane];
+      edge_before_last[lane] = last_edge[lane];
+      last_edge[lane] = arrival;
+
       if (!holding[lane]) begin
         held[lane] = sampled;
         holding[lane] = 1;
@@ -575,6 +617,7 @@
       end
       entry = held[lane];
       entry.arrival = arrival;
+      entry.pops_before = pops_before;
       held[lane] = sampled;
       flag = entry.flag;
       period = entry.period;
@@ -586,6 +629,7 @@
         if (arrival < reset_clear[lane] + LANE_EXIT || words_after_clear[lane] < 4) return;
         in_reset[lane] = 0;
         exit_pending[lane] = 0;
+        epoch[lane]++;
         locked[lane] = 0;
         good_frames[lane] = 0;
         bad_frames[lane] = 0;
@@ -622,9 +666,86 @@
         seen_flag[lane] = 1;
         since_flag[lane] = 0;
       end
+      // An edge that writes nothing because the lane is unlocked ends a run of drops
+      entry.epoch = epoch[lane];
+      entry.after_gap = write_gap[lane];
+      write_gap[lane] = !write_word;
       if (write_word) buffer[lane].push_back(entry);
     endfunction
 
+    // Store or drop the buffer's unsettled words up to an arrival limit. A word is dropped when
+    // the buffer is full as the write side sees it: every word of the lane's present epoch
+    // written before it, less the pops that have reached the write side. After a drop every
+    // word is dropped until a header finds room. Where the pops that Align makes leave this
+    // open, the word is kept as doubtful, and reading it is an error.
+    function void settle(input int lane, input real limit);
+      for (int i = 0; i < buffer[lane].size(); i++) begin
+        lane_word_t entry;
+        int fewest;
+        int most;
+        real seen_before;
+        entry = buffer[lane][i];
+        if (entry.settled) continue;
+        if (entry.arrival >= limit) break;
+        buffer[lane][i].settled = 1;
+        if (entry.after_gap) dropping[lane] = DROP_NONE;
+        if (entry.epoch != epoch[lane] || lane_uncertain_at(lane, entry.arrival)) begin
+          dropping[lane] = DROP_NONE;
+          continue;
+        end
+        if (!entry.flag && dropping[lane] == DROP_ALL) begin
+          drop_word(lane, i, "after a dropped word");
+          i--;
+          continue;
+        end
+        seen_before = entry.pops_before;
+        for (int j = pops[lane].size() - 1; j >= 0; j--)
+          if (pops[lane][j].epoch != epoch[lane] || pops[lane][j].late < seen_before) pops[lane].delete(j);
+        fewest = 0;
+        most = 0;
+        for (int j = 0; j < i; j++) begin
+          if (buffer[lane][j].epoch != epoch[lane]) continue;
+          most++;
+          if (!buffer[lane][j].doubtful) fewest++;
+        end
+        foreach (pops[lane][j]) begin
+          most++;
+          if (!pops[lane][j].doubtful && pops[lane][j].early >= seen_before) fewest++;
+        end
+        if (most < buffer_depth && (entry.flag || dropping[lane] == DROP_NONE)) begin
+          dropping[lane] = DROP_NONE;
+          continue;
+        end
+        if (fewest < buffer_depth) begin
+          buffer[lane][i].doubtful = 1;
+          dropping[lane] = DROP_MAYBE;
+          continue;
+        end
+        drop_word(lane, i, "at a full buffer");
+        dropping[lane] = DROP_ALL;
+        i--;
+      end
+    endfunction
+
+    function void drop_word(input int lane, input int index, input string reason);
+      if (verbose > 0)
+        $display("model: lane %0d drops word %0d of period %0d at %.2f, %s", lane, buffer[lane][index].word,
+                 buffer[lane][index].period, buffer[lane][index].arrival, reason);
+      dropped_words[lane]++;
+      buffer[lane].delete(index);
+    endfunction
+
+    // Take the head word, which the design popped in [early, late]
+    function void take_head(input int lane, input real early, input real late);
+      pop_t taken;
+      taken.early = early;
+      taken.late = late;
+      taken.epoch = buffer[lane][0].epoch;
+      taken.doubtful = buffer[lane][0].doubtful;
+      pops[lane].push_back(taken);
+      void'(buffer[lane].pop_front());
+    endfunction
+
     // ---------------------------------------------------------------
     // Core cycle: rst and bx_strobe as sampled, plus due work
     // ---------------------------------------------------------------
@@ -734,9 +855,16 @@
       record.evaluated = 1;
     endfunction
 
-    // Drop words that the read side has discarded by the time of a release
-    function void discard_before(input int lane, input real limit);
-      while (buffer[lane].size() > 0 && buffer[lane][0].arrival < limit) void'(buffer[lane].pop_front());
+    // Drop words that the read side has discarded by the time of a release, each one some time
+    // after it arrived
+    function void discard_before(input int lane, input real limit, input int release_cycle);
+      settle(lane, limit);
+      while (buffer[lane].size() > 0 && buffer[lane][0].arrival < limit)
+        take_head(lane, buffer[lane][0].arrival + 1, release_cycle);
+    endfunction
+
+    function bit lane_uncertain_at(input int lane, input real arrival);
+      return uncertain_until[lane] == OPEN_END || (arrival >= uncertain_from[lane] && arrival <= uncertain_until[lane]);
     endfunction
 
     // The model takes the latest lock that the design may reach, so the design can hold frames
@@ -751,6 +879,7 @@
       int header_index;
       real header_arrival;
       lane_state_e state;
+      real scanned_before;
       release_cycle = record.release_cycle;
       state = read_state[lane];
 
@@ -766,24 +895,32 @@
         $display("model: BX %0d R %0d lane %0d state %s in_reset %0d exit %0d active %0d uncertain %0d..%0d head %0d",
                  record.bx, release_cycle, lane, state.name(), in_reset[lane], exit_pending[lane], lane_active(lane),
                  uncertain_from[lane], uncertain_until[lane], buffer[lane].size());
+      scanned_before = scanned_to[lane];
+      scanned_to[lane] = release_cycle - ARRIVAL_MARGIN;
       if (lane_uncertain(lane, record)) begin
         uncertain_release(record, lane);
         return;
       end
       if (state == LANE_RESET || in_reset[lane] || !lane_active(lane)) begin
         read_state[lane] = LANE_RESET;
-        discard_before(lane, release_cycle + 30);
+        discard_before(lane, release_cycle + 30, release_cycle + 30);
         return;
       end
 
       // Align: the first header whose tag is bx_tag, bx_tag + 1 or bx_tag + 2 is kept. A lane
       // with a header of the expected tag at the release moves to Run.
       if (state == LANE_ALIGN || state == LANE_EITHER) begin
+        bit held;
+        real last_pop;
         header_index = -1;
-        for (int i = 0; i < buffer[lane].size(); i++) begin
+        held = 0;
+        last_pop = -1000000.0;
+        while (buffer[lane].size() > 0) begin
           lane_word_t word_entry;
           logic [3:0] ahead;
-          word_entry = buffer[lane][i];
+          while (buffer[lane].size() > 0 && !buffer[lane][0].settled) settle(lane, buffer[lane][0].arrival + 0.01);
+          if (buffer[lane].size() == 0) break;
+          word_entry = buffer[lane][0];
           if (word_entry.arrival > release_cycle - ARRIVAL_MARGIN) begin
             if (word_entry.arrival < release_cycle + 1 && word_entry.flag && word_entry.data[29:26] == tag)
               stimulus($sformatf("lane %0d header of BX %0d arrives at %.2f, too close to R = %0d",
@@ -792,17 +929,24 @@
           end
           ahead = word_entry.data[29:26] - 4'(tag);
           if (word_entry.flag && ahead <= 2) begin
-            header_index = i;
+            header_index = 0;
             break;
           end
+
+          // Align pops a word once it shows, one a cycle. A word already in the buffer at the last
+          // release may have waited behind a header kept there, until any time before this one.
+          if (word_entry.arrival < scanned_before) held = 1;
+          if (held) begin
+            take_head(lane, word_entry.arrival + 1, release_cycle);
+          end else begin
+            last_pop = $ceil(word_entry.arrival) + 3 > last_pop + 1 ? $ceil(word_entry.arrival) + 3 : last_pop + 1;
+            take_head(lane, word_entry.arrival + 1, last_pop);
+          end
         end
-        if (header_index < 0 || buffer[lane][header_index].data[29:26] != tag) begin
+        if (header_index < 0 || buffer[lane][0].data[29:26] != tag) begin
           read_state[lane] = LANE_ALIGN;
-          if (header_index < 0) discard_before(lane, release_cycle - ARRIVAL_MARGIN);
-          else for (int i = 0; i < header_index; i++) void'(buffer[lane].pop_front());
           return;
         end
-        for (int i = 0; i < header_index; i++) void'(buffer[lane].pop_front());
         state = LANE_RUN;
       end
 
@@ -829,7 +973,9 @@
       event_entry.maybe = 1;
       frames_events[lane].push_back(event_entry);
       module_sum_open[lane] = 1;
-      while (buffer[lane].size() > 0 && buffer[lane][0].period <= record.period) void'(buffer[lane].pop_front());
+      settle(lane, record.release_cycle + 60);
+      while (buffer[lane].size() > 0 && buffer[lane][0].period <= record.period)
+        take_head(lane, buffer[lane][0].arrival + 1, record.release_cycle + 30);
       read_state[lane] = LANE_EITHER;
       last_read_release[lane] = record.release_cycle;
     endfunction
@@ -845,6 +991,7 @@
       event_entry.maybe = 0;
 
       // Header: present, flagged and with the expected tag
+      settle(lane, release_cycle + 2);
       if (buffer[lane].size() == 0 || buffer[lane][0].arrival > release_cycle - ARRIVAL_MARGIN) begin
         if (buffer[lane].size() > 0 && buffer[lane][0].arrival < release_cycle + 2)
           stimulus($sformatf("lane %0d head arrives at %.2f, too close to R = %0d", lane,
@@ -860,6 +1007,8 @@
       // A word that counts MISTAG is not read: it stays at the head, where Align keeps a
       // header of one of the next two BXs
       header = buffer[lane][0];
+      if (header.doubtful)
+        stimulus($sformatf("lane %0d reads a header at %.2f that a full buffer may have dropped", lane, header.arrival));
       if (!header.flag || header.data[29:26] != tag) begin
         event_entry.early = release_cycle - 2;
         event_entry.late = release_cycle + 8;
@@ -869,7 +1018,7 @@
         if (verbose > 0) $display("model: lane %0d MISTAG header at BX %0d", lane, record.bx);
         return;
       end
-      void'(buffer[lane].pop_front());
+      take_head(lane, release_cycle, release_cycle);
       if (header.period != record.period)
         stimulus($sformatf("lane %0d reads the frame of period %0d for the release of period %0d",
                            lane, header.period, record.period));
@@ -884,6 +1033,7 @@
       for (int k = 1; k < 8; k++) begin
         int due;
         due = release_cycle + word_cycle(k);
+        settle(lane, due + 2);
         if (buffer[lane].size() == 0 || buffer[lane][0].arrival > due - ARRIVAL_MARGIN) begin
           if (buffer[lane].size() > 0 && buffer[lane][0].arrival < due + 2)
             stimulus($sformatf("lane %0d word %0d arrives at %.2f, too close to its cycle %0d", lane, k,
@@ -898,6 +1048,9 @@
           return;
         end
         words[k] = buffer[lane][0];
+        if (words[k].doubtful)
+          stimulus($sformatf("lane %0d reads word %0d at %.2f that a full buffer may have dropped", lane, k,
+                             words[k].arrival));
         if (words[k].flag) begin
           event_entry.early = due - 2;
           event_entry.late = due + 8;
@@ -908,7 +1061,7 @@
           if (verbose > 0) $display("model: lane %0d MISTAG at word %0d of BX %0d", lane, k, record.bx);
           return;
         end
-        void'(buffer[lane].pop_front());
+        take_head(lane, due, due);
       end
       add_cells(record, lane, words, 8);
       event_entry.early = release_cycle + word_cycle(7);
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -86,6 +86,9 @@
     int shuffle_number [int];
     int stop_from [LANES][$];
     int stop_to [LANES][$];
+    longint hurry_slot [LANES];
+    longint return_slot [LANES];
+    int hurry_quarters [LANES];
     int number_of [int];
     int load_plan [int];
     int last_plan [int];
@@ -99,6 +102,7 @@
       numbered_to = -16;
       number_of[-16] = 0;
       random_period = -1000000;
+      foreach (hurry_quarters[l]) hurry_quarters[l] = 0;
     endfunction
 
     function longint key(input int lane, input int frame_period, input int part);
@@ -158,6 +162,29 @@
       stop_to[lane].push_back(int'(header_slot[lane]) + 8 * to_period + to_word);
     endfunction
 
+    // A lane clock that runs fast and then slow: from the header of one period on, each edge
+    // comes a quarter of a core cycle earlier than the one before until the lane is that many
+    // quarters ahead, and from the header of another it falls back the same way
+    function void hurry(input int lane, input int from_period, input int quarters, input int back_period);
+      hurry_slot[lane] = header_slot[lane] + 8 * from_period;
+      return_slot[lane] = header_slot[lane] + 8 * back_period;
+      hurry_quarters[lane] = quarters;
+    endfunction
+
+    // How far the lane's edge of a slot comes ahead of its phase, in core cycles
+    function real advance(input int lane, input longint slot);
+      longint ahead;
+      longint back;
+      if (hurry_quarters[lane] == 0) return 0.0;
+      ahead = slot - hurry_slot[lane];
+      back = slot - return_slot[lane];
+      if (ahead < 0) ahead = 0;
+      if (ahead > hurry_quarters[lane]) ahead = hurry_quarters[lane];
+      if (back < 0) back = 0;
+      if (back > hurry_quarters[lane]) back = hurry_quarters[lane];
+      return 0.25 * real'(ahead - back);
+    endfunction
+
     function bit running(input int lane, input longint slot);
       for (int i = 0; i < stop_from[lane].size(); i++) begin
         if (slot >= stop_from[lane][i] && slot < stop_to[lane][i]) return 1'b0;
@@ -342,7 +369,10 @@
 
 endpackage
 
-module tcb_tb;
+module tcb_tb #(
+  // Elastic buffer depth of the partitions, which the bench cannot read from the design
+  parameter int EB_DEPTH = 24
+);
   timeunit 1ns;
   timeprecision 1ps;
 
@@ -505,6 +535,9 @@
   int skew_words [LANES];
   real lane_phase [LANES];
   real lane_lead [LANES];
+  bit exact_lead [LANES];
+  int figure_period = 1 << 30;
+  real header_time [LANES];
   bit unit_gains;
   int gain_value [LANES];
   int first_number;
@@ -593,7 +626,7 @@
       slot = 1;
       built_period = -100000;
       forever begin
-        edge_time = lane_phase[lane_index] + slot * rx_period_ns;
+        edge_time = lane_phase[lane_index] + slot * rx_period_ns - plan.advance(lane_index, slot) * period_ns;
         frame_period = floor_div(slot - plan.header_slot[lane_index], 8);
         word = int'(slot - plan.header_slot[lane_index] - 8 * longint'(frame_period));
         // The clock falls 2 core cycles before it rises, so that every edge lies on a quarter of the
@@ -612,6 +645,7 @@
         wait_time(edge_time);
         if (running) begin
           clock = 1'b1;
+          if (word == 0 && frame_period == figure_period) header_time[lane_index] = edge_time;
           model.lane_word(lane_index, frame_period, word, data, frame, (edge_time - period_ns / 2.0) / period_ns);
         end
         slot++;
@@ -1169,11 +1203,20 @@
     end
   endtask
 
+  localparam int OVERFLOW_LANE = 5;
+
   task automatic run_skew();
     int q;
     bit seen;
+    real earliest;
+    real latest;
+    int driven_words;
     q = period_now() + 3;
     plan.set_traffic(q, q + 40, TRAFFIC_WORKLOAD);
+    figure_period = q + 1;
+
+    // Lane 5 gains one more word for three BXs (15 quarter cycles) and then falls back
+    plan.hurry(OVERFLOW_LANE, q + 5, 15, q + 8);
 
     // Lane 9: flags on words 2 and 6 lose the lock, which comes back 4 good frames later
     plan.spurious_flag[plan.key(9, q + 2, 2)] = 1'b1;
@@ -1198,6 +1241,24 @@
     if (!seen) model.fail("lane 30 does not come back to Run after its clock restarts");
 
     wait_cycle(release_cycle(q + 40) + HIST_FIRST + 28 + 2);
+    foreach (model.dropped_words[l]) begin
+      if (l == OVERFLOW_LANE && model.dropped_words[l] == 0)
+        model.fail($sformatf("lane %0d one word beyond the tolerated skew overflows no buffer", l));
+      if (l != OVERFLOW_LANE && model.dropped_words[l] != 0)
+        model.fail($sformatf("lane %0d drops %0d words", l, model.dropped_words[l]));
+    end
+
+    // Skew between the headers of one BX as they were driven, in whole lane words
+    earliest = header_time[0];
+    latest = header_time[0];
+    foreach (header_time[l]) begin
+      if (header_time[l] < earliest) earliest = header_time[l];
+      if (header_time[l] > latest) latest = header_time[l];
+    end
+    driven_words = int'($floor((latest - earliest) / rx_period_ns + 1.0e-6));
+    $display("FIGURE skew_words %0d", driven_words);
+    if (driven_words < EB_DEPTH - 4)
+      model.fail($sformatf("the lanes were driven %0d words apart, short of %0d", driven_words, EB_DEPTH - 4));
     finish_run();
   endtask
 
@@ -1838,6 +1899,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8316;
     rx_period_ns = 3.75 * period_ns;
     model = new();
+    model.buffer_depth = EB_DEPTH;
     plan = new(seed, model);
     if ($value$plusargs("verbose=%d", model.verbose)) $display("model messages on");
     offset_base = 14;
@@ -1846,6 +1908,7 @@
     first_number = 1 + mix(seed, 3, 3, 3) % 3000;
     watchdog_cycles = 40000;
     foreach (skew_words[l]) skew_words[l] = 0;
+    foreach (exact_lead[l]) exact_lead[l] = 1'b0;
     foreach (lane_error_counters[l]) lane_error_counters[l] = 1'b0;
     foreach (frames_lanes[l]) frames_lanes[l] = 1'b1;
     case (test_name)
@@ -1865,8 +1928,17 @@
       end
       "skew": begin
         offset_base = 29;
-        foreach (skew_words[l]) skew_words[l] = (7 * l) % 18;
+        // The latest headers come 6.875 cycles before R, so that R is the first cycle that leaves
+        // the 6 of the specification, and the earliest lanes wait longest for such a release
+        lead_low = 6.875;
+        foreach (skew_words[l]) skew_words[l] = (8 * l) % (EB_DEPTH - 3);
+        skew_words[OVERFLOW_LANE] = EB_DEPTH - 4;
+
+        // Lane 26 must read its stopped frame before the clock returns
+        skew_words[26] = 2;
+        foreach (exact_lead[l]) exact_lead[l] = skew_words[l] == 0 || skew_words[l] == EB_DEPTH - 4;
         foreach (lane_error_counters[l]) lane_error_counters[l] = l % 8 == 3;
+        lane_error_counters[OVERFLOW_LANE] = 1'b1;
         lane_error_counters[9] = 1'b1;
         lane_error_counters[20] = 1'b1;
         lane_error_counters[26] = 1'b1;
@@ -1918,6 +1990,16 @@
       gain_value[lane] = unit_gains ? 256 : 64 + mix(seed, lane, 2, 2) % 960;
       target = cycle_time(FIRST_STROBE + offset_base + 6) - (lead_low + 3.75 * skew_words[lane]) * period_ns;
       plan.header_slot[lane] = longint'($floor((target - lane_phase[lane]) / rx_period_ns));
+
+      // Exact leads in eighths of a core cycle, 30 to a lane word
+      if (exact_lead[lane]) begin
+        int target_eighths;
+        int phase_eighths;
+        target_eighths = 8 * (FIRST_STROBE + offset_base + 6) + 4 - int'(8.0 * lead_low) - 30 * skew_words[lane];
+        phase_eighths = ((target_eighths % 30) + 30) % 30;
+        lane_phase[lane] = period_ns / 8.0 * real'(phase_eighths);
+        plan.header_slot[lane] = (target_eighths - phase_eighths) / 30;
+      end
     end
     for (int lane = 0; lane < LANES; lane++) begin
       lane_lead[lane] = real'(FIRST_STROBE + offset_base + 6) - (lane_phase[lane] + plan.header_slot[lane] *
