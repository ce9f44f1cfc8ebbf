// ----------------------------------------------------------------------------
// fpc_lane.sv  Complex multiply lane
// ----------------------------------------------------------------------------
module fpc_lane (
  input  logic        clk,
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

  // ==========================================================================
  // Products
  // ==========================================================================
  always_ff @(posedge clk) begin
    product_ii <= multiply(ipt_i, sts_i);
    product_qq <= multiply(ipt_q, sts_q);
    product_qi <= multiply(ipt_q, sts_i);
    product_iq <= multiply(ipt_i, sts_q);
  end

  // ==========================================================================
  // Conjugate sums
  // ==========================================================================
  always_ff @(posedge clk) begin
    sum_re <= 17'(product_ii) + 17'(product_qq);
    sum_im <= 17'(product_qi) - 17'(product_iq);
  end

  assign re = sum_re;
  assign im = sum_im;

endmodule
