// ----------------------------------------------------------------------------
// tb_fpc_peak.sv  Peak unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fpc_peak;

  localparam int  LAGS       = 17;
  localparam int  MAX_SWEEPS = 1024;
  localparam int  LATENCY    = 4;
  localparam real PERIOD     = 4.0;

  logic             clk;
  logic             rst_n;
  logic             sweep_start;
  logic             acc_valid;
  logic [23:0]      acc_re;
  logic [23:0]      acc_im;
  logic [17*24-1:0] magnitudes;
  logic [4:0]       best_lag;
  logic [23:0]      best_magnitude;
  logic             sweep_done;

  logic [47:0] sums     [MAX_SWEEPS * LAGS];
  logic [23:0] expected [MAX_SWEEPS * LAGS];
  logic [28:0] best     [MAX_SWEEPS];
  logic [31:0] sweep_count [1];

  int      errors;
  int      done_count;
  int      sweep;
  realtime last_time;

  fpc_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sweep_start    (sweep_start),
    .acc_valid      (acc_valid),
    .acc_re         (acc_re),
    .acc_im         (acc_im),
    .magnitudes     (magnitudes),
    .best_lag       (best_lag),
    .best_magnitude (best_magnitude),
    .sweep_done     (sweep_done)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  task automatic check_results(input int index, input string when);
    for (int l = 0; l < LAGS; l++) begin
      if (magnitudes[24*l +: 24] !== expected[index * LAGS + l]) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL sweep %0d %s: m[%0d] %h, expected %h", index, when, l - 8, magnitudes[24*l +: 24], expected[index * LAGS + l]);
        end
      end
    end
    if ({best_magnitude, best_lag} !== best[index]) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL sweep %0d %s: best lag %0d magnitude %h, expected %0d %h", index, when, $signed(best_lag), best_magnitude, $signed(best[index][4:0]), best[index][28:5]);
      end
    end
  endtask

  // Results at sweep_done
  always @(negedge clk) begin
    if (rst_n && sweep_done) begin
      int latency;
      latency = int'(($realtime - last_time - PERIOD / 2) / PERIOD);
      if (latency != LATENCY) begin
        errors++;
        $display("FAIL sweep %0d: sweep_done %0d cycles after the last sum", done_count, latency);
      end
      check_results(done_count, "at done");
      done_count++;
    end
  end

  initial begin
    string directory;
    int    spacing;
    errors      = 0;
    done_count  = 0;
    rst_n       = 1'b0;
    sweep_start = 1'b0;
    acc_valid   = 1'b0;
    acc_re      = '0;
    acc_im      = '0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({directory, "/count.hex"}, sweep_count);
    $readmemh({directory, "/sums.hex"}, sums, 0, sweep_count[0] * LAGS - 1);
    $readmemh({directory, "/magnitudes.hex"}, expected, 0, sweep_count[0] * LAGS - 1);
    $readmemh({directory, "/best.hex"}, best, 0, sweep_count[0] - 1);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Sums arrive back to back, or one per lag of 4 or 6 cycles
    for (sweep = 0; sweep < int'(sweep_count[0]); sweep++) begin
      spacing = (sweep % 3 == 0) ? 1 : ((sweep % 3 == 1) ? 4 : 6);
      sweep_start <= 1'b1;
      @(posedge clk);
      sweep_start <= 1'b0;
      for (int l = 0; l < LAGS; l++) begin
        acc_valid <= 1'b1;
        acc_re    <= sums[sweep * LAGS + l][23:0];
        acc_im    <= sums[sweep * LAGS + l][47:24];
        last_time = $realtime;
        @(posedge clk);
        acc_valid <= 1'b0;
        acc_re    <= 24'hABCDEF;
        acc_im    <= 24'h123456;
        repeat (spacing - 1) @(posedge clk);
      end
      repeat (LATENCY + 2) @(posedge clk);

      // Results hold until the next sweep starts
      repeat ($urandom % 4) @(posedge clk);
      @(negedge clk);
      check_results(sweep, "held");
      @(posedge clk);
    end

    if (errors == 0 && done_count == int'(sweep_count[0])) begin
      $display("PASS fpc_peak %0d sweeps", done_count);
    end else begin
      $display("FAIL fpc_peak %0d errors, %0d of %0d sweeps done", errors, done_count, sweep_count[0]);
    end
    $finish;
  end

endmodule
