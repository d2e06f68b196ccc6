// Merger four-state reset check

`timescale 1ns / 1ps

module tb_merger_x;
  import gmd_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [LINES-1:0] head_valid;
  record_t          head [LINES];
  logic [38:0]      head_stamp [LINES];
  logic [LINES-1:0] head_pop;
  logic             out_valid;
  logic             out_ready;
  record_t          out_record;
  logic [63:0]      local_time_ns;
  logic             local_time_valid;
  logic [31:0]      us_count;
  logic [31:0]      merge_window_us;
  logic [31:0]      watermark_timeout_us;
  logic [LINES-1:0] count_in;
  logic [LINES-1:0] count_dup;
  logic [LINES-1:0] count_heartbeat;
  logic [LINES-1:0] count_late;

  gmd_merger dut (
    .clk(clk), .rst(rst), .head_valid(head_valid), .head(head), .head_stamp(head_stamp),
    .head_pop(head_pop),
    .out_valid(out_valid), .out_ready(out_ready), .out_record(out_record),
    .local_time_ns(local_time_ns), .local_time_valid(local_time_valid), .us_count(us_count),
    .merge_window_us(merge_window_us), .watermark_timeout_us(watermark_timeout_us),
    .count_in(count_in), .count_dup(count_dup), .count_heartbeat(count_heartbeat),
    .count_late(count_late)
  );

  int failures = 0;
  int taken = 0;
  int accepted = 0;
  int cycle = 0;
  int sent [LINES];

  function automatic record_t line_record(int line, int index);
    record_t r;
    r = '0;
    r.kind = (line == 0) ? KIND_UPDATE : KIND_HEARTBEAT;
    r.line = line;
    r.timestamp = (line == 0) ? 64'd5000 + index * 100 : 64'd1_000_000 + index;
    r.packet_seq = index;
    return r;
  endfunction

  logic [LINES-1:0] pops;

  // Present defined heads from the first cycle after reset, unknown data
  // while a line has no head
  always @(posedge clk) begin
    #1;
    cycle = cycle + 1;
    us_count = 32'(cycle / 90);
    local_time_ns = 64'(cycle) * 11;
    for (int i = 0; i < LINES; i++) begin
      if (pops[i])
        sent[i] = sent[i] + 1;
      head_valid[i] = !rst && sent[i] < ((i == 0) ? 40 : 1);
      head[i] = head_valid[i] ? line_record(i, sent[i]) : 'x;
      head_stamp[i] = head_valid[i] ? {us_count, 7'(cycle % 90)} : 'x;
    end
  end

  // Check the control outputs once reset has been applied. The reduction
  // stands in for $isunknown, which Icarus 13 gets wrong on a concatenation.
  always @(negedge clk) begin
    pops = (!rst && head_valid !== 'x) ? (head_pop & head_valid) : '0;
    if (cycle > 2) begin
      if ((^{head_pop, out_valid, count_in, count_dup, count_heartbeat, count_late}) === 1'bx) begin
        if (failures < 10)
          $display("FAIL at cycle %0d: unknown control output pop %b out %b in %b dup %b heartbeat %b late %b",
                   cycle, head_pop, out_valid, count_in, count_dup, count_heartbeat, count_late);
        failures = failures + 1;
      end
      if (!rst && out_valid && out_ready && (^out_record) === 1'bx) begin
        $display("FAIL at cycle %0d: unknown record out", cycle);
        failures = failures + 1;
      end
      if (!rst && |head_pop)
        taken = taken + 1;
      if (!rst && out_valid && out_ready)
        accepted = accepted + 1;
    end
  end

  initial begin
    for (int i = 0; i < LINES; i++)
      sent[i] = 0;
    head_valid = 'x;
    out_ready = 1'b1;
    local_time_valid = 1'b0;
    local_time_ns = 'x;
    us_count = 'x;
    merge_window_us = 32'd20;
    watermark_timeout_us = 32'd30;
    for (int i = 0; i < LINES; i++) begin
      head[i] = 'x;
      head_stamp[i] = 'x;
    end

    $display("reset with unknown inputs");
    repeat (6) @(posedge clk);
    #2;
    rst = 1'b0;

    $display("line 0 released behind three heartbeats");
    repeat (600) @(posedge clk);

    $display("merger four-state: %0d taken, %0d accepted, %0d failures", taken, accepted, failures);
    if (failures == 0 && taken == 43 && accepted == 40)
      $display("RESULT PASS tb_merger_x");
    else
      $display("RESULT FAIL tb_merger_x");
    $finish;
  end

endmodule
