// ----------------------------------------------------------------------------
// fpc_engine_tb.sv  Check engine smoke bench against the model cases
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fpc_engine_tb #(
  parameter int LANES = 8
);

  localparam int MAX_PAIRS = 64;
  localparam int TAPS      = 256;
  localparam int TIMEOUT   = 4000;

  // ==========================================================================
  // Clocks, ports and design
  // ==========================================================================
  logic        core_clk = 1'b0;
  logic        pclk     = 1'b0;
  logic        core_rst_n;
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
  logic [7:0]  scan_out;

  always #3.57 core_clk = ~core_clk;
  always #10   pclk     = ~pclk;

`ifdef GATE_LEVEL
  fpc dut (
`else
  fpc #(
    .LANES (LANES)
  ) dut (
`endif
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [31:0]  count_mem  [1];
  logic [31:0]  ipt_taps   [MAX_PAIRS * TAPS];
  logic [31:0]  sts_taps   [MAX_PAIRS * TAPS];
  logic [191:0] meta       [MAX_PAIRS];
  logic [63:0]  expected   [MAX_PAIRS];
  int           pairs;
  string        suite;
  int           serial;
  int           stall;

  function automatic logic [9:0] field_ipt_fp(int p);      return meta[p][9:0];     endfunction
  function automatic logic [9:0] field_sts_fp(int p);      return meta[p][19:10];   endfunction
  function automatic int         field_ipt_beats(int p);   return int'(meta[p][28:20]); endfunction
  function automatic int         field_sts_beats(int p);   return int'(meta[p][37:29]); endfunction
  function automatic logic [92:0] field_config(int p);     return meta[p][130:38];  endfunction

  // ==========================================================================
  // Cycle count and records
  // ==========================================================================
  longint cycle = 0;
  longint ipt_last_cycle [MAX_PAIRS];
  longint sts_last_cycle [MAX_PAIRS];
  longint ipt_first_cycle[MAX_PAIRS];
  longint verdict_cycle  [MAX_PAIRS];
  int     verdicts_seen;
  int     failures;

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Verdict stall
  // ==========================================================================
  // With +stall=1 the first verdict is held until both streams have been
  // refused for 50 cycles, so that the queued pairs then run back to back
  // through the engine and the go-to-go interval shows the occupancy.
  int     refused_cycles = 0;
  longint go_previous    = 0;
  longint go_interval_min = 0;

  always @(negedge core_clk) begin
    if (stall && !vrd_ready) begin
      refused_cycles = (ipt_valid && !ipt_ready && sts_valid && !sts_ready) ? refused_cycles + 1 : 0;
      if (refused_cycles >= 50) vrd_ready = 1'b1;
    end
  end

`ifndef GATE_LEVEL
  // ==========================================================================
  // Gated registers against ungated ones
  // ==========================================================================
  int register_mismatches [31];

  tb_register_check #(.WIDTH(26), .NAME("interp centre1_q")) u_interp_centre1_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.tap0_q[1]),
    .value      (dut.u_interp.centre1_q),
    .mismatches (register_mismatches[0])
  );

  tb_register_check #(.WIDTH(26), .NAME("interp before1_q")) u_interp_before1_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.tap0_q[0] - dut.u_interp.tap0_q[1]),
    .value      (dut.u_interp.before1_q),
    .mismatches (register_mismatches[1])
  );

  tb_register_check #(.WIDTH(26), .NAME("interp after1_q")) u_interp_after1_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.tap0_q[2] - dut.u_interp.tap0_q[1]),
    .value      (dut.u_interp.after1_q),
    .mismatches (register_mismatches[2])
  );

  tb_register_check #(.WIDTH(26), .NAME("interp second1_q")) u_interp_second1_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.tap0_q[3] - dut.u_interp.tap0_q[1]),
    .value      (dut.u_interp.second1_q),
    .mismatches (register_mismatches[3])
  );

  tb_register_check #(.WIDTH(5), .NAME("interp before_gain1_q")) u_interp_before_gain1_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.BEFORE_GAIN[dut.u_interp.phase0_q]),
    .value      (dut.u_interp.before_gain1_q),
    .mismatches (register_mismatches[4])
  );

  tb_register_check #(.WIDTH(8), .NAME("interp after_gain1_q")) u_interp_after_gain1_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.AFTER_GAIN[dut.u_interp.phase0_q]),
    .value      (dut.u_interp.after_gain1_q),
    .mismatches (register_mismatches[5])
  );

  tb_register_check #(.WIDTH(5), .NAME("interp second_gain1_q")) u_interp_second_gain1_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.SECOND_GAIN[dut.u_interp.phase0_q]),
    .value      (dut.u_interp.second_gain1_q),
    .mismatches (register_mismatches[6])
  );

  tb_register_check #(.WIDTH(35), .NAME("interp centre2_q")) u_interp_centre2_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ((35'(dut.u_interp.centre1_q) <<< 8) + dut.u_interp.ROUNDING),
    .value      (dut.u_interp.centre2_q),
    .mismatches (register_mismatches[7])
  );

  tb_register_check #(.WIDTH(35), .NAME("interp after2_q")) u_interp_after2_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (35'(dut.u_interp.after1_q) * $signed({1'b0, dut.u_interp.after_gain1_q})),
    .value      (dut.u_interp.after2_q),
    .mismatches (register_mismatches[8])
  );

  tb_register_check #(.WIDTH(32), .NAME("interp before2_q")) u_interp_before2_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (32'(dut.u_interp.before1_q) * $signed({1'b0, dut.u_interp.before_gain1_q})),
    .value      (dut.u_interp.before2_q),
    .mismatches (register_mismatches[9])
  );

  tb_register_check #(.WIDTH(32), .NAME("interp second2_q")) u_interp_second2_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (32'(dut.u_interp.second1_q) * $signed({1'b0, dut.u_interp.second_gain1_q})),
    .value      (dut.u_interp.second2_q),
    .mismatches (register_mismatches[10])
  );

  tb_register_check #(.WIDTH(35), .NAME("interp sum3_q")) u_interp_sum3_q_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.centre2_q + dut.u_interp.after2_q - 35'(dut.u_interp.before2_q) - 35'(dut.u_interp.second2_q)),
    .value      (dut.u_interp.sum3_q),
    .mismatches (register_mismatches[11])
  );

  tb_register_check #(.WIDTH(5), .NAME("interp index_tag_q[0]")) u_interp_index_tag_q_0_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.index0_q),
    .value      (dut.u_interp.index_tag_q[0]),
    .mismatches (register_mismatches[12])
  );

  tb_register_check #(.WIDTH(5), .NAME("interp index_tag_q[1]")) u_interp_index_tag_q_1_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.index_tag_q[0]),
    .value      (dut.u_interp.index_tag_q[1]),
    .mismatches (register_mismatches[13])
  );

  tb_register_check #(.WIDTH(5), .NAME("interp index_tag_q[2]")) u_interp_index_tag_q_2_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_interp.index_tag_q[1]),
    .value      (dut.u_interp.index_tag_q[2]),
    .mismatches (register_mismatches[14])
  );

  tb_register_check #(.WIDTH(23), .NAME("interp edge")) u_interp_edge_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_interp.index_tag_q[2], dut.u_interp.sum3_q[16:8], 9'(dut.u_interp.quadrature_rounded >> 8)}),
    .value      ({dut.u_interp.edge_index, dut.u_interp.edge_i, dut.u_interp.edge_q}),
    .mismatches (register_mismatches[15])
  );

  tb_register_check #(.WIDTH(30), .NAME("loader constants")) u_loader_constants_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_window_loader.exponent_next, dut.u_window_loader.maximum_q == 16'd0, dut.u_window_loader.round_half, (dut.u_window_loader.exponent_next == 4'd0) ? 8'd0 : 8'(dut.u_window_loader.round_half - 9'd1), dut.u_window_loader.exponent_next, dut.u_window_loader.exponent_next}),
    .value      ({dut.u_window_loader.exponent, dut.u_window_loader.zero_max, dut.u_window_loader.round_up_q, dut.u_window_loader.round_down_q, dut.u_window_loader.shift_q[0], dut.u_window_loader.shift_q[1]}),
    .mismatches (register_mismatches[16])
  );

  tb_register_check #(.WIDTH(38), .NAME("loader bounds 0")) u_loader_bounds_0_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_window_loader.gen_stream[0].first_tap, 13'd0 - {dut.u_window_loader.gen_stream[0].first_tap[11], dut.u_window_loader.gen_stream[0].first_tap}, {4'd0, dut.u_window_loader.beats[0]} - {dut.u_window_loader.gen_stream[0].first_tap[11], dut.u_window_loader.gen_stream[0].first_tap}}),
    .value      ({dut.u_window_loader.first_tap_q[0], dut.u_window_loader.lower_q[0], dut.u_window_loader.upper_q[0]}),
    .mismatches (register_mismatches[17])
  );

  tb_register_check #(.WIDTH(18), .NAME("loader tags 0")) u_loader_tags_0_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_window_loader.last[0], dut.u_window_loader.pass2[0], dut.u_window_loader.request[0], dut.u_window_loader.tag_q[0][1], dut.u_window_loader.tag_q[0][2], dut.u_window_loader.tag_q[0][3], dut.u_window_loader.tag_q[0][4], dut.u_window_loader.tag_q[0][5]}),
    .value      ({dut.u_window_loader.tag_q[0][1], dut.u_window_loader.tag_q[0][2], dut.u_window_loader.tag_q[0][3], dut.u_window_loader.tag_q[0][4], dut.u_window_loader.tag_q[0][5], dut.u_window_loader.tag_q[0][6]}),
    .mismatches (register_mismatches[18])
  );

  tb_register_check #(.WIDTH(32), .NAME("loader sample 0")) u_loader_sample_0_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_window_loader.range_q[0][4] ? dut.u_window_loader.read_data[0] : 32'd0),
    .value      ({dut.u_window_loader.sample_q[0][1], dut.u_window_loader.sample_q[0][0]}),
    .mismatches (register_mismatches[19])
  );

  tb_register_check #(.WIDTH(17), .NAME("loader rounded 0 0")) u_loader_rounded_0_0_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_window_loader.tag_q[0][5][1] ? {dut.u_window_loader.sample_q[0][0][15], dut.u_window_loader.sample_q[0][0]} + {8'd0, dut.u_window_loader.gen_stream[0].gen_component[0].round_constant} : {1'b0, dut.u_window_loader.gen_stream[0].gen_component[0].absolute}),
    .value      (dut.u_window_loader.rounded_q[0][0]),
    .mismatches (register_mismatches[20])
  );

  tb_register_check #(.WIDTH(17), .NAME("loader rounded 0 1")) u_loader_rounded_0_1_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_window_loader.tag_q[0][5][1] ? {dut.u_window_loader.sample_q[0][1][15], dut.u_window_loader.sample_q[0][1]} + {8'd0, dut.u_window_loader.gen_stream[0].gen_component[1].round_constant} : {1'b0, dut.u_window_loader.gen_stream[0].gen_component[1].absolute}),
    .value      (dut.u_window_loader.rounded_q[0][1]),
    .mismatches (register_mismatches[21])
  );

  tb_register_check #(.WIDTH(16), .NAME("loader tap 0")) u_loader_tap_0_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_window_loader.normalized[0][1], dut.u_window_loader.normalized[0][0]}),
    .value      (dut.u_window_loader.tap_q[0]),
    .mismatches (register_mismatches[22])
  );

  tb_register_check #(.WIDTH(38), .NAME("loader bounds 1")) u_loader_bounds_1_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_window_loader.gen_stream[1].first_tap, 13'd0 - {dut.u_window_loader.gen_stream[1].first_tap[11], dut.u_window_loader.gen_stream[1].first_tap}, {4'd0, dut.u_window_loader.beats[1]} - {dut.u_window_loader.gen_stream[1].first_tap[11], dut.u_window_loader.gen_stream[1].first_tap}}),
    .value      ({dut.u_window_loader.first_tap_q[1], dut.u_window_loader.lower_q[1], dut.u_window_loader.upper_q[1]}),
    .mismatches (register_mismatches[23])
  );

  tb_register_check #(.WIDTH(18), .NAME("loader tags 1")) u_loader_tags_1_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_window_loader.last[1], dut.u_window_loader.pass2[1], dut.u_window_loader.request[1], dut.u_window_loader.tag_q[1][1], dut.u_window_loader.tag_q[1][2], dut.u_window_loader.tag_q[1][3], dut.u_window_loader.tag_q[1][4], dut.u_window_loader.tag_q[1][5]}),
    .value      ({dut.u_window_loader.tag_q[1][1], dut.u_window_loader.tag_q[1][2], dut.u_window_loader.tag_q[1][3], dut.u_window_loader.tag_q[1][4], dut.u_window_loader.tag_q[1][5], dut.u_window_loader.tag_q[1][6]}),
    .mismatches (register_mismatches[24])
  );

  tb_register_check #(.WIDTH(32), .NAME("loader sample 1")) u_loader_sample_1_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_window_loader.range_q[1][4] ? dut.u_window_loader.read_data[1] : 32'd0),
    .value      ({dut.u_window_loader.sample_q[1][1], dut.u_window_loader.sample_q[1][0]}),
    .mismatches (register_mismatches[25])
  );

  tb_register_check #(.WIDTH(17), .NAME("loader rounded 1 0")) u_loader_rounded_1_0_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_window_loader.tag_q[1][5][1] ? {dut.u_window_loader.sample_q[1][0][15], dut.u_window_loader.sample_q[1][0]} + {8'd0, dut.u_window_loader.gen_stream[1].gen_component[0].round_constant} : {1'b0, dut.u_window_loader.gen_stream[1].gen_component[0].absolute}),
    .value      (dut.u_window_loader.rounded_q[1][0]),
    .mismatches (register_mismatches[26])
  );

  tb_register_check #(.WIDTH(17), .NAME("loader rounded 1 1")) u_loader_rounded_1_1_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value (dut.u_window_loader.tag_q[1][5][1] ? {dut.u_window_loader.sample_q[1][1][15], dut.u_window_loader.sample_q[1][1]} + {8'd0, dut.u_window_loader.gen_stream[1].gen_component[1].round_constant} : {1'b0, dut.u_window_loader.gen_stream[1].gen_component[1].absolute}),
    .value      (dut.u_window_loader.rounded_q[1][1]),
    .mismatches (register_mismatches[27])
  );

  tb_register_check #(.WIDTH(16), .NAME("loader tap 1")) u_loader_tap_1_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({dut.u_window_loader.normalized[1][1], dut.u_window_loader.normalized[1][0]}),
    .value      (dut.u_window_loader.tap_q[1]),
    .mismatches (register_mismatches[28])
  );

  tb_register_check #(.WIDTH(9), .NAME("interp refined lag")) u_interp_refined_lag_check (
    .clk        (core_clk),
    .armed      (dut.core_rst_sync_n),
    .next_value ({8'({dut.u_interp.best_lag_q, 3'd0}) + 8'($signed(dut.u_interp.fine_offset_q)), (dut.u_interp.best_lag_q > 5'sd6) || (dut.u_interp.best_lag_q < -5'sd6)}),
    .value      ({dut.u_interp.refined_lag, dut.u_interp.lag_range}),
    .mismatches (register_mismatches[30])
  );

  tb_register_check #(.WIDTH(33), .NAME("apb response")) u_apb_response_check (
    .clk        (pclk),
    .armed      (dut.apb_rst_sync_n),
    .next_value ({((dut.u_apb.start & ~dut.u_apb.pwrite_q & ~dut.u_apb.access_error) ? dut.u_apb.read_value : 32'd0), dut.u_apb.start & dut.u_apb.access_error}),
    .value      ({dut.u_apb.prdata_q, dut.u_apb.pslverr_q}),
    .mismatches (register_mismatches[29])
  );

  always @(posedge core_clk) begin
    if (dut.go) begin
      if (go_previous != 0 && (go_interval_min == 0 || cycle - go_previous < go_interval_min)) begin
        go_interval_min = cycle - go_previous;
      end
      go_previous = cycle;
    end
  end
`endif

  // ==========================================================================
  // APB
  // ==========================================================================
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge pclk);
    read_data = apb_prdata;
    if (apb_pslverr) begin
      $display("ERROR apb access to %03x answered with pslverr", address);
      failures++;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    int          polls = 0;
    do begin
      apb_access(1'b0, 12'h008, 32'd0, status);
      polls++;
      if (polls > 200) begin
        $display("ERROR configuration copy never completed");
        failures++;
        break;
      end
    end while (status[0] || !status[1]);
  endtask

  task automatic configure(input int p);
    logic [92:0] config_bits;
    config_bits = field_config(p);
    apb_write(12'h020, 32'(config_bits[9:0]));
    apb_write(12'h010, 32'(config_bits[25:10]));
    apb_write(12'h014, 32'(config_bits[41:26]));
    apb_write(12'h018, 32'(config_bits[57:42]));
    apb_write(12'h01C, 32'(config_bits[73:58]));
    apb_write(12'h024, 32'(config_bits[81:74]));
    apb_write(12'h028, 32'(config_bits[92:82]));
    apb_write(12'h004, 32'd1);
    wait_configured();
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  // Inputs change at the falling edge; ready is a register, so its value at
  // the falling edge decides the transfer at the next rising edge.
  task automatic send_ipt(input int first, input int last);
    for (int p = first; p <= last; p++) begin
      int beats = field_ipt_beats(p);
      for (int n = 0; n < beats; n++) begin
        ipt_valid    = 1'b1;
        ipt_data     = ipt_taps[p * TAPS + (n < TAPS ? n : TAPS - 1)];
        ipt_last     = n == beats - 1;
        ipt_fp_index = field_ipt_fp(p);
        while (!ipt_ready) @(negedge core_clk);
        @(posedge core_clk);
        if (n == 0) ipt_first_cycle[p] = cycle;
        if (n == beats - 1) ipt_last_cycle[p] = cycle;
        @(negedge core_clk);
      end
      ipt_valid = 1'b0;
      ipt_last  = 1'b0;
    end
  endtask

  task automatic send_sts(input int first, input int last);
    for (int p = first; p <= last; p++) begin
      int beats = field_sts_beats(p);
      for (int n = 0; n < beats; n++) begin
        sts_valid    = 1'b1;
        sts_data     = sts_taps[p * TAPS + (n < TAPS ? n : TAPS - 1)];
        sts_last     = n == beats - 1;
        sts_fp_index = field_sts_fp(p);
        while (!sts_ready) @(negedge core_clk);
        @(posedge core_clk);
        if (n == beats - 1) sts_last_cycle[p] = cycle;
        @(negedge core_clk);
      end
      sts_valid = 1'b0;
      sts_last  = 1'b0;
    end
  endtask

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  always @(negedge core_clk) begin
    if (core_rst_n && vrd_valid && vrd_ready) begin
      int p;
      p = verdicts_seen;
      verdict_cycle[p] = cycle;
      if (p >= pairs) begin
        $display("ERROR verdict %016x with no pair left", vrd_data);
        failures++;
      end else if (vrd_data !== expected[p]) begin
        $display("ERROR pair %0d verdict %016x expected %016x", p, vrd_data, expected[p]);
        failures++;
      end
      verdicts_seen++;
    end
  end

`ifndef GATE_LEVEL
  // ==========================================================================
  // Step timing of the engine
  // ==========================================================================
  longint start_cycle;
  longint handoff_cycle;
  longint sweep_done_cycle;
  longint fine_done_cycle;
  longint shift_start_cycle;
  longint go_cycle;
  longint pass1_end_cycle;
  longint pass2_start_cycle;
  int     steps_printed = 0;

  always @(posedge core_clk) begin
    if (dut.u_seq.pair_start)                                             start_cycle       <= cycle;
    if (dut.u_seq.front_state_q == 2'd2 && dut.u_seq.front_count_q == 0)  pass1_end_cycle   <= cycle;
    if (dut.u_seq.ipt_request && dut.u_seq.ipt_request_pass2 && dut.u_seq.ipt_count_q == 0)
                                                                          pass2_start_cycle <= cycle;
    if (dut.u_seq.pair_release)                                           handoff_cycle     <= cycle;
    if (dut.sweep_done)                                                   sweep_done_cycle  <= cycle;
    if (dut.u_seq.sample_valid && dut.u_seq.sample_index == 0)            shift_start_cycle <= cycle;
    if (dut.go) begin
      go_cycle <= cycle;
      if (steps_printed < 1) begin
        steps_printed <= steps_printed + 1;
        $display("STEPS lanes=%0d pass1=%0d gap+pass2=%0d sweep=%0d fine=%0d shift=%0d go=%0d (from pair_start)",
                 LANES, pass1_end_cycle - start_cycle, handoff_cycle - pass1_end_cycle,
                 sweep_done_cycle - handoff_cycle, shift_start_cycle - sweep_done_cycle,
                 cycle - shift_start_cycle, cycle - start_cycle);
      end
    end
  end

`endif

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint latency;
    longint max_latency = 0;
    longint interval;
    int     group_first;
    int     group_last;
    int     wait_cycles;
    logic [31:0] unused;

    failures      = 0;
    verdicts_seen = 0;
    core_rst_n    = 1'b0;
    presetn       = 1'b0;
    ipt_valid     = 1'b0;
    ipt_last      = 1'b0;
    ipt_data      = '0;
    ipt_fp_index  = '0;
    sts_valid     = 1'b0;
    sts_last      = 1'b0;
    sts_data      = '0;
    sts_fp_index  = '0;
    vrd_ready     = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;

    if (!$value$plusargs("suite=%s", suite)) suite = "workload";
    if (!$value$plusargs("serial=%d", serial)) serial = 0;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    vrd_ready = !stall;
    $readmemh({"tests/cases/", suite, "/count.hex"},    count_mem);
    $readmemh({"tests/cases/", suite, "/ipt_taps.hex"}, ipt_taps);
    $readmemh({"tests/cases/", suite, "/sts_taps.hex"}, sts_taps);
    $readmemh({"tests/cases/", suite, "/meta.hex"},     meta);
    $readmemh({"tests/cases/", suite, "/verdict.hex"},  expected);
    pairs = int'(count_mem[0]);
    if (pairs > MAX_PAIRS) $fatal(1, "suite %s has too many pairs", suite);

    repeat (8) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_configured();

    // groups of pairs with one configuration, streamed back to back
    group_first = 0;
    while (group_first < pairs) begin
      group_last = group_first;
      if (!serial) begin
        while (group_last + 1 < pairs && field_config(group_last + 1) == field_config(group_first)) begin
          group_last++;
        end
      end

      if (group_first == 0 || field_config(group_first) != field_config(group_first - 1)) begin
        configure(group_first);
      end
      @(negedge core_clk);

      fork
        send_ipt(group_first, group_last);
        send_sts(group_first, group_last);
      join

      wait_cycles = 0;
      while (verdicts_seen <= group_last && wait_cycles < TIMEOUT) begin
        @(negedge core_clk);
        wait_cycles++;
      end
      if (verdicts_seen <= group_last) begin
        $display("ERROR no verdict for pair %0d", verdicts_seen);
        failures++;
        break;
      end

      for (int p = group_first; p <= group_last; p++) begin
        latency = verdict_cycle[p] - (ipt_last_cycle[p] > sts_last_cycle[p] ? ipt_last_cycle[p] : sts_last_cycle[p]);
        if (latency > max_latency) max_latency = latency;
      end
      if (group_last - group_first >= 4) begin
        interval = (ipt_first_cycle[group_last] - ipt_first_cycle[group_first + 1]) / (group_last - group_first - 1);
        $display("FIGURE pair_interval_cycles %0d (pairs %0d to %0d back to back)", interval, group_first, group_last);
        if (!stall && interval > 512) begin
          $display("ERROR pair interval %0d over 512", interval);
          failures++;
        end
      end
      group_first = group_last + 1;
    end

    repeat (20) @(negedge core_clk);
    if (verdicts_seen != pairs) begin
      $display("ERROR %0d verdicts for %0d pairs", verdicts_seen, pairs);
      failures++;
    end
    if (stall) begin
      $display("FIGURE engine_interval_cycles %0d (smallest go-to-go interval)", go_interval_min);
    end else begin
      $display("FIGURE check_latency_cycles %0d", max_latency);
    end
    if (!stall && max_latency > 400) begin
      $display("ERROR check latency %0d over 400", max_latency);
      failures++;
    end
    apb_access(1'b0, 12'h000, 32'd0, unused);
`ifndef GATE_LEVEL
    foreach (register_mismatches[k]) begin
      if (register_mismatches[k] != 0) begin
        failures++;
      end
    end
`endif
    $display("suite=%s lanes=%0d serial=%0d pairs=%0d failures=%0d", suite, LANES, serial, pairs, failures);
    if (failures == 0) $display("ENGINE SMOKE PASS");
    else               $display("ENGINE SMOKE FAIL");
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("ERROR watchdog");
    $display("ENGINE SMOKE FAIL");
    $finish;
  end

endmodule
