// Thread table

module lane_thread_table
  import hailar_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // launch
  input  logic                          launch_valid,
  input  logic [TID_W-1:0]              launch_thread,
  input  logic [PC_W-1:0]               launch_pc,
  output logic                          launch_busy,

  // picked thread in I
  input  logic                          pick_valid,
  input  logic [THREADS-1:0]            pick_onehot,
  input  logic [TID_W-1:0]              pick_thread,
  input  logic                          pick_local,
  input  logic                          pick_control,
  input  logic [3:0]                    pick_csr,
  output logic [PC_W-1:0]               pick_pc,
  output logic                          ahead_valid,
  output logic                          ahead_slot,
  output logic [1:0]                    ahead_word,

  // writeback
  input  logic                          wb_valid,
  input  logic                          wb_pc_valid,
  input  logic [TID_W-1:0]              wb_thread,
  input  logic [PC_W-1:0]               wb_pc,

  // barrier
  input  logic [THREADS-1:0]            release_pulse,
  output logic                          bar_arrive_valid,
  output logic [TID_W-1:0]              bar_arrive_thread,
  output logic [2:0]                    bar_arrive_group,

  // line requests and fills
  output logic [THREADS-1:0]            want_demand,
  output logic [THREADS-1:0]            want_prefetch,
  output logic [THREADS-1:0][PC_W-1:0]  pc,
  output logic [THREADS-1:0]            cur_slot,
  input  logic [THREADS-1:0]            request_grant,
  input  logic                          request_prefetch,
  input  logic [LINE_ADDR_W-1:0]        request_line,
  input  logic                          fill_valid,
  input  logic [TID_W-1:0]              fill_thread,
  input  logic                          fill_slot,

  // status
  input  logic [THREADS-1:0]            conflict,
  output logic [THREADS-1:0]            run
);

  // thread states
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RUN = 3'd1;
  localparam logic [2:0] FETCH_WAIT = 3'd2;
  localparam logic [2:0] BAR_WAIT = 3'd3;
  localparam logic [2:0] REDIRECT_WAIT = 3'd4;
  localparam logic [2:0] EXITING = 3'd5;

  logic [THREADS-1:0]                         next_ok;
  logic [THREADS-1:0][1:0]                    line_valid;
  logic [THREADS-1:0][1:0]                    line_inflight;
  logic [THREADS-1:0][1:0][LINE_ADDR_W-1:0]   tag;
  logic [THREADS-1:0]                         flag;
  logic [THREADS-1:0]                         idle;

  logic [PC_W-1:0]         issue_pc;
  logic [PC_W-1:0]         issue_pc_next;
  logic                    issue_cur;
  logic                    issue_next_ok;
  logic                    issue_other_valid;
  logic                    issue_other_inflight;
  logic                    issue_flag;
  logic                    issue_crossing;
  logic                    issue_arrive;
  logic                    issue_wait;
  logic                    issue_exit;
  logic                    issue_advance;
  logic                    issue_hit;
  logic                    issue_block;
  logic                    issue_cur_next;
  logic                    issue_evict;
  logic                    issue_next_ok_next;
  logic [2:0]              issue_state;

  logic [THREADS-1:0]      redirect_select;
  logic [LINE_ADDR_W-1:0]  redirect_line;
  logic [LINE_ADDR_W-1:0]  redirect_line_next;
  logic [1:0][LINE_ADDR_W-1:0] redirect_tag;
  logic [1:0]              redirect_valid;
  logic [1:0]              redirect_inflight;
  logic [1:0]              redirect_here;
  logic [1:0]              redirect_ahead;
  logic                    redirect_cur_next;
  logic                    redirect_evict;
  logic                    redirect_next_ok_next;

  logic [THREADS-1:0]      launch_select;
  logic [THREADS-1:0]      fill_select;

  // fields of the picked thread
  always_comb begin
    issue_pc = '0;
    issue_cur = 1'b0;
    issue_next_ok = 1'b0;
    issue_other_valid = 1'b0;
    issue_other_inflight = 1'b0;
    issue_flag = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      issue_pc = issue_pc | (pick_onehot[t] ? pc[t] : '0);
      issue_cur = issue_cur | (pick_onehot[t] & cur_slot[t]);
      issue_next_ok = issue_next_ok | (pick_onehot[t] & next_ok[t]);
      issue_other_valid = issue_other_valid | (pick_onehot[t] & line_valid[t][~cur_slot[t]]);
      issue_other_inflight = issue_other_inflight | (pick_onehot[t] & line_inflight[t][~cur_slot[t]]);
      issue_flag = issue_flag | (pick_onehot[t] & (flag[t] | release_pulse[t]));
    end
  end

  assign pick_pc = issue_pc;

  // custom CSR address bits 3:0 name the local operation
  assign issue_arrive = pick_local & ~pick_csr[3];
  assign issue_wait = pick_local & pick_csr[3] & ~pick_csr[0];
  assign issue_exit = pick_local & pick_csr[3] & pick_csr[0];

  // advance to the next word and find its line
  assign issue_pc_next = issue_pc + PC_W'(1);
  assign issue_crossing = &issue_pc[1:0];
  assign issue_advance = pick_valid & ~pick_control & ~issue_exit;
  assign issue_hit = ~issue_crossing | (issue_next_ok & issue_other_valid);
  assign issue_block = issue_wait & ~issue_flag;
  assign ahead_valid = issue_advance & issue_hit;
  assign ahead_slot = issue_cur ^ issue_crossing;
  assign ahead_word = issue_pc_next[1:0];

  // A miss reuses the slot that has no fetch outstanding, because a response must find its slot unchanged.
  assign issue_cur_next = issue_cur ^ (issue_crossing & (issue_next_ok | ~issue_other_inflight));
  assign issue_evict = issue_crossing & ~issue_next_ok;
  assign issue_next_ok_next = ~issue_crossing & issue_next_ok;

  always_comb begin
    if (pick_control) begin
      issue_state = REDIRECT_WAIT;
    end else if (issue_exit) begin
      issue_state = EXITING;
    end else if (issue_block) begin
      issue_state = BAR_WAIT;
    end else if (issue_hit) begin
      issue_state = RUN;
    end else begin
      issue_state = FETCH_WAIT;
    end
  end

  // barrier arrival port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bar_arrive_valid <= 1'b0;
    end else begin
      bar_arrive_valid <= issue_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_arrive) begin
      bar_arrive_thread <= pick_thread;
      bar_arrive_group <= pick_csr[2:0];
    end
  end

  // look up the redirect target in the thread's two slots
  always_comb begin
    redirect_tag = '0;
    redirect_valid = 2'b00;
    redirect_inflight = 2'b00;
    for (int t = 0; t < THREADS; t++) begin
      redirect_select[t] = wb_thread == TID_W'(t);
      redirect_tag = redirect_tag | (redirect_select[t] ? tag[t] : '0);
      redirect_valid = redirect_valid | (redirect_select[t] ? line_valid[t] : 2'b00);
      redirect_inflight = redirect_inflight | (redirect_select[t] ? line_inflight[t] : 2'b00);
    end
  end

  assign redirect_line = wb_pc[PC_W-1:2];
  assign redirect_line_next = redirect_line + LINE_ADDR_W'(1);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      redirect_here[s] = (redirect_valid[s] | redirect_inflight[s]) & (redirect_tag[s] == redirect_line);
      redirect_ahead[s] = (redirect_valid[s] | redirect_inflight[s]) & (redirect_tag[s] == redirect_line_next);
    end
  end

  // on a miss keep a slot in flight, else keep the one holding the next line
  always_comb begin
    if (redirect_here[0]) begin
      redirect_cur_next = 1'b0;
    end else if (redirect_here[1]) begin
      redirect_cur_next = 1'b1;
    end else if (redirect_inflight[1]) begin
      redirect_cur_next = 1'b0;
    end else if (redirect_inflight[0]) begin
      redirect_cur_next = 1'b1;
    end else begin
      redirect_cur_next = ~redirect_ahead[1];
    end
  end

  assign redirect_evict = ~|redirect_here;
  assign redirect_next_ok_next = redirect_cur_next ? redirect_ahead[0] : redirect_ahead[1];

  // launch and fill selects
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      launch_select[t] = launch_thread == TID_W'(t);
      fill_select[t] = fill_valid & (fill_thread == TID_W'(t));
    end
  end

  // Launch of a slot that is busy or does not exist is refused.
  assign launch_busy = launch_valid & ~|(launch_select & idle);

  // per-thread state
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic [2:0]             state_q;
    logic [2:0]             state_next;
    logic [PC_W-1:0]        pc_q;
    logic                   pc_clk;
    logic                   cur_q;
    logic                   next_ok_q;
    logic [1:0]             valid_q;
    logic [1:0]             inflight_q;
    logic                   flag_q;
    logic                   pending_q;
    logic                   launch_event;
    logic                   pick_event;
    logic                   advance_event;
    logic                   redirect_event;
    logic                   request_slot;
    logic                   cur_valid;
    logic                   cur_inflight;
    logic                   drained;

    assign launch_event = launch_valid & launch_select[t] & (state_q == IDLE);
    assign pick_event = pick_onehot[t];
    assign advance_event = pick_event & issue_advance;
    assign redirect_event = wb_valid & wb_pc_valid & redirect_select[t] & (state_q == REDIRECT_WAIT);
    assign request_slot = cur_q ^ request_prefetch;
    assign cur_valid = valid_q[cur_q];
    assign cur_inflight = inflight_q[cur_q];
    assign drained = ~|inflight_q & ~pending_q & ~conflict[t];

    // state
    always_comb begin
      state_next = state_q;
      case (state_q)
        IDLE: begin
          if (launch_event) begin
            state_next = FETCH_WAIT;
          end
        end
        RUN: begin
          if (pick_event) begin
            state_next = issue_state;
          end
        end
        FETCH_WAIT: begin
          if (cur_valid) begin
            state_next = RUN;
          end
        end
        BAR_WAIT: begin
          if (release_pulse[t]) begin
            state_next = FETCH_WAIT;
          end
        end
        REDIRECT_WAIT: begin
          if (redirect_event) begin
            state_next = FETCH_WAIT;
          end
        end
        EXITING: begin
          if (drained) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state_q <= IDLE;
      end else begin
        state_q <= state_next;
      end
    end

    // program counter, clock gated
    clock_gate u_pc_gate (
      .clk(clk),
      .enable(launch_event | pick_event | redirect_event),
      .test_enable(scan_en),
      .rst_active(1'b0),
      .gated_clk(pc_clk)
    );

    always_ff @(posedge pc_clk) begin
      pc_q <= ({PC_W{launch_event}} & launch_pc) | ({PC_W{redirect_event}} & wb_pc) | ({PC_W{pick_event}} & issue_pc_next);
    end

    // current slot and next-line slot
    always_ff @(posedge clk) begin
      if (launch_event) begin
        cur_q <= 1'b0;
      end else if (advance_event) begin
        cur_q <= issue_cur_next;
      end else if (redirect_event) begin
        cur_q <= redirect_cur_next;
      end
    end

    always_ff @(posedge clk) begin
      if (launch_event) begin
        next_ok_q <= 1'b0;
      end else if (advance_event) begin
        next_ok_q <= issue_next_ok_next;
      end else if (redirect_event) begin
        next_ok_q <= redirect_next_ok_next;
      end else if (request_grant[t] & request_prefetch) begin
        next_ok_q <= 1'b1;
      end
    end

    // Clear the line slots and the release flag at launch, not at exit, because nothing reads an idle slot's copies.
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic evict;
      logic request;
      logic fill;
      logic tag_clk;
      logic [LINE_ADDR_W-1:0] tag_q;

      assign evict = (advance_event & issue_evict & (issue_cur_next == 1'(s))) | (redirect_event & redirect_evict & (redirect_cur_next == 1'(s)));
      assign request = request_grant[t] & (request_slot == 1'(s));
      assign fill = fill_select[t] & (fill_slot == 1'(s));

      always_ff @(posedge clk) begin
        if (launch_event | evict | request) begin
          valid_q[s] <= 1'b0;
        end else if (fill) begin
          valid_q[s] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (launch_event | fill) begin
          inflight_q[s] <= 1'b0;
        end else if (request) begin
          inflight_q[s] <= 1'b1;
        end
      end

      clock_gate u_tag_gate (
        .clk(clk),
        .enable(request),
        .test_enable(scan_en),
        .rst_active(1'b0),
        .gated_clk(tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= request_line;
      end

      assign tag[t][s] = tag_q;
    end

    // barrier release flag and arrival
    always_ff @(posedge clk) begin
      if (launch_event | (pick_event & issue_wait)) begin
        flag_q <= 1'b0;
      end else if (release_pulse[t] & (state_q != BAR_WAIT)) begin
        flag_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_q <= 1'b0;
      end else if (pick_event & issue_arrive) begin
        pending_q <= 1'b1;
      end else if (release_pulse[t]) begin
        pending_q <= 1'b0;
      end
    end

    // requests
    assign want_demand[t] = ((state_q == FETCH_WAIT) | (state_q == BAR_WAIT)) & ~cur_valid & ~cur_inflight;
    assign want_prefetch[t] = (state_q == RUN) & ~next_ok_q & ~inflight_q[~cur_q] & ~pick_event;

    assign pc[t] = pc_q;
    assign cur_slot[t] = cur_q;
    assign next_ok[t] = next_ok_q;
    assign line_valid[t] = valid_q;
    assign line_inflight[t] = inflight_q;
    assign flag[t] = flag_q;
    assign idle[t] = state_q == IDLE;
    assign run[t] = state_q == RUN;
  end

endmodule
