// Reconstruction slice

module lrc_reconstruction_slice
  import lrc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic syndrome_valid,
  input  logic syndrome_first,
  input  logic syndrome_last,
  input  logic [3:0] syndrome_index,
  input  logic [16*LANES-1:0] syndrome_data,
  input  logic syndrome_half,

  input  logic coefficient_write,
  input  logic [3:0] coefficient_column,
  input  logic [15:0] coefficient_data,

  input  logic result_select,
  output logic [WORD_BITS-1:0] result_data
);

  // Build two or four lanes only, a half or a whole stripe word
  if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    lrc_lanes_must_be_two_or_four u_stop ();
  end

  logic coefficient_clk;
  logic [CHECKS_MAX-1:0][15:0] coefficient;
  logic [15:0] coefficient_selected;
  logic [15:0] operand_coefficient;
  logic [LANES-1:0][15:0] operand_syndrome;
  logic update;
  logic first;
  logic last;
  logic result_load;
  logic [LANES-1:0][15:0] product;
  logic accumulator_clk;
  logic [LANES-1:0][15:0] accumulator;
  logic result_enable;
  logic result_clk;
  logic [LANES-1:0][15:0] result;
  logic [WORD_BITS-1:0] result_word;

  // Load the row of the inverse a column at a time
  lrc_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(coefficient_write),
    .scan_en(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    for (int column = 0; column < CHECKS_MAX; column++) begin
      if (coefficient_column == 4'(column)) begin
        coefficient[column] <= coefficient_data;
      end
    end
  end

  // Pick the coefficient of this syndrome
  always_comb begin
    coefficient_selected = 16'h0000;
    for (int column = 0; column < CHECKS_MAX; column++) begin
      if (syndrome_index == 4'(column)) begin
        coefficient_selected = coefficient[column];
      end
    end
  end

  // Hold both operands right beside the multipliers
  always_ff @(posedge clk) begin
    operand_coefficient <= coefficient_selected;
    operand_syndrome <= syndrome_data;
  end

  // Register the syndrome controls inside the slice
  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      result_load <= 1'b0;
    end else begin
      update <= syndrome_valid;
      first <= syndrome_valid & syndrome_first;
      last <= syndrome_valid & syndrome_last;
      result_load <= last;
    end
  end

  // Multiply every lane by the coefficient
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lrc_gf_multiplier u_multiplier (
      .multiplicand(operand_coefficient),
      .multiplier(operand_syndrome[lane]),
      .product(product[lane])
    );
  end

  // Add into the accumulators
  lrc_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(update),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      accumulator[lane] <= (first ? 16'h0000 : accumulator[lane]) ^ product[lane];
    end
  end

  // Keep the low half from the even pass at two lanes, since the output buffers have no write mask
  if (LANES == 2) begin : g_join
    logic last_half;
    logic join_clk;
    logic [1:0][15:0] joined;

    always_ff @(posedge clk) begin
      if (syndrome_valid & syndrome_last) begin
        last_half <= syndrome_half;
      end
    end

    lrc_clock_gate u_join_gate (
      .clk(clk),
      .enable(result_load & ~last_half),
      .scan_en(scan_en),
      .gated_clk(join_clk)
    );

    always_ff @(posedge join_clk) begin
      joined <= accumulator;
    end

    assign result_enable = result_load & last_half;
    assign result_word = {result, joined};
  end else begin : g_whole
    assign result_enable = result_load;
    assign result_word = result;
  end

  // Keep the rebuilt word
  lrc_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= accumulator;
  end

  // Offer the word to the result bus merge
  assign result_data = result_select ? result_word : '0;

endmodule
