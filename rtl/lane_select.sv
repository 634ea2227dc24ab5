// Rotating-priority select

module lane_select
  import hailar_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [THREADS-1:0] request,
  input  logic               advance,
  output logic [THREADS-1:0] grant,
  output logic               any
);

  logic [THREADS-1:1] after_q;
  logic [THREADS-1:0] upper;
  logic [THREADS-1:0] upper_below;
  logic [THREADS-1:0] lower_below;
  logic               upper_any;

  // Set bit i when any bit below i is set, in log2(THREADS) levels, so that the pick loop stays shallow.
  function automatic logic [THREADS-1:0] below(input logic [THREADS-1:0] vector);
    logic [THREADS-1:0] span;
    span = vector;
    for (int distance = 1; distance < THREADS; distance = distance * 2) begin
      span = span | (span << distance);
    end
    return span << 1;
  endfunction

  // search the threads after the last grant first, then from the bottom
  assign upper = {request[THREADS-1:1] & after_q, 1'b0};
  assign upper_any = |upper;
  assign upper_below = below(upper);
  assign lower_below = below(request);
  assign grant = upper_any ? (upper & ~upper_below) : (request & ~lower_below);
  assign any = |request;

  // the same prefix marks the threads above the grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_q <= '0;
    end else if (advance) begin
      after_q <= upper_any ? upper_below[THREADS-1:1] : lower_below[THREADS-1:1];
    end
  end

endmodule
