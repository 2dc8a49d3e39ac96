// Static test clock select that puts the scan clock on a tree in test mode.
module dfe_test_clock_mux (
  input  logic clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock_out
);

  logic functional_select;

  // The kit has no mux cell; an AND-OR cell with a static select serves.
  assign functional_select = !test_mode;

  AO22x1_ASAP7_75t_R u_select (
    .Y (clock_out),
    .A1(clock),
    .A2(functional_select),
    .B1(scan_clock),
    .B2(test_mode)
  );

endmodule
