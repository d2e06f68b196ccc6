// Pool sweep of lists left by lost slots

module tb_pool_sweep;
  import gmd_pkg::*;
  import gmd_pool_pkg::*;

  `include "checks.svh"

  localparam int LISTS = 6;
  localparam int SWEEP_LIMIT = POOL_DEPTH + 64;

  `include "pool_ports.svh"

  // Lists as the engine holds them, with the records each should release
  typedef struct {
    logic                       empty;
    logic [POOL_INDEX_BITS-1:0] head;
    logic [POOL_INDEX_BITS-1:0] tail;
    logic [31:0]                expected;
    logic [SLOT_BITS-1:0]       slot;
  } list_t;

  list_t   lists [LISTS];
  // Records each list holds, in sequence order from held_first
  localparam int HELD_MAX = 1024;

  record_t held_record [LISTS][HELD_MAX];
  int      held_first [LISTS];
  int      held_count [LISTS];
  int      release_faults = 0;

  // Count swept words by line and time every sweep
  int  swept [LINES];
  int  sweep_cycles = 0;
  int  longest_busy = 0;
  int  busy_run = 0;

  always @(posedge clk) begin
    for (int line = 0; line < LINES; line++)
      swept[line] += int'(count_swept[line]);
    if (sweeping) begin
      busy_run++;
      sweep_cycles++;
    end else begin
      busy_run = 0;
    end
    if (busy_run > longest_busy)
      longest_busy = busy_run;
  end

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

  // Issue one command, collect what it releases and keep the list it returns
  task automatic run_command(input pool_op_t op, input int list, input record_t record,
                             output pool_status_t status);
    record_t want;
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
    cmd_slot = 'x;
    forever begin
      @(posedge clk);
      if (rel_valid && rel_ready) begin
        if (held_count[list] == 0) begin
          release_faults++;
        end else begin
          want = held_record[list][held_first[list] % HELD_MAX];
          held_first[list]++;
          held_count[list]--;
          want.flags[FLAG_DEFERRED] = 1'b1;
          if (rel_record !== want) begin
            if (release_faults < 3)
              $display("  list %0d released seq %0d line %0d, expected seq %0d line %0d", list,
                       rel_record.seq, rel_record.line, want.seq, want.line);
            release_faults++;
          end
        end
      end
      if (resp_valid)
        break;
    end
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

  // Release a whole list as a declared gap
  task automatic drain(int list);
    pool_status_t status;
    if (held_count[list] > 0)
      lists[list].expected = held_record[list][held_first[list] % HELD_MAX].seq;
    rel_ready = 1'b1;
    run_command(POOL_RELEASE_RUN, list, '0, status);
    rel_ready = 1'b0;
  endtask

  // Lose a list, as a recovery in its slot does, and give its slot to a new one
  task automatic lose(int list, int to_list, ref int by_line [LINES]);
    for (int i = 0; i < held_count[list]; i++)
      by_line[held_record[list][(held_first[list] + i) % HELD_MAX].line[1:0]]++;
    held_count[list] = 0;
    lists[list] = '{1'b1, '0, '0, 32'd0, lists[list].slot};
    lists[to_list].slot = lists[list].slot;
  endtask

  task automatic request(int list);
    @(negedge clk);
    sweep_request = 1'b1;
    sweep_slot = lists[list].slot;
    @(negedge clk);
    sweep_request = 1'b0;
    sweep_slot = 'x;
  endtask

  task automatic wait_sweeps(int limit);
    int waited;
    waited = 0;
    repeat (2) @(posedge clk);
    while (sweeping && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
  endtask

  function automatic int held_total();
    int total;
    total = 0;
    for (int list = 0; list < LISTS; list++)
      total += held_count[list];
    return total;
  endfunction

  function automatic logic lines_match(int want [LINES]);
    for (int line = 0; line < LINES; line++)
      if (swept[line] != want[line])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_counts(ref int want [LINES]);
    for (int line = 0; line < LINES; line++) begin
      swept[line] = 0;
      want[line] = 0;
    end
    sweep_cycles = 0;
    longest_busy = 0;
  endtask

  initial begin
    pool_status_t status;
    int want [LINES];
    int stranded;
    int taken;

    for (int list = 0; list < LISTS; list++) begin
      lists[list] = '{1'b1, '0, '0, 32'(1000 * list + 5), SLOT_BITS'(40_000 + 11 * list)};
      held_first[list] = 0;
      held_count[list] = 0;
    end
    for (int line = 0; line < LINES; line++)
      want[line] = 0;
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    $display("sweep of one lost list with traffic on others");
    build(0, 20);
    build(1, 15);
    build(2, 10);
    build(3, 8);
    check("lists built", in_use == 12'd53);
    clear_counts(want);
    lose(0, 4, want);
    request(0);
    @(negedge clk);
    check("sweep started on request", sweeping);
    build(4, 5);
    build(1, 6);
    drain(2);
    build(2, 4);
    wait_sweeps(4 * SWEEP_LIMIT);
    $display("  swept by line %0d %0d %0d %0d in %0d cycles", swept[0], swept[1], swept[2], swept[3],
             longest_busy);
    check("every record of the lost list counted on its line", lines_match(want));
    check("sweep finished within 2,048 + 64 cycles", !sweeping && longest_busy <= SWEEP_LIMIT);
    $display("  in use %0d, live records %0d, release faults %0d", in_use, held_total(), release_faults);
    check("pool holds exactly the live records", in_use == 12'(held_total()));
    drain(4);
    check("list of the new owner kept and released whole", held_count[4] == 0 && lists[4].empty);
    drain(1);
    drain(2);
    drain(3);
    check("other lists released whole and in order", release_faults == 0);
    check("pool empty once drained", in_use == 12'd0);

    $display("two requests back to back and a third refused");
    build(0, 30);
    build(1, 25);
    build(2, 12);
    build(3, 9);
    clear_counts(want);
    lose(0, 4, want);
    lose(1, 5, want);
    stranded = held_count[2];
    request(0);
    request(1);
    request(2);
    build(4, 7);
    build(5, 3);
    build(3, 4);
    wait_sweeps(4 * SWEEP_LIMIT);
    $display("  swept by line %0d %0d %0d %0d, %0d cycles busy", swept[0], swept[1], swept[2], swept[3],
             sweep_cycles);
    check("both lost lists counted on their lines", lines_match(want));
    check("two sweeps finished within twice 2,048 + 64 cycles", !sweeping && sweep_cycles <= 2 * SWEEP_LIMIT);
    check("third request refused, its words still held", in_use == 12'(held_total()));
    drain(4);
    drain(5);
    drain(3);
    drain(2);
    check("lists kept through both sweeps released whole and in order", release_faults == 0 && in_use == 0);

    $display("every word back in use after the sweeps");
    clear_counts(want);
    build(0, 40);
    lose(0, 4, want);
    request(0);
    wait_sweeps(4 * SWEEP_LIMIT);
    check("third sweep counted", lines_match(want));
    taken = 0;
    for (int list = 1; list < LISTS && in_use < 12'(POOL_DEPTH); list++) begin
      while (in_use < 12'(POOL_DEPTH) && held_count[list] < 500)
        build(list, 1);
      taken += held_count[list];
    end
    check("pool fills to its depth", in_use == 12'(POOL_DEPTH) && taken == POOL_DEPTH);
    for (int list = 0; list < LISTS; list++)
      drain(list);
    check("full pool released whole", release_faults == 0 && in_use == 0);

    $display("reset during a sweep");
    build(1, 50);
    clear_counts(want);
    lose(1, 5, want);
    request(1);
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int list = 0; list < LISTS; list++) begin
      held_count[list] = 0;
      lists[list].empty = 1'b1;
    end
    @(negedge clk);
    check("reset ends the sweep and empties the pool", !sweeping && in_use == 0);
    build(2, 10);
    drain(2);
    check("pool works after the reset", release_faults == 0 && in_use == 0);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("RESULT PASS tb_pool_sweep");
    else $display("RESULT FAIL tb_pool_sweep");
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT FAIL tb_pool_sweep timed out");
    $finish;
  end

endmodule

