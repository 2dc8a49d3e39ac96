`timescale 1ns/1ps

module four_state_tb;

  localparam int LANES = 4;
  localparam int PLL_A_PS = 709;
  localparam int PLL_B_PS = 1356;
  localparam int DFR_PS = 1563;
  localparam int CFG_PS = 5000;
  localparam int SCAN_PS = 10000;
  localparam real RESET_NS = 50.0;          // every reset is held this long from 1 ps
  localparam real SETTLE_NS = 40.0;         // synchronizers released before outputs are checked
  localparam real RUN_NS = 1500.0;
  localparam int START_EDGES = 3;           // pll_b edges from rst_core_n release to the first core_clk edge
  localparam bit [31:0] ID_VALUE = 32'h4D44_4645;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0F00;

  // RUN OPTIONS
  bit pll_a_stopped;
  bit skip_core_reset;
  string run_name;

  // CLOCKS AND RESETS
  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic clk_dfr = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n;
  logic rst_dfr_n;
  logic rst_cfg_n;

  // PORTS
  logic [LANES-1:0]    dfr_valid = '0;
  logic [48*LANES-1:0] dfr_data = '0;
  wire  [LANES-1:0]    fft_valid;
  wire  [LANES-1:0]    fft_symbol;
  wire  [32*LANES-1:0] fft_data;
  logic [LANES-1:0]    fft_ready = '1;
  logic                fft_ta_valid = 1'b0;
  logic [15:0]         fft_ta_data = '0;
  logic                cfg_req = 1'b0;
  logic                cfg_write = 1'b0;
  logic [15:0]         cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;
  wire                 cfg_ack;
  wire  [31:0]         cfg_rdata;
  wire                 clk_core_out;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  wire  [7:0]          scan_out;

  marshfield_dfe dut (
    .clk_pll_a   (clk_pll_a),
    .clk_pll_b   (clk_pll_b),
    .clk_dfr     (clk_dfr),
    .clk_cfg     (clk_cfg),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_dfr_n   (rst_dfr_n),
    .rst_cfg_n   (rst_cfg_n),
    .dfr_valid   (dfr_valid),
    .dfr_data    (dfr_data),
    .fft_valid   (fft_valid),
    .fft_symbol  (fft_symbol),
    .fft_data    (fft_data),
    .fft_ready   (fft_ready),
    .fft_ta_valid(fft_ta_valid),
    .fft_ta_data (fft_ta_data),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clk_core_out(clk_core_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK GENERATORS
  // The clocks start at odd offsets so that no two edges and no reset edge coincide.

  initial begin
    #0.1;
    forever begin
      if (!pll_a_stopped)
        clk_pll_a = 1'b1;
      #(0.001 * (PLL_A_PS / 2));
      clk_pll_a = 1'b0;
      #(0.001 * (PLL_A_PS - PLL_A_PS / 2));
    end
  end

  initial begin
    #0.23;
    forever begin
      clk_pll_b = 1'b1;
      #(0.001 * (PLL_B_PS / 2));
      clk_pll_b = 1'b0;
      #(0.001 * (PLL_B_PS - PLL_B_PS / 2));
    end
  end

  initial begin
    #0.37;
    forever begin
      clk_dfr = 1'b1;
      #(0.001 * (DFR_PS / 2));
      clk_dfr = 1'b0;
      #(0.001 * (DFR_PS - DFR_PS / 2));
    end
  end

  initial begin
    #0.51;
    forever begin
      clk_cfg = 1'b1;
      #(0.001 * (CFG_PS / 2));
      clk_cfg = 1'b0;
      #(0.001 * (CFG_PS - CFG_PS / 2));
    end
  end

  initial begin
    #0.05;
    forever begin
      clk_scan = 1'b1;
      #(0.001 * (SCAN_PS / 2));
      clk_scan = 1'b0;
      #(0.001 * (SCAN_PS - SCAN_PS / 2));
    end
  end

  // The resets start unknown like the design, are asserted at 1 ps and released together.
  // The fault run leaves rst_core_n unknown until it is released.
  initial begin
    #0.001;
    rst_dfr_n = 1'b0;
    rst_cfg_n = 1'b0;
    if (!skip_core_reset)
      rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_dfr_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // REPORTING
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // KNOWN OUTPUTS
  // Every change of a control output is checked from the end of the settling time on,
  // so an output that goes unknown at any moment is caught.
  bit      check_on = 1'b0;
  int      unknown_events = 0;
  realtime check_from;

  task automatic check_known(input string when);
    if ($isunknown(fft_valid) || $isunknown(fft_symbol) || $isunknown(cfg_ack) || $isunknown(clk_core_out) ||
        $isunknown(scan_out)) begin
      unknown_events++;
      fail($sformatf("%s: fft_valid %b fft_symbol %b cfg_ack %b clk_core_out %b scan_out %b", when, fft_valid,
                     fft_symbol, cfg_ack, clk_core_out, scan_out));
    end
  endtask

  always @(fft_valid or fft_symbol or cfg_ack or clk_core_out or scan_out)
    if (check_on)
      check_known("control output unknown");

  always @(posedge clk_cfg)
    if (check_on)
      check_known("control output unknown at a cfg_clk edge");

  // CORE CLOCK START AND PERIOD
  realtime release_time = -1.0;
  int      pll_b_edges = 0;
  int      start_edges = -1;
  longint  core_rises = 0;
  realtime last_rise = -1.0;
  realtime shortest_period = 1.0e9;
  realtime longest_period = 0.0;

  always @(posedge rst_core_n)
    if (release_time < 0.0)
      release_time = $realtime;

  always @(posedge clk_pll_b)
    if (release_time >= 0.0)
      pll_b_edges++;

  always @(posedge clk_core_out) begin
    if (release_time >= 0.0) begin
      if (start_edges < 0)
        start_edges = pll_b_edges;
      if (last_rise >= 0.0) begin
        if ($realtime - last_rise < shortest_period)
          shortest_period = $realtime - last_rise;
        if ($realtime - last_rise > longest_period)
          longest_period = $realtime - last_rise;
      end
      last_rise = $realtime;
      core_rises++;
    end
  end

  // REGISTER PORT HOST
  int transfers = 0;

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    realtime limit;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    limit = $realtime + 400.0;
    while (cfg_ack !== 1'b1 && $realtime < limit)
      @(negedge clk_cfg);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address 0x%04h", address));
      cfg_req = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && $realtime < limit)
      @(negedge clk_cfg);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stays high after address 0x%04h", address));
    transfers++;
  endtask

  task automatic cfg_expect(input bit [15:0] address, input bit [31:0] expected);
    bit [31:0] data;
    cfg_access(1'b0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("read 0x%08h from 0x%04h, 0x%08h expected", data, address, expected));
  endtask

  // MAIN
  initial begin
    bit [31:0] unused;
    pll_a_stopped = $test$plusargs("pll_a_stopped");
    skip_core_reset = $test$plusargs("skip_core_reset");
    run_name = pll_a_stopped ? "pll_a held low" : "both PLLs running";
    if (skip_core_reset)
      run_name = {run_name, ", rst_core_n never asserted"};
    $display("four_state run: %s", run_name);

    #(0.001 + RESET_NS + SETTLE_NS);
    check_from = $realtime;
    check_on = 1'b1;
    check_known("control output unknown after the resets");

    cfg_expect(16'h0000, ID_VALUE);
    cfg_expect(16'h0004, CONTROL_RESET);
    cfg_access(1'b1, 16'h0004, CONTROL_RESET, unused);
    cfg_expect(16'h0004, CONTROL_RESET);

    if ($realtime < RUN_NS)
      #(RUN_NS - $realtime);
    check_known("control output unknown at the end");

    if (start_edges < 0)
      fail("core_clk never rose after rst_core_n was released");
    else if (start_edges > START_EDGES)
      fail($sformatf("core_clk first rose %0d pll_b edges after rst_core_n was released, at most %0d allowed",
                     start_edges, START_EDGES));
    if (core_rises < 2)
      fail($sformatf("core_clk rose %0d times after the release", core_rises));
    else if (shortest_period < 0.001 * PLL_B_PS - 0.0015 || longest_period > 0.001 * PLL_B_PS + 0.0015)
      fail($sformatf("core_clk periods from %0.3f to %0.3f ns where pll_b's %0.3f ns is expected", shortest_period,
                     longest_period, 0.001 * PLL_B_PS));

    if (errors == 0)
      $display("PASS four_state (%s): core_clk first rose %0d pll_b edges after release (at most %0d), %0d core_clk periods of %0.3f ns, control outputs known from %0.1f to %0.1f ns, %0d register transfers",
               run_name, start_edges, START_EDGES, core_rises - 1, shortest_period, check_from, $realtime, transfers);
    else
      $display("FAIL four_state (%s): %0d errors, %0d unknown control output events, core_clk first rose after %0d pll_b edges, %0d core_clk rises",
               run_name, errors, unknown_events, start_edges, core_rises);
    $finish;
  end

endmodule
