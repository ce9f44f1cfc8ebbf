// ----------------------------------------------------------------------------
// tb_mbist.sv  Memory test controller, stages and wrappers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_mbist;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real PERIOD      = 7.14;
  localparam int  OPERATIONS  = 15360;
  localparam int  HOLD_CYCLES = 15374;
  localparam int  WAIT_CYCLES = 20000;
  localparam int  MAX_REPORT  = 5;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        start_request = 1'b0;
  logic        status_busy   = 1'b0;
  logic        start_acknowledge;
  logic        start_open;
  logic        hold;
  logic        testing;
  logic        status_send;
  logic [3:0]  fail;
  logic        done;
  logic        pass;
  logic        refused;
  logic        mem_fault;

  logic        test_bist_enable;
  logic        test_op_valid;
  logic        test_op_write;
  logic        test_op_clear;
  logic [7:0]  test_op_address;
  logic [2:0]  test_op_background;
  logic        test_op_invert;
  logic [2:0]  test_op_element;

  logic        ipt_bist_enable;
  logic        ipt_op_valid;
  logic        ipt_op_write;
  logic        ipt_op_clear;
  logic [7:0]  ipt_op_address;
  logic [2:0]  ipt_op_background;
  logic        ipt_op_invert;
  logic [2:0]  ipt_op_element;
  logic [31:0] ipt_op_data;

  logic        sts_bist_enable;
  logic        sts_op_valid;
  logic        sts_op_write;
  logic        sts_op_clear;
  logic [7:0]  sts_op_address;
  logic [2:0]  sts_op_background;
  logic        sts_op_invert;
  logic [2:0]  sts_op_element;
  logic [31:0] sts_op_data;

  logic [75:0] records;

  int          errors     = 0;
  int          operations = 0;
  int          hold_count = 0;
  int          sends      = 0;
  int          tests;

  always #(PERIOD / 2) clk = ~clk;

  // Status copy
  // The crossing is busy for the cycle after each send.
  always @(posedge clk) status_busy <= status_send;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  fpc_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .start_open        (start_open),
    .cfg_valid         (1'b1),
    .block_idle        (1'b1),
    .hold              (hold),
    .testing           (testing),
    .status_send       (status_send),
    .status_busy       (status_busy),
    .fail              (fail),
    .config_loaded     (1'b0),
    .copied_mem_fault  (1'b0),
    .done              (done),
    .pass              (pass),
    .refused           (refused),
    .mem_fault         (mem_fault),
    .bist_enable       (test_bist_enable),
    .op_valid          (test_op_valid),
    .op_write          (test_op_write),
    .op_clear          (test_op_clear),
    .op_address        (test_op_address),
    .op_background     (test_op_background),
    .op_invert         (test_op_invert),
    .op_element        (test_op_element)
  );

  fpc_mbist_stage u_ipt_bist_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .bist_enable_in   (test_bist_enable),
    .op_valid_in      (test_op_valid),
    .op_write_in      (test_op_write),
    .op_clear_in      (test_op_clear),
    .op_address_in    (test_op_address),
    .op_background_in (test_op_background),
    .op_invert_in     (test_op_invert),
    .op_element_in    (test_op_element),
    .bist_enable      (ipt_bist_enable),
    .op_valid         (ipt_op_valid),
    .op_write         (ipt_op_write),
    .op_clear         (ipt_op_clear),
    .op_address       (ipt_op_address),
    .op_background    (ipt_op_background),
    .op_invert        (ipt_op_invert),
    .op_element       (ipt_op_element),
    .op_data          (ipt_op_data)
  );

  fpc_mbist_stage u_sts_bist_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .bist_enable_in   (test_bist_enable),
    .op_valid_in      (test_op_valid),
    .op_write_in      (test_op_write),
    .op_clear_in      (test_op_clear),
    .op_address_in    (test_op_address),
    .op_background_in (test_op_background),
    .op_invert_in     (test_op_invert),
    .op_element_in    (test_op_element),
    .bist_enable      (sts_bist_enable),
    .op_valid         (sts_op_valid),
    .op_write         (sts_op_write),
    .op_clear         (sts_op_clear),
    .op_address       (sts_op_address),
    .op_background    (sts_op_background),
    .op_invert        (sts_op_invert),
    .op_element       (sts_op_element),
    .op_data          (sts_op_data)
  );

  // Macros with the functional port idle
  fpc_sram u_ipt_ram0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .enable          (1'b0),
    .write           (1'b0),
    .address         (8'd0),
    .write_data      (32'd0),
    .read_data       (),
    .bist_enable     (ipt_bist_enable),
    .bist_valid      (ipt_op_valid),
    .bist_write      (ipt_op_write),
    .bist_clear      (ipt_op_clear),
    .bist_address    (ipt_op_address),
    .bist_background (ipt_op_background),
    .bist_invert     (ipt_op_invert),
    .bist_element    (ipt_op_element),
    .bist_data       (ipt_op_data),
    .fail            (fail[0]),
    .fail_record     (records[18:0])
  );

  fpc_sram u_ipt_ram1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .enable          (1'b0),
    .write           (1'b0),
    .address         (8'd0),
    .write_data      (32'd0),
    .read_data       (),
    .bist_enable     (ipt_bist_enable),
    .bist_valid      (ipt_op_valid),
    .bist_write      (ipt_op_write),
    .bist_clear      (ipt_op_clear),
    .bist_address    (ipt_op_address),
    .bist_background (ipt_op_background),
    .bist_invert     (ipt_op_invert),
    .bist_element    (ipt_op_element),
    .bist_data       (ipt_op_data),
    .fail            (fail[1]),
    .fail_record     (records[37:19])
  );

  fpc_sram u_sts_ram0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .enable          (1'b0),
    .write           (1'b0),
    .address         (8'd0),
    .write_data      (32'd0),
    .read_data       (),
    .bist_enable     (sts_bist_enable),
    .bist_valid      (sts_op_valid),
    .bist_write      (sts_op_write),
    .bist_clear      (sts_op_clear),
    .bist_address    (sts_op_address),
    .bist_background (sts_op_background),
    .bist_invert     (sts_op_invert),
    .bist_element    (sts_op_element),
    .bist_data       (sts_op_data),
    .fail            (fail[2]),
    .fail_record     (records[56:38])
  );

  fpc_sram u_sts_ram1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .enable          (1'b0),
    .write           (1'b0),
    .address         (8'd0),
    .write_data      (32'd0),
    .read_data       (),
    .bist_enable     (sts_bist_enable),
    .bist_valid      (sts_op_valid),
    .bist_write      (sts_op_write),
    .bist_clear      (sts_op_clear),
    .bist_address    (sts_op_address),
    .bist_background (sts_op_background),
    .bist_invert     (sts_op_invert),
    .bist_element    (sts_op_element),
    .bist_data       (sts_op_data),
    .fail            (fail[3]),
    .fail_record     (records[75:57])
  );

  // --------------------------------------------------------------------------
  // Operation order of the specified march
  // --------------------------------------------------------------------------

  function automatic logic [31:0] background_word(input int background);
    case (background)
      0:       return 32'h0000_0000;
      1:       return 32'h5555_5555;
      2:       return 32'h3333_3333;
      3:       return 32'h0F0F_0F0F;
      4:       return 32'h00FF_00FF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  // Fields of operation n as {write, address, background, invert, element}
  function automatic logic [15:0] march_operation(input int n);
    int background;
    int offset;
    int element;
    int word;
    int second;
    background = n / 2560;
    offset     = n % 2560;
    if (offset < 256)
      return {1'b1, 8'(offset), 3'(background), 1'b0, 3'd0};
    if (offset >= 2304)
      return {1'b0, 8'(offset - 2304), 3'(background), 1'b0, 3'd5};
    element = 1 + (offset - 256) / 512;
    word    = ((offset - 256) % 512) / 2;
    second  = (offset - 256) % 2;
    if (element >= 3)
      word = 255 - word;
    return {1'(second), 8'(word), 3'(background), 1'(second ^ (element == 2 || element == 4)), 3'(element)};
  endfunction

  function automatic string describe(input logic [15:0] fields, input logic [31:0] data);
    string operation;
    operation = fields[15] ? "write" : "read";
    return $sformatf("element %0d background %0d word %0d %s %h", fields[2:0], fields[6:4], fields[14:7],
                     operation, data);
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= MAX_REPORT)
      $display("MBIST ERROR %0.3f ns %s", $realtime, text);
  endtask

  // Open handshake flag
  // It must equal the state decode it replaces in every cycle out of reset.
  always @(posedge clk)
    if (rst_n && start_open !== (u_mbist.state_q != 3'd0 || start_acknowledge))
      error($sformatf("start_open %b with state %0d and acknowledge %b", start_open, u_mbist.state_q,
                      start_acknowledge));

  // --------------------------------------------------------------------------
  // Operation monitor at both stages
  // --------------------------------------------------------------------------

  logic [15:0] expected_fields;
  logic [15:0] ipt_fields;
  logic [15:0] sts_fields;
  logic [31:0] expected_data;

  assign ipt_fields = {ipt_op_write, ipt_op_address, ipt_op_background, ipt_op_invert, ipt_op_element};
  assign sts_fields = {sts_op_write, sts_op_address, sts_op_background, sts_op_invert, sts_op_element};

  always @(negedge clk) begin
    if (rst_n) begin
      if (ipt_op_valid !== sts_op_valid || (ipt_op_valid && (ipt_fields !== sts_fields || ipt_op_data !== sts_op_data)))
        error("stages differ");
      if (ipt_op_valid === 1'b1) begin
        expected_fields = march_operation(operations);
        expected_data   = background_word(int'(expected_fields[6:4])) ^ {32{expected_fields[3]}};
        if (operations >= OPERATIONS)
          error($sformatf("operation %0d beyond the march", operations));
        else if (ipt_fields !== expected_fields || ipt_op_data !== expected_data)
          error($sformatf("operation %0d is %s, expected %s", operations, describe(ipt_fields, ipt_op_data),
                          describe(expected_fields, expected_data)));
        if (ipt_bist_enable !== 1'b1 || sts_bist_enable !== 1'b1)
          error($sformatf("operation %0d without A_BIST_EN", operations));
        if (testing !== 1'b1)
          error($sformatf("operation %0d while testing is low", operations));
        operations++;
      end
      if (hold === 1'b1)
        hold_count++;
      if (status_send === 1'b1)
        sends++;
    end
  end

  // --------------------------------------------------------------------------
  // One START and its answer
  // --------------------------------------------------------------------------

  task automatic run_test(input int test);
    int cycles;
    operations = 0;
    hold_count = 0;
    sends      = 0;

    cycles = 0;
    while (start_acknowledge !== 1'b0 && cycles < WAIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (start_acknowledge !== 1'b0)
      error("acknowledge stays high with the request low");
    start_request = 1'b1;

    cycles = 0;
    while (start_acknowledge !== 1'b1 && cycles < WAIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (start_acknowledge !== 1'b1) begin
      error("no answer to START");
      return;
    end

    // Answer
    if (operations != OPERATIONS)
      error($sformatf("%0d operations, expected %0d", operations, OPERATIONS));
    if (hold_count != HOLD_CYCLES)
      error($sformatf("hold high for %0d cycles, expected %0d", hold_count, HOLD_CYCLES));
    if (sends != 1)
      error($sformatf("%0d status sends", sends));
    if (done !== 1'b1 || refused !== 1'b0 || testing !== 1'b0)
      error($sformatf("answer with done %b refused %b testing %b", done, refused, testing));
    if (pass !== (fail === 4'd0) || mem_fault !== (fail !== 4'd0))
      error($sformatf("pass %b and mem_fault %b disagree with fail %b", pass, mem_fault, fail));
    $display("MBIST RESULT test=%0d fail=%b record0=%05h record1=%05h record2=%05h record3=%05h pass=%b mem_fault=%b",
             test, fail, records[18:0], records[37:19], records[56:38], records[75:57], pass, mem_fault);

    @(negedge clk);
    start_request = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("tests=%d", tests))
      tests = 1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int test = 0; test < tests; test++)
      run_test(test);

    repeat (8) @(negedge clk);
    $display("MBIST DONE errors=%0d", errors);
    $finish;
  end

endmodule
