// Upload engine, bridge interface, command parser and register file with their crossing FIFOs.
module upload_unit (
  // CLOCKS AND RESETS
  input  logic             bridge_clk,
  input  logic             bridge_reset,
  input  logic             reg_clk,
  input  logic             reg_reset,
  input  logic             mask_reset,         // all-domain reset in reg_clk
  input  logic             core_clk,
  input  logic             core_reset,

  // BRIDGE PIN REGISTERS
  output logic [31:0]      bridge_write_data,
  output logic [3:0]       bridge_write_be,
  output logic             bridge_write_drive,
  input  logic [31:0]      bridge_read_data,
  input  logic [3:0]       bridge_read_be,
  input  logic             bridge_txe_n,
  input  logic             bridge_rxf_n,
  output logic             bridge_wr_n,
  output logic             bridge_rd_n,
  output logic             bridge_oe_n,
  output logic             bridge_siwu_n,

  // DRAIN STREAM
  input  logic             drain_valid,
  output logic             drain_ready,
  input  logic [31:0]      drain_data,
  input  logic             drain_first,
  input  logic             drain_last,
  input  logic [31:0]      drain_packet_number,
  input  logic             drain_abort,
  output logic             page_done,

  // EVENTS
  input  logic             event_valid,
  input  logic [3:0]       event_type,
  input  logic [95:0]      event_payload,
  output logic             event_ready,
  output logic [4:0]       event_free,

  // STATUS SNAPSHOT
  input  logic [1:0]       port_up,
  input  logic [1:0]       port_training,
  input  logic [1:0][31:0] port_frames,
  input  logic [1:0][31:0] port_check_errors,
  input  logic [1:0][31:0] port_link_losses,
  input  logic [1:0][31:0] port_stall_us,
  input  logic [1:0][47:0] port_last_cycle,
  input  logic [31:0]      ring_written,
  input  logic [31:0]      ring_sent,
  input  logic [31:0]      ring_acknowledged,
  input  logic [7:0]       epoch,
  input  logic             flush_complete,
  input  logic [1:0][31:0] port_trainings,
  input  logic [1:0][31:0] port_training_failures,
  input  logic [1:0][2:0]  port_loss_cause,
  input  logic [1:0][2:0]  port_failure_cause,
  input  logic [1:0][31:0] port_source_held,
  input  logic [1:0]       cable_clock_present,

  // CLOCK STATUS
  input  logic             system_pll_locked,
  input  logic             deskew_pll_locked,
  input  logic             bridge_clock_present,
  input  logic             frequency_valid,
  input  logic [1:0][31:0] cable_frequency,
  input  logic [31:0]      bridge_frequency,

  // LANE FIGURES
  input  logic [1:0][15:0][31:0] lane_figures,

  // CONTROL
  output logic [1:0]       port_enable,
  output logic             flush_request,
  output logic             flush_busy,
  output logic [31:0]      ack_value,
  output logic             ack_write,
  output logic             restart,

  // MASKS
  output logic [1:0][1:0]  mask_selection,
  output logic             mask_write_enable,
  output logic             mask_write_port,
  output logic             mask_write_copy,
  output logic [6:0]       mask_write_word,
  output logic [31:0]      mask_write_data,
  input  logic [1:0][1:0]  mask_acknowledge,

  // PATTERN SOURCES
  output logic [1:0]       source_select,
  output logic [1:0][2:0]  source_profile,
  output logic [1:0][3:0]  source_count,
  output logic [1:0][31:0] source_seed,
  output logic [1:0][15:0] source_divider,
  output logic [1:0][47:0] source_base,
  input  logic [1:0]       source_acknowledge,

  // SRAM TEST
  output logic             sram_test_start,
  output logic [1:0]       sram_test_background,
  output logic [20:0]      sram_test_words,
  input  logic [7:0]       sram_result_answers,
  input  logic             sram_result_refused,
  input  logic             sram_result_busy,
  input  logic             sram_result_passed,
  input  logic             sram_result_failed,
  input  logic             sram_result_aborted,
  input  logic [1:0]       sram_result_background,
  input  logic [31:0]      sram_result_errors,
  input  logic             sram_result_device,
  input  logic [19:0]      sram_result_address,
  input  logic [2:0]       sram_result_element,
  input  logic [35:0]      sram_result_expected,
  input  logic [35:0]      sram_result_read,

  // LEDS
  output logic             sram_test_failed,
  output logic [1:0]       source_selected,

  // BRIDGE STATUS
  output logic [15:0]      dropped_command_words,
  output logic             command_lost,
  output logic             order_error,
  output logic             bridge_pll_probe    // bridge_clk / 16, never reset
);

  // FIFO RESETS
  // A crossing FIFO is emptied from both sides at once. The register FIFOs
  // follow a bridge or a reg reset, the event FIFO a bridge or a core reset.
  // Each side takes its own domain reset at once and the other one through
  // a copy that asserts on the side's clock edge, so that the register file,
  // the upload engine and the link event merge, which keep their state
  // through the other reset, see the FIFO's valid and ready change on their
  // own clock edges. A side leaves reset with its own domain.
  logic link_reset_bridge;
  /* verilator lint_off SYNCASYNCNET */
  logic link_reset_reg;                  // also the register file's synchronous clear
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_off SYNCASYNCNET */
  logic event_reset_bridge;              // also sampled by the core side
  /* verilator lint_on SYNCASYNCNET */
  logic event_reset_core;

  reset_copy reg_reset_bridge_sync (
    .clk         (bridge_clk),
    .own_reset   (bridge_reset),
    .other_reset (reg_reset),
    .reset       (link_reset_bridge)
  );

  reset_copy core_reset_bridge_sync (
    .clk         (bridge_clk),
    .own_reset   (bridge_reset),
    .other_reset (core_reset),
    .reset       (event_reset_bridge)
  );

  reset_copy bridge_reset_reg_sync (
    .clk         (reg_clk),
    .own_reset   (reg_reset),
    .other_reset (bridge_reset),
    .reset       (link_reset_reg)
  );

  logic bridge_reset_core;
  logic bridge_side_reset;               // event_reset_bridge in core_clk
  logic bridge_side_owed;

  reset_copy bridge_reset_core_sync (
    .clk         (core_clk),
    .own_reset   (core_reset),
    .other_reset (bridge_reset),
    .reset       (bridge_reset_core)
  );

  // The bridge side takes a core reset only on bridge_clk edges, and the
  // bridge clock may stop for up to 2 us without a bridge reset. So after a
  // core reset the core side stays in reset until it has seen the bridge
  // side's, and never writes into a FIFO whose other side still holds old
  // pointers. Events wait in the core meanwhile.
  bit_sync bridge_side_sync (
    .clk    (core_clk),
    .reset  (1'b0),
    .data   (event_reset_bridge),
    .synced (bridge_side_reset)
  );

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)
      bridge_side_owed <= 1'b1;
    else if (bridge_side_reset)
      bridge_side_owed <= 1'b0;

  assign event_reset_core = bridge_reset_core || bridge_side_owed;

  // EVENT FIFO
  logic        queued_event_valid;
  logic [3:0]  queued_event_type;
  logic [95:0] queued_event_payload;
  logic        queued_event_take;

  bridge_fifo #(
    .WIDTH        (100),
    .ADDRESS_BITS (4)
  ) event_fifo (
    .write_clk   (core_clk),
    .write_reset (event_reset_core),
    .write_valid (event_valid),
    .write_data  ({event_type, event_payload}),
    .write_ready (event_ready),
    .write_free  (event_free),
    .read_clk    (bridge_clk),
    .read_reset  (event_reset_bridge),
    .read_valid  (queued_event_valid),
    .read_data   ({queued_event_type, queued_event_payload}),
    .read_ready  (queued_event_take)
  );

  // RESPONSE FIFO
  logic        response_valid;
  logic        response_error;
  logic [15:0] response_address;
  logic [31:0] response_data;
  logic        response_ready;
  logic        queued_response_valid;
  logic        queued_response_error;
  logic [15:0] queued_response_address;
  logic [31:0] queued_response_data;
  logic        queued_response_take;

  bridge_fifo #(
    .WIDTH        (49),
    .ADDRESS_BITS (4)
  ) response_fifo (
    .write_clk   (reg_clk),
    .write_reset (link_reset_reg),
    .write_valid (response_valid),
    .write_data  ({response_error, response_address, response_data}),
    .write_ready (response_ready),
    .write_free  (),
    .read_clk    (bridge_clk),
    .read_reset  (link_reset_bridge),
    .read_valid  (queued_response_valid),
    .read_data   ({queued_response_error, queued_response_address, queued_response_data}),
    .read_ready  (queued_response_take)
  );

  // TEST BURSTS
  logic        test_write;
  logic [23:0] test_count;
  logic        burst_start;
  logic [23:0] burst_count;
  logic        burst_any;
  logic        burst_running;
  logic        test_running;

  test_burst_crossing test_crossing (
    .reg_clk       (reg_clk),
    .reg_reset     (reg_reset),
    .test_write    (test_write),
    .test_count    (test_count),
    .running       (test_running),
    .bridge_clk    (bridge_clk),
    .bridge_reset  (bridge_reset),
    .burst_start   (burst_start),
    .burst_count   (burst_count),
    .burst_any     (burst_any),
    .burst_running (burst_running)
  );

  // BRIDGE CLOCK PROBE
  clock_probe_divider bridge_clock_probe (
    .clk   (bridge_clk),
    .probe (bridge_pll_probe)
  );

  // UPLOAD ENGINE
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_ready;

  upload_engine upload_engine (
    .clk                 (bridge_clk),
    .reset               (bridge_reset),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_data          (drain_data),
    .drain_first         (drain_first),
    .drain_last          (drain_last),
    .drain_packet_number (drain_packet_number),
    .drain_abort         (drain_abort),
    .response_valid      (queued_response_valid),
    .response_error      (queued_response_error),
    .response_address    (queued_response_address),
    .response_data       (queued_response_data),
    .response_take       (queued_response_take),
    .event_valid         (queued_event_valid),
    .event_type          (queued_event_type),
    .event_payload       (queued_event_payload),
    .event_take          (queued_event_take),
    .test_start          (burst_start),
    .test_count          (burst_count),
    .test_any            (burst_any),
    .test_running        (burst_running),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_ready          (word_ready),
    .page_done           (page_done)
  );

  // BRIDGE INTERFACE
  logic        read_valid;
  logic [31:0] read_word;
  logic        read_room;

  bridge_interface bridge_interface (
    .clk         (bridge_clk),
    .reset       (bridge_reset),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .read_room   (read_room),
    .order_error (order_error),
    .write_data  (bridge_write_data),
    .write_be    (bridge_write_be),
    .write_drive (bridge_write_drive),
    .read_data   (bridge_read_data),
    .read_be     (bridge_read_be),
    .txe_n       (bridge_txe_n),
    .rxf_n       (bridge_rxf_n),
    .wr_n        (bridge_wr_n),
    .rd_n        (bridge_rd_n),
    .oe_n        (bridge_oe_n),
    .siwu_n      (bridge_siwu_n)
  );

  // COMMAND PARSER AND FIFO
  logic        parsed_valid;
  logic        parsed_error;
  logic        parsed_write;
  logic [11:0] parsed_address;
  logic [31:0] parsed_data;
  logic        parsed_ready;
  logic [4:0]  command_free;

  command_parser command_parser (
    .clk             (bridge_clk),
    .reset           (bridge_reset),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_room       (read_room),
    .command_valid   (parsed_valid),
    .command_error   (parsed_error),
    .command_write   (parsed_write),
    .command_address (parsed_address),
    .command_data    (parsed_data),
    .command_ready   (parsed_ready),
    .command_free    (command_free),
    .dropped_words   (dropped_command_words),
    .command_lost    (command_lost)
  );

  logic        command_valid;
  logic        command_error;
  logic        command_write;
  logic [11:0] queued_address;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        command_take;

  bridge_fifo #(
    .WIDTH        (46),
    .ADDRESS_BITS (4)
  ) command_fifo (
    .write_clk   (bridge_clk),
    .write_reset (link_reset_bridge),
    .write_valid (parsed_valid),
    .write_data  ({parsed_error, parsed_write, parsed_address, parsed_data}),
    .write_ready (parsed_ready),
    .write_free  (command_free),
    .read_clk    (reg_clk),
    .read_reset  (link_reset_reg),
    .read_valid  (command_valid),
    .read_data   ({command_error, command_write, queued_address, command_data}),
    .read_ready  (command_take)
  );

  assign command_address = {4'h0, queued_address};

  // REGISTER FILE
  register_file register_file (
    .clk                    (reg_clk),
    .reset                  (reg_reset),
    .mask_reset             (mask_reset),
    .bridge_reset_seen      (link_reset_reg),
    .command_valid          (command_valid),
    .command_write          (command_write),
    .command_error          (command_error),
    .command_address        (command_address),
    .command_data           (command_data),
    .command_take           (command_take),
    .response_valid         (response_valid),
    .response_error         (response_error),
    .response_address       (response_address),
    .response_data          (response_data),
    .response_ready         (response_ready),
    .port_up                (port_up),
    .port_training          (port_training),
    .port_frames            (port_frames),
    .port_check_errors      (port_check_errors),
    .port_link_losses       (port_link_losses),
    .port_stall_us          (port_stall_us),
    .port_last_cycle        (port_last_cycle),
    .port_trainings         (port_trainings),
    .port_training_failures (port_training_failures),
    .port_loss_cause        (port_loss_cause),
    .port_failure_cause     (port_failure_cause),
    .port_source_held       (port_source_held),
    .cable_clock_present    (cable_clock_present),
    .ring_written           (ring_written),
    .ring_sent              (ring_sent),
    .ring_acknowledged      (ring_acknowledged),
    .epoch                  (epoch),
    .flush_complete         (flush_complete),
    .system_pll_locked      (system_pll_locked),
    .deskew_pll_locked      (deskew_pll_locked),
    .bridge_clock_present   (bridge_clock_present),
    .frequency_valid        (frequency_valid),
    .cable_frequency        (cable_frequency),
    .bridge_frequency       (bridge_frequency),
    .lane_figures           (lane_figures),
    .port_enable            (port_enable),
    .flush_request          (flush_request),
    .flush_busy             (flush_busy),
    .ack_value              (ack_value),
    .ack_write              (ack_write),
    .restart                (restart),
    .test_write             (test_write),
    .test_count             (test_count),
    .test_running           (test_running),
    .mask_selection         (mask_selection),
    .mask_write_enable      (mask_write_enable),
    .mask_write_port        (mask_write_port),
    .mask_write_copy        (mask_write_copy),
    .mask_write_word        (mask_write_word),
    .mask_write_data        (mask_write_data),
    .mask_acknowledge       (mask_acknowledge),
    .source_select          (source_select),
    .source_profile         (source_profile),
    .source_count           (source_count),
    .source_seed            (source_seed),
    .source_divider         (source_divider),
    .source_base            (source_base),
    .source_acknowledge     (source_acknowledge),
    .sram_test_start        (sram_test_start),
    .sram_test_background   (sram_test_background),
    .sram_test_words        (sram_test_words),
    .sram_result_answers    (sram_result_answers),
    .sram_result_refused    (sram_result_refused),
    .sram_result_busy       (sram_result_busy),
    .sram_result_passed     (sram_result_passed),
    .sram_result_failed     (sram_result_failed),
    .sram_result_aborted    (sram_result_aborted),
    .sram_result_background (sram_result_background),
    .sram_result_errors     (sram_result_errors),
    .sram_result_device     (sram_result_device),
    .sram_result_address    (sram_result_address),
    .sram_result_element    (sram_result_element),
    .sram_result_expected   (sram_result_expected),
    .sram_result_read       (sram_result_read),
    .sram_test_failed       (sram_test_failed),
    .source_selected        (source_selected)
  );

endmodule
