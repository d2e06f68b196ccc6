// Replay engine top level

module gmd_top
  import gmd_pkg::*;
  import gmd_config_pkg::*;
#(
  parameter int SWEEP_BEATS = 1 << SRAM_ADDR_BITS
) (
  // board
  input  logic        osc_25m,
  input  logic        board_reset_n,
  input  logic        pps,
  output logic        irq_n,
  output logic [2:0]  led,

  // board controller
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // input PHYs, one a line
  input  logic [3:0]  in_rxc,
  input  logic [3:0]  in_rx_ctl,
  input  logic [15:0] in_rxd,
  output logic [3:0]  in_txc,
  output logic [3:0]  in_tx_ctl,
  output logic [15:0] in_txd,

  // output PHYs, one a shard
  output logic [3:0]  out_txc,
  output logic [3:0]  out_tx_ctl,
  output logic [15:0] out_txd,
  input  logic [3:0]  out_rxc,
  input  logic [3:0]  out_rx_ctl,
  input  logic [15:0] out_rxd,

  // PHY management
  output logic        mdc,
  inout  wire         mdio,
  output logic [7:0]  phy_reset_n,

  // state SRAM
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_cen_n,
  output logic        sram_oe_n,
  output logic        sram_ce1_n,
  output logic [7:0]  sram_bw_n,
  output logic        sram_ce2,
  output logic        sram_ce3_n,
  output logic        sram_zz,
  output logic        sram_mode
);

  // clocks
  logic tx_clk, state_clk, sram_clock, reg_clk;
  logic tx_pll_locked, state_pll_locked;
  logic [LINES-1:0] rx_clk;

  gmd_clocks #(
    .SRAM_PHASE_DEGREES(225)
  ) u_clocks (
    .osc_clk(osc_25m),
    .tx_clk(tx_clk),
    .state_clk(state_clk),
    .sram_clk(sram_clock),
    .reg_clk(reg_clk),
    .tx_pll_locked(tx_pll_locked),
    .state_pll_locked(state_pll_locked)
  );

  // receive capture
  logic [LINES-1:0][7:0] gmii_data;
  logic [LINES-1:0] gmii_valid, gmii_error;

  for (genvar line = 0; line < LINES; line++) begin : g_capture
    gmd_rgmii_rx u_rgmii_rx (
      .rxc(in_rxc[line]),
      .rx_ctl(in_rx_ctl[line]),
      .rxd(in_rxd[4*line +: 4]),
      .clk(rx_clk[line]),
      .data(gmii_data[line]),
      .valid(gmii_valid[line]),
      .error(gmii_error[line])
    );
  end

  // resets
  logic power_on_rst, reg_rst, state_rst, table_rst, tx_rst;
  logic [LINES-1:0] rx_rst;
  logic [5:0] domain_reset_request;
  logic [LINES-1:0] rx_clock_present, rx_in_reset;
  logic state_in_reset, tx_in_reset;
  logic shadow_fill_rst, shadow_filled;

  gmd_resets u_resets (
    .board_rst_n(board_reset_n),
    .tx_pll_locked(tx_pll_locked),
    .state_pll_locked(state_pll_locked),
    .reg_clk(reg_clk),
    .state_clk(state_clk),
    .tx_clk(tx_clk),
    .rx_clk(rx_clk),
    .domain_reset_request(domain_reset_request),
    .shadow_filled(shadow_filled),
    .power_on_rst(power_on_rst),
    .shadow_fill_rst(shadow_fill_rst),
    .reg_rst(reg_rst),
    .state_rst(state_rst),
    .table_rst(table_rst),
    .tx_rst(tx_rst),
    .rx_rst(rx_rst),
    .rx_clock_present(rx_clock_present),
    .rx_in_reset(rx_in_reset),
    .state_in_reset(state_in_reset),
    .tx_in_reset(tx_in_reset)
  );

  // time
  logic [31:0] us_count;
  logic us_tick;
  logic [63:0] tx_local_time_ns, local_time_ns;
  logic tx_local_time_valid, local_time_valid;
  logic seconds_load, seconds_armed, pps_update;
  logic [31:0] pps_step, pps_count;
  tx_config_t tx_config;

  gmd_us_counter u_us_counter (
    .clk(state_clk),
    .rst(state_rst),
    .us_count(us_count),
    .us_tick(us_tick)
  );

  gmd_timebase u_timebase (
    .clk(tx_clk),
    .rst(tx_rst),
    .pps(pps),
    .time_seconds(tx_config.time_seconds),
    .seconds_load(seconds_load),
    .local_time_ns(tx_local_time_ns),
    .local_time_valid(tx_local_time_valid),
    .seconds_armed(seconds_armed),
    .pps_step(pps_step),
    .pps_count(pps_count),
    .pps_update(pps_update)
  );

  gmd_time_snapshot u_time_snapshot (
    .tx_clk(tx_clk),
    .tx_local_time_ns(tx_local_time_ns),
    .tx_local_time_valid(tx_local_time_valid),
    .state_clk(state_clk),
    .state_rst(state_rst),
    .local_time_ns(local_time_ns),
    .local_time_valid(local_time_valid)
  );

  // host interface
  rx_config_t [LINES-1:0] rx_config;
  state_config_t state_config;
  logic shard_write;
  logic [15:0] shard_write_index;
  logic [1:0] shard_write_data;
  logic sweep_busy;
  logic sweep_busy_status, seconds_armed_status;
  logic spi_miso_out, spi_miso_oe, mdio_out, mdio_oe;
  logic [SNAPSHOT_DOMAINS-1:0] snapshot_request, snapshot_acknowledge;
  logic [7:0] counter_read_index;
  logic [SNAPSHOT_DOMAINS-1:0][31:0] counter_read_data;

  gmd_host u_host (
    .power_on_rst(power_on_rst),
    .shadow_fill_rst(shadow_fill_rst),
    .shadow_filled(shadow_filled),
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso_out),
    .spi_miso_oe(spi_miso_oe),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio),
    .domain_reset_request(domain_reset_request),
    .rx_clock_present(rx_clock_present),
    .rx_in_reset(rx_in_reset),
    .state_in_reset(state_in_reset),
    .tx_in_reset(tx_in_reset),
    .tx_pll_locked(tx_pll_locked),
    .state_pll_locked(state_pll_locked),
    .rx_clk(rx_clk),
    .rx_config(rx_config),
    .state_clk(state_clk),
    .state_rst(state_rst),
    .state_config(state_config),
    .shard_write(shard_write),
    .shard_write_index(shard_write_index),
    .shard_write_data(shard_write_data),
    .sweep_busy(sweep_busy_status),
    .tx_clk(tx_clk),
    .tx_config(tx_config),
    .seconds_load(seconds_load),
    .local_time_valid(tx_local_time_valid),
    .seconds_armed(seconds_armed_status),
    .pps_step(pps_step),
    .pps_count(pps_count),
    .pps_update(pps_update),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .counter_read_index(counter_read_index),
    .counter_read_data(counter_read_data)
  );

  // Register status at its source, because the host's synchronizer must see
  // a flip-flop, never a gate that can glitch
  always_ff @(posedge state_clk) sweep_busy_status <= sweep_busy;
  always_ff @(posedge tx_clk) seconds_armed_status <= seconds_armed;

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // receive lines
  logic [LINES-1:0] head_valid, head_pop;
  record_t head [LINES];
  logic [38:0] head_stamp [LINES];
  logic [LINES-1:0] skip_valid;
  logic [LINES-1:0][31:0] skip_amount;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic [7:0] payload_data;
    logic payload_valid, payload_first, payload_last, end_valid, end_good;
    logic count_fcs_error, count_filtered, mac_malformed, count_oversize, count_preamble_error;
    logic record_valid, packet_end, packet_good;
    record_t record;
    logic [31:0] packet_seq;
    logic [6:0] packet_records;
    logic decoder_malformed, count_packet_gap, count_snapshot, count_overflow;
    logic [RX_COUNTERS-1:0] increment;

    // a disabled line filters every frame
    gmd_rx_mac u_rx_mac (
      .clk(rx_clk[line]),
      .rst(rx_rst[line]),
      .gmii_data(gmii_data[line]),
      .gmii_valid(gmii_valid[line]),
      .gmii_error(gmii_error[line]),
      .group_addr(rx_config[line].group_addr),
      .group_port(rx_config[line].group_port),
      .group_enable(rx_config[line].group_enable & {4{rx_config[line].enable}}),
      .payload_data(payload_data),
      .payload_valid(payload_valid),
      .payload_first(payload_first),
      .payload_last(payload_last),
      .end_valid(end_valid),
      .end_good(end_good),
      .count_frame(),
      .count_fcs_error(count_fcs_error),
      .count_filtered(count_filtered),
      .count_malformed(mac_malformed),
      .count_oversize(count_oversize),
      .count_preamble_error(count_preamble_error)
    );

    gmd_decoder u_decoder (
      .clk(rx_clk[line]),
      .rst(rx_rst[line]),
      .payload_data(payload_data),
      .payload_valid(payload_valid),
      .payload_first(payload_first),
      .payload_last(payload_last),
      .end_valid(end_valid),
      .end_good(end_good),
      .line(2'(line)),
      .layout(rx_config[line].layout),
      .offset(rx_config[line].offset),
      .record_valid(record_valid),
      .record(record),
      .packet_end(packet_end),
      .packet_good(packet_good),
      .packet_seq(packet_seq),
      .packet_records(packet_records),
      .count_malformed(decoder_malformed),
      .count_packet_gap(count_packet_gap),
      .count_snapshot(count_snapshot)
    );

    gmd_reorder u_reorder (
      .power_on_rst(power_on_rst),
      .wr_clk(rx_clk[line]),
      .wr_rst(rx_rst[line]),
      .record_valid(record_valid),
      .record(record),
      .packet_end(packet_end),
      .packet_good(packet_good),
      .packet_seq(packet_seq),
      .count_overflow(count_overflow),
      .rd_clk(state_clk),
      .rd_rst(state_rst),
      .us_count(us_count),
      .reorder_timeout_us(state_config.reorder_timeout_us),
      .head_valid(head_valid[line]),
      .head(head[line]),
      .head_stamp(head_stamp[line]),
      .head_pop(head_pop[line]),
      .skip_valid(skip_valid[line]),
      .skip_amount(skip_amount[line]),
      .flushing()
    );

    // Count FRAMES at the decoder's good packet end, not at the MAC's
    // verdict, because the payload rules can still make the frame malformed
    always_comb begin
      increment = '0;
      increment[RX_FRAMES] = packet_end && packet_good;
      increment[RX_FCS_ERRORS] = count_fcs_error;
      increment[RX_FILTERED] = count_filtered;
      increment[RX_MALFORMED] = mac_malformed | decoder_malformed;
      increment[RX_PACKET_GAPS] = count_packet_gap;
      increment[RX_OVERFLOW_DROPS] = count_overflow;
      increment[RX_SNAPSHOT_MESSAGES] = count_snapshot;
      increment[RX_OVERSIZE] = count_oversize;
      increment[RX_PREAMBLE_ERRORS] = count_preamble_error;
    end

    gmd_counter_bank #(
      .COUNT(RX_COUNTERS)
    ) u_counters (
      .clk(rx_clk[line]),
      .rst(rx_rst[line]),
      .increment(increment),
      .amount('0),
      .snapshot_request(snapshot_request[line]),
      .snapshot_acknowledge(snapshot_acknowledge[line]),
      .read_index(counter_read_index),
      .read_data(counter_read_data[line])
    );
  end

  // merge
  logic merged_valid, merged_ready;
  record_t merged_record;
  logic [LINES-1:0] merge_in, merge_dup, merge_heartbeat, merge_late;

  gmd_merger u_merger (
    .clk(state_clk),
    .rst(state_rst),
    .head_valid(head_valid),
    .head(head),
    .head_stamp(head_stamp),
    .head_pop(head_pop),
    .out_valid(merged_valid),
    .out_ready(merged_ready),
    .out_record(merged_record),
    .local_time_ns(local_time_ns),
    .local_time_valid(local_time_valid),
    .us_count(us_count),
    .merge_window_us(state_config.merge_window_us),
    .watermark_timeout_us(state_config.watermark_timeout_us),
    .count_in(merge_in),
    .count_dup(merge_dup),
    .count_heartbeat(merge_heartbeat),
    .count_late(merge_late)
  );

  // state engine and SRAM
  logic released_valid, released_ready;
  logic [1:0] released_shard;
  record_t released_record;
  logic [8:0] shard_free [SHARDS];
  logic sram_cmd_valid, sram_cmd_write, sram_read_valid;
  logic [SRAM_ADDR_BITS-1:0] sram_cmd_address;
  logic [SRAM_DATA_BITS-1:0] sram_cmd_data, sram_read_data;
  logic [11:0] pool_in_use;
  logic [LINES-1:0] engine_out, engine_dup, engine_refusal, engine_discard;
  logic count_timer_expiry, count_list_cap, count_pool_full, count_shard_move;
  logic count_ecc_corrected, count_ecc_uncorrectable;
  logic count_state_loss, count_recovery, count_pool_swept;
  logic [LINES-1:0] swept_discard;
  logic [LINES-1:0] engine_snapshot_discard;
  logic released_block;
  logic [8:0] released_block_size;
  logic walk_fill_valid, walk_fill_ready, walk_fill_close;
  logic [1:0] walk_fill_shard;
  record_t walk_fill_record;
  logic [SHARDS-1:0] block_open;
  logic [LINES-1:0] walk_out, walk_discard;
  logic count_walk_full, count_room_wait, count_same_key_wait, count_pool_wait;

  gmd_engine #(
    .SWEEP_BEATS(SWEEP_BEATS)
  ) u_engine (
    .clk(state_clk),
    .rst(state_rst),
    .table_rst(table_rst),
    .in_valid(merged_valid),
    .in_ready(merged_ready),
    .in_record(merged_record),
    .out_valid(released_valid),
    .out_ready(released_ready),
    .out_shard(released_shard),
    .out_record(released_record),
    .out_block(released_block),
    .out_block_size(released_block_size),
    .shard_free(shard_free),
    .fill_valid(walk_fill_valid),
    .fill_ready(walk_fill_ready),
    .fill_shard(walk_fill_shard),
    .fill_record(walk_fill_record),
    .fill_close(walk_fill_close),
    .block_open(block_open),
    .sram_cmd_valid(sram_cmd_valid),
    .sram_cmd_write(sram_cmd_write),
    .sram_cmd_address(sram_cmd_address),
    .sram_cmd_data(sram_cmd_data),
    .sram_read_valid(sram_read_valid),
    .sram_read_data(sram_read_data),
    .gap_timeout_us(state_config.gap_timeout_us),
    .list_cap(state_config.list_cap),
    .snapshot_recovery(state_config.snapshot_recovery),
    .shard_write(shard_write),
    .shard_write_index(shard_write_index),
    .shard_write_data(shard_write_data),
    .us_count(us_count),
    .sweep_busy(sweep_busy),
    .pool_in_use(pool_in_use),
    .count_out(engine_out),
    .count_dup(engine_dup),
    .count_refusal(engine_refusal),
    .count_discard(engine_discard),
    .count_timer_expiry(count_timer_expiry),
    .count_list_cap(count_list_cap),
    .count_pool_full(count_pool_full),
    .count_shard_move(count_shard_move),
    .count_ecc_corrected(count_ecc_corrected),
    .count_ecc_uncorrectable(count_ecc_uncorrectable),
    .count_state_loss(count_state_loss),
    .count_snapshot_discard(engine_snapshot_discard),
    .count_recovery(count_recovery),
    .count_pool_swept(count_pool_swept),
    .count_swept_discard(swept_discard),
    .count_walk_out(walk_out),
    .count_walk_discard(walk_discard),
    .count_walk_full(count_walk_full),
    .count_room_wait(count_room_wait),
    .count_same_key_wait(count_same_key_wait),
    .count_pool_wait(count_pool_wait)
  );

  gmd_sram_phy u_sram_phy (
    .clk(state_clk),
    .rst(state_rst),
    .sram_clock(sram_clock),
    .cmd_valid(sram_cmd_valid),
    .cmd_write(sram_cmd_write),
    .cmd_address(sram_cmd_address),
    .cmd_data(sram_cmd_data),
    .read_valid(sram_read_valid),
    .read_data(sram_read_data),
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

  // output path
  logic [SHARDS-1:0] shard_records, shard_notices, reserved_wait;
  logic [SHARDS-1:0] queue_valid, queue_ready, queue_open;
  logic [7:0] queue_data [SHARDS];
  logic [$clog2(2 * OUTPUT_QUEUE_RECORDS):0] queue_used [SHARDS];
  logic [SHARDS-1:0] shard_frames, shard_aborts;

  gmd_formatter u_formatter (
    .clk(state_clk),
    .rst(state_rst),
    .power_on_rst(power_on_rst),
    .valid(released_valid),
    .ready(released_ready),
    .shard(released_shard),
    .record(released_record),
    .reserve(released_block),
    .reserve_count(released_block_size),
    .free_records(shard_free),
    .sweep_done(!sweep_busy),
    .fill_valid(walk_fill_valid),
    .fill_ready(walk_fill_ready),
    .fill_shard(walk_fill_shard),
    .fill_record(walk_fill_record),
    .fill_close(walk_fill_close),
    .block_open(block_open),
    .count_records(shard_records),
    .count_notices(shard_notices),
    .count_reserved_wait(reserved_wait),
    .tx_clk(tx_clk),
    .tx_rst(tx_rst),
    .queue_valid(queue_valid),
    .queue_ready(queue_ready),
    .queue_data(queue_data),
    .queue_used(queue_used),
    .queue_open(queue_open)
  );

  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_shard
    logic [7:0] tx_data;
    logic tx_enable, tx_error;

    gmd_tx_mac #(
      .SHARD(shard)
    ) u_tx_mac (
      .clk(tx_clk),
      .rst(tx_rst),
      .power_on_rst(power_on_rst),
      .src_mac(tx_config.shard[shard].src_mac),
      .dst_mac(tx_config.shard[shard].dst_mac),
      .src_ip(tx_config.shard[shard].src_ip),
      .dst_ip(tx_config.shard[shard].dst_ip),
      .src_port(tx_config.shard[shard].src_port),
      .dst_port(tx_config.shard[shard].dst_port),
      .queue_valid(queue_valid[shard]),
      .queue_ready(queue_ready[shard]),
      .queue_data(queue_data[shard]),
      .queue_used(queue_used[shard]),
      .queue_open(queue_open[shard]),
      .gmii_data(tx_data),
      .gmii_enable(tx_enable),
      .gmii_error(tx_error),
      .count_frames(shard_frames[shard]),
      .count_aborts(shard_aborts[shard])
    );

    gmd_rgmii_tx u_rgmii_tx (
      .clk(tx_clk),
      .data(tx_data),
      .enable(tx_enable),
      .error(tx_error),
      .txc(out_txc[shard]),
      .tx_ctl(out_tx_ctl[shard]),
      .txd(out_txd[4*shard +: 4])
    );

    // input PHYs never transmit
    gmd_rgmii_tx_idle u_idle (
      .txc(in_txc[shard]),
      .tx_ctl(in_tx_ctl[shard]),
      .txd(in_txd[4*shard +: 4])
    );
  end

  // state-domain counters
  localparam logic [STATE_COUNTERS-1:0] OUT_MASK = 62'h0000_0000_0404_0404;
  localparam logic [STATE_COUNTERS-1:0] DUPLICATE_MASK = 62'h0000_0000_0808_0808;
  localparam logic [STATE_COUNTERS-1:0] DISCARD_MASK = 62'h0000_0000_2020_2020;
  logic [STATE_COUNTERS-1:0] state_increment;
  logic [STATE_COUNTERS-1:0][31:0] state_amount;

  always_comb begin
    state_increment = '0;
    state_amount = '0;
    for (int line = 0; line < LINES; line++) begin
      state_increment[8*line + STATE_LINE_REORDER_SKIPS] = skip_valid[line];
      state_amount[8*line + STATE_LINE_REORDER_SKIPS] = skip_amount[line];
      state_increment[8*line + STATE_LINE_MESSAGES_IN] = merge_in[line];
      // The walker's deferred records can count in the same cycle as a decision
      state_increment[8*line + STATE_LINE_MESSAGES_OUT] = engine_out[line] | walk_out[line];
      state_amount[8*line + STATE_LINE_MESSAGES_OUT] = 32'(engine_out[line]) + 32'(walk_out[line]);
      state_increment[8*line + STATE_LINE_DUPLICATES] = merge_dup[line] | engine_dup[line];
      state_amount[8*line + STATE_LINE_DUPLICATES] = 32'(merge_dup[line]) + 32'(engine_dup[line]);
      state_increment[8*line + STATE_LINE_REFUSALS] = engine_refusal[line];
      // A pool sweep and a walk can count in the same cycle as a decision on the same line
      state_increment[8*line + STATE_LINE_GAP_DISCARDS] = engine_discard[line] | swept_discard[line]
                                                          | walk_discard[line];
      state_amount[8*line + STATE_LINE_GAP_DISCARDS] = 32'(engine_discard[line]) + 32'(swept_discard[line])
                                                       + 32'(walk_discard[line]);
      state_increment[8*line + STATE_LINE_HEARTBEATS] = merge_heartbeat[line];
      state_increment[8*line + STATE_LINE_LATE] = merge_late[line];
      state_increment[STATE_SNAPSHOT_DISCARDS + line] = engine_snapshot_discard[line];
    end
    for (int shard = 0; shard < SHARDS; shard++) begin
      state_increment[STATE_SHARD_RECORDS + 2*shard] = shard_records[shard];
      state_increment[STATE_SHARD_NOTICES + 2*shard] = shard_notices[shard];
      state_increment[STATE_RESERVED_WAITS + shard] = reserved_wait[shard];
    end
    state_increment[STATE_TIMER_EXPIRIES] = count_timer_expiry;
    state_increment[STATE_LIST_CAPS] = count_list_cap;
    state_increment[STATE_POOL_FULL] = count_pool_full;
    state_increment[STATE_SHARD_MOVES] = count_shard_move;
    state_increment[STATE_ECC_CORRECTED] = count_ecc_corrected;
    state_increment[STATE_ECC_UNCORRECTABLE] = count_ecc_uncorrectable;
    state_amount[STATE_POOL_IN_USE] = 32'(pool_in_use);
    state_increment[STATE_STATE_LOSSES] = count_state_loss;
    state_increment[STATE_RECOVERIES] = count_recovery;
    state_increment[STATE_POOL_SWEPT] = count_pool_swept;
    state_increment[STATE_WALK_FULL_WAITS] = count_walk_full;
    state_increment[STATE_ROOM_WAITS] = count_room_wait;
    state_increment[STATE_SAME_KEY_WAITS] = count_same_key_wait;
    state_increment[STATE_POOL_FULL_WAITS] = count_pool_wait;
  end

  gmd_counter_bank #(
    .COUNT(STATE_COUNTERS),
    .WIDE_MASK(STATE_WIDE_MASK | OUT_MASK | DUPLICATE_MASK | DISCARD_MASK),
    .GAUGE_MASK(STATE_GAUGE_MASK)
  ) u_state_counters (
    .clk(state_clk),
    .rst(state_rst),
    .increment(state_increment),
    .amount(state_amount),
    .snapshot_request(snapshot_request[DOMAIN_STATE]),
    .snapshot_acknowledge(snapshot_acknowledge[DOMAIN_STATE]),
    .read_index(counter_read_index),
    .read_data(counter_read_data[DOMAIN_STATE])
  );

  // transmit-domain counters
  logic [TX_COUNTERS-1:0] tx_increment;
  logic [TX_COUNTERS-1:0][31:0] tx_amount;

  always_comb begin
    tx_increment = '0;
    tx_amount = '0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      tx_increment[TX_SHARD_FRAMES + shard] = shard_frames[shard];
      tx_increment[TX_SHARD_ABORTS + shard] = shard_aborts[shard];
    end
    tx_amount[TX_LOCAL_TIME_LO] = tx_local_time_ns[31:0];
    tx_amount[TX_LOCAL_TIME_HI] = tx_local_time_ns[63:32];
  end

  gmd_counter_bank #(
    .COUNT(TX_COUNTERS),
    .GAUGE_MASK(TX_GAUGE_MASK)
  ) u_tx_counters (
    .clk(tx_clk),
    .rst(tx_rst),
    .increment(tx_increment),
    .amount(tx_amount),
    .snapshot_request(snapshot_request[DOMAIN_TX]),
    .snapshot_acknowledge(snapshot_acknowledge[DOMAIN_TX]),
    .read_index(counter_read_index),
    .read_data(counter_read_data[DOMAIN_TX])
  );

  // board signals
  assign phy_reset_n = {8{!power_on_rst}};
  assign irq_n = &rx_clock_present;
  assign led = {!sweep_busy, tx_local_time_valid, tx_pll_locked & state_pll_locked};

endmodule
