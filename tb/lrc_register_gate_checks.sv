// Register clock gate checks

module lrc_register_gate_check #(
  parameter int ROWS = 1,
  // Row names, comma separated, for the final report
  parameter string NAMES = ""
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic active,
  input logic [ROWS-1:0] loads,
  input logic gated_clk
);

  localparam int MESSAGE_LIMIT = 10;

  int edges = 0;
  bit expect_known = 1'b0;
  logic expect_reset;
  logic expect_shift;
  logic [ROWS-1:0] expect_loads;
  logic needed;

  longint cycles = 0;
  longint checked = 0;
  longint reset_cycles = 0;
  longint shift_cycles = 0;
  longint unknown_cycles = 0;
  longint active_cycles = 0;
  longint missing = 0;
  longint extra = 0;
  longint row_cycles [ROWS];
  longint row_alone [ROWS];
  string line;
  string name;
  int row;

  initial begin
    foreach (row_cycles[row]) begin
      row_cycles[row] = 0;
      row_alone[row] = 0;
    end
  end

  // Count the gated clock's rising edges, an edge from X included
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) edges++;
  end

  // Sample in the middle of each cycle. The edges counted since the last sample belong to the
  // rising edge just past, and the load conditions sampled then are those of the cycle it ended.
  always @(negedge clk) begin
    if (expect_known) begin
      cycles++;
      needed = |expect_loads;
      if ($isunknown(expect_reset)) begin
        unknown_cycles++;
      end else if (expect_reset) begin
        reset_cycles++;
      end else if (expect_shift === 1'b1) begin
        shift_cycles++;
        if (edges == 0) begin
          missing++;
          if (missing <= MESSAGE_LIMIT)
            $error("Register gate checks: %m: no gated clock edge in cycle %0d, in shift", cycles);
        end
      end else if ($isunknown(expect_shift) || $isunknown(needed)) begin
        unknown_cycles++;
      end else if (needed) begin
        checked++;
        for (int k = 0; k < ROWS; k++) begin
          if (expect_loads[k] === 1'b1) begin
            row_cycles[k]++;
            if ($countones(expect_loads) == 1) row_alone[k]++;
          end
        end
        if (edges == 0) begin
          missing++;
          if (missing <= MESSAGE_LIMIT)
            $error("Register gate checks: %m: no gated clock edge in cycle %0d, loads %b", cycles, expect_loads);
        end
      end
      if (edges > 1) begin
        extra++;
        if (extra <= MESSAGE_LIMIT)
          $error("Register gate checks: %m: %0d gated clock edges in cycle %0d", edges, cycles);
      end
    end

    edges = 0;
    expect_reset = rst;
    expect_shift = scan_en;
    expect_loads = loads;
    expect_known = 1'b1;
    if (rst === 1'b0 && active === 1'b1) active_cycles++;
  end

  // Report the loading cycles checked, per gate and per row, and fail an active unit never checked
  final begin
    $display("REGISTER GATE %m: %0d loading cycles checked in %0d cycles, %0d active, %0d in reset, %0d in shift, %0d unknown, %0d missing, %0d extra",
             checked, cycles, active_cycles, reset_cycles, shift_cycles, unknown_cycles, missing, extra);
    line = "";
    name = "";
    row = 0;
    for (int i = 0; i <= NAMES.len(); i++) begin
      if (i == NAMES.len() || NAMES[i] == ",") begin
        if (row < ROWS)
          line = {line, $sformatf(" %s %0d/%0d", name, row_cycles[row], row_alone[row])};
        name = "";
        row++;
      end else if (NAMES[i] != " ") begin
        name = {name, NAMES.substr(i, i)};
      end
    end
    $display("REGISTER LOADS %m:%s", line);
    if (active_cycles != 0 && checked == 0)
      $error("Register gate checks: %m: the unit was active in %0d cycles and no loading cycle was checked", active_cycles);
  end

endmodule

// Ingest context
module lrc_context_gate_checks (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [4:0] state_q,
  input logic main_valid_q,
  input logic main_user_q,
  input logic ctx_valid_q,
  input logic beat_count_valid_q,
  input logic check_pending_q,
  input logic flags_ready,
  input logic token_space,
  input logic context_clk
);

  localparam int HUNT = 0;
  localparam int HEADER = 1;
  localparam int CHECK = 2;

  logic [5:0] loads;

  assign loads[0] = state_q[HUNT] && main_valid_q && main_user_q && !ctx_valid_q;
  assign loads[1] = state_q[HEADER] && main_valid_q;
  assign loads[2] = state_q[HEADER] || state_q[CHECK];
  assign loads[3] = beat_count_valid_q;
  assign loads[4] = state_q[CHECK] && flags_ready && token_space;
  assign loads[5] = check_pending_q && flags_ready && token_space;

  lrc_register_gate_check #(
    .ROWS(6),
    .NAMES("ctx_capture, header_take, header_or_check, beat_count_valid_q, decide, check_done")
  ) u_check (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .active(main_valid_q),
    .loads(loads),
    .gated_clk(context_clk)
  );

endmodule

// Matrix builder
module lrc_build_gate_checks (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic state_idle,
  input logic state_setup,
  input logic state_select,
  input logic state_finalize,
  input logic state_walk,
  input logic state_solve,
  input logic ctx_valid,
  input logic [3:0] globals_needed,
  input logic [3:0] global_limit,
  input logic solve_done,
  input logic solve_singular,
  input logic scanning,
  input logic row_valid,
  input logic take_local,
  input logic mat_wr_en,
  input logic build_clk
);

  logic [9:0] loads;

  assign loads[0] = state_idle && ctx_valid;
  assign loads[1] = state_finalize && globals_needed > global_limit;
  assign loads[2] = state_solve && solve_done && solve_singular;
  assign loads[3] = state_setup;
  assign loads[4] = state_setup || state_finalize || (state_select && scanning) || state_walk;
  assign loads[5] = state_select;
  assign loads[6] = state_select && row_valid;
  assign loads[7] = state_finalize;
  assign loads[8] = state_select && row_valid && take_local;
  assign loads[9] = mat_wr_en;

  lrc_register_gate_check #(
    .ROWS(10),
    .NAMES({"idle_ctx_valid, finalize_checks, solve_singular, setup, chunk, select, select_row, ",
            "finalize, select_local, mat_wr_en"})
  ) u_check (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .active(ctx_valid || !state_idle),
    .loads(loads),
    .gated_clk(build_clk)
  );

