// Instruction store bank of four 256x32 macros

module store_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // four slices of 32 bits on one address, slice k in u_ram<k>
  fakeram7_256x32 u_ram0 (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[31:0]),
    .rd_out(read_data[31:0])
  );

  fakeram7_256x32 u_ram1 (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[63:32]),
    .rd_out(read_data[63:32])
  );

  fakeram7_256x32 u_ram2 (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[95:64]),
    .rd_out(read_data[95:64])
  );

  fakeram7_256x32 u_ram3 (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[127:96]),
    .rd_out(read_data[127:96])
  );

endmodule
