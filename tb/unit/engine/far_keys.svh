// Keys far from home back to back

  // The far keys sit in the last eight probes of the window
  localparam int FAR_FIRST = PROBE_LIMIT - 8;
  localparam int FAR_LAST = PROBE_LIMIT - 1;

  // Send every key of a group once, back to back, several rounds, and
  // require each release exactly one release delay after its acceptance
  task automatic far_group(string phase, int first, int count, int rounds);
    int exact_before = exact;
    int late_before = latency_failures;
    int worst_before = latency_max;
    latency_max = 0;
    for (int round = 0; round < rounds; round++)
      for (int i = 0; i < count; i++)
        send(colliding[36 + first + i], next_seq(colliding[36 + first + i]));
    drain(phase);
    if (exact - exact_before != count * rounds)
      latency_fail($sformatf("%s: %0d of %0d updates left exactly %0d cycles after acceptance",
                             phase, exact - exact_before, count * rounds, release_delay));
    $display("%s: %0d of %0d exact, %0d latency failures, latest %0d cycles after acceptance",
             phase, exact - exact_before, count * rounds, latency_failures - late_before, latency_max);
    if (worst_before > latency_max)
      latency_max = worst_before;
  endtask

  // Key at displacement FAR_FIRST + i of the i-th of the eight far homes.
  // Home i holds 25 + i keys in the key file whatever the window.
  function automatic logic [32:0] far_home_key(int i);
    int first = 77;
    for (int j = 0; j < i; j++)
      first += 25 + j;
    return colliding[first + FAR_FIRST + i];
  endfunction

  // Send the far keys of several homes once each, back to back, several
  // rounds, with the same strict bar
  task automatic far_homes(string phase, int first, int count, int rounds);
    int exact_before = exact;
    int worst_before = latency_max;
    latency_max = 0;
    for (int round = 0; round < rounds; round++)
      for (int i = first; i < first + count; i++)
        send(far_home_key(i), next_seq(far_home_key(i)));
    drain(phase);
    if (exact - exact_before != count * rounds)
      latency_fail($sformatf("%s: %0d of %0d updates left exactly %0d cycles after acceptance",
                             phase, exact - exact_before, count * rounds, release_delay));
    $display("%s: %0d of %0d exact, latest %0d cycles after acceptance", phase, exact - exact_before,
             count * rounds, latency_max);
    if (worst_before > latency_max)
      latency_max = worst_before;
  endtask

  // Name a run of displacements at the end of the window
  function automatic string far_span(int count);
    return $sformatf("%0d to %0d", PROBE_LIMIT - count, FAR_LAST);
  endfunction

  // Decide four keys found at home
  task automatic far_separate();
    for (int i = 0; i < 4; i++)
      send(keys[60 + i], next_seq(keys[60 + i]));
    drain("far: four keys found at home");
  endtask

  task automatic far_test();
    // Fill the latency cluster up to the end of the window
    pace = PACE_BEHIND;
    for (int d = 0; d < PROBE_LIMIT; d++)
      send(colliding[36 + d], 32'd1, 1'b0, 0);
    send(colliding[76], 32'd1, 1'b0, 0);
    drain("far: cluster fill");
    for (int d = 0; d < PROBE_LIMIT; d++)
      if (!instruments.exists(colliding[36 + d]) || instruments[colliding[36 + d]].displacement != d)
        fail($sformatf("far: cluster key %0d is not at displacement %0d", d, d));

    // Fill eight homes, each up to one key at displacement FAR_FIRST to FAR_LAST
    begin
      int first = 77;
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < FAR_FIRST + 1 + i; k++)
          send(colliding[first + k], 32'd1, 1'b0, 0);
        first += 25 + i;
      end
    end
    drain("far: eight homes fill");
    for (int i = 0; i < 8; i++)
      if (!instruments.exists(far_home_key(i)) || instruments[far_home_key(i)].displacement != FAR_FIRST + i)
        fail($sformatf("far: the key of home %0d is not at displacement %0d", i, FAR_FIRST + i));

    // Check the fixed delay strictly from here on. Four keys found at home
    // follow each one-pass group, because a key among the four newest
    // decisions is marked a follower and reads nothing.
    pace = PACE_STRICT;
    far_group({"far: one pass of two keys at displacements ", far_span(2)}, PROBE_LIMIT - 2, 2, 1);
    far_separate();
    far_group({"far: one pass of three keys at displacements ", far_span(3)}, PROBE_LIMIT - 3, 3, 1);
    far_separate();
    far_group({"far: two keys at displacements ", far_span(2)}, PROBE_LIMIT - 2, 2, 4);
    far_group({"far: three keys at displacements ", far_span(3)}, PROBE_LIMIT - 3, 3, 4);
    far_group({"far: eight keys at displacements ", far_span(8)}, FAR_FIRST, 8, 4);

    far_homes({"far: two homes at displacements ", far_span(2)}, 6, 2, 4);
    far_homes({"far: three homes at displacements ", far_span(3)}, 5, 3, 4);
    far_homes({"far: eight homes at displacements ", far_span(8)}, 0, 8, 4);

    // Take two keys at the last probe from neighbouring homes
    begin
      int exact_before = exact;
      for (int i = 0; i < 8; i++)
        send(i % 2 == 0 ? colliding[36 + FAR_LAST] : colliding[76],
             next_seq(i % 2 == 0 ? colliding[36 + FAR_LAST] : colliding[76]));
      drain("far: last probe from two homes");
      if (exact - exact_before != 8)
        latency_fail($sformatf("far: last probe from two homes: %0d of 8 updates exact",
                               exact - exact_before));
    end

    // Mix a far key into bursts of keys found at home
    begin
      int exact_before = exact;
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 3; i++)
          send(keys[56 + i], next_seq(keys[56 + i]));
        send(colliding[36 + FAR_FIRST + round], next_seq(colliding[36 + FAR_FIRST + round]));
        send(colliding[36 + FAR_LAST], next_seq(colliding[36 + FAR_LAST]));
      end
      drain("far: home keys between far keys");
      if (exact - exact_before != 20)
        latency_fail($sformatf("far: home keys between far keys: %0d of 20 updates exact",
                               exact - exact_before));
    end
  endtask
