// Per-domain counter bank

module gmd_counter_bank #(
  parameter int COUNT = 8,
  parameter logic [COUNT-1:0] WIDE_MASK = '0,
  parameter logic [COUNT-1:0] GAUGE_MASK = '0
) (
  input  logic clk,
  input  logic rst,

  input  logic [COUNT-1:0] increment,
  // Only wide and gauge entries read their amount
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNT-1:0][31:0] amount,
  /* verilator lint_on UNUSEDSIGNAL */

  // snapshot handshake, request from reg_clk, acknowledge back to it
  input  logic snapshot_request,
  output logic snapshot_acknowledge,

  // readout in reg_clk, valid once the acknowledge has crossed
  input  logic [7:0] read_index,
  output logic [31:0] read_data
);

  localparam int INDEX_BITS = $clog2(COUNT);
  localparam int PENDING_BITS = $clog2(COUNT + 2);

  // Gather strobes per counter between visits of the scan. A narrow entry
  // sees at most COUNT strobes between visits, so PENDING_BITS never wraps.
  wire [COUNT-1:0][31:0] pending;
  logic [COUNT-1:0] cleared;
  logic [INDEX_BITS-1:0] visit;
  logic [COUNT-1:0] visiting;

  always_comb begin
    visiting = '0;
    visiting[visit] = 1'b1;
  end

  for (genvar index = 0; index < COUNT; index++) begin : gather
    if (WIDE_MASK[index]) begin : wide
      logic [31:0] sum;

      always_ff @(posedge clk) begin
        if (rst || GAUGE_MASK[index]) sum <= '0;
        else if (visiting[index]) sum <= increment[index] ? amount[index] : 32'd0;
        else if (increment[index]) sum <= sum + amount[index];
      end

      assign pending[index] = sum;
    end else begin : narrow
      logic [PENDING_BITS-1:0] count;

      always_ff @(posedge clk) begin
        if (rst || GAUGE_MASK[index]) count <= '0;
        else if (visiting[index]) count <= PENDING_BITS'(increment[index]);
        else if (increment[index]) count <= count + 1'b1;
      end

      assign pending[index] = 32'(count);
    end
  end

  // Fold one counter a cycle into the counter RAM, in two steps: take the
  // pending count and read the RAM, then add and write back. A reset marks
  // every entry cleared, so its next visit writes the pending count alone.
  logic [31:0] counter [COUNT];
  logic [31:0] visited_pending;
  logic [31:0] visited_amount;
  logic [31:0] stored;
  logic [31:0] total;
  logic [INDEX_BITS-1:0] folding;
  logic fold_cleared;

  // Sample every gauge together when a pass starts, so a value split over
  // two entries (local time) stays whole
  logic [COUNT-1:0][31:0] gauge_hold;
  logic copy_start;

  for (genvar index = 0; index < COUNT; index++) begin : hold
    if (GAUGE_MASK[index]) begin : gauge
      always_ff @(posedge clk) if (copy_start) gauge_hold[index] <= amount[index];
    end else begin : none
      assign gauge_hold[index] = '0;
    end
  end

  always_comb begin
    visited_pending = '0;
    visited_amount = '0;
    for (int index = 0; index < COUNT; index++) begin
      if (visiting[index]) visited_pending = pending[index];
      if (visiting[index] && GAUGE_MASK[index]) visited_amount = gauge_hold[index];
    end
  end

  logic [31:0] fold_pending;
  logic [31:0] fold_amount;

  always_ff @(posedge clk) begin
    visit <= visit == INDEX_BITS'(COUNT - 1) ? '0 : visit + 1'b1;
    folding <= visit;
    fold_pending <= visited_pending;
    fold_amount <= visited_amount;
    fold_cleared <= cleared[visit];
    stored <= counter[visit];
    if (rst) cleared <= '1;
    else cleared <= cleared & ~visiting;
  end

  assign total = (fold_cleared ? 32'd0 : stored) + fold_pending;

  always_ff @(posedge clk) begin
    counter[folding] <= total;
  end

  // Copy each counter as the scan passes it, one full pass per request. The
  // handshake flops take no reset, so a domain reset neither loses nor
  // repeats a handshake.
  logic [31:0] snapshot [COUNT];
  logic request_here;
  logic seen;
  logic target;
  logic [INDEX_BITS:0] copy_left;
  logic copy_mark;
  logic fold_copy;

  initial begin
    visit = '0;
    seen = 1'b0;
    copy_left = '0;
    fold_copy = 1'b0;
    for (int index = 0; index < COUNT; index++) snapshot[index] = '0;
  end

  gmd_sync request_sync (.clk(clk), .rst(1'b0), .d(snapshot_request), .q(request_here));

  assign copy_mark = copy_left != '0;
  assign copy_start = !copy_mark && !fold_copy && request_here != seen;

  always_ff @(posedge clk) begin
    fold_copy <= copy_mark;
    if (copy_start) begin
      copy_left <= (INDEX_BITS + 1)'(COUNT);
      target <= request_here;
    end else if (copy_mark) begin
      copy_left <= copy_left - 1'b1;
    end
    if (fold_copy && !copy_mark) seen <= target;
  end

  always_ff @(posedge clk) begin
    if (fold_copy) snapshot[folding] <= GAUGE_MASK[folding] ? fold_amount : total;
  end

  assign snapshot_acknowledge = seen;

  // Select the requested entry for reg_clk
  assign read_data = read_index < 8'(COUNT) ? snapshot[read_index[INDEX_BITS-1:0]] : 32'd0;

endmodule
