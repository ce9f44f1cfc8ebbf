// ----------------------------------------------------------------------------
// fpc_scan_tb.sv  Scan shift flush through all chains
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fpc_scan_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int  WINDOW = 4;

  // ==========================================================================
  // Device in mode shift
  // ==========================================================================
  logic              test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  fpc u_dut (
    .core_clk     (test_clock),
    .core_rst_n   (1'b1),
    .ipt_valid    (1'b0),
    .ipt_ready    (),
    .ipt_data     (32'd0),
    .ipt_last     (1'b0),
    .ipt_fp_index (10'd0),
    .sts_valid    (1'b0),
    .sts_ready    (),
    .sts_data     (32'd0),
    .sts_last     (1'b0),
    .sts_fp_index (10'd0),
    .vrd_valid    (),
    .vrd_ready    (1'b0),
    .vrd_data     (),
    .pclk         (test_clock),
    .presetn      (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Chain lengths from the netlist
  // ==========================================================================
  int unsigned length   [CHAINS];
  bit          inverted [CHAINS];
  int unsigned longest;
  int unsigned shortest;

  task automatic read_lengths();
    string key;
    int    value;
    longest  = 0;
    shortest = '1;
    for (int k = 0; k < CHAINS; k++) begin
      key = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("SCAN FAIL no length for chain %0d", k);
        $fatal(1);
      end
      length[k] = value;
      key = $sformatf("inverted%0d=%%d", k);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL no polarity for chain %0d", k);
        $fatal(1);
      end
      inverted[k] = value[0];
      longest  = length[k] > longest ? length[k] : longest;
      shortest = length[k] < shortest ? length[k] : shortest;
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // One xorshift generator a chain, seeded apart, so that no chain can pass
  // on another chain's data.
  logic [31:0] state [CHAINS];
  bit          sent  [CHAINS][$];
  bit          seen  [CHAINS][$];

  function automatic bit next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][0];
  endfunction

  // Samples before the rising edge c hold what entered the chain c - delay
  // edges earlier.
  function automatic int unsigned mismatches(int k, int unsigned delay);
    int unsigned count = 0;
    for (int unsigned c = delay; c < seen[k].size(); c++)
      count += int'(seen[k][c] != (sent[k][c - delay] ^ inverted[k]));
    return count;
  endfunction

  // ==========================================================================
  // Shift and check
  // ==========================================================================
  int unsigned cycles;
  int unsigned errors;
  int unsigned count;
  int          found;

  initial begin
    read_lengths();
    cycles = 2 * longest + 16;
    for (int k = 0; k < CHAINS; k++)
      state[k] = 32'h9e37_79b9 * (k + 1);

    for (int unsigned c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = next_bit(k);
        sent[k].push_back(scan_in[k]);
      end
      #(PERIOD / 2 - 1.0);
      for (int k = 0; k < CHAINS; k++)
        seen[k].push_back(scan_out[k]);
      #1.0 test_clock = 1'b1;
      #(PERIOD / 2) test_clock = 1'b0;
    end

    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      count = mismatches(k, length[k]);
      if (count != 0) begin
        found = -1;
        for (int d = int'(length[k]) - WINDOW; d <= int'(length[k]) + WINDOW; d++)
          if (d > 0 && found < 0 && mismatches(k, d) == 0)
            found = d;
        if (found >= 0)
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, output follows after %0d",
                   k, count, cycles - length[k], length[k], found);
        else
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d cycles",
                   k, count, cycles - length[k], length[k]);
        errors++;
      end else begin
        $display("chain %0d: %0d bits after %0d cycles", k, cycles - length[k], length[k]);
      end
    end

    $display("FIGURE scan_chain_length_min %0d", shortest);
    $display("FIGURE scan_chain_length_max %0d", longest);
    if (errors != 0) begin
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
