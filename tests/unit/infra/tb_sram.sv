// ----------------------------------------------------------------------------
// tb_sram.sv  SRAM wrapper and clock gate unit test
// ----------------------------------------------------------------------------
`timescale 1ns/10ps
module tb_sram;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] read_data;
  logic [31:0] expected [0:255];
  logic [31:0] pipe_data [0:2];
  logic        pipe_valid [0:2];
  integer      errors = 0;
  integer      checks = 0;
  integer      cycle;

  always #3.57 clk = ~clk;

  fpc_sram u_dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data),
    .bist_enable     (1'b0),
    .bist_valid      (1'b0),
    .bist_write      (1'b0),
    .bist_clear      (1'b0),
    .bist_address    (8'd0),
    .bist_background (3'd0),
    .bist_invert     (1'b0),
    .bist_element    (3'd0),
    .bist_data       (32'd0),
    .fail            (),
    .fail_record     ()
  );

  // Expected read data
  logic [31:0] held;
  logic        held_valid = 1'b0;

  initial begin
    integer seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    pipe_valid[0] = 0; pipe_valid[1] = 0; pipe_valid[2] = 0;
    // fill
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      enable     = 1'b1;
      write      = 1'b1;
      address    = a[7:0];
      write_data = $urandom;
      expected[a] = write_data;
    end
    @(negedge clk);
    enable = 1'b0;
    write  = 1'b0;
    // random reads and writes, checking latency 2 and hold
    for (cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);

      // Request of cycle t lands in cycle t+2
      pipe_valid[2] = pipe_valid[1];
      pipe_data[2]  = pipe_data[1];
      pipe_valid[1] = pipe_valid[0];
      pipe_data[1]  = pipe_data[0];
      if (pipe_valid[2]) begin
        held       = pipe_data[2];
        held_valid = 1'b1;
      end
      if (held_valid) begin
        checks++;
        if (read_data !== held) begin
          errors++;
          if (errors < 10)
            $display("ERROR cycle %0d read_data %h expected %h", cycle, read_data, held);
        end
      end

      // New request
      enable        = ($urandom % 3) != 0;
      write         = ($urandom % 4) == 0;
      address       = $urandom;
      write_data    = $urandom;
      pipe_valid[0] = enable && !write;
      pipe_data[0]  = expected[address];
      if (enable && write)
        expected[address] = write_data;
    end
    $display("tb_sram: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_sram");
    else $display("FAIL tb_sram");
    $finish;
  end

endmodule
