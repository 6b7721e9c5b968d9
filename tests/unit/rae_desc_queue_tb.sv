// Descriptor queue behind a root gate, against a queue of expected descriptors and a credit count
`timescale 1ns / 1ps

module rae_desc_queue_tb;

  logic        clk_free = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n;
  logic        clk;
  logic        gate_enable;
  logic        wr0_valid = 1'b0;
  logic [63:0] wr0_data = '0;
  logic        wr1_valid = 1'b0;
  logic [63:0] wr1_data = '0;
  logic [8:0]  free_count;
  logic        desc_credit = 1'b0;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        busy;
  logic        write_next = 1'b0;

  always #0.5 clk_free = ~clk_free;

  rae_reset_sync u_reset_sync (
    .clk         (clk_free),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .rst_n       (rst_n)
  );

  // Root gate as the top builds it: enable registered on the free clock, open during reset
  always_ff @(posedge clk_free) begin
    gate_enable <= !rst_n || busy || write_next;
  end

  rae_clock_gate u_root_gate (
    .clk         (clk_free),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  rae_desc_queue dut (
    .clk_free    (clk_free),
    .clk         (clk),
    .rst_n       (rst_n),
    .wr0_valid   (wr0_valid),
    .wr0_data    (wr0_data),
    .wr1_valid   (wr1_valid),
    .wr1_data    (wr1_data),
    .free_count  (free_count),
    .desc_credit (desc_credit),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .busy        (busy)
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

  // Monitor: order, data, credits and the free count, on every edge of the free clock
  logic [63:0] expected [$];
  int          edge_number = 0;
  int          credits_held = 0;
  int          sent = 0;
  int          order_errors = 0;
  int          credit_errors = 0;
  int          free_errors = 0;
  longint      next_value = 1;

  always @(posedge clk_free) begin
    if (!core_rst_n) begin
      edge_number <= 0;
    end else begin
      edge_number <= edge_number + 1;
    end
    if (rst_n) begin
      int held;
      held = expected.size();
      if (!(int'(free_count) >= 256 - held && int'(free_count) <= 256 - held + 5)) begin
        free_errors++;
      end
    end
    if (desc_valid) begin
      sent++;
      if (credits_held < 1) begin
        credit_errors++;
      end
      if (expected.size() == 0 || desc_data !== expected[0]) begin
        order_errors++;
        if (order_errors <= 5) begin
          $display("descriptor %h unexpected", desc_data);
        end
      end
      if (expected.size() != 0) begin
        void'(expected.pop_front());
      end
    end
    if (desc_credit && core_rst_n && edge_number + 1 >= 3 && !desc_valid) begin
      if (credits_held < 1023) begin
        credits_held++;
      end
    end else if (desc_valid && !(desc_credit && core_rst_n && edge_number + 1 >= 3)) begin
      credits_held--;
    end
  end

  // One cycle of producer and credits, writing no more than the free count; the write is announced a cycle
  // ahead so that the root gate opens
  task automatic cycle(input int writes, input bit credit, input int next_writes);
    @(negedge clk_free);
    if (writes > int'(free_count)) begin
      writes = int'(free_count);
    end
    wr0_valid = writes >= 1;
    wr1_valid = writes >= 2;
    if (writes >= 1) begin
      wr0_data = 64'(next_value);
      expected.push_back(64'(next_value));
      next_value++;
    end
    if (writes >= 2) begin
      wr1_data = 64'(next_value);
      expected.push_back(64'(next_value));
      next_value++;
    end
    desc_credit = credit;
    write_next = next_writes != 0;
  endtask

  task automatic idle(input int cycles, input bit credit);
    repeat (cycles) begin
      cycle(0, credit, 0);
    end
  endtask

  task automatic reset_queue();
    @(negedge clk_free);
    core_rst_n = 1'b0;
    wr0_valid = 1'b0;
    wr1_valid = 1'b0;
    desc_credit = 1'b0;
    write_next = 1'b0;
    repeat (4) @(negedge clk_free);
    #0.2;
    core_rst_n = 1'b1;
    expected = {};
    credits_held = 0;
  endtask

  // Writes as many descriptors as the free count allows, with at most one double write in four cycles
  task automatic random_traffic(input int cycles, input int write_percent, input int credit_percent);
    int planned;
    int since_double;
    planned = 0;
    since_double = 4;
    for (int n = 0; n < cycles; n++) begin
      int now;
      int later;
      now = planned;
      later = 0;
      if ($urandom_range(99) < write_percent) begin
        later = (since_double >= 3 && $urandom_range(99) < 20) ? 2 : 1;
      end
      since_double = (now == 2) ? 0 : since_double + 1;
      cycle(now, $urandom_range(99) < credit_percent, later);
      planned = later;
    end
    cycle(0, 1'b0, 0);
  endtask

  initial begin
    int seed;
    int start_sent;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // A credit at edge 2 after reset is not counted
    reset_queue();
    cycle(0, 1'b1, 0);
    cycle(0, 1'b0, 1);
    cycle(1, 1'b0, 0);
    idle(20, 1'b0);
    check(sent == 0 && expected.size() == 1, "a credit at edge 2 is not counted");

    // A credit at edge 3 is counted
    reset_queue();
    sent = 0;
    cycle(0, 1'b0, 0);
    cycle(0, 1'b1, 1);
    cycle(1, 1'b0, 0);
    idle(20, 1'b0);
    check(sent == 1 && expected.size() == 0, "a credit at edge 3 is counted");

    // Credits granted while the clock is gated are all counted
    idle(20, 1'b0);
    check(!gate_enable, "the root gate closes when the queue is idle");
    idle(10, 1'b1);
    idle(5, 1'b0);
    sent = 0;
    cycle(0, 1'b0, 1);
    for (int n = 0; n < 11; n++) begin
      cycle(1, 1'b0, n < 10 ? 1 : 0);
    end
    idle(20, 1'b0);
    check(sent == 10 && expected.size() == 1, "credits granted while gated are counted");
    idle(1, 1'b1);
    idle(10, 1'b0);
    check(sent == 11 && expected.size() == 0, "one credit sends the held descriptor");

    // Random traffic with double writes, pauses and scarce credits
    reset_queue();
    sent = 0;
    random_traffic(20000, 60, 45);
    idle(1000, 1'b1);
    idle(3, 1'b0);
    check(order_errors == 0 && expected.size() == 0, $sformatf("random traffic in order (%0d sent)", sent));
    check(credit_errors == 0, "no descriptor without a credit");
    check(free_errors == 0, "free count within five entries below the true count");
    check(credits_held == int'(dut.credit_count), "credit count matches");

    // Fill without credits, then drain at one a cycle
    reset_queue();
    idle(2, 1'b0);
    sent = 0;
    cycle(0, 1'b0, 1);
    while (free_count != 0) begin
      cycle(1, 1'b0, 1);
    end
    cycle(0, 1'b0, 0);
    idle(10, 1'b0);
    check(expected.size() >= 256, $sformatf("the queue holds at least 256 (%0d)", expected.size()));
    start_sent = expected.size();
    idle(start_sent + 8, 1'b1);
    check(expected.size() == 0 && sent == start_sent && order_errors == 0, "a full queue drains at one a cycle");

    // Sustained writes with credits pass at one a cycle
    idle(1100, 1'b1);
    check(int'(dut.credit_count) == 1023, "the credit count saturates at 1,023");
    cycle(0, 1'b1, 1);
    sent = 0;
    for (int n = 0; n < 1000; n++) begin
      cycle(1, 1'b1, 1);
    end
    check(sent >= 995, $sformatf("sustained writes leave at one a cycle (%0d of 1000)", sent));
    idle(20, 1'b1);

    // Reset with descriptors queued and credits held
    idle(5, 1'b0);
    cycle(0, 1'b0, 1);
    for (int n = 0; n < 40; n++) begin
      cycle(2, 1'b0, 0);
      idle(2, 1'b0);
      cycle(0, 1'b0, 1);
    end
    reset_queue();
    sent = 0;
    idle(3, 1'b0);
    check(free_count == 9'd256 && !desc_valid && dut.credit_count == 0, "reset empties the queue and the credits");
    cycle(0, 1'b0, 1);
    cycle(1, 1'b0, 0);
    idle(10, 1'b0);
    check(sent == 0, "no descriptor leaves without a credit after reset");
    idle(1, 1'b1);
    idle(10, 1'b0);
    check(sent == 1 && order_errors == 0 && credit_errors == 0, "the first descriptor after reset");

    $display("rae_desc_queue: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("rae_desc_queue: watchdog expired");
    $display("rae_desc_queue: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
