// Shard transmit MAC

module gmd_tx_mac
  import gmd_pkg::*;
#(
  parameter int SHARD = 0,
  parameter int ENTRY_BITS = RECORD_BITS / 2,
  parameter int COUNT_BITS = $clog2(2 * OUTPUT_QUEUE_RECORDS) + 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  power_on_rst,

  // Shard addresses
  input  logic [47:0]           src_mac,
  input  logic [47:0]           dst_mac,
  input  logic [31:0]           src_ip,
  input  logic [31:0]           dst_ip,
  input  logic [15:0]           src_port,
  input  logic [15:0]           dst_port,

  // Output queue read side
  input  logic                  queue_valid,
  output logic                  queue_ready,
  input  logic [7:0]            queue_data,
  input  logic [COUNT_BITS-1:0] queue_used,
  input  logic                  queue_open,

  // Byte stream to the RGMII transmitter
  output logic [7:0]            gmii_data,
  output logic                  gmii_enable,
  output logic                  gmii_error,

  output logic                  count_frames,
  output logic                  count_aborts
);

  // Take the reset through a flip-flop of this port's own, which synthesis
  // keeps (scripts/synth.sh), so that each port's reset is routed from
  // nearby instead of one net fanning out to all four ports
  logic reset_copy;

  always_ff @(posedge clk)
    reset_copy <= rst;

  // Register everything from the queue on arrival. The queue is placed by
  // its block RAM, across the die from this port's pins, so the long route
  // ends at these flops and no logic follows it in the same clock.
  logic                  arrived_valid;
  logic [7:0]            arrived_byte;
  logic [COUNT_BITS-1:0] arrived_used;
  logic                  arrived_open;

  always_ff @(posedge clk) begin
    arrived_valid <= queue_valid;
    arrived_byte <= queue_data;
    arrived_used <= queue_used;
    arrived_open <= queue_open;
  end

  localparam int HEADER_BYTES = 14 + 20 + 8 + 8;
  localparam int ENTRY_BYTES = ENTRY_BITS / 8;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, RECORDS, FCS, GAP} state_t;

  function automatic logic [31:0] crc_byte(input logic [31:0] previous, input logic [7:0] value);
    logic [31:0] next;
    next = previous;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  state_t                  state;
  logic [5:0]              step;
  logic [6:0]              entries_left;
  logic                    notice_entry;
  logic                    notice_first;
  logic                    notice_kind;
  logic                    header_load;
  logic [5:0]              frame_records;
  logic                    frame_notice;
  logic [31:0]             frame_seq;
  logic [31:0]             frame_src_ip;
  logic [31:0]             frame_dst_ip;
  logic [31:0]             shard_seq;
  logic [8*HEADER_BYTES-1:0] header;
  logic                    blank;
  logic [31:0]             crc;
  logic                    crc_enable;

  // Start a frame with every whole record queued, up to the frame limit,
  // behind the reset notice that is owed after a reset of this domain alone
  logic                    notice_owed;
  logic                    powered;
  logic [COUNT_BITS-2:0]   queued_records;
  logic [5:0]              take_next;
  logic [5:0]              take;
  logic                    start;

  assign queued_records = (COUNT_BITS - 1)'(arrived_used >> 1);

  // Compare with the frame limit bit by bit. Yosys maps a magnitude compare
  // to a carry chain, and this one follows the queue's own count arithmetic.
  logic above_six_bits;
  logic at_least_limit;
  logic at_least_limit_less_one;

  if (FRAME_RECORDS_MAX != 40) begin : check_limit
    $error("gmd_tx_mac compares with a frame limit of 40 records");
  end

  assign above_six_bits = queued_records[COUNT_BITS-2:6] != '0;
  assign at_least_limit = above_six_bits || (queued_records[5] && (queued_records[4] || queued_records[3]));
  assign at_least_limit_less_one = at_least_limit || (queued_records[5] && queued_records[2:0] == 3'b111);

  always_comb begin
    if (notice_owed)
      take_next = at_least_limit_less_one ? 6'(FRAME_RECORDS_MAX) : queued_records[5:0] + 1'b1;
    else
      take_next = at_least_limit ? 6'(FRAME_RECORDS_MAX) : queued_records[5:0];
  end

  // Register the count, which keeps the compare off the start path. The
  // queue and the input flops register it as well, so it is three cycles
  // old here.
  // The count can only grow while the port is idle, so an old count never
  // names a record that is not there.
  always_ff @(posedge clk) begin
    if (reset_copy) take <= '0;
    else take <= take_next;
  end

  assign start = state == IDLE && arrived_open && take != '0;

  // Load the next entry at the last byte of the header or of an entry. The
  // load is flagged a cycle ahead. The pop leaves two cycles before the
  // load, because the queue takes it into a flop and sends the entry back a
  // byte a clock through another, so that its first byte arrives when the
  // load falls. The notice flag changes only at a load.
  logic load;
  logic load_next;
  logic pop;
  logic pop_next;

  assign load_next = (state == HEADER && step == 6'(HEADER_BYTES - 2))
                     || (state == RECORDS && step == 6'(ENTRY_BYTES - 2) && entries_left != '0);
  assign pop_next = (state == HEADER && step == 6'(HEADER_BYTES - 4))
                    || (state == RECORDS && step == 6'(ENTRY_BYTES - 4) && entries_left != '0);

  always_ff @(posedge clk) begin
    if (reset_copy) begin
      load <= 1'b0;
      pop <= 1'b0;
    end else begin
      load <= load_next;
      pop <= pop_next && !notice_entry;
    end
  end

  // Pop from flops alone. A pop with nothing queued is ignored by the
  // formatter, and the missing entry ends the frame below.
  assign queue_ready = pop;

  // Judge the entry from the queue's valid as it was a cycle before the pop,
  // which keeps the formatter's output off the frame sequencer. An entry
  // present then stays until the pop reaches the queue unless a flush starts
  // in between, and a flush that late would leave the same frame on the
  // wire.
  logic entry_missing;

  always_ff @(posedge clk) begin
    entry_missing <= !arrived_valid;
  end

  // Keep the owed notice through tx resets alone. The power-up reset is
  // still high when this domain's reset releases, so only a later reset of
  // tx_clk sets it, and both flops hold their reset value while it releases.
  logic frame_done;

  // The reset is left out of the test, which keeps the transmit reset net off
  // the sequencer. In a reset cycle the sequencer and the frame count ignore
  // it, and the notice flag is set by the reset first.
  assign frame_done = state == FCS && step == 6'd3;

  // Cut the frame when the entry due next was flushed from the queue
  logic frame_cut;

  assign frame_cut = load && !notice_entry && entry_missing;

  always_ff @(posedge clk or posedge power_on_rst) begin
    if (power_on_rst) begin
      powered <= 1'b0;
      notice_owed <= 1'b0;
    end else begin
      if (!reset_copy) powered <= 1'b1;
      if (reset_copy && powered) notice_owed <= 1'b1;
      else if (frame_done && frame_notice) notice_owed <= 1'b0;
    end
  end

  // Derive lengths and the IPv4 header checksum during the preamble
  logic [10:0] record_bytes;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [17:0] address_sum;
  logic [18:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum;

  always_ff @(posedge clk) begin
    record_bytes <= {frame_records, 5'b0} + {3'b0, frame_records, 2'b0};
    total_length <= 16'(record_bytes) + 16'd36;
    udp_length <= 16'(record_bytes) + 16'd16;
    address_sum <= 18'(frame_src_ip[31:16]) + 18'(frame_src_ip[15:0])
                   + 18'(frame_dst_ip[31:16]) + 18'(frame_dst_ip[15:0]);
    checksum_sum <= 19'(address_sum) + 19'(total_length) + 19'h4500 + 19'h4000 + 19'h0111;
    checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[18:16]);
    checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // Fold the last body byte in while its FCS byte is chosen
  logic [31:0] crc_final;

  assign crc_final = crc_byte(crc, gmii_data);

  // Frame sequencer
  always_ff @(posedge clk) begin
    if (reset_copy) begin
      state <= IDLE;
      step <= '0;
      entries_left <= '0;
      notice_entry <= 1'b0;
      notice_first <= 1'b0;
      notice_kind <= 1'b0;
      header_load <= 1'b0;
      shard_seq <= '0;
      gmii_data <= '0;
      gmii_enable <= 1'b0;
      gmii_error <= 1'b0;
      crc_enable <= 1'b0;
      count_frames <= 1'b0;
      count_aborts <= 1'b0;
    end else begin
      count_frames <= frame_done;
      count_aborts <= frame_cut;
      if (crc_enable) crc <= crc_final;

      case (state)
        // Track the queue while idle, so that only the state and the
        // sequence number wait on the start decision
        IDLE: begin
          gmii_data <= '0;
          gmii_enable <= 1'b0;
          gmii_error <= 1'b0;
          frame_records <= take;
          frame_notice <= notice_owed;
          frame_seq <= shard_seq;
          frame_src_ip <= src_ip;
          frame_dst_ip <= dst_ip;
          entries_left <= {take, 1'b0};
          notice_entry <= notice_owed;
          notice_first <= notice_owed;
          step <= 6'd1;
          if (start) begin
            gmii_data <= 8'h55;
            gmii_enable <= 1'b1;
            shard_seq <= shard_seq + 1'b1;
            state <= PREAMBLE;
          end
        end

        // Flag the header load a cycle ahead, since it reaches every bit
        // of the header register
        PREAMBLE: begin
          step <= step + 1'b1;
          gmii_data <= 8'h55;
          header_load <= step == 6'd6;
          if (header_load) begin
            gmii_data <= 8'hD5;
            header <= {dst_mac, src_mac, 16'h0800,
                       8'h45, 8'h00, total_length, 16'h0000, 16'h4000, 8'd1, 8'd17, checksum,
                       frame_src_ip, frame_dst_ip,
                       src_port, dst_port, udp_length, 16'h0000,
                       frame_seq, 10'd0, frame_records, 8'(SHARD), 8'h00};
            crc <= '1;
            step <= '0;
            state <= HEADER;
          end
        end

        HEADER: begin
          gmii_data <= header[8*HEADER_BYTES-1 -: 8];
          header <= header << 8;
          crc_enable <= 1'b1;
          step <= step + 1'b1;
          if (load) begin
            step <= '0;
            state <= RECORDS;
          end
        end

        RECORDS: begin
          gmii_data <= notice_kind ? KIND_RESET : arrived_byte & {8{!blank}};
          notice_kind <= 1'b0;
          step <= step + 1'b1;
          if (step == 6'(ENTRY_BYTES - 1)) begin
            step <= '0;
            if (entries_left == '0) state <= FCS;
          end
        end

        FCS: begin
          crc_enable <= 1'b0;
          step <= step + 1'b1;
          if (step == '0) begin
            gmii_data <= ~crc_final[7:0];
            crc <= crc_final >> 8;
          end else begin
            gmii_data <= ~crc[7:0];
            crc <= crc >> 8;
          end
          if (step == 6'd3) begin
            step <= '0;
            state <= GAP;
          end
        end

        GAP: begin
          gmii_data <= '0;
          gmii_enable <= 1'b0;
          gmii_error <= 1'b0;
          crc_enable <= 1'b0;
          step <= step + 1'b1;
          if (step == 6'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Take the next entry, or end the frame with TX_ER when the queue was
      // flushed from under it. The frame length is already on the wire, so
      // it cannot be shortened, and the error makes the receiver drop it.
      // A notice entry is sent as zeros with its kind byte put in on the way
      // out.
      if (load) begin
        blank <= notice_entry;
        entries_left <= entries_left - 1'b1;
        notice_kind <= notice_first;
        notice_first <= 1'b0;
        notice_entry <= notice_first;
        if (frame_cut) begin
          gmii_error <= 1'b1;
          crc_enable <= 1'b0;
          step <= '0;
          state <= GAP;
        end
      end
    end
  end

endmodule
