// Developer testbench top for one coder port, driven and checked from coder_tb.cpp.
module coder_tb
  import coder_pkg::*;
#(
    parameter bit PORT = 1'b1,
    parameter int FREE_DELAY = 16  // cycles from a bundle to other_half_free
) (
    input  logic                  core_clk,
    input  logic                  core_reset,
    input  logic [7:0]            epoch,

    input  logic                  pair_valid,
    output logic                  pair_ready,
    input  logic [127:0]          pair_data,
    input  logic [4:0]            pair_index,
    input  logic [47:0]           frame_cycle,
    input  logic                  frame_gap,

    input  logic                  flush_request,
    input  logic                  flush_frames_due,
    output logic                  flush_busy,
    output logic                  flush_done,
    output logic [47:0]           flush_cycle,

    // REGISTER SIDE
    input  logic                  reg_clk,
    input  logic                  core_fifo_reset,        // all-domain reset, clears both synchronisers
    input  logic [1:0]            register_selection,     // the register file's selection flops
    output logic [1:0]            register_acknowledge,   // acknowledge after its synchroniser
    input  logic                  mask_write_enable,
    input  logic                  mask_write_port,
    input  logic                  mask_write_copy,
    input  logic [6:0]            mask_write_word,
    input  logic [31:0]           mask_write_data,
    output logic [1:0]            mask_selection,         // after its synchroniser, as the port sees it
    output logic [1:0]            mask_acknowledge,

    // VISITS AT ADMISSION'S OUTPUT
    output logic                  observed_visit_valid,
    output logic [1:0]            observed_visit_kind,
    output logic [4:0]            observed_visit_k,
    output logic [1:0]            observed_visit_selection,
    output logic [1:0]            observed_pair0_free,    // other_half_free of banks 0 and 1 as admission sees it

    input  logic [63:0]           stager_half_free,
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

  // STAGER LATENCY
  // The C++ stand-in updates its half states as soon as it sees a bundle.
  // The delay line gives other_half_free the longest lag that admission
  // allows, so that a flag selected too early shows up as a stale admission.
  logic [FREE_DELAY-1:0][63:0] free_delay;
  logic [63:0]                 other_half_free;

  always_ff @(posedge core_clk) free_delay <= {free_delay[FREE_DELAY-2:0], stager_half_free};
  assign other_half_free = free_delay[FREE_DELAY-1];
  assign observed_pair0_free = other_half_free[1:0];

  // SELECTION AND ACKNOWLEDGE CROSSINGS
  // Two flops each way, cleared only by the all-domain reset as in the core
  logic [1:0] selection_meta, acknowledge_meta;

  always_ff @(posedge core_clk or posedge core_fifo_reset) begin
    if (core_fifo_reset) {mask_selection, selection_meta} <= '0;
    else {mask_selection, selection_meta} <= {selection_meta, register_selection};
  end

  always_ff @(posedge reg_clk or posedge core_fifo_reset) begin
    if (core_fifo_reset) {register_acknowledge, acknowledge_meta} <= '0;
    else {register_acknowledge, acknowledge_meta} <= {acknowledge_meta, mask_acknowledge};
  end

  // PATTERN SOURCE
  // Not selected here, so the skid stream stays in force throughout
  logic [4:0]  level              = '0;
  logic        receive_drained    = 1'b1;
  logic        source_selection   = 1'b0;
  logic [31:0] source_seed        = '0;
  logic [2:0]  source_profile     = '0;
  logic [3:0]  source_count       = '0;
  logic [15:0] source_divider     = 16'd50;
  logic [47:0] source_base        = '0;
  logic        source_acknowledge;
  logic        source_held;
  logic        source_frame;
  logic [47:0] source_frame_cycle;
  logic        port_idle;

  coder_port #(.PORT(PORT)) dut (.*);

  assign observed_visit_valid     = dut.visit_valid;
  assign observed_visit_kind      = 2'(dut.visit_kind);
  assign observed_visit_k         = dut.visit_k;
  assign observed_visit_selection = dut.visit_selection;

  // ADMISSION AGAINST THE UNDELAYED HALF STATES
  // A visit issued in one cycle appears on the visit register in the next.
  // Its banks must then have had their other half free in the stand-in's
  // own state, or for a frame room in the open page.
  logic [63:0] free_at_issue, room_at_issue;

  always_ff @(posedge core_clk) begin
    free_at_issue <= stager_half_free;
    room_at_issue <= dut.bank_room_ok;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset && dut.visit_valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        automatic int bank = 2 * int'(dut.visit_k) + lane;
        if (dut.visit_kind == VISIT_FRAME)
          assert (free_at_issue[bank] || room_at_issue[bank])
            else $error("coder_tb: frame admitted for bank %0d with no room and its other half busy", bank);
        else
          assert (free_at_issue[bank])
            else $error("coder_tb: pass admitted for bank %0d with its other half busy", bank);
      end
    end
  end

  // BUNDLE SHAPE
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (bundle_valid[lane]) begin
          assert (bundle_old_count[lane] <= 2'd2) else $error("coder_tb: lane %0d old count %0d", lane, bundle_old_count[lane]);
          assert (!bundle_close[lane] || bundle_open[lane]) else $error("coder_tb: lane %0d close without open", lane);
          assert (!bundle_close[lane] || bundle_open_half[lane] != bundle_close_half[lane])
            else $error("coder_tb: lane %0d reopens the closed half", lane);
          assert (bundle_close[lane] || bundle_old_count[lane] == 2'd0)
            else $error("coder_tb: lane %0d old words without a close", lane);
          assert (!bundle_open[lane] || bundle_mask_write[lane])
            else $error("coder_tb: lane %0d opens a page without writing words 4 and 5", lane);
        end else begin
          assert (!bundle_close[lane] && !bundle_open[lane] && !bundle_mask_write[lane]
                  && bundle_old_count[lane] == 2'd0 && bundle_new_count[lane] == 2'd0)
            else $error("coder_tb: lane %0d writes without a bundle", lane);
        end
      end
    end
  end

endmodule
