// Snapshot recovery scoreboard

  // Most records of a deferred run leave one cycle after the record before
  // them. A run record that needs a pool read may take a few cycles more.
  localparam int RUN_SPACING = 8;

  int seen_pool_swept = 0;
  int expect_pool_swept = 0;
  int snapshots_out = 0;
  int snapshot_exact = 0;
  int snapshot_notices = 0;
  int timer_full_notices = 0;

  function automatic void snapshot_discard(int line);
    expect_discard[line]++;
    expect_snapshot_discard[line]++;
  endfunction

  // Apply the first matching row of the snapshot operation
  function automatic void model_snapshot(record_t r);
    logic [32:0] key = {r.line[1], r.instrument};
    logic [32:0] hash = key_hash(key);
    int home = int'(hash[18:0]);
    int line = int'(r.line[1:0]);
    logic [1:0] shard = table_entry(hash[32:17]);
    logic [31:0] after = r.seq + 32'd1;
    logic [31:0] length;
    int found = -1;
    int d;
    Instrument inst;
    record_t out;

    // Scan as an update does, passing unreadable tags as another key's
    for (d = 0; d < PROBE_LIMIT; d++) begin
      int p = (home + d) % (1 << SLOT_BITS);
      if (lost_beat0.exists(p))
        continue;
      if (!slot_owner.exists(p))
        break;
      if (slot_owner[p] == key) begin
        found = p;
        break;
      end
    end
    accept_probes[record_id(r)] = (d < PROBE_LIMIT) ? d + 1 : PROBE_LIMIT;
    accept_home[record_id(r)] = home;

    // Discard rows
    if (r.flags[FLAG_LATE] || !snapshot_recovery[key[32]] || found < 0 || lost_beat1.exists(key)) begin
      snapshot_discard(line);
      return;
    end
    inst = instruments[key];
    if (!inst.recovering || seq_less(after, inst.expected)) begin
      snapshot_discard(line);
      return;
    end

    // Taken
    move_check(inst, shard, r);
    length = after - inst.expected;
    if (length != 32'd0) begin
      emit(shard, notice(r, inst.expected, length, GAP_SNAPSHOT));
      while (inst.pending.size() > 0 && !seq_less(r.seq, inst.pending[0].seq)) begin
        record_t stale = inst.pending.pop_front();
        expect_discard[int'(stale.line[1:0])]++;
        pool_used--;
      end
      inst.gap_first = inst.expected;
      inst.gap_length = (length > 32'd65535) ? 16'hFFFF : length[15:0];
      inst.expected = after;
    end
    out = r;
    out.flags = 8'h00;
    emit(shard, out);
    expect_out[line]++;
    expect_recovery++;
    inst.recovering = 1'b0;
    if (length != 32'd0) begin
      release_run(inst, shard);
      if (inst.pending.size() > 0)
        push_timer(inst, shard, r);
    end
  endfunction

  // Count the words swept after a lost beat 0, which the lost test models
  task automatic snapshot_counters(string phase);
    if (seen_pool_swept != expect_pool_swept)
      fail($sformatf("%s: POOL_SWEPT %0d, want %0d", phase, seen_pool_swept, expect_pool_swept));
  endtask

  always @(posedge clk)
    if (!rst)
      seen_pool_swept += int'(count_pool_swept);

  // Compare the flag in beat 0 of every slot with the scoreboard, once drained
  task automatic flag_check(string phase);
    int mismatches = 0;
    int set = 0;
    if ($test$plusargs("skip_flag_check"))
      return;
    foreach (instruments[key]) begin
      Instrument inst = instruments[key];
      bit stored;
      if (lost_beat0.exists(inst.slot) || lost_beat1.exists(key))
        continue;
      stored = sram.memory[{20'(inst.slot) << 1}][8 + 2];
      set += int'(stored);
      if (stored != inst.recovering) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: flag of instrument %0d (venue %0d, slot %05x) is %0d in the SRAM, want %0d",
                         phase, key[31:0], key[32], inst.slot, stored, inst.recovering));
      end
    end
    checks++;
    $display("flags: %s, %0d slots flagged, %0d mismatches", phase, set, mismatches);
  endtask

  task automatic snapshot_drain(string phase, int limit = 40_000);
    drain_flags = 1'b1;
    drain(phase, limit);
    drain_flags = 1'b0;
  endtask

  // Output watch: snapshot latency, the run right behind a snapshot, and the
  // notices of the snapshot and timer-full reasons
  int run_last [SHARDS];
  bit run_open [SHARDS];

  initial
    for (int k = 0; k < SHARDS; k++)
      run_open[k] = 1'b0;

  // A snapshot record is judged as it is written, the run behind it as it
  // is published
  function automatic void snapshot_written(record_t r);
    if (r.kind == KIND_SNAPSHOT) begin
      snapshots_out++;
      if (cycle - accept_cycle[record_id(r)] == release_delay)
        snapshot_exact++;
    end
  endfunction

  function automatic void snapshot_published(logic [1:0] published_shard, record_t r);
    int shard = int'(published_shard);
    if (r.kind == KIND_SNAPSHOT) begin
      run_open[shard] = 1'b1;
      run_last[shard] = cycle;
    end else if (run_open[shard] && r.kind == KIND_UPDATE && r.flags[FLAG_DEFERRED]) begin
      if (cycle - run_last[shard] > RUN_SPACING)
        latency_fail($sformatf("deferred instrument %0d seq %0d left %0d cycles after the record ahead of it in the run behind a snapshot",
                               r.instrument, r.seq, cycle - run_last[shard]));
      run_last[shard] = cycle;
    end else begin
      run_open[shard] = 1'b0;
    end
    if (r.kind == KIND_GAP && r.quantity == GAP_SNAPSHOT)
      snapshot_notices++;
    if (r.kind == KIND_GAP && r.quantity == GAP_TIMER_FULL)
      timer_full_notices++;
  endfunction

  // Planted faults of the testbench itself. With +plant=flag_drop every
  // beat-0 write reaches the SRAM with its flag cleared and its check bits
  // made good again, as if the engine never set the flag. With
  // +plant=run_stall the output stops for a few cycles after every
  // snapshot, so the run behind it cannot follow at once.
  string plant = "";
  logic [63:0] dropped_tag;
  logic [7:0]  dropped_check;
  logic [63:0] unused_decoded;
  logic        unused_corrected;
  logic        unused_uncorrectable;

  initial
    void'($value$plusargs("plant=%s", plant));

  always_comb begin
    dropped_tag = sram_cmd_data[71:8];
    dropped_tag[2] = 1'b0;
  end

  gmd_secded #(.DATA_BITS(64)) plant_code (
    .encode_data  (dropped_tag),
    .encode_check (dropped_check),
    .decode_data  ('0),
    .decode_check ('0),
    .decoded_data (unused_decoded),
    .corrected    (unused_corrected),
    .uncorrectable(unused_uncorrectable)
  );

  assign phy_cmd_data = (plant == "flag_drop" && sram_cmd_write && !sram_cmd_address[0])
                        ? {dropped_tag, dropped_check} : sram_cmd_data;

  always @(posedge clk)
    if (plant == "run_stall" && !rst && out_valid && out_ready && out_record.kind == KIND_SNAPSHOT) begin
      out_ready <= 1'b0;
      repeat (RUN_SPACING + 4) @(posedge clk);
      out_ready <= 1'b1;
    end
