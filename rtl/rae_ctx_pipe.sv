// Stream context pipeline over four single-port banks with a forwarding window
// C1 reads the stream's bank unless the window or the B3 output register already holds the stream, and C2
// registers the bank word and the newest forwarded copy side by side for B3. A B3 write-back is registered, then
// goes straight to its bank, or into the window when that bank is being read in that cycle. Every bank that is
// neither read nor written drains one window entry a cycle.
module rae_ctx_pipe
  import rae_pkg::*;
#(
  parameter int FWD_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                req_valid,
  input  logic                req_read,
  input  logic [9:0]          req_sid,
  output logic                req_hold,
  output logic [CTX_BITS-1:0] b3_ctx,
  input  logic                wb_valid,
  input  logic [9:0]          wb_sid,
  input  logic [CTX_BITS-1:0] wb_data,
  output logic                sweep_busy
);

  localparam int BANKS = 4;

  // Reset sweep
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // B3 output register
  logic                b3_out_valid;
  logic [9:0]          b3_out_sid;
  logic [CTX_BITS-1:0] b3_out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_out_valid <= 1'b0;
    end else begin
      b3_out_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    b3_out_sid <= wb_sid;
    b3_out_data <= wb_data;
  end

  // Window state
  logic [FWD_DEPTH-1:0] entry_valid;
  logic [9:0]           entry_sid [FWD_DEPTH];
  logic [CTX_BITS-1:0]  entry_data [FWD_DEPTH];

  // C1 lookup
  logic [FWD_DEPTH-1:0] window_hit;
  logic                 out_hit;
  logic                 held;
  logic                 read_wanted;
  logic                 collide;
  logic                 window_full;
  logic                 read_issue;
  logic                 accept;
  logic [CTX_BITS-1:0]  window_word;

  always_comb begin
    for (int i = 0; i < FWD_DEPTH; i++) begin
      window_hit[i] = entry_valid[i] && entry_sid[i] == req_sid;
    end
  end

  assign out_hit = b3_out_valid && b3_out_sid == req_sid;
  assign held = (|window_hit) || out_hit;
  assign read_wanted = req_valid && req_read && !held;
  assign collide = b3_out_valid && b3_out_sid[1:0] == req_sid[1:0];
  assign window_full = &entry_valid;
  assign req_hold = read_wanted && collide && window_full;
  assign read_issue = read_wanted && !req_hold;
  assign accept = req_valid && req_read && !req_hold;

  always_comb begin
    window_word = '0;
    for (int i = 0; i < FWD_DEPTH; i++) begin
      window_word = window_word | (entry_data[i] & {CTX_BITS{window_hit[i]}});
    end
  end

  // Bank schedule
  logic [BANKS-1:0]     bank_read;
  logic [BANKS-1:0]     out_to_bank;
  logic [BANKS-1:0]     direct_write;
  logic [BANKS-1:0]     drain_write;
  logic [FWD_DEPTH-1:0] bank_entries [BANKS];
  logic [FWD_DEPTH-1:0] drain_pick [BANKS];
  logic [9:0]           drain_sid [BANKS];
  logic [CTX_BITS-1:0]  drain_data [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_issue && req_sid[1:0] == 2'(b);
      out_to_bank[b] = b3_out_valid && b3_out_sid[1:0] == 2'(b);
      direct_write[b] = out_to_bank[b] && !bank_read[b];
      for (int i = 0; i < FWD_DEPTH; i++) begin
        bank_entries[b][i] = entry_valid[i] && entry_sid[i][1:0] == 2'(b);
      end
      drain_pick[b] = bank_entries[b] & (~bank_entries[b] + 1'b1);
      drain_write[b] = !bank_read[b] && !out_to_bank[b] && (|bank_entries[b]);
      drain_sid[b] = '0;
      drain_data[b] = '0;
      for (int i = 0; i < FWD_DEPTH; i++) begin
        drain_sid[b] = drain_sid[b] | (entry_sid[i] & {10{drain_pick[b][i]}});
        drain_data[b] = drain_data[b] | (entry_data[i] & {CTX_BITS{drain_pick[b][i]}});
      end
    end
  end

  // Bank ports
  logic [BANKS-1:0]    bank_enable;
  logic [BANKS-1:0]    bank_write;
  logic [7:0]          bank_address [BANKS];
  logic [CTX_BITS-1:0] bank_write_data [BANKS];
  logic [CTX_BITS-1:0] bank_read_data [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = sweep_busy || bank_read[b] || direct_write[b] || drain_write[b];
      bank_write[b] = sweep_busy || direct_write[b] || drain_write[b];
      if (sweep_busy) begin
        bank_address[b] = sweep_address;
      end else if (bank_read[b]) begin
        bank_address[b] = req_sid[9:2];
      end else if (out_to_bank[b]) begin
        bank_address[b] = b3_out_sid[9:2];
      end else begin
        bank_address[b] = drain_sid[b][9:2];
      end
      if (sweep_busy) begin
        bank_write_data[b] = '0;
      end else if (out_to_bank[b]) begin
        bank_write_data[b] = b3_out_data;
      end else begin
        bank_write_data[b] = drain_data[b];
      end
    end
  end

  rae_ctx_ram u_ctx_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rae_ctx_ram u_ctx_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rae_ctx_ram u_ctx_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rae_ctx_ram u_ctx_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // Window update
  logic [FWD_DEPTH-1:0] out_match;
  logic [FWD_DEPTH-1:0] free_entries;
  logic [FWD_DEPTH-1:0] first_free;
  logic                 window_insert;
  logic                 out_direct;
  logic [FWD_DEPTH-1:0] insert_entry;
  logic [FWD_DEPTH-1:0] drained;

  always_comb begin
    for (int i = 0; i < FWD_DEPTH; i++) begin
      out_match[i] = entry_valid[i] && entry_sid[i] == b3_out_sid;
    end
  end

  assign free_entries = ~entry_valid;
  assign first_free = free_entries & (~free_entries + 1'b1);
  assign window_insert = b3_out_valid && read_issue && collide;
  assign out_direct = b3_out_valid && !window_insert;
  assign insert_entry = {FWD_DEPTH{window_insert}} & ((|out_match) ? out_match : first_free);

  always_comb begin
    drained = '0;
    for (int b = 0; b < BANKS; b++) begin
      drained = drained | (drain_pick[b] & {FWD_DEPTH{drain_write[b]}});
    end
  end

  // A direct write leaves any window copy of its stream stale, so that copy is dropped in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= insert_entry | (entry_valid & ~drained & ~(out_match & {FWD_DEPTH{out_direct}}));
    end
  end

  // Window entries, each behind its own gate
  for (genvar i = 0; i < FWD_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [9:0]          sid_q;
    logic [CTX_BITS-1:0] data_q;

    rae_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sid_q <= b3_out_sid;
      data_q <= b3_out_data;
    end

    assign entry_sid[i] = sid_q;
    assign entry_data[i] = data_q;
  end

  // C2 registers
  logic                c2_valid;
  logic                c2_from_forward;
  logic [BANKS-1:0]    c2_bank_select;
  logic [9:0]          c2_sid;
  logic [CTX_BITS-1:0] c2_forward_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_from_forward <= 1'b0;
      c2_bank_select <= '0;
    end else begin
      c2_valid <= accept;
      c2_from_forward <= accept && held;
      c2_bank_select <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    c2_sid <= req_sid;
    c2_forward_data <= out_hit ? b3_out_data : window_word;
  end

  // C2 selection into B3
  logic                live_hit;
  logic                out_hit_c2;
  logic                b3_from_bank;
  logic                b3_from_forward;
  logic [CTX_BITS-1:0] b3_bank_data;
  logic [CTX_BITS-1:0] b3_forward_data;
  logic [CTX_BITS-1:0] bank_word;

  assign live_hit = wb_valid && wb_sid == c2_sid;
  assign out_hit_c2 = b3_out_valid && b3_out_sid == c2_sid;

  always_comb begin
    bank_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_word = bank_word | (bank_read_data[b] & {CTX_BITS{c2_bank_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b3_from_bank <= 1'b0;
      b3_from_forward <= 1'b0;
    end else begin
      b3_from_forward <= c2_valid && (live_hit || out_hit_c2 || c2_from_forward);
      b3_from_bank <= c2_valid && !(live_hit || out_hit_c2 || c2_from_forward);
    end
  end

  // Bank data goes straight from the macro pins through the bank select into this register.
  always_ff @(posedge clk) begin
    b3_bank_data <= bank_word;
    if (live_hit) begin
      b3_forward_data <= wb_data;
    end else if (out_hit_c2) begin
      b3_forward_data <= b3_out_data;
    end else begin
      b3_forward_data <= c2_forward_data;
    end
  end

  assign b3_ctx = (b3_bank_data & {CTX_BITS{b3_from_bank}}) | (b3_forward_data & {CTX_BITS{b3_from_forward}});

  // Invariants
  for (genvar i = 0; i < FWD_DEPTH; i++) begin : g_unique
    for (genvar j = i + 1; j < FWD_DEPTH; j++) begin : g_pair
      a_one_entry_per_stream : assert property (@(posedge clk) disable iff (!rst_n)
        !(entry_valid[i] && entry_valid[j] && entry_sid[i] == entry_sid[j]));
    end
  end

  a_depth_range : assert property (@(posedge clk) FWD_DEPTH >= 4 && FWD_DEPTH <= 16);

  a_quiet_during_sweep : assert property (@(posedge clk) disable iff (!rst_n)
    !sweep_busy || (!req_valid && !wb_valid));

  a_no_read_of_held_stream : assert property (@(posedge clk) disable iff (!rst_n)
    !read_issue || !held);

  a_insert_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    !window_insert || (|out_match) || !window_full);

  a_hold_only_when_full : assert property (@(posedge clk) disable iff (!rst_n)
    !req_hold || (window_full && collide));

  a_drain_not_inserted : assert property (@(posedge clk) disable iff (!rst_n)
    (insert_entry & drained) == '0);

endmodule
