// Pin state machine of the 32-bit synchronous FIFO bridge, behind the I/O registers of bridge_io.
module bridge_interface #(
  parameter int BURST_WORDS = 64         // words written before rxf_n turns the bus
) (
  input  logic        clk,
  input  logic        reset,

  // UPSTREAM WORDS
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,

  // DOWNSTREAM WORDS
  output logic        read_valid,
  output logic [31:0] read_word,
  input  logic        read_room,         // registered, room in the command FIFO for every word in flight
  output logic        order_error,       // a word was taken after a refused one

  // PIN REGISTERS
  output logic [31:0] write_data,
  output logic [3:0]  write_be,
  output logic        write_drive,
  input  logic [31:0] read_data,
  input  logic [3:0]  read_be,
  input  logic        txe_n,
  input  logic        rxf_n,
  output logic        wr_n,
  output logic        rd_n,
  output logic        oe_n,
  output logic        siwu_n
);

  // Everything driven here reaches the pins one cycle later through the
  // output registers, and txe_n and rxf_n arrive one cycle late through the
  // input registers. A word is thus judged two cycles after it is driven.

  typedef enum logic [1:0] {
    WRITE,
    OUTPUT_ENABLE,
    READ
  } state_t;

  state_t state;

  // WRITE WINDOW
  // Words stay here until the chip has taken them. fill is where the engine
  // writes, issue the next word to drive and commit the oldest not yet taken.
  logic [31:0] window [4];
  logic [2:0]  fill;
  logic [2:0]  issue;
  logic [2:0]  commit;
  logic [2:0]  issue_next;
  logic [2:0]  fill_next;
  logic        have_word;            // issue != fill, registered
  logic        push;
  logic        accepted;
  logic        space;
  logic        ready;

  assign push = word_valid && word_ready;

  always_ff @(posedge clk)
    if (push)
      window[fill[1:0]] <= word_data;

  // BUS DIRECTION
  // The turn and the data drive are flops decided a cycle ahead, so the
  // tristate control of the 36 data and byte enable pins comes straight
  // from a flop. The read side sees rxf_n and the room flag directly. A
  // reset leaves the bus in the turn to reading, so a command waiting at the
  // end of a reset is read before any upstream word.
  logic       turn;
  logic       drive;
  logic       leave;
  logic       write_go;
  logic       writing_next;
  logic       turn_next;
  logic [6:0] burst;
  logic       burst_full;

  assign write_go     = drive && !txe_n && have_word;
  assign leave        = state == READ && (rxf_n || !read_room);
  assign burst_full   = 8'(burst) + 8'(write_go) >= 8'(BURST_WORDS);
  assign writing_next = (state == WRITE && !turn) || leave;
  assign turn_next    = state == WRITE && !turn && !rxf_n && read_room &&
                        (burst_full || !(have_word && !txe_n));

  assign write_data  = window[issue[1:0]];
  assign write_be    = 4'hF;
  assign write_drive = drive;
  assign wr_n        = !write_go;
  assign oe_n        = !(state == OUTPUT_ENABLE || (state == READ && !leave));
  assign rd_n        = !(state == READ && !leave);
  assign siwu_n      = 1'b1;

  // STROBE HISTORY
  // Delayed copies of our own strobes line up with the input registers.
  logic       write_pipe [2];
  logic [2:0] index_pipe [2];
  logic       read_pipe  [2];

  // WORD ACCOUNTING
  logic judged;
  logic refused;

  assign judged   = write_pipe[1];
  assign refused  = judged && txe_n;
  assign accepted = judged && !txe_n;

  // word_ready and have_word are registered from the next pointers, so the
  // engine's load enables and the write strobe start at flops. drive is
  // the same as state == WRITE && !turn.
  assign issue_next = refused ? commit : issue + 3'(write_go);
  assign fill_next  = fill + 3'(push);
  assign space      = 3'(fill_next - commit - 3'(accepted)) != 3'd4;
  assign word_ready = ready && !reset;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state         <= OUTPUT_ENABLE;
      turn          <= 1'b0;
      drive         <= 1'b0;
      ready         <= 1'b1;
      have_word     <= 1'b0;
      fill          <= '0;
      issue         <= '0;
      commit        <= '0;
      burst         <= '0;
      write_pipe[0] <= 1'b0;
      write_pipe[1] <= 1'b0;
      index_pipe[0] <= '0;
      index_pipe[1] <= '0;
      read_pipe[0]  <= 1'b0;
      read_pipe[1]  <= 1'b0;
      order_error   <= 1'b0;
    end else begin
      fill      <= fill_next;
      issue     <= issue_next;
      have_word <= issue_next != fill_next;
      ready     <= space;
      turn  <= turn_next;
      drive <= writing_next && !turn_next;

      write_pipe[0] <= write_go;
      write_pipe[1] <= write_pipe[0];
      index_pipe[0] <= issue;
      index_pipe[1] <= index_pipe[0];
      read_pipe[0]  <= !rd_n;
      read_pipe[1]  <= read_pipe[0];

      // A refused word and the one after it are driven again in order. The
      // chip holds txe_n high for at least two cycles, so the word after a
      // refused one is refused too.
      if (accepted) begin
        commit <= commit + 3'd1;
        if (index_pipe[1] != commit)
          order_error <= 1'b1;
      end

      case (state)
        WRITE:
          if (turn) begin
            state <= OUTPUT_ENABLE;
            burst <= '0;
          end else if (write_go && burst != 7'h7F)
            burst <= burst + 7'd1;
        OUTPUT_ENABLE:
          state <= READ;
        READ:
          if (leave)
            state <= WRITE;
        default:
          state <= WRITE;
      endcase
    end

  // CAPTURE
  // oe_n is low whenever rd_n is, so the read history alone marks a read edge.
  assign read_valid = read_pipe[1] && !rxf_n && read_be == 4'hF;
  assign read_word  = read_data;

endmodule
