// Lane credit link

module lane_link
  import hailar_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic credit,
  input  logic pick_east,
  output logic credit_ok
);

  logic       credit_q;
  logic [3:0] count_q;

  // credit port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit;
    end
  end

  // The returned credit is usable in the cycle it is registered, one cycle before it reaches the count.
  assign credit_ok = (count_q != 4'd0) | credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 4'(CREDITS);
    end else begin
      count_q <= count_q + 4'(credit_q) - 4'(pick_east);
    end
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

  credit_within_limit: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) count_q <= 4'(CREDITS));
  pick_holds_credit: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) !pick_east || credit_ok);

endmodule
