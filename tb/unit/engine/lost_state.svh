// Lost instrument state

  localparam logic [31:0] GAP_STATE_LOST = 32'd6;

  // Slots whose beat 0 holds a planted double-bit error, and their count of
  // recoveries
  bit lost_beat0 [int];
  bit lost_beat1 [logic [32:0]];
  int expect_state_losses = 0;
  int seen_state_notices = 0;

  int filler = 0;

  // Give up on a phase after 20,000 cycles, so that a design that misses
  // still reaches the later phases
  task automatic lost_drain(string phase);
    drain(phase, 20_000);
  endtask

  // Invert two bits of one beat of a slot in the SRAM model. Sixteen inserts
  // of other keys go first, because an operation on a key among the engine's
  // recent decisions takes their copy and never reads the planted beat.
  task automatic plant_double(int slot, bit beat, int first_bit, int second_bit);
    logic [19:0] address = {20'(slot) << 1} | 20'(beat);
    for (int i = 0; i < 16; i++)
      send({1'b1, 32'd800_000 + 32'(filler++)}, 32'd1);
    lost_drain("lost: sixteen other keys before the plant");
    sram.memory[address][first_bit] = ~sram.memory[address][first_bit];
    sram.memory[address][second_bit] = ~sram.memory[address][second_bit];
    if (beat == 1'b0)
      lost_beat0[slot] = 1'b1;
    else
      lost_beat1[slot_owner[slot]] = 1'b1;
    $display("lost: planted bits %0d and %0d of beat %0d in slot %05x at cycle %0d", first_bit,
             second_bit, beat, slot, cycle);
  endtask

  // Restart an instrument from this update in the given slot
  function automatic void recover(Instrument inst, record_t r, logic [1:0] shard);
    move_check(inst, shard, r);
    emit(shard, notice(r, r.seq, 32'd0, GAP_STATE_LOST));
    if (snapshot_recovery[inst.key[32]])
      inst.recovering = 1'b1;
    r.flags = 8'h01;
    emit(shard, r);
    expect_out[int'(r.line[1:0])]++;
    expect_state_losses++;
    inst.expected = r.seq + 1;
    inst.gap_first = r.seq;
    inst.gap_length = 16'd0;
  endfunction

  // Handle an update whose scan meets a lost slot. Returns 1 when the update
  // is settled here, 0 when the ordinary rules apply.
  function automatic bit lost_state_record(record_t r);
    logic [32:0] key = {r.line[1], r.instrument};
    logic [32:0] hash = key_hash(key);
    int home = int'(hash[18:0]);
    int line = int'(r.line[1:0]);
    bit late = r.flags[FLAG_LATE];
    logic [1:0] shard = table_entry(hash[32:17]);
    int first_lost = -1;
    int first_displacement = 0;
    int found = -1;
    int d;
    Instrument inst;

    if (lost_beat0.size() == 0 && !lost_beat1.exists(key))
      return 1'b0;

    // Scan as the engine does, passing lost slots as another key's
    for (d = 0; d < PROBE_LIMIT; d++) begin
      int p = (home + d) % (1 << SLOT_BITS);
      if (lost_beat0.exists(p)) begin
        if (first_lost < 0) begin
          first_lost = p;
          first_displacement = d;
        end
        continue;
      end
      if (!slot_owner.exists(p))
        break;
      if (slot_owner[p] == key) begin
        found = p;
        break;
      end
    end
    accept_probes[record_id(r)] = (d < PROBE_LIMIT) ? d + 1 : PROBE_LIMIT;
    accept_home[record_id(r)] = home;

    // Own slot found with beat 1 lost
    if (found >= 0) begin
      if (!lost_beat1.exists(key))
        return 1'b0;
      if (late) begin
        expect_discard[line]++;
        return 1'b1;
      end
      inst = instruments[key];
      foreach (inst.pending[i]) begin
        expect_discard[int'(inst.pending[i].line[1:0])]++;
        pool_used--;
      end
      inst.pending.delete();
      lost_beat1.delete(key);
      recover(inst, r, shard);
      return 1'b1;
    end

    // Own slot not found, and no lost slot passed
    if (first_lost < 0 || late)
      return 1'b0;

    // Take the first lost slot, whoever owned it. The pool sweeps the old
    // owner's pending words, and its timer entry goes stale.
    if (slot_owner.exists(first_lost)) begin
      foreach (instruments[slot_owner[first_lost]].pending[i]) begin
        expect_discard[int'(instruments[slot_owner[first_lost]].pending[i].line[1:0])]++;
        expect_pool_swept++;
        pool_used--;
      end
      lost_beat1.delete(slot_owner[first_lost]);
      instruments.delete(slot_owner[first_lost]);
    end
    lost_beat0.delete(first_lost);
    inst = new;
    inst.key = key;
    inst.slot = first_lost;
    inst.displacement = first_displacement;
    inst.shard = shard;
    instruments[key] = inst;
    slot_owner[first_lost] = key;
    accept_probes[record_id(r)] = first_displacement + 1;
    recover(inst, r, shard);
    return 1'b1;
  endfunction

  // An expiry of a lost or taken-over slot is dropped as stale
  function automatic bit lost_state_expiry(logic [SLOT_BITS-1:0] slot, logic [32:0] key);
    if (lost_beat0.exists(int'(slot)) || lost_beat1.exists(key))
      return 1'b1;
    return !slot_owner.exists(int'(slot)) || slot_owner[int'(slot)] != key;
  endfunction

  task automatic lost_check(string phase, int notices_before, int notices, int losses_before);
    if (seen_state_notices - notices_before != notices)
      fail($sformatf("%s: %0d state-lost notices, want %0d", phase,
                     seen_state_notices - notices_before, notices));
    if (expect_state_losses - losses_before != notices)
      fail($sformatf("%s: the scoreboard expected %0d recoveries, the phase plans %0d", phase,
                     expect_state_losses - losses_before, notices));
  endtask

  // Send a few updates in sequence and check that they read clean slots
  task automatic lost_flow(string phase, logic [32:0] key, int count);
    int errors_before = seen_uncorrectable;
    for (int i = 0; i < count; i++) begin
      send(key, next_seq(key));
      idle(20);
    end
    lost_drain(phase);
    if (seen_uncorrectable != errors_before)
      fail($sformatf("%s: %0d more uncorrectable reads after the recovery", phase,
                     seen_uncorrectable - errors_before));
  endtask

  task automatic lost_test();
    logic [32:0] plain = {1'b0, 32'd700_001};
    logic [32:0] listed = {1'b1, 32'd700_002};
    logic [32:0] late_first = {1'b0, 32'd700_003};
    logic [32:0] expired = {1'b1, 32'd700_004};
    logic [32:0] owner [4];
    logic [32:0] neighbour [2];
    int notices_before;
    int losses_before;
    int errors_before;
    int pool_before;
    int swept_before;

    for (int i = 0; i < 4; i++)
      owner[i] = colliding[68 + i];
    neighbour[0] = colliding[33];
    neighbour[1] = colliding[34];
    pace = PACE_STALLS;

    // Beat 1 data bits, no pending list, recovered at E
    send(plain, 32'd1);
    send(plain, 32'd2);
    lost_drain("lost: beat 1 setup");
    plant_double(instruments[plain].slot, 1'b1, 20, 50);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    errors_before = seen_uncorrectable;
    send(plain, 32'd3);
    lost_drain("lost: beat 1, recovered at E");
    lost_check("lost: beat 1, recovered at E", notices_before, 1, losses_before);
    if (seen_uncorrectable == errors_before)
      fail("lost: beat 1: the double-bit error was not counted");
    lost_flow("lost: beat 1, updates after recovery", plain, 3);

    // Beat 1 again, recovered by an update ahead of E
    plant_double(instruments[plain].slot, 1'b1, 9, 70);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    send(plain, next_seq(plain) + 4);
    lost_drain("lost: beat 1, recovered ahead of E");
    lost_check("lost: beat 1, recovered ahead of E", notices_before, 1, losses_before);
    lost_flow("lost: beat 1, updates after the jump", plain, 3);

    // Beat 1 of a key with a pending list, whose records are discarded
    send(listed, 32'd1);
    send(listed, 32'd3, 1'b0, 0);
    send(listed, 32'd4, 1'b0, 1);
    lost_drain("lost: pending list setup");
    pool_before = pool_used;
    plant_double(instruments[listed].slot, 1'b1, 33, 34);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    send(listed, 32'd6);
    lost_drain("lost: beat 1 with a pending list");
    lost_check("lost: beat 1 with a pending list", notices_before, 1, losses_before);
    if (pool_used != pool_before - 2)
      fail($sformatf("lost: pending list: pool model %0d, want %0d", pool_used, pool_before - 2));
    idle(STATE_CYCLES_PER_US * 30);
    lost_flow("lost: pending list, updates after recovery", listed, 3);

    // Beat 1 check bits, a late update first, which must not recover
    send(late_first, 32'd1);
    send(late_first, 32'd2);
    lost_drain("lost: late update setup");
    plant_double(instruments[late_first].slot, 1'b1, 1, 2);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    send(late_first, 32'd3, 1'b1);
    lost_drain("lost: late update on a lost slot");
    lost_check("lost: late update on a lost slot", notices_before, 0, losses_before);
    send(late_first, 32'd4);
    lost_drain("lost: non-late update after a late one");
    lost_check("lost: non-late update after a late one", notices_before, 1, losses_before);
    lost_flow("lost: late update, updates after recovery", late_first, 2);

    // Gap timer of a lost slot expires before the next update
    send(expired, 32'd1);
    send(expired, 32'd3);
    lost_drain("lost: expiry setup");
    plant_double(instruments[expired].slot, 1'b1, 40, 41);
    idle(STATE_CYCLES_PER_US * 30);
    lost_drain("lost: expiry of a lost slot");
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    send(expired, 32'd5);
    lost_drain("lost: update after a stale expiry");
    lost_check("lost: update after a stale expiry", notices_before, 1, losses_before);
    lost_flow("lost: expiry, updates after recovery", expired, 2);

    // Beat 0 of a slot that the keys behind it probe through
    for (int i = 0; i < 4; i++)
      send(owner[i], 32'd1);
    lost_drain("lost: cluster setup");
    plant_double(instruments[owner[0]].slot, 1'b0, 30, 60);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    for (int i = 1; i < 4; i++)
      send(owner[i], next_seq(owner[i]));
    lost_drain("lost: keys probing through a lost beat 0");
    lost_check("lost: keys probing through a lost beat 0", notices_before, 0, losses_before);

    // Its owner reclaims the slot
    send(owner[0], 32'd2);
    lost_drain("lost: owner reclaims its lost slot");
    lost_check("lost: owner reclaims its lost slot", notices_before, 1, losses_before);
    lost_flow("lost: owner, updates after recovery", owner[0], 3);

    // Beat 0 of a key with a pending list, whose words the pool sweeps
    send(owner[1], next_seq(owner[1]) + 1);
    lost_drain("lost: beat 0 pending setup");
    pool_before = pool_used;
    swept_before = seen_pool_swept;
    plant_double(instruments[owner[1]].slot, 1'b0, 45, 46);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    send(owner[1], 32'd9);
    lost_drain("lost: beat 0 with a pending list");
    lost_check("lost: beat 0 with a pending list", notices_before, 1, losses_before);
    if (int'(pool_in_use) != pool_before - 1 || seen_pool_swept != swept_before + 1)
      fail($sformatf("lost: beat 0 pending: pool in use %0d and %0d swept, want %0d and 1", pool_in_use,
                     seen_pool_swept - swept_before, pool_before - 1));
    idle(STATE_CYCLES_PER_US * 30);
    lost_flow("lost: beat 0 pending, updates after recovery", owner[1], 2);

    // A new key lands in a lost slot, and the old owner returns as a new key
    send(neighbour[0], 32'd1);
    send(neighbour[1], 32'd1);
    lost_drain("lost: new key setup");
    plant_double(instruments[neighbour[0]].slot, 1'b0, 12, 13);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    send(colliding[35], 32'd40);
    lost_drain("lost: never-seen key in a lost slot");
    lost_check("lost: never-seen key in a lost slot", notices_before, 1, losses_before);
    send(neighbour[0], 32'd2);
    lost_drain("lost: old owner returns");
    lost_check("lost: old owner returns", notices_before, 1, losses_before);
    lost_flow("lost: old owner, updates after its return", neighbour[0], 2);
    lost_flow("lost: new key, updates after recovery", colliding[35], 2);

    $display("lost: %0d recoveries expected, %0d state-lost notices seen, %0d uncorrectable reads",
             expect_state_losses, seen_state_notices, seen_uncorrectable);
  endtask
