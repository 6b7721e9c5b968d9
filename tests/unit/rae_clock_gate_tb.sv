// Clock gate wrapper: edges pass only with enable or test enable, with no glitch
`timescale 1ns / 1ps

module rae_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  always #0.5 clk = ~clk;

  rae_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  int passed = 0;
  int failed = 0;
  int gated_edges = 0;
  int glitches = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The gated clock may only be high while the clock is high
  always @(gated_clk or clk) begin
    if (gated_clk && !clk) begin
      glitches++;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "no edge while disabled");

    // Enable set in the low phase passes the next edge
    gated_edges = 0;
    enable = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == 5, "edges pass while enabled");

    // Enable dropped in the high phase does not cut the pulse
    gated_edges = 0;
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    repeat (3) @(negedge clk);
    check(gated_edges == 1, "enable dropped in the high phase keeps that pulse only");

    // Enable raised in the high phase waits for the next edge
    gated_edges = 0;
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    @(negedge clk);
    check(gated_edges == 0, "enable raised in the high phase does not start a pulse");
    @(negedge clk);
    check(gated_edges == 1, "the next edge passes");
    enable = 1'b0;

    // Test enable opens the gate
    gated_edges = 0;
    test_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "test enable passes every edge");
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    check(glitches == 0, "no pulse outside the high phase");

    $display("rae_clock_gate: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
