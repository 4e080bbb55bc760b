// Clock gate cell model for simulation

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  logic enable_latched;

  // Latch the enable while the clock is low
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
