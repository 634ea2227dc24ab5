--- a/rtl/barrier_unit.sv
+++ b/rtl/barrier_unit.sv
@@ -43,6 +43,9 @@
   logic                        staging_any;
   logic [GROUPS-1:0][ALL-1:0]  named;
   logic [GROUPS-1:0]           complete;
+  logic [ALL-1:0]              fresh;
+  logic [ALL-1:0]              counted;
+  logic [GROUPS-1:0][ALL-1:0]  pending;
   logic [ALL-1:0]              hit;
   logic [ALL-1:0][2:0]         hit_group;
   logic [ALL-1:0]              member;
@@ -142,30 +145,37 @@
   end
 
   // Find complete groups. An arrival can only name a group while its thread
-  // is a member, so a group is complete when every member names it.
+  // is a member, so a group is complete when every member names it. The
+  // arrivals that a fire clears now are not counted again, while those kept
+  // for the next round are.
   always_comb begin
+    for (int i = 0; i < ALL; i++) begin
+      counted[i] = arrived[i] & (fresh[i] | !fire[group[i]]);
+    end
     for (int g = 0; g < GROUPS; g++) begin
       for (int i = 0; i < ALL; i++) begin
         named[g][i] = arrived[i] & (group[i] == g[2:0]);
+        pending[g][i] = counted[i] & (group[i] == g[2:0]);
       end
-      complete[g] = group_live[g] & (&(~mask[g] | named[g]));
+      complete[g] = group_live[g] & (&(~mask[g] | pending[g]));
     end
   end
 
-  // A fire takes effect one cycle after detection. A group that fires now, or
-  // whose mask is committed now, is not detected again until the state
-  // that this changes is registered.
+  // A fire takes effect one cycle after detection. A group found complete in
+  // the cycle of its commit fires with the old mask.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fire <= '0;
     end else begin
-      fire <= complete & ~fire & ~commit_hit;
+      fire <= complete;
     end
   end
 
-  // Clear arrivals of fired groups and of members that a commit removes,
-  // then judge new arrivals against the state left and the mask being
-  // committed.
+  // Clear the arrivals of fired groups, except those accepted in the cycle of
+  // their group's commit, which count for the next round. Clear the arrivals
+  // of members that a commit removes, unless the group fires with the old
+  // mask, whose fire then clears them. Judge new arrivals against the state
+  // left and the mask being committed.
   always_comb begin
     for (int i = 0; i < ALL; i++) begin
       hit[i] = arrive_valid_q[i / THREADS] & (arrive_thread_q[i / THREADS] == TID_W'(i % THREADS));
@@ -177,7 +187,7 @@
       end
       clear[i] = 1'b0;
       for (int g = 0; g < GROUPS; g++) begin
-        clear[i] = clear[i] | (named[g][i] & (fire[g] | (commit_hit[g] & !staging[i])));
+        clear[i] = clear[i] | (named[g][i] & ((fire[g] & !fresh[i]) | (commit_hit[g] & !staging[i] & !complete[g])));
       end
       live[i] = arrived[i] & !clear[i];
       duplicate[i] = hit[i] & live[i];
@@ -189,8 +199,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       arrived <= '0;
+      fresh <= '0;
     end else begin
       arrived <= live | accept;
+      for (int i = 0; i < ALL; i++) begin
+        fresh[i] <= accept[i] & commit_hit[hit_group[i]];
+      end
     end
   end
 
@@ -228,11 +242,12 @@
     end
   end
 
-  // check that every arrival names a group holding its thread
+  // check that every arrival names a group holding its thread, or one that
+  // fires with its old mask and clears it now
   always_ff @(posedge clk) begin
     if (checks_armed === 1'b1 && rst_n === 1'b1) begin
       for (int i = 0; i < ALL; i++) begin
-        assert (!arrived[i] || (group_live[group[i]] && mask[group[i]][i]));
+        assert (!arrived[i] || (fire[group[i]] && !fresh[i]) || (group_live[group[i]] && mask[group[i]][i]));
       end
     end
   end
