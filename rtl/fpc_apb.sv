// ----------------------------------------------------------------------------
// fpc_apb.sv  APB3 register file
// ----------------------------------------------------------------------------
module fpc_apb (
  input  logic        pclk,
  input  logic        p_rst_n,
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
  input  logic [23:0] metrics_peak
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

  localparam logic [31:0] BLOCK_ID          = 32'h4650_4301;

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

  assign select_control   = paddr_q == ADDR_CONTROL;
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
                            (paddr_q == ADDR_PEAK);
  assign mapped           = select_control | select_threshold | select_read_only;
  assign access_error     = ~mapped | (pwrite_q & select_read_only);

  // --------------------------------------------------------------------------
  // Staging set and control
  // --------------------------------------------------------------------------

  // The port list has no scan enable, so the register banks below hold by a
  // recirculating enable instead of a clock gate.
  logic        write_strobe;
  logic [15:0] phase_max_q;
  logic [15:0] ratio_lo_q;
  logic [15:0] ratio_hi_q;
  logic [15:0] sad_limit_q;
  logic [9:0]  fp_delta_max_q;
  logic [7:0]  lag_max_q;
  logic [10:0] origin_q;
  logic        commit_q;

  assign write_strobe = access_write & ~access_error;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      phase_max_q    <= RESET_PHASE_MAX;
      ratio_lo_q     <= RESET_RATIO_LO;
      ratio_hi_q     <= RESET_RATIO_HI;
      sad_limit_q    <= RESET_SAD_LIMIT;
      fp_delta_max_q <= RESET_FP_DELTA_MAX;
      lag_max_q      <= RESET_LAG_MAX;
      origin_q       <= RESET_ORIGIN;
      commit_q       <= 1'b0;
    end else begin
      if (write_strobe & (paddr_q == ADDR_PHASE_MAX)) begin
        phase_max_q <= pwdata_q[15:0];
      end
      if (write_strobe & (paddr_q == ADDR_RATIO_LO)) begin
        ratio_lo_q <= pwdata_q[15:0];
      end
      if (write_strobe & (paddr_q == ADDR_RATIO_HI)) begin
        ratio_hi_q <= pwdata_q[15:0];
      end
      if (write_strobe & (paddr_q == ADDR_SAD_LIMIT)) begin
        sad_limit_q <= pwdata_q[15:0];
      end
      if (write_strobe & (paddr_q == ADDR_FP_DELTA_MAX)) begin
        fp_delta_max_q <= pwdata_q[9:0];
      end
      if (write_strobe & (paddr_q == ADDR_LAG_MAX)) begin
        lag_max_q <= pwdata_q[7:0];
      end
      if (write_strobe & (paddr_q == ADDR_ORIGIN)) begin
        origin_q <= pwdata_q[10:0];
      end
      commit_q <= write_strobe & select_control & pwdata_q[0];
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

  // --------------------------------------------------------------------------
  // Verdict status and snapshot
  // --------------------------------------------------------------------------

  // metrics_new is high in the first cycle in which metrics_* hold the new
  // verdict, so a VERDICT_LO read in that cycle has taken it and the clear wins.
  logic        snapshot_take;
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
      verdict_new_q   <= 1'b0;
      verdict_count_q <= 16'd0;
    end else begin
      verdict_new_q <= (verdict_new_q | metrics_new) & ~snapshot_take;
      if (metrics_new) begin
        verdict_count_q <= verdict_count_q + 16'd1;
      end
    end
  end

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      snapshot_verdict_hi_q <= 32'd0;
      snapshot_sad_q        <= 25'd0;
      snapshot_amp_ipt_q    <= 16'd0;
      snapshot_amp_sts_q    <= 16'd0;
      snapshot_peak_q       <= 24'd0;
    end else if (snapshot_take) begin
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
      default:           read_value = 32'd0;
    endcase
  end

  // prdata and pslverr are zero outside the ready cycle
  logic [31:0] prdata_q;
  logic        pslverr_q;

  always_ff @(posedge pclk or negedge p_rst_n) begin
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
