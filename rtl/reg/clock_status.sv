// Clock status in reg_clk: PLL locks, bridge clock presence and three clock frequencies.
module clock_status #(
  parameter int GATE_CYCLES = 50000        // 1 ms of reg_clk
) (
  input  logic             reg_clk,
  input  logic             reg_reset,

  // SOURCES
  input  logic             system_locked,        // PLL LOCK outputs, asynchronous
  input  logic             bridge_locked,
  input  logic             bridge_clock_absent,  // clock watch, sram_clk
  input  logic [1:0]       rx_clock_probe,       // rx_clk / 16 of each cable
  input  logic             bridge_clock_probe,   // bridge_pll_clk / 16

  // CLOCK_STATUS AND FREQUENCIES
  output logic             system_pll_locked,
  output logic             deskew_pll_locked,
  output logic             bridge_clock_present,
  output logic             frequency_valid,
  output logic [1:0][31:0] cable_frequency,      // kHz
  output logic [31:0]      bridge_frequency      // kHz
);

  localparam int GATE_WIDTH = $clog2(GATE_CYCLES);

  // LOCKS AND PRESENCE
  logic [1:0] locked_synced;
  logic       absent_synced;

  sync_2ff #(
    .WIDTH (2)
  ) lock_sync (
    .clk    (reg_clk),
    .reset  (reg_reset),
    .data   ({bridge_locked, system_locked}),
    .synced (locked_synced)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) absent_sync (
    .clk    (reg_clk),
    .reset  (reg_reset),
    .data   (bridge_clock_absent),
    .synced (absent_synced)
  );

  assign {deskew_pll_locked, system_pll_locked} = locked_synced;
  assign bridge_clock_present = !absent_synced;

  // GATE
  // Gates follow each other without a gap from the end of the reg reset on.
  logic [GATE_WIDTH-1:0] gate_count;
  logic                  gate_end;

  assign gate_end = gate_count == GATE_WIDTH'(GATE_CYCLES - 1);

  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset) begin
      gate_count      <= '0;
      frequency_valid <= 1'b0;
    end else begin
      gate_count <= gate_end ? '0 : gate_count + 1'b1;
      if (gate_end)
        frequency_valid <= 1'b1;
    end

  // COUNTERS
  for (genvar cable = 0; cable < 2; cable++) begin : gen_cable
    clock_frequency cable_counter (
      .reg_clk   (reg_clk),
      .reg_reset (reg_reset),
      .probe     (rx_clock_probe[cable]),
      .gate_end  (gate_end),
      .frequency (cable_frequency[cable])
    );
  end

  clock_frequency bridge_counter (
    .reg_clk   (reg_clk),
    .reg_reset (reg_reset),
    .probe     (bridge_clock_probe),
    .gate_end  (gate_end),
    .frequency (bridge_frequency)
  );

endmodule
