// Local time snapshot testbench

module tb_time_snapshot;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int STALE_CYCLES = 90;
  localparam int CYCLES_PER_US = 90;

  `include "checks.svh"

  // tx_clk stops while tx_running is low, as when its PLL loses lock
  logic tx_clk = 1'b0;
  logic state_clk = 1'b0;
  logic tx_running = 1'b1;
  logic state_rst = 1'b1;

  always #4000 tx_clk = tx_running ? !tx_clk : tx_clk;
  always #5556 state_clk = !state_clk;

  logic [63:0] tx_time_ns = 64'd1_000_000;
  logic tx_valid = 1'b0;

  always @(posedge tx_clk) tx_time_ns <= tx_time_ns + 64'd8;

  logic [63:0] local_time_ns;
  logic local_time_valid;

  gmd_time_snapshot #(.STALE_CYCLES(STALE_CYCLES)) dut (
    .tx_clk, .tx_local_time_ns(tx_time_ns), .tx_local_time_valid(tx_valid),
    .state_clk, .state_rst, .local_time_ns, .local_time_valid
  );

  // Track the lag, the gap between copies, their order and the cycle of the last change
  logic measuring = 1'b0;
  longint worst_lag = 0;
  integer worst_interval = 0;
  integer backward = 0;
  integer state_cycle = 0;
  integer changed_cycle = 0;
  logic [63:0] last_time = '0;

  always @(posedge state_clk) begin
    state_cycle <= state_cycle + 1;
    if (local_time_ns != last_time) changed_cycle <= state_cycle;
    if (measuring && state_cycle - changed_cycle > worst_interval)
      worst_interval = state_cycle - changed_cycle;
    if (!state_rst && local_time_valid) begin
      if (measuring && longint'(tx_time_ns - local_time_ns) > worst_lag)
        worst_lag = longint'(tx_time_ns - local_time_ns);
      if (local_time_ns < last_time) backward = backward + 1;
    end
    last_time <= local_time_ns;
  end

  task automatic state_cycles(input int count);
    repeat (count) @(posedge state_clk);
  endtask

  // Wait up to a limit for the valid flag to reach a value, and return the cycles taken
  task automatic wait_valid(input logic value, input int limit, output int cycles);
    cycles = 0;
    while (local_time_valid !== value && cycles < limit) begin
      @(posedge state_clk);
      cycles++;
    end
  endtask

  initial begin
    int cycles;
    int stale_after;
    logic [63:0] held_time;

    // Release the state reset with the time base valid
    tx_valid = 1'b1;
    state_cycles(20);
    check("time cleared and invalid in the state reset", local_time_ns == '0 && local_time_valid == 1'b0);
    state_rst = 1'b0;
    wait_valid(1'b1, 90, cycles);
    $display("  valid %0d state cycles after the reset release", cycles);
    check("valid within 1 us of the state reset release", local_time_valid === 1'b1);

    // Follow the running time
    state_cycles(10);
    measuring = 1'b1;
    state_cycles(2000);
    measuring = 1'b0;
    $display("  copies at most %0d state cycles apart, worst lag %0d ns", worst_interval, worst_lag);
    check("a new copy at least once a microsecond", worst_interval > 0 && worst_interval <= CYCLES_PER_US);
    check("time lags tx time by at most 1 us", worst_lag > 0 && worst_lag <= 1000);
    check("valid throughout a running tx clock", local_time_valid === 1'b1);

    // Stop tx_clk, which leaves the handshake unanswered
    @(negedge tx_clk);
    tx_running = 1'b0;
    wait_valid(1'b0, 4 * STALE_CYCLES, cycles);
    stale_after = state_cycle - changed_cycle;
    held_time = local_time_ns;
    $display("  stale %0d state cycles after the last copy", stale_after);
    check("invalid once tx_clk stops", local_time_valid === 1'b0);
    check("stale exactly STALE_CYCLES + 1 cycles after the last copy",
          stale_after == STALE_CYCLES + 1);
    state_cycles(200);
    check("time held and invalid while tx_clk is stopped", local_time_ns == held_time && local_time_valid === 1'b0);

    // Start tx_clk again
    tx_running = 1'b1;
    wait_valid(1'b1, 90, cycles);
    $display("  valid again %0d state cycles after tx_clk restarts", cycles);
    check("valid within 1 us of tx_clk restarting", local_time_valid === 1'b1);
    check("time moved on after the restart", local_time_ns > held_time);

    // Follow the valid flag of the time base
    tx_valid = 1'b0;
    wait_valid(1'b0, 90, cycles);
    check("invalid within 1 us of the time base turning invalid", local_time_valid === 1'b0);
    state_cycles(200);
    check("stays invalid while the time base is invalid", local_time_valid === 1'b0);
    tx_valid = 1'b1;
    wait_valid(1'b1, 90, cycles);
    check("valid within 1 us of the time base turning valid", local_time_valid === 1'b1);

    // Reset the state side in mid-run, with tx_clk running
    state_rst = 1'b1;
    state_cycles(10);
    check("time cleared by a state reset in mid-run", local_time_ns == '0 && local_time_valid == 1'b0);
    state_rst = 1'b0;
    wait_valid(1'b1, 90, cycles);
    check("valid within 1 us of a mid-run state reset", local_time_valid === 1'b1);

    // Stop tx_clk inside a state reset, so the first request after it goes unanswered
    state_rst = 1'b1;
    tx_running = 1'b0;
    state_cycles(10);
    state_rst = 1'b0;
    wait_valid(1'b1, 2 * STALE_CYCLES, cycles);
    check("invalid after a state reset while tx_clk is stopped", local_time_valid === 1'b0);
    tx_running = 1'b1;
    wait_valid(1'b1, 90, cycles);
    check("valid once tx_clk returns after the reset", local_time_valid === 1'b1);

    state_cycles(200);
    check("copies never go back in time", backward == 0);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
