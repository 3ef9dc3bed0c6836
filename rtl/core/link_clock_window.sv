// Receive clock check: probe edges counted in every microsecond of core_clk.
module link_clock_window #(
  parameter int WINDOW_CYCLES = 100,     // 1 us
  parameter int EDGES_MIN     = 8,
  parameter int EDGES_MAX     = 11
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic probe,                    // rx_clk / 16, asynchronous
  input  logic restart,                  // drop the window in progress
  output logic window_end,               // one cycle, with its verdict
  output logic window_good
);

  localparam int WINDOW_WIDTH = $clog2(WINDOW_CYCLES);

  // PROBE EDGES
  logic probe_synced;
  logic probe_last;
  logic probe_rise;

  bit_sync probe_sync (
    .clk    (core_clk),
    .reset  (core_reset),
    .data   (probe),
    .synced (probe_synced)
  );

  assign probe_rise = probe_synced && !probe_last;

  // WINDOW
  logic [WINDOW_WIDTH-1:0] window_count;
  logic [3:0]              edge_count;   // saturates, anything above EDGES_MAX is bad
  logic                    last_cycle;

  assign last_cycle = window_count == WINDOW_WIDTH'(WINDOW_CYCLES - 1);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      probe_last   <= 1'b0;
      window_count <= '0;
      edge_count   <= '0;
      window_end   <= 1'b0;
      window_good  <= 1'b0;
    end else begin
      probe_last <= probe_synced;
      window_end <= 1'b0;
      if (restart) begin
        window_count <= '0;
        edge_count   <= '0;
      end else if (last_cycle) begin
        // An edge in the last cycle belongs to this window
        window_count <= '0;
        edge_count   <= '0;
        window_end   <= 1'b1;
        window_good  <= 5'(edge_count) + 5'(probe_rise) >= 5'(EDGES_MIN)
                        && 5'(edge_count) + 5'(probe_rise) <= 5'(EDGES_MAX);
      end else begin
        window_count <= window_count + 1'b1;
        if (probe_rise && edge_count != 4'hF)
          edge_count <= edge_count + 4'd1;
      end
    end

endmodule
