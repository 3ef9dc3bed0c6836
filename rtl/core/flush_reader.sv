// Flush reader: picks queued pages, urgent ones first, and streams them from the page RAMs.
module flush_reader (
  input  logic                   sram_clk,
  input  logic                   reader_reset,

  // DESCRIPTOR EVENTS, one stream per lane, always taken
  input  logic [3:0]             event_valid,
  input  logic [3:0]             event_urgent,
  input  logic [3:0][4:0]        event_k,
  input  logic [3:0]             event_half,

  // FREED HALVES
  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [6:0]             free_bank,
  output logic                   free_half,

  // RAM READ PORTS
  output logic [3:0][3:0][8:0]   page_read_address,   // per lane and write queue
  output logic [127:0]           page_read_zero,
  input  logic [127:0][31:0]     page_read_data,
  output logic [3:0][8:0]        header_read_address, // per lane
  output logic [3:0][4:0]        header_read_zero,    // words 0, 1, 2, 4 and 5
  input  logic [3:0][4:0][31:0]  header_read_data,

  // PAGE STREAM TO THE RING WRITER
  output logic                   page_valid,
  input  logic                   page_ready,
  output logic [7:0]             page_word_index,
  output logic [31:0]            page_data,
  output logic                   page_last,
  input  logic                   ring_slot_free,
  output logic                   idle              // nothing queued, in copy or arriving
);

  localparam int OUTPUT_DEPTH = 16;

  // Lane l of port p holds bank 64p + 2k + l
  function automatic logic [6:0] bank_of(input logic [1:0] lane, input logic [4:0] k);
    return {lane[1], k, lane[0]};
  endfunction

  // BANK STATE
  // A bank has at most one queued page and its halves alternate from half 0
  // after a reset. So it is queued while the half of its last close differs
  // from the half of its last take, and urgent while the mark, copied from
  // the closed half at an urgent event or a take, still equals it. A stale
  // urgent event then marks a bank that is not queued and needs no check.
  logic [3:0][31:0] closed_half;
  logic [3:0][31:0] taken_half;
  logic [3:0][31:0] urgent_mark;
  logic             take;
  logic             take_half;
  logic [1:0]       take_lane;
  logic [4:0]       take_k;

  // Events and takes are decoded into registered one-hot groups first.
  // Each state flop then needs a single LUT, where synthesis would otherwise
  // fold the whole decode into every flop.
  logic [3:0][7:0] event_high;
  logic [3:0][3:0] close_low;
  logic [3:0][3:0] urgent_low;
  logic [3:0]      event_half_q;
  logic [3:0][7:0] take_high;
  logic [3:0]      take_low;
  logic            take_half_q;

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      close_low  <= '0;
      urgent_low <= '0;
      take_low   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        close_low[lane]  <= event_valid[lane] && !event_urgent[lane] ? 4'b1 << event_k[lane][1:0] : 4'd0;
        urgent_low[lane] <= event_valid[lane] && event_urgent[lane] ? 4'b1 << event_k[lane][1:0] : 4'd0;
      end
      take_low <= take ? 4'b1 << take_k[1:0] : 4'd0;
    end

  always_ff @(posedge sram_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      event_high[lane] <= 8'b1 << event_k[lane][4:2];
      take_high[lane]  <= take_lane == 2'(lane) ? 8'b1 << take_k[4:2] : 8'd0;
    end
    event_half_q <= event_half;
    take_half_q  <= take_half;
  end

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      closed_half <= '1;
      taken_half  <= '1;
      urgent_mark <= '1;
    end else
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 32; k++) begin
          if (event_high[lane][k/4] && close_low[lane][k%4])
            closed_half[lane][k] <= event_half_q[lane];
          if ((event_high[lane][k/4] && urgent_low[lane][k%4])
              || (take_high[lane][k/4] && take_low[k%4]))
            urgent_mark[lane][k] <= closed_half[lane][k];
          if (take_high[lane][k/4] && take_low[k%4])
            taken_half[lane][k] <= take_half_q;
        end

  // CANDIDATES
  // One scan reads a group of 16 banks per cycle, so a full round takes 8
  // cycles. It keeps one urgent and one normal candidate, each the lowest
  // bank of the first group that has one. A take reaches the halves two
  // edges later, and a probe takes two more stages to a candidate, so no
  // candidate is latched for four cycles from a take. Pages are far longer.
  localparam int TAKE_HISTORY = 3;

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    return bits & (~bits + 16'd1);
  endfunction

  logic [2:0]              scan_pointer;      // lane and k[4]
  logic [2:0]              probe_group;
  logic [15:0]             probe_closed;
  logic [15:0]             probe_taken;
  logic [15:0]             probe_mark;
  logic [2:0]              found_group;
  logic [15:0]             found_closed;
  logic [15:0]             found_queued;
  logic [15:0]             found_urgent;
  logic [TAKE_HISTORY-1:0] taken;
  logic [6:0]              take_entry;
  logic                    latch_block;

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      scan_pointer <= '0;
      probe_closed <= '0;
      probe_taken  <= '0;
      probe_mark   <= '0;
      found_queued <= '0;
      found_urgent <= '0;
      taken        <= '0;
    end else begin
      scan_pointer <= scan_pointer + 3'd1;
      probe_closed <= closed_half[scan_pointer[2:1]][16*scan_pointer[0] +: 16];
      probe_taken  <= taken_half[scan_pointer[2:1]][16*scan_pointer[0] +: 16];
      probe_mark   <= urgent_mark[scan_pointer[2:1]][16*scan_pointer[0] +: 16];
      found_queued <= lowest(probe_closed ^ probe_taken);
      found_urgent <= lowest((probe_closed ^ probe_taken) & ~(probe_closed ^ probe_mark));
      taken        <= {taken[TAKE_HISTORY-2:0], take};
    end

  always_ff @(posedge sram_clk) begin
    probe_group  <= scan_pointer;
    found_group  <= probe_group;
    found_closed <= probe_closed;
  end

  assign latch_block = take || taken != '0;

  // The found words hold only the lowest bank as a one-hot bit, which
  // gives its index and half through OR trees instead of a chain and a mux.
  logic [3:0] normal_index;
  logic [3:0] urgent_index;
  logic       normal_found_half;
  logic       urgent_found_half;

  always_comb begin
    normal_index = '0;
    urgent_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (found_queued[i]) normal_index |= 4'(i);
      if (found_urgent[i]) urgent_index |= 4'(i);
    end
    normal_found_half = |(found_queued & found_closed);
    urgent_found_half = |(found_urgent & found_closed);
  end

  logic       normal_valid;
  logic [6:0] normal_entry;
  logic       normal_half;
  logic       urgent_valid;
  logic [6:0] urgent_entry;
  logic       urgent_candidate_half;

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      normal_valid <= 1'b0;
      urgent_valid <= 1'b0;
    end else begin
      if (take && normal_valid && normal_entry == take_entry) normal_valid <= 1'b0;
      else if (!normal_valid && !latch_block && found_queued != '0) normal_valid <= 1'b1;

      if (take && urgent_valid && urgent_entry == take_entry) urgent_valid <= 1'b0;
      else if (!urgent_valid && !latch_block && found_urgent != '0) urgent_valid <= 1'b1;
    end

  always_ff @(posedge sram_clk) begin
    if (!normal_valid) begin
      normal_entry <= {found_group, normal_index};
      normal_half  <= normal_found_half;
    end
    if (!urgent_valid) begin
      urgent_entry          <= {found_group, urgent_index};
      urgent_candidate_half <= urgent_found_half;
    end
  end

  assign take_lane = take_entry[6:5];
  assign take_k    = take_entry[4:0];

  // PAGE SEQUENCE
  // A page starts only when the ring has a free slot and the previous page
  // has been taken whole, so the ring's slot count already includes it.
  typedef enum logic [1:0] {PICK, STREAM, DRAIN, SETTLE} reader_state_t;

  reader_state_t state;
  logic [6:0]    page_entry;
  logic          page_half;
  logic [7:0]    issue_word;
  logic          issue;
  logic [3:0]    in_flight;
  logic [4:0]    output_level;
  logic          issue_room;

  // The ring's slot flag is made beside the SRAM controllers, across the die,
  // so it is registered here before the take decision.
  logic slot_free;

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset)
      slot_free <= 1'b0;
    else
      slot_free <= ring_slot_free;

  assign take       = state == PICK && slot_free && (urgent_valid || normal_valid);
  assign take_entry = urgent_valid ? urgent_entry : normal_entry;
  assign take_half  = urgent_valid ? urgent_candidate_half : normal_half;
  assign issue     = state == STREAM && issue_room;

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      state      <= PICK;
      issue_word <= '0;
    end else
      case (state)
        PICK:
          if (take) begin
            state      <= STREAM;
            issue_word <= '0;
          end
        STREAM:
          if (issue) begin
            issue_word <= issue_word + 8'd1;
            if (issue_word == 8'd255) state <= DRAIN;
          end
        DRAIN:
          if (page_valid && page_ready && page_last) state <= SETTLE;
        default:
          state <= PICK;
      endcase

  always_ff @(posedge sram_clk)
    if (take) begin
      page_entry <= take_entry;
      page_half  <= take_half;
    end

  // READ PIPELINE
  // Issue register, address copies, RAM read, RAM output register, OR of
  // 4 RAMs, OR of a write queue's two groups, OR of a lane, final OR.
  // Unselected page RAMs and header RAMs hold their output registers at 0.
  // Page words 0 to 2, 4 and 5 come from the header RAMs, while the page
  // RAM reads its never-written words 0 to 2, 4 and 5, which are 0.
  localparam int READ_LATENCY = 8;
  localparam logic [4:0][7:0] HEADER_WORD = {8'd5, 8'd4, 8'd2, 8'd1, 8'd0};

  logic [7:0]      issued_word;
  logic [3:0][3:0] group_select;
  logic [3:0]      lane_select;

  logic [READ_LATENCY-1:0]      pipe_valid;
  logic [READ_LATENCY-1:0][7:0] pipe_word;

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      pipe_valid       <= '0;
      page_read_zero   <= '1;
      header_read_zero <= '1;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], issue};
      // A page RAM's zero changes only between pages, when the pipeline
      // is empty. A header RAM's zero acts on its output register, one
      // edge after the read of the word that it lets through.
      if (take_low != '0)
        for (int lane = 0; lane < 4; lane++)
          for (int k = 0; k < 32; k++)
            page_read_zero[bank_of(2'(lane), 5'(k))] <= !(take_high[lane][k/4] && take_low[k%4]);
      for (int lane = 0; lane < 4; lane++)
        for (int word = 0; word < 5; word++)
          header_read_zero[lane][word] <= !(pipe_valid[1] && pipe_word[1] == HEADER_WORD[word]
                                            && lane_select[lane]);
    end

  // Each group of 8 RAMs has its own copy of the read address, loaded only
  // while the page is in that group, so no net spans the whole die and
  // synthesis keeps the copies apart. The copies load from registers, as
  // they sit far from the reader.
  always_ff @(posedge sram_clk) begin
    issued_word <= issue_word;
    pipe_word   <= {pipe_word[READ_LATENCY-2:0], issue_word};
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] <= page_entry[6:5] == 2'(lane);
      for (int queue = 0; queue < 4; queue++) begin
        group_select[lane][queue] <= page_entry[6:5] == 2'(lane) && page_entry[1:0] == 2'(queue);
        if (group_select[lane][queue])
          page_read_address[lane][queue] <= {page_half, issued_word};
      end
      if (lane_select[lane])
        header_read_address[lane] <= {3'd0, page_entry[4:0], page_half};
    end
  end

  // The first stage ORs 4 RAMs of one write queue, which share the write
  // lines, so placement keeps each group together. Every stage is
  // registered, so each route spans one step of the tree.
  logic [39:0][31:0] quad_next;      // 32 page groups, 8 header groups
  logic [39:0][31:0] quad_or;
  logic [19:0][31:0] queue_next;     // 16 write queues, 4 header groups
  logic [19:0][31:0] queue_or;
  logic [3:0][31:0]  lane_next;
  logic [3:0][31:0]  lane_or;
  logic [31:0]       page_next;
  logic [31:0]       page_or;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      for (int queue = 0; queue < 4; queue++)
        for (int part = 0; part < 2; part++) begin
          quad_next[8*lane + 2*queue + part] = '0;
          for (int j = 0; j < 4; j++)
            quad_next[8*lane + 2*queue + part] |= page_read_data[bank_of(2'(lane), 5'(queue + 16*part + 4*j))];
        end
    for (int lane = 0; lane < 4; lane++) begin
      quad_next[32 + lane] = header_read_data[lane][0] | header_read_data[lane][1]
                             | header_read_data[lane][2];
      quad_next[36 + lane] = header_read_data[lane][3] | header_read_data[lane][4];
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int queue = 0; queue < 4; queue++)
        queue_next[4*lane + queue] = quad_or[8*lane + 2*queue] | quad_or[8*lane + 2*queue + 1];
      queue_next[16 + lane] = quad_or[32 + lane] | quad_or[36 + lane];
    end

    for (int lane = 0; lane < 4; lane++)
      lane_next[lane] = queue_or[4*lane] | queue_or[4*lane + 1] | queue_or[4*lane + 2]
                        | queue_or[4*lane + 3] | queue_or[16 + lane];
    page_next = lane_or[0] | lane_or[1] | lane_or[2] | lane_or[3];
  end

  always_ff @(posedge sram_clk) begin
    quad_or  <= quad_next;
    queue_or <= queue_next;
    lane_or  <= lane_next;
    page_or  <= page_next;
  end

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < READ_LATENCY; i++) in_flight = in_flight + 4'(pipe_valid[i]);
  end

  // Words in flight and queued grow by at most one a cycle, so room judged a cycle early
  // against one entry less still keeps them within the queue, with no adder before issue.
  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset)
      issue_room <= 1'b1;
    else
      issue_room <= 5'(in_flight) + output_level < 5'(OUTPUT_DEPTH - 1);

  // OUTPUT QUEUE
  // Reads are issued only while the queue has room for all of them, so
  // backpressure from the ring never drops a word.
  logic [40:0] output_storage [OUTPUT_DEPTH];
  logic [3:0]  output_write;
  logic [3:0]  output_read;
  logic        output_push;
  logic        output_pop;
  logic [40:0] output_head;
  logic        output_any;        // output_level != 0, as a flop
  logic [3:0]  read_next;
  logic [4:0]  level_up;
  logic [4:0]  level_down;

  // The ring writer's ready arrives late, so the pop only enables and selects
  // values formed from flops, and reaches no adder.
  assign output_push = pipe_valid[READ_LATENCY-1];
  assign output_pop  = output_any && (!page_valid || page_ready);
  assign output_head = output_storage[output_read];
  assign read_next   = output_read + 4'd1;
  assign level_up    = output_level + 5'd1;
  assign level_down  = output_level - 5'd1;

  always_ff @(posedge sram_clk)
    if (output_push)
      output_storage[output_write] <= {pipe_word[READ_LATENCY-1] == 8'd255, pipe_word[READ_LATENCY-1],
                                       page_or};

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      output_write <= '0;
      output_read  <= '0;
      output_level <= '0;
      output_any   <= 1'b0;
      page_valid   <= 1'b0;
    end else begin
      output_write <= output_write + 4'(output_push);
      if (output_pop)
        output_read <= read_next;
      if (output_push && !output_pop)
        output_level <= level_up;
      else if (!output_push && output_pop)
        output_level <= level_down;
      output_any <= output_push || output_level > 5'd1 || (output_level == 5'd1 && !output_pop);
      if (output_pop) page_valid <= 1'b1;
      else if (page_ready) page_valid <= 1'b0;
    end

  always_ff @(posedge sram_clk)
    if (output_pop) {page_last, page_word_index, page_data} <= output_head;

  // FREED HALF
  // The half is returned once its last word has left the RAM.
  assign free_valid = output_push && pipe_word[READ_LATENCY-1] == 8'd255;
  assign free_bank  = bank_of(page_entry[6:5], page_entry[4:0]);
  assign free_half  = page_half;

  // IDLE
  // A table changes two edges after its event, and the scan reaches every
  // group within 8 cycles and finds a queued bank two stages later, so 15
  // quiet cycles in a row have seen every bank since the last event.
  logic [3:0] quiet_cycles;

  always_ff @(posedge sram_clk or posedge reader_reset)
    if (reader_reset) begin
      quiet_cycles <= '0;
      idle         <= 1'b0;
    end else begin
      if (event_valid != '0 || close_low != '0 || urgent_low != '0 || found_queued != '0 ||
          state != PICK || output_level != '0 || page_valid)
        quiet_cycles <= '0;
      else if (quiet_cycles != 4'd15)
        quiet_cycles <= quiet_cycles + 4'd1;
      idle <= (quiet_cycles == 4'd15) && event_valid == '0;
    end

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge sram_clk) begin
      for (int lane = 0; lane < 4; lane++)
        if (event_valid[lane] && !event_urgent[lane])
          assert (closed_half[lane][event_k[lane]] == taken_half[lane][event_k[lane]]
                  && event_half[lane] != closed_half[lane][event_k[lane]]
                  && !(state != PICK && page_entry == {2'(lane), event_k[lane]}))
            else $error("flush_reader: bank %0d closed out of turn", bank_of(2'(lane), event_k[lane]));
      if (take)
        assert (closed_half[take_lane][take_k] != taken_half[take_lane][take_k]
                && closed_half[take_lane][take_k] == take_half)
          else $error("flush_reader: bank %0d taken while not queued", bank_of(take_lane, take_k));
      if (free_valid)
        assert (free_ready) else $error("flush_reader: freed half lost");
      if (output_push)
        assert (output_level != 5'(OUTPUT_DEPTH) || output_pop)
          else $error("flush_reader: output queue overflow");
      assert (output_any == (output_level != '0))
        else $error("flush_reader: output_any differs from the level");
    end
`endif

endmodule
