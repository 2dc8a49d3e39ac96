// Behavioural model of the kit's integrated clock gate, for four-state netlist runs.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enabled;

  assign GCLK = CLK & enabled;

  // The latch is open while CLK is low. An unknown CLK keeps the latch only where the
  // new enable equals the held one. The body runs once at time zero before its first wait.
  always begin
    if (CLK === 1'b0)
      enabled = ENA | SE;
    else if (CLK !== 1'b1 && enabled !== (ENA | SE))
      enabled = 1'bx;
    @(CLK or ENA or SE);
  end

endmodule
