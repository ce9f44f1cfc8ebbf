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
  logic             acc_load;
  logic             acc_last;
  logic [23:0]      acc_next_re;
  logic [23:0]      acc_next_im;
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
  int      mismatches [12];
  int      done_count;
  int      sweep;
  realtime last_time;

  fpc_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .sweep_start    (sweep_start),
    .acc_load       (acc_load),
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

  // Accumulator registers as in the reduction: they change only at an edge
  // with acc_load, and acc_valid marks the last sum of a lag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= acc_load & acc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_load) begin
      acc_re <= acc_next_re;
      acc_im <= acc_next_im;
    end
  end

  // Gated registers against ungated ones
  tb_register_check #(.WIDTH(22), .NAME("high")) u_high_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_peak.high_next),
    .value      (u_peak.high),
    .mismatches (mismatches[0])
  );

  tb_register_check #(.WIDTH(22), .NAME("low")) u_low_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_peak.low_next),
    .value      (u_peak.low),
    .mismatches (mismatches[1])
  );

  for (genvar i = 0; i < 4; i++) begin : gen_part_check
    tb_register_check #(.WIDTH(32), .NAME("high_part")) u_high_part_check (
      .clk        (clk),
      .armed      (rst_n),
      .next_value (u_peak.high_sum[i]),
      .value      (u_peak.high_part[i]),
      .mismatches (mismatches[2 + i])
    );

    tb_register_check #(.WIDTH(32), .NAME("low_part")) u_low_part_check (
      .clk        (clk),
      .armed      (rst_n),
      .next_value (u_peak.low_sum[i]),
      .value      (u_peak.low_part[i]),
      .mismatches (mismatches[6 + i])
    );
  end

  tb_register_check #(.WIDTH(3), .NAME("above")) u_above_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_peak.above_next),
    .value      (u_peak.above),
    .mismatches (mismatches[10])
  );

  tb_register_check #(.WIDTH(24), .NAME("magnitude")) u_magnitude_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (24'(u_peak.line_max)),
    .value      (u_peak.magnitude),
    .mismatches (mismatches[11])
  );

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
    acc_load    = 1'b0;
    acc_last    = 1'b0;
    acc_next_re = '0;
    acc_next_im = '0;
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

    // Sums arrive back to back, or one per lag of 4 or 6 cycles. The other
    // cycles of a lag load partial sums or hold the accumulators.
    for (sweep = 0; sweep < int'(sweep_count[0]); sweep++) begin
      spacing = (sweep % 3 == 0) ? 1 : ((sweep % 3 == 1) ? 4 : 6);
      sweep_start <= 1'b1;
      @(posedge clk);
      sweep_start <= 1'b0;
      for (int l = 0; l < LAGS; l++) begin
        acc_load    <= 1'b1;
        acc_last    <= 1'b1;
        acc_next_re <= sums[sweep * LAGS + l][23:0];
        acc_next_im <= sums[sweep * LAGS + l][47:24];
        last_time = $realtime + PERIOD;
        @(posedge clk);
        acc_last <= 1'b0;
        repeat (spacing - 1) begin
          acc_load    <= $urandom % 2;
          acc_next_re <= $urandom;
          acc_next_im <= $urandom;
          @(posedge clk);
        end
        acc_load <= 1'b0;
      end
      repeat (LATENCY + 3) @(posedge clk);

      // Results hold until the next sweep starts
      repeat ($urandom % 4) @(posedge clk);
      @(negedge clk);
      check_results(sweep, "held");
      @(posedge clk);
    end

    foreach (mismatches[k]) begin
      errors += mismatches[k];
    end
    if (errors == 0 && done_count == int'(sweep_count[0])) begin
      $display("PASS fpc_peak %0d sweeps", done_count);
    end else begin
      $display("FAIL fpc_peak %0d errors, %0d of %0d sweeps done", errors, done_count, sweep_count[0]);
    end
    $finish;
  end

endmodule
