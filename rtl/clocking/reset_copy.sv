// Reset copy that asserts on a clock edge for another domain's reset and at once for its own.
module reset_copy (
  input  logic clk,
  input  logic own_reset,
  input  logic other_reset,
  output logic reset
);

  // The first flop is set at once by either reset and the two behind it
  // synchronise it. Logic that takes the copy as data, or sits behind flops
  // that it clears, then sees it change on a clk edge. A FIFO side reset by
  // the copy sees the other side's pointers reset no earlier than the copy
  // itself, since they pass two synchroniser flops and the valid flop.
  logic       request;
  logic       held;

  (* async_reg = "true" *) logic [1:0] chain;

  assign request = own_reset || other_reset;

  always_ff @(posedge clk or posedge request)
    if (request)
      held <= 1'b1;
    else
      held <= 1'b0;

  always_ff @(posedge clk or posedge own_reset)
    if (own_reset)
      chain <= '1;
    else
      chain <= {chain[0], held};

  assign reset = chain[1];

endmodule
