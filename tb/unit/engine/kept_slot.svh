// Two scans that keep one unreadable slot

  // Plant beat 0 of the slot of owner[1], then send two new keys back to
  // back whose scans both pass it and end on the empty slot after it. The
  // first is recovered in the lost slot, and the second must find it taken
  // and be placed in the empty slot as a new key.
  task automatic kept_case(string phase, logic [32:0] owner [2], logic [32:0] first,
                           logic [32:0] second);
    int notices_before;
    int losses_before;
    int lost_slot;

    send(owner[0], 32'd1);
    send(owner[1], 32'd1);
    lost_drain({phase, ": setup"});
    lost_slot = instruments[owner[1]].slot;
    plant_double(lost_slot, 1'b0, 21, 43);
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;

    send(first, 32'd10, 1'b0, 0);
    send(second, 32'd20, 1'b0, 1);
    lost_drain({phase, ": two new keys back to back"});
    lost_check({phase, ": two new keys back to back"}, notices_before, 1, losses_before);
    if (!instruments.exists(first) || instruments[first].slot != lost_slot)
      fail($sformatf("%s: the scoreboard did not recover the first key in slot %05x", phase, lost_slot));
    if (!instruments.exists(second) || instruments[second].slot != lost_slot + 1)
      fail($sformatf("%s: the scoreboard did not place the second key in slot %05x", phase, lost_slot + 1));

    // Both keys keep their own slots
    for (int i = 0; i < 3; i++) begin
      send(first, next_seq(first));
      send(second, next_seq(second));
    end
    lost_drain({phase, ": updates of both keys"});
    lost_check({phase, ": updates of both keys"}, notices_before, 1, losses_before);

    // The lost slot's owner returns as a new key, the home owner as before
    send(owner[1], 32'd2);
    send(owner[0], 32'd2);
    lost_drain({phase, ": owners return"});
    lost_check({phase, ": owners return"}, notices_before, 1, losses_before);
  endtask

  task automatic kept_test();
    logic [32:0] owner [2];
    pace = PACE_STALLS;

    // Both keys one slot before the lost slot
    owner = '{colliding[305], colliding[306]};
    kept_case("kept: same home", owner, colliding[307], colliding[308]);

    // The second key's home is the lost slot itself
    owner = '{colliding[309], colliding[310]};
    kept_case("kept: second key at home in the lost slot", owner, colliding[311], colliding[312]);
  endtask
