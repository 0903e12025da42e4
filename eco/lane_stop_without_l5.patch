diff -ruN a/rtl/rlm_lane_rx.sv b/rtl/rlm_lane_rx.sv
--- a/rtl/rlm_lane_rx.sv
+++ b/rtl/rlm_lane_rx.sv
@@ -127,9 +127,7 @@
         if (have_first && position == 5'd31) begin
           mb_lock <= 1'b1;
         end
-        // Cleared at the lock, so the boundary right after it is not confirmed. Its pilot
-        // may lie in the pipeline from before a lane clock stop that shifted the count.
-        have_first <= !(have_first && position == 5'd31);
+        have_first <= 1'b1;
         missed <= 1'b0;
         position <= 5'd0;
       end else begin
@@ -143,7 +141,6 @@
       if (position == 5'd31) begin
         if (pilot) begin
           missed <= 1'b0;
-          have_first <= 1'b1;
         end else if (missed) begin
           mb_lock <= 1'b0;
           have_first <= 1'b0;
