// ----------------------------------------------------------------------------
// tb_fpc_compare.sv  Compare unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_fpc_compare;

  localparam int  TAPS      = 32;
  localparam int  MAX_PAIRS = 2048;
  localparam int  LATENCY   = 39;
  localparam real PERIOD    = 4.0;

  logic             clk;
  logic             rst_n;
  logic             edge_valid;
  logic [4:0]       edge_index;
  logic [8:0]       edge_i;
  logic [8:0]       edge_q;
  logic [32*16-1:0] sts_edge;
  logic             sts_edge_shift;
  logic [15:0]      sts_tap;
  logic             go;
  logic [9:0]       ipt_fp_index;
  logic [9:0]       sts_fp_index;
  logic             ipt_length_error;
  logic             sts_length_error;
  logic             ipt_index_error;
  logic             sts_index_error;
  logic             zero_max;
  logic [3:0]       exponent;
  logic [7:0]       refined_lag;
  logic             lag_range;
  logic [7:0]       sequence_number;
  logic [23:0]      peak_magnitude;
  logic [15:0]      cfg_phase_max;
  logic [15:0]      cfg_ratio_lo;
  logic [15:0]      cfg_ratio_hi;
  logic [15:0]      cfg_sad_limit;
  logic [9:0]       cfg_fp_delta_max;
  logic [7:0]       cfg_lag_max;
  logic [10:0]      cfg_origin;
  logic             idle;
  logic             vrd_valid;
  logic [63:0]      vrd_data;
  logic             vrd_ready;
  logic             verdict_load;
  logic [24:0]      verdict_sad;
  logic [15:0]      verdict_amp_ipt;
  logic [15:0]      verdict_amp_sts;
  logic [23:0]      verdict_peak;

  logic [33:0]  taps     [MAX_PAIRS * TAPS];
  logic [191:0] inputs   [MAX_PAIRS];
  logic [159:0] expected [MAX_PAIRS];
  logic [31:0]  pair_count [1];

  int      errors;
  int      taken;
  int      loaded;
  int      started;
  int      ready_mode;
  realtime go_time [$];
  logic    held_valid;
  logic [63:0] held_data;
  int      interrupted;
  int      mismatches [27];
  int      resets;

  fpc_compare u_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .edge_valid       (edge_valid),
    .edge_index       (edge_index),
    .edge_i           (edge_i),
    .edge_q           (edge_q),
    .sts_edge         (sts_edge),
    .sts_edge_shift   (sts_edge_shift),
    .go               (go),
    .ipt_fp_index     (ipt_fp_index),
    .sts_fp_index     (sts_fp_index),
    .ipt_length_error (ipt_length_error),
    .sts_length_error (sts_length_error),
    .ipt_index_error  (ipt_index_error),
    .sts_index_error  (sts_index_error),
    .zero_max         (zero_max),
    .exponent         (exponent),
    .refined_lag      (refined_lag),
    .lag_range        (lag_range),
    .sequence_number  (sequence_number),
    .peak_magnitude   (peak_magnitude),
    .cfg_phase_max    (cfg_phase_max),
    .cfg_ratio_lo     (cfg_ratio_lo),
    .cfg_ratio_hi     (cfg_ratio_hi),
    .cfg_sad_limit    (cfg_sad_limit),
    .cfg_fp_delta_max (cfg_fp_delta_max),
    .cfg_lag_max      (cfg_lag_max),
    .cfg_origin       (cfg_origin),
    .mem_fault        (1'b0),
    .idle             (idle),
    .vrd_valid        (vrd_valid),
    .vrd_data         (vrd_data),
    .vrd_ready        (vrd_ready),
    .verdict_load     (verdict_load),
    .verdict_sad      (verdict_sad),
    .verdict_amp_ipt  (verdict_amp_ipt),
    .verdict_amp_sts  (verdict_amp_sts),
    .verdict_peak     (verdict_peak)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // STS edge shift register as in the lag shifter: a tap enters at the top
  // in each cycle with sts_edge_shift, and the others move down one place.
  always_ff @(posedge clk) begin
    if (sts_edge_shift) begin
      sts_edge <= {sts_tap, sts_edge[32*16-1:16]};
    end
  end

  // Gated registers against ungated ones
  tb_register_check #(.WIDTH(34), .NAME("selected")) u_selected_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.tap_word),
    .value      (u_compare.selected),
    .mismatches (mismatches[0])
  );

  tb_register_check #(.WIDTH(8), .NAME("high[0]")) u_high_0_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.high_next[0]),
    .value      (u_compare.high[0]),
    .mismatches (mismatches[1])
  );

  tb_register_check #(.WIDTH(8), .NAME("high[1]")) u_high_1_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.high_next[1]),
    .value      (u_compare.high[1]),
    .mismatches (mismatches[2])
  );

  tb_register_check #(.WIDTH(8), .NAME("low[0]")) u_low_0_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.low_next[0]),
    .value      (u_compare.low[0]),
    .mismatches (mismatches[3])
  );

  tb_register_check #(.WIDTH(8), .NAME("low[1]")) u_low_1_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.low_next[1]),
    .value      (u_compare.low[1]),
    .mismatches (mismatches[4])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[0][0]")) u_line_0_0_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[0][0][17:10]),
    .value      (u_compare.line[0][0]),
    .mismatches (mismatches[5])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[0][1]")) u_line_0_1_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[0][1][17:10]),
    .value      (u_compare.line[0][1]),
    .mismatches (mismatches[6])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[0][2]")) u_line_0_2_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[0][2][17:10]),
    .value      (u_compare.line[0][2]),
    .mismatches (mismatches[7])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[0][3]")) u_line_0_3_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[0][3][17:10]),
    .value      (u_compare.line[0][3]),
    .mismatches (mismatches[8])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[1][0]")) u_line_1_0_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[1][0][17:10]),
    .value      (u_compare.line[1][0]),
    .mismatches (mismatches[9])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[1][1]")) u_line_1_1_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[1][1][17:10]),
    .value      (u_compare.line[1][1]),
    .mismatches (mismatches[10])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[1][2]")) u_line_1_2_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[1][2][17:10]),
    .value      (u_compare.line[1][2]),
    .mismatches (mismatches[11])
  );

  tb_register_check #(.WIDTH(8), .NAME("line[1][3]")) u_line_1_3_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_sum[1][3][17:10]),
    .value      (u_compare.line[1][3]),
    .mismatches (mismatches[12])
  );

  tb_register_check #(.WIDTH(8), .NAME("magnitude[0]")) u_magnitude_0_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_max[0]),
    .value      (u_compare.magnitude[0]),
    .mismatches (mismatches[13])
  );

  tb_register_check #(.WIDTH(8), .NAME("magnitude[1]")) u_magnitude_1_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.line_max[1]),
    .value      (u_compare.magnitude[1]),
    .mismatches (mismatches[14])
  );

  tb_register_check #(.WIDTH(16), .NAME("scaled_ipt")) u_scaled_ipt_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (16'(u_compare.magnitude[0] * u_compare.amp_sts)),
    .value      (u_compare.scaled_ipt),
    .mismatches (mismatches[15])
  );

  tb_register_check #(.WIDTH(16), .NAME("scaled_sts")) u_scaled_sts_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (16'(u_compare.magnitude[1] * u_compare.amp_ipt)),
    .value      (u_compare.scaled_sts),
    .mismatches (mismatches[16])
  );

  tb_register_check #(.WIDTH(16), .NAME("difference")) u_difference_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value ((u_compare.scaled_ipt >= u_compare.scaled_sts) ? u_compare.scaled_ipt - u_compare.scaled_sts : u_compare.scaled_sts - u_compare.scaled_ipt),
    .value      (u_compare.difference),
    .mismatches (mismatches[17])
  );

  tb_register_check #(.WIDTH(9), .NAME("first_operand_ipt")) u_first_operand_ipt_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.step[1] ? u_compare.first_ipt_q : u_compare.first_ipt_i),
    .value      (u_compare.first_operand_ipt),
    .mismatches (mismatches[18])
  );

  tb_register_check #(.WIDTH(8), .NAME("first_operand_sts")) u_first_operand_sts_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.step[0] ? u_compare.first_sts_i : u_compare.first_sts_q),
    .value      (u_compare.first_operand_sts),
    .mismatches (mismatches[19])
  );

  tb_register_check #(.WIDTH(13), .NAME("first_partial_low")) u_first_partial_low_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (13'(u_compare.first_operand_ipt * $signed({1'b0, u_compare.first_operand_sts[3:0]}))),
    .value      (u_compare.first_partial_low),
    .mismatches (mismatches[20])
  );

  tb_register_check #(.WIDTH(13), .NAME("first_partial_high")) u_first_partial_high_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (13'(u_compare.first_operand_ipt * $signed(u_compare.first_operand_sts[7:4]))),
    .value      (u_compare.first_partial_high),
    .mismatches (mismatches[21])
  );

  tb_register_check #(.WIDTH(24), .NAME("scale_operand")) u_scale_operand_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.scale_operand_next),
    .value      (u_compare.scale_operand),
    .mismatches (mismatches[22])
  );

  tb_register_check #(.WIDTH(8), .NAME("scale_amplitude")) u_scale_amplitude_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (u_compare.scale_amplitude_next),
    .value      (u_compare.scale_amplitude),
    .mismatches (mismatches[23])
  );

  tb_register_check #(.WIDTH(28), .NAME("scale_partial_low")) u_scale_partial_low_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (28'(u_compare.scale_operand * u_compare.scale_amplitude[3:0])),
    .value      (u_compare.scale_partial_low),
    .mismatches (mismatches[24])
  );

  tb_register_check #(.WIDTH(28), .NAME("scale_partial_high")) u_scale_partial_high_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value (28'(u_compare.scale_operand * u_compare.scale_amplitude[7:4])),
    .value      (u_compare.scale_partial_high),
    .mismatches (mismatches[25])
  );

  tb_register_check #(.WIDTH(8), .NAME("scale_select")) u_scale_select_check (
    .clk        (clk),
    .armed      (rst_n),
    .next_value ({u_compare.scale_select[6:0], u_compare.amplitude_enable}),
    .value      (u_compare.scale_select),
    .mismatches (mismatches[26])
  );

  // ==========================================================================
  // Verdict port and metrics
  // ==========================================================================
  always @(negedge clk) begin
    if (rst_n) begin
      if (verdict_load) begin
        if (!vrd_valid || !idle) begin
          errors++;
          $display("FAIL verdict %0d: verdict_load with vrd_valid %b idle %b", loaded, vrd_valid, idle);
        end
        if ({verdict_peak, verdict_amp_sts, verdict_amp_ipt, 7'd0, verdict_sad} !== expected[loaded][151:64]) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL metrics %0d: sad %h amp %h %h peak %h, expected %h", loaded, verdict_sad, verdict_amp_ipt, verdict_amp_sts, verdict_peak, expected[loaded][151:64]);
          end
        end
        loaded++;
      end
      if (vrd_valid && !held_valid) begin
        realtime issued;
        int      latency;
        issued  = go_time.pop_front();
        latency = int'(($realtime - issued - PERIOD / 2) / PERIOD);
        if (ready_mode == 0 && latency != LATENCY) begin
          errors++;
          $display("FAIL verdict %0d: vrd_valid %0d cycles after go", taken, latency);
        end
      end
      if (held_valid && (vrd_data !== held_data)) begin
        errors++;
        $display("FAIL verdict %0d changed while waiting", taken);
      end
    end
  end

  always @(posedge clk) begin
    held_valid <= vrd_valid && !vrd_ready;
    held_data  <= vrd_data;
    if (rst_n && vrd_valid && vrd_ready) begin
      if (vrd_data !== expected[taken][63:0]) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL verdict %0d: %h, expected %h", taken, vrd_data, expected[taken][63:0]);
        end
      end
      taken <= taken + 1;
    end
  end

  // Ready held high, then random, then in long stalls
  always @(posedge clk) begin
    case (ready_mode)
      0:       vrd_ready <= 1'b1;
      1:       vrd_ready <= $urandom % 2;
      default: vrd_ready <= ($urandom % 40) == 0;
    endcase
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic scramble;
    ipt_fp_index     <= $urandom;
    sts_fp_index     <= $urandom;
    ipt_length_error <= $urandom;
    sts_length_error <= $urandom;
    ipt_index_error  <= $urandom;
    sts_index_error  <= $urandom;
    zero_max         <= $urandom;
    exponent         <= $urandom;
    refined_lag      <= $urandom;
    lag_range        <= $urandom;
    sequence_number  <= $urandom;
    peak_magnitude   <= $urandom;
  endtask

  task automatic write_buffer(input int n);
    int order [TAPS];

    // Aligned Ipatov taps in a random order
    for (int k = 0; k < TAPS; k++) begin
      order[k] = k;
    end
    for (int k = TAPS - 1; k > 0; k--) begin
      int j;
      int swap;
      j        = $urandom % (k + 1);
      swap     = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    for (int k = 0; k < TAPS; k++) begin
      edge_valid <= 1'b1;
      edge_index <= 5'(order[k]);
      edge_i     <= taps[n * TAPS + order[k]][8:0];
      edge_q     <= taps[n * TAPS + order[k]][17:9];
      @(posedge clk);
      edge_valid <= 1'b0;
      edge_i     <= 'x;
      edge_q     <= 'x;
      repeat ($urandom % 2) @(posedge clk);
    end
  endtask

  task automatic shift_edge(input int n);

    // STS edge in tap order
    for (int k = 0; k < TAPS; k++) begin
      sts_edge_shift <= 1'b1;
      sts_tap        <= taps[n * TAPS + k][33:18];
      @(posedge clk);
      sts_edge_shift <= 1'b0;
      sts_tap        <= 'x;
      repeat ($urandom % 2) @(posedge clk);
    end
  endtask

  task automatic run_pair(input int n, input bit interrupt);
    logic [191:0] word;

    // Taps go in while the unit is idle, either side first and with gaps,
    // and sometimes well before go. A check that a reset will interrupt
    // starts only once the port is empty.
    while (!idle || (interrupt && taken < started)) begin
      @(posedge clk);
    end
    if (n % 2 == 0) begin
      write_buffer(n);
      shift_edge(n);
    end else begin
      shift_edge(n);
      write_buffer(n);
    end
    repeat ($urandom % 3 == 0 ? 8 : 0) @(posedge clk);

    // Scalars and thresholds, then go
    word = inputs[n];
    ipt_fp_index     <= word[9:0];
    sts_fp_index     <= word[19:10];
    ipt_length_error <= word[20];
    sts_length_error <= word[21];
    ipt_index_error  <= word[22];
    sts_index_error  <= word[23];
    zero_max         <= word[24];
    exponent         <= word[28:25];
    refined_lag      <= word[36:29];
    lag_range        <= word[37];
    sequence_number  <= word[45:38];
    peak_magnitude   <= word[69:46];
    cfg_phase_max    <= word[85:70];
    cfg_ratio_lo     <= word[101:86];
    cfg_ratio_hi     <= word[117:102];
    cfg_sad_limit    <= word[133:118];
    cfg_fp_delta_max <= word[143:134];
    cfg_lag_max      <= word[151:144];
    cfg_origin       <= word[162:152];
    go               <= 1'b1;
    go_time.push_back($realtime);
    @(posedge clk);
    go <= 1'b0;
    scramble();
    started++;

    // A reset in the middle of the check drops its verdict
    if (interrupt) begin
      repeat ($urandom % 30) @(posedge clk);
      rst_n <= 1'b0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
      void'(go_time.pop_back());
      loaded++;
      taken++;
      interrupted++;
      repeat (2) @(posedge clk);
    end

    // The STS edge and thresholds stay until the verdict has been loaded
    while (loaded < started) begin
      @(posedge clk);
    end
  endtask

  initial begin
    string directory;
    errors     = 0;
    taken      = 0;
    loaded     = 0;
    started    = 0;
    ready_mode = 0;
    rst_n      = 1'b0;
    go         = 1'b0;
    edge_valid     = 1'b0;
    edge_index     = '0;
    sts_edge_shift = 1'b0;
    sts_tap        = '0;
    scramble();
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({directory, "/count.hex"}, pair_count);
    $readmemh({directory, "/taps.hex"}, taps, 0, pair_count[0] * TAPS - 1);
    $readmemh({directory, "/inputs.hex"}, inputs, 0, pair_count[0] - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, pair_count[0] - 1);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (!idle || vrd_valid) begin
      errors++;
      $display("FAIL after reset: idle %b vrd_valid %b", idle, vrd_valid);
    end

    // A reset after every eighth verdict, with the unit idle, and one in
    // the middle of every eighth check
    resets      = 0;
    interrupted = 0;
    for (int n = 0; n < int'(pair_count[0]); n++) begin
      ready_mode = (3 * n) / int'(pair_count[0]);
      run_pair(n, n % 8 == 3);
      if (n % 8 == 7) begin
        while (taken < started) begin
          @(posedge clk);
        end
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        resets++;
      end
    end
    ready_mode = 0;
    repeat (LATENCY + 10) @(posedge clk);

    foreach (mismatches[k]) begin
      errors += mismatches[k];
    end
    if (errors == 0 && taken == int'(pair_count[0]) && loaded == taken && resets > 0 && interrupted > 0) begin
      $display("PASS fpc_compare %0d verdicts, %0d resets, %0d checks interrupted", taken - interrupted, resets, interrupted);
    end else begin
      $display("FAIL fpc_compare %0d errors, %0d verdicts taken, %0d loaded of %0d", errors, taken, loaded, pair_count[0]);
    end
    $finish;
  end

  // Idle falls after go and rises when the verdict enters the port register
  always @(negedge clk) begin
    if (rst_n && idle && !verdict_load && started > loaded) begin
      errors++;
      $display("FAIL verdict %0d: idle before the verdict was loaded", loaded);
    end
  end

endmodule
