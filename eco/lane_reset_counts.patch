--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -210,10 +210,16 @@
       if (take[l]) begin
         pop[l] = 1'b1;
       end
+      // The read state goes with the reset, and so do the events of the frame
+      // that the reset ends, because head_valid falls with it
       if (lane_in_reset[l]) begin
         state_next[l] = LANE_RESET;
         pop[l] = 1'b0;
         take[l] = 1'b0;
+        missing[l] = 1'b0;
+        mistag[l] = 1'b0;
+        late[l] = 1'b0;
+        frame_done[l] = 1'b0;
       end
     end
 
