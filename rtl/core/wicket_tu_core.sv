// Uploader behind the I/O cells: receivers, coders, stager, ring, upload and registers.
module wicket_tu_core (
  // CLOCKS AND RESETS
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              core_fifo_reset,   // all-domain reset only
  input  logic              sram_clk,
  input  logic              sram_reset,
  input  logic              reg_clk,
  input  logic              reg_reset,
  input  logic              reg_mask_reset,    // all-domain reset only
  input  logic              bridge_clk,
  input  logic              bridge_reset,
  input  logic [1:0]        rx_clk,
  input  logic [1:0]        rx_reset,
  input  logic [1:0]        rx_fifo_reset,     // all-domain reset only
  output logic [1:0]        rx_reset_request,  // link monitor, to the rx reset synchronisers
  output logic              restart_request,   // CONTROL.RESTART, reg_clk level

  // CABLE I/O CELLS
  input  logic [1:0]        rx_clock_probe,
  input  logic [1:0][63:0]  lane_data,
  output logic [1:0][15:0]  delay_load_n,
  output logic [1:0][15:0]  delay_move,
  output logic [1:0][15:0]  delay_direction,
  input  logic [1:0][15:0]  delay_cflag,
  output logic [1:0]        eclk_stop,
  output logic [1:0]        clkdiv_reset,
  output logic [1:0]        credit,
  output logic [1:0]        link,

  // SRAM I/O CELLS
  output logic [1:0][19:0]  sram_address,
  output logic [1:0]        sram_adv_ld,
  output logic [1:0]        sram_cen_n,
  output logic [1:0]        sram_ce_n,
  output logic [1:0]        sram_we_n,
  output logic [1:0]        sram_oe_n,
  output logic [1:0][3:0]   sram_bw_n,
  output logic [1:0][35:0]  sram_write_data,
  output logic [1:0]        sram_write_drive,
  input  logic [1:0][35:0]  sram_read_data,

  // BRIDGE I/O CELLS
  output logic [31:0]       bridge_write_data,
  output logic [3:0]        bridge_write_be,
  output logic              bridge_write_drive,
  input  logic [31:0]       bridge_read_data,
  input  logic [3:0]        bridge_read_be,
  input  logic              bridge_txe_n,
  input  logic              bridge_rxf_n,
  output logic              bridge_wr_n,
  output logic              bridge_rd_n,
  output logic              bridge_oe_n,
  output logic              bridge_siwu_n,

  // STATUS
  input  logic              system_locked,     // PLL LOCK outputs, asynchronous
  input  logic              bridge_locked,
  input  logic              bridge_clock_absent, // clock watch, sram_clk
  output logic [1:0]        port_up,
  output logic              ring_full,
  output logic              led_sram_test_failed, // reg_clk
  output logic [1:0]        led_source_selected   // reg_clk
);

  // EPOCH
  // Counted at the end of every core reset and kept through it, so pages of
  // a new epoch never look like pages the host already holds.
  logic [7:0] epoch;
  logic       core_reset_q;

  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset) begin
      epoch        <= '0;
      core_reset_q <= 1'b1;
    end else begin
      core_reset_q <= core_reset;
      if (core_reset_q && !core_reset)
        epoch <= epoch + 8'd1;
    end

  // RECEIVERS

  logic [1:0]             pair_valid;
  logic [1:0]             pair_ready;
  logic [1:0][127:0]      pair_data;
  logic [1:0][4:0]        pair_index;
  logic [1:0][47:0]       frame_cycle;
  logic [1:0]             frame_gap;
  logic [1:0][4:0]        level;
  logic [1:0]             frame_committed;
  logic [1:0][47:0]       last_commit_cycle;
  logic                   flush_request;
  logic [1:0]             flush_frames_due;
  logic [1:0]             symbol_toggle;
  logic [1:0]             check_fail_toggle;
  logic [1:0]             status_training;
  logic [1:0]             status_aligned;
  logic [1:0]             status_locked;
  logic [1:0]             train_timeout;
  logic [1:0][15:0][23:0] rx_lane_figures;      // rx_clk, last aligned training
  logic [1:0]             rx_figures_toggle;

  for (genvar p = 0; p < 2; p++) begin : gen_rx
    rx_port rx_port (
      .rx_clk            (rx_clk[p]),
      .rx_reset          (rx_reset[p]),
      .rx_fifo_reset     (rx_fifo_reset[p]),
      .core_clk          (core_clk),
      .core_reset        (core_reset),
      .core_fifo_reset   (core_fifo_reset),
      .lane_data         (lane_data[p]),
      .delay_load_n      (delay_load_n[p]),
      .delay_move        (delay_move[p]),
      .delay_direction   (delay_direction[p]),
      .delay_cflag       (delay_cflag[p]),
      .symbol_toggle     (symbol_toggle[p]),
      .check_fail_toggle (check_fail_toggle[p]),
      .status_training   (status_training[p]),
      .status_aligned    (status_aligned[p]),
      .status_locked     (status_locked[p]),
      .train_timeout     (train_timeout[p]),
      .lane_figures      (rx_lane_figures[p]),
      .figures_toggle    (rx_figures_toggle[p]),
      .pair_valid        (pair_valid[p]),
      .pair_ready        (pair_ready[p]),
      .pair_data         (pair_data[p]),
      .pair_index        (pair_index[p]),
      .frame_cycle       (frame_cycle[p]),
      .frame_gap         (frame_gap[p]),
      .level             (level[p]),
      .frame_committed   (frame_committed[p]),
      .last_commit_cycle (last_commit_cycle[p]),
      .flush_mark        (flush_request),
      .flush_frames_due  (flush_frames_due[p])
    );
  end

  // LINK MONITOR AND CREDIT

  logic [1:0]       port_enable_reg;
  logic [1:0]       port_enable;
  logic             link_event_valid;
  logic             link_event_ready;
  logic             link_event_port;
  logic [1:0]       link_event_kind;
  logic [2:0]       link_event_cause;
  logic [47:0]      link_event_cycle;
  logic [95:0]      link_event_payload;
  logic [1:0]       port_training;
  logic [1:0][31:0] port_frames;
  logic [1:0][31:0] port_check_errors;
  logic [1:0][31:0] port_link_losses;
  logic [1:0][31:0] port_stall_us;
  logic [1:0][31:0] port_trainings;
  logic [1:0][31:0] port_training_failures;
  logic [1:0][2:0]  port_loss_cause;
  logic [1:0][2:0]  port_failure_cause;
  logic [1:0]       cable_clock_present;
  logic [1:0]       receive_drained;
  logic [1:0][47:0] port_last_cycle;
  logic [1:0]       source_mode;          // source selected or in force
  logic [1:0]       source_held;
  logic [1:0][31:0] port_source_held;
  logic [1:0]       source_frame;
  logic [1:0][47:0] source_frame_cycle;
  logic             sram_test_running_core; // both ports held down, see PAGE RING

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) port_enable_sync (
    .clk    (core_clk),
    .reset  (core_reset),
    .data   (port_enable_reg),
    .synced (port_enable)
  );

  link_control link_control (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .port_enable        (port_enable),
    .source_mode        (source_mode),
    .sram_test_running  (sram_test_running_core),
    .rx_clock_probe     (rx_clock_probe),
    .symbol_toggle      (symbol_toggle),
    .check_fail_toggle  (check_fail_toggle),
    .rx_aligned         (status_aligned),
    .rx_reset           (rx_reset_request),
    .clkdiv_reset       (clkdiv_reset),
    .eclk_stop          (eclk_stop),
    .frame_committed    (frame_committed),
    .last_commit_cycle  (last_commit_cycle),
    .level              (level),
    .source_frame       (source_frame),
    .source_held        (source_held),
    .credit             (credit),
    .link               (link),
    .receive_drained    (receive_drained),
    .event_valid        (link_event_valid),
    .event_ready        (link_event_ready),
    .event_port         (link_event_port),
    .event_kind         (link_event_kind),
    .event_cause        (link_event_cause),
    .event_cycle        (link_event_cycle),
    .event_payload      (link_event_payload),
    .port_up            (port_up),
    .port_training      (port_training),
    .frames             (port_frames),
    .check_errors       (port_check_errors),
    .link_losses        (port_link_losses),
    .stall_microseconds (port_stall_us),
    .source_held_cycles (port_source_held),
    .trainings          (port_trainings),
    .training_failures  (port_training_failures),
    .loss_cause         (port_loss_cause),
    .failure_cause      (port_failure_cause),
    .clock_present      (cable_clock_present)
  );

  // LAST FRAME CYCLE
  // The newer of the last committed cable frame and the last source frame
  // taken. Like the skid buffer's own, it survives a core reset.
  logic [1:0]       source_newest;
  logic [1:0][47:0] source_last_cycle;

  always_ff @(posedge core_clk or posedge core_fifo_reset)
    if (core_fifo_reset)
      source_newest <= '0;
    else
      for (int p = 0; p < 2; p++)
        if (frame_committed[p])
          source_newest[p] <= 1'b0;
        else if (source_frame[p])
          source_newest[p] <= 1'b1;

  always_ff @(posedge core_clk)
    for (int p = 0; p < 2; p++)
      if (source_frame[p])
        source_last_cycle[p] <= source_frame_cycle[p];

  always_comb
    for (int p = 0; p < 2; p++)
      port_last_cycle[p] = source_newest[p] ? source_last_cycle[p] : last_commit_cycle[p];

  // FLUSH REQUESTS
  // A request reaches both ports at once; it is complete when both ports
  // have reported their pass, or when a core reset drops it.
  logic       flush_request_reg;
  logic [1:0] flush_busy;
  logic [1:0] flush_done;
  logic [1:0][47:0] flush_cycle;
  logic [1:0] flush_waiting;
  logic [1:0] flush_done_sent;
  logic       flush_complete;
  logic       flush_complete_reg;

  pulse_sync flush_request_sync (
    .source_clk   (reg_clk),
    .source_reset (reg_reset),
    .source_pulse (flush_request_reg),
    .target_clk   (core_clk),
    .target_reset (core_reset),
    .target_pulse (flush_request)
  );

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      flush_waiting  <= '0;
      flush_complete <= 1'b0;
    end else begin
      flush_complete <= 1'b0;
      if (flush_request)
        flush_waiting <= 2'b11;
      else begin
        flush_waiting <= flush_waiting & ~flush_done_sent;
        if (flush_waiting != '0 && (flush_waiting & ~flush_done_sent) == '0)
          flush_complete <= 1'b1;
      end
    end

  // A core reset also completes a waiting request, so the host is never left busy.
  logic flush_complete_any;
  logic core_reset_reg;

  sync_2ff core_reset_reg_sync (
    .clk    (reg_clk),
    .reset  (reg_reset),
    .data   (core_reset),
    .synced (core_reset_reg)
  );

  pulse_sync flush_complete_sync (
    .source_clk   (core_clk),
    .source_reset (core_reset),
    .source_pulse (flush_complete),
    .target_clk   (reg_clk),
    .target_reset (reg_reset),
    .target_pulse (flush_complete_any)
  );

  assign flush_complete_reg = flush_complete_any || core_reset_reg;

  // CODERS

  logic [127:0]          other_half_free;
  logic [3:0]            bundle_valid;
  logic [3:0][4:0]       bundle_k;
  logic [3:0][1:0]       bundle_old_count;
  logic [3:0][1:0][8:0]  bundle_old_address;
  logic [3:0][1:0][31:0] bundle_old_data;
  logic [3:0]            bundle_close;
  logic [3:0]            bundle_close_half;
  logic [3:0][31:0]      bundle_close_word;
  logic [3:0]            bundle_open;
  logic [3:0]            bundle_open_half;
  logic [3:0][2:0][31:0] bundle_open_word;
  logic [3:0]            bundle_mask_write;
  logic [3:0][1:0][31:0] bundle_open_mask;
  logic [3:0][1:0]       bundle_new_count;
  logic [3:0][2:0][8:0]  bundle_new_address;
  logic [3:0][2:0][31:0] bundle_new_data;
  logic [3:0]            half_full_crossed;

  // MASKS
  // The selection and the acknowledge cross one bit per step, and only the
  // all-domain reset clears their synchronisers, so neither a core nor a
  // reg reset alone loses an apply.
  logic [1:0][1:0] mask_selection_reg;
  logic [1:0][1:0] mask_selection;
  logic [1:0][1:0] mask_acknowledge;
  logic [1:0][1:0] mask_acknowledge_reg;
  logic            mask_write_enable;
  logic            mask_write_port;
  logic            mask_write_copy;
  logic [6:0]      mask_write_word;
  logic [31:0]     mask_write_data;

  sync_2ff #(
    .WIDTH (4)
  ) mask_selection_sync (
    .clk    (core_clk),
    .reset  (core_fifo_reset),
    .data   (mask_selection_reg),
    .synced (mask_selection)
  );

  sync_2ff #(
    .WIDTH (4)
  ) mask_acknowledge_sync (
    .clk    (reg_clk),
    .reset  (reg_mask_reset),
    .data   (mask_acknowledge),
    .synced (mask_acknowledge_reg)
  );

  // PATTERN SOURCES
  // The select crosses like the mask selection. The configuration is
  // captured at the switch, and the register file refuses to change it
  // while the select is busy or the source selected, so it is quasi-static.
  logic [1:0]       source_select_reg;
  logic [1:0][2:0]  source_profile;
  logic [1:0][3:0]  source_count;
  logic [1:0][31:0] source_seed;
  logic [1:0][15:0] source_divider;
  logic [1:0][47:0] source_base;
  logic [1:0]       source_selection;
  logic [1:0]       source_acknowledge;
  logic [1:0]       port_idle;

  sync_2ff #(
    .WIDTH (2)
  ) source_selection_sync (
    .clk    (core_clk),
    .reset  (core_fifo_reset),
    .data   (source_select_reg),
    .synced (source_selection)
  );

  // The link monitor sees the port disabled from the select onwards, so
  // that the receiver is in reset and the skid buffer empties for the switch
  assign source_mode = source_selection | source_acknowledge;

  for (genvar p = 0; p < 2; p++) begin : gen_coder
    coder_port #(
      .PORT (1'(p))
    ) coder_port (
      .core_clk           (core_clk),
      .core_reset         (core_reset),
      .core_fifo_reset    (core_fifo_reset),
      .epoch              (epoch),
      .pair_valid         (pair_valid[p]),
      .pair_ready         (pair_ready[p]),
      .pair_data          (pair_data[p]),
      .pair_index         (pair_index[p]),
      .frame_cycle        (frame_cycle[p]),
      .frame_gap          (frame_gap[p]),
      .level              (level[p]),
      .receive_drained    (receive_drained[p]),
      .source_selection   (source_selection[p]),
      .source_acknowledge (source_acknowledge[p]),
      .source_seed        (source_seed[p]),
      .source_profile     (source_profile[p]),
      .source_count       (source_count[p]),
      .source_divider     (source_divider[p]),
      .source_base        (source_base[p]),
      .source_held        (source_held[p]),
      .source_frame       (source_frame[p]),
      .source_frame_cycle (source_frame_cycle[p]),
      .port_idle          (port_idle[p]),
      .flush_request      (flush_request),
      .flush_frames_due   (flush_frames_due[p]),
      .flush_busy         (flush_busy[p]),
      .flush_done         (flush_done[p]),
      .flush_cycle        (flush_cycle[p]),
      .mask_selection     (mask_selection[p]),
      .mask_acknowledge   (mask_acknowledge[p]),
      .reg_clk            (reg_clk),
      .mask_write_enable  (mask_write_enable),
      .mask_write_port    (mask_write_port),
      .mask_write_copy    (mask_write_copy),
      .mask_write_word    (mask_write_word),
      .mask_write_data    (mask_write_data),
      .other_half_free    (other_half_free[64*p +: 64]),
      .bundle_valid       (bundle_valid[2*p +: 2]),
      .bundle_k           (bundle_k[2*p +: 2]),
      .bundle_old_count   (bundle_old_count[2*p +: 2]),
      .bundle_old_address (bundle_old_address[2*p +: 2]),
      .bundle_old_data    (bundle_old_data[2*p +: 2]),
      .bundle_close       (bundle_close[2*p +: 2]),
      .bundle_close_half  (bundle_close_half[2*p +: 2]),
      .bundle_close_word  (bundle_close_word[2*p +: 2]),
      .bundle_open        (bundle_open[2*p +: 2]),
      .bundle_open_half   (bundle_open_half[2*p +: 2]),
      .bundle_open_word   (bundle_open_word[2*p +: 2]),
      .bundle_mask_write  (bundle_mask_write[2*p +: 2]),
      .bundle_open_mask   (bundle_open_mask[2*p +: 2]),
      .bundle_new_count   (bundle_new_count[2*p +: 2]),
      .bundle_new_address (bundle_new_address[2*p +: 2]),
      .bundle_new_data    (bundle_new_data[2*p +: 2]),
      .half_full_crossed  (half_full_crossed[2*p +: 2])
    );
  end

  // QUIET CORE
  // For the SRAM test start. Both ports down and drained, neither in source
  // mode, both admissions idle and every other half free for 64 cycles. A
  // visit's close may reach other_half_free 31 cycles after its issue
  // (bundle at 15, close within 16 more), which 32 cycles would only just
  // cover, so we wait 64.
  logic       ports_idle;
  logic       halves_free;
  logic [5:0] quiet_cycles;
  logic       core_quiet;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      ports_idle   <= 1'b0;
      halves_free  <= 1'b0;
      quiet_cycles <= '0;
      core_quiet   <= 1'b0;
    end else begin
      ports_idle   <= &port_idle && &receive_drained && source_mode == '0;
      halves_free  <= &other_half_free;
      if (!(ports_idle && halves_free))
        quiet_cycles <= '0;
      else if (quiet_cycles != '1)
        quiet_cycles <= quiet_cycles + 6'd1;
      core_quiet <= ports_idle && halves_free && quiet_cycles == '1;
    end

  // EVENTS
  // Link events first, then each port's FLUSH_DONE, one at a time into the
  // upload unit's event FIFO. A FLUSH_DONE is held until it is taken.
  logic [1:0]       flush_done_pending;
  logic [1:0][47:0] flush_done_cycle;
  logic             event_valid;
  logic [3:0]       event_type;
  logic [95:0]      event_payload;
  logic             event_ready;
  logic             flush_port;

  assign flush_port = !flush_done_pending[0];

  always_comb begin
    link_event_ready = 1'b0;
    flush_done_sent  = '0;
    event_valid      = 1'b0;
    event_type       = 4'd3;
    event_payload    = link_event_payload;
    if (link_event_valid) begin
      event_valid      = 1'b1;
      link_event_ready = event_ready;
    end else if (flush_done_pending != '0) begin
      event_valid   = 1'b1;
      event_type    = 4'd4;
      event_payload = {16'h0, flush_done_cycle[flush_port][47:32],
                       flush_done_cycle[flush_port][31:0],
                       31'h0, flush_port};
      flush_done_sent[flush_port] = event_ready;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)
      flush_done_pending <= '0;
    else
      for (int p = 0; p < 2; p++)
        if (flush_done[p])
          flush_done_pending[p] <= 1'b1;
        else if (flush_done_sent[p])
          flush_done_pending[p] <= 1'b0;

  always_ff @(posedge core_clk)
    for (int p = 0; p < 2; p++)
      if (flush_done[p])
        flush_done_cycle[p] <= flush_cycle[p];

  // STAGER AND FLUSH READER

  logic        reader_reset;
  logic        page_valid;
  logic        page_ready;
  logic [7:0]  page_word_index;
  logic [31:0] page_data;
  logic        page_last;
  logic        ring_slot_free;
  logic        reader_idle;

  page_stager page_stager (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .bundle_valid       (bundle_valid),
    .bundle_k           (bundle_k),
    .bundle_old_count   (bundle_old_count),
    .bundle_old_address (bundle_old_address),
    .bundle_old_data    (bundle_old_data),
    .bundle_close       (bundle_close),
    .bundle_close_half  (bundle_close_half),
    .bundle_close_word  (bundle_close_word),
    .bundle_open        (bundle_open),
    .bundle_open_half   (bundle_open_half),
    .bundle_open_word   (bundle_open_word),
    .bundle_mask_write  (bundle_mask_write),
    .bundle_open_mask   (bundle_open_mask),
    .bundle_new_count   (bundle_new_count),
    .bundle_new_address (bundle_new_address),
    .bundle_new_data    (bundle_new_data),
    .half_full_crossed  (half_full_crossed),
    .other_half_free    (other_half_free),
    .sram_clk           (sram_clk),
    .sram_reset         (sram_reset),
    .reader_reset       (reader_reset),
    .page_valid         (page_valid),
    .page_ready         (page_ready),
    .page_word_index    (page_word_index),
    .page_data          (page_data),
    .page_last          (page_last),
    .ring_slot_free     (ring_slot_free),
    .reader_idle        (reader_idle)
  );

  // PAGE RING

  logic        drain_valid;
  logic        drain_ready;
  logic [31:0] drain_data;
  logic        drain_first;
  logic        drain_last;
  logic [31:0] drain_packet_number;
  logic        drain_abort;
  logic        ack_write;
  logic [31:0] ack_value;
  logic [31:0] ring_written;
  logic [31:0] ring_sent;
  logic [31:0] ring_acknowledged;
  logic [31:0] ring_level;
  logic        ring_empty;
  logic        sram_test_start;
  logic [1:0]  sram_test_background;
  logic [20:0] sram_test_words;
  logic        sram_test_busy;
  logic        sram_test_passed;
  logic        sram_test_failed;
  logic        sram_test_aborted;
  logic        sram_test_refused;
  logic [7:0]  sram_test_answers;
  logic [1:0]  sram_test_tested_background;
  logic [31:0] sram_test_errors;
  logic        sram_test_device;
  logic [19:0] sram_test_address;
  logic [2:0]  sram_test_element;
  logic [35:0] sram_test_expected;
  logic [35:0] sram_test_read;
  logic        sram_test_running;      // sram_clk level

  // Only the all-domain reset clears it, so a core reset keeps the ports down
  sync_2ff sram_test_running_sync (
    .clk    (core_clk),
    .reset  (core_fifo_reset),
    .data   (sram_test_running),
    .synced (sram_test_running_core)
  );

  page_ring page_ring (
    .sram_clk            (sram_clk),
    .sram_reset          (sram_reset),
    .flush_reset         (reader_reset),
    .all_reset           (reg_mask_reset),
    .page_valid          (page_valid),
    .page_ready          (page_ready),
    .page_word_index     (page_word_index),
    .page_data           (page_data),
    .page_last           (page_last),
    .ring_slot_free      (ring_slot_free),
    .bridge_clk          (bridge_clk),
    .bridge_reset        (bridge_reset),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_data          (drain_data),
    .drain_first         (drain_first),
    .drain_last          (drain_last),
    .drain_packet_number (drain_packet_number),
    .reg_clk             (reg_clk),
    .reg_reset           (reg_reset),
    .ack_write           (ack_write),
    .ack_value           (ack_value),
    .ring_written        (ring_written),
    .ring_sent           (ring_sent),
    .ring_acknowledged   (ring_acknowledged),
    .ring_level          (ring_level),
    .ring_full           (ring_full),
    .ring_empty          (ring_empty),
    .core_quiet                  (core_quiet),
    .flush_idle                  (reader_idle),
    .sram_test_running           (sram_test_running),
    .sram_test_start             (sram_test_start),
    .sram_test_background        (sram_test_background),
    .sram_test_words             (sram_test_words),
    .sram_test_busy              (sram_test_busy),
    .sram_test_passed            (sram_test_passed),
    .sram_test_failed            (sram_test_failed),
    .sram_test_aborted           (sram_test_aborted),
    .sram_test_refused           (sram_test_refused),
    .sram_test_answers           (sram_test_answers),
    .sram_test_tested_background (sram_test_tested_background),
    .sram_test_errors            (sram_test_errors),
    .sram_test_device            (sram_test_device),
    .sram_test_address           (sram_test_address),
    .sram_test_element           (sram_test_element),
    .sram_test_expected          (sram_test_expected),
    .sram_test_read              (sram_test_read),
    .sram0_address       (sram_address[0]),
    .sram0_adv_ld        (sram_adv_ld[0]),
    .sram0_cen_n         (sram_cen_n[0]),
    .sram0_ce_n          (sram_ce_n[0]),
    .sram0_we_n          (sram_we_n[0]),
    .sram0_oe_n          (sram_oe_n[0]),
    .sram0_bw_n          (sram_bw_n[0]),
    .sram0_write_data    (sram_write_data[0]),
    .sram0_write_drive   (sram_write_drive[0]),
    .sram0_read_data     (sram_read_data[0]),
    .sram1_address       (sram_address[1]),
    .sram1_adv_ld        (sram_adv_ld[1]),
    .sram1_cen_n         (sram_cen_n[1]),
    .sram1_ce_n          (sram_ce_n[1]),
    .sram1_we_n          (sram_we_n[1]),
    .sram1_oe_n          (sram_oe_n[1]),
    .sram1_bw_n          (sram_bw_n[1]),
    .sram1_write_data    (sram_write_data[1]),
    .sram1_write_drive   (sram_write_drive[1]),
    .sram1_read_data     (sram_read_data[1])
  );

  // The upload engine sees the drain FIFO's resets at once, so a page cut by
  // a sram reset is ended at once. It leaves reset an edge before the FIFO's
  // bridge side, which shows no word until then.
  reset_sync drain_abort_sync (
    .clk         (bridge_clk),
    .async_reset (sram_reset || bridge_reset),
    .reset       (drain_abort)
  );

  // STATUS SNAPSHOT
  // The core's status crosses to reg_clk as one word through a handshake
  // that repeats for as long as both sides are out of reset.
  localparam int STATUS_WIDTH = 2 + 2 + 4 * 64 + 96 + 8 + 2 * 64 + 2 * 6 + 2 + 64;

  logic                    status_ready;
  logic                    status_valid_reg;
  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_reg;
  logic [STATUS_WIDTH-1:0] status_held;
  logic                    status_reset_reg;

  assign status_core = {port_up, port_training, port_frames, port_check_errors,
                        port_link_losses, port_stall_us, port_last_cycle, epoch,
                        port_trainings, port_training_failures, port_loss_cause,
                        port_failure_cause, cable_clock_present, port_source_held};

  handshake_sync #(
    .WIDTH (STATUS_WIDTH)
  ) status_sync (
    .source_clk   (core_clk),
    .source_reset (core_reset),
    .source_valid (1'b1),
    .source_ready (status_ready),
    .source_data  (status_core),
    .target_clk   (reg_clk),
    .target_reset (reg_reset),
    .target_valid (status_valid_reg),
    .target_data  (status_reg)
  );

  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset)
      status_held <= '0;
    else if (status_valid_reg)
      status_held <= status_reg;

  logic [1:0]       reg_port_up;
  logic [1:0]       reg_port_training;
  logic [1:0][31:0] reg_port_frames;
  logic [1:0][31:0] reg_port_check_errors;
  logic [1:0][31:0] reg_port_link_losses;
  logic [1:0][31:0] reg_port_stall_us;
  logic [1:0][47:0] reg_port_last_cycle;
  logic [7:0]       reg_epoch;
  logic [1:0][31:0] reg_port_trainings;
  logic [1:0][31:0] reg_port_training_failures;
  logic [1:0][2:0]  reg_port_loss_cause;
  logic [1:0][2:0]  reg_port_failure_cause;
  logic [1:0]       reg_cable_clock_present;
  logic [1:0][31:0] reg_port_source_held;

  assign {reg_port_up, reg_port_training, reg_port_frames, reg_port_check_errors,
          reg_port_link_losses, reg_port_stall_us, reg_port_last_cycle, reg_epoch,
          reg_port_trainings, reg_port_training_failures, reg_port_loss_cause,
          reg_port_failure_cause, reg_cable_clock_present, reg_port_source_held} = status_held;

  // UPLOAD, BRIDGE AND REGISTERS

  logic        flush_busy_reg;
  logic        page_done;
  logic [4:0]  event_free;
  logic [15:0] dropped_command_words;
  logic        command_lost;
  logic        order_error;
  logic        bridge_pll_probe;

  // Clock status and lane figures
  logic                   system_pll_locked;
  logic                   deskew_pll_locked;
  logic                   bridge_clock_present;
  logic                   frequency_valid;
  logic [1:0][31:0]       cable_frequency;
  logic [31:0]            bridge_frequency;
  logic [1:0][15:0][31:0] reg_lane_figures;

  clock_status clock_status (
    .reg_clk              (reg_clk),
    .reg_reset            (reg_reset),
    .system_locked        (system_locked),
    .bridge_locked        (bridge_locked),
    .bridge_clock_absent  (bridge_clock_absent),
    .rx_clock_probe       (rx_clock_probe),
    .bridge_clock_probe   (bridge_pll_probe),
    .system_pll_locked    (system_pll_locked),
    .deskew_pll_locked    (deskew_pll_locked),
    .bridge_clock_present (bridge_clock_present),
    .frequency_valid      (frequency_valid),
    .cable_frequency      (cable_frequency),
    .bridge_frequency     (bridge_frequency)
  );

  lane_figure_copy lane_figure_copy (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .figures_toggle (rx_figures_toggle),
    .figures_held   (rx_lane_figures),
    .lane_figures   (reg_lane_figures)
  );

  // Pattern sources
  // The acknowledge's synchroniser takes the all-domain reset only, like the
  // mask acknowledge, so select busy carries on through a reg reset.
  logic [1:0]       source_acknowledge_reg;

  sync_2ff #(
    .WIDTH (2)
  ) source_acknowledge_sync (
    .clk    (reg_clk),
    .reset  (reg_mask_reset),
    .data   (source_acknowledge),
    .synced (source_acknowledge_reg)
  );

  upload_unit upload_unit (
    .bridge_clk            (bridge_clk),
    .bridge_reset          (bridge_reset),
    .reg_clk               (reg_clk),
    .reg_reset             (reg_reset),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .bridge_write_data     (bridge_write_data),
    .bridge_write_be       (bridge_write_be),
    .bridge_write_drive    (bridge_write_drive),
    .bridge_read_data      (bridge_read_data),
    .bridge_read_be        (bridge_read_be),
    .bridge_txe_n          (bridge_txe_n),
    .bridge_rxf_n          (bridge_rxf_n),
    .bridge_wr_n           (bridge_wr_n),
    .bridge_rd_n           (bridge_rd_n),
    .bridge_oe_n           (bridge_oe_n),
    .bridge_siwu_n         (bridge_siwu_n),
    .drain_valid           (drain_valid),
    .drain_ready           (drain_ready),
    .drain_data            (drain_data),
    .drain_first           (drain_first),
    .drain_last            (drain_last),
    .drain_packet_number   (drain_packet_number),
    .drain_abort           (drain_abort),
    .page_done             (page_done),
    .event_valid           (event_valid),
    .event_type            (event_type),
    .event_payload         (event_payload),
    .event_ready           (event_ready),
    .event_free            (event_free),
    .port_up               (reg_port_up),
    .port_training         (reg_port_training),
    .port_frames           (reg_port_frames),
    .port_check_errors     (reg_port_check_errors),
    .port_link_losses      (reg_port_link_losses),
    .port_stall_us         (reg_port_stall_us),
    .port_last_cycle       (reg_port_last_cycle),
    .ring_written          (ring_written),
    .ring_sent             (ring_sent),
    .ring_acknowledged     (ring_acknowledged),
    .epoch                 (reg_epoch),
    .flush_complete        (flush_complete_reg),
    .port_enable           (port_enable_reg),
    .flush_request         (flush_request_reg),
    .flush_busy            (flush_busy_reg),
    .ack_value             (ack_value),
    .ack_write             (ack_write),
    .restart               (restart_request),
    .mask_reset            (reg_mask_reset),
    .mask_selection        (mask_selection_reg),
    .mask_write_enable     (mask_write_enable),
    .mask_write_port       (mask_write_port),
    .mask_write_copy       (mask_write_copy),
    .mask_write_word       (mask_write_word),
    .mask_write_data       (mask_write_data),
    .mask_acknowledge      (mask_acknowledge_reg),
    .port_trainings        (reg_port_trainings),
    .port_training_failures (reg_port_training_failures),
    .port_loss_cause       (reg_port_loss_cause),
    .port_failure_cause    (reg_port_failure_cause),
    .port_source_held      (reg_port_source_held),
    .cable_clock_present   (reg_cable_clock_present),
    .system_pll_locked     (system_pll_locked),
    .deskew_pll_locked     (deskew_pll_locked),
    .bridge_clock_present  (bridge_clock_present),
    .frequency_valid       (frequency_valid),
    .cable_frequency       (cable_frequency),
    .bridge_frequency      (bridge_frequency),
    .lane_figures          (reg_lane_figures),
    .source_select         (source_select_reg),
    .source_profile        (source_profile),
    .source_count          (source_count),
    .source_seed           (source_seed),
    .source_divider        (source_divider),
    .source_base           (source_base),
    .source_acknowledge    (source_acknowledge_reg),
    .sram_test_start       (sram_test_start),
    .sram_test_background  (sram_test_background),
    .sram_test_words       (sram_test_words),
    .sram_result_answers   (sram_test_answers),
    .sram_result_refused   (sram_test_refused),
    .sram_result_busy      (sram_test_busy),
    .sram_result_passed    (sram_test_passed),
    .sram_result_failed    (sram_test_failed),
    .sram_result_aborted   (sram_test_aborted),
    .sram_result_background (sram_test_tested_background),
    .sram_result_errors    (sram_test_errors),
    .sram_result_device    (sram_test_device),
    .sram_result_address   (sram_test_address),
    .sram_result_element   (sram_test_element),
    .sram_result_expected  (sram_test_expected),
    .sram_result_read      (sram_test_read),
    .sram_test_failed      (led_sram_test_failed),
    .source_selected       (led_source_selected),
    .dropped_command_words (dropped_command_words),
    .command_lost          (command_lost),
    .order_error           (order_error),
    .bridge_pll_probe      (bridge_pll_probe)
  );

endmodule
