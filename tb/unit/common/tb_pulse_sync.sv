// Pulse crossing testbench

`timescale 1ps / 1ps

module tb_pulse_sync;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  int src_period = 8000;
  int dst_period = 33333;

  initial forever begin
    #(src_period / 2) src_clk = ~src_clk;
  end

  initial begin
    #977;
    forever #(dst_period / 2) dst_clk = ~dst_clk;
  end

  logic src_rst = 1'b0;
  logic dst_rst = 1'b0;
  logic src_pulse = 1'b0;
  logic src_busy;
  logic dst_pulse;

  logic power_on_rst = 1'b1;

  initial #40000 power_on_rst = 1'b0;

  gmd_pulse_sync dut (.power_on_rst, .src_clk, .src_rst, .src_pulse, .src_busy, .dst_clk, .dst_rst, .dst_pulse);

  int sent = 0;
  int received = 0;
  int failures = 0;

  // Send a pulse whenever the crossing is free
  // Drive and count between edges, where the handshake state is settled
  always @(negedge src_clk) begin
    logic pulse;
    pulse = $urandom_range(3) == 0;
    if (pulse && !src_busy && !src_rst && !dut.src_init) sent++;
    src_pulse <= pulse;
  end

  always @(posedge dst_clk) begin
    if (dst_pulse) received++;
  end

  initial begin
    if (!$value$plusargs("src_period=%d", src_period)) src_period = 8000;
    if (!$value$plusargs("dst_period=%d", dst_period)) dst_period = 33333;
    $display("pulse crossing, source %0d ps, destination %0d ps", src_period, dst_period);
    repeat (20000) @(posedge src_clk);

    // Stop and let the last pulse through
    @(negedge src_clk);
    src_rst = 1'b1;
    repeat (20) @(posedge dst_clk);
    if (sent != received) begin
      failures++;
      $display("FAIL: %0d pulses sent, %0d received", sent, received);
    end else begin
      $display("  %0d pulses sent and received", sent);
    end
    if (sent < 100) begin
      failures++;
      $display("FAIL: only %0d pulses sent", sent);
    end
    if (failures == 0) $display("PASS");
    else $display("FAIL: %0d failures", failures);
    $finish;
  end

endmodule
