// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : simulation model of the kit's clock gate
// ----------------------------------------------------------------------------

// Liberty describes this cell only as a clock-gating cell, so read_liberty writes no model of it.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  // Enable latch, open while the clock is low
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
