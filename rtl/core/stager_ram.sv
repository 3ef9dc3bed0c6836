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

  // The RAM's own read register is held at 0 while the RAM is not
  // selected. A fabric register follows it, because the RAM's clock to
  // output time leaves no room for routing and logic at the sram clock.
  logic [31:0] read_word;

  always_ff @(posedge read_clk)
    if (read_zero) read_word <= '0;
    else read_word <= storage[read_address];

  always_ff @(posedge read_clk)
    read_data <= read_word;

endmodule
