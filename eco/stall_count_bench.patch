--- a/tb/hailar_model_pkg.sv
+++ b/tb/hailar_model_pkg.sv
@@ -128,6 +128,13 @@
     // lanes on which the bench has one thread waiting for a refill that takes a paced thread's read-ahead
     bit refill_known[LANES];
 
+    // stall counts: the cycles that the bench follows, each lane's RUN and pick, and LANE_ENABLE by applying edge
+    longint stall_first;
+    bit stall_running[LANES][$];
+    bit stall_picked[LANES][$];
+    longint enable_edge[$];
+    bit [LANES-1:0] enable_value[$];
+
     // pick to port, and the earliest a returned writeback can matter
     localparam int PICK_TO_PORT = 4;
     localparam int CREDITS_START = 8;
@@ -162,6 +169,9 @@
       end
       expected_errors = 0;
       possible_errors = 0;
+      enable_edge.delete();
+      enable_value.delete();
+      stall_begin();
     endfunction
 
     function int unsigned id(int unsigned lane, int unsigned thread);
@@ -531,6 +541,82 @@
       end
     endfunction
 
+    // a thread of the lane is in RUN, as far as the model follows it
+    function bit lane_running(int unsigned lane);
+      for (int t = 0; t < THREADS; t++) begin
+        thread_state th;
+        th = threads[id(lane, t)];
+        if (th.running && !th.exiting && !th.redirect_pending && !th.waiting) return 1;
+      end
+      return 0;
+    endfunction
+
+    // start following the lanes' cycles afresh
+    function void stall_begin();
+      stall_first = -1;
+      foreach (stall_running[l]) begin
+        stall_running[l].delete();
+        stall_picked[l].delete();
+      end
+    endfunction
+
+    // the cycle that starts at edge 'start', one call a lane and cycle in order
+    function void stall_cycle(int unsigned lane, longint start, bit running, bit picked);
+      if (stall_first < 0) stall_first = start;
+      if (start != stall_first + stall_picked[lane].size())
+        note = $sformatf("lane %0d: stall cycle at edge %0d out of order", lane, start);
+      stall_running[lane].push_back(running);
+      stall_picked[lane].push_back(picked);
+    endfunction
+
+    // LANE_ENABLE written with 'value', applied at edge 'applied'
+    function void enable_write(bit [LANES-1:0] value, longint applied);
+      enable_edge.push_back(applied);
+      enable_value.push_back(value);
+    endfunction
+
+    // The partition's enable register takes a write one edge after the write is applied, and gates the count of
+    // the cycle that starts at that edge. The ready bits take it one edge later, so the lane still picks in the
+    // first disabled cycle and picks nothing in the first enabled one.
+    function bit lane_enabled(int unsigned lane, longint start);
+      bit [LANES-1:0] value;
+      value = '1;
+      foreach (enable_edge[i]) if (enable_edge[i] < start) value = enable_value[i];
+      return value[lane];
+    endfunction
+
+    // A cycle counts when the lane is enabled, a thread is in RUN and none is picked. It reaches STALL_COUNT three
+    // edges after it starts, so a clear applied at edge e keeps the cycles from e - 3 on and a read sampled at edge
+    // s holds those up to s - 4. Returns -1 where the cycles were not followed.
+    function int stall_count(int unsigned lane, longint cleared, longint sampled);
+      int count;
+      count = 0;
+      for (longint c = cleared - 3; c <= sampled - 4; c++) begin
+        int k;
+        k = int'(c - stall_first);
+        if (stall_first < 0 || k < 0 || k >= stall_picked[lane].size()) return -1;
+        if (stall_running[lane][k] && !stall_picked[lane][k] && lane_enabled(lane, c)) count++;
+      end
+      return count;
+    endfunction
+
+    // disabled cycles from 'from' to 'to' with a thread in RUN and no pick, which release 1.1 counted
+    function int stall_disabled_cycles(int unsigned lane, longint from, longint to, output longint first);
+      int count;
+      count = 0;
+      first = -1;
+      for (longint c = from; c <= to; c++) begin
+        int k;
+        k = int'(c - stall_first);
+        if (stall_first < 0 || k < 0 || k >= stall_picked[lane].size()) continue;
+        if (stall_running[lane][k] && !stall_picked[lane][k] && !lane_enabled(lane, c)) begin
+          if (first < 0) first = c;
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
     // functional execution, as the lane would do it
     function void execute(int unsigned lane, thread_state th, decoded_t d, logic [31:0] instr, output writeback_t wb);
       logic [31:0] a;
--- a/tb/hailar_sched_tb.sv
+++ b/tb/hailar_sched_tb.sv
@@ -3244,6 +3244,222 @@
     ring_expect('h21, 32'h0, "error flag after writing 1");
     model.expected_errors = 0;
     check_errors("ring_access");
