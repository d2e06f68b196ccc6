// Pool walker against a behavioral walk

module tb_walker;
  import gmd_pkg::*;
  import gmd_pool_pkg::*;

  `include "checks.svh"
  `include "pool_ports.svh"

  // A power of two, so that Verilator indexes the arrays of queues without a
  // bounds copy, which loses a push_back
  localparam int LISTS = 32;
  localparam int TRAFFIC_FIRST = 28;
  localparam int LINK_CODE_BITS = 32 + POOL_INDEX_BITS + 7;
  localparam int SWEEP_LIMIT = POOL_DEPTH + 64;
  localparam int LIST_CAP = 200;

  // Lists as the engine holds them: records, their words and the slot
  record_t              words [LISTS][$];
  int                   places [LISTS][$];
  logic [31:0]          list_expected [LISTS];
  logic [SLOT_BITS-1:0] list_slot [LISTS];
  slot_tag_t            list_tag [LISTS];
  slot_seq_t            list_seq [LISTS];
  bit                   list_busy [LISTS];
  bit                   bad_link [POOL_DEPTH];

  // What each walker context should send and complete with
  typedef struct {
    bit                          active;
    bit                          closed;
    bit                          completed;
    int                          list;
    int                          freed;
    logic [SLOT_BITS-1:0]        slot;
    slot_tag_t                   tag;
    slot_seq_t                   seq;
    bit                          timer;
    logic [TIMER_INDEX_BITS-1:0] timer_index;
  } expect_t;

  expect_t pending [SHARDS];
  record_t expect_records [SHARDS][$];
  record_t got_records [SHARDS][$];

  int mismatches = 0;
  int walks = 0;
  int sent_total = 0;
  int most_records = 0;
  int fills_expected = 0;
  int fills_seen = 0;
  logic [31:0] fill_expect_value [1 << TIMER_INDEX_BITS];
  bit          fill_expect_void [1 << TIMER_INDEX_BITS];
  bit          fill_expect_set [1 << TIMER_INDEX_BITS];
  logic [TIMER_INDEX_BITS-1:0] next_timer_index = '0;

  // Strobes seen and strobes the reference predicts
  int seen_out [LINES];
  int seen_discard [LINES];
  int seen_timer_full = 0;
  int seen_corrected = 0;
  int seen_uncorrectable = 0;
  int seen_swept [LINES];
  int want_out [LINES];
  int want_discard [LINES];
  int want_timer_full = 0;
  int want_swept [LINES];
  int swept_words = 0;
  int sweep_cycles = 0;
  int sweep_link_writes = 0;
  int sweep_splices = 0;
  real sweep_bound;
  bit  sweep_asked = 1'b0;

  task automatic mismatch(string message);
    if (mismatches < 20)
      $display("  mismatch at %0t: %s", $time, message);
    mismatches++;
  endtask

  function automatic record_t make_record(int list, logic [31:0] seq);
    record_t r;
    r.kind = KIND_UPDATE;
    r.flags = 8'h00;
    r.line = 8'($urandom_range(0, 3));
    r.msg_type = "A";
    r.timestamp = {$urandom(), $urandom()};
    r.instrument = 32'(1000 + list);
    r.seq = seq;
    r.price = $urandom();
    r.quantity = $urandom();
    r.packet_seq = $urandom();
    r.msg_index = 8'($urandom_range(0, 63));
    r.reserved = 8'h00;
    r.hold = 16'($urandom());
    return r;
  endfunction

  // Gap notice as the engine of release 1.1 builds it
  function automatic record_t gap_notice(record_t cause, logic [31:0] first, logic [31:0] length,
                                         logic [31:0] reason);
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

  // Cycle count, formatter and engine side of the walker ports
  int cycle = 0;
  int open_at [SHARDS];
  bit close_seen [SHARDS];
  int open_delay_max = 40;
  int ready_percent = 100;
  int done_percent = 100;
  bit fill_stall = 1'b0;
  int last_read [SHARDS];
  int read_gap_faults = 0;

  always @(negedge clk) begin
    fill_ready = !fill_stall && ($urandom_range(0, 99) < ready_percent);
    done_ready = ($urandom_range(0, 99) < done_percent);
    for (int s = 0; s < SHARDS; s++) begin
      if (close_seen[s]) begin
        block_open[s] = 1'b0;
        close_seen[s] = 1'b0;
      end
      if (open_at[s] >= 0 && cycle >= open_at[s]) begin
        block_open[s] = 1'b1;
        open_at[s] = -1;
      end
    end
  end

  function automatic int sum_lines(int counts [LINES]);
    int total;
    total = 0;
    for (int line = 0; line < LINES; line++)
      total += counts[line];
    return total;
  endfunction

  // Apply a walk to its list once it is both closed and completed
  task automatic settle(int s);
    int list;
    list = pending[s].list;
    repeat (pending[s].freed) begin
      void'(words[list].pop_front());
      void'(places[list].pop_front());
    end
    list_expected[list] = pending[s].seq.expected;
    list_tag[list] = pending[s].tag;
    list_seq[list] = pending[s].seq;
    list_busy[list] = 1'b0;
    pending[s].active = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle++;
    for (int line = 0; line < LINES; line++) begin
      seen_out[line] += int'(count_out[line]);
      seen_discard[line] += int'(count_discard[line]);
      seen_swept[line] += int'(count_swept[line]);
    end
    seen_timer_full += int'(count_timer_full);
    seen_corrected += int'(count_ecc_corrected);
    seen_uncorrectable += int'(count_ecc_uncorrectable);

    // Time the sweep and the link writes that can hold it
    if (!rst && sweeping) begin
      sweep_cycles++;
      sweep_link_writes += int'(dut.link_write);
      sweep_splices += int'(dut.walker_splice);
    end

    // Each context reads at most one word every 3 cycles
    if (!rst && dut.walker_grant) begin
      if (cycle - last_read[dut.walker_context] < 3)
        read_gap_faults++;
      last_read[dut.walker_context] = cycle;
    end

    if (!rst && walk_valid && walk_ready)
      open_at[walk_request.shard] = cycle + $urandom_range(0, open_delay_max);

    if (!rst && fill_valid && fill_ready) begin
      if (!block_open[fill_shard])
        mismatch($sformatf("shard %0d filled with its block closed", fill_shard));
      if (!pending[fill_shard].active || pending[fill_shard].closed) begin
        mismatch($sformatf("shard %0d filled with no walk open", fill_shard));
      end else if (fill_close) begin
        close_seen[fill_shard] = 1'b1;
        pending[fill_shard].closed = 1'b1;
        if (got_records[fill_shard].size() != expect_records[fill_shard].size())
          mismatch($sformatf("shard %0d block closed after %0d records, expected %0d", fill_shard,
                             got_records[fill_shard].size(), expect_records[fill_shard].size()));
        if (got_records[fill_shard].size() > most_records)
          most_records = got_records[fill_shard].size();
        got_records[fill_shard].delete();
      end else begin
        int n;
        n = got_records[fill_shard].size();
        if (n >= expect_records[fill_shard].size())
          mismatch($sformatf("shard %0d extra record kind %0d seq %0d", fill_shard, fill_record.kind,
                             fill_record.seq));
        else if (fill_record !== expect_records[fill_shard][n])
          mismatch($sformatf("shard %0d record %0d: kind %0d seq %0d price %0d flags %h, expected kind %0d seq %0d price %0d flags %h",
                             fill_shard, n, fill_record.kind, fill_record.seq, fill_record.price, fill_record.flags,
                             expect_records[fill_shard][n].kind, expect_records[fill_shard][n].seq,
                             expect_records[fill_shard][n].price, expect_records[fill_shard][n].flags));
        got_records[fill_shard].push_back(fill_record);
        sent_total++;
      end
      if (pending[fill_shard].closed && pending[fill_shard].completed)
        settle(fill_shard);
    end

    if (!rst && done_valid && done_ready) begin
      if (!pending[done_shard].active || pending[done_shard].completed) begin
        mismatch($sformatf("completion for idle context %0d", done_shard));
      end else begin
        if (done_slot !== pending[done_shard].slot || done_tag !== pending[done_shard].tag
            || done_seq !== pending[done_shard].seq)
          mismatch($sformatf("context %0d completed with E %0d head %0d empty %b gap %0d+%0d rec %b, expected E %0d head %0d empty %b gap %0d+%0d rec %b",
                             done_shard, done_seq.expected, done_tag.list_head, done_tag.list_empty,
                             done_seq.gap_first, done_tag.gap_length, done_tag.recovering,
                             pending[done_shard].seq.expected, pending[done_shard].tag.list_head,
                             pending[done_shard].tag.list_empty, pending[done_shard].seq.gap_first,
                             pending[done_shard].tag.gap_length, pending[done_shard].tag.recovering));
        pending[done_shard].completed = 1'b1;
        if (pending[done_shard].closed)
          settle(done_shard);
      end
    end

    if (!rst && timer_fill_valid) begin
      fills_seen++;
      if (!fill_expect_set[timer_fill_index])
        mismatch($sformatf("timer entry %0d filled unexpectedly", timer_fill_index));
      else if (timer_fill_void !== fill_expect_void[timer_fill_index]
               || (!timer_fill_void && timer_fill_expected !== fill_expect_value[timer_fill_index]))
        mismatch($sformatf("timer entry %0d filled void %b E %0d, expected void %b E %0d", timer_fill_index,
                           timer_fill_void, timer_fill_expected, fill_expect_void[timer_fill_index],
                           fill_expect_value[timer_fill_index]));
      fill_expect_set[timer_fill_index] = 1'b0;
    end
  end

  // Behavioral walk over a copy of the list
  task automatic reference(int list, walk_request_t request, int shard);
    record_t     w;
    logic [31:0] e;
    int          at;
    int          size;
    bit          stop;
    slot_tag_t   tag;
    slot_seq_t   seq;

    at = 0;
    size = words[list].size();
    e = request.expected;
    tag = request.tag;
    seq = request.seq;
    stop = 1'b0;
    expect_records[shard].delete();

    // Free stale words, or every word of a drop
    if (request.kind == WALK_DROP || request.kind == WALK_FLUSH)
      while (at < size && !bad_link[places[list][at]]
             && (request.kind == WALK_DROP || !seq_less(request.flush_last, words[list][at].seq))) begin
        want_discard[words[list][at].line[1:0]]++;
        at++;
      end

    if (request.kind != WALK_DROP) begin
      bit first_declare;
      logic [31:0] reason;
      first_declare = request.kind == WALK_EXPIRE || request.kind == WALK_CAP;
      reason = (request.kind == WALK_EXPIRE) ? GAP_TIMER : GAP_LIST_CAP;
      forever begin
        if (at == size || bad_link[places[list][at]])
          break;

        // Declare up to the head
        if (first_declare || (words[list][at].seq != e && !request.timer_reserved)) begin
          w = words[list][at];
          if (first_declare && request.kind == WALK_EXPIRE && request.notice_record.kind == KIND_GAP)
            expect_records[shard].push_back(gap_notice(w, e, 32'd0, GAP_SHARD_MOVE));
          if (!first_declare) begin
            reason = GAP_TIMER_FULL;
            want_timer_full++;
          end
          expect_records[shard].push_back(gap_notice(w, e, w.seq - e, reason));
          seq.gap_first = e;
          tag.gap_length = (w.seq - e > 32'd65535) ? 16'hFFFF : 16'(w.seq - e);
          if (request.recovery[w.line[1]])
            tag.recovering = 1'b1;
          e = w.seq;
          first_declare = 1'b0;
        end

        // Release the run
        while (at < size && !bad_link[places[list][at]] && words[list][at].seq == e) begin
          w = words[list][at];
          w.flags[FLAG_DEFERRED] = 1'b1;
          expect_records[shard].push_back(w);
          want_out[w.line[1:0]]++;
          e++;
          at++;
        end
        if (request.timer_reserved)
          break;
      end
    end

    tag.list_empty = at == size;
    tag.list_head = (at == size) ? request.tail : POOL_INDEX_BITS'(places[list][at]);
    tag.list_tail = request.tail;
    seq.expected = e;
    pending[shard] = '{active: 1'b1, closed: 1'b0, completed: 1'b0, list: list, freed: at,
                       slot: request.slot, tag: tag, seq: seq, timer: request.timer_reserved,
                       timer_index: request.timer_index};
    if (request.timer_reserved) begin
      fill_expect_set[request.timer_index] = 1'b1;
      fill_expect_void[request.timer_index] = at == size;
      fill_expect_value[request.timer_index] = e;
      fills_expected++;
    end
  endtask

  // Present a walk request once its context is free
  task automatic walk(int list, int shard, walk_kind_t kind, logic [31:0] expected,
                      logic [31:0] flush_last, bit timer, bit move, bit recovery);
    walk_request_t request;
    request = '0;
    request.kind = kind;
    request.shard = 2'(shard);
    request.slot = list_slot[list];
    request.head = POOL_INDEX_BITS'(places[list][0]);
    request.tail = POOL_INDEX_BITS'(places[list][places[list].size() - 1]);
    request.expected = expected;
    request.flush_last = flush_last;
    request.notice_record = '0;
    request.notice_record.kind = move ? KIND_GAP : KIND_UPDATE;
    request.notice_record.quantity = move ? GAP_SHARD_MOVE : 32'd0;
    request.timer_reserved = timer;
    request.timer_index = next_timer_index;
    next_timer_index++;
    request.recovery = {2{recovery}};
    request.tag = list_tag[list];
    request.tag.shard = 2'(shard);
    request.tag.list_empty = 1'b0;
    request.tag.list_head = request.head;
    request.tag.list_tail = request.tail;
    request.seq = list_seq[list];
    request.seq.expected = expected;

    while (!walk_free[shard] || pending[shard].active)
      @(posedge clk);
    list_busy[list] = 1'b1;
    reference(list, request, shard);
    walks++;
    @(negedge clk);
    walk_valid = 1'b1;
    walk_request = request;
    do @(posedge clk); while (!walk_ready);
    @(negedge clk);
    walk_valid = 1'b0;
    walk_request = 'x;
  endtask

  // Append a record through the sequencer's insert
  task automatic append(int list, logic [31:0] seq);
    record_t r;
    r = make_record(list, seq);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = POOL_INSERT;
    cmd_list_empty = words[list].size() == 0;
    cmd_list_head = (words[list].size() == 0) ? '0 : POOL_INDEX_BITS'(places[list][0]);
    cmd_list_tail = (words[list].size() == 0) ? '0 : POOL_INDEX_BITS'(places[list][places[list].size() - 1]);
    cmd_expected = list_expected[list];
    cmd_record = r;
    cmd_slot = list_slot[list];
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!resp_valid)
      @(posedge clk);
    if (resp_status != POOL_OK) begin
      mismatch($sformatf("append to list %0d: status %s", list, resp_status.name()));
    end else begin
      words[list].push_back(r);
      places[list].push_back(int'(resp_list_tail));
    end
  endtask

  // Insert into a traffic list at a random place, which walks the list in
  // the sequencer, and trace the list's words again through the links
  task automatic insert_sorted(int list);
    record_t r;
    logic [31:0] top;
    int position;
    if (words[list].size() < 2) begin
      build(list, 2, 0);
      return;
    end
    top = words[list][words[list].size() - 1].seq;
    r = make_record(list, words[list][0].seq + 32'($urandom_range(0, int'(top - words[list][0].seq))));
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = POOL_INSERT;
    cmd_list_empty = 1'b0;
    cmd_list_head = POOL_INDEX_BITS'(places[list][0]);
    cmd_list_tail = POOL_INDEX_BITS'(places[list][places[list].size() - 1]);
    cmd_expected = list_expected[list];
    cmd_record = r;
    cmd_slot = list_slot[list];
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
    while (!resp_valid)
      @(posedge clk);
    if (resp_status == POOL_OK) begin
      position = words[list].size();
      foreach (words[list][i])
        if (seq_less(r.seq, words[list][i].seq)) begin
          position = i;
          break;
        end
      words[list].insert(position, r);

      // Let the link write that goes with the response reach the memory
      repeat (2) @(posedge clk);
      places[list].delete();
      places[list].push_back(int'(resp_list_head));
      for (int i = 1; i < words[list].size(); i++)
        places[list].push_back(int'(link_next(places[list][i - 1])));
      if (places[list][places[list].size() - 1] != int'(resp_list_tail))
        mismatch($sformatf("traffic list %0d traced to %0d, tail %0d", list,
                           places[list][places[list].size() - 1], resp_list_tail));
    end else if (resp_status != POOL_DUPLICATE) begin
      mismatch($sformatf("insert into list %0d: status %s", list, resp_status.name()));
    end
  endtask

  // Release a traffic list through the sequencer, as release 1.1 does
  task automatic drain(int list);
    int n;
    if (words[list].size() == 0)
      return;
    n = 0;
    @(negedge clk);
    rel_ready = 1'b1;
    cmd_valid = 1'b1;
    cmd_op = POOL_RELEASE_RUN;
    cmd_list_empty = 1'b0;
    cmd_list_head = POOL_INDEX_BITS'(places[list][0]);
    cmd_list_tail = POOL_INDEX_BITS'(places[list][places[list].size() - 1]);
    cmd_expected = words[list][0].seq;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
    forever begin
      @(posedge clk);
      if (rel_valid && rel_ready) begin
        if (rel_record.seq !== words[list][n].seq)
          mismatch($sformatf("traffic list %0d released seq %0d, expected %0d", list, rel_record.seq,
                             words[list][n].seq));
        n++;
      end
      if (resp_valid)
        break;
    end
    rel_ready = 1'b0;
    repeat (n) begin
      void'(words[list].pop_front());
      void'(places[list].pop_front());
    end
    list_expected[list] = resp_expected;
  endtask

  // Build a list after its last sequence, with holes
  task automatic build(int list, int count, int hole_percent);
    logic [31:0] next;
    next = (words[list].size() == 0) ? list_expected[list] + 32'd1
                                     : words[list][words[list].size() - 1].seq + 32'd1;
    repeat (count) begin
      if ($urandom_range(0, 99) < hole_percent)
        next += 32'($urandom_range(1, 3));
      append(list, next);
      next++;
    end
  endtask

  task automatic wait_walks(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int s = 0; s < SHARDS; s++)
        busy |= pending[s].active;
    end while ((busy || walk_free != '1) && waited < limit);
    repeat (4) @(posedge clk);
    if (busy)
      mismatch("walks still open at the time limit");
  endtask

  function automatic int listed_total();
    int total;
    total = 0;
    for (int list = 0; list < LISTS; list++)
      total += words[list].size();
    return total;
  endfunction

  function automatic logic [POOL_INDEX_BITS-1:0] link_next(int place);
    logic [LINK_CODE_BITS-1:0] code;
    code = dut.link_memory[place];
    return code[7 +: POOL_INDEX_BITS];
  endfunction

  function automatic logic owner_allocated(int place);
    return (place % 2 == 0) ? dut.owner_even[place / 2].allocated : dut.owner_odd[place / 2].allocated;
  endfunction

  // Every word below the high-water mark is either free or in exactly one
  // list, the free list has the length that POOL_IN_USE leaves, and only
  // the words of lists own an owner-table entry
  function automatic bit pool_intact(string where);
    bit seen [POOL_DEPTH];
    int high_water;
    int free_words;
    int place;
    int faults;
    faults = 0;
    high_water = int'(dut.high_water);
    for (int list = 0; list < LISTS; list++)
      for (int i = 0; i < places[list].size(); i++) begin
        place = places[list][i];
        if (seen[place] || place >= high_water)
          faults++;
        seen[place] = 1'b1;
        if (!owner_allocated(place))
          faults++;
        if (i + 1 < places[list].size() && !bad_link[place] && int'(link_next(place)) != places[list][i + 1])
          faults++;
      end
    free_words = high_water - int'(in_use);
    if (int'(in_use) != listed_total())
      faults++;
    if (free_words > 0 && !dut.linked_free)
      faults++;
    place = int'(dut.free_head);
    for (int n = 0; n < free_words && dut.linked_free; n++) begin
      if (seen[place])
        faults++;
      seen[place] = 1'b1;
      if (owner_allocated(place))
        faults++;
      place = int'(link_next(place));
    end
    for (int i = 0; i < high_water; i++)
      if (!seen[i])
        faults++;
    if (faults != 0)
      $display("  %s: %0d faults in the free list and lists (in use %0d, listed %0d, high water %0d)",
               where, faults, in_use, listed_total(), high_water);
    return faults == 0;
  endfunction

  function automatic bit counts_match();
    for (int line = 0; line < LINES; line++)
      if (seen_out[line] != want_out[line] || seen_discard[line] != want_discard[line])
        return 1'b0;
    return seen_timer_full == want_timer_full;
  endfunction

  task automatic show_counts();
    $display("  out %0d/%0d discard %0d/%0d timer full %0d/%0d fills %0d/%0d (seen/reference)",
             sum_lines(seen_out), sum_lines(want_out), sum_lines(seen_discard), sum_lines(want_discard),
             seen_timer_full, want_timer_full, fills_seen, fills_expected);
  endtask

  function automatic logic [31:0] head_seq(int list);
    return words[list][0].seq;
  endfunction

  // Flip bits of a word's link group, as a stored error would
  task automatic flip_link(int place, int bit_a, int bit_b);
    logic [LINK_CODE_BITS-1:0] code;
    @(negedge clk);
    code = dut.link_memory[place];
    code[bit_a] = !code[bit_a];
    if (bit_b >= 0)
      code[bit_b] = !code[bit_b];
    dut.link_memory[place] = code;
  endtask

  task automatic flip_record(int place, int position);
    @(negedge clk);
    dut.record_memory[place][position] = !dut.record_memory[place][position];
  endtask

  task automatic random_walk(int shard);
    int list;
    int kind_pick;
    int tries;
    logic [31:0] e;
    logic [31:0] s;
    tries = 0;
    do begin
      list = $urandom_range(0, TRAFFIC_FIRST - 1);
      tries++;
    end while ((list_busy[list] || words[list].size() == 0) && tries < 100);
    if (list_busy[list] || words[list].size() == 0)
      return;
    kind_pick = $urandom_range(0, 99);
    s = 32'd0;
    if (kind_pick < 35) begin
      e = ($urandom_range(0, 9) < 7) ? head_seq(list) : head_seq(list) - 32'($urandom_range(1, 3));
      walk(list, shard, WALK_RUN, e, s, $urandom_range(0, 9) < 6, 1'b0, $urandom_range(0, 1));
    end else if (kind_pick < 55) begin
      e = head_seq(list) - 32'($urandom_range(1, 5));
      walk(list, shard, WALK_EXPIRE, e, s, $urandom_range(0, 9) < 6, $urandom_range(0, 2) == 0,
           $urandom_range(0, 1));
    end else if (kind_pick < 70) begin
      e = head_seq(list) - 32'($urandom_range(1, 5));
      walk(list, shard, WALK_CAP, e, s, $urandom_range(0, 9) < 6, 1'b0, $urandom_range(0, 1));
    end else if (kind_pick < 90) begin
      s = head_seq(list) + 32'($urandom_range(0, words[list].size() + 3)) - 32'd2;
      walk(list, shard, WALK_FLUSH, s + 32'd1, s, $urandom_range(0, 9) < 6, 1'b0, $urandom_range(0, 1));
    end else begin
      walk(list, shard, WALK_DROP, list_expected[list], s, 1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic clear_counts();
    for (int line = 0; line < LINES; line++) begin
      seen_out[line] = 0;
      seen_discard[line] = 0;
      seen_swept[line] = 0;
      want_swept[line] = 0;
      want_out[line] = 0;
      want_discard[line] = 0;
    end
    seen_timer_full = 0;
    want_timer_full = 0;
    seen_corrected = 0;
    seen_uncorrectable = 0;
    mismatches = 0;
  endtask

  initial begin
    int start_walks;
    int target;

    for (int s = 0; s < SHARDS; s++) begin
      open_at[s] = -1;
      close_seen[s] = 1'b0;
      last_read[s] = -10;
      pending[s].active = 1'b0;
    end
    for (int list = 0; list < LISTS; list++) begin
      list_expected[list] = 32'(10_000 * list + 100);
      list_slot[list] = SLOT_BITS'(70_000 + 13 * list);
      list_tag[list] = '{occupied: 1'b1, quotient: 14'(list), displacement: 5'd0, list_empty: 1'b1,
                         default: '0};
      list_seq[list] = '{expected: list_expected[list], gap_first: 32'd0};
      list_busy[list] = 1'b0;
    end
    clear_counts();
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    $display("walks of each kind, one context, fast fill port");
    build(0, 12, 0);
    walk(0, 0, WALK_RUN, head_seq(0), 0, 1'b1, 1'b0, 1'b0);
    wait_walks(2000);
    build(1, 20, 25);
    walk(1, 1, WALK_RUN, head_seq(1), 0, 1'b1, 1'b0, 1'b0);
    wait_walks(2000);
    build(2, 15, 20);
    walk(2, 2, WALK_EXPIRE, head_seq(2) - 32'd3, 0, 1'b1, 1'b1, 1'b1);
    wait_walks(2000);
    build(3, 15, 20);
    walk(3, 3, WALK_CAP, head_seq(3) - 32'd70_000, 0, 1'b1, 1'b0, 1'b0);
    wait_walks(2000);
    build(4, 25, 30);
    walk(4, 0, WALK_FLUSH, head_seq(4) + 32'd11, head_seq(4) + 32'd10, 1'b1, 1'b0, 1'b0);
    wait_walks(2000);
    build(5, 8, 30);
    walk(5, 1, WALK_FLUSH, head_seq(5) + 32'd100, head_seq(5) + 32'd99, 1'b1, 1'b0, 1'b0);
    wait_walks(2000);
    build(6, 30, 30);
    walk(6, 2, WALK_DROP, list_expected[6], 0, 1'b0, 1'b0, 1'b0);
    wait_walks(2000);
    walk(1, 3, WALK_EXPIRE, head_seq(1) - 32'd1, 0, 1'b1, 1'b0, 1'b0);
    wait_walks(2000);
    show_counts();
    check("walks of each kind match the reference", mismatches == 0 && walks == 8);
    check("count strobes match the reference", counts_match());
    check("free list intact after single walks", pool_intact("single walks"));

    $display("reason-5 loop without a timer entry");
    clear_counts();
    build(7, 40, 40);
    walk(7, 0, WALK_RUN, head_seq(7) - 32'd2, 0, 1'b0, 1'b0, 1'b1);
    build(8, 30, 50);
    walk(8, 1, WALK_EXPIRE, head_seq(8) - 32'd4, 0, 1'b0, 1'b1, 1'b0);
    build(9, 30, 50);
    walk(9, 2, WALK_FLUSH, head_seq(9) + 32'd6, head_seq(9) + 32'd5, 1'b0, 1'b0, 1'b1);
    wait_walks(5000);
    show_counts();
    check("reason-5 loop declares until the list is empty",
          mismatches == 0 && words[7].size() == 0 && words[8].size() == 0 && words[9].size() == 0);
    check("one reason-5 strobe a declaration", counts_match() && want_timer_full > 10);
    check("free list intact after the reason-5 loops", pool_intact("reason-5 loops"));

    $display("four contexts at once, slow fill port with stalls, inserts beside");
    clear_counts();
    ready_percent = 15;
    done_percent = 40;
    open_delay_max = 150;
    start_walks = walks;
    for (int round = 0; round < 400; round++) begin
      // Keep the lists stocked and the sequencer busy
      for (int n = 0; n < 3; n++) begin
        target = $urandom_range(0, TRAFFIC_FIRST - 1);
        if (!list_busy[target] && words[target].size() < 40 && listed_total() < 1700)
          build(target, $urandom_range(1, 12), 25);
      end
      target = $urandom_range(TRAFFIC_FIRST, LISTS - 1);
      if (words[target].size() > 20)
        drain(target);
      else if ($urandom_range(0, 1) == 0)
        insert_sorted(target);
      else
        build(target, 3, 70);
      fill_stall = (round % 50) >= 44;
      for (int s = 0; s < SHARDS; s++)
        if (walk_free[s] && !pending[s].active)
          random_walk(s);
    end
    fill_stall = 1'b0;
    wait_walks(200_000);
    show_counts();
    $display("  %0d walks, %0d records, at most %0d in one block, read spacing faults %0d", walks - start_walks,
             sent_total, most_records, read_gap_faults);
    check("four contexts match the reference with a slow, stalling port", mismatches == 0 && walks - start_walks > 300);
    check("count strobes and timer fills match the reference", counts_match() && fills_seen == fills_expected);
    check("no context reads twice within 3 cycles", read_gap_faults == 0);
    check("free list intact after concurrent walks", pool_intact("concurrent walks"));
    ready_percent = 100;
    done_percent = 100;
    open_delay_max = 40;

    $display("one-word walks beside inserts that walk their list");
    clear_counts();
    start_walks = walks;
    while (words[TRAFFIC_FIRST].size() < 40)
      build(TRAFFIC_FIRST, 10, 70);
    for (int round = 0; round < 150; round++) begin
      for (int s = 0; s < SHARDS; s++)
        if (walk_free[s] && !pending[s].active) begin
          if (words[s].size() < 3)
            build(s, 6, 60);
          walk(s, s, WALK_RUN, head_seq(s), 0, 1'b1, 1'b0, 1'b0);
        end
      insert_sorted(TRAFFIC_FIRST);
      if (words[TRAFFIC_FIRST].size() > 120)
        drain(TRAFFIC_FIRST);
    end
    wait_walks(20_000);
    $display("  %0d walks", walks - start_walks);
    check("one-word walks and sorted inserts match the reference", mismatches == 0 && counts_match());
    check("free list intact after one-word walks", pool_intact("one-word walks"));

    $display("uncorrectable and corrected link words");
    clear_counts();
    for (int list = 10; list < 14; list++)
      while (words[list].size() > 0) begin
        walk(list, 0, WALK_DROP, list_expected[list], 0, 1'b0, 1'b0, 1'b0);
        wait_walks(3000);
      end
    clear_counts();
    build(10, 12, 0);
    bad_link[places[10][5]] = 1'b1;
    flip_link(places[10][5], 20, 21);
    walk(10, 0, WALK_RUN, head_seq(10), 0, 1'b1, 1'b0, 1'b0);
    wait_walks(3000);
    check("walk ends at an uncorrectable link, list kept from that word",
          mismatches == 0 && words[10].size() == 7 && seen_uncorrectable == 1);
    walk(10, 1, WALK_RUN, head_seq(10), 0, 1'b0, 1'b0, 1'b0);
    wait_walks(3000);
    check("no reason-5 declaration past an uncorrectable link",
          mismatches == 0 && words[10].size() == 7 && seen_uncorrectable == 2 && seen_timer_full == 0);
    build(11, 10, 0);
    flip_link(places[11][3], 30, -1);
    walk(11, 2, WALK_RUN, head_seq(11), 0, 1'b1, 1'b0, 1'b0);
    wait_walks(3000);
    check("corrected link word walked and counted once", mismatches == 0 && words[11].size() == 0
          && seen_corrected == 1 && seen_uncorrectable == 2);
    flip_link(places[10][0], 20, 21);
    bad_link[places[10][0]] = 1'b0;
    walk(10, 3, WALK_DROP, list_expected[10], 0, 1'b0, 1'b0, 1'b0);
    wait_walks(3000);
    check("repaired list dropped whole", mismatches == 0 && words[10].size() == 0 && counts_match());

    // A head read that release 1.1 made in the insert or the peek is
    // counted there, so the walker counts a corrected head as 1.1 did
    seen_corrected = 0;
    build(12, 6, 0);
    flip_record(places[12][0], 100);
    walk(12, 0, WALK_EXPIRE, head_seq(12) - 32'd2, 0, 1'b1, 1'b0, 1'b0);
    wait_walks(3000);
    check("expiry counts its head twice, as the peek and the run did", mismatches == 0 && seen_corrected == 2);
    seen_corrected = 0;
    build(12, 6, 0);
    flip_record(places[12][0], 7);
    walk(12, 1, WALK_EXPIRE, head_seq(12) - 32'd2, 0, 1'b1, 1'b1, 1'b0);
    wait_walks(3000);
    check("expiry with a shard move counts its head twice too", mismatches == 0 && seen_corrected == 2);
    seen_corrected = 0;
    build(12, 6, 0);
    flip_record(places[12][0], 250);
    walk(12, 2, WALK_CAP, head_seq(12) - 32'd2, 0, 1'b1, 1'b0, 1'b0);
    wait_walks(3000);
    check("list cap counts its head once beside the insert", mismatches == 0 && seen_corrected == 1);
    check("free list intact after the link errors", pool_intact("link errors"));

    $display("sweep during back-to-back runs of LIST_CAP - 1 words");
    for (int list = 0; list < LISTS; list++)
      while (words[list].size() > 0)
        if (list >= TRAFFIC_FIRST) begin
          drain(list);
          if (words[list].size() > 0)
            list_expected[list] = words[list][0].seq;
        end else begin
          walk(list, list % SHARDS, WALK_DROP, list_expected[list], 0, 1'b0, 1'b0, 1'b0);
          wait_walks(5000);
        end
    clear_counts();
    build(20, LIST_CAP - 1, 10);
    for (int list = 0; list < 2 * SHARDS; list++)
      build(list, LIST_CAP - 1, 0);
    for (int i = 0; i < words[20].size(); i++)
      want_swept[words[20][i].line[1:0]]++;
    swept_words = words[20].size();
    words[20].delete();
    places[20].delete();
    check("lists of LIST_CAP - 1 words built", in_use == 12'((2 * SHARDS + 1) * (LIST_CAP - 1)));
    ready_percent = 60;
    sweep_cycles = 0;
    sweep_link_writes = 0;
    sweep_splices = 0;

    // Request the sweep halfway through the first runs, so that runs end
    // and the next ones start while it walks
    fork
      for (int list = 0; list < 2 * SHARDS; list++)
        walk(list, list % SHARDS, WALK_RUN, head_seq(list), 0, 1'b1, 1'b0, 1'b0);
      begin
        repeat (700) @(posedge clk);
        @(negedge clk);
        sweep_request = 1'b1;
        sweep_slot = list_slot[20];
        @(negedge clk);
        sweep_request = 1'b0;
        while (!sweeping)
          @(posedge clk);
        sweep_asked = 1'b1;
      end
      while (!sweep_asked || sweeping) begin
        target = $urandom_range(TRAFFIC_FIRST, LISTS - 1);
        if ($urandom_range(0, 1) == 0)
          insert_sorted(target);
        else
          build(target, 1, 0);
      end
    join
    wait_walks(50_000);
    while (sweeping)
      @(posedge clk);
    repeat (20) @(posedge clk);
    sweep_bound = (1028.0 + real'(swept_words) / 2.0) * 5.0 / 4.0 + 10.0;
    $display("  sweep of %0d words took %0d cycles: %0d link writes of the sequencer, %0d walker splices, bound %0.1f",
             swept_words, sweep_cycles, sweep_link_writes, sweep_splices, sweep_bound);
    check("every walk of the runs matches the reference", mismatches == 0 && counts_match());
    check("swept words counted on their lines", seen_swept == want_swept);
    check("sweep within its bound, walks ending beside it",
          sweep_splices >= SHARDS && real'(sweep_cycles) <= sweep_bound && sweep_cycles <= SWEEP_LIMIT
          && sweep_cycles <= 1028 + (swept_words + 1) / 2 + 10 + sweep_link_writes);
    check("free list intact after the sweep", pool_intact("sweep"));

    $display("sweep during back-to-back short walks");
    clear_counts();
    build(21, 60, 10);
    for (int i = 0; i < words[21].size(); i++)
      want_swept[words[21][i].line[1:0]]++;
    swept_words = words[21].size();
    words[21].delete();
    places[21].delete();
    for (int list = 0; list < 2 * SHARDS; list++)
      build(list, 30, 50);
    sweep_cycles = 0;
    sweep_link_writes = 0;
    sweep_splices = 0;
    sweep_asked = 1'b0;
    fork
      begin
        repeat (20) @(posedge clk);
        @(negedge clk);
        sweep_request = 1'b1;
        sweep_slot = list_slot[21];
        @(negedge clk);
        sweep_request = 1'b0;
        while (!sweeping)
          @(posedge clk);
        sweep_asked = 1'b1;
      end
      while (!sweep_asked || sweeping) begin
        for (int s = 0; s < SHARDS; s++) begin
          target = s + SHARDS * $urandom_range(0, 1);
          if (walk_free[s] && !pending[s].active && words[target].size() > 0 && !list_busy[target])
            walk(target, s, WALK_RUN, head_seq(target), 0, 1'b1, 1'b0, 1'b0);
        end
        @(posedge clk);
      end
    join
    wait_walks(20_000);
    while (sweeping)
      @(posedge clk);
    repeat (20) @(posedge clk);
    sweep_bound = (1028.0 + real'(swept_words) / 2.0) * 5.0 / 4.0 + 10.0;
    $display("  sweep of %0d words took %0d cycles: %0d link writes of the sequencer, %0d walker splices, bound %0.1f",
             swept_words, sweep_cycles, sweep_link_writes, sweep_splices, sweep_bound);
    check("short walks beside the sweep match the reference", mismatches == 0 && counts_match()
          && seen_swept == want_swept);
    check("sweep within its bound under many walks", sweep_splices > 50
          && real'(sweep_cycles) <= sweep_bound
          && sweep_cycles <= 1028 + (swept_words + 1) / 2 + 10 + sweep_link_writes);
    check("free list intact after the second sweep", pool_intact("second sweep"));
    ready_percent = 100;

    $display("state reset in the middle of walks");
    clear_counts();
    for (int list = 0; list < 2 * SHARDS; list++)
      if (words[list].size() < 30)
        build(list, 40, 20);
    ready_percent = 10;
    for (int s = 0; s < SHARDS; s++)
      walk(s, s, WALK_RUN, head_seq(s), 0, 1'b1, 1'b0, 1'b0);
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    block_open = '0;
    for (int s = 0; s < SHARDS; s++) begin
      open_at[s] = -1;
      pending[s].active = 1'b0;
      got_records[s].delete();
    end
    for (int list = 0; list < LISTS; list++) begin
      words[list].delete();
      places[list].delete();
      list_busy[list] = 1'b0;
    end
    for (int i = 0; i < (1 << TIMER_INDEX_BITS); i++)
      fill_expect_set[i] = 1'b0;
    repeat (3) @(negedge clk);
    check("ports closed during reset", !walk_ready && walk_free == '0 && !cmd_ready && !fill_valid);
    rst = 1'b0;
    ready_percent = 100;
    append(0, list_expected[0] + 32'd1);
    check("insert in the first cycle after reset", words[0].size() == 1);
    check("no walk, record or completion left after reset", walk_free == '1 && !fill_valid && !done_valid
          && in_use == 12'd1);
    build(0, 5, 0);
    walk(0, 2, WALK_RUN, head_seq(0), 0, 1'b1, 1'b0, 1'b0);
    wait_walks(2000);
    check("walk after reset matches the reference", mismatches == 0 && words[0].size() == 0 && counts_match());
    check("free list intact after reset", pool_intact("reset"));

    $display("done");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("RESULT PASS tb_walker");
    else $display("RESULT FAIL tb_walker");
    $finish;
  end

  initial begin
    #100ms;
    $display("RESULT FAIL tb_walker timed out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
