diff --git a/rtl/lane_align.sv b/rtl/lane_align.sv
index 2f213ab..6745a86 100644
--- a/rtl/lane_align.sv
+++ b/rtl/lane_align.sv
@@ -121,8 +121,10 @@ module lane_align (
       end else if (start_release) begin
         fifo_read_enable[lane] = 1'b1;
       end else begin
+        // Empty a lane that is out of data state too, because its words
+        // predate the link going down and must never start a release
         fifo_read_enable[lane] = head_valid_q[lane] && !popped_q[lane]
-                              && (!head_start_q[lane] || head_full_q[lane]);
+                              && (!head_start_q[lane] || head_full_q[lane] || !lane_ok_q[lane]);
       end
     end
   end
