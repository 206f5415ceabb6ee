diff -ru a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -555,7 +555,9 @@
   end
 
   // Sticky flags
-  assign lane_events = {lane_drop_toggle ^ drop_seen_q,
+  // A word refused while no release runs sets no dropped flag, since a
+  // realignment refuses words on every lane that keeps running.
+  assign lane_events = {(lane_drop_toggle ^ drop_seen_q) & {4{released}},
                         lane_sync_loss_toggle ^ sync_loss_seen_q,
                         lane_align_error_toggle ^ align_error_seen_q,
                         lane_code_error_toggle ^ code_error_seen_q};
