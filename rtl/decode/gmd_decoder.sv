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

  state_t      state;
  logic [7:0]  position;
  logic [5:0]  quad;
  logic [7:0]  message_left;
  logic        in_body;
  assign quad = position[7:2];

  // Packet header fields
  logic [31:0] header_seq;
  logic [23:0] seconds_low;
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

  // Packet progress
  logic [6:0]  message_index;
  logic [6:0]  record_count;
  logic [6:0]  snapshot_count;
  logic        complete;

  // Hold the layout and offset for the whole packet
  logic        packet_layout;
  logic [63:0] packet_offset;
  logic        layout_x;
  assign layout_x = (payload_first ? layout : packet_layout) == LAYOUT_X;

  always_ff @(posedge clk) begin
    if (payload_valid && payload_first) begin
      packet_layout <= layout;
      packet_offset <= offset;
    end
  end

  // Take the first byte of a packet as header byte 0
  state_t      current_state;
  logic [7:0]  current_position;
  logic        header_byte;
  logic        message_byte;
  logic        header_done;
  logic        message_done;
  logic        last_message;
  assign current_state = payload_first ? HEADER : state;
  assign current_position = payload_first ? 8'd0 : position;
  assign header_byte = payload_valid && current_state == HEADER;
  assign message_byte = payload_valid && current_state == MESSAGE;
  assign header_done = current_position == (layout_x ? 8'd7 : 8'd11);
  assign message_done = in_body && message_left == 8'd0;
  assign last_message = messages_left == 8'd0;

  // Accept a message count of 1 to 64
  logic count_in_range;
  assign count_in_range = (payload_data != 8'd0 && payload_data[7:6] == 2'd0) || payload_data == COUNT_MAX;

  // Classify the message type
  logic is_heartbeat;
  logic is_snapshot;
  assign is_heartbeat = layout_x ? message_type == 8'h48 : message_type == 8'h10;
  assign is_snapshot = layout_x ? message_type == 8'h53 : message_type == 8'h20;

  // Scale venue Y seconds by 10^9 as 5^9 steps of x + 4x, then a shift by 9
  logic [63:0] scale;
  logic [3:0]  scale_steps;
  logic [63:0] base_time;
  logic [63:0] timestamp;

  always_ff @(posedge clk) begin
    if (header_byte && !layout_x && current_position == 8'd7) begin
      scale <= {32'd0, payload_data, seconds_low};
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

    if (rst)
      scale_steps <= 4'd0;
  end

  // Parse one payload byte a cycle
  logic        emit;
  logic [6:0]  emit_index;

  always_ff @(posedge clk) begin
    emit <= 1'b0;

    if (payload_valid && payload_first) begin
      message_index <= '0;
      in_body <= 1'b0;
      complete <= 1'b0;
    end

    // Header
    if (header_byte) begin
      state <= HEADER;
      position <= current_position + 8'd1;
      if (layout_x) begin
        case (current_position)
          8'd0, 8'd1, 8'd2, 8'd3: header_seq <= {header_seq[23:0], payload_data};
          8'd4: count_ok <= payload_data == 8'd0;
          8'd5: begin
            count_ok <= count_ok && count_in_range;
            messages_left <= payload_data - 8'd1;
          end
          default: ;
        endcase
      end else begin
        case (current_position)
          8'd0, 8'd1, 8'd2, 8'd3: header_seq <= {payload_data, header_seq[31:8]};
          8'd4, 8'd5, 8'd6: seconds_low <= {payload_data, seconds_low[23:8]};
          8'd8: begin
            count_ok <= count_in_range;
            messages_left <= payload_data - 8'd1;
          end
          default: ;
        endcase
      end
      if (header_done) begin
        state <= MESSAGE;
        position <= '0;
        if (payload_last || !count_ok)
          state <= BAD;
      end else if (payload_last) begin
        state <= BAD;
      end
    end

    // Messages
    if (message_byte) begin
      position <= position + 8'd1;
      if (in_body)
        message_left <= message_left - 8'd1;
      if (layout_x) begin
        case (position)
          8'd0: if (payload_data != 8'd0) state <= BAD;
          8'd1: begin
            in_body <= 1'b1;
            message_left <= payload_data - 8'd3;
            if (payload_data < X_LENGTH_MIN) state <= BAD;
          end
          8'd2: message_type <= payload_data;
          default: ;
        endcase
        case (quad)
          6'd1: instrument <= {instrument[23:0], payload_data};
          6'd2: update_seq <= {update_seq[23:0], payload_data};
          6'd3, 6'd4: venue_time <= {venue_time[55:0], payload_data};
          6'd5: price <= {price[23:0], payload_data};
          6'd6: quantity <= {quantity[23:0], payload_data};
          default: ;
        endcase
      end else begin
        case (position)
          8'd0: message_type <= payload_data;
          8'd1: begin
            in_body <= 1'b1;
            message_left <= payload_data - 8'd3;
            if (payload_data < Y_LENGTH_MIN) state <= BAD;
          end
          8'd8: if (nanoseconds >= NS_PER_SECOND) state <= BAD;
          default: ;
        endcase
        case (quad)
          6'd1: nanoseconds <= {payload_data, nanoseconds[31:8]};
          6'd2: instrument <= {payload_data, instrument[31:8]};
          6'd3: update_seq <= {payload_data, update_seq[31:8]};
          6'd4: price <= {payload_data, price[31:8]};
          6'd5: quantity <= {payload_data, quantity[31:8]};
          default: ;
        endcase
      end

      // Close the message on its last byte
      if (message_done) begin
        emit <= 1'b1;
        emit_index <= message_index;
        message_index <= message_index + 7'd1;
        messages_left <= messages_left - 8'd1;
        in_body <= 1'b0;
        position <= '0;
        if (last_message) begin
          state <= TAIL;
          complete <= payload_last;
        end else if (payload_last) begin
          state <= BAD;
        end
      end else if (payload_last) begin
        state <= BAD;
      end
    end

    // Refuse bytes past the last message
    if (payload_valid && current_state == TAIL)
      state <= BAD;

    if (end_valid) begin
      state <= WAIT;
      complete <= 1'b0;
    end

    if (rst) begin
      state <= WAIT;
      in_body <= 1'b0;
      complete <= 1'b0;
      emit <= 1'b0;
    end
  end

  // Deliver records and count snapshot messages of the packet
  always_ff @(posedge clk) begin
    record_valid <= 1'b0;
    if (emit) begin
      if (is_snapshot) begin
        snapshot_count <= snapshot_count + 7'd1;
      end else begin
        record_valid <= 1'b1;
        record_count <= record_count + 7'd1;
      end
      record.kind <= is_heartbeat ? KIND_HEARTBEAT : KIND_UPDATE;
      record.flags <= 8'd0;
      record.line <= {6'd0, line};
      record.msg_type <= message_type;
      record.timestamp <= timestamp;
      record.instrument <= instrument;
      record.seq <= update_seq;
      record.price <= price;
      record.quantity <= quantity;
      record.packet_seq <= header_seq;
      record.msg_index <= {1'b0, emit_index};
      record.reserved <= 8'd0;
      record.hold <= 16'd0;
    end

    // Restart the counts for every packet
    if (end_valid || payload_valid && payload_first) begin
      record_count <= '0;
      snapshot_count <= '0;
    end

    if (rst) begin
      record_valid <= 1'b0;
      record_count <= '0;
      snapshot_count <= '0;
    end
  end


  // Close the packet and check its sequence number
  logic        seq_known;
  logic [31:0] seq_last;
  logic [6:0]  snapshot_backlog;
  logic        good_now;
  assign good_now = end_good && complete;

  always_ff @(posedge clk) begin
    packet_end <= 1'b0;
    count_malformed <= 1'b0;
    count_packet_gap <= 1'b0;
    count_snapshot <= 1'b0;

    if (end_valid) begin
      packet_end <= 1'b1;
      packet_good <= good_now;
      packet_seq <= header_seq;
      packet_records <= record_count;
      if (end_good && !complete)
        count_malformed <= 1'b1;
      if (good_now) begin
        seq_known <= 1'b1;
        seq_last <= header_seq;
        if (seq_known && header_seq != seq_last + 32'd1)
          count_packet_gap <= 1'b1;
      end
    end

    // Strobe one snapshot message a cycle. A packet carries at most 64 and
    // takes over 100 cycles, so the backlog is empty again before the next end.
    if (end_valid && good_now) begin
      snapshot_backlog <= snapshot_count;
    end else if (snapshot_backlog != 7'd0) begin
      count_snapshot <= 1'b1;
      snapshot_backlog <= snapshot_backlog - 7'd1;
    end

    if (rst) begin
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
    if (!rst && emit && !layout_x && scale_steps != 4'd0)
      $error("gmd_decoder: record emitted before the seconds scaling finished");

  // Catch a packet end that would overwrite snapshot strobes still owed
  always_ff @(posedge clk)
    if (!rst && end_valid && good_now && snapshot_backlog != 7'd0)
      $error("gmd_decoder: packet ended with %0d snapshot strobes pending", snapshot_backlog);
`endif

endmodule
