// rast: homogeneous rasterizer and attribute interpolator.
// Vertex beats enter setup, which writes each triangle's coefficients into the
// primitive store. Fetch reads one entry at a time into the traverser and the
// interpolator; the traverser walks the tile into quads, and the interpolator
// turns every covered pixel into one fragment beat.
module rast
  import rast_pkg::*;
#(
  parameter int STACK_DEPTH = 12
) (
  // core clock and reset
  input  logic              clk,
  // Each reset also enters the other domain as data, through a synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // vertex port
  input  logic              vtx_valid,
  input  logic [VTX_W-1:0]  vtx_data,
  output logic              vtx_ready,

  // fragment port
  output logic              frag_valid,
  output logic [FRAG_W-1:0] frag_data,
  input  logic              frag_ready,

  // APB
  input  logic              pclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              presetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // test
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_p;
  logic apb_rst_n_c;
  logic xing_rst_n_c;
  logic xing_rst_n_p;

  rast_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rast_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // Each domain samples the other's reset as data, so the crossing's ends enter and
  // leave reset on their own clock edges. These samplers are cleared by the raw reset
  // of their own domain, so they already hold the other reset when that domain leaves reset.
  rast_sync u_core_state_p (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (rst_n),
    .q    (core_rst_n_p)
  );

  rast_sync u_apb_state_c (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (presetn),
    .q    (apb_rst_n_c)
  );

  // Either reset holds both ends of the register crossing. test_mode leaves each end
  // to its own reset, so scan controls it directly.
  assign xing_rst_n_c = core_rst_n & (apb_rst_n_c | test_mode);
  assign xing_rst_n_p = apb_rst_n & (core_rst_n_p | test_mode);

  // register crossing
  logic        xreq_toggle;
  logic        xreq_write;
  logic [5:0]  xreq_addr;
  logic [31:0] xreq_wdata;
  logic        xack_toggle;
  logic [31:0] xack_rdata;
  logic        xack_err;

  // core-side control and events
  logic       ctrl_enable;
  logic       ev_triangle;
  logic       ev_empty;
  logic       ev_error;
  logic       setup_done;
  logic [7:0] setup_cycles;
  logic       fetch_done;
  logic [3:0] fetch_latency;
  logic [4:0] stack_level;
  logic       setup_busy;
  logic       store_busy;
  logic       trav_busy;
  logic       interp_busy;

  // store write port
  logic        wr_valid;
  logic [1:0]  wr_bank;
  logic [1:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_accept;
  logic        store_not_full;
  logic        wr_commit;

  // store read port
  logic        store_not_empty;
  logic [6:0]  head_slot;
  logic        rd_release;
  logic        rd_en;
  logic [6:0]  rd_slot;
  logic [1:0]  rd_word;
  logic [255:0] rd_data;

  // coefficient delivery
  logic         coef_valid;
  logic [1:0]   coef_word;
  logic [255:0] coef_data;
  logic         trav_free;
  logic         interp_free;
  logic         word0_loaded;

  // quads
  logic              quad_valid;
  logic [QUAD_W-1:0] quad_data;
  logic              quad_ready;

  rast_apb u_apb (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .xing_rst_n  (xing_rst_n_p),
    .core_rst_n_p(core_rst_n_p),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .req_toggle  (xreq_toggle),
    .req_write   (xreq_write),
    .req_addr    (xreq_addr),
    .req_wdata   (xreq_wdata),
    .ack_toggle  (xack_toggle),
    .ack_rdata   (xack_rdata),
    .ack_err     (xack_err)
  );

  rast_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .xing_rst_n   (xing_rst_n_c),
    .test_en      (scan_en),
    .req_toggle   (xreq_toggle),
    .req_write    (xreq_write),
    .req_addr     (xreq_addr),
    .req_wdata    (xreq_wdata),
    .ack_toggle   (xack_toggle),
    .ack_rdata    (xack_rdata),
    .ack_err      (xack_err),
    .enable       (ctrl_enable),
    .ev_triangle  (ev_triangle),
    .ev_empty     (ev_empty),
    .ev_error     (ev_error),
    .ev_fragment  (frag_valid & frag_ready & ~frag_data[FRAG_MARKER]),
    .setup_done   (setup_done),
    .setup_cycles (setup_cycles),
    .fetch_done   (fetch_done),
    .fetch_latency(fetch_latency),
    .stack_level  (stack_level),
    .busy         (setup_busy | store_busy | trav_busy | interp_busy)
  );

  rast_setup u_setup (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .vtx_valid     (vtx_valid),
    .vtx_data      (vtx_data),
    .vtx_ready     (vtx_ready),
    .enable        (ctrl_enable),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .wr_accept     (wr_accept),
    .store_not_full(store_not_full),
    .commit        (wr_commit),
    .ev_triangle   (ev_triangle),
    .ev_empty      (ev_empty),
    .ev_error      (ev_error),
    .setup_done    (setup_done),
    .setup_cycles  (setup_cycles),
    .busy          (setup_busy)
  );

  rast_store u_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_en  (scan_en),
    .test_mode(test_mode),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_word  (wr_word),
    .wr_data  (wr_data),
    .wr_accept(wr_accept),
    .not_full (store_not_full),
    .commit   (wr_commit),
    .not_empty(store_not_empty),
    .head_slot(head_slot),
    .slot_done(rd_release),
    .rd_en    (rd_en),
    .rd_slot  (rd_slot),
    .rd_word  (rd_word),
    .rd_data  (rd_data),
    .busy     (store_busy)
  );

  rast_fetch u_fetch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .not_empty    (store_not_empty),
    .head_slot    (head_slot),
    .slot_done    (rd_release),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_word      (rd_word),
    .rd_data      (rd_data),
    .trav_free    (trav_free),
    .interp_free  (interp_free),
    .word0_loaded (word0_loaded),
    .coef_valid   (coef_valid),
    .coef_word    (coef_word),
    .coef_data    (coef_data),
    .fetch_done   (fetch_done),
    .fetch_latency(fetch_latency)
  );

  rast_trav #(
    .STACK_DEPTH(STACK_DEPTH)
  ) u_trav (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .coef_valid (coef_valid),
    .coef_word  (coef_word),
    .coef_data  (coef_data),
    .trav_free  (trav_free),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_ready (quad_ready),
    .stack_level(stack_level),
    .busy       (trav_busy)
  );

  rast_interp u_interp (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .coef_valid  (coef_valid),
    .coef_word   (coef_word),
    .coef_data   (coef_data),
    .interp_free (interp_free),
    .word0_loaded(word0_loaded),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data),
    .quad_ready  (quad_ready),
    .frag_valid  (frag_valid),
    .frag_data   (frag_data),
    .frag_ready  (frag_ready),
    .busy        (interp_busy)
  );

endmodule
