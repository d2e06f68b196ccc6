// Host interface testbench at the top level

module tb_host_top;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int SWEEP_BEATS = 1 << 16;

  // Set this to the time base's TEST_SECOND_NS when the run script builds a
  // copy of gmd_top with a shortened second. The 60 us window and the clocks
  // stay as built.
  parameter int SECOND_NS = 1_000_000_000;

  // SPI master at the limits of the SPI timing table
  localparam realtime SCLK_HALF = 66.667;
  localparam realtime CS_LEAD = 100.0;
  localparam realtime CS_LAG = 100.0;
  localparam realtime CS_GAP = 200.0;
  localparam realtime MOSI_SETUP = 10.0;
  localparam realtime MOSI_HOLD = 45.0;
  localparam realtime MISO_EARLIEST = 66.6;
  localparam realtime MISO_LATEST = 110.0;

  localparam realtime MDC_PERIOD = 533.333;
  localparam realtime MDC_HALF_MIN = 160.0;
  localparam realtime PPS_WIDTH = 1000.0;
  localparam realtime BRING_UP_LIMIT = 20.0e6;
  localparam logic [39:0] PHY_ADDRESSES = {5'h1F, 5'h1A, 5'h15, 5'h10, 5'h0F, 5'h0A, 5'h05, 5'h00};

  localparam logic [14:0] REG_ID = 15'h000;
  localparam logic [14:0] REG_STATUS = 15'h001;
  localparam logic [14:0] REG_SNAPSHOT = 15'h002;
  localparam logic [14:0] REG_DOMAIN_RESET = 15'h003;
  localparam logic [14:0] REG_SCRATCH = 15'h004;
  localparam logic [14:0] REG_TIME_SECONDS = 15'h010;
  localparam logic [14:0] REG_TIME_NS_LO = 15'h011;
  localparam logic [14:0] REG_TIME_NS_HI = 15'h012;
  localparam logic [14:0] REG_PPS_STEP = 15'h013;
  localparam logic [14:0] REG_PPS_COUNT = 15'h014;
  localparam logic [14:0] REG_SHARD_INDEX = 15'h030;
  localparam logic [14:0] REG_SHARD_DATA = 15'h031;
  localparam logic [14:0] REG_MDIO_COMMAND = 15'h040;
  localparam logic [14:0] REG_MDIO_STATUS = 15'h041;
  localparam logic [14:0] REG_SHARD_FRAMES = 15'h482;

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

  logic [3:0]  in_rxc = '0;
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
  pullup (spi_miso);

  always #20.0 osc_25m = ~osc_25m;

  // Receive clocks, each line stoppable. They share one edge time, because
  // every separate edge time costs a full evaluation of the design.
  logic [3:0] rx_run = '0;
  always begin
    wait (rx_run != '0);
    #4.0;
    in_rxc = in_rxc ^ rx_run;
  end

  gmd_top #(
    .SWEEP_BEATS(SWEEP_BEATS)
  ) dut (
    .in_rx_ctl(4'h0),
    .in_rxd(16'h0),
    .out_rxc(4'h0),
    .out_rx_ctl(4'h0),
    .out_rxd(16'h0),
    .*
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

  phy_mdio_model #(
    .ADDRESSES(PHY_ADDRESSES)
  ) phys (
    .mdc(mdc),
    .mdio(mdio),
    .reset_n(phy_reset_n)
  );

  // Checks
  int checks = 0;
  int failures = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    checks++;
    if (ok) begin
      $display("pass %s", name);
    end else begin
      failures++;
      $display("FAIL %s%s", name, detail == "" ? "" : {": ", detail});
    end
    $fflush();
  endtask

  function automatic string us(input realtime at);
    return $sformatf("%0.3f us", at / 1000.0);
  endfunction

  // SPI master, mode 0, MOSI valid only from 10 ns before to 45 ns after each rising edge
  int      sclk_rises = 0;
  realtime sclk_rise_time = 0.0;
  logic    spi_reading = 1'b0;
  int      miso_late = 0;
  int      miso_turnaround = 0;
  int      miso_idle = 0;
  realtime miso_delay_min = 1.0e9;
  realtime miso_delay_max = 0.0;

  always @(posedge spi_sclk) begin
    sclk_rises++;
    sclk_rise_time = $realtime;
  end

  always @(spi_miso) begin
    if (!spi_cs_n && spi_reading && sclk_rises >= 16) begin
      automatic realtime delay = $realtime - sclk_rise_time;
      if (delay < miso_delay_min) miso_delay_min = delay;
      if (delay > miso_delay_max) miso_delay_max = delay;
      if (delay < MISO_EARLIEST || delay > MISO_LATEST) begin
        if (miso_late < 5)
          $display("error spi: MISO changed %0.1f ns after the SCLK rising edge %0d", delay, sclk_rises);
        miso_late++;
      end
    end
  end

  task automatic spi_transfer(input logic read, input logic [14:0] address, input logic [31:0] data,
                              input int data_bits, output logic [31:0] read_data);
    logic [71:0] stream;
    int total;
    stream = read ? {read, address, 56'h0} : {read, address, data, 24'h0};
    total = 16 + (read ? 8 : 0) + data_bits;
    read_data = '0;

    // MISO is released while CS_n is high
    if (spi_miso !== 1'b1) miso_idle++;

    sclk_rises = 0;
    spi_reading = read;
    spi_cs_n = 1'b0;
    spi_mosi = !stream[71];
    #(CS_LEAD - MOSI_SETUP);
    spi_mosi = stream[71];
    #(MOSI_SETUP);
    for (int i = 0; i < total; i++) begin
      if (read && i >= 16 && i < 24 && spi_miso !== 1'b0) miso_turnaround++;
      if (read && i >= 24) read_data[55 - i] = (spi_miso === 1'b1);
      spi_sclk = 1'b1;
      #(MOSI_HOLD);
      spi_mosi = !spi_mosi;
      #(SCLK_HALF - MOSI_HOLD);
      spi_sclk = 1'b0;
      if (i + 1 < total) begin
        #(SCLK_HALF - MOSI_SETUP);
        spi_mosi = stream[70 - i];
        #(MOSI_SETUP);
      end
    end
    #(CS_LAG);
    spi_cs_n = 1'b1;
    spi_reading = 1'b0;
    spi_mosi = 1'b0;
    #(CS_GAP);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, 32, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, '0, 32, data);
  endtask

  function automatic string hex(input logic [31:0] value);
    return $sformatf("%08x", value);
  endfunction

  task automatic expect_register(input string name, input logic [14:0] address, input logic [31:0] want);
    logic [31:0] value;
    spi_read(address, value);
    check(name, value == want, $sformatf("%03x read %08x, expected %08x", address, value, want));
  endtask

  // Frames at each shard port, sampled 2 ns after each TXC edge as a PHY
  // with its own receive delay does. TX_CTL carries TX_EN at the rising edge
  // and TX_EN xor TX_ER at the falling edge. The ODDRX1F model glitches
  // for zero time at an edge where its output changes, so a rise that is
  // gone 1 ns later is ignored.
  localparam int FRAME_BYTES_MIN = 72;
  int shard_frames [4];
  int shard_faults [4];
  for (genvar shard = 0; shard < 4; shard++) begin : g_shard
    int   frames = 0;
    int   faults = 0;
    logic busy = 1'b0;
    always @(posedge out_tx_ctl[shard]) begin
      #1.0;
      if (!busy && out_tx_ctl[shard]) begin
        int   bytes;
        logic enable;
        busy = 1'b1;
        bytes = 0;
        enable = 1'b0;
        #1.0;
        forever begin
          if (out_txc[shard]) begin
            enable = out_tx_ctl[shard];
            if (!enable) break;
            bytes++;
          end else if (out_tx_ctl[shard] !== enable) begin
            faults++;
            $display("error shard %0d: TX_ER at %s", shard, us($realtime));
          end
          @(out_txc[shard]);
          #2.0;
        end
        if (bytes > 0) frames++;
        if (bytes < FRAME_BYTES_MIN) begin
          faults++;
          $display("error shard %0d: TX_EN high for %0d bytes at %s", shard, bytes, us($realtime));
        end
        $display("host: shard %0d frame %0d of %0d bytes ends at %s", shard, frames, bytes, us($realtime));
        busy = 1'b0;
      end
    end
  end
  always_comb begin
    shard_frames[0] = g_shard[0].frames;
    shard_frames[1] = g_shard[1].frames;
    shard_frames[2] = g_shard[2].frames;
    shard_frames[3] = g_shard[3].frames;
    shard_faults[0] = g_shard[0].faults;
    shard_faults[1] = g_shard[1].faults;
    shard_faults[2] = g_shard[2].faults;
    shard_faults[3] = g_shard[3].faults;
  end

  // PHY resets fall only with the board reset
  int      phy_reset_unexpected = 0;
  realtime phy_reset_fall [8];
  for (genvar phy = 0; phy < 8; phy++) begin : g_phy_reset
    always @(negedge phy_reset_n[phy]) begin
      phy_reset_fall[phy] = $realtime;
      if (board_reset_n) begin
        $display("error phy_reset_n[%0d] fell at %s with board_reset_n high", phy, us($realtime));
        phy_reset_unexpected++;
      end
    end
  end

  // Local time valid, as shown on led[1]
  realtime valid_rise = -1.0;
  realtime valid_fall = -1.0;
  int      valid_falls = 0;
  always @(posedge led[1]) valid_rise = $realtime;
  always @(negedge led[1]) begin
    valid_fall = $realtime;
    valid_falls++;
  end

  // Sweep, as shown on led[2]
  int sweep_starts = 0;
  always @(negedge led[2]) sweep_starts++;

  // Domain resets, observed on the design's reset nets because only the
  // state and tx resets leave a trace at the pins
  realtime reset_rise [6];
  realtime reset_fall [6];
  int      reset_rises [6];
  logic [5:0] domain_rst;
  assign domain_rst = {dut.tx_rst, dut.state_rst, dut.rx_rst};
  for (genvar domain = 0; domain < 6; domain++) begin : g_domain
    always @(posedge domain_rst[domain]) begin
      reset_rise[domain] = $realtime;
      reset_rises[domain]++;
    end
    always @(negedge domain_rst[domain]) reset_fall[domain] = $realtime;
  end

  // Power up, wait for the register bus and the table sweep
  task automatic bring_up(input string label);
    logic [31:0] value;
    realtime started;
    started = $realtime;
    do begin
      #(2000.0);
      spi_read(REG_ID, value);
      if ($realtime - started > BRING_UP_LIMIT) $fatal(1, "FAIL %s: ID never read 474d4431", label);
    end while (value != 32'h474D4431);
    $display("host: %s: register bus up at %s", label, us($realtime));
    do begin
      spi_read(REG_STATUS, value);
      if (value[1] || value[12] || !value[2] || !value[3]) #(5000.0);
      if ($realtime - started > BRING_UP_LIMIT) $fatal(1, "FAIL %s: sweep never ended", label);
    end while (value[1] || value[12] || !value[2] || !value[3]);
    $display("host: %s: table sweep done at %s, STATUS %08x", label, us($realtime), value);
  endtask

  task automatic power_up();
    #(500.0);
    board_reset_n = 1'b1;
    $display("host: board reset released at %s", us($realtime));
    bring_up("power-up");
  endtask

  // Write SCRATCH 1 us after phy_reset_n rises, then read ID and SCRATCH
  // back. The board reset must be released just before.
  task automatic access_after_reset(input string label, input logic [31:0] data);
    realtime released;
    logic [31:0] value;
    released = $realtime;
    while (phy_reset_n !== 8'hFF && $realtime - released < BRING_UP_LIMIT) #(10.0);
    if (phy_reset_n !== 8'hFF) begin
      check($sformatf("phy_reset_n rises after the %s reset", label), 1'b0,
            $sformatf("phy_reset_n %08b after %s", phy_reset_n, us($realtime - released)));
      return;
    end
    $display("host: %s: phy_reset_n rose at %s, %s after the board reset", label, us($realtime),
             us($realtime - released));
    #(1000.0);
    spi_write(REG_SCRATCH, data);
    spi_read(REG_ID, value);
    check($sformatf("ID reads 474d4431 right after the %s reset", label), value == 32'h474D4431,
          $sformatf("ID %08x", value));
    spi_read(REG_SCRATCH, value);
    check($sformatf("SCRATCH written 1 us after phy_reset_n rose (%s) reads back", label), value == data,
          $sformatf("SCRATCH %08x, expected %08x", value, data));
  endtask

  // Run the register plan taken from the Interface document
  task automatic run_plan(input string path);
    int handle, number;
    string text, kind, label;
    logic [31:0] address, mask, want, value;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "FAIL cannot open plan %s", path);
    number = 0;
    while ($fgets(text, handle) > 0) begin
      number++;
      if ($sscanf(text, "%s", kind) != 1) continue;
      case (kind)
        "phase": begin
          void'($sscanf(text, "%s %s", kind, label));
          $display("host: plan phase %s at %s", label, us($realtime));
        end
        "read": begin
          if ($sscanf(text, "%s %h %h %h %s", kind, address, mask, want, label) != 5)
            $fatal(1, "FAIL plan line %0d: cannot parse '%s'", number, text);
          spi_read(address[14:0], value);
          check({"register ", label}, (value & mask) == want,
                $sformatf("%03x read %08x, expected %08x under %08x", address, value, want, mask));
        end
        "write": begin
          if ($sscanf(text, "%s %h %h %s", kind, address, want, label) != 4)
            $fatal(1, "FAIL plan line %0d: cannot parse '%s'", number, text);
          spi_write(address[14:0], want);
        end
        "status": begin
          // Lines 0 to 2 run, line 3 has no clock, the sweep is done, time is not loaded
          expect_register("register STATUS.reset", REG_STATUS, 32'h0000_087C);
          check("irq_n low while line 3 has no receive clock", irq_n === 1'b0);
          check("led reads PLLs locked, time invalid, no sweep", led === 3'b101,
                $sformatf("led %03b", led));
        end
        default: $fatal(1, "FAIL plan line %0d: unknown step '%s'", number, kind);
      endcase
    end
    $fclose(handle);
  endtask

  // Snapshot and report the value of SNAPSHOT once busy clears. The first
  // poll can wait, so that its word is fetched inside the 8.5 us time-out
  // but well after half of it.
  task automatic snapshot(output logic [31:0] value, output realtime took, output bit busy_seen,
                          input realtime first_poll = 0.0);
    realtime started;
    spi_write(REG_SNAPSHOT, 32'h1);
    started = $realtime;
    busy_seen = 1'b0;
    #(first_poll);
    do begin
      spi_read(REG_SNAPSHOT, value);
      if (value[0]) busy_seen = 1'b1;
    end while (value[0] && $realtime - started < 100000.0);
    took = $realtime - started;
  endtask

  task automatic test_registers(input bit plan_only);
    string path;
    logic [31:0] value, unused;
    realtime took;
    bit busy_seen;
    int frames_before [4];

    if (!$value$plusargs("plan=%s", path)) $fatal(1, "FAIL +plan=FILE is missing");
    rx_run = 4'b0111;
    power_up();
    run_plan(path);
    if (plan_only) return;

    // Snapshot with line 3 stopped: its flag is set after 8.5 us
    $display("host: snapshot with line 3 stopped at %s", us($realtime));
    snapshot(value, took, busy_seen, 3000.0);
    check("snapshot busy 5.5 us after the write while line 3 does not answer", busy_seen);
    check("snapshot sets only the rx3 stale flag", value == 32'h10, $sformatf("SNAPSHOT %08x", value));
    check("snapshot busy for the 8.5 us time-out", took >= 8500.0 && took < 30000.0,
          $sformatf("busy for %s", us(took)));
    for (int shard = 0; shard < 4; shard++)
      expect_register($sformatf("SHARD_FRAMES[%0d] equals the frames seen at the pins", shard),
                      REG_SHARD_FRAMES + 15'(16 * shard), 32'(shard_frames[shard]));

    // Line 3 returns and answers the same request
    rx_run[3] = 1'b1;
    begin
      realtime returned;
      returned = $realtime;
      do spi_read(REG_SNAPSHOT, value); while (value != 0 && $realtime - returned < 100000.0);
      check("rx3 answers the snapshot within 100 us of its clock returning", value == 0,
            $sformatf("SNAPSHOT %08x after %s", value, us($realtime - returned)));
      $display("host: SNAPSHOT %08x %s after line 3 returned", value, us($realtime - returned));
    end
    expect_register("STATUS with every receive clock present", REG_STATUS, 32'h0000_00FC);
    check("irq_n high with every receive clock present", irq_n === 1'b1);
    snapshot(value, took, busy_seen);
    check("snapshot with every domain running sets no flag", value == 32'h0,
          $sformatf("SNAPSHOT %08x", value));
    check("snapshot with every domain running ends before the time-out", took < 8500.0,
          $sformatf("busy for %s", us(took)));

    // Transactions cut short by CS_n
    spi_write(REG_SCRATCH, 32'h1234_5678);
    spi_transfer(1'b0, REG_SCRATCH, 32'hFFFF_FFFF, 31, unused);
    expect_register("write with 31 data bits is discarded", REG_SCRATCH, 32'h1234_5678);
    spi_transfer(1'b1, REG_ID, '0, 20, unused);
    expect_register("read cut short leaves the next read intact", REG_ID, 32'h474D_4431);
    spi_write(REG_SCRATCH, 32'h0);

    // SHARD_INDEX steps after each SHARD_DATA write and wraps
    spi_write(REG_SHARD_INDEX, 32'h0000_FFFE);
    spi_write(REG_SHARD_DATA, 32'h2);
    expect_register("SHARD_INDEX steps after a SHARD_DATA write", REG_SHARD_INDEX, 32'h0000_FFFF);
    spi_write(REG_SHARD_DATA, 32'hFFFF_FFFF);
    expect_register("SHARD_INDEX wraps to 0", REG_SHARD_INDEX, 32'h0);
    expect_register("SHARD_DATA reads the last value written", REG_SHARD_DATA, 32'h3);

    // Each DOMAIN_RESET bit resets its own domain alone for 1 us
    for (int domain = 0; domain < 6; domain++) begin
      int rises_before [6];
      int sweeps_before;
      realtime written;
      foreach (rises_before[other]) rises_before[other] = reset_rises[other];
      foreach (frames_before[shard]) frames_before[shard] = shard_frames[shard];
      sweeps_before = sweep_starts;
      spi_write(REG_DOMAIN_RESET, 32'(1) << domain);
      written = $realtime;
      spi_read(REG_STATUS, value);
      #(3000.0);
      begin
        bit alone;
        alone = 1'b1;
        foreach (rises_before[other])
          if (other != domain && reset_rises[other] != rises_before[other]) alone = 1'b0;
        check($sformatf("DOMAIN_RESET bit %0d resets its domain once", domain),
              reset_rises[domain] == rises_before[domain] + 1);
        check($sformatf("DOMAIN_RESET bit %0d leaves the other domains running", domain), alone);
        check($sformatf("DOMAIN_RESET bit %0d lasts 1 us", domain),
              reset_fall[domain] - reset_rise[domain] > 900.0 &&
              reset_fall[domain] - reset_rise[domain] < 1100.0,
              $sformatf("reset for %0.1f ns", reset_fall[domain] - reset_rise[domain]));
      end
      expect_register($sformatf("DOMAIN_RESET reads 0 after bit %0d", domain), REG_DOMAIN_RESET, 32'h0);
      if (domain == 4) begin
        check("state reset starts a sweep (STATUS bit 1 or 12)", value[1] || value[12],
              $sformatf("STATUS %08x", value));
        check("state reset darkens led[2]", sweep_starts == sweeps_before + 1);
        bring_up("after state reset");
      end
      if (domain >= 4) begin
        #(50000.0);
        for (int shard = 0; shard < 4; shard++)
          check($sformatf("shard %0d sends a reset notice after DOMAIN_RESET bit %0d", shard, domain),
                shard_frames[shard] > frames_before[shard],
                $sformatf("%0d frames before, %0d after", frames_before[shard], shard_frames[shard]));
      end
      $display("host: DOMAIN_RESET bit %0d written at %s", domain, us(written));
    end

    // Several bits reset their domains together
    begin
      int rises_before [6];
      foreach (rises_before[domain]) rises_before[domain] = reset_rises[domain];
      spi_write(REG_DOMAIN_RESET, 32'h0F);
      #(3000.0);
      for (int domain = 0; domain < 4; domain++)
        check($sformatf("DOMAIN_RESET 0f resets rx%0d with the others", domain),
              reset_rises[domain] == rises_before[domain] + 1 &&
              reset_rise[domain] - reset_rise[0] < 100.0 && reset_rise[0] - reset_rise[domain] < 100.0 &&
              reset_fall[domain] - reset_rise[domain] > 900.0);
      check("DOMAIN_RESET 0f leaves state and tx running",
            reset_rises[4] == rises_before[4] && reset_rises[5] == rises_before[5]);
    end
  endtask

  // MDIO transaction started from MDIO_COMMAND, polled until busy clears
  task automatic mdio_run(input logic read, input int phy, input logic [4:0] register,
                          input logic [15:0] data, output logic [31:0] status, output bit busy_seen);
    logic [31:0] command;
    realtime started;
    command = {1'b1, read, 4'b0, PHY_ADDRESSES[5*phy +: 5], register, read ? 16'h0 : data};
    spi_write(REG_MDIO_COMMAND, command);
    started = $realtime;
    busy_seen = 1'b0;
    do begin
      spi_read(REG_MDIO_STATUS, status);
      if (status[31]) busy_seen = 1'b1;
    end while (status[31] && $realtime - started < 200000.0);
  endtask

  // Compare a captured frame with the expected one bit by bit
  task automatic check_frame(input string name, input logic [31:0] want, input int frames_before);
    logic [31:0] got;
    string wrong;
    got = phys.last_frame;
    wrong = "";
    for (int position = 0; position < 32; position++)
      if (got[31 - position] !== want[31 - position]) begin
        string field;
        if (position < 2) field = "ST";
        else if (position < 4) field = "OP";
        else if (position < 9) field = "PHYAD";
        else if (position < 14) field = "REGAD";
        else if (position < 16) field = "TA";
        else field = "data";
        wrong = {wrong, $sformatf(" %s bit %0d", field, position)};
      end
    check(name, phys.frames == frames_before + 1 && wrong == "",
          $sformatf("%0d frames, got %08x expected %08x, wrong:%s", phys.frames - frames_before,
                    got, want, wrong));
  endtask

  task automatic test_mdio();
    logic [31:0] status;
    bit busy_seen;
    int frames_before;
    logic [15:0] written [8];

    // PHY resets follow the power-up reset
    rx_run = 4'b1111;
    #(400.0);
    for (int phy = 0; phy < 8; phy++)
      check($sformatf("phy_reset_n[%0d] low during the board reset", phy), phy_reset_n[phy] === 1'b0);
    #(500.0);
    board_reset_n = 1'b1;
    $display("host: board reset released at %s", us($realtime));
    access_after_reset("power-up", 32'h1234_5678);
    bring_up("power-up");
    for (int phy = 0; phy < 8; phy++)
      check($sformatf("phy_reset_n[%0d] high once the register bus is up", phy), phy_reset_n[phy] === 1'b1);

    // Write then read one register in each PHY
    for (int phy = 0; phy < 8; phy++) begin
      logic [4:0] register;
      register = 5'(3 * phy + 1);
      written[phy] = 16'h5A00 ^ 16'(phy * 16'h1111) ^ {11'h0, register};
      frames_before = phys.frames;
      mdio_run(1'b0, phy, register, written[phy], status, busy_seen);
      check($sformatf("MDIO write to PHY %0d shows busy", phy), busy_seen);
      check_frame($sformatf("MDIO write frame to PHY %0d", phy),
                  {2'b01, 2'b01, PHY_ADDRESSES[5*phy +: 5], register, 2'b10, written[phy]}, frames_before);
    end
    for (int phy = 0; phy < 8; phy++) begin
      logic [4:0] register;
      register = 5'(3 * phy + 1);
      frames_before = phys.frames;
      mdio_run(1'b1, phy, register, '0, status, busy_seen);
      check($sformatf("MDIO read from PHY %0d shows busy", phy), busy_seen);
      check_frame($sformatf("MDIO read frame from PHY %0d", phy),
                  {2'b01, 2'b10, PHY_ADDRESSES[5*phy +: 5], register, 2'b10, written[phy]}, frames_before);
      check($sformatf("MDIO_STATUS holds the data of PHY %0d", phy), status == {16'h0, written[phy]},
            $sformatf("MDIO_STATUS %08x", status));
    end

    // Read all ones and all zeros
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [15:0] data;
      data = pattern == 0 ? 16'hFFFF : 16'h0000;
      mdio_run(1'b0, 7, 5'd31, data, status, busy_seen);
      mdio_run(1'b1, 7, 5'd31, '0, status, busy_seen);
      check($sformatf("MDIO reads %04x back", data), status == {16'h0, data},
            $sformatf("MDIO_STATUS %08x", status));
    end

    // A command written while busy starts nothing but reads back
    frames_before = phys.frames;
    spi_write(REG_MDIO_COMMAND, {1'b1, 1'b1, 4'b0, PHY_ADDRESSES[9:5], 5'd6, 16'h0});
    spi_write(REG_MDIO_COMMAND, {1'b1, 1'b0, 4'b0, PHY_ADDRESSES[14:10], 5'd9, 16'hBEEF});
    expect_register("MDIO_COMMAND written while busy reads back", REG_MDIO_COMMAND,
                    {1'b1, 1'b0, 4'b0, PHY_ADDRESSES[14:10], 5'd9, 16'hBEEF});
    do spi_read(REG_MDIO_STATUS, status); while (status[31]);
    #(100000.0);
    check_frame("MDIO command written while busy starts nothing",
                {2'b01, 2'b10, PHY_ADDRESSES[9:5], 5'd6, 2'b10, 16'hA106}, frames_before);
    check("MDIO_STATUS keeps the running read's data", status == 32'h0000_A106,
          $sformatf("MDIO_STATUS %08x", status));

    // A board reset mid-run resets every PHY, each register returns to its reset value
    board_reset_n = 1'b0;
    #(20.0);
    for (int phy = 0; phy < 8; phy++)
      check($sformatf("phy_reset_n[%0d] falls at once with the board reset", phy), phy_reset_n[phy] === 1'b0);
    #(2000.0);
    board_reset_n = 1'b1;
    access_after_reset("board", 32'h9ABC_DEF0);
    bring_up("after board reset");
    for (int phy = 0; phy < 8; phy++) begin
      logic [4:0] register;
      register = 5'(3 * phy + 1);
      check($sformatf("phy_reset_n[%0d] high again", phy), phy_reset_n[phy] === 1'b1);
      mdio_run(1'b1, phy, register, '0, status, busy_seen);
      check($sformatf("PHY %0d was reset and answers", phy),
            status == {16'h0, 16'hA000 | 16'(phy << 8) | 16'(register)}, $sformatf("MDIO_STATUS %08x", status));
    end

    // MDC and MDIO timing over every frame
    check("MDC period is reg_clk / 16 (533.3 ns)",
          phys.period_min > MDC_PERIOD - 1.0 && phys.period_max < MDC_PERIOD + 1.0,
          $sformatf("%0.1f to %0.1f ns", phys.period_min, phys.period_max));
    check("MDC high and low for at least 160 ns",
          phys.high_min >= MDC_HALF_MIN && phys.low_min >= MDC_HALF_MIN,
          $sformatf("high %0.1f ns, low %0.1f ns", phys.high_min, phys.low_min));
    check("MDIO from the STA set up 10 ns before MDC rises", phys.setup_min >= 10.0,
          $sformatf("%0.1f ns", phys.setup_min));
    check("MDIO from the STA held 10 ns after MDC rises", phys.hold_min >= 10.0,
          $sformatf("%0.1f ns", phys.hold_min));
    check("PHY model found every frame well formed", phys.errors == 0,
          $sformatf("%0d errors", phys.errors));
  endtask

  // PPS pulse, then wait for the register file to see it
  task automatic pulse_pps(input realtime at);
    if (at > $realtime) #(at - $realtime);
    pps = 1'b1;
    #(PPS_WIDTH);
    pps = 1'b0;
    #(4000.0);
  endtask

  // Local time through a snapshot, with the window in which it was captured
  task automatic read_time(output longint value, output realtime earliest, output realtime latest);
    logic [31:0] low, high, status;
    realtime took;
    bit busy_seen;
    earliest = $realtime + 48.0 * 2.0 * SCLK_HALF;
    snapshot(status, took, busy_seen);
    latest = $realtime;
    spi_read(REG_TIME_NS_LO, low);
    spi_read(REG_TIME_NS_HI, high);
    value = longint'({high, low});
  endtask

  task automatic expect_step(input string name, input longint want);
    logic [31:0] step;
    spi_read(REG_PPS_STEP, step);
    check(name, longint'(signed'(step)) >= want - 24 && longint'(signed'(step)) <= want + 24,
          $sformatf("PPS_STEP %0d, expected %0d +- 24", signed'(step), want));
  endtask

  task automatic expect_time(input string name, input longint second_ns, input realtime edge_at);
    longint value, low, high;
    realtime earliest, latest;
    read_time(value, earliest, latest);
    low = second_ns + longint'(earliest - edge_at) - 200;
    high = second_ns + longint'(latest - edge_at) + 200;
    check(name, value >= low && value <= high,
          $sformatf("TIME_NS %0d, expected %0d to %0d", value, low, high));
  endtask

  task automatic test_time();
    localparam longint SECONDS = 1_800_000_000;
    longint second_ns;
    realtime edge_at, start;
    int falls;
    logic [31:0] value;

    second_ns = longint'(SECOND_NS);
    if (SECOND_NS != 1_000_000_000)
      $display("host: testbench-only shortcut: second of %0d ns instead of 10^9", SECOND_NS);
    rx_run = 4'b0000;
    power_up();
    if (!$test$plusargs("silence_only")) begin
      expect_register("PPS_COUNT 0 at power-up", REG_PPS_COUNT, 32'h0);
      check("local time invalid at power-up (led[1])", led[1] === 1'b0);

      // An edge with nothing armed counts and sets no time
      pulse_pps($realtime);
      expect_register("PPS_COUNT 1 after an edge", REG_PPS_COUNT, 32'h1);
      expect_register("PPS_STEP 0 after an edge that sets no time", REG_PPS_STEP, 32'h0);
      check("local time still invalid", led[1] === 1'b0);
    end

    // Arm and load the whole second
    spi_write(REG_TIME_SECONDS, 32'(SECONDS));
    spi_read(REG_STATUS, value);
    check("TIME_SECONDS write arms the load (STATUS bit 14)", value[14] && !value[0],
          $sformatf("STATUS %08x", value));
    edge_at = $realtime + 2000.0;
    pulse_pps(edge_at);
    check("the edge marks local time valid (led[1])", led[1] === 1'b1 && valid_rise > edge_at &&
          valid_rise < edge_at + 1000.0, $sformatf("led[1] rose at %s", us(valid_rise)));
    spi_read(REG_STATUS, value);
    check("the load clears the arm and sets STATUS bit 0", !value[14] && value[0],
          $sformatf("STATUS %08x", value));
    expect_register("PPS_STEP saturates on the load", REG_PPS_STEP, 32'h7FFF_FFFF);
    expect_time("local time starts at TIME_SECONDS x 10^9", SECONDS * second_ns, edge_at);
    falls = valid_falls;

    if (!$test$plusargs("silence_only")) begin
      // Early and late edges inside 60 us realign without losing validity
      edge_at = edge_at + real'(second_ns) - 30000.0;
      pulse_pps(edge_at);
      expect_step("edge 30 us early steps +30 us", 30000);
      edge_at = edge_at + real'(second_ns) + 40000.0;
      pulse_pps(edge_at);
      expect_step("edge 40 us late steps -40 us", -40000);
      check("local time stayed valid through both", valid_falls == falls && led[1] === 1'b1);
      expect_time("local time follows the realigned second", (SECONDS + 2) * second_ns, edge_at);

      // An edge 75 us off invalidates, the next one a second later confirms it
      edge_at = edge_at + real'(second_ns) + 75000.0;
      pulse_pps(edge_at);
      check("edge 75 us late marks local time invalid", led[1] === 1'b0 && valid_fall > edge_at &&
            valid_fall < edge_at + 1000.0, $sformatf("led[1] fell at %s", us(valid_fall)));
      expect_step("edge 75 us late records no step", 0);
      edge_at = edge_at + real'(second_ns) + 20000.0;
      pulse_pps(edge_at);
      check("confirming edge marks local time valid", led[1] === 1'b1);
      expect_step("confirming edge steps to the candidate's second plus one", -95000);
      expect_time("local time after confirmation", (SECONDS + 4) * second_ns, edge_at);
      expect_register("PPS_COUNT counts every edge", REG_PPS_COUNT, 32'h6);
      falls = valid_falls;
    end

    // No edge for 1.6 s: one second passes without an edge, then time becomes invalid
    start = edge_at;
    $display("host: waiting 1.6 seconds without PPS from %s", us(start));
    while ($realtime < start + 1.6 * real'(second_ns) + 50000.0) begin
      realtime step;
      step = start + 1.6 * real'(second_ns) + 50000.0 - $realtime;
      if (step > 0.1 * real'(second_ns)) step = 0.1 * real'(second_ns);
      #(step);
      $display("host: %0.2f seconds without PPS, led[1] %b", ($realtime - start) / real'(second_ns), led[1]);
      $fflush();
    end
    check("local time invalid 1.6 s after the last edge",
          valid_falls == falls + 1 && led[1] === 1'b0 &&
          valid_fall > start + 1.6 * real'(second_ns) - 2000.0 &&
          valid_fall < start + 1.6 * real'(second_ns) + 2000.0,
          $sformatf("led[1] fell %0d times, last %0.3f seconds after the edge", valid_falls - falls,
                    (valid_fall - start) / real'(second_ns)));

    // An edge within 60 us of the whole second realigns
    edge_at = start + 2.0 * real'(second_ns) + 20000.0;
    pulse_pps(edge_at);
    check("edge 20 us late after the time-out marks local time valid", led[1] === 1'b1);
    expect_step("edge after the time-out steps -20 us", -20000);
    if ($test$plusargs("silence_only")) return;

    // A tx reset clears the arm and the time (erratum E9)
    spi_write(REG_TIME_SECONDS, 32'(SECONDS + 100));
    spi_write(REG_DOMAIN_RESET, 32'h20);
    #(3000.0);
    spi_read(REG_STATUS, value);
    check("tx reset invalidates local time and clears the arm", !value[0] && !value[14] && led[1] === 1'b0,
          $sformatf("STATUS %08x", value));
    expect_register("TIME_SECONDS keeps its value through the tx reset", REG_TIME_SECONDS,
                    32'(SECONDS + 100));
    expect_register("PPS_COUNT cleared by the tx reset", REG_PPS_COUNT, 32'h0);
    edge_at = edge_at + real'(second_ns);
    pulse_pps(edge_at);
    check("the next edge loads nothing", led[1] === 1'b0);
    expect_register("PPS_COUNT 1 after the tx reset and one edge", REG_PPS_COUNT, 32'h1);
    spi_write(REG_TIME_SECONDS, 32'(SECONDS + 200));
    edge_at = edge_at + real'(second_ns);
    pulse_pps(edge_at);
    check("a new TIME_SECONDS write is loaded", led[1] === 1'b1);
    expect_time("local time after the reload", (SECONDS + 200) * second_ns, edge_at);
  endtask

  // Test sequence
  initial begin
    string group;
    if (!$value$plusargs("group=%s", group)) $fatal(1, "FAIL +group=registers|patterns|mdio|time is missing");
    $display("host: group %s, sweep of %0d beats", group, SWEEP_BEATS);
    case (group)
      "registers": test_registers(1'b0);
      "patterns": test_registers(1'b1);
      "mdio": test_mdio();
      "time": test_time();
      default: $fatal(1, "FAIL unknown group %s", group);
    endcase

    // Pin-level checks kept over the whole run
    check("MISO changes 66.7 to 110 ns after SCLK rises", miso_late == 0,
          $sformatf("%0d changes outside, %0.1f to %0.1f ns", miso_late, miso_delay_min, miso_delay_max));
    check("MISO reads 0 in the turnaround bits", miso_turnaround == 0,
          $sformatf("%0d bits", miso_turnaround));
    check("MISO released while CS_n is high", miso_idle == 0, $sformatf("%0d transactions", miso_idle));
    check("PHY resets fall only with the board reset", phy_reset_unexpected == 0);
    check("SRAM model saw no timing violation", sram_violations == 0);
    check("every shard frame is whole, without TX_ER",
          shard_faults[0] + shard_faults[1] + shard_faults[2] + shard_faults[3] == 0,
          $sformatf("faults on shards 0 to 3: %0d %0d %0d %0d", shard_faults[0], shard_faults[1],
                    shard_faults[2], shard_faults[3]));
    $display("host: MISO changed %0.1f to %0.1f ns after SCLK rose", miso_delay_min, miso_delay_max);
    $display("host: group %s complete at %s, %0d checks, %0d failed", group, us($realtime), checks, failures);
    $finish;
  end

endmodule
