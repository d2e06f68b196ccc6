// Dual-clock queue testbench

`timescale 1ps / 1ps

module tb_gray_queue;

  parameter int WIDTH = 40;
  parameter int DEPTH = 16;
  parameter bit REGISTERED_OPEN = 1'b0;

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;
  localparam int MAX_VALUES = 1 << 20;

  // Clocks with independent drift
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  int wr_period = 8000;
  int rd_period = 11111;
  int wr_base;
  int rd_base;
  int wr_step = 1;
  int rd_step = -1;

  initial forever begin
    #(wr_period / 2) wr_clk = 1'b1;
    #(wr_period - wr_period / 2) wr_clk = 1'b0;
    wr_period += wr_step;
    if (wr_period > wr_base + wr_base / 50 || wr_period < wr_base - wr_base / 50) wr_step = -wr_step;
  end

  initial begin
    #1733;
    forever begin
      #(rd_period / 2) rd_clk = 1'b1;
      #(rd_period - rd_period / 2) rd_clk = 1'b0;
      rd_period += rd_step;
      if (rd_period > rd_base + rd_base / 40 || rd_period < rd_base - rd_base / 40) rd_step = -rd_step;
    end
  end

  // Device under test
  logic power_on_rst = 1'b1;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic [COUNT_BITS-1:0] wr_used;
  logic [COUNT_BITS-1:0] wr_free;
  logic wr_open;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic [COUNT_BITS-1:0] rd_used;
  logic [COUNT_BITS-1:0] rd_free;
  logic rd_open;
  logic rd_flushing;

  gmd_gray_queue #(.WIDTH(WIDTH), .DEPTH(DEPTH), .REGISTERED_OPEN(REGISTERED_OPEN)) dut (
    .power_on_rst,
    .wr_clk, .wr_rst, .wr_valid, .wr_ready, .wr_data, .wr_used, .wr_free, .wr_open,
    .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data, .rd_used, .rd_free, .rd_open,
    .rd_flushing, .rd_flush_hold(1'b0)
  );

  // Scoreboard
  int failures = 0;
  int checks = 0;
  int next_value = 0;
  int last_read = -1;
  int read_count = 0;
  int discard_count = 0;
  int floor_value = 0;
  bit discardable [MAX_VALUES];
  int write_percent = 60;
  int read_percent = 60;
  bit writer_on = 1'b0;
  bit reader_on = 1'b0;
  bit reader_forced = 1'b0;

  function automatic logic [WIDTH-1:0] pattern(input int value);
    logic [WIDTH-1:0] word;
    word = '0;
    for (int i = 0; i < WIDTH; i += 32) word = word | (WIDTH'(value ^ (i * 32'h9E37_79B9)) << i);
    return word;
  endfunction

  // Count and X checks written out, for simulators without the system functions
  function automatic int ones(input logic [63:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 64; i++) total += int'(value[i] === 1'b1);
    return total;
  endfunction

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) $display("FAIL at %0t ps: %s", $time, message);
  endtask

  // Drive the writer, holding data while refused. A flush may discard
  // whatever was written before the write side opens again. A registered
  // open flag may still take a write in the first reset cycle.
  logic wr_open_before = 1'b0;
  logic wr_rst_before = 1'b1;

  always @(posedge wr_clk) begin
    wr_open_before <= wr_open;
    wr_rst_before <= wr_rst;
    if (wr_open && !wr_open_before) begin
      for (int v = floor_value; v < next_value; v++) discardable[v] = 1'b1;
      floor_value = next_value;
    end
    if (wr_valid && wr_ready) begin
      if (wr_rst && (wr_rst_before || !REGISTERED_OPEN)) fail("write accepted during write reset");
      next_value++;
    end
    if (!(wr_valid && !wr_ready)) begin
      wr_valid <= writer_on && ($urandom_range(99) < write_percent);
      wr_data <= pattern(next_value);
    end
  end

  // Check order, data and the one-step pointer rule on the read side
  logic [COUNT_BITS-1:0] read_gray_before = '0;
  logic [COUNT_BITS-1:0] write_gray_before = '0;
  logic rd_rst_before = 1'b1;

  always @(posedge rd_clk) begin
    rd_rst_before <= rd_rst;
    if (rd_valid && rd_ready) begin
      int value;
      value = int'(rd_data[31:0]);
      checks++;
      if (rd_rst && (rd_rst_before || !REGISTERED_OPEN)) fail("read accepted during read reset");
      if (rd_data != pattern(value)) fail($sformatf("data corrupted, value %0d", value));
      if (value <= last_read) fail($sformatf("value %0d after %0d (repeat)", value, last_read));
      if (value >= next_value + 1) fail($sformatf("value %0d never written", value));
      if (value < floor_value && wr_open) fail($sformatf("value %0d survived a flush", value));
      for (int v = last_read + 1; v < value; v++) begin
        if (!discardable[v]) fail($sformatf("value %0d lost without a flush", v));
        discard_count++;
      end
      last_read = value;
      read_count++;
    end
    if (!power_on_rst && ones(dut.read_gray ^ read_gray_before) > 1) fail("read pointer moved more than one step");
    if (!power_on_rst && unknown({rd_valid, rd_open, rd_flushing, rd_used})) fail("unknown read-side output");
    read_gray_before <= dut.read_gray;
    rd_ready <= reader_forced || (reader_on && ($urandom_range(99) < read_percent));
  end

  always @(posedge wr_clk) begin
    if (!power_on_rst && ones(dut.write_gray ^ write_gray_before) > 1) fail("write pointer moved more than one step");
    if (!power_on_rst && unknown({wr_ready, wr_open, wr_used, wr_free})) fail("unknown write-side output");
    write_gray_before <= dut.write_gray;
  end

  // Scenario helpers
  task automatic wait_wr(input int cycles);
    repeat (cycles) @(posedge wr_clk);
  endtask

  task automatic wait_rd(input int cycles);
    repeat (cycles) @(posedge rd_clk);
  endtask

  task automatic drain(input string phase);
    int guard;
    writer_on = 1'b0;
    reader_on = 1'b1;
    read_percent = 100;
    guard = 0;
    while (last_read + 1 < next_value && guard < 20 * DEPTH + 2000) begin
      @(posedge rd_clk);
      guard++;
    end
    wait_rd(20);
    if (rd_used != 0) fail($sformatf("%s: rd_used %0d after drain", phase, rd_used));
    for (int v = last_read + 1; v < next_value; v++) begin
      if (!discardable[v]) fail($sformatf("%s: value %0d never delivered", phase, v));
    end
    $display("  %s: %0d written, %0d read, %0d discarded by flushes", phase, next_value, read_count, discard_count);
  endtask

  task automatic reset_side(input bit write_side, input int cycles);
    if (write_side) begin
      @(negedge wr_clk);
      wr_rst = 1'b1;
      wait_wr(cycles);
      @(negedge wr_clk);
      wr_rst = 1'b0;
    end else begin
      @(negedge rd_clk);
      rd_rst = 1'b1;
      reader_forced = 1'b1;
      wait_rd(cycles);
      @(negedge rd_clk);
      rd_rst = 1'b0;
      wait_rd(8);
      reader_forced = 1'b0;
    end
  endtask

  task automatic wait_open(input string phase);
    int guard;
    guard = 0;
    while (!(wr_open && rd_open) && guard < 16 * DEPTH + 1000) begin
      @(posedge wr_clk);
      guard++;
    end
    if (guard >= 16 * DEPTH + 1000) fail($sformatf("%s: ports never reopened", phase));
  endtask

  initial begin
    int resets;
    if (!$value$plusargs("wr_period=%d", wr_period)) wr_period = 8000;
    if (!$value$plusargs("rd_period=%d", rd_period)) rd_period = 11111;
    wr_base = wr_period;
    rd_base = rd_period;
    $display("queue %0d x %0d, %s open flag, write clock %0d ps, read clock %0d ps", DEPTH, WIDTH,
             REGISTERED_OPEN ? "registered" : "direct", wr_period, rd_period);

    // Power up
    #50000;
    power_on_rst = 1'b0;
    #20000;
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    wait_open("power-up");
    if (wr_used != 0 || rd_used != 0) fail("counts not zero after power-up");

    // Random flow
    writer_on = 1'b1;
    reader_on = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      write_percent = 20 + 25 * phase;
      read_percent = 95 - 25 * phase;
      wait_wr(2000);
    end
    drain("random flow");

    // Fill to full, then empty
    writer_on = 1'b1;
    reader_on = 1'b0;
    write_percent = 100;
    wait_wr(4 * DEPTH + 100);
    if (wr_ready) fail("write side not full");
    if (wr_used != COUNT_BITS'(DEPTH) || wr_free != 0) fail($sformatf("full counts used %0d free %0d", wr_used, wr_free));
    if (next_value - last_read - 1 != DEPTH + 1) fail($sformatf("held %0d entries at full", next_value - last_read - 1));
    writer_on = 1'b0;
    wait_wr(4);
    drain("full then empty");
    if (rd_valid) fail("read side not empty");
    if (wr_used != 0 || wr_free != COUNT_BITS'(DEPTH)) fail($sformatf("empty counts used %0d free %0d", wr_used, wr_free));

    // Reset each side alone in mid-traffic
    for (resets = 0; resets < 40; resets++) begin
      bit write_side;
      write_side = resets % 2 == 0;
      writer_on = 1'b1;
      reader_on = 1'b1;
      write_percent = 100;
      read_percent = 30 + (resets * 17) % 70;
      wait_wr(DEPTH / 2 + $urandom_range(3 * DEPTH));
      reset_side(write_side, 1 + $urandom_range(60));
      wait_open("after reset");
      wait_wr(DEPTH + $urandom_range(200));
    end
    drain("resets in mid-traffic");

    // Both resets overlapping
    writer_on = 1'b1;
    reader_on = 1'b1;
    wait_wr(3 * DEPTH);
    fork
      reset_side(1'b1, 25);
      reset_side(1'b0, 40);
    join
    wait_open("after both resets");
    wait_wr(4 * DEPTH);
    drain("overlapping resets");

    $display("%0d transfers checked", checks);
    if (failures == 0) $display("PASS");
    else $display("FAIL: %0d failures", failures);
    $finish;
  end

  // Time-out
  initial begin
    #(64'd20_000_000_000);
    fail("time-out");
    $display("FAIL: %0d failures", failures);
    $finish;
  end

endmodule
