// Top-level testbench: the board top with emulators, ZBT SRAMs and the USB bridge, checked through the host decoder.
`timescale 1ps / 1ps

// Probes into the board top's I/O cell wrappers, for the SRAM model's bus checks
`ifndef TB_SRAM0_RELEASED
  `define TB_SRAM0_RELEASED dut.sram0_io.gen_data[0].tristate
`endif
`ifndef TB_SRAM1_RELEASED
  `define TB_SRAM1_RELEASED dut.sram1_io.gen_data[0].tristate
`endif

// The netlist is flat, so its build leaves out every probe and force below dut
`ifndef TB_NETLIST
// Probes into the uploader for the directed cases' own checks
`define TB_CORE       dut.gen_uploader.uploader
`define TB_READER     `TB_CORE.page_stager.reader
`define TB_ENGINE     `TB_CORE.upload_unit.upload_engine
`define TB_ADMISSION0 `TB_CORE.gen_coder[0].coder_port.admission
`define TB_ADMISSION1 `TB_CORE.gen_coder[1].coder_port.admission
`define TB_UPLOAD     `TB_CORE.upload_unit
`define TB_REGISTERS  `TB_CORE.upload_unit.register_file
`define TB_SKID0      `TB_CORE.gen_rx[0].rx_port.skid
`endif

module tb_top;

  import "DPI-C" function void tb_emulator_generator(input int port, input int activity, input int fraction,
                                                     input longint seed, input longint first_cycle,
                                                     input longint frames);
  import "DPI-C" function int tb_emulator_file(input int port, input string path, input longint frames);
  import "DPI-C" function longint unsigned tb_emulator_last_cycle(input int port);
  import "DPI-C" function longint tb_emulator_complete_frames(input int port);
  import "DPI-C" function int unsigned tb_host_ack_value();
  import "DPI-C" function int tb_host_register(input int address, output int unsigned data);
  import "DPI-C" function int tb_host_flush_done(input int port, output longint unsigned cycle);
  import "DPI-C" function int tb_host_link_events(input int port, input int event_kind);
  import "DPI-C" function int tb_host_down_events(input int port, input int cause);
  import "DPI-C" function int tb_host_down_event(input int port, input int index, output int cause,
                                                 output longint unsigned cycle);
  import "DPI-C" function int tb_host_segment(input int port, input int index, output longint unsigned first,
                                              output longint unsigned last);
  import "DPI-C" function longint tb_host_words();
  import "DPI-C" function longint tb_host_pages();
  import "DPI-C" function void tb_check_risk(input int port, input longint unsigned from_ps,
                                             input longint unsigned to_ps);
  import "DPI-C" function void tb_check_expect(input int port, input int segments, input int epochs);
  import "DPI-C" function void tb_check_allow(input int duplicates, input int truncated);
  import "DPI-C" function int tb_check_run(input string label, input int flushed, input string dump_prefix);
  import "DPI-C" function void tb_host_pause(input int on);
  import "DPI-C" function longint tb_host_first_page_from(input longint position);
  import "DPI-C" function void tb_mask_write(input int port, input int word, input int unsigned data);
  import "DPI-C" function void tb_mask_apply(input int port);
  import "DPI-C" function int tb_mask_selection(input int port, input int bits);
  import "DPI-C" function int tb_mask_selection_next(input int port);
  import "DPI-C" function longint unsigned tb_noisy_mask(input int bank);
  import "DPI-C" function void tb_pass_record_on();
  import "DPI-C" function void tb_frame_record_on();
  import "DPI-C" function void tb_frame_taken(input int port, input longint unsigned cycle);
  import "DPI-C" function void tb_core_reset_end();
  import "DPI-C" function void tb_pass_start(input int port, input int kind, input longint unsigned cycle,
                                             input longint unsigned time_ps);
  import "DPI-C" function int tb_pass_count(input int port, input int kind);
  import "DPI-C" function longint tb_mask_changed_while_masked(input int port);
  import "DPI-C" function void tb_emulator_budget(input int port, input longint frames);
  import "DPI-C" function longint unsigned tb_emulator_start_ps(input int port, input longint unsigned cycle);
  import "DPI-C" function longint unsigned tb_emulator_next_cycle(input int port);
  import "DPI-C" function int unsigned wtu_command_word0(input int op, input int unsigned address,
                                                         input int unsigned data);
  import "DPI-C" function void tb_source_config(input int port, input int unsigned seed, input int profile,
                                                input int count, input longint unsigned base);
  import "DPI-C" function int tb_source_switch(input int port, input int to_source, input longint unsigned time_ps);
  import "DPI-C" function void tb_source_frame(input int port, input longint unsigned cycle);
  import "DPI-C" function int tb_source_runs(input int port);
  import "DPI-C" function longint tb_source_frames(input int port);
  import "DPI-C" function longint unsigned tb_source_last(input int port);
  import "DPI-C" function int tb_host_test_bursts();
  import "DPI-C" function longint tb_host_test_burst(input int burst, input int field);
  import "DPI-C" function int tb_host_errors();
  import "DPI-C" function int tb_host_error(input int index, output int unsigned version, output int unsigned word);

  // REGISTERS
  localparam logic [15:0] ID           = 16'h000;
  localparam logic [15:0] VERSION      = 16'h001;
  localparam logic [15:0] CONTROL      = 16'h002;
  localparam logic [15:0] STATUS       = 16'h003;
  localparam logic [15:0] ACK          = 16'h004;
  localparam logic [15:0] RING_WRITTEN = 16'h005;
  localparam logic [15:0] RING_SENT    = 16'h006;
  localparam logic [15:0] RING_LEVEL   = 16'h007;
  localparam logic [15:0] PORT_FRAMES  = 16'h010;
  localparam logic [15:0] PORT_CHECK_ERRORS = 16'h011;
  localparam logic [15:0] PORT_LINK_LOSSES  = 16'h012;
  localparam logic [15:0] PORT_STALL_US     = 16'h013;
  localparam logic [15:0] PORT_LAST_LO = 16'h014;
  localparam logic [15:0] PORT_LAST_HI = 16'h015;
  localparam logic [15:0] MASK_CONTROL = 16'h008;
  localparam logic [15:0] MASK_STAGED  = 16'h016;
  localparam logic [15:0] MASK_STAGING = 16'h100;
  localparam logic [15:0] SCRATCH           = 16'h009;
  localparam logic [15:0] CLOCK_STATUS      = 16'h00A;
  localparam logic [15:0] CABLE0_FREQUENCY  = 16'h00B;
  localparam logic [15:0] BRIDGE_FREQUENCY  = 16'h00D;
  localparam logic [15:0] TEST_CONTROL      = 16'h00E;
  localparam logic [15:0] COMMAND_ERRORS    = 16'h00F;
  localparam logic [15:0] SOURCE_CONTROL    = 16'h017;
  localparam logic [15:0] SOURCE_SEED       = 16'h018;
  localparam logic [15:0] SOURCE_DIVIDER    = 16'h019;
  localparam logic [15:0] SOURCE_BASE_LO    = 16'h01A;
  localparam logic [15:0] SOURCE_BASE_HI    = 16'h01B;
  localparam logic [15:0] PORT_TRAININGS    = 16'h01C;
  localparam logic [15:0] PORT_TRAINING_FAILURES = 16'h01D;
  localparam logic [15:0] PORT_CAUSES       = 16'h01E;
  localparam logic [15:0] SRAM_TEST_CONTROL = 16'h030;
  localparam logic [15:0] SRAM_TEST_WORDS   = 16'h031;
  localparam logic [15:0] SRAM_TEST_STATUS  = 16'h032;
  localparam logic [15:0] SRAM_TEST_ERRORS  = 16'h033;
  localparam logic [15:0] SRAM_TEST_ADDRESS = 16'h034;
  localparam logic [15:0] SRAM_TEST_EXPECTED = 16'h035;
  localparam logic [15:0] SRAM_TEST_READ    = 16'h036;
  localparam logic [15:0] SRAM_TEST_PARITY  = 16'h037;
  localparam logic [15:0] LANE_FIGURES      = 16'h040;
  localparam logic [15:0] PORT_SOURCE_HELD  = 16'h01F;
  localparam logic [31:0] ID_VALUE     = 32'h5754_5531;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0202;

  typedef logic [63:0] masks_t [64];   // one mask per bank

  // BOARD
  logic        osc_clk       = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [3:0]  led;
  logic        cable0_clk, cable1_clk;
  logic [15:0] cable0_lane, cable1_lane;
  logic        cable0_credit, cable1_credit, cable0_link, cable1_link;
  logic        sram0_clk, sram1_clk;
  logic [19:0] sram0_address, sram1_address;
  wire  [35:0] sram0_data, sram1_data;
  logic        sram0_cen_n, sram0_ce_n, sram0_we_n, sram0_adv_ld, sram0_oe_n;
  logic        sram1_cen_n, sram1_ce_n, sram1_we_n, sram1_adv_ld, sram1_oe_n;
  logic [3:0]  sram0_bw_n, sram1_bw_n;
  logic        bridge_clk;
  wire  [31:0] bridge_data;
  wire  [3:0]  bridge_be;
  logic        bridge_txe_n, bridge_rxf_n;
  logic        bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_siwu_n, bridge_reset_n;

  always #5000 osc_clk = !osc_clk;

  wicket_tu_top dut (.*);

  emulator #(.PORT(0), .NAME("emulator0")) emulator0 (
    .clock (cable0_clk), .lane (cable0_lane), .credit (cable0_credit), .link (cable0_link));
  emulator #(.PORT(1), .NAME("emulator1")) emulator1 (
    .clock (cable1_clk), .lane (cable1_lane), .credit (cable1_credit), .link (cable1_link));

  zbt_sram #(.NAME("sram0")) sram0 (
    .clk (sram0_clk), .cen_n (sram0_cen_n), .ce_n (sram0_ce_n), .we_n (sram0_we_n), .adv_ld (sram0_adv_ld),
    .oe_n (sram0_oe_n), .bw_n (sram0_bw_n), .address (sram0_address), .dq (sram0_data),
    .host_drive (!`TB_SRAM0_RELEASED));
  zbt_sram #(.NAME("sram1")) sram1 (
    .clk (sram1_clk), .cen_n (sram1_cen_n), .ce_n (sram1_ce_n), .we_n (sram1_we_n), .adv_ld (sram1_adv_ld),
    .oe_n (sram1_oe_n), .bw_n (sram1_bw_n), .address (sram1_address), .dq (sram1_data),
    .host_drive (!`TB_SRAM1_RELEASED));

  usb_bridge #(.NAME("usb_bridge")) bridge (
    .bridge_clk (bridge_clk), .data (bridge_data), .be (bridge_be), .txe_n (bridge_txe_n),
    .rxf_n (bridge_rxf_n), .wr_n (bridge_wr_n), .rd_n (bridge_rd_n), .oe_n (bridge_oe_n),
    .siwu_n (bridge_siwu_n), .reset_n (bridge_reset_n));

  // ERRORS
  int errors = 0;
  string test;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ps ERROR %s: %s", $time, test, message);
  endfunction

  // PIN WATCH
  // Link-status drops and credit-low time at the board pins, per port.
  longint link_drops [2] = '{0, 0};
  time    last_drop  [2] = '{0, 0};
  time    last_rise  [2] = '{0, 0};
  longint credit_drops [2] = '{0, 0};
  time    credit_low_ps [2] = '{0, 0};   // credit low with link-status high
  time    credit_fell   [2] = '{0, 0};
  bit     credit_held   [2] = '{0, 0};
  logic [1:0] link_pins, credit_pins;
  logic [1:0] link_last = '0, credit_last = '0;

  assign link_pins   = {cable1_link, cable0_link};
  assign credit_pins = {cable1_credit, cable0_credit};

  always @(link_pins or credit_pins) begin
    for (int p = 0; p < 2; p++) begin
      if (link_last[p] && !link_pins[p]) begin
        link_drops[p]++;
        last_drop[p] = $time;
        $display("%0t ps: port %0d link-status low", $time, p);
      end
      if (!link_last[p] && link_pins[p]) begin
        last_rise[p] = $time;
        $display("%0t ps: port %0d link-status high", $time, p);
      end
      if (credit_held[p] && (credit_pins[p] || !link_pins[p])) begin
        credit_low_ps[p] += $time - credit_fell[p];
        credit_held[p] = 1'b0;
      end
      if (credit_last[p] && !credit_pins[p] && link_pins[p]) begin
        credit_drops[p]++;
        credit_fell[p] = $time;
        credit_held[p] = 1'b1;
      end
    end
    link_last   = link_pins;
    credit_last = credit_pins;
  end

  // Figures of the long runs, reported at the end (see FIGURES)
  bit     draining       = 1'b0;
  longint config_writes  = 0;            // host writes other than ACK before the drain
  longint detect_ns [2]  = '{-1, -1};
  time    fault_end [2]  = '{0, 0};
  real    fill_us = -1.0, credit_stop_us = -1.0, held_frames = -1.0, recovery_us = -1.0, restart_us = -1.0;

  // FLUSH READER WATCH
  // Takes, urgent takes with a normal page waiting (the urgent page goes
  // first), and urgent events for the bank whose page is being copied.
  longint reader_takes = 0, urgent_takes = 0, urgent_ahead = 0, urgent_in_copy = 0;
  longint port_takes [2] = '{0, 0};
  bit     last_take_urgent = 1'b0;

  // Page copies by port and by what closed the page (word 3: 0 neither, 1 FLUSH, 2 MASK),
  // from the take to the last word at the reader's output, and how long each bank's closed
  // half waited in the tables before its take (bank 64p + 2k + l)
  longint copy_pages [2][3];
  time    copy_time  [2][3];
  time    copy_done  [2][3];
  time    copy_taken = 0;
  int     copy_port = 0, copy_kind = 0;
  time    closed_at    [128];
  time    wait_longest [128];

  initial
    for (int p = 0; p < 2; p++)
      for (int kind = 0; kind < 3; kind++) begin
        copy_pages[p][kind] = 0;
        copy_time[p][kind]  = 0;
        copy_done[p][kind]  = 0;
      end

  function automatic void waits_clear();
    for (int bank = 0; bank < 128; bank++)
      wait_longest[bank] = 0;
  endfunction

