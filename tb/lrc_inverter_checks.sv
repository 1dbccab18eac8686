// Pivot inverter checks

module lrc_inverter_checks
  import lrc_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic start,
  input logic [15:0] operand,
  input logic ready,
  input logic [15:0] inverse
);

  bit started = 1'b0;
  bit loaded = 1'b0;
  symbol_t taken;

  // Sample in the middle of each cycle, where every input holds the value that the next edge takes
  always @(negedge clk) begin
    if (rst === 1'b1) begin
      started = 1'b0;
      loaded = 1'b0;
    end else begin

      // Drop ready in the cycle after a start
      if (started) begin
        assert (ready === 1'b0)
          else $error("inverter checks: %m: ready is still high in the cycle after a start");
      end

      // Offer only the inverse of the operand taken at the last start
      if (loaded && ready === 1'b1) begin
        assert (field_mul_slow(inverse, taken) == 16'h0001)
          else $error("inverter checks: %m: ready with %h, which is not the inverse of %h", inverse, taken);
      end

      // Take the operand of a start
      started = (start === 1'b1);
      if (started) begin
        taken = operand;
        loaded = (operand != 16'h0000);
      end
    end
  end

endmodule

bind lrc_gf_inverter lrc_inverter_checks u_inverter_checks (
  .clk(clk),
  .rst(rst),
  .start(start),
  .operand(operand),
  .ready(ready),
  .inverse(inverse)
);
