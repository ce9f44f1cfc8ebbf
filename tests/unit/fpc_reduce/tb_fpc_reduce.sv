// ----------------------------------------------------------------------------
// tb_fpc_reduce.sv  Reduction unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fpc_reduce;

  parameter int LANES = 8;

  localparam int CYCLES     = (32 + LANES - 1) / LANES;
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
  logic [23:0]         acc_re;
  logic [23:0]         acc_im;
  logic                acc_valid;

  logic [33:0] slots [MAX_SWEEPS * LAGS * CYCLES * LANES];
  logic [47:0] lags  [MAX_SWEEPS * LAGS];
  logic [31:0] sweep_count [1];

  // Lane outputs follow the operand register by two cycles
  logic [LANES*17-1:0] operand_re;
  logic [LANES*17-1:0] operand_im;
  logic [LANES*17-1:0] product_re;
  logic [LANES*17-1:0] product_im;

  int errors;
  int results;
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
    .acc_re    (acc_re),
    .acc_im    (acc_im),
    .acc_valid (acc_valid)
  );

  initial begin
    clk = 1'b0;
    forever #2 clk = !clk;
  end

  always_ff @(posedge clk) begin
    product_re <= operand_re;
    product_im <= operand_im;
    lane_re    <= product_re;
    lane_im    <= product_im;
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

    if (errors == 0 && results == int'(sweep_count[0]) * LAGS) begin
      $display("PASS fpc_reduce LANES=%0d %0d lag sums", LANES, results);
    end else begin
      $display("FAIL fpc_reduce LANES=%0d %0d errors, %0d of %0d lag sums", LANES, errors, results, sweep_count[0] * LAGS);
    end
    $finish;
  end

endmodule
