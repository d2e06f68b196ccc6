// RGMII shard capture

module tb_rgmii_sink #(
  parameter int SHARD = 0
) (
  input  logic       start,
  input  logic       allow_cut,
  input  realtime    zero_time,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);
  timeunit 1ns;
  timeprecision 1ps;

  // The design forwards TXC edge-aligned and the PHY adds the delay, so
  // sample 2 ns after each edge.
  localparam realtime SAMPLE_DELAY = 2.0;

  int frames_received = 0;
  int errors = 0;

  int           handle = 0;
  byte unsigned frame [$];
  logic         in_frame = 1'b0;
  logic         frame_error = 1'b0;
  realtime      frame_start;
  logic [3:0]   low_nibble;
  logic         enable;

  // Frames seen before time zero wait here until it is known
  realtime      early_time [$];
  string        early_hex [$];

  initial begin
    string folder, path;
    if (!$value$plusargs("session=%s", folder)) $fatal(1, "tb: +session=DIR is missing");
    path = $sformatf("%s/captured/shard%0d.frames", folder, SHARD);
    handle = $fopen(path, "w");
    if (handle == 0) $fatal(1, "tb: cannot write %s", path);
  end

  // Write the frames held from before time zero
  task automatic write_early();
    foreach (early_time[i])
      $fwrite(handle, "%0d %s\n", longint'(early_time[i] - zero_time), early_hex[i]);
    early_time = {};
    early_hex = {};
    $fflush(handle);
  endtask

  always @(posedge start) write_early();

  // Strip the preamble and write one capture line
  task automatic finish_frame();
    int first;
    string hex;
    first = 0;
    while (first < frame.size() && frame[first] == 8'h55) first++;
    if (first != 7 || first >= frame.size() || frame[first] != 8'hD5) begin
      $display("tb: FAIL shard %0d frame %0d at %0.0f ns: preamble of %0d bytes without SFD",
               SHARD, frames_received, frame_start, first);
      errors++;
    end
    if (first < frame.size()) first++;
    if (frame_error && allow_cut) begin
      $display("tb: shard %0d frame %0d ended with TX_ER at a state reset, kept as cut",
               SHARD, frames_received);
    end else if (frame_error) begin
      $display("tb: FAIL shard %0d frame %0d: TX_ER asserted", SHARD, frames_received);
      errors++;
    end
    hex = "";
    for (int i = first; i < frame.size(); i++) hex = {hex, $sformatf("%02x", frame[i])};
    if (frame_error && allow_cut) hex = {hex, " CUT"};
    if (start) begin
      $fwrite(handle, "%0d %s\n", longint'(frame_start - zero_time), hex);
      $fflush(handle);
    end else begin
      early_time.push_back(frame_start);
      early_hex.push_back(hex);
    end
    frames_received++;
  endtask

  // Rebuild bytes: low nibble and TX_EN on the rising edge, high nibble
  // and TX_EN xor TX_ER on the falling edge
  always @(txc) begin
    logic rising;
    rising = txc;
    #(SAMPLE_DELAY);
    if (rising) begin
      low_nibble = txd;
      enable = tx_ctl;
    end else if (enable) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_error = 1'b0;
        frame = {};
        frame_start = $realtime - SAMPLE_DELAY - 4.0;
      end
      frame.push_back({txd, low_nibble});
      if (tx_ctl != enable) frame_error = 1'b1;
    end else if (in_frame) begin
      in_frame = 1'b0;
      finish_frame();
    end
  end

endmodule
