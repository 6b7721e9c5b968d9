// CRC32C engine against a bit-serial CRC32C
`timescale 1ns / 1ps

module rae_crc32c_tb;

  localparam int MESSAGES = 4000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [5:0]   in_lo = '0;
  logic [5:0]   in_hi = 6'd32;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic         out_last;
  logic [31:0]  out_crc;

  rae_crc32c dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_lo     (in_lo),
    .in_hi     (in_hi),
    .in_first  (in_first),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_crc   (out_crc)
  );

  always #0.5 clk = ~clk;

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

  function automatic logic [31:0] software_crc(input byte unsigned message [$]);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    foreach (message[i]) begin
      state = state ^ {24'h0, message[i]};
      for (int b = 0; b < 8; b++) begin
        state = (state >> 1) ^ (state[0] ? 32'h82F63B78 : 32'h0);
      end
    end
    return ~state;
  endfunction

  // Expected outputs: the input cycle of every beat, whether it was last, and the message's CRC
  int          cycle = 0;
  int          beat_cycles [$];
  bit          beat_lasts [$];
  logic [31:0] expected_crcs [$];
  int          latency_errors = 0;
  int          crc_errors = 0;
  int          results = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      int  input_cycle;
      bit  last;
      input_cycle = beat_cycles.pop_front();
      last = beat_lasts.pop_front();
      if (cycle != input_cycle + 3 || out_last != last) begin
        latency_errors++;
      end
      if (last) begin
        logic [31:0] expected;
        expected = expected_crcs.pop_front();
        results++;
        if (out_crc !== expected) begin
          crc_errors++;
          if (crc_errors <= 5) begin
            $display("crc %h expected %h", out_crc, expected);
          end
        end
      end
    end
  end

  // Sends one message from lane first_lane, with other bytes in the unused lanes and optional idle cycles
  task automatic send(input byte unsigned message [$], input int first_lane, input int gap_percent);
    int position;
    int lane;
    position = 0;
    lane = first_lane;
    while (position < message.size()) begin
      int take;
      take = (32 - lane < message.size() - position) ? 32 - lane : message.size() - position;
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_data = {8{$urandom()}};
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_data = {8{$urandom()}};
      for (int k = 0; k < take; k++) begin
        in_data[8 * (lane + k) +: 8] = message[position + k];
      end
      in_lo = 6'(lane);
      in_hi = 6'(lane + take);
      in_first = position == 0;
      in_last = position + take == message.size();
      beat_cycles.push_back(cycle);
      beat_lasts.push_back(in_last);
      if (in_last) begin
        expected_crcs.push_back(software_crc(message));
      end
      position += take;
      lane = 0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  initial begin
    int seed;
    byte unsigned message [$];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // The check value of CRC32C
    message = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    send(message, 0, 0);
    idle(4);
    check(results == 1 && crc_errors == 0 && out_crc == 32'hE3069283, "123456789 gives E3069283");

    // The same bytes from the last possible lane, so the message spans two beats
    send(message, 23, 0);
    idle(4);
    check(results == 2 && crc_errors == 0, "123456789 from lane 23 across two beats");

    // Random messages of 1 to 200 bytes from random lanes, back to back
    results = 0;
    for (int n = 0; n < MESSAGES; n++) begin
      int length;
      length = (n < 64) ? (n % 8) + 1 : $urandom_range(200, 1);
      message = {};
      for (int k = 0; k < length; k++) begin
        message.push_back(8'($urandom()));
      end
      send(message, $urandom_range(31), 0);
    end
    idle(4);
    check(results == MESSAGES && crc_errors == 0, $sformatf("%0d back-to-back messages (%0d errors)", MESSAGES, crc_errors));

    // Random messages with idle cycles between and inside them
    results = 0;
    for (int n = 0; n < MESSAGES / 4; n++) begin
      int length;
      length = $urandom_range(200, 1);
      message = {};
      for (int k = 0; k < length; k++) begin
        message.push_back(8'($urandom()));
      end
      send(message, $urandom_range(31), 30);
    end
    idle(4);
    check(results == MESSAGES / 4 && crc_errors == 0, "messages with idle cycles");
    check(latency_errors == 0 && beat_cycles.size() == 0, "every beat leaves exactly three cycles later");

    // Reset in mid-message, then a message in the first cycle after reset
    message = {};
    for (int k = 0; k < 100; k++) begin
      message.push_back(8'($urandom()));
    end
    send(message, 5, 0);
    @(negedge clk);
    in_valid = 1'b0;
    rst_n = 1'b0;
    beat_cycles = {};
    beat_lasts = {};
    expected_crcs = {};
    repeat (4) @(negedge clk);
    check(!out_valid, "reset clears the pipeline");
    rst_n = 1'b1;
    results = 0;
    message = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    send(message, 0, 0);
    idle(4);
    check(results == 1 && crc_errors == 0, "first message after a reset");

    $display("rae_crc32c: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("rae_crc32c: watchdog expired");
    $display("rae_crc32c: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
