// Clause 22 management of eight PHYs

module phy_mdio_model #(
  parameter logic [39:0] ADDRESSES = {5'h1F, 5'h1A, 5'h15, 5'h10, 5'h0F, 5'h0A, 5'h05, 5'h00},
  parameter realtime READ_DELAY = 300.0,
  parameter realtime SETUP_MIN = 10.0,
  parameter realtime HOLD_MIN = 10.0
) (
  input logic       mdc,
  inout wire        mdio,
  input logic [7:0] reset_n
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PREAMBLE_BITS = 32;
  localparam realtime IDLE_LIMIT = 2000.0;

  // Results read by the testbench
  int          frames = 0;
  int          errors = 0;
  logic [31:0] last_frame = '0;
  int          last_phy = -1;
  realtime     period_min = 1.0e9;
  realtime     period_max = 0.0;
  realtime     high_min = 1.0e9;
  realtime     low_min = 1.0e9;
  realtime     setup_min = 1.0e9;
  realtime     hold_min = 1.0e9;

  logic [15:0] registers [8][32];
  logic drive = 1'b0;
  logic level = 1'b1;
  assign mdio = drive ? level : 1'bz;

  // Hold every register of a PHY in reset at its PHY and register number
  function automatic void restore(input int phy);
    for (int register = 0; register < 32; register++)
      registers[phy][register] = 16'hA000 | 16'(phy << 8) | 16'(register);
  endfunction

  initial for (int phy = 0; phy < 8; phy++) restore(phy);

  always @(reset_n)
    for (int phy = 0; phy < 8; phy++)
      if (reset_n[phy] !== 1'b1) restore(phy);

  function automatic int phy_at(input logic [4:0] address);
    for (int phy = 0; phy < 8; phy++)
      if (ADDRESSES[5*phy +: 5] == address && reset_n[phy] === 1'b1) return phy;
    return -1;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("error phy model: %s at %0t", text, $time);
  endtask

  // Drive one read bit, holding the wrong level until the PHY's latest output time
  task automatic launch(input logic value);
    drive = 1'b1;
    level = !value;
    #(READ_DELAY);
    level = value;
  endtask

  // MDC timing
  realtime rise_time = -1.0e9;
  realtime fall_time = -1.0e9;
  realtime change_time = -1.0e9;
  logic    responding = 1'b0;

  always @(posedge mdc) begin
    realtime period;
    period = $realtime - rise_time;
    if (period < IDLE_LIMIT) begin
      if (period < period_min) period_min = period;
      if (period > period_max) period_max = period;
    end
    if ($realtime - fall_time < IDLE_LIMIT && $realtime - fall_time < low_min)
      low_min = $realtime - fall_time;
    if (!responding && $realtime - change_time < setup_min) setup_min = $realtime - change_time;
    rise_time = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - rise_time < IDLE_LIMIT && $realtime - rise_time < high_min)
      high_min = $realtime - rise_time;
    fall_time = $realtime;
  end

  always @(mdio) begin
    if (!responding && $realtime - rise_time < hold_min) hold_min = $realtime - rise_time;
    change_time = $realtime;
  end

  // Frame decoder, one bit a rising edge of MDC
  int          ones = 0;
  int          position = -1;
  logic [31:0] frame;
  int          target = -1;

  always @(posedge mdc) begin
    logic bit_in;
    bit_in = (mdio === 1'b1);

    // Count the preamble until the first zero
    if (position < 0) begin
      if (bit_in) begin
        ones++;
      end else begin
        if (ones < PREAMBLE_BITS) fail($sformatf("preamble of %0d ones before ST", ones));
        position = 0;
        frame = '0;
      end
    end else begin
      position++;
    end

    if (position >= 0) begin
      frame[31 - position] = bit_in;

      // Check the fields as they complete
      if (position == 1 && frame[31:30] != 2'b01) fail($sformatf("ST %02b", frame[31:30]));
      if (position == 3 && frame[29:28] != 2'b01 && frame[29:28] != 2'b10)
        fail($sformatf("OP %02b", frame[29:28]));
      if (position == 13) begin
        target = phy_at(frame[27:23]);
        if (frame[29:28] == 2'b10 && target >= 0) responding = 1'b1;
      end

      // Answer a read: TA high-impedance then 0, then sixteen data bits
      if (responding && position == 14) begin
        if (!bit_in) fail("MDIO low in the first TA bit of a read, the STA still drives");
        fork launch(1'b0); join_none
      end
      if (responding && position >= 15 && position <= 30)
        fork launch(registers[target][frame[22:18]][30 - position]); join_none
      if (position == 15 && frame[29:28] == 2'b01 && frame[17:16] != 2'b10)
        fail($sformatf("write TA %02b", frame[17:16]));

      // Finish the frame
      if (position == 31) begin
        if (frame[29:28] == 2'b01 && target >= 0) registers[target][frame[22:18]] = frame[15:0];
        frames++;
        last_frame = frame;
        last_phy = target;
        position = -1;
        ones = 0;
        if (responding) fork
          begin
            #(READ_DELAY);
            drive = 1'b0;
            level = 1'b1;
            @(negedge mdc);
            responding = 1'b0;
          end
        join_none
      end
    end
  end

endmodule
