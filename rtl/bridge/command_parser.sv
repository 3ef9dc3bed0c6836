// Pairs the host's downstream words into checked register commands and error entries for the command FIFO.
module command_parser (
  input  logic        clk,
  input  logic        reset,

  // DOWNSTREAM WORDS
  input  logic        read_valid,
  input  logic [31:0] read_word,
  output logic        read_room,         // registered, see ROOM

  // COMMAND FIFO
  output logic        command_valid,
  output logic        command_error,     // failed pair, command_data holds its first word
  output logic        command_write,     // 1 write, 0 read
  output logic [11:0] command_address,
  output logic [31:0] command_data,
  input  logic        command_ready,
  input  logic [4:0]  command_free,

  // STATUS
  output logic [15:0] dropped_words,     // first words of failed pairs, wraps
  output logic        command_lost       // an entry met a full FIFO, pulse
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  // CHECK
  // CRC-16/CCITT-FALSE over {word0[15:0], word1}, most significant bit
  // first. The CRC is linear, so it splits into the first word's share (from
  // the initial value, carried on over 32 zero bits) and the second word's
  // share from a zero state. The first word's share is XORed with its check
  // field when the word is stored, which leaves one 16-bit compare against
  // the second word's share in the cycle that word arrives.
  function automatic logic [15:0] crc_step(logic [15:0] state, logic data);
    return {state[14:0], 1'b0} ^ ((state[15] ^ data) ? 16'h1021 : 16'h0);
  endfunction

  function automatic logic [15:0] first_share(logic [15:0] word);
    logic [15:0] state = 16'hFFFF;
    for (int bit_index = 15; bit_index >= 0; bit_index--)
      state = crc_step(state, word[bit_index]);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      state = crc_step(state, 1'b0);
    return state;
  endfunction

  function automatic logic [15:0] second_share(logic [31:0] word);
    logic [15:0] state = '0;
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      state = crc_step(state, word[bit_index]);
    return state;
  endfunction

  // LAST WORD
  // Every word read is stored with its target, the value that the next
  // word's share must equal. Whether it stands as a first word is known at
  // once for a word that found none held, and a cycle later, from the
  // judgement, for the second word of a pair.
  logic [31:0] last_word;
  logic [15:0] last_target;
  logic        last_op;            // op field 1 or 2
  logic        held_valid;         // last_word is held as a first word
  logic        first_valid;
  logic        form_pair;

  // PAIR
  // Judged the cycle after its second word. A failed pair leaves its second
  // word, still in last_word, as the next first word.
  logic        pair_valid;
  logic        pair_good;
  logic [31:0] pair_first;
  logic [31:0] pair_second;

  assign first_valid = pair_valid ? !pair_good : held_valid;
  assign form_pair   = read_valid && first_valid;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      last_word     <= '0;
      last_target   <= '0;
      last_op       <= 1'b0;
      held_valid    <= 1'b0;
      pair_valid    <= 1'b0;
      pair_good     <= 1'b0;
      pair_first    <= '0;
      pair_second   <= '0;
      dropped_words <= '0;
      command_lost  <= 1'b0;
    end else begin
      if (read_valid) begin
        last_word   <= read_word;
        last_target <= first_share(read_word[15:0]) ^ read_word[31:16];
        last_op     <= read_word[15:12] == OP_WRITE || read_word[15:12] == OP_READ;
      end
      held_valid <= read_valid ? !first_valid : first_valid;

      pair_valid <= form_pair;
      if (form_pair) begin
        pair_good   <= last_op && second_share(read_word) == last_target;
        pair_first  <= last_word;
        pair_second <= read_word;
      end

      command_lost <= pair_valid && !command_ready;
      if (pair_valid && !pair_good)
        dropped_words <= dropped_words + 16'd1;
    end

  // COMMAND FIFO
  assign command_valid   = pair_valid;
  assign command_error   = !pair_good;
  assign command_write   = pair_good && pair_first[15:12] == OP_WRITE;
  assign command_address = pair_first[11:0];
  assign command_data    = pair_good ? pair_second : pair_first;

  // ROOM
  // Each word read adds at most one entry, the second word of each pair. The
  // registered flag steers rd_n in the next cycle, and the word driven then
  // and the two before it are still in flight behind the pins, so three
  // entries are kept free besides one for each pair formed here and not yet
  // pushed: the pair being judged and the one in the pair register. The
  // FIFO's free count does not yet show this cycle's push. The compares
  // with three, four and five are written out as plain logic, which keeps
  // them off carry chains behind the count.
  logic room_three;
  logic room_four;
  logic room_five;

  assign room_three = command_free[4:2] != '0 || command_free[1:0] == 2'b11;
  assign room_four  = command_free[4:2] != '0;
  assign room_five  = command_free[4:3] != '0 || (command_free[2] && command_free[1:0] != '0);

  always_ff @(posedge clk or posedge reset)
    if (reset)
      read_room <= 1'b0;
    else if (form_pair && pair_valid)
      read_room <= room_five;
    else if (form_pair || pair_valid)
      read_room <= room_four;
    else
      read_room <= room_three;

endmodule
