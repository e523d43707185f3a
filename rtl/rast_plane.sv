// Plane a x + b y + (c << offset) at one pixel, in two's complement wide enough for a tile
module rast_plane #(
  parameter int COEF_W = 25
) (
  input  logic [COEF_W-1:0] a,
  input  logic [COEF_W-1:0] b,
  input  logic [COEF_W-1:0] c,
  input  logic [2:0]        offset,
  input  logic [5:0]        x,
  input  logic [5:0]        y,
  output logic [COEF_W+7:0] value
);

  // |a x + b y| < 2^(COEF_W+6) and |c << offset| <= 2^(COEF_W+6)
  localparam int SUM_W = COEF_W + 8;

  logic [SUM_W-1:0] a_wide;
  logic [SUM_W-1:0] b_wide;
  logic [SUM_W-1:0] c_wide;

  assign a_wide = {{8{a[COEF_W-1]}}, a};
  assign b_wide = {{8{b[COEF_W-1]}}, b};
  assign c_wide = {{8{c[COEF_W-1]}}, c};

  assign value = a_wide * SUM_W'(x) + b_wide * SUM_W'(y) + (c_wide << offset);

endmodule
