// Top-level session testbench

module tb_top;
  timeunit 1ns;
  timeprecision 1ps;

  // A shortened sweep is a testbench-only shortcut. Full length is 2^20 beats.
  parameter int SWEEP_BEATS = 1 << 20;

  localparam int LINES = 4;
  localparam int SHARDS = 4;
  localparam realtime SPI_HALF = 66.7;
  localparam realtime SPI_GAP = 250.0;
  localparam realtime PPS_WIDTH = 1000.0;
  localparam realtime PROGRESS_INTERVAL = 100000.0;
  localparam realtime BRING_UP_LIMIT = 20.0e6;
  localparam logic [14:0] REG_ID = 15'h000;
  localparam logic [14:0] REG_STATUS = 15'h001;
  localparam logic [14:0] REG_SNAPSHOT = 15'h002;
  localparam logic [14:0] REG_DOMAIN_RESET = 15'h003;
  localparam logic [14:0] REG_SHARD_INDEX = 15'h030;
  localparam logic [14:0] REG_SHARD_DATA = 15'h031;
  localparam int POOL_WORDS = 2048;

  // Start a DOMAIN_RESET write this long before the event, so that the
  // pulse lands at the event time: one write plus the delivery to the domain.
  localparam realtime RESET_LEAD = 97.0 * SPI_HALF + 300.0;

  // Board pins
  logic osc_25m = 1'b0;
  logic board_reset_n = 1'b0;
  logic pps = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire  spi_miso;
  wire  irq_n;
  wire  [2:0] led;
  wire  mdc;
  wire  mdio;
  wire  [7:0] phy_reset_n;

  logic [3:0]  in_rxc, in_rx_ctl;
  logic [15:0] in_rxd;
  wire  [3:0]  in_txc, in_tx_ctl;
  wire  [15:0] in_txd;
  wire  [3:0]  out_txc, out_tx_ctl;
  wire  [15:0] out_txd;

  wire         sram_clk, sram_we_n, sram_adv_ld_n, sram_cen_n, sram_oe_n, sram_ce1_n;
  wire  [19:0] sram_a;
  wire  [71:0] sram_dq;
  wire  [7:0]  sram_bw_n;
  wire         sram_ce2, sram_ce3_n, sram_zz, sram_mode;
  int          sram_violations;

  pullup (mdio);

  always #20.0 osc_25m = ~osc_25m;

  // Session state shared with the line sources and shard sinks
  string   folder;
  realtime zero_time = 0.0;
  logic    traffic = 1'b0;
  logic [LINES-1:0] link_up = '1;
  int      ppb [LINES] = '{0, 0, 0, 0};
  longint  duration_ns;
  int      errors = 0;
  logic    cut_allowed = 1'b0;

  gmd_top #(
    .SWEEP_BEATS(SWEEP_BEATS)
  ) dut (
    .osc_25m(osc_25m),
    .board_reset_n(board_reset_n),
    .pps(pps),
    .irq_n(irq_n),
    .led(led),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .in_rxc(in_rxc),
    .in_rx_ctl(in_rx_ctl),
    .in_rxd(in_rxd),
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
    .mode(sram_mode),
    .violations(sram_violations)
  );

  // Check DQ for contention between the SRAM and the FPGA
  //
  // A write after a read may overlap the two drivers for part of a cycle
  // (an assumed figure of the SRAM PHY's budget), so only an overlap longer
  // than CONTENTION_LIMIT counts.
  localparam realtime CONTENTION_LIMIT = 4.0ns;
  int      contention_errors = 0;
  logic    both_driving;
  realtime overlap_start;

`ifdef GMD_NETLIST
  // The flattened netlist keeps the PHY's enables only as escaped net names
  assign both_driving = !dut.\u_sram_phy.g_data[0].tristate_copy && sram.dq_enable && !sram_oe_n;
`else
  assign both_driving = !dut.u_sram_phy.g_data[0].tristate_copy && sram.dq_enable && !sram_oe_n;
