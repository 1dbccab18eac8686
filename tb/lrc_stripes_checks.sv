// STRIPES read and clear checks

module lrc_stripes_checks (
  input logic core_clk,
  input logic ctrl_clk,
  input logic core_rst,
  input logic ctrl_rst,
  input logic [7:0] araddr,
  input logic arvalid,
  input logic arready,
  input logic rvalid,
  input logic rready,
  input logic stripes_read_q,
  input logic stripes_clear
);

  logic request_last = 1'b0;
  bit outstanding = 1'b0;
  bit core_reset_seen = 1'b0;
  bit data_waiting = 1'b0;
  int clears = 0;

  // Sample in the middle of each core cycle, where every signal holds its value for the coming
  // edge, so that the checks do not depend on the order of the processes at the edge
  always @(negedge core_clk) begin

    // Count the drain's clears against the read in progress
    if (core_rst === 1'b1) core_reset_seen = 1'b1;
    if (stripes_clear === 1'b1) begin
      assert (outstanding)
        else $error("STRIPES checks: the drain cleared the counters with no STRIPES read in progress");
      clears++;
      assert (clears <= 1)
        else $error("STRIPES checks: the drain cleared the counters %0d times for one read", clears);
    end

    if (ctrl_clk === 1'b0) begin

      // Request never set in two control cycles running
      assert (!(stripes_read_q === 1'b1 && request_last === 1'b1))
        else $error("STRIPES checks: the read request is set in two control cycles running");
      request_last = stripes_read_q;

      // Follow the STRIPES read in progress. A data handshake at the edge at which a control reset
      // takes the register block still completes the read, so it is taken first. RVALID rises at
      // the sample edge and the port reset clears it one edge before the control reset acts, so a
      // read whose RVALID was high in an earlier control cycle is past its sample edge.
      if (outstanding && rvalid === 1'b1 && rready === 1'b1) begin
        assert (clears == 1 || (clears == 0 && core_reset_seen))
          else $error("STRIPES checks: a completed STRIPES read cleared the counters %0d times", clears);
        outstanding = 1'b0;
      end else if (outstanding && ctrl_rst === 1'b1 && rvalid !== 1'b1 && !data_waiting) begin
        assert (clears == 0)
          else $error("STRIPES checks: a STRIPES read that a control reset ended before its sample edge cleared the counters");
        outstanding = 1'b0;
      end else if (outstanding && ctrl_rst === 1'b1) begin
        // Past the sample edge the counters were cleared, and the dropped data take those beats
        assert (clears == 1 || (clears == 0 && core_reset_seen))
          else $error("STRIPES checks: a STRIPES read that a control reset ended after its sample edge cleared the counters %0d times", clears);
        outstanding = 1'b0;
      end
      data_waiting = outstanding && (data_waiting || rvalid === 1'b1);
      if (arvalid === 1'b1 && arready === 1'b1 && ctrl_rst !== 1'b1 && araddr[7:2] == 6'd5) begin
        outstanding = 1'b1;
        clears = 0;
        core_reset_seen = 1'b0;
        data_waiting = 1'b0;
      end
    end
  end

endmodule

bind ilminster_lrc lrc_stripes_checks u_stripes_checks (
  .core_clk(core_clk),
  .ctrl_clk(ctrl_clk),
  .core_rst(core_rst),
  .ctrl_rst(ctrl_rst),
  .araddr(s_axil_araddr),
  .arvalid(s_axil_arvalid),
  .arready(s_axil_arready),
  .rvalid(s_axil_rvalid),
  .rready(s_axil_rready),
  .stripes_read_q(u_regs.stripes_read_q),
  .stripes_clear(u_drain.stripes_clear)
);
