// Lane statistics

module lane_stats
(
  input  logic        clk,
  input  logic        reset_n,

  // events
  input  logic        op_valid,
  input  logic        stall,
  input  logic        launch_busy,
  input  logic        wb_not_busy,
  input  logic        rtt_valid,
  input  logic [7:0]  rtt_cycles,
  input  logic        wait_valid,
  input  logic [7:0]  wait_cycles,

  // west port
  input  logic        stat_clear,
  output logic        stat_issue,
  output logic        stat_stall,
  output logic [7:0]  stat_fetch_rtt_max,
  output logic [7:0]  stat_fetch_wait_max,
  output logic [1:0]  stat_error
);

  logic       clear_q;
  logic       wait_valid_q;
  logic [7:0] wait_cycles_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= stat_clear;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_issue <= 1'b0;
      stat_stall <= 1'b0;
      stat_error <= 2'b00;
    end else begin
      stat_issue <= op_valid;
      stat_stall <= stall;
      stat_error <= {wb_not_busy, launch_busy};
    end
  end

  // Register the wait sample, which comes late out of the request arbiter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_valid_q <= 1'b0;
    end else begin
      wait_valid_q <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_cycles_q <= wait_cycles;
  end

  // Worst figures since reset or clear; a sample in the clearing cycle counts after the clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_fetch_rtt_max <= 8'd0;
    end else if (clear_q) begin
      stat_fetch_rtt_max <= rtt_valid ? rtt_cycles : 8'd0;
    end else if (rtt_valid & (rtt_cycles > stat_fetch_rtt_max)) begin
      stat_fetch_rtt_max <= rtt_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_fetch_wait_max <= 8'd0;
    end else if (clear_q) begin
      stat_fetch_wait_max <= wait_valid_q ? wait_cycles_q : 8'd0;
    end else if (wait_valid_q & (wait_cycles_q > stat_fetch_wait_max)) begin
      stat_fetch_wait_max <= wait_cycles_q;
    end
  end

endmodule
