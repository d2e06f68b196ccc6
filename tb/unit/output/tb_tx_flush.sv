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

  // Output queue read side, a model that takes the pop into a flop and
  // shifts the popped entry out a byte a clock, as the shard queue does
  logic [ENTRY_BITS-1:0] entries[$];
  logic queue_valid = 1'b0;
  logic queue_ready;
  logic [7:0] queue_data;
  logic [COUNT_BITS-1:0] queue_used = '0;
  logic queue_open = 1'b1;
  logic pop_seen = 1'b0;
  logic [ENTRY_BITS-1:0] shifter = '0;
  integer pops = 0;

  assign queue_data = shifter[ENTRY_BITS-1 -: 8];

  always @(posedge clk) begin
    pop_seen <= queue_ready;
    if (pop_seen) shifter <= entries.size() > 0 ? entries[0] : '0;
    else shifter <= shifter << 8;
    if (pop_seen && entries.size() > 0) begin
      void'(entries.pop_front());
      pops++;
    end
  end

  // Drive the count and valid between edges, away from the MAC's sampling
  always @(negedge clk) begin
    queue_valid <= entries.size() > 0;
    queue_used <= COUNT_BITS'(entries.size());
  end

  logic [7:0] gmii_data;
  logic gmii_enable;
  logic gmii_error;
  logic count_frames;
  logic count_aborts;

  gmd_tx_mac #(.SHARD(1)) dut (
    .clk, .rst, .power_on_rst,
    .src_mac(48'h02_00_00_00_00_01), .dst_mac(48'h01_00_5E_00_00_01),
    .src_ip(32'h0A00_0001), .dst_ip(32'hEF00_0001), .src_port(16'd5000), .dst_port(16'd6000),
    .queue_valid, .queue_ready, .queue_data, .queue_used, .queue_open,
    .gmii_data, .gmii_enable, .gmii_error, .count_frames, .count_aborts
  );

  // Capture each frame, with the bytes that carried TX_ER
  logic [7:0] frame[$];
  logic [7:0] last_frame[$];
  int error_bytes[$];
  int last_error_bytes[$];
  logic last_error;
  integer frames = 0;
  integer counted = 0;
  integer aborted = 0;

  always @(posedge clk) begin
    if (count_frames) counted++;
    if (count_aborts) aborted++;
    if (gmii_enable) begin
      if (gmii_error) error_bytes.push_back(frame.size());
      frame.push_back(gmii_data);
    end else if (frame.size() > 0) begin
      last_frame = frame;
      last_error_bytes = error_bytes;
      last_error = error_bytes.size() > 0;
      frame.delete();
      error_bytes.delete();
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
    int counted_before = counted;
    @(negedge clk);
    queue_records(records);
    wait_frame(frames_before);
    check($sformatf("%s: one frame", name), frames == frames_before + 1);
    check_whole(name, records);
    repeat (4) @(posedge clk);
    check($sformatf("%s: counted in SHARD_FRAMES", name), counted == counted_before + 1);
  endtask

  // Check how a cut frame ends: whole entries behind the header, the last
  // byte with TX_ER, then TX_EN low, and one count in SHARD_ABORTS alone
  task automatic check_cut(input string name, input int counted_before, input int aborted_before);
    int body;
    body = last_frame.size() - 8 - HEADER_BYTES;
    $display("  %s: %0d bytes, %0d whole entries", name, last_frame.size(), body / ENTRY_BYTES);
    check($sformatf("%s: frame ends with TX_ER", name), last_error);
    check($sformatf("%s: ends after a whole entry", name), body >= 0 && body % ENTRY_BYTES == 0);
    check($sformatf("%s: TX_ER on the last byte alone", name),
          last_error_bytes.size() == 1 && last_error_bytes[0] == last_frame.size() - 1);
    repeat (4) @(posedge clk);
    check($sformatf("%s: not counted in SHARD_FRAMES", name), counted == counted_before);
    check($sformatf("%s: counted in SHARD_ABORTS", name), aborted == aborted_before + 1);
  endtask

  initial begin
    int frames_before;
    int pops_before;
    int counted_before;
    int aborted_before;

    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    power_on_rst = 1'b0;
    repeat (20) @(posedge clk);

    // Send a whole frame
    send_whole("three records", 3);

    // Flush the queue as the frame starts, before its first entry loads
    frames_before = frames;
    counted_before = counted;
    aborted_before = aborted;
    @(negedge clk);
    queue_records(3);
    wait (gmii_enable);
    @(negedge clk);
    entries.delete();
    queue_open = 1'b0;
    wait_frame(frames_before);
    check("flush before the first entry: frame cut short",
          last_frame.size() < 8 + HEADER_BYTES + 6 * ENTRY_BYTES + 4);
    check_cut("flush before the first entry", counted_before, aborted_before);
    repeat (20) @(posedge clk);
    check("flush before the first entry: no frame started while the queue is closed",
          frames == frames_before + 1 && !gmii_enable);
    @(negedge clk);
    queue_open = 1'b1;

    // Flush in mid-frame, after the first record has left
    frames_before = frames;
    pops_before = pops;
    counted_before = counted;
    aborted_before = aborted;
    @(negedge clk);
    queue_records(4);
    wait (pops == pops_before + 2);
    @(negedge clk);
    entries.delete();
    wait_frame(frames_before);
    check("flush after the first record: the first record was sent",
          last_frame.size() >= 8 + HEADER_BYTES + 2 * ENTRY_BYTES);
    check_cut("flush after the first record", counted_before, aborted_before);

    // Recover with a whole frame
    repeat (40) @(posedge clk);
    send_whole("two records after the flushes", 2);
    $display("  %0d frames on the wire, %0d counted whole, %0d cut", frames, counted, aborted);
    check("every frame counted once", frames == counted + aborted);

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
