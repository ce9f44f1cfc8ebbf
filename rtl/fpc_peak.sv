// ----------------------------------------------------------------------------
// fpc_peak.sv  Lag magnitudes and best-lag search
// ----------------------------------------------------------------------------
module fpc_peak (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           sweep_start,
  input  logic           acc_load,
  input  logic           acc_valid,
  input  logic [23:0]    acc_re,
  input  logic [23:0]    acc_im,
  output logic [17*24-1:0] magnitudes,
  output logic [4:0]     best_lag,
  output logic [23:0]    best_magnitude,
  output logic           sweep_done
);

  localparam int LAGS = 17;

  logic signed [21:0]  sum_re;
  logic signed [21:0]  sum_im;
  logic [21:0]         abs_re;
  logic [21:0]         abs_im;
  logic [21:0]         high_next;
  logic [21:0]         low_next;
  logic [21:0]         high;
  logic [21:0]         low;
  logic [31:0]         high_wide;
  logic [31:0]         low_wide;
  logic [31:0]         high_sum [4];
  logic [31:0]         low_sum  [4];
  logic [31:0]         high_part [4];
  logic [31:0]         low_part  [4];
  logic [2:0]          above_next;
  logic [2:0]          above;
  logic [1:0]          line_index;
  logic [3:0]          line_select;
  logic [31:0]         line_sum [4];
  logic [21:0]         line_max;
  logic [23:0]         magnitude;
  logic [2:0]          load_delay;
  logic                stage1_clk;
  logic                stage2_clk;
  logic                stage3_clk;
  logic [2:0]          valid_delay;
  logic                magnitude_valid;
  logic signed [4:0]   lag;
  logic                lag_enable;
  logic                lag_clk;
  logic                greater;
  logic                best_enable;
  logic                best_clk;
  logic [LAGS-1:0]     store_enable;
  logic [LAGS-1:0]     store_clk;

  // ==========================================================================
  // Stage loads
  // ==========================================================================
  // acc_load is the enable of the accumulator registers, so stage n is
  // clocked n cycles after it. The stages are also clocked during reset, as
  // they were without the gates. The delay has no reset, so that it stays
  // exact across a reset.
  always_ff @(posedge clk) begin
    load_delay <= {load_delay[1:0], acc_load | ~rst_n};
  end

  // ==========================================================================
  // Magnitude stage 1: absolute values, larger and smaller
  // ==========================================================================
  // A lag sum of 32 products stays within 22 bits signed, so the two top
  // accumulator bits only repeat the sign.
  assign sum_re = acc_re[21:0];
  assign sum_im = acc_im[21:0];
  assign abs_re = sum_re[21] ? 22'(-sum_re) : sum_re;
  assign abs_im = sum_im[21] ? 22'(-sum_im) : sum_im;

  always_comb begin
    if (abs_re >= abs_im) begin
      high_next = abs_re;
      low_next  = abs_im;
    end else begin
      high_next = abs_im;
      low_next  = abs_re;
    end
  end

  fpc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (load_delay[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    high <= high_next;
    low  <= low_next;
  end

  // ==========================================================================
  // Magnitude stage 2: slope products and line order
  // ==========================================================================
  // The slopes are written in canonical signed digits, at most five adder
  // rows for each product.
  assign high_wide = 32'(high);
  assign low_wide  = 32'(low);

  // 1020 hi + 128 lo
  assign high_sum[0] = (high_wide << 10) - (high_wide << 2);
  assign low_sum[0]  = low_wide << 7;

  // 963 hi + 361 lo
  assign high_sum[1] = (high_wide << 10) - (high_wide << 6) + (high_wide << 2) - high_wide;
  assign low_sum[1]  = (low_wide << 8) + (low_wide << 7) - (low_wide << 4) - (low_wide << 3) + low_wide;

  // 872 hi + 545 lo
  assign high_sum[2] = (high_wide << 10) - (high_wide << 7) - (high_wide << 5) + (high_wide << 3);
  assign low_sum[2]  = (low_wide << 9) + (low_wide << 5) + low_wide;

  // 774 hi + 677 lo
  assign high_sum[3] = (high_wide << 10) - (high_wide << 8) + (high_wide << 2) + (high_wide << 1);
  assign low_sum[3]  = (low_wide << 9) + (low_wide << 7) + (low_wide << 5) + (low_wide << 2) + low_wide;

  // The lines are tangents of one convex curve with rising slopes, so line
  // i+1 lies above line i exactly when lo/hi is past their crossing, and the
  // crossings 57/233 < 91/184 < 98/132 are in order. The count of crossings
  // passed is the index of the largest line. A tie has equal values.
  // 233 lo > 57 hi
  assign above_next[0] = (low_wide << 8) - (low_wide << 4) - (low_wide << 3) + low_wide > (high_wide << 6) - (high_wide << 3) + high_wide;

  // 184 lo > 91 hi
  assign above_next[1] = (low_wide << 7) + (low_wide << 6) - (low_wide << 3) > (high_wide << 6) + (high_wide << 5) - (high_wide << 2) - high_wide;

  // 132 lo > 98 hi
  assign above_next[2] = (low_wide << 7) + (low_wide << 2) > (high_wide << 6) + (high_wide << 5) + (high_wide << 1);

  fpc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (load_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int i = 0; i < 4; i++) begin
      high_part[i] <= high_sum[i];
      low_part[i]  <= low_sum[i];
    end
    above <= above_next;
  end

  // ==========================================================================
  // Magnitude stage 3: largest line
  // ==========================================================================
  // All four lines are summed and the largest is picked after the adders,
  // which keeps the line decode and its fan-out off the carry chains. Each
  // line is truncated after the sum, as in the definition.
  assign line_index = 2'(above[0]) + 2'(above[1]) + 2'(above[2]);

  for (genvar i = 0; i < 4; i++) begin : gen_line
    assign line_select[i] = line_index == 2'(i);
    assign line_sum[i]    = high_part[i] + low_part[i];
  end

  always_comb begin
    line_max = '0;
    for (int i = 0; i < 4; i++) begin
      line_max = line_max | (line_sum[i][31:10] & {22{line_select[i]}});
    end
  end

  fpc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (load_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    magnitude <= 24'(line_max);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], acc_valid};
    end
  end

  assign magnitude_valid = valid_delay[2];

  // ==========================================================================
  // Lag counter
  // ==========================================================================
  assign lag_enable = sweep_start | magnitude_valid;

  fpc_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (lag_enable),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= -5'sd8;
    end else if (sweep_start) begin
      lag <= -5'sd8;
    end else begin
      lag <= lag + 5'sd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= magnitude_valid & !sweep_start & (lag == 5'sd8);
    end
  end

  // ==========================================================================
  // Magnitude store
  // ==========================================================================
  for (genvar l = 0; l < LAGS; l++) begin : gen_store
    assign store_enable[l] = magnitude_valid & !sweep_start & (lag == 5'(l - 8));

    fpc_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[l])
    );

    logic [23:0] entry;

    always_ff @(posedge store_clk[l]) begin
      entry <= magnitude;
    end

    assign magnitudes[24*l +: 24] = entry;
  end

  // ==========================================================================
  // Best lag
  // ==========================================================================
  // Only a strictly larger magnitude replaces the best, so a tie keeps the
  // earlier lag.
  assign greater     = magnitude > best_magnitude;
  assign best_enable = sweep_start | (magnitude_valid & greater);

  fpc_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_enable),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_magnitude <= '0;
      best_lag       <= -5'sd8;
    end else if (sweep_start) begin
      best_magnitude <= '0;
      best_lag       <= -5'sd8;
    end else begin
      best_magnitude <= magnitude;
      best_lag       <= lag;
    end
  end

endmodule
