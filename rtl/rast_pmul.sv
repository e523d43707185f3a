// Perspective multiplier of one attribute: base + ((p r + 2^(drop-1)) >>> drop), clamped to [0, 2^OUT_W - 1].
// On a covered pixel |p| < 2^(OUT_W+10), so p = P >>> shift is kept in OUT_W+11
// bits. It is saturated there rather than cut, since any larger |p| moves the
// result past the clamp for every r >= 2^23, every drop up to 33 and every base,
// and the result then stays exact for any entry. r comes from the parent's
// register one stage after the plane.
module rast_pmul #(
  parameter int SUM_W = 39,
  parameter int OUT_W = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [SUM_W-1:0] plane,
  input  logic [4:0]       shift,
  input  logic [5:0]       drop,
  input  logic [OUT_W-1:0] base,
  input  logic [24:0]      recip,
  output logic [OUT_W-1:0] value
);

  localparam int SCALED_W  = OUT_W + 11;
  localparam int PRODUCT_W = SCALED_W + 24;
  localparam int UPPER_W   = PRODUCT_W - 5;
  localparam int HALF_W    = OUT_W + 3;

  // scale
  logic [SUM_W-1:0]    shifted;
  logic                fits;
  logic [SCALED_W-1:0] saturated;

  assign shifted = $signed(plane) >>> shift;
  assign fits = (shifted[SUM_W-1:SCALED_W-1] == '0) || (shifted[SUM_W-1:SCALED_W-1] == '1);
  assign saturated = fits ? shifted[SCALED_W-1:0] : {shifted[SUM_W-1], {(SCALED_W - 1){!shifted[SUM_W-1]}}};

  logic [SCALED_W-1:0] scaled_q;
  logic [5:0]          scaled_drop;
  logic [OUT_W-1:0]    scaled_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
      scaled_drop <= '0;
      scaled_base <= '0;
    end else begin
      scaled_q <= saturated;
      scaled_drop <= drop;
      scaled_base <= base;
    end
  end

  // multiply
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_W-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [UPPER_W-1:0] product_q;
  logic [5:0]         product_drop;
  logic [OUT_W-1:0]   product_base;

  // the low 5 bits never reach the result, since every drop is 6 or more
  assign product = $signed(scaled_q) * $signed({1'b0, recip});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      product_drop <= '0;
      product_base <= '0;
    end else begin
      product_q <= product[PRODUCT_W-1:5];
      product_drop <= scaled_drop;
      product_base <= scaled_base;
    end
  end

  // Shift to half an output step, which floors p r / 2^(drop-1), round by
  // adding one and halving, then add the base and clamp. Past +-2^(OUT_W+2)
  // half steps the clamp decides alone, so half is saturated there.
  logic [UPPER_W-1:0] halves;
  logic               halves_fit;
  logic [HALF_W-1:0]  half;
  logic [HALF_W:0]    incremented;
  logic [HALF_W:0]    rounded;
  logic [OUT_W+3:0]   total;

  assign halves = $signed(product_q) >>> (product_drop - 6'd6);
  assign halves_fit = (halves[UPPER_W-1:HALF_W-1] == '0) || (halves[UPPER_W-1:HALF_W-1] == '1);
  assign half = halves_fit ? halves[HALF_W-1:0] : {halves[UPPER_W-1], {(HALF_W - 1){!halves[UPPER_W-1]}}};
  assign incremented = {half[HALF_W-1], half} + 1'b1;
  assign rounded = {incremented[HALF_W], incremented[HALF_W:1]};
  assign total = {4'd0, product_base} + rounded;

  always_comb begin
    if (total[OUT_W+3]) begin
      value = '0;
    end else if (|total[OUT_W+2:OUT_W]) begin
      value = '1;
    end else begin
      value = total[OUT_W-1:0];
    end
  end

endmodule
