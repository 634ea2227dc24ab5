// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] meta;
  logic [1:0] hold;

  // synchronize release with asynchronous assertion
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 2'b00;
    end else begin
      meta <= {meta[0], 1'b1};
    end
  end

  // retime assertion too, so every later user sees a synchronous reset
  always_ff @(posedge clk) begin
    hold <= {hold[0], meta[1]};
  end

  assign rst_n = hold[1];

endmodule
