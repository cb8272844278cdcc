# The second release 1.1 change to rtl/, on top of rtl.patch: after presetn the APB side acknowledges the snapshot request that waited through the reset without taking it, so that the first snapshot is one the core took after the release (design review E1 and E11). Applied by eco/irq/apply.sh.
--- a/rtl/rbb_apb_regs.sv
+++ b/rtl/rbb_apb_regs.sv
@@ -113,26 +113,32 @@
   logic              snap_valid;
   logic              core_reset_seen;   // STATUS.CORE_RESET, held until a snapshot follows the reset
   logic              snap_capture;
+  logic              snap_discard;      // the request that waited through presetn is old
+  logic              snap_take;
   logic              snap_apb_clk;
   logic [SNAP_W-1:0] snap_apb;
   logic [34:0]       snap_prev;         // TILES and the sticky bits of the snapshot before
 
   assign snap_capture = snap_req_apb & ~snap_ack & preset_n;
+  assign snap_take    = snap_capture & ~snap_discard;
 
   always_ff @(posedge pclk) begin
     if (!preset_n) begin
       snap_ack        <= 1'b0;
       snap_valid      <= 1'b0;
       core_reset_seen <= 1'b0;
+      snap_discard    <= 1'b1;
     end else begin
-      if (snap_capture)
-        snap_ack <= 1'b1;
-      else if (!snap_req_apb)
+      if (snap_capture) begin
+        snap_ack     <= 1'b1;
+        snap_discard <= 1'b0;
+      end else if (!snap_req_apb) begin
         snap_ack <= 1'b0;
+      end
       if (core_reset_apb) begin
         snap_valid      <= 1'b0;
         core_reset_seen <= 1'b1;
-      end else if (snap_capture) begin
+      end else if (snap_take) begin
         snap_valid      <= 1'b1;
         core_reset_seen <= 1'b0;
       end
@@ -141,7 +147,7 @@
 
   rbb_clock_gate u_snap_apb_gate (
     .clk         (pclk),
-    .enable      (snap_capture),
+    .enable      (snap_take),
     .test_enable (scan_en),
     .reset_n     (1'b1),
     .gated_clk   (snap_apb_clk)
@@ -162,7 +168,7 @@
     if (!preset_n)
       snap_compare <= 1'b0;
     else
-      snap_compare <= snap_capture & snap_valid & ~core_reset_apb;
+      snap_compare <= snap_take & snap_valid & ~core_reset_apb;
   end
 
   assign irq_event = (snap_compare & ~core_reset_apb)
