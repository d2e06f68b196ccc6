// Snapshot smoke test

  // Open a gap on a new key at 100 and let its timer declare it, so that E
  // is 103 and the key recovers when its venue's bit is set
  task automatic expire_gap(logic [32:0] key);
    send(key, 32'd100, 1'b0, 0);
    send(key, 32'd102, 1'b0, 0);
    idle(STATE_CYCLES_PER_US * 30);
  endtask

  task automatic set_recovery(logic [1:0] venues);
    snapshot_recovery <= venues;
    log_op($sformatf("recovery %0d", venues));
    idle(4);
  endtask

  task automatic snapshot_smoke_test();
    pace = PACE_STALLS;

    // Recovery off, so the expiry sets no flag
    expire_gap({1'b0, 32'd900_001});
    send_snapshot({1'b0, 32'd900_001}, 32'd102, 1'b0, 1);
    drain("snapshot: recovery off");

    // Snapshot at S + 1 = E, then one more after the flag is cleared
    set_recovery(2'b11);
    expire_gap({1'b0, 32'd900_002});
    send_snapshot({1'b0, 32'd900_002}, 32'd102, 1'b0, 0);
    send_snapshot({1'b0, 32'd900_002}, 32'd110, 1'b0, 1);
    drain("snapshot: S + 1 = E, then flag clear");

    // Flush of pending records up to S across a hole, the run behind it
    // released, an update straight after
    expire_gap({1'b1, 32'd900_003});
    send({1'b1, 32'd900_003}, 32'd105, 1'b0, 0);
    send({1'b1, 32'd900_003}, 32'd106, 1'b0, 1);
    send({1'b1, 32'd900_003}, 32'd108, 1'b0, 0);
    send({1'b1, 32'd900_003}, 32'd109, 1'b0, 1);
    send({1'b1, 32'd900_003}, 32'd110, 1'b0, 0);
    send_snapshot({1'b1, 32'd900_003}, 32'd108, 1'b0, 0);
    send({1'b1, 32'd900_003}, 32'd111, 1'b0, 1);
    idle(STATE_CYCLES_PER_US * 30);
    drain("snapshot: flush across a hole");

    // Stale snapshot, then a good one with nothing pending
    expire_gap({1'b0, 32'd900_004});
    send_snapshot({1'b0, 32'd900_004}, 32'd100, 1'b0, 0);
    send_snapshot({1'b0, 32'd900_004}, 32'd104, 1'b0, 1);
    send({1'b0, 32'd900_004}, 32'd105, 1'b0, 0);
    drain("snapshot: stale, then S + 1 > E");

    // Pending records all beyond S + 1 stay behind a new timer, whose expiry
    // sets the flag again
    expire_gap({1'b1, 32'd900_005});
    send({1'b1, 32'd900_005}, 32'd110, 1'b0, 0);
    send_snapshot({1'b1, 32'd900_005}, 32'd105, 1'b0, 1);
    idle(STATE_CYCLES_PER_US * 30);
    send_snapshot({1'b1, 32'd900_005}, 32'd110, 1'b0, 0);
    drain("snapshot: pending beyond S + 1");

    // Late update with s = E, late snapshot, snapshot of an unknown key
    send({1'b0, 32'd900_006}, 32'd100, 1'b0, 0);
    send({1'b0, 32'd900_006}, 32'd101, 1'b1, 1);
    send_snapshot({1'b0, 32'd900_006}, 32'd101, 1'b1, 0);
    send_snapshot({1'b0, 32'd900_006}, 32'd101, 1'b0, 0);
    send_snapshot({1'b1, 32'd900_007}, 32'd50, 1'b0, 0);
    send({1'b1, 32'd900_007}, 32'd51, 1'b0, 0);
    drain("snapshot: late rows and an unknown key");

    // List cap declared by an update with the snapshot right behind it
    send({1'b0, 32'd900_008}, 32'd100, 1'b0, 0);
    send({1'b0, 32'd900_008}, 32'd301, 1'b0, 1);
    send_snapshot({1'b0, 32'd900_008}, 32'd305, 1'b0, 0);
    drain("snapshot: behind a list-cap update");

    // Sequence wrap across the snapshot
    send({1'b1, 32'd900_009}, 32'hFFFF_FFFE, 1'b0, 0);
    send({1'b1, 32'd900_009}, 32'h0000_0000, 1'b0, 1);
    idle(STATE_CYCLES_PER_US * 30);
    send_snapshot({1'b1, 32'd900_009}, 32'd5, 1'b0, 0);
    drain("snapshot: sequence wrap");

    // Venue bit cleared while the key recovers
    send({1'b1, 32'd900_010}, 32'd100, 1'b0, 0);
    send({1'b1, 32'd900_010}, 32'd101, 1'b1, 1);
    drain("snapshot: late update before the bit is cleared");
    set_recovery(2'b01);
    send_snapshot({1'b1, 32'd900_010}, 32'd101, 1'b0, 0);
    drain("snapshot: venue bit clear");
    set_recovery(2'b11);
    send_snapshot({1'b1, 32'd900_010}, 32'd101, 1'b0, 0);
    drain("snapshot: venue bit set again");

    $display("snapshot: %0d recoveries, %0d snapshot discards on lines 0 to 3: %0d %0d %0d %0d",
             seen_recovery, seen_snapshot_discard[0] + seen_snapshot_discard[1]
             + seen_snapshot_discard[2] + seen_snapshot_discard[3], seen_snapshot_discard[0],
             seen_snapshot_discard[1], seen_snapshot_discard[2], seen_snapshot_discard[3]);
    if (seen_recovery != 9)
      fail($sformatf("snapshot: %0d recoveries, the test sends 9 snapshots that must be taken", seen_recovery));
  endtask
