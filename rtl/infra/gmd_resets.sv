// Reset generation

module gmd_resets #(
  parameter int REG_CYCLES_PER_US = 30,
  parameter int POWER_ON_CYCLES = 64
) (
  input  logic board_rst_n,
  input  logic tx_pll_locked,
  input  logic state_pll_locked,

  input  logic reg_clk,
  input  logic state_clk,
  input  logic tx_clk,
  input  logic [3:0] rx_clk,

  // DOMAIN_RESET bits, one reg_clk cycle: 3:0 rx, 4 state, 5 tx
  input  logic [5:0] domain_reset_request,

  // register shadow filled with reset values, in reg_clk
  input  logic shadow_filled,

  output logic power_on_rst,
  output logic shadow_fill_rst,
  output logic reg_rst,
  output logic state_rst,
  output logic table_rst,
  output logic tx_rst,
  output logic [3:0] rx_rst,

  // status in reg_clk
  output logic [3:0] rx_clock_present,
  output logic [3:0] rx_in_reset,
  output logic state_in_reset,
  output logic tx_in_reset
);

  // Hold power-up reset until both PLLs lock, then count it out on reg_clk.
  // The register shadow fills meanwhile, and the reset lasts until it is
  // full, so the register bus takes an access as soon as reg_clk leaves reset.
  logic clocks_bad;
  logic power_on_hold;
  logic [$clog2(POWER_ON_CYCLES+1)-1:0] power_on_count;

  assign clocks_bad = !board_rst_n || !tx_pll_locked || !state_pll_locked;

  gmd_reset_sync power_on_sync (.clk(reg_clk), .rst_in(clocks_bad), .rst_out(power_on_hold));

  always_ff @(posedge reg_clk or posedge clocks_bad) begin
    if (clocks_bad) begin
      power_on_count <= '0;
      power_on_rst <= 1'b1;
    end else if (power_on_hold) begin
      power_on_count <= '0;
      power_on_rst <= 1'b1;
    end else if (power_on_count != POWER_ON_CYCLES[$bits(power_on_count)-1:0]) begin
      power_on_count <= power_on_count + 1'b1;
      power_on_rst <= 1'b1;
    end else begin
      power_on_rst <= !shadow_filled;
    end
  end

  assign shadow_fill_rst = power_on_hold;

  gmd_reset_sync reg_reset_sync (.clk(reg_clk), .rst_in(power_on_rst), .rst_out(reg_rst));

  // Stretch each soft reset to 1 us on reg_clk
  localparam int SOFT_BITS = $clog2(REG_CYCLES_PER_US + 1);

  logic [5:0][SOFT_BITS-1:0] soft_count;
  logic [5:0] soft_reset;

  always_ff @(posedge reg_clk) begin
    for (int domain = 0; domain < 6; domain++) begin
      if (reg_rst) begin
        soft_count[domain] <= '0;
        soft_reset[domain] <= 1'b0;
      end else if (domain_reset_request[domain]) begin
        soft_count[domain] <= SOFT_BITS'(REG_CYCLES_PER_US - 1);
        soft_reset[domain] <= 1'b1;
      end else if (soft_count[domain] != '0) begin
        soft_count[domain] <= soft_count[domain] - 1'b1;
      end else begin
        soft_reset[domain] <= 1'b0;
      end
    end
  end

  // Divide each receive clock by 16 for the presence check
  logic [3:0] rx_divided;
  logic [3:0] rx_divided_at_reg;
  logic [3:0] rx_divided_last;
  logic [3:0][SOFT_BITS-1:0] absent_count;

  for (genvar line = 0; line < 4; line++) begin : rx_divider
    logic [2:0] prescale;
    logic toggle;

    // Start from a known state, since this divider must run before any reset
    initial begin
      prescale = 3'd0;
      toggle = 1'b0;
    end

    always_ff @(posedge rx_clk[line]) begin
      prescale <= prescale + 1'b1;
      if (prescale == 3'd7) toggle <= !toggle;
    end

    assign rx_divided[line] = toggle;
  end

  gmd_sync #(.WIDTH(4)) rx_divided_sync (
    .clk(reg_clk), .rst(1'b0), .d(rx_divided), .q(rx_divided_at_reg)
  );

  // Declare a receive clock absent after 1 us without a toggle edge. A
  // reg_clk reset restarts the count but keeps the verdict, so that it never
  // resets a receive domain whose clock is running. Every flip-flop of the
  // check starts from a known value, because the verdict is used before the
  // first reg_clk reset.
  initial begin
    rx_clock_present = 4'd0;
    rx_divided_last = 4'd0;
    absent_count = '0;
  end

  always_ff @(posedge reg_clk) begin
    rx_divided_last <= rx_divided_at_reg;
    for (int line = 0; line < 4; line++) begin
      if (reg_rst) begin
        absent_count[line] <= '0;
      end else if (rx_divided_at_reg[line] != rx_divided_last[line]) begin
        absent_count[line] <= '0;
        rx_clock_present[line] <= 1'b1;
      end else if (absent_count[line] != SOFT_BITS'(REG_CYCLES_PER_US)) begin
        absent_count[line] <= absent_count[line] + 1'b1;
      end else begin
        rx_clock_present[line] <= 1'b0;
      end
    end
  end

  // Assert each domain reset at once and release it on its own clock
  logic state_reset_in;
  logic tx_reset_in;
  logic [3:0] rx_reset_in;

  assign state_reset_in = power_on_rst || soft_reset[4];
  assign tx_reset_in = power_on_rst || soft_reset[5];

  gmd_reset_sync state_reset_sync (.clk(state_clk), .rst_in(state_reset_in), .rst_out(state_rst));

  // The shard table is loaded by the host and kept through a state reset,
  // so only the power-up reset sweeps it
  gmd_reset_sync table_reset_sync (.clk(state_clk), .rst_in(power_on_rst), .rst_out(table_rst));

  gmd_reset_sync tx_reset_sync (.clk(tx_clk), .rst_in(tx_reset_in), .rst_out(tx_rst));

  for (genvar line = 0; line < 4; line++) begin : rx_reset
    assign rx_reset_in[line] = power_on_rst || soft_reset[line] || !rx_clock_present[line];

    gmd_reset_sync sync (.clk(rx_clk[line]), .rst_in(rx_reset_in[line]), .rst_out(rx_rst[line]));
  end

  // Report each domain reset back in reg_clk
  gmd_sync #(.WIDTH(6), .RESET_VALUE(6'h3F)) in_reset_sync (
    .clk(reg_clk), .rst(1'b0),
    .d({tx_rst, state_rst, rx_rst}),
    .q({tx_in_reset, state_in_reset, rx_in_reset})
  );

endmodule
