// Four-state reset check of gmd_top

`timescale 1ns / 1ps

module tb_fourstate;

  // Simulated time after the last reset release that every control output must hold 0 or 1
  parameter real SETTLE_US = 25.0;
  parameter real LIMIT_US = 400.0;

  reg osc_25m = 1'b0;
  reg board_reset_n = 1'b0;
  reg [3:0] in_rxc = 4'h0;

  wire irq_n, spi_miso, mdc, mdio, sram_clk;
  wire sram_we_n, sram_adv_ld_n, sram_cen_n, sram_oe_n, sram_ce1_n;
  wire sram_ce2, sram_ce3_n, sram_zz, sram_mode;
  wire [2:0] led;
  wire [7:0] phy_reset_n, sram_bw_n;
  wire [3:0] in_txc, in_tx_ctl, out_txc, out_tx_ctl;
  wire [15:0] in_txd, out_txd;
  wire [19:0] sram_a;
  wire [71:0] sram_dq;

  pullup (mdio);

  always #20.0 osc_25m = ~osc_25m;

  // Run each receive clock at its own phase and a slightly different period
  always #4.000 in_rxc[0] = ~in_rxc[0];
  always #4.001 in_rxc[1] = ~in_rxc[1];
  always #3.999 in_rxc[2] = ~in_rxc[2];
  always #4.002 in_rxc[3] = ~in_rxc[3];

  gmd_top dut (
    .osc_25m(osc_25m),
    .board_reset_n(board_reset_n),
    .pps(1'b0),
    .irq_n(irq_n),
    .led(led),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .in_rxc(in_rxc),
    .in_rx_ctl(4'h0),
    .in_rxd(16'h0),
    .in_txc(in_txc),
    .in_tx_ctl(in_tx_ctl),
    .in_txd(in_txd),
    .out_txc(out_txc),
    .out_tx_ctl(out_tx_ctl),
    .out_txd(out_txd),
    .out_rxc(4'h0),
    .out_rx_ctl(4'h0),
    .out_rxd(16'h0),
    .mdc(mdc),
    .mdio(mdio),
    .phy_reset_n(phy_reset_n),
    .sram_clk(sram_clk),
    .sram_a(sram_a),
    .sram_dq(sram_dq),
    .sram_we_n(sram_we_n),
    .sram_adv_ld_n(sram_adv_ld_n),
    .sram_cen_n(sram_cen_n),
    .sram_oe_n(sram_oe_n),
    .sram_ce1_n(sram_ce1_n),
    .sram_bw_n(sram_bw_n),
    .sram_ce2(sram_ce2),
    .sram_ce3_n(sram_ce3_n),
    .sram_zz(sram_zz),
    .sram_mode(sram_mode)
  );

  gmd_sram_model sram (
    .clk(sram_clk),
    .a(sram_a),
    .dq(sram_dq),
    .we_n(sram_we_n),
    .adv_ld_n(sram_adv_ld_n),
    .cen_n(sram_cen_n),
    .oe_n(sram_oe_n),
    .ce1_n(sram_ce1_n),
    .bw_n(sram_bw_n),
    .ce2(sram_ce2),
    .ce3_n(sram_ce3_n),
    .zz(sram_zz),
    .mode(sram_mode)
  );

  // Gather the control outputs, and the data buses that are driven all the time
  wire [3:0] control_scalars = {irq_n, mdc, sram_clk, sram_we_n};
  wire [5:0] sram_controls = {sram_adv_ld_n, sram_cen_n, sram_oe_n, sram_ce1_n, sram_ce2, sram_ce3_n};
  wire [1:0] sram_modes = {sram_zz, sram_mode};
  wire [46:0] controls = {control_scalars, sram_controls, sram_modes, led, phy_reset_n, sram_bw_n,
                          in_txc, in_tx_ctl, out_txc, out_tx_ctl};
  wire [51:0] data_outputs = {in_txd, out_txd, sram_a};

  // Resets of every domain, taken from the design by name
  wire [7:0] resets = {dut.power_on_rst, dut.reg_rst, dut.state_rst, dut.tx_rst, dut.rx_rst};

  integer errors = 0;
  integer samples = 0;
  real released_at = -1.0;

  // Count an unknown sample and show the first few
  `define CHECK_KNOWN(name, value) \
    if (^(value) === 1'bx) begin \
      errors = errors + 1; \
      if (errors <= 20) $display("fourstate: FAIL %0t ns: %0s = %b", $time, name, value); \
    end

  // Sample every output each nanosecond once the resets are released
  always #1.0 begin
    if (released_at >= 0.0) begin
      samples = samples + 1;
      if (^controls === 1'bx) begin
        `CHECK_KNOWN("irq/mdc/clk/we", control_scalars)
        `CHECK_KNOWN("sram controls", sram_controls)
        `CHECK_KNOWN("sram zz/mode", sram_modes)
        `CHECK_KNOWN("led", led)
        `CHECK_KNOWN("phy_reset_n", phy_reset_n)
        `CHECK_KNOWN("sram_bw_n", sram_bw_n)
        `CHECK_KNOWN("in_txc", in_txc)
        `CHECK_KNOWN("in_tx_ctl", in_tx_ctl)
        `CHECK_KNOWN("out_txc", out_txc)
        `CHECK_KNOWN("out_tx_ctl", out_tx_ctl)
      end

      // Data buses must be known while their enables are low, and they are never enabled here
      `CHECK_KNOWN("txd/sram_a", data_outputs)

      // MISO may float only while chip select is high
      if (spi_miso === 1'bx) begin
        errors = errors + 1;
        $display("fourstate: FAIL %0t ns: spi_miso = x", $time);
      end
    end
  end

  initial begin
    $display("fourstate: board reset asserted");
    #500.0;
    board_reset_n = 1'b1;
    $display("fourstate: board reset released at %0t ns", $time);

    // Wait for every domain to leave reset with known values
    while (resets !== 8'h00) begin
      if ($realtime > LIMIT_US * 1000.0) begin
        $display("fourstate: FAIL resets not released by %0.1f us: power_on reg state tx rx[3:0] = %b",
                 LIMIT_US, resets);
        $display("fourstate: 0 passed, 1 failed");
        $finish;
      end
      #100.0;
    end
    released_at = $realtime;
    $display("fourstate: last reset released at %0.3f us", released_at / 1000.0);

    // Watch for a reset that comes back during the check
    repeat (10) begin
      #(SETTLE_US * 100.0);
      if (resets !== 8'h00) begin
        errors = errors + 1;
        $display("fourstate: FAIL reset asserted again at %0t ns: %b", $time, resets);
      end
      $display("fourstate: %0.1f us after release, %0d samples, %0d unknown", ($realtime - released_at) / 1000.0,
               samples, errors);
    end

    $display("fourstate: led %b phy_reset_n %b irq_n %b sram_zz %b sram_mode %b spi_miso %b",
             led, phy_reset_n, irq_n, sram_zz, sram_mode, spi_miso);
    if (errors == 0 && samples > 0) begin
      $display("fourstate: PASS every control output known for %0.1f us after the last reset release",
               SETTLE_US);
      $display("fourstate: 1 passed, 0 failed");
    end else begin
      $display("fourstate: FAIL %0d unknown samples of %0d", errors, samples);
      $display("fourstate: 0 passed, 1 failed");
    end
    $finish;
  end

endmodule
