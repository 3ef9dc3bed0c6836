// Small asynchronous FIFO in distributed RAM, Gray pointers both ways, first word falls through.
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

  logic [WIDTH-1:0] memory [DEPTH];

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
  logic            pop;

  (* async_reg = "true" *) logic [BITS-1:0] write_gray_sync [2];

  assign pop = read_valid && read_ready;

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_count         <= '0;
      read_gray          <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      write_seen         <= '0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      write_seen         <= from_gray(write_gray_sync[1]);
      if (pop) begin
        read_count <= read_count + 1'b1;
        read_gray  <= to_gray(read_count + 1'b1);
      end
    end

  // Both sides leave a common reset with equal counts, so the read side
  // shows empty until the write side has pushed.
  assign read_valid = !read_reset && write_seen != read_count;
  assign read_data  = memory[read_count[ADDRESS_BITS-1:0]];

endmodule
