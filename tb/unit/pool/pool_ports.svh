// Clock, ports and instance of the pool testbenches

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                        cmd_valid = 1'b0;
  logic                        cmd_ready;
  pool_op_t                    cmd_op = POOL_PEEK;
  logic                        cmd_list_empty = 1'b1;
  logic [POOL_INDEX_BITS-1:0]  cmd_list_head = '0;
  logic [POOL_INDEX_BITS-1:0]  cmd_list_tail = '0;
  logic [31:0]                 cmd_expected = '0;
  logic                        cmd_drop = 1'b0;
  record_t                     cmd_record = '0;
  logic [SLOT_BITS-1:0]        cmd_slot = '0;
  logic                        sweep_request = 1'b0;
  logic [SLOT_BITS-1:0]        sweep_slot = '0;
  logic                        sweeping;
  logic [LINES-1:0]            count_swept;
  logic                        resp_valid;
  logic                        resp_list_empty;
  logic [POOL_INDEX_BITS-1:0]  resp_list_head;
  logic [POOL_INDEX_BITS-1:0]  resp_list_tail;
  logic [31:0]                 resp_expected;
  pool_status_t                resp_status;
  record_t                     resp_first_record;
  logic                        rel_valid;
  logic                        rel_ready = 1'b0;
  record_t                     rel_record;
  logic                        walk_valid = 1'b0;
  logic                        walk_ready;
  walk_request_t               walk_request = '0;
  logic [SHARDS-1:0]           walk_free;
  logic                        done_valid;
  logic                        done_ready = 1'b1;
  logic [1:0]                  done_shard;
  logic [SLOT_BITS-1:0]        done_slot;
  slot_tag_t                   done_tag;
  slot_seq_t                   done_seq;
  logic                        timer_fill_valid;
  logic [TIMER_INDEX_BITS-1:0] timer_fill_index;
  logic                        timer_fill_void;
  logic [31:0]                 timer_fill_expected;
  logic                        fill_valid;
  logic                        fill_ready = 1'b1;
  logic [1:0]                  fill_shard;
  record_t                     fill_record;
  logic                        fill_close;
  logic [SHARDS-1:0]           block_open = '0;
  logic [11:0]                 in_use;
  logic [LINES-1:0]            count_out;
  logic [LINES-1:0]            count_discard;
  logic                        count_timer_full;
  logic                        count_ecc_corrected;
  logic                        count_ecc_uncorrectable;

  gmd_pool dut (.*);
