// Deskew PLL for the 100 MHz clock supplied by the USB bridge.
module bridge_pll (
  input  logic bridge_clk,
  output logic pll_clk,
  output logic locked
);

  // Feedback from CLKOP through the global network, so the I/O registers
  // see their clock about in phase with the bridge clock pin. Loop filter
  // attributes as in the system PLL.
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
    .CLKOP_FPHASE    (0)
  ) pll (
    .CLKI         (bridge_clk),
    .CLKFB        (pll_clk),
    .CLKINTFB     (),
    .CLKOP        (pll_clk),
    .CLKOS        (),
    .CLKOS2       (),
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
