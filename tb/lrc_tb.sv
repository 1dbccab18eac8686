// Ilminster-LRC top-level testbench

module lrc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lrc_tb_pkg::*;

  // Register offsets
  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] CHECKS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] IRQ_STATUS = 8'h10;
  localparam logic [7:0] STRIPES = 8'h14;
  localparam logic [7:0] LAST_STATUS = 8'h18;
  localparam logic [7:0] LAST_TAG = 8'h1C;
  localparam logic [7:0] LOCAL_BASE0 = 8'h20;
  localparam logic [7:0] GLOBAL_BASE0 = 8'h40;
  localparam logic [31:0] CAPABILITY_FIXED = 32'h2818_0A00;
  localparam logic [3:0] REVISION = 4'd2;

  // Responses
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int RESET_CYCLES = 4;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.690;
  longint max_cycles = 400000;

  // Lane count, read from CAPABILITY after the first reset. Each stripe word takes
  // 4 / LANES cycles, and every cycle budget below is scaled by that.
  int lanes = 4;
  int word_cycles = 1;
  int watchdog_cycles = 8000;

  // Clocks, from one process so that the rising edges stay aligned
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The default build takes the design's own lane count, and BENCH_LANES sets another
`ifdef BENCH_LANES
  ilminster_lrc #(.LANES(`BENCH_LANES)) dut (
`else
  ilminster_lrc dut (
`endif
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

  // Requests to the AXI4-Lite master, which runs in one process of its own
  typedef struct packed {
    int kind;
    logic [7:0] write_address;
    logic [31:0] write_data;
    logic [3:0] strobe;
    logic [7:0] read_address;
    int order;
    int gap;
    int hold;
  } axil_request_t;

  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_BOTH = 2;
  localparam int ACCESS_CHECK = 3;

  axil_request_t axil_requests[$];
  int axil_issued = 0;
  int axil_completed = 0;
  logic [31:0] axil_read_value;
  bit axil_done_ok;

  // ---------------------------------------------------------------------------
  // Failure reporting

  int errors = 0;
  int error_limit = 8;
  bit finishing = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets: pin drivers and a model of the two-stage pin pipeline

  longint core_pin_at = -1;
  int core_pin_length = 0;
  int core_pin_left = 0;
  longint core_pin_released = -1;
  bit core_stage1 = 1'b0;
  bit core_stage2 = 1'b0;
  bit core_reset_at_edge = 1'b0;

  longint ctrl_pin_at = -1;
  int ctrl_pin_length = 0;
  int ctrl_pin_left = 0;
  longint ctrl_pin_released = -1;
  bit ctrl_stage1 = 1'b0;
  bit ctrl_stage2 = 1'b0;
  bit ctrl_reset_at_edge = 1'b0;
  longint ctrl_reset_last = -1000;

  // ---------------------------------------------------------------------------
  // Stream drivers

  beat_t s_queue[$];
  beat_t s_current;
  bit s_presented = 1'b0;
  bit s_taken = 1'b0;
  int s_gap_percent = 0;
  bit s_hold = 1'b0;
  int m_ready_percent = 100;
  int m_ready_force = -1;
  longint m_ready_at = -1;
  int m_ready_at_value = 1;
  random_source traffic;
  random_source handshake;
  random_source pick;

  always @(posedge core_clk) begin
    // Pin pipeline, as the block sees its own reset
    core_reset_at_edge = core_stage2;
    core_stage2 = core_stage1;
    core_stage1 = !core_rst_n;

    // Core reset pin
    if (cycle == core_pin_at) begin
      core_rst_n <= 1'b0;
      core_pin_left = core_pin_length;
      core_pin_released = -1;
    end else if (core_pin_left > 0) begin
      core_pin_left--;
      if (core_pin_left == 0) begin
        core_rst_n <= 1'b1;
        core_pin_released = cycle;
      end
    end

    // Stream in
    if (s_taken) s_presented = 1'b0;
    s_taken = 1'b0;
    if (!s_presented && s_queue.size() > 0 && !s_hold) begin
      if (s_gap_percent == 0 || !traffic.chance(s_gap_percent)) begin
        s_current = s_queue.pop_front();
        s_presented = 1'b1;
      end
    end
    s_axis_tvalid <= s_presented;
    s_axis_tdata <= s_current.data;
    s_axis_tuser <= s_current.user;
    s_axis_tlast <= s_current.last;

    // Stream out
    if (cycle == m_ready_at) m_ready_force = m_ready_at_value;
    if (m_ready_force >= 0) m_axis_tready <= m_ready_force[0];
    else m_axis_tready <= (m_ready_percent >= 100) || traffic.chance(m_ready_percent);
  end

  always @(posedge ctrl_clk) begin
    ctrl_reset_at_edge = ctrl_stage2;
    ctrl_stage2 = ctrl_stage1;
    ctrl_stage1 = !ctrl_rst_n;
    if (ctrl_reset_at_edge) ctrl_reset_last = cycle;

    if (cycle == ctrl_pin_at) begin
      ctrl_rst_n <= 1'b0;
      ctrl_pin_left = ctrl_pin_length;
      ctrl_pin_released = -1;
    end else if (ctrl_pin_left > 0) begin
      ctrl_pin_left--;
      if (ctrl_pin_left == 0) begin
        ctrl_rst_n <= 1'b1;
        ctrl_pin_released = cycle;
      end
    end

    // Registers return to zero
    if (ctrl_reset_at_edge) ctrl_registers_reset();
  end

  // ---------------------------------------------------------------------------
  // Register model

  logic [31:0] shadow[64];
  bit shadow_loose[64];
  longint config_low_since = 0;
  bit config_write_open = 1'b0;
  bit config_write_value = 1'b0;
  bit settings_write_open = 1'b0;
  longint settings_write_done = -1000;
  bit header_held = 1'b0;
  longint header_held_at = -1;
  beat_t held_beats[$];

  // STRIPES counts each status beat at the core edge after its transfer. A read samples the
  // counts at the control edge at which its RVALID rises and clears them at that edge, so a beat
  // counted at that edge goes to the next read. The log keeps the beats that no read has returned.
  typedef struct packed {
    longint at;
    bit flagged;
  } count_event_t;
  count_event_t stripes_log[$];
  count_event_t stripes_held[$];
  longint stripes_zeros[$];
  longint stripes_zeroed = -1000;
  longint stripes_sample_edge = -1;
  logic [31:0] stripes_value = '0;
  longint stripes_beats = 0;
  longint stripes_returned = 0;
  int stripes_reads = 0;
  int stripes_lost = 0;

  logic [31:0] last_status = '0;
  logic [31:0] last_tag = '0;
  longint last_status_cycle = -1000;

  logic [2:0] irq_expected = '0;
  logic [2:0] irq_doubt = '0;
  typedef struct packed {
    longint at;
    logic [2:0] bits;
  } irq_event_t;
  irq_event_t irq_pending[$];
  longint irq_last_event[3] = '{-1000, -1000, -1000};
  typedef struct packed {
    longint first;
    longint last;
    logic [2:0] bits;
  } irq_clear_t;
  irq_clear_t irq_clears[$];
  bit irq_write_open = 1'b0;
  longint irq_settle = 0;

  function automatic logic [31:0] field_mask(int index);
    case (index)
      1: return 32'h0000_0001;
      2: return 32'h0000_0F03;
      3: return 32'h0000_0007;
      4: return 32'h0000_0007;
      8, 9, 10: return 32'h0000_FFFF;
      default: return (index >= 16 && index <= 25) ? 32'h0000_FFFF : 32'h0000_0000;
    endcase
  endfunction

  // Apply the core resets in force up to the given edge
  function automatic void stripes_settle(longint upto);
    while (stripes_zeros.size() > 0 && stripes_zeros[0] <= upto) begin
      stripes_zeroed = stripes_zeros.pop_front();
      while (stripes_log.size() > 0 && stripes_log[0].at <= stripes_zeroed) void'(stripes_log.pop_front());
    end
  endfunction

  // Hold the counts that a read sampling at the given control edge returns
  function automatic void stripes_sample(longint sample_edge);
    stripes_settle(sample_edge - 1);
    stripes_held.delete();
    stripes_sample_edge = sample_edge;
    while (stripes_log.size() > 0 && stripes_log[0].at <= sample_edge - 1) stripes_held.push_back(stripes_log.pop_front());
  endfunction

  function automatic logic [15:0] saturated(longint count);
    return (count > 65535) ? 16'hFFFF : 16'(count);
  endfunction

  // Return the held counts with a completed read
  function automatic logic [31:0] stripes_complete();
    longint flagged;
    flagged = 0;
    foreach (stripes_held[i]) if (stripes_held[i].flagged) flagged++;
    stripes_returned += stripes_held.size();
    stripes_reads++;
    stripes_value = {saturated(flagged), saturated(stripes_held.size())};
    stripes_held.delete();
    stripes_sample_edge = -1;
    return stripes_value;
  endfunction

  // A read that a control reset ends after its sample edge drops its data. The drain cleared the
  // counts at that edge, so they are lost, as the interface specification gives.
  function automatic void stripes_drop();
    if (stripes_sample_edge < 0) return;
    stripes_lost += stripes_held.size();
    stripes_held.delete();
    stripes_sample_edge = -1;
  endfunction

  function automatic bit writable(int index);
    return index == 1 || index == 2 || index == 3 || (index >= 8 && index <= 10) || (index >= 16 && index <= 25);
  endfunction

  // Words 0x2C to 0x3C and 0x68 to 0xFC select no register and are answered SLVERR
  function automatic bit mapped(int index);
    return index <= 10 || (index >= 16 && index <= 25);
  endfunction

  function automatic logic [1:0] expected_response(logic [7:0] address);
    return mapped(int'(address[7:2])) ? OKAY : SLVERR;
  endfunction

  function automatic void ctrl_registers_reset();
    foreach (shadow[i]) begin
      shadow[i] = '0;
      shadow_loose[i] = 1'b0;
    end
    if (config_low_since < 0) config_low_since = cycle;
    irq_expected = '0;
    irq_doubt = '0;
  endfunction

  function automatic settings_t current_settings();
    settings_t settings;
    settings.locals = shadow[2][1:0];
    settings.globals = shadow[2][11:8];
    for (int l = 0; l < 3; l++) settings.local_base[l] = shadow[8 + l][15:0];
    for (int g = 0; g < 10; g++) settings.global_base[g] = shadow[16 + g][15:0];
    return settings;
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint first, longint last);
    int index;
    logic [31:0] bytes;
    index = address[7:2];
    for (int b = 0; b < 4; b++) bytes[8 * b +: 8] = {8{strobe[b]}};
    if (index == 4) begin
      irq_write_clear(data[2:0] & bytes[2:0], first, last);
    end else if (writable(index)) begin
      shadow[index] = (shadow[index] & ~bytes) | (data & bytes & field_mask(index));
      if ((data & bytes & ~field_mask(index)) != 0) shadow_loose[index] = 1'b1;
    end
    if (index == 1 && bytes[0]) begin
      if (!data[0] && config_low_since < 0) config_low_since = last;
      if (data[0] && config_low_since >= 0) begin
        config_low_since = -1;
        if (header_held) release_header();
      end
    end
  endfunction

  // Expected read value and the bits of it that the specification fixes
  function automatic void expected_register(input logic [7:0] address, output logic [31:0] value, output logic [31:0] mask);
    int index;
    index = address[7:2];
    value = '0;
    mask = '1;
    case (index)
      0: value = CAPABILITY_FIXED | 32'(lanes);
      4: begin
        value = {29'd0, irq_expected};
        mask = {29'h1FFF_FFFF, ~irq_doubt};
      end
      5: value = stripes_value;
      6: value = last_status;
      7: value = last_tag;
      default: begin
        if (writable(index)) begin
          value = shadow[index];
          if (shadow_loose[index]) mask = field_mask(index);
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Interrupt model. An event sets its bit within two control cycles, so each
  // event is settled ten core cycles later against resets and clears.

  function automatic void irq_event(logic [2:0] bits, longint at);
    irq_pending.push_back('{at, bits});
    for (int b = 0; b < 3; b++) if (bits[b]) irq_last_event[b] = at;
  endfunction

  function automatic void irq_write_clear(logic [2:0] bits, longint first, longint last);
    irq_expected = irq_expected & ~bits;
    irq_doubt = irq_doubt & ~bits;
    for (int b = 0; b < 3; b++) begin
      if (bits[b] && irq_last_event[b] + 10 <= cycle && irq_last_event[b] + 4 >= first) irq_doubt[b] = 1'b1;
    end
    irq_clears.push_back('{first, last, bits});
    while (irq_clears.size() > 8) void'(irq_clears.pop_front());
  endfunction

  function automatic void irq_settle_events();
    irq_event_t item;
    logic [2:0] setting;
    while (irq_pending.size() > 0 && irq_pending[0].at + 10 <= cycle) begin
      item = irq_pending.pop_front();
      if (ctrl_reset_last >= item.at - 1 && ctrl_reset_last <= item.at + 5) begin
        irq_doubt = irq_doubt | item.bits;
      end else if (ctrl_reset_last < item.at - 1) begin
        setting = item.bits;
        foreach (irq_clears[c]) begin
          if ((irq_clears[c].bits & setting) != 0) begin
            if (item.at + 4 < irq_clears[c].first) begin
              setting = setting & ~irq_clears[c].bits;
            end else if (item.at + 1 <= irq_clears[c].last) begin
              irq_doubt = irq_doubt | (irq_clears[c].bits & setting);
              setting = setting & ~irq_clears[c].bits;
            end
          end
        end
        irq_expected = irq_expected | setting;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream monitor and scoreboard

  stream_model model;
  bit core_started = 1'b0;
  bit core_flushed = 1'b0;
  longint last_progress = 0;
  bit watchdog_pause = 1'b0;
  int beats_in = 0;
  int beats_out = 0;
  int discarded_beats = 0;

  // Stripes in flight, from the first header beat to the status beat
  localparam int FLIGHT_LIMIT = 3;
  longint flight_freed = -1000;
  int flight_waits = 0;

  longint slice_start_cycle[$];
  int slice_start_stripe[$];
  int slice_start_index[$];
  longint slice_input_done[longint];
  longint stripe_header_cycle[int];
  logic [31:0] stripe_tag[int];
  bit capture_output = 1'b0;
  beat_t captured[$];

  function automatic string beat_text(expect_t entry);
    if (entry.user) return $sformatf("stripe %0d (tag %h) status beat", entry.stripe, stripe_tag[int'(entry.stripe)]);
    return $sformatf("stripe %0d (tag %h) slice %0d sector %0d word %0d", entry.stripe, stripe_tag[int'(entry.stripe)],
                     entry.slice, entry.sector, entry.word);
  endfunction

  function automatic void output_beat(beat_t beat);
    expect_t entry;
    beats_out++;
    if (capture_output) captured.push_back(beat);
    if (model.expected.size() == 0) begin
      fail($sformatf("m_axis beat with none expected: data %h tuser %b tlast %b", beat.data, beat.user, beat.last));
      return;
    end
    entry = model.expected.pop_front();
    if (((beat.data ^ entry.data) & entry.mask) != 0 || beat.user !== entry.user || beat.last !== entry.last) begin
      fail($sformatf("m_axis mismatch at %s: got data %h tuser %b tlast %b, expected data %h (mask %h) tuser %b tlast %b",
                     beat_text(entry), beat.data, beat.user, beat.last, entry.data, entry.mask, entry.user, entry.last));
    end
    if (entry.slice_start) begin
      slice_start_cycle.push_back(cycle + 1);
      slice_start_stripe.push_back(int'(entry.stripe));
      slice_start_index.push_back(int'(entry.slice));
    end
    if (entry.user) begin
      if (model.open_stripes == FLIGHT_LIMIT) flight_freed = cycle + 1;
      model.open_stripes--;
    end
    if (beat.user) begin
      stripes_log.push_back('{cycle + 2, beat.data[7:0] != 0});
      stripes_beats++;
      last_status = beat.data[31:0];
      last_tag = beat.data[63:32];
      last_status_cycle = cycle + 1;
      // The reset edge itself may or may not catch the event
      if (core_stage2) irq_doubt = irq_doubt | 3'b011;
      else irq_event({1'b0, beat.data[7:0] != 0, 1'b1}, cycle + 1);
    end
  endfunction

  // Take one beat into the model with the settings that a header starting now would copy
  function automatic void take_beat(beat_t beat, settings_t settings);
    bit discarded;
    if (model.waiting() && beat.user) begin
      stripe_header_cycle[model.stripes] = cycle + 1;
      stripe_tag[model.stripes] = beat.data[63:32];
    end
    discarded = model.accept(beat, settings);
    if (discarded) begin
      discarded_beats++;
      irq_event(3'b100, cycle + 1);
    end
    if (model.slice_done) begin
      slice_input_done[longint'(model.slice_done_stripe) * 65536 + model.slice_done_index] = cycle + 1;
      model.slice_done = 1'b0;
    end
  endfunction

  // Start the waiting header with the settings in force when CONFIG_VALID is set
  function automatic void release_header();
    settings_t settings;
    header_held = 1'b0;
    if (settings_write_open || cycle + 1 <= settings_write_done + 4) begin
      fail("testbench: CONFIG_VALID was set while base or check registers were being written");
    end
    settings = current_settings();
    note($sformatf("CONFIG_VALID set; the header held since cycle %0d starts", header_held_at));
    while (held_beats.size() > 0) take_beat(held_beats.pop_front(), settings);
  endfunction

  // A header that arrives while CONFIG_VALID is 0 waits inside the block, where it may take
  // no further beat, and copies the settings only when CONFIG_VALID is set again. Either
  // outcome is allowed while a clear is in flight, so the tests keep headers out of that window.
  function automatic void input_beat(beat_t beat);
    bit config_low;
    bit config_unsure;
    beats_in++;

    // Between stripes no beat is taken while three are in flight, nor in the two cycles after one finishes
    if (!header_held && model.waiting()) begin
      if (model.open_stripes >= FLIGHT_LIMIT) begin
        fail($sformatf("s_axis beat %h taken between stripes with %0d stripes in flight", beat.data, model.open_stripes));
      end else if (cycle + 1 < flight_freed + 3) begin
        fail($sformatf("s_axis beat %h taken between stripes %0d cycles after the status beat that left %0d in flight",
                       beat.data, cycle + 1 - flight_freed, FLIGHT_LIMIT - 1));
      end
    end
    if (header_held) begin
      held_beats.push_back(beat);
      if (!(config_write_open && config_write_value)) begin
        fail($sformatf("s_axis beat %h taken at cycle %0d while header beat %h, taken at cycle %0d, waits for CONFIG_VALID",
                       beat.data, cycle + 1, held_beats[0].data, header_held_at));
      end
      return;
    end
    if (model.waiting() && beat.user) begin
      config_low = config_low_since >= 0;
      config_unsure = !config_low && config_write_open && !config_write_value;
      if (config_unsure) fail("testbench: a header arrived while CONFIG_VALID was being cleared");
      if (config_low) begin
        header_held = 1'b1;
        header_held_at = cycle + 1;
        held_beats.push_back(beat);
        return;
      end
      if (settings_write_open || cycle + 1 <= settings_write_done + 4) begin
        fail("testbench: a header was accepted while base or check registers were being written");
      end
    end
    take_beat(beat, current_settings());
  endfunction

  function automatic bit work_pending();
    return s_queue.size() > 0 || s_presented || header_held || model.expected.size() > 0 || model.open_stripes > 0;
  endfunction

  always @(negedge core_clk) begin
    beat_t beat;
    bit output_taken;
    bit input_taken;

    // Outputs held low while the core logic is in reset
    if (core_reset_at_edge) begin
      core_started = 1'b1;
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low while the core logic is in reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low while the core logic is in reset");
      if (!core_flushed) begin
        model.reset();
        header_held = 1'b0;
        held_beats.delete();
        last_status = '0;
        last_tag = '0;
        core_flushed = 1'b1;
      end
    end else begin
      core_flushed = 1'b0;
    end

    // Record each core edge at which the counters are held at zero
    if (core_stage2) stripes_zeros.push_back(cycle + 1);
    stripes_settle(cycle - 2);
    if (core_started && !core_reset_at_edge) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid})) fail("s_axis_tready or m_axis_tvalid is unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) fail("m_axis beat is unknown");
    end
    if (core_started && scan_out !== 16'h0000) fail($sformatf("scan_out is %h with scan_en low", scan_out));

    // Transfers at the coming edge
    output_taken = core_started && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    input_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (output_taken) begin
      beat.data = m_axis_tdata;
      beat.user = m_axis_tuser;
      beat.last = m_axis_tlast;
      output_beat(beat);
      last_progress = cycle;
    end
    if (input_taken) begin
      beat.data = s_axis_tdata;
      beat.user = s_axis_tuser;
      beat.last = s_axis_tlast;
      // The logic drops a beat taken at the edge at which its reset starts
      if (!core_stage2) input_beat(beat);
      last_progress = cycle;
    end
    s_taken = input_taken;
    if (s_axis_tvalid === 1'b1 && !input_taken && !header_held && model.waiting() && model.open_stripes >= FLIGHT_LIMIT) begin
      flight_waits++;
    end

    irq_settle_events();

    // Watchdog
    if (!work_pending() || watchdog_pause) last_progress = cycle;
    if (cycle - last_progress > watchdog_cycles && !finishing) begin
      finishing = 1'b1;
      $display("ERROR cycle %0d: no progress for %0d cycles: %0d beats queued, %0d beats expected, %0d stripes open",
               cycle, watchdog_cycles, s_queue.size(), model.expected.size(), model.open_stripes);
      $display("BENCH FAIL: test %s hung", test_name);
      $fatal(1, "bench hung");
    end
    if (cycle > max_cycles && !finishing) begin
      finishing = 1'b1;
      $display("ERROR cycle %0d: %0d beats queued, %0d beats expected, %0d stripes open, %0d register accesses waiting, s_axis_tready %b",
               cycle, s_queue.size(), model.expected.size(), model.open_stripes, axil_issued - axil_completed, s_axis_tready);
      $display("BENCH FAIL: test %s ran past %0d cycles", test_name, max_cycles);
      $fatal(1, "bench ran too long");
    end
  end

  // ---------------------------------------------------------------------------
  // Control-domain monitor, at the core falling edge before each control rising edge

  bit ctrl_started = 1'b0;
  bit axil_write_open = 1'b0;
  bit axil_read_open = 1'b0;
  logic [7:0] axil_write_address = '0;
  logic [7:0] axil_read_address = '0;
  bit irq_check = 1'b1;

  always @(negedge core_clk) begin
    if (ctrl_clk === 1'b0) begin
      if (ctrl_reset_at_edge) begin
        ctrl_started = 1'b1;
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b00000) begin
          fail($sformatf("AXI4-Lite ready or valid output high while the control logic is in reset (aw %b w %b ar %b b %b r %b)",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        end
      end else if (ctrl_started) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
          fail("an AXI4-Lite handshake output or irq is unknown");
        end
        if (s_axil_bvalid === 1'b1 && !axil_write_open) fail("s_axil_bvalid with no write outstanding");
        if (s_axil_rvalid === 1'b1 && !axil_read_open) fail("s_axil_rvalid with no read outstanding");
        if (irq_check && !irq_write_open && cycle > irq_settle && cycle > ctrl_reset_last + 8 && irq_pending.size() == 0 &&
            (irq_doubt & shadow[3][2:0]) == 0) begin
          if (irq !== |(irq_expected & shadow[3][2:0])) begin
            fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, irq_expected, shadow[3][2:0]));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and valid outputs at every edge at which a reset acts. The pin stages show that edge
  // one edge early, so the outputs seen here are the ones that the coming edge samples.

  bit reset_window_check = 1'b0;
  int core_window_edges = 0;
  int ctrl_window_edges = 0;
  string core_window_faults = "";
  string ctrl_window_faults = "";

  always @(negedge core_clk) begin
    if (reset_window_check && core_stage2) begin
      core_window_edges++;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        core_window_faults = {core_window_faults, $sformatf(" P+%0d (cycle %0d): s_axis_tready %b with s_axis_tvalid %b, m_axis_tvalid %b;",
                                                            cycle - core_pin_at, cycle + 1, s_axis_tready, s_axis_tvalid, m_axis_tvalid)};
      end
    end
  end

  always @(negedge core_clk) begin
    if (reset_window_check && ctrl_clk === 1'b0 && ctrl_stage2) begin
      ctrl_window_edges++;
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b00000 ||
          s_axil_bresp !== OKAY || s_axil_rresp !== OKAY) begin
        ctrl_window_faults = {ctrl_window_faults, $sformatf(" P+%0d (cycle %0d): awready %b wready %b arready %b (arvalid %b) bvalid %b bresp %b rvalid %b rresp %b;",
                                                            (cycle + 1 - ctrl_pin_at - 2) / 2, cycle + 1, s_axil_awready, s_axil_wready,
                                                            s_axil_arready, s_axil_arvalid, s_axil_bvalid, s_axil_bresp, s_axil_rvalid,
                                                            s_axil_rresp)};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response monitor, at the same points as the control-domain monitor

  bit response_seen = 1'b0;
  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic previous_rready;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  int responses_held = 0;
  int slverr_responses = 0;
  int stripes_early_clears = 0;

  always @(negedge core_clk) begin
    if (ctrl_clk === 1'b0 && ctrl_started) begin
      // Check each response against its valid and its access
      if ($isunknown({s_axil_bresp, s_axil_rresp})) fail($sformatf("s_axil_bresp %b or s_axil_rresp %b is unknown", s_axil_bresp, s_axil_rresp));
      if (s_axil_bvalid !== 1'b1 && s_axil_bresp !== OKAY) fail($sformatf("s_axil_bresp is %b while s_axil_bvalid is low", s_axil_bresp));
      if (s_axil_rvalid !== 1'b1 && s_axil_rresp !== OKAY) fail($sformatf("s_axil_rresp is %b while s_axil_rvalid is low", s_axil_rresp));
      if (s_axil_bvalid === 1'b1 && axil_write_open && s_axil_bresp !== expected_response(axil_write_address)) begin
        fail($sformatf("s_axil_bresp is %b while a write to %h waits, expected %b", s_axil_bresp, axil_write_address,
                       expected_response(axil_write_address)));
      end
      if (s_axil_rvalid === 1'b1 && axil_read_open && s_axil_rresp !== expected_response(axil_read_address)) begin
        fail($sformatf("s_axil_rresp is %b while a read of %h waits, expected %b", s_axil_rresp, axil_read_address,
                       expected_response(axil_read_address)));
      end

      // Check what a control edge without a reset may change. The handshakes clear one edge
      // before the reset acts, so that edge is excused as well.
      if (response_seen && !ctrl_reset_at_edge && !ctrl_stage2) begin
        if (previous_bvalid === 1'b1 && previous_bready !== 1'b1) begin
          responses_held++;
          if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp) begin
            fail($sformatf("write response not held with s_axil_bready low: bvalid %b bresp %b, before %b", s_axil_bvalid,
                           s_axil_bresp, previous_bresp));
          end
        end
        if (previous_rvalid === 1'b1 && previous_rready !== 1'b1) begin
          responses_held++;
          if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== previous_rresp) begin
            fail($sformatf("read response not held with s_axil_rready low: rvalid %b rresp %b, before %b", s_axil_rvalid,
                           s_axil_rresp, previous_rresp));
          end
        end
        // A read of STRIPES clears the read data one edge before RVALID rises. Count that change
        // apart, because it is still to be settled, and fail any other.
        if (s_axil_rdata !== previous_rdata && s_axil_rvalid !== 1'b1 && s_axil_rdata === 32'h0 && axil_read_open &&
            axil_read_address[7:2] == 6'd5) begin
          stripes_early_clears++;
        end else if (s_axil_rdata !== previous_rdata && !(s_axil_rvalid === 1'b1 && previous_rvalid !== 1'b1)) begin
          fail($sformatf("s_axil_rdata changed from %h to %h at an edge at which s_axil_rvalid did not rise (rvalid %b, before %b)",
                         previous_rdata, s_axil_rdata, s_axil_rvalid, previous_rvalid));
        end
      end
      if (s_axil_bvalid === 1'b1 && previous_bvalid !== 1'b1 && s_axil_bresp === SLVERR) slverr_responses++;
      if (s_axil_rvalid === 1'b1 && previous_rvalid !== 1'b1 && s_axil_rresp === SLVERR) slverr_responses++;

      previous_bvalid = s_axil_bvalid;
      previous_bready = s_axil_bready;
      previous_bresp = s_axil_bresp;
      previous_rvalid = s_axil_rvalid;
      previous_rready = s_axil_rready;
      previous_rresp = s_axil_rresp;
      previous_rdata = s_axil_rdata;
      response_seen = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  longint axil_aw_cycle;
  longint axil_w_cycle;
  longint axil_ar_cycle;
  longint axil_b_cycle;
  longint axil_r_cycle;
  longint axil_r_rise;
  longint axil_b_rise;
  int axil_ready_percent = 100;

  // Master options for reads around a control reset: keep the transfer going until the block's
  // outputs are in reset, and hold RREADY low for a number of control cycles after RVALID rises
  bit axil_hold_through_reset = 1'b0;
  int axil_rready_delay = 0;
  bit axil_dropped = 1'b0;

  task automatic ctrl_point();
    do @(negedge core_clk); while (ctrl_clk !== 1'b0);
  endtask

  // order 0 presents address and data together, 1 the address first, 2 the data first
  task automatic axil_transfer(input bit do_write, input bit do_read, input logic [7:0] write_address,
                               input logic [31:0] write_data, input logic [3:0] strobe, input logic [7:0] read_address,
                               input int order, input int gap, input int hold, output logic [31:0] read_data,
                               output bit completed);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_on;
    bit w_on;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    int wait_left;
    int limit;
    bit settings;
    bit ready_draw;
    bit stripes_read;
    bit reset_seen;
    int rready_delay;

    completed = 1'b0;
    rready_delay = (hold > 0) ? hold : axil_rready_delay;
    axil_dropped = 1'b0;
    stripes_read = do_read && read_address[7:2] == 5;
    read_data = '0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    aw_on = 1'b0;
    w_on = 1'b0;
    wait_left = gap;
    limit = 0;
    settings = do_write && (write_address[7:2] == 2 || (write_address[7:2] >= 8 && write_address[7:2] <= 10) ||
                            (write_address[7:2] >= 16 && write_address[7:2] <= 25));
    if (settings) settings_write_open = 1'b1;
    if (do_write && (write_address[7:2] == 3 || write_address[7:2] == 4)) irq_write_open = 1'b1;
    if (do_write && write_address[7:2] == 1 && strobe[0]) begin
      config_write_open = 1'b1;
      config_write_value = write_data[0];
    end
    axil_write_open = do_write;
    axil_read_open = do_read;
    axil_write_address = write_address;
    axil_read_address = read_address;
    axil_aw_cycle = -1;
    axil_w_cycle = -1;
    axil_ar_cycle = -1;
    axil_r_rise = -1;
    axil_b_rise = -1;

    @(posedge ctrl_clk);
    if (do_write && order != 2) begin
      s_axil_awaddr <= write_address;
      s_axil_awvalid <= 1'b1;
      aw_on = 1'b1;
    end
    if (do_write && order != 1) begin
      s_axil_wdata <= write_data;
      s_axil_wstrb <= strobe;
      s_axil_wvalid <= 1'b1;
      w_on = 1'b1;
    end
    if (do_read) begin
      s_axil_araddr <= read_address;
      s_axil_arvalid <= 1'b1;
    end
    ready_draw = handshake.chance(axil_ready_percent);
    s_axil_bready <= (axil_ready_percent >= 100 || ready_draw) && hold == 0;
    ready_draw = handshake.chance(axil_ready_percent);
    s_axil_rready <= (axil_ready_percent >= 100 || ready_draw) && rready_delay == 0;

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      ctrl_point();

      // Sample STRIPES at the control edge at which RVALID rose
      if (do_read && !r_done && axil_r_rise < 0 && s_axil_rvalid === 1'b1) begin
        axil_r_rise = cycle - 1;
        if (stripes_read) stripes_sample(axil_r_rise);
      end
      if (do_write && !b_done && axil_b_rise < 0 && s_axil_bvalid === 1'b1) axil_b_rise = cycle - 1;

      // A control reset drops the transfer, apart from a read whose data is taken at the coming edge
      if (axil_hold_through_reset) reset_seen = ctrl_reset_at_edge;
      else reset_seen = ctrl_rst_n !== 1'b1 || ctrl_stage1 || ctrl_stage2;
      if (reset_seen) begin
        if (do_read && !r_done && s_axil_rready && s_axil_rvalid === 1'b1) begin
          if (s_axil_rresp !== expected_response(read_address)) begin
            fail($sformatf("s_axil_rresp is %b for a read of %h, expected %b", s_axil_rresp, read_address,
                           expected_response(read_address)));
          end
          read_data = s_axil_rdata;
          r_done = 1'b1;
          axil_r_cycle = cycle + 1;
          if (stripes_read) void'(stripes_complete());
        end
        if (stripes_read && !r_done) stripes_drop();
        completed = aw_done && w_done && b_done && ar_done && r_done;
        axil_dropped = !completed;
        @(posedge ctrl_clk);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_arvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        s_axil_rready <= 1'b0;
        axil_write_open = 1'b0;
        axil_read_open = 1'b0;
        settings_write_open = 1'b0;
        config_write_open = 1'b0;
        irq_write_open = 1'b0;
        return;
      end

      aw_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      w_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      ar_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      b_taken = s_axil_bready && s_axil_bvalid === 1'b1;
      r_taken = s_axil_rready && s_axil_rvalid === 1'b1;
      if (aw_taken) begin
        aw_done = 1'b1;
        axil_aw_cycle = cycle + 1;
      end
      if (w_taken) begin
        w_done = 1'b1;
        axil_w_cycle = cycle + 1;
      end
      if (ar_taken) begin
        ar_done = 1'b1;
        axil_ar_cycle = cycle + 1;
      end
      if (b_taken) begin
        if (!(aw_done && w_done) || axil_aw_cycle > cycle || axil_w_cycle > cycle) begin
          fail("write response before its address and data were taken");
        end
        if (s_axil_bresp !== expected_response(write_address)) begin
          fail($sformatf("s_axil_bresp is %b for a write to %h, expected %b", s_axil_bresp, write_address,
                         expected_response(write_address)));
        end
        b_done = 1'b1;
        axil_b_cycle = cycle + 1;
        apply_write(write_address, write_data, strobe, axil_aw_cycle > axil_w_cycle ? axil_aw_cycle : axil_w_cycle, cycle + 1);
        config_write_open = 1'b0;
        if (settings) begin
          settings_write_open = 1'b0;
          settings_write_done = cycle + 1;
        end
        if (irq_write_open) begin
          irq_write_open = 1'b0;
          irq_settle = cycle + 8;
        end
      end
      if (r_taken) begin
        if (!ar_done || axil_ar_cycle > cycle) fail("read data before its address was taken");
        if (s_axil_rresp !== expected_response(read_address)) begin
          fail($sformatf("s_axil_rresp is %b for a read of %h, expected %b", s_axil_rresp, read_address,
                         expected_response(read_address)));
        end
        read_data = s_axil_rdata;
        r_done = 1'b1;
        axil_r_cycle = cycle + 1;
        if (stripes_read) void'(stripes_complete());
      end

      limit++;
      if (limit > 2000 && !finishing) begin
        finishing = 1'b1;
        $display("ERROR cycle %0d: AXI4-Lite access to %h/%h got no response", cycle, write_address, read_address);
        $display("BENCH FAIL: test %s hung on AXI4-Lite", test_name);
        $fatal(1, "bench hung");
      end

      @(posedge ctrl_clk);
      if (b_taken) axil_write_open = 1'b0;
      if (r_taken) axil_read_open = 1'b0;
      if (aw_taken) s_axil_awvalid <= 1'b0;
      if (w_taken) s_axil_wvalid <= 1'b0;
      if (ar_taken) s_axil_arvalid <= 1'b0;
      if (do_write && (aw_on != w_on)) begin
        if (wait_left > 0) begin
          wait_left--;
        end else if (!aw_on) begin
          s_axil_awaddr <= write_address;
          s_axil_awvalid <= 1'b1;
          aw_on = 1'b1;
        end else begin
          s_axil_wdata <= write_data;
          s_axil_wstrb <= strobe;
          s_axil_wvalid <= 1'b1;
          w_on = 1'b1;
        end
      end
      ready_draw = handshake.chance(axil_ready_percent);
      s_axil_bready <= !b_done && !b_taken && (axil_ready_percent >= 100 || ready_draw) &&
                       (hold == 0 || (axil_b_rise >= 0 && cycle + 1 >= axil_b_rise + 2 * hold));
      ready_draw = handshake.chance(axil_ready_percent);
      s_axil_rready <= !r_done && !r_taken && (axil_ready_percent >= 100 || ready_draw) &&
                       (rready_delay == 0 || (axil_r_rise >= 0 && cycle + 1 >= axil_r_rise + 2 * rready_delay));
    end
    completed = 1'b1;
  endtask

  // Present writes and reads at the pins back to back, each address as soon as the one before it is
  // taken, and check every response and read value. A hold above zero keeps each ready low for that
  // many control cycles after its valid rises. The reads must not touch the registers written.
  task automatic axil_burst(input logic [7:0] write_addresses[$], input logic [31:0] write_values[$],
                            input logic [7:0] read_addresses[$], input int hold);
    int writes_taken;
    int data_taken;
    int writes_done;
    int reads_taken;
    int reads_done;
    int b_waited;
    int r_waited;
    int limit;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit ar_taken;
    bit r_taken;
    logic [7:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    longint start;

    writes_taken = 0;
    data_taken = 0;
    writes_done = 0;
    reads_taken = 0;
    reads_done = 0;
    b_waited = 0;
    r_waited = 0;
    limit = 0;
    start = cycle;
    axil_write_open = write_addresses.size() > 0;
    axil_read_open = read_addresses.size() > 0;

    // Present the first of each
    @(posedge ctrl_clk);
    if (write_addresses.size() > 0) begin
      s_axil_awaddr <= write_addresses[0];
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= write_values[0];
      s_axil_wstrb <= 4'hF;
      s_axil_wvalid <= 1'b1;
    end
    if (read_addresses.size() > 0) begin
      s_axil_araddr <= read_addresses[0];
      s_axil_arvalid <= 1'b1;
    end
    s_axil_bready <= hold == 0;
    s_axil_rready <= hold == 0;

    while (writes_done < write_addresses.size() || reads_done < read_addresses.size()) begin
      ctrl_point();
      aw_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      w_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      ar_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      b_taken = s_axil_bready && s_axil_bvalid === 1'b1;
      r_taken = s_axil_rready && s_axil_rvalid === 1'b1;

      // Responses, in the order of the accesses
      if (b_taken) begin
        if (writes_done >= writes_taken || writes_done >= data_taken) begin
          fail("write response before its address and data were taken");
        end else begin
          address = write_addresses[writes_done];
          if (s_axil_bresp !== expected_response(address)) begin
            fail($sformatf("s_axil_bresp is %b for write %0d of a burst, to %h, expected %b", s_axil_bresp, writes_done, address,
                           expected_response(address)));
          end
          apply_write(address, write_values[writes_done], 4'hF, cycle + 1, cycle + 1);
        end
        writes_done++;
        b_waited = 0;
      end else if (s_axil_bvalid === 1'b1) begin
        b_waited++;
      end
      if (r_taken) begin
        if (reads_done >= reads_taken) begin
          fail("read data before its address was taken");
        end else begin
          address = read_addresses[reads_done];
          if (s_axil_rresp !== expected_response(address)) begin
            fail($sformatf("s_axil_rresp is %b for read %0d of a burst, of %h, expected %b", s_axil_rresp, reads_done, address,
                           expected_response(address)));
          end
          expected_register(address, expected, mask);
          if (((s_axil_rdata ^ expected) & mask) != 0) begin
            fail($sformatf("read %0d of a burst: register %h reads %h, expected %h (mask %h)", reads_done, address, s_axil_rdata,
                           expected, mask));
          end
        end
        reads_done++;
        r_waited = 0;
      end else if (s_axil_rvalid === 1'b1) begin
        r_waited++;
      end

      // One access of each kind at a time
      if (aw_taken) begin
        if (writes_taken > writes_done) fail($sformatf("write address %h taken while a write response waits", s_axil_awaddr));
        axil_write_address = write_addresses[writes_taken];
        writes_taken++;
      end
      if (w_taken) begin
        if (data_taken > writes_done) fail("write data taken while a write response waits");
        data_taken++;
      end
      if (ar_taken) begin
        if (reads_taken > reads_done) fail($sformatf("read address %h taken while read data wait", s_axil_araddr));
        axil_read_address = read_addresses[reads_taken];
        reads_taken++;
      end

      limit++;
      if (limit > 200 + 20 * (write_addresses.size() + read_addresses.size()) * (hold + 1) && !finishing) begin
        finishing = 1'b1;
        $display("ERROR cycle %0d: burst stuck after %0d of %0d writes and %0d of %0d reads", cycle, writes_done,
                 write_addresses.size(), reads_done, read_addresses.size());
        $display("BENCH FAIL: test %s hung on AXI4-Lite", test_name);
        $fatal(1, "bench hung");
      end

      // Present the next address as soon as one is taken
      @(posedge ctrl_clk);
      if (aw_taken) begin
        if (writes_taken < write_addresses.size()) s_axil_awaddr <= write_addresses[writes_taken];
        else s_axil_awvalid <= 1'b0;
      end
      if (w_taken) begin
        if (data_taken < write_addresses.size()) s_axil_wdata <= write_values[data_taken];
        else s_axil_wvalid <= 1'b0;
      end
      if (ar_taken) begin
        if (reads_taken < read_addresses.size()) s_axil_araddr <= read_addresses[reads_taken];
        else s_axil_arvalid <= 1'b0;
      end
      s_axil_bready <= hold == 0 || b_waited >= hold;
      s_axil_rready <= hold == 0 || r_waited >= hold;
    end
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    axil_write_open = 1'b0;
    axil_read_open = 1'b0;
    note($sformatf("burst of %0d writes and %0d reads, ready held %0d cycles, in %0d core cycles", write_addresses.size(),
                   read_addresses.size(), hold, cycle - start));
  endtask

  // Present a write and a read at one edge A with both readies high. The read waits a cycle for the
  // write, and RDATA must keep the data of the last read until the edge at which RVALID rises.
  task automatic axil_read_behind_write(input logic [7:0] write_address, input logic [31:0] write_data,
                                        input logic [7:0] read_address, input logic [31:0] last_read);
    longint aw_at;
    longint w_at;
    longint ar_at;
    longint b_at;
    longint r_at;
    int limit;
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [31:0] mask;
    string trace;

    aw_at = -1;
    w_at = -1;
    ar_at = -1;
    b_at = -1;
    r_at = -1;
    axil_write_open = 1'b1;
    axil_read_open = 1'b1;
    axil_write_address = write_address;
    axil_read_address = read_address;
    trace = "";

    @(posedge ctrl_clk);
    s_axil_awaddr <= write_address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= write_data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_araddr <= read_address;
    s_axil_arvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;

    for (limit = 0; limit < 40 && (b_at < 0 || r_at < 0); limit++) begin
      ctrl_point();

      // Record each control edge from the handshakes on
      if (ar_at >= 0) trace = {trace, $sformatf(" A+%0d:%b/%h", (cycle - 1 - ar_at) / 2, s_axil_rvalid, s_axil_rdata)};
      if (r_at < 0 && s_axil_rvalid !== 1'b1 && s_axil_rdata !== last_read) begin
        fail($sformatf("s_axil_rdata is %h before s_axil_rvalid rises (cycle %0d, read taken at %0d), where the last read gave %h",
                       s_axil_rdata, cycle, ar_at, last_read));
      end
      if (s_axil_bvalid === 1'b1 && b_at < 0) begin
        if (s_axil_bresp !== expected_response(write_address)) begin
          fail($sformatf("s_axil_bresp is %b for a write to %h, expected %b", s_axil_bresp, write_address,
                         expected_response(write_address)));
        end
        b_at = cycle + 1;
      end
      if (s_axil_rvalid === 1'b1 && r_at < 0) begin
        if (ar_at < 0) fail("read data before its address was taken");
        if (s_axil_rresp !== expected_response(read_address)) begin
          fail($sformatf("s_axil_rresp is %b for a read of %h, expected %b", s_axil_rresp, read_address,
                         expected_response(read_address)));
        end
        read_data = s_axil_rdata;
        r_at = cycle - 1;
      end

      // Handshakes at the coming edge
      if (s_axil_awvalid && s_axil_awready === 1'b1) aw_at = cycle + 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) w_at = cycle + 1;
      if (s_axil_arvalid && s_axil_arready === 1'b1) ar_at = cycle + 1;

      @(posedge ctrl_clk);
      if (aw_at >= 0) s_axil_awvalid <= 1'b0;
      if (w_at >= 0) s_axil_wvalid <= 1'b0;
      if (ar_at >= 0) s_axil_arvalid <= 1'b0;
      if (b_at >= 0) s_axil_bready <= 1'b0;
      if (r_at >= 0) s_axil_rready <= 1'b0;
    end
    axil_write_open = 1'b0;
    axil_read_open = 1'b0;
    if (b_at < 0 || r_at < 0) begin
      fail($sformatf("write to %h with a read of %h: no response after 40 control cycles", write_address, read_address));
      return;
    end

    // The write goes first, so the read comes one edge later than alone
    if (aw_at != ar_at || w_at != ar_at) begin
      fail($sformatf("testbench: write address, data and read address taken at cycles %0d, %0d and %0d, not at one edge", aw_at,
                     w_at, ar_at));
    end
    apply_write(write_address, write_data, 4'hF, ar_at, b_at);
    expected_register(read_address, expected, mask);
    note($sformatf("read of %h behind a write to %h, taken at cycle %0d, read data by edge:%s", read_address, write_address,
                   ar_at, trace));
    if (r_at != ar_at + 4) begin
      fail($sformatf("s_axil_rvalid rises %0d control edges after a read of %h taken with a write, expected 2", (r_at - ar_at) / 2,
                     read_address));
    end
    if (((read_data ^ expected) & mask) != 0) begin
      fail($sformatf("read of %h behind a write to %h gave %h, expected %h (mask %h)", read_address, write_address, read_data,
                     expected, mask));
    end
  endtask

  initial begin : axil_master
    axil_request_t request;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    bit completed;
    forever begin
      wait (axil_issued > axil_completed);
      request = axil_requests[0];
      if (request.kind == ACCESS_CHECK) wait_quiet();
      axil_transfer(request.kind != ACCESS_READ && request.kind != ACCESS_CHECK, request.kind != ACCESS_WRITE,
                    request.write_address, request.write_data, request.strobe, request.read_address, request.order,
                    request.gap, request.hold, value, completed);
      if (request.kind != ACCESS_WRITE && request.read_address[7:2] == 5 && completed) begin
        if (value !== stripes_value) begin
          fail($sformatf("register %h reads %h, expected %h from the status beats counted before the control edge at cycle %0d",
                         request.read_address, value, stripes_value, axil_r_rise));
        end
      end else if (request.kind == ACCESS_CHECK && completed) begin
        expected_register(request.read_address, expected, mask);
        if (((value ^ expected) & mask) != 0) begin
          fail($sformatf("register %h reads %h, expected %h (mask %h)", request.read_address, value, expected, mask));
        end
      end
      axil_read_value = value;
      axil_done_ok = completed;
      void'(axil_requests.pop_front());
      axil_completed++;
    end
  end

  // Wait until every interrupt event has settled and the status registers have followed
  task automatic wait_quiet();
    do ctrl_point(); while (irq_pending.size() > 0 || cycle < last_status_cycle + 24 || cycle < ctrl_reset_last + 8);
  endtask

  // ---------------------------------------------------------------------------
  // Test steps. A class keeps them out of the processes that call them, so that
  // the simulator compiles each step once.

  logic [63:0] vector_words[65536];
  beat_t vector_expected[$];

  class scenario;
    int tag_count = 0;

    task automatic ctrl_point();
      do @(negedge core_clk); while (ctrl_clk !== 1'b0);
    endtask

    task automatic wait_quiet();
      do ctrl_point(); while (irq_pending.size() > 0 || cycle < last_status_cycle + 24 || cycle < ctrl_reset_last + 8);
    endtask

    task automatic axil_call(input int kind, input logic [7:0] write_address, input logic [31:0] write_data,
                             input logic [3:0] strobe, input logic [7:0] read_address, input int order, input int gap,
                             input int hold = 0);
      int ticket;
      ticket = axil_issued;
      axil_issued++;
      axil_requests.push_back('{kind, write_address, write_data, strobe, read_address, order, gap, hold});
      wait (axil_completed > ticket);
    endtask

    // A hold above zero keeps the ready low for that many control cycles after the valid rises
    task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                              input int order = 0, input int gap = 0, input int hold = 0);
      axil_call(ACCESS_WRITE, address, data, strobe, 8'h00, order, gap, hold);
    endtask

    task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
      axil_call(ACCESS_READ, 8'h00, 32'h0, 4'h0, address, 0, 0);
      data = axil_read_value;
    endtask

    task automatic axil_together(input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address,
                                 input int order, input int gap, output logic [31:0] data, input int hold = 0);
      axil_call(ACCESS_BOTH, write_address, write_data, 4'hF, read_address, order, gap, hold);
      data = axil_read_value;
    endtask

    task automatic check_register(input logic [7:0] address, input int hold = 0);
      axil_call(ACCESS_CHECK, 8'h00, 32'h0, 4'h0, address, 0, 0, hold);
    endtask

    task automatic check_status_registers();
      check_register(STRIPES);
      check_register(LAST_STATUS);
      check_register(LAST_TAG);
      check_register(IRQ_STATUS);
    endtask

    task automatic clear_interrupts();
      wait_quiet();
      axil_write(IRQ_STATUS, 32'h7);
    endtask

    // ---------------------------------------------------------------------------
    // Reset tasks

    // Hold the core reset pin low for length cycles from the given edge, and return just before the reset ends
    task automatic core_reset_at(input longint at, input int length);
      core_pin_length = length;
      core_pin_at = at;
      @(negedge core_clk);
      while (core_pin_left > 0 || cycle < at) @(negedge core_clk);
      while (cycle < core_pin_released + 2) @(negedge core_clk);
    endtask

    task automatic core_reset(input int length = RESET_CYCLES);
      core_reset_at(cycle + 1, length);
    endtask

    // The control pin changes only at control edges, which fall on odd core cycles
    function automatic longint next_ctrl_edge(longint from);
      return (from % 2 == 1) ? from : from + 1;
    endfunction

    task automatic ctrl_reset_at(input longint at, input int length);
      ctrl_pin_length = length;
      ctrl_pin_at = at;
      ctrl_point();
      while (ctrl_pin_left > 0 || cycle < at) ctrl_point();
      while (cycle < ctrl_pin_released + 4) ctrl_point();
    endtask

    task automatic ctrl_reset(input int length = RESET_CYCLES);
      ctrl_reset_at(next_ctrl_edge(cycle + 1), length);
    endtask

    // ---------------------------------------------------------------------------
    // Stimulus helpers

    function automatic logic [31:0] next_tag();
      tag_count++;
      return {8'hA5, 8'(seed), 16'(tag_count)};
    endfunction

    function automatic settings_t random_settings(int locals, int globals);
      settings_t settings;
      settings.locals = 2'(locals);
      settings.globals = 4'(globals);
      for (int l = 0; l < 3; l++) settings.local_base[l] = pick.base();
      for (int g = 0; g < 10; g++) settings.global_base[g] = pick.base();
      return settings;
    endfunction

    // Program the settings the safe way: CONFIG_VALID cleared, registers written, CONFIG_VALID set
    task automatic configure(input settings_t settings, input bit protect = 1'b1);
      if (protect) axil_write(CONTROL, 32'h0);
      write_settings(settings);
      axil_write(CONTROL, 32'h1);
    endtask

    task automatic write_settings(input settings_t settings);
      int order;
      int gap;
      order = pick.range(0, 2);
      gap = pick.range(0, 2);
      axil_write(CHECKS, {20'd0, settings.globals, 6'd0, settings.locals}, 4'hF, order, gap);
      for (int l = 0; l < 3; l++) axil_write(LOCAL_BASE0 + 8'(4 * l), {16'd0, settings.local_base[l]});
      for (int g = 0; g < 10; g++) axil_write(GLOBAL_BASE0 + 8'(4 * g), {16'd0, settings.global_base[g]});
    endtask

    // A stripe with the given number of erasures, decodable if asked, with codeword or random data
    function automatic stripe make_stripe(int drives, int rows, int slices, int erasures, settings_t settings,
                                          bit codeword = 1'b1, bit decodable = 1'b1);
      stripe item;
      decode_plan plan;
      string problem;
      item = new(drives, rows, slices, next_tag());
      for (int attempt = 0; attempt < 64; attempt++) begin
        item.erase_random(erasures, pick);
        plan = new(item.header(0), item.map, settings);
        if (!decodable || plan.produces_data) break;
      end
      if (codeword) item.fill_valid(settings, pick);
      else item.fill_random(pick);
      problem = stripe_self_check(item, settings);
      if (problem != "") fail({"scoreboard self-check: ", problem});
      return item;
    endfunction

    task automatic send(input stripe item, input int data_count = -1, input bit last = 1'b1);
      item.append_beats(s_queue, data_count, last);
    endtask

    task automatic send_beat(input logic [63:0] data, input bit user, input bit last);
      beat_t beat;
      beat.data = data;
      beat.user = user;
      beat.last = last;
      s_queue.push_back(beat);
    endtask

    task automatic wait_stripes_accepted(input int count);
      while (model.stripes < count) @(negedge core_clk);
    endtask

    task automatic wait_idle();
      do @(negedge core_clk); while (work_pending() || !model.waiting());
      repeat (4) @(negedge core_clk);
    endtask

    task automatic wait_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    // Send status beats by the quickest routes: a header cut short in its first beat gives flag
    // LENGTH, and a one-sector stripe without erasures that ends at its header gives code zero
    task automatic send_status_beats(input int flagged, input int plain);
      stripe item;
      int total;
      int placed;
      total = flagged + plain;
      placed = 0;
      for (int i = 0; i < total; i++) begin
        if (placed < plain && longint'(i + 1) * plain >= longint'(placed + 1) * total) begin
          item = new(1, 1, 1, next_tag());
          send(item, 0);
          placed++;
        end else begin
          send_beat({next_tag(), 16'd1, 4'd0, 4'd1, 3'd0, 5'd1}, 1'b1, 1'b1);
        end
      end
      max_cycles += 16 * longint'(total);
    endtask

    // Read STRIPES and compare it with the fields that the test expects
    task automatic expect_stripes(input logic [15:0] flagged, input logic [15:0] total, input string when);
      logic [31:0] value;
      axil_read(STRIPES, value);
      if (value !== {flagged, total}) begin
        fail($sformatf("STRIPES reads %h %s, expected %h", value, when, {flagged, total}));
      end
    endtask

    // A read of STRIPES returns one control cycle later than a read of any other register
    task automatic stripes_read_latency();
      logic [31:0] value;
      longint other;
      longint counted;
      axil_read(LAST_STATUS, value);
      other = axil_r_rise - axil_ar_cycle;
      axil_read(STRIPES, value);
      counted = axil_r_rise - axil_ar_cycle;
      note($sformatf("RVALID rises %0d core cycles after the address is taken for LAST_STATUS, %0d for STRIPES", other, counted));
      if (counted != other + 2) fail($sformatf("STRIPES returns %0d core cycles after its address, LAST_STATUS %0d", counted, other));
    endtask

    // Writes to STRIPES are answered OKAY and change nothing, alone or together with a read
    task automatic stripes_write_ignored();
      logic [31:0] value;
      wait_idle();
      axil_read(STRIPES, value);
      send_status_beats(2, 1);
      wait_idle();
      axil_write(STRIPES, 32'hFFFF_FFFF);
      axil_write(STRIPES, 32'h0000_0000, 4'hF, 1, 1);
      expect_stripes(16'h0002, 16'h0003, "after writes of all ones and of zero");
      send_status_beats(1, 1);
      wait_idle();
      axil_together(STRIPES, 32'h0000_0000, STRIPES, 0, 0, value);
      if (value !== 32'h0001_0002) fail($sformatf("STRIPES read together with a write to it gave %h, expected 00010002", value));
      expect_stripes(16'h0000, 16'h0000, "after a read together with a write");
      note("writes to STRIPES ignored");
    endtask

    // Reads of STRIPES back to back while status beats come a few cycles apart. The master checks
    // each read, and the reads together must return every beat exactly once.
    task automatic stripes_busy_reads();
      logic [31:0] value;
      longint total;
      longint flagged;
      int reads;
      int nonzero;
      wait_idle();
      axil_read(STRIPES, value);
      send_status_beats(90, 30);
      total = 0;
      flagged = 0;
      reads = 0;
      nonzero = 0;
      while (work_pending() || reads == 0) begin
        axil_read(STRIPES, value);
        total += value[15:0];
        flagged += value[31:16];
        reads++;
        if (value != 0) nonzero++;
      end
      wait_idle();
      axil_read(STRIPES, value);
      total += value[15:0];
      flagged += value[31:16];
      reads++;
      note($sformatf("%0d STRIPES reads during 120 status beats, %0d of them nonzero, returned %0d beats, %0d flagged", reads,
                     nonzero, total, flagged));
      if (total != 120 || flagged != 90) begin
        fail($sformatf("STRIPES reads returned %0d status beats, %0d flagged, of 120 sent with 90 flagged", total, flagged));
      end
      if (nonzero < 20) fail($sformatf("testbench: only %0d STRIPES reads fell between the status beats", nonzero));
    endtask

    // Sweep one status beat across the sample cycle of a STRIPES read, a core cycle at a time.
    // A beat transferred two or more cycles before the sample edge is counted before it and is
    // returned by the read; one transferred a cycle later is counted at that edge and goes to the next.
    task automatic stripes_split_sweep();
      logic [31:0] first;
      logic [31:0] second;
      longint present;
      longint transfer;
      longint sample_edge;
      bit in_first[$];
      int changes;
      string outcome;
      outcome = "";
      for (int offset = 0; offset <= 10; offset++) begin
        wait_idle();
        axil_read(STRIPES, first);
        status_event_held();
        present = next_ctrl_edge(cycle + 8);
        transfer = present + offset;
        m_ready_at_value = 1;
        m_ready_at = transfer - 1;
        while (cycle + 1 < present) ctrl_point();
        axil_read(STRIPES, first);
        sample_edge = axil_r_rise;
        wait_idle();
        m_ready_force = -1;
        axil_read(STRIPES, second);
        if (first[15:0] + second[15:0] != 1) begin
          fail($sformatf("a status beat transferred at cycle %0d was returned %0d times by the two reads around it", transfer,
                         first[15:0] + second[15:0]));
        end
        in_first.push_back(first[15:0] == 1);
        outcome = {outcome, $sformatf(" %0d:%0d", transfer - sample_edge, first[15:0] == 1 ? 1 : 2)};
      end
      $display("status beat transferred at sample edge + n, and the read that returned it:%s", outcome);
      changes = 0;
      for (int i = 1; i < in_first.size(); i++) if (in_first[i] != in_first[i - 1]) changes++;
      if (in_first[0] !== 1'b1 || in_first[in_first.size() - 1] !== 1'b0 || changes != 1) begin
        fail("the read that returns a status beat does not move once from the first to the second as the beat moves later");
      end
    endtask

    // Sweep a core reset across the sample cycle of a STRIPES read. The read returns the counts as
    // they stood before the edge that ends its sample cycle, so zero once the reset is in force,
    // and the reset clears whatever the read did not return.
    task automatic stripes_core_reset_sweep();
      logic [31:0] value;
      logic [31:0] after;
      longint present;
      longint pin_cycle;
      longint first_zero;
      longint sample_edge;
      bit kept[$];
      int changes;
      string outcome;
      outcome = "";
      for (int offset = -6; offset <= 5; offset++) begin
        wait_idle();
        axil_read(STRIPES, value);
        send_status_beats(2, 1);
        wait_idle();
        present = next_ctrl_edge(cycle + 12);
        pin_cycle = present + offset;
        fork
          core_reset_at(pin_cycle, RESET_CYCLES);
          begin
            while (cycle + 1 < present) ctrl_point();
            axil_read(STRIPES, value);
            sample_edge = axil_r_rise;
          end
        join
        wait_cycles(8);
        axil_read(STRIPES, after);
        first_zero = pin_cycle + 3;
        if (value !== 32'h0002_0003 && value !== 32'h0) fail($sformatf("STRIPES read around a core reset gave %h", value));
        if (after !== 32'h0) fail($sformatf("STRIPES read after a core reset gave %h", after));
        kept.push_back(value != 0);
        outcome = {outcome, $sformatf(" %0d:%h", first_zero - sample_edge, value[15:0])};
      end
      $display("first core edge in reset at sample edge + n, and the total that the read returned:%s", outcome);
      changes = 0;
      for (int i = 1; i < kept.size(); i++) if (kept[i] != kept[i - 1]) changes++;
      if (kept[0] !== 1'b0 || kept[kept.size() - 1] !== 1'b1 || changes != 1) begin
        fail("a STRIPES read does not move once from zero to the counts as the core reset moves later");
      end
      note("core reset swept across a STRIPES read");
    endtask

    // Sweep a control reset across a STRIPES read, with a master that keeps RREADY high until the
    // block's outputs are in reset. A read that the reset ends without data clears nothing, so the
    // read just after the reset returns every beat.
    task automatic stripes_ctrl_reset_sweep(input settings_t settings);
      logic [31:0] value;
      logic [31:0] after;
      longint present;
      bit ended[$];
      string outcome;
      string word;
      outcome = "";
      axil_hold_through_reset = 1'b1;
      for (int offset = -2; offset <= 4; offset++) begin
        configure(settings);
        wait_idle();
        axil_read(STRIPES, value);
        send_status_beats(2, 1);
        wait_idle();
        present = next_ctrl_edge(cycle + 12);
        fork
          ctrl_reset_at(present + 2 * offset, RESET_CYCLES);
          begin
            while (cycle + 1 < present) ctrl_point();
            axil_read(STRIPES, value);
            ended.push_back(axil_dropped);
          end
        join
        axil_read(STRIPES, after);
        if (ended[ended.size() - 1] ? (after !== 32'h0002_0003) : (value !== 32'h0002_0003 || after !== 32'h0)) begin
          fail($sformatf("STRIPES reads around a control reset %0d control cycles after the read started gave %h (ended %b), then %h",
                         offset, value, ended[ended.size() - 1], after));
        end
        if (ended[ended.size() - 1]) word = "ended";
        else word = "completed";
        outcome = {outcome, $sformatf(" %0d:%s", offset, word)};
      end
      axil_hold_through_reset = 1'b0;
      $display("control reset pin low n control cycles after the STRIPES read starts, and the read:%s", outcome);
      configure(settings);
      note("control reset swept across a STRIPES read");
    endtask

    // A master that holds RREADY low, and a control reset that first acts one edge after the
    // sample edge. The handshakes clear at the sample edge, so RVALID never rises, the request
    // is dropped and the next read returns the beats of the sample.
    task automatic stripes_ctrl_reset_waiting(input settings_t settings);
      logic [31:0] value;
      logic [31:0] after;
      longint present;
      bit ended;
      configure(settings);
      wait_idle();
      axil_read(STRIPES, value);
      send_status_beats(2, 1);
      wait_idle();
      present = next_ctrl_edge(cycle + 12);
      axil_hold_through_reset = 1'b1;
      axil_rready_delay = 3;
      fork
        ctrl_reset_at(present + 2, RESET_CYCLES);
        begin
          while (cycle + 1 < present) ctrl_point();
          axil_read(STRIPES, value);
          ended = axil_dropped;
        end
      join
      axil_hold_through_reset = 1'b0;
      axil_rready_delay = 0;
      axil_read(STRIPES, after);
      if (ended) note($sformatf("STRIPES read with RREADY held back, control reset from the edge after the sample edge: ended without data, then %h", after));
      else note($sformatf("STRIPES read with RREADY held back, control reset from the edge after the sample edge: completed with %h, then %h", value, after));
      if (!ended) begin
        fail($sformatf("a STRIPES read completed with %h through a control reset that first acted after its sample edge", value));
      end else if (after !== 32'h0002_0003) begin
        fail($sformatf("after a STRIPES read that a control reset ended at its sample edge, the next read gave %h, where the 3 beats of the sample are kept", after));
      end
      configure(settings);
    endtask

    // A master that holds RREADY low, and a control reset pin first sampled low at the sample edge.
    // RVALID rises at the sample edge, the port reset clears it at the next edge and the control
    // reset first acts one edge later, so the read ends without data and the beats of the sample,
    // cleared at the sample edge, are lost: the next read returns zero.
    task automatic stripes_ctrl_reset_data_waiting(input settings_t settings);
      logic [31:0] value;
      logic [31:0] after;
      longint present;
      longint sampled_low;
      bit ended;
      configure(settings);
      wait_idle();
      axil_read(STRIPES, value);
      send_status_beats(2, 1);
      wait_idle();
      present = next_ctrl_edge(cycle + 12);
      axil_hold_through_reset = 1'b1;
      axil_rready_delay = 3;
      fork
        ctrl_reset_at(present + 4, RESET_CYCLES);
        begin
          while (cycle + 1 < present) ctrl_point();
          axil_read(STRIPES, value);
          ended = axil_dropped;
        end
      join
      axil_hold_through_reset = 1'b0;
      axil_rready_delay = 0;
      sampled_low = ctrl_pin_at + 2;
      if (axil_r_rise < 0) begin
        fail($sformatf("testbench: RVALID did not rise before the control reset pin was first sampled low at cycle %0d", sampled_low));
      end else if (sampled_low != axil_r_rise) begin
        fail($sformatf("testbench: the control reset pin was first sampled low at cycle %0d, where RVALID rose at cycle %0d",
                       sampled_low, axil_r_rise));
      end
      axil_read(STRIPES, after);
      if (ended) note($sformatf("STRIPES read with RREADY held back, control reset from two edges after the sample edge: ended without data, then %h", after));
      else note($sformatf("STRIPES read with RREADY held back, control reset from two edges after the sample edge: completed with %h, then %h", value, after));
      if (!ended) begin
        fail($sformatf("a STRIPES read completed with %h through a control reset that first acted two edges after its sample edge", value));
      end else if (after !== 32'h0) begin
        fail($sformatf("after a STRIPES read that a control reset ended past its sample edge, the next read gave %h, where the beats of the sample are lost", after));
      end
      configure(settings);
    endtask

    // Saturation of both STRIPES fields, reached by status beats and held by further beats. The
    // plain beats go first, so that the total stops at 0xFFFF while the flagged count still rises.
    task automatic stripes_saturation();
      logic [31:0] value;
      longint start;
      wait_idle();
      axil_read(STRIPES, value);
      start = cycle;
      send_status_beats(0, 13);
      send_status_beats(65545, 0);
      wait_idle();
      note($sformatf("13 plain status beats, then 65,545 flagged ones, in %0d cycles", cycle - start));
      expect_stripes(16'hFFFF, 16'hFFFF, "after 65,558 status beats, 65,545 flagged");
      expect_stripes(16'h0000, 16'h0000, "in the read after the saturated one");
      send_status_beats(2, 3);
      wait_idle();
      expect_stripes(16'h0002, 16'h0005, "after five status beats that follow a saturated read");
    endtask

    // Steady-state cycles per slice from the first data beats of consecutive slices
    function automatic void slice_intervals(input int first, output longint smallest, output longint largest, output real mean);
      longint interval;
      smallest = 64'h7FFF_FFFF;
      largest = 0;
      mean = 0.0;
      for (int i = first + 1; i < slice_start_cycle.size(); i++) begin
        interval = slice_start_cycle[i] - slice_start_cycle[i - 1];
        if (interval < smallest) smallest = interval;
        if (interval > largest) largest = interval;
      end
      if (slice_start_cycle.size() > first + 1) begin
        mean = real'(slice_start_cycle[slice_start_cycle.size() - 1] - slice_start_cycle[first]) /
               real'(slice_start_cycle.size() - 1 - first);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Sustained workload: back-to-back 24 x 8 stripes with ten erasures

    task automatic test_workload();
      settings_t settings;
      stripe item;
      longint smallest;
      longint largest;
      real mean;
      int figure;
      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h1);
      for (int n = 0; n < 3; n++) begin
        item = make_stripe(24, 8, 3, 10, settings);
        send(item);
        note($sformatf("workload stripe %0d queued: 24 x 8, 3 slices, 10 erasures, tag %h", n, item.tag));
      end
      wait_idle();
      if (slice_start_cycle.size() != 9) fail($sformatf("%0d slices came out, expected 9", slice_start_cycle.size()));
      slice_intervals(1, smallest, largest, mean);
      figure = int'($ceil(mean));
      $display("cycles between first data beats of consecutive output slices, from the second: smallest %0d, largest %0d, mean %0.2f",
               smallest, largest, mean);
      $display("FIGURE slice_cycles %0d", figure);
      if (figure > 1536 * word_cycles) begin
        fail($sformatf("steady state takes %0d cycles per 192-sector slice, over %0d at %0d lanes", figure, 1536 * word_cycles, lanes));
      end
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Random geometries, erasure patterns and settings, with both streams stalled at random

    task automatic test_random();
      settings_t settings;
      stripe item;
      int budget;
      int count;
      int drives;
      int rows;
      int slices;
      int erasures;
      int limit;
      int locals;
      int globals;
      int order;
      bit codeword;
      bit decodable;
      string content;
      s_gap_percent = 25;
      m_ready_percent = 60;
      axil_ready_percent = 70;
      locals = pick.range(0, 3);
      globals = pick.range(4, 15);
      settings = random_settings(locals, globals);
      configure(settings);
      order = pick.range(0, 2);
      axil_write(IRQ_ENABLE, 32'h7, 4'hF, order, 1);
      budget = 120000;
      count = 0;
      while (budget > 0) begin
        if (count > 0 && pick.chance(30)) begin
          wait_stripes_accepted(count);
          locals = pick.range(0, 3);
          globals = pick.range(0, 15);
          settings = random_settings(locals, globals);
          if (pick.chance(15)) settings.global_base[1] = settings.global_base[0];
          if (pick.chance(10)) begin
            order = pick.range(0, 2);
            settings.local_base[order] = pick.chance(50) ? 16'd0 : 16'd1;
          end
          configure(settings);
          note($sformatf("settings: L %0d, G %0d", settings.locals, settings.globals));
        end
        drives = pick.range(1, 24);
        rows = pick.range(1, 8);
        slices = (drives * rows > 64) ? 1 : pick.range(1, 3);
        limit = (drives * rows - 1 < 10) ? drives * rows - 1 : 10;
        erasures = pick.chance(8) ? 0 : pick.range(0, limit);
        codeword = pick.chance(75);
        decodable = pick.chance(85);
        item = make_stripe(drives, rows, slices, erasures, settings, codeword, decodable);
        send(item);
        count++;
        budget -= 8 * drives * rows * slices;
        if (item.valid) content = "codeword";
        else content = "random data";
        note($sformatf("stripe %0d queued: %0d x %0d, %0d slices, %0d erasures, %s, tag %h", count - 1, drives, rows, slices,
                       $countones(item.map), content, item.tag));
      end
      wait_idle();
      s_gap_percent = 0;
      m_ready_percent = 100;
      axil_ready_percent = 100;
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Flagged stripes, each followed by a good stripe that must still decode

    task automatic send_good(input settings_t settings);
      send(make_stripe(4, 2, 1, 2, settings));
    endtask

    task automatic test_flags();
      settings_t settings;
      settings_t narrow;
      settings_t paired;
      stripe item;
      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h3);

      // Eleven erasures that locals alone would take
      item = make_stripe(24, 8, 1, 0, settings);
      item.map = '0;
      for (int d = 0; d < 3; d++) item.map[d] = 1'b1;
      for (int d = 0; d < 2; d++) item.map[24 + d] = 1'b1;
      for (int r = 2; r < 8; r++) item.map[24 * r + 5] = 1'b1;
      send(item);
      send_good(settings);
      note("eleven erasures, L = 3");

      // Erasure bit at j = N
      item = make_stripe(4, 4, 1, 1, settings);
      item.map[16] = 1'b1;
      send(item);
      send_good(settings);
      note("erasure bit at j = N");

      // Drives 0 and 25, rows 0 and 9, slices 0
      item = make_stripe(2, 2, 1, 1, settings);
      item.drive_field = 5'd0;
      send(item, 16);
      send_good(settings);
      item = make_stripe(1, 4, 1, 1, settings);
      item.drive_field = 5'd25;
      send(item, 24);
      send_good(settings);
      item = make_stripe(4, 1, 1, 1, settings);
      item.row_field = 4'd0;
      send(item, 8);
      send_good(settings);
      item = make_stripe(4, 1, 1, 1, settings);
      item.row_field = 4'd9;
      send(item, 24);
      send_good(settings);
      item = make_stripe(4, 2, 1, 1, settings);
      item.slice_field = 16'd0;
      send(item, 8);
      send_good(settings);
      note("geometry out of range");

      // Every sector erased, and no sector erased
      item = make_stripe(2, 2, 1, 4, settings, 1'b1, 1'b0);
      send(item);
      send_good(settings);
      item = make_stripe(3, 2, 2, 0, settings);
      send(item);
      send_good(settings);
      note("all sectors erased, none erased");

      // More globals needed than G, and G above 10 acting as 10
      wait_idle();
      narrow = random_settings(0, 2);
      configure(narrow);
      send(make_stripe(4, 2, 1, 3, narrow, 1'b1, 1'b0));
      send(make_stripe(4, 2, 1, 2, narrow));
      wait_idle();
      narrow = random_settings(0, 15);
      configure(narrow);
      item = make_stripe(12, 1, 1, 0, narrow);
      item.map = 192'h07FE;
      item.fill_valid(narrow, pick);
      send(item);
      note("flag CHECKS, and G = 15 with ten globals");

      // Singular residual: two erasures in a row whose first two local bases are equal
      wait_idle();
      paired = random_settings(2, 10);
      paired.local_base[1] = paired.local_base[0];
      configure(paired);
      item = make_stripe(6, 2, 1, 0, paired, 1'b0, 1'b0);
      item.map = '0;
      item.map[7] = 1'b1;
      item.map[10] = 1'b1;
      send(item);
      item = make_stripe(6, 2, 1, 0, paired);
      item.map = '0;
      item.map[2] = 1'b1;
      item.map[9] = 1'b1;
      item.fill_valid(paired, pick);
      send(item);
      note("singular residual");

      // Singular in the first column: global base 0 weighs sector 3 by zero
      wait_idle();
      paired = random_settings(0, 10);
      paired.global_base[0] = 16'd0;
      configure(paired);
      item = make_stripe(4, 2, 1, 0, paired, 1'b0, 1'b0);
      item.map = '0;
      item.map[3] = 1'b1;
      send(item);
      send(make_stripe(4, 2, 1, 1, paired));
      note("singular first column");

      wait_idle();
      check_status_registers();
      stripes_saturation();
    endtask

    // ---------------------------------------------------------------------------
    // Design-review cases: elimination occupancy, geometry changes, small stripes

    task automatic test_review();
      settings_t settings;
      settings_t other;
      stripe item;
      int first;
      longint interval;
      longint stalls;
      longint largest;
      longint latency_full;
      longint latency_small;
      int stripe_index;
      int slice_cycles;

      settings = random_settings(3, 10);
      configure(settings);
      slice_cycles = 8 * 64 * word_cycles;

      // Finding 1: forty one-slice 8 x 8 stripes with ten erasures, back to back
      first = slice_start_cycle.size();
      for (int n = 0; n < 40; n++) send(make_stripe(8, 8, 1, 10, settings));
      note("forty 8 x 8 stripes queued");
      wait_idle();
      stalls = 0;
      largest = 0;
      for (int i = first + 1; i < slice_start_cycle.size(); i++) begin
        interval = slice_start_cycle[i] - slice_start_cycle[i - 1];
        if (interval > largest) largest = interval;
        if (interval > slice_cycles) stalls += interval - slice_cycles;
      end
      note($sformatf("back-to-back 8 x 8 stripes: largest interval %0d cycles, %0d stall cycles", largest, stalls));
      if (slice_start_cycle.size() - first != 40) fail($sformatf("%0d of 40 stripes came out", slice_start_cycle.size() - first));
      if (stalls != 0) fail($sformatf("back-to-back 8 x 8 stripes stalled for %0d cycles", stalls));

      // A stripe after an idle gap, against the fixed latency of a 24 x 8 stripe
      wait_cycles(300);
      stripe_index = model.stripes;
      send(make_stripe(24, 8, 1, 10, settings));
      wait_idle();
      latency_full = slice_start_cycle[slice_start_cycle.size() - 1] - slice_input_done[longint'(stripe_index) * 65536];
      wait_cycles(300);
      stripe_index = model.stripes;
      send(make_stripe(8, 8, 1, 10, settings));
      wait_idle();
      latency_small = slice_start_cycle[slice_start_cycle.size() - 1] - slice_input_done[longint'(stripe_index) * 65536];
      note($sformatf("from the last input beat to the first output beat: %0d cycles at N = 192, %0d at N = 64",
                     latency_full, latency_small));
      if (latency_small - slice_cycles > latency_full - 3 * slice_cycles) begin
        fail($sformatf("8 x 8 stripe after an idle gap stalled for %0d cycles",
                       (latency_small - slice_cycles) - (latency_full - 3 * slice_cycles)));
      end

      // Finding 2: back-to-back stripes of different geometry, registers written during each
      item = make_stripe(24, 8, 2, 10, settings);
      send(item);
      wait_stripes_accepted(model.stripes + 1);
      wait_cycles(64);
      other = random_settings(2, 6);
      write_settings(other);
      item = make_stripe(12, 6, 2, 8, other);
      send(item);
      wait_stripes_accepted(model.stripes + 1);
      wait_cycles(64);
      settings = random_settings(1, 9);
      write_settings(settings);
      item = make_stripe(8, 8, 1, 10, settings);
      send(item);
      wait_stripes_accepted(model.stripes + 1);
      wait_cycles(32);
      write_settings(random_settings(3, 2));
      note("24 x 8, 12 x 6 and 8 x 8 stripes with register writes during each");
      wait_idle();

      // Finding 4: a small stripe after one with more erasures, and 2e - 1 >= N
      settings = random_settings(3, 10);
      configure(settings);
      send(make_stripe(24, 8, 1, 10, settings));
      send(make_stripe(2, 2, 2, 2, settings));
      send(make_stripe(8, 1, 2, 5, settings));
      send(make_stripe(3, 1, 1, 2, settings));
      note("24 x 8 with ten erasures, then 2 x 2, 8 x 1 with five erasures and 3 x 1 with two");
      wait_idle();
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // One-slice stripes behind a held or slow drain

    task automatic test_in_flight();
      settings_t settings;
      int first;
      int slice_cycles;
      int most_open;
      int drives;
      int rows;

      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h1);
      slice_cycles = 8 * 64 * word_cycles;

      // Hold m_axis after a few words of Z, with A, B and C queued behind it
      first = beats_out;
      for (int n = 0; n < 4; n++) send(make_stripe(8, 8, 1, 10, settings));
      note("8 x 8 stripes Z, A, B and C queued, ten erasures each");
      while (beats_out < first + 3) @(negedge core_clk);
      m_ready_force = 0;
      most_open = 0;
      repeat (5 * slice_cycles) begin
        @(negedge core_clk);
        if (model.open_stripes > most_open) most_open = model.open_stripes;
      end
      note($sformatf("m_axis held for %0d cycles after %0d words of Z, with up to %0d stripes in flight",
                     5 * slice_cycles, beats_out - first, most_open));
      m_ready_force = -1;
      wait_idle();
      note("Z, A, B and C drained after the hold");

      // Without back pressure: a four-sector A with two erasures between 8 x 8 stripes
      for (int shape = 0; shape < 2; shape++) begin
        drives = (shape == 0) ? 4 : 2;
        rows = 4 / drives;
        send(make_stripe(8, 8, 1, 10, settings));
        send(make_stripe(drives, rows, 1, 2, settings));
        send(make_stripe(8, 8, 1, 10, settings));
        send(make_stripe(8, 8, 1, 10, settings));
        note($sformatf("8 x 8, %0d x %0d with two erasures, 8 x 8 and 8 x 8 queued", drives, rows));
        wait_idle();
      end
      note($sformatf("s_axis waited %0d cycles between stripes with %0d in flight", flight_waits, FLIGHT_LIMIT));
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // CONFIG_VALID, base updates between stripes, and the stripe context

    // Wait until a header has waited for count cycles, inside the block or at the port, or was accepted
    task automatic wait_header_waiting(input int count);
      int held;
      int accepted;
      held = 0;
      accepted = model.stripes;
      while (held < count && model.stripes == accepted) begin
        @(negedge core_clk);
        if (header_held || (s_presented && s_current.user && model.waiting() && s_axis_tready === 1'b0)) held++;
        else held = 0;
      end
    endtask

    task automatic test_config();
      settings_t settings;
      stripe item;
      int accepted;
      int locals;
      int globals;
      int drives;
      int rows;
      int erasures;
      int waited;
      int limit;
      int marked;
      beat_t beats[$];

      // A header waits while CONFIG_VALID is 0
      settings = random_settings(2, 8);
      write_settings(settings);
      accepted = model.stripes;
      send(make_stripe(6, 4, 2, 6, settings));
      wait_header_waiting(200);
      if (model.stripes != accepted) fail("a header was accepted with CONFIG_VALID 0");
      else note("header held for 200 cycles with CONFIG_VALID 0");
      axil_write(CONTROL, 32'h1);
      wait_idle();

      // Base updates between stripes, with the next header waiting
      for (int n = 0; n < 3; n++) begin
        axil_write(CONTROL, 32'h0);
        locals = pick.range(1, 3);
        globals = pick.range(4, 10);
        settings = random_settings(locals, globals);
        drives = pick.range(4, 12);
        rows = pick.range(2, 6);
        erasures = pick.range(1, 6);
        item = make_stripe(drives, rows, 1, erasures, settings);
        accepted = model.stripes;
        send(item);
        wait_header_waiting(20);
        write_settings(settings);
        wait_cycles(20);
        axil_write(CONTROL, 32'h1);
        wait_stripes_accepted(accepted + 1);
      end
      wait_idle();
      note("bases changed between stripes");

      // Register writes in mid-stripe leave the stripe's context alone
      item = make_stripe(24, 8, 2, 10, settings);
      send(item);
      wait_stripes_accepted(model.stripes + 1);
      wait_cycles(100);
      locals = pick.range(0, 3);
      globals = pick.range(0, 10);
      write_settings(random_settings(locals, globals));
      wait_cycles(100);
      settings = random_settings(3, 10);
      write_settings(settings);
      send(make_stripe(8, 4, 1, 7, settings));
      wait_idle();
      note("registers written in mid-stripe");

      // A control reset in mid-stripe leaves the stripe's context alone
      settings = random_settings(2, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h1);
      send(make_stripe(16, 8, 2, 9, settings));
      wait_stripes_accepted(model.stripes + 1);
      wait_cycles(500);
      ctrl_reset();
      note("control reset in mid-stripe");
      for (int index = 0; index < 26; index++) if (writable(index) || index == 4) check_register(8'(4 * index));
      settings = random_settings(1, 7);
      send(make_stripe(5, 5, 1, 4, settings));
      wait_header_waiting(100);
      ctrl_reset();
      note("control reset with a header waiting");
      configure(settings, 1'b0);
      wait_idle();
      check_status_registers();

      // A header accepted with CONFIG_VALID set neither waits nor changes its settings when
      // CONFIG_VALID is cleared behind it, whether whole or cut short in its first beat
      for (int cut = 0; cut < 2; cut++) begin
        settings = random_settings(3, 10);
        configure(settings);
        accepted = model.stripes;
        send(make_stripe(24, 8, 3, 10, settings));
        send(make_stripe(2, 1, 1, 1, settings));
        send(make_stripe(3, 1, 1, 1, settings));
        item = make_stripe(4, 2, 1, 2, settings);
        if (cut == 1) send_beat(item.header(0), 1'b1, 1'b1);
        else send(item);
        wait_stripes_accepted(accepted + 4);
        note($sformatf("header %h accepted behind three stripes", item.header(0)));
        axil_write(CONTROL, 32'h0);
        write_settings(random_settings(pick.range(0, 3), pick.range(0, 10)));
        waited = 0;
        while (work_pending() && waited < 6000 * word_cycles) begin
          @(negedge core_clk);
          waited++;
        end
        if (work_pending()) begin
          fail($sformatf("the output of header %h, accepted with CONFIG_VALID set, waits for CONFIG_VALID after it was cleared",
                         item.header(0)));
        end else begin
          note($sformatf("CONFIG_VALID cleared behind a waiting header; its stripe ended %0d cycles later", waited));
        end
        settings = random_settings(3, 10);
        configure(settings, 1'b0);
        wait_idle();
      end
      check_status_registers();

      // A stripe whose first header beat was accepted runs to its end with CONFIG_VALID cleared
      // behind it. Its later header and data beats, the last included, carry s_axis_tuser, which
      // must be ignored, so none of them may wait for CONFIG_VALID.
      settings = random_settings(3, 10);
      configure(settings);
      item = make_stripe(8, 4, 2, 6, settings);
      item.append_beats(beats);
      marked = 0;
      foreach (beats[i]) begin
        if (i > 0 && (i == 1 || i == 3 || i == 4 || i % 37 == 0 || i == beats.size() - 1)) begin
          beats[i].user = 1'b1;
          marked++;
        end
      end
      accepted = model.stripes;
      s_queue.push_back(beats.pop_front());
      wait_stripes_accepted(accepted + 1);
      axil_write(CONTROL, 32'h0);
      wait_cycles(8);
      note($sformatf("header %h accepted, CONFIG_VALID cleared, %0d beats follow with s_axis_tuser on %0d of them",
                     item.header(0), beats.size(), marked));
      limit = beats.size() + 3000 * word_cycles;
      while (beats.size() > 0) s_queue.push_back(beats.pop_front());
      waited = 0;
      while (work_pending() && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
      if (work_pending()) begin
        fail($sformatf("stripe %h, with CONFIG_VALID cleared, not done after %0d cycles: %0d beats not taken, %0d m_axis beats not sent",
                       item.header(0), limit, s_queue.size() + s_presented, model.expected.size()));
      end else begin
        note($sformatf("s_axis_tuser ignored after the first header beat; the stripe ended %0d cycles after CONFIG_VALID was cleared",
                       waited));
      end
      configure(settings, 1'b0);
      send_good(settings);
      wait_idle();
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Framing: stray beats, tlast early, late or missing, stray map bits, a core reset in mid-packet

    task automatic test_framing();
      settings_t settings;
      stripe item;
      int start;

      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h7);

      // Stray beats before a header
      send_beat(64'h0123_4567_89AB_CDEF, 1'b0, 1'b0);
      send_beat(64'h0000_0000_0000_0001, 1'b0, 1'b1);
      send_beat(64'hFFFF_FFFF_FFFF_FFFF, 1'b0, 1'b0);
      send_good(settings);
      wait_idle();
      if (discarded_beats != 3) fail($sformatf("%0d stray beats counted as discarded, expected 3", discarded_beats));
      check_register(IRQ_STATUS);
      clear_interrupts();
      note("stray beats before a header");

      // tlast early: one slice and a part of the next
      item = make_stripe(8, 4, 3, 4, settings);
      send(item, 8 * 28 + 80);
      send_good(settings);
      note("tlast early");

      // tlast inside the header
      item = make_stripe(4, 2, 1, 2, settings);
      send_beat(item.header(0), 1'b1, 1'b0);
      send_beat(item.header(1), 1'b0, 1'b0);
      send_beat(item.header(2), 1'b0, 1'b1);
      send_good(settings);
      note("tlast inside the header");

      // tlast missing: later beats, one of them with tuser, discarded up to the next tlast
      item = make_stripe(4, 4, 2, 3, settings);
      send(item, -1, 1'b0);
      send_beat(64'h1111_1111_1111_1111, 1'b0, 1'b0);
      send_beat(item.header(0), 1'b1, 1'b0);
      send_beat(64'h2222_2222_2222_2222, 1'b0, 1'b0);
      send_beat(64'h3333_3333_3333_3333, 1'b0, 1'b1);
      send_good(settings);
      note("tlast missing");

      // One-slice N = 64 header with a stray bit at j = 100, the DMA sending its own length
      item = make_stripe(8, 8, 1, 3, settings);
      item.map[100] = 1'b1;
      send(item, 8 * 61);
      send_good(settings);
      note("stray erasure bit at j = 100");

      // tlast on the last header beat of a stripe that expects data
      item = make_stripe(4, 2, 1, 2, settings);
      send(item, 0);
      send_good(settings);
      note("tlast on the last header beat");

      // Runs of ten erased sectors that end beyond the map walk's window, from every group of eight
      for (int start = 3; start + 10 <= 192; start += 4) begin
        item = make_stripe(24, (start + 33) / 24, 1, 0, settings);
        item.map = '0;
        for (int j = start; j < start + 10; j++) item.map[j] = 1'b1;
        item.fill_valid(settings, pick);
        send(item);
      end
      wait_idle();
      note("runs of ten erased sectors");

      // No erasures, any length
      item = make_stripe(4, 2, 2, 0, settings);
      send(item, 5);
      send_good(settings);
      wait_idle();
      check_status_registers();
      clear_interrupts();

      // A core reset in mid-stripe, then the rest of that packet
      item = make_stripe(8, 8, 3, 6, settings);
      send(item);
      send_good(settings);
      start = beats_in;
      while (beats_in < start + 700) @(negedge core_clk);
      core_reset();
      note("core reset in mid-stripe; the rest of the packet follows");
      wait_idle();
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Resets: alone in mid-traffic, first-cycle accesses, minimum length, together, and at each
    // phase of a status event crossing to the control domain

    task automatic status_event_held();
      stripe item;
      wait_idle();
      m_ready_force = 0;
      item = new(1, 1, 1, next_tag());
      item.fill_random(pick);
      send(item);
      do @(negedge core_clk); while (m_axis_tvalid !== 1'b1);
    endtask

    task automatic test_resets();
      settings_t settings;
      stripe item;
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      bit completed;
      longint ready_cycle;
      longint event_cycle;
      longint pin_cycle;

      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h7);

      // Core reset alone while both streams move
      item = make_stripe(24, 8, 2, 10, settings);
      send(item);
      while (beats_out == 0) @(negedge core_clk);
      wait_cycles(20);
      s_queue.delete();
      core_reset();
      note("core reset in mid-traffic");
      send_good(settings);
      check_register(CONTROL);
      check_register(CHECKS);
      check_register(GLOBAL_BASE0 + 8'd36);
      wait_idle();
      check_status_registers();

      // A beat waiting through a core reset, taken after it
      fork
        core_reset();
        begin
          while (!core_reset_at_edge) @(negedge core_clk);
          send_good(settings);
        end
      join
      wait_idle();
      note("beat held through a core reset");

      // Control reset alone with a stripe in flight and a write half done
      send(make_stripe(16, 8, 2, 10, settings));
      wait_stripes_accepted(model.stripes + 1);
      wait_cycles(300);
      fork
        axil_write(LOCAL_BASE0 + 8'd8, 32'h0000_BEEF, 4'hF, 1, 40);
        begin
          repeat (4) ctrl_point();
          ctrl_reset();
        end
      join
      axil_read(CAPABILITY, value);
      if (value !== (CAPABILITY_FIXED | 32'(lanes))) fail($sformatf("first read after a control reset gave %h", value));
      note("control reset in mid-traffic; read in the first cycle after it");
      for (int index = 0; index < 26; index++) if (writable(index) || index == 4) check_register(8'(4 * index));

      // Write, and read with write together, in the first cycle after a control reset
      ctrl_reset();
      axil_write(LOCAL_BASE0, 32'h0000_5A5A);
      check_register(LOCAL_BASE0);
      ctrl_reset();
      axil_together(LOCAL_BASE0 + 8'd4, 32'h0000_C3C3, LOCAL_BASE0 + 8'd4, 0, 0, value);
      expected = (axil_ar_cycle >= axil_aw_cycle && axil_ar_cycle >= axil_w_cycle) ? 32'h0000_C3C3 : 32'h0;
      if (value !== expected) fail($sformatf("read with a write of the same register after a control reset gave %h, expected %h", value, expected));
      wait_idle();
      check_status_registers();
      note("write and read in the first cycle after control resets");

      // Both resets together, at their minimum lengths
      pin_cycle = next_ctrl_edge(cycle + 3);
      fork
        core_reset_at(pin_cycle, RESET_CYCLES);
        ctrl_reset_at(pin_cycle, RESET_CYCLES);
      join
      configure(settings);
      send_good(settings);
      wait_idle();
      check_status_registers();
      note("both resets together");

      // Core reset taking effect in each of the four core cycles after a status beat
      for (int parity = 0; parity < 2; parity++) begin
        for (int k = 1; k <= 4; k++) begin
          clear_interrupts();
          status_event_held();
          ready_cycle = cycle + 4;
          if ((ready_cycle + 1) % 2 != parity) ready_cycle++;
          event_cycle = ready_cycle + 1;
          m_ready_at_value = 1;
          m_ready_at = ready_cycle;
          note($sformatf("status beat at cycle %0d, core reset in effect from cycle %0d", event_cycle, event_cycle + k));
          core_reset_at(event_cycle + k - 3, RESET_CYCLES);
          m_ready_force = -1;
          check_register(IRQ_STATUS);
          check_register(STRIPES);
        end
      end
      note("core reset at each phase of a status event crossing");

      // Control reset taking effect in each of the four core cycles after a status beat
      for (int parity = 0; parity < 2; parity++) begin
        for (int k = 1; k <= 4; k++) begin
          configure(settings);
          status_event_held();
          ready_cycle = cycle + 8;
          if ((ready_cycle + 1) % 2 != parity) ready_cycle++;
          event_cycle = ready_cycle + 1;
          pin_cycle = event_cycle + k - 6;
          if (pin_cycle % 2 == 1) begin
            m_ready_at_value = 1;
            m_ready_at = ready_cycle;
            note($sformatf("status beat at cycle %0d, control reset in effect from cycle %0d", event_cycle, pin_cycle + 6));
            ctrl_reset_at(pin_cycle, RESET_CYCLES);
            m_ready_force = -1;
            check_register(IRQ_STATUS);
            check_register(STRIPES);
          end else begin
            m_ready_force = -1;
            wait_idle();
          end
        end
      end
      note("control reset at each phase of a status event crossing");

      // Status events in the first four core cycles after a control reset ends
      for (int k = 0; k < 4; k++) begin
        configure(settings);
        status_event_held();
        pin_cycle = next_ctrl_edge(cycle + 2);
        event_cycle = pin_cycle + 2 * RESET_CYCLES + 6 + k;
        m_ready_at_value = 1;
        m_ready_at = event_cycle - 1;
        note($sformatf("status beat at cycle %0d, control reset over from cycle %0d", event_cycle, pin_cycle + 14));
        ctrl_reset_at(pin_cycle, RESET_CYCLES);
        wait_idle();
        m_ready_force = -1;
        check_register(IRQ_STATUS);
        expected_register(IRQ_STATUS, expected, mask);
        if (expected[0] !== 1'b1) fail("testbench: the model lost a status event after a control reset");
      end
      note("status events just after a control reset");
      configure(settings);

      // STRIPES reads around each reset, the cases with RREADY held back last
      stripes_core_reset_sweep();
      stripes_ctrl_reset_sweep(settings);
      stripes_ctrl_reset_waiting(settings);
      stripes_ctrl_reset_data_waiting(settings);
    endtask

    // ---------------------------------------------------------------------------
    // AXI4-Lite: every register, strobes, RW1C, read and write together, unmapped addresses, irq

    task automatic test_axil();
      settings_t settings;
      stripe item;
      logic [31:0] value;
      logic [31:0] previous_value;
      logic [31:0] written;
      logic [31:0] expected;
      bit completed;
      bit outcome[$];
      longint ready_cycle;
      longint present;
      int changes;
      int held;
      bit dropped;
      logic [7:0] probes[$];
      logic [7:0] write_addresses[$];
      logic [31:0] write_values[$];
      logic [7:0] read_addresses[$];

      // Reset values of every address
      for (int index = 0; index < 64; index++) check_register(8'(4 * index));
      note("reset values read");

      // All ones, then random values in each address and data order
      for (int index = 0; index < 64; index++) begin
        if (writable(index)) begin
          axil_write(8'(4 * index), 32'hFFFF_FFFF, 4'hF, index % 3, 1);
          check_register(8'(4 * index));
          for (int order = 0; order < 3; order++) begin
            written = 32'(pick.next());
            axil_write(8'(4 * index), written, 4'hF, order, order + 1);
            check_register(8'(4 * index));
          end
        end
      end
      note("read-write registers");

      // Read-only and unmapped addresses ignore writes
      for (int index = 0; index < 64; index++) begin
        if (!writable(index) && index != 4) begin
          written = 32'(pick.next());
          axil_write(8'(4 * index), written, 4'hF, index % 3, 0);
          check_register(8'(4 * index));
        end
      end
      for (int index = 0; index < 64; index++) check_register(8'(4 * index));
      note("read-only and unmapped addresses");

      // Every word written and read at byte offsets 1 to 3, which select the same word
      for (int index = 0; index < 64; index++) begin
        for (int offset = 1; offset < 4; offset++) begin
          if (index != 4) axil_write(8'(4 * index + offset), 32'(pick.next()), 4'hF, offset - 1, offset % 2);
          check_register(8'(4 * index + (offset + 1) % 4));
        end
      end
      note("every word at byte offsets 1 to 3");

      // Responses held while the ready is low
      held = responses_held;
      probes = '{8'h2C, 8'h3E, 8'h68, 8'hFD, 8'h22, 8'h67, 8'h00, 8'h14, 8'h1B, 8'hB1};
      foreach (probes[i]) begin
        axil_write(probes[i], 32'(pick.next()), 4'hF, 0, 0, 4);
        check_register(probes[i], 4);
      end
      note($sformatf("responses held under back-pressure for %0d control cycles", responses_held - held));
      if (responses_held - held < 8 * probes.size()) fail("testbench: the ready was not held low while the responses waited");

      // Unmapped and mapped accesses back to back, with and without back-pressure
      write_addresses = '{8'h2C, 8'h30, 8'h3C, 8'h68, 8'hFC, 8'h21, 8'h2F, 8'h42, 8'h80, 8'h25, 8'hC3, 8'h3B};
      read_addresses = '{8'h2C, 8'h34, 8'h01, 8'hFF, 8'h0A, 8'h64, 8'h6A, 8'h1C, 8'h3D, 8'h29, 8'h70, 8'h05};
      write_values.delete();
      foreach (write_addresses[i]) write_values.push_back(32'(pick.next()));
      axil_burst(write_addresses, write_values, read_addresses, 0);
      check_register(LOCAL_BASE0);
      check_register(GLOBAL_BASE0);
      foreach (write_values[i]) write_values[i] = 32'(pick.next());
      axil_burst(write_addresses, write_values, read_addresses, 3);
      check_register(LOCAL_BASE0 + 8'd4);
      write_addresses = '{8'h2C, 8'h31, 8'h36, 8'h3B, 8'h3C, 8'h68, 8'hA9, 8'hFE};
      read_addresses = '{8'h3C, 8'h38, 8'h34, 8'h30, 8'h2D, 8'hFC, 8'h93, 8'h6B};
      write_values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                       32'hFFFF_FFFF};
      axil_burst(write_addresses, write_values, read_addresses, 0);
      read_addresses.delete();
      axil_burst(write_addresses, write_values, read_addresses, 1);
      write_addresses.delete();
      read_addresses = '{8'h2C, 8'h00, 8'h3C, 8'h68, 8'h04, 8'hFC};
      axil_burst(write_addresses, write_values, read_addresses, 0);
      note("accesses back to back");

      // An unmapped write with a read in one cycle, and a mapped write with an unmapped read
      axil_together(8'h38, 32'hFFFF_FFFF, LOCAL_BASE0, 0, 0, value);
      if (value !== shadow[8]) fail($sformatf("read of LOCAL_BASE0 with a write to 38 gave %h, expected %h", value, shadow[8]));
      axil_together(8'h2E, 32'hFFFF_FFFF, 8'h2D, 0, 0, value);
      if (value !== 32'h0) fail($sformatf("read of 2D with a write to it gave %h", value));
      axil_together(8'hE4, 32'hFFFF_FFFF, CAPABILITY, 1, 2, value);
      if (value !== (CAPABILITY_FIXED | 32'(lanes))) fail($sformatf("read of CAPABILITY with a write to E4 gave %h", value));
      written = 32'(pick.next());
      axil_together(LOCAL_BASE0 + 8'd8, written, 8'hA4, 0, 0, value);
      if (value !== 32'h0) fail($sformatf("read of A4 with a write to LOCAL_BASE2 gave %h", value));
      check_register(LOCAL_BASE0 + 8'd8);
      note("unmapped accesses with a read or write in the same cycle");

      // A read that waits behind a write keeps the data of the read before it
      axil_write(CONTROL, 32'h1);
      axil_read(CONTROL, value);
      axil_read_behind_write(LOCAL_BASE0 + 8'd8, 32'(pick.next()), CAPABILITY, value);
      axil_read(CONTROL, value);
      axil_read_behind_write(8'h3C, 32'hFFFF_FFFF, CAPABILITY, value);
      axil_read(8'h30, value);
      axil_read_behind_write(GLOBAL_BASE0 + 8'd36, 32'(pick.next()), CAPABILITY, value);
      axil_read_behind_write(8'h6C, 32'hFFFF_FFFF, 8'h30, CAPABILITY_FIXED | 32'(lanes));
      axil_read_behind_write(CHECKS, 32'h0000_0A02, CHECKS, 32'h0);
      axil_write(CONTROL, 32'h0);
      note("reads behind writes");

      // Control reset while SLVERR responses wait
      axil_hold_through_reset = 1'b1;
      fork
        axil_together(8'h2C, 32'hFFFF_FFFF, 8'h74, 0, 0, value, 50);
        begin
          do ctrl_point(); while (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1);
          repeat (2) ctrl_point();
          if (s_axil_bresp !== SLVERR || s_axil_rresp !== SLVERR) begin
            fail($sformatf("waiting responses to unmapped words are %b and %b", s_axil_bresp, s_axil_rresp));
          end
          ctrl_reset();
        end
      join
      dropped = axil_dropped;
      axil_hold_through_reset = 1'b0;
      if (!dropped) fail("the SLVERR responses outlived a control reset");
      axil_together(8'h2C, 32'hFFFF_FFFF, 8'h74, 0, 0, value);
      if (value !== 32'h0) fail($sformatf("read of 74 after a control reset gave %h", value));
      check_register(CAPABILITY);
      check_register(8'h3C);
      note("control reset during SLVERR responses");

      // Byte strobes
      axil_write(LOCAL_BASE0, 32'h0000_1234);
      axil_write(LOCAL_BASE0, 32'hFFFF_AB00, 4'b0010);
      check_register(LOCAL_BASE0);
      axil_write(LOCAL_BASE0, 32'hFFFF_FFCD, 4'b0001, 2, 1);
      check_register(LOCAL_BASE0);
      axil_write(LOCAL_BASE0, 32'h0000_0000, 4'b0000);
      check_register(LOCAL_BASE0);
      axil_write(CHECKS, 32'h0000_0000);
      axil_write(CHECKS, 32'h0000_0703, 4'b0010);
      check_register(CHECKS);
      axil_write(CONTROL, 32'h0000_0101, 4'b0010);
      check_register(CONTROL);
      note("byte strobes");

      // Interrupts
      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h0);
      send_good(settings);
      item = make_stripe(24, 8, 1, 11, settings, 1'b0, 1'b0);
      send(item, 16);
      send_beat(64'h0, 1'b0, 1'b1);
      wait_idle();
      check_register(IRQ_STATUS);
      for (int enable = 1; enable < 8; enable++) begin
        axil_write(IRQ_ENABLE, 32'(enable), 4'hF, enable % 3, 1);
        wait_cycles(16);
      end
      axil_write(IRQ_STATUS, 32'h2);
      check_register(IRQ_STATUS);
      axil_write(IRQ_STATUS, 32'h7, 4'b0000);
      check_register(IRQ_STATUS);
      axil_write(IRQ_ENABLE, 32'h4);
      wait_cycles(16);
      axil_write(IRQ_STATUS, 32'h4);
      check_register(IRQ_STATUS);
      axil_write(IRQ_STATUS, 32'h7);
      check_register(IRQ_STATUS);
      check_status_registers();
      note("interrupt status, enable and clear");

      // A read and a write of one register together: the read returns the new value
      for (int trial = 0; trial < 4; trial++) begin
        previous_value = shadow[9];
        written = {16'd0, 16'(pick.next())};
        axil_together(LOCAL_BASE0 + 8'd4, written, LOCAL_BASE0 + 8'd4, trial % 3, trial, value);
        if (axil_ar_cycle < axil_aw_cycle || axil_ar_cycle < axil_w_cycle) expected = previous_value;
        else expected = written;
        if (value[15:0] !== expected[15:0]) begin
          fail($sformatf("read with a write of LOCAL_BASE1 (address at %0d, data at %0d, read at %0d) gave %h, expected %h",
                         axil_aw_cycle, axil_w_cycle, axil_ar_cycle, value, expected));
        end
      end
      axil_together(GLOBAL_BASE0, 32'h0000_7777, GLOBAL_BASE0 + 8'd4, 0, 0, value);
      if (value !== shadow[17]) fail($sformatf("read of GLOBAL_BASE1 with a write of GLOBAL_BASE0 gave %h", value));
      check_register(GLOBAL_BASE0);
      note("read and write together");

      // RW1C against a status event, the write swept across the event
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h1);
      for (int offset = -8; offset <= 8; offset++) begin
        clear_interrupts();
        status_event_held();
        ready_cycle = cycle + 20;
        m_ready_at_value = 1;
        m_ready_at = ready_cycle;
        present = next_ctrl_edge(ready_cycle + 1 + offset);
        while (cycle + 2 < present) ctrl_point();
        axil_write(IRQ_STATUS, 32'h1);
        m_ready_force = -1;
        wait_quiet();
        axil_read(IRQ_STATUS, value);
        outcome.push_back(value[0]);
        check_register(IRQ_STATUS);
      end
      changes = 0;
      for (int i = 1; i < outcome.size(); i++) if (outcome[i] != outcome[i - 1]) changes++;
      $display("DONE after a clear swept from 8 cycles before to 8 after the status beat: %p", outcome);
      if (outcome[0] !== 1'b1 || outcome[outcome.size() - 1] !== 1'b0 || changes != 1) begin
        fail("IRQ_STATUS.DONE does not go from set to clear as the clear moves past the event");
      end
      check_status_registers();

      // STRIPES: revision, latency, writes, reads between status beats, and a beat swept across a read
      if (CAPABILITY_FIXED[31:28] !== REVISION) fail("testbench: CAPABILITY without the revision");
      check_register(CAPABILITY);
      stripes_read_latency();
      stripes_write_ignored();
      stripes_busy_reads();
      stripes_split_sweep();
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Vectors from the reference model

    task automatic vectors_match();
      beat_t got;
      beat_t want;
      int waited;
      waited = 0;
      while (captured.size() < vector_expected.size()) begin
        @(negedge core_clk);
        waited++;
        if (waited > watchdog_cycles) begin
          fail($sformatf("vectors: %0d m_axis beats expected, %0d came", vector_expected.size(), captured.size()));
          return;
        end
      end
      while (vector_expected.size() > 0) begin
        got = captured.pop_front();
        want = vector_expected.pop_front();
        if (got !== want) begin
          fail($sformatf("vectors: m_axis beat %h tuser %b tlast %b, the model expects %h tuser %b tlast %b", got.data,
                         got.user, got.last, want.data, want.user, want.last));
        end
      end
    endtask

    task automatic test_vectors();
      int index;
      int cases;
      logic [7:0] kind;
      logic [63:0] word;
      logic [31:0] value;
      beat_t beat;
      foreach (vector_words[i]) vector_words[i] = '1;
      $readmemh("tests/cases/vectors.hex", vector_words);
      capture_output = 1'b1;
      index = 0;
      cases = 0;
      forever begin
        word = vector_words[index];
        kind = word[63:56];
        case (kind)
          8'h01: begin
            while (s_queue.size() > 0 || s_presented) @(negedge core_clk);
            axil_write(word[39:32], word[31:0]);
            index++;
          end
          8'h02: begin
            send_beat(vector_words[index + 1], word[1], word[0]);
            index += 2;
          end
          8'h03: begin
            beat.data = vector_words[index + 1];
            beat.user = word[1];
            beat.last = word[0];
            vector_expected.push_back(beat);
            index += 2;
          end
          8'h04: begin
            vectors_match();
            repeat (8) ctrl_point();
            wait_quiet();
            axil_read(word[39:32], value);
            if (value !== word[31:0]) fail($sformatf("vectors: register %h reads %h, the model expects %h", word[39:32], value, word[31:0]));
            check_register(word[39:32]);
            index++;
          end
          8'h05: begin
            note($sformatf("vectors case %0d", word[15:0]));
            cases++;
            index++;
          end
          8'hFF: begin
            if (word[15:0] != 16'(cases)) fail($sformatf("vectors: %0d cases read, the file says %0d", cases, word[15:0]));
            break;
          end
          default: begin
            fail($sformatf("vectors: unknown record %h at word %0d", word, index));
            break;
          end
        endcase
      end
      vectors_match();
      if (cases == 0) fail("vectors: no case read");
    endtask

    // ---------------------------------------------------------------------------
    // Ready and valid outputs at the first edge at which each reset acts

    task automatic check_core_window(input string when);
      if (core_window_edges != RESET_CYCLES) begin
        fail($sformatf("testbench: %0d core edges checked in the reset %s, expected %0d", core_window_edges, when, RESET_CYCLES));
      end
      if (core_window_faults != "") begin
        fail($sformatf("core reset %s: ready or valid high at edges P+2 to P+%0d:%s", when, RESET_CYCLES + 1, core_window_faults));
      end else begin
        note($sformatf("core reset %s: s_axis_tready and m_axis_tvalid low at edges P+2 to P+%0d", when, RESET_CYCLES + 1));
      end
      core_window_edges = 0;
      core_window_faults = "";
    endtask

    task automatic test_port_resets();
      settings_t settings;
      stripe item;
      logic [31:0] value;
      longint pin_cycle;
      int start;

      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h7);
      reset_window_check = 1'b1;

      // Reset the core while the DMA engine offers a beat at every edge
      item = make_stripe(8, 4, 4, 2, settings);
      send(item);
      start = beats_in;
      while (beats_in < start + 24) @(negedge core_clk);
      core_reset();
      s_queue.delete();
      check_core_window("with s_axis moving");
      send_good(settings);
      wait_idle();

      // Reset the core five edges into an m_axis burst
      item = make_stripe(8, 4, 4, 2, settings);
      send(item);
      do @(negedge core_clk); while (m_axis_tvalid !== 1'b1);
      note($sformatf("m_axis burst starts at edge %0d", cycle + 1));
      core_reset_at(cycle + 2, RESET_CYCLES);
      s_queue.delete();
      check_core_window("in an m_axis burst");
      send_good(settings);
      wait_idle();
      check_status_registers();

      // Offer a read of CAPABILITY at every edge at which the control reset acts
      wait (axil_issued == axil_completed);
      wait_quiet();
      pin_cycle = next_ctrl_edge(cycle + 4);
      ctrl_pin_length = RESET_CYCLES;
      ctrl_pin_at = pin_cycle;
      do @(posedge ctrl_clk); while (cycle < pin_cycle + 4);
      s_axil_araddr <= CAPABILITY;
      s_axil_arvalid <= 1'b1;
      do @(posedge ctrl_clk); while (cycle < pin_cycle + 2 + 2 * (RESET_CYCLES + 1));
      s_axil_arvalid <= 1'b0;
      while (ctrl_pin_left > 0 || cycle < ctrl_pin_released + 4) ctrl_point();
      if (ctrl_window_edges != RESET_CYCLES) begin
        fail($sformatf("testbench: %0d control edges checked in the reset, expected %0d", ctrl_window_edges, RESET_CYCLES));
      end
      if (ctrl_window_faults != "") begin
        fail($sformatf("control reset with a read of CAPABILITY offered: ready, valid or response wrong at edges P+2 to P+%0d:%s",
                       RESET_CYCLES + 1, ctrl_window_faults));
      end else begin
        note($sformatf("control reset with a read of CAPABILITY offered: AXI4-Lite readies and valids low at edges P+2 to P+%0d",
                       RESET_CYCLES + 1));
      end
      reset_window_check = 1'b0;

      // Check that the block answers normally afterwards
      repeat (8) ctrl_point();
      axil_read(CAPABILITY, value);
      if (value !== (CAPABILITY_FIXED | 32'(lanes))) fail($sformatf("first read after the control reset gave %h", value));
      configure(settings);
      send_good(settings);
      wait_idle();
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // DISCARD set by the second control edge after the discarded beat is transferred

    task automatic discard_deadline(input logic [63:0] stray, input string when, input int give_up);
      longint taken;
      longint deadline;
      longint risen;
      taken = -1;
      risen = -1;

      // Find the edge at which the stray beat is transferred
      while (taken < 0) begin
        @(negedge core_clk);
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tuser === 1'b0 && s_axis_tdata === stray) begin
          taken = cycle + 1;
          if (irq !== 1'b0) fail($sformatf("testbench: irq is %b before the stray beat %s", irq, when));
        end
      end

      // Control edges fall on odd core cycles
      deadline = taken + ((taken % 2 == 1) ? 4 : 3);
      while (risen < 0 && cycle < taken + give_up) begin
        @(negedge core_clk);
        if (irq === 1'b1) risen = cycle;
      end
      if (risen < 0) begin
        fail($sformatf("%s: irq (DISCARD) not set within %0d cycles of the discarded beat at edge %0d, due by edge %0d", when,
                       give_up, taken, deadline));
      end else if (risen > deadline) begin
        fail($sformatf("%s: irq (DISCARD) set by edge %0d, %0d cycles after the discarded beat at edge %0d, due by edge %0d (%0d cycles)",
                       when, risen, risen - taken, taken, deadline, deadline - taken));
      end else begin
        note($sformatf("%s: irq (DISCARD) set by edge %0d, %0d cycles after the discarded beat at edge %0d", when, risen,
                       risen - taken, taken));
      end
      $display("FIGURE discard_cycles %0d", (risen < 0) ? give_up : risen - taken);
    endtask

    task automatic test_discard_timing();
      settings_t settings;
      stripe item;
      stripe second;
      logic [63:0] stray;

      settings = random_settings(3, 10);
      configure(settings);
      axil_write(IRQ_ENABLE, 32'h4);
      stray = 64'hD15C_A4D0_5742_0001;

      // Time irq here with the interrupt model's check switched off, because that check allows ten
      // cycles and would repeat its error at every control edge of a late case
      for (int step = 0; step < 4; step++) begin
        clear_interrupts();
        irq_check = 1'b0;
        if (step == 0) begin
          // Case a: a stripe without erasures sent as its header, tlast on beat 3
          item = new(4, 2, 1, next_tag());
          item.fill_random(pick);
          send(item, 0);
          send_beat(stray, 1'b0, 1'b0);
          discard_deadline(stray, "stray beat after a header-only stripe", 400);
        end else begin
          // Case b: a stripe ending on the first beat of a slice while both halves are full. With
          // m_axis held, two more slices of the first stripe keep the halves full until it is released.
          m_ready_force = (step == 1) ? -1 : 0;
          item = make_stripe(2, 2, (step == 3) ? 4 : 2, 2, settings);
          second = make_stripe(1, 2, 3, 1, settings);
          send(item);
          send(second, 1);
          send_beat(stray, 1'b0, 1'b0);
          case (step)
            1: discard_deadline(stray, "stray beat after a short stripe, m_axis ready", 2000);
            2: discard_deadline(stray, "stray beat after a short stripe, m_axis held", 2000);
            default: discard_deadline(stray, "stray beat after a short stripe, m_axis held, first stripe of four slices", 2000);
          endcase
          m_ready_force = -1;
        end
        stray++;
        send_good(settings);
        wait_idle();
        wait_quiet();
        irq_check = 1'b1;
        check_register(IRQ_STATUS);
      end
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Input rate after a header, and back-to-back one-slice stripes with one erasure

    // Steady-state cycles per stripe of count one-slice stripes sent back to back
    task automatic stripe_rate(input int drives, input int rows, input int erasures, input int count, input settings_t settings,
                               output int figure, output longint largest);
      int first;
      longint smallest;
      real mean;
      first = slice_start_cycle.size();
      for (int n = 0; n < count; n++) send(make_stripe(drives, rows, 1, erasures, settings));
      note($sformatf("%0d one-slice %0d x %0d stripes queued, e = %0d", count, drives, rows, erasures));
      wait_idle();
      if (slice_start_cycle.size() - first != count) fail($sformatf("%0d of %0d stripes came out", slice_start_cycle.size() - first, count));
      slice_intervals(first + 2, smallest, largest, mean);
      figure = int'($ceil(mean));
      note($sformatf("from the third stripe: smallest %0d, largest %0d, mean %0.2f cycles a stripe", smallest, largest, mean));
    endtask

    task automatic test_header_stall();
      settings_t settings;
      stripe item;
      int full;
      int taken;
      int stalls;
      int before_stall;
      longint first_taken;
      longint first_stall;
      longint last_stall;
      int figure;
      longint largest;
      int sectors[2];
      int expected;

      settings = random_settings(3, 10);
      configure(settings);
      wait_idle();

      // Count the edges with a beat offered and not taken until both halves are full
      item = make_stripe(8, 8, 2, 0, settings);
      item.map[63] = 1'b1;
      item.fill_valid(settings, pick);
      send(item);
      full = 4 + 2 * 8 * 63;
      taken = 0;
      stalls = 0;
      first_taken = -1;
      first_stall = -1;
      last_stall = -1;
      before_stall = 0;
      while (taken < full) begin
        @(negedge core_clk);
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
          if (first_taken < 0) first_taken = cycle + 1;
          taken++;
        end else if (s_axis_tvalid === 1'b1) begin
          if (first_stall < 0) begin
            first_stall = cycle + 1;
            before_stall = taken;
          end
          last_stall = cycle + 1;
          stalls++;
        end
      end
      $display("FIGURE fill_stall_cycles %0d", stalls);
      if (stalls != 0) begin
        fail($sformatf("8 x 8 stripe with sector 63 erased, at an idle block: s_axis_tready low at %0d edges (first %0d, last %0d) after %0d beats from edge %0d, before both halves are full (%0d beats)",
                       stalls, first_stall, last_stall, before_stall, first_taken, full));
      end else begin
        note($sformatf("8 x 8 stripe with sector 63 erased: %0d beats taken at edges %0d to %0d, one a cycle", full, first_taken,
                       first_taken + full - 1));
      end
      wait_idle();

      // Back-to-back one-slice stripes with one erasure at N = 64 and 192
      sectors = '{64, 192};
      for (int size = 0; size < 2; size++) begin
        expected = 8 * word_cycles * sectors[size];
        if (size == 0) stripe_rate(8, 8, 1, 10, settings, figure, largest);
        else stripe_rate(24, 8, 1, 6, settings, figure, largest);
        $display("FIGURE stripe_cycles_%0d %0d", sectors[size], figure);
        if (figure > expected) begin
          fail($sformatf("back-to-back one-slice stripes with one erasure at N = %0d: %0d cycles a stripe in steady state, over %0d at %0d lanes",
                         sectors[size], figure, expected, lanes));
        end
      end
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Turnaround between stripes

    task automatic test_turnaround();
      settings_t settings;
      stripe item;
      int figure;
      int expected;
      int first;
      longint largest;
      longint interval;

      settings = random_settings(3, 10);
      configure(settings);

      // One-slice 8 x 4 stripes with ten erasures, back to back: the larger of PN and N + e + 6 + 50 + 340
      stripe_rate(8, 4, 10, 12, settings, figure, largest);
      expected = 8 * word_cycles * 32;
      if (expected < 32 + 10 + 6 + 50 + 340) expected = 32 + 10 + 6 + 50 + 340;
      $display("FIGURE stripe_cycles_32 %0d", figure);
      if (figure > expected) begin
        fail($sformatf("back-to-back one-slice 8 x 4 stripes with ten erasures: %0d cycles a stripe in steady state, over %0d at %0d lanes",
                       figure, expected, lanes));
      end

      // A 12 x 8 stripe of three slices with one erasure, then a 2 x 1 stripe with one. With equal
      // erasure counts both slices leave the same number of cycles after their last pass, so
      // the interval at m_axis is B's passes plus B's delay, which is at most e_A + 16 - N_B.
      first = slice_start_cycle.size();
      item = make_stripe(12, 8, 3, 1, settings);
      send(item);
      item = make_stripe(2, 1, 1, 1, settings);
      send(item);
      note("12 x 8 stripe of three slices and 2 x 1 stripe, one erasure each, queued");
      wait_idle();
      if (slice_start_cycle.size() - first != 4) begin
        fail($sformatf("%0d of 4 slices came out", slice_start_cycle.size() - first));
      end else begin
        interval = slice_start_cycle[first + 3] - slice_start_cycle[first + 2];
        expected = 8 * word_cycles * 2 + (1 + 16 - 2);
        $display("FIGURE turnaround_interval %0d", interval);
        if (interval > expected) begin
          fail($sformatf("2 x 1 stripe after a 12 x 8 stripe, one erasure each: its slice starts %0d cycles after the last slice of the 12 x 8 stripe at m_axis, over %0d (%0d of passes and at most %0d of delay)",
                         interval, expected, 8 * word_cycles * 2, 1 + 16 - 2));
        end else begin
          note($sformatf("2 x 1 stripe after a 12 x 8 stripe: %0d cycles between their slices at m_axis, at most %0d", interval, expected));
        end
      end
      check_status_registers();
    endtask

    // ---------------------------------------------------------------------------
    // Later slices of the smallest stripes

    task automatic test_small_slices();
      settings_t settings;
      int first;
      int drives;
      int erasures;
      int expected;
      int largest;
      longint interval;
      string intervals;

      settings = random_settings(3, 10);
      configure(settings);
      for (int shape = 0; shape < 3; shape++) begin
        drives = shape + 2;
        erasures = (shape == 0) ? 1 : 2;
        expected = 8 * word_cycles * ((drives > 2 * erasures) ? drives : 2 * erasures);
        first = slice_start_cycle.size();
        send(make_stripe(drives, 1, 8, erasures, settings));
        wait_idle();
        if (slice_start_cycle.size() - first != 8) fail($sformatf("%0d of 8 slices came out", slice_start_cycle.size() - first));
        intervals = "";
        largest = 0;
        for (int i = first + 1; i < slice_start_cycle.size(); i++) begin
          interval = slice_start_cycle[i] - slice_start_cycle[i - 1];
          intervals = {intervals, $sformatf(" %0d", interval)};
          if (interval > largest) largest = int'(interval);
        end
        $display("FIGURE small_slice_cycles_%0d_%0d %0d", drives, erasures, largest);
        if (largest > expected) begin
          fail($sformatf("%0d x 1 stripe of 8 slices, e = %0d: slices%s cycles apart at m_axis, over %0d at %0d lanes", drives,
                         erasures, intervals, expected, lanes));
        end else begin
          note($sformatf("%0d x 1 stripe of 8 slices, e = %0d: slices%s cycles apart", drives, erasures, intervals));
        end
      end
      check_status_registers();
    endtask
  endclass

  // ---------------------------------------------------------------------------
  // Run

  scenario steps;

  initial begin
    int table_failures;
    bit cycles_given;
    logic [31:0] capability;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    cycles_given = $value$plusargs("max_cycles=%d", max_cycles);
    void'($value$plusargs("error_limit=%d", error_limit));
    traffic = new(seed * 7 + 3);
    handshake = new(seed * 13 + 5);
    pick = new(seed);
    model = new();
    foreach (shadow[i]) begin
      shadow[i] = '0;
      shadow_loose[i] = 1'b0;
    end

    field_init();
    table_failures = field_self_test();
    if (table_failures != 0) fail($sformatf("field tables disagree with shift-and-add in %0d cases", table_failures));
    $display("test %s, seed %0d, core clock %0.3f ns, control clock %0.3f ns", test_name, seed, period_ns, 2.0 * period_ns);

    // Both resets from the start, at the specification's minimum length
    steps = new();
    fork
      steps.core_reset(RESET_CYCLES);
      steps.ctrl_reset(RESET_CYCLES);
    join
    note("out of reset");

    // Read the lane count
    steps.axil_read(CAPABILITY, capability);
    lanes = int'(capability[3:0]);
    if (capability[31:28] !== REVISION) fail($sformatf("CAPABILITY reads %h, revision %0d where %0d is expected", capability, capability[31:28], REVISION));
    else if ((capability & ~32'h0000_000F) !== CAPABILITY_FIXED) fail($sformatf("CAPABILITY reads %h", capability));
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("CAPABILITY gives %0d lanes, where only 2 and 4 are allowed", lanes));
      lanes = 4;
    end
`ifdef BENCH_LANES
    if (lanes != `BENCH_LANES) fail($sformatf("CAPABILITY gives %0d lanes in a model built with %0d", lanes, `BENCH_LANES));
`endif
    word_cycles = 4 / lanes;
    watchdog_cycles = 8000 * word_cycles;
    if (!cycles_given) max_cycles = 400000 * word_cycles;
    note($sformatf("%0d lanes, so a slice of N sectors takes %0d cycles per sector", lanes, 8 * word_cycles));

    case (test_name)
      "workload": steps.test_workload();
      "random": steps.test_random();
      "flags": steps.test_flags();
      "review": steps.test_review();
      "in_flight": steps.test_in_flight();
      "config": steps.test_config();
      "framing": steps.test_framing();
      "resets": steps.test_resets();
      "axil": steps.test_axil();
      "vectors": steps.test_vectors();
      "port_resets": steps.test_port_resets();
      "discard_timing": steps.test_discard_timing();
      "header_stall": steps.test_header_stall();
      "turnaround": steps.test_turnaround();
      "small_slices": steps.test_small_slices();
      default: fail({"unknown test ", test_name});
    endcase

    steps.wait_idle();
    if (model.expected.size() != 0) fail($sformatf("%0d m_axis beats never came", model.expected.size()));
    $display("%0d beats in, %0d beats out, %0d stripes, %0d cycles, input held %0d cycles at %0d stripes in flight", beats_in,
             beats_out, model.stripes, cycle, flight_waits, FLIGHT_LIMIT);
    $display("%0d STRIPES reads returned %0d of %0d status beats, %0d lost by reads that a control reset ended after their sample edge", stripes_reads,
             stripes_returned, stripes_beats, stripes_lost);
    $display("%0d SLVERR responses, %0d control cycles with a response held under back-pressure", slverr_responses, responses_held);
    if (stripes_early_clears != 0) begin
      $display("%0d STRIPES reads cleared s_axil_rdata before s_axil_rvalid rose", stripes_early_clears);
    end
    if (errors != 0) begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
