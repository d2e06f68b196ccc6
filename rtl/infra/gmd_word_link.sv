// Held-word handshake crossing

module gmd_word_link #(
  parameter int WIDTH = 32
) (
  input  logic src_clk,
  input  logic src_valid,
  output logic src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic dst_clk,
  input  logic dst_enable,
  output logic dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // The word stays in the source register until the acknowledge returns, so
  // the destination may sample it as a bus. No flop here takes a reset,
  // because a reset of either side must neither drop nor repeat a word.
  logic request;
  logic request_at_dst;
  logic seen;
  logic seen_at_src;
  logic [WIDTH-1:0] held;

  initial begin
    request = 1'b0;
    seen = 1'b0;
    held = '0;
  end

  // Load a word and flip the request
  assign src_ready = request == seen_at_src;

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held <= src_data;
      request <= !request;
    end
  end

  gmd_sync request_sync (.clk(dst_clk), .rst(1'b0), .d(request), .q(request_at_dst));

  // Take the word once, then acknowledge
  always_ff @(posedge dst_clk) begin
    dst_valid <= 1'b0;
    if (dst_enable && request_at_dst != seen) begin
      seen <= request_at_dst;
      dst_valid <= 1'b1;
    end
  end

  assign dst_data = held;

  gmd_sync seen_sync (.clk(src_clk), .rst(1'b0), .d(seen), .q(seen_at_src));

endmodule
