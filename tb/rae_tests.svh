// Tests of the Catamarca-RAE testbench, selected by +test=NAME

  localparam int WORKLOAD_BEATS = 16000;

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "long": test_long();
      "config": test_config();
      "reset": test_reset();
      "flush": test_flush();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "insertion": test_insertion();
      "banks": test_banks();
      "rates": test_rates();
      default: begin
        error($sformatf("unknown test %s", test_name));
        verdict();
      end
    endcase
  endtask

  // Whether a directed pair of packets went in at consecutive edges (in_ready may legally part them)
  function automatic void note_pairs(string name, int first_sid, int second_sid, bit first_config);
    int pairs;
    int adjacent;
    pairs = 0;
    adjacent = 0;
    for (int index = 0; index + 1 < board.model.packets.size(); index++) begin
      rae_model::ingress_packet first;
      rae_model::ingress_packet second;
      int first_stream;
      first = board.model.packets[index];
      second = board.model.packets[index + 1];
      first_stream = (first.sid == CONFIG_SID) ? first.target : first.sid;
      if (first_stream == first_sid && (first.sid == CONFIG_SID) == first_config && second.sid == second_sid
          && first.beats() == 1 && second.beats() > 0) begin
        pairs++;
        if (second.beat_edge[0] == first.last_edge() + 1)
          adjacent++;
      end
    end
    $display("bench: %s, %0d of %0d pairs taken in consecutive cycles", name, adjacent, pairs);
  endfunction

  function automatic void pick_streams(int count, ref int streams[$]);
    streams = {};
    while (streams.size() < count) begin
      int sid;
      bit known;
      sid = random.below(1023);
      known = 0;
      foreach (streams[index])
        if (streams[index] == sid)
          known = 1;
      if (!known)
        streams.push_back(sid);
    end
  endfunction

  // Sustained mixed traffic with out_ready and credits high: throughput, latency, and the activity for power
  task automatic test_workload();
    int streams[$];
    int total;
    longint window_start;
    longint window_end;
    longint rate;
    watchdog_cycles = 60000;
    power_up();
    credit_mode = 1;
    ready_mode = 0;
    set_granule(2);
    pick_streams(64, streams);
    foreach (streams[index])
      if (index % 3 == 0)
        stream_write(streams[index], 1);
    total = 0;
    while (total < WORKLOAD_BEATS)
      total += push_random(streams[random.below(streams.size())]);
    read_counters();

    // PDUs are always offered inside the window
    cycles(400);
    window_start = edge_count;
    while (ingress_queue.size() > COUNTERS + 1)
      @(posedge core_clk);
    window_end = edge_count;
    rate = longint'(history.transfers_between(window_start + 1, window_end)) * 1000 / (window_end - window_start);
    finish_test();
    if (board.max_latency == 0)
      error("the workload measured no latency");
    $display("FIGURE egress_beats_per_kcycle %0d", rate);
    $display("FIGURE max_latency_cycles %0d", board.max_latency);
    if (rate < 990)
      error($sformatf("egress carried %0d beats per 1,000 cycles, below 990", rate));
    verdict();
  endtask

  // Link up after the context rewrite, clocks running, no traffic
  task automatic test_idle();
    realtime idle_from;
    realtime idle_to;
    watchdog_cycles = 8000;
    power_up();
    credit_pulses = 16;
    cycles(400);
    idle_from = $realtime;
    cycles(5000);
    idle_to = $realtime;
    if (!in_ready)
      error("in_ready is low with no traffic");
    if (egress_beats != 0 || descriptor_count != 0)
      error("the engine sent something with no traffic");
    finish_test();
    $display("FIGURE idle_from_ns %0d", longint'(idle_from));
    $display("FIGURE idle_to_ns %0d", longint'(idle_to));
    verdict();
  endtask

  // Long PDUs split at the record limit, and one beat a cycle for back-to-back beats of a stream
  task automatic test_long();
    int lengths[$];
    watchdog_cycles = 80000;
    power_up();
    credit_mode = 1;
    ready_mode = 0;

    // Review case 4: splits inside and just before DDGST, granule 1, fresh records
    set_granule(0);
    lengths = '{16385, 16386, 16387, 16388, 32769, 32770, 32771, 32772};
    foreach (lengths[index])
      void'(push_plen(10 + index, lengths[index], 40, 0, 1));

    // The same at granule 32 and 16, with a PDU that ends exactly at the limit
    set_granule(2);
    lengths = '{16384, 16389, 16400, 16416, 16417, 49153};
    foreach (lengths[index])
      void'(push_plen(20 + index, lengths[index], 40, 0, 1));
    set_granule(1);
    lengths = '{16383, 16390, 16415, 32768, 32800};
    foreach (lengths[index])
      void'(push_plen(40 + index, lengths[index], 40, 0, 1));

    // Other header lengths and digest choices past the limit
    void'(push_shaped(60, 8'h04, 1, 0, 72, 0, 17000, 40, 0, 1));
    void'(push_shaped(61, 8'h07, 0, 1, 24, 8, 16360, 40, 0, 1));
    void'(push_shaped(62, 8'h07, 0, 0, 24, 0, 16361, 40, 0, 1));
    void'(push_shaped(63, 8'h06, 1, 1, 24, 4, 40000, 40, 0, 1));

    // Coalescing: an open record closes ahead of a long PDU, and a record that is exactly full
    stream_write(70, 1);
    stream_write(71, 1);
    void'(push_shaped(70, 8'h05, 1, 0, 24, 0, 0));
    void'(push_plen(70, 20000, 40, 0, 1));
    void'(push_shaped(70, 8'h05, 1, 0, 24, 0, 0));
    void'(push_plen(71, 16384, 40));
    void'(push_shaped(71, 8'h05, 0, 0, 24, 0, 0));
    void'(push_plen(71, 16300));
    void'(push_plen(71, 100));
    stream_write(70, 0);
    stream_write(71, 0);

    // Back-to-back long PDUs of several streams, and pauses inside long PDUs
    for (int index = 0; index < 4; index++)
      void'(push_plen(80 + index, 16384 + random.range(-40, 40)));
    for (int index = 0; index < 4; index++)
      void'(push_plen(90 + index, 16384 + random.range(-40, 200), 0, 5));
    void'(push_plen(95, 70000, 0, 1));

    finish_test();
    verdict();
  endtask

  // Configuration packets, counter reads, stream writes under live records, configuration errors
  task automatic test_config();
    watchdog_cycles = 40000;
    power_up();
    ready_mode = 0;

    // The credit count saturates at 1,023
    credit_pulses = 1100;
    cycles(1150);
    for (int index = 0; index < 1030; index++)
      void'(push_shaped(200 + index % 16, 8'h05, 0, 0, 24, 0, 0));
    wait_sent();
    cycles(300);
    if (descriptor_count != CREDIT_LIMIT)
      error($sformatf("%0d descriptors left on 1,100 credits, expected the 1,023 that the count saturates at",
                      descriptor_count));
    credit_mode = 1;
    read_counters();

    // Global writes under open records: each record takes the granule in force when it closes
    stream_write(100, 1);
    stream_write(101, 1);
    set_granule(1);
    void'(push_shaped(100, 8'h05, 1, 0, 24, 0, 0));
    void'(push_shaped(101, 8'h07, 1, 1, 24, 0, 50));
    set_granule(2);
    void'(push_shaped(100, 8'h07, 0, 1, 24, 0, 7));
    stream_write(100, 1);
    set_granule(3);
    stream_write(101, 0, 0, 1);
    void'(push_shaped(101, 8'h05, 1, 0, 24, 0, 0));
    void'(push_shaped(101, 8'h05, 1, 0, 24, 0, 0));
    set_granule(0);
    read_counters();

    // Stream writes under live records, back to back with the stream's PDUs
    stream_write(102, 1);
    for (int index = 0; index < 6; index++) begin
      void'(push_shaped(102, 8'h07, 1, 1, 24, 0, random.range(1, 300)));
      stream_write(102, index % 2, 0, index == 3);
      void'(push_shaped(102, 8'h05, 1, 0, 24, 0, 0));
    end
    stream_write(102, 0);
    stream_write(103, 0, 0, 1);
    void'(push_shaped(103, 8'h05, 0, 0, 24, 0, 0));
    stream_write(103, 0, 0, 1);
    void'(push_shaped(103, 8'h05, 0, 0, 24, 0, 0));

    // Case c: a write that clears the error state in cycle 0 and the stream's PDU in cycle 1
    void'(push_pdu(104, 8'h05, 0, 4, 0, 24, 24));
    void'(push_shaped(104, 8'h05, 0, 0, 24, 0, 0));
    stream_write(104, 0, 1, 0, 30);
    void'(push_shaped(104, 8'h07, 1, 1, 24, 0, 20));
    // the same for a change of coalescing
    stream_write(105, 1, 0, 0, 30);
    void'(push_shaped(105, 8'h05, 1, 0, 24, 0, 0));
    stream_write(105, 0, 0, 0, 30);
    void'(push_shaped(105, 8'h05, 1, 0, 24, 0, 0));
    // and a write that does not clear the error
    void'(push_pdu(106, 8'h05, 0, 4, 0, 24, 24));
    stream_write(106, 1, 0, 0);
    void'(push_shaped(106, 8'h05, 0, 0, 24, 0, 0));
    stream_write(106, 0, 1, 0);
    void'(push_shaped(106, 8'h05, 0, 0, 24, 0, 0));
    read_counters();

    // Configuration errors of each kind, and counter reads of index 8 and above
    push_config(OP_COUNTER_READ, 1, 0, 8, 2);
    push_config(OP_STREAM_WRITE, 107, 1, 32, 3);
    push_config(OP_GLOBAL_WRITE, REGISTER_GRANULE, 2, 7);
    push_config(OP_COUNTER_READ, 0, 0, 1);
    push_config(0, 0, 0);
    push_config(4, 0, 0);
    push_config(8'hFF, 1, 0);
    push_config(OP_GLOBAL_WRITE, 2, 1);
    push_config(OP_GLOBAL_WRITE, 16'h0100, 1);
    push_config(OP_STREAM_WRITE, 1023, 1);
    push_config(OP_STREAM_WRITE, 16'hFFFF, 1);
    push_config(OP_COUNTER_READ, 8, 0);
    push_config(OP_COUNTER_READ, 16'h0105, 0);
    push_config(OP_COUNTER_READ, 16'hFFFF, 0);
    push_config(OP_GLOBAL_WRITE, REGISTER_FLUSH_AGE, 32'hFFFF_FFF8);
    push_config(OP_GLOBAL_WRITE, REGISTER_GRANULE, 32'hFFFF_FFFD, 32);
    read_counters();

    // Counter reads right behind the events they must count, and behind their own kind
    void'(push_shaped(108, 8'h05, 1, 0, 24, 0, 0));
    push_config(OP_COUNTER_READ, COUNT_PDUS, 0);
    push_config(OP_COUNTER_READ, COUNT_RECORDS, 0);
    push_config(OP_COUNTER_READ, COUNT_CONFIG_PACKETS, 0);
    push_config(OP_COUNTER_READ, COUNT_CONFIG_PACKETS, 0);
    push_config(OP_COUNTER_READ, 1, 0, 2);
    push_config(OP_COUNTER_READ, COUNT_CONFIG_ERRORS, 0);
    push_config(OP_COUNTER_READ, COUNT_DROPPED_BEATS, 0);
    finish_test();
    note_pairs("case c, error cleared", 104, 104, 1);
    note_pairs("case c, coalescing changed", 105, 105, 1);
    verdict();
  endtask

  // Wait, just after an edge, for a cycle in which every port has a transfer pending
  task automatic wait_transfers_pending(int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge core_clk);
      #(period_ns * 0.2);
      if (in_valid && in_ready && out_valid && desc_valid)
        return;
    end
    error($sformatf("no cycle with a transfer pending on every port within %0d cycles", limit));
  endtask

  task automatic reset_traffic(int pdus, int longest);
    int streams[$];
    pick_streams(12, streams);
    foreach (streams[index])
      stream_write(streams[index], index % 2);
    set_flush_age(1);
    set_granule(random.below(4));
    for (int index = 0; index < pdus; index++)
      void'(push_random(streams[random.below(streams.size())], longest, 5));
  endtask

  // Each reset alone in mid-traffic, both at their minimum lengths, and a transfer in the first cycle after each
  task automatic test_reset();
    int reset_streams[$];
    watchdog_cycles = 60000;

    // Case f: one credit at exactly edge 3 is counted
    power_up(1);
    ready_mode = 0;
    credit_mode = 0;
    void'(push_shaped(5, 8'h05, 1, 0, 24, 0, 0));
    cycles(200);
    if (descriptor_count != 1)
      error($sformatf("case f: %0d descriptors left with the one credit given at edge 3", descriptor_count));
    void'(push_shaped(6, 8'h05, 1, 0, 24, 0, 0));
    cycles(200);
    credit_pulses = 1;
    cycles(100);
    if (descriptor_count != 2)
      error($sformatf("case f: %0d descriptors after a second credit, expected 2", descriptor_count));

    // Coalesced records near their limit, then a core reset: afterwards the same streams start with empty records
    for (int sid = 700; sid < 704; sid++) begin
      stream_write(sid, 1);
      void'(push_plen(sid, 15500));
    end
    wait_sent();
    cycles(100);
    credit_third_edge = 1;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    cycles(3);
    void'(push_shaped(3, 8'h05, 1, 0, 24, 0, 0));
    cycles(2);
    #(period_ns * 0.3);
    core_rst_n = 1;
    after_core_reset();
    reset_streams = '{700, 701, 702, 703, 704, 705, 706, 707};
    foreach (reset_streams[index])
      stream_write(reset_streams[index], 1);
    stream_write(708, 0);
    wait_sent();
    one_beat_rate("after a reset under near-full records", reset_streams, 1200);

    for (int round = 0; round < 6; round++) begin
      ready_mode = 2;
      ready_percent = 70;
      credit_mode = 2;
      credit_percent = 50;
      reset_traffic(60, 3000);
      cycles(random.range(300, 900));
      case (round % 3)
        // Review case 8: core reset with a transfer pending on each port
        0: begin
          wait_transfers_pending(4000);
          #(period_ns * 0.1);
          core_rst_n = 0;
          credit_mode = 0;
          credit_third_edge = 1;
          repeat (4 + random.below(3)) @(posedge core_clk);
          #(period_ns * (0.3 + 0.5 * random.below(100) / 100.0));
          core_rst_n = 1;
          after_core_reset();
        end
        1: ref_reset(3, 0.5 + random.below(80) / 10.0);
        default: begin
          credit_mode = 0;
          credit_third_edge = 1;
          fork
            core_reset(4, period_ns * (0.2 + 0.6 * random.below(100) / 100.0));
            ref_reset(3, 0.5 + random.below(80) / 10.0);
          join
          after_core_reset();
        end
      endcase
      cycles(random.range(200, 600));
      drain();
      reset_streams = '{3, 300, 301, 302, 303, 304, 305, 306};
      unloaded_traffic(reset_streams);
    end
    finish_test();
    verdict();
  endtask

  // The beat offered through a core reset is taken in the first cycle of in_ready, and the one credit
  // granted at edge 3 lets exactly one descriptor out
  task automatic after_core_reset();
    longint count;
    wait_ready();
    cycles(2);
    if (!first_ready_offered)
      error("bench: no ingress beat was offered when in_ready first rose after the reset");
    count = descriptor_count;
    void'(push_shaped(3, 8'h05, 1, 0, 24, 0, 0));
    wait_descriptors(count + 1, 3000);
    if (descriptor_count != count + 1)
      error($sformatf("the credit granted at edge 3 after the reset let %0d descriptors out, expected 1",
                      descriptor_count - count));
    cycles(200);
    credit_mode = 2;
  endtask



  // Wait for a descriptor count, at most limit cycles
  task automatic wait_descriptors(longint count, int limit);
    for (int waited = 0; waited < limit && descriptor_count < count; waited++)
      @(posedge core_clk);
  endtask

  // Coalescing and idle flush
  task automatic test_flush();
    int flush_counts[CONFIG_SID];
    longint last_beat;
    longint window_start;
    int streams[$];
    watchdog_cycles = 80000;
    power_up();
    ready_mode = 0;
    credit_mode = 0;

    // Review case 1: an idle coalesced record is flushed with no traffic, and credits granted while idle count
    set_flush_age(2);
    stream_write(5, 1);
    void'(push_shaped(5, 8'h05, 1, 0, 24, 0, 0));
    wait_sent();
    last_beat = last_ingress_edge;
    window_start = edge_count;
    cycles(300);
    credit_pulses = 1;
    cycles(137);
    credit_pulses = 1;
    cycles(251);
    credit_pulses = 1;
    wait_descriptors(1, 4200);
    if (descriptor_count != 1)
      error("case 1: the idle record of stream 5 was not flushed within 4 us");
    else if (last_descriptor[25:16] != 5 || !last_descriptor[29])
      error($sformatf("case 1: expected the flush of stream 5, got %s", describe_descriptor(last_descriptor)));
    void'(push_shaped(6, 8'h05, 1, 0, 24, 0, 0));
    void'(push_shaped(6, 8'h05, 1, 0, 24, 0, 0));
    wait_descriptors(3, 200);
    if (descriptor_count != 3)
      error($sformatf("case 1: %0d descriptors left with three credits granted while idle, expected 3",
                      descriptor_count));
    void'(push_shaped(6, 8'h05, 1, 0, 24, 0, 0));
    cycles(300);
    credit_pulses = 1;
    wait_descriptors(4, 200);
    if (descriptor_count != 4)
      error("case 1: a credit granted after the idle period was not counted");
    board.watch_flushes(window_start - 10, edge_count, 1, 0);

    // Flush disabled: the record stays open until a stream write closes it
    set_flush_age(0);
    stream_write(7, 1);
    void'(push_shaped(7, 8'h07, 1, 1, 24, 0, 40));
    wait_sent();
    window_start = edge_count;
    cycles(3500);
    board.watch_flushes(window_start - 10, edge_count, 0, 1);
    stream_write(7, 0);

    // Other ages, no traffic: each flush between flush_age - 1 and flush_age + 2 us
    for (int age = 1; age <= 3; age += 2) begin
      set_flush_age(age);
      stream_write(8 + age, 1);
      void'(push_shaped(8 + age, 8'h05, 1, 0, 24, 0, 0));
      wait_sent();
      window_start = edge_count;
      credit_pulses = 4;
      cycles(int'((age + 2.5) * board.tick_cycles));
      board.watch_flushes(window_start - 10, edge_count, 1, 0);
    end

    // A reference reset while a record is idle: the ticks resume, and the one extra tick it may give is allowed
    set_flush_age(2);
    stream_write(12, 1);
    void'(push_shaped(12, 8'h05, 1, 0, 24, 0, 0));
    wait_sent();
    window_start = edge_count;
    cycles(400);
    ref_reset(3, 1.7);
    cycles(int'(4.5 * board.tick_cycles) + 40);
    board.watch_flushes(window_start - 10, edge_count, 1, 0, 0);

    // Case a: 300 coalescing streams flush on one tick with credits withheld, then with out_ready low
    set_flush_age(1);
    set_granule(2);
    for (int sid = 400; sid < 700; sid++)
      stream_write(sid, 1);
    wait_sent();
    wait_after_tick();
    for (int sid = 400; sid < 700; sid++)
      void'(push_shaped(sid, 8'h05, 1, 0, 24, 0, 0));
    wait_sent();
    cycles(int'(3.5 * board.tick_cycles));
    credit_mode = 1;
    cycles(1500);
    wait_after_tick();
    for (int sid = 400; sid < 700; sid++)
      void'(push_shaped(sid, 8'h05, 1, 0, 24, 0, 0));
    wait_sent();
    ready_mode = 1;
    cycles(int'(3.5 * board.tick_cycles));
    ready_mode = 0;
    cycles(1500);

    // Review case 5: idle flushes and a stream write for the same stream during a long PDU, egress backpressure
    pick_streams(8, streams);
    foreach (streams[index])
      stream_write(streams[index], 1);
    for (int round = 0; round < 3; round++) begin
      ready_mode = 2;
      ready_percent = 60;
      foreach (streams[index])
        void'(push_shaped(streams[index], 8'h05, 1, 0, 24, 0, 0));
      wait_sent();
      cycles(random.range(700, 1300));
      void'(push_shaped(streams[0], 8'h06, 1, 1, 24, 0, random.range(12000, 20000), 0, 3));
      stream_write(streams[0], 1, 0, round == 1);
      void'(push_shaped(streams[0], 8'h05, 1, 0, 24, 0, 0));
      void'(push_shaped(streams[1], 8'h06, 1, 1, 24, 0, random.range(3000, 6000)));
      wait_sent();
      cycles(int'(2.5 * board.tick_cycles));
    end

    // Every stream, and activity clears its own age alone. Streams of odd bit parity get a PDU about every 0.8 us
    // for 5 us and the others go idle, so any two streams one bit apart in sid differ. At flush_age 4 the busy
    // ones are never flushed while busy, no flush is queued ahead of a later beat, and every stream is flushed
    // exactly once, between 3 and 6 us after its last beat.
    ready_mode = 0;
    credit_mode = 1;
    set_granule(0);
    set_flush_age(4);
    for (int sid = 0; sid < CONFIG_SID; sid++)
      stream_write(sid, 1);
    wait_sent();
    window_start = edge_count;
    flush_counts = flush_count;
    for (int sid = 0; sid < CONFIG_SID; sid++)
      void'(push_shaped(sid, 8'h05, 0, 0, 24, 0, 0));
    for (int round = 0; round < 6; round++) begin
      wait_sent();
      cycles(250);
      for (int sid = 0; sid < CONFIG_SID; sid++)
        if ($countones(sid) % 2 == 1)
          void'(push_shaped(sid, 8'h05, 0, 0, 24, 0, 0));
    end
    wait_sent();
    cycles(int'(6.5 * board.tick_cycles));
    board.watch_flushes(window_start, edge_count, 1, 0);
    for (int sid = 0; sid < CONFIG_SID; sid++)
      if (flush_count[sid] - flush_counts[sid] != 1 || last_flush_edge[sid] <= last_beat_edge[sid])
        error($sformatf("stream %0d: %0d flushes, the last at edge %0d, for a coalesced record last written at edge %0d; expected one after it",
                        sid, flush_count[sid] - flush_counts[sid], last_flush_edge[sid], last_beat_edge[sid]));
    finish_test();
    verdict();
  endtask

  // Shortly after a tick edge, estimated from the reference clock
  task automatic wait_after_tick();
    int phase;
    phase = int'(($realtime - ref_release_time) / (10.001 * 100.0) * 1000.0) % 1000;
    cycles(int'((1000 - phase) * board.tick_cycles / 1000.0) + 60);
  endtask

  // Random egress backpressure and withheld credits
  task automatic test_backpressure();
    int streams[$];
    watchdog_cycles = 60000;
    power_up();
    pick_streams(24, streams);
    foreach (streams[index])
      stream_write(streams[index], random.chance(40));
    set_flush_age(1);
    set_granule(random.below(4));

    for (int round = 0; round < 8; round++) begin
      int pdus;
      case (round)
        0: begin ready_mode = 2; ready_percent = 50; credit_mode = 2; credit_percent = 30; end
        1: begin ready_mode = 1; credit_mode = 1; end
        2: begin ready_mode = 2; ready_percent = 90; credit_mode = 0; end
        3: begin ready_mode = 1; credit_mode = 0; end
        4: begin ready_mode = 2; ready_percent = 10; credit_mode = 2; credit_percent = 5; end
        5: begin ready_mode = 2; ready_percent = 95; credit_mode = 2; credit_percent = 95; end
        6: begin ready_mode = 2; ready_percent = 30; credit_mode = 2; credit_percent = 60; end
        default: begin ready_mode = 2; ready_percent = 75; credit_mode = 2; credit_percent = 20; end
      endcase
      pdus = 0;
      while (pdus < 40) begin
        void'(push_random(streams[random.below(streams.size())], 6000, 10));
        pdus++;
      end
      if (round % 2 == 1)
        read_counters();
      cycles(2500);
      if (round == 3 && ready_seen && in_ready)
        error("in_ready stays high with out_ready and credits withheld for 2,500 cycles");
      ready_mode = 2;
      ready_percent = 80;
      credit_mode = 1;
      wait_sent(20000);
      unloaded_traffic(streams);
    end
    finish_test();
    verdict();
  endtask

  // Once the backlog has drained, traffic with out_ready high must meet the latency bound again
  task automatic unloaded_traffic(int streams[$]);
    drain();
    for (int index = 0; index < 12; index++)
      void'(push_random(streams[random.below(streams.size())], 3000, 10));
    wait_sent();
  endtask

  // Framing errors of each kind, with and without an open record, then the error state and its clearing
  task automatic framing_case(int sid, int kind);
    case (kind)
      // Header checks
      0: void'(push_pdu(sid, 8'h05, 0, 7, 0, 7, 24));
      1: void'(push_pdu(sid, 8'h05, 1, 24, 0, 26, 24));
      2: void'(push_pdu(sid, 8'h05, 0, 24, 0, 40, 40));
      3: void'(push_pdu(sid, 8'h06, 1, 24, 26, 100, 96));
      4: void'(push_pdu(sid, 8'h06, 3, 24, 28, 32, 24));
      // Short: in_last below L on the first beat, and on a later beat
      5: void'(push_pdu(sid, 8'h06, 1, 24, 28, 128, 20));
      6: void'(push_pdu(sid, 8'h06, 3, 24, 28, 232, 150));
      // Late: a beat past L, on the first beat and on a later one
      7: void'(push_pdu(sid, 8'h05, 0, 24, 0, 24, 30));
      8: void'(push_pdu(sid, 8'h06, 0, 24, 24, 100, 120));
      // A beat that reaches L without in_last
      9: void'(push_pdu(sid, 8'h06, 0, 24, 24, 64, 96));
      // Short after a split at the record limit
      10: void'(push_pdu(sid, 8'h06, 3, 24, 28, 20000, 18000));
      // Bad header with PLEN far past the limit
      11: void'(push_pdu(sid, 8'h06, 3, 24, 20, 32'hFFFF_FFF0, 64));
      // PLEN and PDO four short of HLEN + H, at header lengths with bit 2 set
      12: begin
        int hlen;
        hlen = random.range(8, 160) | 4;
        void'(push_pdu(sid, 8'h05, 1, hlen, 0, hlen, hlen));
      end
      default: begin
        int hlen;
        hlen = random.range(8, 160) | 4;
        void'(push_pdu(sid, 8'h06, 1, hlen, hlen + 3, hlen + 60, hlen + 56));
      end
    endcase
  endtask

  task automatic test_framing();
    watchdog_cycles = 40000;
    power_up();
    credit_mode = 1;
    ready_mode = 0;
    set_granule(2);
    for (int kind = 0; kind < 14; kind++) begin
      int fresh;
      int open;
      fresh = 500 + 2 * kind;
      open = 501 + 2 * kind;

      // No open record: a zero-length error descriptor
      framing_case(fresh, kind);
      // An open coalesced record closes with the error flag
      stream_write(open, 1);
      void'(push_shaped(open, 8'h07, 1, 1, 24, 0, random.range(1, 400)));
      framing_case(open, kind);

      // The error state drops whole PDUs until a write clears it
      void'(push_shaped(fresh, 8'h05, 1, 0, 24, 0, 0));
      void'(push_shaped(open, 8'h06, 1, 1, 24, 0, 300, 0, 20));
      if (kind % 3 == 0)
        read_counters();
      stream_write(fresh, 0, 1);
      stream_write(open, 1, kind % 2, 1);
      void'(push_shaped(fresh, 8'h05, 1, 0, 24, 0, 0));
      void'(push_shaped(open, 8'h05, 1, 0, 24, 0, 0));
      stream_write(open, 0, 1);
      void'(push_shaped(open, 8'h07, 0, 1, 24, 0, 33));
    end
    read_counters();
    finish_test();
    verdict();
  endtask

  // First egress transfer after an edge, or 0 when none comes within limit edges
  function automatic longint first_transfer_after(longint after, int limit);
    for (longint clock_edge = after + 1; clock_edge <= after + limit && history.known(clock_edge); clock_edge++)
      if (history.transfers_between(clock_edge, clock_edge) > 0)
        return clock_edge;
    return 0;
  endfunction

  // One-beat PDUs 40 cycles apart find the engine empty, so each is sent exactly 10 edges after it was taken
  task automatic empty_path_latency();
    int first;
    int late;
    wait_sent();
    cycles(40);
    first = board.model.packets.size();
    for (int index = 0; index < 8; index++)
      void'(push_shaped(300 + index, 8'h05, index % 2, 0, 8 + 3 * index, 0, 0, 40));
    wait_sent();
    cycles(40);
    late = 0;
    for (int index = 0; index < 8; index++) begin
      longint taken;
      longint sent;
      taken = taken_at(first, index);
      sent = first_transfer_after(taken, 40);
      if (sent != taken + 10) begin
        late++;
        error($sformatf("empty path: stream %0d PDU taken at edge %0d was first sent at edge %0d, expected %0d",
                        300 + index, taken, sent, taken + 10));
      end
    end
    $display("bench: empty path, %0d of 8 one-beat PDUs sent 10 edges after they were taken", 8 - late);
  endtask

  // Inserted beats and the 14-cycle bound
  task automatic test_insertion();
    watchdog_cycles = 50000;
    power_up();
    credit_mode = 1;
    ready_mode = 0;
    empty_path_latency();

    // Review case 2: back-to-back small PDUs at granule 32, and pauses inside PDUs
    set_granule(2);
    for (int index = 0; index < 200; index++)
      void'(push_shaped(index % 7, 8'h05, 1, 0, 24, 0, 0));
    for (int index = 0; index < 100; index++)
      void'(push_shaped(20 + index % 5, 8'h07, 1, 1, 24, 0, random.range(1, 40)));
    for (int sid = 30; sid < 34; sid++)
      stream_write(sid, 1);
    for (int index = 0; index < 200; index++)
      void'(push_shaped(30 + index % 4, 8'h05, 1, 0, 24, 0, 0));
    for (int index = 0; index < 60; index++)
      void'(push_shaped(40 + index % 3, 8'h04, 1, 1, 72, 0, random.range(40, 600), 0, 30));

    // Review case 3: a two-beat rule-2 trailer ahead of a full first beat at granule 32
    for (int offset = 0; offset < 6; offset++) begin
      stream_write(50 + offset, 1);
      void'(push_plen(50 + offset, 16352 + offset, 30));
      void'(push_plen(50 + offset, 100, 30));
    end
    // a split in a PDU's last beat without coalescing
    for (int offset = 1; offset <= 30; offset += 3)
      void'(push_plen(60 + offset, 16384 + offset, 20));
    // PLEN 36 with both digests, back to back
    for (int index = 0; index < 60; index++)
      void'(push_plen(100 + index % 6, 36));

    // Header lengths other than 24 and 72, so that HDGST and the data offset fall on every lane
    for (int index = 0; index < 90; index++)
      void'(push_shaped(140 + index % 8, 8'h07, random.chance(70), random.chance(60), random.range(8, 200),
                        random.below(13), random.chance(30) ? 0 : random.range(1, 300)));

    // Case d: two 32-byte PDUs of streams with 16,360-byte open records, in consecutive cycles
    for (int round = 0; round < 3; round++) begin
      int first;
      int second;
      first = 200 + 2 * round;
      second = 201 + 2 * round;
      stream_write(first, 1);
      stream_write(second, 1);
      void'(push_plen(first, 16360 - round, 30));
      void'(push_plen(second, 16360 + round, 30));
      void'(push_shaped(first, 8'h06, 1, 1, 24, 0, 8, 60));
      void'(push_shaped(second, 8'h06, 1, 1, 24, 0, 8));
      stream_write(first, 0, 0, 0, 60);
      stream_write(second, 0);
    end
    finish_test();
    for (int round = 0; round < 3; round++)
      note_pairs("case d", 200 + 2 * round, 201 + 2 * round, 0);
    verdict();
  endtask

  // One-beat PDUs round robin over coalescing streams make one egress beat each, so the ingress takes one a cycle
  task automatic one_beat_rate(string name, int streams[$], int pdus);
    longint window_start;
    longint window_end;
    longint rate;
    ready_mode = 0;
    credit_mode = 1;
    for (int index = 0; index < pdus; index++)
      void'(push_shaped(streams[index % streams.size()], 8'h05, 0, 0, 24, 0, 0));
    cycles(100);
    window_start = edge_count;
    while (ingress_queue.size() > 0)
      @(posedge core_clk);
    window_end = edge_count;
    rate = longint'(history.transfers_between(window_start + 1, window_end)) * 1000 / (window_end - window_start);
    $display("bench: %s, %0d egress beats per 1,000 cycles", name, rate);
    if (rate < 990)
      error($sformatf("%s: %0d egress beats per 1,000 cycles from one-beat PDUs of coalescing streams, below 990",
                      name, rate));
    drain();
  endtask

  // Context banks: round robin over 16 streams, all on one bank, and a window entry beside a direct write
  task automatic banks_traffic(int pattern, int pdus, output longint rate);
    longint window_start;
    longint window_end;
    longint taken;
    for (int index = 0; index < pdus; index++) begin
      int sid;
      case (pattern)
        0: sid = index % 16;
        1: sid = 4 * (index % 16);
        default: begin
          int choice;
          choice = random.below(10);
          sid = (choice < 4) ? 4 : (choice < 7) ? 0 : 4 * random.range(2, 6);
        end
      endcase
      if (pattern == 2 && random.chance(30))
        void'(push_shaped(sid, 8'h07, 0, random.chance(50), 24, 0, random.range(9, 40)));
      else
        void'(push_shaped(sid, 8'h05, 0, 0, 24, 0, 0));
      if (pattern == 2 && random.chance(3))
        stream_write(sid, sid != 0, 0, random.chance(50));
    end
    cycles(100);
    window_start = edge_count;
    taken = ingress_beats;
    while (ingress_queue.size() > 0)
      @(posedge core_clk);
    window_end = edge_count;
    rate = longint'(history.transfers_between(window_start + 1, window_end)) * 1000 / (window_end - window_start);
    $display("bench: banks pattern %0d, %0d ingress and %0d egress beats per 1,000 cycles", pattern,
             (ingress_beats - taken) * 1000 / (window_end - window_start), rate);
    drain();
  endtask

  // One-beat PDUs at given edges from the first, on fresh records and sequence numbers
  task automatic window_case(string name, int streams[$], int edges[$]);
    int first;
    bit spaced;
    stream_write(0, 0, 0, 1);
    stream_write(4, 0, 0, 1);
    wait_sent();
    cycles(40);
    foreach (streams[index])
      void'(push_shaped(streams[index], 8'h05, 0, 0, 24, 0, 0, (index == 0) ? 0 : edges[index] - edges[index - 1] - 1));
    wait_sent();
    cycles(40);
    first = board.model.packets.size() - streams.size();
    spaced = 1;
    foreach (streams[index])
      if (board.model.packets[first + index].beat_edge[0] - board.model.packets[first].beat_edge[0] != edges[index])
        spaced = 0;
    if (spaced)
      $display("bench: window case, %s: taken at the planned edges", name);
    else
      $display("bench: window case, %s: in_ready moved the transfers off the planned edges", name);
  endtask

  // One-beat PDUs round robin over 16 fresh coalescing streams of one bank, on each bank in turn and then on
  // bank 0 again. Flushes are off so that nothing else takes a cycle. Every run must come within 25 beats per
  // 1,000 cycles of the first, which a window entry left behind by an earlier run would lower.
  task automatic one_bank_rates();
    longint rates[$];
    set_flush_age(0);
    for (int run = 0; run < 5; run++) begin
      int bank;
      int streams[$];
      longint window_start;
      longint window_end;
      bank = run % 4;
      streams = {};
      for (int index = 0; index < 16; index++)
        streams.push_back(bank + 4 * (16 * run + 80 + index));
      foreach (streams[index])
        stream_write(streams[index], 1);
      wait_sent();
      cycles(20);
      for (int index = 0; index < 600; index++)
        void'(push_shaped(streams[index % 16], 8'h05, 0, 0, 24, 0, 0));
      cycles(50);
      window_start = edge_count;
      while (ingress_queue.size() > 0)
        @(posedge core_clk);
      window_end = edge_count;
      rates.push_back(longint'(history.transfers_between(window_start + 1, window_end)) * 1000 /
                      (window_end - window_start));
      drain();
      foreach (streams[index])
        stream_write(streams[index], 0);
      wait_sent();
    end
    set_flush_age(2);
    $display("bench: one-bank runs on banks 0, 1, 2, 3 and 0 gave %0d, %0d, %0d, %0d and %0d egress beats per 1,000 cycles",
             rates[0], rates[1], rates[2], rates[3], rates[4]);
    foreach (rates[index])
      if (rates[index] < rates[0] - 25 || rates[index] > rates[0] + 25)
        error($sformatf("one-bank run %0d on bank %0d gave %0d egress beats per 1,000 cycles, the first %0d",
                        index, index % 4, rates[index], rates[0]));
  endtask

  // Edge at which a packet counted from first was taken
  function automatic longint taken_at(int first, int offset);
    return board.model.packets[first + offset].beat_edge[0];
  endfunction

  // Every stream in groups of 16 consecutive stream IDs, with idle flushes off. Each stream takes a coalescing
  // write right ahead of its first one-beat PDU, then the group gets seven rounds of one-beat PDUs. Every item
  // makes at most one egress beat, so the rounds must go at 990 beats per 1,000 cycles or better. The groups
  // differ only in their stream IDs, so after the first, which starts from idle, each must take its writes and
  // first PDUs in as many cycles as the second. The ingress paces from its own copies of each stream's
  // coalescing setting and near-full state, and a wrong bit in either shows here as a stall.
  task automatic every_stream_rates();
    int first;
    int offset;
    int group_size[$];
    int group_offset[$];
    longint reference;
    int slow_groups;
    set_flush_age(0);
    wait_sent();
    cycles(40);
    first = board.model.packets.size();
    offset = 0;
    for (int base = 0; base < CONFIG_SID; base += 16) begin
      int size;
      size = (base + 16 > CONFIG_SID) ? CONFIG_SID - base : 16;
      group_size.push_back(size);
      group_offset.push_back(offset);
      for (int index = 0; index < size; index++) begin
        stream_write(base + index, 1);
        void'(push_shaped(base + index, 8'h05, 0, 0, 24, 0, 0));
      end
      for (int round = 0; round < 7; round++)
        for (int index = 0; index < size; index++)
          void'(push_shaped(base + index, 8'h05, 0, 0, 24, 0, 0));
      offset += 9 * size;
    end
    wait_sent();
    cycles(40);

    reference = -1;
    slow_groups = 0;
    foreach (group_size[group]) begin
      int size;
      int start;
      longint writes;
      longint rounds;
      size = group_size[group];
      start = first + group_offset[group];
      writes = taken_at(start, 2 * size - 1) - taken_at(start, 0) + 1;
      rounds = taken_at(start, 9 * size - 1) - taken_at(start, 2 * size) + 1;
      if (7 * size * 1000 < 990 * rounds) begin
        slow_groups++;
        error($sformatf("streams %0d to %0d: %0d one-beat PDUs of coalescing streams took %0d cycles",
                        16 * group, 16 * group + size - 1, 7 * size, rounds));
      end
      if (group == 1)
        reference = writes;
      else if (group > 1 && size == 16 && writes != reference)
        error($sformatf("streams %0d to %0d: writes and first PDUs took %0d cycles, streams 16 to 31 %0d",
                        16 * group, 16 * group + 15, writes, reference));
    end
    $display("bench: every stream, writes and first PDUs of a group of 16 in %0d cycles, %0d groups slow",
             reference, slow_groups);
  endtask

  // Records near their limit, one stream against every other. A coalescing stream is kept within 1,024 bytes of
  // the record limit and takes an 8-byte PDU ahead of a one-beat PDU of each other stream in turn. That PDU comes
  // two to five cycles later, while the near-full record's PDU is still in the pipeline. Three coalescing streams
  // follow back to back with 8-byte PDUs, so that an over-estimate of the one-beat PDU's egress beats delays them.
  // The near-full record is refilled whenever rule 2 is close. Away from the refills every pair with the same gap
  // must be taken in the same number of cycles, since only the stream ID of the one-beat PDU changes.
  task automatic near_full_pairs();
    localparam int FULL_SID = CONFIG_SID - 1;
    localparam int FILL = 15400;
    int first;
    int offset;
    int pair_offset[$];
    int room;
    longint reference[4];
    int uneven;
    stream_write(FULL_SID, 1);
    wait_sent();
    cycles(40);
    first = board.model.packets.size();
    offset = 0;
    room = 0;
    for (int sid = 0; sid < FULL_SID - 3; sid++) begin
      if (room < 8) begin
        void'(push_plen(FULL_SID, FILL));
        offset++;
        room = RECORD_LIMIT - FILL;
      end
      else if (room < RECORD_LIMIT - FILL - 8 && room >= 16 && sid + 1 < FULL_SID - 3)
        pair_offset.push_back(offset);
      void'(push_shaped(FULL_SID, 8'h05, 0, 0, 8, 0, 0));
      void'(push_shaped(sid, 8'h05, 0, 0, 24, 0, 0, 2 + sid % 4));
      for (int filler = 1; filler <= 3; filler++)
        void'(push_shaped(FULL_SID - filler, 8'h05, 0, 0, 8, 0, 0));
      offset += 5;
      room -= 8;
    end
    wait_sent();
    cycles(40);

    reference = '{-1, -1, -1, -1};
    uneven = 0;
    foreach (pair_offset[index]) begin
      longint spacing;
      int sid;
      sid = board.model.packets[first + pair_offset[index] + 1].sid;
      spacing = taken_at(first, pair_offset[index] + 5) - taken_at(first, pair_offset[index]);
      if (reference[sid % 4] < 0)
        reference[sid % 4] = spacing;
      else if (spacing != reference[sid % 4]) begin
        uneven++;
        error($sformatf("stream %0d: a one-beat PDU behind the near-full record of %0d took %0d cycles, others %0d",
                        sid, FULL_SID, spacing, reference[sid % 4]));
      end
    end
    $display("bench: near-full pairs, %0d of %0d taken alike, in %0d to %0d cycles by gap",
             pair_offset.size() - uneven, pair_offset.size(), reference[0], reference[3]);
  endtask

  task automatic test_banks();
    longint round_robin;
    longint one_bank;
    longint mixed;
    watchdog_cycles = 70000;
    power_up();
    credit_mode = 1;
    ready_mode = 0;
    for (int sid = 0; sid < 64; sid++)
      stream_write(sid, 1);
    stream_write(64, 0);
    wait_sent();
    one_bank_rates();
    every_stream_rates();
    near_full_pairs();

    // Back to coalescing on streams 0 to 63 alone, with idle flushes on
    drain();
    for (int sid = 0; sid < CONFIG_SID; sid++)
      stream_write(sid, sid < 64);
    set_flush_age(2);
    wait_sent();

    // Review case 7: one-beat PDUs round robin over 16 streams on all four banks, then all on bank 0
    banks_traffic(0, 4000, round_robin);
    if (round_robin < 990)
      error($sformatf("one-beat PDUs of coalescing streams round robin gave %0d egress beats per 1,000 cycles, below 990",
                      round_robin));
    banks_traffic(1, 2000, one_bank);
    // Case b: streams 0 and 4 interleaved with other bank-0 streams
    banks_traffic(2, 2000, mixed);
    for (int sid = 0; sid < 64; sid++)
      stream_write(sid, 0);

    // Counterexamples of the context pipeline model, with their transfer spacing (tests/cases/model_*.txt)
    window_case("a direct write takes the bank from another stream's drain", '{0, 4, 4, 0, 4}, '{0, 1, 3, 10, 11});
    window_case("a direct write and a drain meet on one bank", '{0, 0, 4, 0, 4}, '{0, 1, 3, 10, 11});
    window_case("a stale copy of a stream written straight to its bank", '{0, 0, 4, 0}, '{0, 1, 3, 5});
    read_counters();
    finish_test();
    $display("FIGURE roundrobin_beats_per_kcycle %0d", round_robin);
    $display("FIGURE onebank_beats_per_kcycle %0d", one_bank);
    if (one_bank == 0)
      error("one-bank traffic made no progress");
    verdict();
  endtask

  // Egress rate of one-beat PDUs round robin over the given streams
  task automatic one_beat_measure(int streams[$], int pdus, output longint rate);
    longint window_start;
    longint window_end;
    for (int index = 0; index < pdus; index++)
      void'(push_shaped(streams[index % streams.size()], 8'h05, 0, 0, 24, 0, 0));
    cycles(100);
    window_start = edge_count;
    while (ingress_queue.size() > 0)
      @(posedge core_clk);
    window_end = edge_count;
    rate = longint'(history.transfers_between(window_start + 1, window_end)) * 1000 / (window_end - window_start);
    drain();
  endtask

  // Back-to-back one-beat PDUs of 16 coalescing streams spread over the four banks, at each padding granule, held
  // to the sustained rate of one beat a cycle. Outside sign-off's bench.
  task automatic test_rates();
    int streams[$];
    int granules[3];
    longint rate;
    watchdog_cycles = 40000;
    granules = '{1, 16, 32};
    power_up();
    credit_mode = 1;
    ready_mode = 0;
    set_flush_age(0);
    for (int sid = 0; sid < 16; sid++)
      streams.push_back(sid);
    foreach (streams[index])
      stream_write(streams[index], 1);
    for (int code = 0; code < 3; code++) begin
      set_granule(code);
      wait_sent();
      one_beat_measure(streams, 1000, rate);
      $display("FIGURE coalescing_granule%0d_beats_per_kcycle %0d", granules[code], rate);
      if (rate < 990)
        error($sformatf("one-beat PDUs of coalescing streams at granule %0d gave %0d egress beats per 1,000 cycles, below 990",
                        granules[code], rate));
    end
    foreach (streams[index])
      stream_write(streams[index], 0);
    finish_test();
    verdict();
  endtask
