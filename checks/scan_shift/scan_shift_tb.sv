// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Bits checked on each chain once it is flushed
  localparam int PATTERN = 64;
  localparam int CYCLES = LONGEST + PATTERN;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] state = 32'h1234_5678;
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors = 0;

  scan_netlist u_netlist (
    .clock(clock),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock, 10 ns
  always #5 clock = ~clock;

  initial begin
    $display("scan_shift: shifting %0d chains for %0d cycles", CHAINS, CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      // Compare each chain's output with the bit sent its length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length(chain);
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ chain_inverts(chain);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            total_errors++;
            if (errors[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end

      // Send the next pseudo-random bits
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[cycle] = state[CHAINS-1:0];
      scan_in = state[CHAINS-1:0];
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d: length %0d, %0d bits checked, %0d wrong", chain, chain_length(chain), checked[chain], errors[chain]);
    if (total_errors == 0)
      $display("scan_shift: bench PASS");
    else
      $display("scan_shift: bench FAIL, %0d wrong bits", total_errors);
    $finish;
  end

endmodule
