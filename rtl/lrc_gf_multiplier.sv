// GF(2^16) multiplier

module lrc_gf_multiplier
  import lrc_pkg::*;
(
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [15:0] product
);

  // Reduce x^16 to x^30 once, at elaboration
  function automatic logic [14:0][15:0] fold_rows();
    logic [15:0] power;
    power = GF_POLY;
    for (int i = 0; i < 15; i++) begin
      fold_rows[i] = power;
      power = gf_mul_x(power);
    end
  endfunction

  localparam logic [14:0][15:0] FOLD = fold_rows();

  logic [30:0] wide;

  // Carry-less product
  always_comb begin
    wide = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        wide[i + j] = wide[i + j] ^ (multiplicand[i] & multiplier[j]);
      end
    end
  end

  // Reduction by the constant matrix
  always_comb begin
    product = wide[15:0];
    for (int i = 0; i < 15; i++) begin
      if (wide[16 + i]) begin
        product = product ^ FOLD[i];
      end
    end
  end

endmodule
