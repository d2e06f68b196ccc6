// Snapshot recovery cases

  typedef logic [32:0] key_queue_t [$];

  function automatic logic [32:0] snap_key(int venue, int number);
    return {1'(venue), 32'd600_000 + 32'(number)};
  endfunction

  function automatic key_queue_t one(logic [32:0] key);
    key_queue_t keys;
    keys.push_back(key);
    return keys;
  endfunction

  // Push the recent decisions out with sixteen inserts of other keys, so
  // that the next operation on a key reads its flag from the SRAM
  int outsider = 0;

  task automatic push_out_recent();
    for (int i = 0; i < 16; i++)
      send({1'b1, 32'd610_000 + 32'(outsider++)}, 32'd1);
  endtask

  // Lose content on six instruments from first on, one notice reason each:
  // timer expiry, list cap, late update at E, late new key, shard move and
  // none. Returns once the expiry has been declared.
  task automatic lose_content(int first);
    logic [32:0] key [6];
    for (int i = 0; i < 6; i++)
      key[i] = snap_key(i % 2, first + i);

    // Place all but the late new key
    pace = PACE_STALLS;
    for (int i = 0; i < 6; i++)
      if (i != 3) begin
        send(key[i], 32'd100);
        idle(150);
      end
    drain($sformatf("snapshot: instruments %0d to %0d placed", first, first + 5));

    // Reasons 1, 2, 3, 3 and 4
    send(key[0], next_seq(key[0]) + 1);
    send(key[1], next_seq(key[1]) + list_cap);
    send(key[2], next_seq(key[2]), 1'b1);
    send(key[3], 32'd50, 1'b1);
    write_shard(key[4], table_entry(16'(key_hash(key[4]) >> 17)) + 2'd1);
    send(key[4], next_seq(key[4]));
    send(key[5], next_seq(key[5]));
    idle(STATE_CYCLES_PER_US * (int'(gap_timeout_us) + 10));
    push_out_recent();
  endtask

  // Send one snapshot at S = E - 1 + ahead to each key, spaced, and require
  // every snapshot taken to leave exactly one release delay after acceptance
  task automatic spaced_snapshots(string phase, key_queue_t key, int ahead = 0);
    int exact_before = snapshot_exact;
    int taken_before = expect_recovery;
    pace_t pace_before = pace;
    pace = PACE_STRICT;
    foreach (key[i]) begin
      send_snapshot(key[i], next_seq(key[i]) - 32'd1 + 32'(ahead));
      idle(release_delay + 40);
    end
    snapshot_drain(phase);
    pace = pace_before;
    // Report every such phase, past the limit on printed failures
    if (snapshot_exact - exact_before != expect_recovery - taken_before) begin
      latency_failures++;
      $display("FAIL latency at cycle %0d: %s: %0d of %0d snapshots taken left exactly %0d cycles after acceptance",
               cycle, phase, snapshot_exact - exact_before, expect_recovery - taken_before, release_delay);
    end
  endtask

  // Require the phase to have taken exactly this many snapshots
  task automatic expect_taken(string phase, int taken_start, int taken);
    if (expect_recovery - taken_start != taken)
      fail($sformatf("%s: the scoreboard takes %0d snapshots, the phase plans %0d", phase,
                     expect_recovery - taken_start, taken));
  endtask

  task automatic snapshot_test();
    key_queue_t group;
    logic [32:0] key;
    logic [31:0] e;
    int taken_start;

    // Recovery disabled: no notice sets the flag, every snapshot is discarded
    set_recovery(2'b00);
    lose_content(0);
    snapshot_drain("snapshot: notices with recovery disabled");
    for (int i = 0; i < 6; i++)
      group.push_back(snap_key(i % 2, i));
    taken_start = expect_recovery;
    spaced_snapshots("snapshot: recovery disabled", group);
    set_recovery(2'b11);
    spaced_snapshots("snapshot: enabled after the notices", group);
    expect_taken("snapshot: recovery disabled", taken_start, 0);

    // Recovery enabled: reasons 1, 2 and 3 set the flag, a shard move does not
    lose_content(10);
    snapshot_drain("snapshot: notices with recovery enabled");
    group.delete();
    for (int i = 0; i < 6; i++)
      group.push_back(snap_key(i % 2, 10 + i));
    taken_start = expect_recovery;
    spaced_snapshots("snapshot: S + 1 = E after each reason", group);
    expect_taken("snapshot: S + 1 = E after each reason", taken_start, 4);
    spaced_snapshots("snapshot: flags cleared", group);
    expect_taken("snapshot: flags cleared", taken_start, 4);

    // A flag kept while the venue's bit is clear
    key = snap_key(0, 20);
    send(key, 32'd7);
    idle(150);
    send(key, 32'd9);
    idle(STATE_CYCLES_PER_US * 30);
    push_out_recent();
    snapshot_drain("snapshot: flag set for the toggle");
    set_recovery(2'b10);
    taken_start = expect_recovery;
    spaced_snapshots("snapshot: venue bit cleared", one(key));
    set_recovery(2'b11);
    spaced_snapshots("snapshot: venue bit set again", one(key));
    expect_taken("snapshot: toggle", taken_start, 1);

    // Late snapshots, of a recovering key and of a key never seen
    key = snap_key(1, 21);
    send(key, 32'd30);
    idle(150);
    send(key, 32'd31, 1'b1);
    snapshot_drain("snapshot: late update sets the flag");
    taken_start = expect_recovery;
    pace = PACE_STRICT;
    send_snapshot(key, 32'd31, 1'b1);
    idle(release_delay + 40);
    send_snapshot(snap_key(0, 22), 32'd40, 1'b1);
    idle(release_delay + 40);
    snapshot_drain("snapshot: late snapshots discarded");
    spaced_snapshots("snapshot: after a late snapshot", one(key));
    send(snap_key(0, 22), 32'd41);
    idle(release_delay + 40);

    // Keys not found: never seen, and past probe 31 of a full cluster
    send_snapshot(snap_key(1, 23), 32'd60);
    idle(release_delay + 40);
    send(snap_key(1, 23), 32'd61);
    idle(release_delay + 40);
    pace = PACE_BEHIND;
    for (int i = 0; i < 33; i++)
      send(colliding[i], 32'd10);
    snapshot_drain("snapshot: full cluster");
    send_snapshot(colliding[32], 32'd10);
    snapshot_drain("snapshot: keys not found");
    expect_taken("snapshot: late and not found", taken_start, 1);

    // Stale, then good
    key = snap_key(0, 24);
    pace = PACE_STALLS;
    send(key, 32'd500);
    idle(150);
    send(key, 32'd500 + list_cap + 20);
    snapshot_drain("snapshot: list cap before a stale snapshot");
    taken_start = expect_recovery;
    spaced_snapshots("snapshot: S + 1 < E", one(key), -5);
    spaced_snapshots("snapshot: S + 1 = E after a stale one", one(key));
    expect_taken("snapshot: stale", taken_start, 1);

    // Ahead of E with nothing pending, and saturating the last gap
    key = snap_key(1, 25);
    send(key, 32'd1000);
    idle(150);
    send(key, 32'd1001, 1'b1);
    snapshot_drain("snapshot: flag for S + 1 > E");
    e = next_seq(key);
    spaced_snapshots("snapshot: S + 1 > E, no pending record", one(key), 10);
    pace = PACE_STRICT;
    send(key, e + 3);
    send(key, e + 10);
    send(key, e + 11);
    snapshot_drain("snapshot: updates inside and after the snapshot gap");
    key = snap_key(0, 26);
    send(key, 32'd2000);
    idle(150);
    send(key, 32'd2001, 1'b1);
    snapshot_drain("snapshot: flag for a long gap");
    e = next_seq(key);
    spaced_snapshots("snapshot: S + 1 - E above 65,535", one(key), 70000);
    send(key, e + 65534);
    send(key, e + 65535);
    send(key, e + 70000);
    send(key, e + 70001);
    snapshot_drain("snapshot: updates inside and after a saturated gap");

    // Shard move, notice, snapshot and run, stale records on both lines
    key = snap_key(0, 27);
    pace = PACE_STALLS;
    send(key, 32'd10, 1'b0, 0);
    idle(150);
    send(key, 32'd12, 1'b0, 1);
    idle(STATE_CYCLES_PER_US * 30);
    snapshot_drain("snapshot: expiry before the flush");
    send(key, 32'd15, 1'b0, 0);
    send(key, 32'd16, 1'b0, 1);
    send(key, 32'd18, 1'b0, 1);
    send(key, 32'd19, 1'b0, 0);
    send(key, 32'd20, 1'b0, 1);
    send(key, 32'd22, 1'b0, 0);
    write_shard(key, table_entry(16'(key_hash(key) >> 17)) + 2'd2);
    idle(200);
    send_snapshot(key, 32'd18, 1'b0, 1);
    idle(release_delay + 40);
    snapshot_drain("snapshot: move, notice, snapshot, run");
    idle(STATE_CYCLES_PER_US * 30);
    snapshot_drain("snapshot: expiry of the list left behind");
    spaced_snapshots("snapshot: after the new expiry", one(key));

    // Lists near LIST_CAP flushed in part and whole. The timeout covers the
    // time taken to build a list of 199 records.
    pace = PACE_STALLS;
    gap_timeout_us <= 32'd150;
    for (int i = 0; i < 2; i++) begin
      key = snap_key(i, 28 + i);
      send(key, 32'd3000);
      idle(150);
      send(key, 32'd3000 + list_cap + 1);
      drain("snapshot: list cap sets the flag");
      e = next_seq(key);
      for (int k = 1; k < int'(list_cap); k++)
        send(key, e + 32'(k));
      push_out_recent();
      snapshot_drain($sformatf("snapshot: %0d records pending", list_cap - 1));
      send_snapshot(key, (i == 0) ? e + 32'd150 : e + list_cap + 32'd5);
      snapshot_drain(i == 0 ? "snapshot: 150 flushed, the rest released"
                            : "snapshot: the whole list flushed");
    end

    // Finding S1: a list-cap update and its snapshot back to back, then a
    // snapshot that goes on past the run
    for (int i = 0; i < 2; i++) begin
      key = snap_key(i, 30 + i);
      send(key, 32'd999);
      idle(150);
      for (int k = 1001; k < 1200; k++)
        send(key, 32'(k));
      drain("snapshot: list of 1,001 to 1,199");
      send(key, 32'd1200);
      send_snapshot(key, (i == 0) ? 32'd1200 : 32'd1210);
      snapshot_drain(i == 0 ? "snapshot: behind the update that sets the flag, S + 1 = E"
                            : "snapshot: behind the update that sets the flag, S + 1 > E");
    end

    // Let the stale entries of the long timeout leave the queue first,
    // because a shorter timeout behind them would wait for them
    idle(STATE_CYCLES_PER_US * 160);
    drain("snapshot: stale entries of the lists expired");
    gap_timeout_us <= 32'd20;

    // Behind an expiry, in the cycle after the expiry is taken, then around
    // the deadline
    key = snap_key(1, 32);
    send(key, 32'd100);
    idle(150);
    send(key, 32'd102);
    wait_for_push();
    do @(posedge clk); while (!(engine_tap::expiry_taken && engine_tap::expiry_slot == 19'(instruments[key].slot)));
    #1;
    send_snapshot(key, 32'd104);
    snapshot_drain("snapshot: right behind an expiry");
    taken_start = expect_recovery;
    set_recovery(2'b11);
    expiry_race(snap_key(0, 40), RACE_SNAPSHOT);
    snapshot_drain("snapshot: against an expiry, around its deadline");
    expect_taken("snapshot: against an expiry", taken_start, 25);

    // Sequence wrap at 2^32
    key = snap_key(0, 70);
    send(key, 32'hFFFF_FFF0);
    idle(150);
    send(key, 32'hFFFF_FFF1, 1'b1);
    for (int i = 0; i < 6; i++)
      send(key, (i < 3) ? 32'hFFFF_FFF8 + 32'(7 * i / 2) : 32'(2 * i - 5), 1'b0, i % 2);
    snapshot_drain("snapshot: pending list across the wrap");
    send_snapshot(key, 32'd2);
    idle(STATE_CYCLES_PER_US * 30);
    snapshot_drain("snapshot: S + 1 > E across the wrap, then its expiry");
    spaced_snapshots("snapshot: after the wrap", one(key));
    key = snap_key(1, 71);
    send(key, 32'hFFFF_FFFD);
    idle(150);
    send(key, 32'hFFFF_FFFE, 1'b1);
    snapshot_drain("snapshot: E = 2^32 - 1");
    spaced_snapshots("snapshot: S + 1 = 2^32 - 1", one(key));
    send(key, 32'hFFFF_FFFF, 1'b1);
    snapshot_drain("snapshot: E = 0");
    spaced_snapshots("snapshot: S + 1 < E across the wrap", one(key), -32'sd15);
    spaced_snapshots("snapshot: S = 2^32 - 1, S + 1 = E = 0", one(key));
    $display("snapshot: %0d left, %0d taken by the scoreboard, %0d exactly on time, %0d snapshot notices",
             snapshots_out, expect_recovery, snapshot_exact, snapshot_notices);
  endtask

  // State losses and unreadable beats
  task automatic snapshot_lost_test();
    logic [32:0] key;
    logic [32:0] cluster [3];
    int notices_before;
    int losses_before;
    int taken_start;

    for (int i = 0; i < 3; i++)
      cluster[i] = colliding[313 + i];
    set_recovery(2'b11);
    pace = PACE_STALLS;

    // Beat 1 lost, recovered with the flag
    key = snap_key(0, 100);
    send(key, 32'd1);
    send(key, 32'd2);
    lost_drain("snapshot lost: beat 1 setup");
    plant_double(instruments[key].slot, 1'b1, 20, 50);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    send(key, 32'd3);
    lost_drain("snapshot lost: beat 1 recovered");
    lost_check("snapshot lost: beat 1 recovered", notices_before, 1, losses_before);
    flag_check("snapshot lost: flag after a state loss");
    taken_start = expect_recovery;
    spaced_snapshots("snapshot lost: after a state loss", one(key));
    expect_taken("snapshot lost: after a state loss", taken_start, 1);

    // Beat 1 lost under a flagged slot: the snapshot leaves the slot alone
    key = snap_key(1, 101);
    send(key, 32'd1);
    send(key, 32'd2, 1'b1);
    lost_drain("snapshot lost: flag before beat 1 is lost");
    plant_double(instruments[key].slot, 1'b1, 9, 70);
    taken_start = expect_recovery;
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    spaced_snapshots("snapshot lost: snapshot on a lost beat 1", one(key), 2);
    lost_check("snapshot lost: snapshot on a lost beat 1", notices_before, 0, losses_before);
    send(key, 32'd5);
    lost_drain("snapshot lost: update recovers after the snapshot");
    lost_check("snapshot lost: update recovers after the snapshot", notices_before, 1, losses_before);
    spaced_snapshots("snapshot lost: snapshot after the recovery", one(key));
    expect_taken("snapshot lost: lost beat 1", taken_start, 1);

    // Beat 0 lost: snapshots of its owner and of a new key find nothing
    send(cluster[0], 32'd1);
    send(cluster[1], 32'd1);
    lost_drain("snapshot lost: beat 0 setup");
    plant_double(instruments[cluster[0]].slot, 1'b0, 30, 60);
    taken_start = expect_recovery;
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    pace = PACE_STRICT;
    send_snapshot(cluster[1], 32'd1);
    idle(release_delay + 40);
    send_snapshot(cluster[0], 32'd1);
    idle(release_delay + 40);
    send_snapshot(cluster[2], 32'd7);
    idle(release_delay + 40);
    lost_drain("snapshot lost: snapshots past a lost beat 0");
    lost_check("snapshot lost: snapshots past a lost beat 0", notices_before, 0, losses_before);
    pace = PACE_STALLS;
    send(cluster[2], 32'd8);
    lost_drain("snapshot lost: new key recovered in the lost slot");
    lost_check("snapshot lost: new key recovered in the lost slot", notices_before, 1, losses_before);
    spaced_snapshots("snapshot lost: snapshot of the recovered key", one(cluster[2]));
    expect_taken("snapshot lost: lost beat 0", taken_start, 1);

    // State loss with the venue's bit clear sets no flag
    set_recovery(2'b01);
    key = snap_key(1, 102);
    pace = PACE_STALLS;
    send(key, 32'd1);
    send(key, 32'd2);
    lost_drain("snapshot lost: setup with the bit clear");
    plant_double(instruments[key].slot, 1'b1, 33, 34);
    send(key, 32'd3);
    lost_drain("snapshot lost: state loss with the bit clear");
    flag_check("snapshot lost: no flag with the bit clear");
    taken_start = expect_recovery;
    spaced_snapshots("snapshot lost: snapshot with the bit clear", one(key));
    set_recovery(2'b11);
    spaced_snapshots("snapshot lost: snapshot with the bit set again", one(key));
    expect_taken("snapshot lost: bit clear", taken_start, 0);
  endtask

  // A full gap-timer queue declares at once with reason 5
  task automatic snapshot_full_test();
    logic [32:0] waiting = snap_key(0, 200);
    logic [32:0] trigger = snap_key(0, 201);
    int taken_start;

    set_recovery(2'b11);
    gap_timeout_us <= 32'd700;
    pace = PACE_STALLS;

    // One list with a live entry, flagged by a late update
    send(waiting, 32'd1);
    send(waiting, 32'd2, 1'b1);
    send(waiting, 32'd5);
    send(waiting, 32'd6);
    drain("snapshot full: waiting list");

    // Fill the queue, then one more gap
    for (int k = 0; k < TIMER_WORDS - 1; k++) begin
      send({1'b1, 32'd900_000 + 32'(k)}, 32'd1);
      send({1'b1, 32'd900_000 + 32'(k)}, 32'd3);
      if (k % 256 == 255)
        $display("snapshot full: %0d timer entries at cycle %0d", k + 2, cycle);
    end
    send(trigger, 32'd1);
    send(trigger, 32'd3);
    snapshot_drain("snapshot full: reason 5");
    if (timer_full_notices == 0)
      fail("snapshot full: no reason-5 notice");
    if (timer_key.size() != TIMER_WORDS)
      fail($sformatf("snapshot full: the scoreboard holds %0d timer entries, want %0d", timer_key.size(),
                     TIMER_WORDS));

    // Snapshots while the queue is full, one leaving a list behind
    taken_start = expect_recovery;
    spaced_snapshots("snapshot full: S + 1 = E after reason 5", one(trigger));
    spaced_snapshots("snapshot full: S + 1 > E, list left with the queue full", one(waiting), 1);
    if (timer_full_notices < 2)
      fail("snapshot full: the list left behind the snapshot was not declared with reason 5");
    spaced_snapshots("snapshot full: reason 5 after the snapshot set the flag again", one(waiting));
    expect_taken("snapshot full", taken_start, 3);

    // Let every entry expire
    idle(STATE_CYCLES_PER_US * 720);
    snapshot_drain("snapshot full: every entry expired", 1_000_000);
    gap_timeout_us <= 32'd20;
  endtask
