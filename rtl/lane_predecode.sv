// Instruction register predecode

module lane_predecode
  import hailar_pkg::*;
(
  input  logic [31:0] word,
  output logic [31:1] need,
  output logic        local_op,
  output logic        control,
  output logic        writes_rd
);

  logic [3:0] op_class;
  logic       uses_rs1;
  logic       uses_rs2;
  logic       exit_op;

  lane_classify u_classify (
    .word(word),
    .op_class(op_class),
    .uses_rs1(uses_rs1),
    .uses_rs2(uses_rs2),
    .writes_rd(writes_rd),
    .local_op(local_op)
  );

  assign control = (op_class == CLASS_JAL) | (op_class == CLASS_JALR) | (op_class == CLASS_BRANCH);

  // Exit needs every register: the mask then doubles as the exit's drain check.
  assign exit_op = local_op & word[23] & word[20];

  // registers the operation reads or writes, x0 left out
  always_comb begin
    for (int r = 1; r < 32; r++) begin
      need[r] = exit_op;
      need[r] = need[r] | (uses_rs1 & (word[19:15] == 5'(r)));
      need[r] = need[r] | (uses_rs2 & (word[24:20] == 5'(r)));
      need[r] = need[r] | (writes_rd & (word[11:7] == 5'(r)));
    end
  end

endmodule
