// Solver unit testbench

module lrc_solver_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lrc_pkg::*;

  typedef logic [15:0] square_t [CHECKS_MAX][CHECKS_MAX];

  // Expected results of one context
  typedef struct {
    int erasures;
    bit skip;
    bit checks_fail;
    bit singular;
    bit load;
    bit [CHECKS_MAX-1:0] local_check;
    logic [2:0] row [CHECKS_MAX];
    logic [15:0] base [CHECKS_MAX];
    square_t residual;
    square_t inverse;
    logic [7:0] flags;
  } expect_t;

  logic clk;
  logic rst;

  logic ctx_valid;
  logic ctx_ready;
  context_t ctx;
  logic mat_wr_en;
  logic [3:0] mat_wr_col;
  logic [CHECKS_MAX-1:0][15:0] mat_wr_data;
  logic scope_wr_en;
  scope_t [CHECKS_MAX-1:0] scope;
  logic job_valid;
  logic job_ready;
  job_t job;
  logic inv_load_go;
  logic inv_wr_en;
  logic [3:0] inv_wr_col;
  logic [CHECKS_MAX-1:0][15:0] inv_wr_data;
  logic inv_load_done;

  logic walk_load;
  logic [CHECKS_MAX-1:0][15:0] walk_base;
  logic [CHECKS_MAX-1:0] walk_rows;
  logic walk_step;
  logic [CHECKS_MAX-1:0] walk_restart;
  logic walk_insert;
  logic walk_unit;
  logic [CHECKS_MAX-1:0] walk_keep;
  logic solve_start;
  logic [3:0] solve_columns;
  logic solve_done;
  logic solve_singular;
  logic unload_start;

  lrc_matrix_builder u_builder (
    .clk(clk),
    .rst(rst),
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
    .walk_unit(walk_unit),
    .walk_keep(walk_keep),
    .solve_start(solve_start),
    .solve_columns(solve_columns),
    .solve_done(solve_done),
    .solve_singular(solve_singular),
    .unload_start(unload_start),
    .unload_done(inv_load_done)
  );

  lrc_elimination u_elimination (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .walk_load(walk_load),
    .walk_base(walk_base),
    .walk_rows(walk_rows),
    .walk_step(walk_step),
    .walk_restart(walk_restart),
    .walk_insert(walk_insert),
    .walk_unit(walk_unit),
    .walk_keep(walk_keep),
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

  // Clock, 690 ps
  initial begin
    clk = 1'b0;
    forever #0.345 clk = ~clk;
  end

  int cycle;
  int errors;
  int passed;
  int failed;
  bit corrupt;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Behavioural field arithmetic
  function automatic logic [15:0] gf_power(input logic [15:0] base, input int exponent);
    logic [15:0] result;
    result = 16'h0001;
    for (int n = 0; n < exponent; n++) begin
      result = gf_mul(result, base);
    end
    return result;
  endfunction

  function automatic logic [15:0] gf_inverse(input logic [15:0] value);
    logic [15:0] result;
    logic [15:0] square;
    result = 16'h0001;
    square = value;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (bit_index != 0) begin
        result = gf_mul(result, square);
      end
      square = gf_mul(square, square);
    end
    return result;
  endfunction

  // Check selection, residual matrix and inverse from the interface rules
  function automatic expect_t model(input context_t c);
    expect_t x;
    int drives;
    int rows;
    int sectors;
    int count [8];
    int locals;
    int globals;
    int k;
    int column;
    int erased [$];
    logic [15:0] work [CHECKS_MAX][2*CHECKS_MAX];
    bit used [CHECKS_MAX];
    int pivot_of [CHECKS_MAX];

    x.skip = (c.flags[5:0] != 6'd0) || (c.erasures == 8'd0);
    x.checks_fail = 1'b0;
    x.singular = 1'b0;
    x.local_check = '0;
    x.erasures = int'(c.erasures);
    for (int a = 0; a < CHECKS_MAX; a++) begin
      x.row[a] = 3'd0;
      x.base[a] = 16'h0000;
      for (int b = 0; b < CHECKS_MAX; b++) begin
        x.residual[a][b] = 16'h0000;
        x.inverse[a][b] = 16'h0000;
      end
    end
    x.flags = c.flags;
    x.load = 1'b0;
    if (x.skip) begin
      return x;
    end

    drives = int'(c.drives);
    rows = int'(c.rows);
    sectors = drives * rows;
    for (int r = 0; r < 8; r++) begin
      count[r] = 0;
    end
    for (int j = 0; j < sectors; j++) begin
      if (c.erased[j]) begin
        erased.push_back(j);
        count[j / drives]++;
      end
    end

    // Select the checks
    k = 0;
    for (int r = 0; r < rows; r++) begin
      for (int l = 0; l < count[r] && l < c.locals; l++) begin
        x.local_check[k] = 1'b1;
        x.row[k] = 3'(r);
        x.base[k] = c.local_base[l];
        k++;
      end
    end
    locals = k;
    globals = (c.globals > 4'd10) ? 10 : int'(c.globals);
    if (x.erasures - locals > globals) begin
      x.checks_fail = 1'b1;
      x.flags[FLAG_CHECKS] = 1'b1;
      return x;
    end
    for (int g = 0; k < x.erasures; g++) begin
      x.base[k] = c.global_base[g];
      k++;
    end
    if (corrupt) begin
      x.base[0] = x.base[0] ^ 16'h0001;
    end

    // Residual matrix
    for (int a = 0; a < x.erasures; a++) begin
      for (int i = 0; i < x.erasures; i++) begin
        if (!x.local_check[a]) begin
          x.residual[a][i] = gf_power(x.base[a], erased[i]);
        end else if (erased[i] / drives == int'(x.row[a])) begin
          x.residual[a][i] = gf_power(x.base[a], erased[i] % drives);
        end
      end
    end

    // Gauss-Jordan on [R | I], any nonzero pivot
    for (int a = 0; a < CHECKS_MAX; a++) begin
      used[a] = 1'b0;
      for (int b = 0; b < 2 * CHECKS_MAX; b++) begin
        work[a][b] = 16'h0000;
      end
      for (int b = 0; b < CHECKS_MAX; b++) begin
        work[a][b] = x.residual[a][b];
      end
      work[a][CHECKS_MAX + a] = 16'h0001;
    end
    for (column = 0; column < x.erasures; column++) begin
      int pivot;
      logic [15:0] scale;
      pivot = -1;
      for (int a = 0; a < x.erasures; a++) begin
        if (pivot < 0 && !used[a] && work[a][column] != 16'h0000) begin
          pivot = a;
        end
      end
      if (pivot < 0) begin
        x.singular = 1'b1;
        x.flags[FLAG_SINGULAR] = 1'b1;
        return x;
      end
      used[pivot] = 1'b1;
      pivot_of[column] = pivot;
      scale = gf_inverse(work[pivot][column]);
      for (int b = 0; b < 2 * CHECKS_MAX; b++) begin
        work[pivot][b] = gf_mul(work[pivot][b], scale);
      end
      for (int a = 0; a < x.erasures; a++) begin
        if (a != pivot && work[a][column] != 16'h0000) begin
          logic [15:0] factor;
          factor = work[a][column];
          for (int b = 0; b < 2 * CHECKS_MAX; b++) begin
            work[a][b] = work[a][b] ^ gf_mul(factor, work[pivot][b]);
          end
        end
      end
    end
    for (int a = 0; a < x.erasures; a++) begin
      for (int b = 0; b < x.erasures; b++) begin
        x.inverse[a][b] = work[pivot_of[a]][CHECKS_MAX + b];
      end
    end
    x.load = 1'b1;
    return x;
  endfunction

  // Confirm that the model's inverse times R is the identity
  function automatic bit model_consistent(input expect_t x);
    for (int a = 0; a < x.erasures; a++) begin
      for (int b = 0; b < x.erasures; b++) begin
        logic [15:0] sum;
        sum = 16'h0000;
        for (int i = 0; i < x.erasures; i++) begin
          sum = sum ^ gf_mul(x.inverse[a][i], x.residual[i][b]);
        end
        if (sum != ((a == b) ? 16'h0001 : 16'h0000)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Captures, taken at the falling edge
  logic [15:0] mat_seen [CHECKS_MAX][16];
  int mat_count;
  scope_t scope_seen [CHECKS_MAX];
  int scope_count;
  logic [15:0] inv_seen [CHECKS_MAX][CHECKS_MAX];
  int inv_count;
  int inv_last_cycle;
  int done_count;
  bit reset_seen;
  int walk_worst;
  int elimination_worst;
  int solve_start_cycle;
  int solve_done_cycle;
  int job_cycle;
  int go_cycle;
  int done_cycle;
  bit go_given;
  bit job_taken;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(negedge clk) begin
    if (!rst && reset_seen) begin
      if ($isunknown({ctx_ready, job_valid, mat_wr_en, scope_wr_en, inv_wr_en, inv_wr_col, inv_load_done})) begin
        fail("control output unknown after reset");
      end
    end
    if (!rst) begin
      if (mat_wr_en) begin
        if (job_valid) begin
          fail("matrix column written while the job is offered");
        end
        if (int'(mat_wr_col) != mat_count) begin
          fail($sformatf("matrix column %0d out of order, expected %0d", mat_wr_col, mat_count));
        end
        if (mat_count < 16) begin
          for (int k = 0; k < CHECKS_MAX; k++) begin
            mat_seen[k][mat_count] = mat_wr_data[k];
          end
        end
        mat_count++;
      end
      if (scope_wr_en) begin
        for (int k = 0; k < CHECKS_MAX; k++) begin
          scope_seen[k] = scope[k];
        end
        scope_count++;
      end
      if (inv_wr_en) begin
        if (!go_given) begin
          fail("inverse written before inv_load_go");
        end
        if (int'(inv_wr_col) != inv_count) begin
          fail($sformatf("inverse column %0d out of order, expected %0d", inv_wr_col, inv_count));
        end
        if (inv_count > 0 && inv_last_cycle != cycle - 1) begin
          fail("inverse columns not in consecutive cycles");
        end
        if (inv_count < CHECKS_MAX) begin
          for (int k = 0; k < CHECKS_MAX; k++) begin
            inv_seen[k][inv_count] = inv_wr_data[k];
          end
        end
        inv_last_cycle = cycle;
        inv_count++;
      end
      if (inv_load_done) begin
        if (inv_count != CHECKS_MAX || inv_last_cycle != cycle - 1) begin
          fail("inv_load_done not right after the tenth column");
        end
        done_count++;
        done_cycle = cycle;
      end
      if (solve_start) begin
        solve_start_cycle = cycle;
      end
      if (solve_done) begin
        solve_done_cycle = cycle;
      end
    end
  end

  task automatic clear_captures();
    mat_count = 0;
    scope_count = 0;
    inv_count = 0;
    done_count = 0;
    go_given = 1'b0;
    job_taken = 1'b0;
    solve_start_cycle = -1;
    solve_done_cycle = -1;
  endtask

  // Run one context through the solver and compare every output
  task automatic run_context(
    input string name,
    input context_t c,
    input int job_delay,
    input int go_delay,
    input bit report
  );
    expect_t x;
    int accept_cycle;
    int ready_cycle;
    int wait_cycles;
    int errors_before;
    job_t held;
    bit dut_load;

    errors_before = errors;
    x = model(c);
    if (x.load && !model_consistent(x)) begin
      fail($sformatf("%s: model inverse does not invert R", name));
    end

    // Offer the context
    ctx_valid = 1'b1;
    ctx = c;
    wait_cycles = 0;
    while (!ctx_ready) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail($sformatf("%s: context not taken", name));
        return;
      end
    end
    accept_cycle = cycle;
    clear_captures();
    @(negedge clk);
    ctx_valid = 1'b0;
    for (int b = 0; b < $bits(context_t); b++) begin
      ctx[b] = 1'($urandom);
    end

    // Wait for the job
    wait_cycles = 0;
    while (!job_valid) begin
      if (ctx_ready) begin
        fail($sformatf("%s: context ready again before the job", name));
      end
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail($sformatf("%s: no job", name));
        return;
      end
    end
    job_cycle = cycle;
    held = job;

    // Hold the walk to N + 40 cycles and the elimination to 340
    if (solve_start_cycle >= 0) begin
      if (solve_start_cycle - accept_cycle - int'(c.sectors) > walk_worst) begin
        walk_worst = solve_start_cycle - accept_cycle - int'(c.sectors);
      end
      if (solve_start_cycle - accept_cycle > int'(c.sectors) + 40) begin
        fail($sformatf("%s: walk took %0d cycles", name, solve_start_cycle - accept_cycle));
      end
    end
    if (solve_done_cycle >= 0) begin
      if (solve_done_cycle - solve_start_cycle > elimination_worst) begin
        elimination_worst = solve_done_cycle - solve_start_cycle;
      end
      if (solve_done_cycle - solve_start_cycle > 340) begin
        fail($sformatf("%s: elimination took %0d cycles", name, solve_done_cycle - solve_start_cycle));
      end
    end
    repeat (job_delay) begin
      @(negedge clk);
      if (job_valid !== 1'b1 || job !== held) begin
        fail($sformatf("%s: job dropped or changed while stalled", name));
      end
    end

    // Compare the job
    if (job.tag !== c.tag || job.slices !== c.slices || job.drives !== c.drives || job.rows !== c.rows
        || job.sectors !== c.sectors || job.erased !== c.erased || job.erasures !== c.erasures) begin
      fail($sformatf("%s: job fields differ from the context", name));
    end
    if (job.flags !== x.flags) begin
      fail($sformatf("%s: job flags %02h, expected %02h", name, job.flags, x.flags));
    end

    // Follow the job's own flags for the load, so that a wrong flag is reported and not a hang
    dut_load = (job.flags[5:0] == 6'd0) && (job.erasures != 8'd0);
    if (dut_load != x.load) begin
      fail($sformatf("%s: inverse load %0b, expected %0b", name, dut_load, x.load));
    end

    // Take the job, with inv_load_go in the same cycle when go_delay is zero
    job_ready = 1'b1;
    if (go_delay == 0 && dut_load) begin
      inv_load_go = 1'b1;
      go_given = 1'b1;
      go_cycle = cycle;
    end
    @(negedge clk);
    job_ready = 1'b0;
    inv_load_go = 1'b0;
    job_taken = 1'b1;

    if (dut_load) begin
      if (go_delay > 0) begin
        repeat (go_delay - 1) begin
          @(negedge clk);
          if (ctx_ready) begin
            fail($sformatf("%s: context ready before the inverse load", name));
          end
        end
        inv_load_go = 1'b1;
        go_given = 1'b1;
        go_cycle = cycle;
        @(negedge clk);
        inv_load_go = 1'b0;
      end
      wait_cycles = 0;
      while (done_count == 0) begin
        if (ctx_ready) begin
          fail($sformatf("%s: context ready before inv_load_done", name));
        end
        @(negedge clk);
        wait_cycles++;
        if (wait_cycles > 100) begin
          fail($sformatf("%s: no inv_load_done", name));
          return;
        end
      end
    end
    wait_cycles = 0;
    while (!ctx_ready) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 10) begin
        fail($sformatf("%s: not ready for the next context", name));
        return;
      end
    end
    ready_cycle = cycle;

    // Matrices and scopes
    if (!dut_load) begin
      if (mat_count != 0 || scope_count != 0 || inv_count != 0) begin
        fail($sformatf("%s: flagged job wrote %0d matrix columns, %0d scopes, %0d inverse columns",
                       name, mat_count, scope_count, inv_count));
      end
    end else begin
      if (mat_count != 16 || scope_count != 1) begin
        fail($sformatf("%s: %0d matrix columns and %0d scope writes", name, mat_count, scope_count));
      end
      for (int k = 0; k < CHECKS_MAX; k++) begin
        logic [15:0] column_value;
        if (scope_seen[k].enable !== (k < x.erasures)) begin
          fail($sformatf("%s: scope %0d enable %0b", name, k, scope_seen[k].enable));
        end
        if (k < x.erasures) begin
          if (scope_seen[k].local_check !== x.local_check[k]
              || (x.local_check[k] && scope_seen[k].row !== x.row[k])) begin
            fail($sformatf("%s: scope %0d is %0b row %0d, expected %0b row %0d", name, k,
                           scope_seen[k].local_check, scope_seen[k].row, x.local_check[k], x.row[k]));
          end
          column_value = x.base[k];
          for (int t = 0; t < 16; t++) begin
            if (mat_seen[k][t] !== column_value) begin
              fail($sformatf("%s: M_%0d column %0d is %04h, expected %04h", name, k, t,
                             mat_seen[k][t], column_value));
            end
            column_value = gf_mul_x(column_value);
          end
        end
      end

      // Inverse rows
      for (int k = 0; k < CHECKS_MAX; k++) begin
        for (int col = 0; col < CHECKS_MAX; col++) begin
          if (inv_seen[k][col] !== x.inverse[k][col]) begin
            fail($sformatf("%s: Rinv[%0d][%0d] is %04h, expected %04h", name, k, col,
                           inv_seen[k][col], x.inverse[k][col]));
          end
        end
      end
    end

    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
    end

    if (report) begin
      $display("%s: e=%0d N=%0d flags=%02h", name, x.erasures, int'(c.sectors), job.flags);
      if (solve_start_cycle >= 0) begin
        $display("  walk %0d cycles (context taken to elimination start)", solve_start_cycle - accept_cycle);
      end
      if (solve_done_cycle >= 0) begin
        $display("  elimination %0d cycles%s", solve_done_cycle - solve_start_cycle,
                 x.singular ? " (singular found)" : "");
      end
      if (x.load) begin
        $display("  matrices %0d cycles, load %0d cycles (inv_load_go to inv_load_done)",
                 job_cycle - solve_done_cycle, done_cycle - go_cycle);
        $display("  occupancy %0d cycles (context taken to ready, no stall outside)", ready_cycle - accept_cycle);
      end
    end
  endtask

  // Build a context from a geometry and a list of erased sectors
  function automatic context_t make_context(
    input int drives,
    input int rows,
    input int erased [$],
    input int locals,
    input int globals
  );
    context_t c;
    c = '0;
    c.tag = $urandom;
    c.slices = 16'($urandom_range(1, 65535));
    c.drives = 5'(drives);
    c.rows = 4'(rows);
    c.sectors = 8'(drives * rows);
    foreach (erased[n]) begin
      c.erased[erased[n]] = 1'b1;
    end
    c.erasures = 8'(erased.size());
    c.locals = 2'(locals);
    c.globals = 4'(globals);
    for (int l = 0; l < LOCALS_MAX; l++) begin
      c.local_base[l] = 16'($urandom);
    end
    for (int g = 0; g < GLOBALS_MAX; g++) begin
      c.global_base[g] = 16'($urandom);
    end
    return c;
  endfunction

  function automatic void pick_sectors(input int sectors, input int count, output int erased [$]);
    bit taken [SECTORS_MAX];
    erased = {};
    for (int j = 0; j < SECTORS_MAX; j++) begin
      taken[j] = 1'b0;
    end
    while (erased.size() < count) begin
      int j;
      j = $urandom_range(0, sectors - 1);
      if (!taken[j]) begin
        taken[j] = 1'b1;
        erased.push_back(j);
      end
    end
    erased.sort();
  endfunction

  initial begin
    context_t c;
    int erased [$];
    int random_count;
    int seed;

    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    corrupt = $test$plusargs("corrupt");
    if (!$value$plusargs("count=%d", random_count)) begin
      random_count = 300;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    walk_worst = 0;
    elimination_worst = 0;
    reset_seen = 1'b0;
    rst = 1'b1;
    ctx_valid = 1'b0;
    ctx = '0;
    job_ready = 1'b0;
    inv_load_go = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    reset_seen = 1'b1;
    @(negedge clk);

    // Budget cases: ten globals
    $display("Budget cases");
    pick_sectors(64, 10, erased);
    c = make_context(8, 8, erased, 0, 10);
    run_context("N=64 e=10 globals", c, 0, 0, 1'b1);
    pick_sectors(192, 10, erased);
    c = make_context(24, 8, erased, 0, 10);
    run_context("N=192 e=10 globals", c, 0, 0, 1'b1);
    erased = {0, 1, 2, 24, 25, 48, 72, 96, 120, 191};
    c = make_context(24, 8, erased, 3, 10);
    run_context("N=192 e=10 locals and globals", c, 0, 0, 1'b1);
    erased = {0, 1, 2, 8, 9, 10, 16, 17, 18, 24};
    c = make_context(8, 8, erased, 3, 0);
    run_context("N=64 e=10 locals only", c, 0, 0, 1'b1);
    erased = {0, 1, 2, 3, 4, 5, 6, 7, 8, 191};
    c = make_context(24, 8, erased, 0, 10);
    run_context("N=192 e=10 longest map scan", c, 0, 0, 1'b1);
    erased = {191};
    c = make_context(24, 8, erased, 0, 10);
    run_context("N=192 e=1 longest map scan", c, 0, 0, 1'b1);

    // Singular residuals
    $display("Singular cases");
    erased = {3, 9, 17, 40, 41};
    c = make_context(8, 8, erased, 0, 10);
    c.global_base[3] = c.global_base[1];
    run_context("equal global bases", c, 0, 0, 1'b1);
    erased = {1, 2};
    c = make_context(8, 8, erased, 1, 10);
    c.global_base[0] = c.local_base[0];
    run_context("local equal to global in row 0", c, 2, 3, 1'b1);
    erased = {5, 6, 7, 8, 9, 10, 11, 12, 13, 14};
    c = make_context(24, 8, erased, 0, 10);
    c.global_base[9] = 16'h0000;
    run_context("zero base without sector 0", c, 0, 0, 1'b1);
    erased = {0, 1, 8};
    c = make_context(8, 8, erased, 1, 10);
    run_context("pivot from a lower row", c, 0, 0, 1'b1);

    // Flagged and empty contexts
    $display("Flagged and empty cases");
    erased = {8, 9, 10, 12};
    c = make_context(8, 8, erased, 1, 2);
    run_context("too few globals", c, 1, 0, 1'b1);
    c = make_context(8, 8, erased, 1, 3);
    run_context("just enough globals", c, 0, 1, 1'b1);
    c = make_context(8, 8, erased, 1, 15);
    c.global_base[0] = c.local_base[0] ^ 16'h0001;
    run_context("globals register above ten", c, 0, 1, 1'b1);
    c = make_context(8, 8, erased, 1, 10);
    c.flags[FLAG_LENGTH] = 1'b1;
    run_context("length flag", c, 0, 0, 1'b1);
    pick_sectors(192, 11, erased);
    c = make_context(24, 8, erased, 3, 10);
    c.flags[FLAG_ERASURES] = 1'b1;
    run_context("eleven erasures", c, 3, 0, 1'b1);
    erased.delete();
    c = make_context(8, 8, erased, 3, 10);
    run_context("no erasures", c, 0, 0, 1'b1);
    c = make_context(8, 8, {70}, 3, 10);
    c.flags[FLAG_MAP] = 1'b1;
    run_context("map bit past N", c, 0, 0, 1'b1);
    c = make_context(25, 8, {1}, 3, 10);
    c.flags[FLAG_GEOMETRY] = 1'b1;
    run_context("25 drives", c, 0, 0, 1'b1);

    // Random contexts
    $display("Random cases: %0d", random_count);
    for (int n = 0; n < random_count; n++) begin
      int drives;
      int rows;
      int count;
      int kind;
      drives = $urandom_range(1, 24);
      rows = $urandom_range(1, 8);
      count = $urandom_range(1, (drives * rows - 1 < 10) ? drives * rows - 1 : 10);
      if (drives * rows == 1) begin
        count = 1;
      end
      pick_sectors(drives * rows, count, erased);
      c = make_context(drives, rows, erased, $urandom_range(0, 3), $urandom_range(0, 15));
      kind = $urandom_range(0, 9);
      if (kind < 3) begin
        for (int l = 0; l < LOCALS_MAX; l++) begin
          c.local_base[l] = 16'($urandom_range(0, 3));
        end
        for (int g = 0; g < GLOBALS_MAX; g++) begin
          c.global_base[g] = 16'($urandom_range(0, 3));
        end
      end
      if (kind == 3) begin
        c.flags[$urandom_range(0, 2)] = 1'b1;
      end
      run_context($sformatf("random %0d", n), c, $urandom_range(0, 3), $urandom_range(0, 12), 1'b0);
      if (n % 50 == 49) begin
        $display("  %0d random contexts done, %0d errors so far", n + 1, errors);
      end
    end

    // Reset in the middle of a context, then carry on
    $display("Reset cases");
    for (int n = 0; n < 6; n++) begin
      pick_sectors(64, 10, erased);
      c = make_context(8, 8, erased, 1, 10);
      ctx_valid = 1'b1;
      ctx = c;
      clear_captures();
      @(negedge clk);
      ctx_valid = 1'b0;
      repeat (20 + 70 * n) @(negedge clk);
      rst = 1'b1;
      repeat (2) @(negedge clk);
      rst = 1'b0;
      @(negedge clk);
      if (job_valid !== 1'b0 || ctx_ready !== 1'b1 || mat_wr_en !== 1'b0 || inv_wr_en !== 1'b0) begin
        fail($sformatf("reset %0d: outputs not idle after reset", n));
      end
      pick_sectors(64, 10, erased);
      c = make_context(8, 8, erased, 1, 10);
      run_context($sformatf("after reset %0d", n), c, 0, 2, 1'b0);
    end

    $display("Worst walk N + %0d cycles, worst elimination %0d cycles", walk_worst, elimination_worst);
    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "solver bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
