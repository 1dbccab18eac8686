// Reconstruction array

module lrc_reconstruction_array
  import lrc_pkg::*;
#(
  parameter int LANES = 4,
  // Pass tag: output buffer and pass number within the slice
  localparam int TAG_BITS = (LANES == 2) ? 5 : 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic syn_valid,
  input  logic syn_first,
  input  logic syn_last,
  input  logic [16*LANES-1:0] syn_data,
  input  logic [TAG_BITS-1:0] syn_tag,

  input  logic inv_wr_en,
  input  logic [3:0] inv_wr_col,
  input  logic [CHECKS_MAX-1:0][15:0] inv_wr_data,

  output logic res_valid,
  output logic [3:0] res_index,
  output logic [2:0] res_word,
  output logic res_obuf,
  output logic [WORD_BITS-1:0] res_data,
  output logic rec_idle
);

  logic edge_valid;
  logic edge_first;
  logic edge_last;
  logic [3:0] edge_index;
  logic [16*LANES-1:0] edge_data;
  logic [TAG_BITS-1:0] edge_tag;
  logic edge_half;
  logic edge_inverse_write;
  logic [3:0] edge_inverse_column;
  logic [CHECKS_MAX-1:0][15:0] edge_inverse_data;
  logic group_open;
  logic accumulate_busy;
  logic last_in_slice;
  logic last_in_result;
  logic [3:0] group_last_index;
  logic [TAG_BITS-1:0] group_tag;
  logic group_complete;
  logic dump_start;
  logic dump_active;
  logic dump_final;
  logic [CHECKS_MAX-1:0] dump_select;
  logic [3:0] dump_index;
  logic [3:0] dump_last_index;
  logic [TAG_BITS-1:0] dump_tag;
  logic [CHECKS_MAX-1:0][WORD_BITS-1:0] result_data;
  logic [WORD_BITS-1:0] result_merged;

  // Register the syndrome bus at the edge of the array
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_first <= 1'b0;
      edge_last <= 1'b0;
    end else begin
      edge_valid <= syn_valid;
      edge_first <= syn_valid & syn_first;
      edge_last <= syn_valid & syn_last;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= syn_data;
    edge_tag <= syn_tag;
  end

  // Number the syndromes of a group from zero
  always_ff @(posedge clk) begin
    if (syn_valid) begin
      edge_index <= syn_first ? 4'd0 : edge_index + 4'd1;
    end
  end

  // Register the inverse writes
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_inverse_write <= 1'b0;
    end else begin
      edge_inverse_write <= inv_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    edge_inverse_column <= inv_wr_col;
    edge_inverse_data <= inv_wr_data;
  end

  // Join two passes into each word at two lanes, the first of them taking the low half
  if (LANES == 2) begin : g_two_passes
    assign edge_half = edge_tag[0];
    assign group_complete = group_tag[0];
  end else begin : g_one_pass
    assign edge_half = 1'b1;
    assign group_complete = 1'b1;
  end

  // Place one slice per erased sector
  for (genvar k = 0; k < CHECKS_MAX; k++) begin : g_slice
    lrc_reconstruction_slice #(
      .LANES(LANES)
    ) u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .syndrome_valid(edge_valid),
      .syndrome_first(edge_first),
      .syndrome_last(edge_last),
      .syndrome_index(edge_index),
      .syndrome_data(edge_data),
      .syndrome_half(edge_half),
      .coefficient_write(edge_inverse_write),
      .coefficient_column(edge_inverse_column),
      .coefficient_data(edge_inverse_data[k]),
      .result_select(dump_select[k]),
      .result_data(result_data[k])
    );
  end

  // Report idle once no syndrome is open, arriving or in the slices
  always_ff @(posedge clk) begin
    if (rst) begin
      group_open <= 1'b0;
      accumulate_busy <= 1'b0;
      rec_idle <= 1'b1;
    end else begin
      if (syn_valid) begin
        group_open <= !syn_last;
      end
      accumulate_busy <= edge_valid;
      rec_idle <= !(syn_valid | group_open | edge_valid | accumulate_busy);
    end
  end

  // Follow the last syndrome down the slice pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      last_in_slice <= 1'b0;
      last_in_result <= 1'b0;
    end else begin
      last_in_slice <= edge_last;
      last_in_result <= last_in_slice;
    end
  end

  // Take the size and tag of the group
  always_ff @(posedge clk) begin
    if (edge_last) begin
      group_last_index <= edge_index;
      group_tag <= edge_tag;
    end
  end

  // Walk the result registers once the word is complete
  assign dump_start = last_in_result & group_complete;
  assign dump_active = |dump_select;
  assign dump_final = dump_active & (dump_index == dump_last_index);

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
      dump_index <= 4'd0;
      dump_last_index <= group_last_index;
      dump_tag <= group_tag;
    end else if (dump_active) begin
      dump_index <= dump_index + 4'd1;
    end
  end

  // Merge the selected result register
  always_comb begin
    result_merged = '0;
    for (int k = 0; k < CHECKS_MAX; k++) begin
      result_merged = result_merged | result_data[k];
    end
  end

  // Drive the result bus
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= dump_active;
    end
  end

  always_ff @(posedge clk) begin
    res_index <= dump_index;
    res_word <= dump_tag[TAG_BITS-2 -: 3];
    res_obuf <= dump_tag[TAG_BITS-1];
    res_data <= result_merged;
  end

  // Check that a group never starts its results over the previous one
  always_ff @(posedge clk) begin
    if (!rst && dump_start) begin
      assert (!dump_active || dump_final);
      assert (group_last_index < 4'(CHECKS_MAX));
    end
  end

endmodule
