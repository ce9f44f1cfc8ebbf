// ----------------------------------------------------------------------------
// fpc_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fpc_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  TAPS         = 256;
  localparam int  MAX_CASES    = 1024;
  localparam int  MAX_PAIRS    = 4096;
  localparam int  MAX_ERRORS   = 20;
  localparam int  WORKLOAD_PASSES = 4;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_OFFSET  = 3.1415926;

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

  localparam logic [31:0] ID_VALUE          = 32'h4650_4301;

  localparam int STATUS_COPY_BUSY  = 0;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_NEW        = 2;

  typedef struct packed {
    logic [15:0] phase_max;
    logic [15:0] ratio_lo;
    logic [15:0] ratio_hi;
    logic [15:0] sad_limit;
    logic [9:0]  fp_delta_max;
    logic [7:0]  lag_max;
    logic [10:0] origin;
  } config_t;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        pclk;
  logic        presetn;

  logic        ipt_valid;
  logic        ipt_ready;
  logic [31:0] ipt_data;
  logic        ipt_last;
  logic [9:0]  ipt_fp_index;
  logic        sts_valid;
  logic        sts_ready;
  logic [31:0] sts_data;
  logic        sts_last;
  logic [9:0]  sts_fp_index;

  logic        vrd_valid;
  logic        vrd_ready;
  logic [63:0] vrd_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        source_valid [2];
  logic [31:0] source_data  [2];
  logic        source_last  [2];
  logic [9:0]  source_fp    [2];

  assign ipt_valid    = source_valid[0];
  assign ipt_data     = source_data[0];
  assign ipt_last     = source_last[0];
  assign ipt_fp_index = source_fp[0];
  assign sts_valid    = source_valid[1];
  assign sts_data     = source_data[1];
  assign sts_last     = source_last[1];
  assign sts_fp_index = source_fp[1];

  fpc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ipt_valid    (ipt_valid),
    .ipt_ready    (ipt_ready),
    .ipt_data     (ipt_data),
    .ipt_last     (ipt_last),
    .ipt_fp_index (ipt_fp_index),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .sts_data     (sts_data),
    .sts_last     (sts_last),
    .sts_fp_index (sts_fp_index),
    .vrd_valid    (vrd_valid),
    .vrd_ready    (vrd_ready),
    .vrd_data     (vrd_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings and failure reporting
  // --------------------------------------------------------------------------

  string test_name;
  int    seed;
  real   core_period;
  int    error_count;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %s: %s", now(), message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and output samples
  // --------------------------------------------------------------------------

  longint      core_edge;
  longint      pclk_edge;

  logic        sampled_ipt_ready;
  logic        sampled_sts_ready;
  logic        sampled_vrd_valid;
  logic [63:0] sampled_vrd_data;
  logic        sampled_apb_pready;
  logic [31:0] sampled_apb_prdata;
  logic        sampled_apb_pslverr;

  // Every check reads the outputs as sampled here, in the clock process just
  // before the rising edge, and each edge is counted at the same point. A
  // process woken by the edge itself would see the old or the new flip-flop
  // values depending on the simulator's order of events.
  initial begin
    core_clk  = 1'b0;
    core_edge = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.14;
    forever begin
      #(core_period / 2.0);
      if (!core_clk) begin
        sampled_ipt_ready = ipt_ready;
        sampled_sts_ready = sts_ready;
        sampled_vrd_valid = vrd_valid;
        sampled_vrd_data  = vrd_data;
        core_edge++;
      end
      core_clk = ~core_clk;
    end
  end

  // The offset keeps the pclk edges from ever lining up with core_clk on
  // the 1 ps grid, so the phase between the clocks drifts over the run.
  initial begin
    pclk      = 1'b0;
    pclk_edge = 0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (!pclk) begin
        sampled_apb_pready  = apb_pready;
        sampled_apb_prdata  = apb_prdata;
        sampled_apb_pslverr = apb_pslverr;
        pclk_edge++;
      end
      pclk = ~pclk;
    end
  end

  // --------------------------------------------------------------------------
  // Case tables
  // --------------------------------------------------------------------------

  logic [31:0]  case_ipt_taps [MAX_CASES * TAPS];
  logic [31:0]  case_sts_taps [MAX_CASES * TAPS];
  logic [191:0] case_meta     [MAX_CASES];
  logic [63:0]  case_verdict  [MAX_CASES];
  logic [127:0] case_metrics  [MAX_CASES];
  int           case_count;

  function automatic int count_lines(string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    lines = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  // Loads one suite after the cases already loaded and returns the index of
  // its first case.
  function automatic int load_suite(string suite);
    string        folder;
    logic [31:0]  count_word [1];
    int           first;
    int           count;
    folder = {"tests/cases/", suite, "/"};
    first  = case_count;
    if (count_lines({folder, "count.hex"}) != 1) begin
      fail({"bad count file in ", folder});
      return first;
    end
    $readmemh({folder, "count.hex"}, count_word);
    count = int'(count_word[0]);
    if (count < 1 || first + count > MAX_CASES) begin
      fail($sformatf("suite %s holds %0d cases, more than the bench takes", suite, count));
      return first;
    end
    if (count_lines({folder, "ipt_taps.hex"}) != count * TAPS
        || count_lines({folder, "sts_taps.hex"}) != count * TAPS
        || count_lines({folder, "meta.hex"}) != count
        || count_lines({folder, "verdict.hex"}) != count
        || count_lines({folder, "metrics.hex"}) != count) begin
      fail({"line counts of suite ", suite, " disagree with count.hex"});
      return first;
    end
    $readmemh({folder, "ipt_taps.hex"}, case_ipt_taps, first * TAPS);
    $readmemh({folder, "sts_taps.hex"}, case_sts_taps, first * TAPS);
    $readmemh({folder, "meta.hex"}, case_meta, first);
    $readmemh({folder, "verdict.hex"}, case_verdict, first);
    $readmemh({folder, "metrics.hex"}, case_metrics, first);
    case_count = first + count;
    $display("loaded suite %s: %0d cases", suite, count);
    check_case_files(first, count);
    return first;
  endfunction

  function automatic int case_fp(int c, int s);
    return s == 0 ? int'(case_meta[c][9:0]) : int'(case_meta[c][19:10]);
  endfunction

  function automatic int case_beats(int c, int s);
    return s == 0 ? int'(case_meta[c][28:20]) : int'(case_meta[c][37:29]);
  endfunction

  function automatic logic [31:0] case_tap(int c, int s, int n);
    int index;
    index = c * TAPS + (n > TAPS - 1 ? TAPS - 1 : n);
    return s == 0 ? case_ipt_taps[index] : case_sts_taps[index];
  endfunction

  function automatic config_t case_config(int c);
    config_t cfg;
    cfg.fp_delta_max = case_meta[c][47:38];
    cfg.phase_max    = case_meta[c][63:48];
    cfg.ratio_lo     = case_meta[c][79:64];
    cfg.ratio_hi     = case_meta[c][95:80];
    cfg.sad_limit    = case_meta[c][111:96];
    cfg.lag_max      = case_meta[c][119:112];
    cfg.origin       = case_meta[c][130:120];
    return cfg;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration sets
  // --------------------------------------------------------------------------

  function automatic config_t reset_config();
    config_t cfg;
    cfg.phase_max    = 16'h0C00;
    cfg.ratio_lo     = 16'h00C0;
    cfg.ratio_hi     = 16'h0155;
    cfg.sad_limit    = 16'h0800;
    cfg.fp_delta_max = 10'd2;
    cfg.lag_max      = 8'h0C;
    cfg.origin       = 11'd0;
    return cfg;
  endfunction

  function automatic logic [11:0] threshold_address(int i);
    case (i)
      0:       return ADDR_PHASE_MAX;
      1:       return ADDR_RATIO_LO;
      2:       return ADDR_RATIO_HI;
      3:       return ADDR_SAD_LIMIT;
      4:       return ADDR_FP_DELTA_MAX;
      5:       return ADDR_LAG_MAX;
      default: return ADDR_ORIGIN;
    endcase
  endfunction

  function automatic logic [31:0] threshold_mask(int i);
    case (i)
      4:       return 32'h0000_03FF;
      5:       return 32'h0000_00FF;
      6:       return 32'h0000_07FF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] threshold_value(config_t cfg, int i);
    case (i)
      0:       return {16'd0, cfg.phase_max};
      1:       return {16'd0, cfg.ratio_lo};
      2:       return {16'd0, cfg.ratio_hi};
      3:       return {16'd0, cfg.sad_limit};
      4:       return {22'd0, cfg.fp_delta_max};
      5:       return {24'd0, cfg.lag_max};
      default: return {21'd0, cfg.origin};
    endcase
  endfunction

  function automatic config_t random_config(config_t avoid);
    config_t cfg;
    cfg.phase_max    = 16'($urandom_range(16'h2000, 0));
    cfg.ratio_lo     = 16'($urandom_range(16'h0110, 16'h0080));
    cfg.ratio_hi     = 16'($urandom_range(16'h0200, 16'h00F0));
    cfg.sad_limit    = 16'($urandom_range(16'h1800, 0));
    cfg.fp_delta_max = 10'($urandom_range(4, 0));
    cfg.lag_max      = 8'($urandom_range(24, 0));
    if ($urandom_range(3, 0) == 0) begin
      cfg.phase_max = 16'($urandom);
      cfg.sad_limit = 16'($urandom);
    end

    // Distinct origins make the delta field name the set in use
    do
      cfg.origin = 11'($signed($urandom_range(8, 0)) - 4);
    while (cfg.origin == avoid.origin || cfg.origin == reset_config().origin);
    return cfg;
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("phase_max %h ratio %h..%h sad_limit %h fp_delta_max %0d lag_max %0d origin %0d",
                     cfg.phase_max, cfg.ratio_lo, cfg.ratio_hi, cfg.sad_limit, cfg.fp_delta_max,
                     cfg.lag_max, $signed(cfg.origin));
  endfunction

  // --------------------------------------------------------------------------
  // Expected verdicts
  // --------------------------------------------------------------------------

  // The threshold flags, delta and sequence are recomputed from the model's
  // metrics for the threshold set in force, so that one case can be checked
  // under any set. Every other field is taken from the model as it stands.
  function automatic logic [63:0] expected_verdict(int c, config_t cfg, int sequence_number);
    logic [63:0] model;
    logic [14:0] flags;
    logic [11:0] delta_field;
    longint      sad;
    longint      amp_ipt;
    longint      amp_sts;
    longint      phase;
    longint      lag;
    longint      delta;
    model   = case_verdict[c];
    sad     = longint'(case_metrics[c][31:0]);
    amp_ipt = longint'(case_metrics[c][47:32]);
    amp_sts = longint'(case_metrics[c][63:48]);
    phase   = longint'($signed(model[47:32]));
    lag     = longint'($signed(model[23:16]));
    delta   = longint'(case_fp(c, 1)) + longint'($signed(cfg.origin)) - longint'(case_fp(c, 0));

    flags    = model[14:0];
    flags[3] = (phase < 0 ? -phase : phase) > longint'(cfg.phase_max);
    flags[4] = !(longint'(cfg.ratio_lo) * amp_sts <= 256 * amp_ipt
                 && 256 * amp_ipt <= longint'(cfg.ratio_hi) * amp_sts);
    flags[5] = 256 * sad > longint'(cfg.sad_limit) * amp_ipt * amp_sts;
    flags[7] = (delta < 0 ? -delta : delta) > longint'(cfg.fp_delta_max);
    flags[8] = (lag < 0 ? -lag : lag) > longint'(cfg.lag_max);
    flags[2] = |flags[14:9];
    flags[1] = |flags[8:3];
    flags[0] = !flags[1] && !flags[2];

    delta_field = 12'(delta);
    return {delta_field, model[51:48], model[47:32], 8'(sequence_number), model[23:16], 1'b0, flags};
  endfunction

  function automatic void check_case_files(int first, int count);
    for (int c = first; c < first + count; c++) begin
      if (expected_verdict(c, case_config(c), (c - first) % 256) != case_verdict[c])
        fail($sformatf("case %0d: the model verdict %h disagrees with the bench's threshold arithmetic %h",
                       c - first, case_verdict[c], expected_verdict(c, case_config(c), (c - first) % 256)));
      if (case_beats(c, 0) < 1 || case_beats(c, 1) < 1)
        fail($sformatf("case %0d has a frame of no beats", c - first));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pair records
  // --------------------------------------------------------------------------

  int      pair_case         [MAX_PAIRS];
  int      pair_sequence     [MAX_PAIRS];
  config_t pair_configs      [MAX_PAIRS][3];
  int      pair_config_count [MAX_PAIRS];
  longint  pair_last_edge    [MAX_PAIRS][2];
  longint  pair_present_edge [MAX_PAIRS];
  bit      pair_taken        [MAX_PAIRS];
  bit      pair_lost         [MAX_PAIRS];
  int      pair_total;
  int      sequence_next;

  int      ipt_jobs     [$];
  int      sts_jobs     [$];
  int      verdict_jobs [$];
  config_t live_configs [$];

  int      taken_count;
  int      latency_max;
  int      latency_misses;
  int      wait_state_misses;
  bit      latency_check;

  function automatic void add_config(int g, config_t cfg);
    for (int i = 0; i < pair_config_count[g]; i++)
      if (pair_configs[g][i] == cfg)
        return;
    if (pair_config_count[g] == 3) begin
      fail($sformatf("bench: pair %0d would need more than three threshold sets", g));
      return;
    end
    pair_configs[g][pair_config_count[g]] = cfg;
    pair_config_count[g]++;
  endfunction

  function automatic int push_pair(int c);
    int g;
    g = pair_total;
    if (g >= MAX_PAIRS) begin
      fail("bench: pair table full");
      return g;
    end
    pair_total++;
    pair_case[g]         = c;
    pair_sequence[g]     = sequence_next;
    pair_config_count[g] = 0;
    pair_last_edge[g][0] = -1;
    pair_last_edge[g][1] = -1;
    pair_present_edge[g] = -1;
    pair_taken[g]        = 1'b0;
    pair_lost[g]         = 1'b0;
    foreach (live_configs[i])
      add_config(g, live_configs[i]);
    sequence_next = (sequence_next + 1) % 256;
    ipt_jobs.push_back(g);
    sts_jobs.push_back(g);
    verdict_jobs.push_back(g);
    return g;
  endfunction

  function automatic bit verdict_matches(int g, logic [63:0] verdict);
    for (int i = 0; i < pair_config_count[g]; i++)
      if (expected_verdict(pair_case[g], pair_configs[g][i], pair_sequence[g]) == verdict)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit metrics_match(int g, logic [31:0] sad, logic [31:0] amplitude, logic [31:0] peak);
    logic [127:0] m;
    m = case_metrics[pair_case[g]];
    return sad == {7'd0, m[24:0]} && amplitude == m[63:32] && peak == {8'd0, m[87:64]};
  endfunction

  // A threshold change reaches every pair whose check may not have started
  function automatic void config_change_begin(config_t cfg);
    foreach (verdict_jobs[i])
      add_config(verdict_jobs[i], cfg);
    foreach (live_configs[i])
      if (live_configs[i] == cfg)
        return;
    live_configs.push_back(cfg);
  endfunction

  function automatic void config_change_end(config_t cfg);
    live_configs.delete();
    live_configs.push_back(cfg);
  endfunction

  // Pairs not yet answered are lost at a core reset
  function automatic void flush_core_side();
    foreach (verdict_jobs[i])
      pair_lost[verdict_jobs[i]] = 1'b1;
    ipt_jobs.delete();
    sts_jobs.delete();
    verdict_jobs.delete();
    sequence_next = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Tap sources
  // --------------------------------------------------------------------------

  int     source_gap_pct      [2];
  bit     source_random_gaps;
  bit     source_hold         [2];
  int     source_frame_gap_max;
  bit     source_busy         [2];
  int     source_pair         [2];
  int     source_beat         [2];
  int     source_idle         [2];
  longint source_beats_total  [2];
  bit     source_eager;
  bit     core_checks;
  int     core_release_edges;
  longint last_progress_edge;

  function automatic int next_job(int s);
    if (s == 0)
      return ipt_jobs.size() > 0 ? ipt_jobs[0] : -1;
    return sts_jobs.size() > 0 ? sts_jobs[0] : -1;
  endfunction

  function automatic void drop_job(int s);
    if (s == 0)
      void'(ipt_jobs.pop_front());
    else
      void'(sts_jobs.pop_front());
  endfunction

  always @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      logic ready;
      int   c;
      int   beats;
      ready = s == 0 ? sampled_ipt_ready : sampled_sts_ready;

      if (!core_rst_n) begin
        source_valid[s] <= 1'b0;
        source_busy[s]  = 1'b0;
        source_idle[s]  = 0;
      end else begin

        // Transfer at this edge
        if (source_valid[s] && ready) begin
          source_beats_total[s]++;
          last_progress_edge = core_edge;
          if (source_last[s]) begin
            pair_last_edge[source_pair[s]][s] = core_edge;
            source_busy[s] = 1'b0;
            source_idle[s] = source_eager ? 0 : $urandom_range(source_frame_gap_max, 0);
          end else begin
            source_beat[s]++;
          end
        end

        // Next beat
        if (!(source_valid[s] && !ready)) begin
          if (!source_busy[s] && next_job(s) >= 0 && source_idle[s] == 0 && !source_hold[s]) begin
            source_busy[s] = 1'b1;
            source_pair[s] = next_job(s);
            source_beat[s] = 0;
            drop_job(s);
            if (source_random_gaps)
              case ($urandom_range(3, 0))
                0:       source_gap_pct[s] = 0;
                1:       source_gap_pct[s] = 10;
                2:       source_gap_pct[s] = 40;
                default: source_gap_pct[s] = 85;
              endcase
          end
          if (source_idle[s] > 0)
            source_idle[s]--;

          if (source_busy[s] && (source_eager || $urandom_range(99, 0) >= source_gap_pct[s])) begin
            c     = pair_case[source_pair[s]];
            beats = case_beats(c, s);
            source_valid[s] <= 1'b1;
            source_data[s]  <= case_tap(c, s, source_beat[s]);
            source_last[s]  <= source_beat[s] == beats - 1;
            source_fp[s]    <= source_beat[s] == beats - 1 ? 10'(case_fp(c, s)) : 10'($urandom);
          end else begin
            source_valid[s] <= 1'b0;
            source_data[s]  <= $urandom;
            source_last[s]  <= 1'($urandom);
            source_fp[s]    <= 10'($urandom);
          end
        end
      end
    end
    if (core_rst_n)
      source_eager = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Verdict sink
  // --------------------------------------------------------------------------

  int          sink_ready_pct;
  bit          sink_hold;
  logic [63:0] sink_hold_data;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_release_edges = 0;
      sink_hold = 1'b0;
      if (core_checks && (sampled_ipt_ready || sampled_sts_ready || sampled_vrd_valid))
        fail($sformatf("in core reset: ipt_ready %b sts_ready %b vrd_valid %b",
                       sampled_ipt_ready, sampled_sts_ready, sampled_vrd_valid));
    end else begin
      if (core_checks && core_release_edges < 2 && (sampled_ipt_ready || sampled_sts_ready || sampled_vrd_valid))
        fail($sformatf("cycle %0d after core reset release: ipt_ready %b sts_ready %b vrd_valid %b",
                       core_release_edges + 1, sampled_ipt_ready, sampled_sts_ready, sampled_vrd_valid));
      if (core_release_edges < 1000000)
        core_release_edges++;

      // Held verdict stays put
      if (sink_hold && (!sampled_vrd_valid || sampled_vrd_data != sink_hold_data))
        fail($sformatf("verdict %h changed to valid %b data %h before it was taken",
                       sink_hold_data, sampled_vrd_valid, sampled_vrd_data));

      if (sampled_vrd_valid) begin
        int g;
        if (verdict_jobs.size() == 0) begin
          fail($sformatf("verdict %h with no pair outstanding", sampled_vrd_data));
        end else begin
          g = verdict_jobs[0];

          // First cycle of a new verdict
          if (!sink_hold) begin
            longint later;
            pair_present_edge[g] = core_edge;
            later = pair_last_edge[g][0] > pair_last_edge[g][1] ? pair_last_edge[g][0] : pair_last_edge[g][1];
            if (pair_last_edge[g][0] < 0 || pair_last_edge[g][1] < 0)
              fail($sformatf("verdict %h presented before both frames of pair %0d were delivered",
                             sampled_vrd_data, g));
            else if (latency_check) begin
              if (int'(core_edge - later) > latency_max)
                latency_max = int'(core_edge - later);
              if (core_edge - later > 400) begin
                if (latency_misses == 0)
                  fail($sformatf("pair %0d: check latency %0d cycles, over 400", g, core_edge - later));
                latency_misses++;
              end
            end
          end

          if (vrd_ready) begin
            void'(verdict_jobs.pop_front());
            pair_taken[g] = 1'b1;
            taken_count++;
            last_progress_edge = core_edge;
            if (!verdict_matches(g, sampled_vrd_data))
              fail($sformatf("pair %0d (case %0d, sequence %0d): verdict %h, expected %h (%s)",
                             g, pair_case[g], pair_sequence[g], sampled_vrd_data,
                             expected_verdict(pair_case[g], pair_configs[g][0], pair_sequence[g]),
                             config_text(pair_configs[g][0])));
          end
        end
        sink_hold      = !vrd_ready;
        sink_hold_data = sampled_vrd_data;
      end else begin
        sink_hold = 1'b0;
      end

      vrd_ready <= $urandom_range(99, 0) < sink_ready_pct;
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  bit     apb_lock;
  bit     apb_checks;
  int     apb_release_edges;
  longint apb_first_edge;
  int     presetn_assertions;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges = 0;
      if (apb_checks && sampled_apb_pready)
        fail("apb_pready high in APB reset");
    end else begin
      if (apb_release_edges == 0)
        apb_first_edge = pclk_edge;
      if (apb_checks && apb_release_edges < 2 && sampled_apb_pready)
        fail($sformatf("apb_pready high in cycle %0d after APB reset release", apb_release_edges + 1));
      if (apb_release_edges < 1000000)
        apb_release_edges++;
    end
  end

  always @(negedge presetn)
    presetn_assertions++;

  // An APB reset during the access ends it and marks the read data invalid.
  // The task drives the bus after falling edges of pclk: under Verilator a
  // nonblocking assignment made by a task woken by a rising edge reaches the
  // flip-flops clocked by that same edge, one cycle early.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int     waits;
    int     assertions;
    longint setup_edge;
    bit     normal;
    @(negedge pclk);
    while (apb_lock || !presetn)
      @(negedge pclk);
    apb_lock = 1'b1;
    assertions = presetn_assertions;

    // Setup phase, ended by the next rising edge
    setup_edge  = pclk_edge + 1;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : $urandom;

    // Access phase
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    rdata = 32'd0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (presetn_assertions != assertions)
        break;
      if (sampled_apb_pready) begin
        rdata = sampled_apb_prdata;
        error = sampled_apb_pslverr;
        break;
      end
      waits++;
      if (waits == 2000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'($urandom);
    apb_paddr   <= 12'($urandom);
    apb_pwdata  <= $urandom;

    // One wait state unless the setup phase ends inside the two-cycle release
    // window of the APB reset
    normal = presetn_assertions == assertions && setup_edge >= apb_first_edge + 2;
    if (apb_checks && normal && waits != 1) begin
      if (wait_state_misses == 0)
        fail($sformatf("APB access to %h took %0d wait states, expected 1", address, waits));
      wait_state_misses++;
    end
    if (apb_checks && presetn_assertions == assertions && error && rdata != 32'd0 && !write)
      fail($sformatf("APB read of %h with error returned %h, expected 0", address, rdata));
    if (presetn_assertions != assertions)
      rdata = 32'hDEAD_DEAD;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", wdata, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error);
    bit error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata, 1'b0);
    if (rdata != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, expected));
  endtask

  task automatic write_staging(config_t cfg);
    for (int i = 0; i < 7; i++)
      apb_write(threshold_address(i), threshold_value(cfg, i) | ($urandom & ~threshold_mask(i)), 1'b0);
  endtask

  task automatic expect_staging(config_t cfg, string what);
    for (int i = 0; i < 7; i++)
      apb_expect(threshold_address(i), threshold_value(cfg, i), what);
  endtask

  task automatic wait_copy_done(string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls++;
    end while ((status[STATUS_COPY_BUSY] || !status[STATUS_CONFIGURED]) && polls < 400);
    if (polls == 400)
      fail($sformatf("%s: configuration copy not done, STATUS %h", what, status));
  endtask

  config_t active_config;

  // Write a threshold set and commit it with the streams idle
  task automatic apply_config(config_t cfg);
    write_staging(cfg);
    config_change_begin(cfg);
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    wait_copy_done("commit");
    config_change_end(cfg);
    active_config = cfg;
  endtask

  // --------------------------------------------------------------------------
  // APB verdict monitor
  // --------------------------------------------------------------------------

  // Reads STATUS and, when the count moves, the whole snapshot. Each snapshot
  // must be one verdict and its metrics, never newer parts over an older low
  // word, and snapshots come in pair order.
  bit monitor_on;
  bit monitor_hold;
  bit monitor_running;
  bit monitor_exact;
  int monitor_pause_max;
  int monitor_last_count;
  int monitor_last_pair;
  int monitor_snapshot_count;
  int monitor_count_base;
  bit apb_seen [MAX_PAIRS];

  task automatic monitor_snapshot(input int count_before);
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] sad;
    logic [31:0] amplitude;
    logic [31:0] peak;
    logic [31:0] status;
    int          assertions;
    int          found;
    int          count_after;
    assertions = presetn_assertions;
    apb_read(ADDR_VERDICT_LO, lo, 1'b0);
    repeat ($urandom_range(monitor_pause_max, 0))
      @(posedge pclk);
    apb_read(ADDR_VERDICT_HI, hi, 1'b0);
    apb_read(ADDR_SAD, sad, 1'b0);
    apb_read(ADDR_AMPLITUDE, amplitude, 1'b0);
    apb_read(ADDR_PEAK, peak, 1'b0);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (presetn_assertions != assertions)
      return;
    count_after = int'(status[31:16]);

    // Reset values until a verdict arrives after an APB reset
    if (count_before == 0 && {lo, hi, sad, amplitude, peak} == 160'd0)
      return;

    found = -1;
    for (int g = monitor_last_pair < 0 ? 0 : monitor_last_pair; g < pair_total && found < 0; g++)
      if (verdict_matches(g, {hi, lo}) && metrics_match(g, sad, amplitude, peak))
        found = g;
    if (found < 0) begin
      fail($sformatf("APB snapshot %h_%h sad %h amplitude %h peak %h matches no verdict from pair %0d on",
                     hi, lo, sad, amplitude, peak, monitor_last_pair));
      monitor_snapshot_count = count_after;
      return;
    end
    monitor_last_pair = found;
    monitor_snapshot_count = found - monitor_count_base + 1;
    apb_seen[found] = 1'b1;
    if (monitor_exact && (found - monitor_count_base < count_before - 1 || found - monitor_count_base > count_after - 1))
      fail($sformatf("APB snapshot holds pair %0d while VERDICT_COUNT went from %0d to %0d",
                     found, count_before, count_after));
  endtask

  task automatic monitor_loop();
    logic [31:0] status;
    int          count;
    int          assertions;
    monitor_running = 1'b1;
    while (monitor_on) begin
      while (monitor_hold)
        @(posedge pclk);
      assertions = presetn_assertions;
      apb_read(ADDR_STATUS, status, 1'b0);
      if (presetn_assertions != assertions) begin
        monitor_last_count = 0;
        monitor_snapshot_count = 0;
        continue;
      end
      count = int'(status[31:16]);
      if (monitor_exact) begin
        if (count < monitor_last_count)
          fail($sformatf("VERDICT_COUNT fell from %0d to %0d", monitor_last_count, count));
        if (count > monitor_snapshot_count && !status[STATUS_NEW])
          fail($sformatf("VERDICT_NEW low with VERDICT_COUNT %0d after a snapshot of verdict %0d",
                         count, monitor_snapshot_count));
        if (count == 0 && status[STATUS_NEW])
          fail("VERDICT_NEW high before any verdict");
      end
      if (count != monitor_last_count) begin
        monitor_last_count = count;
        monitor_snapshot(count);
      end else begin
        repeat ($urandom_range(8, 1))
          @(posedge pclk);
      end
    end
    monitor_running = 1'b0;
  endtask

  task automatic monitor_start(bit exact, int pause_max);
    monitor_exact     = exact;
    monitor_pause_max = pause_max;
    monitor_on        = 1'b1;
    fork
      monitor_loop();
    join_none
  endtask

  task automatic monitor_stop();
    monitor_on = 1'b0;
    while (monitor_running)
      @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic at_random_phase(bit core);
    if (core) begin
      @(posedge core_clk);
      #(core_period * ($urandom_range(900, 100) / 1000.0));
    end else begin
      @(posedge pclk);
      #(PCLK_PERIOD * ($urandom_range(900, 100) / 1000.0));
    end
  endtask

  // Both domains from power-up
  task automatic initial_reset();
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #0.5;
    core_checks = 1'b1;
    apb_checks  = 1'b1;
    repeat (6)
      @(posedge pclk);
    #(PCLK_PERIOD * 0.37);
    presetn = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    config_change_end(reset_config());
    active_config = reset_config();
    wait_copy_done("first copy after reset");
  endtask

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------

  task automatic wait_drain(string what);
    while (verdict_jobs.size() > 0) begin
      @(posedge core_clk);
      if (core_edge - last_progress_edge > 40000) begin
        fail($sformatf("%s: no progress with %0d verdicts outstanding", what, verdict_jobs.size()));
        flush_core_side();
      end
    end

    // The banks of answered pairs are free
    repeat (3)
      @(posedge core_clk);
    if (core_rst_n && (!sampled_ipt_ready || !sampled_sts_ready))
      fail($sformatf("%s: ipt_ready %b sts_ready %b with every pair answered",
                     what, sampled_ipt_ready, sampled_sts_ready));
  endtask

  function automatic bit same_config_all(int first, int count);
    for (int c = first; c < first + count; c++)
      if (case_config(c) != case_config(first))
        return 1'b0;
    return 1'b1;
  endfunction

  // Sends cases, committing each case's own thresholds when they change
  task automatic send_cases_with_own_config(int first, int count);
    for (int c = first; c < first + count; c++) begin
      if (case_config(c) != active_config) begin
        wait_drain("threshold change");
        apply_config(case_config(c));
      end
      void'(push_pair(c));
      while (verdict_jobs.size() > 4)
        @(posedge core_clk);
    end
    wait_drain("last case");
  endtask

  task automatic final_apb_check(int expected_count);
    logic [31:0] status;
    logic [31:0] lo;
    for (int i = 0; i < 300 && monitor_on && pair_total > 0 && !apb_seen[pair_total - 1]; i++)
      @(posedge pclk);
    monitor_stop();
    repeat (40)
      @(posedge pclk);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (int'(status[31:16]) != expected_count % 65536)
      fail($sformatf("VERDICT_COUNT %0d, expected %0d", status[31:16], expected_count));
    apb_read(ADDR_VERDICT_LO, lo, 1'b0);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[STATUS_NEW])
      fail("VERDICT_NEW still high after a read of VERDICT_LO");
    if (expected_count > 0 && !pair_lost[pair_total - 1]) begin
      bit found;
      found = 1'b0;
      for (int i = 0; i < pair_config_count[pair_total - 1]; i++) begin
        logic [63:0] verdict;
        verdict = expected_verdict(pair_case[pair_total - 1], pair_configs[pair_total - 1][i],
                                   pair_sequence[pair_total - 1]);
        if (verdict[31:0] == lo)
          found = 1'b1;
      end
      if (!found)
        fail($sformatf("VERDICT_LO %h is not the newest verdict", lo));
    end
  endtask

  task automatic require_all_seen_on_apb(int first, int last);
    int missing;
    missing = 0;
    for (int g = first; g < last; g++)
      if (!apb_seen[g] && !pair_lost[g]) begin
        if (missing == 0)
          $display("pair %0d never seen in the APB snapshot", g);
        missing++;
      end
    if (missing > 0)
      fail($sformatf("%0d of %0d verdicts were never seen whole in the APB snapshot", missing, last - first));
  endtask

  // --------------------------------------------------------------------------
  // Run: sustained workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int     first;
    int     count;
    int     interval_max;
    longint done_previous;
    longint done;
    first = load_suite("workload");
    count = case_count - first;
    if (!same_config_all(first, count))
      $display("workload cases carry several threshold sets, checked under the first");
    if (case_config(first) != active_config)
      apply_config(case_config(first));

    monitor_start(1'b1, 0);
    latency_check  = 1'b1;
    sink_ready_pct = 100;
    for (int pass = 0; pass < WORKLOAD_PASSES; pass++)
      for (int c = first; c < first + count; c++)
        void'(push_pair(c));
    wait_drain("workload");
    final_apb_check(pair_total);
    require_all_seen_on_apb(0, pair_total);

    // Figures from the later last beat of each pair
    interval_max = 0;
    done_previous = -1;
    for (int g = 0; g < pair_total; g++) begin
      done = pair_last_edge[g][0] > pair_last_edge[g][1] ? pair_last_edge[g][0] : pair_last_edge[g][1];
      if (g >= 3 && int'(done - done_previous) > interval_max)
        interval_max = int'(done - done_previous);
      done_previous = done;
    end
    if (pair_total < 8)
      fail("workload too short for a steady-state interval");
    if (interval_max > 512)
      fail($sformatf("pair interval %0d cycles, over 512", interval_max));
    $display("FIGURE pair_interval_cycles %0d", interval_max);
    $display("FIGURE check_latency_cycles %0d", latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Run: random backpressure on all three streams
  // --------------------------------------------------------------------------

  bit sink_wander;

  task automatic wander_sink();
    while (sink_wander) begin
      case ($urandom_range(4, 0))
        0:       sink_ready_pct = 100;
        1:       sink_ready_pct = 70;
        2:       sink_ready_pct = 30;
        3:       sink_ready_pct = 5;
        default: sink_ready_pct = 0;
      endcase
      repeat ($urandom_range(1500, 50))
        @(posedge core_clk);
    end
  endtask

  // While the first verdict waits, the front half of the engine may take one
  // more pair, so two or three further pairs load before both streams stop
  task automatic stall_test(int first, int count);
    longint beats_before [2];
    int     least        [2];
    int     most         [2];
    int     accepted;
    sink_ready_pct = 0;
    @(posedge core_clk);
    beats_before[0] = source_beats_total[0];
    beats_before[1] = source_beats_total[1];
    source_random_gaps = 1'b0;
    source_gap_pct[0]  = 0;
    source_gap_pct[1]  = 0;
    for (int i = 0; i < 6; i++)
      void'(push_pair(first + ($urandom_range(count - 1, 0))));
    for (int s = 0; s < 2; s++) begin
      least[s] = 0;
      for (int i = 0; i < 3; i++)
        least[s] += case_beats(pair_case[pair_total - 6 + i], s);
      most[s] = least[s] + case_beats(pair_case[pair_total - 3], s) + 1;
    end

    while (!sampled_vrd_valid)
      @(posedge core_clk);
    repeat (3000)
      @(posedge core_clk);
    for (int s = 0; s < 2; s++) begin
      accepted = int'(source_beats_total[s] - beats_before[s]);
      if (accepted < least[s] || accepted > most[s])
        fail($sformatf("stream %0d took %0d beats while a verdict waited, expected %0d to %0d",
                       s, accepted, least[s], most[s]));
      if (s == 0 ? sampled_ipt_ready : sampled_sts_ready)
        fail($sformatf("stream %0d ready still high with both banks occupied", s));
    end
    sink_ready_pct = 50;
    wait_drain("stall");
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    first = load_suite("workload");
    void'(load_suite("random"));
    count = case_count - first;
    apply_config(random_config(reset_config()));

    monitor_start(1'b1, 0);
    source_random_gaps   = 1'b1;
    source_frame_gap_max = 40;
    sink_wander          = 1'b1;
    fork
      wander_sink();
    join_none
    for (int i = 0; i < 60; i++) begin
      void'(push_pair(first + $urandom_range(count - 1, 0)));
      while (verdict_jobs.size() > 6)
        @(posedge core_clk);
    end
    wait_drain("backpressure");
    sink_wander = 1'b0;

    stall_test(first, count);
    final_apb_check(pair_total);
    require_all_seen_on_apb(0, pair_total);
    if (taken_count != pair_total)
      fail($sformatf("%0d verdicts taken for %0d pairs", taken_count, pair_total));
  endtask

  // --------------------------------------------------------------------------
  // Run: APB registers, commit and snapshot
  // --------------------------------------------------------------------------

  // A case whose verdict tells the two sets apart
  function automatic int distinguishing_case(int first, int count, config_t a, config_t b);
    for (int tries = 0; tries < 200; tries++) begin
      int          c;
      logic [63:0] verdict_a;
      logic [63:0] verdict_b;
      c = first + $urandom_range(count - 1, 0);
      verdict_a = expected_verdict(c, a, 0);
      verdict_b = expected_verdict(c, b, 0);
      if (verdict_a[8:0] != verdict_b[8:0])
        return c;
    end
    return first;
  endfunction

  task automatic run_apb();
    int          first;
    int          count;
    int          c;
    int          g;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] value;
    logic [11:0] unmapped [$];
    config_t     staged;
    config_t     next;
    first = load_suite("workload");
    void'(load_suite("random"));
    count = case_count - first;

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "reset value");
    apb_expect(ADDR_CONTROL, 32'd0, "reset value");
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[31:16] != 16'd0 || status[STATUS_NEW] || status[15:3] != 13'd0)
      fail($sformatf("STATUS %h after reset", status));
    expect_staging(reset_config(), "reset value");
    apb_expect(ADDR_VERDICT_LO, 32'd0, "reset value");
    apb_expect(ADDR_VERDICT_HI, 32'd0, "reset value");
    apb_expect(ADDR_SAD, 32'd0, "reset value");
    apb_expect(ADDR_AMPLITUDE, 32'd0, "reset value");
    apb_expect(ADDR_PEAK, 32'd0, "reset value");

    // Read and write of every threshold
    for (int i = 0; i < 7; i++) begin
      apb_write(threshold_address(i), 32'hFFFF_FFFF, 1'b0);
      apb_expect(threshold_address(i), threshold_mask(i), "all ones");
      apb_write(threshold_address(i), 32'h0, 1'b0);
      apb_expect(threshold_address(i), 32'h0, "all zeros");
      repeat (4) begin
        value = $urandom;
        apb_write(threshold_address(i), value, 1'b0);
        apb_expect(threshold_address(i), value & threshold_mask(i), "random write");
      end
    end
    staged = random_config(reset_config());
    write_staging(staged);
    expect_staging(staged, "staging");

    // Errors leave every register as it was
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h100, 12'h400, 12'hFFC};
    repeat (6)
      unmapped.push_back(12'({$urandom_range(1023, 21), 2'b00}));
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], rdata, 1'b1);
      apb_write(unmapped[i], $urandom, 1'b1);
    end
    apb_write(ADDR_ID, $urandom, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_VERDICT_LO, $urandom, 1'b1);
    apb_write(ADDR_VERDICT_HI, $urandom, 1'b1);
    apb_write(ADDR_SAD, $urandom, 1'b1);
    apb_write(ADDR_AMPLITUDE, $urandom, 1'b1);
    apb_write(ADDR_PEAK, $urandom, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE, "after error accesses");
    apb_expect(ADDR_VERDICT_LO, 32'd0, "after error accesses");
    apb_expect(ADDR_VERDICT_HI, 32'd0, "after error accesses");
    expect_staging(staged, "after error accesses");

    // CONTROL without COMMIT, then staging alone, change nothing in the core
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
    apb_expect(ADDR_CONTROL, 32'd0, "CONTROL read");
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[STATUS_COPY_BUSY])
      fail("COPY_BUSY after a CONTROL write without COMMIT");
    c = distinguishing_case(first, count, reset_config(), staged);
    g = push_pair(c);
    wait_drain("staging only");

    // COMMIT applies the set to the next check
    config_change_begin(staged);
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    wait_copy_done("commit");
    config_change_end(staged);
    active_config = staged;
    g = push_pair(c);
    wait_drain("after commit");

    // COMMIT during a copy is held and a second copy follows
    next = random_config(staged);
    write_staging(next);
    config_change_begin(next);
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    next.origin = staged.origin == 11'd3 ? 11'd2 : 11'd3;
    apb_write(ADDR_ORIGIN, {21'd0, next.origin}, 1'b0);
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    wait_copy_done("second commit");
    config_change_end(next);
    active_config = next;
    expect_staging(next, "second commit");
    for (int i = 0; i < 3; i++)
      void'(push_pair(distinguishing_case(first, count, staged, next)));
    wait_drain("second commit");

    // The snapshot before and after VERDICT_LO
    apb_read(ADDR_VERDICT_HI, rdata, 1'b0);
    if (rdata != 32'd0)
      fail($sformatf("VERDICT_HI %h before any VERDICT_LO read, expected 0", rdata));
    apb_read(ADDR_STATUS, status, 1'b0);
    if (int'(status[31:16]) != pair_total || !status[STATUS_NEW])
      fail($sformatf("STATUS %h after %0d verdicts, expected the count and VERDICT_NEW", status, pair_total));
    apb_read(ADDR_VERDICT_LO, rdata, 1'b0);
    apb_read(ADDR_STATUS, status, 1'b0);
    if (status[STATUS_NEW])
      fail("VERDICT_NEW still high after a read of VERDICT_LO");
    apb_read(ADDR_VERDICT_HI, value, 1'b0);
    if (!verdict_matches(pair_total - 1, {value, rdata}))
      fail($sformatf("snapshot %h_%h is not the newest verdict", value, rdata));

    // Snapshots under a stream of verdicts, with pauses between the reads
    monitor_last_pair      = pair_total - 1;
    monitor_snapshot_count = pair_total;
    monitor_last_count     = pair_total;
    monitor_start(1'b1, 400);
    sink_ready_pct = 100;
    for (int i = 0; i < 40; i++) begin
      void'(push_pair(first + (i % count)));
      while (verdict_jobs.size() > 4)
        @(posedge core_clk);
    end
    wait_drain("snapshot");
    final_apb_check(pair_total);
  endtask

  // --------------------------------------------------------------------------
  // Run: resets
  // --------------------------------------------------------------------------

  // Reset kinds: 0 core alone, 1 APB alone, 2 both
  function automatic string reset_name(int kind);
    return kind == 0 ? "core reset" : kind == 1 ? "APB reset" : "both resets";
  endfunction

  task automatic apb_first_cycle_read(string what);
    logic [31:0] rdata;
    apb_read(ADDR_ID, rdata, 1'b0);
    if (rdata != ID_VALUE)
      fail($sformatf("%s: ID read in the first cycle after release gave %h", what, rdata));
  endtask

  // Applies a reset of the given kind now, between clock edges. The sources
  // restart at a frame boundary with a beat in the first cycle after the core
  // release, and an APB access starts in the first pclk cycle after release.
  task automatic reset_episode(int kind, int first, int count, int pairs_after, string what);
    real start;
    monitor_hold = 1'b1;
    start = $realtime;
    if (kind != 1) begin
      core_rst_n = 1'b0;
      flush_core_side();
    end
    if (kind != 0)
      presetn = 1'b0;
    if (kind == 1)
      config_change_begin(reset_config());
    if (kind == 2)
      config_change_end(reset_config());

    // Outputs fall at the asserting edge, read from the ports
    #0.5;
    if (kind != 1 && (ipt_ready || sts_ready || vrd_valid))
      fail($sformatf("%s: ipt_ready %b sts_ready %b vrd_valid %b after the asserting edge",
                     what, ipt_ready, sts_ready, vrd_valid));
    if (kind != 0 && apb_pready)
      fail({what, ": apb_pready high after the asserting edge"});

    if (kind != 1) begin
      source_eager = 1'b1;
      for (int i = 0; i < pairs_after; i++)
        void'(push_pair(first + $urandom_range(count - 1, 0)));
    end

    // Release at the minimum lengths
    fork
      if (kind != 1) begin
        #(4.0 * core_period - ($realtime - start));
        core_rst_n = 1'b1;
        if (kind == 0)
          apb_first_cycle_read(what);
      end
      if (kind != 0) begin
        #(4.0 * PCLK_PERIOD - ($realtime - start));
        presetn = 1'b1;
        apb_first_cycle_read(what);
      end
    join
    monitor_hold = 1'b0;

    if (kind == 1) begin
      for (int i = 0; i < pairs_after; i++)
        void'(push_pair(first + $urandom_range(count - 1, 0)));
      wait_copy_done(what);
      config_change_end(reset_config());
    end
    if (kind == 2)
      wait_copy_done(what);
    if (kind != 0)
      active_config = reset_config();
  endtask

  task automatic run_reset(int kind);
    int          first;
    int          count;
    int          copy_cycles;
    int          sweep;
    int          c;
    longint      start;
    logic [31:0] status;
    logic [31:0] snapshot [5];
    logic [31:0] value;
    config_t     previous;
    config_t     written;
    string       what;
    first = load_suite("workload");
    void'(load_suite("random"));
    count = case_count - first;
    monitor_last_pair = 0;

    // Mid-traffic, from random states
    apply_config(random_config(reset_config()));
    monitor_start(1'b0, 20);
    source_random_gaps   = 1'b1;
    source_frame_gap_max = 20;
    for (int episode = 0; episode < 8; episode++) begin
      what = $sformatf("%s in traffic %0d", reset_name(kind), episode);
      sink_ready_pct = episode % 2 == 0 ? 60 : 100;
      for (int i = 0; i < 4; i++)
        void'(push_pair(first + $urandom_range(count - 1, 0)));
      repeat ($urandom_range(2400, 20))
        @(posedge core_clk);
      at_random_phase(kind != 1);
      reset_episode(kind, first, count, 2, what);
      wait_drain(what);
      if (kind != 0)
        expect_staging(reset_config(), what);
      if (kind != 0) begin
        apply_config(random_config(reset_config()));
      end
    end

    // Core reset after the Ipatov frame of a pair and before its STS frame
    if (kind == 0) begin
      int g;
      source_hold[1] = 1'b1;
      g = push_pair(first + $urandom_range(count - 1, 0));
      while (pair_last_edge[g][0] < 0)
        @(posedge core_clk);
      repeat ($urandom_range(60, 1))
        @(posedge core_clk);
      at_random_phase(1'b1);
      source_hold[1] = 1'b0;
      reset_episode(0, first, count, 3, "core reset between the responses of a pair");
      wait_drain("core reset between the responses of a pair");
    end

    monitor_stop();
    sink_ready_pct = 100;
    source_random_gaps = 1'b0;
    source_gap_pct[0] = 0;
    source_gap_pct[1] = 0;
    source_frame_gap_max = 0;

    // Idle reset, registers and metrics
    void'(push_pair(first));
    wait_drain("idle");
    repeat (40)
      @(posedge pclk);
    apb_read(ADDR_STATUS, status, 1'b0);
    apb_read(ADDR_VERDICT_LO, snapshot[0], 1'b0);
    apb_read(ADDR_VERDICT_HI, snapshot[1], 1'b0);
    apb_read(ADDR_SAD, snapshot[2], 1'b0);
    apb_read(ADDR_AMPLITUDE, snapshot[3], 1'b0);
    apb_read(ADDR_PEAK, snapshot[4], 1'b0);
    previous = active_config;
    at_random_phase(kind != 1);
    reset_episode(kind, first, count, 0, {reset_name(kind), " while idle"});
    repeat (40)
      @(posedge pclk);
    if (kind == 0) begin
      expect_staging(previous, "core reset while idle");
      apb_read(ADDR_STATUS, value, 1'b0);
      if (value[31:16] != status[31:16])
        fail($sformatf("VERDICT_COUNT %0d after a core reset, %0d before", value[31:16], status[31:16]));
      apb_expect(ADDR_VERDICT_LO, snapshot[0], "core reset while idle");
      apb_expect(ADDR_VERDICT_HI, snapshot[1], "core reset while idle");
      apb_expect(ADDR_SAD, snapshot[2], "core reset while idle");
      apb_expect(ADDR_AMPLITUDE, snapshot[3], "core reset while idle");
      apb_expect(ADDR_PEAK, snapshot[4], "core reset while idle");
    end else begin
      expect_staging(reset_config(), {reset_name(kind), " while idle"});
      apb_expect(ADDR_STATUS, 32'h0000_0002, {reset_name(kind), " while idle"});
      apb_expect(ADDR_VERDICT_LO, 32'd0, {reset_name(kind), " while idle"});
      apb_expect(ADDR_VERDICT_HI, 32'd0, {reset_name(kind), " while idle"});
      apb_expect(ADDR_SAD, 32'd0, {reset_name(kind), " while idle"});
      apb_expect(ADDR_AMPLITUDE, 32'd0, {reset_name(kind), " while idle"});
      apb_expect(ADDR_PEAK, 32'd0, {reset_name(kind), " while idle"});
    end

    // Length of a copy in pclk cycles
    written = random_config(active_config);
    write_staging(written);
    config_change_begin(written);
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    start = pclk_edge;
    wait_copy_done("copy length");
    copy_cycles = int'(pclk_edge - start);
    config_change_end(written);
    active_config = written;
    $display("configuration copy done within %0d pclk cycles of COMMIT", copy_cycles);

    // Reset asserted in each cycle of a copy
    sweep = kind == 0 ? int'($ceil((copy_cycles + 4) * PCLK_PERIOD / core_period)) : copy_cycles + 4;
    for (int k = 0; k <= sweep; k++) begin
      what = $sformatf("%s %0d %s cycles into a copy", reset_name(kind), k, kind == 0 ? "core_clk" : "pclk");
      previous  = active_config;
      written = random_config(previous);
      write_staging(written);
      config_change_begin(written);
      apb_write(ADDR_CONTROL, 32'h1, 1'b0);
      if (kind == 0) begin
        repeat (k)
          @(posedge core_clk);
        #(core_period * ($urandom_range(900, 100) / 1000.0));
      end else begin
        repeat (k)
          @(posedge pclk);
        #(PCLK_PERIOD * ($urandom_range(900, 100) / 1000.0));
      end

      // After a core reset alone the shadow must come back as the written set
      if (kind == 0)
        config_change_end(written);
      reset_episode(kind, first, count, 1, what);
      if (kind == 1)
        void'(push_pair(distinguishing_case(first, count, written, reset_config())));
      wait_drain(what);
      expect_staging(kind == 0 ? written : reset_config(), what);
      active_config = kind == 0 ? written : reset_config();
      config_change_end(active_config);
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs: model suites under their own thresholds
  // --------------------------------------------------------------------------

  // The edge suite must hold each corner case below
  function automatic void require_edge_coverage(int first, int count);
    string names [12];
    int    seen  [12];
    names = '{"zero block maximum", "zero first-path amplitude", "best lag +8", "best lag -8",
              "best lag +7", "best lag -7", "best lag +6", "best lag -6",
              "early last on each stream", "late last on each stream", "Ipatov index over 255",
              "STS index over 255"};
    foreach (seen[i])
      seen[i] = 0;
    for (int c = first; c < first + count; c++) begin
      logic [63:0] v;
      int          lag;
      v   = case_verdict[c];
      lag = int'($signed(v[23:16]));
      seen[0]  += int'(v[13]);
      seen[1]  += int'(v[14]);
      seen[2]  += int'(lag == 64);
      seen[3]  += int'(lag == -64);
      seen[4]  += int'(lag == 56);
      seen[5]  += int'(lag == -56);
      seen[6]  += int'(lag >= 48 && lag <= 55);
      seen[7]  += int'(lag >= -55 && lag <= -48 && !v[6]);
      seen[8]  += int'(case_beats(c, 0) < TAPS) * 2 + int'(case_beats(c, 1) < TAPS);
      seen[9]  += int'(case_beats(c, 0) > TAPS) * 2 + int'(case_beats(c, 1) > TAPS);
      seen[10] += int'(case_fp(c, 0) > 255);
      seen[11] += int'(case_fp(c, 1) > 255);
    end
    foreach (seen[i])
      if (seen[i] == 0)
        fail({"edge suite has no case with ", names[i]});
  endfunction

  task automatic run_suite(string suite, int ready_pct);
    int first;
    int count;
    first = load_suite(suite);
    count = case_count - first;
    if (suite == "edge")
      require_edge_coverage(first, count);
    monitor_start(1'b1, 0);
    latency_check  = ready_pct == 100;
    sink_ready_pct = ready_pct;
    source_random_gaps   = ready_pct != 100;
    source_frame_gap_max = ready_pct != 100 ? 30 : 0;
    send_cases_with_own_config(first, count);
    final_apb_check(pair_total);
    require_all_seen_on_apb(0, pair_total);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Inputs at rest
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'd0;
    apb_pwdata  = 32'd0;
    vrd_ready   = 1'b0;
    for (int s = 0; s < 2; s++) begin
      source_valid[s]       = 1'b0;
      source_data[s]        = 32'd0;
      source_last[s]        = 1'b0;
      source_fp[s]          = 10'd0;
      source_busy[s]        = 1'b0;
      source_hold[s]        = 1'b0;
      source_idle[s]        = 0;
      source_gap_pct[s]     = 0;
      source_beats_total[s] = 0;
    end
    source_random_gaps     = 1'b0;
    source_frame_gap_max   = 0;
    source_eager           = 1'b0;
    sink_ready_pct         = 100;
    sink_hold              = 1'b0;
    sink_wander            = 1'b0;
    core_checks            = 1'b0;
    apb_checks             = 1'b0;
    apb_lock               = 1'b0;
    apb_first_edge         = 0;
    apb_release_edges      = 0;
    core_release_edges     = 0;
    presetn_assertions     = 0;
    case_count             = 0;
    pair_total             = 0;
    sequence_next          = 0;
    taken_count            = 0;
    latency_max            = 0;
    latency_misses         = 0;
    wait_state_misses      = 0;
    latency_check          = 1'b0;
    error_count            = 0;
    last_progress_edge     = 0;
    monitor_on             = 1'b0;
    monitor_hold           = 1'b0;
    monitor_running        = 1'b0;
    monitor_last_count     = 0;
    monitor_last_pair      = 0;
    monitor_snapshot_count = 0;
    monitor_count_base     = 0;
    foreach (apb_seen[g])
      apb_seen[g] = 1'b0;

    // Watchdog
    watchdog_us = test_name == "workload" ? 4000 : 3000;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running at %s", test_name, now());
        $finish;
      end
    join_none

    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "apb":          run_apb();
      "reset_core":   run_reset(0);
      "reset_apb":    run_reset(1);
      "reset_both":   run_reset(2);
      "edge":         run_suite("edge", 100);
      "attack":       run_suite("attack", 100);
      "random":       run_suite("random", 60);
      default:        fail({"unknown test ", test_name});
    endcase

    // Repeated misses are reported once above and counted here
    if (latency_misses > 0)
      $display("BENCH FAIL %0d pairs over the latency limit, worst %0d cycles", latency_misses, latency_max);
    if (wait_state_misses > 0)
      $display("BENCH FAIL %0d APB accesses without exactly one wait state", wait_state_misses);

    $display("%0d pairs, %0d verdicts taken, %0d core_clk cycles", pair_total, taken_count, core_edge);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
