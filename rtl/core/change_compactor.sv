// Change compactor: counts a bank's changed positions and lists the lowest eight in order.
module change_compactor
  import compactor_pkg::*;
#(
    parameter int SIDEBAND_WIDTH = 8
) (
    input  logic                      core_clk,
    input  logic                      core_reset,
    input  logic                      in_valid,
    input  logic [63:0]               in_mask,
    input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
    output logic                      out_valid,
    output logic [63:0]               out_mask,
    output logic [SIDEBAND_WIDTH-1:0] out_sideband,
    output logic [6:0]                out_count,
    output change_class_t             out_class,
    output logic [7:0][5:0]           out_position
);

  // Register stages: input, byte, quarter, half and bank lists
  localparam int LATENCY = 5;

  // PASS-THROUGH
  logic [LATENCY-1:0]                     valid_pipe;
  logic [LATENCY-1:0][63:0]               mask_pipe;
  logic [LATENCY-1:0][SIDEBAND_WIDTH-1:0] sideband_pipe;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge core_clk) begin
    mask_pipe     <= {mask_pipe[LATENCY-2:0], in_mask};
    sideband_pipe <= {sideband_pipe[LATENCY-2:0], in_sideband};
  end

  // NIBBLE LISTS
  // Lists are eight entries wide at every level, and synthesis removes the
  // constant upper half of a nibble list. The running count is a shifting
  // fill mask because an integer count here maps to carry chains and a slow
  // first stage.
  function automatic logic [24:0] nibble_list(input logic [3:0] bits);
    logic [8:0]      fill;
    logic [7:0][1:0] position;
    fill     = '0;
    position = '0;
    for (int j = 0; j < 4; j++) begin
      if (bits[j]) begin
        for (int i = 0; i < 4; i++)
          if (!fill[i] && (i == 0 || fill[i-1])) position[i] = 2'(j);
        fill = {fill[7:0], 1'b1};
      end
    end
    return {fill, position};
  endfunction

  logic [15:0][8:0]      nibble_fill;
  logic [15:0][7:0][1:0] nibble_position;

  always_comb begin
    for (int n = 0; n < 16; n++)
      {nibble_fill[n], nibble_position[n]} = nibble_list(mask_pipe[0][4*n +: 4]);
  end

  // BYTE LISTS
  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int j = 0; j < 8; j++) ones = ones + 4'(bits[j]);
  endfunction

  logic [7:0][8:0]      byte_fill_next, byte_fill;
  logic [7:0][7:0][2:0] byte_position_next, byte_position;
  logic [7:0][3:0]      byte_count;

  for (genvar g = 0; g < 8; g++) begin : gen_byte
    compactor_merge #(.WIDTH(2)) merge (
      .low_fill       (nibble_fill[2*g]),
      .low_position   (nibble_position[2*g]),
      .high_fill      (nibble_fill[2*g+1]),
      .high_position  (nibble_position[2*g+1]),
      .merged_fill    (byte_fill_next[g]),
      .merged_position(byte_position_next[g])
    );
  end

  always_ff @(posedge core_clk) begin
    byte_fill     <= byte_fill_next;
    byte_position <= byte_position_next;
    for (int g = 0; g < 8; g++) byte_count[g] <= ones(mask_pipe[0][8*g +: 8]);
  end

  // QUARTER LISTS
  logic [3:0][8:0]      quarter_fill_next, quarter_fill;
  logic [3:0][7:0][3:0] quarter_position_next, quarter_position;
  logic [3:0][4:0]      quarter_count;

  for (genvar g = 0; g < 4; g++) begin : gen_quarter
    compactor_merge #(.WIDTH(3)) merge (
      .low_fill       (byte_fill[2*g]),
      .low_position   (byte_position[2*g]),
      .high_fill      (byte_fill[2*g+1]),
      .high_position  (byte_position[2*g+1]),
      .merged_fill    (quarter_fill_next[g]),
      .merged_position(quarter_position_next[g])
    );
  end

  always_ff @(posedge core_clk) begin
    quarter_fill     <= quarter_fill_next;
    quarter_position <= quarter_position_next;
    for (int g = 0; g < 4; g++) quarter_count[g] <= 5'(byte_count[2*g]) + 5'(byte_count[2*g+1]);
  end

  // HALF LISTS
  logic [1:0][8:0]      half_fill_next, half_fill;
  logic [1:0][7:0][4:0] half_position_next, half_position;
  logic [6:0]           bank_count;

  for (genvar g = 0; g < 2; g++) begin : gen_half
    compactor_merge #(.WIDTH(4)) merge (
      .low_fill       (quarter_fill[2*g]),
      .low_position   (quarter_position[2*g]),
      .high_fill      (quarter_fill[2*g+1]),
      .high_position  (quarter_position[2*g+1]),
      .merged_fill    (half_fill_next[g]),
      .merged_position(half_position_next[g])
    );
  end

  always_ff @(posedge core_clk) begin
    half_fill     <= half_fill_next;
    half_position <= half_position_next;
    bank_count    <= 7'(quarter_count[0]) + 7'(quarter_count[1])
                   + 7'(quarter_count[2]) + 7'(quarter_count[3]);
  end

  // BANK LIST
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]      bank_fill;  // only the first and last bits set the class
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][5:0] bank_position;

  compactor_merge #(.WIDTH(5)) merge_bank (
    .low_fill       (half_fill[0]),
    .low_position   (half_position[0]),
    .high_fill      (half_fill[1]),
    .high_position  (half_position[1]),
    .merged_fill    (bank_fill),
    .merged_position(bank_position)
  );

  // OUTPUTS
  // A ninth entry marks a literal and a first entry a change.
  always_ff @(posedge core_clk) begin
    out_position <= bank_position;
    out_class    <= change_class_t'({bank_fill[0], bank_fill[8]});
    out_count    <= bank_count;
  end

  assign out_valid    = valid_pipe[LATENCY-1];
  assign out_mask     = mask_pipe[LATENCY-1];
  assign out_sideband = sideband_pipe[LATENCY-1];

endmodule
