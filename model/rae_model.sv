// Reference model of the record alignment engine
package rae_model;

  localparam int RECORD_LIMIT = 16384;
  localparam int TAG_BYTES = 16;
  localparam int CONTENT_TYPE = 8'h17;
  localparam int CONFIG_SID = 1023;
  localparam int COUNTERS = 8;
  localparam int CREDIT_LIMIT = 1023;

  // Descriptor order key of an ingress packet, and room for the descriptors that one packet makes
  localparam longint KEY_STEP = 65536;

  // Configuration opcodes and targets
  localparam int OP_GLOBAL_WRITE = 1;
  localparam int OP_STREAM_WRITE = 2;
  localparam int OP_COUNTER_READ = 3;
  localparam int REGISTER_GRANULE = 0;
  localparam int REGISTER_FLUSH_AGE = 1;

  // Counter indices
  localparam int COUNT_PDUS = 0;
  localparam int COUNT_RECORDS = 1;
  localparam int COUNT_SPLITS = 2;
  localparam int COUNT_FLUSHES = 3;
  localparam int COUNT_FRAMING_ERRORS = 4;
  localparam int COUNT_CONFIG_PACKETS = 5;
  localparam int COUNT_CONFIG_ERRORS = 6;
  localparam int COUNT_DROPPED_BEATS = 7;

  // First output of a packet, for flush placement
  localparam int FIRST_NOTHING = 0;
  localparam int FIRST_SEGMENT = 1;
  localparam int FIRST_TRAILER = 2;

  function automatic int granule_bytes(int code);
    case (code & 3)
      0: return 1;
      1: return 16;
      default: return 32;
    endcase
  endfunction

  // Padding of a record with content bytes, never past the record limit
  function automatic int padding(int content, int granule_code);
    int granule;
    int pad;
    granule = granule_bytes(granule_code);
    pad = (granule - ((content + 1) % granule)) % granule;
    if (content + pad > RECORD_LIMIT)
      pad = RECORD_LIMIT - content;
    return pad;
  endfunction

  function automatic int record_length(int content, int granule_code);
    return content + 1 + padding(content, granule_code) + TAG_BYTES;
  endfunction

  function automatic logic [31:0] crc32c_byte(logic [31:0] state, logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int step = 0; step < 8; step++)
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    return next;
  endfunction

  function automatic logic [63:0] record_descriptor(int length, bit error, int sid, bit split, bit flush,
                                                     logic [31:0] seq);
    logic [63:0] value;
    value = '0;
    value[14:0] = length[14:0];
    value[15] = error;
    value[25:16] = sid[9:0];
    value[27:26] = 2'd0;
    value[28] = split;
    value[29] = flush;
    value[63:32] = seq;
    return value;
  endfunction

  function automatic logic [63:0] counter_descriptor(int index, logic [31:0] count);
    logic [63:0] value;
    value = '0;
    value[7:0] = index[7:0];
    value[25:16] = 10'd1023;
    value[27:26] = 2'd1;
    value[63:32] = count;
    return value;
  endfunction

  function automatic string describe_descriptor(logic [63:0] value);
    if (value[27:26] == 2'd1)
      return $sformatf("counter index %0d value %0d (raw %h)", value[7:0], value[63:32], value);
    return $sformatf("record sid %0d length %0d error %0d split %0d flush %0d seq %0d kind %0d (raw %h)",
                     value[25:16], value[14:0], value[15], value[28], value[29], value[63:32], value[27:26], value);
  endfunction

  // A PDU or a configuration packet, as its beats were taken
  class ingress_packet;
    int position;
    int sid;
    bit complete;
    bit marked;
    byte unsigned bytes[$];
    int beat_end[$];
    longint beat_edge[$];

    // Events that the packet causes, for the counters
    bit is_pdu;
    int framing_errors;
    int dropped_beats;
    bit config_good;
    bit config_error;

    // Decoded configuration packet
    int opcode;
    int target;
    logic [31:0] value;

    function new(int position, int sid);
      this.position = position;
      this.sid = sid;
      complete = 0;
      marked = 0;
      is_pdu = (sid != CONFIG_SID);
      framing_errors = 0;
      dropped_beats = 0;
      config_good = 0;
      config_error = 0;
      opcode = 0;
      target = 0;
      value = '0;
    endfunction

    function int beats();
      return beat_end.size();
    endfunction

    function int lane(int index);
      if (index < bytes.size())
        return bytes[index];
      return 0;
    endfunction

    function logic [31:0] word(int first);
      logic [31:0] value;
      for (int index = 0; index < 4; index++)
        value[8 * index +: 8] = 8'(lane(first + index));
      return value;
    endfunction

    function longint last_edge();
      return beat_edge[beat_edge.size() - 1];
    endfunction

    function logic [31:0] digest(int first, int count);
      logic [31:0] state;
      state = 32'hFFFFFFFF;
      for (int index = first; index < first + count; index++)
        state = crc32c_byte(state, bytes[index]);
      return state ^ 32'hFFFFFFFF;
    endfunction
  endclass

  // Expected descriptor, with the place in the ingress order that it belongs to
  class expected_descriptor;
    logic [63:0] value;
    int sid;
    bit counter;
    longint key;
    bit idle_flush;
    bit write_close;
    bit split;
    int low_position;
    int high_position;
    int observed_index;
    int position;

    function new(logic [63:0] value, int sid, longint key);
      this.value = value;
      this.sid = sid;
      this.key = key;
      counter = 0;
      idle_flush = 0;
      write_close = 0;
      split = value[28];
      low_position = -1;
      high_position = -1;
      observed_index = -1;
      position = -1;
    endfunction

    // Flush-flagged closes may stand anywhere in an interval of the ingress order
    function bit floating();
      return idle_flush || write_close;
    endfunction
  endclass

  // A segment or a trailer of one record on the egress
  class egress_item;
    int sid;
    bit trailer;
    bit starts_record;
    bit ends_record;
    logic [31:0] seq;
    int position;
    byte unsigned bytes[$];
    longint origin[$];

    function new(int sid, bit trailer, logic [31:0] seq, int position);
      this.sid = sid;
      this.trailer = trailer;
      this.seq = seq;
      this.position = position;
      starts_record = 0;
      ends_record = 0;
    endfunction

    function int size();
      return bytes.size();
    endfunction
  endclass

  // Record framing of one stream. Packets are applied in ingress order, with idle flushes where the caller puts them.
  class stream_framer;
    int sid;
    bit open;
    int count;
    logic [31:0] seq;
    bit coalesce;
    bit error_state;
    egress_item items[$];
    expected_descriptor descriptors[$];
    longint key;

    function new(int sid);
      this.sid = sid;
      open = 0;
      count = 0;
      seq = '0;
      coalesce = 0;
      error_state = 0;
      key = 0;
    endfunction

    function expected_descriptor emit(logic [63:0] value, int position);
      expected_descriptor descriptor;
      descriptor = new(value, sid, key);
      descriptor.position = position;
      key++;
      descriptors.push_back(descriptor);
      return descriptor;
    endfunction

    function expected_descriptor close(bit error, bit split, bit flush, int granule_code, int position);
      egress_item trailer;
      expected_descriptor descriptor;
      int pad;
      pad = padding(count, granule_code);
      trailer = new(sid, 1, seq, position);
      trailer.ends_record = 1;
      trailer.bytes.push_back(CONTENT_TYPE);
      trailer.origin.push_back(-1);
      for (int index = 0; index < pad + TAG_BYTES; index++) begin
        trailer.bytes.push_back(0);
        trailer.origin.push_back(-1);
      end
      items.push_back(trailer);
      descriptor = emit(record_descriptor(count + 1 + pad + TAG_BYTES, error, sid, split, flush, seq), position);
      seq++;
      open = 0;
      count = 0;
      return descriptor;
    endfunction

    function expected_descriptor apply_flush(int granule_code, int low_position, int high_position);
      expected_descriptor descriptor;
      key = longint'(high_position) * KEY_STEP - 1;
      descriptor = close(0, 0, 1, granule_code, -1);
      descriptor.idle_flush = 1;
      descriptor.low_position = low_position;
      descriptor.high_position = high_position;
      return descriptor;
    endfunction

    function void apply_write(ingress_packet packet, int granule_code, int low_position);
      expected_descriptor descriptor;
      key = longint'(packet.position) * KEY_STEP;
      if (open) begin
        descriptor = close(0, 0, 1, granule_code, packet.position);
        descriptor.write_close = 1;
        descriptor.low_position = low_position;
        descriptor.high_position = packet.position + 1;
      end
      coalesce = packet.value[0];
      if (packet.value[1])
        error_state = 0;
      if (packet.value[2])
        seq = '0;
    endfunction

    // Header fields and the beat that shows a framing error (-1 for none)
    function void analyse(ingress_packet packet, output int plen, output int hlen, output int length,
                          output bit header_digest, output bit data_digest, output int data_first,
                          output int error_beat);
      int flags;
      int pdo;
      int h;
      int d;
      longint plen_wide;
      longint ingress_length;
      bit header_good;
      flags = packet.lane(1);
      hlen = packet.lane(2);
      pdo = packet.lane(3);
      plen_wide = {32'd0, packet.word(4)};
      h = flags[0] ? 4 : 0;
      d = (flags[1] && pdo != 0) ? 4 : 0;
      header_digest = (h != 0);
      data_digest = (d != 0);
      header_good = (hlen >= 8) && (plen_wide >= hlen + h);
      if (pdo == 0)
        header_good = header_good && (plen_wide == hlen + h);
      else
        header_good = header_good && (pdo >= hlen + h) && (plen_wide >= pdo + d + 1);
      ingress_length = plen_wide - h - d;
      plen = (plen_wide > 32'h7FFFFFFF) ? 32'h7FFFFFFF : int'(plen_wide);
      length = (ingress_length > 32'h7FFFFFFF) ? 32'h7FFFFFFF : int'(ingress_length);
      data_first = pdo - h;
      error_beat = -1;
      if (!header_good) begin
        error_beat = 0;
        return;
      end
      for (int beat = 0; beat < packet.beats(); beat++) begin
        bit last;
        longint total;
        total = packet.beat_end[beat];
        last = packet.complete && (beat == packet.beats() - 1);
        if ((last && total < ingress_length) || (total > ingress_length) || (total == ingress_length && !last)) begin
          error_beat = beat;
          return;
        end
      end
    endfunction

    // Whether the packet would start with a trailer of the open record (rule 2 or an error close)
    function int first_output(ingress_packet packet);
      int plen;
      int hlen;
      int length;
      bit header_digest;
      bit data_digest;
      int data_first;
      int error_beat;
      if (packet.sid == CONFIG_SID)
        return open ? FIRST_TRAILER : FIRST_NOTHING;
      if (error_state)
        return FIRST_NOTHING;
      analyse(packet, plen, hlen, length, header_digest, data_digest, data_first, error_beat);
      if (error_beat == 0)
        return open ? FIRST_TRAILER : FIRST_NOTHING;
      if (open && longint'(count) + plen > RECORD_LIMIT)
        return FIRST_TRAILER;
      return FIRST_SEGMENT;
    endfunction

    function void apply_pdu(ingress_packet packet, int granule_code);
      int plen;
      int hlen;
      int length;
      bit header_digest;
      bit data_digest;
      int data_first;
      int error_beat;
      int forwarded;
      byte unsigned egress_bytes[$];
      longint egress_origin[$];
      int beat;
      int index;
      bit new_record;
      logic [31:0] crc;
      expected_descriptor descriptor;

      key = longint'(packet.position) * KEY_STEP;
      packet.framing_errors = 0;
      packet.dropped_beats = 0;
      if (packet.beats() == 0)
        return;
      if (error_state) begin
        packet.dropped_beats = packet.beats();
        return;
      end
      analyse(packet, plen, hlen, length, header_digest, data_digest, data_first, error_beat);

      // Error seen on the first beat: nothing of the PDU is taken
      if (error_beat == 0) begin
        packet.framing_errors = 1;
        packet.dropped_beats = packet.beats();
        if (open)
          void'(close(1, 0, 0, granule_code, packet.position));
        else
          void'(emit(record_descriptor(0, 1, sid, 0, 0, seq), packet.position));
        error_state = 1;
        return;
      end

      // Rule 2
      if (open && longint'(count) + plen > RECORD_LIMIT)
        void'(close(0, 0, 0, granule_code, packet.position));

      // Egress bytes of the forwarded beats, digests inserted
      forwarded = (error_beat < 0) ? packet.beat_end[packet.beats() - 1] : packet.beat_end[error_beat - 1];
      beat = 0;
      for (index = 0; index < forwarded; index++) begin
        while (index >= packet.beat_end[beat])
          beat++;
        egress_bytes.push_back(packet.bytes[index]);
        egress_origin.push_back(packet.beat_edge[beat]);
        if (header_digest && index == hlen - 1) begin
          crc = packet.digest(0, hlen);
          for (int lane = 0; lane < 4; lane++) begin
            egress_bytes.push_back(crc[8 * lane +: 8]);
            egress_origin.push_back(-1);
          end
        end
      end
      if (error_beat < 0 && packet.complete && data_digest) begin
        crc = packet.digest(data_first, length - data_first);
        for (int lane = 0; lane < 4; lane++) begin
          egress_bytes.push_back(crc[8 * lane +: 8]);
          egress_origin.push_back(-1);
        end
      end

      // Segments, split at the record limit (rule 3)
      new_record = 0;
      if (!open) begin
        open = 1;
        count = 0;
        new_record = 1;
      end
      index = 0;
      while (index < egress_bytes.size()) begin
        egress_item segment;
        int take;
        if (!open) begin
          open = 1;
          count = 0;
          new_record = 1;
        end
        take = RECORD_LIMIT - count;
        if (take > egress_bytes.size() - index)
          take = egress_bytes.size() - index;
        segment = new(sid, 0, seq, packet.position);
        segment.starts_record = new_record;
        for (int offset = 0; offset < take; offset++) begin
          segment.bytes.push_back(egress_bytes[index + offset]);
          segment.origin.push_back(egress_origin[index + offset]);
        end
        items.push_back(segment);
        new_record = 0;
        count += take;
        index += take;

        // A full record closes as soon as PLEN says more bytes follow, even when none has been forwarded yet
        if (count == RECORD_LIMIT && index < plen)
          void'(close(0, 1, 0, granule_code, packet.position));
      end

      // Framing error after the first beat closes the record it reached, or sends the length-0 descriptor when
      // a split left none open
      if (error_beat > 0) begin
        packet.framing_errors = 1;
        packet.dropped_beats = packet.beats() - error_beat;
        if (open)
          void'(close(1, 0, 0, granule_code, packet.position));
        else
          void'(emit(record_descriptor(0, 1, sid, 0, 0, seq), packet.position));
        error_state = 1;
        return;
      end

      // Rule 4
      if (packet.complete && !coalesce)
        void'(close(0, 0, 0, granule_code, packet.position));
    endfunction
  endclass

  // Ingress order of one reset phase, the global registers it sets and the counter reads it makes
  class reference_model;
    ingress_packet packets[$];
    ingress_packet current;
    int stream_packets[int][$];
    int counter_reads[$];
    int granule_at[$];
    int flush_age_at[$];
    int granule_code;
    int flush_age;

    function new();
      current = null;
      granule_code = 0;
      flush_age = 2;
    endfunction

    // An ingress transfer: lane n of data is byte n, count bytes are enabled
    function void ingress(longint clock_edge, int sid, logic [255:0] data, int count, bit last, bit marked);
      if (current == null) begin
        int position;
        position = packets.size();
        current = new(position, sid);
        current.marked = marked;
        granule_at.push_back(granule_code);
        flush_age_at.push_back(flush_age);
        packets.push_back(current);
        if (sid != CONFIG_SID) begin
          if (!stream_packets.exists(sid))
            stream_packets[sid] = {};
          stream_packets[sid].push_back(current.position);
        end
      end
      for (int lane = 0; lane < count; lane++)
        current.bytes.push_back(data[8 * lane +: 8]);
      current.beat_end.push_back(current.bytes.size());
      current.beat_edge.push_back(clock_edge);
      if (last) begin
        current.complete = 1;
        if (current.sid == CONFIG_SID)
          decode(current);
        current = null;
      end
    endfunction

    function void decode(ingress_packet packet);
      bit good;
      packet.opcode = packet.lane(0);
      packet.target = packet.lane(2) | (packet.lane(3) << 8);
      packet.value = packet.word(4);
      good = packet.complete && packet.beats() == 1 && packet.bytes.size() >= 8;
      case (packet.opcode)
        OP_GLOBAL_WRITE: good = good && (packet.target == REGISTER_GRANULE || packet.target == REGISTER_FLUSH_AGE);
        OP_STREAM_WRITE: good = good && (packet.target <= 1022);
        OP_COUNTER_READ: good = good;
        default: good = 0;
      endcase
      packet.config_good = good;
      packet.config_error = !good;
      packet.dropped_beats = good ? 0 : packet.beats();
      if (!good)
        return;
      case (packet.opcode)
        OP_GLOBAL_WRITE: begin
          if (packet.target == REGISTER_GRANULE)
            granule_code = packet.value[1:0];
          else
            flush_age = packet.value[2:0];
        end
        OP_STREAM_WRITE: begin
          if (!stream_packets.exists(packet.target))
            stream_packets[packet.target] = {};
          stream_packets[packet.target].push_back(packet.position);
        end
        default: counter_reads.push_back(packet.position);
      endcase
    endfunction

    // A configuration packet cut short by a reset is an error all the same
    function void close_phase();
      if (current != null && current.sid == CONFIG_SID) begin
        current.config_error = 1;
        current.dropped_beats = current.beats();
      end
    endfunction

    // Granule codes in force anywhere between two packets (exclusive)
    function void granules_between(int low_position, int high_position, ref int codes[$]);
      codes = {};
      for (int position = low_position + 1; position <= high_position; position++) begin
        int code;
        bit known;
        code = (position < granule_at.size()) ? granule_at[position] : granule_code;
        known = 0;
        foreach (codes[index])
          if (codes[index] == code)
            known = 1;
        if (!known)
          codes.push_back(code);
      end
      if (codes.size() == 0)
        codes.push_back(granule_code);
    endfunction

    function int granule_for(int position);
      return (position < granule_at.size()) ? granule_at[position] : granule_code;
    endfunction

    function int flush_age_for(int position);
      return (position < flush_age_at.size()) ? flush_age_at[position] : flush_age;
    endfunction

    // Counts of the events that packets before a position caused, apart from records and splits
    function void packet_counts(int position, ref logic [31:0] counts[COUNTERS]);
      for (int index = 0; index < COUNTERS; index++)
        counts[index] = '0;
      for (int index = 0; index < position && index < packets.size(); index++) begin
        ingress_packet packet;
        packet = packets[index];
        if (packet.is_pdu)
          counts[COUNT_PDUS]++;
        counts[COUNT_FRAMING_ERRORS] += packet.framing_errors;
        counts[COUNT_DROPPED_BEATS] += packet.dropped_beats;
        if (packet.config_good)
          counts[COUNT_CONFIG_PACKETS]++;
        if (packet.config_error)
          counts[COUNT_CONFIG_ERRORS]++;
      end
    endfunction
  endclass

endpackage
