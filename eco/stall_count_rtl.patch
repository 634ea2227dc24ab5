--- a/rtl/lane_stats.sv
+++ b/rtl/lane_stats.sv
@@ -6,6 +6,7 @@
   input  logic        reset_n,
 
   // events
+  input  logic        enable,
   input  logic        op_valid,
   input  logic        stall,
   input  logic        launch_busy,
@@ -44,7 +45,8 @@
       stat_error <= 2'b00;
     end else begin
       stat_issue <= op_valid;
-      stat_stall <= stall;
+      // A disabled lane counts no stall, although its threads stay in RUN.
+      stat_stall <= stall & enable;
       stat_error <= {wb_not_busy, launch_busy};
     end
   end
--- a/rtl/sched_lane.sv
+++ b/rtl/sched_lane.sv
@@ -325,6 +325,7 @@
   lane_stats u_stats (
     .clk(clk),
     .reset_n(reset_n),
+    .enable(enable_q),
     .op_valid(op_valid),
     .stall(stall),
     .launch_busy(launch_busy),
