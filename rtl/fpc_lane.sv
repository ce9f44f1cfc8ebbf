// ----------------------------------------------------------------------------
// fpc_lane.sv  Complex multiply lane
// ----------------------------------------------------------------------------
module fpc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic [7:0]  ipt_i,
  input  logic [7:0]  ipt_q,
  input  logic [7:0]  sts_i,
  input  logic [7:0]  sts_q,
  output logic [16:0] re,
  output logic [16:0] im
);

  function automatic logic [15:0] multiply(input logic [7:0] left, input logic [7:0] right);
    multiply = 16'($signed(left) * $signed(right));
  endfunction

  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic               product_enable;
  logic               product_valid_q;
  logic               product_clk;
  logic               sum_clk;

  // ==========================================================================
  // Products
  // ==========================================================================
  // operand_valid follows the operand load by one cycle, so each stage is
  // clocked exactly when its inputs may have changed. The reset term covers
  // a load whose flag the reset cleared. The sum flag has no reset, so that
  // it repeats the product enable one cycle later across a reset as well.
  assign product_enable = operand_valid | ~rst_n;

  fpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ii <= multiply(ipt_i, sts_i);
    product_qq <= multiply(ipt_q, sts_q);
    product_qi <= multiply(ipt_q, sts_i);
    product_iq <= multiply(ipt_i, sts_q);
  end

  // ==========================================================================
  // Conjugate sums
  // ==========================================================================
  always_ff @(posedge clk) begin
    product_valid_q <= product_enable;
  end

  fpc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= 17'(product_ii) + 17'(product_qq);
    sum_im <= 17'(product_qi) - 17'(product_iq);
  end

  assign re = sum_re;
  assign im = sum_im;

endmodule
