// Hailar-SCHED top-level testbench

`timescale 1ns/1ps

module hailar_sched_tb;

  import hailar_isa_pkg::*;
  import hailar_model_pkg::*;

  typedef logic [31:0] words_t[$];

  // timing of the lane model and the specification's fixed figures
  localparam int RESET_NS = 40;
  localparam int PICK_TO_OP = 4;
  // writeback with the next PC to the next operation, line in the buffer; a miss adds wait and round trip
  localparam int REDIRECT_C = 9;
  localparam int LAUNCH_C = 11;
  localparam int LONE_WAIT = 2;
  // jump's writeback onto bar.arrive to a removed member's next operation, arrival and commit in one cycle
  localparam int COMMIT_MARK = 17;
  localparam int RING_RESPONSE_LIMIT = 8;
  localparam int RING_TIMEOUT = 40;

  // clocks and resets
  real clk_period_ns = 1.176;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  longint ring_fall_cycle = 0;
  longint ring_rise_cycle = 0;
  int nobody[$];

  // kernel load port
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [3:0] axi_awid = '0;
  logic [13:0] axi_awaddr = '0;
  logic [7:0] axi_awlen = '0;
  logic [2:0] axi_awsize = 3'd4;
  logic [1:0] axi_awburst = 2'b01;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [127:0] axi_wdata = '0;
  logic [15:0] axi_wstrb = '1;
  logic axi_wlast = 1'b0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;

  // launch port
  logic launch_valid = 1'b0;
  logic launch_ready;
  logic [1:0] launch_lane = '0;
  logic [4:0] launch_thread = '0;
  logic [11:0] launch_pc = '0;

  // lane links
  logic op_valid [LANES];
  logic [4:0] op_thread [LANES];
  logic [11:0] op_pc [LANES];
  logic [3:0] op_class [LANES];
  logic [2:0] op_funct3 [LANES];
  logic op_alt [LANES];
  logic [4:0] op_rd [LANES];
  logic [4:0] op_rs1 [LANES];
  logic [4:0] op_rs2 [LANES];
  logic [31:0] op_imm [LANES];
  logic credit [LANES];
  logic wb_valid [LANES];
  logic [4:0] wb_thread [LANES];
  logic [4:0] wb_rd [LANES];
  logic wb_pc_valid [LANES];
  logic [11:0] wb_pc [LANES];

  // register ring
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  // scan held off
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  hailar_sched dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_lane(launch_lane),
    .launch_thread(launch_thread),
    .launch_pc(launch_pc),
    .lane0_op_valid(op_valid[0]),
    .lane0_op_thread(op_thread[0]),
    .lane0_op_pc(op_pc[0]),
    .lane0_op_class(op_class[0]),
    .lane0_op_funct3(op_funct3[0]),
    .lane0_op_alt(op_alt[0]),
    .lane0_op_rd(op_rd[0]),
    .lane0_op_rs1(op_rs1[0]),
    .lane0_op_rs2(op_rs2[0]),
    .lane0_op_imm(op_imm[0]),
    .lane0_credit(credit[0]),
    .lane0_wb_valid(wb_valid[0]),
    .lane0_wb_thread(wb_thread[0]),
    .lane0_wb_rd(wb_rd[0]),
    .lane0_wb_pc_valid(wb_pc_valid[0]),
    .lane0_wb_pc(wb_pc[0]),
    .lane1_op_valid(op_valid[1]),
    .lane1_op_thread(op_thread[1]),
    .lane1_op_pc(op_pc[1]),
    .lane1_op_class(op_class[1]),
    .lane1_op_funct3(op_funct3[1]),
    .lane1_op_alt(op_alt[1]),
    .lane1_op_rd(op_rd[1]),
    .lane1_op_rs1(op_rs1[1]),
    .lane1_op_rs2(op_rs2[1]),
    .lane1_op_imm(op_imm[1]),
    .lane1_credit(credit[1]),
    .lane1_wb_valid(wb_valid[1]),
    .lane1_wb_thread(wb_thread[1]),
    .lane1_wb_rd(wb_rd[1]),
    .lane1_wb_pc_valid(wb_pc_valid[1]),
    .lane1_wb_pc(wb_pc[1]),
    .lane2_op_valid(op_valid[2]),
    .lane2_op_thread(op_thread[2]),
    .lane2_op_pc(op_pc[2]),
    .lane2_op_class(op_class[2]),
    .lane2_op_funct3(op_funct3[2]),
    .lane2_op_alt(op_alt[2]),
    .lane2_op_rd(op_rd[2]),
    .lane2_op_rs1(op_rs1[2]),
    .lane2_op_rs2(op_rs2[2]),
    .lane2_op_imm(op_imm[2]),
    .lane2_credit(credit[2]),
    .lane2_wb_valid(wb_valid[2]),
    .lane2_wb_thread(wb_thread[2]),
    .lane2_wb_rd(wb_rd[2]),
    .lane2_wb_pc_valid(wb_pc_valid[2]),
    .lane2_wb_pc(wb_pc[2]),
    .lane3_op_valid(op_valid[3]),
    .lane3_op_thread(op_thread[3]),
    .lane3_op_pc(op_pc[3]),
    .lane3_op_class(op_class[3]),
    .lane3_op_funct3(op_funct3[3]),
    .lane3_op_alt(op_alt[3]),
    .lane3_op_rd(op_rd[3]),
    .lane3_op_rs1(op_rs1[3]),
    .lane3_op_rs2(op_rs2[3]),
    .lane3_op_imm(op_imm[3]),
    .lane3_credit(credit[3]),
    .lane3_wb_valid(wb_valid[3]),
    .lane3_wb_thread(wb_thread[3]),
    .lane3_wb_rd(wb_rd[3]),
    .lane3_wb_pc_valid(wb_pc_valid[3]),
    .lane3_wb_pc(wb_pc[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference model and run state
  hailar_model model;
  string test_name = "workload";
  int unsigned seed = 1;
  longint watchdog_cycles = 200000;
  bit failed = 1'b0;
  bit trace = 1'b0;

  // report a failure and end the run
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // watchdog
  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  // lane model state
  typedef struct {
    int unsigned thread;
    int unsigned rd;
    bit pc_valid;
    int unsigned pc;
    int unsigned op_pc;
    longint due;
    bit held;
  } pending_wb_t;

  typedef struct {
    int unsigned lane;
    int unsigned thread;
    int unsigned pc_word;
  } hold_t;

  pending_wb_t wb_queue[LANES][$];
  longint credit_due[LANES][$];
  longint credit_sampled[LANES][$];
  int unsigned credit_seen[LANES];
  longint ops_since_reset[LANES];
  longint ops_counted[LANES];
  longint ops_total = 0;
  bit credit_hold[LANES];
  bit credit_single[LANES];
  bit wb_hold[LANES];
  bit lane_idle[LANES];
  bit lane_gate[LANES];
  longint lane_gate_from[LANES];
  longint last_op_cycle[LANES];
  int turnaround = 1;
  int wb_min_latency = 1;
  int wb_max_latency = 4;
  hold_t holds[$];
  bit core_live = 1'b0;
  bit bogus_wb_pending[LANES];
  pending_wb_t bogus_wb[LANES];

  // measurements
  bit measure_pick[LANES];
  longint measure_credit_edge[LANES];
  int pick_to_op_worst = 0;
  int pick_to_op_samples = 0;
  longint redirect_sample[LANES*THREADS];
  bit redirect_far[LANES*THREADS];
  bit redirect_near[LANES*THREADS];
  int unsigned far_targets[$];
  int unsigned near_targets[$];
  int redirect_near_samples = 0;
  bit measure_launch = 1'b0;
  bit launch_pending[LANES*THREADS];
  longint launch_edge[LANES*THREADS];
  int launch_excess_worst[LANES];
  int redirect_excess_worst = -1000;
  int redirect_far_samples = 0;
  longint thread_op_cycle[LANES*THREADS];
  int unsigned thread_op_pc[LANES*THREADS];
  longint watch_edge[LANES*THREADS];
  int unsigned watch_pc[LANES*THREADS];

  function automatic bit is_far_target(int unsigned pc_word);
    foreach (far_targets[i]) if (far_targets[i] == pc_word) return 1;
    return 0;
  endfunction

  function automatic bit is_near_target(int unsigned pc_word);
    foreach (near_targets[i]) if (near_targets[i] == pc_word) return 1;
    return 0;
  endfunction

  // lane model reset, as the lanes reset with the core
  function automatic void lanes_reset();
    for (int l = 0; l < LANES; l++) begin
      wb_queue[l].delete();
      credit_due[l].delete();
      credit_sampled[l].delete();
      credit_seen[l] = 0;
      ops_since_reset[l] = 0;
      ops_counted[l] = 0;
      credit_hold[l] = 0;
      credit_single[l] = 0;
      wb_hold[l] = 0;
      lane_idle[l] = 1;
      lane_gate[l] = 0;
      measure_pick[l] = 0;
      bogus_wb_pending[l] = 0;
      credit[l] = 0;
      wb_valid[l] = 0;
      wb_thread[l] = 0;
      wb_rd[l] = 0;
      wb_pc_valid[l] = 0;
      wb_pc[l] = 0;
    end
    holds.delete();
    for (int i = 0; i < LANES*THREADS; i++) begin
      redirect_far[i] = 0;
      redirect_near[i] = 0;
      launch_pending[i] = 0;
      thread_op_cycle[i] = 0;
      watch_edge[i] = 0;
      watch_pc[i] = 'hffff;
    end
  endfunction

  initial begin
    model = new();
    lanes_reset();
    for (int l = 0; l < LANES; l++) last_op_cycle[l] = 0;
  end

  // schedule the writeback of one operation
  function automatic void schedule_wb(int l, writeback_t wb, int unsigned op_pc_word);
    pending_wb_t p;
    p.thread = wb.thread;
    p.rd = wb.rd;
    p.pc_valid = wb.pc_valid;
    p.pc = wb.pc;
    p.op_pc = op_pc_word;
    p.due = cycle + $urandom_range(wb_max_latency, wb_min_latency);
    p.held = 0;
    foreach (holds[i]) begin
      if (holds[i].lane == l && holds[i].thread == wb.thread && holds[i].pc_word == op_pc_word) begin
        p.held = 1;
        holds.delete(i);
        break;
      end
    end
    wb_queue[l].push_back(p);
  endfunction

  // take one operation from the east port
  task automatic take_op(int l);
    writeback_t wb;
    string verdict;
    int unsigned gid;

    if (lane_idle[l]) fail($sformatf("lane %0d: operation (thread %0d pc 0x%03x) with no thread launched", l, op_thread[l], op_pc[l]));
    if (lane_gate[l] && cycle > lane_gate_from[l]) fail($sformatf("lane %0d: operation while the lane is disabled", l));
    if ($isunknown({op_thread[l], op_pc[l], op_class[l], op_funct3[l], op_alt[l], op_rd[l], op_rs1[l], op_rs2[l], op_imm[l]}))
      fail($sformatf("lane %0d: operation fields unknown", l));

    // credits sampled at or before the pick edge
    while (credit_seen[l] < credit_sampled[l].size() && credit_sampled[l][credit_seen[l]] <= cycle - PICK_TO_OP)
      credit_seen[l]++;
    ops_since_reset[l]++;
    if (ops_since_reset[l] - credit_seen[l] > model.CREDITS_START)
      fail($sformatf("lane %0d: operation %0d sent with %0d credits returned, more than 8 outstanding",
                     l, ops_since_reset[l], credit_seen[l]));

    if (trace) $display("  %0d lane %0d op thread %0d pc 0x%04x class %s rd %0d rs1 %0d rs2 %0d imm %08x", cycle, l,
                        op_thread[l], op_pc[l] * 4, class_name(op_class[l]), op_rd[l], op_rs1[l], op_rs2[l], op_imm[l]);
    verdict = model.receive(l, op_thread[l], op_pc[l], op_class[l], op_funct3[l], op_alt[l], op_rd[l],
                            op_rs1[l], op_rs2[l], op_imm[l], cycle, wb);
    if (verdict != "") fail(verdict);

    gid = l * THREADS + op_thread[l];
    if (redirect_far[gid]) begin
      int excess;
      excess = int'(cycle - redirect_sample[gid]) - REDIRECT_C;
      if (excess > redirect_excess_worst) redirect_excess_worst = excess;
      redirect_far_samples++;
      $display("  lane %0d thread %0d: redirect to pc 0x%04x, next operation %0d cycles after the writeback",
               l, op_thread[l], op_pc[l] * 4, cycle - redirect_sample[gid]);
      redirect_far[gid] = 0;
    end
    if (launch_pending[gid]) begin
      int excess;
      excess = int'(cycle - launch_edge[gid]) - LAUNCH_C;
      launch_pending[gid] = 0;
      if (excess < LONE_WAIT + 5)
        fail($sformatf("lane %0d thread %0d: first operation %0d cycles after the launch, expected at least %0d",
                       l, op_thread[l], excess + LAUNCH_C, LAUNCH_C + LONE_WAIT + 5));
      if (excess > launch_excess_worst[l]) launch_excess_worst[l] = excess;
    end
    if (redirect_near[gid]) begin
      redirect_near_samples++;
      if (cycle - redirect_sample[gid] != REDIRECT_C)
        fail($sformatf("lane %0d thread %0d: redirect to pc 0x%04x in the buffer, next operation %0d cycles after the writeback, expected %0d",
                       l, op_thread[l], op_pc[l] * 4, cycle - redirect_sample[gid], REDIRECT_C));
      redirect_near[gid] = 0;
    end
    thread_op_cycle[gid] = cycle;
    thread_op_pc[gid] = op_pc[l];
    if (watch_edge[gid] < 0 && op_pc[l] == watch_pc[gid]) watch_edge[gid] = cycle;

    if (measure_pick[l]) begin
      int delay;
      delay = int'(cycle - measure_credit_edge[l]);
      measure_pick[l] = 0;
      pick_to_op_samples++;
      if (delay > pick_to_op_worst) pick_to_op_worst = delay;
      if (delay != PICK_TO_OP) fail($sformatf("lane %0d: credit sampled at edge %0d, operation left at edge %0d (%0d cycles, expected %0d)",
                                              l, measure_credit_edge[l], cycle, delay, PICK_TO_OP));
    end

    credit_due[l].push_back(cycle + 1 + turnaround);
    if (wb.valid) schedule_wb(l, wb, op_pc[l]);
    ops_counted[l]++;
    ops_total++;
    last_op_cycle[l] = cycle;
  endtask

  // drive one lane's credit and writeback for the next edge
  task automatic lane_drive(int l);
    int pick;

    credit[l] = 0;
    if (credit_single[l] && credit_due[l].size() > 0) begin
      credit[l] = 1;
      void'(credit_due[l].pop_front());
      credit_sampled[l].push_back(cycle + 1);
      credit_single[l] = 0;
      measure_pick[l] = 1;
      measure_credit_edge[l] = cycle + 1;
    end else if (!credit_hold[l] && credit_due[l].size() > 0 && credit_due[l][0] <= cycle) begin
      credit[l] = 1;
      void'(credit_due[l].pop_front());
      credit_sampled[l].push_back(cycle + 1);
    end

    wb_valid[l] = 0;
    wb_thread[l] = 0;
    wb_rd[l] = 0;
    wb_pc_valid[l] = 0;
    wb_pc[l] = 0;
    if (bogus_wb_pending[l]) begin
      wb_valid[l] = 1;
      wb_thread[l] = bogus_wb[l].thread;
      wb_rd[l] = bogus_wb[l].rd;
      bogus_wb_pending[l] = 0;
      return;
    end
    if (wb_hold[l]) return;
    pick = -1;
    for (int i = 0; i < wb_queue[l].size(); i++) begin
      if (!wb_queue[l][i].held && wb_queue[l][i].due <= cycle) begin
        if (pick < 0 || wb_queue[l][i].due < wb_queue[l][pick].due) pick = i;
      end
    end
    if (pick >= 0) begin
      pending_wb_t p;
      int unsigned gid;
      p = wb_queue[l][pick];
      wb_queue[l].delete(pick);
      wb_valid[l] = 1;
      wb_thread[l] = p.thread;
      wb_rd[l] = p.rd;
      wb_pc_valid[l] = p.pc_valid;
      wb_pc[l] = p.pc;
      model.writeback_driven(l, p.thread, p.rd, p.pc_valid, cycle + 1);
      if (trace) $display("  %0d lane %0d writeback thread %0d rd %0d pc_valid %0d pc 0x%04x", cycle, l, p.thread, p.rd, p.pc_valid, p.pc * 4);
      gid = l * THREADS + p.thread;
      if (p.pc_valid && is_far_target(p.pc)) begin
        redirect_far[gid] = 1;
        redirect_sample[gid] = cycle + 1;
      end
      if (p.pc_valid && is_near_target(p.pc)) begin
        redirect_near[gid] = 1;
        redirect_sample[gid] = cycle + 1;
      end
    end
  endtask

  // lane model, once per cycle between edges
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int l = 0; l < LANES; l++) begin
        if (cycle >= rst_fall_cycle + 5 && op_valid[l] !== 1'b0)
          fail($sformatf("lane %0d: op_valid not low during the core reset", l));
      end
      if (cycle >= rst_fall_cycle + 5 && axi_bvalid !== 1'b0) fail("axi_bvalid not low during the core reset");
      if (cycle >= rst_fall_cycle + 5 && axi_awready !== 1'b0) fail("axi_awready not low during the core reset");
      if (cycle >= rst_fall_cycle + 5 && axi_wready !== 1'b0) fail("axi_wready not low during the core reset");
      if (cycle >= rst_fall_cycle + 5 && launch_ready !== 1'b0) fail("launch_ready not low during the core reset");
    end else if (core_live) begin
      for (int l = 0; l < LANES; l++) begin
        if (op_valid[l] === 1'b1) take_op(l);
        else if (op_valid[l] !== 1'b0) fail($sformatf("lane %0d: op_valid unknown", l));
      end
      for (int l = 0; l < LANES; l++) lane_drive(l);
    end
  end

  // hold and release a control transfer's writeback
  task automatic hold_at(int l, int t, int unsigned pc_word);
    hold_t h;
    h.lane = l;
    h.thread = t;
    h.pc_word = pc_word;
    holds.push_back(h);
  endtask

  function automatic bit is_held(int l, int t, int unsigned pc_word);
    for (int i = 0; i < wb_queue[l].size(); i++) begin
      if (wb_queue[l][i].held && wb_queue[l][i].thread == t && wb_queue[l][i].op_pc == pc_word) return 1;
    end
    return 0;
  endfunction

  task automatic wait_held(int l, int t, int unsigned pc_word, int timeout = 2000);
    longint start;
    start = cycle;
    while (!is_held(l, t, pc_word)) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("lane %0d thread %0d never reached pc 0x%04x", l, t, pc_word * 4));
    end
  endtask

  task automatic release_hold(int l, int t, int unsigned pc_word);
    for (int i = 0; i < wb_queue[l].size(); i++) begin
      if (wb_queue[l][i].held && wb_queue[l][i].thread == t && wb_queue[l][i].op_pc == pc_word) begin
        wb_queue[l][i].held = 0;
        wb_queue[l][i].due = cycle;
        return;
      end
    end
    fail($sformatf("no held writeback on lane %0d thread %0d pc 0x%04x", l, t, pc_word * 4));
  endtask

  // first operation of a thread at a pc, from now on
  function automatic void watch(int l, int t, int unsigned pc_word);
    watch_pc[l * THREADS + t] = pc_word;
    watch_edge[l * THREADS + t] = -1;
  endfunction

  task automatic watched_edge(int l, int t, string what, output longint found, input int timeout = 300);
    longint start;
    start = cycle;
    while (watch_edge[l * THREADS + t] < 0) begin
      @(negedge clk);
      if (cycle - start > timeout)
        fail($sformatf("%s: lane %0d thread %0d no operation at pc 0x%04x within %0d cycles",
                       what, l, t, watch_pc[l * THREADS + t] * 4, timeout));
    end
    found = watch_edge[l * THREADS + t];
  endtask

  // drive a held writeback so that it is sampled at the given edge
  task automatic release_at(int l, int t, int unsigned pc_word, longint sampled);
    if (sampled - 1 <= cycle) fail($sformatf("lane %0d thread %0d: release at edge %0d is too late", l, t, sampled));
    for (int i = 0; i < wb_queue[l].size(); i++) begin
      if (wb_queue[l][i].held && wb_queue[l][i].thread == t && wb_queue[l][i].op_pc == pc_word) begin
        wb_queue[l][i].held = 0;
        wb_queue[l][i].due = sampled - 1;
        return;
      end
    end
    fail($sformatf("no held writeback on lane %0d thread %0d pc 0x%04x", l, t, pc_word * 4));
  endtask

  // wait for a thread's operation at a given pc
  task automatic wait_op(int l, int t, int unsigned pc_word, int timeout, string what, longint since = -1);
    longint start;
    int unsigned gid;
    gid = l * THREADS + t;
    start = cycle;
    if (since < 0) since = cycle;
    while (!(thread_op_pc[gid] == pc_word && thread_op_cycle[gid] > since)) begin
      @(negedge clk);
      if (cycle - start > timeout) fail($sformatf("%s: lane %0d thread %0d no operation at pc 0x%04x within %0d cycles",
                                                  what, l, t, pc_word * 4, timeout));
    end
  endtask

  // check that a thread has not reached a pc
  task automatic expect_no_op(int l, int t, int unsigned pc_word, int cycles, string what);
    int unsigned gid;
    longint start;
    gid = l * THREADS + t;
    start = cycle;
    repeat (cycles) begin
      @(negedge clk);
      if (thread_op_pc[gid] == pc_word && thread_op_cycle[gid] > start)
        fail($sformatf("%s: lane %0d thread %0d reached pc 0x%04x", what, l, t, pc_word * 4));
    end
  endtask

  // everything launched has exited and the lanes owe nothing
  function automatic bit lanes_settled();
    for (int l = 0; l < LANES; l++) begin
      if (credit_due[l].size() != 0 || wb_queue[l].size() != 0) return 0;
      for (int t = 0; t < THREADS; t++) begin
        if (model.threads[l*THREADS + t].running && !model.threads[l*THREADS + t].exiting) return 0;
        if (!model.slot_quiet(l, t)) return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_settled(int timeout, string what);
    longint start;
    start = cycle;
    while (!lanes_settled()) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        for (int i = 0; i < LANES*THREADS; i++) begin
          thread_state th;
          th = model.threads[i];
          if (th.running && !th.exiting)
            $display("  lane %0d thread %0d stuck at pc 0x%04x: redirect %0d waiting %0d ops %0d",
                     i / THREADS, i % THREADS, th.pc, th.redirect_pending, th.waiting, th.ops);
        end
        fail($sformatf("%s: threads did not finish within %0d cycles", what, timeout));
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // tell whether now lies close to a rising edge
  function automatic bit near_rising_edge(real period_ns, real first_ns);
    real phase;
    phase = $realtime - first_ns;
    phase = phase - period_ns * $floor(phase / period_ns);
    return phase < 0.05 || phase > period_ns - 0.05;
  endfunction

  // Reset pins and the inputs that the bench clears with them move only away from a rising edge, because the AXI
  // capture flops sit on gated clocks and would race with a change at the edge.
  task automatic off_edges();
    repeat (4) begin
      if (near_rising_edge(clk_period_ns, clk_period_ns / 2.0)
          || near_rising_edge(ring_period_ns, ring_phase_ns + ring_period_ns / 2.0)) #(0.1);
    end
  endtask

  // resets at the specification's minimum length
  task automatic core_reset_pulse(int length_ns = RESET_NS);
    off_edges();
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    core_live = 1'b0;
    axi_abandon();
    lanes_reset();
    model.reset_core();
    #(length_ns);
    off_edges();
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
  endtask

  // bring the core back: lane model live and ports idle
  task automatic core_resume();
    @(negedge clk);
    core_live = 1'b1;
  endtask

  task automatic ring_reset_pulse(int length_ns = RESET_NS);
    off_edges();
    ring_rst_n = 1'b0;
    ring_fall_cycle = ring_cycle;
    ring_abandon();
    #(length_ns);
    off_edges();
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
  endtask

  // wait until the ring takes words again
  task automatic ring_resume();
    while (ring_cycle < ring_rise_cycle + 6) @(negedge ring_clk);
  endtask

  // launch port
  task automatic launch(int l, int t, int unsigned pc_word, bit expect_accept = 1'b1);
    longint start;
    @(negedge clk);
    launch_valid = 1'b1;
    launch_lane = l;
    launch_thread = t;
    launch_pc = pc_word;
    start = cycle;
    while (launch_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 100) fail("launch_ready stays low");
    end
    if (expect_accept) begin
      model.launch(l, t, pc_word, cycle + 1);
      lane_idle[l] = 1'b0;
      if (measure_launch) begin
        launch_pending[l * THREADS + t] = 1'b1;
        launch_edge[l * THREADS + t] = cycle + 1;
      end
    end else begin
      model.expected_errors[ERR_LAUNCH_BUSY] = 1'b1;
    end
    @(negedge clk);
    launch_valid = 1'b0;
  endtask

  // kernel load: AXI master
  typedef struct {
    int unsigned id;
    logic [1:0] resp;
  } b_expect_t;

  b_expect_t b_expect[$];
  int bready_mode = 0;
  int bready_hold = 0;
  int b_wait = 0;
  bit b_pending = 1'b0;
  logic [3:0] b_last_id = '0;
  logic [1:0] b_last_resp = '0;
  longint b_responses = 0;
  bit w_gaps = 1'b0;
  bit axi_abort = 1'b0;

  function automatic void axi_abandon();
    axi_abort = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_wlast = 1'b0;
    axi_bready = 1'b0;
    b_expect.delete();
    b_pending = 1'b0;
  endfunction

  // B channel: bready policy and one response per burst
  always @(negedge clk) begin
    if (rst_n === 1'b1 && core_live) begin
      case (bready_mode)
        0: axi_bready = 1'b1;
        1: axi_bready = $urandom_range(1, 0);
        2: axi_bready = (b_wait >= bready_hold);
        default: axi_bready = 1'b0;
      endcase
      if (axi_bvalid === 1'b1) begin
        if (b_pending && (axi_bid !== b_last_id || axi_bresp !== b_last_resp))
          fail("B response changed before it was taken");
        if (axi_bready) begin
          int found;
          found = -1;
          foreach (b_expect[i]) begin
            if (b_expect[i].id == axi_bid) begin
              found = i;
              break;
            end
          end
          if (found < 0) fail($sformatf("B response id %0d with no burst outstanding", axi_bid));
          if (axi_bresp !== b_expect[found].resp)
            fail($sformatf("B response id %0d: bresp %b, expected %b", axi_bid, axi_bresp, b_expect[found].resp));
          b_expect.delete(found);
          b_responses++;
          b_pending = 1'b0;
          b_wait = 0;
        end else begin
          b_pending = 1'b1;
          b_last_id = axi_bid;
          b_last_resp = axi_bresp;
          b_wait++;
        end
      end else if (axi_bvalid !== 1'b0) begin
        fail("axi_bvalid unknown");
      end else begin
        if (b_pending) fail("axi_bvalid fell before the response was taken");
      end
    end
  end

  // one burst; strobe_bad_beat < 0 writes every beat
  task automatic axi_burst(int unsigned line, logic [127:0] beats[$], int id = 0, int size = 4, int burst = 1,
                           int addr_low = 0, int strobe_bad_beat = -1, bit wait_response = 1'b1);
    bit bad_burst;
    b_expect_t e;
    int count;

    bad_burst = (size != 4) || (burst != 1) || (addr_low != 0);

    // a racing fetch may see either line, so the model takes the new one first
    if (model.racing && !bad_burst) begin
      for (int k = 0; k < beats.size(); k++) if (k != strobe_bad_beat) model.write_line(line + k, beats[k]);
    end
    e.id = id;
    e.resp = (bad_burst || strobe_bad_beat >= 0) ? 2'b10 : 2'b00;
    if (e.resp == 2'b10) model.expected_errors[ERR_AXI_SLVERR] = 1'b1;
    b_expect.push_back(e);
    axi_abort = 1'b0;
    count = beats.size();

    @(negedge clk);
    fork
      begin
        longint start;
        axi_awvalid = 1'b1;
        axi_awid = id;
        axi_awaddr = {line[9:0], addr_low[3:0]};
        axi_awlen = count - 1;
        axi_awsize = size;
        axi_awburst = burst;
        start = cycle;
        while (axi_awready !== 1'b1 && !axi_abort) begin
          @(negedge clk);
          if (cycle - start > 500) fail("axi_awready stays low");
        end
        if (!axi_abort) @(negedge clk);
        axi_awvalid = 1'b0;
      end
      begin
        for (int k = 0; k < count && !axi_abort; k++) begin
          longint start;
          if (w_gaps) begin
            axi_wvalid = 1'b0;
            repeat ($urandom_range(2, 0)) @(negedge clk);
          end
          axi_wvalid = 1'b1;
          axi_wdata = beats[k];
          axi_wstrb = (k == strobe_bad_beat) ? 16'hefff : 16'hffff;
          axi_wlast = (k == count - 1);
          start = cycle;
          while (axi_wready !== 1'b1 && !axi_abort) begin
            @(negedge clk);
            if (cycle - start > 500) fail("axi_wready stays low");
          end
          if (!axi_abort) @(negedge clk);
        end
        axi_wvalid = 1'b0;
        axi_wlast = 1'b0;
      end
    join

    // the store as the bench expects it
    if (!axi_abort && !bad_burst && !model.racing) begin
      for (int k = 0; k < count; k++) begin
        if (k != strobe_bad_beat) model.write_line(line + k, beats[k]);
      end
    end
    if (axi_abort) begin
      for (int k = 0; k < count; k++) model.forget_line(line + k);
    end

    if (wait_response) axi_drain();
  endtask

  task automatic axi_drain();
    longint start;
    start = cycle;
    while (b_expect.size() != 0 && !axi_abort) begin
      @(negedge clk);
      if (cycle - start > 2000) fail("B response missing");
    end
  endtask

  // load a program, whole lines, in bursts of up to 64 lines
  task automatic load_program(int unsigned line, words_t words, int id = 1);
    logic [127:0] beats[$];
    while (words.size() % 4 != 0) words.push_back(asm_nop());
    for (int k = 0; k < words.size() / 4; k++) begin
      beats.push_back({words[4*k+3], words[4*k+2], words[4*k+1], words[4*k]});
      if (beats.size() == 64 || k == words.size() / 4 - 1) begin
        axi_burst(line + k + 1 - beats.size(), beats, id);
        beats.delete();
      end
    end
  endtask

  // register ring host
  logic [31:0] ring_words[$];
  longint ring_word_cycle[$];
  bit ring_waiting = 1'b0;
  bit ring_live = 1'b0;
  bit ring_dropped = 1'b0;
  int ring_latency_worst = 0;

  function automatic void ring_abandon();
    ring_dropped = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_waiting = 1'b0;
    ring_words.delete();
    ring_word_cycle.delete();
  endfunction

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (ring_cycle >= ring_fall_cycle + 4 && ring_out_valid !== 1'b0) fail("ring_out_valid not low during the ring reset");
    end else if (ring_live) begin
      if (ring_out_valid === 1'b1) begin
        if (!ring_waiting) fail($sformatf("ring response word %08x with no request outstanding", ring_out_data));
        ring_words.push_back(ring_out_data);
        ring_word_cycle.push_back(ring_cycle);
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
    end
  end

  // one access; returns 0 when the ring reset dropped it
  task automatic ring_access(bit write, int unsigned index, logic [31:0] data, output bit error,
                             output logic [31:0] read_data, output bit done);
    longint sent;
    logic [31:0] word0;
    done = 1'b0;
    error = 1'b0;
    read_data = '0;
    ring_words.delete();
    ring_word_cycle.delete();

    // wait until the node takes words again
    @(negedge ring_clk);
    while (ring_rst_n !== 1'b1 || ring_cycle < ring_rise_cycle + 5) @(negedge ring_clk);
    ring_dropped = 1'b0;
    ring_waiting = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {write, 21'b0, index[9:0]};
    if (write) begin
      @(negedge ring_clk);
      if (ring_dropped) return;
      ring_in_data = data;
    end
    sent = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (ring_words.size() < 2) begin
      if (ring_dropped) return;
      if (ring_cycle > sent + RING_TIMEOUT) fail($sformatf("ring access to 0x%02x: no response", index));
      @(negedge ring_clk);
    end
    if (ring_dropped) return;
    ring_waiting = 1'b0;

    word0 = ring_words[0];
    if (ring_word_cycle[1] != ring_word_cycle[0] + 1) fail("ring response words not in consecutive cycles");
    if (ring_word_cycle[0] - sent > ring_latency_worst) ring_latency_worst = ring_word_cycle[0] - sent;
    if (ring_word_cycle[0] - sent > RING_RESPONSE_LIMIT)
      fail($sformatf("ring access to 0x%02x: response after %0d ring cycles", index, ring_word_cycle[0] - sent));
    if (word0[30] !== write || word0[29:10] !== 20'b0 || word0[9:0] !== index[9:0])
      fail($sformatf("ring access %s 0x%02x: response word 0 is %08x", write ? "write" : "read", index, word0));
    error = word0[31];
    read_data = ring_words[1];
    if ((write || error) && read_data !== 32'b0)
      fail($sformatf("ring access to 0x%02x: response word 1 is %08x, expected 0", index, read_data));
    if ($isunknown(read_data)) fail($sformatf("ring read of 0x%02x: data unknown", index));
    done = 1'b1;
  endtask

  // read and write that must succeed
  task automatic ring_read(int unsigned index, output logic [31:0] value);
    bit error;
    bit done;
    ring_access(1'b0, index, 0, error, value, done);
    if (!done) fail($sformatf("ring read of 0x%02x dropped", index));
    if (error) fail($sformatf("ring read of 0x%02x answered with an error", index));
  endtask

  task automatic ring_write(int unsigned index, logic [31:0] value);
    bit error;
    bit done;
    logic [31:0] unused;
    ring_access(1'b1, index, value, error, unused, done);
    if (!done) fail($sformatf("ring write of 0x%02x dropped", index));
    if (error) fail($sformatf("ring write of 0x%02x answered with an error", index));
  endtask

  task automatic ring_expect(int unsigned index, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(index, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02x reads %08x, expected %08x", what, index, value, expected));
  endtask

  // four-word mask write; the model takes the commit when word 3 is sent
  task automatic write_mask(int g, logic [31:0] words[LANES]);
    for (int w = 0; w < 3; w++) ring_write(4*g + w, words[w]);
    fork
      ring_write(4*g + 3, words[3]);
      begin
        @(negedge ring_clk);
        model.commit_mask(g, words);
      end
    join
  endtask

  task automatic check_errors(string what);
    logic [31:0] value;
    ring_read('h21, value);
    if (value[4:0] !== model.expected_errors)
      fail($sformatf("%s: error flags %05b, expected %05b", what, value[4:0], model.expected_errors));
    if (value[31:5] !== 0) fail($sformatf("%s: unused error bits set: %08x", what, value));
    if (value[4:0] != 0) ring_write('h21, value);
    model.expected_errors = 0;
  endtask

  // clear and check issue counters against the ops seen
  task automatic check_issue_counts(string what);
    logic [31:0] value;
    for (int l = 0; l < LANES; l++) begin
      ring_read('h30 + l, value);
      if (value !== ops_counted[l][31:0])
        fail($sformatf("%s: lane %0d issue counter %0d, operations seen %0d", what, l, value, ops_counted[l]));
      ring_write('h30 + l, 0);
      ops_counted[l] = 0;
    end
  endtask

  // pick to operation on a credit-starved lane
  task automatic measure_pick_to_op(int l);
    longint start;
    credit_hold[l] = 1'b1;
    start = cycle;
    while (ops_since_reset[l] - credit_sampled[l].size() < model.CREDITS_START) begin
      @(negedge clk);
      if (cycle - start > 500) fail($sformatf("lane %0d: never used up its credits", l));
    end
    repeat (40) @(negedge clk);
    credit_single[l] = 1'b1;
    start = cycle;
    while (credit_single[l] || measure_pick[l]) begin
      @(negedge clk);
      if (cycle - start > 100) fail($sformatf("lane %0d: no operation after a credit on a starved lane", l));
    end
    credit_hold[l] = 1'b0;
  endtask

  // count what a starved lane accepts: must be exactly the 8 credits
  task automatic count_credits(int l, int unsigned pc_word, int t);
    longint taken_before;
    credit_hold[l] = 1'b1;
    taken_before = ops_since_reset[l];
    launch(l, t, pc_word);
    repeat (120) @(negedge clk);
    if (ops_since_reset[l] - taken_before != model.CREDITS_START)
      fail($sformatf("lane %0d: took %0d operations on a starved link, expected 8", l, ops_since_reset[l] - taken_before));
    $display("  lane %0d: 8 credits available when idle", l);
    credit_hold[l] = 1'b0;
  endtask

  // store map, in lines
  localparam int LINE_WORKLOAD = 0;
  localparam int LINE_SINGLE = 64;
  localparam int LINE_STRAIGHT = 128;
  localparam int LINE_BARRIER = 160;
  localparam int LINE_LOOPS = 320;
  localparam int LINE_SCRATCH = 512;
  localparam int LINE_LONG = 768;
  localparam int LINE_NEAR = 544;
  localparam int LINE_BUSY = 552;
  localparam int LINE_CASE = 640;
  localparam int LINE_RACE = 648;
  localparam int LINE_HOME = 672;
  localparam int LINE_EXIT = 551;

  // barrier program steps
  localparam int STEP_WORK = 1;
  localparam int STEP_HOLD = 2;
  localparam int STEP_WAIT = 3;
  localparam int STEP_EXIT = 4;
  localparam int STEP_ARRIVE = 'h100;
  localparam int STEP_ARRIVE_IMM = 'h200;

  // workload: six two-line loops in a row, repeated
  function automatic words_t kernel_workload(int outer, int inner);
    words_t p;
    int blocks;
    blocks = 6;
    p.push_back(asm_addi(11, 0, outer));
    p.push_back(asm_addi(9, 0, 3));
    p.push_back(asm_addi(10, 0, 256));
    p.push_back(asm_addi(12, 0, 0));
    for (int b = 0; b < blocks; b++) begin
      p.push_back(asm_addi(8, 0, inner));
      p.push_back(asm_addi(12, 12, 1));
      p.push_back(asm_addi(13, 13, 1));
      p.push_back(asm_addi(14, 14, 1));
      p.push_back(asm_addi(8, 8, -1));
      p.push_back(asm_add(1, 1, 9));
      p.push_back(asm_xori(2, 2, 'h55));
      p.push_back(asm_slli(3, 3, 1));
      p.push_back(asm_mul(4, 4, 9));
      p.push_back(asm_lw(5, 10, 0));
      p.push_back(asm_sw(9, 10, 4));
      p.push_back(asm_bne(8, 0, -28));
    end
    p.push_back(asm_addi(11, 11, -1));
    p.push_back(asm_bne(11, 0, -(blocks * 12 + 1) * 4));
    p.push_back(asm_exit());
    return p;
  endfunction

  // straight-line independent operations
  function automatic words_t kernel_straight(int count);
    words_t p;
    for (int i = 0; i < count; i++) p.push_back(asm_addi(1 + i % 30, 0, i));
    p.push_back(asm_exit());
    return p;
  endfunction

  // one thread through every class; word offsets are fixed by the far jumps
  function automatic words_t kernel_single(int csr_read = 'hc00);
    words_t p;
    for (int i = 0; i < 204; i++) p.push_back(asm_nop());
    p[0] = asm_addi(1, 0, 5);
    p[1] = asm_addi(2, 1, 7);
    p[2] = asm_add(3, 1, 2);
    p[3] = asm_sub(4, 3, 1);
    p[4] = asm_lui(5, 'h12345000);
    p[5] = asm_auipc(6, 'hfffff000);
    p[6] = asm_sw(3, 0, 16);
    p[7] = asm_lw(7, 0, 16);
    p[8] = asm_sb(1, 0, 20);
    p[9] = asm_lbu(8, 0, 20);
    p[10] = asm_sh(4, 0, 22);
    p[11] = asm_lh(9, 0, 22);
    p[12] = asm_mul(10, 3, 4);
    p[13] = asm_div(11, 10, 0);
    p[14] = asm_rem(12, 10, 4);
    p[15] = asm_mulhu(13, 5, 5);
    p[16] = asm_beq(7, 3, 8);
    p[17] = asm_addi(14, 0, 99);
    p[18] = asm_bne(7, 3, 8);
    p[19] = asm_blt(4, 3, 12);
    p[20] = asm_addi(14, 0, 98);
    p[21] = asm_addi(14, 0, 97);
    p[22] = asm_jal(15, 12);
    p[23] = asm_addi(14, 0, 96);
    p[24] = asm_jal(0, 16);
    p[25] = asm_fence();
    p[26] = asm_ecall();
    p[27] = asm_jalr(0, 15, 0);
    p[28] = asm_ebreak();
    p[29] = asm_csrrs(16, csr_read, 0);
    p[30] = asm_csrrwi(0, 'h340, 5);
    p[31] = 32'h00000000;
    p[32] = 32'hffffffff;
    p[33] = asm_srai(17, 4, 2);
    p[34] = asm_sltu(18, 0, 1);
    p[35] = asm_addi(19, 0, -1);
    p[36] = asm_bgeu(19, 1, (100 - 36) * 4);
    p[37] = asm_addi(14, 0, 95);
    p[40] = asm_mulh(22, 19, 1);
    p[41] = asm_mulhsu(23, 19, 1);
    p[42] = asm_divu(24, 10, 4);
    p[43] = asm_remu(25, 10, 0);
    p[44] = asm_slt(26, 19, 0);
    p[45] = asm_or(27, 26, 25);
    p[46] = asm_and(28, 27, 19);
    p[47] = asm_sra(29, 19, 1);
    p[48] = asm_srl(30, 19, 1);
    p[49] = asm_sll(31, 1, 1);
    p[50] = asm_csrrc(0, 'h340, 1);
    p[51] = asm_jal(0, (200 - 51) * 4);
    p[100] = asm_addi(20, 0, 1);
    p[101] = asm_auipc(21, 0);
    p[102] = asm_jalr(0, 21, (40 - 101) * 4);
    p[200] = asm_addi(27, 0, 2);
    p[201] = asm_csrrwi(5, CSR_EXIT, 0);
    return p;
  endfunction

  // jumps to the next line, which the prefetch has brought in, and within that line, then straight into two more
  function automatic words_t kernel_near();
    words_t p;
    p.push_back(asm_addi(1, 0, 1));
    p.push_back(asm_addi(2, 0, 2));
    p.push_back(asm_addi(3, 0, 3));
    p.push_back(asm_jal(0, 4));
    p.push_back(asm_addi(4, 0, 4));
    p.push_back(asm_jal(0, 8));
    p.push_back(asm_addi(5, 0, 5));
    p.push_back(asm_addi(6, 0, 6));
    for (int i = 0; i < 8; i++) p.push_back(asm_addi(7 + i, 0, 7 + i));
    p.push_back(asm_exit());
    return p;
  endfunction

  // a load into every register, then operations that read none of them
  function automatic words_t kernel_all_busy();
    words_t p;
    for (int r = 1; r < 32; r++) p.push_back(asm_lw(r, 0, 4 * r));

    // register fields that hold immediate bits name every busy register in turn
    for (int r = 1; r < 32; r++) p.push_back(asm_lui(0, r << 15));
    p.push_back(asm_addi(0, 0, 31));
    p.push_back(asm_sw(0, 0, 31));
    p.push_back(asm_fence());
    p.push_back(asm_nop());
    p.push_back(asm_exit());
    return p;
  endfunction

  // barrier program from steps; returns the word offsets of its hold points
  function automatic words_t kernel_steps(int steps[$], output int holds[$]);
    words_t p;
    holds.delete();
    foreach (steps[i]) begin
      case (steps[i])
        STEP_WORK: p.push_back(asm_addi(1, 1, 1));
        STEP_HOLD: begin
          holds.push_back(p.size());
          p.push_back(asm_jal(0, 4));
        end
        STEP_WAIT: p.push_back(asm_wait());
        STEP_EXIT: p.push_back(asm_exit());
        default: begin
          int g;
          g = steps[i] & 7;
          if (steps[i] >= STEP_ARRIVE_IMM) begin
            p.push_back(asm_csrrwi(0, CSR_ARRIVE + g, g));
          end else begin
            p.push_back(asm_addi(5, 0, g));
            p.push_back(asm_csrrw(0, CSR_ARRIVE + g, 5));
          end
        end
      endcase
    end
    return p;
  endfunction

  // barrier loop with the CSR write form chosen by form
  function automatic words_t kernel_loop(int group, int iterations, int form);
    words_t p;
    logic [31:0] arrive;
    case (form % 6)
      0: arrive = asm_csrrw(0, CSR_ARRIVE + group, 5);
      1: arrive = asm_csrrs(0, CSR_ARRIVE + group, 5);
      2: arrive = asm_csrrc(0, CSR_ARRIVE + group, 6);
      3: arrive = asm_csrrwi(0, CSR_ARRIVE + group, 31);
      4: arrive = asm_csrrsi(0, CSR_ARRIVE + group, 0);
      default: arrive = asm_csrrci(0, CSR_ARRIVE + group, 7);
    endcase
    p.push_back(asm_addi(6, 0, iterations));
    p.push_back(asm_addi(5, 0, group));
    p.push_back(asm_addi(1, 1, 1));
    p.push_back(arrive);
    p.push_back(asm_addi(2, 2, 1));
    if (form % 3 == 0) p.push_back(asm_mul(3, 2, 1));
    p.push_back(asm_wait());
    p.push_back(asm_addi(6, 6, -1));
    p.push_back(asm_bne(6, 0, -(p.size() - 2) * 4));
    p.push_back(asm_exit());
    return p;
  endfunction

  // program placement in the barrier area
  int next_line = LINE_BARRIER;

  task automatic place(int steps[$], output int unsigned pc_word, output int unsigned hold_pcs[$]);
    words_t p;
    int holds[$];
    p = kernel_steps(steps, holds);
    pc_word = next_line * 4;
    hold_pcs.delete();
    foreach (holds[i]) hold_pcs.push_back(pc_word + holds[i]);
    load_program(next_line, p);
    next_line += (p.size() + 3) / 4 + 1;
  endtask

  // pc of the operation after a thread's n-th bar.wait
  function automatic int unsigned after_wait(int unsigned pc_word, int n);
    int seen;
    seen = 0;
    for (int unsigned w = pc_word; w < pc_word + 64; w++) begin
      if (model.store_words[w] == asm_wait()) begin
        seen++;
        if (seen == n) return w + 1;
      end
    end
    return 0;
  endfunction

  function automatic void mask_of(output logic [31:0] words[LANES], input int threads_list[$]);
    foreach (words[w]) words[w] = 0;
    foreach (threads_list[i]) words[threads_list[i] / THREADS][threads_list[i] % THREADS] = 1'b1;
  endfunction

  task automatic set_mask(int g, int threads_list[$]);
    logic [31:0] words[LANES];
    mask_of(words, threads_list);
    write_mask(g, words);
  endtask

  // bring up both domains from reset
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rst_fall_cycle = cycle;
    ring_fall_cycle = ring_cycle;
    #(RESET_NS + 1);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rst_rise_cycle = cycle;
    ring_rise_cycle = ring_cycle;
    core_resume();
    ring_resume();
    ring_live = 1'b1;
  endtask

  // figures read back over the ring
  task automatic read_fetch_figures(output int rtt_worst, output int wait_worst, output int lane_sum[LANES]);
    logic [31:0] value;
    rtt_worst = 0;
    wait_worst = 0;
    for (int l = 0; l < LANES; l++) begin
      ring_read('h38 + l, value);
      $display("  lane %0d fetch figures: round trip %0d, wait %0d", l, value[7:0], value[15:8]);
      if (value[31:16] != 0) fail($sformatf("lane %0d fetch figures: upper bits %04x", l, value[31:16]));
      if (value[7:0] > rtt_worst) rtt_worst = value[7:0];
      if (value[15:8] > wait_worst) wait_worst = value[15:8];
      lane_sum[l] = value[7:0] + value[15:8];
      if (value[7:0] != 0 && (value[7:0] < 5 || value[7:0] > 9))
        fail($sformatf("lane %0d: worst fetch round trip %0d, outside 5 to 9", l, value[7:0]));
    end
  endtask

  // one thread per lane through every class, with far redirects measured
  task automatic run_single_threads(int lanes_mask, int csr_read = 'hc00);
    int lane_sum[LANES];
    int rtt;
    int waited;
    int excess[LANES];
    load_program(LINE_SINGLE, kernel_single(csr_read));
    far_targets.delete();
    far_targets.push_back(LINE_SINGLE * 4 + 100);
    far_targets.push_back(LINE_SINGLE * 4 + 200);
    for (int l = 0; l < LANES; l++) begin
      if (lanes_mask[l]) begin
        redirect_excess_worst = -1000;
        redirect_far_samples = 0;
        launch(l, (7 * l + 3) % THREADS, LINE_SINGLE * 4);
        wait_settled(5000, $sformatf("single thread on lane %0d", l));
        if (redirect_far_samples != 2) fail($sformatf("lane %0d: %0d far redirects seen, expected 2", l, redirect_far_samples));
        excess[l] = redirect_excess_worst;
      end
    end
    read_fetch_figures(rtt, waited, lane_sum);
    for (int l = 0; l < LANES; l++) begin
      if (lanes_mask[l] && excess[l] > lane_sum[l])
        fail($sformatf("lane %0d: a far redirect took %0d cycles beyond the fixed %0d, more than the figures' %0d",
                       l, excess[l], REDIRECT_C, lane_sum[l]));
    end
    far_targets.delete();
  endtask

  // each slot alone on its lane: launch timing, issue rate, redirects to lines in the buffer, and a launch behind
  // another slot's demand to the same bank
  task automatic run_lone_threads();
    int unsigned start;
    logic [31:0] value;
    words_t exit_only;
    start = LINE_NEAR * 4;
    load_program(LINE_NEAR, kernel_near());
    exit_only.push_back(asm_exit());
    load_program(LINE_EXIT, exit_only);
    near_targets.delete();
    near_targets.push_back(start + 4);
    near_targets.push_back(start + 7);
    redirect_near_samples = 0;
    model.issue_checked = 0;
    for (int l = 0; l < LANES; l++) ring_write('h38 + l, 0);
    measure_launch = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      for (int l = 0; l < LANES; l++) begin
        launch_excess_worst[l] = -1000;
        hold_at(l, t, start + 3);
        hold_at(l, t, start + 5);
        launch(l, t, start);
        model.pace(l, t, 1'b1);
      end

      // hold each jump long enough for the prefetch to land
      for (int l = 0; l < LANES; l++) wait_held(l, t, start + 3);
      repeat (40) @(negedge clk);
      for (int l = 0; l < LANES; l++) release_hold(l, t, start + 3);
      for (int l = 0; l < LANES; l++) wait_held(l, t, start + 5);
      repeat (20) @(negedge clk);
      for (int l = 0; l < LANES; l++) release_hold(l, t, start + 5);
      wait_settled(2000, $sformatf("lone thread %0d", t));

      // the launch was the only demand and found its bank free, so it waited exactly 2
      for (int l = 0; l < LANES; l++) begin
        ring_read('h38 + l, value);
        if (value[15:8] != LONE_WAIT)
          fail($sformatf("lane %0d thread %0d: wait figure %0d after a lone launch, expected %0d", l, t, value[15:8], LONE_WAIT));
        if (value[7:0] < 5 || value[7:0] > 9)
          fail($sformatf("lane %0d thread %0d: round trip figure %0d after a lone launch", l, t, value[7:0]));
        if (launch_excess_worst[l] > value[7:0] + value[15:8])
          fail($sformatf("lane %0d thread %0d: launch took %0d cycles beyond the fixed %0d, more than the figures' %0d",
                         l, t, launch_excess_worst[l], LAUNCH_C, value[7:0] + value[15:8]));
      end

      // The partner's launch comes two cycles earlier, so its demand leaves when the slot's wait starts and
      // holds the bank for a round trip of at least 5.
      for (int l = 0; l < LANES; l++) begin
        launch(l, (t + 1) % THREADS, LINE_EXIT * 4);
        launch(l, t, LINE_EXIT * 4);
        if (launch_edge[l * THREADS + t] != launch_edge[l * THREADS + (t + 1) % THREADS] + 2)
          fail($sformatf("lane %0d thread %0d: launch not two cycles after its partner's", l, t));
      end
      wait_settled(200, $sformatf("launch of thread %0d behind a partner", t));
      for (int l = 0; l < LANES; l++) begin
        ring_read('h38 + l, value);
        if (value[15:8] < 5)
          fail($sformatf("lane %0d thread %0d: wait figure %0d after a launch behind a demand to its bank, expected at least 5",
                         l, t, value[15:8]));
        ring_write('h38 + l, 0);
      end
    end
    measure_launch = 1'b0;
    if (redirect_near_samples != 2 * LANES * THREADS)
      fail($sformatf("%0d redirects into the buffer measured, expected %0d", redirect_near_samples, 2 * LANES * THREADS));
    if (model.issue_checked != 12 * LANES * THREADS)
      fail($sformatf("%0d operations checked against the issue rate, expected %0d", model.issue_checked, 12 * LANES * THREADS));
    $display("  %0d lone launches, %0d redirects into the buffer and %0d issue intervals checked", LANES * THREADS,
             redirect_near_samples, model.issue_checked);
    near_targets.delete();
  endtask

  // Five threads on each lane leave a barrier in one cycle and run straight code, one of them paced. Its program is
  // the shortest, so no other thread of its lane exits while it runs. Threads are started this way because a thread
  // that waits for its first instruction gets the fetch-buffer read port only in a cycle without a read-ahead, and
  // four threads in straight code read ahead in every cycle.
  task automatic run_shared_lanes();
    words_t paced;
    words_t others;
    int members[$];
    paced = '{asm_arrive(0), asm_wait()};
    others = '{asm_arrive(0), asm_wait()};
    for (int i = 0; i < 16; i++) paced.push_back(asm_addi(1 + i, 0, i));
    for (int i = 0; i < 24; i++) others.push_back(asm_addi(1 + i, 0, i));
    paced.push_back(asm_exit());
    others.push_back(asm_exit());
    load_program(LINE_SCRATCH, paced);
    load_program(LINE_STRAIGHT, others);
    for (int l = 0; l < LANES; l++) begin
      for (int t = 8; t < 13; t++) members.push_back(l * THREADS + t);
    end
    set_mask(0, members);
    model.issue_checked = 0;
    model.issue_shared = 0;
    for (int l = 0; l < LANES; l++) begin
      launch(l, 12, LINE_SCRATCH * 4);
      model.pace(l, 12, 1'b0);
      for (int t = 8; t < 12; t++) launch(l, t, LINE_STRAIGHT * 4);
    end
    wait_settled(2000, "five threads a lane");
    if (model.issue_shared == 0) fail("no paced thread waited for the other threads of its lane");
    $display("  %0d issue intervals checked, %0d longer than 4 while the lane picked others", model.issue_checked,
             model.issue_shared);
    set_mask(0, nobody);
  endtask

  // every slot of every lane must be idle again and take a launch
  task automatic launch_every_slot(int unsigned pc_word, string what);
    for (int t = 0; t < THREADS; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t, pc_word);
    end
    wait_settled(20000, what);
  endtask

  // runs
  task automatic test_workload();
    longint window_start;
    longint ops_start;
    longint window_end;
    real rate;
    int rtt;
    int waited;
    int lane_sum[LANES];

    $display("workload: loading and launching 32 threads");
    load_program(LINE_WORKLOAD, kernel_workload(3, 4));
    for (int t = 0; t < 8; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t * 4 + l, LINE_WORKLOAD * 4);
    end
    repeat (150) @(negedge clk);
    window_start = cycle;
    ops_start = ops_total;
    while (cycle - window_start < 3000) begin
      bit any_exit;
      any_exit = 0;
      for (int i = 0; i < LANES*THREADS; i++) if (model.threads[i].exiting) any_exit = 1;
      if (any_exit) break;
      @(negedge clk);
    end
    window_end = cycle;
    rate = real'(ops_total - ops_start) / real'(window_end - window_start);
    $display("workload: %0d operations in %0d cycles", ops_total - ops_start, window_end - window_start);
    if (window_end - window_start < 1000) fail("workload: measured window shorter than 1000 cycles");

    $display("workload: pick to operation on starved lanes");
    for (int l = 0; l < LANES; l++) measure_pick_to_op(l);
    wait_settled(40000, "workload");

    $display("workload: far redirects, one thread per lane");
    run_single_threads(4'hf, 'h340);
    read_fetch_figures(rtt, waited, lane_sum);

    $display("workload: every slot idle again");
    load_program(LINE_STRAIGHT, kernel_straight(6));
    launch_every_slot(LINE_STRAIGHT * 4, "workload slot sweep");
    check_issue_counts("workload");
    check_errors("workload");

    $display("FIGURE array_ops_per_cycle %0.3f", rate);
    $display("FIGURE fetch_latency_cycles %0d", rtt);
    $display("FIGURE fetch_wait_cycles %0d", waited);
    $display("FIGURE pick_to_op_cycles %0d", pick_to_op_worst);
    $display("FIGURE ring_response_cycles %0d", ring_latency_worst);
    if (rate < 3.5) fail($sformatf("workload: %0.3f operations per cycle, below 3.5", rate));
    if (rtt < 5 || rtt > 9) fail($sformatf("workload: worst fetch round trip %0d", rtt));
    if (pick_to_op_samples < LANES) fail("workload: pick to operation not measured");
  endtask

  task automatic test_single_thread();
    $display("single_thread: one thread per lane, operation by operation");
    run_single_threads(4'hf);
    $display("single_thread: each slot alone, launch, issue rate and redirects to lines in the buffer");
    run_lone_threads();
    $display("single_thread: issue rate of one thread among five on each lane");
    run_shared_lanes();
    check_issue_counts("single_thread");
    check_errors("single_thread");
  endtask

  task automatic test_barrier_overlap();
    int unsigned pc_t;
    int unsigned pc_a;
    int unsigned pc_b;
    int unsigned holds_t[$];
    int unsigned holds_a[$];
    int unsigned holds_b[$];
    int t_id;
    int a_id;
    int b_id;

    t_id = 0 * THREADS + 3;
    a_id = 1 * THREADS + 4;
    b_id = 2 * THREADS + 5;
    set_mask(1, '{t_id, a_id});
    set_mask(2, '{t_id, b_id});

    // late thread: the others arrive first
    $display("barrier_overlap: groups 1 and 2 share a thread, which arrives last");
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 1, STEP_WAIT, STEP_WORK, STEP_HOLD, STEP_ARRIVE_IMM + 2, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_t, holds_t);
    place('{STEP_WORK, STEP_ARRIVE + 1, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    place('{STEP_WORK, STEP_ARRIVE + 2, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_b, holds_b);
    hold_at(0, 3, holds_t[0]);
    hold_at(0, 3, holds_t[1]);
    launch(1, 4, pc_a);
    launch(2, 5, pc_b);
    launch(0, 3, pc_t);
    wait_held(0, 3, holds_t[0]);
    expect_no_op(1, 4, after_wait(pc_a, 1), 100, "group 1 fired without its last member");
    release_hold(0, 3, holds_t[0]);
    wait_op(1, 4, after_wait(pc_a, 1), 60, "group 1 release");
    wait_held(0, 3, holds_t[1]);
    expect_no_op(2, 5, after_wait(pc_b, 1), 150, "one arrival completed two groups");
    release_hold(0, 3, holds_t[1]);
    wait_op(2, 5, after_wait(pc_b, 1), 60, "group 2 release");
    wait_settled(2000, "barrier_overlap, late thread");

    // early thread: it arrives first, the others are late
    $display("barrier_overlap: the shared thread arrives first");
    place('{STEP_WORK, STEP_ARRIVE + 1, STEP_WAIT, STEP_WORK, STEP_HOLD, STEP_ARRIVE + 2, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_t, holds_t);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE_IMM + 1, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    hold_at(0, 3, holds_t[0]);
    hold_at(1, 4, holds_a[0]);
    launch(0, 3, pc_t);
    launch(2, 5, pc_b);
    launch(1, 4, pc_a);
    wait_held(1, 4, holds_a[0]);
    expect_no_op(0, 3, after_wait(pc_t, 1), 100, "group 1 fired without its last member");
    release_hold(1, 4, holds_a[0]);
    wait_op(0, 3, after_wait(pc_t, 1), 60, "group 1 release");
    wait_held(0, 3, holds_t[0]);
    expect_no_op(2, 5, after_wait(pc_b, 1), 150, "one arrival completed two groups");
    release_hold(0, 3, holds_t[0]);
    wait_op(2, 5, after_wait(pc_b, 1), 60, "group 2 release");
    wait_settled(2000, "barrier_overlap, early thread");
    check_errors("overlapping groups");

    // duplicate arrival: ignored, the first one's release still comes
    $display("barrier_overlap: duplicate arrival");
    set_mask(3, '{3*THREADS + 6, 0*THREADS + 7});
    place('{STEP_WORK, STEP_ARRIVE + 3, STEP_ARRIVE_IMM + 3, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 3, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_b, holds_b);
    hold_at(0, 7, holds_b[0]);
    launch(0, 7, pc_b);
    launch(3, 6, pc_a);
    wait_held(0, 7, holds_b[0]);
    expect_no_op(3, 6, after_wait(pc_a, 1), 100, "a duplicate arrival completed a group");
    release_hold(0, 7, holds_b[0]);
    wait_op(3, 6, after_wait(pc_a, 1), 60, "release after a duplicate");
    wait_settled(2000, "duplicate arrival");
    check_errors("duplicate arrival");

    // non-member arrival: released and flagged
    $display("barrier_overlap: arrival by a non-member");
    place('{STEP_WORK, STEP_ARRIVE + 3, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    launch(1, 8, pc_a);
    wait_op(1, 8, after_wait(pc_a, 1), 200, "release of a non-member");
    wait_settled(2000, "non-member arrival");
    check_errors("non-member arrival");

    // release before wait: kept in the flag
    $display("barrier_overlap: release before the wait");
    set_mask(4, '{2*THREADS + 9, 3*THREADS + 10});
    place('{STEP_WORK, STEP_ARRIVE + 4, STEP_HOLD, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 4, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_b, holds_b);
    hold_at(2, 9, holds_a[0]);
    hold_at(3, 10, holds_b[0]);
    launch(2, 9, pc_a);
    launch(3, 10, pc_b);
    wait_held(2, 9, holds_a[0]);
    wait_held(3, 10, holds_b[0]);
    repeat (30) @(negedge clk);
    release_hold(3, 10, holds_b[0]);
    wait_op(3, 10, after_wait(pc_b, 1), 80, "group 4 release");
    repeat (30) @(negedge clk);
    release_hold(2, 9, holds_a[0]);
    wait_op(2, 9, after_wait(pc_a, 1), 40, "wait after an early release");
    wait_settled(2000, "release before wait");
    check_errors("release before wait");
    check_issue_counts("barrier_overlap");
  endtask

  task automatic test_barrier_mask_rewrite();
    int unsigned pc_a;
    int unsigned pc_b;
    int unsigned holds_a[$];
    int unsigned holds_b[$];
    logic [31:0] value;
    logic [31:0] words[LANES];
    longint since;

    // a waiting member is removed: it must be released
    $display("barrier_mask_rewrite: remove a waiting member");
    set_mask(2, '{0*THREADS + 5, 1*THREADS + 9});
    place('{STEP_WORK, STEP_ARRIVE + 2, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 2, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_b, holds_b);
    hold_at(1, 9, holds_b[0]);
    launch(0, 5, pc_a);
    launch(1, 9, pc_b);
    wait_held(1, 9, holds_b[0]);
    expect_no_op(0, 5, after_wait(pc_a, 1), 80, "group 2 fired without its last member");
    since = cycle;
    set_mask(2, '{1*THREADS + 9});
    wait_op(0, 5, after_wait(pc_a, 1), 200, "release of a removed member", since);
    release_hold(1, 9, holds_b[0]);
    wait_op(1, 9, after_wait(pc_b, 1), 60, "group 2 with its remaining member");
    wait_settled(2000, "removed waiting member");
    check_errors("removed waiting member");

    // a half-written mask must not act
    $display("barrier_mask_rewrite: rewrite a mask word by word while a member waits");
    set_mask(3, '{0*THREADS + 1, 1*THREADS + 1});
    place('{STEP_WORK, STEP_ARRIVE_IMM + 3, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 3, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_b, holds_b);
    hold_at(1, 1, holds_b[0]);
    hold_at(2, 1, holds_b[0]);
    launch(0, 1, pc_a);
    launch(1, 1, pc_b);
    launch(2, 1, pc_b);
    wait_held(1, 1, holds_b[0]);
    wait_held(2, 1, holds_b[0]);
    ring_write(4*3 + 0, 32'h2);
    ring_write(4*3 + 1, 32'h0);
    expect_no_op(0, 1, after_wait(pc_a, 1), 100, "a staged mask word took effect");
    ring_write(4*3 + 2, 32'h2);
    ring_expect(4*3 + 1, 32'h2, "staged word read back");
    words = '{32'h2, 32'h0, 32'h2, 32'h0};
    write_mask(3, words);
    for (int w = 0; w < LANES; w++) ring_expect(4*3 + w, words[w], "committed mask");
    expect_no_op(0, 1, after_wait(pc_a, 1), 100, "group 3 fired without its new member");
    since = cycle;
    release_hold(2, 1, holds_b[0]);
    wait_op(0, 1, after_wait(pc_a, 1), 80, "group 3 after the commit", since);
    wait_op(2, 1, after_wait(pc_b, 1), 80, "group 3 after the commit", since);
    release_hold(1, 1, holds_b[0]);
    wait_op(1, 1, after_wait(pc_b, 1), 200, "release of a removed thread's late arrival");
    wait_settled(2000, "staged rewrite");
    check_errors("staged rewrite");

    // commit raced against an arrival, swept across the ring crossing
    $display("barrier_mask_rewrite: commit against an arrival, swept over 24 offsets");
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 5, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    place('{STEP_WORK, STEP_ARRIVE + 5, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_b, holds_b);
    for (int k = 0; k < 48; k += 2) begin
      set_mask(5, '{3*THREADS + 2, 2*THREADS + 3});
      mask_of(words, '{2*THREADS + 3});
      for (int w = 0; w < 3; w++) ring_write(4*5 + w, words[w]);
      hold_at(3, 2, holds_a[0]);
      launch(3, 2, pc_a);
      launch(2, 3, pc_b);
      wait_held(3, 2, holds_a[0]);
      repeat (40) @(negedge clk);
      since = cycle;
      fork
        ring_write(4*5 + 3, words[3]);
        begin
          @(negedge ring_clk);
          model.commit_mask(5, words);
        end
        begin
          repeat (k) @(negedge clk);
          release_hold(3, 2, holds_a[0]);
        end
      join
      wait_op(3, 2, after_wait(pc_a, 1), 200, $sformatf("race offset %0d, arriving thread", k), since);
      wait_op(2, 3, after_wait(pc_b, 1), 200, $sformatf("race offset %0d, remaining member", k), since);
      wait_settled(2000, "commit race");
      ring_read('h21, value);
      if (value[4:0] & ~5'b00001) fail($sformatf("race offset %0d: error flags %05b", k, value[4:0]));
      ring_write('h21, value);
      model.expected_errors = 0;
    end

    overlap_commit_sweep();
    removed_member_cleared();
    commits_of_other_groups();

    // the group works normally afterwards
    set_mask(5, '{3*THREADS + 2, 2*THREADS + 3});
    hold_at(3, 2, holds_a[0]);
    launch(3, 2, pc_a);
    launch(2, 3, pc_b);
    wait_held(3, 2, holds_a[0]);
    expect_no_op(2, 3, after_wait(pc_b, 1), 100, "stale arrival after the race");
    release_hold(3, 2, holds_a[0]);
    wait_settled(2000, "group after the race");
    check_errors("group after the race");
    check_issue_counts("barrier_mask_rewrite");
  endtask

  // Group 0 holds only the arriving thread and group 1 gains it in the commit swept around its arrival.
  // An arrival judged against the old mask is a non-member's, released at once and flagged. One judged
  // against the new mask waits for the other two members, and group 0 must not fire on it. The bench
  // checks these waits itself because the crossing leaves the order of commit and arrival open.
  task automatic overlap_commit_sweep();
    int unsigned pc_a;
    int unsigned holds_a[$];
    int ids[3];
    logic [31:0] words[LANES];
    logic [31:0] value;
    int outcomes[2];
    longint since;

    $display("barrier_mask_rewrite: group 1 gains the arriving thread in a commit swept around its arrival");
    ids = '{0*THREADS + 20, 0*THREADS + 21, 1*THREADS + 22};
    place('{STEP_HOLD, STEP_ARRIVE + 1, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    outcomes = '{0, 0};
    for (int k = 0; k < 48; k += 4) begin
      bit nonmember;
      set_mask(0, '{ids[0]});
      set_mask(1, '{ids[1], ids[2]});
      mask_of(words, '{ids[0], ids[1], ids[2]});
      for (int w = 0; w < 3; w++) ring_write(4*1 + w, words[w]);
      foreach (ids[i]) begin
        hold_at(ids[i] / THREADS, ids[i] % THREADS, holds_a[0]);
        launch(ids[i] / THREADS, ids[i] % THREADS, pc_a);
        model.threads[ids[i]].wait_unchecked = 1'b1;
      end
      foreach (ids[i]) wait_held(ids[i] / THREADS, ids[i] % THREADS, holds_a[0]);
      since = cycle;
      fork
        ring_write(4*1 + 3, words[3]);
        begin
          @(negedge ring_clk);
          model.commit_mask(1, words);
        end
        begin
          repeat (k) @(negedge clk);
          release_hold(ids[0] / THREADS, ids[0] % THREADS, holds_a[0]);
        end
      join
      repeat (100) @(negedge clk);
      ring_read('h21, value);
      nonmember = value[ERR_BAR_NONMEMBER];
      if (value[4:0] & ~5'b00001) fail($sformatf("commit offset %0d: error flags %05b", k, value[4:0]));
      ring_write('h21, value);
      model.expected_errors = 0;
      outcomes[nonmember]++;
      if (nonmember && !(thread_op_pc[ids[0]] == after_wait(pc_a, 1) && thread_op_cycle[ids[0]] > since))
        fail($sformatf("commit offset %0d: a non-member arrival was not released", k));
      if (!nonmember && thread_op_pc[ids[0]] == after_wait(pc_a, 1) && thread_op_cycle[ids[0]] > since)
        fail($sformatf("commit offset %0d: the thread left its wait before groups 0 or 1 could fire", k));

      // the other two members arrive
      since = cycle;
      release_hold(ids[1] / THREADS, ids[1] % THREADS, holds_a[0]);
      release_hold(ids[2] / THREADS, ids[2] % THREADS, holds_a[0]);
      if (nonmember) begin
        expect_no_op(ids[1] / THREADS, ids[1] % THREADS, after_wait(pc_a, 1), 80, "group 1 fired without its new member");
        set_mask(1, '{ids[1], ids[2]});
      end
      for (int i = nonmember; i < 3; i++)
        wait_op(ids[i] / THREADS, ids[i] % THREADS, after_wait(pc_a, 1), 300, $sformatf("commit offset %0d", k), since);
      wait_settled(2000, "commit around an arrival");
      check_errors("commit around an arrival");
    end
    $display("  arrivals judged as a member %0d times, as a non-member %0d times", outcomes[0], outcomes[1]);
    set_mask(0, nobody);
    set_mask(1, nobody);
  endtask

  // A removed member's arrival is cleared, so adding the thread back leaves the group waiting for it.
  task automatic removed_member_cleared();
    int unsigned pc_x;
    int unsigned pc_y;
    int unsigned holds_x[$];
    int unsigned holds_y[$];
    longint since;

    $display("barrier_mask_rewrite: a removed member's arrival is cleared");
    set_mask(4, '{1*THREADS + 23, 2*THREADS + 23});
    place('{STEP_ARRIVE + 4, STEP_WAIT, STEP_WORK, STEP_HOLD, STEP_ARRIVE + 4, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_x, holds_x);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 4, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_y, holds_y);
    hold_at(1, 23, holds_x[0]);
    hold_at(2, 23, holds_y[0]);
    launch(1, 23, pc_x);
    launch(2, 23, pc_y);
    wait_held(2, 23, holds_y[0]);
    repeat (60) @(negedge clk);
    watch(1, 23, after_wait(pc_x, 1));
    set_mask(4, '{2*THREADS + 23});
    watched_edge(1, 23, "release of a removed member", since);
    wait_held(1, 23, holds_x[0]);
    set_mask(4, '{1*THREADS + 23, 2*THREADS + 23});
    release_hold(2, 23, holds_y[0]);
    expect_no_op(2, 23, after_wait(pc_y, 1), 120, "the removed member's old arrival completed the group");
    since = cycle;
    release_hold(1, 23, holds_x[0]);
    wait_op(2, 23, after_wait(pc_y, 1), 60, "group 4 after the member arrived again", since);
    wait_settled(2000, "removed member");
    set_mask(4, nobody);
    check_errors("removed member");
  endtask

  // Arrivals at group 1 in the cycle of a commit of group 5 must be judged against the mask of group 1 alone. Each
  // try takes one slot on all four lanes, because a lane sends one arrival a cycle. The commit also removes a waiting
  // member of group 5, whose next operation tells the commit's cycle. The crossing's delay depends on the phase of
  // clk at the ring edge that starts the write, so each try aims with the delay seen at the nearest phase so far,
  // and a slot whose arrivals missed the commit cycle is tried again.
  task automatic commits_of_other_groups();
    int unsigned pc_a;
    int unsigned pc_x;
    int unsigned holds_a[$];
    int unsigned holds_x[$];
    int ids[$];
    int removed;
    int stays;
    logic [31:0] words[LANES];
    longint since;
    longint base;
    longint seen;
    longint sampled;
    int delay;
    int offset;
    int tries;
    int reached[int];
    real phase;
    real best;
    real seen_phase[$];
    int seen_delay[$];

    $display("barrier_mask_rewrite: arrivals at group 1 in the cycle of a commit of group 5, every slot");
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE_IMM + 1, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_a, holds_a);
    place('{STEP_WORK, STEP_ARRIVE_IMM + 5, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_x, holds_x);
    delay = 50;
    tries = 0;
    for (int t = 0; t < THREADS; t++) begin
      ids.delete();
      for (int l = 0; l < LANES; l++) ids.push_back(l * THREADS + t);
      removed = 3 * THREADS + (t + 16) % THREADS;
      stays = 3 * THREADS + (t + 17) % THREADS;

      // Group 1 holds the arriving slot of every lane. Group 5 holds two threads of lane 3, so its commit
      // needs a new word 3 only, and the removed one waits in it.
      set_mask(1, ids);
      set_mask(5, '{removed, stays});
      mask_of(words, '{stays});
      launch(removed / THREADS, removed % THREADS, pc_x);
      foreach (ids[i]) begin
        hold_at(ids[i] / THREADS, ids[i] % THREADS, holds_a[0]);
        launch(ids[i] / THREADS, ids[i] % THREADS, pc_a);
      end
      foreach (ids[i]) wait_held(ids[i] / THREADS, ids[i] % THREADS, holds_a[0]);
      repeat (30) @(negedge clk);
      watch(removed / THREADS, removed % THREADS, after_wait(pc_x, 1));

      // start at a ring edge and aim with the delay seen nearest its phase
      @(negedge ring_clk);
      base = cycle;
      phase = $realtime - clk_period_ns * $floor($realtime / clk_period_ns);
      foreach (seen_phase[i]) begin
        real distance;
        distance = seen_phase[i] > phase ? seen_phase[i] - phase : phase - seen_phase[i];
        if (distance > clk_period_ns / 2.0) distance = clk_period_ns - distance;
        if (i == 0 || distance < best) begin
          best = distance;
          delay = seen_delay[i];
        end
      end
      sampled = base + delay - COMMIT_MARK;
      since = cycle;
      fork
        ring_write(4*5 + 3, words[3]);
        begin
          @(negedge ring_clk);
          model.commit_mask(5, words);
        end
        begin
          repeat (sampled - base - 3) @(negedge clk);
          foreach (ids[i]) release_at(ids[i] / THREADS, ids[i] % THREADS, holds_a[0], sampled);
        end
      join
      watched_edge(removed / THREADS, removed % THREADS, "release of the member that group 5 lost", seen);
      offset = int'(seen - sampled) - COMMIT_MARK;
      reached[offset]++;
      seen_phase.push_back(phase);
      seen_delay.push_back(int'(seen - base));
      foreach (ids[i]) wait_op(ids[i] / THREADS, ids[i] % THREADS, after_wait(pc_a, 1), 100,
                               $sformatf("group 1 after a commit of group 5, offset %0d", offset), since);
      wait_settled(1000, "commits of another group");

      // try the slot again when its arrivals missed the commit cycle
      tries++;
      if (offset != 0) begin
        if (tries > THREADS + 16) fail($sformatf("commits of another group: %0d tries, slot %0d still missed the commit cycle", tries, t));
        t--;
      end
    end
    $display("  %0d tries: %0d in the commit cycle, %0d a cycle before, %0d a cycle after", tries,
             reached.exists(0) ? reached[0] : 0, reached.exists(1) ? reached[1] : 0, reached.exists(-1) ? reached[-1] : 0);
    check_errors("commits of another group");
    set_mask(1, nobody);
    set_mask(5, nobody);
  endtask

  task automatic test_barrier_loops();
    int unsigned starts[GROUPS][6];
    logic [31:0] words[LANES];
    int line;

    $display("barrier_loops: 128 threads, eight groups across all lanes, every CSR write form");
    line = LINE_LOOPS;
    for (int g = 0; g < GROUPS; g++) begin
      for (int f = 0; f < 6; f++) begin
        words_t p;
        p = kernel_loop(g, 10, f);
        starts[g][f] = line * 4;
        load_program(line, p);
        line += (p.size() + 3) / 4;
      end
      foreach (words[w]) words[w] = 32'h01010101 << g;
      write_mask(g, words);
    end
    load_program(LINE_STRAIGHT, kernel_straight(24));
    for (int t = 0; t < THREADS; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t, starts[t % GROUPS][(t / GROUPS + l) % 6]);
    end
    wait_settled(60000, "barrier loops");
    check_issue_counts("barrier_loops");
    check_errors("barrier_loops");
    for (int l = 0; l < LANES; l++) begin
      count_credits(l, LINE_STRAIGHT * 4, 31);
      wait_settled(2000, "credit count");
    end
    check_issue_counts("barrier_loops credit count");

    $display("barrier_loops: every slot idle again");
    launch_every_slot(LINE_STRAIGHT * 4, "barrier_loops slot sweep");
    check_issue_counts("barrier_loops slot sweep");
    check_errors("barrier_loops slot sweep");
  endtask

  // straight code whose immediates tell the versions apart
  function automatic words_t kernel_version(int version, int lines);
    words_t p;
    for (int i = 0; i < lines * 4 - 1; i++) p.push_back(asm_addi(1 + i % 8, 0, version * 256 + i));
    p.push_back(asm_exit());
    return p;
  endfunction

  function automatic void beats_of(words_t p, output logic [127:0] beats[$]);
    beats.delete();
    for (int k = 0; k < p.size() / 4; k++) beats.push_back({p[4*k+3], p[4*k+2], p[4*k+1], p[4*k]});
  endfunction

  task automatic run_scratch(int lanes_threads);
    for (int i = 0; i < lanes_threads; i++) launch(i % LANES, 16 + i / LANES, LINE_SCRATCH * 4);
    wait_settled(5000, "scratch program");
  endtask

  // bank rotation as seen at the ports
  longint rotation_zero = 0;

  function automatic int phase_at(longint start);
    return int'(((start - rotation_zero) % 5 + 5) % 5);
  endfunction

  // first edge from 'from' on that starts a cycle of the given phase
  function automatic longint next_phase(longint from, int phase);
    longint probe;
    probe = from;
    while (phase_at(probe) != phase) probe++;
    return probe;
  endfunction

  // A thread waits on a jump to a line that is not in its buffer, with the jump's writeback held.
  // A writeback sampled at edge w then loads the demand into the west port register at w + 3.
  task automatic park(int l, int t, int slot, int unsigned target_line, words_t prologue, output int unsigned jump_pc);
    words_t p;
    int unsigned home;
    home = (LINE_HOME + 4 * slot) * 4;
    p = prologue;
    jump_pc = home + p.size();
    p.push_back(asm_jal(0, (int'(target_line * 4) - int'(jump_pc)) * 4));
    load_program(LINE_HOME + 4 * slot, p);
    hold_at(l, t, jump_pc);
    launch(l, t, home);
  endtask

  // two dependent operations and an exit, tagged by line
  function automatic words_t kernel_case_line(int tag);
    words_t p;
    p.push_back(asm_addi(1, 0, tag));
    p.push_back(asm_addi(2, 1, tag));
    p.push_back(asm_exit());
    p.push_back(asm_nop());
    return p;
  endfunction

  // four independent operations whose immediates name the version
  function automatic words_t kernel_race_line(int version);
    words_t p;
    for (int i = 0; i < 4; i++) p.push_back(asm_addi(1 + i, 0, version * 16 + i));
    return p;
  endfunction

  // the phase of the rotation, from one redirect on an idle array
  task automatic calibrate_rotation();
    words_t none;
    int unsigned jump;
    longint sampled;
    longint op;
    longint served;
    int rtt;

    park(1, 24, 0, LINE_CASE + 1, none, jump);
    wait_held(1, 24, jump);
    repeat (40) @(negedge clk);
    sampled = cycle + 4;
    release_at(1, 24, jump, sampled);
    watch(1, 24, (LINE_CASE + 1) * 4);
    watched_edge(1, 24, "rotation probe", op);
    rtt = int'(op - sampled) - 11;
    if (rtt < 5 || rtt > 9) fail($sformatf("rotation probe: redirect to operation %0d cycles, round trip %0d", op - sampled, rtt));

    // bank 1 serves partition 1 in phase 0
    served = sampled + 4 + (rtt - 5);
    rotation_zero = served;
    $display("  rotation probe: round trip %0d, phase 0 at edge %0d, reset released before edge %0d", rtt, served, rst_rise_cycle + 1);
    if (phase_at(rst_rise_cycle + 4) != 0 && phase_at(rst_rise_cycle + 5) != 0)
      fail("rotation probe: phase 0 does not start at edge 4 or 5 after the reset");
    wait_settled(500, "rotation probe");
  endtask

  task automatic xbar_cases();
    words_t none;
    words_t prologue;
    int unsigned jump[4];
    longint request;
    longint op_at[4];
    longint slot_fill;
    logic [31:0] value;
    logic [127:0] beats[$];
    int seen[2];
    int splits;

    load_program(LINE_CASE, kernel_case_line(1));
    load_program(LINE_CASE + 1, kernel_case_line(2));
    load_program(LINE_CASE + 4, kernel_case_line(3));
    calibrate_rotation();

    // the phase-0 reads of lines 0 and 1 both match slots of partition 3, which takes only bank 0's
    $display("kernel_load: two banks could return to one partition in one cycle");
    for (int l = 0; l < LANES; l++) ring_write('h38 + l, 0);
    park(0, 24, 0, LINE_CASE, none, jump[0]);
    park(1, 24, 1, LINE_CASE + 1, none, jump[1]);
    park(3, 24, 2, LINE_CASE + 1, none, jump[2]);
    park(3, 25, 3, LINE_CASE, none, jump[3]);
    wait_held(3, 25, jump[3]);
    repeat (40) @(negedge clk);
    request = next_phase(cycle + 12, 0) - 4;
    release_at(0, 24, jump[0], request - 3);
    release_at(1, 24, jump[1], request - 3);
    release_at(3, 24, jump[2], request - 1);
    release_at(3, 25, jump[3], request);
    watch(0, 24, LINE_CASE * 4);
    watch(1, 24, (LINE_CASE + 1) * 4);
    watch(3, 24, (LINE_CASE + 1) * 4);
    watch(3, 25, LINE_CASE * 4);
    watched_edge(0, 24, "coalesce, partition 0", op_at[0]);
    watched_edge(1, 24, "coalesce, partition 1", op_at[1]);
    watched_edge(3, 25, "coalesce, partition 3 line 0", op_at[3]);
    watched_edge(3, 24, "coalesce, partition 3 line 1", op_at[2]);
    $display("  requests at edge %0d: operations at +%0d, +%0d, partition 3 +%0d (line 0) and +%0d (line 1)",
             request, op_at[0] - request, op_at[1] - request, op_at[3] - request, op_at[2] - request);
    if (op_at[0] != request + 16 || op_at[1] != request + 16)
      fail("coalesce: the phase-0 reads of lines 0 and 1 did not reach partitions 0 and 1 with a round trip of 8");
    if (op_at[3] != request + 16)
      fail("coalesce: partition 3 did not take line 0 from the phase-0 read of bank 0");
    if (op_at[2] != request + 18)
      fail("coalesce: partition 3 did not take line 1 in its own phase, two cycles after the phase-0 reads");
    wait_settled(500, "coalesce into one port");
    for (int l = 0; l < LANES; l++) begin
      ring_read('h38 + l, value);
      if (value[7:0] > 9) fail($sformatf("coalesce: lane %0d round trip figure %0d", l, value[7:0]));
    end

    // the slot fills at the start of a phase-1 cycle, one cycle after its own phase
    $display("kernel_load: worst-case round trip");
    park(0, 26, 4, LINE_CASE + 4, none, jump[0]);
    wait_held(0, 26, jump[0]);
    repeat (40) @(negedge clk);
    ring_write('h38, 0);
    slot_fill = next_phase(cycle + 12, 1);
    release_at(0, 26, jump[0], slot_fill - 4);
    watch(0, 26, (LINE_CASE + 4) * 4);
    watched_edge(0, 26, "worst-case round trip", op_at[0]);
    if (op_at[0] != slot_fill - 4 + 20)
      fail($sformatf("worst-case round trip: operation %0d cycles after the writeback, expected 20", op_at[0] - slot_fill + 4));
    wait_settled(500, "worst-case round trip");
    ring_read('h38, value);
    $display("  lane 0 fetch figures: round trip %0d, wait %0d", value[7:0], value[15:8]);
    if (value[7:0] != 9 || value[15:8] != LONE_WAIT)
      fail($sformatf("worst-case round trip: figures read round trip %0d and wait %0d, expected 9 and %0d", value[7:0], value[15:8], LONE_WAIT));

    // two lines of bank 0, each read in its own partition's phase
    $display("kernel_load: same bank, different line");
    park(0, 27, 5, LINE_CASE + 4, none, jump[0]);
    park(1, 27, 6, LINE_CASE, none, jump[1]);
    wait_held(1, 27, jump[1]);
    repeat (40) @(negedge clk);
    request = cycle + 8;
    release_at(0, 27, jump[0], request - 3);
    release_at(1, 27, jump[1], request - 3);
    watch(0, 27, (LINE_CASE + 4) * 4);
    watch(1, 27, LINE_CASE * 4);
    watched_edge(0, 27, "same bank, partition 0", op_at[0]);
    watched_edge(1, 27, "same bank, partition 1", op_at[1]);
    if (op_at[0] != next_phase(request + 1, 0) + 12 || op_at[1] != next_phase(request + 1, 1) + 12)
      fail($sformatf("same bank: operations %0d and %0d cycles after the requests, expected %0d and %0d",
                     op_at[0] - request, op_at[1] - request, next_phase(request + 1, 0) + 12 - request,
                     next_phase(request + 1, 1) + 12 - request));
    wait_settled(500, "same bank, different line");

    // Partition 3 reads the line in a phase-3 cycle and partition 0 either shares that read or, with its
    // slot filled at the read edge, reads it two cycles later, after the AXI phase between them.
    $display("kernel_load: a line rewritten while two partitions fetch it, with and without coalescing");
    load_race_tail();
    prologue.push_back(asm_addi(6, 0, 3));
    splits = 0;
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = 0; k < 10; k++) begin
        int version;
        version = 2 * (variant * 10 + k) + 1;
        load_program(LINE_RACE, kernel_race_line(version));
        park(3, 20, 7, LINE_RACE, prologue, jump[3]);
        park(0, 20, 8, LINE_RACE, prologue, jump[0]);
        wait_held(0, 20, jump[0]);
        repeat (40) @(negedge clk);
        slot_fill = next_phase(cycle + 20, 3);
        release_at(3, 20, jump[3], slot_fill - 4);
        release_at(0, 20, jump[0], variant == 0 ? slot_fill - 4 : slot_fill - 3);
        watch(3, 20, LINE_RACE * 4);
        watch(0, 20, LINE_RACE * 4);
        model.race_begin();
        beats_of(kernel_race_line(version + 1), beats);
        while (cycle < slot_fill - 12 + k) @(negedge clk);
        axi_burst(LINE_RACE, beats, 13);
        watched_edge(3, 20, "rewrite, partition 3", op_at[3]);
        watched_edge(0, 20, "rewrite, partition 0", op_at[0]);
        wait_settled(1000, "rewrite during a fetch");
        model.racing = 1'b0;
        seen[0] = model.version_seen(3 * THREADS + 20, LINE_RACE);
        seen[1] = model.version_seen(0 * THREADS + 20, LINE_RACE);
        if (op_at[3] != slot_fill + 12)
          fail($sformatf("rewrite: partition 3 operation %0d cycles after its slot filled, expected 12", op_at[3] - slot_fill));
        if (variant == 0 && (op_at[0] != op_at[3] || seen[0] != seen[1]))
          fail($sformatf("rewrite: one read coalesced to two partitions gave versions %0d and %0d at edges %0d and %0d",
                         seen[0], seen[1], op_at[3], op_at[0]));
        if (variant == 1 && op_at[0] != slot_fill + 14)
          fail($sformatf("rewrite: partition 0 operation %0d cycles after the other slot filled, expected 14", op_at[0] - slot_fill));
        if (variant == 1 && seen[0] == 1 && seen[1] == 0)
          fail("rewrite: the later read returned the old line after the earlier read returned the new one");
        if (seen[0] != seen[1]) splits++;
      end
    end
    $display("  %0d of 10 uncoalesced fetches straddled the write", splits);
    check_errors("crossbar cases");
  endtask

  task automatic load_race_tail();
    words_t p;
    p.push_back(asm_addi(6, 6, -1));
    p.push_back(asm_nop());
    p.push_back(asm_nop());
    p.push_back(asm_nop());
    p.push_back(asm_bne(6, 0, -32));
    p.push_back(asm_exit());
    load_program(LINE_RACE + 1, p);
  endtask

  task automatic test_kernel_load();
    logic [127:0] beats[$];
    logic [127:0] part[$];
    words_t p;
    longint responses_before;

    $display("kernel_load: bursts of 1, 3 and 12 lines");
    p = kernel_version(1, 16);
    beats_of(p, beats);
    part = beats[0:0];
    axi_burst(LINE_SCRATCH, part, 1);
    part = beats[1:3];
    axi_burst(LINE_SCRATCH + 1, part, 2);
    w_gaps = 1'b1;
    part = beats[4:15];
    axi_burst(LINE_SCRATCH + 4, part, 3);
    w_gaps = 1'b0;
    run_scratch(4);

    $display("kernel_load: partial strobe on one beat");
    p = kernel_version(2, 16);
    beats_of(p, beats);
    axi_burst(LINE_SCRATCH, beats, 4, 4, 1, 0, 5);
    run_scratch(4);
    check_errors("partial strobe");

    $display("kernel_load: bad size, burst type and alignment write nothing");
    p = kernel_version(3, 16);
    beats_of(p, beats);
    axi_burst(LINE_SCRATCH, beats, 5, 3, 1, 0);
    axi_burst(LINE_SCRATCH, beats, 6, 4, 0, 0);
    axi_burst(LINE_SCRATCH, beats, 7, 4, 2, 0);
    axi_burst(LINE_SCRATCH, beats, 8, 4, 1, 4);
    run_scratch(4);
    check_errors("bad bursts");

    $display("kernel_load: B channel with bready held low, random and high");
    responses_before = b_responses;
    p = kernel_version(4, 16);
    beats_of(p, beats);
    bready_mode = 2;
    bready_hold = 25;
    axi_burst(LINE_SCRATCH, beats, 9);
    bready_mode = 1;
    for (int i = 0; i < 6; i++) begin
      part = beats[i*2 : i*2+1];
      axi_burst(LINE_SCRATCH + i*2, part, 10 + i, 4, 1, 0, -1, 1'b0);
    end
    axi_drain();
    bready_mode = 2;
    bready_hold = 3;
    for (int i = 0; i < 4; i++) begin
      part = beats[i*4 : i*4+3];
      axi_burst(LINE_SCRATCH + i*4, part, 3, 4, 1, 0, (i == 2) ? 1 : -1, 1'b0);
    end
    axi_drain();
    bready_mode = 0;
    if (b_responses - responses_before != 11) fail($sformatf("kernel_load: %0d B responses for 11 bursts", b_responses - responses_before));
    run_scratch(4);
    check_errors("B channel");

    $display("kernel_load: 32 threads fetch the same lines");
    run_scratch(32);

    $display("kernel_load: a write to lines that are being fetched");
    p = kernel_version(5, 16);
    beats_of(p, beats);
    model.race_begin();
    for (int i = 0; i < 8; i++) launch(i % LANES, 16 + i / LANES, LINE_SCRATCH * 4);
    axi_burst(LINE_SCRATCH, beats, 12);
    wait_settled(5000, "write during fetch");
    model.racing = 1'b0;
    run_scratch(4);
    check_errors("write during fetch");

    xbar_cases();
    check_issue_counts("kernel_load");
  endtask

  task automatic test_ring_access();
    logic [31:0] value;
    logic [31:0] words[LANES];
    bit error;
    bit done;
    int unmapped[$];
    longint start;

    $display("ring_access: reset values");
    for (int i = 0; i < 'h20; i++) ring_expect(i, 0, "mask reset value");
    ring_expect('h20, 32'hf, "lane enable reset value");
    ring_expect('h21, 0, "error reset value");
    for (int i = 'h30; i < 'h3c; i++) ring_expect(i, 0, "counter reset value");

    $display("ring_access: unmapped indexes answer with an error");
    unmapped = '{'h22, 'h23, 'h2f, 'h3c, 'h3f, 'h40, 'h100, 'h200, 'h3ff};
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 0, error, value, done);
      if (!done || !error) fail($sformatf("read of unmapped index 0x%03x not answered with an error", unmapped[i]));
      ring_access(1'b1, unmapped[i], 32'hffffffff, error, value, done);
      if (!done || !error) fail($sformatf("write of unmapped index 0x%03x not answered with an error", unmapped[i]));
    end
    for (int i = 0; i < 'h20; i++) ring_expect(i, 0, "mask after unmapped writes");

    $display("ring_access: staged mask words and commits");
    ring_write(4*6 + 0, 32'h11111111);
    ring_write(4*6 + 1, 32'h22222222);
    ring_write(4*6 + 2, 32'h44444444);
    for (int w = 0; w < 4; w++) ring_expect(4*6 + w, 0, "mask before its commit");
    ring_write(4*6 + 3, 32'h88888888);
    model.commit_mask(6, '{32'h11111111, 32'h22222222, 32'h44444444, 32'h88888888});
    ring_expect(4*6 + 0, 32'h11111111, "committed word 0");
    ring_expect(4*6 + 1, 32'h22222222, "committed word 1");
    ring_expect(4*6 + 2, 32'h44444444, "committed word 2");
    ring_expect(4*6 + 3, 32'h88888888, "committed word 3");

    // commit one group and leave its neighbours alone
    words = '{32'h11111111, 32'h0000ffff, 32'h44444444, 32'h88888888};
    write_mask(6, words);
    ring_expect(4*6 + 1, 32'h0000ffff, "single word change");
    ring_expect(4*6 + 0, 32'h11111111, "unchanged word rewritten");
    for (int w = 0; w < LANES; w++) words[w] = 32'h01010101 << w;
    write_mask(5, words);
    ring_expect(4*6 + 0, 32'h11111111, "group 6 word 0 after a commit of group 5");
    ring_expect(4*6 + 1, 32'h0000ffff, "group 6 word 1 after a commit of group 5");
    ring_expect(4*6 + 2, 32'h44444444, "group 6 word 2 after a commit of group 5");
    ring_expect(4*6 + 3, 32'h88888888, "group 6 word 3 after a commit of group 5");
    words = '{32'h11111111, 32'h0000ffff, 32'h00ff0000, 32'h88888888};
    write_mask(6, words);
    ring_expect(4*6 + 2, 32'h00ff0000, "group 6 word 2 rewritten");
    for (int w = 0; w < LANES; w++) ring_expect(4*5 + w, 32'h01010101 << w, "group 5 after a commit of group 6");

    $display("ring_access: every mask word, back to back");
    for (int g = 0; g < GROUPS; g++) begin
      for (int w = 0; w < LANES; w++) words[w] = $urandom();
      write_mask(g, words);
      for (int w = 0; w < LANES; w++) ring_expect(4*g + w, words[w], "mask word");
    end
    for (int g = 0; g < GROUPS; g++) set_mask(g, nobody);
    for (int i = 0; i < 'h20; i++) ring_expect(i, 0, "cleared masks");

    $display("ring_access: lane enable");
    ring_write('h20, 32'hfffffff5);
    ring_expect('h20, 32'h5, "lane enable");
    ring_write('h20, 32'hf);
    load_program(LINE_WORKLOAD, kernel_workload(2, 4));
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t, LINE_WORKLOAD * 4);
    end

    // clear the fetch figures while lines are being filled
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < LANES; l++) ring_write('h38 + l, 0);
    end
    ring_write('h20, 32'hd);
    lane_gate_from[1] = cycle + 8;
    lane_gate[1] = 1'b1;
    repeat (300) @(negedge clk);
    lane_gate[1] = 1'b0;
    start = cycle;
    ring_write('h20, 32'hf);
    wait_op(1, 0, model.threads[1*THREADS].pc / 4, 300, "lane 1 after enable", start);
    wait_settled(20000, "lane enable");
    $display("ring_access: launch into a disabled lane");
    load_program(LINE_STRAIGHT, kernel_straight(24));
    ring_write('h20, 32'h7);
    lane_gate_from[3] = cycle;
    lane_gate[3] = 1'b1;
    launch(3, 12, LINE_STRAIGHT * 4);
    repeat (200) @(negedge clk);
    lane_gate[3] = 1'b0;
    ring_write('h20, 32'hf);
    wait_settled(2000, "launch into a disabled lane");

    $display("ring_access: issue and stall counters");
    check_issue_counts("ring_access");
    ring_write('h36, 0);
    repeat (100) @(negedge clk);
    ring_expect('h36, 0, "stall counter of an idle lane");
    credit_hold[2] = 1'b1;
    launch(2, 20, LINE_STRAIGHT * 4);
    start = cycle;
    repeat (300) @(negedge clk);
    ring_read('h36, value);
    if (value < 200 || value > cycle - start)
      fail($sformatf("lane 2 stall counter %0d after %0d starved cycles", value, cycle - start));
    credit_hold[2] = 1'b0;
    wait_settled(2000, "stall count");
    ring_write('h36, 0);
    ring_expect('h36, 0, "stall counter cleared");
    check_issue_counts("ring_access counters");

    $display("ring_access: fetch figures and error flags");
    ring_read('h38, value);
    if (value[7:0] < 5 || value[7:0] > 9) fail($sformatf("lane 0 fetch round trip figure %0d", value[7:0]));
    ring_write('h38, 0);
    ring_expect('h38, 0, "fetch figures cleared");
    launch(0, 4, LINE_STRAIGHT * 4);
    launch(0, 4, LINE_STRAIGHT * 4, 1'b0);
    wait_settled(2000, "busy launch");
    ring_read('h21, value);
    if (value !== 32'h4) fail($sformatf("error flags %08x after a busy launch", value));
    ring_write('h21, 32'h0);
    ring_expect('h21, 32'h4, "error flag after writing 0");
    ring_write('h21, 32'h4);
    ring_expect('h21, 32'h0, "error flag after writing 1");
    model.expected_errors = 0;
    check_errors("ring_access");
  endtask

  task automatic test_credits_branches();
    int unsigned pc_x;
    words_t p;
    longint deadline;
    longint since;

    turnaround = 2;
    $display("credits_branches: branches and jumps with slow writebacks and starved links, turnaround 2");
    load_program(LINE_SINGLE, kernel_single('h340));
    load_program(LINE_WORKLOAD, kernel_workload(1, 3));
    wb_min_latency = 10;
    wb_max_latency = 60;
    for (int t = 0; t < 6; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t * 5 + l, (t % 2) ? LINE_SINGLE * 4 : LINE_WORKLOAD * 4);
    end
    deadline = cycle + 3000;
    while (cycle < deadline && !lanes_settled()) begin
      for (int l = 0; l < LANES; l++) credit_hold[l] = ($urandom_range(3, 0) == 0);
      repeat ($urandom_range(60, 10)) @(negedge clk);
    end
    for (int l = 0; l < LANES; l++) credit_hold[l] = 1'b0;
    wait_settled(20000, "slow writebacks");
    wb_min_latency = 1;
    wb_max_latency = 4;

    $display("credits_branches: pick to operation on starved lanes");
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t * 8 + 1, LINE_WORKLOAD * 4);
    end
    repeat (100) @(negedge clk);
    for (int l = 0; l < LANES; l++) measure_pick_to_op(l);
    for (int l = 0; l < LANES; l++) measure_pick_to_op(l);
    wait_settled(20000, "pick to operation");
    $display("FIGURE pick_to_op_cycles %0d", pick_to_op_worst);

    $display("credits_branches: every register busy, operations that read none still issue");
    load_program(LINE_BUSY, kernel_all_busy());
    pc_x = LINE_BUSY * 4;
    for (int l = 0; l < LANES; l++) wb_hold[l] = 1'b1;
    since = cycle;
    for (int t = 0; t < THREADS; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t, pc_x);
    end
    for (int t = 0; t < THREADS; t++) begin
      for (int l = 0; l < LANES; l++) wait_op(l, t, pc_x + 65, 3000, "independent operation behind 31 busy registers", since);
    end
    for (int l = 0; l < LANES; l++) wb_hold[l] = 1'b0;
    wait_settled(20000, "busy registers");
    check_issue_counts("busy registers");

    $display("credits_branches: writebacks for registers that are not busy");
    p.delete();
    p.push_back(asm_lw(5, 0, 0));
    p.push_back(asm_addi(6, 5, 1));
    p.push_back(asm_exit());
    load_program(LINE_SCRATCH, p);
    pc_x = LINE_SCRATCH * 4;
    hold_at(0, 2, pc_x);
    launch(0, 2, pc_x);
    wait_held(0, 2, pc_x);
    bogus_wb[0].thread = 2;
    bogus_wb[0].rd = 7;
    bogus_wb_pending[0] = 1'b1;
    repeat (10) @(negedge clk);
    bogus_wb[0].thread = 30;
    bogus_wb[0].rd = 3;
    bogus_wb_pending[0] = 1'b1;
    expect_no_op(0, 2, pc_x + 1, 100, "a writeback for another register cleared a busy bit");
    model.expected_errors[ERR_WB_NOT_BUSY] = 1'b1;
    release_hold(0, 2, pc_x);
    wait_op(0, 2, pc_x + 1, 40, "dependent operation after its writeback");
    wait_settled(2000, "unexpected writebacks");
    check_errors("credits_branches");
    check_issue_counts("credits_branches");
  endtask

  task automatic test_relaunch();
    words_t p;
    int unsigned pc_p;
    int unsigned pc_q;
    int unsigned holds_p[$];
    int unsigned holds_q[$];

    $display("relaunch: exit, reload another kernel over its lines, relaunch");
    p = kernel_version(6, 2);
    load_program(LINE_SCRATCH, p);
    for (int l = 0; l < LANES; l++) launch(l, 5, LINE_SCRATCH * 4);
    wait_settled(2000, "kernel A");
    p = kernel_version(7, 2);
    load_program(LINE_SCRATCH, p);
    for (int l = 0; l < LANES; l++) launch(l, 5, LINE_SCRATCH * 4);
    wait_settled(2000, "kernel B in the same slots");

    $display("relaunch: launch to a running slot");
    place('{STEP_WORK, STEP_HOLD, STEP_WORK, STEP_EXIT}, pc_p, holds_p);
    hold_at(2, 6, holds_p[0]);
    launch(2, 6, pc_p);
    wait_held(2, 6, holds_p[0]);
    launch(2, 6, LINE_SCRATCH * 4, 1'b0);
    repeat (50) @(negedge clk);
    release_hold(2, 6, holds_p[0]);
    wait_settled(2000, "running slot");
    check_errors("launch to a running slot");

    $display("relaunch: a release that reaches an exited thread");
    set_mask(1, '{1*THREADS + 5, 2*THREADS + 5});
    place('{STEP_WORK, STEP_ARRIVE + 1, STEP_EXIT}, pc_p, holds_p);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 1, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_q, holds_q);
    hold_at(2, 5, holds_q[0]);
    launch(1, 5, pc_p);
    launch(2, 5, pc_q);
    wait_held(2, 5, holds_q[0]);
    repeat (60) @(negedge clk);
    launch(1, 5, LINE_SCRATCH * 4, 1'b0);
    release_hold(2, 5, holds_q[0]);
    wait_settled(2000, "producer exit");
    set_mask(2, '{1*THREADS + 5, 3*THREADS + 5});
    place('{STEP_WORK, STEP_ARRIVE + 2, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_p, holds_p);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 2, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_q, holds_q);
    hold_at(3, 5, holds_q[0]);
    launch(1, 5, pc_p);
    launch(3, 5, pc_q);
    wait_held(3, 5, holds_q[0]);
    expect_no_op(1, 5, after_wait(pc_p, 1), 150, "relaunched slot inherited an old release");
    release_hold(3, 5, holds_q[0]);
    wait_op(1, 5, after_wait(pc_p, 1), 60, "relaunched slot release");
    wait_settled(2000, "relaunched slot");

    $display("relaunch: exit with an arrival in a group that never fires");
    set_mask(6, '{0*THREADS + 9, 0*THREADS + 10});
    place('{STEP_WORK, STEP_ARRIVE + 6, STEP_EXIT}, pc_p, holds_p);
    launch(0, 9, pc_p);
    repeat (100) @(negedge clk);
    launch(0, 9, LINE_SCRATCH * 4, 1'b0);
    repeat (20) @(negedge clk);
    set_mask(6, '{0*THREADS + 10});
    repeat (40) @(negedge clk);
    launch(0, 9, LINE_SCRATCH * 4);
    wait_settled(2000, "slot freed by a mask write");
    check_errors("relaunch");

    exit_with_arrival();
    exit_with_prefetch();
    every_slot_barrier();
    check_issue_counts("relaunch");
  endtask

  // The exit is picked while the arrival is still on its way to the barrier unit, and the slot must stay
  // busy until the group fires.
  task automatic exit_with_arrival();
    int unsigned pc_p;
    int unsigned pc_q;
    int unsigned holds_p[$];
    int unsigned holds_q[$];
    longint since;

    $display("relaunch: exit with an arrival in flight");
    set_mask(3, '{2*THREADS + 12, 3*THREADS + 12});
    place('{STEP_WORK, STEP_ARRIVE_IMM + 3, STEP_EXIT}, pc_p, holds_p);
    place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE + 3, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_q, holds_q);
    hold_at(3, 12, holds_q[0]);
    launch(3, 12, pc_q);
    wait_held(3, 12, holds_q[0]);
    watch(2, 12, pc_p);
    launch(2, 12, pc_p);
    while (watch_edge[2*THREADS + 12] < 0) @(negedge clk);
    repeat (40) launch(2, 12, LINE_SCRATCH * 4, 1'b0);
    since = cycle;
    release_hold(3, 12, holds_q[0]);
    wait_op(3, 12, after_wait(pc_q, 1), 60, "group 3 after the exited member's arrival", since);
    repeat (20) @(negedge clk);
    check_errors("exit with an arrival in flight");
    $display("  40 launches refused while the exited thread's arrival was pending");

    // the relaunched slot waits for the group again
    place('{STEP_WORK, STEP_ARRIVE + 3, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_p, holds_p);
    hold_at(3, 12, holds_q[0]);
    launch(3, 12, pc_q);
    launch(2, 12, pc_p);
    wait_held(3, 12, holds_q[0]);
    expect_no_op(2, 12, after_wait(pc_p, 1), 100, "relaunched slot passed its wait early");
    since = cycle;
    release_hold(3, 12, holds_q[0]);
    wait_op(2, 12, after_wait(pc_p, 1), 60, "relaunched slot release", since);
    wait_settled(2000, "exit with an arrival in flight");
    set_mask(3, nobody);
    check_errors("relaunch after an arrival in flight");
  endtask

  // A launch tried in the cycles after the exit is either refused or starts the slot from cleared state.
  // The new kernel starts in the bank of the prefetched line, so a late prefetch taken for the new demand
  // would run the wrong words.
  task automatic exit_with_prefetch();
    words_t p;
    int unsigned start_line;
    int refused;
    int taken;

    $display("relaunch: exit with a prefetch in flight");
    start_line = LINE_SCRATCH;
    p.push_back(asm_addi(1, 0, 1));
    p.push_back(asm_exit());
    p.push_back(asm_nop());
    p.push_back(asm_nop());
    p = {p, kernel_version(10, 1)};
    load_program(start_line, p);
    load_program(start_line + 5, kernel_version(11, 1));
    refused = 0;
    taken = 0;
    for (int k = 0; k < 8; k++) begin
      int unsigned gid;
      gid = 1 * THREADS + 14;
      watch(1, 14, start_line * 4);
      launch(1, 14, start_line * 4);
      while (watch_edge[gid] < 0) @(negedge clk);
      repeat (k) @(negedge clk);
      watch(1, 14, (start_line + 5) * 4);
      launch(1, 14, (start_line + 5) * 4);
      repeat (60) @(negedge clk);
      if (watch_edge[gid] < 0) begin
        model.threads[gid].clear();
        model.expected_errors[ERR_LAUNCH_BUSY] = 1'b1;
        refused++;
      end else begin
        taken++;
      end
      wait_settled(1000, "exit with a prefetch in flight");
    end
    $display("  relaunch tried 0 to 7 cycles after the first operation: %0d refused, %0d taken", refused, taken);
    check_errors("exit with a prefetch in flight");
  endtask

  // Every slot first keeps a release in its flag across exit and relaunch, then waits on each group in
  // turn with all other groups empty.
  task automatic every_slot_barrier();
    int unsigned pc_w;
    int unsigned pc_h;
    int unsigned holds_w[$];
    int unsigned holds_h[$];
    int everyone[$];

    $display("relaunch: a release after exit in every slot, then a wait on each group");
    for (int i = 0; i < LANES*THREADS; i++) everyone.push_back(i);
    for (int g = 0; g < GROUPS; g++) set_mask(g, nobody);
    place('{STEP_WORK, STEP_ARRIVE + 7, STEP_EXIT}, pc_w, holds_w);
    launch_every_slot(pc_w, "arrival at an empty group");
    check_errors("arrival at an empty group");

    for (int g = 0; g < GROUPS; g++) begin
      int holder;
      holder = (g * 37 + 5) % (LANES*THREADS);
      set_mask(g, everyone);
      place('{STEP_WORK, STEP_ARRIVE + g, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_w, holds_w);
      place('{STEP_WORK, STEP_HOLD, STEP_ARRIVE_IMM + g, STEP_WAIT, STEP_WORK, STEP_EXIT}, pc_h, holds_h);
      hold_at(holder / THREADS, holder % THREADS, holds_h[0]);
      for (int t = 0; t < THREADS; t++) begin
        for (int l = 0; l < LANES; l++) launch(l, t, (l * THREADS + t == holder) ? pc_h : pc_w);
      end
      wait_held(holder / THREADS, holder % THREADS, holds_h[0]);
      repeat (150) @(negedge clk);
      release_hold(holder / THREADS, holder % THREADS, holds_h[0]);
      wait_settled(3000, $sformatf("every slot on group %0d", g));
      set_mask(g, nobody);
    end
    check_errors("every slot on each group");
  endtask

  // the edge, counted from the pin's rise, at which a port first accepts
  task automatic first_accepts(string what);
    longint launch_edge;
    longint aw_edge;
    logic [127:0] beats[$];
    words_t p;

    // launch and kernel load presented in the first cycle after the reset ends
    @(negedge clk);
    launch_valid = 1'b1;
    launch_lane = 2;
    launch_thread = 30;
    launch_pc = LINE_STRAIGHT * 4;
    axi_awvalid = 1'b1;
    axi_awid = 2;
    axi_awaddr = {LINE_SCRATCH[9:0] + 10'd100, 4'b0};
    axi_awlen = 0;
    axi_awsize = 4;
    axi_awburst = 1;
    launch_edge = 0;
    aw_edge = 0;
    while (launch_edge == 0 || aw_edge == 0) begin
      if (launch_edge == 0 && launch_ready === 1'b1) begin
        launch_edge = cycle + 1 - rst_rise_cycle;
        model.launch(2, 30, LINE_STRAIGHT * 4, cycle + 1);
        lane_idle[2] = 1'b0;
      end
      if (aw_edge == 0 && axi_awready === 1'b1) aw_edge = cycle + 1 - rst_rise_cycle;
      @(negedge clk);
      if (launch_edge != 0) launch_valid = 1'b0;
      if (aw_edge != 0) axi_awvalid = 1'b0;
      if (cycle - rst_rise_cycle > 50) fail($sformatf("%s: ports not ready after the reset", what));
    end
    if (launch_edge < 5 || launch_edge > 6) fail($sformatf("%s: launch taken at edge %0d after the reset, expected 5 or 6", what, launch_edge));
    if (aw_edge < 5 || aw_edge > 6) fail($sformatf("%s: write address taken at edge %0d after the reset, expected 5 or 6", what, aw_edge));

    // finish the burst that the address began
    p = kernel_straight(3);
    beats_of(p, beats);
    b_expect.push_back('{2, 2'b00});
    axi_wvalid = 1'b1;
    axi_wdata = beats[0];
    axi_wstrb = '1;
    axi_wlast = 1'b1;
    while (axi_wready !== 1'b1) @(negedge clk);
    @(negedge clk);
    axi_wvalid = 1'b0;
    axi_wlast = 1'b0;
    model.write_line(LINE_SCRATCH + 100, beats[0]);
    axi_drain();
  endtask

  // registers after a core reset
  task automatic check_core_reset_values(string what);
    for (int i = 0; i < 'h20; i++) ring_expect(i, 0, {what, ": mask"});
    ring_expect('h20, 32'hf, {what, ": lane enable"});
    ring_expect('h21, 0, {what, ": error flags"});
  endtask

  // traffic on every lane, a long burst and ring reads
  task automatic start_traffic(int threads_per_lane);
    load_program(LINE_WORKLOAD, kernel_workload(3, 4));
    load_program(LINE_STRAIGHT, kernel_straight(24));
    for (int t = 0; t < threads_per_lane; t++) begin
      for (int l = 0; l < LANES; l++) launch(l, t * 3 + l, LINE_WORKLOAD * 4);
    end
  endtask

  task automatic long_burst();
    logic [127:0] beats[$];
    words_t p;
    p = kernel_version(9, 64);
    beats_of(p, beats);
    w_gaps = 1'b1;
    axi_burst(LINE_LONG, beats, 5);
    w_gaps = 1'b0;
  endtask

  task automatic ring_reads(int count);
    logic [31:0] value;
    bit error;
    bit done;
    repeat (count) ring_access(1'b0, 'h20, 0, error, value, done);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit error;
    bit done;
    int span;
    longint start;

    $display("reset_core: core reset in mid-traffic");
    start_traffic(8);
    fork
      long_burst();
      ring_reads(20);
      begin
        repeat (600) @(negedge clk);
        #(0.3);
        core_reset_pulse();
        first_accepts("core reset in mid-traffic");
        core_live = 1'b1;
      end
    join
    check_core_reset_values("after the core reset");
    wait_settled(2000, "after the core reset");
    launch_every_slot(LINE_STRAIGHT * 4, "every slot after the core reset");
    start_traffic(4);
    long_burst();
    wait_settled(30000, "traffic after the core reset");
    check_issue_counts("reset_core");
    check_errors("reset_core");

    // sweep the reset over a ring access
    $display("reset_core: core reset in every cycle of a ring access");
    ring_write('h20, 32'h5);
    start = cycle;
    ring_read('h20, value);
    span = int'(cycle - start) + 10;
    for (int k = 0; k < span; k++) begin
      bit write;
      bit late_write;
      write = k % 2;
      ring_write('h20, 32'h5);
      fork
        ring_access(write, 'h20, 32'h3, error, value, done);
        begin
          repeat (k) @(negedge clk);
          core_reset_pulse();
        end
      join
      if (!done) fail($sformatf("reset offset %0d: access not answered", k));
      if (!write && !error && value !== 32'h5 && value !== 32'hf)
        fail($sformatf("reset offset %0d: read gave %08x", k, value));
      // a write answered normally may have landed after the reset; one answered with an error changed nothing
      late_write = write && !error;

      // an access in the first ring cycle after the reset ends
      ring_access(1'b0, 'h20, 0, error, value, done);
      if (!done) fail($sformatf("reset offset %0d: access after the reset not answered", k));
      if (!error && value !== 32'hf && !(late_write && value === 32'h3))
        fail($sformatf("reset offset %0d: read after the reset gave %08x", k, value));
      core_live = 1'b1;
      repeat (10) @(negedge clk);
      ring_read('h20, value);
      if (value !== 32'hf && !(late_write && value === 32'h3))
        fail($sformatf("reset offset %0d: lane enable %08x after the reset", k, value));
    end
    ring_write('h20, 32'hf);
    check_core_reset_values("after the sweep");
    launch(0, 0, LINE_STRAIGHT * 4);
    wait_settled(2000, "after the sweep");
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    logic [31:0] old_words[LANES];
    logic [31:0] new_words[LANES];
    bit error;
    bit done;
    int span;
    longint start;

    $display("reset_ring: ring reset in mid-traffic, the core keeps running");
    set_mask(1, '{5, 70});
    start_traffic(8);
    fork
      long_burst();
      begin
        ring_reads(4);
        repeat (3) @(negedge clk);
        ring_reset_pulse();
        // a word before the ring is out of reset is ignored
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, 21'b0, 10'h20};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        repeat (20) @(negedge ring_clk);
        // an access whose word is sampled at the sixth edge
        while (ring_cycle < ring_rise_cycle + 5) @(negedge ring_clk);
        ring_expect('h20, 32'hf, "first access after the ring reset");
        ring_expect(4*1 + 0, 32'h20, "mask kept through the ring reset");
        ring_expect(4*1 + 2, 32'h40, "mask kept through the ring reset");
      end
    join
    wait_settled(30000, "traffic through the ring reset");
    check_issue_counts("reset_ring");
    check_errors("reset_ring");

    $display("reset_ring: ring reset in every cycle of a write");
    old_words = '{32'h0000000f, 32'h000000f0, 32'h00000f00, 32'h0000f000};
    new_words = '{32'h0f000000, 32'hf0000000, 32'h00f00000, 32'h000f0000};
    start = cycle;
    ring_read('h20, value);
    span = int'(cycle - start) + 20;
    for (int k = 0; k < span; k += 2) begin
      bit whole_new;
      write_mask(7, old_words);
      for (int w = 0; w < 3; w++) ring_write(4*7 + w, new_words[w]);
      fork
        ring_access(1'b1, 4*7 + 3, new_words[3], error, value, done);
        begin
          @(negedge ring_clk);
          repeat (k) @(negedge clk);
          ring_reset_pulse();
        end
      join
      ring_resume();
      ring_read(4*7 + 3, value);
      whole_new = (value === new_words[3]);
      if (!whole_new && value !== old_words[3]) fail($sformatf("ring reset offset %0d: word 3 reads %08x", k, value));
      for (int w = 0; w < 3; w++) ring_expect(4*7 + w, whole_new ? new_words[w] : old_words[w],
                                              $sformatf("ring reset offset %0d: mask applied in part", k));
      if (done && !whole_new) fail($sformatf("ring reset offset %0d: write answered but not applied", k));
      model.commit_mask(7, whole_new ? new_words : old_words);
    end
    set_mask(7, nobody);
    check_errors("ring reset sweep");
  endtask

  task automatic test_reset_both();
    logic [31:0] value;

    for (int trial = 0; trial < 3; trial++) begin
      $display("reset_both: random traffic, then both resets (%s)", trial == 0 ? "together" : (trial == 1 ? "core first" : "ring first"));
      start_traffic(2 + $urandom_range(6, 0));
      fork
        long_burst();
        ring_reads(10);
        begin
          repeat ($urandom_range(900, 100)) @(negedge clk);
          #($urandom_range(1000, 0) / 1000.0);
          fork
            begin
              if (trial == 2) #15;
              core_reset_pulse();
            end
            begin
              if (trial == 1) #15;
              ring_reset_pulse();
            end
          join
          core_live = 1'b1;
        end
      join
      ring_resume();
      check_core_reset_values("after both resets");
      for (int i = 'h30; i < 'h3c; i++) ring_expect(i, 0, "counter after both resets");
      launch_every_slot(LINE_STRAIGHT * 4, "every slot after both resets");
      start_traffic(4);
      wait_settled(30000, "traffic after both resets");
      check_issue_counts("reset_both");
      check_errors("reset_both");
    end
  endtask

  // random inputs before the first reset, so the design starts from an arbitrary state
  task automatic scramble_inputs(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      axi_bready = $urandom();
      launch_valid = $urandom();
      launch_lane = $urandom();
      launch_thread = $urandom();
      launch_pc = $urandom();
    end
    axi_abandon();
    launch_valid = 1'b0;
    ring_in_valid = 1'b0;
    lanes_reset();
  endtask

  // run selection
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("hailar_sched_tb: test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);

    if (test_name == "reset_both") begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      scramble_inputs(60);
    end
    start_up();

    case (test_name)
      "workload": test_workload();
      "single_thread": test_single_thread();
      "barrier_overlap": test_barrier_overlap();
      "barrier_mask_rewrite": test_barrier_mask_rewrite();
      "barrier_loops": test_barrier_loops();
      "kernel_load": test_kernel_load();
      "ring_access": test_ring_access();
      "credits_branches": test_credits_branches();
      "relaunch": test_relaunch();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail({"unknown test ", test_name});
    endcase

    if (model.note != "") fail(model.note);
    $display("hailar_sched_tb: %s done at cycle %0d, %0d operations checked", test_name, cycle, ops_total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
