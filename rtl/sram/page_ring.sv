// Page ring: pointers, writer, drain reader and drain FIFO over two ZBT page controllers and their SRAM test engines.
module page_ring #(
  parameter int SLOT_BITS = 13
) (
  input  logic                 sram_clk,
  input  logic                 sram_reset,
  input  logic                 flush_reset,          // core reset, sram_clk copy
  input  logic                 all_reset,            // all-domain reset, any clock's copy

  // PAGE STREAM FROM THE FLUSH READER
  input  logic                 page_valid,
  output logic                 page_ready,
  input  logic [7:0]           page_word_index,
  input  logic [31:0]          page_data,
  input  logic                 page_last,
  output logic                 ring_slot_free,

  // DRAIN STREAM TO THE UPLOAD ENGINE
  input  logic                 bridge_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 bridge_reset,      // also sampled by the abort synchroniser
  /* verilator lint_on SYNCASYNCNET */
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

  // SRAM TEST
  input  logic                 core_quiet,           // core_clk level
  input  logic                 flush_idle,           // flush reader, sram_clk
  input  logic                 sram_test_start,      // reg_clk pulse
  input  logic [1:0]           sram_test_background,
  input  logic [20:0]          sram_test_words,
  output logic                 sram_test_busy,       // results in reg_clk
  output logic                 sram_test_passed,
  output logic                 sram_test_failed,
  output logic                 sram_test_aborted,
  output logic                 sram_test_refused,
  output logic [7:0]           sram_test_answers,
  output logic [1:0]           sram_test_tested_background,
  output logic [31:0]          sram_test_errors,
  output logic                 sram_test_device,
  output logic [19:0]          sram_test_address,
  output logic [2:0]           sram_test_element,
  output logic [35:0]          sram_test_expected,
  output logic [35:0]          sram_test_read,
  output logic                 sram_test_running,    // sram_clk level, to the core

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
  // a sram reset. Each side takes its own domain's reset at once and the
  // other through a copy that asserts on its own clock edge, so the drain
  // reader and the upload engine see the FIFO's flags change on their own
  // edges. The drain reader sees the bridge reset as a synchronised level
  // and restarts from A when it ends.
  logic drain_write_reset;
  logic drain_read_reset;
  logic drain_abort;

  reset_copy drain_write_reset_sync (
    .clk         (sram_clk),
    .own_reset   (sram_reset),
    .other_reset (bridge_reset),
    .reset       (drain_write_reset)
  );

  reset_copy drain_read_reset_sync (
    .clk         (bridge_clk),
    .own_reset   (bridge_reset),
    .other_reset (sram_reset),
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
  logic        writer_idle;
  logic        test_hold;                 // no page starts in the writer or the drain reader
  logic        test_running;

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
    .page_done       (page_done),
    .idle            (writer_idle)
  );

  // CONTROLLERS
  logic [1:0]           page_written;
  logic [1:0]           read_request;
  logic [SLOT_BITS+6:0] read_address [2];
  logic [1:0]           read_tag;
  logic [1:0]           return_valid;
  logic [31:0]          return_data [2];
  logic [1:0]           return_tag;
  logic [1:0]           controller_idle;
  logic [1:0]           access_read;
  logic [1:0]           access_write;
  logic [19:0]          access_address [2];
  logic [35:0]          access_data [2];
  logic [1:0]           test_read_valid;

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
    .idle             (controller_idle[0]),
    .read_request     (read_request[0]),
    .read_address     (read_address[0]),
    .read_tag         (read_tag[0]),
    .return_valid     (return_valid[0]),
    .return_data      (return_data[0]),
    .return_tag       (return_tag[0]),
    .test_hold        (test_running),
    .access_read      (access_read[0]),
    .access_write     (access_write[0]),
    .access_address   (access_address[0]),
    .access_data      (access_data[0]),
    .test_read_valid  (test_read_valid[0]),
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
    .idle             (controller_idle[1]),
    .read_request     (read_request[1]),
    .read_address     (read_address[1]),
    .read_tag         (read_tag[1]),
    .return_valid     (return_valid[1]),
    .return_data      (return_data[1]),
    .return_tag       (return_tag[1]),
    .test_hold        (test_running),
    .access_read      (access_read[1]),
    .access_write     (access_write[1]),
    .access_address   (access_address[1]),
    .access_data      (access_data[1]),
    .test_read_valid  (test_read_valid[1]),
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
  logic                 reader_idle;

  ring_drain_reader #(
    .SLOT_BITS (SLOT_BITS)
  ) reader (
    .clk          (sram_clk),
    .reset        (sram_reset),
    .abort        (drain_abort),
    .hold         (test_hold),
    .idle         (reader_idle),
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
  // cycles late, and three at the flush reader, which registers it again. The
  // reader never sees that, since it asks for a slot only after the last
  // word of its page before.
  logic [31:0] next_page;
  logic [31:0] next_use;

  assign next_use = next_page - acknowledged;

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      next_page      <= '0;
      ring_slot_free <= 1'b1;
    end else begin
      next_page      <= finished + 32'(page_busy) + 32'(finish_late);
      ring_slot_free <= (next_use < 32'(SLOTS)) && !test_hold &&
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

  // SRAM TEST RESETS
  // The request count, the answered count and the open flag outlive a sram
  // reset, so a test cut by one is answered as aborted and a request that
  // arrives during one is judged after it.
  logic sram_all_reset;
  logic reg_all_reset;

  reset_sync sram_all_reset_sync (
    .clk         (sram_clk),
    .async_reset (all_reset),
    .reset       (sram_all_reset)
  );

  reset_sync reg_all_reset_sync (
    .clk         (reg_clk),
    .async_reset (all_reset),
    .reset       (reg_all_reset)
  );

  // SRAM TEST REQUEST
  logic [7:0]  request_count;
  logic [1:0]  request_background;
  logic [20:0] request_words;
  logic        core_quiet_sram;
  logic [7:0]  taken;                   // last request judged
  logic [7:0]  echo;                    // last request answered
  logic        open;                    // accepted, not yet answered
  logic [3:0]  settle;
  logic        settled;
  logic        request_new;
  logic        abort_due;
  logic        judging;
  logic [1:0]  judge_cycle;
  logic        judge_ok;
  logic [7:0]  judged_count;
  logic        decide;
  logic        accept;
  logic        refuse;
  logic        engine_start;
  logic [1:0]  engine_busy;
  logic        finish;
  logic        ring_idle;
  logic        test_allowed;

  // Judgement waits 15 cycles after a sram reset, so that the start
  // conditions have left their reset values and the drain reader has come
  // out of the abort that the reset brings
  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset)
      settle <= '0;
    else if (settle != '1)
      settle <= settle + 4'd1;

  assign settled     = (settle == '1);
  assign abort_due   = settled && open && !test_running;
  assign request_new = settled && !abort_due && !judging && request_count != taken;
  assign decide      = judging && judge_cycle == 2'd2;
  assign accept      = decide && judge_ok && test_allowed && !test_running;
  assign refuse      = decide && !accept;
  assign finish      = test_running && !engine_start && engine_busy == '0 && !decide;

  // START CONDITIONS
  // Judged over the cycle that sees the new count and the two after it.
  // From that cycle on no page starts in the writer or the drain reader,
  // so a page that started just before shows in the flags by the last.

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset)
      ring_idle <= 1'b0;
    else
      ring_idle <= writer_idle && !page_valid && !page_done && !finish_late && (&controller_idle) &&
                   reader_idle && finished == written && written == acknowledged;

  assign test_allowed = ring_idle && flush_idle && core_quiet_sram;

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      judging      <= 1'b0;
      judge_cycle  <= '0;
      judge_ok     <= 1'b0;
      judged_count <= '0;
    end else if (request_new) begin
      judging      <= 1'b1;
      judge_cycle  <= '0;
      judge_ok     <= test_allowed;
      judged_count <= request_count;
    end else if (judging) begin
      judging     <= !decide;
      judge_cycle <= judge_cycle + 2'd1;
      judge_ok    <= judge_ok && test_allowed;
    end

  assign test_hold = request_new || judging || test_running;

  // ANSWERS
  always_ff @(posedge sram_clk or posedge sram_all_reset)
    if (sram_all_reset) begin
      taken <= '0;
      echo  <= '0;
      open  <= 1'b0;
    end else begin
      if (decide)
        taken <= judged_count;
      if (refuse)
        echo <= judged_count;
      else if (finish || abort_due)
        echo <= taken;
      if (accept)
        open <= 1'b1;
      else if (finish || abort_due)
        open <= 1'b0;
    end

  // RESULTS
  logic        result_passed;
  logic        result_failed;
  logic        result_aborted;
  logic        result_refused;
  logic [1:0]  result_background;
  logic [31:0] engine_errors [2];
  logic [32:0] errors_sum;
  logic [31:0] result_errors;
  logic [1:0]  first_valid;
  logic [19:0] first_address [2];
  logic [2:0]  first_element [2];
  logic [35:0] first_expected [2];
  logic [35:0] first_read [2];
  logic        figures_valid;
  logic        recorded;
  logic        first_device;
  logic [19:0] result_address;
  logic [2:0]  result_element;
  logic [35:0] result_expected;
  logic [35:0] result_read;

  assign errors_sum = {1'b0, engine_errors[0]} + {1'b0, engine_errors[1]};

  always_ff @(posedge sram_clk or posedge sram_reset)
    if (sram_reset) begin
      test_running   <= 1'b0;
      engine_start   <= 1'b0;
      result_passed  <= 1'b0;
      result_failed  <= 1'b0;
      result_aborted <= 1'b0;
      result_refused <= 1'b0;
    end else begin
      engine_start <= accept;

      if (accept) begin
        test_running   <= 1'b1;
        result_passed  <= 1'b0;
        result_failed  <= 1'b0;
        result_aborted <= 1'b0;
        result_refused <= 1'b0;
      end else if (finish) begin
        test_running   <= 1'b0;
        result_passed  <= (engine_errors[0] == '0 && engine_errors[1] == '0);
        result_failed  <= (engine_errors[0] != '0 || engine_errors[1] != '0);
        result_refused <= 1'b0;
      end else if (refuse) begin
        result_passed  <= 1'b0;
        result_failed  <= 1'b0;
        result_aborted <= 1'b0;
        result_refused <= 1'b1;
      end else if (abort_due)
        result_aborted <= 1'b1;
    end

  // FIGURES
  // Like the engines' own, they outlive a sram reset, so an aborted test
  // shows how far it got. They read 0 from the all-domain reset to the
  // first test, whatever the engines hold from before it.
  always_ff @(posedge sram_clk or posedge sram_all_reset)
    if (sram_all_reset) begin
      figures_valid     <= 1'b0;
      result_background <= '0;
      result_errors     <= '0;
      recorded          <= 1'b0;
      first_device      <= 1'b0;
    end else begin
      if (accept) begin
        figures_valid     <= 1'b1;
        result_background <= (request_background == 2'd3) ? 2'd0 : request_background;
      end
      if (figures_valid)
        result_errors <= errors_sum[32] ? '1 : errors_sum[31:0];

      // Device 0 when both record their first failure in one cycle
      if (engine_start)
        recorded <= 1'b0;
      else if (figures_valid && !recorded && first_valid != '0) begin
        recorded     <= 1'b1;
        first_device <= !first_valid[0];
      end
    end

  // ENGINES
  logic [1:0][35:0] test_read_data;

  assign test_read_data = {sram1_read_data, sram0_read_data};

  for (genvar device = 0; device < 2; device++) begin : gen_engine
    sram_test engine (
      .clk             (sram_clk),
      .reset           (sram_reset),
      .test_start      (engine_start),
      .test_background (request_background),
      .test_words      (request_words),
      .test_busy       (engine_busy[device]),
      .access_read     (access_read[device]),
      .access_write    (access_write[device]),
      .access_address  (access_address[device]),
      .access_data     (access_data[device]),
      .read_data       (test_read_data[device]),
      .read_valid      (test_read_valid[device]),
      .error_count     (engine_errors[device]),
      .first_valid     (first_valid[device]),
      .first_address   (first_address[device]),
      .first_element   (first_element[device]),
      .first_expected  (first_expected[device]),
      .first_read      (first_read[device])
    );
  end

  assign sram_test_running = test_running;
  assign result_address    = recorded ? first_address[first_device] : '0;
  assign result_element    = recorded ? first_element[first_device] : '0;
  assign result_expected   = recorded ? first_expected[first_device] : '0;
  assign result_read       = recorded ? first_read[first_device] : '0;

  // CROSSINGS
  sram_test_crossing test_crossing (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_all_reset      (reg_all_reset),
    .start              (sram_test_start),
    .start_background   (sram_test_background),
    .start_words        (sram_test_words),
    .reg_busy           (sram_test_busy),
    .reg_answers        (sram_test_answers),
    .reg_passed         (sram_test_passed),
    .reg_failed         (sram_test_failed),
    .reg_aborted        (sram_test_aborted),
    .reg_refused        (sram_test_refused),
    .reg_background     (sram_test_tested_background),
    .reg_errors         (sram_test_errors),
    .reg_device         (sram_test_device),
    .reg_address        (sram_test_address),
    .reg_element        (sram_test_element),
    .reg_expected       (sram_test_expected),
    .reg_read           (sram_test_read),
    .core_quiet         (core_quiet),
    .sram_clk           (sram_clk),
    .sram_reset         (sram_reset),
    .sram_all_reset     (sram_all_reset),
    .request_count      (request_count),
    .request_background (request_background),
    .request_words      (request_words),
    .quiet              (core_quiet_sram),
    .running            (test_running),
    .passed             (result_passed),
    .failed             (result_failed),
    .aborted            (result_aborted),
    .refused            (result_refused),
    .echo               (echo),
    .background         (result_background),
    .errors             (result_errors),
    .device             (first_device),
    .address            (result_address),
    .element            (result_element),
    .expected           (result_expected),
    .read               (result_read)
  );

`ifndef SYNTHESIS
  // The engines run in step, and nothing of the ring moves under them
  always_ff @(posedge sram_clk) begin
    assert (engine_busy[0] == engine_busy[1]) else $error("page_ring: SRAM test engines out of step");
    if (test_running)
      assert (write_valid == '0 && read_request == '0 && !page_done)
        else $error("page_ring: ring access during the SRAM test");
  end
`endif

endmodule
