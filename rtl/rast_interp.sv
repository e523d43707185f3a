// The interpolator turns every covered pixel of the traverser's quads into one fragment beat.
// Each triangle's four coefficient words fill one of two buffers, used in turn, and a
// buffer is freed once the triangle's token has passed the last read, of the bases. Bin
// opens, bin closes and empty triangles take no buffer and pass only a token. Quads take
// three stages to an exact coverage mask, and a serializer issues the covered pixels
// one a cycle through the 1/w plane, the reciprocal and four perspective multipliers,
// which add each quotient to the attribute's value at vertex 0.
// A hold register keeps each fragment until the next entry shows whether it ends its
// triangle, and the pipeline moves on one enable that the output queue drives from a flop.
module rast_interp
  import rast_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // coefficients
  input  logic              coef_valid,
  input  logic [1:0]        coef_word,
  input  logic [255:0]      coef_data,
  output logic              interp_free,
  output logic              word0_loaded,

  // quads
  input  logic              quad_valid,
  input  logic [QUAD_W-1:0] quad_data,
  output logic              quad_ready,

  // fragments
  output logic              frag_valid,
  output logic [FRAG_W-1:0] frag_data,
  input  logic              frag_ready,

  output logic              busy
);

  // exact edge widths
  localparam int A_W = 49;
  localparam int C_W = 56;
  localparam int E_W = 57;

  // plane sums over a tile
  localparam int Q_SUM_W   = Q_W_W + 8;
  localparam int SUM_Z_W   = COEF_Z_W + 8;
  localparam int SUM_UV_W  = COEF_UV_W + 8;
  localparam int SUM_FOG_W = COEF_FOG_W + 8;

  // plane fields, counted from CV_Q
  localparam int PLANE_W = CV_END - CV_Q;
  localparam int WIDE    = CV_WIDE - CV_Q;

  // word 1 holds the shifts, the low bits and the start of qa, word 3 the end of the planes
  localparam int W1_SHIFT = CV_SHIFT - 256;
  localparam int W1_LOW   = CV_LOW - 256;
  localparam int W1_PLANE = CV_Q - 256;
  localparam int W3_PLANE = CV_END - 768;

  // pipeline entry, in which a token carries its item's tile in x[5:1] and y[5:1]
  typedef struct packed {
    logic       valid;
    logic       token;
    logic [1:0] kind;
    logic       tag;
    logic [5:0] x;
    logic [5:0] y;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  // past the reciprocal, where x and y are local to the tile and the valid bit
  // moves apart
  typedef struct packed {
    logic       token;
    logic [1:0] kind;
    logic       tag;
    logic [5:0] x;
    logic [5:0] y;
  } tail_t;

  // pipeline enable, from the output queue
  logic advance;
  logic stall;

  assign advance = !stall;

  // coefficient buffers

  logic       word0_in;
  logic       word0_triangle;
  logic       body_in;
  logic       word3_in;
  logic       words_stale;
  logic       load_buf;
  logic       write_buf;
  logic [1:0] buf_busy;
  logic [1:0] buf_loaded;
  logic [1:0] buf_release;
  logic [1:0] buf_busy_next;
  logic [1:0] buf_loaded_next;
  logic       load_buf_next;
  logic       interp_full;

  // Words 1 to 3 of a header-only item are stale in the store, so they write no buffer.
  assign word0_in = coef_valid && (coef_word == 2'd0);
  assign word0_triangle = word0_in && (coef_data[CV_KIND +: 2] == ITEM_TRIANGLE);
  assign body_in = coef_valid && (coef_word != 2'd0) && !words_stale;
  assign word3_in = body_in && (coef_word == 2'd3);

  // a triangle's word 0 takes load_buf, which then turns, so words 1 to 3 follow it to the other
  assign write_buf = (coef_word == 2'd0) ? load_buf : !load_buf;
  assign load_buf_next = load_buf ^ word0_triangle;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_busy_next[b] = (buf_busy[b] && !buf_release[b]) || (word0_triangle && (load_buf == 1'(b)));
      buf_loaded_next[b] = (buf_loaded[b] && !buf_release[b]) || (word3_in && (write_buf == 1'(b)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_stale <= 1'b0;
      load_buf <= 1'b0;
      buf_busy <= '0;
      buf_loaded <= '0;
      interp_full <= 1'b0;
      word0_loaded <= 1'b0;
    end else begin
      if (word0_in) begin
        words_stale <= !word0_triangle;
      end
      load_buf <= load_buf_next;
      buf_busy <= buf_busy_next;
      buf_loaded <= buf_loaded_next;
      interp_full <= buf_busy_next[load_buf_next];
      word0_loaded <= word0_in;
    end
  end

  // Fetch samples this three cycles before word 0 arrives. Only that word can
  // take a free buffer, so the buffer stays free meanwhile. Fetch cannot tell a
  // header-only item before it reads it, so every item waits for the buffer.
  assign interp_free = !interp_full;

  // word 0 edges wait here for their shifts and low bits
  logic         stage_clk;
  logic [239:0] edge_raw;

  rast_clock_gate u_stage_gate (
    .clk    (clk),
    .en     (word0_in),
    .test_en(test_en),
    .gclk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_raw <= '0;
    end else begin
      edge_raw <= coef_data[239:0];
    end
  end

  // exact edges, rebuilt as word 1 arrives
  logic [A_W-1:0] exact_a [3];
  logic [A_W-1:0] exact_b [3];
  logic [C_W-1:0] exact_c [3];
  logic [2:0]     exact_top_left;

  for (genvar i = 0; i < 3; i++) begin : g_rebuild
    rast_edge_exact u_exact (
      .a_round (edge_raw[CV_EDGE + 80*i + CV_EDGE_A +: EDGE_A_W]),
      .b_round (edge_raw[CV_EDGE + 80*i + CV_EDGE_B +: EDGE_A_W]),
      .c_round (edge_raw[CV_EDGE + 80*i + CV_EDGE_C +: EDGE_C_W]),
      .shift   (coef_data[W1_SHIFT + 5*i +: 5]),
      .low_a   (coef_data[W1_LOW + 75*i +: LOW_W]),
      .low_b   (coef_data[W1_LOW + 75*i + 25 +: LOW_W]),
      .low_c   (coef_data[W1_LOW + 75*i + 50 +: LOW_W]),
      .a_exact (exact_a[i]),
      .b_exact (exact_b[i]),
      .c_exact (exact_c[i]),
      .top_left(exact_top_left[i])
    );
  end

  // buffer contents, read by tag
  logic [A_W-1:0]     edge_a [2][3];
  logic [A_W-1:0]     edge_b [2][3];
  logic [C_W-1:0]     edge_c [2][3];
  logic [2:0]         edge_top_left [2];
  logic [PLANE_W-1:0] planes [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic           word1_clk;
    logic           word2_clk;
    logic           word3_clk;
    logic [A_W-1:0] a_q [3];
    logic [A_W-1:0] b_q [3];
    logic [C_W-1:0] c_q [3];
    logic [2:0]     top_left_q;
    logic [15:0]    word1_q;
    logic [255:0]   word2_q;
    logic [W3_PLANE-1:0] word3_q;

    rast_clock_gate u_word1_gate (
      .clk    (clk),
      .en     (body_in && (coef_word == 2'd1) && (write_buf == 1'(b))),
      .test_en(test_en),
      .gclk   (word1_clk)
    );

    rast_clock_gate u_word2_gate (
      .clk    (clk),
      .en     (body_in && (coef_word == 2'd2) && (write_buf == 1'(b))),
      .test_en(test_en),
      .gclk   (word2_clk)
    );

    rast_clock_gate u_word3_gate (
      .clk    (clk),
      .en     (word3_in && (write_buf == 1'(b))),
      .test_en(test_en),
      .gclk   (word3_clk)
    );

    // edges and the start of qa
    always_ff @(posedge word1_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          a_q[i] <= '0;
          b_q[i] <= '0;
          c_q[i] <= '0;
        end
        top_left_q <= '0;
        word1_q <= '0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          a_q[i] <= exact_a[i];
          b_q[i] <= exact_b[i];
          c_q[i] <= exact_c[i];
        end
        top_left_q <= exact_top_left;
        word1_q <= coef_data[255:W1_PLANE];
      end
    end

    // planes
    always_ff @(posedge word2_clk or negedge rst_n) begin
      if (!rst_n) begin
        word2_q <= '0;
      end else begin
        word2_q <= coef_data;
      end
    end

    always_ff @(posedge word3_clk or negedge rst_n) begin
      if (!rst_n) begin
        word3_q <= '0;
      end else begin
        word3_q <= coef_data[W3_PLANE-1:0];
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_edge
      assign edge_a[b][i] = a_q[i];
      assign edge_b[b][i] = b_q[i];
      assign edge_c[b][i] = c_q[i];
    end

    assign edge_top_left[b] = top_left_q;
    assign planes[b] = {word3_q, word2_q, word1_q};
  end

  // plane fields of either format, the narrow ones sign-extended
  function automatic logic [Q_W_W-1:0] q_field(input logic [PLANE_W-1:0] fields, input int part);
    if (fields[WIDE]) begin
      return fields[Q_W_W*part +: Q_W_W];
    end
    return Q_W_W'($signed(fields[Q_N_W*part +: Q_N_W]));
  endfunction

  function automatic logic [2:0] offset_field(input logic [PLANE_W-1:0] fields);
    return fields[WIDE] ? fields[CV_W_OFFSET - CV_Q +: 3] : fields[CV_N_OFFSET - CV_Q +: 3];
  endfunction

  function automatic logic [23:0] base_field(input logic [PLANE_W-1:0] fields, input int narrow_at, input int wide_at, input int width);
    logic [23:0] narrow_value;
    logic [23:0] wide_value;
    narrow_value = fields[narrow_at - CV_Q +: 24];
    wide_value   = fields[wide_at - CV_Q +: 24];
    return (fields[WIDE] ? wide_value : narrow_value) & ((24'd1 << width) - 24'd1);
  endfunction

  function automatic logic [COEF_Z_W-1:0] z_field(input logic [PLANE_W-1:0] fields, input int part);
    if (fields[WIDE]) begin
      return fields[CV_W_PZ - CV_Q + DIFF_W_Z_W*part +: DIFF_W_Z_W];
    end
    return fields[CV_N_PZ - CV_Q + DIFF_N_W*part +: DIFF_N_W];
  endfunction

  function automatic logic [COEF_UV_W-1:0] u_field(input logic [PLANE_W-1:0] fields, input int part);
    if (fields[WIDE]) begin
      return fields[CV_W_PU - CV_Q + DIFF_W_UV_W*part +: DIFF_W_UV_W];
    end
    return fields[CV_N_PU - CV_Q + DIFF_N_W*part +: DIFF_N_W];
  endfunction

  function automatic logic [COEF_UV_W-1:0] v_field(input logic [PLANE_W-1:0] fields, input int part);
    if (fields[WIDE]) begin
      return fields[CV_W_PV - CV_Q + DIFF_W_UV_W*part +: DIFF_W_UV_W];
    end
    return fields[CV_N_PV - CV_Q + DIFF_N_W*part +: DIFF_N_W];
  endfunction

  function automatic logic [COEF_FOG_W-1:0] fog_field(input logic [PLANE_W-1:0] fields, input int part);
    if (fields[WIDE]) begin
      return COEF_FOG_W'($signed(fields[CV_W_PFOG - CV_Q + DIFF_W_FOG_W*part +: DIFF_W_FOG_W]));
    end
    return fields[CV_N_PFOG - CV_Q + DIFF_N_W*part +: DIFF_N_W];
  endfunction

  // quad front end

  logic pipe_clk;

  rast_clock_gate u_pipe_gate (
    .clk    (clk),
    .en     (advance),
    .test_en(test_en),
    .gclk   (pipe_clk)
  );

  // intake, with a spare entry so that quad_ready comes from a flop
  logic              intake_valid;
  logic              intake_tag;
  logic              intake_token;
  logic [1:0]        intake_kind;
  logic [4:0]        intake_qx;
  logic [4:0]        intake_qy;
  logic              intake_loaded;
  logic              intake_take;
  logic              spare_valid;
  logic [QUAD_W-1:0] spare_data;
  logic              quad_accept;

  // edge sums
  logic           edge_valid;
  logic           edge_tag;
  logic           edge_token;
  logic [1:0]     edge_kind;
  logic [4:0]     edge_qx;
  logic [4:0]     edge_qy;
  logic [E_W-1:0] edge_sum [3];
  logic           edge_free;
  logic           edge_load;

  // coverage mask
  logic       mask_valid;
  logic       mask_tag;
  logic       mask_token;
  logic [1:0] mask_kind;
  logic [4:0] mask_qx;
  logic [4:0] mask_qy;
  logic [3:0] mask_bits;
  logic       mask_live;
  logic       mask_free;

  // serializer
  logic       serial_valid;
  logic       serial_tag;
  logic       serial_token;
  logic [1:0] serial_kind;
  logic [4:0] serial_qx;
  logic [4:0] serial_qy;
  logic [3:0] serial_mask;
  logic [3:0] serial_first;
  logic [3:0] serial_rest;
  logic       serial_last;
  logic       serial_take;

  // A stage may load when it is empty or its entry moves on. A quad without
  // covered pixels counts as empty in the mask stage, so it costs the
  // serializer no cycle.
  assign serial_first = serial_mask & (~serial_mask + 4'd1);
  assign serial_rest = serial_mask & ~serial_first;
  assign serial_last = serial_token || (serial_rest == 4'd0);
  assign serial_take = !serial_valid || serial_last;
  assign mask_live = mask_valid && (mask_token || (mask_bits != 4'd0));
  assign mask_free = !mask_live || serial_take;
  assign edge_free = !edge_valid || mask_free;
  assign edge_load = advance && edge_free;

  // a quad waits in the intake until its buffer holds all four words, and a
  // header-only token, which reads no buffer, goes on at once
  assign intake_loaded = buf_loaded[intake_tag] || (intake_kind != ITEM_TRIANGLE);
  assign intake_take = advance && intake_valid && intake_loaded && edge_free;
  assign quad_ready = !spare_valid;
  assign quad_accept = quad_valid && !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_tag <= 1'b0;
      intake_token <= 1'b0;
      intake_kind <= '0;
      intake_qx <= '0;
      intake_qy <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else begin
      if (intake_take || !intake_valid) begin
        if (spare_valid) begin
          {intake_tag, intake_token, intake_kind, intake_qy, intake_qx} <= spare_data;
        end else begin
          {intake_tag, intake_token, intake_kind, intake_qy, intake_qx} <= quad_data;
        end
        intake_valid <= spare_valid || quad_accept;
        spare_valid <= 1'b0;
      end else if (quad_accept) begin
        spare_valid <= 1'b1;
      end
      if (quad_accept) begin
        spare_data <= quad_data;
      end
    end
  end

  // Quad corner (2 qx, 2 qy) on each edge. A pixel is covered when
  // E - 1 + top_left >= 0, so the constant joins the sum here and every
  // pixel test becomes a sign test.
  logic           edge_clk;
  logic [E_W-1:0] corner_sum [3];

  rast_clock_gate u_edge_gate (
    .clk    (clk),
    .en     (edge_load),
    .test_en(test_en),
    .gclk   (edge_clk)
  );

  for (genvar i = 0; i < 3; i++) begin : g_corner
    logic [E_W-1:0] a_wide;
    logic [E_W-1:0] b_wide;
    logic [E_W-1:0] c_wide;

    assign a_wide = {{(E_W - A_W){edge_a[intake_tag][i][A_W-1]}}, edge_a[intake_tag][i]};
    assign b_wide = {{(E_W - A_W){edge_b[intake_tag][i][A_W-1]}}, edge_b[intake_tag][i]};
    assign c_wide = {{(E_W - C_W){edge_c[intake_tag][i][C_W-1]}}, edge_c[intake_tag][i]};
    assign corner_sum[i] = a_wide * E_W'({intake_qx, 1'b0})
                         + b_wide * E_W'({intake_qy, 1'b0})
                         + c_wide
                         - E_W'(!edge_top_left[intake_tag][i]);
  end

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_tag <= 1'b0;
      edge_token <= 1'b0;
      edge_kind <= '0;
      edge_qx <= '0;
      edge_qy <= '0;
      for (int i = 0; i < 3; i++) begin
        edge_sum[i] <= '0;
      end
    end else begin
      edge_valid <= intake_valid && intake_loaded;
      edge_tag <= intake_tag;
      edge_token <= intake_token;
      edge_kind <= intake_kind;
      edge_qx <= intake_qx;
      edge_qy <= intake_qy;
      for (int i = 0; i < 3; i++) begin
        edge_sum[i] <= corner_sum[i];
      end
    end
  end

  // sign of E - 1 + top_left at the pixels (0,0), (1,0), (0,1), (1,1)
  logic [3:0] edge_inside [3];
  logic [3:0] covered;

  for (genvar i = 0; i < 3; i++) begin : g_inside
    logic [E_W-1:0] a_wide;
    logic [E_W-1:0] b_wide;
    logic [E_W-1:0] sum_right;
    logic [E_W-1:0] sum_down;
    logic [E_W-1:0] sum_both;

    assign a_wide = {{(E_W - A_W){edge_a[edge_tag][i][A_W-1]}}, edge_a[edge_tag][i]};
    assign b_wide = {{(E_W - A_W){edge_b[edge_tag][i][A_W-1]}}, edge_b[edge_tag][i]};
    assign sum_right = edge_sum[i] + a_wide;
    assign sum_down = edge_sum[i] + b_wide;
    assign sum_both = edge_sum[i] + a_wide + b_wide;

    assign edge_inside[i][0] = !edge_sum[i][E_W-1];
    assign edge_inside[i][1] = !sum_right[E_W-1];
    assign edge_inside[i][2] = !sum_down[E_W-1];
    assign edge_inside[i][3] = !sum_both[E_W-1];
  end

  assign covered = edge_inside[0] & edge_inside[1] & edge_inside[2];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
      mask_tag <= 1'b0;
      mask_token <= 1'b0;
      mask_kind <= '0;
      mask_qx <= '0;
      mask_qy <= '0;
      mask_bits <= '0;
    end else if (mask_free) begin
      mask_valid <= edge_valid;
      mask_tag <= edge_tag;
      mask_token <= edge_token;
      mask_kind <= edge_kind;
      mask_qx <= edge_qx;
      mask_qy <= edge_qy;
      mask_bits <= covered;
    end
  end

  // serializer, lowest pixel first
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_valid <= 1'b0;
      serial_tag <= 1'b0;
      serial_token <= 1'b0;
      serial_kind <= '0;
      serial_qx <= '0;
      serial_qy <= '0;
      serial_mask <= '0;
    end else if (serial_take) begin
      serial_valid <= mask_live;
      serial_tag <= mask_tag;
      serial_token <= mask_token;
      serial_kind <= mask_kind;
      serial_qx <= mask_qx;
      serial_qy <= mask_qy;
      serial_mask <= mask_bits;
    end else begin
      serial_mask <= serial_rest;
    end
  end

  // pixel pipeline
  // Past the pixel stage each stage's data registers are clocked only when a
  // pixel moves in, and keep their contents for bubbles and tokens; the
  // entries, tokens with their tiles included, move on pipe_clk.

  entry_t pixel;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else begin
      pixel.valid <= serial_valid;
      pixel.token <= serial_token;
      pixel.kind <= serial_kind;
      pixel.tag <= serial_tag;
      pixel.x <= {serial_qx, serial_first[1] | serial_first[3]};
      pixel.y <= {serial_qy, serial_first[2] | serial_first[3]};
    end
  end

  // 1/w plane
  logic                 weight_clk;
  entry_t               weight_entry;
  logic [Q_SUM_W-1:0]   weight;
  logic [Q_SUM_W-1:0]   weight_next;
  logic [PLANE_W-1:0]   pixel_planes;

  assign pixel_planes = planes[pixel.tag];

  rast_plane #(
    .COEF_W(Q_W_W)
  ) u_weight (
    .a     (q_field(pixel_planes, 0)),
    .b     (q_field(pixel_planes, 1)),
    .c     (q_field(pixel_planes, 2)),
    .offset(offset_field(pixel_planes)),
    .x     (pixel.x),
    .y     (pixel.y),
    .value (weight_next)
  );

  rast_clock_gate u_weight_gate (
    .clk    (clk),
    .en     (advance && pixel.valid && !pixel.token),
    .test_en(test_en),
    .gclk   (weight_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_entry <= '0;
    end else begin
      weight_entry <= pixel;
    end
  end

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= weight_next;
    end
  end

  // e = bitlen(Q) - 1, m = top 24 bits of Q aligned to bit 38
  // Q is at least 1 on every covered pixel, so it is not clamped. A token's Q
  // means nothing, and its m is not used.
  logic [5:0]  exponent;
  // bits below m are dropped, as the floor in the formula asks
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] aligned;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    exponent = '0;
    for (int bit_index = 1; bit_index < 39; bit_index++) begin
      if (weight[bit_index]) begin
        exponent = 6'(bit_index);
      end
    end
  end

  assign aligned = weight[38:0] << (6'd38 - exponent);

  logic        norm_clk;
  logic        weight_pixel;
  logic        norm_pixel;
  logic [23:0] norm_m;

  assign weight_pixel = weight_entry.valid && !weight_entry.token;

  rast_clock_gate u_norm_gate (
    .clk    (clk),
    .en     (advance && weight_pixel),
    .test_en(test_en),
    .gclk   (norm_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_pixel <= 1'b0;
    end else begin
      norm_pixel <= weight_pixel;
    end
  end

  always_ff @(posedge norm_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_m <= '0;
    end else begin
      norm_m <= aligned[38:15];
    end
  end

  // Reciprocal, twelve steps from the norm stage, for pixels only. m is
  // normalized on every pixel, so its top bit is a constant 1 there.
  logic [24:0] recip_r;

  rast_recip u_recip (
    .clk     (clk),
    .step_clk(pipe_clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .advance (advance),
    .valid   (norm_pixel),
    .fraction(norm_m[22:0]),
    .quotient(recip_r)
  );

  // The entry and e pass the norm stage and the reciprocal's first ten stages
  // unchanged, so they wait in a ring of rows and leave it two stages ahead of
  // the quotient: the planes are read beside the reciprocal's eleventh stage,
  // and the scale beside its twelfth, whose register feeds the multipliers.
  localparam int RING_DEPTH = 11;

  entry_t     plane_in;
  logic [5:0] plane_in_e;

  rast_delay_ring #(
    .WIDTH(ENTRY_W + 6),
    .DEPTH(RING_DEPTH)
  ) u_ring (
    .clk     (clk),
    .step_clk(pipe_clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .advance (advance),
    .data_in ({weight_entry, exponent}),
    .data_out({plane_in, plane_in_e})
  );

  // attribute planes, beside the reciprocal's eleventh stage
  // the bases are read later, from the product stage
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PLANE_W-1:0]      entry_planes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]              entry_offset;
  logic [SUM_Z_W-1:0]      z_next;
  logic [SUM_UV_W-1:0]     u_next;
  logic [SUM_UV_W-1:0]     v_next;
  logic [SUM_FOG_W-1:0]    fog_next;

  assign entry_planes = planes[plane_in.tag];
  assign entry_offset = offset_field(entry_planes);

  rast_plane #(
    .COEF_W(COEF_Z_W)
  ) u_plane_z (
    .a     (z_field(entry_planes, 0)),
    .b     (z_field(entry_planes, 1)),
    .c     (z_field(entry_planes, 2)),
    .offset(entry_offset),
    .x     (plane_in.x),
    .y     (plane_in.y),
    .value (z_next)
  );

  rast_plane #(
    .COEF_W(COEF_UV_W)
  ) u_plane_u (
    .a     (u_field(entry_planes, 0)),
    .b     (u_field(entry_planes, 1)),
    .c     (u_field(entry_planes, 2)),
    .offset(entry_offset),
    .x     (plane_in.x),
    .y     (plane_in.y),
    .value (u_next)
  );

  rast_plane #(
    .COEF_W(COEF_UV_W)
  ) u_plane_v (
    .a     (v_field(entry_planes, 0)),
    .b     (v_field(entry_planes, 1)),
    .c     (v_field(entry_planes, 2)),
    .offset(entry_offset),
    .x     (plane_in.x),
    .y     (plane_in.y),
    .value (v_next)
  );

  rast_plane #(
    .COEF_W(COEF_FOG_W)
  ) u_plane_fog (
    .a     (fog_field(entry_planes, 0)),
    .b     (fog_field(entry_planes, 1)),
    .c     (fog_field(entry_planes, 2)),
    .offset(entry_offset),
    .x     (plane_in.x),
    .y     (plane_in.y),
    .value (fog_next)
  );

  logic             plane_clk;
  logic             plane_valid;
  tail_t            plane_entry;
  logic [SUM_Z_W-1:0]   plane_z;
  logic [SUM_UV_W-1:0]  plane_u;
  logic [SUM_UV_W-1:0]  plane_v;
  logic [SUM_FOG_W-1:0] plane_fog;
  logic [5:0]       plane_e;

  rast_clock_gate u_plane_gate (
    .clk    (clk),
    .en     (advance && plane_in.valid && !plane_in.token),
    .test_en(test_en),
    .gclk   (plane_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_valid <= 1'b0;
      plane_entry <= '0;
    end else begin
      plane_valid <= plane_in.valid;
      plane_entry <= {plane_in.token, plane_in.kind, plane_in.tag, plane_in.x, plane_in.y};
    end
  end

  always_ff @(posedge plane_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_z <= '0;
      plane_u <= '0;
      plane_v <= '0;
      plane_fog <= '0;
      plane_e <= '0;
    end else begin
      plane_z <= z_next;
      plane_u <= u_next;
      plane_v <= v_next;
      plane_fog <= fog_next;
      plane_e <= plane_in_e;
    end
  end

  // Each attribute keeps g fraction bits of the plane, by format: it is cut
  // by h = max(0, e - g - 9) before the multiply, and the product is rounded
  // at drop = 24 + e - g - h. The multiplier of an attribute drops the bits
  // that no drop reaches, 24 - g of its wide planes less one, so it is given
  // drop - (24 - g).
  function automatic logic [4:0] plane_cut(input logic [5:0] exponent_value, input logic [5:0] g);
    if (exponent_value >= g + 6'd9) begin
      return 5'(exponent_value - g - 6'd9);
    end
    return 5'd0;
  endfunction

  function automatic logic [5:0] round_shift(input logic [5:0] exponent_value, input logic [5:0] g,
                                             input int wide_g);
    if (exponent_value >= g + 6'd9) begin
      return 6'(wide_g + 9);
    end
    return 6'(6'(wide_g) + exponent_value - g);
  endfunction

  // fraction bits of the planes of the entry in the plane stage
  logic       plane_wide;
  logic [5:0] shift_z;
  logic [5:0] shift_uv;
  logic [5:0] shift_fog;

  assign plane_wide = planes[plane_entry.tag][WIDE];
  assign shift_z    = 6'(plane_wide ? SHIFT_W_Z : SHIFT_N_Z);
  assign shift_uv   = 6'(plane_wide ? SHIFT_W_UV : SHIFT_N_UV);
  assign shift_fog  = 6'(plane_wide ? SHIFT_W_FOG : SHIFT_N_FOG);

  logic             scale_clk;
  logic             scale_valid;
  tail_t            scale_entry;
  logic [5:0]       scale_right_z;
  logic [5:0]       scale_right_uv;
  logic [5:0]       scale_right_fog;

  rast_clock_gate u_scale_gate (
    .clk    (clk),
    .en     (advance && plane_valid && !plane_entry.token),
    .test_en(test_en),
    .gclk   (scale_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_entry <= '0;
    end else begin
      scale_valid <= plane_valid;
      scale_entry <= plane_entry;
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_right_z <= '0;
      scale_right_uv <= '0;
      scale_right_fog <= '0;
    end else begin
      scale_right_z <= round_shift(plane_e, shift_z, SHIFT_W_Z);
      scale_right_uv <= round_shift(plane_e, shift_uv, SHIFT_W_UV);
      scale_right_fog <= round_shift(plane_e, shift_fog, SHIFT_W_FOG);
    end
  end

  logic             product_clk;
  logic             product_valid;
  tail_t            product_entry;
  logic [5:0]       product_right_z;
  logic [5:0]       product_right_uv;
  logic [5:0]       product_right_fog;

  rast_clock_gate u_product_gate (
    .clk    (clk),
    .en     (advance && scale_valid && !scale_entry.token),
    .test_en(test_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_entry <= '0;
    end else begin
      product_valid <= scale_valid;
      product_entry <= scale_entry;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_right_z <= '0;
      product_right_uv <= '0;
      product_right_fog <= '0;
    end else begin
      product_right_z <= scale_right_z;
      product_right_uv <= scale_right_uv;
      product_right_fog <= scale_right_fog;
    end
  end

  // The bases are read from the buffer in the product stage, the last read of
  // a buffer: a buffer is freed when its triangle's token leaves that stage.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PLANE_W-1:0] product_planes;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_planes = planes[product_entry.tag];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_release[b] = advance && product_valid && product_entry.token
                    && (product_entry.kind == ITEM_TRIANGLE) && (product_entry.tag == 1'(b));
    end
  end

  // perspective multipliers
  logic [23:0] z_value;
  logic [15:0] u_value;
  logic [15:0] v_value;
  logic [7:0]  fog_value;

  rast_pmul #(
    .SUM_W     (SUM_Z_W),
    .OUT_W     (24),
    .SHIFT     (SHIFT_W_Z)
  ) u_pmul_z (
    .scale_clk  (scale_clk),
    .product_clk(product_clk),
    .rst_n      (rst_n),
    .plane      (plane_z),
    .shift      (plane_cut(plane_e, shift_z)),
    .recip      (recip_r),
    .right      (product_right_z),
    .base       (base_field(product_planes, CV_N_BASE_Z, CV_W_BASE_Z, 24)),
    .value      (z_value)
  );

  rast_pmul #(
    .SUM_W     (SUM_UV_W),
    .OUT_W     (16),
    .SHIFT     (SHIFT_W_UV)
  ) u_pmul_u (
    .scale_clk  (scale_clk),
    .product_clk(product_clk),
    .rst_n      (rst_n),
    .plane      (plane_u),
    .shift      (plane_cut(plane_e, shift_uv)),
    .recip      (recip_r),
    .right      (product_right_uv),
    .base       (16'(base_field(product_planes, CV_N_BASE_U, CV_W_BASE_U, 16))),
    .value      (u_value)
  );

  rast_pmul #(
    .SUM_W     (SUM_UV_W),
    .OUT_W     (16),
    .SHIFT     (SHIFT_W_UV)
  ) u_pmul_v (
    .scale_clk  (scale_clk),
    .product_clk(product_clk),
    .rst_n      (rst_n),
    .plane      (plane_v),
    .shift      (plane_cut(plane_e, shift_uv)),
    .recip      (recip_r),
    .right      (product_right_uv),
    .base       (16'(base_field(product_planes, CV_N_BASE_V, CV_W_BASE_V, 16))),
    .value      (v_value)
  );

  rast_pmul #(
    .SUM_W     (SUM_FOG_W),
    .OUT_W     (8),
    .SHIFT     (SHIFT_W_FOG)
  ) u_pmul_fog (
    .scale_clk  (scale_clk),
    .product_clk(product_clk),
    .rst_n      (rst_n),
    .plane      (plane_fog),
    .shift      (plane_cut(plane_e, shift_fog)),
    .recip      (recip_r),
    .right      (product_right_fog),
    .base       (8'(base_field(product_planes, CV_N_BASE_FOG, CV_W_BASE_FOG, 8))),
    .value      (fog_value)
  );

  // tokens, hold register and markers

  logic       arrive_pixel;
  logic       arrive_token;
  logic       push_fragment;
  logic       push_marker;
  logic       push;
  logic [FRAG_W-1:0] push_data;

  logic       hold_valid;
  logic       hold_clk;
  logic [5:0]  hold_x;
  logic [5:0]  hold_y;
  logic [23:0] hold_z;
  logic [15:0] hold_u;
  logic [15:0] hold_v;
  logic [7:0]  hold_fog;

  logic [4:0] tile_col;
  logic [3:0] tile_row;
  logic [8:0] triangle_index;

  assign arrive_pixel = advance && product_valid && !product_entry.token;
  assign arrive_token = advance && product_valid && product_entry.token;

  // The entry after a triangle's last fragment is always its token, and only
  // tokens move the tile and the triangle count, so both still hold the held
  // fragment's values when it leaves.
  assign push_fragment = hold_valid && (arrive_pixel || arrive_token);
  assign push_marker = arrive_token && (product_entry.kind == ITEM_BIN_CLOSE);
  assign push = push_fragment || push_marker;

  always_comb begin
    push_data = '0;
    if (push_marker) begin
      push_data[FRAG_X +: 11] = {tile_col, 6'd0};
      push_data[FRAG_Y +: 10] = {tile_row, 6'd0};
      push_data[FRAG_INDEX +: 9] = triangle_index;
      push_data[FRAG_MARKER] = 1'b1;
    end else begin
      push_data[FRAG_X +: 11] = {tile_col, hold_x};
      push_data[FRAG_Y +: 10] = {tile_row, hold_y};
      push_data[FRAG_Z +: 24] = hold_z;
      push_data[FRAG_U +: 16] = hold_u;
      push_data[FRAG_V +: 16] = hold_v;
      push_data[FRAG_FOG +: 8] = hold_fog;
      push_data[FRAG_INDEX +: 9] = triangle_index;
      push_data[FRAG_EOT] = arrive_token;
    end
  end

  rast_clock_gate u_hold_gate (
    .clk    (clk),
    .en     (arrive_pixel),
    .test_en(test_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_x <= '0;
      hold_y <= '0;
      hold_z <= '0;
      hold_u <= '0;
      hold_v <= '0;
      hold_fog <= '0;
    end else begin
      hold_x <= product_entry.x;
      hold_y <= product_entry.y;
      hold_z <= z_value;
      hold_u <= u_value;
      hold_v <= v_value;
      hold_fog <= fog_value;
    end
  end

  // a bin open sets the tile and restarts the count
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      tile_col <= '0;
      tile_row <= '0;
      triangle_index <= '0;
    end else if (product_valid) begin
      hold_valid <= !product_entry.token;
      // Written as one choice per register, so that no state is left without
      // a next value (no unknown for the equivalence checks).
      if (product_entry.token && (product_entry.kind == ITEM_BIN_OPEN)) begin
        tile_col <= product_entry.x[5:1];
        tile_row <= product_entry.y[4:1];
      end
      if (product_entry.token && (product_entry.kind != ITEM_BIN_CLOSE)) begin
        triangle_index <= (product_entry.kind == ITEM_BIN_OPEN) ? 9'd0 : triangle_index + 9'd1;
      end
    end
  end

  // output queue, frag_data and a skid entry

  logic              skid_valid;
  logic [FRAG_W-1:0] skid_data;
  logic              front_open;
  logic              front_load;
  logic              skid_load;
  logic              front_clk;
  logic              skid_clk;
  logic [1:0]        count;
  logic [1:0]        count_next;

  assign front_open = !frag_valid || frag_ready;
  assign front_load = front_open && (skid_valid || push);
  assign skid_load = push && (skid_valid || !front_open);

  rast_clock_gate u_front_gate (
    .clk    (clk),
    .en     (front_load),
    .test_en(test_en),
    .gclk   (front_clk)
  );

  rast_clock_gate u_skid_gate (
    .clk    (clk),
    .en     (skid_load),
    .test_en(test_en),
    .gclk   (skid_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_data <= '0;
    end else begin
      frag_data <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= push_data;
    end
  end

  // The pipeline moves only when the queue will have room for one more
  // entry, so a push never meets a full queue.
  assign count = {1'b0, frag_valid} + {1'b0, skid_valid};
  assign count_next = count + {1'b0, push} - {1'b0, frag_valid && frag_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      skid_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      if (front_open) begin
        frag_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else begin
        skid_valid <= skid_valid || push;
      end
      stall <= count_next == 2'd2;
    end
  end

  // Header-only tokens hold no buffer, so we count them from the edge stage
  // to the product stage, fewer than 31 entries. Every other entry there
  // belongs to a busy buffer, and the intake, the hold register and the
  // queue complete the picture.
  localparam int HEADER_COUNT_W = 5;

  logic                      header_enter;
  logic                      header_leave;
  logic [HEADER_COUNT_W-1:0] header_count;

  assign header_enter = intake_take && (intake_kind != ITEM_TRIANGLE);
  assign header_leave = arrive_token && (product_entry.kind != ITEM_TRIANGLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
    end else begin
      header_count <= header_count + HEADER_COUNT_W'(header_enter) - HEADER_COUNT_W'(header_leave);
    end
  end

  assign busy = (buf_busy != 2'b00)
              || (header_count != '0)
              || intake_valid
              || spare_valid
              || hold_valid
              || frag_valid
              || skid_valid;

  // checks

  logic       expect_tag;
  logic [4:0] reading [2];
  logic [1:0] in_use;

  // header-only tokens read no buffer
  function automatic logic reads_buffer(input logic [1:0] kind, input logic tag, input int b);
    return (kind == ITEM_TRIANGLE) && (tag == 1'(b));
  endfunction

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_tag <= 1'b0;
    end else if (intake_take && intake_token && (intake_kind == ITEM_TRIANGLE)) begin
      expect_tag <= !expect_tag;
    end
  end

  // entries of each buffer from the pixel stage to the product stage
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading[0] <= '0;
      reading[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        reading[b] <= reading[b]
                    + 5'(serial_valid && reads_buffer(serial_kind, serial_tag, b))
                    - 5'(product_valid && reads_buffer(product_entry.kind, product_entry.tag, b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_use[b] = (reading[b] != '0)
               || (intake_valid && intake_loaded && reads_buffer(intake_kind, intake_tag, b))
               || (edge_valid && reads_buffer(edge_kind, edge_tag, b))
               || (mask_valid && reads_buffer(mask_kind, mask_tag, b))
               || (serial_valid && reads_buffer(serial_kind, serial_tag, b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // a buffer in use is never written
      if (word0_triangle || body_in) begin
        assert (!in_use[write_buf])
          else $error("rast_interp: coefficient write into a buffer in use");
      end
      if (word0_triangle) begin
        assert (!buf_busy[load_buf])
          else $error("rast_interp: word 0 into a busy buffer");
      end
      if (body_in) begin
        assert (buf_busy[write_buf] && !buf_loaded[write_buf])
          else $error("rast_interp: words 1 to 3 out of turn");
      end
      if (intake_take && (intake_kind == ITEM_TRIANGLE)) begin
        assert (intake_tag == expect_tag)
          else $error("rast_interp: quad tag out of turn");
      end
      if (header_enter && !header_leave) begin
        assert (header_count != '1)
          else $error("rast_interp: header token count overflow");
      end
      if (advance && weight_pixel) begin
        assert (!weight[Q_SUM_W-1] && (weight != '0))
          else $error("rast_interp: Q below 1 on a covered pixel");
      end
      if (advance && norm_pixel) begin
        assert (norm_m[23])
          else $error("rast_interp: reciprocal input not normalized");
      end
      if (push) begin
        assert (count != 2'd2)
          else $error("rast_interp: push into a full output queue");
        assert (!(push_fragment && push_marker))
          else $error("rast_interp: fragment and marker in one cycle");
      end
      if (arrive_token && (product_entry.kind[1] == 1'b1)) begin
        assert (!hold_valid)
          else $error("rast_interp: bin token behind an open fragment");
      end
    end
  end

endmodule
