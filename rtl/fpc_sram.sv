// ----------------------------------------------------------------------------
// fpc_sram.sv  256x32 single-port SRAM with read register
// ----------------------------------------------------------------------------
module fpc_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        write_enable;
  logic        read_enable;
  logic [31:0] macro_read_data;
  logic        read_pending_q;
  logic        read_clk;
  logic [31:0] read_data_q;

  assign write_enable = enable & write;
  assign read_enable  = enable & ~write;

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read register at the macro pins
  // The pending flag has no reset because the wrapper has no reset port. It
  // is defined one edge after the first defined enable, and bank control
  // holds enable low during the core reset.
  always_ff @(posedge clk) begin
    read_pending_q <= read_enable;
  end

  fpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

endmodule
