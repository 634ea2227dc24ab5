// Hailar-SCHED top

module hailar_sched
  import hailar_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [3:0]            axi_awid,
  input  logic [13:0]           axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [127:0]          axi_wdata,
  input  logic [15:0]           axi_wstrb,
  input  logic                  axi_wlast,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [3:0]            axi_bid,
  output logic [1:0]            axi_bresp,

  input  logic                  launch_valid,
  output logic                  launch_ready,
  input  logic [1:0]            launch_lane,
  input  logic [4:0]            launch_thread,
  input  logic [11:0]           launch_pc,

  output logic                  lane0_op_valid,
  output logic [4:0]            lane0_op_thread,
  output logic [11:0]           lane0_op_pc,
  output logic [3:0]            lane0_op_class,
  output logic [2:0]            lane0_op_funct3,
  output logic                  lane0_op_alt,
  output logic [4:0]            lane0_op_rd,
  output logic [4:0]            lane0_op_rs1,
  output logic [4:0]            lane0_op_rs2,
  output logic [31:0]           lane0_op_imm,
  input  logic                  lane0_credit,
  input  logic                  lane0_wb_valid,
  input  logic [4:0]            lane0_wb_thread,
  input  logic [4:0]            lane0_wb_rd,
  input  logic                  lane0_wb_pc_valid,
  input  logic [11:0]           lane0_wb_pc,

  output logic                  lane1_op_valid,
  output logic [4:0]            lane1_op_thread,
  output logic [11:0]           lane1_op_pc,
  output logic [3:0]            lane1_op_class,
  output logic [2:0]            lane1_op_funct3,
  output logic                  lane1_op_alt,
  output logic [4:0]            lane1_op_rd,
  output logic [4:0]            lane1_op_rs1,
  output logic [4:0]            lane1_op_rs2,
  output logic [31:0]           lane1_op_imm,
  input  logic                  lane1_credit,
  input  logic                  lane1_wb_valid,
  input  logic [4:0]            lane1_wb_thread,
  input  logic [4:0]            lane1_wb_rd,
  input  logic                  lane1_wb_pc_valid,
  input  logic [11:0]           lane1_wb_pc,

  output logic                  lane2_op_valid,
  output logic [4:0]            lane2_op_thread,
  output logic [11:0]           lane2_op_pc,
  output logic [3:0]            lane2_op_class,
  output logic [2:0]            lane2_op_funct3,
  output logic                  lane2_op_alt,
  output logic [4:0]            lane2_op_rd,
  output logic [4:0]            lane2_op_rs1,
  output logic [4:0]            lane2_op_rs2,
  output logic [31:0]           lane2_op_imm,
  input  logic                  lane2_credit,
  input  logic                  lane2_wb_valid,
  input  logic [4:0]            lane2_wb_thread,
  input  logic [4:0]            lane2_wb_rd,
  input  logic                  lane2_wb_pc_valid,
  input  logic [11:0]           lane2_wb_pc,

  output logic                  lane3_op_valid,
  output logic [4:0]            lane3_op_thread,
  output logic [11:0]           lane3_op_pc,
  output logic [3:0]            lane3_op_class,
  output logic [2:0]            lane3_op_funct3,
  output logic                  lane3_op_alt,
  output logic [4:0]            lane3_op_rd,
  output logic [4:0]            lane3_op_rs1,
  output logic [4:0]            lane3_op_rs2,
  output logic [31:0]           lane3_op_imm,
  input  logic                  lane3_credit,
  input  logic                  lane3_wb_valid,
  input  logic [4:0]            lane3_wb_thread,
  input  logic [4:0]            lane3_wb_rd,
  input  logic                  lane3_wb_pc_valid,
  input  logic [11:0]           lane3_wb_pc,

  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,

  input  logic                  scan_en,
  // The top's own chain inputs are stitched in layout, so the RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  logic core_rst_n;
  logic ring_rst_n_ring;
  logic ring_rst_n_core;

  logic [LANES-1:0]                    fetch_req_valid;
  logic [LANES-1:0][LINE_ADDR_W-1:0]   fetch_req_line;
  logic [LANES-1:0]                    fetch_rsp_valid;
  logic [LANES-1:0][1:0]               fetch_rsp_bank;
  logic [LANES-1:0][LINE_W-1:0]        fetch_rsp_data;
  logic [LANES-1:0][BANKS-1:0]         return_grant;

  logic [BANKS-1:0]                    bank_enable;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0][7:0]               bank_address;
  logic [BANKS-1:0][LINE_W-1:0]        bank_data;

  logic                                write_valid;
  logic [LINE_ADDR_W-1:0]              write_line;
  logic [LINE_W-1:0]                   write_data;
  logic                                write_done;
  logic                                axi_slverr;

  logic [LANES-1:0]                    lane_launch_valid;
  logic [TID_W-1:0]                    lane_launch_thread;
  logic [PC_W-1:0]                     lane_launch_pc;

  logic [LANES-1:0]                    bar_arrive_valid;
  logic [LANES-1:0][TID_W-1:0]         bar_arrive_thread;
  logic [LANES-1:0][2:0]               bar_arrive_group;
  logic [LANES-1:0][THREADS-1:0]       bar_release;
  logic                                bar_nonmember;
  logic                                bar_duplicate;

  logic                                mask_write;
  logic [4:0]                          mask_index;
  logic [31:0]                         mask_data;
  logic [31:0]                         mask_read_data;

  logic [LANES-1:0]                    lane_enable;
  logic [LANES-1:0]                    stat_clear;
  logic [LANES-1:0]                    stat_issue;
  logic [LANES-1:0]                    stat_stall;
  logic [LANES-1:0][1:0]               stat_error;
  logic [LANES-1:0][7:0]               stat_fetch_rtt_max;
  logic [LANES-1:0][7:0]               stat_fetch_wait_max;

  logic                                ring_request;
  logic                                ring_request_write;
  logic [9:0]                          ring_request_index;
  logic [31:0]                         ring_request_data;
  logic                                ring_acknowledge;
  logic                                ring_response_error;
  logic [31:0]                         ring_response_data;

  logic                                access;
  logic                                access_write;
  logic [9:0]                          access_index;
  logic [31:0]                         access_data;
  logic                                access_valid;
  logic [31:0]                         access_read_data;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .rst_n(ring_rst_n_ring)
  );

  reset_sync u_ring_reset_core (
    .clk(clk),
    .arst_n(ring_rst_n),
    .rst_n(ring_rst_n_core)
  );

  // kernel load
  store_axi_write u_axi_write (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .write_valid(write_valid),
    .write_line(write_line),
    .write_data(write_data),
    .write_done(write_done),
    .slverr(axi_slverr)
  );

  // instruction store and crossbar
  store_array u_store (
    .clk(clk),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .write_data(write_data),
    .read_data(bank_data)
  );

  xbar_arbiter u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_valid(fetch_req_valid),
    .request_line(fetch_req_line),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_done(write_done),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .return_grant(return_grant)
  );

  xbar_return u_return0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant(return_grant[0]),
    .bank_data(bank_data),
    .fetch_rsp_valid(fetch_rsp_valid[0]),
    .fetch_rsp_bank(fetch_rsp_bank[0]),
    .fetch_rsp_data(fetch_rsp_data[0])
  );

  xbar_return u_return1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant(return_grant[1]),
    .bank_data(bank_data),
    .fetch_rsp_valid(fetch_rsp_valid[1]),
    .fetch_rsp_bank(fetch_rsp_bank[1]),
    .fetch_rsp_data(fetch_rsp_data[1])
  );

  xbar_return u_return2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant(return_grant[2]),
    .bank_data(bank_data),
    .fetch_rsp_valid(fetch_rsp_valid[2]),
    .fetch_rsp_bank(fetch_rsp_bank[2]),
    .fetch_rsp_data(fetch_rsp_data[2])
  );

  xbar_return u_return3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant(return_grant[3]),
    .bank_data(bank_data),
    .fetch_rsp_valid(fetch_rsp_valid[3]),
    .fetch_rsp_bank(fetch_rsp_bank[3]),
    .fetch_rsp_data(fetch_rsp_data[3])
  );

  // thread launch
  launch_port u_launch (
    .clk(clk),
    .rst_n(core_rst_n),
    .launch_valid(launch_valid),
    .launch_ready(launch_ready),
    .launch_lane(launch_lane),
    .launch_thread(launch_thread),
    .launch_pc(launch_pc),
    .lane_launch_valid(lane_launch_valid),
    .lane_launch_thread(lane_launch_thread),
    .lane_launch_pc(lane_launch_pc)
  );

  // barrier unit
  barrier_unit u_barrier (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .arrive_valid(bar_arrive_valid),
    .arrive_thread(bar_arrive_thread),
    .arrive_group(bar_arrive_group),
    .release_threads(bar_release),
    .mask_write(mask_write),
    .mask_index(mask_index),
    .mask_data(mask_data),
    .mask_read_index(access_index[4:0]),
    .mask_read_data(mask_read_data),
    .error_nonmember(bar_nonmember),
    .error_duplicate(bar_duplicate)
  );

  // register ring
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_index(ring_request_index),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_error(ring_response_error),
    .response_data(ring_response_data)
  );

  ring_core_port u_ring_port (
    .clk(clk),
    .ring_rst_n(ring_rst_n_core),
    .core_rst_n(core_rst_n),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_index(ring_request_index),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .response_error(ring_response_error),
    .response_data(ring_response_data),
    .access(access),
    .access_write(access_write),
    .access_index(access_index),
    .access_data(access_data),
    .access_valid(access_valid),
    .access_read_data(access_read_data)
  );

  ring_core_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(access),
    .access_write(access_write),
    .access_index(access_index),
    .access_data(access_data),
    .access_valid(access_valid),
    .access_read_data(access_read_data),
    .mask_write(mask_write),
    .mask_index(mask_index),
    .mask_data(mask_data),
    .mask_read_data(mask_read_data),
    .lane_enable(lane_enable),
    .stat_clear(stat_clear),
    .stat_issue(stat_issue),
    .stat_stall(stat_stall),
    .stat_error(stat_error),
    .stat_fetch_rtt_max(stat_fetch_rtt_max),
    .stat_fetch_wait_max(stat_fetch_wait_max),
    .error_nonmember(bar_nonmember),
    .error_duplicate(bar_duplicate),
    .error_slverr(axi_slverr)
  );

  // lane partitions, north to south

  sched_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[0*SCAN_LANE +: SCAN_LANE]),
    .scan_out(scan_out[0*SCAN_LANE +: SCAN_LANE]),
    .cfg_enable(lane_enable[0]),
    .launch_valid(lane_launch_valid[0]),
    .launch_thread(lane_launch_thread),
    .launch_pc(lane_launch_pc),
    .fetch_req_valid(fetch_req_valid[0]),
    .fetch_req_line(fetch_req_line[0]),
    .fetch_rsp_valid(fetch_rsp_valid[0]),
    .fetch_rsp_bank(fetch_rsp_bank[0]),
    .fetch_rsp_data(fetch_rsp_data[0]),
    .bar_arrive_valid(bar_arrive_valid[0]),
    .bar_arrive_thread(bar_arrive_thread[0]),
    .bar_arrive_group(bar_arrive_group[0]),
    .bar_release(bar_release[0]),
    .op_valid(lane0_op_valid),
    .op_thread(lane0_op_thread),
    .op_pc(lane0_op_pc),
    .op_class(lane0_op_class),
    .op_funct3(lane0_op_funct3),
    .op_alt(lane0_op_alt),
    .op_rd(lane0_op_rd),
    .op_rs1(lane0_op_rs1),
    .op_rs2(lane0_op_rs2),
    .op_imm(lane0_op_imm),
    .credit(lane0_credit),
    .wb_valid(lane0_wb_valid),
    .wb_thread(lane0_wb_thread),
    .wb_rd(lane0_wb_rd),
    .wb_pc_valid(lane0_wb_pc_valid),
    .wb_pc(lane0_wb_pc),
    .stat_issue(stat_issue[0]),
    .stat_stall(stat_stall[0]),
    .stat_fetch_rtt_max(stat_fetch_rtt_max[0]),
    .stat_fetch_wait_max(stat_fetch_wait_max[0]),
    .stat_error(stat_error[0]),
    .stat_clear(stat_clear[0])
  );

  sched_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1*SCAN_LANE +: SCAN_LANE]),
    .scan_out(scan_out[1*SCAN_LANE +: SCAN_LANE]),
    .cfg_enable(lane_enable[1]),
    .launch_valid(lane_launch_valid[1]),
    .launch_thread(lane_launch_thread),
    .launch_pc(lane_launch_pc),
    .fetch_req_valid(fetch_req_valid[1]),
    .fetch_req_line(fetch_req_line[1]),
    .fetch_rsp_valid(fetch_rsp_valid[1]),
    .fetch_rsp_bank(fetch_rsp_bank[1]),
    .fetch_rsp_data(fetch_rsp_data[1]),
    .bar_arrive_valid(bar_arrive_valid[1]),
    .bar_arrive_thread(bar_arrive_thread[1]),
    .bar_arrive_group(bar_arrive_group[1]),
    .bar_release(bar_release[1]),
    .op_valid(lane1_op_valid),
    .op_thread(lane1_op_thread),
    .op_pc(lane1_op_pc),
    .op_class(lane1_op_class),
    .op_funct3(lane1_op_funct3),
    .op_alt(lane1_op_alt),
    .op_rd(lane1_op_rd),
    .op_rs1(lane1_op_rs1),
    .op_rs2(lane1_op_rs2),
    .op_imm(lane1_op_imm),
    .credit(lane1_credit),
    .wb_valid(lane1_wb_valid),
    .wb_thread(lane1_wb_thread),
    .wb_rd(lane1_wb_rd),
    .wb_pc_valid(lane1_wb_pc_valid),
    .wb_pc(lane1_wb_pc),
    .stat_issue(stat_issue[1]),
    .stat_stall(stat_stall[1]),
    .stat_fetch_rtt_max(stat_fetch_rtt_max[1]),
    .stat_fetch_wait_max(stat_fetch_wait_max[1]),
    .stat_error(stat_error[1]),
    .stat_clear(stat_clear[1])
  );

  sched_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SCAN_LANE +: SCAN_LANE]),
    .scan_out(scan_out[2*SCAN_LANE +: SCAN_LANE]),
    .cfg_enable(lane_enable[2]),
    .launch_valid(lane_launch_valid[2]),
    .launch_thread(lane_launch_thread),
    .launch_pc(lane_launch_pc),
    .fetch_req_valid(fetch_req_valid[2]),
    .fetch_req_line(fetch_req_line[2]),
    .fetch_rsp_valid(fetch_rsp_valid[2]),
    .fetch_rsp_bank(fetch_rsp_bank[2]),
    .fetch_rsp_data(fetch_rsp_data[2]),
    .bar_arrive_valid(bar_arrive_valid[2]),
    .bar_arrive_thread(bar_arrive_thread[2]),
    .bar_arrive_group(bar_arrive_group[2]),
    .bar_release(bar_release[2]),
    .op_valid(lane2_op_valid),
    .op_thread(lane2_op_thread),
    .op_pc(lane2_op_pc),
    .op_class(lane2_op_class),
    .op_funct3(lane2_op_funct3),
    .op_alt(lane2_op_alt),
    .op_rd(lane2_op_rd),
    .op_rs1(lane2_op_rs1),
    .op_rs2(lane2_op_rs2),
    .op_imm(lane2_op_imm),
    .credit(lane2_credit),
    .wb_valid(lane2_wb_valid),
    .wb_thread(lane2_wb_thread),
    .wb_rd(lane2_wb_rd),
    .wb_pc_valid(lane2_wb_pc_valid),
    .wb_pc(lane2_wb_pc),
    .stat_issue(stat_issue[2]),
    .stat_stall(stat_stall[2]),
    .stat_fetch_rtt_max(stat_fetch_rtt_max[2]),
    .stat_fetch_wait_max(stat_fetch_wait_max[2]),
    .stat_error(stat_error[2]),
    .stat_clear(stat_clear[2])
  );

  sched_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SCAN_LANE +: SCAN_LANE]),
    .scan_out(scan_out[3*SCAN_LANE +: SCAN_LANE]),
    .cfg_enable(lane_enable[3]),
    .launch_valid(lane_launch_valid[3]),
    .launch_thread(lane_launch_thread),
    .launch_pc(lane_launch_pc),
    .fetch_req_valid(fetch_req_valid[3]),
    .fetch_req_line(fetch_req_line[3]),
    .fetch_rsp_valid(fetch_rsp_valid[3]),
    .fetch_rsp_bank(fetch_rsp_bank[3]),
    .fetch_rsp_data(fetch_rsp_data[3]),
    .bar_arrive_valid(bar_arrive_valid[3]),
    .bar_arrive_thread(bar_arrive_thread[3]),
    .bar_arrive_group(bar_arrive_group[3]),
    .bar_release(bar_release[3]),
    .op_valid(lane3_op_valid),
    .op_thread(lane3_op_thread),
    .op_pc(lane3_op_pc),
    .op_class(lane3_op_class),
    .op_funct3(lane3_op_funct3),
    .op_alt(lane3_op_alt),
    .op_rd(lane3_op_rd),
    .op_rs1(lane3_op_rs1),
    .op_rs2(lane3_op_rs2),
    .op_imm(lane3_op_imm),
    .credit(lane3_credit),
    .wb_valid(lane3_wb_valid),
    .wb_thread(lane3_wb_thread),
    .wb_rd(lane3_wb_rd),
    .wb_pc_valid(lane3_wb_pc_valid),
    .wb_pc(lane3_wb_pc),
    .stat_issue(stat_issue[3]),
    .stat_stall(stat_stall[3]),
    .stat_fetch_rtt_max(stat_fetch_rtt_max[3]),
    .stat_fetch_wait_max(stat_fetch_wait_max[3]),
    .stat_error(stat_error[3]),
    .stat_clear(stat_clear[3])
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[SCAN_PORTS-1:LANES*SCAN_LANE] = '0;

endmodule
