// Walks beside the sequencer

  // Count walker transfers and the engine's wait strobes
  int walk_requests = 0;
  int walk_completions = 0;
  int same_key_wait_cycles = 0;
  int pool_wait_cycles = 0;
  int walk_full_cycles = 0;
  int room_wait_cycles = 0;
  int completion_cycles [SHARDS][$];

  always @(posedge clk)
    if (!rst) begin
      if (dut.pool.walker.walk_valid && dut.pool.walker.walk_ready)
        walk_requests++;
      if (dut.pool.walker.done_valid && dut.pool.walker.done_ready) begin
        walk_completions++;
        completion_cycles[int'(dut.pool.walker.done_shard)].push_back(cycle);
      end
      same_key_wait_cycles += int'(count_same_key_wait);
      pool_wait_cycles += int'(count_pool_wait);
      walk_full_cycles += int'(count_walk_full);
      room_wait_cycles += int'(count_room_wait);
    end

  // A MAC that starts on a block's first record and then sends one record
  // every 26 cycles (288 ns) needs record i of the block by 26 i cycles after
  // the first. A fill later than that is a cycle in which the MAC waits on a
  // reserved entry. The model leaves out the frame headers and the records
  // queued ahead of the block, which only give the walker more time.
  localparam int RECORD_CYCLES = 26;

  int block_start [SHARDS];
  int block_fills [SHARDS];
  int reserved_waits = 0;
  int reserved_worst = 0;

  initial
    for (int shard = 0; shard < SHARDS; shard++) begin
      block_start[shard] = -1;
      block_fills[shard] = 0;
    end

  always @(posedge clk)
    if (!rst && fill_valid && fill_ready) begin
      int shard;
      int behind;
      shard = int'(fill_shard);
      if (fill_close) begin
        block_start[shard] = -1;
      end else begin
        if (block_start[shard] < 0) begin
          block_start[shard] = cycle;
          block_fills[shard] = 0;
        end
        behind = cycle - (block_start[shard] + block_fills[shard] * RECORD_CYCLES);
        if (behind > 0) begin
          reserved_waits += behind;
          if (behind > reserved_worst)
            reserved_worst = behind;
        end
        block_fills[shard]++;
      end
    end

  // Give a key a pending list of count records behind a hole at E
  task automatic pend(logic [32:0] key, int count);
    logic [31:0] e;
    e = next_seq(key);
    for (int i = 1; i <= count; i++)
      send(key, e + 32'(i));
  endtask

  function automatic logic [1:0] shard_of(logic [32:0] key);
    return table_entry(16'(key_hash(key) >> 17));
  endfunction

  // Drain a phase that must have asked for walks, and require every walk
  // to have completed
  task automatic walk_drain(string phase, int requests_before);
    drain(phase, 100_000);
    if (walk_requests != walk_completions)
      fail($sformatf("%s: %0d walks requested, %0d completed", phase, walk_requests, walk_completions));
    if (walk_requests == requests_before)
      fail($sformatf("%s: no walk was requested", phase));
  endtask

  // Design review W1: two new keys of one home slot decided seven places
  // apart in the ring, while walks on shards 1 and 2 complete between them.
  // The second key must find the first one's slot taken and the first keeps
  // its slot, so both of their next updates leave without FIRST. The walks
  // grow from 2 and 5 words to 24 and 27 over twelve trials, so that the
  // completions land at every point of the ring.
  task automatic walk_ring_case();
    logic [32:0] walker_key [2];
    logic [32:0] ring [6];
    int requests_before;

    pace = PACE_STALLS;
    walker_key[0] = {1'b0, 32'd900_001};
    walker_key[1] = {1'b1, 32'd900_002};
    write_shard(walker_key[0], 2'd1);
    write_shard(walker_key[1], 2'd2);
    for (int k = 0; k < 2; k++)
      send(walker_key[k], 32'd1);
    for (int i = 0; i < 6; i++) begin
      ring[i] = {1'(i % 2), 32'd900_100 + 32'(i)};
      send(ring[i], 32'd1);
    end
    drain("walk ring: keys placed");

    for (int trial = 0; trial < 12; trial++) begin
      logic [32:0] first;
      logic [32:0] second;
      first = colliding[77 + 2 * trial];
      second = colliding[78 + 2 * trial];
      pend(walker_key[0], 2 + 2 * trial);
      pend(walker_key[1], 5 + 2 * trial);
      drain($sformatf("walk ring %0d: lists of %0d and %0d", trial, 2 + 2 * trial, 5 + 2 * trial));

      // Fill both lists, then the ring of eight decisions
      requests_before = walk_requests;
      pace = PACE_BEHIND;
      send(walker_key[0], next_seq(walker_key[0]));
      send(walker_key[1], next_seq(walker_key[1]));
      send(first, 32'd1);
      for (int i = 0; i < 6; i++)
        send(ring[i], next_seq(ring[i]));
      send(second, 32'd1);
      walk_drain($sformatf("walk ring %0d: two completions inside the ring", trial), requests_before);

      // Both keys keep their own slots
      pace = PACE_STALLS;
      send(first, 32'd2);
      send(second, 32'd2);
      drain($sformatf("walk ring %0d: next updates of both keys", trial));
    end
  endtask

  // Design review W3: a double-bit error in beat 0 of a slot whose walk is
  // open. The slot holds K, whose fill asks for a walk of LIST_CAP - 1 words,
  // and K's entry leaves the table of recent decisions. The error is planted
  // while the walk is open, and M, a new key of the same home, scans past it.
  // The open walk counts as another key's slot, so M is placed in the next
  // slot as a new key, K's whole run leaves, nothing is recovered or swept,
  // and K's completion writes the slot whole.
  task automatic walk_lost_beat_case();
    logic [32:0] owner;
    logic [32:0] scanner;
    int slot;
    int errors_before;
    int notices_before;
    int losses_before;
    int swept_before;
    int requests_before;
    logic [19:0] address;

    pace = PACE_STALLS;
    owner = colliding[305];
    scanner = colliding[306];
    send(owner, 32'd1);
    drain("walk lost beat: owner placed");
    pend(owner, int'(list_cap) - 1);
    drain("walk lost beat: list of LIST_CAP - 1");
    slot = instruments[owner].slot;
    address = {20'(slot) << 1};

    requests_before = walk_requests;
    send(owner, next_seq(owner));
    for (int i = 0; i < 9; i++)
      send({1'b1, 32'd910_000 + 32'(i)}, 32'd1);
    if (dut.pool.walker.walk_free[shard_of(owner)])
      fail("walk lost beat: the walk ended before the plant, so the case does not reach an open walk");
    sram.memory[address][21] = ~sram.memory[address][21];
    sram.memory[address][43] = ~sram.memory[address][43];
    $display("walk lost beat: planted bits 21 and 43 of beat 0 in slot %05x at cycle %0d", slot, cycle);

    errors_before = seen_uncorrectable;
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    swept_before = seen_pool_swept;
    send(scanner, 32'd10);
    walk_drain("walk lost beat: scan past a slot with an open walk", requests_before);
    if (seen_uncorrectable - errors_before != 1)
      fail($sformatf("walk lost beat: %0d uncorrectable reads, want 1 from the scan during the walk",
                     seen_uncorrectable - errors_before));
    if (seen_state_notices != notices_before || expect_state_losses != losses_before)
      fail($sformatf("walk lost beat: %0d state-lost notices, want none", seen_state_notices - notices_before));
    if (seen_pool_swept != swept_before)
      fail($sformatf("walk lost beat: %0d words swept, want none", seen_pool_swept - swept_before));
    if (instruments[scanner].slot != slot + 1)
      fail($sformatf("walk lost beat: the scoreboard placed the scanning key in slot %05x, not %05x",
                     instruments[scanner].slot, slot + 1));

    // The completion left beat 0 readable
    errors_before = seen_uncorrectable;
    for (int i = 0; i < 3; i++) begin
      send(owner, next_seq(owner));
      send(scanner, next_seq(scanner));
    end
    drain("walk lost beat: updates of both keys after the completion");
    if (seen_uncorrectable != errors_before)
      fail($sformatf("walk lost beat: %0d uncorrectable reads after the completion, want none",
                     seen_uncorrectable - errors_before));
  endtask

  // Design review W2: updates of a key whose walk is open wait at their turn.
  // The key's next update and a new gap of it come right behind its fill,
  // and another key on another shard behind those. The key's records leave
  // in order after its run, the sequencer counts the wait, and the other key
  // is decided only after the completion.
  task automatic walk_same_key_case();
    logic [32:0] hot;
    logic [32:0] other;
    logic [31:0] e;
    int requests_before;
    int wait_before;
    int completions_before;
    int other_id;

    pace = PACE_STALLS;
    hot = {1'b0, 32'd930_001};
    other = {1'b1, 32'd930_002};
    write_shard(hot, 2'd0);
    write_shard(other, 2'd2);
    send(hot, 32'd1);
    send(other, 32'd1);
    drain("walk same key: keys placed");
    pend(hot, 150);
    drain("walk same key: list of 150");

    requests_before = walk_requests;
    wait_before = same_key_wait_cycles;
    completions_before = completion_cycles[0].size();
    e = next_seq(hot);
    send(hot, e);
    send(hot, e + 151);
    send(hot, e + 153);
    other_id = packet;
    send(other, next_seq(other));
    send(hot, e + 152);
    walk_drain("walk same key: next update and a new gap behind the fill", requests_before);
    if (same_key_wait_cycles == wait_before)
      fail("walk same key: no cycle counted in count_same_key_wait");
    if (completion_cycles[0].size() == completions_before)
      fail("walk same key: no completion on shard 0");
    else if (!release_cycle.exists(other_id) || release_cycle[other_id] <= completion_cycles[0][completions_before])
      fail($sformatf("walk same key: the other key left at cycle %0d, before the run's completion at %0d",
                     release_cycle.exists(other_id) ? release_cycle[other_id] : -1,
                     completion_cycles[0][completions_before]));
    $display("walk same key: %0d cycles of same-key wait", same_key_wait_cycles - wait_before);
  endtask

  // A MAC never waits on a reserved entry of a run: four runs of LIST_CAP - 1
  // on the four shards at once, then one run while the sequencer inserts into
  // the middle of another key's long list, each insert walking about 100 words
  // on the pool's read port.
  task automatic walk_mac_case();
    logic [32:0] run_key [SHARDS];
    logic [32:0] sorted;
    logic [31:0] e;
    int requests_before;
    int waits_before;

    pace = PACE_STALLS;
    for (int shard = 0; shard < SHARDS; shard++) begin
      run_key[shard] = {1'(shard % 2), 32'd940_000 + 32'(shard)};
      write_shard(run_key[shard], 2'(shard));
      send(run_key[shard], 32'd1);
    end
    drain("walk MAC: keys placed");
    for (int shard = 0; shard < SHARDS; shard++)
      pend(run_key[shard], int'(list_cap) - 1);
    drain("walk MAC: four lists of LIST_CAP - 1");

    requests_before = walk_requests;
    waits_before = reserved_waits;
    for (int shard = 0; shard < SHARDS; shard++)
      send(run_key[shard], next_seq(run_key[shard]));
    walk_drain("walk MAC: four runs at once", requests_before);
    if (reserved_waits != waits_before)
      fail($sformatf("walk MAC: four runs at once: a MAC waited %0d cycles on reserved entries, at most %0d in a row",
                     reserved_waits - waits_before, reserved_worst));

    // A long list that later inserts must walk into
    sorted = {1'b1, 32'd940_010};
    write_shard(sorted, 2'd1);
    send(sorted, 32'd1);
    drain("walk MAC: sorted key placed");
    e = next_seq(sorted);
    send(sorted, e + 150);
    for (int i = 1; i < 100; i++)
      send(sorted, e + 32'(i));
    pend(run_key[0], int'(list_cap) - 1);
    drain("walk MAC: run list and a list of 100 to insert into");

    requests_before = walk_requests;
    waits_before = reserved_waits;
    send(run_key[0], next_seq(run_key[0]));
    for (int i = 100; i < 150; i++)
      send(sorted, e + 32'(i));
    walk_drain("walk MAC: run beside inserts into the middle of a long list", requests_before);
    if (reserved_waits != waits_before)
      fail($sformatf("walk MAC: run beside inserts: a MAC waited %0d cycles on reserved entries, at most %0d in a row",
                     reserved_waits - waits_before, reserved_worst));
  endtask

  // An uncorrectable link word met by the walker. The walk stops at that word
  // and completes. The records ahead of it leave, its own record does not,
  // the list keeps it as its head with the words behind it, the error is
  // counted once and the context walks again. The gap timeout is raised, so
  // that the kept list does not expire within the test.
  task automatic walk_link_error_case();
    logic [32:0] broken;
    logic [32:0] next_walk;
    logic [31:0] e;
    logic [1:0] shard;
    int found;
    int hits;
    int errors_before;
    int requests_before;
    int kept;
    record_t kept_records [$];

    pace = PACE_STALLS;
    gap_timeout_us <= 32'd3000;
    broken = {1'b0, 32'd950_001};
    next_walk = {1'b1, 32'd950_002};
    write_shard(broken, 2'd3);
    write_shard(next_walk, 2'd3);
    send(broken, 32'd1);
    send(next_walk, 32'd1);
    drain("walk link error: keys placed");
    e = next_seq(broken);
    pend(broken, 20);
    drain("walk link error: list of 20");

    // Find the word of e + 8 by its instrument and sequence, record bits
    // 183:152 and 143:112, and invert two bits of its next index
    found = -1;
    hits = 0;
    for (int index = 0; index < POOL_WORDS; index++)
      if (dut.pool.record_memory[index][183:152] == broken[31:0]
          && dut.pool.record_memory[index][143:112] == e + 32'd8) begin
        found = index;
        hits++;
      end
    if (hits != 1) begin
      fail($sformatf("walk link error: %0d pool words hold sequence %0d, want 1", hits, e + 32'd8));
      return;
    end
    dut.pool.link_memory[found][8] = ~dut.pool.link_memory[found][8];
    dut.pool.link_memory[found][9] = ~dut.pool.link_memory[found][9];
    $display("walk link error: planted bits 8 and 9 of the link of pool word %0d at cycle %0d", found, cycle);

    // The scoreboard releases the whole list. Give e + 8 and the records
    // behind it back to the list, with the timer entry that the completion
    // fills in.
    errors_before = seen_uncorrectable;
    requests_before = walk_requests;
    shard = shard_of(broken);
    send(broken, e);
    kept = 0;
    while (expected_out[shard].size() > 0 && expected_out[shard][$].instrument == broken[31:0]
           && !seq_less(expected_out[shard][$].seq, e + 32'd8)) begin
      record_t r;
      r = expected_out[shard].pop_back();
      r.flags = 8'h00;
      kept_records.push_front(r);
      expect_out[int'(r.line[1:0])]--;
      kept++;
    end
    if (kept != 13)
      fail($sformatf("walk link error: %0d records held back from the scoreboard, want 13", kept));
    instruments[broken].pending = kept_records;
    instruments[broken].expected = e + 32'd8;
    pool_used += kept;
    timer_key.push_back(broken);
    timer_expected.push_back(e + 32'd8);
    walk_drain("walk link error: walk stops at the broken link", requests_before);
    if (seen_uncorrectable - errors_before != 1)
      fail($sformatf("walk link error: %0d uncorrectable reads, want 1", seen_uncorrectable - errors_before));

    // The context of the shard walks again
    pend(next_walk, 30);
    drain("walk link error: list of 30 on the same shard");
    requests_before = walk_requests;
    send(next_walk, next_seq(next_walk));
    walk_drain("walk link error: next walk on the same shard", requests_before);
  endtask

  task automatic walk_test();
    walk_ring_case();
    walk_lost_beat_case();
    walk_same_key_case();
    walk_mac_case();
    walk_link_error_case();
    $display("walk: %0d walks, %0d cycles of same-key wait, %0d of pool-full wait, %0d waiting for a walk context, %0d for room",
             walk_requests, same_key_wait_cycles, pool_wait_cycles, walk_full_cycles, room_wait_cycles);
    $display("walk: MACs waited %0d cycles on reserved entries, at most %0d in a row", reserved_waits,
             reserved_worst);
  endtask
