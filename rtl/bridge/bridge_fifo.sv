// Small asynchronous FIFO in distributed RAM, Gray pointers both ways, first word shown from a register.
module bridge_fifo #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 4
) (
  // WRITE SIDE
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_ready,
  output logic [ADDRESS_BITS:0] write_free,

  // READ SIDE
  input  logic                  read_clk,
  input  logic                  read_reset,
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  read_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int BITS  = ADDRESS_BITS + 1;

  function automatic logic [BITS-1:0] to_gray(logic [BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [BITS-1:0] from_gray(logic [BITS-1:0] gray);
    logic [BITS-1:0] value;
    value[BITS-1] = gray[BITS-1];
    for (int i = BITS - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

  logic [BITS-1:0] write_count;
  logic [BITS-1:0] write_gray;
  logic [BITS-1:0] read_count;
  logic [BITS-1:0] read_gray;

  // WRITE
  logic [BITS-1:0] read_seen;
  logic [BITS-1:0] used_by_writer;
  logic            push;

  (* async_reg = "true" *) logic [BITS-1:0] read_gray_sync [2];

  assign push = write_valid && write_ready;

  always_ff @(posedge write_clk)
    if (push)
      memory[write_count[ADDRESS_BITS-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      write_count       <= '0;
      write_gray        <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      read_seen         <= '0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      read_seen         <= from_gray(read_gray_sync[1]);
      if (push) begin
        write_count <= write_count + 1'b1;
        write_gray  <= to_gray(write_count + 1'b1);
      end
    end

  // The synchronised read count lags, which only understates the room. In
  // reset the side shows no room at all.
  assign used_by_writer = write_count - read_seen;
  assign write_free     = write_reset ? '0 : BITS'(DEPTH) - used_by_writer;
  assign write_ready    = !write_reset && used_by_writer != BITS'(DEPTH);

  // READ
  logic [BITS-1:0] write_seen;
  logic [BITS-1:0] read_next;
  logic [ADDRESS_BITS-1:0] read_address;
  logic            pop;
  logic            shown;

  (* async_reg = "true" *) logic [BITS-1:0] write_gray_sync [2];

  // The valid is gated by the side's reset as the write side's ready is, so
  // a reset copy that asserts on read_clk reaches the reader in the same
  // cycle as it clears the flops, and never later through their clears.
  assign read_valid = shown && !read_reset;
  assign pop        = read_valid && read_ready;
  assign write_seen = from_gray(write_gray_sync[1]);
  assign read_next  = read_count + 1'b1;

  // read_data is the word at the next read count, registered. A word is
  // shown valid two cycles after its write at the earliest, so the register
  // has taken it by then.
  assign read_address = pop ? read_next[ADDRESS_BITS-1:0] : read_count[ADDRESS_BITS-1:0];

  always_ff @(posedge read_clk)
    read_data <= memory[read_address];

  // The valid flag is registered from the next counts, so a reader's choice
  // starts at a flop, and the pop only selects between two compares. Both
  // sides leave a common reset with equal counts, so the read side shows
  // empty until the write side has pushed.
  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_count         <= '0;
      read_gray          <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      shown              <= 1'b0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      shown              <= pop ? write_seen != read_next : write_seen != read_count;
      if (pop) begin
        read_count <= read_next;
        read_gray  <= to_gray(read_next);
      end
    end

endmodule
