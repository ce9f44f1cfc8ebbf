// ----------------------------------------------------------------------------
// fpc_mbist_stage.sv  Memory test register stage of one macro pair
// ----------------------------------------------------------------------------
module fpc_mbist_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_enable_in,
  input  logic        op_valid_in,
  input  logic        op_write_in,
  input  logic        op_clear_in,
  input  logic [7:0]  op_address_in,
  input  logic [2:0]  op_background_in,
  input  logic        op_invert_in,
  input  logic [2:0]  op_element_in,
  output logic        bist_enable,
  output logic        op_valid,
  output logic        op_write,
  output logic        op_clear,
  output logic [7:0]  op_address,
  output logic [2:0]  op_background,
  output logic        op_invert,
  output logic [2:0]  op_element,
  output logic [31:0] op_data
);

  logic       bist_enable_q;
  logic       op_valid_q;
  logic       op_write_q;
  logic       op_clear_q;
  logic [7:0] op_address_q;
  logic [2:0] op_background_q;
  logic       op_invert_q;
  logic [2:0] op_element_q;
  logic       op_clk;

  // The enable follows the controller's with no reset of its own: the
  // controller clears it one edge after a core reset, this stage one more.
  always_ff @(posedge clk) begin
    bist_enable_q <= bist_enable_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_write_q <= 1'b0;
      op_clear_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid_in;
      op_write_q <= op_write_in;
      op_clear_q <= op_clear_in;
    end
  end

  // Operation fields
  fpc_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_valid_in),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_address_q    <= op_address_in;
    op_background_q <= op_background_in;
    op_invert_q     <= op_invert_in;
    op_element_q    <= op_element_in;
  end

  fpc_mbist_pattern u_pattern (
    .background (op_background_q),
    .invert     (op_invert_q),
    .word       (op_data)
  );

  assign bist_enable   = bist_enable_q & ~test_mode;
  assign op_valid      = op_valid_q;
  assign op_write      = op_write_q;
  assign op_clear      = op_clear_q;
  assign op_address    = op_address_q;
  assign op_background = op_background_q;
  assign op_invert     = op_invert_q;
  assign op_element    = op_element_q;

endmodule
