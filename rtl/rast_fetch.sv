// Coefficient fetch: moves the oldest store slot to the traverser and the interpolator.
// When the store holds a slot and both consumers have room, we register the head
// slot and read words 0 to 3 from all banks on four consecutive cycles. The words
// reach the consumers two cycles after their read, and we time each fetch from
// the issue edge to the edge at which the interpolator registered word 0.
module rast_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // store
  input  logic         not_empty,
  input  logic [6:0]   head_slot,
  output logic         slot_done,
  output logic         rd_en,
  output logic [6:0]   rd_slot,
  output logic [1:0]   rd_word,
  input  logic [255:0] rd_data,

  // consumers
  input  logic         trav_free,
  input  logic         interp_free,
  input  logic         word0_loaded,
  output logic         coef_valid,
  output logic [1:0]   coef_word,
  output logic [255:0] coef_data,

  // latency report
  output logic         fetch_done,
  output logic [3:0]   fetch_latency
);

  // issue and read sequence
  logic       issue;
  logic       read_active;
  logic [6:0] read_slot;
  logic [1:0] read_word;

  // The head slot only moves after word 3, so we never issue while a read is active.
  assign issue = not_empty & trav_free & interp_free & ~read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_word <= '0;
    end else begin
      read_active <= issue | (read_active & (read_word != 2'd3));
      read_word <= read_word + {1'b0, read_active};
      if (issue) begin
        read_slot <= head_slot;
      end
    end
  end

  assign rd_en = read_active;
  assign rd_slot = read_slot;
  assign rd_word = read_word;
  assign slot_done = read_active & (read_word == 2'd3);

  // delivery, aligned with the banks' read registers
  logic [1:0] delivery_valid;
  logic [1:0] delivery_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivery_valid <= '0;
      delivery_word[0] <= '0;
      delivery_word[1] <= '0;
    end else begin
      delivery_valid <= {delivery_valid[0], read_active};
      delivery_word[0] <= read_word;
      delivery_word[1] <= delivery_word[0];
    end
  end

  assign coef_valid = delivery_valid[1];
  assign coef_word = delivery_word[1];
  assign coef_data = rd_data;

  // latency from issue to word 0 at the interpolator
  logic       timing;
  logic [3:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= 1'b0;
      elapsed <= '0;
    end else if (issue) begin
      timing <= 1'b1;
      elapsed <= '0;
    end else if (timing) begin
      timing <= ~word0_loaded;
      elapsed <= elapsed + {3'd0, elapsed != 4'hf};
    end
  end

  assign fetch_done = timing & word0_loaded;
  assign fetch_latency = elapsed;

  // The latency limit is 4 cycles, so a count past 4 fails even before word 0 shows up.
  // The check samples rst_n only to stay quiet in reset, which the lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  a_fetch_latency: assert property (@(posedge clk) disable iff (!rst_n) !timing || elapsed <= 4'd4);
  /* verilator lint_on SYNCASYNCNET */

endmodule
