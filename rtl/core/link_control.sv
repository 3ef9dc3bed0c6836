// Link monitors and credit flow of both ports, with their merged event stream.
module link_control #(
  parameter int SYMBOL_CYCLES = 200,
  parameter int TRAIN_CYCLES  = 10000
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [1:0]       port_enable,
  input  logic [1:0]       source_mode,       // pattern source selected or in force
  input  logic             sram_test_running, // synchronised, holds both ports down

  // RECEIVE SIDES, ASYNCHRONOUS
  input  logic [1:0]       rx_clock_probe,
  input  logic [1:0]       symbol_toggle,
  input  logic [1:0]       check_fail_toggle,
  input  logic [1:0]       rx_aligned,
  output logic [1:0]       rx_reset,
  output logic [1:0]       clkdiv_reset,
  output logic [1:0]       eclk_stop,

  // FRAMES
  input  logic [1:0]       frame_committed,
  input  logic [1:0][47:0] last_commit_cycle,
  input  logic [1:0][4:0]  level,
  input  logic [1:0]       source_frame,      // last pair of a source frame taken
  input  logic [1:0]       source_held,       // a source pair presented and not taken

  // CABLE LEVELS
  output logic [1:0]       credit,
  output logic [1:0]       link,
  output logic [1:0]       receive_drained,

  // LINK EVENTS
  output logic             event_valid,
  input  logic             event_ready,
  output logic             event_port,
  output logic [1:0]       event_kind,
  output logic [2:0]       event_cause,
  output logic [47:0]      event_cycle,
  output logic [95:0]      event_payload,     // LINK_EVENT packet payload, words 0 to 2

  // STATUS AND COUNTERS
  output logic [1:0]       port_up,
  output logic [1:0]       port_training,
  output logic [1:0][31:0] frames,
  output logic [1:0][31:0] check_errors,
  output logic [1:0][31:0] link_losses,
  output logic [1:0][31:0] stall_microseconds,
  output logic [1:0][31:0] source_held_cycles,
  output logic [1:0][31:0] trainings,
  output logic [1:0][31:0] training_failures,
  output logic [1:0][2:0]  loss_cause,
  output logic [1:0][2:0]  failure_cause,
  output logic [1:0]       clock_present
);

  logic [1:0]       port_event_valid;
  logic [1:0]       port_event_ready;
  logic [1:0][1:0]  port_event_kind;
  logic [1:0][2:0]  port_event_cause;
  logic [1:0][47:0] port_event_cycle;

  for (genvar port = 0; port < 2; port++) begin : gen_port
    link_monitor #(
      .SYMBOL_CYCLES (SYMBOL_CYCLES),
      .TRAIN_CYCLES  (TRAIN_CYCLES)
    ) monitor (
      .core_clk          (core_clk),
      .core_reset        (core_reset),
      .port_enable       (port_enable[port]),
      .source_mode       (source_mode[port]),
      .sram_test_running (sram_test_running),
      .rx_clock_probe    (rx_clock_probe[port]),
      .symbol_toggle     (symbol_toggle[port]),
      .check_fail_toggle (check_fail_toggle[port]),
      .rx_aligned        (rx_aligned[port]),
      .rx_reset          (rx_reset[port]),
      .clkdiv_reset      (clkdiv_reset[port]),
      .eclk_stop         (eclk_stop[port]),
      .frame_committed   (frame_committed[port]),
      .last_commit_cycle (last_commit_cycle[port]),
      .source_frame      (source_frame[port]),
      .port_up           (port_up[port]),
      .port_training     (port_training[port]),
      .link              (link[port]),
      .receive_drained   (receive_drained[port]),
      .clock_present     (clock_present[port]),
      .event_valid       (port_event_valid[port]),
      .event_ready       (port_event_ready[port]),
      .event_kind        (port_event_kind[port]),
      .event_cause       (port_event_cause[port]),
      .event_cycle       (port_event_cycle[port]),
      .frames            (frames[port]),
      .check_errors      (check_errors[port]),
      .link_losses       (link_losses[port]),
      .trainings         (trainings[port]),
      .training_failures (training_failures[port]),
      .loss_cause        (loss_cause[port]),
      .failure_cause     (failure_cause[port])
    );

    credit_flow flow (
      .core_clk           (core_clk),
      .core_reset         (core_reset),
      .port_up            (port_up[port]),
      .level              (level[port]),
      .source_mode        (source_mode[port]),
      .source_held        (source_held[port]),
      .credit             (credit[port]),
      .stall_microseconds (stall_microseconds[port]),
      .source_held_cycles (source_held_cycles[port])
    );
  end

  // PACKET PAYLOAD
  assign event_payload = {16'h0, event_cycle[47:32],
                          event_cycle[31:0],
                          8'h0, 5'h0, event_cause, 6'h0, event_kind, 7'h0, event_port};

  link_event_merge events (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .port_valid  (port_event_valid),
    .port_ready  (port_event_ready),
    .port_kind   (port_event_kind),
    .port_cause  (port_event_cause),
    .port_cycle  (port_event_cycle),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .event_port  (event_port),
    .event_kind  (event_kind),
    .event_cause (event_cause),
    .event_cycle (event_cycle)
  );

endmodule
