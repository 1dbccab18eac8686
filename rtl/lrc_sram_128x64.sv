// Output buffer, 128 x 64

module lrc_sram_128x64 #(
  parameter bit CLOCK_GATE = 1'b1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // Gate the macro's clock with the enable that it samples on the same edge
  if (CLOCK_GATE) begin : g_clock_gate
    lrc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(chip_enable),
      .scan_en(scan_en),
      .gated_clk(sram_clk)
    );
  end else begin : g_free_clock
    assign sram_clk = clk;
  end

  fakeram7_128x64 u_macro (
    .clk(sram_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
