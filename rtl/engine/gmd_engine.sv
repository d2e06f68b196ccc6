// Instrument state engine

module gmd_engine
  import gmd_pkg::*;
  import gmd_pool_pkg::*;
#(
  parameter int SWEEP_BEATS = 1 << SRAM_ADDR_BITS,
  parameter int RELEASE_DELAY = 100,
  parameter int SRAM_READ_LATENCY = 6,
  parameter bit READ_WRITE_IDLE = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        table_rst,

  // Merged records
  input  logic                        in_valid,
  output logic                        in_ready,
  input  record_t                     in_record,

  // Released records, notices and block reservations
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [1:0]                  out_shard,
  output record_t                     out_record,
  output logic                        out_block,
  output logic [8:0]                  out_block_size,
  input  logic [8:0]                  shard_free [SHARDS],

  // Records of list walks, written into their reserved blocks
  output logic                        fill_valid,
  input  logic                        fill_ready,
  output logic [1:0]                  fill_shard,
  output record_t                     fill_record,
  output logic                        fill_close,
  input  logic [SHARDS-1:0]           block_open,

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
  input  logic [1:0]                  snapshot_recovery,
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
  output logic                        count_ecc_uncorrectable,
  output logic                        count_state_loss,
  output logic [LINES-1:0]            count_snapshot_discard,
  output logic                        count_recovery,
  output logic                        count_pool_swept,
  output logic [LINES-1:0]            count_swept_discard,
  output logic [LINES-1:0]            count_walk_out,
  output logic [LINES-1:0]            count_walk_discard,
  output logic                        count_walk_full,
  output logic                        count_room_wait,
  output logic                        count_same_key_wait,
  output logic                        count_pool_wait
);

  assign count_pool_swept = |count_swept_discard;

  localparam int ENTRIES = 8;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int HISTORY = 8;
  localparam int HISTORY_BITS = $clog2(HISTORY);
  localparam int GENERATION_BITS = 3;
  localparam int TIME_BITS = 24;
  localparam int OUTPUT_DEPTH = 32;
  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH);
  localparam int QUEUE_RECORDS = OUTPUT_QUEUE_RECORDS;
  localparam logic [4:0] LAST_PROBE = 5'(PROBE_LIMIT - 1);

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
    ACT_STALE,
    ACT_LOST,
    ACT_RECOVER,
    ACT_SNAPSHOT_DISCARD,
    ACT_SNAPSHOT
  } action_t;

  // How the scan of an operation ended
  typedef enum logic [1:0] {
    SCAN_RUNNING,
    SCAN_FOUND,
    SCAN_EMPTY,
    SCAN_LIMIT
  } scan_end_t;

  // Comparisons that the rules need, registered before the decision
  typedef struct packed {
    logic expiry;
    logic lost;
    logic restart;
    logic late;
    logic occupied;
    logic mine;
    logic last_probe;
    logic behind;
    logic equal;
    logic in_gap;
    logic pending;
    logic live;
    logic snapshot;
    logic taken;
  } facts_t;

  // Processing rules, first matching row. A late update ahead of E is looked
  // up in the pending list first, so that a late copy of a pending update
  // counts as a duplicate (erratum E10). A snapshot that is not taken is
  // discarded wherever an update would be refused, inserted or restart its
  // slot, so it never places a key and never recovers a lost slot. A
  // restart comes first, because its data may be older than a completion
  // that has left its entry.
  function automatic action_t decide_action(input facts_t facts);
    if (facts.restart)
      return ACT_REPROBE;
    if (facts.lost)
      return facts.snapshot ? ACT_SNAPSHOT_DISCARD
                            : (facts.expiry || facts.late) ? ACT_LOST : ACT_RECOVER;
    if (facts.expiry)
      return facts.live ? ACT_EXPIRE : ACT_STALE;
    if (facts.occupied && !facts.mine)
      return !facts.last_probe ? ACT_REPROBE : facts.snapshot ? ACT_SNAPSHOT_DISCARD : ACT_REFUSE;
    if (facts.snapshot)
      return (facts.occupied && facts.taken) ? ACT_SNAPSHOT : ACT_SNAPSHOT_DISCARD;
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

  // Operation ring
  //
  // Entries from head to decide are decided and wait for their write, from
  // decide to issue they are undecided with their reads issued, and from
  // issue to tail they wait for issue.
  pointer_t head;
  pointer_t decide;
  pointer_t issue;
  pointer_t tail;

  record_t                    ring_record [ENTRIES];
  logic                       op_expiry [ENTRIES];
  logic                       op_follower [ENTRIES];
  logic [32:0]                op_hash [ENTRIES];
  logic [SLOT_BITS-1:0]       op_home [ENTRIES];
  logic [31:0]                op_timer_tag [ENTRIES];
  logic [TIME_BITS-1:0]       op_time [ENTRIES];
  logic [GENERATION_BITS-1:0] op_generation [ENTRIES];
  scan_end_t                  op_scan_end [ENTRIES];
  logic [4:0]                 op_next_probe [ENTRIES];
  logic [4:0]                 op_end_probe [ENTRIES];
  logic [SLOT_BITS-1:0]       op_end_slot [ENTRIES];
  logic [63:0]                op_tag_data [ENTRIES];
  logic [63:0]                op_seq_data [ENTRIES];
  logic [ENTRIES-1:0]         seq_in;
  logic [ENTRIES-1:0]         passed_bad;
  logic [ENTRIES-1:0]         end_bad;
  logic [ENTRIES-1:0]         stream_wanted;
  logic [ENTRIES-1:0]         seq_wanted;
  logic [ENTRIES-1:0]         write_pending;
  logic [ENTRIES-1:0]         stale;

  // Recent decisions
  //
  // Every decision that settles a slot is kept with the hash of the key
  // that owns the slot, so that later decisions see slot contents whose
  // write was not yet issued when they read them.
  logic [HISTORY-1:0]      history_valid;
  logic [HISTORY-1:0]      history_visible;
  logic [HISTORY-1:0]      history_keyed;
  logic [32:0]             history_hash [HISTORY];
  logic [SLOT_BITS-1:0]    history_slot [HISTORY];
  logic [63:0]             history_tag [HISTORY];
  logic [63:0]             history_seq [HISTORY];
  logic [HISTORY_BITS-1:0] history_next;

  // Open walks and completions, one of each a walker context
  //
  // A walk is open from its request until its completion is taken. The
  // completion is kept as an entry of its own, looked up with the recent
  // decisions, until 8 decisions have followed its SRAM write. Taking it
  // hides every recent decision and older completion of its key or slot, so
  // whatever the lookup finds for them is newer than the completion.
  logic [SHARDS-1:0]       walk_open;
  logic [32:0]             walk_hash [SHARDS];
  logic [SLOT_BITS-1:0]    walk_slot [SHARDS];

  logic [SHARDS-1:0]       completion_valid;
  logic [SHARDS-1:0]       completion_visible;
  logic [SHARDS-1:0]       completion_unwritten;
  logic [SHARDS-1:0]       completion_ordered;
  pointer_t                completion_barrier [SHARDS];
  logic [3:0]              completion_age [SHARDS];
  logic [32:0]             completion_hash [SHARDS];
  logic [SLOT_BITS-1:0]    completion_slot [SHARDS];
  logic [63:0]             completion_tag [SHARDS];
  logic [63:0]             completion_seq [SHARDS];
  logic                    completion_take;
  logic                    evicting;
  logic                    evict_window;
  logic                    opening;
  logic [1:0]              opening_context;
  logic                    hide_valid;
  logic [1:0]              hide_context;
  logic [32:0]             hide_hash;
  logic [SLOT_BITS-1:0]    hide_slot;
  logic                    ring_settled;

  logic [INDEX_BITS:0] ring_count;
  index_t              decide_index;
  logic                reprobe;
  logic [ENTRIES-1:0]  in_ring;

  assign ring_count = tail - head;


  // Input pipeline, three hash stages and the follower compare
  localparam int STAGES = 5;

  logic                 stage_valid [STAGES];
  logic                 stage_expiry [STAGES];
  record_t              stage_record [STAGES];
  logic [32:0]          stage_hash [STAGES];
  logic [SLOT_BITS-1:0] stage_slot [STAGES];
  logic [31:0]          stage_tag [STAGES];
  logic [TIME_BITS-1:0] stage_time [STAGES];

  logic expired_valid;
  logic expired_ready;
  logic [SLOT_BITS-1:0] expired_slot;
  logic [31:0] expired_tag;

  logic [2:0] stages_busy;
  logic       room;
  logic       take_expiry;
  logic       take_record;

  assign stages_busy = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2])
                       + 3'(stage_valid[3]) + 3'(stage_valid[4]);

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
      for (int s = 0; s < STAGES; s++)
        stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[0] <= take_expiry || take_record;
      for (int s = 1; s < STAGES; s++)
        stage_valid[s] <= stage_valid[s - 1];
    end

    stage_expiry[0] <= take_expiry;
    stage_record[0] <= in_record;
    stage_slot[0] <= expired_slot;
    stage_tag[0] <= expired_tag;
    stage_time[0] <= now;

    for (int s = 1; s < STAGES; s++) begin
      stage_expiry[s] <= stage_expiry[s - 1];
      stage_record[s] <= stage_record[s - 1];
      stage_slot[s] <= stage_slot[s - 1];
      stage_tag[s] <= stage_tag[s - 1];
      stage_time[s] <= stage_time[s - 1];
    end
    stage_hash[1] <= hash_a;
    stage_hash[2] <= hash_b;
    stage_hash[3] <= hash_c;
    stage_hash[4] <= stage_hash[3];
  end

  // Mark a follower when a keyed operation on the same key is in the ring
  // or among the newest recent decisions. A follower whose key has left the
  // table of recent decisions by its turn streams from probe 0. The compare
  // is registered, so the operation one stage ahead is compared separately.
  localparam int FOLLOW_HISTORY = 4;

  logic [ENTRIES-1:0] same_key;
  logic [HISTORY-1:0] same_decided;
  logic               same_ahead;
  logic               follows;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      same_key[e] = in_ring[e] && !op_expiry[e] && op_hash[e] == stage_hash[3];
    for (int j = 0; j < HISTORY; j++) begin
      logic [HISTORY_BITS-1:0] age;
      age = history_next - HISTORY_BITS'(j) - 1'b1;
      same_decided[j] = age < HISTORY_BITS'(FOLLOW_HISTORY) && history_valid[j] && history_keyed[j]
                        && history_hash[j] == stage_hash[3];
    end
    same_ahead = stage_valid[4] && !stage_expiry[4] && stage_hash[4] == stage_hash[3];
  end

  always_ff @(posedge clk)
    follows <= !stage_expiry[3] && (|same_key || |same_decided || same_ahead);

  logic     allocate;
  index_t   tail_index;

  assign allocate = stage_valid[4];
  assign tail_index = tail[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (allocate) begin
      ring_record[tail_index] <= stage_record[4];
      op_expiry[tail_index] <= stage_expiry[4];
      op_hash[tail_index] <= stage_hash[4];
      op_home[tail_index] <= stage_expiry[4] ? stage_slot[4] : stage_hash[4][SLOT_BITS-1:0];
      op_timer_tag[tail_index] <= stage_tag[4];
      op_time[tail_index] <= stage_time[4];
    end
  end

  // Issue
  //
  // Each operation reads beats 0 and 1 of its first slot, and a keyed one
  // also of the next slot, because one key in five is found one slot on.
  // Followers read nothing.
  index_t     issue_index;
  logic [1:0] issue_beat;
  logic       issue_wants;
  logic       issue_skip;
  logic       issue_grant;
  logic       issue_last;

  assign issue_index = issue[INDEX_BITS-1:0];
  assign issue_skip = issue != tail && !sram_sweeping && op_follower[issue_index];
  assign issue_wants = issue != tail && !sram_sweeping && !op_follower[issue_index];
  assign issue_last = op_expiry[issue_index] ? issue_beat == 2'd1 : issue_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst)
      issue_beat <= '0;
    else if (issue_grant)
      issue_beat <= issue_last ? 2'd0 : issue_beat + 1'b1;
  end

  // Probe stream, one operation at a time
  //
  // The owner reads beat 0 of one slot a cycle until its scan ends, then
  // beat 1 of the slot where its key was found if no issue read brings it.
  logic                       stream_active;
  logic                       stream_seq;
  index_t                     stream_owner;
  logic [GENERATION_BITS-1:0] stream_generation;
  logic [5:0]                 stream_probe;
  logic [SLOT_BITS-1:0]       stream_slot;
  logic                       stream_wants;
  logic                       stream_grant;
  logic                       stream_read;
  logic                       owner_ended;
  logic                       owner_seq;
  logic [ENTRIES-1:0]         stream_asks;
  logic                       pick_valid;
  index_t                     stream_pick;
  logic                       stream_start;

  // Pick the oldest operation that asks, a cycle ahead. Only undecided
  // operations ask, because a decision waits for the end of its scan.
  assign stream_asks = stream_wanted | seq_wanted;

  always_ff @(posedge clk) begin
    pick_valid <= 1'b0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      index_t e;
      e = decide[INDEX_BITS-1:0] + index_t'(k);
      if (stream_asks[e]) begin
        pick_valid <= 1'b1;
        stream_pick <= e;
      end
    end
    if (rst)
      pick_valid <= 1'b0;
  end

  assign stream_start = !stream_active && pick_valid && stream_asks[stream_pick];

  // Follow the owner's scan from flip-flops. The stream learns a cycle late
  // that the scan has ended and issues one more read, which is dropped.
  always_ff @(posedge clk) begin
    if (stream_start) begin
      owner_ended <= 1'b0;
      owner_seq <= seq_wanted[stream_pick];
    end else begin
      owner_ended <= op_generation[stream_owner] != stream_generation
                     || op_scan_end[stream_owner] != SCAN_RUNNING;
      owner_seq <= op_generation[stream_owner] == stream_generation && seq_wanted[stream_owner];
    end
  end

  assign stream_wants = stream_active && (stream_seq ? owner_seq : !owner_ended && !stream_probe[5]);
  assign stream_read = stream_grant && !stream_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
    end else if (!stream_active) begin
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_owner <= stream_pick;
        stream_generation <= op_generation[stream_pick];
        stream_seq <= seq_wanted[stream_pick];
        stream_probe <= {1'b0, op_next_probe[stream_pick]};
        stream_slot <= op_home[stream_pick] + SLOT_BITS'(op_next_probe[stream_pick]);
      end
    end else if (stream_seq) begin
      if (stream_grant || !owner_seq)
        stream_active <= 1'b0;
    end else if (owner_ended) begin
      stream_seq <= op_generation[stream_owner] == stream_generation && seq_wanted[stream_owner];
      stream_active <= op_generation[stream_owner] == stream_generation && seq_wanted[stream_owner];
    end else if (stream_grant) begin
      stream_probe <= stream_probe + 1'b1;
      stream_slot <= stream_slot + 1'b1;
    end
  end

  // Bus arbitration: sweep, write beats, stream, issue
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ENCODE,
    WRITE_FIRST,
    WRITE_SECOND
  } write_state_t;

  write_state_t               write_state;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [SRAM_DATA_BITS-1:0]  write_beat [2];
  logic                       write_wants_bus;
  logic                       write_grant;
  index_t                     head_index;

  // Each read carries what its scan compares, so the scan reads no ring entry
  typedef struct packed {
    logic                       valid;
    logic                       beat;
    logic                       issued;
    logic                       expiry;
    logic [13:0]                quotient;
    logic [4:0]                 probe;
    logic [SLOT_BITS-1:0]       slot;
    index_t                     index;
    logic [GENERATION_BITS-1:0] generation;
  } read_tag_t;

  read_tag_t read_tags [SRAM_READ_LATENCY + 1];

  assign head_index = head[INDEX_BITS-1:0];
  assign write_wants_bus = write_state == WRITE_FIRST || write_state == WRITE_SECOND;

  // Turn the bus around
  //
  // Leave the bus idle for a cycle after a write beat before a read, and
  // with READ_WRITE_IDLE after a read before a write beat, so that the FPGA
  // and the SRAM never drive DQ together. The two beats of one write-back
  // stay back to back, because a waiting write holds off every read.
  logic after_write;
  logic after_read;

  assign after_write = sram_cmd_valid && sram_cmd_write;
  assign after_read = READ_WRITE_IDLE && sram_cmd_valid && !sram_cmd_write;
  assign write_grant = write_wants_bus && !sram_sweeping && !after_read;
  assign stream_grant = stream_wants && !write_wants_bus && !sram_sweeping && !after_write;
  assign issue_grant = issue_wants && !stream_wants && !write_wants_bus && !after_write;

  logic [SLOT_BITS-1:0] issue_slot;

  assign issue_slot = op_home[issue_index] + SLOT_BITS'(issue_beat[1]);

  always_ff @(posedge clk) begin
    sram_cmd_valid <= 1'b0;
    sram_cmd_write <= 1'b0;
    read_tags[0] <= '0;

    if (sram_sweeping) begin
      sram_cmd_valid <= 1'b1;
      sram_cmd_write <= 1'b1;
      sram_cmd_address <= sweep_address[SRAM_ADDR_BITS-1:0];
      sram_cmd_data <= '0;
    end else if (write_grant) begin
      sram_cmd_valid <= 1'b1;
      sram_cmd_write <= 1'b1;
      sram_cmd_address <= {write_slot, write_state == WRITE_SECOND};
      sram_cmd_data <= write_beat[write_state == WRITE_SECOND];
    end else if (stream_grant) begin
      sram_cmd_valid <= 1'b1;
      if (stream_seq) begin
        sram_cmd_address <= {op_end_slot[stream_owner], 1'b1};
        read_tags[0] <= '{valid: 1'b1, beat: 1'b1, issued: 1'b0, expiry: op_expiry[stream_owner],
                          quotient: op_hash[stream_owner][32:19], probe: op_end_probe[stream_owner],
                          slot: op_end_slot[stream_owner], index: stream_owner,
                          generation: stream_generation};
      end else begin
        sram_cmd_address <= {stream_slot, 1'b0};
        read_tags[0] <= '{valid: 1'b1, beat: 1'b0, issued: 1'b0, expiry: op_expiry[stream_owner],
                          quotient: op_hash[stream_owner][32:19], probe: stream_probe[4:0],
                          slot: stream_slot, index: stream_owner, generation: stream_generation};
      end
    end else if (issue_grant) begin
      sram_cmd_valid <= 1'b1;
      sram_cmd_address <= {issue_slot, issue_beat[0]};
      read_tags[0] <= '{valid: 1'b1, beat: issue_beat[0], issued: 1'b1, expiry: op_expiry[issue_index],
                        quotient: op_hash[issue_index][32:19], probe: 5'(issue_beat[1]),
                        slot: issue_slot, index: issue_index,
                        generation: op_generation[issue_index]};
    end

    for (int s = 1; s <= SRAM_READ_LATENCY; s++)
      read_tags[s] <= read_tags[s - 1];

    if (rst) begin
      sram_cmd_valid <= 1'b0;
      for (int s = 0; s <= SRAM_READ_LATENCY; s++)
        read_tags[s] <= '0;
    end
  end

  // Check returned beats
  logic [63:0]                return_data;
  logic                       return_corrected;
  logic                       return_uncorrectable;
  read_tag_t                  return_tag;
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

  always_ff @(posedge clk) begin
    return_tag <= read_tags[SRAM_READ_LATENCY];
    return_data <= decoded_data;
    return_corrected <= sram_read_valid && decoded_corrected;
    return_uncorrectable <= sram_read_valid && decoded_uncorrectable;
    if (rst)
      return_tag.valid <= 1'b0;
  end

  // Scan, one returned beat a cycle
  //
  // A beat 0 counts only at the probe the scan expects next, so reads past
  // the end of a scan and reads of an earlier scan are dropped. The outcome
  // is registered and written to the ring a cycle later, so the scan state
  // of the beat before is taken from that register when it is for the same
  // operation.
  index_t     scan_index;
  slot_tag_t  scan_tag;
  logic       scan_current;
  logic       scan_probe;
  logic       scan_seq;
  logic       scan_mine;
  logic       scan_bypass;
  scan_end_t  scan_state;
  logic [4:0] scan_next_probe;
  logic [4:0] scan_end_probe;
  logic       scan_seq_in;
  scan_end_t  scan_outcome;

  typedef struct packed {
    logic                       probe;
    logic                       seq;
    index_t                     index;
    logic [GENERATION_BITS-1:0] generation;
    scan_end_t                  outcome;
    logic [4:0]                 probe_number;
    logic [SLOT_BITS-1:0]       slot;
    logic                       issued;
    logic                       corrected;
    logic                       uncorrectable;
  } scanned_t;

  scanned_t    scanned;
  logic [63:0] scanned_data;

  assign scan_index = return_tag.index;
  assign scan_tag = return_data;
  assign scan_bypass = (scanned.probe || scanned.seq) && scanned.index == scan_index
                       && scanned.generation == return_tag.generation;
  assign scan_state = (scan_bypass && scanned.probe) ? scanned.outcome : op_scan_end[scan_index];
  assign scan_next_probe = (scan_bypass && scanned.probe) ? scanned.probe_number + 1'b1
                                                          : op_next_probe[scan_index];
  assign scan_end_probe = (scan_bypass && scanned.probe) ? scanned.probe_number : op_end_probe[scan_index];
  assign scan_seq_in = (scan_bypass && scanned.seq) || seq_in[scan_index];
  assign scan_current = return_tag.valid && return_tag.generation == op_generation[scan_index];
  assign scan_probe = scan_current && !return_tag.beat && scan_state == SCAN_RUNNING
                      && return_tag.probe == scan_next_probe;
  assign scan_seq = scan_current && return_tag.beat && scan_state == SCAN_FOUND
                    && return_tag.probe == scan_end_probe && !scan_seq_in;
  assign scan_mine = scan_tag.occupied && scan_tag.quotient == return_tag.quotient
                     && scan_tag.displacement == return_tag.probe;

  always_comb begin
    if (return_tag.expiry || (scan_mine && !return_uncorrectable))
      scan_outcome = SCAN_FOUND;
    else if (!scan_tag.occupied && !return_uncorrectable)
      scan_outcome = SCAN_EMPTY;
    else if (return_tag.probe == LAST_PROBE)
      scan_outcome = SCAN_LIMIT;
    else
      scan_outcome = SCAN_RUNNING;
  end

  // A decision that sends the operation back in this cycle takes effect
  // first, so the beat is dropped
  logic scan_kept;

  assign scan_kept = !(reprobe && decide_index == scan_index);

  always_ff @(posedge clk) begin
    scanned <= '{probe: scan_probe && scan_kept, seq: scan_seq && scan_kept, index: scan_index,
                 generation: return_tag.generation,
                 outcome: scan_outcome, probe_number: return_tag.probe, slot: return_tag.slot,
                 issued: return_tag.issued, corrected: return_corrected,
                 uncorrectable: return_uncorrectable};
    scanned_data <= return_data;
    if (rst) begin
      scanned.probe <= 1'b0;
      scanned.seq <= 1'b0;
    end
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

  logic       head_decided;
  logic       write_done;
  logic       write_completion;
  logic [1:0] write_context;
  logic       head_advance;
  logic [SHARDS-1:0] unwritten_next;
  logic       took_completion;
  logic       turn_completion;
  logic       turn_decision;
  logic [1:0] turn_context;

  assign head_decided = head != decide;
  assign write_done = write_grant && write_state == WRITE_SECOND;
  assign head_advance = head_decided && !write_pending[head_index] && write_state == WRITE_IDLE;

  // Take the turn on the write path a cycle ahead
  //
  // A completion is written once every decision taken before it has
  // written its slot, because one of them can be on the same slot and
  // would otherwise overwrite it. From then on it goes ahead of decisions.
  // The turn is computed for the next cycle's head and unwritten flags and
  // registered, so that the wide loads below are enabled from flip-flops.
  // Both outcomes of the head's advance are picked in parallel and the
  // advance only selects between them, to keep it off the compares. A
  // completion taken in this cycle moves its barrier, so the next cycle
  // takes no turn at all.
  pointer_t          head_after;
  logic [SHARDS-1:0] writable_stay;
  logic [SHARDS-1:0] writable_advance;
  logic [1:0]        pick_stay;
  logic [1:0]        pick_advance;
  logic              decision_stay;
  logic              decision_advance;

  assign head_after = head + 1'b1;

  always_comb begin
    unwritten_next = completion_unwritten;
    if (write_done && write_completion)
      unwritten_next[write_context] = 1'b0;
    for (int c = 0; c < SHARDS; c++) begin
      writable_stay[c] = unwritten_next[c] && (completion_ordered[c] || head == completion_barrier[c]);
      writable_advance[c] = writable_stay[c] || (unwritten_next[c] && head_after == completion_barrier[c]);
    end
    pick_stay = '0;
    pick_advance = '0;
    for (int c = SHARDS - 1; c >= 0; c--) begin
      if (writable_stay[c])
        pick_stay = 2'(c);
      if (writable_advance[c])
        pick_advance = 2'(c);
    end
    decision_stay = head_decided && write_pending[head_index] && !(write_done && !write_completion);
    decision_advance = head_after != decide && write_pending[head_after[INDEX_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    took_completion <= !rst && completion_take;
    if (head_advance) begin
      turn_completion <= !rst && writable_advance != '0;
      turn_decision <= !rst && writable_advance == '0 && decision_advance;
      turn_context <= pick_advance;
    end else begin
      turn_completion <= !rst && writable_stay != '0;
      turn_decision <= !rst && writable_stay == '0 && decision_stay;
      turn_context <= pick_stay;
    end
  end

  // Write completions ahead of decisions, two beats each like a write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
      write_completion <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE:
          if (turn_completion && !took_completion) begin
            write_completion <= 1'b1;
            write_context <= turn_context;
            write_slot <= completion_slot[turn_context];
            encode_tag <= completion_tag[turn_context];
            encode_seq <= completion_seq[turn_context];
            write_state <= WRITE_ENCODE;
          end else if (turn_decision && !took_completion) begin
            write_completion <= 1'b0;
            write_slot <= op_end_slot[head_index];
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
  typedef enum logic [4:0] {
    DECIDE_IDLE,
    DECIDE_MATCH,
    DECIDE_SELECT,
    DECIDE_TABLE,
    DECIDE_TABLE_WAIT,
    DECIDE_CLASSIFY,
    DECIDE_ACT,
    DECIDE_MOVE,
    DECIDE_NOTICE,
    DECIDE_UPDATE,
    DECIDE_INSERT,
    DECIDE_POOL_WAIT,
    DECIDE_TIMER,
    DECIDE_DECLARE,
    DECIDE_RESERVE,
    DECIDE_WALK,
    DECIDE_WAIT,
    DECIDE_FINISH
  } decide_state_t;

  decide_state_t         decide_state;
  logic                  decide_ready;
  logic                  finish_apply;

  logic                  current_expiry;
  record_t               current_record;
  logic [32:0]           current_hash;
  logic [SLOT_BITS-1:0]  current_slot;
  logic [4:0]            current_probe;
  logic [31:0]           current_expiry_tag;
  logic [TIME_BITS-1:0]  current_time;
  logic                  current_follower;
  logic                  current_stale;
  scan_end_t             current_scan_end;
  logic [SLOT_BITS-1:0]  current_end_slot;
  logic [4:0]            current_end_probe;
  logic [63:0]           read_tag_data;
  logic [63:0]           read_seq_data;
  logic                  read_passed_bad;
  logic                  read_end_bad;
  logic                  lost;
  logic                  relocated;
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
  logic                  move_pending;
  logic                  notice_pending;
  logic                  update_pending;
  logic                  walk_pending;
  walk_kind_t            walk_kind;
  logic                  walk_started;
  logic                  timer_reserved;
  logic [TIMER_INDEX_BITS-1:0] timer_index;
  logic [1:0]            front_count;
  logic                  lookup_only;
  logic                  act_finishes;
  logic                  settles;
  logic                  insert_finishes;
  logic                  finishing;
  record_t               notice_record;
  record_t               update_record;

  logic [SHARD_TABLE_BITS-1:0] table_index;
  logic [1:0]                  table_shard;

  // Snapshot state
  logic [1:0]            recovery_enabled;
  logic                  venue_recovery;
  logic [31:0]           snapshot_next;
  logic [31:0]           ahead_length;
  logic                  snapshot_equal;

  always_ff @(posedge clk)
    recovery_enabled <= snapshot_recovery;

  assign decide_index = decide[INDEX_BITS-1:0];

  // A scan that passed an unreadable slot and did not find the key ends on
  // that slot, whose content is unknown
  localparam slot_tag_t EMPTY_TAG = '{list_empty: 1'b1, default: '0};

  assign relocated = read_passed_bad && current_scan_end != SCAN_FOUND;

  // Load the operation after the one being finished, so that the next
  // decision starts while the ring takes the last one. The load pointer is
  // registered from the sequencer's next state.
  pointer_t latch_pointer;
  index_t   latch_index;

  assign latch_index = latch_pointer[INDEX_BITS-1:0];
  // Keep each operation's readiness in a flip-flop. It lags the ring by a
  // cycle, so the cycle after a decision sends its operation back is
  // blocked as well.
  logic [ENTRIES-1:0] op_ready;
  logic               reprobe_applied;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++)
      op_ready[e] <= op_follower[e] || (op_scan_end[e] != SCAN_RUNNING
                                        && (op_scan_end[e] != SCAN_FOUND || seq_in[e]));
    reprobe_applied <= reprobe;
  end

  assign decide_ready = latch_pointer != issue && op_ready[latch_index] && !reprobe && !reprobe_applied;

  // Look up the recent decisions
  logic [HISTORY-1:0]      key_hits;
  logic [HISTORY-1:0]      slot_hits;
  logic [HISTORY-1:0]      key_select;
  logic [HISTORY-1:0]      slot_select;

  // Pick the newest entry that hits. Which entries are newer than another
  // depends on the write pointer alone, so each mask bit is one LUT.
  logic [HISTORY-1:0] newer [HISTORY];

  always_comb begin
    for (int j = 0; j < HISTORY; j++)
      for (int i = 0; i < HISTORY; i++) begin
        logic [HISTORY_BITS-1:0] ahead;
        logic [HISTORY_BITS-1:0] span;
        ahead = HISTORY_BITS'(i - j);
        span = history_next - HISTORY_BITS'(j) - 1'b1;
        newer[j][i] = ahead != '0 && ahead <= span;
      end
  end

  function automatic logic [HISTORY-1:0] newest(input logic [HISTORY-1:0] hits);
    logic [HISTORY-1:0] pick;
    for (int j = 0; j < HISTORY; j++)
      pick[j] = hits[j] && (hits & newer[j]) == '0;
    return pick;
  endfunction

  always_comb begin
    for (int j = 0; j < HISTORY; j++) begin
      key_hits[j] = history_valid[j] && history_visible[j] && history_keyed[j]
                    && history_hash[j] == current_hash;
      slot_hits[j] = history_valid[j] && history_visible[j] && history_slot[j] == current_end_slot;
    end
  end

  // Look up the completions and the open walks beside them. A completion
  // counts only where no recent decision hits, because every decision still
  // visible for its key or slot is newer.
  logic [SHARDS-1:0] completion_key_hits;
  logic [SHARDS-1:0] completion_slot_hits;
  logic [SHARDS-1:0] walk_key_hits;
  logic [SHARDS-1:0] walk_slot_hits;
  logic [SHARDS-1:0] completion_key_select;
  logic [SHARDS-1:0] completion_slot_select;
  logic              key_found;
  logic              slot_found;
  logic              key_recent;
  logic              slot_recent;
  logic              walk_wait;
  logic              walk_taken;
  logic [SHARDS-1:0] walk_waited;

  always_comb begin
    for (int c = 0; c < SHARDS; c++) begin
      completion_key_hits[c] = completion_valid[c] && completion_visible[c]
                               && completion_hash[c] == current_hash;
      completion_slot_hits[c] = completion_valid[c] && completion_visible[c]
                                && completion_slot[c] == current_end_slot;
      walk_key_hits[c] = walk_open[c] && walk_hash[c] == current_hash;
      walk_slot_hits[c] = walk_open[c] && walk_slot[c] == current_end_slot;
    end
  end

  // Select one entry's content from a one-hot pick
  function automatic logic [127:0] history_content(input logic [HISTORY-1:0] pick);
    logic [127:0] content;
    content = '0;
    for (int j = 0; j < HISTORY; j++)
      if (pick[j])
        content = content | {history_tag[j], history_seq[j]};
    return content;
  endfunction

  function automatic logic [127:0] completion_content(input logic [SHARDS-1:0] pick);
    logic [127:0] content;
    content = '0;
    for (int c = 0; c < SHARDS; c++)
      if (pick[c])
        content = content | {completion_tag[c], completion_seq[c]};
    return content;
  endfunction

  logic [127:0] key_content;
  logic [127:0] slot_content;
  slot_tag_t    key_content_tag;

  assign key_content = key_recent ? history_content(key_select) : completion_content(completion_key_select);
  assign slot_content = slot_recent ? history_content(slot_select) : completion_content(completion_slot_select);
  assign key_content_tag = key_content[127:64];

  function automatic logic [SHARD_TABLE_BITS-1:0] owner_index(input logic [HISTORY-1:0] pick,
                                                              input logic [SHARDS-1:0] completion_pick);
    logic [SHARD_TABLE_BITS-1:0] index;
    index = '0;
    for (int j = 0; j < HISTORY; j++)
      if (pick[j])
        index = index | history_hash[j][32 -: SHARD_TABLE_BITS];
    for (int c = 0; c < SHARDS; c++)
      if (completion_pick[c])
        index = index | completion_hash[c][32 -: SHARD_TABLE_BITS];
    return index;
  endfunction

  function automatic logic [SLOT_BITS-1:0] place(input logic [HISTORY-1:0] pick,
                                                 input logic [SHARDS-1:0] completion_pick);
    logic [SLOT_BITS-1:0] found;
    found = '0;
    for (int j = 0; j < HISTORY; j++)
      if (pick[j])
        found = found | history_slot[j];
    for (int c = 0; c < SHARDS; c++)
      if (completion_pick[c])
        found = found | completion_slot[c];
    return found;
  endfunction

  // Index the shard table from the key hash, or for an expiry from the hash
  // of the slot's owner. The index is registered in DECIDE_SELECT from the
  // data that selection chooses between, so the table address comes from a
  // flip-flop.
  logic [SLOT_BITS-1:0] seen_home;
  slot_tag_t            read_tag;
  logic [SLOT_BITS-1:0] read_home;

  assign seen_home = current_slot - SLOT_BITS'(seen_tag.displacement);
  assign read_tag = read_tag_data;
  assign read_home = current_end_slot - SLOT_BITS'(read_tag.displacement);

  always_ff @(posedge clk)
    if (decide_state == DECIDE_SELECT)
      table_index <= !current_expiry ? current_hash[32 -: SHARD_TABLE_BITS]
                   : slot_found ? owner_index(slot_select, slot_recent ? '0 : completion_slot_select)
                   : {read_tag.quotient, read_home[SLOT_BITS-1 -: 2]};

  gmd_shard_table shard_table (
    .clk         (clk),
    .rst         (table_rst),
    .write       (shard_write),
    .write_index (shard_write_index),
    .write_data  (shard_write_data),
    .read_index  (table_index),
    .read_data   (table_shard),
    .sweep_busy  (shard_sweeping)
  );

  // Output queue room, counted against records and reserved blocks still
  // held here
  localparam int HELD_BITS = 10;

  logic [OUTPUT_BITS:0] output_count;
  logic [HELD_BITS-1:0] shard_held [SHARDS];
  logic [8:0]           room_needed;
  logic                 room_ok;
  logic                 output_full;

  // Size the room for the longest list that can be pending. A list grows
  // only under the LIST_CAP of each decision, so it holds fewer records than
  // the largest cap decided with since the reset, even after the cap is
  // lowered.
  logic [8:0] decided_cap;
  logic [8:0] present_cap;
  logic [8:0] room_cap;

  assign present_cap = (list_cap > 32'(QUEUE_RECORDS - 3)) ? 9'(QUEUE_RECORDS - 3) : 9'(list_cap);
  assign room_cap = (present_cap > decided_cap) ? present_cap : decided_cap;

  always_ff @(posedge clk) begin
    if (rst)
      decided_cap <= '0;
    else if (decide_state == DECIDE_TABLE_WAIT && present_cap > decided_cap)
      decided_cap <= present_cap;
    room_needed <= room_cap + 9'd3;
  end

  // Register the room check. It can lag by a cycle, which only moves a stall,
  // because out_ready still holds every record that does not fit. An
  // operation whose instrument has no pending record sends at most a
  // shard-move notice, a notice and one record, so it needs room for 3.
  localparam int SMALL_ROOM = 3;

  logic [SHARDS-1:0] shard_room;
  logic [SHARDS-1:0] shard_room_small;
  logic              small_operation;
  logic              single_word;
  logic              small_now;

  always_ff @(posedge clk)
    for (int k = 0; k < SHARDS; k++) begin
      shard_room[k] <= {2'b0, shard_free[k]} >= 11'(room_needed) + 11'(shard_held[k]);
      shard_room_small[k] <= {2'b0, shard_free[k]} >= 11'(SMALL_ROOM) + 11'(shard_held[k]);
    end

  assign small_now = (decide_state == DECIDE_CLASSIFY) ? seen_tag.list_empty && !current_expiry
                                                       : small_operation;

  always_ff @(posedge clk) begin
    if (decide_state == DECIDE_CLASSIFY)
      small_operation <= seen_tag.list_empty && !current_expiry;
    if (decide_state == DECIDE_CLASSIFY)
      single_word <= !seen_tag.list_empty && seen_tag.list_head == seen_tag.list_tail;
    room_ok <= small_now ? shard_room_small[(decide_state == DECIDE_CLASSIFY) ? table_shard : new_shard]
                         : shard_room[(decide_state == DECIDE_CLASSIFY) ? table_shard : new_shard];
  end

  // Register the full flag with two entries to spare, one for the cycle it
  // lags and one for the record written in that cycle.
  always_ff @(posedge clk)
    output_full <= output_count >= (OUTPUT_BITS + 1)'(OUTPUT_DEPTH - 3);

  // Pool, walker and gap timers
  logic          pool_cmd_valid;
  logic          pool_cmd_ready;
  pool_op_t      pool_cmd_op;
  logic          pool_resp_valid;
  logic          pool_resp_list_empty;
  logic [POOL_INDEX_BITS-1:0] pool_resp_list_head;
  logic [POOL_INDEX_BITS-1:0] pool_resp_list_tail;
  pool_status_t  pool_resp_status;
  logic          pool_ecc_corrected;
  logic          pool_ecc_uncorrectable;
  logic          pool_sent;
  logic          pool_room;

  logic          walk_valid;
  logic          walk_ready;
  walk_request_t walk_request;
  logic [SHARDS-1:0] walk_free;
  logic          done_valid;
  logic          done_ready;
  logic [1:0]    done_shard;
  logic [SLOT_BITS-1:0] done_slot;
  slot_tag_t     done_tag;
  slot_seq_t     done_seq;
  logic          timer_fill_valid;
  logic [TIMER_INDEX_BITS-1:0] timer_fill_index;
  logic          timer_fill_void;
  logic [31:0]   timer_fill_expected;

  always_ff @(posedge clk)
    pool_room <= pool_in_use != 12'(POOL_DEPTH);

  // Sweep the former list of a slot recovered past an unreadable beat 0
  logic          sweep_request;

  assign sweep_request = decide_state == DECIDE_ACT && action == ACT_RECOVER && room_ok && relocated;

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
    .cmd_drop               (1'b0),
    .cmd_record             (update_record),
    .cmd_slot               (current_slot),
    .resp_valid             (pool_resp_valid),
    .resp_list_empty        (pool_resp_list_empty),
    .resp_list_head         (pool_resp_list_head),
    .resp_list_tail         (pool_resp_list_tail),
    .resp_expected          (),
    .resp_status            (pool_resp_status),
    .resp_first_record      (),
    .rel_valid              (),
    .rel_ready              (1'b0),
    .rel_record             (),
    .sweep_request          (sweep_request),
    .sweep_slot             (current_slot),
    .sweeping               (),
    .count_swept            (count_swept_discard),
    .walk_valid             (walk_valid),
    .walk_ready             (walk_ready),
    .walk_request           (walk_request),
    .walk_free              (walk_free),
    .done_valid             (done_valid),
    .done_ready             (done_ready),
    .done_shard             (done_shard),
    .done_slot              (done_slot),
    .done_tag               (done_tag),
    .done_seq               (done_seq),
    .timer_fill_valid       (timer_fill_valid),
    .timer_fill_index       (timer_fill_index),
    .timer_fill_void        (timer_fill_void),
    .timer_fill_expected    (timer_fill_expected),
    .fill_valid             (fill_valid),
    .fill_ready             (fill_ready),
    .fill_shard             (fill_shard),
    .fill_record            (fill_record),
    .fill_close             (fill_close),
    .block_open             (block_open),
    .in_use                 (pool_in_use),
    .count_out              (count_walk_out),
    .count_discard          (count_walk_discard),
    .count_timer_full       (),
    .count_ecc_corrected    (pool_ecc_corrected),
    .count_ecc_uncorrectable(pool_ecc_uncorrectable)
  );

  logic                        push_valid;
  logic                        push_ready;
  logic                        push_room;
  logic                        reserve_valid;
  logic                        reserve_ready;
  logic [TIMER_INDEX_BITS-1:0] reserve_index;
  logic                        timer_undecided;
  logic                        timer_wait;

  // Register the queue's ready. Only this engine takes entries, so a
  // registered ready that is high is still true, and one that is low can
  // only miss a pop in the last cycle, which declares the gap as with a
  // full queue.
  always_ff @(posedge clk)
    push_room <= push_ready && !(push_valid && push_ready) && !(reserve_valid && reserve_ready);

  // Register the wait for an open reservation the same way. A take in the
  // cycle makes the next cycle wait, so the decision after it sees the new
  // counts.
  always_ff @(posedge clk)
    timer_wait <= timer_undecided || (push_valid && push_ready) || (reserve_valid && reserve_ready);

  gmd_gap_timer gap_timer (
    .clk           (clk),
    .rst           (rst),
    .us_count      (us_count),
    .gap_timeout_us(gap_timeout_us),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_slot     (current_slot),
    .push_tag      (work_seq.expected),
    .reserve_valid (reserve_valid),
    .reserve_ready (reserve_ready),
    .reserve_slot  (current_slot),
    .reserve_index (reserve_index),
    .undecided     (timer_undecided),
    .fill_valid    (timer_fill_valid),
    .fill_index    (timer_fill_index),
    .fill_void     (timer_fill_void),
    .fill_expected (timer_fill_expected),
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
      pool_cmd_valid <= !pool_sent && !(pool_cmd_valid && pool_cmd_ready) && decide_state == DECIDE_INSERT;
  end

  assign pool_cmd_op = lookup_only ? POOL_LOOKUP : POOL_INSERT;
  assign push_valid = decide_state == DECIDE_TIMER && push_room;
  assign reserve_valid = decide_state == DECIDE_RESERVE;

  // Walk request. The walker writes the shard-move notice of an expiry,
  // because its cause is the head record, and is told so by a notice
  // template of the gap kind.
  logic walk_move;

  assign walk_valid = decide_state == DECIDE_WALK && !output_full && walk_free[new_shard];

  always_comb begin
    walk_request = '0;
    walk_request.kind = walk_kind;
    walk_request.shard = new_shard;
    walk_request.slot = current_slot;
    walk_request.head = work_tag.list_head;
    walk_request.tail = work_tag.list_tail;
    walk_request.expected = work_seq.expected;
    walk_request.flush_last = current_record.seq;
    if (!current_expiry)
      walk_request.notice_record = gap_notice(current_record, '0, '0, '0);
    else if (walk_move)
      walk_request.notice_record.kind = KIND_GAP;
    walk_request.timer_reserved = timer_reserved;
    walk_request.timer_index = timer_index;
    walk_request.recovery = recovery_enabled;
    walk_request.tag = work_tag;
    walk_request.seq = work_seq;
  end

  // Records leaving the sequencer
  logic      emit_valid;
  logic      emit_timed;
  logic      emit_block;
  record_t   emit_record;
  logic      sequencer_emit;
  logic [8:0] block_size;

  // Reserve what the operation may still send of the room it was given.
  // A walk of a one-word list sends at most the word and a notice ahead of
  // it, and an expiry's shard-move notice too, so it reserves no more. A
  // block of the whole room would keep the shard's queue too full for the
  // next walk on the shard until the MAC had sent past its void places.
  localparam int SINGLE_BLOCK = 2;

  always_comb
    if (small_operation)
      block_size = 9'(SMALL_ROOM) - 9'(front_count);
    else if (single_word && walk_kind != WALK_CAP)
      block_size = 9'(SINGLE_BLOCK) + 9'(walk_kind == WALK_EXPIRE);
    else
      block_size = room_needed - 9'(front_count);

  always_comb begin
    emit_valid = 1'b0;
    emit_timed = 1'b0;
    emit_block = 1'b0;
    emit_record = notice_record;
    sequencer_emit = 1'b0;
    if (!output_full) begin
      case (decide_state)
        DECIDE_MOVE: begin
          emit_valid = 1'b1;
          sequencer_emit = 1'b1;
          emit_record = gap_notice(current_record, seen_seq.expected, 32'd0, GAP_SHARD_MOVE);
        end
        DECIDE_NOTICE: begin
          emit_valid = 1'b1;
          sequencer_emit = 1'b1;
        end
        DECIDE_UPDATE: begin
          emit_valid = 1'b1;
          emit_timed = 1'b1;
          sequencer_emit = 1'b1;
          emit_record = update_record;
        end
        DECIDE_WALK: begin
          emit_valid = walk_valid && walk_ready;
          emit_timed = 1'b1;
          emit_block = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Next step after the notices and the update
  function automatic decide_state_t after_outputs(input logic move, input logic notice,
                                                  input logic update, input logic walk);
    if (move)
      return DECIDE_MOVE;
    if (notice)
      return DECIDE_NOTICE;
    if (update)
      return DECIDE_UPDATE;
    if (walk)
      return DECIDE_WALK;
    return DECIDE_FINISH;
  endfunction

  logic       finish_write;
  logic [4:0] reprobe_probe;
  logic       restart;

  // The slot content that a walk-open slot shows to a scan that ended on it
  slot_tag_t  taken_tag;

  always_comb begin
    taken_tag = EMPTY_TAG;
    taken_tag.occupied = 1'b1;
    taken_tag.quotient = ~current_hash[32:19];
  end

  // Tell the load pointer that the sequencer goes to DECIDE_FINISH next.
  // The test is written out per state from registered flags, because the
  // same test taken from the next state was the worst path of the engine.
  always_comb begin
    case (decide_state)
      DECIDE_ACT:    finishing = act_finishes;
      DECIDE_MOVE:   finishing = !output_full && !notice_pending && !update_pending && !walk_pending;
      DECIDE_NOTICE: finishing = !output_full && !update_pending && !walk_pending;
      DECIDE_UPDATE: finishing = !output_full && !walk_pending;
      DECIDE_INSERT: finishing = pool_resp_valid && (pool_resp_status == POOL_DUPLICATE
                                                     || (pool_resp_status == POOL_FULL && walk_open == '0)
                                                     || (pool_resp_status == POOL_OK && insert_finishes));
      DECIDE_TIMER:  finishing = push_room;
      DECIDE_WALK:   finishing = walk_valid && walk_ready;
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
    count_state_loss <= 1'b0;
    count_snapshot_discard <= '0;
    count_recovery <= 1'b0;
    count_walk_full <= 1'b0;
    count_room_wait <= 1'b0;
    count_same_key_wait <= 1'b0;
    count_pool_wait <= 1'b0;
    reprobe <= 1'b0;

    // Count released records
    if (emit_valid && decide_state == DECIDE_UPDATE)
      count_out[emit_record.line[1:0]] <= 1'b1;
    if (emit_valid && decide_state == DECIDE_UPDATE && facts.snapshot)
      count_recovery <= 1'b1;
    if (sequencer_emit)
      front_count <= front_count + 1'b1;

    case (decide_state)
      // Load the oldest undecided operation every cycle, and start once its
      // data are in
      DECIDE_IDLE, DECIDE_FINISH: begin
        current_expiry <= op_expiry[latch_index];
        current_record <= ring_record[latch_index];
        current_hash <= op_hash[latch_index];
        current_follower <= op_follower[latch_index];
        current_stale <= stale[latch_index];
        current_scan_end <= op_scan_end[latch_index];
        current_end_slot <= op_end_slot[latch_index];
        current_end_probe <= op_end_probe[latch_index];
        current_expiry_tag <= op_timer_tag[latch_index];
        current_time <= op_time[latch_index];
        read_tag_data <= op_tag_data[latch_index];
        read_seq_data <= op_seq_data[latch_index];
        read_passed_bad <= passed_bad[latch_index];
        read_end_bad <= end_bad[latch_index];
        next_state = decide_ready ? DECIDE_MATCH : DECIDE_IDLE;
      end

      // Look up the recent decisions and the completions by key, or by slot
      // for an expiry and for a scan that ended on an empty slot, and the
      // open walks. A hit among the recent decisions is registered beside
      // the completion picks and chooses between them in DECIDE_SELECT, so
      // that it clears no register here.
      DECIDE_MATCH: begin
        key_select <= newest(key_hits);
        slot_select <= newest(slot_hits);
        completion_key_select <= completion_key_hits;
        completion_slot_select <= completion_slot_hits;
        key_recent <= key_hits != '0;
        slot_recent <= slot_hits != '0;
        key_found <= !current_expiry && (key_hits != '0 || completion_key_hits != '0);
        slot_found <= slot_hits != '0 || completion_slot_hits != '0;
        walk_waited <= current_expiry ? walk_slot_hits : walk_key_hits;
        walk_wait <= current_expiry ? walk_slot_hits != '0 : walk_key_hits != '0;
        walk_taken <= walk_slot_hits != '0;
        next_state = DECIDE_SELECT;
      end

      // Take the newest content of the slot the operation settles on. An
      // operation whose key, or an expiry whose slot, has an open walk
      // waits for its completion, and a scan that ended on a walk-open slot
      // finds it taken. An operation whose reads may be older than a
      // completion that left its entry early reads its slot again, and so
      // does one whose own slot the table shows under another key, because
      // an older operation was recovered into it after the read.
      DECIDE_SELECT: begin
        restart <= 1'b0;
        lost <= 1'b0;
        if (walk_wait) begin
          next_state = DECIDE_WAIT;
        end else begin
          if (key_found) begin
            {seen_tag, seen_seq} <= key_content;
            current_slot <= place(key_select, key_recent ? '0 : completion_key_select);
            current_probe <= key_content_tag.displacement;
          end else if (current_expiry
                       || ((current_scan_end == SCAN_EMPTY || relocated) && (slot_found || walk_taken))) begin
            {seen_tag, seen_seq} <= slot_found ? slot_content
                                  : walk_taken ? {taken_tag, 64'd0}
                                  : {read_tag_data, read_seq_data};
            current_slot <= current_end_slot;
            current_probe <= current_end_probe;
            restart <= current_expiry && !slot_found && current_stale;
            lost <= current_expiry && !slot_found && read_end_bad;
          end else begin
            seen_tag <= relocated ? EMPTY_TAG : read_tag_data;
            seen_seq <= read_seq_data;
            current_slot <= current_end_slot;
            current_probe <= current_end_probe;
            restart <= current_follower || current_stale
                       || (current_scan_end == SCAN_FOUND && (slot_found || walk_taken));
            lost <= !current_follower && (read_end_bad || relocated);
          end
          next_state = DECIDE_TABLE;
        end
      end

      // Hold the sequencer until the walk's completion is taken, then look
      // up again
      DECIDE_WAIT: begin
        count_same_key_wait <= 1'b1;
        if ((walk_waited & walk_open) == '0)
          next_state = DECIDE_MATCH;
      end

      // Compare while the shard table is read
      DECIDE_TABLE: begin
        difference <= current_record.seq - seen_seq.expected;
        gap_offset <= current_record.seq - seen_seq.gap_first;
        quotient_match <= seen_tag.quotient == current_hash[32:19];
        displacement_match <= seen_tag.displacement == current_probe;
        tag_match <= seen_seq.expected == current_expiry_tag;
        snapshot_next <= current_record.seq + 1'b1;
        next_state = DECIDE_TABLE_WAIT;
      end

      DECIDE_TABLE_WAIT: begin
        facts <= '{expiry: current_expiry,
                   lost: lost,
                   restart: restart,
                   late: current_record.flags[FLAG_LATE],
                   occupied: seen_tag.occupied,
                   mine: seen_tag.occupied && quotient_match && displacement_match,
                   last_probe: current_probe == 5'(PROBE_LIMIT - 1),
                   behind: difference[31],
                   equal: difference == '0,
                   in_gap: gap_offset < {16'd0, seen_tag.gap_length},
                   pending: !seen_tag.list_empty,
                   live: seen_tag.occupied && !seen_tag.list_empty && tag_match,
                   snapshot: !current_expiry && current_record.kind == KIND_SNAPSHOT,
                   taken: !current_record.flags[FLAG_LATE] && recovery_enabled[current_record.line[1]]
                          && seen_tag.recovering && (!difference[31] || &difference)};
        over_cap <= difference >= list_cap;
        venue_recovery <= recovery_enabled[current_record.line[1]];
        ahead_length <= difference + 1'b1;
        snapshot_equal <= &difference;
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
        move_pending <= 1'b0;
        notice_pending <= 1'b0;
        update_pending <= 1'b0;
        walk_pending <= 1'b0;
        walk_move <= 1'b0;
        walk_started <= 1'b0;
        timer_reserved <= 1'b0;
        front_count <= '0;
        pool_sent <= 1'b0;
        lookup_only <= 1'b0;
        act_finishes <= decide_action(facts) inside {ACT_REFUSE, ACT_DUPLICATE, ACT_GAP_DISCARD, ACT_STALE,
                                                     ACT_LOST, ACT_SNAPSHOT_DISCARD};
        insert_finishes <= decide_action(facts) == ACT_LATE_AHEAD || (!over_cap && !seen_tag.list_empty);
        settles <= !(decide_action(facts) inside {ACT_REFUSE, ACT_LOST})
                   && !(decide_action(facts) == ACT_SNAPSHOT_DISCARD
                        && !(facts.occupied && facts.mine && !facts.lost));
        finish_write <= 1'b0;
        next_state = DECIDE_ACT;
      end

      DECIDE_ACT: begin
        case (action)
          ACT_REPROBE: begin
            reprobe <= 1'b1;
            reprobe_probe <= facts.restart ? 5'd0 : current_probe + 1'b1;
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

          // A slot that cannot be read is never written. An update that
          // passed one on its way to an empty slot is refused, because its
          // own slot may be the one lost.
          ACT_LOST: begin
            if (current_expiry)
              ;
            else if (current_scan_end == SCAN_FOUND)
              count_discard[current_record.line[1:0]] <= 1'b1;
            else
              count_refusal[current_record.line[1:0]] <= 1'b1;
            next_state = DECIDE_FINISH;
          end

          // Restart the instrument from this update. A pending list that
          // can still be found is dropped by the walker after the update.
          ACT_RECOVER: begin
            if (!room_ok) begin
              count_room_wait <= 1'b1;
            end else begin
              work_tag.occupied <= 1'b1;
              work_tag.quotient <= current_hash[32:19];
              work_tag.displacement <= current_probe;
              work_tag.shard <= new_shard;
              work_tag.gap_length <= '0;
              work_tag.recovering <= venue_recovery;
              work_seq <= '{expected: current_record.seq + 1'b1, gap_first: current_record.seq};
              seen_seq.expected <= current_record.seq;
              notice_record <= gap_notice(current_record, current_record.seq, 32'd0, GAP_STATE_LOST);
              move_pending <= shard_moved;
              notice_pending <= 1'b1;
              update_record.flags[FLAG_FIRST] <= 1'b1;
              update_pending <= 1'b1;
              walk_pending <= !seen_tag.list_empty;
              walk_kind <= WALK_DROP;
              count_shard_move <= shard_moved;
              count_state_loss <= 1'b1;
              next_state = after_outputs(shard_moved, 1'b1, 1'b1, !seen_tag.list_empty);
              finish_write <= seen_tag.list_empty;
            end
          end

          ACT_NEW, ACT_NEW_LATE: begin
            if (!room_ok) begin
              count_room_wait <= 1'b1;
            end else begin
              work_tag <= '{occupied: 1'b1, quotient: current_hash[32:19], displacement: current_probe,
                            shard: new_shard, list_empty: 1'b1, default: '0};
              work_seq <= '{expected: current_record.seq + 1'b1, gap_first: current_record.seq};
              if (action == ACT_NEW_LATE) begin
                work_tag.gap_length <= 16'd1;
                work_tag.recovering <= venue_recovery;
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

          // Release, then hand the pending run to the walker with a timer
          // entry reserved for what it leaves
          ACT_LATE_EQUAL, ACT_RELEASE: begin
            if (!room_ok) begin
              count_room_wait <= 1'b1;
            end else begin
              work_tag.shard <= new_shard;
              work_seq.expected <= current_record.seq + 1'b1;
              if (action == ACT_LATE_EQUAL) begin
                count_discard[current_record.line[1:0]] <= 1'b1;
                notice_record <= gap_notice(current_record, seen_seq.expected, 32'd1, GAP_LATE);
                notice_pending <= 1'b1;
                work_tag.gap_length <= 16'd1;
                work_seq.gap_first <= seen_seq.expected;
                if (venue_recovery)
                  work_tag.recovering <= 1'b1;
              end else begin
                update_pending <= 1'b1;
              end
              count_shard_move <= shard_moved;
              move_pending <= shard_moved;
              walk_pending <= !seen_tag.list_empty;
              walk_kind <= WALK_RUN;
              next_state = seen_tag.list_empty
                           ? after_outputs(shard_moved, action == ACT_LATE_EQUAL, action == ACT_RELEASE, 1'b0)
                           : DECIDE_RESERVE;
              finish_write <= seen_tag.list_empty;
            end
          end

          ACT_AHEAD: begin
            if (room_ok)
              next_state = DECIDE_INSERT;
            else
              count_room_wait <= 1'b1;
          end

          ACT_LATE_AHEAD: begin
            lookup_only <= 1'b1;
            next_state = DECIDE_INSERT;
          end

          // The walker reads the head, declares the gap up to it and
          // releases the run
          ACT_EXPIRE: begin
            if (!room_ok) begin
              count_room_wait <= 1'b1;
            end else begin
              work_tag.shard <= new_shard;
              count_timer_expiry <= 1'b1;
              count_shard_move <= shard_moved;
              walk_move <= shard_moved;
              walk_pending <= 1'b1;
              walk_kind <= WALK_EXPIRE;
              next_state = DECIDE_RESERVE;
            end
          end

          ACT_SNAPSHOT_DISCARD: begin
            count_discard[current_record.line[1:0]] <= 1'b1;
            count_snapshot_discard[current_record.line[1:0]] <= 1'b1;
            next_state = DECIDE_FINISH;
          end

          // Send the snapshot. One ahead of E also declares the gap up to it,
          // and the walker frees the pending records that it covers.
          ACT_SNAPSHOT: begin
            if (!room_ok) begin
              count_room_wait <= 1'b1;
            end else begin
              work_tag.shard <= new_shard;
              work_tag.recovering <= 1'b0;
              update_pending <= 1'b1;
              count_shard_move <= shard_moved;
              move_pending <= shard_moved;
              if (!snapshot_equal) begin
                notice_record <= gap_notice(current_record, seen_seq.expected, ahead_length, GAP_SNAPSHOT);
                notice_pending <= 1'b1;
                work_tag.gap_length <= (|ahead_length[31:16]) ? 16'hFFFF : ahead_length[15:0];
                work_seq <= '{expected: snapshot_next, gap_first: seen_seq.expected};
                walk_pending <= !seen_tag.list_empty;
                walk_kind <= WALK_FLUSH;
              end
              next_state = (!snapshot_equal && !seen_tag.list_empty)
                           ? DECIDE_RESERVE : after_outputs(shard_moved, !snapshot_equal, 1'b1, 1'b0);
              finish_write <= snapshot_equal || seen_tag.list_empty;
            end
          end

          default: begin
            next_state = DECIDE_FINISH;
          end
        endcase
      end

      // Reserve the gap-timer entry for what the walk leaves pending, or
      // find the queue full, in decision order
      DECIDE_RESERVE: begin
        timer_reserved <= reserve_ready;
        timer_index <= reserve_index;
        if (!reserve_ready && timer_undecided)
          count_walk_full <= 1'b1;
        else
          next_state = after_outputs(move_pending, notice_pending, update_pending, walk_pending);
      end

      DECIDE_MOVE: begin
        if (sequencer_emit)
          next_state = after_outputs(1'b0, notice_pending, update_pending, walk_pending);
      end

      DECIDE_NOTICE: begin
        if (sequencer_emit) begin
          notice_pending <= 1'b0;
          next_state = after_outputs(1'b0, 1'b0, update_pending, walk_pending);
        end
      end

      DECIDE_UPDATE: begin
        if (sequencer_emit) begin
          update_pending <= 1'b0;
          next_state = after_outputs(1'b0, 1'b0, 1'b0, walk_pending);
        end
      end

      // Insert, or look up a late update. A full pool waits for the frees of
      // any open walk before it discards.
      DECIDE_INSERT: begin
        if (pool_cmd_valid && pool_cmd_ready)
          pool_sent <= 1'b1;
        if (pool_resp_valid) begin
          pool_sent <= 1'b0;
          case (pool_resp_status)
            POOL_DUPLICATE: begin
              count_dup[current_record.line[1:0]] <= 1'b1;
              next_state = DECIDE_FINISH;
            end
            POOL_FULL: begin
              if (walk_open != '0) begin
                next_state = DECIDE_POOL_WAIT;
              end else begin
                count_discard[current_record.line[1:0]] <= 1'b1;
                count_pool_full <= 1'b1;
                next_state = DECIDE_FINISH;
              end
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
                // The walker declares the gap up to the head and runs
                count_list_cap <= 1'b1;
                work_tag.shard <= new_shard;
                count_shard_move <= shard_moved;
                move_pending <= shard_moved;
                walk_pending <= 1'b1;
                walk_kind <= WALK_CAP;
                finish_write <= 1'b0;
                next_state = DECIDE_RESERVE;
              end else if (work_tag.list_empty) begin
                next_state = DECIDE_TIMER;
              end else begin
                next_state = DECIDE_FINISH;
              end
            end
          endcase
        end
      end

      DECIDE_POOL_WAIT: begin
        count_pool_wait <= 1'b1;
        if (pool_room || walk_open == '0)
          next_state = DECIDE_INSERT;
      end

      // Push the timer of a list just started. With the queue full the
      // walker declares the gap up to the record at once with reason 5 and
      // releases it.
      DECIDE_TIMER: begin
        if (push_room) begin
          next_state = DECIDE_FINISH;
        end else if (timer_wait) begin
          count_walk_full <= 1'b1;
        end else begin
          work_tag.shard <= new_shard;
          count_shard_move <= shard_moved;
          move_pending <= shard_moved;
          walk_pending <= 1'b1;
          walk_kind <= WALK_RUN;
          finish_write <= 1'b0;
          next_state = after_outputs(shard_moved, 1'b0, 1'b0, 1'b1);
        end
      end

      // Reserve the shard's block behind the records written so far, and
      // hand the list to the walker
      DECIDE_WALK: begin
        if (!output_full && !walk_free[new_shard])
          count_walk_full <= 1'b1;
        if (walk_valid && walk_ready) begin
          walk_started <= 1'b1;
          next_state = DECIDE_FINISH;
        end
      end

      default: next_state = DECIDE_IDLE;
    endcase

    // Point the load at the operation after one being finished
    decide_state <= next_state;
    evict_window <= next_state inside {DECIDE_WAIT, DECIDE_POOL_WAIT}
                    || (next_state == decide_state && decide_state inside {DECIDE_TIMER, DECIDE_RESERVE})
                    || (next_state == DECIDE_WALK && decide_state == DECIDE_WALK);
    latch_pointer <= decide + pointer_t'(finish_apply || decide_state == DECIDE_FINISH || finishing);

    if (rst) begin
      decide_state <= DECIDE_IDLE;
      evict_window <= 1'b0;
      latch_pointer <= '0;
      reprobe <= 1'b0;
      pool_sent <= 1'b0;
      count_out <= '0;
      count_dup <= '0;
      count_refusal <= '0;
      count_discard <= '0;
      count_timer_expiry <= 1'b0;
      count_list_cap <= 1'b0;
      count_pool_full <= 1'b0;
      count_shard_move <= 1'b0;
      count_state_loss <= 1'b0;
      count_snapshot_discard <= '0;
      count_recovery <= 1'b0;
      count_walk_full <= 1'b0;
      count_room_wait <= 1'b0;
      count_same_key_wait <= 1'b0;
      count_pool_wait <= 1'b0;
    end
  end

  // Keep each decision that settles a slot, into the entry that a one-hot
  // register selects, to keep the enables short
  logic [HISTORY-1:0] history_select;
  logic               history_write;
  logic [HISTORY-1:0] history_hidden;
  logic               settled_work;

  assign history_write = decide_state == DECIDE_FINISH && settles;
  assign settled_work = finish_write || walk_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
      history_next <= '0;
      history_select <= HISTORY'(1);
    end else if (history_write) begin
      history_next <= history_next + 1'b1;
      history_select <= {history_select[HISTORY-2:0], history_select[HISTORY-1]};
    end
    for (int j = 0; j < HISTORY; j++)
      if (!rst && history_write && history_select[j]) begin
        history_valid[j] <= 1'b1;
        history_visible[j] <= 1'b1;
        history_keyed[j] <= !current_expiry || seen_tag.occupied;
        history_hash[j] <= current_expiry ? {seen_tag.quotient, seen_home} : current_hash;
        history_slot[j] <= current_slot;
        history_tag[j] <= settled_work ? work_tag : seen_tag;
        history_seq[j] <= settled_work ? work_seq : seen_seq;
      end else if (history_hidden[j]) begin
        history_visible[j] <= 1'b0;
      end
  end

  // Completions
  //
  // A completion is taken into its context's entry once the decision that
  // opened the walk has written its own entry. For one cycle the entry is
  // not looked up and the walk stays open, while every recent decision and
  // older completion of its key or slot is hidden behind it.

  assign completion_take = done_valid && done_ready;
  assign evicting = completion_take && completion_valid[done_shard];
  assign ring_settled = decide == tail;

  // A held entry makes its context wait. While the sequencer itself waits
  // for the walker, a held entry whose write is done is replaced instead,
  // and the undecided operations behind the current one read their slots
  // again, because only decisions would release it.
  assign done_ready = !rst && !(opening && opening_context == done_shard)
                      && (!completion_valid[done_shard]
                          || (evict_window && !completion_unwritten[done_shard]));

  always_comb
    for (int j = 0; j < HISTORY; j++)
      history_hidden[j] = hide_valid && history_valid[j]
                          && ((history_keyed[j] && history_hash[j] == hide_hash) || history_slot[j] == hide_slot);

  always_ff @(posedge clk) begin
    // Open a walk, and close it when its completion is visible
    if (walk_valid && walk_ready) begin
      opening <= 1'b1;
      opening_context <= new_shard;
    end else if (decide_state == DECIDE_FINISH) begin
      opening <= 1'b0;
    end
    if (hide_valid)
      walk_open[hide_context] <= 1'b0;
    if (walk_valid && walk_ready) begin
      walk_open[new_shard] <= 1'b1;
      walk_hash[new_shard] <= current_expiry ? {seen_tag.quotient, seen_home} : current_hash;
      walk_slot[new_shard] <= current_slot;
    end

    // Release an entry 8 decisions after its write, or once no operation
    // that read before the write is left to decide
    for (int c = 0; c < SHARDS; c++)
      if (completion_valid[c] && !completion_unwritten[c]) begin
        if (finish_apply && completion_age[c] != 4'd8)
          completion_age[c] <= completion_age[c] + 1'b1;
        if (completion_age[c] == 4'd8 || ring_settled)
          completion_valid[c] <= 1'b0;
      end
    if (write_done && write_completion)
      completion_unwritten[write_context] <= 1'b0;

    // Take a completion. Its key and slot are kept for the hide, so that
    // the hide compares start from flip-flops, not from a pick among the
    // contexts.
    hide_valid <= completion_take;
    hide_context <= done_shard;
    hide_hash <= {done_tag.quotient, done_slot - SLOT_BITS'(done_tag.displacement)};
    hide_slot <= done_slot;
    for (int c = 0; c < SHARDS; c++)
      if (head == completion_barrier[c])
        completion_ordered[c] <= 1'b1;
    if (completion_take) begin
      completion_valid[done_shard] <= 1'b1;
      completion_visible[done_shard] <= 1'b0;
      completion_unwritten[done_shard] <= 1'b1;
      completion_ordered[done_shard] <= 1'b0;
      completion_barrier[done_shard] <= decide;
      completion_age[done_shard] <= '0;
      completion_hash[done_shard] <= {done_tag.quotient, done_slot - SLOT_BITS'(done_tag.displacement)};
      completion_slot[done_shard] <= done_slot;
      completion_tag[done_shard] <= done_tag;
      completion_seq[done_shard] <= done_seq;
    end

    // Hide what the new entry supersedes
    if (hide_valid) begin
      completion_visible[hide_context] <= 1'b1;
      for (int c = 0; c < SHARDS; c++)
        if (2'(c) != hide_context && completion_valid[c]
            && (completion_hash[c] == hide_hash || completion_slot[c] == hide_slot))
          completion_visible[c] <= 1'b0;
    end

    if (rst) begin
      opening <= 1'b0;
      walk_open <= '0;
      hide_valid <= 1'b0;
      completion_valid <= '0;
      completion_visible <= '0;
      completion_unwritten <= '0;
      completion_ordered <= '0;
    end
  end

  // Ring state updates
  //
  // A decision is written into the ring the cycle after DECIDE_FINISH, from
  // a registered strobe, to keep the enables of the entry data off the
  // sequencer decode.
  logic decision_done;

  always_ff @(posedge clk) begin
    if (rst)
      finish_apply <= 1'b0;
    else
      finish_apply <= decide_state == DECIDE_FINISH;
  end

  assign decision_done = finish_apply;

  // Register which entries are undecided behind the current one. A held
  // completion is replaced only after the sequencer has waited for a cycle
  // or more, so decide has not moved since, and an entry allocated in the
  // last cycle issues its reads after the replaced completion's write.
  logic [ENTRIES-1:0] behind_current;

  always_ff @(posedge clk)
    for (int k = 0; k < ENTRIES; k++)
      behind_current[decide_index + index_t'(k)] <= k != 0 && pointer_t'(k) < pointer_t'(tail - decide);

  always_ff @(posedge clk) begin
    // Allocate at the tail
    if (allocate) begin
      op_follower[tail_index] <= follows;
      op_generation[tail_index] <= op_generation[tail_index] + 1'b1;
      op_scan_end[tail_index] <= SCAN_RUNNING;
      op_next_probe[tail_index] <= '0;
      seq_in[tail_index] <= 1'b0;
      passed_bad[tail_index] <= 1'b0;
      end_bad[tail_index] <= 1'b0;
      stream_wanted[tail_index] <= 1'b0;
      seq_wanted[tail_index] <= 1'b0;
      write_pending[tail_index] <= 1'b0;
      stale[tail_index] <= 1'b0;
    end

    // Mark the undecided operations behind the current one when a held
    // completion is replaced
    if (evicting)
      for (int e = 0; e < ENTRIES; e++)
        if (behind_current[e])
          stale[e] <= 1'b1;

    // Write a scanned beat. Once a scan has passed an unreadable slot, only
    // the key's own slot moves its end, because a key whose own slot is not
    // found is placed in the first unreadable slot.
    if (scanned.probe) begin
      op_tag_data[scanned.index] <= scanned_data;
      if (scanned.outcome == SCAN_FOUND || !passed_bad[scanned.index]) begin
        op_end_slot[scanned.index] <= scanned.slot;
        op_end_probe[scanned.index] <= scanned.probe_number;
      end
      op_scan_end[scanned.index] <= scanned.outcome;
      case (scanned.outcome)
        SCAN_FOUND: begin
          seq_wanted[scanned.index] <= !scanned.issued;
          end_bad[scanned.index] <= scanned.uncorrectable;
        end
        SCAN_LIMIT:
          passed_bad[scanned.index] <= passed_bad[scanned.index] || scanned.uncorrectable;
        SCAN_RUNNING: begin
          passed_bad[scanned.index] <= passed_bad[scanned.index] || scanned.uncorrectable;
          op_next_probe[scanned.index] <= scanned.probe_number + 1'b1;
          if (scanned.issued && scanned.probe_number == 5'd1)
            stream_wanted[scanned.index] <= 1'b1;
        end
        default: ;
      endcase
    end
    if (scanned.seq) begin
      op_seq_data[scanned.index] <= scanned_data;
      seq_in[scanned.index] <= 1'b1;
      end_bad[scanned.index] <= end_bad[scanned.index] || scanned.uncorrectable;
    end

    // Hand an operation to the stream, and its beat 1 read
    if (stream_start)
      stream_wanted[stream_pick] <= 1'b0;
    if (stream_grant && stream_seq)
      seq_wanted[stream_owner] <= 1'b0;

    // Send the deciding operation back to the stream
    if (reprobe) begin
      op_follower[decide_index] <= 1'b0;
      op_generation[decide_index] <= op_generation[decide_index] + 1'b1;
      op_scan_end[decide_index] <= SCAN_RUNNING;
      op_next_probe[decide_index] <= reprobe_probe;
      seq_in[decide_index] <= 1'b0;
      passed_bad[decide_index] <= 1'b0;
      end_bad[decide_index] <= 1'b0;
      seq_wanted[decide_index] <= 1'b0;
      stream_wanted[decide_index] <= 1'b1;
      stale[decide_index] <= 1'b0;
    end

    // Record the decision
    if (finish_apply) begin
      if (finish_write) begin
        op_end_slot[decide_index] <= current_slot;
        op_tag_data[decide_index] <= work_tag;
        op_seq_data[decide_index] <= work_seq;
        write_pending[decide_index] <= 1'b1;
      end
    end

    // Leave the ring once the write is issued
    if (write_done && !write_completion)
      write_pending[head_index] <= 1'b0;

    if (rst) begin
      write_pending <= '0;
      stale <= '0;
      stream_wanted <= '0;
      seq_wanted <= '0;
      seq_in <= '0;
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
      if (allocate)
        tail <= tail + 1'b1;
      if ((issue_grant && issue_last) || issue_skip)
        issue <= issue + 1'b1;
      if (finish_apply)
        decide <= decide + 1'b1;
      if (head_decided && !write_pending[head_index] && write_state == WRITE_IDLE)
        head <= head + 1'b1;
    end
  end

  // Entries between head and tail, kept as flags for the follower compare
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ring <= '0;
    end else begin
      if (head_decided && !write_pending[head_index] && write_state == WRITE_IDLE)
        in_ring[head_index] <= 1'b0;
      if (allocate)
        in_ring[tail_index] <= 1'b1;
    end
  end

  // Output queue with the fixed release delay
  //
  // An update, whether released on arrival or from the pending list, waits
  // until RELEASE_DELAY cycles after the acceptance of the operation that
  // releases it. Anything ready later leaves at once, and notices leave in
  // order behind what is ahead of them. The LUT RAM is read into a register ahead of
  // the queue head, so that both release tests start from flip-flops. A
  // block reservation travels as an entry of its own, timed like the
  // operation's update, so that no record of the walk can be published
  // before that release time.
  typedef struct packed {
    logic                 timed;
    logic [TIME_BITS-1:0] release_time;
    logic [1:0]           shard;
    logic                 block;
    logic [8:0]           size;
    record_t              record;
  } output_entry_t;

  output_entry_t          output_memory [OUTPUT_DEPTH];
  logic [OUTPUT_BITS:0]   output_head;
  logic [OUTPUT_BITS:0]   output_tail;
  output_entry_t          first_entry;
  logic                   first_loaded;
  output_entry_t          head_entry;
  logic                   head_loaded;
  logic                   head_due;
  logic                   first_fetch;
  logic                   first_move;
  logic                   output_pop;

  assign output_count = (OUTPUT_BITS + 1)'(output_tail - output_head) + (OUTPUT_BITS + 1)'(first_loaded)
                        + (OUTPUT_BITS + 1)'(head_loaded);
  assign out_valid = head_loaded && head_due;
  assign out_shard = head_entry.shard;
  assign out_record = head_entry.record;
  assign out_block = head_entry.block;
  assign out_block_size = head_entry.size;
  assign output_pop = out_valid && out_ready;
  assign first_move = first_loaded && (!head_loaded || output_pop);
  assign first_fetch = output_tail != output_head && (!first_loaded || first_move);

  // Test both candidates for the head, then pick one
  logic [TIME_BITS-1:0] next_time;
  logic [TIME_BITS-1:0] first_wait;
  logic [TIME_BITS-1:0] head_wait;
  logic                 first_due;
  logic                 held_due;

  // Count the next cycle in a register of its own, one ahead of now
  always_ff @(posedge clk) begin
    if (rst)
      next_time <= TIME_BITS'(1);
    else
      next_time <= next_time + 1'b1;
  end
  assign first_wait = first_entry.release_time - next_time;
  assign head_wait = head_entry.release_time - next_time;
  assign first_due = !first_entry.timed || first_wait == '0 || first_wait[TIME_BITS-1];
  assign held_due = !head_entry.timed || head_wait == '0 || head_wait[TIME_BITS-1];

  always_ff @(posedge clk) begin
    if (emit_valid)
      output_memory[output_tail[OUTPUT_BITS-1:0]] <= '{timed: emit_timed,
                                                       release_time: current_time + TIME_BITS'(RELEASE_DELAY),
                                                       shard: new_shard, block: emit_block,
                                                       size: block_size, record: emit_record};
    if (first_fetch)
      first_entry <= output_memory[output_head[OUTPUT_BITS-1:0]];
    if (first_move)
      head_entry <= first_entry;
    head_due <= first_move ? first_due : held_due;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_head <= '0;
      output_tail <= '0;
      first_loaded <= 1'b0;
      head_loaded <= 1'b0;
      for (int k = 0; k < SHARDS; k++)
        shard_held[k] <= '0;
    end else begin
      if (emit_valid)
        output_tail <= output_tail + 1'b1;
      if (first_fetch)
        output_head <= output_head + 1'b1;
      if (first_fetch)
        first_loaded <= 1'b1;
      else if (first_move)
        first_loaded <= 1'b0;
      if (first_move)
        head_loaded <= 1'b1;
      else if (output_pop)
        head_loaded <= 1'b0;
      for (int k = 0; k < SHARDS; k++)
        shard_held[k] <= shard_held[k]
                         + ((emit_valid && new_shard == 2'(k)) ? (emit_block ? HELD_BITS'(block_size) : HELD_BITS'(1))
                                                              : HELD_BITS'(0))
                         - ((output_pop && out_shard == 2'(k)) ? (out_block ? HELD_BITS'(out_block_size)
                                                                            : HELD_BITS'(1))
                                                              : HELD_BITS'(0));
    end
  end

  // Merge the ECC strobes of the beats that are used, holding one back when
  // both fire
  logic beat_used;
  logic corrected_held;
  logic uncorrectable_held;

  assign beat_used = scanned.probe || scanned.seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_ecc_corrected <= 1'b0;
      count_ecc_uncorrectable <= 1'b0;
      corrected_held <= 1'b0;
      uncorrectable_held <= 1'b0;
    end else begin
      count_ecc_corrected <= (beat_used && scanned.corrected) || pool_ecc_corrected || corrected_held;
      corrected_held <= (beat_used && scanned.corrected && pool_ecc_corrected)
                        || (corrected_held && ((beat_used && scanned.corrected) || pool_ecc_corrected));
      count_ecc_uncorrectable <= (beat_used && scanned.uncorrectable) || pool_ecc_uncorrectable
                                 || uncorrectable_held;
      uncorrectable_held <= (beat_used && scanned.uncorrectable && pool_ecc_uncorrectable)
                            || (uncorrectable_held
                                && ((beat_used && scanned.uncorrectable) || pool_ecc_uncorrectable));
    end
  end

endmodule
