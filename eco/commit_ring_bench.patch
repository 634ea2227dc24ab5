--- a/tb/hailar_model_pkg.sv
+++ b/tb/hailar_model_pkg.sv
@@ -305,6 +305,18 @@
     function void commit_mask(int unsigned group, logic [31:0] words[LANES]);
       bit pending[LANES*THREADS];
       bit stays;
+
+      // A group that every member has arrived at fires with the old mask, also in the cycle of the commit, so
+      // each of those arrivals keeps its release.
+      for (int m = 0; m < LANES*THREADS; m++) begin
+        thread_state th;
+        th = threads[m];
+        if (th.arrival_open && !th.arrival_free && th.arrival_group == group
+            && episode_complete(group, th.arrival_index, -1)) th.arrival_free = 1;
+        if (th.waiting && !th.wait_free && !th.wait_orphan && th.wait_group == group
+            && episode_complete(group, th.wait_index, -1)) th.wait_free = 1;
+      end
+
       for (int m = 0; m < LANES*THREADS; m++) begin
         thread_state th;
         th = threads[m];
--- a/tb/hailar_sched_tb.sv
+++ b/tb/hailar_sched_tb.sv
@@ -198,6 +198,9 @@
   bit failed = 1'b0;
   bit trace = 1'b0;
 
+  // the case that runs, for the model's failures
+  string case_label = "";
+
   // report a failure and end the run
   task automatic fail(string message);
     if (!failed) begin
@@ -384,7 +387,7 @@
                         op_thread[l], op_pc[l] * 4, class_name(op_class[l]), op_rd[l], op_rs1[l], op_rs2[l], op_imm[l]);
     verdict = model.receive(l, op_thread[l], op_pc[l], op_class[l], op_funct3[l], op_alt[l], op_rd[l],
                             op_rs1[l], op_rs2[l], op_imm[l], cycle, wb);
-    if (verdict != "") fail(verdict);
+    if (verdict != "") fail({case_label, verdict});
 
     gid = l * THREADS + op_thread[l];
     if (redirect_far[gid]) begin
@@ -2761,6 +2764,411 @@
     set_mask(5, nobody);
   endtask
 
