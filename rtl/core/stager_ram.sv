// One 512 x 32 block RAM, written on one clock and read on another.
module stager_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic [8:0]  read_address,
  input  logic        read_zero,
  output logic [31:0] read_data
);

  logic [31:0] storage [512];

  // Words that are never written must read as 0, because a page's header
  // words are gathered from another RAM through the same OR tree.
  initial
    for (int i = 0; i < 512; i++) storage[i] = '0;

  always_ff @(posedge write_clk)
    if (write_enable) storage[write_address] <= write_data;

  // The output register is held at 0 while the RAM is not selected
  always_ff @(posedge read_clk)
    if (read_zero) read_data <= '0;
    else read_data <= storage[read_address];

endmodule
