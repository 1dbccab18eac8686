// Syndrome slice

module lrc_syndrome_slice
  import lrc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic step_valid,
  input  logic step_first,
  input  logic step_last,
  input  logic step_swap,
  input  logic [2:0] step_row,
  input  logic [16*LANES-1:0] step_data,

  input  logic matrix_write,
  input  logic [3:0] matrix_column,
  input  logic [15:0] matrix_data,
  input  logic scope_write,
  input  scope_t scope_data,

  input  logic hold_select,
  output logic [16*LANES-1:0] hold_data
);

  // Build two or four lanes only, a half or a whole stripe word
  if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    lrc_lanes_must_be_two_or_four u_stop ();
  end

  logic next_enable;
  logic next_clk;
  logic [15:0][15:0] next_matrix;
  scope_t next_scope;
  logic active_clk;
  logic [15:0][15:0] active_matrix;
  scope_t active_scope;
  scope_t step_scope;
  logic in_scope;
  logic update;
  logic first;
  logic last;
  logic hold_load;
  logic [LANES-1:0][15:0] word;
  logic accumulator_clk;
  logic [LANES-1:0][15:0] product;
  logic [LANES-1:0][15:0] accumulator;
  logic hold_clk;
  logic [LANES-1:0][15:0] hold;

  // Load the next matrix a column at a time
  assign next_enable = matrix_write | scope_write;

  lrc_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_enable),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int column = 0; column < 16; column++) begin
      if (matrix_write && matrix_column == 4'(column)) begin
        next_matrix[column] <= matrix_data;
      end
    end
    if (scope_write) begin
      next_scope <= scope_data;
    end
  end

  // Swap on the edge that brings the swapping step into the slice
  lrc_clock_gate u_active_gate (
    .clk(clk),
    .enable(step_swap),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_matrix <= next_matrix;
    active_scope <= next_scope;
  end

  // Match the row against the scope that the step will use
  assign step_scope = step_swap ? next_scope : active_scope;
  assign in_scope = step_valid & step_scope.enable & (!step_scope.local_check | step_row == step_scope.row);

  // Register the step inside the slice
  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      update <= in_scope | (step_valid & step_first);
      first <= step_valid & step_first;
      last <= step_valid & step_last;
      hold_load <= last;
    end
  end

  // Zero the word of a step outside the scope
  always_ff @(posedge clk) begin
    word <= in_scope ? step_data : '0;
  end

  // Multiply every lane by the base
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 16; i++) begin
        product[lane][i] = 1'b0;
        for (int t = 0; t < 16; t++) begin
          product[lane][i] = product[lane][i] ^ (active_matrix[t][i] & accumulator[lane][t]);
        end
      end
    end
  end

  // Step the Horner accumulators
  lrc_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(update),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      accumulator[lane] <= (first ? 16'h0000 : product[lane]) ^ word[lane];
    end
  end

  // Keep the sum of the pass
  lrc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= accumulator;
  end

  // Offer the sum to the syndrome bus merge
  assign hold_data = hold_select ? hold : '0;

endmodule
