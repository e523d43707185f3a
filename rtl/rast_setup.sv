// Triangle setup.
// Setup takes the vertex port's beats, keeps the bin state and collects three
// vertices, then runs a fixed 37-step schedule that forms the cofactors, the
// determinant, the rounded edges, the 1/w plane and the four difference planes
// on two multipliers and writes the 16 words of the coefficient vector into the
// store. A write that waits for the store freezes the whole schedule through one
// clock gate, so nothing in flight is lost. Bin opens, bin closes and empty
// triangles write only the header word.
module rast_setup
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // vertex port
  input  logic             vtx_valid,
  input  logic [VTX_W-1:0] vtx_data,
  output logic             vtx_ready,
  input  logic             enable,

  // store write port
  output logic             wr_valid,
  output logic [1:0]       wr_bank,
  output logic [1:0]       wr_word,
  output logic [63:0]      wr_data,
  input  logic             wr_accept,
  input  logic             store_not_full,
  output logic             commit,

  // events
  output logic             ev_triangle,
  output logic             ev_empty,
  output logic             ev_error,
  output logic             setup_done,
  output logic [7:0]       setup_cycles,
  output logic             busy
);

  // schedule landmarks
  localparam logic [5:0] DECIDE_STEP   = 6'd18;
  localparam logic [5:0] FIRST_LOAD    = 6'd20;
  localparam logic [5:0] COMMIT_STEP   = 6'd37;
  localparam logic [5:0] HEADER_LOAD   = 6'd1;
  localparam logic [5:0] HEADER_COMMIT = 6'd3;

  // cofactor kinds
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_C = 2'd2;

  // attribute planes
  localparam logic [1:0] PLANE_Z   = 2'd0;
  localparam logic [1:0] PLANE_U   = 2'd1;
  localparam logic [1:0] PLANE_V   = 2'd2;
  localparam logic [1:0] PLANE_FOG = 2'd3;

  // control state
  logic       active;
  logic       header_only;
  logic [5:0] step;
  logic [1:0] item_kind;
  logic       bin_open;
  logic [4:0] bin_col;
  logic [3:0] bin_row;
  logic [1:0] pending;
  logic       w_bad;
  logic [7:0] cycle_count;
  logic       error_pulse;

  // beat decode
  logic [1:0] beat_kind;
  logic       take;
  logic       take_vertex;
  logic       take_third;
  logic       take_open;
  logic       take_close;
  logic       beat_error;
  logic       start_item;
  logic       beat_w_bad;

  assign beat_kind   = vtx_data[VTX_CTRL +: 2];
  assign take        = vtx_valid & vtx_ready;
  assign take_vertex = take & (beat_kind == BEAT_VERTEX) & bin_open;
  assign take_third  = take_vertex & (pending == 2'd2);
  assign take_open   = take & (beat_kind == BEAT_BIN_OPEN);
  assign take_close  = take & (beat_kind == BEAT_BIN_CLOSE) & bin_open;
  assign start_item  = take_third | take_open | take_close;
  assign beat_w_bad  = vtx_data[VTX_W_POS + 23] | (vtx_data[VTX_W_POS +: 24] == 24'd0);

  always_comb begin
    beat_error = 1'b0;
    if (take) begin
      case (beat_kind)
        BEAT_VERTEX:    beat_error = ~bin_open;
        BEAT_BIN_OPEN:  beat_error = bin_open;
        BEAT_BIN_CLOSE: beat_error = ~bin_open | (pending != 2'd0);
        default:        beat_error = 1'b1;
      endcase
    end
  end

  // write schedule
  // Each entry names the word loaded into the write register at that step,
  // in the order in which the fields of the words are ready.
  logic       load_now;
  logic [3:0] load_word;

  always_comb begin
    load_now  = active;
    load_word = 4'd3;
    if (header_only) begin
      load_now = active & (step == HEADER_LOAD);
    end else begin
      case (step)
        6'd20:   load_word = 4'd8;
        6'd21:   load_word = 4'd9;
        6'd22:   load_word = 4'd4;
        6'd23:   load_word = 4'd0;
        6'd24:   load_word = 4'd10;
        6'd25:   load_word = 4'd1;
        6'd26:   load_word = 4'd5;
        6'd27:   load_word = 4'd11;
        6'd28:   load_word = 4'd2;
        6'd29:   load_word = 4'd6;
        6'd30:   load_word = 4'd3;
        6'd31:   load_word = 4'd7;
        6'd32:   load_word = 4'd12;
        6'd33:   load_word = 4'd13;
        6'd34:   load_word = 4'd14;
        6'd35:   load_word = 4'd15;
        default: load_now = 1'b0;
      endcase
    end
  end

  // read ports and their schedule
  // The value port reads any one cofactor for the lengths (steps 5 to 13),
  // for the plane rounding of A and C'_1 (15 to 18) and for the edge rounding
  // (19 to 27). The plane port reads B and the other two C' for the plane
  // rounding (15 to 19). The edge port reads one edge for the move (9 to 11)
  // and for the classification, maximum then minimum (12 to 17).
  logic [3:0]  value_index;
  logic [1:0]  edge_index;
  logic        class_min;
  logic        round_on;
  logic [1:0]  round_kind;
  logic [1:0]  round_edge;

  always_comb begin
    value_index = 4'd8;
    edge_index  = 2'd2;
    class_min   = 1'b0;
    round_on    = 1'b0;
    round_kind  = KIND_C;
    round_edge  = 2'd2;
    case (step)
      6'd5:    value_index = 4'd0;
      6'd6:    value_index = 4'd1;
      6'd7:    value_index = 4'd2;
      6'd8:    value_index = 4'd3;
      6'd9:    {value_index, edge_index} = {4'd4, 2'd0};
      6'd10:   {value_index, edge_index} = {4'd5, 2'd1};
      6'd11:   {value_index, edge_index} = {4'd6, 2'd2};
      6'd12:   {value_index, edge_index} = {4'd7, 2'd0};
      6'd13:   {value_index, edge_index, class_min} = {4'd8, 2'd0, 1'b1};
      6'd14:   edge_index = 2'd1;
      6'd15:   {value_index, edge_index, class_min} = {4'd0, 2'd1, 1'b1};
      6'd16:   {value_index, edge_index} = {4'd1, 2'd2};
      6'd17:   {value_index, edge_index, class_min} = {4'd2, 2'd2, 1'b1};
      6'd18:   value_index = 4'd7;
      6'd19:   {value_index, round_on, round_kind, round_edge} = {4'd0, 1'b1, KIND_A, 2'd0};
      6'd20:   {value_index, round_on, round_kind, round_edge} = {4'd3, 1'b1, KIND_B, 2'd0};
      6'd21:   {value_index, round_on, round_kind, round_edge} = {4'd6, 1'b1, KIND_C, 2'd0};
      6'd22:   {value_index, round_on, round_kind, round_edge} = {4'd1, 1'b1, KIND_A, 2'd1};
      6'd23:   {value_index, round_on, round_kind, round_edge} = {4'd4, 1'b1, KIND_B, 2'd1};
      6'd24:   {value_index, round_on, round_kind, round_edge} = {4'd7, 1'b1, KIND_C, 2'd1};
      6'd25:   {value_index, round_on, round_kind, round_edge} = {4'd2, 1'b1, KIND_A, 2'd2};
      6'd26:   {value_index, round_on, round_kind, round_edge} = {4'd5, 1'b1, KIND_B, 2'd2};
      6'd27:   {value_index, round_on, round_kind, round_edge} = {4'd8, 1'b1, KIND_C, 2'd2};
      default: begin
      end
    endcase
  end

  // freeze on the store
  // The first word of an entry is loaded only while the store has a free
  // slot, and a write that is not accepted holds every register of the
  // schedule until it is.
  logic first_load;
  logic stall;
  logic run_en;
  logic datapath_en;

  assign first_load  = active & (header_only ? (step == HEADER_LOAD) : (step == FIRST_LOAD));
  assign stall       = (first_load & ~store_not_full) | (wr_valid & ~wr_accept);
  assign run_en      = active & ~stall;
  assign datapath_en = run_en & ~header_only;
  assign commit      = active & (header_only ? (step == HEADER_COMMIT) : (step == COMMIT_STEP));

  // empty decision
  logic        edge_sign;
  logic [73:0] det;
  logic [2:0]  max_negative;
  logic [2:0]  min_positive;
  logic        empty_now;

  assign edge_sign = det[73];
  assign empty_now = (det == 74'd0) | w_bad | (|(edge_sign ? min_positive : max_negative));

  // control
  logic count_en;
  logic [7:0] cycles_now;

  assign count_en   = store_not_full & ~(wr_valid & ~wr_accept);
  assign cycles_now = (cycle_count == 8'hFF) ? cycle_count : cycle_count + {7'd0, count_en};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      header_only <= 1'b0;
      step        <= '0;
      item_kind   <= ITEM_TRIANGLE;
      cycle_count <= '0;
    end else begin
      if (start_item) begin
        active      <= 1'b1;
        header_only <= ~take_third;
        step        <= 6'd1;
        cycle_count <= '0;
        if (take_third) begin
          item_kind <= ITEM_TRIANGLE;
        end else if (take_open) begin
          item_kind <= ITEM_BIN_OPEN;
        end else begin
          item_kind <= ITEM_BIN_CLOSE;
        end
      end else begin
        if (active) begin
          cycle_count <= cycles_now;
        end
        if (run_en) begin
          if (commit) begin
            active <= 1'b0;
          end else if (~header_only & (step == DECIDE_STEP) & empty_now) begin
            header_only <= 1'b1;
            step        <= 6'd1;
            item_kind   <= ITEM_EMPTY;
          end else begin
            step <= step + 6'd1;
          end
        end
      end
    end
  end

  // bin state and vertex count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_open <= 1'b0;
      bin_col  <= '0;
      bin_row  <= '0;
      pending  <= '0;
      w_bad    <= 1'b0;
    end else begin
      if (take_vertex) begin
        pending <= take_third ? 2'd0 : pending + 2'd1;
        w_bad   <= ((pending != 2'd0) & w_bad) | beat_w_bad;
      end
      if (take_open) begin
        bin_open <= 1'b1;
        bin_col  <= vtx_data[4:0];
        bin_row  <= vtx_data[8:5];
        pending  <= '0;
      end
      if (take_close) begin
        bin_open <= 1'b0;
        pending  <= '0;
      end
    end
  end

  // ready and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vtx_ready   <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      vtx_ready   <= enable & (active ? commit : ~start_item);
      error_pulse <= beat_error;
    end
  end

  assign ev_error     = error_pulse;
  assign ev_triangle  = commit & ((item_kind == ITEM_TRIANGLE) | (item_kind == ITEM_EMPTY));
  assign ev_empty     = commit & (item_kind == ITEM_EMPTY);
  assign setup_done   = ev_triangle;
  assign setup_cycles = cycles_now;
  assign busy         = active | (pending != 2'd0);

  // clock gates
  // Each group below holds for most of a triangle and has its own gate on
  // clk. Every enable inside the schedule is qualified by the freeze.
  logic       run_clk;
  logic       write_clk;
  logic       det_clk;
  logic [2:0] x_clk;
  logic [2:0] y_clk;
  logic [2:0] w_clk;
  logic [2:0] attr_clk;
  logic [2:0] cof_a_clk;
  logic [2:0] cof_b_clk;
  logic [2:0] cof_c_clk;
  logic [11:0] plane_clk;

  logic       write_en;
  logic       det_en;
  logic [2:0] slot_load;
  logic [2:0] x_en;
  logic [2:0] y_en;
  logic [2:0] w_en;
  logic [2:0] cof_a_en;
  logic [2:0] cof_b_en;
  logic [2:0] cof_c_en;
  logic [11:0] plane_en;

  assign write_en = run_en & load_now;
  assign det_en   = datapath_en & (step >= 6'd13) & (step <= 6'd17);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot_load[i] = take_vertex & (pending == 2'(i));
      x_en[i]      = slot_load[i] | (datapath_en & (step == ((i == 0) ? 6'd19 : 6'd18)));
      y_en[i]      = slot_load[i] | (datapath_en & (step == 6'(15 + i)));
      w_en[i]      = slot_load[i] | (datapath_en & (step == 6'(15 + i)));
      cof_a_en[i]  = datapath_en & ((step == 6'(4 + i)) | (round_on & (round_kind == KIND_A) & (round_edge == 2'(i))));
      cof_b_en[i]  = datapath_en & ((step == 6'(7 + i)) | (round_on & (round_kind == KIND_B) & (round_edge == 2'(i))));
      cof_c_en[i]  = datapath_en & ((step == 6'(10 + i)) | (round_on & (round_kind == KIND_C) & (round_edge == 2'(i))));
    end
  end

  rast_clock_gate u_run_gate (
    .clk    (clk),
    .en     (datapath_en),
    .test_en(test_en),
    .gclk   (run_clk)
  );

  rast_clock_gate u_write_gate (
    .clk    (clk),
    .en     (write_en),
    .test_en(test_en),
    .gclk   (write_clk)
  );

  rast_clock_gate u_det_gate (
    .clk    (clk),
    .en     (det_en),
    .test_en(test_en),
    .gclk   (det_clk)
  );

  for (genvar i = 0; i < 3; i++) begin : g_slot_gates
    rast_clock_gate u_x_gate (
      .clk    (clk),
      .en     (x_en[i]),
      .test_en(test_en),
      .gclk   (x_clk[i])
    );

    rast_clock_gate u_y_gate (
      .clk    (clk),
      .en     (y_en[i]),
      .test_en(test_en),
      .gclk   (y_clk[i])
    );

    rast_clock_gate u_w_gate (
      .clk    (clk),
      .en     (w_en[i]),
      .test_en(test_en),
      .gclk   (w_clk[i])
    );

    rast_clock_gate u_attr_gate (
      .clk    (clk),
      .en     (slot_load[i]),
      .test_en(test_en),
      .gclk   (attr_clk[i])
    );

    rast_clock_gate u_cof_a_gate (
      .clk    (clk),
      .en     (cof_a_en[i]),
      .test_en(test_en),
      .gclk   (cof_a_clk[i])
    );

    rast_clock_gate u_cof_b_gate (
      .clk    (clk),
      .en     (cof_b_en[i]),
      .test_en(test_en),
      .gclk   (cof_b_clk[i])
    );

    rast_clock_gate u_cof_c_gate (
      .clk    (clk),
      .en     (cof_c_en[i]),
      .test_en(test_en),
      .gclk   (cof_c_clk[i])
    );
  end

  for (genvar n = 0; n < 12; n++) begin : g_plane_gates
    assign plane_en[n] = datapath_en & (step == 6'(21 + n));

    rast_clock_gate u_plane_gate (
      .clk    (clk),
      .en     (plane_en[n]),
      .test_en(test_en),
      .gclk   (plane_clk[n])
    );
  end

  // vertex registers
  // Once the cofactors are formed, x, y and w of each slot are reused to
  // hold the plane cofactors of C', A and B of that vertex, floored before
  // orientation, with a flag for the bits that the floor dropped. They are
  // 31 bits wide for that, and the vertex values use the low 24.
  logic [23:0] vtx_x [3];
  logic [23:0] vtx_y [3];
  logic [23:0] vtx_w [3];
  logic [30:0] plane_a [3];
  logic [30:0] plane_b [3];
  logic [30:0] plane_c [3];
  logic [23:0] vtx_z [3];
  logic [15:0] vtx_u [3];
  logic [15:0] vtx_v [3];
  logic [7:0]  vtx_fog [3];
  logic [2:0]  dropped_a;
  logic [2:0]  dropped_b;
  logic [2:0]  dropped_c;

  logic [30:0] floor_one;
  logic [30:0] floor_two;
  logic        dropped_one;
  logic        dropped_two;

  for (genvar i = 0; i < 3; i++) begin : g_vertex
    logic [30:0] x_reg;
    logic [30:0] y_reg;
    logic [30:0] w_reg;
    logic        c_dropped;
    logic        a_dropped;
    logic        b_dropped;
    logic [23:0] z_reg;
    logic [15:0] u_reg;
    logic [15:0] v_reg;
    logic [7:0]  fog_reg;

    // C'_1 comes from the value port, C'_0 and C'_2 from the plane port
    always_ff @(posedge x_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        x_reg     <= '0;
        c_dropped <= 1'b0;
      end else begin
        x_reg     <= active ? ((i == 1) ? floor_one : floor_two) : {7'd0, vtx_data[VTX_X +: 24]};
        c_dropped <= active & ((i == 1) ? dropped_one : dropped_two);
      end
    end

    always_ff @(posedge y_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        y_reg     <= '0;
        a_dropped <= 1'b0;
      end else begin
        y_reg     <= active ? floor_one : {7'd0, vtx_data[VTX_Y +: 24]};
        a_dropped <= active & dropped_one;
      end
    end

    always_ff @(posedge w_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        w_reg     <= '0;
        b_dropped <= 1'b0;
      end else begin
        w_reg     <= active ? floor_two : {7'd0, vtx_data[VTX_W_POS +: 24]};
        b_dropped <= active & dropped_two;
      end
    end

    always_ff @(posedge attr_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        z_reg   <= '0;
        u_reg   <= '0;
        v_reg   <= '0;
        fog_reg <= '0;
      end else begin
        z_reg   <= vtx_data[VTX_Z +: 24];
        u_reg   <= vtx_data[VTX_U +: 16];
        v_reg   <= vtx_data[VTX_V +: 16];
        fog_reg <= vtx_data[VTX_FOG +: 8];
      end
    end

    assign vtx_x[i]   = x_reg[23:0];
    assign vtx_y[i]   = y_reg[23:0];
    assign vtx_w[i]   = w_reg[23:0];
    assign plane_a[i] = y_reg;
    assign plane_b[i] = w_reg;
    assign plane_c[i] = x_reg;
    assign vtx_z[i]   = z_reg;
    assign vtx_u[i]   = u_reg;
    assign vtx_v[i]   = v_reg;
    assign vtx_fog[i] = fog_reg;
    assign dropped_a[i] = a_dropped;
    assign dropped_b[i] = b_dropped;
    assign dropped_c[i] = c_dropped;
  end

  // cofactor registers
  // A_i and B_i are 49 bits and C'_i, already moved to the tile origin, 61.
  // From step 20 each value is rounded in place, one a step: a_r, b_r or
  // c_r in the low bits and the low part from bit 24 or 32 up.
  logic [48:0] cof_a [3];
  logic [48:0] cof_b [3];
  logic [60:0] cof_c [3];

  // cofactor read ports
  logic [60:0] value_read;
  logic [48:0] edge_a;
  logic [48:0] edge_b;
  logic [60:0] edge_c;

  function automatic logic [60:0] widen(input logic [48:0] value);
    return {{12{value[48]}}, value};
  endfunction

  always_comb begin
    case (value_index)
      4'd0:    value_read = widen(cof_a[0]);
      4'd1:    value_read = widen(cof_a[1]);
      4'd2:    value_read = widen(cof_a[2]);
      4'd3:    value_read = widen(cof_b[0]);
      4'd4:    value_read = widen(cof_b[1]);
      4'd5:    value_read = widen(cof_b[2]);
      4'd6:    value_read = cof_c[0];
      4'd7:    value_read = cof_c[1];
      default: value_read = cof_c[2];
    endcase
    case (edge_index)
      2'd0:    {edge_a, edge_b, edge_c} = {cof_a[0], cof_b[0], cof_c[0]};
      2'd1:    {edge_a, edge_b, edge_c} = {cof_a[1], cof_b[1], cof_c[1]};
      default: {edge_a, edge_b, edge_c} = {cof_a[2], cof_b[2], cof_c[2]};
    endcase
  end

  // plane rounding
  // The lengths give t and t_c at step 14. From step 15 the value port and
  // the plane port floor one cofactor each a step, before the sign of the
  // determinant is known: A and B at 15 to 17, then the C' values. The flag
  // of dropped bits turns each floor into the ceiling of the oriented value
  // where that is used: F + dropped for a positive determinant, -F for a
  // negative one.
  // We hold t and t_c plus 29, so a negative exponent needs no sign bit. Each
  // cofactor is placed 29 bits up and shifted right, which makes a negative
  // exponent the exact left shift that it stands for.
  logic [5:0]  len_reg;
  logic [5:0]  len_ab;
  logic [5:0]  len_c;
  logic [5:0]  len_c_all;
  logic [5:0]  least_t;
  logic [5:0]  next_t;
  logic [5:0]  plane_t;
  logic [5:0]  plane_t_c;
  logic [2:0]  plane_offset;
  logic [5:0]  floor_shift;
  logic [60:0] plane_read;
  logic [89:0] placed_one;
  logic [89:0] placed_two;
  logic [89:0] shifted_one;
  logic [89:0] shifted_two;
  logic [89:0] below_shift;
  logic        lane_one_on;
  logic        lane_two_on;

  function automatic logic [5:0] longer(input logic [5:0] first, input logic [5:0] second);
    return (first > second) ? first : second;
  endfunction

  assign len_c_all = longer(len_c, len_reg);
  assign least_t   = (len_c_all > 6'd7) ? len_c_all - 6'd7 : 6'd0;
  assign next_t    = longer(len_ab, least_t);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_t   <= '0;
      plane_t_c <= '0;
    end else if (step == 6'd14) begin
      plane_t   <= next_t;
      plane_t_c <= longer(len_c_all, next_t);
    end
  end

  assign plane_offset = 3'(plane_t_c - plane_t);

  // plane format
  // A triangle takes the wide planes when its w lie within a factor of 1024
  // and |det| / w_max, the smallest exact Q over it, is below 2^(t + 19) with
  // the narrow planes' t = plane_t - 26, that is when
  // (|det| << 6) >> (plane_t - 1) < w_max. The w are read at step 14, before
  // the plane floors take their registers, and det is whole at step 18.
  logic [23:0] w_high;
  logic [23:0] w_largest;
  logic [23:0] w_low;
  logic [23:0] w_smallest;
  logic [23:0] w_kept;
  logic        w_far;
  logic [73:0] det_magnitude;
  logic [79:0] det_scaled;
  logic        planes_wide;

  assign w_high        = (vtx_w[0] > vtx_w[1]) ? vtx_w[0] : vtx_w[1];
  assign w_largest     = (w_high > vtx_w[2]) ? w_high : vtx_w[2];
  assign w_low         = (vtx_w[0] < vtx_w[1]) ? vtx_w[0] : vtx_w[1];
  assign w_smallest    = (w_low < vtx_w[2]) ? w_low : vtx_w[2];
  assign det_magnitude = edge_sign ? -det : det;
  assign det_scaled    = {det_magnitude, 6'd0} >> (plane_t - 6'd1);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_kept      <= '0;
      w_far       <= 1'b0;
      planes_wide <= 1'b0;
    end else begin
      if (step == 6'd14) begin
        w_kept <= w_largest;
        w_far  <= {10'd0, w_largest} > {w_smallest, 10'd0};
      end
      if (step == DECIDE_STEP) begin
        planes_wide <= ~w_far & (det_scaled < {56'd0, w_kept});
      end
    end
  end
  assign lane_one_on  = (step >= 6'd15) & (step <= 6'd18);
  assign lane_two_on  = (step >= 6'd15) & (step <= 6'd19);
  assign floor_shift  = (step >= 6'd18) ? plane_t_c : plane_t;

  always_comb begin
    case (step)
      6'd15:   plane_read = widen(cof_b[0]);
      6'd16:   plane_read = widen(cof_b[1]);
      6'd17:   plane_read = widen(cof_b[2]);
      6'd18:   plane_read = cof_c[2];
      default: plane_read = cof_c[0];
    endcase
  end

  assign placed_one  = {value_read, 29'd0};
  assign placed_two  = {plane_read, 29'd0};
  assign shifted_one = 90'($signed(placed_one) >>> floor_shift);
  assign shifted_two = 90'($signed(placed_two) >>> floor_shift);
  assign below_shift = ~({90{1'b1}} << floor_shift);
  assign floor_one   = shifted_one[30:0];
  assign floor_two   = shifted_two[30:0];
  assign dropped_one = |(placed_one & below_shift);
  assign dropped_two = |(placed_two & below_shift);

  // difference products, one coefficient a step
  // From step 18 multiplier 0 takes d_1 and multiplier 1 takes d_2 of the
  // coefficients za, zb, zc, ua and so on to fc. Each multiplies |d|,
  // unsigned, by the top 24 bits of the rounded cofactor of its vertex,
  // which is negated where d is negative. The low 7 bits of both cofactors
  // times |d| are added beside the multipliers and wait three steps for the
  // products.
  logic       product_on;
  logic [1:0] product_plane;
  logic [1:0] product_kind;
  logic [3:0] product_index;
  logic [30:0] lane_cofactor [2];
  logic [23:0] lane_magnitude [2];
  logic signed [4:0] lane_narrow [2];


  assign product_on    = (step >= 6'd18) & (step <= 6'd29);
  assign product_index = 4'(step - 6'd18);
  assign product_plane = 2'(product_index / 4'd3);
  assign product_kind  = 2'(product_index % 4'd3);

  for (genvar n = 0; n < 2; n++) begin : g_lane
    localparam int VERTEX = n + 1;

    logic [30:0] floor_value;
    logic        dropped;
    logic [23:0] own;
    logic [23:0] first;
    logic        below;
    logic        flip;
    logic        carry;

    always_comb begin
      case (product_kind)
        KIND_A:  {dropped, floor_value} = {dropped_a[VERTEX], plane_a[VERTEX]};
        KIND_B:  {dropped, floor_value} = {dropped_b[VERTEX], plane_b[VERTEX]};
        default: {dropped, floor_value} = {dropped_c[VERTEX], plane_c[VERTEX]};
      endcase
      case (product_plane)
        PLANE_Z: {own, first} = {vtx_z[VERTEX], vtx_z[0]};
        PLANE_U: {own, first} = {8'd0, vtx_u[VERTEX], 8'd0, vtx_u[0]};
        PLANE_V: {own, first} = {8'd0, vtx_v[VERTEX], 8'd0, vtx_v[0]};
        default: {own, first} = {16'd0, vtx_fog[VERTEX], 16'd0, vtx_fog[0]};
      endcase
    end

    // -(F' + c) is ~F' + ~c, so one increment serves both signs of d
    assign below = own < first;
    assign flip  = edge_sign ^ below;
    assign carry = below ^ (edge_sign | dropped);

    assign lane_cofactor[n]  = (floor_value ^ {31{flip}}) + 31'(carry);
    assign lane_magnitude[n] = below ? first - own : own - first;

    // The narrow cofactor is ceil(L / 8) for d of at least 0 and floor(L / 8)
    // for d below 0, with L the wide one (signed as d), so 8 times it is
    // L + k, k = 8 - L mod 8 or -(L mod 8), 0 where L mod 8 is 0.
    assign lane_narrow[n] = below ? -$signed({2'b00, lane_cofactor[n][2:0]})
                                  : ((lane_cofactor[n][2:0] == 3'd0) ? 5'sd0 : 5'sd8 - $signed({2'b00, lane_cofactor[n][2:0]}));
  end

  // low products, three steps behind like the multipliers
  // The lanes' low bits and magnitudes are registered first, so the seven
  // rows of each low product start from flops. The narrow planes' corrections
  // |d| k ride beside them.
  logic [6:0]         low_bits [2];
  logic signed [4:0]  low_narrow [2];
  logic [23:0]        low_magnitude [2];
  logic [31:0]        low_sum [2];
  logic signed [29:0] narrow_sum [2];

  // The wide planes are rounded to nearest: half a step of the coefficient
  // that leaves the multipliers in the next step joins its low products.
  // The sum stays below 2^32.
  logic [3:0]  next_index;
  logic [1:0]  next_plane;
  logic [31:0] half_step;

  assign next_index = 4'(step - 6'd20);
  assign next_plane = 2'(next_index / 4'd3);

  always_comb begin
    half_step = '0;
    if (planes_wide) begin
      case (next_plane)
        PLANE_Z:   half_step = 32'd1 << (SHIFT_W_Z - 1);
        PLANE_FOG: half_step = 32'd1 << (SHIFT_W_FOG - 1);
        default:   half_step = 32'd1 << (SHIFT_W_UV - 1);
      endcase
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        low_bits[n] <= '0;
        low_narrow[n] <= '0;
        low_magnitude[n] <= '0;
        low_sum[n] <= '0;
        narrow_sum[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        low_bits[n] <= lane_cofactor[n][6:0];
        low_narrow[n] <= lane_narrow[n];
        low_magnitude[n] <= lane_magnitude[n];
      end
      low_sum[0] <= 32'(low_bits[0] * low_magnitude[0]) + 32'(low_bits[1] * low_magnitude[1]);
      low_sum[1] <= low_sum[0] + half_step;
      narrow_sum[0] <= 30'(low_narrow[0] * $signed({1'b0, low_magnitude[0]}))
                     + 30'(low_narrow[1] * $signed({1'b0, low_magnitude[1]}));
      narrow_sum[1] <= narrow_sum[0];
    end
  end

  // operand select
  logic [23:0] operand_a_zero;
  logic [23:0] operand_b_zero;
  logic        unsigned_zero;
  logic [23:0] operand_a_one;
  logic [23:0] operand_b_one;
  logic        unsigned_one;
  logic [1:0]  det_vertex;

  assign det_vertex = 2'(step - 6'd10);

  function automatic logic [23:0] pick(input logic [1:0] index, input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    case (index)
      2'd0:    return first;
      2'd1:    return second;
      default: return third;
    endcase
  endfunction

  always_comb begin
    operand_a_zero = '0;
    operand_b_zero = '0;
    unsigned_zero  = 1'b0;
    operand_a_one  = '0;
    operand_b_one  = '0;
    unsigned_one   = 1'b0;

    // cofactors: A_i = y_j w_k - w_j y_k, B_i = w_j x_k - x_j w_k, C_i = x_j y_k - y_j x_k
    case (step)
      6'd1: begin
        operand_a_zero = vtx_y[1];
        operand_b_zero = vtx_w[2];
        operand_a_one  = vtx_w[1];
        operand_b_one  = vtx_y[2];
      end
      6'd2: begin
        operand_a_zero = vtx_y[2];
        operand_b_zero = vtx_w[0];
        operand_a_one  = vtx_w[2];
        operand_b_one  = vtx_y[0];
      end
      6'd3: begin
        operand_a_zero = vtx_y[0];
        operand_b_zero = vtx_w[1];
        operand_a_one  = vtx_w[0];
        operand_b_one  = vtx_y[1];
      end
      6'd4: begin
        operand_a_zero = vtx_w[1];
        operand_b_zero = vtx_x[2];
        operand_a_one  = vtx_x[1];
        operand_b_one  = vtx_w[2];
      end
      6'd5: begin
        operand_a_zero = vtx_w[2];
        operand_b_zero = vtx_x[0];
        operand_a_one  = vtx_x[2];
        operand_b_one  = vtx_w[0];
      end
      6'd6: begin
        operand_a_zero = vtx_w[0];
        operand_b_zero = vtx_x[1];
        operand_a_one  = vtx_x[0];
        operand_b_one  = vtx_w[1];
      end
      6'd7: begin
        operand_a_zero = vtx_x[1];
        operand_b_zero = vtx_y[2];
        operand_a_one  = vtx_y[1];
        operand_b_one  = vtx_x[2];
      end
      6'd8: begin
        operand_a_zero = vtx_x[2];
        operand_b_zero = vtx_y[0];
        operand_a_one  = vtx_y[2];
        operand_b_one  = vtx_x[0];
      end
      6'd9: begin
        operand_a_zero = vtx_x[0];
        operand_b_zero = vtx_y[1];
        operand_a_one  = vtx_y[0];
        operand_b_one  = vtx_x[1];
      end

      // determinant: x_i times the low and middle pieces of A_i, then its sign
      6'd10, 6'd11, 6'd12: begin
        operand_a_zero = pick(det_vertex, vtx_x[0], vtx_x[1], vtx_x[2]);
        operand_b_zero = pick(det_vertex, cof_a[0][23:0], cof_a[1][23:0], cof_a[2][23:0]);
        unsigned_zero  = 1'b1;
        operand_a_one  = pick(det_vertex, vtx_x[0], vtx_x[1], vtx_x[2]);
        operand_b_one  = pick(det_vertex, cof_a[0][47:24], cof_a[1][47:24], cof_a[2][47:24]);
        unsigned_one   = 1'b1;
      end
      6'd13: begin
        operand_a_zero = vtx_x[0];
        operand_b_zero = {24{cof_a[0][48]}};
        operand_a_one  = vtx_x[1];
        operand_b_one  = {24{cof_a[1][48]}};
      end
      6'd14: begin
        operand_a_zero = vtx_x[2];
        operand_b_zero = {24{cof_a[2][48]}};
      end
      default: begin
      end
    endcase

    // difference planes
    if (product_on) begin
      operand_a_zero = lane_cofactor[0][30:7];
      operand_b_zero = lane_magnitude[0];
      unsigned_zero  = 1'b1;
      operand_a_one  = lane_cofactor[1][30:7];
      operand_b_one  = lane_magnitude[1];
      unsigned_one   = 1'b1;
    end
  end

  // multipliers
  logic [47:0] product_zero;
  logic [47:0] product_one;

  rast_mul24 u_mul0 (
    .clk       (run_clk),
    .rst_n     (rst_n),
    .a         (operand_a_zero),
    .b         (operand_b_zero),
    .b_unsigned(unsigned_zero),
    .p         (product_zero)
  );

  rast_mul24 u_mul1 (
    .clk       (run_clk),
    .rst_n     (rst_n),
    .a         (operand_a_one),
    .b         (operand_b_one),
    .b_unsigned(unsigned_one),
    .p         (product_one)
  );

  // move to the tile origin
  // 64 col A_i + 64 row B_i is kept in carry-save form and joins the
  // difference of the two products when C_i leaves the multipliers.
  function automatic logic [121:0] compress(input logic [60:0] x, input logic [60:0] y, input logic [60:0] z);
    logic [60:0] sum;
    logic [60:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [60:0] move_a;
  logic [60:0] move_b;
  logic [60:0] move_term [9];
  logic [60:0] move_level1 [6];
  logic [60:0] move_level2 [4];
  logic [60:0] move_level3 [3];
  logic [60:0] move_sum_next;
  logic [60:0] move_carry_next;
  logic [60:0] move_sum;
  logic [60:0] move_carry;

  assign move_a = widen(edge_a);
  assign move_b = widen(edge_b);

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      move_term[n] = bin_col[n] ? (move_a << (6 + n)) : '0;
    end
    for (int n = 0; n < 4; n++) begin
      move_term[5 + n] = bin_row[n] ? (move_b << (6 + n)) : '0;
    end

    for (int n = 0; n < 3; n++) begin
      {move_level1[2*n+1], move_level1[2*n]} = compress(move_term[3*n], move_term[3*n+1], move_term[3*n+2]);
    end
    for (int n = 0; n < 2; n++) begin
      {move_level2[2*n+1], move_level2[2*n]} = compress(move_level1[3*n], move_level1[3*n+1], move_level1[3*n+2]);
    end
    {move_level3[1], move_level3[0]} = compress(move_level2[0], move_level2[1], move_level2[2]);
    move_level3[2] = move_level2[3];
    {move_carry_next, move_sum_next} = compress(move_level3[0], move_level3[1], move_level3[2]);
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_sum   <= '0;
      move_carry <= '0;
    end else begin
      move_sum   <= move_sum_next;
      move_carry <= move_carry_next;
    end
  end

  // cofactor from two products
  logic        combine_moves;
  logic [60:0] combine_value;

  assign combine_moves = (step >= 6'd10) & (step <= 6'd12);
  assign combine_value = {{13{product_zero[47]}}, product_zero} - {{13{product_one[47]}}, product_one}
                         + (combine_moves ? move_sum : 61'd0) + (combine_moves ? move_carry : 61'd0);

  // rounding, one value a step from step 19
  // The value is oriented by the sign of the determinant, then floored by
  // the shift of its edge. A covering edge is stored as a = b = 0, c = 2^30.
  logic [4:0]  shift_edge [3];
  logic [2:0]  edge_full;
  logic        round_full;
  logic [4:0]  round_shift;
  logic [60:0] round_value;
  logic [24:0] round_low;
  logic [31:0] round_high;
  logic [48:0] rounded_ab;
  logic [60:0] rounded_c;

  assign edge_full   = edge_sign ? max_negative : min_positive;
  assign round_full  = (round_edge == 2'd0) ? edge_full[0] : (round_edge == 2'd1) ? edge_full[1] : edge_full[2];
  assign round_shift = (round_edge == 2'd0) ? shift_edge[0] : (round_edge == 2'd1) ? shift_edge[1] : shift_edge[2];
  assign round_value = edge_sign ? -value_read : value_read;
  assign round_low   = round_value[24:0] & ~(25'h1FFFFFF << round_shift);
  assign round_high  = 32'($signed(round_value) >>> round_shift);
  assign rounded_ab  = round_full ? 49'd0 : {round_low, round_high[23:0]};
  assign rounded_c   = round_full ? 61'h40000000 : {4'd0, round_low, round_high};

  // cofactor register file
  for (genvar i = 0; i < 3; i++) begin : g_cofactor
    logic [48:0] a_reg;
    logic [48:0] b_reg;
    logic [60:0] c_reg;

    always_ff @(posedge cof_a_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        a_reg <= '0;
      end else begin
        a_reg <= round_on ? rounded_ab : combine_value[48:0];
      end
    end

    always_ff @(posedge cof_b_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        b_reg <= '0;
      end else begin
        b_reg <= round_on ? rounded_ab : combine_value[48:0];
      end
    end

    always_ff @(posedge cof_c_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        c_reg <= '0;
      end else begin
        c_reg <= round_on ? rounded_c : combine_value;
      end
    end

    assign cof_a[i] = a_reg;
    assign cof_b[i] = b_reg;
    assign cof_c[i] = c_reg;
  end

  // magnitude lengths
  // bitlen(|v|) is taken from ~v for a negative v, plus one when v is a
  // negative power of two, so no cofactor is negated here.
  logic [60:0] len_source;
  logic [60:0] len_folded;
  logic [60:0] len_smear;
  logic [60:0] len_top;
  logic        len_power;
  logic [5:0]  len_value;
  logic [5:0]  len_folded_bits;
  logic [5:0]  len_edge [3];

  assign len_source = value_read;

  always_comb begin
    len_folded = len_source ^ {61{len_source[60]}};
    len_power  = len_source[60] & ~(|(len_source[59:0] & ~len_source[60:1]));

    len_smear = len_folded;
    for (int n = 1; n < 61; n = n * 2) begin
      len_smear = len_smear | (len_smear >> n);
    end
    len_top = len_smear & ~(len_smear >> 1);

    for (int b = 0; b < 6; b++) begin
      len_folded_bits[b] = 1'b0;
      for (int p = 0; p < 61; p++) begin
        if ((((p + 1) >> b) & 1) == 1) begin
          len_folded_bits[b] = len_folded_bits[b] | len_top[p];
        end
      end
    end
    len_value = len_folded_bits + {5'd0, len_power};
  end

  function automatic logic [4:0] edge_shift(input logic [5:0] len_a, input logic [5:0] len_b);
    logic [5:0] longest;
    longest = (len_a > len_b) ? len_a : len_b;
    return (longest > 6'd23) ? 5'(longest - 6'd23) : 5'd0;
  endfunction

  // A and B lengths arrive at steps 6 to 11, C' lengths at 12 to 14
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      len_reg <= '0;
      len_ab  <= '0;
      len_c   <= '0;
      for (int i = 0; i < 3; i++) begin
        len_edge[i]   <= '0;
        shift_edge[i] <= '0;
      end
    end else begin
      if ((step >= 6'd5) & (step <= 6'd13)) begin
        len_reg <= len_value;
      end
      if (step == 6'd6) begin
        len_ab <= len_reg;
      end else if ((step >= 6'd7) & (step <= 6'd11)) begin
        len_ab <= longer(len_ab, len_reg);
      end
      if (step == 6'd12) begin
        len_c <= len_reg;
      end else if (step == 6'd13) begin
        len_c <= len_c_all;
      end
      for (int i = 0; i < 3; i++) begin
        if (step == 6'(5 + i)) begin
          len_edge[i] <= len_value;
        end
        if (step == 6'(9 + i)) begin
          shift_edge[i] <= edge_shift(len_edge[i], len_reg);
        end
        if ((step == DECIDE_STEP) & edge_full[i]) begin
          shift_edge[i] <= '0;
        end
      end
    end
  end

  // edge classification, before orientation
  // One sum serves both tests of an edge on consecutive steps, the maximum
  // over the tile below 0 and then the minimum less one not below 0. A
  // negative determinant swaps the two tests when they are used.
  logic [62:0] class_a;
  logic [62:0] class_b;
  logic [62:0] class_c;
  logic [62:0] class_a_part;
  logic [62:0] class_b_part;
  logic        class_negative;

  assign class_a      = {{14{edge_a[48]}}, edge_a};
  assign class_b      = {{14{edge_b[48]}}, edge_b};
  assign class_c      = {{2{edge_c[60]}}, edge_c};
  assign class_a_part = (class_a[62] ^ class_min) ? 63'd0 : class_a;
  assign class_b_part = (class_b[62] ^ class_min) ? 63'd0 : class_b;

  assign class_negative = $signed(class_c + (class_a_part << 6) + (class_b_part << 6) - class_a_part - class_b_part - {62'd0, class_min}) < 0;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_negative <= '0;
      min_positive <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if ((step >= 6'd12) & (step <= 6'd17) & (edge_index == 2'(i))) begin
          if (class_min) begin
            min_positive[i] <= ~class_negative;
          end else begin
            max_negative[i] <= class_negative;
          end
        end
      end
    end
  end

  // determinant
  // Products arrive at steps 13 to 17: the low and middle pieces of x_i A_i
  // first, then the sign pieces at weight 2^48.
  logic [73:0] det_zero_term;
  logic [73:0] det_one_term;
  logic        det_high;

  assign det_high      = (step >= 6'd16);
  assign det_zero_term = det_high ? {product_zero[25:0], 48'd0} : {{26{product_zero[47]}}, product_zero};

  always_comb begin
    if (step == 6'd17) begin
      det_one_term = '0;
    end else if (det_high) begin
      det_one_term = {product_one[25:0], 48'd0};
    end else begin
      det_one_term = {{2{product_one[47]}}, product_one, 24'd0};
    end
  end

  always_ff @(posedge det_clk or negedge rst_n) begin
    if (!rst_n) begin
      det <= '0;
    end else begin
      det <= ((step == 6'd13) ? 74'd0 : det) + det_zero_term + det_one_term;
    end
  end

  // 1/w plane sums
  // qa, qb and qc add the rounded cofactors that the vertex registers hold
  // from step 20, each as (F ^ sign) + (sign | dropped).
  function automatic logic [31:0] plane_sum(input logic [30:0] first, input logic [30:0] second, input logic [30:0] third, input logic [2:0] dropped, input logic negate);
    logic [31:0] flip;
    logic [31:0] carries;
    flip    = {32{negate}};
    carries = negate ? 32'd3 : 32'(dropped[0]) + 32'(dropped[1]) + 32'(dropped[2]);
    return ({first[30], first} ^ flip) + ({second[30], second} ^ flip) + ({third[30], third} ^ flip) + carries;
  endfunction

  // The narrow cofactors are ceil(A / 8) of the wide ones A, so their sum is
  // (sum + 21 - sum of ((A + 7) mod 8)) / 8, from the low 3 bits of each A.
  function automatic logic [2:0] narrow_rest(input logic [30:0] floor_value, input logic dropped, input logic negate);
    logic [2:0] low;
    low = (floor_value[2:0] ^ {3{negate}}) + 3'(negate | dropped);
    return low + 3'd7;
  endfunction

  function automatic logic [31:0] narrow_sum_of(input logic [31:0] wide, input logic [2:0] first, input logic [2:0] second, input logic [2:0] third);
    logic [31:0] total;
    total = wide + 32'd21 - 32'(first) - 32'(second) - 32'(third);
    return 32'($signed(total) >>> 3);
  endfunction

  logic [31:0] q_sum [3];
  logic [31:0] q_narrow [3];

  assign q_sum[0] = plane_sum(plane_a[0], plane_a[1], plane_a[2], dropped_a, edge_sign);
  assign q_sum[1] = plane_sum(plane_b[0], plane_b[1], plane_b[2], dropped_b, edge_sign);
  assign q_sum[2] = plane_sum(plane_c[0], plane_c[1], plane_c[2], dropped_c, edge_sign);

  assign q_narrow[0] = narrow_sum_of(q_sum[0], narrow_rest(plane_a[0], dropped_a[0], edge_sign),
                                     narrow_rest(plane_a[1], dropped_a[1], edge_sign),
                                     narrow_rest(plane_a[2], dropped_a[2], edge_sign));
  assign q_narrow[1] = narrow_sum_of(q_sum[1], narrow_rest(plane_b[0], dropped_b[0], edge_sign),
                                     narrow_rest(plane_b[1], dropped_b[1], edge_sign),
                                     narrow_rest(plane_b[2], dropped_b[2], edge_sign));
  assign q_narrow[2] = narrow_sum_of(q_sum[2], narrow_rest(plane_c[0], dropped_c[0], edge_sign),
                                     narrow_rest(plane_c[1], dropped_c[1], edge_sign),
                                     narrow_rest(plane_c[2], dropped_c[2], edge_sign));

  // difference planes
  // Coefficient n leaves the multipliers at step 21 + n. Both products are
  // weighted by 128 and joined by the low products, and the sum is shifted by
  // 2^g of its attribute into its own register. For the narrow planes the
  // corrections make the sum 8 times that of the narrow cofactors, so the
  // floor takes 3 bits more.
  logic [3:0]          sum_index;
  logic [1:0]          sum_plane;
  logic [54:0]         plane_total;
  logic [54:0]         narrow_total;
  logic [54:0]         plane_floored;
  // u, v and fog use the low bits of their coefficients
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COEF_Z_W-1:0] difference [12];
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic int difference_width(input logic wide, input logic [1:0] plane);
    if (!wide) begin
      return DIFF_N_W;
    end
    case (plane)
      PLANE_Z:   return DIFF_W_Z_W;
      PLANE_FOG: return DIFF_W_FOG_W;
      default:   return DIFF_W_UV_W;
    endcase
  endfunction

  assign sum_index    = 4'(step - 6'd21);
  assign sum_plane    = 2'(sum_index / 4'd3);
  assign plane_total  = {product_zero, 7'd0} + {product_one, 7'd0} + {23'd0, low_sum[1]};
  assign narrow_total = plane_total + 55'(narrow_sum[1]);

  always_comb begin
    case ({planes_wide, sum_plane})
      {1'b1, PLANE_U}, {1'b1, PLANE_V}: plane_floored = 55'($signed(plane_total) >>> SHIFT_W_UV);
      {1'b1, PLANE_FOG}:                plane_floored = 55'($signed(plane_total) >>> SHIFT_W_FOG);
      {1'b1, PLANE_Z}:                  plane_floored = 55'($signed(plane_total) >>> SHIFT_W_Z);
      {1'b0, PLANE_U}, {1'b0, PLANE_V}: plane_floored = 55'($signed(narrow_total) >>> (SHIFT_N_UV + 3));
      {1'b0, PLANE_FOG}:                plane_floored = 55'($signed(narrow_total) >>> (SHIFT_N_FOG + 3));
      default:                          plane_floored = 55'($signed(narrow_total) >>> (SHIFT_N_Z + 3));
    endcase
  end

  for (genvar n = 0; n < 12; n++) begin : g_difference
    localparam int WIDTH = (n < 3) ? COEF_Z_W : ((n < 9) ? COEF_UV_W : COEF_FOG_W);

    logic [WIDTH-1:0] plane_reg;

    always_ff @(posedge plane_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        plane_reg <= '0;
      end else begin
        plane_reg <= plane_floored[WIDTH-1:0];
      end
    end

    assign difference[n] = COEF_Z_W'($signed(plane_reg));
  end

  // coefficient vector
  logic [CV_W-1:0] vector;

  always_comb begin
    vector = '0;
    for (int i = 0; i < 3; i++) begin
      vector[CV_EDGE + 80*i + CV_EDGE_A +: EDGE_A_W] = cof_a[i][23:0];
      vector[CV_EDGE + 80*i + CV_EDGE_B +: EDGE_A_W] = cof_b[i][23:0];
      vector[CV_EDGE + 80*i + CV_EDGE_C +: EDGE_C_W] = cof_c[i][31:0];
      vector[CV_SHIFT + 5*i +: 5]                    = shift_edge[i];
      vector[CV_LOW + 75*i +: LOW_W]                 = cof_a[i][48:24];
      vector[CV_LOW + 75*i + 25 +: LOW_W]            = cof_b[i][48:24];
      vector[CV_LOW + 75*i + 50 +: LOW_W]            = cof_c[i][56:32];
      if (planes_wide) begin
        vector[CV_Q + Q_W_W*i +: Q_W_W]                    = q_sum[i];
        vector[CV_W_PZ + DIFF_W_Z_W*i +: DIFF_W_Z_W]       = difference[i];
        vector[CV_W_PU + DIFF_W_UV_W*i +: DIFF_W_UV_W]     = difference[3 + i][DIFF_W_UV_W-1:0];
        vector[CV_W_PV + DIFF_W_UV_W*i +: DIFF_W_UV_W]     = difference[6 + i][DIFF_W_UV_W-1:0];
        vector[CV_W_PFOG + DIFF_W_FOG_W*i +: DIFF_W_FOG_W] = difference[9 + i][DIFF_W_FOG_W-1:0];
      end else begin
        vector[CV_Q + Q_N_W*i +: Q_N_W]                    = q_narrow[i][Q_N_W-1:0];
        vector[CV_N_PZ + DIFF_N_W*i +: DIFF_N_W]           = difference[i][DIFF_N_W-1:0];
        vector[CV_N_PU + DIFF_N_W*i +: DIFF_N_W]           = difference[3 + i][DIFF_N_W-1:0];
        vector[CV_N_PV + DIFF_N_W*i +: DIFF_N_W]           = difference[6 + i][DIFF_N_W-1:0];
        vector[CV_N_PFOG + DIFF_N_W*i +: DIFF_N_W]         = difference[9 + i][DIFF_N_W-1:0];
      end
    end
    vector[CV_KIND +: 2] = item_kind;
    vector[CV_COL +: 5]  = bin_col;
    vector[CV_ROW +: 4]  = bin_row;

    // exact flags after the row, set for a triangle's edges with s_i = 0
    for (int i = 0; i < 3; i++) begin
      vector[CV_EXACT + i] = ~header_only & (shift_edge[i] == 5'd0);
    end

    if (planes_wide) begin
      vector[CV_W_OFFSET +: 3]   = plane_offset;
      vector[CV_W_BASE_Z +: 24]  = vtx_z[0];
      vector[CV_W_BASE_U +: 16]  = vtx_u[0];
      vector[CV_W_BASE_V +: 16]  = vtx_v[0];
      vector[CV_W_BASE_FOG +: 8] = vtx_fog[0];
    end else begin
      vector[CV_N_OFFSET +: 3]   = plane_offset;
      vector[CV_N_BASE_Z +: 24]  = vtx_z[0];
      vector[CV_N_BASE_U +: 16]  = vtx_u[0];
      vector[CV_N_BASE_V +: 16]  = vtx_v[0];
      vector[CV_N_BASE_FOG +: 8] = vtx_fog[0];
    end
    vector[CV_WIDE] = ~header_only & planes_wide;
  end

  // write register
  logic [63:0] load_data;

  assign load_data = header_only ? {vector[CV_KIND + 15 -: 16], 48'd0} : vector[64*load_word +: 64];

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
      wr_bank <= '0;
      wr_word <= '0;
    end else begin
      wr_data <= load_data;
      wr_bank <= load_word[1:0];
      wr_word <= load_word[3:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (run_en) begin
      wr_valid <= load_now;
    end
  end

  // checks
  // The checks sample rst_n only to stay quiet in reset, which the lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  a_commit_alone: assert property (@(posedge clk) disable iff (!rst_n) !commit || !wr_valid);
  a_ready_idle: assert property (@(posedge clk) disable iff (!rst_n) !vtx_ready || !active);
  a_step_range: assert property (@(posedge clk) disable iff (!rst_n) !active || header_only || (step <= COMMIT_STEP));
  a_setup_time: assert property (@(posedge clk) disable iff (!rst_n) !setup_done || (setup_cycles <= 8'd40));
  a_floor_one: assert property (@(posedge clk) disable iff (!rst_n) !(datapath_en & lane_one_on) || ($signed(shifted_one) >= -90'sd536870912 && $signed(shifted_one) < 90'sd536870912));
  a_floor_two: assert property (@(posedge clk) disable iff (!rst_n) !(datapath_en & lane_two_on) || ($signed(shifted_two) >= -90'sd536870912 && $signed(shifted_two) < 90'sd536870912));
  a_difference_fits: assert property (@(posedge clk) disable iff (!rst_n) !(|plane_en) || ($signed(plane_floored) >= -(55'sd1 <<< difference_width(planes_wide, sum_plane) - 1) && $signed(plane_floored) < (55'sd1 <<< difference_width(planes_wide, sum_plane) - 1)));
  a_narrow_exact: assert property (@(posedge clk) disable iff (!rst_n) !(|plane_en) || planes_wide || (narrow_total[2:0] == 3'd0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
