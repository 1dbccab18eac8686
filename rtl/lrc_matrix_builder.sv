// Check selection and matrix builder

module lrc_matrix_builder
  import lrc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // Held off where the unit is tested alone
  input  logic scan_en = 1'b0,

  input  logic ctx_valid,
  output logic ctx_ready,
  input  context_t ctx,

  output logic mat_wr_en,
  output logic [3:0] mat_wr_col,
  output logic [9:0][15:0] mat_wr_data,
  output logic scope_wr_en,
  output scope_t [9:0] scope,

  output logic job_valid,
  input  logic job_ready,
  output job_t job,

  input  logic inv_load_go,

  output logic walk_load,
  output logic [9:0][15:0] walk_base,
  output logic [9:0] walk_rows,
  output logic walk_step,
  output logic [9:0] walk_restart,
  output logic walk_insert,
  output logic walk_unit,
  output logic [9:0] walk_keep,
  output logic solve_start,
  output logic [3:0] solve_columns,
  input  logic solve_done,
  input  logic solve_singular,
  output logic unload_start,
  input  logic unload_done
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    SELECT,
    FINALIZE,
    WALK,
    PAD,
    IDENTITY,
    SOLVE,
    MATRIX,
    OFFER,
    LOAD_WAIT,
    UNLOAD
  } state_t;

  state_t state;
  job_t stripe;
  logic [1:0] locals;
  logic [3:0] globals;
  logic [2:0][15:0] local_base;
  logic load_needed;
  logic [3:0] erasures;

  // Selection
  logic [6:0][7:0] boundary;
  logic [4:0] last_drive;
  logic [15:0] chunk;
  logic [15:0] chunk_next;
  logic [3:0] chunk_index;
  logic [3:0] emitted;
  logic scanning;
  logic position_valid;
  logic [7:0] position;
  logic row_valid;
  logic [2:0] erased_row;
  logic [3:0] taken;
  logic started;
  logic [2:0] last_row;
  logic [3:0] run;
  logic [3:0] locals_taken;

  // Check slots, in selection order
  logic [9:0][15:0] slot_base;
  logic [9:0] slot_local;
  logic [9:0][2:0] slot_row;
  logic [9:0] slot_enable;

  // Walk position
  logic [7:0] sector;
  logic [4:0] drive;
  logic [2:0] row;
  logic [3:0] pad;

  logic [15:0] chunk_below;
  logic [15:0] chunk_lowest;
  logic [15:0] chunk_rest;
  logic [3:0] chunk_bit;
  logic [15:0] chunk_after_next;
  logic [2:0] position_row;
  logic [3:0] run_next;
  logic take_local;
  logic [15:0] run_base;
  logic [3:0] globals_needed;
  logic [3:0] global_limit;
  logic skip;
  logic build_load;
  logic build_clk;

  assign erasures = stripe.erasures[3:0];

  function automatic logic [15:0] map_chunk(input logic [191:0] map, input logic [3:0] index);
    map_chunk = 16'h0000;
    for (int q = 0; q < 12; q++) begin
      if (index == 4'(q)) begin
        map_chunk = map[16*q +: 16];
      end
    end
  endfunction

  // Mark the bits that have a set bit below them, in four levels
  function automatic logic [15:0] below_or(input logic [15:0] value);
    logic [15:0] spread;
    spread = value;
    spread = spread | (spread << 1);
    spread = spread | (spread << 2);
    spread = spread | (spread << 4);
    spread = spread | (spread << 8);
    below_or = spread << 1;
  endfunction

  // Take the lowest erasure of the current map chunk
  assign chunk_below = below_or(chunk);
  assign chunk_lowest = chunk & ~chunk_below;
  assign chunk_rest = chunk & chunk_below;
  assign chunk_after_next = map_chunk(stripe.erased, chunk_index + 4'd2);

  always_comb begin
    chunk_bit = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (chunk_lowest[b]) begin
        chunk_bit = chunk_bit | 4'(b);
      end
    end
  end

  // Find the row of an erasure from the row boundaries
  always_comb begin
    position_row = 3'd0;
    for (int r = 0; r < 7; r++) begin
      if (position >= boundary[r]) begin
        position_row = 3'(r + 1);
      end
    end
  end

  // Count erasures within a row, to hand out its local checks in order
  assign run_next = (started && erased_row == last_row) ? run + 4'd1 : 4'd0;
  assign take_local = run_next < {2'b00, locals};

  // Pick the local base of the run, with zero past the third, so that no index leaves local_base
  always_comb begin
    run_base = 16'h0000;
    for (int r = 0; r < LOCALS_MAX; r++) begin
      if (run_next == 4'(r)) begin
        run_base = local_base[r];
      end
    end
  end

  assign globals_needed = erasures - locals_taken;
  assign global_limit = (globals > 4'd10) ? 4'd10 : globals;

  assign skip = (stripe.flags[5:0] != 6'd0) || (stripe.erasures == 8'd0);

  // Sequence one stripe
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ctx_ready <= 1'b1;
      job_valid <= 1'b0;
      load_needed <= 1'b0;
      mat_wr_en <= 1'b0;
      mat_wr_col <= 4'd0;
      scope_wr_en <= 1'b0;
      walk_load <= 1'b0;
      walk_step <= 1'b0;
      walk_insert <= 1'b0;
      solve_start <= 1'b0;
      unload_start <= 1'b0;
      position_valid <= 1'b0;
      row_valid <= 1'b0;
      emitted <= 4'd0;
      scanning <= 1'b0;
      taken <= 4'd0;
      started <= 1'b0;
      run <= 4'd0;
      locals_taken <= 4'd0;
      chunk_index <= 4'd0;
      sector <= 8'd0;
      drive <= 5'd0;
      row <= 3'd0;
      pad <= 4'd0;
    end else begin
      walk_load <= 1'b0;
      walk_step <= 1'b0;
      walk_insert <= 1'b0;
      solve_start <= 1'b0;
      unload_start <= 1'b0;
      scope_wr_en <= 1'b0;
      position_valid <= 1'b0;
      row_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (ctx_valid) begin
            ctx_ready <= 1'b0;
            state <= SETUP;
          end
        end
        SETUP: begin
          emitted <= 4'd0;
          scanning <= !skip;
          taken <= 4'd0;
          started <= 1'b0;
          run <= 4'd0;
          locals_taken <= 4'd0;
          chunk_index <= 4'd0;
          if (skip) begin
            load_needed <= 1'b0;
            job_valid <= 1'b1;
            state <= OFFER;
          end else begin
            state <= SELECT;
          end
        end
        SELECT: begin
          // Scan the map, one erasure or one empty chunk a cycle
          if (scanning) begin
            if (chunk == 16'h0000) begin
              chunk_index <= chunk_index + 4'd1;
            end else begin
              position_valid <= 1'b1;
              emitted <= emitted + 4'd1;
              if (emitted + 4'd1 == erasures) begin
                scanning <= 1'b0;
              end
              if (chunk_rest == 16'h0000) begin
                chunk_index <= chunk_index + 4'd1;
              end
            end
          end
          row_valid <= position_valid;
          if (row_valid) begin
            started <= 1'b1;
            run <= run_next;
            taken <= taken + 4'd1;
            if (take_local) begin
              locals_taken <= locals_taken + 4'd1;
            end
            if (taken + 4'd1 == erasures) begin
              state <= FINALIZE;
            end
          end
        end
        FINALIZE: begin
          if (globals_needed > global_limit) begin
            load_needed <= 1'b0;
            job_valid <= 1'b1;
            state <= OFFER;
          end else begin
            walk_load <= 1'b1;
            chunk_index <= 4'd0;
            sector <= 8'd0;
            drive <= 5'd0;
            row <= 3'd0;
            state <= WALK;
          end
        end
        WALK: begin
          walk_step <= 1'b1;
          walk_insert <= chunk[0];
          sector <= sector + 8'd1;
          if (sector[3:0] == 4'd15) begin
            chunk_index <= chunk_index + 4'd1;
          end
          if (drive == last_drive) begin
            drive <= 5'd0;
            row <= row + 3'd1;
          end else begin
            drive <= drive + 5'd1;
          end
          if (sector == stripe.sectors - 8'd1) begin
            if (erasures == 4'd10) begin
              pad <= 4'd0;
              state <= IDENTITY;
            end else begin
              pad <= erasures;
              state <= PAD;
            end
          end
        end
        PAD: begin
          // Shift zero columns in behind the last erased sector
          walk_insert <= 1'b1;
          pad <= pad + 4'd1;
          if (pad == 4'd9) begin
            pad <= 4'd0;
            state <= IDENTITY;
          end
        end
        IDENTITY: begin
          walk_insert <= 1'b1;
          pad <= pad + 4'd1;
          if (pad == 4'd9) begin
            solve_start <= 1'b1;
            state <= SOLVE;
          end
        end
        SOLVE: begin
          // Write the matrices only once the residual is known to be regular,
          // so that a flagged stripe never touches the next buffers.
          if (solve_done) begin
            if (solve_singular) begin
              load_needed <= 1'b0;
              job_valid <= 1'b1;
              state <= OFFER;
            end else begin
              mat_wr_en <= 1'b1;
              mat_wr_col <= 4'd0;
              scope_wr_en <= 1'b1;
              state <= MATRIX;
            end
          end
        end
        MATRIX: begin
          mat_wr_col <= mat_wr_col + 4'd1;
          if (mat_wr_col == 4'd15) begin
            mat_wr_en <= 1'b0;
            load_needed <= 1'b1;
            job_valid <= 1'b1;
            state <= OFFER;
          end
        end
        OFFER: begin
          // A go in the cycle that takes the job counts
          if (job_ready) begin
            job_valid <= 1'b0;
            if (!load_needed) begin
              ctx_ready <= 1'b1;
              state <= IDLE;
            end else if (inv_load_go) begin
              unload_start <= 1'b1;
              state <= UNLOAD;
            end else begin
              state <= LOAD_WAIT;
            end
          end
        end
        LOAD_WAIT: begin
          if (inv_load_go) begin
            unload_start <= 1'b1;
            state <= UNLOAD;
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            ctx_ready <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Clock the stripe's registers in the cycles that load any of them
  assign build_load = (state == IDLE && ctx_valid) || state == SETUP || state == SELECT || state == FINALIZE
                   || state == WALK || (state == SOLVE && solve_done) || mat_wr_en;

  lrc_clock_gate u_build_gate (
    .clk(clk),
    .enable(build_load),
    .scan_en(scan_en),
    .gated_clk(build_clk)
  );

  // Context and flags
  always_ff @(posedge build_clk) begin
    if (state == IDLE && ctx_valid) begin
      stripe.tag <= ctx.tag;
      stripe.slices <= ctx.slices;
      stripe.drives <= ctx.drives;
      stripe.rows <= ctx.rows;
      stripe.sectors <= ctx.sectors;
      stripe.erased <= ctx.erased;
      stripe.erasures <= ctx.erasures;
      stripe.flags <= ctx.flags;
      locals <= ctx.locals;
      globals <= ctx.globals;
      local_base <= ctx.local_base;
    end
    if (state == FINALIZE && globals_needed > global_limit) begin
      stripe.flags[FLAG_CHECKS] <= 1'b1;
    end
    if (state == SOLVE && solve_done && solve_singular) begin
      stripe.flags[FLAG_SINGULAR] <= 1'b1;
    end
  end

  // Geometry for the scan and the walk
  always_ff @(posedge build_clk) begin
    if (state == SETUP) begin
      for (int r = 0; r < 7; r++) begin
        boundary[r] <= 8'(r + 1) * {3'b000, stripe.drives};
      end
      last_drive <= stripe.drives - 5'd1;
    end
  end

  // Map chunk under scan, and the one after it
  // The walk reuses both, shifting the current chunk down one sector a cycle.
  always_ff @(posedge build_clk) begin
    if (state == SETUP || state == FINALIZE) begin
      chunk <= stripe.erased[15:0];
      chunk_next <= stripe.erased[31:16];
    end else if (state == SELECT && scanning) begin
      if (chunk == 16'h0000 || chunk_rest == 16'h0000) begin
        chunk <= chunk_next;
        chunk_next <= chunk_after_next;
      end else begin
        chunk <= chunk_rest;
      end
    end else if (state == WALK) begin
      if (sector[3:0] == 4'd15) begin
        chunk <= chunk_next;
        chunk_next <= chunk_after_next;
      end else begin
        chunk <= chunk >> 1;
      end
    end
  end

  // Erasure position and row
  always_ff @(posedge build_clk) begin
    if (state == SELECT) begin
      position <= {chunk_index, chunk_bit};
      erased_row <= position_row;
      if (row_valid) begin
        last_row <= erased_row;
      end
    end
  end

  // Fill the slots: globals in order, each local pushed in ahead of them
  always_ff @(posedge build_clk) begin
    if (state == IDLE && ctx_valid) begin
      for (int x = 0; x < 10; x++) begin
        slot_base[x] <= ctx.global_base[x];
        slot_local[x] <= 1'b0;
        slot_row[x] <= 3'd0;
        slot_enable[x] <= 1'b0;
      end
    end else if (state == SELECT && row_valid && take_local) begin
      for (int x = 0; x < 10; x++) begin
        if (4'(x) == locals_taken) begin
          slot_base[x] <= run_base;
          slot_local[x] <= 1'b1;
          slot_row[x] <= erased_row;
        end else if (4'(x) > locals_taken) begin
          slot_base[x] <= slot_base[x-1];
          slot_local[x] <= slot_local[x-1];
          slot_row[x] <= slot_row[x-1];
        end
      end
    end else if (state == FINALIZE) begin
      for (int x = 0; x < 10; x++) begin
        slot_enable[x] <= 4'(x) < erasures;
        if (4'(x) >= erasures) begin
          slot_base[x] <= 16'h0000;
          slot_local[x] <= 1'b0;
          slot_row[x] <= 3'd0;
        end
      end
    end else if (mat_wr_en) begin
      for (int x = 0; x < 10; x++) begin
        slot_base[x] <= gf_mul_x(slot_base[x]);
      end
    end
  end

  // Per-sector weights for the walk, then the identity one column at a time
  always_ff @(posedge clk) begin
    walk_unit <= (state == IDENTITY);
    for (int x = 0; x < 10; x++) begin
      if (state == IDENTITY) begin
        walk_keep[x] <= slot_enable[x] && (4'(x) == pad);
      end else begin
        walk_keep[x] <= (state == WALK) && slot_enable[x] && (!slot_local[x] || slot_row[x] == row);
      end
      walk_restart[x] <= slot_local[x] && (drive == last_drive);
    end
  end

  assign walk_base = slot_base;
  assign walk_rows = slot_enable;
  assign solve_columns = erasures;
  assign mat_wr_data = slot_base;

  for (genvar x = 0; x < 10; x++) begin : g_scope
    assign scope[x].enable = slot_enable[x];
    assign scope[x].local_check = slot_local[x];
    assign scope[x].row = slot_row[x];
  end

  assign job = stripe;

endmodule
