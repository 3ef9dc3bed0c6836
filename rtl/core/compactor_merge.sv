// Merge of two ascending position lists, each holding up to eight entries.
module compactor_merge #(
    parameter int WIDTH = 3
) (
    input  logic [8:0]            low_fill,   // bit i set when the list holds more than i
    input  logic [7:0][WIDTH-1:0] low_position,
    input  logic [8:0]            high_fill,
    input  logic [7:0][WIDTH-1:0] high_position,
    output logic [8:0]            merged_fill,
    output logic [7:0][WIDTH:0]   merged_position
);

  // Entries past a list's fill are zero, so both the fill and the positions
  // merge as a plain AND-OR of the high list shifted up by the low count.
  logic [8:0] shift;  // one-hot low count

  always_comb begin
    shift[0] = ~low_fill[0];
    for (int k = 1; k <= 8; k++) shift[k] = low_fill[k-1] & ~low_fill[k];
  end

  // FILL
  always_comb begin
    for (int i = 0; i <= 8; i++) begin
      merged_fill[i] = low_fill[i];
      for (int k = 0; k <= i; k++) merged_fill[i] |= shift[k] & high_fill[i-k];
    end
  end

  // POSITIONS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      merged_position[i] = {1'b0, low_position[i]};
      for (int k = 0; k <= i; k++)
        merged_position[i] |= {(WIDTH + 1){shift[k]}} & {high_fill[i-k], high_position[i-k]};
    end
  end

endmodule
