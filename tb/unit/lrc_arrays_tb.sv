// Syndrome and reconstruction array testbench

module lrc_arrays_tb #(
  parameter int LANES = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  import lrc_pkg::*;

  localparam int STEP_BITS = 16 * LANES;
  localparam int PASS_BITS = (LANES == 2) ? 4 : 3;
  localparam int TAG_BITS = PASS_BITS + 1;
  localparam int PASSES = 1 << PASS_BITS;

  localparam int STEP_TO_SYNDROME = 5;
  localparam int SYNDROME_TO_RESULT = 5;

  typedef logic [CHECKS_MAX-1:0][WORD_BITS-1:0] group_words_t;

  typedef struct {
    int count;
    logic [TAG_BITS-1:0] tag;
    bit has_result;
    group_words_t words;
    longint edge_of_last;
  } group_t;

  logic clk;
  logic rst;
  real period_ns;

  logic step_valid;
  logic step_first;
  logic step_last;
  logic [2:0] step_row;
  logic [STEP_BITS-1:0] step_data;
  logic step_swap;
  logic [3:0] step_checks;
  logic [TAG_BITS-1:0] step_tag;
  logic mat_wr_en;
  logic [3:0] mat_wr_col;
  logic [CHECKS_MAX-1:0][15:0] mat_wr_data;
  logic scope_wr_en;
  scope_t [CHECKS_MAX-1:0] scope;

  logic syn_valid;
  logic syn_first;
  logic syn_last;
  logic [STEP_BITS-1:0] syn_data;
  logic [TAG_BITS-1:0] syn_tag;

  logic inv_wr_en;
  logic [3:0] inv_wr_col;
  logic [CHECKS_MAX-1:0][15:0] inv_wr_data;
  logic res_valid;
  logic [3:0] res_index;
  logic [2:0] res_word;
  logic res_obuf;
  logic [WORD_BITS-1:0] res_data;
  logic rec_idle;

  lrc_syndrome_array #(
    .LANES(LANES)
  ) u_syndrome (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .step_valid(step_valid),
    .step_first(step_first),
    .step_last(step_last),
    .step_row(step_row),
    .step_data(step_data),
    .step_swap(step_swap),
    .step_checks(step_checks),
    .step_tag(step_tag),
    .mat_wr_en(mat_wr_en),
    .mat_wr_col(mat_wr_col),
    .mat_wr_data(mat_wr_data),
    .scope_wr_en(scope_wr_en),
    .scope(scope),
    .syn_valid(syn_valid),
    .syn_first(syn_first),
    .syn_last(syn_last),
    .syn_data(syn_data),
    .syn_tag(syn_tag)
  );

  lrc_reconstruction_array #(
    .LANES(LANES)
  ) u_reconstruction (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .syn_valid(syn_valid),
    .syn_first(syn_first),
    .syn_last(syn_last),
    .syn_data(syn_data),
    .syn_tag(syn_tag),
    .inv_wr_en(inv_wr_en),
    .inv_wr_col(inv_wr_col),
    .inv_wr_data(inv_wr_data),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_word(res_word),
    .res_obuf(res_obuf),
    .res_data(res_data),
    .rec_idle(rec_idle)
  );

  // Stripe under test
  int drives;
  int rows;
  int sectors;
  int checks;
  logic [15:0] base [CHECKS_MAX];
  scope_t check_scope [CHECKS_MAX];
  logic [15:0] inverse [CHECKS_MAX][CHECKS_MAX];
  logic erased [SECTORS_MAX];
  logic [WORD_BITS-1:0] sector_word [SECTORS_MAX];
  group_words_t low_results;

  group_t syndrome_expected [$];
  group_t result_expected [$];
  longint step_last_edge [$];
  longint cycle;
  int errors;
  int syndromes_checked;
  int results_checked;
  int syndrome_position;
  int result_position;
  logic syn_valid_seen;
  longint syn_last_edge;
  longint idle_latency;
  int last_pass_a = (LANES == 2) ? 3 : 2;

  // Raise b to the power n
  function automatic logic [15:0] gf_power(input logic [15:0] b, input int n);
    logic [15:0] value;
    value = 16'h0001;
    for (int i = 0; i < n; i++) begin
      value = gf_mul(value, b);
    end
    return value;
  endfunction

  // Sum every lane of the surviving sectors under check k
  function automatic logic [WORD_BITS-1:0] expected_syndrome(input int k);
    logic [WORD_BITS-1:0] sum;
    logic [15:0] weight;
    int exponent;
    sum = '0;
    for (int j = 0; j < sectors; j++) begin
      if (check_scope[k].local_check && j / drives != int'(check_scope[k].row)) begin
        continue;
      end
      if (erased[j]) begin
        continue;
      end
      exponent = check_scope[k].local_check ? j % drives : j;
      weight = gf_power(base[k], exponent);
      for (int lane = 0; lane < LANES; lane++) begin
        sum[16 * lane +: 16] = sum[16 * lane +: 16] ^ gf_mul(weight, sector_word[j][16 * lane +: 16]);
      end
    end
    return sum;
  endfunction

  // Clock and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.69;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    repeat (20000) @(posedge clk);
    $display("BENCH FAIL: watchdog expired at cycle %0d", cycle);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Note the edge that takes each last step
  always @(posedge clk) begin
    if (!rst && step_valid && step_last) begin
      step_last_edge.push_back(cycle);
    end
  end

  // Check the syndrome bus
  always @(posedge clk) begin
    if (!rst && syn_valid) begin
      if (syndrome_expected.size() == 0) begin
        $display("BENCH FAIL: syndrome with none expected at cycle %0d", cycle);
        errors++;
      end else begin
        if (syndrome_position == 0 && cycle - step_last_edge[0] != STEP_TO_SYNDROME) begin
          $display("BENCH FAIL: first syndrome %0d cycles after step_last, expected %0d",
                   cycle - step_last_edge[0], STEP_TO_SYNDROME);
          errors++;
        end
        if (syn_data !== syndrome_expected[0].words[syndrome_position][STEP_BITS-1:0]
            || syn_tag !== syndrome_expected[0].tag
            || syn_first !== (syndrome_position == 0)
            || syn_last !== (syndrome_position == syndrome_expected[0].count - 1)) begin
          $display("BENCH FAIL: syndrome %0d tag %h: got %h first %b last %b tag %h, expected %h",
                   syndrome_position, syndrome_expected[0].tag, syn_data, syn_first, syn_last, syn_tag,
                   syndrome_expected[0].words[syndrome_position]);
          errors++;
        end
        syndromes_checked++;
        if (syndrome_position == syndrome_expected[0].count - 1) begin
          if (syndrome_expected[0].has_result) begin
            foreach (result_expected[r]) begin
              if (result_expected[r].edge_of_last < 0) begin
                result_expected[r].edge_of_last = cycle;
                break;
              end
            end
          end
          void'(syndrome_expected.pop_front());
          void'(step_last_edge.pop_front());
          syndrome_position = 0;
        end else begin
          syndrome_position++;
        end
      end
    end
  end

  // Check the result bus
  always @(posedge clk) begin
    if (!rst && res_valid) begin
      if (result_expected.size() == 0) begin
        $display("BENCH FAIL: result with none expected at cycle %0d", cycle);
        errors++;
      end else begin
        if (result_position == 0 && cycle - result_expected[0].edge_of_last != SYNDROME_TO_RESULT) begin
          $display("BENCH FAIL: first result %0d cycles after syn_last, expected %0d",
                   cycle - result_expected[0].edge_of_last, SYNDROME_TO_RESULT);
          errors++;
        end
        if (res_data !== result_expected[0].words[result_position]
            || res_index !== 4'(result_position)
            || {res_obuf, res_word} !== result_expected[0].tag[TAG_BITS-1 -: 4]) begin
          $display("BENCH FAIL: result %0d tag %h: got %h index %0d obuf %b word %0d, expected %h",
                   result_position, result_expected[0].tag, res_data, res_index, res_obuf, res_word,
                   result_expected[0].words[result_position]);
          errors++;
        end
        results_checked++;
        if (result_position == result_expected[0].count - 1) begin
          void'(result_expected.pop_front());
          result_position = 0;
        end else begin
          result_position++;
        end
      end
    end
  end

  // Check that no control output is unknown after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({syn_valid, syn_first, syn_last, res_valid, rec_idle})) begin
      $display("BENCH FAIL: unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  // Check that idle drops behind every syndrome and measure its return
  always @(posedge clk) begin
    if (!rst) begin
      if (syn_valid_seen && rec_idle) begin
        $display("BENCH FAIL: rec_idle high the cycle after a syndrome at cycle %0d", cycle);
        errors++;
      end
      if (syn_valid && syn_last) begin
        syn_last_edge <= cycle;
      end
      if (rec_idle && syn_last_edge >= 0 && idle_latency < 0) begin
        idle_latency <= cycle - syn_last_edge;
      end
    end
    syn_valid_seen <= !rst && syn_valid;
  end

  // Wait for a number of clock edges
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Write the next matrices and scopes for the stripe under test
  task automatic load_matrices();
    for (int t = 0; t < 16; t++) begin
      mat_wr_en <= 1'b1;
      mat_wr_col <= 4'(t);
      for (int k = 0; k < CHECKS_MAX; k++) begin
        mat_wr_data[k] <= gf_mul(base[k], 16'(1 << t));
      end
      scope_wr_en <= (t == 0);
      for (int k = 0; k < CHECKS_MAX; k++) begin
        scope[k] <= check_scope[k];
      end
      @(posedge clk);
    end
    mat_wr_en <= 1'b0;
    scope_wr_en <= 1'b0;
  endtask

  // Write the inverse rows, one column a cycle
  task automatic load_inverse();
    for (int c = 0; c < CHECKS_MAX; c++) begin
      inv_wr_en <= 1'b1;
      inv_wr_col <= 4'(c);
      for (int k = 0; k < CHECKS_MAX; k++) begin
        inv_wr_data[k] <= inverse[k][c];
      end
      @(posedge clk);
    end
    inv_wr_en <= 1'b0;
  endtask

  // Drive one word pass from sector N-1 down to 0
  // At two lanes the even pass of a word gives the low half of its results and the odd pass completes them
  task automatic run_pass(input logic [TAG_BITS-1:0] tag, input logic swap, input int bubble_percent);
    group_t syndromes;
    group_t results;
    logic [15:0] sum;
    logic [WORD_BITS-1:0] pass_word [SECTORS_MAX];
    int pass_sectors;
    int pass_drives;
    int pass_checks;
    pass_sectors = sectors;
    pass_drives = drives;
    pass_checks = checks;
    for (int j = 0; j < sectors; j++) begin
      sector_word[j] = erased[j] ? '0 : WORD_BITS'({$urandom(), $urandom()} & {STEP_BITS{1'b1}});
    end
    syndromes.count = checks;
    syndromes.tag = tag;
    syndromes.has_result = (LANES != 2) || tag[0];
    syndromes.words = '0;
    syndromes.edge_of_last = -1;
    for (int k = 0; k < checks; k++) begin
      syndromes.words[k] = expected_syndrome(k);
    end
    results.count = checks;
    results.tag = tag;
    results.words = '0;
    results.edge_of_last = -1;
    for (int j = 0; j < pass_sectors; j++) begin
      pass_word[j] = sector_word[j];
    end
    for (int k = 0; k < checks; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sum = 16'h0000;
        for (int c = 0; c < checks; c++) begin
          sum = sum ^ gf_mul(inverse[k][c], syndromes.words[c][16 * lane +: 16]);
        end
        results.words[k][16 * lane +: 16] = sum;
      end
    end
    if (LANES == 2) begin
      if (!tag[0]) begin
        low_results = results.words;
      end else begin
        for (int k = 0; k < CHECKS_MAX; k++) begin
          results.words[k] = {results.words[k][31:0], low_results[k][31:0]};
        end
      end
    end
    for (int j = pass_sectors - 1; j >= 0; j--) begin
      while ($urandom_range(99) < bubble_percent) begin
        step_valid <= 1'b0;
        step_data <= STEP_BITS'({$urandom(), $urandom()});
        step_first <= 1'($urandom());
        step_last <= 1'($urandom());
        step_swap <= 1'($urandom());
        @(posedge clk);
      end
      step_valid <= 1'b1;
      step_first <= (j == pass_sectors - 1);
      step_last <= (j == 0);
      step_swap <= swap && (j == pass_sectors - 1);
      step_row <= 3'(j / pass_drives);
      step_data <= pass_word[j][STEP_BITS-1:0];
      step_checks <= 4'(pass_checks);
      step_tag <= tag;
      if (j == 0) begin
        syndrome_expected.push_back(syndromes);
        if (syndromes.has_result) begin
          result_expected.push_back(results);
        end
      end
      @(posedge clk);
    end
    step_valid <= 1'b0;
    step_first <= 1'b0;
    step_last <= 1'b0;
    step_swap <= 1'b0;
  endtask

  // Drive the passes from first up to last, not including last
  task automatic run_middle_passes(input int first, input int last);
    for (int p = first; p < last; p++) begin
      run_pass(TAG_BITS'(p), 1'b0, 0);
    end
  endtask

  // Load the matrices of stripe B beside the last pass of stripe A
  event load_stripe_b;
  bit stripe_b_loaded;

  initial begin
    stripe_b_loaded = 1'b0;
    @(load_stripe_b);
    wait_cycles(3);
    new_stripe(2, 1, 1, 1);
    load_matrices();
    stripe_b_loaded = 1'b1;
  end

  // Pick bases, scopes, erasures and a random inverse
  task automatic new_stripe(input int drive_count, input int row_count, input int check_count,
                            input int erasure_count);
    drives = drive_count;
    rows = row_count;
    sectors = drives * rows;
    checks = check_count;
    for (int k = 0; k < CHECKS_MAX; k++) begin
      base[k] = 16'($urandom());
      check_scope[k] = '{enable: (k < checks), local_check: 1'b0, row: 3'($urandom())};
      for (int c = 0; c < CHECKS_MAX; c++) begin
        inverse[k][c] = (k < checks && c < checks) ? 16'($urandom()) : 16'h0000;
      end
    end
    for (int j = 0; j < SECTORS_MAX; j++) begin
      erased[j] = 1'b0;
    end
    for (int i = 0; i < erasure_count; i++) begin
      erased[$urandom_range(sectors - 1)] = 1'b1;
    end
  endtask

  // Wait until every syndrome has left and the reconstruction array is idle
  task automatic wait_reconstruction_idle();
    while (syndrome_expected.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(2);
    while (!rec_idle) begin
      @(posedge clk);
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    syndromes_checked = 0;
    results_checked = 0;
    syndrome_position = 0;
    result_position = 0;
    syn_last_edge = -1;
    idle_latency = -1;
    rst = 1'b1;
    step_valid = 1'b0;
    step_first = 1'b0;
    step_last = 1'b0;
    step_swap = 1'b0;
    step_row = '0;
    step_data = '0;
    step_checks = '0;
    step_tag = '0;
    mat_wr_en = 1'b0;
    mat_wr_col = '0;
    mat_wr_data = '0;
    scope_wr_en = 1'b0;
    scope = '0;
    inv_wr_en = 1'b0;
    inv_wr_col = '0;
    inv_wr_data = '0;
    wait_cycles(4);
    rst <= 1'b0;
    wait_cycles(2);

    // Stripe A, 5 x 3: local checks of rows 0 and 2 and one global
    $display("stripe A: 15 sectors, 4 checks, %0d passes at %0d lanes", LANES == 2 ? 4 : 3, LANES);
    new_stripe(5, 3, 4, 3);
    check_scope[0] = '{enable: 1'b1, local_check: 1'b1, row: 3'd0};
    check_scope[1] = '{enable: 1'b1, local_check: 1'b1, row: 3'd2};
    check_scope[2] = '{enable: 1'b1, local_check: 1'b1, row: 3'd2};
    base[1] = base[0];
    load_matrices();
    load_inverse();
    wait_cycles(3);
    run_pass(TAG_BITS'(0), 1'b1, 0);
    run_pass(TAG_BITS'(1), 1'b0, 30);
    run_middle_passes(2, last_pass_a);
    -> load_stripe_b;
    run_pass(TAG_BITS'(last_pass_a), 1'b0, 0);
    wait (stripe_b_loaded);

    // Stripe B, 2 x 1: one global check with passes every second cycle
    $display("stripe B: 2 sectors, 1 check, passes back to back");
    wait_reconstruction_idle();
    $display("rec_idle rose %0d cycles after syn_last", idle_latency);
    load_inverse();
    wait_cycles(2);
    run_pass(TAG_BITS'(PASSES), 1'b1, 0);
    for (int p = 1; p < PASSES; p++) begin
      run_pass(TAG_BITS'(PASSES + p), 1'b0, 0);
    end

    // Stripe C, 6 x 2: all ten checks, bases 0 and 1 among them
    $display("stripe C: 12 sectors, 10 checks, two passes of one word");
    new_stripe(6, 2, 10, 2);
    base[3] = 16'h0000;
    base[4] = 16'h0001;
    check_scope[9] = '{enable: 1'b1, local_check: 1'b1, row: 3'd1};
    load_matrices();
    wait_reconstruction_idle();
    load_inverse();
    if (LANES == 2) begin
      run_pass(TAG_BITS'(10), 1'b1, 0);
      run_pass(TAG_BITS'(11), 1'b0, 20);
    end else begin
      run_pass(TAG_BITS'(5), 1'b1, 0);
      run_pass(TAG_BITS'(6), 1'b0, 20);
    end

    // Drain and report
    wait_cycles(40);
    if (syndrome_expected.size() != 0 || result_expected.size() != 0) begin
      $display("BENCH FAIL: %0d syndrome and %0d result groups never arrived",
               syndrome_expected.size(), result_expected.size());
      errors++;
    end
    $display("checked %0d syndromes and %0d results, %0d errors", syndromes_checked, results_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
