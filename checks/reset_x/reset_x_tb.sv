// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  `include "reset_x_clock.svh"
  localparam int CORE_HOLD = 4;
  localparam int CTRL_HOLD = 4;
  localparam int CYCLES_AFTER = 40;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ctrl_rst_n = 1'bx;

  // Handshakes idle, data unknown
  logic [63:0] s_axis_tdata = 'x;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic m_axis_tready = 1'b0;
  logic [7:0] s_axil_awaddr = 'x;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = 'x;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;

  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic irq;
  logic [15:0] scan_out;

  ilminster_lrc u_dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Phase-aligned clocks, the control clock at half the core rate
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CORE_PERIOD) ctrl_clk = ~ctrl_clk;

  int unknown_cycles = 0;
  bit checking = 1'b0;

  task automatic check_outputs(input int cycle);
    logic [25:0] controls;
    controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready, s_axil_wready,
                s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, scan_out};
    if ($isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("reset_x: cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b scan_out %b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready, s_axil_wready,
                 s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, scan_out);
    end
  endtask

  initial begin
    int cycle;

    // Run two control cycles from the unknown start
    $display("reset_x: starting with every register and both resets unknown");
    repeat (2) @(posedge ctrl_clk);

    // Assert both resets together, each for its minimum length
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    $display("reset_x: both resets asserted at %0.3f ns", $realtime);
    cycle = 0;
    repeat (2 * CTRL_HOLD) begin
      @(negedge core_clk);
      cycle++;
      if (cycle == CORE_HOLD) begin
        core_rst_n = 1'b1;
        $display("reset_x: core reset released after %0d core cycles", CORE_HOLD);
      end
    end
    ctrl_rst_n = 1'b1;
    $display("reset_x: control reset released after %0d control cycles, checking from here", CTRL_HOLD);

    // Check the control outputs on every core cycle from here on
    repeat (CYCLES_AFTER) begin
      check_outputs(cycle);
      @(negedge core_clk);
      cycle++;
    end

    if (unknown_cycles == 0)
      $display("reset_x: bench PASS, control outputs known for %0d cycles", CYCLES_AFTER);
    else
      $display("reset_x: bench FAIL, control outputs unknown in %0d of %0d cycles", unknown_cycles, CYCLES_AFTER);
    $finish;
  end

endmodule
