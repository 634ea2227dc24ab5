// Line crossbar slots and bank rotation

module xbar_arbiter
  import hailar_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [LANES-1:0]                      request_valid,
  input  logic [LANES-1:0][LINE_ADDR_W-1:0]     request_line,

  input  logic                                  write_valid,
  input  logic [LINE_ADDR_W-1:0]                write_line,
  output logic                                  write_done,

  output logic [BANKS-1:0]                      bank_enable,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][7:0]                 bank_address,

  output logic [LANES-1:0][BANKS-1:0]           return_grant
);

  localparam int REQUESTERS = LANES + 1;
  localparam int WRITER = LANES;

  logic [REQUESTERS-1:0]            phase;
  logic [LANES-1:0][BANKS-1:0]      pending;
  logic [LANES-1:0][BANKS-1:0][7:0] slot_word;

  logic [BANKS-1:0][REQUESTERS-1:0] serve;
  logic [BANKS-1:0][LANES-1:0]      owner_read;
  logic [BANKS-1:0]                 read_valid;
  logic [BANKS-1:0]                 bank_writes;
  logic [LANES-1:0]                 owner_served;
  logic [LANES-1:0][BANKS-1:0]      same_line;
  logic [LANES-1:0][BANKS-1:0]      coalesce;
  logic [LANES-1:0][BANKS-1:0]      capture;

  // In cycle t bank b serves requester (t + b) mod 5, so the phase register
  // holds t mod 5 one-hot and each bank reads it rotated by its number.
  for (genvar b = 0; b < BANKS; b++) begin : g_serve
    for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
      assign serve[b][r] = phase[(r + REQUESTERS - b) % REQUESTERS];
    end
  end

  // rotate the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= {{(REQUESTERS-1){1'b0}}, 1'b1};
    end else begin
      phase <= {phase[REQUESTERS-2:0], phase[REQUESTERS-1]};
    end
  end

  // drive the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_valid[b] = 1'b0;
      bank_address[b] = 8'd0;
      for (int p = 0; p < LANES; p++) begin
        owner_read[b][p] = serve[b][p] & pending[p][b];
        read_valid[b] = read_valid[b] | owner_read[b][p];
        bank_address[b] = bank_address[b] | (slot_word[p][b] & {8{owner_read[b][p]}});
      end
      bank_writes[b] = serve[b][WRITER] & write_valid & (write_line[1:0] == b[1:0]);
      bank_address[b] = bank_address[b] | (write_line[LINE_ADDR_W-1:2] & {8{bank_writes[b]}});
      bank_enable[b] = read_valid[b] | bank_writes[b];
      bank_write[b] = bank_writes[b];
    end
  end

  assign write_done = |bank_writes;

  // Return a bank read to its owner, and also to every partition that waits
  // on the same line in that bank and is not served by its own phase. A
  // partition that could take two coalesced lines takes the lowest bank.
  // Slot words are compared pair by pair, not against the bank address, to
  // keep the address mux off this path.
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      owner_served[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        owner_served[p] = owner_served[p] | owner_read[b][p];
        same_line[p][b] = 1'b0;
        for (int o = 0; o < LANES; o++) begin
          if (o != p) begin
            same_line[p][b] = same_line[p][b] | (owner_read[b][o] & (slot_word[p][b] == slot_word[o][b]));
          end
        end
        same_line[p][b] = same_line[p][b] & pending[p][b];
      end
      for (int b = 0; b < BANKS; b++) begin
        coalesce[p][b] = same_line[p][b] & !owner_served[p];
        for (int lower = 0; lower < b; lower++) begin
          coalesce[p][b] = coalesce[p][b] & !same_line[p][lower];
        end
        return_grant[p][b] = owner_read[b][p] | coalesce[p][b];
      end
    end
  end

  // take requests into the slots
  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        capture[p][b] = request_valid[p] & (request_line[p][1:0] == b[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= capture | (pending & ~return_grant);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (capture[p][b]) begin
          slot_word[p][b] <= request_line[p][LINE_ADDR_W-1:2];
        end
      end
    end
  end

  // Count how long each slot has waited, for the bound check below only.
  logic [LANES-1:0][BANKS-1:0][2:0] slot_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (pending[p][b] && !return_grant[p][b]) begin
            slot_wait[p][b] <= slot_wait[p][b] + 3'd1;
          end else begin
            slot_wait[p][b] <= 3'd0;
          end
        end
      end
    end
  end

  // arm the checks once a reset has been held for four edges
  // The initial values are for simulation only: from a random start the
  // reset register itself can read low for an edge before the pin's reset
  // arrives, so a short low is not taken as a reset. Only the checks read this.
  logic [3:0] reset_history = 4'b0000;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  // check rotation, one return per partition and the wait bound
  always_ff @(posedge clk) begin
    if (checks_armed === 1'b1 && rst_n === 1'b1) begin
      assert (phase != '0 && (phase & (phase - 1'b1)) == '0);
      for (int p = 0; p < LANES; p++) begin
        assert ((return_grant[p] & (return_grant[p] - 1'b1)) == '0);
        assert ((capture[p] & pending[p]) == '0);
        for (int b = 0; b < BANKS; b++) begin
          assert (!pending[p][b] || slot_wait[p][b] <= 3'd4);
        end
      end
    end
  end

endmodule
