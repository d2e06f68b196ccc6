// Host interface

module gmd_host
  import gmd_config_pkg::*;
(
  input  logic power_on_rst,
  input  logic shadow_fill_rst,
  output logic shadow_filled,

  // register clock, SPI and MDIO
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic spi_miso_oe,
  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in,

  // reset control and status in reg_clk
  output logic [5:0] domain_reset_request,
  input  logic [3:0] rx_clock_present,
  input  logic [3:0] rx_in_reset,
  input  logic state_in_reset,
  input  logic tx_in_reset,
  input  logic tx_pll_locked,
  input  logic state_pll_locked,

  // receive domains
  input  logic [3:0] rx_clk,
  output rx_config_t [3:0] rx_config,

  // state domain
  input  logic state_clk,
  input  logic state_rst,
  output state_config_t state_config,
  output logic shard_write,
  output logic [15:0] shard_write_index,
  output logic [1:0] shard_write_data,
  input  logic sweep_busy,

  // transmit and time-base domain
  input  logic tx_clk,
  output tx_config_t tx_config,
  output logic seconds_load,
  input  logic local_time_valid,
  input  logic seconds_armed,
  input  logic [31:0] pps_step,
  input  logic [31:0] pps_count,
  input  logic pps_update,

  // counter banks: 0 to 3 rx, 4 state, 5 tx
  output logic [SNAPSHOT_DOMAINS-1:0] snapshot_request,
  input  logic [SNAPSHOT_DOMAINS-1:0] snapshot_acknowledge,
  output logic [7:0] counter_read_index,
  input  logic [SNAPSHOT_DOMAINS-1:0][31:0] counter_read_data
);

  // Release the power-up reset on every clock that holds a shadow or a copy
  logic shadow_rst;
  logic state_power_on;
  logic tx_power_on;
  logic [3:0] rx_power_on;

  gmd_reset_sync shadow_reset_sync (.clk(reg_clk), .rst_in(power_on_rst), .rst_out(shadow_rst));
  gmd_reset_sync state_power_on_sync (.clk(state_clk), .rst_in(power_on_rst), .rst_out(state_power_on));
  gmd_reset_sync tx_power_on_sync (.clk(tx_clk), .rst_in(power_on_rst), .rst_out(tx_power_on));

  // SPI slave
  logic bus_write;
  logic bus_read;
  logic [14:0] bus_address;
  logic [31:0] bus_write_data;
  logic bus_read_valid;
  logic [31:0] bus_read_data;

  gmd_spi_slave spi (
    .clk(reg_clk),
    .rst(reg_rst),
    .spi_sclk,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .spi_miso_oe,
    .bus_write,
    .bus_read,
    .bus_address,
    .bus_write_data,
    .bus_read_valid,
    .bus_read_data
  );

  // Bring status into reg_clk
  logic local_time_valid_here;
  logic sweep_busy_here;
  logic seconds_armed_here;
  logic tx_pll_locked_here;
  logic state_pll_locked_here;
  logic pps_update_here;
  logic pps_update_last;
  logic [31:0] pps_step_here;
  logic [31:0] pps_count_here;

  gmd_sync #(.WIDTH(6)) status_sync (
    .clk(reg_clk), .rst(1'b0),
    .d({local_time_valid, sweep_busy, seconds_armed, tx_pll_locked, state_pll_locked, pps_update}),
    .q({local_time_valid_here, sweep_busy_here, seconds_armed_here, tx_pll_locked_here,
        state_pll_locked_here, pps_update_here})
  );

  // Copy the PPS step and count once their update flag has crossed. They
  // change at most once a PPS edge, and sit at zero through a tx reset.
  always_ff @(posedge reg_clk) begin
    pps_update_last <= pps_update_here;
    if (shadow_rst) begin
      pps_step_here <= '0;
      pps_count_here <= '0;
    end else if (pps_update_here != pps_update_last || tx_in_reset) begin
      pps_step_here <= pps_step;
      pps_count_here <= pps_count;
    end
  end

  // Register file
  logic [3:0] rx_word_valid;
  logic [3:0] rx_word_ready;
  logic [3:0][35:0] rx_word_data;
  logic state_word_valid;
  logic state_word_ready;
  logic [34:0] state_word_data;
  logic tx_word_valid;
  logic tx_word_ready;
  logic [38:0] tx_word_data;
  logic shard_valid;
  logic shard_ready;
  logic [17:0] shard_data;
  logic mdio_start;
  logic mdio_read;
  logic [4:0] mdio_phy;
  logic [4:0] mdio_register;
  logic [15:0] mdio_write_data;
  logic mdio_busy;
  logic [15:0] mdio_read_data;

  gmd_regfile registers (
    .clk(reg_clk),
    .rst(reg_rst),
    .shadow_rst,
    .shadow_fill_rst,
    .filled(shadow_filled),
    .bus_write,
    .bus_read,
    .bus_address,
    .bus_write_data,
    .bus_read_valid,
    .bus_read_data,
    .local_time_valid(local_time_valid_here),
    .sweep_busy(sweep_busy_here),
    .tx_pll_locked(tx_pll_locked_here),
    .state_pll_locked(state_pll_locked_here),
    .rx_clock_present,
    .rx_in_reset,
    .state_in_reset,
    .tx_in_reset,
    .seconds_armed(seconds_armed_here),
    .pps_step(pps_step_here),
    .pps_count(pps_count_here),
    .domain_reset_request,
    .rx_word_valid,
    .rx_word_ready,
    .rx_word_data,
    .state_word_valid,
    .state_word_ready,
    .state_word_data,
    .tx_word_valid,
    .tx_word_ready,
    .tx_word_data,
    .shard_valid,
    .shard_ready,
    .shard_data,
    .mdio_start,
    .mdio_read,
    .mdio_phy,
    .mdio_register,
    .mdio_write_data,
    .mdio_busy,
    .mdio_read_data,
    .snapshot_request,
    .snapshot_acknowledge,
    .counter_read_index,
    .counter_read_data
  );

  // MDIO master
  gmd_mdio mdio (
    .clk(reg_clk),
    .rst(reg_rst),
    .start(mdio_start),
    .read(mdio_read),
    .phy_address(mdio_phy),
    .register_address(mdio_register),
    .write_data(mdio_write_data),
    .busy(mdio_busy),
    .read_data(mdio_read_data),
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in
  );

  // Deliver each receive line's words into its own copy
  for (genvar line = 0; line < 4; line++) begin : rx_delivery
    logic word_valid;
    logic [35:0] word;

    gmd_reset_sync power_on_sync (.clk(rx_clk[line]), .rst_in(power_on_rst), .rst_out(rx_power_on[line]));

    gmd_word_link #(.WIDTH(36)) link (
      .src_clk(reg_clk),
      .src_valid(rx_word_valid[line]),
      .src_ready(rx_word_ready[line]),
      .src_data(rx_word_data[line]),
      .dst_clk(rx_clk[line]),
      .dst_enable(1'b1),
      .dst_valid(word_valid),
      .dst_data(word)
    );

    rx_config_t copy;
    logic [31:0] offset_low;

    // Stage the offset's low word until its high word arrives
    always_ff @(posedge rx_clk[line]) begin
      if (rx_power_on[line]) begin
        copy <= rx_config_reset(line);
        offset_low <= '0;
      end else if (word_valid) begin
        copy <= rx_apply(copy, word[35:32], word[31:0], offset_low);
        if (word[35:32] == 4'(RX_WORD_OFFSET_LO)) offset_low <= word[31:0];
      end
    end

    assign rx_config[line] = copy;
  end

  // Deliver the state words
  logic state_valid;
  logic [34:0] state_delivered;

  gmd_word_link #(.WIDTH(35)) state_link (
    .src_clk(reg_clk),
    .src_valid(state_word_valid),
    .src_ready(state_word_ready),
    .src_data(state_word_data),
    .dst_clk(state_clk),
    .dst_enable(1'b1),
    .dst_valid(state_valid),
    .dst_data(state_delivered)
  );

  always_ff @(posedge state_clk) begin
    if (state_power_on) state_config <= STATE_CONFIG_RESET;
    else if (state_valid) state_config <= state_apply(state_config, state_delivered[34:32], state_delivered[31:0]);
  end

  // Deliver the shard-table writes while the state domain is out of reset
  logic shard_arrived;
  logic [17:0] shard_word;

  gmd_word_link #(.WIDTH(18)) shard_link (
    .src_clk(reg_clk),
    .src_valid(shard_valid),
    .src_ready(shard_ready),
    .src_data(shard_data),
    .dst_clk(state_clk),
    .dst_enable(!state_rst),
    .dst_valid(shard_arrived),
    .dst_data(shard_word)
  );

  assign shard_write = shard_arrived;
  assign shard_write_index = shard_word[17:2];
  assign shard_write_data = shard_word[1:0];

  // Deliver the tx words, and load the time base after a fresh TIME_SECONDS
  logic tx_valid;
  logic [38:0] tx_delivered;

  gmd_word_link #(.WIDTH(39)) tx_link (
    .src_clk(reg_clk),
    .src_valid(tx_word_valid),
    .src_ready(tx_word_ready),
    .src_data(tx_word_data),
    .dst_clk(tx_clk),
    .dst_enable(1'b1),
    .dst_valid(tx_valid),
    .dst_data(tx_delivered)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_power_on) begin
      tx_config <= TX_CONFIG_RESET;
      seconds_load <= 1'b0;
    end else begin
      if (tx_valid) tx_config <= tx_apply(tx_config, tx_delivered[37:32], tx_delivered[31:0]);
      seconds_load <= tx_valid && tx_delivered[38];
    end
  end

endmodule
