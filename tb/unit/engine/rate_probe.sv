// Engine rate probe

module engine_rate_probe
  import gmd_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       sweep_busy,
  input logic       in_valid,
  input logic       in_ready,
  input record_t    in_record,
  input logic       room,
  input logic       expired_valid,
  input logic       expiry_taken,
  input logic       deciding,
  input logic       act_blocked,
  input logic       same_key_wait,
  input logic       pool_wait,
  input logic       room_wait,
  input logic       walk_full_wait,
  input logic       reprobe,
  input logic       stream_read,
  input logic       stream_active,
  input logic       decision_done,
  input logic       output_full,
  input logic       emit_valid,
  input logic       emit_block,
  input record_t    emit_record,
  input logic [23:0] emit_age,
  input logic       out_valid,
  input logic       out_ready,
  input logic [1:0] out_shard,
  input record_t    out_record,
  input logic       out_block,
  input logic [23:0] now,
  input logic       walk_taken,
  input logic [1:0] walk_shard,
  input logic [23:0] walk_time,
  input logic       walk_expiry,
  input record_t    walk_record,
  input logic       done_taken,
  input logic [1:0] done_shard,
  input logic       fill_taken,
  input logic [1:0] fill_shard,
  input record_t    fill_record,
  input logic       fill_close,
  input logic [SHARDS-1:0] reserved_wait
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLOCK_MHZ = 90.0;
  localparam int LONG_RUN = 64;
  // Line kinds of the trace, named in its first line
  localparam string KINDS = "aerspxfkomqvnu";
  localparam string WAIT_KINDS = "komq";

  longint cycles;
  longint offered;
  longint accepts;
  longint first_accept;
  longint last_accept;
  longint held_ring;
  longint held_expiry;
  longint sequencer_busy;
  longint waiting_room;
  longint reprobes;
  longint stream_reads;
  longint decisions;
  longint full_cycles;
  longint output_blocked;
  longint releases;
  longint fills;
  longint walks;
  longint longest_walk;
  longint reserved_waits [SHARDS];
  longint wait_cycles [4];
  logic [32:0] run_key;
  int     run_length;
  int     longest_run;
  int     long_runs;
  int     trace;
  real    scan_start;
  int     scan_reads;
  real    wait_start [4];
  real    reserved_start [SHARDS];
  real    walk_start [SHARDS];
  longint walk_cycle [SHARDS];
  logic [23:0] walk_accepted [SHARDS];
  logic   walk_known [SHARDS];
  logic   walk_venue [SHARDS];
  logic [31:0] walk_instrument [SHARDS];
  logic   waiting [4];

  assign waiting = '{same_key_wait, pool_wait, room_wait, walk_full_wait};

  initial begin
    string path;
    cycles = 0;
    offered = 0;
    accepts = 0;
    first_accept = -1;
    last_accept = -1;
    held_ring = 0;
    held_expiry = 0;
    sequencer_busy = 0;
    waiting_room = 0;
    reprobes = 0;
    stream_reads = 0;
    decisions = 0;
    full_cycles = 0;
    output_blocked = 0;
    releases = 0;
    fills = 0;
    walks = 0;
    longest_walk = 0;
    run_key = '1;
    run_length = 0;
    longest_run = 0;
    long_runs = 0;
    trace = 0;
    scan_start = -1.0;
    scan_reads = 0;
    for (int k = 0; k < 4; k++) begin
      wait_cycles[k] = 0;
      wait_start[k] = -1.0;
    end
    for (int k = 0; k < SHARDS; k++) begin
      reserved_waits[k] = 0;
      reserved_start[k] = -1.0;
      walk_start[k] = -1.0;
      walk_known[k] = 1'b0;
    end
    if ($value$plusargs("engine_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0)
        $fatal(1, "probe: cannot open %s", path);
      $display("probe: writing acceptances, releases and walks to %s", path);
      $fwrite(trace, "h %s\n", KINDS);
    end
  end

  // Count after the table sweep
  always @(posedge clk) begin
    if (!rst && !sweep_busy) begin
      cycles++;
      if (in_valid)
        offered++;
      if (in_valid && in_ready) begin
        accepts++;
        if (first_accept < 0)
          first_accept = cycles;
        last_accept = cycles;
      end
      if (in_valid && !in_ready && !room)
        held_ring++;
      if (in_valid && !in_ready && room && expired_valid)
        held_expiry++;
      if (deciding)
        sequencer_busy++;
      if (act_blocked)
        waiting_room++;
      if (reprobe)
        reprobes++;
      if (stream_read)
        stream_reads++;
      if (decision_done)
        decisions++;
      if (output_full)
        full_cycles++;
      if (out_valid && !out_ready)
        output_blocked++;
      for (int k = 0; k < 4; k++)
        if (waiting[k])
          wait_cycles[k]++;
      for (int k = 0; k < SHARDS; k++)
        if (reserved_wait[k])
          reserved_waits[k]++;
    end
  end

  // Track runs of back-to-back records of one key
  always @(posedge clk) begin
    if (!rst && in_valid && in_ready) begin
      if ({in_record.line[1], in_record.instrument} == run_key) begin
        run_length++;
      end else begin
        run_key = {in_record.line[1], in_record.instrument};
        run_length = 1;
      end
      if (run_length == LONG_RUN)
        long_runs++;
      if (run_length > longest_run)
        longest_run = run_length;
    end
  end

  // Trace every acceptance and every record written to a shard queue.
  // Markers carry no record, so a marker leaving the delay queue is traced
  // as its block opening.
  always @(posedge clk) begin
    if (!rst && trace != 0) begin
      if (in_valid && in_ready)
        $fwrite(trace, "a %0.3f %0d %0d %0d %0d\n", $realtime, in_record.line, in_record.packet_seq,
                in_record.msg_index, in_record.hold);
      if (emit_valid && !emit_block && emit_record.kind inside {KIND_UPDATE, KIND_SNAPSHOT})
        $fwrite(trace, "e %0.3f %0d %0d %0d %0d\n", $realtime, emit_age, emit_record.line,
                emit_record.packet_seq, emit_record.msg_index);
      if (out_valid && out_ready && !out_block)
        $fwrite(trace, "r %0.3f %0d %0d %0d %0d %0d %0d\n", $realtime, out_shard, out_record.kind,
                out_record.line, out_record.packet_seq, out_record.msg_index, out_record.flags);
      if (out_valid && out_ready && out_block)
        $fwrite(trace, "n %0.3f %0d\n", $realtime, out_shard);
      if (expiry_taken)
        $fwrite(trace, "x %0.3f\n", $realtime);
      if (reprobe)
        $fwrite(trace, "p %0.3f\n", $realtime);

      // Write each probe stream that read past the home slot, with its read count
      if (stream_active && scan_start < 0.0)
        scan_start = $realtime;
      if (stream_read)
        scan_reads++;
      if (!stream_active && scan_start >= 0.0) begin
        if (scan_reads > 0)
          $fwrite(trace, "s %0.3f %0.3f %0d\n", scan_start, $realtime, scan_reads);
        scan_start = -1.0;
        scan_reads = 0;
      end

      // Write each stay of the sequencer in a wait as one line. The strobes
      // come a cycle after the state, as the counters take them.
      for (int k = 0; k < 4; k++) begin
        if (waiting[k] && wait_start[k] < 0.0)
          wait_start[k] = $realtime;
        if (!waiting[k] && wait_start[k] >= 0.0) begin
          $fwrite(trace, "%s %0.3f %0.3f\n", WAIT_KINDS.substr(k, k), wait_start[k], $realtime);
          wait_start[k] = -1.0;
        end
      end

      // Write each stay of a MAC waiting on a reserved entry
      for (int k = 0; k < SHARDS; k++) begin
        if (reserved_wait[k] && reserved_start[k] < 0.0)
          reserved_start[k] = $realtime;
        if (!reserved_wait[k] && reserved_start[k] >= 0.0) begin
          $fwrite(trace, "u %0.3f %0.3f %0d\n", reserved_start[k], $realtime, k);
          reserved_start[k] = -1.0;
        end
      end

      // Write each walker record with its age from the acceptance of the
      // operation that asked for the walk
      if (fill_taken && !fill_close) begin
        $fwrite(trace, "f %0.3f %0d %0d %0d %0d %0d %0d %0d\n", $realtime, 24'(now - walk_accepted[fill_shard]),
                fill_shard, fill_record.kind, fill_record.line, fill_record.packet_seq,
                fill_record.msg_index, fill_record.flags);
      end
    end
  end

  // Follow each walk from its request to its completion. An expiry's
  // record holds no instrument, so its walk takes the instrument of the
  // first record that the walker sends.
  always @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < SHARDS; k++)
        walk_start[k] = -1.0;
    end else begin
      if (done_taken && walk_start[done_shard] >= 0.0) begin
        if (trace != 0)
          $fwrite(trace, "v %0.3f %0.3f %0d %0d %0d\n", walk_start[done_shard], $realtime, done_shard,
                  walk_venue[done_shard], walk_instrument[done_shard]);
        if (cycles - walk_cycle[done_shard] > longest_walk)
          longest_walk = cycles - walk_cycle[done_shard];
        walk_start[done_shard] = -1.0;
      end
      if (fill_taken && !fill_close) begin
        fills++;
        if (!walk_known[fill_shard]) begin
          walk_venue[fill_shard] = fill_record.line[1];
          walk_instrument[fill_shard] = fill_record.instrument;
          walk_known[fill_shard] = 1'b1;
        end
      end
      if (walk_taken) begin
        walks++;
        walk_start[walk_shard] = $realtime;
        walk_cycle[walk_shard] = cycles;
        walk_accepted[walk_shard] = walk_time;
        walk_known[walk_shard] = !walk_expiry;
        walk_venue[walk_shard] = walk_record.line[1];
        walk_instrument[walk_shard] = walk_record.instrument;
      end
    end
    if (out_valid && out_ready && !out_block)
      releases++;
  end

  // Print the figures in a fixed form for rates.sh
  final begin
    longint span;
    real    span_us;
    longint reserved_total;
    span = (accepts > 1) ? last_accept - first_accept : 0;
    span_us = real'(span) / CLOCK_MHZ;
    reserved_total = 0;
    for (int k = 0; k < SHARDS; k++)
      reserved_total += reserved_waits[k];
    if (trace != 0)
      $fclose(trace);
    $display("probe: cycles %0d", cycles);
    $display("probe: record offered on %0d cycles, %0d accepted", offered, accepts);
    $display("probe: accepts span %0d cycles, %0.2f cycles per accept", span,
             (accepts > 1) ? real'(span) / real'(accepts - 1) : 0.0);
    $display("probe: records into the engine %0.3f M/s over the accepts span",
             (span > 0) ? real'(accepts - 1) / span_us : 0.0);
    $display("probe: held %0d cycles, %0.2f%% of the cycles offered", offered - accepts,
             (offered > 0) ? 100.0 * real'(offered - accepts) / real'(offered) : 0.0);
    $display("probe: held by ring room %0d cycles", held_ring);
    $display("probe: held by gap-timer expiries %0d cycles", held_expiry);
    $display("probe: decisions %0d, sequencer busy %0d cycles, %0.2f cycles a decision", decisions,
             sequencer_busy, (decisions > 0) ? real'(sequencer_busy) / real'(decisions) : 0.0);
    $display("probe: act step waiting for shard-queue room %0d cycles", waiting_room);
    $display("probe: same-key waits %0d cycles, pool-full waits %0d, reserved-room waits %0d, walk-full waits %0d",
             wait_cycles[0], wait_cycles[1], wait_cycles[2], wait_cycles[3]);
    $display("probe: walks %0d, longest %0d cycles from request to completion, walker records %0d", walks,
             longest_walk, fills);
    $display("probe: operations sent back to probing %0d, extra probe reads %0d", reprobes,
             stream_reads);
    $display("probe: output queue full %0d cycles", full_cycles);
    $display("probe: formatter not ready %0d cycles", output_blocked);
    $display("probe: records written to the shard queues %0d", releases);
    $display("probe: longest run of one key %0d records, %0d runs of %0d or more", longest_run,
             long_runs, LONG_RUN);
    $display("probe: RESERVED_WAITS %0d (shards 0 to 3: %0d %0d %0d %0d)", reserved_total, reserved_waits[0],
             reserved_waits[1], reserved_waits[2], reserved_waits[3]);
  end

endmodule

module reorder_occupancy_probe (
  input logic        wr_clk,
  input logic [10:0] write_pointer,
  input logic [10:0] free_at_wr,
  input logic        count_overflow
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SAMPLE_INTERVAL = 10_000.0;

  int line;
  int peak;
  int overflows;
  int samples [$];
  logic [10:0] used;

  assign used = write_pointer - free_at_wr;

  initial begin
    string path;
    path = $sformatf("%m");
    line = -1;
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_line[")
        line = path.substr(i + 7, i + 7).atoi();
    peak = 0;
    overflows = 0;
  end

  // Keep the peak on every receive clock
  always @(posedge wr_clk) begin
    if (int'(used) > peak)
      peak = int'(used);
    if (count_overflow)
      overflows++;
  end

  // Sample the occupancy every 10 us
  initial
    forever begin
      #(SAMPLE_INTERVAL);
      samples.push_back(int'(used));
    end

  final begin
    string text;
    text = "";
    foreach (samples[i])
      text = {text, $sformatf(" %0d", samples[i])};
    $display("probe: reorder line %0d peak %0d records, %0d overflow drops", line, peak, overflows);
    $display("probe: reorder line %0d every 10 us:%s", line, text);
  end

endmodule

bind gmd_engine engine_rate_probe rate_probe (
  .clk           (clk),
  .rst           (rst),
  .sweep_busy    (sweep_busy),
  .in_valid      (in_valid),
  .in_ready      (in_ready),
  .in_record     (in_record),
  .room          (room),
  .expired_valid (expired_valid),
  .expiry_taken  (take_expiry),
  .deciding      (decide_state != DECIDE_IDLE),
  .act_blocked   (decide_state == DECIDE_ACT && !room_ok),
  .same_key_wait (count_same_key_wait),
  .pool_wait     (count_pool_wait),
  .room_wait     (count_room_wait),
  .walk_full_wait(count_walk_full),
  .reprobe       (reprobe),
  .stream_read   (stream_read),
  .stream_active (stream_active),
  .decision_done (decision_done),
  .output_full   (output_full),
  .emit_valid    (emit_valid),
  .emit_block    (emit_block),
  .emit_record   (emit_record),
  .emit_age      (now - current_time),
  .out_valid     (out_valid),
  .out_ready     (out_ready),
  .out_shard     (out_shard),
  .out_record    (out_record),
  .out_block     (out_block),
  .now           (now),
  .walk_taken    (walk_valid && walk_ready),
  .walk_shard    (new_shard),
  .walk_time     (current_time),
  .walk_expiry   (current_expiry),
  .walk_record   (current_record),
  .done_taken    (done_valid && done_ready),
  .done_shard    (done_shard),
  .fill_taken    (fill_valid && fill_ready),
  .fill_shard    (fill_shard),
  .fill_record   (fill_record),
  .fill_close    (fill_close),
  // The formatter sits beside the engine, so its strobes are taken upward
  .reserved_wait (gmd_top.u_formatter.count_reserved_wait)
);

bind gmd_reorder reorder_occupancy_probe occupancy_probe (
  .wr_clk         (wr_clk),
  .write_pointer  (write_pointer),
  .free_at_wr     (free_at_wr),
  .count_overflow (count_overflow)
);
