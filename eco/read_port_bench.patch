--- a/tb/hailar_model_pkg.sv
+++ b/tb/hailar_model_pkg.sv
@@ -123,6 +123,10 @@
     int unsigned lane_op_thread[LANES][$];
     int unsigned issue_checked;
     int unsigned issue_shared;
+    int unsigned issue_yielded;
+
+    // lanes on which the bench has one thread waiting for a refill that takes a paced thread's read-ahead
+    bit refill_known[LANES];
 
     // pick to port, and the earliest a returned writeback can matter
     localparam int PICK_TO_PORT = 4;
@@ -136,6 +140,8 @@
       racing = 0;
       issue_checked = 0;
       issue_shared = 0;
+      issue_yielded = 0;
+      foreach (refill_known[l]) refill_known[l] = 0;
       foreach (store_words[w]) begin
         store_words[w] = 0;
         store_old[w] = 0;
@@ -452,8 +458,10 @@
     endfunction
 
     // At most one operation every four cycles. A paced thread's next instruction in its line follows exactly four
-    // cycles later, or later only while the lane sends another thread's operation at every edge in between. Alone
-    // on its lane, a thread that entered its line at the first word keeps that rate into the next line.
+    // cycles later, or later only while the lane sends another thread's operation at every edge in between. It
+    // follows five cycles later where the bench knows of another thread's refill in the paced thread's I cycle,
+    // because that read-ahead yields and the thread is refilled in the next cycle. Alone on its lane, a thread that
+    // entered its line at the first word keeps that rate into the next line.
     function string check_issue(int unsigned lane, int unsigned thread, longint now);
       thread_state th;
       bit follows;
@@ -467,6 +475,10 @@
       in_time = th.pc/16 == th.last_op_pc/16 || (th.paced_alone && th.line_entry == 0);
       if (!th.paced || !follows || !in_time) return "";
       issue_checked++;
+      if (refill_known[lane] && now - th.last_op == ISSUE_INTERVAL + 1) begin
+        issue_yielded++;
+        return "";
+      end
       if (now - th.last_op > ISSUE_INTERVAL) issue_shared++;
       for (longint at = th.last_op + ISSUE_INTERVAL; at < now; at++) begin
         bit taken;
--- a/tb/hailar_sched_tb.sv
+++ b/tb/hailar_sched_tb.sv
@@ -1471,6 +1471,806 @@
     set_mask(0, nobody);
   endtask
 
