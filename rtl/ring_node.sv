// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_index,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    ACCESS,
    RESPONSE
  } state_t;

  state_t      state;
  logic        listening;
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        acknowledge_sync;
  logic        word;

  // sample the ring every cycle
  always_ff @(posedge ring_clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
  end

  // Ignore a word sampled at an edge where the node was still in reset.
  always_ff @(posedge ring_clk) begin
    listening <= ring_rst_n;
  end

  assign word = in_valid_q & listening;

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Raise the request only after the previous acknowledge has dropped, and
  // hold index and data while it is high.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      request_index <= 10'd0;
      request_data <= 32'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
      case (state)
        IDLE: begin
          if (word) begin
            request_write <= in_data_q[31];
            request_index <= in_data_q[9:0];
            state <= in_data_q[31] ? DATA : ACCESS;
          end
        end
        DATA: begin
          if (word) begin
            request_data <= in_data_q;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!request && !acknowledge_sync) begin
            request <= 1'b1;
          end
          if (request && acknowledge_sync) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= {response_error, request_write, 20'd0, request_index};
            state <= RESPONSE;
          end
        end
        default: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= response_data;
          request <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
