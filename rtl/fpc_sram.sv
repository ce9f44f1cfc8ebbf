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

  fpc_mbist_pattern u_expected (
    .background (check_background_q),
    .invert     (check_invert_q),
    .word       (expected)
  );

  // Mismatch summary
  // Each byte of the comparison is searched beside its read register bits,
  // and only whether it failed and its lowest failing bit are registered.
  // The next cycle picks the lowest failing byte. The path from the read
  // register to the records spans the macro edge, and as one 32-bit search
  // it missed setup at the slow corner even from a registered comparison.
  logic [31:0] mismatch;
  logic [3:0]  byte_fail;
  logic [11:0] byte_bit;
  logic        summary_valid_q;
  logic [3:0]  byte_fail_q;
  logic [11:0] byte_bit_q;
  logic [7:0]  summary_address_q;
  logic [2:0]  summary_background_q;
  logic [2:0]  summary_element_q;
  logic        summary_clk;

  assign mismatch = read_data_q ^ expected;

  for (genvar b = 0; b < 4; b++) begin : gen_byte
    logic [7:0] bits;

    assign bits               = mismatch[8*b +: 8];
    assign byte_fail[b]       = |bits;
    assign byte_bit[3*b +: 3] = bits[0] ? 3'd0 : bits[1] ? 3'd1 : bits[2] ? 3'd2 : bits[3] ? 3'd3 :
                                bits[4] ? 3'd4 : bits[5] ? 3'd5 : bits[6] ? 3'd6 : 3'd7;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_valid_q <= 1'b0;
    end else begin
      summary_valid_q <= check_q & ~bist_clear;
    end
  end

  fpc_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (check_q),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    byte_fail_q          <= byte_fail;
    byte_bit_q           <= byte_bit;
    summary_address_q    <= check_address_q;
    summary_background_q <= check_background_q;
    summary_element_q    <= check_element_q;
  end

  // Lowest failing bit
  logic       word_fail;
  logic [4:0] first_bit;

  assign word_fail = summary_valid_q && byte_fail_q != 4'd0;

  assign first_bit = byte_fail_q[0] ? {2'd0, byte_bit_q[2:0]} :
                     byte_fail_q[1] ? {2'd1, byte_bit_q[5:3]} :
                     byte_fail_q[2] ? {2'd2, byte_bit_q[8:6]} : {2'd3, byte_bit_q[11:9]};

  // First-fail record
  logic        fail_q;
  logic        record_load;
  logic        record_clk;
  logic [18:0] record_q;

  assign record_load = (word_fail && !fail_q) || bist_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (word_fail) begin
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
      record_q <= {summary_element_q, summary_background_q, first_bit, summary_address_q};
    end
  end

  assign fail        = fail_q;
  assign fail_record = record_q;

endmodule
