// Shard output queue with reserved blocks

module gmd_shard_queue #(
  parameter int WIDTH = 144,
  parameter int DEPTH = 512
) (
  input  logic                   power_on_rst,

  input  logic                   wr_clk,
  input  logic                   wr_rst,
  input  logic                   wr_valid,
  input  logic                   wr_fill,
  output logic                   wr_ready,
  input  logic [WIDTH-1:0]       wr_data,
  input  logic                   reserve_valid,
  input  logic [$clog2(DEPTH):0] reserve_entries,
  input  logic                   close_valid,
  output logic [$clog2(DEPTH):0] wr_free,
  output logic                   wr_open,
  output logic                   wr_block_open,
  output logic                   wr_skip_pending,
  output logic                   wr_reserved_wait,

  input  logic                   rd_clk,
  input  logic                   rd_rst,
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [7:0]             rd_data,
  output logic [$clog2(DEPTH):0] rd_used,
  output logic                   rd_open
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // A skip entry is the first half of a record slot with the top bit of its
  // kind byte set, and it carries the length of the stretch in its low bits
  localparam int SKIP_BIT = WIDTH - 1;

  typedef logic [ADDR_BITS:0] pointer_t;

  if (DEPTH < 4 || (1 << ADDR_BITS) != DEPTH) begin : check_depth
    $error("gmd_shard_queue depth %0d is not a power of two of at least 4", DEPTH);
  end

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    for (int i = 0; i <= ADDR_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Release the power-up reset on each clock
  logic wr_init;
  logic rd_init;

  gmd_reset_sync wr_init_sync (.clk(wr_clk), .rst_in(power_on_rst), .rst_out(wr_init));
  gmd_reset_sync rd_init_sync (.clk(rd_clk), .rst_in(power_on_rst), .rst_out(rd_init));

  // Take the read-side reset through a flip-flop of this queue's own, which
  // synthesis keeps (scripts/synth.sh). One shared tx_clk reset flop would
  // otherwise drive all four queues from beside one MAC, across the die.
  logic rd_reset_copy;

  always_ff @(posedge rd_clk)
    rd_reset_copy <= rd_rst;

  logic [WIDTH-1:0] memory [DEPTH];

  // Write side state
  typedef enum logic [1:0] {W_OPEN, W_SETTLE, W_CLOSED, W_REOPEN} write_state_t;

  write_state_t write_state;
  logic [1:0]   settle_count;
  logic         write_opened;
  logic         write_closed;
  pointer_t     tail;
  pointer_t     publish;
  pointer_t     write_pointer;
  pointer_t     write_gray;
  pointer_t     write_gray_next;
  pointer_t     real_pointer;
  pointer_t     real_gray;
  pointer_t     real_gray_next;
  logic         block_on;
  logic         block_started;
  logic         fill_second;
  pointer_t     block_fill;
  pointer_t     block_end;
  logic         skip_on;
  pointer_t     skip_at;
  pointer_t     skip_to;
  logic         skips_live;
  logic [3:0]   live_age;
  pointer_t     last_skip;
  pointer_t     moved_end;
  logic         full;
  pointer_t     read_count_at_wr;
  pointer_t     read_pointer_at_wr;
  pointer_t     jump_at_wr;
  logic         request_at_wr;
  logic         done_at_wr;
  logic         starved_at_wr;

  // Read side state
  typedef enum logic [2:0] {R_OPEN, R_WAIT, R_FLUSH, R_LINK, R_DONE} read_state_t;

  read_state_t  read_state;
  logic         read_opened;
  logic         read_request;
  logic         read_done;
  pointer_t     read_pointer;
  pointer_t     read_gray;
  pointer_t     read_gray_next;
  pointer_t     read_address;
  pointer_t     read_address_next;
  pointer_t     jump;
  logic         jump_pending;
  pointer_t     flush_jump;
  logic         flush_moved;
  logic         empty;
  pointer_t     real_pointer_at_rd;
  pointer_t     tail_at_rd;
  pointer_t     write_count_at_rd;
  logic         closed_at_rd;
  logic         live_at_rd;
  pointer_t     popped;
  logic         starved;
  logic         pop;
  logic         taken;

  // Cross the read count and the jumped stretches to the write side. The
  // count moves one step a clock, and the jump total is a held word, so the
  // sum never runs ahead of the read address.
  logic     link_ready;
  logic     link_valid;
  pointer_t link_data;
  pointer_t read_gray_at_wr;

  gmd_sync #(.WIDTH(ADDR_BITS + 1)) read_pointer_sync (
    .clk(wr_clk), .rst(wr_init), .d(read_gray), .q(read_gray_at_wr)
  );

  gmd_word_link #(.WIDTH(ADDR_BITS + 1)) jump_link (
    .src_clk(rd_clk), .src_valid(jump_pending), .src_ready(link_ready), .src_data(jump),
    .dst_clk(wr_clk), .dst_enable(1'b1), .dst_valid(link_valid), .dst_data(link_data)
  );

  always_ff @(posedge wr_clk or posedge wr_init) begin
    if (wr_init) begin
      jump_at_wr <= '0;
      read_count_at_wr <= '0;
      read_pointer_at_wr <= '0;
    end else begin
      if (link_valid) jump_at_wr <= link_data;
      read_count_at_wr <= from_gray(read_gray_at_wr);
      read_pointer_at_wr <= from_gray(read_gray_at_wr) + jump_at_wr;
    end
  end

  gmd_sync request_sync (.clk(wr_clk), .rst(wr_init), .d(read_request), .q(request_at_wr));
  gmd_sync done_sync (.clk(wr_clk), .rst(wr_init), .d(read_done), .q(done_at_wr));
  gmd_sync starved_sync (.clk(wr_clk), .rst(wr_init), .d(starved), .q(starved_at_wr));

  // Write side ports. The port closes on the state flag alone, so a write in
  // the first reset cycle is taken and discarded by the flush.
  logic     push;
  logic     fill_write;
  logic     fill_done;
  logic     skip_write;
  logic     reopening;
  pointer_t stretch;

  assign wr_open = write_opened;
  assign wr_ready = write_opened && !full;
  assign wr_free = pointer_t'(DEPTH) - (tail - read_pointer_at_wr);
  assign wr_block_open = block_on;
  assign wr_skip_pending = skip_on;
  assign push = wr_valid && !wr_fill && wr_ready;
  assign fill_write = wr_valid && wr_fill && write_opened;
  assign skip_write = close_valid && write_opened && block_on && !fill_done;
  assign reopening = write_state == W_CLOSED && done_at_wr && !wr_rst;
  assign stretch = block_end - block_fill;

  // Write records at the tail and fills and skip entries into the block
  always_ff @(posedge wr_clk) begin
    if (push || fill_write || skip_write)
      memory[wr_fill || close_valid ? block_fill[ADDR_BITS-1:0] : tail[ADDR_BITS-1:0]]
        <= skip_write ? {1'b1, wr_data[WIDTH-2:ADDR_BITS+1], stretch} : wr_data;
  end

  // Publish what is written. With no block or skip entry about and nothing
  // left behind, a record written at the tail is published at once, as a
  // plain queue steps its pointer. Otherwise the publish point steps one
  // entry a clock over entries written in earlier cycles, up to the first
  // unfilled entry of an open block, and jumps the stretch behind a skip.
  logic at_tail;
  logic at_fill;
  logic at_skip;
  logic direct;
  logic catch_up;
  logic publish_real;
  logic publish_skip;

  assign at_tail = publish == tail;
  assign at_fill = block_on && publish == block_fill && !fill_done;
  assign at_skip = skip_on && publish == skip_at;
  assign direct = at_tail && !block_on && !skip_on;
  assign catch_up = write_opened && !at_tail && !at_fill && !at_skip;
  assign publish_real = direct ? push : catch_up;
  assign publish_skip = write_opened && at_skip && live_age[3];

  // Show the reader that skip entries may be met. The flag rises with the
  // block and four clocks before any skip can be published, which is longer
  // than the two synchronizers can differ, and falls once the reader has
  // passed the last skip.
  logic skip_passed;

  assign skip_passed = !block_on && !skip_on && (read_count_at_wr - last_skip) < pointer_t'(DEPTH);

  always_ff @(posedge wr_clk or posedge wr_init) begin
    if (wr_init) begin
      skips_live <= 1'b0;
      live_age <= '0;
    end else begin
      if (reserve_valid) skips_live <= 1'b1;
      else if (skip_passed) skips_live <= 1'b0;
      live_age <= {live_age[2:0], skips_live};
    end
  end

  // Count the clocks that the walker leaves the MAC waiting on its block
  always_ff @(posedge wr_clk)
    wr_reserved_wait <= write_opened && at_fill && block_started && starved_at_wr;

  // Work out the next tail, block and publish point. A flush drops what was
  // never published and moves an open block to the new tail with the
  // entries it still has, so the walk goes on. A state reset abandons the
  // block, whose walker is reset with it.
  pointer_t tail_next;
  pointer_t publish_next;
  pointer_t fill_next;
  pointer_t end_next;
  pointer_t skip_at_next;
  logic     block_next;

  always_comb begin
    tail_next = tail;
    publish_next = publish;
    fill_next = block_fill;
    end_next = block_end;
    skip_at_next = skip_at;
    block_next = block_on;

    if (push) tail_next = tail + 1'b1;
    if (reserve_valid) begin
      block_next = 1'b1;
      fill_next = tail;
      end_next = tail + reserve_entries;
      if (write_opened) tail_next = tail + reserve_entries;
    end
    if (fill_write) fill_next = block_fill + 1'b1;
    if (close_valid) block_next = 1'b0;
    if (skip_write) skip_at_next = block_fill;
    if (publish_real) publish_next = publish + 1'b1;
    if (publish_skip) publish_next = skip_to;
    if (reopening) begin
      publish_next = tail;
      if (block_on && !close_valid) begin
        fill_next = tail;
        end_next = moved_end;
        tail_next = moved_end;
      end
    end
    if (wr_rst) block_next = 1'b0;
  end

  // Advance the tail, the block and the published counts, and run the write
  // side of the flush. Only the power-up reset clears a pointer. The tail
  // stands still from the cycle the port closes, so the reader may take it
  // as a held word once the closed flag has crossed.
  always_ff @(posedge wr_clk or posedge wr_init) begin
    if (wr_init) begin
      write_state <= W_OPEN;
      settle_count <= '0;
      write_opened <= 1'b1;
      write_closed <= 1'b0;
      tail <= '0;
      publish <= '0;
      write_pointer <= '0;
      write_gray <= '0;
      write_gray_next <= to_gray(pointer_t'(1));
      real_pointer <= '0;
      real_gray <= '0;
      real_gray_next <= to_gray(pointer_t'(1));
      block_on <= 1'b0;
      block_started <= 1'b0;
      fill_second <= 1'b0;
      block_fill <= '0;
      block_end <= '0;
      skip_on <= 1'b0;
      skip_at <= '0;
      skip_to <= '0;
      last_skip <= '0;
      moved_end <= '0;
      fill_done <= 1'b1;
      full <= 1'b0;
    end else begin
      tail <= tail_next;
      publish <= publish_next;
      block_fill <= fill_next;
      block_end <= end_next;
      skip_at <= skip_at_next;
      block_on <= block_next;
      fill_done <= fill_next == end_next;
      full <= tail - read_pointer_at_wr == pointer_t'(DEPTH) - pointer_t'(push);

      // Keep the end of a block moved by a flush ready, since the tail and
      // the block stand still while the port is closed
      moved_end <= tail + {stretch[ADDR_BITS:1], 1'b0};

      // block progress and its skip entry
      if (reserve_valid || reopening) fill_second <= 1'b0;
      if (reserve_valid) block_started <= 1'b0;
      if (fill_write) begin
        fill_second <= !fill_second;
        if (fill_second) block_started <= 1'b1;
      end
      if (close_valid && !skip_write) last_skip <= write_pointer;
      if (skip_write) begin
        skip_on <= 1'b1;
        skip_to <= block_end;
      end

      // published counts
      if (publish_real) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= write_gray_next;
        write_gray_next <= to_gray(write_pointer + pointer_t'(2));
        real_pointer <= real_pointer + 1'b1;
        real_gray <= real_gray_next;
        real_gray_next <= to_gray(real_pointer + pointer_t'(2));
      end
      if (publish_skip) begin
        skip_on <= 1'b0;
        last_skip <= write_pointer + 1'b1;
        write_pointer <= write_pointer + 1'b1;
        write_gray <= write_gray_next;
        write_gray_next <= to_gray(write_pointer + pointer_t'(2));
      end
      if (reopening || wr_rst) skip_on <= 1'b0;

      case (write_state)
        W_OPEN: begin
          settle_count <= '0;
          if (wr_rst || request_at_wr) begin
            write_state <= W_SETTLE;
            write_opened <= 1'b0;
          end
        end
        W_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd1) begin
            write_state <= W_CLOSED;
            write_closed <= 1'b1;
          end
        end
        W_CLOSED: begin
          if (reopening) begin
            write_state <= W_REOPEN;
            write_closed <= 1'b0;
          end
        end
        W_REOPEN: begin
          if (!done_at_wr) begin
            write_state <= W_OPEN;
            write_opened <= 1'b1;
          end
        end
        default: write_state <= W_OPEN;
      endcase
    end
  end

  // Cross the published counts, the closed flag, the tail and the skip flag
  // to the read side. The tail is read only in a flush, after the closed
  // flag has crossed.
  pointer_t write_gray_at_rd;
  pointer_t real_gray_at_rd;

  gmd_sync #(.WIDTH(ADDR_BITS + 1)) write_pointer_sync (
    .clk(rd_clk), .rst(rd_init), .d(write_gray), .q(write_gray_at_rd)
  );
  gmd_sync #(.WIDTH(ADDR_BITS + 1)) real_pointer_sync (
    .clk(rd_clk), .rst(rd_init), .d(real_gray), .q(real_gray_at_rd)
  );
  gmd_sync #(.WIDTH(ADDR_BITS + 1)) tail_sync (.clk(rd_clk), .rst(rd_init), .d(tail), .q(tail_at_rd));
  gmd_sync closed_sync (.clk(rd_clk), .rst(rd_init), .d(write_closed), .q(closed_at_rd));
  gmd_sync live_sync (.clk(rd_clk), .rst(rd_init), .d(skips_live), .q(live_at_rd));

  always_ff @(posedge rd_clk or posedge rd_init) begin
    if (rd_init) real_pointer_at_rd <= '0;
    else real_pointer_at_rd <= from_gray(real_gray_at_rd);
  end

  // Fetch into the entry register, then into a two-entry buffer for the MAC.
  // While skip entries may be met, the first half of a slot waits two clocks
  // for its skip bit, because the next address depends on it.
  logic [WIDTH-1:0] entry;
  logic             entry_valid;
  logic             entry_probed;
  logic [1:0]       probe_wait;
  logic             entry_pending;
  logic             entry_top;
  logic             entry_skip_bit;
  pointer_t         entry_low;
  pointer_t         entry_stretch;
  logic             entry_skip;
  logic             entry_real;
  logic             half;
  logic             fetch;
  logic             step;
  logic             buffer_ready;
  logic             buffer_take;

  assign entry_pending = probe_wait[1];
  assign entry_skip = entry_valid && entry_probed && !entry_pending && entry_skip_bit && read_opened;
  assign entry_real = entry_valid && !entry_pending && !(entry_probed && entry_skip_bit);
  assign buffer_take = entry_real && buffer_ready;
  assign fetch = read_opened && !empty && (!entry_valid || buffer_take);
  assign step = fetch || (read_state == R_FLUSH && !empty);

  always_ff @(posedge rd_clk) begin
    if (fetch) entry <= memory[read_address[ADDR_BITS-1:0]];
  end

  // Take the skip bit and length of the entry through two flops of their
  // own. The first has no other load, so it is placed by the block RAM, and
  // the address and pointer logic starts from the second.
  always_ff @(posedge rd_clk) begin
    entry_top <= entry[SKIP_BIT];
    entry_low <= entry[ADDR_BITS:0];
    entry_skip_bit <= entry_top;
    entry_stretch <= entry_low;
  end

  // Work out the jump to the tail that ends a flush ahead of the cycle that
  // needs it. The flush ends with the read count at the write count. Both
  // counts stop two write clocks before the closed flag rises, so their
  // synchronized copies are still a clock before the flag is seen, and the
  // two stages here are ready by the first flush cycle.
  always_ff @(posedge rd_clk) begin
    write_count_at_rd <= from_gray(write_gray_at_rd);
    flush_jump <= tail_at_rd - write_count_at_rd;
    flush_moved <= tail_at_rd - write_count_at_rd != jump;
  end

  // Advance the read count and address and run the read side of the flush.
  // In a flush the count steps one a clock, so it stays Gray safe, and the
  // address then jumps to the tail, with the jump sent as a held word before
  // the flush is acknowledged.
  always_ff @(posedge rd_clk or posedge rd_init) begin
    if (rd_init) begin
      read_state <= R_OPEN;
      read_opened <= 1'b1;
      read_request <= 1'b0;
      read_done <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      read_gray_next <= to_gray(pointer_t'(1));
      read_address <= '0;
      read_address_next <= pointer_t'(1);
      jump <= '0;
      jump_pending <= 1'b1;
      empty <= 1'b1;
      entry_valid <= 1'b0;
      entry_probed <= 1'b0;
      probe_wait <= '0;
      half <= 1'b0;
      popped <= '0;
    end else begin
      if (!read_opened) entry_valid <= 1'b0;
      else if (fetch) entry_valid <= 1'b1;
      else if (buffer_take || entry_skip) entry_valid <= 1'b0;

      probe_wait <= fetch && !half && live_at_rd ? 2'b11 : {probe_wait[0], 1'b0};
      if (fetch) begin
        entry_probed <= !half && live_at_rd;
        half <= !half;
        read_address <= read_address_next;
        read_address_next <= read_address_next + 1'b1;
      end

      // Send the jump total whenever it changes, and once after power-up,
      // when a word of the previous run may still be in flight
      if (link_ready) jump_pending <= 1'b0;

      // Jump over the stretch behind a skip entry
      if (entry_skip) begin
        jump_pending <= 1'b1;
        half <= 1'b0;
        read_address <= read_address + entry_stretch - 1'b1;
        read_address_next <= read_address + entry_stretch;
        jump <= jump + entry_stretch - 1'b1;
      end

      if (step) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= read_gray_next;
        read_gray_next <= to_gray(read_pointer + pointer_t'(2));
      end
      empty <= step ? read_gray_next == write_gray_at_rd : read_gray == write_gray_at_rd;

      if (taken) popped <= popped + 1'b1;

      case (read_state)
        R_OPEN: begin
          if (rd_reset_copy || closed_at_rd) begin
            read_state <= R_WAIT;
            read_opened <= 1'b0;
            read_request <= 1'b1;
          end
        end
        R_WAIT: begin
          if (closed_at_rd) read_state <= R_FLUSH;
        end
        R_FLUSH: begin
          if (empty && !rd_reset_copy) begin
            read_address <= tail_at_rd;
            read_address_next <= tail_at_rd + 1'b1;
            popped <= real_pointer_at_rd;
            half <= 1'b0;
            if (flush_moved) begin
              jump <= flush_jump;
              jump_pending <= 1'b1;
              read_state <= R_LINK;
            end else begin
              read_state <= R_DONE;
              read_request <= 1'b0;
              read_done <= 1'b1;
            end
          end
        end
        R_LINK: begin
          if (link_ready && !jump_pending && !rd_reset_copy) begin
            read_state <= R_DONE;
            read_request <= 1'b0;
            read_done <= 1'b1;
          end
        end
        R_DONE: begin
          if (!closed_at_rd) begin
            read_state <= R_OPEN;
            read_opened <= 1'b1;
            read_done <= 1'b0;
          end
        end
        default: read_state <= R_OPEN;
      endcase
    end
  end

  // Two-entry buffer in front of the MAC, refilled from the entry register.
  // Every signal between the buffer and the MAC is a flop at both ends,
  // because the MAC is placed by its pins, across the die from this block
  // RAM. The MAC's pop is taken into a flop on arrival, and each popped
  // entry leaves a byte a clock from a shift register here.
  logic [WIDTH-1:0] slot_even;
  logic [WIDTH-1:0] slot_odd;
  logic [1:0]       slot_full;
  logic             write_slot;
  logic             read_slot;
  logic             head_valid;
  logic [WIDTH-1:0] shifter;

  if (WIDTH % 8 != 0) begin : check_width
    $error("gmd_shard_queue width %0d is not whole bytes", WIDTH);
  end

  assign rd_open = read_opened;
  assign buffer_ready = slot_full != 2'b11;
  assign head_valid = slot_full[read_slot] && read_opened;
  assign taken = pop && head_valid;
  assign rd_data = shifter[WIDTH-1 -: 8];

  always_ff @(posedge rd_clk) begin
    pop <= rd_ready;
    rd_valid <= head_valid;
  end

  // Load the free slot whatever the entry is, which keeps the skip test off
  // the enables of the slot flops. Only a record entry marks the slot full.
  always_ff @(posedge rd_clk) begin
    if (entry_valid && buffer_ready && !write_slot) slot_even <= entry;
    if (entry_valid && buffer_ready && write_slot) slot_odd <= entry;
  end

  // Load the head slot on every pop, taken or not. The MAC judged the entry
  // present two clocks before the pop arrives, and a flush since then clears
  // the full flags but leaves the head slot and its data in place, so the
  // entry goes out as if the flush had come later.
  always_ff @(posedge rd_clk) begin
    if (pop) shifter <= read_slot ? slot_odd : slot_even;
    else shifter <= shifter << 8;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset_copy || !read_opened) begin
      slot_full <= '0;
      write_slot <= rd_reset_copy ? 1'b0 : read_slot;
      if (rd_reset_copy) read_slot <= 1'b0;
    end else begin
      if (buffer_take) begin
        slot_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (taken) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // Count the record entries published and not yet taken by the MAC, which
  // leaves skip entries out of the frame size
  always_ff @(posedge rd_clk) begin
    rd_used <= real_pointer_at_rd - popped;
    starved <= real_pointer_at_rd == popped;
  end

endmodule
