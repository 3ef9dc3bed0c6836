// Packetiser of register responses, errors, events, pages and test packets into the upstream word stream.
module upload_engine (
  input  logic        clk,
  input  logic        reset,

  // DRAIN STREAM
  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic [31:0] drain_data,
  input  logic        drain_first,
  input  logic        drain_last,
  input  logic [31:0] drain_packet_number,
  input  logic        drain_abort,          // drain FIFO read side in reset

  // RESPONSES
  input  logic        response_valid,
  input  logic        response_error,       // ERROR entry, response_data holds the rejected word
  input  logic [15:0] response_address,
  input  logic [31:0] response_data,
  output logic        response_take,

  // EVENTS
  input  logic        event_valid,
  input  logic [3:0]  event_type,
  input  logic [95:0] event_payload,
  output logic        event_take,

  // TEST BURSTS
  input  logic        test_start,           // pulse, a new burst replaces the one in progress
  input  logic [23:0] test_count,           // TEST packets of the new burst, 0 ends a burst
  input  logic        test_any,             // test_count is not 0
  output logic        test_running,         // a burst has packets left or one in flight

  // WORD STREAM
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  output logic        page_done
);

  localparam logic [7:0]  SYNC           = 8'hA5;
  localparam logic [3:0]  TYPE_PAGE      = 4'd1;
  localparam logic [3:0]  TYPE_REGISTER  = 4'd2;
  localparam logic [3:0]  TYPE_TEST      = 4'd5;
  localparam logic [3:0]  TYPE_ERROR     = 4'd6;
  localparam logic [7:0]  COMMAND_FORMAT = 8'd2;
  localparam logic [15:0] HEADER_WORDS   = 16'd6;

  typedef enum logic [2:0] {
    IDLE,
    SEND,                            // header, number and up to four payload words
    BODY,                            // page words from the drain
    CHECK,
    DRAIN_REST
  } state_t;

  state_t      state;

  // NEXT PACKET
  // Filled at a packet boundary and copied into the queue when it starts
  logic [3:0]  packet_type;
  logic [15:0] payload_count;        // P
  logic [31:0] packet_number;
  logic [3:0][31:0] next_words;      // short payload or page words 0..3
  logic        next_page;
  logic        next_stream_done;     // whole page taken with its first words
  logic        next_test;
  logic        loaded;               // next packet complete
  logic        collecting;           // taking page words 1..3
  logic [1:0]  header_index;

  // PACKET BEING SENT
  logic [5:0][31:0] queue;           // sent from queue[0]
  logic [2:0]  queue_left;           // queue words after the current one
  logic [15:0] payload_left;         // body words, the current one included
  logic        page;
  logic        stream_done;          // last page word taken from the drain

  logic [23:0] test_left;
  logic [23:0] test_number;
  logic        test_pending;         // test_left is not 0
  logic        sending_test;         // the packet being sent is a TEST packet

  logic [31:0] crc;
  logic        word_pending;         // word_data not yet in data_term
  logic        word_first;           // word_data is a header
  logic [31:0] data_term;            // word_data's share of the next CRC
  logic        term_pending;         // data_term not yet folded into crc
  logic        term_first;           // data_term is a header's
  logic        sending_header;       // queue[0] is the header, or no packet is being sent
  logic [31:0] word_share;
  logic [31:0] crc_share;
  logic [31:0] initial_share;

  // CRC
  // The CRC is linear, so a step splits into the word's share and the old
  // CRC's share. The word's share is taken from the output register and
  // folded in a cycle later, which keeps each XOR tree to one operand. A
  // header is folded onto the initial value's share, so no packet start
  // has to clear the CRC.
  crc32_word initial_crc (
    .crc  (32'hFFFF_FFFF),
    .data (32'h0),
    .next (initial_share)
  );

  crc32_word word_crc (
    .crc  (32'h0),
    .data (word_data),
    .next (word_share)
  );

  crc32_word state_crc (
    .crc  (crc),
    .data (32'h0),
    .next (crc_share)
  );

  // PAYLOADS
  function automatic logic [15:0] page_payload(logic [12:0] used);
    logic [15:0] rounded;
    rounded = 16'(used) + 16'd31;
    return HEADER_WORDS + (rounded >> 5);
  endfunction

  // Walking one in words 0 and 2, walking zero in words 1 and 3
  function automatic logic [31:0] test_word(logic [2:0] number, logic [1:0] index);
    return (32'h1 << {number, index}) ^ {32{index[0]}};
  endfunction

  // PACKET CHOICE
  // The next packet is chosen at a packet boundary, which begins once the
  // last payload word is out, so the choice and a page's first four words
  // overlap the CRC word's wait. The choice is registered and loaded in the
  // next cycle, and a packet starts only from a complete choice, which
  // keeps the choice off the wide enables and the start. A drain word is
  // taken with the choice, so the drain port takes a word in the first
  // cycle after a reset, and is loaded from a copy a cycle later.
  logic boundary;
  logic choose;
  logic choose_drain;
  logic take_response;               // chosen sources, loaded this cycle
  logic take_event;
  logic take_drain;                  // drain word taken last cycle, a page's first or a stray one
  logic take_test;
  logic taking;
  logic [31:0] staged_word;          // drain outputs of the last cycle
  logic [31:0] staged_number;
  logic        staged_first;
  logic        staged_last;
  logic taken_response;
  logic taken_event;
  logic taken_page;
  logic taken_test;
  logic header_word;
  logic keep_loaded;

  assign taking     = take_response || take_event || take_drain || take_test;
  assign boundary   = state == IDLE || (state == CHECK && !(page && !stream_done));
  assign choose       = boundary && !loaded && !collecting && !taking;
  assign choose_drain = choose && !response_valid && !event_valid;

  assign taken_response = take_response && response_valid;
  assign taken_event    = take_event && event_valid;
  assign taken_page     = take_drain && staged_first && !drain_abort;
  assign taken_test     = take_test && !test_start;
  assign response_take  = taken_response;
  assign event_take     = taken_event;

  logic [3:0]       chosen_type;
  logic [15:0]      chosen_count;
  logic [31:0]      chosen_number;
  logic [3:0][31:0] chosen_words;

  always_comb begin
    chosen_type   = ({4{take_response}} & (response_error ? TYPE_ERROR : TYPE_REGISTER)) |
                    ({4{take_event}} & event_type) |
                    ({4{take_drain}} & TYPE_PAGE) |
                    ({4{take_test}} & TYPE_TEST);
    chosen_count  = ({16{take_response}} & 16'd2) | ({16{take_event}} & 16'd3) |
                    ({16{take_drain}} & HEADER_WORDS) | ({16{take_test}} & 16'd4);
    chosen_number = ({32{take_drain}} & staged_number) | ({32{take_test}} & 32'(test_number));
    chosen_words  = ({128{take_response}} &
                     {64'h0, response_data,
                      response_error ? {24'h0, COMMAND_FORMAT} : {16'h0, response_address}}) |
                    ({128{take_event}} & {32'h0, event_payload}) |
                    ({128{take_drain}} & {96'h0, staged_word});
    for (int index = 0; index < 4; index++)
      chosen_words[index] |= {32{take_test}} & test_word(test_number[2:0], 2'(index));
  end

  // A drain reset drops a chosen page, and a new burst a chosen TEST packet
  // of the old burst.
  assign header_word = collecting && drain_valid && !drain_abort;
  assign keep_loaded = loaded && !(drain_abort && next_page) && !(test_start && next_test);

  // SENDING
  logic load;
  logic body_word;
  logic emit;
  logic [31:0] emit_data;
  logic check_sent;
  logic cut;
  logic start;
  logic [2:0] short_words;           // payload words in the queue, min(P, 4)

  // A drain reset ends the page packet where it stands, so the host sees it
  // truncated and drops it.
  assign load        = !word_valid || word_ready;
  assign body_word   = state == BODY && !stream_done;
  assign check_sent  = state == CHECK && load && emit;
  assign cut         = drain_abort && page && state != IDLE;
  assign start       = keep_loaded && !cut &&
                       (state == IDLE || (check_sent && !(page && !stream_done)));
  assign short_words = payload_count > 16'd4 ? 3'd4 : 3'(payload_count);

  always_comb begin
    drain_ready = 1'b0;
    if (!reset && !drain_abort) begin
      if (choose_drain || collecting)
        drain_ready = 1'b1;
      else if (state == BODY)
        drain_ready = body_word && load;
      else if (state == DRAIN_REST)
        drain_ready = 1'b1;
    end
  end

  // OUTPUT WORD
  always_comb begin
    emit      = 1'b0;
    emit_data = '0;
    case (state)
      SEND: begin
        emit      = 1'b1;
        emit_data = queue[0];
      end
      BODY:
        if (stream_done)
          emit = 1'b1;
        else begin
          emit      = drain_valid;
          emit_data = drain_data;
        end
      // The CRC word waits up to two cycles for the last payload word to be
      // folded in.
      CHECK: begin
        emit      = !word_pending && !term_pending;
        emit_data = ~crc;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    staged_word   <= drain_data;
    staged_number <= drain_packet_number;
    staged_first  <= drain_first;
    staged_last   <= drain_last;
  end

  // PACKET STATE
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state            <= IDLE;
      packet_type      <= '0;
      payload_count    <= '0;
      packet_number    <= '0;
      next_words       <= '0;
      next_page        <= 1'b0;
      next_stream_done <= 1'b0;
      next_test        <= 1'b0;
      loaded           <= 1'b0;
      collecting       <= 1'b0;
      header_index     <= '0;
      queue            <= '0;
      queue_left       <= '0;
      payload_left     <= '0;
      page             <= 1'b0;
      stream_done      <= 1'b0;
      test_left        <= '0;
      test_number      <= '0;
      test_pending     <= 1'b0;
      sending_test     <= 1'b0;
      test_running     <= 1'b0;
      take_response    <= 1'b0;
      take_event       <= 1'b0;
      take_drain       <= 1'b0;
      take_test        <= 1'b0;
      crc              <= '1;
      word_pending     <= 1'b0;
      word_first       <= 1'b0;
      data_term        <= '0;
      term_pending     <= 1'b0;
      term_first       <= 1'b0;
      sending_header   <= 1'b1;
      word_valid       <= 1'b0;
      word_data        <= '0;
      page_done        <= 1'b0;
    end else begin
      page_done    <= 1'b0;
      word_pending <= 1'b0;
      term_pending <= word_pending;
      term_first   <= word_first;
      if (word_pending)
        data_term <= word_share;
      if (term_pending)
        crc <= (term_first ? initial_share : crc_share) ^ data_term;

      // word_data is loaded without emit, which it does not need, since
      // word_valid marks it.
      if (load) begin
        word_valid   <= emit;
        word_data    <= emit_data;
        word_pending <= emit && state != CHECK;
        word_first   <= state == SEND && sending_header;
      end
      sending_header <= state != SEND || (sending_header && !load);

      // NEXT PACKET
      take_response <= choose && response_valid;
      take_event    <= choose && !response_valid && event_valid;
      take_drain    <= choose_drain && drain_valid && !drain_abort;
      take_test     <= choose_drain && !drain_valid && test_pending && !test_start;
      if (choose_drain && drain_valid && drain_first && !drain_last && !drain_abort) begin
        collecting   <= 1'b1;
        header_index <= 2'd1;
      end

      // The chosen source is loaded on the registered choice alone, which is
      // one-hot, and only loaded marks the fields as a packet.
      if (taking) begin
        packet_type      <= chosen_type;
        payload_count    <= chosen_count;
        packet_number    <= chosen_number;
        next_words       <= chosen_words;
        next_page        <= take_drain;
        next_stream_done <= !take_drain || staged_last;
        next_test        <= take_test;
      end

      if (taken_test) begin
        test_left    <= test_left - 24'd1;
        test_number  <= test_number + 24'd1;
        test_pending <= test_left != 24'd1;
      end

      // Words 1 to 3 of a page are held back because word 3 sets P in the
      // header. Words 4 and 5 follow from the drain with the body.
      if (header_word) begin
        next_words[header_index] <= drain_data;
        header_index             <= header_index + 2'd1;
        if (header_index == 2'd3)
          payload_count <= page_payload(drain_data[12:0]);
        if (drain_last)
          next_stream_done <= 1'b1;
        if (drain_last || header_index == 2'd3)
          collecting <= 1'b0;
      end

      loaded <= keep_loaded || taken_response || taken_event || taken_test ||
                (taken_page && staged_last) ||
                (header_word && (header_index == 2'd3 || drain_last));

      // SENDING
      case (state)
        IDLE:
          if (start)
            state <= SEND;

        SEND:
          if (load) begin
            queue      <= {32'h0, queue[5:1]};
            queue_left <= queue_left - 3'd1;
            if (queue_left == '0)
              state <= payload_left != '0 ? BODY : CHECK;
          end

        BODY:
          if (load && emit) begin
            payload_left <= payload_left - 16'd1;
            if (body_word && drain_last)
              stream_done <= 1'b1;
            if (payload_left == 16'd1)
              state <= CHECK;
          end

        CHECK:
          if (check_sent) begin
            page_done <= page;
            if (page && !stream_done)
              state <= DRAIN_REST;
            else if (start)
              state <= SEND;
            else
              state <= IDLE;
          end

        // A page longer than its header says is cut to P words.
        DRAIN_REST:
          if (drain_valid && drain_last)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase

      // The queue follows the chosen packet until it is sent, so a start
      // only moves the state. A page shorter than four words sends zeros for
      // the words it lacks.
      if (state != SEND) begin
        queue      <= {next_words, packet_number, {SYNC, packet_type, 4'h0, payload_count}};
        queue_left <= 3'd1 + short_words;
      end
      if (state != SEND && state != BODY)
        payload_left <= payload_count - 16'(short_words);

      if (check_sent)
        sending_test <= 1'b0;
      if (start) begin
        sending_test <= next_test;
        loaded       <= 1'b0;
        page         <= next_page;
        stream_done  <= next_stream_done;
      end

      test_running <= test_pending || take_test || (loaded && next_test) || sending_test;

      // A new burst replaces the one in progress
      if (test_start) begin
        test_left    <= test_count;
        test_pending <= test_any;
        test_number  <= '0;
      end

      if (drain_abort)
        collecting <= 1'b0;

      if (cut) begin
        state        <= IDLE;
        word_valid   <= 1'b0;
        word_pending <= 1'b0;
        term_pending <= 1'b0;
        page_done    <= 1'b0;
      end
    end

endmodule
