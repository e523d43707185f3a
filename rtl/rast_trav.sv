// Hierarchical traverser of one 64x64 tile.
// Word 0 of each item waits in the next-item register until the walk of the item before it has ended. A triangle
// is walked one node a cycle: the four children are tested against the three edges, the first child that is not
// out becomes the next node, and the others are pushed onto a shift-register stack so that they pop in Morton
// order. Full nodes and 4x4 nodes emit their quads one a cycle into the quad FIFO, and every item ends in a token.
module rast_trav
  import rast_pkg::*;
#(
  parameter int STACK_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // coefficient delivery
  input  logic              coef_valid,
  input  logic [1:0]        coef_word,
  // Only word 0's edges and kind are used here; the tile and the other words belong to the interpolator.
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

  // A node of size 2^(level+1) at pixel (4x, 4y). Its edge values are stored biased by 126 - P, with
  // P = max(a,0) + max(b,0), so that the reject test at the -127 bound becomes a plain sign test.
  typedef struct packed {
    logic [2:0][31:0] edge_value;
    logic [2:0]       level;
    logic [3:0]       x;
    logic [3:0]       y;
    logic             full;
  } node_t;

  localparam int NODE_W = $bits(node_t);

  // Four levels push up to three children each, and stack_level is five bits wide.
  if (STACK_DEPTH < 12 || STACK_DEPTH > 31) begin : g_depth_check
    $error("STACK_DEPTH must lie between 12 and 31");
  end

  // next item
  logic             word0_take;
  logic             next_valid;
  logic             next_held;
  logic             next_clk;
  logic [2:0][23:0] next_a;
  logic [2:0][23:0] next_b;
  logic [2:0][31:0] next_c;
  logic [1:0]       next_kind;
  logic             next_tag;
  logic             load_tag;

  // current item
  logic             item_start;
  logic             item_clk;
  logic [2:0][23:0] item_a;
  logic [2:0][23:0] item_b;
  logic [2:0][25:0] item_d;
  logic [1:0]       item_kind;
  logic             item_tag;
  logic             start_triangle;
  node_t            root;
  logic [2:0][25:0] start_d;

  // walk state
  logic             node_valid;
  logic             node_clk;
  logic             node_load;
  node_t            node;
  node_t            node_next;
  logic [5:1]       level_hot;
  logic [5:1]       level_hot_next;
  logic [5:1]       pop_hot;
  logic [2:0][28:0] a_step;
  logic [2:0][28:0] b_step;
  logic [2:0][28:0] a_step_next;
  logic [2:0][28:0] b_step_next;
  logic [2:0][28:0] pop_a_step;
  logic [2:0][28:0] pop_b_step;
  logic             token_pending;
  logic             token_write;
  logic             mask_active;
  logic [3:0]       mask_left;
  logic [7:0]       scan_count;

  // children
  logic [3:0][2:0]  out_edge;
  logic [3:0][2:0]  full_edge;
  logic [3:0]       keep;
  logic [3:0]       first;
  logic [3:1]       rest;
  node_t            child [4];
  node_t            first_child;
  node_t            push_data [3];

  // loop control
  logic             subdivide;
  logic             mask_mode;
  logic             scan_mode;
  logic             descend;
  logic             pop_request;
  logic             walk_end;
  logic             stack_pop;
  logic             stack_push1;
  logic             stack_push2;
  logic             stack_push3;
  logic             stack_move;
  logic             stack_clk;
  logic [4:0]       stack_count;
  logic [4:0]       stack_count_next;
  node_t            stack_entry [STACK_DEPTH];
  node_t            stack_next [STACK_DEPTH];

  // quad emission
  logic [3:0]       mask_now;
  logic [3:0]       mask_pick;
  logic [3:0]       mask_rest;
  logic             mask_emit;
  logic             mask_done;
  logic             scan_last;
  logic             scan_emit;
  logic             scan_done;
  logic [4:0]       quad_x;
  logic [4:0]       quad_y;
  logic             fifo_push;
  logic [QUAD_W-1:0] fifo_data;
  logic             fifo_full;
  logic             fifo_busy;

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
      next_a    <= '0;
      next_b    <= '0;
      next_c    <= '0;
      next_kind <= '0;
      next_tag  <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        next_a[i] <= coef_data[CV_EDGE + 80 * i + CV_EDGE_A +: EDGE_A_W];
        next_b[i] <= coef_data[CV_EDGE + 80 * i + CV_EDGE_B +: EDGE_A_W];
        next_c[i] <= coef_data[CV_EDGE + 80 * i + CV_EDGE_C +: EDGE_C_W];
      end
      next_kind <= coef_data[CV_KIND +: 2];
      next_tag  <= load_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      trav_free  <= 1'b0;
      load_tag   <= 1'b0;
    end else begin
      assert (!(word0_take && next_valid))
        else $error("item delivered while the next-item register is full");

      next_valid <= next_held;
      trav_free  <= ~next_held;
      if (word0_take) begin
        load_tag <= ~load_tag;
      end
    end
  end

  // item start and root node
  assign item_start     = next_valid & ((~node_valid & ~token_pending) | token_write);
  assign start_triangle = item_start & (next_kind == ITEM_TRIANGLE);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      root.edge_value[i] = next_c[i] + 32'sd126
                         - (next_a[i][23] ? 32'd0 : 32'(signed'(next_a[i])))
                         - (next_b[i][23] ? 32'd0 : 32'(signed'(next_b[i])));
      start_d[i] = (next_a[i][23] ? -26'(signed'(next_a[i])) : 26'(signed'(next_a[i])))
                 + (next_b[i][23] ? -26'(signed'(next_b[i])) : 26'(signed'(next_b[i])))
                 - 26'sd127;
    end
    root.level = 3'd5;
    root.x     = '0;
    root.y     = '0;
    root.full  = 1'b0;
  end

  rast_clock_gate u_item_gate (
    .clk    (clk),
    .en     (item_start),
    .test_en(test_en),
    .gclk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_a    <= '0;
      item_b    <= '0;
      item_d    <= '0;
      item_kind <= '0;
      item_tag  <= 1'b0;
    end else begin
      item_a    <= next_a;
      item_b    <= next_b;
      item_d    <= start_d;
      item_kind <= next_kind;
      item_tag  <= next_tag;
    end
  end

  // child tests, one edge at a time
  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic [31:0]      a_wide;
    logic [31:0]      b_wide;
    logic [31:0]      d_wide;
    logic [1:0][31:0] x_reject;
    logic [1:0][31:0] y_reject;
    logic [1:0][31:0] x_accept;
    logic [1:0][31:0] y_accept;

    assign a_wide = 32'(signed'(a_step[e]));
    assign b_wide = 32'(signed'(b_step[e]));
    assign d_wide = 32'(signed'(item_d[e]));

    // corner terms by the sign of a and b, for dx and dy = 0 and 1
    assign x_reject[0] = item_a[e][23] ? 32'd0 : a_wide;
    assign x_reject[1] = item_a[e][23] ? a_wide : a_wide << 1;
    assign y_reject[0] = item_b[e][23] ? 32'd0 : b_wide;
    assign y_reject[1] = item_b[e][23] ? b_wide : b_wide << 1;
    assign x_accept[0] = item_a[e][23] ? a_wide : 32'd0;
    assign x_accept[1] = item_a[e][23] ? a_wide << 1 : a_wide;
    assign y_accept[0] = item_b[e][23] ? b_wide : 32'd0;
    assign y_accept[1] = item_b[e][23] ? b_wide << 1 : b_wide;

    // child origins
    assign child[0].edge_value[e] = node.edge_value[e];
    assign child[1].edge_value[e] = node.edge_value[e] + a_wide;
    assign child[2].edge_value[e] = node.edge_value[e] + b_wide;
    assign child[3].edge_value[e] = node.edge_value[e] + a_wide + b_wide;

    for (genvar k = 0; k < 4; k++) begin : g_child
      logic [31:0] reject_sum;
      logic [31:0] reject_carry;
      logic [31:0] accept_sum;
      logic [31:0] accept_carry;
      logic [31:0] accept_sum2;
      logic [31:0] accept_carry2;
      // Only the sign of each total is used; synthesis keeps just the carry chain into bit 31.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] reject_total;
      logic [31:0] accept_total;
      /* verilator lint_on UNUSEDSIGNAL */

      // out when biased value + x + y < 0
      assign reject_sum     = node.edge_value[e] ^ x_reject[k % 2] ^ y_reject[k / 2];
      assign reject_carry   = ((node.edge_value[e] & x_reject[k % 2])
                            | (node.edge_value[e] & y_reject[k / 2])
                            | (x_reject[k % 2] & y_reject[k / 2])) << 1;
      assign reject_total   = reject_sum + reject_carry;
      assign out_edge[k][e] = reject_total[31];

      // full when biased value + x + y + |a| + |b| - 127 >= 0
      assign accept_sum      = node.edge_value[e] ^ x_accept[k % 2] ^ y_accept[k / 2];
      assign accept_carry    = ((node.edge_value[e] & x_accept[k % 2])
                             | (node.edge_value[e] & y_accept[k / 2])
                             | (x_accept[k % 2] & y_accept[k / 2])) << 1;
      assign accept_sum2     = accept_sum ^ accept_carry ^ d_wide;
      assign accept_carry2   = ((accept_sum & accept_carry)
                             | (accept_sum & d_wide)
                             | (accept_carry & d_wide)) << 1;
      assign accept_total    = accept_sum2 + accept_carry2;
      assign full_edge[k][e] = ~accept_total[31];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_class
    assign keep[k]        = ~|out_edge[k];
    assign child[k].level = node.level - 3'd1;
    assign child[k].x     = node.x | ({4{k % 2 == 1}} & level_hot[5:2]);
    assign child[k].y     = node.y | ({4{k / 2 == 1}} & level_hot[5:2]);
    assign child[k].full  = &full_edge[k];
  end

  // first child to walk and the ones to push
  assign first[0] = keep[0];
  assign first[1] = keep[1] & ~keep[0];
  assign first[2] = keep[2] & ~keep[1] & ~keep[0];
  assign first[3] = keep[3] & ~keep[2] & ~keep[1] & ~keep[0];
  assign rest[1]  = keep[1] & keep[0];
  assign rest[2]  = keep[2] & (keep[1] | keep[0]);
  assign rest[3]  = keep[3] & (keep[2] | keep[1] | keep[0]);

  assign first_child = ({NODE_W{first[0]}} & child[0])
                     | ({NODE_W{first[1]}} & child[1])
                     | ({NODE_W{first[2]}} & child[2])
                     | ({NODE_W{first[3]}} & child[3]);

  assign push_data[0] = rest[1] ? child[1] : (rest[2] ? child[2] : child[3]);
  assign push_data[1] = (rest[1] & rest[2]) ? child[2] : child[3];
  assign push_data[2] = child[3];

  // node modes
  assign subdivide = node_valid & ~node.full & ~level_hot[1];
  assign mask_mode = node_valid & ~node.full & level_hot[1];
  assign scan_mode = node_valid & node.full;

  // 4x4 node: its quads from the mask, the first in the cycle of the test
  assign mask_now  = mask_active ? mask_left : keep;
  assign mask_pick = mask_now & ~(mask_now - 4'd1);
  assign mask_rest = mask_now & ~mask_pick;
  assign mask_emit = mask_mode & ~fifo_full & (mask_now != 4'd0);
  assign mask_done = mask_mode & ~fifo_full & (mask_rest == 4'd0);

  // full node: every quad in Morton order
  always_comb begin
    scan_last = 1'b0;
    unique case (1'b1)
      level_hot[1]: scan_last = &scan_count[1:0];
      level_hot[2]: scan_last = &scan_count[3:0];
      level_hot[3]: scan_last = &scan_count[5:0];
      default:      scan_last = &scan_count[7:0];
    endcase
  end

  assign scan_emit = scan_mode & ~fifo_full;
  assign scan_done = scan_emit & scan_last;

  // stack moves
  assign descend     = subdivide & (keep != 4'd0);
  assign pop_request = (subdivide & (keep == 4'd0)) | mask_done | scan_done;
  assign walk_end    = pop_request & (stack_count == 5'd0);
  assign stack_pop   = pop_request & (stack_count != 5'd0);
  assign stack_push1 = descend & (rest == 3'b001 | rest == 3'b010 | rest == 3'b100);
  assign stack_push2 = descend & (rest == 3'b011 | rest == 3'b101 | rest == 3'b110);
  assign stack_push3 = descend & (rest == 3'b111);
  assign stack_move  = stack_pop | stack_push1 | stack_push2 | stack_push3;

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
    node_t from_below;
    node_t from_push1;
    node_t from_push2;
    node_t from_push3;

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

    assign stack_next[i] = ({NODE_W{stack_pop}} & from_below)
                         | ({NODE_W{stack_push1}} & from_push1)
                         | ({NODE_W{stack_push2}} & from_push2)
                         | ({NODE_W{stack_push3}} & from_push3);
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

  // node register, with its level one-hot and a and b times its child size
  assign node_load = start_triangle | descend | stack_pop;
  assign node_next = start_triangle ? root : (descend ? first_child : stack_entry[0]);

  always_comb begin
    for (int j = 1; j <= 5; j++) begin
      pop_hot[j] = stack_entry[0].level == 3'(j);
    end
    for (int i = 0; i < 3; i++) begin
      pop_a_step[i] = ({29{pop_hot[1]}} & (29'(signed'(item_a[i])) << 1))
                    | ({29{pop_hot[2]}} & (29'(signed'(item_a[i])) << 2))
                    | ({29{pop_hot[3]}} & (29'(signed'(item_a[i])) << 3))
                    | ({29{pop_hot[4]}} & (29'(signed'(item_a[i])) << 4));
      pop_b_step[i] = ({29{pop_hot[1]}} & (29'(signed'(item_b[i])) << 1))
                    | ({29{pop_hot[2]}} & (29'(signed'(item_b[i])) << 2))
                    | ({29{pop_hot[3]}} & (29'(signed'(item_b[i])) << 3))
                    | ({29{pop_hot[4]}} & (29'(signed'(item_b[i])) << 4));
    end

    if (start_triangle) begin
      level_hot_next = 5'b10000;
      for (int i = 0; i < 3; i++) begin
        a_step_next[i] = 29'(signed'(next_a[i])) << 5;
        b_step_next[i] = 29'(signed'(next_b[i])) << 5;
      end
    end else if (descend) begin
      level_hot_next = level_hot >> 1;
      for (int i = 0; i < 3; i++) begin
        a_step_next[i] = 29'(signed'(a_step[i]) >>> 1);
        b_step_next[i] = 29'(signed'(b_step[i]) >>> 1);
      end
    end else begin
      level_hot_next = pop_hot;
      a_step_next    = pop_a_step;
      b_step_next    = pop_b_step;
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
      node      <= '0;
      level_hot <= '0;
      a_step    <= '0;
      b_step    <= '0;
    end else begin
      node      <= node_next;
      level_hot <= level_hot_next;
      a_step    <= a_step_next;
      b_step    <= b_step_next;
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
      scan_count    <= '0;
      stack_count   <= '0;
    end else begin
      assert (!((stack_push1 || stack_push2 || stack_push3) && stack_count_next > 5'(STACK_DEPTH)))
        else $error("traverser stack overflow");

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

      if (scan_done) begin
        scan_count <= '0;
      end else if (scan_emit) begin
        scan_count <= scan_count + 8'd1;
      end

      stack_count <= stack_count_next;
    end
  end

  // quad position
  always_comb begin
    if (scan_mode) begin
      quad_x = {node.x, 1'b0} | {1'b0, scan_count[6], scan_count[4], scan_count[2], scan_count[0]};
      quad_y = {node.y, 1'b0} | {1'b0, scan_count[7], scan_count[5], scan_count[3], scan_count[1]};
    end else begin
      quad_x = {node.x, mask_pick[1] | mask_pick[3]};
      quad_y = {node.y, mask_pick[2] | mask_pick[3]};
    end
  end

  // quad FIFO
  assign fifo_push = mask_emit | scan_emit | token_write;
  assign fifo_data = token_write ? {item_tag, 1'b1, item_kind, 10'd0}
                                 : {item_tag, 1'b0, ITEM_TRIANGLE, quad_y, quad_x};

  rast_quad_fifo #(
    .DEPTH(16),
    .WIDTH(QUAD_W)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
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
