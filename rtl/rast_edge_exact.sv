// Exact edge from its rounded coefficients, shift and low bits, and its tie rule
module rast_edge_exact
  import rast_pkg::*;
(
  input  logic [EDGE_A_W-1:0] a_round,
  input  logic [EDGE_A_W-1:0] b_round,
  input  logic [EDGE_C_W-1:0] c_round,
  input  logic [4:0]          shift,
  input  logic [LOW_W-1:0]    low_a,
  input  logic [LOW_W-1:0]    low_b,
  input  logic [LOW_W-1:0]    low_c,
  output logic [48:0]         a_exact,
  output logic [48:0]         b_exact,
  output logic [55:0]         c_exact,
  output logic                top_left
);

  // sign-extended rounded values
  logic [48:0] a_wide;
  logic [48:0] b_wide;
  logic [55:0] c_wide;

  assign a_wide = {{(49 - EDGE_A_W){a_round[EDGE_A_W-1]}}, a_round};
  assign b_wide = {{(49 - EDGE_A_W){b_round[EDGE_A_W-1]}}, b_round};
  assign c_wide = {{(56 - EDGE_C_W){c_round[EDGE_C_W-1]}}, c_round};

  // The low bits lie below bit s, so OR is the sum. A crossing edge has
  // |c_r| < 2^30 and a full edge has s = 0, so C' fits 56 bits.
  assign a_exact = (a_wide << shift) | {24'd0, low_a};
  assign b_exact = (b_wide << shift) | {24'd0, low_b};
  assign c_exact = (c_wide << shift) | {31'd0, low_c};

  // top-left edge, A > 0 or A = 0 and B > 0
  logic a_zero;
  logic b_zero;
  logic a_positive;
  logic b_positive;

  assign a_zero = (a_round == '0) && (low_a == '0);
  assign b_zero = (b_round == '0) && (low_b == '0);
  assign a_positive = !a_round[EDGE_A_W-1] && !a_zero;
  assign b_positive = !b_round[EDGE_A_W-1] && !b_zero;
  assign top_left = a_positive || (a_zero && b_positive);

endmodule
