// Shard formatter and output queues

module gmd_formatter
  import gmd_pkg::*;
#(
  parameter int ENTRY_BITS = RECORD_BITS / 2,
  parameter int QUEUE_DEPTH = 2 * OUTPUT_QUEUE_RECORDS,
  parameter int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  power_on_rst,

  // Released records and notices
  input  logic                  valid,
  output logic                  ready,
  input  logic [1:0]            shard,
  input  record_t               record,
  output logic [8:0]            free_records [SHARDS],
  input  logic                  sweep_done,

  // Counter strobes
  output logic [SHARDS-1:0]     count_records,
  output logic [SHARDS-1:0]     count_notices,

  // Queue read side in tx_clk
  input  logic                  tx_clk,
  input  logic                  tx_rst,
  output logic [SHARDS-1:0]     queue_valid,
  input  logic [SHARDS-1:0]     queue_ready,
  output logic [ENTRY_BITS-1:0] queue_data [SHARDS],
  output logic [COUNT_BITS-1:0] queue_used [SHARDS],
  output logic [SHARDS-1:0]     queue_open
);

  // Queue write side
  logic [SHARDS-1:0]     write_valid;
  logic [SHARDS-1:0]     write_ready;
  logic [SHARDS-1:0]     write_open;
  logic [ENTRY_BITS-1:0] write_data;
  logic [COUNT_BITS-1:0] write_free [SHARDS];

  // Record stage, written to its queue a half at a time
  logic                  stage_valid;
  logic                  stage_half;
  logic [1:0]            stage_shard;
  record_t               stage_record;
  logic                  stage_free;

  // Reset notices and free space
  logic [SHARDS-1:0]     notice_pending;
  logic [SHARDS-1:0]     notice_next;
  logic                  notice_load;
  logic                  notices_done;
  logic [1:0]            notice_shard;
  logic                  sweep_last;
  logic                  swept;
  logic [SHARDS-1:0]     room;
  logic                  accept;

  // Take a record while the stage writes its second half or is empty. The
  // second half cannot meet a full queue, because room was checked for both
  // halves, so only a flush can stop it, and a flush discards it anyway.
  assign stage_free = !stage_valid || stage_half;
  assign ready = !rst && stage_free && room[shard] && notices_done;
  assign accept = valid && ready;

  // Detect the end of the table sweep. Clearing the last value in reset
  // makes a level that is already high count as the rise.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_last <= 1'b0;
      swept <= 1'b0;
    end else begin
      sweep_last <= sweep_done;
      if (sweep_done && !sweep_last) swept <= 1'b1;
    end
  end

  // Load the reset notices into the empty stage one at a time, lowest shard
  // first. Records wait until every notice is in.
  always_comb begin
    notice_load = 1'b0;
    notice_shard = '0;
    for (int k = SHARDS - 1; k >= 0; k--) begin
      if (notice_pending[k] && room[k]) begin
        notice_load = swept && !stage_valid;
        notice_shard = 2'(k);
      end
    end
    notice_next = notice_pending;
    if (notice_load) notice_next[notice_shard] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_pending <= '1;
      notices_done <= 1'b0;
    end else begin
      notice_pending <= notice_next;
      notices_done <= notice_next == '0;
    end
  end

  // Advance the stage. A queue that closes before both halves are in is
  // being flushed, which discards what is already written, so the rest of
  // the record is dropped rather than written after the queue reopens.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
    end else if (accept || notice_load) begin
      stage_valid <= 1'b1;
      stage_half <= 1'b0;
    end else if (stage_valid && write_ready[stage_shard]) begin
      stage_half <= 1'b1;
      if (stage_half) stage_valid <= 1'b0;
    end else if (stage_valid && (stage_half || !write_open[stage_shard])) begin
      stage_valid <= 1'b0;
    end
  end

  // Load the stage whenever it is free, taken or not, which keeps the
  // handshake off the enables of its 290 flops. A record left there untaken
  // is never written, because stage_valid stays low.
  always_ff @(posedge clk) begin
    if (notice_load) begin
      stage_shard <= notice_shard;
      stage_record <= '0;
      stage_record.kind <= KIND_RESET;
    end else if (stage_free) begin
      stage_shard <= shard;
      stage_record <= record;
    end
  end

  // Share one data bus between the queues, since only the stage writes
  assign write_data = stage_half ? stage_record[ENTRY_BITS-1:0] : stage_record[RECORD_BITS-1 -: ENTRY_BITS];

  always_comb begin
    for (int k = 0; k < SHARDS; k++) write_valid[k] = stage_valid && stage_shard == 2'(k);
  end

  // Sample the free space a cycle late, which keeps the queue's pointer
  // arithmetic off the ready path. Reads only add space, so the sample less
  // the half written since is still a floor.
  logic [COUNT_BITS-1:0] free_seen [SHARDS];
  logic [SHARDS-1:0]     wrote;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      free_seen[k] <= write_free[k];
      wrote[k] <= write_valid[k] && write_ready[k];
    end
  end

  // Export the whole records free after the entries that the stage still
  // owes and the record taken this cycle, so the figure never overstates.
  // Records are held off until every reset notice is in.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      logic [2:0]            owed;
      logic [2:0]            claimed;
      logic [COUNT_BITS-1:0] remaining;
      logic                  taken;

      owed = 3'(wrote[k]);
      if (stage_valid && stage_shard == 2'(k)) owed = owed + (stage_half ? 3'd1 : 3'd2);
      taken = (accept && shard == 2'(k)) || (notice_load && notice_shard == 2'(k));
      claimed = taken ? owed + 3'd2 : owed;
      remaining = free_seen[k] - COUNT_BITS'(claimed);

      if (rst || !write_open[k]) begin
        room[k] <= 1'b0;
        free_records[k] <= '0;
      end else begin
        room[k] <= free_seen[k] >= COUNT_BITS'(claimed) + COUNT_BITS'(2);
        free_records[k] <= notice_next != '0 ? '0 : 9'(remaining >> 1);
      end
    end
  end

  // Count updates and gap notices as they are accepted
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      count_records[k] <= !rst && accept && shard == 2'(k) && record.kind == KIND_UPDATE;
      count_notices[k] <= !rst && accept && shard == 2'(k) && record.kind == KIND_GAP;
    end
  end

  // Output queues, with the unused counts left open
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar k = 0; k < SHARDS; k++) begin : queue
    gmd_gray_queue #(.WIDTH(ENTRY_BITS), .DEPTH(QUEUE_DEPTH)) fifo (
      .power_on_rst (power_on_rst),
      .wr_clk       (clk),
      .wr_rst       (rst),
      .wr_valid     (write_valid[k]),
      .wr_ready     (write_ready[k]),
      .wr_data      (write_data),
      .wr_used      (),
      .wr_free      (write_free[k]),
      .wr_open      (write_open[k]),
      .rd_clk       (tx_clk),
      .rd_rst       (tx_rst),
      .rd_valid     (queue_valid[k]),
      .rd_ready     (queue_ready[k]),
      .rd_data      (queue_data[k]),
      .rd_used      (queue_used[k]),
      .rd_free      (),
      .rd_open      (queue_open[k]),
      .rd_flushing  (),
      .rd_flush_hold(1'b0)
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
