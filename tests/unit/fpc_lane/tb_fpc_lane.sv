// ----------------------------------------------------------------------------
// tb_fpc_lane.sv  Lane unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fpc_lane;

  localparam int MAX_ROWS = 65536;

  logic        clk;
  logic        rst_n;
  logic        operand_valid;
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
  logic        armed;
  int          mismatches [6];

  fpc_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .operand_valid (operand_valid),
    .ipt_i         (ipt_i),
    .ipt_q         (ipt_q),
    .sts_i         (sts_i),
    .sts_q         (sts_q),
    .re            (re),
    .im            (im)
  );

  initial begin
    clk = 1'b0;
    forever #2 clk = !clk;
  end

  // Gated registers against ungated ones
  tb_register_check #(.WIDTH(16), .NAME("product_ii")) u_product_ii_check (
    .clk        (clk),
    .armed      (armed),
    .next_value (16'($signed(ipt_i) * $signed(sts_i))),
    .value      (u_lane.product_ii),
    .mismatches (mismatches[0])
  );

  tb_register_check #(.WIDTH(16), .NAME("product_qq")) u_product_qq_check (
    .clk        (clk),
    .armed      (armed),
    .next_value (16'($signed(ipt_q) * $signed(sts_q))),
    .value      (u_lane.product_qq),
    .mismatches (mismatches[1])
  );

  tb_register_check #(.WIDTH(16), .NAME("product_qi")) u_product_qi_check (
    .clk        (clk),
    .armed      (armed),
    .next_value (16'($signed(ipt_q) * $signed(sts_i))),
    .value      (u_lane.product_qi),
    .mismatches (mismatches[2])
  );

  tb_register_check #(.WIDTH(16), .NAME("product_iq")) u_product_iq_check (
    .clk        (clk),
    .armed      (armed),
    .next_value (16'($signed(ipt_i) * $signed(sts_q))),
    .value      (u_lane.product_iq),
    .mismatches (mismatches[3])
  );

  tb_register_check #(.WIDTH(17), .NAME("sum_re")) u_sum_re_check (
    .clk        (clk),
    .armed      (armed),
    .next_value (17'(u_lane.product_ii) + 17'(u_lane.product_qq)),
    .value      (u_lane.sum_re),
    .mismatches (mismatches[4])
  );

  tb_register_check #(.WIDTH(17), .NAME("sum_im")) u_sum_im_check (
    .clk        (clk),
    .armed      (armed),
    .next_value (17'(u_lane.product_qi) - 17'(u_lane.product_iq)),
    .value      (u_lane.sum_im),
    .mismatches (mismatches[5])
  );

  // Vector n is driven after a rising edge with operand_valid high, as the
  // operand register presents it, and is checked after the second edge that
  // follows. Between vectors the operands hold and operand_valid is low, so
  // the lane must hold its result. A vector may instead arrive with its flag
  // cleared by a reset, which the lane takes through its reset term.
  logic [31:0] operands [MAX_ROWS + 65536];
  logic [33:0] expected [MAX_ROWS + 65536];
  int          total;
  int          cycles;
  int          current [4];
  int          holds;
  int          resets;

  task automatic check_output(input int vector);
    checks++;
    if ({im, re} !== expected[vector]) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL lane operands %h: re %h im %h, expected %h %h", operands[vector], re, im, expected[vector][16:0], expected[vector][33:17]);
      end
    end
  endtask

  initial begin
    string directory;
    int    vector;
    errors = 0;
    checks = 0;
    total  = 0;
    holds  = 0;
    resets = 0;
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

    // Start in reset with the first vector
    armed         = 1'b0;
    rst_n         = 1'b0;
    operand_valid = 1'b0;
    {sts_q, sts_i, ipt_q, ipt_i} = operands[0];
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    armed <= 1'b1;
    for (int k = 0; k < 4; k++) begin
      current[k] = 0;
    end

    // The model rows go back to back, the exhaustive part with gaps
    vector = 1;
    cycles = 0;
    while (vector < total || cycles < 4) begin
      @(posedge clk);
      operand_valid <= 1'b0;
      rst_n         <= 1'b1;
      if (vector < total) begin
        if (vector < int'(row_count[0]) || $urandom % 4 != 0) begin
          {sts_q, sts_i, ipt_q, ipt_i} <= operands[vector];
          if ($urandom % 64 == 0) begin
            rst_n <= 1'b0;
            resets++;
          end else begin
            operand_valid <= 1'b1;
          end
          vector++;
        end else begin
          holds++;
        end
      end else begin
        cycles++;
      end
      current[0] = current[1];
      current[1] = current[2];
      current[2] = vector - 1;
      @(negedge clk);
      check_output(current[0]);
    end

    foreach (mismatches[k]) begin
      errors += mismatches[k];
    end
    if (errors == 0 && checks > total && holds > 0 && resets > 0) begin
      $display("PASS fpc_lane %0d checks, %0d hold cycles, %0d vectors under reset", checks, holds, resets);
    end else begin
      $display("FAIL fpc_lane %0d errors in %0d checks, %0d hold cycles, %0d vectors under reset", errors, checks, holds, resets);
    end
    $finish;
  end

endmodule
