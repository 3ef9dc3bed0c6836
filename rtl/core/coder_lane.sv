// Coder lane: change detector, change compactor and run-length coder for 32 banks.
module coder_lane
  import coder_pkg::*;
  import compactor_pkg::*;
#(
    parameter bit PORT = 1'b0,
    parameter bit LANE = 1'b0
) (
    input  logic             core_clk,
    input  logic             core_reset,
    input  logic [7:0]       epoch,

    // VISIT
    input  logic             visit_valid,
    input  visit_kind_t      visit_kind,
    input  logic [1:0]       visit_selection,
    input  logic [4:0]       visit_k,
    input  logic [63:0]      visit_word,
    input  logic [47:0]      visit_cycle,
    input  logic             visit_last,

    // STAGING WRITES TO THIS LANE, reg_clk
    input  logic             reg_clk,
    input  logic             mask_write_enable,
    input  logic             mask_write_copy,
    input  logic [4:0]       mask_write_k,
    input  logic             mask_write_upper,
    input  logic [31:0]      mask_write_data,

    // ADMISSION
    output logic [31:0]      room_ok,

    // STAGER BUNDLE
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

  // DETECTOR
  logic        change_valid;
  visit_kind_t change_kind;
  logic [4:0]  change_k;
  logic [47:0] change_cycle;
  logic        change_last;
  logic [63:0] change_mask;
  logic        change_forced;
  logic [63:0] change_signal_mask;

  change_detector detector (
    .core_clk,
    .core_reset,
    .visit_valid,
    .visit_kind,
    .visit_selection,
    .visit_k,
    .visit_word,
    .visit_cycle,
    .visit_last,
    .reg_clk,
    .mask_write_enable,
    .mask_write_copy,
    .mask_write_k,
    .mask_write_upper,
    .mask_write_data,
    .out_valid         (change_valid),
    .out_kind          (change_kind),
    .out_k             (change_k),
    .out_cycle         (change_cycle),
    .out_last          (change_last),
    .out_change        (change_mask),
    .out_forced_literal(change_forced),
    .out_signal_mask   (change_signal_mask)
  );

  // COMPACTOR
  typedef struct packed {
    logic [63:0] signal_mask;
    logic        forced;
    visit_kind_t kind;
    logic [4:0]  k;
    logic [47:0] cycle;
    logic        last;
  } sideband_t;

  sideband_t       sideband_in, sideband_out;
  logic            class_valid;
  logic [63:0]     class_mask;
  logic [6:0]      class_count;
  change_class_t   class_kind;
  logic [7:0][5:0] class_position;

  assign sideband_in = '{signal_mask: change_signal_mask, forced: change_forced, kind: change_kind,
                         k: change_k, cycle: change_cycle, last: change_last};

  change_compactor #(.SIDEBAND_WIDTH($bits(sideband_t))) compactor (
    .core_clk,
    .core_reset,
    .in_valid    (change_valid),
    .in_mask     (change_mask),
    .in_sideband (sideband_in),
    .out_valid   (class_valid),
    .out_mask    (class_mask),
    .out_sideband(sideband_out),
    .out_count   (class_count),
    .out_class   (class_kind),
    .out_position(class_position)
  );

  // CODER
  run_length_coder #(.PORT(PORT), .LANE(LANE)) coder (
    .core_clk,
    .core_reset,
    .epoch,
    .in_valid         (class_valid),
    .in_kind          (sideband_out.kind),
    .in_k             (sideband_out.k),
    .in_cycle         (sideband_out.cycle),
    .in_last          (sideband_out.last),
    .in_forced_literal(sideband_out.forced),
    .in_class         (class_kind),
    .in_count         (class_count),
    .in_position      (class_position),
    .in_mask          (class_mask),
    .in_signal_mask   (sideband_out.signal_mask),
    .room_ok,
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

  // CHECKS
`ifndef SYNTHESIS
  // Admission registers room_ok for a bank's next visit 31 cycles after the
  // previous visit was admitted, one cycle before it reached this lane, so
  // the bundle with the new flag must come within 30 cycles of its visit.
  int unsigned cycle_count;
  int unsigned visit_times[$];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      cycle_count <= 0;
      visit_times.delete();
    end else begin
      cycle_count <= cycle_count + 1;
      if (visit_valid) visit_times.push_back(cycle_count);
      if (bundle_valid) begin
        assert (visit_times.size() > 0 && cycle_count - visit_times[0] + 1 < REVISIT_CYCLES)
          else $error("coder_lane: bundle %0d cycles after its visit", cycle_count - visit_times[0]);
        void'(visit_times.pop_front());
      end
    end
  end
`endif

endmodule
