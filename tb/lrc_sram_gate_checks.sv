// SRAM clock gate checks

module lrc_sram_gate_checks (
  input logic clk,
  input logic scan_en,
  input logic chip_enable,
  input logic gated_clk
);

  localparam int MESSAGE_LIMIT = 10;

  int edges = 0;
  bit expect_known = 1'b0;
  logic expect_enable;
  logic expect_shift;
  bit needed;
  string state;

  longint cycles = 0;
  longint enabled_edges = 0;
  longint shift_cycles = 0;
  longint unknown_cycles = 0;
  longint missing = 0;
  longint extra = 0;

  // Count the gated clock's rising edges, an edge from X included
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) edges++;
  end

  // Sample in the middle of each cycle. The edges counted since the last sample belong to the
  // rising edge just past, and the chip enable and scan enable sampled then are those that edge took.
  always @(negedge clk) begin
    if (expect_known) begin
      cycles++;
      if ($isunknown({expect_enable, expect_shift})) begin
        unknown_cycles++;
      end else begin
        state = expect_shift ? "in shift" : expect_enable ? "with the chip enable high" : "with the chip enable low";
        needed = expect_shift || expect_enable;
        if (expect_shift) shift_cycles++;
        if (needed && edges == 0) begin
          missing++;
          if (missing <= MESSAGE_LIMIT)
            $error("SRAM gate checks: %m: no gated clock edge in cycle %0d, %s", cycles, state);
        end else if (edges > int'(needed)) begin
          extra++;
          if (extra <= MESSAGE_LIMIT)
            $error("SRAM gate checks: %m: %0d gated clock edges in cycle %0d, %s", edges, cycles, state);
        end else if (expect_enable && !expect_shift) begin
          enabled_edges++;
        end
      end
    end

    edges = 0;
    expect_enable = chip_enable;
    expect_shift = scan_en;
    expect_known = 1'b1;
  end

  // Report the cycles checked, and fail a run that checked none
  final begin
    $display("GATE %m: %0d enabled edges in %0d cycles, %0d in shift, %0d with an unknown enable, %0d missing, %0d extra",
             enabled_edges, cycles, shift_cycles, unknown_cycles, missing, extra);
    if (cycles == unknown_cycles)
      $error("SRAM gate checks: %m: no cycle was checked");
  end

endmodule

bind lrc_sram_256x64 lrc_sram_gate_checks u_gate_checks (
  .clk(clk),
  .scan_en(scan_en),
  .chip_enable(chip_enable),
  .gated_clk(sram_clk)
);

bind lrc_sram_128x64 lrc_sram_gate_checks u_gate_checks (
  .clk(clk),
  .scan_en(scan_en),
  .chip_enable(chip_enable),
  .gated_clk(sram_clk)
);
