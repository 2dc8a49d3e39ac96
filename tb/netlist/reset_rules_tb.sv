`timescale 1ns/1ps

// Resets around test mode and around a stopped PLL B, on the netlist from an unknown start.
module reset_rules_tb;

  localparam int LANES = 4;
  localparam int PLL_A_PS = 709;
  localparam int PLL_B_PS = 1356;
  localparam int DFR_PS = 1563;
  localparam int CFG_PS = 5000;
  localparam int SCAN_PS = 10000;
  localparam real RESET_NS = 50.0;          // power-up reset of the pll_b_release run
  localparam real RESET_LEAD_NS = 10.0;     // resets asserted this long before a change of test_mode
  localparam real RESET_HOLD_NS = 25.0;     // and held this long after it, the rule's 20 ns and margin
  localparam real SHORT_HOLD_NS = 5.0;      // hold of the resets_short breach
  localparam real TEST_LEVEL_NS = 100.0;    // shift starts this long after test_mode rises
  localparam int SHIFT_CYCLES = 32;
  localparam real SETTLE_NS = 40.0;         // from the release to the first check of the outputs
  localparam real WINDOW_NS = 1500.0;       // each use of mode N lasts this long from the release
  localparam real PLL_B_STOP_NS = 100.0;
  localparam real PLL_B_LEAD_NS = 20.0;     // PLL B runs this long before the release
  localparam int START_EDGES = 3;           // pll_b edges from the release to the first core_clk edge
  localparam real WATCHDOG_NS = 20000.0;
  localparam bit [31:0] ID_VALUE = 32'h4D44_4645;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0F00;

  // RUN OPTIONS
  // Breaches of the rule (+breach=NAME), at the first exit unless named otherwise.
  //   core_reset_off    rst_core_n high across the exit: select_a and the core keep the shift's
  //                     unknown values
  //   core_reset_early  rst_core_n released 10 ns before the exit: the scan leg takes its request
  //                     again and opens beside the pll_b leg
  //   dfr_reset_off     rst_dfr_n high across the exit: the deframer side keeps unknown values
  //   cfg_reset_off     rst_cfg_n high across the exit: the register port keeps unknown values
  // and four that show no bad outcome in this zero-delay run, for the record:
  //   dfr_reset_early   rst_dfr_n released 10 ns before the exit, before its synchronizer has
  //                     seen two scan_clk edges, so the domain is still reset after the exit
  //   cfg_reset_early   the same for rst_cfg_n
  //   resets_short      all three released 5 ns after the exit, not 20
  //   enter_resets_off  the second entry with the three resets high: only cut pulses
  // pll_b_stopped (+run=pll_b_release): PLL B still stopped at the release of rst_core_n.
  string run;
  string breach;
  string check_name;

  // CLOCKS AND RESETS
  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic clk_dfr = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n;
  logic rst_dfr_n;
  logic rst_cfg_n;
  bit   pll_b_run = 1'b1;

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
  // The offsets of four_state_tb. PLL B stops low at the end of a period and starts again
  // with a rising edge.

  initial begin
    #0.1;
    forever begin
      clk_pll_a = 1'b1;
      #(0.001 * (PLL_A_PS / 2));
      clk_pll_a = 1'b0;
      #(0.001 * (PLL_A_PS - PLL_A_PS / 2));
    end
  end

  initial begin
    #0.23;
    forever begin
      if (pll_b_run) begin
        clk_pll_b = 1'b1;
        #(0.001 * (PLL_B_PS / 2));
        clk_pll_b = 1'b0;
        #(0.001 * (PLL_B_PS - PLL_B_PS / 2));
      end else begin
        clk_pll_b = 1'b0;
        #0.1;
      end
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

  // The resets start unknown and are asserted at 1 ps. The test_mode run raises test_mode at
  // 2 ps, before the first clock edge, so that no domain takes its reset before test mode.
  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_dfr_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  // REPORTING
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // PHASES
  // The core meters take every core_clk phase while rst_core_n is high: a pulse cut by the
  // assertion of rst_core_n is allowed (Specification, Resets). The tree meters take the
  // outputs of the two static test muxes, once while their domain's reset port is high and
  // once throughout, to count the phases that a change of test_mode cuts.
  wire core_active = rst_core_n === 1'b1;
  wire dfr_active = rst_dfr_n === 1'b1;
  wire cfg_active = rst_cfg_n === 1'b1;
  wire any_time = rst_core_n !== 1'bx;

  core_clock_phase_meter core_port (
    .clock (clk_core_out),
    .active(core_active)
  );

  core_clock_phase_meter core_merge (
    .clock (dut.\u_clock_mux.u_merge.u_merge .Y),
    .active(core_active)
  );

  core_clock_phase_meter dfr_tree (
    .clock (dut.\u_dfr_clock_mux.u_select .Y),
    .active(dfr_active)
  );

  core_clock_phase_meter dfr_tree_all (
    .clock (dut.\u_dfr_clock_mux.u_select .Y),
    .active(any_time)
  );

  core_clock_phase_meter cfg_tree (
    .clock (dut.\u_cfg_clock_mux.u_select .Y),
    .active(cfg_active)
  );

  core_clock_phase_meter cfg_tree_all (
    .clock (dut.\u_cfg_clock_mux.u_select .Y),
    .active(any_time)
  );

  // Limits on the 1 ps grid: half a pll_a period, and the shorter phase of dfr_clk and of
  // cfg_clk, below which a tree's pulse was cut by a change of test_mode.
  initial begin
    core_port.limit_ps = 354.0;
    core_merge.limit_ps = 354.0;
    dfr_tree.limit_ps = 781.0;
    dfr_tree_all.limit_ps = 781.0;
    cfg_tree.limit_ps = 2500.0;
    cfg_tree_all.limit_ps = 2500.0;
  end

  // MUX LEGS
  // No two legs of the core clock mux may pass a high level at once.
  wire     leg_a = dut.\u_clock_mux.g_leg[0].u_gate.u_gate .GCLK;
  wire     leg_b = dut.\u_clock_mux.g_leg[1].u_gate.u_gate .GCLK;
  wire     leg_s = dut.\u_clock_mux.g_leg[2].u_gate.u_gate .GCLK;
  int      leg_overlaps = 0;
  realtime leg_overlap_time = -1.0;

  always @(leg_a or leg_b or leg_s)
    if ((leg_a === 1'b1) + (leg_b === 1'b1) + (leg_s === 1'b1) > 1) begin
      if (leg_overlaps == 0)
        leg_overlap_time = $realtime;
      leg_overlaps++;
    end

  // KNOWN OUTPUTS
  // Checked at every change of a control output and every cfg_clk edge while check_on is set,
  // from the settling time after each release to the end of its use of mode N.
  bit check_on = 1'b0;
  int unknown_events = 0;

  task automatic check_known(input string when);
    if ($isunknown(fft_valid) || $isunknown(fft_symbol) || $isunknown(cfg_ack) || $isunknown(clk_core_out) ||
        $isunknown(scan_out)) begin
      unknown_events++;
      if (errors < 30)
        fail($sformatf("%s: fft_valid %b fft_symbol %b cfg_ack %b clk_core_out %b scan_out %b", when, fft_valid,
                       fft_symbol, cfg_ack, clk_core_out, scan_out));
      else
        errors++;
    end
  endtask

  always @(fft_valid or fft_symbol or cfg_ack or clk_core_out or scan_out)
    if (check_on)
      check_known("control output unknown");

  always @(posedge clk_cfg)
    if (check_on)
      check_known("control output unknown at a cfg_clk edge");

  // CORE CLOCK AFTER A RELEASE
  // A window opens where the core must start: at the release of rst_core_n outside test mode,
  // or at the exit from test mode when rst_core_n is already high.
  realtime window_start = -1.0;
  int      pll_b_edges = 0;
  int      start_edges = -1;
  longint  core_rises = 0;
  realtime last_rise = -1.0;
  realtime shortest_period = 1.0e9;
  realtime longest_period = 0.0;

  function automatic void open_window();
    window_start = $realtime;
    pll_b_edges = 0;
    start_edges = -1;
    core_rises = 0;
    last_rise = -1.0;
    shortest_period = 1.0e9;
    longest_period = 0.0;
  endfunction

  always @(posedge clk_pll_b)
    if (window_start >= 0.0)
      pll_b_edges++;

  always @(posedge clk_core_out) begin
    if (window_start >= 0.0) begin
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
  // Read data is kept four-state, so that an unknown read is refused.
  // After an access without acknowledge the rest of a use is skipped, which keeps a refused run short.
  int transfers = 0;
  int skipped = 0;
  bit port_dead = 1'b0;

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    realtime limit;
    rdata = 'x;
    ok = 1'b0;
    if (port_dead) begin
      skipped++;
      return;
    end
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    limit = $realtime + 400.0;
    while (cfg_ack !== 1'b1 && $realtime < limit)
      @(negedge clk_cfg);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %s of 0x%04h within 400 ns (cfg_ack %b)", write ? "a write" : "a read",
                     address, cfg_ack));
      cfg_req = 1'b0;
      port_dead = 1'b1;
      return;
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && $realtime < limit)
      @(negedge clk_cfg);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stays high after address 0x%04h", address));
      return;
    end
    ok = 1'b1;
    transfers++;
  endtask

  task automatic cfg_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    logic [31:0] data;
    bit          ok;
    cfg_access(1'b0, address, 32'h0, data, ok);
    if (ok && (data & mask) !== (expected & mask))
      fail($sformatf("%s at 0x%04h reads 0x%08h, 0x%08h expected under mask 0x%08h", what, address, data, expected,
                     mask));
  endtask

  // USE OF MODE N
  // From a release: the core starts on pll_b within three pll_b edges and keeps its period,
  // every control output stays known, and the registers answer with their reset values.
  int uses = 0;
  int clean_uses = 0;

  task automatic use_mode_n(input string when);
    int          errors_before;
    int          transfers_before;
    logic [31:0] unused;
    bit          ok;
    string       start_text;
    errors_before = errors;
    transfers_before = transfers;
    skipped = 0;
    port_dead = 1'b0;
    uses++;
    #(SETTLE_NS);
    check_on = 1'b1;
    check_known($sformatf("control output unknown %0.0f ns after %s", SETTLE_NS, when));

    cfg_expect(16'h0000, ID_VALUE, 32'hFFFF_FFFF, "ID");
    cfg_expect(16'h0004, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL");
    cfg_expect(16'h0008, 32'h0, 32'h73, "STATUS mode N, no request pending, numerology 0");
    for (int s = 0; s < LANES; s++)
      cfg_expect(16'h0010 + 16'(4 * s), 32'h0, 32'hFF, $sformatf("DROP %0d", s));
    cfg_expect(16'h000C, 32'h0, 32'h1F, "EVENTS");
    cfg_expect(16'h0020, 32'h0, 32'hFFFF, "WINDOWS");
    cfg_access(1'b1, 16'h0004, CONTROL_RESET, unused, ok);
    cfg_expect(16'h0004, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL written back");

    if ($realtime < window_start + WINDOW_NS)
      #(window_start + WINDOW_NS - $realtime);
    check_known($sformatf("control output unknown at the end of the use after %s", when));
    check_on = 1'b0;

    if (start_edges < 0)
      fail($sformatf("%s: core_clk never rose in %0.0f ns (%0d pll_b edges)", when, $realtime - window_start,
                     pll_b_edges));
    else if (start_edges > START_EDGES)
      fail($sformatf("%s: core_clk first rose %0d pll_b edges after the release, at most %0d allowed", when,
                     start_edges, START_EDGES));
    if (core_rises >= 2 && (shortest_period < 0.001 * PLL_B_PS - 0.0015 || longest_period > 0.001 * PLL_B_PS + 0.0015))
      fail($sformatf("%s: core_clk periods from %0.3f to %0.3f ns where pll_b's %0.3f ns is expected", when,
                     shortest_period, longest_period, 0.001 * PLL_B_PS));
    else if (start_edges >= 0 && core_rises < 2)
      fail($sformatf("%s: core_clk rose %0d times", when, core_rises));

    start_text = start_edges < 0 ? "core_clk never rose" :
                 $sformatf("core_clk first rose %0d pll_b edges after it", start_edges);
    if (errors == errors_before) begin
      clean_uses++;
      $display("mode N after %s: %s, %0d periods of %0.3f ns, outputs known, %0d register transfers acknowledged with reset values",
               when, start_text, core_rises - 1, shortest_period, transfers - transfers_before);
    end else begin
      $display("mode N after %s: %0d errors, %s, %0d core_clk rises, %0d register transfers acknowledged, %0d skipped", when,
               errors - errors_before, start_text, core_rises, transfers - transfers_before, skipped);
    port_dead = 1'b0;
    end
    window_start = -1.0;
  endtask

  // TEST MODE
  realtime scan_fall_time = 0.0;
  realtime cfg_rise_time = 0.0;
  int      test_mode_changes = 0;

  always @(negedge clk_scan)
    scan_fall_time = $realtime;

  always @(posedge clk_cfg)
    cfg_rise_time = $realtime;

  // Waits for a moment 0.2 ns after a clk_dfr rise, while clk_scan is low and clk_cfg high with at
  // least 0.3 ns of each phase left. A change of test_mode there cuts a pulse at both test muxes.
  task automatic align_cut();
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge clk_dfr);
      found = clk_scan === 1'b0 && $realtime - scan_fall_time < 4.0 && clk_cfg === 1'b1 &&
              $realtime - cfg_rise_time < 2.0;
    end
    #0.2;
  endtask

  // In test mode core_clk must follow clk_scan once the scan leg is open.
  task automatic expect_scan_clock(input int cycle);
    int wrong;
    wrong = 0;
    repeat (8) begin
      @(clk_scan);
      #0.001;
      if (clk_core_out !== clk_scan)
        wrong++;
    end
    if (wrong > 0)
      fail($sformatf("test mode %0d: clk_core_out differs from clk_scan at %0d of 8 scan_clk edges", cycle, wrong));
  endtask

  bit [31:0] pattern_state = 32'h1234_5679;

  task automatic shift(input int cycles);
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk_scan);
      for (int i = 0; i < 8; i++) begin
        pattern_state = pattern_state ^ (pattern_state << 13);
        pattern_state = pattern_state ^ (pattern_state >> 17);
        pattern_state = pattern_state ^ (pattern_state << 5);
        scan_in[i] = pattern_state[0];
      end
    end
    @(negedge clk_scan);
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic test_mode_cycle(input int cycle);
    realtime entry_time;
    realtime exit_time;
    bit      core_off;
    bit      dfr_off;
    bit      cfg_off;
    bit      core_early;
    bit      dfr_early;
    bit      cfg_early;
    bit      short_hold;
    bit      enter_off;
    string   when;
    core_off = cycle == 1 && breach == "core_reset_off";
    dfr_off = cycle == 1 && breach == "dfr_reset_off";
    cfg_off = cycle == 1 && breach == "cfg_reset_off";
    core_early = cycle == 1 && breach == "core_reset_early";
    dfr_early = cycle == 1 && breach == "dfr_reset_early";
    cfg_early = cycle == 1 && breach == "cfg_reset_early";
    short_hold = cycle == 1 && breach == "resets_short";
    enter_off = cycle == 2 && breach == "enter_resets_off";

    // ENTRY
    if (cycle == 1) begin
      #0.002;
      test_mode = 1'b1;
    end else begin
      if (!enter_off) begin
        @(negedge clk_cfg);
        rst_core_n = 1'b0;
        rst_dfr_n = 1'b0;
        rst_cfg_n = 1'b0;
        #(RESET_LEAD_NS);
      end
      align_cut();
      test_mode = 1'b1;
    end
    entry_time = $realtime;
    test_mode_changes++;
    #(RESET_HOLD_NS);
    rst_core_n = 1'b1;
    rst_dfr_n = 1'b1;
    rst_cfg_n = 1'b1;

    // SHIFT
    #(entry_time + TEST_LEVEL_NS - $realtime);
    expect_scan_clock(cycle);
    shift(SHIFT_CYCLES);

    // EXIT
    @(negedge clk_scan);
    if (!core_off)
      rst_core_n = 1'b0;
    if (!dfr_off)
      rst_dfr_n = 1'b0;
    if (!cfg_off)
      rst_cfg_n = 1'b0;
    #(RESET_LEAD_NS);
    if (core_early)
      rst_core_n = 1'b1;
    if (dfr_early)
      rst_dfr_n = 1'b1;
    if (cfg_early)
      rst_cfg_n = 1'b1;
    #(RESET_LEAD_NS);
    align_cut();
    if ($realtime < entry_time + TEST_LEVEL_NS)
      fail("test_mode held high for less than 100 ns");
    test_mode = 1'b0;
    exit_time = $realtime;
    test_mode_changes++;
    if (rst_core_n === 1'b1)
      open_window();
    #(short_hold ? SHORT_HOLD_NS : RESET_HOLD_NS);
    rst_dfr_n = 1'b1;
    rst_cfg_n = 1'b1;
    if (rst_core_n !== 1'b1) begin
      rst_core_n = 1'b1;
      open_window();
    end

    when = $sformatf("test mode exit %0d", cycle);
    if (core_off)
      when = {when, " (rst_core_n high across it)"};
    else if (dfr_off)
      when = {when, " (rst_dfr_n high across it)"};
    else if (cfg_off)
      when = {when, " (rst_cfg_n high across it)"};
    else if (core_early)
      when = {when, " (rst_core_n released 10 ns before it)"};
    else if (dfr_early)
      when = {when, " (rst_dfr_n released 10 ns before it)"};
    else if (cfg_early)
      when = {when, " (rst_cfg_n released 10 ns before it)"};
    else if (short_hold)
      when = {when, " (resets held 5 ns after it)"};
    else if (cycle == 2 && enter_off)
      when = {when, " (entered with the resets high)"};
    $display("test mode %0d: entered at %0.3f ns, %0d scan_clk cycles shifted, left at %0.3f ns", cycle, entry_time,
             SHIFT_CYCLES, exit_time);
    use_mode_n(when);
  endtask

  task automatic run_test_mode();
    test_mode_cycle(1);
    test_mode_cycle(2);
  endtask

  // PLL B AT THE RELEASE OF RST_CORE_N
  realtime pll_b_fall_time = 0.0;

  always @(negedge clk_pll_b)
    pll_b_fall_time = $realtime;

  task automatic run_pll_b_release();
    realtime stop_time;
    realtime start_time;
    bit      stopped;
    stopped = breach == "pll_b_stopped";
    #(0.001 + RESET_NS);
    rst_core_n = 1'b1;
    rst_dfr_n = 1'b1;
    rst_cfg_n = 1'b1;
    open_window();
    use_mode_n("power-up");

    @(negedge clk_cfg);
    rst_core_n = 1'b0;
    #5;
    pll_b_run = 1'b0;
    #(0.001 * PLL_B_PS);
    stop_time = pll_b_fall_time;
    #(PLL_B_STOP_NS);
    if (!stopped) begin
      pll_b_run = 1'b1;
      @(posedge clk_pll_b);
      start_time = $realtime;
      #(PLL_B_LEAD_NS);
    end
    rst_core_n = 1'b1;
    open_window();
    if (stopped)
      $display("pll_b stopped low at %0.3f ns and still stopped at the release of rst_core_n at %0.3f ns", stop_time,
               $realtime);
    else
      $display("pll_b stopped low from %0.3f to %0.3f ns while rst_core_n was low, released at %0.3f ns", stop_time,
               start_time, $realtime);
    use_mode_n(stopped ? "the release of rst_core_n with PLL B stopped" :
                         "the release of rst_core_n with PLL B running again");
  endtask

  // VERDICT
  function automatic string cut_text(input string tree, input string reset);
    if (tree == "dfr")
      return $sformatf("%0d dfr_clk phases cut (shortest %0.0f ps), %0d with %s high", dfr_tree_all.short_phases,
                       dfr_tree_all.short_phases > 0 ? 1000.0 * min_real(dfr_tree_all.shortest_high,
                                                                          dfr_tree_all.shortest_low) : 0.0,
                       dfr_tree.short_phases, reset);
    return $sformatf("%0d cfg_clk phases cut (shortest %0.0f ps), %0d with %s high", cfg_tree_all.short_phases,
                     cfg_tree_all.short_phases > 0 ? 1000.0 * min_real(cfg_tree_all.shortest_high,
                                                                        cfg_tree_all.shortest_low) : 0.0,
                     cfg_tree.short_phases, reset);
  endfunction

  function automatic real min_real(input real a, input real b);
    return a < b ? a : b;
  endfunction

  task automatic judge_phases();
    if (leg_overlaps > 0)
      fail($sformatf("two core clock mux legs high at once %0d times, the first at %0.3f ns", leg_overlaps,
                     leg_overlap_time));
    if (core_port.short_phases > 0)
      fail($sformatf("%0d clk_core_out phases under 354 ps with rst_core_n high, the first %0.0f ps wide at %0.3f ns",
                     core_port.short_phases, 1000.0 * core_port.short_width, core_port.short_time));
    if (core_merge.short_phases > 0)
      fail($sformatf("%0d mux output phases under 354 ps with rst_core_n high, the first %0.0f ps wide at %0.3f ns",
                     core_merge.short_phases, 1000.0 * core_merge.short_width, core_merge.short_time));
    if (core_port.unknown_events > 0 || core_merge.unknown_events > 0)
      fail($sformatf("core_clk unknown %0d times at the port and %0d at the mux output with rst_core_n high",
                     core_port.unknown_events, core_merge.unknown_events));
    // A pulse cut with the domain's reset port high is reported, not failed: in a zero-delay run
    // it clocks the flops like any edge, and its effect cannot be seen.
    if (dfr_tree.short_phases > 0)
      $display("NOTE %0d dfr_clk tree pulses cut by test_mode with rst_dfr_n high, the first %0.0f ps wide at %0.3f ns",
               dfr_tree.short_phases, 1000.0 * dfr_tree.short_width, dfr_tree.short_time);
    if (cfg_tree.short_phases > 0)
      $display("NOTE %0d cfg_clk tree pulses cut by test_mode with rst_cfg_n high, the first %0.0f ps wide at %0.3f ns",
               cfg_tree.short_phases, 1000.0 * cfg_tree.short_width, cfg_tree.short_time);
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("FAIL reset_rules: the %s run passed %0.0f ns without an end", run, WATCHDOG_NS);
    $finish;
  end

  // MAIN
  initial begin
    string shortest;
    if (!$value$plusargs("run=%s", run))
      run = "test_mode";
    if (!$value$plusargs("breach=%s", breach))
      breach = "";
    check_name = run;
    $display("reset_rules run %s%s", run, breach == "" ? ", by the rule" : {", breach ", breach});

    if (run == "test_mode") begin
      if (breach != "" && breach != "core_reset_off" && breach != "dfr_reset_off" && breach != "cfg_reset_off" &&
          breach != "core_reset_early" && breach != "dfr_reset_early" && breach != "cfg_reset_early" &&
          breach != "resets_short" && breach != "enter_resets_off") begin
        $display("FAIL reset_rules: breach %s is not one of the test_mode run", breach);
        $finish;
      end
      run_test_mode();
    end else if (run == "pll_b_release") begin
      if (breach != "" && breach != "pll_b_stopped") begin
        $display("FAIL reset_rules: breach %s is not one of the pll_b_release run", breach);
        $finish;
      end
      run_pll_b_release();
    end else begin
      $display("FAIL reset_rules: unknown run %s", run);
      $finish;
    end

    judge_phases();
    shortest = $sformatf("shortest core_clk phase with rst_core_n high %0.0f ps at the port, %0.0f ps at the mux output",
                         1000.0 * min_real(core_port.shortest_high, core_port.shortest_low),
                         1000.0 * min_real(core_merge.shortest_high, core_merge.shortest_low));
    if (run == "test_mode")
      shortest = {shortest, $sformatf(", %0d test_mode changes, %s, %s", test_mode_changes,
                                      cut_text("dfr", "rst_dfr_n"), cut_text("cfg", "rst_cfg_n"))};
    if (errors == 0)
      $display("PASS %s: %0d uses of mode N, each with core_clk on pll_b, known outputs and register reset values; %s",
               check_name, uses, shortest);
    else
      $display("FAIL %s%s: %0d errors, %0d unknown control output events, %0d of %0d uses of mode N clean; %s",
               check_name, breach == "" ? "" : {" (breach ", breach, ")"}, errors, unknown_events, clean_uses, uses,
               shortest);
    $finish;
  end

endmodule
