// Cable-level testbench: emulators, ECP5 gearing models, receive ports and link monitors.
`timescale 1ps / 1ps

module tb_cable;

  import "DPI-C" function void tb_emulator_generator(input int port, input int activity, input int fraction,
                                                     input longint seed, input longint first_cycle,
                                                     input longint frames);
  import "DPI-C" function int tb_cable_pair(input int port, input longint unsigned cycle, input int gap,
                                            input int index, input longint unsigned low,
                                            input longint unsigned high);
  import "DPI-C" function int tb_cable_check(input string label);
  import "DPI-C" function void tb_check_risk(input int port, input longint unsigned from_ps,
                                             input longint unsigned to_ps);
  import "DPI-C" function void tb_check_expect(input int port, input int segments, input int epochs);

  // CLOCKS AND RESET
  logic core_clk    = 1'b0;
  logic board_reset = 1'b1;

  always #5000 core_clk = !core_clk;

  // CABLES
  logic [1:0]        pad_clk;
  logic [1:0][15:0]  pad_lane;
  logic [1:0]        pad_credit;
  logic [1:0]        pad_link;
  logic [1:0]        rx_clk;
  logic [1:0]        rx_clock_probe;
  logic [1:0][63:0]  lane_data;
  logic [1:0][15:0]  delay_load_n, delay_move, delay_direction, delay_cflag;
  logic [1:0]        eclk_stop, clkdiv_reset, monitor_rx_reset;
  logic [1:0]        rx_reset, rx_fifo_reset;
  logic [1:0]        credit, link;
  logic [1:0]        symbol_toggle, check_fail_toggle, status_training, status_aligned, status_locked;
  logic [1:0]        train_timeout;
  logic [1:0]        pair_valid, pair_ready;
  logic [1:0][127:0] pair_data;
  logic [1:0][4:0]   pair_index;
  logic [1:0][47:0]  frame_cycle;
  logic [1:0]        frame_gap;
  logic [1:0][4:0]   level;
  logic              core_reset;

  reset_sync core_reset_sync (
    .clk         (core_clk),
    .async_reset (board_reset),
    .reset       (core_reset)
  );

  emulator #(.PORT(0), .NAME("emulator0")) emulator0 (
    .clock (pad_clk[0]), .lane (pad_lane[0]), .credit (pad_credit[0]), .link (pad_link[0]));
  emulator #(.PORT(1), .NAME("emulator1")) emulator1 (
    .clock (pad_clk[1]), .lane (pad_lane[1]), .credit (pad_credit[1]), .link (pad_link[1]));

  for (genvar p = 0; p < 2; p++) begin : gen_port
    cable_io io (
      .core_clk        (core_clk),
      .pad_clk         (pad_clk[p]),
      .pad_lane        (pad_lane[p]),
      .pad_credit      (pad_credit[p]),
      .pad_link        (pad_link[p]),
      .eclk_stop       (eclk_stop[p]),
      .clkdiv_reset    (clkdiv_reset[p]),
      .rx_eclk         (),
      .rx_clk          (rx_clk[p]),
      .rx_clock_probe  (rx_clock_probe[p]),
      .lane_data       (lane_data[p]),
      .delay_load_n    (delay_load_n[p]),
      .delay_move      (delay_move[p]),
      .delay_direction (delay_direction[p]),
      .delay_cflag     (delay_cflag[p]),
      .credit          (credit[p]),
      .link            (link[p])
    );

    reset_sync rx_reset_sync (
      .clk         (rx_clk[p]),
      .async_reset (board_reset || monitor_rx_reset[p]),
      .reset       (rx_reset[p])
    );

    reset_sync rx_fifo_reset_sync (
      .clk         (rx_clk[p]),
      .async_reset (board_reset),
      .reset       (rx_fifo_reset[p])
    );

    rx_port receiver (
      .rx_clk            (rx_clk[p]),
      .rx_reset          (rx_reset[p]),
      .rx_fifo_reset     (rx_fifo_reset[p]),
      .core_clk          (core_clk),
      .core_reset        (core_reset),
      .core_fifo_reset   (core_reset),
      .flush_mark        (1'b0),
      .flush_frames_due  (),
      .lane_data         (lane_data[p]),
      .delay_load_n      (delay_load_n[p]),
      .delay_move        (delay_move[p]),
      .delay_direction   (delay_direction[p]),
      .delay_cflag       (delay_cflag[p]),
      .symbol_toggle     (symbol_toggle[p]),
      .check_fail_toggle (check_fail_toggle[p]),
      .status_training   (status_training[p]),
      .status_aligned    (status_aligned[p]),
      .status_locked     (status_locked[p]),
      .train_timeout     (train_timeout[p]),
      .pair_valid        (pair_valid[p]),
      .pair_ready        (pair_ready[p]),
      .pair_data         (pair_data[p]),
      .pair_index        (pair_index[p]),
      .frame_cycle       (frame_cycle[p]),
      .frame_gap         (frame_gap[p]),
      .level             (level[p])
    );
  end

  link_control link_control (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .port_enable        (2'b11),
    .rx_clock_probe     (rx_clock_probe),
    .symbol_toggle      (symbol_toggle),
    .check_fail_toggle  (check_fail_toggle),
    .rx_aligned         (status_aligned),
    .rx_reset           (monitor_rx_reset),
    .clkdiv_reset       (clkdiv_reset),
    .eclk_stop          (eclk_stop),
    .frame_committed    (2'b00),
    .last_commit_cycle  ('0),
    .level              (level),
    .credit             (credit),
    .link               (link),
    .event_valid        (),
    .event_ready        (1'b1),
    .event_port         (),
    .event_kind         (),
    .event_cause        (),
    .event_cycle        (),
    .event_payload      (),
    .port_up            (),
    .port_training      (),
    .frames             (),
    .check_errors       (),
    .link_losses        (),
    .stall_microseconds ()
  );

  // CORE SIDE
  // Pairs are taken at random with a chance of ready_percent per cycle.
  int ready_percent [2] = '{100, 100};
  int pair_errors = 0;

  // A plant (+plant=pair or +plant=missing) shows that the pair checks fail
  string  plant = "";
  longint pairs_read = 0;

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pair_valid[p] && pair_ready[p] && !core_reset) begin
        logic [127:0] data;
        data = pair_data[p];
        pairs_read++;
        if (plant == "pair" && pairs_read == 5000)
          data[77] = !data[77];
        if (!(plant == "missing" && pairs_read >= 6400 && pairs_read < 6400 + 64))
          pair_errors += tb_cable_pair(p, frame_cycle[p], int'(frame_gap[p]), int'(pair_index[p]),
                                       data[63:0], data[127:64]);
      end
      pair_ready[p] <= $urandom_range(99) < ready_percent[p];
    end
  end

  // The credit rule keeps at most 15 of the 16 skid frames in use
  int level_max [2] = '{0, 0};

  always @(posedge core_clk)
    for (int p = 0; p < 2; p++)
      if (int'(level[p]) > level_max[p])
        level_max[p] = int'(level[p]);

  // LINK WATCH
  // Time of every link-status drop at the board pins, per port.
  longint link_drops [2] = '{0, 0};
  time    last_drop  [2] = '{0, 0};
  logic [1:0] link_last = '0;
  longint credit_low_ps [2] = '{0, 0};

  always @(pad_link[0] or pad_link[1]) begin
    for (int p = 0; p < 2; p++) begin
      if (link_last[p] && !pad_link[p]) begin
        link_drops[p]++;
        last_drop[p] = $time;
        $display("%0t ps: port %0d link-status dropped", $time, p);
      end
      if (!link_last[p] && pad_link[p])
        $display("%0t ps: port %0d link-status up", $time, p);
    end
    link_last = pad_link;
  end

  // SCENARIO HELPERS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ps ERROR %s", $time, message);
  endfunction

  task automatic wait_link(input int p, input int limit_us);
    time start;
    start = $time;
    while (!pad_link[p]) begin
      #1us;
      if ($time - start > limit_us * 1us) begin
        fail($sformatf("port %0d link-status not up within %0d us", p, limit_us));
        return;
      end
    end
  endtask

  // Fault on one port, its detection time at the link-status pin, recovery.
  task automatic fault(input int p, input string kind, input int hold_us);
    time    start;
    longint drops;
    drops = link_drops[p];
    start = $time;
    case (kind)
      "pull":    begin emulator(p, 1, 1); end
      "chatter": begin emulator(p, 2, 2); end
      "dead":    begin emulator(p, 1, 0); end
      "crc":     if (p == 0) emulator0.corrupt_next = 1'b1; else emulator1.corrupt_next = 1'b1;
      "jump":    if (p == 0) emulator0.jump_next = 5; else emulator1.jump_next = 5;
      "stuck":   if (p == 0) begin emulator0.stuck_mask = 16'h0100; emulator0.stuck_value = '0; end
                 else begin emulator1.stuck_mask = 16'h0100; emulator1.stuck_value = '0; end
      default:   $fatal(1, "unknown fault %s", kind);
    endcase
    while (link_drops[p] == drops && $time - start < 20us)
      #10ns;
    if (link_drops[p] == drops)
      fail($sformatf("port %0d: %s not detected within 20 us", p, kind));
    else begin
      $display("DETECT port %0d %s: link-status low %0d ns after the fault", p, kind, (last_drop[p] - start) / 1000);
      // Frame faults are timed from the fault's frame, which may start a frame time later
      if (last_drop[p] - start > (plant == "detect" ? 1ns : 10us))
        fail($sformatf("port %0d: %s detected after %0d ns, over 10 us", p, kind, (last_drop[p] - start) / 1000));
      // The interface gives 2.1 us; a frame fault waits up to a frame period for its frame
      if (last_drop[p] - start > (kind inside {"crc", "jump", "stuck"} ? 3100ns : 2100ns))
        fail($sformatf("port %0d: %s detected after %0d ns, beyond the interface's figure", p, kind,
                       (last_drop[p] - start) / 1000));
    end
    #(hold_us * 1us);
    emulator(p, 0, 0);
    if (p == 0) emulator0.stuck_mask = '0; else emulator1.stuck_mask = '0;
    wait_link(p, 200);
    tb_check_risk(p, longint'(start) - 2_000_000, longint'($time) + 2_000_000);
  endtask

  task automatic emulator(input int p, input int lanes, input int clock);
    if (p == 0) begin
      emulator0.lanes_mode = lanes;
      emulator0.clock_mode = clock;
    end else begin
      emulator1.lanes_mode = lanes;
      emulator1.clock_mode = clock;
    end
  endtask

  // SEQUENCE
  initial begin
    string test;
    int    frames;
    int    seed;
    int    faults;
    if (!$value$plusargs("test=%s", test))
      test = "traffic";
    if (!$value$plusargs("frames=%d", frames))
      frames = 600;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("plant=%s", plant))
      plant = "";

    // Skew up to 2 UI, random clock phase, clocks off nominal and drifting
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 16; i++) begin
        if (p == 0) emulator0.skew_ps[i] = int'($urandom_range(3333));
        else        emulator1.skew_ps[i] = int'($urandom_range(3333));
      end
    emulator0.base_ps   = int'($urandom_range(1666));
    emulator1.base_ps   = int'($urandom_range(1666));
    emulator0.ppm       = 150.0;
    emulator1.ppm       = -120.0;
    emulator0.drift_ppm = 50.0;
    emulator1.drift_ppm = 80.0;
    tb_emulator_generator(0, 1, 1 << 16, longint'(seed), 64'h1000, frames);
    tb_emulator_generator(1, 3, 1 << 14, longint'(seed) + 7, 64'h2_0000_0000, frames);
    emulator0.frames_enabled = 1'b1;
    emulator1.frames_enabled = 1'b1;

    #2us board_reset = 1'b0;
    wait_link(0, 200);
    wait_link(1, 200);
    $display("%0t ps: both ports up", $time);

    faults = 0;
    if (test == "traffic") begin
      // Core side slow at times, so credit drops and the overrun is used
      #100us;
      ready_percent = '{5, 100};
      #150us;
      ready_percent = '{100, 100};
    end else if (test == "faults") begin
      #40us fault(0, "pull", 5);
      #40us fault(0, "dead", 5);
      #40us fault(0, "chatter", 5);
      #40us fault(0, "crc", 0);
      #40us fault(0, "jump", 0);
      #40us fault(0, "stuck", 3);
      faults = 6;
    end else
      $fatal(1, "unknown test %s", test);

    // Wait for the emulators to run out of frames and the skids to drain
    while (emulator0.frames_started < frames || emulator1.frames_started < frames)
      #10us;
    #20us;
    tb_check_expect(0, faults + 1, -1);
    tb_check_expect(1, 1, -1);
    errors += tb_cable_check(test);
    errors += pair_errors > 0 ? 1 : 0;
    errors += ecp5_board::errors;
    if (link_drops[1] != 0)
      fail("port 1 lost its link");
    $display("port 0: %0d overrun frames, %0d stall beats; port 1: %0d overrun frames",
             emulator0.overrun_frames, emulator0.stall_beats, emulator1.overrun_frames);
    $display("skid level at most %0d/%0d frames", level_max[0], level_max[1]);
    if (level_max[0] > 15 || level_max[1] > 15)
      fail("more than 15 skid frames in use");
    if (test == "traffic" && emulator0.overrun_frames == 0)
      fail("credit never held port 0");
    if (errors != 0)
      $fatal(1, "tb_cable %s: FAILED with %0d errors", test, errors);
    $display("tb_cable %s: PASSED", test);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_cable: simulation time limit");
  end

endmodule
