--- a/rtl/bx_timing.sv
+++ b/rtl/bx_timing.sv
@@ -101,11 +101,14 @@
 
   // Offset changes: the strobe that applies a new offset and the two after it release nothing
   logic [OFFSET_BITS-1:0] offset;
+  logic [OFFSET_BITS-1:0] offset_next;
   logic                   change_pending;
   logic [1:0]             hold_left;
   logic                   hold;
 
   assign hold = change_pending || hold_left != 2'd0;
+  assign offset_next = (accept && change_pending) ? (release_offset > OFFSET_LIMIT ? OFFSET_LIMIT : release_offset)
+                                                  : offset;
 
   always_ff @(posedge clk) begin
     if (rst_west) begin
@@ -119,7 +122,7 @@
         change_pending <= 1'b0;
       end
       if (accept && change_pending) begin
-        offset <= release_offset > OFFSET_LIMIT ? OFFSET_LIMIT : release_offset;
+        offset <= offset_next;
         hold_left <= 2'(OFFSET_HOLD_STROBES - 1);
       end else if (accept && hold_left != 2'd0) begin
         hold_left <= hold_left - 2'd1;
@@ -143,15 +146,20 @@
   end
 
   // Pending releases. With an offset near the limit the next strobe comes before the last
-  // release, so two can wait, oldest at the head.
+  // release, so two can wait, oldest at the head. A held strobe waits here too, flagged as
+  // held, so that bx_tag passes its BX at the cycle in which it would have been released.
+  // A held strobe that applies a new offset waits by that offset.
   logic [1:0]              pending;
+  logic [1:0]              pending_held;
   logic [1:0][4:0]         pending_delay;
   logic [1:0][BX_BITS-1:0] pending_number;
   logic                    head;
   logic                    tail;
   logic                    fire;
+  logic                    fire_release;
 
   assign fire = pending[head] && pending_delay[head] == 5'd0;
+  assign fire_release = fire && !pending_held[head];
 
   always_ff @(posedge clk) begin
     if (rst_west) begin
@@ -162,14 +170,14 @@
       for (int entry = 0; entry < 2; entry++) begin
         if (fire && head == 1'(entry)) begin
           pending[entry] <= 1'b0;
-        end else if (accept && !hold && tail == 1'(entry)) begin
+        end else if (accept && tail == 1'(entry)) begin
           pending[entry] <= 1'b1;
         end
       end
       if (fire) begin
         head <= !head;
       end
-      if (accept && !hold) begin
+      if (accept) begin
         tail <= !tail;
       end
     end
@@ -177,47 +185,27 @@
 
   always_ff @(posedge clk) begin
     for (int entry = 0; entry < 2; entry++) begin
-      if (accept && !hold && tail == 1'(entry)) begin
-        pending_delay[entry] <= offset + 5'd1;
+      if (accept && tail == 1'(entry)) begin
+        pending_delay[entry] <= offset_next + 5'd1;
         pending_number[entry] <= count_next;
+        pending_held[entry] <= hold;
       end else if (pending_delay[entry] != 5'd0) begin
         pending_delay[entry] <= pending_delay[entry] - 5'd1;
       end
     end
   end
 
-  // Tag of the next release. With none pending it is the count that the next releasing
-  // strobe will get, looking past the strobes that an offset change will hold.
-  logic [3:0][BX_BITS-1:0] ahead;
-  logic [2:0]              steps;
-  logic [3:0]              tag_next;
+  // Tag of the next release or held release, else of the count that the next strobe gets
+  logic [3:0] tag_next;
 
-  assign steps = change_pending ? 3'(OFFSET_HOLD_STROBES + 1) : 3'(hold_left) + 3'd1;
-
-  always_ff @(posedge clk) begin
-    if (rst_west) begin
-      ahead <= '0;
-    end else begin
-      ahead[0] <= count_next;
-      for (int step = 1; step < 4; step++) begin
-        ahead[step] <= ahead[step-1] == bx_last ? '0 : ahead[step-1] + 1'b1;
-      end
-    end
-  end
-
-  always_comb begin
-    if (pending[head]) begin
-      tag_next = pending_number[head][3:0];
-    end else begin
-      tag_next = ahead[steps-3'd1][3:0];
-    end
-  end
+  assign tag_next = pending[head] ? pending_number[head][3:0] : count_next[3:0];
 
   // Release, tag and BX parity
   logic               release_pulse;
   logic [3:0]         tag;
   logic               parity;
   logic [BX_BITS-1:0] release_number;
+  logic               fire_previous;
 
   always_ff @(posedge clk) begin
     if (rst_west) begin
@@ -225,10 +213,12 @@
       tag <= '0;
       parity <= 1'b0;
       release_number <= '0;
+      fire_previous <= 1'b0;
     end else begin
-      release_pulse <= fire;
+      release_pulse <= fire_release;
       tag <= tag_next;
-      if (fire) begin
+      fire_previous <= fire;
+      if (fire_release) begin
         release_number <= pending_number[head];
       end
       if (release_pulse) begin
@@ -377,6 +367,19 @@
     end
   end
 
+  // bx_tag moves only once a release or held release has passed, or with the next count
+  // while nothing is pending
+  tag_moves : assert property (@(posedge clk) disable iff (!reset_seen || rst_west)
+    tag_next != tag |-> fire_previous || !pending[head]);
+
+  // Every release leaves with its own BX's tag
+  release_tag : assert property (@(posedge clk) disable iff (!reset_seen || rst_west)
+    release_pulse |-> tag == release_number[3:0]);
+
+  // A held strobe gives no release pulse
+  held_without_release : assert property (@(posedge clk) disable iff (!reset_seen || rst_west)
+    fire && pending_held[head] |=> !release_pulse);
+
   window_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_west)
     since_release == 6'(GRANT_FIRST - 1) |-> !window_open || window_end);
 
