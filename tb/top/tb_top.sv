// Top-level testbench: the board top with emulators, ZBT SRAMs and the USB bridge, checked through the host decoder.
`timescale 1ps / 1ps

// Probes into the board top's I/O cell wrappers, for the SRAM model's bus checks
`ifndef TB_SRAM0_RELEASED
  `define TB_SRAM0_RELEASED dut.sram0_io.gen_data[0].tristate
`endif
`ifndef TB_SRAM1_RELEASED
  `define TB_SRAM1_RELEASED dut.sram1_io.gen_data[0].tristate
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
  import "DPI-C" function longint tb_host_words();
  import "DPI-C" function longint tb_host_pages();
  import "DPI-C" function void tb_check_risk(input int port, input longint unsigned from_ps,
                                             input longint unsigned to_ps);
  import "DPI-C" function void tb_check_expect(input int port, input int segments, input int epochs);
  import "DPI-C" function void tb_check_allow(input int duplicates, input int truncated);
  import "DPI-C" function int tb_check_run(input string label, input int flushed, input string dump_prefix);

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
  localparam logic [15:0] PORT_LAST_LO = 16'h014;
  localparam logic [15:0] PORT_LAST_HI = 16'h015;
  localparam logic [31:0] ID_VALUE     = 32'h5754_5531;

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
      if (credit_last[p] && !credit_pins[p] && link_pins[p])
        credit_drops[p]++;
    end
    link_last   = link_pins;
    credit_last = credit_pins;
  end

  // HOST
  // Commands go through the bridge model. Answers are taken from the
  // upstream packets that the host code parses.
  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    bridge.send_command({8'h5A, 4'h1, 4'h0, address}, data);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data, input int limit_us = 100);
    int unsigned value;
    time         start;
    bridge.send_command({8'h5A, 4'h2, 4'h0, address}, 32'h0);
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

  // DOMAIN RESETS
  // A reset of one domain alone is forced on its net in the board top and
  // released just after a falling edge of its own clock. A read of ID waits
  // in the bridge chip at the release, so an access arrives at once.
  task automatic domain_reset(input string domain, input int hold_us);
    longint bridge_reads;
    longint sram_accesses;
    logic [31:0] value;
    $display("%0t ps: %s reset alone for %0d us", $time, domain, hold_us);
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
    // The SRAM pins change at rising edges of sram_clk, so the access launched
    // at the last one before the reset still reaches the SRAM half a cycle later
    if (domain == "sram")
      @(posedge dut.sram_clk);
    sram_accesses = sram0.reads + sram0.writes + sram1.reads + sram1.writes;
    #(hold_us * 1us - 500ns);
    bridge.send_command({8'h5A, 4'h2, 4'h0, ID}, 32'h0);
    #500ns;
    case (domain)
      "rx0":    begin @(negedge dut.rx0_clk);        release dut.rx0_reset;    end
      "rx1":    begin @(negedge dut.rx1_clk);        release dut.rx1_reset;    end
      "core":   begin @(negedge dut.core_clk);       release dut.core_reset;   end
      "sram":   begin @(negedge dut.sram_clk);       release dut.sram_reset;   end
      "bridge": begin @(negedge dut.bridge_pll_clk); release dut.bridge_reset; end
      "reg":    begin @(negedge dut.reg_clk);        release dut.reg_reset;    end
    endcase
    if (domain == "bridge" && bridge.words_read != bridge_reads)
      fail($sformatf("the bridge interface read %0d words while in reset", bridge.words_read - bridge_reads));
    if (domain == "sram" && sram0.reads + sram0.writes + sram1.reads + sram1.writes != sram_accesses)
      fail("the SRAMs were accessed while the sram domain was in reset");
    host_read(ID, value, 50);
    if (value !== ID_VALUE)
      fail($sformatf("ID read after the %s reset gave %h", domain, value));
  endtask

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

  function automatic longint frames_started(input int p);
    return p == 0 ? emulator0.frames_started : emulator1.frames_started;
  endfunction

  // END OF TEST
  // Wait for the emulators' last frames to be committed, flush, drain the
  // ring and acknowledge everything.
  task automatic drain_and_flush(input int limit_us);
    time start;
    logic [31:0] written, value, settled_written;
    bit settled;
    longint unsigned cycle, done_cycle;

    // The drain runs at the bridge's rate whatever the scenario set
    bridge.rate_numerator     = 11;
    bridge.rate_denominator   = 16;
    bridge.txe_stall_permille = 0;

    start = $time;
    for (int p = 0; p < 2; p++) begin
      cycle = 0;
      while (cycle != tb_emulator_last_cycle(p)) begin
        read_last_cycle(p, cycle);
        if (cycle == tb_emulator_last_cycle(p))
          break;
        #5us;
        if ($time - start > limit_us * 1us) begin
          fail($sformatf("port %0d last committed cycle %h, the emulator's last %h", p, cycle,
                         tb_emulator_last_cycle(p)));
          break;
        end
      end
    end

    host_write(CONTROL, 32'h13);
    start = $time;
    while (tb_host_flush_done(0, done_cycle) == 0 || tb_host_flush_done(1, done_cycle) == 0) begin
      #2us;
      if ($time - start > limit_us * 1us) begin
        fail("no FLUSH_DONE for both ports");
        break;
      end
    end

    // FLUSH_DONE comes ahead of the pages that the pass closed, and the flush
    // reader copies one page in about 2 us. The stager is taken to be empty
    // once every page written has arrived and been acknowledged, so the ring
    // has room, and no page was written in the 10 us after.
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
    int    expected_epochs;
    bit    flushed;
    bit    ring_full_seen;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test))         test = "sparse";
    if (!$value$plusargs("frames=%d", frames))     frames = 1000;
    if (!$value$plusargs("seed=%d", seed))         seed = 1;
    if (!$value$plusargs("corner=%s", corner))     corner = seed % 2 ? "max" : "min";
    if (!$value$plusargs("dump=%s", dump))         dump = "";
    no_stall = $test$plusargs("no_stall");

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
    if ($value$plusargs("file0=%s", file0)) begin
      if (tb_emulator_file(0, file0, frames) < 0)
        $fatal(1, "cannot use the frame file %s", file0);
    end else
      tb_emulator_generator(0, activity, fraction, longint'(seed), 64'h100, frames);
    tb_emulator_generator(1, activity1, fraction1, longint'(seed) * 31 + 5, 64'h7_0000_0000, frames);
    $display("%s: activity %0d/%0d, fraction %0d/%0d, %0d frames per port, corner %s, seed %0d", test, activity,
             activity1, fraction, fraction1, frames, corner, seed);

    expected_segments = '{1, 1};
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

    // The board must answer the host before anything else
    host_read(ID, value, 50);
    if (value !== ID_VALUE)
      $fatal(1, "%s: FAILED, ID register read gave %h (the core does not answer the host)", test, value);
    host_read(VERSION, value);
    if (value !== 32'h1)
      fail($sformatf("VERSION %h", value));
    host_read(CONTROL, value);
    if (value !== 32'h3)
      fail($sformatf("CONTROL %h after reset", value));

    wait_link(0, 200);
    wait_link(1, 200);
    $display("%0t ps: both ports up", $time);
    emulator0.frames_enabled = 1'b1;
    emulator1.frames_enabled = 1'b1;

    // SCENARIO
    case (test)
      "idle", "sparse", "toggle", "edge", "file": ;
      "stall", "stall_ring": begin
        // Bridge at a tenth of its rate with txe_n stalls. In a short run the
        // flush path stops the emulators, in a long one the full ring does.
        bridge.rate_numerator     = 1;
        bridge.rate_denominator   = 10;
        bridge.txe_stall_permille = 20;
        if (test == "stall_ring") begin
          while (frames_started(0) < frames || frames_started(1) < frames) begin
            #50us;
            host_read(STATUS, value);
            ring_full_seen |= value[4];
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
      default: $fatal(1, "unknown test %s", test);
    endcase

    // Let the emulators run out of frames
    while (frames_started(0) < frames || frames_started(1) < frames)
      #20us;
    #20us;
    drain_and_flush(3000);

    // CHECKS
    for (int p = 0; p < 2; p++) begin
      int expected_drops;
      expected_drops = expected_segments[p] < 0 ? -1 : expected_segments[p] - 1;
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
    $display("%s: frame rate %.3f/%.3f M frames/s from the first frame to the last", test,
             rate_mhz(0), rate_mhz(1));
    errors += tb_check_run(test, int'(flushed), dump);
    errors += sram0.errors + sram1.errors + ecp5_board::errors + bridge.protocol_errors;
    $display("%s: credit drops %0d/%0d, overrun frames %0d/%0d, SRAM writes %0d/%0d reads %0d/%0d",
             test, credit_drops[0], credit_drops[1], emulator0.overrun_frames, emulator1.overrun_frames,
             sram0.writes, sram1.writes, sram0.reads, sram1.reads);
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
    $fatal(1, "%s: FAILED, simulated time limit of %0d us", test, limit_us);
  end

endmodule
