// Top-level testbench with a probe on each lane, for the numerology switch pairs on the RTL.
module switch_pair_tb;

  localparam int CP_GUARD = 16;

  marshfield_dfe_tb bench ();

  // LANE PROBES
  switch_probe #(.LANE(0)) u_probe_0 (
    .clock            (bench.dut.g_lane[0].u_lane.datapath_clock),
    .restart          (bench.dut.g_lane[0].u_lane.restart),
    .halfband_valid   (bench.dut.g_lane[0].u_lane.u_halfband.in_valid),
    .halfband_produces(bench.dut.g_lane[0].u_lane.u_halfband.in_produces),
    .halfband_path    (bench.dut.g_lane[0].u_lane.u_halfband.path),
    .farrow_valid     (bench.dut.g_lane[0].u_lane.u_farrow.in_valid),
    .farrow_time      (bench.dut.g_lane[0].u_lane.u_farrow.in_time),
    .tick             (bench.dut.g_lane[0].u_lane.u_farrow.tick),
    .lead             (bench.dut.g_lane[0].u_lane.u_farrow.lead),
    .tau              (bench.dut.g_lane[0].u_lane.u_farrow.tau),
    .step             (bench.dut.g_lane[0].u_lane.u_farrow.step),
    .line_time_0      (bench.dut.g_lane[0].u_lane.u_farrow.line_time[0]),
    .line_time_1      (bench.dut.g_lane[0].u_lane.u_farrow.line_time[1]),
    .line_time_2      (bench.dut.g_lane[0].u_lane.u_farrow.line_time[2]),
    .line_time_3      (bench.dut.g_lane[0].u_lane.u_farrow.line_time[3]),
    .switch_now       (bench.dut.g_lane[0].u_lane.switch_now)
  );

  switch_probe #(.LANE(1)) u_probe_1 (
    .clock            (bench.dut.g_lane[1].u_lane.datapath_clock),
    .restart          (bench.dut.g_lane[1].u_lane.restart),
    .halfband_valid   (bench.dut.g_lane[1].u_lane.u_halfband.in_valid),
    .halfband_produces(bench.dut.g_lane[1].u_lane.u_halfband.in_produces),
    .halfband_path    (bench.dut.g_lane[1].u_lane.u_halfband.path),
    .farrow_valid     (bench.dut.g_lane[1].u_lane.u_farrow.in_valid),
    .farrow_time      (bench.dut.g_lane[1].u_lane.u_farrow.in_time),
    .tick             (bench.dut.g_lane[1].u_lane.u_farrow.tick),
    .lead             (bench.dut.g_lane[1].u_lane.u_farrow.lead),
    .tau              (bench.dut.g_lane[1].u_lane.u_farrow.tau),
    .step             (bench.dut.g_lane[1].u_lane.u_farrow.step),
    .line_time_0      (bench.dut.g_lane[1].u_lane.u_farrow.line_time[0]),
    .line_time_1      (bench.dut.g_lane[1].u_lane.u_farrow.line_time[1]),
    .line_time_2      (bench.dut.g_lane[1].u_lane.u_farrow.line_time[2]),
    .line_time_3      (bench.dut.g_lane[1].u_lane.u_farrow.line_time[3]),
    .switch_now       (bench.dut.g_lane[1].u_lane.switch_now)
  );

  switch_probe #(.LANE(2)) u_probe_2 (
    .clock            (bench.dut.g_lane[2].u_lane.datapath_clock),
    .restart          (bench.dut.g_lane[2].u_lane.restart),
    .halfband_valid   (bench.dut.g_lane[2].u_lane.u_halfband.in_valid),
    .halfband_produces(bench.dut.g_lane[2].u_lane.u_halfband.in_produces),
    .halfband_path    (bench.dut.g_lane[2].u_lane.u_halfband.path),
    .farrow_valid     (bench.dut.g_lane[2].u_lane.u_farrow.in_valid),
    .farrow_time      (bench.dut.g_lane[2].u_lane.u_farrow.in_time),
    .tick             (bench.dut.g_lane[2].u_lane.u_farrow.tick),
    .lead             (bench.dut.g_lane[2].u_lane.u_farrow.lead),
    .tau              (bench.dut.g_lane[2].u_lane.u_farrow.tau),
    .step             (bench.dut.g_lane[2].u_lane.u_farrow.step),
    .line_time_0      (bench.dut.g_lane[2].u_lane.u_farrow.line_time[0]),
    .line_time_1      (bench.dut.g_lane[2].u_lane.u_farrow.line_time[1]),
    .line_time_2      (bench.dut.g_lane[2].u_lane.u_farrow.line_time[2]),
    .line_time_3      (bench.dut.g_lane[2].u_lane.u_farrow.line_time[3]),
    .switch_now       (bench.dut.g_lane[2].u_lane.switch_now)
  );

  switch_probe #(.LANE(3)) u_probe_3 (
    .clock            (bench.dut.g_lane[3].u_lane.datapath_clock),
    .restart          (bench.dut.g_lane[3].u_lane.restart),
    .halfband_valid   (bench.dut.g_lane[3].u_lane.u_halfband.in_valid),
    .halfband_produces(bench.dut.g_lane[3].u_lane.u_halfband.in_produces),
    .halfband_path    (bench.dut.g_lane[3].u_lane.u_halfband.path),
    .farrow_valid     (bench.dut.g_lane[3].u_lane.u_farrow.in_valid),
    .farrow_time      (bench.dut.g_lane[3].u_lane.u_farrow.in_time),
    .tick             (bench.dut.g_lane[3].u_lane.u_farrow.tick),
    .lead             (bench.dut.g_lane[3].u_lane.u_farrow.lead),
    .tau              (bench.dut.g_lane[3].u_lane.u_farrow.tau),
    .step             (bench.dut.g_lane[3].u_lane.u_farrow.step),
    .line_time_0      (bench.dut.g_lane[3].u_lane.u_farrow.line_time[0]),
    .line_time_1      (bench.dut.g_lane[3].u_lane.u_farrow.line_time[1]),
    .line_time_2      (bench.dut.g_lane[3].u_lane.u_farrow.line_time[2]),
    .line_time_3      (bench.dut.g_lane[3].u_lane.u_farrow.line_time[3]),
    .switch_now       (bench.dut.g_lane[3].u_lane.switch_now)
  );

  // The bench gives its verdict before the end, so the probes' findings follow it as FAIL lines.
  final begin
    int crossed;
    u_probe_0.finish();
    u_probe_1.finish();
    u_probe_2.finish();
    u_probe_3.finish();
    crossed = u_probe_0.crossed(CP_GUARD) + u_probe_1.crossed(CP_GUARD) + u_probe_2.crossed(CP_GUARD) +
              u_probe_3.crossed(CP_GUARD);
    if (u_probe_0.seen() != 1 || u_probe_1.seen() != 1 || u_probe_2.seen() != 1 || u_probe_3.seen() != 1)
      $display("FAIL switch_pair probe: switches seen per lane %0d %0d %0d %0d, one expected", u_probe_0.seen(),
               u_probe_1.seen(), u_probe_2.seen(), u_probe_3.seen());
    if (crossed != 0)
      $display("FAIL switch_pair probe: %0d lane switches with a transient output at or past new-slot index %0d",
               crossed, CP_GUARD);
    else
      $display("PROBE no transient output at or past new-slot index %0d", CP_GUARD);
  end

endmodule
