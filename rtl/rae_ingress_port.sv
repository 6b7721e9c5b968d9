// Lane count, first-beat length terms, pacing class and stream group of the beat on the ingress port
// The port's inputs arrive late in the cycle, and synthesis maps the block without input delays. Kept as a unit
// of its own until mapping, this logic is mapped for depth from the pins, and none of its terms is shared with
// the pacing checks, where a shared term once put the lane enables at the start of a 20-level path.
module rae_ingress_port
  import rae_pkg::*;
(
  input  logic [63:0] lanes,
  input  logic [31:0] keep,
  input  logic [9:0]  sid,
  input  logic [4:0]  coalesce_group,
  input  logic [4:0]  room_group,
  input  logic        last,
  input  logic [1:0][5:0] expected_count,
  output logic [5:0]  count,
  output logic [3:0]  first_at_most,
  output logic        first_exact,
  output logic [6:0]  first_rem_low,
  output logic [1:0]  count_match,
  output logic [1:0]  heavy_class,
  output logic [1:0]  light_class,
  output logic [31:0] group,
  output logic        coalesce_hit,
  output logic        room_hit
);

  // Lanes above each lane, as a parallel prefix
  logic [4:0][31:0] above_level;
  logic [31:0]  above;
  logic [31:0]  highest;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      localparam int REACH = 1 << level;
      if (level == 0 && lane < 31) begin : g_pair
        assign above_level[0][lane] = keep[lane] || keep[lane + 1];
      end else if (level == 0) begin : g_top
        assign above_level[0][lane] = keep[lane];
      end else if (lane + REACH < 32) begin : g_span
        assign above_level[level][lane] = above_level[level - 1][lane] || above_level[level - 1][lane + REACH];
      end else begin : g_edge
        assign above_level[level][lane] = above_level[level - 1][lane];
      end
    end
  end

  assign above = above_level[4];

  // Highest lane and count
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      highest[lane] = keep[lane] && ((lane == 31) || !above[(lane + 1) % 32]);
    end
    count = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      count = count | (highest[lane] ? 6'(lane + 1) : 6'd0);
    end
  end

  // First-beat terms
  // PLEN against 32 * step + digests + count, and PLEN against digests + count, through the lanes above each
  // lane and the highest lane rather than through the count
  logic [31:0]  plen;
  logic         header_digest;
  logic         data_digest;
  logic [3:0]   digests;
  logic         plen_small;
  logic [7:0]   content;

  assign plen = lanes[8 * HDR_PLEN_LANE +: 32];
  assign header_digest = lanes[8 * HDR_FLAGS_LANE + FLAG_HDGSTF];
  assign data_digest = lanes[8 * HDR_FLAGS_LANE + FLAG_DDGSTF] && (lanes[8 * HDR_PDO_LANE +: 8] != 8'd0);
  assign digests = (header_digest ? 4'd4 : 4'd0) + (data_digest ? 4'd4 : 4'd0);
  assign plen_small = (plen[31:8] == 24'd0);
  assign content = plen[7:0] - 8'(digests);

  always_comb begin
    logic signed [9:0] short;
    for (int step = 0; step <= 3; step++) begin
      short = $signed({2'b00, plen[7:0]}) - 10'sd1 - 10'(32 * step) - $signed({6'd0, digests});
      first_at_most[step] = plen_small && ((short < 10'sd0) || ((short < 10'sd32) && above[short[4:0]]));
    end
  end

  always_comb begin
    first_exact = plen_small && (plen[7:0] >= 8'(digests)) && (content == 8'd0) && !above[0];
    first_rem_low = !above[0] ? content[6:0] : 7'd0;
    for (int lane = 0; lane < 32; lane++) begin
      first_exact = first_exact || (plen_small && (plen[7:0] >= 8'(digests)) && highest[lane] &&
                                    (content == 8'(lane + 1)));
      first_rem_low = first_rem_low | (highest[lane] ? 7'(content[6:0] - 7'(lane + 1)) : 7'd0);
    end
  end

  // Count against the lookahead's counts: lane C-1 on and no lane from C up, with masks decoded from the
  // registered counts
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic [31:0] at;
      logic [31:0] from;
      for (int lane = 0; lane < 32; lane++) begin
        at[lane] = (6'(lane + 1) == expected_count[index]);
        from[lane] = (6'(lane) >= expected_count[index]);
      end
      count_match[index] = ((expected_count[index] == 6'd0) || ((keep & at) != 32'd0)) && ((keep & from) == 32'd0);
    end
  end

  // Pacing class
  // For a last beat, whether it makes a second egress beat by itself, otherwise whether the header digest
  // lands within two beats, or for the guess, in the second beat
  logic [7:0]   hlen;
  logic         one_beat;

  assign hlen = lanes[8 * HDR_HLEN_LANE +: 8];

  always_comb begin
    if (header_digest && lanes[8 * HDR_FLAGS_LANE + FLAG_DDGSTF]) begin
      one_beat = above[24];
    end else if (header_digest || lanes[8 * HDR_FLAGS_LANE + FLAG_DDGSTF]) begin
      one_beat = above[28];
    end else begin
      one_beat = 1'b0;
    end
  end

  assign heavy_class[1] = last;
  assign heavy_class[0] = last ? one_beat : (header_digest && (hlen <= 8'd64));
  assign light_class[1] = last;
  assign light_class[0] = header_digest && (hlen > 8'd32) && (hlen <= 8'd64);

  // Stream group, one-hot, for the stream-table words, and whether a table write falls in it
  assign group = 32'd1 << sid[9:5];
  assign coalesce_hit = (coalesce_group == sid[9:5]);
  assign room_hit = (room_group == sid[9:5]);

endmodule
