// Glitch-free three-leg core clock switch of pll_a, pll_b and the scan clock.
module dfe_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic clock_scan,
  input  logic select_a,
  input  logic test_mode,
  input  logic reset_n,
  output logic core_clock
);

  logic [2:0] leg_clock;
  logic [2:0] leg_wanted;
  logic [2:0] leg_enable;
  logic [2:0] leg_open;
  logic [2:0] leg_gated;
  logic       pll_a_trimmed;

  // LEG ORDER: 0 = pll_a, 1 = pll_b, 2 = scan
  assign leg_clock = {clock_scan, clock_b, clock_a};
  assign leg_wanted[0] = !test_mode & select_a;
  assign leg_wanted[1] = !test_mode & !select_a;
  assign leg_wanted[2] = test_mode;

  for (genvar leg = 0; leg < 3; leg++) begin : g_leg
    logic [1:0] others_open;
    logic       request;

    // Leg flops are cleared asynchronously because a stopped PLL cannot clock a synchronous reset.
    // The other legs are watched through their gate status, not their enables, because a gate
    // still passes the high phase that follows the edge on which its enable falls.
    dfe_sync #(
      .WIDTH      (2),
      .ASYNC_CLEAR(1'b1)
    ) u_others (
      .clock   (leg_clock[leg]),
      .clear_n (reset_n),
      .data_in ({leg_open[(leg + 2) % 3], leg_open[(leg + 1) % 3]}),
      .data_out(others_open)
    );

    assign request = leg_wanted[leg] & !others_open[0] & !others_open[1];

    dfe_sync #(
      .WIDTH      (1),
      .ASYNC_CLEAR(1'b1)
    ) u_enable (
      .clock   (leg_clock[leg]),
      .clear_n (reset_n),
      .data_in (request),
      .data_out(leg_enable[leg])
    );

    // The test pin stays low so that scan shift never opens a second leg.
    dfe_clock_gate u_gate (
      .clock      (leg_clock[leg]),
      .enable     (leg_enable[leg]),
      .test_enable(1'b0),
      .gated_clock(leg_gated[leg])
    );

    dfe_gate_status u_status (
      .clock    (leg_clock[leg]),
      .clear_n  (reset_n),
      .enable   (leg_enable[leg]),
      .gate_open(leg_open[leg])
    );
  end

  // PLL A TRIM
  // The merge gate and the core tree stretch each high phase, so the pll_a leg takes
  // a cell that shortens it by about as much. Only pll_a needs it, since the other
  // legs' phases are far longer than half a pll_a period.
  dfe_duty_trim u_trim (
    .clock    (leg_gated[0]),
    .clock_out(pll_a_trimmed)
  );

  // MERGE
  dfe_clock_or u_merge (
    .clock_a  (pll_a_trimmed),
    .clock_b  (leg_gated[1]),
    .clock_c  (leg_gated[2]),
    .clock_out(core_clock)
  );

endmodule
