// ----------------------------------------------------------------------------
// fpc_reduce.sv  Lane adder tree and lag accumulators
// ----------------------------------------------------------------------------
module fpc_reduce #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES*17-1:0] lane_re,
  input  logic [LANES*17-1:0] lane_im,
  input  logic                op_valid,
  input  logic                op_first,
  input  logic                op_last,
  output logic                acc_load,
  output logic [23:0]         acc_re,
  output logic [23:0]         acc_im,
  output logic                acc_valid
);

  // Level 1 adds groups of four lanes, level 2 adds the groups
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;

  logic signed [18:0] group_sum_re [GROUPS];
  logic signed [18:0] group_sum_im [GROUPS];
  logic signed [18:0] group_re     [GROUPS];
  logic signed [18:0] group_im     [GROUPS];
  logic signed [20:0] total_sum_re;
  logic signed [20:0] total_sum_im;
  logic signed [20:0] total_re;
  logic signed [20:0] total_im;
  logic [3:0]         valid_delay;
  logic [3:0]         first_delay;
  logic [3:0]         last_delay;
  logic [2:0]         load_delay;
  logic               group_clk;
  logic               total_clk;
  logic               accumulate;
  logic               acc_clk;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  // ==========================================================================
  // Control delay to the tree output
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      valid_delay <= {valid_delay[2:0], op_valid};
      first_delay <= {first_delay[2:0], op_first};
      last_delay  <= {last_delay[2:0], op_last};
    end
  end

  // Tree loads
  // The lanes clock their products on op_valid or reset, and each later
  // stage one cycle after the stage it reads. The delay has no reset, so
  // that it stays exact across a reset.
  always_ff @(posedge clk) begin
    load_delay <= {load_delay[1:0], op_valid | ~rst_n};
  end

  // ==========================================================================
  // Tree level 1
  // ==========================================================================
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_re[g] = '0;
      group_sum_im[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        if (g * GROUP_SIZE + j < LANES) begin
          group_sum_re[g] = group_sum_re[g] + 19'($signed(lane_re[17*(g*GROUP_SIZE+j) +: 17]));
          group_sum_im[g] = group_sum_im[g] + 19'($signed(lane_im[17*(g*GROUP_SIZE+j) +: 17]));
        end
      end
    end
  end

  fpc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (load_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_re[g] <= group_sum_re[g];
      group_im[g] <= group_sum_im[g];
    end
  end

  // ==========================================================================
  // Tree level 2
  // ==========================================================================
  always_comb begin
    total_sum_re = '0;
    total_sum_im = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_sum_re = total_sum_re + 21'(group_re[g]);
      total_sum_im = total_sum_im + 21'(group_im[g]);
    end
  end

  fpc_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (load_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_re <= total_sum_re;
    total_im <= total_sum_im;
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  assign accumulate = valid_delay[3];

  fpc_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (first_delay[3]) begin
      sum_re <= 24'(total_re);
      sum_im <= 24'(total_im);
    end else begin
      sum_re <= sum_re + 24'(total_re);
      sum_im <= sum_im + 24'(total_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= accumulate & last_delay[3];
    end
  end

  assign acc_load = accumulate;
  assign acc_re   = sum_re;
  assign acc_im   = sum_im;

endmodule
