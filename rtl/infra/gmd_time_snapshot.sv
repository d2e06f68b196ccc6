// Local time snapshot into state_clk

module gmd_time_snapshot #(
  parameter int STALE_CYCLES = 90
) (
  input  logic tx_clk,
  input  logic [63:0] tx_local_time_ns,
  input  logic tx_local_time_valid,

  input  logic state_clk,
  input  logic state_rst,
  output logic [63:0] local_time_ns,
  output logic local_time_valid
);

  // The handshake flops take no reset, so either side keeps answering while
  // the other is in reset. A reset of tx_clk shows as a clear valid flag.
  logic request;
  logic request_at_tx;
  logic seen;
  logic seen_at_state;
  logic [64:0] held;

  initial begin
    request = 1'b0;
    seen = 1'b0;
    held = '0;
  end

  // Capture the time for each new request
  gmd_sync request_sync (.clk(tx_clk), .rst(1'b0), .d(request), .q(request_at_tx));

  always_ff @(posedge tx_clk) begin
    if (request_at_tx != seen) begin
      held <= {tx_local_time_valid, tx_local_time_ns};
      seen <= request_at_tx;
    end
  end

  // Copy the held time once acknowledged, then ask again
  gmd_sync seen_sync (.clk(state_clk), .rst(1'b0), .d(seen), .q(seen_at_state));

  logic [$clog2(STALE_CYCLES+1)-1:0] age;

  always_ff @(posedge state_clk) begin
    if (seen_at_state == request) request <= !request;
  end

  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      local_time_ns <= '0;
      local_time_valid <= 1'b0;
      age <= '0;
    end else if (seen_at_state == request) begin
      {local_time_valid, local_time_ns} <= held;
      age <= '0;
    end else if (age != $bits(age)'(STALE_CYCLES)) begin
      age <= age + 1'b1;
    end else begin
      local_time_valid <= 1'b0;
    end
  end

endmodule
