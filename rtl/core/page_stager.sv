// Page stager: 128 page RAMs, 20 header RAMs, their write queues, half states and the flush reader.
module page_stager (
  // CORE SIDE
  input  logic                  core_clk,
  input  logic                  core_reset,

  // BUNDLES, index 2p + l for lane l of port p
  input  logic [3:0]            bundle_valid,
  input  logic [3:0][4:0]       bundle_k,
  input  logic [3:0][1:0]       bundle_old_count,
  input  logic [3:0][1:0][8:0]  bundle_old_address,
  input  logic [3:0][1:0][31:0] bundle_old_data,
  input  logic [3:0]            bundle_close,
  input  logic [3:0]            bundle_close_half,
  input  logic [3:0][31:0]      bundle_close_word,
  input  logic [3:0]            bundle_open,
  input  logic [3:0]            bundle_open_half,
  input  logic [3:0][2:0][31:0] bundle_open_word,
  input  logic [3:0]            bundle_mask_write,
  input  logic [3:0][1:0][31:0] bundle_open_mask,
  input  logic [3:0][1:0]       bundle_new_count,
  input  logic [3:0][2:0][8:0]  bundle_new_address,
  input  logic [3:0][2:0][31:0] bundle_new_data,
  input  logic [3:0]            half_full_crossed,

  output logic [127:0]          other_half_free,   // bank 64p + 2k + l

  // SRAM SIDE
  input  logic                  sram_clk,
  input  logic                  sram_reset,
  output logic                  reader_reset,
  output logic                  page_valid,
  input  logic                  page_ready,
  output logic [7:0]            page_word_index,
  output logic [31:0]           page_data,
  output logic                  page_last,
  input  logic                  ring_slot_free,
  output logic                  reader_idle       // flush reader, nothing queued or in copy
);

  // RESET OF THE SRAM SIDE
  // A core reset reaches the reader, the sram ends of the crossing FIFOs and
  // the ring writer as a copy that asserts on an sram_clk edge, because the
  // ring writer takes it as a synchronous term beside flops that keep their
  // state. The copy leaves reset three sram cycles after the core, so the
  // FIFOs restart empty from both ends. Events written in that gap stay in
  // the FIFOs and are read after the release.
  reset_copy reader_reset_sync (
    .clk         (sram_clk),
    .own_reset   (sram_reset),
    .other_reset (core_reset),
    .reset       (reader_reset)
  );

  // LANES
  logic [3:0][3:0][7:0]  page_write_enable;
  logic [3:0][3:0][8:0]  page_write_address;
  logic [3:0][3:0][31:0] page_write_data;
  logic [3:0][4:0]       header_write_enable;
  logic [3:0][8:0]       header_write_address;
  logic [3:0][4:0][31:0] header_write_data;
  logic [3:0]            lane_event_valid;
  logic [3:0]            lane_event_urgent;
  logic [3:0][4:0]       lane_event_k;
  logic [3:0]            lane_event_half;
  logic [3:0][31:0]      lane_other_half_free;
  logic                  free_core_valid;
  logic [7:0]            free_core_data;
  logic                  free_lane_valid;
  logic [7:0]            free_lane_data;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    stager_lane #(.LANE(lane)) write_side (
      .core_clk             (core_clk),
      .core_reset           (core_reset),
      .bundle_valid         (bundle_valid[lane]),
      .bundle_k             (bundle_k[lane]),
      .bundle_old_count     (bundle_old_count[lane]),
      .bundle_old_address   (bundle_old_address[lane]),
      .bundle_old_data      (bundle_old_data[lane]),
      .bundle_close         (bundle_close[lane]),
      .bundle_close_half    (bundle_close_half[lane]),
      .bundle_close_word    (bundle_close_word[lane]),
      .bundle_open          (bundle_open[lane]),
      .bundle_open_half     (bundle_open_half[lane]),
      .bundle_open_word     (bundle_open_word[lane]),
      .bundle_mask_write    (bundle_mask_write[lane]),
      .bundle_open_mask     (bundle_open_mask[lane]),
      .bundle_new_count     (bundle_new_count[lane]),
      .bundle_new_address   (bundle_new_address[lane]),
      .bundle_new_data      (bundle_new_data[lane]),
      .half_full_crossed    (half_full_crossed[lane]),
      .free_valid           (free_lane_valid && {free_lane_data[7], free_lane_data[1]} == 2'(lane)),
      .free_k               (free_lane_data[6:2]),
      .free_half            (free_lane_data[0]),
      .page_write_enable    (page_write_enable[lane]),
      .page_write_address   (page_write_address[lane]),
      .page_write_data      (page_write_data[lane]),
      .header_write_enable  (header_write_enable[lane]),
      .header_write_address (header_write_address[lane]),
      .header_write_data    (header_write_data[lane]),
      .event_valid          (lane_event_valid[lane]),
      .event_urgent         (lane_event_urgent[lane]),
      .event_k              (lane_event_k[lane]),
      .event_half           (lane_event_half[lane]),
      .other_half_free      (lane_other_half_free[lane])
    );
  end

  for (genvar bank = 0; bank < 128; bank++) begin : half_free
    assign other_half_free[bank] = lane_other_half_free[2 * (bank / 64) + bank % 2][(bank % 64) / 2];
  end

  // DESCRIPTOR EVENTS, core to sram
  logic [3:0]      event_ready;
  logic [3:0]      reader_event_valid;
  logic [3:0][6:0] reader_event_data;

  for (genvar lane = 0; lane < 4; lane++) begin : events
    async_fifo #(.WIDTH(7), .DEPTH(16)) event_fifo (
      .write_clk   (core_clk),
      .write_reset (core_reset),
      .write_valid (lane_event_valid[lane]),
      .write_ready (event_ready[lane]),
      .write_data  ({lane_event_urgent[lane], lane_event_k[lane], lane_event_half[lane]}),
      .write_level (),
      .read_clk    (sram_clk),
      .read_reset  (reader_reset),
      .read_valid  (reader_event_valid[lane]),
      .read_ready  (1'b1),
      .read_data   (reader_event_data[lane])
    );
  end

  // FREED HALVES, sram to core
  // Registered once before they fan out to the lanes
  logic       free_valid;
  logic       free_ready;
  logic [6:0] free_bank;
  logic       free_half;

  async_fifo #(.WIDTH(8), .DEPTH(4)) free_fifo (
    .write_clk   (sram_clk),
    .write_reset (reader_reset),
    .write_valid (free_valid),
    .write_ready (free_ready),
    .write_data  ({free_bank, free_half}),
    .write_level (),
    .read_clk    (core_clk),
    .read_reset  (core_reset),
    .read_valid  (free_core_valid),
    .read_ready  (1'b1),
    .read_data   (free_core_data)
  );

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) free_lane_valid <= 1'b0;
    else free_lane_valid <= free_core_valid;

  always_ff @(posedge core_clk) free_lane_data <= free_core_data;

  // PAGE RAMS
  logic [3:0][3:0][8:0]  page_read_address;
  logic [127:0]          page_read_zero;
  logic [127:0][31:0]    page_read_data;

  for (genvar bank = 0; bank < 128; bank++) begin : pages
    localparam int LANE  = 2 * (bank / 64) + bank % 2;
    localparam int K     = (bank % 64) / 2;

    stager_ram page_ram (
      .write_clk     (core_clk),
      .write_enable  (page_write_enable[LANE][K % 4][K / 4]),
      .write_address (page_write_address[LANE][K % 4]),
      .write_data    (page_write_data[LANE][K % 4]),
      .read_clk      (sram_clk),
      .read_address  (page_read_address[LANE][K % 4]),
      .read_zero     (page_read_zero[bank]),
      .read_data     (page_read_data[bank])
    );
  end

  // HEADER RAMS, one per lane and header word, entry (k, half)
  // Index 0 to 4 holds page words 0, 1, 2, 4 and 5.
  logic [3:0][8:0]       header_read_address;
  logic [3:0][4:0]       header_read_zero;
  logic [3:0][4:0][31:0] header_read_data;

  for (genvar lane = 0; lane < 4; lane++) begin : headers
    for (genvar word = 0; word < 5; word++) begin : words
      stager_ram header_ram (
        .write_clk     (core_clk),
        .write_enable  (header_write_enable[lane][word]),
        .write_address (header_write_address[lane]),
        .write_data    (header_write_data[lane][word]),
        .read_clk      (sram_clk),
        .read_address  (header_read_address[lane]),
        .read_zero     (header_read_zero[lane][word]),
        .read_data     (header_read_data[lane][word])
      );
    end
  end

  // FLUSH READER
  logic [3:0]      reader_event_urgent;
  logic [3:0][4:0] reader_event_k;
  logic [3:0]      reader_event_half;

  for (genvar lane = 0; lane < 4; lane++) begin : event_fields
    assign {reader_event_urgent[lane], reader_event_k[lane], reader_event_half[lane]} =
        reader_event_data[lane];
  end

  flush_reader reader (
    .sram_clk            (sram_clk),
    .reader_reset        (reader_reset),
    .event_valid         (reader_event_valid),
    .event_urgent        (reader_event_urgent),
    .event_k             (reader_event_k),
    .event_half          (reader_event_half),
    .free_valid          (free_valid),
    .free_ready          (free_ready),
    .free_bank           (free_bank),
    .free_half           (free_half),
    .page_read_address   (page_read_address),
    .page_read_zero      (page_read_zero),
    .page_read_data      (page_read_data),
    .header_read_address (header_read_address),
    .header_read_zero    (header_read_zero),
    .header_read_data    (header_read_data),
    .page_valid          (page_valid),
    .page_ready          (page_ready),
    .page_word_index     (page_word_index),
    .page_data           (page_data),
    .page_last           (page_last),
    .ring_slot_free      (ring_slot_free),
    .idle                (reader_idle)
  );

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    for (int lane = 0; lane < 4; lane++)
      if (lane_event_valid[lane])
        assert (event_ready[lane]) else $error("page_stager: event queue of lane %0d overflows", lane);
`endif

endmodule
