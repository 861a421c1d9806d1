--- a/tb/README.rst
+++ b/tb/README.rst
@@ -121,9 +121,19 @@
               Then ``rst`` at R+25 of a full BX leaves sums in both RAMs, and
               the first two BXs that the relocked lanes read carry two cells
               on each of lanes 3, 11, 19 and 27 (banks 3, 4, 11 and 12), one
-              BX on each RAM, with every bin checked (I2). An entry and the
-              gain of every lane and the top's registers 0 to 3 are read back
-              at the end.
+              BX on each RAM, with every bin checked (I2). Then lane 1 of
+              partitions 0, 3 and 5 takes a soft reset and lane 2 loses its
+              enable, both by one write whose body is on the ring in one of
+              the cycles from R-10 to R+10, and both are released 60 cycles
+              later. The lanes send idle frames and are in Run at every
+              release before the reset. Partition 5 takes the phases R-10 to
+              R-4, partition 3 R-3 to R+3 and partition 0 R+4 to R+10, one in
+              each of seven rounds, and the lanes must come back to Run after
+              every round. ``MISSING``, ``LATE`` and ``MISTAG`` of the six
+              lanes must read at the end as before the first reset, since the
+              rest of the frame that a reset ends is counted nowhere. An entry
+              and the gain of every lane and the top's registers 0 to 3 are
+              read back at the end.
 config        table and gain writes under live cells, register traffic in
               mid-traffic, hops 9 to 15, empty addresses, frame kinds other
               than data, an early strobe, the orbit wrap, ``BX_LAST`` 27 with
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -1363,6 +1363,88 @@
     enable_lanes(-1);
   endtask
 
+  // ---------------------------------------------------------------
+  // Lane resets at every phase around a release
+  // ---------------------------------------------------------------
+
+  localparam int PHASE_SLOTS = 3;
+  localparam int PHASE_ROUNDS = 7;
+
+  function automatic string phase_name(input int phase);
+    return phase < 0 ? $sformatf("R%0d", phase) : $sformatf("R+%0d", phase);
+  endfunction
+
+  // Lane 1 of a partition takes its soft reset and lane 2 loses its enable in one write, whose
+  // body is on the ring in one cycle from R-10 to R+10. Three partitions take seven phases
+  // each, one per round. The two lanes send idle frames and are in Run at every release
+  // until the reset, and none of their MISSING, LATE or MISTAG may count the frame that a
+  // reset ends.
+  task automatic reset_phases();
+    int q;
+    int hops [PHASE_SLOTS];
+    int lanes [PHASE_SLOTS][2];
+    int to_ring [PHASE_SLOTS];
+    int counts [PHASE_SLOTS][2][3];
+    string counter_names [3];
+    int data;
+    bit predicted;
+    bit seen;
+
+    counter_names[0] = "MISSING";
+    counter_names[1] = "LATE";
+    counter_names[2] = "MISTAG";
+    q = period_now() + 3;
+    plan.set_traffic(q, q + 400, TRAFFIC_WORKLOAD);
+
+    // Hops 7, 4 and 1, the farthest first, so that the later phase of a round is also the later
+    // write. A write's body reaches its node about half a read's round trip after it is offered.
+    for (int k = 0; k < PHASE_SLOTS; k++) begin
+      hops[k] = 7 - 3 * k;
+      lanes[k][0] = 4 * partition_of_hop(hops[k]) + 1;
+      lanes[k][1] = 4 * partition_of_hop(hops[k]) + 2;
+      foreach (lanes[k][i]) plan.quiet(lanes[k][i], q, q + 400);
+      cfg_read(hops[k], 12'h104, data, predicted);
+      to_ring[k] = hop_round_trip[hops[k]] / 2;
+      foreach (lanes[k][i])
+        for (int j = 0; j < 3; j++)
+          cfg_read(hops[k], 12'h111 + 4 * (lanes[k][i] % 4) + j, counts[k][i][j], predicted);
+    end
+
+    for (int round = 0; round < PHASE_ROUNDS; round++) begin
+      int p;
+      p = period_now() + 2;
+      for (int k = 0; k < PHASE_SLOTS; k++) begin
+        int phase;
+        int offered;
+        phase = -10 + round + PHASE_ROUNDS * k;
+        offered = release_cycle(p) + phase - to_ring[k];
+        if (cycle > offered)
+          model.stimulus($sformatf("cycle %0d: the lane reset write for %s comes after cycle %0d", cycle,
+                                   phase_name(phase), offered));
+        wait_cycle(offered);
+        cfg_write(hops[k], 12'h104, 8'h0b | (8'h10 << (lanes[k][0] % 4)));
+      end
+      wait_cycle(cycle + 60);
+      for (int k = 0; k < PHASE_SLOTS; k++) cfg_write(hops[k], 12'h104, 8'h0f);
+      for (int k = 0; k < PHASE_SLOTS; k++) begin
+        wait_status(hops[k], 12'h666, 12'h066, 14, seen);
+        if (!seen) model.fail($sformatf("lanes %0d and %0d do not come back to Run after their reset at %s",
+                                        lanes[k][0], lanes[k][1], phase_name(-10 + round + PHASE_ROUNDS * k)));
+      end
+    end
+
+    // A counter that moved names the phases of its lane
+    for (int k = 0; k < PHASE_SLOTS; k++)
+      foreach (lanes[k][i])
+        for (int j = 0; j < 3; j++) begin
+          cfg_read(hops[k], 12'h111 + 4 * (lanes[k][i] % 4) + j, data, predicted);
+          if (data != counts[k][i][j])
+            model.fail($sformatf("lane %0d: %s moves from %0d to %0d at resets with their writes at %s to %s",
+                                 lanes[k][i], counter_names[j], counts[k][i][j], data,
+                                 phase_name(-10 + PHASE_ROUNDS * k), phase_name(-4 + PHASE_ROUNDS * k)));
+        end
+  endtask
+
   task automatic run_resets();
     int q;
     int data;
@@ -1460,6 +1542,7 @@
     if (first_run_period != q) model.stimulus($sformatf("the lanes run from period %0d, not %0d", first_run_period, q));
     wait_cycle(release_cycle(q + 4) + HIST_FIRST + 28);
     read_drops(1 << 30);
+    reset_phases();
 
     // Tables and gains keep their writes through every reset
     for (int lane = 0; lane < LANES; lane++) begin
@@ -2119,6 +2202,10 @@
         lane_error_counters[0] = 1'b1;
         lane_error_counters[13] = 1'b1;
         lane_error_counters[31] = 1'b1;
+
+        // The soft-reset lane and the disabled lane of one partition in the phases
+        lane_error_counters[1] = 1'b1;
+        lane_error_counters[2] = 1'b1;
         frames_lanes = lane_error_counters;
       end
       "config": begin
