// Synchronous first-word-fall-through FIFO in block RAM with a fabric output buffer.
module ring_fifo #(
  parameter int WIDTH        = 36,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_ready,
  output logic [ADDRESS_BITS:0] stored,        // entries in the block RAM
  output logic                  read_valid,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  read_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [WIDTH-1:0]        arriving;
  logic                    fetch;
  logic [1:0]              fetch_pending;
  logic                    push;
  logic                    pop;

  // The block RAM is read through its output register, because its clock to
  // output delay without it leaves no room even for routing at sram_clk. A
  // read thus takes two cycles, and a four-entry buffer behind it lets the
  // fetch decision ignore this cycle's pop, so the head is always a flop.
  logic [WIDTH-1:0] buffer [4];
  logic [2:0]       buffer_count;

  // The writer registers its words, so one more word can arrive after
  // write_ready falls. Ready comes from a flop, so that it reaches the writer
  // without logic, and is computed from the count of the cycle before, so it
  // leaves room for three words.
  logic [ADDRESS_BITS:0] stored_next;

  assign stored_next = stored + {{ADDRESS_BITS{1'b0}}, push} - {{ADDRESS_BITS{1'b0}}, fetch};
  assign push        = write_valid;
  assign pop         = read_ready && read_valid;
  assign fetch       = (stored != '0) &&
                       (buffer_count + 3'(fetch_pending[0]) + 3'(fetch_pending[1]) <= 3'd3);
  assign read_valid  = (buffer_count != '0);
  assign read_data   = buffer[0];

  // STORAGE
  // 512 x 32 blocks side by side. Each reads the current read address at every
  // edge, and arriving is used only two edges after a fetch, when it holds the
  // word at the address that the fetch read.
  localparam int BLOCKS = (WIDTH + 31) / 32;

  if (ADDRESS_BITS != 9) begin : gen_depth_check
    $error("ring_fifo: each block RAM holds 512 words");
  end

  logic [32*BLOCKS-1:0] padded_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32*BLOCKS-1:0] padded_read;   // bits above WIDTH read as 0
  /* verilator lint_on UNUSEDSIGNAL */

  assign padded_write = (32*BLOCKS)'(write_data);
  assign arriving     = padded_read[WIDTH-1:0];

  for (genvar block = 0; block < BLOCKS; block++) begin : gen_block
    stager_ram storage (
      .write_clk     (clk),
      .write_enable  (push),
      .write_address (write_address),
      .write_data    (padded_write[32*block +: 32]),
      .read_clk      (clk),
      .read_address  (read_address),
      .read_zero     (1'b0),
      .read_data     (padded_read[32*block +: 32])
    );
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      fetch_pending <= '0;
    end else begin
      if (push)
        write_address <= write_address + 1'b1;
      if (fetch)
        read_address <= read_address + 1'b1;
      stored        <= stored_next;
      fetch_pending <= {fetch_pending[0], fetch};
    end

  always_ff @(posedge clk or posedge reset)
    if (reset)
      write_ready <= 1'b0;
    else
      write_ready <= stored <= (ADDRESS_BITS + 1)'(DEPTH - 3);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (push)
      assert (stored != (ADDRESS_BITS + 1)'(DEPTH))
        else $error("ring_fifo: word pushed into a full FIFO");
`endif

  // OUTPUT BUFFER
  logic [2:0] kept;

  assign kept = buffer_count - {2'b00, pop};

  always_ff @(posedge clk or posedge reset)
    if (reset)
      buffer_count <= '0;
    else
      buffer_count <= kept + {2'b00, fetch_pending[1]};

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer[0] <= buffer[1];
      buffer[1] <= buffer[2];
      buffer[2] <= buffer[3];
    end
    if (fetch_pending[1])
      buffer[kept[1:0]] <= arriving;
  end

endmodule
