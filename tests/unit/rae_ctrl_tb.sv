// Control unit registers and counters against a model
`timescale 1ns / 1ps

module rae_ctrl_tb;

  import rae_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_opcode = '0;
  logic [15:0] cmd_target = '0;
  logic [31:0] cmd_value = '0;
  logic [3:0]  read_index = '0;
  logic [31:0] read_value;
  logic [1:0]  increment [COUNTERS];
  logic [1:0]  granule_code;
  logic [2:0]  flush_limit;

  always #0.5 clk = ~clk;

  rae_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cmd_valid          (cmd_valid),
    .cmd_opcode         (cmd_opcode),
    .cmd_target         (cmd_target),
    .cmd_value          (cmd_value),
    .read_index         (read_index),
    .read_value         (read_value),
    .inc_pdus           (increment[CNT_PDUS]),
    .inc_records        (increment[CNT_RECORDS]),
    .inc_splits         (increment[CNT_SPLITS]),
    .inc_flushes        (increment[CNT_FLUSHES]),
    .inc_framing_errors (increment[CNT_FRAMING_ERRORS]),
    .inc_config_packets (increment[CNT_CONFIG_PACKETS]),
    .inc_config_errors  (increment[CNT_CONFIG_ERRORS]),
    .inc_dropped_beats  (increment[CNT_DROPPED_BEATS]),
    .granule_code       (granule_code),
    .flush_limit        (flush_limit)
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

  logic [31:0] model [COUNTERS];

  task automatic clear_inputs();
    cmd_valid = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      increment[i] = 2'd0;
    end
  endtask

  task automatic command(input logic [7:0] opcode, input logic [15:0] target, input logic [31:0] value);
    @(negedge clk);
    clear_inputs();
    cmd_valid = 1'b1;
    cmd_opcode = opcode;
    cmd_target = target;
    cmd_value = value;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // Reads every index through the combinational port and compares with the model
  task automatic count_read_errors(inout int errors);
    for (int index = 0; index < 16; index++) begin
      read_index = 4'(index);
      #0.01;
      if (read_value !== ((index < COUNTERS) ? model[index] : 32'h0)) begin
        errors++;
      end
    end
  endtask

  task automatic reset_unit();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < COUNTERS; i++) begin
      model[i] = '0;
    end
  endtask

  initial begin
    int seed;
    int errors;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clear_inputs();

    reset_unit();
    @(negedge clk);
    check(granule_code == GRANULE_1 && flush_limit == FLUSH_AGE_RESET, "reset values");
    errors = 0;
    count_read_errors(errors);
    check(errors == 0, "counters read zero after reset");

    // Global writes take effect from the next cycle
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_opcode = OP_GLOBAL_WRITE;
    cmd_target = 16'(REG_GRANULE);
    cmd_value = 32'h0000_0001;
    #0.1;
    check(granule_code == GRANULE_1, "a granule write is not seen in its own cycle");
    @(negedge clk);
    cmd_valid = 1'b0;
    check(granule_code == GRANULE_16, "a granule write is seen in the next cycle");
    command(OP_GLOBAL_WRITE, 16'(REG_GRANULE), 32'hFFFF_FFF2);
    check(granule_code == GRANULE_32, "granule 2 gives 32");
    command(OP_GLOBAL_WRITE, 16'(REG_GRANULE), 32'h0000_0000);
    command(OP_GLOBAL_WRITE, 16'(REG_GRANULE), 32'h0000_0003);
    check(granule_code == GRANULE_32, "granule 3 gives 32");
    command(OP_GLOBAL_WRITE, 16'(REG_FLUSH_AGE), 32'h0000_0007);
    check(flush_limit == 3'd7 && granule_code == GRANULE_32, "flush age write");
    command(OP_GLOBAL_WRITE, 16'h0100, 32'h0000_0000);
    command(OP_STREAM_WRITE, 16'(REG_FLUSH_AGE), 32'h0000_0000);
    command(OP_COUNTER_READ, 16'(REG_GRANULE), 32'h0000_0000);
    @(negedge clk);
    cmd_opcode = OP_GLOBAL_WRITE;
    cmd_target = 16'(REG_FLUSH_AGE);
    cmd_value = 32'h0000_0000;
    @(negedge clk);
    check(flush_limit == 3'd7 && granule_code == GRANULE_32, "other opcodes, targets and idle cycles change nothing");

    // Random increments of up to two per counter and cycle
    errors = 0;
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      if (n % 7 == 0) begin
        count_read_errors(errors);
      end
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] = ($urandom_range(99) < 30) ? 2'($urandom_range(2)) : 2'd0;
      end
      @(posedge clk);
      for (int i = 0; i < COUNTERS; i++) begin
        model[i] = model[i] + 32'(increment[i]);
      end
    end
    @(negedge clk);
    clear_inputs();
    @(negedge clk);
    count_read_errors(errors);
    check(errors == 0, "counters follow their increments");

    // A read in the cycle of an increment returns the count before it
    @(negedge clk);
    increment[CNT_FLUSHES] = 2'd2;
    read_index = 4'(CNT_FLUSHES);
    #0.1;
    check(read_value == model[CNT_FLUSHES], "a read does not see its own cycle's increment");
    @(posedge clk);
    model[CNT_FLUSHES] += 2;
    @(negedge clk);
    clear_inputs();

    // Wrap at 32 bits, from a count loaded near the top
    @(negedge clk);
    dut.g_counter[CNT_SPLITS].value_q = 32'hFFFF_FFFE;
    model[CNT_SPLITS] = 32'hFFFF_FFFE;
    increment[CNT_SPLITS] = 2'd2;
    @(posedge clk);
    model[CNT_SPLITS] += 2;
    @(negedge clk);
    clear_inputs();
    errors = 0;
    count_read_errors(errors);
    check(errors == 0 && model[CNT_SPLITS] == 32'h0, "a counter wraps to zero");

    // Reset in mid-traffic clears counters and registers
    @(negedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      increment[i] = 2'd1;
    end
    reset_unit();
    clear_inputs();
    @(negedge clk);
    errors = 0;
    count_read_errors(errors);
    check(errors == 0 && granule_code == GRANULE_1 && flush_limit == FLUSH_AGE_RESET,
          "reset in mid-traffic clears everything");

    $display("rae_ctrl: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("rae_ctrl: watchdog expired");
    $display("rae_ctrl: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
