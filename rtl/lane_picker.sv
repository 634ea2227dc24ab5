// Ready picker

module lane_picker
  import hailar_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                enable,
  input  logic                credit_ok,

  // thread status
  input  logic [THREADS-1:0]  run,
  input  logic [THREADS-1:0]  present,
  input  logic [THREADS-1:0]  local_op,
  input  logic [THREADS-1:0]  conflict,

  // pick
  output logic [THREADS-1:0]  grant,
  output logic                pick_east,
  output logic                stall,
  output logic                pick_valid_q,
  output logic [THREADS-1:0]  pick_onehot_q,
  output logic [TID_W-1:0]    pick_thread_q
);

  logic [THREADS-1:0] ready_next;
  logic [THREADS-1:0] ready_q;
  logic [THREADS-1:0] candidate;
  logic               pick_any;
  logic [TID_W-1:0]   pick_thread;

  // Mask the grant into the next ready bits, because the grant's present bit clears only at the edge.
  assign ready_next = run & present & (local_op | ~conflict) & {THREADS{enable}} & ~grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // local operations go without a credit
  assign candidate = ready_q & (local_op | {THREADS{credit_ok}});

  lane_select u_select (
    .clk(clk),
    .reset_n(reset_n),
    .request(candidate),
    .advance(pick_any),
    .grant(grant),
    .any(pick_any)
  );

  assign pick_east = |(grant & ~local_op);
  assign stall = |run & ~pick_any;

  always_comb begin
    pick_thread = '0;
    for (int t = 0; t < THREADS; t++) begin
      pick_thread = pick_thread | (grant[t] ? TID_W'(t) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid_q <= 1'b0;
      pick_onehot_q <= '0;
    end else begin
      pick_valid_q <= pick_any;
      pick_onehot_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    pick_thread_q <= pick_thread;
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

  grant_one_hot: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) (grant & (grant - 1'b1)) == '0);
  grant_was_ready: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) (grant & ~ready_q) == '0);

endmodule