endmodule

// Drain holding registers
module lrc_holding_gate_checks (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic desc_valid,
  input logic desc_ready,
  input logic desc_status,
  input logic head_valid,
  input logic head_status,
  input logic stage1_valid,
  input logic stage2_valid,
  input logic stage3_valid,
  input logic status_waiting,
  input logic credit_ok,
  input logic res_valid,
  input logic holding_clk
);

  logic status_issue;
  logic [4:0] loads;

  assign status_issue = head_valid && head_status && !stage1_valid && !stage2_valid && !stage3_valid
                     && !status_waiting && credit_ok;

  assign loads[0] = desc_valid && desc_ready;
  assign loads[1] = desc_valid && !desc_status;
  assign loads[2] = status_issue;
  assign loads[3] = stage2_valid;
  assign loads[4] = stage3_valid || status_issue;

  lrc_register_gate_check #(
    .ROWS(5),
    .NAMES("queue_push, slice_desc, status_issue, stage2_valid, in_valid")
  ) u_check (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .active(desc_valid || res_valid),
    .loads(loads),
    .gated_clk(holding_clk)
  );

endmodule

bind lrc_ingest lrc_context_gate_checks u_context_gate_checks (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .state_q(state_q),
  .main_valid_q(main_valid_q),
  .main_user_q(main_user_q),
  .ctx_valid_q(ctx_valid_q),
  .beat_count_valid_q(beat_count_valid_q),
  .check_pending_q(check_pending_q),
  .flags_ready(flags_ready),
  .token_space(token_space),
  .context_clk(context_clk)
);

bind lrc_matrix_builder lrc_build_gate_checks u_build_gate_checks (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .state_idle(state == IDLE),
  .state_setup(state == SETUP),
  .state_select(state == SELECT),
  .state_finalize(state == FINALIZE),
  .state_walk(state == WALK),
  .state_solve(state == SOLVE),
  .ctx_valid(ctx_valid),
  .globals_needed(globals_needed),
  .global_limit(global_limit),
  .solve_done(solve_done),
  .solve_singular(solve_singular),
  .scanning(scanning),
  .row_valid(row_valid),
  .take_local(take_local),
  .mat_wr_en(mat_wr_en),
  .build_clk(build_clk)
);

bind lrc_drain lrc_holding_gate_checks u_holding_gate_checks (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .desc_valid(desc_valid),
  .desc_ready(desc_ready),
  .desc_status(desc[64]),
  .head_valid(head_valid),
  .head_status(head_status),
  .stage1_valid(stage1_valid),
  .stage2_valid(stage2_valid),
  .stage3_valid(stage3_valid),
  .status_waiting(status_waiting),
  .credit_ok(credit_ok),
  .res_valid(res_valid),
  .holding_clk(holding_clk)
);
