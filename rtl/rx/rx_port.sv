// Receive port of one cable: receiver and skid buffer.
module rx_port (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         rx_fifo_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_fifo_reset,

  // LANES
  input  logic [63:0]  lane_data,
  output logic [15:0]  delay_load_n,
  output logic [15:0]  delay_move,
  output logic [15:0]  delay_direction,
  input  logic [15:0]  delay_cflag,

  // STATUS, RX_CLK
  output logic         symbol_toggle,
  output logic         check_fail_toggle,
  output logic         status_training,
  output logic         status_aligned,
  output logic         status_locked,
  output logic         train_timeout,
  output logic [15:0][23:0] lane_figures,
  output logic         figures_toggle,

  // FRAMES, CORE_CLK
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [127:0] pair_data,
  output logic [4:0]   pair_index,
  output logic [47:0]  frame_cycle,
  output logic         frame_gap,
  output logic [4:0]   level,
  output logic         frame_committed,
  output logic [47:0]  last_commit_cycle,
  input  logic         flush_mark,
  output logic         flush_frames_due
);

  logic        beat_valid;
  logic [5:0]  beat_index;
  logic [63:0] beat_data;
  logic [47:0] beat_cycle;
  logic        frame_commit;
  logic        frame_space;

  cable_receiver receiver (
    .rx_clk            (rx_clk),
    .rx_reset          (rx_reset),
    .rx_fifo_reset     (rx_fifo_reset),
    .lane_data         (lane_data),
    .delay_load_n      (delay_load_n),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .delay_cflag       (delay_cflag),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .frame_cycle       (beat_cycle),
    .frame_commit      (frame_commit),
    .frame_space       (frame_space),
    .symbol_toggle     (symbol_toggle),
    .check_fail_toggle (check_fail_toggle),
    .status_training   (status_training),
    .status_aligned    (status_aligned),
    .status_locked     (status_locked),
    .train_timeout     (train_timeout),
    .lane_figures      (lane_figures),
    .figures_toggle    (figures_toggle)
  );

  skid_buffer skid (
    .rx_clk          (rx_clk),
    .rx_reset        (rx_reset),
    .rx_fifo_reset   (rx_fifo_reset),
    .write_valid     (beat_valid),
    .write_index     (beat_index),
    .write_data      (beat_data),
    .write_cycle     (beat_cycle),
    .write_commit    (frame_commit),
    .write_space     (frame_space),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_fifo_reset (core_fifo_reset),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_data       (pair_data),
    .pair_index      (pair_index),
    .frame_cycle     (frame_cycle),
    .frame_gap       (frame_gap),
    .level           (level),
    .frame_committed   (frame_committed),
    .last_commit_cycle (last_commit_cycle),
    .flush_mark        (flush_mark),
    .flush_frames_due  (flush_frames_due)
  );

endmodule
