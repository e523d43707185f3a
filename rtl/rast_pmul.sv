// Perspective multiplier of one attribute, which scales p, multiplies it by r, then rounds, shifts and clamps.
// p = P >>> h goes on only below 2^(OUT_W+11), since a larger p gives at least
// 2^OUT_W for every r >= 2^23 and every shift up to 34, and a negative P gives 0.
// So the multiplier is OUT_W+11 by 25 bits, unsigned, and two flags carry the rest
// of the clamp. r and shift come from the parent's registers one and two stages
// after the plane.
module rast_pmul #(
  parameter int SUM_W = 53,
  parameter int OUT_W = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SUM_W-1:0] plane,
  input  logic [4:0]       drop,
  input  logic [24:0]      recip,
  input  logic [3:0]       shift,
  output logic [OUT_W-1:0] value
);

  localparam int SCALED_W = OUT_W + 11;
  localparam int PRODUCT_W = SCALED_W + 25;
  localparam int UPPER_W = PRODUCT_W - 23;

  // scale
  logic [SUM_W-1:0] dropped;
  logic             negative;
  logic             oversize;

  assign dropped = $signed(plane) >>> drop;
  assign negative = plane[SUM_W-1];
  assign oversize = !negative && (|dropped[SUM_W-1:SCALED_W]);

  logic [SCALED_W-1:0] scaled_q;
  logic                scaled_negative;
  logic                scaled_oversize;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
      scaled_negative <= 1'b0;
      scaled_oversize <= 1'b0;
    end else begin
      scaled_q <= dropped[SCALED_W-1:0];
      scaled_negative <= negative;
      scaled_oversize <= oversize;
    end
  end

  // multiply
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_W-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UPPER_W-1:0]   product_q;
  logic                 product_negative;
  logic                 product_oversize;

  // the low 23 bits only feed the carries, since every shift is 24 or more and the rounding bit is bit 23 or above
  assign product = PRODUCT_W'(scaled_q) * PRODUCT_W'(recip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      product_negative <= 1'b0;
      product_oversize <= 1'b0;
    end else begin
      product_q <= product[PRODUCT_W-1:23];
      product_negative <= scaled_negative;
      product_oversize <= scaled_oversize;
    end
  end

  // round at half an output step, shift by the rest, then clamp to [0, 2^OUT_W - 1]
  logic [UPPER_W:0] rounded;
  logic [UPPER_W:0] shifted;
  logic             overflow;

  assign rounded = {1'b0, product_q} + ((UPPER_W + 1)'(1) << shift);
  assign shifted = rounded >> ({1'b0, shift} + 5'd1);
  assign overflow = |shifted[UPPER_W:OUT_W];

  always_comb begin
    if (product_negative) begin
      value = '0;
    end else if (product_oversize || overflow) begin
      value = '1;
    end else begin
      value = shifted[OUT_W-1:0];
    end
  end

endmodule
