// Venue packet decoder

module gmd_decoder
  import gmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  payload_data,
  input  logic        payload_valid,
  input  logic        payload_first,
  input  logic        payload_last,
  input  logic        end_valid,
  input  logic        end_good,

  input  logic [1:0]  line,
  input  logic        layout,
  input  logic [63:0] offset,

  output logic        record_valid,
  output record_t     record,
  output logic        packet_end,
  output logic        packet_good,
  output logic [31:0] packet_seq,
  output logic [6:0]  packet_records,

  output logic        count_malformed,
  output logic        count_packet_gap,
  output logic        count_snapshot
);

  localparam logic LAYOUT_X = 1'b0;
  localparam logic [31:0] NS_PER_SECOND = 32'd1_000_000_000;
  localparam logic [7:0] X_LENGTH_MIN = 8'd28;
  localparam logic [7:0] Y_LENGTH_MIN = 8'd24;
  localparam logic [7:0] COUNT_MAX = 8'd64;

  typedef enum logic [2:0] {WAIT, HEADER, MESSAGE, TAIL, BAD} state_t;

  // Keep a local copy of the reset, so that the far reset net drives one
  // flip-flop and never a data path. It lines up with the input register.
  logic rst_local;

  always_ff @(posedge clk) rst_local <= rst;

  // Register the payload stream
  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_last;
  logic        in_end_valid;
  logic        in_end_good;

  always_ff @(posedge clk) begin
    in_data <= payload_data;
    in_valid <= payload_valid;
    in_last <= payload_last;
    in_end_valid <= end_valid;
    in_end_good <= end_good;
    if (rst_local) begin
      in_valid <= 1'b0;
      in_end_valid <= 1'b0;
    end
  end

  // Hold the layout and offset for the whole packet. The layout is taken as
  // the first byte enters the input register, and the offset a cycle later
  // from a flag, to keep its wide enable local.
  logic        packet_layout;
  logic        packet_start;
  logic [63:0] packet_offset;
  logic        layout_x;
  assign layout_x = packet_layout == LAYOUT_X;

  always_ff @(posedge clk) begin
    packet_start <= payload_valid && payload_first;
    if (payload_valid && payload_first)
      packet_layout <= layout;
    if (packet_start)
      packet_offset <= offset;
  end

  state_t      state;
  logic [7:0]  position;
  logic [5:0]  quad;
  logic [7:0]  message_left;
  logic        in_body;
  assign quad = position[7:2];

  // Packet header fields
  logic [31:0] header_seq;
  logic [7:0]  messages_left;
  logic        count_ok;

  // Message fields
  logic [7:0]  message_type;
  logic [31:0] instrument;
  logic [31:0] update_seq;
  logic [31:0] price;
  logic [31:0] quantity;
  logic [63:0] venue_time;
  logic [31:0] nanoseconds;
  logic        nanoseconds_over;

  // Packet progress
  logic [6:0]  message_index;
  logic [6:0]  record_count;
  logic [6:0]  snapshot_count;
  logic        complete;

  // Byte classes. The state is set to header byte 0 as the first byte
  // enters the input register, so the parser needs no select on the first flag.
  logic        header_byte;
  logic        message_byte;
  logic        header_done;
  logic        packet_fault;
  logic        message_done;
  logic        last_message;
  assign header_byte = in_valid && state == HEADER;
  assign message_byte = in_valid && state == MESSAGE;

  // Accept a message count of 1 to 64
  logic count_in_range;
  assign count_in_range = (in_data != 8'd0 && in_data[7:6] == 2'd0) || in_data == COUNT_MAX;

  // Collect every four bytes in one word, most significant byte first
  logic [31:0] word;
  logic [31:0] word_swapped;
  logic [31:0] word_ordered;
  assign word_swapped = {word[7:0], word[15:8], word[23:16], word[31:24]};
  assign word_ordered = layout_x ? word : word_swapped;

  always_ff @(posedge clk) begin
    if (in_valid)
      word <= {word[23:0], in_data};
  end

  // Flag the field that the word completes, so that each wide field load
  // takes its enable straight from a flip-flop
  logic quad_end;
  logic take_seq;
  logic take_seconds;
  logic take_nanoseconds;
  logic take_instrument;
  logic take_update_seq;
  logic take_time_high;
  logic take_time_low;
  logic take_price;
  logic take_quantity;
  assign quad_end = message_byte && position[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    take_seq <= header_byte && position == 8'd3;
    take_seconds <= header_byte && !layout_x && position == 8'd7;
    take_nanoseconds <= quad_end && !layout_x && quad == 6'd1;
    take_instrument <= quad_end && quad == (layout_x ? 6'd1 : 6'd2);
    take_update_seq <= quad_end && quad == (layout_x ? 6'd2 : 6'd3);
    take_time_high <= quad_end && layout_x && quad == 6'd3;
    take_time_low <= quad_end && layout_x && quad == 6'd4;
    take_price <= quad_end && quad == (layout_x ? 6'd5 : 6'd4);
    take_quantity <= quad_end && quad == (layout_x ? 6'd6 : 6'd5);
  end

  // Load the fields a cycle after their last byte
  always_ff @(posedge clk) begin
    if (take_seq) header_seq <= word_ordered;
    if (take_nanoseconds) nanoseconds <= word_swapped;
    if (take_instrument) instrument <= word_ordered;
    if (take_update_seq) update_seq <= word_ordered;
    if (take_time_high) venue_time[63:32] <= word;
    if (take_time_low) venue_time[31:0] <= word;
    if (take_price) price <= word_ordered;
    if (take_quantity) quantity <= word_ordered;
    nanoseconds_over <= nanoseconds >= NS_PER_SECOND;
  end

  // Classify the message type while the message closes
  logic [7:0] emit_type;
  logic       is_heartbeat;
  logic       is_snapshot;

  always_ff @(posedge clk) begin
    is_heartbeat <= layout_x ? emit_type == 8'h48 : emit_type == 8'h10;
    is_snapshot <= layout_x ? emit_type == 8'h53 : emit_type == 8'h20;
  end

  // Scale venue Y seconds by 10^9 as 5^9 steps of x + 4x, then a shift by 9
  logic [63:0] scale;
  logic [3:0]  scale_steps;
  logic [63:0] base_time;
  logic [63:0] timestamp;

  always_ff @(posedge clk) begin
    if (take_seconds) begin
      scale <= {32'd0, word_swapped};
      scale_steps <= 4'd9;
    end else if (scale_steps != 4'd0) begin
      scale <= scale + {scale[61:0], 2'b00};
      scale_steps <= scale_steps - 4'd1;
    end
    base_time <= {scale[54:0], 9'd0} - packet_offset;

    // Normalize the timestamp of the message in progress
    if (layout_x)
      timestamp <= venue_time - packet_offset;
    else
      timestamp <= base_time + {32'd0, nanoseconds};

    if (rst_local)
      scale_steps <= 4'd0;
  end

  // Parse one payload byte a cycle
  logic        closing;
  logic        emit;
  logic [6:0]  emit_index;

  // Flag the last message of the packet. The count changes at most once
  // in 24 bytes, so the flag is always settled when it is used.
  always_ff @(posedge clk)
    last_message <= messages_left == 8'd1;

  // Mark message bytes 0, 1, 2 and 10 a byte ahead
  logic at_first;
  logic at_length;
  logic at_third;
  logic at_check;

  // Find a malformed packet, and mark it bad a cycle later. No message can
  // close in that cycle, because a fault comes at least 13 bytes before the
  // end of a message, or on the last byte of the packet.
  logic fault;
  always_comb begin
    fault = 1'b0;
    if (header_byte && (in_last || header_done && !count_ok))
      fault = 1'b1;
    if (message_byte) begin
      if (in_last && !(message_done && last_message))
        fault = 1'b1;
      if (at_first && layout_x && in_data != 8'd0)
        fault = 1'b1;
      if (at_length && in_data < (layout_x ? X_LENGTH_MIN : Y_LENGTH_MIN))
        fault = 1'b1;
      // Check the nanoseconds two bytes after the field, once it is loaded and compared
      if (at_check && !layout_x && nanoseconds_over)
        fault = 1'b1;
    end
  end

  always_ff @(posedge clk)
    packet_fault <= fault && !rst_local;

  always_ff @(posedge clk) begin
    closing <= 1'b0;
    emit <= closing;

    // Header
    if (header_byte) begin
      position <= position + 8'd1;
      header_done <= position == (layout_x ? 8'd6 : 8'd10);
      if (layout_x) begin
        case (position)
          8'd4: count_ok <= in_data == 8'd0;
          8'd5: begin
            count_ok <= count_ok && count_in_range;
            messages_left <= in_data;
          end
          default: ;
        endcase
      end else begin
        if (position == 8'd8) begin
          count_ok <= count_in_range;
          messages_left <= in_data;
        end
      end
      if (header_done) begin
        state <= MESSAGE;
        position <= '0;
        at_first <= 1'b1;
        at_length <= 1'b0;
        at_third <= 1'b0;
        at_check <= 1'b0;
      end
    end

    // Messages
    if (message_byte) begin
      position <= position + 8'd1;
      at_first <= message_done;
      at_length <= at_first;
      at_third <= at_length;
      at_check <= position == 8'd9;
      if (in_body) begin
        message_left <= message_left - 8'd1;
        message_done <= message_left == 8'd1;
      end
      // A length short enough to end here is refused anyway
      if (at_length) begin
        in_body <= 1'b1;
        message_left <= in_data - 8'd3;
        message_done <= 1'b0;
      end
      if (layout_x ? at_third : at_first)
        message_type <= in_data;

      // Close the message on its last byte, and emit it once its last
      // field has been loaded
      if (message_done) begin
        closing <= 1'b1;
        emit_index <= message_index;
        emit_type <= message_type;
        message_index <= message_index + 7'd1;
        messages_left <= messages_left - 8'd1;
        in_body <= 1'b0;
        message_done <= 1'b0;
        position <= '0;
        if (last_message) begin
          state <= TAIL;
          complete <= in_last;
        end
      end
    end

    if (packet_fault)
      state <= BAD;

    if (in_end_valid) begin
      state <= WAIT;
      complete <= 1'b0;
    end

    // Start a packet as its first byte enters the input register. The
    // previous packet ended at least a frame header earlier.
    if (payload_valid && payload_first) begin
      state <= HEADER;
      position <= '0;
      header_done <= 1'b0;
      message_index <= '0;
      in_body <= 1'b0;
      message_done <= 1'b0;
      complete <= 1'b0;
    end

    if (rst_local) begin
      state <= WAIT;
      in_body <= 1'b0;
      message_done <= 1'b0;
      complete <= 1'b0;
      closing <= 1'b0;
      emit <= 1'b0;
    end
  end

  // Deliver records and count snapshot messages of the packet. The record
  // is loaded every cycle to avoid a 288-bit clock enable, and the reorder
  // buffer looks at it only with record_valid.
  always_ff @(posedge clk) begin
    record_valid <= 1'b0;
    if (emit) begin
      record_valid <= 1'b1;
      record_count <= record_count + 7'd1;
      if (is_snapshot)
        snapshot_count <= snapshot_count + 7'd1;
    end

    record.kind <= is_heartbeat ? KIND_HEARTBEAT : is_snapshot ? KIND_SNAPSHOT : KIND_UPDATE;
    record.flags <= 8'd0;
    record.line <= {6'd0, line};
    record.msg_type <= emit_type;
    record.timestamp <= timestamp;
    record.instrument <= instrument;
    record.seq <= update_seq;
    record.price <= price;
    record.quantity <= quantity;
    record.packet_seq <= header_seq;
    record.msg_index <= {1'b0, emit_index};
    record.reserved <= 8'd0;
    record.hold <= 16'd0;

    // Restart the counts for every packet
    if (in_end_valid || packet_start) begin
      record_count <= '0;
      snapshot_count <= '0;
    end

    if (rst_local) begin
      record_valid <= 1'b0;
      record_count <= '0;
      snapshot_count <= '0;
    end
  end

  // Compare the packet sequence with the expected one ahead of the packet end
  logic        seq_known;
  logic [31:0] seq_next;
  logic        seq_in_order;

  always_ff @(posedge clk)
    seq_in_order <= header_seq == seq_next;

  // Close the packet and check its sequence number
  logic [6:0]  snapshot_backlog;
  logic        good_now;
  assign good_now = in_end_good && complete;

  always_ff @(posedge clk) begin
    packet_end <= 1'b0;
    count_malformed <= 1'b0;
    count_packet_gap <= 1'b0;
    count_snapshot <= 1'b0;

    if (in_end_valid) begin
      packet_end <= 1'b1;
      packet_good <= good_now;
      packet_seq <= header_seq;
      packet_records <= record_count;
      if (in_end_good && !complete)
        count_malformed <= 1'b1;
      if (good_now) begin
        seq_known <= 1'b1;
        seq_next <= header_seq + 32'd1;
        if (seq_known && !seq_in_order)
          count_packet_gap <= 1'b1;
      end
    end

    // Strobe one snapshot message a cycle. A packet carries at most 64 and
    // takes over 100 cycles, so the backlog is empty again before the next end.
    if (in_end_valid && good_now) begin
      snapshot_backlog <= snapshot_count;
    end else if (snapshot_backlog != 7'd0) begin
      count_snapshot <= 1'b1;
      snapshot_backlog <= snapshot_backlog - 7'd1;
    end

    if (rst_local) begin
      packet_end <= 1'b0;
      count_malformed <= 1'b0;
      count_packet_gap <= 1'b0;
      count_snapshot <= 1'b0;
      seq_known <= 1'b0;
      snapshot_backlog <= '0;
    end
  end

`ifndef SYNTHESIS
  // Catch a record that would leave before its venue Y second is scaled
  always_ff @(posedge clk)
    if (!rst_local && emit && !layout_x && scale_steps != 4'd0)
      $error("gmd_decoder: record emitted before the seconds scaling finished");

  // Catch a packet end that would overwrite snapshot strobes still owed
  always_ff @(posedge clk)
    if (!rst_local && in_end_valid && good_now && snapshot_backlog != 7'd0)
      $error("gmd_decoder: packet ended with %0d snapshot strobes pending", snapshot_backlog);

  // Catch a packet start that would meet a byte or end still being parsed
  always_ff @(posedge clk)
    if (!rst_local && payload_valid && payload_first && (in_valid || in_end_valid || closing))
      $error("gmd_decoder: packet started while the previous one was still open");

  // Catch a packet end that would overtake a record still in the pipeline
  always_ff @(posedge clk)
    if (!rst_local && in_end_valid && (closing || emit))
      $error("gmd_decoder: packet ended with a record still in the pipeline");
`endif

endmodule
