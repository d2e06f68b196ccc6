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

  // Released records, notices and reservation markers
  input  logic                  valid,
  output logic                  ready,
  input  logic [1:0]            shard,
  input  record_t               record,
  input  logic                  reserve = 1'b0,
  input  logic [8:0]            reserve_count = '0,
  output logic [8:0]            free_records [SHARDS],
  input  logic                  sweep_done,

  // Walker fills
  input  logic                  fill_valid = 1'b0,
  output logic                  fill_ready,
  input  logic [1:0]            fill_shard = '0,
  input  record_t               fill_record = '0,
  input  logic                  fill_close = 1'b0,
  output logic [SHARDS-1:0]     block_open,

  // Counter strobes
  output logic [SHARDS-1:0]     count_records,
  output logic [SHARDS-1:0]     count_notices,
  output logic [SHARDS-1:0]     count_reserved_wait,

  // Queue read side in tx_clk
  input  logic                  tx_clk,
  input  logic                  tx_rst,
  output logic [SHARDS-1:0]     queue_valid,
  input  logic [SHARDS-1:0]     queue_ready,
  output logic [7:0]            queue_data [SHARDS],
  output logic [COUNT_BITS-1:0] queue_used [SHARDS],
  output logic [SHARDS-1:0]     queue_open
);

  // Queue write side
  logic [SHARDS-1:0]     write_valid;
  logic [SHARDS-1:0]     write_ready;
  logic [SHARDS-1:0]     write_open;
  logic                  write_fill;
  logic [ENTRY_BITS-1:0] write_data;
  logic [COUNT_BITS-1:0] write_free [SHARDS];
  logic [SHARDS-1:0]     reserve_valid;
  logic [SHARDS-1:0]     close_valid;
  logic [SHARDS-1:0]     block_on;
  logic [SHARDS-1:0]     skip_pending;
  logic [SHARDS-1:0]     reserved_wait;

  // Stage items
  typedef enum logic [1:0] {ITEM_RECORD, ITEM_FILL, ITEM_RESERVE, ITEM_CLOSE} item_t;

  // Record stage, written to its queue a half at a time
  logic                  stage_valid;
  logic                  stage_half;
  logic [1:0]            stage_shard;
  record_t               stage_record;
  item_t                 stage_item;
  logic [8:0]            stage_count;
  logic                  stage_single;
  logic                  stage_free;

  // Input hold, which lets ready come from a flop
  logic                  hold_valid;
  logic [1:0]            hold_shard;
  record_t               hold_record;
  logic                  hold_reserve;
  logic [8:0]            hold_count;
  logic                  offer_valid;
  logic [1:0]            offer_shard;
  logic                  offer_reserve;
  logic                  take;
  logic                  hold_next;
  logic                  accept;

  // Fill hold and block state
  logic                  fill_hold_valid;
  logic [1:0]            fill_hold_shard;
  record_t               fill_hold_record;
  logic                  fill_hold_close;
  logic                  fill_accept;
  logic                  fill_ok;
  logic                  fill_turn;
  logic                  fill_take;
  logic                  fill_first;
  logic [8:0]            left [SHARDS];
  logic [SHARDS-1:0]     left_any;
  logic [SHARDS-1:0]     left_taken;

  // Marker room, judged a cycle after the marker enters the hold
  logic                  hold_settled;
  logic [SHARDS-1:0]     marker_fits;
  logic                  marker_go;
  logic [SHARDS-1:0]     reserved_last;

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
  // halves, so only a flush can stop it, and a flush discards it anyway. A
  // marker always waits a cycle in the hold, so that its room is judged from
  // flops.
  assign stage_free = !stage_valid || stage_half;
  assign accept = valid && ready;
  assign offer_valid = hold_valid || accept;
  assign offer_shard = hold_valid ? hold_shard : shard;
  assign offer_reserve = hold_valid ? hold_reserve : reserve;
  assign marker_go = hold_settled && marker_fits[hold_shard];
  assign take = stage_free && notices_done && !fill_turn
                && (hold_valid ? (hold_reserve ? marker_go : room[hold_shard]) : accept && !reserve && room[shard]);
  assign hold_next = offer_valid && !take;

  // Raise ready only while the hold is empty, so that a record accepted in
  // any cycle has a place to wait and the engine sees a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      ready <= 1'b0;
      hold_settled <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      ready <= !hold_next;
      hold_settled <= hold_valid && hold_next;
    end
  end

  // Load the hold while ready, which is the empty flag outside reset and
  // keeps the wide enables off the flag that the handshake logic reads
  always_ff @(posedge clk) begin
    if (ready) begin
      hold_shard <= shard;
      hold_record <= record;
      hold_reserve <= reserve;
      hold_count <= reserve_count;
    end
  end

  // Take fills and closes through a hold of their own. A fill may go when
  // its block has a record left, and a close when no skip entry of the
  // shard waits to be published. While both holds wait, the free stage
  // cycles go to each in turn, whether or not the side can go then, which
  // keeps the choice in flops and lets neither side hold the other back.
  assign fill_accept = fill_valid && fill_ready;
  assign fill_ok = fill_hold_close ? !skip_pending[fill_hold_shard]
                                   : write_open[fill_hold_shard] && left_any[fill_hold_shard];
  assign fill_turn = fill_hold_valid && (fill_first || !hold_valid);
  assign fill_take = stage_free && notices_done && fill_turn && fill_ok;

  // Keep a registered copy of the turn for the stage's wide data select,
  // worked out from the next values of the same flags
  logic fill_hold_next;
  logic fill_first_next;
  logic fill_pick;

  assign fill_hold_next = fill_hold_valid ? !fill_take : fill_accept;
  assign fill_first_next = stage_free ? !fill_turn : fill_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_hold_valid <= 1'b0;
      fill_ready <= 1'b0;
      fill_first <= 1'b0;
      fill_pick <= 1'b0;
    end else begin
      fill_hold_valid <= fill_hold_next;
      fill_ready <= !fill_hold_next;
      fill_first <= fill_first_next;
      fill_pick <= fill_hold_next && (fill_first_next || !hold_next);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_ready) begin
      fill_hold_shard <= fill_shard;
      fill_hold_record <= fill_record;
      fill_hold_close <= fill_close;
    end
  end

  // Count the records each open block may still take. A fill is counted a
  // cycle after it enters the stage, which is soon enough, because the
  // stage takes no other record in that cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      logic [8:0] remaining;
      remaining = left[k];
      if (reserve_valid[k]) remaining = stage_count;
      else if (left_taken[k]) remaining = left[k] - 1'b1;
      left[k] <= rst ? '0 : remaining;
      left_any[k] <= !rst && remaining != '0;
      left_taken[k] <= !rst && fill_take && !fill_hold_close && fill_hold_shard == 2'(k);
    end
  end

  // Show a block to the walker while its queue is open
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      block_open[k] <= !rst && block_on[k] && write_open[k];
      count_reserved_wait[k] <= !rst && reserved_wait[k];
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

  // Tell which shard loads the last reset notice in this cycle, and whether
  // a notice is still owed after it, from flops alone. The exported free
  // figure reads these instead of the notice loader's priority chain, and
  // the flags of a single pending notice are kept in flops of their own so
  // that synthesis does not fold them back into that chain.
  logic [SHARDS-1:0] notice_single;
  logic [SHARDS-1:0] notice_last;
  logic              notice_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_pending <= '1;
      notices_done <= 1'b0;
      notice_single <= '0;
    end else begin
      notice_pending <= notice_next;
      notices_done <= notice_next == '0;
      for (int k = 0; k < SHARDS; k++) notice_single[k] <= notice_next == SHARDS'(1 << k);
    end
  end

  always_comb begin
    for (int k = 0; k < SHARDS; k++) notice_last[k] = swept && !stage_valid && notice_single[k] && room[k];
    notice_left = !notices_done && notice_last == '0;
  end

  // Advance the stage. A queue that closes before both halves are in is
  // being flushed, which discards what is already written, so the rest of
  // the record is dropped rather than written after the queue reopens. A
  // marker or a close takes one cycle, whatever the queue's state.
  logic stage_writable;

  assign stage_single = stage_item == ITEM_RESERVE || stage_item == ITEM_CLOSE;
  assign stage_writable = stage_item == ITEM_FILL ? write_open[stage_shard] : write_ready[stage_shard];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
    end else if (take || fill_take || notice_load) begin
      stage_valid <= 1'b1;
      stage_half <= take ? offer_reserve : fill_take && fill_hold_close;
    end else if (stage_valid && (stage_single || stage_writable)) begin
      stage_half <= 1'b1;
      if (stage_half) stage_valid <= 1'b0;
    end else if (stage_valid && (stage_half || !write_open[stage_shard])) begin
      stage_valid <= 1'b0;
    end
  end

  // Load the stage whenever it is free, taken or not, which keeps the
  // handshake off the enables of its 290 flops. A record left there untaken
  // is never written, because stage_valid stays low. The top bit of the kind
  // is cleared, because the queue keeps it for its skip entries.
  always_ff @(posedge clk) begin
    if (notice_load) begin
      stage_shard <= notice_shard;
      stage_record <= '0;
      stage_record.kind <= KIND_RESET;
      stage_item <= ITEM_RECORD;
    end else if (stage_free) begin
      if (fill_pick) begin
        stage_shard <= fill_hold_shard;
        stage_record <= fill_hold_record;
        stage_item <= fill_hold_close ? ITEM_CLOSE : ITEM_FILL;
      end else begin
        stage_shard <= offer_shard;
        stage_record <= ready ? record : hold_record;
        stage_item <= offer_reserve ? ITEM_RESERVE : ITEM_RECORD;
        stage_count <= ready ? reserve_count : hold_count;
      end
      stage_record.kind[7] <= 1'b0;
    end
  end

  // Share one data bus between the queues, since only the stage writes
  assign write_data = stage_half ? stage_record[ENTRY_BITS-1:0] : stage_record[RECORD_BITS-1 -: ENTRY_BITS];
  assign write_fill = stage_item == ITEM_FILL;

  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      write_valid[k] = stage_valid && stage_shard == 2'(k) && !stage_single;
      reserve_valid[k] = stage_valid && stage_shard == 2'(k) && stage_item == ITEM_RESERVE;
      close_valid[k] = stage_valid && stage_shard == 2'(k) && stage_item == ITEM_CLOSE;
    end
  end

  // Sample the free space a cycle late, which keeps the queue's pointer
  // arithmetic off the ready path. Reads only add space, so the sample less
  // the half written since is still a floor.
  logic [COUNT_BITS-1:0] free_seen [SHARDS];
  logic [SHARDS-1:0]     wrote;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      free_seen[k] <= write_free[k];
      wrote[k] <= write_valid[k] && !write_fill && write_ready[k];
      reserved_last[k] <= reserve_valid[k];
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
  //
  // A marker moves the tail by its whole block, which the sampled free space
  // shows two cycles after the reservation. Room and the exported figure
  // stay at zero from the cycle the marker is offered until then. Room is
  // left alone while reset notices are owed, because they need it, and
  // nothing else is taken before they are in.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      logic [2:0]          owed;
      logic [COUNT_BITS:0] spare [3];
      logic [8:0]          whole [3];
      logic                loaded;
      logic                counted;
      logic                held;
      logic                offered;
      logic                reserving;

      owed = 3'(wrote[k]);
      if (stage_valid && stage_shard == 2'(k) && stage_item == ITEM_RECORD)
        owed = owed + (stage_half ? 3'd1 : 3'd2);
      for (int n = 0; n < 3; n++) begin
        spare[n] = {1'b0, free_seen[k]} - (COUNT_BITS + 1)'(4'(owed) + 4'(2 * n));
        whole[n] = spare[n][COUNT_BITS] ? '0 : 9'(spare[n][COUNT_BITS-1:1]);
      end

      // Select with the handshake. A held record can be short of room,
      // because the engine's check lags, so the export stops at zero.
      loaded = (take && offer_shard == 2'(k)) || (notice_load && notice_shard == 2'(k));
      counted = (take && offer_shard == 2'(k)) || notice_last[k];
      held = hold_next && offer_shard == 2'(k);
      offered = offer_valid && offer_reserve && offer_shard == 2'(k);
      reserving = reserve_valid[k] || reserved_last[k];

      if (rst || !write_open[k] || reserving) begin
        room[k] <= 1'b0;
        free_records[k] <= '0;
      end else begin
        room[k] <= loaded ? !spare[2][COUNT_BITS] : !spare[1][COUNT_BITS];
        if (offered && notices_done) room[k] <= 1'b0;
        if (notice_left || offered) free_records[k] <= '0;
        else if (counted && held) free_records[k] <= whole[2];
        else if (counted || held) free_records[k] <= whole[1];
        else free_records[k] <= whole[0];
      end

      // Judge a held marker's block against the entries left now. It also
      // waits for the shard's previous block to close.
      marker_fits[k] <= !rst && write_open[k] && !block_on[k] && !reserve_valid[k] && !reserved_last[k]
                        && hold_valid && hold_reserve && hold_shard == 2'(k)
                        && !spare[0][COUNT_BITS] && spare[0][COUNT_BITS-1:0] >= {hold_count, 1'b0};
    end
  end

  // Count updates and gap notices as they are accepted on either port. The
  // two can meet on one shard, so a strobe left over waits for the next
  // cycle.
  logic [1:0] records_owed [SHARDS];
  logic [1:0] notices_owed [SHARDS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      logic       input_here;
      logic       fill_here;
      logic [2:0] records_due;
      logic [2:0] notices_due;

      input_here = !rst && accept && !reserve && shard == 2'(k);
      fill_here = !rst && fill_accept && !fill_close && fill_shard == 2'(k);
      records_due = 3'(records_owed[k])
                    + 3'(input_here && (record.kind == KIND_UPDATE || record.kind == KIND_SNAPSHOT))
                    + 3'(fill_here && (fill_record.kind == KIND_UPDATE || fill_record.kind == KIND_SNAPSHOT));
      notices_due = 3'(notices_owed[k])
                    + 3'(input_here && record.kind == KIND_GAP)
                    + 3'(fill_here && fill_record.kind == KIND_GAP);
      count_records[k] <= records_due != '0;
      count_notices[k] <= notices_due != '0;
      records_owed[k] <= rst ? '0 : 2'(records_due - 3'(records_due != '0));
      notices_owed[k] <= rst ? '0 : 2'(notices_due - 3'(notices_due != '0));
    end
  end

  // Output queues
  for (genvar k = 0; k < SHARDS; k++) begin : queue
    gmd_shard_queue #(.WIDTH(ENTRY_BITS), .DEPTH(QUEUE_DEPTH)) fifo (
      .power_on_rst    (power_on_rst),
      .wr_clk          (clk),
      .wr_rst          (rst),
      .wr_valid        (write_valid[k]),
      .wr_fill         (write_fill),
      .wr_ready        (write_ready[k]),
      .wr_data         (write_data),
      .reserve_valid   (reserve_valid[k]),
      .reserve_entries ({stage_count, 1'b0}),
      .close_valid     (close_valid[k]),
      .wr_free         (write_free[k]),
      .wr_open         (write_open[k]),
      .wr_block_open   (block_on[k]),
      .wr_skip_pending (skip_pending[k]),
      .wr_reserved_wait(reserved_wait[k]),
      .rd_clk          (tx_clk),
      .rd_rst          (tx_rst),
      .rd_valid        (queue_valid[k]),
      .rd_ready        (queue_ready[k]),
      .rd_data         (queue_data[k]),
      .rd_used         (queue_used[k]),
      .rd_open         (queue_open[k])
    );
  end

endmodule
