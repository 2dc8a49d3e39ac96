`timescale 1ns/1fs

// Measures every phase of one core_clk tree point in the timed run, apart at a switch and away from one.
module timed_phase_meter #(
  parameter string POINT = ""
) (
  input wire       clock,
  input wire       active,
  input wire [3:0] switching
);

  localparam realtime SWITCH_WINDOW = 12.0;   // ns after a leg enable or test_mode edge
  localparam realtime CUT_TOLERANCE_PS = 1.0;
  localparam realtime PLL_A_RANGE_PS = 500.0;   // steady phases shorter than this are pll_a phases

  realtime limit_ps = 354.6099;
  realtime last_change = -1.0;
  realtime last_switch = -1.0e9;
  logic    last_level = 1'bx;

  // CLASS 0 STEADY, 1 AT A SWITCH; LEVEL 0 LOW, 1 HIGH
  realtime shortest [2][2];
  realtime shortest_at [2][2];
  realtime pll_a_shortest [2];
  realtime pll_a_longest [2];
  longint  phases [2][2];
  longint  short_phases [2][2];
  longint  rises = 0;
  longint  unknown_events = 0;

  initial
    for (int c = 0; c < 2; c++)
      for (int l = 0; l < 2; l++) begin
        shortest[c][l] = 1.0e9;
        shortest_at[c][l] = -1.0;
        pll_a_shortest[l] = 1.0e9;
        pll_a_longest[l] = 0.0;
        phases[c][l] = 0;
        short_phases[c][l] = 0;
      end

  always @(switching)
    last_switch = $realtime;

  // The first phase after the resets is partial and is not measured.
  always @(clock) begin
    realtime width;
    int      switch_class;
    int      level;
    if (active !== 1'b1) begin
      last_change = -1.0;
    end else if (clock !== 1'b0 && clock !== 1'b1) begin
      unknown_events++;
      last_change = -1.0;
    end else begin
      if (last_change >= 0.0 && last_level !== clock) begin
        width = 1000.0 * ($realtime - last_change);
        level = (clock === 1'b0) ? 1 : 0;
        switch_class = (last_change <= last_switch + SWITCH_WINDOW) ? 1 : 0;
        phases[switch_class][level]++;
        if (width < shortest[switch_class][level]) begin
          shortest[switch_class][level] = width;
          shortest_at[switch_class][level] = last_change;
        end
        if (switch_class == 0 && width < PLL_A_RANGE_PS) begin
          if (width < pll_a_shortest[level])
            pll_a_shortest[level] = width;
          if (width > pll_a_longest[level])
            pll_a_longest[level] = width;
        end
        if (width < limit_ps)
          short_phases[switch_class][level]++;
      end
      if (clock === 1'b1)
        rises++;
      last_change = $realtime;
    end
    last_level = clock;
  end

  function automatic string figure(input realtime width, input realtime at);
    if (at < 0.0)
      return "none";
    return $sformatf("%0.3f ps at %0.3f ns", width, at);
  endfunction

  // Prints the point's phases and its FAIL lines, and returns how many FAIL lines it gave.
  function automatic int report();
    string level_name[2] = '{"low", "high"};
    string class_name[2] = '{"steady", "switch"};
    int    fail_lines = 0;
    for (int l = 1; l >= 0; l--) begin
      $display("PHASE %s %s: steady %0d phases, shortest %s, on pll_a %0.3f to %0.3f ps; at switches %0d phases, shortest %s",
               POINT, level_name[l], phases[0][l], figure(shortest[0][l], shortest_at[0][l]), pll_a_shortest[l],
               pll_a_longest[l], phases[1][l], figure(shortest[1][l], shortest_at[1][l]));
      for (int c = 0; c < 2; c++)
        if (short_phases[c][l] > 0) begin
          $display("FAIL mode_switch_timed %s %s: %0d %s phases under %0.4f ps, shortest %s", class_name[c], POINT,
                   short_phases[c][l], level_name[l], limit_ps, figure(shortest[c][l], shortest_at[c][l]));
          fail_lines++;
        end

      // The mux passes whole pulses only, so no phase at a switch may be shorter than the same
      // point's steady phases, whatever the duty-cycle distortion of the tree.
      if (phases[0][l] > 0 && phases[1][l] > 0 && shortest[1][l] < shortest[0][l] - CUT_TOLERANCE_PS) begin
        $display("FAIL mode_switch_timed cut %s: %s phase %s at a switch, %0.3f ps shorter than the steady %0.3f ps",
                 POINT, level_name[l], figure(shortest[1][l], shortest_at[1][l]), shortest[0][l] - shortest[1][l],
                 shortest[0][l]);
        fail_lines++;
      end
      if (phases[0][l] == 0) begin
        $display("FAIL mode_switch_timed steady %s: no steady %s phase measured", POINT, level_name[l]);
        fail_lines++;
      end
    end
    if (unknown_events > 0) begin
      $display("FAIL mode_switch_timed unknown %s: clock unknown %0d times", POINT, unknown_events);
      fail_lines++;
    end
    return fail_lines;
  endfunction

endmodule

// Timed mode-switch run: exact PLL periods, SDF delays, a test_mode exit, and phases at tree points.
module timed_clock_monitor;

  localparam int MIN_CORE_CYCLES = 40000;

  // EXACT PLL PERIODS
  // The bench's generators run on whole picoseconds. With +exact_clocks they are overridden
  // by 1/1.41 GHz and 1/737.28 MHz on the 1 fs grid (pll_a 354.610 ps twice, pll_b 678.168 ps
  // high and 678.169 ps low), with the bench's start offsets and its pll_a stop.
  logic exact_pll_a = 1'b0;
  logic exact_pll_b = 1'b0;

  initial begin
    #0.1;
    forever begin
      if (marshfield_dfe_tb.pll_a_run) begin
        exact_pll_a = 1'b1;
        #0.354610;
        exact_pll_a = 1'b0;
        #0.354610;
      end else begin
        exact_pll_a = 1'b0;
        #0.5;
      end
    end
  end

  initial begin
    #0.23;
    forever begin
      exact_pll_b = 1'b1;
      #0.678168;
      exact_pll_b = 1'b0;
      #0.678169;
    end
  end

  bit exact_clocks;

  initial begin
    exact_clocks = $test$plusargs("exact_clocks");
    if (exact_clocks) begin
      force marshfield_dfe_tb.clk_pll_a = exact_pll_a;
      force marshfield_dfe_tb.clk_pll_b = exact_pll_b;
    end
  end

  // SDF
  string sdf_file;
  string sdf_delays;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file))
      sdf_file = "";
    if (!$value$plusargs("sdf_delays=%s", sdf_delays))
      sdf_delays = "MAXIMUM";
    if (sdf_file != "")
      $sdf_annotate(sdf_file, marshfield_dfe_tb.dut, , , sdf_delays);
  end

  // TEST_MODE EXITS
  // The mode_switch run has no test_mode exit, and test_mode under traffic moves the deframer
  // side onto scan_clk, which the bench's data checks cannot follow. The bench's end is therefore
  // held once its epoch has closed and its register port has been idle for 200 ns, two exits
  // run on pll_a, and the end is then let go. Each test_mode level lasts over 100 ns.
  int test_mode_exits = 0;
  bit hold_end;

  initial begin
    int quiet;
    hold_end = !$test$plusargs("no_test_mode_exit");
    if (hold_end) begin
      force marshfield_dfe_tb.run_done = 1'b0;
      wait (marshfield_dfe_tb.epoch_active === 1'b1);
      wait (marshfield_dfe_tb.epoch_active === 1'b0);
      quiet = 0;
      while (quiet < 40) begin
        @(posedge marshfield_dfe_tb.clk_cfg);
        quiet = (marshfield_dfe_tb.cfg_req === 1'b0 && marshfield_dfe_tb.cfg_ack === 1'b0) ? quiet + 1 : 0;
      end
      for (int k = 0; k < 2; k++) begin
        marshfield_dfe_tb.test_mode = 1'b1;
        #(200.0 + 37.3 * real'(k));
        marshfield_dfe_tb.test_mode = 1'b0;
        test_mode_exits++;
        #400.0;
      end
      release marshfield_dfe_tb.run_done;
      marshfield_dfe_tb.run_done = 1'b1;
    end
  end

  // POINTS
  wire       active;
  wire [3:0] switch_signals;

  assign active = marshfield_dfe_tb.rst_core_n === 1'b1;
  assign switch_signals = {marshfield_dfe_tb.test_mode,
                           marshfield_dfe_tb.dut.\u_clock_mux.g_leg[2].u_gate.u_gate .ENA,
                           marshfield_dfe_tb.dut.\u_clock_mux.g_leg[1].u_gate.u_gate .ENA,
                           marshfield_dfe_tb.dut.\u_clock_mux.g_leg[0].u_gate.u_gate .ENA};

  timed_phase_meter #(.POINT("merge")) point_merge (
    .clock    (marshfield_dfe_tb.dut.\u_clock_mux.u_merge.u_merge .Y),
    .active   (active),
    .switching(switch_signals)
  );
  initial $display("POINT merge u_clock_mux.u_merge.u_merge/Y, the mux output");

  timed_phase_meter #(.POINT("clk_core_out")) point_port (
    .clock    (marshfield_dfe_tb.clk_core_out),
    .active   (active),
    .switching(switch_signals)
  );
  initial $display("POINT clk_core_out the output port");

  `include "timed_clock_points.svh"

  // INSERTION AT THE PORT
  // A port that moves with the mux output shows that no delay was annotated.
  realtime merge_rise = 0.0;
  realtime port_lag = 0.0;

  always @(posedge marshfield_dfe_tb.dut.\u_clock_mux.u_merge.u_merge .Y)
    merge_rise = $realtime;

  always @(posedge marshfield_dfe_tb.clk_core_out)
    port_lag = $realtime - merge_rise;

  // VERDICT
  string problems;
  int    fail_lines;

  final begin
    int      bench_errors;
    realtime lag_ps;
    fail_lines = 0;
    problems = "";
    fail_lines += point_merge.report();
    fail_lines += point_port.report();
