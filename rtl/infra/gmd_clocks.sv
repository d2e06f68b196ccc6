// Clock generation

module gmd_clocks #(
  parameter int SRAM_PHASE_DEGREES = 90
) (
  input  logic osc_clk,
  output logic tx_clk,
  output logic state_clk,
  output logic sram_clk,
  output logic reg_clk,
  output logic tx_pll_locked,
  output logic state_pll_locked
);

  // Convert the SRAM clock phase to fine steps of 1/64 of its period
  localparam int SRAM_PHASE_STEPS = (SRAM_PHASE_DEGREES * 64 + 180) / 360 % 64;
  localparam int SRAM_CPHASE = 7 + SRAM_PHASE_STEPS / 8;
  localparam int SRAM_FPHASE = SRAM_PHASE_STEPS % 8;

  /* verilator lint_off PINCONNECTEMPTY */

  // PLL T: 25 MHz x 5 = 125 MHz, VCO 625 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .FEEDBK_PATH("CLKOP"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0)
  ) pll_tx (
    .CLKI(osc_clk),
    .CLKFB(tx_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(tx_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(tx_pll_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // PLL S: 25 MHz / 5 x 18 = 90 MHz, VCO 720 MHz, 30 MHz from VCO / 24
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "90", FREQUENCY_PIN_CLKOS2 = "30" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .FEEDBK_PATH("CLKOP"),
    .CLKI_DIV(5),
    .CLKFB_DIV(18),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(SRAM_CPHASE),
    .CLKOS_FPHASE(SRAM_FPHASE),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(24),
    .CLKOS2_CPHASE(23),
    .CLKOS2_FPHASE(0)
  ) pll_state (
    .CLKI(osc_clk),
    .CLKFB(state_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(state_clk),
    .CLKOS(sram_clk),
    .CLKOS2(reg_clk),
    .CLKOS3(),
    .LOCK(state_pll_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