+  // Commit of a group swept across the arrival that completes it. A jump's writeback sampled at edge w puts its
+  // bar.arrive's pick at w + 5 and the arrival in the barrier unit at w + 9. A write's first ring word is sampled
+  // 5 ns after the negedge that drives it, and the node raises the request three ring edges later. The commit is
+  // registered at the third clk edge after that, behind the two flops of the request synchronizer.
+  localparam int FIRE_GROUP = 6;
+  localparam int FIRE_CHECK_GROUP = 7;
+  localparam real WORD_TO_REQUEST_NS = 35.0;
+  localparam int REQUEST_TO_COMMIT = 3;
+  localparam int WRITEBACK_TO_PICK = 5;
+  localparam int PICK_TO_RECORD = 4;
+  localparam int PICK_TO_RELEASED = 14;
+  localparam int PICK_TO_NONMEMBER = 12;
+  localparam int COMMIT_TO_REMOVED = 9;
+  localparam int FIRE_FIRST_OFFSET = -2;
+  localparam int FIRE_LAST_OFFSET = 2;
+  localparam int FIRE_SETTLE = 40;
+  localparam int FIRE_HOLD = 40;
+
+  // edge that registers a commit whose word 3 is driven at word_ns
+  function automatic longint commit_edge(real word_ns);
+    return longint'($floor((word_ns + WORD_TO_REQUEST_NS) / clk_period_ns + 0.5)) + REQUEST_TO_COMMIT;
+  endfunction
+
+  // Stop at a ring negedge whose next one starts word 3 clear of a clk edge, and predict the commit's edge.
+  task automatic commit_fire_start(output longint commit);
+    real word_ns;
+    real fraction;
+    do begin
+      @(negedge ring_clk);
+      word_ns = $realtime + ring_period_ns;
+      fraction = (word_ns + WORD_TO_REQUEST_NS) / clk_period_ns + 0.5;
+      fraction = fraction - $floor(fraction);
+    end while (fraction < 0.05 || fraction > 0.95);
+    commit = commit_edge(word_ns);
+  endtask
+
+  function automatic string thread_name(int id);
+    return $sformatf("lane %0d thread %0d", id / THREADS, id % THREADS);
+  endfunction
+
+  // where a thread left bar.wait, against the pick of the completing bar.arrive
+  function automatic string left_at(string who, longint seen, longint pick);
+    if (seen < 0) return {who, " still in bar.wait"};
+    return $sformatf("%s out at pick %s %0d", who, seen >= pick ? "+" : "-", seen >= pick ? seen - pick : pick - seen);
+  endfunction
+
+  // Removing the waiting member of a group releases it 9 edges after the commit, which checks the predicted edge.
+  task automatic commit_fire_edge_check(int group, int waiter, int other, int unsigned pc_probe);
+    logic [31:0] words[LANES];
+    longint commit;
+    longint seen;
+
+    set_mask(group, '{waiter, other});
+    mask_of(words, '{other});
+    for (int w = 0; w < 3; w++) ring_write(4*group + w, words[w]);
+    launch(waiter / THREADS, waiter % THREADS, pc_probe);
+    repeat (40) @(negedge clk);
+    watch(waiter / THREADS, waiter % THREADS, after_wait(pc_probe, 1));
+    commit_fire_start(commit);
+    fork
+      ring_write(4*group + 3, words[3]);
+      begin
+        @(negedge ring_clk);
+        model.commit_mask(group, words);
+      end
+    join
+    watched_edge(waiter / THREADS, waiter % THREADS, $sformatf("commit_fire, commit edge, group %0d", group), seen);
+    $display("  group %0d: commit predicted at edge %0d, removed member out at edge %0d", group, commit, seen);
+    if (seen != commit + COMMIT_TO_REMOVED)
+      fail($sformatf("commit_fire, commit edge, group %0d: the removed member left bar.wait at edge %0d, the commit predicted at edge %0d puts it at %0d",
+                     group, seen, commit, commit + COMMIT_TO_REMOVED));
+    wait_settled(1000, "commit_fire, commit edge");
+    set_mask(group, nobody);
+  endtask
+
+  // Let the held threads go, the last one FIRE_HOLD cycles after the others, and wait for the given threads to
+  // leave their n-th bar.wait.
+  task automatic commit_fire_round(int held[$], int unsigned held_pcs[$], int ids[$], int unsigned pcs[$],
+                                   int waits[$], string what);
+    longint since;
+    foreach (held[i]) wait_held(held[i] / THREADS, held[i] % THREADS, held_pcs[i]);
+    for (int i = 0; i + 1 < held.size(); i++) release_hold(held[i] / THREADS, held[i] % THREADS, held_pcs[i]);
+    repeat (FIRE_HOLD) @(negedge clk);
+    since = cycle;
+    release_hold(held[$] / THREADS, held[$] % THREADS, held_pcs[$]);
+    foreach (ids[i])
+      wait_op(ids[i] / THREADS, ids[i] % THREADS, after_wait(pcs[i], waits[i]), 200,
+              $sformatf("%s, %s not released", what, thread_name(ids[i])), since);
+  endtask
+
+  // Programs of the case, by where a thread starts and the rounds it waits in. A starts in bar.wait and the others
+  // at a held jump, and each waits once or twice in group 6 and then in group 7. C's program for the new group's
+  // round alone and E's wait in group 7 come last.
+  localparam int PROGRAM_A_TWO = 0;
+  localparam int PROGRAM_A_ONE = 1;
+  localparam int PROGRAM_TWO = 2;
+  localparam int PROGRAM_ONE = 3;
+  localparam int PROGRAM_NEW = 4;
+  localparam int PROGRAM_LAST = 5;
+  localparam int PROGRAMS = 6;
+
+  function automatic void commit_fire_steps(int kind, output int steps[$]);
+    case (kind)
+      PROGRAM_A_TWO: steps = '{STEP_ARRIVE_IMM + 6, STEP_WAIT, STEP_WORK, STEP_HOLD, STEP_ARRIVE_IMM + 6, STEP_WAIT,
+                               STEP_WORK, STEP_ARRIVE_IMM + 7, STEP_WAIT, STEP_WORK, STEP_EXIT};
+      PROGRAM_A_ONE: steps = '{STEP_ARRIVE_IMM + 6, STEP_WAIT, STEP_WORK, STEP_ARRIVE_IMM + 7, STEP_WAIT, STEP_WORK,
+                               STEP_EXIT};
+      PROGRAM_TWO: steps = '{STEP_HOLD, STEP_ARRIVE_IMM + 6, STEP_WAIT, STEP_WORK, STEP_HOLD, STEP_ARRIVE_IMM + 6,
+                             STEP_WAIT, STEP_WORK, STEP_ARRIVE_IMM + 7, STEP_WAIT, STEP_WORK, STEP_EXIT};
+      PROGRAM_ONE: steps = '{STEP_HOLD, STEP_ARRIVE_IMM + 6, STEP_WAIT, STEP_WORK, STEP_ARRIVE_IMM + 7, STEP_WAIT,
+                             STEP_WORK, STEP_EXIT};
+      PROGRAM_NEW: steps = '{STEP_HOLD, STEP_ARRIVE_IMM + 6, STEP_WAIT, STEP_WORK, STEP_EXIT};
+      default: steps = '{STEP_HOLD, STEP_ARRIVE_IMM + 7, STEP_WAIT, STEP_WORK, STEP_EXIT};
+    endcase
+  endfunction
+
+  localparam int FORM_REMOVED = 0;
+  localparam int FORM_ADDED = 1;
+  localparam int FORM_REPLACED = 2;
+
+  int unsigned fire_pcs[PROGRAMS];
+  int unsigned fire_holds[PROGRAMS][2];
+
+  // One form of the case. Group 6 = {A, B} with A in bar.wait is committed to {A, C} (a member removed),
+  // {A, B, C} (a member added) or {C, D} (members replaced). C and D arrive 'lag' edges after B. B's arrival is
+  // recorded 'offset' edges after the edge that registers the commit. An arrival recorded at that edge or earlier is
+  // judged against the old mask, and one accepted in the commit's cycle or later against the new one. The new group
+  // then runs a round with one member held last, which shows an arrival left in the new mask, and every thread of
+  // the first round waits in group 7 for E, which shows a second release.
+  task automatic commit_fire_form(int kind, int lag, int first_offset, int last_offset);
+    int a;
+    int b;
+    int c;
+    int d;
+    int e;
+    bit added;
+    bit replaced;
+    int count;
+    string form;
+    int unsigned pcs[PROGRAMS];
+    int unsigned holds[PROGRAMS][2];
+    int new_group[$];
+    int check_group[$];
+    logic [31:0] words[LANES];
+
+    // D is lane 0 thread 0, the lowest bit of every per-thread vector in the barrier unit
+    a = 1*THREADS + 24;
+    b = 2*THREADS + 25;
+    c = 3*THREADS + 26;
+    d = 0*THREADS + 0;
+    e = 0*THREADS + 27;
+    added = kind == FORM_ADDED;
+    replaced = kind == FORM_REPLACED;
+    count = replaced ? 4 : added ? 3 : 2;
+    pcs = fire_pcs;
+    holds = fire_holds;
+    if (replaced) form = $sformatf("members replaced, C and D %0d edge%s after B", lag, lag == 1 ? "" : "s");
+    else if (!added) form = "member removed";
+    else if (lag == 0) form = "member added";
+    else form = $sformatf("member added, C %0d edge%s after B", lag, lag == 1 ? "" : "s");
+    if (replaced) new_group = '{c, d};
+    else if (added) new_group = '{a, b, c};
+    else new_group = '{a, c};
+    check_group = '{a, b, e};
+    if (added || replaced) check_group.push_back(c);
+    if (replaced) check_group.push_back(d);
+    $display("commit_fire: %s, group 6 {A, B} committed to {%s}, B's arrival from %0d to %0d edges after the commit",
+             form, replaced ? "C, D" : added ? "A, B, C" : "A, C", first_offset, last_offset);
+    set_mask(FIRE_CHECK_GROUP, check_group);
+
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      bit b_first;
+      bit c_first;
+      bit c_kept;
+      bit matched;
+      bit nonmember;
+      bit expected_nonmember;
+      int chosen[4];
+      int waits[4];
+      int round_held[$];
+      int unsigned round_holds[$];
+      int round_ids[$];
+      int unsigned round_pcs[$];
+      int round_waits[$];
+      int starts[$];
+      int start_programs[$];
+      longint commit;
+      longint sampled;
+      longint commit_after;
+      longint pick;
+      longint seen[4];
+      longint expected[4];
+      logic [31:0] value;
+      string what;
+      string order;
+      string seen_text;
+      string expected_text;
+      string names[4];
+
+      // order of the events by the rules, and the programs that follow from it
+      b_first = offset <= 0;
+      c_first = offset + lag <= 0;
+      c_kept = (added || replaced) && b_first && !c_first;
+      if (!added && !replaced) order = b_first ? "arrival first" : "commit first";
+      else if (lag == 0) order = b_first ? "arrivals first" : "commit first";
+      else if (c_kept && replaced) order = "B's arrival, the commit, C's and D's arrivals";
+      else if (c_kept) order = "B's arrival, the commit, C's arrival";
+      else order = c_first ? "arrivals first" : "commit first";
+      what = $sformatf("commit_fire, %s, arrival at commit edge %s%0d", form, offset < 0 ? "-" : "+",
+                       offset < 0 ? -offset : offset);
+      case_label = {what, ": "};
+      chosen[0] = (added || (b_first && !replaced)) ? PROGRAM_A_TWO : PROGRAM_A_ONE;
+      chosen[1] = added ? PROGRAM_TWO : PROGRAM_ONE;
+      chosen[2] = added ? (c_kept ? PROGRAM_ONE : PROGRAM_TWO) : replaced ? PROGRAM_TWO : PROGRAM_NEW;
+      chosen[3] = PROGRAM_TWO;
+
+      // group 6 = {A, B}, the new mask staged but for word 3, and every thread at its first wait or jump
+      set_mask(FIRE_GROUP, '{a, b});
+      mask_of(words, new_group);
+      for (int w = 0; w < 3; w++) ring_write(4*FIRE_GROUP + w, words[w]);
+      starts = '{a, b, e};
+      start_programs = '{chosen[0], chosen[1], PROGRAM_LAST};
+      if (added || replaced) begin
+        starts.push_back(c);
+        start_programs.push_back(chosen[2]);
+      end
+      if (replaced) begin
+        starts.push_back(d);
+        start_programs.push_back(chosen[3]);
+      end
+      foreach (starts[i]) begin
+        int k;
+        k = start_programs[i];
+        for (int h = 0; h < 2; h++)
+          if (holds[k][h] != 0) hold_at(starts[i] / THREADS, starts[i] % THREADS, holds[k][h]);
+        launch(starts[i] / THREADS, starts[i] % THREADS, pcs[k]);
+      end
+      foreach (starts[i])
+        if (starts[i] != a) wait_held(starts[i] / THREADS, starts[i] % THREADS, pcs[start_programs[i]]);
+      repeat (20) @(negedge clk);
+      watch(a / THREADS, a % THREADS, after_wait(pcs[chosen[0]], 1));
+      watch(b / THREADS, b % THREADS, after_wait(pcs[chosen[1]], 1));
+      if (added || replaced) watch(c / THREADS, c % THREADS, after_wait(pcs[chosen[2]], 1));
+      if (replaced) watch(d / THREADS, d % THREADS, after_wait(pcs[chosen[3]], 1));
+
+      // Commit word 3 with B (and C and D) arriving at the chosen edges. The model takes the commit after the arrivals
+      // that come first, whose writebacks it sees one edge before they are sampled.
+      commit_fire_start(commit);
+      sampled = commit + offset - PICK_TO_RECORD - WRITEBACK_TO_PICK;
+      pick = sampled + WRITEBACK_TO_PICK;
+      commit_after = -1;
+      if (b_first) commit_after = sampled;
+      if ((added || replaced) && c_first) commit_after = sampled + lag;
+      fork
+        ring_write(4*FIRE_GROUP + 3, words[3]);
+        begin
+          if (commit_after >= 0) begin
+            while (cycle < commit_after - 1) @(negedge clk);
+            @(posedge clk);
+          end else begin
+            @(negedge ring_clk);
+          end
+          model.commit_mask(FIRE_GROUP, words);
+        end
+        for (int i = 1; i < count; i++) begin
+          int id;
+          id = i == 1 ? b : i == 2 ? c : d;
+          release_at(id / THREADS, id % THREADS, pcs[chosen[i]], sampled + (i == 1 ? 0 : lag));
+        end
+      join
+      while (cycle < pick + lag + PICK_TO_RELEASED + FIRE_SETTLE) @(negedge clk);
+
+      // check the first round against the order
+      ring_read('h21, value);
+      nonmember = value[ERR_BAR_NONMEMBER];
+      names = '{"A", "B", "C", "D"};
+      seen = '{watch_edge[a], watch_edge[b], count > 2 ? watch_edge[c] : -1, count > 3 ? watch_edge[d] : -1};
+      expected = '{-1, -1, -1, -1};
+      if (replaced) begin
+        expected[0] = b_first ? pick + PICK_TO_RELEASED : commit + COMMIT_TO_REMOVED;
+        expected[1] = pick + (b_first ? PICK_TO_RELEASED : PICK_TO_NONMEMBER);
+        expected[2] = pick + lag + (c_first ? PICK_TO_NONMEMBER : PICK_TO_RELEASED);
+        expected[3] = expected[2];
+        expected_nonmember = c_first || !b_first;
+      end else if (!added) begin
+        expected[0] = b_first ? pick + PICK_TO_RELEASED : -1;
+        expected[1] = pick + (b_first ? PICK_TO_RELEASED : PICK_TO_NONMEMBER);
+        expected_nonmember = !b_first;
+      end else if (b_first) begin
+        expected[0] = pick + PICK_TO_RELEASED;
+        expected[1] = pick + PICK_TO_RELEASED;
+        expected[2] = c_first ? pick + lag + PICK_TO_NONMEMBER : -1;
+        expected_nonmember = c_first;
+      end else begin
+        expected = '{pick + lag + PICK_TO_RELEASED, pick + lag + PICK_TO_RELEASED, pick + lag + PICK_TO_RELEASED, -1};
+        expected_nonmember = 1'b0;
+      end
+      matched = nonmember == expected_nonmember;
+      seen_text = "";
+      expected_text = "";
+      for (int i = 0; i < count; i++) begin
+        if (seen[i] != expected[i]) matched = 1'b0;
+        seen_text = {seen_text, left_at(names[i], seen[i], pick), ", "};
+        expected_text = {expected_text, left_at(names[i], expected[i], pick), ", "};
+      end
+      seen_text = $sformatf("%sBAR_NONMEMBER %0d", seen_text, nonmember);
+      expected_text = $sformatf("%sBAR_NONMEMBER %0d", expected_text, expected_nonmember);
+      $display("  offset %s%0d, %s: B's bar.arrive picked at edge %0d, %s", offset < 0 ? "-" : "+",
+               offset < 0 ? -offset : offset, order, pick, seen_text);
+      if (!matched) fail($sformatf("%s: seen %s, expected (%s) %s", what, seen_text, order, expected_text));
+      if (value[4:0] != 0) ring_write('h21, value);
+      model.expected_errors = 0;
+
+      // A round of the new group with one member held last. In the first form C is launched for it only now, and
+      // A, which waits for C when the commit came first, has no second wait in group 6.
+      waits = '{1, 1, 1, 1};
+      if (replaced) begin
+        waits = '{1, 1, 2, 2};
+        round_held = '{c, d};
+        round_holds = '{holds[PROGRAM_TWO][1], holds[PROGRAM_TWO][1]};
+        round_ids = '{c, d};
+        round_pcs = '{pcs[PROGRAM_TWO], pcs[PROGRAM_TWO]};
+        round_waits = '{2, 2};
+      end else if (!added) begin
+        hold_at(c / THREADS, c % THREADS, holds[PROGRAM_NEW][0]);
+        launch(c / THREADS, c % THREADS, pcs[PROGRAM_NEW]);
+        if (b_first) begin
+          round_held = '{a};
+          round_holds = '{holds[PROGRAM_A_TWO][0]};
+          waits[0] = 2;
+        end
+        round_held.push_back(c);
+        round_holds.push_back(holds[PROGRAM_NEW][0]);
+        round_ids = '{a, c};
+        round_pcs = '{pcs[chosen[0]], pcs[PROGRAM_NEW]};
+        round_waits = '{waits[0], 1};
+      end else begin
+        waits = '{2, 2, c_kept ? 1 : 2, 1};
+        round_held = '{a, b};
+        round_holds = '{holds[PROGRAM_A_TWO][0], holds[PROGRAM_TWO][1]};
+        if (!c_kept) begin
+          round_held.push_back(c);
+          round_holds.push_back(holds[PROGRAM_TWO][1]);
+        end
+        round_ids = '{a, b, c};
+        round_pcs = '{pcs[chosen[0]], pcs[chosen[1]], pcs[chosen[2]]};
+        round_waits = '{waits[0], waits[1], waits[2]};
+      end
+      commit_fire_round(round_held, round_holds, round_ids, round_pcs, round_waits, {what, ", new group"});
+
+      // every thread of the first round waits in group 7 for E
+      round_held = '{e};
+      round_holds = '{holds[PROGRAM_LAST][0]};
+      round_ids = '{a, b, e};
+      round_pcs = '{pcs[chosen[0]], pcs[chosen[1]], pcs[PROGRAM_LAST]};
+      round_waits = '{waits[0] + 1, waits[1] + 1, 1};
+      for (int i = 2; i < count; i++) begin
+        round_ids.push_back(i == 2 ? c : d);
+        round_pcs.push_back(pcs[chosen[i]]);
+        round_waits.push_back(waits[i] + 1);
+      end
+      commit_fire_round(round_held, round_holds, round_ids, round_pcs, round_waits, {what, ", group 7"});
+      wait_settled(2000, what);
+      check_errors(what);
+      case_label = "";
+    end
+    for (int g = FIRE_GROUP; g <= FIRE_CHECK_GROUP; g++) set_mask(g, nobody);
+  endtask
+
+  task automatic test_commit_fire();
+    int probe_groups[3];
+    int probe_waiters[3];
+    int unsigned pc_probe;
+    int unsigned holds_probe[$];
+
+    // Check the prediction on group 6, then on groups 4 and 0, where no fire may stand in for the commit's own
+    // clear. On group 0 the removed member is lane 1 thread 15.
+    $display("commit_fire: a removed member's release checks the predicted commit edge");
+    probe_groups = '{FIRE_GROUP, 4, 0};
+    probe_waiters = '{1*THREADS + 24, 1*THREADS + 24, 1*THREADS + 15};
+    for (int k = 0; k < 3; k++) begin
+      place('{STEP_ARRIVE_IMM + probe_groups[k], STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_probe, holds_probe);
+      commit_fire_edge_check(probe_groups[k], probe_waiters[k], 2*THREADS + 25, pc_probe);
+      repeat (7) @(negedge ring_clk);
+    end
+
+    // place the programs once for every form
+    for (int k = 0; k < PROGRAMS; k++) begin
+      int steps[$];
+      int unsigned program_holds[$];
+      commit_fire_steps(k, steps);
+      place(steps, fire_pcs[k], program_holds);
+      fire_holds[k] = '{0, 0};
+      foreach (program_holds[i]) fire_holds[k][i] = program_holds[i];
+    end
+
+    // member removed, member added, C one edge after B, and C and D one edge after B in place of A and B
+    commit_fire_form(FORM_REMOVED, 0, FIRE_FIRST_OFFSET, FIRE_LAST_OFFSET);
+    commit_fire_form(FORM_ADDED, 0, FIRE_FIRST_OFFSET, FIRE_LAST_OFFSET);
+    commit_fire_form(FORM_ADDED, 1, -1, 1);
+    commit_fire_form(FORM_REPLACED, 1, -1, 1);
+    check_issue_counts("commit_fire");
+    check_errors("commit_fire");
+  endtask
+
   task automatic test_barrier_loops();
     int unsigned starts[GROUPS][6];
     logic [31:0] words[LANES];
@@ -3952,6 +4360,124 @@
     check_errors("ring reset sweep");
   endtask
 
+  // Ring reset around a read's response. The read's word is sampled at edge r and its response words leave at
+  // r + 5 and r + 6. The node enters reset at the third ring edge after the pin falls, so words can still leave
+  // at the first two, and they must be right.
+  localparam int RESPONSE_EDGE = 5;
+  localparam int RESET_LAST_WORD_EDGE = 2;
+  localparam int RESET_FIRST_EDGE = 1;
+  localparam int RESET_LAST_EDGE = 6;
+
+  // every word at ring_out while the case runs, with the edge at which it left
+  bit response_log_on = 1'b0;
+  logic response_valid[$];
+  logic [31:0] response_words[$];
+  longint response_edges[$];
+
+  always @(negedge ring_clk) begin
+    if (response_log_on && ring_out_valid !== 1'b0) begin
+      response_valid.push_back(ring_out_valid);
+      response_words.push_back(ring_out_data);
+      response_edges.push_back(ring_cycle);
+    end
+  end
+
+  // One read of index, with the pin falling sub_ns after edge r + offset, then a read in the first ring cycle
+  // after the reset. Returns the number of response words that left.
+  task automatic reset_response_try(int unsigned index, bit unmapped, logic [31:0] data, int offset, real sub_ns,
+                                    output int words_out);
+    logic [31:0] expected[2];
+    logic [31:0] value;
+    longint sampled;
+    bit error;
+    bit done;
+    string what;
+
+    expected[0] = {unmapped, 1'b0, 20'b0, index[9:0]};
+    expected[1] = unmapped ? 32'b0 : data;
+    what = $sformatf("ring_reset_response, read of 0x%03x, pin falling %0.1f ns after edge r + %0d", index, sub_ns, offset);
+
+    // send the read word and start the pin's fall from the same negedge
+    @(negedge ring_clk);
+    while (ring_rst_n !== 1'b1 || ring_cycle < ring_rise_cycle + 5 || ring_waiting) @(negedge ring_clk);
+    response_valid.delete();
+    response_words.delete();
+    response_edges.delete();
+    response_log_on = 1'b1;
+    ring_words.delete();
+    ring_word_cycle.delete();
+    ring_dropped = 1'b0;
+    ring_waiting = 1'b1;
+    ring_in_valid = 1'b1;
+    ring_in_data = {1'b0, 21'b0, index[9:0]};
+    sampled = ring_cycle + 1;
+    fork
+      begin
+        @(negedge ring_clk);
+        ring_in_valid = 1'b0;
+        ring_in_data = '0;
+      end
+      begin
+        #(ring_period_ns / 2.0 + offset * ring_period_ns + sub_ns);
+        ring_reset_pulse();
+      end
+    join
+
+    // stop the log where the next access can start, in the first ring cycle that takes words
+    while (ring_cycle < ring_rise_cycle + 4) @(negedge ring_clk);
+    response_log_on = 1'b0;
+    words_out = response_words.size();
+
+    // check every word that left: none after the second edge from the fall, and each right at its edge
+    foreach (response_words[i]) begin
+      longint after;
+      after = response_edges[i] - ring_fall_cycle;
+      if (after > RESET_LAST_WORD_EDGE)
+        fail($sformatf("%s: response word %08x left at ring edge %0d after the fall (r + %0d), later than edge %0d",
+                       what, response_words[i], after, response_edges[i] - sampled, RESET_LAST_WORD_EDGE));
+      if (i > 1 || response_valid[i] !== 1'b1 || response_edges[i] != sampled + RESPONSE_EDGE + i
+          || response_words[i] !== expected[i])
+        fail($sformatf("%s: response word %0d is %08x (valid %b) at edge r + %0d, ring edge %0d after the fall, expected %s",
+                       what, i, response_words[i], response_valid[i], response_edges[i] - sampled, after,
+                       i > 1 ? "none" : $sformatf("%08x at r + %0d", expected[i], RESPONSE_EDGE + i)));
+    end
+
+    // check a read in the first ring cycle that takes words
+    ring_access(1'b0, index, 0, error, value, done);
+    if (!done || error !== unmapped || value !== expected[1])
+      fail($sformatf("%s: read after the reset gave %s, error %0d, data %08x, expected error %0d, data %08x",
+                     what, done ? "a response" : "no response", error, value, unmapped, expected[1]));
+  endtask
+
+  task automatic test_ring_reset_response();
+    logic [31:0] words[LANES];
+    int unsigned indexes[2];
+    real offsets[5];
+    int counts[3];
+
+    $display("ring_reset_response: one-word reads with the ring reset falling around their response");
+    mask_of(words, '{1*THREADS + 3, 1*THREADS + 17, 2*THREADS + 4});
+    write_mask(5, words);
+    ring_expect(4*5 + 1, words[1], "ring_reset_response, GROUP_MASK word 1 of group 5");
+    indexes = '{4*5 + 1, 'h153};
+    offsets = '{0.5, 2.5, 5.0, 7.5, 9.5};
+    foreach (indexes[n]) begin
+      counts = '{0, 0, 0};
+      $display("ring_reset_response: read of 0x%03x, pin falling from edge r + %0d to r + %0d, five points a cycle",
+               indexes[n], RESET_FIRST_EDGE, RESET_LAST_EDGE + 1);
+      for (int offset = RESET_FIRST_EDGE; offset <= RESET_LAST_EDGE; offset++) begin
+        foreach (offsets[k]) begin
+          int words_out;
+          reset_response_try(indexes[n], indexes[n] == 'h153, words[1], offset, offsets[k], words_out);
+          counts[words_out]++;
+        end
+      end
+      $display("  %0d reads with no word out, %0d with word 0 alone, %0d with both", counts[0], counts[1], counts[2]);
+    end
+    set_mask(5, nobody);
+    check_errors("ring_reset_response");
+  endtask
+
   task automatic test_reset_both();
     logic [31:0] value;
 
@@ -4024,6 +4550,7 @@
       "single_thread": test_single_thread();
       "barrier_overlap": test_barrier_overlap();
       "barrier_mask_rewrite": test_barrier_mask_rewrite();
+      "commit_fire": ;
       "barrier_loops": test_barrier_loops();
       "kernel_load": test_kernel_load();
       "ring_access": test_ring_access();
@@ -4032,10 +4559,16 @@
       "relaunch": test_relaunch();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
+      "ring_reset_response": ;
       "reset_both": test_reset_both();
       default: fail({"unknown test ", test_name});
     endcase
 
+    // Phases at the end of a run, which also run alone. Each task has one caller, because the bench's build
+    // copies a task into every place that calls it.
+    if (test_name == "barrier_mask_rewrite" || test_name == "commit_fire") test_commit_fire();
+    if (test_name == "reset_ring" || test_name == "ring_reset_response") test_ring_reset_response();
+
     if (model.note != "") fail(model.note);
     $display("hailar_sched_tb: %s done at cycle %0d, %0d operations checked", test_name, cycle, ops_total);
     $display("BENCH PASS");
