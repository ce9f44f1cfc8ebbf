// ----------------------------------------------------------------------------
// tb_fpc_reduce.sv  Reduction unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fpc_reduce;

  parameter int LANES = 8;

  localparam int CYCLES     = (32 + LANES - 1) / LANES;
  localparam int GROUPS     = (LANES + 3) / 4;
  localparam int MAX_SWEEPS = 64;
  localparam int LAGS       = 17;
  localparam int LATENCY    = 5;
  localparam real PERIOD    = 4.0;

  logic                clk;
  logic                rst_n;
  logic [LANES*17-1:0] lane_re;
  logic [LANES*17-1:0] lane_im;
  logic                op_valid;
  logic                op_first;
  logic                op_last;
  logic                acc_load;
  logic [23:0]         acc_re;
  logic [23:0]         acc_im;
  logic                acc_valid;

  logic [33:0] slots [MAX_SWEEPS * LAGS * CYCLES * LANES];
  logic [47:0] lags  [MAX_SWEEPS * LAGS];
  logic [31:0] sweep_count [1];

  // Lane outputs follow the operand register by two cycles, and as in the
  // lanes they change only after op_valid or a reset
  logic [LANES*17-1:0] operand_re;
  logic [LANES*17-1:0] operand_im;
  logic [LANES*17-1:0] product_re;
  logic [LANES*17-1:0] product_im;
  logic                product_valid;

  int errors;
  int results;
  int loads;
  int mismatches [2 * GROUPS + 2];
  realtime last_time [$];

  fpc_reduce #(.LANES(LANES)) u_reduce (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .lane_re   (lane_re),
    .lane_im   (lane_im),
    .op_valid  (op_valid),
    .op_first  (op_first),
    .op_last   (op_last),
    .acc_load  (acc_load),
    .acc_re    (acc_re),
    .acc_im    (acc_im),
    .acc_valid (acc_valid)
  );

  initial begin
    clk = 1'b0;
    forever #2 clk = !clk;
  end

  // Gated registers against ungated ones
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_check
    tb_register_check #(.WIDTH(19), .NAME("group_re")) u_group_re_check (
      .clk        (clk),
      .armed      (rst_n),
      .next_value (u_reduce.group_sum_re[g]),
      .value      (u_reduce.group_re[g]),
      .mismatches (mismatches[2 * g])
    );

    tb_register_check #(.WIDTH(19), .NAME("group_im")) u_group_im_check (
      .clk        (clk),
      .armed      (rst_n),
      .next_value (u_reduce.group_sum_im[g]),
      .value      (u_reduce.group_im[g]),
      .mismatches (mismatches[2 * g + 1])
    );
  end

  tb_register_check #(.WIDTH(21), .NAME("total_re")) u_total_re_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_reduce.total_sum_re),
    .value      (u_reduce.total_re),
    .mismatches (mismatches[2 * GROUPS])
  );

  tb_register_check #(.WIDTH(21), .NAME("total_im")) u_total_im_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_reduce.total_sum_im),
    .value      (u_reduce.total_im),
    .mismatches (mismatches[2 * GROUPS + 1])
  );

  always_ff @(posedge clk) begin
    if (op_valid || !rst_n) begin
      product_re <= operand_re;
      product_im <= operand_im;
    end
    if (product_valid) begin
      lane_re <= product_re;
      lane_im <= product_im;
    end
    product_valid <= op_valid || !rst_n;
  end

  // Results
  always @(negedge clk) begin
    if (rst_n && acc_valid) begin
      int latency;
      latency = int'(($realtime - last_time.pop_front() - PERIOD / 2) / PERIOD);
      if (latency != LATENCY) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL lag %0d: acc_valid %0d cycles after its last operand", results, latency);
        end
      end
      if ({acc_im, acc_re} !== lags[results]) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL lag %0d: %h %h, expected %h %h", results, acc_re, acc_im, lags[results][23:0], lags[results][47:24]);
        end
      end
      results++;
    end
  end

  // The peak clocks its first stage on acc_load alone, so the accumulators
  // must never change at an edge without it.
  logic        load_seen;
  logic [47:0] acc_seen;

  always @(posedge clk) begin
    load_seen <= acc_load;
    acc_seen  <= {acc_im, acc_re};
  end

  always @(negedge clk) begin
    if (rst_n && load_seen) begin
      loads++;
    end
    if (rst_n && !load_seen && {acc_im, acc_re} !== acc_seen) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL accumulators changed without acc_load after lag %0d", results);
      end
    end
  end

  task automatic operand(input int base, input logic valid, first, last);
    for (int j = 0; j < LANES; j++) begin
      operand_re[17*j +: 17] <= valid ? slots[base + j][16:0] : 17'(j * 1237 + 5);
      operand_im[17*j +: 17] <= valid ? slots[base + j][33:17] : 17'(j * 4409 + 3);
    end
    op_valid <= valid;
    op_first <= first;
    op_last  <= last;
    if (valid && last) begin
      last_time.push_back($realtime);
    end
    @(posedge clk);
  endtask

  initial begin
    string directory;
    int    base;
    bit    gaps;
    errors     = 0;
    results    = 0;
    loads      = 0;
    rst_n      = 1'b0;
    op_valid   = 1'b0;
    op_first   = 1'b0;
    op_last    = 1'b0;
    operand_re = '0;
    operand_im = '0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({directory, "/count.hex"}, sweep_count);
    $readmemh({directory, "/slots.hex"}, slots, 0, sweep_count[0] * LAGS * CYCLES * LANES - 1);
    $readmemh({directory, "/lags.hex"}, lags, 0, sweep_count[0] * LAGS - 1);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Odd sweeps insert idle cycles between lag cycles
    base = 0;
    for (int sweep = 0; sweep < int'(sweep_count[0]); sweep++) begin
      gaps = sweep[0];
      for (int lag = 0; lag < LAGS; lag++) begin
        for (int c = 0; c < CYCLES; c++) begin
          operand(base, 1'b1, c == 0, c == CYCLES - 1);
          base += LANES;
          if (gaps && ($urandom % 3 == 0)) begin
            repeat ($urandom % 3 + 1) begin
              operand(0, 1'b0, 1'b0, 1'b0);
            end
          end
        end
      end
      operand(0, 1'b0, 1'b0, 1'b0);
    end
    repeat (10) @(posedge clk);

    foreach (mismatches[k]) begin
      errors += mismatches[k];
    end
    if (loads != int'(sweep_count[0]) * LAGS * CYCLES) begin
      errors++;
      $display("FAIL %0d accumulator loads, expected %0d", loads, sweep_count[0] * LAGS * CYCLES);
    end
    if (errors == 0 && results == int'(sweep_count[0]) * LAGS) begin
      $display("PASS fpc_reduce LANES=%0d %0d lag sums", LANES, results);
    end else begin
      $display("FAIL fpc_reduce LANES=%0d %0d errors, %0d of %0d lag sums", LANES, errors, results, sweep_count[0] * LAGS);
    end
    $finish;
  end

endmodule
