// Replay engine shared types

package gmd_pkg;

  // clocks
  localparam int STATE_CLK_HZ = 90_000_000;
  localparam int TX_CLK_HZ = 125_000_000;
  localparam int REG_CLK_HZ = 30_000_000;
  localparam int STATE_CYCLES_PER_US = 90;

  // sizes
  localparam int LINES = 4;
  localparam int SHARDS = 4;
  localparam int REORDER_DEPTH = 1024;
  localparam int REORDER_PACKETS = 16;
  localparam int POOL_DEPTH = 2048;
  localparam int POOL_INDEX_BITS = 11;
  localparam int TIMER_DEPTH = 1024;
  localparam int OUTPUT_QUEUE_RECORDS = 256;
  localparam int SLOT_BITS = 19;
  localparam int SRAM_ADDR_BITS = 20;
  localparam int SRAM_DATA_BITS = 72;
  localparam int PROBE_LIMIT = 32;
  localparam int SHARD_TABLE_BITS = 16;
  localparam int FRAME_RECORDS_MAX = 40;

  // record kinds
  localparam logic [7:0] KIND_UPDATE = 8'd0;
  localparam logic [7:0] KIND_GAP = 8'd1;
  localparam logic [7:0] KIND_RESET = 8'd2;
  localparam logic [7:0] KIND_HEARTBEAT = 8'd3;
  localparam logic [7:0] KIND_SNAPSHOT = 8'd4;

  // record flags
  localparam int FLAG_FIRST = 0;
  localparam int FLAG_DEFERRED = 1;
  localparam int FLAG_LATE = 7;

  // gap notice reasons, carried in the quantity field
  localparam logic [31:0] GAP_TIMER = 32'd1;
  localparam logic [31:0] GAP_LIST_CAP = 32'd2;
  localparam logic [31:0] GAP_LATE = 32'd3;
  localparam logic [31:0] GAP_SHARD_MOVE = 32'd4;
  localparam logic [31:0] GAP_TIMER_FULL = 32'd5;
  localparam logic [31:0] GAP_STATE_LOST = 32'd6;
  localparam logic [31:0] GAP_SNAPSHOT = 32'd7;

  // record, byte 0 in bits 287:280 and first on the wire
  typedef struct packed {
    logic [7:0] kind;
    logic [7:0] flags;
    logic [7:0] line;
    logic [7:0] msg_type;
    logic [63:0] timestamp;
    logic [31:0] instrument;
    logic [31:0] seq;
    logic [31:0] price;
    logic [31:0] quantity;
    logic [31:0] packet_seq;
    logic [7:0] msg_index;
    logic [7:0] reserved;
    logic [15:0] hold;
  } record_t;

  localparam int RECORD_BITS = $bits(record_t);

  // slot beat 0, the tag beat read by every probe
  typedef struct packed {
    logic occupied;
    logic [13:0] quotient;
    logic [4:0] displacement;
    logic [1:0] shard;
    logic list_empty;
    logic [POOL_INDEX_BITS-1:0] list_head;
    logic [POOL_INDEX_BITS-1:0] list_tail;
    logic [15:0] gap_length;
    logic recovering;
    logic [1:0] spare;
  } slot_tag_t;

  // slot beat 1
  typedef struct packed {
    logic [31:0] expected;
    logic [31:0] gap_first;
  } slot_seq_t;

  // gap-timer entry
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [19:0] deadline_us;
    logic [31:0] expected_tag;
  } timer_entry_t;

  // serial-number compare, RFC 1982 style, for 32-bit sequences
  function automatic logic seq_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  // invertible 33-bit key hash, low 19 bits home slot, high 14 bits quotient
  function automatic logic [32:0] key_hash(input logic [32:0] key);
    logic [32:0] x;
    x = key ^ 33'h0_9E37_79B9;
    x = x ^ (x >> 17);
    x = x + (x << 5);
    x = x ^ (x >> 11);
    x = x + (x << 9);
    x = x ^ (x >> 15);
    x = x + (x << 3);
    x = x ^ (x >> 13);
    return x;
  endfunction

endpackage
