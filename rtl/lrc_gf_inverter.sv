// GF(2^16) inverter

module lrc_gf_inverter
  import lrc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [15:0] operand,
  output logic ready,
  output logic [15:0] inverse
);

  // Column i of the map v -> v^(2^squarings), for v = x^i
  function automatic logic [15:0][15:0] power_map(input int squarings);
    logic [15:0] unit;
    logic [15:0] column;
    unit = 16'h0001;
    for (int i = 0; i < 16; i++) begin
      column = unit;
      for (int s = 0; s < squarings; s++) begin
        column = gf_mul(column, column);
      end
      power_map[i] = column;
      unit = gf_mul_x(unit);
    end
  endfunction

  function automatic logic [15:0] apply_map(input logic [15:0][15:0] map, input logic [15:0] value);
    apply_map = 16'h0000;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        apply_map = apply_map ^ map[i];
      end
    end
  endfunction

  localparam logic [15:0][15:0] SQUARE_1 = power_map(1);
  localparam logic [15:0][15:0] SQUARE_3 = power_map(3);
  localparam logic [15:0][15:0] SQUARE_6 = power_map(6);

  logic [10:1] phase;
  logic [15:0] square;
  logic [15:0] factor;
  logic [15:0] power;
  logic [15:0] saved;
  logic [15:0] product;
  logic [15:0] raised;

  // Itoh-Tsujii chain 1, 2, 3, 6, 12, 15 for a^(2^15 - 1), then one squaring.
  // Each link takes a squaring phase and a multiply phase, so that no cycle
  // holds a fixed power network in front of a product.
  lrc_gf_multiplier u_multiplier (
    .multiplicand(square),
    .multiplier(factor),
    .product(product)
  );

  // Select the squaring network of the phase
  always_comb begin
    if (phase[4] || phase[8]) begin
      raised = apply_map(SQUARE_3, power);
    end else if (phase[6]) begin
      raised = apply_map(SQUARE_6, power);
    end else begin
      raised = apply_map(SQUARE_1, power);
    end
  end

  // Phase control, one hot
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      ready <= 1'b0;
    end else begin
      phase <= {phase[9:1], start};
      if (start) begin
        ready <= 1'b0;
      end else if (phase[10]) begin
        ready <= 1'b1;
      end
    end
  end

  // Chain data
  always_ff @(posedge clk) begin
    if (start) begin
      saved <= operand;
      square <= apply_map(SQUARE_1, operand);
      factor <= operand;
    end else begin
      if (phase[1] || phase[3] || phase[5] || phase[7] || phase[9]) begin
        power <= product;
      end
      if (phase[2] || phase[4] || phase[6] || phase[8] || phase[10]) begin
        square <= raised;
      end
      if (phase[2] || phase[8]) begin
        factor <= saved;
      end
      if (phase[4] || phase[6]) begin
        factor <= power;
      end
      if (phase[4]) begin
        saved <= power;
      end
    end
  end

  assign inverse = square;

endmodule
