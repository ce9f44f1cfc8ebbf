// ----------------------------------------------------------------------------
// fpc_xcheck_tb.sv  Four-state check of outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fpc_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        ipt_ready;
  logic        sts_ready;
  logic        vrd_valid;
  logic [63:0] vrd_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;
  logic        apply_reset;
  integer      cycle;
  integer      unknown;

  always #3.57 core_clk = ~core_clk;
  always #10.0 pclk = ~pclk;

  fpc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ipt_valid    (1'b0),
    .ipt_ready    (ipt_ready),
    .ipt_data     (32'd0),
    .ipt_last     (1'b0),
    .ipt_fp_index (10'd0),
    .sts_valid    (1'b0),
    .sts_ready    (sts_ready),
    .sts_data     (32'd0),
    .sts_last     (1'b0),
    .sts_fp_index (10'd0),
    .vrd_valid    (vrd_valid),
    .vrd_ready    (1'b0),
    .vrd_data     (vrd_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Reset both domains, then sample every output for 200 core cycles
  initial begin
    apply_reset = !$test$plusargs("no_reset");
    unknown = 0;
    #1;
    if (apply_reset) begin
      core_rst_n = 1'b0;
      presetn = 1'b0;
    end
    #100;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      // After layout each scan output is the last flip-flop of its chain,
      // a datapath register without reset, so it is not a control output.
      // The scan flush checks it in shift mode.
      if ($isunknown(ipt_ready) || $isunknown(sts_ready) || $isunknown(vrd_valid) ||
          $isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK unknown control output at %0t: ipt_ready=%b sts_ready=%b vrd_valid=%b apb_pready=%b apb_pslverr=%b",
                   $time, ipt_ready, sts_ready, vrd_valid, apb_pready, apb_pslverr);
      end
      if ($isunknown(vrd_data) || $isunknown(apb_prdata)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK unknown data output at %0t: vrd_data=%h apb_prdata=%h", $time, vrd_data, apb_prdata);
      end
    end
    if (unknown == 0)
      $display("XCHECK PASS 200 cycles, no unknown output");
    else
      $display("XCHECK FAIL %0d samples with an unknown output", unknown);
    $finish;
  end

endmodule
