// Clock gates with their enable latch left out, so a falling enable cuts a high phase short.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);

endmodule

// The router resizes the mux's gates, so every size it may pick is replaced too.
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);

endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);

endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);

endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);

endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);

endmodule
