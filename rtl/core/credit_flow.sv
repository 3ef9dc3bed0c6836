// Credit level of one port from its skid level, with the stall time and held source cycle counters.
module credit_flow #(
  parameter int DROP_FRAMES   = 6,       // level + 1 at or above this drops credit
  parameter int RETURN_FRAMES = 4,       // level + 1 at or below this returns it
  parameter int US_CYCLES     = 100
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        port_up,
  input  logic [4:0]  level,             // committed frames not yet consumed
  input  logic        source_mode,       // the pattern source drives the port
  input  logic        source_held,       // a source pair was presented and not taken
  output logic        credit,
  output logic [31:0] stall_microseconds,
  output logic [31:0] source_held_cycles
);

  localparam int US_WIDTH = $clog2(US_CYCLES);

  // LEVEL WITH HYSTERESIS
  // One frame is always taken to be in reception, hence level + 1. While
  // the port is down the level still sets credit_level outside the band, so
  // credit rises in the same cycle as link-status and the emulator never
  // sees link-status high with credit low over an empty skid buffer.
  logic [5:0] frames_held;
  logic       credit_level;

  assign frames_held = {1'b0, level} + 6'd1;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)
      credit_level <= 1'b0;
    else if (frames_held >= 6'(DROP_FRAMES))
      credit_level <= 1'b0;
    else if (frames_held <= 6'(RETURN_FRAMES))
      credit_level <= 1'b1;
    else if (!port_up)
      credit_level <= 1'b0;

  // The pad flop in the cable I/O cell registers this, so credit falls in
  // the same cycle as link-status.
  assign credit = credit_level && port_up && !source_mode;

  // STALL TIME
  // With the cable, every 100 cycles of credit low count one. In source
  // mode the count is of whole 1 us windows with at least one held cycle,
  // timed from the change of mode, and a partial window is dropped.
  logic [US_WIDTH-1:0] low_cycles;
  logic                window_end;
  logic                held_seen;
  logic                mode_last;

  assign window_end = low_cycles == US_WIDTH'(US_CYCLES - 1);

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      low_cycles         <= '0;
      stall_microseconds <= '0;
      held_seen          <= 1'b0;
      mode_last          <= 1'b0;
    end else begin
      mode_last <= source_mode;
      if (source_mode != mode_last) begin
        low_cycles <= '0;
        held_seen  <= 1'b0;
      end else if (source_mode) begin
        low_cycles <= window_end ? '0 : low_cycles + 1'b1;
        held_seen  <= !window_end && (held_seen || source_held);
        if (window_end && (held_seen || source_held))
          stall_microseconds <= stall_microseconds + 32'd1;
      end else if (!credit) begin
        low_cycles <= window_end ? '0 : low_cycles + 1'b1;
        if (window_end)
          stall_microseconds <= stall_microseconds + 32'd1;
      end
    end

  // HELD SOURCE CYCLES
  // Wraps at 2^32
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)
      source_held_cycles <= '0;
    else if (source_held)
      source_held_cycles <= source_held_cycles + 32'd1;

endmodule
