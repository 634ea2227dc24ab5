// RV32IM encodings and expected operations

package hailar_isa_pkg;

  // operation classes at the east port
  localparam int CLASS_OP = 0;
  localparam int CLASS_OP_IMM = 1;
  localparam int CLASS_LUI = 2;
  localparam int CLASS_AUIPC = 3;
  localparam int CLASS_JAL = 4;
  localparam int CLASS_JALR = 5;
  localparam int CLASS_BRANCH = 6;
  localparam int CLASS_LOAD = 7;
  localparam int CLASS_STORE = 8;
  localparam int CLASS_MULDIV = 9;
  localparam int CLASS_FENCE = 10;
  localparam int CLASS_SYSTEM = 11;
  localparam int CLASS_ILLEGAL = 12;

  // custom CSR addresses
  localparam int CSR_ARRIVE = 'h800;
  localparam int CSR_WAIT = 'h808;
  localparam int CSR_EXIT = 'h809;

  // instructions handled inside the partition
  typedef enum int {LOCAL_NONE, LOCAL_ARRIVE, LOCAL_WAIT, LOCAL_EXIT} local_kind_t;

  typedef struct {
    int unsigned op_class;
    int unsigned funct3;
    int unsigned alt;
    int unsigned rd;
    int unsigned rs1;
    int unsigned rs2;
    logic [31:0] imm;
    bit reads_rs1;
    bit reads_rs2;
    bit control;
    local_kind_t local_kind;
    int unsigned group;
  } decoded_t;

  // formats
  function automatic logic [31:0] enc_r(int funct7, int rs2, int rs1, int funct3, int rd, int opcode);
    return {funct7[6:0], rs2[4:0], rs1[4:0], funct3[2:0], rd[4:0], opcode[6:0]};
  endfunction

  function automatic logic [31:0] enc_i(int imm, int rs1, int funct3, int rd, int opcode);
    return {imm[11:0], rs1[4:0], funct3[2:0], rd[4:0], opcode[6:0]};
  endfunction

  function automatic logic [31:0] enc_s(int imm, int rs2, int rs1, int funct3, int opcode);
    return {imm[11:5], rs2[4:0], rs1[4:0], funct3[2:0], imm[4:0], opcode[6:0]};
  endfunction

  function automatic logic [31:0] enc_b(int offset, int rs2, int rs1, int funct3);
    return {offset[12], offset[10:5], rs2[4:0], rs1[4:0], funct3[2:0], offset[4:1], offset[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] enc_u(int imm, int rd, int opcode);
    return {imm[31:12], rd[4:0], opcode[6:0]};
  endfunction

  function automatic logic [31:0] enc_j(int offset, int rd);
    return {offset[20], offset[10:1], offset[11], offset[19:12], rd[4:0], 7'b1101111};
  endfunction

  // integer register-register
  function automatic logic [31:0] asm_add(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 0, rd, 'h33); endfunction
  function automatic logic [31:0] asm_sub(int rd, int rs1, int rs2); return enc_r('h20, rs2, rs1, 0, rd, 'h33); endfunction
  function automatic logic [31:0] asm_sll(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 1, rd, 'h33); endfunction
  function automatic logic [31:0] asm_slt(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 2, rd, 'h33); endfunction
  function automatic logic [31:0] asm_sltu(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 3, rd, 'h33); endfunction
  function automatic logic [31:0] asm_xor(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 4, rd, 'h33); endfunction
  function automatic logic [31:0] asm_srl(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 5, rd, 'h33); endfunction
  function automatic logic [31:0] asm_sra(int rd, int rs1, int rs2); return enc_r('h20, rs2, rs1, 5, rd, 'h33); endfunction
  function automatic logic [31:0] asm_or(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 6, rd, 'h33); endfunction
  function automatic logic [31:0] asm_and(int rd, int rs1, int rs2); return enc_r(0, rs2, rs1, 7, rd, 'h33); endfunction

  // multiply and divide
  function automatic logic [31:0] asm_mul(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 0, rd, 'h33); endfunction
  function automatic logic [31:0] asm_mulh(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 1, rd, 'h33); endfunction
  function automatic logic [31:0] asm_mulhsu(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 2, rd, 'h33); endfunction
  function automatic logic [31:0] asm_mulhu(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 3, rd, 'h33); endfunction
  function automatic logic [31:0] asm_div(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 4, rd, 'h33); endfunction
  function automatic logic [31:0] asm_divu(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 5, rd, 'h33); endfunction
  function automatic logic [31:0] asm_rem(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 6, rd, 'h33); endfunction
  function automatic logic [31:0] asm_remu(int rd, int rs1, int rs2); return enc_r(1, rs2, rs1, 7, rd, 'h33); endfunction

  // integer register-immediate
  function automatic logic [31:0] asm_addi(int rd, int rs1, int imm); return enc_i(imm, rs1, 0, rd, 'h13); endfunction
  function automatic logic [31:0] asm_slti(int rd, int rs1, int imm); return enc_i(imm, rs1, 2, rd, 'h13); endfunction
  function automatic logic [31:0] asm_sltiu(int rd, int rs1, int imm); return enc_i(imm, rs1, 3, rd, 'h13); endfunction
  function automatic logic [31:0] asm_xori(int rd, int rs1, int imm); return enc_i(imm, rs1, 4, rd, 'h13); endfunction
  function automatic logic [31:0] asm_ori(int rd, int rs1, int imm); return enc_i(imm, rs1, 6, rd, 'h13); endfunction
  function automatic logic [31:0] asm_andi(int rd, int rs1, int imm); return enc_i(imm, rs1, 7, rd, 'h13); endfunction
  function automatic logic [31:0] asm_slli(int rd, int rs1, int shamt); return enc_i(shamt & 31, rs1, 1, rd, 'h13); endfunction
  function automatic logic [31:0] asm_srli(int rd, int rs1, int shamt); return enc_i(shamt & 31, rs1, 5, rd, 'h13); endfunction
  function automatic logic [31:0] asm_srai(int rd, int rs1, int shamt); return enc_i('h400 | (shamt & 31), rs1, 5, rd, 'h13); endfunction
  function automatic logic [31:0] asm_nop(); return asm_addi(0, 0, 0); endfunction

  // upper immediates
  function automatic logic [31:0] asm_lui(int rd, int imm); return enc_u(imm, rd, 'h37); endfunction
  function automatic logic [31:0] asm_auipc(int rd, int imm); return enc_u(imm, rd, 'h17); endfunction

  // control transfers, offsets in bytes
  function automatic logic [31:0] asm_jal(int rd, int offset); return enc_j(offset, rd); endfunction
  function automatic logic [31:0] asm_jalr(int rd, int rs1, int imm); return enc_i(imm, rs1, 0, rd, 'h67); endfunction
  function automatic logic [31:0] asm_beq(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 0); endfunction
  function automatic logic [31:0] asm_bne(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 1); endfunction
  function automatic logic [31:0] asm_blt(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 4); endfunction
  function automatic logic [31:0] asm_bge(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 5); endfunction
  function automatic logic [31:0] asm_bltu(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 6); endfunction
  function automatic logic [31:0] asm_bgeu(int rs1, int rs2, int offset); return enc_b(offset, rs2, rs1, 7); endfunction

  // loads and stores
  function automatic logic [31:0] asm_lb(int rd, int rs1, int imm); return enc_i(imm, rs1, 0, rd, 'h03); endfunction
  function automatic logic [31:0] asm_lh(int rd, int rs1, int imm); return enc_i(imm, rs1, 1, rd, 'h03); endfunction
  function automatic logic [31:0] asm_lw(int rd, int rs1, int imm); return enc_i(imm, rs1, 2, rd, 'h03); endfunction
  function automatic logic [31:0] asm_lbu(int rd, int rs1, int imm); return enc_i(imm, rs1, 4, rd, 'h03); endfunction
  function automatic logic [31:0] asm_lhu(int rd, int rs1, int imm); return enc_i(imm, rs1, 5, rd, 'h03); endfunction
  function automatic logic [31:0] asm_sb(int rs2, int rs1, int imm); return enc_s(imm, rs2, rs1, 0, 'h23); endfunction
  function automatic logic [31:0] asm_sh(int rs2, int rs1, int imm); return enc_s(imm, rs2, rs1, 1, 'h23); endfunction
  function automatic logic [31:0] asm_sw(int rs2, int rs1, int imm); return enc_s(imm, rs2, rs1, 2, 'h23); endfunction

  // system and memory ordering
  function automatic logic [31:0] asm_fence(); return 32'h0ff0000f; endfunction
  function automatic logic [31:0] asm_ecall(); return 32'h00000073; endfunction
  function automatic logic [31:0] asm_ebreak(); return 32'h00100073; endfunction
  function automatic logic [31:0] asm_csrrw(int rd, int csr, int rs1); return enc_i(csr, rs1, 1, rd, 'h73); endfunction
  function automatic logic [31:0] asm_csrrs(int rd, int csr, int rs1); return enc_i(csr, rs1, 2, rd, 'h73); endfunction
  function automatic logic [31:0] asm_csrrc(int rd, int csr, int rs1); return enc_i(csr, rs1, 3, rd, 'h73); endfunction
  function automatic logic [31:0] asm_csrrwi(int rd, int csr, int uimm); return enc_i(csr, uimm, 5, rd, 'h73); endfunction
  function automatic logic [31:0] asm_csrrsi(int rd, int csr, int uimm); return enc_i(csr, uimm, 6, rd, 'h73); endfunction
  function automatic logic [31:0] asm_csrrci(int rd, int csr, int uimm); return enc_i(csr, uimm, 7, rd, 'h73); endfunction

  // barrier and exit, written as compiled code would write them
  function automatic logic [31:0] asm_arrive(int group, int rs1 = 0); return asm_csrrw(0, CSR_ARRIVE + group, rs1); endfunction
  function automatic logic [31:0] asm_wait(); return asm_csrrwi(0, CSR_WAIT, 0); endfunction
  function automatic logic [31:0] asm_exit(); return asm_csrrwi(0, CSR_EXIT, 0); endfunction

  // sign extension helper
  function automatic logic [31:0] sext(logic [31:0] value, int bits);
    logic [31:0] mask;
    mask = 32'hffffffff << bits;
    return value[bits-1] ? (value | mask) : (value & ~mask);
  endfunction

  // decode one word into the operation the partition must send
  function automatic decoded_t decode(logic [31:0] instr);
    decoded_t d;
    logic [6:0] opcode;
    logic [2:0] f3;
    logic [6:0] f7;
    logic [11:0] csr;

    opcode = instr[6:0];
    f3 = instr[14:12];
    f7 = instr[31:25];
    csr = instr[31:20];

    d.op_class = CLASS_ILLEGAL;
    d.funct3 = f3;
    d.alt = instr[30];
    d.rd = 0;
    d.rs1 = 0;
    d.rs2 = 0;
    d.imm = 0;
    d.reads_rs1 = 0;
    d.reads_rs2 = 0;
    d.control = 0;
    d.local_kind = LOCAL_NONE;
    d.group = 0;

    case (opcode)
      7'h33: begin
        if (f7 == 7'h01) begin
          d.op_class = CLASS_MULDIV;
        end else if (f7 == 7'h00 || (f7 == 7'h20 && (f3 == 3'd0 || f3 == 3'd5))) begin
          d.op_class = CLASS_OP;
        end
        if (d.op_class != CLASS_ILLEGAL) begin
          d.rd = instr[11:7];
          d.rs1 = instr[19:15];
          d.rs2 = instr[24:20];
          d.reads_rs1 = 1;
          d.reads_rs2 = 1;
        end
      end
      7'h13: begin
        if (f3 == 3'd1) begin
          if (f7 == 7'h00) d.op_class = CLASS_OP_IMM;
        end else if (f3 == 3'd5) begin
          if (f7 == 7'h00 || f7 == 7'h20) d.op_class = CLASS_OP_IMM;
        end else begin
          d.op_class = CLASS_OP_IMM;
        end
        if (d.op_class != CLASS_ILLEGAL) begin
          d.rd = instr[11:7];
          d.rs1 = instr[19:15];
          d.reads_rs1 = 1;
          d.imm = sext({20'b0, instr[31:20]}, 12);
        end
      end
      7'h37: begin
        d.op_class = CLASS_LUI;
        d.rd = instr[11:7];
        d.imm = {instr[31:12], 12'b0};
      end
      7'h17: begin
        d.op_class = CLASS_AUIPC;
        d.rd = instr[11:7];
        d.imm = {instr[31:12], 12'b0};
      end
      7'h6f: begin
        d.op_class = CLASS_JAL;
        d.rd = instr[11:7];
        d.imm = sext({11'b0, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0}, 21);
        d.control = 1;
      end
      7'h67: begin
        if (f3 == 3'd0) begin
          d.op_class = CLASS_JALR;
          d.rd = instr[11:7];
          d.rs1 = instr[19:15];
          d.reads_rs1 = 1;
          d.imm = sext({20'b0, instr[31:20]}, 12);
          d.control = 1;
        end
      end
      7'h63: begin
        if (f3 != 3'd2 && f3 != 3'd3) begin
          d.op_class = CLASS_BRANCH;
          d.rs1 = instr[19:15];
          d.rs2 = instr[24:20];
          d.reads_rs1 = 1;
          d.reads_rs2 = 1;
          d.imm = sext({19'b0, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0}, 13);
          d.control = 1;
        end
      end
      7'h03: begin
        if (f3 != 3'd3 && f3 != 3'd6 && f3 != 3'd7) begin
          d.op_class = CLASS_LOAD;
          d.rd = instr[11:7];
          d.rs1 = instr[19:15];
          d.reads_rs1 = 1;
          d.imm = sext({20'b0, instr[31:20]}, 12);
        end
      end
      7'h23: begin
        if (f3 <= 3'd2) begin
          d.op_class = CLASS_STORE;
          d.rs1 = instr[19:15];
          d.rs2 = instr[24:20];
          d.reads_rs1 = 1;
          d.reads_rs2 = 1;
          d.imm = sext({20'b0, instr[31:25], instr[11:7]}, 12);
        end
      end
      7'h0f: begin
        d.op_class = CLASS_FENCE;
        d.imm = sext({20'b0, instr[31:20]}, 12);
      end
      7'h73: begin
        if (f3 == 3'd0) begin
          if (instr == 32'h00000073 || instr == 32'h00100073) begin
            d.op_class = CLASS_SYSTEM;
            d.imm = {20'b0, csr};
          end
        end else if (f3 != 3'd4) begin
          if (csr >= CSR_ARRIVE && csr <= CSR_EXIT) begin
            d.op_class = CLASS_SYSTEM;
            if (csr == CSR_WAIT) begin
              d.local_kind = LOCAL_WAIT;
            end else if (csr == CSR_EXIT) begin
              d.local_kind = LOCAL_EXIT;
            end else begin
              d.local_kind = LOCAL_ARRIVE;
              d.group = csr - CSR_ARRIVE;
            end
          end else begin
            d.op_class = CLASS_SYSTEM;
            d.rd = instr[11:7];
            d.rs1 = instr[19:15];
            d.reads_rs1 = !f3[2];
            d.imm = {20'b0, csr};
          end
        end
      end
      default: begin
      end
    endcase

    return d;
  endfunction

  // class name for messages
  function automatic string class_name(int unsigned op_class);
    case (op_class)
      CLASS_OP: return "OP";
      CLASS_OP_IMM: return "OP_IMM";
      CLASS_LUI: return "LUI";
      CLASS_AUIPC: return "AUIPC";
      CLASS_JAL: return "JAL";
      CLASS_JALR: return "JALR";
      CLASS_BRANCH: return "BRANCH";
      CLASS_LOAD: return "LOAD";
      CLASS_STORE: return "STORE";
      CLASS_MULDIV: return "MULDIV";
      CLASS_FENCE: return "FENCE";
      CLASS_SYSTEM: return "SYSTEM";
      CLASS_ILLEGAL: return "ILLEGAL";
      default: return $sformatf("CLASS%0d", op_class);
    endcase
  endfunction

endpackage
