// Reset testbench in four states

`timescale 1ns/1ps

module reset_x_tb;

  // The longer minimum of the two resets, and the cycles watched after it
  localparam real RESET_NS = 40.0;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic launch_ready;
  logic [3:0] op_valid;
  logic ring_out_valid;
  logic [20:0] scan_out;

  int failures = 0;

  // clocks of the functional mode
  always #0.588 clk = ~clk;
  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Hold every valid and credit input low and leave every payload unknown,
  // so that only the reset can settle the control outputs.
  hailar_sched dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awid(4'bx),
    .axi_awaddr(14'bx),
    .axi_awlen(8'bx),
    .axi_awsize(3'bx),
    .axi_awburst(2'bx),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(128'bx),
    .axi_wstrb(16'bx),
    .axi_wlast(1'bx),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bid(),
    .axi_bresp(),
    .launch_valid(1'b0),
    .launch_ready(launch_ready),
    .launch_lane(2'bx),
    .launch_thread(5'bx),
    .launch_pc(12'bx),
    .lane0_op_valid(op_valid[0]),
    .lane0_op_thread(),
    .lane0_op_pc(),
    .lane0_op_class(),
    .lane0_op_funct3(),
    .lane0_op_alt(),
    .lane0_op_rd(),
    .lane0_op_rs1(),
    .lane0_op_rs2(),
    .lane0_op_imm(),
    .lane0_credit(1'b0),
    .lane0_wb_valid(1'b0),
    .lane0_wb_thread(5'bx),
    .lane0_wb_rd(5'bx),
    .lane0_wb_pc_valid(1'bx),
    .lane0_wb_pc(12'bx),
    .lane1_op_valid(op_valid[1]),
    .lane1_op_thread(),
    .lane1_op_pc(),
    .lane1_op_class(),
    .lane1_op_funct3(),
    .lane1_op_alt(),
    .lane1_op_rd(),
    .lane1_op_rs1(),
    .lane1_op_rs2(),
    .lane1_op_imm(),
    .lane1_credit(1'b0),
    .lane1_wb_valid(1'b0),
    .lane1_wb_thread(5'bx),
    .lane1_wb_rd(5'bx),
    .lane1_wb_pc_valid(1'bx),
    .lane1_wb_pc(12'bx),
    .lane2_op_valid(op_valid[2]),
    .lane2_op_thread(),
    .lane2_op_pc(),
    .lane2_op_class(),
    .lane2_op_funct3(),
    .lane2_op_alt(),
    .lane2_op_rd(),
    .lane2_op_rs1(),
    .lane2_op_rs2(),
    .lane2_op_imm(),
    .lane2_credit(1'b0),
    .lane2_wb_valid(1'b0),
    .lane2_wb_thread(5'bx),
    .lane2_wb_rd(5'bx),
    .lane2_wb_pc_valid(1'bx),
    .lane2_wb_pc(12'bx),
    .lane3_op_valid(op_valid[3]),
    .lane3_op_thread(),
    .lane3_op_pc(),
    .lane3_op_class(),
    .lane3_op_funct3(),
    .lane3_op_alt(),
    .lane3_op_rd(),
    .lane3_op_rs1(),
    .lane3_op_rs2(),
    .lane3_op_imm(),
    .lane3_credit(1'b0),
    .lane3_wb_valid(1'b0),
    .lane3_wb_thread(5'bx),
    .lane3_wb_rd(5'bx),
    .lane3_wb_pc_valid(1'bx),
    .lane3_wb_pc(12'bx),
    .ring_in_valid(1'b0),
    .ring_in_data(32'bx),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .scan_en(1'b0),
    .scan_in(21'bx),
    .scan_out(scan_out)
  );

  // Report each control output that is unknown, once.
  task automatic check(string name, logic [31:0] value, int width, ref bit reported);
    logic [31:0] mask;
    mask = (32'd1 << width) - 1;
    if (!reported && $isunknown(value & mask)) begin
      $error("reset_x: %s is unknown (%b) at %0t", name, value & mask, $time);
      reported = 1'b1;
      failures++;
    end
  endtask

  bit reported [10];

  initial begin
    $display("reset_x: both resets low for %0.1f ns", RESET_NS);
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_x: resets released at %0t, watching %0d cycles", $time, WATCH_CYCLES);

    // Check the outputs from the release on, at every falling edge of clk
    repeat (WATCH_CYCLES) begin
      check("axi_awready", 32'(axi_awready), 1, reported[0]);
      check("axi_wready", 32'(axi_wready), 1, reported[1]);
      check("axi_bvalid", 32'(axi_bvalid), 1, reported[2]);
      check("launch_ready", 32'(launch_ready), 1, reported[3]);
      for (int lane = 0; lane < 4; lane++) begin
        check($sformatf("lane%0d_op_valid", lane), 32'(op_valid[lane]), 1, reported[4 + lane]);
      end
      check("ring_out_valid", 32'(ring_out_valid), 1, reported[8]);
      check("scan_out", 32'(scan_out), 21, reported[9]);
      @(negedge clk);
    end

    if (failures) begin
      $error("reset_x: FAIL, %0d control outputs unknown after reset", failures);
    end else begin
      $display("reset_x: PASS, every control output known for %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

endmodule
