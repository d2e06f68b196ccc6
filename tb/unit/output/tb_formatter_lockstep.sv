// Formatter lockstep check

module tb_formatter_lockstep
  import gmd_pkg::*;
#(
  parameter int ENTRY_BITS = RECORD_BITS / 2,
  parameter int COUNT_BITS = $clog2(2 * OUTPUT_QUEUE_RECORDS) + 1
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  power_on_rst,
  input logic                  valid,
  input logic                  ready,
  input logic [1:0]            shard,
  input record_t               record,
  input logic [8:0]            free_records [SHARDS],
  input logic                  sweep_done,
  input logic [SHARDS-1:0]     count_records,
  input logic [SHARDS-1:0]     count_notices,
  input logic                  tx_clk,
  input logic                  tx_rst,
  input logic [SHARDS-1:0]     queue_valid,
  input logic [SHARDS-1:0]     queue_ready,
  input logic [7:0]            queue_data [SHARDS],
  input logic [COUNT_BITS-1:0] queue_used [SHARDS],
  input logic [SHARDS-1:0]     queue_open
);

  logic                  reference_ready;
  logic [8:0]            reference_free [SHARDS];
  logic [SHARDS-1:0]     reference_records;
  logic [SHARDS-1:0]     reference_notices;
  logic [SHARDS-1:0]     reference_valid;
  logic [ENTRY_BITS-1:0] reference_data [SHARDS];
  logic [COUNT_BITS-1:0] reference_used [SHARDS];
  logic [SHARDS-1:0]     reference_open;
  int                    mismatches = 0;
  longint                state_clocks = 0;
  longint                tx_clocks = 0;

  gmd_formatter_reference reference (
    .clk, .rst, .power_on_rst, .valid, .ready(reference_ready), .shard, .record,
    .free_records(reference_free), .sweep_done,
    .count_records(reference_records), .count_notices(reference_notices),
    .tx_clk, .tx_rst, .queue_valid(reference_valid), .queue_ready, .queue_data(reference_data),
    .queue_used(reference_used), .queue_open(reference_open)
  );

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 10) $display("LOCKSTEP mismatch at %0t ps: %s", $time, what);
  endtask

  // Compare the state-side outputs every state clock
  always @(negedge clk) begin
    state_clocks++;
    if (ready !== reference_ready) mismatch("ready");
    if (count_records !== reference_records) mismatch("count_records");
    if (count_notices !== reference_notices) mismatch("count_notices");
    for (int k = 0; k < SHARDS; k++)
      if (free_records[k] !== reference_free[k])
        mismatch($sformatf("free_records[%0d] %0d, reference %0d", k, free_records[k], reference_free[k]));
  end

  // Compare the MAC's side every tx clock. The count is compared while the
  // queue is open, because it goes to zero at a different point of a flush,
  // where the MAC does not read it.
  always @(negedge tx_clk) begin
    tx_clocks++;
    if (queue_open !== reference_open) mismatch("queue_open");
    if (queue_valid !== reference_valid) mismatch("queue_valid");
    for (int k = 0; k < SHARDS; k++) begin
      if (queue_valid[k] && queue_data[k] !== reference_data[k][7:0]) mismatch($sformatf("queue_data[%0d]", k));
      if (queue_open[k] && queue_used[k] !== reference_used[k])
        mismatch($sformatf("queue_used[%0d] %0d, reference %0d", k, queue_used[k], reference_used[k]));
    end
  end

  final $display("LOCKSTEP %0d mismatches over %0d state clocks and %0d tx clocks", mismatches, state_clocks, tx_clocks);

endmodule

bind gmd_formatter tb_formatter_lockstep lockstep (.*);
