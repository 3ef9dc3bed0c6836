// Two-flop synchroniser for a level or a Gray-coded word.
module sync_2ff #(
  parameter int              WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] synced
);

  // A multi-bit word is safe here only if at most one bit changes per
  // source edge, as with a Gray count.
  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= data;
      stable <= meta;
    end

  assign synced = stable;

endmodule
