// ECP5 clock primitives: edge clock gate, edge clock divider and PLL.
`timescale 1ps / 1ps

// EDGE CLOCK GATE
// STOP is taken while the input clock is low, so the output never glitches.
// With the input stopped the gate keeps its last state.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  logic stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;
endmodule

// EDGE CLOCK DIVIDER
// Divide by 2: the output toggles at every rising input edge. RST holds it
// low, and the first rising edge after RST falls makes it rise.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0")
      $fatal(1, "%m: only DIV 2.0 is modelled");
  end

  always @(posedge CLKI or posedge RST)
    if (RST)
      CDIVX <= 1'b0;
    else
      CDIVX <= !CDIVX;
endmodule

// PLL
// The outputs are made from the measured CLKI period and the dividers, with
// CLKOP in phase with CLKI (feedback from CLKOP). LOCK rises after
// LOCK_CYCLES steady input periods and falls, with every output held low,
// once CLKI stops for four periods. Fine phase and dynamic phase shift
// inputs are not modelled.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED",
  parameter int    LOCK_CYCLES      = 64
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
  // VCO PERIOD
  // Feedback from CLKOP: VCO = CLKI / CLKI_DIV * CLKFB_DIV * CLKOP_DIV.
  localparam int FEEDBACK_DIV = (FEEDBK_PATH == "CLKOP")  ? CLKOP_DIV :
                                (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV :
                                (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : 1;

  time    last_edge   = 0;
  time    period      = 0;
  int     steady      = 0;
  logic   running     = 1'b0;
  int     generation  = 0;
  real    vco_ps      = 0.0;
  time    start_time  = 0;

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK   = 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  always @(posedge CLKI) begin
    time now;
    now = $time;
    if (last_edge != 0) begin
      if (period != 0 && (now - last_edge > period + period / 100 || now - last_edge + period / 100 < period))
        steady = 0;
      period = now - last_edge;
      if (RST)
        steady = 0;
      else if (steady < LOCK_CYCLES)
        steady++;
      if (steady == LOCK_CYCLES && !running) begin
        vco_ps     = real'(period) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        start_time = now;
        generation++;
        running    = 1'b1;
        LOCK       = 1'b1;
      end
    end
    last_edge = now;
  end

  // Loss of the input clock or RST drops lock and stops the outputs.
  always begin
    if (!running)
      @(posedge running);
    #((period * 4 + 1) * 1ps);
    if (running && (RST || $time - last_edge > 4 * period)) begin
      running = 1'b0;
      LOCK    = 1'b0;
      steady  = 0;
    end
  end

  // OUTPUTS
  // Coarse phase N - 1 of divider N is 0 degrees, so the first rising edge
  // comes (CPHASE + 1 - DIV) VCO periods after the lock edge.
  `define EHXPLLL_OUTPUT(NAME, DIV, CPHASE, ENABLE)                              \
    always begin                                                               \
      int  mine;                                                               \
      real half;                                                               \
      real offset;                                                             \
      NAME = 1'b0;                                                             \
      if (!running || ENABLE != "ENABLED")                                     \
        wait (running && ENABLE == "ENABLED");                                 \
      mine   = generation;                                                     \
      half   = vco_ps * DIV / 2.0;                                             \
      offset = vco_ps * ((CPHASE + 1 - DIV + 64 * DIV) % DIV);                 \
      #((start_time - $time) * 1ps + offset * 1ps);                            \
      while (running && generation == mine) begin                              \
        NAME = 1'b1;                                                           \
        #(half * 1ps);                                                         \
        NAME = 1'b0;                                                           \
        #(half * 1ps);                                                         \
      end                                                                      \
    end

  `EHXPLLL_OUTPUT(CLKOP,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_ENABLE)
  `EHXPLLL_OUTPUT(CLKOS,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_ENABLE)
  `EHXPLLL_OUTPUT(CLKOS2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_ENABLE)
  `EHXPLLL_OUTPUT(CLKOS3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_ENABLE)

  `undef EHXPLLL_OUTPUT
endmodule
