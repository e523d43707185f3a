// Primitive store: 128 coefficient slots as a circular queue over four banks.
// Setup fills the tail slot one 64-bit word at a time and commits it; fetch
// reads the head slot from all four banks at once and releases it after word 3.
// Slot t lives in macro t[0] of every bank at address {t[6:1], word}, so a write
// only waits when it meets a read on the same macro, and then the read goes first.
module rast_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         test_mode,

  // write port from setup
  input  logic         wr_valid,
  input  logic [1:0]   wr_bank,
  input  logic [1:0]   wr_word,
  input  logic [63:0]  wr_data,
  output logic         wr_accept,
  output logic         not_full,
  input  logic         commit,

  // read port from fetch
  output logic         not_empty,
  output logic [6:0]   head_slot,
  input  logic         slot_done,
  input  logic         rd_en,
  input  logic [6:0]   rd_slot,
  input  logic [1:0]   rd_word,
  output logic [255:0] rd_data,

  output logic         busy
);

  // queue state
  logic [6:0] tail;
  logic [6:0] head;
  logic [7:0] count;
  logic       not_full_reg;
  logic       not_empty_reg;

  // write arbitration
  logic write;
  logic commit_taken;

  assign wr_accept = ~(rd_en & (rd_slot[0] == tail[0]));
  assign write = wr_valid & wr_accept;

  // A commit that comes with a refused word is held with it.
  assign commit_taken = commit & (wr_accept | ~wr_valid);

  // pointers and count
  logic [7:0] count_next;

  assign count_next = count + {7'd0, commit_taken} - {7'd0, slot_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      not_full_reg <= 1'b1;
      not_empty_reg <= 1'b0;
    end else begin
      tail <= tail + {6'd0, commit_taken};
      head <= head + {6'd0, slot_done};
      count <= count_next;
      not_full_reg <= ~count_next[7];
      not_empty_reg <= (count_next != 8'd0);
    end
  end

  assign not_full = not_full_reg;
  assign not_empty = not_empty_reg;
  assign head_slot = head;

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rast_bank u_bank (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_en  (test_en),
      .test_mode(test_mode),
      .rd_en    (rd_en),
      .rd_macro (rd_slot[0]),
      .rd_addr  ({rd_slot[6:1], rd_word}),
      .rd_data  (rd_data[64*b +: 64]),
      .wr_en    (write & (wr_bank == b[1:0])),
      .wr_macro (tail[0]),
      .wr_addr  ({tail[6:1], wr_word}),
      .wr_data  (wr_data)
    );
  end

  // reads in flight, up to the read register
  logic [1:0] read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], rd_en};
    end
  end

  assign busy = (count != 8'd0) | rd_en | (|read_pending);

  // queue discipline
  // The checks sample rst_n only to stay quiet in reset, which the lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  a_write_room: assert property (@(posedge clk) disable iff (!rst_n) !write || not_full_reg);
  a_commit_room: assert property (@(posedge clk) disable iff (!rst_n) !commit_taken || not_full_reg);
  a_release_read: assert property (@(posedge clk) disable iff (!rst_n) !slot_done || (rd_en && rd_word == 2'd3));
  a_read_head: assert property (@(posedge clk) disable iff (!rst_n) !rd_en || (not_empty_reg && rd_slot == head));
  /* verilator lint_on SYNCASYNCNET */

endmodule
