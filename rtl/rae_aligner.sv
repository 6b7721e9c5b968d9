// Byte aligner and pad inserter, A4 to A7
// Each operation from the boundary decision places one ingress beat, with a 4-byte gap for each digest that falls
// in it, behind the bytes carried from the stream's previous beat, and frames the result with trailers. A4 opens
// the gaps, A5 and A6 shift the beat by bytes (coarse then fine) to its position behind the carry, and A7 merges
// the carry, writes the digests from the CRC engines into their gaps and queues the beats. The queue holds trailer
// beats as flags and data beats in a separate store, and the staging FIFO drains two beats a cycle.
module rae_aligner
  import rae_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int STORE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Operation from B3
  input  logic         op_valid,
  input  logic [9:0]   op_sid,
  input  logic [5:0]   op_pre_length,
  input  logic [5:0]   op_post_length,
  input  logic         op_data_enable,
  input  logic [255:0] op_data,
  input  logic [5:0]   op_count,
  input  logic         op_header_gap,
  input  logic [5:0]   op_header_position,
  input  logic         op_data_gap,
  input  logic [6:0]   op_shift,
  input  logic [4:0]   op_merge,
  input  logic [6:0]   op_take,
  input  logic         op_emit_all,
  input  logic         op_sor,
  input  logic         op_header_crc_valid,
  input  logic [5:0]   op_header_crc_high,
  input  logic         op_header_crc_first,
  input  logic         op_header_crc_last,
  input  logic         op_data_crc_valid,
  input  logic [5:0]   op_data_crc_low,
  input  logic [5:0]   op_data_crc_high,
  input  logic         op_data_crc_first,
  input  logic         op_data_crc_last,

  // CRC engines, K4 to K7
  output logic         header_crc_valid,
  output logic [255:0] header_crc_data,
  output logic [5:0]   header_crc_low,
  output logic [5:0]   header_crc_high,
  output logic         header_crc_first,
  output logic         header_crc_last,
  input  logic         header_crc_done,
  input  logic         header_crc_done_last,
  input  logic [31:0]  header_crc_result,
  output logic         data_crc_valid,
  output logic [255:0] data_crc_data,
  output logic [5:0]   data_crc_low,
  output logic [5:0]   data_crc_high,
  output logic         data_crc_first,
  output logic         data_crc_last,
  input  logic         data_crc_done,
  input  logic         data_crc_done_last,
  input  logic [31:0]  data_crc_result,

  // Output queue head, three beats
  output logic [1:0]   queue_valid,
  output logic [1:0][255:0] queue_data,
  output logic [1:0][5:0] queue_count,
  output logic [1:0][9:0] queue_sid,
  output logic [1:0]   queue_sor,
  output logic [1:0]   queue_eor,
  input  logic [1:0]   queue_pop,

  output logic         busy
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int STORE_BITS = $clog2(STORE_DEPTH);
  localparam int WINDOW = 72;

  // ------------------------------------------------------------------
  // A4: digest gaps

  logic [31:0][7:0] beat_byte;
  logic [39:0][7:0] gapped;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      beat_byte[lane] = op_data[8 * lane +: 8];
    end
    for (int position = 0; position < 40; position++) begin
      if (position < 32 && (!op_header_gap || 6'(position) < op_header_position)) begin
        gapped[position] = beat_byte[position];
      end else if (op_header_gap && position >= 4 && 6'(position) >= op_header_position + 6'd4 && position < 36) begin
        gapped[position] = beat_byte[position - 4];
      end else begin
        gapped[position] = 8'h00;
      end
    end
  end

  assign header_crc_valid = op_valid && op_header_crc_valid;
  assign header_crc_data = op_data;
  assign header_crc_low = 6'd0;
  assign header_crc_high = op_header_crc_high;
  assign header_crc_first = op_header_crc_first;
  assign header_crc_last = op_header_crc_last;
  assign data_crc_valid = op_valid && op_data_crc_valid;
  assign data_crc_data = op_data;
  assign data_crc_low = op_data_crc_low;
  assign data_crc_high = op_data_crc_high;
  assign data_crc_first = op_data_crc_first;
  assign data_crc_last = op_data_crc_last;

  // Control that rides along A5 to A7
  typedef struct packed {
    logic       valid;
    logic [9:0] sid;
    logic [5:0] pre_length;
    logic [5:0] post_length;
    logic       data_enable;
    logic [6:0] shift;
    logic [4:0] merge;
    logic [6:0] take;
    logic       emit_all;
    logic       sor;
    logic       header_gap;
    logic       data_gap;
    logic [7:0] header_at;
    logic [7:0] data_at;
    logic [1:0] data_beats;
    logic [1:0] pre_beats;
    logic [1:0] post_beats;
  } control_t;

  control_t     a4_control;
  control_t     a5_control;
  control_t     a6_control;
  control_t     a7_control;
  logic [39:0][7:0] a5_bytes;

  // Digest positions in the window: shift - 40 + gap position
  always_comb begin
    a4_control.valid = op_valid;
    a4_control.sid = op_sid;
    a4_control.pre_length = op_pre_length;
    a4_control.post_length = op_post_length;
    a4_control.data_enable = op_data_enable;
    a4_control.shift = op_shift;
    a4_control.merge = op_merge;
    a4_control.take = op_take;
    a4_control.emit_all = op_emit_all;
    a4_control.sor = op_sor;
    a4_control.header_gap = op_header_gap && op_data_enable;
    a4_control.data_gap = op_data_gap && op_data_enable;
    a4_control.header_at = 8'(op_shift) + 8'(op_header_position) - 8'd40;
    a4_control.data_at = 8'(op_shift) + 8'(op_count) + (op_header_gap ? 8'd4 : 8'd0) - 8'd40;
    a4_control.data_beats = op_emit_all ? 2'((7'(op_take) + 7'd31) >> 5) : op_take[6:5];
    a4_control.pre_beats = (op_pre_length == 6'd0) ? 2'd0 : ((op_pre_length > 6'd32) ? 2'd2 : 2'd1);
    a4_control.post_beats = (op_post_length == 6'd0) ? 2'd0 : ((op_post_length > 6'd32) ? 2'd2 : 2'd1);
  end

  // Only the valid flags are reset. Every other field is read only under its valid flag, so a reset there would
  // only put the core reset net on the D pins of about 190 stage flip-flops.
  always_ff @(posedge clk) begin
    a5_control <= a4_control;
    if (!rst_n) begin
      a5_control.valid <= 1'b0;
    end
  end

  // Wide stage registers load through clock gates rather than per-bit enables
  logic a5_clk;
  logic a6_clk;
  logic a7_clk;

  rae_clock_gate u_a5_gate (
    .clk         (clk),
    .enable      (op_valid && op_data_enable),
    .test_enable (scan_en),
    .gated_clk   (a5_clk)
  );

  always_ff @(posedge a5_clk) begin
    a5_bytes <= gapped;
  end

  // ------------------------------------------------------------------
  // A5: coarse shift by eight-byte steps. Window byte p takes beat byte p + 40 - shift, here without the fine
  // part, for p from -7 to 71.

  logic [WINDOW+6:0][7:0] coarse;
  logic [WINDOW+6:0][7:0] a6_coarse;

  always_comb begin
    int source;
    for (int index = 0; index < WINDOW + 7; index++) begin
      source = index - 7 + 40 - 8 * int'(a5_control.shift[6:3]);
      coarse[index] = (source >= 0 && source < 40) ? a5_bytes[source] : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    a6_control <= a5_control;
    if (!rst_n) begin
      a6_control.valid <= 1'b0;
    end
  end

  rae_clock_gate u_a6_gate (
    .clk         (clk),
    .enable      (a5_control.valid && a5_control.data_enable),
    .test_enable (scan_en),
    .gated_clk   (a6_clk)
  );

  always_ff @(posedge a6_clk) begin
    a6_coarse <= coarse;
  end

  // ------------------------------------------------------------------
  // A6: fine shift by 0 to 7 bytes

  logic [WINDOW-1:0][7:0] window;
  logic [WINDOW-1:0][7:0] a7_window;

  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      window[index] = a6_coarse[index + 7 - int'(a6_control.shift[2:0])];
    end
  end

  always_ff @(posedge clk) begin
    a7_control <= a6_control;
    if (!rst_n) begin
      a7_control.valid <= 1'b0;
    end
  end

  rae_clock_gate u_a7_gate (
    .clk         (clk),
    .enable      (a6_control.valid),
    .test_enable (scan_en),
    .gated_clk   (a7_clk)
  );

  always_ff @(posedge a7_clk) begin
    a7_window <= window;
  end

  // ------------------------------------------------------------------
  // A7: carry merge, digest fill, queue write

  logic [30:0][7:0] carry;
  logic [31:0]  header_hold;
  logic [31:0]  data_hold;
  logic [31:0]  header_digest;
  logic [31:0]  data_digest;
  logic [WINDOW-1:0][7:0] filled;
  logic [1:0]   data_beats;
  logic [5:0]   last_keep;
  logic [1:0]   pre_beats;
  logic [1:0]   post_beats;
  logic [2:0]   entries_new;
  logic         sor_pending;
  logic         sor_now;

  assign header_digest = (header_crc_done && header_crc_done_last) ? header_crc_result : header_hold;
  assign data_digest = (data_crc_done && data_crc_done_last) ? data_crc_result : data_hold;

  always_ff @(posedge clk) begin
    if (header_crc_done && header_crc_done_last) begin
      header_hold <= header_crc_result;
    end
    if (data_crc_done && data_crc_done_last) begin
      data_hold <= data_crc_result;
    end
  end

  always_comb begin
    logic [7:0] offset;
    for (int index = 0; index < WINDOW; index++) begin
      if (index < 31 && 5'(index) < a7_control.merge) begin
        filled[index] = carry[index];
      end else begin
        filled[index] = a7_window[index];
      end
      offset = 8'(index) - a7_control.header_at;
      if (a7_control.header_gap && offset < 8'd4) begin
        filled[index] = header_digest[8 * offset[1:0] +: 8];
      end
      offset = 8'(index) - a7_control.data_at;
      if (a7_control.data_gap && offset < 8'd4) begin
        filled[index] = data_digest[8 * offset[1:0] +: 8];
      end
    end
  end

  // Beats of this operation
  assign data_beats = a7_control.data_beats;
  assign last_keep = (a7_control.take[4:0] == 5'd0) ? 6'd32 : {1'b0, a7_control.take[4:0]};
  assign pre_beats = a7_control.pre_beats;
  assign post_beats = a7_control.post_beats;
  assign entries_new = a7_control.valid ? (3'(pre_beats) + 3'(data_beats) + 3'(post_beats)) : 3'd0;

  // A record that opens inside the carry marks the first beat that leaves
  assign sor_now = a7_control.sor || sor_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sor_pending <= 1'b0;
    end else if (a7_control.valid && (a7_control.data_enable || a7_control.take != 7'd0)) begin
      sor_pending <= sor_now && (data_beats == 2'd0);
    end
  end

  // Carry for the next beat of the PDU: the partial window beat after the full ones
  logic carry_clk;

  rae_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (a7_control.valid && !a7_control.emit_all),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  // Bytes past the window are never merged, so they load zeros rather than hold
  always_ff @(posedge carry_clk) begin
    for (int index = 0; index < 31; index++) begin
      if (32 * int'(data_beats) + index < WINDOW) begin
        carry[index] <= filled[32 * int'(data_beats) + index];
      end else begin
        carry[index] <= 8'h00;
      end
    end
  end

  // Queue entries
  typedef struct packed {
    logic                  trailer;
    logic                  type_byte;
    logic [5:0]            count;
    logic [9:0]            sid;
    logic                  sor;
    logic                  eor;
    logic [STORE_BITS-1:0] slot;
  } entry_t;

  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS:0]   queue_fill;
  logic [STORE_DEPTH-1:0][255:0] store;
  logic [STORE_BITS-1:0] store_head;
  logic [STORE_BITS-1:0] store_tail;
  logic [STORE_BITS:0]   store_fill;
  entry_t [4:0]          fresh;
  logic [1:0]            store_pops;

  function automatic entry_t trailer_entry(input logic [5:0] length, input int beat, input logic [9:0] sid);
    entry_t entry;
    entry = '0;
    entry.trailer = 1'b1;
    entry.type_byte = (beat == 0);
    entry.sid = sid;
    if (beat == 0) begin
      entry.count = (length > 6'd32) ? 6'd32 : length;
      entry.eor = (length <= 6'd32);
    end else begin
      entry.count = length - 6'd32;
      entry.eor = 1'b1;
    end
    return entry;
  endfunction

  function automatic logic [STORE_BITS-1:0] store_slot(input logic [STORE_BITS-1:0] base, input int step);
    return STORE_BITS'(unsigned'((int'(base) + step) % STORE_DEPTH));
  endfunction

  // Entry order: trailer before the data, data beats, trailer after the data
  always_comb begin
    int beat;
    entry_t entry;
    for (int index = 0; index < 5; index++) begin
      entry = '0;
      beat = 0;
      if (index < int'(pre_beats)) begin
        entry = trailer_entry(a7_control.pre_length, index, a7_control.sid);
      end else if (index < int'(pre_beats) + int'(data_beats)) begin
        beat = index - int'(pre_beats);
        entry.count = (beat == int'(data_beats) - 1 && a7_control.emit_all) ? last_keep : 6'd32;
        entry.sid = a7_control.sid;
        entry.sor = sor_now && (beat == 0);
        entry.slot = store_slot(store_tail, beat);
      end else if (index < int'(pre_beats) + int'(data_beats) + int'(post_beats)) begin
        beat = index - int'(pre_beats) - int'(data_beats);
        entry = trailer_entry(a7_control.post_length, beat, a7_control.sid);
      end
      fresh[index] = entry;
    end
  end

  // Store pops: data beats among the entries that leave
  logic [QUEUE_DEPTH-1:0] queue_trailer;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_trailer[slot] = queue[slot].trailer;
    end
  end

  always_comb begin
    store_pops = 2'd0;
    for (int index = 0; index < 2; index++) begin
      if (index < int'(queue_pop) && !queue_trailer[QUEUE_BITS'(unsigned'((int'(queue_head) + index) % QUEUE_DEPTH))]) begin
        store_pops = store_pops + 2'd1;
      end
    end
  end

  // The staging FIFO's write decisions fan out to every data bit, so the two head flags come from flip-flops
  logic [QUEUE_BITS:0]   queue_fill_next;
  logic [1:0]            queue_ready;

  assign queue_fill_next = queue_fill + (QUEUE_BITS + 1)'(entries_new) - (QUEUE_BITS + 1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_ready <= 2'b00;
    end else begin
      queue_ready[0] <= queue_fill_next != '0;
      queue_ready[1] <= queue_fill_next > (QUEUE_BITS + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_fill <= '0;
      store_head <= '0;
      store_tail <= '0;
      store_fill <= '0;
    end else begin
      queue_head <= QUEUE_BITS'(unsigned'((int'(queue_head) + int'(queue_pop)) % QUEUE_DEPTH));
      queue_fill <= queue_fill_next;
      store_head <= store_slot(store_head, int'(store_pops));
      store_tail <= store_slot(store_tail, a7_control.valid ? int'(data_beats) : 0);
      store_fill <= store_fill + (STORE_BITS + 1)'(a7_control.valid ? data_beats : 2'd0)
                    - (STORE_BITS + 1)'(store_pops);
    end
  end

  // Each queue entry takes the new entry at its distance from the tail
  logic [QUEUE_BITS-1:0] queue_tail;

  assign queue_tail = QUEUE_BITS'(unsigned'(int'(queue_head) + int'(queue_fill)));

  always_ff @(posedge clk) begin
    logic [QUEUE_BITS-1:0] distance;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      distance = QUEUE_BITS'(slot) - queue_tail;
      if ((QUEUE_BITS + 1)'(distance) < (QUEUE_BITS + 1)'(entries_new)) begin
        queue[slot] <= fresh[distance];
      end
    end
  end

  // Each store slot has its own clock gate and takes the data beat at its distance from the tail
  logic [STORE_DEPTH-1:0] store_clk;
  logic [STORE_DEPTH-1:0][STORE_BITS-1:0] store_distance;
  logic [STORE_DEPTH-1:0] store_write;

  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    assign store_distance[slot] = STORE_BITS'(slot) - store_tail;
    assign store_write[slot] = a7_control.valid && (2'(store_distance[slot]) < data_beats);

    rae_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[slot])
    );

    logic [255:0] word;

    always_ff @(posedge store_clk[slot]) begin
      case (store_distance[slot])
        STORE_BITS'(0): word <= filled[31:0];
        STORE_BITS'(1): word <= filled[63:32];
        default: word <= {192'h0, filled[WINDOW-1:64]};
      endcase
    end

    assign store[slot] = word;
  end

  // Queue head for the staging FIFO
  always_comb begin
    entry_t entry;
    for (int index = 0; index < 2; index++) begin
      entry = queue[QUEUE_BITS'(unsigned'((int'(queue_head) + index) % QUEUE_DEPTH))];
      queue_valid[index] = queue_ready[index];
      queue_data[index] = entry.trailer ? {248'h0, entry.type_byte ? CONTENT_TYPE : 8'h00} : store[entry.slot];
      queue_count[index] = entry.count;
      queue_sid[index] = entry.sid;
      queue_sor[index] = entry.sor;
      queue_eor[index] = entry.eor;
    end
  end

  assign busy = a5_control.valid || a6_control.valid || a7_control.valid || (queue_fill != '0);

  // Queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (int'(entries_new) <= 5);
      assert (int'(queue_fill) + int'(entries_new) - int'(queue_pop) <= QUEUE_DEPTH);
      assert (int'(store_fill) + (a7_control.valid ? int'(data_beats) : 0) - int'(store_pops) <= STORE_DEPTH);
      assert (int'(queue_pop) <= int'(queue_fill));
    end
  end

endmodule
