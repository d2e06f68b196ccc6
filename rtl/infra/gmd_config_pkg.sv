// Per-domain configuration and counter map

package gmd_config_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // receive line, held in rx_clk[i]
  typedef struct packed {
    logic enable;
    logic layout;
    logic [63:0] offset;
    logic [3:0][31:0] group_addr;
    logic [3:0][15:0] group_port;
    logic [3:0] group_enable;
  } rx_config_t;

  // state domain
  typedef struct packed {
    logic [31:0] merge_window_us;
    logic [31:0] watermark_timeout_us;
    logic [31:0] reorder_timeout_us;
    logic [31:0] gap_timeout_us;
    logic [31:0] list_cap;
    logic [1:0] snapshot_recovery;
  } state_config_t;

  // one output shard
  typedef struct packed {
    logic [47:0] src_mac;
    logic [47:0] dst_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
  } shard_config_t;

  // transmit and time-base domain
  typedef struct packed {
    shard_config_t [3:0] shard;
    logic [31:0] time_seconds;
  } tx_config_t;

  // Word indices of the delivery links. An rx word index is the register
  // address minus the line base, a tx word index is {shard, address minus
  // the shard base}, and a state word index is the address minus 020.
  localparam int RX_WORDS = 12;
  localparam int STATE_WORDS = 6;
  localparam int TX_WORDS = 33;
  localparam int TX_WORD_SECONDS = 32;
  localparam int GAP_TIMEOUT_MAX_US = 500_000;
  localparam int RX_WORD_OFFSET_LO = 1;
  localparam int RX_WORD_OFFSET_HI = 2;

  // One operation needs queue room for LIST_CAP + 3 records, and a shard
  // queue holds 256, so a larger cap could only wait for an empty queue.
  localparam int LIST_CAP_MAX = 253;

  localparam logic [RX_WORDS-1:0] RX_WORDS_USED = 12'hFF7;
  localparam logic [TX_WORDS-1:0] TX_WORDS_USED = {1'b1, {4{8'h7F}}};

  // Register reset values
  function automatic rx_config_t rx_config_reset(input int line);
    rx_config_t value;
    value = '0;
    value.enable = 1'b1;
    value.layout = line >= 2;
    return value;
  endfunction

  // merge window, watermark timeout, reorder timeout, gap timeout, list cap,
  // snapshot recovery
  localparam state_config_t STATE_CONFIG_RESET = {32'd140, 32'd140, 32'd25, 32'd1000, 32'd200, 2'd0};

  localparam tx_config_t TX_CONFIG_RESET = '0;

  // Read one register word of each domain
  function automatic logic [31:0] rx_word(input rx_config_t config_value, input logic [3:0] index);
    case (index)
      4'd0: return {30'd0, config_value.layout, config_value.enable};
      4'd1: return config_value.offset[31:0];
      4'd2: return config_value.offset[63:32];
      4'd4: return config_value.group_addr[0];
      4'd5: return config_value.group_addr[1];
      4'd6: return config_value.group_addr[2];
      4'd7: return config_value.group_addr[3];
      4'd8: return {15'd0, config_value.group_enable[0], config_value.group_port[0]};
      4'd9: return {15'd0, config_value.group_enable[1], config_value.group_port[1]};
      4'd10: return {15'd0, config_value.group_enable[2], config_value.group_port[2]};
      4'd11: return {15'd0, config_value.group_enable[3], config_value.group_port[3]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] state_word(input state_config_t config_value, input logic [2:0] index);
    case (index)
      3'd0: return config_value.merge_window_us;
      3'd1: return config_value.watermark_timeout_us;
      3'd2: return config_value.reorder_timeout_us;
      3'd3: return config_value.gap_timeout_us;
      3'd4: return config_value.list_cap;
      3'd5: return {30'd0, config_value.snapshot_recovery};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] tx_word(input tx_config_t config_value, input logic [5:0] index);
    case (index)
      6'd0: return {16'd0, config_value.shard[0].src_mac[47:32]};
      6'd1: return config_value.shard[0].src_mac[31:0];
      6'd2: return {16'd0, config_value.shard[0].dst_mac[47:32]};
      6'd3: return config_value.shard[0].dst_mac[31:0];
      6'd4: return config_value.shard[0].src_ip;
      6'd5: return config_value.shard[0].dst_ip;
      6'd6: return {config_value.shard[0].src_port, config_value.shard[0].dst_port};
      6'd8: return {16'd0, config_value.shard[1].src_mac[47:32]};
      6'd9: return config_value.shard[1].src_mac[31:0];
      6'd10: return {16'd0, config_value.shard[1].dst_mac[47:32]};
      6'd11: return config_value.shard[1].dst_mac[31:0];
      6'd12: return config_value.shard[1].src_ip;
      6'd13: return config_value.shard[1].dst_ip;
      6'd14: return {config_value.shard[1].src_port, config_value.shard[1].dst_port};
      6'd16: return {16'd0, config_value.shard[2].src_mac[47:32]};
      6'd17: return config_value.shard[2].src_mac[31:0];
      6'd18: return {16'd0, config_value.shard[2].dst_mac[47:32]};
      6'd19: return config_value.shard[2].dst_mac[31:0];
      6'd20: return config_value.shard[2].src_ip;
      6'd21: return config_value.shard[2].dst_ip;
      6'd22: return {config_value.shard[2].src_port, config_value.shard[2].dst_port};
      6'd24: return {16'd0, config_value.shard[3].src_mac[47:32]};
      6'd25: return config_value.shard[3].src_mac[31:0];
      6'd26: return {16'd0, config_value.shard[3].dst_mac[47:32]};
      6'd27: return config_value.shard[3].dst_mac[31:0];
      6'd28: return config_value.shard[3].src_ip;
      6'd29: return config_value.shard[3].dst_ip;
      6'd30: return {config_value.shard[3].src_port, config_value.shard[3].dst_port};
      6'd32: return config_value.time_seconds;
      default: return 32'd0;
    endcase
  endfunction

  // Write one register word of each domain. The offset changes whole when
  // its high word arrives, taking the low word staged before it.
  function automatic rx_config_t rx_apply(input rx_config_t config_value, input logic [3:0] index,
                                          input logic [31:0] data, input logic [31:0] offset_low);
    rx_config_t value;
    value = config_value;
    case (index)
      4'd0: begin
        value.enable = data[0];
        value.layout = data[1];
      end
      4'd2: value.offset = {data, offset_low};
      default: ;
    endcase
    case (index)
      4'd4: value.group_addr[0] = data;
      4'd5: value.group_addr[1] = data;
      4'd6: value.group_addr[2] = data;
      4'd7: value.group_addr[3] = data;
      4'd8: {value.group_enable[0], value.group_port[0]} = data[16:0];
      4'd9: {value.group_enable[1], value.group_port[1]} = data[16:0];
      4'd10: {value.group_enable[2], value.group_port[2]} = data[16:0];
      4'd11: {value.group_enable[3], value.group_port[3]} = data[16:0];
      default: ;
    endcase
    return value;
  endfunction

  function automatic state_config_t state_apply(input state_config_t config_value, input logic [2:0] index,
                                                input logic [31:0] data);
    state_config_t value;
    value = config_value;
    case (index)
      3'd0: value.merge_window_us = data;
      3'd1: value.watermark_timeout_us = data;
      3'd2: value.reorder_timeout_us = data;
      3'd3: value.gap_timeout_us = data;
      3'd4: value.list_cap = data;
      3'd5: value.snapshot_recovery = data[1:0];
      default: ;
    endcase
    return value;
  endfunction

  // Spell out every shard, because some simulators reject a variable index
  // into a packed struct array on the left-hand side
  function automatic tx_config_t tx_apply(input tx_config_t config_value, input logic [5:0] index,
                                          input logic [31:0] data);
    tx_config_t value;
    value = config_value;
    case (index)
      6'd0: value.shard[0].src_mac[47:32] = data[15:0];
      6'd1: value.shard[0].src_mac[31:0] = data;
      6'd2: value.shard[0].dst_mac[47:32] = data[15:0];
      6'd3: value.shard[0].dst_mac[31:0] = data;
      6'd4: value.shard[0].src_ip = data;
      6'd5: value.shard[0].dst_ip = data;
      6'd6: {value.shard[0].src_port, value.shard[0].dst_port} = data;
      6'd8: value.shard[1].src_mac[47:32] = data[15:0];
      6'd9: value.shard[1].src_mac[31:0] = data;
      6'd10: value.shard[1].dst_mac[47:32] = data[15:0];
      6'd11: value.shard[1].dst_mac[31:0] = data;
      6'd12: value.shard[1].src_ip = data;
      6'd13: value.shard[1].dst_ip = data;
      6'd14: {value.shard[1].src_port, value.shard[1].dst_port} = data;
      6'd16: value.shard[2].src_mac[47:32] = data[15:0];
      6'd17: value.shard[2].src_mac[31:0] = data;
      6'd18: value.shard[2].dst_mac[47:32] = data[15:0];
      6'd19: value.shard[2].dst_mac[31:0] = data;
      6'd20: value.shard[2].src_ip = data;
      6'd21: value.shard[2].dst_ip = data;
      6'd22: {value.shard[2].src_port, value.shard[2].dst_port} = data;
      6'd24: value.shard[3].src_mac[47:32] = data[15:0];
      6'd25: value.shard[3].src_mac[31:0] = data;
      6'd26: value.shard[3].dst_mac[47:32] = data[15:0];
      6'd27: value.shard[3].dst_mac[31:0] = data;
      6'd28: value.shard[3].src_ip = data;
      6'd29: value.shard[3].dst_ip = data;
      6'd30: {value.shard[3].src_port, value.shard[3].dst_port} = data;
      6'd32: value.time_seconds = data;
      default: ;
    endcase
    return value;
  endfunction

  // Counter bank entries, rx_clk[i]
  localparam int RX_COUNTERS = 9;
  localparam int RX_FRAMES = 0;
  localparam int RX_FCS_ERRORS = 1;
  localparam int RX_FILTERED = 2;
  localparam int RX_MALFORMED = 3;
  localparam int RX_PACKET_GAPS = 4;
  localparam int RX_OVERFLOW_DROPS = 5;
  localparam int RX_SNAPSHOT_MESSAGES = 6;
  localparam int RX_OVERSIZE = 7;
  localparam int RX_PREAMBLE_ERRORS = 8;

  // Counter bank entries, state_clk. Per-line entries sit at
  // 8 * line + STATE_LINE_*, per-shard entries at 32 + 2 * shard, the
  // per-line snapshot discards at 50 + line, the sequencer's stall counters
  // at 54 to 57 and the per-shard reserved waits at 58 + shard.
  localparam int STATE_COUNTERS = 62;
  localparam int STATE_LINE_REORDER_SKIPS = 0;
  localparam int STATE_LINE_MESSAGES_IN = 1;
  localparam int STATE_LINE_MESSAGES_OUT = 2;
  localparam int STATE_LINE_DUPLICATES = 3;
  localparam int STATE_LINE_REFUSALS = 4;
  localparam int STATE_LINE_GAP_DISCARDS = 5;
  localparam int STATE_LINE_HEARTBEATS = 6;
  localparam int STATE_LINE_LATE = 7;
  localparam int STATE_SHARD_RECORDS = 32;
  localparam int STATE_SHARD_NOTICES = 33;
  localparam int STATE_TIMER_EXPIRIES = 40;
  localparam int STATE_LIST_CAPS = 41;
  localparam int STATE_POOL_FULL = 42;
  localparam int STATE_SHARD_MOVES = 43;
  localparam int STATE_ECC_CORRECTED = 44;
  localparam int STATE_ECC_UNCORRECTABLE = 45;
  localparam int STATE_POOL_IN_USE = 46;
  localparam int STATE_STATE_LOSSES = 47;
  localparam int STATE_RECOVERIES = 48;
  localparam int STATE_POOL_SWEPT = 49;
  localparam int STATE_SNAPSHOT_DISCARDS = 50;
  localparam int STATE_WALK_FULL_WAITS = 54;
  localparam int STATE_ROOM_WAITS = 55;
  localparam int STATE_SAME_KEY_WAITS = 56;
  localparam int STATE_POOL_FULL_WAITS = 57;
  localparam int STATE_RESERVED_WAITS = 58;

  // REORDER_SKIPS adds an amount, POOL_IN_USE samples a level
  localparam logic [STATE_COUNTERS-1:0] STATE_WIDE_MASK = 62'h0000_0000_0101_0101;
  localparam logic [STATE_COUNTERS-1:0] STATE_GAUGE_MASK = 62'h0000_4000_0000_0000;

  // Counter bank entries, tx_clk. Entries 4 and 5 sample local time.
  localparam int TX_COUNTERS = 10;
  localparam int TX_SHARD_FRAMES = 0;
  localparam int TX_LOCAL_TIME_LO = 4;
  localparam int TX_LOCAL_TIME_HI = 5;
  localparam int TX_SHARD_ABORTS = 6;
  localparam logic [TX_COUNTERS-1:0] TX_GAUGE_MASK = 10'b00_0011_0000;

  // Snapshot domains in stale-flag order
  localparam int SNAPSHOT_DOMAINS = 6;
  localparam int DOMAIN_STATE = 4;
  localparam int DOMAIN_TX = 5;

  /* verilator lint_on UNUSEDPARAM */

endpackage
