// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate with test enable, zero-delay model
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
