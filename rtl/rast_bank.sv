// One 64-bit bank of the primitive store: two macros and their read register
module rast_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        test_mode,

  // read port
  input  logic        rd_en,
  input  logic        rd_macro,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,

  // write port
  input  logic        wr_en,
  input  logic        wr_macro,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // macros
  logic [1:0]  read_hit;
  logic [1:0]  write_hit;
  logic [63:0] macro_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [7:0] addr;

    assign read_hit[m] = rd_en & (rd_macro == m[0]);
    assign write_hit[m] = wr_en & (wr_macro == m[0]);
    assign addr = read_hit[m] ? rd_addr : wr_addr;

    rast_sram_256x64 u_sram (
      .clk      (clk),
      .test_mode(test_mode),
      .men      (read_hit[m] | write_hit[m]),
      .wen      (write_hit[m]),
      .ren      (read_hit[m]),
      .addr     (addr),
      .din      (wr_data),
      .dout     (macro_data[m])
    );
  end

  // macro select, one stage behind the address
  logic read_valid;
  logic read_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_macro <= 1'b0;
    end else begin
      read_valid <= rd_en;
      read_macro <= rd_macro;
    end
  end

  // read register
  logic        read_clk;
  logic [63:0] read_data;

  rast_clock_gate u_read_gate (
    .clk    (clk),
    .en     (read_valid),
    .test_en(test_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_macro ? macro_data[1] : macro_data[0];
    end
  end

  assign rd_data = read_data;

  // single port, the store holds back a write that meets a read
  // The check samples rst_n only to stay quiet in reset, which the lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  a_single_port: assert property (@(posedge clk) disable iff (!rst_n) !(|(read_hit & write_hit)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
