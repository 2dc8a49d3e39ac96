// Top-level testbench with a probe on each lane, for the numerology switch pairs and the Farrow time check on the RTL.
module switch_pair_tb;
  import dfe_model_pkg::*;

  localparam int CP_GUARD = 16;
  localparam int LANES = 4;

  marshfield_dfe_tb bench ();

  // +switches=N numerology switches expected in each lane (1 unless given), +backlog=N words in the
  // ingress FIFO at which the held fft_ready of a lane is raised again, +backlog_least=N words that the
  // FIFO must still hold at the slot-ending decision (8 unless given, against 1 to 3 without a backlog).
  // +slot_offset=N lengthens the slot that the probes expect, so that a switch falls off its end.
  int switches_expected = 1;
  int backlog_fill = 0;
  int backlog_least = 8;
  int slot_offset = 0;

  initial begin
    void'($value$plusargs("slot_offset=%d", slot_offset));
    void'($value$plusargs("switches=%d", switches_expected));
    void'($value$plusargs("backlog=%d", backlog_fill));
    void'($value$plusargs("backlog_least=%d", backlog_least));
  end

  // LANE PROBES
  for (genvar s = 0; s < LANES; s++) begin : g_probe
    logic [6:0] fifo_fill;
    int         fifo_peak = 0;
    int         queue_peak = 0;
    int         queue_overflows = 0;

    assign fifo_fill = bench.dut.g_lane[s].u_lane.u_fifo.write_binary - bench.dut.g_lane[s].u_lane.u_fifo.read_binary;

    switch_probe #(.LANE(s)) u_probe (
      .clock            (bench.dut.g_lane[s].u_lane.datapath_clock),
      .restart          (bench.dut.g_lane[s].u_lane.restart),
      .halfband_valid   (bench.dut.g_lane[s].u_lane.u_halfband.in_valid),
      .halfband_produces(bench.dut.g_lane[s].u_lane.u_halfband.in_produces),
      .halfband_path    (bench.dut.g_lane[s].u_lane.u_halfband.path),
      .farrow_valid     (bench.dut.g_lane[s].u_lane.u_farrow.enter),
      .farrow_time      ({8'd0, bench.dut.g_lane[s].u_lane.u_farrow.head_time}),
      .tick             (bench.dut.g_lane[s].u_lane.u_farrow.tick),
      .lead             (bench.dut.g_lane[s].u_lane.u_farrow.lead),
      .tau              (bench.dut.g_lane[s].u_lane.u_farrow.tau),
      .step             (bench.dut.g_lane[s].u_lane.u_farrow.step),
      .line_time_0      (bench.dut.g_lane[s].u_lane.u_farrow.line_time[0]),
      .line_time_1      (bench.dut.g_lane[s].u_lane.u_farrow.line_time[1]),
      .line_time_2      (bench.dut.g_lane[s].u_lane.u_farrow.line_time[2]),
      .line_time_3      (bench.dut.g_lane[s].u_lane.u_farrow.line_time[3]),
      .switch_now       (bench.dut.g_lane[s].u_lane.switch_now),
      .tau_load         (bench.dut.g_lane[s].u_lane.u_farrow.tau_load),
      .tau_value        (bench.dut.g_lane[s].u_lane.u_farrow.tau_value),
      .mu               (bench.dut.g_lane[s].u_lane.u_farrow.mu_first),
      .fifo_fill        (fifo_fill),
      .entry_step       (bench.entry_shadow[bench.control_numerology].step),
      .entry_slot       (dfe_slot_length(bench.entry_shadow[bench.control_numerology]) + slot_offset)
    );

    // FARROW INPUT QUEUE
    // Its count wraps, so a push onto a full queue would lose a sample without a trace.
    always @(negedge bench.dut.g_lane[s].u_lane.datapath_clock) begin
      if (int'(bench.dut.g_lane[s].u_lane.u_farrow.queue_count) > queue_peak)
        queue_peak = int'(bench.dut.g_lane[s].u_lane.u_farrow.queue_count);
      if (bench.dut.g_lane[s].u_lane.u_farrow.push && !bench.dut.g_lane[s].u_lane.u_farrow.pop &&
          int'(bench.dut.g_lane[s].u_lane.u_farrow.queue_count) == bench.dut.g_lane[s].u_lane.u_farrow.DEPTH)
        queue_overflows++;
    end

    // FIFO BACKLOG
    // The bench holds fft_ready low near a slot end, and each lane gets it back once its FIFO is
    // this full, before the first word would be dropped.
    always @(posedge bench.clk_dfr) begin
      if (!bench.dut.g_lane[s].u_lane.restart && int'(fifo_fill) > fifo_peak)
        fifo_peak = int'(fifo_fill);
      if (backlog_fill > 0 && bench.ready_held[s] && int'(fifo_fill) >= backlog_fill) begin
        bench.ready_held[s] = 1'b0;
        $display("PROBE lane %0d: fft_ready raised with %0d words in the ingress FIFO at %0.3f ns", s, fifo_fill,
                 $realtime);
      end
    end
  end

  // The bench gives its verdict before the end, so the probes' findings follow it as FAIL lines.
  final begin
    int     crossed;
    int     seen [LANES];
    longint checked;
    longint misses;
    longint unchecked;
    longint unsteady;
    int     misplaced;
    real    worst;
    bit     short_backlog;
    g_probe[0].u_probe.finish();
    g_probe[1].u_probe.finish();
    g_probe[2].u_probe.finish();
    g_probe[3].u_probe.finish();
    crossed = g_probe[0].u_probe.crossed(CP_GUARD) + g_probe[1].u_probe.crossed(CP_GUARD) +
              g_probe[2].u_probe.crossed(CP_GUARD) + g_probe[3].u_probe.crossed(CP_GUARD);
    seen[0] = g_probe[0].u_probe.seen();
    seen[1] = g_probe[1].u_probe.seen();
    seen[2] = g_probe[2].u_probe.seen();
    seen[3] = g_probe[3].u_probe.seen();
    if (seen[0] != switches_expected || seen[1] != switches_expected || seen[2] != switches_expected ||
        seen[3] != switches_expected)
      $display("FAIL switch_pair probe: switches seen per lane %0d %0d %0d %0d, %0d expected", seen[0], seen[1], seen[2],
               seen[3], switches_expected);
    if (crossed != 0)
      $display("FAIL switch_pair probe: %0d lane switches with a transient output at or past new-slot index %0d",
               crossed, CP_GUARD);
    else
      $display("PROBE no transient output at or past new-slot index %0d", CP_GUARD);

    // Backlog at the slot-ending decision
    if (backlog_fill > 0) begin
      $display("PROBE ingress FIFO peak per lane %0d %0d %0d %0d words of 64", g_probe[0].fifo_peak, g_probe[1].fifo_peak,
               g_probe[2].fifo_peak, g_probe[3].fifo_peak);
      short_backlog = 1'b0;
      if (g_probe[0].u_probe.backlogged(backlog_least) == 0 || g_probe[1].u_probe.backlogged(backlog_least) == 0 ||
          g_probe[2].u_probe.backlogged(backlog_least) == 0 || g_probe[3].u_probe.backlogged(backlog_least) == 0)
        short_backlog = 1'b1;
      if (short_backlog)
        $display("FAIL switch_pair backlog: a lane did not read every other cycle with %0d or more words in its FIFO at the slot-ending decision",
                 backlog_least);
      else
        $display("PROBE every lane read every other cycle with %0d or more words in its FIFO at the slot-ending decision",
                 backlog_least);
    end

    // Farrow input queue
    $display("PROBE Farrow input queue peak per lane %0d %0d %0d %0d samples of %0d", g_probe[0].queue_peak,
             g_probe[1].queue_peak, g_probe[2].queue_peak, g_probe[3].queue_peak,
             bench.dut.g_lane[0].u_lane.u_farrow.DEPTH);
    if (g_probe[0].queue_overflows + g_probe[1].queue_overflows + g_probe[2].queue_overflows +
        g_probe[3].queue_overflows != 0)
      $display("FAIL farrow_queue: samples pushed onto a full input queue per lane %0d %0d %0d %0d",
               g_probe[0].queue_overflows, g_probe[1].queue_overflows, g_probe[2].queue_overflows,
               g_probe[3].queue_overflows);

    // Output times
    g_probe[0].u_probe.time_report();
    g_probe[1].u_probe.time_report();
    g_probe[2].u_probe.time_report();
    g_probe[3].u_probe.time_report();
    checked = g_probe[0].u_probe.checked + g_probe[1].u_probe.checked + g_probe[2].u_probe.checked +
              g_probe[3].u_probe.checked;
    misses = g_probe[0].u_probe.misses + g_probe[1].u_probe.misses + g_probe[2].u_probe.misses +
             g_probe[3].u_probe.misses;
    unchecked = g_probe[0].u_probe.unchecked + g_probe[1].u_probe.unchecked + g_probe[2].u_probe.unchecked +
                g_probe[3].u_probe.unchecked;
    unsteady = g_probe[0].u_probe.unsteady + g_probe[1].u_probe.unsteady + g_probe[2].u_probe.unsteady +
               g_probe[3].u_probe.unsteady;
    misplaced = g_probe[0].u_probe.misplaced_switches + g_probe[1].u_probe.misplaced_switches +
                g_probe[2].u_probe.misplaced_switches + g_probe[3].u_probe.misplaced_switches;
    worst = g_probe[0].u_probe.worst;
    if (g_probe[1].u_probe.worst > worst)
      worst = g_probe[1].u_probe.worst;
    if (g_probe[2].u_probe.worst > worst)
      worst = g_probe[2].u_probe.worst;
    if (g_probe[3].u_probe.worst > worst)
      worst = g_probe[3].u_probe.worst;
    $display("FIGURE farrow_time_outputs %0d", checked);
    $display("FIGURE farrow_time_misses %0d", misses);
    $display("FIGURE farrow_time_error %0.5f", worst);
    $display("FIGURE farrow_time_limit_share %0.4f", 64.0 * worst);
    $display("FIGURE farrow_time_mu_moved %0d", unsteady);
    if (checked == 0 || misses != 0 || unchecked != 0 || misplaced != 0 || unsteady != 0)
      $display("FAIL farrow_time: %0d of %0d outputs off by more than 1/64 sample, worst %0.5f output samples (%0.2f of the limit), %0d outputs unchecked, %0d switches off a slot end, %0d with mu moved between I and Q",
               misses, checked, worst, 64.0 * worst, unchecked, misplaced, unsteady);
    else
      $display("PROBE farrow time: %0d outputs within 1/64 sample, worst %0.5f output samples (%0.2f of the limit)",
               checked, worst, 64.0 * worst);
  end

endmodule
