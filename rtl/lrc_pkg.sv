// Ilminster-LRC shared types

package lrc_pkg;

  // Sizes
  localparam int SECTORS_MAX = 192;
  localparam int DRIVES_MAX = 24;
  localparam int ROWS_MAX = 8;
  localparam int CHECKS_MAX = 10;
  localparam int LOCALS_MAX = 3;
  localparam int GLOBALS_MAX = 10;
  localparam int SYMBOL_BITS = 16;
  localparam int WORD_BITS = 64;

  // Field polynomial x^16 + x^12 + x^3 + x + 1, without the x^16 term
  localparam logic [15:0] GF_POLY = 16'h100B;

  // Status code bits
  localparam int FLAG_ERASURES = 0;
  localparam int FLAG_MAP = 1;
  localparam int FLAG_GEOMETRY = 2;
  localparam int FLAG_CHECKS = 3;
  localparam int FLAG_SINGULAR = 4;
  localparam int FLAG_LENGTH = 5;

  // Stripe context, copied at header acceptance
  typedef struct packed {
    logic [31:0] tag;
    logic [15:0] slices;
    logic [4:0] drives;
    logic [3:0] rows;
    logic [7:0] sectors;
    logic [191:0] erased;
    logic [7:0] erasures;
    logic [1:0] locals;
    logic [3:0] globals;
    logic [2:0][15:0] local_base;
    logic [9:0][15:0] global_base;
    logic [7:0] flags;
  } context_t;

  // Stripe as the sequencer and drain see it
  typedef struct packed {
    logic [31:0] tag;
    logic [15:0] slices;
    logic [4:0] drives;
    logic [3:0] rows;
    logic [7:0] sectors;
    logic [191:0] erased;
    logic [7:0] erasures;
    logic [7:0] flags;
  } job_t;

  // Scope of one selected check
  typedef struct packed {
    logic enable;
    logic local_check;
    logic [2:0] row;
  } scope_t;

  // Multiply by x, reduced
  function automatic logic [15:0] gf_mul_x(input logic [15:0] a);
    gf_mul_x = {a[14:0], 1'b0} ^ (a[15] ? GF_POLY : 16'h0000);
  endfunction

  // General product, reduced
  function automatic logic [15:0] gf_mul(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] shifted;
    logic [15:0] product;
    shifted = a;
    product = 16'h0000;
    for (int i = 0; i < 16; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = gf_mul_x(shifted);
    end
    gf_mul = product;
  endfunction

endpackage
