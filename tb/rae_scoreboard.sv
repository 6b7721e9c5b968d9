// Egress and descriptor checks against the reference model
package rae_scoreboard;

  import rae_model::*;

  localparam int LATENCY_LIMIT = 14;
  localparam int REPORT_LIMIT = 40;

  int error_count = 0;

  function automatic void error(string text);
    if (error_count < REPORT_LIMIT)
      $display("BENCH ERROR %s", text);
    error_count++;
  endfunction

  // out_ready, out_valid and egress transfers of every edge, as running counts
  class edge_history;
    int ready_low[$];
    int transfers[$];
    longint idle_edge[$];

    function new();
      ready_low.push_back(0);
      transfers.push_back(0);
      idle_edge.push_back(0);
    endfunction

    // Edges count from 1, and entry n covers edges 1 to n
    function void record(longint clock_edge, bit ready, bit transfer, bit valid);
      while (ready_low.size() <= clock_edge) begin
        ready_low.push_back(ready_low[ready_low.size() - 1]);
        transfers.push_back(transfers[transfers.size() - 1]);
        idle_edge.push_back(idle_edge[idle_edge.size() - 1]);
      end
      ready_low[clock_edge] = ready_low[clock_edge - 1] + (ready ? 0 : 1);
      transfers[clock_edge] = transfers[clock_edge - 1] + (transfer ? 1 : 0);
      idle_edge[clock_edge] = valid ? idle_edge[clock_edge - 1] : clock_edge;
    endfunction

    // The latency bound holds for a byte taken at an edge when out_ready was high at every edge from the last one
    // with out_valid low (the backlog drained) to the byte's deadline
    function bit unloaded(longint taken, longint deadline);
      return ready_high(idle_edge[taken], deadline);
    endfunction

    function bit known(longint clock_edge);
      return clock_edge < ready_low.size();
    endfunction

    // out_ready was high at every edge after first up to last
    function bit ready_high(longint first, longint last);
      if (!known(last))
        return 0;
      return ready_low[last] == ready_low[first];
    endfunction

    function int ready_low_between(longint first, longint last);
      if (first < 1)
        first = 1;
      return ready_low[last] - ready_low[first - 1];
    endfunction

    function int transfers_between(longint first, longint last);
      return transfers[last] - transfers[first - 1];
    endfunction
  endclass

  class egress_beat;
    longint clock_edge;
    int index;
    int sid;
    logic [255:0] data;
    int count;
    bit sor;
    bit eor;

    function int lane(int number);
      return data[8 * number +: 8];
    endfunction
  endclass

  class observed_descriptor;
    longint clock_edge;
    int index;
    logic [63:0] value;
    expected_descriptor match;
  endclass

  class flush_event;
    int sid;
    longint last_edge;
    int flush_age;
    expected_descriptor descriptor;
  endclass

  class flush_window;
    longint first_edge;
    longint last_edge;
    bit lower;
    bit upper;
    bit forbid;
  endclass

  class rate_event;
    int position;
    longint first_out;
    longint last_out;
    int beats_out;
  endclass

  class scoreboard;
    reference_model model;
    edge_history history;
    egress_beat beats[$];
    int stream_beats[int][$];
    observed_descriptor descriptors[$];
    int stream_descriptors[int][$];
    flush_event flushes[$];
    rate_event rates[int];
    flush_window flush_windows[$];
    real tick_cycles;
    stream_framer framers[int];
    int max_latency;
    longint latency_bytes;
    longint late_bytes;
    longint measured_bytes;
    int idle_flush_count;

    // Walk state of one stream
    int sid;
    stream_framer framer;
    int beat_next;
    int descriptor_next;
    int item_next;
    int expected_next;
    bit broken;
    bit beats_ended;

    function new(edge_history history);
      this.history = history;
      model = new();
      max_latency = 0;
      latency_bytes = 0;
      late_bytes = 0;
      measured_bytes = 0;
      idle_flush_count = 0;
      tick_cycles = 1000.0;
    endfunction

    function void egress(longint clock_edge, int sid, logic [255:0] data, int count, bit sor, bit eor);
      egress_beat beat;
      beat = new();
      beat.clock_edge = clock_edge;
      beat.index = beats.size();
      beat.sid = sid;
      beat.data = data;
      beat.count = count;
      beat.sor = sor;
      beat.eor = eor;
      if (!stream_beats.exists(sid))
        stream_beats[sid] = {};
      stream_beats[sid].push_back(beat.index);
      beats.push_back(beat);
    endfunction

    function void descriptor(longint clock_edge, logic [63:0] value);
      observed_descriptor observed;
      int stream;
      observed = new();
      observed.clock_edge = clock_edge;
      observed.index = descriptors.size();
      observed.value = value;
      observed.match = null;
      descriptors.push_back(observed);
      if (value[27:26] == 2'd0) begin
        stream = value[25:16];
        if (!stream_descriptors.exists(stream))
          stream_descriptors[stream] = {};
        stream_descriptors[stream].push_back(observed.index);
      end
    endfunction

    function string where(egress_beat beat);
      return $sformatf("stream %0d egress beat %0d at edge %0d", beat.sid, beat.index, beat.clock_edge);
    endfunction

    function int beats_left();
      return stream_beats.exists(sid) ? stream_beats[sid].size() - beat_next : 0;
    endfunction

    function int descriptors_left();
      return stream_descriptors.exists(sid) ? stream_descriptors[sid].size() - descriptor_next : 0;
    endfunction

    function egress_beat next_beat(int ahead);
      return beats[stream_beats[sid][beat_next + ahead]];
    endfunction

    function observed_descriptor next_descriptor();
      return descriptors[stream_descriptors[sid][descriptor_next]];
    endfunction

    // A partial beat inside a segment needs a pause of the ingress between its last byte and the next
    function bit paused(egress_item item, int end_position);
      longint earlier;
      longint later;
      earlier = -1;
      later = -1;
      for (int index = end_position - 1; index >= 0 && earlier < 0; index--)
        earlier = item.origin[index];
      for (int index = end_position; index < item.size() && later < 0; index++)
        later = item.origin[index];
      if (later < 0)
        return 0;
      if (earlier < 0)
        return 1;
      return later >= earlier + 2;
    endfunction

    // 1 when the item matched, 0 when the observed beats ran out, -1 on a mismatch
    function int match_item(egress_item item);
      int position;
      int previous;
      position = 0;
      previous = -1;
      while (position < item.size()) begin
        egress_beat beat;
        if (beats_left() == 0)
          return 0;
        beat = next_beat(0);
        if (position + beat.count > item.size()) begin
          error($sformatf("%s holds %0d bytes but its %s (seq %0d) has %0d left", where(beat), beat.count,
                          item.trailer ? "trailer" : "segment", item.seq, item.size() - position));
          return -1;
        end
        for (int lane = 0; lane < beat.count; lane++)
          if (beat.lane(lane) != item.bytes[position + lane]) begin
            error($sformatf("%s lane %0d is %02h, expected %02h (%s byte %0d of %0d, record seq %0d)", where(beat),
                            lane, beat.lane(lane), item.bytes[position + lane], item.trailer ? "trailer" : "segment",
                            position + lane, item.size(), item.seq));
            return -1;
          end
        if (beat.sor != (position == 0 && item.starts_record))
          error($sformatf("%s has out_sor %0d, expected %0d", where(beat), beat.sor, !beat.sor));
        if (beat.eor != (position + beat.count == item.size() && item.ends_record))
          error($sformatf("%s has out_eor %0d, expected %0d", where(beat), beat.eor, !beat.eor));
        if (previous >= 0 && beat.index != previous + 1)
          error($sformatf("%s continues a %s after beat %0d of another stream", where(beat),
                          item.trailer ? "trailer" : "segment", beat.index - 1));
        if (beat.count < 32 && position + beat.count < item.size() && !paused(item, position + beat.count))
          error($sformatf("%s is partial (%0d bytes) inside a %s with no ingress pause", where(beat), beat.count,
                          item.trailer ? "trailer" : "segment"));
        for (int lane = 0; lane < beat.count; lane++) begin
          longint origin;
          origin = item.origin[position + lane];
          if (origin >= 0) begin
            longint latency;
            latency = beat.clock_edge - origin;
            latency_bytes++;
            if (latency <= 0)
              error($sformatf("%s carries a byte taken at edge %0d", where(beat), origin));
            if (history.unloaded(origin, origin + LATENCY_LIMIT)) begin
              measured_bytes++;
              if (latency > max_latency)
                max_latency = latency;
              if (latency > LATENCY_LIMIT) begin
                late_bytes++;
                if (late_bytes <= 3)
                  error($sformatf("%s sends a byte taken at edge %0d after %0d cycles (out_ready low at %0d of the 300 edges before)",
                                  where(beat), origin, latency, history.ready_low_between(origin - 300, origin)));
              end
            end
          end
        end
        if (rates.exists(item.position)) begin
          rate_event rate;
          rate = rates[item.position];
          if (rate.beats_out == 0)
            rate.first_out = beat.clock_edge;
          rate.last_out = beat.clock_edge;
          rate.beats_out++;
        end
        beat_next++;
        position += beat.count;
        previous = beat.index;
      end
      return 1;
    endfunction

    function void consume();
      while (!broken && !beats_ended && item_next < framer.items.size()) begin
        int result;
        result = match_item(framer.items[item_next]);
        if (result < 0)
          broken = 1;
        else if (result == 0)
          beats_ended = 1;
        else
          item_next++;
      end
      while (!broken && expected_next < framer.descriptors.size() && descriptors_left() > 0) begin
        expected_descriptor expected;
        observed_descriptor observed;
        expected = framer.descriptors[expected_next];
        observed = next_descriptor();
        if (observed.value != expected.value) begin
          error($sformatf("descriptor %0d at edge %0d is %s, expected %s", observed.index, observed.clock_edge,
                          describe_descriptor(observed.value), describe_descriptor(expected.value)));
          broken = 1;
        end
        else begin
          observed.match = expected;
          expected.observed_index = observed.index;
          expected_next++;
          descriptor_next++;
        end
      end
    endfunction

    // Bytes of the trailer that starts at the next observed beat, or -1
    function int observed_trailer();
      int total;
      total = 0;
      for (int ahead = 0; ahead < beats_left(); ahead++) begin
        egress_beat beat;
        beat = next_beat(ahead);
        total += beat.count;
        if (beat.eor)
          return total;
      end
      return -1;
    endfunction

    // Whether the next outputs of the stream show an idle flush before packet (null at the end), and its granule
    function bit flush_before(ingress_packet packet, int low_position, int high_position, output int granule_code);
      int codes[$];
      int first;
      int trailer;
      bit evidence;
      logic [63:0] value;
      model.granules_between(low_position, high_position, codes);
      granule_code = model.granule_for(high_position);
      evidence = 0;
      first = (packet == null) ? FIRST_NOTHING : framer.first_output(packet);
      trailer = -1;
      value = '0;

      // A stream write closes the record itself, unless the close left before the write was taken
      if (packet != null && packet.sid == CONFIG_SID) begin
        if (beats_left() > 0) begin
          evidence = next_beat(0).lane(0) == CONTENT_TYPE && next_beat(0).clock_edge <= packet.beat_edge[0];
          trailer = observed_trailer();
        end
        else if (descriptors_left() > 0) begin
          value = next_descriptor().value;
          evidence = value[27:26] == 2'd0 && value[29] && next_descriptor().clock_edge <= packet.beat_edge[0];
        end
      end
      else if (beats_left() > 0 && first != FIRST_TRAILER) begin
        evidence = (next_beat(0).lane(0) == CONTENT_TYPE);
        trailer = observed_trailer();
      end
      else if (descriptors_left() > 0) begin
        value = next_descriptor().value;
        if (value[27:26] == 2'd0 && value[29] && !value[15]) begin
          if (first != FIRST_SEGMENT)
            evidence = 1;
          else
            foreach (codes[index])
              if (record_length(framer.count, codes[index]) == value[14:0])
                evidence = 1;
        end
      end
      if (!evidence)
        return 0;
      foreach (codes[index]) begin
        if (trailer >= 0 && record_length(framer.count, codes[index]) == framer.count + trailer)
          granule_code = codes[index];
        if (trailer < 0 && value[29] && record_length(framer.count, codes[index]) == value[14:0])
          granule_code = codes[index];
      end
      return 1;
    endfunction

    function void walk(int stream, bit complete);
      int positions[$];
      sid = stream;
      framer = new(stream);
      framers[stream] = framer;
      beat_next = 0;
      descriptor_next = 0;
      item_next = 0;
      expected_next = 0;
      broken = 0;
      beats_ended = 0;
      if (model.stream_packets.exists(stream))
        positions = model.stream_packets[stream];
      for (int step = 0; step <= positions.size() && !broken; step++) begin
        ingress_packet packet;
        int low;
        int high;
        int granule_code;
        packet = (step < positions.size()) ? model.packets[positions[step]] : null;
        low = (step > 0) ? positions[step - 1] : -1;
        high = (packet != null) ? packet.position : model.packets.size();
        if (framer.open && flush_before(packet, low, high, granule_code)) begin
          flush_event flush;
          flush = new();
          flush.sid = stream;
          flush.descriptor = framer.apply_flush(granule_code, low, high);
          flush.last_edge = (low >= 0) ? model.packets[low].last_edge() : -1;
          flush.flush_age = model.flush_age_for(low + 1);
          flushes.push_back(flush);
          idle_flush_count++;
          consume();
        end
        if (packet == null)
          break;
        if (packet.sid == CONFIG_SID)
          framer.apply_write(packet, model.granule_for(packet.position), low);
        else
          framer.apply_pdu(packet, model.granule_for(packet.position));
        consume();
      end
      if (broken)
        return;
      if (complete && item_next < framer.items.size())
        error($sformatf("stream %0d: %s of record seq %0d never left (%0d items missing)", stream,
                        framer.items[item_next].trailer ? "trailer" : "segment", framer.items[item_next].seq,
                        framer.items.size() - item_next));
      if (complete && expected_next < framer.descriptors.size())
        error($sformatf("stream %0d: descriptor %s never left (%0d missing)", stream,
                        describe_descriptor(framer.descriptors[expected_next].value),
                        framer.descriptors.size() - expected_next));
      if (!beats_ended && beats_left() > 0)
        error($sformatf("%s was not expected (%0d extra beats)", where(next_beat(0)), beats_left()));
      if (descriptors_left() > 0)
        error($sformatf("descriptor %0d at edge %0d, %s, was not expected", next_descriptor().index,
                        next_descriptor().clock_edge, describe_descriptor(next_descriptor().value)));
    endfunction

    // Records and splits among the fixed-place descriptors ahead of a key
    function void fixed_counts(longint key, output int records, output int splits);
      records = 0;
      splits = 0;
      foreach (framers[stream])
        foreach (framers[stream].descriptors[index]) begin
          expected_descriptor expected;
          expected = framers[stream].descriptors[index];
          if (!expected.floating() && expected.key < key) begin
            records++;
            if (expected.split)
              splits++;
          end
        end
    endfunction

    function void check_counter(observed_descriptor observed, ingress_packet packet, int idle_before, int write_before);
      logic [31:0] counts[COUNTERS];
      int records;
      int splits;
      int counter;
      logic [63:0] expected;
      bit good;
      model.packet_counts(packet.position, counts);
      fixed_counts(longint'(packet.position) * KEY_STEP, records, splits);
      counts[COUNT_RECORDS] = records + idle_before + write_before;
      counts[COUNT_SPLITS] = splits;
      counts[COUNT_FLUSHES] = idle_before;
      counter = packet.target;
      expected = counter_descriptor(counter, (counter < COUNTERS) ? counts[counter] : 32'd0);
      good = (observed.value == expected);
      // A stream write may find its record already closed by an idle flush
      if (!good && counter == COUNT_FLUSHES)
        for (int extra = 1; extra <= write_before; extra++)
          if (observed.value == counter_descriptor(counter, counts[counter] + extra))
            good = 1;
      if (!good)
        error($sformatf("counter descriptor %0d at edge %0d is %s, expected %s", observed.index, observed.clock_edge,
                        describe_descriptor(observed.value), describe_descriptor(expected)));
    endfunction

    function void check_order(bit complete);
      longint highest;
      longint floor;
      int read_next;
      int idle_before;
      int write_before;
      highest = -1;
      floor = -1;
      read_next = 0;
      idle_before = 0;
      write_before = 0;
      foreach (descriptors[index]) begin
        observed_descriptor observed;
        observed = descriptors[index];
        if (observed.value[27:26] == 2'd1) begin
          if (read_next >= model.counter_reads.size())
            error($sformatf("counter descriptor %0d at edge %0d (%s) answers no counter read", observed.index,
                            observed.clock_edge, describe_descriptor(observed.value)));
          else begin
            longint key;
            key = longint'(model.counter_reads[read_next]) * KEY_STEP;
            if (key <= highest || key < floor)
              error($sformatf("counter descriptor %0d at edge %0d leaves out of ingress order", observed.index,
                              observed.clock_edge));
            highest = key;
            check_counter(observed, model.packets[model.counter_reads[read_next]], idle_before, write_before);
          end
          read_next = read_next + 1;
        end
        else if (observed.match != null) begin
          expected_descriptor expected;
          expected = observed.match;
          if (expected.floating()) begin
            if (highest >= longint'(expected.high_position) * KEY_STEP)
              error($sformatf("descriptor %0d at edge %0d (%s) leaves after descriptors of later ingress beats",
                              observed.index, observed.clock_edge, describe_descriptor(observed.value)));
            if (longint'(expected.low_position + 1) * KEY_STEP > floor)
              floor = longint'(expected.low_position + 1) * KEY_STEP;
            if (expected.idle_flush)
              idle_before++;
            else
              write_before++;
          end
          else begin
            if (expected.key <= highest || expected.key < floor)
              error($sformatf("descriptor %0d at edge %0d (%s) leaves out of ingress order", observed.index,
                              observed.clock_edge, describe_descriptor(observed.value)));
            highest = expected.key;
          end
        end
      end

      // Missing descriptors: any in a finished phase, and any ahead of a later one in a cut phase
      if (read_next < model.counter_reads.size())
        if (complete || longint'(model.counter_reads[read_next]) * KEY_STEP < highest)
          error($sformatf("counter read at ingress packet %0d gave no descriptor (%0d of %0d answered)",
                          model.counter_reads[read_next], read_next, model.counter_reads.size()));
      if (!complete)
        foreach (framers[stream])
          foreach (framers[stream].descriptors[index]) begin
            expected_descriptor expected;
            expected = framers[stream].descriptors[index];
            if (!expected.floating() && expected.observed_index < 0 && expected.key < highest) begin
              error($sformatf("descriptor %s is missing ahead of later ones", describe_descriptor(expected.value)));
              break;
            end
          end
    endfunction

    // Mark a PDU for the one-beat-a-cycle check
    function void watch_rate(int position);
      rate_event rate;
      rate = new();
      rate.position = position;
      rate.beats_out = 0;
      rates[position] = rate;
    endfunction

    function void check_rates();
      foreach (rates[position])
        if (position < model.packets.size())
          check_rate(rates[position], model.packets[position]);
    endfunction

    function void check_rate(rate_event rate, ingress_packet packet);
      int stalls;
      int extra;
      int idle;
      if (!packet.complete || rate.beats_out == 0)
        return;
      stalls = int'(packet.last_edge() - packet.beat_edge[0] + 1) - packet.beats();
      extra = rate.beats_out - packet.beats();
      if (extra < 0)
        extra = 0;
      if (stalls > extra)
        error($sformatf("stream %0d PDU at ingress packet %0d: %0d ingress beats took %0d cycles, %0d stalls for %0d extra egress beats",
                        packet.sid, packet.position, packet.beats(), packet.last_edge() - packet.beat_edge[0] + 1, stalls, extra));
      idle = int'(rate.last_out - rate.first_out + 1) - history.transfers_between(rate.first_out, rate.last_out);
      if (idle > 0)
        error($sformatf("stream %0d PDU at ingress packet %0d: %0d idle egress cycles between its first and last beats",
                        packet.sid, packet.position, idle));
    endfunction

    // Idle flushes of records whose last beat falls in a window: timing, or none at all
    function void watch_flushes(longint first_edge, longint last_edge, bit upper, bit forbid, bit lower = 1);
      flush_window window;
      window = new();
      window.first_edge = first_edge;
      window.last_edge = last_edge;
      window.lower = lower;
      window.upper = upper;
      window.forbid = forbid;
      flush_windows.push_back(window);
    endfunction

    function void check_flush_timing();
      foreach (flushes[index])
        foreach (flush_windows[number])
          if (flushes[index].last_edge >= flush_windows[number].first_edge
              && flushes[index].last_edge <= flush_windows[number].last_edge)
            check_flush(flushes[index], flush_windows[number]);
    endfunction

    function void check_flush(flush_event flush, flush_window window);
      int age;
      longint delay;
      age = (flush.flush_age == 7) ? 6 : flush.flush_age;
      if (window.forbid || age == 0) begin
        error($sformatf("stream %0d was flushed while idle flushes were disabled", flush.sid));
        return;
      end
      if (flush.descriptor.observed_index < 0)
        return;
      delay = descriptors[flush.descriptor.observed_index].clock_edge - flush.last_edge;
      if (window.lower && delay < longint'((age - 1) * tick_cycles))
        error($sformatf("stream %0d flushed %0d cycles after its last beat, before %0d ticks", flush.sid, delay,
                        age - 1));
      if (window.upper && delay > longint'((age + 2) * tick_cycles) + 64)
        error($sformatf("stream %0d flush descriptor came %0d cycles after its last beat, later than %0d us",
                        flush.sid, delay, age + 2));
    endfunction

    // Check one reset phase. A phase cut by a reset only has to be a prefix of what the model expects.
    function void resolve(bit complete);
      int streams[int];
      model.close_phase();
      foreach (model.stream_packets[stream])
        streams[stream] = 1;
      foreach (stream_beats[stream])
        streams[stream] = 1;
      foreach (stream_descriptors[stream])
        streams[stream] = 1;
      foreach (streams[stream])
        walk(stream, complete);
      check_order(complete);
      check_rates();
      check_flush_timing();
      if (late_bytes > 3)
        error($sformatf("%0d bytes in all left later than %0d cycles after their ingress transfer", late_bytes,
                        LATENCY_LIMIT));
    endfunction
  endclass

endpackage
