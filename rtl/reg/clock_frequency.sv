// Frequency of one clock in kHz, from the rising edges of its divide-by-16 probe in a gate.
module clock_frequency (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        probe,               // measured clock / 16, asynchronous
  input  logic        gate_end,            // last cycle of a gate
  output logic [31:0] frequency
);

  // PROBE EDGES
  // The synchroniser and the last sample start high, so a probe that is
  // already high when the reset ends is not taken for a rising edge.
  logic probe_synced;
  logic probe_last;
  logic probe_rise;

  bit_sync #(
    .RESET_VALUE (1'b1)
  ) probe_sync (
    .clk    (reg_clk),
    .reset  (reg_reset),
    .data   (probe),
    .synced (probe_synced)
  );

  assign probe_rise = probe_synced && !probe_last;

  // COUNT
  // An edge in the last cycle of a gate belongs to that gate. A probe below
  // reg_clk / 2 never rises more than 25,000 times in a gate of 50,000
  // cycles, so 16 bits cannot wrap.
  logic [15:0] edge_count;

  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset) begin
      probe_last <= 1'b1;
      edge_count <= '0;
      frequency  <= '0;
    end else begin
      probe_last <= probe_synced;
      if (gate_end) begin
        edge_count <= '0;
        frequency  <= {12'd0, edge_count + 16'(probe_rise), 4'd0};
      end else if (probe_rise) begin
        edge_count <= edge_count + 16'd1;
      end
    end

endmodule
