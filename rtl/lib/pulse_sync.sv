// Single-cycle pulse crossing through a toggle and a two-flop synchroniser.
module pulse_sync (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_pulse,
  input  logic target_clk,
  input  logic target_reset,
  output logic target_pulse
);

  // Pulses closer together than about three target cycles merge
  logic toggle;
  logic toggle_synced;
  logic toggle_seen;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) toggle <= 1'b0;
    else if (source_pulse) toggle <= !toggle;

  sync_2ff toggle_sync (
    .clk    (target_clk),
    .reset  (target_reset),
    .data   (toggle),
    .synced (toggle_synced)
  );

  always_ff @(posedge target_clk or posedge target_reset)
    if (target_reset) toggle_seen <= 1'b0;
    else toggle_seen <= toggle_synced;

  assign target_pulse = toggle_synced ^ toggle_seen;

endmodule
