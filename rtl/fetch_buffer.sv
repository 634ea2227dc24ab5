// Per-thread fetch buffer

module fetch_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data
);

  fakeregfile_64x64 u_rf_lo (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data[63:0]),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data[63:0]),
    .wmask_in({64{1'b1}})
  );

  fakeregfile_64x64 u_rf_hi (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data[127:64]),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data[127:64]),
    .wmask_in({64{1'b1}})
  );

endmodule
