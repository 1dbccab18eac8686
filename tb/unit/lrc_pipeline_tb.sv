// Sequencer and drain unit testbench

`timescale 1ps/1ps

module lrc_pipeline_tb #(
  parameter int LANES = 4
);
  import lrc_pkg::*;

  // Each word is read in one pass at four lanes and in two, low half first, at two lanes
  localparam int STEP_BITS = 16 * LANES;
  localparam int PASSES_PER_WORD = 4 / LANES;
  localparam int PASSES = 8 * PASSES_PER_WORD;
  localparam int TAG_BITS = (LANES == 2) ? 5 : 4;

  localparam int MAX_STRIPES = 64;
  localparam int MAX_SLICES = 256;
  localparam int MAX_BEATS = 16384;
  localparam int RESULT_LATENCY = 2;

  // Clock, reset and error count
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_rst = 1'b0;
  int cycle = 0;
  int errors = 0;
  int syndrome_latency = 4;

  always #345 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Stripes of the running phase
  typedef struct {
    int drives;
    int rows;
    int sectors;
    logic [191:0] erased;
    int erasures;
    int slices;
    int delivered;
    bit early;
    bit missing_last;
    bit header_length;
    logic [4:0] flags;
    logic [31:0] tag;
  } stripe_t;

  typedef struct {
    int stripe;
    int slice;
    bit half;
  } slice_t;

  stripe_t stripes [MAX_STRIPES];
  int stripe_count = 0;
  int phase_id = 0;
  int load_ordinal [MAX_STRIPES];
  logic [64:0] beats [MAX_BEATS];
  int beat_total = 0;

  // Processed slices, in the order their tokens are sent
  slice_t slice_list [MAX_SLICES];
  int slice_total = 0;
  int slice_start [MAX_SLICES];
  int slice_stall [MAX_SLICES];

  // Phase settings
  int write_mode = 0;
  int prepare_mode = 0;
  int ready_mode = 0;

  function automatic bit is_processed(input int i);
    return (stripes[i].flags == 5'd0) && (stripes[i].erasures != 0);
  endfunction

  function automatic bit is_discarded(input int i);
    return (stripes[i].flags[2:0] != 3'd0) || (stripes[i].erasures == 0);
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D049BB133111EB;
    return x ^ (x >> 32);
  endfunction

  function automatic logic [63:0] word_of(input int stripe, input int slice, input int sector, input int word);
    return mix({8'(phase_id), 16'(stripe), 16'(slice), 8'(sector), 8'(word), 8'h5A});
  endfunction

  function automatic logic [63:0] stale_of(input int stripe, input int slice, input int sector, input int word);
    return mix({8'(phase_id), 16'(stripe), 16'(slice), 8'(sector), 8'(word), 8'hC3});
  endfunction

  function automatic logic [63:0] signature_of(input int stripe, input int slice, input int word);
    logic [63:0] sum;
    sum = 64'd0;
    for (int j = 0; j < stripes[stripe].sectors; j++) begin
      if (!stripes[stripe].erased[j]) sum = sum ^ word_of(stripe, slice, j, word);
    end
    return sum;
  endfunction

  function automatic logic [63:0] result_of(input logic [63:0] signature, input int index);
    return mix(signature ^ (64'(index + 1) * 64'h9E3779B97F4A7C15));
  endfunction

  function automatic logic [7:0] code_of(input int i);
    return {2'b00, stripes[i].early | stripes[i].missing_last | stripes[i].header_length, stripes[i].flags};
  endfunction

  function automatic int pass_spacing(input int i);
    return (2 * stripes[i].erasures > stripes[i].sectors) ? 2 * stripes[i].erasures : stripes[i].sectors;
  endfunction

  // Device under test
  logic token_valid;
  logic token_ready;
  logic [3:0] token;
  logic [1:0] half_free;
  logic job_valid;
  logic job_ready;
  job_t job;
  logic rd_en;
  logic rd_half;
  logic [10:0] rd_addr;
  logic [63:0] rd_data;
  logic rd_valid;
  logic step_valid;
  logic step_first;
  logic step_last;
  logic [2:0] step_row;
  logic [STEP_BITS-1:0] step_data;
  logic step_swap;
  logic [3:0] step_checks;
  logic [TAG_BITS-1:0] step_tag;
  logic inv_load_go;
  logic inv_load_done;
  logic rec_idle;
  logic desc_valid;
  logic desc_ready;
  logic [64:0] desc;
  logic [1:0] obuf_free;
  logic res_valid;
  logic [3:0] res_index;
  logic [2:0] res_word;
  logic res_obuf;
  logic [63:0] res_data;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic done_event;
  logic flagged_event;
  logic [15:0] stripes_count;
  logic [15:0] flagged_count;
  logic [31:0] last_status;
  logic [31:0] last_tag;

  lrc_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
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

  lrc_drain u_drain (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_word(res_word),
    .res_obuf(res_obuf),
    .res_data(res_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc(desc),
    .obuf_free(obuf_free),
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
    .last_tag(last_tag)
  );

  // Ingest stand-in: writes slices into a free half, then sends their tokens
  logic [63:0] stripe_memory [2][1536];
  logic [3:0] token_fifo [$];
  bit token_owns [$];
  bit half_filled [2];
  int ingest_stripe;
  int ingest_slice;
  int ingest_state;
  int ingest_timer;
  bit ingest_half;
  int headers_seen;
  int header_cycle [MAX_STRIPES];

  function automatic int write_time(input int i);
    int survivors;
    survivors = stripes[i].sectors - stripes[i].erasures;
    if (survivors < 1) survivors = 1;
    case (write_mode)
      0: return 8 * survivors;
      1: return 1 + int'($urandom_range(0, 6));
      default: return 1 + int'($urandom_range(0, 16 * survivors));
    endcase
  endfunction

  task automatic write_slice(input int i, input int k, input bit half, input bit partial);
    for (int j = 0; j < stripes[i].sectors; j++) begin
      for (int w = 0; w < 8; w++) begin
        if (partial || stripes[i].erased[j]) stripe_memory[half][8*j + w] <= stale_of(i, k, j, w);
        else stripe_memory[half][8*j + w] <= word_of(i, k, j, w);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      token_fifo.delete();
      token_owns.delete();
      token_valid <= 1'b0;
      token <= 4'h0;
      half_filled[0] = 1'b0;
      half_filled[1] = 1'b0;
      ingest_stripe = 0;
      ingest_slice = 0;
      ingest_state = 0;
      ingest_timer = 0;
      ingest_half = 1'b0;
      headers_seen = 0;
      slice_total = 0;
    end else begin
      case (ingest_state)
        // Header
        0: begin
          if (ingest_stripe < stripe_count) begin
            ingest_slice = 0;
            ingest_timer = 4;
            ingest_state = 1;
          end
        end
        1: begin
          ingest_timer--;
          if (ingest_timer == 0) begin
            header_cycle[ingest_stripe] = cycle;
            headers_seen++;
            if (is_discarded(ingest_stripe)) begin
              token_fifo.push_back({1'b0, 1'b0, 1'b1, stripes[ingest_stripe].header_length});
              token_owns.push_back(1'b0);
              ingest_timer = 1 + int'($urandom_range(0, 3));
              ingest_state = 5;
            end else begin
              ingest_state = 2;
            end
          end
        end
        // Wait for a free half
        2: begin
          if (ingest_slice < stripes[ingest_stripe].delivered || stripes[ingest_stripe].early) begin
            if (!half_filled[ingest_half] && half_free[ingest_half]) begin
              half_filled[ingest_half] = 1'b1;
              write_slice(ingest_stripe, ingest_slice, ingest_half, ingest_slice >= stripes[ingest_stripe].delivered);
              ingest_timer = write_time(ingest_stripe);
              ingest_state = (ingest_slice < stripes[ingest_stripe].delivered) ? 3 : 4;
            end
          end else begin
            ingest_stripe++;
            ingest_state = 0;
          end
        end
        // Complete slice
        3: begin
          ingest_timer--;
          if (ingest_timer <= 0) begin
            automatic bit last = (ingest_slice == stripes[ingest_stripe].delivered - 1) && !stripes[ingest_stripe].early;
            token_fifo.push_back({ingest_half, 1'b1, last, last && stripes[ingest_stripe].missing_last});
            token_owns.push_back(1'b1);
            if (is_processed(ingest_stripe)) begin
              slice_list[slice_total].stripe = ingest_stripe;
              slice_list[slice_total].slice = ingest_slice;
              slice_list[slice_total].half = ingest_half;
              slice_total++;
            end
            ingest_half = !ingest_half;
            ingest_slice++;
            ingest_state = 2;
          end
        end
        // Partial slice ended by an early tlast
        4: begin
          ingest_timer--;
          if (ingest_timer <= 0) begin
            token_fifo.push_back({ingest_half, 1'b0, 1'b1, 1'b1});
            token_owns.push_back(1'b1);
            ingest_half = !ingest_half;
            ingest_stripe++;
            ingest_state = 0;
          end
        end
        // Discarded data beats
        5: begin
          ingest_timer--;
          if (ingest_timer <= 0) begin
            ingest_stripe++;
            ingest_state = 0;
          end
        end
        default: ingest_state = 0;
      endcase

      // Hand a half over at the token handshake, after this cycle's write decision
      if (token_valid && token_ready) begin
        if (token_owns[0]) half_filled[token[3]] = 1'b0;
        void'(token_fifo.pop_front());
        void'(token_owns.pop_front());
      end

      token_valid <= token_fifo.size() != 0;
      token <= (token_fifo.size() != 0) ? token_fifo[0] : 4'h0;
    end
  end

  // Stripe buffer stand-in: input register, macro, read register
  logic [1:0] read_pipe_valid;
  logic read_pipe_half;
  logic [10:0] read_pipe_address;
  logic [63:0] read_pipe_data;

  always @(posedge clk) begin
    if (rst) begin
      read_pipe_valid <= 2'b00;
      rd_valid <= 1'b0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[0], rd_en};
      rd_valid <= read_pipe_valid[1];
    end
    read_pipe_half <= rd_half;
    read_pipe_address <= rd_addr;
    read_pipe_data <= stripe_memory[read_pipe_half][read_pipe_address];
    rd_data <= read_pipe_data;
  end

  // Solver stand-in: offers jobs in order and loads each inverse on inv_load_go
  int solver_stripe;
  int solver_state;
  int solver_timer;
  int solver_ready_cycle;
  int solver_release;
  int loads_done;
  bit load_active;
  bit previous_busy;

  function automatic int prepare_time(input int i);
    if (!is_processed(i)) return 1 + int'($urandom_range(0, 4));
    case (prepare_mode)
      0: return stripes[i].sectors + 40 + 34 * stripes[i].erasures;
      1: return 1 + int'($urandom_range(0, 20));
      default: return 1 + int'($urandom_range(0, 600));
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      inv_load_done <= 1'b0;
      solver_stripe = 0;
      solver_state = 0;
      solver_timer = 0;
      solver_release = 0;
      loads_done = 0;
      load_active = 1'b0;
    end else begin
      inv_load_done <= 1'b0;
      if (inv_load_go && solver_state != 3) fail("inv_load_go while the solver is not waiting for it");

      case (solver_state)
        // Walk and elimination
        0: begin
          if (solver_stripe < headers_seen) begin
            solver_ready_cycle = (header_cycle[solver_stripe] > solver_release ? header_cycle[solver_stripe] : solver_release)
                               + prepare_time(solver_stripe);
            solver_state = 1;
          end
        end
        1: begin
          if (cycle >= solver_ready_cycle) begin
            job_valid <= 1'b1;
            job.tag <= stripes[solver_stripe].tag;
            job.slices <= 16'(stripes[solver_stripe].slices);
            job.drives <= 5'(stripes[solver_stripe].drives);
            job.rows <= 4'(stripes[solver_stripe].rows);
            job.sectors <= 8'(stripes[solver_stripe].sectors);
            job.erased <= stripes[solver_stripe].erased;
            job.erasures <= 8'(stripes[solver_stripe].erasures);
            job.flags <= {3'b000, stripes[solver_stripe].flags};
            solver_state = 2;
          end
        end
        // Offer
        2: begin
          if (job_valid && job_ready) begin
            job_valid <= 1'b0;
            if (is_processed(solver_stripe)) begin
              solver_state = 3;
            end else begin
              solver_stripe++;
              solver_release = cycle;
              solver_state = 0;
            end
          end
        end
        // Wait for the reconstruction array
        3: begin
          if (inv_load_go) begin
            solver_timer = 10;
            load_active = 1'b1;
            solver_state = 4;
          end
        end
        // Ten-cycle inverse load
        4: begin
          if (previous_busy) fail("inverse load while syndromes of the previous stripe are in flight");
          solver_timer--;
          if (solver_timer == 0) begin
            inv_load_done <= 1'b1;
            load_active = 1'b0;
            loads_done++;
            solver_stripe++;
            solver_release = cycle;
            solver_state = 0;
          end
        end
        default: solver_state = 0;
      endcase
    end
  end

  // Read order check
  int read_slice;
  int read_pass;
  int read_sector;

  always @(posedge clk) begin
    if (rst) begin
      read_slice = 0;
      read_pass = 0;
      read_sector = -1;
    end else if (rd_en) begin
      if (read_slice >= slice_total) begin
        fail("read with no slice outstanding");
      end else begin
        automatic slice_t s = slice_list[read_slice];
        automatic int sectors = stripes[s.stripe].sectors;
        automatic int word = read_pass / PASSES_PER_WORD;
        if (read_sector < 0) read_sector = sectors - 1;
        if (rd_half !== s.half || rd_addr !== 11'(8 * read_sector + word))
          fail($sformatf("read half %0d address %0d, expected half %0d address %0d", rd_half, rd_addr, s.half, 8 * read_sector + word));
        if (read_sector == 0) begin
          read_sector = -1;
          if (read_pass == PASSES - 1) begin
            read_pass = 0;
            read_slice++;
          end else begin
            read_pass++;
          end
        end else begin
          read_sector--;
        end
      end
    end
  end

  // Step check and syndrome array stand-in
  int step_slice;
  int step_pass;
  int step_sector;
  int pass_first_cycle;
  int previous_last_cycle;
  int previous_last_stripe;
  logic [STEP_BITS-1:0] step_signature;
  typedef struct {
    int due;
    logic [STEP_BITS-1:0] signature;
    logic [TAG_BITS-1:0] tag;
    int checks;
    int load;
  } capture_t;
  capture_t capture_queue [$];
  int send_remaining;
  int send_index;
  capture_t hold;
  logic syn_valid;
  logic syn_first;
  logic syn_last;
  logic [STEP_BITS-1:0] syn_signature;
  logic [TAG_BITS-1:0] syn_tag;
  int syn_load;

  always @(posedge clk) begin
    if (rst) begin
      step_slice = 0;
      step_pass = 0;
      step_sector = -1;
      previous_last_cycle = -1000000;
      previous_last_stripe = -1;
      capture_queue.delete();
      send_remaining = 0;
      send_index = 0;
      syn_valid <= 1'b0;
    end else begin
      if (step_valid) begin
        if (step_slice >= slice_total) begin
          fail("step with no slice outstanding");
        end else begin
          automatic slice_t s = slice_list[step_slice];
          automatic int i = s.stripe;
          automatic int sectors = stripes[i].sectors;
          automatic int row;
          automatic int step_word = step_pass / PASSES_PER_WORD;
          automatic int step_part = step_pass % PASSES_PER_WORD;
          automatic logic [STEP_BITS-1:0] data;
          if (step_sector < 0) step_sector = sectors - 1;
          row = step_sector / stripes[i].drives;
          data = stripes[i].erased[step_sector] ? '0 : STEP_BITS'(word_of(i, s.slice, step_sector, step_word) >> (STEP_BITS * step_part));
          if (step_first !== (step_sector == sectors - 1)) fail("step_first");
          if (step_last !== (step_sector == 0)) fail("step_last");
          if (step_row !== 3'(row)) fail($sformatf("step_row %0d, expected %0d at sector %0d", step_row, row, step_sector));
          if (step_swap !== (s.slice == 0 && step_pass == 0 && step_sector == sectors - 1)) fail("step_swap");
          if (step_checks !== 4'(stripes[i].erasures)) fail("step_checks");
          if (step_tag !== {1'(step_slice % 2), (TAG_BITS - 1)'(step_pass)}) fail($sformatf("step_tag %0h at slice %0d", step_tag, step_slice));
          if (step_data !== data) fail($sformatf("step_data at stripe %0d slice %0d sector %0d word %0d", i, s.slice, step_sector, step_word));

          // Pass timing
          if (step_first) begin
            pass_first_cycle = cycle;
            if (step_pass == 0) slice_start[step_slice] = cycle;
          end
          if (step_last) begin
            if (step_pass == 0) slice_stall[step_slice] = cycle - pass_first_cycle - (sectors - 1);
            if (previous_last_stripe == i && cycle - previous_last_cycle < pass_spacing(i))
              fail($sformatf("passes %0d cycles apart, at least %0d needed", cycle - previous_last_cycle, pass_spacing(i)));
            previous_last_cycle = cycle;
            previous_last_stripe = i;
          end

          // Accumulate and capture at the end of the pass
          step_signature = step_first ? step_data : step_signature ^ step_data;
          if (step_last) begin
            automatic capture_t c;
            c.due = cycle + syndrome_latency;
            c.signature = step_signature;
            c.tag = step_tag;
            c.checks = stripes[i].erasures;
            c.load = load_ordinal[i];
            capture_queue.push_back(c);
          end

          // Advance
          if (step_sector == 0) begin
            step_sector = -1;
            if (step_pass == PASSES - 1) begin
              step_pass = 0;
              step_slice++;
            end else begin
              step_pass++;
            end
          end else begin
            step_sector--;
          end
        end
      end

      // Hold register, then one syndrome a cycle
      if (capture_queue.size() != 0 && capture_queue[0].due <= cycle) begin
        if (send_remaining != 0) fail("syndrome hold overwritten before it was sent");
        hold = capture_queue.pop_front();
        send_remaining = hold.checks;
        send_index = 0;
      end
      syn_valid <= 1'b0;
      if (send_remaining != 0) begin
        syn_valid <= 1'b1;
        syn_first <= send_index == 0;
        syn_last <= send_remaining == 1;
        syn_signature <= hold.signature;
        syn_tag <= hold.tag;
        syn_load <= hold.load;
        send_index++;
        send_remaining--;
      end
    end
  end

  // Reconstruction array stand-in
  bit rec_train;
  bit rec_finish;
  int rec_finish_cycle;
  logic [STEP_BITS-1:0] rec_signature;
  logic [STEP_BITS-1:0] low_signature;
  logic [TAG_BITS-1:0] rec_tag;
  int rec_checks;
  int finish_checks;
  logic [63:0] finish_signature;
  logic [TAG_BITS-1:0] finish_tag;
  int result_remaining;
  int result_index;
  logic [63:0] result_signature;
  logic [TAG_BITS-1:0] result_tag;

  always @(posedge clk) begin
    if (rst) begin
      rec_train = 1'b0;
      rec_finish = 1'b0;
      result_remaining = 0;
      res_valid <= 1'b0;
      rec_idle <= 1'b1;
    end else begin
      // Result register, then one result a cycle
      if (rec_finish && cycle >= rec_finish_cycle) begin
        if (result_remaining != 0) fail("result register overwritten before it was sent");
        rec_finish = 1'b0;
        result_remaining = finish_checks;
        result_index = 0;
        result_signature = finish_signature;
        result_tag = finish_tag;
      end
      if (syn_valid) begin
        if (syn_first) begin
          if (loads_done != syn_load + 1)
            fail($sformatf("syndromes with inverse %0d loaded, expected inverse %0d", loads_done, syn_load + 1));
          rec_train = 1'b1;
          rec_checks = 0;
          rec_signature = syn_signature;
          rec_tag = syn_tag;
        end
        rec_checks++;
        // At two lanes the even pass of a word keeps its half and the odd pass sends the word
        if (syn_last) begin
          rec_train = 1'b0;
          if (LANES == 2 && !rec_tag[0]) begin
            low_signature = rec_signature;
          end else begin
            if (rec_finish) fail("reconstruction finish overlaps the next pass");
            rec_finish = 1'b1;
            rec_finish_cycle = cycle + RESULT_LATENCY;
            finish_checks = rec_checks;
            finish_signature = (LANES == 2) ? 64'({rec_signature, low_signature}) : 64'(rec_signature);
            finish_tag = rec_tag;
          end
        end
      end

      res_valid <= 1'b0;
      if (result_remaining != 0) begin
        res_valid <= 1'b1;
        res_index <= 4'(result_index);
        res_word <= result_tag[TAG_BITS-2 -: 3];
        res_obuf <= result_tag[TAG_BITS-1];
        res_data <= result_of(result_signature, result_index);
        result_index++;
        result_remaining--;
      end

      rec_idle <= !(rec_train || rec_finish || syn_valid);
    end
  end


  // Syndromes of an earlier load still on their way, or the array still working on them. The
  // first pass of the stripe being loaded may end during its own load, since its syndromes are
  // held to their inverse by the order check at the array.
  always_comb begin
    previous_busy = (send_remaining != 0 && hold.load < loads_done) || (syn_valid && syn_load < loads_done) || rec_train || rec_finish;
    foreach (capture_queue[k]) begin
      if (capture_queue[k].load < loads_done) previous_busy = 1'b1;
    end
  end

  // Stream out sink and status counters
  int sink_position;
  int expected_stripes;
  int expected_flagged;
  int counted_stripes;
  int counted_flagged;
  logic [31:0] expected_status;
  logic [31:0] expected_tag;
  logic [31:0] counted_status;
  logic [31:0] counted_tag;
  bit status_taken_1;
  bit status_taken_2;
  bit flagged_taken_1;
  bit flagged_taken_2;
  int stall_left;

  always @(posedge clk) begin
    if (rst) begin
      sink_position = 0;
      expected_stripes = 0;
      expected_flagged = 0;
      counted_stripes = 0;
      counted_flagged = 0;
      expected_status = 32'd0;
      expected_tag = 32'd0;
      counted_status = 32'd0;
      counted_tag = 32'd0;
      status_taken_1 = 1'b0;
      status_taken_2 = 1'b0;
      flagged_taken_1 = 1'b0;
      flagged_taken_2 = 1'b0;
      stall_left = 0;
      m_axis_tready <= 1'b0;
    end else begin
      automatic bit taken = m_axis_tvalid && m_axis_tready;
      automatic bit status = taken && m_axis_tuser;

      // Status registers, two cycles behind the beat
      if (stripes_count !== 16'(counted_stripes) || flagged_count !== 16'(counted_flagged)
          || last_status !== counted_status || last_tag !== counted_tag)
        fail("status counters");
      counted_stripes = expected_stripes;
      counted_flagged = expected_flagged;
      counted_status = expected_status;
      counted_tag = expected_tag;
      if (done_event !== (status_taken_1 || status_taken_2)) fail("done_event");
      if (flagged_event !== (flagged_taken_1 || flagged_taken_2)) fail("flagged_event");
      status_taken_2 = status_taken_1;
      status_taken_1 = status;
      flagged_taken_2 = flagged_taken_1;
      flagged_taken_1 = status && (m_axis_tdata[7:0] != 8'd0);

      if (taken) begin
        if (m_axis_tlast !== m_axis_tuser) fail("tlast differs from tuser");
        if (sink_position >= beat_total) begin
          fail("beat after the last expected one");
        end else begin
          if ({m_axis_tuser, m_axis_tdata} !== beats[sink_position])
            fail($sformatf("beat %0d: %0s %h, expected %0s %h", sink_position, m_axis_tuser ? "status" : "data", m_axis_tdata,
                           beats[sink_position][64] ? "status" : "data", beats[sink_position][63:0]));
          sink_position++;
        end
        if (status) begin
          expected_stripes++;
          expected_status = m_axis_tdata[31:0];
          expected_tag = m_axis_tdata[63:32];
          if (m_axis_tdata[7:0] != 8'd0) expected_flagged++;
        end
      end

      // Backpressure
      case (ready_mode)
        0: m_axis_tready <= 1'b1;
        1: m_axis_tready <= $urandom_range(0, 99) < 70;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            m_axis_tready <= 1'b0;
          end else begin
            m_axis_tready <= 1'b1;
            if ($urandom_range(0, 99) < 3) stall_left = int'($urandom_range(1, 200));
          end
        end
      endcase
    end
  end

  // Quiet outputs during reset, known control outputs in the cycles after it
  bit reset_seen;
  int since_reset;

  always @(posedge clk) begin
    if (rst && reset_seen) begin
      if (m_axis_tvalid !== 1'b0 || token_ready !== 1'b0 || job_ready !== 1'b0 || desc_valid !== 1'b0
          || rd_en !== 1'b0 || step_valid !== 1'b0 || inv_load_go !== 1'b0)
        fail("output active during reset");
    end
    if (!rst && since_reset < 8) begin
      if ($isunknown({token_ready, half_free, job_ready, rd_en, rd_half, rd_addr, step_valid, step_first, step_last,
                      step_row, step_swap, step_checks, step_tag, inv_load_go, desc_valid, desc[64], desc_ready,
                      obuf_free, m_axis_tvalid, m_axis_tlast, m_axis_tuser, done_event, flagged_event,
                      stripes_count, flagged_count, last_status, last_tag}))
        fail("control output unknown after reset");
    end
    reset_seen <= rst;
    since_reset <= rst ? 0 : since_reset + 1;
  end

  // No beat offered after an edge with port_rst
  bit port_rst_seen;

  always @(posedge clk) begin
    if (port_rst_seen && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high after an edge with port_rst");
    port_rst_seen <= port_rst;
  end

  // Longest run of beats on consecutive cycles
  int beat_run;
  int longest_run;

  always @(posedge clk) begin
    if (rst) begin
      beat_run = 0;
      longest_run = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      beat_run++;
      if (beat_run > longest_run) longest_run = beat_run;
    end else begin
      beat_run = 0;
    end
  end

  // Stripe builders
  function automatic logic [191:0] random_map(input int sectors, input int count);
    logic [191:0] map;
    int placed;
    map = 192'd0;
    placed = 0;
    while (placed < count) begin
      automatic int j = int'($urandom_range(0, sectors - 1));
      if (!map[j]) begin
        map[j] = 1'b1;
        placed++;
      end
    end
    return map;
  endfunction

  function automatic void add_stripe(input int drives, input int rows, input int erasures, input int slices);
    stripe_t s;
    s.drives = drives;
    s.rows = rows;
    s.sectors = drives * rows;
    s.erased = random_map(s.sectors, erasures);
    s.erasures = erasures;
    s.slices = slices;
    s.delivered = slices;
    s.early = 1'b0;
    s.missing_last = 1'b0;
    s.header_length = 1'b0;
    s.flags = 5'd0;
    s.tag = $urandom();
    stripes[stripe_count] = s;
    stripe_count++;
  endfunction

  function automatic void add_random_stripe();
    automatic int drives = int'($urandom_range(1, 24));
    automatic int rows = int'($urandom_range(1, 8));
    automatic int sectors = drives * rows;
    automatic int most = (sectors - 1 < 10) ? sectors - 1 : 10;
    automatic int kind = int'($urandom_range(0, 99));
    if (most < 1) begin
      drives = 2;
      rows = 1;
      most = 1;
    end
    add_stripe(drives, rows, int'($urandom_range(1, most)), int'($urandom_range(1, 3)));
    if (kind < 6) begin
      stripes[stripe_count - 1].flags = 5'(1 << $urandom_range(0, 4));
    end else if (kind < 9) begin
      stripes[stripe_count - 1].erased = 192'd0;
      stripes[stripe_count - 1].erasures = 0;
    end else if (kind < 14) begin
      stripes[stripe_count - 1].early = 1'b1;
      stripes[stripe_count - 1].delivered = int'($urandom_range(0, stripes[stripe_count - 1].slices - 1));
    end else if (kind < 17) begin
      stripes[stripe_count - 1].missing_last = 1'b1;
    end
  endfunction

  // Expected stream and inverse order of a phase
  function automatic void build_expected();
    automatic int loads = 0;
    beat_total = 0;
    for (int i = 0; i < stripe_count; i++) begin
      load_ordinal[i] = loads;
      if (is_processed(i)) begin
        loads++;
        for (int k = 0; k < stripes[i].delivered; k++) begin
          for (int index = 0; index < stripes[i].erasures; index++) begin
            for (int w = 0; w < 8; w++) begin
              beats[beat_total] = {1'b0, result_of(signature_of(i, k, w), index)};
              beat_total++;
            end
          end
        end
      end
      beats[beat_total] = {1'b1, stripes[i].tag, 16'(stripes[i].slices), 8'(stripes[i].erasures), code_of(i)};
      beat_total++;
    end
  endfunction

  // Phase control
  task automatic begin_phase(input string name, input int writes, input int prepares, input int readies);
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    phase_id++;
    stripe_count = 0;
    write_mode = writes;
    prepare_mode = prepares;
    ready_mode = readies;
    $display("phase %0d: %0s", phase_id, name);
  endtask

  task automatic run_phase(input int limit);
    automatic int start = cycle;
    automatic int quiet = 0;
    build_expected();
    @(negedge clk);
    rst = 1'b0;
    while (quiet < 40 && cycle - start < limit) begin
      @(negedge clk);
      if (sink_position == beat_total && ingest_stripe == stripe_count && solver_stripe == stripe_count
          && token_fifo.size() == 0 && !m_axis_tvalid) quiet++;
      else quiet = 0;
    end
    if (quiet < 40) fail($sformatf("phase %0d did not finish: %0d of %0d beats, ingest %0d, solver %0d of %0d stripes",
                                   phase_id, sink_position, beat_total, ingest_stripe, solver_stripe, stripe_count));
    if (read_slice != slice_total || step_slice != slice_total) fail("slices left unread");
    $display("  %0d stripes, %0d slices, %0d beats in %0d cycles", stripe_count, slice_total, beat_total, cycle - start);
  endtask

  // Cycles between slice starts over a range of slices
  task automatic report_slices(input string label, input int first, input int last, input int expected);
    automatic int low = 1 << 30;
    automatic int high = 0;
    automatic int stall = 0;
    for (int n = first; n <= last; n++) begin
      automatic int span = slice_start[n] - slice_start[n - 1];
      if (span < low) low = span;
      if (span > high) high = span;
    end
    for (int n = first - 1; n <= last; n++) stall += slice_stall[n];
    $display("  %0s: %0d to %0d cycles per slice, %0d stall cycles", label, low, high, stall);
    if (expected > 0 && (low != expected || high != expected)) fail($sformatf("%0s: expected %0d cycles per slice", label, expected));
  endtask

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > 2000000 * PASSES_PER_WORD) $fatal(1, "lrc_pipeline_tb: no end after %0d cycles (%0d errors)", cycle, errors);
  end

  initial begin
    void'($value$plusargs("syndrome_latency=%d", syndrome_latency));

    // Sustained 192-sector stripes
    begin_phase("24 x 8 stripes, e = 10, back to back", 0, 0, 0);
    for (int i = 0; i < 3; i++) add_stripe(24, 8, 10, 3);
    run_phase(40000 * PASSES_PER_WORD);
    report_slices("N = 192, e = 10", 1, slice_total - 1, 1536 * PASSES_PER_WORD);
    $display("  longest run of beats on consecutive cycles: %0d", longest_run);
    if (longest_run < 80) fail("drain below one beat a cycle");
    $display("FIGURE slice_cycles %0d", slice_start[slice_total - 1] - slice_start[slice_total - 2]);

    // One-slice 64-sector stripes, the solver at its full budget
    begin_phase("40 one-slice 8 x 8 stripes, e = 10", 0, 0, 0);
    for (int i = 0; i < 40; i++) add_stripe(8, 8, 10, 1);
    run_phase(40000 * PASSES_PER_WORD);
    report_slices("N = 64, e = 10", 1, slice_total - 1, 512 * PASSES_PER_WORD);

    // One stripe into an idle block
    begin_phase("one 8 x 8 stripe after reset", 0, 0, 0);
    add_stripe(8, 8, 10, 1);
    run_phase(5000 * PASSES_PER_WORD);
    $display("  first pass stall %0d cycles", slice_stall[0]);
    if (slice_stall[0] != 0) fail("stall on a 64-sector stripe from idle");

    // Small stripe behind a large one
    begin_phase("24 x 8 with e = 10, then 2 x 2 with e = 2", 1, 1, 0);
    add_stripe(24, 8, 10, 1);
    add_stripe(2, 2, 2, 2);
    add_stripe(24, 8, 10, 1);
    run_phase(20000 * PASSES_PER_WORD);
    $display("  2 x 2 stripe: starts %0d cycles after the 24 x 8 slice, first slice %0d cycles with a stall of %0d",
             slice_start[1] - slice_start[0], slice_start[2] - slice_start[1], slice_stall[1]);
    report_slices("2 x 2 second slice", 3, 3, 32 * PASSES_PER_WORD);

    // Passes spaced for 2e
    begin_phase("4 x 2 stripe with e = 5", 1, 1, 0);
    add_stripe(4, 2, 5, 3);
    add_stripe(4, 2, 5, 3);
    run_phase(5000 * PASSES_PER_WORD);
    report_slices("N = 8, e = 5", 2, 2, 80 * PASSES_PER_WORD);
    report_slices("N = 8, e = 5, second stripe", 5, 5, 80 * PASSES_PER_WORD);
    $display("  second stripe: first pass stall %0d cycles", slice_stall[3]);

    // Flags, lengths and empty stripes
    begin_phase("flagged, empty and short stripes", 2, 1, 1);
    add_stripe(6, 4, 3, 2);
    add_stripe(6, 4, 12, 2);
    stripes[stripe_count - 1].flags = 5'b00001;
    add_stripe(5, 5, 0, 1);
    add_stripe(6, 4, 4, 2);
    stripes[stripe_count - 1].flags = 5'b10000;
    add_stripe(8, 3, 2, 3);
    stripes[stripe_count - 1].early = 1'b1;
    stripes[stripe_count - 1].delivered = 1;
    add_stripe(8, 3, 2, 2);
    stripes[stripe_count - 1].early = 1'b1;
    stripes[stripe_count - 1].delivered = 0;
    add_stripe(3, 8, 5, 2);
    stripes[stripe_count - 1].missing_last = 1'b1;
    add_stripe(6, 4, 3, 1);
    stripes[stripe_count - 1].flags = 5'b01000;
    add_stripe(4, 4, 2, 1);
    stripes[stripe_count - 1].flags = 5'b00100;
    stripes[stripe_count - 1].header_length = 1'b1;
    add_stripe(12, 2, 7, 1);
    run_phase(20000 * PASSES_PER_WORD);

    // Random stripes under backpressure
    for (int round = 0; round < 3; round++) begin
      begin_phase($sformatf("random stripes, round %0d", round), 2, 2, 1 + round % 2);
      for (int i = 0; i < 30; i++) add_random_stripe();
      run_phase(400000 * PASSES_PER_WORD);
    end

    // Reset in mid-traffic, then a clean phase
    begin_phase("reset in mid-traffic", 1, 1, 1);
    for (int i = 0; i < 10; i++) add_random_stripe();
    build_expected();
    @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < 100000 && sink_position < beat_total / 3; n++) @(negedge clk);
    repeat (int'($urandom_range(0, 60))) @(negedge clk);
    $display("  reset at cycle %0d with %0d of %0d beats out", cycle, sink_position, beat_total);
    begin_phase("after the reset", 1, 1, 2);
    for (int i = 0; i < 8; i++) add_random_stripe();
    run_phase(200000 * PASSES_PER_WORD);

    // Port reset an edge ahead of the reset, while a beat is offered
    begin_phase("port reset in mid-traffic", 1, 1, 0);
    for (int i = 0; i < 10; i++) add_random_stripe();
    build_expected();
    @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < 100000 && sink_position < beat_total / 3; n++) @(negedge clk);
    while (!m_axis_tvalid) @(negedge clk);
    port_rst = 1'b1;
    $display("  port reset at cycle %0d with %0d of %0d beats out", cycle, sink_position, beat_total);
    begin_phase("after the port reset", 1, 1, 2);
    port_rst = 1'b0;
    for (int i = 0; i < 8; i++) add_random_stripe();
    run_phase(200000 * PASSES_PER_WORD);

    // Later slices of the smallest stripes, which hold each output buffer for longer than a slice
    begin_phase("2 x 1 and 4 x 1 stripes of eight slices", 0, 1, 0);
    add_stripe(2, 1, 1, 8);
    add_stripe(4, 1, 2, 8);
    run_phase(20000 * PASSES_PER_WORD);
    report_slices("2 x 1, e = 1, later slices", 2, 7, 16 * PASSES_PER_WORD);
    report_slices("4 x 1, e = 2, later slices", 10, 15, 32 * PASSES_PER_WORD);

    if (errors == 0) begin
      $display("lrc_pipeline_tb: 1 passed, 0 failed");
      $finish;
    end else begin
      $display("lrc_pipeline_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "lrc_pipeline_tb failed");
    end
  end

endmodule
