// Delay of DEPTH pipeline steps for fields that pass unchanged beside a pipeline
// that moves on one enable. DEPTH-1 rows are written in turn, each on its own
// gated clock, and the output register takes the oldest row in the step that
// overwrites it. The output is that of a DEPTH-stage shift register with the
// same enable and reset, while each step clocks one row instead of every stage.
// step_clk is the pipeline's clock, which ticks on each step (advance).
module rast_delay_ring #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             step_clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int ROWS = DEPTH - 1;
  localparam int POINTER_W = $clog2(ROWS);

  logic [POINTER_W-1:0] pointer;
  logic [WIDTH-1:0]     row [ROWS];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      data_out <= '0;
    end else begin
      pointer <= (pointer == POINTER_W'(ROWS - 1)) ? '0 : pointer + 1'b1;
      data_out <= row[pointer];
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic row_clk;

    rast_clock_gate u_row_gate (
      .clk    (clk),
      .en     (advance && (pointer == POINTER_W'(r))),
      .test_en(test_en),
      .gclk   (row_clk)
    );

    logic [WIDTH-1:0] row_q;

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= data_in;
      end
    end

    assign row[r] = row_q;
  end

endmodule
