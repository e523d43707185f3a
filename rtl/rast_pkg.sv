// Shared widths, field positions and codes of rast
package rast_pkg;

  // ports
  localparam int VTX_W  = 144;
  localparam int FRAG_W = 96;

  // vertex beat fields
  localparam int VTX_X     = 0;
  localparam int VTX_Y     = 24;
  localparam int VTX_W_POS = 48;
  localparam int VTX_Z     = 72;
  localparam int VTX_U     = 96;
  localparam int VTX_V     = 112;
  localparam int VTX_FOG   = 128;
  localparam int VTX_CTRL  = 136;

  // vertex beat kinds, ctrl[1:0]
  localparam logic [1:0] BEAT_VERTEX    = 2'd0;
  localparam logic [1:0] BEAT_BIN_OPEN  = 2'd1;
  localparam logic [1:0] BEAT_BIN_CLOSE = 2'd2;
  localparam logic [1:0] BEAT_RESERVED  = 2'd3;

  // fragment beat fields
  localparam int FRAG_X      = 0;
  localparam int FRAG_Y      = 11;
  localparam int FRAG_Z      = 21;
  localparam int FRAG_U      = 45;
  localparam int FRAG_V      = 61;
  localparam int FRAG_FOG    = 77;
  localparam int FRAG_INDEX  = 85;
  localparam int FRAG_EOT    = 94;
  localparam int FRAG_MARKER = 95;

  // store entry kinds, word 0 bits [241:240]
  localparam logic [1:0] ITEM_TRIANGLE  = 2'd0;
  localparam logic [1:0] ITEM_EMPTY     = 2'd1;
  localparam logic [1:0] ITEM_BIN_OPEN  = 2'd2;
  localparam logic [1:0] ITEM_BIN_CLOSE = 2'd3;

  // coefficient vector: word w of a slot is bits [256w+255:256w], bank b holds [256w+64b+63:256w+64b]
  localparam int CV_W = 1024;

  // word 0: rounded edges and item header
  localparam int CV_EDGE   = 0;      // edge i at CV_EDGE + 80*i
  localparam int CV_EDGE_A = 0;      // a_r[23:0] within an edge
  localparam int CV_EDGE_B = 24;     // b_r[23:0]
  localparam int CV_EDGE_C = 48;     // c_r[31:0]
  localparam int CV_KIND   = 240;    // [1:0]
  localparam int CV_COL    = 242;    // [4:0]
  localparam int CV_ROW    = 247;    // [3:0]
  localparam int CV_EXACT  = 251;    // edge i held exactly (s_i = 0) at CV_EXACT + i

  // words 1 to 3: exact edge low bits, the 1/w plane and the attribute planes
  localparam int CV_SHIFT    = 256;  // s_i[4:0] at CV_SHIFT + 5*i
  localparam int CV_LOW      = 271;  // lowA_i, lowB_i, lowC_i [24:0] at CV_LOW + 75*i + {0, 25, 50}
  localparam int CV_Q        = 496;  // qa, qb, qc in either format
  localparam int CV_WIDE     = 1022; // 1 for the wide planes
  localparam int CV_END      = 1023; // bits from here up are zero

  // narrow planes: 28-bit cofactors
  localparam int CV_N_OFFSET   = 583;  // k[2:0], the extra shift of qc and the c coefficients
  localparam int CV_N_BASE_Z   = 586;  // Z at vertex 0 [23:0]
  localparam int CV_N_BASE_U   = 610;  // u at vertex 0 [15:0]
  localparam int CV_N_BASE_V   = 626;  // v at vertex 0 [15:0]
  localparam int CV_N_BASE_FOG = 642;  // fog at vertex 0 [7:0]
  localparam int CV_N_PZ       = 650;  // za, zb, zc [30:0]
  localparam int CV_N_PU       = 743;  // ua, ub, uc [30:0]
  localparam int CV_N_PV       = 836;  // va, vb, vc [30:0]
  localparam int CV_N_PFOG     = 929;  // fa, fb, fc [30:0]

  // wide planes: 31-bit cofactors
  localparam int CV_W_OFFSET   = 592;
  localparam int CV_W_BASE_Z   = 595;
  localparam int CV_W_BASE_U   = 619;
  localparam int CV_W_BASE_V   = 635;
  localparam int CV_W_BASE_FOG = 651;
  localparam int CV_W_PZ       = 659;  // za, zb, zc [30:0]
  localparam int CV_W_PU       = 752;  // ua, ub, uc [30:0]
  localparam int CV_W_PV       = 845;  // va, vb, vc [30:0]
  localparam int CV_W_PFOG     = 938;  // fa, fb, fc [27:0]

  localparam int EDGE_A_W  = 24;
  localparam int EDGE_C_W  = 32;
  localparam int LOW_W     = 25;

  // plane fields of each format
  localparam int Q_N_W       = 29;
  localparam int Q_W_W       = 32;
  localparam int DIFF_N_W    = 31;
  localparam int DIFF_W_Z_W  = 31;
  localparam int DIFF_W_UV_W = 31;
  localparam int DIFF_W_FOG_W = 28;

  // fraction bits g of the difference planes, narrow and wide
  localparam int SHIFT_N_Z   = 21;
  localparam int SHIFT_N_UV  = 13;
  localparam int SHIFT_N_FOG = 5;
  localparam int SHIFT_W_Z   = 24;
  localparam int SHIFT_W_UV  = 16;
  localparam int SHIFT_W_FOG = 11;

  // plane coefficients as the interpolator holds them, wide enough for both formats
  localparam int COEF_Z_W  = 31;
  localparam int COEF_UV_W = 31;
  localparam int COEF_FOG_W = 31;

  // quad FIFO entry
  localparam int QUAD_W    = 14;     // {tag, token, kind[1:0], qy[4:0], qx[4:0]}

endpackage
