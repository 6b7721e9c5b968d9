// Aligner against the release 1.0 aligner, same random operations and resets, every output compared each cycle
`timescale 1ns / 1ps

module rae_aligner_tb;

  localparam int OUTPUT_BITS = 1 + 256 + 6 + 6 + 1 + 1 + 1 + 256 + 6 + 6 + 1 + 1 + 2 + 512 + 12 + 20 + 2 + 2 + 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  // Operation from B3
  logic         op_valid = 1'b0;
  logic [9:0]   op_sid = '0;
  logic [5:0]   op_pre_length = '0;
  logic [5:0]   op_post_length = '0;
  logic         op_data_enable = 1'b0;
  logic [255:0] op_data = '0;
  logic [5:0]   op_count = '0;
  logic         op_header_gap = 1'b0;
  logic [5:0]   op_header_position = '0;
  logic         op_data_gap = 1'b0;
  logic [6:0]   op_shift = '0;
  logic [4:0]   op_merge = '0;
  logic [6:0]   op_take = '0;
  logic         op_emit_all = 1'b0;
  logic         op_sor = 1'b0;
  logic         op_header_crc_valid = 1'b0;
  logic [5:0]   op_header_crc_high = '0;
  logic         op_header_crc_first = 1'b0;
  logic         op_header_crc_last = 1'b0;
  logic         op_data_crc_valid = 1'b0;
  logic [5:0]   op_data_crc_low = '0;
  logic [5:0]   op_data_crc_high = '0;
  logic         op_data_crc_first = 1'b0;
  logic         op_data_crc_last = 1'b0;

  // CRC results
  logic         header_crc_done = 1'b0;
  logic         header_crc_done_last = 1'b0;
  logic [31:0]  header_crc_result = '0;
  logic         data_crc_done = 1'b0;
  logic         data_crc_done_last = 1'b0;
  logic [31:0]  data_crc_result = '0;

  logic [1:0]   queue_pop = '0;
  logic [OUTPUT_BITS-1:0] outputs_new;
  logic [OUTPUT_BITS-1:0] outputs_old;

  always #0.5 clk = ~clk;

  // Both aligners on the same inputs, their outputs packed for the compare
  `define ALIGNER_PORTS(outputs) \
    .clk                  (clk), \
    .rst_n                (rst_n), \
    .scan_en              (1'b0), \
    .op_valid             (op_valid), \
    .op_sid               (op_sid), \
    .op_pre_length        (op_pre_length), \
    .op_post_length       (op_post_length), \
    .op_data_enable       (op_data_enable), \
    .op_data              (op_data), \
    .op_count             (op_count), \
    .op_header_gap        (op_header_gap), \
    .op_header_position   (op_header_position), \
    .op_data_gap          (op_data_gap), \
    .op_shift             (op_shift), \
    .op_merge             (op_merge), \
    .op_take              (op_take), \
    .op_emit_all          (op_emit_all), \
    .op_sor               (op_sor), \
    .op_header_crc_valid  (op_header_crc_valid), \
    .op_header_crc_high   (op_header_crc_high), \
    .op_header_crc_first  (op_header_crc_first), \
    .op_header_crc_last   (op_header_crc_last), \
    .op_data_crc_valid    (op_data_crc_valid), \
    .op_data_crc_low      (op_data_crc_low), \
    .op_data_crc_high     (op_data_crc_high), \
    .op_data_crc_first    (op_data_crc_first), \
    .op_data_crc_last     (op_data_crc_last), \
    .header_crc_valid     (outputs[0]), \
    .header_crc_data      (outputs[256:1]), \
    .header_crc_low       (outputs[262:257]), \
    .header_crc_high      (outputs[268:263]), \
    .header_crc_first     (outputs[269]), \
    .header_crc_last      (outputs[270]), \
    .header_crc_done      (header_crc_done), \
    .header_crc_done_last (header_crc_done_last), \
    .header_crc_result    (header_crc_result), \
    .data_crc_valid       (outputs[271]), \
    .data_crc_data        (outputs[527:272]), \
    .data_crc_low         (outputs[533:528]), \
    .data_crc_high        (outputs[539:534]), \
    .data_crc_first       (outputs[540]), \
    .data_crc_last        (outputs[541]), \
    .data_crc_done        (data_crc_done), \
    .data_crc_done_last   (data_crc_done_last), \
    .data_crc_result      (data_crc_result), \
    .queue_valid          (outputs[543:542]), \
    .queue_data           (outputs[1055:544]), \
    .queue_count          (outputs[1067:1056]), \
    .queue_sid            (outputs[1087:1068]), \
    .queue_sor            (outputs[1089:1088]), \
    .queue_eor            (outputs[1091:1090]), \
    .queue_pop            (queue_pop), \
    .busy                 (outputs[1092])

  rae_aligner dut (
    `ALIGNER_PORTS(outputs_new)
  );

  rae_aligner_release release_aligner (
    `ALIGNER_PORTS(outputs_old)
  );

  int     passed = 0;
  int     failed = 0;
  int     mismatches = 0;
  longint cycles = 0;
  longint operations = 0;
  longint entries_out = 0;
  int     resets = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      entries_out += queue_pop;
      if (op_valid) begin
        operations++;
      end
      if (outputs_new !== outputs_old) begin
        mismatches++;
        if (mismatches <= 5) begin
          for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
            if (outputs_new[bit_index] !== outputs_old[bit_index]) begin
              $display("cycle %0d: outputs differ from bit %0d", cycles, bit_index);
              break;
            end
          end
        end
      end
    end
  end

  // Beats that an operation adds to the output queue, as A4 counts them
  function automatic int beats(input logic [5:0] length);
    return (length == 6'd0) ? 0 : ((length > 6'd32) ? 2 : 1);
  endfunction

  // Entries still to reach the queue from A5 to A7, and data beats still to reach the store
  function automatic int entries_in_flight();
    int total;
    total = 0;
    if (release_aligner.a5_control.valid) begin
      total += int'(release_aligner.a5_control.pre_beats) + int'(release_aligner.a5_control.data_beats) +
               int'(release_aligner.a5_control.post_beats);
    end
    if (release_aligner.a6_control.valid) begin
      total += int'(release_aligner.a6_control.pre_beats) + int'(release_aligner.a6_control.data_beats) +
               int'(release_aligner.a6_control.post_beats);
    end
    if (release_aligner.a7_control.valid) begin
      total += int'(release_aligner.a7_control.pre_beats) + int'(release_aligner.a7_control.data_beats) +
               int'(release_aligner.a7_control.post_beats);
    end
    return total;
  endfunction

  function automatic int data_in_flight();
    int total;
    total = 0;
    if (release_aligner.a5_control.valid) begin
      total += int'(release_aligner.a5_control.data_beats);
    end
    if (release_aligner.a6_control.valid) begin
      total += int'(release_aligner.a6_control.data_beats);
    end
    if (release_aligner.a7_control.valid) begin
      total += int'(release_aligner.a7_control.data_beats);
    end
    return total;
  endfunction

  // One cycle: a random operation when the queue and store can take its beats, random CRC results, and a pop
  // of at most the entries offered
  task automatic cycle(input int operation_percent, input int pop_percent);
    int new_entries;
    int new_data;
    @(negedge clk);
    op_sid = 10'($urandom);
    op_pre_length = ($urandom_range(0, 3) == 0) ? 6'($urandom_range(1, 48)) : 6'd0;
    op_post_length = ($urandom_range(0, 3) == 0) ? 6'($urandom_range(1, 48)) : 6'd0;
    op_data_enable = 1'($urandom);
    op_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    op_count = 6'($urandom_range(0, 32));
    op_header_gap = 1'($urandom);
    op_header_position = 6'($urandom_range(0, 31));
    op_data_gap = 1'($urandom);
    op_shift = 7'($urandom_range(0, 72));
    op_merge = 5'($urandom);
    op_take = 7'($urandom_range(0, 64));
    op_emit_all = 1'($urandom);
    op_sor = 1'($urandom);
    op_header_crc_valid = 1'($urandom);
    op_header_crc_high = 6'($urandom);
    op_header_crc_first = 1'($urandom);
    op_header_crc_last = 1'($urandom);
    op_data_crc_valid = 1'($urandom);
    op_data_crc_low = 6'($urandom);
    op_data_crc_high = 6'($urandom);
    op_data_crc_first = 1'($urandom);
    op_data_crc_last = 1'($urandom);
    header_crc_done = 1'($urandom);
    header_crc_done_last = 1'($urandom);
    header_crc_result = $urandom;
    data_crc_done = 1'($urandom);
    data_crc_done_last = 1'($urandom);
    data_crc_result = $urandom;

    new_data = op_emit_all ? ((int'(op_take) + 31) / 32) : int'(op_take[6:5]);
    new_entries = beats(op_pre_length) + new_data + beats(op_post_length);
    if (new_entries > 5) begin
      op_post_length = 6'd0;
      new_entries = beats(op_pre_length) + new_data;
    end
    op_valid = ($urandom_range(0, 99) < operation_percent) &&
               (int'(release_aligner.queue_fill) + entries_in_flight() + new_entries <= 8) &&
               (int'(release_aligner.store_fill) + data_in_flight() + new_data <= 4);

    queue_pop = 2'd0;
    if ($urandom_range(0, 99) < pop_percent) begin
      queue_pop = 2'(int'(outputs_old[542]) + int'(outputs_old[543]));
      if (queue_pop == 2'd2 && $urandom_range(0, 1) == 0) begin
        queue_pop = 2'd1;
      end
    end
  endtask

  // A reset of a few cycles with operations still arriving at the port, so the stages hold old fields
  task automatic reset_both(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    queue_pop = 2'd0;
    resets++;
    repeat (length) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset_both(3);
    for (int round = 0; round < 3000; round++) begin
      int length;
      int operation_percent;
      int pop_percent;
      length = $urandom_range(5, 200);
      operation_percent = $urandom_range(20, 100);
      pop_percent = $urandom_range(20, 100);
      repeat (length) begin
        cycle(operation_percent, pop_percent);
      end
      if ($urandom_range(0, 3) == 0) begin
        reset_both($urandom_range(1, 3));
      end
    end

    $display("rae_aligner: %0d cycles, %0d operations, %0d entries out, %0d resets", cycles, operations,
             entries_out, resets);
    check(mismatches == 0, "every output equals the release aligner's in every cycle");
    check(operations > 100000 && entries_out > 100000 && resets > 500, "the run carries traffic through resets");
    $display("rae_aligner: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("rae_aligner: watchdog expired");
    $display("rae_aligner: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