`endif

  always @(posedge both_driving) overlap_start = $realtime;
  always @(negedge both_driving) begin
    if ($realtime - overlap_start > CONTENTION_LIMIT) begin
      if (contention_errors < 5)
        $display("FAIL tb: SRAM and FPGA both drove DQ for %0.1f ns ending at %0t",
                 ($realtime - overlap_start) / 1ns, $time);
      contention_errors++;
    end
  end

  // Line sources and shard sinks
  for (genvar line = 0; line < LINES; line++) begin : g_line
    tb_rgmii_source #(
      .LINE(line)
    ) source (
      .start(traffic),
      .link_up(link_up[line]),
      .ppb(ppb[line]),
      .zero_time(zero_time),
      .rxc(in_rxc[line]),
      .rx_ctl(in_rx_ctl[line]),
      .rxd(in_rxd[4*line +: 4])
    );
  end

  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_shard
    tb_rgmii_sink #(
      .SHARD(shard)
    ) sink (
      .start(traffic),
      .allow_cut(cut_allowed),
      .zero_time(zero_time),
      .txc(out_txc[shard]),
      .tx_ctl(out_tx_ctl[shard]),
      .txd(out_txd[4*shard +: 4])
    );
  end

  int frames_sent [LINES];
  int frames_missed [LINES];
  int frames_received [SHARDS];
  int sink_errors [SHARDS];

  always_comb begin
    frames_sent[0] = g_line[0].source.frames_sent;
    frames_sent[1] = g_line[1].source.frames_sent;
    frames_sent[2] = g_line[2].source.frames_sent;
    frames_sent[3] = g_line[3].source.frames_sent;
    frames_missed[0] = g_line[0].source.frames_missed;
    frames_missed[1] = g_line[1].source.frames_missed;
    frames_missed[2] = g_line[2].source.frames_missed;
    frames_missed[3] = g_line[3].source.frames_missed;
    frames_received[0] = g_shard[0].sink.frames_received;
    frames_received[1] = g_shard[1].sink.frames_received;
    frames_received[2] = g_shard[2].sink.frames_received;
    frames_received[3] = g_shard[3].sink.frames_received;
    sink_errors[0] = g_shard[0].sink.errors;
    sink_errors[1] = g_shard[1].sink.errors;
    sink_errors[2] = g_shard[2].sink.errors;
    sink_errors[3] = g_shard[3].sink.errors;
  end

  function automatic string session_time();
    if (!traffic) return $sformatf("bring-up %0.1f us", $realtime / 1000.0);
    return $sformatf("%0.1f us", ($realtime - zero_time) / 1000.0);
  endfunction

  // SPI master, mode 0, about 7.5 MHz
  //
  // The walk trigger writes beside the timed writes, so each transfer holds
  // the bus until it ends.
  semaphore spi_bus = new(1);

  task automatic spi_transfer(input logic read, input logic [14:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    logic [15:0] command;
    spi_bus.get(1);
    command = {read, address};
    read_data = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = command[i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    for (int i = read ? 39 : 31; i >= 0; i--) begin
      spi_mosi = read ? 1'b0 : write_data[i];
      #(SPI_HALF);
      if (read && i < 32) read_data[i] = (spi_miso === 1'b1);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(SPI_GAP);
    spi_bus.put(1);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, '0, data);
  endtask

  // Session files
  logic [14:0] config_address [$];
  logic [31:0] config_data [$];

  realtime     job_time [$];
  logic [14:0] job_address [$];
  logic [31:0] job_data [$];
  string       job_label [$];

  string       counter_name [$];
  logic [14:0] counter_address [$];

  typedef enum int {EVENT_PPS, EVENT_LINK_DOWN, EVENT_LINK_UP, EVENT_PPM, EVENT_RESET_REG,
                    EVENT_RESET_PULSE, EVENT_FLIP_SRAM, EVENT_FLIP_POOL} event_kind_t;
  longint      event_time [$];
  event_kind_t event_kind [$];
  int          event_line [$];
  real         event_value [$];
  longint      event_target [$];
  longint      event_sequence [$];
  logic [287:0] event_mask [$];

  function automatic int open_file(string path, string mode);
    int handle;
    handle = $fopen(path, mode);
    if (handle == 0) $fatal(1, "tb: cannot open %s", path);
    return handle;
  endfunction

  // Read the session length from session.json
  task automatic read_session();
    string text;
    int handle;
    longint value;
    duration_ns = -1;
    handle = open_file({folder, "/session.json"}, "r");
    while ($fgets(text, handle) > 0)
      for (int i = 0; i + 13 <= text.len(); i++)
        if (text.substr(i, i + 12) == "\"duration_ns\"") begin
          if ($sscanf(text.substr(i + 14, text.len() - 1), "%d", value) == 1) duration_ns = value;
          break;
        end
    $fclose(handle);
    if (duration_ns <= 0) $fatal(1, "tb: no duration_ns in session.json");
  endtask

  task automatic read_config();
    string text, word;
    int handle, number;
    logic [31:0] address, data;
    number = 0;
    handle = open_file({folder, "/config.txt"}, "r");
    while ($fgets(text, handle) > 0) begin
      number++;
      if (text.len() < 2 || text[0] == "#") continue;
      if ($sscanf(text, "%s %h %h", word, address, data) != 3 || word != "write")
        $fatal(1, "tb: config.txt:%0d: cannot parse '%s'", number, text);
      config_address.push_back(address[14:0]);
      config_data.push_back(data);
    end
    $fclose(handle);
  endtask

  // Insert in time order, after entries of the same time
  task automatic add_job(realtime at, logic [14:0] address, logic [31:0] data, string label);
    int index;
    index = job_time.size();
    while (index > 0 && job_time[index - 1] > at) index--;
    job_time.insert(index, at);
    job_address.insert(index, address);
    job_data.insert(index, data);
    job_label.insert(index, label);
  endtask

  task automatic add_event(longint at, event_kind_t kind, int line, real value,
                           longint target = 0, longint update_sequence = 0,
                           logic [287:0] mask = '0);
    int index;
    index = event_time.size();
    while (index > 0 && event_time[index - 1] > at) index--;
    event_time.insert(index, at);
    event_kind.insert(index, kind);
    event_line.insert(index, line);
    event_value.insert(index, value);
    event_target.insert(index, target);
    event_sequence.insert(index, update_sequence);
    event_mask.insert(index, mask);
  endtask

  task automatic read_events();
    string text, kind, domain;
    int handle, number, line;
    longint at, length;
    logic [31:0] address, data;
    real value;
    number = 0;
    handle = open_file({folder, "/events.txt"}, "r");
    while ($fgets(text, handle) > 0) begin
      number++;
      if (text.len() < 2 || text[0] == "#") continue;
      if ($sscanf(text, "%d %s", at, kind) != 2)
        $fatal(1, "tb: events.txt:%0d: cannot parse '%s'", number, text);
      case (kind)
        "pps": add_event(at, EVENT_PPS, 0, 0.0);
        "link_down", "link_up": begin
          if ($sscanf(text, "%d %s %d", at, kind, line) != 3 || line < 0 || line >= LINES)
            $fatal(1, "tb: events.txt:%0d: bad line in '%s'", number, text);
          add_event(at, kind == "link_down" ? EVENT_LINK_DOWN : EVENT_LINK_UP, line, 0.0);
        end
        "ppm": begin
          if ($sscanf(text, "%d %s %d %f", at, kind, line, value) != 4 || line < 0 || line >= LINES)
            $fatal(1, "tb: events.txt:%0d: cannot parse '%s'", number, text);
          add_event(at, EVENT_PPM, line, value);
        end
        "flip": begin
          string memory;
          longint first, second, third, fourth;
          int fields;
          logic [287:0] mask;
          // Try the longer form first, because a short line need not return its item count
          fields = $sscanf(text, "%d %s %s %d %d %d %d", at, kind, memory, first, second,
                           third, fourth);
          if (fields != 7)
            fields = $sscanf(text, "%d %s %s %d %d %d", at, kind, memory, first, second, third);
          if (fields != 7 && fields != 6)
            fields = $sscanf(text, "%d %s %s %d %d", at, kind, memory, first, second);
          mask = '0;
          if (memory == "sram" && (fields == 5 || fields == 6)) begin
            if (first < 0 || first >= (1 << 20) || second < 0 || second > 71 ||
                (fields == 6 && (third < 0 || third > 71)))
              $fatal(1, "tb: events.txt:%0d: bad SRAM flip '%s'", number, text);
            mask[second] = 1'b1;
            if (fields == 6) mask[third] = 1'b1;
            add_event(at, EVENT_FLIP_SRAM, 0, 0.0, first, 0, mask);
          end else if (memory == "pool" && (fields == 6 || fields == 7)) begin
            if (third < 0 || third > 287 || (fields == 7 && (fourth < 0 || fourth > 287)))
              $fatal(1, "tb: events.txt:%0d: bad pool flip '%s'", number, text);
            mask[third] = 1'b1;
            if (fields == 7) mask[fourth] = 1'b1;
            add_event(at, EVENT_FLIP_POOL, 0, 0.0, first, second, mask);
          end else begin
            $fatal(1, "tb: events.txt:%0d: cannot parse '%s'", number, text);
          end
        end
        "write": begin
          if ($sscanf(text, "%d %s %h %h", at, kind, address, data) != 4)
            $fatal(1, "tb: events.txt:%0d: cannot parse '%s'", number, text);
          add_job(realtime'(at), address[14:0], data, "write");
        end
        "reset": begin
          if ($sscanf(text, "%d %s %s %d", at, kind, domain, length) != 4)
            $fatal(1, "tb: events.txt:%0d: cannot parse '%s'", number, text);
          if (domain == "reg") begin
            add_event(at, EVENT_RESET_REG, 0, real'(length));
          end else if (domain == walk_reset_domain && walk_reset_event < 0) begin
            walk_reset_event = at;
            $display("tb: reset %s at %0.1f us is placed inside a walk instead", domain,
                     real'(at) / 1000.0);
          end else begin
            int bit_index;
            case (domain)
              "rx0": bit_index = 0;
              "rx1": bit_index = 1;
              "rx2": bit_index = 2;
              "rx3": bit_index = 3;
              "state": bit_index = 4;
              "tx": bit_index = 5;
              default: $fatal(1, "tb: events.txt:%0d: unknown domain '%s'", number, domain);
            endcase
            if (length != 1000)
              $display("tb: note: reset %s lasts %0d ns in events.txt, DOMAIN_RESET gives 1 us",
                       domain, length);
            add_job(realtime'(at) - RESET_LEAD, REG_DOMAIN_RESET, 32'(1) << bit_index,
                    {"reset ", domain});
            add_event(at, EVENT_RESET_PULSE, bit_index, 0.0);
          end
        end
        default: $fatal(1, "tb: events.txt:%0d: unknown event '%s'", number, kind);
      endcase
    end
    $fclose(handle);
  endtask

  task automatic read_counter_list();
    string path, text, name;
    int handle;
    logic [31:0] address;
    if (!$value$plusargs("counters=%s", path)) $fatal(1, "tb: +counters=FILE is missing");
    handle = open_file(path, "r");
    while ($fgets(text, handle) > 0) begin
      if (text.len() < 2 || text[0] == "#") continue;
      if ($sscanf(text, "%s %h", name, address) != 2)
        $fatal(1, "tb: %s: cannot parse '%s'", path, text);
      counter_name.push_back(name);
      counter_address.push_back(address[14:0]);
    end
    $fclose(handle);
    if (counter_name.size() == 0) $fatal(1, "tb: %s lists no counter", path);
  endtask

  // Bring the board up, configure it and wait for the power-up sweep
  task automatic bring_up();
    logic [31:0] value;
    int applied;
    #(500.0);
    board_reset_n = 1'b1;
    $display("tb: board reset released at %0.1f us", $realtime / 1000.0);

    do begin
      #(2000.0);
      spi_read(REG_ID, value);
      if ($realtime > BRING_UP_LIMIT)
        $fatal(1, "tb: FAIL ID register never read 474d4431 (last %08x)", value);
    end while (value != 32'h474D4431);
    $display("tb: register bus up at %0.1f us", $realtime / 1000.0);

    // Apply the configuration while the sweep runs, so that the reset
    // notices leave with the shard addresses. Shard-table writes wait for
    // the sweep, which would overwrite them.
    applied = 0;
    while (applied < config_address.size() && config_address[applied] != REG_SHARD_INDEX &&
           config_address[applied] != REG_SHARD_DATA) begin
      spi_write(config_address[applied], config_data[applied]);
      applied++;
    end
    $display("tb: %0d configuration writes applied at %0.1f us", applied, $realtime / 1000.0);

    spi_read(REG_STATUS, value);
    if (!value[1] && !value[12])
      $display("tb: note: the sweep ended before the configuration was applied, %s",
               "so the reset notices may carry reset-value addresses");
    do begin
      spi_read(REG_STATUS, value);
      if (value[1] || value[12] || !value[2] || !value[3]) #(5000.0);
      if ($realtime > BRING_UP_LIMIT)
        $fatal(1, "tb: FAIL table sweep never finished (STATUS %08x)", value);
    end while (value[1] || value[12] || !value[2] || !value[3]);
    $display("tb: table sweep done at %0.1f us, STATUS %08x", $realtime / 1000.0, value);

    if (applied < config_address.size()) begin
      while (applied < config_address.size()) begin
        spi_write(config_address[applied], config_data[applied]);
        applied++;
      end
      $display("tb: %0d configuration writes applied at %0.1f us", applied, $realtime / 1000.0);
    end
  endtask

  // Snapshot every counter and read them into captured/counters.txt
  task automatic read_counters();
    logic [31:0] value;
    int handle;
    spi_write(REG_SNAPSHOT, 32'h1);
    do spi_read(REG_SNAPSHOT, value); while (value[0]);
    if (value[6:1] != '0)
      $display("tb: snapshot stale flags rx0..rx3, state, tx: %06b", value[6:1]);
    $display("tb: snapshot taken at %s, reading %0d counters", session_time(), counter_name.size());
    handle = open_file({folder, "/captured/counters.txt"}, "w");
    foreach (counter_name[i]) begin
      spi_read(counter_address[i], value);
      $fwrite(handle, "%s %0d\n", counter_name[i], value);
    end
    $fclose(handle);
  endtask

  // Plant bit errors in stored words
  task automatic flip_sram(longint address, logic [71:0] mask);
    sram.memory[address] = sram.memory[address] ^ mask;
    $display("tb: %s: flipped SRAM word %05x with mask %018x", session_time(), address, mask);
  endtask

  // Find the pool word by the instrument and sequence of its record (store bits
  // 183:152 and 143:112), because the pool allocates words in its own order. The
  // store keeps four groups of 64 data bits above 8 check bits, group 0 at the top.
  task automatic flip_pool(longint instrument, longint update_sequence, logic [287:0] mask);
`ifdef GMD_NETLIST
    // Fail the session, because the netlist has no pool memory to reach by name
    $display("tb: FAIL %s: pool errors cannot be planted in the netlist build (instrument %0d sequence %0d)",
             session_time(), instrument, update_sequence);
    errors++;
