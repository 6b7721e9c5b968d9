// Two-stage synchronizer latency and reset
`timescale 1ns / 1ps

module rae_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic d = 1'b1;
  logic q;

  always #0.5 clk = ~clk;

  rae_sync dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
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
    int latency_errors;
    repeat (3) @(negedge clk);
    check(q == 1'b0, "reset holds the output low");
    rst_n = 1'b1;
    @(negedge clk);
    check(q == 1'b0, "one edge is not enough");
    @(negedge clk);
    check(q == 1'b1, "the level arrives after two edges");

    latency_errors = 0;
    for (int n = 0; n < 200; n++) begin
      logic level;
      level = 1'($urandom());
      @(negedge clk);
      d = level;
      @(negedge clk);
      @(negedge clk);
      if (q != level) begin
        latency_errors++;
      end
    end
    check(latency_errors == 0, "random levels arrive after two edges");

    d = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(q == 1'b0 && dut.stage1_q == 1'b0, "reset clears both stages");

    $display("rae_sync: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
