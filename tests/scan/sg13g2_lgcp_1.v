// ----------------------------------------------------------------------------
// sg13g2_lgcp_1.v  Clock gate, zero-delay model
// ----------------------------------------------------------------------------
module sg13g2_lgcp_1 (
  input  wire GATE,
  input  wire CLK,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
