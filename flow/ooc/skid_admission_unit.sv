// Timing unit of one skid buffer, the pattern source, their port admission and coder lane 0.
module skid_admission_unit
  import coder_pkg::*;
(
    // RECEIVE SIDE
    input  logic             rx_clk,
    input  logic             rx_reset,
    input  logic             rx_fifo_reset,
    input  logic             write_valid,
    input  logic [5:0]       write_index,
    input  logic [63:0]      write_data,
    input  logic [47:0]      write_cycle,
    input  logic             write_commit,
    output logic             write_space,

    // CORE SIDE
    input  logic             core_clk,
    input  logic             core_reset,
    input  logic             core_fifo_reset,
    input  logic [7:0]       epoch,
    input  logic             flush_request,
    input  logic [63:0]      other_half_free,
    input  logic [31:0]      odd_room_ok,        // lane 1 is left out
    input  logic [1:0]       mask_selection,
    output logic [1:0]       mask_acknowledge,
    input  logic             mask_write_enable,
    input  logic             mask_write_copy,
    input  logic [4:0]       mask_write_k,
    input  logic             mask_write_upper,
    input  logic [31:0]      mask_write_data,
    output logic [4:0]       level,
    output logic             frame_committed,
    output logic [47:0]      last_commit_cycle,
    output logic             flush_busy,
    output logic [47:0]      flush_cycle,
    input  logic             receive_drained,
    input  logic             source_selection,
    output logic             source_acknowledge,
    input  logic [31:0]      source_seed,
    input  logic [2:0]       source_profile,
    input  logic [3:0]       source_count,
    input  logic [15:0]      source_divider,
    input  logic [47:0]      source_base,
    output logic             source_held,
    output logic             source_frame,
    output logic [47:0]      source_frame_cycle,
    output logic             port_idle,

    // LANE 1 VISITS
    output logic [63:0]      odd_visit_word,

    // LANE 0 BUNDLE
    output logic             bundle_valid,
    output logic [4:0]       bundle_k,
    output logic [1:0]       bundle_old_count,
    output logic [1:0][8:0]  bundle_old_address,
    output logic [1:0][31:0] bundle_old_data,
    output logic             bundle_close,
    output logic             bundle_close_half,
    output logic [31:0]      bundle_close_word,
    output logic             bundle_open,
    output logic             bundle_open_half,
    output logic [2:0][31:0] bundle_open_word,
    output logic             bundle_mask_write,
    output logic [1:0][31:0] bundle_open_mask,
    output logic [1:0]       bundle_new_count,
    output logic [2:0][8:0]  bundle_new_address,
    output logic [2:0][31:0] bundle_new_data,
    output logic             half_full_crossed,
    output logic             flush_done
);

  // SKID BUFFER
  logic         pair_valid;
  logic         pair_ready;
  logic [127:0] pair_data;
  logic [4:0]   pair_index;
  logic [47:0]  frame_cycle;
  logic         flush_frames_due;
  logic         frame_gap;

  skid_buffer skid (
    .rx_clk,
    .rx_reset,
    .rx_fifo_reset,
    .write_valid,
    .write_index,
    .write_data,
    .write_cycle,
    .write_commit,
    .write_space,
    .core_clk,
    .core_reset,
    .core_fifo_reset,
    .pair_valid,
    .pair_ready,
    .pair_data,
    .pair_index,
    .frame_cycle,
    .frame_gap,
    .level,
    .frame_committed,
    .last_commit_cycle,
    .flush_mark       (flush_request),
    .flush_frames_due
  );

  // PATTERN SOURCE
  logic             source_start;
  logic             source_run;
  logic             source_valid;
  logic             source_ready;
  logic [127:0]     source_data;
  logic [4:0]       source_index;
  logic [47:0]      source_cycle;

  pattern_source source (
    .core_clk,
    .core_reset,
    .core_fifo_reset,
    .seed         (source_seed),
    .profile      (source_profile),
    .sparse_count (source_count),
    .divider      (source_divider),
    .base         (source_base),
    .start        (source_start),
    .run          (source_run),
    .pair_valid   (source_valid),
    .pair_ready   (source_ready),
    .pair_data    (source_data),
    .pair_index   (source_index),
    .frame_cycle  (source_cycle),
    .held         (source_held)
  );

  // ADMISSION
  logic             visit_valid;
  visit_kind_t      visit_kind;
  logic [1:0]       visit_selection;
  logic [4:0]       visit_k;
  logic [1:0][63:0] visit_word;
  logic [47:0]      visit_cycle;
  logic             visit_last;
  logic [31:0]      even_room_ok;
  logic [63:0]      bank_room_ok;

  always_comb
    for (int k = 0; k < 32; k++)
      bank_room_ok[2*k +: 2] = {odd_room_ok[k], even_room_ok[k]};

  port_admission admission (
    .core_clk,
    .core_reset,
    .core_fifo_reset,
    .pair_valid,
    .pair_ready,
    .pair_data,
    .pair_index,
    .frame_cycle,
    .frame_gap,
    .level,
    .receive_drained,
    .source_selection,
    .source_acknowledge,
    .source_start,
    .source_run,
    .source_valid,
    .source_ready,
    .source_data,
    .source_index,
    .source_cycle,
    .source_frame,
    .source_frame_cycle,
    .flush_request,
    .flush_frames_due,
    .flush_busy,
    .flush_cycle,
    .lane_flush_done (flush_done),
    .mask_selection,
    .mask_acknowledge,
    .bank_room_ok,
    .other_half_free,
    .visit_valid,
    .visit_kind,
    .visit_selection,
    .visit_k,
    .visit_word,
    .visit_cycle,
    .visit_last,
    .idle (port_idle)
  );

  assign odd_visit_word = visit_word[1];

  // LANE 0
  // The staging write port runs on core_clk here, a stricter target than
  // reg_clk, so that the unit keeps its two clocks
  coder_lane #(.PORT(1'b0), .LANE(1'b0)) lane (
    .core_clk,
    .core_reset,
    .epoch,
    .visit_valid,
    .visit_kind,
    .visit_selection,
    .visit_k,
    .visit_word (visit_word[0]),
    .visit_cycle,
    .visit_last,
    .reg_clk    (core_clk),
    .mask_write_enable,
    .mask_write_copy,
    .mask_write_k,
    .mask_write_upper,
    .mask_write_data,
    .room_ok    (even_room_ok),
    .bundle_valid,
    .bundle_k,
    .bundle_old_count,
    .bundle_old_address,
    .bundle_old_data,
    .bundle_close,
    .bundle_close_half,
    .bundle_close_word,
    .bundle_open,
    .bundle_open_half,
    .bundle_open_word,
    .bundle_mask_write,
    .bundle_open_mask,
    .bundle_new_count,
    .bundle_new_address,
    .bundle_new_data,
    .half_full_crossed,
    .flush_done
  );

endmodule
