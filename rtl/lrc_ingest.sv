// Stream-in ingest

module lrc_ingest
  import lrc_pkg::*;
#(
  // The block gates these clocks; a unit tested alone, without kit cells, does not
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst = 1'b0,
  input  logic scan_en = 1'b0,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,

  input  logic config_valid,
  input  logic [1:0] locals,
  input  logic [3:0] globals,
  input  logic [2:0][15:0] local_base,
  input  logic [9:0][15:0] global_base,

  output logic ctx_valid,
  input  logic ctx_ready,
  output context_t ctx,

  output logic buf_wr_en,
  output logic buf_wr_half,
  output logic [10:0] buf_wr_addr,
  output logic [63:0] buf_wr_data,

  output logic token_valid,
  input  logic token_ready,
  output logic [3:0] token,
  input  logic [1:0] half_free,
  input  logic stripe_done,

  output logic discard_event
);

  // One-hot states
  localparam int HUNT = 0;
  localparam int HEADER = 1;
  localparam int CHECK = 2;
  localparam int DATA = 3;
  localparam int DROP = 4;

  localparam int TOKEN_DEPTH = 4;

  // Stripes from header acceptance to their status beat: filling, summing and draining
  localparam logic [1:0] STRIPES_MAX = 2'd3;

  // Token fields
  localparam int TOKEN_HALF = 3;
  localparam int TOKEN_DATA = 2;
  localparam int TOKEN_LAST = 1;
  localparam int TOKEN_LENGTH = 0;

  logic [4:0] state_q;
  logic [4:0] state_next;

  // Input skid register
  logic main_valid_q;
  logic [63:0] main_data_q;
  logic main_last_q;
  logic main_user_q;
  logic skid_valid_q;
  logic [63:0] skid_data_q;
  logic skid_last_q;
  logic skid_user_q;
  logic ready_q;
  logic main_ok_q;
  logic skid_ok_q;
  logic header_start;
  logic header_wait_q;
  logic header_hold;
  logic input_open_next;
  logic stripe_done_q;
  logic [1:0] stripes_q;
  logic [1:0] stripes_next;
  logic entry_hold;
  logic accept;
  logic main_free;
  logic hunt_take;
  logic header_take;
  logic header_end;
  logic data_start;
  logic data_take;
  logic drop_take;
  logic take;

  // Settings held for the header waiting inside the block
  logic input_open_q;
  logic header_arrived_q;
  logic config_valid_q;
  logic held_valid_q;
  logic held_waiting_q;
  logic held_valid_next;
  logic held_keep;
  logic held_ready;
  logic held_release;
  logic [1:0] held_locals_q;
  logic [3:0] held_globals_q;
  logic [2:0][15:0] held_local_base_q;
  logic [9:0][15:0] held_global_base_q;

  // Header and context
  context_t ctx_q;
  logic ctx_valid_q;
  logic ctx_capture;
  logic [1:0] header_beat_q;
  logic header_truncated_q;
  logic [8:0] sectors_full_q;
  logic context_load;
  logic context_clk;

  // Erasure count and header checks
  logic [7:0][3:0] group_count_q;
  logic group_valid_q;
  logic [6:0] beat_count_q;
  logic beat_count_valid_q;
  logic [23:0] byte_over_q;
  logic map_flag_q;
  logic flag_erasures;
  logic flag_geometry;
  logic [7:0] header_flags;
  logic [7:0] flags_q;
  logic [1:0] check_age_q;
  logic flags_ready;
  logic check_pending_q;
  logic check_done;
  logic decide;
  logic stripe_discarded;

  // Map walk
  logic [207:0] erased_padded;
  logic [3:0] first_zero;
  logic [3:0] first_survivor_q;
  logic [4:0] walk_base;
  logic [23:0] select_q;
  logic [7:0] mask_q;
  logic [4:0] select_base_q;
  logic [23:0] walk_window;
  logic [23:0] window_q;
  logic [4:0] window_base_q;
  logic [4:0] zero_offset;
  logic zero_found;
  logic [4:0] offset_q;
  logic found_q;
  logic [4:0] offset_base_q;
  logic [8:0] next_index;
  logic [7:0] next_j_q;
  logic next_none_q;
  logic [1:0] walk_age_q;
  logic [7:0] walk_j_q;
  logic walk_restart;
  logic next_ready;

  // Data placement
  logic [7:0] j_q;
  logic [2:0] w_q;
  logic [7:0] first_j_q;
  logic [15:0] slices_left_q;
  logic [15:0] slices_less_q;
  logic last_slice_q;
  logic write_half_q;
  logic load_j;
  logic [7:0] j_next;
  logic sector_end;
  logic slice_end;
  logic slice_done;
  logic write_ok;
  logic buf_wr_en_q;
  logic buf_wr_half_q;
  logic [10:0] buf_wr_addr_q;
  logic [63:0] buf_wr_data_q;

  // Token queue
  logic [TOKEN_DEPTH-1:0] entry_valid_q;
  logic [TOKEN_DEPTH-1:0][3:0] entry_token_q;
  logic [TOKEN_DEPTH-1:0] shifted_valid;
  logic [TOKEN_DEPTH-1:0][3:0] shifted_token;
  logic token_space;
  logic token_pop;
  logic token_push;
  logic [3:0] token_in;
  logic token_push_q;
  logic [3:0] token_in_q;
  logic [1:0] blocked_half_q;
  logic [1:0] popped_half_q;

  // Discard indication
  logic discard_now;
  logic discard_pulse_q;
  logic discard_event_q;

  // Count the ones of a byte
  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(bits[i]);
    end
    return count;
  endfunction

  // Accept beats into the skid register
  assign accept = s_axis_tvalid && ready_q;
  assign main_free = !main_valid_q || take;

  // Close the input behind a header beat that arrives while CONFIG_VALID is 0, until it is set
  assign header_start = accept && !input_open_q && s_axis_tuser;
  assign header_hold = !config_valid && (header_start || header_wait_q);

  // Count the stripes in flight, and hold tready low between stripes while the count is full.
  // The next header then waits until a stripe context and an output buffer will be free for it.
  assign input_open_next = accept ? (!s_axis_tlast && (input_open_q || s_axis_tuser)) : input_open_q;
  assign stripes_next = stripes_q + 2'(header_start) - 2'(stripe_done_q);
  assign entry_hold = !input_open_next && (stripes_next == STRIPES_MAX);

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_done_q <= 1'b0;
      stripes_q <= 2'd0;
    end else begin
      stripe_done_q <= stripe_done;
      stripes_q <= stripes_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
      header_wait_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q || accept;
        skid_valid_q <= 1'b0;
        ready_q <= !header_hold && !entry_hold;
      end else begin
        skid_valid_q <= skid_valid_q || accept;
        ready_q <= !(skid_valid_q || accept) && !header_hold && !entry_hold;
      end
      header_wait_q <= header_hold;
    end
    if (main_free) begin
      main_data_q <= skid_valid_q ? skid_data_q : s_axis_tdata;
      main_last_q <= skid_valid_q ? skid_last_q : s_axis_tlast;
      main_user_q <= skid_valid_q ? skid_user_q : s_axis_tuser;
    end
    if (ready_q) begin
      skid_data_q <= s_axis_tdata;
      skid_last_q <= s_axis_tlast;
      skid_user_q <= s_axis_tuser;
    end

    // Lower tready from the first edge at which the reset acts. The port reset starts a cycle
    // ahead of rst, so that no beat is accepted at the edge that clears the skid register.
    if (port_rst) begin
      ready_q <= 1'b0;
    end
  end

  // Note for each held beat whether CONFIG_VALID has been 1 since it arrived. A header cut
  // short in its first beat holds no settings, so this alone tells whether it was accepted.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_ok_q <= skid_valid_q ? (skid_ok_q || config_valid) : config_valid;
    end else begin
      main_ok_q <= main_ok_q || config_valid;
    end
    if (ready_q) begin
      skid_ok_q <= config_valid;
    end else begin
      skid_ok_q <= skid_ok_q || config_valid;
    end
  end

  assign s_axis_tready = ready_q;

  // Follow the framing at the input, to know which accepted beat starts a header
  always_ff @(posedge clk) begin
    if (rst) begin
      input_open_q <= 1'b0;
      header_arrived_q <= 1'b0;
    end else begin
      input_open_q <= input_open_next;
      header_arrived_q <= accept && !input_open_q && s_axis_tuser && !s_axis_tlast;
    end
    config_valid_q <= config_valid;
  end

  // Hold the settings in force when a header beat arrives with CONFIG_VALID set, or when
  // CONFIG_VALID is next set. The header may then wait for the previous context, and later
  // writes must not reach it. A header cut short in its first beat rebuilds nothing and
  // holds none, so at most one header inside the block holds them.
  assign held_ready = held_valid_q || (header_arrived_q && config_valid_q);
  assign held_release = hunt_take && main_user_q && !main_last_q;
  assign held_keep = held_ready || (held_waiting_q && config_valid_q);
  assign held_valid_next = held_keep && !held_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid_q <= 1'b0;
      held_waiting_q <= 1'b0;
    end else begin
      held_valid_q <= held_valid_next;
      held_waiting_q <= !held_valid_next && !held_release
                     && (held_waiting_q || (header_arrived_q && !config_valid_q));
    end
    if (!held_keep) begin
      held_locals_q <= locals;
      held_globals_q <= globals;
      held_local_base_q <= local_base;
      held_global_base_q <= global_base;
    end
  end

  // Decide whether the beat at the head is taken
  assign write_ok = half_free[write_half_q] && !blocked_half_q[write_half_q];
  assign ctx_capture = state_q[HUNT] && main_valid_q && main_user_q && !ctx_valid_q;

  assign hunt_take = state_q[HUNT] && main_valid_q
                  && (!main_user_q || (!ctx_valid_q && (main_last_q ? main_ok_q : held_ready)));
  assign header_take = state_q[HEADER] && main_valid_q;

  // Hold a sector end and a last beat while the header check is pending, so that no token
  // goes out before the stripe is known to be kept
  assign data_take = state_q[DATA] && main_valid_q && token_space && write_ok && (w_q != 3'd7 || next_ready)
                  && !(check_pending_q && (main_last_q || w_q == 3'd7));
  assign drop_take = state_q[DROP] && main_valid_q;
  assign take = hunt_take || header_take || data_take || drop_take;

  // Note the last header beat, and a whole header without tlast
  assign header_end = (hunt_take && main_user_q && main_last_q)
                   || (header_take && (main_last_q || header_beat_q == 2'd3));
  assign data_start = header_take && !main_last_q && (header_beat_q == 2'd3);

  // Flag a beat that arrives outside a stripe without tuser when it is accepted
  assign discard_now = accept && !input_open_q && !s_axis_tuser;

  // Check the header
  assign flag_erasures = ctx_q.erasures > 8'd10;
  assign flag_geometry = (ctx_q.drives == 5'd0) || (ctx_q.drives > 5'd24)
                      || (ctx_q.rows == 4'd0) || (ctx_q.rows > 4'd8)
                      || (ctx_q.slices == 16'd0)
                      || ({1'b0, ctx_q.erasures} == sectors_full_q);

  always_comb begin
    header_flags = '0;
    header_flags[FLAG_ERASURES] = flag_erasures;
    header_flags[FLAG_MAP] = map_flag_q;
    header_flags[FLAG_GEOMETRY] = flag_geometry;
  end

  // Register the flags
  always_ff @(posedge clk) begin
    flags_q <= header_flags;
  end

  // Count the cycles from the last header beat until flags_q is complete, three cycles after it
  always_ff @(posedge clk) begin
    if (rst) begin
      check_age_q <= 2'd3;
    end else if (header_end) begin
      check_age_q <= 2'd0;
    end else if (check_age_q != 2'd3) begin
      check_age_q <= check_age_q + 2'd1;
    end
  end

  assign flags_ready = (check_age_q == 2'd3);

  // A header that ends its stripe is decided in CHECK. A whole header moves on to DATA at once,
  // and its check completes there.
  assign decide = state_q[CHECK] && flags_ready && token_space;
  assign check_done = check_pending_q && flags_ready && token_space;
  assign stripe_discarded = (flags_q != 8'd0) || (ctx_q.erasures == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending_q <= 1'b0;
    end else if (data_start) begin
      check_pending_q <= 1'b1;
    end else if (check_done) begin
      check_pending_q <= 1'b0;
    end
  end

  // Walk through the current sector and slice
  assign sector_end = (w_q == 3'd7);
  assign slice_end = sector_end && next_none_q;
  assign slice_done = data_take && slice_end;

  // Sequence the stripe
  always_comb begin
    state_next = state_q;
    load_j = 1'b0;
    j_next = next_j_q;
    token_push = 1'b0;
    token_in = {write_half_q, 3'b000};

    // Wait for a header
    if (hunt_take && main_user_q) begin
      state_next = '0;
      state_next[main_last_q ? CHECK : HEADER] = 1'b1;
    end

    // Take the map, and place data from the first surviving sector on
    if (header_take && main_last_q) begin
      state_next = '0;
      state_next[CHECK] = 1'b1;
    end
    if (data_start) begin
      load_j = 1'b1;
      j_next = 8'(first_survivor_q);
      state_next = '0;
      state_next[DATA] = 1'b1;
    end

    // End a stripe whose header is its last beat. A header cut short, or a whole one that
    // asks for data, gets flag LENGTH.
    if (decide) begin
      token_push = 1'b1;
      token_in[TOKEN_LAST] = 1'b1;
      token_in[TOKEN_LENGTH] = header_truncated_q || !stripe_discarded;
      state_next = '0;
      state_next[HUNT] = 1'b1;
    end

    // Place the data
    if (data_take) begin
      if (main_last_q) begin
        token_push = 1'b1;
        token_in[TOKEN_DATA] = slice_end;
        token_in[TOKEN_LAST] = 1'b1;
        token_in[TOKEN_LENGTH] = !(slice_end && last_slice_q);
        state_next = '0;
        state_next[HUNT] = 1'b1;
      end else if (slice_end) begin
        token_push = 1'b1;
        token_in[TOKEN_DATA] = 1'b1;
        token_in[TOKEN_LAST] = last_slice_q;
        token_in[TOKEN_LENGTH] = last_slice_q;
        load_j = !last_slice_q;
        j_next = first_j_q;
        if (last_slice_q) begin
          state_next = '0;
          state_next[DROP] = 1'b1;
        end
      end else if (sector_end) begin
        load_j = 1'b1;
        j_next = next_j_q;
      end
    end

    // Drop the data of a stripe that the check discards
    if (check_done && stripe_discarded) begin
      token_push = 1'b1;
      token_in[TOKEN_LAST] = 1'b1;
      state_next = '0;
      state_next[DROP] = 1'b1;
    end

    // Drop beats up to the end of the stripe
    if (drop_take && main_last_q) begin
      state_next = '0;
      state_next[HUNT] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= 5'b00001;
    end else begin
      state_q <= state_next;
    end
  end

  // Clock the context in the cycles that can load it
  assign context_load = ctx_capture || state_q[HEADER] || state_q[CHECK] || beat_count_valid_q || check_pending_q;

  if (CLOCK_GATES) begin : g_context_gate
    lrc_clock_gate u_context_gate (
      .clk(clk),
      .enable(context_load),
      .scan_en(scan_en),
      .gated_clk(context_clk)
    );
  end else begin : g_context_clock
    assign context_clk = clk;
  end

  // Capture the header and the context
  always_ff @(posedge context_clk) begin
    if (ctx_capture) begin
      ctx_q.tag <= main_data_q[63:32];
      ctx_q.slices <= main_data_q[31:16];
      ctx_q.rows <= main_data_q[11:8];
      ctx_q.drives <= main_data_q[4:0];
      ctx_q.locals <= held_locals_q;
      ctx_q.globals <= (held_globals_q > 4'd10) ? 4'd10 : held_globals_q;
      ctx_q.local_base <= held_local_base_q;
      ctx_q.global_base <= held_global_base_q;
      ctx_q.erasures <= '0;
      ctx_q.flags <= '0;
      header_truncated_q <= main_last_q;
      header_beat_q <= 2'd1;
    end
    if (header_take) begin
      case (header_beat_q)
        2'd1: ctx_q.erased[63:0] <= main_data_q;
        2'd2: ctx_q.erased[127:64] <= main_data_q;
        default: ctx_q.erased[191:128] <= main_data_q;
      endcase
      header_beat_q <= header_beat_q + 2'd1;
      header_truncated_q <= main_last_q && (header_beat_q != 2'd3);
    end
    if (state_q[HEADER] || state_q[CHECK]) begin
      sectors_full_q <= 9'(ctx_q.drives) * 9'(ctx_q.rows);
      ctx_q.sectors <= 8'(9'(ctx_q.drives) * 9'(ctx_q.rows));
    end
    if (beat_count_valid_q) begin
      ctx_q.erasures <= ctx_q.erasures + 8'(beat_count_q);
    end
    // A header cut short is not checked and rebuilds nothing
    if (decide || check_done) begin
      if (header_truncated_q) begin
        ctx_q.erasures <= '0;
        ctx_q.erased <= '0;
        ctx_q.flags <= '0;
      end else begin
        ctx_q.flags <= flags_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_valid_q <= 1'b0;
    end else if (decide || check_done) begin
      ctx_valid_q <= 1'b1;
    end else if (ctx_ready) begin
      ctx_valid_q <= 1'b0;
    end
  end

  assign ctx_valid = ctx_valid_q;
  assign ctx = ctx_q;

  // Count erasures per map beat in two stages
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_q <= 1'b0;
      beat_count_valid_q <= 1'b0;
    end else begin
      group_valid_q <= header_take;
      beat_count_valid_q <= group_valid_q;
    end
    for (int g = 0; g < 8; g++) begin
      group_count_q[g] <= popcount8(main_data_q[8*g +: 8]);
    end
    beat_count_q <= 7'(group_count_q[0]) + 7'(group_count_q[1]) + 7'(group_count_q[2]) + 7'(group_count_q[3])
                  + 7'(group_count_q[4]) + 7'(group_count_q[5]) + 7'(group_count_q[6]) + 7'(group_count_q[7]);
  end

  // Find erasure bits at or above N, byte by byte
  always_ff @(posedge clk) begin
    for (int b = 0; b < 24; b++) begin
      logic [7:0] above;
      for (int i = 0; i < 8; i++) begin
        above[i] = (9'(8*b + i) >= sectors_full_q);
      end
      byte_over_q[b] <= |(ctx_q.erased[8*b +: 8] & above);
    end
    map_flag_q <= |byte_over_q;
  end

  // Find the first surviving sector in map beat 1. With ten erasures or fewer it lies among
  // sectors 0 to 10, and a stripe with none there, or none below N, is flagged.
  always_comb begin
    first_zero = '0;
    for (int i = 10; i >= 0; i--) begin
      if (!main_data_q[i]) begin
        first_zero = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && header_beat_q == 2'd1) begin
      first_survivor_q <= first_zero;
    end
  end

  // Decode the window position
  assign walk_base = j_q[7:3];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 24; b++) begin
      select_q[b] <= (walk_base == 5'(b));
    end
    for (int i = 0; i < 8; i++) begin
      mask_q[i] <= (3'(i) <= j_q[2:0]);
    end
    select_base_q <= walk_base;
  end

  // Look for the next surviving sector in a 24-sector window
  assign erased_padded = {16'hFFFF, ctx_q.erased};

  always_comb begin
    walk_window = '0;
    for (int b = 0; b < 24; b++) begin
      walk_window = walk_window | (erased_padded[8*b +: 24] & {24{select_q[b]}});
    end
    walk_window[7:0] = walk_window[7:0] | mask_q;
  end

  always_comb begin
    zero_found = 1'b0;
    zero_offset = '0;
    for (int i = 23; i >= 0; i--) begin
      if (!window_q[i]) begin
        zero_found = 1'b1;
        zero_offset = 5'(i);
      end
    end
  end

  assign next_index = {1'b0, offset_base_q, 3'b000} + 9'(offset_q);

  always_ff @(posedge clk) begin
    window_q <= walk_window;
    window_base_q <= select_base_q;
    offset_q <= zero_offset;
    found_q <= zero_found;
    offset_base_q <= window_base_q;
    next_j_q <= next_index[7:0];
    next_none_q <= !found_q || (next_index >= {1'b0, ctx_q.sectors});
  end

  // Count the walk's pipeline stages after each change of its input. The map is complete at
  // the last header beat, so the walk starts again in the cycle after it, even where j_q keeps
  // its value.
  assign walk_restart = (j_q != walk_j_q) || (check_age_q == 2'd0);
  assign next_ready = (walk_age_q == 2'd3) && !walk_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_j_q <= '0;
    end else begin
      walk_j_q <= j_q;
    end
    if (rst) begin
      walk_age_q <= '0;
    end else if (walk_restart) begin
      walk_age_q <= '0;
    end else if (walk_age_q != 2'd3) begin
      walk_age_q <= walk_age_q + 2'd1;
    end
  end

  // Place the words of each surviving sector
  always_ff @(posedge clk) begin
    if (rst) begin
      write_half_q <= 1'b0;
    end else if (slice_done) begin
      write_half_q <= !write_half_q;
    end
    if (rst) begin
      j_q <= '0;
      w_q <= '0;
    end else if (load_j) begin
      j_q <= j_next;
      w_q <= '0;
    end else if (data_take) begin
      w_q <= w_q + 3'd1;
    end
    if (data_start) begin
      first_j_q <= 8'(first_survivor_q);
      slices_left_q <= ctx_q.slices;
      last_slice_q <= (ctx_q.slices == 16'd1);
    end else if (slice_done) begin
      slices_left_q <= slices_less_q;
      last_slice_q <= (slices_less_q == 16'd1);
    end
    // Count down ahead, slices are at least eight beats apart
    slices_less_q <= slices_left_q - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_wr_en_q <= 1'b0;
    end else begin
      buf_wr_en_q <= data_take;
    end
    if (state_q[DATA]) begin
      buf_wr_half_q <= write_half_q;
      buf_wr_addr_q <= {j_q, w_q};
      buf_wr_data_q <= main_data_q;
    end
  end

  assign buf_wr_en = buf_wr_en_q;
  assign buf_wr_half = buf_wr_half_q;
  assign buf_wr_addr = buf_wr_addr_q;
  assign buf_wr_data = buf_wr_data_q;

  // Stage each token for a cycle before it joins the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      token_push_q <= 1'b0;
    end else begin
      token_push_q <= token_push;
    end
    token_in_q <= token_in;
  end

  // Queue the slice tokens, head in entry 0, with room kept for a staged token
  assign token_pop = entry_valid_q[0] && token_ready;
  assign token_space = !entry_valid_q[TOKEN_DEPTH-2];

  always_comb begin
    for (int i = 0; i < TOKEN_DEPTH; i++) begin
      if (token_pop) begin
        shifted_valid[i] = (i < TOKEN_DEPTH - 1) ? entry_valid_q[(i + 1) % TOKEN_DEPTH] : 1'b0;
        shifted_token[i] = entry_token_q[(i + 1) % TOKEN_DEPTH];
      end else begin
        shifted_valid[i] = entry_valid_q[i];
        shifted_token[i] = entry_token_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TOKEN_DEPTH; i++) begin
      logic free_slot;
      free_slot = !shifted_valid[i] && ((i == 0) || shifted_valid[(i + TOKEN_DEPTH - 1) % TOKEN_DEPTH]);
      if (rst) begin
        entry_valid_q[i] <= 1'b0;
      end else begin
        entry_valid_q[i] <= shifted_valid[i] || (token_push_q && free_slot);
      end
      entry_token_q[i] <= (token_push_q && free_slot) ? token_in_q : shifted_token[i];
    end
  end

  // Block a half from its data token until one cycle after the token leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      blocked_half_q <= '0;
      popped_half_q <= '0;
    end else begin
      popped_half_q <= '0;
      if (token_pop && entry_token_q[0][TOKEN_DATA]) begin
        popped_half_q[entry_token_q[0][TOKEN_HALF]] <= 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        if (token_push_q && token_in_q[TOKEN_DATA] && (token_in_q[TOKEN_HALF] == h[0])) begin
          blocked_half_q[h] <= 1'b1;
        end else if (popped_half_q[h]) begin
          blocked_half_q[h] <= 1'b0;
        end
      end
    end
  end

  assign token_valid = entry_valid_q[0];
  assign token = entry_token_q[0];

  // Stretch each discard over two cycles for the control clock
  // A core reset lets a discard already under way finish its second cycle, so that the
  // control domain still sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_pulse_q <= 1'b0;
      discard_event_q <= discard_pulse_q;
    end else begin
      discard_pulse_q <= discard_now;
      discard_event_q <= discard_now || discard_pulse_q;
    end
  end

  assign discard_event = discard_event_q;

endmodule
