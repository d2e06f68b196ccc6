// Pool and gap-timer four-state reset check

`timescale 1ns / 1ps

module tb_pool_x;
  import gmd_pkg::*;
  import gmd_pool_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                       cmd_valid;
  logic                       cmd_ready;
  pool_op_t                   cmd_op;
  logic                       cmd_list_empty;
  logic [POOL_INDEX_BITS-1:0] cmd_list_head;
  logic [POOL_INDEX_BITS-1:0] cmd_list_tail;
  logic [31:0]                cmd_expected;
  logic                       cmd_drop = 1'b0;
  record_t                    cmd_record;
  logic [SLOT_BITS-1:0]       cmd_slot;
  logic                       sweep_request;
  logic [SLOT_BITS-1:0]       sweep_slot;
  logic                       sweeping;
  logic [LINES-1:0]           count_swept;
  logic                       resp_valid;
  logic                       resp_list_empty;
  logic [POOL_INDEX_BITS-1:0] resp_list_head;
  logic [POOL_INDEX_BITS-1:0] resp_list_tail;
  logic [31:0]                resp_expected;
  pool_status_t               resp_status;
  record_t                    resp_first_record;
  logic                       rel_valid;
  logic                       rel_ready;
  record_t                    rel_record;
  logic [11:0]                in_use;
  logic                       count_ecc_corrected;
  logic                       count_ecc_uncorrectable;
  logic                       walk_valid;
  logic                       walk_ready;
  walk_request_t              walk_request;
  logic [SHARDS-1:0]          walk_free;
  logic                       done_valid;
  logic                       done_ready;
  logic [1:0]                 done_shard;
  logic [SLOT_BITS-1:0]       done_slot;
  slot_tag_t                  done_tag;
  slot_seq_t                  done_seq;
  logic                       timer_fill_valid;
  logic [TIMER_INDEX_BITS-1:0] timer_fill_index;
  logic                       timer_fill_void;
  logic [31:0]                timer_fill_expected;
  logic                       fill_valid;
  logic                       fill_ready;
  logic [1:0]                 fill_shard;
  record_t                    fill_record;
  logic                       fill_close;
  logic [SHARDS-1:0]          block_open;
  logic [LINES-1:0]           count_out;
  logic [LINES-1:0]           count_discard;
  logic                       count_timer_full;

  logic [31:0]                us_count;
  logic [31:0]                gap_timeout_us;
  logic                       push_valid;
  logic                       push_ready;
  logic [SLOT_BITS-1:0]       push_slot;
  logic [31:0]                push_tag;
  logic                       expired_valid;
  logic                       expired_ready;
  logic [SLOT_BITS-1:0]       expired_slot;
  logic [31:0]                expired_tag;
  logic                       reserve_valid;
  logic                       reserve_ready;
  logic [SLOT_BITS-1:0]       reserve_slot;
  logic [TIMER_INDEX_BITS-1:0] reserve_index;

  gmd_pool pool (
    .clk(clk), .rst(rst), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op),
    .cmd_list_empty(cmd_list_empty), .cmd_list_head(cmd_list_head), .cmd_list_tail(cmd_list_tail),
    .cmd_expected(cmd_expected), .cmd_drop(cmd_drop), .cmd_record(cmd_record), .resp_valid(resp_valid),
    .resp_list_empty(resp_list_empty), .resp_list_head(resp_list_head),
    .resp_list_tail(resp_list_tail), .resp_expected(resp_expected), .resp_status(resp_status),
    .resp_first_record(resp_first_record), .rel_valid(rel_valid), .rel_ready(rel_ready),
    .rel_record(rel_record), .cmd_slot(cmd_slot), .sweep_request(sweep_request), .sweep_slot(sweep_slot),
    .sweeping(sweeping), .count_swept(count_swept), .in_use(in_use),
    .count_ecc_corrected(count_ecc_corrected), .count_ecc_uncorrectable(count_ecc_uncorrectable),
    .walk_valid(walk_valid), .walk_ready(walk_ready), .walk_request(walk_request), .walk_free(walk_free),
    .done_valid(done_valid), .done_ready(done_ready), .done_shard(done_shard), .done_slot(done_slot),
    .done_tag(done_tag), .done_seq(done_seq), .timer_fill_valid(timer_fill_valid),
    .timer_fill_index(timer_fill_index), .timer_fill_void(timer_fill_void),
    .timer_fill_expected(timer_fill_expected), .fill_valid(fill_valid), .fill_ready(fill_ready),
    .fill_shard(fill_shard), .fill_record(fill_record), .fill_close(fill_close), .block_open(block_open),
    .count_out(count_out), .count_discard(count_discard), .count_timer_full(count_timer_full)
  );

  gmd_gap_timer timer (
    .clk(clk), .rst(rst), .us_count(us_count), .gap_timeout_us(gap_timeout_us),
    .push_valid(push_valid), .push_ready(push_ready), .push_slot(push_slot), .push_tag(push_tag),
    .expired_valid(expired_valid), .expired_ready(expired_ready), .expired_slot(expired_slot),
    .expired_tag(expired_tag), .reserve_valid(reserve_valid), .reserve_ready(reserve_ready),
    .reserve_slot(reserve_slot), .reserve_index(reserve_index), .fill_valid(timer_fill_valid),
    .fill_index(timer_fill_index), .fill_void(timer_fill_void), .fill_expected(timer_fill_expected)
  );

  int failures = 0;
  int cycle = 0;
  int released = 0;
  int expired = 0;
  int swept = 0;
  int left_behind;
  int walked = 0;
  logic [TIMER_INDEX_BITS-1:0] timer_index;
  int completed = 0;
  logic list_empty;
  logic [POOL_INDEX_BITS-1:0] list_head;
  logic [POOL_INDEX_BITS-1:0] list_tail;
  logic [31:0] expected;

  always @(posedge clk) begin
    cycle = cycle + 1;
    us_count = 32'(cycle / 4);
  end

  // Check the control outputs once reset has been applied. The reduction
  // stands in for $isunknown, which Icarus 13 gets wrong on a concatenation.
  always @(negedge clk) begin
    if (cycle > 2) begin
      if ((^{cmd_ready, resp_valid, rel_valid, in_use, count_ecc_corrected, count_ecc_uncorrectable,
             push_ready, expired_valid, sweeping, count_swept, walk_ready, walk_free, done_valid,
             timer_fill_valid, fill_valid, count_out, count_discard, count_timer_full,
             reserve_ready}) === 1'bx) begin
        if (failures < 10)
          $display("FAIL at cycle %0d: unknown control output ready %b resp %b rel %b in_use %h push %b expired %b",
                   cycle, cmd_ready, resp_valid, rel_valid, in_use, push_ready, expired_valid);
        failures = failures + 1;
      end
      if (!rst && resp_valid && (^{resp_status, resp_list_empty, resp_expected}) === 1'bx) begin
        $display("FAIL at cycle %0d: unknown response", cycle);
        failures = failures + 1;
      end
      if (!rst && rel_valid && rel_ready) begin
        if ((^rel_record) === 1'bx) begin
          $display("FAIL at cycle %0d: unknown released record", cycle);
          failures = failures + 1;
        end
        released = released + 1;
      end
      if (!rst && expired_valid && expired_ready)
        expired = expired + 1;
      if (!rst)
        swept = swept + $countones(count_swept);
      if (!rst && fill_valid && fill_ready && !fill_close) begin
        if ((^fill_record) === 1'bx) begin
          $display("FAIL at cycle %0d: unknown walked record", cycle);
          failures = failures + 1;
        end
        walked = walked + 1;
      end
      if (!rst && done_valid && done_ready) begin
        if ((^{done_shard, done_slot, done_tag, done_seq}) === 1'bx) begin
          $display("FAIL at cycle %0d: unknown completion", cycle);
          failures = failures + 1;
        end
        completed = completed + 1;
      end
    end
  end

  // Close a block as the formatter does once its close is taken
  always @(posedge clk)
    if (!rst && fill_valid && fill_ready && fill_close)
      block_open[fill_shard] <= 1'b0;

  function automatic record_t make_record(logic [31:0] seq);
    record_t r;
    r = '0;
    r.seq = seq;
    r.timestamp = 64'(seq) * 3;
    return r;
  endfunction

  // Issue one command in the first cycle it can be taken
  task automatic command(pool_op_t op, logic [31:0] seq);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_list_empty = list_empty;
    cmd_list_head = list_head;
    cmd_list_tail = list_tail;
    cmd_expected = expected;
    cmd_record = make_record(seq);

    // Judge the ready at the falling edge, where it is settled
    while (!cmd_ready)
      @(negedge clk);
    @(posedge clk);
    #1;
    cmd_valid = 1'b0;
    cmd_record = 'x;
    cmd_op = pool_op_t'('x);
    while (!resp_valid) begin
      @(posedge clk);
      #1;
    end
    list_empty = resp_list_empty;
    list_head = resp_list_head;
    list_tail = resp_list_tail;
    expected = resp_expected;
  endtask

  initial begin
    cmd_valid = 'x;
    cmd_op = pool_op_t'('x);
    cmd_list_empty = 'x;
    cmd_list_head = 'x;
    cmd_list_tail = 'x;
    cmd_expected = 'x;
    cmd_record = 'x;
    cmd_slot = 'x;
    sweep_request = 'x;
    sweep_slot = 'x;
    rel_ready = 1'b1;
    push_valid = 'x;
    push_slot = 'x;
    push_tag = 'x;
    reserve_valid = 'x;
    reserve_slot = 'x;
    walk_valid = 'x;

    // The walker's ready follows the shard of the request, so keep it known
    walk_request = '0;
    done_ready = 1'b1;
    fill_ready = 1'b1;
    block_open = '0;
    expired_ready = 1'b1;
    gap_timeout_us = 32'd5;
    us_count = 'x;
    list_empty = 1'b1;
    list_head = '0;
    list_tail = '0;
    expected = 32'd100;

    $display("reset with unknown inputs");
    repeat (3) @(posedge clk);
    #1;
    cmd_valid = 1'b0;
    push_valid = 1'b0;
    reserve_valid = 1'b0;
    walk_valid = 1'b0;
    sweep_request = 1'b0;
    cmd_slot = 19'd7;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // The queue takes a push once its fill memory is cleared
    $display("commands and pushes from the first cycle after reset");
    push_valid = 1'b1;
    push_slot = 19'd7;
    push_tag = 32'd1;
    fork
      begin
        @(posedge clk);
        while (!push_ready)
          @(posedge clk);
        #1;
        push_valid = 1'b0;
      end
      command(POOL_INSERT, 32'd103);
    join
    command(POOL_INSERT, 32'd101);
    command(POOL_INSERT, 32'd102);
    command(POOL_PEEK, 32'd0);
    expected = 32'd101;
    command(POOL_RELEASE_RUN, 32'd0);
    repeat (40) @(posedge clk);

    $display("walk with a reserved timer entry");
    list_empty = 1'b1;
    expected = 32'd108;
    command(POOL_INSERT, 32'd108);
    command(POOL_INSERT, 32'd110);
    reserve_valid = 1'b1;
    reserve_slot = 19'd9;
    timer_index = reserve_index;
    @(posedge clk);
    #1;
    reserve_valid = 1'b0;
    walk_request = '0;
    walk_request.kind = WALK_RUN;
    walk_request.shard = 2'd1;
    walk_request.slot = 19'd9;
    walk_request.head = list_head;
    walk_request.tail = list_tail;
    walk_request.expected = 32'd108;
    walk_request.timer_reserved = 1'b1;
    walk_request.timer_index = timer_index;
    walk_request.seq.expected = 32'd108;
    walk_valid = 1'b1;
    @(posedge clk);
    #1;
    walk_valid = 1'b0;
    walk_request = '0;
    repeat (20) @(posedge clk);
    #1;
    block_open[1] = 1'b1;
    repeat (100) @(posedge clk);
    list_empty = 1'b1;

    $display("sweep of a list left behind");
    command(POOL_INSERT, 32'd105);
    command(POOL_INSERT, 32'd106);
    #1;
    left_behind = int'(in_use);
    $display("  %0d words left behind", left_behind);
    sweep_request = 1'b1;
    sweep_slot = 19'd7;
    @(posedge clk);
    #1;
    sweep_request = 1'b0;
    sweep_slot = 'x;
    repeat (1100) @(posedge clk);

    $display("pool four-state: %0d released, %0d walked, %0d completed, %0d expired, %0d swept, in use %0d, %0d failures",
             released, walked, completed, expired, swept, in_use, failures);
    if (failures == 0 && released == 3 && walked == 1 && completed == 1 && expired == 2 && left_behind == 3
        && swept == left_behind && in_use == 0 && !sweeping)
      $display("RESULT PASS tb_pool_x");
    else
      $display("RESULT FAIL tb_pool_x");
    $finish;
  end

endmodule
