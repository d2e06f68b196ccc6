// Register file

module gmd_regfile
  import gmd_config_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic shadow_rst,
  input  logic shadow_fill_rst,
  output logic filled,

  // register bus from the SPI slave
  input  logic bus_write,
  input  logic bus_read,
  input  logic [14:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic bus_read_valid,
  output logic [31:0] bus_read_data,

  // status, already in reg_clk
  input  logic local_time_valid,
  input  logic sweep_busy,
  input  logic tx_pll_locked,
  input  logic state_pll_locked,
  input  logic [3:0] rx_clock_present,
  input  logic [3:0] rx_in_reset,
  input  logic state_in_reset,
  input  logic tx_in_reset,
  input  logic seconds_armed,
  input  logic [31:0] pps_step,
  input  logic [31:0] pps_count,

  output logic [5:0] domain_reset_request,

  // configuration words toward each domain
  output logic [3:0] rx_word_valid,
  input  logic [3:0] rx_word_ready,
  output logic [3:0][35:0] rx_word_data,
  output logic state_word_valid,
  input  logic state_word_ready,
  output logic [34:0] state_word_data,
  output logic tx_word_valid,
  input  logic tx_word_ready,
  output logic [38:0] tx_word_data,

  // shard-table writes toward state_clk
  output logic shard_valid,
  input  logic shard_ready,
  output logic [17:0] shard_data,

  // MDIO master
  output logic mdio_start,
  output logic mdio_read,
  output logic [4:0] mdio_phy,
  output logic [4:0] mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic mdio_busy,
  input  logic [15:0] mdio_read_data,

  // counter snapshot, request and acknowledge levels per domain
  output logic [SNAPSHOT_DOMAINS-1:0] snapshot_request,
  input  logic [SNAPSHOT_DOMAINS-1:0] snapshot_acknowledge,
  output logic [7:0] counter_read_index,
  input  logic [SNAPSHOT_DOMAINS-1:0][31:0] counter_read_data
);

  localparam int SNAPSHOT_TIMEOUT_CYCLES = 255;
  localparam int SHARD_QUEUE_DEPTH = 32;

  // Decode the address
  typedef enum logic [3:0] {
    TARGET_NONE, TARGET_ID, TARGET_STATUS, TARGET_SNAPSHOT, TARGET_DOMAIN_RESET, TARGET_SCRATCH,
    TARGET_SECONDS, TARGET_PPS_STEP, TARGET_PPS_COUNT, TARGET_STATE, TARGET_SHARD_INDEX,
    TARGET_SHARD_DATA, TARGET_MDIO_COMMAND, TARGET_MDIO_STATUS, TARGET_RX, TARGET_TX
  } target_t;

  typedef struct packed {
    target_t target;
    logic [1:0] unit;
    logic [5:0] word;
    logic counter;
    logic [2:0] bank;
    logic [7:0] counter_index;
  } decode_t;

  function automatic decode_t decode(input logic [14:0] address);
    decode_t result;
    logic [4:0] offset;
    result = '0;
    result.target = TARGET_NONE;
    result.unit = address[6:5];
    offset = address[4:0];
    case (address)
      15'h000: result.target = TARGET_ID;
      15'h001: result.target = TARGET_STATUS;
      15'h002: result.target = TARGET_SNAPSHOT;
      15'h003: result.target = TARGET_DOMAIN_RESET;
      15'h004: result.target = TARGET_SCRATCH;
      15'h010: result.target = TARGET_SECONDS;
      15'h013: result.target = TARGET_PPS_STEP;
      15'h014: result.target = TARGET_PPS_COUNT;
      15'h030: result.target = TARGET_SHARD_INDEX;
      15'h031: result.target = TARGET_SHARD_DATA;
      15'h040: result.target = TARGET_MDIO_COMMAND;
      15'h041: result.target = TARGET_MDIO_STATUS;
      default: ;
    endcase

    // Local time, sampled by the tx counter bank
    if (address == 15'h011 || address == 15'h012) begin
      result.counter = 1'b1;
      result.bank = 3'(DOMAIN_TX);
      result.counter_index = address[0] ? 8'(TX_LOCAL_TIME_LO) : 8'(TX_LOCAL_TIME_HI);
    end

    if (address >= 15'h020 && address <= 15'h025) begin
      result.target = TARGET_STATE;
      result.word = 6'(address[2:0]);
    end

    if (address[14:7] == 8'h02 && offset < 5'd12 && offset != 5'd3) begin
      result.target = TARGET_RX;
      result.word = 6'(offset);
    end

    if (address[14:7] == 8'h04 && offset < 5'd7) begin
      result.target = TARGET_TX;
      result.word = {1'b0, address[6:5], offset[2:0]};
    end

    // Per-line counters, split between the rx and state banks
    if (address[14:7] == 8'h08) begin
      case (offset)
        5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h05: begin
          result.counter = 1'b1;
          result.bank = {1'b0, address[6:5]};
          result.counter_index = 8'(offset);
        end
        5'h0D: begin
          result.counter = 1'b1;
          result.bank = {1'b0, address[6:5]};
          result.counter_index = 8'(RX_SNAPSHOT_MESSAGES);
        end
        5'h0F, 5'h10: begin
          result.counter = 1'b1;
          result.bank = {1'b0, address[6:5]};
          result.counter_index = offset[4] ? 8'(RX_PREAMBLE_ERRORS) : 8'(RX_OVERSIZE);
        end
        5'h06, 5'h07, 5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C: begin
          result.counter = 1'b1;
          result.bank = 3'(DOMAIN_STATE);
          result.counter_index = 8'({address[6:5], 3'b000}) + 8'(offset) - 8'd6;
        end
        5'h0E: begin
          result.counter = 1'b1;
          result.bank = 3'(DOMAIN_STATE);
          result.counter_index = 8'({address[6:5], 3'b000}) + 8'(STATE_LINE_LATE);
        end
        5'h11: begin
          result.counter = 1'b1;
          result.bank = 3'(DOMAIN_STATE);
          result.counter_index = 8'(STATE_SNAPSHOT_DISCARDS) + 8'(address[6:5]);
        end
        default: ;
      endcase
    end

    // Per-shard counters
    if (address[14:6] == 9'h012 && address[3:0] <= 4'd4) begin
      result.counter = 1'b1;
      if (address[3:0] == 4'd2) begin
        result.bank = 3'(DOMAIN_TX);
        result.counter_index = 8'(address[5:4]);
      end else if (address[3:0] == 4'd3) begin
        result.bank = 3'(DOMAIN_TX);
        result.counter_index = 8'(TX_SHARD_ABORTS) + 8'(address[5:4]);
      end else if (address[3:0] == 4'd4) begin
        result.bank = 3'(DOMAIN_STATE);
        result.counter_index = 8'(STATE_RESERVED_WAITS) + 8'(address[5:4]);
      end else begin
        result.bank = 3'(DOMAIN_STATE);
        result.counter_index = 8'(STATE_SHARD_RECORDS) + 8'({address[5:4], address[0]});
      end
    end

    // Engine counters, the stall counters after the others
    if (address >= 15'h4C0 && address <= 15'h4CD) begin
      result.counter = 1'b1;
      result.bank = 3'(DOMAIN_STATE);
      result.counter_index = (address[3:0] < 4'hA) ? 8'(STATE_TIMER_EXPIRIES) + 8'(address[3:0])
                                                   : 8'(STATE_WALK_FULL_WAITS) + 8'(address[3:0]) - 8'hA;
    end

    return result;
  endfunction

  // The counter fields of a write decode are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  decode_t write_decode;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_decode = decode(bus_address);

  // Place every RW configuration word in one shadow RAM:
  // 00-3F rx {line, word}, 40-44 state, 80-A0 tx, C0 SCRATCH
  localparam logic [7:0] SHADOW_STATE = 8'h40;
  localparam logic [7:0] SHADOW_TX = 8'h80;
  localparam logic [7:0] SHADOW_SCRATCH = 8'hC0;

  function automatic logic [7:0] shadow_slot(input target_t target, input logic [1:0] unit,
                                             input logic [5:0] word);
    case (target)
      TARGET_RX: return {2'b00, unit, word[3:0]};
      TARGET_STATE: return SHADOW_STATE + 8'(word);
      TARGET_TX: return SHADOW_TX + 8'(word);
      TARGET_SECONDS: return SHADOW_TX + 8'(TX_WORD_SECONDS);
      default: return SHADOW_SCRATCH;
    endcase
  endfunction

  function automatic logic in_shadow(input target_t target);
    return target == TARGET_RX || target == TARGET_STATE || target == TARGET_TX
        || target == TARGET_SECONDS || target == TARGET_SCRATCH;
  endfunction

  // Keep only the defined bits of each word. Hold the gap timeout inside the
  // gap timer's 20-bit deadline range, and the list cap inside what one
  // output queue can take.
  function automatic logic [31:0] stored_value(input logic [7:0] slot, input logic [31:0] data);
    if (slot < SHADOW_STATE) begin
      if (slot[3:0] == 4'd0) return {30'd0, data[1:0]};
      if (slot[3:2] == 2'b10) return {15'd0, data[16:0]};
      return data;
    end
    if (slot == SHADOW_STATE + 8'd3 && data > 32'(GAP_TIMEOUT_MAX_US)) return 32'(GAP_TIMEOUT_MAX_US);
    if (slot == SHADOW_STATE + 8'd4 && data > 32'(LIST_CAP_MAX)) return 32'(LIST_CAP_MAX);
    if (slot == SHADOW_STATE + 8'd5) return {30'd0, data[1:0]};
    if (slot >= SHADOW_TX && slot < SHADOW_TX + 8'(TX_WORD_SECONDS) && !slot[0] && slot[2:0] <= 3'd2)
      return {16'd0, data[15:0]};
    return data;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] slot);
    if (slot < SHADOW_STATE && slot[3:0] == 4'd0) return {30'd0, slot[5], 1'b1};
    if (slot >= SHADOW_STATE && slot < SHADOW_STATE + 8'(STATE_WORDS))
      return state_word(STATE_CONFIG_RESET, slot[2:0]);
    return 32'd0;
  endfunction

  // Fill the shadow with reset values while the power-up reset is held. The
  // reset lasts until the fill ends, so no access meets a half-filled shadow.
  logic filling;
  logic [8:0] fill_slot;

  always_ff @(posedge clk) begin
    if (shadow_fill_rst) begin
      filling <= 1'b1;
      fill_slot <= '0;
    end else if (filling) begin
      fill_slot <= fill_slot + 1'b1;
      if (fill_slot == 9'd255) filling <= 1'b0;
    end
  end

  assign filled = !filling;

  // Shadow RAM, one write port and one registered read port
  logic [31:0] shadow [256];
  logic shadow_write;
  logic [7:0] shadow_write_slot;
  logic [31:0] shadow_write_data;
  logic [7:0] shadow_read_slot;
  logic [31:0] shadow_read_data;
  logic shadow_config_write;

  assign shadow_config_write = bus_write && !rst && in_shadow(write_decode.target);

  // Keep OFFSET_LO out of the shadow until OFFSET_HI is written. The high
  // word goes to the shadow at once and the held low word a cycle later,
  // and only then are both marked for delivery, so neither a delivery nor
  // a reload after a reset ever carries half of a new offset.
  logic offset_low_write;
  logic offset_high_write;
  logic [3:0][31:0] offset_low_held;
  logic offset_commit;
  logic [1:0] offset_commit_line;
  logic [3:0] offset_busy;

  assign offset_low_write = shadow_config_write && write_decode.target == TARGET_RX
                            && write_decode.word == 6'(RX_WORD_OFFSET_LO);
  assign offset_high_write = shadow_config_write && write_decode.target == TARGET_RX
                             && write_decode.word == 6'(RX_WORD_OFFSET_HI);

  always_ff @(posedge clk) begin
    offset_commit <= offset_high_write && !filling;
    offset_commit_line <= write_decode.unit;
    if (shadow_rst) offset_low_held <= '0;
    else if (offset_low_write) offset_low_held[write_decode.unit] <= bus_write_data;
  end

  // Hold back the line's deliveries while its offset words change
  always_comb
    for (int line = 0; line < 4; line++)
      offset_busy[line] = (offset_high_write && write_decode.unit == 2'(line))
                          || (offset_commit && offset_commit_line == 2'(line));

  always_comb begin
    if (filling) begin
      shadow_write = 1'b1;
      shadow_write_slot = fill_slot[7:0];
      shadow_write_data = reset_value(fill_slot[7:0]);
    end else if (offset_commit) begin
      shadow_write = 1'b1;
      shadow_write_slot = {2'b00, offset_commit_line, 4'(RX_WORD_OFFSET_LO)};
      shadow_write_data = offset_low_held[offset_commit_line];
    end else begin
      shadow_write = shadow_config_write && !offset_low_write;
      shadow_write_slot = shadow_slot(write_decode.target, write_decode.unit, write_decode.word);
      shadow_write_data = stored_value(shadow_write_slot, bus_write_data);
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_write) shadow[shadow_write_slot] <= shadow_write_data;
    shadow_read_data <= shadow[shadow_read_slot];
  end

  // Registers held in flops, cleared only by the power-up reset
  logic [15:0] shard_index;
  logic [1:0] shard_last;
  logic [31:0] mdio_command;
  logic shard_push;

  always_ff @(posedge clk) begin
    shard_push <= 1'b0;
    mdio_start <= 1'b0;
    domain_reset_request <= '0;

    if (shadow_rst) begin
      shard_index <= '0;
      shard_last <= '0;
      mdio_command <= '0;
    end else if (bus_write && !rst) begin
      case (write_decode.target)
        TARGET_DOMAIN_RESET: domain_reset_request <= bus_write_data[5:0];
        TARGET_SHARD_INDEX: shard_index <= bus_write_data[15:0];
        TARGET_SHARD_DATA: shard_push <= 1'b1;
        TARGET_MDIO_COMMAND: begin
          mdio_command <= bus_write_data & 32'hC3FF_FFFF;
          mdio_start <= bus_write_data[31] && !mdio_busy;
        end
        default: ;
      endcase
    end

    // Step the index after each queued shard-table write
    if (shard_push) begin
      shard_index <= shard_index + 1'b1;
      shard_last <= bus_write_data[1:0];
    end
  end

  assign mdio_read = mdio_command[30];
  assign mdio_phy = mdio_command[25:21];
  assign mdio_register = mdio_command[20:16];
  assign mdio_write_data = mdio_command[15:0];

  // Queue shard-table writes. At the SPI rate one entry drains long before
  // the next write arrives; the depth covers a state-domain reset.
  logic [17:0] shard_queue [SHARD_QUEUE_DEPTH];
  logic [$clog2(SHARD_QUEUE_DEPTH):0] shard_head;
  logic [$clog2(SHARD_QUEUE_DEPTH):0] shard_tail;
  logic shard_queue_empty;
  logic shard_queue_full;
  logic [17:0] shard_entry;

  assign shard_queue_empty = shard_head == shard_tail;
  assign shard_queue_full = shard_tail - shard_head == ($clog2(SHARD_QUEUE_DEPTH) + 1)'(SHARD_QUEUE_DEPTH);
  assign shard_entry = {shard_index, bus_write_data[1:0]};

  always_ff @(posedge clk) begin
    if (shard_push && !shard_queue_full)
      shard_queue[shard_tail[$clog2(SHARD_QUEUE_DEPTH)-1:0]] <= shard_entry;
  end

  always_ff @(posedge clk) begin
    if (shadow_rst) begin
      shard_head <= '0;
      shard_tail <= '0;
    end else begin
      if (shard_push && !shard_queue_full) shard_tail <= shard_tail + 1'b1;
      if (shard_valid && shard_ready) shard_head <= shard_head + 1'b1;
    end
  end

  assign shard_valid = !shard_queue_empty && !state_in_reset && !rst;
  assign shard_data = shard_queue[shard_head[$clog2(SHARD_QUEUE_DEPTH)-1:0]];

  // Track words still to deliver. A reset of reg_clk or of the domain marks
  // every word, so the domain reloads its whole configuration.
  logic [3:0][RX_WORDS-1:0] rx_dirty;
  logic [STATE_WORDS-1:0] state_dirty;
  logic [TX_WORDS-1:0] tx_dirty;
  logic [3:0][RX_WORDS-1:0] rx_written;
  logic [STATE_WORDS-1:0] state_written;
  logic [TX_WORDS-1:0] tx_written;
  logic [3:0][RX_WORDS-1:0] rx_sent;
  logic [STATE_WORDS-1:0] state_sent;
  logic [TX_WORDS-1:0] tx_sent;
  logic seconds_arm_pending;

  for (genvar line = 0; line < 4; line++) begin : rx_mark
    always_comb begin
      rx_written[line] = '0;
      if (shadow_config_write && !filling && write_decode.target == TARGET_RX && write_decode.unit == 2'(line)
          && !offset_low_write && !offset_high_write)
        rx_written[line][write_decode.word[3:0]] = 1'b1;
      if (offset_commit && offset_commit_line == 2'(line)) begin
        rx_written[line][RX_WORD_OFFSET_LO] = 1'b1;
        rx_written[line][RX_WORD_OFFSET_HI] = 1'b1;
      end
    end
  end

  always_comb begin
    state_written = '0;
    tx_written = '0;
    if (shadow_config_write && !filling) begin
      case (write_decode.target)
        TARGET_STATE: state_written[write_decode.word[2:0]] = 1'b1;
        TARGET_TX: tx_written[write_decode.word] = 1'b1;
        TARGET_SECONDS: tx_written[TX_WORD_SECONDS] = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || filling) begin
      for (int line = 0; line < 4; line++) rx_dirty[line] <= RX_WORDS_USED;
      state_dirty <= '1;
      tx_dirty <= TX_WORDS_USED;
    end else begin
      for (int line = 0; line < 4; line++)
        rx_dirty[line] <= rx_in_reset[line] ? RX_WORDS_USED : (rx_dirty[line] & ~rx_sent[line]) | rx_written[line];
      state_dirty <= state_in_reset ? '1 : (state_dirty & ~state_sent) | state_written;
      tx_dirty <= tx_in_reset ? TX_WORDS_USED : (tx_dirty & ~tx_sent) | tx_written;
    end
  end

  // Keep a pending arm through domain resets, so a write of TIME_SECONDS is
  // never lost; the load only reaches the time base once it is out of reset.
  always_ff @(posedge clk) begin
    if (shadow_rst) seconds_arm_pending <= 1'b0;
    else if (tx_written[TX_WORD_SECONDS]) seconds_arm_pending <= 1'b1;
    else if (tx_sent[TX_WORD_SECONDS]) seconds_arm_pending <= 1'b0;
  end

  // Pick the lowest dirty word of each domain
  function automatic logic [5:0] lowest_set(input logic [TX_WORDS-1:0] bits);
    for (int index = 0; index < TX_WORDS; index++)
      if (bits[index]) return 6'(index);
    return 6'd0;
  endfunction

  logic [5:0][5:0] pick;
  logic [5:0] wanted;

  always_comb begin
    for (int line = 0; line < 4; line++) pick[line] = lowest_set(TX_WORDS'(rx_dirty[line]));
    pick[DOMAIN_STATE] = lowest_set(TX_WORDS'(state_dirty));
    pick[DOMAIN_TX] = lowest_set(tx_dirty);
    for (int line = 0; line < 4; line++)
      wanted[line] = rx_dirty[line] != '0 && !rx_in_reset[line] && !offset_busy[line];
    wanted[DOMAIN_STATE] = state_dirty != '0 && !state_in_reset;
    wanted[DOMAIN_TX] = tx_dirty != '0 && !tx_in_reset;
  end

  // Read one word a cycle for the domains in turn. The read port goes to
  // the SPI read in its select step; a domain is not picked again until its
  // word has loaded into its link.
  typedef enum logic [1:0] {READ_IDLE, READ_SELECT, READ_RETURN} read_state_t;

  read_state_t read_state;
  decode_t read_decode;
  logic [5:0] link_ready;
  logic [2:0] turn;
  logic [2:0] issued_domain;
  logic issued;
  logic [5:0] issued_word;
  logic issued_arm;
  logic [2:0] chosen;
  logic choose;

  assign link_ready = {tx_word_ready, state_word_ready, rx_word_ready};

  always_comb begin
    choose = 1'b0;
    chosen = turn;
    for (int step = 0; step < SNAPSHOT_DOMAINS; step++) begin
      logic [2:0] domain;
      domain = 3'((int'(turn) + step) % SNAPSHOT_DOMAINS);
      if (!choose && wanted[domain] && link_ready[domain] && !(issued && issued_domain == domain)) begin
        choose = 1'b1;
        chosen = domain;
      end
    end
    if (rst || filling || read_state == READ_SELECT) choose = 1'b0;
  end

  logic [5:0] chosen_pick;

  always_comb begin
    case (chosen)
      3'd0: chosen_pick = pick[0];
      3'd1: chosen_pick = pick[1];
      3'd2: chosen_pick = pick[2];
      3'd3: chosen_pick = pick[3];
      3'd4: chosen_pick = pick[4];
      default: chosen_pick = pick[5];
    endcase
  end

  for (genvar line = 0; line < 4; line++) begin : rx_clear
    always_comb begin
      rx_sent[line] = '0;
      if (choose && chosen == 3'(line)) rx_sent[line][chosen_pick[3:0]] = 1'b1;
    end
  end

  always_comb begin
    state_sent = '0;
    tx_sent = '0;
    if (choose && chosen == 3'(DOMAIN_STATE)) state_sent[chosen_pick[2:0]] = 1'b1;
    if (choose && chosen == 3'(DOMAIN_TX)) tx_sent[chosen_pick] = 1'b1;
  end

  always_comb begin
    if (read_state == READ_SELECT)
      shadow_read_slot = shadow_slot(read_decode.target, read_decode.unit, read_decode.word);
    else if (chosen == 3'(DOMAIN_STATE))
      shadow_read_slot = SHADOW_STATE + 8'(chosen_pick);
    else if (chosen == 3'(DOMAIN_TX))
      shadow_read_slot = SHADOW_TX + 8'(chosen_pick);
    else
      shadow_read_slot = {2'b00, chosen[1:0], chosen_pick[3:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      issued <= 1'b0;
      issued_domain <= '0;
      issued_word <= '0;
      issued_arm <= 1'b0;
    end else begin
      issued <= choose;
      if (choose) begin
        issued_domain <= chosen;
        issued_word <= chosen_pick;
        issued_arm <= chosen == 3'(DOMAIN_TX) && chosen_pick == 6'(TX_WORD_SECONDS) && seconds_arm_pending;
        turn <= chosen == 3'(SNAPSHOT_DOMAINS - 1) ? 3'd0 : chosen + 1'b1;
      end
    end
  end

  // Hand the word read last cycle to its link
  always_comb begin
    rx_word_valid = '0;
    state_word_valid = 1'b0;
    tx_word_valid = 1'b0;
    for (int line = 0; line < 4; line++) begin
      rx_word_valid[line] = issued && issued_domain == 3'(line);
      rx_word_data[line] = {issued_word[3:0], shadow_read_data};
    end
    state_word_valid = issued && issued_domain == 3'(DOMAIN_STATE);
    state_word_data = {issued_word[2:0], shadow_read_data};
    tx_word_valid = issued && issued_domain == 3'(DOMAIN_TX);
    tx_word_data = {issued_arm, issued_word, shadow_read_data};
  end

  // Run the counter snapshot. A domain that has not answered its last
  // request is not asked again, because a second flip would cancel the
  // first; it answers the pending request when its clock returns, and that
  // late answer clears its stale flag.
  logic [SNAPSHOT_DOMAINS-1:0] acknowledge_here;
  logic [SNAPSHOT_DOMAINS-1:0] waiting;
  logic [SNAPSHOT_DOMAINS-1:0] stale;
  logic [7:0] snapshot_age;
  logic snapshot_start;

  initial snapshot_request = '0;

  gmd_sync #(.WIDTH(SNAPSHOT_DOMAINS)) acknowledge_sync (
    .clk(clk), .rst(1'b0), .d(snapshot_acknowledge), .q(acknowledge_here)
  );

  assign snapshot_start = bus_write && !rst && write_decode.target == TARGET_SNAPSHOT;

  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      for (int domain = 0; domain < SNAPSHOT_DOMAINS; domain++)
        if (snapshot_request[domain] == acknowledge_here[domain])
          snapshot_request[domain] <= !snapshot_request[domain];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      stale <= '0;
      snapshot_age <= '0;
    end else if (snapshot_start) begin
      waiting <= '1;
      snapshot_age <= '0;
    end else begin
      for (int domain = 0; domain < SNAPSHOT_DOMAINS; domain++) begin
        if (waiting[domain] && snapshot_request[domain] == acknowledge_here[domain]) begin
          waiting[domain] <= 1'b0;
          stale[domain] <= 1'b0;
        end else if (waiting[domain] && snapshot_age == 8'(SNAPSHOT_TIMEOUT_CYCLES)) begin
          waiting[domain] <= 1'b0;
          stale[domain] <= 1'b1;
        end else if (stale[domain] && snapshot_request[domain] == acknowledge_here[domain]) begin
          stale[domain] <= 1'b0;
        end
      end
      if (waiting != '0)
        snapshot_age <= snapshot_age + 1'b1;
    end
  end

  // Read in three steps: decode, select the counter entry and the shadow
  // word, return
  always_ff @(posedge clk) begin
    bus_read_valid <= 1'b0;
    if (rst) begin
      read_state <= READ_IDLE;
      read_decode <= '0;
      counter_read_index <= '0;
      bus_read_data <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (bus_read) begin
            read_decode <= decode(bus_address);
            read_state <= READ_SELECT;
          end
        end
        READ_SELECT: begin
          counter_read_index <= read_decode.counter_index;
          read_state <= READ_RETURN;
        end
        default: begin
          read_state <= READ_IDLE;
          bus_read_valid <= 1'b1;
          if (read_decode.counter) begin
            bus_read_data <= counter_read_data[read_decode.bank];
          end else if (read_decode.target == TARGET_RX && read_decode.word == 6'(RX_WORD_OFFSET_LO)) begin
            bus_read_data <= offset_low_held[read_decode.unit];
          end else if (in_shadow(read_decode.target)) begin
            bus_read_data <= shadow_read_data;
          end else begin
            case (read_decode.target)
              TARGET_ID: bus_read_data <= 32'h474D_4431;
              TARGET_STATUS:
                bus_read_data <= {17'd0, seconds_armed, tx_in_reset, state_in_reset, rx_in_reset,
                                  rx_clock_present, state_pll_locked, tx_pll_locked, sweep_busy,
                                  local_time_valid};
              TARGET_SNAPSHOT: bus_read_data <= {25'd0, stale, waiting != '0};
              TARGET_DOMAIN_RESET: bus_read_data <= '0;
              TARGET_PPS_STEP: bus_read_data <= pps_step;
              TARGET_PPS_COUNT: bus_read_data <= pps_count;
              TARGET_SHARD_INDEX: bus_read_data <= {16'd0, shard_index};
              TARGET_SHARD_DATA: bus_read_data <= {30'd0, shard_last};
              TARGET_MDIO_COMMAND: bus_read_data <= mdio_command;
              TARGET_MDIO_STATUS: bus_read_data <= {mdio_busy, 15'd0, mdio_read_data};
              default: bus_read_data <= 32'hDEAD_BEEF;
            endcase
          end
        end
      endcase
    end
  end

endmodule
