module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latch;

  // The latch is transparent while CLK is low, so the enable holds through the high phase
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
