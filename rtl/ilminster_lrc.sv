// Ilminster-LRC erasure decoder

module ilminster_lrc
  import lrc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic core_clk,
  input  logic ctrl_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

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
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  input  logic scan_en,
  // Scan inputs are connected to the chain heads by the scan stitch after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int CHAINS = 16;

  // Pass tag width: output buffer and pass number within the slice
  localparam int TAG_BITS = (LANES == 2) ? 5 : 4;

  // Reset pipelines, pin register and one stage
  logic core_rst_pin_q;
  logic core_rst;
  logic core_port_rst;
  logic ctrl_rst_pin_q;
  logic ctrl_rst;
  logic ctrl_port_rst;

  // The port handshake registers clear one edge ahead of the logic behind them, so that their
  // outputs are already low at the first edge at which the reset acts
  always_ff @(posedge core_clk) begin
    core_rst_pin_q <= !core_rst_n;
    core_rst <= core_rst_pin_q;
    core_port_rst <= !core_rst_n || core_rst_pin_q;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_rst_pin_q <= !ctrl_rst_n;
    ctrl_rst <= ctrl_rst_pin_q;
    ctrl_port_rst <= !ctrl_rst_n || ctrl_rst_pin_q;
  end

  // Configuration, control clock to core clock
  logic config_valid;
  logic [1:0] locals;
  logic [3:0] globals;
  logic [2:0][15:0] local_base;
  logic [9:0][15:0] global_base;

  // Status, core clock to control clock
  logic done_event;
  logic flagged_event;
  logic discard_event;
  logic [15:0] stripes_count;
  logic [15:0] flagged_count;
  logic stripes_read;
  logic [31:0] last_status;
  logic [31:0] last_tag;

  // Stripe context and job
  logic ctx_valid;
  logic ctx_ready;
  context_t ctx;
  logic job_valid;
  logic job_ready;
  job_t job;

  // Stripe buffer
  logic buf_wr_en;
  logic buf_wr_half;
  logic [10:0] buf_wr_addr;
  logic [63:0] buf_wr_data;
  logic rd_en;
  logic rd_half;
  logic [10:0] rd_addr;
  logic [63:0] rd_data;
  logic rd_valid;

  // Slice tokens
  logic token_valid;
  logic token_ready;
  logic [3:0] token;
  logic [1:0] half_free;

  // Matrices and scopes into the syndrome array
  logic mat_wr_en;
  logic [3:0] mat_wr_col;
  logic [9:0][15:0] mat_wr_data;
  logic scope_wr_en;
  scope_t [9:0] scope;

  // Builder and elimination
  logic walk_load;
  logic [9:0][15:0] walk_base;
  logic [9:0] walk_rows;
  logic walk_step;
  logic [9:0] walk_restart;
  logic walk_insert;
  logic [9:0] walk_keep;
  logic walk_unit;
  logic solve_start;
  logic [3:0] solve_columns;
  logic solve_done;
  logic solve_singular;
  logic unload_start;

  // Inverse load
  logic inv_load_go;
  logic inv_load_done;
  logic inv_wr_en;
  logic [3:0] inv_wr_col;
  logic [9:0][15:0] inv_wr_data;

  // Stripe-word bus
  logic step_valid;
  logic step_first;
  logic step_last;
  logic [2:0] step_row;
  logic [16*LANES-1:0] step_data;
  logic step_swap;
  logic [3:0] step_checks;
  logic [TAG_BITS-1:0] step_tag;

  // Syndrome bus
  logic syn_valid;
  logic syn_first;
  logic syn_last;
  logic [16*LANES-1:0] syn_data;
  logic [TAG_BITS-1:0] syn_tag;

  // Result bus
  logic res_valid;
  logic [3:0] res_index;
  logic [2:0] res_word;
  logic res_obuf;
  logic [63:0] res_data;
  logic rec_idle;

  // Drain descriptors
  logic desc_valid;
  logic desc_ready;
  logic [64:0] desc;
  logic [1:0] obuf_free;
  logic stripe_done;

  // Ingest
  lrc_ingest #(
    .CLOCK_GATES(1'b1)
  ) u_ingest (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .config_valid(config_valid),
    .locals(locals),
    .globals(globals),
    .local_base(local_base),
    .global_base(global_base),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx(ctx),
    .buf_wr_en(buf_wr_en),
    .buf_wr_half(buf_wr_half),
    .buf_wr_addr(buf_wr_addr),
    .buf_wr_data(buf_wr_data),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token(token),
    .half_free(half_free),
    .stripe_done(stripe_done),
    .discard_event(discard_event)
  );

  // Stripe buffer
  lrc_stripe_buffer #(
    .CLOCK_GATES(1'b1)
  ) u_stripe_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_en(buf_wr_en),
    .wr_half(buf_wr_half),
    .wr_addr(buf_wr_addr),
    .wr_data(buf_wr_data),
    .rd_en(rd_en),
    .rd_half(rd_half),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .rd_valid(rd_valid)
  );

  // Matrix builder
  lrc_matrix_builder u_matrix_builder (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx(ctx),
    .mat_wr_en(mat_wr_en),
    .mat_wr_col(mat_wr_col),
    .mat_wr_data(mat_wr_data),
    .scope_wr_en(scope_wr_en),
    .scope(scope),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .inv_load_go(inv_load_go),
    .walk_load(walk_load),
    .walk_base(walk_base),
    .walk_rows(walk_rows),
    .walk_step(walk_step),
    .walk_restart(walk_restart),
    .walk_insert(walk_insert),
    .walk_keep(walk_keep),
    .walk_unit(walk_unit),
    .solve_start(solve_start),
    .solve_columns(solve_columns),
    .solve_done(solve_done),
    .solve_singular(solve_singular),
    .unload_start(unload_start),
    .unload_done(inv_load_done)
  );

  // Elimination
  lrc_elimination u_elimination (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .walk_load(walk_load),
    .walk_base(walk_base),
    .walk_rows(walk_rows),
    .walk_step(walk_step),
    .walk_restart(walk_restart),
    .walk_insert(walk_insert),
    .walk_keep(walk_keep),
    .walk_unit(walk_unit),
    .solve_start(solve_start),
    .solve_columns(solve_columns),
    .solve_done(solve_done),
    .solve_singular(solve_singular),
    .unload_start(unload_start),
    .inv_wr_en(inv_wr_en),
    .inv_wr_col(inv_wr_col),
    .inv_wr_data(inv_wr_data),
    .inv_load_done(inv_load_done)
  );

  // Sequencer
  lrc_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(core_clk),
    .rst(core_rst),
    .token_valid(token_valid),
    .token_ready(token_ready),
    .token(token),
    .half_free(half_free),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job(job),
    .rd_en(rd_en),
    .rd_half(rd_half),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_row(step_row),
    .step_data(step_data),
    .step_swap(step_swap),
    .step_checks(step_checks),
    .step_tag(step_tag),
    .inv_load_go(inv_load_go),
    .inv_load_done(inv_load_done),
    .rec_idle(rec_idle),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .obuf_free(obuf_free)
  );

  // Syndrome array
  lrc_syndrome_array #(
    .LANES(LANES)
  ) u_syndrome_array (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_row(step_row),
    .step_data(step_data),
    .step_swap(step_swap),
    .step_checks(step_checks),
    .step_tag(step_tag),
    .mat_wr_en(mat_wr_en),
    .mat_wr_col(mat_wr_col),
    .mat_wr_data(mat_wr_data),
    .scope_wr_en(scope_wr_en),
    .scope(scope),
    .syn_valid(syn_valid),
    .syn_first(syn_first),
    .syn_last(syn_last),
    .syn_data(syn_data),
    .syn_tag(syn_tag)
  );

  // Reconstruction array
  lrc_reconstruction_array #(
    .LANES(LANES)
  ) u_reconstruction_array (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .syn_valid(syn_valid),
    .syn_first(syn_first),
    .syn_last(syn_last),
    .syn_data(syn_data),
    .syn_tag(syn_tag),
    .inv_wr_en(inv_wr_en),
    .inv_wr_col(inv_wr_col),
    .inv_wr_data(inv_wr_data),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_word(res_word),
    .res_obuf(res_obuf),
    .res_data(res_data),
    .rec_idle(rec_idle)
  );

  // Drain
  lrc_drain #(
    .CLOCK_GATES(1'b1)
  ) u_drain (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_word(res_word),
    .res_obuf(res_obuf),
    .res_data(res_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .obuf_free(obuf_free),
    .stripe_done(stripe_done),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .done_event(done_event),
    .flagged_event(flagged_event),
    .stripes_count(stripes_count),
    .flagged_count(flagged_count),
    .last_status(last_status),
    .last_tag(last_tag),
    .stripes_read(stripes_read)
  );

  // Register block
  lrc_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
    .port_rst(ctrl_port_rst),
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
    .config_valid(config_valid),
    .locals(locals),
    .globals(globals),
    .local_base(local_base),
    .global_base(global_base),
    .done_event(done_event),
    .flagged_event(flagged_event),
    .discard_event(discard_event),
    .stripes_count(stripes_count),
    .flagged_count(flagged_count),
    .last_status(last_status),
    .last_tag(last_tag),
    .stripes_read(stripes_read)
  );

  // Scan outputs
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_scan
    lrc_scan_out u_scan_out (
      .scan_en(scan_en),
      .scan_out(scan_out[chain])
    );
  end

endmodule