`else
    logic [287:0] word;
    int found, hits;
    found = -1;
    hits = 0;
    for (int index = 0; index < POOL_WORDS; index++) begin
      word = dut.u_engine.pool.record_memory[index];
      if (word[183:152] == instrument[31:0] && word[143:112] == update_sequence[31:0]) begin
        found = index;
        hits++;
      end
    end
    if (hits != 1) begin
      $display("tb: FAIL %s: %0d pool words hold instrument %0d sequence %0d, expected 1",
               session_time(), hits, instrument, update_sequence);
      errors++;
      return;
    end
    word = dut.u_engine.pool.record_memory[found];
    dut.u_engine.pool.record_memory[found] <= word ^ mask;
    $display("tb: %s: flipped pool word %0d (instrument %0d sequence %0d) with mask %072x",
             session_time(), found, instrument, update_sequence, mask);
`endif
  endtask

  // Testbench-only shortcut: the shortened sweep clears only the first
  // SWEEP_BEATS words, so clear the rest as the full sweep would
  task automatic clear_sram_for_sweep();
    #(500.0);
    for (int address = 0; address < (1 << 20); address++) sram.memory[address] = '0;
    $display("tb: %s: SRAM model cleared for the shortened sweep", session_time());
  endtask

  // Record when each DOMAIN_RESET target last entered reset
  localparam realtime RESET_CHECK_WINDOW = 1000.0;
  realtime reset_rise [6] = '{default: -1.0e9};

  always @(posedge dut.rx_rst[0]) reset_rise[0] = $realtime;
  always @(posedge dut.rx_rst[1]) reset_rise[1] = $realtime;
  always @(posedge dut.rx_rst[2]) reset_rise[2] = $realtime;
  always @(posedge dut.rx_rst[3]) reset_rise[3] = $realtime;
  always @(posedge dut.state_rst) reset_rise[4] = $realtime;
  always @(posedge dut.tx_rst) reset_rise[5] = $realtime;

  // Reset placed inside a walk
  //
  // The reference model needs empty shard queues at a reset, so the generator
  // keeps every reset away from walks. With +walk_reset=DOMAIN the session's
  // one reset of that domain is handed to the testbench, which watches for
  // the first walk request between +walk_reset_from and +walk_reset_until
  // (session ns) and writes DOMAIN_RESET while that walk runs. When the
  // pulse lands, the walk must still be open with MIN_WALK_RECORDS or more
  // records in its block. The walk and the reset go to captured/walk_reset.txt.
  localparam int MIN_WALK_RECORDS = 100;
  localparam int AIM_RECORDS = 130;
  localparam int RATE_RECORDS = 10;
  localparam realtime CUT_WINDOW = 20000.0;

  string   walk_reset_domain = "";
  int      walk_reset_bit = -1;
  longint  walk_reset_from = 0;
  longint  walk_reset_until = 0;
  longint  walk_reset_event = -1;
  int      walk_trace = 0;
  logic    walk_armed = 1'b0;
  logic    walk_fired = 1'b0;
  logic    walk_landed = 1'b0;
  logic    walk_closed = 1'b0;
  logic    walk_done = 1'b0;
  int      walk_shard = 0;
  realtime walk_opened = 0.0;
  logic    walk_open [SHARDS] = '{default: 1'b0};
  int      walk_records [SHARDS] = '{default: 0};
  int      walk_entries [SHARDS] = '{default: 0};

  task automatic read_walk_reset();
    if (!$value$plusargs("walk_reset=%s", walk_reset_domain)) return;
    case (walk_reset_domain)
      "state": walk_reset_bit = 4;
      "tx": walk_reset_bit = 5;
      default: $fatal(1, "tb: +walk_reset=%s, expected state or tx", walk_reset_domain);
    endcase
    if (!$value$plusargs("walk_reset_from=%d", walk_reset_from) ||
        !$value$plusargs("walk_reset_until=%d", walk_reset_until) ||
        walk_reset_until <= walk_reset_from)
      $fatal(1, "tb: +walk_reset needs +walk_reset_from and a later +walk_reset_until");
