// Reset synchronizer with asynchronous assertion, synchronous release and a test-mode release.
module dfe_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic released;

  dfe_sync #(
    .WIDTH      (1),
    .ASYNC_CLEAR(1'b1)
  ) u_sync (
    .clock   (clock),
    .clear_n (reset_n),
    .data_in (1'b1),
    .data_out(released)
  );

  assign reset = !(released | test_mode);

endmodule
