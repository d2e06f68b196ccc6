// Transmit MAC with a queue flushed under a frame

module tb_tx_flush;
  import gmd_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRY_BITS = RECORD_BITS / 2;
  localparam int ENTRY_BYTES = ENTRY_BITS / 8;
  localparam int COUNT_BITS = $clog2(2 * OUTPUT_QUEUE_RECORDS) + 1;
  localparam int HEADER_BYTES = 50;

  `include "checks.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic power_on_rst = 1'b1;

  always #4 clk = !clk;

  // Output queue read side, a first-word-fall-through model
  logic [ENTRY_BITS-1:0] entries[$];
  logic queue_valid = 1'b0;
  logic queue_ready;
  logic [ENTRY_BITS-1:0] queue_data = '0;
  logic [COUNT_BITS-1:0] queue_used = '0;
  logic queue_open = 1'b1;
  integer pops = 0;

  always @(posedge clk) begin
    if (queue_ready && entries.size() > 0) begin
      void'(entries.pop_front());
      pops++;
    end
  end

  // Drive the queue outputs between edges, away from the MAC's sampling
  always @(negedge clk) begin
    queue_valid <= entries.size() > 0;
    queue_data <= entries.size() > 0 ? entries[0] : '0;
    queue_used <= COUNT_BITS'(entries.size());
  end

  logic [7:0] gmii_data;
  logic gmii_enable;
  logic gmii_error;
  logic count_frames;

  gmd_tx_mac #(.SHARD(1)) dut (
    .clk, .rst, .power_on_rst,
    .src_mac(48'h02_00_00_00_00_01), .dst_mac(48'h01_00_5E_00_00_01),
    .src_ip(32'h0A00_0001), .dst_ip(32'hEF00_0001), .src_port(16'd5000), .dst_port(16'd6000),
    .queue_valid, .queue_ready, .queue_data, .queue_used, .queue_open,
    .gmii_data, .gmii_enable, .gmii_error, .count_frames
  );

  // Capture each frame, with whether TX_ER was seen in it
  logic [7:0] frame[$];
  logic [7:0] last_frame[$];
  logic frame_error = 1'b0;
  logic last_error;
  integer frames = 0;
  integer counted = 0;

  always @(posedge clk) begin
    if (count_frames) counted++;
    if (gmii_enable) begin
      frame.push_back(gmii_data);
      if (gmii_error) frame_error = 1'b1;
    end else if (frame.size() > 0) begin
      last_frame = frame;
      last_error = frame_error;
      frame.delete();
      frame_error = 1'b0;
      frames++;
    end
  end

  function automatic logic [31:0] crc_of(input int first, input int last);
    logic [31:0] crc = '1;
    for (int index = first; index <= last; index++)
      for (int i = 0; i < 8; i++)
        crc = (crc >> 1) ^ ((crc[0] ^ last_frame[index][i]) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  task automatic queue_records(input int count);
    for (int record = 0; record < 2 * count; record++)
      entries.push_back({ENTRY_BITS / 32{$urandom}});
  endtask

  task automatic wait_frame(input int earlier);
    int cycles = 0;
    while (frames == earlier && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // Check a whole frame of a number of records
  task automatic check_whole(input string name, input int records);
    int length;
    logic preamble;
    logic [31:0] fcs;
    length = 8 + HEADER_BYTES + records * 2 * ENTRY_BYTES + 4;
    check($sformatf("%s: %0d bytes", name, length), last_frame.size() == length);
    if (last_frame.size() != length) return;
    preamble = last_frame[7] == 8'hD5;
    for (int index = 0; index < 7; index++)
      if (last_frame[index] != 8'h55) preamble = 1'b0;
    check($sformatf("%s: preamble and SFD", name), preamble);
    fcs = {last_frame[length - 1], last_frame[length - 2], last_frame[length - 3], last_frame[length - 4]};
    check($sformatf("%s: FCS", name), fcs == crc_of(8, length - 5));
    check($sformatf("%s: no TX_ER", name), !last_error);
  endtask

  // Queue records and check the frame that carries them
  task automatic send_whole(input string name, input int records);
    int frames_before = frames;
    @(negedge clk);
    queue_records(records);
    wait_frame(frames_before);
    check($sformatf("%s: one frame", name), frames == frames_before + 1);
    check_whole(name, records);
  endtask

  initial begin
    int frames_before;
    int pops_before;

    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    power_on_rst = 1'b0;
    repeat (20) @(posedge clk);

    // Send a whole frame
    send_whole("three records", 3);

    // Flush the queue as the frame starts, before its first entry loads
    frames_before = frames;
    @(negedge clk);
    queue_records(3);
    wait (gmii_enable);
    @(negedge clk);
    entries.delete();
    queue_open = 1'b0;
    wait_frame(frames_before);
    $display("  flushed before the first entry: %0d bytes", last_frame.size());
    check("flush before the first entry: frame ends with TX_ER", last_error);
    check("flush before the first entry: frame cut short",
          last_frame.size() < 8 + HEADER_BYTES + 6 * ENTRY_BYTES + 4);
    repeat (20) @(posedge clk);
    check("flush before the first entry: no frame started while the queue is closed",
          frames == frames_before + 1 && !gmii_enable);
    @(negedge clk);
    queue_open = 1'b1;

    // Flush after the first record has left
    frames_before = frames;
    pops_before = pops;
    @(negedge clk);
    queue_records(4);
    wait (pops == pops_before + 2);
    @(negedge clk);
    entries.delete();
    wait_frame(frames_before);
    $display("  flushed after the first record: %0d bytes", last_frame.size());
    check("flush after the first record: frame ends with TX_ER", last_error);
    check("flush after the first record: the first record was sent",
          last_frame.size() >= 8 + HEADER_BYTES + 2 * ENTRY_BYTES);

    // Recover with a whole frame
    repeat (40) @(posedge clk);
    send_whole("two records after the flushes", 2);
    $display("  %0d frames on the wire, %0d counted", frames, counted);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
