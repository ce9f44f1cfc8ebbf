// ----------------------------------------------------------------------------
// fpc_sram.sv  256x32 single-port SRAM with read register
// ----------------------------------------------------------------------------
module fpc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_clear,
  input  logic [7:0]  bist_address,
  input  logic [2:0]  bist_background,
  input  logic        bist_invert,
  input  logic [2:0]  bist_element,
  input  logic [31:0] bist_data,
  output logic        fail,
  output logic [18:0] fail_record
);

  logic        write_enable;
  logic        read_enable;
  logic        bist_read;
  logic [31:0] macro_read_data;
  logic        read_pending_q;
  logic        read_clk;
  logic [31:0] read_data_q;

  assign write_enable = enable & write;
  assign read_enable  = enable & ~write;
  assign bist_read    = bist_valid & ~bist_write;

  // Macro
  // The BIST clock shares the functional clock net, because the Liberty view
  // times A_DOUT from A_CLK alone.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_valid),
    .A_BIST_WEN  (bist_valid & bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read register at the macro pins
  // The pending flag has no reset because bank control and the test stage
  // hold both ports idle during the core reset, so it is defined one edge
  // after the first defined enable.
  always_ff @(posedge clk) begin
    read_pending_q <= read_enable | bist_read;
  end

  fpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

  // --------------------------------------------------------------------------
  // Memory test compare
  // --------------------------------------------------------------------------

  logic       check_issue_q;
  logic       check_q;
  logic [7:0] issue_address_q;
  logic [2:0] issue_background_q;
  logic       issue_invert_q;
  logic [2:0] issue_element_q;
  logic [7:0] check_address_q;
  logic [2:0] check_background_q;
  logic       check_invert_q;
  logic [2:0] check_element_q;
  logic       issue_clk;
  logic       check_clk;

  // Read tags
  // A read's tag is taken on the macro's edge and moves on with its data
  // into the read register one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue_q <= 1'b0;
      check_q       <= 1'b0;
    end else begin
      check_issue_q <= bist_enable & bist_read;
      check_q       <= check_issue_q;
    end
  end

  fpc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (bist_read),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_address_q    <= bist_address;
    issue_background_q <= bist_background;
    issue_invert_q     <= bist_invert;
    issue_element_q    <= bist_element;
  end

  fpc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_issue_q),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_address_q    <= issue_address_q;
    check_background_q <= issue_background_q;
    check_invert_q     <= issue_invert_q;
    check_element_q    <= issue_element_q;
  end

  // Comparator
  logic [31:0] expected;
  logic [31:0] mismatch;
  logic [4:0]  first_bit;

  fpc_mbist_pattern u_expected (
    .background (check_background_q),
    .invert     (check_invert_q),
    .word       (expected)
  );

  assign mismatch = check_q ? read_data_q ^ expected : 32'd0;

  // Lowest failing bit, found by halves
  // A bit-by-bit priority chain is 32 multiplexers deep and missed the
  // clock at the slow corner after routing.
  logic [15:0] half_16;
  logic [7:0]  half_8;
  logic [3:0]  half_4;
  logic [1:0]  half_2;

  assign first_bit[4] = ~|mismatch[15:0];
  assign half_16      = first_bit[4] ? mismatch[31:16] : mismatch[15:0];
  assign first_bit[3] = ~|half_16[7:0];
  assign half_8       = first_bit[3] ? half_16[15:8] : half_16[7:0];
  assign first_bit[2] = ~|half_8[3:0];
  assign half_4       = first_bit[2] ? half_8[7:4] : half_8[3:0];
  assign first_bit[1] = ~|half_4[1:0];
  assign half_2       = first_bit[1] ? half_4[3:2] : half_4[1:0];
  assign first_bit[0] = ~half_2[0];

  // First-fail record
  logic        fail_q;
  logic        record_load;
  logic        record_clk;
  logic [18:0] record_q;

  assign record_load = (mismatch != 32'd0 && !fail_q) || bist_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (mismatch != 32'd0) begin
      fail_q <= 1'b1;
    end
  end

  fpc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= 19'd0;
    end else if (bist_clear) begin
      record_q <= 19'd0;
    end else begin
      record_q <= {check_element_q, check_background_q, first_bit, check_address_q};
    end
  end

  assign fail        = fail_q;
  assign fail_record = record_q;

endmodule
