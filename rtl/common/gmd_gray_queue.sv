// Dual-clock queue

module gmd_gray_queue #(
  parameter int WIDTH = 144,
  parameter int DEPTH = 512,
  parameter bit REGISTERED_OPEN = 1'b0
) (
  input  logic power_on_rst,

  input  logic wr_clk,
  input  logic wr_rst,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [$clog2(DEPTH):0] wr_used,
  output logic [$clog2(DEPTH):0] wr_free,
  output logic wr_open,

  input  logic rd_clk,
  input  logic rd_rst,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [$clog2(DEPTH):0] rd_used,
  output logic [$clog2(DEPTH):0] rd_free,
  output logic rd_open,
  output logic rd_flushing,
  input  logic rd_flush_hold
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // Check the depth, which the full test needs to be a power of two of at
  // least four
  if (DEPTH < 4 || (1 << ADDR_BITS) != DEPTH) begin : check_depth
    $error("gmd_gray_queue depth %0d is not a power of two of at least 4", DEPTH);
  end

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit as the parity of the Gray bits above it, which gives a
  // tree two LUTs deep instead of a chain through every bit
  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    for (int i = 0; i <= ADDR_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Release the power-up reset on each clock
  logic wr_init;
  logic rd_init;

  gmd_reset_sync wr_init_sync (.clk(wr_clk), .rst_in(power_on_rst), .rst_out(wr_init));
  gmd_reset_sync rd_init_sync (.clk(rd_clk), .rst_in(power_on_rst), .rst_out(rd_init));

  // Write side state
  typedef enum logic [1:0] {W_OPEN, W_SETTLE, W_CLOSED, W_REOPEN} write_state_t;

  write_state_t write_state;
  logic [1:0] settle_count;
  logic write_opened;
  logic write_closed;
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_next;
  logic full;
  logic [ADDR_BITS:0] read_pointer_at_wr;
  logic request_at_wr;
  logic done_at_wr;
  logic push;

  // Read side state
  typedef enum logic [1:0] {R_OPEN, R_WAIT, R_FLUSH, R_DONE} read_state_t;

  read_state_t read_state;
  logic read_opened;
  logic read_request;
  logic read_done;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_next;
  logic empty;
  logic [ADDR_BITS:0] write_pointer_at_rd;
  logic closed_at_rd;
  logic output_valid;
  logic fetch;

  logic [WIDTH-1:0] memory [DEPTH];

  // Cross the read pointer to the write side. It is Gray coded and moves
  // one step a clock, so a sample is the old or the new value.
  logic [ADDR_BITS:0] read_gray_at_wr;

  gmd_sync #(.WIDTH(ADDR_BITS + 1)) read_pointer_sync (
    .clk(wr_clk), .rst(wr_init), .d(read_gray), .q(read_gray_at_wr)
  );

  // Decode it a clock later, which only makes the counts conservative
  always_ff @(posedge wr_clk or posedge wr_init) begin
    if (wr_init) read_pointer_at_wr <= '0;
    else read_pointer_at_wr <= from_gray(read_gray_at_wr);
  end

  // Cross the flush request and acknowledge. Both are levels of a
  // four-phase handshake, each from its own flop.
  gmd_sync request_sync (.clk(wr_clk), .rst(wr_init), .d(read_request), .q(request_at_wr));
  gmd_sync done_sync (.clk(wr_clk), .rst(wr_init), .d(read_done), .q(done_at_wr));

  // Accept writes only while open and not full. The queue is full when the
  // write pointer is a whole lap ahead, which in Gray code is the read
  // pointer with its two top bits inverted.
  logic [ADDR_BITS:0] full_gray;

  assign full_gray = {~read_gray_at_wr[ADDR_BITS:ADDR_BITS-1], read_gray_at_wr[ADDR_BITS-2:0]};

  // Close on the reset from the state flag alone when REGISTERED_OPEN is
  // set, which keeps the reset net off the push and the block RAM enables.
  // A write in the first reset cycle is then taken and discarded by the
  // flush that the reset starts, as a write in the cycle of a flush request
  // already is.
  if (REGISTERED_OPEN) begin : open_registered
    assign wr_open = write_opened;
    assign rd_open = read_opened;
  end else begin : open_direct
    assign wr_open = write_opened && !wr_rst;
    assign rd_open = read_opened && !rd_rst;
  end

  assign wr_used = write_pointer - read_pointer_at_wr;
  assign wr_free = (ADDR_BITS + 1)'(DEPTH) - wr_used;
  assign wr_ready = wr_open && !full;
  assign push = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (push) memory[write_pointer[ADDR_BITS-1:0]] <= wr_data;
  end

  // Advance the write pointer and run the write side of the flush. Only the
  // power-up reset clears the pointer. The closed flag rises two clocks after
  // the pointer stops, so the reader never sees it ahead of the last step.
  always_ff @(posedge wr_clk or posedge wr_init) begin
    if (wr_init) begin
      write_state <= W_OPEN;
      settle_count <= '0;
      write_opened <= 1'b1;
      write_closed <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      write_gray_next <= to_gray((ADDR_BITS + 1)'(1));
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= write_gray_next;
        write_gray_next <= to_gray(write_pointer + (ADDR_BITS + 1)'(2));
      end
      full <= push ? write_gray_next == full_gray : write_gray == full_gray;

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
          if (done_at_wr && !wr_rst) begin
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
      endcase
    end
  end

  // Cross the write pointer and the closed flag to the read side
  logic [ADDR_BITS:0] write_gray_at_rd;

  gmd_sync #(.WIDTH(ADDR_BITS + 1)) write_pointer_sync (
    .clk(rd_clk), .rst(rd_init), .d(write_gray), .q(write_gray_at_rd)
  );

  always_ff @(posedge rd_clk or posedge rd_init) begin
    if (rd_init) write_pointer_at_rd <= '0;
    else write_pointer_at_rd <= from_gray(write_gray_at_rd);
  end

  gmd_sync closed_sync (.clk(rd_clk), .rst(rd_init), .d(write_closed), .q(closed_at_rd));

  // Fetch into the output register while open
  assign rd_flushing = read_state == R_FLUSH;
  assign rd_valid = output_valid && rd_open;
  assign fetch = rd_open && !empty && (!output_valid || rd_ready);
  assign rd_used = write_pointer_at_rd - read_pointer + (ADDR_BITS + 1)'(output_valid);
  assign rd_free = (ADDR_BITS + 1)'(DEPTH) - (write_pointer_at_rd - read_pointer);

  // Step in a flush until empty. The write side is closed by then and its
  // pointer was seen before the closed flag, so the registered empty flag is
  // exact in a flush and keeps the pointer compare off the step enables.
  logic step;

  assign step = fetch || (rd_flushing && !empty);

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  // Advance the read pointer and run the read side of the flush. In a flush
  // the pointer steps one count a clock, so it stays Gray safe.
  always_ff @(posedge rd_clk or posedge rd_init) begin
    if (rd_init) begin
      read_state <= R_OPEN;
      read_opened <= 1'b1;
      read_request <= 1'b0;
      read_done <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
      read_gray_next <= to_gray((ADDR_BITS + 1)'(1));
      empty <= 1'b1;
      output_valid <= 1'b0;
    end else begin
      if (!rd_open) output_valid <= 1'b0;
      else if (fetch) output_valid <= 1'b1;
      else if (rd_ready) output_valid <= 1'b0;

      if (step) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= read_gray_next;
        read_gray_next <= to_gray(read_pointer + (ADDR_BITS + 1)'(2));
      end
      empty <= step ? read_gray_next == write_gray_at_rd : read_gray == write_gray_at_rd;

      case (read_state)
        R_OPEN: begin
          if (rd_rst || closed_at_rd) begin
            read_state <= R_WAIT;
            read_opened <= 1'b0;
            read_request <= 1'b1;
          end
        end
        R_WAIT: begin
          if (closed_at_rd) read_state <= R_FLUSH;
        end
        R_FLUSH: begin
          if (empty && !rd_flush_hold && !rd_rst) begin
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
      endcase
    end
  end

endmodule
