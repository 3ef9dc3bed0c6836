// Word crossing with a four-phase request and acknowledge.
module handshake_sync #(
  parameter int WIDTH = 8
) (
  // SOURCE
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  // TARGET
  input  logic             target_clk,
  input  logic             target_reset,
  output logic             target_valid,
  output logic [WIDTH-1:0] target_data
);

  // The word is held in the source register from request to acknowledge,
  // so the target samples it only while it is stable. Either side may be
  // reset alone: a word in flight is then lost or delivered twice, never
  // mixed, as long as a source reset lasts more than three target_clk
  // cycles, so that the target sees the request fall. A shorter one could
  // let the source load the next word while the target samples the last.
  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held;

  // SOURCE SIDE
  assign source_ready = !request && !acknowledge_synced && !source_reset;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) request <= 1'b0;
    else if (source_valid && source_ready) request <= 1'b1;
    else if (acknowledge_synced) request <= 1'b0;

  always_ff @(posedge source_clk)
    if (source_valid && source_ready) held <= source_data;

  sync_2ff acknowledge_sync (
    .clk    (source_clk),
    .reset  (source_reset),
    .data   (acknowledge),
    .synced (acknowledge_synced)
  );

  // TARGET SIDE
  sync_2ff request_sync (
    .clk    (target_clk),
    .reset  (target_reset),
    .data   (request),
    .synced (request_synced)
  );

  always_ff @(posedge target_clk or posedge target_reset)
    if (target_reset) begin
      acknowledge  <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      acknowledge  <= request_synced;
      target_valid <= request_synced && !acknowledge;
    end

  always_ff @(posedge target_clk)
    if (request_synced && !acknowledge) target_data <= held;

endmodule
