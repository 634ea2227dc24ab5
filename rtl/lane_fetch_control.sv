// Fetch control

module lane_fetch_control
  import hailar_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  // thread requests
  input  logic [THREADS-1:0]                  want_demand,
  input  logic [THREADS-1:0]                  want_prefetch,
  input  logic [THREADS-1:0][LINE_ADDR_W-1:0] line,
  input  logic [THREADS-1:0]                  cur_slot,
  input  logic [THREADS-1:0]                  pick_onehot,
  output logic [THREADS-1:0]                  request_grant,
  output logic                                request_prefetch,
  output logic [LINE_ADDR_W-1:0]              request_line,

  // west port
  output logic                                fetch_req_valid,
  output logic [LINE_ADDR_W-1:0]              fetch_req_line,
  input  logic                                rsp_valid,
  input  logic [1:0]                          rsp_bank,

  // fill
  output logic                                fill_valid,
  output logic [TID_W-1:0]                    fill_thread,
  output logic                                fill_slot,

  // statistics samples
  output logic                                rtt_valid,
  output logic [7:0]                          rtt_cycles,
  output logic                                wait_valid,
  output logic [7:0]                          wait_cycles
);

  logic [BANKS-1:0]              bank_free;
  logic [BANKS-1:0]              bank_busy_q;
  logic [BANKS-1:0][TID_W-1:0]   owner_thread_q;
  logic [BANKS-1:0]              owner_slot_q;
  logic [BANKS-1:0][7:0]         rtt_q;
  logic [THREADS-1:0]            demand_q;
  logic [THREADS-1:0]            prefetch_q;
  logic [THREADS-1:0]            launched_q;
  logic [THREADS-1:0]            current;
  logic [THREADS-1:0]            demand_ok;
  logic [THREADS-1:0]            prefetch_ok;
  logic [THREADS-1:0]            request;
  logic                          request_any;
  logic [LINE_ADDR_W-1:0]        granted_line;
  logic [TID_W-1:0]              request_thread;
  logic                          granted_cur;
  logic                          request_slot;
  logic [1:0]                    request_bank;
  logic [THREADS-1:0][7:0]       wait_q;

  // A bank is free again in the cycle its response is written, so the next request can leave at once.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = ~bank_busy_q[b] | (rsp_valid & (rsp_bank == 2'(b)));
    end
  end

  // Register the wants to start arbitration from flops. A want is one cycle old, so drop the thread
  // launched at the last edge and the thread in I, whose line slots change at the next edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      demand_q <= '0;
      prefetch_q <= '0;
      launched_q <= '0;
    end else begin
      demand_q <= want_demand;
      prefetch_q <= want_prefetch;
      launched_q <= request_grant;
    end
  end

  assign current = ~launched_q & ~pick_onehot;

  // demands before prefetches
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      demand_ok[t] = demand_q[t] & current[t] & bank_free[line[t][1:0]];
      prefetch_ok[t] = prefetch_q[t] & current[t] & bank_free[line[t][1:0] + 2'd1];
    end
  end

  assign request_prefetch = ~|demand_ok;
  assign request = request_prefetch ? prefetch_ok : demand_ok;

  lane_select u_select (
    .clk(clk),
    .reset_n(reset_n),
    .request(request),
    .advance(request_any),
    .grant(request_grant),
    .any(request_any)
  );

  always_comb begin
    granted_line = '0;
    request_thread = '0;
    granted_cur = 1'b0;
    wait_cycles = 8'd0;
    for (int t = 0; t < THREADS; t++) begin
      granted_line = granted_line | (request_grant[t] ? line[t] : '0);
      request_thread = request_thread | (request_grant[t] ? TID_W'(t) : '0);
      granted_cur = granted_cur | (request_grant[t] & cur_slot[t]);
      wait_cycles = wait_cycles | (request_grant[t] ? wait_q[t] : 8'd0);
    end
  end

  // a prefetch goes to the next line, in the other slot
  assign request_line = granted_line + LINE_ADDR_W'(request_prefetch);
  assign request_bank = request_line[1:0];
  assign request_slot = granted_cur ^ request_prefetch;

  // request port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_req_valid <= 1'b0;
    end else begin
      fetch_req_valid <= request_any;
    end
  end

  always_ff @(posedge clk) begin
    if (request_any) begin
      fetch_req_line <= request_line;
    end
  end

  // one outstanding request per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic launch;
    logic answer;

    assign launch = request_any & (request_bank == 2'(b));
    assign answer = rsp_valid & (rsp_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_busy_q[b] <= 1'b0;
      end else if (launch) begin
        bank_busy_q[b] <= 1'b1;
      end else if (answer) begin
        bank_busy_q[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (launch) begin
        owner_thread_q[b] <= request_thread;
        owner_slot_q[b] <= request_slot;
      end
    end

    // round trip from the request register to the fetch-buffer write
    always_ff @(posedge clk) begin
      if (launch) begin
        rtt_q[b] <= 8'd1;
      end else if (rtt_q[b] != 8'hFF) begin
        rtt_q[b] <= rtt_q[b] + 8'd1;
      end
    end
  end

  // fill the owner's slot
  assign fill_valid = rsp_valid;
  assign fill_thread = owner_thread_q[rsp_bank];
  assign fill_slot = owner_slot_q[rsp_bank];
  assign rtt_valid = rsp_valid;
  assign rtt_cycles = rtt_q[rsp_bank];

  // cycles each thread has waited for its demand to leave
  for (genvar t = 0; t < THREADS; t++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!want_demand[t]) begin
        wait_q[t] <= 8'd1;
      end else if (wait_q[t] != 8'hFF) begin
        wait_q[t] <= wait_q[t] + 8'd1;
      end
    end
  end

  assign wait_valid = request_any & ~request_prefetch;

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

  response_for_busy_bank: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) !rsp_valid || bank_busy_q[rsp_bank]);
  request_to_free_bank: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) !request_any || bank_free[request_bank]);
  request_one_hot: assert property (@(posedge clk) disable iff (checks_armed !== 1'b1 || reset_n !== 1'b1) (request_grant & (request_grant - 1'b1)) == '0);

endmodule
