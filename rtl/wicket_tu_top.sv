// Board top of the trace uploader: clocks, resets and I/O cells around the uploader.
module wicket_tu_top #(
  parameter bit PLACEHOLDER = 1'b0     // pin-level image logic instead of the uploader
) (
  input  logic        osc_clk,
  input  logic        board_reset_n,
  output logic [3:0]  led,

  input  logic        cable0_clk,
  input  logic [15:0] cable0_lane,
  output logic        cable0_credit,
  output logic        cable0_link,
  input  logic        cable1_clk,
  input  logic [15:0] cable1_lane,
  output logic        cable1_credit,
  output logic        cable1_link,

  output logic        sram0_clk,
  output logic [19:0] sram0_address,
  inout  wire  [35:0] sram0_data,
  output logic        sram0_cen_n,
  output logic        sram0_ce_n,
  output logic        sram0_we_n,
  output logic        sram0_adv_ld,
  output logic        sram0_oe_n,
  output logic [3:0]  sram0_bw_n,
  output logic        sram1_clk,
  output logic [19:0] sram1_address,
  inout  wire  [35:0] sram1_data,
  output logic        sram1_cen_n,
  output logic        sram1_ce_n,
  output logic        sram1_we_n,
  output logic        sram1_adv_ld,
  output logic        sram1_oe_n,
  output logic [3:0]  sram1_bw_n,

  input  logic        bridge_clk,
  inout  wire  [31:0] bridge_data,
  inout  wire  [3:0]  bridge_be,
  input  logic        bridge_txe_n,
  input  logic        bridge_rxf_n,
  output logic        bridge_wr_n,
  output logic        bridge_rd_n,
  output logic        bridge_oe_n,
  output logic        bridge_siwu_n,
  output logic        bridge_reset_n
);

  // CLOCKS

  // These wires carry the clock net names that the LPF constrains.
  logic core_clk;
  logic sram_clk;
  logic reg_clk;
  logic bridge_pll_clk;
  logic rx0_eclk;
  logic rx1_eclk;
  logic rx0_clk;
  logic rx1_clk;
  logic system_locked;
  logic bridge_locked;

  system_pll system_pll (
    .osc_clk  (osc_clk),
    .core_clk (core_clk),
    .sram_clk (sram_clk),
    .reg_clk  (reg_clk),
    .locked   (system_locked)
  );

  bridge_pll bridge_pll (
    .bridge_clk (bridge_clk),
    .pll_clk    (bridge_pll_clk),
    .locked     (bridge_locked)
  );

  // RESETS
  // The board reset pin and the system PLL lock reset every domain. A sram
  // reset or CONTROL.RESTART also resets the core, which starts a new epoch.
  // The skid buffers' counts take the all-domain reset only.
  logic system_reset_async;
  logic bridge_reset_async;
  logic core_reset_async;
  logic core_reset;
  logic core_fifo_reset;
  logic sram_reset;
  logic reg_reset;
  logic reg_mask_reset;
  logic bridge_reset;
  logic restart_request;
  logic [3:0] restart_hold;

  logic bridge_clock_absent;

  assign system_reset_async = !board_reset_n || !system_locked;
  assign bridge_reset_async = system_reset_async || !bridge_locked || bridge_clock_absent;
  assign core_reset_async   = system_reset_async || sram_reset;

  // RESTART comes from reg_clk and asserts the core reset on a core_clk
  // edge, because the logic that a core reset keeps takes the reset and its
  // effects as data. The all-domain reset, which clears that logic too,
  // asserts it at once.
  reset_copy core_reset_sync (
    .clk         (core_clk),
    .own_reset   (core_reset_async),
    .other_reset (restart_hold[3]),
    .reset       (core_reset)
  );

  reset_sync core_fifo_reset_sync (
    .clk         (core_clk),
    .async_reset (system_reset_async),
    .reset       (core_fifo_reset)
  );

  reset_sync sram_reset_sync (
    .clk         (sram_clk),
    .async_reset (system_reset_async),
    .reset       (sram_reset)
  );

  reset_sync reg_reset_sync (
    .clk         (reg_clk),
    .async_reset (system_reset_async),
    .reset       (reg_reset)
  );

  // The mask selections and the acknowledge's synchroniser take the
  // all-domain reset alone, so an apply outlives a reg reset.
  reset_sync reg_mask_reset_sync (
    .clk         (reg_clk),
    .async_reset (system_reset_async),
    .reset       (reg_mask_reset)
  );

  // The bridge chip is reset by the all-domain reset only, never by a reg
  // reset alone, which would drop the commands waiting in the chip.
  logic chip_reset;

  reset_sync chip_reset_sync (
    .clk         (reg_clk),
    .async_reset (system_reset_async),
    .reset       (chip_reset)
  );

  reset_sync bridge_reset_sync (
    .clk         (bridge_pll_clk),
    .async_reset (bridge_reset_async),
    .reset       (bridge_reset)
  );

  // BRIDGE CLOCK WATCH
  // The pin clock is sampled as data on sram_clk, because the deskew PLL's
  // output may run on, and its LOCK stay high, when its input stops. Only
  // the all-domain reset clears the watch, so a core reset alone leaves the
  // bridge domain running.
  logic watch_reset;

  reset_sync watch_reset_sync (
    .clk         (sram_clk),
    .async_reset (system_reset_async),
    .reset       (watch_reset)
  );

  clock_watch bridge_clock_watch (
    .probe  (bridge_clk),
    .clk    (sram_clk),
    .reset  (watch_reset),
    .absent (bridge_clock_absent)
  );

  // Four reg_clk cycles of RESTART cover eight core_clk cycles.
  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset)
      restart_hold <= '0;
    else if (restart_request)
      restart_hold <= 4'b1111;
    else
      restart_hold <= {restart_hold[2:0], 1'b0};

  // CABLES

  logic [63:0] rx0_lane_data;
  logic [63:0] rx1_lane_data;
  logic        rx0_reset;
  logic        rx1_reset;
  logic        rx0_clock_probe;
  logic        rx1_clock_probe;
  logic [15:0] rx0_delay_load_n, rx0_delay_move, rx0_delay_direction, rx0_delay_cflag;
  logic [15:0] rx1_delay_load_n, rx1_delay_move, rx1_delay_direction, rx1_delay_cflag;
  logic [1:0]  eclk_stop;
  logic [1:0]  clkdiv_reset;
  logic [1:0]  credit;
  logic [1:0]  link;

  cable_io cable0_io (
    .core_clk        (core_clk),
    .pad_clk         (cable0_clk),
    .pad_lane        (cable0_lane),
    .pad_credit      (cable0_credit),
    .pad_link        (cable0_link),
    .eclk_stop       (eclk_stop[0]),
    .clkdiv_reset    (clkdiv_reset[0]),
    .rx_eclk         (rx0_eclk),
    .rx_clk          (rx0_clk),
    .rx_clock_probe  (rx0_clock_probe),
    .lane_data       (rx0_lane_data),
    .delay_load_n    (rx0_delay_load_n),
    .delay_move      (rx0_delay_move),
    .delay_direction (rx0_delay_direction),
    .delay_cflag     (rx0_delay_cflag),
    .credit          (credit[0]),
    .link            (link[0])
  );

  cable_io cable1_io (
    .core_clk        (core_clk),
    .pad_clk         (cable1_clk),
    .pad_lane        (cable1_lane),
    .pad_credit      (cable1_credit),
    .pad_link        (cable1_link),
    .eclk_stop       (eclk_stop[1]),
    .clkdiv_reset    (clkdiv_reset[1]),
    .rx_eclk         (rx1_eclk),
    .rx_clk          (rx1_clk),
    .rx_clock_probe  (rx1_clock_probe),
    .lane_data       (rx1_lane_data),
    .delay_load_n    (rx1_delay_load_n),
    .delay_move      (rx1_delay_move),
    .delay_direction (rx1_delay_direction),
    .delay_cflag     (rx1_delay_cflag),
    .credit          (credit[1]),
    .link            (link[1])
  );

  // SRAMS

  logic [19:0] sram0_address_d;
  logic        sram0_adv_ld_d, sram0_cen_n_d, sram0_ce_n_d, sram0_we_n_d, sram0_oe_n_d;
  logic [3:0]  sram0_bw_n_d;
  logic [35:0] sram0_write_data;
  logic        sram0_write_drive;
  logic [35:0] sram0_read_data;

  sram_io sram0_io (
    .clk         (sram_clk),
    .reset       (sram_reset),
    .address     (sram0_address_d),
    .adv_ld      (sram0_adv_ld_d),
    .cen_n       (sram0_cen_n_d),
    .ce_n        (sram0_ce_n_d),
    .we_n        (sram0_we_n_d),
    .oe_n        (sram0_oe_n_d),
    .bw_n        (sram0_bw_n_d),
    .write_data  (sram0_write_data),
    .write_drive (sram0_write_drive),
    .read_data   (sram0_read_data),
    .pad_clk     (sram0_clk),
    .pad_address (sram0_address),
    .pad_adv_ld  (sram0_adv_ld),
    .pad_cen_n   (sram0_cen_n),
    .pad_ce_n    (sram0_ce_n),
    .pad_we_n    (sram0_we_n),
    .pad_oe_n    (sram0_oe_n),
    .pad_bw_n    (sram0_bw_n),
    .pad_data    (sram0_data)
  );

  logic [19:0] sram1_address_d;
  logic        sram1_adv_ld_d, sram1_cen_n_d, sram1_ce_n_d, sram1_we_n_d, sram1_oe_n_d;
  logic [3:0]  sram1_bw_n_d;
  logic [35:0] sram1_write_data;
  logic        sram1_write_drive;
  logic [35:0] sram1_read_data;

  sram_io sram1_io (
    .clk         (sram_clk),
    .reset       (sram_reset),
    .address     (sram1_address_d),
    .adv_ld      (sram1_adv_ld_d),
    .cen_n       (sram1_cen_n_d),
    .ce_n        (sram1_ce_n_d),
    .we_n        (sram1_we_n_d),
    .oe_n        (sram1_oe_n_d),
    .bw_n        (sram1_bw_n_d),
    .write_data  (sram1_write_data),
    .write_drive (sram1_write_drive),
    .read_data   (sram1_read_data),
    .pad_clk     (sram1_clk),
    .pad_address (sram1_address),
    .pad_adv_ld  (sram1_adv_ld),
    .pad_cen_n   (sram1_cen_n),
    .pad_ce_n    (sram1_ce_n),
    .pad_we_n    (sram1_we_n),
    .pad_oe_n    (sram1_oe_n),
    .pad_bw_n    (sram1_bw_n),
    .pad_data    (sram1_data)
  );

  // BRIDGE

  logic [31:0] bridge_read_data;
  logic [3:0]  bridge_read_be;
  logic [31:0] bridge_write_data;
  logic [3:0]  bridge_write_be;
  logic        bridge_write_drive;
  logic        bridge_txe_n_q;
  logic        bridge_rxf_n_q;
  logic        bridge_wr_n_d;
  logic        bridge_rd_n_d;
  logic        bridge_oe_n_d;
  logic        bridge_siwu_n_d;

  bridge_io bridge_io (
    .clk          (bridge_pll_clk),
    .reset        (bridge_reset),
    .reg_clk      (reg_clk),
    .write_data   (bridge_write_data),
    .write_be     (bridge_write_be),
    .write_drive  (bridge_write_drive),
    .read_data    (bridge_read_data),
    .read_be      (bridge_read_be),
    .txe_n        (bridge_txe_n_q),
    .rxf_n        (bridge_rxf_n_q),
    .wr_n         (bridge_wr_n_d),
    .rd_n         (bridge_rd_n_d),
    .oe_n         (bridge_oe_n_d),
    .siwu_n       (bridge_siwu_n_d),
    .chip_reset_n (!chip_reset),
    .pad_data     (bridge_data),
    .pad_be       (bridge_be),
    .pad_txe_n    (bridge_txe_n),
    .pad_rxf_n    (bridge_rxf_n),
    .pad_wr_n     (bridge_wr_n),
    .pad_rd_n     (bridge_rd_n),
    .pad_oe_n     (bridge_oe_n),
    .pad_siwu_n   (bridge_siwu_n),
    .pad_reset_n  (bridge_reset_n)
  );

  // LOGIC BEHIND THE PINS

  logic [1:0] cable_activity;
  logic [1:0] sram_error;
  logic       sram_test_failed;
  logic [1:0] source_selected;

  if (PLACEHOLDER) begin : gen_image
    assign restart_request  = 1'b0;
    assign sram_test_failed = 1'b0;
    assign source_selected  = '0;

    cable_monitor cable0_monitor (
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .rx_clk          (rx0_clk),
      .rx_clock_probe  (rx0_clock_probe),
      .lane_data       (rx0_lane_data),
      .delay_cflag     (rx0_delay_cflag),
      .delay_load_n    (rx0_delay_load_n),
      .delay_move      (rx0_delay_move),
      .delay_direction (rx0_delay_direction),
      .eclk_stop       (eclk_stop[0]),
      .clkdiv_reset    (clkdiv_reset[0]),
      .rx_reset        (rx0_reset),
      .credit          (credit[0]),
      .link            (link[0]),
      .activity        (cable_activity[0])
    );

    cable_monitor cable1_monitor (
      .core_clk        (core_clk),
      .core_reset      (core_reset),
      .rx_clk          (rx1_clk),
      .rx_clock_probe  (rx1_clock_probe),
      .lane_data       (rx1_lane_data),
      .delay_cflag     (rx1_delay_cflag),
      .delay_load_n    (rx1_delay_load_n),
      .delay_move      (rx1_delay_move),
      .delay_direction (rx1_delay_direction),
      .eclk_stop       (eclk_stop[1]),
      .clkdiv_reset    (clkdiv_reset[1]),
      .rx_reset        (rx1_reset),
      .credit          (credit[1]),
      .link            (link[1]),
      .activity        (cable_activity[1])
    );

    zbt_exerciser sram0_exerciser (
      .clk         (sram_clk),
      .reset       (sram_reset),
      .address     (sram0_address_d),
      .adv_ld      (sram0_adv_ld_d),
      .cen_n       (sram0_cen_n_d),
      .ce_n        (sram0_ce_n_d),
      .we_n        (sram0_we_n_d),
      .oe_n        (sram0_oe_n_d),
      .bw_n        (sram0_bw_n_d),
      .write_data  (sram0_write_data),
      .write_drive (sram0_write_drive),
      .read_data   (sram0_read_data),
      .error       (sram_error[0])
    );

    zbt_exerciser sram1_exerciser (
      .clk         (sram_clk),
      .reset       (sram_reset),
      .address     (sram1_address_d),
      .adv_ld      (sram1_adv_ld_d),
      .cen_n       (sram1_cen_n_d),
      .ce_n        (sram1_ce_n_d),
      .we_n        (sram1_we_n_d),
      .oe_n        (sram1_oe_n_d),
      .bw_n        (sram1_bw_n_d),
      .write_data  (sram1_write_data),
      .write_drive (sram1_write_drive),
      .read_data   (sram1_read_data),
      .error       (sram_error[1])
    );

    bridge_loopback bridge_loopback (
      .clk         (bridge_pll_clk),
      .reset       (bridge_reset),
      .read_data   (bridge_read_data),
      .read_be     (bridge_read_be),
      .txe_n       (bridge_txe_n_q),
      .rxf_n       (bridge_rxf_n_q),
      .write_data  (bridge_write_data),
      .write_be    (bridge_write_be),
      .write_drive (bridge_write_drive),
      .wr_n        (bridge_wr_n_d),
      .rd_n        (bridge_rd_n_d),
      .oe_n        (bridge_oe_n_d),
      .siwu_n      (bridge_siwu_n_d)
    );
  end else begin : gen_uploader
    logic [1:0] rx_reset_request;
    logic [1:0] rx_fifo_reset;
    logic       ring_full;

    // Receive resets follow the link monitor; the skid counts only the all-domain reset.
    reset_sync rx0_reset_sync (
      .clk         (rx0_clk),
      .async_reset (system_reset_async || rx_reset_request[0]),
      .reset       (rx0_reset)
    );

    reset_sync rx1_reset_sync (
      .clk         (rx1_clk),
      .async_reset (system_reset_async || rx_reset_request[1]),
      .reset       (rx1_reset)
    );

    reset_sync rx0_fifo_reset_sync (
      .clk         (rx0_clk),
      .async_reset (system_reset_async),
      .reset       (rx_fifo_reset[0])
    );

    reset_sync rx1_fifo_reset_sync (
      .clk         (rx1_clk),
      .async_reset (system_reset_async),
      .reset       (rx_fifo_reset[1])
    );

    logic [1:0][15:0] delay_load_n;
    logic [1:0][15:0] delay_move;
    logic [1:0][15:0] delay_direction;
    logic [1:0][19:0] sram_address;
    logic [1:0]       sram_adv_ld;
    logic [1:0]       sram_cen_n;
    logic [1:0]       sram_ce_n;
    logic [1:0]       sram_we_n;
    logic [1:0]       sram_oe_n;
    logic [1:0][3:0]  sram_bw_n;
    logic [1:0][35:0] sram_write_data;
    logic [1:0]       sram_write_drive;

    assign {rx1_delay_load_n, rx0_delay_load_n}       = delay_load_n;
    assign {rx1_delay_move, rx0_delay_move}           = delay_move;
    assign {rx1_delay_direction, rx0_delay_direction} = delay_direction;
    assign {sram1_address_d, sram0_address_d}         = sram_address;
    assign {sram1_adv_ld_d, sram0_adv_ld_d}           = sram_adv_ld;
    assign {sram1_cen_n_d, sram0_cen_n_d}             = sram_cen_n;
    assign {sram1_ce_n_d, sram0_ce_n_d}               = sram_ce_n;
    assign {sram1_we_n_d, sram0_we_n_d}               = sram_we_n;
    assign {sram1_oe_n_d, sram0_oe_n_d}               = sram_oe_n;
    assign {sram1_bw_n_d, sram0_bw_n_d}               = sram_bw_n;
    assign {sram1_write_data, sram0_write_data}       = sram_write_data;
    assign {sram1_write_drive, sram0_write_drive}     = sram_write_drive;

    wicket_tu_core uploader (
      .core_clk           (core_clk),
      .core_reset         (core_reset),
      .core_fifo_reset    (core_fifo_reset),
      .sram_clk           (sram_clk),
      .sram_reset         (sram_reset),
      .reg_clk            (reg_clk),
      .reg_reset          (reg_reset),
      .reg_mask_reset     (reg_mask_reset),
      .bridge_clk         (bridge_pll_clk),
      .bridge_reset       (bridge_reset),
      .rx_clk             ({rx1_clk, rx0_clk}),
      .rx_reset           ({rx1_reset, rx0_reset}),
      .rx_fifo_reset      (rx_fifo_reset),
      .rx_reset_request   (rx_reset_request),
      .restart_request    (restart_request),
      .rx_clock_probe     ({rx1_clock_probe, rx0_clock_probe}),
      .lane_data          ({rx1_lane_data, rx0_lane_data}),
      .delay_load_n       (delay_load_n),
      .delay_move         (delay_move),
      .delay_direction    (delay_direction),
      .delay_cflag        ({rx1_delay_cflag, rx0_delay_cflag}),
      .eclk_stop          (eclk_stop),
      .clkdiv_reset       (clkdiv_reset),
      .credit             (credit),
      .link               (link),
      .sram_address       (sram_address),
      .sram_adv_ld        (sram_adv_ld),
      .sram_cen_n         (sram_cen_n),
      .sram_ce_n          (sram_ce_n),
      .sram_we_n          (sram_we_n),
      .sram_oe_n          (sram_oe_n),
      .sram_bw_n          (sram_bw_n),
      .sram_write_data    (sram_write_data),
      .sram_write_drive   (sram_write_drive),
      .sram_read_data     ({sram1_read_data, sram0_read_data}),
      .bridge_write_data  (bridge_write_data),
      .bridge_write_be    (bridge_write_be),
      .bridge_write_drive (bridge_write_drive),
      .bridge_read_data   (bridge_read_data),
      .bridge_read_be     (bridge_read_be),
      .bridge_txe_n       (bridge_txe_n_q),
      .bridge_rxf_n       (bridge_rxf_n_q),
      .bridge_wr_n        (bridge_wr_n_d),
      .bridge_rd_n        (bridge_rd_n_d),
      .bridge_oe_n        (bridge_oe_n_d),
      .bridge_siwu_n      (bridge_siwu_n_d),
      .system_locked        (system_locked),
      .bridge_locked        (bridge_locked),
      .bridge_clock_absent  (bridge_clock_absent),
      .port_up              (cable_activity),
      .ring_full            (ring_full),
      .led_sram_test_failed (sram_test_failed),
      .led_source_selected  (source_selected)
    );

    assign sram_error = {1'b0, ring_full};
  end

  // LEDS

  status_leds status_leds (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .system_locked    (system_locked),
    .bridge_locked    (bridge_locked),
    .sram_error       (sram_error),
    .sram_test_failed (sram_test_failed),
    .port_up          (cable_activity),
    .source_selected  (source_selected),
    .led              (led)
  );

endmodule
