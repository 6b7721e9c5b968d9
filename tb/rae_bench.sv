// Clocks, resets, drivers, monitors and tests of Catamarca-RAE
`timescale 1ns/1ps

module rae_bench (
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         ref_clk,
  output logic         ref_rst_n,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [255:0] in_data,
  output logic [31:0]  in_keep,
  output logic [9:0]   in_sid,
  output logic         in_last,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_keep,
  input  logic [9:0]   out_sid,
  input  logic         out_sor,
  input  logic         out_eor,
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_credit,
  output logic         scan_en,
  output logic         test_mode,
  output logic [7:0]   scan_in,
  input  logic [7:0]   scan_out
);

  import rae_model::*;
  import rae_scoreboard::*;
  import rae_stimulus::*;

  // Timing of the bench around each core_clk edge
  real period_ns = 1.0;
  real guard_ns = 0.05;
  realtime posedge_time = 0.0;
  realtime ref_release_time = 0.0;
  longint edge_count = 0;

  string test_name = "workload";
  int seed = 1;
  longint unsigned seed_value = 0;
  longint trace_from = 0;
  longint trace_to = 0;
  longint watchdog_cycles = 100000;
  random_source random;
  edge_history history;
  scoreboard board;

  // Synchronized core reset as the specification defines it
  bit reset_stage1 = 1;
  bit reset_stage2 = 1;
  bit reset_acted = 0;
  bit phase_cut = 0;
  int release_edge = 0;
  bit ready_seen = 0;
  bit first_ready_offered = 0;
  bit ready_late_reported = 0;

  // Ingress driver
  ingress_beat ingress_queue[$];
  bit offer_active = 0;
  longint ingress_beats = 0;
  longint last_ingress_edge = 0;
  longint ready_first_edge = 0;

  // Egress and descriptor monitors
  int ready_mode = 0;
  int ready_percent = 100;
  bit pending_valid = 0;
  logic [255:0] pending_data = '0;
  logic [31:0] pending_keep = '0;
  logic [9:0] pending_sid = '0;
  bit pending_sor = 0;
  bit pending_eor = 0;
  longint egress_beats = 0;
  longint descriptor_count = 0;
  longint last_output_edge = 0;
  logic [63:0] last_descriptor = '0;

  // Per stream, the edge of its last ingress beat, and its flush-flagged descriptors
  longint last_beat_edge[CONFIG_SID];
  longint last_flush_edge[CONFIG_SID];
  int flush_count[CONFIG_SID];

  // Descriptor credits
  int credit_mode = 0;
  int credit_percent = 100;
  int credit_pulses = 0;
  bit credit_third_edge = 0;
  int credits = 0;

  // Values for the next cycle
  logic next_in_valid = 0;
  logic [255:0] next_in_data = '0;
  logic [31:0] next_in_keep = '0;
  logic [9:0] next_in_sid = '0;
  logic next_in_last = 0;
  logic next_out_ready = 0;
  logic next_desc_credit = 0;

  localparam int QUIET_CYCLES = 300;

  // ------------------------------------------------------------------
  // Clocks

  task automatic core_clock();
    core_clk = 0;
    #(period_ns);
    forever begin
      posedge_time = $realtime;
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
    end
  endtask

  // ref_clk runs about 0.01% slow against 10 ns, so its phase to core_clk drifts through every value
  task automatic reference_clock();
    ref_clk = 0;
    #3.217;
    forever begin
      ref_clk = 1;
      #5.001;
      ref_clk = 0;
      #5.000;
    end
  endtask

  task automatic watchdog();
    while (edge_count < watchdog_cycles)
      @(posedge core_clk);
    error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("bench: at the watchdog %0d ingress beats queued, last ingress at edge %0d, last output at edge %0d, in_ready %0d out_valid %0d",
             ingress_queue.size(), last_ingress_edge, last_output_edge, in_ready, out_valid);
    board.resolve(0);
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Per-edge sampling and driving

  task automatic cycle_loop();
    forever begin
      @(posedge core_clk);
      #(guard_ns);
      in_valid = next_in_valid;
      in_data = next_in_data;
      in_keep = next_in_keep;
      in_sid = next_in_sid;
      in_last = next_in_last;
      out_ready = next_out_ready;
      desc_credit = next_desc_credit;
      #(period_ns - 2.0 * guard_ns);
      sample();
    end
  endtask

  // Outputs change only at a core_clk edge
  always @(in_ready or out_valid or desc_valid)
    if (reset_acted && $realtime != posedge_time)
      error($sformatf("in_ready/out_valid/desc_valid changed at %0t, inside a clock cycle", $realtime));

  function automatic int ones(logic [31:0] keep);
    int total;
    total = 0;
    for (int lane = 0; lane < 32; lane++)
      total += keep[lane];
    return total;
  endfunction

  // Sample the ports just ahead of the coming edge, then decide the next cycle's inputs
  function automatic void sample();
    longint edge_number;
    bit gated;
    bit out_taken;
    edge_count++;
    edge_number = edge_count;
    gated = !reset_stage2;
    if (core_rst_n)
      release_edge++;
    else
      release_edge = 0;
    if (gated)
      reset_acted = 1;

    // Reset gating and unknowns
    if (reset_acted) begin
      if ($isunknown({in_ready, out_valid, desc_valid}))
        error($sformatf("edge %0d: unknown on in_ready, out_valid or desc_valid", edge_number));
      if (gated && (in_ready || out_valid || desc_valid))
        error($sformatf("edge %0d: in_ready %0d out_valid %0d desc_valid %0d while the synchronized reset is asserted",
                        edge_number, in_ready, out_valid, desc_valid));
    end
    if (gated && !phase_cut)
      cut_phase();
    if (!gated)
      phase_cut = 0;

    // Ingress
    if (reset_acted && !gated && in_ready && !ready_seen) begin
      ready_seen = 1;
      ready_first_edge = edge_number;
      first_ready_offered = in_valid;
      if (release_edge > 301)
        error($sformatf("in_ready first rose at edge %0d after the reset", release_edge - 1));
    end
    if (reset_acted && !gated && !ready_seen && release_edge == 302 && !ready_late_reported) begin
      error("in_ready did not rise by edge 300 after the reset");
      ready_late_reported = 1;
    end
    if (reset_acted && !gated && in_valid && in_ready) begin
      ingress_beat beat;
      beat = ingress_queue.pop_front();
      board.model.ingress(edge_number, beat.sid, beat.data, beat.count, beat.last, beat.marked);
      if (beat.first && beat.marked)
        board.watch_rate(board.model.packets.size() - 1);
      offer_active = 0;
      ingress_beats++;
      last_ingress_edge = edge_number;
      if (beat.sid != CONFIG_SID)
        last_beat_edge[beat.sid] = edge_number;
    end

    // Egress
    out_taken = 0;
    if (reset_acted && !gated) begin
      if (pending_valid) begin
        if (!out_valid)
          error($sformatf("edge %0d: out_valid fell before its beat was taken", edge_number));
        else if (out_sid != pending_sid || out_keep != pending_keep || out_sor != pending_sor || out_eor != pending_eor
                 || ((out_data ^ pending_data) & expand(out_keep)) != '0)
          error($sformatf("edge %0d: the egress beat changed while out_ready was low", edge_number));
      end
      if (out_valid) begin
        if ($isunknown({out_keep, out_sid, out_sor, out_eor}))
          error($sformatf("edge %0d: unknown on out_keep, out_sid, out_sor or out_eor", edge_number));
        if (out_keep == '0 || (out_keep & (out_keep + 32'd1)) != '0)
          error($sformatf("edge %0d: out_keep %h is not contiguous from lane 0", edge_number, out_keep));
      end
      out_taken = out_valid && out_ready;
      pending_valid = out_valid && !out_ready;
      pending_data = out_data;
      pending_keep = out_keep;
      pending_sid = out_sid;
      pending_sor = out_sor;
      pending_eor = out_eor;
      if (out_taken) begin
        board.egress(edge_number, out_sid, out_data, ones(out_keep), out_sor, out_eor);
        egress_beats++;
        last_output_edge = edge_number;
      end
    end
    history.record(edge_number, out_ready, out_taken, reset_acted && !gated && out_valid);

    // Descriptors and credits
    if (reset_acted && !gated && desc_valid) begin
      if ($isunknown(desc_data))
        error($sformatf("edge %0d: unknown on desc_data", edge_number));
      if (credits == 0)
        error($sformatf("edge %0d: desc_valid with no credit held", edge_number));
      else
        credits--;
      board.descriptor(edge_number, desc_data);
      descriptor_count++;
      last_output_edge = edge_number;
      last_descriptor = desc_data;
      if (desc_data[27:26] == 2'd0 && desc_data[29]) begin
        last_flush_edge[desc_data[25:16]] = edge_number;
        flush_count[desc_data[25:16]]++;
      end
    end
    if (desc_credit && release_edge >= 3 && credits < CREDIT_LIMIT)
      credits++;

    if (edge_number >= trace_from && edge_number < trace_to)
      $display("trace %0d: in %0d%0d sid %0d keep %0d last %0d | out %0d%0d sid %0d keep %0d sor %0d eor %0d | desc %0d credit %0d held %0d",
               edge_number, in_valid, in_ready, in_sid, ones(in_keep), in_last, out_valid, out_ready, out_sid,
               ones(out_keep), out_sor, out_eor, desc_valid, desc_credit, credits);

    // Synchronizer after this edge
    reset_stage2 = reset_stage1;
    reset_stage1 = core_rst_n;

    plan_next();
  endfunction

  function automatic logic [255:0] expand(logic [31:0] keep);
    logic [255:0] mask;
    for (int lane = 0; lane < 32; lane++)
      mask[8 * lane +: 8] = {8{keep[lane]}};
    return mask;
  endfunction

  function automatic void plan_next();
    if (!offer_active && ingress_queue.size() > 0) begin
      if (ingress_queue[0].gap > 0)
        ingress_queue[0].gap--;
      else
        offer_active = 1;
    end
    next_in_valid = offer_active;
    if (offer_active) begin
      next_in_data = ingress_queue[0].data;
      next_in_keep = keep_mask(ingress_queue[0].count);
      next_in_sid = ingress_queue[0].sid;
      next_in_last = ingress_queue[0].last;
    end
    else begin
      next_in_data = random.wide();
      next_in_keep = random.next();
      next_in_sid = random.next();
      next_in_last = random.next();
    end

    case (ready_mode)
      0: next_out_ready = 1;
      1: next_out_ready = 0;
      default: next_out_ready = random.chance(ready_percent);
    endcase

    next_desc_credit = 0;
    if (core_rst_n && release_edge >= 2) begin
      if (credit_pulses > 0) begin
        next_desc_credit = 1;
        credit_pulses--;
      end
      else if (credit_mode == 1)
        next_desc_credit = 1;
      else if (credit_mode == 2)
        next_desc_credit = random.chance(credit_percent);
    end
    if (credit_third_edge && core_rst_n && release_edge == 2) begin
      next_desc_credit = 1;
      credit_third_edge = 0;
    end
  endfunction

  function automatic void new_board();
    board = new(history);
    board.tick_cycles = 100.0 * 10.001 / period_ns;
  endfunction

  // A core reset ends a phase: what left before it must be a prefix of what the model expects
  function automatic void cut_phase();
    phase_cut = 1;
    board.resolve(0);
    new_board();
    credits = 0;
    pending_valid = 0;
    ready_seen = 0;
    ready_late_reported = 0;
    // The rest of a PDU cut by the reset is never offered
    while (ingress_queue.size() > 0 && !ingress_queue[0].first) begin
      void'(ingress_queue.pop_front());
      offer_active = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Traffic

  function automatic void push_bytes(int sid, byte unsigned bytes[$], int first_gap, int pause_percent, bit marked);
    for (int offset = 0; offset < bytes.size(); offset += 32) begin
      ingress_beat beat;
      beat = new();
      beat.sid = sid;
      beat.count = (bytes.size() - offset > 32) ? 32 : bytes.size() - offset;
      beat.data = random.wide();
      for (int lane = 0; lane < beat.count; lane++)
        beat.data[8 * lane +: 8] = bytes[offset + lane];
      beat.first = (offset == 0);
      beat.last = (offset + 32 >= bytes.size());
      beat.marked = marked;
      if (offset == 0)
        beat.gap = first_gap;
      else
        beat.gap = (pause_percent > 0 && random.chance(pause_percent)) ? random.range(1, 3) : 0;
      ingress_queue.push_back(beat);
    end
  endfunction

  // A PDU with the given common header and sent ingress bytes (normally PLEN less the digests)
  function automatic int push_pdu(int sid, int pdu_type, int flags, int hlen, int pdo, longint plen, int sent,
                                  int first_gap = 0, int pause_percent = 0, bit marked = 0);
    byte unsigned bytes[$];
    logic [31:0] plen_word;
    plen_word = plen[31:0];
    for (int index = 0; index < sent; index++)
      bytes.push_back(random.next());
    if (pdu_type == CONTENT_TYPE)
      pdu_type = CONTENT_TYPE - 1;
    for (int index = 0; index < 8 && index < sent; index++)
      case (index)
        0: bytes[index] = pdu_type;
        1: bytes[index] = flags;
        2: bytes[index] = hlen;
        3: bytes[index] = pdo;
        default: bytes[index] = plen_word[8 * (index - 4) +: 8];
      endcase
    push_bytes(sid, bytes, first_gap, pause_percent, marked);
    return (sent + 31) / 32;
  endfunction

  // A well-formed PDU: header, optional pad, data, digests as flagged
  function automatic int push_shaped(int sid, int pdu_type, bit header_digest, bit data_digest, int hlen, int pad,
                                     int data_length, int first_gap = 0, int pause_percent = 0, bit marked = 0);
    int h;
    int d;
    int pdo;
    longint plen;
    h = header_digest ? 4 : 0;
    pdo = (data_length > 0) ? hlen + h + pad : 0;
    d = (data_digest && pdo != 0) ? 4 : 0;
    plen = (data_length > 0) ? pdo + data_length + d : hlen + h;
    return push_pdu(sid, pdu_type, {data_digest, header_digest}, hlen, pdo, plen, int'(plen) - h - d, first_gap,
                    pause_percent, marked);
  endfunction

  // A data PDU of a given PLEN, HLEN 24, both digests
  function automatic int push_plen(int sid, int plen, int first_gap = 0, int pause_percent = 0, bit marked = 0);
    return push_shaped(sid, 8'h06, 1, 1, 24, 0, plen - 32, first_gap, pause_percent, marked);
  endfunction

  function automatic void push_config(int opcode, int target, logic [31:0] value, int count = 8, int beats = 1,
                                      int first_gap = 0);
    for (int index = 0; index < beats; index++) begin
      ingress_beat beat;
      beat = new();
      beat.sid = CONFIG_SID;
      beat.data = random.wide();
      beat.count = (index == 0) ? count : 32;
      if (index == 0) begin
        beat.data[7:0] = opcode;
        beat.data[23:16] = target[7:0];
        beat.data[31:24] = target[15:8];
        beat.data[63:32] = value;
      end
      beat.first = (index == 0);
      beat.last = (index == beats - 1);
      beat.gap = (index == 0) ? first_gap : 0;
      beat.marked = 0;
      ingress_queue.push_back(beat);
    end
  endfunction

  function automatic void stream_write(int sid, bit coalesce, bit clear_error = 0, bit reset_seq = 0,
                                       int first_gap = 0);
    push_config(OP_STREAM_WRITE, sid, {29'd0, reset_seq, clear_error, coalesce}, 8, 1, first_gap);
  endfunction

  function automatic void set_granule(int code);
    push_config(OP_GLOBAL_WRITE, REGISTER_GRANULE, code);
  endfunction

  function automatic void set_flush_age(int age);
    push_config(OP_GLOBAL_WRITE, REGISTER_FLUSH_AGE, age);
  endfunction

  function automatic void read_counters();
    for (int index = 0; index <= COUNTERS; index++)
      push_config(OP_COUNTER_READ, index, random.next());
  endfunction

  // A PDU of a random NVMe/TCP shape, mostly short, sometimes past the record limit
  function automatic int push_random(int sid, int longest = 20000, int pause_percent = 0);
    int kind;
    int size_class;
    int data_length;
    bit header_digest;
    bit data_digest;
    header_digest = random.chance(60);
    data_digest = random.chance(60);
    size_class = random.below(100);
    if (size_class < 50)
      data_length = random.range(1, 100);
    else if (size_class < 80)
      data_length = random.range(100, 2000);
    else if (size_class < 95)
      data_length = random.range(2000, 8000);
    else
      data_length = random.range(8000, longest);
    kind = random.below(8);
    case (kind)
      0: return push_shaped(sid, 8'h05, header_digest, data_digest, 24, 0, 0, 0, pause_percent);
      1: return push_shaped(sid, 8'h09, header_digest, data_digest, 24, 0, 0, 0, pause_percent);
      2: return push_shaped(sid, 8'h04, header_digest, data_digest, 72, 0, data_length, 0, pause_percent);
      3: return push_shaped(sid, 8'h06, header_digest, data_digest, 24, random.chance(30) ? 4 : 0, data_length, 0,
                            pause_percent);
      4: return push_shaped(sid, 8'h07, header_digest, data_digest, 24, random.chance(30) ? 8 : 0, data_length, 0,
                            pause_percent);
      5: return push_shaped(sid, 8'h00, 0, 0, 128, 0, 0, 0, pause_percent);
      6: return push_shaped(sid, 8'h04, header_digest, data_digest, 72, 0, 0, 0, pause_percent);
      default: return push_shaped(sid, 8'h07, header_digest, data_digest, 24, 0, random.range(1, 200), 0,
                                  pause_percent);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Sequencing

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready_seen && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ready_seen)
      error("in_ready never rose after the reset");
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited;
    waited = 0;
    while ((ingress_queue.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (ingress_queue.size() > 0)
      error($sformatf("%0d ingress beats still queued after %0d cycles", ingress_queue.size(), limit));
  endtask

  function automatic bit quiet();
    return edge_count - last_output_edge >= QUIET_CYCLES && edge_count - last_ingress_edge >= QUIET_CYCLES;
  endfunction

  // Until no egress beat and no descriptor for a while, with out_ready and credits high
  task automatic drain(int limit = 20000);
    int waited;
    ready_mode = 0;
    credit_mode = 1;
    wait_sent();
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet())
      error($sformatf("egress or descriptors still busy %0d cycles into the drain", limit));
  endtask

  // Both resets from the start of time, released apart, then the context rewrite
  task automatic power_up(bit credit_at_third = 0);
    cycles(12);
    @(posedge ref_clk);
    #2.3;
    ref_rst_n = 1;
    ref_release_time = $realtime;
    @(posedge core_clk);
    #(period_ns * 0.4);
    credit_third_edge = credit_at_third;
    core_rst_n = 1;
    wait_ready();
  endtask

  // core_rst_n low for length cycles, falling offset into a cycle
  task automatic core_reset(int length, real offset);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 0;
    repeat (length) @(posedge core_clk);
    #(offset);
    core_rst_n = 1;
  endtask

  task automatic ref_reset(int length, real offset);
    @(posedge ref_clk);
    #(offset);
    ref_rst_n = 0;
    repeat (length) @(posedge ref_clk);
    #(offset);
    ref_rst_n = 1;
    ref_release_time = $realtime;
  endtask

  task automatic finish_test();
    drain();
    board.resolve(1);
    if (board.measured_bytes == 0 && ingress_beats > 0 && test_name != "idle")
      error("no ingress byte was measured for latency");
    $display("bench: test %s seed %0d, %0d ingress beats, %0d egress beats, %0d descriptors, %0d idle flushes, %0d cycles",
             test_name, seed, ingress_beats, egress_beats, descriptor_count, board.idle_flush_count, edge_count);
    $display("bench: %0d of %0d ingress bytes in the last phase measured for latency, worst %0d cycles",
             board.measured_bytes, board.latency_bytes, board.max_latency);
  endtask

  task automatic verdict();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Tests

  `include "rae_tests.svh"

  initial begin
    core_rst_n = 0;
    ref_rst_n = 0;
    core_clk = 0;
    ref_clk = 0;
    in_valid = 0;
    in_data = '0;
    in_keep = '0;
    in_sid = '0;
    in_last = 0;
    out_ready = 0;
    desc_credit = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    guard_ns = period_ns / 20.0;
    // The seed goes through a variable because Verilator 5.046 passes zero to new() for a function's result
    seed_value = seed_of(test_name, seed);
    random = new(seed_value);
    $display("bench: test %s seed %0d", test_name, seed);
    history = new();
    new_board();
    if (rae_model::record_length(28, 2) != 48)
      error("model: a 28-byte record at granule 32 must be 48 bytes long");
    check_crc();
    fork
      core_clock();
      reference_clock();
      cycle_loop();
      watchdog();
    join_none
    run_test();
  end

  function automatic longint unsigned seed_of(string name, int number);
    longint unsigned hash;
    hash = longint'(number);
    for (int index = 0; index < name.len(); index++)
      hash = hash * 131 + name.getc(index);
    return hash;
  endfunction

  function automatic void check_crc();
    rae_model::ingress_packet packet;
    string text;
    text = "123456789";
    packet = new(0, 0);
    for (int index = 0; index < text.len(); index++)
      packet.bytes.push_back(text.getc(index));
    if (packet.digest(0, 9) != 32'hE3069283)
      error($sformatf("model: CRC32C of 123456789 is %h, expected e3069283", packet.digest(0, 9)));
  endfunction

endmodule
