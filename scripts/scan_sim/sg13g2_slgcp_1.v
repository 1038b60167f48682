// ============================================================================
// sg13g2_slgcp_1.v : clock gate with test enable, scan model
// ============================================================================

module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK;
  input  GATE;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
