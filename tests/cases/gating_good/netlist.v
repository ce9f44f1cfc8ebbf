// ----------------------------------------------------------------------------
// netlist.v  Gated load register and free-running counter
// ----------------------------------------------------------------------------
module gate_wrapper(clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input test_enable;
  output gated_clk;
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );
endmodule

module top(clk, rst_n, scan_en, load, data, value, count);
  input clk;
  input rst_n;
  input scan_en;
  input load;
  input data;
  output value;
  output [1:0] count;
  wire gated_clk;
  wire buffered_clk;
  wire _0_;
  wire _1_;
  gate_wrapper u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );
  sg13g2_buf_4 _2_ (
    .A(gated_clk),
    .X(buffered_clk)
  );
  sg13g2_dfrbpq_1 \value_q$_DFF_PN0_  (
    .CLK(buffered_clk),
    .D(data),
    .Q(value),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _3_ (
    .A(count[0]),
    .Y(_0_)
  );
  sg13g2_xor2_1 _4_ (
    .A(count[0]),
    .B(count[1]),
    .X(_1_)
  );
  sg13g2_dfrbpq_1 \count_q[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(_0_),
    .Q(count[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \count_q[1]$_DFF_PN0_  (
    .CLK(clk),
    .D(_1_),
    .Q(count[1]),
    .RESET_B(rst_n)
  );
endmodule
