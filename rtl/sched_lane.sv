// Scheduler lane partition

module sched_lane
  import hailar_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // scan
  input  logic                    scan_en,
  // The scan inputs are connected when the chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_LANE-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_LANE-1:0]    scan_out,

  // configuration and launch
  input  logic                    cfg_enable,
  input  logic                    launch_valid,
  input  logic [TID_W-1:0]        launch_thread,
  input  logic [PC_W-1:0]         launch_pc,

  // crossbar port
  output logic                    fetch_req_valid,
  output logic [LINE_ADDR_W-1:0]  fetch_req_line,
  input  logic                    fetch_rsp_valid,
  input  logic [1:0]              fetch_rsp_bank,
  input  logic [LINE_W-1:0]       fetch_rsp_data,

  // barrier
  output logic                    bar_arrive_valid,
  output logic [TID_W-1:0]        bar_arrive_thread,
  output logic [2:0]              bar_arrive_group,
  input  logic [THREADS-1:0]      bar_release,

  // lane link
  output logic                    op_valid,
  output logic [TID_W-1:0]        op_thread,
  output logic [PC_W-1:0]         op_pc,
  output logic [3:0]              op_class,
  output logic [2:0]              op_funct3,
  output logic                    op_alt,
  output logic [4:0]              op_rd,
  output logic [4:0]              op_rs1,
  output logic [4:0]              op_rs2,
  output logic [31:0]             op_imm,
  input  logic                    credit,
  input  logic                    wb_valid,
  input  logic [TID_W-1:0]        wb_thread,
  input  logic [4:0]              wb_rd,
  input  logic                    wb_pc_valid,
  input  logic [PC_W-1:0]         wb_pc,

  // statistics
  output logic                    stat_issue,
  output logic                    stat_stall,
  output logic [7:0]              stat_fetch_rtt_max,
  output logic [7:0]              stat_fetch_wait_max,
  output logic [1:0]              stat_error,
  input  logic                    stat_clear
);

  logic                                 reset_n;
  logic                                 enable_q;
  logic                                 launch_valid_q;
  logic [TID_W-1:0]                     launch_thread_q;
  logic [PC_W-1:0]                      launch_pc_q;
  logic                                 rsp_valid_q;
  logic [1:0]                           rsp_bank_q;
  logic [LINE_W-1:0]                    rsp_data_q;
  logic [THREADS-1:0]                   release_q;
  logic                                 wb_valid_q;
  logic [TID_W-1:0]                     wb_thread_q;
  logic [4:0]                           wb_rd_q;
  logic                                 wb_pc_valid_q;
  logic [PC_W-1:0]                      wb_pc_q;

  logic [THREADS-1:0]                   grant;
  logic                                 pick_east;
  logic                                 stall;
  logic                                 pick_valid;
  logic [THREADS-1:0]                   pick_onehot;
  logic [TID_W-1:0]                     pick_thread;
  logic [31:0]                          pick_instr;
  logic                                 pick_local;
  logic                                 pick_control;
  logic [PC_W-1:0]                      pick_pc;
  logic                                 credit_ok;
  logic                                 ahead_valid;
  logic                                 ahead_slot;
  logic [1:0]                           ahead_word;
  logic [THREADS-1:0]                   run;
  logic [THREADS-1:0]                   present;
  logic [THREADS-1:0]                   local_op;
  logic [THREADS-1:0]                   writes_rd;
  logic [THREADS-1:0][4:0]              rd;
  logic [THREADS-1:0][31:1]             need;
  logic [THREADS-1:0]                   conflict;
  logic [THREADS-1:0][PC_W-1:0]         pc;
  logic [THREADS-1:0][1:0]              pc_word;
  logic [THREADS-1:0][LINE_ADDR_W-1:0]  pc_line;
  logic [THREADS-1:0]                   cur_slot;
  logic [THREADS-1:0]                   want_demand;
  logic [THREADS-1:0]                   want_prefetch;
  logic [THREADS-1:0]                   request_grant;
  logic                                 request_prefetch;
  logic [LINE_ADDR_W-1:0]               request_line;
  logic                                 fill_valid;
  logic [TID_W-1:0]                     fill_thread;
  logic                                 fill_slot;
  logic                                 read_enable;
  logic [5:0]                           read_address;
  logic [LINE_W-1:0]                    read_data;
  logic                                 launch_busy;
  logic                                 wb_not_busy;
  logic                                 rtt_valid;
  logic [7:0]                           rtt_cycles;
  logic                                 wait_valid;
  logic [7:0]                           wait_cycles;

  // scan outputs until the chains are stitched
  assign scan_out = '0;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // west and east input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      release_q <= '0;
      wb_valid_q <= 1'b0;
    end else begin
      launch_valid_q <= launch_valid;
      rsp_valid_q <= fetch_rsp_valid;
      release_q <= bar_release;
      wb_valid_q <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= cfg_enable;
    launch_thread_q <= launch_thread;
    launch_pc_q <= launch_pc;
    rsp_bank_q <= fetch_rsp_bank;
    rsp_data_q <= fetch_rsp_data;
    wb_thread_q <= wb_thread;
    wb_rd_q <= wb_rd;
    wb_pc_valid_q <= wb_pc_valid;
    wb_pc_q <= wb_pc;
  end

  // ready picker
  lane_picker u_picker (
    .clk(clk),
    .reset_n(reset_n),
    .enable(enable_q),
    .credit_ok(credit_ok),
    .run(run),
    .present(present),
    .local_op(local_op),
    .conflict(conflict),
    .grant(grant),
    .pick_east(pick_east),
    .stall(stall),
    .pick_valid_q(pick_valid),
    .pick_onehot_q(pick_onehot),
    .pick_thread_q(pick_thread)
  );

  lane_link u_link (
    .clk(clk),
    .reset_n(reset_n),
    .credit(credit),
    .pick_east(pick_east),
    .credit_ok(credit_ok)
  );

  lane_scoreboard u_scoreboard (
    .clk(clk),
    .reset_n(reset_n),
    .grant(grant),
    .writes_rd(writes_rd),
    .rd(rd),
    .wb_valid(wb_valid_q),
    .wb_thread(wb_thread_q),
    .wb_rd(wb_rd_q),
    .wb_not_busy(wb_not_busy),
    .need(need),
    .conflict(conflict)
  );

  // thread table and line slots
  lane_thread_table u_thread_table (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .launch_valid(launch_valid_q),
    .launch_thread(launch_thread_q),
    .launch_pc(launch_pc_q),
    .launch_busy(launch_busy),
    .pick_valid(pick_valid),
    .pick_onehot(pick_onehot),
    .pick_thread(pick_thread),
    .pick_local(pick_local),
    .pick_control(pick_control),
    .pick_csr(pick_instr[23:20]),
    .pick_pc(pick_pc),
    .ahead_valid(ahead_valid),
    .ahead_slot(ahead_slot),
    .ahead_word(ahead_word),
    .wb_valid(wb_valid_q),
    .wb_pc_valid(wb_pc_valid_q),
    .wb_thread(wb_thread_q),
    .wb_pc(wb_pc_q),
    .release_pulse(release_q),
    .bar_arrive_valid(bar_arrive_valid),
    .bar_arrive_thread(bar_arrive_thread),
    .bar_arrive_group(bar_arrive_group),
    .want_demand(want_demand),
    .want_prefetch(want_prefetch),
    .pc(pc),
    .cur_slot(cur_slot),
    .request_grant(request_grant),
    .request_prefetch(request_prefetch),
    .request_line(request_line),
    .fill_valid(fill_valid),
    .fill_thread(fill_thread),
    .fill_slot(fill_slot),
    .conflict(conflict),
    .run(run)
  );

  for (genvar t = 0; t < THREADS; t++) begin : g_pc
    assign pc_word[t] = pc[t][1:0];
    assign pc_line[t] = pc[t][PC_W-1:2];
  end

  lane_fetch_control u_fetch_control (
    .clk(clk),
    .reset_n(reset_n),
    .want_demand(want_demand),
    .want_prefetch(want_prefetch),
    .line(pc_line),
    .cur_slot(cur_slot),
    .pick_onehot(pick_onehot),
    .request_grant(request_grant),
    .request_prefetch(request_prefetch),
    .request_line(request_line),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_line(fetch_req_line),
    .rsp_valid(rsp_valid_q),
    .rsp_bank(rsp_bank_q),
    .fill_valid(fill_valid),
    .fill_thread(fill_thread),
    .fill_slot(fill_slot),
    .rtt_valid(rtt_valid),
    .rtt_cycles(rtt_cycles),
    .wait_valid(wait_valid),
    .wait_cycles(wait_cycles)
  );

  // fetch buffer and instruction registers
  fetch_buffer u_fetch_buffer (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(fill_valid),
    .write_address({fill_thread, fill_slot}),
    .write_data(rsp_data_q)
  );

  lane_instruction_buffer u_instruction_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .grant(grant),
    .pick_onehot(pick_onehot),
    .pick_thread(pick_thread),
    .pick_instr(pick_instr),
    .pick_local(pick_local),
    .pick_control(pick_control),
    .ahead_valid(ahead_valid),
    .ahead_slot(ahead_slot),
    .ahead_word(ahead_word),
    .run(run),
    .cur_slot(cur_slot),
    .pc_word(pc_word),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .present(present),
    .local_op(local_op),
    .writes_rd(writes_rd),
    .rd(rd),
    .need(need)
  );

  // decode and east port
  lane_decoder u_decoder (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .pick_valid(pick_valid),
    .pick_local(pick_local),
    .pick_instr(pick_instr),
    .pick_pc(pick_pc),
    .pick_thread(pick_thread),
    .op_valid(op_valid),
    .op_thread(op_thread),
    .op_pc(op_pc),
    .op_class(op_class),
    .op_funct3(op_funct3),
    .op_alt(op_alt),
    .op_rd(op_rd),
    .op_rs1(op_rs1),
    .op_rs2(op_rs2),
    .op_imm(op_imm)
  );

  lane_stats u_stats (
    .clk(clk),
    .reset_n(reset_n),
    .op_valid(op_valid),
    .stall(stall),
    .launch_busy(launch_busy),
    .wb_not_busy(wb_not_busy),
    .rtt_valid(rtt_valid),
    .rtt_cycles(rtt_cycles),
    .wait_valid(wait_valid),
    .wait_cycles(wait_cycles),
    .stat_clear(stat_clear),
    .stat_issue(stat_issue),
    .stat_stall(stat_stall),
    .stat_fetch_rtt_max(stat_fetch_rtt_max),
    .stat_fetch_wait_max(stat_fetch_wait_max),
    .stat_error(stat_error)
  );

endmodule
