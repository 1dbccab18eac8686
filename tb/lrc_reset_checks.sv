// Array write enable checks in reset

module lrc_reset_checks #(
  parameter int WIDTH = 1,
  parameter string NAMES = ""
) (
  input logic clk,
  input logic rst,
  input logic [WIDTH-1:0] enables
);

  bit reset_edge = 1'b0;

  // Sample in the middle of each cycle. An edge taken in reset must leave every write and update
  // enable low, which covers the whole reset and the first edge after it ends.
  always @(negedge clk) begin
    if (reset_edge) begin
      assert (enables === '0)
        else $error("reset checks: %m: %s is %b after a clock edge in reset", NAMES, enables);
    end
    reset_edge = (rst === 1'b1);
  end

endmodule

bind lrc_syndrome_array lrc_reset_checks #(
  .WIDTH(3),
  .NAMES("matrix write, scope write, matrix swap")
) u_reset_checks (
  .clk(clk),
  .rst(rst),
  .enables({edge_matrix_write, edge_scope_write, edge_swap})
);

bind lrc_syndrome_slice lrc_reset_checks #(
  .WIDTH(2),
  .NAMES("accumulator update, hold load")
) u_reset_checks (
  .clk(clk),
  .rst(rst),
  .enables({update, hold_load})
);

bind lrc_reconstruction_array lrc_reset_checks #(
  .WIDTH(1),
  .NAMES("inverse write")
) u_reset_checks (
  .clk(clk),
  .rst(rst),
  .enables(edge_inverse_write)
);

bind lrc_reconstruction_slice lrc_reset_checks #(
  .WIDTH(2),
  .NAMES("accumulator update, result load")
) u_reset_checks (
  .clk(clk),
  .rst(rst),
  .enables({update, result_load})
);
