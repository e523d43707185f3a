// Perspective multiplier of one attribute: base + ((p r + 2^(drop-1)) >>> drop), clamped to [0, 2^OUT_W - 1].
// On a covered pixel |p| < 2^(OUT_W+10), so p = P >>> shift is cut to OUT_W+11
// bits. The planes' rounding can take a pixel of small Q far past either end,
// and the clamp brings it back. r comes from the reciprocal's last stage,
// beside the scale. The parent clocks each stage only when it takes a valid
// entry, and gives the rounding shift (drop - DROP_MIN) and the triangle's
// base in the product's stage.
module rast_pmul #(
  parameter int SUM_W = 42,
  parameter int OUT_W = 24,
  parameter int SHIFT = 21
) (
  input  logic             scale_clk,
  input  logic             product_clk,
  input  logic             rst_n,
  input  logic [SUM_W-1:0] plane,
  input  logic [4:0]       shift,
  input  logic [24:0]      recip,
  input  logic [5:0]       right,
  input  logic [OUT_W-1:0] base,
  output logic [OUT_W-1:0] value
);

  // SHIFT is the largest g of either format, so every drop is DROP_MIN or more
  localparam int DROP_MIN  = 24 - SHIFT;
  localparam int SCALED_W  = OUT_W + 11;
  localparam int PRODUCT_W = SCALED_W + 24;
  localparam int UPPER_W   = PRODUCT_W + 1 - DROP_MIN;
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
  // The register holds twice the product without the bits below half of the
  // smallest drop's step, which never reach the result.
  logic signed [PRODUCT_W-1:0] product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_W:0]          doubled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UPPER_W-1:0]          product_q;

  assign product = $signed(scaled_q) * $signed({1'b0, recip});
  assign doubled = {product, 1'b0};

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= doubled[PRODUCT_W:DROP_MIN];
    end
  end

  // Shift to half an output step, which floors p r / 2^(drop-1), round by
  // adding one and halving, then add the base and clamp. |f - f_0| stays
  // below 2^(SHIFT+8), so halves is cut to SHIFT+11 bits.
  logic [HALF_W-1:0] halves;
  logic [HALF_W:0]   incremented;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HALF_W:0]   rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HALF_W-1:0] total;

  assign halves = HALF_W'($signed(product_q) >>> right);
  assign incremented = {halves[HALF_W-1], halves} + 1'b1;
  assign rounded = {incremented[HALF_W], incremented[HALF_W:1]};
  assign total = {{(HALF_W - OUT_W){1'b0}}, base} + rounded[HALF_W-1:0];

  assign value = total[HALF_W-1] ? '0 : ((|total[HALF_W-2:OUT_W]) ? '1 : total[OUT_W-1:0]);

endmodule
