// ECP5 primitive simulation models

/* verilator lint_off BLKSEQ */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

// Phase-locked loop
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
  timeunit 1ps;
  timeprecision 1ps;

  // Outputs start after SETTLE_CYCLES steady reference periods and LOCK follows
  // LOCK_CYCLES later. The silicon takes far longer; short counts keep
  // testbench start-up cheap.
  localparam integer SETTLE_CYCLES = 4;
  localparam integer LOCK_CYCLES = 32;

  function automatic integer divider_of(input integer index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic bit enabled_of(input integer index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // Return the output phase in VCO periods relative to CLKOP
  function automatic real phase_of(input integer index);
    integer coarse;
    integer fine;
    case (index)
      0: begin coarse = CLKOP_CPHASE; fine = CLKOP_FPHASE; end
      1: begin coarse = CLKOS_CPHASE; fine = CLKOS_FPHASE; end
      2: begin coarse = CLKOS2_CPHASE; fine = CLKOS2_FPHASE; end
      default: begin coarse = CLKOS3_CPHASE; fine = CLKOS3_FPHASE; end
    endcase
    return real'(coarse - CLKOP_CPHASE) + real'(fine - CLKOP_FPHASE) / 8.0;
  endfunction

  function automatic integer feedback_divider();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  realtime last_edge;
  realtime reference_period;
  realtime vco_period;
  realtime epoch_start;
  bit      seen_edge = 1'b0;
  bit      running = 1'b0;
  bit      locked = 1'b0;
  integer  stable_count = 0;
  integer  lock_epoch = 0;
  integer  loss_count = 0;
  integer  loss_seen = 0;

  wire active = running && (loss_count == loss_seen);

  // Check the divider plan against the EHXPLLL operating ranges
  task automatic check_ranges();
    real pfd_mhz;
    real vco_mhz;
    pfd_mhz = 1.0e6 / (reference_period * CLKI_DIV);
    vco_mhz = 1.0e6 / vco_period;
    if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
      $error("%m: PFD frequency %0.3f MHz outside 3.125 to 400 MHz", pfd_mhz);
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $error("%m: VCO frequency %0.3f MHz outside 400 to 800 MHz", vco_mhz);
    for (int index = 0; index < 4; index++)
      if (enabled_of(index) && (vco_mhz / divider_of(index) < 3.125 || vco_mhz / divider_of(index) > 400.0))
        $error("%m: output %0d frequency %0.3f MHz outside 3.125 to 400 MHz",
               index, vco_mhz / divider_of(index));
  endtask

  // Measure the reference and start the outputs once it is steady
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      seen_edge = 1'b0;
      running = 1'b0;
      locked = 1'b0;
      stable_count = 0;
      reference_period = 0.0;
    end else begin
      if (loss_count != loss_seen) begin
        loss_seen = loss_count;
        running = 1'b0;
        locked = 1'b0;
        stable_count = 0;
        reference_period = 0.0;
      end else if (seen_edge) begin
        if (reference_period == 0.0 ||
            ($realtime - last_edge) > reference_period * 1.01 ||
            ($realtime - last_edge) < reference_period * 0.99) begin
          reference_period = $realtime - last_edge;
          running = 1'b0;
          locked = 1'b0;
          stable_count = 0;
        end else begin
          stable_count = stable_count + 1;
          if (stable_count == SETTLE_CYCLES) begin
            vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
            check_ranges();
            epoch_start = $realtime;
            lock_epoch = lock_epoch + 1;
            running = 1'b1;
          end else if (stable_count == SETTLE_CYCLES + LOCK_CYCLES) begin
            locked = 1'b1;
          end
        end
      end
      seen_edge = 1'b1;
      last_edge = $realtime;
    end
  end

  // Drop lock when the reference stops
  always begin
    wait (running);
    #(reference_period * 4.0);
    if (running && loss_count == loss_seen && ($realtime - last_edge) > reference_period * 3.0)
      loss_count = loss_count + 1;
  end

  // Generate each output from the common epoch
  for (genvar index = 0; index < 4; index++) begin : output_clock
    logic level = 1'b0;

    always begin
      realtime half_period;
      realtime next_edge;
      realtime offset;
      integer  epoch;

      level = 1'b0;
      wait (active && enabled_of(index));
      epoch = lock_epoch;
      half_period = vco_period * divider_of(index) / 2.0;
      offset = phase_of(index) * vco_period;
      while (offset < 0.0) offset = offset + 2.0 * half_period;
      while (offset >= 2.0 * half_period) offset = offset - 2.0 * half_period;
      next_edge = epoch_start + offset;
      while (active && epoch == lock_epoch) begin
        if (next_edge > $realtime) #(next_edge - $realtime);
        if (active && epoch == lock_epoch) level = ~level;
        next_edge = next_edge + half_period;
      end
    end
  end

  assign CLKOP = output_clock[0].level;
  assign CLKOS = output_clock[1].level;
  assign CLKOS2 = output_clock[2].level;
  assign CLKOS3 = output_clock[3].level;
  assign LOCK = locked && active;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;
endmodule

// Input DDR register
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  timeunit 1ps;
  timeprecision 1ps;

  logic rise_sample = 1'b0;
  logic fall_sample = 1'b0;

  // Capture both edges
  always @(posedge SCLK or posedge RST)
    if (RST) rise_sample <= 1'b0;
    else rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else fall_sample <= D;

  // Present the rising-edge bit and the falling-edge bit that followed it
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
endmodule

// Output DDR register
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  timeunit 1ps;
  timeprecision 1ps;

  logic first_half = 1'b0;
  logic second_half = 1'b0;
  logic second_half_low = 1'b0;

  // Register the pair on the rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half <= D0;
      second_half <= D1;
    end

  // Retime D1 so the output mux never switches while its input moves
  always @(negedge SCLK or posedge RST)
    if (RST) second_half_low <= 1'b0;
    else second_half_low <= second_half;

  assign Q = SCLK ? first_half : second_half_low;
endmodule

// Bidirectional buffer, T high releases the pad
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// Input delay element
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  timeunit 1ps;
  timeprecision 1ps;

  // Model a user-defined delay as 25 ps a tap and the fixed modes as no delay.
  // The fixed modes depend on the clock tree, which this model does not see.
  localparam realtime TAP_DELAY = 25.0;
  localparam realtime DELAY = (DEL_MODE == "USER_DEFINED") ? TAP_DELAY * DEL_VALUE : 0.0;

  logic delayed = 1'b0;

  initial
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $error("%m: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);

  always @(A) delayed <= #(DELAY) A;

  assign Z = delayed;
endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on DECLFILENAME */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
