// Stripe buffer

module lrc_stripe_buffer #(
  // The block gates these clocks; a unit tested alone, without kit cells, does not
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en = 1'b0,

  input  logic wr_en,
  input  logic wr_half,
  input  logic [10:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic rd_en,
  input  logic rd_half,
  input  logic [10:0] rd_addr,
  output logic [63:0] rd_data,
  output logic rd_valid
);

  localparam int BANKS = 6;

  logic [1:0] write_half;
  logic [1:0] read_half;
  logic [BANKS-1:0] write_bank;
  logic [BANKS-1:0] read_bank;

  logic [1:0][BANKS-1:0] bank_enable_q;
  logic [1:0] write_q;
  logic [1:0][7:0] address_q;
  logic [1:0][63:0] write_data_q;
  logic [1:0][BANKS-1:0][63:0] bank_rd_data;

  logic [1:0] read_issue_q;
  logic [1:0][2:0] read_bank_q;
  logic [1:0] read_access_q;
  logic [1:0][BANKS-1:0] read_select_q;
  logic [1:0][63:0] half_select;
  logic [1:0][63:0] half_data_q;
  logic rd_valid_q;

  // Decode the half and bank of each request, write first
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      write_half[h] = wr_en && (wr_half == h[0]);
      read_half[h] = rd_en && (rd_half == h[0]) && !write_half[h];
    end
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] = (wr_addr[10:8] == 3'(b));
      read_bank[b] = (rd_addr[10:8] == 3'(b));
    end
  end

  // Register every SRAM input in the channel of its half
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        bank_enable_q[h] <= '0;
        write_q[h] <= 1'b0;
      end else begin
        bank_enable_q[h] <= ({BANKS{write_half[h]}} & write_bank) | ({BANKS{read_half[h]}} & read_bank);
        write_q[h] <= write_half[h];
      end
      address_q[h] <= write_half[h] ? wr_addr[7:0] : rd_addr[7:0];
      write_data_q[h] <= wr_data;
    end
  end

  // Track the read through the macro access
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue_q <= '0;
      read_access_q <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      read_issue_q <= read_half;
      read_access_q <= read_issue_q;
      rd_valid_q <= |read_access_q;
    end
    for (int h = 0; h < 2; h++) begin
      read_bank_q[h] <= rd_addr[10:8];
      for (int b = 0; b < BANKS; b++) begin
        read_select_q[h][b] <= read_issue_q[h] && (read_bank_q[h] == 3'(b));
      end
    end
  end

  // Instantiate the banks
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      lrc_sram_256x64 #(
        .CLOCK_GATE(CLOCK_GATES)
      ) u_bank (
        .clk(clk),
        .scan_en(scan_en),
        .chip_enable(bank_enable_q[h][b]),
        .write_enable(write_q[h]),
        .address(address_q[h]),
        .write_data(write_data_q[h]),
        .read_data(bank_rd_data[h][b])
      );
    end
  end

  // Select the bank of each half, zero when the half was not read
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_select[h] = '0;
      for (int b = 0; b < BANKS; b++) begin
        half_select[h] = half_select[h] | (bank_rd_data[h][b] & {64{read_select_q[h][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    half_data_q <= half_select;
  end

  // Check that the two users keep to different halves
  always_ff @(posedge clk) begin
    if (!rst && wr_en && rd_en) begin
      assert (wr_half != rd_half);
    end
  end

  // Merge the halves, only one of which holds data
  assign rd_data = half_data_q[0] | half_data_q[1];
  assign rd_valid = rd_valid_q;

endmodule
