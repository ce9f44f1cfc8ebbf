// ----------------------------------------------------------------------------
// tb_cdc.sv  APB register file and clock crossing unit test
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_cdc;

  localparam real CORE_HALF = 3.57;
  localparam real APB_HALF  = 10.0;

  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  logic presetn;
  logic core_rst_n;
  logic p_rst_n;
  logic c_rst_n;

  always #(APB_HALF) pclk = ~pclk;
  initial begin
    #(($urandom % 7000) / 1000.0);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  fpc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (p_rst_n)
  );

  fpc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (c_rst_n)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [15:0] stage_phase_max, stage_ratio_lo, stage_ratio_hi, stage_sad_limit;
  logic [9:0]  stage_fp_delta_max;
  logic [7:0]  stage_lag_max;
  logic [10:0] stage_origin;
  logic        commit, copy_busy, core_configured, metrics_new;
  logic [63:0] metrics_verdict;
  logic [24:0] metrics_sad;
  logic [15:0] metrics_amp_ipt, metrics_amp_sts;
  logic [23:0] metrics_peak;

  logic        cfg_valid;
  logic [15:0] cfg_phase_max, cfg_ratio_lo, cfg_ratio_hi, cfg_sad_limit;
  logic [9:0]  cfg_fp_delta_max;
  logic [7:0]  cfg_lag_max;
  logic [10:0] cfg_origin;

  logic        verdict_load = 1'b0;
  logic [63:0] verdict_data = '0;
  logic [24:0] verdict_sad = '0;
  logic [15:0] verdict_amp_ipt = '0;
  logic [15:0] verdict_amp_sts = '0;
  logic [23:0] verdict_peak = '0;

  fpc_apb u_apb (
    .pclk               (pclk),
    .p_rst_n            (p_rst_n),
    .scan_en            (1'b0),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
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
    .mbist_start        (),
    .mbist_running      (1'b0),
    .mbist_done         (1'b0),
    .mbist_pass         (1'b0),
    .mbist_refused      (1'b0),
    .mbist_aborted      (1'b0),
    .mbist_mem_fault    (1'b0),
    .mbist_fail         (4'd0),
    .mbist_records      (76'd0)
  );

  fpc_cdc u_cdc (
    .pclk               (pclk),
    .p_rst_n            (p_rst_n),
    .scan_en            (1'b0),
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
    .core_clk           (core_clk),
    .c_rst_n            (c_rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_phase_max      (cfg_phase_max),
    .cfg_ratio_lo       (cfg_ratio_lo),
    .cfg_ratio_hi       (cfg_ratio_hi),
    .cfg_sad_limit      (cfg_sad_limit),
    .cfg_fp_delta_max   (cfg_fp_delta_max),
    .cfg_lag_max        (cfg_lag_max),
    .cfg_origin         (cfg_origin),
    .verdict_load       (verdict_load),
    .verdict_data       (verdict_data),
    .verdict_sad        (verdict_sad),
    .verdict_amp_ipt    (verdict_amp_ipt),
    .verdict_amp_sts    (verdict_amp_sts),
    .verdict_peak       (verdict_peak),
    .mbist_start        (1'b0),
    .mbist_running      (),
    .mbist_done         (),
    .mbist_pass         (),
    .mbist_refused      (),
    .mbist_aborted      (),
    .mbist_mem_fault    (),
    .mbist_fail         (),
    .mbist_records      (),
    .cfg_mem_fault      (),
    .mem_fault_restore  (),
    .start_request      (),
    .start_acknowledge  (1'b0),
    .start_open         (1'b0),
    .status_send        (1'b0),
    .testing            (1'b0),
    .status_busy        (),
    .test_done          (1'b0),
    .test_pass          (1'b0),
    .test_refused       (1'b0),
    .test_mem_fault     (1'b0),
    .test_fail          (4'd0),
    .test_records       (76'd0)
  );

  // --------------------------------------------------------------------------
  // Configuration sets
  // --------------------------------------------------------------------------

  typedef logic [92:0] config_t;
  typedef logic [144:0] metrics_t;

  localparam config_t RESET_SET = {16'h0C00, 16'h00C0, 16'h0155, 16'h0800, 10'h002, 8'h0C, 11'h000};

  config_t shadow;
  metrics_t metrics_now;

  assign shadow      = {cfg_phase_max, cfg_ratio_lo, cfg_ratio_hi, cfg_sad_limit,
                        cfg_fp_delta_max, cfg_lag_max, cfg_origin};
  assign metrics_now = {metrics_verdict, metrics_sad, metrics_amp_ipt, metrics_amp_sts, metrics_peak};

  function automatic config_t random_set();
    return {$urandom, $urandom, $urandom} & {93{1'b1}};
  endfunction

  function automatic metrics_t random_metrics();
    return {$urandom, $urandom, $urandom, $urandom, $urandom} & {145{1'b1}};
  endfunction

  integer errors = 0;
  integer checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25)
      $display("ERROR t=%0t: %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  integer last_waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output logic error);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = value;
    @(posedge pclk);
    #1;
    penable    = 1'b1;
    last_waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      last_waits++;
      if (last_waits > 2000) begin
        fail("APB access never completed");
        break;
      end
    end
    read_value = prdata;
    error      = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwdata  = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, value, unused, error);
    if (error !== expect_error)
      fail($sformatf("write %03h error %b expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0)
      fail($sformatf("read %03h gave an error", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    checks++;
    if (value !== expected)
      fail($sformatf("read %03h = %08h expected %08h", address, value, expected));
  endtask

  task automatic write_set(input config_t set);
    apb_write(12'h010, {16'd0, set[92:77]}, 1'b0);
    apb_write(12'h014, {16'd0, set[76:61]}, 1'b0);
    apb_write(12'h018, {16'd0, set[60:45]}, 1'b0);
    apb_write(12'h01C, {16'd0, set[44:29]}, 1'b0);
    apb_write(12'h020, {22'd0, set[28:19]}, 1'b0);
    apb_write(12'h024, {24'd0, set[18:11]}, 1'b0);
    apb_write(12'h028, {21'd0, set[10:0]}, 1'b0);
  endtask

  // Wait for the copy to finish as software would
  task automatic wait_configured();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h008, status);
      polls++;
    end while ((status[0] !== 1'b0 || status[1] !== 1'b1) && polls < 200);
    if (polls >= 200)
      fail("configuration copy never finished");
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Every core cycle the shadow is one whole set out of the allowed ones
  config_t allowed_set [4];
  integer  allowed_count = 0;
  bit      watch_shadow = 1'b0;

  always @(posedge core_clk) begin
    if (watch_shadow && cfg_valid) begin
      bit hit;
      hit = 1'b0;
      for (int i = 0; i < allowed_count; i++)
        if (shadow === allowed_set[i])
          hit = 1'b1;
      checks++;
      if (!hit)
        fail($sformatf("shadow %h is not a whole set", shadow));
    end
  end

  // Every pclk cycle the metrics are one whole verdict out of the allowed ones
  metrics_t allowed_metrics [4];
  integer   allowed_metrics_count = 0;
  bit       watch_metrics = 1'b0;

  always @(posedge pclk) begin
    if (watch_metrics) begin
      bit hit;
      hit = 1'b0;
      for (int i = 0; i < allowed_metrics_count; i++)
        if (metrics_now === allowed_metrics[i])
          hit = 1'b1;
      checks++;
      if (!hit)
        fail($sformatf("metrics %h is not a whole verdict", metrics_now));
    end
  end

  // The transfer set and the hold register change only with their
  // handshake idle on both sides
  config_t  transfer_last;
  metrics_t hold_last;
  bit       in_flight_config;
  bit       in_flight_metrics;

  always @(posedge pclk) begin
    config_t transfer_now;
    transfer_now = {u_cdc.transfer_phase_max_q, u_cdc.transfer_ratio_lo_q, u_cdc.transfer_ratio_hi_q,
                    u_cdc.transfer_sad_limit_q, u_cdc.transfer_fp_delta_max_q,
                    u_cdc.transfer_lag_max_q, u_cdc.transfer_origin_q};
    if (transfer_now !== transfer_last && in_flight_config)
      fail("transfer set changed during a copy");
    transfer_last = transfer_now;
  end

  always @(posedge core_clk) begin
    metrics_t hold_now;
    hold_now = {u_cdc.hold_verdict_q, u_cdc.hold_sad_q, u_cdc.hold_amp_ipt_q, u_cdc.hold_amp_sts_q,
                u_cdc.hold_peak_q};
    if (hold_now !== hold_last && in_flight_metrics)
      fail("hold register changed during a copy");
    hold_last = hold_now;
  end

  always @(*) begin
    in_flight_config  = u_cdc.config_request_q | u_cdc.config_request_sync | u_cdc.config_acknowledge_q;
    in_flight_metrics = u_cdc.metrics_request_q | u_cdc.metrics_request_sync | u_cdc.metrics_acknowledge_q;
  end

  // Control outputs are known once out of reset, and the core holds no
  // valid set while in reset
  always @(posedge core_clk) begin
    if (!c_rst_n && cfg_valid !== 1'b0)
      fail("cfg_valid high during the core reset");
    if (c_rst_n && cfg_valid === 1'bx)
      fail("cfg_valid unknown");
  end

  always @(posedge pclk) begin
    if (p_rst_n && (^{copy_busy, core_configured, metrics_new, commit, pready, pslverr}) === 1'bx)
      fail($sformatf("pclk control output unknown %b", {copy_busy, core_configured, metrics_new, commit, pready, pslverr}));
  end

  // pready is low while the APB logic is in reset and for two cycles after
  integer apb_release_age = 0;

  always @(posedge pclk) begin
    if (!presetn)
      apb_release_age = 0;
    else
      apb_release_age++;
    if ((!presetn || apb_release_age <= 2) && pready !== 1'b0)
      fail("pready high in the reset window");
  end

  // --------------------------------------------------------------------------
  // Core side helpers
  // --------------------------------------------------------------------------

  task automatic send_verdict(input metrics_t value);
    @(posedge core_clk);
    #0.5;
    verdict_load    = 1'b1;
    {verdict_data, verdict_sad, verdict_amp_ipt, verdict_amp_sts, verdict_peak} = value;
    @(posedge core_clk);
    #0.5;
    verdict_load = 1'b0;
    {verdict_data, verdict_sad, verdict_amp_ipt, verdict_amp_sts, verdict_peak} = 'x;
  endtask

  task automatic wait_metrics(input metrics_t value);
    int cycles;
    cycles = 0;
    while (metrics_now !== value && cycles < 200) begin
      @(posedge pclk);
      cycles++;
    end
    if (metrics_now !== value)
      fail("verdict never reached the pclk side");
  endtask

  // Full snapshot read: VERDICT_LO then the snapshot registers
  task automatic read_snapshot(output metrics_t value);
    logic [31:0] low, high, sad, amplitude, peak;
    apb_read(12'h040, low);
    apb_read(12'h044, high);
    apb_read(12'h048, sad);
    apb_read(12'h04C, amplitude);
    apb_read(12'h050, peak);
    value = {high, low, sad[24:0], amplitude[15:0], amplitude[31:16], peak[23:0]};
    if (sad[31:25] !== 0 || peak[31:24] !== 0)
      fail("snapshot bits above the field width are not 0");
  endtask

  task automatic reset_pulse(input bit apb, input bit core);
    fork
      if (apb) begin
        presetn = 1'b0;
        #(8 * APB_HALF);
        presetn = 1'b1;
      end
      if (core) begin
        core_rst_n = 1'b0;
        #(8 * CORE_HALF);
        core_rst_n = 1'b1;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  integer copy_iterations = 0;
  integer metrics_iterations = 0;

  initial begin
    logic [31:0] value;
    logic        error;
    config_t     set_a, set_b, set_c;
    metrics_t    verdict_a, verdict_b, verdict_c, snap;
    integer      seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    presetn    = 1'b0;
    core_rst_n = 1'b0;
    #200;
    presetn    = 1'b1;
    #37;
    core_rst_n = 1'b1;

    // ------------------------------------------------------------------
    // Register map and reset values
    // ------------------------------------------------------------------
    apb_check(12'h000, 32'h4650_4302);
    if (last_waits != 1)
      fail($sformatf("access took %0d wait states", last_waits));
    apb_check(12'h004, 32'd0);
    apb_check(12'h010, 32'h0C00);
    apb_check(12'h014, 32'h00C0);
    apb_check(12'h018, 32'h0155);
    apb_check(12'h01C, 32'h0800);
    apb_check(12'h020, 32'h002);
    apb_check(12'h024, 32'h0C);
    apb_check(12'h028, 32'h000);
    apb_check(12'h040, 32'd0);
    apb_check(12'h044, 32'd0);
    apb_check(12'h048, 32'd0);
    apb_check(12'h04C, 32'd0);
    apb_check(12'h050, 32'd0);
    wait_configured();
    if (shadow !== RESET_SET || cfg_valid !== 1'b1)
      fail("reset values not copied to the core after reset");
    apb_check(12'h008, 32'h0000_0002);

    // Unmapped addresses and read-only registers
    begin
      logic [11:0] unmapped [9] = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h054, 12'h001, 12'h012, 12'h800, 12'hFFC};
      logic [11:0] read_only [7] = '{12'h000, 12'h008, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050};
      for (int i = 0; i < 9; i++) begin
        apb_access(1'b0, unmapped[i], 0, value, error);
        if (error !== 1'b1 || value !== 32'd0)
          fail($sformatf("read of unmapped %03h: error %b data %h", unmapped[i], error, value));
        apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end
      for (int i = 0; i < 7; i++)
        apb_write(read_only[i], 32'h1234_5678, 1'b1);
    end
    apb_check(12'h000, 32'h4650_4302);
    apb_check(12'h008, 32'h0000_0002);

    // Field widths
    apb_write(12'h010, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h020, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h024, 32'hFFFF_FFFF, 1'b0);
    apb_write(12'h028, 32'hFFFF_FFFF, 1'b0);
    apb_check(12'h010, 32'h0000_FFFF);
    apb_check(12'h020, 32'h0000_03FF);
    apb_check(12'h024, 32'h0000_00FF);
    apb_check(12'h028, 32'h0000_07FF);
    if (shadow !== RESET_SET)
      fail("a staging write reached the core without COMMIT");

    // ------------------------------------------------------------------
    // Commit, and a commit during a copy
    // ------------------------------------------------------------------
    set_a = random_set();
    write_set(set_a);
    apb_write(12'h004, 32'd0, 1'b0);
    repeat (30) @(posedge pclk);
    if (shadow !== RESET_SET)
      fail("CONTROL write of 0 started a copy");
    apb_write(12'h004, 32'd1, 1'b0);
    apb_read(12'h008, value);
    if (value[0] !== 1'b1)
      fail("COPY_BUSY not set right after COMMIT");
    wait_configured();
    if (shadow !== set_a)
      fail("committed set not in the core");

    set_b = random_set();
    set_c = random_set();
    allowed_set[0] = set_a;
    allowed_set[1] = set_b;
    allowed_set[2] = set_c;
    allowed_count  = 3;
    watch_shadow   = 1'b1;
    write_set(set_b);
    apb_write(12'h004, 32'd1, 1'b0);
    write_set(set_c);
    apb_write(12'h004, 32'd1, 1'b0);
    wait_configured();
    if (shadow !== set_c)
      fail("the held COMMIT did not follow with the newer set");

    // A second COMMIT at every point of a copy
    for (int offset = 0; offset < 16; offset++) begin
      set_a = shadow;
      set_b = random_set();
      set_c = set_b;
      set_c[92:77] = $urandom;
      allowed_set[0] = set_a;
      allowed_set[1] = set_b;
      allowed_set[2] = set_c;
      write_set(set_b);
      apb_write(12'h004, 32'd1, 1'b0);
      repeat (offset) @(posedge pclk);
      apb_write(12'h010, {16'd0, set_c[92:77]}, 1'b0);
      apb_write(12'h004, 32'd1, 1'b0);
      wait_configured();
      if (shadow !== set_c)
        fail($sformatf("COMMIT %0d cycles into a copy was lost", offset));
    end
    watch_shadow = 1'b0;

    // A core reset alone brings back the committed set, not the staging set
    write_set(random_set());
    reset_pulse(1'b0, 1'b1);
    wait_configured();
    if (shadow !== set_c)
      fail("core reset did not restore the committed set");
    write_set(set_c);

    // ------------------------------------------------------------------
    // Metrics and snapshot
    // ------------------------------------------------------------------
    apb_check(12'h008, 32'h0000_0002);
    verdict_a = random_metrics();
    send_verdict(verdict_a);
    wait_metrics(verdict_a);
    apb_check(12'h008, 32'h0001_0006);
    read_snapshot(snap);
    if (snap !== verdict_a)
      fail("snapshot differs from the verdict");
    apb_check(12'h008, 32'h0001_0002);

    // A burst: the newest verdict wins
    for (int i = 0; i < 5; i++) begin
      verdict_b = random_metrics();
      send_verdict(verdict_b);
      repeat ($urandom % 3) @(posedge core_clk);
    end
    wait_metrics(verdict_b);
    repeat (40) @(posedge pclk);
    if (metrics_now !== verdict_b)
      fail("the newest verdict did not win");

    // Snapshot reads racing arrivals
    for (int i = 0; i < 150; i++) begin
      fork
        begin
          verdict_c = random_metrics();
          allowed_metrics[i % 2] = verdict_c;
          repeat (20 + $urandom % 10) @(posedge core_clk);
          send_verdict(verdict_c);
        end
        begin
          repeat (10 + $urandom % 4) @(posedge pclk);
          read_snapshot(snap);
          checks++;
          if ((^snap) === 1'bx)
            fail("snapshot unknown");
        end
      join
      // low word and the rest must belong to one verdict
      begin
        bit whole;
        whole = 1'b0;
        for (int j = 0; j < 2; j++)
          if (snap === allowed_metrics[j])
            whole = 1'b1;
        if (i > 0 && !whole && snap !== verdict_b)
          fail("snapshot mixes two verdicts");
      end
      verdict_b = verdict_c;
      wait_metrics(verdict_c);

      // VERDICT_NEW stays set only if the snapshot missed the newest verdict
      apb_read(12'h008, value);
      if (value[2] !== (snap !== verdict_c))
        fail($sformatf("VERDICT_NEW %b after a snapshot that %s the newest verdict", value[2],
                       (snap === verdict_c) ? "holds" : "misses"));
      if (value[2])
        read_snapshot(snap);
    end

    // ------------------------------------------------------------------
    // APB access whose setup phase falls in the reset window
    // ------------------------------------------------------------------
    for (int offset = 0; offset < 10; offset++) begin
      fork
        reset_pulse(1'b1, 1'b0);
        begin
          #(offset * 2 * APB_HALF + 3);
          apb_access(1'b0, 12'h000, 0, value, error);
          if (value !== 32'h4650_4302 || error !== 1'b0)
            fail($sformatf("read in the reset window (offset %0d) returned %h", offset, value));
        end
      join
      fork
        reset_pulse(1'b1, 1'b0);
        begin
          #(offset * 2 * APB_HALF + 3);
          apb_write(12'h024, 32'h33 + offset, 1'b0);
        end
      join
      apb_check(12'h024, 32'h33 + offset);
    end
    wait_configured();
    if (shadow !== RESET_SET)
      fail("APB reset did not copy the reset values");

    // ------------------------------------------------------------------
    // Resets swept over a configuration copy
    // ------------------------------------------------------------------
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 48; offset++) begin
        begin
          bit apb_reset;
          bit core_reset;
          config_t expected;
          apb_reset  = (mode != 1);
          core_reset = (mode != 0);

          set_a = random_set();
          write_set(set_a);
          apb_write(12'h004, 32'd1, 1'b0);
          wait_configured();
          set_b = random_set();
          write_set(set_b);
          allowed_set[0] = set_a;
          allowed_set[1] = set_b;
          allowed_set[2] = RESET_SET;
          allowed_count  = 3;
          watch_shadow   = 1'b1;

          apb_write(12'h004, 32'd1, 1'b0);
          repeat (offset) @(posedge core_clk);
          #(($urandom % 7140) / 1000.0);
          reset_pulse(apb_reset, core_reset);

          wait_configured();
          expected = apb_reset ? RESET_SET : set_b;
          checks++;
          if (shadow !== expected || cfg_valid !== 1'b1)
            fail($sformatf("mode %0d offset %0d: core ends with %h expected %h", mode, offset,
                           shadow, expected));
          watch_shadow = 1'b0;
          copy_iterations++;
        end
      end
    end

    // ------------------------------------------------------------------
    // Resets swept over a metrics copy
    // ------------------------------------------------------------------
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 48; offset++) begin
        begin
          bit apb_reset;
          bit core_reset;
          logic [31:0] status_before;
          logic [31:0] status_after;
          apb_reset  = (mode != 1);
          core_reset = (mode != 0);

          verdict_a = random_metrics();
          send_verdict(verdict_a);
          wait_metrics(verdict_a);
          wait_configured();
          verdict_b = random_metrics();
          allowed_metrics[0] = verdict_a;
          allowed_metrics[1] = verdict_b;
          allowed_metrics[2] = '0;
          allowed_metrics_count = 3;
          watch_metrics = 1'b1;

          send_verdict(verdict_b);
          repeat (offset) @(posedge core_clk);
          #(($urandom % 7140) / 1000.0);
          reset_pulse(apb_reset, core_reset);
          repeat (40) @(posedge pclk);

          checks++;
          if (mode == 0 && metrics_now !== verdict_b && metrics_now !== '0)
            fail($sformatf("APB reset at offset %0d left a wrong verdict", offset));
          if (mode == 1 && metrics_now !== verdict_b && metrics_now !== verdict_a)
            fail($sformatf("core reset at offset %0d left a wrong verdict", offset));
          if (mode == 2 && metrics_now !== '0)
            fail($sformatf("both resets at offset %0d left a verdict", offset));
          watch_metrics = 1'b0;

          // the path still works afterwards, and counts the arrival
          apb_read(12'h008, status_before);
          verdict_c = random_metrics();
          send_verdict(verdict_c);
          wait_metrics(verdict_c);
          apb_read(12'h008, status_after);
          if (status_after[31:16] !== status_before[31:16] + 16'd1 || status_after[2] !== 1'b1)
            fail($sformatf("mode %0d offset %0d: VERDICT_COUNT %0d -> %0d, VERDICT_NEW %b", mode,
                           offset, status_before[31:16], status_after[31:16], status_after[2]));
          metrics_iterations++;
        end
      end
    end

    $display("tb_cdc: %0d checks, %0d copy resets, %0d metrics resets", checks, copy_iterations,
             metrics_iterations);
    if (errors == 0)
      $display("PASS tb_cdc");
    else
      $display("FAIL tb_cdc (%0d errors)", errors);
    $finish;
  end

endmodule
