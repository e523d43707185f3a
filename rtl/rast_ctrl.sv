// Core-side registers: CTRL, the performance counters and the answer end of the register crossing.
// A flip of req_toggle, once synchronized, reads or writes the register that the
// held request names, puts the answer into ack_rdata and ack_err and flips
// ack_toggle, all on the next edge. Event inputs come from every unit, so they
// are registered before they are counted.
module rast_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xing_rst_n,
  input  logic        test_en,

  // register crossing
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [5:0]  req_addr,
  // CTRL holds two bits, so the upper write data is never looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  // control
  output logic        enable,

  // events
  input  logic        ev_triangle,
  input  logic        ev_empty,
  input  logic        ev_error,
  input  logic        ev_fragment,
  input  logic        setup_done,
  input  logic [7:0]  setup_cycles,
  input  logic        fetch_done,
  input  logic [3:0]  fetch_latency,
  input  logic [4:0]  stack_level,
  input  logic        busy
);

  // register map, in words
  localparam logic [5:0] WORD_CTRL      = 6'h01;
  localparam logic [5:0] WORD_FRAGMENTS = 6'h04;
  localparam logic [5:0] WORD_TRIANGLES = 6'h05;
  localparam logic [5:0] WORD_EMPTY     = 6'h06;
  localparam logic [5:0] WORD_ERRORS    = 6'h07;
  localparam logic [5:0] WORD_FETCH_MAX = 6'h08;
  localparam logic [5:0] WORD_SETUP_MAX = 6'h09;
  localparam logic [5:0] WORD_STACK_MAX = 6'h0a;
  localparam logic [5:0] WORD_IDLE      = 6'h0b;
  localparam logic [5:0] WORD_CYCLES    = 6'h0c;

  // request from APB
  logic req_sync;
  logic req_seen;
  logic req_event;

  rast_sync #(
    .STAGES(4)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(xing_rst_n),
    .d    (req_toggle),
    .q    (req_sync)
  );

  // The edge detector is cleared with the toggles, so a cleared toggle never reads as a request.
  always_ff @(posedge clk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign req_event = req_sync ^ req_seen;

  // CTRL
  logic ctrl_write;
  logic enable_reg;
  logic clear;

  // The held request is read in the cycle of req_event itself. It was loaded with the
  // toggle, so it has been stable for at least three clk cycles by then.
  assign ctrl_write = req_event & req_write & (req_addr == WORD_CTRL);

  // Clear is delayed like the events, so it wins over an event of its own cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg <= 1'b1;
      clear <= 1'b0;
    end else begin
      clear <= ctrl_write & req_wdata[1];
      if (ctrl_write) begin
        enable_reg <= req_wdata[0];
      end
    end
  end

  assign enable = enable_reg;

  // registered events
  logic       triangle_event;
  logic       empty_event;
  logic       error_event;
  logic       fragment_event;
  logic       setup_event;
  logic [7:0] setup_time;
  logic       fetch_event;
  logic [3:0] fetch_time;
  logic [4:0] stack_now;
  logic       busy_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triangle_event <= 1'b0;
      empty_event <= 1'b0;
      error_event <= 1'b0;
      fragment_event <= 1'b0;
      setup_event <= 1'b0;
      setup_time <= '0;
      fetch_event <= 1'b0;
      fetch_time <= '0;
      stack_now <= '0;
      busy_now <= 1'b0;
    end else begin
      triangle_event <= ev_triangle;
      empty_event <= ev_empty;
      error_event <= ev_error;
      fragment_event <= ev_fragment;
      setup_event <= setup_done;
      setup_time <= setup_cycles;
      fetch_event <= fetch_done;
      fetch_time <= fetch_latency;
      stack_now <= stack_level;
      busy_now <= busy;
    end
  end

  // busy counters
  // The low four bits count each event; the upper bits take the carry behind
  // a clock gate, which opens once in sixteen events, on a clear and in reset.
  logic [1:0]  busy_event;
  logic [31:0] busy_count [2];
  logic [31:0] fragments;
  logic [31:0] cycles;

  assign busy_event = {busy_now, fragment_event};

  for (genvar i = 0; i < 2; i++) begin : g_busy
    logic        upper_clk;
    logic [3:0]  lower;
    logic [27:0] upper;

    rast_clock_gate u_gate (
      .clk    (clk),
      .en     ((busy_event[i] & (lower == 4'hF)) | clear | ~rst_n),
      .test_en(test_en),
      .gclk   (upper_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lower <= '0;
      end else if (clear) begin
        lower <= '0;
      end else begin
        lower <= lower + {3'd0, busy_event[i]};
      end
    end

    always_ff @(posedge upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper <= '0;
      end else if (clear) begin
        upper <= '0;
      end else begin
        upper <= upper + 28'd1;
      end
    end

    assign busy_count[i] = {upper, lower};
  end

  assign fragments = busy_count[0];
  assign cycles = busy_count[1];

  // rare-event counters, each behind its own clock gate
  // The gates also open in reset. A simulator sees no reset edge when rst_n
  // starts low, and only a clock edge then clears these flops.
  logic [2:0]  rare_event;
  logic [31:0] rare_count [3];

  assign rare_event = {error_event, empty_event, triangle_event};

  for (genvar i = 0; i < 3; i++) begin : g_rare
    logic        count_clk;
    logic [31:0] count;

    rast_clock_gate u_gate (
      .clk    (clk),
      .en     (rare_event[i] | clear | ~rst_n),
      .test_en(test_en),
      .gclk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign rare_count[i] = count;
  end

  // maxima
  logic [3:0] fetch_max;
  logic [7:0] setup_max;
  logic [4:0] stack_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_max <= '0;
      setup_max <= '0;
      stack_max <= '0;
    end else if (clear) begin
      fetch_max <= '0;
      setup_max <= '0;
      stack_max <= '0;
    end else begin
      if (fetch_event & (fetch_time > fetch_max)) begin
        fetch_max <= fetch_time;
      end
      if (setup_event & (setup_time > setup_max)) begin
        setup_max <= setup_time;
      end
      if (stack_now > stack_max) begin
        stack_max <= stack_now;
      end
    end
  end

  // read mux and errors
  logic [31:0] read_data;
  logic        known;

  always_comb begin
    known = 1'b1;
    case (req_addr)
      WORD_CTRL:      read_data = {31'd0, enable_reg};
      WORD_FRAGMENTS: read_data = fragments;
      WORD_TRIANGLES: read_data = rare_count[0];
      WORD_EMPTY:     read_data = rare_count[1];
      WORD_ERRORS:    read_data = rare_count[2];
      WORD_FETCH_MAX: read_data = {28'd0, fetch_max};
      WORD_SETUP_MAX: read_data = {24'd0, setup_max};
      WORD_STACK_MAX: read_data = {27'd0, stack_max};
      WORD_IDLE:      read_data = {31'd0, ~busy_now};
      WORD_CYCLES:    read_data = cycles;
      default: begin
        read_data = '0;
        known = 1'b0;
      end
    endcase
  end

  logic request_error;

  assign request_error = ~known | (req_write & (req_addr != WORD_CTRL));

  // Answer end of the crossing. The answer words have no reset and are loaded only with
  // a new answer, so a reset never changes them while the APB side samples them.
  logic        answer_toggle;
  logic        answer_clk;
  logic [31:0] answer_data;
  logic        answer_error;

  always_ff @(posedge clk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      answer_toggle <= 1'b0;
    end else if (req_event) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  rast_clock_gate u_answer_gate (
    .clk    (clk),
    .en     (req_event),
    .test_en(test_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= (request_error | req_write) ? 32'd0 : read_data;
    answer_error <= request_error;
  end

  assign ack_toggle = answer_toggle;
  assign ack_rdata = answer_data;
  assign ack_err = answer_error;

  // A toggle that a reset cleared must not read as a request, so none arrives while this end is held.
  // The check samples rst_n only to stay quiet in reset, which the lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  a_request_outside_reset: assert property (@(posedge clk) disable iff (!rst_n) !req_event || xing_rst_n);
  /* verilator lint_on SYNCASYNCNET */

endmodule
