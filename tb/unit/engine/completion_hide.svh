// Table entry of an expiry behind its completion

  int hide_takes = 0;
  int hide_take_cycle = 0;

  always @(posedge clk)
    if (!rst && dut.completion_take) begin
      hide_takes++;
      hide_take_cycle = cycle;
    end

  // Open a gap on a new key on an idle engine and let its timer expire.
  // The expiry's decision keeps the slot as it was before the walk (E at
  // the gap, one record pending) among the recent decisions, and no later
  // decision pushes it out. The next update is offered offset cycles from
  // the cycle in which the walk's completion is taken, and it must see the
  // completion's content, not that entry.
  task automatic hide_case(logic [32:0] key, int offset, inout int interval);
    string phase = $sformatf("hide: update %0d cycles from the completion", offset);
    int expiry_cycle;
    int takes_before;

    send(key, 32'd99, 1'b0, 0);
    idle(release_delay + 40);
    send(key, 32'd101, 1'b0, 0);
    do @(posedge clk); while (!engine_tap::expiry_taken);
    expiry_cycle = cycle;
    takes_before = hide_takes;
    if (interval < 0) begin
      wait (hide_takes > takes_before);
      interval = hide_take_cycle - expiry_cycle;
      $display("hide: completion taken %0d cycles after the expiry", interval);
      idle(offset);
    end else if (interval + offset > 0) begin
      idle(interval + offset);
    end
    send(key, 32'd102, 1'b0, 0);
    drain(phase, 20_000);
    if (hide_takes != takes_before + 1)
      fail($sformatf("%s: %0d completions taken, want 1", phase, hide_takes - takes_before));
    else if (hide_take_cycle - expiry_cycle != interval)
      fail($sformatf("%s: completion taken %0d cycles after the expiry, not %0d as in the first case", phase,
                     hide_take_cycle - expiry_cycle, interval));
    send(key, 32'd103, 1'b0, 0);
    drain({phase, ": next update"}, 20_000);
  endtask

  task automatic hide_test();
    int interval = -1;
    pace = PACE_STALLS;
    gap_timeout_us <= 32'd20;
    idle(4);
    hide_case({1'b0, 32'd3638}, 10_000, interval);
    for (int offset = -12; offset <= 12; offset++)
      hide_case({1'b0, 32'd760_000 + 32'(offset + 12)}, offset, interval);
    $display("hide: %0d completions taken", hide_takes);
  endtask
