// CRC32C of a byte range carried over consecutive beats, three cycles from beat to result
// K4 masks the beat to its lanes and reduces it to four 32-bit partial sums. On a last beat it also moves the
// bytes up by (32 - in_hi) mod 4 lanes, which is the fine part of the x^(-8n) correction for trailing lanes. K5
// folds the sums into the running state, which enters a message as the initial value advanced over the lanes
// from the first message lane to the end of the beat. K6 applies the coarse correction x^(-32m) and the final XOR.
module rae_crc32c (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_lo,
  input  logic [5:0]   in_hi,
  input  logic         in_first,
  input  logic         in_last,
  output logic         out_valid,
  output logic         out_last,
  output logic [31:0]  out_crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam logic [31:0] INITIAL_VALUE = 32'hFFFFFFFF;

  // Matrices are flat, row i of a 32-column matrix in bits 32i+31:32i
  typedef logic [1023:0] matrix_t;
  typedef logic [8191:0] beat_matrix_t;
  typedef logic [1023:0] table_t;

  // State after a number of zero bytes, run backwards for a negative count
  function automatic logic [31:0] advance(input logic [31:0] state, input int bytes);
    logic [31:0] result;
    logic        low_bit;
    result = state;
    for (int step = 0; step < 8 * bytes; step++) begin
      result = (result >> 1) ^ (result[0] ? POLYNOMIAL : 32'h0);
    end
    for (int step = 0; step < -8 * bytes; step++) begin
      low_bit = result[31];
      result = ((result ^ (low_bit ? POLYNOMIAL : 32'h0)) << 1) | {31'h0, low_bit};
    end
    return result;
  endfunction

  // Row i selects the state bits whose sum is bit i of the advanced state
  function automatic matrix_t advance_matrix(input int bytes);
    matrix_t     rows;
    logic [31:0] column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'h1 << j, bytes);
      for (int i = 0; i < 32; i++) begin
        rows[32 * i + j] = column[i];
      end
    end
    return rows;
  endfunction

  // Contribution of every beat bit to the state at the end of the beat, from a zero state
  function automatic beat_matrix_t beat_matrix();
    beat_matrix_t rows;
    logic [31:0]  column;
    rows = '0;
    for (int lane = 0; lane < 32; lane++) begin
      for (int b = 0; b < 8; b++) begin
        column = advance(32'h1 << b, 32 - lane);
        for (int i = 0; i < 32; i++) begin
          rows[256 * i + 8 * lane + b] = column[i];
        end
      end
    end
    return rows;
  endfunction

  // Initial value entering at each lane, advanced to the end of the beat
  function automatic table_t initial_table();
    table_t terms;
    for (int lane = 0; lane < 32; lane++) begin
      terms[32 * lane +: 32] = advance(INITIAL_VALUE, 32 - lane);
    end
    return terms;
  endfunction

  function automatic logic [31:0] multiply(input matrix_t rows, input logic [31:0] vector);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[32 * i +: 32] & vector);
    end
    return result;
  endfunction

  localparam beat_matrix_t BEAT = beat_matrix();
  localparam table_t INITIAL_TERMS = initial_table();
  localparam matrix_t ADVANCE_32 = advance_matrix(32);
  localparam matrix_t ADVANCE_31 = advance_matrix(31);
  localparam matrix_t ADVANCE_30 = advance_matrix(30);
  localparam matrix_t ADVANCE_29 = advance_matrix(29);
  localparam matrix_t RETREAT_4 = advance_matrix(-4);
  localparam matrix_t RETREAT_8 = advance_matrix(-8);
  localparam matrix_t RETREAT_12 = advance_matrix(-12);
  localparam matrix_t RETREAT_16 = advance_matrix(-16);
  localparam matrix_t RETREAT_20 = advance_matrix(-20);
  localparam matrix_t RETREAT_24 = advance_matrix(-24);
  localparam matrix_t RETREAT_28 = advance_matrix(-28);

  // K4 lane mask and fine shift
  logic [4:0]   trailing;
  logic [1:0]   fine;
  logic [2:0]   coarse;
  logic [255:0] lane_mask;
  logic [255:0] masked;
  logic [255:0] shifted;

  assign trailing = 5'(6'd32 - in_hi);
  assign fine = trailing[1:0];
  assign coarse = trailing[4:2];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_mask[8 * lane +: 8] = {8{6'(lane) >= in_lo && 6'(lane) < in_hi}};
    end
  end

  assign masked = in_data & lane_mask;

  always_comb begin
    case (fine)
      2'd0: shifted = masked;
      2'd1: shifted = masked << 8;
      2'd2: shifted = masked << 16;
      default: shifted = masked << 24;
    endcase
  end

  // K4 partial sums, eight lanes each
  logic [31:0] partial [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 32; i++) begin
        partial[group][i] = ^(BEAT[256 * i + 64 * group +: 64] & shifted[64 * group +: 64]);
      end
    end
  end

  // K5 registers
  logic        k5_valid;
  logic        k5_first;
  logic        k5_last;
  logic [4:0]  k5_entry_lane;
  logic [1:0]  k5_fine;
  logic [2:0]  k5_coarse;
  logic [31:0] k5_partial [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k5_valid <= 1'b0;
      k5_first <= 1'b0;
      k5_last <= 1'b0;
    end else begin
      k5_valid <= in_valid;
      k5_first <= in_first;
      k5_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    k5_entry_lane <= 5'(in_lo) + 5'(fine);
    k5_fine <= fine;
    k5_coarse <= coarse;
    for (int group = 0; group < 4; group++) begin
      k5_partial[group] <= partial[group];
    end
  end

  // K5 state fold
  logic [31:0] state;
  logic [31:0] beat_sum;
  logic [31:0] carried;
  logic [31:0] next_state;

  assign beat_sum = k5_partial[0] ^ k5_partial[1] ^ k5_partial[2] ^ k5_partial[3];

  always_comb begin
    case (k5_fine)
      2'd0: carried = multiply(ADVANCE_32, state);
      2'd1: carried = multiply(ADVANCE_31, state);
      2'd2: carried = multiply(ADVANCE_30, state);
      default: carried = multiply(ADVANCE_29, state);
    endcase
  end

  assign next_state = (k5_first ? INITIAL_TERMS[32 * k5_entry_lane +: 32] : carried) ^ beat_sum;

  always_ff @(posedge clk) begin
    if (k5_valid) begin
      state <= next_state;
    end
  end

  // K6 registers
  logic       k6_valid;
  logic       k6_last;
  logic [2:0] k6_coarse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k6_valid <= 1'b0;
      k6_last <= 1'b0;
    end else begin
      k6_valid <= k5_valid;
      k6_last <= k5_valid && k5_last;
    end
  end

  always_ff @(posedge clk) begin
    k6_coarse <= k5_coarse;
  end

  // K6 coarse correction and final XOR
  logic [31:0] corrected;

  always_comb begin
    case (k6_coarse)
      3'd0: corrected = state;
      3'd1: corrected = multiply(RETREAT_4, state);
      3'd2: corrected = multiply(RETREAT_8, state);
      3'd3: corrected = multiply(RETREAT_12, state);
      3'd4: corrected = multiply(RETREAT_16, state);
      3'd5: corrected = multiply(RETREAT_20, state);
      3'd6: corrected = multiply(RETREAT_24, state);
      default: corrected = multiply(RETREAT_28, state);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= k6_valid;
      out_last <= k6_last;
    end
  end

  always_ff @(posedge clk) begin
    if (k6_last) begin
      out_crc <= ~corrected;
    end
  end

  // Lane ranges
  a_lane_range : assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || (in_lo < in_hi && in_hi <= 6'd32));

  a_inner_lanes_full : assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || ((in_first || in_lo == 6'd0) && (in_last || in_hi == 6'd32)));

endmodule
