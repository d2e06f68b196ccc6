// Gap-timer queue

module gmd_gap_timer
  import gmd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [31:0]          us_count,
  input  logic [31:0]          gap_timeout_us,

  input  logic                 push_valid,
  output logic                 push_ready,
  input  logic [SLOT_BITS-1:0] push_slot,
  input  logic [31:0]          push_tag,

  output logic                 expired_valid,
  input  logic                 expired_ready,
  output logic [SLOT_BITS-1:0] expired_slot,
  output logic [31:0]          expired_tag
);

  localparam int POINTER_BITS = $clog2(TIMER_DEPTH);
  localparam int ENTRY_BITS = $bits(timer_entry_t);

  // Deadlines are compared as 20-bit serial numbers, so a timeout must stay
  // below 2^19 us. Larger settings are held at the limit.
  localparam logic [19:0] TIMEOUT_LIMIT = 20'h7_FFFF;

  logic [19:0] timeout;

  always_ff @(posedge clk)
    timeout <= (gap_timeout_us > 32'(TIMEOUT_LIMIT)) ? TIMEOUT_LIMIT : gap_timeout_us[19:0];

  // Entry storage
  logic [ENTRY_BITS-1:0]   memory [TIMER_DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic [POINTER_BITS+1:0] occupancy;
  logic                    fetch;
  logic                    fetch_pending;
  logic [ENTRY_BITS-1:0]   fetch_data;
  logic                    head_valid;
  timer_entry_t            head;
  logic                    push;
  logic                    pop;
  timer_entry_t            push_entry;

  assign stored = write_pointer - read_pointer;
  assign occupancy = {1'b0, stored} + fetch_pending + head_valid;
  assign push_ready = !rst && (occupancy < (POINTER_BITS + 2)'(TIMER_DEPTH));
  assign push = push_valid && push_ready;

  assign push_entry.slot = push_slot;
  assign push_entry.deadline_us = us_count[19:0] + timeout;
  assign push_entry.expected_tag = push_tag;

  // Present the head once its deadline is reached
  logic [19:0] late_by;

  assign late_by = us_count[19:0] - head.deadline_us;
  assign expired_valid = head_valid && !late_by[19] && !rst;
  assign expired_slot = head.slot;
  assign expired_tag = head.expected_tag;
  assign pop = expired_valid && expired_ready;

  // Refill the head register from the EBR
  assign fetch = (stored != '0) && !fetch_pending && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (push)
      memory[write_pointer[POINTER_BITS-1:0]] <= push_entry;
    if (fetch)
      fetch_data <= memory[read_pointer[POINTER_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      fetch_pending <= fetch;

      if (fetch_pending) begin
        head <= fetch_data;
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
