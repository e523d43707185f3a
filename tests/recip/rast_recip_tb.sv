// Every normalized divisor through the reciprocal, with stalls and bubbles
module rast_recip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STEPS = 12;
  localparam int FRACTIONS = 1 << 23;
  localparam logic [22:0] SCRAMBLE = 23'h5A3C95;
  localparam logic [22:0] OFFSET = 23'h2D51E3;
  localparam longint unsigned DIVIDEND = 64'd1 << 47;
  localparam int REPORTED = 10;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        advance = 1'b0;
  logic        valid = 1'b0;
  logic [22:0] fraction = '0;
  logic        step_clk;
  logic [24:0] quotient;

  always #3.75 clk = ~clk;

  rast_clock_gate u_step_gate (
    .clk    (clk),
    .en     (advance),
    .test_en(1'b0),
    .gclk   (step_clk)
  );

  rast_recip dut (
    .clk     (clk),
    .step_clk(step_clk),
    .rst_n   (rst_n),
    .test_en (1'b0),
    .advance (advance),
    .valid   (valid),
    .fraction(fraction),
    .quotient(quotient)
  );

  // The k-th entry is fraction k * SCRAMBLE + OFFSET, a bijection on 23 bits, so
  // neighbouring entries differ in most bits and every fraction is taken once.
  function automatic logic [22:0] scrambled(input int index);
    return 23'(index) * SCRAMBLE + OFFSET;
  endfunction

  function automatic logic [24:0] reference(input logic [22:0] value);
    longint unsigned divisor;
    divisor = (64'd1 << 23) | 64'(value);
    return 25'(DIVIDEND / divisor);
  endfunction

  // Deterministic pattern source. The xorshift seed is fixed, so every run
  // sees the same stalls and bubbles.
  logic [31:0] noise = 32'h1D87_2C4B;

  function automatic logic [31:0] next_noise(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // What each step of the pipeline holds, oldest last
  logic        slot_valid    [STEPS];
  logic [22:0] slot_fraction [STEPS];
  logic        slot_fresh;
  logic        slot_failed;

  int entered = 0;
  int checked = 0;
  int mismatches = 0;
  int misordered = 0;
  longint cycles = 0;
  longint steps = 0;
  longint stalls = 0;
  longint bubbles = 0;
  logic seen_minimum = 1'b0;
  logic seen_maximum = 1'b0;

  // segment kinds
  typedef enum logic [1:0] {RUN, BUBBLE, STALL, MIXED} segment_t;
  segment_t segment = RUN;
  int segment_left = 0;

  task automatic check_slot();
    logic [22:0] value;
    logic [24:0] expected;

    value = slot_fraction[STEPS-1];
    expected = reference(value);

    if (slot_fresh) begin
      if (value !== scrambled(checked)) begin
        misordered++;
      end
      checked++;
      slot_failed = 1'b0;
      seen_minimum |= value == '0;
      seen_maximum |= value == '1;
    end

    // a value that changes during a stall is counted once
    if (quotient !== expected && !slot_failed) begin
      mismatches++;
      slot_failed = 1'b1;
      if (mismatches <= REPORTED) begin
        $display("recip: m = 0x%06h gives 0x%07h, expected 0x%07h", {1'b1, value}, quotient, expected);
      end
    end
  endtask

  task automatic choose_segment();
    noise = next_noise(noise);
    case (noise[3:0])
      4'd0, 4'd1: begin
        segment = BUBBLE;
        segment_left = 1 + int'(noise[8:4] % 5'd20);
      end
      4'd2, 4'd3: begin
        segment = STALL;
        segment_left = 1 + int'(noise[8:4] % 5'd20);
      end
      4'd4, 4'd5: begin
        segment = MIXED;
        segment_left = 1 + int'(noise[10:4]);
      end
      default: begin
        segment = RUN;
        segment_left = 1 + int'(noise[11:4]);
      end
    endcase
  endtask

  task automatic drive_next();
    logic take;
    logic move;

    if (segment_left == 0) begin
      choose_segment();
    end
    segment_left--;
    noise = next_noise(noise);

    case (segment)
      RUN: begin
        move = 1'b1;
        take = 1'b1;
      end
      BUBBLE: begin
        move = 1'b1;
        take = 1'b0;
      end
      STALL: begin
        move = 1'b0;
        take = noise[0];
      end
      default: begin
        move = noise[1:0] != 2'b00;
        take = noise[3:2] != 2'b00;
      end
    endcase

    // past the last entry only bubbles drain the pipeline
    if (entered == FRACTIONS) begin
      take = 1'b0;
    end

    advance = move;
    valid = take;

    // stalled and bubble cycles carry noise on the fraction
    if (move && take) begin
      fraction = scrambled(entered);
      entered++;
    end else begin
      fraction = noise[30:8];
    end

    if (!move) begin
      stalls++;
    end else if (!take) begin
      bubbles++;
    end
  endtask

  initial begin
    for (int s = 0; s < STEPS; s++) begin
      slot_valid[s] = 1'b0;
      slot_fraction[s] = '0;
    end
    slot_fresh = 1'b0;
    slot_failed = 1'b0;

    // reset
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Inputs change on the falling edge, while the gate latches are open and
    // every gated clock is low. Each falling edge first records what the
    // rising edge before it took.
    while (checked < FRACTIONS || entered < FRACTIONS) begin
      @(negedge clk);
      cycles++;

      slot_fresh = 1'b0;
      if (advance) begin
        steps++;
        for (int s = STEPS - 1; s > 0; s--) begin
          slot_valid[s] = slot_valid[s-1];
          slot_fraction[s] = slot_fraction[s-1];
        end
        slot_valid[0] = valid;
        slot_fraction[0] = fraction;
        slot_fresh = slot_valid[STEPS-1];
      end

      if (slot_valid[STEPS-1]) begin
        check_slot();
      end

      if (cycles > 4 * longint'(FRACTIONS)) begin
        break;
      end

      drive_next();
    end

    // verdict
    $display("recip: %0d cycles, %0d steps, %0d stall cycles, %0d bubbles", cycles, steps, stalls, bubbles);
    $display("recip: m = 2^23 %s, m = 2^24 - 1 %s", seen_minimum ? "checked" : "missed",
             seen_maximum ? "checked" : "missed");
    if (mismatches == 0 && misordered == 0 && checked == FRACTIONS && seen_minimum && seen_maximum) begin
      $display("recip: PASS, %0d values checked, 0 mismatches", checked);
    end else begin
      $display("recip: FAIL, %0d values checked of %0d, %0d mismatches, %0d out of order", checked, FRACTIONS,
               mismatches, misordered);
    end
    $finish;
  end

endmodule
