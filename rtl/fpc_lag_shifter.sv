// ----------------------------------------------------------------------------
// fpc_lag_shifter.sv  Tap windows and lane operand select
// ----------------------------------------------------------------------------
module fpc_lag_shifter #(
  parameter int LANES  = 8,
  parameter int CYCLES = (32 + LANES - 1) / LANES
) (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                ipt_shift,
  input  logic [15:0]         ipt_tap,
  input  logic                ipt_rotate,
  input  logic                sts_shift,
  input  logic [15:0]         sts_tap,

  input  logic                operand_load,
  input  logic [CYCLES-1:0]   operand_select,
  output logic [LANES*8-1:0]  lane_ipt_i,
  output logic [LANES*8-1:0]  lane_ipt_q,
  output logic [LANES*8-1:0]  lane_sts_i,
  output logic [LANES*8-1:0]  lane_sts_q,

  output logic [32*16-1:0]    sts_edge,
  output logic [5*16-1:0]     interp_taps
);

  localparam int WINDOW_TAPS = 48;
  localparam int EDGE_TAPS   = 32;

  // Taps in the interpolator view: the frac shift starts with the window
  // rotated by 24 + l*, which puts tap 7 + l* + n0 at position 31 + n0.
  localparam int INTERP_FIRST = 30;

  logic [15:0] window_q [WINDOW_TAPS];
  logic [15:0] edge_q   [EDGE_TAPS];
  logic        window_clk;
  logic        edge_clk;
  logic        operand_clk;

  // --------------------------------------------------------------------------
  // Ipatov window
  // --------------------------------------------------------------------------
  // Loading and rotation both move every tap down one position; only the
  // tail input differs.
  fpc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (ipt_shift || ipt_rotate),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int p = 0; p < WINDOW_TAPS - 1; p++) begin
      window_q[p] <= window_q[p + 1];
    end
    window_q[WINDOW_TAPS - 1] <= ipt_shift ? ipt_tap : window_q[0];
  end

  // --------------------------------------------------------------------------
  // STS edge
  // --------------------------------------------------------------------------
  fpc_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (sts_shift),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    for (int p = 0; p < EDGE_TAPS - 1; p++) begin
      edge_q[p] <= edge_q[p + 1];
    end
    edge_q[EDGE_TAPS - 1] <= sts_tap;
  end

  for (genvar k = 0; k < EDGE_TAPS; k++) begin : gen_edge
    assign sts_edge[16*k +: 16] = edge_q[k];
  end

  for (genvar i = 0; i < 5; i++) begin : gen_interp
    assign interp_taps[16*i +: 16] = window_q[INTERP_FIRST + i];
  end

  // --------------------------------------------------------------------------
  // Lane operand select
  // --------------------------------------------------------------------------
  // Lane j takes slot k = c*LANES + j in cycle c of a lag. The window rotates
  // by one tap per lag, so each lane picks from CYCLES fixed positions, and
  // slots k >= 32 get zero operands.
  fpc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic [15:0] ipt_select;
    logic [15:0] sts_select;
    logic [15:0] ipt_operand_q;
    logic [15:0] sts_operand_q;

    always_comb begin
      ipt_select = '0;
      sts_select = '0;
      for (int c = 0; c < CYCLES; c++) begin
        if (c * LANES + j < EDGE_TAPS) begin
          ipt_select = ipt_select | ({16{operand_select[c]}} & window_q[(c * LANES + j) % EDGE_TAPS]);
          sts_select = sts_select | ({16{operand_select[c]}} & edge_q[(c * LANES + j) % EDGE_TAPS]);
        end
      end
    end

    always_ff @(posedge operand_clk) begin
      ipt_operand_q <= ipt_select;
      sts_operand_q <= sts_select;
    end

    assign lane_ipt_i[8*j +: 8] = ipt_operand_q[7:0];
    assign lane_ipt_q[8*j +: 8] = ipt_operand_q[15:8];
    assign lane_sts_i[8*j +: 8] = sts_operand_q[7:0];
    assign lane_sts_q[8*j +: 8] = sts_operand_q[15:8];
  end

endmodule
