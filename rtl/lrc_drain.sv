// Output buffer drain

module lrc_drain
  import lrc_pkg::*;
#(
  // The block gates these clocks; a unit tested alone, without kit cells, does not
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst = 1'b0,
  input  logic scan_en = 1'b0,

  input  logic res_valid,
  input  logic [3:0] res_index,
  input  logic [2:0] res_word,
  input  logic res_obuf,
  input  logic [63:0] res_data,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic [64:0] desc,
  output logic [1:0] obuf_free,
  output logic stripe_done,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

  output logic done_event,
  output logic flagged_event,
  output logic [15:0] stripes_count,
  output logic [15:0] flagged_count,
  output logic [31:0] last_status,
  output logic [31:0] last_tag,
  input  logic stripes_read
);

  localparam int QUEUE_DEPTH = 4;

  // The spill queue takes the eight words of a one-sector slice, so that a buffer can be
  // released at its last result even with m_axis stalled
  localparam int SPILL_DEPTH = 8;

  // Beats that may be issued and not yet taken: the spill queue and the output register
  localparam int CREDITS = SPILL_DEPTH + 1;

  // Descriptor queue
  logic [64:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [64:0] head;
  logic head_valid;
  logic head_status;
  logic head_buffer;
  logic [3:0] head_checks;

  assign head = queue[queue_head];
  assign head_valid = queue_count != 3'd0;
  assign head_status = head[64];
  assign head_buffer = head[4];
  assign head_checks = head[3:0];

  // Buffer state
  logic [1:0] busy;
  logic [1:0] filled;
  logic [1:0] released;
  logic [3:0] size [2];

  // One status beat at a time in the output stage, with a copy for the status registers
  logic status_waiting;
  logic [63:0] status_copy;

  // Readout
  logic [6:0] read_address;
  logic [6:0] read_left;
  logic [3:0] credit_count;
  logic [3:0] credit_room;
  logic credit_ok;
  logic read_issue;
  logic read_final;
  logic [1:0] release_now;
  logic status_issue;
  logic queue_push;
  logic queue_pop;

  // Read pipeline
  logic stage1_valid;
  logic stage1_buffer;
  logic stage2_valid;
  logic stage2_buffer;
  logic stage3_valid;
  logic [63:0] stage3_data;

  // Output buffer macros
  logic [1:0] sram_enable;
  logic [1:0] sram_write;
  logic [6:0] sram_address [2];
  logic [63:0] sram_data;
  logic [63:0] sram_read [2];

  // Spill queue ahead of the output register
  logic [64:0] spill [SPILL_DEPTH];
  logic [3:0] spill_head;
  logic [3:0] spill_tail;
  logic out_status;

  // Handshakes
  assign credit_ok = credit_count < 4'(CREDITS);
  assign credit_room = 4'(CREDITS) - credit_count;
  assign read_issue = head_valid & ~head_status & filled[head_buffer] & credit_ok;
  assign read_final = read_issue & (read_address == {head_checks - 4'd1, 3'b111});
  assign read_left = {head_checks, 3'b000} - read_address;
  assign status_issue = head_valid & head_status & ~stage1_valid & ~stage2_valid & ~stage3_valid & ~status_waiting & credit_ok;
  assign queue_push = desc_valid & desc_ready;
  assign queue_pop = read_final | status_issue;

  // Last result of a slice
  logic [1:0] write_hit;
  logic [1:0] write_last;
  logic [1:0] read_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_hit[b] = res_valid & (res_obuf == 1'(b));
      write_last[b] = write_hit[b] & (res_word == 3'd7) & (res_index == size[b] - 4'd1);
      read_hit[b] = read_issue & (head_buffer == 1'(b));
    end
  end

  // Release the buffer at the head once it is complete and the rest of its readout has credits,
  // so that those reads issue on the next cycles whatever m_axis_tready does. The next slice into
  // it writes its first result well after that.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      release_now[b] = head_valid & ~head_status & (head_buffer == 1'(b)) & ~released[b]
                     & (filled[b] | write_last[b]) & ({3'd0, credit_room} >= read_left);
    end
  end

  // Output stage
  logic out_pop;
  logic out_load;
  logic in_valid;
  logic [64:0] in_beat;
  logic spill_empty;
  logic spill_push;
  logic spill_pop;
  logic [2:0] queue_count_next;
  logic [1:0] busy_next;
  logic status_taken;
  logic status_flagged;
  logic done_hold;
  logic flagged_hold;
  logic stripes_read_seen;
  logic stripes_clear;

  assign out_pop = m_axis_tvalid & m_axis_tready;
  assign out_load = ~m_axis_tvalid | out_pop;
  assign in_valid = stage3_valid | status_issue;
  assign in_beat = stage3_valid ? {1'b0, stage3_data} : {1'b1, head[63:0]};

  // The pointers carry a wrap bit, so that equal pointers mean an empty queue
  assign spill_empty = spill_head == spill_tail;
  assign spill_pop = out_load & ~spill_empty;
  assign spill_push = in_valid & ~(out_load & spill_empty);

  // Prepare both outcomes of the output handshake, so that m_axis_tready only picks one
  logic [3:0] credit_count_taken;
  logic [3:0] credit_count_kept;
  logic credit_issue;

  assign credit_issue = read_issue | status_issue;
  assign credit_count_kept = credit_count + 4'(credit_issue);
  assign credit_count_taken = credit_count_kept - 4'd1;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);
  assign status_taken = out_pop & out_status;
  assign status_flagged = status_taken & (status_copy[7:0] != 8'd0);

  // A slice descriptor claims its buffer as soon as it is offered
  always_comb begin
    busy_next = busy & ~release_now;
    if (desc_valid & ~desc[64]) busy_next[desc[4]] = 1'b1;
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      desc_ready <= 1'b0;
      busy <= 2'b00;
      filled <= 2'b00;
      released <= 2'b00;
      obuf_free <= 2'b00;
      read_address <= 7'd0;
      credit_count <= 4'd0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      sram_enable <= 2'b00;
      sram_write <= 2'b00;
      spill_head <= 4'd0;
      spill_tail <= 4'd0;
      out_status <= 1'b0;
      // Let an event of a status beat already sent finish its second cycle
      done_event <= done_hold;
      flagged_event <= flagged_hold;
      status_waiting <= 1'b0;
      stripes_count <= 16'd0;
      flagged_count <= 16'd0;
      last_status <= 32'd0;
      last_tag <= 32'd0;
    end else begin
      // Descriptor queue
      if (queue_push) queue_tail <= queue_tail + 2'd1;
      if (queue_pop) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count_next;
      desc_ready <= queue_count_next < 3'(QUEUE_DEPTH);

      // Buffer state
      busy <= busy_next;
      obuf_free <= ~busy_next;
      for (int b = 0; b < 2; b++) begin
        if (write_last[b]) filled[b] <= 1'b1;
        else if (read_final & (head_buffer == 1'(b))) filled[b] <= 1'b0;
        if (read_final & (head_buffer == 1'(b))) released[b] <= 1'b0;
        else if (release_now[b]) released[b] <= 1'b1;
      end

      // Readout address and credits
      if (read_issue) read_address <= read_final ? 7'd0 : read_address + 7'd1;
      credit_count <= out_pop ? credit_count_taken : credit_count_kept;

      // Macro inputs
      sram_enable <= write_hit | read_hit;
      sram_write <= write_hit;

      // Read pipeline
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;

      // Spill queue and output register
      if (spill_push) spill_tail <= spill_tail + 4'd1;
      if (spill_pop) spill_head <= spill_head + 4'd1;
      if (out_load) out_status <= spill_empty ? in_beat[64] : spill[spill_head[2:0]][64];

      // Status registers, a cycle after the beat to keep m_axis_tready off their enables
      if (status_issue) status_waiting <= 1'b1;
      else if (done_hold) status_waiting <= 1'b0;
      done_event <= status_taken | done_hold;
      flagged_event <= status_flagged | flagged_hold;
      if (stripes_clear) begin
        stripes_count <= 16'(done_hold);
        flagged_count <= 16'(flagged_hold);
      end else begin
        if (done_hold && (stripes_count != 16'hFFFF)) stripes_count <= stripes_count + 16'd1;
        if (flagged_hold && (flagged_count != 16'hFFFF)) flagged_count <= flagged_count + 16'd1;
      end
      if (done_hold) begin
        last_status <= status_copy[31:0];
        last_tag <= status_copy[63:32];
      end
    end
  end

  // Drop the output valid from the first edge of a reset, an edge ahead of the rest of the drain,
  // so that no beat is offered at the edge at which the drain is cleared
  always_ff @(posedge clk) begin
    if (rst | port_rst) m_axis_tvalid <= 1'b0;
    else if (out_load) m_axis_tvalid <= spill_pop | in_valid;
  end

  // Clear the counters in the second core cycle of a STRIPES read request, the cycle that ends on
  // the control edge at which the register block samples them
  assign stripes_clear = stripes_read && stripes_read_seen;

  // Hold each event for two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      done_hold <= 1'b0;
      flagged_hold <= 1'b0;
      stripes_read_seen <= 1'b0;
    end else begin
      done_hold <= status_taken;
      flagged_hold <= status_flagged;
      stripes_read_seen <= stripes_read;
    end
  end

  // Clock the holding registers in the cycles that load any of them
  logic holding_load;
  logic holding_clk;

  assign holding_load = queue_push | (desc_valid & ~desc[64]) | in_valid | stage2_valid;

  if (CLOCK_GATES) begin : g_holding_gate
    lrc_clock_gate u_holding_gate (
      .clk(clk),
      .enable(holding_load),
      .scan_en(scan_en),
      .gated_clk(holding_clk)
    );
  end else begin : g_holding_clock
    assign holding_clk = clk;
  end

  // Holding registers
  always_ff @(posedge holding_clk) begin
    if (queue_push) queue[queue_tail] <= desc;
    if (desc_valid & ~desc[64]) size[desc[4]] <= desc[3:0];
    if (status_issue) status_copy <= head[63:0];
    if (stage2_valid) stage3_data <= stage2_buffer ? sram_read[1] : sram_read[0];

    // Write every beat at the tail, which moves only when the beat is kept
    if (in_valid) spill[spill_tail[2:0]] <= in_beat;
  end

  // Data registers
  always_ff @(posedge clk) begin
    // Select the address by the read, which never meets a write on one buffer
    for (int b = 0; b < 2; b++) begin
      if (write_hit[b] | read_hit[b]) sram_address[b] <= read_hit[b] ? read_address : {res_index, res_word};
    end
    sram_data <= res_data;
    stage1_buffer <= head_buffer;
    stage2_buffer <= stage1_buffer;
    if (out_load) m_axis_tdata <= spill_empty ? in_beat[63:0] : spill[spill_head[2:0]][63:0];
  end

  // Tell ingest that a stripe has left, a cycle after its status beat
  assign stripe_done = done_hold;

  assign m_axis_tlast = out_status;
  assign m_axis_tuser = out_status;

  // Output buffers, one slice each
  lrc_sram_128x64 #(
    .CLOCK_GATE(CLOCK_GATES)
  ) u_buffer0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_data),
    .read_data(sram_read[0])
  );

  lrc_sram_128x64 #(
    .CLOCK_GATE(CLOCK_GATES)
  ) u_buffer1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_data),
    .read_data(sram_read[1])
  );

  // A buffer is never written and read in one cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((write_hit & read_hit) == 2'b00)
        else $error("output buffer written and read in one cycle");
      assert (!(write_hit[0] & busy[0] & filled[0]) && !(write_hit[1] & busy[1] & filled[1]))
        else $error("result written into a filled output buffer");
      assert (!(write_hit[0] & released[0]) && !(write_hit[1] & released[1]))
        else $error("result written into a released output buffer before its readout ended");
    end
  end

endmodule
