// Behavioural model of the kit's flop with asynchronous set and reset, for four-state netlist runs.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;

  reg state_n;
  reg last_clock;

  assign QN = state_n;

  // The body runs once at time zero before its first wait, so a reset that is low from the
  // start clears the flop with no clock edge. Set wins over reset, as in the kit's Liberty.
  always begin
    if (SETN === 1'b0)
      state_n <= 1'b0;
    else if (RESETN === 1'b0)
      state_n <= (SETN === 1'b1) ? 1'b1 : 1'bx;
    else if (SETN !== 1'b1 && RESETN !== 1'b1)
      state_n <= 1'bx;
    else if (SETN !== 1'b1)
      state_n <= (state_n === 1'b0) ? 1'b0 : 1'bx;
    else if (RESETN !== 1'b1)
      state_n <= (state_n === 1'b1) ? 1'b1 : 1'bx;
    else if (last_clock === 1'b0 && CLK === 1'b1)
      state_n <= !D;
    else if ((last_clock === 1'b0 && CLK !== 1'b0) || (last_clock !== 1'b0 && last_clock !== 1'b1 && CLK === 1'b1))
      state_n <= (state_n === !D) ? state_n : 1'bx;
    last_clock = CLK;
    @(CLK or RESETN or SETN);
  end

endmodule
