# The third release 1.1 change to rtl/, on top of rtl.patch and rtl_snapshot.patch: vox_ready, rb_valid and pready are held 0 by their domain's synchronised reset, so that no transfer completes on the edge at which the reset acts. Applied by eco/irq/apply.sh.
--- a/rtl/rbb_top.sv
+++ b/rtl/rbb_top.sv
@@ -63,6 +63,17 @@
     .rst_n_out (apb_rst_n)
   );
 
+  // HANDSHAKES IN RESET
+  // The handshake registers clear on the edge at which their logic resets, one edge late, so
+  // each port is also held 0 by its domain's reset. No transfer then completes on that edge.
+  logic ingest_ready;
+  logic merge_valid;
+  logic apb_ready;
+
+  assign vox_ready = ingest_ready & core_rst_n;
+  assign rb_valid  = merge_valid & core_rst_n;
+  assign pready    = apb_ready & apb_rst_n;
+
   // SLICE PORTS
   logic [7:0]        ins_valid;
   logic [20:0]       ins_coord;
@@ -444,7 +455,7 @@
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
     .vox_valid      (vox_valid),
-    .vox_ready      (vox_ready),
+    .vox_ready      (ingest_ready),
     .vox_data       (vox_data),
     .ingest_open    (ingest_open),
     .tile_first     (tile_first),
@@ -535,7 +546,7 @@
     .dr_last        (dr_last),
     .tile_split     (tile_split),
     .tile_overflow  (tile_overflow),
-    .rb_valid       (rb_valid),
+    .rb_valid       (merge_valid),
     .rb_ready       (rb_ready),
     .rb_data        (rb_data),
     .sent_beat      (sent_beat),
@@ -556,7 +567,7 @@
     .pwrite        (pwrite),
     .pwdata        (pwdata),
     .prdata        (prdata),
-    .pready        (pready),
+    .pready        (apb_ready),
     .pslverr       (pslverr),
     .irq           (irq),
     .status        (status),
