// State engine testbench

`timescale 1ps / 1ps

module tb_engine;
  import gmd_pkg::*;

  parameter int SWEEP_BEATS = 1 << SRAM_ADDR_BITS;
  parameter int SRAM_READ_LATENCY = 6;
  parameter string KEY_FILE = "keys.hex";

  localparam int CLOCK_PERIOD = 11110;
  localparam int SRAM_PHASE = 6944;
  localparam int POOL_WORDS = POOL_DEPTH;
  localparam int TIMER_WORDS = TIMER_DEPTH;
  localparam int KEY_COUNT = 503;

  // A record of a PACE_BEHIND phase may leave this many cycles beyond the
  // work ahead of it
  localparam int BEHIND_SLACK = 8;

  // Clocks and time
  logic clk = 1'b0;
  logic sram_clock = 1'b0;
  logic rst = 1'b1;
  logic table_rst;
  logic [31:0] us_count = '0;
  int cycle = 0;
  int divider = 0;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // Run the phase-set clock as its own oscillator, SRAM_PHASE behind unless
  // +sram_phase=PS sets another phase
  int sram_phase = SRAM_PHASE;

  initial begin
    if ($value$plusargs("sram_phase=%d", sram_phase))
      $display("sram clock phase %0d ps", sram_phase);
    #(sram_phase);
    forever #(CLOCK_PERIOD / 2) sram_clock = ~sram_clock;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (divider == STATE_CYCLES_PER_US - 1) begin
      divider <= 0;
      us_count <= us_count + 1;
    end else begin
      divider <= divider + 1;
    end
  end

  // Design under test
  logic        in_valid = 1'b0;
  logic        in_ready;
  record_t     in_record = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [1:0]  out_shard;
  record_t     out_record;
  logic        out_block;
  logic [8:0]  out_block_size;
  logic        fill_valid;
  logic        fill_ready;
  logic [1:0]  fill_shard;
  record_t     fill_record;
  logic        fill_close;
  logic [SHARDS-1:0] block_open = '0;
  logic [8:0]  shard_free [SHARDS];
  logic        sram_cmd_valid;
  logic        sram_cmd_write;
  logic [19:0] sram_cmd_address;
  logic [71:0] sram_cmd_data;
  logic        sram_read_valid;
  logic [71:0] sram_read_data;
  logic [31:0] gap_timeout_us = 32'd20;
  logic [31:0] list_cap = 32'd200;
  logic [1:0]  snapshot_recovery = 2'b00;
  logic        shard_write = 1'b0;
  logic [15:0] shard_write_index = '0;
  logic [1:0]  shard_write_data = '0;
  logic        sweep_busy;
  logic [11:0] pool_in_use;
  logic [3:0]  count_out;
  logic [3:0]  count_dup;
  logic [3:0]  count_refusal;
  logic [3:0]  count_discard;
  logic        count_timer_expiry;
  logic        count_list_cap;
  logic        count_pool_full;
  logic        count_shard_move;
  logic        count_ecc_corrected;
  logic        count_ecc_uncorrectable;
  logic        count_state_loss;
  logic [LINES-1:0] count_snapshot_discard;
  logic        count_recovery;
  logic        count_pool_swept;
  logic [LINES-1:0] count_swept_discard;
  logic [LINES-1:0] count_walk_out;
  logic [LINES-1:0] count_walk_discard;
  logic        count_walk_full;
  logic        count_room_wait;
  logic        count_same_key_wait;
  logic        count_pool_wait;
  logic [8:0]  free_level = 9'd256;

  always_comb
    for (int k = 0; k < SHARDS; k++)
      shard_free[k] = free_level;

  assign table_rst = rst;

  gmd_engine #(
    .SWEEP_BEATS      (SWEEP_BEATS),
    .SRAM_READ_LATENCY(SRAM_READ_LATENCY)
  ) dut (.*);

  bind gmd_gap_timer timer_tap tap (
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_slot    (push_slot),
    .expired_valid(expired_valid),
    .expired_ready(expired_ready),
    .expired_slot (expired_slot)
  );

  wire         sram_clk;
  wire  [19:0] sram_a;
  wire  [71:0] sram_dq;
  wire         sram_we_n;
  wire         sram_adv_ld_n;
  wire         sram_cen_n;
  wire         sram_oe_n;
  wire         sram_ce1_n;
  wire  [7:0]  sram_bw_n;
  wire         sram_ce2;
  wire         sram_ce3_n;
  wire         sram_zz;
  wire         sram_mode;
  int          sram_violations;

  logic [71:0] phy_cmd_data;

  gmd_sram_phy phy (
    .clk             (clk),
    .rst             (rst),
    .sram_clock      (sram_clock),
    .cmd_valid       (sram_cmd_valid),
    .cmd_write       (sram_cmd_write),
    .cmd_address     (sram_cmd_address),
    .cmd_data        (phy_cmd_data),
    .read_valid      (sram_read_valid),
    .read_data       (sram_read_data),
    .sram_clk        (sram_clk),
    .sram_a          (sram_a),
    .sram_dq         (sram_dq),
    .sram_we_n       (sram_we_n),
    .sram_adv_ld_n   (sram_adv_ld_n),
    .sram_cen_n      (sram_cen_n),
    .sram_oe_n       (sram_oe_n),
    .sram_ce1_n      (sram_ce1_n),
    .sram_bw_n       (sram_bw_n),
    .sram_ce2        (sram_ce2),
    .sram_ce3_n      (sram_ce3_n),
    .sram_zz         (sram_zz),
    .sram_mode       (sram_mode)
  );

  gmd_sram_model sram (
    .clk        (sram_clk),
    .a          (sram_a),
    .dq         (sram_dq),
    .we_n       (sram_we_n),
    .adv_ld_n   (sram_adv_ld_n),
    .cen_n      (sram_cen_n),
    .oe_n       (sram_oe_n),
    .ce1_n      (sram_ce1_n),
    .bw_n       (sram_bw_n),
    .ce2        (sram_ce2),
    .ce3_n      (sram_ce3_n),
    .zz         (sram_zz),
    .mode       (sram_mode),
    .violations (sram_violations)
  );

  // How a phase may delay an update released on arrival: not at all, behind
  // the operations ahead of it, or after pool and output stalls
  typedef enum {PACE_STRICT, PACE_BEHIND, PACE_STALLS} pace_t;
  pace_t pace = PACE_STRICT;

  // Operation and release files for the Python reference model
  int ops_file = 0;
  int out_file = 0;
  string dump_prefix = "";

  function automatic void log_op(string text);
    if (ops_file != 0)
      $fdisplay(ops_file, "%0d %s", cycle, text);
  endfunction

  // Reference model of the processing rules
  class Instrument;
    logic [32:0] key;
    int          slot;
    int          displacement;
    logic [31:0] expected;
    logic [31:0] gap_first;
    logic [15:0] gap_length;
    logic [1:0]  shard;
    bit          recovering;
    record_t     pending [$];
  endclass

  Instrument   instruments [logic [32:0]];
  logic [32:0] slot_owner [int];
  logic [1:0]  shard_table [int];
  record_t     expected_out [SHARDS][$];
  logic [32:0] timer_key [$];
  logic [31:0] timer_expected [$];
  int          pool_used = 0;
  int          accept_cycle [int];
  int          accept_probes [int];
  int          accept_home [int];
  pace_t       accept_pace [int];

  int expect_out [LINES];
  int expect_dup [LINES];
  int expect_refusal [LINES];
  int expect_discard [LINES];
  int expect_expiry = 0;
  int expect_list_cap = 0;
  int expect_pool_full = 0;
  int expect_shard_move = 0;
  int expect_snapshot_discard [LINES];
  int expect_recovery = 0;

  int seen_out [LINES];
  int seen_dup [LINES];
  int seen_refusal [LINES];
  int seen_discard [LINES];
  int seen_expiry = 0;
  int seen_list_cap = 0;
  int seen_pool_full = 0;
  int seen_shard_move = 0;
  int seen_corrected = 0;
  int seen_uncorrectable = 0;
  int seen_state_loss = 0;
  int seen_snapshot_discard [LINES];
  int seen_recovery = 0;
  int seen_walk_full = 0;
  int seen_room_wait = 0;
  int seen_same_key_wait = 0;
  int seen_pool_wait = 0;

  int failures = 0;
  int checks = 0;
  int outputs_seen = 0;

  // Latency of updates released on arrival
  int latency_failures = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int exact = 0;
  int late_output = 0;
  int late_behind = 0;
  int late_behind_excess = -(1 << 30);
  int late_stalled = 0;
  int late_stalled_max = 0;
  int last_unexcused_cycle = 0;
  int last_walk_wait = -1;
  int late_walk = 0;
  int late_walk_max = 0;
  int release_delay;

  function automatic logic [1:0] table_entry(logic [15:0] index);
    return shard_table.exists(int'(index)) ? shard_table[int'(index)] : index[1:0];
  endfunction

  // Every record sent carries its own packet sequence number
  function automatic int record_id(record_t r);
    return int'(r.packet_seq);
  endfunction

  function automatic record_t notice(record_t cause, logic [31:0] first, logic [31:0] length,
                                     logic [31:0] reason);
    record_t n = '0;
    n.kind = KIND_GAP;
    n.line = cause.line;
    n.timestamp = cause.timestamp;
    n.instrument = cause.instrument;
    n.seq = first;
    n.price = length;
    n.quantity = reason;
    return n;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void emit(logic [1:0] shard, record_t r);
    expected_out[shard].push_back(r);
  endfunction

  // Send a shard move first when the table names another shard
  function automatic void move_check(Instrument inst, logic [1:0] shard, record_t cause);
    if (inst.shard != shard) begin
      emit(shard, notice(cause, inst.expected, 32'd0, GAP_SHARD_MOVE));
      expect_shard_move++;
      inst.shard = shard;
    end
  endfunction

  // Pool words whose link group cannot be read, by key, at the sequence of
  // the record in that word. A run stops there and keeps the word pending.
  logic [31:0] link_lost [logic [32:0]];

  function automatic bit link_stops(Instrument inst);
    return link_lost.exists(inst.key) && inst.pending[0].seq == link_lost[inst.key];
  endfunction

  function automatic void release_run(Instrument inst, logic [1:0] shard);
    while (inst.pending.size() > 0 && inst.pending[0].seq == inst.expected && !link_stops(inst)) begin
      record_t r = inst.pending.pop_front();
      r.flags = 8'h02;
      emit(shard, r);
      expect_out[r.line[1:0]]++;
      pool_used--;
      inst.expected++;
    end
  endfunction

  function automatic void declare(Instrument inst, logic [1:0] shard, logic [31:0] reason,
                                  record_t move_cause);
    record_t first = inst.pending[0];
    logic [31:0] length = first.seq - inst.expected;
    move_check(inst, shard, move_cause);
    emit(shard, notice(first, inst.expected, length, reason));
    inst.gap_first = inst.expected;
    inst.gap_length = (length > 32'd65535) ? 16'hFFFF : length[15:0];
    inst.expected = first.seq;
    if (snapshot_recovery[inst.key[32]])
      inst.recovering = 1'b1;
    release_run(inst, shard);
    if (inst.pending.size() > 0)
      push_timer(inst, shard, move_cause);
  endfunction

  function automatic void push_timer(Instrument inst, logic [1:0] shard, record_t move_cause);
    if (timer_key.size() < TIMER_WORDS) begin
      timer_key.push_back(inst.key);
      timer_expected.push_back(inst.expected);
    end else begin
      declare(inst, shard, GAP_TIMER_FULL, move_cause);
    end
  endfunction

  function automatic void model_record(record_t r);
    logic [32:0] key = {r.line[1], r.instrument};
    logic [32:0] hash = key_hash(key);
    int home = int'(hash[18:0]);
    int free_slot = -1;
    int displacement = 0;
    int line = int'(r.line[1:0]);
    bit late = r.flags[FLAG_LATE];
    logic [1:0] shard = table_entry(hash[32:17]);
    Instrument inst;
    logic [31:0] offset;

    if (r.kind == KIND_SNAPSHOT) begin
      model_snapshot(r);
      return;
    end
    if (lost_state_record(r))
      return;

    // Probe for the key or an empty slot
    inst = null;
    for (int d = 0; d < PROBE_LIMIT; d++) begin
      int p = (home + d) % (1 << SLOT_BITS);
      if (!slot_owner.exists(p)) begin
        free_slot = p;
        displacement = d;
        break;
      end
      if (slot_owner[p] == key) begin
        inst = instruments[key];
        displacement = d;
        break;
      end
    end
    accept_probes[record_id(r)] = displacement + 1;
    accept_home[record_id(r)] = home;

    if (inst == null && free_slot < 0) begin
      accept_probes[record_id(r)] = PROBE_LIMIT;
      expect_refusal[line]++;
      return;
    end

    if (inst == null) begin
      inst = new;
      inst.key = key;
      inst.slot = free_slot;
      inst.displacement = displacement;
      inst.expected = r.seq + 1;
      inst.gap_first = r.seq;
      inst.gap_length = late ? 16'd1 : 16'd0;
      inst.shard = shard;
      inst.recovering = late && snapshot_recovery[key[32]];
      instruments[key] = inst;
      slot_owner[free_slot] = key;
      if (late) begin
        emit(shard, notice(r, r.seq, 32'd1, GAP_LATE));
        expect_discard[line]++;
      end else begin
        r.flags = 8'h01;
        emit(shard, r);
        expect_out[line]++;
      end
      return;
    end

    if (seq_less(r.seq, inst.expected)) begin
      offset = r.seq - inst.gap_first;
      if (offset < {16'd0, inst.gap_length})
        expect_discard[line]++;
      else
        expect_dup[line]++;
      return;
    end

    // A copy of a pending update, checked before the late rows
    foreach (inst.pending[i])
      if (inst.pending[i].seq == r.seq) begin
        expect_dup[line]++;
        return;
      end

    if (late) begin
      if (r.seq == inst.expected) begin
        move_check(inst, shard, r);
        emit(shard, notice(r, inst.expected, 32'd1, GAP_LATE));
        inst.gap_first = inst.expected;
        inst.gap_length = 16'd1;
        inst.expected = r.seq + 1;
        if (snapshot_recovery[key[32]])
          inst.recovering = 1'b1;
        release_run(inst, shard);
        if (inst.pending.size() > 0)
          push_timer(inst, shard, r);
      end
      expect_discard[line]++;
      return;
    end

    if (r.seq == inst.expected) begin
      move_check(inst, shard, r);
      r.flags = 8'h00;
      emit(shard, r);
      expect_out[line]++;
      inst.expected = r.seq + 1;
      release_run(inst, shard);
      if (inst.pending.size() > 0)
        push_timer(inst, shard, r);
      return;
    end

    // Ahead of the expected sequence
    if (pool_used == POOL_WORDS) begin
      expect_discard[line]++;
      expect_pool_full++;
      return;
    end
    begin
      int position = inst.pending.size();
      bit was_empty = inst.pending.size() == 0;
      foreach (inst.pending[i])
        if (seq_less(r.seq, inst.pending[i].seq) && position == inst.pending.size())
          position = i;
      r.flags = 8'h00;
      inst.pending.insert(position, r);
      pool_used++;
      if (r.seq - inst.expected >= list_cap) begin
        expect_list_cap++;
        declare(inst, shard, GAP_LIST_CAP, r);
      end else if (was_empty) begin
        push_timer(inst, shard, r);
      end
    end
  endfunction

  // A live entry carries the whole of E, so a stale entry never declares a gap
  function automatic void model_expiry(logic [SLOT_BITS-1:0] slot);
    Instrument inst;
    logic [32:0] key;
    logic [31:0] tag;
    logic [1:0] shard;
    if (timer_key.size() == 0) begin
      fail($sformatf("expiry of slot %0d with no timer pushed", slot));
      return;
    end
    key = timer_key.pop_front();
    tag = timer_expected.pop_front();
    if (lost_state_expiry(slot, key))
      return;
    if (!slot_owner.exists(int'(slot)) || slot_owner[int'(slot)] != key) begin
      fail($sformatf("expiry of slot %0d does not match the next timer", slot));
      return;
    end
    inst = instruments[key];
    shard = table_entry(16'(key_hash(key) >> 17));
    if (inst.pending.size() > 0 && inst.expected == tag) begin
      expect_expiry++;
      if (link_stops(inst)) begin
        timer_key.push_back(inst.key);
        timer_expected.push_back(inst.expected);
      end else begin
        declare(inst, shard, GAP_TIMER, inst.pending[0]);
      end
    end
  endfunction

  function automatic void latency_fail(string message);
    latency_failures++;
    if (latency_failures <= 20)
      $display("FAIL latency at cycle %0d: %s", cycle, message);
  endfunction

  // Work of an operation: its probes and four more SRAM beats. One that
  // probes a slot of an operation not yet released may issue only once that
  // operation is decided, and then needs at most what a lone key needs, one
  // release delay.
  int accept_cost [int];
  int release_cycle [int];
  int recent_id [$];

  function automatic bit outstanding(int id);
    return !release_cycle.exists(id) && accept_cycle[id] + 8 * release_delay > cycle;
  endfunction

  function automatic int operation_cost(int id);
    int probes = accept_probes[id];
    int home = accept_home[id];
    int span = 1 << SLOT_BITS;
    while (recent_id.size() > 0 && !outstanding(recent_id[0]))
      void'(recent_id.pop_front());
    operation_cost = probes + 4;
    foreach (recent_id[i])
      if (outstanding(recent_id[i])
          && ((home - accept_home[recent_id[i]] + span) % span < accept_probes[recent_id[i]]
              || (accept_home[recent_id[i]] - home + span) % span < probes))
        operation_cost = release_delay;
    recent_id.push_back(id);
  endfunction

  // Follow the design's transfers in acceptance order
  always @(posedge clk) begin
    if (!rst) begin
      if (engine_tap::expiry_taken) begin
        log_op($sformatf("expiry %0d", engine_tap::expiry_slot));
        model_expiry(engine_tap::expiry_slot);
      end
      if (in_valid && in_ready) begin
        int id;
        id = record_id(in_record);
        accept_cycle[id] = cycle;
        accept_pace[id] = pace;
        log_op($sformatf("record %h", in_record));
        model_record(in_record);
        accept_cost[id] = operation_cost(id);
      end
    end
  end

  // First gap notice of each watched instrument, for the timer-tag test
  int notice_us [logic [31:0]];

  // Shard queues as the formatter fills them. A reservation marker opens a
  // block on its shard, the walker's records fill it, and records written
  // behind an open block are published once it closes.
  bit          block_active [SHARDS];
  int          block_size [SHARDS];
  int          block_filled [SHARDS];
  record_t     behind_block [SHARDS][$];
  int          blocks_opened = 0;
  int          block_records = 0;
  bit          fill_bounded = 1'b0;
  logic        fill_room = 1'b1;

  initial
    for (int k = 0; k < SHARDS; k++)
      block_active[k] = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SHARDS; k++) begin
        block_active[k] = 1'b0;
        behind_block[k].delete();
      end
    end else begin
      if (out_valid && out_ready && out_block) begin
        int shard = int'(out_shard);
        if (block_active[shard])
          fail($sformatf("block reserved on shard %0d while its last block is open", shard));
        block_active[shard] = 1'b1;
        block_size[shard] = int'(out_block_size);
        block_filled[shard] = 0;
        blocks_opened++;
      end else if (out_valid && out_ready) begin
        written(out_shard, out_record);
        if (block_active[out_shard])
          behind_block[out_shard].push_back(out_record);
        else
          published(out_shard, out_record);
      end
      if (fill_valid && fill_ready) begin
        int shard = int'(fill_shard);
        if (!block_active[shard]) begin
          fail($sformatf("walker fills shard %0d, which has no open block", shard));
        end else if (fill_close) begin
          block_active[shard] = 1'b0;
          while (behind_block[shard].size() > 0)
            published(fill_shard, behind_block[shard].pop_front());
        end else begin
          block_filled[shard]++;
          block_records++;
          if (block_filled[shard] > block_size[shard])
            fail($sformatf("walker writes %0d records into a block of %0d on shard %0d",
                           block_filled[shard], block_size[shard], shard));
          published(fill_shard, fill_record);
        end
      end
    end
    for (int k = 0; k < SHARDS; k++)
      block_open[k] <= !rst && block_active[k];

    // Hold a fill for a full block as the formatter does, when asked to. A
    // fill taken in this cycle is followed by one whose shard is not known
    // yet, so any full block holds the next cycle.
    if (!fill_bounded) begin
      fill_room <= 1'b1;
    end else if (fill_valid && !fill_ready) begin
      fill_room <= fill_close || !(block_active[fill_shard] && block_filled[fill_shard] >= block_size[fill_shard]);
    end else begin
      fill_room <= 1'b1;
      for (int k = 0; k < SHARDS; k++)
        if (block_active[k] && block_filled[k] >= block_size[k])
          fill_room <= 1'b0;
    end
  end

  // Hold off the released records in one cycle of ten and the walker's in
  // one of four while asked to
  bit out_stalls = 1'b0;
  bit fill_stalls = 1'b0;
  logic fill_random;

  assign fill_ready = fill_random && fill_room;

  always @(posedge clk)
    if (out_stalls)
      out_ready <= $urandom_range(0, 9) != 0;

  always @(posedge clk)
    fill_random <= !fill_stalls || $urandom_range(0, 3) != 0;

  // Check each record as it is written into its queue: the latency of an
  // update released on arrival
  function automatic void written(logic [1:0] shard, record_t r);
    if ((r.kind == KIND_UPDATE || r.kind == KIND_SNAPSHOT) && !r.flags[FLAG_DEFERRED]) begin
      check_latency(r);
      release_cycle[record_id(r)] = cycle;
    end
    snapshot_written(r);
  endfunction

  // Check each record as it is published against the model
  function automatic void published(logic [1:0] shard, record_t r);
    record_t want;
    outputs_seen++;
    checks++;
    if (out_file != 0)
      $fdisplay(out_file, "%0d %0d %h", cycle, shard, r);
    if (expected_out[shard].size() == 0) begin
      fail($sformatf("unexpected record on shard %0d: kind %0d instrument %0d seq %0d price %0d",
                     shard, r.kind, r.instrument, r.seq, r.price));
    end else begin
      want = expected_out[shard].pop_front();
      if (want != r)
        fail($sformatf("shard %0d: got kind %0d flags %h instrument %0d seq %0d price %0d quantity %0d, want kind %0d flags %h instrument %0d seq %0d price %0d quantity %0d",
                       shard, r.kind, r.flags, r.instrument, r.seq, r.price, r.quantity, want.kind, want.flags,
                       want.instrument, want.seq, want.price, want.quantity));
    end
    if (r.kind == KIND_GAP && notice_us.exists(r.instrument) && notice_us[r.instrument] < 0)
      notice_us[r.instrument] = int'(us_count);
    if (r.kind == KIND_GAP && r.quantity == gmd_pkg::GAP_STATE_LOST)
      seen_state_notices++;
    snapshot_published(shard, r);
    list_cap_published(shard, r);
  endfunction

  // An idle output with room in every queue leaves a late record no excuse
  always @(posedge clk)
    if (!rst && !out_valid && free_level >= 9'(list_cap + 3))
      last_unexcused_cycle = cycle;

  // Latest release of a record in a PACE_BEHIND phase: its own work after the
  // operation before it has finished. Records are sent one after another, so
  // that operation carries the packet number before it. An operation that
  // sends nothing (a refusal) finishes on the same rule.
  function automatic int behind_bound(int id);
    int first = id - 1;
    int bound = 0;
    while (first >= 0 && !release_cycle.exists(first))
      first--;
    if (first >= 0)
      bound = release_cycle[first];
    for (int k = first + 1; k <= id; k++)
      if (bound + accept_cost[k] > accept_cycle[k] + release_delay)
        bound += accept_cost[k];
      else
        bound = accept_cycle[k] + release_delay;
    return bound;
  endfunction

  // Released on arrival: exactly RELEASE_DELAY after acceptance, or later
  // only while the output is busy, while the sequencer waits for a walk,
  // behind slower operations or after a stall
  function automatic void check_latency(record_t r);
    int id = record_id(r);
    int latency = cycle - accept_cycle[id];
    int due = accept_cycle[id] + release_delay;
    int excess;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < release_delay) begin
      latency_fail($sformatf("instrument %0d seq %0d left %0d cycles after acceptance, before the release delay of %0d",
                             r.instrument, r.seq, latency, release_delay));
    end else if (latency == release_delay) begin
      exact++;
    end else if (last_unexcused_cycle < due) begin
      late_output++;
    end else if (last_walk_wait >= accept_cycle[id]) begin
      late_walk++;
      if (latency - release_delay > late_walk_max) late_walk_max = latency - release_delay;
    end else if (accept_pace[id] == PACE_BEHIND) begin
      excess = cycle - behind_bound(id);
      if (excess > late_behind_excess) late_behind_excess = excess;
      late_behind++;
      if (excess > BEHIND_SLACK)
        latency_fail($sformatf("instrument %0d seq %0d with %0d probes left %0d cycles after acceptance, %0d beyond the work of the operations ahead",
                               r.instrument, r.seq, accept_probes[id], latency, excess));
    end else if (accept_pace[id] == PACE_STALLS) begin
      late_stalled++;
      if (latency - release_delay > late_stalled_max) late_stalled_max = latency - release_delay;
    end else begin
      latency_fail($sformatf("instrument %0d seq %0d with %0d probes left %0d cycles after acceptance, not %0d",
                             r.instrument, r.seq, accept_probes[id], latency, release_delay));
    end
  endfunction

  // Count strobes
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < LINES; i++) begin
        seen_out[i] += int'(count_out[i]) + int'(count_walk_out[i]);
        seen_dup[i] += int'(count_dup[i]);
        seen_refusal[i] += int'(count_refusal[i]);
        seen_discard[i] += int'(count_discard[i]) + int'(count_swept_discard[i]) + int'(count_walk_discard[i]);
      end
      seen_expiry += int'(count_timer_expiry);
      seen_list_cap += int'(count_list_cap);
      seen_pool_full += int'(count_pool_full);
      seen_shard_move += int'(count_shard_move);
      seen_corrected += int'(count_ecc_corrected);
      seen_uncorrectable += int'(count_ecc_uncorrectable);
      seen_state_loss += int'(count_state_loss);
      for (int i = 0; i < LINES; i++)
        seen_snapshot_discard[i] += int'(count_snapshot_discard[i]);
      seen_recovery += int'(count_recovery);
      seen_walk_full += int'(count_walk_full);
      if (count_walk_full || count_same_key_wait || count_pool_wait)
        last_walk_wait = cycle;
      seen_room_wait += int'(count_room_wait);
      seen_same_key_wait += int'(count_same_key_wait);
      seen_pool_wait += int'(count_pool_wait);
    end
  end

  // Cycles since the design last did anything visible. An operation still
  // in the ring counts as activity, because an insert into the middle of a
  // long list shows nothing outside the pool for hundreds of cycles while the
  // operations behind it wait.
  int quiet = 0;

  always @(posedge clk)
    if (rst || (in_valid && in_ready) || out_valid || fill_valid || sram_cmd_valid || count_out != 0 || count_dup != 0
        || count_refusal != 0 || count_discard != 0 || count_timer_expiry || count_list_cap
        || count_pool_full || count_shard_move || count_snapshot_discard != 0 || count_recovery
        || count_pool_swept || dut.pool.sweeping || count_walk_out != 0 || count_walk_discard != 0
        || dut.walk_free != '1 || dut.ring_count != 0)
      quiet <= 0;
    else
      quiet <= quiet + 1;

  // Give the room back a while after the formatter reports a full queue
  always @(posedge clk)
    if (free_level != 9'd256) begin
      repeat (400) @(posedge clk);
      free_level <= 9'd256;
    end

  // Stimulus helpers
  logic [63:0] timestamp = 64'd1_000_000;
  int          packet = 0;

  task automatic send(logic [32:0] key, logic [31:0] seq, bit late = 1'b0, int copy = -1,
                      logic [63:0] stamp = '0, logic [7:0] kind = KIND_UPDATE);
    record_t r = '0;
    r.kind = kind;
    r.flags = late ? 8'h80 : 8'h00;
    r.line = {6'd0, key[32], (copy < 0) ? 1'($urandom) : 1'(copy)};
    r.msg_type = (kind != KIND_SNAPSHOT) ? "A" : key[32] ? 8'h20 : "S";
    timestamp += 64'($urandom_range(1, 50));
    r.timestamp = (stamp != '0) ? stamp : timestamp;
    r.instrument = key[31:0];
    r.seq = seq;
    r.price = $urandom;
    r.quantity = $urandom;
    r.packet_seq = packet++;
    r.msg_index = 8'($urandom);
    r.hold = 16'($urandom);
    in_record <= r;
    in_valid <= 1'b1;
    forever begin
      @(posedge clk);
      if (in_ready) break;
    end
    #1;
    in_valid <= 1'b0;
  endtask

  // Snapshot of a key: state after update seq
  task automatic send_snapshot(logic [32:0] key, logic [31:0] seq, bit late = 1'b0, int copy = -1);
    send(key, seq, late, copy, '0, KIND_SNAPSHOT);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  function automatic int expected_left();
    int left = 0;
    for (int k = 0; k < SHARDS; k++)
      left += expected_out[k].size();
    return left;
  endfunction

  // Wait until every expected record has left and the design has been
  // quiet for longer than one release delay
  task automatic drain(string phase, int limit = 200_000);
    drain_phase = phase;
    drain_limit = limit;
    drain_request = 1'b1;
    wait (!drain_request);
  endtask

  // Drain in one process of its own. Verilator inlines every task call, so
  // each call of drain stays small and the testbench builds in minutes.
  string drain_phase;
  int    drain_limit;
  bit    drain_request = 1'b0;
  bit    drain_flags = 1'b0;
  bit    drain_missed = 1'b0;

  initial forever begin
    int waited;
    wait (drain_request);
    waited = 0;
    while (!(expected_left() == 0 && quiet > release_delay + 64) && waited < drain_limit) begin
      @(posedge clk);
      waited++;
    end
    #1;
    if (waited >= drain_limit) begin
      fail($sformatf("%s: not drained, %0d records still expected", drain_phase, expected_left()));
      drain_missed = 1'b1;
    end
    compare_counters(drain_phase);
    if (drain_flags)
      flag_check(drain_phase);
    $display("phase %-44s done at cycle %8d, %0d outputs checked so far", drain_phase, cycle, outputs_seen);
    drain_request = 1'b0;
  end

  task automatic compare_counters(string phase);
    for (int i = 0; i < LINES; i++) begin
      if (seen_out[i] != expect_out[i])
        fail($sformatf("%s: line %0d MESSAGES_OUT %0d, want %0d", phase, i, seen_out[i], expect_out[i]));
      if (seen_dup[i] != expect_dup[i])
        fail($sformatf("%s: line %0d DUPLICATES %0d, want %0d", phase, i, seen_dup[i], expect_dup[i]));
      if (seen_refusal[i] != expect_refusal[i])
        fail($sformatf("%s: line %0d REFUSALS %0d, want %0d", phase, i, seen_refusal[i], expect_refusal[i]));
      if (seen_discard[i] != expect_discard[i])
        fail($sformatf("%s: line %0d GAP_DISCARDS %0d, want %0d", phase, i, seen_discard[i], expect_discard[i]));
      if (seen_snapshot_discard[i] != expect_snapshot_discard[i])
        fail($sformatf("%s: line %0d SNAPSHOT_DISCARDS %0d, want %0d", phase, i, seen_snapshot_discard[i],
                       expect_snapshot_discard[i]));
    end
    if (seen_recovery != expect_recovery)
      fail($sformatf("%s: RECOVERIES %0d, want %0d", phase, seen_recovery, expect_recovery));
    if (seen_expiry != expect_expiry)
      fail($sformatf("%s: TIMER_EXPIRIES %0d, want %0d", phase, seen_expiry, expect_expiry));
    if (seen_list_cap != expect_list_cap)
      fail($sformatf("%s: LIST_CAPS %0d, want %0d", phase, seen_list_cap, expect_list_cap));
    if (seen_pool_full != expect_pool_full)
      fail($sformatf("%s: POOL_FULL %0d, want %0d", phase, seen_pool_full, expect_pool_full));
    if (seen_shard_move != expect_shard_move)
      fail($sformatf("%s: SHARD_MOVES %0d, want %0d", phase, seen_shard_move, expect_shard_move));
    if (int'(pool_in_use) != pool_used)
      fail($sformatf("%s: pool in use %0d, want %0d", phase, pool_in_use, pool_used));
    snapshot_counters(phase);
    checks++;
  endtask

  task automatic write_shard(logic [32:0] key, logic [1:0] shard);
    logic [15:0] index;
    index = 16'(key_hash(key) >> 17);
    shard_write_index <= index;
    shard_write_data <= shard;
    shard_write <= 1'b1;
    log_op($sformatf("shard %0d %0d", index, shard));
    @(posedge clk);
    #1;
    shard_write <= 1'b0;
    shard_table[int'(index)] = shard;
  endtask

  function automatic logic [32:0] random_key();
    return {1'($urandom), 32'($urandom)};
  endfunction

  // Next sequence of a key from the model
  function automatic logic [31:0] next_seq(logic [32:0] key);
    return instruments.exists(key) ? instruments[key].expected : 32'd1;
  endfunction

  logic [32:0] colliding [KEY_COUNT];
  logic [32:0] keys [64];

  task automatic wait_for_push();
    do @(posedge clk); while (!engine_tap::push_taken);
    #1;
  endtask

  // Open a gap on a new key, then send updates from 12 cycles before to 12
  // cycles after its 5 us deadline: one more gap, the fill and the updates
  // behind it on the same slot, or a snapshot and a second one 8 us later
  typedef enum {RACE_GAP, RACE_FILL, RACE_SNAPSHOT} race_t;

  task automatic expiry_race(logic [32:0] first_key, race_t action);
    gap_timeout_us <= 32'd5;
    for (int d = -12; d <= 12; d++) begin
      logic [32:0] key;
      logic [31:0] deadline;
      key = first_key + 33'(d + 12);
      send(key, 32'd100, 1'b0, 0);
      idle(release_delay + 40);
      send(key, 32'd102, 1'b0, 0);
      wait_for_push();
      deadline = us_count + 32'd5;
      wait (us_count == deadline - 1);
      idle(STATE_CYCLES_PER_US - 1 + d);
      if (action == RACE_FILL) begin
        send(key, 32'd101, 1'b0, 0);
        send(key, 32'd103, 1'b0, 0);
        send(key, 32'd105, 1'b0, 0);
        send(key, 32'd104, 1'b0, 0);
      end else if (action == RACE_SNAPSHOT) begin
        send_snapshot(key, 32'd104, 1'b0, 1);
        idle(STATE_CYCLES_PER_US * 8);
        send_snapshot(key, 32'd110, 1'b0, 0);
      end else begin
        send(key, 32'd103, 1'b0, 0);
      end
      idle(STATE_CYCLES_PER_US * 10);
    end
    gap_timeout_us <= 32'd20;
  endtask

  // Processing rules, phase by phase
  task automatic rules_test();
    // First updates, spaced, some at displacements 1 and 2
    pace = PACE_STRICT;
    for (int i = 0; i < 16; i++) begin
      send(keys[i], 32'd1000 + i);
      idle(150);
    end
    for (int i = 33; i < 36; i++) begin
      send(colliding[i], 32'd5);
      idle(150);
    end
    for (int i = 33; i < 36; i++) begin
      send(colliding[i], 32'd6);
      idle(150);
    end
    for (int i = 0; i < 16; i++) begin
      send(keys[i], next_seq(keys[i]));
      idle(150);
    end
    drain("first updates");
    if (exact < 38)
      latency_fail($sformatf("only %0d of 38 spaced updates left after exactly the release delay", exact));

    // Colliding inserts back to back, from the pipeline model
    send({1'b0, 32'd3638}, 32'd10, 1'b0, 0);
    send({1'b0, 32'd4387}, 32'd20, 1'b0, 0);
    send({1'b0, 32'd6059}, 32'd30, 1'b0, 0);
    send({1'b0, 32'd3638}, 32'd11, 1'b0, 0);
    send({1'b0, 32'd4387}, 32'd21, 1'b0, 0);
    drain("probe collision");

    // Back to back on one instrument, then two interleaved
    for (int i = 0; i < 64; i++)
      send(keys[0], next_seq(keys[0]));
    for (int i = 0; i < 64; i++)
      send(keys[i % 2 + 1], next_seq(keys[i % 2 + 1]));
    for (int i = 0; i < 32; i++)
      send(colliding[33 + i % 3], next_seq(colliding[33 + i % 3]));
    drain("bursts");

    // Sustained rate over many instruments, one probe each in a sparse table
    begin
      int start;
      logic [32:0] key;
      start = cycle;
      for (int i = 0; i < 2000; i++) begin
        key = {1'b1, 32'd200_000 + 32'(i % 250)};
        send(key, next_seq(key));
      end
      $display("rate: 2000 records accepted in %0d cycles, %0.2f M records/s at 90 MHz",
               cycle - start, 2000.0 * 90.0 / real'(cycle - start));
    end
    drain("sustained rate");
    if ($test$plusargs("quick"))
      return;

    // Pool operations stall the pipeline from here on
    pace = PACE_STALLS;

    // Timer expiry against an update in flight, at offsets around the deadline
    expiry_race({1'b0, 32'd100_000}, RACE_GAP);
    drain("expiry against an update");

    // Duplicates, behind and already pending
    begin
      logic [31:0] e;
      e = next_seq(keys[3]);
      send(keys[3], e - 1);
      send(keys[3], e - 5);
      send(keys[3], e + 2);
      send(keys[3], e + 2);
      send(keys[3], e + 1);
      send(keys[3], e + 1);
      send(keys[3], e);
      send(keys[3], e + 1);
    end
    drain("duplicates");

    // Two gaps in one list, each declared by its own timer
    begin
      logic [31:0] e;
      e = next_seq(keys[4]);
      send(keys[4], e + 1);
      send(keys[4], e + 3);
      send(keys[4], e + 4);
      idle(STATE_CYCLES_PER_US * 50);
    end
    drain("two gaps");

    // Timer expiry in the middle of a burst on the same instrument
    begin
      logic [31:0] e;
      e = next_seq(keys[5]);
      send(keys[5], e + 1);
      idle(STATE_CYCLES_PER_US * 19);
      for (int i = 2; i < 120; i++)
        send(keys[5], e + i);
      idle(STATE_CYCLES_PER_US * 30);
    end
    drain("expiry during burst");

    // Late records
    begin
      logic [31:0] e;
      e = next_seq(keys[6]);
      send(keys[40], 32'd77, 1'b1);
      send(keys[6], e + 2);
      send(keys[6], e, 1'b1);
      send(keys[6], e + 5, 1'b1);
      send(keys[6], e + 2, 1'b1);
      send(keys[6], e - 1, 1'b1);
      send(keys[6], e, 1'b1);
      send(keys[6], e + 1);
      send(keys[6], e + 3);
    end
    idle(STATE_CYCLES_PER_US * 30);
    drain("late records");

    // Late copy of a pending update, from the protocol model
    begin
      logic [32:0] key;
      int out_before [LINES];
      int dup_before [LINES];
      int discard_before [LINES];
      int expiry_before;
      key = {1'b0, 32'd7};
      out_before = seen_out;
      dup_before = seen_dup;
      discard_before = seen_discard;
      expiry_before = seen_expiry;
      gap_timeout_us <= 32'd1000;
      send(key, 32'd1, 1'b0, 0, 64'd1000);
      idle(100);
      send(key, 32'd3, 1'b0, 0, 64'd3000);
      idle(100);
      send(key, 32'd4, 1'b0, 0, 64'd4000);
      idle(100);
      send(key, 32'd3, 1'b1, 1, 64'd3000);
      idle(STATE_CYCLES_PER_US * 1100);
      drain("late copy of a pending update");
      gap_timeout_us <= 32'd20;
      if (seen_out[0] - out_before[0] != 3 || seen_out[1] != out_before[1])
        fail($sformatf("late copy case: MESSAGES_OUT %0d and %0d, want 3 and 0",
                       seen_out[0] - out_before[0], seen_out[1] - out_before[1]));
      if (seen_dup[0] != dup_before[0] || seen_dup[1] - dup_before[1] != 1)
        fail($sformatf("late copy case: DUPLICATES %0d and %0d, want 0 and 1",
                       seen_dup[0] - dup_before[0], seen_dup[1] - dup_before[1]));
      if (seen_discard[0] != discard_before[0] || seen_discard[1] != discard_before[1])
        fail($sformatf("late copy case: GAP_DISCARDS %0d and %0d, want 0 and 0",
                       seen_discard[0] - discard_before[0], seen_discard[1] - discard_before[1]));
      if (seen_expiry - expiry_before != 1)
        fail($sformatf("late copy case: TIMER_EXPIRIES %0d, want 1", seen_expiry - expiry_before));
    end

    // A gap longer than 65,535 declared at the list cap
    begin
      logic [31:0] e;
      e = next_seq(keys[7]);
      send(keys[7], e + 70000);
      send(keys[7], e + 100);
      send(keys[7], e + 65534);
      send(keys[7], e + 65535);
      send(keys[7], e + 65540);
      send(keys[7], e + 70001);
    end
    drain("long gap");

    // List cap
    begin
      logic [31:0] e;
      e = next_seq(keys[8]);
      send(keys[8], e + 199);
      send(keys[8], e + 150);
      send(keys[8], e + 200);
      send(keys[8], e + 201);
    end
    idle(STATE_CYCLES_PER_US * 30);
    drain("list cap");

    // Shard moves, on a release and on a timer expiry
    write_shard(keys[9], table_entry(16'(key_hash(keys[9]) >> 17)) + 2'd1);
    send(keys[9], next_seq(keys[9]));
    send(keys[9], next_seq(keys[9]));
    begin
      logic [31:0] e;
      e = next_seq(keys[10]);
      send(keys[10], e + 1);
      idle(10);
      write_shard(keys[10], table_entry(16'(key_hash(keys[10]) >> 17)) + 2'd3);
      idle(STATE_CYCLES_PER_US * 30);
    end
    drain("shard move");

    // Keys on one home slot up to the probe limit, wrapping past slot 0. Each
    // probes one slot further than the one before, so the engine falls behind.
    pace = PACE_BEHIND;
    for (int i = 0; i <= PROBE_LIMIT; i++)
      send(colliding[i], 32'd10);
    drain("probe limit fill");
    for (int round = 0; round < 2; round++)
      for (int i = PROBE_LIMIT; i >= 0; i--)
        send(colliding[i], next_seq(colliding[i]));
    drain("probe limit");

    // Corrected single-bit error in a slot
    pace = PACE_STRICT;
    begin
      int slot;
      slot = instruments[keys[11]].slot;
      sram.memory[{20'(slot) << 1}][37] = ~sram.memory[{20'(slot) << 1}][37];
      sram.memory[{20'(slot) << 1} | 20'd1][60] = ~sram.memory[{20'(slot) << 1} | 20'd1][60];
      send(keys[11], next_seq(keys[11]));
      send(keys[11], next_seq(keys[11]));
    end
    drain("ECC correction");
    if (seen_corrected != 2 || seen_uncorrectable != 0)
      fail($sformatf("ECC counts %0d corrected, %0d uncorrectable, want 2 and 0", seen_corrected,
                     seen_uncorrectable));

    // Random traffic with back-pressure
    pace = PACE_STALLS;
    fill_stalls = 1'b1;
    out_stalls = 1'b1;
    for (int i = 0; i < 4000; i++) begin
      logic [32:0] key;
      logic [31:0] e;
      logic [31:0] s;
      int roll;
      key = keys[$urandom_range(0, 23) + 12];
      e = next_seq(key);
      roll = $urandom_range(0, 99);
      if (roll < 70) s = e;
      else if (roll < 80) s = e + $urandom_range(1, 6);
      else if (roll < 88) s = e - $urandom_range(1, 4);
      else if (roll < 92) s = e + $urandom_range(150, 260);
      else s = e + $urandom_range(0, 3);
      if ($urandom_range(0, 199) == 0)
        free_level <= 9'd150;
      send(key, s, $urandom_range(0, 19) == 0);
      if (i % 1000 == 999)
        $display("random traffic: %0d records sent at cycle %0d", i + 1, cycle);
      if ($urandom_range(0, 19) == 0)
        idle($urandom_range(1, STATE_CYCLES_PER_US * 25));
    end
    out_stalls = 1'b0;
    fill_stalls = 1'b0;
    @(posedge clk);
    out_ready <= 1'b1;
    free_level <= 9'd256;
    idle(STATE_CYCLES_PER_US * 60);
    drain("random traffic", 2_000_000);

    // Fill the pool, then let every timer declare its gap
    gap_timeout_us <= 32'd3000;
    for (int k = 48; k < 59; k++) begin
      logic [31:0] e;
      send(keys[k], 32'd1);
      e = next_seq(keys[k]);
      for (int i = 1; i < 200; i++)
        send(keys[k], e + i);
    end
    $display("pool in use %0d after the fill, model %0d", pool_in_use, pool_used);
    idle(STATE_CYCLES_PER_US * 3100);
    drain("pool full", 1_000_000);
    if (expect_pool_full == 0)
      fail("the pool never filled");

  endtask

  // Fill the table from a key file and compare the slots with the Python fill
  task automatic fill_test();
    string path;
    int handle;
    int slots;
    logic [32:0] key;
    logic [71:0] beat;
    int sent = 0;
    int refused = 0;
    int stored = 0;
    int largest = 0;
    int start;

    if (!$value$plusargs("fill=%s", path)) begin
      fail("fill: no +fill=KEYS given");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("fill: cannot read %s", path));
      return;
    end

    // Insert every key back to back, so a long probe delays the keys behind it
    pace = PACE_BEHIND;
    start = cycle;
    while ($fscanf(handle, "%h", key) == 1) begin
      send(key, 32'd1, 1'b0, 0);
      sent++;
      if (sent % 20000 == 0)
        $display("fill: %0d keys sent at cycle %0d", sent, cycle);
    end
    $fclose(handle);
    drain("fill", 2_000_000);
    $display("fill: %0d keys in %0d cycles, %0.2f cycles a key", sent, cycle - start,
             real'(cycle - start) / real'(sent));

    // Read beat 0 of every slot, its data above the eight check bits
    slots = $fopen({dump_prefix, ".slots"}, "w");
    for (int slot = 0; slot < (1 << SLOT_BITS); slot++) begin
      beat = sram.memory[slot << 1];
      if (beat[71]) begin
        stored++;
        if (int'(beat[56:52]) > largest)
          largest = int'(beat[56:52]);
        if (slots != 0)
          $fdisplay(slots, "%0d %h", slot, beat);
      end
    end
    if (slots != 0)
      $fclose(slots);
    for (int i = 0; i < LINES; i++)
      refused += seen_refusal[i];
    $display("fill: %0d keys sent, %0d stored, %0d refused, largest displacement %0d", sent, stored,
             refused, largest);
    if (stored + refused != sent)
      fail($sformatf("fill: %0d stored and %0d refused of %0d keys", stored, refused, sent));
  endtask

  // Fixed latency at displacements up to the probe limit
  task automatic latency_test();
    int d;
    int picks [5] = '{0, 1, 8, PROBE_LIMIT - 10, PROBE_LIMIT - 1};

    // Fill one cluster, each key one slot further than the one before
    pace = PACE_BEHIND;
    for (d = 0; d < PROBE_LIMIT; d++)
      send(colliding[36 + d], 32'd1, 1'b0, 0);
    drain("latency: cluster fill");

    // Spaced, one update at every displacement
    pace = PACE_STRICT;
    for (d = 0; d < PROBE_LIMIT; d++) begin
      send(colliding[36 + d], next_seq(colliding[36 + d]));
      idle(release_delay + 40);
    end
    drain($sformatf("latency: spaced, displacements 0 to %0d", PROBE_LIMIT - 1));
    if (exact < PROBE_LIMIT)
      latency_fail($sformatf("only %0d of %0d spaced updates left after exactly the release delay",
                             exact, PROBE_LIMIT));

    // Back to back at displacements 0 and 1
    for (int i = 0; i < 64; i++)
      send(colliding[36 + i % 2], next_seq(colliding[36 + i % 2]));
    drain("latency: back to back, displacements 0 and 1");

    // Back to back at displacements 0, 1, 8 and two near the last probe. The
    // probes of the keys ahead add up beyond the release delay, so the engine
    // falls behind.
    pace = PACE_BEHIND;
    for (int round = 0; round < 8; round++)
      foreach (picks[i])
        send(colliding[36 + picks[i]], next_seq(colliding[36 + picks[i]]));
    drain("latency: back to back, displacements mixed");
    for (int i = 0; i < 16; i++)
      send(colliding[36 + PROBE_LIMIT - 1], next_seq(colliding[36 + PROBE_LIMIT - 1]));
    drain("latency: back to back, last probe");

    // Two keys at the last probe back to back, the second from the next home
    send(colliding[76], 32'd1, 1'b0, 0);
    drain("latency: insert at the last probe from the next home");
    for (int i = 0; i < 8; i++)
      send(i % 2 == 0 ? colliding[36 + PROBE_LIMIT - 1] : colliding[76],
           next_seq(i % 2 == 0 ? colliding[36 + PROBE_LIMIT - 1] : colliding[76]));
    drain("latency: two keys at the last probe back to back");

    // Bursts of seven keys found at home, each ending in a key at the last probe
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 7; i++)
        send(keys[56 + i], next_seq(keys[56 + i]));
      send(colliding[36 + PROBE_LIMIT - 1], next_seq(colliding[36 + PROBE_LIMIT - 1]));
    end
    drain("latency: bursts of eight ending at the last probe");
  endtask

  // A refused key and a follower of it, back to back, after a full cluster
  task automatic refusal_test();
    pace = PACE_BEHIND;
    for (int i = 0; i <= PROBE_LIMIT; i++)
      send(colliding[i], 32'd10);
    drain("refusal: cluster fill");
    send(colliding[PROBE_LIMIT], 32'd20);
    drain("refusal: refused key alone");
    send(colliding[PROBE_LIMIT], 32'd21);
    send(colliding[PROBE_LIMIT], 32'd22);
    drain("refusal: refused key and its follower");
    pace = PACE_STRICT;
    for (int i = 0; i < 4; i++) begin
      send(keys[i], next_seq(keys[i]));
      idle(release_delay + 40);
    end
    drain("refusal: spaced updates after the refusals");
  endtask

  // Operations that meet on one slot or one cluster while others are in flight
  task automatic forward_test();
    logic [32:0] hot;
    logic [32:0] home [4];
    logic [32:0] nested [4];
    logic [31:0] e;

    hot = keys[0];
    for (int i = 0; i < 4; i++) begin
      home[i] = colliding[68 + i];
      nested[i] = colliding[72 + i];
    end

    // One instrument back to back at the full issue rate
    pace = PACE_STRICT;
    for (int i = 0; i < 128; i++)
      send(hot, next_seq(hot));
    drain("forward: one instrument back to back");

    // The same with gaps filled at once, through the pool
    pace = PACE_STALLS;
    for (int round = 0; round < 8; round++) begin
      e = next_seq(hot);
      send(hot, e + 1);
      send(hot, e);
      send(hot, e + 3);
      send(hot, e + 2);
      send(hot, e + 2);
      send(hot, e + 5);
      send(hot, e + 4);
      send(hot, e + 1);
      send(hot, e + 6);
    end
    drain("forward: one instrument with gaps");

    // Updates of a home slot's owner while a key displaced from it re-probes
    pace = PACE_STRICT;
    send(home[0], 32'd1);
    send(home[1], 32'd1);
    for (int i = 0; i < 48; i++)
      send(home[i % 2 == 0 ? 1 : 0], next_seq(home[i % 2 == 0 ? 1 : 0]));
    send(home[1], next_seq(home[1]));
    send(home[2], 32'd1);
    send(home[1], next_seq(home[1]));
    send(home[0], next_seq(home[0]));
    send(home[2], next_seq(home[2]));
    drain("forward: re-probing key and its home slot");

    // Inserts probing through a cluster whose keys are being updated. Each
    // waits for the decision on the slots it shares, so the engine falls behind.
    pace = PACE_BEHIND;
    send(home[2], next_seq(home[2]));
    send(nested[0], 32'd1);
    send(nested[1], 32'd1);
    send(home[3], 32'd1);
    send(nested[0], next_seq(nested[0]));
    send(home[3], next_seq(home[3]));
    send(nested[1], next_seq(nested[1]));
    send(nested[2], 32'd1);
    send(home[2], next_seq(home[2]));
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 8; i++)
        send(i < 4 ? home[i] : nested[i - 4], next_seq(i < 4 ? home[i] : nested[i - 4]));
    drain("forward: inserts through a probed cluster");

    // A gap fill and its deferred release on the slot of an expiry, at
    // offsets around the deadline
    pace = PACE_STALLS;
    expiry_race({1'b1, 32'd300_000}, RACE_FILL);
    drain("forward: expiry against a fill and its release");
  endtask

  // A stale timer entry must not declare a gap when E has moved by a
  // multiple of 8,192 within one gap timeout. Two instruments run side by
  // side, one moving E by 8,192 and one by 16,384.
  task automatic tags_test();
    int timeout = 4000;
    int moved [2] = '{8192, 16384};
    logic [32:0] key [2];
    logic [31:0] e [2];
    int first_push [2];
    int second_push [2];

    gap_timeout_us <= 32'(timeout);
    idle(4);
    for (int i = 0; i < 2; i++) begin
      key[i] = {1'($urandom), 32'd500_000 + 32'(moved[i])};
      send(key[i], 32'd1);
      e[i] = next_seq(key[i]);
      notice_us[key[i][31:0]] = -1;
    end

    // Open a gap on each, then fill both at once, so the first entries go stale
    for (int i = 0; i < 2; i++) begin
      send(key[i], e[i] + 1);
      wait_for_push();
      first_push[i] = int'(us_count);
    end
    for (int i = 0; i < 2; i++)
      send(key[i], e[i]);

    // Move E on by the alias distance and open a second gap
    pace = PACE_STRICT;
    for (int step = 2; step <= moved[1]; step++)
      for (int i = 0; i < 2; i++) begin
        if (step < moved[i]) begin
          send(key[i], e[i] + 32'(step));
        end else if (step == moved[i]) begin
          pace = PACE_STALLS;
          send(key[i], e[i] + 32'(step) + 1);
          wait_for_push();
          second_push[i] = int'(us_count);
          pace = PACE_STRICT;
          $display("tags: E moved by %0d in %0d us, gap timeout %0d us", moved[i],
                   second_push[i] - first_push[i], timeout);
          if (second_push[i] - first_push[i] > timeout - 100)
            fail($sformatf("tags: the second gap opened %0d us after the first, too late to test the alias",
                           second_push[i] - first_push[i]));
        end
      end
    pace = PACE_STALLS;

    // Wait out every deadline
    wait (int'(us_count) > second_push[1] + timeout + 50);
    drain("tags: E moved by 8,192 and 16,384");
    for (int i = 0; i < 2; i++)
      if (notice_us[key[i][31:0]] < 0)
        fail($sformatf("tags: no gap declared after E moved by %0d", moved[i]));
      else if (notice_us[key[i][31:0]] < second_push[i] + timeout)
        fail($sformatf("tags: after E moved by %0d the gap was declared at %0d us, %0d us before the live entry's deadline",
                       moved[i], notice_us[key[i][31:0]], second_push[i] + timeout - notice_us[key[i][31:0]]));
  endtask

  `include "far_keys.svh"
  `include "lost_state.svh"
  `include "snapshot_smoke.svh"
  `include "snapshot.svh"
  `include "snapshot_cases.svh"
  `include "kept_slot.svh"
  `include "walks.svh"
  `include "walk_cases.svh"
  `include "murphi_cases.svh"
  `include "found_slot.svh"
  `include "completion_hide.svh"
  `include "list_cap_lowered.svh"

  initial begin
    string test = "rules";
    int offset;
    for (int i = 0; i < LINES; i++) begin
      expect_out[i] = 0; expect_dup[i] = 0; expect_refusal[i] = 0; expect_discard[i] = 0;
      seen_out[i] = 0; seen_dup[i] = 0; seen_refusal[i] = 0; seen_discard[i] = 0;
      expect_snapshot_discard[i] = 0; seen_snapshot_discard[i] = 0;
    end
    release_delay = dut.RELEASE_DELAY;

    // Expect another delay on +delay_offset=N, to show that the check fails
    if ($value$plusargs("delay_offset=%d", offset))
      release_delay += offset;
    void'($value$plusargs("test=%s", test));
    $readmemh(KEY_FILE, colliding);
    for (int i = 0; i < 64; i++)
      keys[i] = random_key();
    if ($value$plusargs("dump=%s", dump_prefix)) begin
      ops_file = $fopen({dump_prefix, ".ops"}, "w");
      out_file = $fopen({dump_prefix, ".out"}, "w");
      if (ops_file == 0 || out_file == 0)
        fail($sformatf("cannot write %s.ops and .out", dump_prefix));
    end
    log_op($sformatf("list_cap %0d", list_cap));
    $display("test %s, release delay %0d cycles", test, release_delay);

    // Reset and sweep
    $display("reset, sweep of %0d beats", SWEEP_BEATS);
    idle(8);
    rst = 1'b0;
    idle(4);
    if (in_ready)
      fail("input ready during the sweep");
    wait (!sweep_busy);
    idle(1);
    $display("sweep done at cycle %0d", cycle);

    case (test)
      "rules": rules_test();
      "fill": fill_test();
      "latency": latency_test();
      "forward": forward_test();
      "refusal": refusal_test();
      "tags": tags_test();
      "far": far_test();
      "lost": lost_test();
      "snapshot": snapshot_smoke_test();
      "snapshot_rows": snapshot_test();
      "snapshot_lost": snapshot_lost_test();
      "snapshot_full": snapshot_full_test();
      "kept": kept_test();
      "walks": walks_test();
      "walk_cases": begin
        gap_timeout_us <= 32'd3000;
        idle(4);
        walk_test();
      end
      "flush_write_back": flush_write_back_test();
      "drop_write_back": drop_write_back_test();
      "walks_back_to_back": walks_back_to_back_test();
      "stale_walk_entry": stale_walk_entry_test();
      "found_slot": found_slot_test();
      "pushes_insert": pushes_insert_test();
      "update_during_run": update_during_run_test();
      "unreadable_walk_slot": unreadable_walk_slot_test();
      "found": found_test();
      "hide": hide_test();
      "list_cap_lowered": list_cap_lowered_test();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic write_counters();
    int handle;
    handle = $fopen({dump_prefix, ".counters"}, "w");
    if (handle == 0) begin
      fail($sformatf("cannot write %s.counters", dump_prefix));
      return;
    end
    for (int i = 0; i < LINES; i++) begin
      $fdisplay(handle, "MESSAGES_OUT_%0d %0d", i, seen_out[i]);
      $fdisplay(handle, "DUPLICATES_%0d %0d", i, seen_dup[i]);
      $fdisplay(handle, "REFUSALS_%0d %0d", i, seen_refusal[i]);
      $fdisplay(handle, "GAP_DISCARDS_%0d %0d", i, seen_discard[i]);
    end
    $fdisplay(handle, "TIMER_EXPIRIES %0d", seen_expiry);
    $fdisplay(handle, "LIST_CAPS %0d", seen_list_cap);
    $fdisplay(handle, "POOL_FULL %0d", seen_pool_full);
    $fdisplay(handle, "SHARD_MOVES %0d", seen_shard_move);
    $fdisplay(handle, "POOL_IN_USE %0d", pool_in_use);
    $fdisplay(handle, "STATE_LOSSES %0d", seen_state_loss);
    for (int i = 0; i < LINES; i++)
      $fdisplay(handle, "SNAPSHOT_DISCARDS_%0d %0d", i, seen_snapshot_discard[i]);
    $fdisplay(handle, "RECOVERIES %0d", seen_recovery);
    $fdisplay(handle, "POOL_SWEPT %0d", seen_pool_swept);
    $fclose(handle);
  endtask

  task automatic finish_run();
    if (sram_violations != 0)
      fail($sformatf("%0d SRAM pin timing violations", sram_violations));
    if (dump_prefix != "") begin
      write_counters();
      $fclose(ops_file);
      $fclose(out_file);
    end
    $display("latency of updates released on arrival: %0d to %0d cycles, release delay %0d",
             latency_min, latency_max, release_delay);
    $display("latency: %0d exact, %0d late behind a busy output, %0d late behind slower operations, %0d late after stalls (at most %0d cycles)",
             exact, late_output, late_behind, late_stalled, late_stalled_max);
    if (late_behind > 0 && late_behind_excess > 0)
      $display("latency: the latest record behind slower operations left %0d cycles after its bound",
               late_behind_excess);
    else if (late_behind > 0)
      $display("latency: every record behind slower operations left at least %0d cycles before its bound",
               -late_behind_excess);
    $display("latency: %0d late behind a walk that the sequencer waited for (at most %0d cycles)",
             late_walk, late_walk_max);
    $display("walks: %0d blocks, %0d records from the walker; waits: %0d walk full, %0d room, %0d same key, %0d pool full",
             blocks_opened, block_records, seen_walk_full, seen_room_wait, seen_same_key_wait, seen_pool_wait);
    $display("%0d checks, %0d outputs, %0d failures, %0d latency failures", checks, outputs_seen,
             failures, latency_failures);
    $display("check records %s", failures == 0 ? "PASS" : "FAIL");
    $display("check latency %s", latency_failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // Stop a run that hangs, after 60 ms of simulated time unless +limit_ms=N
  initial begin
    longint limit_ms = 60;
    void'($value$plusargs("limit_ms=%d", limit_ms));
    #(limit_ms * 64'd1_000_000_000);
    $display("FAIL: time-out after %0d ms", limit_ms);
    $display("check records FAIL");
    $finish;
  end

endmodule
