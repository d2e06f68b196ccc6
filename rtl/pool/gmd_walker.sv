// Pending-list walker

module gmd_walker
  import gmd_pkg::*;
  import gmd_pool_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Walk requests, one context a shard
  input  logic                        walk_valid,
  output logic                        walk_ready,
  input  walk_request_t               walk_request,
  output logic [SHARDS-1:0]           walk_free,

  // Completions
  output logic                        done_valid,
  input  logic                        done_ready,
  output logic [1:0]                  done_shard,
  output logic [SLOT_BITS-1:0]        done_slot,
  output slot_tag_t                   done_tag,
  output slot_seq_t                   done_seq,

  // Gap-timer entry reserved by the decision
  output logic                        timer_fill_valid,
  output logic [TIMER_INDEX_BITS-1:0] timer_fill_index,
  output logic                        timer_fill_void,
  output logic [31:0]                 timer_fill_expected,

  // Formatter fill port
  output logic                        fill_valid,
  input  logic                        fill_ready,
  output logic [1:0]                  fill_shard,
  output record_t                     fill_record,
  output logic                        fill_close,
  input  logic [SHARDS-1:0]           block_open,

  // Pool word reads
  output logic                        read_valid,
  input  logic                        read_grant,
  output logic [POOL_INDEX_BITS-1:0]  read_index,
  output logic [1:0]                  read_context,
  output logic                        read_quiet,
  input  logic                        ahead_valid,
  input  logic [1:0]                  ahead_context,
  input  logic                        word_valid,
  input  logic [1:0]                  word_context,
  input  record_t                     word_record,
  input  logic [POOL_INDEX_BITS-1:0]  word_next,
  input  logic                        word_link_bad,

  // Owner-table clears and chain frees
  output logic                        clear_valid,
  input  logic                        clear_grant,
  output logic [POOL_INDEX_BITS-1:0]  clear_index,
  output logic                        splice_valid,
  input  logic                        splice_grant,
  output logic [POOL_INDEX_BITS-1:0]  splice_first,
  output logic [POOL_INDEX_BITS-1:0]  splice_second,
  output logic [POOL_INDEX_BITS-1:0]  splice_last,
  output logic [11:0]                 splice_count,
  output logic                        splice_single,

  // Counter strobes
  output logic [LINES-1:0]            count_out,
  output logic [LINES-1:0]            count_discard,
  output logic                        count_timer_full
);

  localparam int OUT_DEPTH = 16;
  localparam int OUT_BITS = $clog2(OUT_DEPTH);
  localparam int CLEAR_DEPTH = 8;
  localparam int CLEAR_BITS = $clog2(CLEAR_DEPTH);
  localparam int INFLIGHT_BITS = 4;

  typedef enum logic [1:0] {
    MODE_DROP,
    MODE_STALE,
    MODE_RUN,
    MODE_DECLARE
  } mode_t;

  typedef enum logic [2:0] {
    ACT_NONE,
    ACT_STOP,
    ACT_SEND,
    ACT_DISCARD,
    ACT_DECLARE,
    ACT_MOVE
  } action_t;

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

  // Context state
  logic [SHARDS-1:0]           busy;
  logic [SHARDS-1:0]           reading;
  logic [SHARDS-1:0]           ended;
  logic [SHARDS-1:0]           close_queued;
  logic [SHARDS-1:0]           close_done;
  logic [SHARDS-1:0]           spliced;
  logic [SHARDS-1:0]           done_loaded;
  logic [SHARDS-1:0]           done_taken;
  logic [SHARDS-1:0]           move_pending;
  logic [SHARDS-1:0]           quiet;
  logic [SHARDS-1:0]           reserved;
  logic [1:0]                  recovery [SHARDS];
  logic [SHARDS-1:0]           at_tail;
  logic [SHARDS-1:0]           freed;
  mode_t                       mode [SHARDS];
  logic [2:0]                  reason [SHARDS];
  logic [POOL_INDEX_BITS-1:0]  index [SHARDS];
  logic [POOL_INDEX_BITS-1:0]  tail [SHARDS];
  logic [POOL_INDEX_BITS-1:0]  first [SHARDS];
  logic [POOL_INDEX_BITS-1:0]  second [SHARDS];
  logic [POOL_INDEX_BITS-1:0]  last [SHARDS];
  logic [11:0]                 count [SHARDS];
  logic [CLEAR_BITS:0]         clears [SHARDS];
  logic [TIMER_INDEX_BITS-1:0] timer_index [SHARDS];
  logic [SLOT_BITS-1:0]        slot [SHARDS];
  logic [31:0]                 flush_last [SHARDS];
  slot_tag_t                   tag [SHARDS];
  logic [31:0]                 expected [SHARDS];
  logic [31:0]                 gap_first [SHARDS];
  logic [15:0]                 gap_length [SHARDS];
  logic [SHARDS-1:0]           recovering;
  logic [SHARDS-1:0]           left_empty;
  logic [POOL_INDEX_BITS-1:0]  left_head [SHARDS];

  assign walk_ready = !rst && !busy[walk_request.shard];
  assign walk_free = rst ? '0 : ~busy;

  // Record queue to the fill port
  //
  // Only records of a shard whose block is open enter the queue, and a block
  // stays open until its close leaves, so the queue head can always go.
  logic [RECORD_BITS+2:0] out_memory [OUT_DEPTH];
  logic [OUT_BITS-1:0]    out_write;
  logic [OUT_BITS-1:0]    out_read;
  logic [OUT_BITS:0]      out_count;
  logic                   out_push;
  logic [RECORD_BITS+2:0] out_data;
  logic                   out_pop;
  logic                   write_valid;
  logic [RECORD_BITS+2:0] write_data;

  // Reads issued and not yet decided, each holding a queue entry and a
  // clear entry for the word it may send or free
  logic [INFLIGHT_BITS-1:0] inflight;

  // Owner-table clears of freed words
  logic [POOL_INDEX_BITS-1:0] clear_memory [CLEAR_DEPTH];
  logic [1:0]                 clear_owner [CLEAR_DEPTH];
  logic [CLEAR_BITS-1:0]      clear_write;
  logic [CLEAR_BITS-1:0]      clear_read;
  logic [CLEAR_BITS:0]        clear_count;
  logic                       clear_push;

  assign clear_valid = clear_count != '0;
  assign clear_index = clear_memory[clear_read];

  // Choose the next context to read, in turn
  logic [1:0]        turn;
  logic [SHARDS-1:0] eligible;
  logic              choose;
  logic [1:0]        chosen;
  logic              read_room;

  // A block still shows open for a few cycles after its close has left,
  // until the formatter takes the close. Ignore it until it has gone low,
  // so that the next walk of the context never fills the closed block.
  logic [SHARDS-1:0] closing;
  logic [SHARDS-1:0] open;

  assign open = block_open & ~closing;

  always_ff @(posedge clk)
    for (int c = 0; c < SHARDS; c++)
      if (rst || !block_open[c])
        closing[c] <= 1'b0;
      else if (fill_valid && fill_ready && fill_close && fill_shard == 2'(c))
        closing[c] <= 1'b1;

  // A drop sends nothing and a flush frees its stale prefix unsent, so
  // both read before their block opens. The first record that a flush sends
  // with its block still closed is parked in its context until the block
  // opens, and the context reads on once that record has left.
  logic [SHARDS-1:0] parked;

  always_comb
    for (int c = 0; c < SHARDS; c++)
      eligible[c] = reading[c] && !parked[c]
                    && (open[c] || mode[c] == MODE_DROP || mode[c] == MODE_STALE);

  always_comb begin
    choose = 1'b0;
    chosen = turn;
    for (int step = 0; step < SHARDS; step++)
      if (!choose && eligible[2'(turn + step)]) begin
        choose = 1'b1;
        chosen = 2'(turn + step);
      end
  end

  // Count a queue entry from the read that may fill it to the pop that
  // empties it
  logic [OUT_BITS+1:0] queue_used;

  assign queue_used = {1'b0, out_count} + (OUT_BITS + 2)'(inflight) + (OUT_BITS + 2)'(write_valid);
  assign read_room = queue_used < (OUT_BITS + 2)'(OUT_DEPTH - 1)
                  && ({1'b0, clear_count} + (CLEAR_BITS + 2)'(inflight) < (CLEAR_BITS + 2)'(CLEAR_DEPTH));

  logic load_read;
  logic follow_now;

  assign load_read = choose && read_room && (!read_valid || read_grant) && !follow_now;

  // Pick the targets of the word one stage ahead of it
  logic [31:0]                target_expected;
  logic [31:0]                target_flush;
  logic [POOL_INDEX_BITS-1:0] target_tail;
  logic [POOL_INDEX_BITS-1:0] target_index;
  logic                       target_last;
  mode_t                      target_mode;
  logic                       target_reserved;
  logic                       target_move;
  logic [2:0]                 target_reason;

  always_ff @(posedge clk)
    if (ahead_valid) begin
      target_expected <= expected[ahead_context];
      target_flush <= flush_last[ahead_context];
      target_tail <= tail[ahead_context];
      target_index <= index[ahead_context];
      target_last <= at_tail[ahead_context] || count[ahead_context] == 12'(POOL_DEPTH - 1);
      target_mode <= mode[ahead_context];
      target_reserved <= reserved[ahead_context];
      target_move <= move_pending[ahead_context];
      target_reason <= reason[ahead_context];
    end

  // Capture the word with its compares
  logic                       held_valid;
  logic [1:0]                 held_context;
  record_t                    held_record;
  logic [POOL_INDEX_BITS-1:0] held_next;
  logic                       held_link_bad;
  logic [POOL_INDEX_BITS-1:0] held_index;
  logic [31:0]                held_expected;
  logic [31:0]                held_length;
  logic                       held_match;
  logic                       held_stale;
  logic                       held_last;
  logic                       held_next_tail;
  mode_t                      held_mode;
  logic                       held_reserved;
  logic                       held_move;
  logic [2:0]                 held_reason;

  always_ff @(posedge clk) begin
    held_valid <= word_valid && !rst;
    held_context <= word_context;
    held_record <= word_record;
    held_next <= word_next;
    held_link_bad <= word_link_bad;
    held_index <= target_index;
    held_expected <= target_expected;
    held_length <= word_record.seq - target_expected;
    held_match <= word_record.seq == target_expected;
    held_stale <= !seq_less(target_flush, word_record.seq);
    held_last <= target_last;
    held_next_tail <= word_next == target_tail;
    held_mode <= target_mode;
    held_reserved <= target_reserved;
    held_move <= target_move;
    held_reason <= target_reason;
  end

  // Decide on the word, from the state of its context taken with it
  action_t     action;
  logic [31:0] declared_reason;
  logic [1:0]  k;

  assign k = held_context;

  always_comb begin
    action = ACT_NONE;
    declared_reason = GAP_TIMER_FULL;
    if (held_valid) begin
      if (held_link_bad) begin
        action = ACT_STOP;
      end else begin
        case (held_mode)
          MODE_DROP:
            action = ACT_DISCARD;
          MODE_STALE, MODE_RUN:
            if (held_mode == MODE_STALE && held_stale)
              action = ACT_DISCARD;
            else if (held_match)
              action = ACT_SEND;
            else if (!held_reserved)
              action = ACT_DECLARE;
            else
              action = ACT_STOP;
          default: begin
            if (held_move)
              action = ACT_MOVE;
            else
              action = ACT_DECLARE;
            declared_reason = 32'(held_reason);
          end
        endcase
      end
    end
  end

  logic decided_write;
  logic park_now;

  assign decided_write = action == ACT_SEND || action == ACT_DECLARE || action == ACT_MOVE;
  assign park_now = decided_write && !open[k];

  // Issue the next read of a context from its decision when the walk goes
  // on along the link, which saves the cycle of the choice. A context that
  // cannot read now is chosen again later in turn.
  assign follow_now = (action == ACT_SEND || action == ACT_DISCARD) && !held_last && !park_now
                      && read_room && (!read_valid || read_grant);

  record_t sent;

  always_comb begin
    case (action)
      ACT_SEND: begin
        sent = held_record;
        sent.flags[FLAG_DEFERRED] = 1'b1;
      end
      ACT_MOVE: sent = gap_notice(held_record, held_expected, 32'd0, GAP_SHARD_MOVE);
      default:  sent = gap_notice(held_record, held_expected, held_length, declared_reason);
    endcase
    out_data = {sent, k, 1'b0};
  end

  // Keep the parked record of each context
  logic [RECORD_BITS+2:0] park_memory [SHARDS];

  always_ff @(posedge clk)
    if (park_now)
      park_memory[k] <= out_data;

  // Send a parked record once its block is open, or else close a block that
  // is open and whose walk has ended, in a cycle without a word to decide
  logic       unpark_now;
  logic [1:0] unpark_context;
  logic       close_now;
  logic [1:0] close_context;

  always_comb begin
    unpark_now = 1'b0;
    unpark_context = '0;
    close_now = 1'b0;
    close_context = '0;
    for (int c = 0; c < SHARDS; c++) begin
      if (!unpark_now && parked[c] && open[c]) begin
        unpark_now = 1'b1;
        unpark_context = 2'(c);
      end
      if (!close_now && ended[c] && !close_queued[c] && !parked[c] && open[c]) begin
        close_now = 1'b1;
        close_context = 2'(c);
      end
    end
    if (held_valid || queue_used >= (OUT_BITS + 2)'(OUT_DEPTH)) begin
      unpark_now = 1'b0;
      close_now = 1'b0;
    end
    if (unpark_now)
      close_now = 1'b0;
  end

  // Write the queue a cycle after the decision, from registers, because the
  // write enable fans out to every LUT RAM of the 291-bit entry
  always_ff @(posedge clk) begin
    write_valid <= ((decided_write && !park_now) || unpark_now || close_now) && !rst;
    if (decided_write)
      write_data <= out_data;
    else if (unpark_now)
      write_data <= park_memory[unpark_context];
    else
      write_data <= {{RECORD_BITS{1'b0}}, close_context, 1'b1};
  end

  assign out_push = write_valid;
  assign clear_push = action == ACT_SEND || action == ACT_DISCARD;
  assign out_pop = out_count != '0 && (!fill_valid || fill_ready);

  always_ff @(posedge clk) begin
    if (out_push)
      out_memory[out_write] <= write_data;
    if (clear_push) begin
      clear_memory[clear_write] <= held_index;
      clear_owner[clear_write] <= k;
    end
  end

  // Present queue entries from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid || fill_ready) begin
      fill_valid <= out_count != '0;
      {fill_record, fill_shard, fill_close} <= out_memory[out_read];
    end
  end

  // Choose contexts for the chain free and the completion. The completion
  // is chosen a cycle before it is loaded, to keep the choice off the
  // 150-bit load.
  logic       splice_now;
  logic [1:0] splice_pick;
  logic       done_now;
  logic [1:0] done_choice;
  logic       done_chosen;
  logic [1:0] done_pick;

  always_comb begin
    splice_now = 1'b0;
    splice_pick = '0;
    done_now = 1'b0;
    done_choice = '0;
    for (int c = 0; c < SHARDS; c++) begin
      if (!splice_now && ended[c] && !spliced[c] && freed[c] && clears[c] == '0) begin
        splice_now = 1'b1;
        splice_pick = 2'(c);
      end
      if (!done_now && ended[c] && (spliced[c] || !freed[c]) && !done_loaded[c]) begin
        done_now = 1'b1;
        done_choice = 2'(c);
      end
    end
  end

  // Put the slot content together for the completion
  slot_tag_t final_tag;

  always_comb begin
    final_tag = tag[done_pick];
    final_tag.list_empty = left_empty[done_pick];
    final_tag.list_head = left_head[done_pick];
    final_tag.list_tail = tail[done_pick];
    final_tag.gap_length = gap_length[done_pick];
    final_tag.recovering = recovering[done_pick];
  end

  logic [1:0] splice_owner;
  logic       walk_take;
  logic [1:0] walk_context;

  assign walk_take = walk_valid && walk_ready;
  assign walk_context = walk_request.shard;

  always_ff @(posedge clk) begin
    logic [LINES-1:0] out_strobe;
    logic [LINES-1:0] discard_strobe;

    out_strobe = '0;
    discard_strobe = '0;
    count_timer_full <= 1'b0;
    timer_fill_valid <= 1'b0;

    // Start a walk
    if (walk_take) begin
      busy[walk_context] <= 1'b1;
      reading[walk_context] <= 1'b1;
      ended[walk_context] <= 1'b0;
      close_queued[walk_context] <= 1'b0;
      close_done[walk_context] <= 1'b0;
      spliced[walk_context] <= 1'b0;
      done_loaded[walk_context] <= 1'b0;
      done_taken[walk_context] <= 1'b0;
      reserved[walk_context] <= walk_request.timer_reserved;
      timer_index[walk_context] <= walk_request.timer_index;
      recovery[walk_context] <= walk_request.recovery;
      index[walk_context] <= walk_request.head;
      first[walk_context] <= walk_request.head;
      tail[walk_context] <= walk_request.tail;
      at_tail[walk_context] <= walk_request.head == walk_request.tail;
      count[walk_context] <= '0;
      freed[walk_context] <= 1'b0;
      slot[walk_context] <= walk_request.slot;
      flush_last[walk_context] <= walk_request.flush_last;
      tag[walk_context] <= walk_request.tag;
      expected[walk_context] <= walk_request.expected;
      gap_first[walk_context] <= walk_request.seq.gap_first;
      gap_length[walk_context] <= walk_request.tag.gap_length;
      recovering[walk_context] <= walk_request.tag.recovering;
      move_pending[walk_context] <= walk_request.kind == WALK_EXPIRE
                                    && walk_request.notice_record.kind == KIND_GAP;
      quiet[walk_context] <= walk_request.kind == WALK_CAP
                             || (walk_request.kind == WALK_EXPIRE && walk_request.notice_record.kind == KIND_GAP);
      case (walk_request.kind)
        WALK_EXPIRE: begin
          mode[walk_context] <= MODE_DECLARE;
          reason[walk_context] <= GAP_TIMER[2:0];
        end
        WALK_CAP: begin
          mode[walk_context] <= MODE_DECLARE;
          reason[walk_context] <= GAP_LIST_CAP[2:0];
        end
        WALK_FLUSH: mode[walk_context] <= MODE_STALE;
        WALK_DROP:  mode[walk_context] <= MODE_DROP;
        default:    mode[walk_context] <= MODE_RUN;
      endcase
    end

    // Issue a read
    if (read_grant)
      read_valid <= 1'b0;
    if (load_read) begin
      read_valid <= 1'b1;
      read_index <= index[chosen];
      read_context <= chosen;
      read_quiet <= quiet[chosen];
      reading[chosen] <= 1'b0;
      quiet[chosen] <= 1'b0;
      turn <= chosen + 1'b1;
    end else if (follow_now) begin
      read_valid <= 1'b1;
      read_index <= held_next;
      read_context <= k;
      read_quiet <= quiet[k];
      quiet[k] <= 1'b0;
    end

    // Apply the decision
    case (action)
      ACT_SEND, ACT_DISCARD: begin
        if (action == ACT_SEND) begin
          expected[k] <= held_expected + 1'b1;
          mode[k] <= MODE_RUN;
          out_strobe[held_record.line[1:0]] = 1'b1;
        end else begin
          discard_strobe[held_record.line[1:0]] = 1'b1;
        end
        if (!freed[k])
          second[k] <= held_next;
        last[k] <= held_index;
        count[k] <= count[k] + 1'b1;
        freed[k] <= 1'b1;
        if (held_last) begin
          ended[k] <= 1'b1;
          left_empty[k] <= 1'b1;
          left_head[k] <= tail[k];
        end else begin
          index[k] <= held_next;
          at_tail[k] <= held_next_tail;
          reading[k] <= !follow_now;
        end
      end

      ACT_DECLARE: begin
        expected[k] <= held_record.seq;
        gap_first[k] <= held_expected;
        gap_length[k] <= (held_length > 32'd65535) ? 16'hFFFF : held_length[15:0];
        if (recovery[k][held_record.line[1]])
          recovering[k] <= 1'b1;
        mode[k] <= MODE_RUN;
        reading[k] <= 1'b1;
        count_timer_full <= mode[k] != MODE_DECLARE;
      end

      ACT_MOVE: begin
        move_pending[k] <= 1'b0;
        reading[k] <= 1'b1;
      end

      ACT_STOP: begin
        ended[k] <= 1'b1;
        left_empty[k] <= 1'b0;
        left_head[k] <= held_index;
      end

      default: ;
    endcase
    count_out <= out_strobe;
    count_discard <= discard_strobe;

    // Count reads in flight and queue entries
    inflight <= inflight + INFLIGHT_BITS'(load_read || follow_now) - INFLIGHT_BITS'(held_valid);
    if (out_push)
      out_write <= out_write + 1'b1;
    if (out_pop)
      out_read <= out_read + 1'b1;
    out_count <= out_count + (OUT_BITS + 1)'(out_push) - (OUT_BITS + 1)'(out_pop);
    if (close_now)
      close_queued[close_context] <= 1'b1;
    if (unpark_now)
      parked[unpark_context] <= 1'b0;
    if (park_now)
      parked[k] <= 1'b1;
    if (fill_valid && fill_ready && fill_close)
      close_done[fill_shard] <= 1'b1;

    // Count owner-table clears, each against its context
    if (clear_push)
      clear_write <= clear_write + 1'b1;
    if (clear_grant)
      clear_read <= clear_read + 1'b1;
    clear_count <= clear_count + (CLEAR_BITS + 1)'(clear_push) - (CLEAR_BITS + 1)'(clear_grant);
    for (int c = 0; c < SHARDS; c++)
      clears[c] <= clears[c] + (CLEAR_BITS + 1)'(clear_push && k == 2'(c))
                             - (CLEAR_BITS + 1)'(clear_grant && clear_owner[clear_read] == 2'(c));

    // Free the walked chain
    if (splice_grant) begin
      splice_valid <= 1'b0;
      spliced[splice_owner] <= 1'b1;
    end else if (!splice_valid && splice_now) begin
      splice_valid <= 1'b1;
      splice_owner <= splice_pick;
      splice_first <= first[splice_pick];
      splice_second <= second[splice_pick];
      splice_last <= last[splice_pick];
      splice_count <= count[splice_pick];
      splice_single <= count[splice_pick] == 12'd1;
    end

    // Complete, and fill or void the timer entry as the engine takes it
    if (done_valid && done_ready) begin
      done_valid <= 1'b0;
      done_taken[done_shard] <= 1'b1;
      timer_fill_valid <= reserved[done_shard];
      timer_fill_index <= timer_index[done_shard];
      timer_fill_void <= done_tag.list_empty;
      timer_fill_expected <= done_seq.expected;
    end else if (!done_valid && done_chosen) begin
      done_valid <= 1'b1;
      done_loaded[done_pick] <= 1'b1;
      done_shard <= done_pick;
      done_slot <= slot[done_pick];
      done_tag <= final_tag;
      done_seq.expected <= expected[done_pick];
      done_seq.gap_first <= gap_first[done_pick];
    end

    if (!done_chosen && done_now) begin
      done_chosen <= 1'b1;
      done_pick <= done_choice;
    end else if (!done_valid && done_chosen) begin
      done_chosen <= 1'b0;
    end

    // Free a context once its completion is taken and its block closed
    for (int c = 0; c < SHARDS; c++)
      if (busy[c] && ended[c] && done_taken[c] && close_done[c])
        busy[c] <= 1'b0;

    if (rst) begin
      busy <= '0;
      reading <= '0;
      ended <= '0;
      close_queued <= '0;
      close_done <= '0;
      parked <= '0;
      spliced <= '0;
      done_loaded <= '0;
      done_taken <= '0;
      for (int c = 0; c < SHARDS; c++)
        clears[c] <= '0;
      turn <= '0;
      read_valid <= 1'b0;
      inflight <= '0;
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
      clear_write <= '0;
      clear_read <= '0;
      clear_count <= '0;
      splice_valid <= 1'b0;
      done_valid <= 1'b0;
      done_chosen <= 1'b0;
      count_out <= '0;
      count_discard <= '0;
      count_timer_full <= 1'b0;
      timer_fill_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Catch a word for a context that has no read in flight
  always_ff @(posedge clk)
    if (!rst && held_valid && (!busy[k] || reading[k] || ended[k]))
      $error("gmd_walker: word for context %0d, which has no read in flight", k);

  // Catch a record or close for a shard whose block has not opened since
  // its last close. A tx_clk reset lowers block_open while the block stays
  // reserved and its fills wait, so a fill presented then is no fault.
  logic [SHARDS-1:0] block_seen;
  logic [SHARDS-1:0] block_was_open;

  always_ff @(posedge clk)
    for (int c = 0; c < SHARDS; c++) begin
      block_was_open[c] <= !rst && block_open[c];
      if (rst || (fill_valid && fill_ready && fill_close && fill_shard == 2'(c)))
        block_seen[c] <= 1'b0;
      else if (block_open[c] && !block_was_open[c])
        block_seen[c] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!rst && fill_valid && !block_seen[fill_shard])
      $error("gmd_walker: fill for shard %0d with its block closed", fill_shard);

  // Catch a queue overrun
  always_ff @(posedge clk)
    if (!rst && out_count > (OUT_BITS + 1)'(OUT_DEPTH))
      $error("gmd_walker: record queue overrun");
`endif

endmodule
