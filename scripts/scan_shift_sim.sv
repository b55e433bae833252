// Scan shift testbench: a pseudo-random stream into every scan_in, scan_out recorded each cycle
module ccx_scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1000;

  // Shift clock, 10 ns on both clocks
  logic shift_clk = 1'b0;

  initial begin
    forever begin
      #5ns;
      shift_clk = ~shift_clk;
    end
  end

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Design under test, with its port list written by the driver
  `include "scan_shift_dut.svh"

  // Pattern, one 32-bit LFSR per chain with its own seed, so that swapped chains show
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
  end

  // Stream
  // A new bit goes in after each falling edge, and scan_out is read 1 ns later. A chain of N flops
  // thus returns bit t at line t + N, and a plain wire at line t.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge shift_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #1ns;
      $display("S %b %b", scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
