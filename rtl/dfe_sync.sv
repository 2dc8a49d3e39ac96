// Two-stage synchronizer, with an asynchronously cleared variant for the clock mux legs.
module dfe_sync #(
  parameter int WIDTH = 1,
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic             clock,
  input  logic             clear_n,   // used by the asynchronous variant only
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (ASYNC_CLEAR) begin : g_async
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      logic first_n;
      logic second_n;

      // The kit flop has only an inverted output, so the chain carries an inverter
      // into the second stage and out of it to keep a cleared stage at logic 0.
      DFFASRHQNx1_ASAP7_75t_R u_first (
        .QN    (first_n),
        .D     (data_in[bit_index]),
        .RESETN(clear_n),
        .SETN  (1'b1),
        .CLK   (clock)
      );

      DFFASRHQNx1_ASAP7_75t_R u_second (
        .QN    (second_n),
        .D     (!first_n),
        .RESETN(clear_n),
        .SETN  (1'b1),
        .CLK   (clock)
      );

      assign data_out[bit_index] = !second_n;
    end
  end else begin : g_plain
    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    always_ff @(posedge clock) begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end

    assign data_out = second_stage;
  end

endmodule
