// Register scoreboard

module lane_scoreboard
  import hailar_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // pick sets the destination
  input  logic [THREADS-1:0]        grant,
  input  logic [THREADS-1:0]        writes_rd,
  input  logic [THREADS-1:0][4:0]   rd,

  // writeback clears it
  input  logic                      wb_valid,
  input  logic [TID_W-1:0]          wb_thread,
  input  logic [4:0]                wb_rd,
  output logic                      wb_not_busy,

  // hazard per thread
  input  logic [THREADS-1:0][31:1]  need,
  output logic [THREADS-1:0]        conflict
);

  logic [4:0]                pick_rd;
  logic                      pick_writes;
  logic [31:1]               set_register;
  logic [31:1]               clear_register;
  logic [THREADS-1:0]        clear_thread;
  logic [THREADS-1:0]        row_hit;
  logic [THREADS-1:0][31:1]  busy_q;

  // destination of the granted thread
  always_comb begin
    pick_rd = 5'd0;
    pick_writes = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      pick_rd = pick_rd | (grant[t] ? rd[t] : 5'd0);
      pick_writes = pick_writes | (grant[t] & writes_rd[t]);
    end
  end

  always_comb begin
    for (int r = 1; r < 32; r++) begin
      set_register[r] = pick_writes & (pick_rd == 5'(r));
      clear_register[r] = wb_rd == 5'(r);
    end
    for (int t = 0; t < THREADS; t++) begin
      clear_thread[t] = wb_valid & (wb_thread == TID_W'(t));
    end
  end

  // busy bits
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy_q[t] <= '0;
      end else begin
        busy_q[t] <= (busy_q[t] & ~({31{clear_thread[t]}} & clear_register)) | ({31{grant[t]}} & set_register);
      end
    end

    assign conflict[t] = |(need[t] & busy_q[t]);
    assign row_hit[t] = clear_thread[t] & |(busy_q[t] & clear_register);
  end

  // a writeback to x0 carries only a next PC
  assign wb_not_busy = wb_valid & (wb_rd != 5'd0) & ~|row_hit;

endmodule
