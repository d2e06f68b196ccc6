// Resets and table sweep of the output testbenches

// Resets, asserted at once and released on each clock
logic power_on_rst = 1'b1;
logic state_soft = 1'b0;
logic tx_soft = 1'b0;
logic state_rst;
logic tx_rst;

gmd_reset_sync state_reset_sync (.clk(state_clk), .rst_in(power_on_rst || state_soft), .rst_out(state_rst));
gmd_reset_sync tx_reset_sync (.clk(tx_clk), .rst_in(power_on_rst || tx_soft), .rst_out(tx_rst));

// Table sweep, shortened to SWEEP_CYCLES after every state reset
logic sweep_busy;
int   sweep_count;

always_ff @(posedge state_clk) begin
  if (state_rst) begin
    sweep_busy <= 1'b1;
    sweep_count <= SWEEP_CYCLES;
  end else if (sweep_count != 0) begin
    sweep_count <= sweep_count - 1;
  end else begin
    sweep_busy <= 1'b0;
  end
end
