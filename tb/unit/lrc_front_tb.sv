// Front-end unit testbench

`timescale 1ps / 1ps

module lrc_front_tb;
  import lrc_pkg::*;

  localparam int CORE_HALF_PERIOD = 345;

  // Clocks, the control clock at half rate with rising edges aligned
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  int unsigned core_edges = 0;

  initial begin
    forever begin
      #CORE_HALF_PERIOD;
      core_clk = 1'b1;
      ctrl_clk = (core_edges % 2 == 0);
      core_edges++;
      #CORE_HALF_PERIOD;
      core_clk = 1'b0;
    end
  end

  logic core_rst = 1'b1;
  logic ctrl_rst = 1'b1;

  // The port reset acts one edge ahead of the core reset and ends with it, as the top stages it
  logic core_port_rst_lead = 1'b0;
  logic core_port_rst;

  assign core_port_rst = core_rst || core_port_rst_lead;

  // Stream in
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;

  // Register block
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

  logic config_valid;
  logic [1:0] locals;
  logic [3:0] globals;
  logic [2:0][15:0] local_base;
  logic [9:0][15:0] global_base;

  logic done_event = 1'b0;
  logic flagged_event = 1'b0;
  logic discard_event;
  logic [15:0] stripes_count = 16'h1234;
  logic [15:0] flagged_count = 16'h0056;
  logic [31:0] last_status = 32'hCAFE_0021;
  logic [31:0] last_tag = 32'hFEED_BEEF;
  logic stripes_read;

  // Ingest to the rest of the core
  logic ctx_valid;
  logic ctx_ready = 1'b0;
  context_t ctx;
  logic buf_wr_en;
  logic buf_wr_half;
  logic [10:0] buf_wr_addr;
  logic [63:0] buf_wr_data;
  logic token_valid;
  logic token_ready = 1'b0;
  logic [3:0] token;
  logic [1:0] half_free = 2'b11;
  logic stripe_done = 1'b0;

  // Hold both halves busy for the ingest, as a full stripe buffer does
  logic halves_held = 1'b0;
  logic [1:0] ingest_half_free;

  assign ingest_half_free = halves_held ? 2'b00 : half_free;

  logic rd_en = 1'b0;
  logic rd_half = 1'b0;
  logic [10:0] rd_addr = '0;
  logic [63:0] rd_data;
  logic rd_valid;

  lrc_ingest u_ingest (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst(core_port_rst),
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
    .half_free(ingest_half_free),
    .stripe_done(stripe_done),
    .discard_event(discard_event)
  );

  lrc_stripe_buffer u_buffer (
    .clk(core_clk),
    .rst(core_rst),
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

  lrc_regs #(.LANES(4)) u_regs (
    .clk(ctrl_clk),
    .rst(ctrl_rst),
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

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("  FAIL %s", what);
    end
  endtask

  localparam logic [31:0] CAPABILITY_VALUE = 32'h2818_0A04;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Words 0x2C to 0x3C and 0x68 to 0xFC select no register and are answered SLVERR
  function automatic logic [1:0] expected_response(input logic [7:0] address);
    int index;
    index = int'(address[7:2]);
    return (index <= 10 || (index >= 16 && index <= 25)) ? OKAY : SLVERR;
  endfunction

  // Response monitor, between control edges. A response must read zero while its valid is low and
  // hold while its ready is low, and the read data may change only at an edge at which RVALID rises.
  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic previous_rready;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;
  logic previous_rst = 1'b0;
  bit monitor_started = 1'b0;
  int responses_held = 0;
  int stripes_early_clears = 0;

  always @(negedge core_clk) begin
    if (ctrl_clk === 1'b0) begin
      if (monitor_started) begin
        if (s_axil_bvalid !== 1'b1 && s_axil_bresp !== OKAY) check(1'b0, $sformatf("s_axil_bresp %b while s_axil_bvalid is low", s_axil_bresp));
        if (s_axil_rvalid !== 1'b1 && s_axil_rresp !== OKAY) check(1'b0, $sformatf("s_axil_rresp %b while s_axil_rvalid is low", s_axil_rresp));
      end
      if (monitor_started && !previous_rst) begin
        if (previous_bvalid === 1'b1 && previous_bready !== 1'b1) begin
          responses_held++;
          if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp) begin
            check(1'b0, $sformatf("write response not held with s_axil_bready low: bvalid %b bresp %b, before %b", s_axil_bvalid,
                                  s_axil_bresp, previous_bresp));
          end
        end
        if (previous_rvalid === 1'b1 && previous_rready !== 1'b1) begin
          responses_held++;
          if (s_axil_rvalid !== 1'b1 || s_axil_rresp !== previous_rresp || s_axil_rdata !== previous_rdata) begin
            check(1'b0, $sformatf("read response not held with s_axil_rready low: rvalid %b rresp %b rdata %h, before %b %h",
                                  s_axil_rvalid, s_axil_rresp, s_axil_rdata, previous_rresp, previous_rdata));
          end
        end

        // A read of STRIPES clears the read data one edge before RVALID rises. Count that change
        // apart, because it is still to be settled, and fail any other.
        if (s_axil_rdata !== previous_rdata && s_axil_rvalid !== 1'b1 && s_axil_rdata === 32'h0 &&
            s_axil_araddr[7:2] == 6'd5) begin
          stripes_early_clears++;
        end else if (s_axil_rdata !== previous_rdata && !(s_axil_rvalid === 1'b1 && previous_rvalid !== 1'b1)) begin
          check(1'b0, $sformatf("s_axil_rdata changed from %h to %h at an edge at which s_axil_rvalid did not rise",
                                previous_rdata, s_axil_rdata));
        end
      end
      if (ctrl_rst === 1'b1) monitor_started = 1'b1;
      previous_bvalid = s_axil_bvalid;
      previous_bready = s_axil_bready;
      previous_bresp = s_axil_bresp;
      previous_rvalid = s_axil_rvalid;
      previous_rready = s_axil_rready;
      previous_rresp = s_axil_rresp;
      previous_rdata = s_axil_rdata;
      previous_rst = ctrl_rst;
    end
  end

  // Register access
  // A hold above zero keeps the ready low for that many control cycles after the valid rises
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order = 0, input int hold = 0);
    @(negedge ctrl_clk);
    if (order != 2) begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
    end
    while (s_axil_awvalid || s_axil_wvalid) begin
      logic aw_done;
      logic w_done;
      aw_done = s_axil_awvalid && s_axil_awready;
      w_done = s_axil_wvalid && s_axil_wready;
      @(negedge ctrl_clk);
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
      if (order == 1 && !s_axil_awvalid && !s_axil_wvalid && !w_done) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
        order = 0;
      end
      if (order == 2 && !s_axil_awvalid && !s_axil_wvalid && !aw_done) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        order = 0;
      end
    end
    if (hold > 0) begin
      while (!s_axil_bvalid) @(negedge ctrl_clk);
      repeat (hold) @(negedge ctrl_clk);
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) @(negedge ctrl_clk);
    check(s_axil_bresp === expected_response(address),
          $sformatf("write to 0x%02h answered %b, expected %b", address, s_axil_bresp, expected_response(address)));
    @(negedge ctrl_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic finish_write();
    @(negedge ctrl_clk);
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, input int hold = 0);
    @(negedge ctrl_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    s_axil_arvalid = 1'b0;
    if (hold > 0) begin
      while (!s_axil_rvalid) @(negedge ctrl_clk);
      repeat (hold) @(negedge ctrl_clk);
    end
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) @(negedge ctrl_clk);
    data = s_axil_rdata;
    check(s_axil_rresp === expected_response(address),
          $sformatf("read of 0x%02h answered %b, expected %b", address, s_axil_rresp, expected_response(address)));
    @(negedge ctrl_clk);
    s_axil_rready = 1'b0;
  endtask

  // Count the control cycles in which the STRIPES sample-and-clear request is set
  int stripes_requests = 0;

  always @(negedge ctrl_clk) begin
    if (stripes_read === 1'b1) stripes_requests++;
  end

  // A read of STRIPES sets the request for exactly one control cycle, and a read of any other register never does
  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what, input int hold = 0);
    logic [31:0] data;
    int requests;
    requests = stripes_requests;
    axil_read(address, data, hold);
    check(data === expected, $sformatf("%s: read 0x%08h at 0x%02h, expected 0x%08h", what, data, address, expected));
    check(stripes_requests - requests == (address[7:2] == 6'h05 ? 1 : 0),
          $sformatf("%s: %0d control cycles of STRIPES request for a read at 0x%02h", what, stripes_requests - requests, address));
  endtask

  // Values that the register test loads, and what each word then reads
  function automatic logic [31:0] loaded_value(input int index);
    case (index)
      0: return CAPABILITY_VALUE;
      2: return 32'h0000_0702;
      5: return 32'h0056_1234;
      6: return 32'hCAFE_0021;
      7: return 32'hFEED_BEEF;
      8, 9, 10: return 32'h0000_1100 + 32'(index);
      default: return (index >= 16 && index <= 25) ? 32'h0000_2200 + 32'(index) : 32'h0;
    endcase
  endfunction

  // Present writes and reads back to back, each address as soon as the one before it is taken, with
  // both readies high, and check every response. Reads go to unmapped words or CAPABILITY.
  task automatic axil_burst(input logic [7:0] write_addresses[$], input logic [7:0] read_addresses[$]);
    int addresses_taken;
    int data_taken;
    int writes_done;
    int reads_taken;
    int reads_done;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    logic [31:0] expected;
    addresses_taken = 0;
    data_taken = 0;
    writes_done = 0;
    reads_taken = 0;
    reads_done = 0;
    @(negedge ctrl_clk);
    if (write_addresses.size() > 0) begin
      s_axil_awaddr = write_addresses[0];
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'hFFFF_FFFF;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
    end
    if (read_addresses.size() > 0) begin
      s_axil_araddr = read_addresses[0];
      s_axil_arvalid = 1'b1;
    end
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    for (int limit = 0; limit < 400 && (writes_done < write_addresses.size() || reads_done < read_addresses.size()); limit++) begin
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      ar_taken = s_axil_arvalid && s_axil_arready;
      if (s_axil_bvalid) begin
        check(writes_done < addresses_taken && writes_done < data_taken, "write response after its address and data");
        check(s_axil_bresp === expected_response(write_addresses[writes_done]),
              $sformatf("burst write to 0x%02h answered %b", write_addresses[writes_done], s_axil_bresp));
        writes_done++;
      end
      if (s_axil_rvalid) begin
        check(reads_done < reads_taken, "read data after its address");
        expected = (read_addresses[reads_done][7:2] == 6'd0) ? CAPABILITY_VALUE : 32'h0;
        check(s_axil_rresp === expected_response(read_addresses[reads_done]) && s_axil_rdata === expected,
              $sformatf("burst read of 0x%02h answered %b with 0x%08h", read_addresses[reads_done], s_axil_rresp, s_axil_rdata));
        reads_done++;
      end
      if (aw_taken) check(addresses_taken == writes_done, "write address taken while a write response waits");
      if (ar_taken) check(reads_taken == reads_done, "read address taken while read data wait");
      @(negedge ctrl_clk);
      if (aw_taken) begin
        addresses_taken++;
        if (addresses_taken < write_addresses.size()) s_axil_awaddr = write_addresses[addresses_taken];
        else s_axil_awvalid = 1'b0;
      end
      if (w_taken) begin
        data_taken++;
        if (data_taken >= write_addresses.size()) s_axil_wvalid = 1'b0;
      end
      if (ar_taken) begin
        reads_taken++;
        if (reads_taken < read_addresses.size()) s_axil_araddr = read_addresses[reads_taken];
        else s_axil_arvalid = 1'b0;
      end
    end
    check(writes_done == write_addresses.size() && reads_done == read_addresses.size(),
          $sformatf("burst finished: %0d of %0d writes, %0d of %0d reads", writes_done, write_addresses.size(), reads_done,
                    read_addresses.size()));
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Present a write and a read at one edge A. The read waits a cycle for the write, and RDATA must
  // keep the data of the last read until the edge at which RVALID rises, two edges after A.
  task automatic read_behind_write(input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address,
                                   input logic [31:0] last_read, input logic [31:0] expected);
    bit read_seen;
    bit write_seen;
    read_seen = 1'b0;
    write_seen = 1'b0;
    @(negedge ctrl_clk);
    s_axil_awaddr = write_address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    check(s_axil_awready && s_axil_wready && s_axil_arready, "write and read taken at one edge");
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    for (int edge_index = 0; edge_index < 8 && !(read_seen && write_seen); edge_index++) begin
      if (!read_seen && !s_axil_rvalid) begin
        check(s_axil_rdata === last_read, $sformatf("read of 0x%02h behind a write to 0x%02h: rdata 0x%08h at A + %0d, the last read gave 0x%08h",
                                                    read_address, write_address, s_axil_rdata, edge_index, last_read));
      end else if (!read_seen) begin
        check(edge_index == 2, $sformatf("read of 0x%02h behind a write: s_axil_rvalid rises at A + %0d, expected A + 2", read_address,
                                         edge_index));
        check(s_axil_rdata === expected && s_axil_rresp === expected_response(read_address),
              $sformatf("read of 0x%02h behind a write to 0x%02h gave 0x%08h %b, expected 0x%08h", read_address, write_address,
                        s_axil_rdata, s_axil_rresp, expected));
        read_seen = 1'b1;
      end
      if (!write_seen && s_axil_bvalid) begin
        check(s_axil_bresp === expected_response(write_address), $sformatf("write to 0x%02h answered %b", write_address, s_axil_bresp));
        write_seen = 1'b1;
      end
      @(negedge ctrl_clk);
    end
    check(read_seen && write_seen, "write and read behind it both answered");
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Stripe model
  typedef struct {
    logic [63:0] data;
    bit last;
    bit user;
  } beat_t;

  typedef struct {
    logic [10:0] address;
    logic [63:0] data;
  } word_t;

  beat_t beat_queue[$];
  context_t context_queue[$];
  logic [3:0] token_queue[$];
  word_t slice_queue[$][$];
  bit random_gaps = 1'b0;
  int junk_beats_sent = 0;
  int stripes_sent = 0;

  function automatic logic [63:0] word_value(input logic [31:0] tag, input int slice, input int sector, input int word);
    return {tag[15:0], 16'(slice), 8'(sector), 8'(word), 16'hA5C3 ^ 16'(slice * 7 + sector * 13 + word)};
  endfunction

  // Build the beats of one stripe and what the front end should make of them
  task automatic send_stripe(input int drives, input int rows, input int slices, input logic [31:0] tag,
                             input logic [191:0] erased, input int cut = -1, input int extra = 0,
                             input int discard_data = 8);
    beat_t beats[$];
    beat_t beat;
    context_t expected;
    int sectors;
    int erasures;
    bit map_flag;
    bit geometry_flag;
    bit discarded;
    int survivors[$];
    int total;
    int data_beats;
    int slice_beats;
    int half;
    word_t slice_words[$];

    sectors = drives * rows;
    erasures = $countones(erased);
    map_flag = 1'b0;
    for (int j = 0; j < 192; j++) begin
      if (erased[j] && j >= sectors) map_flag = 1'b1;
    end
    geometry_flag = (drives < 1) || (drives > 24) || (rows < 1) || (rows > 8) || (slices == 0) || (erasures == sectors);
    discarded = (erasures > 10) || map_flag || geometry_flag || (erasures == 0);
    for (int j = 0; j < sectors && j < 192; j++) begin
      if (!erased[j]) survivors.push_back(j);
    end

    // Header, with ignored bits set
    beat.user = 1'b1;
    beat.last = 1'b0;
    beat.data = {tag, 16'(slices), 4'hF, 4'(rows), 3'b111, 5'(drives)};
    beats.push_back(beat);
    beat.user = 1'b0;
    for (int m = 0; m < 3; m++) begin
      beat.data = erased[64*m +: 64];
      beats.push_back(beat);
    end

    // Data
    if (discarded) begin
      for (int i = 0; i < discard_data; i++) begin
        beat.data = word_value(tag, 0, i, 0);
        beat.user = (i == 1);
        beats.push_back(beat);
      end
      beat.user = 1'b0;
    end else begin
      for (int s = 0; s < slices; s++) begin
        foreach (survivors[k]) begin
          for (int w = 0; w < 8; w++) begin
            beat.data = word_value(tag, s, survivors[k], w);
            beats.push_back(beat);
          end
        end
      end
    end
    for (int x = 0; x < extra; x++) begin
      beat.data = word_value(tag, 9, x, 9);
      beat.user = (x == 0);
      beats.push_back(beat);
    end
    if (cut >= 0) begin
      while (beats.size() > cut) void'(beats.pop_back());
    end
    beats[beats.size() - 1].last = 1'b1;
    total = beats.size();
    if (extra > 0) beats[total - 1 - extra].last = 1'b0;

    // Expected context
    expected = '0;
    expected.tag = tag;
    expected.slices = 16'(slices);
    expected.drives = 5'(drives);
    expected.rows = 4'(rows);
    expected.sectors = 8'(sectors);
    expected.locals = locals;
    expected.globals = (globals > 4'd10) ? 4'd10 : globals;
    expected.local_base = local_base;
    expected.global_base = global_base;
    if (total < 4) begin
      expected.erased = '0;
      expected.erasures = '0;
      expected.flags = '0;
    end else begin
      expected.erased = erased;
      expected.erasures = 8'(erasures);
      expected.flags[FLAG_ERASURES] = (erasures > 10);
      expected.flags[FLAG_MAP] = map_flag;
      expected.flags[FLAG_GEOMETRY] = geometry_flag;
    end
    context_queue.push_back(expected);

    // Expected tokens and slice contents
    half = expected_half;
    if (total < 4) begin
      token_queue.push_back({1'(half), 3'b011});
    end else if (discarded) begin
      token_queue.push_back({1'(half), 3'b010});
    end else if (total == 4 && extra == 0) begin
      token_queue.push_back({1'(half), 3'b011});
    end else begin
      slice_beats = 8 * survivors.size();
      data_beats = (extra > 0) ? slice_beats * slices : total - 4;
      for (int s = 0; s < slices; s++) begin
        if (data_beats >= slice_beats * (s + 1)) begin
          slice_words = {};
          foreach (survivors[k]) begin
            for (int w = 0; w < 8; w++) begin
              word_t word;
              word.address = 11'(8 * survivors[k] + w);
              word.data = word_value(tag, s, survivors[k], w);
              slice_words.push_back(word);
            end
          end
          slice_queue.push_back(slice_words);
          if (s == slices - 1) begin
            token_queue.push_back({1'(half), 2'b11, extra > 0});
          end else if (data_beats == slice_beats * (s + 1)) begin
            token_queue.push_back({1'(half), 3'b111});
          end else begin
            token_queue.push_back({1'(half), 3'b100});
          end
          half = 1 - half;
        end else begin
          if (data_beats > slice_beats * s) token_queue.push_back({1'(half), 3'b011});
          break;
        end
      end
    end
    expected_half = half;

    foreach (beats[i]) beat_queue.push_back(beats[i]);
    stripes_sent++;
  endtask

  int expected_half = 0;

  task automatic send_junk(input int count);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data = 64'hDEAD_0000_0000_0000 | 64'(i);
      beat.user = 1'b0;
      beat.last = (i == count - 1);
      beat_queue.push_back(beat);
      junk_beats_sent++;
    end
  endtask

  // Drive the stream from the queue
  initial begin
    forever begin
      @(negedge core_clk);
      if (s_axis_tvalid && s_axis_tready) begin
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid && beat_queue.size() > 0 && !(random_gaps && ($urandom % 4 == 0))) begin
        beat_t beat;
        beat = beat_queue.pop_front();
        s_axis_tdata = beat.data;
        s_axis_tlast = beat.last;
        s_axis_tuser = beat.user;
        s_axis_tvalid = 1'b1;
      end
    end
  end

  // Take contexts and compare
  int contexts_seen = 0;
  int contexts_seen_before_config = 0;
  int half_before_config = 0;
  bit hold_context = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      ctx_ready = !hold_context && ($urandom % 3 != 0);
      if (ctx_valid && ctx_ready) begin
        context_t expected;
        contexts_seen++;
        if (context_queue.size() == 0) begin
          check(1'b0, "context without a stripe");
        end else begin
          expected = context_queue.pop_front();
          if (expected.flags != 8'd0) begin
            expected.sectors = ctx.sectors;
          end
          check(ctx === expected, $sformatf("context of tag 0x%08h: got D %0d R %0d S %0d N %0d e %0d flags %02h",
                                            expected.tag, ctx.drives, ctx.rows, ctx.slices, ctx.sectors,
                                            ctx.erasures, ctx.flags));
          if (ctx !== expected) begin
            $display("    expected D %0d R %0d S %0d N %0d e %0d flags %02h tag %08h map %h", expected.drives,
                     expected.rows, expected.slices, expected.sectors, expected.erasures, expected.flags,
                     expected.tag, expected.erased);
            $display("    got      tag %08h map %h L %0d G %0d", ctx.tag, ctx.erased, ctx.locals, ctx.globals);
          end
        end
      end
    end
  end

  // Drain stand-in: end each stripe some cycles after its last token, unless held
  int stripes_ended = 0;
  int stripes_done = 0;
  bit drain_held = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      stripe_done = 1'b0;
      if (!drain_held && stripes_done < stripes_ended && $urandom % 8 == 0) begin
        stripe_done = 1'b1;
        stripes_done++;
      end
    end
  end

  // Check that no header is accepted while three stripes are in flight
  bit frame_open = 1'b0;
  int headers_accepted = 0;
  int in_flight_most = 0;

  always @(posedge core_clk) begin
    if (!core_rst && s_axis_tvalid && s_axis_tready) begin
      if (!frame_open && s_axis_tuser) begin
        check(headers_accepted - stripes_done < 3, "header accepted with three stripes in flight");
        headers_accepted++;
        if (headers_accepted - stripes_done > in_flight_most) in_flight_most = headers_accepted - stripes_done;
      end
      frame_open = !s_axis_tlast && (frame_open || s_axis_tuser);
    end
  end

  // Pop tokens and read each filled half back like the sequencer
  int tokens_seen = 0;
  int slices_checked = 0;
  bit slow_sequencer = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      token_ready = slow_sequencer ? ($urandom % 64 == 0) : ($urandom % 2 == 0);
      if (token_valid && token_ready) begin
        logic [3:0] popped;
        popped = token;
        tokens_seen++;
        @(negedge core_clk);
        token_ready = 1'b0;
        if (popped[1]) stripes_ended++;
        // Drop half_free one cycle after the pop, as late as a registered sequencer may
        @(negedge core_clk);
        if (token_queue.size() == 0) begin
          check(1'b0, $sformatf("token %b without a stripe", popped));
        end else begin
          logic [3:0] expected;
          expected = token_queue.pop_front();
          check(popped === expected, $sformatf("token %b, expected %b", popped, expected));
        end
        if (popped[2]) begin
          word_t words[$];
          int issued;
          int returned;
          half_free[popped[3]] = 1'b0;
          if (slice_queue.size() == 0) begin
            check(1'b0, "data token without a slice");
          end else begin
            words = slice_queue.pop_front();
            issued = 0;
            returned = 0;
            while (returned < words.size()) begin
              if (rd_valid) begin
                check(rd_data === words[returned].data,
                      $sformatf("half %0d word %0d: read %h, expected %h", popped[3], words[returned].address,
                                rd_data, words[returned].data));
                returned++;
              end
              if (issued < words.size()) begin
                rd_en = 1'b1;
                rd_half = popped[3];
                rd_addr = words[issued].address;
                issued++;
              end else begin
                rd_en = 1'b0;
              end
              @(negedge core_clk);
            end
            rd_en = 1'b0;
            slices_checked++;
          end
          half_free[popped[3]] = 1'b1;
        end
      end
    end
  end

  // Count discard indications
  int discard_cycles = 0;

  always @(posedge core_clk) begin
    if (discard_event && !core_rst) discard_cycles++;
  end

  // Count the edges at which the core reset acts, and check that no beat is accepted at them
  int reset_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      reset_edges++;
      check(!(s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0), "no beat accepted at an edge at which the core reset acts");
    end
  end

  // Check that a beat accepted outside a stripe without tuser raises the discard indication at
  // the next edge
  bit discard_frame_open = 1'b0;
  bit discard_due = 1'b0;
  int discards_timed = 0;

  always @(posedge core_clk) begin
    if (discard_due && !core_rst) begin
      discards_timed++;
      check(discard_event === 1'b1, "discard indicated at the core edge after the beat is accepted");
    end
    discard_due = 1'b0;
    if (core_rst) begin
      discard_frame_open = 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (!discard_frame_open && !s_axis_tuser) discard_due = 1'b1;
      discard_frame_open = !s_axis_tlast && (discard_frame_open || s_axis_tuser);
    end
  end

  // Count the beats accepted, and the edges at which a watched stripe waits at the port
  bit stall_frame_open = 1'b0;
  bit stall_watch = 1'b0;
  bit stall_open = 1'b0;
  int stall_edges = 0;
  int stall_beats = 0;
  int beats_accepted = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      stall_frame_open = 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      beats_accepted++;
      if (stall_watch && !stall_frame_open && s_axis_tuser) stall_open = 1'b1;
      if (stall_open) stall_beats++;
      if (stall_open && s_axis_tlast) begin
        stall_open = 1'b0;
        stall_watch = 1'b0;
      end
      stall_frame_open = !s_axis_tlast && (stall_frame_open || s_axis_tuser);
    end else if (stall_open && s_axis_tvalid) begin
      stall_edges++;
    end
  end

  // Wait for the next beat discarded at acceptance, and check that IRQ_STATUS.DISCARD raises irq
  // by the second control edge after that core edge
  task automatic expect_discard_irq(input string what);
    int ctrl_edges;
    int cycles;
    ctrl_edges = 0;
    cycles = 0;
    while (discard_due !== 1'b1 && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    check(discard_due === 1'b1, $sformatf("%s: a beat discarded at acceptance", what));
    cycles = 0;
    while (irq !== 1'b1 && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
      if (ctrl_clk === 1'b1) ctrl_edges++;
      @(negedge core_clk);
    end
    if (irq !== 1'b1) begin
      check(1'b0, $sformatf("%s: no irq from DISCARD within %0d core edges of the beat", what, cycles));
    end else begin
      check(ctrl_edges <= 2, $sformatf("%s: irq from DISCARD at control edge %0d after the beat, expected by the second", what, ctrl_edges));
      $display("[front] %s: irq from DISCARD at control edge %0d, core edge %0d after the discarded beat", what, ctrl_edges, cycles);
    end
  endtask

  task automatic wait_idle(input int limit = 20000);
    int cycles;
    cycles = 0;
    while ((beat_queue.size() > 0 || token_queue.size() > 0 || context_queue.size() > 0 || s_axis_tvalid
            || half_free != 2'b11)
           && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (20) @(negedge core_clk);
    check(cycles < limit, $sformatf("front end drained (%0d beats, %0d tokens, %0d contexts left)",
                                    beat_queue.size(), token_queue.size(), context_queue.size()));
  endtask

  function automatic logic [191:0] map_of(input int list[$]);
    logic [191:0] map;
    map = '0;
    foreach (list[i]) map[list[i]] = 1'b1;
    return map;
  endfunction

  task automatic configure(input logic [1:0] l, input logic [3:0] g, input logic [15:0] seed);
    axil_write(8'h08, {20'd0, g, 6'd0, l}, 4'hF);
    for (int i = 0; i < 3; i++) axil_write(8'(8'h20 + 4 * i), {16'hFFFF, seed + 16'(i)}, 4'hF);
    for (int i = 0; i < 10; i++) axil_write(8'(8'h40 + 4 * i), {16'hFFFF, seed + 16'(16 + i)}, 4'hF);
  endtask

  // Tests
  initial begin
    logic [31:0] data;
    int first_cycles;

    repeat (6) @(negedge core_clk);
    check(s_axis_tready === 1'b0, "s_axis_tready low in reset");
    check(s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0
          && s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0, "AXI4-Lite ready and valid low in reset");
    core_rst = 1'b0;
    ctrl_rst = 1'b0;

    $display("[front] registers after reset");
    expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY");
    expect_read(8'h04, 32'h0, "CONTROL after reset");
    expect_read(8'h08, 32'h0, "CHECKS after reset");
    expect_read(8'h20, 32'h0, "LOCAL_BASE0 after reset");
    expect_read(8'h64, 32'h0, "GLOBAL_BASE9 after reset");
    expect_read(8'h14, 32'h0056_1234, "STRIPES from the core");
    expect_read(8'h18, 32'hCAFE_0021, "LAST_STATUS from the core");
    expect_read(8'h1C, 32'hFEED_BEEF, "LAST_TAG from the core");

    $display("[front] register writes, strobes and unmapped addresses");
    axil_write(8'h20, 32'h1234_ABCD, 4'hF);
    expect_read(8'h20, 32'h0000_ABCD, "LOCAL_BASE0 keeps 16 bits");
    axil_write(8'h20, 32'h0000_5500, 4'h2, 1);
    expect_read(8'h20, 32'h0000_55CD, "LOCAL_BASE0 byte 1 only, data after address");
    axil_write(8'h20, 32'h0000_0077, 4'h1, 2);
    expect_read(8'h20, 32'h0000_5577, "LOCAL_BASE0 byte 0 only, address after data");
    axil_write(8'h20, 32'h0000_FFFF, 4'h0);
    expect_read(8'h20, 32'h0000_5577, "LOCAL_BASE0 unchanged without strobes");
    axil_write(8'h08, 32'hFFFF_FFFF, 4'hF);
    expect_read(8'h08, 32'h0000_0F03, "CHECKS fields");
    axil_write(8'h00, 32'h1111_1111, 4'hF);
    expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY ignores writes");
    axil_write(8'h14, 32'h0, 4'hF);
    expect_read(8'h14, 32'h0056_1234, "STRIPES ignores writes");
    axil_write(8'h30, 32'hFFFF_FFFF, 4'hF);
    expect_read(8'h30, 32'h0, "unmapped 0x30 reads zero");
    expect_read(8'h68, 32'h0, "unmapped 0x68 reads zero");
    expect_read(8'hFC, 32'h0, "unmapped 0xFC reads zero");
    expect_read(8'h26, 32'h0, "LOCAL_BASE1 through byte address 0x26");
    axil_write(8'h4B, 32'h0000_4321, 4'hF);
    expect_read(8'h48, 32'h0000_4321, "GLOBAL_BASE2 written through byte address 0x4B");

    $display("[front] responses and data of all 64 words at every byte offset");
    axil_write(8'h08, loaded_value(2), 4'hF);
    for (int index = 8; index < 26; index++) begin
      if (index <= 10 || index >= 16) axil_write(8'(4 * index + index % 4), loaded_value(index), 4'hF, index % 3);
    end
    for (int index = 0; index < 64; index++) begin
      for (int offset = 0; offset < 4; offset++) begin
        expect_read(8'(4 * index + offset), loaded_value(index), "word read at a byte offset");
      end
    end
    for (int index = 0; index < 64; index++) begin
      if (index != 1 && index != 2 && index != 3 && index != 4 && !(index >= 8 && index <= 10) && !(index >= 16 && index <= 25)) begin
        axil_write(8'(4 * index + (index + 1) % 4), 32'hFFFF_FFFF, 4'hF, index % 3);
      end
    end
    for (int index = 0; index < 64; index++) expect_read(8'(4 * index + (index + 2) % 4), loaded_value(index), "word after writes elsewhere");

    $display("[front] responses held while the ready is low");
    begin
      int held;
      held = responses_held;
      axil_write(8'h2C, 32'hFFFF_FFFF, 4'hF, 0, 4);
      axil_write(8'hFE, 32'hFFFF_FFFF, 4'hF, 1, 3);
      axil_write(8'h22, 32'h0000_1109, 4'hF, 2, 4);
      expect_read(8'h3D, 32'h0, "unmapped read held", 4);
      expect_read(8'h21, 32'h0000_1109, "LOCAL_BASE0 read held", 4);
      expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY read held", 2);
      expect_read(8'h14, 32'h0056_1234, "STRIPES read held", 3);
      check(responses_held - held >= 24, $sformatf("responses held for %0d control cycles", responses_held - held));
      axil_write(8'h20, loaded_value(8), 4'hF);
    end

    $display("[front] unmapped and mapped accesses back to back");
    begin
      logic [7:0] writes[$];
      logic [7:0] reads[$];
      writes = '{8'h2C, 8'h30, 8'h3C, 8'h68, 8'hFC, 8'h2D, 8'h93};
      reads = '{8'h2C, 8'h34, 8'h00, 8'hFF, 8'h38, 8'h01, 8'h6A};
      axil_burst(writes, reads);
      writes = '{8'h3C, 8'h44, 8'h31, 8'h68, 8'h28, 8'hFD};
      reads.delete();
      axil_burst(writes, reads);
      writes.delete();
      reads = '{8'h3C, 8'h68, 8'h02, 8'hB0, 8'h2F};
      axil_burst(writes, reads);
      expect_read(8'h44, 32'h0000_FFFF, "GLOBAL_BASE1 written in a burst");
      expect_read(8'h28, 32'h0000_FFFF, "LOCAL_BASE2 written in a burst");
    end

    $display("[front] reads behind writes, with the write mapped or unmapped");
    begin
      logic [31:0] data;
      axil_write(8'h04, 32'h1, 4'h1);
      expect_read(8'h04, 32'h1, "CONTROL");
      read_behind_write(8'h28, 32'h0000_0055, 8'h00, 32'h1, CAPABILITY_VALUE);
      expect_read(8'h04, 32'h1, "CONTROL");
      read_behind_write(8'h3C, 32'hFFFF_FFFF, 8'h00, 32'h1, CAPABILITY_VALUE);
      read_behind_write(8'h2C, 32'hFFFF_FFFF, 8'h30, CAPABILITY_VALUE, 32'h0);
      read_behind_write(8'h24, 32'h0000_0077, 8'h24, 32'h0, 32'h0000_0077);
      axil_write(8'h04, 32'h0, 4'h1);
      axil_read(8'h28, data);
      check(data === 32'h0000_0055, $sformatf("LOCAL_BASE2 written with a read behind it reads 0x%08h", data));
    end

    $display("[front] control reset while SLVERR responses wait");
    @(negedge ctrl_clk);
    s_axil_awaddr = 8'h30;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'hFFFF_FFFF;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 8'h34;
    s_axil_arvalid = 1'b1;
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (3) @(negedge ctrl_clk);
    check(s_axil_bvalid === 1'b1 && s_axil_bresp === SLVERR && s_axil_rvalid === 1'b1 && s_axil_rresp === SLVERR,
          $sformatf("SLVERR responses waiting: bvalid %b bresp %b rvalid %b rresp %b", s_axil_bvalid, s_axil_bresp, s_axil_rvalid,
                    s_axil_rresp));
    ctrl_rst = 1'b1;
    @(negedge ctrl_clk);
    check(s_axil_bvalid === 1'b0 && s_axil_bresp === OKAY && s_axil_rvalid === 1'b0 && s_axil_rresp === OKAY,
          $sformatf("responses dropped by the control reset: bvalid %b bresp %b rvalid %b rresp %b", s_axil_bvalid, s_axil_bresp,
                    s_axil_rvalid, s_axil_rresp));
    repeat (3) @(negedge ctrl_clk);
    ctrl_rst = 1'b0;
    expect_read(8'h34, 32'h0, "unmapped read after the control reset");
    axil_write(8'h30, 32'hFFFF_FFFF, 4'hF);
    expect_read(8'h00, CAPABILITY_VALUE, "CAPABILITY after the control reset");
    expect_read(8'h08, 32'h0, "CHECKS cleared by the control reset");

    $display("[front] read and write of one register in one cycle");
    @(negedge ctrl_clk);
    s_axil_awaddr = 8'h24;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_9A9A;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 8'h24;
    s_axil_arvalid = 1'b1;
    check(s_axil_awready && s_axil_wready && s_axil_arready, "all three channels ready together");
    @(negedge ctrl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    begin
      bit read_seen;
      bit write_seen;
      read_seen = 1'b0;
      write_seen = 1'b0;
      while (!read_seen || !write_seen) begin
        if (s_axil_rvalid) begin
          check(s_axil_rdata === 32'h0000_9A9A,
                $sformatf("same-cycle read returns the new value (0x%08h)", s_axil_rdata));
          read_seen = 1'b1;
        end
        if (s_axil_bvalid) write_seen = 1'b1;
        @(negedge ctrl_clk);
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;

    $display("[front] interrupt status");
    axil_write(8'h0C, 32'h7, 4'hF);
    check(irq === 1'b0, "irq low with no status");
    @(negedge core_clk);
    done_event = 1'b1;
    repeat (2) @(negedge core_clk);
    done_event = 1'b0;
    repeat (4) @(negedge core_clk);
    check(irq === 1'b1, "irq on DONE");
    expect_read(8'h10, 32'h1, "IRQ_STATUS.DONE set");
    axil_write(8'h10, 32'h2, 4'hF);
    expect_read(8'h10, 32'h1, "write of one to another bit leaves DONE");
    axil_write(8'h10, 32'h1, 4'h0);
    expect_read(8'h10, 32'h1, "write without strobe leaves DONE");
    axil_write(8'h10, 32'h1, 4'hF);
    expect_read(8'h10, 32'h0, "write of one clears DONE");
    check(irq === 1'b0, "irq low after the clear");

    // Raise FLAGGED in the cycle in which the clearing write is accepted
    @(negedge core_clk);
    flagged_event = 1'b1;
    repeat (2) @(negedge core_clk);
    flagged_event = 1'b0;
    expect_read(8'h10, 32'h2, "FLAGGED set");
    @(negedge ctrl_clk);
    s_axil_awaddr = 8'h10;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h2;
    s_axil_wstrb = 4'h1;
    s_axil_wvalid = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    flagged_event = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    flagged_event = 1'b0;
    finish_write();
    expect_read(8'h10, 32'h2, "event in the cycle after acceptance wins over the clear");

    @(negedge ctrl_clk);
    s_axil_awaddr = 8'h10;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h2;
    s_axil_wstrb = 4'h1;
    s_axil_wvalid = 1'b1;
    flagged_event = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    flagged_event = 1'b0;
    finish_write();
    expect_read(8'h10, 32'h2, "event in the accepting cycle wins over the clear");
    axil_write(8'h10, 32'h7, 4'hF);
    expect_read(8'h10, 32'h0, "IRQ_STATUS clear");

    $display("[front] framing: discards while waiting, header held without CONFIG_VALID");
    configure(2'd2, 4'd12, 16'h1000);
    send_junk(5);
    send_stripe(4, 2, 1, 32'h0000_0001, map_of('{1, 6}));
    repeat (60) @(negedge core_clk);
    check(contexts_seen == 0, "no header taken while CONFIG_VALID is 0");
    check(s_axis_tready === 1'b0 && s_axis_tvalid === 1'b1, "header beat waits with s_axis_tready low");
    check(discard_cycles >= 2, "discard indicated for beats before the header");
    expect_read(8'h10, 32'h4, "IRQ_STATUS.DISCARD set");
    axil_write(8'h10, 32'h4, 4'h1);
    configure(2'd2, 4'd12, 16'h2000);
    context_queue.delete();
    token_queue.delete();
    slice_queue.delete();
    expected_half = 0;
    begin
      beat_t pending[$];
      pending = beat_queue;
      beat_queue.delete();
      send_stripe(4, 2, 1, 32'h0000_0001, map_of('{1, 6}));
      stripes_sent--;
      beat_queue = pending;
    end
    axil_write(8'h04, 32'h1, 4'h1);
    wait_idle();
    check(contexts_seen == 1 && slices_checked == 1, "first stripe taken after CONFIG_VALID");

    $display("[front] good stripes, one and several slices");
    random_gaps = 1'b1;
    send_stripe(4, 2, 1, 32'h0000_0002, map_of('{0}));
    send_stripe(24, 8, 3, 32'h0000_0003, map_of('{0, 5, 17, 23, 100, 101, 102, 103, 104, 191}));
    send_stripe(1, 2, 2, 32'h0000_0004, map_of('{1}));
    send_stripe(3, 3, 2, 32'h0000_0005, map_of('{0, 1, 2, 3, 4, 5, 6, 7}));
    send_stripe(24, 1, 1, 32'h0000_0006, map_of('{7, 8, 9, 10, 11, 12, 13, 14, 15, 16}));
    wait_idle();

    $display("[front] header flags");
    send_stripe(24, 8, 1, 32'h0000_0010, map_of('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10}));
    send_stripe(4, 4, 1, 32'h0000_0011, map_of('{16}));
    send_stripe(4, 4, 1, 32'h0000_0012, map_of('{3, 150}));
    send_stripe(0, 4, 1, 32'h0000_0013, 192'd0);
    send_stripe(25, 4, 1, 32'h0000_0014, map_of('{1}));
    send_stripe(4, 0, 1, 32'h0000_0015, map_of('{1}));
    send_stripe(4, 9, 1, 32'h0000_0016, map_of('{1}));
    send_stripe(4, 2, 0, 32'h0000_0017, map_of('{1}));
    send_stripe(2, 2, 1, 32'h0000_0018, map_of('{0, 1, 2, 3}));
    send_stripe(24, 8, 2, 32'h0000_0019, 192'd0, -1, 0, 40);
    send_stripe(20, 15, 1, 32'h0000_001A, map_of('{44}));
    send_stripe(3, 1, 1, 32'h0000_001B, map_of('{0, 1, 2}), 4);
    wait_idle();

    $display("[front] length errors");
    send_stripe(4, 2, 2, 32'h0000_0020, map_of('{2}), 4 + 8 * 7 + 13);
    send_stripe(4, 2, 2, 32'h0000_0021, map_of('{2}), 4 + 8 * 7);
    send_stripe(4, 2, 2, 32'h0000_0022, map_of('{2}), -1, 5);
    send_stripe(4, 2, 1, 32'h0000_0023, map_of('{2}), 4);
    send_stripe(4, 2, 1, 32'h0000_0024, map_of('{2}), 3);
    send_stripe(4, 2, 1, 32'h0000_0025, map_of('{2}), 1);
    send_stripe(4, 2, 1, 32'h0000_0026, map_of('{2}), 2);
    send_stripe(4, 2, 1, 32'h0000_0027, map_of('{2}), 6);
    wait_idle();
    expect_read(8'h10, 32'h0, "no DISCARD for beats dropped inside or after a stripe");
    check(discard_cycles == 5 + 1, $sformatf("discard held over five back-to-back beats and one more cycle (%0d)",
                                             discard_cycles));

    $display("[front] context copy at header acceptance");
    hold_context = 1'b1;
    configure(2'd3, 4'd4, 16'h3000);
    send_stripe(6, 4, 2, 32'h0000_0030, map_of('{2, 9, 20}));
    repeat (30) @(negedge core_clk);
    configure(2'd1, 4'd9, 16'h4000);
    axil_write(8'h04, 32'h0, 4'h1);
    hold_context = 1'b0;
    wait_idle();
    axil_write(8'h04, 32'h1, 4'h1);

    $display("[front] control reset in the middle of a stripe");
    hold_context = 1'b1;
    configure(2'd1, 4'd3, 16'h5000);
    axil_write(8'h0C, 32'h7, 4'hF);
    send_stripe(8, 3, 2, 32'h0000_0035, map_of('{4, 17}));
    repeat (40) @(negedge core_clk);
    @(negedge ctrl_clk);
    ctrl_rst = 1'b1;
    repeat (2) @(negedge ctrl_clk);
    check(s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0
          && s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0 && irq === 1'b0,
          "AXI4-Lite ready and valid low in a control reset");
    check(config_valid === 1'b0 && global_base == '0 && local_base == '0, "registers cleared by the control reset");
    repeat (2) @(negedge ctrl_clk);
    ctrl_rst = 1'b0;
    expect_read(8'h08, 32'h0, "CHECKS read right after the control reset");
    hold_context = 1'b0;
    wait_idle();
    contexts_seen_before_config = contexts_seen;
    half_before_config = expected_half;
    send_stripe(4, 2, 1, 32'h0000_0036, map_of('{3}));
    repeat (200) @(negedge core_clk);
    check(contexts_seen_before_config == contexts_seen, "no header taken after the control reset");
    configure(2'd1, 4'd3, 16'h5000);
    context_queue.delete();
    token_queue.delete();
    slice_queue.delete();
    expected_half = half_before_config;
    begin
      beat_t pending[$];
      pending = beat_queue;
      beat_queue.delete();
      send_stripe(4, 2, 1, 32'h0000_0036, map_of('{3}));
      stripes_sent--;
      beat_queue = pending;
    end
    axil_write(8'h04, 32'h1, 4'h1);
    wait_idle();

    $display("[front] stripes in flight held to three");
    drain_held = 1'b1;
    begin
      int accepted_before;
      accepted_before = headers_accepted;
      for (int i = 0; i < 4; i++) begin
        send_stripe(4, 2, 1, 32'h0000_0050 + 32'(i), map_of('{i}));
      end
      repeat (1000) @(negedge core_clk);
      check(headers_accepted - accepted_before == 3, "three of four headers accepted while the drain is held");
      check(s_axis_tready === 1'b0, "s_axis_tready low ahead of the fourth header");
    end
    drain_held = 1'b0;
    wait_idle();
    check(in_flight_most == 3, $sformatf("at most three stripes in flight, %0d seen", in_flight_most));

    $display("[front] sequencer slower than the stream");
    slow_sequencer = 1'b1;
    for (int i = 0; i < 6; i++) begin
      send_stripe(1 + i % 3, 2, 3, 32'h0000_0040 + 32'(i), map_of('{i % 2}));
    end
    wait_idle(60000);
    slow_sequencer = 1'b0;

    $display("[front] DISCARD at acceptance, behind a header that ends its stripe");
    random_gaps = 1'b0;
    axil_write(8'h0C, 32'h4, 4'hF);
    axil_write(8'h10, 32'h7, 4'hF);
    send_stripe(4, 2, 1, 32'h0000_0070, 192'd0, 4);
    send_junk(1);
    expect_discard_irq("beat after a header with tlast");
    wait_idle();
    axil_write(8'h10, 32'h4, 4'hF);

    $display("[front] DISCARD at acceptance, behind a last beat that waits for a half");
    halves_held = 1'b1;
    send_stripe(1, 2, 3, 32'h0000_0071, map_of('{1}), 5);
    send_junk(1);
    expect_discard_irq("beat behind a held last beat");
    repeat (40) @(negedge core_clk);
    halves_held = 1'b0;
    wait_idle();
    axil_write(8'h10, 32'h4, 4'hF);
    axil_write(8'h0C, 32'h0, 4'hF);

    $display("[front] discarded stripe dropped while both halves are busy");
    halves_held = 1'b1;
    begin
      int accepted_before;
      accepted_before = beats_accepted;
      send_stripe(4, 4, 1, 32'h0000_0072, map_of('{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10}));
      send_stripe(4, 4, 1, 32'h0000_0073, map_of('{3, 150}), -1, 0, 1);
      repeat (60) @(negedge core_clk);
      check(beats_accepted - accepted_before == 12 + 5,
            $sformatf("flagged stripes taken while both halves are busy, %0d of 17 beats", beats_accepted - accepted_before));
    end
    halves_held = 1'b0;
    wait_idle();

    $display("[front] stripes ending in their first data beats");
    for (int cut = 4; cut <= 14; cut++) begin
      send_stripe(4, 2, 1, 32'h0000_0080 + 32'(cut), map_of('{2}), cut);
      send_stripe(4, 4, 1, 32'h0000_00A0 + 32'(cut), map_of('{16}), -1, 0, cut - 4);
      send_stripe(3, 2, 1, 32'h0000_00C0 + 32'(cut), 192'd0, -1, 0, cut - 4);
    end
    wait_idle();

    $display("[front] no wait at the port after the header");
    random_gaps = 1'b0;
    stall_edges = 0;
    stall_beats = 0;
    stall_watch = 1'b1;
    send_stripe(8, 8, 2, 32'h0000_00E0, map_of('{63}));
    wait_idle();
    check(stall_beats == 4 + 2 * 8 * 63 && stall_edges == 0,
          $sformatf("stripe of %0d beats taken with %0d edges of s_axis_tready low", stall_beats, stall_edges));
    $display("[front] %0d beats of the stripe taken, s_axis_tready low at %0d edges in between", stall_beats, stall_edges);

    $display("[front] core reset in the middle of a stripe");
    send_stripe(8, 3, 2, 32'h0000_00F0, map_of('{4, 17}));
    repeat (30) @(negedge core_clk);
    begin
      int reset_edges_before;
      int discards_before;
      reset_edges_before = reset_edges;
      discards_before = discards_timed;
      core_port_rst_lead = 1'b1;
      @(negedge core_clk);
      core_rst = 1'b1;
      repeat (4) @(negedge core_clk);
      core_rst = 1'b0;
      core_port_rst_lead = 1'b0;
      check(reset_edges - reset_edges_before == 4, $sformatf("core reset acts at %0d edges", reset_edges - reset_edges_before));
      repeat (400) @(negedge core_clk);
      check(beat_queue.size() == 0 && discards_timed - discards_before > 300,
            $sformatf("beats after the core reset discarded, %0d of them, %0d beats left", discards_timed - discards_before,
                      beat_queue.size()));
    end

    $display("[front] %0d stripes, %0d contexts, %0d tokens, %0d slices read back", stripes_sent, contexts_seen,
             tokens_seen, slices_checked);
    $display("[front] %0d control cycles with a response held, %0d STRIPES reads cleared s_axil_rdata before s_axil_rvalid rose",
             responses_held, stripes_early_clears);
    if (errors == 0) begin
      $display("PASS lrc_front_tb: %0d checks", checks);
    end else begin
      $error("FAIL lrc_front_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd400_000_000);
    $error("FAIL lrc_front_tb: timeout");
    $finish;
  end

endmodule
