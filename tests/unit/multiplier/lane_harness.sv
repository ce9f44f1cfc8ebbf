// ----------------------------------------------------------------------------
// lane_harness.sv  Operand register in front of one lane
// ----------------------------------------------------------------------------
module lane_harness (
  input  logic        clk,
  input  logic [7:0]  ipt_i,
  input  logic [7:0]  ipt_q,
  input  logic [7:0]  sts_i,
  input  logic [7:0]  sts_q,
  output logic [16:0] re,
  output logic [16:0] im
);

  logic [7:0] operand_ipt_i;
  logic [7:0] operand_ipt_q;
  logic [7:0] operand_sts_i;
  logic [7:0] operand_sts_q;

  always_ff @(posedge clk) begin
    operand_ipt_i <= ipt_i;
    operand_ipt_q <= ipt_q;
    operand_sts_i <= sts_i;
    operand_sts_q <= sts_q;
  end

  fpc_lane u_lane (
    .clk   (clk),
    .ipt_i (operand_ipt_i),
    .ipt_q (operand_ipt_q),
    .sts_i (operand_sts_i),
    .sts_q (operand_sts_q),
    .re    (re),
    .im    (im)
  );

endmodule
