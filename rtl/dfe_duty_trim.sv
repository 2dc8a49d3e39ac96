// Duty-cycle trim of one clock, an AND3 whose output rises later than it falls.
module dfe_duty_trim (
  input  logic clock,
  output logic clock_out
);

  AND3x1_ASAP7_75t_R u_trim (
    .Y(clock_out),
    .A(1'b1),
    .B(1'b1),
    .C(clock)
  );

endmodule
