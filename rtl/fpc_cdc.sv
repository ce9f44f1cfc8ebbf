// ----------------------------------------------------------------------------
// fpc_cdc.sv  Configuration and metrics clock crossing
// ----------------------------------------------------------------------------
module fpc_cdc (
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        scan_en,
  input  logic [15:0] stage_phase_max,
  input  logic [15:0] stage_ratio_lo,
  input  logic [15:0] stage_ratio_hi,
  input  logic [15:0] stage_sad_limit,
  input  logic [9:0]  stage_fp_delta_max,
  input  logic [7:0]  stage_lag_max,
  input  logic [10:0] stage_origin,
  input  logic        commit,
  output logic        copy_busy,
  output logic        core_configured,
  output logic        metrics_new,
  output logic [63:0] metrics_verdict,
  output logic [24:0] metrics_sad,
  output logic [15:0] metrics_amp_ipt,
  output logic [15:0] metrics_amp_sts,
  output logic [23:0] metrics_peak,
  input  logic        mbist_start,
  output logic        mbist_running,
  output logic        mbist_done,
  output logic        mbist_pass,
  output logic        mbist_refused,
  output logic        mbist_aborted,
  output logic        mbist_mem_fault,
  output logic [3:0]  mbist_fail,
  output logic [75:0] mbist_records,
  input  logic        core_clk,
  input  logic        c_rst_n,
  output logic        cfg_valid,
  output logic [15:0] cfg_phase_max,
  output logic [15:0] cfg_ratio_lo,
  output logic [15:0] cfg_ratio_hi,
  output logic [15:0] cfg_sad_limit,
  output logic [9:0]  cfg_fp_delta_max,
  output logic [7:0]  cfg_lag_max,
  output logic [10:0] cfg_origin,
  output logic        cfg_mem_fault,
  output logic        mem_fault_restore,
  output logic        start_request,
  input  logic        start_acknowledge,
  input  logic        start_open,
  input  logic        status_send,
  input  logic        testing,
  output logic        status_busy,
  input  logic        test_done,
  input  logic        test_pass,
  input  logic        test_refused,
  input  logic        test_mem_fault,
  input  logic [3:0]  test_fail,
  input  logic [75:0] test_records,
  input  logic        verdict_load,
  input  logic [63:0] verdict_data,
  input  logic [24:0] verdict_sad,
  input  logic [15:0] verdict_amp_ipt,
  input  logic [15:0] verdict_amp_sts,
  input  logic [23:0] verdict_peak
);

  // Both copies use a four-phase level handshake. A level survives a reset of
  // either side: the side that stays up sees the other's request or
  // acknowledge return to 0, whereas a toggle scheme would lose its parity.
  // The sender changes its data only while it has seen the acknowledge low,
  // which the receiver drives low only once it has seen the request low.

  typedef enum logic [2:0] {
    COPY_IDLE    = 3'd0,
    COPY_LOAD    = 3'd1,
    COPY_REQUEST = 3'd2,
    COPY_RELEASE = 3'd3,
    COPY_START   = 3'd4
  } copy_state_t;

  copy_state_t config_state_q;
  copy_state_t config_state_next;
  logic        config_request_q;
  logic        config_acknowledge_sync;
  logic        configured_sync;
  logic        reload_pending_q;
  logic        send_pending_q;
  logic        copy_busy_q;
  logic        transfer_load;
  logic        transfer_clk;

  logic [15:0] transfer_phase_max_q;
  logic [15:0] transfer_ratio_lo_q;
  logic [15:0] transfer_ratio_hi_q;
  logic [15:0] transfer_sad_limit_q;
  logic [9:0]  transfer_fp_delta_max_q;
  logic [7:0]  transfer_lag_max_q;
  logic [10:0] transfer_origin_q;

  logic        config_request_sync;
  logic        config_acknowledge_q;
  logic        cfg_valid_q;
  logic        shadow_load;
  logic        shadow_clk;

  logic [15:0] shadow_phase_max_q;
  logic [15:0] shadow_ratio_lo_q;
  logic [15:0] shadow_ratio_hi_q;
  logic [15:0] shadow_sad_limit_q;
  logic [9:0]  shadow_fp_delta_max_q;
  logic [7:0]  shadow_lag_max_q;
  logic [10:0] shadow_origin_q;

  copy_state_t metrics_state_q;
  copy_state_t metrics_state_next;
  logic        metrics_request_q;
  logic        metrics_acknowledge_sync;
  logic        verdict_pending_q;
  logic        catch_clk;
  logic        hold_load;
  logic        hold_clk;

  logic [63:0] catch_verdict_q;
  logic [24:0] catch_sad_q;
  logic [15:0] catch_amp_ipt_q;
  logic [15:0] catch_amp_sts_q;
  logic [23:0] catch_peak_q;

  logic [63:0] hold_verdict_q;
  logic [24:0] hold_sad_q;
  logic [15:0] hold_amp_ipt_q;
  logic [15:0] hold_amp_sts_q;
  logic [23:0] hold_peak_q;

  logic        metrics_request_sync;
  logic        metrics_acknowledge_q;
  logic        metrics_load;
  logic        metrics_new_q;
  logic        metrics_clk;

  logic [63:0] metrics_verdict_q;
  logic [24:0] metrics_sad_q;
  logic [15:0] metrics_amp_ipt_q;
  logic [15:0] metrics_amp_sts_q;
  logic [23:0] metrics_peak_q;

  logic        transfer_mem_fault_q;
  logic        shadow_mem_fault_q;
  logic        mem_fault_restore_q;
  logic        start_request_q;
  logic        start_pending_q;
  logic        start_acknowledge_sync;
  logic        start_open_sync;
  logic        mbist_running_q;
  logic        mbist_aborted_q;
  logic        start_accept;
  logic        start_abort;
  logic        start_answer;
  logic        start_closing_q;
  logic        start_delayed_q;
  logic        status_load;
  logic        answer_load;
  logic        status_request_q;
  logic        status_acknowledge_sync;
  logic        status_pending_q;
  logic        answer_pending_q;
  logic        status_reset_q;
  logic        status_hold_load;
  logic        status_hold_clk;
  logic        hold_answer_q;
  logic        hold_reset_q;
  logic        hold_done_q;
  logic        hold_pass_q;
  logic        hold_refused_q;
  logic        hold_mem_fault_q;
  logic [3:0]  hold_fail_q;
  logic        status_request_sync;
  logic        status_acknowledge_q;
  logic        status_clk;
  logic        mbist_done_q;
  logic        mbist_pass_q;
  logic        mbist_refused_q;
  logic        mbist_mem_fault_q;
  logic [3:0]  mbist_fail_q;
  logic [75:0] mbist_records_q;

  // ==========================================================================
  // Configuration copy, pclk side
  // ==========================================================================

  // The acknowledge synchronizer resets to the busy value, so that after an
  // APB reset the copy logic waits for the core's real acknowledge to be low
  // and never takes a stale one for the answer to a new request.
  fpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_config_acknowledge_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (config_acknowledge_q),
    .q     (config_acknowledge_sync)
  );

  fpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_configured_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (cfg_valid_q),
    .q     (configured_sync)
  );

  // Copy sequence
  // A COMMIT reloads the transfer set from the staging set and sends it. A
  // core that reports no valid set gets the transfer set as it stands.
  always_comb begin
    config_state_next = config_state_q;
    case (config_state_q)
      COPY_START:   config_state_next = COPY_LOAD;
      COPY_IDLE:    if (reload_pending_q) config_state_next = COPY_LOAD;
                    else if (send_pending_q || !configured_sync) config_state_next = COPY_REQUEST;
      COPY_LOAD:    config_state_next = COPY_RELEASE;
      COPY_REQUEST: if (config_acknowledge_sync) config_state_next = COPY_RELEASE;
      COPY_RELEASE: if (!config_acknowledge_sync) config_state_next = COPY_IDLE;
      default:      config_state_next = COPY_START;
    endcase
  end

  // After an APB reset the staging set still holds its reset values in the
  // second cycle, when the load takes them, because the earliest APB write
  // lands in the third. The load cannot meet a core load of the old set: the
  // request fell with the reset, and the core has seen it low long before the
  // minimum reset length and the release synchronizer have passed.
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      config_state_q   <= COPY_START;
      config_request_q <= 1'b0;
      reload_pending_q <= 1'b0;
      send_pending_q   <= 1'b0;
      copy_busy_q      <= 1'b0;
    end else begin
      config_state_q   <= config_state_next;
      config_request_q <= config_state_q == COPY_REQUEST;
      reload_pending_q <= commit | (reload_pending_q & (config_state_q != COPY_IDLE));
      send_pending_q   <= (config_state_q == COPY_LOAD) | (send_pending_q & (config_state_next != COPY_REQUEST));
      copy_busy_q      <= commit | reload_pending_q | send_pending_q | (config_state_q != COPY_IDLE);
    end
  end

  // Transfer set
  // It has no reset, so an APB reset during a copy leaves the set that the
  // core may still be loading intact. It loads only with no copy in flight.
  assign transfer_load = config_state_q == COPY_LOAD;

  fpc_clock_gate u_transfer_gate (
    .clk         (pclk),
    .enable      (transfer_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_phase_max_q    <= stage_phase_max;
    transfer_ratio_lo_q     <= stage_ratio_lo;
    transfer_ratio_hi_q     <= stage_ratio_hi;
    transfer_sad_limit_q    <= stage_sad_limit;
    transfer_fp_delta_max_q <= stage_fp_delta_max;
    transfer_lag_max_q      <= stage_lag_max;
    transfer_origin_q       <= stage_origin;
  end

  // The memory fault flag travels with every copy as it stands when the
  // request rises, and is held until the request falls. Like the transfer
  // set it has no reset.

  always_ff @(posedge pclk) begin
    if (config_state_next == COPY_REQUEST && config_state_q != COPY_REQUEST) begin
      transfer_mem_fault_q <= mbist_mem_fault_q;
    end
  end

  assign copy_busy       = copy_busy_q;
  assign core_configured = configured_sync;

  // ==========================================================================
  // Configuration copy, core side
  // ==========================================================================

  fpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_config_request_sync (
    .clk   (core_clk),
    .rst_n (c_rst_n),
    .d     (config_request_q),
    .q     (config_request_sync)
  );

  assign shadow_load = config_request_sync & ~config_acknowledge_q;

  always_ff @(posedge core_clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      config_acknowledge_q <= 1'b0;
      cfg_valid_q          <= 1'b0;
    end else begin
      config_acknowledge_q <= config_request_sync;
      cfg_valid_q          <= cfg_valid_q | shadow_load;
    end
  end

  fpc_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // The restore pulse marks the first copy after a core reset

  always_ff @(posedge core_clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      mem_fault_restore_q <= 1'b0;
    end else begin
      mem_fault_restore_q <= shadow_load & ~cfg_valid_q;
    end
  end

  always_ff @(posedge shadow_clk) begin
    shadow_mem_fault_q    <= transfer_mem_fault_q;
    shadow_phase_max_q    <= transfer_phase_max_q;
    shadow_ratio_lo_q     <= transfer_ratio_lo_q;
    shadow_ratio_hi_q     <= transfer_ratio_hi_q;
    shadow_sad_limit_q    <= transfer_sad_limit_q;
    shadow_fp_delta_max_q <= transfer_fp_delta_max_q;
    shadow_lag_max_q      <= transfer_lag_max_q;
    shadow_origin_q       <= transfer_origin_q;
  end

  assign cfg_valid         = cfg_valid_q;
  assign cfg_mem_fault     = shadow_mem_fault_q;
  assign mem_fault_restore = mem_fault_restore_q;
  assign cfg_phase_max    = shadow_phase_max_q;
  assign cfg_ratio_lo     = shadow_ratio_lo_q;
  assign cfg_ratio_hi     = shadow_ratio_hi_q;
  assign cfg_sad_limit    = shadow_sad_limit_q;
  assign cfg_fp_delta_max = shadow_fp_delta_max_q;
  assign cfg_lag_max      = shadow_lag_max_q;
  assign cfg_origin       = shadow_origin_q;

  // ==========================================================================
  // Metrics copy, core side
  // ==========================================================================

  // Newest verdict
  // Every verdict is caught here. Only the newest one waiting is copied when
  // the hold register frees, so verdicts faster than copies overwrite.
  fpc_clock_gate u_catch_gate (
    .clk         (core_clk),
    .enable      (verdict_load),
    .test_enable (scan_en),
    .gated_clk   (catch_clk)
  );

  always_ff @(posedge catch_clk) begin
    catch_verdict_q <= verdict_data;
    catch_sad_q     <= verdict_sad;
    catch_amp_ipt_q <= verdict_amp_ipt;
    catch_amp_sts_q <= verdict_amp_sts;
    catch_peak_q    <= verdict_peak;
  end

  fpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_metrics_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (c_rst_n),
    .d     (metrics_acknowledge_q),
    .q     (metrics_acknowledge_sync)
  );

  always_comb begin
    metrics_state_next = metrics_state_q;
    case (metrics_state_q)
      COPY_IDLE:    if (verdict_pending_q) metrics_state_next = COPY_LOAD;
      COPY_LOAD:    metrics_state_next = COPY_REQUEST;
      COPY_REQUEST: if (metrics_acknowledge_sync) metrics_state_next = COPY_RELEASE;
      COPY_RELEASE: if (!metrics_acknowledge_sync) metrics_state_next = COPY_IDLE;
      default:      metrics_state_next = COPY_RELEASE;
    endcase
  end

  // After a core reset the hold register is not reloaded before a new pair
  // has been checked, hundreds of cycles later, so a request that the pclk
  // side had half seen when the reset struck still finds it unchanged.
  always_ff @(posedge core_clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      metrics_state_q   <= COPY_RELEASE;
      metrics_request_q <= 1'b0;
      verdict_pending_q <= 1'b0;
    end else begin
      metrics_state_q   <= metrics_state_next;
      metrics_request_q <= metrics_state_q == COPY_REQUEST;
      verdict_pending_q <= verdict_load | (verdict_pending_q & (metrics_state_q != COPY_IDLE));
    end
  end

  // Hold register
  // It has no reset and changes only in the load step, while no copy is in
  // flight.
  assign hold_load = metrics_state_q == COPY_LOAD;

  fpc_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_verdict_q <= catch_verdict_q;
    hold_sad_q     <= catch_sad_q;
    hold_amp_ipt_q <= catch_amp_ipt_q;
    hold_amp_sts_q <= catch_amp_sts_q;
    hold_peak_q    <= catch_peak_q;
  end

  // ==========================================================================
  // Metrics copy, pclk side
  // ==========================================================================

  fpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_metrics_request_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (metrics_request_q),
    .q     (metrics_request_sync)
  );

  assign metrics_load = metrics_request_sync & ~metrics_acknowledge_q;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      metrics_acknowledge_q <= 1'b0;
      metrics_new_q         <= 1'b0;
    end else begin
      metrics_acknowledge_q <= metrics_request_sync;
      metrics_new_q         <= metrics_load;
    end
  end

  fpc_clock_gate u_metrics_gate (
    .clk         (pclk),
    .enable      (metrics_load),
    .test_enable (scan_en),
    .gated_clk   (metrics_clk)
  );

  always_ff @(posedge metrics_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      metrics_verdict_q <= 64'd0;
      metrics_sad_q     <= 25'd0;
      metrics_amp_ipt_q <= 16'd0;
      metrics_amp_sts_q <= 16'd0;
      metrics_peak_q    <= 24'd0;
    end else begin
      metrics_verdict_q <= hold_verdict_q;
      metrics_sad_q     <= hold_sad_q;
      metrics_amp_ipt_q <= hold_amp_ipt_q;
      metrics_amp_sts_q <= hold_amp_sts_q;
      metrics_peak_q    <= hold_peak_q;
    end
  end

  // metrics_new is high in the first cycle in which metrics_* hold the new verdict
  assign metrics_new     = metrics_new_q;
  assign metrics_verdict = metrics_verdict_q;
  assign metrics_sad     = metrics_sad_q;
  assign metrics_amp_ipt = metrics_amp_ipt_q;
  assign metrics_amp_sts = metrics_amp_sts_q;
  assign metrics_peak    = metrics_peak_q;

  // ==========================================================================
  // Memory test start, pclk side
  // ==========================================================================

  // START has its own four-phase handshake. The core's acknowledge rises
  // only after the test's answer has landed here, so an acknowledge seen
  // while a START is unanswered, other than the tail of the previous
  // handshake, means that a core reset met it. Such a START is aborted,
  // whether its request had risen or not.

  fpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_acknowledge_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (start_acknowledge),
    .q     (start_acknowledge_sync)
  );

  // An APB reset drops the request while the core may still be in the
  // handshake of an earlier START, with its acknowledge low until that
  // START's answer. The core's open flag tells this apart from an idle core.
  fpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_open_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (start_open),
    .q     (start_open_sync)
  );

  // A core reset in the closing handshake only prolongs an acknowledge that
  // is already high, so a START written in that window is aborted by the
  // first status copy after a core reset. That copy always lands before the
  // core can take a request, and the request falls with the abort.
  assign start_accept = mbist_start & ~mbist_running_q;
  assign start_abort  = mbist_running_q & ((start_acknowledge_sync & ~start_closing_q)
                                         | (start_delayed_q & status_load & hold_reset_q));

  // Only an answer that arrives after this START's request went out is its
  // own. One that lands while the flag is closing belongs to the START
  // before an APB reset.
  assign start_answer = answer_load & ~start_closing_q;

  // The closing flag covers the tail of the previous handshake, and after an
  // APB reset any handshake that the core still holds open.
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      start_closing_q <= 1'b1;
      start_delayed_q <= 1'b0;
      start_pending_q <= 1'b0;
      start_request_q <= 1'b0;
      mbist_running_q <= 1'b0;
      mbist_aborted_q <= 1'b0;
    end else begin
      start_closing_q <= answer_load | start_abort
                       | (start_closing_q & (start_request_q | start_acknowledge_sync | start_open_sync));
      start_delayed_q <= start_accept ? start_closing_q : start_delayed_q;
      start_pending_q <= start_accept | (start_pending_q & ~(start_request_q & ~start_closing_q) & ~start_abort);
      if (start_acknowledge_sync | start_abort) begin
        start_request_q <= 1'b0;
      end else if (start_pending_q & ~start_closing_q) begin
        start_request_q <= 1'b1;
      end

      if (start_accept) begin
        mbist_running_q <= 1'b1;
        mbist_aborted_q <= 1'b0;
      end else if (start_answer) begin
        mbist_running_q <= 1'b0;
      end else if (start_abort) begin
        mbist_running_q <= 1'b0;
        mbist_aborted_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Memory test start, core side
  // ==========================================================================

  // The synchronizer resets to 1, so that after a core reset the
  // acknowledge, also reset to 1, stays up until the request is truly seen
  // low, and a request that was high throughout is never run.
  fpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_request_sync (
    .clk   (core_clk),
    .rst_n (c_rst_n),
    .d     (start_request_q),
    .q     (start_request)
  );

  // ==========================================================================
  // Test status copy, core side
  // ==========================================================================

  // A copy goes out after each test or refused START, and after every
  // configuration copy the core loads. None starts while a test runs, so the
  // macros' fail records, read directly by the pclk side, hold still while a
  // copy is in flight.
  copy_state_t status_state_q;
  copy_state_t status_state_next;

  fpc_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (c_rst_n),
    .d     (status_acknowledge_q),
    .q     (status_acknowledge_sync)
  );

  always_comb begin
    status_state_next = status_state_q;
    case (status_state_q)
      COPY_IDLE:    if (status_pending_q && !testing) status_state_next = COPY_LOAD;
      COPY_LOAD:    status_state_next = COPY_REQUEST;
      COPY_REQUEST: if (status_acknowledge_sync) status_state_next = COPY_RELEASE;
      COPY_RELEASE: if (!status_acknowledge_sync) status_state_next = COPY_IDLE;
      default:      status_state_next = COPY_RELEASE;
    endcase
  end

  assign status_hold_load = status_state_q == COPY_LOAD;

  always_ff @(posedge core_clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      status_state_q   <= COPY_RELEASE;
      status_request_q <= 1'b0;
      status_pending_q <= 1'b0;
      answer_pending_q <= 1'b0;
      status_reset_q   <= 1'b1;
    end else begin
      status_state_q   <= status_state_next;
      status_request_q <= status_state_q == COPY_REQUEST;
      status_pending_q <= status_send | mem_fault_restore_q | shadow_load
                        | (status_pending_q & ~status_hold_load);
      answer_pending_q <= status_send | (answer_pending_q & ~status_hold_load);
      status_reset_q   <= status_reset_q & ~status_hold_load;
    end
  end

  assign status_busy = status_pending_q | (status_state_q != COPY_IDLE);

  fpc_clock_gate u_status_hold_gate (
    .clk         (core_clk),
    .enable      (status_hold_load),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    hold_answer_q    <= answer_pending_q;
    hold_reset_q     <= status_reset_q;
    hold_done_q      <= test_done;
    hold_pass_q      <= test_pass;
    hold_refused_q   <= test_refused;
    hold_mem_fault_q <= test_mem_fault;
    hold_fail_q      <= test_fail;
  end

  // ==========================================================================
  // Test status copy, pclk side
  // ==========================================================================

  fpc_sync #(
    .RESET_VALUE (1'b0)
  ) u_status_request_sync (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (status_request_q),
    .q     (status_request_sync)
  );

  assign status_load = status_request_sync & ~status_acknowledge_q;
  assign answer_load = status_load & hold_answer_q;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      status_acknowledge_q <= 1'b0;
    end else begin
      status_acknowledge_q <= status_request_sync;
    end
  end

  // A START clears the previous outcome until its answer arrives
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      mbist_done_q      <= 1'b0;
      mbist_pass_q      <= 1'b0;
      mbist_refused_q   <= 1'b0;
      mbist_mem_fault_q <= 1'b0;
    end else begin
      if (status_load)
        mbist_mem_fault_q <= hold_mem_fault_q;
      if (start_accept) begin
        mbist_done_q    <= 1'b0;
        mbist_pass_q    <= 1'b0;
        mbist_refused_q <= 1'b0;
      end else if (start_answer | (status_load & ~mbist_running_q)) begin
        mbist_done_q    <= hold_done_q;
        mbist_pass_q    <= hold_pass_q;
        mbist_refused_q <= hold_refused_q;
      end
    end
  end

  fpc_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      mbist_fail_q    <= 4'd0;
      mbist_records_q <= 76'd0;
    end else begin
      mbist_fail_q    <= hold_fail_q;
      mbist_records_q <= test_records;
    end
  end

  assign mbist_running   = mbist_running_q;
  assign mbist_done      = mbist_done_q;
  assign mbist_pass      = mbist_pass_q;
  assign mbist_refused   = mbist_refused_q;
  assign mbist_aborted   = mbist_aborted_q;
  assign mbist_mem_fault = mbist_mem_fault_q;
  assign mbist_fail      = mbist_fail_q;
  assign mbist_records   = mbist_records_q;

endmodule
