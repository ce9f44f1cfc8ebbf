// ----------------------------------------------------------------------------
// fpc.sv  First-path consistency checker top level
// ----------------------------------------------------------------------------
module fpc #(
  parameter int LANES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ipt_valid,
  output logic        ipt_ready,
  input  logic [31:0] ipt_data,
  input  logic        ipt_last,
  input  logic [9:0]  ipt_fp_index,

  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [31:0] sts_data,
  input  logic        sts_last,
  input  logic [9:0]  sts_fp_index,

  output logic        vrd_valid,
  input  logic        vrd_ready,
  output logic [63:0] vrd_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int CYCLES = (32 + LANES - 1) / LANES;

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  fpc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  fpc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // ==========================================================================
  // Tap streams and banks
  // ==========================================================================
  logic        test_hold;
  logic        ipt_idle;
  logic        sts_idle;
  logic        engine_idle;
  logic        block_idle;
  logic        testing;
  logic        start_request;
  logic        start_acknowledge;
  logic        start_open;
  logic        status_send;
  logic        status_busy;
  logic        test_done;
  logic        test_pass;
  logic        test_refused;
  logic        test_mem_fault;
  logic [3:0]  test_fail;
  logic [75:0] test_records;
  logic        cfg_mem_fault;
  logic        mem_fault_restore;
  logic        test_bist_enable;
  logic        test_op_valid;
  logic        test_op_write;
  logic        test_op_clear;
  logic [7:0]  test_op_address;
  logic [2:0]  test_op_background;
  logic        test_op_invert;
  logic [2:0]  test_op_element;
  logic        mbist_start;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_pass;
  logic        mbist_refused;
  logic        mbist_aborted;
  logic        mbist_mem_fault;
  logic [3:0]  mbist_fail;
  logic [75:0] mbist_records;
  logic        ipt_bist_enable;
  logic        ipt_op_valid;
  logic        ipt_op_write;
  logic        ipt_op_clear;
  logic [7:0]  ipt_op_address;
  logic [2:0]  ipt_op_background;
  logic        ipt_op_invert;
  logic [2:0]  ipt_op_element;
  logic [31:0] ipt_op_data;
  logic        sts_bist_enable;
  logic        sts_op_valid;
  logic        sts_op_write;
  logic        sts_op_clear;
  logic [7:0]  sts_op_address;
  logic [2:0]  sts_op_background;
  logic        sts_op_invert;
  logic [2:0]  sts_op_element;
  logic [31:0] sts_op_data;
  logic [1:0]  ipt_bank_free;
  logic        ipt_write_enable;
  logic        ipt_write_bank;
  logic [7:0]  ipt_write_address;
  logic [31:0] ipt_write_data;
  logic        ipt_frame_start;
  logic        ipt_frame_done;
  logic        ipt_frame_bank;
  logic [8:0]  ipt_frame_beats;
  logic        ipt_frame_length_error;
  logic        ipt_frame_index_error;
  logic [9:0]  ipt_frame_fp_index;

  logic [1:0]  sts_bank_free;
  logic        sts_write_enable;
  logic        sts_write_bank;
  logic [7:0]  sts_write_address;
  logic [31:0] sts_write_data;
  logic        sts_frame_start;
  logic        sts_frame_done;
  logic        sts_frame_bank;
  logic [8:0]  sts_frame_beats;
  logic        sts_frame_length_error;
  logic        sts_frame_index_error;
  logic [9:0]  sts_frame_fp_index;

  fpc_stream_in u_ipt_in (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .hold_ready         (test_hold),
    .idle               (ipt_idle),
    .in_valid           (ipt_valid),
    .in_ready           (ipt_ready),
    .in_data            (ipt_data),
    .in_last            (ipt_last),
    .in_fp_index        (ipt_fp_index),
    .bank_free          (ipt_bank_free),
    .write_enable       (ipt_write_enable),
    .write_bank         (ipt_write_bank),
    .write_address      (ipt_write_address),
    .write_data         (ipt_write_data),
    .frame_start        (ipt_frame_start),
    .frame_done         (ipt_frame_done),
    .frame_bank         (ipt_frame_bank),
    .frame_beats        (ipt_frame_beats),
    .frame_length_error (ipt_frame_length_error),
    .frame_index_error  (ipt_frame_index_error),
    .frame_fp_index     (ipt_frame_fp_index)
  );

  fpc_stream_in u_sts_in (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .hold_ready         (test_hold),
    .idle               (sts_idle),
    .in_valid           (sts_valid),
    .in_ready           (sts_ready),
    .in_data            (sts_data),
    .in_last            (sts_last),
    .in_fp_index        (sts_fp_index),
    .bank_free          (sts_bank_free),
    .write_enable       (sts_write_enable),
    .write_bank         (sts_write_bank),
    .write_address      (sts_write_address),
    .write_data         (sts_write_data),
    .frame_start        (sts_frame_start),
    .frame_done         (sts_frame_done),
    .frame_bank         (sts_frame_bank),
    .frame_beats        (sts_frame_beats),
    .frame_length_error (sts_frame_length_error),
    .frame_index_error  (sts_frame_index_error),
    .frame_fp_index     (sts_frame_fp_index)
  );

  logic        pair_ready;
  // verilator lint_off UNUSEDSIGNAL
  logic        pair_bank;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  pair_ipt_fp_index;
  logic [8:0]  pair_ipt_beats;
  logic        pair_ipt_length_error;
  logic        pair_ipt_index_error;
  logic [9:0]  pair_sts_fp_index;
  logic [8:0]  pair_sts_beats;
  logic        pair_sts_length_error;
  logic        pair_sts_index_error;
  logic        pair_start;
  logic        pair_release;

  logic        ipt_read_enable;
  logic [7:0]  ipt_read_address;
  logic [31:0] ipt_read_data;
  logic        sts_read_enable;
  logic [7:0]  sts_read_address;
  logic [31:0] sts_read_data;

  logic [1:0]  ipt_ram_enable;
  logic [1:0]  ipt_ram_write;
  logic [15:0] ipt_ram_address;
  logic [63:0] ipt_ram_write_data;
  logic [63:0] ipt_ram_read_data;
  logic [1:0]  sts_ram_enable;
  logic [1:0]  sts_ram_write;
  logic [15:0] sts_ram_address;
  logic [63:0] sts_ram_write_data;
  logic [63:0] sts_ram_read_data;

  fpc_bank_ctrl u_bank_ctrl (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .ipt_frame_start        (ipt_frame_start),
    .ipt_frame_done         (ipt_frame_done),
    .ipt_frame_bank         (ipt_frame_bank),
    .ipt_frame_beats        (ipt_frame_beats),
    .ipt_frame_length_error (ipt_frame_length_error),
    .ipt_frame_index_error  (ipt_frame_index_error),
    .ipt_frame_fp_index     (ipt_frame_fp_index),
    .ipt_write_enable       (ipt_write_enable),
    .ipt_write_bank         (ipt_write_bank),
    .ipt_write_address      (ipt_write_address),
    .ipt_write_data         (ipt_write_data),
    .ipt_bank_free          (ipt_bank_free),
    .sts_frame_start        (sts_frame_start),
    .sts_frame_done         (sts_frame_done),
    .sts_frame_bank         (sts_frame_bank),
    .sts_frame_beats        (sts_frame_beats),
    .sts_frame_length_error (sts_frame_length_error),
    .sts_frame_index_error  (sts_frame_index_error),
    .sts_frame_fp_index     (sts_frame_fp_index),
    .sts_write_enable       (sts_write_enable),
    .sts_write_bank         (sts_write_bank),
    .sts_write_address      (sts_write_address),
    .sts_write_data         (sts_write_data),
    .sts_bank_free          (sts_bank_free),
    .pair_ready             (pair_ready),
    .pair_bank              (pair_bank),
    .pair_ipt_fp_index      (pair_ipt_fp_index),
    .pair_ipt_beats         (pair_ipt_beats),
    .pair_ipt_length_error  (pair_ipt_length_error),
    .pair_ipt_index_error   (pair_ipt_index_error),
    .pair_sts_fp_index      (pair_sts_fp_index),
    .pair_sts_beats         (pair_sts_beats),
    .pair_sts_length_error  (pair_sts_length_error),
    .pair_sts_index_error   (pair_sts_index_error),
    .pair_start             (pair_start),
    .pair_release           (pair_release),
    .ipt_read_enable        (ipt_read_enable),
    .ipt_read_address       (ipt_read_address),
    .ipt_read_data          (ipt_read_data),
    .sts_read_enable        (sts_read_enable),
    .sts_read_address       (sts_read_address),
    .sts_read_data          (sts_read_data),
    .ipt_ram_enable         (ipt_ram_enable),
    .ipt_ram_write          (ipt_ram_write),
    .ipt_ram_address        (ipt_ram_address),
    .ipt_ram_write_data     (ipt_ram_write_data),
    .ipt_ram_read_data      (ipt_ram_read_data),
    .sts_ram_enable         (sts_ram_enable),
    .sts_ram_write          (sts_ram_write),
    .sts_ram_address        (sts_ram_address),
    .sts_ram_write_data     (sts_ram_write_data),
    .sts_ram_read_data      (sts_ram_read_data)
  );

  fpc_sram u_ipt_ram0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .enable          (ipt_ram_enable[0]),
    .write           (ipt_ram_write[0]),
    .address         (ipt_ram_address[7:0]),
    .write_data      (ipt_ram_write_data[31:0]),
    .read_data       (ipt_ram_read_data[31:0]),
    .bist_enable     (ipt_bist_enable),
    .bist_valid      (ipt_op_valid),
    .bist_write      (ipt_op_write),
    .bist_clear      (ipt_op_clear),
    .bist_address    (ipt_op_address),
    .bist_background (ipt_op_background),
    .bist_invert     (ipt_op_invert),
    .bist_element    (ipt_op_element),
    .bist_data       (ipt_op_data),
    .fail            (test_fail[0]),
    .fail_record     (test_records[18:0])
  );
  fpc_sram u_ipt_ram1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .enable          (ipt_ram_enable[1]),
    .write           (ipt_ram_write[1]),
    .address         (ipt_ram_address[15:8]),
    .write_data      (ipt_ram_write_data[63:32]),
    .read_data       (ipt_ram_read_data[63:32]),
    .bist_enable     (ipt_bist_enable),
    .bist_valid      (ipt_op_valid),
    .bist_write      (ipt_op_write),
    .bist_clear      (ipt_op_clear),
    .bist_address    (ipt_op_address),
    .bist_background (ipt_op_background),
    .bist_invert     (ipt_op_invert),
    .bist_element    (ipt_op_element),
    .bist_data       (ipt_op_data),
    .fail            (test_fail[1]),
    .fail_record     (test_records[37:19])
  );
  fpc_sram u_sts_ram0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .enable          (sts_ram_enable[0]),
    .write           (sts_ram_write[0]),
    .address         (sts_ram_address[7:0]),
    .write_data      (sts_ram_write_data[31:0]),
    .read_data       (sts_ram_read_data[31:0]),
    .bist_enable     (sts_bist_enable),
    .bist_valid      (sts_op_valid),
    .bist_write      (sts_op_write),
    .bist_clear      (sts_op_clear),
    .bist_address    (sts_op_address),
    .bist_background (sts_op_background),
    .bist_invert     (sts_op_invert),
    .bist_element    (sts_op_element),
    .bist_data       (sts_op_data),
    .fail            (test_fail[2]),
    .fail_record     (test_records[56:38])
  );
  fpc_sram u_sts_ram1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .enable          (sts_ram_enable[1]),
    .write           (sts_ram_write[1]),
    .address         (sts_ram_address[15:8]),
    .write_data      (sts_ram_write_data[63:32]),
    .read_data       (sts_ram_read_data[63:32]),
    .bist_enable     (sts_bist_enable),
    .bist_valid      (sts_op_valid),
    .bist_write      (sts_op_write),
    .bist_clear      (sts_op_clear),
    .bist_address    (sts_op_address),
    .bist_background (sts_op_background),
    .bist_invert     (sts_op_invert),
    .bist_element    (sts_op_element),
    .bist_data       (sts_op_data),
    .fail            (test_fail[3]),
    .fail_record     (test_records[75:57])
  );

  // ==========================================================================
  // Window loader and lag shifter
  // ==========================================================================
  logic [9:0]  load_ipt_fp_index;
  logic [8:0]  load_ipt_beats;
  logic [9:0]  load_sts_fp_index;
  logic [8:0]  load_sts_beats;
  logic        maximum_clear;
  logic        ipt_request;
  logic        ipt_request_pass2;
  logic        ipt_request_last;
  logic [5:0]  ipt_element;
  logic        sts_request;
  logic        sts_request_pass2;
  logic        sts_request_last;
  logic [4:0]  sts_element;
  logic [3:0]  exponent;
  logic        zero_max;
  logic        ipt_tap_valid;
  logic        ipt_tap_last;
  logic [15:0] ipt_tap;
  logic        sts_tap_valid;
  logic        sts_tap_last;
  logic [15:0] sts_tap;

  fpc_window_loader u_window_loader (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .ipt_fp_index      (load_ipt_fp_index),
    .ipt_beats         (load_ipt_beats),
    .sts_fp_index      (load_sts_fp_index),
    .sts_beats         (load_sts_beats),
    .maximum_clear     (maximum_clear),
    .ipt_request       (ipt_request),
    .ipt_request_pass2 (ipt_request_pass2),
    .ipt_request_last  (ipt_request_last),
    .ipt_element       (ipt_element),
    .sts_request       (sts_request),
    .sts_request_pass2 (sts_request_pass2),
    .sts_request_last  (sts_request_last),
    .sts_element       (sts_element),
    .ipt_read_enable   (ipt_read_enable),
    .ipt_read_address  (ipt_read_address),
    .ipt_read_data     (ipt_read_data),
    .sts_read_enable   (sts_read_enable),
    .sts_read_address  (sts_read_address),
    .sts_read_data     (sts_read_data),
    .exponent          (exponent),
    .zero_max          (zero_max),
    .ipt_tap_valid     (ipt_tap_valid),
    .ipt_tap_last      (ipt_tap_last),
    .ipt_tap           (ipt_tap),
    .sts_tap_valid     (sts_tap_valid),
    .sts_tap_last      (sts_tap_last),
    .sts_tap           (sts_tap)
  );

  logic                ipt_rotate;
  logic                operand_load;
  logic [CYCLES-1:0]   operand_select;
  logic [LANES*8-1:0]  lane_ipt_i;
  logic [LANES*8-1:0]  lane_ipt_q;
  logic [LANES*8-1:0]  lane_sts_i;
  logic [LANES*8-1:0]  lane_sts_q;
  logic [32*16-1:0]    sts_edge;
  logic [5*16-1:0]     interp_taps;

  fpc_lag_shifter #(
    .LANES (LANES)
  ) u_lag_shifter (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .ipt_shift      (ipt_tap_valid),
    .ipt_tap        (ipt_tap),
    .ipt_rotate     (ipt_rotate),
    .sts_shift      (sts_tap_valid),
    .sts_tap        (sts_tap),
    .operand_load   (operand_load),
    .operand_select (operand_select),
    .lane_ipt_i     (lane_ipt_i),
    .lane_ipt_q     (lane_ipt_q),
    .lane_sts_i     (lane_sts_i),
    .lane_sts_q     (lane_sts_q),
    .sts_edge       (sts_edge),
    .interp_taps    (interp_taps)
  );

  // ==========================================================================
  // Lanes, reduction and peak
  // ==========================================================================
  logic [LANES*17-1:0] lane_re;
  logic [LANES*17-1:0] lane_im;
  logic                op_valid;
  logic                op_first;
  logic                op_last;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    fpc_lane u_lane (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .operand_valid (op_valid),
      .ipt_i         (lane_ipt_i[8*j +: 8]),
      .ipt_q         (lane_ipt_q[8*j +: 8]),
      .sts_i         (lane_sts_i[8*j +: 8]),
      .sts_q         (lane_sts_q[8*j +: 8]),
      .re            (lane_re[17*j +: 17]),
      .im            (lane_im[17*j +: 17])
    );
  end

  logic        acc_load;
  logic [23:0] acc_re;
  logic [23:0] acc_im;
  logic        acc_valid;

  fpc_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .lane_re   (lane_re),
    .lane_im   (lane_im),
    .op_valid  (op_valid),
    .op_first  (op_first),
    .op_last   (op_last),
    .acc_load  (acc_load),
    .acc_re    (acc_re),
    .acc_im    (acc_im),
    .acc_valid (acc_valid)
  );

  logic              sweep_start;
  logic [17*24-1:0]  magnitudes;
  logic [4:0]        best_lag;
  logic [23:0]       best_magnitude;
  logic              sweep_done;

  fpc_peak u_peak (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .sweep_start    (sweep_start),
    .acc_load       (acc_load),
    .acc_valid      (acc_valid),
    .acc_re         (acc_re),
    .acc_im         (acc_im),
    .magnitudes     (magnitudes),
    .best_lag       (best_lag),
    .best_magnitude (best_magnitude),
    .sweep_done     (sweep_done)
  );

  // ==========================================================================
  // Interpolator and compare
  // ==========================================================================
  logic        fine_start;
  logic        magnitude_load;
  logic [4:0]  magnitude_element;
  logic        candidate_valid;
  logic        candidate_last;
  logic [3:0]  candidate_offset;
  logic        fine_done;
  logic [7:0]  refined_lag;
  logic        lag_range;
  logic        sample_valid;
  logic        sample_last;
  logic [4:0]  sample_index;
  logic        edge_valid;
  logic [4:0]  edge_index;
  logic [8:0]  edge_i;
  logic [8:0]  edge_q;
  logic        shift_done;

  fpc_interp u_interp (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .magnitudes        (magnitudes),
    .best_lag          (best_lag),
    .fine_start        (fine_start),
    .magnitude_load    (magnitude_load),
    .magnitude_element (magnitude_element),
    .candidate_valid   (candidate_valid),
    .candidate_last    (candidate_last),
    .candidate_offset  (candidate_offset),
    .fine_done         (fine_done),
    .refined_lag       (refined_lag),
    .lag_range         (lag_range),
    .window_taps       (interp_taps),
    .sample_valid      (sample_valid),
    .sample_last       (sample_last),
    .sample_index      (sample_index),
    .edge_valid        (edge_valid),
    .edge_index        (edge_index),
    .edge_i            (edge_i),
    .edge_q            (edge_q),
    .shift_done        (shift_done)
  );

  logic        compare_idle;
  logic        go;
  logic [9:0]  check_ipt_fp_index;
  logic [9:0]  check_sts_fp_index;
  logic        check_ipt_length_error;
  logic        check_sts_length_error;
  logic        check_ipt_index_error;
  logic        check_sts_index_error;
  logic        check_zero_max;
  logic [3:0]  check_exponent;
  logic [7:0]  check_sequence;
  logic [15:0] check_phase_max;
  logic [15:0] check_ratio_lo;
  logic [15:0] check_ratio_hi;
  logic [15:0] check_sad_limit;
  logic [9:0]  check_fp_delta_max;
  logic [7:0]  check_lag_max;
  logic [10:0] check_origin;
  logic        verdict_load;
  logic [24:0] verdict_sad;
  logic [15:0] verdict_amp_ipt;
  logic [15:0] verdict_amp_sts;
  logic [23:0] verdict_peak;

  fpc_compare u_compare (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .edge_valid       (edge_valid),
    .edge_index       (edge_index),
    .edge_i           (edge_i),
    .edge_q           (edge_q),
    .sts_edge         (sts_edge),
    .sts_edge_shift   (sts_tap_valid),
    .go               (go),
    .ipt_fp_index     (check_ipt_fp_index),
    .sts_fp_index     (check_sts_fp_index),
    .ipt_length_error (check_ipt_length_error),
    .sts_length_error (check_sts_length_error),
    .ipt_index_error  (check_ipt_index_error),
    .sts_index_error  (check_sts_index_error),
    .zero_max         (check_zero_max),
    .exponent         (check_exponent),
    .refined_lag      (refined_lag),
    .lag_range        (lag_range),
    .sequence_number  (check_sequence),
    .peak_magnitude   (best_magnitude),
    .cfg_phase_max    (check_phase_max),
    .cfg_ratio_lo     (check_ratio_lo),
    .cfg_ratio_hi     (check_ratio_hi),
    .cfg_sad_limit    (check_sad_limit),
    .cfg_fp_delta_max (check_fp_delta_max),
    .cfg_lag_max      (check_lag_max),
    .cfg_origin       (check_origin),
    .mem_fault        (test_mem_fault),
    .idle             (compare_idle),
    .vrd_valid        (vrd_valid),
    .vrd_data         (vrd_data),
    .vrd_ready        (vrd_ready),
    .verdict_load     (verdict_load),
    .verdict_sad      (verdict_sad),
    .verdict_amp_ipt  (verdict_amp_ipt),
    .verdict_amp_sts  (verdict_amp_sts),
    .verdict_peak     (verdict_peak)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic        cfg_valid;
  logic [15:0] cfg_phase_max;
  logic [15:0] cfg_ratio_lo;
  logic [15:0] cfg_ratio_hi;
  logic [15:0] cfg_sad_limit;
  logic [9:0]  cfg_fp_delta_max;
  logic [7:0]  cfg_lag_max;
  logic [10:0] cfg_origin;

  fpc_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .pair_ready             (pair_ready & ~test_hold),
    .pair_ipt_fp_index      (pair_ipt_fp_index),
    .pair_ipt_beats         (pair_ipt_beats),
    .pair_ipt_length_error  (pair_ipt_length_error),
    .pair_ipt_index_error   (pair_ipt_index_error),
    .pair_sts_fp_index      (pair_sts_fp_index),
    .pair_sts_beats         (pair_sts_beats),
    .pair_sts_length_error  (pair_sts_length_error),
    .pair_sts_index_error   (pair_sts_index_error),
    .pair_start             (pair_start),
    .pair_release           (pair_release),
    .idle                   (engine_idle),
    .cfg_valid              (cfg_valid),
    .cfg_phase_max          (cfg_phase_max),
    .cfg_ratio_lo           (cfg_ratio_lo),
    .cfg_ratio_hi           (cfg_ratio_hi),
    .cfg_sad_limit          (cfg_sad_limit),
    .cfg_fp_delta_max       (cfg_fp_delta_max),
    .cfg_lag_max            (cfg_lag_max),
    .cfg_origin             (cfg_origin),
    .load_ipt_fp_index      (load_ipt_fp_index),
    .load_ipt_beats         (load_ipt_beats),
    .load_sts_fp_index      (load_sts_fp_index),
    .load_sts_beats         (load_sts_beats),
    .maximum_clear          (maximum_clear),
    .ipt_request            (ipt_request),
    .ipt_request_pass2      (ipt_request_pass2),
    .ipt_request_last       (ipt_request_last),
    .ipt_element            (ipt_element),
    .sts_request            (sts_request),
    .sts_request_pass2      (sts_request_pass2),
    .sts_request_last       (sts_request_last),
    .sts_element            (sts_element),
    .exponent               (exponent),
    .zero_max               (zero_max),
    .ipt_tap_last           (ipt_tap_last),
    .sts_tap_last           (sts_tap_last),
    .ipt_rotate             (ipt_rotate),
    .operand_load           (operand_load),
    .operand_select         (operand_select),
    .op_valid               (op_valid),
    .op_first               (op_first),
    .op_last                (op_last),
    .sweep_start            (sweep_start),
    .sweep_done             (sweep_done),
    .best_lag               (best_lag),
    .fine_start             (fine_start),
    .magnitude_load         (magnitude_load),
    .magnitude_element      (magnitude_element),
    .candidate_valid        (candidate_valid),
    .candidate_last         (candidate_last),
    .candidate_offset       (candidate_offset),
    .fine_done              (fine_done),
    .sample_valid           (sample_valid),
    .sample_last            (sample_last),
    .sample_index           (sample_index),
    .shift_done             (shift_done),
    .compare_idle           (compare_idle),
    .go                     (go),
    .check_ipt_fp_index     (check_ipt_fp_index),
    .check_sts_fp_index     (check_sts_fp_index),
    .check_ipt_length_error (check_ipt_length_error),
    .check_sts_length_error (check_sts_length_error),
    .check_ipt_index_error  (check_ipt_index_error),
    .check_sts_index_error  (check_sts_index_error),
    .check_zero_max         (check_zero_max),
    .check_exponent         (check_exponent),
    .check_sequence         (check_sequence),
    .check_phase_max        (check_phase_max),
    .check_ratio_lo         (check_ratio_lo),
    .check_ratio_hi         (check_ratio_hi),
    .check_sad_limit        (check_sad_limit),
    .check_fp_delta_max     (check_fp_delta_max),
    .check_lag_max          (check_lag_max),
    .check_origin           (check_origin)
  );

  // ==========================================================================
  // APB registers and clock crossing
  // ==========================================================================
  // Memory test
  // ==========================================================================
  assign block_idle = ipt_idle & sts_idle & (&ipt_bank_free) & (&sts_bank_free) & engine_idle & ~vrd_valid;

  fpc_mbist u_mbist (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .start_open        (start_open),
    .cfg_valid         (cfg_valid),
    .block_idle        (block_idle),
    .hold              (test_hold),
    .testing           (testing),
    .status_send       (status_send),
    .status_busy       (status_busy),
    .fail              (test_fail),
    .config_loaded     (mem_fault_restore),
    .copied_mem_fault  (cfg_mem_fault),
    .done              (test_done),
    .pass              (test_pass),
    .refused           (test_refused),
    .mem_fault         (test_mem_fault),
    .bist_enable       (test_bist_enable),
    .op_valid          (test_op_valid),
    .op_write          (test_op_write),
    .op_clear          (test_op_clear),
    .op_address        (test_op_address),
    .op_background     (test_op_background),
    .op_invert         (test_op_invert),
    .op_element        (test_op_element)
  );

  // One register stage in each macro pair's channel
  fpc_mbist_stage u_ipt_bist_stage (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_enable_in   (test_bist_enable),
    .op_valid_in      (test_op_valid),
    .op_write_in      (test_op_write),
    .op_clear_in      (test_op_clear),
    .op_address_in    (test_op_address),
    .op_background_in (test_op_background),
    .op_invert_in     (test_op_invert),
    .op_element_in    (test_op_element),
    .bist_enable      (ipt_bist_enable),
    .op_valid         (ipt_op_valid),
    .op_write         (ipt_op_write),
    .op_clear         (ipt_op_clear),
    .op_address       (ipt_op_address),
    .op_background    (ipt_op_background),
    .op_invert        (ipt_op_invert),
    .op_element       (ipt_op_element),
    .op_data          (ipt_op_data)
  );

  fpc_mbist_stage u_sts_bist_stage (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_enable_in   (test_bist_enable),
    .op_valid_in      (test_op_valid),
    .op_write_in      (test_op_write),
    .op_clear_in      (test_op_clear),
    .op_address_in    (test_op_address),
    .op_background_in (test_op_background),
    .op_invert_in     (test_op_invert),
    .op_element_in    (test_op_element),
    .bist_enable      (sts_bist_enable),
    .op_valid         (sts_op_valid),
    .op_write         (sts_op_write),
    .op_clear         (sts_op_clear),
    .op_address       (sts_op_address),
    .op_background    (sts_op_background),
    .op_invert        (sts_op_invert),
    .op_element       (sts_op_element),
    .op_data          (sts_op_data)
  );

  // ==========================================================================
  logic [15:0] stage_phase_max;
  logic [15:0] stage_ratio_lo;
  logic [15:0] stage_ratio_hi;
  logic [15:0] stage_sad_limit;
  logic [9:0]  stage_fp_delta_max;
  logic [7:0]  stage_lag_max;
  logic [10:0] stage_origin;
  logic        commit;
  logic        copy_busy;
  logic        core_configured;
  logic        metrics_new;
  logic [63:0] metrics_verdict;
  logic [24:0] metrics_sad;
  logic [15:0] metrics_amp_ipt;
  logic [15:0] metrics_amp_sts;
  logic [23:0] metrics_peak;

  fpc_apb u_apb (
    .pclk               (pclk),
    .p_rst_n            (apb_rst_sync_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .stage_phase_max    (stage_phase_max),
    .stage_ratio_lo     (stage_ratio_lo),
    .stage_ratio_hi     (stage_ratio_hi),
    .stage_sad_limit    (stage_sad_limit),
    .stage_fp_delta_max (stage_fp_delta_max),
    .stage_lag_max      (stage_lag_max),
    .stage_origin       (stage_origin),
    .commit             (commit),
    .copy_busy          (copy_busy),
    .core_configured    (core_configured),
    .metrics_new        (metrics_new),
    .metrics_verdict    (metrics_verdict),
    .metrics_sad        (metrics_sad),
    .metrics_amp_ipt    (metrics_amp_ipt),
    .metrics_amp_sts    (metrics_amp_sts),
    .metrics_peak       (metrics_peak),
    .mbist_start        (mbist_start),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_refused      (mbist_refused),
    .mbist_aborted      (mbist_aborted),
    .mbist_mem_fault    (mbist_mem_fault),
    .mbist_fail         (mbist_fail),
    .mbist_records      (mbist_records)
  );

  fpc_cdc u_cdc (
    .pclk               (pclk),
    .p_rst_n            (apb_rst_sync_n),
    .scan_en            (scan_en),
    .stage_phase_max    (stage_phase_max),
    .stage_ratio_lo     (stage_ratio_lo),
    .stage_ratio_hi     (stage_ratio_hi),
    .stage_sad_limit    (stage_sad_limit),
    .stage_fp_delta_max (stage_fp_delta_max),
    .stage_lag_max      (stage_lag_max),
    .stage_origin       (stage_origin),
    .commit             (commit),
    .copy_busy          (copy_busy),
    .core_configured    (core_configured),
    .metrics_new        (metrics_new),
    .metrics_verdict    (metrics_verdict),
    .metrics_sad        (metrics_sad),
    .metrics_amp_ipt    (metrics_amp_ipt),
    .metrics_amp_sts    (metrics_amp_sts),
    .metrics_peak       (metrics_peak),
    .mbist_start        (mbist_start),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_refused      (mbist_refused),
    .mbist_aborted      (mbist_aborted),
    .mbist_mem_fault    (mbist_mem_fault),
    .mbist_fail         (mbist_fail),
    .mbist_records      (mbist_records),
    .core_clk           (core_clk),
    .c_rst_n            (core_rst_sync_n),
    .cfg_valid          (cfg_valid),
    .cfg_phase_max      (cfg_phase_max),
    .cfg_ratio_lo       (cfg_ratio_lo),
    .cfg_ratio_hi       (cfg_ratio_hi),
    .cfg_sad_limit      (cfg_sad_limit),
    .cfg_fp_delta_max   (cfg_fp_delta_max),
    .cfg_lag_max        (cfg_lag_max),
    .cfg_origin         (cfg_origin),
    .cfg_mem_fault      (cfg_mem_fault),
    .mem_fault_restore  (mem_fault_restore),
    .start_request      (start_request),
    .start_acknowledge  (start_acknowledge),
    .start_open         (start_open),
    .status_send        (status_send),
    .testing            (testing),
    .status_busy        (status_busy),
    .test_done          (test_done),
    .test_pass          (test_pass),
    .test_refused       (test_refused),
    .test_mem_fault     (test_mem_fault),
    .test_fail          (test_fail),
    .test_records       (test_records),
    .verdict_load       (verdict_load),
    .verdict_data       (vrd_data),
    .verdict_sad        (verdict_sad),
    .verdict_amp_ipt    (verdict_amp_ipt),
    .verdict_amp_sts    (verdict_amp_sts),
    .verdict_peak       (verdict_peak)
  );

endmodule
