// Packetiser of register responses, events and pages into the upstream word stream.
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
  input  logic [15:0] response_address,
  input  logic [31:0] response_data,
  output logic        response_take,

  // EVENTS
  input  logic        event_valid,
  input  logic [3:0]  event_type,
  input  logic [95:0] event_payload,
  output logic        event_take,

  // WORD STREAM
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  output logic        page_done
);

  localparam logic [7:0] SYNC          = 8'hA5;
  localparam logic [3:0] TYPE_PAGE     = 4'd1;
  localparam logic [3:0] TYPE_REGISTER = 4'd2;
  localparam logic [15:0] HEADER_WORDS = 16'd6;

  typedef enum logic [2:0] {
    IDLE,
    PAGE_HEADER,
    HEADER,
    NUMBER,
    PAYLOAD,
    CHECK,
    DRAIN_REST
  } state_t;

  state_t      state;
  logic        page;                 // packet is a PAGE
  logic [3:0]  packet_type;
  logic [15:0] payload_count;        // P
  logic [15:0] payload_left;         // payload words after the current one
  logic [1:0]  held_index;
  logic        held_phase;           // payload words 0 to 3, from held
  logic [31:0] packet_number;
  logic [3:0][31:0] held;            // short payload or page words 0..3
  logic [1:0]  header_index;
  logic        stream_done;          // last page word taken from the drain
  logic [31:0] crc;
  logic        word_pending;         // word_data not yet in data_term
  logic [31:0] data_term;            // word_data's share of the next CRC
  logic        term_pending;         // data_term not yet folded into crc
  logic [31:0] word_share;
  logic [31:0] crc_share;

  // CRC
  // The CRC is linear, so a step splits into the word's share and the old
  // CRC's share. The word's share is taken from the output register and
  // folded in a cycle later, which keeps each XOR tree to one operand.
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

  // PAGE SIZE
  function automatic logic [15:0] page_payload(logic [12:0] used);
    logic [15:0] rounded;
    rounded = 16'(used) + 16'd31;
    return HEADER_WORDS + (rounded >> 5);
  endfunction

  // SOURCE CHOICE
  logic load;
  logic start_response;
  logic start_event;
  logic start_page;
  logic body_word;
  logic emit;
  logic [31:0] emit_data;

  assign load           = !word_valid || word_ready;
  assign start_response = state == IDLE && response_valid;
  assign start_event    = state == IDLE && !response_valid && event_valid;
  assign start_page     = state == IDLE && !response_valid && !event_valid && drain_valid &&
                          drain_first && !drain_abort;
  assign response_take  = start_response;
  assign event_take     = start_event;

  assign body_word = state == PAYLOAD && !held_phase && !stream_done;

  always_comb begin
    drain_ready = 1'b0;
    if (!reset && !drain_abort)
      case (state)
        IDLE:        drain_ready = !response_valid && !event_valid;
        PAGE_HEADER: drain_ready = !stream_done;
        PAYLOAD:     drain_ready = body_word && load;
        DRAIN_REST:  drain_ready = 1'b1;
        default:     drain_ready = 1'b0;
      endcase
  end

  // OUTPUT WORD
  always_comb begin
    emit      = 1'b0;
    emit_data = '0;
    case (state)
      HEADER: begin
        emit      = 1'b1;
        emit_data = {SYNC, packet_type, 4'h0, payload_count};
      end
      NUMBER: begin
        emit      = 1'b1;
        emit_data = packet_number;
      end
      PAYLOAD:
        if (held_phase) begin
          emit      = 1'b1;
          emit_data = held[held_index];
        end else if (stream_done) begin
          emit      = 1'b1;
          emit_data = '0;
        end else begin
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

  // PACKET STATE
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state         <= IDLE;
      page          <= 1'b0;
      packet_type   <= '0;
      payload_count <= '0;
      payload_left  <= '0;
      held_index    <= '0;
      held_phase    <= 1'b1;
      packet_number <= '0;
      held          <= '0;
      header_index  <= '0;
      stream_done   <= 1'b0;
      crc           <= '1;
      word_pending  <= 1'b0;
      data_term     <= '0;
      term_pending  <= 1'b0;
      word_valid    <= 1'b0;
      word_data     <= '0;
      page_done     <= 1'b0;
    end else begin
      page_done    <= 1'b0;
      word_pending <= 1'b0;
      term_pending <= word_pending;
      if (word_pending)
        data_term <= word_share;
      if (term_pending)
        crc <= crc_share ^ data_term;

      if (load) begin
        word_valid <= emit;
        if (emit) begin
          word_data    <= emit_data;
          word_pending <= state != CHECK;
        end
      end

      case (state)
        IDLE: begin
          crc           <= '1;
          held_index    <= '0;
          held_phase    <= 1'b1;
          stream_done   <= 1'b0;
          held          <= '0;
          if (start_response) begin
            page          <= 1'b0;
            packet_type   <= TYPE_REGISTER;
            payload_count <= 16'd2;
            packet_number <= '0;
            held[0]       <= {16'h0, response_address};
            held[1]       <= response_data;
            state         <= HEADER;
          end else if (start_event) begin
            page          <= 1'b0;
            packet_type   <= event_type;
            payload_count <= 16'd3;
            packet_number <= '0;
            held[0]       <= event_payload[31:0];
            held[1]       <= event_payload[63:32];
            held[2]       <= event_payload[95:64];
            state         <= HEADER;
          end else if (start_page) begin
            page          <= 1'b1;
            packet_type   <= TYPE_PAGE;
            payload_count <= HEADER_WORDS;
            packet_number <= drain_packet_number;
            held[0]       <= drain_data;
            header_index  <= 2'd1;
            stream_done   <= drain_last;
            if (drain_last)
              state <= HEADER;
            else
              state <= PAGE_HEADER;
          end
        end

        // Words 0 to 3 are held back because word 3 sets P in the header.
        // Words 4 and 5 follow from the drain with the body.
        PAGE_HEADER:
          if (drain_valid && drain_ready) begin
            held[header_index] <= drain_data;
            header_index       <= header_index + 2'd1;
            if (header_index == 2'd3)
              payload_count <= page_payload(drain_data[12:0]);
            if (drain_last)
              stream_done <= 1'b1;
            if (drain_last || header_index == 2'd3)
              state <= HEADER;
          end

        HEADER:
          if (load)
            state <= NUMBER;

        NUMBER:
          if (load) begin
            payload_left <= payload_count - 16'd1;
            state        <= PAYLOAD;
          end

        PAYLOAD:
          if (load && emit) begin
            payload_left <= payload_left - 16'd1;
            held_index   <= held_index + 2'd1;
            if (held_index == 2'd3)
              held_phase <= 1'b0;
            if (body_word && drain_last)
              stream_done <= 1'b1;
            if (payload_left == '0)
              state <= CHECK;
          end

        CHECK:
          if (load && emit) begin
            page_done <= page;
            if (page && !stream_done)
              state <= DRAIN_REST;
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

      // A drain reset ends the page packet where it stands, so the host sees
      // it truncated and drops it.
      if (drain_abort && page && state != IDLE) begin
        state        <= IDLE;
        word_valid   <= 1'b0;
        word_pending <= 1'b0;
        term_pending <= 1'b0;
        page_done    <= 1'b0;
      end
    end

endmodule
