// Flop chain that brings one level or toggle into a clock domain.
module bit_sync #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data,
  output logic synced
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      chain <= {STAGES{RESET_VALUE}};
    else
      chain <= {chain[STAGES-2:0], data};

  assign synced = chain[STAGES-1];

endmodule
