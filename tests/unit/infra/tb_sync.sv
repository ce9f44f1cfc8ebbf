// ----------------------------------------------------------------------------
// tb_sync.sv  Synchronizer and reset synchronizer unit test
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_sync;

  logic clk = 1'b0;
  logic rst_n_in;
  logic test_mode = 1'b0;
  logic rst_n_out;
  logic d = 1'b0;
  logic q_low;
  logic q_high;
  integer errors = 0;

  always #5 clk = ~clk;

  fpc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  fpc_sync #(.RESET_VALUE(1'b0)) u_sync_low (
    .clk   (clk),
    .rst_n (rst_n_out),
    .d     (d),
    .q     (q_low)
  );

  fpc_sync #(.RESET_VALUE(1'b1)) u_sync_high (
    .clk   (clk),
    .rst_n (rst_n_out),
    .d     (d),
    .q     (q_high)
  );

  task automatic check_value(input logic actual, input logic wanted, input string what);
    if (actual !== wanted) begin
      errors++;
      $display("ERROR t=%0t: %s is %b, expected %b", $time, what, actual, wanted);
    end
  endtask

  initial begin
    rst_n_in = 1'b0;
    #1;
    check_value(rst_n_out, 1'b0, "reset output during reset");
    check_value(q_low, 1'b0, "low synchronizer in reset");
    check_value(q_high, 1'b1, "high synchronizer in reset");
    d = 1'b1;
    repeat (3) @(posedge clk);
    check_value(q_low, 1'b0, "low synchronizer held in reset");

    // release between edges: out of reset after the second edge
    #2 rst_n_in = 1'b1;
    @(posedge clk);
    #1 check_value(rst_n_out, 1'b0, "reset output one edge after release");
    @(posedge clk);
    #1 check_value(rst_n_out, 1'b1, "reset output two edges after release");

    // two-edge data latency
    d = 1'b0;
    @(posedge clk);
    #1 check_value(q_high, 1'b1, "synchronizer after one edge");
    @(posedge clk);
    #1 check_value(q_high, 1'b0, "synchronizer after two edges");

    // asynchronous assertion between edges
    #1 rst_n_in = 1'b0;
    #0.1 check_value(rst_n_out, 1'b0, "reset output on assertion");
    check_value(q_high, 1'b1, "high synchronizer on assertion");

    // test bypass follows the pin at once
    test_mode = 1'b1;
    #1 check_value(rst_n_out, 1'b0, "bypass during reset");
    rst_n_in = 1'b1;
    #0.1 check_value(rst_n_out, 1'b1, "bypass on release");
    rst_n_in = 1'b0;
    #0.1 check_value(rst_n_out, 1'b0, "bypass on assertion");

    if (errors == 0)
      $display("PASS tb_sync");
    else
      $display("FAIL tb_sync (%0d errors)", errors);
    $finish;
  end

endmodule
