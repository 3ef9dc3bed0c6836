// Binary counter with a registered Gray copy that can cross clock domains.
module gray_counter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             increment,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] next_binary;

  assign next_binary = binary + WIDTH'(increment);

  // Gray code from a register, so no decode glitch reaches the other domain
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      binary <= next_binary;
      gray   <= next_binary ^ (next_binary >> 1);
    end

endmodule
