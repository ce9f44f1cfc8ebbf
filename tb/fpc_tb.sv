// ----------------------------------------------------------------------------
// fpc_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fpc_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  TAPS            = 256;
  localparam int  MAX_CASES       = 1024;
  localparam int  MAX_PAIRS       = 4096;
  localparam int  MAX_ERRORS      = 20;
  localparam int  WORKLOAD_PASSES = 4;
  localparam int  CHECK_LATENCY   = 324;
  localparam real PCLK_PERIOD     = 20.0;
  localparam real PCLK_OFFSET     = 3.1415926;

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

  localparam logic [31:0] ID_VALUE          = 32'h4650_4302;

  localparam int STATUS_COPY_BUSY  = 0;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_NEW        = 2;

  localparam int MBIST_RUNNING   = 0;
  localparam int MBIST_DONE      = 1;
  localparam int MBIST_PASS      = 2;
  localparam int MBIST_REFUSED   = 3;
  localparam int MBIST_ABORTED   = 4;
  localparam int MBIST_MEM_FAULT = 5;

  localparam int MACROS            = 4;
  localparam int MAX_FAULTS        = 8;
  localparam int TEST_READY_LOW    = 15374;
  localparam int REFUSED_READY_LOW = 6;
  localparam int OFFSET_REACH      = 4;
  localparam int COMMIT_REACH      = 15;
  localparam int ANSWER_REACH      = 18;
  localparam int CLOSING_REACH     = 30;
  localparam int CLOSING_MARGIN    = 3;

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
  real         core_edge_time;
  real         core_edge_step;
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
    core_clk       = 1'b0;
    core_edge      = 0;
    core_edge_time = 0.0;
    core_edge_step = 0.0;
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
        core_edge_step = $realtime - core_edge_time;
        core_edge_time = $realtime;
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

  // A verdict computed while MEM_FAULT is set
  function automatic logic [63:0] with_mem_fault(logic [63:0] verdict, bit mem_fault);
    if (!mem_fault)
      return verdict;
    verdict[15] = 1'b1;
    verdict[2]  = 1'b1;
    verdict[0]  = 1'b0;
    return verdict;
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
  bit      pair_mem_fault    [MAX_PAIRS];
  int      pair_total;
  int      sequence_next;
  bit      mem_fault_now;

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
    if (verdict_jobs.size() == 0)
      last_progress_edge = core_edge;
    pair_total++;
    pair_case[g]         = c;
    pair_sequence[g]     = sequence_next;
    pair_config_count[g] = 0;
    pair_last_edge[g][0] = -1;
    pair_last_edge[g][1] = -1;
    pair_present_edge[g] = -1;
    pair_taken[g]        = 1'b0;
    pair_lost[g]         = 1'b0;
    pair_mem_fault[g]    = mem_fault_now;
    foreach (live_configs[i])
      add_config(g, live_configs[i]);
    sequence_next = (sequence_next + 1) % 256;
    ipt_jobs.push_back(g);
    sts_jobs.push_back(g);
    verdict_jobs.push_back(g);
    return g;
  endfunction

  function automatic logic [63:0] pair_verdict(int g, int i);
    return with_mem_fault(expected_verdict(pair_case[g], pair_configs[g][i], pair_sequence[g]), pair_mem_fault[g]);
  endfunction

  function automatic bit verdict_matches(int g, logic [63:0] verdict);
    for (int i = 0; i < pair_config_count[g]; i++)
      if (pair_verdict(g, i) == verdict)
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
  longint source_last_edge    [2];
  longint source_follow_edge  [2];
  int     source_follow_pair  [2];
  int     held_beats          [2];
  int     held_pair           [2];
  bit     source_shown        [2];
  longint source_first_edge   [2];
  longint source_first_taken  [2];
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

        // A first beat taken right after a last beat is held when ready
        // falls behind it
        if (source_follow_edge[s] == core_edge - 1 && !ready) begin
          held_beats[s]++;
          held_pair[s] = source_follow_pair[s];
        end

        // Transfer at this edge
        if (source_valid[s] && ready) begin
          source_beats_total[s]++;
          last_progress_edge = core_edge;
          if (source_beat[s] == 0)
            source_first_taken[s] = core_edge;
          if (source_beat[s] == 0 && source_last_edge[s] == core_edge - 1) begin
            source_follow_edge[s] = core_edge;
            source_follow_pair[s] = source_pair[s];
          end
          if (source_last[s]) begin
            source_last_edge[s] = core_edge;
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
            source_busy[s]  = 1'b1;
            source_pair[s]  = next_job(s);
            source_beat[s]  = 0;
            source_shown[s] = 1'b0;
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
            if (!source_shown[s]) begin
              source_shown[s]      = 1'b1;
              source_first_edge[s] = core_edge;
            end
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

  // Reset release window
  // A sample taken at an edge shows the output over the whole cycle before
  // that edge. Outputs must stay low until two periods after the release, so
  // every sample whose cycle began before that point must be low: three
  // samples when the release falls between edges.
  real core_release_time;
  real apb_release_time;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  always @(posedge presetn)
    apb_release_time = $realtime;

  function automatic bit in_release_window(real release_time, real period);
    return $realtime - period < release_time + 2.0 * period;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_release_edges = 0;
      sink_hold = 1'b0;
      if (core_checks && (sampled_ipt_ready || sampled_sts_ready || sampled_vrd_valid))
        fail($sformatf("in core reset: ipt_ready %b sts_ready %b vrd_valid %b",
                       sampled_ipt_ready, sampled_sts_ready, sampled_vrd_valid));
    end else begin
      if (core_checks && in_release_window(core_release_time, core_period)
          && (sampled_ipt_ready || sampled_sts_ready || sampled_vrd_valid))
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
                             g, pair_case[g], pair_sequence[g], sampled_vrd_data, pair_verdict(g, 0),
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
  // Ready gaps
  // --------------------------------------------------------------------------

  // A gap runs from the first sample with both readies low after one with
  // both high to the next sample with both high, and a core reset cuts it.
  // A quiet window and the rise check after a reset ignore the reset and
  // its release window.
  bit     gap_open;
  longint gap_fall;
  longint gap_rise;
  realtime gap_fall_time;
  realtime gap_rise_time;
  bit     test_window_shown;
  bit     gap_verdict;
  int     gap_count;
  bit     readies_were_high;
  bit     quiet_arm;
  bit     quiet_check;
  int     quiet_misses;
  bit     quiet_silent;
  bit     rise_check;
  bit     rise_pending;
  bit     gap_logging;
  longint gap_log_falls    [$];
  int     gap_log_lengths  [$];
  bit     gap_log_verdicts [$];

  always @(posedge core_clk) begin
    bit both_high;
    bit both_low;
    both_high = sampled_ipt_ready && sampled_sts_ready;
    both_low  = !sampled_ipt_ready && !sampled_sts_ready;
    if (!core_rst_n) begin
      gap_open     = 1'b0;
      rise_pending = rise_check;
      if (quiet_arm)
        quiet_check = 1'b1;
    end else if (!in_release_window(core_release_time, core_period)) begin
      if (rise_pending && !both_high)
        fail($sformatf("ipt_ready %b sts_ready %b at the first edge after the reset release window",
                       sampled_ipt_ready, sampled_sts_ready));
      rise_pending = 1'b0;
      if (quiet_check && !both_high) begin
        if (quiet_misses == 0 && !quiet_silent)
          fail($sformatf("ipt_ready %b sts_ready %b with no START, frame or verdict outstanding",
                         sampled_ipt_ready, sampled_sts_ready));
        quiet_misses++;
      end
      if (!gap_open && both_low && readies_were_high) begin
        gap_open      = 1'b1;
        gap_fall      = core_edge;
        gap_fall_time = $realtime;
        gap_verdict   = 1'b0;
      end else if (gap_open && both_high) begin
        gap_open      = 1'b0;
        gap_rise      = core_edge;
        gap_rise_time = $realtime;
        gap_count++;
        if (gap_logging) begin
          gap_log_falls.push_back(gap_fall);
          gap_log_lengths.push_back(int'(gap_rise - gap_fall));
          gap_log_verdicts.push_back(gap_verdict);
        end
      end
      if (gap_open && sampled_vrd_valid)
        gap_verdict = 1'b1;
    end
    readies_were_high = core_rst_n && both_high;
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  bit     apb_lock;
  bit     apb_chained;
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
      if (apb_checks && in_release_window(apb_release_time, PCLK_PERIOD) && sampled_apb_pready)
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
  // flip-flops clocked by that same edge, one cycle early. With keep_bus the
  // select stays high and the bus stays locked, so that the next access of
  // the same process starts its setup phase right after the completing edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit keep_bus);
    int     waits;
    int     assertions;
    longint setup_edge;
    bit     normal;
    @(negedge pclk);
    if (apb_chained && !presetn) begin
      apb_chained = 1'b0;
      apb_lock    = 1'b0;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end
    if (!apb_chained)
      while (apb_lock || !presetn)
        @(negedge pclk);
    apb_chained = 1'b0;
    apb_lock    = 1'b1;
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
    if (keep_bus && presetn_assertions == assertions) begin
      apb_chained = 1'b1;
    end else begin
      @(negedge pclk);
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'($urandom);
      apb_paddr   <= 12'($urandom);
      apb_pwdata  <= $urandom;
    end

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
    if (!apb_chained)
      apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error,
                           input bit keep_bus = 1'b0);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, address, wdata, rdata, error, keep_bus);
    if (error != expect_error)
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", wdata, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error,
                          input bit keep_bus = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'd0, rdata, error, keep_bus);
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
        verdict = pair_verdict(pair_total - 1, i);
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

    // The worst latency is the single-pair figure documented for LANES = 6
    if (latency_max != CHECK_LATENCY)
      fail($sformatf("worst check latency %0d cycles, documented as %0d", latency_max, CHECK_LATENCY));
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

  // With the verdict stalled and no gap between frames, each stream ends a
  // frame while its next bank is occupied and sends the next frame's first
  // beat in the cycle after the last, before ready has fallen. That beat is
  // held and written once the bank frees. The cases carry a nonzero STS tap 0
  // inside the STS edge, so a held beat that is lost or replaced changes the
  // verdict.
  task automatic held_beat_test(int first, int count);
    int cases [$];
    int held_before [2];
    int waited;
    for (int c = first; c < first + count; c++)
      if (case_fp(c, 1) <= 8 && case_tap(c, 1, 0) != 32'd0)
        cases.push_back(c);
    if (cases.size() == 0) begin
      fail("held beat test: no case with a nonzero STS tap 0 inside the STS edge");
      return;
    end

    sink_ready_pct       = 0;
    source_random_gaps   = 1'b0;
    source_gap_pct[0]    = 0;
    source_gap_pct[1]    = 0;
    source_frame_gap_max = 0;
    held_before[0] = held_beats[0];
    held_before[1] = held_beats[1];
    for (int i = 0; i < 6; i++)
      void'(push_pair(cases[i % cases.size()]));

    waited = 0;
    while ((held_beats[0] == held_before[0] || held_beats[1] == held_before[1]) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    for (int s = 0; s < 2; s++)
      if (held_beats[s] == held_before[s])
        fail($sformatf("held beat test: stream %0d never had a beat held after a last beat", s));
      else
        $display("stream %0d held the first beat of pair %0d", s, held_pair[s]);
    repeat (200)
      @(posedge core_clk);
    sink_ready_pct = 100;
    wait_drain("held beat");
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    first = load_suite("workload");
    void'(load_suite("random"));
    count = case_count - first;
    void'(load_suite("edge"));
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
    held_beat_test(first, case_count - first);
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

    // Back-to-back accesses with no idle cycle, writes read back at once
    for (int i = 0; i < 7; i++) begin
      value = $urandom;
      apb_write(threshold_address(i), value, 1'b0, 1'b1);
      apb_read(threshold_address(i), rdata, 1'b0, 1'b1);
      if (rdata != (value & threshold_mask(i)))
        fail($sformatf("back-to-back read of %h gave %h after writing %h", threshold_address(i), rdata, value));
      apb_write(12'h02C, $urandom, 1'b1, 1'b1);
      apb_read(ADDR_ID, rdata, 1'b0, 1'b1);
      if (rdata != ID_VALUE)
        fail($sformatf("back-to-back read of ID gave %h", rdata));
      apb_read(12'h030, rdata, 1'b1, 1'b1);
      apb_write(ADDR_ID, $urandom, 1'b1, 1'b1);
      apb_read(threshold_address(i), rdata, 1'b0, i < 6);
      if (rdata != (value & threshold_mask(i)))
        fail($sformatf("threshold %h reads %h after back-to-back errors, expected %h",
                       threshold_address(i), rdata, value & threshold_mask(i)));
    end

    staged = random_config(reset_config());
    write_staging(staged);
    expect_staging(staged, "staging");

    // Errors leave every register as it was
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h100, 12'h400, 12'hFFC};
    repeat (6) begin
      logic [11:0] address;
      do
        address = 12'({$urandom_range(1023, 21), 2'b00});
      while (is_mbist_address(address));
      unmapped.push_back(address);
    end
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

    // COMMIT during a copy is held and a second copy follows. The second set
    // differs from the first in ORIGIN, so the delta field tells them apart.
    // The second COMMIT lands at several points of the first copy.
    for (int round = 0; round < 8; round++) begin
      logic [10:0] first_origin;
      staged = active_config;
      next   = random_config(staged);
      write_staging(next);
      config_change_begin(next);
      apb_write(ADDR_CONTROL, 32'h1, 1'b0);
      repeat ($urandom_range(4, 0))
        @(posedge pclk);
      first_origin = next.origin;
      do
        next.origin = 11'($signed($urandom_range(8, 0)) - 4);
      while (next.origin == first_origin);
      apb_write(ADDR_ORIGIN, {21'd0, next.origin}, 1'b0);
      apb_write(ADDR_CONTROL, 32'h1, 1'b0);
      wait_copy_done("second commit");
      config_change_end(next);
      active_config = next;
      expect_staging(next, "second commit");
      for (int i = 0; i < 2; i++)
        void'(push_pair(distinguishing_case(first, count, staged, next)));
      wait_drain("second commit");
    end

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
  // release, and an APB access starts in the first pclk cycle after release
  // unless apb_after is clear.
  task automatic reset_episode(int kind, int first, int count, int pairs_after, string what,
                               real core_cycles = 4.0, bit apb_after = 1'b1);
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
        #(core_cycles * core_period - ($realtime - start));
        core_rst_n = 1'b1;
        if (kind == 0 && apb_after)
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
  // Memory test registers
  // --------------------------------------------------------------------------

  logic [31:0] reference_records [MACROS];

  function automatic bit is_mbist_address(logic [11:0] address);
    return address == ADDR_MBIST_CONTROL || address == ADDR_MBIST_STATUS
           || (address >= ADDR_MBIST_FAIL0 && address <= ADDR_MBIST_FAIL0 + 12'h00C);
  endfunction

  function automatic logic [31:0] mbist_word(bit done, bit pass, bit refused, bit aborted, bit mem_fault,
                                             logic [3:0] fail_flags);
    logic [31:0] word;
    word                  = 32'd0;
    word[MBIST_DONE]      = done;
    word[MBIST_PASS]      = pass;
    word[MBIST_REFUSED]   = refused;
    word[MBIST_ABORTED]   = aborted;
    word[MBIST_MEM_FAULT] = mem_fault;
    word[11:8]            = fail_flags;
    return word;
  endfunction

  function automatic string mbist_text(logic [31:0] status);
    return $sformatf("%h (running %b done %b pass %b refused %b aborted %b mem_fault %b fail %b)",
                     status, status[MBIST_RUNNING], status[MBIST_DONE], status[MBIST_PASS],
                     status[MBIST_REFUSED], status[MBIST_ABORTED], status[MBIST_MEM_FAULT], status[11:8]);
  endfunction

  // A record is expected exactly when its FAIL bit is set
  task automatic expect_mbist(logic [31:0] status, string what);
    logic [31:0] rdata;
    apb_read(ADDR_MBIST_STATUS, rdata, 1'b0);
    if (rdata != status)
      fail($sformatf("%s: MBIST_STATUS %s, expected %s", what, mbist_text(rdata), mbist_text(status)));
    for (int m = 0; m < MACROS; m++) begin
      apb_read(ADDR_MBIST_FAIL0 + 12'(4 * m), rdata, 1'b0);
      if (rdata != (status[8 + m] ? reference_records[m] : 32'd0))
        fail($sformatf("%s: MBIST_FAIL%0d %h, expected %h", what, m, rdata,
                       status[8 + m] ? reference_records[m] : 32'd0));
    end
  endtask

  // The bound outlasts a whole test, so that a test started in error ends
  // before the next step
  task automatic await_answer(output logic [31:0] status, input string what);
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_MBIST_STATUS, status, 1'b0);
      polls++;
    end while (status[MBIST_RUNNING] && polls < 2500);
    if (status[MBIST_RUNNING])
      fail($sformatf("%s: RUNNING still high, MBIST_STATUS %s", what, mbist_text(status)));
  endtask

  // Status with no START outstanding, once the status copy has arrived
  task automatic settle_mbist(logic [31:0] status, string what);
    logic [31:0] rdata;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_MBIST_STATUS, rdata, 1'b0);
      polls++;
    end while (rdata != status && polls < 100);
    expect_mbist(status, what);
  endtask

  // APB reset at its minimum length after a test. MBIST_STATUS reads its
  // reset value in the first access after release, and then only the whole
  // status that the core copies after the configuration copy.
  task automatic apb_reset_readback(logic [31:0] status, string what);
    logic [31:0] rdata;
    int          polls;
    at_random_phase(1'b0);
    presetn = 1'b0;
    config_change_begin(reset_config());
    #(4.0 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_read(ADDR_MBIST_STATUS, rdata, 1'b0);
    if (rdata != 32'd0)
      fail($sformatf("%s: MBIST_STATUS %s in the first access after release, expected the reset value",
                     what, mbist_text(rdata)));
    polls = 0;
    while (rdata != status && polls < 100) begin
      if (rdata != 32'd0) begin
        fail($sformatf("%s: MBIST_STATUS %s on its way back to %s", what, mbist_text(rdata), mbist_text(status)));
        break;
      end
      apb_read(ADDR_MBIST_STATUS, rdata, 1'b0);
      polls++;
    end
    expect_mbist(status, what);
    wait_copy_done(what);
    config_change_end(reset_config());
    active_config = reset_config();
  endtask

  // --------------------------------------------------------------------------
  // START placement
  // --------------------------------------------------------------------------

  // The readies fall a fixed number of core edges after the first core edge
  // that follows the START write by a whole number of pclk periods. Both are
  // fitted to every START seen, because the pclk side may act on the write a
  // cycle or more after it completes.
  int     start_latency;
  int     start_pclk_lag;
  real    start_write_times [$];
  longint start_fall_edges  [$];

  // First core edge after time t, past or future
  function automatic longint core_edge_after(real t);
    return core_edge + longint'($floor((t - core_edge_time) / core_edge_step)) + 1;
  endfunction

  function automatic longint request_edge(real write_time);
    return core_edge_after(write_time + start_pclk_lag * PCLK_PERIOD);
  endfunction

  function automatic void fit_start(real write_time, longint fall);
    start_write_times.push_back(write_time);
    start_fall_edges.push_back(fall);
    for (int lag = 0; lag < 4; lag++) begin
      bit     fits;
      longint latency;
      fits    = 1'b1;
      latency = fall - core_edge_after(write_time + lag * PCLK_PERIOD);
      foreach (start_write_times[i])
        if (start_fall_edges[i] - core_edge_after(start_write_times[i] + lag * PCLK_PERIOD) != latency)
          fits = 1'b0;
      if (fits) begin
        start_pclk_lag = lag;
        start_latency  = int'(latency);
        return;
      end
    end
    start_pclk_lag = 0;
    start_latency  = int'(fall - core_edge_after(write_time));
  endfunction

  // Waits out any copy in flight, then for a pclk edge. A START written at
  // once completes three pclk edges later, at the returned time.
  task automatic start_aligned(output real write_time);
    repeat (40)
      @(posedge pclk);
    write_time = $realtime + 3.0 * PCLK_PERIOD;
  endtask

  task automatic await_gap(int count_before, int limit, string what, output bit closed);
    int waited;
    waited = 0;
    while (gap_count == count_before && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    closed = gap_count != count_before;
    if (!closed)
      fail($sformatf("%s: the readies did not fall and rise again within %0d cycles", what, limit));
  endtask

  task automatic await_test_start(int count_before, string what);
    int waited;
    waited = 0;
    while (!gap_open && gap_count == count_before && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!gap_open)
      fail({what, ": the readies are not low after START"});
  endtask

  // The figures are the cycles in which the readies are low at the ports
  function automatic void check_gap(bit ran, string what);
    int low;
    low = int'(gap_rise - gap_fall);
    if (low != (ran ? TEST_READY_LOW : REFUSED_READY_LOW))
      fail($sformatf("%s: readies low for %0d cycles at the ports, expected %0d",
                     what, low, ran ? TEST_READY_LOW : REFUSED_READY_LOW));
    if (ran && gap_verdict)
      fail({what, ": vrd_valid high while the test ran"});
  endfunction

  function automatic void quiet_begin(bit after_reset);
    quiet_misses = 0;
    if (after_reset)
      quiet_arm = 1'b1;
    else
      quiet_check = 1'b1;
  endfunction

  function automatic void quiet_end();
    quiet_arm   = 1'b0;
    quiet_check = 1'b0;
  endfunction

  // No check starts during a test, so every pair still waiting meets only
  // the set copied while it ran
  function automatic void restrict_pairs(config_t cfg);
    foreach (verdict_jobs[i]) begin
      pair_config_count[verdict_jobs[i]] = 0;
      add_config(verdict_jobs[i], cfg);
    end
  endfunction

  // One START written at a known pclk phase. With stream s, the first beat
  // of a held pair's frame on that stream can first be taken target edges
  // after the readies are expected to fall, and the other frame follows the
  // answer. A beat taken before the readies fall makes the START refused.
  task automatic start_episode(int s, int target, bit repeat_start, bit commit, logic [31:0] answer,
                               int first, int count, string label, output int offset,
                               output logic [31:0] status);
    real         write_time;
    longint      release_edge;
    logic [31:0] previous;
    logic [31:0] running;
    logic [31:0] expected;
    config_t     written;
    int          gaps;
    bit          closed;
    bit          refused;
    string       what;
    what   = label;
    offset = -1000;
    status = 32'd0;
    apb_read(ADDR_MBIST_STATUS, previous, 1'b0);
    if (s >= 0) begin
      written = random_config(active_config);
      source_hold[0] = 1'b1;
      source_hold[1] = 1'b1;
      void'(push_pair(commit ? distinguishing_case(first, count, active_config, written)
                             : first + $urandom_range(count - 1, 0)));
    end
    gaps = gap_count;
    start_aligned(write_time);
    release_edge = request_edge(write_time) + start_latency + target - 2;
    fork
      begin
        apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0, 1'b1);
        apb_read(ADDR_MBIST_STATUS, running, 1'b0, repeat_start);
        if (running != ((previous & ~32'h1E) | 32'h1))
          fail($sformatf("%s: MBIST_STATUS %s right after START, %s before it", what, mbist_text(running),
                         mbist_text(previous)));

        // START again while the first is in flight
        if (repeat_start)
          apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0);
      end
      if (s >= 0) begin
        while (core_edge < release_edge)
          @(negedge core_clk);
        source_hold[s] = 1'b0;
      end
    join

    if (repeat_start || commit)
      await_test_start(gaps, what);

    // START again while the test runs
    if (repeat_start) begin
      repeat (1000)
        @(posedge core_clk);
      apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0);
    end
    if (commit) begin
      write_staging(written);
      config_change_begin(written);
      apb_write(ADDR_CONTROL, 32'h1, 1'b0);
      wait_copy_done(what);
      if (!gap_open)
        fail({what, ": the configuration copy did not complete while the test ran"});
      restrict_pairs(written);
      config_change_end(written);
      active_config = written;
    end

    await_gap(gaps, TEST_READY_LOW + 400, what, closed);
    sink_ready_pct = 100;
    source_hold[0] = 1'b0;
    source_hold[1] = 1'b0;
    refused = !answer[MBIST_DONE];
    if (closed) begin
      fit_start(write_time, gap_fall);
      if (s >= 0) begin
        offset  = int'(source_first_edge[s] + 1 - gap_fall);
        refused = source_first_taken[s] > source_first_edge[s] && source_first_taken[s] < gap_fall;
        what    = $sformatf("%s, offset %0d", label, offset);
      end
      check_gap(!refused, what);
    end
    wait_drain(what);
    if (!closed)
      return;
    expected = refused ? mbist_word(1'b0, 1'b0, 1'b1, 1'b0, previous[MBIST_MEM_FAULT], previous[11:8]) : answer;
    await_answer(status, what);
    if (status != expected)
      fail($sformatf("%s: MBIST_STATUS %s, expected %s", what, mbist_text(status), mbist_text(expected)));

    // Window of the first passing test, for its power
    if (!test_window_shown && status[MBIST_DONE] && status[MBIST_PASS]) begin
      $display("FIGURE mbist_start_ns %0d", longint'(gap_fall_time));
      $display("FIGURE mbist_done_ns %0d", longint'(gap_rise_time));
      test_window_shown = 1'b1;
    end

    // No second test
    quiet_begin(1'b0);
    repeat (300)
      @(posedge core_clk);
    quiet_end();
    if (gap_count != gaps + 1)
      fail($sformatf("%s: %0d ready gaps, expected one", what, gap_count - gaps));
    expect_mbist(expected, what);
  endtask

  // Core reset in the cycle before edge k of the START request, where edge 0
  // is the first that can see it. From k = -3 on, a reset of minimum length
  // ends after the request has risen. A long reset starts before the START
  // write and ends six cycles after the request reaches the core.
  task automatic reset_start_episode(int k, bit long_reset, bit during_test, int first, int count, string what);
    real         write_time;
    real         request_time;
    longint      reset_edge;
    logic [31:0] status;
    int          gaps;
    gaps = gap_count;
    quiet_begin(1'b1);
    start_aligned(write_time);
    request_time = write_time + start_pclk_lag * PCLK_PERIOD;
    reset_edge   = request_edge(write_time) + k - 1;
    fork
      apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0);
      begin
        if (during_test) begin
          await_test_start(gaps, what);
          repeat ($urandom_range(3000, 100))
            @(posedge core_clk);
          if (!gap_open)
            fail({what, ": the readies rose before the reset"});
          #(core_period * ($urandom_range(900, 100) / 1000.0));
          reset_episode(0, first, count, 0, what);
        end else if (long_reset) begin
          #(write_time - $realtime - core_period);
          reset_episode(0, first, count, 0, what,
                        (request_time - $realtime) / core_period + 6.0 + $urandom_range(900, 100) / 1000.0);
        end else begin
          while (core_edge < reset_edge)
            @(posedge core_clk);
          #(core_period * ($urandom_range(900, 100) / 1000.0));
          reset_episode(0, first, count, 0, what);
        end
      end
    join
    await_answer(status, what);
    if (status != mbist_word(1'b0, 1'b0, 1'b0, 1'b1, mem_fault_now, 4'd0))
      fail($sformatf("%s: MBIST_STATUS %s, expected %s", what, mbist_text(status),
                     mbist_text(mbist_word(1'b0, 1'b0, 1'b0, 1'b1, mem_fault_now, 4'd0))));
    repeat (300)
      @(posedge core_clk);
    quiet_end();
    wait_copy_done(what);
  endtask

  // --------------------------------------------------------------------------
  // START right after a status copy
  // --------------------------------------------------------------------------

  // A verdict waits throughout, so that every START is refused. The delay
  // counts pclk edges between the completing edges of the two writes, and
  // is 3 for writes back to back. Each task returns its first miss, or an
  // empty string.
  int    late_start_misses;
  string late_start_delays;

  task automatic start_write_after(input longint first_edge, input int delay, input string label,
                                   output string what);
    repeat (delay - 4)
      @(negedge pclk);
    apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0, 1'b1);
    what = $sformatf("START %0d pclk cycles after %s", pclk_edge - first_edge, label);
    if (pclk_edge - first_edge != delay)
      fail($sformatf("%s: aimed at %0d cycles", what, delay));
  endtask

  // The readies stay high after the answer, so no further START runs
  task automatic late_start_quiet(string what);
    int gaps;
    gaps = gap_count;
    quiet_begin(1'b0);
    repeat (300)
      @(posedge core_clk);
    quiet_end();
    if (gap_count != gaps)
      fail($sformatf("%s: %0d ready gaps after the answer, expected none", what, gap_count - gaps));
  endtask

  // The COMMIT's status copy may land on either side of the START write.
  // Whichever it is, the START clears the last outcome until its answer.
  task automatic start_after_commit(input int delay, output string miss);
    logic [31:0] previous;
    logic [31:0] running;
    logic [31:0] status;
    logic [31:0] refused;
    longint      commit_edge;
    int          gaps;
    bit          closed;
    string       what;
    miss = "";
    apb_read(ADDR_MBIST_STATUS, previous, 1'b0);
    refused = mbist_word(1'b0, 1'b0, 1'b1, 1'b0, previous[MBIST_MEM_FAULT], previous[11:8]);
    gaps = gap_count;
    apb_write(ADDR_CONTROL, 32'h1, 1'b0, delay == 3);
    commit_edge = pclk_edge;
    start_write_after(commit_edge, delay, "a COMMIT", what);
    apb_read(ADDR_MBIST_STATUS, running, 1'b0);
    if (running != ((previous & ~32'h1E) | 32'h1))
      miss = $sformatf("%s: MBIST_STATUS %s right after the START, %s before the COMMIT", what,
                       mbist_text(running), mbist_text(previous));
    await_answer(status, what);
    if (miss == "" && status != refused)
      miss = $sformatf("%s: MBIST_STATUS %s at the answer, expected %s", what, mbist_text(status),
                       mbist_text(refused));
    await_gap(gaps, 400, what, closed);
    if (closed)
      check_gap(1'b0, what);
    late_start_quiet(what);
    if (gap_count != gaps + 1)
      fail($sformatf("%s: %0d ready gaps, expected one", what, gap_count - gaps));
    wait_copy_done(what);
  endtask

  // A second START meets the first in flight and has no effect, or follows
  // its answer and is refused in turn. Without a core reset it never ends
  // as ABORTED.
  task automatic start_after_answer(input int delay, output string miss);
    logic [31:0] previous;
    logic [31:0] running;
    logic [31:0] status;
    logic [31:0] refused;
    longint      first_edge;
    int          gaps;
    bit          closed;
    string       what;
    miss = "";
    apb_read(ADDR_MBIST_STATUS, previous, 1'b0);
    refused = mbist_word(1'b0, 1'b0, 1'b1, 1'b0, previous[MBIST_MEM_FAULT], previous[11:8]);
    gaps = gap_count;
    apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0, delay == 3);
    first_edge = pclk_edge;
    start_write_after(first_edge, delay, "another START", what);
    apb_read(ADDR_MBIST_STATUS, running, 1'b0);
    await_answer(status, what);
    await_gap(gaps, 400, what, closed);
    if (closed)
      check_gap(1'b0, what);
    late_start_quiet(what);
    if (running != refused && running != ((previous & ~32'h1E) | 32'h1))
      miss = $sformatf("%s: MBIST_STATUS %s right after the second START, %s before the first", what,
                       mbist_text(running), mbist_text(previous));
    else if (status[MBIST_ABORTED])
      miss = $sformatf("%s: ABORTED with no core reset, MBIST_STATUS %s", what, mbist_text(status));
    else if (status != refused)
      miss = $sformatf("%s: MBIST_STATUS %s at the answer, expected %s", what, mbist_text(status),
                       mbist_text(refused));
    else if (running == refused && gap_count != gaps + 1)
      miss = $sformatf("%s: RUNNING low right after the second START, yet %0d ready gaps", what,
                       gap_count - gaps);
    else if (gap_count != gaps + 1 && gap_count != gaps + 2)
      miss = $sformatf("%s: %0d ready gaps, expected one or two", what, gap_count - gaps);
  endtask

  // Only the first miss of a sweep is reported in full
  function automatic void late_start_note(string miss, int delay);
    if (miss == "")
      return;
    if (late_start_misses == 0)
      fail(miss);
    late_start_misses++;
    late_start_delays = {late_start_delays, $sformatf(" %0d", delay)};
  endfunction

  function automatic void late_start_sum(string label, int total);
    if (late_start_misses > 1)
      fail($sformatf("%0d of %0d STARTs after %s missed, at delays%s", late_start_misses, total, label,
                     late_start_delays));
    late_start_misses = 0;
    late_start_delays = "";
  endfunction

  // --------------------------------------------------------------------------
  // Core reset in the closing START handshake
  // --------------------------------------------------------------------------

  // A pair is always in flight, so that a START with no reset meets a busy
  // block and is refused. The first START's answer lands before the core's
  // acknowledge has risen and fallen again, and a second START written in
  // that tail holds its request back until the handshake has closed.
  // Delays count pclk edges from the completing edge of the first write.
  int    closing_first;
  int    closing_first_early;
  int    closing_end;
  int    closing_tests;
  int    closing_misses;
  int    closing_inside;
  int    closing_untaken;
  string closing_labels;

  // Time of core_clk edge n, past or future
  function automatic real core_edge_at(longint n);
    return core_edge_time + (n - core_edge) * core_period;
  endfunction

  // A second START with no reset. The returned delay is that of the write
  // edge from which the fit places the readies' fall where the second
  // START's readies fell. It equals the START's own delay when the START
  // went straight through and is later when it waited for the closing
  // handshake. It is 0 when the START met the first one in flight.
  task automatic closing_probe(input int delay, output int release_delay);
    real         first_time;
    real         second_time;
    logic [31:0] previous;
    logic [31:0] running;
    logic [31:0] status;
    logic [31:0] refused;
    longint      first_edge;
    int          gaps;
    bit          closed;
    string       what;
    string       aimed;
    release_delay = 0;
    apb_read(ADDR_MBIST_STATUS, previous, 1'b0);
    refused = mbist_word(1'b0, 1'b0, 1'b1, 1'b0, previous[MBIST_MEM_FAULT], previous[11:8]);
    gaps = gap_count;
    start_aligned(first_time);
    what = $sformatf("START %0d pclk cycles after another START", delay);
    fork
      begin
        apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0, delay == 3);
        first_edge = pclk_edge;
        start_write_after(first_edge, delay, "another START", aimed);
        apb_read(ADDR_MBIST_STATUS, running, 1'b0);
      end
      begin
        await_gap(gaps, 400, what, closed);
        if (closed) begin
          check_gap(1'b0, {what, ", the first START"});
          fit_start(first_time, gap_fall);
        end
      end
    join
    if (!closed)
      return;

    // A second START that was taken is refused before its answer lands
    await_answer(status, what);
    if (status != refused)
      fail($sformatf("%s: MBIST_STATUS %s at the answer, expected %s", what, mbist_text(status),
                     mbist_text(refused)));
    if (gap_count != gaps + 1) begin
      check_gap(1'b0, what);
      if (running != ((previous & ~32'h1E) | 32'h1))
        fail($sformatf("%s: MBIST_STATUS %s right after it, %s before the first START", what,
                       mbist_text(running), mbist_text(previous)));
      second_time = first_time + delay * PCLK_PERIOD;
      for (int m = 0; m < 20 && release_delay == 0; m++)
        if (request_edge(second_time + m * PCLK_PERIOD) + start_latency >= gap_fall)
          release_delay = delay + m;
    end
    repeat (20)
      @(posedge core_clk);
    if (gap_count != gaps + 1 && gap_count != gaps + 2)
      fail($sformatf("%s: %0d ready gaps, expected one or two", what, gap_count - gaps));
  endtask

  // Two rounds of probes from delay 3 until a second START goes straight
  // through. The sweeps use the latest first delay seen, so that the
  // second START is taken at every phase.
  task automatic closing_measure();
    closing_first       = 0;
    closing_first_early = CLOSING_REACH;
    closing_end         = 0;
    for (int round = 0; round < 2; round++) begin
      int first_taken;
      first_taken = 0;
      for (int delay = 3; delay <= CLOSING_REACH; delay++) begin
        int release_delay;
        closing_probe(delay, release_delay);
        if (release_delay > 0 && first_taken == 0)
          first_taken = delay;
        if (release_delay > closing_end)
          closing_end = release_delay;
        if (release_delay == delay)
          break;
      end
      if (first_taken == 0)
        fail($sformatf("no second START was taken up to %0d pclk cycles after the first", CLOSING_REACH));
      if (first_taken > closing_first)
        closing_first = first_taken;
      if (first_taken > 0 && first_taken < closing_first_early)
        closing_first_early = first_taken;
    end
    if (closing_end <= closing_first)
      fail($sformatf("no second START waited for the closing handshake (taken from delay %0d, released at %0d)",
                     closing_first, closing_end));
    $display("closing handshake: a second START is taken from %0d to %0d pclk cycles after the first and waits until %0d, about %0d core_clk cycles",
             closing_first_early, closing_first, closing_end,
             int'((closing_end - closing_first_early + 1) * PCLK_PERIOD / core_period));
  endtask

  // First status with RUNNING low. The first test that starts in error runs
  // to its end, so that its answer is read. Later ones are ended by a core
  // reset after 400 cycles to keep the run short.
  task automatic closing_answer(input string what, input int first, input int count,
                                output logic [31:0] status, output bit ran, output bit ended);
    int polls;
    ran   = 1'b0;
    ended = 1'b0;
    polls = 0;
    do begin
      apb_read(ADDR_MBIST_STATUS, status, 1'b0);
      polls++;
      if (!ran && status[MBIST_RUNNING] && gap_open && core_edge - gap_fall > 400) begin
        ran   = 1'b1;
        ended = closing_tests > 0;
        if (ended) begin
          at_random_phase(1'b1);
          reset_episode(0, first, count, 0, {what, ", test ended by a core reset"});
        end
        closing_tests++;
      end
    end while (status[MBIST_RUNNING] && polls < 2500);
    if (status[MBIST_RUNNING])
      fail($sformatf("%s: RUNNING still high, MBIST_STATUS %s", what, mbist_text(status)));
  endtask

  // A second START written delay pclk cycles after the first, and a core
  // reset in core_clk cycle k counted from the one holding the write. With
  // write_first set the reset follows the write, otherwise the write lands
  // inside it. Returns the first miss, or an empty string.
  task automatic closing_case(input int delay, input int k, input bit write_first, input int first, input int count,
                              output string label, output string miss);
    real         first_time;
    real         second_time;
    real         low;
    real         high;
    real         reset_time;
    real         cycles;
    longint      second_edge;
    longint      first_edge;
    logic [31:0] previous;
    logic [31:0] running;
    logic [31:0] status;
    logic [31:0] aborted;
    logic [31:0] refused;
    int          gaps;
    bit          ran;
    bit          ended;
    bit          taken;
    string       what;
    string       aimed;
    miss    = "";
    if (write_first) begin
      label = $sformatf("%0d/%0d", delay, k);
      what  = $sformatf("START %0d pclk cycles after another, core reset from core_clk cycle %0d of its write",
                        delay, k);
    end else begin
      label = $sformatf("%0d/%0dr", delay, k);
      what  = $sformatf("START %0d pclk cycles after another, written inside a core reset from core_clk cycle %0d",
                        delay, k);
    end
    apb_read(ADDR_MBIST_STATUS, previous, 1'b0);
    aborted = mbist_word(1'b0, 1'b0, 1'b0, 1'b1, mem_fault_now, 4'd0);
    refused = mbist_word(1'b0, 1'b0, 1'b1, 1'b0, previous[MBIST_MEM_FAULT], previous[11:8]);
    gaps    = gap_count;
    quiet_begin(1'b1);
    start_aligned(first_time);

    // Reset placement
    second_time = first_time + delay * PCLK_PERIOD;
    second_edge = core_edge_after(second_time);
    low         = core_edge_at(second_edge + k - 1);
    high        = core_edge_at(second_edge + k);
    if (write_first && low < second_time)
      low = second_time;
    if (!write_first && high > second_time)
      high = second_time;
    reset_time = low + (high - low) * ($urandom_range(900, 100) / 1000.0);
    cycles     = write_first ? 4.0 : (second_time - reset_time) / core_period + 1.5;
    if (cycles < 4.0)
      cycles = 4.0;
    if (reset_time > first_time + (closing_first_early - 1) * PCLK_PERIOD
        && reset_time < first_time + closing_end * PCLK_PERIOD)
      closing_inside++;

    fork
      begin
        apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0, delay == 3);
        first_edge = pclk_edge;
        start_write_after(first_edge, delay, "another START", aimed);
        apb_read(ADDR_MBIST_STATUS, running, 1'b0);
      end
      begin
        #(reset_time - $realtime);
        reset_episode(0, first, count, 0, what, cycles);
      end
    join
    what = {what, $sformatf(" (reset at %0.3f ns for %0.1f cycles)", reset_time, cycles)};

    // The first START's answer still stands when the second met it in
    // flight. The reset may then have met the first before its answer.
    taken = !running[MBIST_REFUSED] && !running[MBIST_DONE];
    if (!taken) begin
      $display("%s: not taken, MBIST_STATUS %s right after it", what, mbist_text(running));
      closing_untaken++;
      label = {label, "n"};
    end

    closing_answer(what, first, count, status, ran, ended);
    repeat (300)
      @(posedge core_clk);
    quiet_end();
    if (ran && ended)
      miss = $sformatf("%s: the START ran a test, ended by a core reset after 400 cycles", what);
    else if (ran)
      miss = $sformatf("%s: the START ran a test, MBIST_STATUS %s at the answer, expected %s", what,
                       mbist_text(status), mbist_text(aborted));
    else if (status != aborted && !(!taken && status == refused))
      miss = $sformatf("%s: MBIST_STATUS %s at the answer, expected %s", what, mbist_text(status),
                       mbist_text(aborted));
    else if (quiet_misses > 0)
      miss = $sformatf("%s: readies low at %0d edges after the reset", what, quiet_misses);
    else if (gap_count != gaps + 1)
      miss = $sformatf("%s: %0d ready gaps, expected the first START's alone", what, gap_count - gaps);

    // A pair in flight refuses the next first START
    wait_copy_done(what);
    void'(push_pair(first + $urandom_range(count - 1, 0)));
  endtask

  function automatic void closing_note(string miss, string label);
    if (miss == "")
      return;
    if (closing_misses == 0)
      fail(miss);
    else
      $display("  %s", miss);
    closing_misses++;
    closing_labels = {closing_labels, " ", label};
  endfunction

  // A second START written after a core reset has ended met no reset. A
  // pair sent from the release on keeps the block busy, so the START is
  // refused. While the reset still prolongs the closing handshake, the
  // first status copy after it also aborts such a START, so ABORTED is
  // taken too unless strict is set. The reset falls reset_at pclk periods
  // after the first write and lasts the minimum four cycles.
  task automatic closing_clear_case(input int delay, input real reset_at, input bit strict, input int first,
                                    input int count, output string miss, output bit aborted);
    real         first_time;
    real         second_time;
    real         reset_time;
    longint      first_edge;
    logic [31:0] running;
    logic [31:0] status;
    logic [31:0] refused;
    int          gaps;
    string       what;
    string       aimed;
    miss    = "";
    refused = mbist_word(1'b0, 1'b0, 1'b1, 1'b0, mem_fault_now, 4'd0);
    gaps    = gap_count;
    start_aligned(first_time);
    second_time = first_time + delay * PCLK_PERIOD;
    reset_time  = first_time + reset_at * PCLK_PERIOD + core_period * ($urandom_range(900, 100) / 1000.0);
    what = $sformatf("START %0d pclk cycles after another, written %0.1f core_clk cycles after a core reset ended",
                     delay, (second_time - reset_time) / core_period - 4.0);
    fork
      begin
        apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0, delay == 3);
        first_edge = pclk_edge;
        start_write_after(first_edge, delay, "another START", aimed);
        apb_read(ADDR_MBIST_STATUS, running, 1'b0);
      end
      begin
        #(reset_time - $realtime);
        reset_episode(0, first, count, 1, what, 4.0, 1'b0);
      end
    join

    // The readies rise before the answer lands
    await_answer(status, what);
    aborted = status == mbist_word(1'b0, 1'b0, 1'b0, 1'b1, mem_fault_now, 4'd0);
    if (running != 32'h1)
      miss = $sformatf("%s: MBIST_STATUS %s right after it, expected RUNNING alone", what, mbist_text(running));
    else if (status != refused && !(aborted && !strict))
      miss = $sformatf("%s: MBIST_STATUS %s at the answer, expected %s%s", what, mbist_text(status),
                       mbist_text(refused), strict ? "" : " or ABORTED alone");
    else if (aborted && gap_count != gaps + 1)
      miss = $sformatf("%s: aborted, yet %0d ready gaps", what, gap_count - gaps);
    else if (!aborted && (gap_count != gaps + 2 || gap_rise - gap_fall != REFUSED_READY_LOW))
      miss = $sformatf("%s: %0d ready gaps, the last %0d cycles low, expected a refusal after the first START's",
                       what, gap_count - gaps, gap_rise - gap_fall);
    late_start_quiet(what);
    wait_copy_done(what);
  endtask

  // Resets in every core_clk cycle from the earliest write that is taken
  // to a few cycles past the measured release, first after the write and
  // then around each later write edge with the write inside the reset.
  // Then writes after a reset has ended, refused once the handshake that
  // the reset prolonged has closed.
  task automatic closing_sweep(int first, int count);
    int    span;
    int    total;
    real   reset_at;
    real   bound;
    bit    aborted;
    string label;
    string miss;
    string outcomes;
    closing_tests   = 0;
    closing_misses  = 0;
    closing_inside  = 0;
    closing_untaken = 0;
    closing_labels  = "";
    quiet_silent    = 1'b1;
    total = 0;
    span  = int'($ceil((closing_end - closing_first) * PCLK_PERIOD / core_period)) + CLOSING_MARGIN;
    for (int k = 0; k <= span; k++) begin
      closing_case(closing_first, k, 1'b1, first, count, label, miss);
      closing_note(miss, label);
      total++;
    end
    for (int delay = closing_first; delay <= closing_end; delay++)
      for (int k = -CLOSING_MARGIN; k <= 0; k++) begin
        closing_case(delay, k, 1'b0, first, count, label, miss);
        closing_note(miss, label);
        total++;
      end
    quiet_silent = 1'b0;

    // Writes at a growing distance after a reset early in the window. After
    // the release the core has only to see the request low and drop its
    // acknowledge, a part of the measured handshake, so a whole measured
    // tail after the release bounds the prolonged one.
    reset_at = closing_first + 1.0;
    bound    = reset_at + 4.0 * core_period / PCLK_PERIOD + (closing_end - closing_first_early + 1);
    outcomes = "";
    for (int delay = closing_first + 3; delay <= int'($ceil(bound)) + 2; delay++) begin
      closing_clear_case(delay, reset_at, delay > bound, first, count, miss, aborted);
      closing_note(miss, $sformatf("%0d/c", delay));
      outcomes = {outcomes, $sformatf(" %0d:%s", delay, aborted ? "aborted" : "refused")};
      total++;
    end
    $display("closing handshake: after a reset at pclk cycle %0.1f,%s, refused required after %0.1f", reset_at,
             outcomes, bound);
    $display("closing handshake: %0d cases, %0d resets inside the measured window, %0d second STARTs not taken, %0d tests run",
             total, closing_inside, closing_untaken, closing_tests);
    if (closing_misses > 1)
      fail($sformatf("%0d of %0d cases in the closing handshake missed (delay/cycle, r: write inside the reset, c: write after a reset ended):%s",
                     closing_misses, total, closing_labels));
  endtask

  // --------------------------------------------------------------------------
  // START after an APB reset
  // --------------------------------------------------------------------------

  // An APB reset clears the pclk side of a START handshake while the core
  // goes on with it. A second START written after the release must wait
  // until the core has closed that handshake, and then get exactly one
  // answer of its own. It never ends ABORTED, since no core reset occurs.
  int    apb_reset_misses;
  int    apb_reset_lost;
  string apb_reset_labels;
  string apb_reset_lost_labels;
  bit    apb_reset_edges [int];

  // A first START, refused behind a waiting verdict or running a test on an
  // idle block, meets an APB reset of minimum length that falls in the given
  // half pclk cycle after its write completes. A second START follows at the
  // first access after the release, with the block idle or busy when the
  // core takes it. A ready gap that falls before the second write belongs to
  // the first START. Returns the first miss, or an empty string.
  task automatic apb_reset_case(input bit first_runs, input bit idle, input int half, input int first,
                                input int count, output string label, output string miss);
    real         write_time;
    real         reset_time;
    real         second_time;
    longint      fall_edge;
    longint      second_edge;
    longint      limit_edge;
    longint      release_pclk;
    longint      second_pclk;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] later;
    int          gaps;
    int          first_gaps;
    int          second_gaps;
    int          first_low;
    int          second_low;
    bit          second_verdict;
    string       what;
    miss     = "";
    label    = $sformatf("%s%s%0d", first_runs ? "t" : "r", idle ? "i" : "b", half);
    what     = $sformatf("START after an APB reset %0d half pclk cycles after a %s START, block %s", half,
                         first_runs ? "test" : "refused", idle ? "idle" : "busy");
    expected = idle ? mbist_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0)
                    : mbist_word(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 4'd0);

    // Block busy behind a waiting verdict, or idle
    if (!first_runs) begin
      sink_ready_pct = 0;
      void'(push_pair(first + $urandom_range(count - 1, 0)));
      while (!sampled_vrd_valid && verdict_jobs.size() > 0)
        @(posedge core_clk);
    end

    gap_log_falls.delete();
    gap_log_lengths.delete();
    gap_log_verdicts.delete();
    gap_logging = 1'b1;
    start_aligned(write_time);
    fall_edge  = request_edge(write_time) + start_latency;
    reset_time = write_time + (half + $urandom_range(900, 100) / 1000.0) * PCLK_PERIOD / 2.0;
    fork
      apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0);
      begin
        #(reset_time - $realtime);
        presetn = 1'b0;
        config_change_begin(reset_config());
        #(4.0 * PCLK_PERIOD);
        presetn      = 1'b1;
        release_pclk = pclk_edge;

        // Verdict taken, or a pair that keeps the block busy after the test
        if (idle) begin
          sink_ready_pct = 100;
        end else if (first_runs) begin
          sink_ready_pct = 0;
          void'(push_pair(first + $urandom_range(count - 1, 0)));
        end
        apb_write(ADDR_MBIST_CONTROL, 32'h1, 1'b0);
        second_pclk = pclk_edge;
        second_time = $realtime - PCLK_PERIOD / 2.0;
      end
    join
    apb_reset_edges[int'(second_pclk - release_pclk)] = 1'b1;
    second_edge = core_edge_after(second_time);

    // RUNNING alone until the answer
    limit_edge = core_edge + (first_runs && idle ? 2 : 1) * TEST_READY_LOW + 2000;
    do begin
      apb_read(ADDR_MBIST_STATUS, status, 1'b0);
      if (miss == "" && status[MBIST_RUNNING] && status != 32'h1)
        miss = $sformatf("%s: MBIST_STATUS %s before the answer, expected RUNNING alone", what,
                         mbist_text(status));
    end while (status[MBIST_RUNNING] && core_edge < limit_edge);

    // Gaps of each START up to the answer
    first_gaps     = 0;
    second_gaps    = 0;
    first_low      = 0;
    second_low     = 0;
    second_verdict = 1'b0;
    foreach (gap_log_falls[i])
      if (gap_log_falls[i] < second_edge) begin
        first_gaps++;
        first_low = gap_log_lengths[i];
      end else begin
        second_gaps++;
        second_low     = gap_log_lengths[i];
        second_verdict = gap_log_verdicts[i];
      end
    if (first_gaps == 0) begin
      apb_reset_lost++;
      apb_reset_lost_labels = {apb_reset_lost_labels, " ", label};
    end

    if (miss == "") begin
      if (status[MBIST_RUNNING])
        miss = $sformatf("%s: RUNNING still high after %0d core_clk cycles, MBIST_STATUS %s", what,
                         core_edge - second_edge, mbist_text(status));
      else if (status[MBIST_ABORTED])
        miss = $sformatf("%s: ABORTED with no core reset, MBIST_STATUS %s, expected %s", what, mbist_text(status),
                         mbist_text(expected));
      else if (second_gaps == 0)
        miss = $sformatf("%s: answer %s with no ready gap after the second START, so not its own", what,
                         mbist_text(status));
      else if (status != expected)
        miss = $sformatf("%s: MBIST_STATUS %s at the answer, expected %s", what, mbist_text(status),
                         mbist_text(expected));
      else if (second_gaps > 1 || (gap_open && gap_fall >= second_edge))
        miss = $sformatf("%s: %0d ready gaps after the second START by its answer, expected one", what,
                         second_gaps + (gap_open ? 1 : 0));
      else if (second_low != (idle ? TEST_READY_LOW : REFUSED_READY_LOW))
        miss = $sformatf("%s: readies low for %0d cycles after the second START, expected %0d", what, second_low,
                         idle ? TEST_READY_LOW : REFUSED_READY_LOW);
      else if (idle && second_verdict)
        miss = $sformatf("%s: vrd_valid high while the second START's test ran", what);
      else if (first_gaps > 1 || (first_gaps == 1 && first_low != (first_runs ? TEST_READY_LOW : REFUSED_READY_LOW)))
        miss = $sformatf("%s: %0d ready gaps before the second START, the last %0d cycles low, expected one of %0d",
                         what, first_gaps, first_low, first_runs ? TEST_READY_LOW : REFUSED_READY_LOW);
      else if (first_gaps == 0 && reset_time > core_edge_at(fall_edge) + core_period)
        miss = $sformatf("%s: no ready gap for the first START, whose readies were due before the reset", what);
    end

    // The answer stands and no further test runs
    gaps = gap_count;
    quiet_begin(1'b0);
    repeat (100) begin
      apb_read(ADDR_MBIST_STATUS, later, 1'b0);
      if (miss == "" && later != status)
        miss = $sformatf("%s: MBIST_STATUS %s after the answer %s", what, mbist_text(later), mbist_text(status));
    end
    quiet_end();
    if (miss == "" && (quiet_misses > 0 || gap_count != gaps))
      miss = $sformatf("%s: readies low at %0d edges in %0d gaps after the answer", what, quiet_misses,
                       gap_count - gaps);
    if (miss == "")
      expect_mbist(expected, what);
    gap_logging = 1'b0;

    // A test started in error runs to its end before the next case
    while (gap_open && core_edge - gap_fall < TEST_READY_LOW + 400)
      @(posedge core_clk);
    sink_ready_pct = 100;
    wait_drain(what);
    wait_copy_done(what);
    config_change_end(reset_config());
    active_config = reset_config();
  endtask

  function automatic void apb_reset_note(string miss, string label);
    if (miss == "")
      return;
    if (apb_reset_misses == 0)
      fail(miss);
    else
      $display("  %s", miss);
    apb_reset_misses++;
    apb_reset_labels = {apb_reset_labels, " ", label};
  endfunction

  // Every half pclk cycle from the completing edge of the first START to ten
  // cycles after it, with a refused first START and one that runs a test,
  // and with the block idle and busy at the second START
  task automatic apb_reset_sweep(int first, int count);
    int    total;
    string label;
    string miss;
    apb_reset_misses      = 0;
    apb_reset_lost        = 0;
    apb_reset_labels      = "";
    apb_reset_lost_labels = "";
    total                 = 0;

    // Reset thresholds, so that an APB reset changes no verdict
    if (active_config != reset_config())
      apply_config(reset_config());
    sink_ready_pct = 100;
    wait_drain("before the APB reset sweep");

    quiet_silent = 1'b1;
    for (int first_runs = 0; first_runs < 2; first_runs++)
      for (int idle = 1; idle >= 0; idle--)
        for (int half = 0; half <= 20; half++) begin
          apb_reset_case(first_runs[0], idle[0], half, first, count, label, miss);
          apb_reset_note(miss, label);
          total++;
        end
    quiet_silent = 1'b0;
    $display("START after an APB reset: %0d cases, %0d first STARTs left no ready gap:%s", total, apb_reset_lost,
             apb_reset_lost_labels);
    foreach (apb_reset_edges[n])
      $display("START after an APB reset: a second START completed at pclk edge %0d after the release", n);
    if (apb_reset_misses > 1)
      fail($sformatf("%0d of %0d STARTs after an APB reset missed (r or t: first START refused or running a test, i or b: block idle or busy, then half pclk cycles to the reset):%s",
                     apb_reset_misses, total, apb_reset_labels));
  endtask

  // --------------------------------------------------------------------------
  // Fault reference
  // --------------------------------------------------------------------------

  // The macro model's faults, read from the same plusargs, are applied to an
  // abstract memory under March C- as the block specification defines it.
  // The record of the first failing read is what the macro's first-fail
  // register must hold.
  localparam int FAULT_SA0  = 0;
  localparam int FAULT_SA1  = 1;
  localparam int FAULT_TFU  = 2;
  localparam int FAULT_TFD  = 3;
  localparam int FAULT_AF   = 4;
  localparam int FAULT_CFIN = 5;
  localparam int FAULT_CFID = 6;
  localparam int FAULT_CFST = 7;

  int          fault_count;
  int          fault_macro   [MAX_FAULTS];
  int          fault_kind    [MAX_FAULTS];
  int          fault_numbers [MAX_FAULTS][6];
  logic [31:0] reference_memory [256];

  function automatic int field_total(string text);
    int total;
    total = 1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ",")
        total++;
    return total;
  endfunction

  function automatic string field_text(string text, int index);
    int start;
    int found;
    start = 0;
    found = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (found == index)
          return text.substr(start, i - 1);
        found++;
        start = i + 1;
      end
    return "";
  endfunction

  function automatic int macro_index(string wrapper);
    case (wrapper)
      "ipt_ram0", "u_ipt_ram0": return 0;
      "ipt_ram1", "u_ipt_ram1": return 1;
      "sts_ram0", "u_sts_ram0": return 2;
      "sts_ram1", "u_sts_ram1": return 3;
      default:                  return -1;
    endcase
  endfunction

  function automatic void read_faults();
    string text;
    string format;
    string name;
    int    needed;
    fault_count = 0;
    for (int slot = 0; slot < MAX_FAULTS; slot++) begin
      format = $sformatf("mem_fault_%0d=%%s", slot);
      if (!$value$plusargs(format, text))
        continue;
      name = field_text(text, 1);
      case (name)
        "sa0":   fault_kind[fault_count] = FAULT_SA0;
        "sa1":   fault_kind[fault_count] = FAULT_SA1;
        "tfu":   fault_kind[fault_count] = FAULT_TFU;
        "tfd":   fault_kind[fault_count] = FAULT_TFD;
        "af":    fault_kind[fault_count] = FAULT_AF;
        "cfin":  fault_kind[fault_count] = FAULT_CFIN;
        "cfid":  fault_kind[fault_count] = FAULT_CFID;
        "cfst":  fault_kind[fault_count] = FAULT_CFST;
        default: fault_kind[fault_count] = -1;
      endcase
      needed = fault_kind[fault_count] == FAULT_CFIN ? 4 : fault_kind[fault_count] >= FAULT_CFID ? 6 : 2;
      fault_macro[fault_count] = macro_index(field_text(text, 0));
      if (fault_kind[fault_count] < 0 || fault_macro[fault_count] < 0 || field_total(text) != needed + 2) begin
        fail($sformatf("cannot read +mem_fault_%0d=%s", slot, text));
        continue;
      end
      for (int i = 0; i < 6; i++)
        fault_numbers[fault_count][i] = i < needed ? field_text(text, i + 2).atoi() : 0;
      fault_count++;
    end
  endfunction

  function automatic logic [31:0] march_background(int b);
    case (b)
      0:       return 32'h0000_0000;
      1:       return 32'h5555_5555;
      2:       return 32'h3333_3333;
      3:       return 32'h0F0F_0F0F;
      4:       return 32'h00FF_00FF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [7:0] reference_decode(int m, logic [7:0] address);
    for (int f = 0; f < fault_count; f++)
      if (fault_macro[f] == m && fault_kind[f] == FAULT_AF && int'(address) == fault_numbers[f][0])
        return 8'(fault_numbers[f][1]);
    return address;
  endfunction

  function automatic logic [31:0] reference_sense(int m, logic [7:0] address);
    logic [31:0] word;
    word = reference_memory[address];
    for (int f = 0; f < fault_count; f++) begin
      int n [6];
      n = fault_numbers[f];
      if (fault_macro[f] != m)
        continue;
      if ((fault_kind[f] == FAULT_SA0 || fault_kind[f] == FAULT_SA1) && int'(address) == n[0])
        word[n[1]] = fault_kind[f] == FAULT_SA1;
      if (fault_kind[f] == FAULT_CFST && int'(address) == n[2] && reference_memory[n[0]][n[1]] == 1'(n[4]))
        word[n[3]] = 1'(n[5]);
    end
    return word;
  endfunction

  function automatic void reference_store(int m, logic [7:0] address, logic [31:0] data);
    logic [31:0] old;
    logic [31:0] word;
    old  = reference_memory[address];
    word = data;

    // Cell faults
    for (int f = 0; f < fault_count; f++) begin
      int n [6];
      n = fault_numbers[f];
      if (fault_macro[f] != m || int'(address) != n[0])
        continue;
      case (fault_kind[f])
        FAULT_SA0: word[n[1]] = 1'b0;
        FAULT_SA1: word[n[1]] = 1'b1;
        FAULT_TFU: if (!old[n[1]] && word[n[1]]) word[n[1]] = 1'b0;
        FAULT_TFD: if (old[n[1]] && !word[n[1]]) word[n[1]] = 1'b1;
        default: ;
      endcase
    end
    reference_memory[address] = word;

    // Couplings
    for (int f = 0; f < fault_count; f++) begin
      int n [6];
      n = fault_numbers[f];
      if (fault_macro[f] != m)
        continue;
      if (int'(address) == n[0] && old[n[1]] != word[n[1]]) begin
        if (fault_kind[f] == FAULT_CFIN)
          reference_memory[n[2]][n[3]] = ~reference_memory[n[2]][n[3]];
        if (fault_kind[f] == FAULT_CFID && word[n[1]] == 1'(n[4]))
          reference_memory[n[2]][n[3]] = 1'(n[5]);
      end
      if (fault_kind[f] == FAULT_CFST && int'(address) == n[2] && reference_memory[n[0]][n[1]] == 1'(n[4]))
        reference_memory[n[2]][n[3]] = 1'(n[5]);
    end
  endfunction

  // March C- over the six backgrounds from a memory of zeros, ones or random
  // words: elements 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down
  // r1 w0, 5 up r0
  function automatic logic [31:0] reference_record(int m, int fill);
    for (int w = 0; w < 256; w++)
      reference_memory[w] = fill == 0 ? 32'h0000_0000 : fill == 1 ? 32'hFFFF_FFFF : $urandom;
    for (int b = 0; b < 6; b++)
      for (int e = 0; e < 6; e++)
        for (int step = 0; step < 256; step++) begin
          logic [7:0]  address;
          logic [31:0] differ;
          address = 8'(e == 3 || e == 4 ? 255 - step : step);
          if (e != 0) begin
            differ = reference_sense(m, reference_decode(m, address))
                     ^ march_background(b) ^ {32{e == 2 || e == 4}};
            if (differ != 32'd0) begin
              int low;
              low = 0;
              while (!differ[low])
                low++;
              return {1'b1, 8'd0, 3'(e), 1'b0, 3'(b), 3'd0, 5'(low), address};
            end
          end
          if (e != 5)
            reference_store(m, reference_decode(m, address), march_background(b) ^ {32{e == 1 || e == 3}});
        end
    return 32'd0;
  endfunction

  // Records for the faults named on the command line. The faulty run needs a
  // fault of its own class in every macro, found whatever the memory held
  // before the test, and together they must need a later background and a
  // descending element.
  function automatic void prepare_references(bit require_set);
    bit later_background;
    bit descending;
    later_background = 1'b0;
    descending       = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      reference_records[m] = reference_record(m, 0);
      for (int fill = 1; fill < 3; fill++)
        if (reference_record(m, fill) != reference_records[m])
          fail($sformatf("the fault in macro %0d is found differently when the memory starts from other data", m));
      later_background |= reference_records[m][18:16] != 3'd0;
      descending       |= reference_records[m][22:20] == 3'd3 || reference_records[m][22:20] == 3'd4;
      $display("macro %0d first-fail record %h: address %0d, bit %0d, background %0d, element %0d",
               m, reference_records[m], reference_records[m][7:0], reference_records[m][12:8],
               reference_records[m][18:16], reference_records[m][22:20]);
    end
    if (!require_set)
      return;
    for (int m = 0; m < MACROS; m++) begin
      int kind;
      kind = -1;
      for (int f = 0; f < fault_count; f++)
        if (fault_macro[f] == m)
          kind = kind < 0 || kind == fault_kind[f] ? fault_kind[f] : -2;
      if (kind < 0)
        fail($sformatf("faulty run: macro %0d needs faults of one class", m));
      for (int f = 0; f < fault_count; f++)
        if (fault_macro[f] != m && fault_kind[f] == kind)
          fail($sformatf("faulty run: macro %0d shares its fault class with macro %0d", m, fault_macro[f]));
      if (!reference_records[m][31])
        fail($sformatf("faulty run: the fault in macro %0d is never found", m));
    end
    if (!later_background || !descending)
      fail("faulty run: no fault needs a later background and a descending element");
  endfunction

  // --------------------------------------------------------------------------
  // Run: memory test on fault-free macros
  // --------------------------------------------------------------------------

  task automatic run_mbist();
    int          first;
    int          count;
    int          offset;
    bit          seen [2 * OFFSET_REACH + 1];
    bit          apb_reset_done;
    logic [31:0] passed;
    logic [31:0] status;
    string       miss;
    first = load_suite("workload");
    void'(load_suite("random"));
    count = case_count - first;
    rise_check = 1'b1;
    passed = mbist_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0);
    foreach (reference_records[m])
      reference_records[m] = 32'd0;

    // Registers at reset, and writes that start nothing
    expect_mbist(32'd0, "reset value");
    apb_expect(ADDR_MBIST_CONTROL, 32'd0, "MBIST_CONTROL read");
    apb_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, 1'b1);
    for (int m = 0; m < MACROS; m++)
      apb_write(ADDR_MBIST_FAIL0 + 12'(4 * m), $urandom, 1'b1);
    quiet_begin(1'b0);
    apb_write(ADDR_MBIST_CONTROL, 32'hFFFF_FFFE, 1'b0);
    repeat (300)
      @(posedge core_clk);
    quiet_end();
    expect_mbist(32'd0, "MBIST_CONTROL written without START");

    // Frames before the first test
    apply_config(random_config(reset_config()));
    for (int i = 0; i < 4; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("frames before the memory test");

    // START with a verdict waiting, refused. It also gives the first fit of
    // the START latency.
    sink_ready_pct = 0;
    void'(push_pair(first + $urandom_range(count - 1, 0)));
    while (!sampled_vrd_valid && verdict_jobs.size() > 0)
      @(posedge core_clk);
    start_episode(-1, 0, 1'b0, 1'b0, mbist_word(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 4'd0), first, count,
                  "START with a verdict waiting", offset, status);

    // START around the first beat on each stream. An APB reset follows the
    // first DONE, one test on the Ipatov stream repeats START, and one on the
    // STS stream takes a COMMIT while it runs.
    apb_reset_done = 1'b0;
    for (int s = 0; s < 2; s++) begin
      foreach (seen[i])
        seen[i] = 1'b0;
      for (int round = 0; round < 2; round++)
        for (int target = -OFFSET_REACH; target <= OFFSET_REACH; target++)
          if (!seen[target + OFFSET_REACH]) begin
            start_episode(s, target, s == 0 && target == 2, s == 1 && target == 2, passed, first, count,
                          $sformatf("START aimed at offset %0d of the first %s beat", target,
                                    s == 0 ? "Ipatov" : "STS"),
                          offset, status);
            if (offset >= -OFFSET_REACH && offset <= OFFSET_REACH)
              seen[offset + OFFSET_REACH] = 1'b1;
            if (!apb_reset_done && status == passed) begin
              apb_reset_readback(passed, "APB reset after a passing test");
              apb_reset_done = 1'b1;
            end
          end
      foreach (seen[i])
        if (!seen[i])
          fail($sformatf("no START reached offset %0d of the first %s beat", i - OFFSET_REACH,
                         s == 0 ? "Ipatov" : "STS"));
    end
    $display("START reaches the readies %0d core_clk edges after the first edge %0d pclk cycles past the write",
             start_latency, start_pclk_lag);

    // START in each pclk cycle after a COMMIT and after the answer to
    // another START, twice over, with a verdict waiting
    sink_ready_pct = 0;
    void'(push_pair(first + $urandom_range(count - 1, 0)));
    while (!sampled_vrd_valid && verdict_jobs.size() > 0)
      @(posedge core_clk);
    for (int round = 0; round < 2; round++)
      for (int delay = 3; delay <= COMMIT_REACH; delay++) begin
        start_after_commit(delay, miss);
        late_start_note(miss, delay);
      end
    late_start_sum("a COMMIT", 2 * (COMMIT_REACH - 2));
    for (int round = 0; round < 2; round++)
      for (int delay = 3; delay <= ANSWER_REACH; delay++) begin
        start_after_answer(delay, miss);
        late_start_note(miss, delay);
      end
    late_start_sum("another START", 2 * (ANSWER_REACH - 2));

    // Core reset in each core_clk cycle of the closing handshake after a
    // second START, written before the reset and inside it
    closing_measure();
    closing_sweep(first, count);

    sink_ready_pct = 100;
    wait_drain("STARTs after a status copy");

    // START written during a core reset, then a core reset in each cycle of
    // the START handshake up to the running test, and during the test
    reset_start_episode(0, 1'b1, 1'b0, first, count, "START written during a core reset");
    for (int k = -3; k <= start_latency + 10; k++)
      reset_start_episode(k, 1'b0, 1'b0, first, count,
                          $sformatf("core reset in the cycle before edge %0d of the START request", k));
    reset_start_episode(0, 1'b0, 1'b1, first, count, "core reset during the test");

    // Frames after
    apply_config(random_config(active_config));
    for (int i = 0; i < 6; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("frames after the memory tests");
    expect_mbist(mbist_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 4'd0), "end of run");

    // START after an APB reset, last because every case runs a whole test
    apb_reset_sweep(first, count);
  endtask

  // --------------------------------------------------------------------------
  // Run: memory test on faulty macros
  // --------------------------------------------------------------------------

  task automatic run_mbist_fault();
    int          first;
    int          count;
    int          offset;
    logic [3:0]  failed;
    logic [31:0] answer;
    logic [31:0] status;
    first = load_suite("workload");
    void'(load_suite("random"));
    count = case_count - first;
    rise_check = 1'b1;
    read_faults();
    prepare_references(1'b1);
    for (int m = 0; m < MACROS; m++)
      failed[m] = reference_records[m][31];
    answer = mbist_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, failed);

    // The faults also act on functional accesses until the first test ends,
    // so no frame goes before it
    expect_mbist(32'd0, "reset value");
    start_episode(-1, 0, 1'b0, 1'b0, answer, first, count, "test of the faulty macros", offset, status);
    mem_fault_now = 1'b1;

    // Verdicts carry mem_fault until a test passes
    apply_config(random_config(reset_config()));
    for (int i = 0; i < 4; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("after the failed test");

    apb_reset_readback(answer, "APB reset after the failed test");
    for (int i = 0; i < 3; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("after the APB reset");

    // A core reset restores MEM_FAULT through the first configuration copy
    // and clears the flags and records
    at_random_phase(1'b1);
    reset_episode(0, first, count, 3, "core reset after the failed test");
    wait_drain("core reset after the failed test");
    settle_mbist(mbist_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 4'd0), "core reset after the failed test");
    for (int i = 0; i < 3; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("after the core reset");

    // The faults were confined to the first test, so this one passes
    start_episode(-1, 0, 1'b0, 1'b0, mbist_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0), first, count,
                  "second test", offset, status);
    mem_fault_now = 1'b0;
    for (int i = 0; i < 4; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("after the passing test");
    expect_mbist(mbist_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0), "end of run");
  endtask

  // --------------------------------------------------------------------------
  // Run: memory test START across an APB reset
  // --------------------------------------------------------------------------

  task automatic run_mbist_apb_reset();
    int          first;
    int          count;
    int          offset;
    logic [31:0] status;
    first = load_suite("workload");
    void'(load_suite("random"));
    count = case_count - first;
    rise_check = 1'b1;
    foreach (reference_records[m])
      reference_records[m] = 32'd0;

    // Frames before
    for (int i = 0; i < 4; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("frames before the memory test");

    // START with a verdict waiting, refused, for the first fit of the START
    // latency
    sink_ready_pct = 0;
    void'(push_pair(first + $urandom_range(count - 1, 0)));
    while (!sampled_vrd_valid && verdict_jobs.size() > 0)
      @(posedge core_clk);
    start_episode(-1, 0, 1'b0, 1'b0, mbist_word(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 4'd0), first, count,
                  "START with a verdict waiting", offset, status);

    apb_reset_sweep(first, count);

    // Frames after
    for (int i = 0; i < 4; i++)
      void'(push_pair(first + $urandom_range(count - 1, 0)));
    wait_drain("frames after the memory tests");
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
      source_last_edge[s]   = -2;
      source_follow_edge[s] = -2;
      source_follow_pair[s] = -1;
      held_beats[s]         = 0;
      held_pair[s]          = -1;
      source_shown[s]       = 1'b0;
      source_first_edge[s]  = -2;
      source_first_taken[s] = -2;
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
    apb_chained            = 1'b0;
    apb_first_edge         = 0;
    apb_release_edges      = 0;
    core_release_edges     = 0;
    core_release_time      = 0.0;
    apb_release_time       = 0.0;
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
    mem_fault_now          = 1'b0;
    gap_open               = 1'b0;
    gap_fall               = 0;
    gap_rise               = 0;
    gap_verdict            = 1'b0;
    gap_count              = 0;
    readies_were_high      = 1'b0;
    quiet_arm              = 1'b0;
    quiet_check            = 1'b0;
    quiet_misses           = 0;
    quiet_silent           = 1'b0;
    rise_check             = 1'b0;
    rise_pending           = 1'b0;
    start_latency          = 0;
    start_pclk_lag         = 0;
    fault_count            = 0;
    late_start_misses      = 0;
    late_start_delays      = "";
    closing_first          = 0;
    closing_first_early    = 0;
    closing_end            = 0;
    closing_tests          = 0;
    closing_misses         = 0;
    closing_inside         = 0;
    closing_untaken        = 0;
    closing_labels         = "";
    gap_logging            = 1'b0;
    apb_reset_misses       = 0;
    apb_reset_lost         = 0;
    apb_reset_labels       = "";
    apb_reset_lost_labels  = "";
    foreach (apb_seen[g])
      apb_seen[g] = 1'b0;

    // Watchdog
    case (test_name)
      "workload":        watchdog_us = 4000;
      "mbist":           watchdog_us = 16000;
      "mbist_apb_reset": watchdog_us = 14000;
      default:           watchdog_us = 3000;
    endcase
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
      "workload":        run_workload();
      "backpressure":    run_backpressure();
      "apb":             run_apb();
      "reset_core":      run_reset(0);
      "reset_apb":       run_reset(1);
      "reset_both":      run_reset(2);
      "edge":            run_suite("edge", 100);
      "attack":          run_suite("attack", 100);
      "random":          run_suite("random", 60);
      "mbist":           run_mbist();
      "mbist_fault":     run_mbist_fault();
      "mbist_apb_reset": run_mbist_apb_reset();
      default:           fail({"unknown test ", test_name});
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
