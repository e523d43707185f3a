// Quad FIFO with sixteen entries behind a registered read port
module rast_quad_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // write side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  // read side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             busy
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic             out_free;
  logic             mem_read;
  logic             mem_write;
  logic             bypass;

  // moves this cycle
  assign out_free  = ~out_valid | out_ready;
  assign mem_read  = out_free & (count != '0);
  assign bypass    = out_free & (count == '0) & push;
  assign mem_write = push & ~bypass;

  always_comb begin
    count_next = count;
    if (mem_write && !mem_read) begin
      count_next = count + 1'b1;
    end else if (mem_read && !mem_write) begin
      count_next = count - 1'b1;
    end
  end

  // storage, one clock gate a row
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] row;

    rast_clock_gate u_row_gate (
      .clk    (clk),
      .en     (mem_write & (write_ptr == PTR_W'(i))),
      .test_en(test_en),
      .gclk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= push_data;
      end
    end

    assign mem[i] = row;
  end

  // pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      full      <= 1'b0;
    end else begin
      assert (!(push && full))
        else $error("quad FIFO written while full");

      if (mem_write) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (mem_read) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      full  <= count_next == (PTR_W + 1)'(DEPTH);
    end
  end

  // read port; an entry skips the storage when it is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (out_free) begin
      // one choice for the data, so that no state is left without a next value
      out_valid <= mem_read | bypass;
      if (mem_read | bypass) begin
        out_data <= mem_read ? mem[read_ptr] : push_data;
      end
    end
  end

  assign busy = out_valid | (count != '0);

endmodule
