`timescale 1ns/1ps

// PLL A stopped and restarted beside the bench's mode_switch run on the netlist.
module pll_a_stop;

  localparam real STOP_NS = 4000.0;         // PLL A held low this long in mode N
  localparam real AFTER_NS = 500.0;         // the pll_b period is also checked this long after the restart
  localparam real GAP_NS = 20.0;            // longer than any pause of a switch (7.1 ns)
  localparam real PLL_B_NS = 1.356;

  string   stop_mode;
  logic    [31:0] status;
  bit      status_w_seen = 1'b0;
  bit      ack_before = 1'b0;
  bit      verdict_given = 1'b0;
  int      errors = 0;

  realtime stop_request_time = -1.0;
  realtime stop_time = -1.0;
  realtime restart_time = -1.0;
  realtime last_pll_a_fall = -1.0;
  logic    [31:0] stop_status;
  bit      w_request_while_stopped = 1'b0;
  bit      w_status_after_restart = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: pll_a_stop: %s", $realtime, message);
  endfunction

  always @(negedge marshfield_dfe_tb.clk_pll_a)
    last_pll_a_fall = $realtime;

  // STATUS AS SOFTWARE READS IT
  // The bench's host takes cfg_rdata on the falling cfg_clk edge where it first sees cfg_ack.
  event status_read;

  always @(negedge marshfield_dfe_tb.clk_cfg) begin
    if (marshfield_dfe_tb.cfg_ack === 1'b1 && !ack_before && marshfield_dfe_tb.cfg_write === 1'b0 &&
        marshfield_dfe_tb.cfg_addr === 16'h0008) begin
      status = marshfield_dfe_tb.cfg_rdata;
      if (status[1:0] === 2'b01) begin
        status_w_seen = 1'b1;
        if (restart_time >= 0.0)
          w_status_after_restart = 1'b1;
      end
      -> status_read;
    end
    ack_before = marshfield_dfe_tb.cfg_ack === 1'b1;
  end

  // A request for W while PLL A is stopped would stop core_clk (Specification), so the run
  // itself must restart PLL A before the bench asks for W.
  always @(posedge marshfield_dfe_tb.cfg_req)
    if (marshfield_dfe_tb.cfg_write === 1'b1 && marshfield_dfe_tb.cfg_addr === 16'h0004 &&
        marshfield_dfe_tb.cfg_wdata[0] === 1'b1 && stop_time >= 0.0 && restart_time < 0.0)
      w_request_while_stopped = 1'b1;

  // CORE CLOCK
  // Any pause longer than GAP_NS while rst_core_n is high and test_mode low is a stop. The
  // periods are measured from the stop to AFTER_NS past the restart.
  realtime last_core_change = -1.0;
  realtime last_core_rise = -1.0;
  realtime stopped_shortest = 1.0e9;
  realtime stopped_longest = 0.0;
  longint  stopped_rises = 0;

  always @(marshfield_dfe_tb.clk_core_out)
    last_core_change = $realtime;

  always @(posedge marshfield_dfe_tb.clk_core_out) begin
    if (stop_time >= 0.0 && (restart_time < 0.0 || $realtime <= restart_time + AFTER_NS)) begin
      if (last_core_rise >= stop_time) begin
        if ($realtime - last_core_rise < stopped_shortest)
          stopped_shortest = $realtime - last_core_rise;
        if ($realtime - last_core_rise > stopped_longest)
          stopped_longest = $realtime - last_core_rise;
      end
      stopped_rises++;
    end
    last_core_rise = $realtime;
  end

  initial begin
    realtime released;
    wait (marshfield_dfe_tb.rst_core_n === 1'b1);
    released = $realtime;
    forever begin
      #1;
      if (marshfield_dfe_tb.rst_core_n !== 1'b1 || marshfield_dfe_tb.test_mode !== 1'b0)
        released = $realtime;
      else if ($realtime - released > GAP_NS && $realtime - last_core_change > GAP_NS && !verdict_given) begin
        verdict_given = 1'b1;
        $display("FAIL pll_a_stop: core_clk stopped, no edge from %0.3f to %0.3f ns; PLL A %s%s", last_core_change,
                 $realtime,
                 stop_time < 0.0 ? "running" :
                 $sformatf("stopped low at %0.3f ns after STATUS read 0x%08h (mode %s)", stop_time, stop_status,
                           stop_status[0] ? "W" : "N"),
                 restart_time >= 0.0 ? $sformatf(", running again from %0.3f ns", restart_time) : "");
        $finish;
      end
    end
  end

  // STOP AND RESTART
  initial begin
    // n: PLL A stops after a STATUS read that shows mode N and runs again before the request
    // for W. w: it stops in mode W against the rule, and core_clk must be seen to stop.
    if (!$value$plusargs("pll_a_stop=%s", stop_mode))
      stop_mode = "n";
    if (stop_mode != "n" && stop_mode != "w") begin
      $display("FAIL pll_a_stop: +pll_a_stop=%s is neither n nor w", stop_mode);
      verdict_given = 1'b1;
      $finish;
    end
    forever begin
      @(status_read);
      if (stop_mode == "w" && status[1:0] === 2'b01)
        break;
      if (stop_mode == "n" && status_w_seen && status[1:0] === 2'b00)
        break;
    end
    stop_status = status;
    stop_request_time = $realtime;
    marshfield_dfe_tb.pll_a_run = 1'b0;
    #(0.001 * marshfield_dfe_tb.pll_a_ps);
    stop_time = last_pll_a_fall;
    $display("pll_a_stop: STATUS read 0x%08h at %0.3f ns, PLL A stopped low from %0.3f ns", stop_status,
             stop_request_time, stop_time);
    if (stop_mode == "n") begin
      #(STOP_NS);
      marshfield_dfe_tb.pll_a_run = 1'b1;
      @(posedge marshfield_dfe_tb.clk_pll_a);
      restart_time = $realtime;
      $display("pll_a_stop: PLL A running again from %0.3f ns", restart_time);
    end
  end

  // VERDICT
  // At the end of the bench's run, after core_clock_monitor has judged every phase.
  final begin
    int    switches;
    string figures;
    if (!verdict_given) begin
      switches = marshfield_dfe_tb.clock_switch_time.size();
      if (stop_time < 0.0)
        fail("PLL A was never stopped");
      if (stop_mode == "n") begin
        if (restart_time < 0.0)
          fail("PLL A was not started again");
        if (w_request_while_stopped)
          fail("the bench requested mode W while PLL A was stopped");
        if (stopped_rises < 2)
          fail($sformatf("core_clk rose %0d times while PLL A was stopped", stopped_rises));
        else if (stopped_shortest < PLL_B_NS - 0.0015 || stopped_longest > PLL_B_NS + 0.0015)
          fail($sformatf("core_clk periods from %0.3f to %0.3f ns while PLL A was stopped, pll_b's %0.3f ns expected",
                         stopped_shortest, stopped_longest, PLL_B_NS));
        if (switches < 3)
          fail($sformatf("%0d core_clk switches seen, the switch back to W among 3 expected", switches));
        else if (marshfield_dfe_tb.clock_switch_to[switches - 1] != 1 ||
                 marshfield_dfe_tb.clock_switch_time[switches - 1] < restart_time)
          fail($sformatf("the last core_clk switch, at %0.3f ns, is not to pll_a after the restart at %0.3f ns",
                         marshfield_dfe_tb.clock_switch_time[switches - 1], restart_time));
        if (!w_status_after_restart)
          fail("no STATUS read showed mode W after the restart");
      end
      figures = stop_mode == "n" ?
                $sformatf("PLL A stopped low in mode N from %0.3f to %0.3f ns after STATUS read 0x%08h, %0d core_clk periods of %0.3f to %0.3f ns from the stop to %0.0f ns after the restart, no pause over %0.0f ns, then the switch to pll_a at %0.3f ns",
                          stop_time, restart_time, stop_status, stopped_rises - 1, stopped_shortest, stopped_longest,
                          AFTER_NS, GAP_NS,
                          switches > 0 ? marshfield_dfe_tb.clock_switch_time[switches - 1] : -1.0) :
                $sformatf("PLL A stopped low in mode W from %0.3f ns after STATUS read 0x%08h, and core_clk kept running",
                          stop_time, stop_status);
      if (errors == 0)
        $display("PASS pll_a_stop: %s", figures);
      else
        $display("FAIL pll_a_stop: %0d errors; %s", errors, figures);
    end
  end

endmodule
