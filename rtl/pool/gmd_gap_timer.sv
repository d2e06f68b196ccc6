// Gap-timer queue

module gmd_gap_timer
  import gmd_pkg::*;
  import gmd_pool_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [31:0]                 us_count,
  input  logic [31:0]                 gap_timeout_us,

  input  logic                        push_valid,
  output logic                        push_ready,
  input  logic [SLOT_BITS-1:0]        push_slot,
  input  logic [31:0]                 push_tag,

  input  logic                        reserve_valid,
  output logic                        reserve_ready,
  input  logic [SLOT_BITS-1:0]        reserve_slot,
  output logic [TIMER_INDEX_BITS-1:0] reserve_index,
  output logic                        undecided,

  input  logic                        fill_valid,
  input  logic [TIMER_INDEX_BITS-1:0] fill_index,
  input  logic                        fill_void,
  input  logic [31:0]                 fill_expected,

  output logic                        expired_valid,
  input  logic                        expired_ready,
  output logic [SLOT_BITS-1:0]        expired_slot,
  output logic [31:0]                 expired_tag
);

  localparam int POINTER_BITS = TIMER_INDEX_BITS;
  localparam int PLACES = 1 << POINTER_BITS;

  // Deadlines are compared as 20-bit serial numbers, so a timeout must stay
  // below 2^19 us. Larger settings are held at the limit.
  localparam logic [19:0] TIMEOUT_LIMIT = 20'h7_FFFF;

  logic [19:0] timeout;

  always_ff @(posedge clk)
    timeout <= (gap_timeout_us > 32'(TIMEOUT_LIMIT)) ? TIMEOUT_LIMIT : gap_timeout_us[19:0];

  // Register the microsecond count on its way in. The count steps once a
  // microsecond, so the cycle of lag this gives an expiry is harmless.
  logic [19:0] now_us;

  always_ff @(posedge clk)
    now_us <= us_count[19:0];

  // An entry as pushed or reserved. A reserved entry leaves E unknown until
  // its fill, which goes to a memory of its own.
  typedef struct packed {
    timer_entry_t entry;
    logic         known;
  } stored_t;

  typedef struct packed {
    logic        filled;
    logic        void_entry;
    logic [31:0] expected;
  } fill_t;

  localparam int STORED_BITS = $bits(stored_t);
  localparam int FILL_BITS = $bits(fill_t);

  // Entry storage
  //
  // The fill memory is written on both ports of its EBRs, never at one
  // address in one cycle. A read of either memory that meets a write of the
  // same address returns undefined data, and the entry or fill is then taken
  // from its register instead, so Yosys is told not to guard the collisions.
  (* no_rw_check *)
  logic [STORED_BITS-1:0]  memory [PLACES];
  (* no_rw_check *)
  logic [FILL_BITS-1:0]    fill_memory [PLACES];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   written_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic [POINTER_BITS+1:0] occupancy;
  logic                    fetch;
  logic                    fetch_pending;
  logic [POINTER_BITS:0]   fetch_pointer;
  stored_t                 fetch_data;
  fill_t                   fetch_fill;
  logic                    head_valid;
  logic                    head_filled;
  logic                    head_void;
  logic [POINTER_BITS-1:0] head_pointer;
  timer_entry_t            head;
  logic                    take;
  logic                    push;
  logic                    reserve;
  logic                    pop;
  logic                    skip;
  stored_t                 write_entry;

  // Clear the fill memory after a reset, because a reset can leave fills of
  // entries that were never fetched. Both ports stay closed meanwhile.
  logic                    clearing;
  logic [POINTER_BITS-1:0] clear_index;

  // Count the entries that hold a timer (pushed or filled, stale ones too)
  // and those that may still hold one (reserved, not yet filled). Void
  // entries are in neither count, so the queue is full as in release 1.1
  // when the entries that hold a timer reach TIMER_DEPTH. While the open
  // reservations alone make up the difference, the outcome is not known
  // until one of them is filled or voided, and a take waits.
  logic [POINTER_BITS:0] holding;
  logic [POINTER_BITS:0] counted;
  logic                  placed;
  logic                  room;

  assign stored = write_pointer - read_pointer;
  assign occupancy = {1'b0, stored} + fetch_pending + head_valid;
  assign placed = occupancy < (POINTER_BITS + 2)'(PLACES);
  assign room = counted < (POINTER_BITS + 1)'(TIMER_DEPTH);
  assign push_ready = !rst && !clearing && placed && room;
  assign undecided = !rst && !clearing && placed && !room
                     && holding < (POINTER_BITS + 1)'(TIMER_DEPTH);

  // A push and a reservation take the same tail, so a push in the cycle wins
  assign reserve_ready = push_ready && !push_valid;
  assign reserve_index = write_pointer[POINTER_BITS-1:0];
  assign push = push_valid && push_ready;
  assign reserve = reserve_valid && reserve_ready;
  assign take = push || reserve;

  // Write each entry a cycle after it is taken, once the registered count
  // has caught up with the count of the take
  logic                 writing;
  logic [SLOT_BITS-1:0] writing_slot;
  logic [31:0]          writing_tag;
  logic                 writing_known;
  logic [19:0]          writing_timeout;

  always_ff @(posedge clk) begin
    writing <= take;
    writing_slot <= push ? push_slot : reserve_slot;
    writing_tag <= push_tag;
    writing_known <= push;
    writing_timeout <= timeout;
  end

  assign write_entry.entry.slot = writing_slot;
  assign write_entry.entry.deadline_us = now_us + writing_timeout;
  assign write_entry.entry.expected_tag = writing_tag;
  assign write_entry.known = writing_known;

  // Take an entry fetched in the cycle of its write from the write registers
  logic    fresh;
  stored_t fresh_entry;
  stored_t fetched;

  always_ff @(posedge clk) begin
    fresh <= written_pointer == read_pointer;
    fresh_entry <= write_entry;
  end

  assign fetched = fresh ? fresh_entry : fetch_data;

  // Register each fill on its way in
  logic                        filling;
  logic [TIMER_INDEX_BITS-1:0] filling_index;
  fill_t                       filling_data;

  always_ff @(posedge clk) begin
    filling <= fill_valid && !rst;
    filling_index <= fill_index;
    filling_data.filled <= 1'b1;
    filling_data.void_entry <= fill_void;
    filling_data.expected <= fill_expected;
  end

  // Compare the deadline of the next cycle's head a cycle ahead, both with
  // the registered count as it is and a step on. The count moves by one step
  // at most, so its lowest bit tells which of the two applies. An entry read
  // from the EBRs is compared apart, to keep the EBR output off the
  // multiplexer.
  logic [19:0] now_next;
  logic        from_read;
  logic [19:0] held_deadline;
  logic [19:0] read_late;
  logic [19:0] read_late_next;
  logic [19:0] held_late;
  logic [19:0] held_late_next;
  logic        due_now;
  logic        due_next;
  logic        stepped;
  logic        due;

  assign now_next = now_us + 1'b1;
  assign from_read = fetch_pending && !fresh;
  assign held_deadline = fetch_pending ? fresh_entry.entry.deadline_us : head.deadline_us;
  assign read_late = now_us - fetch_data.entry.deadline_us;
  assign read_late_next = now_next - fetch_data.entry.deadline_us;
  assign held_late = now_us - held_deadline;
  assign held_late_next = now_next - held_deadline;

  always_ff @(posedge clk) begin
    due_now <= from_read ? !read_late[19] : !held_late[19];
    due_next <= from_read ? !read_late_next[19] : !held_late_next[19];
    stepped <= us_count[0] != now_us[0];
  end

  assign due = stepped ? due_next : due_now;

  // Present a filled head once its deadline is reached, and drop a voided
  // one at once. A head that is still unfilled waits.
  assign expired_valid = head_valid && head_filled && !head_void && due && !rst;
  assign expired_slot = head.slot;
  assign expired_tag = head.expected_tag;
  assign pop = expired_valid && expired_ready;
  assign skip = head_valid && head_filled && head_void;

  // Refill the head register from the EBRs. Their read ports follow the read
  // pointer with no enable from the pop, so a pop moves only the pointer.
  assign fetch = (stored != '0) && !fetch_pending && (!head_valid || pop || skip);

  // A fill for the head or for the entry being fetched goes to the head
  // register only. Every fetched entry has its fill cleared in the next
  // cycle, on the port that read it, so a later reservation of the same
  // index never finds an old fill.
  logic                    fill_fetched;
  logic                    fill_head;
  logic                    fill_write;
  logic                    side_write;
  logic [POINTER_BITS-1:0] side_index;

  assign fill_fetched = filling && fetch_pending && filling_index == fetch_pointer[POINTER_BITS-1:0];
  assign fill_head = filling && head_valid && filling_index == head_pointer;
  assign fill_write = filling && !fill_fetched && !fill_head && !clearing;
  assign side_write = clearing || fetch_pending;
  assign side_index = clearing ? clear_index
                    : fetch_pending ? fetch_pointer[POINTER_BITS-1:0] : read_pointer[POINTER_BITS-1:0];

  always_ff @(posedge clk) begin
    if (writing)
      memory[written_pointer[POINTER_BITS-1:0]] <= write_entry;
    fetch_data <= memory[read_pointer[POINTER_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (fill_write)
      fill_memory[filling_index] <= filling_data;
    if (side_write)
      fill_memory[side_index] <= '0;
    else
      fetch_fill <= fill_memory[side_index];
  end

  // Catch a fill written in the cycle of the fetch, which the read misses
  logic  caught;
  fill_t caught_data;

  always_ff @(posedge clk) begin
    caught <= fetch && filling && filling_index == read_pointer[POINTER_BITS-1:0];
    caught_data <= filling_data;
  end

  always_ff @(posedge clk) begin
    fill_t fill;

    fill = fetch_fill;
    if (caught)
      fill = caught_data;
    if (fill_fetched)
      fill = filling_data;

    if (rst) begin
      holding <= '0;
      counted <= '0;
      write_pointer <= '0;
      written_pointer <= '0;
      read_pointer <= '0;
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
      clearing <= 1'b1;
      clear_index <= '0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        clearing <= clear_index != POINTER_BITS'(PLACES - 1);
      end
      if (take)
        write_pointer <= write_pointer + 1'b1;
      holding <= holding + (POINTER_BITS + 1)'(push) + (POINTER_BITS + 1)'(fill_valid && !fill_void)
                 - (POINTER_BITS + 1)'(pop);
      counted <= counted + (POINTER_BITS + 1)'(take) - (POINTER_BITS + 1)'(fill_valid && fill_void)
                 - (POINTER_BITS + 1)'(pop);
      written_pointer <= write_pointer;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        fetch_pointer <= read_pointer;
      end
      fetch_pending <= fetch;

      if (fetch_pending) begin
        head <= fetched.entry;
        head_pointer <= fetch_pointer[POINTER_BITS-1:0];
        head_valid <= 1'b1;
        head_filled <= fetched.known || fill.filled;
        head_void <= !fetched.known && fill.filled && fill.void_entry;
        if (!fetched.known)
          head.expected_tag <= fill.expected;
      end else if (pop || skip) begin
        head_valid <= 1'b0;
      end else if (fill_head && !head_filled) begin
        head_filled <= 1'b1;
        head_void <= filling_data.void_entry;
        head.expected_tag <= filling_data.expected;
      end
    end
  end

`ifndef SYNTHESIS
  // Catch two writes of the fill memory at one address
  always_ff @(posedge clk)
    if (fill_write && side_write && filling_index == side_index)
      $error("gmd_gap_timer: fill and clear of entry %0d in one cycle", filling_index);
`endif

endmodule
