// ----------------------------------------------------------------------------
// fpc_interp.sv  Shared 4-tap 8-phase interpolator
// ----------------------------------------------------------------------------
module fpc_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // fine lag
  input  logic [17*24-1:0]  magnitudes,
  input  logic [4:0]        best_lag,
  input  logic              fine_start,
  input  logic              magnitude_load,
  input  logic [4:0]        magnitude_element,
  input  logic              candidate_valid,
  input  logic              candidate_last,
  input  logic [3:0]        candidate_offset,
  output logic              fine_done,
  output logic [7:0]        refined_lag,
  output logic              lag_range,

  // fractional shift
  input  logic [5*16-1:0]   window_taps,
  input  logic              sample_valid,
  input  logic              sample_last,
  input  logic [4:0]        sample_index,
  output logic              edge_valid,
  output logic [4:0]        edge_index,
  output logic [8:0]        edge_i,
  output logic [8:0]        edge_q,
  output logic              shift_done
);

  // --------------------------------------------------------------------------
  // Operand packing
  // --------------------------------------------------------------------------
  // A window tap enters as q*2^17 + (i + 128), so I and Q are interpolated in
  // one pass: every 4-tap sum of I stays within +-2^16 and cannot disturb the
  // Q field. The +128 offset keeps the packing free of carries and comes back
  // as 256*128 in the sum. Differences to the centre tap use the fact that
  // each phase sums to 256:
  //   K = 256*x0 + h1*(x1 - x0) - |h-1|*(x-1 - x0) - |h2|*(x2 - x0)
  // ROUNDING adds 128 to both fields and removes the offset, so the low 17
  // bits hold I + 128 and the upper bits Q + 128. A constant added to all
  // fine-lag candidates does not change their order.
  localparam logic signed [34:0] ROUNDING = 35'sd128 - 35'sd32768 + (35'sd128 <<< 17);

  logic [23:0]        magnitude_q [5];
  logic               magnitude_clk;
  logic [23:0]        magnitude_selected;
  logic [25:0]        source [5];
  logic               magnitude_mode_q;
  logic [3:0]         offset;
  logic [3:0]         fine_offset_q;
  logic signed [4:0]  best_lag_q;
  logic               result_enable;
  logic               result_clk;
  logic               result_load_q;
  logic               refined_clk;
  logic               input_clk;
  logic               input_enable;
  logic [3:0]         load_delay;
  logic               stage1_clk;
  logic               stage2_clk;
  logic               stage3_clk;
  logic               edge_clk;

  // --------------------------------------------------------------------------
  // Magnitudes around the best lag
  // --------------------------------------------------------------------------
  always_comb begin
    magnitude_selected = '0;
    for (int e = 0; e < 17; e++) begin
      if (magnitude_element == 5'(e)) begin
        magnitude_selected = magnitudes[24*e +: 24];
      end
    end
  end

  fpc_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_load),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int i = 0; i < 4; i++) begin
      magnitude_q[i] <= magnitude_q[i + 1];
    end
    magnitude_q[4] <= magnitude_selected;
  end

  // --------------------------------------------------------------------------
  // Stage 0: operand register
  // --------------------------------------------------------------------------
  // Each candidate follows a magnitude load or another candidate, and a
  // sample never does, so this flag marks the candidates one cycle ahead. It
  // selects the operands instead of candidate_valid, which comes late from
  // the sequencer counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_mode_q <= 1'b0;
    end else begin
      magnitude_mode_q <= magnitude_load || candidate_valid;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_source
    logic [7:0] tap_i;
    logic [7:0] tap_q;

    assign tap_i     = window_taps[16*i +: 8];
    assign tap_q     = window_taps[16*i + 8 +: 8];
    assign source[i] = magnitude_mode_q ? {2'b00, magnitude_q[i]}
                                        : {tap_q[7], tap_q, 9'd0, ~tap_i[7], tap_i[6:0]};
  end

  assign offset = magnitude_mode_q ? candidate_offset : fine_offset_q;

  logic signed [25:0] tap_next [4];
  logic signed [25:0] tap0_q [4];
  logic        [2:0]  phase0_q;
  logic               fine0_q;
  logic               frac0_q;
  logic               last0_q;
  logic        [4:0]  index0_q;

  assign input_enable = candidate_valid || sample_valid;

  fpc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // The tap select sits ahead of the stage 0 register, so that its fanout
  // of 104 select inputs stays off the subtractors of stage 1.
  for (genvar t = 0; t < 4; t++) begin : gen_tap
    assign tap_next[t] = offset[3] ? source[t] : source[t + 1];
  end

  always_ff @(posedge input_clk) begin
    tap0_q      <= tap_next;
    phase0_q    <= offset[2:0];
    index0_q    <= magnitude_mode_q ? {1'b0, candidate_offset} : sample_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine0_q <= 1'b0;
      frac0_q <= 1'b0;
      last0_q <= 1'b0;
    end else begin
      fine0_q <= candidate_valid;
      frac0_q <= sample_valid && !candidate_valid;
      last0_q <= candidate_valid ? candidate_last : sample_last;
    end
  end

  // Stage loads
  // Stage n is clocked n cycles after the stage 0 enable. The stages are also
  // clocked during reset, as they were without the gates. The delay has no
  // reset, so that it stays exact across a reset.
  always_ff @(posedge clk) begin
    load_delay <= {load_delay[2:0], input_enable | ~rst_n};
  end

  fpc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (load_delay[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  fpc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (load_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  fpc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (load_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  fpc_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (load_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: differences to the centre tap
  // --------------------------------------------------------------------------
  // kernel magnitudes |h[p][-1]|, h[p][1] and |h[p][2]| by phase p
  localparam logic [4:0] BEFORE_GAIN [8] = '{5'd0, 5'd12, 5'd18,  5'd19,  5'd16,  5'd11,  5'd6,   5'd2};
  localparam logic [7:0] AFTER_GAIN  [8] = '{8'd0, 8'd23, 8'd58,  8'd100, 8'd144, 8'd186, 8'd222, 8'd247};
  localparam logic [4:0] SECOND_GAIN [8] = '{5'd0, 5'd2,  5'd6,   5'd11,  5'd16,  5'd19,  5'd18,  5'd12};

  logic signed [25:0] centre1_q;
  logic signed [25:0] before1_q;
  logic signed [25:0] after1_q;
  logic signed [25:0] second1_q;
  logic        [4:0]  before_gain1_q;
  logic        [7:0]  after_gain1_q;
  logic        [4:0]  second_gain1_q;

  always_ff @(posedge stage1_clk) begin
    centre1_q      <= tap0_q[1];
    before1_q      <= tap0_q[0] - tap0_q[1];
    after1_q       <= tap0_q[2] - tap0_q[1];
    second1_q      <= tap0_q[3] - tap0_q[1];
    before_gain1_q <= BEFORE_GAIN[phase0_q];
    after_gain1_q  <= AFTER_GAIN[phase0_q];
    second_gain1_q <= SECOND_GAIN[phase0_q];
  end

  // --------------------------------------------------------------------------
  // Stage 2: coefficient products
  // --------------------------------------------------------------------------
  logic signed [34:0] centre2_q;
  logic signed [34:0] after2_q;
  logic signed [31:0] before2_q;
  logic signed [31:0] second2_q;

  always_ff @(posedge stage2_clk) begin
    centre2_q <= (35'(centre1_q) <<< 8) + ROUNDING;
    after2_q  <= 35'(after1_q) * $signed({1'b0, after_gain1_q});
    before2_q <= 32'(before1_q) * $signed({1'b0, before_gain1_q});
    second2_q <= 32'(second1_q) * $signed({1'b0, second_gain1_q});
  end

  // --------------------------------------------------------------------------
  // Stage 3: sum
  // --------------------------------------------------------------------------
  logic signed [34:0] sum3_q;

  always_ff @(posedge stage3_clk) begin
    sum3_q <= centre2_q + after2_q - 35'(before2_q) - 35'(second2_q);
  end

  // tags for stages 1 to 3
  logic [2:0] fine_tag_q;
  logic [2:0] frac_tag_q;
  logic [2:0] last_tag_q;
  logic [2:0][4:0] index_tag_q;   // packed, as it is written under three clock gates

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_tag_q <= '0;
      frac_tag_q <= '0;
      last_tag_q <= '0;
    end else begin
      fine_tag_q <= {fine_tag_q[1:0], fine0_q};
      frac_tag_q <= {frac_tag_q[1:0], frac0_q};
      last_tag_q <= {last_tag_q[1:0], last0_q};
    end
  end

  always_ff @(posedge stage1_clk) begin
    index_tag_q[0] <= index0_q;
  end

  always_ff @(posedge stage2_clk) begin
    index_tag_q[1] <= index_tag_q[0];
  end

  always_ff @(posedge stage3_clk) begin
    index_tag_q[2] <= index_tag_q[1];
  end

  // --------------------------------------------------------------------------
  // Stage 4: best fine offset
  // --------------------------------------------------------------------------
  // Candidates arrive from d = -7 upward, and a tie keeps the smaller d.
  logic signed [34:0] best_sum_q;
  logic               candidate_first;
  logic               candidate_better;
  logic               best_clk;

  assign candidate_first  = index_tag_q[2][3:0] == 4'b1001;
  assign candidate_better = fine_tag_q[2] && (candidate_first || (sum3_q > best_sum_q));

  fpc_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (candidate_better),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sum_q <= sum3_q;
  end

  // The reset term clears these registers in a simulation that starts with
  // the reset already low.
  assign result_enable = fine_start || candidate_better || !rst_n;

  fpc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_offset_q <= '0;
      best_lag_q    <= '0;
    end else if (fine_start) begin
      fine_offset_q <= '0;
      best_lag_q    <= $signed(best_lag);
    end else begin
      fine_offset_q <= index_tag_q[2][3:0];
    end
  end

  // The refined lag follows the results one cycle later. The load flag has
  // no reset, so that it stays exact across a reset.
  always_ff @(posedge clk) begin
    result_load_q <= result_enable;
  end

  fpc_clock_gate u_refined_gate (
    .clk         (clk),
    .enable      (result_load_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (refined_clk)
  );

  always_ff @(posedge refined_clk or negedge rst_n) begin
    if (!rst_n) begin
      refined_lag <= '0;
      lag_range   <= 1'b0;
    end else begin
      refined_lag <= 8'({best_lag_q, 3'd0}) + 8'($signed(fine_offset_q));
      lag_range   <= (best_lag_q > 5'sd6) || (best_lag_q < -5'sd6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_done <= 1'b0;
    end else begin
      fine_done <= fine_tag_q[2] && last_tag_q[2];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: aligned edge tap
  // --------------------------------------------------------------------------
  logic [17:0] quadrature_rounded;

  assign quadrature_rounded = sum3_q[34:17] + 18'(sum3_q[16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      shift_done <= 1'b0;
    end else begin
      edge_valid <= frac_tag_q[2];
      shift_done <= frac_tag_q[2] && last_tag_q[2];
    end
  end

  always_ff @(posedge edge_clk) begin
    edge_index <= index_tag_q[2];
    edge_i     <= sum3_q[16:8];
    edge_q     <= 9'(quadrature_rounded >> 8);
  end

endmodule
