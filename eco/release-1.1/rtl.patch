--- a/rtl/batis_duc.sv
+++ b/rtl/batis_duc.sv
@@ -221,6 +221,7 @@
     logic        fifo_write_enable;
     logic [33:0] fifo_write_data;
     logic        fifo_write_ready;
+    logic        fifo_write_full;
     logic        fifo_peer_reset;
     logic        in_data;
     logic        code_error_toggle;
@@ -257,6 +258,7 @@
       .fifo_write_enable (fifo_write_enable),
       .fifo_write_data   (fifo_write_data),
       .fifo_ready        (fifo_write_ready),
+      .fifo_full         (fifo_write_full),
       .fifo_peer_reset   (fifo_peer_reset),
       .in_data           (in_data),
       .code_error_toggle (code_error_toggle),
@@ -270,7 +272,7 @@
       .write_reset     (lane_reset),
       .write_enable    (fifo_write_enable),
       .write_data      (fifo_write_data),
-      .write_full      (),
+      .write_full      (fifo_write_full),
       .write_ready     (fifo_write_ready),
       .write_peer_reset(fifo_peer_reset),
       .read_clk        (core_clk_muxed),
--- a/rtl/lane_rx.sv
+++ b/rtl/lane_rx.sv
@@ -8,6 +8,7 @@
   output logic        fifo_write_enable,
   output logic [33:0] fifo_write_data,
   input  logic        fifo_ready,
+  input  logic        fifo_full,
   input  logic        fifo_peer_reset,
   output logic        in_data,
   output logic        code_error_toggle,
@@ -230,7 +231,8 @@
 
   // Flip an event toggle once per word. The toggles are cleared only while
   // the core side is in reset too, because the core takes any edge of a
-  // toggle as an event and a lane reset alone must not make one.
+  // toggle as an event and a lane reset alone must not make one. A word is
+  // dropped when the buffer side is idle or the buffer is full.
   always_ff @(posedge clk) begin
     if (reset && fifo_peer_reset) begin
       code_error_toggle  <= 1'b0;
@@ -241,7 +243,7 @@
       code_error_toggle  <= code_error_toggle ^ (word_code_error && !resync);
       align_error_toggle <= align_error_toggle ^ (align_error && !resync);
       sync_loss_toggle   <= sync_loss_toggle ^ (sync_loss && !resync);
-      drop_toggle        <= drop_toggle ^ (word_valid_q && !fifo_ready);
+      drop_toggle        <= drop_toggle ^ (word_valid_q && (!fifo_ready || fifo_full));
     end
   end
 
--- a/tb/unit/lane_tb.sv
+++ b/tb/unit/lane_tb.sv
@@ -97,6 +97,7 @@
       .fifo_write_enable  (write_enable[lane]),
       .fifo_write_data    (write_data[lane]),
       .fifo_ready         (write_ready[lane]),
+      .fifo_full          (write_full),
       .fifo_peer_reset    (write_peer_reset),
       .in_data            (in_data[lane]),
       .code_error_toggle  (code_error_toggle[lane]),
