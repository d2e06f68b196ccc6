// Pool sweep under back-to-back walks

module tb_pool_walk_spec;
  import gmd_pkg::*;
  import gmd_pool_pkg::*;

  `include "checks.svh"

  localparam int RUN_WORDS = 199;
  localparam int RUN_LISTS = 8;
  localparam int LISTS = RUN_LISTS + 2;
  localparam int LOST = RUN_LISTS;
  localparam int APPENDED = RUN_LISTS + 1;
  localparam int SWEEP_LIMIT = POOL_DEPTH + 64;
  localparam int HELD_MAX = 512;

  `include "pool_ports.svh"

  // Lists as the engine holds them, with the records each holds in sequence
  // order from held_first
  typedef struct {
    logic                       empty;
    logic [POOL_INDEX_BITS-1:0] head;
    logic [POOL_INDEX_BITS-1:0] tail;
    logic [31:0]                expected;
    logic [SLOT_BITS-1:0]       slot;
  } list_t;

  list_t   lists [LISTS];
  record_t held_record [LISTS][HELD_MAX];
  int      held_first [LISTS];
  int      held_count [LISTS];

  function automatic record_t make_record(int list, logic [31:0] seq);
    record_t r;
    r = '0;
    r.kind = KIND_UPDATE;
    r.line = 8'((seq * 7 + 32'(list)) % 4);
    r.instrument = 32'(list);
    r.seq = seq;
    r.price = $urandom();
    r.timestamp = {$urandom(), $urandom()};
    return r;
  endfunction

  // Issue one command on the sequencer's port and keep the list it returns
  task automatic run_command(input pool_op_t op, input int list, input record_t record,
                             output pool_status_t status);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_list_empty = lists[list].empty;
    cmd_list_head = lists[list].head;
    cmd_list_tail = lists[list].tail;
    cmd_expected = lists[list].expected;
    cmd_record = record;
    cmd_slot = lists[list].slot;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
    do @(posedge clk); while (!resp_valid);
    status = resp_status;
    if (op != POOL_LOOKUP)
      lists[list] = '{resp_list_empty, resp_list_head, resp_list_tail, resp_expected, lists[list].slot};
  endtask

  // Append records after the expected sequence
  task automatic build(int list, int count);
    pool_status_t status;
    record_t r;
    for (int n = 0; n < count; n++) begin
      r = make_record(list, lists[list].expected + 32'(held_count[list]) + 32'd1);
      run_command(POOL_INSERT, list, r, status);
      if (status == POOL_OK) begin
        held_record[list][(held_first[list] + held_count[list]) % HELD_MAX] = r;
        held_count[list]++;
      end
    end
  endtask

  function automatic int held_total();
    int total;
    total = 0;
    for (int list = 0; list < LISTS; list++)
      total += held_count[list];
    return total;
  endfunction

  // Walks: the formatter side takes every fill and close at once,
  // and each record filled must be the next one of the list walked on that
  // shard, flagged DEFERRED
  int walk_list [SHARDS];
  int fill_faults = 0;
  int fills = 0;
  int closes = 0;
  int completions = 0;
  int completions_in_sweep = 0;
  int done_faults = 0;

  initial
    for (int shard = 0; shard < SHARDS; shard++) begin
      walk_list[shard] = -1;
      block_open[shard] = 1'b1;
    end

  // The formatter takes a close at once and lowers block_open before the
  // second clock edge after it, as the walker-to-formatter interface in
  // Data formats and unit interfaces asks, then opens the shard's next
  // block three cycles later
  bit close_taken [SHARDS];
  int reopen_in [SHARDS];

  initial
    for (int shard = 0; shard < SHARDS; shard++)
      reopen_in[shard] = -1;

  always @(negedge clk)
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (close_taken[shard]) begin
        close_taken[shard] = 1'b0;
        block_open[shard] = 1'b0;
        reopen_in[shard] = 3;
      end else if (reopen_in[shard] > 0) begin
        reopen_in[shard]--;
      end else if (reopen_in[shard] == 0) begin
        block_open[shard] = 1'b1;
        reopen_in[shard] = -1;
      end
    end

  always @(posedge clk)
    if (!rst && fill_valid && fill_ready) begin
      int list;
      record_t want;
      list = walk_list[int'(fill_shard)];
      if (fill_close) begin
        closes++;
        close_taken[int'(fill_shard)] = 1'b1;
      end else if (list < 0 || held_count[list] == 0) begin
        if (fill_faults < 3)
          $display("  fill on shard %0d with no record expected: seq %0d", fill_shard, fill_record.seq);
        fill_faults++;
      end else begin
        want = held_record[list][held_first[list] % HELD_MAX];
        want.flags[FLAG_DEFERRED] = 1'b1;
        held_first[list]++;
        held_count[list]--;
        fills++;
        if (fill_record !== want) begin
          if (fill_faults < 3)
            $display("  shard %0d filled seq %0d line %0d, expected seq %0d line %0d", fill_shard,
                     fill_record.seq, fill_record.line, want.seq, want.line);
          fill_faults++;
        end
      end
    end

  // Completions: each walk ran to the tail, so the slot's list is empty and
  // E follows the last record
  always @(posedge clk)
    if (!rst && done_valid && done_ready) begin
      int list;
      list = walk_list[int'(done_shard)];
      completions++;
      if (sweeping)
        completions_in_sweep++;
      if (list < 0 || done_slot != lists[list].slot || !done_tag.list_empty
          || done_seq.expected != lists[list].expected) begin
        if (done_faults < 3)
          $display("  completion on shard %0d: slot %05x, list empty %0d, E %0d", done_shard, done_slot,
                   done_tag.list_empty, done_seq.expected);
        done_faults++;
      end
      if (list >= 0)
        lists[list].empty = 1'b1;
      walk_list[int'(done_shard)] = -1;
    end

  // Ask for a run of a whole list on a shard once its context is free
  task automatic walk(int list, int shard);
    walk_request_t request;
    while (!walk_free[shard] || walk_list[shard] >= 0)
      @(posedge clk);
    request = '0;
    request.kind = WALK_RUN;
    request.shard = 2'(shard);
    request.slot = lists[list].slot;
    request.head = lists[list].head;
    request.tail = lists[list].tail;
    request.expected = held_record[list][held_first[list] % HELD_MAX].seq;
    request.notice_record = held_record[list][held_first[list] % HELD_MAX];
    request.timer_reserved = 1'b1;
    request.timer_index = 10'(list);
    request.tag.occupied = 1'b1;
    request.tag.shard = 2'(shard);
    request.seq.expected = request.expected;
    lists[list].expected = request.expected + 32'(held_count[list]);
    walk_list[shard] = list;
    @(negedge clk);
    walk_valid = 1'b1;
    walk_request = request;
    do @(posedge clk); while (!walk_ready);
    @(negedge clk);
    walk_valid = 1'b0;
  endtask

  // Sweep time: cycles with sweeping high, and the longest stretch
  int sweep_cycles = 0;
  int longest_sweep = 0;
  int sweep_run = 0;
  int swept [LINES];

  always @(posedge clk) begin
    for (int line = 0; line < LINES; line++)
      swept[line] += int'(count_swept[line]);
    if (sweeping) begin
      sweep_run++;
      sweep_cycles++;
    end else begin
      sweep_run = 0;
    end
    if (sweep_run > longest_sweep)
      longest_sweep = sweep_run;
  end

  initial begin
    int want [LINES];
    int bound;
    int walk_index;
    logic lines_right;

    for (int list = 0; list < LISTS; list++) begin
      lists[list] = '{1'b1, '0, '0, 32'(1000 * list + 5), SLOT_BITS'(50_000 + 13 * list)};
      held_first[list] = 0;
      held_count[list] = 0;
    end
    for (int line = 0; line < LINES; line++) begin
      want[line] = 0;
      swept[line] = 0;
    end
    done_ready = 1'b1;
    fill_ready = 1'b1;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    $display("sweep of LIST_CAP - 1 words while runs of LIST_CAP - 1 words are walked back to back");
    for (int list = 0; list < RUN_LISTS + 1; list++)
      build(list, RUN_WORDS);
    check("lists built", in_use == 12'((RUN_LISTS + 1) * RUN_WORDS));

    // Lose the last list, as a recovery in its slot does, and sweep it
    for (int i = 0; i < held_count[LOST]; i++)
      want[held_record[LOST][(held_first[LOST] + i) % HELD_MAX].line[1:0]]++;
    held_count[LOST] = 0;
    lists[LOST].empty = 1'b1;
    sweep_cycles = 0;
    longest_sweep = 0;
    @(negedge clk);
    sweep_request = 1'b1;
    sweep_slot = lists[LOST].slot;
    @(negedge clk);
    sweep_request = 1'b0;

    // Runs on the four contexts back to back, and the sequencer appending to
    // another list in the meantime
    fork
      for (walk_index = 0; walk_index < RUN_LISTS; walk_index++)
        walk(walk_index, walk_index % SHARDS);
      build(APPENDED, 200);
    join
    wait (completions == RUN_LISTS && !sweeping);
    repeat (20) @(posedge clk);

    // The sweep waits in cycles with a link write: at most one in five from
    // the sequencer and one for each walk's chain free
    bound = (1028 + RUN_WORDS / 2) * 5 / 4 + completions_in_sweep + 10;
    $display("  sweep took %0d cycles, %0d walks completed during it, bound %0d, limit %0d", longest_sweep,
             completions_in_sweep, bound, SWEEP_LIMIT);
    lines_right = 1'b1;
    for (int line = 0; line < LINES; line++)
      if (swept[line] != want[line])
        lines_right = 1'b0;
    check("every record of the lost list counted on its line", lines_right);
    check("sweep within (1,028 + N / 2) x 5 / 4 + one cycle a walk + 10", longest_sweep <= bound);
    check("sweep within 2,048 + 64 cycles", longest_sweep <= SWEEP_LIMIT);
    check("every run filled whole and in order", fill_faults == 0 && fills == RUN_LISTS * RUN_WORDS);
    check("every block closed", closes == RUN_LISTS);
    check("every walk completed with its list empty and E after its run", done_faults == 0
          && completions == RUN_LISTS);
    $display("  in use %0d, live records %0d", in_use, held_total());
    check("pool holds exactly the live records", in_use == 12'(held_total()));

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("RESULT PASS tb_pool_walk_spec");
    else $display("RESULT FAIL tb_pool_walk_spec");
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT FAIL tb_pool_walk_spec timed out");
    $finish;
  end

endmodule
