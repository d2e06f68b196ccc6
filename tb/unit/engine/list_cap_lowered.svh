// LIST_CAP lowered below a pending list

  localparam logic [32:0] LOWERED_KEY = {1'b0, 32'd7};
  localparam int LOWERED_RUN = 104;
  localparam int LOWERED_OTHERS = 40;

  // Records of the watched key and of the other keys, as published
  record_t lowered_seen [$];
  logic [32:0] lowered_other [LOWERED_OTHERS];
  bit lowered_watch_others = 1'b0;
  int lowered_other_seen [SHARDS];

  function automatic void list_cap_published(logic [1:0] shard, record_t r);
    logic [32:0] key = {r.line[1], r.instrument};
    if (key == LOWERED_KEY)
      lowered_seen.push_back(r);
    if (lowered_watch_others && r.kind == KIND_UPDATE)
      foreach (lowered_other[i])
        if (lowered_other[i] == key)
          lowered_other_seen[shard]++;
  endfunction

  // Offer the next record only once the engine takes records again, so a
  // stopped engine fails here instead of at the run's time-out
  task automatic lowered_wait_ready(string phase, int limit, output bit stopped);
    int waited = 0;
    while (!in_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #1;
    stopped = !in_ready;
    if (stopped)
      fail($sformatf("%s: input not ready for %0d cycles, the engine has stopped", phase, limit));
  endtask

  // Check the watched key's records: 1000 FIRST, 1001, the run flagged
  // DEFERRED, then 1106 and no notice
  function automatic void lowered_order_check(int last);
    int index = 0;
    int wrong = 0;
    for (int s = 1000; s <= last; s++) begin
      logic [7:0] flags;
      flags = (s == 1000) ? 8'h01 : (s >= 1002 && s < 1002 + LOWERED_RUN) ? 8'h02 : 8'h00;
      if (index >= lowered_seen.size()) begin
        fail($sformatf("list cap lowered: %0d of key 7's records published, sequence %0d missing",
                       lowered_seen.size(), s));
        return;
      end
      if (lowered_seen[index].kind != KIND_UPDATE || lowered_seen[index].seq != 32'(s)
          || lowered_seen[index].flags != flags) begin
        if (wrong < 5)
          fail($sformatf("list cap lowered: key 7 record %0d is kind %0d seq %0d flags %h, want update %0d flags %h",
                         index, lowered_seen[index].kind, lowered_seen[index].seq,
                         lowered_seen[index].flags, s, flags));
        wrong++;
      end
      index++;
    end
    checks++;
    if (lowered_seen.size() != index)
      fail($sformatf("list cap lowered: key 7 published %0d records, want %0d", lowered_seen.size(), index));
    else if (wrong == 0)
      $display("list cap lowered: key 7 published 1000 to %0d in order, %0d flagged DEFERRED", last,
               last >= 1002 + LOWERED_RUN - 1 ? LOWERED_RUN : 0);
  endfunction

  task automatic list_cap_lowered_test();
    bit stopped;
    int picked [SHARDS];
    int count;

    pace = PACE_STALLS;
    fill_bounded = 1'b1;
    gap_timeout_us <= 32'd3000;
    idle(4);

    // Insert key 7 with 1000 on both venue X lines
    send(LOWERED_KEY, 32'd1000, 1'b0, 0);
    send(LOWERED_KEY, 32'd1000, 1'b0, 1);
    drain("list cap lowered: key 7 inserted", 20_000);

    // Hold 1002 to 1105 behind the hole at 1001, in packets of 30 every 14 us
    for (int s = 1002; s < 1002 + LOWERED_RUN; s++) begin
      send(LOWERED_KEY, 32'(s), 1'b0, 0);
      if ((s - 1002) % 30 == 29)
        idle(STATE_CYCLES_PER_US * 14);
    end
    drain("list cap lowered: 104 records pending", 40_000);
    checks++;
    if (pool_in_use != 12'(LOWERED_RUN) || pool_used != LOWERED_RUN)
      fail($sformatf("list cap lowered: %0d pool words in use, model %0d, want %0d", pool_in_use, pool_used,
                     LOWERED_RUN));

    // Lower LIST_CAP to 3, then fill the hole 5 us later
    list_cap <= 32'd3;
    log_op("list_cap 3");
    idle(STATE_CYCLES_PER_US * 5);
    $display("list cap lowered: LIST_CAP 3 with %0d records pending, filling 1001 at cycle %0d",
             pool_in_use, cycle);
    send(LOWERED_KEY, 32'd1001, 1'b0, 0);
    drain("list cap lowered: fill releases the run", 20_000);
    lowered_order_check(1001 + LOWERED_RUN);
    checks++;
    if (pool_in_use != 0)
      fail($sformatf("list cap lowered: POOL_IN_USE %0d after the run, want 0", pool_in_use));
    if (drain_missed) begin
      fail("list cap lowered: the run did not finish, later updates not sent");
      return;
    end

    // Pick ten keys of each shard, from both venues
    foreach (picked[k])
      picked[k] = 0;
    count = 0;
    for (int id = 0; count < LOWERED_OTHERS; id++) begin
      logic [32:0] key;
      int shard;
      key = {1'(id), 32'd800_000 + 32'(id)};
      shard = int'(table_entry(16'(key_hash(key) >> 17)));
      if (picked[shard] < LOWERED_OTHERS / SHARDS) begin
        lowered_other[count] = key;
        count++;
        picked[shard]++;
      end
    end

    // Send 1106 100 us later, then two updates of each other key
    idle(STATE_CYCLES_PER_US * 100);
    lowered_watch_others = 1'b1;
    lowered_wait_ready("list cap lowered: update 1106", 20_000, stopped);
    if (stopped)
      return;
    send(LOWERED_KEY, 32'd1106, 1'b0, 0);
    for (int round = 0; round < 2; round++)
      foreach (lowered_other[i]) begin
        lowered_wait_ready("list cap lowered: traffic on every shard", 20_000, stopped);
        if (stopped)
          return;
        send(lowered_other[i], 32'd1 + 32'(round), 1'b0, 0);
      end
    drain("list cap lowered: every later update", 40_000);

    lowered_order_check(1106);
    checks++;
    begin
      int total = 0;
      for (int k = 0; k < SHARDS; k++) begin
        total += lowered_other_seen[k];
        if (lowered_other_seen[k] == 0)
          fail($sformatf("list cap lowered: shard %0d sent none of the later updates", k));
      end
      $display("list cap lowered: later updates by shard %0d %0d %0d %0d, POOL_IN_USE %0d",
               lowered_other_seen[0], lowered_other_seen[1], lowered_other_seen[2], lowered_other_seen[3],
               pool_in_use);
      if (total != 2 * LOWERED_OTHERS)
        fail($sformatf("list cap lowered: %0d of %0d later updates of other keys published", total,
                       2 * LOWERED_OTHERS));
    end
    if (pool_in_use != 0)
      fail($sformatf("list cap lowered: POOL_IN_USE %0d at the end, want 0", pool_in_use));
  endtask
