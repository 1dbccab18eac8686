// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] storage [128];

  // Write or read on an enabled edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) storage[addr_in] <= wd_in;
      else rd_out <= storage[addr_in];
    end
  end

endmodule
