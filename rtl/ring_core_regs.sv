// Ring-visible configuration and status registers

module ring_core_regs
  import hailar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          access,
  input  logic                          access_write,
  input  logic [9:0]                    access_index,
  input  logic [31:0]                   access_data,
  output logic                          access_valid,
  output logic [31:0]                   access_read_data,

  output logic                          mask_write,
  output logic [4:0]                    mask_index,
  output logic [31:0]                   mask_data,
  input  logic [31:0]                   mask_read_data,

  output logic [LANES-1:0]              lane_enable,
  output logic [LANES-1:0]              stat_clear,
  input  logic [LANES-1:0]              stat_issue,
  input  logic [LANES-1:0]              stat_stall,
  input  logic [LANES-1:0][1:0]         stat_error,
  input  logic [LANES-1:0][7:0]         stat_fetch_rtt_max,
  input  logic [LANES-1:0][7:0]         stat_fetch_wait_max,

  input  logic                          error_nonmember,
  input  logic                          error_duplicate,
  input  logic                          error_slverr
);

  logic [LANES-1:0]             issue_q;
  logic [LANES-1:0]             stall_q;
  logic [LANES-1:0][1:0]        lane_error_q;
  logic [LANES-1:0][7:0]        rtt_max_q;
  logic [LANES-1:0][7:0]        wait_max_q;
  logic [ERR_BITS-1:0]          error_flags;
  logic [LANES-1:0][31:0]       issue_count;
  logic [LANES-1:0][31:0]       stall_count;

  logic                         write;
  logic                         hit_mask;
  logic                         hit_enable;
  logic                         hit_error;
  logic [LANES-1:0]             hit_issue;
  logic [LANES-1:0]             hit_stall;
  logic [LANES-1:0]             hit_fetch;
  logic [ERR_BITS-1:0]          error_set;
  logic                         launch_busy;
  logic                         wb_not_busy;

  // decode the index
  always_comb begin
    hit_mask = (access_index[9:5] == REG_MASK_BASE[9:5]);
    hit_enable = (access_index == REG_LANE_ENABLE);
    hit_error = (access_index == REG_ERROR);
    for (int n = 0; n < LANES; n++) begin
      hit_issue[n] = (access_index == REG_ISSUE_BASE + 10'(n));
      hit_stall[n] = (access_index == REG_STALL_BASE + 10'(n));
      hit_fetch[n] = (access_index == REG_FETCH_BASE + 10'(n));
    end
  end

  assign access_valid = hit_mask | hit_enable | hit_error | (|hit_issue) | (|hit_stall) | (|hit_fetch);
  assign write = access & access_write;

  // pass mask words to the barrier unit
  assign mask_write = write & hit_mask;
  assign mask_index = access_index[4:0];
  assign mask_data = access_data;

  // select read data
  always_comb begin
    access_read_data = 32'd0;
    if (hit_mask) begin
      access_read_data = mask_read_data;
    end
    if (hit_enable) begin
      access_read_data[LANES-1:0] = lane_enable;
    end
    if (hit_error) begin
      access_read_data[ERR_BITS-1:0] = error_flags;
    end
    for (int n = 0; n < LANES; n++) begin
      if (hit_issue[n]) begin
        access_read_data = issue_count[n];
      end
      if (hit_stall[n]) begin
        access_read_data = stall_count[n];
      end
      if (hit_fetch[n]) begin
        access_read_data[15:0] = {wait_max_q[n], rtt_max_q[n]};
      end
    end
  end

  // register partition status at the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= '0;
      stall_q <= '0;
      lane_error_q <= '0;
    end else begin
      issue_q <= stat_issue;
      stall_q <= stat_stall;
      lane_error_q <= stat_error;
    end
  end

  always_ff @(posedge clk) begin
    rtt_max_q <= stat_fetch_rtt_max;
    wait_max_q <= stat_fetch_wait_max;
  end

  // lane enables and fetch-figure clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '1;
      stat_clear <= '0;
    end else begin
      if (write && hit_enable) begin
        lane_enable <= access_data[LANES-1:0];
      end
      for (int n = 0; n < LANES; n++) begin
        stat_clear[n] <= write & hit_fetch[n];
      end
    end
  end

  // Count from zero in the cycle of a clearing write, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
      stall_count <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (write && hit_issue[n]) begin
          issue_count[n] <= 32'(issue_q[n]);
        end else begin
          issue_count[n] <= issue_count[n] + 32'(issue_q[n]);
        end
        if (write && hit_stall[n]) begin
          stall_count[n] <= 32'(stall_q[n]);
        end else begin
          stall_count[n] <= stall_count[n] + 32'(stall_q[n]);
        end
      end
    end
  end

  // Set error flags ahead of a write-one-to-clear in the same cycle.
  always_comb begin
    launch_busy = 1'b0;
    wb_not_busy = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      launch_busy = launch_busy | lane_error_q[n][0];
      wb_not_busy = wb_not_busy | lane_error_q[n][1];
    end
    error_set = '0;
    error_set[ERR_BAR_NONMEMBER] = error_nonmember;
    error_set[ERR_BAR_DUPLICATE] = error_duplicate;
    error_set[ERR_LAUNCH_BUSY] = launch_busy;
    error_set[ERR_WB_NOT_BUSY] = wb_not_busy;
    error_set[ERR_AXI_SLVERR] = error_slverr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      if (write && hit_error) begin
        error_flags <= (error_flags & ~access_data[ERR_BITS-1:0]) | error_set;
      end else begin
        error_flags <= error_flags | error_set;
      end
    end
  end

endmodule
