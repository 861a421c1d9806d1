--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -306,4 +306,65 @@
       && (cell_slot_a_d == cell_slot_a) && (cell_slot_b_d == cell_slot_b)
   );
 
+  // Header check of every lane in Run. A lane entering its own reset is left
+  // out, since it goes to Reset rather than Align. MISTAG is compared in the
+  // second cycle after its event, where a read first sees it, unless rst came
+  // between. The history is kept in registers of its own, because Verilator's
+  // $past of these terms disagreed with their values at the edge and failed a
+  // good run.
+  for (genvar l = 0; l < 4; l++) begin : g_header_check
+    logic        release_in_run;
+    logic        slot_in_run;
+    logic        flag_at_slot;
+    logic        wrong_head;
+    logic        mistag_now;
+    logic        mistag_before = 1'b0;
+    logic        mistag_two_before = 1'b0;
+    logic        reset_before = 1'b0;
+    logic [15:0] count_before;
+    logic [15:0] count_two_before;
+
+    assign release_in_run = release_now && in_run[l] && !lane_in_reset[l] && !rst;
+    assign slot_in_run = !release_now && slot_active && in_run[l] && !lane_in_reset[l] && !rst;
+    assign flag_at_slot = slot_in_run && head_valid[l] && head_word[l][32];
+    assign wrong_head = release_in_run && head_valid[l] && !(head_word[l][32] && (head_word[l][29:26] == expected_tag));
+    assign mistag_now = wrong_head || flag_at_slot;
+
+    always_ff @(posedge clk) begin
+      mistag_before <= mistag_now;
+      mistag_two_before <= mistag_before;
+      reset_before <= rst;
+      count_before <= counters[l][3];
+      count_two_before <= count_before;
+    end
+
+    // Word 0 is the expected header
+    header_at_release : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      release_in_run && take[l] |-> head_valid[l] && head_word[l][32] && (head_word[l][29:26] == expected_tag)
+    );
+
+    // Flagged words only at a release
+    flag_taken_at_release : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      in_run[l] && take[l] && head_word[l][32] |-> release_now
+    );
+
+    // Any other head at a release, or a flag at a word slot, ends Run
+    mistag_not_taken : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      mistag_now |-> !pop[l]
+    );
+
+    mistag_leaves_run : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      mistag_before |-> (state[l] == LANE_ALIGN)
+    );
+
+    mistag_counted : assert property (
+      @(posedge clk) disable iff (!checks_armed)
+      mistag_two_before && !reset_before |-> (counters[l][3] == count_two_before + 16'd1)
+    );
+  end
+
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -178,6 +178,22 @@
 and the lanes with events. Reading all 32 lanes in every run would add about
 800 cycles to each of six runs.
 
+In the RTL runs the deskew also checks this in every cycle, with assertions
+of its own in ``lane_deskew``. For a lane in Run, a word taken at a release
+must be flagged and carry the expected tag, and a flagged word may be taken
+only at a release. Any other head at a release, and a flagged word in the
+slot of words 1 to 7, must stay in the buffer. The lane must then be in Align
+in the next cycle, and ``MISTAG`` must read one higher in the cycle after
+that, which is the first cycle in which a read sees it. A cycle with ``rst``,
+or in which the lane enters its own reset, is left out, because the lane then
+goes to Reset rather than Align, and an ``rst`` in the cycle after the event
+skips the counter's comparison, since it clears the counter. The gate-level
+runs keep the counter check alone. ``make eco-header-fault`` applies two
+faults from ``tests/cases``, and the ``lanes`` run must stop on the header
+check with each: the deskew reads a flagged word in a word slot as payload
+(``deskew_flag_in_frame.patch``), or sends the lane to Align for it without
+counting ``MISTAG`` (``deskew_mistag_uncounted.patch``).
+
 Binned plus dropped cells equal offered cells for every bank and BX (I3). A
 BX judged by counts (in ``conflict``, ``lanes`` and ``crossbar``) takes the
 binned cells from its bins and adds the rest to the bank's expected ``DROPS``.
