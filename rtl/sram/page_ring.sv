// Page ring: ring pointers, ring writer, drain reader and drain FIFO over two ZBT page controllers.
module page_ring #(
  parameter int SLOT_BITS = 13
) (
  input  logic                 sram_clk,
  input  logic                 sram_reset,
  input  logic                 flush_reset,          // core reset, sram_clk copy

  // PAGE STREAM FROM THE FLUSH READER
  input  logic                 page_valid,
  output logic                 page_ready,
  input  logic [7:0]           page_word_index,
  input  logic [31:0]          page_data,
  input  logic                 page_last,
  output logic                 ring_slot_free,

  // DRAIN STREAM TO THE UPLOAD ENGINE
  input  logic                 bridge_clk,
  input  logic                 bridge_reset,
  output logic                 drain_valid,
  input  logic                 drain_ready,
  output logic [31:0]          drain_data,
  output logic                 drain_first,
  output logic                 drain_last,
  output logic [31:0]          drain_packet_number,

  // REGISTERS
  input  logic                 reg_clk,
  input  logic                 reg_reset,
  input  logic                 ack_write,
  input  logic [31:0]          ack_value,
  output logic [31:0]          ring_written,
  output logic [31:0]          ring_sent,
  output logic [31:0]          ring_acknowledged,
  output logic [31:0]          ring_level,
  output logic                 ring_full,
  output logic                 ring_empty,

  // SRAM 0 I/O CELLS
  output logic [SLOT_BITS+6:0] sram0_address,
  output logic                 sram0_adv_ld,
  output logic                 sram0_cen_n,
  output logic                 sram0_ce_n,
  output logic                 sram0_we_n,
  output logic                 sram0_oe_n,
  output logic [3:0]           sram0_bw_n,
  output logic [35:0]          sram0_write_data,
  output logic                 sram0_write_drive,
  input  logic [35:0]          sram0_read_data,

  // SRAM 1 I/O CELLS
  output logic [SLOT_BITS+6:0] sram1_address,
  output logic                 sram1_adv_ld,
  output logic                 sram1_cen_n,
  output logic                 sram1_ce_n,
  output logic                 sram1_we_n,
  output logic                 sram1_oe_n,
  output logic [3:0]           sram1_bw_n,
  output logic [35:0]          sram1_write_data,
  output logic                 sram1_write_drive,
  input  logic [35:0]          sram1_read_data
);

  localparam int SLOTS = 1 << SLOT_BITS;

  // a is past b, for counts less than 2^31 apart
  function automatic logic ahead(logic [31:0] a, logic [31:0] b);
    return 1'((b - a) >> 31);
  endfunction

  // RESETS
  // The drain FIFO is emptied from both sides at once, by a bridge reset or
  // a sram reset. The drain reader sees the bridge reset as a synchronised
  // level and restarts from A when it ends.
  logic drain_write_reset;
  logic drain_read_reset;
  logic drain_abort;

  reset_sync drain_write_reset_sync (
    .clk         (sram_clk),
    .async_reset (sram_reset || bridge_reset),
    .reset       (drain_write_reset)
  );

  reset_sync drain_read_reset_sync (
    .clk         (bridge_clk),
    .async_reset (sram_reset || bridge_reset),
    .reset       (drain_read_reset)
  );

  bit_sync #(
    .RESET_VALUE (1'b1)
  ) drain_abort_sync (
    .clk    (sram_clk),
    .reset  (sram_reset),
    .data   (bridge_reset),
    .synced (drain_abort)
  );

  // RING WRITER
  logic [1:0]  write_valid;
  logic [31:0] write_data [2];
  logic [1:0]  write_first;
  logic [1:0]  write_last;
  logic [1:0]  write_ready;
  logic        page_busy;
  logic        page_done;

  ring_writer writer (
    .clk             (sram_clk),
    .reset           (sram_reset),
    .flush_reset     (flush_reset),
    .page_valid      (page_valid),
    .page_ready      (page_ready),
    .page_word_index (page_word_index),
    .page_data       (page_data),
    .page_last       (page_last),
    .slot_free       (ring_slot_free),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_first     (write_first),
    .write_last      (write_last),
    .write_ready     (write_ready),
    .page_busy       (page_busy),
    .page_done       (page_done)
  );

  // CONTROLLERS
  logic [1:0]           page_written;
  logic [1:0]           read_request;
  logic [SLOT_BITS+6:0] read_address [2];
  logic [1:0]           read_tag;
  logic [1:0]           return_valid;
  logic [31:0]          return_data [2];
  logic [1:0]           return_tag;

  zbt_controller #(
    .SLOT_BITS (SLOT_BITS)
  ) controller0 (
    .clk              (sram_clk),
    .reset            (sram_reset),
    .write_valid      (write_valid[0]),
    .write_data       (write_data[0]),
    .write_first      (write_first[0]),
    .write_last       (write_last[0]),
    .write_ready      (write_ready[0]),
    .page_written     (page_written[0]),
    .read_request     (read_request[0]),
    .read_address     (read_address[0]),
    .read_tag         (read_tag[0]),
    .return_valid     (return_valid[0]),
    .return_data      (return_data[0]),
    .return_tag       (return_tag[0]),
    .sram_address     (sram0_address),
    .sram_adv_ld      (sram0_adv_ld),
    .sram_cen_n       (sram0_cen_n),
    .sram_ce_n        (sram0_ce_n),
    .sram_we_n        (sram0_we_n),
    .sram_oe_n        (sram0_oe_n),
    .sram_bw_n        (sram0_bw_n),
    .sram_write_data  (sram0_write_data),
    .sram_write_drive (sram0_write_drive),
    .sram_read_data   (sram0_read_data)
  );

  zbt_controller #(
    .SLOT_BITS (SLOT_BITS)
  ) controller1 (
    .clk              (sram_clk),
    .reset            (sram_reset),
    .write_valid      (write_valid[1]),
    .write_data       (write_data[1]),
    .write_first      (write_first[1]),
    .write_last       (write_last[1]),
    .write_ready      (write_ready[1]),
    .page_written     (page_written[1]),
    .read_request     (read_request[1]),
    .read_address     (read_address[1]),
    .read_tag         (read_tag[1]),
    .return_valid     (return_valid[1]),
    .return_data      (return_data[1]),
    .return_tag       (return_tag[1]),
    .sram_address     (sram1_address),
    .sram_adv_ld      (sram1_adv_ld),
    .sram_cen_n       (sram1_cen_n),
    .sram_ce_n        (sram1_ce_n),
    .sram_we_n        (sram1_we_n),
    .sram_oe_n        (sram1_oe_n),
    .sram_bw_n        (sram1_bw_n),
    .sram_write_data  (sram1_write_data),
    .sram_write_drive (sram1_write_drive),
    .sram_read_data   (sram1_read_data)
  );

  // DRAIN READER
  logic                 slot_busy;
  logic [SLOT_BITS-1:0] busy_slot;
  logic                 page_pushed;
  logic [31:0]          pushed_next;
  logic                 fifo_valid;
  logic [33:0]          fifo_data;
  logic                 fifo_full;
  logic [10:0]          fifo_free;
  logic [31:0]          written;
  logic [31:0]          acknowledged;

  ring_drain_reader #(
    .SLOT_BITS (SLOT_BITS)
  ) reader (
    .clk          (sram_clk),
    .reset        (sram_reset),
    .abort        (drain_abort),
    .written      (written),
    .acknowledged (acknowledged),
    .slot_busy    (slot_busy),
    .slot_number  (busy_slot),
    .page_pushed  (page_pushed),
    .pushed_next  (pushed_next),
    .read_request (read_request),
    .read_address (read_address),
    .read_tag     (read_tag),
    .return_valid (return_valid),
    .return_data  (return_data),
    .return_tag   (return_tag),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_full    (fifo_full),
    .fifo_free    (fifo_free)
  );

  // DRAIN FIFO
  logic        drain_head_valid;
  logic [33:0] drain_head;
  logic        drain_pop;

  ring_drain_fifo #(
    .WIDTH        (34),
    .ADDRESS_BITS (10)
  ) drain_fifo (
    .write_clk   (sram_clk),
    .write_reset (drain_write_reset),
    .write_valid (fifo_valid),
    .write_data  (fifo_data),
    .write_full  (fifo_full),
    .write_free  (fifo_free),
    .read_clk    (bridge_clk),
    .read_reset  (drain_read_reset),
    .read_valid  (drain_head_valid),
    .read_data   (drain_head),
    .read_ready  (drain_pop)
  );

  // DRAIN OUTPUT
  // The number word ahead of each page is taken off here and shown with
  // the page's first word.
  logic head_is_number;
  logic first_pending;

  assign head_is_number      = drain_head[32];
  assign drain_valid         = drain_head_valid && !head_is_number;
  assign drain_data          = drain_head[31:0];
  assign drain_last          = drain_head[33];
  assign drain_first         = first_pending;
  assign drain_pop           = drain_head_valid && (head_is_number || drain_ready);

  always_ff @(posedge bridge_clk or posedge drain_read_reset)
    if (drain_read_reset) begin
      first_pending       <= 1'b0;
      drain_packet_number <= '0;
    end else if (drain_head_valid && head_is_number) begin
      first_pending       <= 1'b1;
      drain_packet_number <= drain_head[31:0];
    end else if (drain_valid && drain_ready)
      first_pending <= 1'b0;

  // POINTERS
  // W counts a page once both controllers have put its last word on the
  // bus. P counts the pages the ring writer has finished, and P plus the
  // page in progress decides whether the next page has a slot. P takes the
  // writer's last-word flag a cycle late, and the slot figure adds that
  // cycle back, so the flag feeds one flop by the writer and not the count.
  logic [31:0] finished;
  logic        finish_late;
  logic [8:0]  ahead_count [2];
  logic [1:0]  ahead_some;                // ahead_count is not zero
  logic [31:0] sent;
  logic [31:0] highest;
  logic        both_written;

  assign both_written = (ahead_some[0] || page_written[0]) && (ahead_some[1] || page_written[1]);

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      written        <= '0;
      finished       <= '0;
      finish_late    <= 1'b0;
      ahead_count[0] <= '0;
      ahead_count[1] <= '0;
      ahead_some     <= '0;
    end else begin
      finish_late <= page_done;
      if (finish_late)
        finished <= finished + 32'd1;
      if (both_written)
        written <= written + 32'd1;
      for (int side = 0; side < 2; side++) begin
        ahead_count[side] <= ahead_count[side] + 9'(page_written[side]) - 9'(both_written);
        if (page_written[side] && !both_written)
          ahead_some[side] <= 1'b1;
        else if (!page_written[side] && both_written)
          ahead_some[side] <= (ahead_count[side] != 9'd1);
      end
    end

  // Slot of the next page, held back while the drain reader still reads an
  // acknowledged page in the same slot. The figure follows a page start two
  // cycles late, which the flush reader never sees, since it asks for a slot
  // only after the last word of its page before.
  logic [31:0] next_page;
  logic [31:0] next_use;

  assign next_use = next_page - acknowledged;

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      next_page      <= '0;
      ring_slot_free <= 1'b1;
    end else begin
      next_page      <= finished + 32'(page_busy) + 32'(finish_late);
      ring_slot_free <= (next_use < 32'(SLOTS)) &&
                        !(slot_busy && busy_slot == next_page[SLOT_BITS-1:0]);
    end

  // ACKNOWLEDGE
  logic        ack_event;
  logic [31:0] ack_number;
  logic        ack_check;
  logic [31:0] ack_offset;
  logic [31:0] ack_range;
  logic [31:0] ack_value_next;
  logic [31:0] ack_next;
  logic        ack_taken;

  ring_ack_crossing ack_crossing (
    .reg_clk    (reg_clk),
    .reg_reset  (reg_reset),
    .ack_write  (ack_write),
    .ack_value  (ack_value),
    .sram_clk   (sram_clk),
    .sram_reset (sram_reset),
    .ack_event  (ack_event),
    .ack_number (ack_number)
  );

  // An ACK of n is taken when n lies from A - 1 to H - 1, modulo 2^32.
  // ACKs arrive far apart, so the check takes two cycles.
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      ack_check      <= 1'b0;
      ack_offset     <= '0;
      ack_range      <= '0;
      ack_value_next <= '0;
      ack_next       <= '0;
      ack_taken      <= 1'b0;
    end else begin
      ack_check      <= ack_event;
      ack_offset     <= ack_number - acknowledged + 32'd1;
      ack_range      <= highest - acknowledged;
      ack_value_next <= ack_number + 32'd1;
      ack_taken      <= ack_check && (ack_offset <= ack_range);
      ack_next       <= ack_value_next;
    end

  // S = max(S, pushed page + 1, A). A pushed page and a taken ACK wait as
  // pending, and the three comparisons are registered, so S moves a cycle
  // or two after its event. The registered results are used only when none
  // of S, the pushed number and A changed at the last edge. Pages are pushed
  // at least five cycles apart, and ACKs further, so nothing waits longer.
  logic push_pending;
  logic ack_pending;
  logic push_ahead;                 // pushed page + 1 is past S
  logic ack_ahead;                  // A is past S
  logic ack_beyond_push;            // A is past pushed page + 1
  logic sent_moved;
  logic ack_moved;
  logic compared;
  logic sent_update;

  assign compared    = !sent_moved && !page_pushed && !ack_moved;
  assign sent_update = compared && (push_pending || ack_pending) && !drain_abort;

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      acknowledged    <= '0;
      sent            <= '0;
      highest         <= '0;
      push_pending    <= 1'b0;
      ack_pending     <= 1'b0;
      push_ahead      <= 1'b0;
      ack_ahead       <= 1'b0;
      ack_beyond_push <= 1'b0;
      sent_moved      <= 1'b0;
      ack_moved       <= 1'b0;
    end else begin
      push_ahead      <= ahead(pushed_next, sent);
      ack_ahead       <= ahead(acknowledged, sent);
      ack_beyond_push <= ahead(acknowledged, pushed_next);
      sent_moved      <= sent_update || drain_abort;
      ack_moved       <= ack_taken;
      if (ack_taken)
        acknowledged <= ack_next;

      // A bridge reset holds S at A and drops what is pending
      if (drain_abort) begin
        push_pending <= 1'b0;
        ack_pending  <= 1'b0;
        sent         <= ack_taken ? ack_next : acknowledged;
      end else begin
        if (sent_update) begin
          push_pending <= 1'b0;
          ack_pending  <= 1'b0;
          if (ack_pending && ack_ahead && (!(push_pending && push_ahead) || ack_beyond_push))
            sent <= acknowledged;
          else if (push_pending && push_ahead)
            sent <= pushed_next;
        end
        if (page_pushed)
          push_pending <= 1'b1;
        if (ack_taken)
          ack_pending <= 1'b1;
      end

      if (ahead(sent, highest))
        highest <= sent;
    end

`ifndef SYNTHESIS
  always_ff @(posedge sram_clk)
    for (int side = 0; side < 2; side++)
      assert (ahead_some[side] == (ahead_count[side] != '0))
        else $error("page_ring: ahead flag off its count");

  always_ff @(posedge sram_clk)
    assert (!(page_pushed && push_pending) && !(ack_taken && ack_pending))
      else $error("page_ring: S event while the last one is pending");
`endif

  // STATUS
  logic [31:0] level;

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset)
      level <= '0;
    else
      level <= written - acknowledged;

  ring_status_crossing status_crossing (
    .sram_clk         (sram_clk),
    .sram_reset       (sram_reset),
    .written          (written),
    .sent             (sent),
    .acknowledged     (acknowledged),
    .level            (level),
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .reg_written      (ring_written),
    .reg_sent         (ring_sent),
    .reg_acknowledged (ring_acknowledged),
    .reg_level        (ring_level)
  );

  assign ring_full  = (ring_level == 32'(SLOTS));
  assign ring_empty = (ring_level == '0);

endmodule
