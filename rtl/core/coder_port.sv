// Coder port: pattern source, admission and the two coder lanes of one probe port.
module coder_port
  import coder_pkg::*;
#(
    parameter bit PORT = 1'b0
) (
    input  logic                  core_clk,
    input  logic                  core_reset,
    input  logic                  core_fifo_reset,   // all-domain reset only
    input  logic [7:0]            epoch,

    // SKID BUFFER
    input  logic                  pair_valid,
    output logic                  pair_ready,
    input  logic [127:0]          pair_data,
    input  logic [4:0]            pair_index,
    input  logic [47:0]           frame_cycle,
    input  logic                  frame_gap,
    input  logic [4:0]            level,
    input  logic                  receive_drained,   // from the link monitor

    // PATTERN SOURCE
    input  logic                  source_selection,  // synchronised
    output logic                  source_acknowledge,
    input  logic [31:0]           source_seed,       // register side, held while selected
    input  logic [2:0]            source_profile,
    input  logic [3:0]            source_count,
    input  logic [15:0]           source_divider,
    input  logic [47:0]           source_base,
    output logic                  source_held,
    output logic                  source_frame,      // last pair of a source frame taken
    output logic [47:0]           source_frame_cycle,
    output logic                  port_idle,

    // FLUSH
    input  logic                  flush_request,
    input  logic                  flush_frames_due,  // frames committed before the request wait
    output logic                  flush_busy,
    output logic                  flush_done,        // with the pass's last bundles
    output logic [47:0]           flush_cycle,       // last coded cycle

    // MASK
    input  logic [1:0]            mask_selection,    // synchronised
    output logic [1:0]            mask_acknowledge,
    input  logic                  reg_clk,
    input  logic                  mask_write_enable, // staging write bus, reg_clk
    input  logic                  mask_write_port,
    input  logic                  mask_write_copy,
    input  logic [6:0]            mask_write_word,   // bank word / 2, upper half word % 2
    input  logic [31:0]           mask_write_data,

    // STAGER, INDEXED BY LANE
    input  logic [63:0]           other_half_free,   // by bank
    output logic [1:0]            bundle_valid,
    output logic [1:0][4:0]       bundle_k,
    output logic [1:0][1:0]       bundle_old_count,
    output logic [1:0][1:0][8:0]  bundle_old_address,
    output logic [1:0][1:0][31:0] bundle_old_data,
    output logic [1:0]            bundle_close,
    output logic [1:0]            bundle_close_half,
    output logic [1:0][31:0]      bundle_close_word,
    output logic [1:0]            bundle_open,
    output logic [1:0]            bundle_open_half,
    output logic [1:0][2:0][31:0] bundle_open_word,
    output logic [1:0]            bundle_mask_write,
    output logic [1:0][1:0][31:0] bundle_open_mask,
    output logic [1:0][1:0]       bundle_new_count,
    output logic [1:0][2:0][8:0]  bundle_new_address,
    output logic [1:0][2:0][31:0] bundle_new_data,
    output logic [1:0]            half_full_crossed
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
  logic [1:0]       lane_flush_done;
  logic [1:0][31:0] room_ok;
  logic [63:0]      bank_room_ok;

  always_comb begin
    for (int k = 0; k < 32; k++)
      for (int lane = 0; lane < 2; lane++) bank_room_ok[2*k+lane] = room_ok[lane][k];
  end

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
    .lane_flush_done(lane_flush_done[0]),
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

  // LANES
  // Staging word w of a port is half w % 2 of bank w / 2, so bit 1 picks
  // the lane and bits 6 to 2 the entry
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    coder_lane #(.PORT(PORT), .LANE(lane)) lane_coder (
      .core_clk,
      .core_reset,
      .epoch,
      .visit_valid,
      .visit_kind,
      .visit_selection,
      .visit_k,
      .visit_word        (visit_word[lane]),
      .visit_cycle,
      .visit_last,
      .reg_clk,
      .mask_write_enable (mask_write_enable && mask_write_port == PORT && mask_write_word[1] == 1'(lane)),
      .mask_write_copy,
      .mask_write_k      (mask_write_word[6:2]),
      .mask_write_upper  (mask_write_word[0]),
      .mask_write_data,
      .room_ok           (room_ok[lane]),
      .bundle_valid      (bundle_valid[lane]),
      .bundle_k          (bundle_k[lane]),
      .bundle_old_count  (bundle_old_count[lane]),
      .bundle_old_address(bundle_old_address[lane]),
      .bundle_old_data   (bundle_old_data[lane]),
      .bundle_close      (bundle_close[lane]),
      .bundle_close_half (bundle_close_half[lane]),
      .bundle_close_word (bundle_close_word[lane]),
      .bundle_open       (bundle_open[lane]),
      .bundle_open_half  (bundle_open_half[lane]),
      .bundle_open_word  (bundle_open_word[lane]),
      .bundle_mask_write (bundle_mask_write[lane]),
      .bundle_open_mask  (bundle_open_mask[lane]),
      .bundle_new_count  (bundle_new_count[lane]),
      .bundle_new_address(bundle_new_address[lane]),
      .bundle_new_data   (bundle_new_data[lane]),
      .half_full_crossed (half_full_crossed[lane]),
      .flush_done        (lane_flush_done[lane])
    );
  end

  // Both lanes run in lockstep, so lane 0 speaks for the port
  assign flush_done = lane_flush_done[0];

`ifndef SYNTHESIS
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
    end else begin
      assert (lane_flush_done[0] == lane_flush_done[1])
        else $error("coder_port: lanes out of step");
    end
  end
`endif

endmodule
