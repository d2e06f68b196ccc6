// Pool unit testbench

module tb_pool;
  import gmd_pkg::*;
  import gmd_pool_pkg::*;

  localparam int LISTS = 16;

  `include "pool_ports.svh"

  // Reference lists, each sorted by serial-number order
  record_t                    model [LISTS][$];
  logic [31:0]                expected [LISTS];
  logic                       list_empty [LISTS];
  logic [POOL_INDEX_BITS-1:0] list_head [LISTS];
  logic [POOL_INDEX_BITS-1:0] list_tail [LISTS];
  int                         model_total;

  int failures = 0;
  int commands = 0;
  int released = 0;
  int duplicates = 0;
  int fulls = 0;
  int lookups = 0;
  int lookups_found = 0;
  int corrected_seen = 0;
  int uncorrectable_seen = 0;
  int ready_percent = 70;
  int op_cycles_min [4] = '{1000, 1000, 1000, 1000};
  int op_cycles_max [4] = '{0, 0, 0, 0};
  bit check_first_record = 1'b1;

  always @(posedge clk) begin
    if (count_ecc_corrected)
      corrected_seen++;
    if (count_ecc_uncorrectable)
      uncorrectable_seen++;
  end

  task automatic fail(string message);
    if (failures < 20)
      $display("FAIL at %0t: %s", $time, message);
    failures++;
  endtask

  function automatic record_t make_record(int list, logic [31:0] seq);
    record_t r;
    r.kind = KIND_UPDATE;
    r.flags = 8'h00;
    r.line = 8'($urandom_range(0, 3));
    r.msg_type = "A";
    r.timestamp = {$urandom(), $urandom()};
    r.instrument = 32'(list);
    r.seq = seq;
    r.price = $urandom();
    r.quantity = $urandom();
    r.packet_seq = $urandom();
    r.msg_index = 8'($urandom_range(0, 63));
    r.reserved = 8'h00;
    r.hold = 16'($urandom());
    return r;
  endfunction

  function automatic int model_find(int list, logic [31:0] seq);
    foreach (model[list][i])
      if (model[list][i].seq == seq)
        return i;
    return -1;
  endfunction

  // Issue one command and check its response and released records
  task automatic run_command(pool_op_t op, int list, record_t record);
    record_t want_release [$];
    pool_status_t want_status;
    logic [31:0] want_expected;
    int position;
    time accept_time;
    bit was_empty;

    // Predict the outcome
    want_status = POOL_OK;
    want_expected = expected[list];
    if (op == POOL_INSERT) begin
      if (model_find(list, record.seq) >= 0)
        want_status = POOL_DUPLICATE;
      else if (model_total == POOL_DEPTH)
        want_status = POOL_FULL;
    end else if (op == POOL_LOOKUP) begin
      if (model_find(list, record.seq) >= 0)
        want_status = POOL_DUPLICATE;
    end else if (op == POOL_RELEASE_RUN) begin
      while (model[list].size() > 0 && model[list][0].seq == want_expected) begin
        record_t r;
        r = model[list].pop_front();
        r.flags[FLAG_DEFERRED] = 1'b1;
        want_release.push_back(r);
        want_expected++;
        model_total--;
      end
    end

    // Send it
    was_empty = list_empty[list];
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_list_empty = list_empty[list];
    cmd_list_head = list_head[list];
    cmd_list_tail = list_tail[list];
    cmd_expected = expected[list];
    cmd_record = record;
    do @(posedge clk); while (!cmd_ready);
    accept_time = $time;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_record = 'x;
    cmd_list_head = 'x;
    cmd_list_tail = 'x;
    cmd_expected = 'x;

    // Collect releases until the response
    forever begin
      rel_ready = ($urandom_range(0, 99) < ready_percent);
      @(posedge clk);
      if (rel_valid && rel_ready) begin
        if (want_release.size() == 0)
          fail($sformatf("list %0d: unexpected release seq %0d", list, rel_record.seq));
        else if (rel_record !== want_release[0])
          fail($sformatf("list %0d: released %h, expected %h", list, rel_record, want_release[0]));
        if (want_release.size() > 0)
          void'(want_release.pop_front());
        released++;
      end
      if (resp_valid)
        break;
      @(negedge clk);
    end
    rel_ready = 1'b0;
    commands++;

    // Keep the command time when no record was waiting on the consumer
    if (op != POOL_RELEASE_RUN || ready_percent == 100) begin
      int spent;
      spent = int'(($time - accept_time) / 10);
      if (!was_empty && spent < op_cycles_min[op])
        op_cycles_min[op] = spent;
      if (!was_empty && spent > op_cycles_max[op])
        op_cycles_max[op] = spent;
    end

    if (want_release.size() != 0)
      fail($sformatf("list %0d: %0d records not released", list, want_release.size()));

    // Apply the insert to the model
    if (op == POOL_INSERT && want_status == POOL_OK) begin
      position = model[list].size();
      foreach (model[list][i])
        if (seq_less(record.seq, model[list][i].seq)) begin
          position = i;
          break;
        end
      model[list].insert(position, record);
      model_total++;
    end
    if (op == POOL_LOOKUP) begin
      lookups++;
      if (want_status == POOL_DUPLICATE)
        lookups_found++;
    end else if (want_status == POOL_DUPLICATE) begin
      duplicates++;
    end
    if (want_status == POOL_FULL)
      fulls++;

    // Check the response
    if (resp_status !== want_status)
      fail($sformatf("list %0d op %s: status %s, expected %s", list, op.name(), resp_status.name(),
                     want_status.name()));
    if (resp_expected !== want_expected)
      fail($sformatf("list %0d: expected %0d, want %0d", list, resp_expected, want_expected));
    if (op == POOL_LOOKUP && (resp_list_head !== list_head[list] || resp_list_tail !== list_tail[list]))
      fail($sformatf("list %0d: lookup moved the list to %0d..%0d", list, resp_list_head, resp_list_tail));
    if (resp_list_empty !== (model[list].size() == 0))
      fail($sformatf("list %0d: empty %b with %0d records", list, resp_list_empty, model[list].size()));
    if (check_first_record && model[list].size() > 0 && resp_first_record !== model[list][0])
      fail($sformatf("list %0d: first record seq %0d, expected seq %0d", list, resp_first_record.seq,
                     model[list][0].seq));

    list_empty[list] = resp_list_empty;
    list_head[list] = resp_list_head;
    list_tail[list] = resp_list_tail;
    expected[list] = resp_expected;

    @(negedge clk);
    if (in_use !== 12'(model_total))
      fail($sformatf("in_use %0d, model %0d", in_use, model_total));
  endtask

  task automatic insert(int list, logic [31:0] seq);
    run_command(POOL_INSERT, list, make_record(list, seq));
  endtask

  task automatic peek(int list);
    run_command(POOL_PEEK, list, '0);
  endtask

  // Look up a pending sequence half the time, otherwise any sequence ahead
  task automatic lookup(int list, int spread);
    record_t probe;
    probe = make_record(list, expected[list] + 1 + $urandom_range(0, spread - 1));
    if (model[list].size() > 0 && $urandom_range(0, 1) == 1)
      probe.seq = model[list][$urandom_range(0, model[list].size() - 1)].seq;
    run_command(POOL_LOOKUP, list, probe);
  endtask

  // Take the update with the expected sequence directly, then pop the run
  task automatic fill(int list);
    expected[list]++;
    run_command(POOL_RELEASE_RUN, list, '0);
  endtask

  // Jump to the first pending sequence, then pop the run
  task automatic declare_gap(int list);
    if (model[list].size() > 0)
      expected[list] = model[list][0].seq;
    run_command(POOL_RELEASE_RUN, list, '0);
  endtask

  task automatic random_phase(int operations, int spread);
    for (int n = 0; n < operations; n++) begin
      int list;
      int choice;
      list = $urandom_range(0, LISTS - 1);
      choice = $urandom_range(0, 99);
      if (choice < 50)
        insert(list, expected[list] + 1 + $urandom_range(0, spread - 1));
      else if (choice < 60)
        lookup(list, spread);
      else if (choice < 70)
        peek(list);
      else if (choice < 85)
        fill(list);
      else if (choice < 92)
        declare_gap(list);
      else
        run_command(POOL_RELEASE_RUN, list, '0);
    end
  endtask

  task automatic drain_all();
    for (int list = 0; list < LISTS; list++)
      while (model[list].size() > 0)
        declare_gap(list);
  endtask

  // Flip stored bits of one word
  task automatic flip_record_bit(logic [POOL_INDEX_BITS-1:0] index, int bit_number);
    dut.record_memory[index][bit_number] = ~dut.record_memory[index][bit_number];
  endtask

  task automatic flip_link_bit(logic [POOL_INDEX_BITS-1:0] index, int bit_number);
    dut.link_memory[index][bit_number] = ~dut.link_memory[index][bit_number];
  endtask

  task automatic check_counts(string what, int want_corrected, int want_uncorrectable);
    repeat (2) @(posedge clk);
    if (corrected_seen != want_corrected || uncorrectable_seen != want_uncorrectable)
      fail($sformatf("%s: corrected %0d uncorrectable %0d, expected %0d and %0d", what,
                     corrected_seen, uncorrectable_seen, want_corrected, want_uncorrectable));
    $display("  %s: corrected %0d, uncorrectable %0d", what, corrected_seen, uncorrectable_seen);
  endtask

  logic [POOL_INDEX_BITS-1:0] flipped_index;

  initial begin
    for (int list = 0; list < LISTS; list++) begin
      // Start some lists just below the wrap of the sequence space
      expected[list] = (list % 4 == 0) ? 32'hFFFF_FFF0 - 32'(list) : 32'($urandom_range(1, 1_000_000));
      list_empty[list] = 1'b1;
      list_head[list] = '0;
      list_tail[list] = '0;
    end
    model_total = 0;

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    $display("phase 1: random insert, peek and release");
    random_phase(3000, 40);
    $display("  %0d commands, %0d released, %0d duplicates, in use %0d", commands, released,
             duplicates, model_total);

    $display("phase 2: fill the pool");
    while (model_total < POOL_DEPTH) begin
      int list;
      list = $urandom_range(0, LISTS - 1);
      insert(list, expected[list] + 1 + $urandom_range(0, 3000));
    end
    for (int n = 0; n < 200; n++) begin
      int list;
      list = $urandom_range(0, LISTS - 1);
      insert(list, expected[list] + 1 + $urandom_range(0, 3000));
    end
    $display("  %0d records in use, %0d full responses, %0d duplicates", model_total, fulls, duplicates);
    if (fulls == 0)
      fail("pool never reported full");

    // A full pool must not refuse a lookup
    for (int n = 0; n < 100; n++)
      lookup($urandom_range(0, LISTS - 1), 3000);
    $display("  %0d lookups, %0d found", lookups, lookups_found);

    $display("phase 3: drain");
    drain_all();
    if (in_use != 0)
      fail($sformatf("in_use %0d after drain", in_use));
    $display("  %0d released, in use %0d", released, in_use);

    $display("phase 4: random with reused words and a slow consumer");
    ready_percent = 30;
    random_phase(3000, 64);
    ready_percent = 70;
    $display("  %0d commands, %0d released, in use %0d", commands, released, model_total);

    ready_percent = 100;
    random_phase(1000, 8);

    $display("phase 5: error injection");
    drain_all();
    for (int seq_offset = 1; seq_offset <= 6; seq_offset++)
      insert(1, expected[1] + 32'(seq_offset));
    corrected_seen = 0;
    uncorrectable_seen = 0;

    flip_record_bit(list_head[1], 100);
    peek(1);
    check_counts("single bit in a record group", 1, 0);
    flip_record_bit(list_head[1], 100);

    flip_link_bit(list_head[1], 9);
    peek(1);
    check_counts("single bit in the next index", 2, 0);

    // The corrupted link must still lead to the second word
    fill(1);
    check_counts("release through the corrected link", 3, 0);

    insert(1, expected[1] + 2);
    insert(1, expected[1] + 1);
    flip_record_bit(list_head[1], 3);
    flip_record_bit(list_head[1], 40);
    check_first_record = 1'b0;
    peek(1);
    check_first_record = 1'b1;
    check_counts("double bit", 3, 1);
    flip_record_bit(list_head[1], 3);
    flip_record_bit(list_head[1], 40);

    drain_all();

    // A freed word keeps its record, so a stored error is seen again when an
    // insert takes the word from the free list
    insert(1, expected[1] + 1);
    flipped_index = list_head[1];
    flip_record_bit(flipped_index, 100);
    fill(1);
    check_counts("single bit in a released record", 4, 1);
    if (!dut.linked_free || dut.free_head != flipped_index)
      fail($sformatf("word %0d is not at the head of the free list", flipped_index));
    insert(2, expected[2] + 1);
    check_counts("record of a word taken from the free list", 4, 1);

    insert(1, expected[1] + 1);
    flipped_index = list_head[1];
    fill(1);
    flip_link_bit(flipped_index, 9);
    insert(3, expected[3] + 1);
    check_counts("next index of a word taken from the free list", 5, 1);

    drain_all();

    $display("phase 6: reset empties the pool");
    $display("  cycles from accept to response on a list that is not empty, least and most:");
    $display("    insert %0d to %0d, peek %0d to %0d, release run with a ready consumer %0d to %0d",
             op_cycles_min[POOL_INSERT], op_cycles_max[POOL_INSERT], op_cycles_min[POOL_PEEK],
             op_cycles_max[POOL_PEEK], op_cycles_min[POOL_RELEASE_RUN], op_cycles_max[POOL_RELEASE_RUN]);
    $display("    lookup %0d to %0d", op_cycles_min[POOL_LOOKUP], op_cycles_max[POOL_LOOKUP]);
    random_phase(200, 40);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int list = 0; list < LISTS; list++) begin
      model[list].delete();
      list_empty[list] = 1'b1;
    end
    model_total = 0;
    @(negedge clk);
    if (in_use != 0)
      fail($sformatf("in_use %0d after reset", in_use));
    random_phase(500, 40);

    $display("pool: %0d commands, %0d released, %0d duplicates, %0d full, %0d lookups (%0d found), %0d failures",
             commands, released, duplicates, fulls, lookups, lookups_found, failures);
    if (lookups_found == 0 || lookups_found == lookups)
      fail("lookups did not cover both answers");
    if (failures == 0)
      $display("RESULT PASS tb_pool");
    else
      $display("RESULT FAIL tb_pool");
    $finish;
  end

  initial begin
    #50ms;
    $display("RESULT FAIL tb_pool timed out");
    $finish;
  end

endmodule
