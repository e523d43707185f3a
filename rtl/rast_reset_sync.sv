// Reset synchronizer: asserts at once, releases on the second clock edge
module rast_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_reg <= 2'b00;
    end else begin
      sync_reg <= {sync_reg[0], 1'b1};
    end
  end

  // test_mode hands the raw reset to the flops, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : sync_reg[1];

endmodule
