Testbench run full_queue: cells that arrive at full queues in the cycle of a
pop, from the throughput table on 14 lanes and from 31 open entries that
bring bank 2's only cell last on a crowded stream.

diff -ruN a/tb/tcb_tb.sv b/tb/tcb_tb.sv
--- a/tb/tcb_tb.sv
+++ b/tb/tcb_tb.sv
@@ -24,7 +24,9 @@
     TRAFFIC_PAIRS_ODD,
     TRAFFIC_SHUFFLED,
     TRAFFIC_SPARSE,
-    TRAFFIC_FEW
+    TRAFFIC_FEW,
+    TRAFFIC_WORKLOAD_UPPER,
+    TRAFFIC_INDEXED
   } traffic_e;
 
   // Random numbers that are the same in every simulator
@@ -284,6 +286,7 @@
         TRAFFIC_SHUFFLED: return shuffled_bank(shuffle_number[frame_period], lane, j);
         TRAFFIC_SPARSE: return sparse_bank(lane, j, frame_period);
         TRAFFIC_FEW: return (lane % 8 == 3 && j < 2) ? (9 * lane + j) % 16 : -1;
+        TRAFFIC_INDEXED: return j;
         default: return (9 * lane + j) % 16;
       endcase
     endfunction
@@ -293,6 +296,7 @@
     function int index_of(input traffic_e kind, input int lane, input int j, input int frame_period, input int bank);
       if (kind == TRAFFIC_UPPER && upper_lane[lane]) return 16 + (9 * frame_period + 9 * lane + j) % 48;
       if ((kind == TRAFFIC_ROW27 || kind == TRAFFIC_SINGLE) && lane % 2 == 0 && j == 0) return 63;
+      if (kind == TRAFFIC_WORKLOAD_UPPER) return 16 + bank;
       return bank;
     endfunction
 
@@ -973,22 +977,38 @@
   bit full_tables = 1'b0;
   bit no_tables = 1'b0;
   bit few_tables = 1'b0;
+  bit queue_tables = 1'b0;
+
+  // Entries left open among indices 0 to 8 in the full-queue run, as lane, index and phi
+  int open_entries [$] = '{0, 4, 3, 2, 3, 15, 2, 5, 9, 3, 3, 3, 3, 6, 14, 5, 5, 9, 5, 6, 15, 6, 3, 0, 6, 4, 4,
+                           6, 5, 14, 6, 6, 13, 6, 7, 11, 6, 8, 15, 7, 3, 3, 7, 4, 9, 7, 5, 9, 7, 6, 15, 7, 7, 6,
+                           7, 8, 2, 11, 4, 3, 14, 4, 14, 16, 4, 14, 19, 3, 14, 21, 5, 14, 22, 7, 3, 23, 4, 14,
+                           24, 4, 3, 25, 4, 14, 26, 5, 9, 26, 6, 14, 30, 6, 14};
 
   function automatic bit entry_used(input int lane, input int index);
     if (no_tables) return 1'b0;
+    if (queue_tables) return index < 9 || (index >= 16 && index < 32 && (index - 9 * lane % 16 + 16) % 16 < 9);
     if (few_tables) return index < 16 && (index - 9 * lane % 16 + 16) % 16 < 4;
     if (full_tables) return index < 16;
     return index < 16 && (index - 9 * lane % 16 + 16) % 16 < 9;
   endfunction
 
+  // Indices 0 to 8 of the full-queue run are masked (row 28) where they are not open
+  function automatic int entry_value(input int lane, input int index);
+    if (!queue_tables || index >= 9) return table_entry(lane, index);
+    for (int i = 0; i < open_entries.size(); i += 3)
+      if (open_entries[i] == lane && open_entries[i + 1] == index) return table_entry(lane, open_entries[i + 2]);
+    return 28 << 4;
+  endfunction
+
   task automatic load_tables();
     for (int hop = 1; hop <= 8; hop++) begin
       int partition;
       partition = partition_of_hop(hop);
       for (int l = 0; l < 4; l++) begin
-        for (int index = 0; index < 16; index++)
+        for (int index = 0; index < 32; index++)
           if (entry_used(4 * partition + l, index))
-            post(PACKET_WRITE, hop, l * 64 + index, table_entry(4 * partition + l, index));
+            post(PACKET_WRITE, hop, l * 64 + index, entry_value(4 * partition + l, index));
         post(PACKET_WRITE, hop, 12'h100 + l, gain_value[4 * partition + l]);
       end
     end
@@ -1668,8 +1688,8 @@
     return null;
   endfunction
 
-  // Per-lane orders of the workload table: the 46 lowest-numbered that tests/xbar_model.py
-  // --orders 46 bins whole, then five higher ones that it also bins whole
+  // Per-lane orders of the workload table, numbered as in tests/xbar_model.py --orders, each
+  // checked against the crossbar model bin by bin
   int shuffle_tables [$] = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24,
                              25, 26, 27, 28, 29, 30, 31, 33, 35, 36, 37, 38, 39, 40, 41, 42, 44, 45, 46, 48, 49,
                              50, 51, 94, 172, 329, 455, 531};
