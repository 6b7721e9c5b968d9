// Staging FIFO of 256 beats in four single-port banks, entry i in bank i mod 4
// The aligner's output queue offers two beats a cycle. When the FIFO is empty the first goes straight to the
// egress and the second is written; otherwise both are written. A two-entry register head in front of the banks
// is filled from writes while the banks are empty and from bank reads otherwise, so the egress can take a beat
// every cycle. Every bank write first loads that bank's write register, which drives the macro's data pin
// alone and commits in the next cycle that the bank is not read, and a read of an entry still in its register
// is served from the register. The sideband of each entry (byte count, stream, record flags) is kept in
// flip-flops behind a clock gate per entry.
module rae_stage_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   queue_valid,
  input  logic [1:0][255:0] queue_data,
  input  logic [1:0][5:0] queue_count,
  input  logic [1:0][9:0] queue_sid,
  input  logic [1:0]   queue_sor,
  input  logic [1:0]   queue_eor,
  output logic [1:0]   queue_pop,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [5:0]   head_count,
  output logic [9:0]   head_sid,
  output logic         head_sor,
  output logic         head_eor,
  input  logic         head_room,

  output logic [8:0]   free_count,
  output logic         busy
);

  localparam int SIDEBAND_BITS = 18;

  typedef logic [SIDEBAND_BITS-1:0] sideband_t;

  // Bank pointers and occupancy
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   bank_count;

  // Register head
  logic [1:0]   head_fill;
  logic [1:0][255:0] head_word;
  sideband_t [1:0] head_side;

  // Bank read in flight
  logic         fetch_valid;
  logic [1:0]   fetch_bank;
  sideband_t    fetch_side;

  // Write registers, one per bank
  logic [3:0]   write_pending;
  logic [3:0][5:0] write_address;
  logic [3:0][255:0] write_data;
  logic [3:0]   write_load;
  logic [3:0]   write_commit;

  // Bank reads, decided a cycle ahead up to the egress room
  logic [3:0]   read_always;
  logic [3:0]   read_if_room;
  logic [3:0]   read_select;
  logic         fetch_hit;

  // Banks
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [3:0][5:0] bank_address;
  logic [3:0][255:0] bank_write_data;
  logic [3:0][255:0] bank_read_data;

  // Sideband array
  sideband_t [255:0] side_store;

  sideband_t [1:0] queue_side;
  logic         fifo_empty;
  logic         bypass;
  logic         head_pop;
  logic         write0_valid;
  logic         write1_valid;
  logic [255:0] write0_data;
  logic [255:0] write1_data;
  sideband_t    write0_side;
  sideband_t    write1_side;
  logic [1:0]   head_after_pop;
  logic         direct_ok;
  logic         write0_direct;
  logic         write1_direct;
  logic [1:0]   bank_writes;
  logic         bank_a_valid;
  logic         bank_b_valid;
  logic [7:0]   bank_b_entry;
  sideband_t    even_side;
  sideband_t    odd_side;
  logic         fetch_issue;
  logic [1:0]   read_bank;
  logic [255:0] fetch_data;
  logic [2:0][255:0] arrival_data;
  sideband_t [2:0] arrival_side;
  logic [1:0]   arrivals;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      queue_side[index] = {queue_count[index], queue_sid[index], queue_sor[index], queue_eor[index]};
    end
  end

  // Egress head, from the register head or straight from the output queue
  assign fifo_empty = (head_fill == 2'd0) && !fetch_valid && (bank_count == 9'd0);
  assign head_valid = fifo_empty ? queue_valid[0] : (head_fill != 2'd0);
  assign head_data = fifo_empty ? queue_data[0] : head_word[0];
  assign {head_count, head_sid, head_sor, head_eor} = fifo_empty ? queue_side[0] : head_side[0];
  // The egress takes the head whenever it has room, so the decisions below depend on flip-flops only
  assign bypass = fifo_empty && queue_valid[0] && head_room;
  assign head_pop = !fifo_empty && (head_fill != 2'd0) && head_room;

  // Writes, in queue order after a bypassed beat
  assign write0_valid = bypass ? queue_valid[1] : queue_valid[0];
  assign write1_valid = !bypass && queue_valid[0] && queue_valid[1];
  assign write0_data = bypass ? queue_data[1] : queue_data[0];
  assign write1_data = queue_data[1];
  assign write0_side = bypass ? queue_side[1] : queue_side[0];
  assign write1_side = queue_side[1];
  assign queue_pop = 2'(bypass) + 2'(write0_valid) + 2'(write1_valid);

  // A write joins the register head only while nothing older waits in the banks
  assign head_after_pop = head_fill - 2'(head_pop);
  assign direct_ok = (bank_count == 9'd0);
  assign write0_direct = write0_valid && direct_ok && ((head_after_pop + 2'(fetch_valid)) < 2'd2);
  assign write1_direct = write1_valid && direct_ok && ((head_after_pop + 2'(fetch_valid)) == 2'd0);
  assign bank_writes = 2'(bank_a_valid) + 2'(bank_b_valid);

  // Bank read for the register head
  assign fetch_issue = (bank_count != 9'd0) && ((head_after_pop + 2'(fetch_valid)) <= 2'd1);
  assign read_bank = read_pointer[1:0];

  // Bank writes A and B go to the next two entries
  assign bank_a_valid = (write0_valid && !write0_direct) || (write1_valid && !write1_direct);
  assign bank_b_valid = write0_valid && !write0_direct && write1_valid && !write1_direct;
  assign bank_b_entry = write_pointer + 8'd1;

  // Write data. Write B always carries the second queue beat, and write A carries the first unless the first went
  // to the register head, so one select per bank picks the data and the rest of the decision only enables. Write A
  // carries the second beat exactly when the banks are empty and the register head keeps one beat after the pop,
  // which needs neither the queue's flags nor the bypass.
  logic         a_from_second;
  logic [3:0]   bank_takes_first;
  logic [3:0][255:0] bank_new_data;

  assign a_from_second = direct_ok && ((head_after_pop + 2'(fetch_valid)) == 2'd1);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_takes_first[bank] = (write_pointer[1:0] == 2'(bank)) && !a_from_second;
      bank_new_data[bank] = bank_takes_first[bank] ? queue_data[0] : queue_data[1];
    end
  end

  // Write registers load every bank write in the cycle that the output queue offers it
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_load[bank] = (bank_a_valid && (write_pointer[1:0] == 2'(bank))) ||
                         (bank_b_valid && (bank_b_entry[1:0] == 2'(bank)));
    end
  end

  // Bank read selects, two gates from flip-flops. The read condition with the egress room factored out is
  // registered for the next cycle's read pointer, so only the room joins it here.
  logic [1:0]   head_fill_next;
  logic         fetch_valid_next;
  logic [8:0]   bank_count_next;
  logic [7:0]   read_pointer_next;
  logic         read_base_always;
  logic         read_base_room;

  assign read_select = read_always | (read_if_room & {4{head_room}});

  assign head_fill_next = head_after_pop + arrivals;
  assign fetch_valid_next = fetch_issue;
  assign bank_count_next = bank_count + 9'(bank_writes) - 9'(fetch_issue);
  assign read_pointer_next = read_pointer + 8'(fetch_issue);
  assign read_base_always = (bank_count_next != 9'd0) &&
                            ((head_fill_next == 2'd0) || ((head_fill_next == 2'd1) && !fetch_valid_next));
  assign read_base_room = (bank_count_next != 9'd0) &&
                          ((head_fill_next == 2'd1) || ((head_fill_next == 2'd2) && !fetch_valid_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_always <= 4'd0;
      read_if_room <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_always[bank] <= read_base_always && (read_pointer_next[1:0] == 2'(bank));
        read_if_room[bank] <= read_base_room && (read_pointer_next[1:0] == 2'(bank));
      end
    end
  end

  // Bank ports: a read wins, and a pending write commits in the first cycle without one. The address is the
  // only select in front of a pin.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_commit[bank] = write_pending[bank] && !read_select[bank];
      bank_enable[bank] = read_select[bank] || write_pending[bank];
      bank_write[bank] = write_commit[bank];
      bank_address[bank] = read_select[bank] ? read_pointer[7:2] : write_address[bank];
      bank_write_data[bank] = write_data[bank];
    end
  end

  // A pending write waits at most one cycle for a read, and the next write of its bank comes at least two
  // cycles after its own, so one register per bank is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 4'd0;
    end else begin
      write_pending <= write_load | (write_pending & read_select);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    logic write_clk;
    logic [5:0] address;
    logic [255:0] data;

    rae_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (bank_a_valid && (write_pointer[1:0] == 2'(bank))) begin
        address <= write_pointer[7:2];
      end else begin
        address <= bank_b_entry[7:2];
      end
      data <= bank_new_data[bank];
    end

    assign write_address[bank] = address;
    assign write_data[bank] = data;
  end

  rae_stage_ram u_stage_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  rae_stage_ram u_stage_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  rae_stage_ram u_stage_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  rae_stage_ram u_stage_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // Sideband, written through an even and an odd port and read with the bank read
  assign even_side = (write_pointer[0] || a_from_second) ? queue_side[1] : queue_side[0];
  assign odd_side = (!write_pointer[0] || a_from_second) ? queue_side[1] : queue_side[0];

  for (genvar entry = 0; entry < 256; entry++) begin : gen_side
    logic side_write;
    logic side_clk;

    assign side_write = (bank_a_valid && (write_pointer == 8'(entry))) ||
                        (bank_b_valid && (bank_b_entry == 8'(entry)));

    rae_clock_gate u_gate (
      .clk         (clk),
      .enable      (side_write),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    sideband_t side_value;

    always_ff @(posedge side_clk) begin
      side_value <= (entry % 2 == 0) ? even_side : odd_side;
    end

    assign side_store[entry] = side_value;
  end

  // Bank occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      bank_count <= '0;
      fetch_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(bank_writes);
      read_pointer <= read_pointer + 8'(fetch_issue);
      bank_count <= bank_count + 9'(bank_writes) - 9'(fetch_issue);
      fetch_valid <= fetch_issue;
    end
  end

  // Bank read in flight, loaded through a clock gate so that the read decision stays off the sideband's path.
  // An entry read in the cycle after its write is still in its write register, which holds it one more cycle.
  logic         fetch_clk;

  rae_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_bank <= read_bank;
    fetch_hit <= write_pending[read_bank] && (write_address[read_bank] == read_pointer[7:2]);
    fetch_side <= side_store[read_pointer];
  end

  // Register head: arrivals in order after the survivors of a pop
  assign fetch_data = fetch_hit ? write_data[fetch_bank] : bank_read_data[fetch_bank];

  always_comb begin
    arrivals = 2'd0;
    for (int index = 0; index < 3; index++) begin
      arrival_data[index] = fetch_data;
      arrival_side[index] = fetch_side;
    end
    // A bank read in flight is older than any write that joins the head directly in the same cycle
    if (fetch_valid) begin
      arrivals = 2'd1;
      if (write0_direct) begin
        arrival_data[1] = write0_data;
        arrival_side[1] = write0_side;
        arrivals = 2'd2;
      end
    end else begin
      if (write0_direct) begin
        arrival_data[0] = write0_data;
        arrival_side[0] = write0_side;
        arrivals = 2'd1;
      end
      if (write1_direct) begin
        arrival_data[1] = write1_data;
        arrival_side[1] = write1_side;
        arrivals = 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fill <= 2'd0;
    end else begin
      head_fill <= head_fill_next;
    end
  end

  // Head words load through clock gates: the first from an arrival or from the second, the second from an arrival
  logic [1:0]   head_load;
  logic [1:0]   head_clk;

  assign head_load[0] = (head_after_pop == 2'd0) ? (arrivals != 2'd0) : head_pop;
  assign head_load[1] = (head_after_pop == 2'd0) ? (arrivals == 2'd2) : (arrivals != 2'd0);

  rae_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (head_load[0]),
    .test_enable (scan_en),
    .gated_clk   (head_clk[0])
  );

  rae_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (head_load[1]),
    .test_enable (scan_en),
    .gated_clk   (head_clk[1])
  );

  always_ff @(posedge head_clk[0]) begin
    if (head_after_pop == 2'd0) begin
      head_word[0] <= arrival_data[0];
      head_side[0] <= arrival_side[0];
    end else begin
      head_word[0] <= head_word[1];
      head_side[0] <= head_side[1];
    end
  end

  always_ff @(posedge head_clk[1]) begin
    if (head_after_pop == 2'd0) begin
      head_word[1] <= arrival_data[1];
      head_side[1] <= arrival_side[1];
    end else begin
      head_word[1] <= arrival_data[0];
      head_side[1] <= arrival_side[0];
    end
  end

  // Free entries, registered for the ingress room check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'd256;
    end else begin
      free_count <= free_count - 9'(write0_valid) - 9'(write1_valid) + 9'(head_pop);
    end
  end

  assign busy = !fifo_empty || (write_pending != 4'd0);

  // Structure checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!bank_a_valid || (a_from_second == write0_direct));
      assert (bank_count + 9'(bank_writes) <= 9'd256);
      assert (!(head_after_pop == 2'd2 && arrivals != 2'd0));
      assert ((write_pending == 4'd0) || !fifo_empty);
      assert (!(fetch_valid && fetch_hit && !write_pending[fetch_bank]));
      for (int bank = 0; bank < 4; bank++) begin
        assert (read_select[bank] == (fetch_issue && (read_bank == 2'(bank))));
        assert (!(write_load[bank] && write_pending[bank] && !write_commit[bank]));
        assert (!(write_pending[bank] && read_select[bank] && fetch_valid && (fetch_bank == 2'(bank))));
      end
    end
  end

endmodule
