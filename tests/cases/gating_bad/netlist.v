// ----------------------------------------------------------------------------
// netlist.v  Load register held by a recirculating mux
// ----------------------------------------------------------------------------
module top(clk, rst_n, scan_en, load, data, value, count);
  input clk;
  input rst_n;
  input scan_en;
  input load;
  input data;
  output value;
  output [1:0] count;
  wire _0_;
  wire _1_;
  wire _5_;
  sg13g2_mux2_1 _2_ (
    .A0(value),
    .A1(data),
    .S(load),
    .X(_5_)
  );
  sg13g2_dfrbpq_1 \value_q$_DFF_PN0_  (
    .CLK(clk),
    .D(_5_),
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
