// Ingress port, pacing reserve and slot insertion, I0, with the C1 item register
// The port register and a one-beat skid run on the free clock, and in_ready is a register. A tracker follows the
// PDU in progress in ingress order (bytes left, digest positions, carry and record room as the aligner will see
// them) and gives each item issued into C1 its count of egress beats. in_ready rises only when the beats already
// owed (the exact count from B3 plus the estimates of the items between I0 and B3), the worst case of the beats
// not yet issued and the lead of the next beat's bytes in its own beats leave every byte within the latency
// bound. Idle flushes enter as slots between PDUs, and a split beat enters twice, as head and tail.
module rae_ingress
  import rae_pkg::*;
(
  input  logic         clk_free,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic [9:0]   in_sid,
  input  logic         in_last,

  // Header decode of the beat in the port register
  output logic [63:0]  hdr_lanes,
  output logic [5:0]   hdr_count,
  output logic [9:0]   hdr_sid,
  output logic         hdr_last,
  input  logic         hx_header_digest,
  input  logic         hx_data_digest,
  input  logic [7:0]   hx_hlen,
  input  logic [7:0]   hx_pdo,
  input  logic [31:0]  hx_plen,
  input  logic [31:0]  hx_length,
  input  logic         hx_header_ok,
  input  logic         hx_config_ok,
  input  logic [7:0]   hx_config_opcode,
  input  logic [15:0]  hx_config_target,
  input  logic [31:0]  hx_config_value,

  // Idle flush requests
  input  logic         flush_valid,
  input  logic [9:0]   flush_sid,
  output logic         flush_take,

  // Room and pacing state downstream
  input  logic         sweep_busy,
  input  logic [8:0]   fifo_free,
  input  logic [8:0]   desc_free,
  input  logic         c2_pending,
  input  logic [2:0]   c2_pending_cost,
  input  logic         b3_pending,
  input  logic [2:0]   b3_pending_cost,
  input  logic [8:0]   excess,
  input  logic         room_valid,
  input  logic [9:0]   room_sid,
  input  logic         room_near_full,

  // Context pipeline request
  input  logic         req_hold,
  output logic         req_valid,
  output logic         req_read,
  output logic [9:0]   req_sid,

  // C1 item
  output logic         c1_valid,
  output logic         c1_beat,
  output logic         c1_tail,
  output logic         c1_config,
  output logic         c1_flush,
  output logic [9:0]   c1_sid,
  output logic         c1_first,
  output logic         c1_last,
  output logic [255:0] c1_data,
  output logic [5:0]   c1_count,
  output logic         c1_drop,
  output logic         c1_frame_error,
  output logic [14:0]  c1_plen,
  output logic [5:0]   c1_egress,
  output logic         c1_header_gap,
  output logic [5:0]   c1_header_position,
  output logic         c1_data_gap,
  output logic [4:0]   c1_carry,
  output logic         c1_head,
  output logic [5:0]   c1_split,
  output logic         c1_header_crc_valid,
  output logic [5:0]   c1_header_crc_high,
  output logic         c1_header_crc_first,
  output logic         c1_header_crc_last,
  output logic         c1_data_crc_valid,
  output logic [5:0]   c1_data_crc_low,
  output logic [5:0]   c1_data_crc_high,
  output logic         c1_data_crc_first,
  output logic         c1_data_crc_last,
  output logic         c1_config_ok,
  output logic [2:0]   c1_cost,

  // Root clock gate enable
  input  logic         others_busy,
  output logic         clk_enable
);

  localparam int LATENCY_SLACK = 4;
  localparam int FIFO_RESERVE = 72;
  localparam int DESC_RESERVE = 24;
  localparam logic [14:0] LIMIT = 15'(RECORD_LIMIT);
  localparam int RULE2_SMALL_PDU = 768;

  // ------------------------------------------------------------------
  // Port register and skid

  logic         p_valid;
  logic [255:0] p_data;
  logic [5:0]   p_count;
  logic [9:0]   p_sid;
  logic         p_last;
  logic         s_valid;
  logic [255:0] s_data;
  logic [5:0]   s_count;
  logic [9:0]   s_sid;
  logic         s_last;

  logic         in_ready_q;

  // Issue into C1
  logic         clk_enable_q;
  logic         c1_accept;
  logic         room_ok;
  logic         slot_issue;
  logic         tail_issue;
  logic         p_issue;
  logic         p_done;
  logic         pause;
  logic         p_stream_write;
  logic [5:0]   in_count;
  logic         transfer;
  logic         p_free;
  logic         p_load;
  logic         s_load;
  logic         s_valid_next;
  logic         p_clk;
  logic         s_clk;

  // Lane enables are contiguous from lane 0, so the count is one past the highest enabled lane
  always_comb begin
    in_count = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (in_keep[lane]) begin
        in_count = 6'(lane + 1);
      end
    end
  end

  assign transfer = in_valid && in_ready_q;
  assign p_load = p_free && (s_valid || transfer);
  assign s_load = transfer && (s_valid || !p_free);
  assign s_valid_next = (s_valid && !p_free) || s_load;

  rae_clock_gate u_port_gate (
    .clk         (clk_free),
    .enable      (in_valid || s_valid),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  rae_clock_gate u_skid_gate (
    .clk         (clk_free),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      p_valid <= p_load || (p_valid && !p_free);
      s_valid <= s_valid_next;
    end
  end

  always_ff @(posedge p_clk) begin
    if (p_load) begin
      p_data <= s_valid ? s_data : in_data;
      p_count <= s_valid ? s_count : in_count;
      p_sid <= s_valid ? s_sid : in_sid;
      p_last <= s_valid ? s_last : in_last;
    end
  end

  always_ff @(posedge s_clk) begin
    if (s_load) begin
      s_data <= in_data;
      s_count <= in_count;
      s_sid <= in_sid;
      s_last <= in_last;
    end
  end

  assign hdr_lanes = p_data[63:0];
  assign hdr_count = p_count;
  assign hdr_sid = p_sid;
  assign hdr_last = p_last;

  // ------------------------------------------------------------------
  // Settings as the items already issued leave them

  logic [1:0]   granule_local;
  logic [1:0]   trailer_max;
  logic [1023:0] coalesce_table;
  logic         coalesce_lookup;
  logic [1023:0] near_full_table;
  logic         near_full_lookup;

  assign trailer_max = (granule_local == GRANULE_1 || granule_local == GRANULE_16) ? 2'd1 : 2'd2;
  // Each beat looks up its stream as it enters the port register or the skid, so that its cost is known in
  // the cycle it waits there. A stream write issued in the same cycle is forwarded.
  logic         port_coalesce;
  logic         port_near_full;
  logic         skid_coalesce;
  logic         skid_near_full;
  logic         skid_coalesce_now;
  logic         write_now;

  assign write_now = p_issue && p_stream_write;
  assign port_coalesce = (write_now && (hx_config_target[9:0] == in_sid)) ? hx_config_value[SCFG_COALESCE]
                                                                         : coalesce_table[in_sid];
  assign port_near_full = near_full_table[in_sid];
  assign skid_coalesce_now = (write_now && (hx_config_target[9:0] == s_sid)) ? hx_config_value[SCFG_COALESCE]
                                                                            : skid_coalesce;

  always_ff @(posedge s_clk) begin
    if (s_load) begin
      skid_coalesce <= port_coalesce;
      skid_near_full <= port_near_full;
    end
  end

  always_ff @(posedge p_clk) begin
    if (p_load) begin
      coalesce_lookup <= s_valid ? skid_coalesce_now : port_coalesce;
      near_full_lookup <= s_valid ? skid_near_full : port_near_full;
    end
  end

  // Trailer beats for a record of content bytes
  function automatic logic [1:0] trailer_beats(input logic [14:0] content, input logic [1:0] granule);
    logic [4:0] padding;
    case (granule)
      GRANULE_1: padding = 5'd0;
      GRANULE_16: padding = {1'b0, ~content[3:0]};
      default: padding = ~content[4:0];
    endcase
    if (content == LIMIT) begin
      padding = 5'd0;
    end
    return (padding >= 5'd16) ? 2'd2 : 2'd1;
  endfunction

  // ------------------------------------------------------------------
  // Tracker of the PDU in progress, as left by the items issued so far

  logic         t_in_pdu;
  logic         t_config;
  logic         t_drop;
  logic [31:0]  t_rem;
  logic [7:0]   t_offset;
  logic         t_header_pending;
  logic [7:0]   t_hlen;
  logic         t_data_digest;
  logic [7:0]   t_data_start;
  logic         t_data_started;
  logic         t_big;
  logic [14:0]  t_eg;
  logic [4:0]   t_carry;
  logic         t_coalesce;
  logic [2:0][2:0] t_full_excess;
  logic [2:0]   t_full_drain;
  logic [2:0][2:0] t_full_lead;
  logic [2:0]   t_full_ok;
  logic [2:0][2:0] t_last_excess;
  logic [2:0]   t_last_drain;
  logic [2:0][2:0] t_last_lead;
  logic [2:0]   t_last_ok;
  logic [2:0][5:0] t_last_count;
  logic         t_paused;

  // Tail of a split beat, issued in the cycle after its head
  logic         tail_pending;
  logic         tail_last;
  logic [5:0]   tail_egress;
  logic [5:0]   tail_split;
  logic         tail_data_gap;
  logic [2:0]   tail_cost;

  // Item from the port register
  logic         p_first;
  logic         p_config;
  logic         p_header_pending;
  logic [7:0]   p_hlen;
  logic [7:0]   p_offset;
  logic         p_data_digest;
  logic [7:0]   p_data_start;
  logic         p_data_started;
  logic [31:0]  p_rem;
  logic         p_big;
  logic [14:0]  p_eg;
  logic [4:0]   p_carry;
  logic         p_prior_drop;
  logic         p_frame_error;
  logic         p_drop;
  logic [8:0]   p_reach;
  logic         p_header_gap;
  logic [5:0]   p_header_position;
  logic         p_data_gap;
  logic [5:0]   p_egress;
  logic         p_header_crc;
  logic         p_data_crc;
  logic [5:0]   p_data_crc_low;
  logic [14:0]  p_room;
  logic         p_split;
  logic [5:0]   p_split_at;
  logic [5:0]   p_tail_egress;
  logic [14:0]  p_eg_next;
  logic [4:0]   p_carry_next;
  logic [2:0]   p_cost;
  logic [2:0]   p_tail_cost;

  // Next tracker state
  logic [31:0]  n_rem;
  logic [7:0]   n_offset;
  logic         n_header_pending;
  logic [2:0][2:0] n_full_excess;
  logic [2:0]   n_full_drain;
  logic [2:0][2:0] n_full_lead;
  logic [2:0]   n_full_ok;
  logic [2:0][2:0] n_last_excess;
  logic [2:0]   n_last_drain;
  logic [2:0][2:0] n_last_lead;
  logic [2:0]   n_last_ok;
  logic [2:0][5:0] n_last_count;
  logic         p_coalesce;
  logic         p_rule2;

  function automatic logic [2:0] ceil_beats(input logic [6:0] bytes);
    logic [6:0] rounded;
    rounded = bytes + 7'd31;
    return {1'b0, rounded[6:5]};
  endfunction

  always_comb begin
    logic [6:0] total;
    logic [2:0] beats;

    total = '0;
    beats = '0;
    p_first = !t_in_pdu;
    p_config = p_first ? (p_sid == CONFIG_SID) : t_config;
    p_header_pending = p_first ? hx_header_digest : t_header_pending;
    p_hlen = p_first ? hx_hlen : t_hlen;
    p_offset = p_first ? 8'd0 : t_offset;
    p_data_digest = p_first ? hx_data_digest : t_data_digest;
    p_data_start = p_first ? (hx_pdo - (hx_header_digest ? 8'd4 : 8'd0)) : t_data_start;
    p_data_started = p_first ? 1'b0 : t_data_started;
    p_rem = p_first ? hx_length : t_rem;
    p_big = p_first ? (hx_plen > 32'(RECORD_LIMIT)) : t_big;
    p_eg = p_first ? 15'd0 : t_eg;
    p_carry = p_first ? 5'd0 : t_carry;
    p_stream_write = p_config && p_first && hx_config_ok && (hx_config_opcode == OP_STREAM_WRITE);
    p_coalesce = p_first ? coalesce_lookup : t_coalesce;

    // Rule 2 can close a record ahead of this PDU only on a coalescing stream whose record may be near its limit
    p_rule2 = coalesce_lookup && (near_full_lookup || (hx_plen > 32'(RULE2_SMALL_PDU)));

    // Framing checks: header, and the beat's bytes against the length
    p_prior_drop = !p_first && t_drop;
    if (p_config) begin
      p_frame_error = 1'b0;
      p_drop = !(p_first && hx_config_ok);
    end else begin
      p_frame_error = !p_prior_drop && ((p_first && !hx_header_ok) ||
                                        (p_last ? (p_rem != 32'(p_count)) : (p_rem <= 32'(p_count))));
      p_drop = p_prior_drop || p_frame_error;
    end

    // Digest gaps
    p_reach = 9'(p_offset) + 9'(p_count);
    p_header_gap = !p_drop && !p_config && p_header_pending && (p_reach >= 9'(p_hlen));
    p_header_position = 6'(p_hlen - p_offset);
    p_data_gap = !p_drop && !p_config && p_last && p_data_digest;
    p_egress = p_count + (p_header_gap ? 6'd4 : 6'd0) + (p_data_gap ? 6'd4 : 6'd0);
    p_header_crc = !p_drop && !p_config && p_header_pending;
    p_data_crc = !p_drop && !p_config && p_data_digest && (p_reach > 9'(p_data_start));
    p_data_crc_low = p_data_started ? 6'd0 : 6'(p_data_start - p_offset);

    // Record room as a fresh record sees it: only a PDU longer than a record can split, and it starts one
    p_room = LIMIT - p_eg;
    p_split = !p_drop && !p_config && p_big && (15'(p_egress) > p_room);
    p_split_at = 6'(p_room);
    p_tail_egress = p_egress - p_split_at;
    if (p_split) begin
      p_eg_next = 15'(p_tail_egress);
      p_carry_next = p_last ? 5'd0 : 5'(p_tail_egress);
    end else begin
      p_eg_next = p_eg + 15'(p_egress);
      p_carry_next = p_last ? 5'd0 : 5'(7'(p_carry) + 7'(p_egress));
    end
    if (p_drop) begin
      p_carry_next = 5'd0;
    end

    // Egress beats of the item, the carry counted as one
    p_tail_cost = 3'd0;
    if (p_config) begin
      p_cost = p_stream_write ? 3'(trailer_max) : 3'd0;
    end else if (p_drop) begin
      p_cost = p_frame_error ? 3'(trailer_max) : 3'd0;
    end else if (p_first) begin
      beats = p_last ? ceil_beats(7'(p_egress)) : {2'b00, p_egress[5]};
      p_cost = (p_rule2 ? 3'(trailer_max) : 3'd0) + beats + 3'(p_carry_next != 5'd0);
      if (p_last && !coalesce_lookup) begin
        p_cost = p_cost + 3'(trailer_beats(15'(p_egress), granule_local));
      end
    end else if (!p_split) begin
      total = 7'(p_carry) + 7'(p_egress);
      beats = p_last ? ceil_beats(total) : {1'b0, total[6:5]};
      p_cost = beats + 3'(p_carry_next != 5'd0) - 3'(p_carry != 5'd0);
      if (p_last && !t_coalesce) begin
        p_cost = p_cost + 3'(trailer_beats(p_eg_next, granule_local));
      end
    end else begin
      total = 7'(p_carry) + 7'(p_split_at);
      p_cost = ceil_beats(total) + 3'd1 - 3'(p_carry != 5'd0);
      p_tail_cost = (p_last ? ceil_beats(7'(p_tail_egress)) : {2'b00, p_tail_egress[5]}) +
                    3'(p_carry_next != 5'd0);
      if (p_last && !t_coalesce) begin
        p_tail_cost = p_tail_cost + 3'(trailer_beats(p_eg_next, granule_local));
      end
    end
  end

  // Lookahead of the next three beats of this PDU, each as a full beat or as the last, for the pacing bound.
  // Excess is the beat's egress beats beyond one (floored at zero), lead the beats of its own that go out
  // ahead of its last byte.
  typedef struct packed {
    logic [2:0]  excess;
    logic        drain;
    logic [2:0]  lead;
    logic [4:0]  carry;
    logic [14:0] eg;
  } outcome_t;

  function automatic logic [2:0] max3(input logic [2:0] a, input logic [2:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic outcome_t beat_outcome(input logic [4:0] carry, input logic [14:0] eg, input logic [6:0] egress,
                                            input logic last, input logic big, input logic coalesce,
                                            input logic [1:0] granule);
    outcome_t   result;
    logic [14:0] room;
    logic [6:0]  total;
    logic [6:0]  tail;
    logic [2:0]  beats;
    logic [2:0]  head_beats;
    logic [2:0]  tail_beats;
    logic signed [4:0] cost;
    logic signed [4:0] head_cost;
    logic signed [4:0] lead;
    room = LIMIT - eg;
    if (big && (15'(egress) > room)) begin
      total = 7'(carry) + 7'(room);
      head_beats = ceil_beats(total);
      head_cost = 5'(head_beats) + 5'sd1 - 5'(carry != 5'd0);
      tail = egress - 7'(room);
      tail_beats = last ? ceil_beats(tail) : {1'b0, tail[6:5]};
      result.carry = last ? 5'd0 : tail[4:0];
      cost = 5'(tail_beats) + 5'(result.carry != 5'd0);
      if (last && !coalesce) begin
        cost = cost + 5'(trailer_beats(15'(tail), granule));
      end
      result.eg = 15'(tail);
      lead = 5'(head_beats) - 5'sd1 - 5'(carry != 5'd0);
      if (head_cost + 5'(tail_beats) - 5'sd1 > lead) begin
        lead = head_cost + 5'(tail_beats) - 5'sd1;
      end
      if (result.carry != 5'd0 && head_cost + cost > lead) begin
        lead = head_cost + cost;
      end
      cost = head_cost + cost - 5'sd2;
    end else begin
      total = 7'(carry) + egress;
      beats = last ? ceil_beats(total) : {1'b0, total[6:5]};
      result.carry = last ? 5'd0 : total[4:0];
      cost = 5'(beats) + 5'(result.carry != 5'd0) - 5'(carry != 5'd0);
      if (last && !coalesce) begin
        cost = cost + 5'(trailer_beats(eg + 15'(egress), granule));
      end
      result.eg = eg + 15'(egress);
      lead = 5'(beats) - 5'sd1 - 5'(carry != 5'd0);
      if (result.carry != 5'd0 && cost > lead) begin
        lead = cost;
      end
      cost = cost - 5'sd1;
    end
    result.excess = (cost < 5'sd0) ? 3'd0 : ((cost > 5'sd7) ? 3'd7 : 3'(cost));
    result.drain = (cost < 5'sd0);
    result.lead = (lead < 5'sd0) ? 3'd0 : ((lead > 5'sd7) ? 3'd7 : 3'(lead));
    return result;
  endfunction

  always_comb begin
    logic [3:0]  at_most;
    logic [6:0]  rem_low;
    logic [8:0]  offset;
    logic        pending;
    logic        lands;
    logic [4:0]  carry;
    logic [14:0] eg;
    logic [6:0]  count;
    outcome_t    full;
    outcome_t    final_beat;

    n_rem = p_rem - 32'(p_count);
    n_offset = (p_reach > 9'd255) ? 8'd255 : 8'(p_reach);
    n_header_pending = p_header_pending && !p_header_gap;

    // Bytes left after this beat against 0, 32, 64 and 96, from the header for a first beat
    for (int step = 0; step <= 3; step++) begin
      if (p_first) begin
        at_most[step] = (hx_plen <= 32'(32 * step) + 32'(p_count) + (hx_header_digest ? 32'd4 : 32'd0) +
                                    (hx_data_digest ? 32'd4 : 32'd0));
      end else begin
        at_most[step] = (t_rem <= 32'(32 * step) + 32'(p_count));
      end
    end
    rem_low = p_first ? 7'(hx_plen - 32'(p_count) - (hx_header_digest ? 32'd4 : 32'd0) -
                          (hx_data_digest ? 32'd4 : 32'd0))
                      : 7'(t_rem - 32'(p_count));

    count = '0;
    lands = 1'b0;
    full = '0;
    final_beat = '0;
    offset = 9'(n_offset);
    pending = n_header_pending;
    carry = p_carry_next;
    eg = p_eg_next;
    for (int step = 0; step < 3; step++) begin
      n_full_excess[step] = 3'd0;
      n_full_drain[step] = 1'b1;
      n_full_lead[step] = 3'd0;
      n_full_ok[step] = 1'b1;
      n_last_excess[step] = 3'd0;
      n_last_drain[step] = 1'b1;
      n_last_lead[step] = 3'd0;
      n_last_ok[step] = 1'b1;
      n_last_count[step] = 6'(rem_low - 7'(32 * step));
      if (!(p_drop || p_config || p_last || (step > 0 && at_most[step]))) begin
        // As the last beat, with the count that ends the PDU
        n_last_ok[step] = at_most[step + 1];
        count = 7'(n_last_count[step]);
        lands = pending && (9'(p_hlen) <= offset + 9'(count));
        final_beat = beat_outcome(carry, eg, count + (lands ? 7'd4 : 7'd0) + (p_data_digest ? 7'd4 : 7'd0),
                                  1'b1, p_big, p_coalesce, granule_local);
        n_last_excess[step] = final_beat.excess;
        n_last_drain[step] = final_beat.drain;
        n_last_lead[step] = final_beat.lead;

        // As a full beat that is not the last
        n_full_ok[step] = !at_most[step + 1];
        lands = pending && (9'(p_hlen) <= offset + 9'd32);
        full = beat_outcome(carry, eg, lands ? 7'd36 : 7'd32, 1'b0, p_big, p_coalesce, granule_local);
        n_full_excess[step] = full.excess;
        n_full_drain[step] = full.drain;
        n_full_lead[step] = full.lead;
        pending = pending && !lands;
        carry = full.carry;
        eg = full.eg;
        offset = offset + 9'd32;
      end
    end
  end

  // ------------------------------------------------------------------
  // Issue into C1: a flush slot between PDUs, the tail of a split beat, or the beat in the port register


  assign c1_accept = clk_enable_q && (!c1_valid || !req_hold);
  assign room_ok = (fifo_free >= 9'(FIFO_RESERVE)) && (desc_free >= 9'(DESC_RESERVE));
  assign tail_issue = c1_accept && tail_pending;
  assign slot_issue = c1_accept && !tail_pending && flush_valid && !t_in_pdu && !p_valid && room_ok;
  assign p_issue = c1_accept && !tail_pending && !slot_issue && p_valid;
  assign p_done = tail_issue || (p_issue && !p_split);
  assign p_free = !p_valid || p_done;
  assign pause = c1_accept && !tail_pending && !slot_issue && !p_issue && t_in_pdu;
  assign flush_take = slot_issue;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      t_in_pdu <= 1'b0;
      t_config <= 1'b0;
      t_drop <= 1'b0;
      t_carry <= '0;
      t_paused <= 1'b0;
      for (int step = 0; step < 3; step++) begin
        t_full_excess[step] <= '0;
        t_full_drain[step] <= 1'b0;
        t_full_lead[step] <= '0;
        t_full_ok[step] <= 1'b1;
        t_last_excess[step] <= '0;
        t_last_drain[step] <= 1'b0;
        t_last_lead[step] <= '0;
        t_last_ok[step] <= 1'b1;
        t_last_count[step] <= '0;
      end
      tail_pending <= 1'b0;
      granule_local <= GRANULE_1;
    end else begin
      if (p_issue) begin
        t_in_pdu <= !p_last;
        t_config <= p_config;
        t_drop <= p_drop;
        t_carry <= p_carry_next;
        t_paused <= 1'b0;
        t_full_excess <= n_full_excess;
        t_full_drain <= n_full_drain;
        t_full_lead <= n_full_lead;
        t_full_ok <= n_full_ok;
        t_last_excess <= n_last_excess;
        t_last_drain <= n_last_drain;
        t_last_lead <= n_last_lead;
        t_last_ok <= n_last_ok;
        t_last_count <= n_last_count;
        if (p_config && p_first && hx_config_ok && (hx_config_opcode == OP_GLOBAL_WRITE) &&
            (hx_config_target == 16'(REG_GRANULE))) begin
          granule_local <= hx_config_value[1:0];
        end
      end else if (pause) begin
        t_carry <= '0;
        t_paused <= t_paused || (t_carry != 5'd0);
      end
      tail_pending <= p_issue && p_split;
    end
  end

  always_ff @(posedge clk_free) begin
    if (p_issue) begin
      t_rem <= n_rem;
      t_offset <= n_offset;
      t_header_pending <= n_header_pending;
      t_hlen <= p_hlen;
      t_data_digest <= p_data_digest;
      t_data_start <= p_data_start;
      t_data_started <= p_data_started || p_data_crc;
      t_big <= p_big;
      t_eg <= p_eg_next;
      t_coalesce <= p_coalesce;
      tail_last <= p_last;
      tail_egress <= p_egress;
      tail_split <= p_split_at;
      tail_data_gap <= p_data_gap;
      tail_cost <= p_tail_cost;
    end
  end

  // Coalescing settings, written as stream writes are issued
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 1024; stream++) begin
      if (!rst_n) begin
        coalesce_table[stream] <= 1'b0;
      end else if (p_issue && p_stream_write && (hx_config_target[9:0] == 10'(stream))) begin
        coalesce_table[stream] <= hx_config_value[SCFG_COALESCE];
      end
    end
  end

  // Records near their limit, as B3 leaves them. An item takes at most four cycles from here to B3 and adds at
  // most 40 bytes, so a clear bit with a PDU of RULE2_SMALL_PDU bytes or fewer rules out rule 2.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 1024; stream++) begin
      if (!rst_n) begin
        near_full_table[stream] <= 1'b0;
      end else if (room_valid && (room_sid == 10'(stream))) begin
        near_full_table[stream] <= room_near_full;
      end
    end
  end

  // ------------------------------------------------------------------
  // C1 item register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (c1_accept) begin
      c1_valid <= slot_issue || tail_issue || p_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_accept) begin
      c1_beat <= p_issue && !p_config;
      c1_tail <= tail_issue;
      c1_config <= p_issue && p_config;
      c1_flush <= slot_issue;
      c1_sid <= slot_issue ? flush_sid : p_sid;
      c1_first <= p_first && !tail_issue;
      c1_last <= tail_issue ? tail_last : (p_last && !p_split);
      c1_data <= p_data;
      c1_count <= p_count;
      c1_drop <= p_drop && !tail_issue;
      c1_frame_error <= p_frame_error && !tail_issue;
      c1_plen <= (hx_plen > 32'(RECORD_LIMIT)) ? 15'(RECORD_LIMIT + 1) : 15'(hx_plen);
      c1_egress <= tail_issue ? tail_egress : p_egress;
      c1_header_gap <= p_header_gap && !tail_issue;
      c1_header_position <= p_header_position;
      c1_data_gap <= tail_issue ? tail_data_gap : p_data_gap;
      c1_carry <= tail_issue ? 5'd0 : p_carry;
      c1_head <= p_issue && p_split;
      c1_split <= tail_issue ? tail_split : p_split_at;
      c1_header_crc_valid <= p_issue && p_header_crc;
      c1_header_crc_high <= p_header_gap ? p_header_position : p_count;
      c1_header_crc_first <= p_first;
      c1_header_crc_last <= p_header_gap;
      c1_data_crc_valid <= p_issue && p_data_crc;
      c1_data_crc_low <= p_data_crc_low;
      c1_data_crc_high <= p_count;
      c1_data_crc_first <= !p_data_started;
      c1_data_crc_last <= p_last;
      c1_config_ok <= hx_config_ok;
      if (slot_issue) begin
        c1_cost <= 3'(trailer_max);
      end else if (tail_issue) begin
        c1_cost <= tail_cost;
      end else begin
        c1_cost <= p_cost;
      end
    end
  end

  assign req_valid = c1_valid;
  assign req_read = (c1_beat && c1_first) || c1_flush ||
                    (c1_config && c1_config_ok && (c1_data[7:0] == OP_STREAM_WRITE));
  assign req_sid = c1_config ? c1_data[8 * CFG_TARGET_LANE +: 10] : c1_sid;

  // ------------------------------------------------------------------
  // Pacing. A byte's latency is the path plus the beats owed ahead of it plus the beats of its own item that
  // go out ahead of it. Owed beats are bounded by the B3 count, the estimates of the items between I0 and B3,
  // and bounds for the beats not yet issued; the next beat's own lead is bounded by what is known of it.

  typedef enum logic [1:0] {
    KIND_FIRST,
    KIND_LATER,
    KIND_SECOND,
    KIND_THIRD
  } beat_kind_t;

  function automatic logic [2:0] excess_of(input logic [2:0] cost);
    return (cost == 3'd0) ? 3'd0 : cost - 3'd1;
  endfunction

  logic [4:0]   owed;

  // Owed beats: the B3 count carried through the items not yet in it, in egress order. Each item adds its
  // excess and a cycle without one drains a beat, never below zero.
  function automatic logic [4:0] carry_through(input logic [4:0] owed_in, input logic signed [3:0] step);
    logic signed [6:0] sum;
    sum = 7'(owed_in) + 7'(step);
    return (sum < 7'sd0) ? 5'd0 : 5'(sum);
  endfunction

  function automatic logic signed [3:0] step_of(input logic present, input logic [2:0] cost);
    return present ? (4'(cost) - 4'sd1) : -4'sd1;
  endfunction

  always_comb begin
    owed = (excess > 9'd20) ? 5'd20 : 5'(excess);
    owed = carry_through(owed, step_of(b3_pending, b3_pending_cost));
    owed = carry_through(owed, step_of(c2_pending, c2_pending_cost));
    owed = carry_through(owed, step_of(c1_valid, c1_cost));
    if (tail_pending) begin
      owed = carry_through(owed, step_of(1'b1, tail_cost));
    end
    if (slot_issue) begin
      owed = carry_through(owed, step_of(1'b1, 3'(trailer_max)));
    end

    // A cycle in which nothing enters C1 drains a beat ahead of every beat still to come
    if (clk_enable_q && !p_issue && !tail_issue && !slot_issue) begin
      owed = carry_through(owed, -4'sd1);
    end
  end

  // Beats between the tracker and the next port transfer: the port register, then the skid or the port. A
  // registered beat of the PDU in progress takes the lookahead exactly; the beat on the port is bounded, since
  // its count may end the PDU short. A first beat is bounded from its own header lanes, and the two beats after
  // it from the same header. The check is made with and without a port transfer, and for a transfer both with
  // the port beat's bound and with the guess that it adds no beat; the guess is tested in the next cycle, when
  // the beat sits in the port register, and selects which of the two registered in_ready values is driven.
  typedef struct packed {
    logic       ok;
    logic       next_first;
    logic [2:0] first_bound;
  } check_t;

  function automatic check_t position_check(input logic port_present, input logic port_light);
    check_t     result;
    beat_kind_t kind;
    int         step;
    logic       present [2];
    logic       known [2];
    logic       last [2];
    logic [5:0] count [2];
    logic [7:0] flags [2];
    logic [7:0] hlen [2];
    logic       rule2 [2];
    logic       header_digest;
    logic       data_digest;
    logic [7:0] first_hlen;
    logic       carry_two;
    logic       lands_two;
    logic       lands_three;
    logic [2:0] bound;
    logic       drain;
    logic [2:0] error_excess;
    logic [2:0] one_beat;
    logic [4:0] position_owed;
    logic [2:0] next_lead;

    error_excess = 3'(trailer_max) - 3'd1;
    present[0] = p_valid && !tail_pending;
    known[0] = 1'b1;
    last[0] = p_last;
    count[0] = p_count;
    flags[0] = p_data[8 * HDR_FLAGS_LANE +: 8];
    hlen[0] = p_data[8 * HDR_HLEN_LANE +: 8];
    rule2[0] = p_rule2;
    present[1] = s_valid || port_present;
    known[1] = s_valid;
    last[1] = s_valid ? s_last : in_last;
    count[1] = s_valid ? s_count : in_count;
    flags[1] = s_valid ? s_data[8 * HDR_FLAGS_LANE +: 8] : in_data[8 * HDR_FLAGS_LANE +: 8];
    hlen[1] = s_valid ? s_data[8 * HDR_HLEN_LANE +: 8] : in_data[8 * HDR_HLEN_LANE +: 8];
    rule2[1] = 1'b1;

    kind = t_in_pdu ? KIND_LATER : KIND_FIRST;
    step = 0;
    header_digest = 1'b1;
    data_digest = 1'b1;
    first_hlen = 8'd0;
    position_owed = owed;
    result.first_bound = 3'd0;
    for (int index = 0; index < 2; index++) begin
      if (present[index]) begin
        carry_two = header_digest && (first_hlen <= 8'd32);
        lands_two = header_digest && (first_hlen > 8'd32) && (first_hlen <= 8'd64);
        drain = 1'b0;
        case (kind)
          KIND_FIRST: begin
            header_digest = flags[index][FLAG_HDGSTF];
            data_digest = flags[index][FLAG_DDGSTF];
            first_hlen = hlen[index];
            one_beat = ((7'(count[index]) + (header_digest ? 7'd4 : 7'd0) + (data_digest ? 7'd4 : 7'd0)) > 7'd32)
                       ? 3'd1 : 3'd0;
            if (last[index] && known[index] && index == 0) begin
              // One-beat PDU in the port register: its stream's settings are known
              if (p_coalesce) begin
                bound = (rule2[index] ? 3'(trailer_max) : 3'd0) + one_beat;
              end else begin
                bound = 3'(trailer_beats(15'(p_egress), granule_local)) + one_beat;
              end
              bound = max3(bound, error_excess);
            end else if (last[index]) begin
              bound = 3'(trailer_max) + one_beat;
            end else begin
              bound = (rule2[index] ? 3'(trailer_max) : error_excess) + 3'(header_digest && (hlen[index] <= 8'd32));
            end
          end
          KIND_SECOND: begin
            if (last[index]) begin
              bound = 3'(trailer_max) + 3'd1 - 3'(carry_two);
            end else begin
              bound = max3(3'(lands_two), error_excess);
            end
          end
          default: begin
            if (t_paused) begin
              bound = last[index] ? 3'd4 : 3'd2;
            end else if (last[index]) begin
              if (known[index] && t_last_ok[step] && (count[index] == t_last_count[step])) begin
                bound = t_last_excess[step];
                drain = t_last_drain[step];
              end else if (known[index]) begin
                bound = error_excess;
              end else begin
                bound = max3(t_last_excess[step], error_excess);
              end
            end else if (t_full_ok[step]) begin
              bound = t_full_excess[step];
              drain = t_full_drain[step];
            end else begin
              bound = error_excess;
            end
          end
        endcase
        if (index == 0) begin
          result.first_bound = bound;
        end
        if (index == 1 && !known[index] && port_light) begin
          bound = 3'd0;
          drain = 1'b0;
        end
        position_owed = drain ? carry_through(position_owed, -4'sd1) : (position_owed + 5'(bound));
        if (last[index]) begin
          kind = KIND_FIRST;
        end else if (kind == KIND_FIRST) begin
          kind = KIND_SECOND;
        end else if (kind == KIND_SECOND) begin
          kind = KIND_THIRD;
        end
        step = step + 1;
      end
    end

    // The next cycle issues nothing when no beat waits and none arrives
    if (clk_enable_q && (!p_valid || p_done) && !s_valid && !port_present && !flush_valid && !(p_issue && p_split)) begin
      position_owed = carry_through(position_owed, -4'sd1);
    end

    // Lead of the next beat's bytes in its own beats
    carry_two = header_digest && (first_hlen <= 8'd32);
    lands_two = header_digest && (first_hlen > 8'd32) && (first_hlen <= 8'd64);
    lands_three = header_digest && (first_hlen > 8'd64) && (first_hlen <= 8'd96);
    result.next_first = (kind == KIND_FIRST);
    case (kind)
      KIND_FIRST: next_lead = 3'(trailer_max) + 3'd2;
      KIND_SECOND: next_lead = lands_two ? 3'd2 : 3'd1;
      KIND_THIRD: next_lead = lands_three ? 3'd2 : 3'd1;
      default: begin
        if (t_paused || step > 2) begin
          next_lead = 3'd3;
        end else begin
          next_lead = max3(t_full_lead[step], t_last_lead[step]);
        end
      end
    endcase
    result.ok = (7'(position_owed) + 7'(next_lead)) <= 7'(LATENCY_SLACK);
    return result;
  endfunction

  check_t check_idle;
  check_t check_heavy;
  check_t check_light;
  logic   ready_base;
  logic   ready_heavy;
  logic   ready_light;
  logic   ready_heavy_q;
  logic   ready_light_q;
  logic   guess_pending;
  logic   guess_held;

  assign check_idle = position_check(1'b0, 1'b0);
  assign check_heavy = position_check(1'b1, 1'b0);
  assign check_light = position_check(1'b1, 1'b1);

  // The guess made for the beat now in the port register holds when its bound is zero
  assign guess_held = guess_pending && (check_idle.first_bound == 3'd0);
  assign in_ready_q = guess_held ? ready_light_q : ready_heavy_q;

  assign ready_base = !sweep_busy && room_ok && !s_valid_next;
  assign ready_heavy = ready_base && (transfer ? (check_heavy.ok && !(flush_valid && check_heavy.next_first))
                                               : (check_idle.ok && !(flush_valid && check_idle.next_first)));
  assign ready_light = ready_base && (transfer ? (check_light.ok && !(flush_valid && check_light.next_first))
                                               : (check_idle.ok && !(flush_valid && check_idle.next_first)));

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      ready_heavy_q <= 1'b0;
      ready_light_q <= 1'b0;
      guess_pending <= 1'b0;
    end else begin
      ready_heavy_q <= ready_heavy;
      ready_light_q <= ready_light;
      guess_pending <= transfer && p_free && !s_valid;
    end
  end

  assign in_ready = in_ready_q;

  // Root clock gate enable, one cycle ahead of the gated stages
  always_ff @(posedge clk_free) begin
    clk_enable_q <= !rst_n || in_valid || p_valid || s_valid || c1_valid || tail_pending || others_busy;
  end

  assign clk_enable = clk_enable_q;

endmodule
