`timescale 1ns/1ps

// Measures every high and low phase of one clock net while active is high.
module core_clock_phase_meter (
  input wire clock,
  input wire active
);

  realtime last_change = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime short_time = -1.0;
  realtime short_width = 0.0;
  real     limit_ps = 354.0;
  longint  rises = 0;
  longint  phases = 0;
  longint  short_phases = 0;
  longint  unknown_events = 0;
  logic    last_level = 1'bx;

  // The first phase after activation is partial and is not measured.
  always @(clock) begin
    realtime width;
    if (active !== 1'b1) begin
      last_change = -1.0;
    end else if (clock !== 1'b0 && clock !== 1'b1) begin
      unknown_events++;
      last_change = -1.0;
    end else begin
      if (last_change >= 0.0 && last_level !== clock) begin
        width = $realtime - last_change;
        phases++;
        if (clock === 1'b0 && width < shortest_high)
          shortest_high = width;
        if (clock === 1'b1 && width < shortest_low)
          shortest_low = width;
        if (1000.0 * width < limit_ps - 0.0005) begin
          short_phases++;
          if (short_time < 0.0) begin
            short_time = last_change;
            short_width = width;
          end
        end
      end
      if (clock === 1'b1)
        rises++;
      last_change = $realtime;
    end
    last_level = clock;
  end

endmodule

module core_clock_monitor;

  localparam int MIN_CORE_CYCLES = 40000;

  real phase_limit_ps;
  real grid_limit_ps;
  wire active;

  assign active = marshfield_dfe_tb.rst_core_n === 1'b1 && marshfield_dfe_tb.test_mode === 1'b0;

  core_clock_phase_meter at_port (
    .clock (marshfield_dfe_tb.clk_core_out),
    .active(active)
  );

  core_clock_phase_meter at_merge (
    .clock (marshfield_dfe_tb.dut.\u_clock_mux.u_merge.u_merge .Y),
    .active(active)
  );

  // The simulator's grid is 1 ps, so a limit between grid points is applied at the grid point
  // below it: 354.6 ps becomes 354 ps, the high phase of the testbench's 709 ps pll_a.
  initial begin
    if (!$value$plusargs("phase_limit_ps=%f", phase_limit_ps))
      phase_limit_ps = 354.6;
    grid_limit_ps = $floor(phase_limit_ps);
    at_port.limit_ps = grid_limit_ps;
    at_merge.limit_ps = grid_limit_ps;
  end

  function automatic string phase_figure(input realtime high, input realtime low);
    return $sformatf("high %0.0f ps, low %0.0f ps", 1000.0 * high, 1000.0 * low);
  endfunction

  final begin
    int    bench_errors;
    string problems;
    bench_errors = marshfield_dfe_tb.errors + marshfield_dfe_tb.board.errors;
    problems = "";
    if (bench_errors > 0)
      problems = {problems, $sformatf(", %0d bench errors", bench_errors)};
    if (at_port.rises < MIN_CORE_CYCLES)
      problems = {problems, $sformatf(", %0d core cycles where %0d are needed", at_port.rises, MIN_CORE_CYCLES)};
    if (at_port.short_phases > 0)
      problems = {problems, $sformatf(", %0d clk_core_out phases under %0.0f ps, the first %0.0f ps wide at %0.3f ns",
                                      at_port.short_phases, grid_limit_ps, 1000.0 * at_port.short_width,
                                      at_port.short_time)};
    if (at_merge.short_phases > 0)
      problems = {problems, $sformatf(", %0d mux output phases under %0.0f ps, the first %0.0f ps wide at %0.3f ns",
                                      at_merge.short_phases, grid_limit_ps, 1000.0 * at_merge.short_width,
                                      at_merge.short_time)};
    if (at_port.unknown_events > 0 || at_merge.unknown_events > 0)
      problems = {problems, $sformatf(", core_clk unknown %0d times at the port and %0d at the mux output",
                                      at_port.unknown_events, at_merge.unknown_events)};
    if (at_port.phases == 0)
      problems = {problems, ", no core_clk phase measured"};
    if (at_port.rises != at_merge.rises)
      problems = {problems, $sformatf(", %0d rises at clk_core_out against %0d at the mux output", at_port.rises,
                                      at_merge.rises)};

    $display("%s mode_switch_netlist: %0d core cycles, %0d phases, shortest at clk_core_out %s, at the mux output %s, limit %0.1f ps applied as %0.0f ps on the 1 ps grid, zero-delay edges%s",
             problems == "" ? "PASS" : "FAIL", at_port.rises, at_port.phases,
             phase_figure(at_port.shortest_high, at_port.shortest_low),
             phase_figure(at_merge.shortest_high, at_merge.shortest_low), phase_limit_ps, grid_limit_ps, problems);
  end

endmodule
