// Merge gate of the three clock mux legs.
module dfe_clock_or (
  input  logic clock_a,
  input  logic clock_b,
  input  logic clock_c,
  output logic clock_out
);

  OR3x1_ASAP7_75t_R u_merge (
    .Y(clock_out),
    .A(clock_a),
    .B(clock_b),
    .C(clock_c)
  );

endmodule
