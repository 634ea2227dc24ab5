// RV32IM operation class

module lane_classify
  import hailar_pkg::*;
(
  input  logic [31:0] word,
  output logic [3:0]  op_class,
  output logic        uses_rs1,
  output logic        uses_rs2,
  output logic        writes_rd,
  output logic        local_op
);

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic       is_op;
  logic       is_op_imm;
  logic       is_lui;
  logic       is_auipc;
  logic       is_jal;
  logic       is_jalr;
  logic       is_branch;
  logic       is_load;
  logic       is_store;
  logic       is_misc_mem;
  logic       is_system;
  logic       op_base;
  logic       op_muldiv;
  logic       op_imm_ok;
  logic       jalr_ok;
  logic       branch_ok;
  logic       load_ok;
  logic       store_ok;
  logic       fence_ok;
  logic       csr_access;
  logic       environment;
  logic       custom_csr;
  logic       csr_field;

  assign opcode = word[6:0];
  assign funct3 = word[14:12];
  assign funct7 = word[31:25];

  // major opcodes
  assign is_op = opcode == 7'b0110011;
  assign is_op_imm = opcode == 7'b0010011;
  assign is_lui = opcode == 7'b0110111;
  assign is_auipc = opcode == 7'b0010111;
  assign is_jal = opcode == 7'b1101111;
  assign is_jalr = opcode == 7'b1100111;
  assign is_branch = opcode == 7'b1100011;
  assign is_load = opcode == 7'b0000011;
  assign is_store = opcode == 7'b0100011;
  assign is_misc_mem = opcode == 7'b0001111;
  assign is_system = opcode == 7'b1110011;

  // legal encodings within each opcode
  assign op_base = is_op & ((funct7 == 7'b0000000) | ((funct7 == 7'b0100000) & (funct3 == 3'b000 | funct3 == 3'b101)));
  assign op_muldiv = is_op & (funct7 == 7'b0000001);
  always_comb begin
    case (funct3)
      3'b001:  op_imm_ok = is_op_imm & (funct7 == 7'b0000000);
      3'b101:  op_imm_ok = is_op_imm & (funct7 == 7'b0000000 | funct7 == 7'b0100000);
      default: op_imm_ok = is_op_imm;
    endcase
  end
  assign jalr_ok = is_jalr & (funct3 == 3'b000);
  assign branch_ok = is_branch & (funct3[2:1] != 2'b01);
  assign load_ok = is_load & (funct3 != 3'b011) & (funct3[2:1] != 2'b11);
  assign store_ok = is_store & (funct3[2] == 1'b0) & (funct3[1:0] != 2'b11);
  assign fence_ok = is_misc_mem & (funct3[2:1] == 2'b00);
  assign csr_access = is_system & (funct3[1:0] != 2'b00);
  assign environment = is_system & (funct3 == 3'b000) & (word[31:20] == 12'h000 | word[31:20] == 12'h001) & (word[19:15] == 5'd0) & (word[11:7] == 5'd0);

  // custom CSRs 0x800 to 0x809 stay in the partition
  assign custom_csr = csr_access & (word[31:24] == 8'h80) & (~word[23] | (word[22:21] == 2'b00));
  assign local_op = custom_csr;

  always_comb begin
    op_class = CLASS_ILLEGAL;
    if (op_base) begin
      op_class = CLASS_OP;
    end else if (op_muldiv) begin
      op_class = CLASS_MULDIV;
    end else if (op_imm_ok) begin
      op_class = CLASS_OP_IMM;
    end else if (is_lui) begin
      op_class = CLASS_LUI;
    end else if (is_auipc) begin
      op_class = CLASS_AUIPC;
    end else if (is_jal) begin
      op_class = CLASS_JAL;
    end else if (jalr_ok) begin
      op_class = CLASS_JALR;
    end else if (branch_ok) begin
      op_class = CLASS_BRANCH;
    end else if (load_ok) begin
      op_class = CLASS_LOAD;
    end else if (store_ok) begin
      op_class = CLASS_STORE;
    end else if (fence_ok) begin
      op_class = CLASS_FENCE;
    end else if ((csr_access & ~custom_csr) | environment) begin
      op_class = CLASS_SYSTEM;
    end
  end

  // register fields in use; the immediate CSR forms carry uimm in the rs1 field
  assign csr_field = csr_access & ~custom_csr;
  assign uses_rs1 = op_base | op_muldiv | op_imm_ok | jalr_ok | branch_ok | load_ok | store_ok | (csr_field & ~funct3[2]);
  assign uses_rs2 = op_base | op_muldiv | branch_ok | store_ok;
  assign writes_rd = op_base | op_muldiv | op_imm_ok | is_lui | is_auipc | is_jal | jalr_ok | load_ok | csr_field;

endmodule
