// Pulse crossing by toggle handshake

module gmd_pulse_sync (
  input  logic power_on_rst,

  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_init;
  logic dst_init;
  logic src_toggle;
  logic dst_seen;
  logic toggle_at_dst;
  logic seen_at_src;

  // Release the power-up reset on each clock
  gmd_reset_sync src_init_sync (.clk(src_clk), .rst_in(power_on_rst), .rst_out(src_init));
  gmd_reset_sync dst_init_sync (.clk(dst_clk), .rst_in(power_on_rst), .rst_out(dst_init));

  // Flip the level for each pulse taken. A pulse that comes while busy is
  // dropped, so the sender must wait or count it.
  always_ff @(posedge src_clk or posedge src_init) begin
    if (src_init) src_toggle <= 1'b0;
    else if (!src_rst && src_pulse && !src_busy) src_toggle <= !src_toggle;
  end

  assign src_busy = src_toggle != seen_at_src;

  // Cross the level, which changes once per handshake
  gmd_sync toggle_sync (
    .clk(dst_clk), .rst(dst_init), .d(src_toggle), .q(toggle_at_dst)
  );

  // Turn each level change into one cycle. A destination reset absorbs a
  // change in flight so that no stale pulse comes out after it.
  always_ff @(posedge dst_clk or posedge dst_init) begin
    if (dst_init) begin
      dst_seen <= 1'b0;
      dst_pulse <= 1'b0;
    end else begin
      dst_seen <= toggle_at_dst;
      dst_pulse <= !dst_rst && toggle_at_dst != dst_seen;
    end
  end

  // Return the seen level, which closes the handshake
  gmd_sync acknowledge_sync (
    .clk(src_clk), .rst(src_init), .d(dst_seen), .q(seen_at_src)
  );

endmodule
