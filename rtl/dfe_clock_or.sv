// Merge gate of the three clock mux legs, an inverting NOR3 and an inverter.
module dfe_clock_or (
  input  logic clock_a,
  input  logic clock_b,
  input  logic clock_c,
  output logic clock_out
);

  logic merged_n;

  // A single OR3 stretches the high phase by its slow fall. The NOR3 and the inverter
  // stretch opposite phases and nearly cancel. Flavor and size are set in the layout.
  NOR3x2_ASAP7_75t_R u_merge_nor (
    .Y(merged_n),
    .A(clock_a),
    .B(clock_b),
    .C(clock_c)
  );

  INVx6_ASAP7_75t_R u_merge (
    .Y(clock_out),
    .A(merged_n)
  );

endmodule
