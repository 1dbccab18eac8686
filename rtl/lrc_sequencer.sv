// Word pass sequencer

module lrc_sequencer
  import lrc_pkg::*;
#(
  parameter int LANES = 4,
  // Passes per slice: eight words, each in one pass at four lanes or two at two lanes
  localparam int PASS_BITS = (LANES == 2) ? 4 : 3
) (
  input  logic clk,
  input  logic rst,

  input  logic token_valid,
  output logic token_ready,
  input  logic [3:0] token,
  output logic [1:0] half_free,

  input  logic job_valid,
  output logic job_ready,
  input  job_t job,

  output logic rd_en,
  output logic rd_half,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_data,
  input  logic rd_valid,

  output logic step_valid,
  output logic step_first,
  output logic step_last,
  output logic [2:0] step_row,
  output logic [16*LANES-1:0] step_data,
  output logic step_swap,
  output logic [3:0] step_checks,
  output logic [PASS_BITS:0] step_tag,

  output logic inv_load_go,
  input  logic inv_load_done,
  input  logic rec_idle,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [64:0] desc,
  input  logic [1:0] obuf_free
);

  // Cycles from a final read to the first syndrome of its pass at the reconstruction array, and
  // from inv_load_go to inv_load_done
  localparam int SYNDROME_DELAY = 10;
  localparam int LOAD_DELAY = 12;

  // Cycles after a go in which the final read of a stripe's first pass is held. Its first syndrome
  // then comes three cycles after inv_load_done at the earliest.
  localparam logic [2:0] LOAD_LEAD = 3'(LOAD_DELAY + 3 - SYNDROME_DELAY);
  localparam logic [PASS_BITS-1:0] LAST_PASS = '1;

  typedef struct packed {
    logic first;
    logic last;
    logic swap;
    logic [2:0] row;
    logic [PASS_BITS:0] tag;
    logic [3:0] checks;
  } step_control_t;

  // Token slot
  logic slot_valid;
  logic slot_half;
  logic slot_data;
  logic slot_last;
  logic slot_length;

  // Stripe context
  logic [31:0] stripe_tag;
  logic [15:0] stripe_slices;
  logic [191:0] stripe_erased;
  logic [7:0] stripe_erasures;
  logic [5:0] stripe_flags;
  logic stripe_open;
  logic stripe_skip;
  logic stripe_length;
  logic status_pending;
  logic [7:0] last_sector;
  logic single_sector;
  logic [4:0] last_drive;
  logic [2:0] last_row;
  logic [4:0] pass_pad;
  logic [3:0] checks;

  // Read cursor
  logic cursor_active;
  logic cursor_half;
  logic cursor_obuf;
  logic cursor_first_slice;
  logic cursor_pass_start;
  logic [7:0] cursor_sector;
  logic cursor_pass_end;
  logic [PASS_BITS-1:0] cursor_pass;
  logic [4:0] cursor_drive;
  logic [2:0] cursor_row;
  logic [4:0] pad_count;

  // Inverse load
  logic go_owed;
  logic load_busy;
  logic [2:0] load_lead;
  logic window_pending;
  logic [4:0] window_count;
  logic [4:0] window_last;

  // Output buffer of the next slice
  logic obuf_next;

  // Descriptor outbox
  logic desc_status;
  logic [63:0] desc_payload;

  assign desc = {desc_status, desc_payload};

  // Read stage and step delay line
  step_control_t issue_control;
  logic [15:0] issue_mask_group;
  logic [2:0] line_valid;
  step_control_t line_control [3];
  logic [2:0] line_mask;

  // Handshakes
  logic token_take;
  logic job_take;
  logic job_skip;
  logic outbox_empty;

  assign token_take = token_valid & token_ready;
  assign job_take = job_valid & job_ready;
  assign job_skip = (|job.flags[4:0]) | (job.erasures == 8'd0);
  assign outbox_empty = ~desc_valid;

  // Cursor issue
  logic inverse_wait;
  logic issue;
  logic pass_end;
  logic slice_end;
  logic cursor_free;

  assign inverse_wait = cursor_first_slice & (cursor_pass == '0) & cursor_pass_end & (go_owed | (load_lead != 3'd0));
  assign issue = cursor_active & (pad_count == 5'd0) & ~inverse_wait;
  assign pass_end = cursor_pass_end;
  assign slice_end = issue & pass_end & (cursor_pass == LAST_PASS);
  assign cursor_free = ~cursor_active | slice_end;

  // Slice starts and token consumption
  logic obuf_ok;
  logic stripe_start;
  logic slice_start;
  logic token_drop;
  logic status_push;

  assign obuf_ok = obuf_free[obuf_next];
  assign stripe_start = job_take & ~job_skip & slot_data;
  assign slice_start = stripe_open & ~stripe_skip & slot_valid & slot_data & cursor_free & obuf_ok & outbox_empty;
  assign token_drop = stripe_open & slot_valid & (stripe_skip | ~slot_data);
  assign status_push = status_pending & outbox_empty;

  // Status beat of the open stripe
  logic [7:0] status_code;
  logic [63:0] status_word;

  assign status_code = {2'b00, stripe_flags[5] | stripe_length, stripe_flags[4:0]};
  assign status_word = {stripe_tag, stripe_slices, stripe_erasures, status_code};

  // Pass spacing of the offered job
  logic [5:0] job_span;
  logic [4:0] job_pad;

  assign job_span = {job.erasures[4:0], 1'b0};
  assign job_pad = (job.sectors < 8'd32) && (job_span > {1'b0, job.sectors[4:0]}) ? 5'(job_span - {1'b0, job.sectors[4:0]}) : 5'd0;

  // Select sixteen map bits at the cursor
  function automatic logic [15:0] map_group(input logic [191:0] map, input logic [3:0] group);
    map_group = 16'h0000;
    for (int g = 0; g < 12; g++) begin
      if (group == 4'(g)) map_group = map[16*g +: 16];
    end
  endfunction

  // Next state, first as it would be without a job taken
  logic slot_valid_stay;
  logic stripe_open_stay;
  logic status_pending_stay;
  logic desc_valid_stay;
  logic cursor_active_stay;
  logic [7:0] cursor_sector_stay;
  logic [PASS_BITS-1:0] cursor_pass_stay;
  logic [4:0] pad_count_stay;
  logic go_owed_stay;
  logic obuf_next_stay;
  logic slot_valid_next;
  logic slot_data_next;
  logic slot_half_next;
  logic stripe_open_next;
  logic status_pending_next;
  logic desc_valid_next;
  logic cursor_active_next;
  logic cursor_half_next;
  logic [7:0] cursor_sector_next;
  logic [PASS_BITS-1:0] cursor_pass_next;
  logic [4:0] pad_count_next;
  logic go_owed_next;
  logic load_busy_next;
  logic obuf_next_next;
  logic rd_en_next;
  logic rd_half_next;
  logic cursor_final_next;
  logic go_fire;
  logic window_done;
  logic job_ready_next;
  logic [1:0] hold_next;

  // Let the go fire a cycle after the last syndrome of the final pass reaches the reconstruction
  // array, so that inv_load_go follows once that syndrome is accumulated
  assign window_done = ~window_pending | (window_count == window_last);
  assign go_fire = go_owed & window_done;

  always_comb begin
    // Token slot
    slot_valid_stay = token_take | (slot_valid & ~(slice_start | token_drop));
    slot_data_next = token_take ? token[2] : slot_data;
    slot_half_next = token_take ? token[3] : slot_half;

    // Stripe progress
    stripe_open_stay = stripe_open & ~((slice_start | token_drop) & slot_last);
    status_pending_stay = (status_pending & ~status_push) | ((slice_start | token_drop) & slot_last);

    // Descriptor outbox
    desc_valid_stay = (desc_valid & ~desc_ready) | slice_start | status_push;

    // Cursor
    cursor_active_stay = cursor_active;
    cursor_sector_stay = cursor_sector;
    cursor_pass_stay = cursor_pass;
    pad_count_stay = pad_count;
    if (issue) begin
      if (pass_end) begin
        cursor_sector_stay = last_sector;
        pad_count_stay = pass_pad;
        if (cursor_pass == LAST_PASS) cursor_active_stay = 1'b0;
        else cursor_pass_stay = cursor_pass + 1'b1;
      end else begin
        cursor_sector_stay = cursor_sector - 8'd1;
      end
    end else if (pad_count != 5'd0) begin
      pad_count_stay = pad_count - 5'd1;
    end
    if (slice_start) begin
      cursor_active_stay = 1'b1;
      cursor_sector_stay = last_sector;
      cursor_pass_stay = '0;
    end

    // Inverse load and output buffers
    go_owed_stay = go_owed & ~go_fire;
    load_busy_next = (load_busy | go_fire) & ~inv_load_done;
    obuf_next_stay = obuf_next ^ slice_start;

    // Offer the next job only where its first slice could start in the same cycle. With no token
    // left in the open stripe and no status pending, no slice start, token drop or status push
    // can happen, so only the cursor's own progress counts.
    cursor_final_next = issue ? (pass_end ? (cursor_pass == LAST_PASS - 1'b1) & single_sector & (pass_pad == 5'd0)
                                          : (cursor_pass == LAST_PASS) & (cursor_sector == 8'd1))
                              : (cursor_pass == LAST_PASS) & cursor_pass_end & (pad_count[4:1] == 4'd0);
    job_ready_next = ~job_take & ~stripe_open & ~status_pending & ~(desc_valid & ~desc_ready)
                   & (~cursor_active | slice_end | cursor_final_next) & (token_take | slot_valid)
                   & (~slot_data_next | obuf_free[obuf_next]) & ~go_owed_stay & ~load_busy_next;

    // Read stage
    rd_en_next = issue;
    rd_half_next = issue ? cursor_half : rd_half;

    // Hold a half from its token to the cycle after its last read. A stripe start moves the
    // slot's half into the cursor, so the hold is the same as without it.
    for (int h = 0; h < 2; h++) begin
      hold_next[h] = (slot_valid_stay & slot_data_next & (slot_half_next == 1'(h)))
                   | (cursor_active_stay & ((slice_start ? slot_half : cursor_half) == 1'(h)))
                   | (rd_en_next & (rd_half_next == 1'(h)));
    end

    // Apply a job taken
    slot_valid_next = slot_valid_stay & ~stripe_start;
    stripe_open_next = job_take ? (~stripe_start | ~slot_last) : stripe_open_stay;
    status_pending_next = job_take ? (stripe_start & slot_last) : status_pending_stay;
    desc_valid_next = desc_valid_stay | stripe_start;
    go_owed_next = go_owed_stay | (job_take & ~job_skip);
    obuf_next_next = obuf_next_stay ^ stripe_start;
    cursor_active_next = cursor_active_stay | stripe_start;

    // Cursor fields load on any job taken, since only a stripe start makes them active
    cursor_half_next = (job_take | slice_start) ? slot_half : cursor_half;
    cursor_sector_next = job_take ? job.sectors - 8'd1 : cursor_sector_stay;
    cursor_pass_next = job_take ? '0 : cursor_pass_stay;
    pad_count_next = job_take ? 5'd0 : pad_count_stay;
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      token_ready <= 1'b0;
      job_ready <= 1'b0;
      half_free <= 2'b11;
      stripe_open <= 1'b0;
      stripe_skip <= 1'b0;
      stripe_length <= 1'b0;
      status_pending <= 1'b0;
      desc_valid <= 1'b0;
      desc_status <= 1'b0;
      cursor_active <= 1'b0;
      cursor_half <= 1'b0;
      cursor_obuf <= 1'b0;
      cursor_first_slice <= 1'b0;
      cursor_pass_start <= 1'b0;
      cursor_sector <= 8'd0;
      cursor_pass_end <= 1'b0;
      cursor_pass <= '0;
      cursor_drive <= 5'd0;
      cursor_row <= 3'd0;
      pad_count <= 5'd0;
      go_owed <= 1'b0;
      load_busy <= 1'b0;
      load_lead <= 3'd0;
      inv_load_go <= 1'b0;
      window_pending <= 1'b0;
      window_count <= 5'd0;
      window_last <= 5'd0;
      obuf_next <= 1'b0;
      rd_en <= 1'b0;
      rd_half <= 1'b0;
      rd_addr <= 11'd0;
      issue_control <= '0;
      line_valid <= 3'b000;
      line_control[0] <= '0;
      line_control[1] <= '0;
      line_control[2] <= '0;
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_row <= 3'd0;
      step_swap <= 1'b0;
      step_checks <= 4'd0;
      step_tag <= '0;
    end else begin
      // Token slot
      slot_valid <= slot_valid_next;
      token_ready <= ~slot_valid_next;

      // Stripe progress
      stripe_open <= stripe_open_next;
      status_pending <= status_pending_next;
      if (job_take) begin
        stripe_skip <= job_skip;
        stripe_length <= stripe_start & slot_length;
      end else if (slice_start | token_drop) begin
        stripe_length <= stripe_length | slot_length;
      end

      // Descriptor outbox
      desc_valid <= desc_valid_next;
      if (outbox_empty) desc_status <= status_push;

      // Cursor
      cursor_active <= cursor_active_next;
      cursor_half <= cursor_half_next;
      cursor_sector <= cursor_sector_next;
      if (job_take) cursor_pass_end <= job.sectors == 8'd1;
      else if (slice_start | (issue & pass_end)) cursor_pass_end <= single_sector;
      else if (issue) cursor_pass_end <= cursor_sector == 8'd1;
      cursor_pass <= cursor_pass_next;
      pad_count <= pad_count_next;
      if (job_take | slice_start) begin
        cursor_obuf <= obuf_next;
        cursor_first_slice <= job_take;
        cursor_pass_start <= 1'b1;
        cursor_drive <= job_take ? job.drives - 5'd1 : last_drive;
        cursor_row <= job_take ? 3'(job.rows - 4'd1) : last_row;
      end else if (issue) begin
        cursor_pass_start <= pass_end;
        if (pass_end | (cursor_drive == 5'd0)) cursor_drive <= last_drive;
        else cursor_drive <= cursor_drive - 5'd1;
        if (pass_end) cursor_row <= last_row;
        else if (cursor_drive == 5'd0) cursor_row <= cursor_row - 3'd1;
      end

      // Inverse load window
      go_owed <= go_owed_next;
      load_busy <= load_busy_next;
      inv_load_go <= go_fire;
      if (go_fire) load_lead <= LOAD_LEAD;
      else if (load_lead != 3'd0) load_lead <= load_lead - 3'd1;

      // Count the cycles after the final read of a slice, up to its last syndrome
      if (slice_end) begin
        window_pending <= 1'b1;
        window_count <= 5'd1;
        window_last <= 5'(SYNDROME_DELAY) + {1'b0, checks};
      end else if (window_pending) begin
        window_count <= window_count + 5'd1;
        if (window_done) window_pending <= 1'b0;
      end

      // Output buffers
      obuf_next <= obuf_next_next;

      // Offer for the next job
      job_ready <= job_ready_next;
      half_free <= ~hold_next;

      // Read stage
      rd_en <= rd_en_next;
      rd_half <= rd_half_next;
      if (issue) begin
        rd_addr <= {cursor_sector, cursor_pass[PASS_BITS-1 -: 3]};
        issue_control.first <= cursor_pass_start;
        issue_control.last <= pass_end;
        issue_control.swap <= cursor_first_slice & cursor_pass_start & (cursor_pass == '0);
        issue_control.row <= cursor_row;
        issue_control.tag <= {cursor_obuf, cursor_pass};
        issue_control.checks <= checks;
      end

      // Step delay line
      line_valid <= {line_valid[1:0], rd_en};
      line_control[0] <= issue_control;
      line_control[1] <= line_control[0];
      line_control[2] <= line_control[1];
      step_valid <= rd_valid;
      step_first <= line_control[2].first;
      step_last <= line_control[2].last;
      step_swap <= line_control[2].swap;
      step_row <= line_control[2].row;
      step_tag <= line_control[2].tag;
      step_checks <= line_control[2].checks;
    end
  end

  // Token and stripe data
  always_ff @(posedge clk) begin
    if (token_take) begin
      slot_half <= token[3];
      slot_data <= token[2];
      slot_last <= token[1];
      slot_length <= token[0];
    end

    if (job_take) begin
      stripe_tag <= job.tag;
      stripe_slices <= job.slices;
      stripe_erased <= job.erased;
      stripe_erasures <= job.erasures;
      stripe_flags <= job.flags[5:0];
      last_sector <= job.sectors - 8'd1;
      single_sector <= job.sectors == 8'd1;
      last_drive <= job.drives - 5'd1;
      last_row <= 3'(job.rows - 4'd1);
      pass_pad <= job_pad;
      checks <= job.erasures[3:0];
    end

    // Load the outbox whenever it is empty, since desc_valid tells whether it holds a descriptor
    if (outbox_empty) begin
      desc_payload <= status_push ? status_word : {59'd0, obuf_next, job_take ? job.erasures[3:0] : checks};
    end
  end

  // Select the half of the word that the pass takes, at two lanes
  logic [16*LANES-1:0] step_word;

  if (LANES == 2) begin : g_half_select
    assign step_word = line_control[2].tag[0] ? rd_data[63:32] : rd_data[31:0];
  end else begin : g_full_word
    assign step_word = rd_data;
  end

  // Erased sector mask, in two steps behind the cursor
  always_ff @(posedge clk) begin
    if (issue) issue_mask_group <= map_group(stripe_erased, cursor_sector[7:4]);
    line_mask <= {line_mask[1:0], issue_mask_group[rd_addr[6:3]]};
    step_data <= line_mask[2] ? '0 : step_word;
  end

  // Read data must line up with the delay line
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (rd_valid == line_valid[2])
        else $error("stripe buffer read latency differs from the step delay line");
      assert (!job_take || slot_valid)
        else $error("job accepted without a token in the slot");
    end
  end

endmodule
