// Perspective multiplier of one attribute: base + ((p r + 2^(drop-1)) >>> drop), clamped to [0, 2^OUT_W - 1].
// On a covered pixel |p| < 2^(OUT_W+10), so p = P >>> shift is cut to OUT_W+11
// bits. The floors of the planes only lower the result, which stays below
// 2^OUT_W + 2, so only Z needs the upper clamp (CLAMP_HIGH). r comes from the
// reciprocal's last stage, beside the scale. The parent clocks each stage
// only when it takes a valid entry, and gives the rounding shift (drop - 3)
// and the triangle's base in the product's stage.
module rast_pmul #(
  parameter int SUM_W      = 42,
  parameter int OUT_W      = 24,
  parameter int SHIFT      = 21,
  parameter bit CLAMP_HIGH = 1'b0
) (
  input  logic             scale_clk,
  input  logic             product_clk,
  input  logic             rst_n,
  input  logic [SUM_W-1:0] plane,
  input  logic [4:0]       shift,
  input  logic [24:0]      recip,
  input  logic [4:0]       right,
  input  logic [OUT_W-1:0] base,
  output logic [OUT_W-1:0] value
);

  localparam int SCALED_W  = OUT_W + 11;
  localparam int PRODUCT_W = SCALED_W + 24;
  localparam int UPPER_W   = PRODUCT_W - 2;
  localparam int HALF_W    = SHIFT + 11;

  // scale
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W-1:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted = $signed(plane) >>> shift;

  logic [SCALED_W-1:0] scaled_q;

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
    end else begin
      scaled_q <= shifted[SCALED_W-1:0];
    end
  end

  // multiply
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_W-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UPPER_W-1:0] product_q;

  // the low 2 bits never reach the result, since every drop is 3 or more
  assign product = $signed(scaled_q) * $signed({1'b0, recip});

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= product[PRODUCT_W-1:2];
    end
  end

  // Shift to half an output step, which floors p r / 2^(drop-1), round by
  // adding one and halving, then add the base and clamp. A small Q magnifies
  // the floors of the planes and can take the result far below 0, but
  // |f - f_0| < 2^OUT_W + 254 2^SHIFT keeps |halves| below 2^(SHIFT+10), so
  // halves is cut to SHIFT+11 bits. Of total, only the sign and bit OUT_W for
  // Z are read.
  logic [HALF_W-1:0] halves;
  logic [HALF_W:0]   incremented;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HALF_W:0]   rounded;
  logic [HALF_W-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign halves = HALF_W'($signed(product_q) >>> right);
  assign incremented = {halves[HALF_W-1], halves} + 1'b1;
  assign rounded = {incremented[HALF_W], incremented[HALF_W:1]};
  assign total = {{(HALF_W - OUT_W){1'b0}}, base} + rounded[HALF_W-1:0];

  if (CLAMP_HIGH) begin : g_clamp_both
    assign value = total[HALF_W-1] ? '0 : (total[OUT_W] ? '1 : total[OUT_W-1:0]);
  end else begin : g_clamp_low
    assign value = total[HALF_W-1] ? '0 : total[OUT_W-1:0];
  end

endmodule