`define TIMED_POINT_REPORTS
    `include "timed_clock_points.svh"
`undef TIMED_POINT_REPORTS

    bench_errors = marshfield_dfe_tb.errors + marshfield_dfe_tb.board.errors;
    if (bench_errors > 0)
      problems = {problems, $sformatf(", %0d bench errors", bench_errors)};
    if (point_port.rises < MIN_CORE_CYCLES)
      problems = {problems, $sformatf(", %0d core cycles where %0d are needed", point_port.rises, MIN_CORE_CYCLES)};
    if (!exact_clocks)
      problems = {problems, ", the bench's whole-picosecond PLL periods, not the exact ones"};
    if (sdf_file == "")
      problems = {problems, ", no SDF"};
    if (hold_end && test_mode_exits < 2)
      problems = {problems, $sformatf(", %0d test_mode exits where 2 are planned", test_mode_exits)};

    lag_ps = 1000.0 * port_lag;
    if (lag_ps < 50.0)
      problems = {problems, $sformatf(", clk_core_out rises %0.3f ps after the mux output, so the delays are missing",
                                      lag_ps)};
    if (fail_lines > 0)
      problems = {problems, $sformatf(", %0d FAIL lines above", fail_lines)};

    $display("%s mode_switch_timed: %0d core cycles at clk_core_out, %0d test_mode exits, SDF %s (%s), clk_core_out %0.3f ps behind the mux output, limit %0.4f ps%s",
             problems == "" ? "PASS" : "FAIL", point_port.rises, test_mode_exits, sdf_file, sdf_delays, lag_ps,
             point_port.limit_ps, problems);
  end

endmodule
