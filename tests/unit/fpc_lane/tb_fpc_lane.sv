// ----------------------------------------------------------------------------
// tb_fpc_lane.sv  Lane unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fpc_lane;

  localparam int MAX_ROWS = 65536;

  logic        clk;
  logic [7:0]  ipt_i;
  logic [7:0]  ipt_q;
  logic [7:0]  sts_i;
  logic [7:0]  sts_q;
  logic [16:0] re;
  logic [16:0] im;

  logic [65:0] rows [MAX_ROWS];
  logic [31:0] row_count [1];
  int          errors;
  int          checks;

  fpc_lane u_lane (
    .clk   (clk),
    .ipt_i (ipt_i),
    .ipt_q (ipt_q),
    .sts_i (sts_i),
    .sts_q (sts_q),
    .re    (re),
    .im    (im)
  );

  initial begin
    clk = 1'b0;
    forever #2 clk = !clk;
  end

  // Vector n is driven after rising edge n and checked after rising edge n + 2
  logic [31:0] operands [MAX_ROWS + 65536];
  logic [33:0] expected [MAX_ROWS + 65536];
  int          total;
  int          cycle;

  initial begin
    string directory;
    errors = 0;
    checks = 0;
    total  = 0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({directory, "/lane_count.hex"}, row_count);
    $readmemh({directory, "/lane.hex"}, rows, 0, row_count[0] - 1);

    // Model products
    for (int n = 0; n < int'(row_count[0]); n++) begin
      operands[total] = rows[n][31:0];
      expected[total] = rows[n][65:32];
      total++;
    end

    // Every operand pair on all four multipliers
    for (int a = -128; a < 128; a++) begin
      for (int b = -128; b < 128; b++) begin
        operands[total] = {8'(b), 8'(b), 8'(a), 8'(a)};
        expected[total] = {17'(0), 17'(2 * a * b)};
        total++;
      end
    end

    for (cycle = 0; cycle < total + 2; cycle++) begin
      @(posedge clk);
      if (cycle < total) begin
        {sts_q, sts_i, ipt_q, ipt_i} <= operands[cycle];
      end
      @(negedge clk);
      if (cycle >= 2) begin
        checks++;
        if ({im, re} !== expected[cycle - 2]) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL lane operands %h: re %h im %h, expected %h %h", operands[cycle - 2], re, im, expected[cycle - 2][16:0], expected[cycle - 2][33:17]);
          end
        end
      end
    end

    if (errors == 0 && checks == total) begin
      $display("PASS fpc_lane %0d checks", checks);
    end else begin
      $display("FAIL fpc_lane %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
