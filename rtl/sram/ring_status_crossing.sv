// Ring status snapshot from sram_clk to reg_clk, refreshed by a running four-phase handshake.
module ring_status_crossing (
  input  logic        sram_clk,
  input  logic        sram_reset,
  input  logic [31:0] written,
  input  logic [31:0] sent,
  input  logic [31:0] acknowledged,
  input  logic [31:0] level,

  input  logic        reg_clk,
  input  logic        reg_reset,
  output logic [31:0] reg_written,
  output logic [31:0] reg_sent,
  output logic [31:0] reg_acknowledged,
  output logic [31:0] reg_level
);

  logic        request;

  // SRAM SIDE
  logic        request_seen;
  logic        acknowledge;
  logic [31:0] held [4];

  bit_sync request_sync (
    .clk    (sram_clk),
    .reset  (sram_reset),
    .data   (request),
    .synced (request_seen)
  );

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      acknowledge <= 1'b0;
      held[0]     <= '0;
      held[1]     <= '0;
      held[2]     <= '0;
      held[3]     <= '0;
    end else begin
      acknowledge <= request_seen;
      if (request_seen && !acknowledge) begin
        held[0] <= written;
        held[1] <= sent;
        held[2] <= acknowledged;
        held[3] <= level;
      end
    end

  // REG SIDE
  // The copies are cleared with the ring by a reg_clk copy of the sram reset,
  // not by the reg reset, so a register read just after a reg reset still
  // sees the last snapshot.
  logic acknowledge_seen;
  logic ring_reset;

  reset_sync ring_reset_sync (
    .clk         (reg_clk),
    .async_reset (sram_reset),
    .reset       (ring_reset)
  );

  bit_sync acknowledge_sync (
    .clk    (reg_clk),
    .reset  (reg_reset),
    .data   (acknowledge),
    .synced (acknowledge_seen)
  );

  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset)
      request <= 1'b0;
    else if (!request && !acknowledge_seen)
      request <= 1'b1;
    else if (request && acknowledge_seen)
      request <= 1'b0;

  always_ff @(posedge reg_clk or posedge ring_reset)
    if (ring_reset) begin
      reg_written      <= '0;
      reg_sent         <= '0;
      reg_acknowledged <= '0;
      reg_level        <= '0;
    end else if (request && acknowledge_seen) begin
      reg_written      <= held[0];
      reg_sent         <= held[1];
      reg_acknowledged <= held[2];
      reg_level        <= held[3];
    end

endmodule
