// Divide-by-16 square wave of a clock, from a counter that is never reset.
module clock_probe_divider (
  input  logic clk,
  output logic probe
);

  // No reset, so the frequency can be measured through any reset. The count
  // starts at 0 from configuration.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    count <= count + 4'd1;

  assign probe = count[3];

endmodule
