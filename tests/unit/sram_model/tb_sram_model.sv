// ----------------------------------------------------------------------------
// tb_sram_model.sv  SRAM macro model against the kit's model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_sram_model;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real PERIOD     = 7.14;
  localparam int  CYCLES     = 20000;
  localparam int  MAX_REPORT = 10;
  localparam bit  FUNCTIONAL = 1'b0;
  localparam bit  BIST       = 1'b1;

  // --------------------------------------------------------------------------
  // Ports of both models
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [31:0] din;
  logic [31:0] bm;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic [31:0] model_dout;
  logic [31:0] kit_dout;

  string       test;
  int          seed;
  int          failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  if (1) begin : u_ipt_ram0
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (model_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end

  kit_RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (kit_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic idle();
    men      = 1'b0;
    wen      = 1'b0;
    ren      = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // BIST_EN flips with an idle edge on each side
  task automatic switch_bist(input logic enable);
    @(negedge clk);
    idle();
    @(negedge clk);
    bist_en = enable;
  endtask

  // Mostly a few hot words, so that reads find written data
  function automatic logic [7:0] random_address();
    return ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 7)) : 8'($urandom);
  endfunction

  function automatic logic [31:0] random_mask();
    case ($urandom_range(0, 3))
      0, 1:    return '1;
      2:       return $urandom;
      default: return '0;
    endcase
  endfunction

  // Random bits made unknown
  function automatic logic [31:0] spoil(input logic [31:0] word);
    logic [31:0] unknown;
    unknown = $urandom;
    for (int i = 0; i < 32; i++)
      if (unknown[i])
        word[i] = 1'bx;
    return word;
  endfunction

  task automatic random_ports();
    men       = $urandom_range(0, 3) != 0;
    wen       = $urandom_range(0, 2) == 0;
    ren       = $urandom_range(0, 1);
    addr      = random_address();
    din       = $urandom;
    bm        = random_mask();
    bist_men  = $urandom_range(0, 3) != 0;
    bist_wen  = $urandom_range(0, 2) == 0;
    bist_ren  = $urandom_range(0, 1);
    bist_addr = random_address();
    bist_din  = $urandom;
    bist_bm   = random_mask();
    // Rarely, unknown bits on data, mask, address or a control
    case ($urandom_range(0, 199))
      0:       din       = spoil(din);
      1:       bm        = spoil(bm);
      2:       addr      = 8'(spoil({24'd0, addr}));
      3:       ren       = 1'bx;
      4:       bist_din  = spoil(bist_din);
      5:       bist_addr = 8'(spoil({24'd0, bist_addr}));
      6:       bist_wen  = 1'bx;
      default: ;
    endcase
  endtask

  // One access on one port, read data sampled after the edge
  task automatic access(input bit port, input logic write, input logic read, input logic [7:0] address,
                        input logic [31:0] data);
    @(negedge clk);
    idle();
    if (port == BIST) begin
      {bist_men, bist_wen, bist_ren} = {1'b1, write, read};
      {bist_addr, bist_din, bist_bm} = {address, data, 32'hFFFF_FFFF};
    end else begin
      {men, wen, ren} = {1'b1, write, read};
      {addr, din, bm} = {address, data, 32'hFFFF_FFFF};
    end
    @(posedge clk);
    #0.5;
  endtask

  task automatic write(input bit port, input logic [7:0] address, input logic [31:0] data);
    access(port, 1'b1, 1'b0, address, data);
  endtask

  // Expected read data of the faulty model and of the kit's clean one
  task automatic expect_read(input string label, input bit port, input logic [7:0] address,
                             input logic [31:0] faulty, input logic [31:0] clean);
    access(port, 1'b0, 1'b1, address, 32'd0);
    if (model_dout !== faulty || kit_dout !== clean) begin
      $display("SRAM MODEL FAIL %s: word %0d model %h (expected %h) kit %h (expected %h)",
               label, address, model_dout, faulty, kit_dout, clean);
      failures++;
    end
  endtask

  task automatic expect_write_through(input string label, input bit port, input logic [7:0] address,
                                      input logic [31:0] data, input logic [31:0] faulty);
    access(port, 1'b1, 1'b1, address, data);
    if (model_dout !== faulty || kit_dout !== data) begin
      $display("SRAM MODEL FAIL %s: word %0d model %h (expected %h) kit %h (expected %h)",
               label, address, model_dout, faulty, kit_dout, data);
      failures++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Random comparison
  // --------------------------------------------------------------------------

  task automatic compare_run();
    int  compares;
    int  toggles;
    int  write_through [2];
    bit  started;
    compares         = 0;
    toggles          = 0;
    write_through[0] = 0;
    write_through[1] = 0;
    started          = 1'b0;
    idle();
    bist_en = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (!$isunknown(model_dout) && !$isunknown(kit_dout))
        started = 1'b1;
      if (started) begin
        compares++;
        if (model_dout !== kit_dout) begin
          if (failures < MAX_REPORT)
            $display("SRAM MODEL FAIL cycle %0d: model %h kit %h", cycle, model_dout, kit_dout);
          failures++;
        end
      end
      if ($urandom_range(0, 99) == 0) begin
        switch_bist(~bist_en);
        toggles++;
      end else begin
        random_ports();
        if (bist_en ? (bist_men && bist_wen && bist_ren) : (men && wen && ren))
          write_through[bist_en]++;
      end
    end
    if (failures == 0 && (toggles < 10 || write_through[0] < 100 || write_through[1] < 100)) begin
      $display("SRAM MODEL FAIL thin run: %0d toggles, %0d and %0d write-throughs", toggles,
               write_through[0], write_through[1]);
      failures++;
    end
    if (failures == 0)
      $display("SRAM MODEL PASS %0d cycles, %0d compares, %0d BIST_EN changes, %0d and %0d write-throughs",
               CYCLES, compares, toggles, write_through[0], write_through[1]);
    else
      $display("SRAM MODEL FAIL %0d mismatches", failures);
  endtask

  // --------------------------------------------------------------------------
  // BIST_EN rule, three violations expected
  // --------------------------------------------------------------------------

  task automatic rule_run();
    // Random start: a change at the second edge is not judged
    bist_en = 1'b1;
    men     = 1'b1;
    @(posedge clk);
    #0.5;
    bist_en = 1'b0;
    repeat (3) @(negedge clk);
    idle();

    switch_bist(1'b1);
    switch_bist(1'b0);

    // Functional port active at the change
    @(negedge clk);
    bist_en = 1'b1;
    men     = 1'b1;
    $display("RULE expected at %0.3f ns", $realtime + PERIOD / 2);
    switch_bist(1'b0);

    // BIST port active at the edge before
    @(negedge clk);
    bist_men = 1'b1;
    @(negedge clk);
    bist_men = 1'b0;
    bist_en  = 1'b1;
    $display("RULE expected at %0.3f ns", $realtime + PERIOD / 2);
    switch_bist(1'b0);

    // Unknown enable is not judged
    @(negedge clk);
    men     = 1'b1;
    bist_en = 1'bx;
    @(negedge clk);
    bist_en = 1'b1;
    @(negedge clk);
    switch_bist(1'b0);

    // Unknown memory enable at the change
    switch_bist(1'b1);
    @(negedge clk);
    men     = 1'bx;
    bist_en = 1'b0;
    $display("RULE expected at %0.3f ns", $realtime + PERIOD / 2);
    @(negedge clk);
    idle();
    repeat (3) @(negedge clk);
    $display("SRAM MODEL RULE RUN DONE");
  endtask

  // --------------------------------------------------------------------------
  // Fault classes
  // --------------------------------------------------------------------------

  task automatic fault_run();
    idle();
    bist_en = 1'b0;
    repeat (3) @(negedge clk);

    write(FUNCTIONAL, 10, 32'hFFFF_FFFF);
    expect_read("sa0", FUNCTIONAL, 10, 32'hFFFF_FFF7, 32'hFFFF_FFFF);
    write(FUNCTIONAL, 11, 32'h0000_0000);
    expect_read("sa1", FUNCTIONAL, 11, 32'h0000_0010, 32'h0000_0000);
    expect_write_through("sa0 write-through", FUNCTIONAL, 10, 32'h0000_000F, 32'h0000_0007);

    write(FUNCTIONAL, 12, 32'h0000_0000);
    write(FUNCTIONAL, 12, 32'hFFFF_FFFF);
    expect_read("tfu", FUNCTIONAL, 12, 32'hFFFF_FFDF, 32'hFFFF_FFFF);
    write(FUNCTIONAL, 13, 32'hFFFF_FFFF);
    write(FUNCTIONAL, 13, 32'h0000_0000);
    expect_read("tfd", FUNCTIONAL, 13, 32'h0000_0040, 32'h0000_0000);

    switch_bist(1'b1);
    write(BIST, 15, 32'hA5A5_A5A5);
    write(BIST, 14, 32'h1234_5678);
    expect_read("af target", BIST, 15, 32'h1234_5678, 32'hA5A5_A5A5);
    expect_read("af source", BIST, 14, 32'h1234_5678, 32'h1234_5678);

    write(BIST, 21, 32'h0000_0000);
    write(BIST, 20, 32'h0000_0000);
    write(BIST, 20, 32'h0000_0001);
    expect_read("cfin rise", BIST, 21, 32'h0000_0002, 32'h0000_0000);
    write(BIST, 20, 32'h0000_0000);
    expect_read("cfin fall", BIST, 21, 32'h0000_0000, 32'h0000_0000);
    switch_bist(1'b0);

    write(FUNCTIONAL, 23, 32'h0000_0000);
    write(FUNCTIONAL, 22, 32'h0000_0000);
    write(FUNCTIONAL, 22, 32'h0000_0001);
    expect_read("cfid rise", FUNCTIONAL, 23, 32'h0000_0002, 32'h0000_0000);
    write(FUNCTIONAL, 23, 32'h0000_0000);
    write(FUNCTIONAL, 22, 32'h0000_0000);
    expect_read("cfid fall", FUNCTIONAL, 23, 32'h0000_0000, 32'h0000_0000);

    write(FUNCTIONAL, 24, 32'h0000_0001);
    write(FUNCTIONAL, 25, 32'hFFFF_FFFF);
    expect_read("cfst write", FUNCTIONAL, 25, 32'hFFFF_FFFD, 32'hFFFF_FFFF);
    write(FUNCTIONAL, 24, 32'h0000_0000);
    write(FUNCTIONAL, 25, 32'hFFFF_FFFF);
    expect_read("cfst released", FUNCTIONAL, 25, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    write(FUNCTIONAL, 24, 32'h0000_0001);
    expect_read("cfst read", FUNCTIONAL, 25, 32'hFFFF_FFFD, 32'hFFFF_FFFF);

    write(FUNCTIONAL, 40, 32'h0BAD_F00D);
    expect_read("fault-free word", FUNCTIONAL, 40, 32'h0BAD_F00D, 32'h0BAD_F00D);
    if (failures == 0)
      $display("SRAM MODEL PASS fault classes");
    else
      $display("SRAM MODEL FAIL %0d fault checks", failures);
  endtask

  // Coupling within a word, confined to the first BIST_EN window
  task automatic first_run();
    idle();
    bist_en = 1'b0;
    repeat (3) @(negedge clk);

    write(FUNCTIONAL, 30, 32'h0000_0000);
    write(FUNCTIONAL, 30, 32'h0000_0001);
    expect_read("cfin in word", FUNCTIONAL, 30, 32'h0000_0003, 32'h0000_0001);
    switch_bist(1'b1);
    write(BIST, 30, 32'h0000_0000);
    expect_read("cfin in word, BIST", BIST, 30, 32'h0000_0002, 32'h0000_0000);
    switch_bist(1'b0);

    write(FUNCTIONAL, 30, 32'h0000_0001);
    expect_read("after first test", FUNCTIONAL, 30, 32'h0000_0001, 32'h0000_0001);
    switch_bist(1'b1);
    write(BIST, 30, 32'h0000_0000);
    expect_read("second test", BIST, 30, 32'h0000_0000, 32'h0000_0000);
    switch_bist(1'b0);
    if (failures == 0)
      $display("SRAM MODEL PASS first test faults");
    else
      $display("SRAM MODEL FAIL %0d fault checks", failures);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "compare";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (test == "compare")
      compare_run();
    else if (test == "rule")
      rule_run();
    else if (test == "faults")
      fault_run();
    else if (test == "first")
      first_run();
    else
      $display("SRAM MODEL FAIL unknown test %s", test);
    $finish;
  end

  initial begin
    #(PERIOD * (CYCLES + 1000));
    $display("SRAM MODEL FAIL watchdog");
    $finish;
  end

endmodule
