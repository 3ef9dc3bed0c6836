// TEST burst requests into the bridge domain by a held value and a request toggle, and the running flag back.
module test_burst_crossing (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        test_write,        // reg_clk pulse
  input  logic [23:0] test_count,
  output logic        running,           // burst_running in reg_clk

  input  logic        bridge_clk,
  input  logic        bridge_reset,
  output logic        burst_start,       // bridge_clk pulse
  output logic [23:0] burst_count,
  output logic        burst_any,         // burst_count is not 0
  input  logic        burst_running      // bridge_clk level from a flop
);

  // The toggles take no reset, because either side is reset alone and a
  // cleared toggle would read as a request. They start equal from
  // configuration. The held value changes only while no request is
  // outstanding, so the bridge side never samples it while it moves.
  /* verilator lint_off PROCASSINIT */
  logic request = 1'b0;
  logic acknowledge = 1'b0;
  (* async_reg = "true" *) logic [1:0] request_sync = '0;
  (* async_reg = "true" *) logic [1:0] acknowledge_sync = '0;
  /* verilator lint_on PROCASSINIT */

  // REG SIDE
  // A write that arrives while one is crossing waits in next_count, and a
  // later write replaces it, since each write replaces the burst.
  logic        idle;
  logic        pending;
  logic        send;
  logic [23:0] next_count;
  logic [23:0] held_count;
  logic        held_any;

  assign idle = request == acknowledge_sync[1];
  assign send = idle && (pending || test_write) && !reg_reset;

  always_ff @(posedge reg_clk)
    acknowledge_sync <= {acknowledge_sync[0], acknowledge};

  sync_2ff running_sync (
    .clk    (reg_clk),
    .reset  (reg_reset),
    .data   (burst_running),
    .synced (running)
  );

  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset)
      pending <= 1'b0;
    else if (send)
      pending <= 1'b0;
    else if (test_write)
      pending <= 1'b1;

  always_ff @(posedge reg_clk) begin
    if (test_write)
      next_count <= test_count;
    if (send) begin
      held_count <= test_write ? test_count : next_count;
      held_any   <= test_write ? test_count != '0 : next_count != '0;
      request    <= !request;
    end
  end

  // BRIDGE SIDE
  // A request that arrives during a bridge reset is taken and dropped.
  logic arrived;

  assign arrived = request_sync[1] != acknowledge;

  always_ff @(posedge bridge_clk) begin
    request_sync <= {request_sync[0], request};
    acknowledge  <= request_sync[1];
    if (arrived) begin
      burst_count <= held_count;
      burst_any   <= held_any;
    end
  end

  always_ff @(posedge bridge_clk or posedge bridge_reset)
    if (bridge_reset)
      burst_start <= 1'b0;
    else
      burst_start <= arrived;

endmodule
