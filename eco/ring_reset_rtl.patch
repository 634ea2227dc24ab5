--- a/rtl/hailar_sched.sv
+++ b/rtl/hailar_sched.sv
@@ -186,9 +186,12 @@
     .rst_n(ring_rst_n_ring)
   );
 
+  // The clk side of the ring handshake takes the ring node's synchronized
+  // reset, so that it clears a response only after the node's last active
+  // edge.
   reset_sync u_ring_reset_core (
     .clk(clk),
-    .arst_n(ring_rst_n),
+    .arst_n(ring_rst_n_ring),
     .rst_n(ring_rst_n_core)
   );
 
