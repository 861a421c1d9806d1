--- a/tb/README.rst
+++ b/tb/README.rst
@@ -182,6 +182,14 @@
               ``DROPS`` is read before ``rst`` and at the end, and so are the
               ``FRAMES`` of every lane and all counters of lanes 10, 15, 21
               and 29.
+reset_phases  lane 1 takes its soft reset and lane 6 loses its enable, the
+              write's body word on the ring in one of the cycles from R-10 to
+              R+10, and both are released 60 cycles later. The two lanes send
+              idle frames and are in Run at every release before the reset.
+              After each of the 21 phases the run waits for both to come back
+              to Run, and ``MISSING``, ``LATE`` and ``MISTAG`` of each must
+              read as before the reset, since the rest of the frame that a
+              reset ends is counted nowhere.
 ============  ==================================================================
 
 Checks in every run
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -2060,6 +2060,80 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Lane resets at every phase around a release
+  // ---------------------------------------------------------------
+
+  localparam int PHASE_SOFT_LANE = 1;
+  localparam int PHASE_ENABLE_LANE = 6;
+
+  function automatic string phase_name(input int phase);
+    return phase < 0 ? $sformatf("R%0d", phase) : $sformatf("R+%0d", phase);
+  endfunction
+
+  // Lane 1 takes its soft reset and lane 6 loses its enable, with the body word of each
+  // write on the ring in one cycle from R-10 to R+10. Both send idle frames throughout, in
+  // Run on every release until the reset, and neither may count MISSING, LATE or MISTAG
+  // for the frame that the reset ends.
+  task automatic run_reset_phases();
+    int q;
+    int hops [2];
+    int lanes [2];
+    int set_value [2];
+    int to_ring [2];
+    int counts [2][3];
+    string counter_names [3];
+    int data;
+    bit predicted;
+    bit seen;
+
+    counter_names[0] = "MISSING";
+    counter_names[1] = "LATE";
+    counter_names[2] = "MISTAG";
+    lanes[0] = PHASE_SOFT_LANE;
+    lanes[1] = PHASE_ENABLE_LANE;
+    set_value[0] = 8'h0f | (8'h10 << (PHASE_SOFT_LANE % 4));
+    set_value[1] = 8'h0f & ~(1 << (PHASE_ENABLE_LANE % 4));
+    foreach (lanes[i]) hops[i] = hop_of_partition(lanes[i] / 4);
+    q = period_now() + 3;
+    plan.set_traffic(q, q + 400, TRAFFIC_WORKLOAD);
+    foreach (lanes[i]) plan.quiet(lanes[i], q, q + 400);
+
+    // A write's body reaches its node about half a read's round trip after it is offered
+    foreach (hops[i]) begin
+      cfg_read(hops[i], 12'h104, data, predicted);
+      to_ring[i] = hop_round_trip[hops[i]] / 2;
+      for (int k = 1; k < 4; k++) cfg_read(hops[i], 12'h110 + 4 * (lanes[i] % 4) + k, counts[i][k - 1], predicted);
+    end
+
+    for (int phase = -10; phase <= 10; phase++) begin
+      int p;
+      p = period_now() + 2;
+      foreach (lanes[i]) begin
+        wait_cycle(release_cycle(p) + phase - to_ring[i]);
+        cfg_write(hops[i], 12'h104, set_value[i]);
+      end
+      wait_cycle(cycle + 60);
+      foreach (hops[i]) cfg_write(hops[i], 12'h104, 8'h0f);
+      foreach (lanes[i]) begin
+        int bit_index;
+        bit_index = lanes[i] % 4;
+        wait_status(hops[i], 12'h111 << bit_index, 12'h011 << bit_index, 14, seen);
+        if (!seen) model.fail($sformatf("lane %0d does not come back to Run after its reset at %s", lanes[i],
+                                        phase_name(phase)));
+        for (int k = 1; k < 4; k++) begin
+          cfg_read(hops[i], 12'h110 + 4 * bit_index + k, data, predicted);
+          if (data != counts[i][k - 1])
+            model.fail($sformatf("lane %0d: %s moves from %0d to %0d at a reset with its write at %s", lanes[i],
+                                 counter_names[k - 1], counts[i][k - 1], data,
+                                 phase_name(phase)));
+          counts[i][k - 1] = data;
+        end
+      end
+    end
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------
   // Settings by run, then the run itself
   // ---------------------------------------------------------------
 
@@ -2154,6 +2228,12 @@
         model.crossbar_on = 1'b1;
         queue_tables = 1'b1;
       end
+      "reset_phases": begin
+        watchdog_cycles = 80000;
+        lane_error_counters[PHASE_SOFT_LANE] = 1'b1;
+        lane_error_counters[PHASE_ENABLE_LANE] = 1'b1;
+        frames_lanes = lane_error_counters;
+      end
       default: ;
     endcase
 
@@ -2197,6 +2277,7 @@
       "crossbar": run_crossbar();
       "idle_data": run_idle_data();
       "full_queue": run_full_queue();
+      "reset_phases": run_reset_phases();
       default: begin
         model.fail($sformatf("unknown run %s", test_name));
         report();