+
+    // stall counts of a disabled lane, from release 1.4.1
+    test_stall_disabled();
+  endtask
+
+  // stall counts with one lane disabled in traffic
+  localparam int LINE_STALL = 256;
+  localparam int STALL_WORDS = 1100;
+  localparam int STALL_THREADS = 4;
+  localparam int STALL_STEADY = 16;
+  localparam int STALL_DISABLE = 120;
+  localparam int STALL_STARVE = 60;
+  localparam int STALL_GAP = 8;
+  localparam int STALL_TIMEOUT = 2000;
+  localparam int DISABLE_TO_LAST_OP = 5;
+  localparam int ENABLE_TO_FIRST_OP = 6;
+
+  // every lane's picks, from its operations, while the case runs
+  bit stall_log_on = 1'b0;
+  longint stall_last_op[LANES];
+  longint stall_resumed[LANES];
+  int stall_streak[LANES];
+
+  always @(negedge clk) begin
+    if (stall_log_on && rst_n === 1'b1) begin
+      for (int l = 0; l < LANES; l++) begin
+        bit picked;
+        picked = op_valid[l] === 1'b1;
+        model.stall_cycle(l, cycle - PICK_TO_OP, model.lane_running(l), picked);
+        if (picked) begin
+          if (stall_last_op[l] != cycle - 1) stall_resumed[l] = cycle;
+          stall_last_op[l] = cycle;
+          stall_streak[l]++;
+        end else begin
+          stall_streak[l] = 0;
+        end
+      end
+    end
+  end
+
+  // Straight code that writes no register, so no thread leaves RUN and every pick shows at the port.
+  function automatic words_t kernel_stall();
+    words_t p;
+    for (int i = 0; i < STALL_WORDS; i++) p.push_back(asm_addi(0, 0, i % 2048));
+    p.push_back(asm_exit());
+    return p;
+  endfunction
+
+  function automatic int stall_slot(int l, int k);
+    return (8 * k + 3 * l) % THREADS;
+  endfunction
+
+  // wait until every lane picks in every cycle
+  task automatic stall_wait_steady(string what);
+    longint start;
+    bit steady;
+    start = cycle;
+    do begin
+      @(negedge clk);
+      steady = 1'b1;
+      for (int l = 0; l < LANES; l++) if (stall_streak[l] < STALL_STEADY) steady = 1'b0;
+      if (cycle - start > STALL_TIMEOUT)
+        fail($sformatf("%s: the lanes do not pick in every cycle within %0d cycles", what, STALL_TIMEOUT));
+    end while (!steady);
+  endtask
+
+  // A ring access takes effect at one edge between the two cycles returned.
+  task automatic stall_clear(int l, output longint first, output longint last);
+    first = cycle;
+    ring_write('h34 + l, 0);
+    last = cycle;
+  endtask
+
+  task automatic stall_write_enable(logic [31:0] value, output longint first, output longint last);
+    first = cycle;
+    ring_write('h20, value);
+    last = cycle;
+  endtask
+
+  // Read one lane's count and hold it to the model. The lanes are kept so that the model's count cannot move
+  // while the read is under way, which makes the check exact.
+  task automatic stall_check(int l, longint cleared_first, longint cleared_last, string what);
+    logic [31:0] value;
+    longint first;
+    longint last;
+    int low;
+    int high;
+
+    first = cycle;
+    ring_read('h34 + l, value);
+    last = cycle;
+
+    // let the log reach the last cycle that the read can hold
+    repeat (2) @(negedge clk);
+    low = model.stall_count(l, cleared_last, first);
+    high = model.stall_count(l, cleared_first, last);
+    if (low < 0 || high < 0) fail($sformatf("%s, lane %0d: the read lies outside the cycles followed", what, l));
+    if (low != high)
+      fail($sformatf("%s, lane %0d: the model's count moves from %0d to %0d during the read, so the read is not exact",
+                     what, l, low, high));
+    $display("  lane %0d: STALL_COUNT %0d, model %0d (%s)", l, value, low, what);
+    if (value != low) begin
+      longint disabled_first;
+      int disabled_low;
+      int disabled_high;
+      disabled_low = model.stall_disabled_cycles(l, cleared_last - 3, first - 4, disabled_first);
+      disabled_high = model.stall_disabled_cycles(l, cleared_first - 3, last - 4, disabled_first);
+      if (disabled_high > 0 && value >= low + disabled_low && value <= low + disabled_high)
+        fail($sformatf("%s, lane %0d: STALL_COUNT %0d, the model counts %0d. The count differs from the cycle at edge %0d on, the first with the lane disabled, a thread in RUN and no pick. The read follows %0d to %0d such cycles, so it counts every one",
+                       what, l, value, low, disabled_first, disabled_low, disabled_high));
+      fail($sformatf("%s, lane %0d: STALL_COUNT %0d, the model counts %0d", what, l, value, low));
+    end
+  endtask
+
+  task automatic stall_starve(int l, int cycles);
+    credit_hold[l] = 1'b1;
+    repeat (cycles) @(negedge clk);
+    credit_hold[l] = 1'b0;
+  endtask
+
+  // Disable one lane while its four threads pick in every cycle, and starve the next lane of credits meanwhile.
+  // A write applied at edge e leaves the lane's last pick in the cycle that starts at e + 1, so its last operation
+  // leaves the port at e + 5. Written back to 1 at edge e', the lane picks nothing in the cycle at e' + 1, which
+  // counts, and its first operation leaves at e' + 6.
+  task automatic stall_disable_lane(int d, longint cleared_first[LANES], longint cleared_last[LANES]);
+    int starved;
+    longint first;
+    longint last;
+    longint disabled;
+    longint enabled;
+    string what;
+
+    starved = (d + 1) % LANES;
+    what = $sformatf("lane %0d disabled", d);
+    $display("stall_disabled: lane %0d disabled for at least %0d cycles, lane %0d starved of credits", d, STALL_DISABLE,
+             starved);
+    stall_wait_steady(what);
+
+    // disable
+    stall_write_enable(32'hf & ~(32'h1 << d), first, last);
+    fork
+      stall_starve(starved, STALL_STARVE);
+    join_none
+    while (cycle <= stall_last_op[d] + STALL_GAP) begin
+      @(negedge clk);
+      if (cycle - last > STALL_TIMEOUT) fail($sformatf("%s: lane %0d keeps picking", what, d));
+    end
+    disabled = stall_last_op[d] - DISABLE_TO_LAST_OP;
+    if (disabled < first || disabled > last)
+      fail($sformatf("%s: last operation at edge %0d puts the write at edge %0d, outside the access from edge %0d to %0d",
+                     what, stall_last_op[d], disabled, first, last));
+    model.enable_write(4'hf & ~(4'h1 << d), disabled);
+    lane_gate_from[d] = stall_last_op[d];
+    lane_gate[d] = 1'b1;
+    $display("  lane %0d: write applied at edge %0d, last operation at edge %0d", d, disabled, stall_last_op[d]);
+
+    // check that the count holds still while the lane is disabled
+    stall_check(d, cleared_first[d], cleared_last[d], what);
+    while (cycle < disabled + STALL_DISABLE) @(negedge clk);
+
+    // enable again
+    lane_gate[d] = 1'b0;
+    stall_write_enable(32'hf, first, last);
+    while (stall_resumed[d] <= disabled) begin
+      @(negedge clk);
+      if (cycle - last > STALL_TIMEOUT) fail($sformatf("%s: lane %0d does not pick again after its enable", what, d));
+    end
+    enabled = stall_resumed[d] - ENABLE_TO_FIRST_OP;
+    if (enabled < first || enabled > last)
+      fail($sformatf("%s: first operation at edge %0d puts the write at edge %0d, outside the access from edge %0d to %0d",
+                     what, stall_resumed[d], enabled, first, last));
+    model.enable_write(4'hf, enabled);
+    $display("  lane %0d: disabled for %0d cycles, from edge %0d to %0d, first operation again at edge %0d", d,
+             enabled - disabled, disabled + 1, enabled, stall_resumed[d]);
+
+    // check every lane's count
+    while (credit_hold[starved]) @(negedge clk);
+    stall_wait_steady(what);
+    for (int l = 0; l < LANES; l++) stall_check(l, cleared_first[l], cleared_last[l], what);
+  endtask
+
+  task automatic test_stall_disabled();
+    int threads[$];
+    longint cleared_first[LANES];
+    longint cleared_last[LANES];
+
+    $display("stall_disabled: four threads of straight code on every lane");
+    load_program(LINE_STALL, kernel_stall());
+    for (int l = 0; l < LANES; l++) begin
+      stall_last_op[l] = -1;
+      stall_resumed[l] = -1;
+      stall_streak[l] = 0;
+    end
+    model.stall_begin();
+    stall_log_on = 1'b1;
+    for (int k = 0; k < STALL_THREADS; k++) begin
+      for (int l = 0; l < LANES; l++) launch(l, stall_slot(l, k), (LINE_STALL + k) * 4);
+    end
+    stall_wait_steady("start");
+
+    // clear every count while every lane picks
+    for (int l = 0; l < LANES; l++) stall_clear(l, cleared_first[l], cleared_last[l]);
+    for (int l = 0; l < LANES; l++) stall_check(l, cleared_first[l], cleared_last[l], "cleared");
+
+    for (int d = 0; d < LANES; d++) stall_disable_lane(d, cleared_first, cleared_last);
+    stall_log_on = 1'b0;
+    for (int l = 0; l < LANES; l++) begin
+      threads.delete();
+      for (int k = 0; k < STALL_THREADS; k++) threads.push_back(stall_slot(l, k));
+      check_ahead_running(l, threads, "stall_disabled");
+    end
+
+    $display("stall_disabled: the threads run to their exit");
+    wait_settled(STALL_WORDS * model.ISSUE_INTERVAL + STALL_TIMEOUT, "stall_disabled");
+    check_issue_counts("stall_disabled");
+    check_errors("stall_disabled");
   endtask
 
   task automatic test_credits_branches();
@@ -3811,6 +4027,7 @@
       "barrier_loops": test_barrier_loops();
       "kernel_load": test_kernel_load();
       "ring_access": test_ring_access();
+      "stall_disabled": test_stall_disabled();
       "credits_branches": test_credits_branches();
       "relaunch": test_relaunch();
       "reset_core": test_reset_core();
