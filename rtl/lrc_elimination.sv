// Residual matrix elimination

module lrc_elimination
  import lrc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic walk_load,
  input  logic [9:0][15:0] walk_base,
  input  logic [9:0] walk_rows,
  input  logic walk_step,
  input  logic [9:0] walk_restart,
  input  logic walk_insert,
  input  logic walk_unit,
  input  logic [9:0] walk_keep,

  input  logic solve_start,
  input  logic [3:0] solve_columns,
  output logic solve_done,
  output logic solve_singular,

  input  logic unload_start,
  output logic inv_wr_en,
  output logic [3:0] inv_wr_col,
  output logic [9:0][15:0] inv_wr_data,
  output logic inv_load_done
);

  typedef enum logic [2:0] {
    IDLE,
    INVERT,
    SCALE_LOAD,
    SCALE,
    ROTATE,
    ALIGN
  } state_t;

  // Each row is a ring of 20 elements, the residual row in positions 0 to 9
  // and the identity row in 10 to 19, with position 0 at the head. The walk
  // shifts all 20 in at position 19. During a column step every element
  // passes the row multiplier once, between positions 19 and 18, so that 21
  // shifts leave the next column at the head.
  localparam int WIDTH = 20;
  localparam int LAST_SHIFT = 20;

  state_t state;
  logic [3:0] columns;
  logic [3:0] column;
  logic [9:0] column_row;
  logic [9:0] pivot_row;
  logic [9:0] next_pivot_row;
  logic [9:0] active_rows;
  logic [9:0] open_rows;
  logic [9:0] nonzero;
  logic [4:0] step;
  logic [4:0] inserts;
  logic [15:0] pivot_value;
  logic invert_start;
  logic first_singular;

  logic [9:0][WIDTH-1:0][15:0] matrix;
  logic [9:0][15:0] factor;
  logic [9:0][15:0] operand;
  logic [9:0][15:0] product;
  logic [9:0] row_clk;
  logic [9:0] row_update;
  logic [15:0] column_value;

  logic [15:0] inverse;
  logic inverse_ready;

  logic rotating;
  logic eliminating;
  logic more_columns;
  logic first_nonzero;
  logic first_pivot;
  logic next_nonzero;
  logic next_pivot;
  logic [9:0] search_nonzero;
  logic [9:0] lowest;
  logic [15:0] search_value;
  logic [15:0] bus_pivot;
  logic [15:0] bus_column;
  logic [3:0] unload_col;

  assign rotating = (state == ROTATE);
  assign eliminating = rotating && (step != 5'd0);
  assign more_columns = (column + 4'd1) < columns;

  // Search for a pivot as a column passes positions 18 and 17
  // Column 0 passes them during the walk, on the third and fourth shifts.
  // Column c + 1 passes them in steps 3 and 4 of column c, after its
  // elements have left the multipliers.
  assign first_nonzero = walk_insert && (inserts == 5'd2);
  assign first_pivot = walk_insert && (inserts == 5'd3);
  assign next_nonzero = rotating && (step == 5'd3) && more_columns;
  assign next_pivot = rotating && (step == 5'd4) && more_columns;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      search_nonzero[k] = open_rows[k] && (matrix[k][18] != 16'h0000);
    end
  end

  assign lowest = nonzero & (~nonzero + 10'd1);

  always_comb begin
    search_value = 16'h0000;
    for (int k = 0; k < 10; k++) begin
      if (lowest[k]) begin
        search_value = search_value | matrix[k][17];
      end
    end
  end

  // Broadcast the heads of the pivot row and the column row
  always_comb begin
    bus_pivot = 16'h0000;
    bus_column = 16'h0000;
    for (int k = 0; k < 10; k++) begin
      if (pivot_row[k]) begin
        bus_pivot = bus_pivot | matrix[k][0];
      end
      if (column_row[k]) begin
        bus_column = bus_column | matrix[k][0];
      end
    end
  end

  // Pivot inverse
  lrc_gf_inverter u_inverter (
    .clk(clk),
    .rst(rst),
    .start(invert_start),
    .operand(pivot_value),
    .ready(inverse_ready),
    .inverse(inverse)
  );

  // Walk bookkeeping and the search for the first pivot
  always_ff @(posedge clk) begin
    if (rst) begin
      inserts <= 5'd0;
      active_rows <= '0;
      first_singular <= 1'b0;
    end else if (walk_load) begin
      inserts <= 5'd0;
      active_rows <= walk_rows;
      first_singular <= 1'b0;
    end else if (walk_insert) begin
      inserts <= inserts + 5'd1;
      if (first_pivot) begin
        first_singular <= (nonzero == 10'd0);
      end
    end
  end

  // Sequence the column steps
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      invert_start <= 1'b0;
      solve_done <= 1'b0;
      solve_singular <= 1'b0;
      open_rows <= '0;
      nonzero <= '0;
      columns <= 4'd0;
      column <= 4'd0;
      column_row <= '0;
      pivot_row <= '0;
      next_pivot_row <= '0;
      step <= 5'd0;
    end else begin
      invert_start <= 1'b0;
      solve_done <= 1'b0;
      if (walk_load) begin
        open_rows <= walk_rows;
        column <= 4'd0;
        column_row <= 10'd1;
      end
      if (first_nonzero || next_nonzero) begin
        nonzero <= search_nonzero;
      end
      if ((first_pivot || next_pivot) && nonzero != 10'd0) begin
        next_pivot_row <= lowest;
        pivot_value <= search_value;
        invert_start <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (solve_start) begin
            columns <= solve_columns;
            if (first_singular) begin
              solve_done <= 1'b1;
              solve_singular <= 1'b1;
            end else begin
              state <= INVERT;
            end
          end
        end
        INVERT: begin
          if (!invert_start && inverse_ready) begin
            pivot_row <= next_pivot_row;
            state <= SCALE_LOAD;
          end
        end
        SCALE_LOAD: begin
          open_rows <= open_rows & ~column_row;
          state <= SCALE;
        end
        SCALE: begin
          step <= 5'd0;
          state <= ROTATE;
        end
        ROTATE: begin
          step <= step + 5'd1;
          if (next_pivot && nonzero == 10'd0) begin
            solve_done <= 1'b1;
            solve_singular <= 1'b1;
            state <= IDLE;
          end
          if (step == 5'(LAST_SHIFT)) begin
            if (more_columns) begin
              column <= column + 4'd1;
              column_row <= column_row << 1;
              if (inverse_ready) begin
                pivot_row <= next_pivot_row;
                state <= SCALE_LOAD;
              end else begin
                state <= INVERT;
              end
            end else if (columns != 4'd10) begin
              step <= {1'b0, columns};
              state <= ALIGN;
            end else begin
              solve_done <= 1'b1;
              solve_singular <= 1'b0;
              state <= IDLE;
            end
          end
        end
        ALIGN: begin
          step <= step + 5'd1;
          if (step == 5'd9) begin
            solve_done <= 1'b1;
            solve_singular <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Shift the inverse out, one column a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_wr_en <= 1'b0;
      inv_load_done <= 1'b0;
      unload_col <= 4'd0;
    end else begin
      inv_load_done <= 1'b0;
      if (unload_start) begin
        inv_wr_en <= 1'b1;
        unload_col <= 4'd0;
      end else if (inv_wr_en) begin
        unload_col <= unload_col + 4'd1;
        if (unload_col == 4'd9) begin
          inv_wr_en <= 1'b0;
          inv_load_done <= 1'b1;
        end
      end
    end
  end

  assign inv_wr_col = unload_col;

  // Hold the column row's stream for the pivot row, which takes its place
  always_ff @(posedge clk) begin
    if (rotating) begin
      column_value <= bus_column;
    end
  end

  for (genvar k = 0; k < 10; k++) begin : g_row
    logic [15:0] addend;
    logic [15:0] eliminated;
    logic [15:0] inserted;
    logic [WIDTH-1:0][15:0] ring;
    logic [WIDTH-1:0][15:0] ring_next;

    lrc_gf_multiplier u_multiplier (
      .multiplicand(factor[k]),
      .multiplier(operand[k]),
      .product(product[k])
    );

    // Choose what the product is added to
    // The pivot row is swapped into the column row, so that row k of the
    // inverse ends in row k: row c takes the scaled pivot row, and the pivot
    // row takes row c after elimination.
    always_comb begin
      if (column_row[k]) begin
        addend = 16'h0000;
      end else if (pivot_row[k]) begin
        addend = column_value;
      end else begin
        addend = ring[WIDTH-1];
      end
    end

    assign eliminated = addend ^ product[k];

    always_comb begin
      if (!walk_keep[k]) begin
        inserted = 16'h0000;
      end else if (walk_unit) begin
        inserted = 16'h0001;
      end else begin
        inserted = operand[k];
      end
    end

    // Shift the ring
    always_comb begin
      for (int x = 0; x < WIDTH - 2; x++) begin
        ring_next[x] = ring[x + 1];
      end
      ring_next[WIDTH-2] = eliminating ? eliminated : ring[WIDTH-1];
      ring_next[WIDTH-1] = walk_insert ? inserted : ring[0];
    end

    assign row_update[k] = walk_insert || (active_rows[k] && (rotating || (state == ALIGN) || inv_wr_en));

    lrc_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_update[k]),
      .scan_en(scan_en),
      .gated_clk(row_clk[k])
    );

    always_ff @(posedge row_clk[k]) begin
      ring <= ring_next;
    end

    assign matrix[k] = ring;

    // Operand: running power in the walk, head or broadcast in elimination
    always_ff @(posedge clk) begin
      if (walk_load) begin
        operand[k] <= 16'h0001;
      end else if (walk_step) begin
        operand[k] <= walk_restart[k] ? 16'h0001 : product[k];
      end else if (state == SCALE_LOAD) begin
        operand[k] <= (pivot_row[k] && !column_row[k]) ? bus_column : ring[0];
      end else if (rotating) begin
        operand[k] <= bus_pivot;
      end
    end

    // Factor: base in the walk, then the pivot inverse times the row's own element
    always_ff @(posedge clk) begin
      if (walk_load) begin
        factor[k] <= walk_base[k];
      end else if (state == SCALE_LOAD) begin
        factor[k] <= inverse;
      end else if (state == SCALE && !column_row[k]) begin
        factor[k] <= product[k];
      end
    end

    assign inv_wr_data[k] = ring[0];
  end

endmodule
