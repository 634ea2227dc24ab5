// Register ring core-side handshake

module ring_core_port (
  input  logic        clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_index,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_index,
  output logic [31:0] access_data,
  input  logic        access_valid,
  input  logic [31:0] access_read_data
);

  logic request_sync;
  logic start;

  // This side runs on the ring reset, brought into clk, so that a core reset
  // never cuts an access short or clears its read data while the ring node
  // samples it.
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign start = request_sync & !acknowledge;

  // The request fields have been stable since before the request rose.
  assign access = start & core_rst_n;
  assign access_write = request_write;
  assign access_index = request_index;
  assign access_data = request_data;

  // answer and hold until the request drops
  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else begin
      if (start) begin
        acknowledge <= 1'b1;
        response_error <= !core_rst_n | !access_valid;
        response_data <= (core_rst_n & access_valid & !request_write) ? access_read_data : 32'd0;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
