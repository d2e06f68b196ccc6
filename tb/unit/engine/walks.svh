// List walks beside the sequencer

  int evictions = 0;
  int stale_reads = 0;
  int taken_walk_slots = 0;
  int wait_cycles = 0;

  always @(posedge clk)
    if (!rst) begin
      if (dut.decide_state.name() == "DECIDE_WAIT")
        wait_cycles++;
      if (dut.evicting)
        evictions++;
      if (dut.decide_state.name() == "DECIDE_SELECT" && !dut.walk_wait && !dut.key_found && dut.current_stale)
        stale_reads++;
      if (dut.decide_state.name() == "DECIDE_SELECT" && !dut.walk_wait && !dut.key_found && dut.walk_taken
          && !dut.slot_found && (dut.current_scan_end.name() == "SCAN_EMPTY" || dut.relocated))
        taken_walk_slots++;
    end

  // Catch a completion taken while its context's entry is still held,
  // outside the sequencer's wait on the walker, or before the decision that
  // opened its walk has finished
  always @(posedge clk)
    if (!rst && dut.completion_take) begin
      if (dut.completion_valid[dut.done_shard]
          && !(dut.evict_window && !dut.completion_unwritten[dut.done_shard]))
        fail($sformatf("completion of context %0d taken while its entry is held", dut.done_shard));
      if (dut.opening && dut.opening_context == dut.done_shard)
        fail($sformatf("completion of context %0d taken before its walk's decision finished",
                       dut.done_shard));
    end

  // Start a key with a pending list of count records, 3 up
  task automatic pending_list(logic [32:0] key, int count);
    send(key, 32'd1);
    for (int s = 3; s < 3 + count; s++)
      send(key, 32'(s));
  endtask

  // A run that meets a pool word with a double-bit error in its link stops
  // there, sends none of that word, and leaves the list from it pending.
  // The case runs first, so the pool hands out words 0 up in order.
  task automatic link_case();
    logic [32:0] key = {1'b1, 32'd750_000};
    int uncorrectable_before;

    pending_list(key, 4);
    drain("walks: four records pending");
    dut.pool.link_memory[2][20] = ~dut.pool.link_memory[2][20];
    dut.pool.link_memory[2][30] = ~dut.pool.link_memory[2][30];
    link_lost[key] = 32'd5;
    $display("walks: planted bits 20 and 30 of the link of pool word 2 at cycle %0d", cycle);
    uncorrectable_before = seen_uncorrectable;
    send(key, 32'd2);
    drain("walks: run stops at an unreadable link");
    if (seen_uncorrectable == uncorrectable_before)
      fail("walks: the unreadable link was not counted in ECC_UNCORRECTABLE");
  endtask

  // An insert that finds the pool full while a walk that will free words is
  // open waits for the frees (design review W4, case A)
  task automatic pool_wait_case();
    logic [32:0] key [13];
    int waits_before;
    int last_list;

    for (int i = 0; i < 13; i++)
      key[i] = {1'b1, 32'd710_000 + 32'(i)};
    last_list = POOL_WORDS - 2 - pool_used - 10 * (int'(list_cap) - 1);
    for (int i = 0; i < 10; i++)
      pending_list(key[i], int'(list_cap) - 1);
    pending_list(key[10], last_list);
    pending_list(key[11], 1);
    send(key[12], 32'd1);
    drain("walks: pool one word from full", 400_000);
    if (pool_used != POOL_WORDS - 1)
      fail($sformatf("walks: %0d pool words in use, the case needs %0d", pool_used, POOL_WORDS - 1));

    waits_before = seen_pool_wait;
    send(key[10], 32'd2);
    send(key[11], 32'd4);
    send(key[12], 32'd3);
    drain("walks: insert waits for a walk's frees");
    if (seen_pool_wait == waits_before)
      fail("walks: no insert waited for the pool while a walk was open");
    for (int i = 0; i < 13; i++)
      if (i != 10)
        send(key[i], 32'd2);
    drain("walks: every list released", 400_000);
  endtask

  // A slot whose walk is open counts as taken at the end of a scan, so a key
  // that passes it unreadable is placed after it instead of recovered in
  // it (design review W3). Nine decisions push the walk's own decision out
  // of the recent decisions before the plant.
  task automatic walk_open_slot_case();
    logic [32:0] owner = colliding[316];
    logic [32:0] other = colliding[317];
    logic [19:0] address;
    int slot;
    int taken_before;

    pending_list(owner, 150);
    drain("walks: 150 records pending on the walk-open slot");
    slot = instruments[owner].slot;
    address = {20'(slot) << 1};
    taken_before = taken_walk_slots;
    send(owner, 32'd2);
    for (int i = 0; i < 9; i++)
      send({1'b0, 32'd720_000 + 32'(i)}, 32'd1);
    sram.memory[address][21] = ~sram.memory[address][21];
    sram.memory[address][43] = ~sram.memory[address][43];
    $display("walks: planted bits 21 and 43 of beat 0 in slot %05x at cycle %0d", slot, cycle);
    send(other, 32'd10);
    drain("walks: a key passes the walk-open slot");
    if (taken_walk_slots == taken_before)
      fail("walks: no scan ended on the walk-open slot");
    if (!instruments.exists(other) || instruments[other].slot != slot + 1)
      fail($sformatf("walks: the scoreboard did not place the second key in slot %05x", slot + 1));
    for (int i = 0; i < 3; i++) begin
      send(owner, next_seq(owner));
      send(other, next_seq(other));
    end
    drain("walks: both keys after the completion");
  endtask

  // Two new keys of one home slot a ring apart, while walks on two other
  // shards complete between their decisions (design review W1). The later
  // key must find the slot taken by the earlier one.
  task automatic ring_case(int round, int spacing);
    logic [32:0] first = colliding[318 + 2 * round];
    logic [32:0] second = colliding[319 + 2 * round];
    logic [32:0] walked [2];

    walked[0] = {1'b0, 32'd730_000 + 32'(round)};
    walked[1] = {1'b1, 32'd730_500 + 32'(round)};
    write_shard(walked[0], 2'd1);
    write_shard(walked[1], 2'd2);
    pending_list(walked[0], 1);
    pending_list(walked[1], 1);
    drain($sformatf("walks: ring %0d set up", round));
    send(walked[0], 32'd2);
    send(walked[1], 32'd2);
    idle(spacing);
    send(first, 32'd1);
    for (int i = 0; i < 6; i++)
      send({1'b1, 32'd731_000 + 32'(10 * round + i)}, 32'd1);
    send(second, 32'd1);
    drain($sformatf("walks: ring %0d, two keys of one home %0d cycles after two walks", round, spacing));
    if (instruments[second].slot != instruments[first].slot + 1)
      fail($sformatf("walks: ring %0d, second key in slot %05x, want %05x", round, instruments[second].slot,
                     instruments[first].slot + 1));
  endtask

  // A walk that completes while its context's entry is still held, with
  // the sequencer waiting on it. The held entry is replaced, and the
  // operation behind, which read its slot before the held completion was
  // written, reads it again. It is sent late enough that the first walk's
  // decision is no longer among the newest, so it is not a follower.
  task automatic eviction_case();
    logic [32:0] walked [2];
    int evictions_before;
    int stale_before;

    walked[0] = {1'b0, 32'd740_001};
    walked[1] = {1'b0, 32'd740_002};
    write_shard(walked[0], 2'd0);
    write_shard(walked[1], 2'd0);
    pending_list(walked[0], 30);
    pending_list(walked[1], 1);
    drain("walks: two keys on shard 0 set up");
    evictions_before = evictions;
    stale_before = stale_reads;
    send(walked[0], 32'd2);
    for (int i = 0; i < 7; i++)
      send({1'b1, 32'd741_000 + 32'(i)}, 32'd1);
    send(walked[1], 32'd2);
    send(walked[1], 32'd4);
    idle(30);
    send(walked[0], 32'd33);
    drain("walks: held completion replaced");
    if (evictions == evictions_before)
      fail("walks: no held completion was replaced");
    if (stale_reads == stale_before)
      fail("walks: no operation read its slot again after the held completion was replaced");
  endtask

  task automatic walks_test();
    pace = PACE_STALLS;
    gap_timeout_us <= 32'd3000;
    idle(4);
    link_case();
    eviction_case();
    walk_open_slot_case();
    for (int round = 0; round < 10; round++)
      ring_case(round, 8 * round);
    pool_wait_case();

    // Check that every cycle of the same-key wait is counted
    if (wait_cycles == 0)
      fail("walks: no operation waited for the open walk of its key");
    else if (seen_same_key_wait != wait_cycles)
      fail($sformatf("walks: %0d cycles of same-key wait, %0d counted in count_same_key_wait", wait_cycles,
                     seen_same_key_wait));
    $display("walks: %0d held completions replaced, %0d operations read again, %0d scans found a walk-open slot taken",
             evictions, stale_reads, taken_walk_slots);
  endtask
