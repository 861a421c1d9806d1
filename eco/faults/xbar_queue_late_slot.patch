Bad input of the queue's arrival checks. A popped slot is free only from the
next cycle, as in release 1.3, while the checks expect the arrival in it.

diff -ruN a/rtl/xbar_queue.sv b/rtl/xbar_queue.sv
--- a/rtl/xbar_queue.sv
+++ b/rtl/xbar_queue.sv
@@ -73,8 +73,7 @@
     end
   end
 
-  assign take_popped[0] = pop[0] && below_free[0];
-  assign take_popped[1] = pop[1] && !pop[0] && below_free[1];
+  assign take_popped = '0;
   assign open_slot = (shown_slot_previous[0] & {SLOTS{take_popped[0]}})
                      | (shown_slot_previous[1] & {SLOTS{take_popped[1]}})
                      | (free_slot & {SLOTS{take_popped == '0}});
@@ -112,7 +111,7 @@
 
   assign arrival = cell_valid && !port_rst;
   assign live_arrival = arrival && live[cell_parity];
-  assign accepted = live_arrival && (!full || pop[0] || pop[1]);
+  assign accepted = live_arrival && !full;
   assign refused = arrival && !accepted;
   assign write_slot = accepted ? open_slot : '0;
 
@@ -137,8 +136,7 @@
   logic [SLOTS-1:0]       valid_next;
 
   assign pop_slot = (shown_slot_previous[0] & {SLOTS{pop[0]}}) | (shown_slot_previous[1] & {SLOTS{pop[1]}});
-  assign strike[0] = pop[0] && !(live_arrival && below_free[0]);
-  assign strike[1] = pop[1] && !(live_arrival && !pop[0] && below_free[1]);
+  assign strike = pop;
   assign strike_free = live_arrival && take_popped != '0;
   assign kept = (slot_valid & ~flush_slot) | (free_slot & {SLOTS{live_arrival}});
   assign valid_next = kept & ~(shown_slot_previous[0] & {SLOTS{strike[0]}}) & ~(shown_slot_previous[1] & {SLOTS{strike[1]}})
