Crossbar queue: a slot that a grant pops is free for a cell that arrives in
the same cycle. The arrival takes the lowest slot that is free or popped.
The testbench's crossbar model follows.

diff -ruN a/rtl/xbar_queue.sv b/rtl/xbar_queue.sv
--- a/rtl/xbar_queue.sv
+++ b/rtl/xbar_queue.sv
@@ -3,7 +3,8 @@
 // bank. The choice of those two slots is registered with where the slots shown one cycle
 // earlier went, while their phi column and eligibility are read from the slots after the
 // register, because the grants that pop slots come late from across the band. A grant pops
-// its slot in the next cycle. Cells of a closed window are dropped on arrival or flushed.
+// its slot in the next cycle, and the popped slot is already free for a cell arriving in
+// that cycle. Cells of a closed window are dropped on arrival or flushed.
 module xbar_queue
   import tcb_pkg::*;
 (
@@ -59,7 +60,26 @@
     .gated_clk  (control_clk)
   );
 
-  // Only the lowest free slot is clocked, when a cell arrives
+  // Slot for an arriving cell: a slot popped in this cycle where it lies below the lowest
+  // free one (always, at a full queue), the lower one first, else the lowest free slot.
+  // Which popped slots qualify is known from registers, so the late pop only steers a mux.
+  logic [SHOWN_SLOTS-1:0] below_free;
+  logic [SHOWN_SLOTS-1:0] take_popped;
+  logic [SLOTS-1:0]       open_slot;
+
+  always_comb begin
+    for (int position = 0; position < SHOWN_SLOTS; position++) begin
+      below_free[position] = (shown_slot_previous[position] & (free_slot - 1'b1)) != '0;
+    end
+  end
+
+  assign take_popped[0] = pop[0] && below_free[0];
+  assign take_popped[1] = pop[1] && !pop[0] && below_free[1];
+  assign open_slot = (shown_slot_previous[0] & {SLOTS{take_popped[0]}})
+                     | (shown_slot_previous[1] & {SLOTS{take_popped[1]}})
+                     | (free_slot & {SLOTS{take_popped == '0}});
+
+  // Only that slot is clocked, when a cell arrives
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
     logic                 slot_clk;
     logic                 stored_parity;
@@ -67,7 +87,7 @@
 
     clock_gate u_gate (
       .clk        (control_clk),
-      .enable     (cell_valid && free_slot[slot]),
+      .enable     (cell_valid && open_slot[slot]),
       .test_enable(scan_en),
       .gated_clk  (slot_clk)
     );
@@ -85,37 +105,48 @@
   // sends in the first cycle after our reset was offered before the reset and is ignored
   // rather than dropped.
   logic             arrival;
+  logic             live_arrival;
   logic             accepted;
   logic             refused;
   logic [SLOTS-1:0] write_slot;
 
   assign arrival = cell_valid && !port_rst;
-  assign accepted = arrival && live[cell_parity] && !full;
+  assign live_arrival = arrival && live[cell_parity];
+  assign accepted = live_arrival && (!full || pop[0] || pop[1]);
   assign refused = arrival && !accepted;
-  assign write_slot = accepted ? free_slot : '0;
+  assign write_slot = accepted ? open_slot : '0;
 
-  // Flush of closed windows, lowest slot first. A refused arrival holds the flush back for
-  // a cycle, so that a queue reports one drop per cycle.
+  // Flush of closed windows, lowest slot first. An arrival at a full queue or after its
+  // window holds the flush back for a cycle, so that a queue reports one drop per cycle.
+  // The hold does not wait for the pops, which would make the ranks below late.
   logic [SLOTS-1:0] flushable;
   logic [SLOTS-1:0] flush_first;
   logic [SLOTS-1:0] flush_slot;
 
   assign flushable = slot_valid & ((slot_parity & {SLOTS{flush_ready[1]}}) | (~slot_parity & {SLOTS{flush_ready[0]}}));
   assign flush_first = flushable & (~flushable + 1'b1);
-  assign flush_slot = refused ? '0 : flush_first;
+  assign flush_slot = arrival && (full || !live[cell_parity]) ? '0 : flush_first;
 
-  // Slot state. A popped slot is free for the next arrival, which then lands low enough to
-  // be shown soon; a slot freed one cycle later raised the drops of random tables threefold.
-  logic [SLOTS-1:0] pop_slot;
-  logic [SLOTS-1:0] kept;
-  logic [SLOTS-1:0] valid_next;
+  // Slot state. The kept slots take a live arrival in the lowest free slot, as if no pop
+  // took it, so that the ranks below do not wait for the pops. The late part then strikes
+  // out each popped slot that the arrival did not take, and the free slot where it did.
+  logic [SLOTS-1:0]       pop_slot;
+  logic [SHOWN_SLOTS-1:0] strike;
+  logic                   strike_free;
+  logic [SLOTS-1:0]       kept;
+  logic [SLOTS-1:0]       valid_next;
 
   assign pop_slot = (shown_slot_previous[0] & {SLOTS{pop[0]}}) | (shown_slot_previous[1] & {SLOTS{pop[1]}});
-  assign kept = (slot_valid & ~flush_slot) | write_slot;
-  assign valid_next = kept & ~pop_slot;
+  assign strike[0] = pop[0] && !(live_arrival && below_free[0]);
+  assign strike[1] = pop[1] && !(live_arrival && !pop[0] && below_free[1]);
+  assign strike_free = live_arrival && take_popped != '0;
+  assign kept = (slot_valid & ~flush_slot) | (free_slot & {SLOTS{live_arrival}});
+  assign valid_next = kept & ~(shown_slot_previous[0] & {SLOTS{strike[0]}}) & ~(shown_slot_previous[1] & {SLOTS{strike[1]}})
+                      & ~(free_slot & {SLOTS{strike_free}});
 
   // The four lowest kept slots. The popped slots were shown one cycle earlier, so at most
-  // two arrivals lie below them, and the two lowest that remain are among these four.
+  // two arrivals lie below them. At most two of the four are struck out, so the two lowest
+  // that remain are among them.
   // The rank of a slot is the count of kept slots below it, found for every slot at once.
   logic [LOWEST-1:0][SLOTS-1:0] low;
   logic [SLOTS-1:0][2:0]        below;
@@ -133,7 +164,8 @@
   end
 
   // Late part: the pops strike out ranks that were shown one cycle earlier, and the two
-  // lowest ranks left are shown
+  // lowest ranks left are shown. A popped slot that took the arrival is shown from the next
+  // cycle like any arrival.
   logic [LOWEST-1:0]                  alive;
   logic [SHOWN_SLOTS-1:0][LOWEST-1:0] pick;
   logic [SHOWN_SLOTS-1:0][SLOTS-1:0]  shown_slot_next;
@@ -141,8 +173,9 @@
   always_comb begin
     for (int rank = 0; rank < LOWEST; rank++) begin
       alive[rank] = low[rank] != '0
-                    && !(pop[0] && (low[rank] & shown_slot_previous[0]) != '0)
-                    && !(pop[1] && (low[rank] & shown_slot_previous[1]) != '0);
+                    && !(strike[0] && (low[rank] & shown_slot_previous[0]) != '0)
+                    && !(strike[1] && (low[rank] & shown_slot_previous[1]) != '0)
+                    && !(strike_free && (low[rank] & free_slot) != '0);
     end
     pick[0] = alive & (~alive + 1'b1);
     pick[1] = (alive & ~pick[0]) & (~(alive & ~pick[0]) + 1'b1);
@@ -204,7 +237,7 @@
   logic [PHI_BITS-1:0] flush_bank;
   logic                drop_next;
 
-  assign drop_next = refused || flush_first != '0;
+  assign drop_next = refused || flush_slot != '0;
 
   always_comb begin
     flush_bank = '0;
@@ -242,7 +275,8 @@
   // Checks, armed once rst has been high at two edges in a row. A random start can show rst
   // at one edge before the reset from the port arrives, and must not arm them.
   // Pops take shown cells of the window open at their grant, never a slot being flushed,
-  // and stay among the four lowest slots, and a full queue drops into the count.
+  // and stay among the four lowest slots. An arrival lands in the lowest slot that is free
+  // or popped, and only an arrival at a full queue without a pop drops into the count.
   logic rst_previous = 1'b0;
   logic reset_seen = 1'b0;
   logic grant_parity;
@@ -266,10 +300,25 @@
     (pop_slot & (slot_parity ^ {SLOTS{grant_parity}})) == '0);
 
   pop_once : assert property (@(posedge clk) disable iff (!reset_seen || rst)
-    pop_slot != '0 |=> (slot_valid & $past(pop_slot)) == '0);
+    pop_slot != '0 |=> (slot_valid & $past(pop_slot & ~write_slot)) == '0);
 
   full_counted : assert property (@(posedge clk) disable iff (!reset_seen || rst)
-    arrival && full |=> drop && drop_bank == $past(cell_data[CELL_PHI_LSB+:PHI_BITS]));
+    arrival && full && pop == '0 |=> drop && drop_bank == $past(cell_data[CELL_PHI_LSB+:PHI_BITS]));
+
+  full_refilled : assert property (@(posedge clk) disable iff (!reset_seen || rst)
+    live_arrival && full && pop != '0 |=> !drop && slot_valid != '0);
+
+  logic [SLOTS-1:0] open_any;
+  logic [SLOTS-1:0] open_lowest;
+
+  assign open_any = ~slot_valid | pop_slot;
+  assign open_lowest = open_any & (~open_any + 1'b1);
+
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_arrival_check
+    arrival_stored : assert property (@(posedge clk) disable iff (!reset_seen || rst)
+      live_arrival && open_lowest[slot]
+      |=> slot_valid[slot] && slot_cell[slot] == $past(cell_data) && slot_parity[slot] == $past(cell_parity));
+  end
 
   // The control gate is closed only where no control register would change, and busy
   // says exactly whether the queue holds or reports anything
diff -ruN a/tb/tcb_model.sv b/tb/tcb_model.sv
--- a/tb/tcb_model.sv
+++ b/tb/tcb_model.sv
@@ -269,7 +269,7 @@
 
     // One core cycle. The arrival of cycle c lands in the lowest free slot at the end of c,
     // so banks first see it in c + 1. A slot picked in c is popped in c + 1, still shown in
-    // that cycle but not to be picked again, and is free for the arrival of c + 2.
+    // that cycle but not to be picked again, and already free for the arrival of c + 1.
     function void step(input int c);
       bx_record window;
       stream_cell written[STREAMS];
@@ -287,14 +287,19 @@
 
       // Arrival, flush and shown slots of every queue
       for (int q = 0; q < STREAMS; q++) begin
-        int free_slot;
-        bit refused;
+        int open_slot;
+        bit full;
+        bit held;
         int count;
-        free_slot = -1;
-        for (int s = SLOTS - 1; s >= 0; s--) if (slots[q][s] == null) free_slot = s;
+        open_slot = -1;
+        full = 1;
+        for (int s = SLOTS - 1; s >= 0; s--) begin
+          if (slots[q][s] == null) full = 0;
+          if (slots[q][s] == null || picked_at[q][s] == c - 1) open_slot = s;
+        end
+        held = full && arriving[q].size() > 0 && arriving[q][0].arrival <= c;
         written[q] = null;
         flushed[q] = -1;
-        refused = 0;
         if (arriving[q].size() > 0 && arriving[q][0].arrival < c)
           problems.push_back($sformatf("stream %0d: a cell due at cycle %0d reached the model at %0d",
                                        q, arriving[q][0].arrival, c));
@@ -305,19 +310,19 @@
           record = arriving_record[q].pop_front();
           if (c > record.release_cycle + ACCEPT_LAST) begin
             drop(record, queued, c, "after its window");
-            refused = 1;
-          end else if (free_slot < 0) begin
+            held = 1;
+          end else if (open_slot < 0) begin
             drop(record, queued, c, "at a full queue");
-            refused = 1;
           end else begin
             written[q] = queued;
             written_record[q] = record;
-            written_slot[q] = free_slot;
+            written_slot[q] = open_slot;
           end
         end
 
-        // A refused arrival holds the flush back for a cycle
-        if (!refused) begin
+        // An arrival after its window or at a full queue holds the flush back for a cycle,
+        // also one that takes a popped slot
+        if (!held) begin
           for (int s = 0; s < SLOTS; s++) begin
             if (slots[q][s] != null && c >= slot_record[q][s].release_cycle + FLUSH_FIRST) begin
               flushed[q] = s;
