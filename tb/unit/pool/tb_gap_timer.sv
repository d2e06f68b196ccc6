// Gap-timer unit testbench

module tb_gap_timer;
  import gmd_pkg::*;
  import gmd_pool_pkg::*;

  // An entry is pushed with its E, or reserved and then filled or voided
  typedef enum {
    ENTRY_KNOWN,
    ENTRY_RESERVED,
    ENTRY_FILLED,
    ENTRY_VOID
  } entry_state_t;

  typedef struct {
    logic [SLOT_BITS-1:0]        slot;
    logic [31:0]                 tag;
    longint                      deadline;
    entry_state_t                state;
    logic [TIMER_INDEX_BITS-1:0] index;
  } pending_t;

  typedef struct {
    logic [TIMER_INDEX_BITS-1:0] index;
    int                          due;
    bit                          void_entry;
    logic [31:0]                 expected;
  } fill_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [31:0]          us_count = 32'h000F_FF00;
  logic [31:0]          gap_timeout_us = 32'd40;
  logic                 push_valid = 1'b0;
  logic                 push_ready;
  logic [SLOT_BITS-1:0] push_slot = '0;
  logic [31:0]          push_tag = '0;
  logic                 expired_valid;
  logic                 expired_ready = 1'b0;
  logic [SLOT_BITS-1:0] expired_slot;
  logic [31:0]          expired_tag;

  logic                        reserve_valid = 1'b0;
  logic                        reserve_ready;
  logic [SLOT_BITS-1:0]        reserve_slot = '0;
  logic [TIMER_INDEX_BITS-1:0] reserve_index;
  logic                        undecided;
  logic                        fill_valid = 1'b0;
  logic [TIMER_INDEX_BITS-1:0] fill_index = '0;
  logic                        fill_void = 1'b0;
  logic [31:0]                 fill_expected = '0;

  gmd_gap_timer dut (.*);

  // Microsecond count, one step every two cycles
  longint now = 64'h000F_FF00;
  int     tick = 0;

  always @(posedge clk) begin
    tick <= (tick == 1) ? 0 : tick + 1;
    if (tick == 1) begin
      now <= now + 1;
      us_count <= us_count + 1'b1;
    end
  end

  // Scoreboard
  pending_t model [$];
  int       failures = 0;
  int       pushed = 0;
  int       expired = 0;
  int       idle_cycles = 0;
  int       push_percent = 30;
  int       ready_percent = 50;
  bit       running = 1'b0;
  bit       random_stimulus = 1'b0;
  longint   push_time;
  int       reserve_percent = 0;
  int       void_percent = 30;
  int       fill_delay_max = 60;
  int       reserved = 0;
  int       voided = 0;
  int       waited_unfilled = 0;
  int       cycle = 0;
  int       taken = 0;
  fill_t    fills [$];

  function automatic longint held_timeout();
    return (gap_timeout_us > 32'h7_FFFF) ? 64'h7_FFFF : {32'h0, gap_timeout_us};
  endfunction

  task automatic fail(string message);
    if (failures < 20)
      $display("FAIL at %0t: %s", $time, message);
    failures++;
  endtask

  // Fill or void a reserved entry of the model
  task automatic apply_fill(logic [TIMER_INDEX_BITS-1:0] index, bit void_entry, logic [31:0] value);
    foreach (model[i])
      if (model[i].state == ENTRY_RESERVED && model[i].index == index) begin
        model[i].state = void_entry ? ENTRY_VOID : ENTRY_FILLED;
        model[i].tag = value;
        return;
      end
    fail($sformatf("fill of entry %0d, which is not reserved", index));
  endtask

  // Count the fills that meet their entry on its way to the head
  int caught_fills = 0;
  int fetched_fills = 0;
  int head_fills = 0;

  always @(posedge clk) begin
    cycle++;
    caught_fills += int'(dut.caught);
    fetched_fills += int'(dut.fill_fetched);
    head_fills += int'(dut.fill_head);
    if (!rst && running) begin
      // The queue drops voided entries at its head by itself
      while (model.size() > 0 && model[0].state == ENTRY_VOID)
        void'(model.pop_front());
      if (model.size() > 0 && model[0].state == ENTRY_RESERVED && now > model[0].deadline)
        waited_unfilled++;

      // Check the presented head
      if (expired_valid && model.size() > 0 && model[0].state == ENTRY_RESERVED) begin
        fail($sformatf("entry %0d presented before its fill", model[0].index));
      end else if (expired_valid) begin
        if (model.size() == 0)
          fail("expiry with an empty model");
        else if (now < model[0].deadline)
          fail($sformatf("slot %0d expired at %0d before its deadline %0d", expired_slot, now,
                         model[0].deadline));
        else if (expired_slot !== model[0].slot || expired_tag !== model[0].tag)
          fail($sformatf("expired slot %0d tag %0d, expected slot %0d tag %0d", expired_slot,
                         expired_tag, model[0].slot, model[0].tag));
      end else if (model.size() > 0 && model[0].state != ENTRY_RESERVED && now > model[0].deadline
                   && idle_cycles > 3) begin
        fail($sformatf("slot %0d not presented at %0d, deadline %0d", model[0].slot, now,
                       model[0].deadline));
      end

      idle_cycles <= (expired_valid && expired_ready) || dut.skip
                     || (model.size() > 0 && model[0].state == ENTRY_RESERVED) ? 0 : idle_cycles + 1;

      if (expired_valid && expired_ready) begin
        void'(model.pop_front());
        expired++;
      end
      if (push_valid && push_ready) begin
        model.push_back('{slot: push_slot, tag: push_tag, deadline: now + held_timeout(),
                          state: ENTRY_KNOWN, index: TIMER_INDEX_BITS'(taken)});
        pushed++;
        taken++;
      end else if (reserve_valid && reserve_ready) begin
        if (reserve_index !== TIMER_INDEX_BITS'(taken))
          fail($sformatf("reserved entry %0d, expected %0d", reserve_index, TIMER_INDEX_BITS'(taken)));
        model.push_back('{slot: reserve_slot, tag: 'x, deadline: now + held_timeout(),
                          state: ENTRY_RESERVED, index: reserve_index});
        fills.push_back('{index: reserve_index, due: cycle + $urandom_range(0, fill_delay_max),
                          void_entry: $urandom_range(0, 99) < void_percent, expected: $urandom()});
        reserved++;
        taken++;
      end
      if (fill_valid) begin
        apply_fill(fill_index, fill_void, fill_expected);
        voided += int'(fill_void);
      end
    end
  end

  // Fill the reservations that are due, one a cycle
  always @(negedge clk) begin
    fill_valid = 1'b0;
    foreach (fills[i])
      if (fills[i].due <= cycle) begin
        fill_valid = 1'b1;
        fill_index = fills[i].index;
        fill_void = fills[i].void_entry;
        fill_expected = fills[i].expected;
        fills.delete(i);
        break;
      end
  end

  // Stimulus
  always @(negedge clk) begin
    if (random_stimulus) begin
      push_valid = ($urandom_range(0, 99) < push_percent);
      push_slot = SLOT_BITS'($urandom());
      push_tag = $urandom();
      reserve_valid = ($urandom_range(0, 99) < reserve_percent);
      reserve_slot = SLOT_BITS'($urandom());
      expired_ready = ($urandom_range(0, 99) < ready_percent);
    end
  end

  task automatic stop_random();
    random_stimulus = 1'b0;
    @(negedge clk);
    push_valid = 1'b0;
    reserve_valid = 1'b0;
    expired_ready = 1'b0;
    @(posedge clk);
    running = 1'b0;
  endtask

  task automatic queue_reset();
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    model.delete();
    fills.delete();
    taken = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    $display("phase 1: random pushes across the 20-bit wrap");
    running = 1'b1;
    random_stimulus = 1'b1;
    repeat (20000) @(posedge clk);
    stop_random();
    $display("  %0d pushed, %0d expired, %0d waiting, us_count %h", pushed, expired, model.size(),
             us_count);

    $display("phase 2: fill to 1,024 entries");
    gap_timeout_us = 32'd100_000;
    @(negedge clk);
    for (int n = 0; n < TIMER_DEPTH + 8; n++) begin
      push_valid = 1'b1;
      push_slot = SLOT_BITS'(n);
      push_tag = 32'(n) << 13;
      expired_ready = 1'b0;
      @(posedge clk);
      if (push_ready) begin
        model.push_back('{slot: push_slot, tag: push_tag, deadline: now + 100_000, state: ENTRY_KNOWN,
                          index: TIMER_INDEX_BITS'(taken)});
        pushed++;
        taken++;
      end
      @(negedge clk);
    end
    push_valid = 1'b0;
    if (model.size() != TIMER_DEPTH)
      fail($sformatf("queue took %0d entries, expected %0d", model.size(), TIMER_DEPTH));
    $display("  queue took %0d entries, push_ready %b", model.size(), push_ready);

    $display("phase 3: reset empties the queue");
    rst = 1'b1;
    @(negedge clk);
    if (push_ready)
      fail("push_ready high in reset");
    rst = 1'b0;
    model.delete();
    taken = 0;
    repeat (4) @(negedge clk);
    if (expired_valid)
      fail("expiry after reset");

    $display("phase 4: a timeout above the 20-bit range is held at 524,287 us");
    gap_timeout_us = 32'd2_000_000;
    running = 1'b1;
    expired_ready = 1'b1;
    @(negedge clk);
    while (!push_ready)
      @(negedge clk);
    push_valid = 1'b1;
    push_slot = 19'd12345;
    push_tag = 32'd77;
    push_time = now;
    @(negedge clk);
    push_valid = 1'b0;
    wait (expired_valid);
    $display("  expired %0d us after the push", now - push_time);
    if (now - push_time != 524_287)
      fail("clamped timeout");
    repeat (4) @(posedge clk);
    running = 1'b0;

    $display("phase 5: random with a short timeout and a slow consumer");
    gap_timeout_us = 32'd3;
    push_percent = 40;
    ready_percent = 20;
    running = 1'b1;
    random_stimulus = 1'b1;
    repeat (20000) @(posedge clk);
    push_percent = 0;
    ready_percent = 100;
    wait (model.size() == 0);
    repeat (4) @(posedge clk);
    stop_random();

    $display("phase 6: reservations filled or voided late, beside pushes");
    gap_timeout_us = 32'd3;
    push_percent = 20;
    reserve_percent = 25;
    ready_percent = 60;
    fill_delay_max = 200;
    running = 1'b1;
    random_stimulus = 1'b1;
    repeat (30000) @(posedge clk);
    push_percent = 0;
    reserve_percent = 0;
    ready_percent = 100;
    wait (model.size() == 0 && fills.size() == 0);
    repeat (4) @(posedge clk);
    stop_random();
    $display("  %0d reserved, %0d voided, %0d cycles with an unfilled head past its deadline", reserved,
             voided, waited_unfilled);

    $display("phase 7: fills at once, while the entry is fetched");
    gap_timeout_us = 32'd1;
    push_percent = 10;
    reserve_percent = 40;
    ready_percent = 100;
    fill_delay_max = 4;
    running = 1'b1;
    random_stimulus = 1'b1;
    repeat (20000) @(posedge clk);
    push_percent = 0;
    reserve_percent = 0;
    wait (model.size() == 0 && fills.size() == 0);
    repeat (4) @(posedge clk);
    stop_random();

    $display("phase 8: a full queue is judged at the reservation");
    gap_timeout_us = 32'd100_000;
    running = 1'b1;
    fill_delay_max = 0;
    void_percent = 0;
    @(negedge clk);
    for (int n = 0; n < TIMER_DEPTH + 8; n++) begin
      reserve_valid = 1'b1;
      reserve_slot = SLOT_BITS'(n);
      @(negedge clk);
    end
    reserve_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (model.size() != TIMER_DEPTH || reserve_ready)
      fail($sformatf("queue reserved %0d entries, expected %0d", model.size(), TIMER_DEPTH));
    $display("  queue reserved %0d entries, reserve_ready %b", model.size(), reserve_ready);
    void_percent = 30;
    queue_reset();

    $display("phase 9: reservations after a reset find no fill left from before it");
    gap_timeout_us = 32'd1;
    fill_delay_max = 300;
    reserve_percent = 30;
    ready_percent = 100;
    random_stimulus = 1'b1;
    repeat (3000) @(posedge clk);
    reserve_percent = 0;
    wait (model.size() == 0 && fills.size() == 0);
    repeat (4) @(posedge clk);
    stop_random();

    // Void and filled reservations one entry from full
    for (int round = 0; round < 2; round++) begin
      automatic bit filled = round == 1;
      $display("phase %0d: a %s reservation one entry from full", 10 + round, filled ? "filled" : "void");
      queue_reset();
      wait (!dut.clearing);
      gap_timeout_us = 32'd100_000;
      running = 1'b1;
      void_percent = filled ? 0 : 100;
      fill_delay_max = 1_000_000;
      repeat (2) @(negedge clk);
      for (int n = 0; n < TIMER_DEPTH - 1; n++) begin
        push_valid = 1'b1;
        push_slot = SLOT_BITS'(n);
        push_tag = 32'(n);
        @(negedge clk);
      end
      push_valid = 1'b0;
      reserve_valid = 1'b1;
      reserve_slot = SLOT_BITS'(TIMER_DEPTH);
      @(negedge clk);
      reserve_valid = 1'b0;
      repeat (2) @(negedge clk);
      if (model.size() != TIMER_DEPTH || push_ready || !undecided)
        fail($sformatf("open reservation on %0d entries: push_ready %b, undecided %b", model.size() - 1,
                       push_ready, undecided));
      fills[0].due = cycle;
      repeat (4) @(negedge clk);
      if (push_ready == filled || undecided)
        fail($sformatf("%s reservation: push_ready %b, undecided %b", filled ? "filled" : "void", push_ready,
                       undecided));
      $display("  after the %s: push_ready %b, undecided %b", filled ? "fill" : "void", push_ready, undecided);
      if (!filled) begin
        push_valid = 1'b1;
        @(negedge clk);
        push_valid = 1'b0;
        repeat (2) @(negedge clk);
        if (push_ready || undecided)
          fail($sformatf("push into the last entry: push_ready %b, undecided %b", push_ready, undecided));
      end
      running = 1'b0;
    end
    queue_reset();
    void_percent = 30;

    $display("gap timer: %0d pushed, %0d reserved, %0d expired, %0d failures", pushed, reserved, expired,
             failures);
    $display("  fills met in the fetch %0d, in the cycle after it %0d, at the head %0d", caught_fills,
             fetched_fills, head_fills);
    if (failures == 0 && expired > 1000 && reserved > 5000 && voided > 1000 && waited_unfilled > 100
        && caught_fills > 0 && fetched_fills > 0 && head_fills > 0)
      $display("RESULT PASS tb_gap_timer");
    else
      $display("RESULT FAIL tb_gap_timer");
    $finish;
  end

  initial begin
    #100ms;
    $display("RESULT FAIL tb_gap_timer timed out");
    $finish;
  end

endmodule