`ifdef GMD_NETLIST
    $fatal(1, "tb: +walk_reset traces the walker, which the netlist build does not keep");
`endif
    walk_trace = open_file({folder, "/captured/walk_reset.txt"}, "w");
  endtask

  function automatic longint session_ns();
    return longint'($realtime - zero_time);
  endfunction

`ifndef GMD_NETLIST
  // Follow every walker context from its request to its completion, only in
  // a session that places a reset, to keep the others as fast as before
  initial begin
    wait (walk_reset_bit >= 0);
    forever @(posedge dut.u_engine.pool.walker.clk) follow_walks();
  end

  task automatic follow_walks();
    logic [1:0] shard;
    if (dut.u_engine.pool.walker.rst) begin
      walk_open = '{default: 1'b0};
    end else begin
      if (dut.u_engine.pool.walker.fill_valid && dut.u_engine.pool.walker.fill_ready &&
          !dut.u_engine.pool.walker.fill_close) begin
        shard = dut.u_engine.pool.walker.fill_shard;
        walk_entries[shard]++;
        if (dut.u_engine.pool.walker.fill_record.kind != gmd_pkg::KIND_GAP) walk_records[shard]++;
      end

      if (dut.u_engine.pool.walker.done_valid && dut.u_engine.pool.walker.done_ready) begin
        shard = dut.u_engine.pool.walker.done_shard;
        walk_open[shard] = 1'b0;
        if (walk_landed && shard == 2'(walk_shard) && !walk_done) begin
          walk_done = 1'b1;
          $fwrite(walk_trace, "walk_done %0d records %0d entries %0d\n", session_ns(),
                  walk_records[shard], walk_entries[shard]);
          $display("tb: %s: walk on shard %0d completed with %0d records (%0d entries)",
                   session_time(), shard, walk_records[shard], walk_entries[shard]);
        end
      end

      if (dut.u_engine.pool.walker.walk_valid && dut.u_engine.pool.walker.walk_ready) begin
        shard = dut.u_engine.pool.walker.walk_request.shard;
        walk_open[shard] = 1'b1;
        walk_records[shard] = 0;
        walk_entries[shard] = 0;
        if (walk_armed && !walk_fired) begin
          walk_fired = 1'b1;
          walk_shard = shard;
          walk_opened = $realtime;
          $fwrite(walk_trace, "walk_open %0d shard %0d kind %0d slot %05x\n", session_ns(), shard,
                  dut.u_engine.pool.walker.walk_request.kind,
                  dut.u_engine.pool.walker.walk_request.slot);
          $display("tb: %s: walk opened on shard %0d (kind %0d, slot %05x), starting the %s reset",
                   session_time(), shard, dut.u_engine.pool.walker.walk_request.kind,
                   dut.u_engine.pool.walker.walk_request.slot, walk_reset_domain);
        end
      end

      // Take the flush point of a tx reset where the block stops taking fills
      if (walk_landed && !walk_closed && walk_reset_bit == 5 &&
          !dut.u_engine.pool.walker.block_open[walk_shard]) begin
        walk_closed = 1'b1;
        $fwrite(walk_trace, "block_closed %0d records %0d entries %0d\n", session_ns(),
                walk_records[walk_shard], walk_entries[walk_shard]);
        $display("tb: %s: block of shard %0d closed for the flush after %0d entries",
                 session_time(), walk_shard, walk_entries[walk_shard]);
      end
    end
  endtask
`endif

  task automatic walk_reset_landed();
    walk_landed = 1'b1;
    $fwrite(walk_trace, "reset %s %0d open %0d records %0d entries %0d\n", walk_reset_domain,
            session_ns(), walk_open[walk_shard], walk_records[walk_shard],
            walk_entries[walk_shard]);
    $display("tb: %s: %s reset asserted %0.0f ns after the walk request, walk on shard %0d %s with %0d records (%0d entries) in its block",
             session_time(), walk_reset_domain, $realtime - walk_opened, walk_shard,
             walk_open[walk_shard] ? string'("open") : string'("completed"), walk_records[walk_shard],
             walk_entries[walk_shard]);
    if (!walk_open[walk_shard] || walk_records[walk_shard] < MIN_WALK_RECORDS) begin
      $display("tb: FAIL the %s reset did not land inside a walk of %0d records or more",
               walk_reset_domain, MIN_WALK_RECORDS);
      errors++;
    end
  endtask

  always @(posedge dut.state_rst) if (walk_fired && !walk_landed && walk_reset_bit == 4) begin
    walk_reset_landed();
    if (SWEEP_BEATS < (1 << 20)) fork
      clear_sram_for_sweep();
    join_none

    // A frame on the wire ends with TX_ER at the flush, which the sinks keep as cut
    cut_allowed = 1'b1;
    #(CUT_WINDOW);
    cut_allowed = 1'b0;
  end

  always @(posedge dut.tx_rst) if (walk_fired && !walk_landed && walk_reset_bit == 5)
    walk_reset_landed();

  initial begin
    wait (traffic);
    if (walk_reset_bit >= 0) begin
      if (zero_time + realtime'(walk_reset_from) > $realtime)
        #(zero_time + realtime'(walk_reset_from) - $realtime);
      walk_armed = 1'b1;
      $display("tb: %s: waiting for a walk request to place the %s reset", session_time(),
               walk_reset_domain);
`ifndef GMD_NETLIST
      while (!walk_fired && $realtime < zero_time + realtime'(walk_reset_until))
        @(posedge dut.u_engine.pool.walker.clk);
`endif
      if (!walk_fired) begin
        $display("tb: FAIL no walk request between %0.1f and %0.1f us for the %s reset",
                 real'(walk_reset_from) / 1000.0, real'(walk_reset_until) / 1000.0,
                 walk_reset_domain);
        errors++;
      end else begin
`ifndef GMD_NETLIST
        // Start the write when the walk's rate so far puts the pulse at about
        // AIM_RECORDS records, because the write takes as long as a fast walk
        forever begin
          automatic int records = walk_records[walk_shard];
          automatic realtime spent = $realtime - walk_opened;
          if (!walk_open[walk_shard] ||
              (records >= RATE_RECORDS &&
               real'(records) * (1.0 + RESET_LEAD / spent) >= real'(AIM_RECORDS)))
            break;
          @(posedge dut.u_engine.pool.walker.clk);
        end
`endif
        $display("tb: %s: DOMAIN_RESET write for the %s reset starts with %0d records in the block",
                 session_time(), walk_reset_domain, walk_records[walk_shard]);
        spi_write(REG_DOMAIN_RESET, 32'(1) << walk_reset_bit);
        #(2.0 * RESET_CHECK_WINDOW);
        if (!walk_landed) begin
          $display("tb: FAIL the %s reset written for the walk never came", walk_reset_domain);
          errors++;
        end
      end
    end
  end

  // Timed events other than SPI writes
  initial begin
    wait (traffic);
    foreach (event_time[i]) begin
      realtime at;
      at = zero_time + realtime'(event_time[i]);
      if (at > $realtime) #(at - $realtime);
      case (event_kind[i])
        EVENT_PPS: fork
          begin
            pps = 1'b1;
            #(PPS_WIDTH);
            pps = 1'b0;
          end
        join_none
        EVENT_LINK_DOWN: begin
          link_up[event_line[i]] = 1'b0;
          $display("tb: %s: link down on line %0d", session_time(), event_line[i]);
        end
        EVENT_LINK_UP: begin
          link_up[event_line[i]] = 1'b1;
          $display("tb: %s: link up on line %0d", session_time(), event_line[i]);
        end
        EVENT_PPM: ppb[event_line[i]] = int'(event_value[i] * 1000.0);
        EVENT_RESET_REG: begin
          automatic realtime length = event_value[i];
          $display("tb: %s: forcing the reg_clk reset for %0.0f ns", session_time(), length);
          fork
            begin
              // Testbench-only force: reg_clk has no DOMAIN_RESET bit
              force dut.reg_rst = 1'b1;
              #(length);
              release dut.reg_rst;
            end
          join_none
        end
        EVENT_FLIP_SRAM: flip_sram(event_target[i], event_mask[i][71:0]);
        EVENT_FLIP_POOL: flip_pool(event_target[i], event_sequence[i], event_mask[i]);
        EVENT_RESET_PULSE: begin
          automatic int index = event_line[i];
          automatic realtime due = $realtime;
          fork
            begin
              #(2.0 * RESET_CHECK_WINDOW);
              if (reset_rise[index] < due - RESET_CHECK_WINDOW ||
                  reset_rise[index] > due + RESET_CHECK_WINDOW) begin
                $display("tb: FAIL reset of domain bit %0d did not land within 1 us of %0.1f us",
                         index, (due - zero_time) / 1000.0);
                errors++;
              end else begin
                $display("tb: reset of domain bit %0d landed %0.0f ns from its event time", index,
                         reset_rise[index] - due);
              end
            end
          join_none
          if (index == 4 && SWEEP_BEATS < (1 << 20)) fork
            clear_sram_for_sweep();
          join_none
        end
        default: ;
      endcase
    end
  end

  // Progress
  initial begin
    forever begin
      #(PROGRESS_INTERVAL);
      $display("tb: %s: frames sent %0d %0d %0d %0d, received %0d %0d %0d %0d", session_time(),
               frames_sent[0], frames_sent[1], frames_sent[2], frames_sent[3],
               frames_received[0], frames_received[1], frames_received[2], frames_received[3]);
      $fflush();
    end
  end

  // Session sequence
  initial begin
    int total_errors;
    if (!$value$plusargs("session=%s", folder)) $fatal(1, "tb: +session=DIR is missing");
    read_session();
    read_config();
    read_walk_reset();
    read_events();
    read_counter_list();
    $display("tb: session %s: %0d ns, %0d configuration writes, %0d timed writes, %0d other events",
             folder, duration_ns, config_address.size(), job_time.size(), event_time.size());
    if (SWEEP_BEATS < (1 << 20))
      $display("tb: testbench-only shortcut: table sweep of %0d beats instead of 1048576",
               SWEEP_BEATS);
    foreach (event_time[i])
      if (event_kind[i] == EVENT_PPM && event_time[i] <= 0)
        ppb[event_line[i]] = int'(event_value[i] * 1000.0);

    bring_up();

    zero_time = real'(longint'($realtime / 1000.0) + 5) * 1000.0;
    #(zero_time - $realtime);
    traffic = 1'b1;
    $display("tb: session time zero at %0.1f us", zero_time / 1000.0);
    $fflush();

    foreach (job_time[i]) begin
      realtime at;
      at = zero_time + job_time[i];
      if (job_time[i] >= real'(duration_ns)) break;
      if (at > $realtime) #(at - $realtime);
      else if ($realtime - at > 1000.0 && (i == 0 || job_time[i - 1] != job_time[i]))
        $display("tb: note: %s %03x starts %0.1f us late", job_label[i], job_address[i],
                 ($realtime - at) / 1000.0);
      $display("tb: %s: %s %03x %08x", session_time(), job_label[i], job_address[i], job_data[i]);
      spi_write(job_address[i], job_data[i]);
    end

    if (zero_time + real'(duration_ns) > $realtime) #(zero_time + real'(duration_ns) - $realtime);
    read_counters();

    if (walk_reset_bit >= 0) begin
      if (walk_reset_event < 0) begin
        $display("tb: FAIL events.txt has no %s reset to place inside a walk", walk_reset_domain);
        errors++;
      end
      if (walk_landed && walk_reset_bit == 5 && !(walk_closed && walk_done)) begin
        $display("tb: FAIL the walk cut by the tx reset %s", walk_closed ? "never completed" :
                 "never saw its block close");
        errors++;
      end
      $fclose(walk_trace);
    end

    total_errors = errors + sram_violations + contention_errors;
    foreach (sink_errors[k]) total_errors += sink_errors[k];
    $display("tb: frames sent %0d %0d %0d %0d, missed %0d %0d %0d %0d, received %0d %0d %0d %0d",
             frames_sent[0], frames_sent[1], frames_sent[2], frames_sent[3],
             frames_missed[0], frames_missed[1], frames_missed[2], frames_missed[3],
             frames_received[0], frames_received[1], frames_received[2], frames_received[3]);
    $display("tb: SRAM timing violations %0d, DQ contention %0d", sram_violations, contention_errors);
    $display("tb: session complete at %s, %0d testbench errors", session_time(), total_errors);
    $finish;
  end

endmodule
