// Time base testbench

module tb_timebase;
  timeunit 1ps;
  timeprecision 1ps;

  // A 1 ms second keeps the run short; the 60 us window stays full size
  localparam int SHORT_SECOND_NS = 1_000_000;
  localparam longint SECOND_PS = 64'(SHORT_SECOND_NS) * 1000;

  integer checks = 0;
  integer failures = 0;

  task automatic check(input string name, input logic condition);
    checks = checks + 1;
    if (condition) begin
      $display("pass %s", name);
    end else begin
      failures = failures + 1;
      $display("FAIL %s", name);
    end
  endtask

  logic tx_clk = 1'b0;
  logic state_clk = 1'b0;
  logic tx_rst = 1'b1;
  logic state_rst = 1'b1;
  logic pps = 1'b0;
  logic [31:0] time_seconds = '0;
  logic seconds_load = 1'b0;

  always #4000 tx_clk = ~tx_clk;
  always #5556 state_clk = ~state_clk;

  logic [63:0] local_time_ns;
  logic local_time_valid, seconds_armed, pps_update;
  logic [31:0] pps_step, pps_count;

  gmd_timebase #(.TEST_SECOND_NS(SHORT_SECOND_NS)) timebase (
    .clk(tx_clk), .rst(tx_rst), .pps,
    .time_seconds, .seconds_load,
    .local_time_ns, .local_time_valid, .seconds_armed,
    .pps_step, .pps_count, .pps_update
  );

  logic [63:0] state_time_ns;
  logic state_time_valid;
  logic [31:0] us_count;
  logic us_tick;

  gmd_time_snapshot snapshot (
    .tx_clk, .tx_local_time_ns(local_time_ns), .tx_local_time_valid(local_time_valid),
    .state_clk, .state_rst, .local_time_ns(state_time_ns), .local_time_valid(state_time_valid)
  );

  gmd_us_counter us_counter (.clk(state_clk), .rst(state_rst), .us_count, .us_tick);

  // Pulse PPS at an absolute time and return the edge time
  realtime edge_time;
  integer edges = 0;

  task automatic pps_at(input realtime when);
    if (when > $realtime) #(when - $realtime);
    pps = 1'b1;
    edge_time = $realtime;
    edges = edges + 1;
    #10_000_000;
    pps = 1'b0;
  endtask

  // Return local time at the last edge, read now and taken back by the elapsed time
  function automatic longint time_at_edge();
    return longint'(local_time_ns) - longint'(($realtime - edge_time) / 1000.0);
  endfunction

  function automatic logic near(input longint value, input longint target, input longint tolerance);
    return value >= target - tolerance && value <= target + tolerance;
  endfunction

  function automatic logic whole_second(input longint value);
    return value % SHORT_SECOND_NS <= 40 || value % SHORT_SECOND_NS >= SHORT_SECOND_NS - 40;
  endfunction

  task automatic settle();
    repeat (20) @(posedge tx_clk);
  endtask

  realtime grid;
  realtime candidate_time;
  longint reference;
  logic [31:0] count_before;

  initial begin
    $display("timebase: reset");
    #100_000;
    @(posedge tx_clk) tx_rst <= 1'b0;
    @(posedge state_clk) state_rst <= 1'b0;
    grid = 1_000_000_000.0;

    // An edge with nothing armed leaves time invalid
    pps_at(grid);
    settle();
    check("edge before TIME_SECONDS leaves time invalid", !local_time_valid && pps_count == 1);

    // Load the whole second
    $display("timebase: load");
    @(posedge tx_clk);
    time_seconds <= 32'd100;
    seconds_load <= 1'b1;
    @(posedge tx_clk);
    seconds_load <= 1'b0;
    repeat (40) @(posedge tx_clk);
    check("TIME_SECONDS arms the load", seconds_armed);
    grid = grid + SECOND_PS;
    pps_at(grid);
    settle();
    check("armed edge loads 100 s and marks time valid",
          local_time_valid && !seconds_armed && near(time_at_edge(), 100 * 64'(SHORT_SECOND_NS), 40));

    // Realign within the window, late then early
    $display("timebase: realign within 60 us");
    grid = grid + SECOND_PS;
    pps_at(grid + 40_000_000);
    settle();
    check("late edge by 40 us realigns with a step of -40 us",
          local_time_valid && near(longint'($signed(pps_step)), -40_000, 40)
          && near(time_at_edge(), 101 * 64'(SHORT_SECOND_NS), 40));
    grid = grid + 40_000_000 + SECOND_PS;
    pps_at(grid - 30_000_000);
    settle();
    check("early edge by 30 us realigns with a step of +30 us",
          local_time_valid && near(longint'($signed(pps_step)), 30_000, 40)
          && near(time_at_edge(), 102 * 64'(SHORT_SECOND_NS), 40));
    grid = grid - 30_000_000;

    // Check the state-domain snapshot while time is valid
    #3_000_000;
    @(posedge state_clk);
    check("state snapshot follows local time within 100 ns",
          state_time_valid && near(longint'(local_time_ns) - longint'(state_time_ns), 60, 60));

    // Step outside the window, then confirm one second later
    $display("timebase: step outside 60 us and its confirmation");
    grid = grid + SECOND_PS;
    reference = 103 * 64'(SHORT_SECOND_NS);
    pps_at(grid + 70_000_000);
    candidate_time = edge_time;
    settle();
    check("edge 70 us out marks time invalid and applies no step",
          !local_time_valid && pps_step == 32'd0);
    pps_at(candidate_time + SECOND_PS + 20_000_000);
    settle();
    check("edge 1 s after the candidate confirms it",
          local_time_valid && near(time_at_edge(), reference + 64'(SHORT_SECOND_NS), 40));
    grid = edge_time;

    // A candidate that is not confirmed gives way to the next edge
    $display("timebase: unconfirmed candidate");
    pps_at(grid + SECOND_PS + 300_000_000);
    candidate_time = edge_time;
    settle();
    check("edge 300 us out becomes a candidate", !local_time_valid);
    pps_at(candidate_time + SECOND_PS / 2);
    candidate_time = edge_time;
    settle();
    check("edge half a second later does not confirm", !local_time_valid);
    reference = time_at_edge();
    pps_at(candidate_time + SECOND_PS - 50_000_000);
    settle();
    check("edge 1 s after the new candidate confirms it",
          local_time_valid && whole_second(time_at_edge()));
    grid = edge_time;

    // Miss edges for 1.6 s
    $display("timebase: missing edge");
    #(SECOND_PS * 3 / 2);
    check("time still valid 1.5 s after the last edge", local_time_valid);
    #(SECOND_PS * 2 / 10);
    check("time invalid 1.7 s after the last edge", !local_time_valid);
    @(posedge state_clk);
    repeat (5) @(posedge state_clk);
    check("state snapshot shows time invalid", !state_time_valid);
    grid = grid + 2 * SECOND_PS;
    pps_at(grid + 10_000_000);
    settle();
    check("edge within 60 us of a whole second restores time", local_time_valid
          && whole_second(time_at_edge()));

    // A tx reset invalidates time until the next load
    $display("timebase: tx reset");
    count_before = pps_count;
    @(posedge tx_clk) tx_rst <= 1'b1;
    repeat (125) @(posedge tx_clk);
    tx_rst <= 1'b0;
    settle();
    check("tx reset clears time, count and step", !local_time_valid && pps_count == 0 && pps_step == 0);
    check("edges were counted before the reset", count_before == 32'(edges));
    grid = grid + SECOND_PS;
    pps_at(grid);
    settle();
    check("edge after a tx reset without a load leaves time invalid", !local_time_valid);
    #1_000_000;
    check("state snapshot shows time invalid after a tx reset", !state_time_valid);

    // Microsecond count
    @(posedge state_clk) state_rst <= 1'b1;
    @(posedge state_clk) state_rst <= 1'b0;
    #100_000_000;
    @(posedge state_clk);
    check("us_count advances once a microsecond", us_count == 32'd99 || us_count == 32'd100);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end
endmodule
