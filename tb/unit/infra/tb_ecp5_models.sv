// ECP5 model testbench

module tb_ecp5_models;
  timeunit 1ps;
  timeprecision 1ps;

  integer failures = 0;
  integer checks = 0;

  task automatic expect_near(input string name, input real value, input real target, input real tolerance);
    checks = checks + 1;
    if (value < target - tolerance || value > target + tolerance) begin
      failures = failures + 1;
      $display("FAIL %s: %0.1f, expected %0.1f +/- %0.1f", name, value, target, tolerance);
    end else begin
      $display("pass %s: %0.1f", name, value);
    end
  endtask

  // Drive the 25 MHz reference
  logic reference = 1'b0;
  logic reference_run = 1'b1;
  always begin
    #20000;
    if (reference_run) reference = ~reference;
  end

  logic pll_reset = 1'b0;
  logic state_clock, sram_clock, reg_clock, pll_lock;

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(9), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(24), .CLKOS2_CPHASE(23), .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI(reference), .CLKFB(state_clock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(state_clock), .CLKOS(sram_clock), .CLKOS2(reg_clock), .CLKOS3(),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Time the rising edges of each output
  realtime state_rise [2];
  realtime sram_rise;
  realtime reg_rise [2];
  always @(posedge state_clock) begin state_rise[0] = state_rise[1]; state_rise[1] = $realtime; end
  always @(posedge sram_clock) sram_rise = $realtime;
  always @(posedge reg_clock) begin reg_rise[0] = reg_rise[1]; reg_rise[1] = $realtime; end

  // Loop DDR data back through ODDRX1F, DELAYG and IDDRX1F
  // The receiver runs on the inverted clock so its rising edge falls in the
  // middle of the D0 half.
  logic ddr_clock = 1'b0;
  always #4000 ddr_clock = ~ddr_clock;

  logic [1:0] send_pair = 2'b00;
  logic pin, pin_delayed, rise_bit, fall_bit;

  ODDRX1F transmit (.SCLK(ddr_clock), .RST(1'b0), .D0(send_pair[0]), .D1(send_pair[1]), .Q(pin));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) delay (.A(pin), .Z(pin_delayed));
  IDDRX1F receive (.D(pin_delayed), .SCLK(~ddr_clock), .RST(1'b0), .Q0(rise_bit), .Q1(fall_bit));

  realtime pin_edge;
  realtime delayed_edge;
  always @(posedge pin) pin_edge = $realtime;
  always @(posedge pin_delayed) delayed_edge = $realtime;

  function automatic logic [1:0] pattern(input integer cycle);
    return 2'(cycle * 7 + 1);
  endfunction

  integer ddr_errors = 0;
  integer ddr_pairs = 0;
  integer ddr_cycle = 0;
  always @(posedge ddr_clock) begin
    ddr_cycle <= ddr_cycle + 1;
    send_pair <= pattern(ddr_cycle);

    // Compare once the transmit, pin and receive registers have filled
    if (ddr_cycle >= 4) begin
      ddr_pairs <= ddr_pairs + 1;
      if ({fall_bit, rise_bit} != pattern(ddr_cycle - 3)) ddr_errors <= ddr_errors + 1;
    end
  end

  initial begin
    $display("ecp5 models: waiting for PLL lock");
    wait (pll_lock);
    repeat (4) @(posedge reg_clock);
    @(posedge state_clock);
    #1;

    // Check frequencies and the CLKOS phase
    expect_near("state_clk period ps", state_rise[1] - state_rise[0], 11111.0, 2.0);
    expect_near("reg_clk period ps", reg_rise[1] - reg_rise[0], 33333.0, 2.0);
    expect_near("sram_clk lag ps", sram_rise - state_rise[1] + (sram_rise < state_rise[1] ? 11111.1 : 0.0),
                2777.8, 2.0);

    // Check loss of lock when the reference stops
    $display("ecp5 models: stopping the reference");
    reference_run = 1'b0;
    #1000000;
    checks = checks + 1;
    if (pll_lock) begin failures = failures + 1; $display("FAIL lock held without reference"); end
    else $display("pass lock dropped without reference");
    reference_run = 1'b1;
    wait (pll_lock);
    $display("pass lock regained");
    checks = checks + 1;

    // Check the DDR loopback and the tap delay
    expect_near("DELAYG 40 taps ps", delayed_edge - pin_edge, 1000.0, 1.0);
    checks = checks + 1;
    if (ddr_errors != 0 || ddr_pairs < 100) begin
      failures = failures + 1;
      $display("FAIL DDR loopback: %0d errors in %0d pairs", ddr_errors, ddr_pairs);
    end else begin
      $display("pass DDR loopback: %0d pairs", ddr_pairs);
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end
endmodule
