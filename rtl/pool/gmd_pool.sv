// Pending-list pool

module gmd_pool
  import gmd_pkg::*;
  import gmd_pool_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  pool_op_t                    cmd_op,
  input  logic                        cmd_list_empty,
  input  logic [POOL_INDEX_BITS-1:0]  cmd_list_head,
  input  logic [POOL_INDEX_BITS-1:0]  cmd_list_tail,
  input  logic [31:0]                 cmd_expected,
  input  logic                        cmd_drop,
  input  record_t                     cmd_record,
  input  logic [SLOT_BITS-1:0]        cmd_slot,

  output logic                        resp_valid,
  output logic                        resp_list_empty,
  output logic [POOL_INDEX_BITS-1:0]  resp_list_head,
  output logic [POOL_INDEX_BITS-1:0]  resp_list_tail,
  output logic [31:0]                 resp_expected,
  output pool_status_t                resp_status,
  output record_t                     resp_first_record,

  output logic                        rel_valid,
  input  logic                        rel_ready,
  output record_t                     rel_record,

  input  logic                        sweep_request,
  input  logic [SLOT_BITS-1:0]        sweep_slot,
  output logic                        sweeping,
  output logic [LINES-1:0]            count_swept,

  input  logic                        walk_valid,
  output logic                        walk_ready,
  input  walk_request_t               walk_request,
  output logic [SHARDS-1:0]           walk_free,

  output logic                        done_valid,
  input  logic                        done_ready,
  output logic [1:0]                  done_shard,
  output logic [SLOT_BITS-1:0]        done_slot,
  output slot_tag_t                   done_tag,
  output slot_seq_t                   done_seq,

  output logic                        timer_fill_valid,
  output logic [TIMER_INDEX_BITS-1:0] timer_fill_index,
  output logic                        timer_fill_void,
  output logic [31:0]                 timer_fill_expected,

  output logic                        fill_valid,
  input  logic                        fill_ready,
  output logic [1:0]                  fill_shard,
  output record_t                     fill_record,
  output logic                        fill_close,
  input  logic [SHARDS-1:0]           block_open,

  output logic [11:0]                 in_use,
  output logic [LINES-1:0]            count_out,
  output logic [LINES-1:0]            count_discard,
  output logic                        count_timer_full,
  output logic                        count_ecc_corrected,
  output logic                        count_ecc_uncorrectable
);

  localparam int INDEX_BITS = POOL_INDEX_BITS;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 64;
  localparam int GROUP_CODE_BITS = 72;
  localparam int LINK_DATA_BITS = 32 + INDEX_BITS;
  localparam int LINK_CODE_BITS = LINK_DATA_BITS + 7;
  localparam int RECORD_CODE_BITS = GROUPS * GROUP_CODE_BITS;

  typedef struct packed {
    record_t                record;
    logic [INDEX_BITS-1:0]  next;
  } word_t;

  // Owner table entry, with even parity over the whole entry
  localparam int STAMP_BITS = 13;

  typedef struct packed {
    logic                  parity;
    logic                  allocated;
    logic [STAMP_BITS-1:0] stamp;
    logic [1:0]            line;
    logic [SLOT_BITS-1:0]  slot;
  } owner_t;

  localparam owner_t FREE_ENTRY = '0;

  typedef enum logic [1:0] {
    TAG_TAIL,
    TAG_HEAD,
    TAG_FREE,
    TAG_NODE
  } read_tag_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_INSERT_HEAD,
    S_INSERT_FREE,
    S_INSERT_WAIT,
    S_WALK,
    S_LINK,
    S_RELEASE_WAIT,
    S_RELEASE_OUT
  } state_t;

  state_t state;

  // Word storage
  //
  // The four 64-bit groups of the record and their check bytes fill 32 EBRs.
  // The low 32 record bits and the next index form the fifth group in 6 more
  // EBRs, so a link can be rewritten without touching the record.
  logic [RECORD_CODE_BITS-1:0] record_memory [POOL_DEPTH];
  logic [LINK_CODE_BITS-1:0]   link_memory [POOL_DEPTH];

  logic                        record_write;
  logic                        link_write;
  logic [INDEX_BITS-1:0]       write_index;
  logic [RECORD_CODE_BITS-1:0] record_write_code;
  logic [LINK_CODE_BITS-1:0]   link_write_code;

  logic                        read_enable;
  logic [INDEX_BITS-1:0]       read_index;
  read_tag_t                   read_tag;
  logic [RECORD_CODE_BITS-1:0] record_read_code;
  logic [LINK_CODE_BITS-1:0]   link_read_code;

  // The sweep writes links only in cycles that the command sequencer leaves free
  logic                        sweep_link_write;
  logic [INDEX_BITS-1:0]       sweep_link_index;
  logic [LINK_CODE_BITS-1:0]   sweep_link_code;
  logic                        link_port_write;
  logic [INDEX_BITS-1:0]       link_port_index;
  logic [LINK_CODE_BITS-1:0]   link_port_code;

  // The walker frees its stretch with one link write, after the sequencer's
  // and the sweep's, so that walks never hold the sweep
  logic                        walker_read;
  logic                        walker_grant;
  logic [INDEX_BITS-1:0]       walker_index;
  logic [1:0]                  walker_context;
  logic                        walker_quiet;
  logic                        walker_splice_valid;
  logic                        walker_splice;
  logic [INDEX_BITS-1:0]       walker_splice_first;
  logic [INDEX_BITS-1:0]       walker_splice_second;
  logic [INDEX_BITS-1:0]       walker_splice_last;
  logic [11:0]                 walker_splice_count;
  logic                        walker_splice_single;
  logic [LINK_CODE_BITS-1:0]   free_head_code;

  assign link_port_write = link_write || sweep_link_write || walker_splice;
  assign link_port_index = link_write ? write_index : sweep_link_write ? sweep_link_index : walker_splice_last;
  assign link_port_code = link_write ? link_write_code : sweep_link_write ? sweep_link_code : free_head_code;

  // Give the walker the read port in cycles the sequencer leaves free
  logic                        port_read;
  logic [INDEX_BITS-1:0]       port_index;

  assign walker_grant = walker_read && !read_enable;
  assign port_read = read_enable || walker_grant;
  assign port_index = read_enable ? read_index : walker_index;

  always_ff @(posedge clk) begin
    if (record_write)
      record_memory[write_index] <= record_write_code;
    if (link_port_write)
      link_memory[link_port_index] <= link_port_code;
    if (port_read) begin
      record_read_code <= record_memory[port_index];
      link_read_code <= link_memory[port_index];
    end
  end

  // Read pipeline
  //
  // Register the EBR output once in fabric before the decoders, to keep the
  // EBR clock-to-output time and the decoders in separate cycles.
  logic                        raw_valid;
  read_tag_t                   raw_tag;
  logic                        code_valid;
  read_tag_t                   code_tag;
  logic [RECORD_CODE_BITS-1:0] record_code;
  logic [LINK_CODE_BITS-1:0]   link_code;

  // Walker reads travel beside the sequencer's, with their own valid bits
  logic                        raw_walker;
  logic                        code_walker;
  logic                        syndrome_walker;
  logic                        word_walker;
  logic [1:0]                  raw_context;
  logic [1:0]                  code_context;
  logic [1:0]                  syndrome_context;
  logic [1:0]                  word_context;
  logic                        raw_quiet;
  logic                        code_quiet;
  logic                        syndrome_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
      code_valid <= 1'b0;
      raw_walker <= 1'b0;
      code_walker <= 1'b0;
    end else begin
      raw_valid <= read_enable;
      code_valid <= raw_valid;
      raw_walker <= walker_grant;
      code_walker <= raw_walker;
    end
    raw_tag <= read_tag;
    code_tag <= raw_tag;
    raw_context <= walker_context;
    code_context <= raw_context;
    raw_quiet <= walker_quiet;
    code_quiet <= raw_quiet;
    record_code <= record_read_code;
    link_code <= link_read_code;
  end

  // Check bits, both directions
  //
  // A read takes two cycles of decoding. The first recomputes the check bits
  // of the stored data and registers the syndromes with the data. The second
  // feeds each syndrome to a decoder with zero data, which returns the bit to
  // flip and the error class of the original word, and the flip is applied.
  logic [RECORD_BITS-1:32] write_high;
  logic [31:0]             write_low;
  logic [INDEX_BITS-1:0]   write_next;
  logic [RECORD_BITS-1:0]  flip_record;
  logic [INDEX_BITS-1:0]   flip_next;
  logic [GROUPS:0]         group_corrected;
  logic [GROUPS:0]         group_uncorrectable;

  logic                    syndrome_valid;
  read_tag_t               syndrome_tag;
  logic [RECORD_BITS-1:0]  stored_record;
  logic [INDEX_BITS-1:0]   stored_next;
  logic [7:0]              group_syndrome [GROUPS];
  logic [6:0]              link_syndrome;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int TOP = RECORD_BITS - 1 - g * GROUP_BITS;
    localparam int CODE_TOP = RECORD_CODE_BITS - 1 - g * GROUP_CODE_BITS;
    logic [7:0] check;
    logic [7:0] read_check;

    gmd_secded #(.DATA_BITS(GROUP_BITS)) code (
      .encode_data  (write_high[TOP -: GROUP_BITS]),
      .encode_check (check),
      .decode_data  ('0),
      .decode_check (group_syndrome[g]),
      .decoded_data (flip_record[TOP -: GROUP_BITS]),
      .corrected    (group_corrected[g]),
      .uncorrectable(group_uncorrectable[g])
    );

    gmd_secded #(.DATA_BITS(GROUP_BITS)) read_syndrome (
      .encode_data  (record_code[CODE_TOP -: GROUP_BITS]),
      .encode_check (read_check),
      .decode_data  ('0),
      .decode_check ('0),
      .decoded_data (),
      .corrected    (),
      .uncorrectable()
    );

    always_ff @(posedge clk)
      group_syndrome[g] <= read_check ^ record_code[CODE_TOP - GROUP_BITS -: 8];

    assign record_write_code[CODE_TOP -: GROUP_CODE_BITS] = {write_high[TOP -: GROUP_BITS], check};
  end

  logic [6:0] link_check;
  logic [6:0] link_read_check;

  gmd_secded #(.DATA_BITS(LINK_DATA_BITS)) link_code_unit (
    .encode_data  ({write_low, write_next}),
    .encode_check (link_check),
    .decode_data  ('0),
    .decode_check (link_syndrome),
    .decoded_data ({flip_record[31:0], flip_next}),
    .corrected    (group_corrected[GROUPS]),
    .uncorrectable(group_uncorrectable[GROUPS])
  );

  gmd_secded #(.DATA_BITS(LINK_DATA_BITS)) link_read_syndrome (
    .encode_data  (link_code[LINK_CODE_BITS-1 -: LINK_DATA_BITS]),
    .encode_check (link_read_check),
    .decode_data  ('0),
    .decode_check ('0),
    .decoded_data (),
    .corrected    (),
    .uncorrectable()
  );

  assign link_write_code = {write_low, write_next, link_check};

  // Register the syndromes with the stored data
  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid <= 1'b0;
      syndrome_walker <= 1'b0;
    end else begin
      syndrome_valid <= code_valid;
      syndrome_walker <= code_walker;
    end
    syndrome_tag <= code_tag;
    syndrome_context <= code_context;
    syndrome_quiet <= code_quiet;
    for (int g = 0; g < GROUPS; g++)
      stored_record[RECORD_BITS - 1 - g * GROUP_BITS -: GROUP_BITS]
        <= record_code[RECORD_CODE_BITS - 1 - g * GROUP_CODE_BITS -: GROUP_BITS];
    {stored_record[31:0], stored_next} <= link_code[LINK_CODE_BITS-1 -: LINK_DATA_BITS];
    link_syndrome <= link_read_check ^ link_code[6:0];
  end

  // Capture returned words
  logic                  word_valid;
  read_tag_t             word_tag;
  word_t                 word;

  logic [GROUPS:0]       word_corrected;
  logic [GROUPS:0]       word_uncorrectable;

  // Count the link group alone when a word is taken from the free list. Its
  // record groups still hold the record released from it, and an error
  // there was counted when that record was read.
  logic [GROUPS:0]       word_checked;

  // A quiet walker read is one that 1.1 made elsewhere in the decision, and
  // counts no error, so that the counters match release 1.1.
  logic                  word_counted;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_walker <= 1'b0;
      word_counted <= 1'b0;
      count_ecc_corrected <= 1'b0;
      count_ecc_uncorrectable <= 1'b0;
    end else begin
      word_valid <= syndrome_valid;
      word_walker <= syndrome_walker;
      word_counted <= syndrome_valid || (syndrome_walker && !syndrome_quiet);
      count_ecc_corrected <= word_counted && (word_corrected & word_checked) != '0
                             && (word_uncorrectable & word_checked) == '0;
      count_ecc_uncorrectable <= word_counted && (word_uncorrectable & word_checked) != '0;
    end
    word_tag <= syndrome_tag;
    word_context <= syndrome_context;
    word <= {stored_record ^ flip_record, stored_next ^ flip_next};
    word_corrected <= group_corrected;
    word_uncorrectable <= group_uncorrectable;
    word_checked <= (syndrome_tag == TAG_FREE && !syndrome_walker) ? (GROUPS + 1)'(1 << GROUPS) : '1;
  end

  // Free words
  //
  // Words at or above the high-water mark have never been used. Freed words
  // are linked through their next index, so taking one needs a read of its
  // link first. The two flags are kept as registers, updated with the counts.
  logic [11:0]           high_water;
  logic [INDEX_BITS-1:0] free_head;
  logic                  linked_free;
  logic                  pool_full;
  logic [INDEX_BITS-1:0] allocate_index;

  assign allocate_index = linked_free ? free_head : high_water[INDEX_BITS-1:0];

  // Command state
  pool_op_t              operation;
  logic                  lookup;
  logic                  drop;
  logic                  no_room;
  logic                  list_empty;
  logic [INDEX_BITS-1:0] list_head;
  logic [INDEX_BITS-1:0] list_tail;
  logic [31:0]           expected;
  record_t               new_record;
  logic [SLOT_BITS-1:0]  owner_slot;

  logic                  tail_ready;
  logic                  head_ready;
  logic                  free_ready;
  logic                  node_ready;
  logic [31:0]           tail_low;
  word_t                 head_word;
  logic [INDEX_BITS-1:0] free_next;
  word_t                 node_word;
  logic [INDEX_BITS-1:0] node_index;
  logic                  node_is_tail;

  logic                  previous_valid;
  logic [INDEX_BITS-1:0] previous_index;
  logic [31:0]           previous_low;
  logic [INDEX_BITS-1:0] allocated;
  logic [11:0]           hops;

  logic [INDEX_BITS-1:0] release_index;
  logic [31:0]           release_low;
  logic                  release_last;

  logic [31:0]           new_seq;
  logic [31:0]           match_target;
  record_t               deferred_record;

  // Sequence compares, registered as each word is captured
  logic                  tail_equal;
  logic                  tail_before_new;
  logic                  head_equal;
  logic                  new_before_head;
  logic                  node_equal;
  logic                  new_before_node;
  logic                  node_matches;

  assign new_seq = new_record.seq;

  always_comb begin
    deferred_record = node_word.record;
    deferred_record.flags[FLAG_DEFERRED] = 1'b1;
  end

  // Owner table
  //
  // Each word's owner slot, record line and request stamp sit in two banks
  // of even and odd words, so that the sweep reads two words a cycle. The
  // sequencer writes an entry only in a cycle that also writes a link.
  localparam int ROWS = POOL_DEPTH / 2;
  localparam int ROW_BITS = INDEX_BITS - 1;

  logic                   owner_write;
  logic [INDEX_BITS-1:0]  owner_index;
  owner_t                 owner_entry;

  logic                   sweep_mark;
  logic [INDEX_BITS-1:0]  sweep_index;
  logic                   table_write;
  logic [INDEX_BITS-1:0]  table_index;
  owner_t                 table_entry;

  // Walker clears take the table after the sequencer and the sweep
  logic                   walker_clear_valid;
  logic                   walker_clear;
  logic [INDEX_BITS-1:0]  walker_clear_index;

  assign walker_clear = walker_clear_valid && !owner_write && !sweep_mark;
  assign table_write = owner_write || sweep_mark || walker_clear_valid;
  assign table_index = owner_write ? owner_index : sweep_mark ? sweep_index : walker_clear_index;
  assign table_entry = owner_write ? owner_entry : FREE_ENTRY;

  owner_t                 owner_even [ROWS];
  owner_t                 owner_odd [ROWS];
  logic                   table_read;
  logic [ROW_BITS-1:0]    table_read_row;
  owner_t                 even_out;
  owner_t                 odd_out;

  always_ff @(posedge clk) begin
    if (table_write && !table_index[0])
      owner_even[table_index[INDEX_BITS-1:1]] <= table_entry;
    if (table_write && table_index[0])
      owner_odd[table_index[INDEX_BITS-1:1]] <= table_entry;
    if (table_read) begin
      even_out <= owner_even[table_read_row];
      odd_out <= owner_odd[table_read_row];
    end
  end

  // Sweep requests
  //
  // A request stamps every later allocation with a new stamp. The sweep frees
  // the words of its slot that carry neither its own stamp nor the current
  // one, so a word taken after the request is never freed, whatever the
  // order of the walk. One request waits behind a running sweep, and any
  // further one is refused.
  logic                   sweep_active;
  logic [SLOT_BITS-1:0]   sweep_owner;
  logic [STAMP_BITS-1:0]  sweep_stamp;
  logic                   waiting;
  logic [SLOT_BITS-1:0]   waiting_owner;
  logic [STAMP_BITS-1:0]  waiting_stamp;
  logic [STAMP_BITS-1:0]  stamp_now;
  logic                   request;
  logic [SLOT_BITS-1:0]   request_slot;

  // Walk, two words a row, in four stages that advance together: issue,
  // table output, registered copy, and the frees of one row
  logic [ROW_BITS-1:0]    issue_row;
  logic                   issue_done;
  logic                   out_valid;
  logic [ROW_BITS-1:0]    out_row;
  logic                   copy_valid;
  logic [ROW_BITS-1:0]    copy_row;
  owner_t                 copy_even;
  owner_t                 copy_odd;
  logic                   free_valid;
  logic [ROW_BITS-1:0]    free_row;
  logic [1:0]             free_mask;
  logic [1:0]             free_line [2];

  logic                   act;
  logic                   act_odd;
  logic [1:0]             mask_left;
  logic                   advance;
  logic                   walk_done;

  assign act = free_valid && free_mask != '0 && !link_write;
  assign act_odd = !free_mask[0];
  assign mask_left = act ? free_mask & ~(act_odd ? 2'b10 : 2'b01) : free_mask;
  assign advance = !free_valid || mask_left == '0;
  assign table_read = sweep_active && !issue_done && advance;
  assign table_read_row = issue_row;
  assign walk_done = issue_done && !out_valid && !copy_valid && !free_valid;

  function automatic owner_t owned(logic [1:0] line, logic [SLOT_BITS-1:0] slot);
    owner_t entry;
    entry = FREE_ENTRY;
    entry.allocated = 1'b1;
    entry.stamp = stamp_now;
    entry.line = line;
    entry.slot = slot;
    entry.parity = ^entry;
    return entry;
  endfunction

  function automatic logic stale(owner_t entry);
    return entry.allocated && entry.slot == sweep_owner && ^entry == 1'b0
           && entry.stamp != sweep_stamp && entry.stamp != stamp_now;
  endfunction

  // Judge only words below the high-water mark of the cycle before the
  // read. A word taken from the mark has its entry written a cycle after
  // the mark moves, and the table holds whatever an earlier run left there.
  logic [11:0]            written_mark;
  logic [1:0]             issue_used;
  logic [1:0]             out_used;
  logic [1:0]             copy_used;

  always_ff @(posedge clk)
    written_mark <= high_water;

  assign issue_used = {{1'b0, issue_row, 1'b1} < written_mark, {1'b0, issue_row, 1'b0} < written_mark};

  // Chain of swept words, linked through their own links
  logic [INDEX_BITS-1:0]  chain_head;
  logic [INDEX_BITS-1:0]  chain_second;
  logic [INDEX_BITS-1:0]  chain_tail;
  logic [11:0]            chain_count;
  logic                   chain_any;
  logic                   splice_blocked;
  logic                   splice;
  logic [INDEX_BITS-1:0]  link_next;
  logic [6:0]             link_next_check;
  logic [6:0]             free_head_check;
  logic [6:0]             chain_head_check;

  // Hold the splice while the sequencer is about to take, free or read a
  // free word, or writes a link itself
  assign splice_blocked = link_write
                       || (state == S_IDLE && cmd_valid)
                       || state == S_INSERT_FREE
                       || (state == S_INSERT_WAIT && (!free_ready || list_empty || (tail_ready && head_ready)))
                       || (state == S_WALK && (!free_ready || node_ready))
                       || (state == S_RELEASE_OUT && rel_ready);
  assign splice = sweep_active && walk_done && chain_any && !splice_blocked;
  assign walker_splice = walker_splice_valid && !splice_blocked && !act && !splice;
  assign free_head_code = {32'd0, free_head, free_head_check};

  assign sweep_mark = act;
  assign sweep_index = {free_row, act_odd};
  assign sweep_link_write = act || splice;
  assign sweep_link_index = splice ? chain_tail : sweep_index;
  assign link_next = splice ? free_head : chain_head;
  assign link_next_check = splice ? free_head_check : chain_head_check;
  assign sweep_link_code = {32'd0, link_next, link_next_check};

  // Encode both candidate links from their registers, so that the splice
  // decision only selects a finished code word on its way to the link RAM
  gmd_secded #(.DATA_BITS(LINK_DATA_BITS)) splice_link_unit (
    .encode_data  ({32'd0, free_head}),
    .encode_check (free_head_check),
    .decode_data  ('0),
    .decode_check ('0),
    .decoded_data (),
    .corrected    (),
    .uncorrectable()
  );

  gmd_secded #(.DATA_BITS(LINK_DATA_BITS)) chain_link_unit (
    .encode_data  ({32'd0, chain_head}),
    .encode_check (chain_head_check),
    .decode_data  ('0),
    .decode_check ('0),
    .decoded_data (),
    .corrected    (),
    .uncorrectable()
  );

  assign sweeping = sweep_active || waiting;

  always_ff @(posedge clk) begin
    logic finish;
    finish = sweep_active && walk_done && (!chain_any || splice);

    count_swept <= '0;

    // Free one word of the row a cycle
    if (act) begin
      count_swept[free_line[act_odd]] <= 1'b1;
      chain_head <= sweep_index;
      chain_second <= chain_head;
      if (!chain_any)
        chain_tail <= sweep_index;
      chain_count <= chain_count + 1'b1;
      chain_any <= 1'b1;
    end
    free_mask <= mask_left;

    // Advance the walk
    if (advance) begin
      free_valid <= copy_valid;
      free_row <= copy_row;
      free_mask <= copy_used & {stale(copy_odd), stale(copy_even)};
      free_line[0] <= copy_even.line;
      free_line[1] <= copy_odd.line;
      copy_valid <= out_valid;
      copy_row <= out_row;
      copy_used <= out_used;
      copy_even <= even_out;
      copy_odd <= odd_out;
      out_valid <= table_read;
      out_row <= issue_row;
      out_used <= issue_used;
      if (table_read) begin
        issue_row <= issue_row + 1'b1;
        issue_done <= issue_row == ROW_BITS'(ROWS - 1);
      end
    end

    // Finish, and start the waiting request a cycle later
    if (finish) begin
      chain_count <= '0;
      chain_any <= 1'b0;
      sweep_active <= 1'b0;
    end
    if (!sweep_active && waiting) begin
      sweep_active <= 1'b1;
      sweep_owner <= waiting_owner;
      sweep_stamp <= waiting_stamp;
      issue_row <= '0;
      issue_done <= 1'b0;
      waiting <= 1'b0;
    end

    // Take a request, registered on its way in
    request <= sweep_request;
    request_slot <= sweep_slot;
    if (request) begin
      if (!sweep_active && !waiting) begin
        sweep_active <= 1'b1;
        sweep_owner <= request_slot;
        sweep_stamp <= stamp_now + 1'b1;
        issue_row <= '0;
        issue_done <= 1'b0;
      end else if (!waiting || !sweep_active) begin
        waiting <= 1'b1;
        waiting_owner <= request_slot;
        waiting_stamp <= stamp_now + 1'b1;
      end
      if (!sweep_active || !waiting)
        stamp_now <= stamp_now + 1'b1;
    end

    if (rst) begin
      sweep_active <= 1'b0;
      waiting <= 1'b0;
      request <= 1'b0;
      stamp_now <= '0;
      out_valid <= 1'b0;
      copy_valid <= 1'b0;
      free_valid <= 1'b0;
      chain_count <= '0;
      chain_any <= 1'b0;
      count_swept <= '0;
    end
  end

  assign cmd_ready = (state == S_IDLE) && !rst;

  // Register walk requests on their way to the walker
  //
  // The walker sits apart from the engine, and a request taken straight
  // from the sequencer would enable every context register from the
  // decision logic. The request waits here a cycle instead. It is taken
  // only for a free context, and that context counts as busy meanwhile, so
  // the walker takes it in the next cycle whatever else happens.
  logic              slice_valid;
  walk_request_t     slice_request;
  logic              slice_ready;
  logic [SHARDS-1:0] context_free;
  logic [SHARDS-1:0] slice_shard;

  assign slice_shard = slice_valid ? SHARDS'(1) << slice_request.shard : '0;
  assign walk_free = context_free & ~slice_shard;
  assign walk_ready = !rst && !slice_valid && context_free[walk_request.shard];

  always_ff @(posedge clk) begin
    if (walk_valid && walk_ready) begin
      slice_valid <= 1'b1;
      slice_request <= walk_request;
    end else if (slice_ready) begin
      slice_valid <= 1'b0;
    end
    if (rst)
      slice_valid <= 1'b0;
  end

  gmd_walker walker (
    .clk                (clk),
    .rst                (rst),
    .walk_valid         (slice_valid),
    .walk_ready         (slice_ready),
    .walk_request       (slice_request),
    .walk_free          (context_free),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_shard         (done_shard),
    .done_slot          (done_slot),
    .done_tag           (done_tag),
    .done_seq           (done_seq),
    .timer_fill_valid   (timer_fill_valid),
    .timer_fill_index   (timer_fill_index),
    .timer_fill_void    (timer_fill_void),
    .timer_fill_expected(timer_fill_expected),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_shard         (fill_shard),
    .fill_record        (fill_record),
    .fill_close         (fill_close),
    .block_open         (block_open),
    .read_valid         (walker_read),
    .read_grant         (walker_grant),
    .read_index         (walker_index),
    .read_context       (walker_context),
    .read_quiet         (walker_quiet),
    .ahead_valid        (syndrome_walker),
    .ahead_context      (syndrome_context),
    .word_valid         (word_walker),
    .word_context       (word_context),
    .word_record        (word.record),
    .word_next          (word.next),
    .word_link_bad      (word_uncorrectable[GROUPS]),
    .clear_valid        (walker_clear_valid),
    .clear_grant        (walker_clear),
    .clear_index        (walker_clear_index),
    .splice_valid       (walker_splice_valid),
    .splice_grant       (walker_splice),
    .splice_first       (walker_splice_first),
    .splice_second      (walker_splice_second),
    .splice_last        (walker_splice_last),
    .splice_count       (walker_splice_count),
    .splice_single      (walker_splice_single),
    .count_out          (count_out),
    .count_discard      (count_discard),
    .count_timer_full   (count_timer_full)
  );

  // Select the first record from the register that holds it, to avoid a
  // 288-bit load on the decision path. None of the sources changes in the
  // cycle of the response.
  typedef enum logic [1:0] {
    FIRST_HEAD,
    FIRST_NEW,
    FIRST_NODE
  } first_source_t;

  first_source_t first_source;

  always_comb begin
    case (first_source)
      FIRST_NEW:  resp_first_record = new_record;
      FIRST_NODE: resp_first_record = node_word.record;
      default:    resp_first_record = head_word.record;
    endcase
  end

  always_ff @(posedge clk) begin
    logic allocate;
    logic free_word;
    allocate = 1'b0;
    free_word = 1'b0;

    record_write <= 1'b0;
    link_write <= 1'b0;
    read_enable <= 1'b0;
    resp_valid <= 1'b0;

    case (state)
      // Accept a command
      S_IDLE: begin
        if (cmd_valid) begin
          operation <= cmd_op;
          lookup <= cmd_op == POOL_LOOKUP;
          drop <= cmd_drop;
          no_room <= pool_full || cmd_op == POOL_LOOKUP;
          list_empty <= cmd_list_empty;
          list_head <= cmd_list_head;
          list_tail <= cmd_list_tail;
          expected <= cmd_expected;
          new_record <= cmd_record;
          owner_slot <= cmd_slot;
          tail_ready <= 1'b0;
          head_ready <= 1'b0;
          free_ready <= !linked_free || cmd_op == POOL_LOOKUP;
          node_ready <= 1'b0;
          previous_valid <= 1'b0;
          hops <= '0;

          if (cmd_list_empty) begin
            if (cmd_op == POOL_INSERT && !pool_full) begin
              read_enable <= linked_free;
              read_index <= free_head;
              read_tag <= TAG_FREE;
              state <= S_INSERT_WAIT;
            end else begin
              resp_valid <= 1'b1;
              resp_list_empty <= 1'b1;
              resp_list_head <= cmd_list_head;
              resp_list_tail <= cmd_list_tail;
              resp_expected <= cmd_expected;
              if (cmd_op == POOL_INSERT)
                resp_status <= POOL_FULL;
              else
                resp_status <= POOL_OK;
            end
          end else begin
            read_enable <= 1'b1;
            case (cmd_op)
              POOL_INSERT, POOL_LOOKUP: begin
                read_index <= cmd_list_tail;
                read_tag <= TAG_TAIL;
                state <= S_INSERT_HEAD;
              end
              POOL_PEEK: begin
                read_index <= cmd_list_head;
                read_tag <= TAG_HEAD;
                state <= S_INSERT_WAIT;
              end
              default: begin
                read_index <= cmd_list_head;
                read_tag <= TAG_NODE;
                node_index <= cmd_list_head;
                node_is_tail <= (cmd_list_head == cmd_list_tail);
                match_target <= cmd_expected;
                state <= S_RELEASE_WAIT;
              end
            endcase
          end
        end
      end

      // Read the head and the next free word
      S_INSERT_HEAD: begin
        read_enable <= 1'b1;
        read_index <= list_head;
        read_tag <= TAG_HEAD;
        if (lookup)
          state <= S_INSERT_WAIT;
        else
          state <= S_INSERT_FREE;
      end

      S_INSERT_FREE: begin
        read_enable <= linked_free;
        read_index <= free_head;
        read_tag <= TAG_FREE;
        state <= S_INSERT_WAIT;
      end

      // Place the new word, or start the walk. A lookup takes the same walk
      // and answers where an insert would write.
      S_INSERT_WAIT: begin
        if (operation == POOL_PEEK) begin
          if (head_ready) begin
            resp_valid <= 1'b1;
            resp_list_empty <= 1'b0;
            resp_list_head <= list_head;
            resp_list_tail <= list_tail;
            resp_expected <= expected;
            resp_status <= POOL_OK;
            first_source <= FIRST_HEAD;
            state <= S_IDLE;
          end
        end else if (list_empty) begin
          if (free_ready) begin
            record_write <= 1'b1;
            link_write <= 1'b1;
            write_index <= allocate_index;
            write_low <= new_record[31:0];
            write_next <= '0;
            allocate = 1'b1;

            resp_valid <= 1'b1;
            resp_list_empty <= 1'b0;
            resp_list_head <= allocate_index;
            resp_list_tail <= allocate_index;
            resp_expected <= expected;
            resp_status <= POOL_OK;
            first_source <= FIRST_NEW;
            state <= S_IDLE;
          end
        end else if (tail_ready && head_ready && free_ready) begin
          if (tail_equal || (tail_before_new && no_room)) begin
            resp_valid <= 1'b1;
            resp_list_empty <= 1'b0;
            resp_list_head <= list_head;
            resp_list_tail <= list_tail;
            resp_expected <= expected;
            if (tail_equal)
              resp_status <= POOL_DUPLICATE;
            else if (lookup)
              resp_status <= POOL_OK;
            else
              resp_status <= POOL_FULL;
            first_source <= FIRST_HEAD;
            state <= S_IDLE;
          end else if (tail_before_new) begin
            // Append after the tail
            record_write <= 1'b1;
            link_write <= 1'b1;
            write_index <= allocate_index;
            write_low <= new_record[31:0];
            write_next <= '0;
            allocate = 1'b1;

            allocated <= allocate_index;
            previous_index <= list_tail;
            previous_low <= tail_low;
            list_tail <= allocate_index;
            state <= S_LINK;
          end else begin
            node_word <= head_word;
            node_index <= list_head;
            node_is_tail <= (list_head == list_tail);
            node_ready <= 1'b1;
            node_equal <= head_equal;
            new_before_node <= new_before_head;
            state <= S_WALK;
          end
        end
      end

      // Walk the list for the first larger sequence
      S_WALK: begin
        if (node_ready) begin
          if (node_equal || (new_before_node && no_room)) begin
            resp_valid <= 1'b1;
            resp_list_empty <= 1'b0;
            resp_list_head <= list_head;
            resp_list_tail <= list_tail;
            resp_expected <= expected;
            if (node_equal)
              resp_status <= POOL_DUPLICATE;
            else if (lookup)
              resp_status <= POOL_OK;
            else
              resp_status <= POOL_FULL;
            first_source <= FIRST_HEAD;
            state <= S_IDLE;
          end else if (new_before_node) begin
            record_write <= 1'b1;
            link_write <= 1'b1;
            write_index <= allocate_index;
            write_low <= new_record[31:0];
            write_next <= node_index;
            allocate = 1'b1;

            allocated <= allocate_index;
            if (previous_valid) begin
              state <= S_LINK;
            end else begin
              resp_valid <= 1'b1;
              resp_list_empty <= 1'b0;
              resp_list_head <= allocate_index;
              resp_list_tail <= list_tail;
              resp_expected <= expected;
              resp_status <= POOL_OK;
              first_source <= FIRST_NEW;
              state <= S_IDLE;
            end
          end else if (node_is_tail || hops == 12'(POOL_DEPTH - 1)) begin
            // Only a list broken by an uncorrectable error ends the walk here.
            // Leave the list as it is and report it full, or not found to a
            // lookup.
            resp_valid <= 1'b1;
            resp_list_empty <= 1'b0;
            resp_list_head <= list_head;
            resp_list_tail <= list_tail;
            resp_expected <= expected;
            if (lookup)
              resp_status <= POOL_OK;
            else
              resp_status <= POOL_FULL;
            first_source <= FIRST_HEAD;
            state <= S_IDLE;
          end else begin
            previous_valid <= 1'b1;
            previous_index <= node_index;
            previous_low <= node_word.record[31:0];
            node_index <= node_word.next;
            node_is_tail <= (node_word.next == list_tail);
            node_ready <= 1'b0;
            hops <= hops + 1'b1;
            read_enable <= 1'b1;
            read_index <= node_word.next;
            read_tag <= TAG_NODE;
          end
        end
      end

      // Point the previous word at the new one
      S_LINK: begin
        link_write <= 1'b1;
        write_index <= previous_index;
        write_low <= previous_low;
        write_next <= allocated;

        resp_valid <= 1'b1;
        resp_list_empty <= 1'b0;
        resp_list_head <= list_head;
        resp_list_tail <= list_tail;
        resp_expected <= expected;
        resp_status <= POOL_OK;
        first_source <= FIRST_HEAD;
        state <= S_IDLE;
      end

      // Pop while the first sequence is the expected one, or every word of a
      // dropped list. A drop stops after POOL_DEPTH words, so that a link
      // broken by an uncorrectable error cannot keep it going.
      S_RELEASE_WAIT: begin
        if (node_ready) begin
          if (node_matches || drop) begin
            rel_valid <= 1'b1;
            rel_record <= deferred_record;
            release_index <= node_index;
            release_low <= node_word.record[31:0];
            release_last <= node_is_tail || (drop && hops == 12'(POOL_DEPTH - 1));
            hops <= hops + 1'b1;
            if (!node_is_tail) begin
              list_head <= node_word.next;
              node_index <= node_word.next;
              node_is_tail <= (node_word.next == list_tail);
              match_target <= expected + 1'b1;
              node_ready <= 1'b0;
              read_enable <= 1'b1;
              read_index <= node_word.next;
              read_tag <= TAG_NODE;
            end
            state <= S_RELEASE_OUT;
          end else begin
            resp_valid <= 1'b1;
            resp_list_empty <= 1'b0;
            resp_list_head <= list_head;
            resp_list_tail <= list_tail;
            resp_expected <= expected;
            resp_status <= POOL_OK;
            first_source <= FIRST_NODE;
            state <= S_IDLE;
          end
        end
      end

      // Free each word as it leaves
      S_RELEASE_OUT: begin
        if (rel_ready) begin
          rel_valid <= 1'b0;
          link_write <= 1'b1;
          write_index <= release_index;
          write_low <= release_low;
          write_next <= free_head;
          free_head <= release_index;
          free_word = 1'b1;
          expected <= expected + 1'b1;

          if (release_last) begin
            resp_valid <= 1'b1;
            resp_list_empty <= 1'b1;
            resp_list_head <= list_head;
            resp_list_tail <= list_tail;
            resp_expected <= expected + 1'b1;
            resp_status <= POOL_OK;
            state <= S_IDLE;
          end else begin
            state <= S_RELEASE_WAIT;
          end
        end
      end

      default: state <= S_IDLE;
    endcase

    // Load the record half of every write from the command, to keep the
    // walk decision off 224 clock enables. Only an insert writes it.
    write_high <= new_record[RECORD_BITS-1:32];

    // Stamp the owner of a word taken, and clear it for a word freed
    owner_write <= allocate || free_word;
    owner_index <= allocate ? allocate_index : release_index;
    owner_entry <= allocate ? owned(new_record.line[1:0], owner_slot) : FREE_ENTRY;

    // Count the word taken or freed
    if (allocate) begin
      in_use <= in_use + 1'b1;
      pool_full <= (in_use == 12'(POOL_DEPTH - 1));
      if (linked_free) begin
        free_head <= free_next;
        linked_free <= (in_use + 1'b1 != high_water);
      end else begin
        high_water <= high_water + 1'b1;
      end
    end
    if (free_word) begin
      in_use <= in_use - 1'b1;
      pool_full <= 1'b0;
      linked_free <= 1'b1;
    end

    // Put the swept chain in front of the free list. The next free index
    // is set too, because a waiting insert may already hold the old one.
    if (splice) begin
      free_head <= chain_head;
      free_next <= (chain_count == 12'd1) ? free_head : chain_second;
      in_use <= in_use - chain_count;
      pool_full <= 1'b0;
      linked_free <= 1'b1;
    end

    // Put a walked stretch in front of the free list in the same way
    if (walker_splice) begin
      free_head <= walker_splice_first;
      free_next <= walker_splice_single ? free_head : walker_splice_second;
      in_use <= in_use - walker_splice_count;
      pool_full <= 1'b0;
      linked_free <= 1'b1;
    end

    // Capture returned words
    if (word_valid) begin
      case (word_tag)
        TAG_TAIL: begin
          tail_low <= word.record[31:0];
          tail_equal <= (word.record.seq == new_seq);
          tail_before_new <= seq_less(word.record.seq, new_seq);
          tail_ready <= 1'b1;
        end
        TAG_HEAD: begin
          head_word <= word;
          head_ready <= 1'b1;
          head_equal <= (word.record.seq == new_seq);
          new_before_head <= seq_less(new_seq, word.record.seq);
        end
        TAG_FREE: begin
          free_next <= word.next;
          free_ready <= 1'b1;
        end
        default: begin
          node_word <= word;
          node_ready <= 1'b1;
          node_equal <= (word.record.seq == new_seq);
          new_before_node <= seq_less(new_seq, word.record.seq);
          node_matches <= (word.record.seq == match_target);
        end
      endcase
    end

    if (rst) begin
      state <= S_IDLE;
      record_write <= 1'b0;
      link_write <= 1'b0;
      read_enable <= 1'b0;
      resp_valid <= 1'b0;
      rel_valid <= 1'b0;
      in_use <= '0;
      high_water <= '0;
      free_head <= '0;
      linked_free <= 1'b0;
      pool_full <= 1'b0;
      owner_write <= 1'b0;
    end
  end

endmodule
