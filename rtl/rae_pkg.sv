// Catamarca-RAE shared constants and field layouts
package rae_pkg;

  // Stream IDs
  localparam int SID_BITS = 10;
  localparam logic [SID_BITS-1:0] CONFIG_SID = 10'd1023;

  // Beats
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_BITS = 256;

  // Record framing
  localparam int RECORD_LIMIT = 16384;
  localparam int TAG_BYTES = 16;
  localparam logic [7:0] CONTENT_TYPE = 8'd23;

  // Common header fields in lanes 0 to 7 of a PDU's first beat
  localparam int HDR_TYPE_LANE = 0;
  localparam int HDR_FLAGS_LANE = 1;
  localparam int HDR_HLEN_LANE = 2;
  localparam int HDR_PDO_LANE = 3;
  localparam int HDR_PLEN_LANE = 4;
  localparam int FLAG_HDGSTF = 0;
  localparam int FLAG_DDGSTF = 1;
  localparam int DIGEST_BYTES = 4;
  localparam int MIN_HLEN = 8;

  // Stream context, 128 bits
  localparam int CTX_BITS = 128;
  localparam int CTX_OPEN = 0;
  localparam int CTX_COUNT_LO = 1;
  localparam int CTX_COUNT_HI = 15;
  localparam int CTX_ERROR = 16;
  localparam int CTX_COALESCE = 17;
  localparam int CTX_SEQ_LO = 32;
  localparam int CTX_SEQ_HI = 63;

  // Descriptor, 64 bits
  localparam int DESC_LENGTH_LO = 0;
  localparam int DESC_LENGTH_HI = 14;
  localparam int DESC_ERROR = 15;
  localparam int DESC_SID_LO = 16;
  localparam int DESC_SID_HI = 25;
  localparam int DESC_KIND_LO = 26;
  localparam int DESC_KIND_HI = 27;
  localparam int DESC_SPLIT = 28;
  localparam int DESC_FLUSH = 29;
  localparam int DESC_SEQ_LO = 32;
  localparam int DESC_SEQ_HI = 63;
  localparam int DESC_INDEX_LO = 0;
  localparam int DESC_INDEX_HI = 7;
  localparam int DESC_VALUE_LO = 32;
  localparam int DESC_VALUE_HI = 63;
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_COUNTER = 2'd1;

  // Configuration packet, lanes 0 to 7 of a one-beat packet on CONFIG_SID
  localparam int CFG_OPCODE_LANE = 0;
  localparam int CFG_TARGET_LANE = 2;
  localparam int CFG_VALUE_LANE = 4;
  localparam logic [7:0] OP_GLOBAL_WRITE = 8'h01;
  localparam logic [7:0] OP_STREAM_WRITE = 8'h02;
  localparam logic [7:0] OP_COUNTER_READ = 8'h03;

  // Global registers
  localparam int REG_GRANULE = 0;
  localparam int REG_FLUSH_AGE = 1;
  localparam logic [1:0] GRANULE_1 = 2'd0;
  localparam logic [1:0] GRANULE_16 = 2'd1;
  localparam logic [1:0] GRANULE_32 = 2'd2;
  localparam logic [2:0] FLUSH_AGE_RESET = 3'd2;

  // Stream configuration write value bits
  localparam int SCFG_COALESCE = 0;
  localparam int SCFG_CLEAR_ERROR = 1;
  localparam int SCFG_RESET_SEQ = 2;

  // Counters
  localparam int COUNTERS = 8;
  localparam int CNT_PDUS = 0;
  localparam int CNT_RECORDS = 1;
  localparam int CNT_SPLITS = 2;
  localparam int CNT_FLUSHES = 3;
  localparam int CNT_FRAMING_ERRORS = 4;
  localparam int CNT_CONFIG_PACKETS = 5;
  localparam int CNT_CONFIG_ERRORS = 6;
  localparam int CNT_DROPPED_BEATS = 7;

  // Idle flush
  localparam int TICK_REF_CYCLES = 100;
  localparam int AGE_SWEEP_STREAMS = 32;
  localparam logic [2:0] AGE_QUEUED = 3'd7;

endpackage
