// Merger unit testbench

module tb_merger;
  import gmd_pkg::*;

  typedef struct {
    record_t record;
    longint  ready_cycle;
  } entry_t;

  typedef struct {
    record_t record;
    longint  ready_cycle;
    bit      late;
  } expected_t;

  localparam longint TIME_BASE_NS = 64'd1_700_000_000_000_000_000;
  localparam int     US_BASE = 32'hFFFF_F000;
  localparam longint SETTLE = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [LINES-1:0] head_valid;
  record_t          head [LINES];
  logic [38:0]      head_stamp [LINES];
  logic [LINES-1:0] head_pop;
  logic             out_valid;
  logic             out_ready;
  record_t          out_record;
  logic [63:0]      local_time_ns;
  logic             local_time_valid;
  logic [31:0]      us_count;
  logic [31:0]      merge_window_us;
  logic [31:0]      watermark_timeout_us;
  logic [LINES-1:0] count_in;
  logic [LINES-1:0] count_dup;
  logic [LINES-1:0] count_heartbeat;
  logic [LINES-1:0] count_late;

  gmd_merger dut (.*);

  // Input queues standing in for the reorder buffers
  entry_t    line_queue [LINES][$];
  longint    head_since [LINES];
  longint    headless_since [LINES];
  expected_t expected_out [$];

  // Reference merge state
  logic [63:0] model_last_time [LINES];
  logic [103:0] model_last_key [LINES];
  bit          model_last_key_valid [LINES];
  logic [63:0] model_released;

  // Time
  //
  // The microsecond count restarts with every reset, as the state-domain
  // counter does, so the merger's cycle within the microsecond stays in step.
  longint cycle = 0;
  longint epoch_cycle = 0;
  longint local_valid_since = -1;
  longint local_invalid_since = 0;
  bit     local_valid_setting = 1'b0;
  int     ready_percent = 100;
  int     debug_late = 3;

  function automatic longint time_at(longint at_cycle);
    return TIME_BASE_NS + (at_cycle * 1000) / 90;
  endfunction

  function automatic logic [31:0] us_at(longint at_cycle);
    return US_BASE + 32'((at_cycle - epoch_cycle) / 90);
  endfunction

  function automatic logic [38:0] stamp_at(longint at_cycle);
    return {us_at(at_cycle), 7'((at_cycle - epoch_cycle) % 90)};
  endfunction

  // Results
  int failures = 0;
  int forwarded = 0;
  int accepted = 0;
  int snapshots_out = 0;
  int snapshots_copy = 0;
  int snapshots_late = 0;
  int expected_in [LINES];
  int expected_dup [LINES];
  int expected_heartbeat [LINES];
  int expected_late [LINES];
  int seen_in [LINES];
  int seen_dup [LINES];
  int seen_heartbeat [LINES];
  int seen_late [LINES];
  longint max_hold = 0;
  int     max_backlog = 0;
  longint min_hold = 64'h7FFF_FFFF_FFFF_FFFF;
  longint last_pop_cycle = 0;
  int     max_busy_gap = 0;
  bit     all_heads_since_pop = 1'b0;
  logic [63:0] last_out_time = 0;

  int case_failures = 0;

  task automatic fail(string message);
    if (case_failures < 12)
      $display("FAIL at cycle %0d: %s", cycle, message);
    failures++;
    case_failures++;
  endtask

  function automatic logic [103:0] key_of(record_t r);
    return {r.timestamp, r.packet_seq, r.msg_index};
  endfunction

  function automatic record_t make_record(int line, logic [7:0] kind, logic [63:0] timestamp,
                                          logic [31:0] packet_seq, logic [7:0] msg_index);
    record_t r;
    r = '0;
    r.kind = kind;
    r.line = 8'(line);
    r.msg_type = (kind == KIND_HEARTBEAT) ? "H" : (kind == KIND_SNAPSHOT) ? "S" : "A";
    r.timestamp = timestamp;
    r.instrument = {24'h0, 8'(msg_index)} ^ packet_seq;
    r.seq = packet_seq * 64 + 32'(msg_index);
    r.price = 32'(timestamp);
    r.quantity = 32'(line + 1);
    r.packet_seq = packet_seq;
    r.msg_index = msg_index;
    return r;
  endfunction

  task automatic push(int line, record_t r, longint ready_cycle);
    line_queue[line].push_back('{record: r, ready_cycle: ready_cycle});
  endtask

  // Sample at the falling edge, change inputs just after the rising edge
  always begin
    logic [LINES-1:0] pops;
    bit in_reset;
    @(negedge clk);
    pops = head_pop & head_valid;

    if (!rst) begin
      if ((head_pop & ~head_valid) != '0)
        fail($sformatf("pop %b without a head %b", head_pop, head_valid));
      if ($countones(head_pop) > 1)
        fail($sformatf("several pops %b", head_pop));

      for (int i = 0; i < LINES; i++)
        if (pops[i])
          check_take(i);

      // Check the record handed to the engine
      if (out_valid && out_ready) begin
        accepted++;
        if (expected_out.size() == 0) begin
          fail("record out with none expected");
        end else begin
          expected_t want;
          record_t got;
          longint hold;
          want = expected_out.pop_front();
          got = out_record;
          hold = cycle - want.ready_cycle;
          if (hold > 65535)
            hold = 65535;
          if (got.flags[FLAG_LATE] !== want.late)
            fail($sformatf("line %0d seq %0d: LATE %b, expected %b", got.line, got.seq,
                           got.flags[FLAG_LATE], want.late));
          got.flags[FLAG_LATE] = 1'b0;
          got.hold = want.record.hold;
          if (got !== want.record)
            fail($sformatf("record out %h, expected %h", got, want.record));
          if (64'(out_record.hold) != hold)
            fail($sformatf("line %0d seq %0d: hold %0d, expected %0d", got.line, got.seq,
                           out_record.hold, hold));
          if (!want.late) begin
            if (got.timestamp < last_out_time)
              fail($sformatf("timestamp %0d after %0d", got.timestamp, last_out_time));
            last_out_time = got.timestamp;
          end
          if (hold > max_hold)
            max_hold = hold;
          if (hold < min_hold)
            min_hold = hold;
        end
      end

      for (int i = 0; i < LINES; i++) begin
        seen_in[i] += int'(count_in[i]);
        seen_dup[i] += int'(count_dup[i]);
        seen_heartbeat[i] += int'(count_heartbeat[i]);
        seen_late[i] += int'(count_late[i]);
      end

      // Track the take rate while every line has a head
      if (pops != '0) begin
        if (all_heads_since_pop && int'(cycle - last_pop_cycle) > max_busy_gap)
          max_busy_gap = int'(cycle - last_pop_cycle);
        last_pop_cycle = cycle;
        all_heads_since_pop = 1'b1;
      end
      if (head_valid != '1 || !out_ready)
        all_heads_since_pop = 1'b0;
    end

    @(posedge clk);
    in_reset = rst;
    #1;
    cycle++;
    if (in_reset)
      epoch_cycle = cycle;

    // Move the queues
    for (int i = 0; i < LINES; i++) begin
      if (pops[i] && !rst)
        void'(line_queue[i].pop_front());
    end
    drive_heads(pops);

    local_time_ns = time_at(cycle);
    us_count = us_at(cycle);
    if (local_valid_setting && !local_time_valid)
      local_valid_since = cycle;
    if (!local_valid_setting && local_time_valid)
      local_invalid_since = cycle;
    local_time_valid = local_valid_setting;
    out_ready = ($urandom_range(0, 99) < ready_percent);
  end

  task automatic drive_heads(logic [LINES-1:0] pops);
    for (int i = 0; i < LINES; i++) begin
      logic valid;
      valid = (line_queue[i].size() > 0) && (line_queue[i][0].ready_cycle <= cycle);
      if (valid && (!head_valid[i] || pops[i]))
        head_since[i] = cycle;
      if (!valid && (head_valid[i] || pops[i]))
        headless_since[i] = cycle;
      head_valid[i] = valid;
      head[i] = valid ? line_queue[i][0].record : record_t'('x);
      head_stamp[i] = valid ? stamp_at(line_queue[i][0].ready_cycle) : 39'('x);
    end

    // Track the records waiting on each line
    for (int i = 0; i < LINES; i++) begin
      int ready;
      ready = 0;
      foreach (line_queue[i][n]) begin
        if (line_queue[i][n].ready_cycle > cycle)
          break;
        ready++;
      end
      if (ready > max_backlog)
        max_backlog = ready;
    end
  endtask

  // Classify one take by the merge rules and check that it was allowed
  task automatic check_take(int i);
    record_t r;
    logic [63:0] t;
    logic [103:0] key;
    longint age_us;
    longint limit_us;
    bit floor_passed;

    r = head[i];
    t = r.timestamp;
    key = key_of(r);

    if (r.kind == KIND_HEARTBEAT) begin
      expected_heartbeat[i]++;
      model_last_time[i] = t;
      return;
    end

    expected_in[i]++;
    if (model_last_key_valid[i ^ 1] && key == model_last_key[i ^ 1]) begin
      expected_dup[i]++;
      snapshots_copy += int'(r.kind == KIND_SNAPSHOT);
    end else if (t < model_released) begin
      snapshots_late += int'(r.kind == KIND_SNAPSHOT);
      if (debug_late > 0) begin
        debug_late--;
        $display("  late record on line %0d: ts %0d pseq %0d idx %0d released %0d by %0d ns, head since %0d, last key other %0d/%0d",
          i, t, r.packet_seq, r.msg_index, model_released, model_released - t, head_since[i],
          model_last_key[i^1][39:8], model_last_key[i^1][7:0]);
      end
      expected_late[i]++;
      r.hold = '0;
      expected_out.push_back('{record: r, ready_cycle: line_queue[i][0].ready_cycle, late: 1'b1});
    end else begin
      // A settled head with a smaller key must not be passed
      for (int k = 0; k < LINES; k++)
        if (k != i && head_valid[k] && cycle - head_since[k] >= SETTLE &&
            head[k].kind != KIND_HEARTBEAT &&
            (key_of(head[k]) < key || (key_of(head[k]) == key && k < i)))
          fail($sformatf("line %0d taken before line %0d with a smaller key", i, k));

      // A settled headless line must have held the candidate until its own
      // packet had been readable for the timeout
      limit_us = (merge_window_us > watermark_timeout_us) ? {32'h0, merge_window_us} : {32'h0, watermark_timeout_us};
      age_us = {32'h0, 32'(us_count - us_at(line_queue[i][0].ready_cycle))};
      floor_passed = local_time_valid && local_valid_since >= 0 && cycle - local_valid_since >= 8 &&
                     (local_time_ns - 64'(merge_window_us) * 1000 >= t);
      for (int j = 0; j < LINES; j++)
        if (j != i && !head_valid[j] && cycle - headless_since[j] >= SETTLE &&
            model_last_time[j] < t && !floor_passed && age_us < limit_us)
          fail($sformatf("line %0d ts %0d passed silent line %0d (last %0d) after %0d us", i, t, j,
                         model_last_time[j], age_us));

      model_released = t;
      r.hold = '0;
      expected_out.push_back('{record: r, ready_cycle: line_queue[i][0].ready_cycle, late: 1'b0});
      forwarded++;
      snapshots_out += int'(r.kind == KIND_SNAPSHOT);
    end
    model_last_key[i] = key;
    model_last_key_valid[i] = 1'b1;
    model_last_time[i] = t;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(longint limit_cycles, string what);
    longint start;
    start = cycle;
    while ((line_queue[0].size() + line_queue[1].size() + line_queue[2].size() +
            line_queue[3].size() + expected_out.size()) != 0) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: not drained, queues %0d %0d %0d %0d, %0d records owed", what,
                       line_queue[0].size(), line_queue[1].size(), line_queue[2].size(),
                       line_queue[3].size(), expected_out.size()));
        return;
      end
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic check_counts(string what);
    for (int i = 0; i < LINES; i++)
      if (seen_in[i] != expected_in[i] || seen_dup[i] != expected_dup[i] ||
          seen_heartbeat[i] != expected_heartbeat[i] || seen_late[i] != expected_late[i])
        fail($sformatf("%s line %0d: in %0d dup %0d heartbeat %0d late %0d, expected %0d %0d %0d %0d",
                       what, i, seen_in[i], seen_dup[i], seen_heartbeat[i], seen_late[i],
                       expected_in[i], expected_dup[i], expected_heartbeat[i], expected_late[i]));
  endtask

  function automatic int total(int values [LINES]);
    return values[0] + values[1] + values[2] + values[3];
  endfunction

  task automatic report(string what);
    check_counts(what);
    $display("  %s: in %0d, duplicates %0d, heartbeats %0d, late %0d, out %0d, hold %0d to %0d cycles, %0d failures",
             what, total(seen_in), total(seen_dup), total(seen_heartbeat), total(seen_late), accepted,
             min_hold, max_hold, case_failures);
    case_failures = 0;
    min_hold = 64'h7FFF_FFFF_FFFF_FFFF;
    max_hold = 0;
    max_backlog = 0;
    clear_counts();
  endtask

  task automatic clear_counts();
    for (int i = 0; i < LINES; i++) begin
      seen_in[i] = 0;
      seen_dup[i] = 0;
      seen_heartbeat[i] = 0;
      seen_late[i] = 0;
      expected_in[i] = 0;
      expected_dup[i] = 0;
      expected_heartbeat[i] = 0;
      expected_late[i] = 0;
    end
  endtask

  task automatic clear_model();
    for (int i = 0; i < LINES; i++) begin
      model_last_time[i] = '0;
      model_last_key_valid[i] = 1'b0;
    end
    model_released = '0;
    last_out_time = '0;
  endtask

  // Pulse reset and flush the line queues, as a state-domain reset does
  task automatic reset_dut();
    @(negedge clk);
    rst = 1'b1;
    for (int i = 0; i < LINES; i++)
      line_queue[i].delete();
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      if (head_pop != '0)
        fail("pop during reset");
      if (head_valid != '0)
        fail("head still presented after the flush");
    end
    @(posedge clk);
    #1;
    rst = 1'b0;
    clear_model();
    expected_out.delete();
    @(posedge clk);
    #2;
  endtask

  // Reset with local time invalid, a 20 us window and a 30 us timeout
  task automatic restart_invalid_time();
    reset_dut();
    local_valid_setting = 1'b0;
    merge_window_us = 32'd20;
    watermark_timeout_us = 32'd30;
    wait_cycles(20);
  endtask

  // A/B packets of one venue with random arrival skew
  task automatic venue_stream(int venue, int packets, logic [63:0] first_time, longint first_cycle,
                              int spacing, int skew, output logic [63:0] end_time,
                              output longint end_cycle);
    logic [63:0] timestamp;
    longint at;
    timestamp = first_time;
    at = first_cycle;
    for (int p = 0; p < packets; p++) begin
      int messages;
      longint a_cycle;
      longint b_cycle;
      messages = $urandom_range(1, 5);
      a_cycle = at + longint'($urandom_range(0, skew));
      b_cycle = at + longint'($urandom_range(0, skew));
      for (int m = 0; m < messages; m++) begin
        logic [7:0] kind;
        kind = ($urandom_range(0, 3) == 0) ? KIND_SNAPSHOT : KIND_UPDATE;
        timestamp += 64'($urandom_range(0, 400));
        push(2 * venue, make_record(2 * venue, kind, timestamp, 32'(1000 + p), 8'(m)), a_cycle);
        push(2 * venue + 1, make_record(2 * venue + 1, kind, timestamp, 32'(1000 + p), 8'(m)),
             b_cycle);
      end
      at += longint'(spacing);
    end
    end_time = timestamp;
    end_cycle = at;
  endtask

  task automatic end_with_heartbeats(logic [63:0] timestamp, longint at);
    for (int i = 0; i < LINES; i++)
      push(i, make_record(i, KIND_HEARTBEAT, timestamp, 32'(900_000 + i), 8'd0), at);
  endtask

  initial begin
    logic [63:0] end_time_x;
    logic [63:0] end_time_y;
    longint end_cycle_x;
    longint end_cycle_y;
    longint start;
    logic [63:0] start_time;

    for (int i = 0; i < LINES; i++) begin
      head_since[i] = 0;
      headless_since[i] = 0;
      expected_in[i] = 0;
      expected_dup[i] = 0;
      expected_heartbeat[i] = 0;
      expected_late[i] = 0;
      seen_in[i] = 0;
      seen_dup[i] = 0;
      seen_heartbeat[i] = 0;
      seen_late[i] = 0;
    end
    clear_model();
    head_valid = '0;
    out_ready = 1'b1;
    local_time_ns = time_at(0);
    local_time_valid = 1'b0;
    us_count = us_at(0);
    merge_window_us = 32'd20;
    watermark_timeout_us = 32'd30;

    wait_cycles(5);
    #1;
    rst = 1'b0;
    @(posedge clk);
    #2;

    // Ordering and copies, every line fed from the start
    $display("case 1: ordering across four lines, A/B copies, full take rate");
    start = cycle;
    venue_stream(0, 150, TIME_BASE_NS - 64'd5_000_000, cycle, 0, 0, end_time_x, end_cycle_x);
    venue_stream(1, 150, TIME_BASE_NS - 64'd5_000_000, cycle, 0, 0, end_time_y, end_cycle_y);
    end_with_heartbeats(TIME_BASE_NS + 64'd1_000_000_000, cycle);
    wait_drained(200_000, "case 1");
    report("case 1");
    if (max_busy_gap > 4)
      fail($sformatf("take gap of %0d cycles with every head present", max_busy_gap));
    $display("  longest gap between takes with every head present: %0d cycles", max_busy_gap);

    // Ordering with arrival skew and a slow engine
    $display("case 2: ordering with line skew and engine back-pressure");
    reset_dut();
    ready_percent = 40;
    start_time = ((end_time_x > end_time_y) ? end_time_x : end_time_y) + 64'd10_000;
    venue_stream(0, 200, start_time, cycle + 10, 60, 400, end_time_x, end_cycle_x);
    venue_stream(1, 200, start_time + 64'd100, cycle + 10, 60, 400, end_time_y, end_cycle_y);
    end_with_heartbeats(TIME_BASE_NS + 64'd2_000_000_000, (end_cycle_x > end_cycle_y ? end_cycle_x : end_cycle_y) + 500);
    wait_drained(400_000, "case 2");
    if (total(seen_late) != 0)
      fail("late records in case 2");
    report("case 2");
    ready_percent = 100;

    // Idle venue resumes within the timeout, local time valid
    $display("case 3: idle venue resumes within the timeout with a 20 us longer path");
    reset_dut();
    merge_window_us = 32'd40;
    watermark_timeout_us = 32'd60;
    local_valid_setting = 1'b1;
    wait_cycles(10);
    start = cycle;
    for (int n = 0; n < 300; n++) begin
      longint at;
      at = start + 90 * n + 20;
      push(0, make_record(0, KIND_UPDATE, time_at(at) - 64'd2_000, 32'(5000 + n), 8'd0), at);
      push(1, make_record(1, KIND_UPDATE, time_at(at) - 64'd2_000, 32'(5000 + n), 8'd0), at + 30);
      // Venue Y is silent from 50 us to 200 us
      if (n < 50 || n >= 200) begin
        push(2, make_record(2, KIND_UPDATE, time_at(at) - 64'd22_000, 32'(7000 + n), 8'd0), at + 5);
        push(3, make_record(3, KIND_UPDATE, time_at(at) - 64'd22_000, 32'(7000 + n), 8'd0), at + 45);
      end
    end
    end_with_heartbeats(TIME_BASE_NS + 64'd3_000_000_000, start + 90 * 300 + 200);
    wait_drained(200_000, "case 3");
    for (int i = 0; i < LINES; i++)
      if (seen_late[i] != 0)
        fail($sformatf("case 3: %0d late records on line %0d", seen_late[i], i));
    report("case 3");

    // A line silent past the timeout, local time invalid, then late records
    $display("case 4: line 3 silent past the timeout, local time invalid");
    restart_invalid_time();
    start = cycle;
    for (int n = 0; n < 4; n++) begin
      push(0, make_record(0, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_000_000 + 64'(n * 1000),
                          32'(9000 + n), 8'd0), start);
      push(1, make_record(1, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_000_000 + 64'(n * 1000),
                          32'(9000 + n), 8'd0), start + 10);
      push(2, make_record(2, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_000_500 + 64'(n * 1000),
                          32'(9500 + n), 8'd0), start);
    end
    wait_drained(100_000, "case 4");
    // The timeout is counted in whole microseconds, so it can end up to 1 us
    // early. Every record shares one stamp, so all eight leave together.
    if (min_hold < 29 * 90)
      fail($sformatf("case 4: a record left after %0d cycles, before the 30 us timeout", min_hold));
    if (max_hold > 31 * 90 + 60)
      fail($sformatf("case 4: a record waited %0d cycles, past the 30 us timeout", max_hold));
    report("case 4");

    $display("case 5: late records and a late A/B copy");
    start = cycle;
    push(3, make_record(3, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_000_100, 32'd9600, 8'd0), start);
    push(3, make_record(3, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_000_200, 32'd9600, 8'd1), start);
    push(2, make_record(2, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_000_300, 32'd9601, 8'd0), start + 50);
    push(3, make_record(3, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_000_300, 32'd9601, 8'd0), start + 60);
    wait_drained(5_000, "case 5");
    if (total(seen_late) != 3 || total(seen_dup) != 1)
      fail($sformatf("case 5: %0d late and %0d duplicates, expected 3 and 1", total(seen_late),
                     total(seen_dup)));
    if (max_hold > 40)
      fail($sformatf("case 5: a late record was held %0d cycles", max_hold));
    report("case 5");

    // Heartbeats advance silent lines
    $display("case 6: heartbeats release a busy line at once");
    start = cycle;
    for (int i = 1; i < LINES; i++)
      push(i, make_record(i, KIND_HEARTBEAT, TIME_BASE_NS + 64'd3_200_000_000, 32'(9700 + i), 8'd0), start);
    for (int n = 0; n < 6; n++)
      push(0, make_record(0, KIND_UPDATE, TIME_BASE_NS + 64'd3_100_100_000 + 64'(n * 100),
                          32'd9800, 8'(n)), start + 20);
    wait_drained(10_000, "case 6");
    if (max_hold > 60)
      fail($sformatf("case 6: a record waited %0d cycles behind heartbeats", max_hold));
    report("case 6");

    // Local time valid, then invalid, with line 3 silent
    $display("case 7: local time valid then invalid, line 3 silent");
    reset_dut();
    merge_window_us = 32'd20;
    watermark_timeout_us = 32'd40;
    local_valid_setting = 1'b1;
    wait_cycles(20);
    start = cycle;
    for (int i = 1; i < 3; i++)
      push(i, make_record(i, KIND_HEARTBEAT, TIME_BASE_NS + 64'd4_000_000_000, 32'(9900 + i), 8'd0), start);
    for (int n = 0; n < 6; n++) begin
      longint at;
      at = start + 450 * n;
      push(0, make_record(0, KIND_UPDATE, time_at(at) - 64'd1_000, 32'(9950 + n), 8'd0), at);
    end
    wait_drained(30_000, "case 7 valid");
    if (max_hold >= 40 * 90)
      fail($sformatf("case 7: held %0d cycles with local time valid", max_hold));
    report("case 7 valid");
    local_valid_setting = 1'b0;
    wait_cycles(20);
    start = cycle;
    for (int n = 0; n < 3; n++)
      push(0, make_record(0, KIND_UPDATE, time_at(start) - 64'd1_000 + 64'(n), 32'(9960 + n), 8'd0), start);
    wait_drained(30_000, "case 7 invalid");
    if (min_hold < 39 * 90)
      fail($sformatf("case 7: left after %0d cycles with local time invalid", min_hold));
    if (max_hold > 41 * 90 + 40)
      fail($sformatf("case 7: held %0d cycles, past the 40 us timeout", max_hold));
    report("case 7 invalid");

    // Reset in mid-traffic
    $display("case 8: reset in mid-traffic");
    start = cycle;
    venue_stream(0, 40, TIME_BASE_NS + 64'd5_000_000_000, cycle, 20, 10, end_time_x, end_cycle_x);
    venue_stream(1, 40, TIME_BASE_NS + 64'd5_000_000_000, cycle, 20, 10, end_time_y, end_cycle_y);
    wait_cycles(300);
    reset_dut();
    clear_counts();
    // Records older than anything before the reset are not late now
    push(0, make_record(0, KIND_UPDATE, 64'd1000, 32'd1, 8'd0), cycle);
    end_with_heartbeats(TIME_BASE_NS + 64'd9_000_000_000, cycle + 5_000);
    wait_drained(200_000, "case 8");
    if (total(seen_late) != 0 || total(seen_in) != 1)
      fail("case 8: the record after the reset was not taken alone and on time");
    report("case 8");

    // Random traffic with skew past the timeout, heartbeats and local time
    // switching, checked by the rule checks alone
    $display("case 9: random skew, heartbeats, local time switching and back-pressure");
    reset_dut();
    merge_window_us = 32'd20;
    watermark_timeout_us = 32'd25;
    ready_percent = 60;
    start = cycle;
    for (int p = 0; p < 1500; p++) begin
      longint at;
      logic [63:0] stamp;
      int venue;
      int messages;
      bit heartbeat;
      venue = p % 2;
      at = start + 30 * p;
      stamp = time_at(at) - 64'd3_000;
      heartbeat = ($urandom_range(0, 19) == 0);
      messages = heartbeat ? 1 : $urandom_range(1, 4);
      for (int copy = 0; copy < 2; copy++) begin
        int line;
        longint arrival;
        line = 2 * venue + copy;
        // One packet in 40 is delayed past the watermark timeout on one line
        arrival = at + longint'($urandom_range(0, 300));
        if (copy == 1 && $urandom_range(0, 39) == 0)
          arrival += 3_000;
        for (int m = 0; m < messages; m++)
          push(line, make_record(line, heartbeat ? KIND_HEARTBEAT : ((m + p) % 3 == 0) ? KIND_SNAPSHOT : KIND_UPDATE,
                                 stamp + 64'(m * 10), 32'(20_000 + p), 8'(m)), arrival);
      end
      if (p % 300 == 150)
        local_valid_setting = !local_valid_setting;
    end
    end_with_heartbeats(TIME_BASE_NS + 64'd9_500_000_000, start + 30 * 1500 + 4_000);
    wait_drained(400_000, "case 9");
    report("case 9");
    ready_percent = 100;

    // Venue Y dead and local time invalid, venue X at 8 M messages/s. Each
    // record must leave one timeout after its packet became readable, so
    // venue X keeps its rate and its backlog stays at one timeout of traffic.
    $display("case 10: venue Y dead, local time invalid, venue X at 8 M messages/s");
    restart_invalid_time();
    start = cycle;
    for (int p = 0; p < 800; p++) begin
      longint at;
      at = start + 45 * p;
      for (int m = 0; m < 4; m++) begin
        logic [63:0] stamp;
        stamp = TIME_BASE_NS + 64'd10_000_000_000 + 64'(p * 500 + m * 100);
        push(0, make_record(0, KIND_UPDATE, stamp, 32'(30_000 + p), 8'(m)), at);
        push(1, make_record(1, KIND_UPDATE, stamp, 32'(30_000 + p), 8'(m)), at + 20);
      end
    end
    wait_drained(45 * 800 + 40 * 90, "case 10");
    if (min_hold < 29 * 90)
      fail($sformatf("case 10: a record left after %0d cycles, before the 30 us timeout", min_hold));
    if (max_hold > 31 * 90 + 100)
      fail($sformatf("case 10: a record waited %0d cycles, past the 30 us timeout", max_hold));
    if (max_backlog > 31 * 2 * 4 + 16)
      fail($sformatf("case 10: %0d records waiting on a line, more than one timeout of traffic", max_backlog));
    $display("  largest backlog on a line: %0d records", max_backlog);
    report("case 10");

    // Snapshot records between updates, an A/B copy and a late pair
    $display("case 11: snapshot records ordered, copied and late like updates");
    restart_invalid_time();
    start = cycle;
    snapshots_out = 0;
    snapshots_copy = 0;
    snapshots_late = 0;
    for (int m = 0; m < 3; m++) begin
      logic [7:0] kind;
      kind = (m == 1) ? KIND_SNAPSHOT : KIND_UPDATE;
      push(0, make_record(0, kind, TIME_BASE_NS + 64'd11_000_000_000 + 64'(m * 100), 32'd40_000, 8'(m)), start);
      push(1, make_record(1, kind, TIME_BASE_NS + 64'd11_000_000_000 + 64'(m * 100), 32'd40_000, 8'(m)), start + 15);
    end
    push(2, make_record(2, KIND_SNAPSHOT, TIME_BASE_NS + 64'd11_000_000_150, 32'd40_100, 8'd0), start);
    push(3, make_record(3, KIND_SNAPSHOT, TIME_BASE_NS + 64'd11_000_000_150, 32'd40_100, 8'd0), start + 5);
    end_with_heartbeats(TIME_BASE_NS + 64'd11_000_010_000, start + 200);
    wait_drained(20_000, "case 11 order");
    if (snapshots_out != 2 || snapshots_copy != 2)
      fail($sformatf("case 11: %0d snapshots forwarded and %0d dropped as copies, expected 2 and 2",
                     snapshots_out, snapshots_copy));
    report("case 11 order");
    start = cycle;
    push(0, make_record(0, KIND_SNAPSHOT, TIME_BASE_NS + 64'd11_000_000_050, 32'd40_001, 8'd0), start);
    push(1, make_record(1, KIND_SNAPSHOT, TIME_BASE_NS + 64'd11_000_000_050, 32'd40_001, 8'd0), start + 10);
    wait_drained(5_000, "case 11 late");
    if (total(seen_late) != 1 || total(seen_dup) != 1 || snapshots_late != 1)
      fail($sformatf("case 11: %0d late and %0d duplicates, expected 1 and 1", total(seen_late),
                     total(seen_dup)));
    report("case 11 late");
    $display("  snapshot records: %0d forwarded, %0d copies, %0d late", snapshots_out,
             snapshots_copy, snapshots_late);

    $display("merger: %0d forwarded, %0d accepted, %0d failures", forwarded, accepted, failures);
    if (failures == 0)
      $display("RESULT PASS tb_merger");
    else
      $display("RESULT FAIL tb_merger");
    $finish;
  end

  initial begin
    #100ms;
    $display("RESULT FAIL tb_merger timed out");
    $finish;
  end

endmodule
