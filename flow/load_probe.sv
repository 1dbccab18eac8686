// Register load counts on a bench run

module lrc_load_count #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint loads = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) loads <= loads + 1;
  end

  final $display("LOAD %s %0d of %0d cycles", NAME, loads, cycles);

endmodule

module lrc_ingest_loads (
  input logic clk,
  input logic held_keep,
  input logic ctx_capture,
  input logic [4:0] state_q,
  input logic beat_count_valid_q,
  input logic main_free,
  input logic ready_q
);

  // State bits: HUNT 0, HEADER 1, CHECK 2, DATA 3, DROP 4
  lrc_load_count #("always") u_always (clk, 1'b1);
  lrc_load_count #("ingest.held") u_held (clk, !held_keep);
  lrc_load_count #("ingest.context") u_context (clk, ctx_capture | state_q[1] | state_q[2] | beat_count_valid_q | check_pending_q);
  lrc_load_count #("ingest.main") u_main (clk, main_free);
  lrc_load_count #("ingest.skid") u_skid (clk, ready_q);
  lrc_load_count #("ingest.write_data") u_write (clk, state_q[3]);

endmodule

module lrc_matrix_builder_loads (
  input logic clk,
  input logic [3:0] state,
  input logic ctx_valid,
  input logic solve_done,
  input logic row_valid,
  input logic take_local,
  input logic mat_wr_en,
  input logic scanning
);

  // States: IDLE 0, SETUP 1, SELECT 2, FINALIZE 3, WALK 4, SOLVE 7
  logic context_load;
  logic slots_load;
  logic chunk_load;

  assign context_load = (state == 4'd0 && ctx_valid) || state == 4'd3 || (state == 4'd7 && solve_done);
  assign slots_load = (state == 4'd0 && ctx_valid) || (state == 4'd2 && row_valid && take_local) || state == 4'd3
                    || mat_wr_en;
  assign chunk_load = state == 4'd1 || state == 4'd3 || (state == 4'd2 && scanning) || state == 4'd4;

  lrc_load_count #("matrix_builder.context") u_context (clk, context_load);
  lrc_load_count #("matrix_builder.slots") u_slots (clk, slots_load);
  lrc_load_count #("matrix_builder.chunk") u_chunk (clk, chunk_load);
  lrc_load_count #("matrix_builder.build") u_build (clk, context_load | slots_load | chunk_load | state == 4'd1
                                                          | state == 4'd2);

endmodule

module lrc_elimination_loads (
  input logic clk,
  input logic [2:0] state,
  input logic walk_load,
  input logic walk_step,
  input logic walk_insert,
  input logic rotating,
  input logic invert_start,
  input logic [10:1] phase
);

  // States: IDLE 0, SCALE_LOAD 2, SCALE 3
  lrc_load_count #("elimination.rows") u_rows (clk, walk_load | walk_step | state == 3'd2 | state == 3'd3 | rotating);
  lrc_load_count #("elimination.inverter") u_inverter (clk, invert_start | (|phase));
  lrc_load_count #("elimination.solve") u_solve (clk, walk_load | walk_step | walk_insert | state != 3'd0
                                                     | invert_start | (|phase));

endmodule

module lrc_sequencer_loads (
  input logic clk,
  input logic job_valid,
  input logic job_ready,
  input logic issue,
  input logic desc_valid
);

  lrc_load_count #("sequencer.job") u_job (clk, job_valid & job_ready);
  lrc_load_count #("sequencer.issue") u_issue (clk, issue);
  lrc_load_count #("sequencer.outbox") u_outbox (clk, !desc_valid);

endmodule

module lrc_drain_loads (
  input logic clk,
  input logic queue_push,
  input logic in_valid,
  input logic stage2_valid,
  input logic done_hold,
  input logic desc_valid,
  input logic [64:0] desc,
  input logic out_load
);

  lrc_load_count #("drain.holding") u_holding (clk, queue_push | (desc_valid & !desc[64]) | in_valid | stage2_valid);
  lrc_load_count #("drain.status") u_status (clk, done_hold);
  lrc_load_count #("drain.output") u_output (clk, out_load);

endmodule

module lrc_array_loads (
  input logic clk,
  input logic mat_wr_en,
  input logic scope_wr_en
);

  lrc_load_count #("syndrome_array.matrix_used") u_matrix (clk, mat_wr_en | scope_wr_en);

endmodule

module lrc_reconstruction_loads (
  input logic clk,
  input logic inv_wr_en,
  input logic syn_valid
);

  lrc_load_count #("reconstruction_array.inverse_used") u_inverse (clk, inv_wr_en);
  lrc_load_count #("reconstruction_array.operands_used") u_operands (clk, syn_valid);

endmodule

bind lrc_ingest lrc_ingest_loads u_loads (.clk, .held_keep, .ctx_capture, .state_q, .beat_count_valid_q, .main_free,
                                           .ready_q);
bind lrc_matrix_builder lrc_matrix_builder_loads u_loads (.clk, .state, .ctx_valid, .solve_done, .row_valid,
                                                           .take_local, .mat_wr_en, .scanning);
bind lrc_elimination lrc_elimination_loads u_loads (.clk, .state, .walk_load, .walk_step, .walk_insert, .rotating,
                                                     .invert_start, .phase(u_inverter.phase));
bind lrc_sequencer lrc_sequencer_loads u_loads (.clk, .job_valid, .job_ready, .issue, .desc_valid);
bind lrc_drain lrc_drain_loads u_loads (.clk, .queue_push, .in_valid, .stage2_valid, .done_hold, .desc_valid, .desc,
                                         .out_load);
bind lrc_syndrome_array lrc_array_loads u_loads (.clk, .mat_wr_en, .scope_wr_en);
bind lrc_reconstruction_array lrc_reconstruction_loads u_loads (.clk, .inv_wr_en, .syn_valid);
