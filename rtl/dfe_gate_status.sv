// Falling-edge copy of a clock gate's enable, high while the gate passes pulses.
module dfe_gate_status (
  input  logic clock,
  input  logic clear_n,
  input  logic enable,
  output logic gate_open
);

  logic clock_n;
  logic open_n;

  INVx1_ASAP7_75t_R u_clock_invert (
    .Y(clock_n),
    .A(clock)
  );

  // The gate's latch takes its enable on the same falling edge, so this flop
  // holds exactly what the latch holds.
  DFFASRHQNx1_ASAP7_75t_R u_status (
    .QN    (open_n),
    .D     (enable),
    .RESETN(clear_n),
    .SETN  (1'b1),
    .CLK   (clock_n)
  );

  assign gate_open = !open_n;

endmodule
