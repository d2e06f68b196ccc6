// Host interface testbench

module tb_host;
  timeunit 1ps;
  timeprecision 1ps;

  import gmd_config_pkg::*;

  integer checks = 0;
  integer failures = 0;

  task automatic check(input string name, input logic condition);
    checks = checks + 1;
    if (condition) begin
      $display("pass %s", name);
    end else begin
      failures = failures + 1;
      $display("FAIL %s", name);
    end
  endtask

  // Clocks from the PLL models, receive clocks at slightly different rates
  logic osc_clk = 1'b0;
  always #20000 osc_clk = ~osc_clk;

  logic tx_clk, state_clk, sram_clk, reg_clk, tx_pll_locked, state_pll_locked;

  gmd_clocks clocks (
    .osc_clk, .tx_clk, .state_clk, .sram_clk, .reg_clk, .tx_pll_locked, .state_pll_locked
  );

  logic [3:0] rx_clk = '0;
  logic [3:0] rx_run = '1;
  for (genvar line = 0; line < 4; line++) begin : rx_source
    always begin
      #(4000 + line);
      if (rx_run[line]) rx_clk[line] = ~rx_clk[line];
    end
  end

  // Resets
  logic board_rst_n = 1'b0;
  logic [5:0] domain_reset_request;
  logic power_on_rst, reg_rst, state_rst, table_rst, tx_rst;
  logic [3:0] rx_rst;
  logic [3:0] rx_clock_present, rx_in_reset;
  logic state_in_reset, tx_in_reset;
  logic shadow_fill_rst, shadow_filled;
  logic force_reg_reset = 1'b0;

  gmd_resets resets (
    .board_rst_n, .tx_pll_locked, .state_pll_locked,
    .reg_clk, .state_clk, .tx_clk, .rx_clk,
    .domain_reset_request, .shadow_filled,
    .power_on_rst, .shadow_fill_rst, .reg_rst, .state_rst, .table_rst, .tx_rst, .rx_rst,
    .rx_clock_present, .rx_in_reset, .state_in_reset, .tx_in_reset
  );

  // SPI and MDIO pins
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso, spi_miso_oe;
  logic mdc, mdio_out, mdio_oe;
  logic phy_drive = 1'b0;
  logic phy_bit = 1'b1;
  wire  mdio_line = mdio_oe ? mdio_out : (phy_drive ? phy_bit : 1'b1);

  // Configuration outputs
  rx_config_t [3:0] rx_config;
  state_config_t state_config;
  tx_config_t tx_config;
  logic shard_write;
  logic [15:0] shard_write_index;
  logic [1:0] shard_write_data;
  logic seconds_load;

  // Counter banks
  logic [5:0] snapshot_request, snapshot_acknowledge;
  logic [7:0] counter_read_index;
  logic [5:0][31:0] counter_read_data;
  logic [3:0][RX_COUNTERS-1:0] rx_increment = '0;
  logic [STATE_COUNTERS-1:0] state_increment = '0;
  logic [STATE_COUNTERS-1:0][31:0] state_amount = '0;
  logic [TX_COUNTERS-1:0][31:0] tx_amount;
  logic [63:0] fake_time;

  gmd_host host (
    .power_on_rst, .shadow_fill_rst, .shadow_filled,
    .reg_clk, .reg_rst(reg_rst || force_reg_reset),
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_line),
    .domain_reset_request,
    .rx_clock_present, .rx_in_reset, .state_in_reset, .tx_in_reset,
    .tx_pll_locked, .state_pll_locked,
    .rx_clk, .rx_config,
    .state_clk, .state_rst, .state_config,
    .shard_write, .shard_write_index, .shard_write_data,
    .sweep_busy(1'b0),
    .tx_clk, .tx_config, .seconds_load,
    .local_time_valid(1'b1), .seconds_armed(1'b0),
    .pps_step(32'hFFFF_FFF0), .pps_count(32'd7), .pps_update(1'b0),
    .snapshot_request, .snapshot_acknowledge, .counter_read_index, .counter_read_data
  );

  for (genvar line = 0; line < 4; line++) begin : rx_bank
    gmd_counter_bank #(.COUNT(RX_COUNTERS)) bank (
      .clk(rx_clk[line]), .rst(rx_rst[line]),
      .increment(rx_increment[line]), .amount('0),
      .snapshot_request(snapshot_request[line]), .snapshot_acknowledge(snapshot_acknowledge[line]),
      .read_index(counter_read_index), .read_data(counter_read_data[line])
    );
  end

  gmd_counter_bank #(
    .COUNT(STATE_COUNTERS), .WIDE_MASK(STATE_WIDE_MASK), .GAUGE_MASK(STATE_GAUGE_MASK)
  ) state_bank (
    .clk(state_clk), .rst(state_rst),
    .increment(state_increment), .amount(state_amount),
    .snapshot_request(snapshot_request[DOMAIN_STATE]),
    .snapshot_acknowledge(snapshot_acknowledge[DOMAIN_STATE]),
    .read_index(counter_read_index), .read_data(counter_read_data[DOMAIN_STATE])
  );

  // Step the sampled time by just over 2^31 a cycle, so the low word wraps
  // every other cycle and a torn sample of the two words shows
  localparam logic [63:0] FAKE_START = 64'h1_0000_0000;
  localparam logic [63:0] FAKE_STEP = 64'h8000_0008;

  always_ff @(posedge tx_clk) fake_time <= tx_rst ? FAKE_START : fake_time + FAKE_STEP;

  always_comb begin
    tx_amount = '0;
    tx_amount[TX_LOCAL_TIME_LO] = fake_time[31:0];
    tx_amount[TX_LOCAL_TIME_HI] = fake_time[63:32];
  end

  gmd_counter_bank #(.COUNT(TX_COUNTERS), .GAUGE_MASK(TX_GAUGE_MASK)) tx_bank (
    .clk(tx_clk), .rst(tx_rst),
    .increment('0), .amount(tx_amount),
    .snapshot_request(snapshot_request[DOMAIN_TX]),
    .snapshot_acknowledge(snapshot_acknowledge[DOMAIN_TX]),
    .read_index(counter_read_index), .read_data(counter_read_data[DOMAIN_TX])
  );

  // SPI master, mode 0 at 7.5 MHz
  localparam int SPI_HALF = 66_667;

  logic turnaround_clean;

  task automatic spi_transfer(input logic [15:0] command, input logic [31:0] data_out,
                              output logic [31:0] data_in);
    logic [55:0] frame;
    integer length;
    frame = {command, command[15] ? 40'd0 : {data_out, 8'd0}};
    length = command[15] ? 56 : 48;
    data_in = '0;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      spi_mosi = frame[55 - bit_index];
      #SPI_HALF;
      spi_sclk = 1'b1;
      if (bit_index >= 16 && bit_index < 24 && spi_miso !== 1'b0) turnaround_clean = 1'b0;
      if (bit_index >= 24) data_in = {data_in[30:0], spi_miso};
      #SPI_HALF;
      spi_sclk = 1'b0;
    end
    #SPI_HALF;
    spi_cs_n = 1'b1;
    #250_000;
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer({1'b0, address}, data, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_transfer({1'b1, address}, 32'd0, data);
  endtask

  // MDIO PHY model: answers reads with a fixed pattern and records writes
  logic [63:0] mdio_frame = '0;
  integer mdio_bits = 0;
  logic [4:0] phy_written_address;
  logic [4:0] phy_written_register;
  logic [15:0] phy_written_data;
  integer phy_writes = 0;
  localparam logic [15:0] PHY_READ_VALUE = 16'hA5C3;

  initial begin
    forever begin
      @(posedge mdc);
      mdio_frame = {mdio_frame[62:0], mdio_line};
      mdio_bits = mdio_bits + 1;
      // Start of frame after the preamble: 1, 1 then 0, 1
      if (mdio_frame[35:0] == {32'hFFFF_FFFF, 4'b0110} && mdio_frame[1:0] == 2'b10) begin
        // Let the addresses and the first turnaround bit pass, then drive
        repeat (11) @(posedge mdc);
        #100_000;
        phy_drive = 1'b1;
        phy_bit = 1'b0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
          @(posedge mdc);
          #150_000;
          phy_bit = PHY_READ_VALUE[bit_index];
        end
        @(posedge mdc);
        #150_000;
        phy_drive = 1'b0;
        mdio_frame = '0;
      end else if (mdio_frame[63:28] == {32'hFFFF_FFFF, 4'b0101} && mdio_frame[17:16] == 2'b10) begin
        phy_written_address = mdio_frame[27:23];
        phy_written_register = mdio_frame[22:18];
        phy_written_data = mdio_frame[15:0];
        phy_writes = phy_writes + 1;
        mdio_frame = '0;
      end
    end
  end

  // Record shard-table writes and time loads
  logic [17:0] shard_seen [$];
  integer seconds_loads = 0;

  always @(posedge state_clk) if (shard_write) shard_seen.push_back({shard_write_index, shard_write_data});
  always @(posedge tx_clk) if (seconds_load) seconds_loads = seconds_loads + 1;

  integer state_resets = 0;
  realtime state_reset_start;
  realtime state_reset_length;
  always @(posedge state_rst) begin
    state_resets = state_resets + 1;
    state_reset_start = $realtime;
  end
  always @(negedge state_rst) state_reset_length = $realtime - state_reset_start;

  // Count shard-table resets once the board is up
  logic board_up = 1'b0;
  logic table_reset_seen = 1'b0;
  integer table_resets_after_power_up = 0;
  always @(posedge state_clk) if (table_rst) table_reset_seen <= 1'b1;
  always @(posedge table_rst) if (board_up) table_resets_after_power_up = table_resets_after_power_up + 1;

  // Record every offset that line 0 runs with
  logic [63:0] line0_offsets [$];
  always @(posedge rx_clk[0])
    if (line0_offsets.size() == 0 || line0_offsets[$] != rx_config[0].offset)
      line0_offsets.push_back(rx_config[0].offset);

  // Measure the SRAM clock lag behind the state clock
  realtime state_rise;
  realtime sram_lag;
  always @(posedge state_clk) state_rise = $realtime;
  always @(posedge sram_clk) sram_lag = $realtime - state_rise;

  // Keep the expected configuration beside the design
  rx_config_t [3:0] rx_expected;
  logic [3:0][31:0] offset_low_expected = '0;
  state_config_t state_expected;
  tx_config_t tx_expected;

  task automatic write_rx(input int line, input logic [3:0] word, input logic [31:0] data);
    spi_write(15'h100 + 15'(32 * line) + 15'(word), data);
    rx_expected[line] = rx_apply(rx_expected[line], word, data, offset_low_expected[line]);
    if (word == 4'(RX_WORD_OFFSET_LO)) offset_low_expected[line] = data;
  endtask

  task automatic write_state(input logic [2:0] word, input logic [31:0] data);
    spi_write(15'h020 + 15'(word), data);
    state_expected = state_apply(state_expected, word, data);
  endtask

  task automatic write_tx(input int shard, input logic [2:0] word, input logic [31:0] data);
    spi_write(15'h200 + 15'(32 * shard) + 15'(word), data);
    tx_expected = tx_apply(tx_expected, {1'b0, 2'(shard), word}, data);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_snapshot(output logic [31:0] status);
    do spi_read(15'h002, status); while (status[0]);
  endtask

  function automatic logic configs_match();
    return rx_config == rx_expected && state_config == state_expected && tx_config == tx_expected;
  endfunction

  logic [31:0] value;
  logic [31:0] status;
  logic [63:0] sampled_time;

  initial begin
    turnaround_clean = 1'b1;
    for (int line = 0; line < 4; line++) rx_expected[line] = rx_config_reset(line);
    state_expected = STATE_CONFIG_RESET;
    tx_expected = TX_CONFIG_RESET;

    $display("host: waiting for the PLLs and the power-up reset");
    #2_000_000;
    board_rst_n = 1'b1;
    wait (!power_on_rst && !reg_rst);

    // Start the first access two reg_clk cycles after reg_rst falls
    $display("host: access right after the power-up reset");
    wait_reg(2);
    spi_write(15'h004, 32'hA5A5_0001);
    spi_read(15'h000, value);
    check("ID reads GMD1 in the first access after the power-up reset", value == 32'h474D_4431);
    spi_read(15'h004, value);
    check("SCRATCH written in the first access after the power-up reset reads back", value == 32'hA5A5_0001);

    wait (!state_rst && !tx_rst && rx_rst == '0);
    board_up = 1'b1;

    // Let the reset values reach every domain
    wait_reg(300);

    $display("host: register access");
    spi_read(15'h000, value);
    check("ID reads GMD1", value == 32'h474D_4431);
    spi_read(15'h7FFF, value);
    check("unmapped address reads DEADBEEF", value == 32'hDEAD_BEEF);
    spi_write(15'h004, 32'h1234_5678);
    spi_read(15'h004, value);
    check("SCRATCH write and read back", value == 32'h1234_5678);
    spi_read(15'h020, value);
    check("MERGE_WINDOW_US resets to 140", value == 32'd140);
    spi_read(15'h120, value);
    check("LINE_CONFIG of line 1 resets to 1", value == 32'd1);
    spi_read(15'h160, value);
    check("LINE_CONFIG of line 3 resets to 3", value == 32'd3);
    spi_read(15'h001, value);
    check("STATUS shows both PLLs locked and every receive clock present",
          value[3:2] == 2'b11 && value[7:4] == 4'hF && value[13:8] == 6'd0);
    check("reset values reach every domain", configs_match());
    check("sram_clk lags state_clk by 90 degrees", sram_lag > 2_770 && sram_lag < 2_790);

    $display("host: configuration delivery");
    write_state(3'd0, 32'd77);
    write_state(3'd4, 32'd150);
    spi_write(15'h023, 32'd900_000);
    state_expected.gap_timeout_us = 32'd500_000;
    spi_read(15'h023, value);
    check("GAP_TIMEOUT_US holds at 500,000", value == 32'd500_000);
    write_rx(1, 4'd1, 32'hCAFE_0001);
    write_rx(1, 4'd2, 32'h0000_0010);
    write_rx(1, 4'd5, 32'hE000_0101);
    write_rx(1, 4'd9, 32'h0001_4E20);
    write_tx(2, 3'd0, 32'h0000_0A0B);
    write_tx(2, 3'd1, 32'h0C0D_0E0F);
    write_tx(2, 3'd6, 32'h1388_1389);
    wait_reg(100);
    check("written values reach their domains", configs_match());
    spi_read(15'h129, value);
    check("GROUP_PORT reads back with its enable bit", value == 32'h0001_4E20);

    // Hold the state and tx domains in reset while their words change
    $display("host: state and tx resets during delivery");
    write_tx(3, 3'd4, 32'hC0A8_0001);
    force resets.soft_reset[5:4] = 2'b11;
    wait (state_rst && tx_rst);
    write_tx(3, 3'd5, 32'hEF00_0003);
    write_state(3'd2, 32'd31);
    write_state(3'd1, 32'd400);
    release resets.soft_reset[5:4];
    wait (!state_rst && !tx_rst);
    wait_reg(300);
    check("configuration written during state and tx resets arrives after them", configs_match());
    check("a reload after a tx reset loads no seconds", seconds_loads == 0);

    // Pulse both through DOMAIN_RESET
    state_resets = 0;
    spi_write(15'h003, 32'h30);
    wait_reg(300);
    check("DOMAIN_RESET pulses the state domain once", state_resets == 1);
    check("the soft reset lasts at least 1 us", state_reset_length >= 1_000_000 && state_reset_length < 1_200_000);
    check("configuration intact after DOMAIN_RESET", configs_match());
    check("the shard table is reset at power-up and by no state reset",
          table_reset_seen && !table_rst && table_resets_after_power_up == 0);

    // Cross the offset over 2^32, so that either word alone gives a far-off value
    $display("host: offset words");
    write_rx(0, 4'd1, 32'd1000);
    write_rx(0, 4'd2, 32'd1);
    wait_reg(100);
    line0_offsets.delete();
    write_rx(0, 4'd1, 32'hFFFF_F830);
    wait_reg(100);
    check("OFFSET_LO alone leaves the line's offset", rx_config[0].offset == 64'h1_0000_03E8);
    spi_read(15'h101, value);
    check("OFFSET_LO reads back the word written", value == 32'hFFFF_F830);
    spi_write(15'h003, 32'h01);
    wait (rx_rst[0]);
    wait (!rx_rst[0]);
    wait_reg(100);
    check("a reload before OFFSET_HI keeps the old offset", rx_config[0].offset == 64'h1_0000_03E8);
    @(posedge reg_clk);
    force_reg_reset = 1'b1;
    wait_reg(30);
    force_reg_reset = 1'b0;
    wait_reg(100);
    check("a reg_clk reset before OFFSET_HI keeps the old offset", rx_config[0].offset == 64'h1_0000_03E8);
    write_rx(0, 4'd2, 32'd0);
    wait_reg(100);
    check("OFFSET_HI delivers both words", rx_config[0].offset == 64'h0000_0000_FFFF_F830 && configs_match());
    check("line 0 never runs with half of an offset",
          line0_offsets.size() == 2 && line0_offsets[0] == 64'h1_0000_03E8
          && line0_offsets[1] == 64'h0000_0000_FFFF_F830);

    // Hold LIST_CAP to what one output queue can take
    $display("host: LIST_CAP limit");
    spi_write(15'h024, 32'd1000);
    state_expected.list_cap = 32'd253;
    spi_read(15'h024, value);
    check("LIST_CAP of 1000 reads back 253", value == 32'd253);
    wait_reg(100);
    check("LIST_CAP of 1000 is delivered as 253", state_config.list_cap == 32'd253 && configs_match());
    spi_write(15'h024, 32'd254);
    spi_read(15'h024, value);
    check("LIST_CAP of 254 reads back 253", value == 32'd253);
    write_state(3'd4, 32'd253);
    spi_read(15'h024, value);
    check("LIST_CAP of 253 is kept", value == 32'd253);
    write_state(3'd4, 32'd0);
    spi_read(15'h024, value);
    check("LIST_CAP of 0 is kept", value == 32'd0);
    write_state(3'd4, 32'd1);
    spi_read(15'h024, value);
    wait_reg(100);
    check("LIST_CAP of 1 is kept and delivered", value == 32'd1 && configs_match());

    // Reset reg_clk right after a write and again during delivery
    $display("host: reg_clk reset during delivery");
    write_tx(0, 3'd3, 32'h1111_2222);
    force_reg_reset = 1'b1;
    wait_reg(30);
    force_reg_reset = 1'b0;
    wait_reg(5);
    write_rx(3, 4'd0, 32'd2);
    write_rx(3, 4'd11, 32'h0001_0001);
    @(posedge reg_clk);
    force_reg_reset = 1'b1;
    wait_reg(30);
    force_reg_reset = 1'b0;
    spi_read(15'h000, value);
    check("read starting as the reg_clk reset ends", value == 32'h474D_4431);
    wait_reg(300);
    check("configuration intact after reg_clk resets", configs_match());
    spi_read(15'h004, value);
    check("shadow kept through a reg_clk reset", value == 32'h1234_5678);

    // Time seconds load
    $display("host: TIME_SECONDS");
    spi_write(15'h010, 32'd1_700_000_000);
    tx_expected.time_seconds = 32'd1_700_000_000;
    wait_reg(100);
    check("a TIME_SECONDS write loads once", seconds_loads == 1 && configs_match());
    spi_write(15'h003, 32'h20);
    wait (tx_rst);
    wait (!tx_rst);
    wait_reg(300);
    check("a tx reset reloads TIME_SECONDS without a load", seconds_loads == 1 && configs_match());

    // Shard-table stream with a state reset and a reg_clk reset in the middle
    $display("host: shard-table writes");
    spi_write(15'h030, 32'h0000_1230);
    spi_write(15'h031, 32'd1);
    spi_write(15'h031, 32'd2);
    spi_write(15'h003, 32'h10);
    spi_write(15'h031, 32'd3);
    spi_write(15'h031, 32'd0);
    @(posedge reg_clk);
    force_reg_reset = 1'b1;
    wait_reg(30);
    force_reg_reset = 1'b0;
    wait_reg(10);
    spi_write(15'h031, 32'd2);
    wait_reg(100);
    check("five shard writes arrive once each",
          shard_seen.size() == 5 && shard_seen[0] == {16'h1230, 2'd1} && shard_seen[1] == {16'h1231, 2'd2}
          && shard_seen[2] == {16'h1232, 2'd3} && shard_seen[3] == {16'h1233, 2'd0}
          && shard_seen[4] == {16'h1234, 2'd2});
    spi_read(15'h030, value);
    check("SHARD_INDEX advanced to 1235", value == 32'h1235);

    // Counter snapshot
    $display("host: counter snapshot");
    for (int count = 0; count < 5; count++) begin
      @(posedge rx_clk[0]);
      rx_increment[0][RX_FRAMES] <= 1'b1;
      @(posedge rx_clk[0]);
      rx_increment[0][RX_FRAMES] <= 1'b0;
    end
    for (int count = 0; count < 3; count++) begin
      @(posedge rx_clk[3]);
      rx_increment[3][RX_SNAPSHOT_MESSAGES] <= 1'b1;
      @(posedge rx_clk[3]);
      rx_increment[3][RX_SNAPSHOT_MESSAGES] <= 1'b0;
    end
    @(posedge state_clk);
    state_increment[8 * 2 + STATE_LINE_MESSAGES_IN] <= 1'b1;
    state_increment[8 * 1 + STATE_LINE_REORDER_SKIPS] <= 1'b1;
    state_amount[8 * 1 + STATE_LINE_REORDER_SKIPS] <= 32'd1000;
    state_increment[STATE_SHARD_NOTICES + 2 * 3] <= 1'b1;
    state_increment[STATE_ECC_UNCORRECTABLE] <= 1'b1;
    state_amount[STATE_POOL_IN_USE] <= 32'd321;
    @(posedge state_clk);
    state_increment <= '0;
    @(posedge state_clk);
    spi_write(15'h002, 32'd1);
    wait_snapshot(status);
    check("snapshot completes with no stale domain", status[6:1] == 6'd0);
    spi_read(15'h400, value);
    check("FRAMES of line 0 reads 5", value == 32'd5);
    spi_read(15'h46D, value);
    check("SNAPSHOT_MESSAGES of line 3 reads 3", value == 32'd3);
    spi_read(15'h447, value);
    check("MESSAGES_IN of line 2 reads 1", value == 32'd1);
    spi_read(15'h426, value);
    check("REORDER_SKIPS of line 1 reads 1000", value == 32'd1000);
    spi_read(15'h4B1, value);
    check("SHARD_NOTICES of shard 3 reads 1", value == 32'd1);
    spi_read(15'h4C5, value);
    check("ECC_UNCORRECTABLE reads 1", value == 32'd1);
    spi_read(15'h4C6, value);
    check("POOL_IN_USE samples 321", value == 32'd321);
    spi_read(15'h011, value);
    sampled_time[31:0] = value;
    spi_read(15'h012, value);
    sampled_time[63:32] = value;
    check("TIME_NS_HI and TIME_NS_LO come from one sample",
          sampled_time > FAKE_START && (sampled_time - FAKE_START) % FAKE_STEP == 0);

    // Strobe on every cycle, then clear with a state reset
    $display("host: counters at full rate");
    @(posedge state_clk);
    state_increment[8 * 0 + STATE_LINE_MESSAGES_IN] <= 1'b1;
    state_increment[8 * 3 + STATE_LINE_REORDER_SKIPS] <= 1'b1;
    state_amount[8 * 3 + STATE_LINE_REORDER_SKIPS] <= 32'd7;
    repeat (1000) @(posedge state_clk);
    state_increment <= '0;
    @(posedge state_clk);
    spi_write(15'h002, 32'd1);
    wait_snapshot(status);
    spi_read(15'h407, value);
    check("MESSAGES_IN of line 0 counts 1000 strobes on consecutive cycles", value == 32'd1000);
    spi_read(15'h466, value);
    check("REORDER_SKIPS of line 3 adds 7 on 1000 consecutive cycles", value == 32'd7000);
    spi_write(15'h003, 32'h10);
    wait_reg(100);
    spi_write(15'h002, 32'd1);
    wait_snapshot(status);
    spi_read(15'h407, value);
    check("a state reset clears the state counters", value == 32'd0);
    spi_read(15'h400, value);
    check("a state reset leaves the rx counters", value == 32'd5);

    // Stop receive clock 2 and take another snapshot
    $display("host: snapshot with receive clock 2 stopped");
    rx_run[2] = 1'b0;
    #3_000_000;
    spi_read(15'h001, value);
    check("STATUS shows line 2 absent and held in reset", value[6] == 1'b0 && value[10] == 1'b1);
    spi_write(15'h002, 32'd1);
    wait_snapshot(status);
    check("snapshot marks only rx2 stale", status[6:1] == 6'b000100);
    write_rx(2, 4'd1, 32'h0BAD_F00D);
    write_rx(2, 4'd4, 32'hE100_0002);
    check("words for a stopped line wait", rx_config[2] != rx_expected[2]);
    rx_run[2] = 1'b1;
    #3_000_000;
    spi_write(15'h002, 32'd1);
    wait_snapshot(status);
    check("stale flag clears when the clock returns", status[6:1] == 6'd0);
    spi_read(15'h001, value);
    check("STATUS shows line 2 back", value[6] == 1'b1 && value[10] == 1'b0);
    check("configuration intact after the clock loss", configs_match());

    // MDIO write and read
    $display("host: MDIO");
    spi_write(15'h040, {1'b1, 1'b0, 4'd0, 5'd5, 5'd9, 16'h1234});
    do spi_read(15'h041, value); while (value[31]);
    check("MDIO write reaches PHY 5 register 9",
          phy_writes == 1 && phy_written_address == 5'd5 && phy_written_register == 5'd9
          && phy_written_data == 16'h1234);
    spi_write(15'h040, {1'b1, 1'b1, 4'd0, 5'd2, 5'd1, 16'h0000});
    do spi_read(15'h041, value); while (value[31]);
    check("MDIO read returns the PHY value", value[15:0] == PHY_READ_VALUE);

    spi_read(15'h014, value);
    check("PPS_COUNT reads through", value == 32'd7);
    check("MISO low in every turnaround", turnaround_clean);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #50_000_000_000;
    $display("FAIL host: time-out");
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end
endmodule
