// ----------------------------------------------------------------------------
// fpc_peak.sv  Lag magnitudes and best-lag search
// ----------------------------------------------------------------------------
module fpc_peak (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           sweep_start,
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
  logic [31:0]         line_sum [4];
  logic [21:0]         line     [4];
  logic [21:0]         max_01;
  logic [21:0]         max_23;
  logic [21:0]         line_max;
  logic [23:0]         magnitude;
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

  always_ff @(posedge clk) begin
    high <= high_next;
    low  <= low_next;
  end

  // ==========================================================================
  // Magnitude stage 2: tangent lines
  // ==========================================================================
  // The slopes are written in canonical signed digits, which needs at most
  // nine adder rows per line against eleven for the plain constant product.
  // Each line is truncated before the maximum is taken, which gives the same
  // result because the shift is monotonic.
  assign high_wide = 32'(high);
  assign low_wide  = 32'(low);

  // 1020 hi + 128 lo
  assign line_sum[0] = (high_wide << 10) - (high_wide << 2) + (low_wide << 7);

  // 963 hi + 361 lo
  assign line_sum[1] = (high_wide << 10) - (high_wide << 6) + (high_wide << 2) - high_wide + (low_wide << 8) + (low_wide << 7) - (low_wide << 4) - (low_wide << 3) + low_wide;

  // 872 hi + 545 lo
  assign line_sum[2] = (high_wide << 10) - (high_wide << 7) - (high_wide << 5) + (high_wide << 3) + (low_wide << 9) + (low_wide << 5) + low_wide;

  // 774 hi + 677 lo
  assign line_sum[3] = (high_wide << 10) - (high_wide << 8) + (high_wide << 2) + (high_wide << 1) + (low_wide << 9) + (low_wide << 7) + (low_wide << 5) + (low_wide << 2) + low_wide;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      line[i] <= line_sum[i][31:10];
    end
  end

  // ==========================================================================
  // Magnitude stage 3: largest line
  // ==========================================================================
  assign max_01   = (line[0] >= line[1]) ? line[0] : line[1];
  assign max_23   = (line[2] >= line[3]) ? line[2] : line[3];
  assign line_max = (max_01 >= max_23) ? max_01 : max_23;

  always_ff @(posedge clk) begin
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
