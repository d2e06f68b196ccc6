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

  // Input hold, which lets ready come from a flop
  logic                  hold_valid;
  logic [1:0]            hold_shard;
  record_t               hold_record;
  logic                  offer_valid;
  logic [1:0]            offer_shard;
  logic                  take;
  logic                  hold_next;
  logic                  accept;

  // Reset notices and free space
  logic [SHARDS-1:0]     notice_pending;
  logic [SHARDS-1:0]     notice_next;
  logic                  notice_load;
  logic                  notices_done;
  logic [1:0]            notice_shard;
  logic                  sweep_last;
  logic                  swept;
  logic [SHARDS-1:0]     room;

  // Offer the held record, or the input while nothing is held, to the
  // stage. The stage takes it while writing its second half or empty. The
  // second half cannot meet a full queue, because room was checked for both
  // halves, so only a flush can stop it, and a flush discards it anyway.
  assign stage_free = !stage_valid || stage_half;
  assign accept = valid && ready;
  assign offer_valid = hold_valid || accept;
  assign offer_shard = hold_valid ? hold_shard : shard;
  assign take = stage_free && notices_done && (hold_valid ? room[hold_shard] : accept && room[shard]);
  assign hold_next = offer_valid && !take;

  // Raise ready only while the hold is empty, so that a record accepted in
  // any cycle has a place to wait and the engine sees a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      ready <= !hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_shard <= shard;
      hold_record <= record;
    end
  end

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
    end else if (take || notice_load) begin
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
      stage_shard <= offer_shard;
      stage_record <= hold_valid ? hold_record : record;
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

  // Judge the room for the next offer after the entries that the stage
  // still owes and the record it takes this cycle. Export the whole records
  // free after the held record as well, so the figure never overstates.
  // Records are held off until every reset notice is in.
  //
  // The entries left after none, one or two more records are subtracted
  // side by side from flops. The records taken or held this cycle come late
  // from the handshake, so they only select among the results.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      logic [2:0]          owed;
      logic [COUNT_BITS:0] spare [3];
      logic [8:0]          whole [3];
      logic                loaded;
      logic                held;

      owed = 3'(wrote[k]);
      if (stage_valid && stage_shard == 2'(k)) owed = owed + (stage_half ? 3'd1 : 3'd2);
      for (int n = 0; n < 3; n++) begin
        spare[n] = {1'b0, free_seen[k]} - (COUNT_BITS + 1)'(4'(owed) + 4'(2 * n));
        whole[n] = spare[n][COUNT_BITS] ? '0 : 9'(spare[n][COUNT_BITS-1:1]);
      end

      // Select with the handshake. A held record can be short of room,
      // because the engine's check lags, so the export stops at zero.
      loaded = (take && offer_shard == 2'(k)) || (notice_load && notice_shard == 2'(k));
      held = hold_next && offer_shard == 2'(k);

      if (rst || !write_open[k]) begin
        room[k] <= 1'b0;
        free_records[k] <= '0;
      end else begin
        room[k] <= loaded ? !spare[2][COUNT_BITS] : !spare[1][COUNT_BITS];
        if (notice_next != '0) free_records[k] <= '0;
        else if (loaded && held) free_records[k] <= whole[2];
        else if (loaded || held) free_records[k] <= whole[1];
        else free_records[k] <= whole[0];
      end
    end
  end

  // Count updates and gap notices as they are accepted
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      count_records[k] <= !rst && accept && shard == 2'(k) && (record.kind == KIND_UPDATE || record.kind == KIND_SNAPSHOT);
      count_notices[k] <= !rst && accept && shard == 2'(k) && record.kind == KIND_GAP;
    end
  end

  // Output queues, with the unused counts left open
  logic [SHARDS-1:0]     fifo_valid;
  logic [SHARDS-1:0]     fifo_ready;
  logic [ENTRY_BITS-1:0] fifo_data [SHARDS];
  logic [COUNT_BITS-1:0] fifo_used [SHARDS];

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar k = 0; k < SHARDS; k++) begin : queue
    gmd_gray_queue #(.WIDTH(ENTRY_BITS), .DEPTH(QUEUE_DEPTH), .REGISTERED_OPEN(1'b1)) fifo (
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
      .rd_valid     (fifo_valid[k]),
      .rd_ready     (fifo_ready[k]),
      .rd_data      (fifo_data[k]),
      .rd_used      (fifo_used[k]),
      .rd_free      (),
      .rd_open      (queue_open[k]),
      .rd_flushing  (),
      .rd_flush_hold(1'b0)
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Two-entry buffer after each queue. The queue refills it from flops of
  // its own, and the MAC sees registered data, valid and count, which keeps
  // the read enable and the pointer steps off the path from the MAC.
  for (genvar k = 0; k < SHARDS; k++) begin : buffer
    logic [ENTRY_BITS-1:0] slot_even;
    logic [ENTRY_BITS-1:0] slot_odd;
    logic [1:0]            slot_full;
    logic                  write_slot;
    logic                  read_slot;
    logic                  fill;
    logic                  drain;

    assign fifo_ready[k] = slot_full != 2'b11;
    assign fill = fifo_valid[k] && fifo_ready[k];
    assign queue_valid[k] = slot_full[read_slot] && queue_open[k];
    assign queue_data[k] = read_slot ? slot_odd : slot_even;
    assign drain = queue_valid[k] && queue_ready[k];

    // Keep the slots in flops, since Yosys would map a two-word array to
    // distributed RAM with its write decode on the fill path
    always_ff @(posedge tx_clk) begin
      if (fill && !write_slot) slot_even <= fifo_data[k];
      if (fill && write_slot) slot_odd <= fifo_data[k];
    end

    // Empty the buffer with the queue whenever the queue closes for a flush
    always_ff @(posedge tx_clk) begin
      if (tx_rst || !queue_open[k]) begin
        slot_full <= '0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
      end else begin
        if (fill) begin
          slot_full[write_slot] <= 1'b1;
          write_slot <= !write_slot;
        end
        if (drain) begin
          slot_full[read_slot] <= 1'b0;
          read_slot <= !read_slot;
        end
      end
    end

    // Count the buffered entries with the queue. An entry that moves into
    // the buffer leaves the queue count in the same cycle.
    always_ff @(posedge tx_clk) begin
      queue_used[k] <= fifo_used[k] + COUNT_BITS'(slot_full[0]) + COUNT_BITS'(slot_full[1]);
    end
  end

endmodule
