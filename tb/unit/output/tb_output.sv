// Output path testbench

`timescale 1ps / 1ps

module tb_output;

  import gmd_pkg::*;

  localparam int ENTRY_BITS = RECORD_BITS / 2;
  localparam int COUNT_BITS = $clog2(2 * OUTPUT_QUEUE_RECORDS) + 1;
  localparam int MAX_FRAME = 2048;
  localparam int HEADER_BYTES = 8 + 14 + 20 + 8 + 8;
  localparam int SWEEP_CYCLES = 300;
  localparam int FRAME_LIMIT = 40;
  localparam int QUEUE_ENTRIES = 512;

  // Clocks, asynchronous, periods from the command line
  int state_period = 11111;
  int tx_period = 8000;
  logic state_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial begin
    void'($value$plusargs("state_period=%d", state_period));
    void'($value$plusargs("tx_period=%d", tx_period));
  end

  initial begin
    #1237;
    forever begin
      #(state_period / 2) state_clk = 1'b1;
      #(state_period - state_period / 2) state_clk = 1'b0;
    end
  end

  initial begin
    #3001;
    forever begin
      #(tx_period / 2) tx_clk = 1'b1;
      #(tx_period - tx_period / 2) tx_clk = 1'b0;
    end
  end

  `include "domains.svh"

  // Device under test
  logic                  valid;
  logic                  ready;
  logic [1:0]            shard;
  record_t               record;
  logic [8:0]            free_records [SHARDS];
  logic [SHARDS-1:0]     count_records;
  logic [SHARDS-1:0]     count_notices;
  logic [SHARDS-1:0]     queue_valid;
  logic [SHARDS-1:0]     queue_ready;
  logic [7:0]            queue_data [SHARDS];
  logic [COUNT_BITS-1:0] queue_used [SHARDS];
  logic [SHARDS-1:0]     queue_open;
  logic [SHARDS-1:0]     count_frames;
  logic [SHARDS-1:0]     count_aborts;
  logic [SHARDS-1:0]     txc;
  logic [SHARDS-1:0]     tx_ctl;
  logic [3:0]            txd [SHARDS];

  gmd_formatter formatter (
    .clk(state_clk), .rst(state_rst), .power_on_rst,
    .valid, .ready, .shard, .record, .free_records, .sweep_done(!sweep_busy),
    .count_records, .count_notices,
    .tx_clk, .tx_rst, .queue_valid, .queue_ready, .queue_data, .queue_used, .queue_open
  );

  function automatic logic [47:0] src_mac_of(input int k);
    return 48'h02_4D_44_00_00_10 + 48'(k);
  endfunction

  function automatic logic [47:0] dst_mac_of(input int k);
    return 48'h01_00_5E_2A_00_40 + 48'(k);
  endfunction

  function automatic logic [31:0] src_ip_of(input int k);
    return 32'hC0A8_0A01 + 32'(k << 8);
  endfunction

  // Shard 3's address makes the header sum of a one-record frame 0x2FFFF,
  // which needs the second end-around carry of the checksum fold
  function automatic logic [31:0] dst_ip_of(input int k);
    return k == 3 ? 32'hEF2A_BCD3 : 32'hEF2A_0040 + 32'(k);
  endfunction

  function automatic logic [15:0] src_port_of(input int k);
    return 16'd40000 + 16'(k);
  endfunction

  function automatic logic [15:0] dst_port_of(input int k);
    return 16'd31000 + 16'(k);
  endfunction

  for (genvar k = 0; k < SHARDS; k++) begin : shard_port
    logic [7:0] gmii_data;
    logic gmii_enable;
    logic gmii_error;

    gmd_tx_mac #(.SHARD(k)) mac (
      .clk(tx_clk), .rst(tx_rst), .power_on_rst,
      .src_mac(src_mac_of(k)), .dst_mac(dst_mac_of(k)), .src_ip(src_ip_of(k)), .dst_ip(dst_ip_of(k)),
      .src_port(src_port_of(k)), .dst_port(dst_port_of(k)),
      .queue_valid(queue_valid[k]), .queue_ready(queue_ready[k]), .queue_data(queue_data[k]),
      .queue_used(queue_used[k]), .queue_open(queue_open[k]),
      .gmii_data, .gmii_enable, .gmii_error, .count_frames(count_frames[k]),
      .count_aborts(count_aborts[k])
    );

    gmd_rgmii_tx pins (
      .clk(tx_clk), .data(gmii_data), .enable(gmii_enable), .error(gmii_error),
      .txc(txc[k]), .tx_ctl(tx_ctl[k]), .txd(txd[k])
    );
  end

  // Scoreboard state
  int errors = 0;
  int phase_errors = 0;
  string phase = "start";

  task automatic fail(input string text);
    errors++;
    phase_errors++;
    if (phase_errors <= 10) $display("FAIL %s: %s at %0t ps", phase, text, $time);
  endtask

  record_t expected_record [SHARDS][$];
  int      expected_index [SHARDS][$];
  longint  expected_time [SHARDS][$];
  int      accepted [SHARDS];
  int      cut [SHARDS];
  bit      notice_due [SHARDS];
  int      notices_expected [SHARDS];
  int      notices_seen [SHARDS];
  int      lost [SHARDS];
  int      updates_accepted [SHARDS];
  int      gaps_accepted [SHARDS];
  int      updates_strobed [SHARDS];
  int      gaps_strobed [SHARDS];
  int      frames_strobed [SHARDS];
  int      frames_good [SHARDS];
  int      frames_cut [SHARDS];
  int      records_seen [SHARDS];
  int      frame_sizes [SHARDS][FRAME_LIMIT + 1];
  bit      seq_known [SHARDS];
  bit      seq_restart [SHARDS];
  bit      seq_loose [SHARDS];
  logic [31:0] seq_next [SHARDS];
  longint  disturbed_from = -1;
  longint  disturbed_until = -1;
  longint  latency_min = 0;
  longint  latency_max = 0;
  int      latency_count = 0;
  bit      measure_latency = 1'b0;
  longint  overload_first = 0;
  longint  overload_last = 0;
  int      overload_records = 0;
  int      refusals [SHARDS];
  int      serial = 0;
  bit      frame_open [SHARDS];

  // Record generator, in records per millisecond for each shard.
  // A record is offered until taken, as the engine does.
  int      rate [SHARDS];
  int      budget [SHARDS];
  int      owed [SHARDS];
  longint  credit [SHARDS];
  logic    offer;
  logic [1:0] offer_shard;
  record_t offer_record;
  int      refused_streak [SHARDS];
  logic    state_rst_before = 1'b1;

  assign valid = offer && !state_rst;
  assign shard = offer_shard;
  assign record = offer_record;

  function automatic record_t make_record(input int k, input int number);
    record_t value;
    value = record_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    value.kind = ($urandom % 10 == 0) ? KIND_GAP : KIND_UPDATE;
    value.line = 8'(k);
    value.seq = 32'(number);
    value.instrument = 32'hA000_0000 + 32'(k);
    return value;
  endfunction

  always_ff @(posedge state_clk) begin
    int pick;

    // Accrue records due
    for (int k = 0; k < SHARDS; k++) begin
      if (budget[k] > 0) begin
        credit[k] += longint'(rate[k]) * state_period;
        if (credit[k] >= 64'd1_000_000_000) begin
          credit[k] -= 64'd1_000_000_000;
          owed[k]++;
          budget[k]--;
        end
      end
    end

    // Check that ready follows the input hold, which is the only place a
    // record waits in the formatter
    if (!state_rst && !state_rst_before && ready == formatter.hold_valid)
      fail($sformatf("ready %0d with the hold %0s", ready, formatter.hold_valid ? "full" : "empty"));
    state_rst_before <= state_rst;

    // Check that a held record does not wait twice running on a shard with
    // free space, unless a flush has closed its queue since the figure was
    // taken or reset notices are still being written. A record offered
    // behind it waits on the held record's shard.
    for (int k = 0; k < SHARDS; k++) begin
      bit waiting;
      waiting = formatter.hold_valid && formatter.hold_shard == 2'(k) && !formatter.take;
      if (waiting && free_records[k] != 0 && formatter.write_open[k] && formatter.notices_done) begin
        refused_streak[k]++;
        if (refused_streak[k] > 1) fail($sformatf("shard %0d held a record with %0d records free", k, free_records[k]));
      end else begin
        refused_streak[k] = 0;
      end
      if (waiting && free_records[k] == 0 && !state_rst) refusals[k]++;
    end

    // Check the free figures against the queue's own pointers
    for (int k = 0; k < SHARDS; k++) begin
      int used;
      int owed;
      int free_true;
      case (k)
        0: used = int'(formatter.queue[0].fifo.tail - formatter.queue[0].fifo.read_address);
        1: used = int'(formatter.queue[1].fifo.tail - formatter.queue[1].fifo.read_address);
        2: used = int'(formatter.queue[2].fifo.tail - formatter.queue[2].fifo.read_address);
        default: used = int'(formatter.queue[3].fifo.tail - formatter.queue[3].fifo.read_address);
      endcase
      owed = 0;
      if (formatter.stage_valid && formatter.stage_shard == 2'(k)) owed = formatter.stage_half ? 1 : 2;
      free_true = QUEUE_ENTRIES - used - owed;
      if (formatter.room[k] && free_true < 2)
        fail($sformatf("shard %0d shows room with %0d entries free", k, free_true));
      if (formatter.hold_valid && formatter.hold_shard == 2'(k)) free_true -= 2;
      if (free_records[k] != 0 && int'(free_records[k]) > free_true / 2)
        fail($sformatf("shard %0d shows %0d records free with %0d entries after the hold", k, free_records[k], free_true));
      if (formatter.write_valid[k] && !formatter.write_fill && formatter.write_open[k] && !formatter.write_ready[k])
        fail($sformatf("shard %0d half offered to a full queue", k));
    end

    // Log a taken record
    if (valid && ready) begin
      expected_record[shard].push_back(record);
      expected_index[shard].push_back(accepted[shard]);
      expected_time[shard].push_back($time);
      accepted[shard]++;
      if (record.kind == KIND_UPDATE) updates_accepted[shard]++;
      else gaps_accepted[shard]++;
    end

    // Offer the next record, from a random shard with records due
    if (!offer || (valid && ready)) begin
      offer <= 1'b0;
      pick = $urandom % SHARDS;
      for (int i = 0; i < SHARDS; i++) begin
        int k;
        k = (pick + i) % SHARDS;
        if (owed[k] > 0) begin
          owed[k]--;
          offer <= 1'b1;
          offer_shard <= 2'(k);
          offer_record <= make_record(k, serial);
          serial++;
          break;
        end
      end
    end

    // Count the strobes
    for (int k = 0; k < SHARDS; k++) begin
      if (count_records[k]) updates_strobed[k]++;
      if (count_notices[k]) gaps_strobed[k]++;
    end
  end

  always_ff @(posedge tx_clk) begin
    for (int k = 0; k < SHARDS; k++) if (count_frames[k]) frames_strobed[k]++;
  end

  // Capture files for the model's frame parser
  string capture = "";
  int    frames_file [SHARDS];
  int    records_file [SHARDS];

  initial begin
    if ($value$plusargs("capture=%s", capture)) begin
      for (int k = 0; k < SHARDS; k++) begin
        frames_file[k] = $fopen($sformatf("%s/shard%0d.frames", capture, k), "w");
        records_file[k] = $fopen($sformatf("%s/shard%0d.records", capture, k), "w");
        if (frames_file[k] == 0 || records_file[k] == 0) begin
          $display("FAIL: cannot write the capture in %s", capture);
          $finish;
        end
      end
    end
  end

  // Frame check sequence, bit by bit
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i]) value = (value >> 1) ^ 32'hEDB8_8320;
      else value = value >> 1;
    end
    return value;
  endfunction

  // Check one frame taken from the pins
  task automatic check_frame(input int k, input logic [7:0] bytes [MAX_FRAME], input int length,
                             input bit error_seen, input longint start_time);
    logic [31:0] crc;
    logic [31:0] sum;
    int body;
    int total_length;
    int udp_length;
    int count;
    logic [31:0] shard_seq;
    bit good;
    string fault;

    good = 1'b1;
    fault = "";
    body = length - 8;
    if (error_seen) begin
      good = 1'b0;
      fault = "TX_ER";
    end else if (length < HEADER_BYTES + 36 + 4) begin
      good = 1'b0;
      fault = $sformatf("runt of %0d bytes", length);
    end else begin
      for (int i = 0; i < 7; i++) if (bytes[i] != 8'h55) good = 1'b0;
      if (bytes[7] != 8'hD5) good = 1'b0;
      if (!good) fault = "preamble";
      crc = '1;
      for (int i = 8; i < length - 4; i++) crc = crc_update(crc, bytes[i]);
      crc = ~crc;
      if ({bytes[length-1], bytes[length-2], bytes[length-3], bytes[length-4]} != crc) begin
        good = 1'b0;
        fault = "FCS";
      end
    end

    // Let a broken frame pass only near a reset
    if (!good) begin
      if (start_time >= disturbed_from && start_time <= disturbed_until) begin
        frames_cut[k]++;
        seq_loose[k] = 1'b1;
      end else begin
        fail($sformatf("shard %0d frame at %0t ps: %s", k, start_time, fault));
      end
      return;
    end

    // Ethernet
    if ({bytes[8], bytes[9], bytes[10], bytes[11], bytes[12], bytes[13]} != dst_mac_of(k)) fail("destination MAC");
    if ({bytes[14], bytes[15], bytes[16], bytes[17], bytes[18], bytes[19]} != src_mac_of(k)) fail("source MAC");
    if ({bytes[20], bytes[21]} != 16'h0800) fail("EtherType");

    // IPv4
    sum = 0;
    for (int i = 22; i < 42; i += 2) sum += {bytes[i], bytes[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum != 32'hFFFF) fail($sformatf("shard %0d IPv4 header checksum", k));
    if (bytes[22] != 8'h45 || bytes[23] != 8'h00) fail("IPv4 version, IHL or DSCP");
    total_length = {bytes[24], bytes[25]};
    if ({bytes[26], bytes[27]} != 16'h0000) fail("IPv4 identification");
    if ({bytes[28], bytes[29]} != 16'h4000) fail("IPv4 flags");
    if (bytes[30] != 8'd1 || bytes[31] != 8'd17) fail("TTL or protocol");
    if ({bytes[34], bytes[35], bytes[36], bytes[37]} != src_ip_of(k)) fail("source IP");
    if ({bytes[38], bytes[39], bytes[40], bytes[41]} != dst_ip_of(k)) fail("destination IP");

    // UDP and shard header
    if ({bytes[42], bytes[43]} != src_port_of(k) || {bytes[44], bytes[45]} != dst_port_of(k)) fail("UDP ports");
    udp_length = {bytes[46], bytes[47]};
    if ({bytes[48], bytes[49]} != 16'h0000) fail("UDP checksum");
    shard_seq = {bytes[50], bytes[51], bytes[52], bytes[53]};
    count = {bytes[54], bytes[55]};
    if (bytes[56] != 8'(k) || bytes[57] != 8'h00) fail("shard number or reserved byte");
    if (count < 1 || count > FRAME_LIMIT) begin
      fail($sformatf("shard %0d record count %0d", k, count));
      return;
    end
    if (udp_length != 16 + 36 * count || total_length != 20 + udp_length || body != 14 + total_length + 4)
      fail($sformatf("shard %0d lengths: IP %0d UDP %0d frame %0d for %0d records",
                     k, total_length, udp_length, body, count));
    frames_good[k]++;
    frame_sizes[k][count]++;

    // Write the frame from the destination MAC through the FCS, and its
    // records as decoded here
    if (capture != "") begin
      $fwrite(frames_file[k], "%0d ", start_time / 1000);
      for (int i = 8; i < length; i++) $fwrite(frames_file[k], "%02x", bytes[i]);
      $fwrite(frames_file[k], "\n");
      for (int i = HEADER_BYTES; i < HEADER_BYTES + 36 * count; i++) begin
        $fwrite(records_file[k], "%02x", bytes[i]);
        if ((i - HEADER_BYTES) % 36 == 35) $fwrite(records_file[k], "\n");
      end
    end

    // Shard sequence, restarting at 0 with a reset notice after a tx reset
    if (seq_restart[k]) begin
      if (shard_seq != 0 || bytes[HEADER_BYTES] != KIND_RESET)
        fail($sformatf("shard %0d: frame after the tx reset has sequence %0d and kind %0d",
                       k, shard_seq, bytes[HEADER_BYTES]));
      seq_restart[k] = 1'b0;
    end else if (seq_loose[k]) begin
      if (shard_seq - seq_next[k] > 1) fail($sformatf("shard %0d sequence %0d after a cut frame", k, shard_seq));
    end else if (seq_known[k] && shard_seq != seq_next[k]) begin
      fail($sformatf("shard %0d sequence %0d, expected %0d", k, shard_seq, seq_next[k]));
    end
    seq_known[k] = 1'b1;
    seq_loose[k] = 1'b0;
    seq_next[k] = shard_seq + 1;

    // Records in order, none twice, and none lost unless taken before a reset
    for (int r = 0; r < count; r++) begin
      record_t got;
      for (int b = 0; b < 36; b++) got[RECORD_BITS - 1 - 8 * b -: 8] = bytes[HEADER_BYTES + 36 * r + b];
      records_seen[k]++;
      if (got.kind == KIND_RESET) begin
        if (got != record_t'({KIND_RESET, {(RECORD_BITS - 8){1'b0}}})) fail("reset notice with fields set");
        notices_seen[k]++;
        notice_due[k] = 1'b0;
        continue;
      end
      while (expected_record[k].size() > 0 && expected_index[k][0] < cut[k] && expected_record[k][0] != got) begin
        void'(expected_record[k].pop_front());
        void'(expected_index[k].pop_front());
        void'(expected_time[k].pop_front());
        lost[k]++;
      end
      if (expected_record[k].size() == 0) begin
        fail($sformatf("shard %0d: record %0d was never sent", k, got.seq));
        continue;
      end
      if (expected_record[k][0] != got) begin
        fail($sformatf("shard %0d: record %0d where %0d was expected", k, got.seq, expected_record[k][0].seq));
        continue;
      end
      if (notice_due[k] && expected_index[k][0] >= cut[k])
        fail($sformatf("shard %0d: record %0d after a reset before the reset notice", k, got.seq));
      if (measure_latency && r == 0 && count == 1) begin
        longint latency;
        latency = start_time - expected_time[k][0];
        if (latency_count == 0 || latency < latency_min) latency_min = latency;
        if (latency_count == 0 || latency > latency_max) latency_max = latency;
        latency_count++;
      end
      if (overload_records == 0 && k == 2) overload_first = start_time;
      if (k == 2) begin
        overload_records++;
        overload_last = start_time + longint'(tx_period) * (HEADER_BYTES + 36 * count + 4 + 12);
      end
      void'(expected_record[k].pop_front());
      void'(expected_index[k].pop_front());
      void'(expected_time[k].pop_front());
    end
  endtask

  // Decode the RGMII pins of every shard into frames. Each half of TXC is
  // sampled a quarter period after its edge.
  for (genvar k = 0; k < SHARDS; k++) begin : decode
    logic [7:0] bytes [MAX_FRAME];
    int length = 0;
    int idle = 100;
    bit in_frame = 1'b0;
    bit error_seen = 1'b0;
    longint start_time = 0;

    always begin
      logic [3:0] low;
      logic [3:0] high;
      logic enable;
      logic enable_xor_error;
      longint edge_time;

      @(posedge txc[k]);
      edge_time = $time;
      #(tx_period / 4);
      low = txd[k];
      enable = tx_ctl[k];
      @(negedge txc[k]);
      #(tx_period / 4);
      high = txd[k];
      enable_xor_error = tx_ctl[k];

      if (enable) begin
        if (!in_frame) begin
          if (idle < 12 && !(edge_time >= disturbed_from && edge_time <= disturbed_until))
            fail($sformatf("shard %0d inter-frame gap of %0d bytes", k, idle));
          in_frame = 1'b1;
          frame_open[k] = 1'b1;
          length = 0;
          error_seen = 1'b0;
          start_time = edge_time;
        end
        if (length < MAX_FRAME) bytes[length] = {high, low};
        length++;
        if (enable ^ enable_xor_error) error_seen = 1'b1;
        idle = 0;
      end else begin
        if (in_frame) begin
          in_frame = 1'b0;
          frame_open[k] = 1'b0;
          check_frame(k, bytes, length, error_seen, start_time);
        end
        if (enable_xor_error) fail($sformatf("shard %0d TX_ER outside a frame", k));
        idle++;
      end
    end
  end

  // Sequence helpers
  task automatic wait_state(input int cycles);
    repeat (cycles) @(posedge state_clk);
  endtask

  task automatic start_phase(input string name);
    phase = name;
    phase_errors = 0;
    $display("running %s", name);
  endtask

  function automatic bit traffic_left();
    for (int k = 0; k < SHARDS; k++) if (budget[k] > 0 || owed[k] > 0) return 1'b1;
    return offer;
  endfunction

  task automatic drain();
    int quiet;
    quiet = 0;
    while (traffic_left()) wait_state(10);
    while (quiet < 40) begin
      bit busy;
      busy = 1'b0;
      for (int k = 0; k < SHARDS; k++)
        if (expected_index[k].size() > 0 && expected_index[k][expected_index[k].size() - 1] >= cut[k]) busy = 1'b1;
      for (int k = 0; k < SHARDS; k++) if (frame_open[k]) busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
      wait_state(100);
    end
  endtask

  // Check the phase result and clear the traffic figures
  task automatic end_phase();
    for (int k = 0; k < SHARDS; k++) begin
      while (expected_record[k].size() > 0 && expected_index[k][0] < cut[k]) begin
        void'(expected_record[k].pop_front());
        void'(expected_index[k].pop_front());
        void'(expected_time[k].pop_front());
        lost[k]++;
      end
      if (expected_record[k].size() != 0)
        fail($sformatf("shard %0d: %0d records taken and never sent", k, expected_record[k].size()));
      if (notices_seen[k] != notices_expected[k])
        fail($sformatf("shard %0d: %0d reset notices, expected %0d", k, notices_seen[k], notices_expected[k]));
      if (updates_strobed[k] != updates_accepted[k] || gaps_strobed[k] != gaps_accepted[k])
        fail($sformatf("shard %0d: strobes %0d updates %0d notices, taken %0d and %0d", k,
                       updates_strobed[k], gaps_strobed[k], updates_accepted[k], gaps_accepted[k]));
      if (frames_strobed[k] != frames_good[k])
        fail($sformatf("shard %0d: %0d frame strobes for %0d good frames", k, frames_strobed[k], frames_good[k]));
      if (free_records[k] != 9'(OUTPUT_QUEUE_RECORDS))
        fail($sformatf("shard %0d: %0d records free when drained", k, free_records[k]));
    end
    for (int k = 0; k < SHARDS; k++) begin
      int partial;
      partial = 0;
      for (int c = 2; c < FRAME_LIMIT; c++) partial += frame_sizes[k][c];
      $display("  shard %0d: %0d records taken, %0d frames (%0d of 1, %0d of 2 to 39, %0d of 40), %0d cut, %0d lost, %0d refused",
               k, accepted[k], frames_good[k], frame_sizes[k][1], partial, frame_sizes[k][FRAME_LIMIT],
               frames_cut[k], lost[k], refusals[k]);
    end
    if (phase_errors == 0) $display("pass %s", phase);
    else $display("FAIL %s: %0d errors", phase, phase_errors);
    for (int k = 0; k < SHARDS; k++) begin
      accepted[k] = 0;
      cut[k] = 0;
      lost[k] = 0;
      notices_seen[k] = 0;
      notices_expected[k] = 0;
      updates_accepted[k] = 0;
      gaps_accepted[k] = 0;
      updates_strobed[k] = 0;
      gaps_strobed[k] = 0;
      frames_strobed[k] = 0;
      frames_good[k] = 0;
      frames_cut[k] = 0;
      records_seen[k] = 0;
      refusals[k] = 0;
      for (int c = 0; c <= FRAME_LIMIT; c++) frame_sizes[k][c] = 0;
    end
  endtask

  task automatic set_traffic(input int k, input int records_per_ms, input int records);
    rate[k] = records_per_ms;
    budget[k] = records;
    credit[k] = 0;
  endtask

  // Reset one domain for 1 us in the middle of traffic
  task automatic reset_domain(input bit state_side);
    disturbed_from = $time - 13_000_000;
    disturbed_until = 64'h7FFF_FFFF_FFFF_FFFF;
    if (state_side) state_soft = 1'b1;
    else tx_soft = 1'b1;
    #1_000_000;
    state_soft = 1'b0;
    tx_soft = 1'b0;
    if (state_side) @(negedge state_rst);
    else @(negedge tx_rst);
    disturbed_until = $time + 5_000_000;
    // Records taken after the reset ends must all arrive
    for (int k = 0; k < SHARDS; k++) begin
      cut[k] = accepted[k];
      notice_due[k] = 1'b1;
      notices_expected[k]++;
      if (!state_side) seq_restart[k] = 1'b1;
    end
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    offer = 1'b0;
    offer_shard = '0;
    offer_record = '0;
    for (int k = 0; k < SHARDS; k++) begin
      rate[k] = 0;
      budget[k] = 0;
      owed[k] = 0;
      credit[k] = 0;
      refused_streak[k] = 0;
      notices_expected[k] = 1;
      notice_due[k] = 1'b1;
      seq_known[k] = 1'b0;
      seq_restart[k] = 1'b0;
      seq_loose[k] = 1'b0;
    end
    $display("state_clk %0d ps, tx_clk %0d ps", state_period, tx_period);

    // Power-up
    start_phase("power-up notices");
    #200_000;
    power_on_rst = 1'b0;
    wait_state(SWEEP_CYCLES + 200);
    drain();
    end_phase();

    // One record at a time on every shard
    start_phase("single records");
    measure_latency = 1'b1;
    for (int i = 0; i < 48; i++) begin
      set_traffic(i % SHARDS, 100000, 1);
      wait_state(200 + $urandom % 90);
    end
    drain();
    measure_latency = 1'b0;
    for (int k = 0; k < SHARDS; k++)
      if (frame_sizes[k][1] != 12) fail($sformatf("shard %0d sent %0d single-record frames of 12", k, frame_sizes[k][1]));
    $display("  latency from acceptance to the first preamble nibble: %0d to %0d ps over %0d records",
             latency_min, latency_max, latency_count);
    $display("  from the second half's queue write, two state_clk cycles later: %0.2f to %0.2f tx_clk cycles, and %0d more to the record",
             real'(latency_min - 2 * state_period) / tx_period, real'(latency_max - 2 * state_period) / tx_period,
             HEADER_BYTES);
    end_phase();

    // Every shard below its line rate
    start_phase("all shards at 2.5 M records/s each");
    for (int k = 0; k < SHARDS; k++) set_traffic(k, 2500, 3000);
    drain();
    end_phase();

    // One shard at its line rate, which must never refuse
    start_phase("shard 1 at 3.3 M records/s");
    set_traffic(1, 3300, 8000);
    set_traffic(0, 500, 1000);
    drain();
    if (refusals[1] != 0) fail($sformatf("shard 1 refused %0d times below its line rate", refusals[1]));
    end_phase();

    // One shard far past its line rate, with the others running
    start_phase("shard 2 at 10 M records/s");
    overload_records = 0;
    set_traffic(2, 10000, 4000);
    set_traffic(3, 1000, 400);
    drain();
    if (refusals[2] == 0) fail("shard 2 never refused");
    if (frame_sizes[2][FRAME_LIMIT] < 90) fail("shard 2 sent few frames of 40");
    begin
      real achieved;
      achieved = real'(overload_records) * 1.0e6 / real'(overload_last - overload_first);
      $display("  shard 2 sent %0d records at %0.3f M records/s", overload_records, achieved);
      if (achieved < 3.29 * 8000.0 / tx_period) fail("shard 2 below its line rate");
    end
    end_phase();

    // A state reset in mid-traffic, with a record offered in the first cycle
    // after it ends
    start_phase("state reset in mid-traffic");
    for (int k = 0; k < SHARDS; k++) set_traffic(k, 2000, 300);
    set_traffic(0, 8000, 1000);
    wait_state(4000);
    reset_domain(1'b1);
    if (!valid) fail("no record offered in the first cycle after the state reset");
    drain();
    end_phase();

    start_phase("tx reset in mid-traffic");
    for (int k = 0; k < SHARDS; k++) set_traffic(k, 2000, 300);
    set_traffic(3, 8000, 1000);
    wait_state(4000);
    reset_domain(1'b0);
    drain();
    end_phase();

    // Both again, back to back, with every shard busy
    start_phase("state then tx reset");
    for (int k = 0; k < SHARDS; k++) set_traffic(k, 3000, 600);
    wait_state(3000);
    reset_domain(1'b1);
    wait_state(3000);
    reset_domain(1'b0);
    drain();
    end_phase();

    // Many tx resets with every queue full, so that some land between the
    // two halves of a record
    start_phase("tx resets under full load");
    for (int k = 0; k < SHARDS; k++) set_traffic(k, 6000, 1500);
    wait_state(2000);
    for (int i = 0; i < 8; i++) begin
      reset_domain(1'b0);
      wait_state(1500 + $urandom % 500);
    end
    drain();
    end_phase();

    if (capture != "") begin
      for (int k = 0; k < SHARDS; k++) begin
        $fclose(frames_file[k]);
        $fclose(records_file[k]);
      end
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200_000_000_000;
    $display("FAIL: time-out in %s", phase);
    $finish;
  end

endmodule
