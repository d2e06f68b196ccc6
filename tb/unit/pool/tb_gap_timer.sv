// Gap-timer unit testbench

module tb_gap_timer;
  import gmd_pkg::*;

  typedef struct {
    logic [SLOT_BITS-1:0] slot;
    logic [31:0]          tag;
    longint               deadline;
  } pending_t;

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

  function automatic longint held_timeout();
    return (gap_timeout_us > 32'h7_FFFF) ? 64'h7_FFFF : {32'h0, gap_timeout_us};
  endfunction

  task automatic fail(string message);
    if (failures < 20)
      $display("FAIL at %0t: %s", $time, message);
    failures++;
  endtask

  always @(posedge clk) begin
    if (!rst && running) begin
      // Check the presented head
      if (expired_valid) begin
        if (model.size() == 0)
          fail("expiry with an empty model");
        else if (now < model[0].deadline)
          fail($sformatf("slot %0d expired at %0d before its deadline %0d", expired_slot, now,
                         model[0].deadline));
        else if (expired_slot !== model[0].slot || expired_tag !== model[0].tag)
          fail($sformatf("expired slot %0d tag %0d, expected slot %0d tag %0d", expired_slot,
                         expired_tag, model[0].slot, model[0].tag));
      end else if (model.size() > 0 && now > model[0].deadline && idle_cycles > 3) begin
        fail($sformatf("slot %0d not presented at %0d, deadline %0d", model[0].slot, now,
                       model[0].deadline));
      end

      idle_cycles <= (expired_valid && expired_ready) ? 0 : idle_cycles + 1;

      if (expired_valid && expired_ready) begin
        void'(model.pop_front());
        expired++;
      end
      if (push_valid && push_ready) begin
        model.push_back('{slot: push_slot, tag: push_tag,
                          deadline: now + held_timeout()});
        pushed++;
      end
    end
  end

  // Stimulus
  always @(negedge clk) begin
    if (random_stimulus) begin
      push_valid = ($urandom_range(0, 99) < push_percent);
      push_slot = SLOT_BITS'($urandom());
      push_tag = $urandom();
      expired_ready = ($urandom_range(0, 99) < ready_percent);
    end
  end

  task automatic stop_random();
    random_stimulus = 1'b0;
    @(negedge clk);
    push_valid = 1'b0;
    expired_ready = 1'b0;
    @(posedge clk);
    running = 1'b0;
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
        model.push_back('{slot: push_slot, tag: push_tag, deadline: now + 100_000});
        pushed++;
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
    repeat (4) @(negedge clk);
    if (expired_valid)
      fail("expiry after reset");

    $display("phase 4: a timeout above the 20-bit range is held at 524,287 us");
    gap_timeout_us = 32'd2_000_000;
    running = 1'b1;
    expired_ready = 1'b1;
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

    $display("gap timer: %0d pushed, %0d expired, %0d failures", pushed, expired, failures);
    if (failures == 0 && expired > 1000)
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
