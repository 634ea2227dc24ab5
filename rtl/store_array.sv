// Kernel instruction store

module store_array
  import hailar_pkg::*;
(
  input  logic                          clk,
  input  logic [BANKS-1:0]              bank_enable,
  input  logic [BANKS-1:0]              bank_write,
  input  logic [BANKS-1:0][7:0]         bank_address,
  input  logic [LINE_W-1:0]             write_data,
  output logic [BANKS-1:0][LINE_W-1:0]  read_data
);

  // Bank b holds the lines with line[1:0] == b, at word line[9:2].
  store_bank u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(read_data[0])
  );

  store_bank u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(read_data[1])
  );

  store_bank u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data),
    .read_data(read_data[2])
  );

  store_bank u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data),
    .read_data(read_data[3])
  );

endmodule
