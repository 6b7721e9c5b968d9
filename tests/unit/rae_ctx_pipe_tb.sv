// Context pipeline against a plain array of contexts
`timescale 1ns / 1ps

module rae_ctx_pipe_tb #(
  parameter int FWD_DEPTH = 8
);

  localparam int CYCLES = 40000;
  localparam int STREAMS = 28;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_read = 1'b0;
  logic [9:0]   req_sid = '0;
  logic         req_hold;
  logic [127:0] b3_ctx;
  logic         wb_valid = 1'b0;
  logic [9:0]   wb_sid = '0;
  logic [127:0] wb_data = '0;
  logic         sweep_busy;

  rae_ctx_pipe #(.FWD_DEPTH(FWD_DEPTH)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .req_valid  (req_valid),
    .req_read   (req_read),
    .req_sid    (req_sid),
    .req_hold   (req_hold),
    .b3_ctx     (b3_ctx),
    .wb_valid   (wb_valid),
    .wb_sid     (wb_sid),
    .wb_data    (wb_data),
    .sweep_busy (sweep_busy)
  );

  always #0.5 clk = ~clk;

  // Most streams share bank 0, more of them than the deepest window holds, so reads and writes collide there
  function automatic logic [9:0] stream_of(input int index);
    if (index < 24) begin
      return 10'(index * 4);
    end
    return 10'(index * 257 + 1);
  endfunction

  function automatic logic [9:0] random_stream(input int bank0_percent);
    if ($urandom_range(99) < bank0_percent) begin
      return stream_of($urandom_range(23));
    end
    return stream_of(24 + $urandom_range(3));
  endfunction

  logic [127:0] model [1024];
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

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Requests in flight: valid and stream for C2 and B3
  logic       c2_valid = 1'b0;
  logic [9:0] c2_sid = '0;
  logic       b3_valid = 1'b0;
  logic [9:0] b3_sid = '0;

  int mismatches = 0;
  int compared = 0;
  int holds = 0;
  int longest_hold = 0;
  int hold_run = 0;
  bit paced_writes = 1'b0;

  task automatic reset_and_sweep(output int sweep_cycles);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    sweep_cycles = 0;
    while (sweep_busy) begin
      @(posedge clk);
      #0.25;
      sweep_cycles++;
    end
    for (int s = 0; s < 1024; s++) begin
      model[s] = '0;
    end
    c2_valid = 1'b0;
    b3_valid = 1'b0;
  endtask

  // One cycle: drive the inputs after the falling edge, check B3, then let the rising edge commit.
  task automatic step(input bit want_request, input logic [9:0] sid, input bit write_random,
                      input logic [9:0] random_sid);
    bit accepted;
    @(negedge clk);
    req_valid = want_request;
    req_read = want_request;
    req_sid = sid;
    #0.1;
    if (b3_valid) begin
      compared++;
      if (b3_ctx !== model[b3_sid]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("mismatch stream %0d got %h expected %h", b3_sid, b3_ctx, model[b3_sid]);
        end
      end
    end
    wb_valid = 1'b0;
    if (b3_valid && $urandom_range(99) < 70) begin
      wb_valid = 1'b1;
      wb_sid = b3_sid;
      wb_data = b3_ctx + 128'd1;
    end else if (write_random && (b3_valid || !paced_writes)) begin
      wb_valid = 1'b1;
      wb_sid = random_sid;
      wb_data = random_word();
    end
    #0.1;
    accepted = req_valid && req_read && !req_hold;
    if (req_valid && req_hold) begin
      holds++;
      hold_run++;
      if (hold_run > longest_hold) begin
        longest_hold = hold_run;
      end
    end else begin
      hold_run = 0;
    end
    @(posedge clk);
    if (wb_valid) begin
      model[wb_sid] = wb_data;
    end
    b3_valid = c2_valid;
    b3_sid = c2_sid;
    c2_valid = accepted;
    c2_sid = req_sid;
  endtask

  task automatic request(input logic [9:0] sid);
    step(1'b1, sid, 1'b0, '0);
    while (req_hold) begin
      step(1'b1, sid, 1'b0, '0);
    end
  endtask

  // A held request stays on the port until it is taken, as the ingress keeps it.
  task automatic random_traffic(input int cycles, input int request_percent, input int write_percent,
                                input int bank0_percent);
    logic [9:0] sid;
    bit pending;
    pending = 1'b0;
    sid = '0;
    for (int n = 0; n < cycles; n++) begin
      bit want;
      want = pending || ($urandom_range(99) < request_percent);
      if (!pending) begin
        sid = random_stream(bank0_percent);
      end
      step(want, sid, $urandom_range(99) < write_percent, random_stream(bank0_percent));
      pending = want && req_hold;
    end
    step(1'b0, '0, 1'b0, '0);
    step(1'b0, '0, 1'b0, '0);
    step(1'b0, '0, 1'b0, '0);
  endtask

  initial begin
    int seed;
    int sweep_cycles;
    bit all_zero;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Reset sweep
    reset_and_sweep(sweep_cycles);
    check(sweep_cycles == 256, $sformatf("sweep takes 256 cycles (took %0d)", sweep_cycles));

    // Every context reads zero after the sweep
    for (int s = 0; s < 1024; s++) begin
      request(10'(s));
    end
    step(1'b0, '0, 1'b0, '0);
    step(1'b0, '0, 1'b0, '0);
    check(mismatches == 0 && compared == 1024, "all 1,024 contexts zero after the sweep");

    // Dense traffic over few streams with writes at any time: collisions, forwarding and a full window
    mismatches = 0;
    compared = 0;
    random_traffic(CYCLES, 95, 60, 90);
    $display("arbitrary writes: %0d compared, %0d holds", compared, holds);
    check(mismatches == 0, "dense traffic with arbitrary writes matches the model");
    check(holds > 0, "dense traffic fills the window");

    // Writes only from requests in B3, as the boundary makes them: a held read waits at most three cycles
    paced_writes = 1'b1;
    mismatches = 0;
    compared = 0;
    holds = 0;
    longest_hold = 0;
    random_traffic(CYCLES, 95, 60, 90);
    $display("paced writes: %0d compared, %0d holds, longest hold %0d", compared, holds, longest_hold);
    check(mismatches == 0, "dense traffic with paced writes matches the model");
    check(longest_hold <= 3, "a held read proceeds within three cycles");

    // Sparse traffic lets the window drain between bursts
    mismatches = 0;
    compared = 0;
    random_traffic(CYCLES / 4, 40, 20, 30);
    check(mismatches == 0, "sparse traffic matches the model");

    // Reset in mid-traffic, then the first request after the sweep
    random_traffic(500, 95, 60, 90);
    reset_and_sweep(sweep_cycles);
    mismatches = 0;
    compared = 0;
    for (int s = 0; s < STREAMS; s++) begin
      request(stream_of(s));
    end
    step(1'b0, '0, 1'b0, '0);
    step(1'b0, '0, 1'b0, '0);
    check(sweep_cycles == 256 && mismatches == 0 && compared == STREAMS,
          $sformatf("a reset in mid-traffic clears the contexts and the window (%0d, %0d, %0d)",
                    sweep_cycles, mismatches, compared));

    $display("rae_ctx_pipe FWD_DEPTH=%0d: %0d passed, %0d failed", FWD_DEPTH, passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("rae_ctx_pipe: watchdog expired");
    $display("rae_ctx_pipe FWD_DEPTH=%0d: %0d passed, %0d failed", FWD_DEPTH, passed, failed + 1);
    $finish;
  end

endmodule
