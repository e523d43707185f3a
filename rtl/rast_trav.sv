// Hierarchical traverser of one 64x64 tile.
// Word 0 of each item waits in the next-item register until the walk of the item before it ends. A triangle is
// walked one node a cycle: the children are tested against the three edges, the first that is not out becomes the
// next node, and the others go onto a shift-register stack as bare positions, to pop in Morton order. A popped
// child gets its edge values back from its parent's, which are kept once per level. A 4x4 node emits its quads
// from its own mask, and every item ends in a token.
module rast_trav
  import rast_pkg::*;
#(
  parameter int STACK_DEPTH = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // coefficient delivery
  input  logic              coef_valid,
  input  logic [1:0]        coef_word,
  // Only word 0's edges and header are used here, and the rest belongs to the interpolator.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]      coef_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              trav_free,

  // quad stream
  output logic              quad_valid,
  output logic [QUAD_W-1:0] quad_data,
  input  logic              quad_ready,

  // status
  output logic [4:0]        stack_level,
  output logic              busy
);

  // We hold each edge of a node as its peak: the largest rounded E over the node, plus 126 unless the edge is
  // exact. A region is out of an edge exactly when its peak is negative. Only the root's peak can be negative,
  // and no peak reaches 2^30, so the parents' copies drop the sign bit.
  localparam int PEAK_W = 31;
  localparam int KEPT_W = 30;
  localparam int STEP_W = 29;

  // A node of level k (node_level bit k) has size 4 << k. A stack entry is a child whose parent's peaks sit in
  // parent_peak[level].
  typedef struct packed {
    logic [1:0] level;
    logic [1:0] child;
  } entry_t;

  // Four levels push up to three children each, and stack_level is five bits wide.
  if (STACK_DEPTH < 12 || STACK_DEPTH > 31) begin : g_depth_check
    $error("STACK_DEPTH must lie between 12 and 31");
  end

  // next item
  logic                   word0_take;
  logic                   next_valid;
  logic                   next_held;
  logic                   next_clk;
  logic [2:0][23:0]       next_a;
  logic [2:0][23:0]       next_b;
  logic [2:0][31:0]       next_c;
  logic [2:0]             next_exact;
  logic [1:0]             next_kind;
  logic [4:0]             next_col;
  logic [3:0]             next_row;

  // current item
  logic                   item_start;
  logic                   start_triangle;
  logic                   item_clk;
  logic [2:0][23:0]       start_a_magnitude;
  logic [2:0][23:0]       start_b_magnitude;
  logic [2:0][1:0]        start_peak_half;
  logic [2:0][23:0]       positive_slope;
  logic [2:0][33:0]       root_sum;
  logic [2:0][PEAK_W-1:0] root_peak;
  logic [2:0][23:0]       item_a_magnitude;
  logic [2:0][23:0]       item_b_magnitude;
  logic [2:0][1:0]        item_peak_half;
  logic [1:0]             item_kind;
  logic [4:0]             item_col;
  logic [3:0]             item_row;
  logic                   item_tag;
  logic                   triangle_tag;

  // node
  logic                   node_valid;
  logic                   node_clk;
  logic                   node_load;
  logic [2:0][PEAK_W-1:0] node_peak;
  logic [4:0]             node_level;
  logic [3:0]             node_x;
  logic [3:0]             node_y;
  logic [2:0][PEAK_W-1:0] node_peak_next;
  logic [4:0]             node_level_next;
  logic [3:0]             node_x_next;
  logic [3:0]             node_y_next;

  // children
  logic [3:0][2:0]        child_out;
  logic [3:0]             keep;
  logic [3:0]             first;
  logic [3:1]             rest;
  logic                   first_x;
  logic                   first_y;
  logic [2:0][PEAK_W-1:0] first_peak;
  logic [1:0]             push_level;
  entry_t                 push_data [3];

  // loop control
  logic                   subdivide;
  logic                   mask_mode;
  logic                   descend;
  logic                   pop_request;
  logic                   walk_end;
  logic                   stack_pop;
  logic                   stack_push1;
  logic                   stack_push2;
  logic                   stack_push3;
  logic                   stack_push;
  logic                   stack_move;
  logic                   stack_clk;
  logic [4:0]             stack_count;
  logic [4:0]             stack_count_next;
  entry_t                 stack_entry [STACK_DEPTH];
  entry_t                 stack_next [STACK_DEPTH];

  // parents of the stacked children, one per level
  logic [2:0][KEPT_W-1:0] parent_peak [4];

  // popped child
  logic [3:0]             pop_level;
  logic [3:0]             pop_above;
  logic [2:0][KEPT_W-1:0] pop_peak;
  logic [3:0]             pop_x;
  logic [3:0]             pop_y;

  // walk and token state
  logic                   token_pending;
  logic                   token_write;
  logic                   mask_active;
  logic [3:0]             mask_left;

  // quad emission
  logic [3:0]             mask_now;
  logic [3:0]             mask_pick;
  logic [3:0]             mask_rest;
  logic                   mask_emit;
  logic                   mask_done;
  logic [4:0]             quad_x;
  logic [4:0]             quad_y;
  logic                   fifo_push;
  logic [QUAD_W-1:0]      fifo_data;
  logic                   fifo_full;
  logic                   fifo_busy;

  // next-item register
  assign word0_take = coef_valid & (coef_word == 2'd0);
  assign next_held  = word0_take | (next_valid & ~item_start);

  rast_clock_gate u_next_gate (
    .clk    (clk),
    .en     (word0_take),
    .test_en(test_en),
    .gclk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_a     <= '0;
      next_b     <= '0;
      next_c     <= '0;
      next_exact <= '0;
      next_kind  <= '0;
      next_col   <= '0;
      next_row   <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        next_a[i]     <= coef_data[CV_EDGE + 80 * i + CV_EDGE_A +: EDGE_A_W];
        next_b[i]     <= coef_data[CV_EDGE + 80 * i + CV_EDGE_B +: EDGE_A_W];
        next_c[i]     <= coef_data[CV_EDGE + 80 * i + CV_EDGE_C +: EDGE_C_W];
        next_exact[i] <= coef_data[CV_EXACT + i];
      end
      next_kind <= coef_data[CV_KIND +: 2];
      next_col  <= coef_data[CV_COL +: 5];
      next_row  <= coef_data[CV_ROW +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      trav_free  <= 1'b0;
    end else begin
      assert (!(word0_take && next_valid))
        else $error("item delivered while the next-item register is full");

      next_valid <= next_held;
      trav_free  <= ~next_held;
    end
  end

  // item start
  assign item_start     = next_valid & ((~node_valid & ~token_pending) | token_write);
  assign start_triangle = item_start & (next_kind == ITEM_TRIANGLE);

  // Magnitudes, the half where each edge is largest, and the root's peaks. A full edge (c = 2^30) is clamped to
  // 2^30 - 1, which is still never out. A negative root is clamped to -1, since every child is then out anyway
  // and the sums below must not wrap.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      start_a_magnitude[i] = next_a[i][23] ? 24'(-next_a[i]) : next_a[i];
      start_b_magnitude[i] = next_b[i][23] ? 24'(-next_b[i]) : next_b[i];
      start_peak_half[i]   = {~next_b[i][23], ~next_a[i][23]};

      positive_slope[i] = (next_a[i][23] ? 24'd0 : next_a[i]) + (next_b[i][23] ? 24'd0 : next_b[i]);
      root_sum[i] = 34'(signed'(next_c[i])) + (34'(positive_slope[i]) << 6) - 34'(positive_slope[i])
                  + (next_exact[i] ? 34'd0 : 34'd126);

      if (root_sum[i][33]) begin
        root_peak[i] = '1;
      end else if (root_sum[i][32:30] != 3'd0) begin
        root_peak[i] = {1'b0, {KEPT_W{1'b1}}};
      end else begin
        root_peak[i] = {1'b0, root_sum[i][KEPT_W-1:0]};
      end
    end
  end

  rast_clock_gate u_item_gate (
    .clk    (clk),
    .en     (item_start),
    .test_en(test_en),
    .gclk   (item_clk)
  );

  // triangle_tag names the interpolator's coefficient buffer that the next triangle will take. Only triangles take
  // one, so it turns at each triangle.
  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_a_magnitude <= '0;
      item_b_magnitude <= '0;
      item_peak_half   <= '0;
      item_kind        <= '0;
      item_col         <= '0;
      item_row         <= '0;
      item_tag         <= 1'b0;
      triangle_tag     <= 1'b0;
    end else begin
      item_a_magnitude <= start_a_magnitude;
      item_b_magnitude <= start_b_magnitude;
      item_peak_half   <= start_peak_half;
      item_kind        <= next_kind;
      item_col         <= next_col;
      item_row         <= next_row;
      item_tag         <= triangle_tag;
      triangle_tag     <= triangle_tag ^ (next_kind == ITEM_TRIANGLE);
    end
  end

  // Child tests, one edge at a time. Of the four children, the one in the edge's peak half keeps the node's peak,
  // and the others lose h|a|, h|b| or both, with h the child size.
  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic [STEP_W-1:0]      a_step;
    logic [STEP_W-1:0]      b_step;
    logic [3:0][PEAK_W-1:0] peak_case;
    logic [3:0]             first_case;
    logic [STEP_W-1:0]      pop_a_step;
    logic [STEP_W-1:0]      pop_b_step;
    logic [KEPT_W-1:0]      pop_parent;
    logic                   pop_a_take;
    logic                   pop_b_take;

    // steps of the node's children
    always_comb begin
      a_step = '0;
      b_step = '0;
      for (int k = 0; k < 5; k++) begin
        a_step = a_step | ({STEP_W{node_level[k]}} & (STEP_W'(item_a_magnitude[e]) << (k + 1)));
        b_step = b_step | ({STEP_W{node_level[k]}} & (STEP_W'(item_b_magnitude[e]) << (k + 1)));
      end
    end

    assign peak_case[0] = node_peak[e];
    assign peak_case[1] = node_peak[e] - PEAK_W'(a_step);
    assign peak_case[2] = node_peak[e] - PEAK_W'(b_step);
    assign peak_case[3] = node_peak[e] - PEAK_W'(a_step) - PEAK_W'(b_step);

    for (genvar k = 0; k < 4; k++) begin : g_child
      assign child_out[k][e] = peak_case[2'(k) ^ item_peak_half[e]][PEAK_W-1];
      assign first_case[k]   = first[2'(k) ^ item_peak_half[e]];
    end

    assign first_peak[e] = ({PEAK_W{first_case[0]}} & peak_case[0])
                         | ({PEAK_W{first_case[1]}} & peak_case[1])
                         | ({PEAK_W{first_case[2]}} & peak_case[2])
                         | ({PEAK_W{first_case[3]}} & peak_case[3]);

    // popped child from its parent, with steps of its own size
    always_comb begin
      pop_a_step = '0;
      pop_b_step = '0;
      pop_parent = '0;
      for (int c = 0; c < 4; c++) begin
        pop_a_step = pop_a_step | ({STEP_W{pop_level[c]}} & (STEP_W'(item_a_magnitude[e]) << (c + 2)));
        pop_b_step = pop_b_step | ({STEP_W{pop_level[c]}} & (STEP_W'(item_b_magnitude[e]) << (c + 2)));
        pop_parent = pop_parent | ({KEPT_W{pop_level[c]}} & parent_peak[c][e]);
      end
    end

    assign pop_a_take  = stack_entry[0].child[0] ^ item_peak_half[e][0];
    assign pop_b_take  = stack_entry[0].child[1] ^ item_peak_half[e][1];
    assign pop_peak[e] = pop_parent
                       - (pop_a_take ? KEPT_W'(pop_a_step) : '0)
                       - (pop_b_take ? KEPT_W'(pop_b_step) : '0);
  end

  for (genvar k = 0; k < 4; k++) begin : g_keep
    assign keep[k] = ~|child_out[k];
  end

  // first child to walk and the ones to push
  assign first[0] = keep[0];
  assign first[1] = keep[1] & ~keep[0];
  assign first[2] = keep[2] & ~keep[1] & ~keep[0];
  assign first[3] = keep[3] & ~keep[2] & ~keep[1] & ~keep[0];
  assign rest[1]  = keep[1] & keep[0];
  assign rest[2]  = keep[2] & (keep[1] | keep[0]);
  assign rest[3]  = keep[3] & (keep[2] | keep[1] | keep[0]);
  assign first_x  = first[1] | first[3];
  assign first_y  = first[2] | first[3];

  always_comb begin
    push_level = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (node_level[c + 1]) begin
        push_level = 2'(c);
      end
    end
  end

  assign push_data[0].level = push_level;
  assign push_data[1].level = push_level;
  assign push_data[2].level = push_level;
  assign push_data[0].child = rest[1] ? 2'd1 : (rest[2] ? 2'd2 : 2'd3);
  assign push_data[1].child = (rest[1] & rest[2]) ? 2'd2 : 2'd3;
  assign push_data[2].child = 2'd3;

  // node modes
  assign subdivide = node_valid & ~node_level[0];
  assign mask_mode = node_valid & node_level[0];

  // 4x4 node: its quads from the mask, the first in the cycle of the test
  assign mask_now  = mask_active ? mask_left : keep;
  assign mask_pick = mask_now & ~(mask_now - 4'd1);
  assign mask_rest = mask_now & ~mask_pick;
  assign mask_emit = mask_mode & ~fifo_full & (mask_now != 4'd0);
  assign mask_done = mask_mode & ~fifo_full & (mask_rest == 4'd0);

  // stack moves
  assign descend     = subdivide & (keep != 4'd0);
  assign pop_request = (subdivide & (keep == 4'd0)) | mask_done;
  assign walk_end    = pop_request & (stack_count == 5'd0);
  assign stack_pop   = pop_request & (stack_count != 5'd0);
  assign stack_push1 = descend & (rest == 3'b001 | rest == 3'b010 | rest == 3'b100);
  assign stack_push2 = descend & (rest == 3'b011 | rest == 3'b101 | rest == 3'b110);
  assign stack_push3 = descend & (rest == 3'b111);
  assign stack_push  = stack_push1 | stack_push2 | stack_push3;
  assign stack_move  = stack_pop | stack_push;

  always_comb begin
    stack_count_next = stack_count;
    if (stack_pop) begin
      stack_count_next = stack_count - 5'd1;
    end else if (stack_push1) begin
      stack_count_next = stack_count + 5'd1;
    end else if (stack_push2) begin
      stack_count_next = stack_count + 5'd2;
    end else if (stack_push3) begin
      stack_count_next = stack_count + 5'd3;
    end
  end

  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_stack
    entry_t from_below;
    entry_t from_push1;
    entry_t from_push2;
    entry_t from_push3;

    if (i + 1 < STACK_DEPTH) begin : g_below
      assign from_below = stack_entry[i + 1];
    end else begin : g_bottom
      assign from_below = '0;
    end

    if (i >= 1) begin : g_push1
      assign from_push1 = stack_entry[i - 1];
    end else begin : g_push1_head
      assign from_push1 = push_data[0];
    end

    if (i >= 2) begin : g_push2
      assign from_push2 = stack_entry[i - 2];
    end else begin : g_push2_head
      assign from_push2 = push_data[i];
    end

    if (i >= 3) begin : g_push3
      assign from_push3 = stack_entry[i - 3];
    end else begin : g_push3_head
      assign from_push3 = push_data[i];
    end

    assign stack_next[i] = ({$bits(entry_t){stack_pop}} & from_below)
                         | ({$bits(entry_t){stack_push1}} & from_push1)
                         | ({$bits(entry_t){stack_push2}} & from_push2)
                         | ({$bits(entry_t){stack_push3}} & from_push3);
  end

  rast_clock_gate u_stack_gate (
    .clk    (clk),
    .en     (stack_move),
    .test_en(test_en),
    .gclk   (stack_clk)
  );

  always_ff @(posedge stack_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STACK_DEPTH; i++) begin
        stack_entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < STACK_DEPTH; i++) begin
        stack_entry[i] <= stack_next[i];
      end
    end
  end

  // Parent peaks. A node that pushes writes its own peaks at its children's level. The depth-first order pops
  // every child of one parent before another node of that level can push, so one copy per level is enough.
  for (genvar c = 0; c < 4; c++) begin : g_parent
    logic                   parent_clk;
    logic [2:0][KEPT_W-1:0] peak;

    rast_clock_gate u_parent_gate (
      .clk    (clk),
      .en     (stack_push & node_level[c + 1]),
      .test_en(test_en),
      .gclk   (parent_clk)
    );

    always_ff @(posedge parent_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak <= '0;
      end else begin
        for (int e = 0; e < 3; e++) begin
          peak[e] <= node_peak[e][KEPT_W-1:0];
        end
      end
    end

    assign parent_peak[c] = peak;
  end

  // The popped child lies in the same parent as the node that is left, so its position is the node's above the
  // child's level, its own Morton bit at that level, and zero below.
  for (genvar c = 0; c < 4; c++) begin : g_pop_level
    assign pop_level[c] = stack_entry[0].level == 2'(c);
    assign pop_above[c] = (pop_level >> c) == 4'd0;
  end

  assign pop_x = (node_x & pop_above) | ({4{stack_entry[0].child[0]}} & pop_level);
  assign pop_y = (node_y & pop_above) | ({4{stack_entry[0].child[1]}} & pop_level);

  // node register
  assign node_load = start_triangle | descend | stack_pop;

  always_comb begin
    if (start_triangle) begin
      node_peak_next  = root_peak;
      node_level_next = 5'b10000;
      node_x_next     = '0;
      node_y_next     = '0;
    end else if (descend) begin
      node_peak_next  = first_peak;
      node_level_next = node_level >> 1;
      node_x_next     = node_x | ({4{first_x}} & node_level[4:1]);
      node_y_next     = node_y | ({4{first_y}} & node_level[4:1]);
    end else begin
      for (int e = 0; e < 3; e++) begin
        node_peak_next[e] = {1'b0, pop_peak[e]};
      end
      node_level_next = {1'b0, pop_level};
      node_x_next     = pop_x;
      node_y_next     = pop_y;
    end
  end

  rast_clock_gate u_node_gate (
    .clk    (clk),
    .en     (node_load),
    .test_en(test_en),
    .gclk   (node_clk)
  );

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_peak  <= '0;
      node_level <= '0;
      node_x     <= '0;
      node_y     <= '0;
    end else begin
      node_peak  <= node_peak_next;
      node_level <= node_level_next;
      node_x     <= node_x_next;
      node_y     <= node_y_next;
    end
  end

  // walk and token state
  assign token_write = token_pending & ~fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_valid    <= 1'b0;
      token_pending <= 1'b0;
      mask_active   <= 1'b0;
      mask_left     <= '0;
      stack_count   <= '0;
    end else begin
      assert (!(stack_push && stack_count_next > 5'(STACK_DEPTH)))
        else $error("traverser stack overflow");
      assert (!(stack_push && stack_count != 5'd0 && stack_entry[0].level <= push_level))
        else $error("traverser pushed onto children of its own level");

      if (start_triangle) begin
        node_valid <= 1'b1;
      end else if (walk_end) begin
        node_valid <= 1'b0;
      end

      if ((item_start && !start_triangle) || walk_end) begin
        token_pending <= 1'b1;
      end else if (token_write) begin
        token_pending <= 1'b0;
      end

      if (mask_mode && !fifo_full) begin
        mask_active <= mask_rest != 4'd0;
        mask_left   <= mask_rest;
      end

      stack_count <= stack_count_next;
    end
  end

  // quad position
  assign quad_x = {node_x, mask_pick[1] | mask_pick[3]};
  assign quad_y = {node_y, mask_pick[2] | mask_pick[3]};

  // quad FIFO, in which a token carries its item's tile in place of the quad position
  assign fifo_push = mask_emit | token_write;
  assign fifo_data = token_write ? {item_tag, 1'b1, item_kind, 1'b0, item_row, item_col}
                                 : {item_tag, 1'b0, ITEM_TRIANGLE, quad_y, quad_x};

  rast_quad_fifo #(
    .DEPTH(16),
    .WIDTH(QUAD_W)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .push     (fifo_push),
    .push_data(fifo_data),
    .full     (fifo_full),
    .out_valid(quad_valid),
    .out_data (quad_data),
    .out_ready(quad_ready),
    .busy     (fifo_busy)
  );

  // status
  assign stack_level = stack_count;
  assign busy        = next_valid | node_valid | token_pending | fifo_busy;

endmodule
