Bad input of the clearing checks. A lane in Align takes a header of the
expected tag at a release that clears its buffer.

--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -233,7 +233,7 @@
       frame_done[l] = 1'b0;
       case (state[l])
         LANE_ALIGN: begin
-          if (release_now && expected_header && !flush_release && !clearing[l]) begin
+          if (release_now && expected_header) begin
             state_next[l] = LANE_RUN;
             take[l] = 1'b1;
           end
