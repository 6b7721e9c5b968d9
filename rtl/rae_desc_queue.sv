// Descriptor queue with a write buffer, a 256-entry single-port memory, a two-entry prefetch and a port register
// Writes land in a four-entry buffer and reach the memory one a cycle, or move straight into the prefetch while
// the memory holds nothing. The memory port serves the buffer when it holds two or more entries, and otherwise
// keeps the prefetch full. A descriptor leaves while a credit is held. The credit counter runs on the free clock.
module rae_desc_queue (
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr0_valid,
  input  logic [63:0] wr0_data,
  input  logic        wr1_valid,
  input  logic [63:0] wr1_data,
  output logic [8:0]  free_count,
  input  logic        desc_credit,
  output logic        desc_valid,
  output logic [63:0] desc_data,
  output logic        busy
);

  localparam int BUFFER_DEPTH = 4;
  localparam int MEMORY_DEPTH = 256;

  // Credits
  logic       credit_sample;
  logic [9:0] credit_count;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      credit_sample <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_sample <= desc_credit;
      if (credit_sample && !desc_valid) begin
        if (credit_count != 10'd1023) begin
          credit_count <= credit_count + 10'd1;
        end
      end else if (!credit_sample && desc_valid) begin
        credit_count <= credit_count - 10'd1;
      end
    end
  end

  // Write buffer
  logic [63:0] buffer_data [BUFFER_DEPTH];
  logic [1:0]  buffer_head;
  logic [2:0]  buffer_count;
  logic [1:0]  buffer_tail;
  logic [2:0]  arrivals;
  logic        buffer_take;

  assign buffer_tail = buffer_head + buffer_count[1:0];
  assign arrivals = {2'b0, wr0_valid} + {2'b0, wr0_valid && wr1_valid};

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (wr0_valid && buffer_tail == 2'(i)) begin
        buffer_data[i] <= wr0_data;
      end else if (wr0_valid && wr1_valid && buffer_tail + 2'd1 == 2'(i)) begin
        buffer_data[i] <= wr1_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head <= buffer_head + {1'b0, buffer_take};
      buffer_count <= buffer_count + arrivals - {2'b0, buffer_take};
    end
  end

  // Memory, prefetch and port scheduling
  logic [8:0]  memory_count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_pending;
  logic [63:0] prefetch_data [2];
  logic        prefetch_head;
  logic [1:0]  prefetch_count;
  logic        send;
  logic [1:0]  prefetch_claimed;
  logic        bypass;
  logic        memory_write;
  logic        memory_read;
  logic [63:0] memory_read_data;

  assign send = prefetch_count != 2'd0 && credit_count > {9'b0, desc_valid};
  assign prefetch_claimed = prefetch_count + {1'b0, read_pending} - {1'b0, send};
  assign bypass = buffer_count != 3'd0 && memory_count == 9'd0 && !read_pending && prefetch_claimed < 2'd2;
  assign memory_read = !bypass && memory_count != 9'd0 && prefetch_claimed < 2'd2 && buffer_count < 3'd2;
  assign memory_write = !bypass && !memory_read && buffer_count != 3'd0;
  assign buffer_take = bypass || memory_write;

  rae_desc_ram u_desc_ram (
    .clk        (clk),
    .enable     (memory_read || memory_write),
    .write      (memory_write),
    .address    (memory_write ? write_pointer : read_pointer),
    .write_data (buffer_data[buffer_head]),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      memory_count <= memory_count + {8'b0, memory_write} - {8'b0, memory_read};
      write_pointer <= write_pointer + {7'b0, memory_write};
      read_pointer <= read_pointer + {7'b0, memory_read};
      read_pending <= memory_read;
    end
  end

  // Prefetch, filled by the memory word that arrives this cycle or by the bypass
  logic       prefetch_fill;
  logic       prefetch_slot;

  assign prefetch_fill = read_pending || bypass;
  assign prefetch_slot = prefetch_head ^ prefetch_count[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (prefetch_fill && prefetch_slot == 1'(i)) begin
        prefetch_data[i] <= read_pending ? memory_read_data : buffer_data[buffer_head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_head <= 1'b0;
      prefetch_count <= '0;
    end else begin
      prefetch_head <= prefetch_head ^ send;
      prefetch_count <= prefetch_count + {1'b0, prefetch_fill} - {1'b0, send};
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      desc_data <= prefetch_data[prefetch_head];
    end
  end

  // Free entries, counting the buffer as taken
  logic [9:0] occupied_next;

  assign occupied_next = {1'b0, memory_count} + {7'b0, buffer_count} + {7'b0, arrivals}
                       - {9'b0, memory_read} - {9'b0, bypass};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'(MEMORY_DEPTH);
    end else if (occupied_next >= 10'(MEMORY_DEPTH)) begin
      free_count <= '0;
    end else begin
      free_count <= 9'(10'(MEMORY_DEPTH) - occupied_next);
    end
  end

  assign busy = wr0_valid || buffer_count != 3'd0 || memory_count != 9'd0 || read_pending
             || prefetch_count != 2'd0 || desc_valid;

  // Capacity and order
  a_buffer_room : assert property (@(posedge clk) disable iff (!rst_n)
    buffer_count + arrivals - {2'b0, buffer_take} <= 3'(BUFFER_DEPTH));

  a_memory_room : assert property (@(posedge clk) disable iff (!rst_n)
    !memory_write || memory_count != 9'(MEMORY_DEPTH));

  a_second_write_with_first : assert property (@(posedge clk) disable iff (!rst_n)
    !wr1_valid || wr0_valid);

  a_one_credit_each : assert property (@(posedge clk) disable iff (!rst_n)
    !send || credit_count != 10'd0);

endmodule
