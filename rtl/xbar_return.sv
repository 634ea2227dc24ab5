// Crossbar return register of one partition

module xbar_return
  import hailar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [BANKS-1:0]              grant,
  input  logic [BANKS-1:0][LINE_W-1:0]  bank_data,
  output logic                          fetch_rsp_valid,
  output logic [1:0]                    fetch_rsp_bank,
  output logic [LINE_W-1:0]             fetch_rsp_data
);

  logic [BANKS-1:0]  select;
  logic [LINE_W-1:0] line;

  // register the bank select while the macros read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= grant;
    end
  end

  // Keep the select after the macros to one AND-OR level of four, because
  // the far partition's return is the longest path at the top.
  always_comb begin
    line = '0;
    for (int b = 0; b < BANKS; b++) begin
      line = line | (bank_data[b] & {LINE_W{select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_valid <= 1'b0;
      fetch_rsp_bank <= 2'd0;
    end else begin
      fetch_rsp_valid <= |select;
      fetch_rsp_bank <= {select[3] | select[2], select[3] | select[1]};
    end
  end

  always_ff @(posedge clk) begin
    fetch_rsp_data <= line;
  end

endmodule
