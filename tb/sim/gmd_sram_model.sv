// Pipelined NoBL SRAM, 1M x 72

`timescale 1ps / 1ps

// Blocking assignments are intended in this behavioral model
/* verilator lint_off BLKSEQ */

module gmd_sram_model #(
  parameter int ADDRESS_BITS = 20,
  parameter int DATA_BITS = 72,
  // assumed data sheet figures, ps
  parameter int T_CO = 3200,
  parameter int T_DOH = 1300,
  parameter int T_SETUP = 1400,
  parameter int T_HOLD = 400,
  // The FPGA outputs switch at the clock edge in simulation. Add their clock
  // to pad delay, the flight time and the input delay to the read data only,
  // because they cancel between the forwarded clock and the address.
  parameter int T_RETURN = 5500,
  // The controller must leave an idle edge between a write and a read
  // command, and with READ_WRITE_IDLE between a read and a write command.
  parameter bit READ_WRITE_IDLE = 1'b1
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] a,
  inout  wire  [DATA_BITS-1:0]    dq,
  input  logic                    we_n,
  input  logic                    adv_ld_n,
  input  logic                    cen_n,
  input  logic                    oe_n,
  input  logic                    ce1_n,
  input  logic [7:0]              bw_n,
  input  logic                    ce2,
  input  logic                    ce3_n,
  input  logic                    zz,
  input  logic                    mode,
  output int                      violations
);

  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int LANE_BITS = DATA_BITS / 8;

  logic [DATA_BITS-1:0] memory [WORDS];

  // Preloaded table, from +preload=FILE or the session folder's sram.preload
  string preload_file;
  logic  preload_due;

  initial begin
    string folder;
    int    handle;
    preload_due = 1'b0;
    preload_file = "";
    if ($value$plusargs("preload=%s", preload_file)) begin
      preload_due = 1'b1;
    end else if ($value$plusargs("session=%s", folder)) begin
      handle = $fopen({folder, "/sram.preload"}, "r");
      if (handle != 0) begin
        $fclose(handle);
        preload_file = {folder, "/sram.preload"};
        preload_due = 1'b1;
      end
    end
    if (preload_due)
      $display("sram model: %s will be loaded at the first read", preload_file);
  end

  // The table sweep after reset writes every word and reads none, so the
  // preload waits for the first read command.
  task automatic load_preload();
    int handle;
    handle = $fopen(preload_file, "r");
    if (handle == 0)
      $fatal(1, "sram model: cannot open %s", preload_file);
    $fclose(handle);
    $readmemh(preload_file, memory);
    preload_due = 1'b0;
    $display("sram model: loaded %s at %0t ps", preload_file, $time);
  endtask

  // Fill with random data, or zeros on +sram_zero
  initial begin
    violations = 0;
    if ($test$plusargs("sram_zero")) begin
      $display("sram model: zero fill");
      for (int i = 0; i < WORDS; i++)
        memory[i] = '0;
    end else begin
      $display("sram model: random fill");
      for (int i = 0; i < WORDS; i++)
        memory[i] = DATA_BITS'({$urandom, $urandom, $urandom});
    end
  end

  // Check setup and hold of the controls, and of DQ at write data edges
  //
  // Every input is sampled T_SETUP before the next edge, expected one period
  // after this one, and again T_HOLD after the edge. A difference from the
  // value at the edge is a violation.
  logic [ADDRESS_BITS + 13:0] sampled;
  logic [ADDRESS_BITS + 13:0] before_edge;
  logic [DATA_BITS-1:0]       dq_before_edge;
  time                        last_edge;
  time                        period;
  logic                       write_data_due;

  assign sampled = {a, we_n, adv_ld_n, cen_n, ce1_n, bw_n, ce2, ce3_n};

  initial begin
    last_edge = 0;
    period = 0;
  end

  task automatic check_hold(logic [ADDRESS_BITS + 13:0] at_edge, logic [DATA_BITS-1:0] dq_at_edge,
                            logic check_dq);
    #(T_HOLD);
    if (sampled !== at_edge) begin
      violations = violations + 1;
      $display("FAIL sram model: hold violation after the edge at %0t ps", $time - time'(T_HOLD));
    end
    if (check_dq && dq !== dq_at_edge) begin
      violations = violations + 1;
      $display("FAIL sram model: write data hold violation after the edge at %0t ps", $time - time'(T_HOLD));
    end
  endtask

  task automatic sample_before_edge(time wait_time);
    #(wait_time);
    before_edge = sampled;
    dq_before_edge = dq;
  endtask
  // Pipeline state, one entry a clock
  logic                    read_stage [2];
  logic                    write_stage [2];
  logic [ADDRESS_BITS-1:0] address_stage [2];
  logic [7:0]              lanes_stage [2];
  logic [ADDRESS_BITS-1:0] burst_address;
  logic                    burst_write;
  logic                    burst_read;
  logic                    last_read;
  logic                    last_write;

  initial begin
    read_stage = '{1'b0, 1'b0};
    write_stage = '{1'b0, 1'b0};
    burst_read = 1'b0;
    burst_write = 1'b0;
    last_read = 1'b0;
    last_write = 1'b0;
  end

  logic [DATA_BITS-1:0] dq_drive;
  logic                 dq_enable;

  initial begin
    dq_enable = 1'b0;
    dq_drive = '0;
  end

  assign dq = (dq_enable && !oe_n) ? dq_drive : {DATA_BITS{1'bz}};

  always @(posedge clk) begin
    logic                    selected;
    logic [ADDRESS_BITS-1:0] address;
    logic [DATA_BITS-1:0]    word;
    logic [DATA_BITS-1:0]    read_word;

    // Check setup against the sample taken before this edge
    if (period > 0 && last_edge > 0) begin
      if (before_edge !== sampled) begin
        violations = violations + 1;
        $display("FAIL sram model: setup violation at the edge at %0t ps", $time);
      end
      if (write_stage[1] && dq_before_edge !== dq) begin
        violations = violations + 1;
        $display("FAIL sram model: write data setup violation at the edge at %0t ps", $time);
      end
    end
    if (last_edge > 0)
      period = $time - last_edge;
    last_edge = $time;
    fork
      check_hold(sampled, dq, write_stage[1]);
    join_none
    if (period > time'(T_SETUP)) begin
      fork
        sample_before_edge(period - time'(T_SETUP));
      join_none
    end

    if (zz) begin
      violations = violations + 1;
      $display("FAIL sram model: ZZ asserted at %0t ps", $time);
    end

    if (!cen_n) begin
      // Take write data two edges after its command
      write_data_due = write_stage[1];

      // Flag read data still driven where the controller drives write data
      if (write_data_due && dq_enable && !oe_n) begin
        violations = violations + 1;
        $display("FAIL sram model: bus contention, read data driven at a write data edge at %0t ps", $time);
      end

      if (write_data_due) begin
        word = memory[address_stage[1]];
        for (int lane = 0; lane < 8; lane++)
          if (!lanes_stage[1][lane])
            word[lane * LANE_BITS +: LANE_BITS] = dq[lane * LANE_BITS +: LANE_BITS];
        memory[address_stage[1]] = word;
      end

      // Drive read data one edge after its command
      if (read_stage[0]) begin
        read_word = memory[address_stage[0]];
        fork
          begin
            #(T_DOH + T_RETURN) dq_drive = DATA_BITS'({$urandom, $urandom, $urandom});
            dq_enable = 1'b1;
            #(T_CO - T_DOH) dq_drive = read_word;
          end
        join_none
      end else begin
        fork
          begin
            #(T_DOH + T_RETURN) dq_enable = 1'b0;
          end
        join_none
      end

      // Decode the command
      selected = !ce1_n && ce2 && !ce3_n;
      if (preload_due && !adv_ld_n && selected && we_n)
        load_preload();
      if (!adv_ld_n) begin
        address = a;
        burst_address = a;
        burst_read = selected && we_n;
        burst_write = selected && !we_n;
      end else begin
        burst_address = {burst_address[ADDRESS_BITS-1:2],
                         mode ? burst_address[1:0] ^ 2'd1 : burst_address[1:0] + 2'd1};
        address = burst_address;
      end

      // Check the bus turnaround against the command one edge before
      if (!adv_ld_n && selected && we_n && last_write) begin
        violations = violations + 1;
        $display("FAIL sram model: read command at the edge after a write command, at %0t ps", $time);
      end
      if (READ_WRITE_IDLE && !adv_ld_n && selected && !we_n && last_read) begin
        violations = violations + 1;
        $display("FAIL sram model: write command at the edge after a read command, at %0t ps", $time);
      end
      last_read = !adv_ld_n && selected && we_n;
      last_write = !adv_ld_n && selected && !we_n;

      read_stage[1] = read_stage[0];
      write_stage[1] = write_stage[0];
      address_stage[1] = address_stage[0];
      lanes_stage[1] = lanes_stage[0];
      read_stage[0] = burst_read;
      write_stage[0] = burst_write;
      address_stage[0] = address;
      lanes_stage[0] = bw_n;
    end
  end

endmodule
