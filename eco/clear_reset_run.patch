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
@@ -211,7 +211,19 @@ stale_tags    case A: an orbit of 18 BXs (``BX_LAST`` 17) from a load of 0,
               the first pause. The leads leave the first header after each
               clearing release 12 to 27 cycles after it, since one that comes
               sooner can meet the full buffer that the pause left, and whether
-              it is dropped then depends on the synchronizers.
+              it is dropped then depends on the synchronizers. Case E: eight
+              rounds, each leaving out the strobes of two BXs, so that every
+              lane is in Align and the release that resumes, in cycle R,
+              clears the lanes. In partitions 5 and 3, lane 1 (9 words ahead)
+              takes its soft reset and lane 2 (10 words ahead) loses its
+              enable, one write to hop 7 and one to hop 4, back to back from
+              cycle R-33+2r in round r. The four lanes send idle frames. 30
+              cycles later the lanes are enabled again, and every lane of both
+              partitions must come back to Run. A probe of the run at seed 1,
+              with ``lane_rx`` printing its clearing, saw the requests reach
+              the lanes from R-4.8 to R+10.8: before R in rounds 0 and 1,
+              while the lane was clearing in 19 of the 24 lane resets of
+              rounds 2 to 7, and just after its clearing in the other five.
 ============  ==================================================================
 
 Checks in every run
@@ -323,7 +335,10 @@ in force. The model pops every word that arrived by that release, one a
 cycle from R, and a header that arrives within 2.5 cycles before R is an
 error of the stimulus, since the design may or may not count it among the
 words that its buffer shows at R. A lane whose lock is still open at such a
-release after a pause is cleared the same way.
+release after a pause is cleared the same way. A lane reset that reaches a
+lane while it clears ends the clearing, and the model, which leaves the frames
+around any lane reset open, needs nothing more for it (case E of
+``stale_tags``).
 
 The write side still finds its buffer full in Align, in the pauses of
 ``stale_tags``, but by then the read side has already popped the entry at the
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -2159,6 +2159,49 @@ module tcb_tb #(
     cfg_write(0, 12'h002, plan.bx_number(p + 9));
   endtask
 
+  // Case E: lane resets that reach lanes while they clear. Each of eight rounds leaves out the
+  // strobes of two BXs, so that every lane is in Align, and the release that resumes, in cycle
+  // R, clears the lanes. In partitions 5 and 3 lane 1, 9 words ahead, takes its soft reset and
+  // lane 2, 10 words ahead, loses its enable, one write to hop 7 and one to hop 4, back to back
+  // from cycle R - 33 + 2r in round r, so that the requests reach the lanes before R in the
+  // first rounds, while they clear in most, and after in the last. The four lanes send idle frames, since
+  // the model leaves the frames around a reset open. 30 cycles later the lanes are enabled
+  // again, and every lane of both partitions must come back to Run.
+  localparam int CLEAR_ROUNDS = 8;
+  int clear_hops [2] = '{7, 4};
+
+  task automatic clear_resets();
+    int q;
+    bit seen;
+    q = period_now() + 3;
+    foreach (clear_hops[k])
+      for (int l = 1; l <= 2; l++) plan.quiet(4 * partition_of_hop(clear_hops[k]) + l, q, q + 20 * CLEAR_ROUNDS);
+    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
+      int resume;
+      int first;
+      resume = period_now() + 5;
+      for (int p = resume - 2; p < resume; p++) strobe_paused[p] = 1'b1;
+      wait_cycle(strobe_cycle(resume) - 60);
+      cfg_write(0, 12'h002, plan.bx_number(resume));
+      first = release_cycle(resume) - 33 + 2 * round;
+      if (cycle > first)
+        model.stimulus($sformatf("cycle %0d: the lane reset writes of round %0d come after cycle %0d", cycle, round,
+                                 first));
+      wait_cycle(first);
+      foreach (clear_hops[k]) cfg_write(clear_hops[k], 12'h104, 8'h2b);
+      wait_cycle(cycle + 30);
+      foreach (clear_hops[k]) cfg_write(clear_hops[k], 12'h104, 8'h0f);
+      foreach (clear_hops[k]) begin
+        wait_status(clear_hops[k], 12'hfff, 12'h0ff, 14, seen);
+        if (!seen)
+          model.fail($sformatf("partition %0d: the lanes do not all come back to Run after the resets of round %0d",
+                               partition_of_hop(clear_hops[k]), round));
+      end
+    end
+    if (period_now() + 3 > q + 20 * CLEAR_ROUNDS)
+      model.stimulus($sformatf("case E ends in period %0d, after the idle frames planned", period_now()));
+  endtask
+
   task automatic run_stale_tags();
     int q;
     int h;
@@ -2244,6 +2287,7 @@ module tcb_tb #(
       end
     end
     wait_cycle(release_cycle(q + 80) + HIST_FIRST + 28 + 2);
+    clear_resets();
     finish_run();
   endtask
 
