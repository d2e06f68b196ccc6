// Pool command codes and walk requests

package gmd_pool_pkg;

  typedef enum logic [1:0] {
    POOL_INSERT      = 2'd0,
    POOL_PEEK        = 2'd1,
    POOL_RELEASE_RUN = 2'd2,
    POOL_LOOKUP      = 2'd3
  } pool_op_t;

  typedef enum logic [1:0] {
    POOL_OK        = 2'd0,
    POOL_DUPLICATE = 2'd1,
    POOL_FULL      = 2'd2
  } pool_status_t;

  // The timer queue has twice TIMER_DEPTH places, because void entries keep
  // theirs until they reach the head but never count toward a full queue
  localparam int TIMER_INDEX_BITS = $clog2(gmd_pkg::TIMER_DEPTH) + 1;

  typedef enum logic [2:0] {
    WALK_RUN    = 3'd0,
    WALK_EXPIRE = 3'd1,
    WALK_CAP    = 3'd2,
    WALK_FLUSH  = 3'd3,
    WALK_DROP   = 3'd4
  } walk_kind_t;

  typedef struct packed {
    walk_kind_t                           kind;
    logic [1:0]                           shard;
    logic [gmd_pkg::SLOT_BITS-1:0]        slot;
    logic [gmd_pkg::POOL_INDEX_BITS-1:0]  head;
    logic [gmd_pkg::POOL_INDEX_BITS-1:0]  tail;
    logic [31:0]                          expected;
    logic [31:0]                          flush_last;
    gmd_pkg::record_t                     notice_record;
    logic                                 timer_reserved;
    logic [TIMER_INDEX_BITS-1:0]          timer_index;
    logic [1:0]                           recovery;
    gmd_pkg::slot_tag_t                   tag;
    gmd_pkg::slot_seq_t                   seq;
  } walk_request_t;

endpackage
