// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int PATTERN = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  int length [PORTS];
  bit polarity [PORTS];
  bit sent [PORTS][$];
  int failures = 0;
  int longest = 0;

  // shift clock at 100 MHz on both clocks
  always #5 clk = ~clk;

  // Leave the functional inputs open, since shift must not depend on them.
  `SCAN_TOP dut (
    .clk(clk),
`ifdef SCAN_RING_CLOCK
    .ring_clk(clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Return one bit of a chain's pattern, from a 16-bit LFSR seeded by port.
  function automatic bit pattern_bit(int port, int step);
    logic [15:0] state = 16'hace1 ^ 16'(port * 16'h9e37);
    for (int k = 0; k <= step; k++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  initial begin
    // read the chain lengths
    for (int port = 0; port < PORTS; port++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", port), length[port]) || length[port] < 1) begin
        $error("scan_shift: no length for scan port %0d", port);
        $finish;
      end
      if (length[port] > longest) longest = length[port];
    end
    $display("scan_shift: %0d chains, the longest %0d flops", PORTS, longest);

    // Drive a new bit on every chain at each falling edge, and compare the
    // output with the bit sent exactly one chain length earlier.
    for (int step = 0; step < longest + PATTERN; step++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        int age;
        age = step - length[port];
        if (age >= 0 && age < PATTERN) begin
          if ($isunknown(scan_out[port])) begin
            $error("scan_shift: scan_out[%0d] unknown %0d cycles after the pattern started", port, step);
            failures++;
          end else if (age == 0) begin
            polarity[port] = scan_out[port] ^ sent[port][0];
          end else if ((scan_out[port] ^ polarity[port]) !== sent[port][age]) begin
            $error("scan_shift: scan_out[%0d] bit %0d differs from scan_in after %0d cycles", port, age, length[port]);
            failures++;
          end
        end
        if (step < PATTERN) begin
          sent[port].push_back(pattern_bit(port, step));
          scan_in[port] = sent[port][step];
        end else begin
          scan_in[port] = 1'bx;
        end
      end
    end

    // summary by chain
    for (int port = 0; port < PORTS; port++) begin
      $display("scan_shift: chain %0d, %0d flops, %s", port, length[port],
               polarity[port] ? "inverting" : "not inverting");
    end
    if (failures) begin
      $error("scan_shift: FAIL, %0d mismatches", failures);
    end else begin
      $display("scan_shift: PASS, %0d bits through each of %0d chains", PATTERN, PORTS);
    end
    $finish;
  end

endmodule
