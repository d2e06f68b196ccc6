// Found slot taken over by a recovery

  int found_restarts = 0;

  always @(posedge clk)
    if (!rst && dut.decide_state.name() == "DECIDE_SELECT" && !dut.walk_wait && !dut.key_found
        && dut.current_scan_end.name() == "SCAN_FOUND" && (dut.slot_found || dut.walk_taken))
      found_restarts++;

  // Invert the key hash, so that a case can pick its home slots
  function automatic logic [32:0] unmix_shift(logic [32:0] value, int shift);
    logic [32:0] x = value;
    for (int i = 0; i < 33; i++)
      x = value ^ (x >> shift);
    return x;
  endfunction

  function automatic logic [32:0] unmix_add(logic [32:0] value, int shift);
    logic [32:0] x = value;
    for (int i = 0; i < 33; i++)
      x = value - (x << shift);
    return x;
  endfunction

  function automatic logic [32:0] key_for(logic [13:0] quotient, int home);
    logic [32:0] x = {quotient, 19'(home)};
    x = unmix_shift(x, 13);
    x = unmix_add(x, 3);
    x = unmix_shift(x, 15);
    x = unmix_add(x, 9);
    x = unmix_shift(x, 11);
    x = unmix_add(x, 5);
    x = unmix_shift(x, 17);
    return x ^ 33'h0_9E37_79B9;
  endfunction

  // Reads of beat 0 of the watched slot, as the engine issues them
  int found_watch_slot = -1;
  int found_reads [$];

  always @(posedge clk)
    if (!rst && found_watch_slot >= 0 && sram_cmd_valid && !sram_cmd_write
        && sram_cmd_address == {19'(found_watch_slot), 1'b0})
      found_reads.push_back(cycle);

  // Plant once the found key's read is back, delay cycles later
  int found_delay = 0;
  int found_plant_cycle = 0;
  bit found_armed = 1'b0;

  initial forever begin
    wait (found_armed && found_reads.size() >= 2);
    wait (cycle >= found_reads[1] + SRAM_READ_LATENCY + 1 + found_delay);
    sram.memory[{20'(found_watch_slot) << 1}][17] = ~sram.memory[{20'(found_watch_slot) << 1}][17];
    sram.memory[{20'(found_watch_slot) << 1}][52] = ~sram.memory[{20'(found_watch_slot) << 1}][52];
    found_plant_cycle = cycle;
    found_armed = 1'b0;
  end

  // The home owner (owner) and the slot's owner (found) are updated, then
  // sixteen other keys push them out of the recent decisions. A snapshot of
  // a third key of the home slot (recovered) is discarded, and its update
  // behind it streams from probe 0 at its turn. The found key's update reads
  // its slot at issue before that stream does. A double-bit error planted in
  // beat 0 of the found slot between the two reads lets the recovered key
  // take the slot, and the found key must then scan again and be placed one
  // slot on with FIRST.
  task automatic found_case(int delay, logic [32:0] owner, logic [32:0] recovered, logic [32:0] found);
    string phase = $sformatf("found: plant %0d cycles after the found key's read", delay);
    int home = int'(key_hash(owner) & 33'h7_FFFF);
    int slot = home + 1;
    int notices_before;
    int losses_before;
    int errors_before;
    int restarts_before;
    logic [13:0] quotient [3];

    if (int'(key_hash(recovered) & 33'h7_FFFF) != home || int'(key_hash(found) & 33'h7_FFFF) != slot)
      fail($sformatf("%s: the keys do not share home %05x and its next slot", phase, home));
    send(owner, 32'd10, 1'b0, 0);
    send(found, 32'd20, 1'b0, 0);
    lost_drain({phase, ": setup"});
    for (int i = 0; i < 16; i++)
      send({1'b1, 32'd810_000 + 32'(filler++)}, 32'd1);
    lost_drain({phase, ": sixteen other keys"});
    notices_before = seen_state_notices;
    losses_before = expect_state_losses;
    errors_before = seen_uncorrectable;
    restarts_before = found_restarts;

    // Plant after the found key's read is back and before the stream's read
    found_reads.delete();
    found_watch_slot = slot;
    lost_beat0[slot] = 1'b1;
    found_delay = delay;
    found_armed = 1'b1;
    send_snapshot(recovered, 32'd5, 1'b0, 0);
    send(recovered, 32'd5, 1'b0, 0);
    send(found, 32'd21, 1'b0, 0);
    lost_drain({phase, ": recovery and the found key"});
    if (found_armed || found_reads.size() < 3 || found_reads[2] < found_plant_cycle)
      fail($sformatf("%s: the plant at cycle %0d is not before the stream's read of slot %05x", phase,
                     found_plant_cycle, slot));
    else
      $display("%s: reads of slot %05x at cycles %0d, %0d and %0d, plant at %0d", phase, slot,
               found_reads[0], found_reads[1], found_reads[2], found_plant_cycle);
    found_watch_slot = -1;
    found_armed = 1'b0;
    lost_check(phase, notices_before, 1, losses_before);
    if (seen_uncorrectable == errors_before)
      fail($sformatf("%s: the double-bit error was not counted", phase));
    if (found_restarts == restarts_before)
      fail($sformatf("%s: no found slot was sent back to probe 0", phase));

    // Each key keeps its own slot
    for (int i = 0; i < 3; i++) begin
      send(recovered, next_seq(recovered));
      send(found, next_seq(found));
      send(owner, next_seq(owner));
    end
    lost_drain({phase, ": updates of all three keys"});
    lost_check({phase, ": updates of all three keys"}, notices_before, 1, losses_before);
    quotient[0] = 14'(key_hash(owner) >> 19);
    quotient[1] = 14'(key_hash(recovered) >> 19);
    quotient[2] = 14'(key_hash(found) >> 19);
    for (int k = 0; k < 3; k++) begin
      slot_tag_t tag = slot_tag_t'(sram.memory[{20'(home + k) << 1}][71:8]);
      logic [4:0] displacement = (k == 0) ? 5'd0 : 5'd1;
      if (!tag.occupied || tag.quotient != quotient[k] || tag.displacement != displacement)
        fail($sformatf("%s: slot %05x holds quotient %04x at displacement %0d, want %04x at %0d", phase,
                       home + k, tag.quotient, tag.displacement, quotient[k], displacement));
    end
  endtask

  // The keys of the pipeline model's trace first, then one case for each
  // plant delay on keys of their own
  task automatic found_test();
    pace = PACE_STALLS;
    snapshot_recovery <= 2'b11;
    idle(4);
    found_case(0, {1'b0, 32'd4387}, {1'b0, 32'd3638}, {1'b0, 32'd6059});
    for (int delay = 1; delay < 12; delay++) begin
      int home = 'h7_0000 + 'h10 * delay;
      found_case(delay, key_for(14'h1749, home), key_for(14'h1C42, home), key_for(14'h2777, home + 1));
    end
    $display("found: %0d found slots sent back to probe 0", found_restarts);
  endtask