`ifndef TB_NETLIST
  always @(posedge `TB_READER.sram_clk) begin
    if (`TB_READER.take) begin
      int bank;
      reader_takes++;
      port_takes[`TB_READER.take_entry[6]]++;
      last_take_urgent = `TB_READER.urgent_valid;
      if (`TB_READER.urgent_valid) begin
        urgent_takes++;
        if (`TB_READER.normal_valid && `TB_READER.normal_entry != `TB_READER.urgent_entry)
          urgent_ahead++;
      end
      bank = {`TB_READER.take_lane[1], `TB_READER.take_k, `TB_READER.take_lane[0]};
      copy_taken = $time;
      if ($time - closed_at[bank] > wait_longest[bank])
        wait_longest[bank] = $time - closed_at[bank];
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (`TB_READER.event_valid[lane] && `TB_READER.event_urgent[lane] && `TB_READER.state != 0
          && `TB_READER.page_entry == {2'(lane), `TB_READER.event_k[lane]})
        urgent_in_copy++;
      if (`TB_READER.event_valid[lane] && !`TB_READER.event_urgent[lane])
        closed_at[{lane[1], `TB_READER.event_k[lane], lane[0]}] = $time;
    end
    if (`TB_READER.page_valid && `TB_READER.page_ready) begin
      if (`TB_READER.page_word_index == 8'd0)
        copy_port = int'(`TB_READER.page_data[6]);
      if (`TB_READER.page_word_index == 8'd3)
        copy_kind = `TB_READER.page_data[14] ? 2 : `TB_READER.page_data[13] ? 1 : 0;
      if (`TB_READER.page_last) begin
        copy_pages[copy_port][copy_kind]++;
        copy_time[copy_port][copy_kind] += $time - copy_taken;
        copy_done[copy_port][copy_kind] = $time;
      end
    end
  end

  // Banks with a queued half in the reader's tables, or urgent ones only
  function automatic int queued_banks(input bit urgent_only);
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 32; k++)
        if (`TB_READER.closed_half[lane][k] != `TB_READER.taken_half[lane][k]
            && (!urgent_only || `TB_READER.urgent_mark[lane][k] == `TB_READER.closed_half[lane][k]))
          count++;
    return count;
  endfunction
`endif

  // Close and urgent events must always find room in the stager's event FIFOs
  longint event_refused = 0;

`ifndef TB_NETLIST
  always @(posedge dut.core_clk)
    if (!dut.core_reset)
      for (int lane = 0; lane < 4; lane++)
        if (`TB_CORE.page_stager.lane_event_valid[lane] && !`TB_CORE.page_stager.event_ready[lane])
          event_refused++;
`endif

  // PASS WATCH
  // Gap passes per port, the banks whose other half was busy when the pass
  // started, the cycles it waited, and the rule that a pass visits a bank
  // pair only when the other half of both banks is free.
  int  gap_passes [2]      = '{0, 0};
  int  gap_queued [2]      = '{0, 0};
  int  gap_wait_cycles [2] = '{0, 0};
  time gap_started [2]     = '{0, 0};
  time gap_ended [2]       = '{0, 0};   // last visit of the latest gap pass issued

`ifndef TB_NETLIST
  `define TB_PASS_WATCH(P, ADMISSION) \
  always @(posedge dut.core_clk) begin \
    if (ADMISSION.start_gap) begin \
      gap_passes[P]++; \
      gap_started[P] = $time; \
      gap_queued[P] = 64 - $countones(ADMISSION.other_half_free); \
      $display("%0t ps: port %0d gap pass, %0d banks with the other half busy", $time, P, gap_queued[P]); \
    end \
    if (ADMISSION.issue && ADMISSION.pass_kind == 1 && ADMISSION.k == 5'd31) \
      gap_ended[P] = $time; \
    if (ADMISSION.running && ADMISSION.pass_kind == 1 && !ADMISSION.pass_ok) \
      gap_wait_cycles[P]++; \
    if (ADMISSION.issue && ADMISSION.pass_kind != 0 \
        && !(ADMISSION.other_half_free[{ADMISSION.k, 1'b0}] && ADMISSION.other_half_free[{ADMISSION.k, 1'b1}])) \
      fail($sformatf("port %0d pass visits pair %0d while the other half of a bank is busy", P, ADMISSION.k)); \
  end

  `TB_PASS_WATCH(0, `TB_ADMISSION0)
  `TB_PASS_WATCH(1, `TB_ADMISSION1)
`endif

  // CLOSE WATCH
  // Pages closed per port where each lane's coder decides, by cause: 0 a full page, then a
  // gap, flush or mask pass (word 3 bits 13 and 14 tell a flush or mask close from a gap's)
  longint closes [2][4];

  initial
    for (int p = 0; p < 2; p++)
      for (int kind = 0; kind < 4; kind++)
        closes[p][kind] = 0;

`ifndef TB_NETLIST
  `define TB_CLOSE_WATCH(P, L) \
  always @(posedge dut.core_clk) \
    if (`TB_CORE.gen_coder[P].coder_port.gen_lane[L].lane_coder.coder.s5_valid) begin \
      if (`TB_CORE.gen_coder[P].coder_port.gen_lane[L].lane_coder.coder.s5_fill_close) \
        closes[P][0]++; \
      else if (`TB_CORE.gen_coder[P].coder_port.gen_lane[L].lane_coder.coder.s5_pass_close) \
        closes[P][`TB_CORE.gen_coder[P].coder_port.gen_lane[L].lane_coder.coder.s5_close_word[14] ? 3 : \
                  `TB_CORE.gen_coder[P].coder_port.gen_lane[L].lane_coder.coder.s5_close_word[13] ? 2 : 1]++; \
    end

  `TB_CLOSE_WATCH(0, 0)
  `TB_CLOSE_WATCH(0, 1)
  `TB_CLOSE_WATCH(1, 0)
  `TB_CLOSE_WATCH(1, 1)
`endif

  // PASS RECORD
  // The first visit of every pass and the end of every core reset go to the host, which
  // replays exactly these passes through the coder model and expects the masks of the
  // register file's selection from each mask pass on, and from the start of each epoch.
  int  core_resets_ended = 0;
  time selection_time [2] = '{0, 0};     // the register file's selection last stepped
  longint mask_delay_ns [2] = '{-1, -1}; // longest step to first visit of the mask pass

  // Source switches and frames at admission (see SOURCE WATCH)
  bit  source_state_seen  [2] = '{0, 0};
  int  source_switches    [2] = '{0, 0};     // to the source
  time source_switch_time [2] = '{0, 0};
  time source_return_time [2] = '{0, 0};
  time source_frame_ps    [2] = '{0, 0};     // latest source frame taken
  bit  source_level_seen  [2] = '{0, 0};
  longint unsigned cable_cycle_taken [2] = '{0, 0};   // latest cable frame taken
  longint unsigned cable_last_taken  [2] = '{0, 0};   // at the latest switch to the source

`ifndef TB_NETLIST
  // The nets settle at time 0, which is no reset
  always @(negedge dut.core_reset)
    if ($time > 0) begin
      core_resets_ended++;
      tb_core_reset_end();
    end

  // SELECTION WATCH
  // Every step of the register file's selection must come from an apply that the
  // testbench expects to be taken
  logic [1:0][1:0] selection_last = '0;

  always @(`TB_UPLOAD.mask_selection) begin
    for (int p = 0; p < 2; p++)
      if (`TB_UPLOAD.mask_selection[p] !== selection_last[p]) begin
        selection_last[p] = `TB_UPLOAD.mask_selection[p];
        selection_time[p] = $time;
        $display("%0t ps: port %0d mask selection %b at the register file", $time, p, selection_last[p]);
        if (tb_mask_selection(p, int'(selection_last[p])) != 0)
          fail($sformatf("port %0d mask selection stepped to %b without an apply expected to be taken", p,
                         selection_last[p]));
      end
  end

  // MASK PASS WATCH
  // The selection reaches admission 2 to 3 core cycles after the register file, seen here
  // one cycle later. The mask pass must then start at the first frame boundary. The due
  // flag is registered, so a frame or pass decided in the cycle in which the selection
  // arrives is allowed. A pass already running finishes first.
  bit  mask_due_seen   [2] = '{0, 0};
  int  mask_due_cycles [2] = '{0, 0};
  bit  boundary_last   [2] = '{0, 0};
  bit  boundary_reported [2] = '{0, 0};
  int  mask_passes_seen [2] = '{0, 0};
  logic [1:0] admission_selection [2] = '{2'b00, 2'b00};
  logic [1:0] pass_kind_last [2] = '{2'd0, 2'd0};

  function automatic string pass_name(input int kind);
    return kind == 1 ? "gap" : kind == 2 ? "flush" : kind == 3 ? "mask" : "frame";
  endfunction

  `define TB_MASK_WATCH(P, ADMISSION) \
  always @(posedge dut.core_clk) begin \
    if (ADMISSION.visit_valid && ADMISSION.visit_k == 5'd0 && ADMISSION.visit_kind != 2'd0) begin \
      tb_pass_start(P, int'(ADMISSION.visit_kind), longint'(ADMISSION.visit_cycle), longint'($time)); \
      $display("%0t ps: port %0d %s pass, visit cycle %h", $time, P, pass_name(int'(ADMISSION.visit_kind)), \
               ADMISSION.visit_cycle); \
      if (ADMISSION.visit_kind == 2'd3) begin \
        if (longint'(($time - selection_time[P]) / 1000) > mask_delay_ns[P]) \
          mask_delay_ns[P] = longint'(($time - selection_time[P]) / 1000); \
        $display("%0t ps: port %0d mask pass %0d ns after the register file's selection stepped", $time, P, \
                 ($time - selection_time[P]) / 1000); \
      end \
    end \
    if (!ADMISSION.running) begin \
      mask_due_seen[P] = 1'b0; \
      boundary_last[P] = 1'b0; \
      admission_selection[P] = ADMISSION.mask_selection; \
    end else begin \
      if (ADMISSION.mask_selection != admission_selection[P]) begin \
        if ($time - selection_time[P] > 40ns) \
          fail($sformatf("port %0d selection reached admission %0d ns after the register file, more than 4 core cycles", \
                         P, ($time - selection_time[P]) / 1000)); \
        admission_selection[P] = ADMISSION.mask_selection; \
        mask_due_seen[P] = 1'b1; \
        mask_due_cycles[P] = 0; \
        boundary_reported[P] = 1'b0; \
      end else if (mask_due_seen[P]) \
        mask_due_cycles[P]++; \
      if (ADMISSION.pass_kind != pass_kind_last[P] && ADMISSION.pass_kind == 2'd3) begin \
        mask_passes_seen[P]++; \
        if (!mask_due_seen[P]) \
          fail($sformatf("port %0d mask pass without a new selection", P)); \
        mask_due_seen[P] = 1'b0; \
      end \
      if (mask_due_seen[P] && mask_due_cycles[P] >= 1 && ADMISSION.issue && ADMISSION.pass_kind == 2'd0 \
          && ADMISSION.k == 5'd0) \
        fail($sformatf("port %0d frame taken %0d core cycles after the new selection reached admission, ahead of its mask pass", \
                       P, mask_due_cycles[P])); \
      if (mask_due_seen[P] && mask_due_cycles[P] >= 2 && ADMISSION.pass_kind != pass_kind_last[P] \
          && ADMISSION.pass_kind inside {2'd1, 2'd2}) \
        fail($sformatf("port %0d %s pass started %0d core cycles after the new selection reached admission, ahead of its mask pass", \
                       P, pass_name(int'(ADMISSION.pass_kind)), mask_due_cycles[P])); \
      if (mask_due_seen[P] && mask_due_cycles[P] >= 2 && boundary_last[P] && ADMISSION.pass_kind == 2'd0 \
          && !ADMISSION.in_frame && !boundary_reported[P]) begin \
        fail($sformatf("port %0d at a frame boundary %0d core cycles after the new selection arrived, and no mask pass", \
                       P, mask_due_cycles[P])); \
        boundary_reported[P] = 1'b1; \
      end \
      boundary_last[P] = ADMISSION.pass_kind == 2'd0 && !ADMISSION.in_frame; \
    end \
    pass_kind_last[P] = ADMISSION.pass_kind; \
  end

  `TB_MASK_WATCH(0, `TB_ADMISSION0)
  `TB_MASK_WATCH(1, `TB_ADMISSION1)

  // SOURCE WATCH
  // Every frame whose last pair admission issues goes to the host's frame record, from
  // which the model codes each epoch. Switches between the cable and the pattern source at
  // each admission unit open and close
  // the host's source runs, and every source frame taken goes to the host, which checks that
  // the frames of a run step one cycle at a time from its base. While a port is in source
  // mode its skid level must stay 0, and no cable frame that the emulator began before a
  // switch to the source may be taken after it.

  `define TB_SOURCE_WATCH(P, ADMISSION) \
  always @(posedge dut.core_clk) begin \
    if (ADMISSION.visit_valid === 1'b1 && ADMISSION.visit_kind == 2'd0 && ADMISSION.visit_last) \
      tb_frame_taken(P, longint'(ADMISSION.visit_cycle)); \
    if (ADMISSION.source_frame === 1'b1) begin \
      tb_source_frame(P, longint'(ADMISSION.source_frame_cycle)); \
      source_frame_ps[P] = $time; \
    end \
    if (ADMISSION.visit_valid === 1'b1 && ADMISSION.visit_kind == 2'd0 && ADMISSION.visit_k == 5'd0 \
        && !source_state_seen[P]) begin \
      longint unsigned started; \
      cable_cycle_taken[P] = longint'(ADMISSION.visit_cycle); \
      started = tb_emulator_start_ps(P, cable_cycle_taken[P]); \
      if (source_switches[P] > 0 && started != 0 && started < longint'(source_switch_time[P])) \
        fail($sformatf("port %0d cable frame %h begun at %0d ns is taken after the switch to the source at %0d ns", \
                       P, cable_cycle_taken[P], started / 1000, source_switch_time[P] / 1000)); \
    end \
    if (source_state_seen[P] && ADMISSION.level != 5'd0 && !source_level_seen[P]) begin \
      source_level_seen[P] = 1'b1; \
      fail($sformatf("port %0d skid level %0d in source mode, a cable frame committed after the switch", P, \
                     ADMISSION.level)); \
    end \
    if (!$isunknown(ADMISSION.source_acknowledge) && ADMISSION.source_acknowledge != source_state_seen[P]) begin \
      source_state_seen[P] = ADMISSION.source_acknowledge; \
      if (source_state_seen[P]) begin \
        source_switches[P]++; \
        source_switch_time[P] = $time; \
        cable_last_taken[P]   = cable_cycle_taken[P]; \
      end else \
        source_return_time[P] = $time; \
      $display("%0t ps: port %0d switched to the %s at admission", $time, P, source_state_seen[P] ? "source" : "cable"); \
      if (tb_source_switch(P, int'(source_state_seen[P]), longint'($time)) != 0) \
        fail($sformatf("port %0d switch to the %s not asked for by the host", P, \
                       source_state_seen[P] ? "source" : "cable")); \
    end \
  end

  `TB_SOURCE_WATCH(0, `TB_ADMISSION0)
  `TB_SOURCE_WATCH(1, `TB_ADMISSION1)

  // +break=mask_late holds port 0's due flag low for 100 core cycles after each new
  // selection reaches admission, so frames go ahead of the mask pass.
  // +break=selection_late holds admission's selection of port 0 for 10 core cycles after
  // each step at the register file.
  initial begin
    string name;
    logic [1:0] held;
    if ($value$plusargs("break=%s", name) && name == "mask_late")
      forever begin
        @(`TB_ADMISSION0.mask_selection);
        force `TB_ADMISSION0.mask_due = 1'b0;
        repeat (100) @(posedge dut.core_clk);
        release `TB_ADMISSION0.mask_due;
      end
    if (name == "selection_late")
      forever begin
        held = `TB_ADMISSION0.mask_selection;
        @(`TB_UPLOAD.mask_selection[0]);
        force `TB_ADMISSION0.mask_selection = held;
        repeat (10) @(posedge dut.core_clk);
        release `TB_ADMISSION0.mask_selection;
      end
  end
`endif

  // HOST
  // Commands go through the bridge model in command format 2, word 0 with its
  // CRC-16 check from the model. Answers are taken from the upstream packets
  // that the host code parses.
  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;

  function automatic logic [31:0] command_word0(input int op, input logic [15:0] address, input logic [31:0] data);
    return wtu_command_word0(op, 32'(address), data);
  endfunction

  task automatic send_command(input int op, input logic [15:0] address, input logic [31:0] data);
    bridge.send_command(command_word0(op, address, data), data);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    if (address != ACK && !draining)
      config_writes++;
    send_command(OP_WRITE, address, data);
  endtask

  // An answer waits for at most 64 upstream words before the command is
  // read, one page packet (259 words) at the packet boundary, and then the
  // words that the bridge chip already holds, all at the host's rate set in
  // the bridge model (interface specification, Upstream packets). The limit
  // is half as long again plus 20 us, and never below 100 us.
  function automatic int read_limit_us();
    real words, us;
    words = real'(bridge.TX_CAPACITY + 64 + 259 + 5);
    us = words * real'(bridge.rate_denominator) / real'(bridge.rate_numerator) * bridge.CLOCK_PERIOD_NS / 1000.0;
    return us * 1.5 + 20.0 > 100.0 ? int'(us * 1.5 + 20.0) : 100;
  endfunction

  task automatic host_read(input logic [15:0] address, output logic [31:0] data, input int limit_us = 0);
    send_command(OP_READ, address, 32'h0);
    host_answer(address, data, limit_us);
  endtask

  // The answer to a read already sent
  task automatic host_answer(input logic [15:0] address, output logic [31:0] data, input int limit_us = 0);
    int unsigned value;
    time         start;
    if (limit_us == 0)
      limit_us = read_limit_us();
    start = $time;
    while (tb_host_register(int'(address), value) == 0) begin
      #200ns;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("no answer to the read of register %03h within %0d us", address, limit_us));
        data = 'x;
        return;
      end
    end
    data = value;
  endtask

  task automatic read_last_cycle(input int p, output longint unsigned cycle);
    logic [31:0] low, high;
    host_read(PORT_LAST_LO + 16'(16 * p), low);
    host_read(PORT_LAST_HI + 16'(16 * p), high);
    cycle = {16'h0, high[15:0], low};
  endtask

  // Periodic acknowledge of the pages received in order
  bit          ack_enabled  = 1'b1;
  int          ack_period_us = 20;
  int unsigned ack_written  = 32'hFFFF_FFFF;

  initial begin
    #10us;
    forever begin
      #(ack_period_us * 1us);
      if (ack_enabled && tb_host_ack_value() != ack_written) begin
        ack_written = tb_host_ack_value();
        host_write(ACK, ack_written);
      end
    end
  end

`ifndef TB_NETLIST
  // DOMAIN RESETS
  // A reset of one domain alone is forced on its net in the board top and
  // released just after a falling edge of its own clock, with a read waiting.
  // For a bridge or reg reset the read waits in the bridge chip. For the other
  // domains it waits at the head of the command FIFO, whose take the register
  // file is kept from until the release, so the read executes in the first
  // reg_clk cycle after the reset ends. The take is forced rather than the
  // FIFO's valid, which is a flop and would keep a released force until its
  // next clock. It reads ID unless another register is given, whose answer
  // is left in reset_read. The ACK loop pauses meanwhile, so no ACK write goes
  // ahead of the read.
  logic [31:0] reset_read;

  // Reads executed at the register file, with the source frames taken by then, so that a
  // register's count can be set against the probe's at the moment the read was answered
  time         read_taken_time = 0;
  logic [15:0] read_taken_address;
  longint      read_source_frames [2] = '{0, 0};
  time         read_frames_time [2] = '{0, 0};

  always @(posedge dut.reg_clk)
    if (`TB_REGISTERS.command_take === 1'b1 && `TB_REGISTERS.command_write === 1'b0
        && `TB_REGISTERS.command_error === 1'b0) begin
      read_taken_time    = $time;
      read_taken_address = `TB_REGISTERS.command_address;
      for (int p = 0; p < 2; p++)
        if (`TB_REGISTERS.command_address == PORT_FRAMES + 16'(16 * p)) begin
          read_source_frames[p] = tb_source_frames(p);
          read_frames_time[p]   = $time;
        end
    end

  // A SRAM test request that the ring refuses, with the start conditions it judged
  always @(posedge dut.sram_clk)
    if (`TB_CORE.page_ring.refuse === 1'b1)
      $display("%0t ps: the ring refused SRAM test request %0d: ring idle %b (writer idle %b, page valid %b, page done %b, finish late %b, controllers idle %b, reader idle %b, P %0d, W %0d, A %0d), flush idle %b, core quiet %b, running %b",
               $time, `TB_CORE.page_ring.judged_count, `TB_CORE.page_ring.ring_idle,
               `TB_CORE.page_ring.writer_idle, `TB_CORE.page_ring.page_valid, `TB_CORE.page_ring.page_done,
               `TB_CORE.page_ring.finish_late, `TB_CORE.page_ring.controller_idle, `TB_CORE.page_ring.reader_idle,
               `TB_CORE.page_ring.finished, `TB_CORE.page_ring.written, `TB_CORE.page_ring.acknowledged,
               `TB_CORE.page_ring.flush_idle, `TB_CORE.page_ring.core_quiet_sram, `TB_CORE.page_ring.test_running);

  task automatic domain_reset(input string domain, input int hold_us, input logic [15:0] first_address = ID);
    longint bridge_reads;
    longint sram_accesses;
    logic [31:0] value;
    bit held, acknowledging;
    $display("%0t ps: %s reset alone for %0d us", $time, domain, hold_us);
    acknowledging = ack_enabled;
    ack_enabled   = 1'b0;
    held = !(domain inside {"bridge", "reg"});
    bridge_reads  = bridge.words_read;
    case (domain)
      "rx0":    force dut.rx0_reset = 1'b1;
      "rx1":    force dut.rx1_reset = 1'b1;
      "core":   force dut.core_reset = 1'b1;
      "sram":   force dut.sram_reset = 1'b1;
      "bridge": force dut.bridge_reset = 1'b1;
      "reg":    force dut.reg_reset = 1'b1;
      default:  $fatal(1, "unknown domain %s", domain);
    endcase
    // The SRAM pins change at rising edges of sram_clk and the SRAM clock pin
    // follows each edge by the same pad delay. A model samples a command at
    // the clock edge after its launch and counts it at its data cycle, two
    // edges later. An access launched at the last edge before the reset is
    // then counted at the SRAM clock edge that follows the third sram_clk edge
    // after the force, so the count is taken just after that edge. One
    // launched in the reset would be counted an edge later.
    if (domain == "sram") begin
      repeat (3) @(posedge dut.sram_clk);
      @(posedge sram0_clk);
      #1ps;
    end
    sram_accesses = sram0.reads + sram0.writes + sram1.reads + sram1.writes;
    #(hold_us * 1us - 1us);
    if (held) begin
      @(negedge dut.reg_clk);
      force `TB_REGISTERS.command_take = 1'b0;
    end
    send_command(OP_READ, first_address, 32'h0);
    #1us;
    case (domain)
      "rx0":    begin @(negedge dut.rx0_clk);        release dut.rx0_reset;    end
      "rx1":    begin @(negedge dut.rx1_clk);        release dut.rx1_reset;    end
      "core":   begin @(negedge dut.core_clk);       release dut.core_reset;   end
      "sram":   begin @(negedge dut.sram_clk);       release dut.sram_reset;   end
      "bridge": begin @(negedge dut.bridge_pll_clk); release dut.bridge_reset; end
      "reg":    begin @(negedge dut.reg_clk);        release dut.reg_reset;    end
    endcase
    if (held) begin
      time released_at, first_edge;
      string name;
      released_at = $time;
      first_edge  = 0;
      fork begin @(posedge dut.reg_clk); first_edge = $time; end join_none
      // +break=late_read holds the read past the first reg_clk edge
      if ($value$plusargs("break=%s", name) && name == "late_read") begin
        @(posedge dut.reg_clk);
        #1ps;
      end
      release `TB_REGISTERS.command_take;
      for (int cycle = 0; cycle < 10 && read_taken_time <= released_at; cycle++) begin
        @(posedge dut.reg_clk);
        #1ps;
      end
      if (read_taken_time != first_edge || read_taken_address != first_address)
        fail($sformatf("the read of %03h waiting at the register file was not taken in the first reg_clk cycle after the %s reset (taken at %0d ps, first edge %0d ps)",
                       first_address, domain, read_taken_time, first_edge));
    end
    if (domain == "bridge" && bridge.words_read != bridge_reads)
      fail($sformatf("the bridge interface read %0d words while in reset", bridge.words_read - bridge_reads));
    if (domain == "sram" && sram0.reads + sram0.writes + sram1.reads + sram1.writes != sram_accesses)
      fail("the SRAMs were accessed while the sram domain was in reset");
    host_answer(first_address, value, 50);
    ack_enabled = acknowledging;
    reset_read  = value;
    if (first_address == ID && value !== ID_VALUE)
      fail($sformatf("ID read after the %s reset gave %h", domain, value));
    if (value === 'x)
      fail($sformatf("no answer to the read of %03h waiting at the end of the %s reset", first_address, domain));
  endtask

  // A core reset alone while staging writes of a port stream through. The release comes
  // at the falling edge of core_clk after staging word 40 or a later one has been seen
  // waiting at the register file at a falling edge of reg_clk, so the earlier words are
  // taken during the reset and that one in the first reg_clk cycle after it ends.
  task automatic core_reset_staging(input int p, input masks_t masks, input int hold_us);
    time start;
    logic [6:0] word;
    $display("%0t ps: core reset alone for %0d us, staging writes of port %0d through its end", $time, hold_us, p);
    force dut.core_reset = 1'b1;
    #(hold_us * 1us - 1us);
    mask_stage(p, masks);
    start = $time;
    forever begin
      @(negedge dut.reg_clk);
      if (`TB_REGISTERS.command_valid && `TB_REGISTERS.command_write
          && `TB_REGISTERS.command_address[15:7] == 9'(2 + p) && `TB_REGISTERS.command_address[6:0] >= 7'd40)
        break;
      if ($time - start > 20us) begin
        fail("no staging write reached the register file within 20 us");
        break;
      end
    end
    word = `TB_REGISTERS.command_address[6:0];
    @(negedge dut.core_clk);
    release dut.core_reset;
    @(posedge dut.reg_clk);
    #1ps;
    if (`TB_UPLOAD.mask_write_enable !== 1'b1 || `TB_UPLOAD.mask_write_word !== word)
      fail($sformatf("the staging write of word %0d was not taken in the first reg_clk cycle after the core reset", word));
    else
      $display("%0t ps: staging write of word %0d taken in the first reg_clk cycle after the core reset", $time, word);
  endtask

  // A reg reset alone with staging word 0 of a port waiting in the bridge chip at the
  // release. The command FIFO is reset with the reg domain, so the word arrives as soon
  // as the path from the chip allows; the cycle is reported.
  task automatic reg_reset_staging(input int p, input masks_t masks, input int hold_us);
    int cycles;
    bit acknowledging;
    $display("%0t ps: reg reset alone for %0d us, staging word 0 of port %0d waiting", $time, hold_us, p);
    acknowledging = ack_enabled;
    ack_enabled = 1'b0;
    force dut.reg_reset = 1'b1;
    #(hold_us * 1us - 500ns);
    mask_stage(p, masks, 0, 0);
    #500ns;
    @(negedge dut.reg_clk);
    release dut.reg_reset;
    cycles = 0;
    do begin
      @(posedge dut.reg_clk);
      cycles++;
      #1ps;
    end while (`TB_UPLOAD.mask_write_enable !== 1'b1 && cycles < 200);
    if (cycles >= 200)
      fail("no staging write taken within 200 reg_clk cycles of the reg reset");
    else
      $display("%0t ps: staging write taken in reg_clk cycle %0d after the reg reset", $time, cycles - 1);
    ack_enabled = acknowledging;
  endtask

  // Waits for the register file's selection of a port to step after an apply
  task automatic wait_selection(input int p, input time since);
    time start;
    start = $time;
    while (selection_time[p] <= since && $time - start < 20us)
      #10ns;
    if (selection_time[p] <= since)
      fail($sformatf("port %0d selection did not step within 20 us of the apply", p));
  endtask
`endif

  // CABLE FAULTS
  // Detection is timed from the fault to link-status low at the pin.
  time fault_start [2];

  task automatic cable_fault(input int p, input string kind, input int hold_us);
    longint drops;
    drops = link_drops[p];
    fault_start[p] = $time;
    $display("%0t ps: port %0d %s", $time, p, kind);
    set_fault(p, kind, 1'b1);
    while (link_drops[p] == drops && $time - fault_start[p] < 20us)
      #10ns;
    if (link_drops[p] == drops)
      fail($sformatf("port %0d: %s not detected within 20 us", p, kind));
    else begin
      $display("DETECT port %0d %s: link-status low after %0d ns", p, kind, (last_drop[p] - fault_start[p]) / 1000);
      detect_ns[p] = (last_drop[p] - fault_start[p]) / 1000;
      if (last_drop[p] - fault_start[p] > 10us)
        fail($sformatf("port %0d: %s detected after %0d ns, the limit is 10 us", p, kind,
                       (last_drop[p] - fault_start[p]) / 1000));
      // The interface allows 2.1 us for a clock or cable fault; a frame fault
      // waits for its frame, which may start up to 1 us later
      if (last_drop[p] - fault_start[p] > (kind inside {"crc", "jump", "stuck"} ? 3100ns : 2100ns))
        fail($sformatf("port %0d: %s detected after %0d ns, beyond the interface's figure", p, kind,
                       (last_drop[p] - fault_start[p]) / 1000));
    end
    #(hold_us * 1us);
    set_fault(p, kind, 1'b0);
    fault_end[p] = $time;
  endtask

  task automatic set_fault(input int p, input string kind, input bit on);
    int lanes, clock;
    lanes = 0;
    clock = 0;
    if (on)
      case (kind)
        "pull":         begin lanes = 1; clock = 1; end
        "pull_chatter": begin lanes = 2; clock = 2; end
        "dead_clock":   clock = 1;
        "chatter":      clock = 2;
        default: ;
      endcase
    if (p == 0) begin
      emulator0.lanes_mode = lanes;
      emulator0.clock_mode = clock;
      if (on && kind == "crc")   emulator0.corrupt_next = 1'b1;
      if (on && kind == "jump")  emulator0.jump_next = 3;
      emulator0.stuck_mask = on && kind == "stuck" ? 16'h0010 : '0;
    end else begin
      emulator1.lanes_mode = lanes;
      emulator1.clock_mode = clock;
      if (on && kind == "crc")   emulator1.corrupt_next = 1'b1;
      if (on && kind == "jump")  emulator1.jump_next = 3;
      emulator1.stuck_mask = on && kind == "stuck" ? 16'h0010 : '0;
    end
  endtask

  task automatic wait_link(input int p, input int limit_us);
    time start;
    start = $time;
    while (!link_pins[p]) begin
      #500ns;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("port %0d link-status not high within %0d us", p, limit_us));
        return;
      end
    end
  endtask

  task automatic wait_link_low(input logic [1:0] ports, input int limit_us);
    time start;
    start = $time;
    while ((link_pins & ports) != 2'b00 && $time - start < limit_us * 1us)
      #100ns;
    if ((link_pins & ports) != 2'b00)
      fail($sformatf("link-status %b %0d us after the ports %b were disabled", link_pins, limit_us, ports));
  endtask

  function automatic longint frames_started(input int p);
    return p == 0 ? emulator0.frames_started : emulator1.frames_started;
  endfunction

  // Numbers of a comma-separated plusarg
  function automatic void parse_list(input string text, ref int values [$]);
    int value;
    value = 0;
    values.delete();
    text = {text, ","};
    foreach (text[i])
      if (text[i] == ",") begin
        values.push_back(value);
        value = 0;
      end else
        value = value * 10 + (text[i] - "0");
  endfunction

  // PULLS AFTER A FRAME
  // Each down event of port 0 must carry the last cycle of the trace segment that it
  // ends, which is the last cycle coded before the gap pass.
  longint unsigned pull_frames [$];
  string           pull_labels [$];

  function automatic void pull_commit_check();
    int cause;
    longint unsigned cycle, first, last;
    foreach (pull_labels[k]) begin
      if (tb_host_down_event(0, k, cause, cycle) == 0) begin
        fail($sformatf("no down event for the pull %s", pull_labels[k]));
        continue;
      end
      if (tb_host_segment(0, k, first, last) == 0) begin
        fail($sformatf("no trace segment before the pull %s", pull_labels[k]));
        continue;
      end
      $display("%s: pull %s: down event cause %0d cycle %h, the segment before the gap %h to %h", test,
               pull_labels[k], cause, cycle, first, last);
      if (cycle != last)
        fail($sformatf("the down event for the pull %s carries cycle %h, the last cycle coded before the gap is %h",
                       pull_labels[k], cycle, last));
    end
  endfunction

`ifndef TB_NETLIST
  // DIRECTED CASE HELPERS
  task automatic wait_ring_full(input int limit_us);
    time start;
    start = $time;
    while (!`TB_CORE.page_ring.ring_full) begin
      #1us;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("the ring did not fill within %0d us", limit_us));
        return;
      end
    end
    $display("%0t ps: ring full, %0d pages received in order", $time, tb_host_ack_value() + 1);
  endtask

  // Waits until the upload engine is inside the payload of a page packet
  task automatic wait_page_payload(input int limit_us);
    time start;
    start = $time;
    while (!(`TB_ENGINE.body_word === 1'b1 && `TB_ENGINE.page && `TB_ENGINE.payload_left > 16)) begin
      #10ns;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("no page packet sent within %0d us", limit_us));
        return;
      end
    end
  endtask
`endif

  task automatic wait_training(input int p, input int limit_us);
    time start;
    logic [31:0] value;
    start = $time;
    forever begin
      host_read(STATUS, value);
      if (value[2 + p] === 1'b1)
        return;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("port %0d not training within %0d us", p, limit_us));
        return;
      end
      #1us;
    end
  endtask

  // MASK HELPERS
  // Staging word w of a port holds signals 32w to 32w + 31, bank w / 2.
  int mask_applies [2] = '{0, 0};        // applies expected to be taken
  int mask_drops   [2] = '{0, 0};        // of them, passes a core reset may drop

  function automatic logic [31:0] staging_word(input masks_t masks, input int w);
    return masks[w / 2][32 * (w % 2) +: 32];
  endfunction

  // Writes staging words first to last of a port, each expected to be taken
  task automatic mask_stage(input int p, input masks_t masks, input int first = 0, input int last = 127);
    for (int w = first; w <= last; w++) begin
      host_write(MASK_STAGING + 16'(128 * p + w), staging_word(masks, w));
      tb_mask_write(p, w, staging_word(masks, w));
    end
  endtask

  // Apply bits of MASK_CONTROL; the ports in taken are expected to switch. Without probes
  // the host steps its account of the selection at once, since the register file's
  // selection cannot be watched (mask_set checks the switch through STATUS).
  time mask_applied [2] = '{0, 0};
  time mask_busy    [2] = '{0, 0};       // apply to busy clear seen in STATUS

  task automatic mask_apply(input logic [1:0] ports, input logic [1:0] taken);
    host_write(MASK_CONTROL, {30'h0, ports});
    for (int p = 0; p < 2; p++)
      if (taken[p]) begin
        tb_mask_apply(p);
        mask_applies[p]++;
        mask_applied[p] = $time;
`ifdef TB_NETLIST
        if (tb_mask_selection(p, tb_mask_selection_next(p)) != 0)
          fail($sformatf("port %0d apply not explained", p));
`endif
      end
  endtask

  task automatic read_mask_staged(input int p, output int count);
    logic [31:0] value;
    host_read(MASK_STAGED + 16'(16 * p), value);
    count = value === 'x ? -1 : int'(value);
  endtask

  // Polls STATUS until the port's apply busy clears. The ACK loop goes on meanwhile.
  task automatic mask_wait(input int p, input int limit_us, output logic [31:0] status);
    time start;
    start = $time;
    forever begin
      host_read(STATUS, status);
      if (status[16 + p] === 1'b0)
        break;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("port %0d apply busy for %0d us, STATUS %h", p, limit_us, status));
        return;
      end
      #2us;
    end
    mask_busy[p] = $time - mask_applied[p];
    $display("%0t ps: port %0d apply busy clear after %0d ns, STATUS %h", $time, p, ($time - start) / 1000, status);
  endtask

  // Stages a whole mask, checks MASK_STAGED, applies and waits for the switch, then
  // checks that the error bit is clear and a mask is in force
  // A pass waits at each bank pair whose other half is still queued, and one apply can
  // close 64 pages of a port, about 130 us of flush reader time, so the limit is generous.
  task automatic mask_set(input logic [1:0] ports, input masks_t masks [2], input int limit_us = 2000);
    mask_stage_all(ports, masks);
    mask_apply_wait(ports, limit_us);
  endtask

  task automatic mask_stage_all(input logic [1:0] ports, input masks_t masks [2]);
    int count;
    for (int p = 0; p < 2; p++)
      if (ports[p]) begin
        mask_stage(p, masks[p]);
        read_mask_staged(p, count);
        if (count != 128)
          fail($sformatf("port %0d MASK_STAGED %0d after 128 staging writes", p, count));
      end
  endtask

  task automatic mask_apply_wait(input logic [1:0] ports, input int limit_us = 2000);
    logic [31:0] status;
    int count;
    $display("%0t ps: mask apply, ports %b", $time, ports);
    mask_apply(ports, ports);
    for (int p = 0; p < 2; p++)
      if (ports[p]) begin
        mask_wait(p, limit_us, status);
        if (status[18 + p] !== 1'b0 || status[20 + p] !== 1'b1)
          fail($sformatf("STATUS %h after the apply to port %0d: mask error set or no mask in force", status, p));
        read_mask_staged(p, count);
        if (count != 0)
          fail($sformatf("port %0d MASK_STAGED %0d after the switch", p, count));
      end
  endtask

  // Masks that differ from apply to apply: whole banks masked or free, and random signals
  function automatic void random_masks(output masks_t masks);
    for (int bank = 0; bank < 64; bank++)
      case ($urandom_range(7))
        0: masks[bank] = '1;
        1: masks[bank] = '0;
        default: masks[bank] = {$urandom, $urandom} & {$urandom, $urandom};
      endcase
  endfunction

  function automatic void noisy_masks(output masks_t masks);
    for (int bank = 0; bank < 64; bank++)
      masks[bank] = tb_noisy_mask(bank);
  endfunction

  function automatic void fill_masks(output masks_t masks, input logic [63:0] value);
    for (int bank = 0; bank < 64; bank++)
      masks[bank] = value;
  endfunction

  // Port registers, each read timed
  typedef struct {
    logic [31:0] status, frames, check_errors, link_losses, stall_us;
    longint unsigned last;
  } port_view_t;

  task automatic read_port(input int p, output port_view_t view);
    time start;
    logic [15:0] base;
    base = 16'(16 * p);
    start = $time;
    host_read(STATUS, view.status, 20);
    host_read(PORT_FRAMES + base, view.frames, 20);
    host_read(PORT_CHECK_ERRORS + base, view.check_errors, 20);
    host_read(PORT_LINK_LOSSES + base, view.link_losses, 20);
    host_read(PORT_STALL_US + base, view.stall_us, 20);
    read_last_cycle(p, view.last);
    $display("%0t ps: port %0d STATUS %h frames %0d check errors %0d link losses %0d stall %0d us last %h (%0d ns for 7 reads)",
             $time, p, view.status, view.frames, view.check_errors, view.link_losses, view.stall_us, view.last,
             ($time - start) / 1000);
  endtask

  // CLOCK MEASUREMENT
  // Rising edges of the testbench's own clocks (each cable's forwarded clock and the bridge
  // clock) sampled every 10 us, so that a frequency figure can be compared with the mean
  // over the last millisecond. The emulators' drift has a whole number of periods in that
  // time, so any millisecond gives the same mean.
  localparam int CLOCK_SAMPLES = 101;
  longint clock_edges [3] = '{0, 0, 0};
  longint clock_sample [3][CLOCK_SAMPLES];
  int     clock_samples = 0;

  always @(posedge cable0_clk) clock_edges[0]++;
  always @(posedge cable1_clk) clock_edges[1]++;
  always @(posedge bridge_clk) clock_edges[2]++;

  initial
    forever begin
      for (int c = 0; c < 3; c++)
        clock_sample[c][clock_samples % CLOCK_SAMPLES] = clock_edges[c];
      clock_samples++;
      #10us;
    end

  // kHz over the last millisecond, a cable's as its rx_clk (half the forwarded clock)
  function automatic real clock_khz(input int which);
    longint latest, oldest;
    if (clock_samples < CLOCK_SAMPLES)
      return -1.0;
    latest = clock_sample[which][(clock_samples - 1) % CLOCK_SAMPLES];
    oldest = clock_sample[which][clock_samples % CLOCK_SAMPLES];
    return real'(latest - oldest) / (which < 2 ? 2.0 : 1.0);
  endfunction

  // A frequency register against the testbench's clock, within the 16 kHz resolution and
  // half a count of the testbench's own
  task automatic check_frequency(input string name, input logic [15:0] address, input int which);
    logic [31:0] value;
    real expected;
    host_read(address, value);
    expected = clock_khz(which);
    $display("%0t ps: %s %0d kHz, testbench clock %.1f kHz", $time, name, value, expected);
    figure(name, $sformatf("%0d (testbench %.1f)", value, expected), "kHz");
    if (value === 'x || expected < 0.0 || real'(value) > expected + 16.5 || real'(value) < expected - 16.5)
      fail($sformatf("%s reads %0d kHz, the testbench's clock %.1f kHz", name, value, expected));
  endtask

  // TEST BURST
  // Writes TEST_CONTROL and waits for the burst's last packet. The rate is taken from the
  // words between the first and the last packet, timed to 100 ns.
  task automatic test_burst(input int count, input int limit_us, output real gbps);
    int  bursts;
    time start, first_at, last_at;
    real host_gbps;
    logic [31:0] value;
    gbps = 0.0;
    bursts = tb_host_test_bursts();
    host_write(TEST_CONTROL, 32'(count));
    start = $time;
    while (tb_host_test_bursts() == bursts && $time - start < 100us)
      #100ns;
    if (tb_host_test_bursts() == bursts) begin
      fail("no TEST packet within 100 us of the TEST_CONTROL write");
      return;
    end
    first_at = $time;
    while (tb_host_test_burst(-1, 4) < longint'(count - 1) && $time - start < limit_us * 1us)
      #100ns;
    last_at = $time;
    if (last_at > first_at)
      gbps = real'(count - 1) * 7.0 * 32.0 / real'(last_at - first_at) * 1000.0;
    host_gbps = 32.0 * real'(bridge.rate_numerator) / real'(bridge.rate_denominator) / bridge.CLOCK_PERIOD_NS;
    $display("%0t ps: TEST burst of %0d: %0d good, %0d bad, %0d missing, sequence %0d to %0d, %.3f Gb/s (host %.3f Gb/s)",
             $time, count, tb_host_test_burst(-1, 0), tb_host_test_burst(-1, 1), tb_host_test_burst(-1, 2),
             tb_host_test_burst(-1, 3), tb_host_test_burst(-1, 4), gbps, host_gbps);
    if (tb_host_test_bursts() != bursts + 1 || tb_host_test_burst(-1, 0) != longint'(count)
        || tb_host_test_burst(-1, 1) != 0 || tb_host_test_burst(-1, 2) != 0 || tb_host_test_burst(-1, 3) != 0
        || tb_host_test_burst(-1, 4) != longint'(count - 1))
      fail($sformatf("TEST burst of %0d gave %0d bursts, %0d good, %0d bad, %0d missing, sequence %0d to %0d", count,
                     tb_host_test_bursts() - bursts, tb_host_test_burst(-1, 0), tb_host_test_burst(-1, 1),
                     tb_host_test_burst(-1, 2), tb_host_test_burst(-1, 3), tb_host_test_burst(-1, 4)));
    if (gbps < 0.9 * host_gbps)
      fail($sformatf("TEST burst at %.3f Gb/s, below 90 %% of the host's %.3f Gb/s", gbps, host_gbps));
    host_read(TEST_CONTROL, value);
    if (value !== 32'(count))
      fail($sformatf("TEST_CONTROL reads %h after a write of %0d", value, count));
  endtask

  // SRAM TEST
  // Starts one background and polls SRAM_TEST_STATUS until busy clears. March C- makes
  // 5 x WORDS writes and 5 x WORDS reads of each device, and nothing else may reach the
  // SRAMs while it runs, so the models' counts must step by exactly that.
  longint sram_writes_at [2], sram_reads_at [2];
  time    sram_started;

  task automatic sram_test(input int background, input int words, output logic [31:0] status);
    sram_test_start(background);
    sram_test_finish(background, words, 1'b1, status);
  endtask

  task automatic sram_test_start(input int background);
    sram_writes_at = '{sram0.writes, sram1.writes};
    sram_reads_at  = '{sram0.reads, sram1.reads};
    host_write(SRAM_TEST_CONTROL, 32'(1 | (background << 4)));
    sram_started = $time;
  endtask

  // Polls until busy clears; with counted, the models' accesses must be those of March C-
  task automatic sram_test_finish(input int background, input int words, input bit counted,
                                  output logic [31:0] status);
    longint writes [2], reads [2];
    time start;
    int limit_us;
    writes = sram_writes_at;
    reads  = sram_reads_at;
    start  = sram_started;
    limit_us = int'(real'(words) * 18.0 * 7.5e-3 * 1.5) + 200;
    forever begin
      host_read(SRAM_TEST_STATUS, status);
      if (status === 'x || status[0] === 1'b0)
        break;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("SRAM test busy %0d us after its start", limit_us));
        break;
      end
      #5us;
    end
    $display("%0t ps: SRAM test, background %0d, %0d words: SRAM_TEST_STATUS %h after %0d us, device 0 %0d writes %0d reads, device 1 %0d writes %0d reads",
             $time, background, words, status, ($time - start) / 1us, sram0.writes - writes[0], sram0.reads - reads[0],
             sram1.writes - writes[1], sram1.reads - reads[1]);
    if (counted && (sram0.writes - writes[0] != 5 * words || sram0.reads - reads[0] != 5 * words
                    || sram1.writes - writes[1] != 5 * words || sram1.reads - reads[1] != 5 * words))
      fail($sformatf("SRAM test of %0d words made %0d/%0d writes and %0d/%0d reads, March C- makes %0d of each", words,
                     sram0.writes - writes[0], sram1.writes - writes[1], sram0.reads - reads[0],
                     sram1.reads - reads[1], 5 * words));
  endtask

  task automatic sram_failure_report();
    logic [31:0] address, expected, read, parity;
    sram_first_failure(address, expected, read, parity);
  endtask

  task automatic sram_first_failure(output logic [31:0] address, expected, read, parity);
    host_read(SRAM_TEST_ADDRESS, address);
    host_read(SRAM_TEST_EXPECTED, expected);
    host_read(SRAM_TEST_READ, read);
    host_read(SRAM_TEST_PARITY, parity);
    $display("%0t ps: SRAM test first failure: device %0d address %h element %0d, expected %h_%h read %h_%h", $time,
             address[24], address[19:0], address[30:28], parity[3:0], expected, parity[19:16], read);
  endtask

  // LANE FIGURES
  // A lane's tap and deskew delay make up for its arrival, so tap x tap_ps + deskew x UI
  // plus the skew that the emulator gave the lane is the same on every lane of a cable, to
  // within the eye centring. The spread allowed is six taps.
  localparam real UI_PS = 1.0e6 / 600.0;

  task automatic check_lanes(input int p);
    logic [31:0] value;
    real total [16];
    real lowest, highest;
    int  skew;
    string name;
    lowest  = 1.0e9;
    highest = -1.0e9;
    for (int i = 0; i < 16; i++) begin
      host_read(LANE_FIGURES + 16'(16 * p + i), value);
      skew = p == 0 ? emulator0.skew_ps[i] : emulator1.skew_ps[i];
      // +break=lane_skew takes lane 5's skew as 200 ps more than the emulator gave it
      if (i == 5 && $value$plusargs("break=%s", name) && name == "lane_skew")
        skew += 200;
      if (value === 'x || value[31] !== 1'b1 || value[7:0] < 8) begin
        fail($sformatf("port %0d lane %0d LANE_FIGURES %h, not valid or an eye under 8 taps", p, i, value));
        continue;
      end
      total[i] = real'(value[14:8]) * real'(ecp5_board::tap_ps) + real'(value[19:16]) * UI_PS + real'(skew);
      if (total[i] < lowest) lowest = total[i];
      if (total[i] > highest) highest = total[i];
      $display("%0t ps: port %0d lane %2d eye %0d taps, tap %0d, deskew %0d bits, rotation %0d, emulator skew %0d ps, sum %.0f ps",
               $time, p, i, value[7:0], value[14:8], value[19:16], value[23:20], skew, total[i]);
    end
    figure($sformatf("port%0d_lane_spread", p), $sformatf("%.0f", highest - lowest), "ps");
    if (highest - lowest > 6.0 * real'(ecp5_board::tap_ps))
      fail($sformatf("port %0d lane delays less the emulator's skew spread over %.0f ps", p, highest - lowest));
  endtask

  // SOURCE HELPERS
  // The host's record of a source run is made from its own writes before the select
  task automatic source_configure(input int p, input int unsigned seed, input int profile, input int count,
                                  input int divider, input longint unsigned base);
    logic [15:0] offset;
    offset = 16'(16 * p);
    host_write(SOURCE_SEED + offset, seed);
    host_write(SOURCE_DIVIDER + offset, 32'(divider));
    host_write(SOURCE_BASE_LO + offset, base[31:0]);
    host_write(SOURCE_BASE_HI + offset, {16'h0, base[47:32]});
    // Bit 47 of the base is 1 whatever is written
    tb_source_config(p, seed, profile, count, base | 48'h8000_0000_0000);
  endtask

  function automatic logic [31:0] source_control(input bit select, input int profile, input int count);
    return {20'h0, 4'(count), 1'b0, 3'(profile), 3'b000, select};
  endfunction

  // Writes the select with profile and N and polls STATUS until select busy clears
  task automatic source_select(input int p, input bit select, input int profile, input int count,
                               input int limit_us, output logic [31:0] status);
    host_write(SOURCE_CONTROL + 16'(16 * p), source_control(select, profile, count));
    source_wait(p, select, limit_us, status);
  endtask

  task automatic source_wait(input int p, input bit select, input int limit_us, output logic [31:0] status);
    time start;
    start = $time;
    forever begin
      host_read(STATUS, status);
      if (status === 'x || status[22 + p] === 1'b0)
        break;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("port %0d select busy %0d us after the %s", p, limit_us, select ? "select" : "deselect"));
        return;
      end
      #2us;
    end
    $display("%0t ps: port %0d %s, busy clear after %0d ns, STATUS %h", $time, p, select ? "source selected" :
             "source deselected", ($time - start) / 1000, status);
    if (status[26 + p] !== select || status[24 + p] !== 1'b0 || status[29] !== 1'b0)
      fail($sformatf("STATUS %h after the port %0d %s: source selected %b, source error %b, SRAM test error %b",
                     status, p, select ? "select" : "deselect", status[26 + p], status[24 + p], status[29]));
  endtask

  // Waits until the port's latest source run has taken a number of frames. The switch's gap
  // pass waits at each bank pair whose other half is still queued, so after an earlier run
  // the first source frame can come some tens of microseconds after select busy clears.
  task automatic source_frames_wait(input int p, input longint count, input int limit_us);
    time start;
    start = $time;
    while (tb_source_frames(p) < count && $time - start < limit_us * 1us)
      #1us;
    if (tb_source_frames(p) < count)
      fail($sformatf("port %0d source took %0d frames in %0d us, %0d expected", p, tb_source_frames(p), limit_us,
                     count));
    else
      $display("%0t ps: port %0d source took %0d frames, %0d ns after the wait began", $time, p, count,
               ($time - start) / 1000);
  endtask

  // Flush with the ports' enables as given, waiting for both FLUSH_DONE packets
  task automatic flush_wait(input logic [1:0] enables, input int limit_us, output longint unsigned done [2]);
    int flush_before [2];
    longint unsigned cycle;
    time start;
    for (int p = 0; p < 2; p++)
      flush_before[p] = tb_host_flush_done(p, cycle);
    host_write(CONTROL, {27'h0, 1'b1, 2'b00, enables});
    start = $time;
    while ((tb_host_flush_done(0, cycle) == flush_before[0] || tb_host_flush_done(1, cycle) == flush_before[1])
           && $time - start < limit_us * 1us)
      #2us;
    if (tb_host_flush_done(0, cycle) == flush_before[0] || tb_host_flush_done(1, cycle) == flush_before[1])
      fail($sformatf("no FLUSH_DONE for both ports within %0d us of the flush request", limit_us));
    for (int p = 0; p < 2; p++)
      void'(tb_host_flush_done(p, done[p]));
  endtask

  // Waits until the host holds and has acknowledged every page written to the ring, with
  // no page written in 10 us, as at the end of a run
  task automatic pages_settle(input int limit_us);
    logic [31:0] written, settled_written;
    bit settled;
    time start;
    start   = $time;
    settled = 1'b0;
    forever begin
      host_read(RING_WRITTEN, written);
      if (written !== 'x && tb_host_ack_value() + 1 == written) begin
        if (settled && written == settled_written)
          break;
        if (ack_written != tb_host_ack_value()) begin
          ack_written = tb_host_ack_value();
          host_write(ACK, ack_written);
        end
        settled         = 1'b1;
        settled_written = written;
      end else
        settled = 1'b0;
      #10us;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("ring written %0d, pages received in order %0d", written, tb_host_ack_value() + 1));
        break;
      end
    end
  endtask

  // The port's last frame taken, from the source or from the emulator, whichever came later
  function automatic longint unsigned port_last_expected(input int p);
    longint frame_ps;
    frame_ps = p == 0 ? emulator0.last_frame_ps : emulator1.last_frame_ps;
    if (tb_source_frames(p) > 0 && longint'(source_frame_ps[p]) > frame_ps)
      return tb_source_last(p);
    return tb_emulator_last_cycle(p);
  endfunction

  // Source frames taken by a port's admission unit per microsecond over a time
  function automatic real source_rate(input int p, input longint frames_before, input time since);
    return real'(tb_source_frames(p) - frames_before) / (real'($time - since) / 1.0e6);
  endfunction

  // FIGURES
  // Counters sampled every sample_us while both emulators still have frames
  // to send. The ring level here is the pages written to the SRAMs less the
  // pages the host has acknowledged, both as seen from outside the FPGA.
  localparam int SAMPLES = 8192;
  int     sample_us     = 50;
  int     figure_frames = 0;
  bit     sampling      = 1'b0;
  int     samples       = 0;
  real    sample_time [SAMPLES];
  longint sample_writes [SAMPLES], sample_reads [SAMPLES], sample_words [SAMPLES];
  longint sample_pages [SAMPLES], sample_level [SAMPLES];
  longint level_peak    = 0;
  string  run_setup     = "";

  function automatic longint ring_level_seen();
    int unsigned acknowledged;
    acknowledged = ack_written + 1;
    return (sram0.writes + sram1.writes) / 256 - longint'(acknowledged);
  endfunction

  initial begin
    void'($value$plusargs("sample_us=%d", sample_us));
    wait (sampling);
    while (sampling && frames_started(0) < figure_frames && frames_started(1) < figure_frames) begin
      if (samples < SAMPLES) begin
        sample_time[samples]   = real'($time) / 1.0e6;
        sample_writes[samples] = sram0.writes + sram1.writes;
        sample_reads[samples]  = sram0.reads + sram1.reads;
        sample_words[samples]  = bridge.words_delivered;
        sample_pages[samples]  = tb_host_pages();
        sample_level[samples]  = ring_level_seen();
        $display("RING %0.1f us: level %0d pages, SRAM writes %0d reads %0d, bridge words %0d, frames %0d/%0d",
                 sample_time[samples], sample_level[samples], sample_writes[samples], sample_reads[samples],
                 sample_words[samples], frames_started(0), frames_started(1));
        samples++;
      end
      if (ring_level_seen() > level_peak)
        level_peak = ring_level_seen();
      #(sample_us * 1us);
    end
  end

  // Least-squares slope of the sampled ring level, pages per second
  function automatic real level_slope();
    real n, sum_t, sum_l, sum_tt, sum_tl;
    n = real'(samples);
    sum_t = 0.0; sum_l = 0.0; sum_tt = 0.0; sum_tl = 0.0;
    for (int i = 0; i < samples; i++) begin
      sum_t  += sample_time[i];
      sum_l  += real'(sample_level[i]);
      sum_tt += sample_time[i] * sample_time[i];
      sum_tl += sample_time[i] * real'(sample_level[i]);
    end
    if (samples < 3 || n * sum_tt - sum_t * sum_t == 0.0)
      return 0.0;
    return (n * sum_tl - sum_t * sum_l) / (n * sum_tt - sum_t * sum_t) * 1.0e6;
  endfunction

  // Written as "name value unit" lines to +summary= and to the log
  string figure_lines [$];

  function automatic void figure(input string name, input string value, input string unit = "");
    figure_lines.push_back($sformatf("%-30s %s %s", name, value, unit));
  endfunction

  function automatic void figures_report(input string result);
    real span_us;
    int  file;
    string path;
    figure("test", test);
    figure("setup", run_setup);
    figure("simulated", $sformatf("%0d", $time / 1us), "us");
    for (int p = 0; p < 2; p++) begin
      string port;
      time   low;
      port = $sformatf("port%0d_", p);
      low  = credit_low_ps[p] + (credit_held[p] ? $time - credit_fell[p] : 0);
      figure({port, "frames_started"}, $sformatf("%0d", frames_started(p)));
      figure({port, "frame_rate"}, $sformatf("%.4f", rate_mhz(p)), "M cycles/s");
      figure({port, "credit_drops"}, $sformatf("%0d", credit_drops[p]));
      figure({port, "credit_low"}, $sformatf("%.2f", real'(low) / 1.0e6), "us");
      figure({port, "stall_beats"}, $sformatf("%0d", p == 0 ? emulator0.stall_beats : emulator1.stall_beats));
      figure({port, "stall_time"}, $sformatf("%.2f", real'(p == 0 ? emulator0.stall_beats : emulator1.stall_beats)
                                              / 150.0), "us");
      figure({port, "overrun_frames"}, $sformatf("%0d", p == 0 ? emulator0.overrun_frames : emulator1.overrun_frames));
      figure({port, "link_drops"}, $sformatf("%0d", link_drops[p]));
      if (detect_ns[p] >= 0) begin
        figure({port, "detect"}, $sformatf("%0d", detect_ns[p]), "ns");
        figure({port, "retrain"}, $sformatf("%.2f", real'(last_rise[p] - fault_end[p]) / 1.0e6), "us");
      end
    end
    if (samples >= 2) begin
      span_us = sample_time[samples - 1] - sample_time[0];
      figure("window", $sformatf("%.1f to %.1f", sample_time[0], sample_time[samples - 1]), "us");
      figure("sram_writes", $sformatf("%.3f", real'(sample_writes[samples - 1] - sample_writes[0]) * 32.0
                                              / span_us / 1000.0), "Gb/s");
      figure("sram_reads", $sformatf("%.3f", real'(sample_reads[samples - 1] - sample_reads[0]) * 32.0
                                             / span_us / 1000.0), "Gb/s");
      figure("bridge_words", $sformatf("%.3f", real'(sample_words[samples - 1] - sample_words[0]) * 32.0
                                               / span_us / 1000.0), "Gb/s");
      figure("pages_written", $sformatf("%.0f", real'(sample_writes[samples - 1] - sample_writes[0]) / 256.0
                                                / span_us * 1.0e6), "pages/s");
      figure("pages_received", $sformatf("%.0f", real'(sample_pages[samples - 1] - sample_pages[0])
                                                 / span_us * 1.0e6), "pages/s");
      figure("ring_level_slope", $sformatf("%.0f", level_slope()), "pages/s");
      figure("ring_level", $sformatf("%0d to %0d, peak %0d", sample_level[0], sample_level[samples - 1],
                                     level_peak), "pages");
    end
    if (fill_us >= 0.0) begin
      figure("ring_fill", $sformatf("%.1f", fill_us), "us");
      figure("credit_stop_after_full", $sformatf("%.2f", credit_stop_us), "us");
      figure("frames_started_while_held", $sformatf("%.0f", held_frames));
      figure("credit_back_after_ack", $sformatf("%.2f", recovery_us), "us");
      figure("first_frame_after_ack", $sformatf("%.2f", restart_us), "us");
    end
    figure("config_writes", $sformatf("%0d", config_writes));
    figure("result", result);
    foreach (figure_lines[i])
      $display("FIGURE %s", figure_lines[i]);
    if ($value$plusargs("summary=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $display("ERROR cannot write the summary %s", path);
      else begin
        foreach (figure_lines[i])
          $fdisplay(file, "%s", figure_lines[i]);
        $fclose(file);
      end
    end
  endfunction

  // COST OF PASSES
  // Figures from a mark to the moment that the reader has copied every page closed so far:
  // pages closed per port and cause, pages copied and copy time, credit-low time, credit
  // drops and stall time per port. Closes 0 and 1 (full page, gap pass) both copy as cause
  // 0, 2 as 1 (FLUSH) and 3 as 2 (MASK). The copies count every page copied after the
  // mark, pages queued before it included.
  time    cost_start = 0;
  longint cost_closes [2][4];
  longint cost_pages  [2][3];
  time    cost_copy   [2][3];
  time    cost_low    [2];
  longint cost_drops  [2];
  longint cost_stall  [2];

  function automatic time credit_low_now(input int p);
    return credit_low_ps[p] + (credit_held[p] ? $time - credit_fell[p] : 0);
  endfunction

  function automatic longint stall_beats(input int p);
    return p == 0 ? emulator0.stall_beats : emulator1.stall_beats;
  endfunction

  function automatic void cost_mark();
    cost_start = $time;
    for (int p = 0; p < 2; p++) begin
      for (int kind = 0; kind < 4; kind++)
        cost_closes[p][kind] = closes[p][kind];
      for (int kind = 0; kind < 3; kind++) begin
        cost_pages[p][kind] = copy_pages[p][kind];
        cost_copy[p][kind]  = copy_time[p][kind];
      end
      cost_low[p]   = credit_low_now(p);
      cost_drops[p] = credit_drops[p];
      cost_stall[p] = stall_beats(p);
    end
    waits_clear();
  endfunction

  // Every page closed up to the given counts has been copied
  function automatic bit cost_copied(input longint target [2][4]);
    for (int p = 0; p < 2; p++)
      if (copy_pages[p][0] < target[p][0] + target[p][1] || copy_pages[p][1] < target[p][2]
          || copy_pages[p][2] < target[p][3])
        return 1'b0;
    return 1'b1;
  endfunction

  // Waits, after a pass has issued its last visit, until every page closed so far has been
  // copied. The counts run from power-up, so a run that uses this has no core reset.
  task automatic cost_settle(input int limit_us);
    time start;
    longint target [2][4];
    target = closes;
    start = $time;
    while (!cost_copied(target) && $time - start < limit_us * 1us)
      #1us;
    if (!cost_copied(target))
      fail($sformatf("pages closed by %0d ns not all copied within %0d us", start / 1000, limit_us));
  endtask

  function automatic string us_text(input time value);
    return $sformatf("%.2f", real'(value) / 1.0e6);
  endfunction

  function automatic void cost_report(input string name);
    time last, busy;
    longint pages;
    last  = 0;
    busy  = 0;
    pages = 0;
    for (int p = 0; p < 2; p++) begin
      string port;
      port = $sformatf("%s_port%0d_", name, p);
      figure({port, "full_closes"}, $sformatf("%0d", closes[p][0] - cost_closes[p][0]));
      figure({port, "gap_closes"}, $sformatf("%0d", closes[p][1] - cost_closes[p][1]));
      figure({port, "mask_closes"}, $sformatf("%0d", closes[p][3] - cost_closes[p][3]));
      figure({port, "mask_copies"}, $sformatf("%0d", copy_pages[p][2] - cost_pages[p][2]));
      figure({port, "mask_copy_time"}, us_text(copy_time[p][2] - cost_copy[p][2]), "us");
      figure({port, "other_copies"}, $sformatf("%0d", copy_pages[p][0] + copy_pages[p][1] - cost_pages[p][0]
                                                     - cost_pages[p][1]));
      figure({port, "credit_low"}, us_text(credit_low_now(p) - cost_low[p]), "us");
      figure({port, "credit_drops"}, $sformatf("%0d", credit_drops[p] - cost_drops[p]));
      figure({port, "stall_time"}, $sformatf("%.2f", real'(stall_beats(p) - cost_stall[p]) / 150.0), "us");
      for (int kind = 0; kind < 3; kind++) begin
        pages += copy_pages[p][kind] - cost_pages[p][kind];
        busy  += copy_time[p][kind] - cost_copy[p][kind];
        if (copy_pages[p][kind] != cost_pages[p][kind] && copy_done[p][kind] > last)
          last = copy_done[p][kind];
      end
    end
    figure({name, "_reader_copies"}, $sformatf("%0d", pages));
    figure({name, "_reader_busy"}, us_text(busy), "us");
    figure({name, "_last_copy"}, us_text(last > cost_start ? last - cost_start : 0), "us after the mark");
    $display("%0t ps: %s: closes full/gap/mask %0d/%0d/%0d and %0d/%0d/%0d, reader %0d copies in %s us, last %s us after the mark; credit low %s/%s us, stall %0d/%0d beats",
             $time, name, closes[0][0] - cost_closes[0][0], closes[0][1] - cost_closes[0][1],
             closes[0][3] - cost_closes[0][3], closes[1][0] - cost_closes[1][0], closes[1][1] - cost_closes[1][1],
             closes[1][3] - cost_closes[1][3], pages, us_text(busy), us_text(last > cost_start ? last - cost_start : 0),
             us_text(credit_low_now(0) - cost_low[0]), us_text(credit_low_now(1) - cost_low[1]),
             stall_beats(0) - cost_stall[0], stall_beats(1) - cost_stall[1]);
  endfunction

  // END OF TEST
  // Wait for the emulators' last frames to be committed, flush, drain the
  // ring and acknowledge everything.
  task automatic drain_and_flush(input int limit_us);
    time start;
    logic [31:0] value;
    longint unsigned cycle, done_cycle;
    int done_before [2];

    // The drain runs at the bridge's rate whatever the scenario set
    bridge.rate_numerator     = 11;
    bridge.rate_denominator   = 16;
    bridge.txe_stall_permille = 0;

    start = $time;
    for (int p = 0; p < 2; p++) begin
      cycle = 0;
      while (cycle != port_last_expected(p)) begin
        read_last_cycle(p, cycle);
        if (cycle == port_last_expected(p))
          break;
        #5us;
        if ($time - start > limit_us * 1us) begin
          fail($sformatf("port %0d last committed cycle %h, the last sent or taken from the source %h", p, cycle,
                         port_last_expected(p)));
          break;
        end
      end
    end

    for (int p = 0; p < 2; p++)
      done_before[p] = tb_host_flush_done(p, done_cycle);
    host_write(CONTROL, 32'h13);
    start = $time;
    while (tb_host_flush_done(0, done_cycle) == done_before[0]
           || tb_host_flush_done(1, done_cycle) == done_before[1]) begin
      #2us;
      if ($time - start > limit_us * 1us) begin
        fail("no FLUSH_DONE for both ports");
        break;
      end
    end
    // The pass covers every frame committed before the request, and the
    // host read the emulator's last cycle as committed before it asked.
    for (int p = 0; p < 2; p++)
      if (tb_host_flush_done(p, done_cycle) != done_before[p] && done_cycle != port_last_expected(p))
        fail($sformatf("port %0d FLUSH_DONE carries cycle %h, the last committed before the request was %h", p,
                       done_cycle, port_last_expected(p)));

    // FLUSH_DONE comes ahead of the pages that the pass closed, and the flush
    // reader copies one page in about 2 us. The stager is taken to be empty
    // once every page written has arrived and been acknowledged, so the ring
    // has room, and no page was written in the 10 us after.
    pages_settle(limit_us);
    host_write(ACK, tb_host_ack_value());
    #5us;
    host_read(RING_LEVEL, value);
    if (value !== 0)
      fail($sformatf("ring level %0d after the last acknowledge", value));
  endtask

  // ENVIRONMENT
  // Checks at the board pins that hold for any top: the clocks the PLL
  // models make, both cables trained, no unknown control output after
  // reset, and no bus error in the SRAM, bridge and I/O cell models.
  task automatic env_checks(input int frames);
    time    first, last;
    longint drops_before;
    first = 0;
    @(posedge sram0_clk);
    first = $time;
    repeat (100) @(posedge sram0_clk);
    last = $time;
    if (last - first != 100 * 7500)
      fail($sformatf("sram0_clk period %0d ps, expected 7500", (last - first) / 100));
    if ($isunknown({sram0_cen_n, sram0_ce_n, sram0_we_n, sram0_oe_n, sram0_adv_ld, sram0_bw_n,
                    sram1_cen_n, sram1_ce_n, sram1_we_n, sram1_oe_n, sram1_adv_ld, sram1_bw_n,
                    bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_siwu_n, bridge_reset_n,
                    cable0_credit, cable0_link, cable1_credit, cable1_link}))
      fail("unknown control output after reset");
    wait_link(0, 200);
    wait_link(1, 200);
    $display("%0t ps: both ports up", $time);
    drops_before = link_drops[0] + link_drops[1];
    emulator0.frames_enabled = 1'b1;
    emulator1.frames_enabled = 1'b1;
    while (frames_started(0) < frames || frames_started(1) < frames)
      #20us;
    #20us;
    if (link_drops[0] + link_drops[1] != drops_before)
      fail("link-status dropped during traffic");
    errors += sram0.errors + sram1.errors + ecp5_board::errors + bridge.protocol_errors;
    $display("env: SRAM writes %0d/%0d reads %0d/%0d, unwritten reads %0d/%0d, bridge words read %0d",
             sram0.writes, sram1.writes, sram0.reads, sram1.reads, sram0.unwritten_reads, sram1.unwritten_reads,
             bridge.words_read);
  endtask

  // Frame rate of one port, from the first frame's start to the last one's
  bit  no_stall = 1'b0;
  function automatic real rate_mhz(input int p);
    longint count, first_ps, last_ps;
    count    = frames_started(p);
    first_ps = p == 0 ? emulator0.first_frame_ps : emulator1.first_frame_ps;
    last_ps  = p == 0 ? emulator0.last_frame_ps : emulator1.last_frame_ps;
    if (count < 2 || last_ps <= first_ps)
      return 0.0;
    return real'(count - 1) / (real'(last_ps - first_ps) * 1.0e-6);
  endfunction

  // SETUP
  task automatic board_corner(input string corner);
    // Pad delay plus flight, SRAM clock to output and hold with the flight back
    if (corner == "min") begin
      ecp5_board::output_ps = 1500 + 300;
      set_sram(1000 + 300, 1000 + 300, 1000 + 300, 3200 + 300);
    end else begin
      ecp5_board::output_ps = 4500 + 500;
      set_sram(3200 + 500, 1000 + 500, 1000 + 500, 3200 + 500);
    end
    ecp5_board::input_setup_ps = 500;
  endtask

  task automatic set_sram(input int to_output, input int hold, input int low_z, input int high_z);
    sram0.clock_to_output_ps = to_output;
    sram0.output_hold_ps     = hold;
    sram0.clock_to_low_z_ps  = low_z;
    sram0.clock_to_high_z_ps = high_z;
    sram1.clock_to_output_ps = to_output;
    sram1.output_hold_ps     = hold;
    sram1.clock_to_low_z_ps  = low_z;
    sram1.clock_to_high_z_ps = high_z;
  endtask

  task automatic cable_setup();
    for (int i = 0; i < 16; i++) begin
      emulator0.skew_ps[i] = int'($urandom_range(3333));
      emulator1.skew_ps[i] = int'($urandom_range(3333));
    end
    emulator0.base_ps   = int'($urandom_range(1666));
    emulator1.base_ps   = int'($urandom_range(1666));
    emulator0.ppm       = 100.0;
    emulator1.ppm       = -100.0;
    emulator0.drift_ppm = 50.0;
    emulator1.drift_ppm = 50.0;
  endtask

  // SEQUENCE
  initial begin
    string activity_name, corner, dump, file0;
    int    activity, fraction, frames, seed;
    int    activity1, fraction1;
    int    expected_segments [2];
    int    expected_link_drops [2];
    int    expected_epochs;
    bit    flushed;
    bit    ring_full_seen;
    logic [31:0] value;
    string break_name;
    int    expect_stall;

    if (!$value$plusargs("test=%s", test))         test = "sparse";
    if (!$value$plusargs("frames=%d", frames))     frames = 1000;
    if (!$value$plusargs("seed=%d", seed))         seed = 1;
    if (!$value$plusargs("corner=%s", corner))     corner = seed % 2 ? "max" : "min";
    if (!$value$plusargs("dump=%s", dump))         dump = "";
    no_stall = $test$plusargs("no_stall");
    if (!$value$plusargs("expect_stall=%d", expect_stall)) expect_stall = -1;
    // A directed case's own check is shown to fail with +break=
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
`ifndef TB_NETLIST
    // +no_pass_record leaves the host to place the passes as in the netlist build
    if (!$test$plusargs("no_pass_record")) begin
      tb_pass_record_on();
      tb_frame_record_on();
    end
`endif
`ifdef TB_NETLIST
    if ($test$plusargs("require_urgent_copy"))
      $fatal(1, "%s: FAILED, +require_urgent_copy reads the flush reader, which the netlist build does not probe", test);
`endif

    // Activity by test name; the fault and reset tests run sparse traffic
    activity = 1;
    fraction = 1 << 14;
    case (test)
      "idle":   begin activity = 0; fraction = 0; end
      "toggle": begin activity = 2; fraction = 1 << 20; end
      "edge":   begin activity = 3; fraction = 1 << 17; end
      "stall_ring": begin activity = 2; fraction = 1 << 20; end
      default: ;
    endcase
    activity1 = activity;
    fraction1 = fraction;

    // Bank-edge activity outruns the flush path only after thousands of
    // frames. All-toggling banks need a third page from frame 243, when the
    // flush reader has copied about 30 of the 64 first pages of a port, so
    // port 0 toggles. Port 1 stays idle to keep the final drain short.
    if (test == "stall") begin
      activity  = 2;
      fraction  = 1 << 20;
      activity1 = 0;
      fraction1 = 0;
    end

    // Directed cases. Activity 4 changes one signal per bank every fourth
    // cycle, and bank 63 of a port with fraction 1 << 20 codes a literal
    // every cycle (the hot bank).
    case (test)
      "gap_queued": begin activity = 2; fraction = 1 << 20; activity1 = 1; fraction1 = 1 << 14; end
      "hot_bank":   begin activity = 4; fraction = 1 << 20; activity1 = 4; fraction1 = 0; end
      "urgent":     begin activity = 4; fraction = 1 << 20; activity1 = 4; fraction1 = 1 << 20; end
      "gap_cost":   begin activity = 0; fraction = 0; activity1 = 4; fraction1 = 1 << 20; end
      "gap_all":    begin activity = 4; fraction = 0; activity1 = 4; fraction1 = 0; end
      "urgent_burst": begin activity = 4; fraction = 0; activity1 = 4; fraction1 = 1 << 20; end
      "mask_cost":  begin activity = 4; fraction = 1 << 20; activity1 = 4; fraction1 = 0; end
      "ring_epoch", "ring_reset", "ring_flush": begin
        activity = 2; fraction = 1 << 20; activity1 = 2; fraction1 = 1 << 20;
      end
      default: ;
    endcase

    // Mask cases. Port 0 of mask_all toggles every signal, so its masked quarter codes
    // nothing but runs. Noisy activity (5) adds three signals per bank that toggle every
    // cycle to sparse changes at the given fraction.
    case (test)
      "mask_all":       begin activity = 2; fraction = 1 << 20; activity1 = 1; fraction1 = 1 << 14; end
      "mask_ring_full": begin activity = 2; fraction = 1 << 20; activity1 = 2; fraction1 = 1 << 20; end
      "mask_restart", "mask_lost_words", "mask_reset_core", "mask_restart_sweep",
      "mask_apply_tight":
        begin fraction = 1 << 16; fraction1 = 1 << 16; end
      "noisy_unmasked", "noisy_masked": begin activity = 5; fraction = 5243; activity1 = 5; fraction1 = 5243; end
      default: ;
    endcase

    // Bring-up cases. Port 0 of source_committed toggles every signal, so that committed
    // frames wait in its skid buffer, and both ports of sram_test_after_flush do, so that
    // pages queue behind the flush.
    case (test)
      "source_committed":      begin activity = 2; fraction = 1 << 20; activity1 = 1; fraction1 = 1 << 14; end
      "sram_test_after_flush": begin activity = 2; fraction = 1 << 20; activity1 = 2; fraction1 = 1 << 20; end
      default: ;
    endcase

    // Review cases of the bring-up features
    case (test)
`include "review_source_setup.svh"
`include "review_sram_setup.svh"
`include "long_source_setup.svh"
      default: ;
    endcase

    if ($value$plusargs("activity=%d", activity)) begin
      activity1 = activity;
      fraction1 = fraction;
    end
    if ($value$plusargs("fraction=%d", fraction))
      fraction1 = fraction;
    if ($value$plusargs("activity1=%d", activity1)) ;
    if ($value$plusargs("fraction1=%d", fraction1)) ;

    board_corner(corner);
    cable_setup();
    // Port 0 sends runs of back-to-back frames at a steady 100 ppm, so that the phase of
    // the frames against core_clk moves by about 430 ps from one run to the next
    if (test == "back_to_back") begin
      if (!$value$plusargs("run_frames=%d", emulator0.run_frames))
        emulator0.run_frames = 8;
      emulator0.run_idle  = break_name == "no_idle" ? 0 : 120;
      emulator0.run_gap   = break_name == "one_idle";
      emulator0.ppm       = break_name == "steady_phase" ? 0.0 : 100.0;
      emulator0.drift_ppm = 0.0;
    end
    // The bring-up sequence starts with no cable attached
    if (test == "bringup_sequence" && break_name != "cable_attached")
      for (int p = 0; p < 2; p++)
        set_fault(p, "pull", 1'b1);
    if ($value$plusargs("file0=%s", file0)) begin
      if (tb_emulator_file(0, file0, frames) < 0)
        $fatal(1, "cannot use the frame file %s", file0);
    end else
      tb_emulator_generator(0, activity, fraction, longint'(seed), 64'h100, frames);
    tb_emulator_generator(1, activity1, fraction1, longint'(seed) * 31 + 5, 64'h7_0000_0000, frames);
    $display("%s: activity %0d/%0d, fraction %0d/%0d, %0d frames per port, corner %s, seed %0d", test, activity,
             activity1, fraction, fraction1, frames, corner, seed);
    run_setup = $sformatf("activity %0d/%0d fraction %0d/%0d frames %0d corner %s seed %0d", activity, activity1,
                          fraction, fraction1, frames, corner, seed);
    figure_frames = frames;

    expected_segments = '{1, 1};
    expected_link_drops = '{-1, -1};
    expected_epochs   = 1;
    flushed           = 1'b1;
    ring_full_seen    = 1'b0;

    #2us board_reset_n = 1'b1;
    #10us;

    if (test == "env") begin
      env_checks(frames);
      if (errors != 0)
        $fatal(1, "%s: FAILED with %0d errors", test, errors);
      $display("%s: PASSED", test);
      $finish;
    end

    // The model's command words against the interface specification's example commands
    if (command_word0(OP_READ, ID, 32'h0) !== 32'h3B18_2000 || command_word0(OP_READ, VERSION, 32'h0) !== 32'h9149_2001
        || command_word0(OP_WRITE, SCRATCH, 32'h1234_5678) !== 32'h08C4_1009)
      $fatal(1, "%s: FAILED, the command words differ from the interface specification's examples", test);

    // The board must answer the host before anything else
    host_read(ID, value, 50);
    if (value !== ID_VALUE)
      $fatal(1, "%s: FAILED, ID register read gave %h (the core does not answer the host)", test, value);
    host_read(VERSION, value);
    if (value !== VERSION_VALUE)
      fail($sformatf("VERSION %h, coded-format and command-format version 2 expected", value));
    host_read(CONTROL, value);
    if (value !== 32'h3)
      fail($sformatf("CONTROL %h after reset", value));

    if (test != "bringup_sequence") begin
      wait_link(0, 200);
      wait_link(1, 200);
      $display("%0t ps: both ports up", $time);
    end

    // The noisy signals of both ports masked before the first frame
    if (test == "noisy_masked") begin
      masks_t noisy [2];
      noisy_masks(noisy[0]);
      noisy_masks(noisy[1]);
      mask_set(2'b11, noisy);
    end

    emulator0.frames_enabled = test != "bringup_sequence";
    emulator1.frames_enabled = test != "bringup_sequence";
    sampling = 1'b1;

    // SCENARIO
    case (test)
      "idle", "sparse", "toggle", "edge", "file": ;
      "ring_fill": begin
        // The host stops acknowledging until the ring holds all its pages and
        // credit has held both emulators for 200 us, then acknowledges again
        time start, full_at, resume_at;
        longint started;
        ack_enabled = 1'b0;
        start = $time;
        while (ring_level_seen() < 8192 && frames_started(0) < frames && $time - start < 60_000us)
          #1us;
        fill_us = real'($time - start) / 1.0e6;
        $display("%0t ps: ring level %0d pages after %.1f us without acknowledges", $time, ring_level_seen(), fill_us);
        if (ring_level_seen() < 8192)
          fail($sformatf("the ring holds %0d pages, it never filled", ring_level_seen()));
        full_at = $time;
        while (credit_pins != 2'b00 && $time - full_at < 3000us)
          #100ns;
        credit_stop_us = real'($time - full_at) / 1.0e6;
        if (credit_pins != 2'b00)
          fail($sformatf("credit %b 3 ms after the ring filled, both ports must be held", credit_pins));
        started = frames_started(0) + frames_started(1);
        #200us;
        // Each emulator may start its 8 overrun frames after seeing credit low
        held_frames = real'(frames_started(0) + frames_started(1) - started);
        if (held_frames > 2.0 * emulator0.overrun)
          fail($sformatf("%.0f frames started in 200 us with credit low", held_frames));
        resume_at = $time;
        ack_enabled = 1'b1;
        ack_written = tb_host_ack_value();
        host_write(ACK, ack_written);
        started = frames_started(0) + frames_started(1);
        while (credit_pins != 2'b11 && $time - resume_at < 1000us)
          #100ns;
        recovery_us = real'($time - resume_at) / 1.0e6;
        if (credit_pins != 2'b11)
          fail($sformatf("credit %b 1 ms after the host acknowledged", credit_pins));
        while (frames_started(0) + frames_started(1) == started && $time - resume_at < 1000us)
          #100ns;
        restart_us = real'($time - resume_at) / 1.0e6;
        $display("%s: ring full after %.1f us, credit low %.2f us later, %.0f frames while held, credit back %.2f us and a frame %.2f us after the acknowledge",
                 test, fill_us, credit_stop_us, held_frames, recovery_us, restart_us);
        if (credit_drops[0] == 0 || credit_drops[1] == 0 || emulator0.stall_beats == 0 || emulator1.stall_beats == 0)
          fail("credit did not stall both emulators");
      end
      "stall", "stall_ring": begin
        // Bridge at a tenth of its rate with txe_n stalls. In stall the flush
        // path stops the emulators. In stall_ring both ports toggle until the
        // ring is full, the host reads STATUS every 50 us, and 500 us after
        // STATUS shows the ring full the host goes back to the bridge's rate.
        bridge.rate_numerator     = 1;
        bridge.rate_denominator   = 10;
        bridge.txe_stall_permille = 20;
        if (test == "stall_ring") begin
          time full_at;
          longint drops_at_full [2];
          while (frames_started(0) < frames || frames_started(1) < frames) begin
            #50us;
            host_read(STATUS, value);
            if (value[4] && !ring_full_seen) begin
              full_at = $time;
              drops_at_full = credit_drops;
              $display("%0t ps: STATUS shows the ring full, frames %0d/%0d", $time, frames_started(0), frames_started(1));
            end
            ring_full_seen |= value[4];
            if (ring_full_seen && bridge.rate_denominator == 10 && $time - full_at >= 500us) begin
              $display("%0t ps: host back at the bridge's rate, credit drops %0d/%0d since the ring filled",
                       $time, credit_drops[0] - drops_at_full[0], credit_drops[1] - drops_at_full[1]);
              bridge.rate_numerator     = 11;
              bridge.rate_denominator   = 16;
              bridge.txe_stall_permille = 0;
            end
          end
          if (!ring_full_seen)
            fail("the ring never filled");
        end
      end
      "pull", "pull_chatter", "dead_clock", "chatter", "crc", "jump", "stuck": begin
        #(100us);
        cable_fault(0, test, 10);
        wait_link(0, 300);
        tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 2;
      end
`ifndef TB_NETLIST
      "reset_rx0", "reset_rx1": begin
        int p;
        p = test == "reset_rx0" ? 0 : 1;
        #(100us);
        fault_start[p] = $time;
        domain_reset(p == 0 ? "rx0" : "rx1", 2);
        wait_link(p, 300);
        tb_check_risk(p, longint'(fault_start[p]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments[p] = 2;
      end
      "reset_core", "reset_sram": begin
        #(150us);
        domain_reset(test == "reset_core" ? "core" : "sram", 2);
        wait_link(0, 300);
        wait_link(1, 300);
        // Open pages are lost, so nothing before the retrain is required
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, 0, longint'($time) + 2_000_000);
        expected_segments = '{-1, -1};
        expected_epochs   = 2;
        // A sram reset cuts short the page packet in progress, and the host drops it
        if (test == "reset_sram")
          tb_check_allow(0, 1);
      end
      "reset_bridge", "reset_reg": begin
        #(150us);
        domain_reset(test == "reset_bridge" ? "bridge" : "reg", 2);
        if (test == "reset_reg") begin
          host_read(CONTROL, value);
          if (value !== 32'h3)
            fail($sformatf("CONTROL %h after the reg reset", value));
        end
        tb_check_allow(test == "reset_bridge", test == "reset_bridge");
      end
`endif
      "board_reset": begin
        // The all-domain reset in traffic. It restarts the ring's packet numbers and the
        // epoch, which the host's decoder does not follow, so the run ends after its own checks.
        longint writes;
        longint unsigned done_cycle;
        int done_before [2];
        time start;
        #(100us);
        ack_enabled = 1'b0;
        $display("%0t ps: board_reset_n low for 3 us", $time);
        board_reset_n = 1'b0;
        #(3us);
        board_reset_n = 1'b1;
        writes = sram0.writes + sram1.writes;
        wait_link(0, 300);
        wait_link(1, 300);
        host_read(ID, value, 50);
        if (value !== ID_VALUE)
          fail($sformatf("ID read after the reset gave %h", value));
        host_read(CONTROL, value);
        if (value !== 32'h3)
          fail($sformatf("CONTROL %h after the reset", value));

        // A flush after 50 us of traffic writes the pages of both ports to the ring
        #(50us);
        for (int p = 0; p < 2; p++)
          done_before[p] = tb_host_flush_done(p, done_cycle);
        host_write(CONTROL, 32'h13);
        start = $time;
        while ((tb_host_flush_done(0, done_cycle) == done_before[0] || tb_host_flush_done(1, done_cycle) == done_before[1])
               && $time - start < 500us)
          #2us;
        if (tb_host_flush_done(0, done_cycle) == done_before[0] || tb_host_flush_done(1, done_cycle) == done_before[1])
          fail("no FLUSH_DONE for both ports within 500 us of the flush after the reset");
        #(20us);
        if (sram0.writes + sram1.writes == writes)
          fail("no SRAM write after the reset");
        errors += sram0.errors + sram1.errors + ecp5_board::errors + bridge.protocol_errors;
        $display("%s: SRAM writes %0d/%0d reads %0d/%0d, %0d written after the reset", test, sram0.writes, sram1.writes,
                 sram0.reads, sram1.reads, sram0.writes + sram1.writes - writes);
        if (errors != 0)
          $fatal(1, "%s: FAILED with %0d errors", test, errors);
        $display("%s: PASSED", test);
        $finish;
      end
      "bridge_unacked": begin
        // Pages pile up unacknowledged, then the chip's USB reset stops the
        // bridge clock and the bridge domain resets
        ack_enabled = 1'b0;
        #(150us);
        $display("%0t ps: USB reset with %0d pages received", $time, tb_host_pages());
        bridge.usb_reset(5000.0);
        ack_enabled = 1'b1;
        tb_check_allow(1, 1);
      end
`ifndef TB_NETLIST
      "back_to_back": begin
        // Every frame of a run starts at one phase against core_clk, since a frame takes 44
        // core cycles. The phase is taken from the run's first header at the pins.
        int  phase_runs [8];
        int  covered;
        longint runs;
        time core_edge;
        phase_runs = '{default: 0};
        runs = 0;
        @(posedge dut.core_clk);
        core_edge = $time;
        while (frames_started(0) < frames) begin
          longint phase_ps;
          #100ns;
          if (emulator0.runs_started == runs)
            continue;
          runs = emulator0.runs_started;
          phase_ps = (emulator0.run_start_ps - longint'(core_edge)) % 10_000;
          phase_runs[phase_ps / 1250]++;
          $display("%0t ps: port 0 run %0d, its first header %0d ps after a core_clk edge", $time, runs, phase_ps);
        end
        for (int wait_us = 0; wait_us < 10 && emulator0.frames_sent + emulator0.frames_abandoned < frames; wait_us++)
          #1us;
        covered = 0;
        foreach (phase_runs[i])
          covered += phase_runs[i] != 0;
        $display("%s: port 0 sent %0d runs, %0d of them %0d frames back to back, the longest %0d, in %0d of 8 phases of core_clk, %.3f M frames/s",
                 test, emulator0.runs_started, emulator0.runs_whole, emulator0.run_frames, emulator0.run_longest,
                 covered, rate_mhz(0));
        if (emulator0.run_longest < 8 || emulator0.runs_whole != emulator0.runs_started)
          fail($sformatf("%0d of %0d runs sent back to back, the longest %0d frames, at least 8 wanted",
                         emulator0.runs_whole, emulator0.runs_started, emulator0.run_longest));
        if (covered < 8)
          fail($sformatf("the runs started in %0d of 8 phases of core_clk, all 8 wanted", covered));
        if (rate_mhz(0) > 2.0)
          fail($sformatf("port 0 sent %.3f M frames/s, above the 2 M of the specification", rate_mhz(0)));
      end
      "pull_commit": begin
        // Cable 0 pulled, its clock and lanes stopping together, and attached again 2 us
        // later: at each point after the end of a frame's last bit on the latest lane, then
        // 1 ns after the receiver presents a frame's commit to the skid buffer and 1 ns after
        // the skid buffer registers it. A commit that the clock stop catches lies in a window
        // of one rx_clk cycle, whose place moves with each training, so the fixed points alone
        // can miss it. The gap pass of each pull waits until the flush reader has copied the
        // pages that the pass before it closed, about 2 us a page, so port 0 stalls between
        // pulls.
        string text;
        int    points [$];
        if (!$value$plusargs("pull_ns=%s", text))
          text = "20,40,60,80,100,120";
        parse_list(text, points);
        points.push_back(-1);
        points.push_back(-2);
        #(60us);
        foreach (points[i]) begin
          longint drops;
          longint end_ps;
          string  where;
          drops = link_drops[0];
          if (emulator0.frames_sent >= frames) begin
            fail($sformatf("port 0 sent its %0d frames before pull %0d", frames, i + 1));
            break;
          end
          @(emulator0.frames_sent);
          end_ps = emulator0.check_end_ps();
          pull_frames.push_back(tb_emulator_last_cycle(0));
          where = "";
          if (points[i] >= 0)
            #(end_ps + longint'(points[i]) * 1000 - longint'($time));
          else begin
            if (points[i] == -1)
              @(posedge `TB_SKID0.write_commit);
            else
              @(`TB_SKID0.committed_gray);
            #1ns;
            where = points[i] == -1 ? ", 1 ns after the receiver's commit" : ", 1 ns after the skid buffer's commit";
          end
          pull_labels.push_back($sformatf("%.1f ns after the last bit of frame %h%s",
                                          real'(longint'($time) - end_ps) / 1000.0, pull_frames[$], where));
          fault_start[0] = $time;
          $display("%0t ps: port 0 pulled %s", $time, pull_labels[$]);
          set_fault(0, "pull", 1'b1);
          #(2us);
          set_fault(0, "pull", 1'b0);
          wait_link(0, 300);
          if (link_drops[0] != drops + 1)
            fail($sformatf("port 0 link-status dropped %0d times for the pull %s", link_drops[0] - drops,
                           pull_labels[$]));
          tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
          #(10us);
        end
        expected_segments[0] = points.size() + 1;
      end
`endif
      "pull_training": begin
        // Cable 0 pulled in traffic, then pulled again while it trains
        int up_before;
        time second_pull;
        #(100us);
        up_before = tb_host_link_events(0, 2);
        cable_fault(0, "pull", 10);
        if (break_name == "late_pull")
          wait_link(0, 300);
        else
          wait_training(0, 100);
        #(8us);
        host_read(STATUS, value);
        if (value[0] !== 1'b0 || value[2] !== 1'b1)
          fail($sformatf("STATUS %h at the second pull, port 0 is not training", value));
        second_pull = $time;
        $display("%0t ps: port 0 pulled again in training", $time);
        set_fault(0, "pull", 1'b1);
        #(10us);
        set_fault(0, "pull", 1'b0);
        wait_link(0, 300);
        $display("%0t ps: port 0 up %0d ns after the second pull ended", $time, ($time - second_pull) / 1000 - 10000);
        tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 2;
        // The cut training ends in no up event
        #(5us);
        if (tb_host_link_events(0, 2) != up_before + 1)
          fail($sformatf("port 0 sent %0d up events after the pulls, expected 1", tb_host_link_events(0, 2) - up_before));
      end
      "pulled_reads": begin
        // Registers of both ports read while cable 0 is pulled
        port_view_t baseline [2], early [2], late [2], after0;
        longint unsigned sent_last;
        longint between;
        #(100us);
        read_port(0, baseline[0]);
        read_port(1, baseline[1]);
        fault_start[0] = $time;
        if (break_name != "no_pull")
          set_fault(0, "pull", 1'b1);
        #(5us);
        sent_last = tb_emulator_last_cycle(0);
        read_port(0, early[0]);
        between = $time;
        read_port(1, early[1]);
        #(20us);
        read_port(0, late[0]);
        between = ($time - between) / 1us;
        read_port(1, late[1]);
        set_fault(0, "pull", 1'b0);
        wait_link(0, 300);
        tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 2;

        for (int r = 0; r < 2; r++) begin
          port_view_t view;
          view = r == 0 ? early[0] : late[0];
          if (view.status[0] !== 1'b0 || view.status[1] !== 1'b1)
            fail($sformatf("STATUS %h with cable 0 pulled, expected port 0 down and port 1 up", view.status));
        end
        if (early[0].frames !== late[0].frames || early[0].last !== late[0].last
            || early[0].check_errors !== late[0].check_errors || early[0].link_losses !== late[0].link_losses)
          fail("port 0 counters moved while its cable was pulled");
        if (early[0].frames == baseline[0].frames || early[0].last > sent_last || early[0].last <= baseline[0].last)
          fail($sformatf("port 0 last cycle %h and frames %0d after the pull, %h and %0d before, emulator's last %h",
                         early[0].last, early[0].frames, baseline[0].last, baseline[0].frames, sent_last));
        if (early[0].link_losses != baseline[0].link_losses + 1)
          fail($sformatf("port 0 link losses %0d with the cable pulled, %0d before", early[0].link_losses,
                         baseline[0].link_losses));
        if (late[0].stall_us - early[0].stall_us + 3 < between || late[0].stall_us - early[0].stall_us > between + 3)
          fail($sformatf("port 0 stall time grew by %0d us in %0d us down", late[0].stall_us - early[0].stall_us,
                         between));
        if (late[1].frames <= early[1].frames || late[1].last <= early[1].last)
          fail("port 1 counters stopped while cable 0 was pulled");
        // After the retrain the counters move again and the loss stays counted once
        #(20us);
        read_port(0, after0);
        if (after0.frames <= late[0].frames || after0.link_losses != late[0].link_losses)
          fail("port 0 counters after the retrain");
      end
      "pull_each": begin
        // Each cable pulled in turn while the other port runs
        for (int p = 0; p < 2; p++) begin
          int     other;
          longint other_drops, other_frames;
          time    start;
          other        = 1 - p;
          #(100us);
          other_drops  = link_drops[other];
          other_frames = frames_started(other);
          start        = $time;
          if (break_name == "both")
            set_fault(other, "pull", 1'b1);
          cable_fault(p, "pull", 10);
          if (break_name == "both")
            set_fault(other, "pull", 1'b0);
          wait_link(p, 300);
          tb_check_risk(p, longint'(fault_start[p]) - 2_000_000, longint'($time) + 2_000_000);
          expected_segments[p] = 2;
          if (link_drops[other] != other_drops)
            fail($sformatf("port %0d link-status dropped while cable %0d was pulled", other, p));
          // The other port keeps at least 80 % of 2 M frames/s
          if (frames_started(other) - other_frames < ($time - start) / 1us * 8 / 5)
            fail($sformatf("port %0d started %0d frames in %0d us while cable %0d was out", other,
                           frames_started(other) - other_frames, ($time - start) / 1us, p));
        end
        if (break_name == "both")
          expected_segments = '{3, 2};
      end
      "mask_apply": begin
        // Applies on one port, on the other, on both in one write and on both in turn
        masks_t masks [2];
        #(60us);
        for (int round = 0; round < 4; round++) begin
          random_masks(masks[0]);
          random_masks(masks[1]);
          case (round)
            0: mask_set(2'b01, masks);
            1: mask_set(2'b10, masks);
            2: mask_set(2'b11, masks);
            default: begin
              mask_set(2'b01, masks);
              mask_set(2'b10, masks);
            end
          endcase
          #(40us);
        end
      end
`ifndef TB_NETLIST
      "bringup_sequence": begin
        // The steps of the board bring-up guide in its order. Both cables are pulled from
        // power-up until the cable step, as a board with no emulator attached.
        int  sram_words, test_packets, source_us;
        real gbps;
        logic [31:0] status, written_before, frames_before, frames_after, stall_before, stall_after;
        logic [31:0] control_value;
        longint unsigned done [2], last;
        longint taken_before;
        time start, read_at;

        if (!$value$plusargs("sram_words=%d", sram_words))     sram_words = 2048;
        if (!$value$plusargs("test_packets=%d", test_packets)) test_packets = 2000;
        if (!$value$plusargs("source_us=%d", source_us))       source_us = 200;

        // Clocks and locks, once a whole gate has ended
        start = $time;
        do begin
          #50us;
          host_read(CLOCK_STATUS, status);
        end while (status[8] !== 1'b1 && $time - start < 1500us);
        while (clock_samples < CLOCK_SAMPLES)
          #10us;
        $display("%0t ps: CLOCK_STATUS %h, leds %b", $time, status, led);
        if (status !== 32'h0000_0107)
          fail($sformatf("CLOCK_STATUS %h with no cable attached, expected 00000107", status));
        if (led !== 4'b0011)
          fail($sformatf("leds %b with no cable attached, expected 0011", led));
        check_frequency("bridge_frequency", BRIDGE_FREQUENCY, 2);
        for (int p = 0; p < 2; p++) begin
          host_read(CABLE0_FREQUENCY + 16'(p), value);
          if (value !== 32'h0)
            fail($sformatf("CABLE%0d_FREQUENCY %0d with the cable pulled", p, value));
        end
        host_read(COMMAND_ERRORS, value);
        if (value !== 32'h0)
          fail($sformatf("COMMAND_ERRORS %0d at power-up", value));

        // SCRATCH with solid, alternating and walking-one patterns
        for (int pattern = 0; pattern < 36; pattern++) begin
          logic [31:0] written;
          written = pattern == 0 ? 32'h0 : pattern == 1 ? 32'hFFFF_FFFF : pattern == 2 ? 32'h5555_5555 :
                    pattern == 3 ? 32'hAAAA_AAAA : 32'h1 << (pattern - 4);
          host_write(SCRATCH, written);
          host_read(SCRATCH, value);
          if (value !== written)
            fail($sformatf("SCRATCH reads %h after a write of %h", value, written));
        end
        host_read(COMMAND_ERRORS, value);
        if (value !== 32'h0 || tb_host_errors() != 0)
          fail($sformatf("COMMAND_ERRORS %0d and %0d ERROR packets after the SCRATCH patterns", value, tb_host_errors()));

        // TEST burst with both ports disabled
        host_write(CONTROL, 32'h0);
        test_burst(test_packets, 100 + test_packets / 5, gbps);
        figure("test_burst_rate", $sformatf("%.3f", gbps), "Gb/s");

        // SRAM test, each background in turn
        host_read(STATUS, status);
        if (status[5] !== 1'b1 || status[29:22] !== 8'h0)
          fail($sformatf("STATUS %h before the SRAM test, expected the ring empty and bits 22 to 29 clear", status));
        host_read(RING_WRITTEN, written_before);
        host_write(SRAM_TEST_WORDS, 32'(sram_words));
        for (int background = 0; background < 3; background++) begin
          sram_test(background, sram_words, status);
          if (status !== 32'(2 | (background << 4))) begin
            fail($sformatf("SRAM_TEST_STATUS %h after background %0d, expected passed", status, background));
            sram_failure_report();
          end
          host_read(SRAM_TEST_ERRORS, value);
          if (value !== 32'h0)
            fail($sformatf("SRAM_TEST_ERRORS %0d after background %0d", value, background));
        end
        host_read(RING_WRITTEN, value);
        host_read(STATUS, status);
        if (value !== written_before || status[5] !== 1'b1 || status[29:28] !== 2'b00)
          fail($sformatf("RING_WRITTEN %0d (%0d before) and STATUS %h after the SRAM tests", value, written_before,
                         status));

        // Pattern source at 2 M cycles/s on sparse N = 1: port 0 alone, port 1 alone, then
        // both together, each run ended with a deselect and a flush. The ring absorbs the
        // 11 bits a bank and cycle of two ports for about 90 ms, so none of them stalls.
        host_read(SOURCE_BASE_HI, value);
        if (value !== 32'h0000_8000)
          fail($sformatf("SOURCE_BASE_HI %h after reset, bit 15 (cycle bit 47) must read 1", value));
        host_write(SOURCE_BASE_HI, 32'h0);
        host_read(SOURCE_BASE_HI, value);
        if (value !== 32'h0000_8000)
          fail($sformatf("SOURCE_BASE_HI %h after a write of 0, bit 15 (cycle bit 47) must read 1", value));
        for (int phase = 0; phase < 3; phase++) begin
          logic [1:0] ports;
          logic [31:0] port_frames [2][2], port_stall [2][2], port_held [2][2];
          longint probe_frames [2][2];
          time read_at [2][2];
          ports = phase == 0 ? 2'b01 : phase == 1 ? 2'b10 : 2'b11;
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              last = tb_source_frames(p) > 0 ? tb_source_last(p) : 48'h0;
              source_configure(p, 32'(1 + phase + 4 * p), 1, 1, 50,
                               tb_source_frames(p) > 0 ? (last + 48'h1_0000) & ~48'hFFFF : 48'h1_0000_0000 * (p + 1));
              host_write(SOURCE_CONTROL + 16'(16 * p), source_control(1'b1, 1, 1));
            end
          for (int p = 0; p < 2; p++)
            if (ports[p])
              source_wait(p, 1'b1, 200, status);
          for (int p = 0; p < 2; p++)
            if (ports[p])
              source_frames_wait(p, 2, 300);
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              host_read(PORT_FRAMES + 16'(16 * p), port_frames[p][0]);
              probe_frames[p][0] = read_source_frames[p];
              read_at[p][0]      = read_frames_time[p];
              host_read(PORT_STALL_US + 16'(16 * p), port_stall[p][0]);
              host_read(PORT_SOURCE_HELD + 16'(16 * p), port_held[p][0]);
            end
          #(source_us * 1us);
          // Answers wait behind the pages in the bridge chip, so the rate is taken from the
          // source frames that admission took between the two reads' execution, and
          // PORT_FRAMES must have counted those frames
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              real expected;
              longint taken;
              host_read(PORT_FRAMES + 16'(16 * p), port_frames[p][1]);
              probe_frames[p][1] = read_source_frames[p];
              read_at[p][1]      = read_frames_time[p];
              host_read(PORT_STALL_US + 16'(16 * p), port_stall[p][1]);
              host_read(PORT_SOURCE_HELD + 16'(16 * p), port_held[p][1]);
              expected = 2.0 * real'(read_at[p][1] - read_at[p][0]) / 1.0e6;
              taken    = probe_frames[p][1] - probe_frames[p][0];
              $display("%0t ps: port %0d source, ports %b: %0d frames taken in %0d ns between the reads (%.0f at 2 M cycles/s), PORT_FRAMES up by %0d, PORT_STALL_US up by %0d, PORT_SOURCE_HELD up by %0d",
                       $time, p, ports, taken, (read_at[p][1] - read_at[p][0]) / 1000, expected,
                       port_frames[p][1] - port_frames[p][0], port_stall[p][1] - port_stall[p][0],
                       port_held[p][1] - port_held[p][0]);
              figure($sformatf("source_%s_port%0d_rate", phase == 2 ? "both" : "alone", p),
                     $sformatf("%.4f", real'(taken) / real'(read_at[p][1] - read_at[p][0]) * 1.0e6), "M cycles/s");
              if (real'(taken) < expected * 0.99 - 2.0 || real'(taken) > expected * 1.01 + 2.0
                  || port_frames[p][1] - port_frames[p][0] > taken + 4 || port_frames[p][1] - port_frames[p][0] + 4 < taken
                  || port_stall[p][1] != port_stall[p][0] || port_held[p][1] != port_held[p][0])
                fail($sformatf("port %0d source, ports %b: %0d frames taken for %.0f expected, PORT_FRAMES up by %0d, PORT_STALL_US up by %0d, PORT_SOURCE_HELD up by %0d",
                               p, ports, taken, expected, port_frames[p][1] - port_frames[p][0],
                               port_stall[p][1] - port_stall[p][0], port_held[p][1] - port_held[p][0]));
            end
          for (int p = 0; p < 2; p++)
            if (ports[p])
              host_write(SOURCE_CONTROL + 16'(16 * p), source_control(1'b0, 1, 1));
          for (int p = 0; p < 2; p++)
            if (ports[p])
              source_wait(p, 1'b0, 200, status);

          // Flush with both ports disabled; FLUSH_DONE and PORT_LAST_CYCLE carry each
          // source's last cycle
          flush_wait(2'b00, 500, done);
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              logic [31:0] losses, check_errors;
              read_last_cycle(p, last);
              host_read(PORT_LINK_LOSSES + 16'(16 * p), losses);
              host_read(PORT_CHECK_ERRORS + 16'(16 * p), check_errors);
              $display("%0t ps: port %0d FLUSH_DONE %h, PORT_LAST_CYCLE %h, last source cycle taken %h", $time, p,
                       done[p], last, tb_source_last(p));
              if (done[p] != tb_source_last(p) || last != done[p] || losses !== 0 || check_errors !== 0)
                fail($sformatf("port %0d FLUSH_DONE %h, PORT_LAST_CYCLE %h, last source cycle %h, link losses %0d, check errors %0d",
                               p, done[p], last, tb_source_last(p), losses, check_errors));
            end
        end

        // RESTART once every page up to the FLUSH_DONE cycles has arrived
        pages_settle(2000);
        host_read(STATUS, status);
        host_write(CONTROL, 32'h100);
        expected_epochs = 2;
        #(20us);
        host_read(STATUS, value);
        if (value[15:8] !== status[15:8] + 8'd1)
          fail($sformatf("STATUS epoch %0d after RESTART, %0d before", value[15:8], status[15:8]));
        for (int p = 0; p < 2; p++) begin
          host_read(PORT_FRAMES + 16'(16 * p), value);
          if (value !== 32'h0)
            fail($sformatf("port %0d PORT_FRAMES %0d after RESTART", p, value));
        end

        // Cables attached, their clocks measured over a whole gate, then each port trained
        set_fault(0, "pull", 1'b0);
        set_fault(1, "pull", 1'b0);
        #(2100us);
        host_read(CLOCK_STATUS, status);
        if (status !== 32'h0000_011F)
          fail($sformatf("CLOCK_STATUS %h with both cables attached, expected 0000011F", status));
        check_frequency("cable0_frequency", CABLE0_FREQUENCY, 0);
        check_frequency("cable1_frequency", CABLE0_FREQUENCY + 16'd1, 1);
        control_value = 32'h0;
        for (int p = 0; p < 2; p++) begin
          logic [31:0] trainings, failures, causes;
          control_value[p] = 1'b1;
          start = $time;
          host_write(CONTROL, control_value);
          wait_link(p, 300);
          $display("%0t ps: port %0d up %0d ns after its enable", $time, p, ($time - start) / 1000);
          figure($sformatf("port%0d_training", p), us_text($time - start), "us");
          host_read(PORT_TRAININGS + 16'(16 * p), trainings);
          host_read(PORT_TRAINING_FAILURES + 16'(16 * p), failures);
          host_read(PORT_CAUSES + 16'(16 * p), causes);
          if (trainings !== 32'h1 || failures !== 32'h0 || causes !== 32'h0)
            fail($sformatf("port %0d PORT_TRAININGS %0d, PORT_TRAINING_FAILURES %0d, PORT_CAUSES %h after one training",
                           p, trainings, failures, causes));
          check_lanes(p);
        end

        // Emulator run at 2 M cycles/s a port
        emulator0.frames_enabled = 1'b1;
        emulator1.frames_enabled = 1'b1;
        #(50us);
        begin
          logic [31:0] port_frames [2][2], port_stall [2][2];
          time port_read [2];
          real expected;
          for (int p = 0; p < 2; p++) begin
            host_read(PORT_FRAMES + 16'(16 * p), port_frames[p][0]);
            port_read[p] = $time;
            host_read(PORT_STALL_US + 16'(16 * p), port_stall[p][0]);
          end
          #(100us);
          for (int p = 0; p < 2; p++) begin
            host_read(PORT_FRAMES + 16'(16 * p), port_frames[p][1]);
            expected = 2.0 * real'($time - port_read[p]) / 1.0e6;
            host_read(PORT_STALL_US + 16'(16 * p), port_stall[p][1]);
            $display("%0t ps: port %0d emulator run: PORT_FRAMES up by %0d (%.0f at 2 M cycles/s), PORT_STALL_US up by %0d",
                     $time, p, port_frames[p][1] - port_frames[p][0], expected, port_stall[p][1] - port_stall[p][0]);
            if (real'(port_frames[p][1] - port_frames[p][0]) < expected * 0.98 - 4.0
                || real'(port_frames[p][1] - port_frames[p][0]) > expected * 1.02 + 4.0
                || port_stall[p][1] != port_stall[p][0])
              fail($sformatf("port %0d emulator run: PORT_FRAMES up by %0d for %.0f expected, PORT_STALL_US up by %0d",
                             p, port_frames[p][1] - port_frames[p][0], expected, port_stall[p][1] - port_stall[p][0]));
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (tb_host_link_events(p, 2) != 1)
            fail($sformatf("port %0d sent %0d up events, one expected at the start of the cable run", p,
                           tb_host_link_events(p, 2)));
        end
        // Two source runs on each port before the RESTART, then the cable run
        expected_segments = '{3, 3};
      end
      "source_committed": begin
        // Port 0 all-toggling, so committed frames wait in its skid buffer behind a stalled
        // coder. The port is disabled, its source selected at once and a flush requested.
        // After a source run the cable returns with the emulator's cycles above the source's.
        int  source_us, level_seen;
        logic [31:0] status;
        longint unsigned done [2], target;
        longint unsigned base;
        int flush_before [2];
        longint unsigned cycle;
        time start;
        if (!$value$plusargs("source_us=%d", source_us)) source_us = 60;
        base = 48'h1_0000_0000;
        source_configure(0, 32'h0000_0041, 1, 2, 50, base);
        #(80us);
        start = $time;
        while (`TB_ADMISSION0.level < 5'd2 && $time - start < 200us)
          #10ns;
        for (int p = 0; p < 2; p++)
          flush_before[p] = tb_host_flush_done(p, cycle);
        fault_start[0] = $time;
        $display("%0t ps: port 0 skid level %0d, disable, select and flush", $time, `TB_ADMISSION0.level);
        host_write(CONTROL, 32'h2);
        host_write(SOURCE_CONTROL, source_control(1'b1, 1, 2));
        host_write(CONTROL, 32'h12);
        // The highest skid level from the requests until the switch. +break=switch_early
        // shows admission the port drained from the requests on, so it switches with
        // frames committed and still arriving.
        level_seen = 0;
        start = $time;
        if (break_name == "switch_early")
          force `TB_ADMISSION0.receive_drained = 1'b1;
        while (source_switches[0] == 0 && $time - start < 500us) begin
          @(posedge dut.core_clk);
          if (int'(`TB_ADMISSION0.level) > level_seen)
            level_seen = int'(`TB_ADMISSION0.level);
        end
        if (break_name == "switch_early")
          release `TB_ADMISSION0.receive_drained;
        $display("%0t ps: port 0 switched to the source with up to %0d frames committed after the requests; last cable frame taken %h",
                 $time, level_seen, cable_last_taken[0]);
        if (level_seen == 0)
          fail("no frame was committed in port 0's skid buffer when the source was selected");
        source_wait(0, 1'b1, 500, status);
        tb_check_risk(0, longint'(fault_start[0]) - 1_000_000, longint'(last_drop[0]) + 1_000_000);
        start = $time;
        while ((tb_host_flush_done(0, cycle) == flush_before[0] || tb_host_flush_done(1, cycle) == flush_before[1])
               && $time - start < 1000us)
          #2us;
        for (int p = 0; p < 2; p++)
          if (tb_host_flush_done(p, done[p]) == flush_before[p])
            fail($sformatf("port %0d sent no FLUSH_DONE", p));
        $display("%0t ps: FLUSH_DONE port 0 %h, port 1 %h", $time, done[0], done[1]);
        // The flush pass runs before the switch, so FLUSH_DONE carries a cable cycle
        if (done[0] > cable_last_taken[0] || done[0] >= base)
          fail($sformatf("port 0 FLUSH_DONE %h, the last cable frame taken before the switch %h", done[0],
                         cable_last_taken[0]));
        #(source_us * 1us);
        source_select(0, 1'b0, 1, 2, 500, status);

        // The emulator goes on above the source's cycles, as a rising count needs
        target = tb_source_last(0) + 48'h100;
        emulator0.jump_next = longint'(target - tb_emulator_next_cycle(0));
        start = $time;
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        tb_check_risk(0, longint'(start) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 3;
      end
      "source_rate": begin
        // Port 0's source at 2 M cycles/s on sparse N = 1, then all-toggling, then port 0 on
        // random literal with port 1 idle, each after a cable run on both ports
        int  source_us;
        logic [31:0] status, frames_before [2], frames_after [2], stall_before [2], stall_after [2];
        logic [31:0] held_before [2], held_after [2];
        longint taken [2];
        time start, read_at;
        real rate [2], stall_share [2], copy_us, bits, sram_limit, flush_limit;
        longint copies, copy_ps;
        string phase_name;
        longint unsigned base;
        if (!$value$plusargs("source_us=%d", source_us)) source_us = 1000;
        while (frames_started(0) < frames || frames_started(1) < frames)
          #10us;
        #(20us);
        host_write(CONTROL, 32'h0);
        wait_link_low(2'b11, 20);
        base = 48'h1_0000_0000;
        for (int phase = 0; phase < 3; phase++) begin
          int profile [2], count [2];
          logic [1:0] ports;
          ports      = phase == 2 ? 2'b11 : 2'b01;
          profile[0] = phase == 0 ? 1 : phase == 1 ? 3 : 4;
          profile[1] = 0;
          count[0]   = phase == 0 ? 1 : 0;
          count[1]   = 0;
          phase_name  = phase == 0 ? "sparse" : phase == 1 ? "toggle" : "literal_idle";
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              // +break=divider runs the sparse phase at D = 60, 1.67 M cycles/s
              source_configure(p, 32'(17 + phase + 5 * p), profile[p], count[p],
                               phase == 0 && break_name == "divider" ? 60 : 50,
                               p == 0 ? base : 48'h8_0000_0000 + 48'(phase) * 48'h1_0000_0000);
              source_select(p, 1'b1, profile[p], count[p], 500, status);
            end
          for (int p = 0; p < 2; p++)
            if (ports[p])
              source_frames_wait(p, 2, 300);
          #(20us);
          copies  = copy_pages[0][0] + copy_pages[1][0];
          copy_ps = copy_time[0][0] + copy_time[1][0];
          // The rate counts the source frames taken in the window; the registers are read
          // around it, so the stall share is taken over the time between their reads
          for (int p = 0; p < 2; p++) begin
            host_read(PORT_FRAMES + 16'(16 * p), frames_before[p]);
            host_read(PORT_STALL_US + 16'(16 * p), stall_before[p]);
            host_read(PORT_SOURCE_HELD + 16'(16 * p), held_before[p]);
          end
          start   = $time;
          taken[0] = tb_source_frames(0);
          taken[1] = tb_source_frames(1);
          read_at = $time;
          #(source_us * 1us);
          for (int p = 0; p < 2; p++)
            rate[p] = source_rate(p, taken[p], read_at);
          for (int p = 0; p < 2; p++) begin
            host_read(PORT_FRAMES + 16'(16 * p), frames_after[p]);
            host_read(PORT_STALL_US + 16'(16 * p), stall_after[p]);
            host_read(PORT_SOURCE_HELD + 16'(16 * p), held_after[p]);
            stall_share[p] = real'(stall_after[p] - stall_before[p]) / (real'($time - start) / 1.0e6);
          end
          // Limits of port 0's profile: the SRAM writes (3.664 Gb/s) and the flush reader's
          // copies at the copy time measured in this phase, both in cycles/s of coded bits
          bits = phase == 0 ? 64.0 * 11.0 : 64.0 * 66.0;
          copy_us = copy_pages[0][0] + copy_pages[1][0] > copies ?
                    real'(copy_time[0][0] + copy_time[1][0] - copy_ps) / 1.0e6
                    / real'(copy_pages[0][0] + copy_pages[1][0] - copies) : 0.0;
          sram_limit  = 3.664e3 / bits;
          flush_limit = copy_us > 0.0 ? 8000.0 / bits / copy_us : 0.0;
          $display("%0t ps: %s: port 0 %.4f M cycles/s, stall %.0f %%, port 1 %.4f M cycles/s, stall %.0f %%; SRAM limit %.3f, flush limit %.3f M cycles/s (copy %.2f us)",
                   $time, phase_name, rate[0], stall_share[0] * 100.0, rate[1], stall_share[1] * 100.0, sram_limit,
                   flush_limit, copy_us);
          figure({phase_name, "_port0_rate"}, $sformatf("%.4f", rate[0]), "M cycles/s");
          figure({phase_name, "_port0_stall"}, $sformatf("%.1f", stall_share[0] * 100.0), "% of us");
          figure({phase_name, "_port0_frames"}, $sformatf("%0d", frames_after[0] - frames_before[0]));
          figure({phase_name, "_port0_held"}, $sformatf("%0d", held_after[0] - held_before[0]), "core cycles");
          $display("%0t ps: %s: PORT_SOURCE_HELD up by %0d/%0d, PORT_STALL_US up by %0d/%0d", $time, phase_name,
                   held_after[0] - held_before[0], held_after[1] - held_before[1], stall_after[0] - stall_before[0],
                   stall_after[1] - stall_before[1]);
          if (phase == 2) begin
            figure({phase_name, "_port1_rate"}, $sformatf("%.4f", rate[1]), "M cycles/s");
            figure({phase_name, "_port1_stall"}, $sformatf("%.1f", stall_share[1] * 100.0), "% of us");
          end
          if (phase == 1) begin
            figure("toggle_sram_limit", $sformatf("%.4f", sram_limit), "M cycles/s");
            figure("toggle_flush_limit", $sformatf("%.4f", flush_limit), "M cycles/s");
            figure("toggle_copy_time", $sformatf("%.3f", copy_us), "us");
          end
          case (phase)
            0: if (stall_after[0] != stall_before[0] || held_after[0] != held_before[0] || rate[0] < 1.99
                   || rate[0] > 2.01)
                 fail($sformatf("sparse source at %.4f M cycles/s with PORT_STALL_US up by %0d and PORT_SOURCE_HELD by %0d, expected 2 M and no stall",
                                rate[0], stall_after[0] - stall_before[0], held_after[0] - held_before[0]));
            1: begin
              real limit;
              limit = flush_limit > 0.0 && flush_limit < sram_limit ? flush_limit : sram_limit;
              // The SRAM limit rests on the specification's 70 % bus efficiency, and the
              // ring fills from empty in this window, so the rate is reported against the
              // lower limit and fails only outside 0.7 to 1.4 times it
              figure("toggle_rate_over_limit", $sformatf("%.3f", rate[0] / limit));
              if (stall_share[0] < 0.25 || rate[0] > 1.4 * limit || rate[0] < 0.7 * limit)
                fail($sformatf("all-toggling source at %.4f M cycles/s with %.0f %% of microseconds stalled, the lower limit %.4f",
                               rate[0], stall_share[0] * 100.0, limit));
              // Held cycles: at least one in every microsecond counted as stalled
              if (held_after[0] - held_before[0] < stall_after[0] - stall_before[0])
                fail($sformatf("all-toggling source: PORT_SOURCE_HELD up by %0d, fewer than the %0d microseconds stalled",
                               held_after[0] - held_before[0], stall_after[0] - stall_before[0]));
            end
            default: if (stall_after[1] != stall_before[1] || rate[1] < 1.99)
                 fail($sformatf("idle source on port 1 at %.4f M cycles/s with PORT_STALL_US up by %0d", rate[1],
                                stall_after[1] - stall_before[1]));
          endcase
          for (int p = 0; p < 2; p++)
            if (ports[p])
              source_select(p, 1'b0, profile[p], count[p], 2000, status);
          base = (tb_source_last(0) + 48'h1_0000) & ~48'hFFFF;
        end
        expected_segments   = '{4, 2};
        expected_link_drops = '{1, 1};
      end
      "sram_test_after_flush": begin
        // Both ports all-toggling. Both are disabled with a flush, and the SRAM test is
        // started as soon as flush busy clears, while flushed pages still wait in the stager
        // or the ring. The start must be refused. The test then runs once every page has
        // been acknowledged, and traffic resumes.
        int  sram_words, queued;
        logic [31:0] status, test_status, written_before;
        longint level;
        time start;
        if (!$value$plusargs("sram_words=%d", sram_words)) sram_words = 1024;
        host_write(SRAM_TEST_WORDS, 32'(sram_words));
        #(100us);
        fault_start = '{$time, $time};
        host_write(CONTROL, 32'h10);
        start = $time;
        do
          host_read(STATUS, status);
        while (status[6] !== 1'b0 && $time - start < 1000us);
        wait_link_low(2'b11, 20);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'(last_drop[p]) + 1_000_000);
        if (break_name == "late_start")
          pages_settle(2000);
        queued = queued_banks(1'b0);
        level  = ring_level_seen();
        $display("%0t ps: flush busy clear, %0d banks queued in the stager, %0d pages in the ring; SRAM test start",
                 $time, queued, level);
        host_write(SRAM_TEST_CONTROL, 32'h1);
        start = $time;
        do
          host_read(SRAM_TEST_STATUS, test_status);
        while (test_status[0] !== 1'b0 && $time - start < 1000us);
        host_read(STATUS, status);
        $display("%0t ps: SRAM_TEST_STATUS %h, STATUS %h", $time, test_status, status);
        figure("queued_banks_at_start", $sformatf("%0d", queued));
        figure("ring_pages_at_start", $sformatf("%0d", level));
        if (test_status[3:1] !== 3'b000 || status[29] !== 1'b1 || status[28] !== 1'b0)
          fail($sformatf("SRAM test started with pages queued: SRAM_TEST_STATUS %h, STATUS %h, expected it refused",
                         test_status, status));

        // Clear the error, wait for the ring to empty and run the test
        host_write(SRAM_TEST_CONTROL, 32'h100);
        pages_settle(2000);
        host_read(STATUS, status);
        if (status[5] !== 1'b1 || status[29] !== 1'b0)
          fail($sformatf("STATUS %h once every page was acknowledged", status));
        host_read(RING_WRITTEN, written_before);
        sram_test(0, sram_words, test_status);
        if (test_status !== 32'h2) begin
          fail($sformatf("SRAM_TEST_STATUS %h after the test on an empty ring", test_status));
          sram_failure_report();
        end
        host_read(RING_WRITTEN, status);
        if (status !== written_before)
          fail($sformatf("RING_WRITTEN %0d after the test, %0d before", status, written_before));
        start = $time;
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(start) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};
      end
      "source_base": begin
        // A cable run on port 0, two source runs in the same epoch, each from a base above
        // every cycle held for the port, a flush, RESTART and the cable again. With
        // +break=base_repeat the second run starts again at the first one's base.
        int  source_us;
        logic [31:0] status;
        longint unsigned base, first_base, done [2], last, cable_last;
        time start;
        if (!$value$plusargs("source_us=%d", source_us)) source_us = 60;
        #(100us);
        fault_start[0] = $time;
        host_write(CONTROL, 32'h2);
        wait_link_low(2'b01, 20);
        tb_check_risk(0, longint'(fault_start[0]) - 1_000_000, longint'(last_drop[0]) + 1_000_000);
        #(5us);
        cable_last = tb_emulator_last_cycle(0);
        base = (tb_emulator_next_cycle(0) + 48'h1000) & ~48'hFFF;
        first_base = base;
        for (int run = 0; run < 2; run++) begin
          source_configure(0, 32'h0000_0044 + 32'(run), 1, 3, 50, base);
          source_select(0, 1'b1, 1, 3, 500, status);
          source_frames_wait(0, 2, 300);
          #(source_us * 1us);
          source_select(0, 1'b0, 1, 3, 500, status);
          $display("%0t ps: port 0 source run %0d from %h to %h", $time, run, base | 48'h8000_0000_0000,
                   tb_source_last(0));
          base = break_name == "base_repeat" ? first_base : (tb_source_last(0) + 48'h1000) & ~48'hFFF;
        end
        flush_wait(2'b10, 1000, done);
        read_last_cycle(0, last);
        $display("%0t ps: port 0 cable run to %h, FLUSH_DONE %h, PORT_LAST_CYCLE %h", $time, cable_last, done[0],
                 last);
        if (done[0] != tb_source_last(0) || last != done[0] || done[0] <= cable_last)
          fail($sformatf("port 0 FLUSH_DONE %h and PORT_LAST_CYCLE %h after a source run to %h above cable cycle %h",
                         done[0], last, tb_source_last(0), cable_last));
        pages_settle(2000);

        // RESTART with both ports enabled; port 0's pages are all in, port 1's open pages are lost
        start = $time;
        host_write(CONTROL, 32'h103);
        expected_epochs = 2;
        wait_link(0, 300);
        wait_link(1, 300);
        tb_check_risk(0, longint'(start) - 1_000_000, longint'($time) + 2_000_000);
        tb_check_risk(1, 0, longint'($time) + 2_000_000);
        expected_segments = '{4, -1};
      end
      "stale_command": begin
        // The first word of a staging write with data 5A10_0002 is read, the bridge domain
        // is reset before the data word, which stays in the chip, and a SCRATCH write
        // follows. The stale word must be refused, counted and answered with an ERROR
        // packet, and the SCRATCH write executed. A format 1 command follows.
        logic [31:0] status_before, status, errors_before, word0;
        longint read_before;
        int error_packets;
        int unsigned version, rejected;
        time start;
        #(60us);
        ack_enabled = 1'b0;
        host_read(STATUS, status_before);
        host_read(COMMAND_ERRORS, errors_before);
        error_packets = tb_host_errors();
        word0 = command_word0(OP_WRITE, MASK_STAGING + 16'd5, 32'h5A10_0002);
        read_before = bridge.words_read;
        bridge.push_word(word0);
        start = $time;
        while (bridge.words_read == read_before && $time - start < 20us)
          #10ns;
        if (bridge.words_read == read_before)
          fail("the first word of the staging write was not read");
        if (break_name != "no_reset") begin
          @(negedge dut.bridge_pll_clk);
          force dut.bridge_reset = 1'b1;
          $display("%0t ps: bridge reset alone between the two words of a staging write", $time);
        end
        bridge.push_word(32'h5A10_0002);
        host_write(SCRATCH, 32'hC0DE_0045);
        #(2us);
        if (break_name != "no_reset") begin
          @(negedge dut.bridge_pll_clk);
          release dut.bridge_reset;
        end
        start = $time;
        while (tb_host_errors() == error_packets && $time - start < 50us)
          #100ns;
        host_read(SCRATCH, value);
        host_read(COMMAND_ERRORS, status);
        $display("%0t ps: %0d ERROR packets, COMMAND_ERRORS %0d (%0d before), SCRATCH %h", $time,
                 tb_host_errors() - error_packets, status, errors_before, value);
        if (tb_host_errors() != error_packets + 1 || tb_host_error(error_packets, version, rejected) == 0
            || version != 32'h2 || rejected != 32'h5A10_0002)
          fail($sformatf("%0d ERROR packets after the stale word, the first with version %h and word %h",
                         tb_host_errors() - error_packets, version, rejected));
        if (status !== errors_before + 1)
          fail($sformatf("COMMAND_ERRORS %0d after the stale word, %0d before", status, errors_before));
        if (value !== 32'hC0DE_0045)
          fail($sformatf("SCRATCH %h, the write after the stale word was not executed", value));
        host_read(MASK_STAGED, value);
        if (value !== 32'h0)
          fail($sformatf("MASK_STAGED %0d, the interrupted staging write was taken", value));
        host_read(CONTROL, value);
        host_read(STATUS, status);
        if (value !== 32'h3 || status[15:8] !== status_before[15:8])
          fail($sformatf("CONTROL %h and epoch %0d after the stale word, epoch %0d before", value, status[15:8],
                         status_before[15:8]));

        // A format 1 read of VERSION: its first word and its data word are each refused
        error_packets = tb_host_errors();
        bridge.send_command({8'h5A, 4'h2, 4'h0, VERSION}, 32'h0);
        host_write(SCRATCH, 32'hC0DE_0046);
        host_read(SCRATCH, value);
        host_read(COMMAND_ERRORS, status);
        if (value !== 32'hC0DE_0046 || status !== errors_before + 3 || tb_host_errors() != error_packets + 2)
          fail($sformatf("after a format 1 command: SCRATCH %h, COMMAND_ERRORS %0d, %0d ERROR packets", value, status,
                         tb_host_errors() - error_packets));
        for (int i = 0; i < 2; i++)
          if (tb_host_error(error_packets + i, version, rejected) == 0 || version != 32'h2
              || rejected != (i == 0 ? 32'h5A20_0001 : 32'h0))
            fail($sformatf("ERROR packet %0d of the format 1 command carries version %h and word %h", i, version,
                           rejected));
        ack_enabled = 1'b1;
        tb_check_allow(1, 1);
      end
`endif
      // Pins, registers and the SRAM models only, so the netlist build keeps it
      "sram_test": begin
        // Both ports disabled and the ring empty, then March C- with each background. With
        // a fault planted in an SRAM model by plusarg, the first failure must read as the
        // board bring-up guide reads it: a stuck cell at its address with one bit wrong, an
        // open address line j first at address 2^j in element 1 with every bit wrong, and two
        // shorted data lines passing solid and failing checkerboard at address 0 on the line
        // that should read 1. +break=unplanned expects every background to pass whatever is
        // planted, and +break=expect_other expects the failure one address higher.
        int  sram_words, device, first_background, last_background, element, error_limit;
        string text, background_list;
        bit  planted, known, stuck_cell, no_cable;
        bit  selected [3];
        logic [19:0] address;
        logic [35:0] difference, expected_word, read_word;
        logic [31:0] status, errors_read, failure_address, failure_expected, failure_read, failure_parity;
        int  cell_bit, cell_value, line, other_line;
        if (!$value$plusargs("sram_words=%d", sram_words)) sram_words = 4096;

        // Backgrounds to run, all three unless listed
        // The control field takes 3 as solid, so anything but a list of distinct backgrounds
        // 0 to 2 stops the run rather than testing solid twice or nothing.
        selected = '{1'b1, 1'b1, 1'b1};
        if ($test$plusargs("backgrounds=")) begin
          background_list = "";
          void'($value$plusargs("backgrounds=%s", background_list));
          selected = '{1'b0, 1'b0, 1'b0};
          if (background_list.len() % 2 == 0)
            $fatal(1, "+backgrounds=%s is not a list of backgrounds 0 to 2", background_list);
          for (int i = 0; i < background_list.len(); i++) begin
            byte character;
            character = background_list[i];
            if (i % 2 == 1 && character == ",")
              continue;
            if (i % 2 == 0 && character inside {"0", "1", "2"} && !selected[character - "0"])
              selected[character - "0"] = 1'b1;
            else
              $fatal(1, "+backgrounds=%s is not a list of backgrounds 0 to 2", background_list);
          end
        end
        $display("SRAM test backgrounds: %s%s%s", selected[0] ? "0 " : "", selected[1] ? "1 " : "",
                 selected[2] ? "2" : "");
        no_cable   = $test$plusargs("no_cable");
        stuck_cell = 1'b0;
        planted = 1'b0;
        known   = 1'b1;
        device  = 0;
        first_background = 0;
        last_background = 2;
        error_limit = 3;
        for (int d = 0; d < 2; d++) begin
          string prefix;
          prefix = d == 0 ? "sram0_" : "sram1_";
          if ($value$plusargs({prefix, "stuck_cell=%s"}, text)) begin
            int cell_address;
            void'($sscanf(text, "%h,%d,%d", cell_address, cell_bit, cell_value));
            planted    = 1'b1;
            stuck_cell = 1'b1;
            device     = d;
            address    = 20'(cell_address);
            element    = cell_value ? 1 : 2;
            difference = 36'h1 << cell_bit;
          end else if ($value$plusargs({prefix, "open_address=%d"}, line)) begin
            planted    = 1'b1;
            device     = d;
            address    = 20'h1 << line;
            element    = 1;
            difference = '1;
            error_limit = 3 * sram_words;
          end else if ($value$plusargs({prefix, "short_data=%s"}, text)) begin
            void'($sscanf(text, "%d,%d", line, other_line));
            planted    = 1'b1;
            device     = d;
            address    = '0;
            element    = 1;
            first_background = 1;
            difference = 36'h1 << (line % 2 == 0 ? line : other_line);
            known      = (line % 2) != (other_line % 2);
            // Checkerboard fails every read of every word, five in March C-. Address-in-data
            // puts address bits a[line % 20] on the two lines, which differ only if they are
            // two bits and the test reaches an address with the lower one set.
            error_limit = 5 * sram_words;
            if (line % 20 == other_line % 20 || (1 << ((line % 20) < (other_line % 20) ? line % 20 : other_line % 20)) >= sram_words)
              last_background = 1;
          end else if ($value$plusargs({prefix, "short_address=%s"}, text)) begin
            planted = 1'b1;
            device  = d;
            known   = 1'b0;
            error_limit = 3 * sram_words;
          end
        end
        if (break_name == "unplanned")
          planted = 1'b0;
        if (break_name == "expect_other")
          address = address + 20'd1;

        #(60us);
        fault_start = '{$time, $time};
        host_write(CONTROL, 32'h0);
        wait_link_low(2'b11, 20);
        pages_settle(2000);
        host_read(STATUS, status);
        if (status[5] !== 1'b1 || status[29:22] !== 8'h0)
          fail($sformatf("STATUS %h before the SRAM test, expected the ring empty and bits 22 to 29 clear", status));
        // With +no_cable both cables are pulled during the test, as the bring-up guide runs
        // it, so that the cable and receive clocks stand still.
        if (no_cable)
          for (int p = 0; p < 2; p++)
            set_fault(p, "pull", 1'b1);
        host_write(SRAM_TEST_WORDS, 32'(sram_words));
        for (int background = 0; background < 3; background++) begin
          if (!selected[background])
            continue;
          sram_test(background, sram_words, status);
          host_read(SRAM_TEST_ERRORS, errors_read);
          if (!planted || background < first_background || background > last_background) begin
            if (status !== 32'(2 | (background << 4)) || errors_read !== 32'h0) begin
              fail($sformatf("SRAM_TEST_STATUS %h and %0d errors after background %0d, expected passed", status,
                             errors_read, background));
              sram_failure_report();
            end
            continue;
          end
          sram_first_failure(failure_address, failure_expected, failure_read, failure_parity);
          expected_word = {failure_parity[3:0], failure_expected};
          read_word     = {failure_parity[19:16], failure_read};
          $display("%0t ps: background %0d: SRAM_TEST_STATUS %h, %0d errors, first failure device %0d address %h element %0d, expected XOR read %h",
                   $time, background, status, errors_read, failure_address[24], failure_address[19:0],
                   failure_address[30:28], expected_word ^ read_word);
          figure($sformatf("background%0d_errors", background), $sformatf("%0d", errors_read));

          // A stuck cell is known in every background. It fails first in element 1 where
          // the background holds the other value, else in element 2.
          if (stuck_cell) begin
            logic [35:0] background_word;
            case (background)
              1:       background_word = address[0] ? 36'hA_AAAA_AAAA : 36'h5_5555_5555;
              2:       background_word = {address[15:0], address};
              default: background_word = '0;
            endcase
            element = background_word[cell_bit] === 1'(cell_value) ? 2 : 1;
          end
          if (status[3:0] !== 4'b0100 || status[5:4] !== 2'(background) || status[8] !== 1'(device)
              || errors_read === 32'h0)
            fail($sformatf("SRAM_TEST_STATUS %h and %0d errors after background %0d with a fault planted in device %0d",
                           status, errors_read, background, device));
          else if ((background == first_background || stuck_cell) && known
                   && (failure_address[19:0] !== address || failure_address[24] !== 1'(device)
                       || failure_address[30:28] !== 3'(element) || (expected_word ^ read_word) !== difference
                       || errors_read > 32'(error_limit)))
            fail($sformatf("first failure device %0d address %h element %0d, expected XOR read %h, %0d errors; the planted fault gives device %0d address %h element %0d, %h, at most %0d errors",
                           failure_address[24], failure_address[19:0], failure_address[30:28],
                           expected_word ^ read_word, errors_read, device, address, element, difference, error_limit));
        end

        // Traffic again on both ports, with the ring as the tests left it. A planted fault
        // is taken out first, as a board that fails its test is repaired before use.
        sram0.clear_faults();
        sram1.clear_faults();
        host_read(STATUS, status);
        if (status[5] !== 1'b1 || status[28] !== 1'b0)
          fail($sformatf("STATUS %h after the SRAM tests, expected the ring empty and no test busy", status));
        if (no_cable)
          for (int p = 0; p < 2; p++)
            set_fault(p, "pull", 1'b0);
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};
      end
`ifndef TB_NETLIST
      "sram_test_resets": begin
        // A test runs while each domain alone is reset, with a read of SRAM_TEST_STATUS
        // waiting at the release. Only the sram reset ends it, as aborted. During the first
        // test every request that the register file must refuse while a test runs is made
        // once, each seen in the SRAM test error bit and then cleared. The reg reset comes
        // last: CONTROL returns to 0x3 and the ports must stay down until the test ends.
        int  sram_words;
        logic [31:0] status, test_status, value_read;
        string domains [6];
        int  flush_before [2];
        longint unsigned cycle, done [2];
        bit  up_in_test;
        time start;
        domains = '{"rx0", "rx1", "bridge", "core", "sram", "reg"};
        // The bridge reset resends unacknowledged pages and the sram reset cuts short the
        // page packet in progress
        tb_check_allow(1, 1);
        if (!$value$plusargs("sram_words=%d", sram_words)) sram_words = 2048;
        #(60us);
        // Disabled with a flush, so that the core resets below find no page in the stager
        fault_start = '{$time, $time};
        flush_wait(2'b00, 1000, done);
        wait_link_low(2'b11, 20);
        pages_settle(2000);
        host_write(SRAM_TEST_WORDS, 32'(sram_words));
        // Staged so that an apply is refused for the test alone
        begin
          masks_t none;
          fill_masks(none, '0);
          mask_stage(0, none);
        end
        foreach (domains[n]) begin
          // +break=no_test leaves out the first start, so nothing is refused
          if (n != 0 || break_name != "no_test")
            sram_test_start(0);
          #(20us);
          host_read(SRAM_TEST_STATUS, test_status);
          host_read(STATUS, status);
          if (test_status[0] !== 1'b1 || status[28] !== 1'b1)
            fail($sformatf("SRAM_TEST_STATUS %h, STATUS %h 20 us after a start, expected busy", test_status, status));
          if (n == 0) begin
            for (int p = 0; p < 2; p++)
              flush_before[p] = tb_host_flush_done(p, cycle);
            for (int request = 0; request < 7; request++) begin
              string name;
              case (request)
                0: begin name = "enable";     host_write(CONTROL, 32'h3); end
                1: begin name = "flush";      host_write(CONTROL, 32'h10); end
                2: begin name = "select";     host_write(SOURCE_CONTROL, source_control(1'b1, 0, 0)); end
                3: begin name = "apply";      host_write(MASK_CONTROL, 32'h1); end
                4: begin name = "words";      host_write(SRAM_TEST_WORDS, 32'h400); end
                5: begin name = "background"; host_write(SRAM_TEST_CONTROL, 32'h10); end
                default: begin name = "start"; host_write(SRAM_TEST_CONTROL, 32'h1); end
              endcase
              host_read(STATUS, status);
              case (request)
                0: host_read(CONTROL, value_read);
                2: host_read(SOURCE_CONTROL, value_read);
                4: host_read(SRAM_TEST_WORDS, value_read);
                5: host_read(SRAM_TEST_CONTROL, value_read);
                default: value_read = 32'h0;
              endcase
              $display("%0t ps: %s request during the SRAM test: STATUS %h, register %h", $time, name, status,
                       value_read);
              if (status[29] !== 1'b1 || status[28] !== 1'b1 || status[6] !== 1'b0 || status[16] !== 1'b0
                  || status[26] !== 1'b0 || status[22] !== 1'b0
                  || (request == 2 && status[24] !== 1'b1)
                  || (request == 4 ? value_read !== 32'(sram_words) : value_read !== 32'h0))
                fail($sformatf("%s request during the SRAM test: STATUS %h, register %h; expected it refused with the SRAM test error bit",
                               name, status, value_read));
              host_write(SRAM_TEST_CONTROL, 32'h100);
              if (request == 2)
                host_write(SOURCE_CONTROL, 32'h1_0000);
              if (request == 3)
                host_write(MASK_CONTROL, 32'h100);
              host_read(STATUS, status);
              if (status[29] !== 1'b0 || status[24] !== 1'b0 || status[18] !== 1'b0)
                fail($sformatf("STATUS %h after the error bits were cleared", status));
            end
            #(5us);
            for (int p = 0; p < 2; p++)
              if (tb_host_flush_done(p, cycle) != flush_before[p])
                fail($sformatf("port %0d sent FLUSH_DONE for a flush refused during the SRAM test", p));
            if (link_pins != 2'b00)
              fail("a port came up after an enable refused during the SRAM test");
          end

          domain_reset(domains[n], 2, SRAM_TEST_STATUS);
          $display("%0t ps: SRAM_TEST_STATUS %h in the first read after the %s reset", $time, reset_read, domains[n]);
          if (domains[n] inside {"core", "sram"})
            expected_epochs++;
          if (domains[n] == "sram") begin
            sram_test_finish(0, sram_words, 1'b0, test_status);
            if (test_status !== 32'h0000_0008)
              fail($sformatf("SRAM_TEST_STATUS %h after a sram reset during the test, expected aborted", test_status));
            // The core reset that comes with it keeps core quiet low for 32 core cycles
            // after it, and a start judged then is refused
            #(10us);
            continue;
          end
          if (reset_read[0] !== 1'b1)
            fail($sformatf("SRAM_TEST_STATUS %h right after the %s reset, the test must run on", reset_read, domains[n]));
          if (domains[n] == "reg") begin
            host_read(CONTROL, value_read);
            host_read(SRAM_TEST_WORDS, status);
            if (value_read !== 32'h3 || status !== 32'h0010_0000)
              fail($sformatf("CONTROL %h and SRAM_TEST_WORDS %h after the reg reset during the test", value_read, status));
            // The link monitors hold both ports down while the test runs
            up_in_test = 1'b0;
            start = $time;
            do begin
              #5us;
              host_read(SRAM_TEST_STATUS, test_status);
              if (test_status[0] === 1'b1 && link_pins != 2'b00)
                up_in_test = 1'b1;
            end while (test_status[0] !== 1'b0 && $time - start < 1000us);
            if (up_in_test)
              fail("a port came up during the SRAM test after the reg reset returned CONTROL to 0x3");
          end
          sram_test_finish(0, sram_words, 1'b1, test_status);
          if (test_status !== 32'h0000_0002)
            fail($sformatf("SRAM_TEST_STATUS %h after the %s reset during the test, expected passed", test_status,
                           domains[n]));
          host_read(SRAM_TEST_ERRORS, value_read);
          if (value_read !== 32'h0)
            fail($sformatf("SRAM_TEST_ERRORS %0d after the %s reset during the test", value_read, domains[n]));
        end

        // CONTROL is 0x3 since the reg reset, so both ports train once the test has ended
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};
      end
      "test_burst_resets": begin
        // A TEST burst in traffic while each domain alone is reset, with a read of
        // TEST_CONTROL waiting at the release. Only the bridge reset ends the burst, and a
        // new burst written after it is numbered from 0.
        int  test_packets, bursts, packets_seen;
        longint last_sequence;
        logic [31:0] value_read;
        string domains [6];
        domains = '{"rx0", "rx1", "core", "sram", "reg", "bridge"};
        // The bridge reset resends unacknowledged pages and the sram reset cuts short the
        // page packet in progress
        tb_check_allow(1, 1);
        if (!$value$plusargs("test_packets=%d", test_packets)) test_packets = 20000;
        #(60us);
        bursts = tb_host_test_bursts();
        host_write(TEST_CONTROL, 32'(test_packets));
        while (tb_host_test_bursts() == bursts)
          #1us;
        bursts = tb_host_test_bursts();
        host_read(TEST_CONTROL, value_read);
        if (value_read !== (32'h8000_0000 | 32'(test_packets)))
          fail($sformatf("TEST_CONTROL %h during a burst of %0d", value_read, test_packets));
        foreach (domains[n]) begin
          last_sequence = tb_host_test_burst(-1, 4);
          domain_reset(domains[n], 2, TEST_CONTROL);
          $display("%0t ps: TEST_CONTROL %h in the first read after the %s reset, TEST packet %0d", $time, reset_read,
                   domains[n], tb_host_test_burst(-1, 4));
          if (domains[n] inside {"core", "sram"})
            expected_epochs++;
          if (domains[n] == "bridge") begin
            // The reg reset before cleared the value that TEST_CONTROL reads back
            if (reset_read !== 32'h0)
              fail($sformatf("TEST_CONTROL %h after the bridge reset, the burst must end and [23:0] read as before it",
                             reset_read));
            // No TEST packet until TEST_CONTROL is written again
            packets_seen = int'(tb_host_test_burst(-1, 0) + tb_host_test_burst(-1, 1));
            last_sequence = tb_host_test_burst(-1, 4);
            #(30us);
            if (tb_host_test_bursts() != bursts || tb_host_test_burst(-1, 4) != last_sequence
                || tb_host_test_burst(-1, 0) + tb_host_test_burst(-1, 1) != longint'(packets_seen))
              fail("TEST packets went on after the bridge reset");
            if (tb_host_test_burst(-1, 1) > 1 || tb_host_test_burst(-1, 2) != 0 || tb_host_test_burst(-1, 3) != 0)
              fail($sformatf("burst ended by the bridge reset: %0d good, %0d bad, %0d missing, from %0d",
                             tb_host_test_burst(-1, 0), tb_host_test_burst(-1, 1), tb_host_test_burst(-1, 2),
                             tb_host_test_burst(-1, 3)));
            $display("%0t ps: burst ended by the bridge reset after %0d good packets", $time, tb_host_test_burst(-1, 0));
            break;
          end
          if (domains[n] == "reg" ? reset_read !== 32'h8000_0000 : reset_read !== (32'h8000_0000 | 32'(test_packets)))
            fail($sformatf("TEST_CONTROL %h after the %s reset during the burst", reset_read, domains[n]));
          if (domains[n] inside {"rx0", "rx1", "core", "sram"}) begin
            if (domains[n] != "rx1") wait_link(0, 300);
            if (domains[n] != "rx0") wait_link(1, 300);
          end
          #(10us);
          if (tb_host_test_bursts() != bursts || tb_host_test_burst(-1, 4) <= last_sequence
              || tb_host_test_burst(-1, 1) != 0 || tb_host_test_burst(-1, 2) != 0)
            fail($sformatf("the burst did not run on through the %s reset: %0d bursts, packet %0d (%0d before), %0d bad, %0d missing",
                           domains[n], tb_host_test_bursts() - bursts + 1, tb_host_test_burst(-1, 4), last_sequence,
                           tb_host_test_burst(-1, 1), tb_host_test_burst(-1, 2)));
        end

        // A new burst after the bridge reset, numbered from 0
        begin
          real gbps;
          test_burst(500, 2000, gbps);
          host_read(TEST_CONTROL, value_read);
          if (value_read !== 32'd500)
            fail($sformatf("TEST_CONTROL %h once the burst of 500 has ended", value_read));
        end
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, 0, longint'($time) + 2_000_000);
        expected_segments = '{-1, -1};
      end
      "source_resets": begin
        // Port 0's source runs while each domain alone is reset, with a read of its
        // SOURCE_CONTROL waiting at the release. The source, its registers and its select
        // must come through every reset, a reset of rx0 must not touch the port in source
        // mode, and after the reg reset the enable that CONTROL's reset value sets must be
        // ignored and a deselect refused until the host writes it 0 again.
        logic [31:0] status, value_read;
        string domains [6];
        longint taken;
        int events;
        longint drops;
        longint unsigned target;
        time start;
        domains = '{"rx0", "rx1", "bridge", "reg", "core", "sram"};
        // The bridge reset resends unacknowledged pages and the sram reset cuts short the
        // page packet in progress
        tb_check_allow(1, 1);
        #(60us);
        fault_start[0] = $time;
        host_write(CONTROL, 32'h2);
        wait_link_low(2'b01, 20);
        #(5us);
        source_configure(0, 32'h0000_0051, 1, 1, 50, (tb_emulator_next_cycle(0) + 48'h1000) & ~48'hFFF);
        source_select(0, 1'b1, 1, 1, 500, status);
        source_frames_wait(0, 20, 300);
        events = tb_host_link_events(0, 1) + tb_host_link_events(0, 2);
        drops  = link_drops[0];
        foreach (domains[n]) begin
          taken = tb_source_frames(0);
          domain_reset(domains[n], 2, SOURCE_CONTROL);
          $display("%0t ps: SOURCE_CONTROL %h in the first read after the %s reset, %0d source frames taken", $time,
                   reset_read, domains[n], tb_source_frames(0) - taken);
          if (reset_read !== source_control(1'b1, 1, 1))
            fail($sformatf("SOURCE_CONTROL %h after the %s reset, the select and configuration must be kept",
                           reset_read, domains[n]));
          if (domains[n] inside {"core", "sram"})
            expected_epochs++;
          if (domains[n] inside {"rx1", "core", "sram"})
            wait_link(1, 300);
          if (domains[n] == "reg") begin
            host_read(CONTROL, value_read);
            host_write(SOURCE_CONTROL, source_control(1'b0, 1, 1));
            host_read(STATUS, status);
            $display("%0t ps: CONTROL %h after the reg reset, STATUS %h after a deselect", $time, value_read, status);
            if (value_read !== 32'h3 || status[24] !== 1'b1 || status[26] !== 1'b1 || status[22] !== 1'b0)
              fail($sformatf("CONTROL %h after the reg reset, STATUS %h after a deselect with port 0 enabled, expected it refused",
                             value_read, status));
            host_write(CONTROL, 32'h2);
            host_write(SOURCE_CONTROL, 32'h1_0000 | source_control(1'b1, 1, 1));
            host_read(STATUS, status);
            if (status[24] !== 1'b0 || status[26] !== 1'b1)
              fail($sformatf("STATUS %h after the source error was cleared", status));
          end
          #(20us);
          host_read(STATUS, status);
          if (tb_source_frames(0) < taken + 20 || status[26] !== 1'b1 || status[22] !== 1'b0)
            fail($sformatf("port 0 source after the %s reset: %0d frames taken, STATUS %h", domains[n],
                           tb_source_frames(0) - taken, status));
          if (link_drops[0] != drops || link_pins[0] !== 1'b0
              || tb_host_link_events(0, 1) + tb_host_link_events(0, 2) != events)
            fail($sformatf("port 0 in source mode: link-status %b, %0d drops and %0d events since the select, after the %s reset",
                           link_pins[0], link_drops[0] - drops, tb_host_link_events(0, 1) + tb_host_link_events(0, 2) - events,
                           domains[n]));
        end

        // Back to the cable, the emulator's cycles above the source's
        source_select(0, 1'b0, 1, 1, 500, status);
        target = tb_source_last(0) + 48'h100;
        emulator0.jump_next = longint'(target - tb_emulator_next_cycle(0));
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        // The sram reset loses the pages in the ring, so nothing before it is required
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, 0, longint'($time) + 2_000_000);
        expected_segments   = '{-1, -1};
        expected_link_drops = '{1, -1};
      end
      "source_pull": begin
        // Cable 0 pulled while port 0 is in source mode and put back before the return to
        // the cable. No loss, cause, training, event or gap may follow, the lane figures
        // stay, the cable clock reads absent and then 0 kHz, and port 1 runs on.
        logic [31:0] status, value_read, lanes [16], counts_before [3], counts_after [3];
        int  events;
        longint drops, frames_port1;
        longint unsigned target;
        #(60us);
        fault_start[0] = $time;
        host_write(CONTROL, 32'h2);
        wait_link_low(2'b01, 20);
        #(5us);
        source_configure(0, 32'h0000_0052, 1, 2, 50, (tb_emulator_next_cycle(0) + 48'h1000) & ~48'hFFF);
        source_select(0, 1'b1, 1, 2, 500, status);
        source_frames_wait(0, 20, 300);
        for (int i = 0; i < 16; i++)
          host_read(LANE_FIGURES + 16'(i), lanes[i]);
        host_read(PORT_LINK_LOSSES, counts_before[0]);
        host_read(PORT_CAUSES, counts_before[1]);
        host_read(PORT_TRAININGS, counts_before[2]);
        events = tb_host_link_events(0, 1) + tb_host_link_events(0, 2);
        drops  = link_drops[1];
        frames_port1 = frames_started(1);
        $display("%0t ps: cable 0 pulled with port 0 in source mode", $time);
        set_fault(0, "pull", 1'b1);
        #(10us);
        host_read(CLOCK_STATUS, value_read);
        if (value_read[3] !== 1'b0 || value_read[4] !== 1'b1)
          fail($sformatf("CLOCK_STATUS %h with cable 0 pulled, cable 0 clock must read absent and cable 1 present",
                         value_read));
        #(40us);
        if (link_drops[1] != drops || frames_started(1) < frames_port1 + 80)
          fail($sformatf("port 1 with cable 0 pulled: %0d link drops, %0d frames in 50 us", link_drops[1] - drops,
                         frames_started(1) - frames_port1));
        // A whole gate with the clock stopped
        #(2050us);
        host_read(CABLE0_FREQUENCY, value_read);
        if (value_read !== 32'h0)
          fail($sformatf("CABLE0_FREQUENCY %0d two gates after cable 0 was pulled", value_read));
        host_read(PORT_LINK_LOSSES, counts_after[0]);
        host_read(PORT_CAUSES, counts_after[1]);
        host_read(PORT_TRAININGS, counts_after[2]);
        host_read(STATUS, status);
        $display("%0t ps: port 0 link losses %0d, causes %h, trainings %0d, STATUS %h", $time, counts_after[0], counts_after[1],
                 counts_after[2], status);
        if (counts_after[0] !== counts_before[0] || counts_after[1] !== counts_before[1]
            || counts_after[2] !== counts_before[2] || status[26] !== 1'b1
            || tb_host_link_events(0, 1) + tb_host_link_events(0, 2) != events)
          fail($sformatf("port 0 in source mode with its cable pulled: link losses %0d, causes %h, trainings %0d (before %0d, %h, %0d), %0d events, STATUS %h",
                         counts_after[0], counts_after[1], counts_after[2], counts_before[0], counts_before[1], counts_before[2],
                         tb_host_link_events(0, 1) + tb_host_link_events(0, 2) - events, status));
        for (int i = 0; i < 16; i++) begin
          host_read(LANE_FIGURES + 16'(i), value_read);
          if (break_name == "figures_changed" && i == 3)
            value_read ^= 32'h1;
          if (value_read !== lanes[i])
            fail($sformatf("port 0 lane %0d figures %h after the pull in source mode, %h before", i, value_read,
                           lanes[i]));
        end
        set_fault(0, "pull", 1'b0);
        #(5us);
        source_select(0, 1'b0, 1, 2, 500, status);
        target = tb_source_last(0) + 48'h100;
        emulator0.jump_next = longint'(target - tb_emulator_next_cycle(0));
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        tb_check_risk(0, longint'(fault_start[0]) - 1_000_000, longint'($time) + 2_000_000);
        // Cable, one source run with no gap in it, cable
        expected_segments[0] = 3;
      end
      "lane_figures": begin
        // The lane figures of both ports after power-up, kept through a pulled cable and its
        // failed trainings, replaced by the retraining's, cleared by a reg reset alone, and
        // valid again only for the port that trains after it.
        logic [31:0] lanes [16], value_read, trainings, failures, causes;
        for (int p = 0; p < 2; p++)
          check_lanes(p);
        for (int i = 0; i < 16; i++)
          host_read(LANE_FIGURES + 16'(i), lanes[i]);

        #(40us);
        fault_start[0] = $time;
        set_fault(0, "pull", 1'b1);
        while (link_pins[0] && $time - fault_start[0] < 20us)
          #100ns;
        #(150us);
        host_read(PORT_TRAININGS, trainings);
        host_read(PORT_TRAINING_FAILURES, failures);
        host_read(PORT_CAUSES, causes);
        $display("%0t ps: cable 0 pulled 150 us: PORT_TRAININGS %0d, PORT_TRAINING_FAILURES %0d, PORT_CAUSES %h", $time,
                 trainings, failures, causes);
        if (causes[2:0] === 3'd0)
          fail($sformatf("PORT_CAUSES %h after cable 0 was pulled, no cause of the link loss", causes));
        for (int i = 0; i < 16; i++) begin
          host_read(LANE_FIGURES + 16'(i), value_read);
          if (break_name == "figures_changed" && i == 3)
            value_read ^= 32'h1;
          if (value_read !== lanes[i])
            fail($sformatf("port 0 lane %0d figures %h with the cable pulled, %h before", i, value_read, lanes[i]));
        end
        set_fault(0, "pull", 1'b0);
        wait_link(0, 400);
        host_read(PORT_TRAININGS, value_read);
        host_read(PORT_TRAINING_FAILURES, causes);
        $display("%0t ps: port 0 up again: PORT_TRAININGS %0d, PORT_TRAINING_FAILURES %0d", $time, value_read, causes);
        if (value_read - causes !== 32'd2)
          fail($sformatf("PORT_TRAININGS %0d and PORT_TRAINING_FAILURES %0d after two good trainings", value_read, causes));
        check_lanes(0);

        // A reg reset alone clears the copies; only port 0 trains after it
        #(20us);
        domain_reset("reg", 2, LANE_FIGURES);
        if (reset_read !== 32'h0)
          fail($sformatf("LANE_FIGURES %h in the first read after the reg reset", reset_read));
        host_read(CLOCK_STATUS, value_read);
        host_read(CABLE0_FREQUENCY, causes);
        if (value_read[8] !== 1'b0 || causes !== 32'h0)
          fail($sformatf("CLOCK_STATUS %h and CABLE0_FREQUENCY %0d right after the reg reset", value_read, causes));
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < 16; i++) begin
            host_read(LANE_FIGURES + 16'(16 * p + i), value_read);
            if (value_read !== 32'h0)
              fail($sformatf("port %0d lane %0d figures %h after the reg reset", p, i, value_read));
          end
        host_write(CONTROL, 32'h2);
        wait_link_low(2'b01, 20);
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        #(5us);
        check_lanes(0);
        for (int i = 0; i < 16; i++) begin
          host_read(LANE_FIGURES + 16'(16 + i), value_read);
          if (value_read !== 32'h0)
            fail($sformatf("port 1 lane %0d figures %h after port 0 alone trained", i, value_read));
        end
        tb_check_risk(0, longint'(fault_start[0]) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 3;
      end
      "gap_queued": begin
        // Port 0 all-toggling, so pages queue for the flush reader when the
        // cable is pulled and the gap pass must wait for their halves
        if (break_name == "pass_wait")
          force `TB_ADMISSION0.pass_ok = 1'b1;
        #(100us);
        cable_fault(0, "pull", 10);
        wait_link(0, 300);
        tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 2;
        begin
          time start;
          start = $time;
          while (gap_passes[0] == 0 && $time - start < 200us)
            #1us;
        end
        $display("%s: gap pass with %0d banks busy, waited %0d core cycles", test, gap_queued[0], gap_wait_cycles[0]);
        if (gap_passes[0] != 1 || gap_queued[0] == 0 || gap_wait_cycles[0] == 0)
          fail($sformatf("port 0 ran %0d gap passes, the pass met %0d busy halves and waited %0d cycles",
                         gap_passes[0], gap_queued[0], gap_wait_cycles[0]));
      end
      "hot_bank", "urgent": begin
        if (break_name == "urgent")
          force `TB_READER.urgent_valid = 1'b0;
      end
      "gap_cost": begin
        // Port 0 idle takes its gap pass as port 1's cold banks close
        longint stall_before;
        logic [31:0] stall_us_before, stall_us_after;
        while (frames_started(1) < 1780)
          #1us;
        host_read(PORT_STALL_US + 16'h10, stall_us_before);
        stall_before = emulator1.stall_beats;
        if (break_name != "no_pull") begin
          cable_fault(0, "pull", 10);
          wait_link(0, 300);
          tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
          expected_segments[0] = 2;
        end
        while (frames_started(1) < frames)
          #20us;
        host_read(PORT_STALL_US + 16'h10, stall_us_after);
        $display("%s: port 1 stalled %0d beats (%0d ns), PORT_STALL_US %0d us, after the pull; port 0 pages taken %0d",
                 test, emulator1.stall_beats - stall_before, (emulator1.stall_beats - stall_before) * 20 / 3,
                 stall_us_after - stall_us_before, port_takes[0]);
        if (gap_passes[0] != 1)
          fail($sformatf("port 0 ran %0d gap passes", gap_passes[0]));
      end
      "gap_all": begin
        // Both cables pulled at once while every bank of both ports holds codes or a
        // pending run, so the gap pass of each port closes all 64 of its banks and 128
        // pages reach the write queues and the reader together
        time start;
        #(100us);
        cost_mark();
        for (int p = 0; p < 2; p++) begin
          fault_start[p] = $time;
          set_fault(p, "pull", 1'b1);
        end
        start = $time;
        while (link_pins != 2'b00 && $time - start < 20us)
          #100ns;
        if (link_pins != 2'b00)
          fail($sformatf("link-status %b 20 us after both cables were pulled", link_pins));
        $display("%0t ps: both cables pulled, link-status low", $time);
        #(10us);
        set_fault(0, "pull", 1'b0);
        set_fault(1, "pull", 1'b0);
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};
        start = $time;
        while ((gap_ended[0] <= gap_started[0] || gap_ended[1] <= gap_started[1]) && $time - start < 200us)
          #1us;
        cost_settle(1000);
        cost_report("gap");
        for (int p = 0; p < 2; p++) begin
          figure($sformatf("gap_port%0d_pass", p), $sformatf("%0d", (gap_ended[p] - gap_started[p]) / 1000), "ns");
          $display("%s: port %0d gap pass closed %0d banks in %0d ns, %0d banks busy at its start", test, p,
                   closes[p][1] - cost_closes[p][1], (gap_ended[p] - gap_started[p]) / 1000, gap_queued[p]);
          if (gap_passes[p] != 1 || closes[p][1] - cost_closes[p][1] != 64)
            fail($sformatf("port %0d ran %0d gap passes closing %0d banks, expected one closing all 64", p,
                           gap_passes[p], closes[p][1] - cost_closes[p][1]));
        end
        figure("gap_passes_apart", $sformatf("%0d", (gap_started[0] > gap_started[1] ? gap_started[0] - gap_started[1]
                                                                                      : gap_started[1] - gap_started[0]) / 1000), "ns");
        start = gap_started[0] > gap_started[1] ? gap_started[0] : gap_started[1];
        figure("gap_copied", us_text((copy_done[0][0] > copy_done[1][0] ? copy_done[0][0] : copy_done[1][0]) - start),
               "us after the later pass");
        if (event_refused != 0)
          fail($sformatf("the stager's event FIFOs refused %0d events", event_refused));
      end
      "urgent_burst": begin
        // A mask apply on both ports at once closes every bank, 128 whole-page copies of
        // about 2 us, while port 1's hot bank (bank 127, found last in its scan group) fills
        // a page in 61 us. Without the urgent rule it waits behind most of them.
        masks_t masks [2];
        time start;
        if (break_name == "urgent")
          force `TB_READER.urgent_valid = 1'b0;
        noisy_masks(masks[0]);
        noisy_masks(masks[1]);
        #(100us);
        mask_stage_all(2'b11, masks);
        // Just after the hot bank's other half comes back, so neither pass waits for it
        start = $time;
        while (`TB_CORE.page_stager.other_half_free[127] && $time - start < 200us)
          #10ns;
        while (!`TB_CORE.page_stager.other_half_free[127] && $time - start < 200us)
          #10ns;
        cost_mark();
        mask_apply_wait(2'b11, 300);
        cost_settle(1500);
        cost_report("apply");
        figure("hot_bank_wait", us_text(wait_longest[127]), "us");
        figure("apply_busy", $sformatf("%s/%s", us_text(mask_busy[0]), us_text(mask_busy[1])), "us");
        $display("%s: hot bank 127 waited at most %s us for the reader after the apply", test,
                 us_text(wait_longest[127]));
        for (int p = 0; p < 2; p++)
          if (closes[p][3] - cost_closes[p][3] != 64)
            fail($sformatf("port %0d mask pass closed %0d banks, expected all 64", p, closes[p][3] - cost_closes[p][3]));
      end
      "mask_cost": begin
        // Applies on the hot-bank load: to port 0 (12:1 with its hot bank), to port 1, to
        // both at once, and to port 0 again while the pages of an apply to both are still
        // queued, so that its pass waits for them. Each pass closes every bank of its
        // port, and the reader copies every page whole.
        masks_t masks [2];
        string  name;
        #(100us);
        for (int round = 0; round < 4; round++) begin
          logic [1:0] ports;
          ports = round == 0 ? 2'b01 : round == 1 ? 2'b10 : round == 2 ? 2'b11 : 2'b01;
          name  = round == 0 ? "apply0" : round == 1 ? "apply1" : round == 2 ? "apply_both" : "apply0_queued";
          if (round == 1 || round == 2) begin
            fill_masks(masks[0], '0);
            fill_masks(masks[1], '0);
          end else begin
            noisy_masks(masks[0]);
            noisy_masks(masks[1]);
          end
          if (round == 3)
            mask_set(2'b11, masks, 1000);
          mask_stage_all(ports, masks);
          cost_mark();
          mask_apply_wait(ports, 1000);
          cost_settle(1500);
          cost_report(name);
          for (int p = 0; p < 2; p++) begin
            if (ports[p])
              figure($sformatf("%s_port%0d_busy", name, p), us_text(mask_busy[p]), "us");
            if (closes[p][3] - cost_closes[p][3] != (ports[p] ? 64 : 0))
              fail($sformatf("%s: port %0d mask passes closed %0d banks", name, p, closes[p][3] - cost_closes[p][3]));
          end
          #(20us);
        end
      end
      "bridge_stop": begin
        // The bridge clock stops inside a page packet with pages unacknowledged
        int unsigned oldest;
        longint      resume_position, first_page;
        time         start;
        if (break_name == "no_watch")
          force dut.bridge_clock_absent = 1'b0;
        #(150us);
        ack_enabled = 1'b0;
        #(60us);
        wait_page_payload(200);
        oldest = ack_written + 1;
        $display("%0t ps: bridge clock stopped for 3 us in a page packet, oldest unacknowledged page %0d", $time,
                 oldest);
        // The deskew PLL may hold LOCK with its input stopped, so only the
        // clock watch can see the stop
        force dut.bridge_locked = 1'b1;
        bridge.clock_stop(3000.0);
        resume_position = bridge.words_written;
        #(5us);
        release dut.bridge_locked;
        ack_enabled = 1'b1;
        start = $time;
        first_page = -1;
        while (first_page < 0 && $time - start < 500us) begin
          #2us;
          first_page = tb_host_first_page_from(resume_position);
        end
        $display("%s: first page packet begun after the restart is %0d", test, first_page);
        if (first_page != longint'(oldest))
          fail($sformatf("the first page packet after the restart is %0d, the oldest unacknowledged page %0d",
                         first_page, oldest));
        tb_check_allow(1, 1);
      end
      "mask_unmask": begin
        // Banks 8 to 15 of port 0 masked whole for 60 us, then every signal unmasked
        masks_t masks [2];
        #(60us);
        random_masks(masks[0]);
        for (int bank = 8; bank < 16; bank++)
          masks[0][bank] = '1;
        mask_set(2'b01, masks);
        #(60us);
        fill_masks(masks[0], '0);
        mask_set(2'b01, masks);
      end
      "mask_all": begin
        // Every signal of the toggling port 0 masked, then none
        masks_t masks [2];
        #(50us);
        fill_masks(masks[0], '1);
        mask_set(2'b01, masks, 2000);
        #(80us);
        fill_masks(masks[0], '0);
        mask_set(2'b01, masks, 2000);
      end
      "mask_disabled": begin
        // Port 0 disabled in CONTROL, a mask applied, the port enabled again
        masks_t masks [2];
        time start;
        #(60us);
        fault_start[0] = $time;
        host_write(CONTROL, 32'h2);
        start = $time;
        while (link_pins[0] && $time - start < 20us)
          #100ns;
        if (link_pins[0])
          fail("port 0 link-status high 20 us after the disable");
        random_masks(masks[0]);
        mask_set(2'b01, masks, 300);
        host_read(STATUS, value);
        if (value[0] !== 1'b0)
          fail($sformatf("STATUS %h with port 0 disabled", value));
        #(20us);
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 2;
      end
      "mask_down": begin
        // Cable 0 pulled and a mask applied while the port is down, another while it
        // trains, which waits for the halves that the first pass queued, so the gap
        // pass may wait behind it. The interface gives busy up to about 250 us.
        masks_t masks [2];
        time start;
        #(60us);
        fault_start[0] = $time;
        set_fault(0, "pull", 1'b1);
        start = $time;
        while (link_pins[0] && $time - start < 20us)
          #100ns;
        if (link_pins[0])
          fail("port 0 link-status high 20 us after the pull");
        random_masks(masks[0]);
        mask_set(2'b01, masks, 300);
        #(10us);
        set_fault(0, "pull", 1'b0);
        wait_training(0, 100);
        random_masks(masks[0]);
        mask_set(2'b01, masks);
        host_read(STATUS, value);
        $display("%0t ps: STATUS %h after the apply in training", $time, value);
        wait_link(0, 300);
        tb_check_risk(0, longint'(fault_start[0]) - 2_000_000, longint'($time) + 2_000_000);
        expected_segments[0] = 2;
      end
      "mask_flush": begin
        // A flush request and an apply of both ports back to back, in both orders
        masks_t masks [2];
        int done_before [2];
        longint unsigned done_cycle;
        time start;
        #(60us);
        for (int order = 0; order < 2; order++) begin
          random_masks(masks[0]);
          random_masks(masks[1]);
          mask_stage(0, masks[0]);
          mask_stage(1, masks[1]);
          for (int p = 0; p < 2; p++)
            done_before[p] = tb_host_flush_done(p, done_cycle);
          $display("%0t ps: %s", $time, order == 0 ? "flush request, then apply" : "apply, then flush request");
          if (order == 0) begin
            host_write(CONTROL, 32'h13);
            mask_apply(2'b11, 2'b11);
          end else begin
            mask_apply(2'b11, 2'b11);
            host_write(CONTROL, 32'h13);
          end
          mask_wait(0, 2000, value);
          mask_wait(1, 2000, value);
          start = $time;
          while ((tb_host_flush_done(0, done_cycle) == done_before[0] || tb_host_flush_done(1, done_cycle) == done_before[1])
                 && $time - start < 2000us)
            #2us;
          if (tb_host_flush_done(0, done_cycle) == done_before[0] || tb_host_flush_done(1, done_cycle) == done_before[1])
            fail("no FLUSH_DONE for both ports within 2 ms of the apply");
          #(30us);
        end
      end
      "mask_restart": begin
        // An apply and RESTART right behind it, then a new mask written and applied
        masks_t masks [2];
        time start;
        #(60us);
        random_masks(masks[0]);
        mask_stage(0, masks[0]);
        mask_apply(2'b01, 2'b01);
        host_write(CONTROL, 32'h103);
        mask_drops[0]++;
        start = $time;
        while (link_pins != 2'b00 && $time - start < 20us)
          #100ns;
        if (link_pins != 2'b00)
          fail("RESTART did not take both ports down");
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, 0, longint'($time) + 2_000_000);
        expected_segments = '{-1, -1};
        expected_epochs   = 2;
        mask_wait(0, 20, value);
        if (value[18] !== 1'b0 || value[20] !== 1'b1)
          fail($sformatf("STATUS %h after RESTART, mask error set or no mask in force", value));
        #(40us);
        random_masks(masks[0]);
        mask_set(2'b01, masks);
        #(40us);
      end
      "mask_restart_sweep": begin
        // An apply to port 0, then RESTART's core reset asserted in the core cycle after
        // admission issues visit v of the mask pass, for every v in +restart_visits=
        // (a list, or all for 0 to 31). The host keeps acknowledging meanwhile.
        masks_t masks [2];
        string visits_arg;
        int visits [$];
        int hits [$];
        time start;
        bit hit;
        if (!$value$plusargs("restart_visits=%s", visits_arg) || visits_arg == "all")
          for (int v = 0; v < 32; v++) visits.push_back(v);
        else begin
          int value_now = 0;
          visits_arg = {visits_arg, ","};
          foreach (visits_arg[i])
            if (visits_arg[i] == ",") begin visits.push_back(value_now); value_now = 0; end
            else value_now = value_now * 10 + (visits_arg[i] - "0");
        end
        #(60us);
        foreach (visits[n]) begin
          random_masks(masks[0]);
          mask_stage(0, masks[0]);
          mask_apply(2'b01, 2'b01);
          mask_drops[0]++;
          start = $time;
          hit = 1'b0;
          while (!hit && $time - start < 400us) begin
            @(posedge dut.core_clk);
            #1ps;
            hit = `TB_ADMISSION0.visit_valid && `TB_ADMISSION0.visit_kind == 2'd3
                  && `TB_ADMISSION0.visit_k == 5'(visits[n]);
          end
          if (!hit) begin
            fail($sformatf("no visit %0d of a port 0 mask pass within 400 us of the apply", visits[n]));
            break;
          end
          force dut.core_reset_async = 1'b1;
          repeat (8) @(posedge dut.core_clk);
          release dut.core_reset_async;
          hits.push_back(visits[n]);
          $display("%0t ps: core reset at visit %0d of the mask pass", $time, visits[n]);
          expected_epochs++;
          wait_link(0, 300);
          wait_link(1, 300);
          mask_wait(0, 400, value);
          if (value[18] !== 1'b0 || value[20] !== 1'b1)
            fail($sformatf("STATUS %h after the reset at visit %0d, mask error set or no mask in force",
                           value, visits[n]));
          #(20us);
        end
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, 0, longint'($time) + 2_000_000);
        expected_segments = '{-1, -1};
        $display("%0t ps: core resets landed at %0d visits of a mask pass", $time, hits.size());
        if (hits.size() != visits.size())
          fail($sformatf("core resets landed at %0d of %0d visits", hits.size(), visits.size()));
        #(40us);
      end
      "mask_apply_tight": begin
        // The apply executes in the reg_clk cycle right after the 128th staging write. The
        // register file's command input is held while the last eight staging words and the
        // apply queue in the command FIFO, so the two then run back to back.
        masks_t masks [2];
        longint write_cycle, apply_cycle, cycle;
        int staged;
        time start;
        #(60us);
        for (int round = 0; round < 2; round++) begin
          random_masks(masks[0]);
          mask_stage(0, masks[0], 0, 119);
          start = $time;
          do begin
            read_mask_staged(0, staged);
          end while (staged != 120 && $time - start < 100us);
          if (staged != 120)
            fail($sformatf("MASK_STAGED %0d, expected 120 before the held burst", staged));
          force `TB_REGISTERS.command_valid = 1'b0;
          mask_stage(0, masks[0], 120, 127);
          mask_apply(2'b01, 2'b01);
          #(3us);
          write_cycle = -1;
          apply_cycle = -1;
          cycle = 0;
          @(negedge dut.reg_clk);
          release `TB_REGISTERS.command_valid;
          while (apply_cycle < 0 && cycle < 100) begin
            @(posedge dut.reg_clk);
            if (`TB_REGISTERS.command_take && `TB_REGISTERS.command_write) begin
              // +break=apply_split holds the apply back for one cycle
              if (`TB_REGISTERS.command_address == MASK_STAGING + 16'd127) begin
                write_cycle = cycle;
                if (break_name == "apply_split")
                  fork begin
                    #1ps;
                    force `TB_REGISTERS.command_valid = 1'b0;
                    @(posedge dut.reg_clk);
                    #1ps;
                    release `TB_REGISTERS.command_valid;
                  end join_none
              end
              if (`TB_REGISTERS.command_address == MASK_CONTROL)
                apply_cycle = cycle;
            end
            cycle++;
          end
          $display("%0t ps: 128th staging write in reg_clk cycle %0d, apply in cycle %0d", $time, write_cycle,
                   apply_cycle);
          if (write_cycle < 0 || apply_cycle != write_cycle + 1)
            fail("the apply did not execute in the reg_clk cycle after the 128th staging write");
          mask_wait(0, 400, value);
          if (value[18] !== 1'b0 || value[20] !== 1'b1)
            fail($sformatf("STATUS %h after the tight apply, mask error set or no mask in force", value));
          #(40us);
        end
      end
      "mask_lost_words": begin
        // With upstream held, the register answers fill the response FIFO and a read
        // waits at the head of the command FIFO with staging writes behind it. The bridge
        // clock then stops for 3 us, the bridge domain resets and those writes are lost.
        masks_t masks [2];
        int staged, kept;
        longint read_before;
        time start;
        #(60us);
        random_masks(masks[0]);
        ack_enabled = 1'b0;
        bridge.rate_numerator = 0;
        start = $time;
        while (bridge.words_written - bridge.words_delivered < bridge.TX_CAPACITY && $time - start < 200us)
          #1us;
        #(5us);
        repeat (18)
          send_command(OP_READ, VERSION, 32'h0);
        mask_stage(0, masks[0]);
        read_before = -1;
        while (bridge.words_read != read_before) begin
          read_before = bridge.words_read;
          #2us;
        end
        $display("%0t ps: commands wait, %0d downstream words read; bridge clock stopped for 3 us", $time,
                 bridge.words_read);
        force dut.bridge_locked = 1'b1;
        bridge.clock_stop(3000.0);
        #(5us);
        release dut.bridge_locked;
        bridge.rate_numerator = 11;
        ack_enabled = 1'b1;
        read_mask_staged(0, staged);
        $display("%0t ps: MASK_STAGED %0d after the bridge clock stop", $time, staged);
        if (staged < 0 || staged >= 128)
          fail($sformatf("MASK_STAGED %0d, no staging word was lost in the clock stop", staged));
        mask_apply(2'b01, 2'b00);
        host_read(STATUS, value);
        if (value[18] !== 1'b1 || value[16] !== 1'b0 || value[20] !== 1'b0)
          fail($sformatf("STATUS %h after an apply with %0d staging words, expected it refused", value, staged));
        read_mask_staged(0, kept);
        if (kept != staged)
          fail($sformatf("MASK_STAGED %0d after the refused apply, %0d before", kept, staged));
        host_write(MASK_CONTROL, 32'h100);
        host_read(STATUS, value);
        if (value[18] !== 1'b0)
          fail($sformatf("STATUS %h, the mask error did not clear", value));
        mask_set(2'b01, masks);
        tb_check_allow(1, 1);
      end
      "mask_reset_core", "mask_reset_reg": begin
        // An apply taken and at once a reset of one domain alone, with staging writes of
        // the next mask through its end, then that mask applied
        masks_t masks [2];
        time applied;
        int staged;
        #(80us);
        random_masks(masks[0]);
        mask_stage(0, masks[0]);
        applied = $time;
        mask_apply(2'b01, 2'b01);
        wait_selection(0, applied);
        random_masks(masks[0]);
        if (test == "mask_reset_core") begin
          mask_drops[0]++;
          core_reset_staging(0, masks[0], 2);
          wait_link(0, 300);
          wait_link(1, 300);
          for (int p = 0; p < 2; p++)
            tb_check_risk(p, 0, longint'($time) + 2_000_000);
          expected_segments = '{-1, -1};
          expected_epochs   = 2;
        end else begin
          reg_reset_staging(0, masks[0], 2);
          host_read(CONTROL, value);
          if (value !== 32'h3)
            fail($sformatf("CONTROL %h after the reg reset", value));
        end
        mask_wait(0, 20, value);
        if (value[18] !== 1'b0 || value[20] !== 1'b1)
          fail($sformatf("STATUS %h after the %s reset, mask error set or no mask in force", value,
                         test == "mask_reset_core" ? "core" : "reg"));
        read_mask_staged(0, staged);
        if (staged != (test == "mask_reset_core" ? 128 : 1))
          fail($sformatf("MASK_STAGED %0d after the reset", staged));
        if (test == "mask_reset_reg")
          mask_stage(0, masks[0], 1, 127);
        #(20us);
        mask_apply(2'b01, 2'b01);
        mask_wait(0, 2000, value);
        if (value[18] !== 1'b0)
          fail($sformatf("STATUS %h, the apply after the reset was refused", value));
        #(40us);
      end
      "mask_ring_full": begin
        // An apply with the ring full and the host holding its acknowledges: the pass
        // waits, a staging write meanwhile is refused, and acknowledges end the wait
        masks_t masks [2];
        int staged;
        random_masks(masks[0]);
        ack_enabled = 1'b0;
        mask_stage(0, masks[0]);
        wait_ring_full(30000);
        #(20us);
        mask_apply(2'b01, 2'b01);
        #(100us);
        host_read(STATUS, value);
        if (value[16] !== 1'b1 || value[4] !== 1'b1)
          fail($sformatf("STATUS %h 100 us after the apply with the ring full, expected busy and full", value));
        host_write(MASK_STAGING, 32'h0);
        host_read(STATUS, value);
        if (value[18] !== 1'b1)
          fail($sformatf("STATUS %h after a staging write while busy, expected the mask error", value));
        read_mask_staged(0, staged);
        if (staged != 0)
          fail($sformatf("MASK_STAGED %0d after a refused staging write", staged));
        host_write(MASK_CONTROL, 32'h100);
        ack_enabled = 1'b1;
        ack_written = tb_host_ack_value();
        host_write(ACK, ack_written);
        mask_wait(0, 3000, value);
        if (value[18] !== 1'b0)
          fail($sformatf("STATUS %h, the mask error did not clear", value));
      end
      "noisy_unmasked", "noisy_masked": ;
      "ring_epoch": begin
        // Both ports all-toggling from a new epoch, the host paused until
        // the ring is full, then released
        int queued, urgent;
        longint takes_mark;
        #(50us);
        host_write(CONTROL, 32'h103);
        begin
          time start;
          start = $time;
          while (link_pins != 2'b00 && $time - start < 20us)
            #100ns;
        end
        if (link_pins != 2'b00)
          fail("RESTART did not take both ports down");
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, 0, longint'($time) + 2_000_000);
        expected_segments = '{-1, -1};
        expected_epochs   = 2;
        ack_enabled = 1'b0;
        tb_host_pause(1);
        wait_ring_full(30000);
        #(100us);
        queued = queued_banks(1'b0);
        urgent = queued_banks(1'b1);
        $display("%s: ring full, %0d banks queued, %0d urgent, %0d events refused", test, queued, urgent,
                 event_refused);
        takes_mark = reader_takes;
        tb_host_pause(0);
        ack_enabled = 1'b1;
        host_write(ACK, tb_host_ack_value());
        begin
          time start;
          start = $time;
          while (reader_takes == takes_mark && $time - start < 1000us)
            #1us;
        end
        if (reader_takes == takes_mark)
          fail("the flush reader took no page after the host acknowledged");
        else if (urgent > 0 && !last_take_urgent)
          fail("the first page taken after the ring freed was not an urgent one");
        if (queued < 128)
          fail($sformatf("only %0d of 128 banks held a queued half with the ring full", queued));
      end
      "ring_reset": begin
        // Ring full, a bridge reset, and at once an ACK beyond the page the
        // drain reader restarts with
        int unsigned oldest, acked;
        longint resume_position, first_page;
        time start;
        ack_enabled = 1'b0;
        wait_ring_full(30000);
        #(20us);
        host_read(STATUS, value);
        if (value[4] !== 1'b1)
          fail($sformatf("STATUS %h with the ring full", value));
        oldest = ack_written + 1;
        $display("%0t ps: USB reset with the ring full, oldest unacknowledged page %0d, %0d received in order",
                 $time, oldest, tb_host_ack_value() + 1);
        bridge.usb_reset(5000.0);
        resume_position = tb_host_words();
        acked = tb_host_ack_value();
        host_write(ACK, acked);
        ack_written = acked;
        ack_enabled = 1'b1;
        start = $time;
        first_page = -1;
        while (first_page < 0 && $time - start < 500us) begin
          #2us;
          first_page = tb_host_first_page_from(resume_position);
        end
        $display("%s: first page after the reset %0d, ACK %0d written at once", test, first_page, acked);
        if (first_page != longint'(oldest))
          fail($sformatf("the first page after the bridge reset is %0d, the oldest unacknowledged %0d", first_page,
                         oldest));
        if (acked <= oldest)
          fail("the ACK after the reset was not beyond the first page resent");
        tb_check_allow(1, 1);
      end
      "ring_flush": begin
        // Flush requested with the ring full while the host does not
        // acknowledge, acknowledges resumed 100 us later
        int  done_before [2];
        longint unsigned done_cycle;
        time start;
        ack_enabled = 1'b0;
        wait_ring_full(30000);
        #(20us);
        for (int p = 0; p < 2; p++)
          done_before[p] = tb_host_flush_done(p, done_cycle);
        host_write(CONTROL, 32'h13);
        #(100us);
        host_read(STATUS, value);
        $display("%0t ps: STATUS %h 100 us after the flush request, FLUSH_DONE %0d/%0d", $time, value,
                 tb_host_flush_done(0, done_cycle) - done_before[0], tb_host_flush_done(1, done_cycle) - done_before[1]);
        if (value[4] !== 1'b1)
          fail($sformatf("STATUS %h, the ring is not full", value));
        ack_enabled = 1'b1;
        host_write(ACK, tb_host_ack_value());
        ack_written = tb_host_ack_value();
        start = $time;
        while ((tb_host_flush_done(0, done_cycle) == done_before[0] || tb_host_flush_done(1, done_cycle) == done_before[1])
               && $time - start < 3000us)
          #2us;
        if (tb_host_flush_done(0, done_cycle) == done_before[0] || tb_host_flush_done(1, done_cycle) == done_before[1])
          fail("no FLUSH_DONE for both ports within 3 ms of the acknowledges resuming");
        else
          $display("%s: both FLUSH_DONE within %0d us of the acknowledges resuming", test, ($time - start) / 1us);
      end
`include "review_source.svh"
`include "review_sram.svh"
`include "long_source.svh"
`endif
`ifdef TB_NETLIST
`include "source_registers.svh"
      default: $fatal(1, "%s: FAILED, not in the netlist build, which leaves out the scenarios that probe or force nets inside the board top", test);
`else
      default: $fatal(1, "unknown test %s", test);
`endif
    endcase

    // Let the emulators run out of frames. With +flush_at_once the host
    // flushes as soon as the last frames are committed, while the coder may
    // still have committed frames to read.
    if ($test$plusargs("flush_at_once")) begin
      while (frames_started(0) < frames || frames_started(1) < frames)
        #1us;
    end else begin
      while (frames_started(0) < frames || frames_started(1) < frames)
        #20us;
      #20us;
    end
    sampling = 1'b0;
    draining = 1'b1;
    // A page drains in about 3.8 us at the bridge's rate
    drain_and_flush(3000 + 4 * int'(ring_level_seen()));

    // RING LEVEL SLOPE
    // +max_slope= and +min_slope= bound the fitted ring level slope (pages/s) over the
    // sampling window, for runs on either side of the no-stall threshold.
    begin
      int bound;
      if ($value$plusargs("max_slope=%d", bound) && level_slope() > real'(bound))
        fail($sformatf("ring level slope %.0f pages/s above %0d", level_slope(), bound));
      if ($value$plusargs("min_slope=%d", bound) && level_slope() < real'(bound))
        fail($sformatf("ring level slope %.0f pages/s below %0d", level_slope(), bound));
    end

    // CHECKS
    for (int p = 0; p < 2; p++) begin
      int expected_drops;
      // Each source run adds a trace segment without a drop at the pins
      expected_drops = expected_link_drops[p] >= 0 ? expected_link_drops[p] :
                       expected_segments[p] < 0 ? -1 : expected_segments[p] - 1 - tb_source_runs(p);
      tb_check_expect(p, expected_segments[p], expected_epochs);
      if (expected_drops >= 0 && link_drops[p] != expected_drops)
        fail($sformatf("port %0d link-status dropped %0d times, expected %0d", p, link_drops[p], expected_drops));
      // A training timeout while the port was never up is a down event without a pin drop
      if (expected_drops >= 0 && tb_host_down_events(p, -4) != expected_drops)
        fail($sformatf("port %0d sent %0d down events other than training timeouts, expected %0d", p,
                       tb_host_down_events(p, -4), expected_drops));
      if (tb_host_down_events(p, 4) != 0)
        $display("%s: port %0d sent %0d training timeout events", test, p, tb_host_down_events(p, 4));
    end
    if (test inside {"stall", "stall_ring"} && emulator0.overrun_frames + emulator1.overrun_frames == 0)
      fail("credit never stopped an emulator");
    if (no_stall && emulator0.stall_beats + emulator1.stall_beats + emulator0.overrun_frames +
                    emulator1.overrun_frames != 0)
      fail($sformatf("the emulators stalled (%0d/%0d beats) at a rate that must not stall",
                     emulator0.stall_beats, emulator1.stall_beats));
    // The run passes only if the port's credit dropped with its link up
    if (expect_stall >= 0) begin
      if (credit_drops[expect_stall] == 0)
        fail($sformatf("port %0d never dropped credit, a stall was expected", expect_stall));
      else
        $display("%s: port %0d stalled as expected, %0d credit drops, credit low %s us, %0d stall beats", test,
                 expect_stall, credit_drops[expect_stall], us_text(credit_low_now(expect_stall)),
                 stall_beats(expect_stall));
    end
    $display("%s: frame rate %.3f/%.3f M frames/s from the first frame to the last", test,
             rate_mhz(0), rate_mhz(1));
`ifndef TB_NETLIST
    $display("%s: flush reader took %0d pages (%0d/%0d per port), %0d urgent, %0d of them ahead of a normal page, %0d urgent events during a copy of their bank; stall beats %0d/%0d; events refused %0d",
             test, reader_takes, port_takes[0], port_takes[1], urgent_takes, urgent_ahead, urgent_in_copy,
             emulator0.stall_beats, emulator1.stall_beats, event_refused);
    if ((test inside {"hot_bank", "urgent"} || (test == "urgent_burst" && break_name != "urgent")) && urgent_takes == 0)
      fail("no page was taken through the urgent path");
    if (test == "urgent" && urgent_ahead == 0)
      fail("no urgent page was taken ahead of a waiting normal page");
    if ($test$plusargs("require_urgent_copy") && urgent_in_copy == 0)
      fail("no urgent event came for a bank while its page was being copied");
    if (test inside {"ring_epoch", "ring_reset", "ring_flush"} && event_refused != 0)
      fail($sformatf("the stager's event FIFOs refused %0d events", event_refused));
    // Mask passes: one per apply taken, less those that a core reset may drop
    for (int p = 0; p < 2; p++) begin
      int passes;
      passes = tb_pass_count(p, 3);
      $display("%s: port %0d %0d applies taken, %0d mask passes, longest from the register file to the pass %0d ns",
               test, p, mask_applies[p], passes, mask_delay_ns[p]);
      if (passes > mask_applies[p] || passes < mask_applies[p] - mask_drops[p])
        fail($sformatf("port %0d ran %0d mask passes for %0d applies taken", p, passes, mask_applies[p]));
    end
    if (core_resets_ended != expected_epochs)
      fail($sformatf("%0d core resets ended, the run expects epoch %0d", core_resets_ended, expected_epochs));
    if (test == "mask_unmask") begin
      longint changed;
      changed = tb_mask_changed_while_masked(0);
      $display("%s: %0d signals changed while masked and were then unmasked", test, changed);
      if (changed == 0)
        fail("no signal changed while masked");
    end
    if (test == "noisy_unmasked" && (credit_drops[0] == 0 || credit_drops[1] == 0))
      fail($sformatf("noisy activity without the mask dropped credit %0d/%0d times, it must stall", credit_drops[0],
                     credit_drops[1]));
    if (test == "noisy_masked" && credit_drops[0] + credit_drops[1] != 0)
      fail($sformatf("credit dropped %0d/%0d times with the noisy signals masked", credit_drops[0], credit_drops[1]));
`endif
    if (test == "pull_commit")
      pull_commit_check();
    errors += tb_check_run(test, int'(flushed), dump);
    errors += sram0.errors + sram1.errors + ecp5_board::errors + bridge.protocol_errors;
    $display("%s: credit drops %0d/%0d, overrun frames %0d/%0d, SRAM writes %0d/%0d reads %0d/%0d",
             test, credit_drops[0], credit_drops[1], emulator0.overrun_frames, emulator1.overrun_frames,
             sram0.writes, sram1.writes, sram0.reads, sram1.reads);
    figures_report(errors == 0 ? "PASSED" : $sformatf("FAILED with %0d errors", errors));
    if (errors != 0)
      $fatal(1, "%s: FAILED with %0d errors", test, errors);
    $display("%s: PASSED", test);
    $finish;
  end

  // Simulated time limit
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 20_000;
    #(limit_us * 1us);
    figures_report($sformatf("FAILED, simulated time limit of %0d us", limit_us));
    $fatal(1, "%s: FAILED, simulated time limit of %0d us", test, limit_us);
  end

endmodule
