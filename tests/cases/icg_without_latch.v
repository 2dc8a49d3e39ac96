// Clock gate with its enable latch left out, so a falling enable cuts a high phase short.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);

endmodule
