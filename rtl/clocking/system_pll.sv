// Board oscillator PLL for the core, SRAM and register clocks.
module system_pll (
  input  logic osc_clk,
  output logic core_clk,
  output logic sram_clk,
  output logic reg_clk,
  output logic locked
);

  // VCO 400 MHz from 100 MHz, outputs divide by 4, 3 and 8, coarse
  // phase N - 1 for 0 degrees. The loop filter attributes are the values
  // of the Trellis PLL calculator (ecppll), because nextpnr writes 0 for
  // an absent attribute.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (3),
    .CLKOS_CPHASE    (2),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (8),
    .CLKOS2_CPHASE   (7),
    .CLKOS2_FPHASE   (0)
  ) pll (
    .CLKI         (osc_clk),
    .CLKFB        (core_clk),
    .CLKINTFB     (),
    .CLKOP        (core_clk),
    .CLKOS        (sram_clk),
    .CLKOS2       (reg_clk),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

endmodule
