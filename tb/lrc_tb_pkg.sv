// Ilminster-LRC testbench package

package lrc_tb_pkg;

  typedef logic [15:0] symbol_t;
  typedef logic [63:0] word_t;

  localparam int SECTORS_MAX = 192;
  localparam int CHECKS_MAX = 10;
  localparam int GROUP_ORDER = 65535;

  // Status code bits
  localparam int FLAG_ERASURES = 0;
  localparam int FLAG_MAP = 1;
  localparam int FLAG_GEOMETRY = 2;
  localparam int FLAG_CHECKS = 3;
  localparam int FLAG_SINGULAR = 4;
  localparam int FLAG_LENGTH = 5;

  // Stream beat
  typedef struct packed {
    logic [63:0] data;
    logic user;
    logic last;
  } beat_t;

  // Register values that a stripe copies into its context
  typedef struct packed {
    logic [1:0] locals;
    logic [3:0] globals;
    logic [2:0][15:0] local_base;
    logic [9:0][15:0] global_base;
  } settings_t;

  // One predicted m_axis beat, with the bits that the specification fixes
  typedef struct packed {
    logic [63:0] data;
    logic [63:0] mask;
    logic user;
    logic last;
    logic slice_start;
    logic [31:0] stripe;
    logic [15:0] slice;
    logic [7:0] sector;
    logic [3:0] word;
  } expect_t;

  // Field tables
  symbol_t field_exp[GROUP_ORDER];
  int field_log[65536];

  // Multiply by shift and add, used only to check the tables
  function automatic symbol_t field_mul_slow(symbol_t a, symbol_t b);
    logic [16:0] shifted;
    symbol_t product;
    shifted = {1'b0, a};
    product = '0;
    for (int i = 0; i < 16; i++) begin
      if (b[i]) product = product ^ shifted[15:0];
      shifted = shifted << 1;
      if (shifted[16]) shifted = shifted ^ 17'h1100B;
    end
    return product;
  endfunction

  function automatic void field_init();
    logic [16:0] value;
    value = 17'd1;
    for (int power = 0; power < GROUP_ORDER; power++) begin
      field_exp[power] = value[15:0];
      field_log[value[15:0]] = power;
      value = value << 1;
      if (value[16]) value = value ^ 17'h1100B;
    end
    field_log[0] = 0;
  endfunction

  function automatic symbol_t field_mul(symbol_t a, symbol_t b);
    if (a == 0 || b == 0) return '0;
    return field_exp[(field_log[a] + field_log[b]) % GROUP_ORDER];
  endfunction

  function automatic symbol_t field_inv(symbol_t a);
    return field_exp[(GROUP_ORDER - field_log[a]) % GROUP_ORDER];
  endfunction

  // b^n, with b^0 = 1 also for b = 0
  function automatic symbol_t field_pow(symbol_t b, int n);
    longint exponent;
    if (n == 0) return 16'd1;
    if (b == 0) return '0;
    exponent = (longint'(field_log[b]) * longint'(n)) % GROUP_ORDER;
    return field_exp[int'(exponent)];
  endfunction

  // Scale the four lanes of a word by one symbol
  function automatic word_t word_scale(symbol_t c, word_t x);
    word_t result;
    for (int lane = 0; lane < 4; lane++) result[16*lane +: 16] = field_mul(c, x[16*lane +: 16]);
    return result;
  endfunction

  // Check the tables against shift and add
  function automatic int field_self_test();
    int failures;
    logic [31:0] state;
    symbol_t a;
    symbol_t b;
    failures = 0;
    state = 32'h1234_5679;
    for (int i = 0; i < 2000; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      a = state[15:0];
      b = state[31:16];
      if (field_mul(a, b) != field_mul_slow(a, b)) failures++;
      if (a != 0 && field_mul(a, field_inv(a)) != 16'd1) failures++;
    end
    if (field_mul_slow(16'h8000, 16'h0002) != 16'h100B) failures++;
    if (field_pow(16'h0000, 0) != 16'h0001) failures++;
    return failures;
  endfunction

  // Invert an n x n matrix by Gauss-Jordan; returns 0 when it is singular
  function automatic bit matrix_invert(input int n, input symbol_t matrix[][], output symbol_t inverse[][]);
    symbol_t work[][];
    symbol_t pivot_inverse;
    symbol_t factor;
    symbol_t swap;
    int pivot;
    work = new[n];
    inverse = new[n];
    for (int r = 0; r < n; r++) begin
      work[r] = new[n];
      inverse[r] = new[n];
      for (int c = 0; c < n; c++) begin
        work[r][c] = matrix[r][c];
        inverse[r][c] = (r == c) ? 16'd1 : 16'd0;
      end
    end
    for (int c = 0; c < n; c++) begin
      pivot = -1;
      for (int r = c; r < n; r++) if (pivot < 0 && work[r][c] != 0) pivot = r;
      if (pivot < 0) return 1'b0;
      if (pivot != c) begin
        for (int k = 0; k < n; k++) begin
          swap = work[c][k];
          work[c][k] = work[pivot][k];
          work[pivot][k] = swap;
          swap = inverse[c][k];
          inverse[c][k] = inverse[pivot][k];
          inverse[pivot][k] = swap;
        end
      end
      pivot_inverse = field_inv(work[c][c]);
      for (int k = 0; k < n; k++) begin
        work[c][k] = field_mul(work[c][k], pivot_inverse);
        inverse[c][k] = field_mul(inverse[c][k], pivot_inverse);
      end
      for (int r = 0; r < n; r++) begin
        if (r != c && work[r][c] != 0) begin
          factor = work[r][c];
          for (int k = 0; k < n; k++) begin
            work[r][k] = work[r][k] ^ field_mul(factor, work[c][k]);
            inverse[r][k] = inverse[r][k] ^ field_mul(factor, inverse[c][k]);
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // Pseudo-random numbers that every simulator repeats from the same seed
  class random_source;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function symbol_t base();
      symbol_t value;
      do value = next() >> 20; while (value < 2);
      return value;
    endfunction
  endclass

  // Header check, check selection and decode of one stripe
  class decode_plan;
    int drives;
    int rows;
    int slices;
    int sectors;
    logic [31:0] tag;
    logic [191:0] map;
    settings_t settings;
    int erasures;
    int erased[CHECKS_MAX];
    int check_global[CHECKS_MAX];
    int check_number[CHECKS_MAX];
    int check_row[CHECKS_MAX];
    int globals_needed;
    logic [7:0] code;
    logic [7:0] code_mask;
    bit takes_data;
    bit produces_data;
    int survivors;
    int survivor[SECTORS_MAX];
    symbol_t weight[CHECKS_MAX][SECTORS_MAX];
    symbol_t inverse[CHECKS_MAX][CHECKS_MAX];

    function new(logic [63:0] first_beat, logic [191:0] erasure_map, settings_t stripe_settings);
      drives = int'(first_beat[4:0]);
      rows = int'(first_beat[11:8]);
      slices = int'(first_beat[31:16]);
      tag = first_beat[63:32];
      map = erasure_map;
      settings = stripe_settings;
      evaluate();
    endfunction

    function symbol_t check_weight(int k, int j);
      if (check_global[k] != 0) return field_pow(settings.global_base[check_number[k]], j);
      if (j / drives != check_row[k]) return '0;
      return field_pow(settings.local_base[check_number[k]], j % drives);
    endfunction

    function void evaluate();
      bit geometry_range;
      bit all_erased;
      int row_erasures;
      int taken;
      int locals;
      int globals;
      int selected;
      symbol_t residual[][];
      symbol_t solved[][];

      erasures = $countones(map);
      sectors = rows * drives;
      code = '0;
      code_mask = 8'hFF;
      geometry_range = drives >= 1 && drives <= 24 && rows >= 1 && rows <= 8;

      // Header flags
      if (erasures > CHECKS_MAX) code[FLAG_ERASURES] = 1'b1;
      for (int j = 0; j < SECTORS_MAX; j++) if (map[j] && j >= sectors) code[FLAG_MAP] = 1'b1;
      if (!geometry_range || slices == 0) code[FLAG_GEOMETRY] = 1'b1;
      if (geometry_range) begin
        all_erased = 1'b1;
        for (int j = 0; j < sectors; j++) if (!map[j]) all_erased = 1'b0;
        if (all_erased) code[FLAG_GEOMETRY] = 1'b1;
      end

      // The specification defines N only for drives and rows in range
      if (!geometry_range) code_mask[FLAG_MAP] = 1'b0;

      survivors = sectors - erasures;
      takes_data = 1'b0;
      produces_data = 1'b0;
      if (code[2:0] != 0) begin
        code_mask[FLAG_CHECKS] = 1'b1;
        code_mask[FLAG_SINGULAR] = 1'b1;
        return;
      end

      // Selection: locals of each row in order, then globals
      locals = int'(settings.locals);
      globals = (settings.globals > 4'd10) ? 10 : int'(settings.globals);
      selected = 0;
      for (int r = 0; r < rows; r++) begin
        row_erasures = 0;
        for (int d = 0; d < drives; d++) if (map[r * drives + d]) row_erasures++;
        taken = (row_erasures < locals) ? row_erasures : locals;
        for (int l = 0; l < taken; l++) begin
          check_global[selected] = 0;
          check_number[selected] = l;
          check_row[selected] = r;
          selected++;
        end
      end
      globals_needed = erasures - selected;
      if (globals_needed > globals) begin
        code[FLAG_CHECKS] = 1'b1;
        // Whether a stripe flagged CHECKS is also tested for SINGULAR is not specified
        code_mask[FLAG_SINGULAR] = 1'b0;
        return;
      end
      for (int g = 0; g < globals_needed; g++) begin
        check_global[selected] = 1;
        check_number[selected] = g;
        check_row[selected] = 0;
        selected++;
      end
      if (erasures == 0) return;

      // Residual matrix and its inverse
      takes_data = 1'b1;
      selected = 0;
      taken = 0;
      for (int j = 0; j < sectors; j++) begin
        if (map[j]) begin
          erased[selected] = j;
          selected++;
        end else begin
          survivor[taken] = j;
          taken++;
        end
      end
      for (int k = 0; k < erasures; k++) begin
        for (int j = 0; j < sectors; j++) weight[k][j] = check_weight(k, j);
      end
      residual = new[erasures];
      for (int k = 0; k < erasures; k++) begin
        residual[k] = new[erasures];
        for (int i = 0; i < erasures; i++) residual[k][i] = weight[k][erased[i]];
      end
      if (!matrix_invert(erasures, residual, solved)) begin
        code[FLAG_SINGULAR] = 1'b1;
        return;
      end
      for (int i = 0; i < erasures; i++) begin
        for (int k = 0; k < erasures; k++) inverse[i][k] = solved[i][k];
      end
      produces_data = 1'b1;
    endfunction

    // Rebuild one slice; words[8j + w] holds the surviving sectors, rebuilt[8i + w] the result
    function void rebuild(input word_t words[], output word_t rebuilt[]);
      word_t syndrome[CHECKS_MAX][8];
      word_t sum;
      rebuilt = new[8 * erasures];
      for (int k = 0; k < erasures; k++) begin
        for (int w = 0; w < 8; w++) begin
          sum = '0;
          for (int j = 0; j < sectors; j++) begin
            if (!map[j] && weight[k][j] != 0) sum = sum ^ word_scale(weight[k][j], words[8 * j + w]);
          end
          syndrome[k][w] = sum;
        end
      end
      for (int i = 0; i < erasures; i++) begin
        for (int w = 0; w < 8; w++) begin
          sum = '0;
          for (int k = 0; k < erasures; k++) sum = sum ^ word_scale(inverse[i][k], syndrome[k][w]);
          rebuilt[8 * i + w] = sum;
        end
      end
    endfunction

    function bit check_selected(int k, int enforced_locals, int enforced_globals);
      if (check_global[k] != 0) return check_number[k] < enforced_globals;
      return check_number[k] < enforced_locals;
    endfunction
  endclass

  // A stripe as the DMA engine sends it
  class stripe;
    int drives;
    int rows;
    int slices;
    int sectors;
    logic [31:0] tag;
    logic [191:0] map;
    logic [4:0] drive_field;
    logic [3:0] row_field;
    logic [15:0] slice_field;
    word_t words[];
    bit valid;
    int enforced_locals;
    int enforced_globals;

    function new(int stripe_drives, int stripe_rows, int stripe_slices, logic [31:0] stripe_tag);
      drives = stripe_drives;
      rows = stripe_rows;
      slices = stripe_slices;
      sectors = drives * rows;
      tag = stripe_tag;
      map = '0;
      drive_field = 5'(drives);
      row_field = 4'(rows);
      slice_field = 16'(slices);
      words = new[slices * sectors * 8];
      valid = 1'b0;
      enforced_locals = 0;
      enforced_globals = 0;
    endfunction

    function int index(int slice, int j, int w);
      return (slice * sectors + j) * 8 + w;
    endfunction

    function word_t header(int beat);
      case (beat)
        0: return {tag, slice_field, 4'd0, row_field, 3'd0, drive_field};
        1: return map[63:0];
        2: return map[127:64];
        default: return map[191:128];
      endcase
    endfunction

    function void fill_random(random_source random);
      foreach (words[i]) words[i] = random.next();
      valid = 1'b0;
    endfunction

    function void erase_random(int count, random_source random);
      int j;
      map = '0;
      while ($countones(map) < count && $countones(map) < sectors) begin
        j = random.range(0, sectors - 1);
        map[j] = 1'b1;
      end
    endfunction

    // Make every local check 0 to lp-1 of every row and global check 0 to gp-1 hold
    function void fill_valid(settings_t settings, random_source random);
      int locals;
      int globals;
      int unknowns;
      int parity[];
      int check_row[];
      int check_number[];
      bit check_global[];
      bit is_parity[];
      symbol_t matrix[][];
      symbol_t solved[][];
      symbol_t weight[][];
      word_t syndrome[];
      word_t sum;
      int pick;
      int tries;
      bit found;

      fill_random(random);
      locals = (int'(settings.locals) < drives) ? int'(settings.locals) : drives - 1;
      if (locals < 0) locals = 0;
      globals = (settings.globals > 4'd10) ? 10 : int'(settings.globals);
      if (globals > sectors - rows * locals) globals = sectors - rows * locals;
      unknowns = rows * locals + globals;
      enforced_locals = locals;
      enforced_globals = globals;
      if (unknowns == 0) begin
        valid = 1'b1;
        return;
      end

      check_row = new[unknowns];
      check_number = new[unknowns];
      check_global = new[unknowns];
      for (int r = 0; r < rows; r++) begin
        for (int l = 0; l < locals; l++) begin
          check_row[r * locals + l] = r;
          check_number[r * locals + l] = l;
          check_global[r * locals + l] = 1'b0;
        end
      end
      for (int g = 0; g < globals; g++) begin
        check_row[rows * locals + g] = 0;
        check_number[rows * locals + g] = g;
        check_global[rows * locals + g] = 1'b1;
      end
      weight = new[unknowns];
      for (int c = 0; c < unknowns; c++) begin
        weight[c] = new[sectors];
        for (int j = 0; j < sectors; j++) begin
          if (check_global[c]) weight[c][j] = field_pow(settings.global_base[check_number[c]], j);
          else if (j / drives == check_row[c]) weight[c][j] = field_pow(settings.local_base[check_number[c]], j % drives);
          else weight[c][j] = '0;
        end
      end

      // Choose parity sectors until their matrix is invertible
      found = 1'b0;
      parity = new[unknowns];
      is_parity = new[sectors];
      for (tries = 0; tries < 24 && !found; tries++) begin
        foreach (is_parity[j]) is_parity[j] = 1'b0;
        for (int r = 0; r < rows; r++) begin
          for (int l = 0; l < locals; l++) begin
            do pick = r * drives + random.range(0, drives - 1); while (is_parity[pick]);
            is_parity[pick] = 1'b1;
            parity[r * locals + l] = pick;
          end
        end
        for (int g = 0; g < globals; g++) begin
          do pick = random.range(0, sectors - 1); while (is_parity[pick]);
          is_parity[pick] = 1'b1;
          parity[rows * locals + g] = pick;
        end
        matrix = new[unknowns];
        for (int c = 0; c < unknowns; c++) begin
          matrix[c] = new[unknowns];
          for (int u = 0; u < unknowns; u++) matrix[c][u] = weight[c][parity[u]];
        end
        found = matrix_invert(unknowns, matrix, solved);
      end
      if (!found) return;

      // Solve the parity sectors of every symbol position
      syndrome = new[unknowns];
      for (int s = 0; s < slices; s++) begin
        for (int w = 0; w < 8; w++) begin
          for (int c = 0; c < unknowns; c++) begin
            sum = '0;
            for (int j = 0; j < sectors; j++) begin
              if (!is_parity[j] && weight[c][j] != 0) sum = sum ^ word_scale(weight[c][j], words[index(s, j, w)]);
            end
            syndrome[c] = sum;
          end
          for (int u = 0; u < unknowns; u++) begin
            sum = '0;
            for (int c = 0; c < unknowns; c++) sum = sum ^ word_scale(solved[u][c], syndrome[c]);
            words[index(s, parity[u], w)] = sum;
          end
        end
      end
      valid = 1'b1;
    endfunction

    // Number of data beats that a good stripe carries
    function int data_beats();
      return 8 * (sectors - $countones(map)) * slices;
    endfunction

    // Beats of the stripe, with data_count data beats (-1: all), tlast on the last one
    function void append_beats(ref beat_t beats[$], input int data_count = -1, input bit last = 1'b1);
      int count;
      int total;
      beat_t beat;
      total = (data_count < 0) ? data_beats() : data_count;
      for (int h = 0; h < 4; h++) begin
        beat.data = header(h);
        beat.user = (h == 0);
        beat.last = last && total == 0 && h == 3;
        beats.push_back(beat);
      end
      count = 0;
      for (int s = 0; s < slices && count < total; s++) begin
        for (int j = 0; j < sectors && count < total; j++) begin
          if (!map[j]) begin
            for (int w = 0; w < 8 && count < total; w++) begin
              beat.data = words[index(s, j, w)];
              beat.user = 1'b0;
              count++;
              beat.last = last && count == total;
              beats.push_back(beat);
            end
          end
        end
      end
      while (count < total) begin
        beat.data = {32'hD0D0_0000 | 32'(count), tag};
        beat.user = 1'b0;
        count++;
        beat.last = last && count == total;
        beats.push_back(beat);
      end
    endfunction
  endclass

  // Decode a generated stripe and compare the rebuilt sectors with the originals
  function automatic string stripe_self_check(stripe item, settings_t settings);
    decode_plan plan;
    word_t words[];
    word_t rebuilt[];
    bit covered;
    plan = new(item.header(0), item.map, settings);
    if (!item.valid || !plan.produces_data) return "";
    covered = 1'b1;
    for (int k = 0; k < plan.erasures; k++) covered = covered & plan.check_selected(k, item.enforced_locals, item.enforced_globals);
    if (!covered) return "";
    words = new[8 * item.sectors];
    for (int s = 0; s < item.slices; s++) begin
      for (int j = 0; j < item.sectors; j++) begin
        for (int w = 0; w < 8; w++) words[8 * j + w] = item.map[j] ? 64'd0 : item.words[item.index(s, j, w)];
      end
      plan.rebuild(words, rebuilt);
      for (int i = 0; i < plan.erasures; i++) begin
        for (int w = 0; w < 8; w++) begin
          if (rebuilt[8 * i + w] != item.words[item.index(s, plan.erased[i], w)]) begin
            return $sformatf("stripe %h slice %0d sector %0d word %0d rebuilt %h original %h", item.tag, s,
                             plan.erased[i], w, rebuilt[8 * i + w], item.words[item.index(s, plan.erased[i], w)]);
          end
        end
      end
    end
    return "";
  endfunction

  // Stream-in framing and output prediction
  class stream_model;
    typedef enum int {HUNT, HEADER, DATA, DISCARD, OVERFLOW} state_t;
    state_t state;
    int stripes;
    int beat_index;
    logic [63:0] first_beat;
    logic [191:0] map;
    settings_t settings;
    decode_plan plan;
    int slice;
    int slice_words;
    int data_count;
    word_t words[];
    expect_t expected[$];
    int discards;
    int open_stripes;
    bit slice_done;
    int slice_done_stripe;
    int slice_done_index;

    function new();
      state = HUNT;
      stripes = 0;
      discards = 0;
      open_stripes = 0;
      slice_done = 1'b0;
      words = new[8 * SECTORS_MAX];
    endfunction

    // A core reset loses every stripe in flight
    function void reset();
      state = HUNT;
      expected.delete();
      open_stripes = 0;
    endfunction

    function void push_status(logic [7:0] code, logic [7:0] code_mask, bit erasures_known);
      expect_t entry;
      entry.data = {first_beat[63:32], first_beat[31:16], 8'(erasures_known ? $countones(map) : 0), code};
      entry.mask = {32'hFFFF_FFFF, 16'hFFFF, erasures_known ? 8'hFF : 8'h00, code_mask};
      entry.user = 1'b1;
      entry.last = 1'b1;
      entry.slice_start = 1'b0;
      entry.stripe = 32'(stripes - 1);
      entry.slice = 16'hFFFF;
      entry.sector = 8'hFF;
      entry.word = 4'hF;
      expected.push_back(entry);
      state = HUNT;
    endfunction

    function void end_stripe(bit length_error);
      logic [7:0] code;
      code = plan.code;
      code[FLAG_LENGTH] = length_error;
      push_status(code, plan.code_mask, 1'b1);
    endfunction

    function void push_slice();
      word_t rebuilt[];
      expect_t entry;
      plan.rebuild(words, rebuilt);
      for (int i = 0; i < plan.erasures; i++) begin
        for (int w = 0; w < 8; w++) begin
          entry.data = rebuilt[8 * i + w];
          entry.mask = '1;
          entry.user = 1'b0;
          entry.last = 1'b0;
          entry.slice_start = (i == 0 && w == 0);
          entry.stripe = 32'(stripes - 1);
          entry.slice = 16'(slice);
          entry.sector = 8'(plan.erased[i]);
          entry.word = 4'(w);
          expected.push_back(entry);
        end
      end
    endfunction

    // Take one accepted beat; returns 1 when it was discarded while hunting for a header
    function bit accept(beat_t beat, settings_t current);
      int sector;
      case (state)
        HUNT: begin
          if (!beat.user) begin
            discards++;
            return 1'b1;
          end
          first_beat = beat.data;
          settings = current;
          map = '0;
          stripes++;
          open_stripes++;
          beat_index = 1;
          state = HEADER;
          if (beat.last) push_status(8'h20, 8'h20, 1'b0);
        end
        HEADER: begin
          map[64 * (beat_index - 1) +: 64] = beat.data;
          if (beat_index < 3) begin
            beat_index++;
            if (beat.last) push_status(8'h20, 8'h20, 1'b0);
          end else begin
            plan = new(first_beat, map, settings);
            slice = 0;
            slice_words = 0;
            data_count = 0;
            if (!plan.takes_data) begin
              // The status is known now, so the block may send it before the data ends
              end_stripe(1'b0);
              if (!beat.last) state = DISCARD;
            end else if (beat.last) begin
              end_stripe(1'b1);
            end else begin
              state = DATA;
            end
          end
        end
        DATA: begin
          // Surviving sectors in ascending order, eight words each
          sector = plan.survivor[slice_words / 8];
          words[8 * sector + slice_words % 8] = beat.data;
          slice_words++;
          data_count++;
          if (slice_words == 8 * plan.survivors) begin
            if (plan.produces_data) push_slice();
            slice_done = 1'b1;
            slice_done_stripe = stripes - 1;
            slice_done_index = slice;
            slice++;
            slice_words = 0;
          end
          if (slice == plan.slices) begin
            if (beat.last) begin
              end_stripe(1'b0);
            end else begin
              end_stripe(1'b1);
              state = OVERFLOW;
            end
          end else if (beat.last) begin
            end_stripe(1'b1);
          end
        end
        DISCARD: begin
          if (beat.last) state = HUNT;
        end
        OVERFLOW: begin
          if (beat.last) state = HUNT;
        end
      endcase
      return 1'b0;
    endfunction

    function bit waiting();
      return state == HUNT;
    endfunction
  endclass

endpackage
