// Syndrome array

module lrc_syndrome_array
  import lrc_pkg::*;
#(
  parameter int LANES = 4,
  // Pass tag: output buffer and pass number within the slice
  localparam int TAG_BITS = (LANES == 2) ? 5 : 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic step_valid,
  input  logic step_first,
  input  logic step_last,
  input  logic [2:0] step_row,
  input  logic [16*LANES-1:0] step_data,
  input  logic step_swap,
  input  logic [3:0] step_checks,
  input  logic [TAG_BITS-1:0] step_tag,

  input  logic mat_wr_en,
  input  logic [3:0] mat_wr_col,
  input  logic [CHECKS_MAX-1:0][15:0] mat_wr_data,
  input  logic scope_wr_en,
  input  scope_t [CHECKS_MAX-1:0] scope,

  output logic syn_valid,
  output logic syn_first,
  output logic syn_last,
  output logic [16*LANES-1:0] syn_data,
  output logic [TAG_BITS-1:0] syn_tag
);

  logic edge_valid;
  logic edge_first;
  logic edge_last;
  logic edge_swap;
  logic [2:0] edge_row;
  logic [16*LANES-1:0] edge_data;
  logic [3:0] edge_checks;
  logic [TAG_BITS-1:0] edge_tag;
  logic edge_matrix_write;
  logic [3:0] edge_matrix_column;
  logic [CHECKS_MAX-1:0][15:0] edge_matrix_data;
  logic edge_scope_write;
  scope_t [CHECKS_MAX-1:0] edge_scope;
  logic last_in_slice;
  logic last_in_hold;
  logic [3:0] pass_checks;
  logic [TAG_BITS-1:0] pass_tag;
  logic dump_start;
  logic dump_active;
  logic dump_final;
  logic [CHECKS_MAX-1:0] dump_select;
  logic [3:0] dump_remaining;
  logic [TAG_BITS-1:0] dump_tag;
  logic [CHECKS_MAX-1:0][16*LANES-1:0] hold_data;
  logic [16*LANES-1:0] hold_merged;

  // Register the step bus at the edge of the array
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_first <= 1'b0;
      edge_last <= 1'b0;
      edge_swap <= 1'b0;
    end else begin
      edge_valid <= step_valid;
      edge_first <= step_valid & step_first;
      edge_last <= step_valid & step_last;
      edge_swap <= step_valid & step_swap;
    end
  end

  always_ff @(posedge clk) begin
    edge_row <= step_row;
    edge_data <= step_data;
    edge_checks <= step_checks;
    edge_tag <= step_tag;
  end

  // Register the matrix and scope writes
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_matrix_write <= 1'b0;
      edge_scope_write <= 1'b0;
    end else begin
      edge_matrix_write <= mat_wr_en;
      edge_scope_write <= scope_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    edge_matrix_column <= mat_wr_col;
    edge_matrix_data <= mat_wr_data;
    edge_scope <= scope;
  end

  // Place one slice per selected check
  for (genvar k = 0; k < CHECKS_MAX; k++) begin : g_slice
    lrc_syndrome_slice #(
      .LANES(LANES)
    ) u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .step_valid(edge_valid),
      .step_first(edge_first),
      .step_last(edge_last),
      .step_swap(edge_swap),
      .step_row(edge_row),
      .step_data(edge_data),
      .matrix_write(edge_matrix_write),
      .matrix_column(edge_matrix_column),
      .matrix_data(edge_matrix_data[k]),
      .scope_write(edge_scope_write),
      .scope_data(edge_scope[k]),
      .hold_select(dump_select[k]),
      .hold_data(hold_data[k])
    );
  end

  // Follow the last step down the slice pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      last_in_slice <= 1'b0;
      last_in_hold <= 1'b0;
    end else begin
      last_in_slice <= edge_last;
      last_in_hold <= last_in_slice;
    end
  end

  // Take the check count and tag of the pass
  always_ff @(posedge clk) begin
    if (edge_last) begin
      pass_checks <= edge_checks;
      pass_tag <= edge_tag;
    end
  end

  // Walk the hold registers of the pass
  assign dump_start = last_in_hold & (pass_checks != 4'd0);
  assign dump_active = |dump_select;
  assign dump_final = dump_active & (dump_remaining == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_select <= '0;
    end else if (dump_start) begin
      dump_select <= CHECKS_MAX'(1);
    end else if (dump_final) begin
      dump_select <= '0;
    end else begin
      dump_select <= dump_select << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_start) begin
      dump_remaining <= pass_checks - 4'd1;
      dump_tag <= pass_tag;
    end else if (dump_active) begin
      dump_remaining <= dump_remaining - 4'd1;
    end
  end

  // Merge the selected hold register
  always_comb begin
    hold_merged = '0;
    for (int k = 0; k < CHECKS_MAX; k++) begin
      hold_merged = hold_merged | hold_data[k];
    end
  end

  // Drive the syndrome bus
  always_ff @(posedge clk) begin
    if (rst) begin
      syn_valid <= 1'b0;
      syn_first <= 1'b0;
      syn_last <= 1'b0;
    end else begin
      syn_valid <= dump_active;
      syn_first <= dump_select[0];
      syn_last <= dump_final;
    end
  end

  always_ff @(posedge clk) begin
    syn_data <= hold_merged;
    syn_tag <= dump_tag;
  end

  // Check that a pass never starts its dump over the previous one
  always_ff @(posedge clk) begin
    if (!rst && dump_start) begin
      assert (!dump_active || dump_final);
      assert (pass_checks <= 4'(CHECKS_MAX));
    end
  end

endmodule
