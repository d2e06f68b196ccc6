// Reorder buffer lockstep check

module tb_reorder_lockstep
  import gmd_pkg::*;
(
  input logic power_on_rst,
  input logic wr_clk,
  input logic wr_rst,
  input logic record_valid,
  input record_t record,
  input logic packet_end,
  input logic packet_good,
  input logic [31:0] packet_seq,
  input logic count_overflow,
  input logic rd_clk,
  input logic rd_rst,
  input logic [31:0] us_count,
  input logic [31:0] reorder_timeout_us,
  input logic head_valid,
  input record_t head,
  input logic [38:0] head_stamp,
  input logic head_pop,
  input logic skip_valid,
  input logic [31:0] skip_amount,
  input logic flushing,
  input logic descriptor_pop,
  input logic [10:0] free_gray
);

  logic reference_overflow;
  logic reference_head_valid;
  record_t reference_head;
  logic [38:0] reference_head_stamp;
  logic reference_skip_valid;
  logic [31:0] reference_skip_amount;
  logic reference_flushing;
  int mismatches = 0;
  longint state_clocks = 0;

  gmd_reorder_reference reference (
    .power_on_rst, .wr_clk, .wr_rst, .record_valid, .record, .packet_end, .packet_good, .packet_seq,
    .count_overflow(reference_overflow),
    .rd_clk, .rd_rst, .us_count, .reorder_timeout_us,
    .head_valid(reference_head_valid), .head(reference_head), .head_stamp(reference_head_stamp), .head_pop,
    .skip_valid(reference_skip_valid), .skip_amount(reference_skip_amount), .flushing(reference_flushing)
  );

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 5) $display("LOCKSTEP mismatch at %0t ps: %s", $time, what);
  endtask

  // Compare every read-side output, the queue pop and the freed space each state clock
  always @(negedge rd_clk) begin
    state_clocks++;
    if (head_valid !== reference_head_valid) mismatch("head_valid");
    else if (head_valid && (head !== reference_head || head_stamp !== reference_head_stamp)) mismatch("head record or stamp");
    if (skip_valid !== reference_skip_valid) mismatch("skip_valid");
    else if (skip_valid && skip_amount !== reference_skip_amount) mismatch("skip_amount");
    if (flushing !== reference_flushing) mismatch("flushing");
    if (descriptor_pop !== reference.descriptor_pop) mismatch("descriptor pop");
    if (free_gray !== reference.free_gray) mismatch("free pointer");
  end

  always @(negedge wr_clk) begin
    if (count_overflow !== reference_overflow) mismatch("count_overflow");
  end

  final $display("LOCKSTEP %0d mismatches over %0d state clocks", mismatches, state_clocks);

endmodule

bind gmd_reorder tb_reorder_lockstep lockstep (.*);
