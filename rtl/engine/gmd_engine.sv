// Instrument state engine

module gmd_engine
  import gmd_pkg::*;
  import gmd_pool_pkg::*;
#(
  parameter int SWEEP_BEATS = 1 << SRAM_ADDR_BITS,
  parameter int RELEASE_DELAY = 56,
  parameter int SRAM_READ_LATENCY = 6
) (
  input  logic                        clk,
  input  logic                        rst,

  // Merged records
  input  logic                        in_valid,
  output logic                        in_ready,
  input  record_t                     in_record,

  // Released records and notices
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [1:0]                  out_shard,
  output record_t                     out_record,
  input  logic [8:0]                  shard_free [SHARDS],

  // SRAM fabric side
  output logic                        sram_cmd_valid,
  output logic                        sram_cmd_write,
  output logic [SRAM_ADDR_BITS-1:0]   sram_cmd_address,
  output logic [SRAM_DATA_BITS-1:0]   sram_cmd_data,
  input  logic                        sram_read_valid,
  input  logic [SRAM_DATA_BITS-1:0]   sram_read_data,

  // Configuration
  input  logic [31:0]                 gap_timeout_us,
  input  logic [31:0]                 list_cap,
  input  logic                        shard_write,
  input  logic [SHARD_TABLE_BITS-1:0] shard_write_index,
  input  logic [1:0]                  shard_write_data,
  input  logic [31:0]                 us_count,

  // Status and counter strobes
  output logic                        sweep_busy,
  output logic [11:0]                 pool_in_use,
  output logic [LINES-1:0]            count_out,
  output logic [LINES-1:0]            count_dup,
  output logic [LINES-1:0]            count_refusal,
  output logic [LINES-1:0]            count_discard,
  output logic                        count_timer_expiry,
  output logic                        count_list_cap,
  output logic                        count_pool_full,
  output logic                        count_shard_move,
  output logic                        count_ecc_corrected,
  output logic                        count_ecc_uncorrectable
);

  localparam int ENTRIES = 8;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int GENERATION_BITS = 3;
  localparam int TIME_BITS = 24;
  localparam int OUTPUT_DEPTH = 32;
  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH);
  localparam int QUEUE_RECORDS = OUTPUT_QUEUE_RECORDS;

  typedef logic [INDEX_BITS:0]   pointer_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  typedef enum logic [3:0] {
    ACT_REPROBE,
    ACT_REFUSE,
    ACT_DUPLICATE,
    ACT_GAP_DISCARD,
    ACT_NEW,
    ACT_NEW_LATE,
    ACT_LATE_EQUAL,
    ACT_LATE_AHEAD,
    ACT_RELEASE,
    ACT_AHEAD,
    ACT_EXPIRE,
    ACT_STALE
  } action_t;

  // Comparisons that the rules need, registered before the decision
  typedef struct packed {
    logic expiry;
    logic late;
    logic occupied;
    logic mine;
    logic last_probe;
    logic behind;
    logic equal;
    logic in_gap;
    logic pending;
    logic live;
  } facts_t;

  // Processing rules, first matching row. A late update ahead of E is looked
  // up in the pending list first, so that a late copy of a pending update
  // counts as a duplicate (erratum E10).
  function automatic action_t decide_action(input facts_t facts);
    if (facts.expiry)
      return facts.live ? ACT_EXPIRE : ACT_STALE;
    if (facts.occupied && !facts.mine)
      return facts.last_probe ? ACT_REFUSE : ACT_REPROBE;
    if (!facts.occupied)
      return facts.late ? ACT_NEW_LATE : ACT_NEW;
    if (facts.behind)
      return facts.in_gap ? ACT_GAP_DISCARD : ACT_DUPLICATE;
    if (facts.late && facts.equal)
      return ACT_LATE_EQUAL;
    if (facts.late)
      return facts.pending ? ACT_LATE_AHEAD : ACT_GAP_DISCARD;
    if (facts.equal)
      return ACT_RELEASE;
    return ACT_AHEAD;
  endfunction

  function automatic record_t gap_notice(
    input record_t     cause,
    input logic [31:0] first,
    input logic [31:0] length,
    input logic [31:0] reason
  );
    record_t notice;
    notice = '0;
    notice.kind = KIND_GAP;
    notice.line = cause.line;
    notice.timestamp = cause.timestamp;
    notice.instrument = cause.instrument;
    notice.seq = first;
    notice.price = length;
    notice.quantity = reason;
    return notice;
  endfunction

  logic [TIME_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (rst)
      now <= '0;
    else
      now <= now + 1'b1;
  end

  // Table sweep after reset
  logic                      sram_sweeping;
  logic [SRAM_ADDR_BITS:0]   sweep_address;
  logic                      shard_sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sram_sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == (SRAM_ADDR_BITS + 1)'(SWEEP_BEATS - 1))
        sram_sweeping <= 1'b0;
    end
  end

  assign sweep_busy = sram_sweeping || shard_sweeping;

  // Operation ring and in-flight table
  //
  // Entries from head to decide are decided and wait for their write, from
  // decide to issue they are issued and undecided, and from issue to tail
  // they wait for issue. An entry is in the in-flight table while active.
  pointer_t head;
  pointer_t decide;
  pointer_t issue;
  pointer_t tail;

  record_t                    ring_record [ENTRIES];
  logic                       op_expiry [ENTRIES];
  logic [32:0]                op_hash [ENTRIES];
  logic [SLOT_BITS-1:0]       op_slot [ENTRIES];
  logic [4:0]                 op_probe [ENTRIES];
  logic [12:0]                op_tag [ENTRIES];
  logic [TIME_BITS-1:0]       op_time [ENTRIES];
  logic [GENERATION_BITS-1:0] op_generation [ENTRIES];
  logic [1:0]                 op_beats [ENTRIES];
  logic                       op_forwarded [ENTRIES];
  index_t                     op_source [ENTRIES];
  logic [63:0]                op_tag_data [ENTRIES];
  logic [63:0]                op_seq_data [ENTRIES];
  logic [ENTRIES-1:0]         active;
  logic [ENTRIES-1:0]         decided;
  logic [ENTRIES-1:0]         superseded;
  logic [ENTRIES-1:0]         write_pending;

  logic [INDEX_BITS:0] ring_count;
  logic [INDEX_BITS:0] issued_count;

  assign ring_count = tail - head;
  assign issued_count = issue - decide;

  // Input pipeline, three hash stages
  logic                 stage_valid [3];
  logic                 stage_expiry [3];
  record_t              stage_record [3];
  logic [32:0]          stage_hash [3];
  logic [SLOT_BITS-1:0] stage_slot [3];
  logic [12:0]          stage_tag [3];
  logic [TIME_BITS-1:0] stage_time [3];

  logic expired_valid;
  logic expired_ready;
  logic [SLOT_BITS-1:0] expired_slot;
  logic [12:0] expired_tag;

  logic [2:0] stages_busy;
  logic       room;
  logic       take_expiry;
  logic       take_record;

  assign stages_busy = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);

  // Register the room test. One entry is kept for a record taken in the
  // cycle that the test lags.
  always_ff @(posedge clk)
    room <= !rst && !sweep_busy && ((INDEX_BITS + 2)'(ring_count) + (INDEX_BITS + 2)'(stages_busy)
            + (INDEX_BITS + 2)'(2) <= (INDEX_BITS + 2)'(ENTRIES));

  assign take_expiry = room && !rst && expired_valid;
  assign take_record = room && !rst && !expired_valid && in_valid;
  assign expired_ready = room && !rst;
  assign in_ready = room && !rst && !expired_valid;

  logic [32:0] hash_a;
  logic [32:0] hash_b;
  logic [32:0] hash_c;

  always_comb begin
    hash_a = {stage_record[0].line[1], stage_record[0].instrument} ^ 33'h0_9E37_79B9;
    hash_a = hash_a ^ (hash_a >> 17);
    hash_a = hash_a + (hash_a << 5);

    hash_b = stage_hash[1] ^ (stage_hash[1] >> 11);
    hash_b = hash_b + (hash_b << 9);

    hash_c = stage_hash[2] ^ (stage_hash[2] >> 15);
    hash_c = hash_c + (hash_c << 3);
    hash_c = hash_c ^ (hash_c >> 13);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++)
        stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[0] <= take_expiry || take_record;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end

    stage_expiry[0] <= take_expiry;
    stage_record[0] <= in_record;
    stage_slot[0] <= expired_slot;
    stage_tag[0] <= expired_tag;
    stage_time[0] <= now;

    stage_expiry[1] <= stage_expiry[0];
    stage_record[1] <= stage_record[0];
    stage_hash[1] <= hash_a;
    stage_slot[1] <= stage_slot[0];
    stage_tag[1] <= stage_tag[0];
    stage_time[1] <= stage_time[0];

    stage_expiry[2] <= stage_expiry[1];
    stage_record[2] <= stage_record[1];
    stage_hash[2] <= hash_b;
    stage_slot[2] <= stage_slot[1];
    stage_tag[2] <= stage_tag[1];
    stage_time[2] <= stage_time[1];
  end

  // Store each new operation at the tail
  always_ff @(posedge clk) begin
    if (stage_valid[2])
      ring_record[tail[INDEX_BITS-1:0]] <= stage_record[2];
  end

  // Issue
  //
  // The slot compare is registered. Between the compare and its use an entry
  // can only leave the table or become decided, so both are checked again on
  // the current flags.
  typedef enum logic [1:0] {
    ISSUE_COMPARE,
    ISSUE_ACT,
    ISSUE_FORWARD
  } issue_state_t;

  issue_state_t       issue_state;
  logic [ENTRIES-1:0] issue_match;
  index_t             issue_index;
  index_t             issue_source;
  logic               issue_hit;
  logic               issue_wait;
  logic               issue_read;
  logic               issue_forward;
  logic               issue_allowed;
  logic               copy_valid;
  index_t             copy_index;
  index_t             copy_source;

  logic               squash;
  logic               pool_busy;
  logic               read_beat_pending;
  logic               write_wants_bus;

  assign issue_index = issue[INDEX_BITS-1:0];
  assign issue_allowed = !pool_busy && !squash && !sram_sweeping;

  always_comb begin
    issue_hit = 1'b0;
    issue_wait = 1'b0;
    issue_source = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue_match[e] && active[e]) begin
        issue_hit = 1'b1;
        issue_source = index_t'(e);
        if (!decided[e])
          issue_wait = 1'b1;
      end
    end
    issue_forward = issue_state == ISSUE_ACT && issue_allowed && issue_hit && !issue_wait;
    issue_read = issue_state == ISSUE_ACT && issue_allowed && !issue_hit
                 && !read_beat_pending && !write_wants_bus;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_state <= ISSUE_COMPARE;
    end else begin
      case (issue_state)
        ISSUE_COMPARE: begin
          if (issue_allowed && issue != tail) begin
            for (int e = 0; e < ENTRIES; e++)
              issue_match[e] <= active[e] && !superseded[e] && op_slot[e] == op_slot[issue_index];
            issue_state <= ISSUE_ACT;
          end
        end
        ISSUE_ACT: begin
          if (issue_forward)
            issue_state <= ISSUE_FORWARD;
          else if (!issue_allowed || issue_wait || issue_read)
            issue_state <= ISSUE_COMPARE;
        end
        default:
          issue_state <= ISSUE_COMPARE;
      endcase
    end
  end

  // Copy forwarded data a cycle after the entry enters the table
  //
  // The entry is active and undecided from the forward on, so any compare in
  // between stalls on it. A squash in the copy cycle cancels the copy.
  always_ff @(posedge clk) begin
    copy_valid <= issue_forward && !rst;
    copy_index <= issue_index;
    copy_source <= issue_source;
  end

  // Bus arbitration: sweep, second read beat, write beats, first read beat
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ENCODE,
    WRITE_FIRST,
    WRITE_SECOND
  } write_state_t;

  write_state_t               write_state;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [SRAM_DATA_BITS-1:0]  write_beat [2];
  logic                       write_grant;
  index_t                     head_index;

  index_t                     read_index;
  logic [SLOT_BITS-1:0]       read_slot;
  logic [GENERATION_BITS-1:0] read_generation;

  typedef struct packed {
    logic                       valid;
    logic                       beat;
    index_t                     index;
    logic [GENERATION_BITS-1:0] generation;
  } read_tag_t;

  read_tag_t read_tags [SRAM_READ_LATENCY + 1];

  assign head_index = head[INDEX_BITS-1:0];
  assign write_wants_bus = write_state == WRITE_FIRST || write_state == WRITE_SECOND;
  assign write_grant = write_wants_bus && !read_beat_pending && !sram_sweeping;

  always_ff @(posedge clk) begin
    sram_cmd_valid <= 1'b0;
    sram_cmd_write <= 1'b0;
    read_tags[0] <= '0;

    if (sram_sweeping) begin
      sram_cmd_valid <= 1'b1;
      sram_cmd_write <= 1'b1;
      sram_cmd_address <= sweep_address[SRAM_ADDR_BITS-1:0];
      sram_cmd_data <= '0;
    end else if (read_beat_pending) begin
      sram_cmd_valid <= 1'b1;
      sram_cmd_address <= {read_slot, 1'b1};
      read_tags[0] <= '{valid: 1'b1, beat: 1'b1, index: read_index, generation: read_generation};
    end else if (write_grant) begin
      sram_cmd_valid <= 1'b1;
      sram_cmd_write <= 1'b1;
      sram_cmd_address <= {write_slot, write_state == WRITE_SECOND};
      sram_cmd_data <= write_beat[write_state == WRITE_SECOND];
    end else if (issue_read) begin
      sram_cmd_valid <= 1'b1;
      sram_cmd_address <= {op_slot[issue_index], 1'b0};
      read_tags[0] <= '{valid: 1'b1, beat: 1'b0, index: issue_index,
                        generation: op_generation[issue_index]};
    end

    for (int s = 1; s <= SRAM_READ_LATENCY; s++)
      read_tags[s] <= read_tags[s - 1];

    if (rst) begin
      read_beat_pending <= 1'b0;
      sram_cmd_valid <= 1'b0;
      for (int s = 0; s <= SRAM_READ_LATENCY; s++)
        read_tags[s] <= '0;
    end else begin
      read_beat_pending <= issue_read;
    end
    if (issue_read) begin
      read_index <= issue_index;
      read_slot <= op_slot[issue_index];
      read_generation <= op_generation[issue_index];
    end
  end

  // Check and store returned beats
  logic [63:0]                return_data;
  logic                       return_corrected;
  logic                       return_uncorrectable;
  read_tag_t                  return_tag;
  logic                       return_valid;
  logic [63:0]                decoded_data;
  logic                       decoded_corrected;
  logic                       decoded_uncorrectable;
  logic [7:0]                 unused_check;

  gmd_secded #(.DATA_BITS(64)) read_code (
    .encode_data  ('0),
    .encode_check (unused_check),
    .decode_data  (sram_read_data[71:8]),
    .decode_check (sram_read_data[7:0]),
    .decoded_data (decoded_data),
    .corrected    (decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  // Check the generation as the beat arrives. A squash drops every beat in
  // that cycle, because only squashed operations are waiting for data.
  read_tag_t arriving;

  assign arriving = read_tags[SRAM_READ_LATENCY];

  always_ff @(posedge clk) begin
    return_tag <= arriving;
    return_valid <= arriving.valid && !squash && arriving.generation == op_generation[arriving.index];
    return_data <= decoded_data;
    return_corrected <= sram_read_valid && decoded_corrected;
    return_uncorrectable <= sram_read_valid && decoded_uncorrectable;
    if (rst)
      return_valid <= 1'b0;
  end

  // Encode the head entry for writing, a cycle after taking it from the ring
  logic [63:0] encode_tag;
  logic [63:0] encode_seq;
  logic [7:0]  tag_check;
  logic [7:0]  seq_check;
  logic [63:0] unused_decoded [2];
  logic [1:0]  unused_corrected;
  logic [1:0]  unused_uncorrectable;


  gmd_secded #(.DATA_BITS(64)) tag_code (
    .encode_data  (encode_tag),
    .encode_check (tag_check),
    .decode_data  ('0),
    .decode_check ('0),
    .decoded_data (unused_decoded[0]),
    .corrected    (unused_corrected[0]),
    .uncorrectable(unused_uncorrectable[0])
  );

  gmd_secded #(.DATA_BITS(64)) seq_code (
    .encode_data  (encode_seq),
    .encode_check (seq_check),
    .decode_data  ('0),
    .decode_check ('0),
    .decoded_data (unused_decoded[1]),
    .corrected    (unused_corrected[1]),
    .uncorrectable(unused_uncorrectable[1])
  );

  logic head_decided;
  logic write_done;

  assign head_decided = head != decide;
  assign write_done = write_grant && write_state == WRITE_SECOND;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE:
          if (head_decided && write_pending[head_index]) begin
            write_slot <= op_slot[head_index];
            encode_tag <= op_tag_data[head_index];
            encode_seq <= op_seq_data[head_index];
            write_state <= WRITE_ENCODE;
          end
        WRITE_ENCODE: begin
          write_beat[0] <= {encode_tag, tag_check};
          write_beat[1] <= {encode_seq, seq_check};
          write_state <= WRITE_FIRST;
        end
        WRITE_FIRST:
          if (write_grant)
            write_state <= WRITE_SECOND;
        WRITE_SECOND:
          if (write_grant)
            write_state <= WRITE_IDLE;
        default:
          write_state <= WRITE_IDLE;
      endcase
    end
  end

  // Decision sequencer
  typedef enum logic [3:0] {
    DECIDE_IDLE,
    DECIDE_TABLE,
    DECIDE_TABLE_WAIT,
    DECIDE_CLASSIFY,
    DECIDE_ACT,
    DECIDE_MOVE,
    DECIDE_NOTICE,
    DECIDE_UPDATE,
    DECIDE_INSERT,
    DECIDE_PEEK,
    DECIDE_RUN,
    DECIDE_TIMER,
    DECIDE_DECLARE,
    DECIDE_FINISH
  } decide_state_t;

  decide_state_t         decide_state;
  index_t                decide_index;
  logic                  decide_ready;
  logic                  finish_apply;
  index_t                supersede_index;
  logic                  supersede_valid;

  logic                  current_expiry;
  record_t               current_record;
  logic [32:0]           current_hash;
  logic [SLOT_BITS-1:0]  current_slot;
  logic [4:0]            current_probe;
  logic [12:0]           current_expiry_tag;
  logic [TIME_BITS-1:0]  current_time;
  slot_tag_t             seen_tag;
  slot_seq_t             seen_seq;

  action_t               action;
  facts_t                facts;
  logic [31:0]           difference;
  logic [31:0]           gap_offset;
  logic                  quotient_match;
  logic                  displacement_match;
  logic                  tag_match;
  logic                  over_cap;
  logic [1:0]            new_shard;
  logic                  shard_moved;

  slot_tag_t             work_tag;
  slot_seq_t             work_seq;
  logic                  notice_pending;
  logic                  update_pending;
  logic                  run_pending;
  logic                  lookup_only;
  logic                  act_finishes;
  logic                  insert_finishes;
  logic                  finishing;
  record_t               notice_record;
  logic [31:0]           declare_reason;
  record_t               first_record;
  record_t               update_record;

  logic [SHARD_TABLE_BITS-1:0] table_index;
  logic [1:0]                  table_shard;

  assign decide_index = decide[INDEX_BITS-1:0];

  // Load the operation after the one being finished, so that the next
  // decision starts while the ring takes the last one. The load pointer is
  // registered from the sequencer's next state.
  pointer_t latch_pointer;
  index_t   latch_index;

  assign latch_index = latch_pointer[INDEX_BITS-1:0];
  assign decide_ready = latch_pointer != issue && op_beats[latch_index] == 2'b11;

  // Stop issue from the cycle after a pool command starts. The flag is
  // registered to keep the sequencer decode off the issue path.
  always_ff @(posedge clk) begin
    if (rst)
      pool_busy <= 1'b0;
    else
      pool_busy <= decide_state == DECIDE_INSERT || decide_state == DECIDE_PEEK
                   || decide_state == DECIDE_RUN;
  end

  // Index the shard table from the key hash, or from the slot on an expiry
  logic [SLOT_BITS-1:0] seen_home;

  assign seen_home = current_slot - SLOT_BITS'(seen_tag.displacement);
  assign table_index = current_expiry ? {seen_tag.quotient, seen_home[SLOT_BITS-1 -: 2]}
                                      : current_hash[32 -: SHARD_TABLE_BITS];

  gmd_shard_table shard_table (
    .clk         (clk),
    .rst         (rst),
    .write       (shard_write),
    .write_index (shard_write_index),
    .write_data  (shard_write_data),
    .read_index  (table_index),
    .read_data   (table_shard),
    .sweep_busy  (shard_sweeping)
  );

  // Output queue room, counted against records still held here
  logic [OUTPUT_BITS:0] output_count;
  logic [OUTPUT_BITS:0] shard_held [SHARDS];
  logic [8:0]           room_needed;
  logic                 room_ok;
  logic                 output_full;

  always_ff @(posedge clk) begin
    room_needed <= (list_cap > 32'(QUEUE_RECORDS - 3)) ? 9'(QUEUE_RECORDS) : 9'(list_cap + 32'd3);
  end

  // Register the room check. It can lag by a cycle, which only moves a stall,
  // because out_ready still holds every record that does not fit.
  logic [SHARDS-1:0] shard_room;

  always_ff @(posedge clk)
    for (int k = 0; k < SHARDS; k++)
      shard_room[k] <= {1'b0, shard_free[k]} >= 10'(room_needed) + 10'(shard_held[k]);

  always_ff @(posedge clk)
    room_ok <= shard_room[(decide_state == DECIDE_CLASSIFY) ? table_shard : new_shard];

  // Register the full flag with two entries to spare, one for the cycle it
  // lags and one for the record written in that cycle.
  always_ff @(posedge clk)
    output_full <= output_count >= (OUTPUT_BITS + 1)'(OUTPUT_DEPTH - 3);

  // Pool and gap timers
  logic          pool_cmd_valid;
  logic          pool_cmd_ready;
  pool_op_t      pool_cmd_op;
  logic          pool_resp_valid;
  logic          pool_resp_list_empty;
  logic [POOL_INDEX_BITS-1:0] pool_resp_list_head;
  logic [POOL_INDEX_BITS-1:0] pool_resp_list_tail;
  logic [31:0]   pool_resp_expected;
  pool_status_t  pool_resp_status;
  record_t       pool_resp_first_record;
  logic          pool_rel_valid;
  logic          pool_rel_ready;
  record_t       pool_rel_record;
  logic          pool_ecc_corrected;
  logic          pool_ecc_uncorrectable;
  logic          pool_sent;

  gmd_pool pool (
    .clk                    (clk),
    .rst                    (rst),
    .cmd_valid              (pool_cmd_valid),
    .cmd_ready              (pool_cmd_ready),
    .cmd_op                 (pool_cmd_op),
    .cmd_list_empty         (work_tag.list_empty),
    .cmd_list_head          (work_tag.list_head),
    .cmd_list_tail          (work_tag.list_tail),
    .cmd_expected           (work_seq.expected),
    .cmd_record             (update_record),
    .resp_valid             (pool_resp_valid),
    .resp_list_empty        (pool_resp_list_empty),
    .resp_list_head         (pool_resp_list_head),
    .resp_list_tail         (pool_resp_list_tail),
    .resp_expected          (pool_resp_expected),
    .resp_status            (pool_resp_status),
    .resp_first_record      (pool_resp_first_record),
    .rel_valid              (pool_rel_valid),
    .rel_ready              (pool_rel_ready),
    .rel_record             (pool_rel_record),
    .in_use                 (pool_in_use),
    .count_ecc_corrected    (pool_ecc_corrected),
    .count_ecc_uncorrectable(pool_ecc_uncorrectable)
  );

  logic push_valid;
  logic push_ready;
  logic push_room;

  // Register the queue's ready. Only this engine pushes, so a registered
  // ready that is high is still true, and one that is low can only miss a
  // pop in the last cycle, which declares the gap as with a full queue.
  always_ff @(posedge clk)
    push_room <= push_ready && !(push_valid && push_ready);

  gmd_gap_timer gap_timer (
    .clk           (clk),
    .rst           (rst),
    .us_count      (us_count),
    .gap_timeout_us(gap_timeout_us),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_slot     (current_slot),
    .push_tag      (work_seq.expected[12:0]),
    .expired_valid (expired_valid),
    .expired_ready (expired_ready),
    .expired_slot  (expired_slot),
    .expired_tag   (expired_tag)
  );

  // Present each pool command from a register, a cycle after its state is
  // entered, to keep the sequencer decode out of the pool
  always_ff @(posedge clk) begin
    if (rst)
      pool_cmd_valid <= 1'b0;
    else
      pool_cmd_valid <= !pool_sent && !(pool_cmd_valid && pool_cmd_ready)
                        && (decide_state == DECIDE_INSERT || decide_state == DECIDE_PEEK
                            || decide_state == DECIDE_RUN);
  end

  assign pool_cmd_op = (decide_state == DECIDE_INSERT) ? (lookup_only ? POOL_LOOKUP : POOL_INSERT)
                     : (decide_state == DECIDE_PEEK) ? POOL_PEEK : POOL_RELEASE_RUN;
  assign pool_rel_ready = decide_state == DECIDE_RUN && !output_full;
  assign push_valid = decide_state == DECIDE_TIMER && declare_reason == '0 && push_room;

  // Records leaving the sequencer
  logic      emit_valid;
  logic      emit_timed;
  record_t   emit_record;
  logic      sequencer_emit;

  always_comb begin
    emit_valid = 1'b0;
    emit_timed = 1'b0;
    emit_record = pool_rel_record;
    sequencer_emit = 1'b0;
    if (!output_full) begin
      case (decide_state)
        DECIDE_MOVE: begin
          emit_valid = 1'b1;
          sequencer_emit = 1'b1;
          emit_record = gap_notice(current_expiry ? first_record : current_record,
                                   seen_seq.expected, 32'd0, GAP_SHARD_MOVE);
        end
        DECIDE_NOTICE: begin
          emit_valid = 1'b1;
          sequencer_emit = 1'b1;
          emit_record = notice_record;
        end
        DECIDE_UPDATE: begin
          emit_valid = 1'b1;
          emit_timed = 1'b1;
          sequencer_emit = 1'b1;
          emit_record = update_record;
        end
        DECIDE_RUN: begin
          emit_valid = pool_rel_valid;
        end
        default: ;
      endcase
    end
  end

  // Next step after the notices and the update
  function automatic decide_state_t after_outputs(input logic move, input logic notice,
                                                  input logic update, input logic run);
    if (move)
      return DECIDE_MOVE;
    if (notice)
      return DECIDE_NOTICE;
    if (update)
      return DECIDE_UPDATE;
    if (run)
      return DECIDE_RUN;
    return DECIDE_FINISH;
  endfunction

  // Declare a gap up to the first pending record
  logic [31:0] declared_length;

  assign declared_length = first_record.seq - work_seq.expected;

  logic       finish_write;
  logic [4:0] squash_probe;

  // Tell the load pointer that the sequencer goes to DECIDE_FINISH next.
  // The test is written out per state from registered flags, because the
  // same test taken from the next state was the worst path of the engine.
  always_comb begin
    case (decide_state)
      DECIDE_ACT:    finishing = act_finishes;
      DECIDE_MOVE:   finishing = !output_full && !notice_pending && !update_pending && !run_pending;
      DECIDE_NOTICE: finishing = !output_full && !update_pending && !run_pending;
      DECIDE_UPDATE: finishing = !output_full && !run_pending;
      DECIDE_INSERT: finishing = pool_resp_valid && (pool_resp_status != POOL_OK || insert_finishes);
      DECIDE_RUN:    finishing = pool_resp_valid && pool_resp_list_empty;
      DECIDE_TIMER:  finishing = declare_reason == '0 && push_room;
      default:       finishing = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    decide_state_t next_state;

    next_state = decide_state;

    count_out <= '0;
    count_dup <= '0;
    count_refusal <= '0;
    count_discard <= '0;
    count_timer_expiry <= 1'b0;
    count_list_cap <= 1'b0;
    count_pool_full <= 1'b0;
    count_shard_move <= 1'b0;
    squash <= 1'b0;

    // Count released records, deferred ones on their own line
    if (emit_valid && (decide_state == DECIDE_UPDATE || decide_state == DECIDE_RUN))
      count_out[emit_record.line[1:0]] <= 1'b1;

    case (decide_state)
      // Load the oldest undecided operation every cycle, and start once its
      // data are in
      DECIDE_IDLE, DECIDE_FINISH: begin
        supersede_index <= op_source[latch_index];
        supersede_valid <= op_forwarded[latch_index];
        current_expiry <= op_expiry[latch_index];
        current_record <= ring_record[latch_index];
        current_hash <= op_hash[latch_index];
        current_slot <= op_slot[latch_index];
        current_probe <= op_probe[latch_index];
        current_expiry_tag <= op_tag[latch_index];
        current_time <= op_time[latch_index];
        seen_tag <= op_tag_data[latch_index];
        seen_seq <= op_seq_data[latch_index];
        next_state = (decide_ready && !squash) ? DECIDE_TABLE : DECIDE_IDLE;
      end

      // Compare while the shard table is read
      DECIDE_TABLE: begin
        difference <= current_record.seq - seen_seq.expected;
        gap_offset <= current_record.seq - seen_seq.gap_first;
        quotient_match <= seen_tag.quotient == current_hash[32:19];
        displacement_match <= seen_tag.displacement == current_probe;
        tag_match <= seen_seq.expected[12:0] == current_expiry_tag;
        next_state = DECIDE_TABLE_WAIT;
      end

      DECIDE_TABLE_WAIT: begin
        facts <= '{expiry: current_expiry,
                   late: current_record.flags[FLAG_LATE],
                   occupied: seen_tag.occupied,
                   mine: seen_tag.occupied && quotient_match && displacement_match,
                   last_probe: current_probe == 5'(PROBE_LIMIT - 1),
                   behind: difference[31],
                   equal: difference == '0,
                   in_gap: gap_offset < {16'd0, seen_tag.gap_length},
                   pending: !seen_tag.list_empty,
                   live: seen_tag.occupied && !seen_tag.list_empty && tag_match};
        over_cap <= difference >= list_cap;
        next_state = DECIDE_CLASSIFY;
      end

      DECIDE_CLASSIFY: begin
        action <= decide_action(facts);
        new_shard <= table_shard;
        shard_moved <= seen_tag.occupied && seen_tag.shard != table_shard;
        work_tag <= seen_tag;
        work_seq <= seen_seq;
        update_record <= current_record;
        update_record.flags <= '0;
        notice_pending <= 1'b0;
        update_pending <= 1'b0;
        run_pending <= 1'b0;
        pool_sent <= 1'b0;
        lookup_only <= 1'b0;
        act_finishes <= decide_action(facts) inside {ACT_REFUSE, ACT_DUPLICATE, ACT_GAP_DISCARD, ACT_STALE};
        insert_finishes <= decide_action(facts) == ACT_LATE_AHEAD || (!over_cap && !seen_tag.list_empty);
        finish_write <= 1'b0;
        next_state = DECIDE_ACT;
      end

      DECIDE_ACT: begin
        case (action)
          ACT_REPROBE: begin
            squash <= 1'b1;
            squash_probe <= current_probe + 1'b1;
            next_state = DECIDE_IDLE;
          end

          ACT_REFUSE: begin
            count_refusal[current_record.line[1:0]] <= 1'b1;
            next_state = DECIDE_FINISH;
          end

          ACT_DUPLICATE: begin
            count_dup[current_record.line[1:0]] <= 1'b1;
            next_state = DECIDE_FINISH;
          end

          ACT_GAP_DISCARD: begin
            count_discard[current_record.line[1:0]] <= 1'b1;
            next_state = DECIDE_FINISH;
          end

          ACT_STALE: begin
            next_state = DECIDE_FINISH;
          end

          ACT_NEW, ACT_NEW_LATE: begin
            if (room_ok) begin
              work_tag <= '{occupied: 1'b1, quotient: current_hash[32:19], displacement: current_probe,
                            shard: new_shard, list_empty: 1'b1, default: '0};
              work_seq <= '{expected: current_record.seq + 1'b1, gap_first: current_record.seq};
              if (action == ACT_NEW_LATE) begin
                work_tag.gap_length <= 16'd1;
                count_discard[current_record.line[1:0]] <= 1'b1;
                notice_record <= gap_notice(current_record, current_record.seq, 32'd1, GAP_LATE);
                notice_pending <= 1'b1;
                next_state = DECIDE_NOTICE;
              end else begin
                update_record.flags[FLAG_FIRST] <= 1'b1;
                update_pending <= 1'b1;
                next_state = DECIDE_UPDATE;
              end
              finish_write <= 1'b1;
            end
          end

          ACT_LATE_EQUAL, ACT_RELEASE: begin
            if (room_ok) begin
              work_tag.shard <= new_shard;
              work_seq.expected <= current_record.seq + 1'b1;
              if (action == ACT_LATE_EQUAL) begin
                count_discard[current_record.line[1:0]] <= 1'b1;
                notice_record <= gap_notice(current_record, seen_seq.expected, 32'd1, GAP_LATE);
                notice_pending <= 1'b1;
                work_tag.gap_length <= 16'd1;
                work_seq.gap_first <= seen_seq.expected;
              end else begin
                update_pending <= 1'b1;
              end
              count_shard_move <= shard_moved;
              run_pending <= !seen_tag.list_empty;
              next_state = after_outputs(shard_moved, action == ACT_LATE_EQUAL,
                                            action == ACT_RELEASE, !seen_tag.list_empty);
              finish_write <= 1'b1;
            end
          end

          ACT_AHEAD: begin
            if (room_ok)
              next_state = DECIDE_INSERT;
          end

          ACT_LATE_AHEAD: begin
            lookup_only <= 1'b1;
            next_state = DECIDE_INSERT;
          end

          ACT_EXPIRE: begin
            if (room_ok)
              next_state = DECIDE_PEEK;
          end

          default: begin
            next_state = DECIDE_FINISH;
          end
        endcase
      end

      DECIDE_MOVE: begin
        if (sequencer_emit) begin
          next_state = after_outputs(1'b0, notice_pending, update_pending, run_pending);
        end
      end

      DECIDE_NOTICE: begin
        if (sequencer_emit) begin
          notice_pending <= 1'b0;
          next_state = after_outputs(1'b0, 1'b0, update_pending, run_pending);
        end
      end

      DECIDE_UPDATE: begin
        if (sequencer_emit) begin
          update_pending <= 1'b0;
          next_state = after_outputs(1'b0, 1'b0, 1'b0, run_pending);
        end
      end

      // Insert, or look up a late update
      DECIDE_INSERT: begin
        if (pool_cmd_valid && pool_cmd_ready)
          pool_sent <= 1'b1;
        if (pool_resp_valid) begin
          pool_sent <= 1'b0;
          first_record <= pool_resp_first_record;
          case (pool_resp_status)
            POOL_DUPLICATE: begin
              count_dup[current_record.line[1:0]] <= 1'b1;
              next_state = DECIDE_FINISH;
            end
            POOL_FULL: begin
              count_discard[current_record.line[1:0]] <= 1'b1;
              count_pool_full <= 1'b1;
              next_state = DECIDE_FINISH;
            end
            default: begin
              work_tag.list_empty <= pool_resp_list_empty;
              work_tag.list_head <= pool_resp_list_head;
              work_tag.list_tail <= pool_resp_list_tail;
              finish_write <= !lookup_only;
              if (lookup_only) begin
                count_discard[current_record.line[1:0]] <= 1'b1;
                next_state = DECIDE_FINISH;
              end else if (over_cap) begin
                count_list_cap <= 1'b1;
                declare_reason <= GAP_LIST_CAP;
                next_state = DECIDE_TIMER;
              end else if (work_tag.list_empty) begin
                declare_reason <= '0;
                next_state = DECIDE_TIMER;
              end else begin
                next_state = DECIDE_FINISH;
              end
            end
          endcase
        end
      end

      DECIDE_PEEK: begin
        if (pool_cmd_valid && pool_cmd_ready)
          pool_sent <= 1'b1;
        if (pool_resp_valid) begin
          pool_sent <= 1'b0;
          first_record <= pool_resp_first_record;
          count_timer_expiry <= 1'b1;
          finish_write <= 1'b1;
          declare_reason <= GAP_TIMER;
          next_state = DECIDE_TIMER;
        end
      end

      DECIDE_RUN: begin
        if (pool_cmd_valid && pool_cmd_ready)
          pool_sent <= 1'b1;
        if (pool_resp_valid) begin
          pool_sent <= 1'b0;
          run_pending <= 1'b0;
          first_record <= pool_resp_first_record;
          work_tag.list_empty <= pool_resp_list_empty;
          work_tag.list_head <= pool_resp_list_head;
          work_tag.list_tail <= pool_resp_list_tail;
          work_seq.expected <= pool_resp_expected;
          declare_reason <= '0;
          next_state = pool_resp_list_empty ? DECIDE_FINISH : DECIDE_TIMER;
        end
      end

      // Push a gap timer, or declare the gap up to the first pending record
      DECIDE_TIMER: begin
        if (declare_reason == '0 && push_room) begin
          next_state = DECIDE_FINISH;
        end else begin
          if (declare_reason == '0)
            declare_reason <= GAP_TIMER_FULL;
          next_state = DECIDE_DECLARE;
        end
      end

      DECIDE_DECLARE: begin
        notice_record <= gap_notice(first_record, work_seq.expected, declared_length, declare_reason);
        declare_reason <= '0;
        work_seq.gap_first <= work_seq.expected;
        work_tag.gap_length <= (declared_length > 32'd65535) ? 16'hFFFF : declared_length[15:0];
        work_seq.expected <= first_record.seq;

        // The first output of an operation carries the shard move
        work_tag.shard <= new_shard;
        count_shard_move <= work_tag.shard != new_shard;
        notice_pending <= 1'b1;
        run_pending <= 1'b1;
        next_state = after_outputs(work_tag.shard != new_shard, 1'b1, 1'b0, 1'b1);
      end

      default: next_state = DECIDE_IDLE;
    endcase

    // Point the load at the operation after one being finished
    decide_state <= next_state;
    latch_pointer <= decide + pointer_t'(finish_apply || decide_state == DECIDE_FINISH || finishing);

    if (rst) begin
      decide_state <= DECIDE_IDLE;
      latch_pointer <= '0;
      squash <= 1'b0;
      pool_sent <= 1'b0;
      count_out <= '0;
      count_dup <= '0;
      count_refusal <= '0;
      count_discard <= '0;
      count_timer_expiry <= 1'b0;
      count_list_cap <= 1'b0;
      count_pool_full <= 1'b0;
      count_shard_move <= 1'b0;
    end
  end

  // Ring state updates
  //
  // A decision is written into the ring the cycle after DECIDE_FINISH, from
  // a registered strobe, to keep the enables of the entry data off the
  // sequencer decode.
  logic in_decided_range [ENTRIES];

  index_t finish_supersede_index;
  logic   finish_supersede_valid;

  always_ff @(posedge clk) begin
    if (rst)
      finish_apply <= 1'b0;
    else
      finish_apply <= decide_state == DECIDE_FINISH;
    finish_supersede_index <= supersede_index;
    finish_supersede_valid <= supersede_valid;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      index_t offset;
      offset = index_t'(e) - decide_index;
      in_decided_range[e] = {1'b0, offset} < issued_count;
    end
  end

  always_ff @(posedge clk) begin
    // Allocate at the tail
    if (stage_valid[2]) begin
      op_expiry[tail[INDEX_BITS-1:0]] <= stage_expiry[2];
      op_hash[tail[INDEX_BITS-1:0]] <= hash_c;
      op_slot[tail[INDEX_BITS-1:0]] <= stage_expiry[2] ? stage_slot[2] : hash_c[SLOT_BITS-1:0];
      op_probe[tail[INDEX_BITS-1:0]] <= '0;
      op_tag[tail[INDEX_BITS-1:0]] <= stage_tag[2];
      op_time[tail[INDEX_BITS-1:0]] <= stage_time[2];
      op_generation[tail[INDEX_BITS-1:0]] <= op_generation[tail[INDEX_BITS-1:0]] + 1'b1;
      op_beats[tail[INDEX_BITS-1:0]] <= '0;
      op_forwarded[tail[INDEX_BITS-1:0]] <= 1'b0;
      active[tail[INDEX_BITS-1:0]] <= 1'b0;
      decided[tail[INDEX_BITS-1:0]] <= 1'b0;
      superseded[tail[INDEX_BITS-1:0]] <= 1'b0;
      write_pending[tail[INDEX_BITS-1:0]] <= 1'b0;
    end

    // Issue by forwarding or by reading
    if (issue_forward) begin
      op_beats[issue_index] <= 2'b00;
      op_forwarded[issue_index] <= 1'b1;
      op_source[issue_index] <= issue_source;
      active[issue_index] <= 1'b1;
    end
    if (copy_valid && !squash) begin
      op_tag_data[copy_index] <= op_tag_data[copy_source];
      op_seq_data[copy_index] <= op_seq_data[copy_source];
      op_beats[copy_index] <= 2'b11;
    end
    if (issue_read) begin
      op_beats[issue_index] <= 2'b00;
      op_forwarded[issue_index] <= 1'b0;
      active[issue_index] <= 1'b1;
    end

    // Store returned beats
    if (return_valid) begin
      if (return_tag.beat)
        op_seq_data[return_tag.index] <= return_data;
      else
        op_tag_data[return_tag.index] <= return_data;
      op_beats[return_tag.index][return_tag.beat] <= 1'b1;
    end

    // Send a probing operation and everything younger back to issue
    //
    // The further probe goes ahead of every younger operation, so that
    // decisions, and with them the records of each shard, keep the order in
    // which the merger passed them. A younger read may also be stale once
    // the probing operation inserts into the slot it read.
    if (squash) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (in_decided_range[e]) begin
          active[e] <= 1'b0;
          op_beats[e] <= '0;
          op_generation[e] <= op_generation[e] + 1'b1;
        end
      end
      op_slot[decide_index] <= op_slot[decide_index] + 1'b1;
      op_probe[decide_index] <= squash_probe;
    end

    // Record the decision
    if (finish_apply) begin
      decided[decide_index] <= 1'b1;
      if (finish_write) begin
        op_tag_data[decide_index] <= work_tag;
        op_seq_data[decide_index] <= work_seq;
        write_pending[decide_index] <= 1'b1;
        if (finish_supersede_valid && active[finish_supersede_index] && decided[finish_supersede_index])
          superseded[finish_supersede_index] <= 1'b1;
      end else begin
        active[decide_index] <= 1'b0;
      end
    end

    // Leave the table once the write is issued
    if (write_done) begin
      write_pending[head_index] <= 1'b0;
      active[head_index] <= 1'b0;
    end

    if (rst) begin
      active <= '0;
      decided <= '0;
      superseded <= '0;
      write_pending <= '0;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      decide <= '0;
      issue <= '0;
      tail <= '0;
    end else begin
      if (stage_valid[2])
        tail <= tail + 1'b1;
      if (squash)
        issue <= decide;
      else if (issue_forward || issue_read)
        issue <= issue + 1'b1;
      if (finish_apply)
        decide <= decide + 1'b1;
      if (head_decided && !write_pending[head_index] && write_state == WRITE_IDLE)
        head <= head + 1'b1;
    end
  end

  // Output queue with the fixed release delay
  //
  // An update released on arrival waits until RELEASE_DELAY cycles after its
  // acceptance. Anything ready later leaves at once, and every other record
  // leaves in order behind it. The queue head is held in a register, and its
  // release test is registered with it.
  typedef struct packed {
    logic                 timed;
    logic [TIME_BITS-1:0] release_time;
    logic [1:0]           shard;
    record_t              record;
  } output_entry_t;

  output_entry_t          output_memory [OUTPUT_DEPTH];
  logic [OUTPUT_BITS:0]   output_head;
  logic [OUTPUT_BITS:0]   output_tail;
  output_entry_t          output_first;
  output_entry_t          head_entry;
  logic                   head_loaded;
  logic                   head_due;
  logic                   output_load;
  logic                   output_pop;

  assign output_count = (OUTPUT_BITS + 1)'(output_tail - output_head) + (OUTPUT_BITS + 1)'(head_loaded);
  assign output_first = output_memory[output_head[OUTPUT_BITS-1:0]];
  assign out_valid = head_loaded && head_due;
  assign out_shard = head_entry.shard;
  assign out_record = head_entry.record;
  assign output_pop = out_valid && out_ready;
  assign output_load = output_tail != output_head && (!head_loaded || output_pop);

  // Test both candidates for the head, then pick one
  logic [TIME_BITS-1:0] first_wait;
  logic [TIME_BITS-1:0] head_wait;
  logic                 first_due;
  logic                 held_due;
  logic [TIME_BITS-1:0] next_time;

  // Test the release time for equality beside the subtraction, to keep the
  // zero test off the end of the carry chain from the LUT RAM read
  assign next_time = now + 1'b1;
  assign first_wait = output_first.release_time - next_time;
  assign head_wait = head_entry.release_time - next_time;
  assign first_due = !output_first.timed || output_first.release_time == next_time || first_wait[TIME_BITS-1];
  assign held_due = !head_entry.timed || head_entry.release_time == next_time || head_wait[TIME_BITS-1];

  always_ff @(posedge clk) begin
    if (emit_valid)
      output_memory[output_tail[OUTPUT_BITS-1:0]] <= '{timed: emit_timed,
                                                       release_time: current_time + TIME_BITS'(RELEASE_DELAY),
                                                       shard: new_shard, record: emit_record};
    if (output_load)
      head_entry <= output_first;
    head_due <= output_load ? first_due : held_due;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_head <= '0;
      output_tail <= '0;
      head_loaded <= 1'b0;
      for (int k = 0; k < SHARDS; k++)
        shard_held[k] <= '0;
    end else begin
      if (emit_valid)
        output_tail <= output_tail + 1'b1;
      if (output_load) begin
        output_head <= output_head + 1'b1;
        head_loaded <= 1'b1;
      end else if (output_pop) begin
        head_loaded <= 1'b0;
      end
      for (int k = 0; k < SHARDS; k++)
        shard_held[k] <= shard_held[k] + (OUTPUT_BITS + 1)'(emit_valid && new_shard == 2'(k))
                         - (OUTPUT_BITS + 1)'(output_pop && out_shard == 2'(k));
    end
  end

  // Merge the ECC strobes, holding one back when both fire
  logic corrected_held;
  logic uncorrectable_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_ecc_corrected <= 1'b0;
      count_ecc_uncorrectable <= 1'b0;
      corrected_held <= 1'b0;
      uncorrectable_held <= 1'b0;
    end else begin
      count_ecc_corrected <= (return_valid && return_corrected) || pool_ecc_corrected || corrected_held;
      corrected_held <= (return_valid && return_corrected && pool_ecc_corrected)
                        || (corrected_held && ((return_valid && return_corrected) || pool_ecc_corrected));
      count_ecc_uncorrectable <= (return_valid && return_uncorrectable) || pool_ecc_uncorrectable
                                 || uncorrectable_held;
      uncorrectable_held <= (return_valid && return_uncorrectable && pool_ecc_uncorrectable)
                            || (uncorrectable_held
                                && ((return_valid && return_uncorrectable) || pool_ecc_uncorrectable));
    end
  end

endmodule
