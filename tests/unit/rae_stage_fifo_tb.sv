// Staging FIFO against the release 1.0 FIFO, same stimulus, every output compared each cycle
`timescale 1ns / 1ps

module rae_stage_fifo_tb;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   count;
    logic [9:0]   sid;
    logic         sor;
    logic         eor;
  } beat_t;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [1:0]        queue_valid = '0;
  logic [1:0][255:0] queue_data = '0;
  logic [1:0][5:0]   queue_count = '0;
  logic [1:0][9:0]   queue_sid = '0;
  logic [1:0]        queue_sor = '0;
  logic [1:0]        queue_eor = '0;
  logic              head_room = 1'b0;

  logic [1:0]        pop_new;
  logic              head_valid_new;
  logic [255:0]      head_data_new;
  logic [5:0]        head_count_new;
  logic [9:0]        head_sid_new;
  logic              head_sor_new;
  logic              head_eor_new;
  logic [8:0]        free_new;
  logic              busy_new;

  logic [1:0]        pop_old;
  logic              head_valid_old;
  logic [255:0]      head_data_old;
  logic [5:0]        head_count_old;
  logic [9:0]        head_sid_old;
  logic              head_sor_old;
  logic              head_eor_old;
  logic [8:0]        free_old;
  logic              busy_old;

  always #0.5 clk = ~clk;

  rae_stage_fifo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .queue_valid (queue_valid),
    .queue_data  (queue_data),
    .queue_count (queue_count),
    .queue_sid   (queue_sid),
    .queue_sor   (queue_sor),
    .queue_eor   (queue_eor),
    .queue_pop   (pop_new),
    .head_valid  (head_valid_new),
    .head_data   (head_data_new),
    .head_count  (head_count_new),
    .head_sid    (head_sid_new),
    .head_sor    (head_sor_new),
    .head_eor    (head_eor_new),
    .head_room   (head_room),
    .free_count  (free_new),
    .busy        (busy_new)
  );

  rae_stage_fifo_release release_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .queue_valid (queue_valid),
    .queue_data  (queue_data),
    .queue_count (queue_count),
    .queue_sid   (queue_sid),
    .queue_sor   (queue_sor),
    .queue_eor   (queue_eor),
    .queue_pop   (pop_old),
    .head_valid  (head_valid_old),
    .head_data   (head_data_old),
    .head_count  (head_count_old),
    .head_sid    (head_sid_old),
    .head_sor    (head_sor_old),
    .head_eor    (head_eor_old),
    .head_room   (head_room),
    .free_count  (free_old),
    .busy        (busy_old)
  );

  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  int order_errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Output queue model: beats offered in order, popped as the FIFO says
  beat_t  source [$];
  beat_t  expected [$];
  int     offer_limit = 0;
  longint cycles = 0;
  longint beats_out = 0;
  longint full_cycles = 0;
  longint empty_cycles = 0;
  longint double_writes = 0;
  longint stall_cycles = 0;
  longint hits = 0;
  int     stall_run = 0;
  int     longest_stall = 0;

  function automatic beat_t random_beat();
    beat_t beat;
    beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat.count = 6'($urandom_range(1, 32));
    beat.sid = 10'($urandom);
    beat.sor = 1'($urandom);
    beat.eor = 1'($urandom);
    return beat;
  endfunction

  // Inputs change on the falling edge. The offer never exceeds the free count, as the ingress's room check
  // keeps it in the block.
  task automatic drive();
    int offered;
    beat_t filler;
    offered = source.size();
    if (offered > offer_limit) begin
      offered = offer_limit;
    end
    if (offered > int'(free_old)) begin
      offered = int'(free_old);
    end
    for (int index = 0; index < 2; index++) begin
      filler = random_beat();
      if (index < offered) begin
        filler = source[index];
      end
      queue_data[index] = filler.data;
      queue_count[index] = filler.count;
      queue_sid[index] = filler.sid;
      queue_sor[index] = filler.sor;
      queue_eor[index] = filler.eor;
    end
    queue_valid = {offered >= 2, offered >= 1};
  endtask

  // Compare and advance, just before the rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if ({pop_new, head_valid_new, head_data_new, head_count_new, head_sid_new, head_sor_new, head_eor_new,
           free_new, busy_new} !==
          {pop_old, head_valid_old, head_data_old, head_count_old, head_sid_old, head_sor_old, head_eor_old,
           free_old, busy_old}) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("cycle %0d: new pop %0d head %b %h free %0d busy %b, release pop %0d head %b %h free %0d busy %b",
                   cycles, pop_new, head_valid_new, head_data_new[31:0], free_new, busy_new,
                   pop_old, head_valid_old, head_data_old[31:0], free_old, busy_old);
        end
      end
      for (int index = 0; index < int'(pop_old); index++) begin
        expected.push_back(source.pop_front());
      end
      if (head_valid_new && head_room) begin
        beats_out++;
        if (expected.size() == 0 ||
            {head_data_new, head_count_new, head_sid_new, head_sor_new, head_eor_new} !== expected[0]) begin
          order_errors++;
        end
        if (expected.size() != 0) begin
          void'(expected.pop_front());
        end
      end
      if (free_old == 9'd0) begin
        full_cycles++;
      end
      if (!busy_old) begin
        empty_cycles++;
      end
      if (pop_old == 2'd2 && !(head_room && !busy_old)) begin
        double_writes++;
      end
      if (dut.fetch_valid && dut.fetch_hit) begin
        hits++;
      end
      if (!head_room) begin
        stall_run++;
        stall_cycles++;
        if (stall_run > longest_stall) begin
          longest_stall = stall_run;
        end
      end else begin
        stall_run = 0;
      end
    end
  end

  // One phase of traffic: the chance of an offer of two beats, one beat or none, and of egress room, per cycle
  task automatic phase(input int length, input int two_percent, input int one_percent, input int room_percent);
    repeat (length) begin
      int pick;
      @(negedge clk);
      while (source.size() < 4) begin
        source.push_back(random_beat());
      end
      pick = $urandom_range(0, 99);
      offer_limit = (pick < two_percent) ? 2 : ((pick < two_percent + one_percent) ? 1 : 0);
      head_room = ($urandom_range(0, 99) < room_percent);
      drive();
    end
  endtask

  // A stall of the egress for the given cycles with a full-rate offer
  task automatic stall(input int length);
    repeat (length) begin
      @(negedge clk);
      while (source.size() < 4) begin
        source.push_back(random_beat());
      end
      offer_limit = 2;
      head_room = 1'b0;
      drive();
    end
  endtask

  task automatic reset_both(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    queue_valid = '0;
    repeat (length) begin
      @(negedge clk);
    end
    source.delete();
    expected.delete();
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset_both(4);

    // Empty edge: single beats, bypass and register head
    phase(2000, 0, 30, 90);
    phase(2000, 20, 30, 100);

    // Two writes a cycle into a slow egress, to full and back to empty
    stall(300);
    check(free_old == 9'd0 && free_new == 9'd0, "a long stall fills the FIFO");
    phase(400, 0, 0, 100);
    check(!busy_old && !busy_new, "the FIFO drains to empty");

    // Random mixes around the full and empty edges
    // Random mixes around the full and empty edges, and near one beat a cycle with the banks in use
    for (int round = 0; round < 1500; round++) begin
      case ($urandom_range(0, 8))
        0: phase($urandom_range(10, 400), 100, 0, $urandom_range(0, 100));
        1: phase($urandom_range(10, 400), 50, 30, $urandom_range(30, 100));
        2: phase($urandom_range(10, 200), 0, 0, 100);
        3: stall($urandom_range(1, 600));
        4: phase($urandom_range(10, 400), 10, 40, $urandom_range(80, 100));
        5: phase($urandom_range(10, 400), 50, 0, 100);
        6: phase($urandom_range(10, 400), 45, 10, $urandom_range(90, 100));
        7: phase($urandom_range(10, 400), 10, 30, $urandom_range(40, 60));
        default: phase($urandom_range(10, 400), 90, 10, 50);
      endcase
      if ($urandom_range(0, 99) == 0) begin
        reset_both($urandom_range(1, 3));
      end
    end
    phase(600, 0, 0, 100);

    $display("rae_stage_fifo: %0d cycles, %0d beats out, %0d cycles full, %0d idle, %0d double writes, %0d stalled (longest %0d), %0d reads from a write register",
             cycles, beats_out, full_cycles, empty_cycles, double_writes, stall_cycles, longest_stall, hits);
    check(mismatches == 0, "every output equals the release FIFO's in every cycle");
    check(order_errors == 0, "beats leave in order and unchanged");
    check(full_cycles > 1000 && empty_cycles > 1000, "the run reaches the full and the empty edge");
    check(double_writes > 10000 && longest_stall > 300, "the run writes two beats a cycle and stalls long");
    check(hits > 300, "reads are served from the write registers");
    $display("rae_stage_fifo: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("rae_stage_fifo: watchdog expired");
    $display("rae_stage_fifo: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
