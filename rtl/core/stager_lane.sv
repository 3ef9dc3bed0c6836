// Page stager write side of one coder lane: bundle slots, write queues, header writes and half states.
module stager_lane #(
  parameter int LANE = 0
) (
  input  logic             core_clk,
  input  logic             core_reset,

  // BUNDLE FROM THE RUN-LENGTH CODER
  input  logic             bundle_valid,
  input  logic [4:0]       bundle_k,
  input  logic [1:0]       bundle_old_count,
  input  logic [1:0][8:0]  bundle_old_address,
  input  logic [1:0][31:0] bundle_old_data,
  input  logic             bundle_close,
  input  logic             bundle_close_half,
  input  logic [31:0]      bundle_close_word,
  input  logic             bundle_open,
  input  logic             bundle_open_half,
  input  logic [2:0][31:0] bundle_open_word,
  input  logic             bundle_mask_write,
  input  logic [1:0][31:0] bundle_open_mask,
  input  logic [1:0]       bundle_new_count,
  input  logic [2:0][8:0]  bundle_new_address,
  input  logic [2:0][31:0] bundle_new_data,
  input  logic             half_full_crossed,

  // FREED HALVES OF THIS LANE
  input  logic             free_valid,
  input  logic [4:0]       free_k,
  input  logic             free_half,

  // PAGE RAM WRITE PORTS, one per queue
  output logic [3:0][7:0]  page_write_enable,
  output logic [3:0][8:0]  page_write_address,
  output logic [3:0][31:0] page_write_data,

  // HEADER RAM WRITE PORTS, words 0, 1, 2, 4 and 5 of the open page
  output logic [4:0]       header_write_enable,
  output logic [8:0]       header_write_address,
  output logic [4:0][31:0] header_write_data,

  // DESCRIPTOR EVENTS TO THE FLUSH READER
  output logic             event_valid,
  output logic             event_urgent,
  output logic [4:0]       event_k,
  output logic             event_half,

  output logic [31:0]      other_half_free
);

  // INPUT REGISTERS
  logic             in_valid;
  logic [4:0]       in_k;
  logic [1:0]       in_old_count;
  logic [1:0][8:0]  in_old_address;
  logic [1:0][31:0] in_old_data;
  logic             in_close;
  logic             in_close_half;
  logic [31:0]      in_close_word;
  logic             in_open;
  logic             in_open_half;
  logic [2:0][31:0] in_open_word;
  logic             in_mask_write;
  logic [1:0][31:0] in_open_mask;
  logic [1:0]       in_new_count;
  logic [2:0][8:0]  in_new_address;
  logic [2:0][31:0] in_new_data;
  logic             in_half_full;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      in_valid      <= 1'b0;
      in_close      <= 1'b0;
      in_open       <= 1'b0;
      in_mask_write <= 1'b0;
      in_half_full  <= 1'b0;
    end else begin
      in_valid      <= bundle_valid;
      in_close      <= bundle_valid && bundle_close;
      in_open       <= bundle_valid && bundle_open;
      in_mask_write <= bundle_valid && bundle_mask_write;
      in_half_full  <= bundle_valid && half_full_crossed;
    end

  always_ff @(posedge core_clk) begin
    in_k           <= bundle_k;
    in_old_count   <= bundle_old_count;
    in_old_address <= bundle_old_address;
    in_old_data    <= bundle_old_data;
    in_close_half  <= bundle_close_half;
    in_close_word  <= bundle_close_word;
    in_open_half   <= bundle_open_half;
    in_open_word   <= bundle_open_word;
    in_open_mask   <= bundle_open_mask;
    in_new_count   <= bundle_new_count;
    in_new_address <= bundle_new_address;
    in_new_data    <= bundle_new_data;
  end

  // HEADER WRITES
  // Words 0 to 2, 4 and 5 go to the lane's header RAMs at entry (k, half),
  // so a page close puts at most four words into a queue. A mask pass
  // rewrites words 4 and 5 of an empty page alone.
  assign header_write_enable  = {in_mask_write, in_mask_write, in_open, in_open, in_open};
  assign header_write_address = {3'd0, in_k, in_open_half};
  assign header_write_data    = {in_open_mask, in_open_word};

  // SLOTS
  // Queue order: closing page words first, then word 3 (the close marker),
  // and new words of the opened page in the free slots. A fill close has at
  // most one old word and two new words, a pass close no new words. The
  // slots are registered once more, so that only they travel to the four
  // queues and synthesis cannot copy the selection into each queue.
  logic [3:0]       slot_valid;
  logic [3:0][8:0]  slot_address;
  logic [3:0][31:0] slot_data;
  logic             slot_load;
  logic [4:0]       slot_k;
  logic [3:0]       slot_valid_q;
  logic [3:0][8:0]  slot_address_q;
  logic [3:0][31:0] slot_data_q;

  always_comb begin
    slot_valid[0]   = in_close ? in_old_count != 2'd0 : in_new_count != 2'd0;
    slot_address[0] = in_close ? in_old_address[0] : in_new_address[0];
    slot_data[0]    = in_close ? in_old_data[0] : in_new_data[0];

    slot_valid[1]   = in_old_count == 2'd2 || in_new_count >= 2'd2;
    slot_address[1] = in_old_count == 2'd2 ? in_old_address[1] : in_new_address[1];
    slot_data[1]    = in_old_count == 2'd2 ? in_old_data[1] : in_new_data[1];

    slot_valid[2]   = in_close || in_new_count == 2'd3;
    slot_address[2] = in_close ? {in_close_half, 8'd3} : in_new_address[2];
    slot_data[2]    = in_close ? in_close_word : in_new_data[2];

    slot_valid[3]   = in_close && in_new_count != 2'd0;
    slot_address[3] = in_new_address[0];
    slot_data[3]    = in_new_data[0];
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) slot_load <= 1'b0;
    else slot_load <= in_valid;

  always_ff @(posedge core_clk) begin
    slot_k         <= in_k;
    slot_valid_q   <= slot_valid;
    slot_address_q <= slot_address;
    slot_data_q    <= slot_data;
  end

  // QUEUES
  for (genvar q = 0; q < 4; q++) begin : queue
    stager_write_queue write_queue (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .load          (slot_load && slot_k[1:0] == 2'(q)),
      .load_select   (slot_k[4:2]),
      .load_valid    (slot_valid_q),
      .load_address  (slot_address_q),
      .load_data     (slot_data_q),
      .write_enable  (page_write_enable[q]),
      .write_address (page_write_address[q]),
      .write_data    (page_write_data[q])
    );
  end

  // OTHER HALF
  // A bank's other half is busy from its close until the flush reader
  // returns it.
  logic [31:0] busy;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) busy <= '0;
    else
      for (int k = 0; k < 32; k++)
        if (in_close && in_k == 5'(k)) busy[k] <= 1'b1;
        else if (free_valid && free_k == 5'(k)) busy[k] <= 1'b0;

  assign other_half_free = ~busy;

  // EVENTS
  // A close event leaves one cycle after word 3 has been written. An urgent
  // event takes the same delay, so a lane sends at most one event per cycle.
  localparam int EVENT_DELAY = 5;

  logic [EVENT_DELAY-1:0]      delay_valid;
  logic [EVENT_DELAY-1:0]      delay_urgent;
  logic [EVENT_DELAY-1:0][4:0] delay_k;
  logic [EVENT_DELAY-1:0]      delay_half;
  logic                        urgent_now;

  assign urgent_now = in_half_full && busy[in_k];

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) delay_valid <= '0;
    else delay_valid <= {delay_valid[EVENT_DELAY-2:0], in_close || urgent_now};

  always_ff @(posedge core_clk) begin
    delay_urgent <= {delay_urgent[EVENT_DELAY-2:0], !in_close};
    delay_k      <= {delay_k[EVENT_DELAY-2:0], in_k};
    delay_half   <= {delay_half[EVENT_DELAY-2:0], in_close_half};
  end

  assign event_valid  = delay_valid[EVENT_DELAY-1];
  assign event_urgent = delay_urgent[EVENT_DELAY-1];
  assign event_k      = delay_k[EVENT_DELAY-1];
  assign event_half   = delay_half[EVENT_DELAY-1];

  // CHECKS
`ifndef SYNTHESIS
  typedef enum logic [1:0] {HALF_FREE, HALF_CLOSING, HALF_QUEUED} other_state_t;

  other_state_t other_state [32];
  logic [31:0]  open_half;

  function automatic int global_bank(input logic [4:0] k);
    return 64 * (LANE / 2) + 2 * int'(k) + LANE % 2;
  endfunction

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      for (int k = 0; k < 32; k++) other_state[k] <= HALF_FREE;
      open_half <= '0;
    end else begin
      if (in_valid) begin
        assert (!in_open || in_mask_write)
          else $error("page_stager: bank %0d opened without words 4 and 5", global_bank(in_k));
        if (in_close) begin
          assert (other_state[in_k] == HALF_FREE)
            else $error("page_stager: bank %0d closes half %0d while its other half is busy",
                        global_bank(in_k), in_close_half);
          assert (in_close_half == open_half[in_k] && in_open && in_open_half != in_close_half)
            else $error("page_stager: bank %0d close of half %0d without opening the other",
                        global_bank(in_k), in_close_half);
          assert (in_new_count <= 2'd2 && (in_new_count == 2'd0 || in_old_count <= 2'd1))
            else $error("page_stager: bank %0d close with %0d old and %0d new words",
                        global_bank(in_k), in_old_count, in_new_count);
          other_state[in_k] <= HALF_CLOSING;
          open_half[in_k]   <= in_open_half;
        end else begin
          assert (in_old_count == 2'd0)
            else $error("page_stager: bank %0d old words without a close", global_bank(in_k));
          assert (!in_open || in_open_half == open_half[in_k])
            else $error("page_stager: bank %0d opens half %0d while half %0d is open",
                        global_bank(in_k), in_open_half, open_half[in_k]);
          assert (!in_mask_write || in_open_half == open_half[in_k])
            else $error("page_stager: bank %0d mask words to half %0d while half %0d is open",
                        global_bank(in_k), in_open_half, open_half[in_k]);
        end
      end

      if (event_valid && !event_urgent) begin
        assert (other_state[event_k] == HALF_CLOSING)
          else $error("page_stager: close event of bank %0d out of step", global_bank(event_k));
        other_state[event_k] <= HALF_QUEUED;
      end

      if (free_valid) begin
        assert (other_state[free_k] == HALF_QUEUED && free_half != open_half[free_k])
          else $error("page_stager: bank %0d half %0d freed while not queued",
                      global_bank(free_k), free_half);
        other_state[free_k] <= HALF_FREE;
      end

      // No write may reach a half that is queued or being flushed
      for (int q = 0; q < 4; q++)
        for (int j = 0; j < 8; j++)
          if (page_write_enable[q][j]) begin
            assert (page_write_address[q][7:0] == 8'd3 || page_write_address[q][7:0] >= 8'd6)
              else $error("page_stager: header word %0d written through a queue",
                          page_write_address[q][7:0]);
            assert (!(page_write_address[q][8] != open_half[4*j+q]
                      && other_state[4*j+q] == HALF_QUEUED))
              else $error("page_stager: write to bank %0d half %0d while it is queued or flushing",
                          global_bank(5'(4*j+q)), page_write_address[q][8]);
          end
    end
`endif

endmodule
