// Output reservation testbench

module tb_reserve;
  import gmd_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  `include "checks.svh"

  localparam int ENTRY_BITS = RECORD_BITS / 2;
  localparam int COUNT_BITS = $clog2(2 * OUTPUT_QUEUE_RECORDS) + 1;
  localparam int QUEUE_ENTRIES = 2 * OUTPUT_QUEUE_RECORDS;
  localparam int HEADER_BYTES = 8 + 14 + 20 + 8 + 8;
  localparam int SWEEP_CYCLES = 200;
  localparam int FRAME_LIMIT = 40;

  // Clocks, 90 MHz and 125 MHz, started apart
  logic state_clk = 1'b0;
  logic tx_clk = 1'b0;

  realtime state_half = 5.5555;
  realtime tx_half = 4.0;

  initial begin
    int state_ps;
    int tx_ps;
    if ($value$plusargs("state_period=%d", state_ps)) state_half = state_ps / 2000.0;
    if ($value$plusargs("tx_period=%d", tx_ps)) tx_half = tx_ps / 2000.0;
    #1.3;
    forever #(state_half) state_clk = !state_clk;
  end

  initial begin
    #2.9;
    forever #(tx_half) tx_clk = !tx_clk;
  end

  `include "domains.svh"

  // Device under test, with four MACs and their pins
  logic                  offer;
  logic                  valid;
  logic                  ready;
  logic [1:0]            shard;
  record_t               record;
  logic                  reserve;
  logic [8:0]            reserve_count;
  logic [8:0]            free_records [SHARDS];
  logic                  walker_valid;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [1:0]            fill_shard;
  record_t               fill_record;
  logic                  fill_close;
  logic [SHARDS-1:0]     block_open;
  logic [SHARDS-1:0]     count_records;
  logic [SHARDS-1:0]     count_notices;
  logic [SHARDS-1:0]     count_reserved_wait;
  logic [SHARDS-1:0]     queue_valid;
  logic [SHARDS-1:0]     queue_ready;
  logic [7:0]            queue_data [SHARDS];
  logic [COUNT_BITS-1:0] queue_used [SHARDS];
  logic [SHARDS-1:0]     queue_open;
  logic [SHARDS-1:0]     count_frames;
  logic [SHARDS-1:0]     count_aborts;
  logic [SHARDS-1:0]     txc;
  logic [SHARDS-1:0]     tx_ctl;
  logic [3:0]            txd [SHARDS];

  assign valid = offer && !state_rst;
  assign fill_valid = walker_valid && !state_rst;

  gmd_formatter dut (
    .clk(state_clk), .rst(state_rst), .power_on_rst,
    .valid, .ready, .shard, .record, .reserve, .reserve_count, .free_records, .sweep_done(!sweep_busy),
    .fill_valid, .fill_ready, .fill_shard, .fill_record, .fill_close, .block_open,
    .count_records, .count_notices, .count_reserved_wait,
    .tx_clk, .tx_rst, .queue_valid, .queue_ready, .queue_data, .queue_used, .queue_open
  );

  for (genvar k = 0; k < SHARDS; k++) begin : port
    logic [7:0] gmii_data;
    logic       gmii_enable;
    logic       gmii_error;

    gmd_tx_mac #(.SHARD(k)) mac (
      .clk(tx_clk), .rst(tx_rst), .power_on_rst,
      .src_mac(48'h02_00_00_00_00_10 + 48'(k)), .dst_mac(48'h01_00_5E_00_00_10 + 48'(k)),
      .src_ip(32'h0A00_0001), .dst_ip(32'hEF00_0010 + 32'(k)), .src_port(16'd5000), .dst_port(16'd6000 + 16'(k)),
      .queue_valid(queue_valid[k]), .queue_ready(queue_ready[k]), .queue_data(queue_data[k]),
      .queue_used(queue_used[k]), .queue_open(queue_open[k]),
      .gmii_data, .gmii_enable, .gmii_error, .count_frames(count_frames[k]), .count_aborts(count_aborts[k])
    );

    gmd_rgmii_tx pins (
      .clk(tx_clk), .data(gmii_data), .enable(gmii_enable), .error(gmii_error),
      .txc(txc[k]), .tx_ctl(tx_ctl[k]), .txd(txd[k])
    );
  end

  // Scoreboard. Every record carries its own number in the instrument
  // field, and each shard keeps the numbers in the order that 1.1 would
  // have sent them: the deciding operation's records, the walk's records,
  // then the records of later decisions.
  int      next_id = 1;
  record_t sent [int];
  longint  accepted_at [int];
  bit      dropped [int];
  int      expected [SHARDS][$];
  longint  cut_time [SHARDS];
  bit      notice_due [SHARDS];
  int      frames [SHARDS][$];
  int      frame_ids [SHARDS][$];
  string   phase = "power-up";

  // Per-phase tallies
  int order_errors;
  int content_errors;
  int skip_seen;
  int frame_errors;
  int notice_errors;
  int reset_accepts;
  int free_errors;
  int open_errors;
  int protocol_errors;
  int notices_seen [SHARDS];
  int records_taken [SHARDS];
  int notices_taken [SHARDS];
  int records_strobed [SHARDS];
  int notices_strobed [SHARDS];
  int reserved_waits [SHARDS];
  int lost [SHARDS];
  int dropped_count;

  task automatic note(input string text);
    if (order_errors + content_errors + frame_errors + notice_errors < 8) $display("  %s: %s at %0t ns", phase, text, $time);
  endtask

  function automatic record_t make_record(input int k, input int id);
    record_t value;
    value = record_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    value.kind = ($urandom % 8 == 0) ? KIND_GAP : KIND_UPDATE;
    value.line = 8'(k);
    value.instrument = 32'(id);
    value.seq = 32'(id);
    return value;
  endfunction

  // Record input, offered in order as the engine's delay queue does
  int      input_id [$];
  logic    input_marker [$];
  int      input_shard [$];
  int      input_count [$];

  always @(posedge state_clk) begin
    bit taken;
    taken = valid && ready;
    if (taken) begin
      if (!reserve) begin
        accepted_at[input_id[0]] = $time;
        if (record.kind == KIND_GAP) notices_taken[shard]++;
        else records_taken[shard]++;
      end
      void'(input_id.pop_front());
      void'(input_marker.pop_front());
      void'(input_shard.pop_front());
      void'(input_count.pop_front());
    end
    if (state_rst) begin
      offer <= 1'b0;
    end else if (!offer || taken) begin
      offer <= 1'b0;
      if (input_id.size() > 0) begin
        offer <= 1'b1;
        shard <= 2'(input_shard[0]);
        reserve <= input_marker[0];
        reserve_count <= 9'(input_count[0]);
        record <= input_marker[0] ? record_t'('1) : sent[input_id[0]];
      end
    end
  end

  // Walker model: one context a shard, served in turn, each context at most
  // one fill every walk_gap cycles, and only while its own block is open.
  // Blocks are numbered on each shard, so that a context starts on a block
  // only once the queue has taken that block's marker.
  int   walk_id [SHARDS][$];
  logic walk_close [SHARDS][$];
  int   walk_block [SHARDS][$];
  int   walk_gap [SHARDS];
  int   walk_wait [SHARDS];
  int   blocks_sent [SHARDS];
  int   blocks_open [SHARDS];
  int   walk_turn = 0;
  int   walk_shard = 0;

  always @(posedge state_clk) begin
    bit taken;
    taken = fill_valid && fill_ready;
    if (taken) begin
      if (!fill_close) begin
        accepted_at[walk_id[walk_shard][0]] = $time;
        if (fill_record.kind == KIND_GAP) notices_taken[walk_shard]++;
        else records_taken[walk_shard]++;
      end
      void'(walk_id[walk_shard].pop_front());
      void'(walk_close[walk_shard].pop_front());
      void'(walk_block[walk_shard].pop_front());
      walk_wait[walk_shard] = walk_gap[walk_shard];
    end
    for (int k = 0; k < SHARDS; k++) begin
      if (dut.reserve_valid[k]) blocks_open[k]++;
      if (walk_wait[k] > 0) walk_wait[k]--;
    end

    // A state reset resets the walker and the engine, which drop what they
    // have not sent
    if (state_rst) begin
      for (int k = 0; k < SHARDS; k++) begin
        foreach (walk_id[k][i]) if (!walk_close[k][i]) dropped[walk_id[k][i]] = 1'b1;
        walk_id[k].delete();
        walk_close[k].delete();
        walk_block[k].delete();
        blocks_sent[k] = blocks_open[k];
      end
      foreach (input_id[i]) if (!input_marker[i]) dropped[input_id[i]] = 1'b1;
      input_id.delete();
      input_marker.delete();
      input_shard.delete();
      input_count.delete();
      walker_valid <= 1'b0;
    end else if (!walker_valid || taken) begin
      walker_valid <= 1'b0;
      for (int i = 0; i < SHARDS; i++) begin
        int k;
        k = (walk_turn + i) % SHARDS;
        if (walk_id[k].size() > 0 && block_open[k] && blocks_open[k] >= walk_block[k][0] && walk_wait[k] == 0) begin
          walker_valid <= 1'b1;
          walk_shard = k;
          fill_shard <= 2'(k);
          fill_close <= walk_close[k][0];
          fill_record <= walk_close[k][0] ? record_t'('1) : sent[walk_id[k][0]];
          walk_turn = (k + 1) % SHARDS;
          break;
        end
      end
    end
  end

  // Schedule a record of a decision on a shard
  task automatic send_record(input int k);
    int id;
    id = next_id++;
    sent[id] = make_record(k, id);
    expected[k].push_back(id);
    input_id.push_back(id);
    input_marker.push_back(1'b0);
    input_shard.push_back(k);
    input_count.push_back(0);
  endtask

  task automatic send_records(input int k, input int count);
    repeat (count) send_record(k);
  endtask

  // Schedule a marker of count records and the walk that fills part of it
  task automatic send_block(input int k, input int count, input int fills);
    blocks_sent[k]++;
    input_id.push_back(0);
    input_marker.push_back(1'b1);
    input_shard.push_back(k);
    input_count.push_back(count);
    for (int i = 0; i < fills; i++) begin
      int id;
      id = next_id++;
      sent[id] = make_record(k, id);
      expected[k].push_back(id);
      walk_id[k].push_back(id);
      walk_close[k].push_back(1'b0);
      walk_block[k].push_back(blocks_sent[k]);
    end
    walk_id[k].push_back(0);
    walk_close[k].push_back(1'b1);
    walk_block[k].push_back(blocks_sent[k]);
  endtask

  // Check each record taken from the pins against the shard's order. A
  // record may be missing only if it was taken before the last reset ended
  // or was dropped by a walker reset.
  function automatic bit may_lose(input int k, input int id);
    if (dropped.exists(id)) return 1'b1;
    return accepted_at.exists(id) && accepted_at[id] < cut_time[k];
  endfunction

  task automatic drop_front(input int k);
    if (dropped.exists(expected[k][0])) dropped_count++;
    else lost[k]++;
    void'(expected[k].pop_front());
  endtask

  task automatic check_record(input int k, input record_t got);
    int id;
    if (got.kind[7]) begin
      skip_seen++;
      note($sformatf("shard %0d sent a skip entry", k));
      return;
    end
    if (got.kind == KIND_RESET) begin
      notices_seen[k]++;
      notice_due[k] = 1'b0;
      return;
    end
    id = int'(got.instrument);
    while (expected[k].size() > 0 && expected[k][0] != id && may_lose(k, expected[k][0])) drop_front(k);
    if (expected[k].size() == 0 || expected[k][0] != id) begin
      order_errors++;
      note($sformatf("shard %0d sent record %0d where %0d was due", k, id,
                     expected[k].size() > 0 ? expected[k][0] : -1));
      return;
    end
    if (!sent.exists(id) || got != sent[id]) begin
      content_errors++;
      note($sformatf("shard %0d record %0d differs from the one sent", k, id));
    end
    if (notice_due[k] && !may_lose(k, id)) begin
      notice_errors++;
      note($sformatf("shard %0d record %0d came before the reset notice", k, id));
    end
    void'(expected[k].pop_front());
    frame_ids[k].push_back(id);
  endtask

  // Frame check sequence
  function automatic logic [31:0] crc_of(input logic [7:0] bytes [$], input int first, input int last);
    logic [31:0] crc;
    crc = '1;
    for (int i = first; i <= last; i++)
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ ((crc[0] ^ bytes[i][b]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  // Parse one frame from the pins: headers, lengths, FCS and records
  longint disturbed_from = -1;
  longint disturbed_until = -1;
  bit     restart [SHARDS];
  bit     seq_known [SHARDS];
  bit     loose [SHARDS];
  logic [31:0] shard_seq [SHARDS];

  task automatic check_frame(input int k, input logic [7:0] bytes [$], input bit error_seen);
    int count;
    int length;
    logic [31:0] seq;

    // Let a frame be cut or broken off only by a reset, while it lasts or
    // just after, when a flush reaches the MAC in mid-frame
    length = bytes.size();
    if (error_seen || length < HEADER_BYTES + 36 + 4 || bytes[7] != 8'hD5
        || {bytes[length-1], bytes[length-2], bytes[length-3], bytes[length-4]} != crc_of(bytes, 8, length - 5)) begin
      if ($time < disturbed_from || $time > disturbed_until) begin
        frame_errors++;
        note($sformatf("shard %0d frame of %0d bytes is broken%s", k, length, error_seen ? " with TX_ER" : ""));
      end
      loose[k] = 1'b1;
      return;
    end
    count = {bytes[54], bytes[55]};
    if (count < 1 || count > FRAME_LIMIT || length != HEADER_BYTES + 36 * count + 4
        || {bytes[46], bytes[47]} != 16'(16 + 36 * count) || {bytes[24], bytes[25]} != 16'(36 + 36 * count)
        || bytes[56] != 8'(k)) begin
      frame_errors++;
      note($sformatf("shard %0d frame of %0d bytes says %0d records", k, length, count));
      return;
    end

    // Shard sequence, from 0 after a tx reset
    seq = {bytes[50], bytes[51], bytes[52], bytes[53]};
    if (restart[k] ? seq != 0 : (!loose[k] && seq_known[k] && seq != shard_seq[k] + 1)) begin
      frame_errors++;
      note($sformatf("shard %0d frame sequence %0d after %0d", k, seq, shard_seq[k]));
    end
    restart[k] = 1'b0;
    loose[k] = 1'b0;
    seq_known[k] = 1'b1;
    shard_seq[k] = seq;
    frames[k].push_back(count);

    for (int r = 0; r < count; r++) begin
      record_t got;
      for (int b = 0; b < 36; b++) got[RECORD_BITS - 1 - 8 * b -: 8] = bytes[HEADER_BYTES + 36 * r + b];
      check_record(k, got);
    end
    frame_ids[k].push_back(-1);
  endtask

  // Decode the RGMII pins: TX_EN and the low nibble on the rising edge of
  // TXC, TX_EN xor TX_ER and the high nibble on the falling edge
  bit frame_open [SHARDS];

  for (genvar k = 0; k < SHARDS; k++) begin : wire_side
    logic [7:0] bytes [$];
    bit         error_seen = 1'b0;

    always begin
      logic [3:0] low;
      logic       enable;
      @(posedge txc[k]);
      #2 low = txd[k];
      enable = tx_ctl[k];
      @(negedge txc[k]);
      #2;
      if (enable) begin
        bytes.push_back({txd[k], low});
        if (!tx_ctl[k]) error_seen = 1'b1;
        frame_open[k] = 1'b1;
      end else if (bytes.size() > 0) begin
        check_frame(k, bytes, error_seen);
        bytes.delete();
        error_seen = 1'b0;
        frame_open[k] = 1'b0;
      end
    end
  end

  // Monitors, every state clock
  logic              state_rst_before = 1'b1;
  logic [SHARDS-1:0] write_open_before = '0;
  int                both_open;

  always @(posedge state_clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      int used;
      int owed;

      // No transfer after the first reset cycle, no block shown in reset or
      // while the queue is closed
      if (state_rst && state_rst_before && (dut.fill_ready || dut.ready)) reset_accepts++;
      if (block_open[k] && ((state_rst && state_rst_before) || (!dut.write_open[k] && !write_open_before[k]))) open_errors++;

      // The exported free figure counts reserved entries as used
      case (k)
        0: used = int'(dut.queue[0].fifo.tail - dut.queue[0].fifo.read_address);
        1: used = int'(dut.queue[1].fifo.tail - dut.queue[1].fifo.read_address);
        2: used = int'(dut.queue[2].fifo.tail - dut.queue[2].fifo.read_address);
        default: used = int'(dut.queue[3].fifo.tail - dut.queue[3].fifo.read_address);
      endcase
      owed = 0;
      if (dut.stage_valid && dut.stage_shard == 2'(k) && int'(dut.stage_item) == 0) owed = dut.stage_half ? 1 : 2;
      if (dut.hold_valid && dut.hold_shard == 2'(k)) owed += 2;
      if (2 * int'(free_records[k]) > QUEUE_ENTRIES - used - owed && free_records[k] != 0) begin
        free_errors++;
        if (free_errors < 4) $display("  %s: shard %0d shows %0d records free with %0d entries used at %0t ns",
                                      phase, k, free_records[k], used, $time);
      end

      if (count_records[k]) records_strobed[k]++;
      if (count_notices[k]) notices_strobed[k]++;
      if (count_reserved_wait[k]) reserved_waits[k]++;
    end

    // A close must never meet a skip entry still waiting to be published
    if ((dut.queue[0].fifo.skip_write && dut.queue[0].fifo.skip_on) || (dut.queue[1].fifo.skip_write && dut.queue[1].fifo.skip_on)
        || (dut.queue[2].fifo.skip_write && dut.queue[2].fifo.skip_on) || (dut.queue[3].fifo.skip_write && dut.queue[3].fifo.skip_on))
      protocol_errors++;
    if (block_open[1] && block_open[2]) both_open++;
    state_rst_before <= state_rst;
    write_open_before <= dut.write_open;
  end

  // Phase helpers
  task automatic wait_state(input int cycles);
    repeat (cycles) @(posedge state_clk);
  endtask

  task automatic start_phase(input string name);
    phase = name;
    $display("running %s", name);
    order_errors = 0;
    content_errors = 0;
    skip_seen = 0;
    frame_errors = 0;
    notice_errors = 0;
    reset_accepts = 0;
    free_errors = 0;
    open_errors = 0;
    both_open = 0;
    protocol_errors = 0;
    for (int k = 0; k < SHARDS; k++) begin
      notices_seen[k] = 0;
      records_taken[k] = 0;
      notices_taken[k] = 0;
      records_strobed[k] = 0;
      notices_strobed[k] = 0;
      reserved_waits[k] = 0;
      lost[k] = 0;
      dropped_count = 0;
      frames[k].delete();
      frame_ids[k].delete();
    end
  endtask

  function automatic bit settled();
    if (input_id.size() > 0 || offer || walker_valid) return 1'b0;
    for (int k = 0; k < SHARDS; k++) begin
      if (walk_id[k].size() > 0 || frame_open[k]) return 1'b0;
      foreach (expected[k][i]) if (!may_lose(k, expected[k][i])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait until every record due has left, then a little longer
  task automatic drain(input int limit_us = 400);
    longint deadline;
    deadline = $time + longint'(limit_us) * 1000;
    while (!settled() && $time < deadline) wait_state(50);
    wait_state(600);
  endtask

  // Judge the phase on the shard order, the pins, the ports and the counters
  task automatic end_phase();
    int left_due;
    int taken;
    int strobed;
    int waits;
    left_due = 0;
    taken = 0;
    strobed = 0;
    waits = 0;
    for (int k = 0; k < SHARDS; k++) begin
      foreach (expected[k][i]) if (!may_lose(k, expected[k][i])) begin
        if (left_due < 4) $display("  %s: shard %0d never sent record %0d", phase, k, expected[k][i]);
        left_due++;
      end
      while (expected[k].size() > 0 && may_lose(k, expected[k][0])) drop_front(k);
      taken += records_taken[k] + notices_taken[k];
      strobed += records_strobed[k] + notices_strobed[k];
      if (records_taken[k] != records_strobed[k] || notices_taken[k] != notices_strobed[k]) strobed = -1;
      waits += reserved_waits[k];
    end
    $display("  %s: %0d records taken, %0d frames on shards 0 to 3 (%0d, %0d, %0d, %0d), %0d lost in resets, %0d never taken, reserved waits %0d %0d %0d %0d",
             phase, taken, frames[0].size() + frames[1].size() + frames[2].size() + frames[3].size(),
             frames[0].size(), frames[1].size(), frames[2].size(), frames[3].size(),
             lost[0] + lost[1] + lost[2] + lost[3], dropped_count,
             reserved_waits[0], reserved_waits[1], reserved_waits[2], reserved_waits[3]);
    check($sformatf("%s: every record in order", phase), order_errors == 0 && content_errors == 0 && left_due == 0);
    check($sformatf("%s: no skip entry on the pins", phase), skip_seen == 0);
    check($sformatf("%s: frames well formed", phase), frame_errors == 0);
    check($sformatf("%s: counters match the records taken", phase), strobed == taken);
    check($sformatf("%s: free figure never overstates", phase), free_errors == 0);
    check($sformatf("%s: ports closed in reset", phase), reset_accepts == 0 && open_errors == 0 && protocol_errors == 0);
  endtask

  // Reset one domain for 1 us. Records taken before the reset ends may be
  // lost, and every shard owes a reset notice.
  task automatic reset_domain(input bit state_side);
    $display("  %s: %s reset with blocks open on shards %b", phase, state_side ? "state" : "tx", block_open);
    disturbed_from = $time;
    disturbed_until = 64'h7FFF_FFFF_FFFF_FFFF;
    if (state_side) state_soft = 1'b1;
    else tx_soft = 1'b1;
    #1000;
    state_soft = 1'b0;
    tx_soft = 1'b0;
    if (state_side) @(negedge state_rst);
    else @(negedge tx_rst);

    // Clear the count tallies with the state-domain counters
    if (state_side) begin
      for (int k = 0; k < SHARDS; k++) begin
        records_taken[k] = 0;
        notices_taken[k] = 0;
        records_strobed[k] = 0;
        notices_strobed[k] = 0;
      end
    end
    disturbed_until = $time + 5000;
    for (int k = 0; k < SHARDS; k++) begin
      cut_time[k] = $time;
      notice_due[k] = 1'b1;
      if (!state_side) restart[k] = 1'b1;
    end
  endtask

  task automatic mixed_traffic(input int rounds, input bit resets);
    for (int round = 0; round < rounds; round++) begin
      int k;
      k = $urandom % SHARDS;
      if ($urandom % 10 < 6) begin
        send_records(k, 1 + $urandom % 6);
      end else begin
        int count;
        int fills;
        count = 1 + $urandom % 60;
        fills = ($urandom % 3 == 0) ? count : $urandom % (count + 1);
        walk_gap[k] = 2 + $urandom % 40;
        send_block(k, count, fills);
      end
      if ($urandom % 8 == 0) wait_state($urandom % 400);
      if (resets && round % 100 == 50) reset_domain(round == 250);
    end
  endtask

  function automatic int received(input int k);
    int count;
    count = 0;
    foreach (frame_ids[k][i]) if (frame_ids[k][i] != -1) count++;
    return count;
  endfunction

  function automatic bit frame_has(input int k, input int first_id, input int second_id);
    bit in_frame_first;
    in_frame_first = 1'b0;
    foreach (frame_ids[k][i]) begin
      if (frame_ids[k][i] == -1) in_frame_first = 1'b0;
      else if (frame_ids[k][i] == first_id) in_frame_first = 1'b1;
      else if (frame_ids[k][i] == second_id && in_frame_first) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    offer = 1'b0;
    walker_valid = 1'b0;
    shard = '0;
    record = '0;
    reserve = 1'b0;
    reserve_count = '0;
    fill_shard = '0;
    fill_record = '0;
    fill_close = 1'b0;
    for (int k = 0; k < SHARDS; k++) begin
      cut_time[k] = 0;
      notice_due[k] = 1'b1;
      restart[k] = 1'b0;
      loose[k] = 1'b0;
      seq_known[k] = 1'b0;
      shard_seq[k] = '0;
      walk_gap[k] = 3;
      walk_wait[k] = 0;
      blocks_sent[k] = 0;
      blocks_open[k] = 0;
    end

    // Power-up, each shard starting with a reset notice
    start_phase("power-up");
    #200;
    power_on_rst = 1'b0;
    wait_state(SWEEP_CYCLES + 300);
    drain();
    check("power-up: a reset notice on every shard",
          notices_seen[0] == 1 && notices_seen[1] == 1 && notices_seen[2] == 1 && notices_seen[3] == 1);
    end_phase();

    // A block filled to its count, with records in front and behind
    start_phase("block of N records");
    send_records(0, 3);
    send_block(0, 6, 6);
    send_records(0, 2);
    drain();
    end_phase();

    // A block closed with no record, then one filled with its only record
    start_phase("block of 0 records");
    send_records(1, 2);
    send_block(1, 5, 0);
    send_records(1, 3);
    drain();
    end_phase();

    start_phase("block of 1 record");
    send_block(2, 1, 1);
    send_records(2, 2);
    drain();
    end_phase();

    // A block with some records, closed early, then records behind it
    start_phase("close with void entries followed by records");
    send_records(3, 4);
    send_block(3, 20, 7);
    send_records(3, 5);
    send_block(3, 9, 2);
    send_records(3, 3);
    drain();
    end_phase();

    // Later decisions write behind a block whose walk has not started. The
    // records in front must leave while the block waits.
    start_phase("records behind an open block");
    walk_gap[0] = 400;
    walk_wait[0] = 4000;
    begin
      int front;
      front = next_id;
      send_records(0, 2);
      send_block(0, 10, 6);
      send_records(0, 8);
      while (!accepted_at.exists(front + 1)) wait_state(1);
      wait_state(900);
      check("records behind an open block: front records leave before the first fill",
            received(0) == 2 && frame_ids[0][0] == front && !accepted_at.exists(front + 2));
      check("records behind an open block: nothing behind the block leaves first",
            received(0) == 2 && accepted_at.exists(front + 8));
    end
    drain();
    walk_gap[0] = 3;
    end_phase();

    // Two shards with open blocks, filled in turn
    start_phase("two shards with open blocks");
    send_records(1, 2);
    send_block(1, 30, 25);
    send_records(2, 2);
    send_block(2, 30, 18);
    send_records(1, 6);
    send_records(2, 6);
    drain();
    check("two shards with open blocks: both open at once", both_open > 0);
    end_phase();

    // Keep shard 3's MAC busy with a backlog, so that records on both sides
    // of a void stretch are published before it takes its next frame
    start_phase("frame sizing across a void stretch");
    begin
      int last_fill;
      int first_behind;
      send_records(3, 100);
      send_records(3, 3);
      send_block(3, 30, 4);
      last_fill = next_id - 1;
      first_behind = next_id;
      send_records(3, 10);
      drain();
      $display("  frame sizes on shard 3: %p", frames[3]);
      check("frame sizing across a void stretch: one frame carries records from both sides",
            frame_has(3, last_fill, first_behind));
    end
    end_phase();

    // A long block filled at the walker's own pace while the MAC sends. The
    // MAC must never wait on the block. A slow walker on another shard shows
    // the wait counter at work.
    start_phase("walker ahead of the MAC");
    walk_gap[1] = 3;
    walk_gap[2] = 700;
    send_records(1, 4);
    send_block(1, 203, 200);
    send_records(1, 4);
    send_block(2, 20, 6);
    send_records(2, 2);
    while (!block_open[1]) wait_state(1);
    wait_state(4);
    check("walker ahead of the MAC: reserved entries count as used",
          int'(free_records[1]) <= OUTPUT_QUEUE_RECORDS - 203 && int'(free_records[1]) > 0);
    drain();
    check("walker ahead of the MAC: no reserved wait on shard 1", reserved_waits[1] == 0);
    check("walker ahead of the MAC: a slow walk shows reserved waits on shard 2", reserved_waits[2] > 0);
    walk_gap[2] = 3;
    end_phase();

    // A state reset in the middle of a block, the walker reset with it
    start_phase("state reset in a block");
    walk_gap[0] = 120;
    send_records(0, 3);
    send_block(0, 50, 30);
    send_records(0, 5);
    send_records(1, 20);
    wait_state(1200);
    check("state reset in a block: block open before the reset", block_open[0]);
    reset_domain(1'b1);
    check("state reset in a block: no block open after the reset", block_open == '0);
    walk_gap[0] = 3;
    send_records(0, 2);
    send_block(0, 4, 4);
    send_records(0, 2);
    send_records(1, 3);
    drain();
    check("state reset in a block: a reset notice on every shard",
          notices_seen[0] == 1 && notices_seen[1] == 1 && notices_seen[2] == 1 && notices_seen[3] == 1);
    end_phase();

    // A tx reset in the middle of a block. The block moves to the tail of
    // the emptied queue and the walk goes on into it.
    start_phase("tx reset in a block");
    walk_gap[1] = 150;
    send_records(1, 3);
    send_block(1, 40, 24);
    send_records(1, 6);
    send_records(2, 30);
    wait_state(1500);
    check("tx reset in a block: block open before the reset", block_open[1]);
    reset_domain(1'b0);
    wait_state(2);
    send_records(1, 4);
    drain();
    check("tx reset in a block: a reset notice on every shard",
          notices_seen[0] == 1 && notices_seen[1] == 1 && notices_seen[2] == 1 && notices_seen[3] == 1);
    walk_gap[1] = 3;
    end_phase();

    // Records and blocks of every size on every shard, with walkers of
    // every pace, then the same with resets of either domain among them
    start_phase("mixed traffic");
    mixed_traffic(400, 1'b0);
    drain(2000);
    end_phase();

    start_phase("mixed traffic with resets");
    mixed_traffic(400, 1'b1);
    drain(2000);
    end_phase();

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time-out in %s", phase);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
