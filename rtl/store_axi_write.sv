// Kernel store AXI4 write port

module store_axi_write
  import hailar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [3:0]             axi_awid,
  input  logic [13:0]            axi_awaddr,
  input  logic [7:0]             axi_awlen,
  input  logic [2:0]             axi_awsize,
  input  logic [1:0]             axi_awburst,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [LINE_W-1:0]      axi_wdata,
  input  logic [LINE_W/8-1:0]    axi_wstrb,
  input  logic                   axi_wlast,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [3:0]             axi_bid,
  output logic [1:0]             axi_bresp,

  output logic                   write_valid,
  output logic [LINE_ADDR_W-1:0] write_line,
  output logic [LINE_W-1:0]      write_data,
  input  logic                   write_done,
  output logic                   slverr
);

  localparam logic [2:0] SIZE_LINE = 3'd4;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic reset_active;
  logic address_clk;
  logic data_clk;

  logic             aw_valid_q;
  logic             aw_ready_q;
  logic [3:0]       aw_id;
  logic [13:0]      aw_addr;
  logic [7:0]       aw_len;
  logic [2:0]       aw_size;
  logic [1:0]       aw_burst;

  logic             w_valid_q;
  logic             w_ready_q;
  logic [LINE_W-1:0]   w_data;
  logic [LINE_W/8-1:0] w_strb;
  logic             w_last;

  logic                   burst_active;
  logic [LINE_ADDR_W-1:0] line;
  logic [7:0]             beats_left;
  logic                   beat_error_seen;
  logic                   write_pending;
  logic                   written;

  logic aw_new;
  logic aw_bad;
  logic beat_new;
  logic beat_bad;
  logic beat_good;
  logic beat_finish;
  logic last_beat;
  logic burst_end;
  logic error_seen_next;
  logic burst_active_next;
  logic write_pending_next;
  logic b_valid_next;

  assign reset_active = !rst_n;

  // Hold each channel's fields by gating their clock with the ready register.
  // The pins then go straight into the flops, and a captured beat stays put
  // while ready is low and the line waits for its bank phase.
  clock_gate u_address_gate (
    .clk(clk),
    .enable(axi_awready),
    .test_enable(scan_en),
    .rst_active(reset_active),
    .gated_clk(address_clk)
  );

  clock_gate u_data_gate (
    .clk(clk),
    .enable(axi_wready),
    .test_enable(scan_en),
    .rst_active(reset_active),
    .gated_clk(data_clk)
  );

  // capture address channel
  always_ff @(posedge address_clk) begin
    aw_id <= axi_awid;
    aw_addr <= axi_awaddr;
    aw_len <= axi_awlen;
    aw_size <= axi_awsize;
    aw_burst <= axi_awburst;
  end

  // capture write data channel
  always_ff @(posedge data_clk) begin
    w_data <= axi_wdata;
    w_strb <= axi_wstrb;
    w_last <= axi_wlast;
  end

  // sample valids every cycle
  always_ff @(posedge clk) begin
    aw_valid_q <= axi_awvalid;
    w_valid_q <= axi_wvalid;
  end

  // A handshake is seen one cycle late, from the sampled valid and the ready
  // that was in force at that edge.
  assign aw_new = aw_valid_q & aw_ready_q;
  assign beat_new = w_valid_q & w_ready_q;

  // check burst and beat
  assign aw_bad = (aw_addr[3:0] != 4'd0) | (aw_size != SIZE_LINE) | (aw_burst != BURST_INCR);
  assign last_beat = (beats_left == 8'd0);
  assign beat_bad = (w_strb != {(LINE_W/8){1'b1}}) | (w_last != last_beat);
  assign beat_good = beat_new & !beat_bad & !aw_bad;
  assign beat_finish = (beat_new & !beat_good) | written;
  assign burst_end = beat_finish & last_beat;
  assign error_seen_next = beat_error_seen | (beat_new & beat_bad);

  // next state
  assign burst_active_next = aw_new | (burst_active & !burst_end);
  assign write_pending_next = beat_good | (write_pending & !written);
  assign b_valid_next = burst_end | (axi_bvalid & !axi_bready);

  // track the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      burst_active <= 1'b0;
      write_pending <= 1'b0;
      written <= 1'b0;
      beat_error_seen <= 1'b0;
      beats_left <= 8'd0;
    end else begin
      aw_ready_q <= axi_awready;
      w_ready_q <= axi_wready;
      burst_active <= burst_active_next;
      write_pending <= write_pending_next;
      written <= write_done;
      if (aw_new) begin
        beat_error_seen <= 1'b0;
        beats_left <= aw_len;
      end else begin
        beat_error_seen <= error_seen_next;
        if (beat_finish) begin
          beats_left <= beats_left - 8'd1;
        end
      end
    end
  end

  // step the line address
  always_ff @(posedge clk) begin
    if (aw_new) begin
      line <= aw_addr[13:4];
    end else if (beat_finish) begin
      line <= line + 1'b1;
    end
  end

  // Raise a ready for one cycle at a time, because the handshake is only
  // known in the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_awready <= !axi_awready & !aw_new & !burst_active_next & !b_valid_next;
      axi_wready <= !axi_wready & !beat_new & burst_active_next & !write_pending_next;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bid <= 4'd0;
      axi_bresp <= RESP_OKAY;
    end else begin
      axi_bvalid <= b_valid_next;
      if (burst_end) begin
        axi_bid <= aw_id;
        axi_bresp <= (aw_bad | error_seen_next) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  assign slverr = burst_end & (aw_bad | error_seen_next);

  // Act on a finished bank write one cycle late, to keep the bank rotation
  // off the counters. The line's bank comes round again only five cycles
  // later, so the write is never repeated.
  assign write_valid = write_pending & !written;
  assign write_line = line;
  assign write_data = w_data;

  // arm the checks once a reset has been held for four edges
  // The initial values are for simulation only: from a random start the
  // reset register itself can read low for an edge before the pin's reset
  // arrives, so a short low is not taken as a reset. Only the checks read this.
  logic [3:0] reset_history = 4'b0000;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  // check port rules
  always_ff @(posedge clk) begin
    if (checks_armed === 1'b1 && rst_n === 1'b1) begin
      assert (!(write_done && !write_valid));
      assert (!(aw_new && burst_active));
      assert (!(beat_new && write_pending));
    end
  end

endmodule
