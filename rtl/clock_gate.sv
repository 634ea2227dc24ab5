// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_active,
  output logic gated_clk
);

  // hold the gate open in reset because the registers behind it reset synchronously
  logic open;
  assign open = enable | rst_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
