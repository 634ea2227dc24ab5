--- a/rtl/lane_instruction_buffer.sv
+++ b/rtl/lane_instruction_buffer.sv
@@ -41,6 +41,7 @@
   logic [THREADS-1:0]        refill_request;
   logic [THREADS-1:0]        refill_grant;
   logic                      refill_any;
+  logic                      ahead_taken;
   logic [TID_W-1:0]          refill_thread;
   logic                      refill_slot;
   logic [1:0]                refill_word;
@@ -66,7 +67,7 @@
     .clk(clk),
     .reset_n(reset_n),
     .request(refill_request),
-    .advance(refill_any & ~ahead_valid),
+    .advance(refill_any),
     .grant(refill_grant),
     .any(refill_any)
   );
@@ -82,11 +83,13 @@
     end
   end
 
-  // read port, read-ahead first
-  assign read_enable = ahead_valid | refill_any;
-  assign read_thread = ahead_valid ? pick_thread : refill_thread;
-  assign read_slot = ahead_valid ? ahead_slot : refill_slot;
-  assign read_word = ahead_valid ? ahead_word : refill_word;
+  // Serve a refill before the read-ahead, so that no thread waits behind the picks of others.
+  // The thread whose read-ahead yields is refilled in turn like any other.
+  assign ahead_taken = ahead_valid & ~refill_any;
+  assign read_enable = ahead_taken | refill_any;
+  assign read_thread = ahead_taken ? pick_thread : refill_thread;
+  assign read_slot = ahead_taken ? ahead_slot : refill_slot;
+  assign read_word = ahead_taken ? ahead_word : refill_word;
   assign read_address = {read_thread, read_slot};
 
   always_ff @(posedge clk) begin
