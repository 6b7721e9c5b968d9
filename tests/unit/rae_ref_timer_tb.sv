// Reference prescaler period and reset
`timescale 1ns / 1ps

module rae_ref_timer_tb;

  logic ref_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  logic tick_toggle;

  always #5 ref_clk = ~ref_clk;

  rae_ref_timer dut (
    .ref_clk     (ref_clk),
    .ref_rst_n   (ref_rst_n),
    .tick_toggle (tick_toggle)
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
    int cycles;
    int period_errors;
    logic level;

    repeat (3) @(negedge ref_clk);
    check(tick_toggle == 1'b0, "reset holds the level low");
    ref_rst_n = 1'b1;

    // First toggle 100 cycles after release, then every 100 cycles
    cycles = 0;
    while (tick_toggle == 1'b0 && cycles < 1000) begin
      @(negedge ref_clk);
      cycles++;
    end
    check(cycles == 100, $sformatf("first toggle after 100 cycles (%0d)", cycles));
    period_errors = 0;
    for (int n = 0; n < 20; n++) begin
      level = tick_toggle;
      cycles = 0;
      while (tick_toggle == level && cycles < 1000) begin
        @(negedge ref_clk);
        cycles++;
      end
      if (cycles != 100) begin
        period_errors++;
      end
    end
    check(period_errors == 0, "a toggle every 100 cycles");

    // A reset stops the ticks and returns the level to zero
    while (tick_toggle == 1'b0) begin
      @(negedge ref_clk);
    end
    ref_rst_n = 1'b0;
    @(negedge ref_clk);
    cycles = 0;
    repeat (300) begin
      @(negedge ref_clk);
      if (tick_toggle) begin
        cycles++;
      end
    end
    check(cycles == 0, "no tick during reset");

    $display("rae_ref_timer: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
