// Workload replay for toggle counts of a routed netlist, with or without SDF delays
`timescale 1ns / 1ps

module toggle_bench;

  localparam real CLK_PERIOD  = 7.5;
  localparam real PCLK_PERIOD = 25.0;
  localparam real INPUT_DELAY = 3.4;
  localparam real SAMPLE_LEAD = 0.1;
  localparam real WINDOW_LEAD = 0.2;
  localparam int  MAX_BEATS     = 1 << 14;
  localparam int  MAX_FRAGMENTS = 1 << 17;
  localparam logic [11:0] REG_CTRL = 12'h004;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vtx_valid = 1'b0;
  logic [143:0] vtx_data = '0;
  wire          vtx_ready;
  wire          frag_valid;
  wire  [95:0]  frag_data;
  logic         frag_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

  rast dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .vtx_valid  (vtx_valid),
    .vtx_data   (vtx_data),
    .vtx_ready  (vtx_ready),
    .frag_valid (frag_valid),
    .frag_data  (frag_data),
    .frag_ready (frag_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // settings
  string case_path = "tests/cases/workload";
  int    window_cycles = 10000;
  int    settle_cycles = 500;
  bit    stop_at_first = 1'b0;

  // case
  logic [143:0] beats [MAX_BEATS];
  logic [95:0]  expected [MAX_FRAGMENTS];
  int beat_count = 0;
  int expected_count = 0;

  // stream state
  longint cycle = 0;
  int     next_beat = 0;
  int     received = 0;
  int     mismatches = 0;
  bit     streaming = 1'b0;
  longint first_cycle = -1;
  real    first_ns = 0.0;

  // APB write from one pclk rise, inputs changed half a period after each rise
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic failed);
    @(posedge pclk);
    #(PCLK_PERIOD / 2.0);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #(PCLK_PERIOD / 2.0);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    failed = apb_pslverr;
    #(PCLK_PERIOD / 2.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Core clock and vertex driver. Ports are sampled SAMPLE_LEAD before each rise and
  // driven INPUT_DELAY after it, so the same loop serves the zero-delay and SDF runs.
  initial begin : core
    bit taken;
    forever begin
      #(CLK_PERIOD / 2.0 - SAMPLE_LEAD);
      taken = streaming && vtx_valid === 1'b1 && vtx_ready === 1'b1;
      if (streaming && frag_valid === 1'b1) take_fragment(frag_data);
      #(SAMPLE_LEAD);
      clk = 1'b1;
      cycle = cycle + 1;
      if (taken) next_beat = next_beat + 1;
      #(INPUT_DELAY);
      if (streaming && next_beat < beat_count) begin
        vtx_valid = 1'b1;
        vtx_data = beats[next_beat];
      end else begin
        vtx_valid = 1'b0;
      end
      #(CLK_PERIOD / 2.0 - INPUT_DELAY);
      clk = 1'b0;
    end
  end

  task automatic take_fragment(input logic [95:0] beat);
    if (received >= expected_count || beat !== expected[received]) begin
      mismatches = mismatches + 1;
      if (mismatches <= 5) begin
        $display("MISMATCH beat %0d at %0.3f ns: got %h expected %h", received, $realtime, beat,
                 received < expected_count ? expected[received] : 'x);
      end
    end
    if (!beat[95] && first_cycle < 0) begin
      first_cycle = cycle;
      first_ns = $realtime + SAMPLE_LEAD;
      $display("FIRST_FRAGMENT_CYCLE %0d", first_cycle);
      $display("WINDOW_START_NS %0.3f", first_ns - WINDOW_LEAD + real'(settle_cycles) * CLK_PERIOD);
      if (stop_at_first) $finish;
    end
    received = received + 1;
  endtask

  // case files
  task automatic load_case();
    int file;
    string line;
    string key;
    int value;
    file = $fopen({case_path, ".txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s.txt", case_path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "beats") beat_count = value;
        else if (key == "fragments") expected_count = expected_count + value;
        else if (key == "markers") expected_count = expected_count + value;
      end
    end
    $fclose(file);
    if (beat_count == 0 || expected_count == 0) $fatal(1, "%s.txt gives no beats or fragments", case_path);
    $readmemh({case_path, ".vtx"}, beats);
    $readmemh({case_path, ".frag"}, expected);
  endtask

  initial begin : run
    logic failed;
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    stop_at_first = $test$plusargs("stop_at_first");
    load_case();

    // both resets, the APB side released first
    #100.0;
    presetn = 1'b1;
    #40.0;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // enable and clear, repeated while the core is still leaving reset
    do begin
      apb_write(REG_CTRL, 32'h3, failed);
    end while (failed !== 1'b0);
    repeat (4) @(posedge clk);

    // The window holds whole cycles, from just before a clk rise, and starts settle_cycles
    // after the first fragment so that it sees the steady flow alone.
    streaming = 1'b1;
    wait (first_cycle >= 0);
    #(real'(settle_cycles + window_cycles) * CLK_PERIOD - WINDOW_LEAD + SAMPLE_LEAD);
    $display("WINDOW_END_NS %0.3f", $realtime);
    $display("BEATS_TAKEN %0d of %0d", next_beat, beat_count);
    $display("FRAGMENT_BEATS %0d of %0d", received, expected_count);
    $display("MISMATCHES %0d", mismatches);
    $finish;
  end

endmodule
