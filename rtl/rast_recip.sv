// Pipelined reciprocal r = floor(2^47 / m) for a normalized 24-bit m.
// A restoring divider retires two quotient bits per stage over twelve stages,
// so r and the pass-through bits leave twelve clk edges after m enters. Since
// 2^23 <= m < 2^24, the quotient always lies in [2^23, 2^24] and the first
// step only decides whether m is exactly 2^23, the one case that gives 2^24.
module rast_recip #(
  parameter int PASS_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [23:0]       divisor,
  input  logic [PASS_W-1:0] pass_in,
  output logic [24:0]       quotient,
  output logic [PASS_W-1:0] pass_out
);

  localparam int STAGES = 12;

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
  logic [23:0]       divisor_q   [STAGES-1];
  logic [23:0]       bits_q      [STAGES];
  logic [PASS_W-1:0] pass_q      [STAGES];

  // first step, bits 23 and 22
  logic        minimum;
  logic [23:0] start_remainder;
  logic [24:0] first_step;

  // Bit 23 is set for every m but 2^23, where the whole quotient is 2^24 and
  // we start from a zero remainder so that every later bit is 0 as well.
  assign minimum = divisor == 24'h800000;
  assign start_remainder = minimum ? 24'd0 : 24'd0 - divisor;
  assign first_step = divide_step(start_remainder, divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q[0] <= '0;
      divisor_q[0] <= '0;
      bits_q[0] <= '0;
      pass_q[0] <= '0;
    end else begin
      remainder_q[0] <= first_step[23:0];
      divisor_q[0] <= divisor;
      bits_q[0] <= {22'd0, ~minimum, first_step[24]};
      pass_q[0] <= pass_in;
    end
  end

  // two steps a stage
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    logic [24:0] upper_step;
    // the last stage keeps only the quotient bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] lower_step;
    /* verilator lint_on UNUSEDSIGNAL */

    assign upper_step = divide_step(remainder_q[stage-1], divisor_q[stage-1]);
    assign lower_step = divide_step(upper_step[23:0], divisor_q[stage-1]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bits_q[stage] <= '0;
        pass_q[stage] <= '0;
      end else begin
        bits_q[stage] <= {bits_q[stage-1][21:0], upper_step[24], lower_step[24]};
        pass_q[stage] <= pass_q[stage-1];
      end
    end

    // the last stage needs neither remainder nor divisor
    if (stage < STAGES - 1) begin : g_carry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder_q[stage] <= '0;
          divisor_q[stage] <= '0;
        end else begin
          remainder_q[stage] <= lower_step[23:0];
          divisor_q[stage] <= divisor_q[stage-1];
        end
      end
    end
  end

  // bit 23 is clear only for m = 2^23
  assign quotient = {~bits_q[STAGES-1][23], bits_q[STAGES-1]};
  assign pass_out = pass_q[STAGES-1];

endmodule
