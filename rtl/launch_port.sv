// Thread launch port

module launch_port
  import hailar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   launch_valid,
  output logic                   launch_ready,
  input  logic [1:0]             launch_lane,
  input  logic [TID_W-1:0]       launch_thread,
  input  logic [PC_W-1:0]        launch_pc,

  output logic [LANES-1:0]       lane_launch_valid,
  output logic [TID_W-1:0]       lane_launch_thread,
  output logic [PC_W-1:0]        lane_launch_pc
);

  logic               valid_q;
  logic               ready_q;
  logic [1:0]         lane_q;
  logic [TID_W-1:0]   thread_q;
  logic [PC_W-1:0]    pc_q;

  // sample the port every cycle
  always_ff @(posedge clk) begin
    valid_q <= launch_valid;
    lane_q <= launch_lane;
    thread_q <= launch_thread;
    pc_q <= launch_pc;
  end

  // The partitions take a launch in every cycle, so ready only waits for
  // the end of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ready <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      launch_ready <= 1'b1;
      ready_q <= launch_ready;
    end
  end

  // steer the launch to its lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_launch_valid <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        lane_launch_valid[n] <= valid_q & ready_q & (lane_q == n[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_launch_thread <= thread_q;
    lane_launch_pc <= pc_q;
  end

endmodule
