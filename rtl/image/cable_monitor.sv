// Placeholder link logic of one cable: receive clock check, beat snapshot, credit and link.
module cable_monitor (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        rx_clk,
  input  logic        rx_clock_probe,
  input  logic [63:0] lane_data,
  input  logic [15:0] delay_cflag,
  output logic [15:0] delay_load_n,
  output logic [15:0] delay_move,
  output logic [15:0] delay_direction,
  output logic        eclk_stop,
  output logic        clkdiv_reset,
  output logic        rx_reset,
  output logic        credit,
  output logic        link,
  output logic        activity
);

  localparam int WINDOW_CYCLES = 100;    // 1 us of core_clk
  localparam int PROBE_EDGES_MIN = 8;    // rx_clk / 16 gives 9.4 per window
  localparam int PROBE_EDGES_MAX = 11;

  // RECEIVE CLOCK CHECK

  logic       probe_synced;
  logic       probe_last;
  logic [6:0] window_count;
  logic       window_end;
  logic [4:0] edge_count;
  logic       clock_good;
  logic       clock_good_last;
  logic [2:0] divider_pulse;
  logic       receive_hold;

  bit_sync #(.STAGES(3)) probe_sync (
    .clk    (core_clk),
    .reset  (core_reset),
    .data   (rx_clock_probe),
    .synced (probe_synced)
  );

  assign window_end = (window_count == 7'(WINDOW_CYCLES - 1));

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      probe_last   <= 1'b0;
      window_count <= '0;
      edge_count   <= '0;
      clock_good   <= 1'b0;
    end else begin
      probe_last   <= probe_synced;
      window_count <= window_end ? '0 : window_count + 7'd1;

      if (window_end) begin
        clock_good <= (edge_count >= 5'(PROBE_EDGES_MIN)) && (edge_count <= 5'(PROBE_EDGES_MAX));
        edge_count <= '0;
      end else if (probe_synced && !probe_last && edge_count != '1) begin
        edge_count <= edge_count + 5'd1;
      end
    end

  // The divider is reset once the clock is seen good, then the receive
  // domain is released. Holding CLKDIVF in reset while the clock is bad
  // would stop the probe that tells the clock is back.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      clock_good_last <= 1'b0;
      divider_pulse   <= '0;
      receive_hold    <= 1'b1;
    end else begin
      clock_good_last <= clock_good;
      if (clock_good && !clock_good_last)
        divider_pulse <= '1;
      else
        divider_pulse <= divider_pulse >> 1;
      receive_hold <= !clock_good || (divider_pulse != '0);
    end

  assign clkdiv_reset = divider_pulse[0];
  assign eclk_stop    = 1'b0;

  reset_sync rx_reset_sync (
    .clk         (rx_clk),
    .async_reset (receive_hold),
    .reset       (rx_reset)
  );

  // RECEIVE SIDE

  logic [15:0] beat_count;
  logic [15:0] signature;
  logic [15:0] lane_fold;
  logic        request_synced;
  logic        request_last;
  logic        acknowledge;
  logic [31:0] snapshot_hold;

  assign lane_fold = lane_data[15:0] ^ lane_data[31:16] ^ lane_data[47:32] ^ lane_data[63:48] ^ delay_cflag;

  always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) begin
      beat_count <= '0;
      signature  <= '0;
    end else begin
      beat_count <= beat_count + 16'd1;
      signature  <= {signature[14:0], signature[15]} ^ lane_fold;
    end

  assign delay_load_n    = {16{!rx_reset}};
  assign delay_move      = '0;
  assign delay_direction = '0;

  // SNAPSHOT HANDSHAKE

  // The hold register is loaded only on a new request and is stable
  // while the acknowledge toggle crosses, so the core reads it whole.
  logic request;
  logic acknowledge_synced;
  logic acknowledge_last;

  bit_sync request_sync (
    .clk    (rx_clk),
    .reset  (rx_reset),
    .data   (request),
    .synced (request_synced)
  );

  always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) begin
      request_last <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_last <= request_synced;
      acknowledge  <= request_synced;
    end

  always_ff @(posedge rx_clk)
    if (request_synced != request_last)
      snapshot_hold <= {beat_count, signature};

  bit_sync acknowledge_sync (
    .clk    (core_clk),
    .reset  (core_reset),
    .data   (acknowledge),
    .synced (acknowledge_synced)
  );

  // CORE SIDE

  logic [31:0] snapshot;
  logic [31:0] snapshot_last;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      request          <= 1'b0;
      acknowledge_last <= 1'b0;
      snapshot         <= '0;
      snapshot_last    <= '0;
      activity         <= 1'b0;
      link             <= 1'b0;
      credit           <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_synced;
      if (window_end && acknowledge_synced == request)
        request <= !request;
      if (acknowledge_synced != acknowledge_last) begin
        snapshot      <= snapshot_hold;
        snapshot_last <= snapshot;
      end
      activity <= link && (snapshot[31:16] != snapshot_last[31:16]) && (snapshot[15:0] != snapshot_last[15:0]);
      link     <= clock_good && !receive_hold;
      credit   <= link;
    end

endmodule
