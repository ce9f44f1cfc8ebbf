// ----------------------------------------------------------------------------
// fpc_seq.sv  Check sequencer
// ----------------------------------------------------------------------------
module fpc_seq #(
  parameter int LANES  = 8,
  parameter int CYCLES = (32 + LANES - 1) / LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // bank control
  input  logic              pair_ready,
  input  logic [9:0]        pair_ipt_fp_index,
  input  logic [8:0]        pair_ipt_beats,
  input  logic              pair_ipt_length_error,
  input  logic              pair_ipt_index_error,
  input  logic [9:0]        pair_sts_fp_index,
  input  logic [8:0]        pair_sts_beats,
  input  logic              pair_sts_length_error,
  input  logic              pair_sts_index_error,
  output logic              pair_start,
  output logic              pair_release,
  output logic              idle,

  // configuration shadow
  input  logic              cfg_valid,
  input  logic [15:0]       cfg_phase_max,
  input  logic [15:0]       cfg_ratio_lo,
  input  logic [15:0]       cfg_ratio_hi,
  input  logic [15:0]       cfg_sad_limit,
  input  logic [9:0]        cfg_fp_delta_max,
  input  logic [7:0]        cfg_lag_max,
  input  logic [10:0]       cfg_origin,

  // window loader
  output logic [9:0]        load_ipt_fp_index,
  output logic [8:0]        load_ipt_beats,
  output logic [9:0]        load_sts_fp_index,
  output logic [8:0]        load_sts_beats,
  output logic              maximum_clear,
  output logic              ipt_request,
  output logic              ipt_request_pass2,
  output logic              ipt_request_last,
  output logic [5:0]        ipt_element,
  output logic              sts_request,
  output logic              sts_request_pass2,
  output logic              sts_request_last,
  output logic [4:0]        sts_element,
  input  logic [3:0]        exponent,
  input  logic              zero_max,
  input  logic              ipt_tap_last,
  input  logic              sts_tap_last,

  // lag shifter, reduction and peak
  output logic              ipt_rotate,
  output logic              operand_load,
  output logic [CYCLES-1:0] operand_select,
  output logic              op_valid,
  output logic              op_first,
  output logic              op_last,
  output logic              sweep_start,
  input  logic              sweep_done,
  input  logic [4:0]        best_lag,

  // interpolator
  output logic              fine_start,
  output logic              magnitude_load,
  output logic [4:0]        magnitude_element,
  output logic              candidate_valid,
  output logic              candidate_last,
  output logic [3:0]        candidate_offset,
  input  logic              fine_done,
  output logic              sample_valid,
  output logic              sample_last,
  output logic [4:0]        sample_index,
  input  logic              shift_done,

  // compare
  input  logic              compare_idle,
  output logic              go,
  output logic [9:0]        check_ipt_fp_index,
  output logic [9:0]        check_sts_fp_index,
  output logic              check_ipt_length_error,
  output logic              check_sts_length_error,
  output logic              check_ipt_index_error,
  output logic              check_sts_index_error,
  output logic              check_zero_max,
  output logic [3:0]        check_exponent,
  output logic [7:0]        check_sequence,
  output logic [15:0]       check_phase_max,
  output logic [15:0]       check_ratio_lo,
  output logic [15:0]       check_ratio_hi,
  output logic [15:0]       check_sad_limit,
  output logic [9:0]        check_fp_delta_max,
  output logic [7:0]        check_lag_max,
  output logic [10:0]       check_origin
);

  // --------------------------------------------------------------------------
  // Schedule constants
  // --------------------------------------------------------------------------
  // PASS_GAP idle cycles between the passes let the rounding constants of
  // the last pass-1 tap settle before the first pass-2 tap is rounded. One
  // cycle is exactly enough, because the window loader registers the
  // constants straight from the block maximum.
  localparam int IPT_TAPS  = 48;
  localparam int STS_TAPS  = 32;
  localparam int PASS_GAP  = 1;
  localparam int LAGS      = 17;
  localparam int LOADS     = 5;
  localparam int FINE_LAST = LOADS + 15 - 1;
  localparam int SAMPLES   = 32;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_PASS1,
    FRONT_GAP,
    FRONT_PASS2
  } front_state_t;

  typedef enum logic [1:0] {
    STREAM_WAIT,
    STREAM_READ,
    STREAM_DONE,
    STREAM_WRITTEN
  } stream_state_t;

  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_SWEEP,
    BACK_PEAK,
    BACK_FINE,
    BACK_SHIFT,
    BACK_DRAIN,
    BACK_GO
  } back_state_t;

  front_state_t  front_state_q;
  stream_state_t ipt_state_q;
  stream_state_t sts_state_q;
  back_state_t   back_state_q;

  logic [5:0] front_count_q;
  logic [5:0] ipt_count_q;
  logic [4:0] sts_count_q;
  logic       release_guard_q;
  logic       go_guard_q;
  logic       start;
  logic       handoff;
  logic       compare_free;
  logic       ipt_window_free;
  logic       sts_edge_free;
  logic       ipt_written;
  logic       sts_written;

  // --------------------------------------------------------------------------
  // Check start
  // --------------------------------------------------------------------------
  // Bank control sees pair_release one cycle late, so pair_ready is not
  // trusted for two cycles after it.
  assign start = front_state_q == FRONT_IDLE && pair_ready && cfg_valid
              && !pair_release && !release_guard_q;

  // go is masked for two cycles in the same way before compare_idle counts
  assign compare_free    = compare_idle && !go && !go_guard_q;
  assign ipt_window_free = back_state_q == BACK_DRAIN || back_state_q == BACK_GO || back_state_q == BACK_IDLE;
  assign sts_edge_free   = back_state_q == BACK_IDLE && compare_free;
  // A window counts as written in the cycle its last tap enters the shifter.
  assign ipt_written     = ipt_state_q == STREAM_WRITTEN || (ipt_state_q == STREAM_DONE && ipt_tap_last);
  assign sts_written     = sts_state_q == STREAM_WRITTEN || (sts_state_q == STREAM_DONE && sts_tap_last);
  assign handoff         = front_state_q == FRONT_PASS2 && ipt_written && sts_written;
  assign idle            = front_state_q == FRONT_IDLE && back_state_q == BACK_IDLE && compare_free
                        && !pair_start && !pair_release && !release_guard_q;

  // --------------------------------------------------------------------------
  // Front end: read passes
  // --------------------------------------------------------------------------
  logic front_pass1_last;
  logic front_gap_last;
  logic front_count_enable;
  logic ipt_count_enable;
  logic sts_count_enable;
  logic front_count_clk;
  logic ipt_count_clk;
  logic sts_count_clk;

  assign front_pass1_last   = front_state_q == FRONT_PASS1 && front_count_q == 6'(IPT_TAPS - 1);
  assign front_gap_last     = front_state_q == FRONT_GAP && front_count_q == 6'(PASS_GAP - 1);
  assign front_count_enable = front_state_q != FRONT_PASS2;
  assign ipt_count_enable   = front_gap_last || (front_state_q == FRONT_PASS2 && ipt_state_q == STREAM_READ);
  assign sts_count_enable   = front_gap_last || (front_state_q == FRONT_PASS2 && sts_state_q == STREAM_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state_q   <= FRONT_IDLE;
      ipt_state_q     <= STREAM_WAIT;
      sts_state_q     <= STREAM_WAIT;
      pair_start      <= 1'b0;
      pair_release    <= 1'b0;
      release_guard_q <= 1'b0;
      maximum_clear   <= 1'b0;
    end else begin
      pair_start      <= start;
      pair_release    <= handoff;
      release_guard_q <= pair_release;
      maximum_clear   <= start;

      case (front_state_q)
        FRONT_IDLE: begin
          if (start) begin
            front_state_q <= FRONT_PASS1;
          end
        end

        FRONT_PASS1: begin
          if (front_pass1_last) begin
            front_state_q <= FRONT_GAP;
          end
        end

        FRONT_GAP: begin
          if (front_gap_last) begin
            front_state_q <= FRONT_PASS2;
            ipt_state_q   <= STREAM_WAIT;
            sts_state_q   <= STREAM_WAIT;
          end
        end

        FRONT_PASS2: begin
          case (ipt_state_q)
            STREAM_WAIT:    if (ipt_window_free) ipt_state_q <= STREAM_READ;
            STREAM_READ:    if (ipt_count_q == 6'(IPT_TAPS - 1)) ipt_state_q <= STREAM_DONE;
            STREAM_DONE:    if (ipt_tap_last) ipt_state_q <= STREAM_WRITTEN;
            STREAM_WRITTEN: ;
          endcase

          case (sts_state_q)
            STREAM_WAIT:    if (sts_edge_free) sts_state_q <= STREAM_READ;
            STREAM_READ:    if (sts_count_q == 5'(STS_TAPS - 1)) sts_state_q <= STREAM_DONE;
            STREAM_DONE:    if (sts_tap_last) sts_state_q <= STREAM_WRITTEN;
            STREAM_WRITTEN: ;
          endcase

          if (handoff) begin
            front_state_q <= FRONT_IDLE;
          end
        end

        default: front_state_q <= FRONT_IDLE;
      endcase
    end
  end

  // Pass counters
  // The reset term in each enable clocks the counter during reset, so that a
  // simulation that starts with the reset already low still clears it.
  fpc_clock_gate u_front_count_gate (
    .clk         (clk),
    .enable      (front_count_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_count_clk)
  );

  fpc_clock_gate u_ipt_count_gate (
    .clk         (clk),
    .enable      (ipt_count_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ipt_count_clk)
  );

  fpc_clock_gate u_sts_count_gate (
    .clk         (clk),
    .enable      (sts_count_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sts_count_clk)
  );

  always_ff @(posedge front_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_count_q <= '0;
    end else if (front_state_q == FRONT_IDLE || front_pass1_last) begin
      front_count_q <= '0;
    end else begin
      front_count_q <= front_count_q + 6'd1;
    end
  end

  always_ff @(posedge ipt_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ipt_count_q <= '0;
    end else if (front_gap_last) begin
      ipt_count_q <= '0;
    end else begin
      ipt_count_q <= ipt_count_q + 6'd1;
    end
  end

  always_ff @(posedge sts_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_count_q <= '0;
    end else if (front_gap_last) begin
      sts_count_q <= '0;
    end else begin
      sts_count_q <= sts_count_q + 5'd1;
    end
  end

  // read requests
  always_comb begin
    ipt_request       = 1'b0;
    ipt_request_pass2 = 1'b0;
    ipt_request_last  = 1'b0;
    ipt_element       = front_count_q;
    sts_request       = 1'b0;
    sts_request_pass2 = 1'b0;
    sts_request_last  = 1'b0;
    sts_element       = front_count_q[4:0];

    if (front_state_q == FRONT_PASS1) begin
      ipt_request      = 1'b1;
      ipt_request_last = front_count_q == 6'(IPT_TAPS - 1);
      sts_request      = front_count_q < 6'(STS_TAPS);
      sts_request_last = front_count_q == 6'(STS_TAPS - 1);
    end

    if (front_state_q == FRONT_PASS2) begin
      ipt_element       = ipt_count_q;
      ipt_request       = ipt_state_q == STREAM_READ;
      ipt_request_pass2 = 1'b1;
      ipt_request_last  = ipt_count_q == 6'(IPT_TAPS - 1);
      sts_element       = sts_count_q;
      sts_request       = sts_state_q == STREAM_READ;
      sts_request_pass2 = 1'b1;
      sts_request_last  = sts_count_q == 5'(STS_TAPS - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Pair meta and configuration taken at the start
  // --------------------------------------------------------------------------
  logic       front_clk;
  logic [7:0] sequence_q;
  logic [7:0] front_sequence_q;
  logic       front_ipt_length_error_q;
  logic       front_sts_length_error_q;
  logic       front_ipt_index_error_q;
  logic       front_sts_index_error_q;
  logic [15:0] front_phase_max_q;
  logic [15:0] front_ratio_lo_q;
  logic [15:0] front_ratio_hi_q;
  logic [15:0] front_sad_limit_q;
  logic [9:0]  front_fp_delta_max_q;
  logic [7:0]  front_lag_max_q;
  logic [10:0] front_origin_q;

  // The reset term clocks these registers during reset as well, so that a
  // simulation that starts with the reset already low still clears them.
  fpc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q               <= '0;
      front_sequence_q         <= '0;
      load_ipt_fp_index        <= '0;
      load_ipt_beats           <= '0;
      load_sts_fp_index        <= '0;
      load_sts_beats           <= '0;
      front_ipt_length_error_q <= 1'b0;
      front_sts_length_error_q <= 1'b0;
      front_ipt_index_error_q  <= 1'b0;
      front_sts_index_error_q  <= 1'b0;
      front_phase_max_q        <= '0;
      front_ratio_lo_q         <= '0;
      front_ratio_hi_q         <= '0;
      front_sad_limit_q        <= '0;
      front_fp_delta_max_q     <= '0;
      front_lag_max_q          <= '0;
      front_origin_q           <= '0;
    end else begin
      sequence_q               <= sequence_q + 8'd1;
      front_sequence_q         <= sequence_q;
      load_ipt_fp_index        <= pair_ipt_fp_index;
      load_ipt_beats           <= pair_ipt_beats;
      load_sts_fp_index        <= pair_sts_fp_index;
      load_sts_beats           <= pair_sts_beats;
      front_ipt_length_error_q <= pair_ipt_length_error;
      front_sts_length_error_q <= pair_sts_length_error;
      front_ipt_index_error_q  <= pair_ipt_index_error;
      front_sts_index_error_q  <= pair_sts_index_error;
      front_phase_max_q        <= cfg_phase_max;
      front_ratio_lo_q         <= cfg_ratio_lo;
      front_ratio_hi_q         <= cfg_ratio_hi;
      front_sad_limit_q        <= cfg_sad_limit;
      front_fp_delta_max_q     <= cfg_fp_delta_max;
      front_lag_max_q          <= cfg_lag_max;
      front_origin_q           <= cfg_origin;
    end
  end

  // --------------------------------------------------------------------------
  // Pair meta and configuration of the check in the back end
  // --------------------------------------------------------------------------
  logic back_clk;

  fpc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (handoff || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sequence         <= '0;
      check_ipt_fp_index     <= '0;
      check_sts_fp_index     <= '0;
      check_ipt_length_error <= 1'b0;
      check_sts_length_error <= 1'b0;
      check_ipt_index_error  <= 1'b0;
      check_sts_index_error  <= 1'b0;
      check_zero_max         <= 1'b0;
      check_exponent         <= '0;
      check_phase_max        <= '0;
      check_ratio_lo         <= '0;
      check_ratio_hi         <= '0;
      check_sad_limit        <= '0;
      check_fp_delta_max     <= '0;
      check_lag_max          <= '0;
      check_origin           <= '0;
    end else begin
      check_sequence         <= front_sequence_q;
      check_ipt_fp_index     <= load_ipt_fp_index;
      check_sts_fp_index     <= load_sts_fp_index;
      check_ipt_length_error <= front_ipt_length_error_q;
      check_sts_length_error <= front_sts_length_error_q;
      check_ipt_index_error  <= front_ipt_index_error_q;
      check_sts_index_error  <= front_sts_index_error_q;
      check_zero_max         <= zero_max;
      check_exponent         <= exponent;
      check_phase_max        <= front_phase_max_q;
      check_ratio_lo         <= front_ratio_lo_q;
      check_ratio_hi         <= front_ratio_hi_q;
      check_sad_limit        <= front_sad_limit_q;
      check_fp_delta_max     <= front_fp_delta_max_q;
      check_lag_max          <= front_lag_max_q;
      check_origin           <= front_origin_q;
    end
  end

  // --------------------------------------------------------------------------
  // Back end: sweep, interpolation, compare
  // --------------------------------------------------------------------------
  logic [4:0]        lag_q;
  logic [CYCLES-1:0] cycle_q;
  logic [4:0]        back_count_q;
  logic [4:0]        rotate_count_q;
  logic              fine_issue_q;
  logic              fine_wait_q;
  logic signed [4:0] best_lag_q;
  logic              cycle_last;
  logic              lag_last;
  logic              sweep_rotate;
  logic              fine_rotate;
  logic              fine_in_range;

  assign cycle_last    = cycle_q[CYCLES-1];
  assign lag_last      = lag_q == 5'(LAGS - 1);
  assign sweep_rotate  = back_state_q == BACK_SWEEP && cycle_last && !lag_last;
  assign fine_rotate   = back_state_q == BACK_FINE && rotate_count_q != 5'd0;
  assign fine_in_range = $signed(best_lag) <= 5'sd6 && $signed(best_lag) >= -5'sd6;

  logic sweep_begin;
  logic peak_done;
  logic fine_leave;
  logic lag_enable;
  logic cycle_enable;
  logic back_count_enable;
  logic rotate_count_enable;
  logic lag_clk;
  logic cycle_clk;
  logic back_count_clk;
  logic rotate_count_clk;
  logic best_lag_clk;

  assign sweep_begin         = back_state_q == BACK_IDLE && handoff;
  assign peak_done           = back_state_q == BACK_PEAK && sweep_done;
  assign fine_leave          = back_state_q == BACK_FINE && !fine_rotate && !fine_wait_q;
  assign lag_enable          = sweep_begin || (back_state_q == BACK_SWEEP && cycle_last);
  assign cycle_enable        = sweep_begin || back_state_q == BACK_SWEEP;
  assign back_count_enable   = peak_done || fine_leave || (back_state_q == BACK_FINE && fine_issue_q)
                            || back_state_q == BACK_SHIFT;
  assign rotate_count_enable = peak_done || fine_rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_state_q <= BACK_IDLE;
      fine_issue_q <= 1'b0;
      fine_wait_q  <= 1'b0;
      go           <= 1'b0;
      go_guard_q   <= 1'b0;
      fine_start   <= 1'b0;
      sweep_start  <= 1'b0;
    end else begin
      go          <= 1'b0;
      go_guard_q  <= go;
      fine_start  <= 1'b0;
      sweep_start <= 1'b0;

      case (back_state_q)
        BACK_IDLE: begin
          if (handoff) begin
            back_state_q <= BACK_SWEEP;
            sweep_start  <= 1'b1;
          end
        end

        BACK_SWEEP: begin
          if (cycle_last && lag_last) begin
            back_state_q <= BACK_PEAK;
          end
        end

        BACK_PEAK: begin
          if (sweep_done) begin
            back_state_q <= BACK_FINE;
            fine_start   <= 1'b1;
            fine_issue_q <= fine_in_range;
            fine_wait_q  <= fine_in_range;
          end
        end

        BACK_FINE: begin
          if (fine_issue_q && back_count_q == 5'(FINE_LAST)) begin
            fine_issue_q <= 1'b0;
          end
          if (fine_done) begin
            fine_wait_q <= 1'b0;
          end
          if (!fine_rotate && !fine_wait_q) begin
            back_state_q <= BACK_SHIFT;
          end
        end

        BACK_SHIFT: begin
          if (back_count_q == 5'(SAMPLES - 1)) begin
            back_state_q <= BACK_DRAIN;
          end
        end

        BACK_DRAIN: begin
          if (shift_done) begin
            back_state_q <= BACK_GO;
          end
        end

        BACK_GO: begin
          if (compare_free) begin
            go           <= 1'b1;
            back_state_q <= BACK_IDLE;
          end
        end

        default: back_state_q <= BACK_IDLE;
      endcase
    end
  end

  // Sweep and fine-lag counters
  // The reset term in each enable clocks the counter during reset, so that a
  // simulation that starts with the reset already low still clears it.
  fpc_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (lag_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  fpc_clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (cycle_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  fpc_clock_gate u_back_count_gate (
    .clk         (clk),
    .enable      (back_count_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (back_count_clk)
  );

  fpc_clock_gate u_rotate_count_gate (
    .clk         (clk),
    .enable      (rotate_count_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotate_count_clk)
  );

  fpc_clock_gate u_best_lag_gate (
    .clk         (clk),
    .enable      (peak_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q <= '0;
    end else if (sweep_begin) begin
      lag_q <= '0;
    end else begin
      lag_q <= lag_q + 5'd1;
    end
  end

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else if (sweep_begin) begin
      cycle_q <= CYCLES'(1);
    end else begin
      cycle_q <= {cycle_q[CYCLES-2:0], cycle_q[CYCLES-1]};
    end
  end

  // Leaving the fine state clears the count even when it issues in that cycle.
  always_ff @(posedge back_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_count_q <= '0;
    end else if (peak_done || fine_leave) begin
      back_count_q <= '0;
    end else begin
      back_count_q <= back_count_q + 5'd1;
    end
  end

  always_ff @(posedge rotate_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_count_q <= '0;
    end else if (peak_done) begin
      rotate_count_q <= best_lag + 5'd8;
    end else begin
      rotate_count_q <= rotate_count_q - 5'd1;
    end
  end

  always_ff @(posedge best_lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_lag_q <= '0;
    end else begin
      best_lag_q <= $signed(best_lag);
    end
  end

  // sweep operands and flags aligned with the operand register
  assign operand_load   = back_state_q == BACK_SWEEP;
  assign operand_select = cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last  <= 1'b0;
    end else begin
      op_valid <= operand_load;
      op_first <= operand_load && cycle_q[0];
      op_last  <= operand_load && cycle_last;
    end
  end

  assign ipt_rotate = sweep_rotate || fine_rotate || sample_valid;

  // fine lag: five magnitude loads, then candidates d = -7 to 7
  assign magnitude_load    = fine_issue_q && back_count_q < 5'(LOADS);
  assign magnitude_element = 5'(best_lag_q + 5'sd6) + back_count_q;
  assign candidate_valid   = fine_issue_q && back_count_q >= 5'(LOADS);
  assign candidate_offset  = 4'(back_count_q - 5'(LOADS + 7));
  assign candidate_last    = back_count_q == 5'(FINE_LAST);

  // fractional shift: one packed I/Q sample per cycle
  assign sample_valid = back_state_q == BACK_SHIFT;
  assign sample_index = back_count_q;
  assign sample_last  = back_count_q == 5'(SAMPLES - 1);

endmodule
