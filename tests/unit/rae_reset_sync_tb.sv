// Reset synchronizer: assertion and release after two edges, and the test-mode bypass
`timescale 1ns / 1ps

module rae_reset_sync_tb;

  logic clk = 1'b0;
  logic async_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  rae_reset_sync dut (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);

    // Release: edge 1 is the first with the input high, the output rises at edge 2
    #0.3;
    async_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(rst_n == 1'b0, "still in reset after edge 1");
    @(posedge clk);
    #0.1;
    check(rst_n == 1'b1, "released at edge 2");

    // Assertion in mid-cycle is also taken through both stages
    #0.2;
    async_rst_n = 1'b0;
    #0.05;
    check(rst_n == 1'b1, "assertion does not pass straight through");
    @(posedge clk);
    #0.1;
    check(rst_n == 1'b1, "one edge after assertion");
    @(posedge clk);
    #0.1;
    check(rst_n == 1'b0, "asserted at the second edge");

    // Test mode passes the input straight through
    test_mode = 1'b1;
    #0.05;
    check(rst_n == 1'b0, "test mode, input low");
    async_rst_n = 1'b1;
    #0.05;
    check(rst_n == 1'b1, "test mode, input high without a clock edge");
    async_rst_n = 1'b0;
    #0.05;
    check(rst_n == 1'b0, "test mode, input low again");

    $display("rae_reset_sync: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
