// Pipelined 24 x 24 multiplier with a two's complement a and a b that is
// signed or unsigned by b_unsigned. The operands are registered first, then
// radix-4 Booth digits of b select 13 partial products, which a carry-save
// tree reduces to two rows, and the last stage adds them. The product is
// valid three clock edges after the operands are presented.
module rast_mul24 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic        b_unsigned,
  output logic [47:0] p
);

  // operand registers
  logic [23:0] a_reg;
  logic [23:0] b_reg;
  logic        unsigned_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg        <= '0;
      b_reg        <= '0;
      unsigned_reg <= 1'b0;
    end else begin
      a_reg        <= a;
      b_reg        <= b;
      unsigned_reg <= b_unsigned;
    end
  end

  // Booth digits
  // b is taken as 25 bits, so an unsigned b never reads its top bit as a sign.
  logic        b_sign;
  logic [26:0] b_pad;

  assign b_sign = b_reg[23] & ~unsigned_reg;
  assign b_pad  = {b_sign, b_sign, b_reg, 1'b0};

  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_neg;

  always_comb begin
    for (int g = 0; g < 13; g++) begin
      digit_one[g] = b_pad[2*g+1] ^ b_pad[2*g];
      digit_two[g] = (b_pad[2*g+2] & ~b_pad[2*g+1] & ~b_pad[2*g]) | (~b_pad[2*g+2] & b_pad[2*g+1] & b_pad[2*g]);
      digit_neg[g] = b_pad[2*g+2] & ~(b_pad[2*g+1] & b_pad[2*g]);
    end
  end

  // partial product rows
  // Each row carries its inverted sign bit, and the constant in the last row
  // takes back the 2^24 that this adds per row, so no row is sign-extended.
  // The top digit is 0 or +1 in both modes, so its negate bit is left out.
  localparam logic [47:0] SIGN_FIX = 48'hAAAAAB000000;

  logic [24:0] a_once;
  logic [24:0] a_twice;
  logic [47:0] row [14];

  assign a_once  = {a_reg[23], a_reg};
  assign a_twice = {a_reg, 1'b0};

  always_comb begin
    logic [24:0] select;
    logic [24:0] part;
    logic [47:0] negs;

    negs = '0;
    for (int g = 0; g < 13; g++) begin
      select = ({25{digit_one[g]}} & a_once) | ({25{digit_two[g]}} & a_twice);
      part   = select ^ {25{digit_neg[g]}};
      row[g] = 48'({~part[24], part[23:0]}) << (2 * g);
      if (g < 12) begin
        negs[2*g] = digit_neg[g];
      end
    end
    row[13] = SIGN_FIX | negs;
  end

  // carry-save tree, 14 rows to 2 in six levels
  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [47:0] level1 [10];
  logic [47:0] level2 [7];
  logic [47:0] level3 [5];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];
  logic [47:0] level6 [2];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      {level1[2*n+1], level1[2*n]} = compress(row[3*n], row[3*n+1], row[3*n+2]);
    end
    level1[8] = row[12];
    level1[9] = row[13];

    for (int n = 0; n < 3; n++) begin
      {level2[2*n+1], level2[2*n]} = compress(level1[3*n], level1[3*n+1], level1[3*n+2]);
    end
    level2[6] = level1[9];

    for (int n = 0; n < 2; n++) begin
      {level3[2*n+1], level3[2*n]} = compress(level2[3*n], level2[3*n+1], level2[3*n+2]);
    end
    level3[4] = level2[6];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  // carry-save registers
  logic [47:0] sum_reg;
  logic [47:0] carry_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_reg   <= '0;
      carry_reg <= '0;
    end else begin
      sum_reg   <= level6[0];
      carry_reg <= level6[1];
    end
  end

  // The top digit reads b[23] and two copies of the sign, so it is never negative.
  // The check samples rst_n only to stay quiet in reset, which the lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  a_top_digit: assert property (@(posedge clk) disable iff (!rst_n) !digit_neg[12]);
  /* verilator lint_on SYNCASYNCNET */

  // final add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= sum_reg + carry_reg;
    end
  end

endmodule
