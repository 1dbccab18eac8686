// AXI4-Lite register block

module lrc_regs #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst = 1'b0,

  // Address bits 1:0, data bits 31:16 and strobes 3:2 select nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [7:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  output logic config_valid,
  output logic [1:0] locals,
  output logic [3:0] globals,
  output logic [2:0][15:0] local_base,
  output logic [9:0][15:0] global_base,

  input  logic done_event,
  input  logic flagged_event,
  input  logic discard_event,
  input  logic [15:0] stripes_count,
  input  logic [15:0] flagged_count,
  input  logic [31:0] last_status,
  input  logic [31:0] last_tag,
  output logic stripes_read
);

  // Word offsets
  localparam logic [5:0] ADDR_CAPABILITY = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_CHECKS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h04;
  localparam logic [5:0] ADDR_STRIPES = 6'h05;
  localparam logic [5:0] ADDR_LAST_STATUS = 6'h06;
  localparam logic [5:0] ADDR_LAST_TAG = 6'h07;
  localparam logic [5:0] ADDR_LOCAL_BASE = 6'h08;
  localparam logic [5:0] ADDR_GLOBAL_BASE = 6'h10;

  // Revision 2: unmapped words answer SLVERR
  localparam logic [3:0] REVISION = 4'd2;
  localparam logic [31:0] CAPABILITY = {REVISION, 4'd8, 3'd0, 5'd24, 4'd0, 4'd10, 4'd0, 4'(LANES)};

  // Write channel
  logic aw_full_q;
  logic [5:0] aw_addr_q;
  logic w_full_q;
  logic [15:0] w_data_q;
  logic [1:0] w_strb_q;
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic aw_take;
  logic w_take;
  logic write_go;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;

  // Read channel
  logic ar_full_q;
  logic [5:0] ar_addr_q;
  logic arready_q;
  logic rvalid_q;
  logic [31:0] rdata_q;
  logic ar_take;
  logic read_go;
  logic ar_full_next;
  logic rvalid_next;
  logic [31:0] read_value;
  logic stripes_go;
  logic stripes_read_q;

  // Registers
  logic config_valid_q;
  logic [1:0] locals_q;
  logic [3:0] globals_q;
  logic [2:0] irq_enable_q;
  logic [2:0] irq_status_q;
  logic [2:0][15:0] local_base_q;
  logic [9:0][15:0] global_base_q;
  logic [15:0] write_mask;
  logic [2:0] irq_event;
  logic [2:0] irq_event_q;

  // Words that select no register: 0x2C to 0x3C and 0x68 to 0xFC
  function automatic logic unmapped(input logic [5:0] word);
    unmapped = !((word <= ADDR_LOCAL_BASE + 6'd2) || ((word >= ADDR_GLOBAL_BASE) && (word <= ADDR_GLOBAL_BASE + 6'd9)));
  endfunction

  // Take the address and data halves of a write in either order
  assign aw_take = s_axil_awvalid && awready_q;
  assign w_take = s_axil_wvalid && wready_q;
  assign write_go = aw_full_q && w_full_q;
  assign aw_full_next = (aw_full_q || aw_take) && !write_go;
  assign w_full_next = (w_full_q || w_take) && !write_go;
  assign bvalid_next = write_go || (bvalid_q && !s_axil_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
    end
    if (aw_take) begin
      aw_addr_q <= s_axil_awaddr[7:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata[15:0];
      w_strb_q <= s_axil_wstrb[1:0];
    end
  end

  // Clear the write handshakes from the edge before the reset acts, so that no transfer is taken
  // at its first acting edge
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      bvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      bvalid_q <= bvalid_next;
      awready_q <= !aw_full_next && !write_go && !bvalid_next;
      wready_q <= !w_full_next && !write_go && !bvalid_next;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  // SLVERR for a word that selects no register, from the held write address, and zero while no
  // response is pending
  assign s_axil_bresp = {bvalid_q && unmapped(aw_addr_q), 1'b0};

  // Apply the write
  assign write_mask = {{8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  assign irq_event = {discard_event, flagged_event, done_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid_q <= 1'b0;
      locals_q <= '0;
      globals_q <= '0;
      irq_enable_q <= '0;
      irq_status_q <= '0;
      local_base_q <= '0;
      global_base_q <= '0;
    end else begin
      if (write_go) begin
        if ((aw_addr_q == ADDR_CONTROL) && w_strb_q[0]) begin
          config_valid_q <= w_data_q[0];
        end
        if ((aw_addr_q == ADDR_CHECKS) && w_strb_q[0]) begin
          locals_q <= w_data_q[1:0];
        end
        if ((aw_addr_q == ADDR_CHECKS) && w_strb_q[1]) begin
          globals_q <= w_data_q[11:8];
        end
        if ((aw_addr_q == ADDR_IRQ_ENABLE) && w_strb_q[0]) begin
          irq_enable_q <= w_data_q[2:0];
        end
        for (int l = 0; l < 3; l++) begin
          if (aw_addr_q == ADDR_LOCAL_BASE + 6'(l)) begin
            local_base_q[l] <= (local_base_q[l] & ~write_mask) | (w_data_q[15:0] & write_mask);
          end
        end
        for (int g = 0; g < 10; g++) begin
          if (aw_addr_q == ADDR_GLOBAL_BASE + 6'(g)) begin
            global_base_q[g] <= (global_base_q[g] & ~write_mask) | (w_data_q[15:0] & write_mask);
          end
        end
      end
      // Let an event win over a write of one to clear
      if (write_go && (aw_addr_q == ADDR_IRQ_STATUS) && w_strb_q[0]) begin
        irq_status_q <= (irq_status_q & ~(w_data_q[2:0] & ~irq_event_q)) | irq_event;
      end else begin
        irq_status_q <= irq_status_q | irq_event;
      end
    end
  end

  // Keep the events of the cycle in which the write was accepted, which is applied one cycle later
  always_ff @(posedge clk) begin
    irq_event_q <= irq_event;
  end

  assign irq = |(irq_status_q & irq_enable_q);

  assign config_valid = config_valid_q;
  assign locals = locals_q;
  assign globals = globals_q;
  assign local_base = local_base_q;
  assign global_base = global_base_q;

  // Read after any write applied in the same cycle
  assign ar_take = s_axil_arvalid && arready_q;
  assign read_go = ar_full_q && !write_go;
  assign ar_full_next = (ar_full_q || ar_take) && !read_go;
  assign stripes_go = read_go && (ar_addr_q == ADDR_STRIPES);
  assign rvalid_next = (read_go && !stripes_go) || stripes_read_q || (rvalid_q && !s_axil_rready);

  always_comb begin
    read_value = '0;
    case (ar_addr_q)
      ADDR_CAPABILITY: read_value = CAPABILITY;
      ADDR_CONTROL: read_value[0] = config_valid_q;
      ADDR_CHECKS: begin
        read_value[1:0] = locals_q;
        read_value[11:8] = globals_q;
      end
      ADDR_IRQ_ENABLE: read_value[2:0] = irq_enable_q;
      ADDR_IRQ_STATUS: read_value[2:0] = irq_status_q;
      ADDR_LAST_STATUS: read_value = last_status;
      ADDR_LAST_TAG: read_value = last_tag;
      default: begin
        for (int l = 0; l < 3; l++) begin
          if (ar_addr_q == ADDR_LOCAL_BASE + 6'(l)) begin
            read_value[15:0] = local_base_q[l];
          end
        end
        for (int g = 0; g < 10; g++) begin
          if (ar_addr_q == ADDR_GLOBAL_BASE + 6'(g)) begin
            read_value[15:0] = global_base_q[g];
          end
        end
      end
    endcase
  end

  // Sample STRIPES a cycle after its address is taken, in the core cycle in which the drain clears
  // the counters. The request is never set in two control cycles running.
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_full_q <= 1'b0;
      stripes_read_q <= 1'b0;
    end else begin
      ar_full_q <= ar_full_next;
      stripes_read_q <= stripes_go;
    end
    if (rst || port_rst) begin
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_next;
      arready_q <= !ar_full_next && !rvalid_next && !stripes_go;
    end
    if (ar_take) begin
      ar_addr_q <= s_axil_araddr[7:2];
    end
    if (stripes_read_q) begin
      rdata_q <= {flagged_count, stripes_count};
    end else if (read_go) begin
      rdata_q <= read_value;
    end
  end

  // Drop the request in a control reset, which ends the read without data
  assign stripes_read = stripes_read_q && !rst && !port_rst;

  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  // SLVERR for a word that selects no register, from the held read address, and zero while no
  // response is pending. A STRIPES read keeps the address of STRIPES and answers OKAY.
  assign s_axil_rresp = {rvalid_q && unmapped(ar_addr_q), 1'b0};

endmodule
