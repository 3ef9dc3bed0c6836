// Drain reader: reads slot S from both SRAMs, trims the page by its used bits and fills the drain FIFO.
module ring_drain_reader #(
  parameter int SLOT_BITS = 13
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 abort,            // bridge reset, synchronised
  input  logic                 hold,             // no page started
  output logic                 idle,             // no page in hand, nothing in flight

  // POINTERS
  input  logic [31:0]          written,          // W
  input  logic [31:0]          acknowledged,     // A
  output logic                 slot_busy,        // slot_number is being read
  output logic [SLOT_BITS-1:0] slot_number,
  output logic                 page_pushed,      // pulse, a page is whole in the drain FIFO
  output logic [31:0]          pushed_next,      // its packet number + 1

  // CONTROLLERS
  output logic [1:0]           read_request,
  output logic [SLOT_BITS+6:0] read_address [2],
  output logic [1:0]           read_tag,
  input  logic [1:0]           return_valid,
  input  logic [31:0]          return_data [2],
  input  logic [1:0]           return_tag,

  // DRAIN FIFO
  output logic                 fifo_valid,
  output logic [33:0]          fifo_data,
  input  logic                 fifo_full,
  input  logic [10:0]          fifo_free
);

  localparam int         RETURN_BITS  = 4;
  localparam int         RETURN_DEPTH = 1 << RETURN_BITS;
  localparam int         MAX_USED     = 8000;
  localparam int         HEADER_WORDS = 6;
  localparam logic [1:0] TAG_NUMBER   = 2'b01;
  localparam logic [1:0] TAG_LAST     = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    WAIT,
    BODY,
    ABORT
  } state_t;

  state_t      state;
  logic        aborting;             // state is ABORT, as a flop of its own
  logic [31:0] number;
  logic [31:0] lag;                  // number - A
  logic        settled;              // the flags below follow number
  logic        behind;               // A is past number
  logic        skip;                 // A is past number + 1
  logic        waiting;              // number != W and not held
  logic [7:0]  index [2];
  logic [7:0]  remaining [2];
  logic [1:0]  remaining_zero;
  logic [4:0]  credit [2];           // free places in the return buffer
  logic [1:0]  credit_ok;
  logic [1:0]  buffer_popped;
  logic [4:0]  outstanding [2];
  logic [1:0]  issue;
  logic        header_seen;
  logic        header_arrived;
  logic [8:0]  header_words;          // ceil(used / 32)
  logic        header_over;           // used is past the body's limit
  logic [8:0]  header_length;
  logic        open;
  logic [11:0] room;
  logic [10:0] committed;
  logic [1:0]  committed_add;
  logic        committed_sub;
  logic        start_page;

  assign lag = number - acknowledged;

  // RETURN BUFFERS
  logic [1:0]           buffer_valid;
  logic [31:0]          buffer_data [2];
  logic [1:0]           buffer_pop;
  logic [RETURN_BITS:0] buffer_count [2];

  for (genvar side = 0; side < 2; side++) begin : gen_buffer
    ring_lut_fifo #(
      .WIDTH        (32),
      .ADDRESS_BITS (RETURN_BITS)
    ) return_buffer (
      .clk         (clk),
      .reset       (reset),
      .clear       (aborting),
      .write_valid (return_valid[side] && !aborting),
      .write_data  (return_data[side]),
      .read_valid  (buffer_valid[side]),
      .read_data   (buffer_data[side]),
      .read_ready  (buffer_pop[side]),
      .count       (buffer_count[side])
    );
  end

  // READ REQUESTS
  // A read holds a place in its return buffer from the request until the
  // merge takes the word, and the gate keeps room for it in the drain FIFO.
  // The gate opens only with a good margin, so reads come in runs and the
  // controllers turn the bus round less often.
  // Every term of a request is a flop. Credit is checked for two, since the
  // flag lags the count by a cycle.
  for (genvar side = 0; side < 2; side++) begin : gen_request
    assign issue[side]        = (state == HEADER || state == BODY) && open &&
                                !remaining_zero[side] && credit_ok[side];
    assign read_address[side] = {number[SLOT_BITS-1:0], index[side][6:0]};
  end

  assign read_request = issue;
  assign read_tag     = {state == HEADER && index[1] == 8'd1, 1'b0};
  assign slot_busy    = (state == HEADER || state == WAIT || state == BODY);
  assign slot_number  = number[SLOT_BITS-1:0];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      credit[0]      <= 5'(RETURN_DEPTH);
      credit[1]      <= 5'(RETURN_DEPTH);
      credit_ok      <= '0;
      buffer_popped  <= '0;
      outstanding[0] <= '0;
      outstanding[1] <= '0;
    end else
      for (int side = 0; side < 2; side++) begin
        outstanding[side]   <= outstanding[side] + 5'(issue[side]) - 5'(return_valid[side]);
        buffer_popped[side] <= buffer_pop[side] && !aborting;
        if (aborting) begin
          credit[side]    <= 5'(RETURN_DEPTH);
          credit_ok[side] <= 1'b0;
        end else begin
          credit[side]    <= credit[side] - 5'(issue[side]) + 5'(buffer_popped[side]);
          credit_ok[side] <= (credit[side] >= 5'd2);
        end
      end

  // DESCRIPTORS
  // Two entries used in turn, so a pop moves only the read pointer and the
  // entries are loaded by a push alone
  logic [1:0]  descriptor_valid;            // one entry, two entries
  logic [31:0] descriptor_number [2];
  logic [8:0]  descriptor_final [2];        // index of the page's last word
  logic        descriptor_write;
  logic        descriptor_read;
  logic        descriptor_push;
  logic        descriptor_pop;
  logic [31:0] head_number;
  logic [8:0]  head_final;

  assign descriptor_push = (state == WAIT) && header_seen && !descriptor_valid[1];
  assign head_number     = descriptor_number[descriptor_read];
  assign head_final      = descriptor_final[descriptor_read];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      descriptor_valid <= '0;
      descriptor_write <= 1'b0;
      descriptor_read  <= 1'b0;
    end else if (aborting) begin
      descriptor_valid <= '0;
      descriptor_write <= 1'b0;
      descriptor_read  <= 1'b0;
    end else begin
      logic [1:0] kept;
      kept = descriptor_pop ? {1'b0, descriptor_valid[1]} : descriptor_valid;
      if (descriptor_push)
        descriptor_valid <= {kept[0], 1'b1};
      else
        descriptor_valid <= kept;
      if (descriptor_push)
        descriptor_write <= !descriptor_write;
      if (descriptor_pop)
        descriptor_read <= !descriptor_read;
    end

  always_ff @(posedge clk)
    if (descriptor_push) begin
      descriptor_number[descriptor_write] <= number;
      descriptor_final[descriptor_write]  <= header_length - 9'd1;
    end

  // PAGE SEQUENCE
  // Words 0 to 5 are read first. Word 3 is the second read of SRAM 1 and
  // holds the used bits, which set the length of the rest. The comparisons
  // of number with A and W are registered, so IDLE waits a cycle after
  // number changes.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      behind  <= 1'b0;
      skip    <= 1'b0;
      waiting <= 1'b0;
    end else begin
      behind  <= lag[31];
      skip    <= lag[31] && !(&lag);
      waiting <= (number != written) && !hold;
    end

  assign start_page = (state == IDLE) && settled && !behind && waiting;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state         <= IDLE;
      number        <= '0;
      index[0]      <= '0;
      index[1]      <= '0;
      remaining[0]  <= '0;
      remaining[1]  <= '0;
      remaining_zero <= '1;
      header_seen   <= 1'b0;
      header_arrived <= 1'b0;
      header_words  <= '0;
      header_over   <= 1'b0;
      header_length <= '0;
      settled       <= 1'b0;
      aborting      <= 1'b0;
    end else if (abort) begin
      state       <= ABORT;
      aborting    <= 1'b1;
      number      <= acknowledged;
      header_seen    <= 1'b0;
      header_arrived <= 1'b0;
      settled        <= 1'b0;
    end else begin
      settled <= 1'b1;
      for (int side = 0; side < 2; side++)
        if (issue[side]) begin
          index[side]          <= index[side] + 8'd1;
          remaining[side]      <= remaining[side] - 8'd1;
          remaining_zero[side] <= (remaining[side] == 8'd1);
        end

      // Two steps from word 3 to the page length, clamped to the body
      header_arrived <= return_valid[1] && return_tag[1] && !aborting;
      // The clamp is decided on used itself, beside the division
      if (return_valid[1] && return_tag[1]) begin
        header_words <= 9'((14'(return_data[1][12:0]) + 14'd31) >> 5);
        header_over  <= (return_data[1][12:0] > 13'(MAX_USED));
      end
      if (header_arrived) begin
        header_seen   <= 1'b1;
        header_length <= header_over ? 9'(HEADER_WORDS + MAX_USED / 32) :
                                       9'(HEADER_WORDS) + header_words;
      end

      case (state)
        IDLE:
          if (settled && behind) begin
            number  <= acknowledged;
            settled <= 1'b0;
          end else if (start_page) begin
            state        <= HEADER;
            index[0]     <= '0;
            index[1]     <= '0;
            remaining[0] <= 8'(HEADER_WORDS / 2);
            remaining[1] <= 8'(HEADER_WORDS / 2);
            remaining_zero <= '0;
            header_seen  <= 1'b0;
          end
        HEADER:
          if (&remaining_zero)
            state <= WAIT;
        WAIT:
          if (descriptor_push) begin
            state        <= BODY;
            remaining[0] <= 8'((header_length + 9'd1) >> 1) - 8'(HEADER_WORDS / 2);
            remaining[1] <= 8'(header_length >> 1) - 8'(HEADER_WORDS / 2);
            remaining_zero[0] <= (header_length <= 9'(HEADER_WORDS));
            remaining_zero[1] <= (header_length <= 9'(HEADER_WORDS + 1));
          end
        BODY:
          if (&remaining_zero) begin
            state   <= IDLE;
            number  <= skip ? acknowledged : number + 32'd1;
            settled <= 1'b0;
          end
        ABORT:
          if (outstanding[0] == '0 && outstanding[1] == '0) begin
            state    <= IDLE;
            aborting <= 1'b0;
          end
        default:
          state <= IDLE;
      endcase
    end

`ifndef SYNTHESIS
  // SRAM 0 never carries the header tag, and the credits keep the return
  // buffers from overflowing
  always_ff @(posedge clk) begin
    assert (aborting == (state == ABORT))
      else $error("ring_drain_reader: abort flag off the state");
    if (return_valid[0])
      assert (!return_tag[0]) else $error("ring_drain_reader: tagged word from SRAM 0");
    for (int side = 0; side < 2; side++)
      if (return_valid[side])
        assert (buffer_count[side] != 5'(RETURN_DEPTH))
          else $error("ring_drain_reader: return buffer overflow");
  end
`endif

  // MERGE
  // Words leave in page order, even words from SRAM 0 and odd from SRAM 1,
  // each page behind a tagged word with its packet number.
  logic       merging;
  logic [8:0] merge_left;            // words after the next one
  logic       merge_side;
  logic       merge_last;
  logic       push;
  logic       page_ended;            // the last word went in a cycle ago

  always_comb begin
    fifo_valid     = 1'b0;
    fifo_data      = {TAG_NUMBER, head_number};
    buffer_pop     = '0;
    descriptor_pop = 1'b0;
    if (!aborting && !fifo_full) begin
      if (!merging && descriptor_valid[0])
        fifo_valid = 1'b1;
      else if (merging && buffer_valid[merge_side]) begin
        fifo_valid             = 1'b1;
        fifo_data              = {merge_last ? TAG_LAST : 2'b00, buffer_data[merge_side]};
        buffer_pop[merge_side] = 1'b1;
        descriptor_pop         = merge_last;
      end
    end
  end

  assign push = fifo_valid;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      merging     <= 1'b0;
      merge_left  <= '0;
      merge_side  <= 1'b0;
      merge_last  <= 1'b0;
      page_ended  <= 1'b0;
      page_pushed <= 1'b0;
      pushed_next <= '0;
    end else begin
      // A push refills the popped entry at the next edge at the earliest, so
      // the entry still holds the page's number here
      page_ended  <= 1'b0;
      page_pushed <= page_ended;
      if (page_ended)
        pushed_next <= descriptor_number[!descriptor_read] + 32'd1;
      if (abort || aborting) begin
        merging    <= 1'b0;
        merge_side <= 1'b0;
      end else if (push) begin
        if (!merging) begin
          merging    <= 1'b1;
          merge_side <= 1'b0;
          merge_left <= head_final;
          merge_last <= (head_final == '0);
        end else if (merge_last) begin
          merging    <= 1'b0;
          page_ended <= 1'b1;
        end else begin
          merge_side <= !merge_side;
          merge_left <= merge_left - 9'd1;
          merge_last <= (merge_left == 9'd1);
        end
      end
    end

  // DRAIN FIFO ROOM
  // Every read and every number word holds a place in the drain FIFO until
  // it is pushed. The gate works on a registered room figure and closes with
  // enough margin for the reads issued while it catches up.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      committed     <= '0;
      committed_add <= '0;
      committed_sub <= 1'b0;
      room          <= '0;
      open          <= 1'b0;
    end else if (aborting) begin
      committed     <= '0;
      committed_add <= '0;
      committed_sub <= 1'b0;
      room          <= '0;
      open          <= 1'b0;
    end else begin
      // The count lags a cycle, which the closing margin covers
      committed_add <= {(issue[0] & issue[1]) | (issue[0] & start_page) | (issue[1] & start_page),
                        issue[0] ^ issue[1] ^ start_page};
      committed_sub <= push;
      committed     <= committed + {9'd0, committed_add} - {10'd0, committed_sub};
      room          <= {1'b0, fifo_free} - {1'b0, committed};
      if (room[11] || room < 12'd8)
        open <= 1'b0;
      else if (room >= 12'd48)
        open <= 1'b1;
    end

  // IDLE
  always_ff @(posedge clk or posedge reset)
    if (reset)
      idle <= 1'b0;
    else
      idle <= state == IDLE && !start_page && outstanding[0] == '0 && outstanding[1] == '0 &&
              buffer_valid == '0 && descriptor_valid == '0 && !merging && !page_ended && !page_pushed;

endmodule
