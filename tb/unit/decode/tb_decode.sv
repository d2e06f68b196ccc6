// Decoder testbench

module tb_decode
  import gmd_pkg::*;
;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst;
  logic [7:0]  gmii_data;
  logic        gmii_valid;
  logic        gmii_error;
  logic [3:0][31:0] group_addr;
  logic [3:0][15:0] group_port;
  logic [3:0]  group_enable;
  logic [1:0]  line;
  logic        layout;
  logic [63:0] offset;

  logic [7:0]  payload_data;
  logic        payload_valid;
  logic        payload_first;
  logic        payload_last;
  logic        end_valid;
  logic        end_good;
  logic        mac_frame;
  logic        mac_fcs_error;
  logic        mac_filtered;
  logic        mac_malformed;

  logic        record_valid;
  record_t     record;
  logic        packet_end;
  logic        packet_good;
  logic [31:0] packet_seq;
  logic [6:0]  packet_records;
  logic        count_malformed;
  logic        count_packet_gap;
  logic        count_snapshot;

  gmd_rx_mac u_mac (
    .clk(clk),
    .rst(rst),
    .gmii_data(gmii_data),
    .gmii_valid(gmii_valid),
    .gmii_error(gmii_error),
    .group_addr(group_addr),
    .group_port(group_port),
    .group_enable(group_enable),
    .payload_data(payload_data),
    .payload_valid(payload_valid),
    .payload_first(payload_first),
    .payload_last(payload_last),
    .end_valid(end_valid),
    .end_good(end_good),
    .count_frame(mac_frame),
    .count_fcs_error(mac_fcs_error),
    .count_filtered(mac_filtered),
    .count_malformed(mac_malformed)
  );

  gmd_decoder u_decoder (
    .clk(clk),
    .rst(rst),
    .payload_data(payload_data),
    .payload_valid(payload_valid),
    .payload_first(payload_first),
    .payload_last(payload_last),
    .end_valid(end_valid),
    .end_good(end_good),
    .line(line),
    .layout(layout),
    .offset(offset),
    .record_valid(record_valid),
    .record(record),
    .packet_end(packet_end),
    .packet_good(packet_good),
    .packet_seq(packet_seq),
    .packet_records(packet_records),
    .count_malformed(count_malformed),
    .count_packet_gap(count_packet_gap),
    .count_snapshot(count_snapshot)
  );

  // Run the receive clock at 125 MHz
  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  integer events;
  integer since_record;

  // Log every output event
  always @(posedge clk) begin
    if (record_valid)
      $fdisplay(events, "R %072x", record);
    if (packet_end)
      $fdisplay(events, "K %0d %08x %0d", packet_good, packet_seq, packet_records);
    if (mac_frame) $fdisplay(events, "C frame");
    if (mac_fcs_error) $fdisplay(events, "C fcs_error");
    if (mac_filtered) $fdisplay(events, "C filtered");
    if (mac_malformed) $fdisplay(events, "C malformed");
    if (count_malformed) $fdisplay(events, "C malformed");
    if (count_packet_gap) $fdisplay(events, "C packet_gap");
    if (count_snapshot) $fdisplay(events, "C snapshot");
  end

  // Check the record spacing that the reorder buffer relies on
  always @(posedge clk) begin
    if (rst)
      since_record <= 1000;
    else if (record_valid) begin
      if (since_record < 24)
        $fdisplay(events, "F records %0d cycles apart", since_record);
      since_record <= 1;
    end else if (since_record < 1000)
      since_record <= since_record + 1;
  end

  // Pulse the reset while the stimulus keeps running
  task automatic pulse_reset(input integer length);
    $fdisplay(events, "X");
    fork
      begin
        rst = 1'b1;
        repeat (length) @(posedge clk);
        #1 rst = 1'b0;
      end
    join_none
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  initial begin
    string stimulus_path;
    string events_path;
    string text;
    integer stimulus;
    integer cycles;
    integer g;
    integer valid;
    integer error;
    integer data;
    integer address;
    integer port;
    integer enable;
    integer line_number;
    integer layout_number;
    logic [63:0] offset_value;
    byte    kind;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "tb_decode: no +stimulus");
    if (!$value$plusargs("events=%s", events_path)) $fatal(1, "tb_decode: no +events");
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) $fatal(1, "tb_decode: cannot open %s", stimulus_path);
    events = $fopen(events_path, "w");
    cycles = 0;
    rst = 1'b1;
    gmii_valid = 1'b0;
    gmii_error = 1'b0;
    gmii_data = 8'd0;
    group_enable = 4'd0;
    line = 2'd0;
    layout = 1'b0;
    offset = 64'd0;

    repeat (8) @(negedge clk);
    rst = 1'b0;

    while ($fgets(text, stimulus) != 0) begin
      kind = text[0];
      case (kind)
        "D": begin
          void'($sscanf(text, "D %d %d %h", valid, error, data));
          @(negedge clk);
          gmii_valid = valid[0];
          gmii_error = error[0];
          gmii_data = data[7:0];
          cycles++;
        end
        "G": begin
          void'($sscanf(text, "G %d %h %h %d", g, address, port, enable));
          group_addr[g[1:0]] = address;
          group_port[g[1:0]] = port[15:0];
          group_enable[g[1:0]] = enable[0];
        end
        "L": begin
          void'($sscanf(text, "L %d %d %h", line_number, layout_number, offset_value));
          line = line_number[1:0];
          layout = layout_number[0];
          offset = offset_value;
        end
        "M": $fdisplay(events, "%s", text.substr(0, text.len() - 2));
        "X": begin
          void'($sscanf(text, "X %d", data));
          pulse_reset(data);
        end
        default: $fatal(1, "tb_decode: bad stimulus line %s", text);
      endcase
    end

    repeat (64) @(negedge clk);
    $fdisplay(events, "T %0d", cycles);
    $fclose(events);
    $finish;
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
