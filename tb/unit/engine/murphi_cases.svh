// Model-checker counterexamples of release 1.2

  // Expiries and completions by slot, and the reads of one watched SRAM word
  int expiry_at [int];
  int completion_at [int];
  logic [19:0] read_order [$];
  int          watch_address = -1;
  logic [71:0] watch_word;
  int          watch_issued [$];
  int          watch_returned [$];
  bit          watch_changed [$];
  int          watch_written [$];

  always @(posedge clk)
    if (rst) begin
      read_order.delete();
    end else begin
      if (engine_tap::expiry_taken)
        expiry_at[int'(engine_tap::expiry_slot)] = cycle;
      if (dut.done_valid && dut.done_ready)
        completion_at[int'(dut.done_slot)] = cycle;
      if (sram_read_valid) begin
        logic [19:0] address;
        address = read_order.pop_front();
        if (int'(address) == watch_address) begin
          watch_returned.push_back(cycle);
          watch_changed.push_back(sram_read_data != watch_word);
        end
      end
      if (sram_cmd_valid && sram_cmd_write && int'(sram_cmd_address) == watch_address)
        watch_written.push_back(cycle);
      if (sram_cmd_valid && !sram_cmd_write) begin
        read_order.push_back(sram_cmd_address);
        if (int'(sram_cmd_address) == watch_address)
          watch_issued.push_back(cycle);
      end
    end

  // Watch the reads of beat 0 of a slot from now on, and whether each
  // returns the word that the slot holds now
  function automatic void watch(int slot);
    watch_address = slot << 1;
    watch_word = sram.memory[20'(slot << 1)];
    watch_issued.delete();
    watch_returned.delete();
    watch_changed.delete();
    watch_written.delete();
  endfunction

  // Invert two data bits of beat 0 of a slot
  function automatic void flip_beat0(int slot);
    sram.memory[20'(slot << 1)][21] = ~sram.memory[20'(slot << 1)][21];
    sram.memory[20'(slot << 1)][43] = ~sram.memory[20'(slot << 1)][43];
  endfunction

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(posedge clk);
    #1;
  endtask

  // Offer a record so that it is accepted in the given cycle, one after the
  // offer on an idle engine
  task automatic offer_at(int target);
    wait_cycle(target - 1);
  endtask

  // Send and return the acceptance cycle
  task automatic send_at(output int accepted, input logic [32:0] key, input logic [31:0] seq,
                         input logic [7:0] kind = KIND_UPDATE);
    int id;
    id = packet;
    send(key, seq, 1'b0, 0, '0, kind);
    accepted = accept_cycle[id];
  endtask

  function automatic logic [13:0] quotient_of(logic [32:0] key);
    logic [32:0] hash;
    hash = key_hash(key);
    return hash[32:19];
  endfunction

  function automatic int home_of(logic [32:0] key);
    logic [32:0] hash;
    hash = key_hash(key);
    return int'(hash[18:0]);
  endfunction

  // Require a slot in the SRAM to hold a key at a displacement
  task automatic slot_holds(string phase, int slot, logic [32:0] key);
    slot_tag_t tag;
    tag = sram.memory[20'(slot << 1)][71:8];
    if (!tag.occupied || tag.quotient != quotient_of(key)
        || int'(tag.displacement) != (slot - home_of(key) + (1 << SLOT_BITS)) % (1 << SLOT_BITS))
      fail($sformatf("%s: slot %05x holds quotient %04x at displacement %0d, want instrument %0d", phase, slot,
                     tag.quotient, tag.displacement, key[31:0]));
  endtask

  // Require a key's slot in the SRAM to hold E, no list and its flag
  task automatic slot_settled(string phase, logic [32:0] key, logic [31:0] expected);
    slot_tag_t tag;
    slot_seq_t seq;
    int slot;
    if (!instruments.exists(key)) begin
      fail($sformatf("%s: instrument %0d has no slot in the scoreboard", phase, key[31:0]));
      return;
    end
    slot = instruments[key].slot;
    slot_holds(phase, slot, key);
    tag = sram.memory[20'(slot << 1)][71:8];
    seq = sram.memory[20'(slot << 1) | 20'd1][71:8];
    if (!tag.list_empty)
      fail($sformatf("%s: slot %05x keeps a list from pool word %0d to %0d, want none", phase, slot,
                     tag.list_head, tag.list_tail));
    if (seq.expected != expected)
      fail($sformatf("%s: slot %05x holds E = %0d, want %0d", phase, slot, seq.expected, expected));
    if (tag.recovering != instruments[key].recovering)
      fail($sformatf("%s: slot %05x holds flag %0d, want %0d", phase, slot, tag.recovering,
                     instruments[key].recovering));
    if (pool_in_use != 12'(pool_used))
      fail($sformatf("%s: POOL_IN_USE %0d, want %0d", phase, pool_in_use, pool_used));
  endtask

  // End a sweep once a phase has not drained, because the scoreboard no
  // longer follows the design after that and each later phase would wait
  // out its whole limit
  function automatic bit stuck(string test);
    if (drain_missed)
      $display("%s: stopped after a phase that did not drain", test);
    return drain_missed;
  endfunction

  // Push the recent decisions out with sixteen inserts of other keys
  int stranger = 0;

  task automatic push_out(string phase);
    for (int i = 0; i < 16; i++)
      send({1'b1, 32'd980_000 + 32'(stranger++)}, 32'd1);
    drain({phase, ": sixteen other keys"});
  endtask

  // Snapshot flush that ends before its own write-back. A burst of 7 down to
  // 1 inserts leaves its write-backs queued ahead of the snapshot's, and the
  // flush frees 103 and 104 and sends no run. The gap timeout is 20 us, which
  // leaves the order of every step as in the case.
  task automatic flush_write_back_test();
    pace = PACE_STALLS;
    set_recovery(2'b01);
    for (int burst = 7; burst >= 1; burst--) begin
      logic [32:0] key;
      string phase;
      int discards_before;
      int recoveries_before;
      int expiries_before;

      key = (burst == 7) ? {1'b0, 32'd3638} : {1'b0, 32'd961_000 + 32'(burst)};
      phase = $sformatf("flush write-back, burst of %0d", burst);
      send(key, 32'd99, 1'b0, 0);
      idle(100);
      expiries_before = seen_expiry;
      send(key, 32'd101, 1'b0, 0);
      idle(STATE_CYCLES_PER_US * (int'(gap_timeout_us) + 5));
      drain({phase, ": expiry and run 101"});

      discards_before = seen_discard[0];
      recoveries_before = seen_recovery;
      send(key, 32'd103, 1'b0, 0);
      idle(100);
      send(key, 32'd104, 1'b0, 0);
      idle(100);
      for (int i = 0; i < burst; i++)
        send({1'b0, 32'd962_000 + 32'(10 * burst + i)}, 32'd1, 1'b0, 0);
      send_snapshot(key, 32'd104, 1'b0, 0);
      send(key, 32'd105, 1'b0, 0);
      drain({phase, ": snapshot flush behind the burst"});
      if (seen_discard[0] - discards_before != 2)
        fail($sformatf("%s: GAP_DISCARDS %0d on line 0, want 2", phase, seen_discard[0] - discards_before));
      if (seen_recovery - recoveries_before != 1)
        fail($sformatf("%s: RECOVERIES %0d, want 1", phase, seen_recovery - recoveries_before));
      if (seen_expiry - expiries_before != 1)
        fail($sformatf("%s: TIMER_EXPIRIES %0d, want 1", phase, seen_expiry - expiries_before));
      slot_settled(phase, key, 32'd106);

      // The next update reads the slot from the SRAM
      push_out(phase);
      send(key, 32'd106, 1'b0, 0);
      drain({phase, ": next update from the SRAM"});
      slot_settled({phase, ", next update"}, key, 32'd107);
      if (stuck("flush write-back"))
        break;
    end
    set_recovery(2'b00);
  endtask

  // Design review V2: an update that recovers its own slot after a lost beat
  // 1 drops a one-word list (WALK_DROP), which frees its word without waiting
  // for a block, so its completion comes a few cycles after the decision.
  // The completion must reach the SRAM after that decision's write-back.
  int drop_fill;

  task automatic drop_case(string phase, logic [32:0] key, int burst, logic [32:0] walked [3], int offset);
    int notices_before;
    int losses_before;
    int discards_before;
    int accepted;
    int slot;
    logic [31:0] expected [3];

    send(key, 32'd10, 1'b0, 0);
    send(key, 32'd12, 1'b0, 0);
    for (int k = 0; k < 3 && offset > -1000; k++) begin
      expected[k] = next_seq(walked[k]);
      for (int i = 1; i <= 20; i++)
        send(walked[k], expected[k] + 32'(i), 1'b0, 0);
    end
    drain({phase, ": lists pending"});
    plant_double(instruments[key].slot, 1'b1, 20, 50);

    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    discards_before = seen_discard[0];
    slot = instruments[key].slot;
    watch(slot);
    completion_at.delete(slot);
    if (offset > -1000) begin
      for (int k = 0; k < 3; k++)
        completion_at.delete(instruments[walked[k]].slot);
      send_at(drop_fill, walked[0], expected[0]);
      send(walked[1], expected[1], 1'b0, 0);
      send(walked[2], expected[2], 1'b0, 0);
      offer_at(drop_fill + offset);
    end
    for (int i = 0; i < burst; i++)
      send({1'b1, 32'd964_000 + 32'(stranger++)}, 32'd1, 1'b0, 0);
    send_at(accepted, key, 32'd13);
    drain({phase, ": recovery drops the list"});
    lost_check(phase, notices_before, 1, losses_before);
    if (seen_discard[0] - discards_before != 1)
      fail($sformatf("%s: GAP_DISCARDS %0d on line 0, want 1", phase, seen_discard[0] - discards_before));
    if (!completion_at.exists(slot) || watch_written.size() == 0)
      fail($sformatf("%s: no completion or no write of slot %05x", phase, slot));
    else if (watch_written[$] <= completion_at[slot])
      fail($sformatf("%s: the last write of slot %05x came at cycle %0d, before its completion at %0d", phase,
                     slot, watch_written[$], completion_at[slot]));
    else
      $display("drop write-back: %s: %0d writes of beat 0, the last %0d cycles after acceptance and %0d after the completion",
               phase, watch_written.size(), watch_written[$] - accepted, watch_written[$] - completion_at[slot]);
    slot_settled(phase, key, 32'd14);

    push_out(phase);
    send(key, 32'd14, 1'b0, 0);
    drain({phase, ": next update from the SRAM"});
    slot_settled({phase, ", next update"}, key, 32'd15);
  endtask

  // The drop behind 0 to 7 inserts back to back, as in the case, then with
  // the completions of three walks on the other shards, which take the SRAM
  // write path ahead of decision write-backs, in the cycles around it. The
  // first pass measures when those completions come after their fills.
  task automatic drop_write_back_test();
    logic [32:0] walked [3];
    int first_done;

    pace = PACE_STALLS;
    gap_timeout_us <= 32'd200;
    for (int k = 0; k < 3; k++)
      walked[k] = {1'b0, 32'd963_100 + 32'(k)};
    for (int burst = 0; burst <= 7; burst++) begin
      drop_case($sformatf("drop write-back, burst of %0d", burst), {1'b0, 32'd963_000 + 32'(burst)}, burst,
                walked, -1000);
      if (stuck("drop write-back"))
        return;
    end

    for (int k = 0; k < 3; k++) begin
      write_shard(walked[k], 2'(k + 1));
      send(walked[k], 32'd1, 1'b0, 0);
    end
    drain("drop write-back: walked keys placed");
    first_done = 1 << 30;
    write_shard({1'b0, 32'd963_200}, 2'd0);
    drop_case("drop write-back, right behind three fills", {1'b0, 32'd963_200}, 0, walked, 0);
    for (int k = 0; k < 3; k++)
      if (!completion_at.exists(instruments[walked[k]].slot))
        fail($sformatf("drop write-back: no completion of slot %05x", instruments[walked[k]].slot));
      else if (completion_at[instruments[walked[k]].slot] < first_done)
        first_done = completion_at[instruments[walked[k]].slot];
    first_done -= drop_fill;
    $display("drop write-back: first of three completions %0d cycles after the fills", first_done);
    for (int lead = 44; lead >= 0; lead--) begin
      logic [32:0] key;
      key = {1'b0, 32'd963_300 + 32'(lead)};
      write_shard(key, 2'd0);
      drop_case($sformatf("drop write-back, accepted %0d cycles before three completions", lead), key, 0, walked,
                first_done - lead);
      if (stuck("drop write-back"))
        break;
    end
  endtask

  // Design review V1: two walks on one context a few decisions apart, with
  // the second fill offered 0 to 8 cycles later than in the case
  task automatic walks_back_to_back_test();
    pace = PACE_STALLS;
    gap_timeout_us <= 32'd1000;
    for (int delay = 0; delay <= 8; delay++) begin
      logic [32:0] first;
      logic [32:0] second;
      logic [32:0] other;
      string phase;
      int same_before;
      int full_before;

      // One instrument
      first = {1'b0, 32'd965_000 + 32'(10 * delay)};
      other = {1'b0, 32'd965_001 + 32'(10 * delay)};
      write_shard(first, 2'd0);
      write_shard(other, 2'd1);
      phase = $sformatf("walks back to back, one instrument, second fill %0d cycles later", delay);
      same_before = seen_same_key_wait;
      send(first, 32'd100, 1'b0, 0);
      idle(100);
      send(first, 32'd102, 1'b0, 0);
      idle(100);
      send(first, 32'd101, 1'b0, 0);
      send(first, 32'd104, 1'b0, 0);
      idle(delay);
      send(first, 32'd103, 1'b0, 0);
      send(first, 32'd105, 1'b0, 0);
      idle(800);
      send(other, 32'd1, 1'b0, 0);
      drain(phase, 20_000);
      if (seen_same_key_wait == same_before)
        fail($sformatf("%s: no same-key wait counted", phase));
      slot_settled(phase, first, 32'd106);

      // Two instruments on one shard
      first = {1'b0, 32'd965_002 + 32'(10 * delay)};
      second = {1'b0, 32'd965_003 + 32'(10 * delay)};
      other = {1'b0, 32'd965_004 + 32'(10 * delay)};
      write_shard(first, 2'd0);
      write_shard(second, 2'd0);
      write_shard(other, 2'd1);
      phase = $sformatf("walks back to back, two instruments, second fill %0d cycles later", delay);
      same_before = seen_same_key_wait;
      full_before = seen_walk_full;
      send(first, 32'd200, 1'b0, 0);
      idle(20);
      send(second, 32'd100, 1'b0, 0);
      idle(80);
      send(first, 32'd202, 1'b0, 0);
      idle(20);
      send(second, 32'd102, 1'b0, 0);
      idle(180);
      send(first, 32'd201, 1'b0, 0);
      idle(delay);
      send(second, 32'd101, 1'b0, 0);
      send(second, 32'd103, 1'b0, 0);
      idle(700);
      send(other, 32'd1, 1'b0, 0);
      drain(phase, 20_000);
      if (seen_same_key_wait == same_before)
        fail($sformatf("%s: no same-key wait counted", phase));
      if (seen_walk_full == full_before)
        fail($sformatf("%s: no wait for a walker context counted", phase));
      slot_settled(phase, first, 32'd203);
      slot_settled(phase, second, 32'd104);
      if (stuck("walks back to back"))
        break;
    end
  endtask

  // Finding 3 of the pipeline model: the key's next update offered from 12
  // cycles before to 12 after its expiry walk's completion on an idle
  // engine, and 10,000 after. The first pass at 10,000 measures the
  // completion's distance from the expiry. The gap timeout is 20 us.
  task automatic stale_walk_entry_test();
    int offsets [$];
    int measured;

    pace = PACE_STALLS;
    offsets.push_back(10_000);
    for (int d = -12; d <= 12; d++)
      offsets.push_back(d);
    foreach (offsets[i]) begin
      logic [32:0] key;
      string phase;
      int slot;
      int expiry;
      int offered;
      int expiries_before;

      key = (i == 0) ? {1'b0, 32'd3638} : {1'b0, 32'd966_000 + 32'(i)};
      phase = $sformatf("stale walk entry, update %0d cycles from the completion", offsets[i]);
      send(key, 32'd99, 1'b0, 0);
      idle(100);
      expiries_before = seen_expiry;
      send(key, 32'd101, 1'b0, 0);
      slot = instruments[key].slot;
      expiry_at.delete(slot);
      completion_at.delete(slot);
      while (!expiry_at.exists(slot))
        @(posedge clk);
      expiry = expiry_at[slot];
      if (i == 0) begin
        while (!completion_at.exists(slot))
          @(posedge clk);
        measured = completion_at[slot] - expiry;
        $display("stale walk entry: completion %0d cycles after the expiry", measured);
      end
      offer_at(expiry + measured + offsets[i]);
      send_at(offered, key, 32'd102);
      drain(phase);
      if (!completion_at.exists(slot))
        fail($sformatf("%s: no completion of slot %05x", phase, slot));
      else
        $display("stale walk entry: update accepted %0d cycles from the completion", offered - completion_at[slot]);
      if (seen_expiry - expiries_before != 1)
        fail($sformatf("%s: TIMER_EXPIRIES %0d, want 1", phase, seen_expiry - expiries_before));
      slot_settled(phase, key, 32'd103);
      if (stuck("stale walk entry"))
        break;
    end
  endtask

  // Finding 4 of the pipeline model. Holder A at home h, owner C at h + 1,
  // and B, a new key of home h, behind its own discarded snapshot. C's
  // update reads h + 1 clean, the error lands d cycles after that read
  // returns, and B's stream read of h + 1 then meets it. B is recovered in
  // h + 1, and C's update must scan again and be placed at h + 2 with
  // FIRST.
  localparam int FOUND_OFFSETS = 12;

  task automatic found_slot_test();
    pace = PACE_STALLS;
    set_recovery(2'b01);
    for (int d = 0; d < FOUND_OFFSETS; d++) begin
      logic [32:0] holder;
      logic [32:0] scanner;
      logic [32:0] owner;
      string phase;
      int slot;
      int errors_before;
      int notices_before;
      int losses_before;
      int discards_before;
      int snapshot_line;

      holder = (d == 0) ? {1'b0, 32'd4387} : colliding[338 + 3 * d];
      scanner = (d == 0) ? {1'b0, 32'd3638} : colliding[339 + 3 * d];
      owner = (d == 0) ? {1'b0, 32'd6059} : colliding[340 + 3 * d];
      phase = $sformatf("found slot recovered, error %0d cycles after the owner's read", d);
      send(holder, 32'd10, 1'b0, 0);
      idle(100);
      send(owner, 32'd20, 1'b0, 0);
      drain({phase, ": holder and owner placed"});
      push_out(phase);
      slot = instruments[owner].slot;
      if (slot != instruments[holder].slot + 1)
        fail($sformatf("%s: owner in slot %05x, not next to the holder", phase, slot));

      // The scoreboard takes the error as landing inside the window
      errors_before = seen_uncorrectable;
      notices_before = seen_state_notices;
      losses_before = expect_state_losses;
      // Read the discard on the snapshot's line. Later offsets take
      // colliding keys of either venue, and copy 0 of venue Y is line 2.
      snapshot_line = 2 * int'(scanner[32]);
      discards_before = seen_snapshot_discard[snapshot_line];
      watch(slot);
      send_snapshot(scanner, 32'd5, 1'b0, 0);
      lost_beat0[slot] = 1'b1;
      send(scanner, 32'd5, 1'b0, 0);
      send(owner, 32'd21, 1'b0, 0);
      while (watch_returned.size() < 2)
        @(posedge clk);
      idle(d);
      flip_beat0(slot);
      $display("found slot: planted bits 21 and 43 of beat 0 in slot %05x at cycle %0d, %0d after the owner's read returned",
               slot, cycle, cycle - watch_returned[1]);
      drain({phase, ": scanner recovered, owner behind it"});
      if (watch_changed.size() < 3 || watch_changed[1] || !watch_changed[2])
        fail($sformatf("%s: the error missed its window (%0d reads of the slot, the owner's %s, the scanner's %s)",
                       phase, watch_changed.size(), (watch_changed.size() > 1 && !watch_changed[1]) ? "clean" : "bad",
                       (watch_changed.size() > 2 && watch_changed[2]) ? "bad" : "clean"));
      else
        $display("found slot: the scanner's read of slot %05x issued %0d cycles after the owner's read returned",
                 slot, watch_issued[2] - watch_returned[1]);
      lost_check(phase, notices_before, 1, losses_before);
      if (seen_uncorrectable == errors_before)
        fail($sformatf("%s: no uncorrectable read counted", phase));
      if (seen_snapshot_discard[snapshot_line] - discards_before != 1)
        fail($sformatf("%s: line %0d SNAPSHOT_DISCARDS %0d, want 1", phase, snapshot_line,
                       seen_snapshot_discard[snapshot_line] - discards_before));
      slot_holds(phase, slot - 1, holder);
      slot_holds(phase, slot, scanner);
      slot_holds(phase, slot + 1, owner);

      // Each key keeps its slot
      push_out(phase);
      send(scanner, 32'd6, 1'b0, 0);
      send(owner, 32'd22, 1'b0, 0);
      send(holder, 32'd11, 1'b0, 0);
      drain({phase, ": next updates of all three"});
      if (stuck("found slot"))
        break;
    end
    set_recovery(2'b00);
  endtask

  // Design review W1: two new keys A and B of one home slot seven places
  // apart in the ring, while runs of 8 records on shards 0 and 1 complete
  // 2 to 160 cycles after their fills
  task automatic pushes_insert_test();
    logic [32:0] walked [2];

    pace = PACE_STALLS;
    walked[0] = {1'b0, 32'd967_007};
    walked[1] = {1'b0, 32'd967_010};
    write_shard(walked[0], 2'd0);
    write_shard(walked[1], 2'd1);
    send(walked[0], 32'd100, 1'b0, 0);
    idle(10);
    send(walked[1], 32'd200, 1'b0, 0);
    drain("completions between inserts: walked keys placed");
    for (int trial = 0; trial < 27; trial++) begin
      logic [32:0] first;
      logic [32:0] second;
      logic [31:0] expected [2];
      string phase;
      int fill;
      int spacing;

      spacing = 2 + 6 * trial;
      first = (trial == 0) ? {1'b0, 32'd3638} : colliding[374 + 2 * trial];
      second = (trial == 0) ? {1'b0, 32'd4387} : colliding[375 + 2 * trial];
      phase = $sformatf("completions between inserts, G - F = %0d", spacing);
      for (int k = 0; k < 2; k++) begin
        expected[k] = next_seq(walked[k]);
        for (int i = 1; i <= 8; i++)
          send(walked[k], expected[k] + 32'(i), 1'b0, 0);
      end
      drain({phase, ": two runs of 8 pending"});

      send_at(fill, walked[0], expected[0]);
      send(walked[1], expected[1], 1'b0, 0);
      offer_at(fill + spacing);
      send(first, 32'd1, 1'b0, 0);
      for (int i = 0; i < 6; i++)
        send({1'(i % 2), 32'd967_100 + 32'(10 * trial + i)}, 32'd1, 1'b0, 0);
      send(second, 32'd1, 1'b0, 0);
      drain({phase, ": A, six others and B"});
      slot_holds(phase, instruments[first].slot, first);
      if (instruments[second].slot != instruments[first].slot + 1)
        fail($sformatf("%s: the scoreboard placed B in slot %05x, not after A", phase, instruments[second].slot));
      slot_holds(phase, instruments[first].slot + 1, second);
      for (int k = 0; k < 2; k++)
        slot_settled(phase, walked[k], expected[k] + 32'd9);

      send(first, 32'd2, 1'b0, 0);
      send(second, 32'd2, 1'b0, 0);
      drain({phase, ": next updates of A and B"});
      if (stuck("completions between inserts"))
        break;
    end
  endtask

  // Design review W2: an update of a key whose run of 100 records is walked,
  // with another key's update on an idle shard right behind it. Then runs of
  // one record, with the update 1 to 12 cycles after the fill.
  task automatic update_during_run_test();
    logic [32:0] hot;
    logic [32:0] other;

    pace = PACE_STALLS;
    gap_timeout_us <= 32'd1000;
    hot = {1'b0, 32'd968_007};
    other = {1'b0, 32'd968_010};
    write_shard(hot, 2'd0);
    write_shard(other, 2'd1);
    send(hot, 32'd100, 1'b0, 0);
    idle(20);
    send(other, 32'd300, 1'b0, 0);
    idle(80);
    for (int s = 102; s <= 201; s++) begin
      send(hot, 32'(s), 1'b0, 0);
      idle(19);
    end
    drain("update during run: 100 records pending");

    for (int trial = 0; trial <= 12; trial++) begin
      logic [31:0] e;
      string phase;
      int fill;
      int wait_before;
      int hot_id;
      int other_id;
      int slot;

      e = next_seq(hot);
      if (trial > 0) begin
        send(hot, e + 32'd1, 1'b0, 0);
        drain($sformatf("update during run %0d: one record pending", trial));
      end
      phase = (trial == 0) ? "update during run: run of 100"
                           : $sformatf("update during run: run of 1, update %0d cycles after the fill", trial);
      slot = instruments[hot].slot;
      completion_at.delete(slot);
      wait_before = seen_same_key_wait;
      send_at(fill, hot, e);
      offer_at(fill + ((trial == 0) ? 9 : trial));
      hot_id = packet;
      send(hot, e + ((trial == 0) ? 32'd101 : 32'd2), 1'b0, 0);
      other_id = packet;
      send(other, next_seq(other), 1'b0, 0);
      drain(phase, 20_000);
      if (!release_cycle.exists(hot_id) || !release_cycle.exists(other_id))
        fail($sformatf("%s: an update on arrival was not written", phase));
      else if (release_cycle[other_id] < release_cycle[hot_id])
        fail($sformatf("%s: the other key was written at cycle %0d, before the walked key's update at %0d",
                       phase, release_cycle[other_id], release_cycle[hot_id]));
      if (trial == 0) begin
        if (!completion_at.exists(slot))
          fail($sformatf("%s: no completion of slot %05x", phase, slot));
        else if (release_cycle.exists(other_id) && release_cycle[other_id] <= completion_at[slot])
          fail($sformatf("%s: the other key was written at cycle %0d, before the completion at %0d", phase,
                         release_cycle[other_id], completion_at[slot]));
        if (seen_same_key_wait - wait_before < 250)
          fail($sformatf("%s: %0d cycles of same-key wait, want at least 250", phase,
                         seen_same_key_wait - wait_before));
        $display("update during run: %0d cycles of same-key wait", seen_same_key_wait - wait_before);
      end
      slot_settled(phase, hot, next_seq(hot));
      if (stuck("update during run"))
        break;
    end
  endtask

  // Design review W3: K at h + 1 with a run of 199 records walked, an error
  // in K's beat 0 200 cycles after the fill, and M, a new key of home h,
  // offered 0 to 1,200 cycles later. Then M's read of h + 1 is placed in each
  // of the 12 cycles before the completion, from the distances measured in
  // the first pass. The gap timeout is 200 us, longer than the list lives.
  task automatic unreadable_walk_slot_test();
    int offsets [$];
    int to_completion;
    int to_read;

    pace = PACE_STALLS;
    set_recovery(2'b01);
    gap_timeout_us <= 32'd200;
    for (int d = 0; d <= 1200; d += 100)
      offsets.push_back(d);
    for (int j = 1; j <= 12; j++)
      offsets.push_back(-j);
    foreach (offsets[i]) begin
      logic [32:0] holder;
      logic [32:0] scanner;
      logic [32:0] owner;
      string phase;
      int slot;
      int fill;
      int offered;
      int errors_before;
      int notices_before;
      int losses_before;
      int swept_before;
      int discards_before;
      bit open;

      holder = (i == 0) ? {1'b0, 32'd4387} : colliding[428 + 3 * i];
      scanner = (i == 0) ? {1'b0, 32'd3638} : colliding[429 + 3 * i];
      owner = (i == 0) ? {1'b0, 32'd6059} : colliding[430 + 3 * i];
      phase = (offsets[i] >= 0) ? $sformatf("unreadable walk slot, M %0d cycles after the error", offsets[i])
                                : $sformatf("unreadable walk slot, M's read %0d cycles before the completion",
                                            -offsets[i]);
      send(holder, 32'd10, 1'b0, 0);
      idle(20);
      send(owner, 32'd100, 1'b0, 0);
      idle(80);
      for (int s = 102; s <= 300; s++) begin
        send(owner, 32'(s), 1'b0, 0);
        idle(19);
      end
      drain({phase, ": 199 records pending"});
      slot = instruments[owner].slot;
      if (slot != instruments[holder].slot + 1)
        fail($sformatf("%s: owner in slot %05x, not next to the holder", phase, slot));

      errors_before = seen_uncorrectable;
      notices_before = seen_state_notices;
      losses_before = expect_state_losses;
      swept_before = seen_pool_swept;
      discards_before = seen_discard[0] + seen_discard[1];
      completion_at.delete(slot);
      send_at(fill, owner, 32'd101);
      for (int k = 0; k < 9; k++)
        send({1'b1, 32'd969_000 + 32'(10 * i + k)}, 32'd1, 1'b0, 0);
      wait_cycle(fill + 200);
      open = !dut.walk_free[instruments[owner].shard];
      if (!open)
        fail($sformatf("%s: the walk ended before the error, so the case does not reach an open walk", phase));
      flip_beat0(slot);
      watch(slot);
      if (offsets[i] >= 0)
        offer_at(fill + 201 + offsets[i]);
      else
        offer_at(fill + to_completion - to_read + offsets[i]);
      send_at(offered, scanner, 32'd1);
      drain({phase, ": M scans past K's slot"});
      if (!completion_at.exists(slot) || watch_issued.size() == 0) begin
        fail($sformatf("%s: no completion of slot %05x or no read of it by M", phase, slot));
      end else begin
        if (i == 0) begin
          to_completion = completion_at[slot] - fill;
          to_read = watch_issued[0] - offered;
        end
        $display("unreadable walk slot: M's read of slot %05x %0d cycles from the completion, %s",
                 slot, watch_issued[0] - completion_at[slot], watch_changed[0] ? "rewritten" : "unreadable");
        if (offsets[i] < 0 && watch_issued[0] - completion_at[slot] != offsets[i])
          fail($sformatf("%s: M's read came %0d cycles from the completion, not %0d", phase,
                         watch_issued[0] - completion_at[slot], offsets[i]));
      end
      if (seen_state_notices != notices_before || expect_state_losses != losses_before)
        fail($sformatf("%s: %0d state-lost notices, want none", phase, seen_state_notices - notices_before));
      if (seen_pool_swept != swept_before)
        fail($sformatf("%s: POOL_SWEPT %0d, want 0", phase, seen_pool_swept - swept_before));
      if (seen_discard[0] + seen_discard[1] != discards_before)
        fail($sformatf("%s: GAP_DISCARDS rose by %0d, want 0", phase,
                       seen_discard[0] + seen_discard[1] - discards_before));
      if (watch_changed.size() > 0 && !watch_changed[0] && seen_uncorrectable == errors_before)
        fail($sformatf("%s: M read the error and no uncorrectable read was counted", phase));
      slot_holds(phase, slot + 1, scanner);
      slot_settled(phase, owner, 32'd301);

      // K's completion wrote its slot whole
      errors_before = seen_uncorrectable;
      push_out(phase);
      send(owner, 32'd301, 1'b0, 0);
      drain({phase, ": K after its completion"});
      if (seen_uncorrectable != errors_before)
        fail($sformatf("%s: %0d uncorrectable reads after the completion", phase, seen_uncorrectable - errors_before));
      if (stuck("unreadable walk slot"))
        break;
    end
    set_recovery(2'b00);
  endtask
