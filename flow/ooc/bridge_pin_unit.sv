// Timing unit of the upload unit with fabric flops standing in for the bridge pin registers.
module bridge_pin_unit (
  // CLOCKS AND RESETS
  input  logic             bridge_pll_clk,
  input  logic             bridge_reset,
  input  logic             reg_clk,
  input  logic             reg_reset,
  input  logic             mask_reset,
  input  logic             core_clk,
  input  logic             core_reset,

  // PIN REGISTER STAND-INS
  output logic [35:0]      pad_out,
  output logic [35:0]      pad_tristate,
  input  logic [35:0]      pad_in,
  input  logic             pad_txe_n,
  input  logic             pad_rxf_n,
  output logic [3:0]       pad_strobe,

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
  output logic             bridge_pll_probe
);

  // UPLOAD UNIT
  // Every other port connects by name, so a port added to the unit stops
  // elaboration here until it is declared above.
  logic [31:0] bridge_write_data;
  logic [3:0]  bridge_write_be;
  logic        bridge_write_drive;
  logic [31:0] bridge_read_data;
  logic [3:0]  bridge_read_be;
  logic        bridge_txe_n;
  logic        bridge_rxf_n;
  logic        bridge_wr_n;
  logic        bridge_rd_n;
  logic        bridge_oe_n;
  logic        bridge_siwu_n;

  upload_unit upload_unit (
    .bridge_clk (bridge_pll_clk),
    .*
  );

  // PIN REGISTERS
  // One tristate flop per pin, as in the I/O cells, kept apart so that the
  // fan-out of the drive decision is timed as in the image.
  (* keep *) logic [35:0] tristate_register;

  always_ff @(posedge bridge_pll_clk or posedge bridge_reset)
    if (bridge_reset) begin
      pad_out           <= '0;
      tristate_register <= '1;
      pad_strobe        <= '1;
      bridge_txe_n      <= 1'b1;
      bridge_rxf_n      <= 1'b1;
      {bridge_read_be, bridge_read_data} <= '0;
    end else begin
      pad_out           <= {bridge_write_be, bridge_write_data};
      tristate_register <= {36{!bridge_write_drive}};
      pad_strobe        <= {bridge_siwu_n, bridge_oe_n, bridge_rd_n, bridge_wr_n};
      bridge_txe_n      <= pad_txe_n;
      bridge_rxf_n      <= pad_rxf_n;
      {bridge_read_be, bridge_read_data} <= pad_in;
    end

  assign pad_tristate = tristate_register;

endmodule
