// Pairs the host's downstream words into register commands for the command FIFO.
module command_parser (
  input  logic        clk,
  input  logic        reset,

  // DOWNSTREAM WORDS
  input  logic        read_valid,
  input  logic [31:0] read_word,
  output logic        read_room,

  // COMMAND FIFO
  output logic        command_valid,
  output logic        command_write,     // 1 write, 0 read
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  input  logic        command_ready,
  input  logic [4:0]  command_free,

  // STATUS
  output logic [15:0] dropped_words,     // first words without sync or op, wraps
  output logic        command_lost       // a command met a full FIFO, pulse
);

  localparam logic [7:0] SYNC     = 8'h5A;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  logic        have_first;
  logic        first_write;
  logic [15:0] first_address;
  logic        good_first;

  // Three words can be in flight behind rd_n, and they complete at most two
  // commands, so two free entries keep every command.
  assign read_room = command_free >= 5'd2;

  assign good_first = read_word[31:24] == SYNC &&
                      (read_word[23:20] == OP_WRITE || read_word[23:20] == OP_READ);

  assign command_valid   = read_valid && have_first;
  assign command_write   = first_write;
  assign command_address = first_address;
  assign command_data    = read_word;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      have_first    <= 1'b0;
      first_write   <= 1'b0;
      first_address <= '0;
      dropped_words <= '0;
      command_lost  <= 1'b0;
    end else begin
      command_lost <= read_valid && have_first && !command_ready;
      if (read_valid) begin
        if (have_first)
          have_first <= 1'b0;
        else if (good_first) begin
          have_first    <= 1'b1;
          first_write   <= read_word[23:20] == OP_WRITE;
          first_address <= read_word[15:0];
        end else
          dropped_words <= dropped_words + 16'd1;
      end
    end

endmodule
