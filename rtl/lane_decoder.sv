// RV32IM decoder and east port

module lane_decoder
  import hailar_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  // picked operation in I
  input  logic               pick_valid,
  input  logic               pick_local,
  input  logic [31:0]        pick_instr,
  input  logic [PC_W-1:0]    pick_pc,
  input  logic [TID_W-1:0]   pick_thread,

  // east port
  output logic               op_valid,
  output logic [TID_W-1:0]   op_thread,
  output logic [PC_W-1:0]    op_pc,
  output logic [3:0]         op_class,
  output logic [2:0]         op_funct3,
  output logic               op_alt,
  output logic [4:0]         op_rd,
  output logic [4:0]         op_rs1,
  output logic [4:0]         op_rs2,
  output logic [31:0]        op_imm
);

  logic               issue_east;
  logic               issue_clk;
  logic               decode_clk;
  logic               port_clk;
  logic               i_valid_q;
  logic [31:0]        i_instr_q;
  logic [PC_W-1:0]    i_pc_q;
  logic [TID_W-1:0]   i_thread_q;
  logic [3:0]         class_decoded;
  logic               uses_rs1;
  logic               uses_rs2;
  logic               writes_rd;
  logic               local_op;
  logic               d_valid_q;
  logic [31:7]        d_instr_q;
  logic [3:0]         d_class_q;
  logic               d_rs1_q;
  logic               d_rs2_q;
  logic               d_rd_q;
  logic [PC_W-1:0]    d_pc_q;
  logic [TID_W-1:0]   d_thread_q;
  logic [31:0]        immediate;

  // I: hold the picked word; local operations stop here
  assign issue_east = pick_valid & ~pick_local;

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_east),
    .test_enable(scan_en),
    .rst_active(1'b0),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      i_valid_q <= 1'b0;
    end else begin
      i_valid_q <= issue_east;
    end
  end

  always_ff @(posedge issue_clk) begin
    i_instr_q <= pick_instr;
    i_pc_q <= pick_pc;
    i_thread_q <= pick_thread;
  end

  // D: class and fields in use
  lane_classify u_classify (
    .word(i_instr_q),
    .op_class(class_decoded),
    .uses_rs1(uses_rs1),
    .uses_rs2(uses_rs2),
    .writes_rd(writes_rd),
    .local_op(local_op)
  );

  clock_gate u_decode_gate (
    .clk(clk),
    .enable(i_valid_q),
    .test_enable(scan_en),
    .rst_active(1'b0),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= i_valid_q;
    end
  end

  // The CSR immediate forms show their uimm in the rs1 field.
  always_ff @(posedge decode_clk) begin
    d_instr_q <= i_instr_q[31:7];
    d_class_q <= class_decoded;
    d_rs1_q <= uses_rs1 | (class_decoded == CLASS_SYSTEM);
    d_rs2_q <= uses_rs2;
    d_rd_q <= writes_rd;
    d_pc_q <= i_pc_q;
    d_thread_q <= i_thread_q;
  end

  // O: immediate of the format
  always_comb begin
    case (d_class_q)
      CLASS_OP_IMM, CLASS_JALR, CLASS_LOAD, CLASS_FENCE: begin
        immediate = {{20{d_instr_q[31]}}, d_instr_q[31:20]};
      end
      CLASS_STORE: begin
        immediate = {{20{d_instr_q[31]}}, d_instr_q[31:25], d_instr_q[11:7]};
      end
      CLASS_BRANCH: begin
        immediate = {{20{d_instr_q[31]}}, d_instr_q[7], d_instr_q[30:25], d_instr_q[11:8], 1'b0};
      end
      CLASS_LUI, CLASS_AUIPC: begin
        immediate = {d_instr_q[31:12], 12'd0};
      end
      CLASS_JAL: begin
        immediate = {{12{d_instr_q[31]}}, d_instr_q[19:12], d_instr_q[20], d_instr_q[30:21], 1'b0};
      end
      CLASS_SYSTEM: begin
        immediate = {20'd0, d_instr_q[31:20]};
      end
      default: begin
        immediate = 32'd0;
      end
    endcase
  end

  // east port registers
  clock_gate u_port_gate (
    .clk(clk),
    .enable(d_valid_q),
    .test_enable(scan_en),
    .rst_active(1'b0),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= d_valid_q;
    end
  end

  always_ff @(posedge port_clk) begin
    op_thread <= d_thread_q;
    op_pc <= d_pc_q;
    op_class <= d_class_q;
    op_funct3 <= d_instr_q[14:12];
    op_alt <= d_instr_q[30];
    op_rd <= d_rd_q ? d_instr_q[11:7] : 5'd0;
    op_rs1 <= d_rs1_q ? d_instr_q[19:15] : 5'd0;
    op_rs2 <= d_rs2_q ? d_instr_q[24:20] : 5'd0;
    op_imm <= immediate;
  end

  // checks
  // arm the checks once a reset has been held for four edges
  // The initial values are for simulation only: from a random start the
  // reset register itself can read low for an edge before the pin's reset
  // arrives, so a short low is not taken as a reset. Only the checks read this.
  logic [3:0] reset_history = 4'b0000;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  no_local_east: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) !i_valid_q || !local_op);

endmodule
