// ----------------------------------------------------------------------------
// fpc_apb.sv  APB3 register file
// ----------------------------------------------------------------------------
module fpc_apb (
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [15:0] stage_phase_max,
  output logic [15:0] stage_ratio_lo,
  output logic [15:0] stage_ratio_hi,
  output logic [15:0] stage_sad_limit,
  output logic [9:0]  stage_fp_delta_max,
  output logic [7:0]  stage_lag_max,
  output logic [10:0] stage_origin,
  output logic        commit,
  input  logic        copy_busy,
  input  logic        core_configured,
  input  logic        metrics_new,
  input  logic [63:0] metrics_verdict,
  input  logic [24:0] metrics_sad,
  input  logic [15:0] metrics_amp_ipt,
  input  logic [15:0] metrics_amp_sts,
  input  logic [23:0] metrics_peak,
  output logic        mbist_start,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_refused,
  input  logic        mbist_aborted,
  input  logic        mbist_mem_fault,
  input  logic [3:0]  mbist_fail,
  input  logic [75:0] mbist_records
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_PHASE_MAX    = 12'h010;
  localparam logic [11:0] ADDR_RATIO_LO     = 12'h014;
  localparam logic [11:0] ADDR_RATIO_HI     = 12'h018;
  localparam logic [11:0] ADDR_SAD_LIMIT    = 12'h01C;
  localparam logic [11:0] ADDR_FP_DELTA_MAX = 12'h020;
  localparam logic [11:0] ADDR_LAG_MAX      = 12'h024;
  localparam logic [11:0] ADDR_ORIGIN       = 12'h028;
  localparam logic [11:0] ADDR_VERDICT_LO   = 12'h040;
  localparam logic [11:0] ADDR_VERDICT_HI   = 12'h044;
  localparam logic [11:0] ADDR_SAD          = 12'h048;
  localparam logic [11:0] ADDR_AMPLITUDE    = 12'h04C;
  localparam logic [11:0] ADDR_PEAK         = 12'h050;
  localparam logic [11:0] ADDR_MBIST_CONTROL = 12'h060;
  localparam logic [11:0] ADDR_MBIST_STATUS  = 12'h064;
  localparam logic [11:0] ADDR_MBIST_FAIL0   = 12'h070;
  localparam logic [11:0] ADDR_MBIST_FAIL1   = 12'h074;
  localparam logic [11:0] ADDR_MBIST_FAIL2   = 12'h078;
  localparam logic [11:0] ADDR_MBIST_FAIL3   = 12'h07C;

  localparam logic [31:0] BLOCK_ID          = 32'h4650_4302;

  localparam logic [15:0] RESET_PHASE_MAX    = 16'h0C00;
  localparam logic [15:0] RESET_RATIO_LO     = 16'h00C0;
  localparam logic [15:0] RESET_RATIO_HI     = 16'h0155;
  localparam logic [15:0] RESET_SAD_LIMIT    = 16'h0800;
  localparam logic [9:0]  RESET_FP_DELTA_MAX = 10'h002;
  localparam logic [7:0]  RESET_LAG_MAX      = 8'h0C;
  localparam logic [10:0] RESET_ORIGIN       = 11'h000;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [15:0] pwdata_q;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q  <= 1'b0;
      paddr_q   <= 12'd0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q  <= apb_pwrite;
      paddr_q   <= apb_paddr;
    end
  end

  always_ff @(posedge pclk) begin
    pwdata_q <= apb_pwdata[15:0];
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // An access is answered from the sampled select alone, with the response
  // one cycle later. Keying on the select rather than on a sampled setup
  // phase lets an access that began during the reset complete afterwards.
  // The sample taken in the completing cycle still shows the finished access
  // phase and is skipped.
  logic        pready_q;
  logic        skip_q;
  logic        start;
  logic        access_write;

  assign start        = psel_q & ~pready_q & ~(skip_q & penable_q);
  assign access_write = pready_q & pwrite_q;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      pready_q <= 1'b0;
      skip_q   <= 1'b0;
    end else begin
      pready_q <= start;
      skip_q   <= pready_q;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic select_control;
  logic select_threshold;
  logic select_read_only;
  logic mapped;
  logic access_error;

  assign select_control   = (paddr_q == ADDR_CONTROL) | (paddr_q == ADDR_MBIST_CONTROL);
  assign select_threshold = (paddr_q == ADDR_PHASE_MAX)    |
                            (paddr_q == ADDR_RATIO_LO)     |
                            (paddr_q == ADDR_RATIO_HI)     |
                            (paddr_q == ADDR_SAD_LIMIT)    |
                            (paddr_q == ADDR_FP_DELTA_MAX) |
                            (paddr_q == ADDR_LAG_MAX)      |
                            (paddr_q == ADDR_ORIGIN);
  assign select_read_only = (paddr_q == ADDR_ID)           |
                            (paddr_q == ADDR_STATUS)       |
                            (paddr_q == ADDR_VERDICT_LO)   |
                            (paddr_q == ADDR_VERDICT_HI)   |
                            (paddr_q == ADDR_SAD)          |
                            (paddr_q == ADDR_AMPLITUDE)    |
                            (paddr_q == ADDR_PEAK)         |
                            (paddr_q == ADDR_MBIST_STATUS) |
                            (paddr_q == ADDR_MBIST_FAIL0)  |
                            (paddr_q == ADDR_MBIST_FAIL1)  |
                            (paddr_q == ADDR_MBIST_FAIL2)  |
                            (paddr_q == ADDR_MBIST_FAIL3);
  assign mapped           = select_control | select_threshold | select_read_only;
  assign access_error     = ~mapped | (pwrite_q & select_read_only);

  // --------------------------------------------------------------------------
  // Staging set and control
  // --------------------------------------------------------------------------

  logic        write_strobe;
  logic        phase_max_load;
  logic        ratio_lo_load;
  logic        ratio_hi_load;
  logic        sad_limit_load;
  logic        fp_delta_max_load;
  logic        lag_max_load;
  logic        origin_load;
  logic        phase_max_clk;
  logic        ratio_lo_clk;
  logic        ratio_hi_clk;
  logic        sad_limit_clk;
  logic        fp_delta_max_clk;
  logic        lag_max_clk;
  logic        origin_clk;
  logic [15:0] phase_max_q;
  logic [15:0] ratio_lo_q;
  logic [15:0] ratio_hi_q;
  logic [15:0] sad_limit_q;
  logic [9:0]  fp_delta_max_q;
  logic [7:0]  lag_max_q;
  logic [10:0] origin_q;
  logic        commit_q;
  logic        mbist_start_q;

  assign write_strobe      = access_write & ~access_error;
  assign phase_max_load    = write_strobe & (paddr_q == ADDR_PHASE_MAX);
  assign ratio_lo_load     = write_strobe & (paddr_q == ADDR_RATIO_LO);
  assign ratio_hi_load     = write_strobe & (paddr_q == ADDR_RATIO_HI);
  assign sad_limit_load    = write_strobe & (paddr_q == ADDR_SAD_LIMIT);
  assign fp_delta_max_load = write_strobe & (paddr_q == ADDR_FP_DELTA_MAX);
  assign lag_max_load      = write_strobe & (paddr_q == ADDR_LAG_MAX);
  assign origin_load       = write_strobe & (paddr_q == ADDR_ORIGIN);

  // Threshold clock gates
  // The reset term in each enable clocks the register during reset, so that
  // a simulation that starts with the reset already low still clears it.
  fpc_clock_gate u_phase_max_gate (
    .clk         (pclk),
    .enable      (phase_max_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_max_clk)
  );

  fpc_clock_gate u_ratio_lo_gate (
    .clk         (pclk),
    .enable      (ratio_lo_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ratio_lo_clk)
  );

  fpc_clock_gate u_ratio_hi_gate (
    .clk         (pclk),
    .enable      (ratio_hi_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ratio_hi_clk)
  );

  fpc_clock_gate u_sad_limit_gate (
    .clk         (pclk),
    .enable      (sad_limit_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sad_limit_clk)
  );

  fpc_clock_gate u_fp_delta_max_gate (
    .clk         (pclk),
    .enable      (fp_delta_max_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fp_delta_max_clk)
  );

  fpc_clock_gate u_lag_max_gate (
    .clk         (pclk),
    .enable      (lag_max_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lag_max_clk)
  );

  fpc_clock_gate u_origin_gate (
    .clk         (pclk),
    .enable      (origin_load | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  // Threshold registers
  always_ff @(posedge phase_max_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      phase_max_q <= RESET_PHASE_MAX;
    end else begin
      phase_max_q <= pwdata_q[15:0];
    end
  end

  always_ff @(posedge ratio_lo_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      ratio_lo_q <= RESET_RATIO_LO;
    end else begin
      ratio_lo_q <= pwdata_q[15:0];
    end
  end

  always_ff @(posedge ratio_hi_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      ratio_hi_q <= RESET_RATIO_HI;
    end else begin
      ratio_hi_q <= pwdata_q[15:0];
    end
  end

  always_ff @(posedge sad_limit_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      sad_limit_q <= RESET_SAD_LIMIT;
    end else begin
      sad_limit_q <= pwdata_q[15:0];
    end
  end

  always_ff @(posedge fp_delta_max_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      fp_delta_max_q <= RESET_FP_DELTA_MAX;
    end else begin
      fp_delta_max_q <= pwdata_q[9:0];
    end
  end

  always_ff @(posedge lag_max_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      lag_max_q <= RESET_LAG_MAX;
    end else begin
      lag_max_q <= pwdata_q[7:0];
    end
  end

  always_ff @(posedge origin_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      origin_q <= RESET_ORIGIN;
    end else begin
      origin_q <= pwdata_q[10:0];
    end
  end

  // Command pulses
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      commit_q      <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      commit_q      <= write_strobe & (paddr_q == ADDR_CONTROL) & pwdata_q[0];
      mbist_start_q <= write_strobe & (paddr_q == ADDR_MBIST_CONTROL) & pwdata_q[0];
    end
  end

  assign stage_phase_max    = phase_max_q;
  assign stage_ratio_lo     = ratio_lo_q;
  assign stage_ratio_hi     = ratio_hi_q;
  assign stage_sad_limit    = sad_limit_q;
  assign stage_fp_delta_max = fp_delta_max_q;
  assign stage_lag_max      = lag_max_q;
  assign stage_origin       = origin_q;
  assign commit             = commit_q;
  assign mbist_start        = mbist_start_q;

  // --------------------------------------------------------------------------
  // Verdict status and snapshot
  // --------------------------------------------------------------------------

  // metrics_new is high in the first cycle in which metrics_* hold the new
  // verdict, so a VERDICT_LO read in that cycle has taken it and the clear wins.
  logic        snapshot_take;
  logic        count_clk;
  logic        snapshot_clk;
  logic        verdict_new_q;
  logic [15:0] verdict_count_q;
  logic [31:0] snapshot_verdict_hi_q;
  logic [24:0] snapshot_sad_q;
  logic [15:0] snapshot_amp_ipt_q;
  logic [15:0] snapshot_amp_sts_q;
  logic [23:0] snapshot_peak_q;

  assign snapshot_take = start & ~pwrite_q & (paddr_q == ADDR_VERDICT_LO);

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      verdict_new_q <= 1'b0;
    end else begin
      verdict_new_q <= (verdict_new_q | metrics_new) & ~snapshot_take;
    end
  end

  // Verdict counter
  fpc_clock_gate u_count_gate (
    .clk         (pclk),
    .enable      (metrics_new | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      verdict_count_q <= 16'd0;
    end else begin
      verdict_count_q <= verdict_count_q + 16'd1;
    end
  end

  // Snapshot registers
  fpc_clock_gate u_snapshot_gate (
    .clk         (pclk),
    .enable      (snapshot_take | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      snapshot_verdict_hi_q <= 32'd0;
      snapshot_sad_q        <= 25'd0;
      snapshot_amp_ipt_q    <= 16'd0;
      snapshot_amp_sts_q    <= 16'd0;
      snapshot_peak_q       <= 24'd0;
    end else begin
      snapshot_verdict_hi_q <= metrics_verdict[63:32];
      snapshot_sad_q        <= metrics_sad;
      snapshot_amp_ipt_q    <= metrics_amp_ipt;
      snapshot_amp_sts_q    <= metrics_amp_sts;
      snapshot_peak_q       <= metrics_peak;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  // Record fields: element, background, bit, address
  function automatic logic [31:0] fail_register(logic valid, logic [18:0] record);
    return {valid, 8'd0, record[18:16], 1'b0, record[15:13], 3'd0, record[12:8], record[7:0]};
  endfunction

  always_comb begin
    read_value = 32'd0;
    case (paddr_q)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_STATUS:       read_value = {verdict_count_q, 13'd0, verdict_new_q, core_configured, copy_busy};
      ADDR_PHASE_MAX:    read_value = {16'd0, phase_max_q};
      ADDR_RATIO_LO:     read_value = {16'd0, ratio_lo_q};
      ADDR_RATIO_HI:     read_value = {16'd0, ratio_hi_q};
      ADDR_SAD_LIMIT:    read_value = {16'd0, sad_limit_q};
      ADDR_FP_DELTA_MAX: read_value = {22'd0, fp_delta_max_q};
      ADDR_LAG_MAX:      read_value = {24'd0, lag_max_q};
      ADDR_ORIGIN:       read_value = {21'd0, origin_q};
      ADDR_VERDICT_LO:   read_value = metrics_verdict[31:0];
      ADDR_VERDICT_HI:   read_value = snapshot_verdict_hi_q;
      ADDR_SAD:          read_value = {7'd0, snapshot_sad_q};
      ADDR_AMPLITUDE:    read_value = {snapshot_amp_sts_q, snapshot_amp_ipt_q};
      ADDR_PEAK:         read_value = {8'd0, snapshot_peak_q};
      ADDR_MBIST_STATUS: read_value = {20'd0, mbist_fail, 2'd0, mbist_mem_fault, mbist_aborted,
                                       mbist_refused, mbist_pass, mbist_done, mbist_running};
      ADDR_MBIST_FAIL0:  read_value = fail_register(mbist_fail[0], mbist_records[18:0]);
      ADDR_MBIST_FAIL1:  read_value = fail_register(mbist_fail[1], mbist_records[37:19]);
      ADDR_MBIST_FAIL2:  read_value = fail_register(mbist_fail[2], mbist_records[56:38]);
      ADDR_MBIST_FAIL3:  read_value = fail_register(mbist_fail[3], mbist_records[75:57]);
      default:           read_value = 32'd0;
    endcase
  end

  // prdata and pslverr are zero outside the ready cycle, so they are clocked
  // only at the start of an access and in the ready cycle after it. The reset
  // term clocks them during reset, so that a simulation that starts with the
  // reset already low still clears them.
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        response_clk;

  fpc_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (start | pready_q | ~p_rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      prdata_q  <= 32'd0;
      pslverr_q <= 1'b0;
    end else begin
      prdata_q  <= (start & ~pwrite_q & ~access_error) ? read_value : 32'd0;
      pslverr_q <= start & access_error;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
