// Pool at full load and with a looped list

module tb_pool_full;
  import gmd_pkg::*;
  import gmd_pool_pkg::*;

  `include "checks.svh"

  `include "pool_ports.svh"

  integer uncorrectable_seen = 0;

  always @(posedge clk)
    if (count_ecc_uncorrectable) uncorrectable_seen++;

  // One list as the engine holds it
  typedef struct {
    logic                       empty;
    logic [POOL_INDEX_BITS-1:0] head;
    logic [POOL_INDEX_BITS-1:0] tail;
    logic [31:0]                expected;
  } list_t;

  list_t lists [3];
  integer cycles;

  // Issue one command, keep the list it returns and give back its status
  task automatic run_command(input pool_op_t op, input int list, input logic [31:0] seq,
                             output pool_status_t status);
    record_t record = '0;
    record.kind = KIND_UPDATE;
    record.instrument = 32'(list);
    record.seq = seq;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_list_empty = lists[list].empty;
    cmd_list_head = lists[list].head;
    cmd_list_tail = lists[list].tail;
    cmd_expected = lists[list].expected;
    cmd_record = record;
    do @(posedge clk); while (!cmd_ready);
    @(negedge clk);
    cmd_valid = 1'b0;
    cycles = 0;
    while (!resp_valid && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    status = resp_status;
    if (op != POOL_LOOKUP)
      lists[list] = '{resp_list_empty, resp_list_head, resp_list_tail, resp_expected};
  endtask

  // Flip bits of the next pointer in a word's link, adding a check bit so
  // that the error is always a double one
  task automatic loop_link(input logic [POOL_INDEX_BITS-1:0] index, input logic [POOL_INDEX_BITS-1:0] target);
    logic [POOL_INDEX_BITS-1:0] next;
    logic [POOL_INDEX_BITS-1:0] flips;
    next = dut.link_memory[index][7 +: POOL_INDEX_BITS];
    flips = next ^ target;
    dut.link_memory[index][7 +: POOL_INDEX_BITS] = target;
    if ($countones(flips) == 1) dut.link_memory[index][0] = ~dut.link_memory[index][0];
  endtask

  initial begin
    pool_status_t status;
    logic [POOL_INDEX_BITS-1:0] head;
    logic [POOL_INDEX_BITS-1:0] second;
    logic [POOL_INDEX_BITS-1:0] saved [2];
    int refused;

    foreach (lists[list]) lists[list] = '{1'b1, '0, '0, 32'd0};
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    // Loop the head of a three-word list onto itself with an uncorrectable error
    foreach (saved[i]) saved[i] = '0;
    run_command(POOL_INSERT, 2, 32'd10, status);
    run_command(POOL_INSERT, 2, 32'd20, status);
    run_command(POOL_INSERT, 2, 32'd30, status);
    check("three-word list built", status == POOL_OK && in_use == 12'd3);
    head = lists[2].head;
    second = dut.link_memory[head][7 +: POOL_INDEX_BITS];
    $display("  list 2: head %0d, next %0d, tail %0d", head, second, lists[2].tail);
    if ($countones(head ^ second) > 2) begin
      check("head and next pointer differ in at most two bits", 1'b0);
    end else begin
      saved[0] = second;
      loop_link(head, head);
      run_command(POOL_INSERT, 2, 32'd25, status);
      $display("  insert into the looped list answered after %0d cycles", cycles);
      check("insert into a looped list: refused as full", resp_valid && status == POOL_FULL);
      check("insert into a looped list: uncorrectable error counted", uncorrectable_seen > 0);
      check("insert into a looped list: list and count unchanged",
            lists[2].head == head && in_use == 12'd3);
      run_command(POOL_LOOKUP, 2, 32'd25, status);
      check("lookup in a looped list: not found", resp_valid && status == POOL_OK);
      loop_link(head, saved[0]);
      run_command(POOL_INSERT, 2, 32'd25, status);
      check("insert after the link is restored", status == POOL_OK && in_use == 12'd4);
    end

    // Fill the rest of the pool on one list
    refused = 0;
    for (int seq = 1; in_use < 12'(POOL_DEPTH); seq++) begin
      run_command(POOL_INSERT, 0, 32'(seq), status);
      if (status != POOL_OK) refused++;
    end
    check("pool filled to its depth with every insert taken", in_use == 12'(POOL_DEPTH) && refused == 0);

    // Refuse new words, on an empty list and around a full one
    run_command(POOL_INSERT, 1, 32'd7, status);
    check("insert into an empty list while full: refused", status == POOL_FULL);
    check("insert into an empty list while full: list stays empty", lists[1].empty && in_use == 12'(POOL_DEPTH));
    run_command(POOL_LOOKUP, 1, 32'd7, status);
    check("lookup in an empty list while full: not found", status == POOL_OK && resp_list_empty);
    run_command(POOL_INSERT, 0, 32'd100_000, status);
    check("insert after the tail while full: refused", status == POOL_FULL);
    run_command(POOL_INSERT, 0, 32'd1, status);
    check("insert of a held sequence while full: duplicate", status == POOL_DUPLICATE);

    // Release one run and take new words again
    lists[0].expected = 32'd1;
    rel_ready = 1'b1;
    run_command(POOL_RELEASE_RUN, 0, 32'd0, status);
    rel_ready = 1'b0;
    check("run released empties the list", lists[0].empty && in_use == 12'd4);
    run_command(POOL_INSERT, 1, 32'd7, status);
    check("insert into an empty list after the release", status == POOL_OK && in_use == 12'd5);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("RESULT PASS tb_pool_full");
    else $display("RESULT FAIL tb_pool_full");
    $finish;
  end

  initial begin
    #5ms;
    $display("RESULT FAIL tb_pool_full timed out");
    $finish;
  end

endmodule
