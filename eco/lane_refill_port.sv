// Refill path of the read-port ECO

module lane_refill_port
  import hailar_pkg::*;
(
  // Register inputs arrive inverted, as the scan flops' QN pins drive them.
  input  logic [THREADS-1:0][2:0]  state_n,
  input  logic [THREADS-1:0]       present_n,
  input  logic [THREADS-1:0]       pick_onehot_n,
  input  logic                     read_valid_n,
  input  logic [TID_W-1:0]         read_thread_n,
  input  logic [THREADS-1:1]       after_n,
  input  logic [THREADS-1:0]       cur_slot_n,
  input  logic [THREADS-1:0][1:0]  pc_word_n,
  input  logic                     reset_n_n,

  // old read-port mux
  input  logic [5:0]               old_address,
  input  logic [1:0]               old_word,

  // new read port and refill pointer
  output logic [5:0]               read_address,
  output logic [1:0]               read_word,
  output logic [THREADS-1:1]       after_next
);

  localparam logic [2:0] RUN = 3'd1;

  logic [THREADS-1:0] request;
  logic [THREADS-1:0] upper;
  logic [THREADS-1:0] upper_below;
  logic [THREADS-1:0] lower_below;
  logic [THREADS-1:0] grant;
  logic               upper_any;
  logic               refill_any;
  logic [TID_W-1:0]   refill_thread;
  logic               refill_slot;
  logic [1:0]         refill_word;

  function automatic logic [THREADS-1:0] below(input logic [THREADS-1:0] vector);
    logic [THREADS-1:0] span;
    span = vector;
    for (int distance = 1; distance < THREADS; distance = distance * 2) begin
      span = span | (span << distance);
    end
    return span << 1;
  endfunction

  // refill candidates, as in the instruction buffer
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      request[t] = (~state_n[t] == RUN) & present_n[t] & pick_onehot_n[t]
        & ~(~read_valid_n & (~read_thread_n == TID_W'(t)));
    end
  end

  // rotating select, as in the refill select
  assign upper = {request[THREADS-1:1] & ~after_n, 1'b0};
  assign upper_any = |upper;
  assign upper_below = below(upper);
  assign lower_below = below(request);
  assign grant = upper_any ? (upper & ~upper_below) : (request & ~lower_below);
  assign refill_any = |request;

  always_comb begin
    refill_thread = '0;
    refill_slot = 1'b0;
    refill_word = 2'b00;
    for (int t = 0; t < THREADS; t++) begin
      refill_thread = refill_thread | (grant[t] ? TID_W'(t) : '0);
      refill_slot = refill_slot | (grant[t] & ~cur_slot_n[t]);
      refill_word = refill_word | (grant[t] ? ~pc_word_n[t] : 2'b00);
    end
  end

  // the refill takes the port whenever it asks
  assign read_address = refill_any ? {refill_thread, refill_slot} : old_address;
  assign read_word = refill_any ? refill_word : old_word;

  // pointer: advance on every refill, clear in reset
  always_comb begin
    for (int t = 1; t < THREADS; t++) begin
      after_next[t] = ~reset_n_n & (refill_any ? (upper_any ? upper_below[t] : lower_below[t]) : ~after_n[t]);
    end
  end

endmodule
