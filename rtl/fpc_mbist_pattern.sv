// ----------------------------------------------------------------------------
// fpc_mbist_pattern.sv  March data background word
// ----------------------------------------------------------------------------
module fpc_mbist_pattern (
  input  logic [2:0]  background,
  input  logic        invert,
  output logic [31:0] word
);

  logic [31:0] background_word;

  always_comb begin
    case (background)
      3'd0:    background_word = 32'h0000_0000;
      3'd1:    background_word = 32'h5555_5555;
      3'd2:    background_word = 32'h3333_3333;
      3'd3:    background_word = 32'h0F0F_0F0F;
      3'd4:    background_word = 32'h00FF_00FF;
      default: background_word = 32'h0000_FFFF;
    endcase
  end

  assign word = background_word ^ {32{invert}};

endmodule