@@ -1951,6 +1971,95 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Full queues: an arrival takes the slot that a grant pops in the same cycle
+  // ---------------------------------------------------------------
+
+  // Lanes that send the throughput table's cells while the others send idle frames. Banks 4
+  // and 5 then meet queues that are full in the cycle of a pop.
+  int busy_lanes [$] = '{0, 3, 4, 5, 6, 7, 12, 18, 19, 20, 21, 26, 28, 29};
+
+  task automatic run_full_queue();
+    int q;
+    int dropped;
+    int losing;
+    int differing;
+    int others_dropped;
+    bit banks_dropping [BANKS];
+    string banks;
+    string first_loss;
+    bx_record record;
+
+    // The throughput table on 14 lanes for 45 BXs, then every lane on the 31 open entries
+    // for 55 BXs. Stream 3 brings bank 2's only cell last, into a queue that bank 14 keeps
+    // full.
+    q = period_now() + 3;
+    plan.set_traffic(q, q + 44, TRAFFIC_WORKLOAD_UPPER);
+    for (int lane = 0; lane < LANES; lane++)
+      if (!(lane inside {busy_lanes})) plan.quiet(lane, q, q + 44);
+    plan.set_traffic(q + 45, q + 99, TRAFFIC_INDEXED);
+    wait_cycle(release_cycle(q + 99) + HIST_FIRST + 28 + 2);
+
+    // Drops that the model predicts, with the design equal to the model in every bin
+    dropped = 0;
+    losing = 0;
+    differing = 0;
+    foreach (banks_dropping[b]) banks_dropping[b] = 1'b0;
+    first_loss = "";
+    for (int p = q; p <= q + 44; p++) begin
+      int lost;
+      record = record_of(p);
+      if (record == null || !record.checked) begin
+        model.fail($sformatf("full_queue: no histogram for period %0d", p));
+        continue;
+      end
+      if (record.offered_cells != 126)
+        model.stimulus($sformatf("full_queue: BX %0d offers %0d cells, not 126", record.bx, record.offered_cells));
+      if (!record.matched) differing++;
+      lost = 0;
+      for (int b = 0; b < BANKS; b++) begin
+        lost += record.offered_bank[b] - record.predicted_bank[b];
+        if (record.predicted_bank[b] != record.offered_bank[b]) banks_dropping[b] = 1'b1;
+      end
+      if (lost > 0 && losing == 0) first_loss = $sformatf(", first in BX %0d:%s", record.bx, model.dropped_cells(record));
+      if (lost > 0) losing++;
+      dropped += lost;
+    end
+    banks = "";
+    foreach (banks_dropping[b]) if (banks_dropping[b]) banks = {banks, $sformatf(" %0d", b)};
+    $display("full_queue: throughput table on 14 lanes, 45 BXs, %0d cells dropped, %0d BXs differ from the model",
+             dropped, differing);
+    if (dropped > 0)
+      model.fail($sformatf("full_queue: the throughput table on 14 lanes drops %0d cells in %0d of 45 BXs, on banks%s%s",
+                           dropped, losing, banks, first_loss));
+
+    losing = 0;
+    differing = 0;
+    others_dropped = 0;
+    first_loss = "";
+    for (int p = q + 45; p <= q + 99; p++) begin
+      record = record_of(p);
+      if (record == null || !record.checked) begin
+        model.fail($sformatf("full_queue: no histogram for period %0d", p));
+        continue;
+      end
+      if (record.offered_bank[2] != 1)
+        model.stimulus($sformatf("full_queue: BX %0d offers %0d cells to bank 2, not 1", record.bx,
+                                 record.offered_bank[2]));
+      if (!record.matched) differing++;
+      for (int b = 0; b < BANKS; b++)
+        if (b != 2) others_dropped += record.offered_bank[b] - record.predicted_bank[b];
+      if (record.predicted_bank[2] == record.offered_bank[2]) continue;
+      if (losing == 0) first_loss = $sformatf(", first in BX %0d:%s", record.bx, model.dropped_cells(record));
+      losing++;
+    end
+    $display("full_queue: 31 open entries, 55 BXs, bank 2 loses its cell in %0d, other banks drop %0d cells, %0d BXs differ from the model",
+             losing, others_dropped, differing);
+    if (losing > 0)
+      model.fail($sformatf("full_queue: bank 2 loses its only cell in %0d of 55 BXs%s", losing, first_loss));
+    finish_run();
+  endtask
+
+  // ---------------------------------------------------------------
   // Settings by run, then the run itself
   // ---------------------------------------------------------------
 
@@ -2041,6 +2150,10 @@
         model.crossbar_on = 1'b1;
         foreach (frames_lanes[l]) frames_lanes[l] = l % 4 == l / 4 % 4;
       end
+      "full_queue": begin
+        model.crossbar_on = 1'b1;
+        queue_tables = 1'b1;
+      end
       default: ;
     endcase
 
@@ -2083,6 +2196,7 @@
       "lanes": run_lanes();
       "crossbar": run_crossbar();
       "idle_data": run_idle_data();
+      "full_queue": run_full_queue();
       default: begin
         model.fail($sformatf("unknown run %s", test_name));
         report();
