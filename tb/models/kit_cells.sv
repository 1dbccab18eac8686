// Kit cell models for simulation

// Integrated clock gate, latch open while CLK is low
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Two-input AND
module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