+  // first instruction read behind straight code
+  localparam int READ_TO_OP = 7;
+  localparam int READ_WAIT_LIMIT = 31;
+  localparam int LAUNCH_TO_REQUEST = 3;
+  localparam int REDIRECT_TO_RUN = 2;
+  localparam int LINE_AHEAD = 840;
+  localparam int AHEAD_PARK = 17;
+  localparam int AHEAD_PARKS = 4;
+  localparam int AHEAD_STRIDE = 24;
+  localparam int AHEAD_WORDS = AHEAD_PARK + AHEAD_PARKS * AHEAD_STRIDE + 16;
+  localparam int LINE_FIRST = 912;
+  localparam int PARKS = 3;
+  localparam int PARK_STRIDE = 24;
+  localparam int READ_LOG = 1024;
+  localparam int READ_TAIL = 80;
+
+  // a thread that enters RUN at edge ready and waits for its first read
+  typedef struct {
+    int thread;
+    longint ready;
+    string what;
+    bit alone;
+  } first_read_t;
+
+  // operations of every lane by edge, while a first-read case runs
+  bit read_log_on = 1'b0;
+  longint read_log_edge[LANES][READ_LOG];
+  int read_log_thread[LANES][READ_LOG];
+  int read_log_gap[LANES][READ_LOG];
+  bit read_log_ahead[LANES][READ_LOG];
+  longint read_log_last[LANES*THREADS];
+  int first_read_worst = -1;
+  int first_read_count = 0;
+  int refill_worst = -1;
+  int refill_count = 0;
+
+  always @(negedge clk) begin
+    if (read_log_on && rst_n === 1'b1) begin
+      for (int l = 0; l < LANES; l++) begin
+        if (op_valid[l] === 1'b1) begin
+          int index;
+          int unsigned gid;
+          index = int'(cycle % READ_LOG);
+          gid = l * THREADS + op_thread[l];
+          read_log_edge[l][index] = cycle;
+          read_log_thread[l][index] = op_thread[l];
+          read_log_gap[l][index] = int'(cycle - read_log_last[gid]);
+          // the next word is in the same line, so the thread asked for a read-ahead in its I cycle
+          read_log_ahead[l][index] = op_pc[l][1:0] != 2'd3 && op_class[l] != CLASS_JAL && op_class[l] != CLASS_JALR
+                                     && op_class[l] != CLASS_BRANCH;
+          read_log_last[gid] = cycle;
+        end
+      end
+    end
+  end
+
+  function automatic int op_at(int l, longint at);
+    int index;
+    index = int'(at % READ_LOG);
+    return read_log_edge[l][index] == at ? read_log_thread[l][index] : -1;
+  endfunction
+
+  function automatic bit asked_ahead(int l, longint at);
+    return op_at(l, at) >= 0 && read_log_ahead[l][int'(at % READ_LOG)];
+  endfunction
+
+  // edge of a demand's fill, from the edge that loads it into the west port register and the bank rotation
+  function automatic longint demand_fill(int l, int unsigned line, longint request);
+    return next_phase(request + 1, (l - int'(line % 4) + 5) % 5) + 4;
+  endfunction
+
+  // the free bank that a demand loaded at 'request' reaches first
+  function automatic int earliest_bank(int l, longint request, bit taken[4]);
+    int best;
+    best = -1;
+    for (int b = 0; b < 4; b++) begin
+      if (!taken[b] && (best < 0 || demand_fill(l, b, request) < demand_fill(l, best, request))) best = b;
+    end
+    return best;
+  endfunction
+
+  // launches on consecutive edges from first_edge, which must be the next edge
+  task automatic launch_burst(int l, int threads[$], int unsigned pcs[$], longint first_edge);
+    foreach (threads[i]) begin
+      launch_valid = 1'b1;
+      launch_lane = l;
+      launch_thread = threads[i];
+      launch_pc = pcs[i];
+      if (launch_ready !== 1'b1 || cycle + 1 != first_edge + i)
+        fail($sformatf("lane %0d thread %0d: launch not taken at its planned edge %0d", l, threads[i], first_edge + i));
+      model.launch(l, threads[i], pcs[i], cycle + 1);
+      lane_idle[l] = 1'b0;
+      @(negedge clk);
+    end
+    launch_valid = 1'b0;
+  endtask
+
+  // The lane picks every thread in the cycle in which its ready bit is registered, because the one read port makes
+  // at most one thread ready a cycle, no thread has a busy register and credits are free. Every operation at edge e
+  // therefore had its read at edge e - 7. A thread that asked for a read-ahead and has no operation 4 edges later
+  // yielded to a refill and waits from the cycle after its I cycle. The check goes on for READ_TAIL cycles after the
+  // last first read could be due, so that the refills of the yielded threads are held to the bound as well.
+  task automatic check_first_reads(int l, first_read_t waits[$], longint from, string what, bit need_ahead,
+                                   output int worst);
+    int pending[$];
+    longint since[$];
+    int source[$];
+    bit served[$];
+    int count;
+    int met_ahead;
+    longint last;
+
+    worst = -1;
+    count = 0;
+    met_ahead = 0;
+    last = from;
+    foreach (waits[i]) begin
+      served.push_back(1'b0);
+      if (waits[i].ready + READ_WAIT_LIMIT + READ_TAIL > last) last = waits[i].ready + READ_WAIT_LIMIT + READ_TAIL;
+    end
+    while (cycle <= last + READ_TO_OP) @(negedge clk);
+    for (longint c = from; c <= last; c++) begin
+      int reader;
+      int yielded;
+      int found;
+
+      // threads that wait from this cycle on
+      foreach (waits[i]) begin
+        if (waits[i].ready == c && !served[i]) begin
+          pending.push_back(waits[i].thread);
+          since.push_back(c);
+          source.push_back(i);
+          if (asked_ahead(l, c + 3)) met_ahead++;
+        end
+      end
+      yielded = op_at(l, c + 2);
+      if (asked_ahead(l, c + 2) && op_at(l, c + 6) != yielded) begin
+        pending.push_back(yielded);
+        since.push_back(c);
+        source.push_back(-1);
+      end
+
+      // the read of this cycle
+      reader = op_at(l, c + READ_TO_OP);
+      foreach (waits[i]) begin
+        if (waits[i].alone && waits[i].ready == c) begin
+          if (pending.size() != 1)
+            fail($sformatf("%s, lane %0d thread %0d: meant to wait alone from edge %0d, but %0d threads waited",
+                           what, l, waits[i].thread, c, pending.size()));
+          if (reader != waits[i].thread)
+            fail($sformatf("%s, lane %0d thread %0d: the only thread waiting from edge %0d, so its first operation was due at edge %0d, but the read of that edge went to thread %0d",
+                           what, l, waits[i].thread, c, c + READ_TO_OP, reader));
+        end
+        if (waits[i].thread == reader && !served[i]) begin
+          if (c < waits[i].ready)
+            fail($sformatf("%s, lane %0d thread %0d: first operation at edge %0d, before a read at edge %0d could follow its entry into RUN",
+                           what, l, reader, c + READ_TO_OP, waits[i].ready));
+          $display("  lane %0d thread %0d, %s: enters RUN at edge %0d, read at +%0d, first operation at edge %0d", l,
+                   reader, waits[i].what, waits[i].ready, c - waits[i].ready, c + READ_TO_OP);
+          if (c - waits[i].ready > worst) worst = int'(c - waits[i].ready);
+          served[i] = 1'b1;
+          count++;
+        end
+      end
+      found = -1;
+      foreach (pending[k]) if (pending[k] == reader) found = k;
+      if (found >= 0) begin
+        if (source[found] < 0) begin
+          if (c - since[found] > refill_worst) refill_worst = int'(c - since[found]);
+          refill_count++;
+        end
+        pending.delete(found);
+        since.delete(found);
+        source.delete(found);
+      end else if (pending.size() > 0) begin
+        if (reader < 0)
+          fail($sformatf("%s, lane %0d: no read at edge %0d while thread %0d waited for one from edge %0d", what, l, c,
+                         pending[0], since[0]));
+        if (read_log_gap[l][int'((c + READ_TO_OP) % READ_LOG)] == model.ISSUE_INTERVAL)
+          fail($sformatf("%s, lane %0d: read-ahead of thread %0d at edge %0d while thread %0d waited for a refill from edge %0d",
+                         what, l, reader, c, pending[0], since[0]));
+      end
+
+      // the bound
+      foreach (pending[k]) begin
+        if (c - since[k] >= READ_WAIT_LIMIT)
+          fail($sformatf("%s, lane %0d thread %0d: no read within %0d cycles of edge %0d", what, l, pending[k],
+                         READ_WAIT_LIMIT, since[k]));
+      end
+    end
+    if (count != waits.size())
+      fail($sformatf("%s, lane %0d: %0d of %0d first reads seen", what, l, count, waits.size()));
+    if (need_ahead && met_ahead == 0)
+      fail($sformatf("%s, lane %0d: no thread entered RUN in a cycle with a read-ahead", what, l));
+    first_read_count += count;
+    if (worst > first_read_worst) first_read_worst = worst;
+  endtask
+
+  // Straight code that writes no register, so the lane returns no writeback. Jumps to the next word park the
+  // threads between the cases, with their lines in the buffer.
+  function automatic words_t kernel_ahead();
+    words_t p;
+    for (int i = 0; i < AHEAD_WORDS; i++) begin
+      if (i >= AHEAD_PARK && (i - AHEAD_PARK) % AHEAD_STRIDE == 0 && i <= AHEAD_PARK + AHEAD_PARKS * AHEAD_STRIDE)
+        p.push_back(asm_jal(0, 4));
+      else
+        p.push_back(asm_addi(0, 0, i + 1));
+    end
+    p.push_back(asm_exit());
+    return p;
+  endfunction
+
+  // four lines, one in each bank, that run three operations and park on a jump to an exit in the fifth
+  function automatic words_t kernel_first_group(int group);
+    words_t p;
+    for (int b = 0; b < 4; b++) begin
+      for (int i = 0; i < 3; i++) p.push_back(asm_addi(0, 0, group * 16 + b * 4 + i));
+      p.push_back(asm_jal(0, (4 - b) * 16 - 12));
+    end
+    p.push_back(asm_exit());
+    return p;
+  endfunction
+
+  function automatic int group_first(int group);
+    return LINE_FIRST + PARKS * PARK_STRIDE / 4 + 1 + 5 * group;
+  endfunction
+
+  function automatic int unsigned group_line(int group, int bank);
+    return group_first(group) + (bank - group_first(group) % 4 + 4) % 4;
+  endfunction
+
+  // Jumps to the next word park the thread, so that it comes back with its line in the buffer, and straight code
+  // follows each of them.
+  function automatic words_t kernel_first_park();
+    words_t p;
+    for (int i = 0; i < PARKS * PARK_STRIDE; i++)
+      p.push_back(i % PARK_STRIDE == 1 ? asm_jal(0, 4) : asm_addi(0, 0, i + 1));
+    p.push_back(asm_exit());
+    return p;
+  endfunction
+
+  // threads in straight code must outlast the case
+  task automatic check_ahead_running(int l, int threads[$], string what);
+    foreach (threads[i]) begin
+      thread_state th;
+      th = model.threads[l * THREADS + threads[i]];
+      if (!th.running || th.exiting)
+        fail($sformatf("%s, lane %0d: thread %0d left its straight code before the case ended", what, l, threads[i]));
+    end
+  endtask
+
+  function automatic first_read_t first_read(int thread, longint ready, string what, bit alone = 1'b0);
+    first_read_t one;
+    one.thread = thread;
+    one.ready = ready;
+    one.what = what;
+    one.alone = alone;
+    return one;
+  endfunction
+
+  // A launched thread's demand waits exactly 2, because nothing else of its partition is outstanding. It enters RUN
+  // one edge after its line is written.
+  function automatic longint launched_ready(int l, int unsigned line, longint launched);
+    return demand_fill(l, line, launched + LAUNCH_TO_REQUEST + LONE_WAIT) + 1;
+  endfunction
+
+  // Bring the straight-code threads back from a park so that they enter RUN on the edges before first_edge.
+  // Their next prefetch leaves after the demands of launches at first_edge and the three edges after it.
+  task automatic resume_ahead(int l, int ahead[$], int park, longint first_edge, inout first_read_t waits[$]);
+    foreach (ahead[i]) begin
+      hold_at(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK + (park + 1) * AHEAD_STRIDE);
+      release_at(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK + park * AHEAD_STRIDE, first_edge - 1 + i - REDIRECT_TO_RUN);
+      waits.push_back(first_read(ahead[i], first_edge - 1 + i, "redirect into straight code"));
+    end
+  endtask
+
+  task automatic first_reads_on_lane(int l);
+    int slots[16];
+    int ahead[$];
+    int parked[$];
+    int parks_done[$];
+    int solo[$];
+    int burst[$];
+    int unsigned pcs[$];
+    int unsigned lines[$];
+    int unsigned jumps[$];
+    int jumpers[$];
+    longint ready[$];
+    first_read_t waits[$];
+    bit taken[4];
+    longint first_edge;
+    longint from;
+    int worst;
+    int unsigned park_pc;
+    int bank;
+
+    for (int k = 0; k < 16; k++) slots[k] = (5 * l + 3 * k) % THREADS;
+    for (int k = 0; k < 4; k++) ahead.push_back(slots[k]);
+    for (int k = 4; k < 10; k++) parked.push_back(slots[k]);
+    for (int k = 10; k < 14; k++) burst.push_back(slots[k]);
+    for (int k = 14; k < 16; k++) solo.push_back(slots[k]);
+    park_pc = LINE_FIRST * 4;
+
+    // six threads parked on jumps within their lines
+    foreach (parked[i]) begin
+      for (int k = 0; k < PARKS; k++) hold_at(l, parked[i], park_pc + PARK_STRIDE * k + 1);
+      launch(l, parked[i], park_pc);
+      parks_done.push_back(0);
+    end
+    foreach (parked[i]) wait_held(l, parked[i], park_pc + 1);
+
+    // four threads in straight code, each starting in a bank of its own
+    read_log_on = 1'b1;
+    foreach (ahead[i]) begin
+      hold_at(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK);
+      launch(l, ahead[i], (LINE_AHEAD + i) * 4);
+    end
+
+    // one launch
+    foreach (ahead[i]) wait_held(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK);
+    @(negedge clk);
+    from = cycle;
+    first_edge = cycle + 5;
+    waits.delete();
+    resume_ahead(l, ahead, 0, first_edge, waits);
+    taken = '{0, 0, 0, 0};
+    bank = earliest_bank(l, first_edge + LAUNCH_TO_REQUEST + LONE_WAIT, taken);
+    lines.push_back(group_line(0, bank));
+    jumps.push_back(lines[0] * 4 + 3);
+    jumpers.push_back(solo[0]);
+    hold_at(l, solo[0], jumps[0]);
+    waits.push_back(first_read(solo[0], launched_ready(l, lines[0], first_edge), "launch", 1'b1));
+    while (cycle + 1 < first_edge) @(negedge clk);
+    launch_burst(l, solo[0:0], '{lines[0] * 4}, first_edge);
+    check_first_reads(l, waits, from, "one launch", 1'b0, worst);
+    check_ahead_running(l, ahead, "one launch");
+
+    // one redirect
+    foreach (ahead[i]) wait_held(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK + AHEAD_STRIDE);
+    foreach (jumps[i]) wait_held(l, jumpers[i], jumps[i]);
+    @(negedge clk);
+    from = cycle;
+    first_edge = cycle + 5;
+    waits.delete();
+    resume_ahead(l, ahead, 1, first_edge, waits);
+    release_at(l, parked[0], park_pc + 1, first_edge + 12 - REDIRECT_TO_RUN);
+    parks_done[0]++;
+    waits.push_back(first_read(parked[0], first_edge + 12, "redirect", 1'b1));
+    check_first_reads(l, waits, from, "one redirect", 1'b0, worst);
+    check_ahead_running(l, ahead, "one redirect");
+
+    // Four launches in a burst, each to the bank that it reaches first, and two redirects that enter RUN in the
+    // cycles in which the first two launched threads do.
+    foreach (ahead[i]) wait_held(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK + 2 * AHEAD_STRIDE);
+    foreach (parked[k]) wait_held(l, parked[k], park_pc + PARK_STRIDE * parks_done[k] + 1);
+    foreach (jumps[i]) wait_held(l, jumpers[i], jumps[i]);
+    @(negedge clk);
+    from = cycle;
+    first_edge = cycle + 5;
+    waits.delete();
+    ready.delete();
+    resume_ahead(l, ahead, 2, first_edge, waits);
+    taken = '{0, 0, 0, 0};
+    for (int i = 0; i < 4; i++) begin
+      bank = earliest_bank(l, first_edge + i + LAUNCH_TO_REQUEST + LONE_WAIT, taken);
+      taken[bank] = 1'b1;
+      lines.push_back(group_line(i + 1, bank));
+      jumps.push_back(lines[i + 1] * 4 + 3);
+      jumpers.push_back(burst[i]);
+      pcs.push_back(lines[i + 1] * 4);
+      hold_at(l, burst[i], jumps[i + 1]);
+      ready.push_back(launched_ready(l, lines[i + 1], first_edge + i));
+      waits.push_back(first_read(burst[i], ready[i], "launch in a burst"));
+    end
+    ready.sort();
+    for (int k = 0; k < 2; k++) begin
+      release_at(l, parked[k + 1], park_pc + 1, ready[k] - REDIRECT_TO_RUN);
+      parks_done[k + 1]++;
+      waits.push_back(first_read(parked[k + 1], ready[k], "redirect with a launch"));
+    end
+    while (cycle + 1 < first_edge) @(negedge clk);
+    launch_burst(l, burst, pcs, first_edge);
+    check_first_reads(l, waits, from, "burst", 1'b1, worst);
+    check_ahead_running(l, ahead, "burst");
+
+    // six redirects on consecutive edges, and a launch that enters RUN with the third of them
+    foreach (ahead[i]) wait_held(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK + 3 * AHEAD_STRIDE);
+    foreach (parked[k]) wait_held(l, parked[k], park_pc + PARK_STRIDE * parks_done[k] + 1);
+    foreach (jumps[i]) wait_held(l, jumpers[i], jumps[i]);
+    @(negedge clk);
+    from = cycle;
+    first_edge = cycle + 5;
+    waits.delete();
+    resume_ahead(l, ahead, 3, first_edge, waits);
+    taken = '{0, 0, 0, 0};
+    bank = earliest_bank(l, first_edge + LAUNCH_TO_REQUEST + LONE_WAIT, taken);
+    lines.push_back(group_line(5, bank));
+    jumps.push_back(lines[5] * 4 + 3);
+    jumpers.push_back(solo[1]);
+    hold_at(l, solo[1], jumps[5]);
+    ready.delete();
+    ready.push_back(launched_ready(l, lines[5], first_edge));
+    waits.push_back(first_read(solo[1], ready[0], "launch among redirects"));
+    foreach (parked[k]) begin
+      release_at(l, parked[k], park_pc + PARK_STRIDE * parks_done[k] + 1, ready[0] - 2 + k - REDIRECT_TO_RUN);
+      parks_done[k]++;
+      waits.push_back(first_read(parked[k], ready[0] - 2 + k, "redirect in a row"));
+    end
+    while (cycle + 1 < first_edge) @(negedge clk);
+    launch_burst(l, solo[1:1], '{lines[5] * 4}, first_edge);
+    check_first_reads(l, waits, from, "redirects in a row", 1'b1, worst);
+    check_ahead_running(l, ahead, "redirects in a row");
+    read_log_on = 1'b0;
+
+    // let every thread finish
+    foreach (ahead[i]) begin
+      wait_held(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK + AHEAD_PARKS * AHEAD_STRIDE);
+      release_hold(l, ahead[i], LINE_AHEAD * 4 + AHEAD_PARK + AHEAD_PARKS * AHEAD_STRIDE);
+    end
+    foreach (parked[i]) begin
+      for (int k = parks_done[i]; k < PARKS; k++) begin
+        wait_held(l, parked[i], park_pc + PARK_STRIDE * k + 1);
+        release_hold(l, parked[i], park_pc + PARK_STRIDE * k + 1);
+      end
+    end
+    foreach (jumps[i]) begin
+      wait_held(l, jumpers[i], jumps[i]);
+      release_hold(l, jumpers[i], jumps[i]);
+    end
+    wait_settled(3000, $sformatf("first reads on lane %0d", l));
+  endtask
+
+  // read port cases of the partition's release and of a running thread
+  localparam int LINE_WAITER = 976;
+  localparam int LINE_SIDE = 978;
+  localparam int LINE_RUNNER = 980;
+  localparam int LINE_BLOCKED = 1000;
+  localparam int RUNNER_WORDS = 64;
+  localparam int RUNNER_SETTLE = 8;
+  localparam int PORT_GROUP = 1;
+  localparam int REDIRECT_TO_PICK = 5;
+  localparam int PICK_TO_RELEASE = 7;
+  localparam int RELEASE_TO_PICK = 3;
+  localparam int RELEASE_TO_RUN = 2;
+  localparam int YIELD_GAP = 5;
+  localparam int RATE_CHECKS = 3;
+
+  function automatic words_t kernel_waiter();
+    return '{asm_jal(0, 4), asm_arrive(PORT_GROUP), asm_wait(), asm_addi(0, 0, 1), asm_exit()};
+  endfunction
+
+  function automatic words_t kernel_side();
+    return '{asm_jal(0, 4), asm_addi(0, 0, 2), asm_exit()};
+  endfunction
+
+  function automatic words_t kernel_runner();
+    words_t p;
+    for (int i = 0; i < RUNNER_WORDS; i++) p.push_back(asm_addi(0, 0, i + 1));
+    p.push_back(asm_exit());
+    return p;
+  endfunction
+
+  // x5 stays busy while its writeback is held, so the thread comes back from the jump not ready
+  function automatic words_t kernel_blocked();
+    return '{asm_addi(5, 0, 1), asm_jal(0, 4), asm_addi(6, 5, 1), asm_exit()};
+  endfunction
+
+  task automatic expect_edge(string what, int l, int t, string step, longint seen, longint expected, string reason);
+    if (seen < 0) fail($sformatf("%s, lane %0d thread %0d: no %s", what, l, t, step));
+    $display("  lane %0d thread %0d, %s: %s at edge %0d, expected %0d", l, t, what, step, seen, expected);
+    if (seen != expected)
+      fail($sformatf("%s, lane %0d thread %0d: %s at edge %0d, expected edge %0d (%s)", what, l, t, step, seen,
+                     expected, reason));
+  endtask
+
+  // Two threads wait in one group. The waiter's bar.wait is picked while the side thread's refill takes the read
+  // port in its I cycle, so the waiter is refilled only after the release and is picked 5 cycles after the
+  // partition's release register instead of 3. The last member has its instruction and is picked 3 cycles after
+  // that register, so its operation confirms the release edge.
+  task automatic yield_before_wait(int l);
+    int waiter;
+    int last;
+    int side;
+    int unsigned wait_pc;
+    int unsigned side_pc;
+    longint first_release;
+    longint wait_read;
+    longint last_release;
+    longint release_edge;
+    string what;
+
+    what = "bar.wait behind a refill";
+    waiter = (7 * l + 2) % THREADS;
+    last = (7 * l + 9) % THREADS;
+    side = (7 * l + 16) % THREADS;
+    wait_pc = LINE_WAITER * 4;
+    side_pc = LINE_SIDE * 4;
+    set_mask(PORT_GROUP, '{l * THREADS + waiter, l * THREADS + last});
+
+    // park all three on their first jump
+    hold_at(l, waiter, wait_pc);
+    hold_at(l, last, wait_pc);
+    hold_at(l, side, side_pc);
+    launch(l, waiter, wait_pc);
+    launch(l, last, wait_pc);
+    launch(l, side, side_pc);
+    wait_held(l, waiter, wait_pc);
+    wait_held(l, last, wait_pc);
+    wait_held(l, side, side_pc);
+    repeat (20) @(negedge clk);
+
+    // Release the waiter so that its bar.arrive is picked at first_release + 5 and its bar.wait 4 cycles later, and
+    // let the side thread enter RUN with an empty register in the I cycle of that bar.wait.
+    watch(l, waiter, wait_pc + 3);
+    watch(l, last, wait_pc + 3);
+    watch(l, side, side_pc + 1);
+    first_release = cycle + 5;
+    wait_read = first_release + REDIRECT_TO_PICK + model.ISSUE_INTERVAL + 1;
+    release_at(l, waiter, wait_pc, first_release);
+    release_at(l, side, side_pc, wait_read - REDIRECT_TO_RUN);
+    repeat (40) @(negedge clk);
+    if (watch_edge[l * THREADS + waiter] >= 0)
+      fail($sformatf("%s, lane %0d thread %0d: left bar.wait before the last member arrived", what, l, waiter));
+
+    // complete the group
+    last_release = cycle + 5;
+    release_edge = last_release + REDIRECT_TO_PICK + PICK_TO_RELEASE;
+    release_at(l, last, wait_pc, last_release);
+    repeat (40) @(negedge clk);
+    expect_edge(what, l, waiter, "first operation after the release", watch_edge[l * THREADS + waiter],
+                release_edge + RELEASE_TO_RUN + RELEASE_TO_PICK + PICK_TO_OP,
+                $sformatf("release register at edge %0d, refilled after the release, so picked 5 + w later with w = 0",
+                          release_edge));
+    expect_edge(what, l, last, "first operation after the release", watch_edge[l * THREADS + last],
+                release_edge + RELEASE_TO_PICK + PICK_TO_OP,
+                $sformatf("release register at edge %0d, picked 3 later", release_edge));
+    expect_edge(what, l, side, "first operation after its redirect", watch_edge[l * THREADS + side],
+                wait_read + READ_TO_OP, "refill read in the I cycle of the bar.wait");
+    $display("  lane %0d: last bar.arrive picked at edge %0d, release register at %0d, waiter's operation %0d cycles after that pick",
+             l, last_release + REDIRECT_TO_PICK, release_edge,
+             watch_edge[l * THREADS + waiter] - last_release - REDIRECT_TO_PICK);
+    wait_settled(500, $sformatf("%s on lane %0d", what, l));
+    set_mask(PORT_GROUP, nobody);
+  endtask
+
+  // A paced thread runs alone in straight code while another thread of its lane comes back from a jump with an
+  // instruction whose source stays busy. Its refill enters the runner's I cycle, so the runner's next operation
+  // comes 5 cycles after its previous one with no operation between, and the rate of 4 then resumes.
+  task automatic yield_to_blocked(int l);
+    int runner;
+    int blocked;
+    int unsigned run_pc;
+    int unsigned block_pc;
+    longint previous;
+    longint planned;
+    string what;
+
+    what = "read-ahead behind a thread that is not ready";
+    runner = (7 * l + 23) % THREADS;
+    blocked = (7 * l + 30) % THREADS;
+    run_pc = LINE_RUNNER * 4;
+    block_pc = LINE_BLOCKED * 4;
+
+    // park the blocked thread with x5 busy
+    hold_at(l, blocked, block_pc);
+    hold_at(l, blocked, block_pc + 1);
+    launch(l, blocked, block_pc);
+    wait_held(l, blocked, block_pc + 1);
+    repeat (20) @(negedge clk);
+
+    // let the runner settle to its rate
+    launch(l, runner, run_pc);
+    model.pace(l, runner, 1'b0);
+    wait_op(l, runner, run_pc + RUNNER_SETTLE, 200, what);
+    previous = thread_op_cycle[l * THREADS + runner];
+
+    // The runner's operation at edge planned had its I cycle at planned - 3, and the blocked thread enters RUN then.
+    // The operation after it must be in the same line, where the model holds the runner to its rate.
+    planned = previous + model.ISSUE_INTERVAL;
+    while (planned - PICK_TO_OP + 1 - REDIRECT_TO_RUN - 1 <= cycle + 1
+           || (RUNNER_SETTLE + (planned - previous) / model.ISSUE_INTERVAL) % 4 == 3)
+      planned += model.ISSUE_INTERVAL;
+    model.refill_known[l] = 1'b1;
+    release_at(l, blocked, block_pc + 1, planned - PICK_TO_OP + 1 - REDIRECT_TO_RUN);
+    while (cycle < planned + YIELD_GAP + RATE_CHECKS * model.ISSUE_INTERVAL + 1) @(negedge clk);
+    model.refill_known[l] = 1'b0;
+
+    // one gap of 5, then 4 again
+    previous = -1;
+    for (longint at = planned - model.ISSUE_INTERVAL; at <= planned + YIELD_GAP + RATE_CHECKS * model.ISSUE_INTERVAL;
+         at++) begin
+      int thread;
+      thread = op_at(l, at);
+      if (thread >= 0 && thread != runner)
+        fail($sformatf("%s, lane %0d: operation of thread %0d at edge %0d, only thread %0d was ready", what, l,
+                       thread, at, runner));
+      if (thread == runner && previous == planned) begin
+        expect_edge(what, l, runner, "operation after the yielded read-ahead", at, planned + YIELD_GAP,
+                    $sformatf("thread %0d entered RUN at edge %0d, in the I cycle of the operation at edge %0d",
+                              blocked, planned - PICK_TO_OP + 1, planned));
+      end else if (thread == runner) begin
+        expect_edge(what, l, runner, "operation", at,
+                    previous < 0 ? planned - model.ISSUE_INTERVAL : previous + model.ISSUE_INTERVAL,
+                    "one operation every 4 cycles");
+      end
+      if (thread == runner) previous = at;
+    end
+    if (previous != planned + YIELD_GAP + RATE_CHECKS * model.ISSUE_INTERVAL)
+      fail($sformatf("%s, lane %0d thread %0d: last operation of the case at edge %0d, expected edge %0d", what, l,
+                     runner, previous, planned + YIELD_GAP + RATE_CHECKS * model.ISSUE_INTERVAL));
+
+    // release the busy register
+    release_hold(l, blocked, block_pc);
+    wait_settled(500, $sformatf("%s on lane %0d", what, l));
+  endtask
+
+  // The bound: all 32 threads of a lane wait for a refill at once. Each thread arrives in a group that holds the
+  // whole lane and one thread of the next lane, and jumps to a bar.wait in the last word of a line that is not in its
+  // buffer. Alone in RUN, it is refilled at once and picked 3 edges later, so its bar.wait's I cycle comes 4 edges
+  // after it enters RUN, before a prefetch of the next line can have been written (at least 1 + 5 edges). The
+  // read-ahead misses, and the thread waits in bar.wait with an empty instruction register. The member on the next
+  // lane then arrives while other lanes run straight code, and the release takes all 32 back to RUN at one edge r.
+  // The specification serves them one a cycle in rotating order after the thread served last, which is the last one
+  // brought to its bar.wait: the thread at position j after it is read at r + j and its first operation leaves the
+  // port at r + j + 7. Each one's next read-ahead yields, because candidates are still queued in its I cycle, so it
+  // waits from r + j + 5 and is read again at r + 32 + j, in the same order: w = 27, and its second operation leaves
+  // 5 + w = 32 edges after its first.
+  localparam int LINE_BOUND_ENTRY = 1004;
+  localparam int LINE_BOUND_WAIT = 1008;
+  localparam int LINE_BOUND_LAST = 1012;
+  localparam int BOUND_GROUP = 2;
+  localparam int BOUND_SPACING = 40;
+  localparam int BOUND_RUNNERS = 2;
+  localparam int BOUND_RUNNER_LEAD = 30;
+
+  // bar.arrive, then a jump to the bar.wait
+  function automatic words_t kernel_bound_entry();
+    return '{asm_arrive(BOUND_GROUP), asm_jal(0, (LINE_BOUND_WAIT * 4 + 3 - (LINE_BOUND_ENTRY * 4 + 1)) * 4),
+             asm_exit(), asm_exit()};
+  endfunction
+
+  // bar.wait in the last word of its line, then two operations and an exit in the next
+  function automatic words_t kernel_bound_wait();
+    return '{asm_exit(), asm_exit(), asm_exit(), asm_wait(), asm_addi(0, 0, 1), asm_addi(0, 0, 2), asm_exit(),
+             asm_nop()};
+  endfunction
+
+  // the member on the next lane, parked on a jump ahead of its bar.arrive
+  function automatic words_t kernel_bound_last();
+    return '{asm_jal(0, 4), asm_arrive(BOUND_GROUP), asm_wait(), asm_addi(0, 0, 3), asm_exit()};
+  endfunction
+
+  task automatic bound_on_lane(int l);
+    int order[THREADS];
+    int members[$];
+    int last_lane;
+    int last;
+    int served_last;
+    int ops;
+    int unsigned entry_jump;
+    longint first_op[THREADS];
+    longint second_op[THREADS];
+    longint last_release;
+    longint release_edge;
+    longint r;
+    longint window_end;
+    string what;
+
+    what = "32 threads released from bar.wait at once";
+    for (int k = 0; k < THREADS; k++) order[k] = (11 * k + 5 * l + 7) % THREADS;
+    last_lane = (l + 1) % LANES;
+    last = (3 * l + 1) % THREADS;
+    entry_jump = LINE_BOUND_ENTRY * 4 + 1;
+    for (int t = 0; t < THREADS; t++) members.push_back(l * THREADS + t);
+    members.push_back(last_lane * THREADS + last);
+    set_mask(BOUND_GROUP, members);
+
+    // every thread of the lane arrives and parks on its jump, and the last member parks ahead of its bar.arrive
+    for (int k = 0; k < THREADS; k++) begin
+      hold_at(l, order[k], entry_jump);
+      launch(l, order[k], LINE_BOUND_ENTRY * 4);
+    end
+    hold_at(last_lane, last, LINE_BOUND_LAST * 4);
+    launch(last_lane, last, LINE_BOUND_LAST * 4);
+    for (int k = 0; k < THREADS; k++) wait_held(l, order[k], entry_jump);
+    wait_held(last_lane, last, LINE_BOUND_LAST * 4);
+    repeat (20) @(negedge clk);
+
+    // one thread at a time into bar.wait, so that each is the lane's only refill candidate
+    for (int k = 0; k < THREADS; k++) begin
+      release_hold(l, order[k], entry_jump);
+      repeat (BOUND_SPACING) @(negedge clk);
+    end
+    served_last = order[THREADS - 1];
+
+    // straight code on the other lanes through the case
+    for (int k = 1; k < LANES; k++) begin
+      for (int i = 0; i < BOUND_RUNNERS; i++) launch((l + k) % LANES, (3 * l + 10 + i) % THREADS, LINE_RUNNER * 4);
+    end
+    repeat (BOUND_RUNNER_LEAD) @(negedge clk);
+
+    // the last bar.arrive, and the release register 7 edges after its pick
+    last_release = cycle + 5;
+    release_edge = last_release + REDIRECT_TO_PICK + PICK_TO_RELEASE;
+    r = release_edge + RELEASE_TO_RUN;
+    window_end = r + 2 * THREADS + READ_TO_OP + READ_TAIL;
+    read_log_on = 1'b1;
+    release_at(last_lane, last, LINE_BOUND_LAST * 4, last_release);
+    while (cycle <= window_end) @(negedge clk);
+    read_log_on = 1'b0;
+
+    // the lane's operations from the release on
+    foreach (first_op[t]) begin
+      first_op[t] = -1;
+      second_op[t] = -1;
+    end
+    ops = 0;
+    for (longint at = release_edge; at <= window_end; at++) begin
+      int t;
+      t = op_at(l, at);
+      if (t < 0) continue;
+      ops++;
+      if (at < r + READ_TO_OP)
+        fail($sformatf("%s, lane %0d: operation of thread %0d at edge %0d, before a read at edge %0d could reach the port",
+                       what, l, t, at, r));
+      if (first_op[t] < 0) first_op[t] = at;
+      else if (second_op[t] < 0) second_op[t] = at;
+      else fail($sformatf("%s, lane %0d: a third operation of thread %0d at edge %0d, where only an exit follows", what,
+                          l, t, at));
+    end
+    $display("  lane %0d: release register at edge %0d, 32 threads enter RUN at edge %0d, thread %0d served last before",
+             l, release_edge, r, served_last);
+
+    // the rotation, read by read
+    for (int j = 0; j < THREADS; j++) begin
+      int t;
+      int w;
+      t = (served_last + 1 + j) % THREADS;
+      expect_edge(what, l, t, "first operation after the release", first_op[t], r + j + READ_TO_OP,
+                  $sformatf("position %0d of the rotation after thread %0d, so read at r + %0d with r = %0d", j,
+                            served_last, j, r));
+      expect_edge(what, l, t, "second operation", second_op[t], first_op[t] + YIELD_GAP + THREADS - 5,
+                  $sformatf("its read-ahead yielded with candidates queued, so it waits from edge %0d and is read after the other 31, w = %0d",
+                            first_op[t] - READ_TO_OP + 5, THREADS - 5));
+      w = int'(first_op[t] - READ_TO_OP - r);
+      if (w > READ_WAIT_LIMIT)
+        fail($sformatf("%s, lane %0d thread %0d: first read %0d cycles after entering RUN, above %0d", what, l, t, w,
+                       READ_WAIT_LIMIT));
+      if (w > first_read_worst) first_read_worst = w;
+      first_read_count++;
+      w = int'(second_op[t] - first_op[t] - YIELD_GAP);
+      if (w > refill_worst) refill_worst = w;
+      refill_count++;
+    end
+    if (ops != 2 * THREADS)
+      fail($sformatf("%s, lane %0d: %0d operations from the release to edge %0d, expected %0d", what, l, ops, window_end,
+                     2 * THREADS));
+
+    // the other lanes kept running
+    for (int k = 1; k < LANES; k++) begin
+      for (int i = 0; i < BOUND_RUNNERS; i++) begin
+        int t;
+        t = (3 * l + 10 + i) % THREADS;
+        if (!model.threads[((l + k) % LANES) * THREADS + t].running)
+          fail($sformatf("%s: straight code of lane %0d thread %0d ended before the case did", what, (l + k) % LANES, t));
+      end
+    end
+    wait_settled(1000, $sformatf("%s on lane %0d", what, l));
+    set_mask(BOUND_GROUP, nobody);
+  endtask
+
+  task automatic run_first_reads();
+    load_program(LINE_CASE + 1, kernel_case_line(2));
+    load_program(LINE_AHEAD, kernel_ahead());
+    load_program(LINE_FIRST, kernel_first_park());
+    for (int group = 0; group < 6; group++) load_program(group_first(group), kernel_first_group(group));
+    calibrate_rotation();
+    for (int l = 0; l < LANES; l++) first_reads_on_lane(l);
+    $display("  refill after a bar.wait whose read-ahead yielded, and a read-ahead that yields to a thread that is not ready");
+    load_program(LINE_WAITER, kernel_waiter());
+    load_program(LINE_SIDE, kernel_side());
+    load_program(LINE_RUNNER, kernel_runner());
+    load_program(LINE_BLOCKED, kernel_blocked());
+    for (int l = 0; l < LANES; l++) yield_before_wait(l);
+    model.issue_yielded = 0;
+    read_log_on = 1'b1;
+    for (int l = 0; l < LANES; l++) yield_to_blocked(l);
+    read_log_on = 1'b0;
+    if (model.issue_yielded != LANES)
+      fail($sformatf("%0d issue intervals of 5 behind a refill checked, expected %0d", model.issue_yielded, LANES));
+    $display("  the bound: every thread of a lane released from bar.wait at once, while the other lanes run");
+    load_program(LINE_BOUND_ENTRY, kernel_bound_entry());
+    load_program(LINE_BOUND_WAIT, kernel_bound_wait());
+    load_program(LINE_BOUND_LAST, kernel_bound_last());
+    for (int l = 0; l < LANES; l++) bound_on_lane(l);
+    $display("  %0d first reads checked, worst wait %0d cycles; %0d refills after a yielded read-ahead, worst wait %0d cycles",
+             first_read_count, first_read_worst, refill_count, refill_worst);
+    $display("FIGURE first_read_wait_cycles %0d", first_read_worst);
+  endtask
+
   // every slot of every lane must be idle again and take a launch
   task automatic launch_every_slot(int unsigned pc_word, string what);
     for (int t = 0; t < THREADS; t++) begin
@@ -1540,6 +2340,8 @@
     run_lone_threads();
     $display("single_thread: issue rate of one thread among five on each lane");
     run_shared_lanes();
+    $display("single_thread: first instruction read behind four threads in straight code");
+    run_first_reads();
     check_issue_counts("single_thread");
     check_errors("single_thread");
   endtask
