// ----------------------------------------------------------------------------
// fpc_compare.sv  First-path compare and verdict port
// ----------------------------------------------------------------------------
module fpc_compare (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           edge_valid,
  input  logic [4:0]     edge_index,
  input  logic [8:0]     edge_i,
  input  logic [8:0]     edge_q,
  input  logic [32*16-1:0] sts_edge,
  input  logic           sts_edge_shift,
  input  logic           go,
  input  logic [9:0]     ipt_fp_index,
  input  logic [9:0]     sts_fp_index,
  input  logic           ipt_length_error,
  input  logic           sts_length_error,
  input  logic           ipt_index_error,
  input  logic           sts_index_error,
  input  logic           zero_max,
  input  logic [3:0]     exponent,
  input  logic [7:0]     refined_lag,
  input  logic           lag_range,
  input  logic [7:0]     sequence_number,
  input  logic [23:0]    peak_magnitude,
  input  logic [15:0]    cfg_phase_max,
  input  logic [15:0]    cfg_ratio_lo,
  input  logic [15:0]    cfg_ratio_hi,
  input  logic [15:0]    cfg_sad_limit,
  input  logic [9:0]     cfg_fp_delta_max,
  input  logic [7:0]     cfg_lag_max,
  input  logic [10:0]    cfg_origin,
  input  logic           mem_fault,
  output logic           idle,
  output logic           vrd_valid,
  output logic [63:0]    vrd_data,
  input  logic           vrd_ready,
  output logic           verdict_load,
  output logic [24:0]    verdict_sad,
  output logic [15:0]    verdict_amp_ipt,
  output logic [15:0]    verdict_amp_sts,
  output logic [23:0]    verdict_peak
);

  localparam int TAPS       = 32;
  localparam int FIRST_PATH = 8;

  // Schedule, in cycles after go
  localparam logic [5:0] STEP_ISSUE_LAST  = 6'd31;
  localparam logic [5:0] STEP_AMPLITUDE   = 6'd3;
  localparam logic [5:0] STEP_ZR_FIRST    = 6'd3;
  localparam logic [5:0] STEP_ZR_LAST     = 6'd4;
  localparam logic [5:0] STEP_ZI_FIRST    = 6'd5;
  localparam logic [5:0] STEP_ZI_LAST     = 6'd6;
  localparam logic [5:0] STEP_CORDIC      = 6'd7;
  localparam logic [5:0] STEP_CORDIC_END  = 6'd31;
  localparam logic [5:0] STEP_PHASE       = 6'd32;
  localparam logic [5:0] STEP_SAD_FIRST   = 6'd6;
  localparam logic [5:0] STEP_SAD_LAST    = 6'd37;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic               go_accept;
  logic               busy;
  logic               step_enable;
  logic               step_clk;
  logic [5:0]         step;
  logic               finish;
  logic               pending;
  logic               port_load;
  logic               port_clk;

  logic [TAPS-1:0]    buffer_enable;
  logic [TAPS-1:0]    buffer_clk;
  logic [17:0]        buffer [TAPS];

  logic               capture_clk;
  logic               held_ipt_length_error;
  logic               held_sts_length_error;
  logic               held_ipt_index_error;
  logic               held_sts_index_error;
  logic               held_zero_max;
  logic [3:0]         held_exponent;
  logic signed [7:0]  held_lag;
  logic               held_lag_range;
  logic [7:0]         held_sequence;
  logic [23:0]        held_peak;
  logic signed [11:0] held_delta;
  logic               held_lag_fail;
  logic signed [11:0] delta;
  logic [7:0]         lag_absolute;

  logic               tap_enable;
  logic               tap_move;
  logic               tap_clk;
  logic [TAPS-1:0]    tap_select;
  logic [33:0]        tap_word;
  logic               move_q;
  logic               select_enable;
  logic               high_load_q;
  logic               line_load_q;
  logic               magnitude_load_q;
  logic               scaled_load_q;
  logic               difference_load_q;
  logic               select_clk;
  logic               high_clk;
  logic               line_clk;
  logic               magnitude_clk;
  logic               scaled_clk;
  logic               difference_clk;
  logic [33:0]        selected;
  logic signed [8:0]  select_i [2];
  logic signed [8:0]  select_q [2];
  logic [7:0]         absolute_i [2];
  logic [7:0]         absolute_q [2];
  logic [7:0]         high_next [2];
  logic [7:0]         low_next  [2];
  logic [7:0]         high [2];
  logic [7:0]         low  [2];
  logic [17:0]        high_wide [2];
  logic [17:0]        low_wide  [2];
  logic [17:0]        line_sum [2][4];
  logic [7:0]         line     [2][4];
  logic [7:0]         max_01   [2];
  logic [7:0]         max_23   [2];
  logic [7:0]         line_max [2];
  logic [7:0]         magnitude [2];
  logic               amplitude_enable;
  logic               amplitude_clk;
  logic [7:0]         amp_ipt;
  logic [7:0]         amp_sts;
  logic [15:0]        scaled_ipt;
  logic [15:0]        scaled_sts;
  logic [15:0]        difference;
  logic               sad_enable;
  logic               sad_clk;
  logic [24:0]        sad;

  logic               first_move_q;
  logic               first_enable;
  logic               first_partial_load_q;
  logic               first_operand_clk;
  logic               first_partial_clk;
  logic signed [8:0]  first_ipt_i;
  logic signed [8:0]  first_ipt_q;
  logic signed [7:0]  first_sts_i;
  logic signed [7:0]  first_sts_q;
  logic signed [8:0]  first_operand_ipt;
  logic signed [7:0]  first_operand_sts;
  logic signed [12:0] first_partial_low;
  logic signed [12:0] first_partial_high;
  logic signed [16:0] first_product;
  logic               zr_enable;
  logic               zr_clk;
  logic               zi_enable;
  logic               zi_clk;
  logic signed [17:0] zr;
  logic signed [17:0] zi;
  logic               cordic_window;
  logic               cordic_init;
  logic               shift_enable;
  logic               shift_clk;
  logic               rotate_enable;
  logic               rotate_clk;
  logic [3:0]         iteration;
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [15:0] phi;
  logic               y_negative;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic signed [15:0] angle_next;
  logic signed [15:0] angle;
  logic [16:0]        phi_absolute;

  logic [7:0]         scale_select;
  logic               scale_select_clk;
  logic               scale_operand_enable;
  logic               scale_operand_clk;
  logic               scale_partial_load_q;
  logic               scale_partial_clk;
  logic               scale_enable;
  logic               scale_clk;
  logic [23:0]        scale_operand_next;
  logic [7:0]         scale_amplitude_next;
  logic [23:0]        scale_operand;
  logic [7:0]         scale_amplitude;
  logic [27:0]        scale_partial_low;
  logic [27:0]        scale_partial_high;
  logic [31:0]        scale_product;

  logic               delta_fail;
  logic               ratio_low_fail;
  logic               ratio_high_fail;
  logic               phase_fail;
  logic               ratio_fail;
  logic               sad_fail;
  logic               zero_fp;
  logic               input_error;
  logic               attack;
  logic [63:0]        verdict;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  assign go_accept   = go & idle;
  assign finish      = busy & (step == STEP_SAD_LAST);
  assign step_enable = go_accept | busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (go_accept) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  fpc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (go_accept) begin
      step <= 6'd1;
    end else begin
      step <= step + 6'd1;
    end
  end

  // ==========================================================================
  // Edge buffer
  // ==========================================================================
  for (genvar k = 0; k < TAPS; k++) begin : gen_buffer
    assign buffer_enable[k] = edge_valid & (edge_index == 5'(k));

    fpc_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[k])
    );

    logic [17:0] entry;

    always_ff @(posedge buffer_clk[k]) begin
      entry <= {edge_q, edge_i};
    end

    assign buffer[k] = entry;
  end

  // ==========================================================================
  // Values taken at go
  // ==========================================================================
  // The pair's indices and error flags may change once the banks are
  // released, so they are held here with the interpolator results.
  assign delta        = 12'(sts_fp_index) + 12'($signed(cfg_origin)) - 12'(ipt_fp_index);
  assign lag_absolute = refined_lag[7] ? 8'(-refined_lag) : refined_lag;

  fpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (go_accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ipt_length_error <= 1'b0;
      held_sts_length_error <= 1'b0;
      held_ipt_index_error  <= 1'b0;
      held_sts_index_error  <= 1'b0;
      held_zero_max         <= 1'b0;
      held_exponent         <= '0;
      held_lag              <= '0;
      held_lag_range        <= 1'b0;
      held_sequence         <= '0;
      held_peak             <= '0;
      held_delta            <= '0;
      held_lag_fail         <= 1'b0;
    end else begin
      held_ipt_length_error <= ipt_length_error;
      held_sts_length_error <= sts_length_error;
      held_ipt_index_error  <= ipt_index_error;
      held_sts_index_error  <= sts_index_error;
      held_zero_max         <= zero_max;
      held_exponent         <= exponent;
      held_lag              <= refined_lag;
      held_lag_range        <= lag_range;
      held_sequence         <= sequence_number;
      held_peak             <= peak_magnitude;
      held_delta            <= delta;
      held_lag_fail         <= lag_absolute > cfg_lag_max;
    end
  end

  // ==========================================================================
  // Tap issue
  // ==========================================================================
  // The first-path tap goes first, so that its magnitudes are the amplitudes
  // for every later tap. The select is one-hot, which keeps its decode out of
  // the wide multiplexer. It is set to the first path in every idle cycle,
  // so that this tap is taken with go.
  assign tap_enable = !busy | (step <= STEP_ISSUE_LAST);
  assign tap_move   = go_accept | (busy & (step <= STEP_ISSUE_LAST));

  fpc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_enable),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_select <= TAPS'(1) << FIRST_PATH;
    end else if (go_accept) begin
      tap_select <= TAPS'(1) << (FIRST_PATH + 1);
    end else if (!busy) begin
      tap_select <= TAPS'(1) << FIRST_PATH;
    end else begin
      tap_select <= {tap_select[TAPS-2:0], tap_select[TAPS-1]};
    end
  end

  // ==========================================================================
  // Edge magnitudes, stage 1: tap select
  // ==========================================================================
  always_comb begin
    tap_word = '0;
    for (int k = 0; k < TAPS; k++) begin
      tap_word = tap_word | ({34{tap_select[k]}} & {sts_edge[16*k +: 16], buffer[k]});
    end
  end

  // Stage loads
  // A stage is clocked in the cycle after one of its inputs changed: the
  // select, a buffer entry or the STS edge for stage 1, and each later stage
  // one cycle after the stages it reads. tap_select returns to the first
  // path after the 32 issue steps and rests there while idle, so only go and
  // the issue steps move it. The reset term covers tap_select, which the
  // reset sets without a clock edge. The load flags have no reset, so that
  // they stay exact across a reset.
  always_ff @(posedge clk) begin
    move_q            <= tap_move | edge_valid | sts_edge_shift;
    high_load_q       <= select_enable;
    line_load_q       <= high_load_q;
    magnitude_load_q  <= line_load_q;
    scaled_load_q     <= magnitude_load_q | amplitude_enable;
    difference_load_q <= scaled_load_q;
  end

  assign select_enable = move_q | ~rst_n;

  fpc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected <= tap_word;
  end

  // ==========================================================================
  // Edge magnitudes, stage 2: absolute values, larger and smaller
  // ==========================================================================
  // Path 0 is the aligned Ipatov edge, path 1 the STS edge.
  assign select_i[0] = selected[8:0];
  assign select_q[0] = selected[17:9];
  assign select_i[1] = 9'($signed(selected[25:18]));
  assign select_q[1] = 9'($signed(selected[33:26]));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      absolute_i[p] = select_i[p][8] ? 8'(-select_i[p]) : 8'(select_i[p]);
      absolute_q[p] = select_q[p][8] ? 8'(-select_q[p]) : 8'(select_q[p]);
      if (absolute_i[p] >= absolute_q[p]) begin
        high_next[p] = absolute_i[p];
        low_next[p]  = absolute_q[p];
      end else begin
        high_next[p] = absolute_q[p];
        low_next[p]  = absolute_i[p];
      end
    end
  end

  fpc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load_q),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    for (int p = 0; p < 2; p++) begin
      high[p] <= high_next[p];
      low[p]  <= low_next[p];
    end
  end

  // ==========================================================================
  // Edge magnitudes, stage 3: tangent lines
  // ==========================================================================
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      high_wide[p]   = 18'(high[p]);
      low_wide[p]    = 18'(low[p]);
      line_sum[p][0] = (high_wide[p] << 10) - (high_wide[p] << 2) + (low_wide[p] << 7);
      line_sum[p][1] = (high_wide[p] << 10) - (high_wide[p] << 6) + (high_wide[p] << 2) - high_wide[p] + (low_wide[p] << 8) + (low_wide[p] << 7) - (low_wide[p] << 4) - (low_wide[p] << 3) + low_wide[p];
      line_sum[p][2] = (high_wide[p] << 10) - (high_wide[p] << 7) - (high_wide[p] << 5) + (high_wide[p] << 3) + (low_wide[p] << 9) + (low_wide[p] << 5) + low_wide[p];
      line_sum[p][3] = (high_wide[p] << 10) - (high_wide[p] << 8) + (high_wide[p] << 2) + (high_wide[p] << 1) + (low_wide[p] << 9) + (low_wide[p] << 7) + (low_wide[p] << 5) + (low_wide[p] << 2) + low_wide[p];
    end
  end

  fpc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load_q),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        line[p][i] <= line_sum[p][i][17:10];
      end
    end
  end

  // ==========================================================================
  // Edge magnitudes, stage 4: largest line
  // ==========================================================================
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      max_01[p]   = (line[p][0] >= line[p][1]) ? line[p][0] : line[p][1];
      max_23[p]   = (line[p][2] >= line[p][3]) ? line[p][2] : line[p][3];
      line_max[p] = (max_01[p] >= max_23[p]) ? max_01[p] : max_23[p];
    end
  end

  fpc_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_load_q),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int p = 0; p < 2; p++) begin
      magnitude[p] <= line_max[p];
    end
  end

  // ==========================================================================
  // Amplitudes
  // ==========================================================================
  assign amplitude_enable = busy & (step == STEP_AMPLITUDE);

  fpc_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (amplitude_enable),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    amp_ipt <= line_max[0];
    amp_sts <= line_max[1];
  end

  // ==========================================================================
  // Edge difference
  // ==========================================================================
  fpc_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (scaled_load_q),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_ipt <= magnitude[0] * amp_sts;
    scaled_sts <= magnitude[1] * amp_ipt;
  end

  fpc_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load_q),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= (scaled_ipt >= scaled_sts) ? scaled_ipt - scaled_sts : scaled_sts - scaled_ipt;
  end

  assign sad_enable = go_accept | (busy & (step >= STEP_SAD_FIRST) & (step <= STEP_SAD_LAST));

  fpc_clock_gate u_sad_gate (
    .clk         (clk),
    .enable      (sad_enable),
    .test_enable (scan_en),
    .gated_clk   (sad_clk)
  );

  always_ff @(posedge sad_clk) begin
    if (go_accept) begin
      sad <= '0;
    end else begin
      sad <= sad + 25'(difference);
    end
  end

  // ==========================================================================
  // First-path product
  // ==========================================================================
  // One multiplier forms Pi*Ei, Pq*Eq, Pq*Ei and Pi*Eq in steps 1 to 4, each
  // from a signed high and an unsigned low nibble of the STS operand.
  assign first_ipt_i = buffer[FIRST_PATH][8:0];
  assign first_ipt_q = buffer[FIRST_PATH][17:9];
  assign first_sts_i = sts_edge[16*FIRST_PATH +: 8];
  assign first_sts_q = sts_edge[16*FIRST_PATH+8 +: 8];

  // The operands follow the step counter, the first-path buffer entry and
  // the STS edge. The reset term covers the step counter, which the reset
  // clears without a clock edge.
  always_ff @(posedge clk) begin
    first_move_q         <= step_enable | buffer_enable[FIRST_PATH] | sts_edge_shift;
    first_partial_load_q <= first_enable;
  end

  assign first_enable = first_move_q | ~rst_n;

  fpc_clock_gate u_first_operand_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_operand_clk)
  );

  always_ff @(posedge first_operand_clk) begin
    first_operand_ipt <= step[1] ? first_ipt_q : first_ipt_i;
    first_operand_sts <= step[0] ? first_sts_i : first_sts_q;
  end

  fpc_clock_gate u_first_partial_gate (
    .clk         (clk),
    .enable      (first_partial_load_q),
    .test_enable (scan_en),
    .gated_clk   (first_partial_clk)
  );

  always_ff @(posedge first_partial_clk) begin
    first_partial_low  <= first_operand_ipt * $signed({1'b0, first_operand_sts[3:0]});
    first_partial_high <= first_operand_ipt * $signed(first_operand_sts[7:4]);
  end

  assign first_product = 17'(first_partial_low) + (17'(first_partial_high) <<< 4);
  assign zr_enable     = busy & (step >= STEP_ZR_FIRST) & (step <= STEP_ZR_LAST);
  assign zi_enable     = busy & (step >= STEP_ZI_FIRST) & (step <= STEP_ZI_LAST);

  fpc_clock_gate u_zr_gate (
    .clk         (clk),
    .enable      (zr_enable),
    .test_enable (scan_en),
    .gated_clk   (zr_clk)
  );

  fpc_clock_gate u_zi_gate (
    .clk         (clk),
    .enable      (zi_enable),
    .test_enable (scan_en),
    .gated_clk   (zi_clk)
  );

  always_ff @(posedge zr_clk) begin
    if (step == STEP_ZR_FIRST) begin
      zr <= 18'(first_product);
    end else begin
      zr <= zr + 18'(first_product);
    end
  end

  always_ff @(posedge zi_clk) begin
    if (step == STEP_ZI_FIRST) begin
      zi <= 18'(first_product);
    end else begin
      zi <= zi - 18'(first_product);
    end
  end

  // ==========================================================================
  // CORDIC phase
  // ==========================================================================
  // Each iteration takes two steps: even steps register the shifted values
  // and the angle, odd steps add them.
  assign cordic_window = busy & (step > STEP_CORDIC) & (step <= STEP_CORDIC_END);
  assign cordic_init   = busy & (step == STEP_CORDIC);
  assign shift_enable  = cordic_window & !step[0];
  assign rotate_enable = cordic_init | (cordic_window & step[0]);
  assign iteration     = step[4:1] - 4'd4;

  always_comb begin
    case (iteration)
      4'd0:    angle_next = 16'sd8192;
      4'd1:    angle_next = 16'sd4836;
      4'd2:    angle_next = 16'sd2555;
      4'd3:    angle_next = 16'sd1297;
      4'd4:    angle_next = 16'sd651;
      4'd5:    angle_next = 16'sd326;
      4'd6:    angle_next = 16'sd163;
      4'd7:    angle_next = 16'sd81;
      4'd8:    angle_next = 16'sd41;
      4'd9:    angle_next = 16'sd20;
      4'd10:   angle_next = 16'sd10;
      default: angle_next = 16'sd5;
    endcase
  end

  fpc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    x_shifted  <= x >>> iteration;
    y_shifted  <= y >>> iteration;
    angle      <= angle_next;
    y_negative <= y[20];
  end

  fpc_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_enable),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  // The angle wraps in 16 bits, which is the wrap of the phase difference.
  always_ff @(posedge rotate_clk) begin
    if (cordic_init) begin
      if (!zr[17]) begin
        x   <= 21'(zr);
        y   <= 21'(zi);
        phi <= 16'sd0;
      end else if (!zi[17]) begin
        x   <= 21'(zi);
        y   <= -21'(zr);
        phi <= 16'sd16384;
      end else begin
        x   <= -21'(zi);
        y   <= 21'(zr);
        phi <= -16'sd16384;
      end
    end else if (!y_negative) begin
      x   <= x + y_shifted;
      y   <= y - x_shifted;
      phi <= phi + angle;
    end else begin
      x   <= x - y_shifted;
      y   <= y + x_shifted;
      phi <= phi - angle;
    end
  end

  assign phi_absolute = phi[15] ? 17'(-17'(phi)) : 17'(phi);

  // ==========================================================================
  // Amplitude ratio and edge limit
  // ==========================================================================
  // One pipelined multiplier forms RATIO_LO*amp_sts, RATIO_HI*amp_sts and
  // then SAD_LIMIT*amp_ipt*amp_sts in two steps. A product issued with
  // scale_select[n] is in scale_product with scale_select[n+3].
  // The select shifts only while it holds a bit. The reset term clocks it
  // during reset, so that a simulation that starts with the reset already
  // low still clears it.
  fpc_clock_gate u_scale_select_gate (
    .clk         (clk),
    .enable      (amplitude_enable | (|scale_select) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_select_clk)
  );

  always_ff @(posedge scale_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_select <= '0;
    end else begin
      scale_select <= {scale_select[6:0], amplitude_enable};
    end
  end

  always_comb begin
    scale_operand_next   = '0;
    scale_amplitude_next = '0;
    if (scale_select[0]) begin
      scale_operand_next   = 24'(cfg_ratio_lo);
      scale_amplitude_next = amp_sts;
    end
    if (scale_select[1]) begin
      scale_operand_next   = 24'(cfg_ratio_hi);
      scale_amplitude_next = amp_sts;
    end
    if (scale_select[2]) begin
      scale_operand_next   = 24'(cfg_sad_limit);
      scale_amplitude_next = amp_ipt;
    end
    if (scale_select[5]) begin
      scale_operand_next   = scale_product[23:0];
      scale_amplitude_next = amp_sts;
    end
  end

  // Without a select the operands are zero, so they are clocked in the
  // cycle of a select and in the one after it, which the select shows one
  // position further on. The reset term covers a select that the reset
  // cleared without a clock edge.
  assign scale_operand_enable = scale_select[0] | scale_select[1] | scale_select[2] | scale_select[3]
                              | scale_select[5] | scale_select[6] | ~rst_n;

  fpc_clock_gate u_scale_operand_gate (
    .clk         (clk),
    .enable      (scale_operand_enable),
    .test_enable (scan_en),
    .gated_clk   (scale_operand_clk)
  );

  always_ff @(posedge scale_operand_clk) begin
    scale_operand   <= scale_operand_next;
    scale_amplitude <= scale_amplitude_next;
  end

  always_ff @(posedge clk) begin
    scale_partial_load_q <= scale_operand_enable;
  end

  fpc_clock_gate u_scale_partial_gate (
    .clk         (clk),
    .enable      (scale_partial_load_q),
    .test_enable (scan_en),
    .gated_clk   (scale_partial_clk)
  );

  always_ff @(posedge scale_partial_clk) begin
    scale_partial_low  <= scale_operand * scale_amplitude[3:0];
    scale_partial_high <= scale_operand * scale_amplitude[7:4];
  end

  assign scale_enable = scale_select[2] | scale_select[3] | scale_select[4] | scale_select[7];

  fpc_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_product <= 32'(scale_partial_low) + (32'(scale_partial_high) << 4);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_fail      <= 1'b0;
      ratio_low_fail  <= 1'b0;
      ratio_high_fail <= 1'b0;
      phase_fail      <= 1'b0;
    end else begin
      if (busy & (step == 6'd1)) begin
        delta_fail <= (held_delta[11] ? 12'(-held_delta) : 12'(held_delta)) > 12'(cfg_fp_delta_max);
      end
      if (scale_select[3]) begin
        ratio_low_fail <= scale_product > 32'({amp_ipt, 8'd0});
      end
      if (scale_select[4]) begin
        ratio_high_fail <= 32'({amp_ipt, 8'd0}) > scale_product;
      end
      if (busy & (step == STEP_PHASE)) begin
        phase_fail <= phi_absolute > 17'(cfg_phase_max);
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  assign ratio_fail  = ratio_low_fail | ratio_high_fail;
  assign sad_fail    = {sad, 8'd0} > 33'(scale_product);
  assign zero_fp     = (amp_ipt == '0) | (amp_sts == '0);
  assign input_error = held_ipt_length_error | held_sts_length_error | held_ipt_index_error | held_sts_index_error | held_zero_max | zero_fp;
  assign attack      = phase_fail | ratio_fail | sad_fail | held_lag_range | delta_fail | held_lag_fail;

  assign verdict[0]     = !input_error & !attack & !mem_fault;
  assign verdict[1]     = attack;
  assign verdict[2]     = input_error | mem_fault;
  assign verdict[3]     = phase_fail;
  assign verdict[4]     = ratio_fail;
  assign verdict[5]     = sad_fail;
  assign verdict[6]     = held_lag_range;
  assign verdict[7]     = delta_fail;
  assign verdict[8]     = held_lag_fail;
  assign verdict[9]     = held_ipt_length_error;
  assign verdict[10]    = held_sts_length_error;
  assign verdict[11]    = held_ipt_index_error;
  assign verdict[12]    = held_sts_index_error;
  assign verdict[13]    = held_zero_max;
  assign verdict[14]    = zero_fp;
  assign verdict[15]    = mem_fault;
  assign verdict[23:16] = held_lag;
  assign verdict[31:24] = held_sequence;
  assign verdict[47:32] = phi;
  assign verdict[51:48] = held_exponent;
  assign verdict[63:52] = held_delta;

  // ==========================================================================
  // Verdict port
  // ==========================================================================
  // vrd_ready comes from a pin and only selects between two loads, so that it
  // passes one multiplexer on its way to the port register.
  assign port_load = vrd_ready ? pending : (pending & !vrd_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (finish) begin
      pending <= 1'b1;
    end else if (port_load) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= vrd_ready ? pending : (pending | vrd_valid);
    end
  end

  fpc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_data <= '0;
    end else begin
      vrd_data <= verdict;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle         <= 1'b1;
      verdict_load <= 1'b0;
    end else begin
      verdict_load <= port_load;
      if (go_accept) begin
        idle <= 1'b0;
      end else if (port_load) begin
        idle <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Metrics
  // ==========================================================================
  assign verdict_sad     = sad;
  assign verdict_amp_ipt = 16'(amp_ipt);
  assign verdict_amp_sts = 16'(amp_sts);
  assign verdict_peak    = held_peak;

endmodule
