// ----------------------------------------------------------------------------
// tb_multiplier.sv  Exhaustive check of each lane multiplier
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_multiplier;

  localparam int PAIRS = 65536;

  logic        clk;
  logic [7:0]  operand [4];
  logic [16:0] re;
  logic [16:0] im;
  logic [33:0] expected [4 * PAIRS];
  logic [31:0] driven   [4 * PAIRS];
  int          errors;
  int          checks;

  fpc_lane u_lane (
    .clk   (clk),
    .ipt_i (operand[0]),
    .ipt_q (operand[1]),
    .sts_i (operand[2]),
    .sts_q (operand[3]),
    .re    (re),
    .im    (im)
  );

  initial begin
    clk = 1'b0;
    forever #2 clk = !clk;
  end

  // Each multiplier alone: ii and qq reach re, qi and iq reach im
  initial begin
    int n;
    errors = 0;
    checks = 0;
    n      = 0;
    for (int position = 0; position < 4; position++) begin
      for (int a = -128; a < 128; a++) begin
        for (int b = -128; b < 128; b++) begin
          case (position)
            0: begin
              driven[n]   = {8'd0, 8'(b), 8'd0, 8'(a)};
              expected[n] = {17'd0, 17'(a * b)};
            end
            1: begin
              driven[n]   = {8'(b), 8'd0, 8'(a), 8'd0};
              expected[n] = {17'd0, 17'(a * b)};
            end
            2: begin
              driven[n]   = {8'd0, 8'(b), 8'(a), 8'd0};
              expected[n] = {17'(a * b), 17'd0};
            end
            default: begin
              driven[n]   = {8'(b), 8'd0, 8'd0, 8'(a)};
              expected[n] = {17'(-(a * b)), 17'd0};
            end
          endcase
          n++;
        end
      end
    end

    for (int cycle = 0; cycle < 4 * PAIRS + 2; cycle++) begin
      @(posedge clk);
      if (cycle < 4 * PAIRS) begin
        {operand[3], operand[2], operand[1], operand[0]} <= driven[cycle];
      end
      @(negedge clk);
      if (cycle >= 2) begin
        checks++;
        if ({im, re} !== expected[cycle - 2]) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL operands %h: re %h im %h, expected %h", driven[cycle - 2], re, im, expected[cycle - 2]);
          end
        end
      end
    end

    if (errors == 0 && checks == 4 * PAIRS) begin
      $display("PASS multiplier %0d operand pairs on each of 4 multipliers", PAIRS);
    end else begin
      $display("FAIL multiplier %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
