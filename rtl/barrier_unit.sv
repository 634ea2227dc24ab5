// Barrier unit

module barrier_unit
  import hailar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  arrive_valid,
  input  logic [LANES-1:0][TID_W-1:0]       arrive_thread,
  input  logic [LANES-1:0][2:0]             arrive_group,
  output logic [LANES-1:0][THREADS-1:0]     release_threads,

  input  logic                              mask_write,
  input  logic [4:0]                        mask_index,
  input  logic [31:0]                       mask_data,
  input  logic [4:0]                        mask_read_index,
  output logic [31:0]                       mask_read_data,

  output logic                              error_nonmember,
  output logic                              error_duplicate
);

  localparam int ALL = LANES * THREADS;

  logic [LANES-1:0]            arrive_valid_q;
  logic [LANES-1:0][TID_W-1:0] arrive_thread_q;
  logic [LANES-1:0][2:0]       arrive_group_q;

  logic [GROUPS-1:0][ALL-1:0]  mask;
  logic [ALL-1:0]              staging;
  logic                        commit;
  logic [2:0]                  commit_group;
  logic [ALL-1:0]              arrived;
  logic [ALL-1:0][2:0]         group;
  logic [GROUPS-1:0]           fire;

  logic                        reset_active;
  logic [GROUPS-1:0]           mask_clk;
  logic [GROUPS-1:0]           group_live;
  logic [GROUPS-1:0]           commit_hit;
  logic                        staging_any;
  logic [GROUPS-1:0][ALL-1:0]  named;
  logic [GROUPS-1:0]           complete;
  logic [ALL-1:0]              hit;
  logic [ALL-1:0][2:0]         hit_group;
  logic [ALL-1:0]              member;
  logic [ALL-1:0]              clear;
  logic [ALL-1:0]              live;
  logic [ALL-1:0]              accept;
  logic [ALL-1:0]              nonmember;
  logic [ALL-1:0]              duplicate;

  // register arrivals at the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid_q <= '0;
    end else begin
      arrive_valid_q <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_thread_q <= arrive_thread;
    arrive_group_q <= arrive_group;
  end

  // Stage mask words 0 to 2, and commit on word 3 in the following cycle.
  // The staging words are shared by the eight groups, so a group is written
  // as four words in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= '0;
      commit <= 1'b0;
      commit_group <= 3'd0;
    end else begin
      commit <= mask_write & (mask_index[1:0] == 2'd3);
      // Write each staging word at a constant offset: a variable part-select
      // base here reaches the mutant build as a negative index that its
      // simulator misreads.
      for (int word = 0; word < LANES; word++) begin
        if (mask_write && mask_index[1:0] == word[1:0]) begin
          staging[word*THREADS +: THREADS] <= mask_data[THREADS-1:0];
        end
      end
      if (mask_write) begin
        commit_group <= mask_index[4:2];
      end
    end
  end

  always_comb begin
    staging_any = |staging;
    for (int g = 0; g < GROUPS; g++) begin
      commit_hit[g] = commit & (commit_group == g[2:0]);
    end
  end

  // A group is live once a non-empty mask is committed. The mask flops
  // themselves have no reset, and every use of them is qualified by it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_live <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (commit_hit[g]) begin
          group_live[g] <= staging_any;
        end
      end
    end
  end

  // Gate each mask row's clock with its commit instead of a load mux on
  // every bit.
  assign reset_active = !rst_n;

  for (genvar g = 0; g < GROUPS; g++) begin : g_mask
    clock_gate u_gate (
      .clk(clk),
      .enable(commit_hit[g]),
      .test_enable(scan_en),
      .rst_active(reset_active),
      .gated_clk(mask_clk[g])
    );

    logic [ALL-1:0] row;

    always_ff @(posedge mask_clk[g]) begin
      row <= staging;
    end

    assign mask[g] = row;
  end

  // read a committed mask word
  always_comb begin
    mask_read_data = '0;
    if (group_live[mask_read_index[4:2]]) begin
      mask_read_data[THREADS-1:0] = mask[mask_read_index[4:2]][mask_read_index[1:0]*THREADS +: THREADS];
    end
  end

  // Find complete groups. An arrival can only name a group while its thread
  // is a member, so a group is complete when every member names it.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < ALL; i++) begin
        named[g][i] = arrived[i] & (group[i] == g[2:0]);
      end
      complete[g] = group_live[g] & (&(~mask[g] | named[g]));
    end
  end

  // A fire takes effect one cycle after detection. A group that fires now, or
  // whose mask is committed now, is not detected again until the state
  // that this changes is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire <= '0;
    end else begin
      fire <= complete & ~fire & ~commit_hit;
    end
  end

  // Clear arrivals of fired groups and of members that a commit removes,
  // then judge new arrivals against the state left and the mask being
  // committed.
  always_comb begin
    for (int i = 0; i < ALL; i++) begin
      hit[i] = arrive_valid_q[i / THREADS] & (arrive_thread_q[i / THREADS] == TID_W'(i % THREADS));
      hit_group[i] = arrive_group_q[i / THREADS];
      if (commit_hit[hit_group[i]]) begin
        member[i] = staging[i];
      end else begin
        member[i] = group_live[hit_group[i]] & mask[hit_group[i]][i];
      end
      clear[i] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        clear[i] = clear[i] | (named[g][i] & (fire[g] | (commit_hit[g] & !staging[i])));
      end
      live[i] = arrived[i] & !clear[i];
      duplicate[i] = hit[i] & live[i];
      nonmember[i] = hit[i] & !live[i] & !member[i];
      accept[i] = hit[i] & !live[i] & member[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      arrived <= live | accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ALL; i++) begin
      if (accept[i]) begin
        group[i] <= hit_group[i];
      end
    end
  end

  // release cleared and non-member threads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_threads <= '0;
    end else begin
      release_threads <= clear | nonmember;
    end
  end

  assign error_nonmember = |nonmember;
  assign error_duplicate = |duplicate;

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

  // check that every arrival names a group holding its thread
  always_ff @(posedge clk) begin
    if (checks_armed === 1'b1 && rst_n === 1'b1) begin
      for (int i = 0; i < ALL; i++) begin
        assert (!arrived[i] || (group_live[group[i]] && mask[group[i]][i]));
      end
    end
  end

endmodule
