// ACK crossing from reg_clk to sram_clk: held value and a four-phase request.
module ring_ack_crossing (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        ack_write,         // reg_clk pulse
  input  logic [31:0] ack_value,

  input  logic        sram_clk,
  input  logic        sram_reset,
  output logic        ack_event,         // sram_clk pulse
  output logic [31:0] ack_number
);

  // REG SIDE
  // A write that arrives while one is crossing waits in next_value, and a
  // later write replaces it, since ACK is cumulative. The held value is not
  // reset, so a reset on either side can only cut the request short, never
  // tear the value.
  logic        request;
  logic        pending;
  logic [31:0] next_value;
  logic [31:0] held_value;
  logic        acknowledge_seen;

  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (ack_write)
        pending <= 1'b1;
      if (!request && !acknowledge_seen && (pending || ack_write)) begin
        request <= 1'b1;
        pending <= 1'b0;
      end else if (request && acknowledge_seen)
        request <= 1'b0;
    end

  always_ff @(posedge reg_clk) begin
    if (ack_write)
      next_value <= ack_value;
    if (!request && !acknowledge_seen && (pending || ack_write))
      held_value <= ack_write ? ack_value : next_value;
  end

  // SRAM SIDE
  logic request_seen;
  logic acknowledge;

  bit_sync request_sync (
    .clk    (sram_clk),
    .reset  (sram_reset),
    .data   (request),
    .synced (request_seen)
  );

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      acknowledge <= 1'b0;
      ack_event   <= 1'b0;
    end else begin
      ack_event   <= request_seen && !acknowledge;
      acknowledge <= request_seen;
    end

  always_ff @(posedge sram_clk)
    if (request_seen && !acknowledge)
      ack_number <= held_value;

  bit_sync acknowledge_sync (
    .clk    (reg_clk),
    .reset  (reg_reset),
    .data   (acknowledge),
    .synced (acknowledge_seen)
  );

endmodule
