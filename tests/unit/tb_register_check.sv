// ----------------------------------------------------------------------------
// tb_register_check.sv  Gated register against its ungated behaviour
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_register_check #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input  logic             clk,
  input  logic             armed,
  input  logic [WIDTH-1:0] next_value,
  input  logic [WIDTH-1:0] value,
  output int               mismatches
);

  // An ungated register holds after each edge the value that its input had
  // before that edge, so a gated one must hold the same in every cycle.
  logic [WIDTH-1:0] expected;
  logic             expected_armed;

  initial begin
    mismatches     = 0;
    expected_armed = 1'b0;
  end

  always @(posedge clk) begin
    expected       <= next_value;
    expected_armed <= armed;
  end

  always @(negedge clk) begin
    if (expected_armed && armed && value !== expected) begin
      mismatches++;
      if (mismatches <= 3) begin
        $display("FAIL %s holds %h where the ungated register holds %h", NAME, value, expected);
      end
    end
  end

endmodule
