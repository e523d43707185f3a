// Pipelined reciprocal r = floor(2^47 / m) for a normalized 24-bit m, given as
// its fraction: m = 2^23 + fraction, so the stages carry 23 bits of it.
// A restoring divider retires two quotient bits per stage over twelve stages,
// so r leaves twelve advances after m enters. Since 2^23 <= m < 2^24, the
// quotient always lies in [2^23, 2^24] and the first step only decides whether
// m is exactly 2^23, the one case that gives 2^24. Each stage is clocked only
// when it takes a valid entry, and keeps its old contents otherwise; the
// fields that travel with m are delayed beside it by the parent, and the
// first twelve quotient bits wait for the last stage in a ring of rows.
// step_clk is the pipeline's clock, which ticks on each step (advance).
module rast_recip (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        advance,
  input  logic        valid,
  input  logic [22:0] fraction,
  output logic [24:0] quotient
);

  localparam int STAGES = 12;
  // the stage after which the first twelve quotient bits are final
  localparam int HANDOFF = 5;

  // restoring step, doubling the remainder and subtracting the divisor where it fits
  function automatic logic [24:0] divide_step(input logic [23:0] remainder, input logic [23:0] value);
    logic [24:0] doubled;
    // a trial that fits is below the divisor, so its bit 24 is always 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] trial;
    /* verilator lint_on UNUSEDSIGNAL */
    doubled = {remainder, 1'b0};
    trial = {1'b0, doubled} - {2'b00, value};
    if (trial[25]) begin
      return {1'b0, doubled[23:0]};
    end
    return {1'b1, trial[23:0]};
  endfunction

  // stage state
  logic [23:0]       remainder_q [STAGES-1];
  logic [22:0]       fraction_q  [STAGES-1];
  logic [23:0]       bits_q      [STAGES];
  logic [STAGES-2:0] valid_q;
  logic [STAGES-1:0] stage_clk;

  // valid_q[s] tells whether stage s holds a valid entry, which stage s + 1 loads next
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-3:0], valid};
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    logic load;

    if (stage == 0) begin : g_first
      assign load = advance && valid;
    end else begin : g_later
      assign load = advance && valid_q[stage-1];
    end

    rast_clock_gate u_stage_gate (
      .clk    (clk),
      .en     (load),
      .test_en(test_en),
      .gclk   (stage_clk[stage])
    );
  end

  // first step, bits 23 and 22
  logic        minimum;
  logic [23:0] start_remainder;
  logic [24:0] first_step;

  // Bit 23 is set for every m but 2^23, where the whole quotient is 2^24 and
  // we start from a zero remainder so that every later bit is 0 as well.
  assign minimum = fraction == '0;
  assign start_remainder = minimum ? 24'd0 : 24'd0 - {1'b1, fraction};
  assign first_step = divide_step(start_remainder, {1'b1, fraction});

  logic [23:0] first_remainder;
  logic [22:0] first_fraction;
  logic [1:0]  first_bits;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      first_remainder <= '0;
      first_fraction <= '0;
      first_bits <= '0;
    end else begin
      first_remainder <= first_step[23:0];
      first_fraction <= fraction;
      first_bits <= {~minimum, first_step[24]};
    end
  end

  assign remainder_q[0] = first_remainder;
  assign fraction_q[0] = first_fraction;
  assign bits_q[0] = {22'd0, first_bits};

  // two steps a stage
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    logic [24:0] upper_step;
    // the last stage keeps only the quotient bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] lower_step;
    /* verilator lint_on UNUSEDSIGNAL */

    assign upper_step = divide_step(remainder_q[stage-1], {1'b1, fraction_q[stage-1]});
    assign lower_step = divide_step(upper_step[23:0], {1'b1, fraction_q[stage-1]});

    logic [23:0] stage_bits;
    logic [21:0] earlier_bits;

    // past the handoff a stage carries only the bits found after it
    assign earlier_bits = (stage == HANDOFF + 1) ? '0 : bits_q[stage-1][21:0];

    always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        stage_bits <= '0;
      end else begin
        stage_bits <= {earlier_bits, upper_step[24], lower_step[24]};
      end
    end

    assign bits_q[stage] = stage_bits;

    // the last stage needs neither remainder nor divisor
    if (stage < STAGES - 1) begin : g_carry
      logic [23:0] stage_remainder;
      logic [22:0] stage_fraction;

      always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
        if (!rst_n) begin
          stage_remainder <= '0;
          stage_fraction <= '0;
        end else begin
          stage_remainder <= lower_step[23:0];
          stage_fraction <= fraction_q[stage-1];
        end
      end

      assign remainder_q[stage] = stage_remainder;
      assign fraction_q[stage] = stage_fraction;
    end
  end

  // The first twelve bits wait for the last stage in a ring of rows, written
  // one a step, instead of passing through six more stages.
  logic [11:0] early_bits;

  rast_delay_ring #(
    .WIDTH(12),
    .DEPTH(STAGES - 1 - HANDOFF)
  ) u_bits_ring (
    .clk     (clk),
    .step_clk(step_clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .advance (advance),
    .data_in (bits_q[HANDOFF][11:0]),
    .data_out(early_bits)
  );

  // bit 23 is clear only for m = 2^23
  assign quotient = {~early_bits[11], early_bits, bits_q[STAGES-1][11:0]};

endmodule
