// APB slave in the pclk domain and the request end of the register crossing.
// ID, STATUS and SCRATCH answer from here in the first access cycle. An access
// to a clk-domain register flips req_toggle with the request held beside it and
// ends when the core flips ack_toggle. While the core is seen in reset, such an
// access ends with pslverr, whether it is new or already waiting.
module rast_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        xing_rst_n,
  input  logic        core_rst_n_p,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // Accesses are whole words, so the byte lane bits are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // register crossing
  output logic        req_toggle,
  output logic        req_write,
  output logic [5:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // register map, in words
  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_CTRL      = 10'h001;
  localparam logic [9:0]  WORD_STATUS    = 10'h002;
  localparam logic [9:0]  WORD_SCRATCH   = 10'h003;
  localparam logic [9:0]  WORD_FRAGMENTS = 10'h004;
  localparam logic [9:0]  WORD_CYCLES    = 10'h00c;
  localparam logic [31:0] ID_VALUE = 32'h5241_5354;

  // core reset state, already synchronized
  logic core_running;

  assign core_running = core_rst_n_p;

  // completion from the core
  logic ack_sync;
  logic ack_seen;
  logic ack_event;

  rast_sync #(
    .STAGES(4)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(xing_rst_n),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  always_ff @(posedge pclk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign ack_event = ack_sync ^ ack_seen;

  // address decode
  logic [9:0] word;
  logic       core_register;
  logic       local_error;

  assign word = paddr[11:2];
  assign core_register = (word == WORD_CTRL) | ((word >= WORD_FRAGMENTS) & (word <= WORD_CYCLES));

  always_comb begin
    case (word)
      WORD_ID:      local_error = pwrite;
      WORD_STATUS:  local_error = pwrite;
      WORD_SCRATCH: local_error = 1'b0;
      default:      local_error = 1'b1;
    endcase
  end

  // local read data
  logic [31:0] scratch;
  logic [31:0] local_data;

  always_comb begin
    case (word)
      WORD_ID:      local_data = ID_VALUE;
      WORD_STATUS:  local_data = {31'd0, ~core_running};
      WORD_SCRATCH: local_data = scratch;
      default:      local_data = '0;
    endcase
  end

  // access sequencing
  logic pready_reg;
  logic pslverr_reg;
  logic [31:0] prdata_reg;
  logic waiting;
  logic start;
  logic local_access;
  logic core_request;
  logic core_refused;
  logic core_answer;
  logic core_dropped;

  // An access also starts from its access phase, because the setup phase may fall in reset.
  assign start = psel & ~pready_reg & ~waiting;
  assign local_access = start & ~core_register;
  assign core_request = start & core_register & core_running;
  assign core_refused = start & core_register & ~core_running;
  assign core_answer = waiting & ack_event;
  assign core_dropped = waiting & ~ack_event & ~core_running;

  // answer
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;

  assign answer = local_access | core_refused | core_answer | core_dropped;

  always_comb begin
    if (local_access) begin
      answer_error = local_error;
      answer_data = local_error ? 32'd0 : local_data;
    end else if (core_answer) begin
      answer_error = ack_err;
      answer_data = ack_err ? 32'd0 : ack_rdata;
    end else begin
      answer_error = core_refused | core_dropped;
      answer_data = '0;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata_reg <= '0;
      waiting <= 1'b0;
    end else begin
      pready_reg <= answer;
      pslverr_reg <= answer_error;
      prdata_reg <= answer_data;
      waiting <= core_request | (waiting & ~core_answer & ~core_dropped);
    end
  end

  assign pready = pready_reg;
  assign pslverr = pslverr_reg;
  assign prdata = prdata_reg;

  // scratch register
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      scratch <= '0;
    end else if (local_access & pwrite & (word == WORD_SCRATCH)) begin
      scratch <= pwdata;
    end
  end

  // Request end of the crossing. The toggle is cleared by either reset together with the
  // completion detector above. The held request has no reset, so a reset never changes
  // it while the core samples it.
  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge pclk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      request_toggle <= 1'b0;
    end else if (core_request) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (core_request) begin
      request_write <= pwrite;
      request_addr <= word[5:0];
      request_wdata <= pwdata;
    end
  end

  assign req_toggle = request_toggle;
  assign req_write = request_write;
  assign req_addr = request_addr;
  assign req_wdata = request_wdata;

  // An access starts on psel alone, and its one-cycle pready must meet the access phase.
  // An answer comes only to a waiting access and never while this end is held, since a
  // toggle that a reset cleared must not read as a completion.
  // The checks sample resets only to stay quiet in reset, which the lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  a_ready_in_access: assert property (@(posedge pclk) disable iff (!apb_rst_n) !pready_reg || (psel && penable));
  a_answer_awaited: assert property (@(posedge pclk) disable iff (!apb_rst_n) !ack_event || (waiting && xing_rst_n));
  /* verilator lint_on SYNCASYNCNET */

endmodule
