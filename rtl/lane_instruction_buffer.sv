// Per-thread instruction registers

module lane_instruction_buffer
  import hailar_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // pick and issue
  input  logic [THREADS-1:0]        grant,
  input  logic [THREADS-1:0]        pick_onehot,
  input  logic [TID_W-1:0]          pick_thread,
  output logic [31:0]               pick_instr,
  output logic                      pick_local,
  output logic                      pick_control,

  // read-ahead for the picked thread
  input  logic                      ahead_valid,
  input  logic                      ahead_slot,
  input  logic [1:0]                ahead_word,

  // refill of empty registers
  input  logic [THREADS-1:0]        run,
  input  logic [THREADS-1:0]        cur_slot,
  input  logic [THREADS-1:0][1:0]   pc_word,

  // fetch buffer read port
  output logic                      read_enable,
  output logic [5:0]                read_address,
  input  logic [LINE_W-1:0]         read_data,

  // predecoded state
  output logic [THREADS-1:0]        present,
  output logic [THREADS-1:0]        local_op,
  output logic [THREADS-1:0]        writes_rd,
  output logic [THREADS-1:0][4:0]   rd,
  output logic [THREADS-1:0][31:1]  need
);

  logic [THREADS-1:0]        refill_request;
  logic [THREADS-1:0]        refill_grant;
  logic                      refill_any;
  logic [TID_W-1:0]          refill_thread;
  logic                      refill_slot;
  logic [1:0]                refill_word;
  logic [TID_W-1:0]          read_thread;
  logic                      read_slot;
  logic [1:0]                read_word;
  logic                      read_valid_q;
  logic [TID_W-1:0]          read_thread_q;
  logic [1:0]                read_word_q;
  logic [THREADS-1:0]        loading;
  logic [31:0]               load_word;
  logic [31:1]               load_need;
  logic                      load_local;
  logic                      load_control;
  logic                      load_writes;
  logic [THREADS-1:0][31:0]  instr;
  logic [THREADS-1:0]        control;

  // refill candidates, leaving out the thread in I and the one being loaded
  assign refill_request = run & ~present & ~pick_onehot & ~loading;

  lane_select u_refill_select (
    .clk(clk),
    .reset_n(reset_n),
    .request(refill_request),
    .advance(refill_any & ~ahead_valid),
    .grant(refill_grant),
    .any(refill_any)
  );

  always_comb begin
    refill_thread = '0;
    refill_slot = 1'b0;
    refill_word = 2'b00;
    for (int t = 0; t < THREADS; t++) begin
      refill_thread = refill_thread | (refill_grant[t] ? TID_W'(t) : '0);
      refill_slot = refill_slot | (refill_grant[t] & cur_slot[t]);
      refill_word = refill_word | (refill_grant[t] ? pc_word[t] : 2'b00);
    end
  end

  // read port, read-ahead first
  assign read_enable = ahead_valid | refill_any;
  assign read_thread = ahead_valid ? pick_thread : refill_thread;
  assign read_slot = ahead_valid ? ahead_slot : refill_slot;
  assign read_word = ahead_valid ? ahead_word : refill_word;
  assign read_address = {read_thread, read_slot};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_thread_q <= read_thread;
    read_word_q <= read_word;
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      loading[t] = read_valid_q & (read_thread_q == TID_W'(t));
    end
  end

  // select the word and predecode it
  always_comb begin
    case (read_word_q)
      2'd0:    load_word = read_data[31:0];
      2'd1:    load_word = read_data[63:32];
      2'd2:    load_word = read_data[95:64];
      default: load_word = read_data[127:96];
    endcase
  end

  lane_predecode u_predecode (
    .word(load_word),
    .need(load_need),
    .local_op(load_local),
    .control(load_control),
    .writes_rd(load_writes)
  );

  // instruction registers, clock gated per thread
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic        load_clk;
    logic [31:0] instr_q;
    logic [31:1] need_q;
    logic        local_q;
    logic        control_q;
    logic        writes_q;
    logic        present_q;

    clock_gate u_load_gate (
      .clk(clk),
      .enable(loading[t]),
      .test_enable(scan_en),
      .rst_active(1'b0),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      instr_q <= load_word;
      need_q <= load_need;
      local_q <= load_local;
      control_q <= load_control;
      writes_q <= load_writes;
    end

    // present from load until the grant
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        present_q <= 1'b0;
      end else if (loading[t]) begin
        present_q <= 1'b1;
      end else if (grant[t]) begin
        present_q <= 1'b0;
      end
    end

    assign instr[t] = instr_q;
    assign control[t] = control_q;
    assign present[t] = present_q;
    assign local_op[t] = local_q;
    assign writes_rd[t] = writes_q;
    assign need[t] = need_q;
    assign rd[t] = instr_q[11:7];
  end

  // word of the picked thread
  always_comb begin
    pick_instr = '0;
    pick_local = 1'b0;
    pick_control = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      pick_instr = pick_instr | (pick_onehot[t] ? instr[t] : 32'd0);
      pick_local = pick_local | (pick_onehot[t] & local_op[t]);
      pick_control = pick_control | (pick_onehot[t] & control[t]);
    end
  end

endmodule
