new file mode 100644
--- /dev/null
+++ b/files.f
@@ -0,0 +1,26 @@
+rtl/tcb_pkg.sv
+rtl/bank_arbiter.sv
+rtl/bank_ram.sv
+rtl/bassoon_tcb.sv
+rtl/bit_sync.sv
+rtl/bx_timing.sv
+rtl/cell_convert.sv
+rtl/cell_xbar.sv
+rtl/cfg_hub.sv
+rtl/clock_gate.sv
+rtl/clock_mux.sv
+rtl/event_counter.sv
+rtl/frame_unpack.sv
+rtl/hist_bank.sv
+rtl/hist_out.sv
+rtl/lane_deskew.sv
+rtl/lane_rx.sv
+rtl/port_regs.sv
+rtl/tcb_port.sv
+rtl/xbar_queue.sv
+tb/tcb_model.sv
+tb/models/fakeregfile_32x46.sv
+tb/tcb_tb.sv
+tb/icg_cell.sv
+/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
+/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -212,6 +212,21 @@ stale_tags    case A: an orbit of 18 BXs (``BX_LAST`` 17) from a load of 0,
               clearing release 12 to 27 cycles after it, since one that comes
               sooner can meet the full buffer that the pause left, and whether
               it is dropped then depends on the synchronizers.
+clear_resets  eight rounds of idle frames, each leaving out the strobes of two
+              BXs, so that every lane is in Align and the release that
+              resumes, in cycle R, clears the lanes. Lanes 1 and 2 of each
+              partition are 16 and 12 words ahead, so that they have words to
+              pop at R. In round r, lane 1 of three partitions takes its soft
+              reset and lane 2 loses its enable, one write a partition, the
+              three back to back from cycle R-34+2r. Hops 8, 5 and 2 take the
+              even rounds and 7, 4 and 1 the odd ones, the farthest first, so
+              that the three requests reach their lanes within a few cycles of
+              each other. 30 cycles later the lanes are enabled again, and
+              every lane of the three partitions must come back to Run. A
+              probe of the run at seed 1, with ``lane_rx`` printing its
+              clearing, saw the requests reach the lanes from R-4 to R+12: in
+              rounds 0 and 1 before the lanes cleared, and in rounds 2 to 7
+              all 36 of them while the lane was clearing.
 ============  ==================================================================
 
 Checks in every run
@@ -323,7 +338,9 @@ in force. The model pops every word that arrived by that release, one a
 cycle from R, and a header that arrives within 2.5 cycles before R is an
 error of the stimulus, since the design may or may not count it among the
 words that its buffer shows at R. A lane whose lock is still open at such a
-release after a pause is cleared the same way.
+release after a pause is cleared the same way. A lane reset that reaches a
+lane while it clears ends the clearing, and the model, which leaves the frames
+around any lane reset open, needs nothing more for it (run ``clear_resets``).
 
 The write side still finds its buffer full in Align, in the pauses of
 ``stale_tags``, but by then the read side has already popped the entry at the
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -2247,6 +2247,63 @@ module tcb_tb #(
     finish_run();
   endtask
 
+  // ---------------------------------------------------------------
+  // Lane resets that reach lanes while they clear
+  // ---------------------------------------------------------------
+
+  localparam int CLEAR_ROUNDS = 8;
+  localparam int CLEAR_SLOTS = 3;
+  localparam int CLEAR_PERIODS = 160;
+
+  // Lanes 1 and 2 far ahead, so that they have words to pop at the clearing release
+  int clear_skews [4] = '{0, 16, 12, 4};
+
+  // Each round leaves out the strobes of two BXs, so that every lane is in Align, and the
+  // release that resumes, in cycle R, clears the lanes. Lane 1 of three partitions takes its
+  // soft reset and lane 2 loses its enable in one write a partition, the three writes back to
+  // back from cycle R - 34 + 2r in round r. Hops 8, 5 and 2 take the even rounds and hops 7, 4
+  // and 1 the odd ones, the farthest first, so that the three requests reach their lanes
+  // within a few cycles of each other, and the rounds move them on by two cycles. 30 cycles
+  // later the lanes are enabled again, and every lane of the three partitions must come back
+  // to Run.
+  task automatic run_clear_resets();
+    int q;
+    bit seen;
+    q = period_now() + 3;
+    plan.set_traffic(q, q + CLEAR_PERIODS, TRAFFIC_IDLE);
+    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
+      int last;
+      int resume;
+      int first;
+      int hops [CLEAR_SLOTS];
+      last = period_now() + 2;
+      resume = last + 3;
+      for (int p = last + 1; p < resume; p++) strobe_paused[p] = 1'b1;
+      wait_cycle(strobe_cycle(resume) - 60);
+      cfg_write(0, 12'h002, plan.bx_number(resume));
+      first = release_cycle(resume) - 34 + 2 * round;
+      if (cycle > first)
+        model.stimulus($sformatf("cycle %0d: the lane reset writes of round %0d come after cycle %0d", cycle, round,
+                                 first));
+      wait_cycle(first);
+      for (int k = 0; k < CLEAR_SLOTS; k++) begin
+        hops[k] = 8 - round % 2 - 3 * k;
+        cfg_write(hops[k], 12'h104, 8'h2b);
+      end
+      wait_cycle(cycle + 30);
+      for (int k = 0; k < CLEAR_SLOTS; k++) cfg_write(hops[k], 12'h104, 8'h0f);
+      for (int k = 0; k < CLEAR_SLOTS; k++) begin
+        wait_status(hops[k], 12'hfff, 12'h0ff, 14, seen);
+        if (!seen)
+          model.fail($sformatf("partition %0d: the lanes do not all come back to Run after the resets of round %0d",
+                               partition_of_hop(hops[k]), round));
+      end
+    end
+    if (period_now() + 3 > q + CLEAR_PERIODS)
+      model.stimulus($sformatf("the rounds end in period %0d, after the idle frames planned", period_now()));
+    finish_run();
+  endtask
+
   // ---------------------------------------------------------------
   // Settings by run, then the run itself
   // ---------------------------------------------------------------
@@ -2352,6 +2409,11 @@ module tcb_tb #(
         foreach (skew_words[l]) skew_words[l] = stale_skews[l % 8];
         watchdog_cycles = 60000;
       end
+      "clear_resets": begin
+        no_tables = 1'b1;
+        offset_base = 2;
+        foreach (skew_words[l]) skew_words[l] = clear_skews[l % 4];
+      end
       default: ;
     endcase
 
@@ -2396,6 +2458,7 @@ module tcb_tb #(
       "idle_data": run_idle_data();
       "full_queue": run_full_queue();
       "stale_tags": run_stale_tags();
+      "clear_resets": run_clear_resets();
       default: begin
         model.fail($sformatf("unknown run %s", test_name));
         report();
