// Asynchronous FIFO in distributed RAM with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16   // power of two, at least 2
) (
  // WRITE SIDE
  input  logic                     write_clk,
  input  logic                     write_reset,
  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_level,

  // READ SIDE
  input  logic                     read_clk,
  input  logic                     read_reset,
  output logic                     read_valid,
  input  logic                     read_ready,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // Both sides must be reset together. The read side then sees the FIFO
  // empty and the write side sees it full until their resets end.
  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_decoded;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_binary_decoded;
  logic [POINTER_BITS-1:0] write_binary_synced;

  // WRITE SIDE

  assign write_level  = write_binary - read_binary_synced;
  assign write_ready  = !write_reset && write_level != POINTER_BITS'(DEPTH);
  assign write_accept = write_valid && write_ready;

  gray_counter #(.WIDTH(POINTER_BITS)) write_pointer (
    .clk       (write_clk),
    .reset     (write_reset),
    .increment (write_accept),
    .binary    (write_binary),
    .gray      (write_gray)
  );

  always_ff @(posedge write_clk)
    if (write_accept) storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;

  sync_2ff #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk    (write_clk),
    .reset  (write_reset),
    .data   (read_gray),
    .synced (read_gray_synced)
  );

  // The decoded pointer is registered, which keeps the full flag off the
  // decode path. It only delays the freed space by a cycle.
  gray_to_binary #(.WIDTH(POINTER_BITS)) read_pointer_decode (
    .gray   (read_gray_synced),
    .binary (read_binary_decoded)
  );

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) read_binary_synced <= '0;
    else read_binary_synced <= read_binary_decoded;

  // READ SIDE
  // The read reset clears both pointers at once, so read_valid needs no term
  // of its own for it, and the reset net stays off the pointer's next value.
  assign read_valid = write_binary_synced != read_binary;

  gray_counter #(.WIDTH(POINTER_BITS)) read_pointer (
    .clk       (read_clk),
    .reset     (read_reset),
    .increment (read_valid && read_ready),
    .binary    (read_binary),
    .gray      (read_gray)
  );

  sync_2ff #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk    (read_clk),
    .reset  (read_reset),
    .data   (write_gray),
    .synced (write_gray_synced)
  );

  gray_to_binary #(.WIDTH(POINTER_BITS)) write_pointer_decode (
    .gray   (write_gray_synced),
    .binary (write_binary_decoded)
  );

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) write_binary_synced <= '0;
    else write_binary_synced <= write_binary_decoded;

  // The entry is read without a register in the read domain. It was written
  // at least three read edges before the decoded pointer covers it.
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
