// Unit testbench of the clock status counters and the lane figure copy, with a receiver on port 0.
`timescale 1ps / 1ps

module status_tb;

  localparam logic [15:0] TRAIN       = 16'hF0A6;
  localparam int          GATE        = 50000;
  localparam int          REG_HALF    = 10000;   // 50 MHz
  localparam int          RX0_HALF    = 3333;    // 150.015 MHz
  localparam int          RX1_HALF    = 3650;    // 136.986 MHz
  localparam int          TOLERANCE   = 16;      // kHz, one probe edge

  // CLOCKS
  // Each measured clock can be stopped; it then holds its level.
  logic reg_clk    = 1'b0;
  logic rx_clk     = 1'b0;
  logic rx1_clk    = 1'b0;
  logic bridge_clk = 1'b0;
  bit   running [3] = '{1, 1, 1};            // rx0, rx1, bridge
  int   bridge_half = 5000;                  // 100 MHz

  always #(REG_HALF) reg_clk = !reg_clk;

  initial forever begin
    #(RX0_HALF);
    if (running[0])
      rx_clk = !rx_clk;
  end

  initial begin
    #1234;
    forever begin
      #(RX1_HALF);
      if (running[1])
        rx1_clk = !rx1_clk;
    end
  end

  initial begin
    #777;
    forever begin
      #(bridge_half);
      if (running[2])
        bridge_clk = !bridge_clk;
    end
  end

  // Dividers by 16 that are never reset, as in the cable and bridge units
  logic [3:0] rx0_divider    = '0;
  logic [3:0] rx1_divider    = '0;
  logic [3:0] bridge_divider = '0;

  always @(posedge rx_clk)     rx0_divider    <= rx0_divider + 4'd1;
  always @(posedge rx1_clk)    rx1_divider    <= rx1_divider + 4'd1;
  always @(posedge bridge_clk) bridge_divider <= bridge_divider + 4'd1;

  // DEVICES
  logic        rx_reset      = 1'b0;
  logic        rx_fifo_reset = 1'b0;
  logic        reg_reset     = 1'b0;
  logic [63:0] lane_data     = '0;
  logic [15:0] delay_load_n;
  logic [15:0] delay_move;
  logic [15:0] delay_direction;
  logic [15:0] delay_cflag;
  logic [15:0][23:0] held0;
  logic        toggle0;

  cable_receiver receiver (
    .rx_clk            (rx_clk),
    .rx_reset          (rx_reset),
    .rx_fifo_reset     (rx_fifo_reset),
    .lane_data         (lane_data),
    .delay_load_n      (delay_load_n),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .delay_cflag       (delay_cflag),
    .beat_valid        (),
    .beat_index        (),
    .beat_data         (),
    .frame_cycle       (),
    .frame_commit      (),
    .frame_space       (1'b1),
    .symbol_toggle     (),
    .check_fail_toggle (),
    .status_training   (),
    .status_aligned    (),
    .status_locked     (),
    .train_timeout     (),
    .lane_figures      (held0),
    .figures_toggle    (toggle0)
  );

  // Port 1 is a stand-in that writes its holding register and toggles one
  // cycle later, as a receiver does.
  logic [15:0][23:0] held1   = '0;
  logic              toggle1 = 1'b0;

  logic [1:0][15:0][31:0] lane_figures;

  lane_figure_copy copy (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .figures_toggle ({toggle1, toggle0}),
    .figures_held   ({held1, held0}),
    .lane_figures   (lane_figures)
  );

  logic             system_locked       = 1'b0;
  logic             bridge_locked       = 1'b0;
  logic             bridge_clock_absent = 1'b1;
  logic             system_pll_locked;
  logic             deskew_pll_locked;
  logic             bridge_clock_present;
  logic             frequency_valid;
  logic [1:0][31:0] cable_frequency;
  logic [31:0]      bridge_frequency;

  clock_status status (
    .reg_clk              (reg_clk),
    .reg_reset            (reg_reset),
    .system_locked        (system_locked),
    .bridge_locked        (bridge_locked),
    .bridge_clock_absent  (bridge_clock_absent),
    .rx_clock_probe       ({rx1_divider[3], rx0_divider[3]}),
    .bridge_clock_probe   (bridge_divider[3]),
    .system_pll_locked    (system_pll_locked),
    .deskew_pll_locked    (deskew_pll_locked),
    .bridge_clock_present (bridge_clock_present),
    .frequency_valid      (frequency_valid),
    .cable_frequency      (cable_frequency),
    .bridge_frequency     (bridge_frequency)
  );

  // CHECK HELPERS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20)
      $fatal(1, "status_tb: too many errors");
  endfunction

  // LANE MODEL
  // Lane i arrives lane_bits[i] bits late and gives stable samples only at
  // taps eye_low[i] to eye_high[i]; at every other tap each sample is random,
  // so the eye scan sees exactly that run.
  int          lane_bits [16];
  int          eye_low [16];
  int          eye_high [16];
  int          tap [16];
  logic [15:0] move_last   = '0;
  logic [63:0] history [16];
  int          train_phase = 0;

  always_comb
    for (int i = 0; i < 16; i++)
      delay_cflag[i] = delay_direction[i] ? tap[i] == 0 : tap[i] == 127;

  always @(posedge rx_clk) begin
    logic [3:0]  nibble;
    logic [63:0] sampled;
    for (int i = 0; i < 16; i++) begin
      if (!delay_load_n[i])
        tap[i] = 0;
      else if (delay_move[i] && !move_last[i] && tap[i] < 127)
        tap[i] = tap[i] + 1;
    end
    move_last <= delay_move;
    nibble      = TRAIN[4*train_phase +: 4];
    train_phase = (train_phase + 1) % 4;
    for (int i = 0; i < 16; i++) begin
      history[i] = {history[i][59:0], nibble[0], nibble[1], nibble[2], nibble[3]};
      for (int q = 0; q < 4; q++)
        sampled[4*i+q] = tap[i] >= eye_low[i] && tap[i] <= eye_high[i] ? history[i][3-q+lane_bits[i]]
                                                                        : 1'($urandom);
    end
    lane_data <= sampled;
  end

  // Every lane gets an eye width it did not have in the last training, so
  // a copy that mixes two trainings differs from both.
  task automatic place_lanes();
    int first;
    first = int'($urandom % 4);
    for (int i = 0; i < 16; i++) begin
      int width;
      do
        width = 8 + int'($urandom % 60);
      while (width == eye_high[i] - eye_low[i] + 1);
      eye_low[i]   = int'($urandom % (128 - width));
      eye_high[i]  = eye_low[i] + width - 1;
      lane_bits[i] = first + int'($urandom % 7);
    end
  endtask

  // PORT 0 FIGURES AGAINST THE MODEL
  // Eye width and tap follow from the eye; the deskew delays must line the
  // lanes up, and the rotation must move with the bits on the cable and
  // keep the delay's bit slip.
  task automatic check_model(input logic [15:0][31:0] figures, input string when);
    int total;
    int rotation_sum;
    int delay_least;
    total        = -1;
    rotation_sum = -1;
    delay_least  = 16;
    for (int i = 0; i < 16; i++) begin
      int width;
      int delay;
      int rotation;
      width    = eye_high[i] - eye_low[i] + 1;
      delay    = int'(figures[i][19:16]);
      rotation = int'(figures[i][23:20]);
      if (figures[i][31:24] != 8'h80 || figures[i][15] != 1'b0)
        fail($sformatf("%s: lane %0d figure %08h has a bad valid or zero bit", when, i, figures[i]));
      if (int'(figures[i][7:0]) != width || int'(figures[i][14:8]) != eye_high[i] - width / 2)
        fail($sformatf("%s: lane %0d eye %0d taps at tap %0d, the model has %0d taps centred at %0d", when, i,
                       figures[i][7:0], figures[i][14:8], width, eye_high[i] - width / 2));
      if (total >= 0 && lane_bits[i] + delay != total)
        fail($sformatf("%s: lane %0d delayed %0d bits with %0d on the cable, others total %0d", when, i,
                       delay, lane_bits[i], total));
      if (rotation_sum >= 0 && (rotation + lane_bits[i]) % 16 != rotation_sum)
        fail($sformatf("%s: lane %0d rotation %0d with %0d bits on the cable", when, i, rotation,
                       lane_bits[i]));
      if (rotation % 4 != delay % 4)
        fail($sformatf("%s: lane %0d rotation %0d against delay %0d", when, i, rotation, delay));
      total        = lane_bits[i] + delay;
      rotation_sum = (rotation + lane_bits[i]) % 16;
      delay_least  = delay < delay_least ? delay : delay_least;
    end
    if (delay_least > 3)
      fail($sformatf("%s: the latest lane is delayed %0d bits", when, delay_least));
  endtask

  // COPY CHECK
  // A toggle change sampled at a reg_clk edge out of the reg reset must
  // bring its holding register into the copy within five cycles, with the
  // valid bit, since the synchroniser and edge flop have no reset. A change
  // sampled in the last two edges of the reset may still be copied, and an
  // earlier one never is. The copy never changes at another time, and it is
  // clear during a reg reset and after it until the next toggle change.
  logic [1:0]             toggle_sampled;
  logic [1:0][15:0][31:0] copy_last;
  logic [1:0][15:0][31:0] copy_expected;
  int                     copy_window [2] = '{-1, -1};
  bit                     copy_optional [2] = '{0, 0};
  int                     reset_change [2] = '{-1, -1};   // reset edges left in which a change stays pending
  int                     copies [2] = '{0, 0};
  bit                     model_due = 0;
  int                     model_checks = 0;

  // Edges the DUT has taken since the end of the reg reset, as seen by
  // every check below in the same time step
  int reg_edges = 0;

  always @(posedge reg_clk)
    reg_edges <= reg_reset ? 0 : reg_edges + 1;

  always @(posedge reg_clk) begin
    logic [1:0] toggle;
    toggle = {toggle1, toggle0};
    if (reg_reset) begin
      if (lane_figures != '0)
        fail("lane figure copy not clear in the reg reset");
      copy_window = '{-1, -1};
      for (int p = 0; p < 2; p++) begin
        if (toggle[p] != toggle_sampled[p]) begin
          reset_change[p] = 2;
          for (int lane = 0; lane < 16; lane++)
            copy_expected[p][lane] = {8'h80, p == 0 ? held0[lane] : held1[lane]};
        end else if (reset_change[p] >= 0) begin
          reset_change[p]--;
        end
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (reset_change[p] >= 0) begin
          copy_window[p]   = 5;
          copy_optional[p] = 1;
          reset_change[p]  = -1;
        end
        if (toggle[p] != toggle_sampled[p]) begin
          copy_window[p]   = 5;
          copy_optional[p] = 0;
          for (int lane = 0; lane < 16; lane++)
            copy_expected[p][lane] = {8'h80, p == 0 ? held0[lane] : held1[lane]};
        end
        if (lane_figures[p] != copy_last[p] && copy_window[p] < 0)
          fail($sformatf("port %0d copy changed without a toggle change", p));
        if (copy_window[p] >= 0) begin
          if (lane_figures[p] == copy_expected[p] && lane_figures[p] != copy_last[p]) begin
            copies[p]++;
            copy_window[p] = -1;
            if (p == 0 && model_due) begin
              model_checks++;
              check_model(lane_figures[0], "copy");
              model_due = 0;
            end
          end else if (copy_window[p] == 0) begin
            if (!copy_optional[p])
              fail($sformatf("port %0d copy not taken after its toggle changed at edge %0d after the reg reset",
                             p, reg_edges - 5));
            copy_window[p] = -1;
          end else begin
            copy_window[p]--;
          end
        end
      end
    end
    toggle_sampled = toggle;
    copy_last      = lane_figures;
  end

  // FREQUENCY CHECK
  // Gates start at the end of the reg reset, so a gate's figure is out
  // after every GATE edges. A clock that ran, or stood,
  // through a whole gate and the cycles before it must read its frequency
  // within one probe edge, or 0.
  int          nominal [3] = '{150015, 136986, 100000};
  int          change_edge [3] = '{0, 0, 0};
  bit          running_last [3] = '{1, 1, 1};
  int          nominal_last [3] = '{150015, 136986, 100000};
  logic [31:0] frequency_last [3];
  int          gate_checks = 0;
  int          stopped_checks = 0;

  always @(posedge reg_clk) begin
    logic [31:0] frequency [3];
    frequency = '{cable_frequency[0], cable_frequency[1], bridge_frequency};
    for (int c = 0; c < 3; c++)
      if (running[c] != running_last[c] || nominal[c] != nominal_last[c]) begin
        change_edge[c]  = reg_edges;
        running_last[c] = running[c];
        nominal_last[c] = nominal[c];
      end
    if (reg_reset) begin
      for (int c = 0; c < 3; c++) begin
        change_edge[c] = -GATE;
        if (frequency[c] != 0)
          fail($sformatf("clock %0d frequency %0d in the reg reset", c, frequency[c]));
      end
      if (frequency_valid)
        fail("frequency valid in the reg reset");
    end else begin
      if (frequency_valid !== (reg_edges >= GATE))
        fail($sformatf("frequency valid %b at edge %0d after the reg reset", frequency_valid, reg_edges));
      for (int c = 0; c < 3; c++) begin
        if (frequency[c] != frequency_last[c] && (reg_edges == 0 || reg_edges % GATE != 0))
          fail($sformatf("clock %0d frequency changed at edge %0d, off a gate end", c, reg_edges));
        if (reg_edges > 0 && reg_edges % GATE == 0 && change_edge[c] < reg_edges - GATE - 5) begin
          if (running[c]) begin
            gate_checks++;
            if (frequency[c] > nominal[c] + TOLERANCE || frequency[c] + TOLERANCE < nominal[c])
              fail($sformatf("clock %0d reads %0d kHz, runs at %0d", c, frequency[c], nominal[c]));
          end else begin
            stopped_checks++;
            if (frequency[c] != 0)
              fail($sformatf("clock %0d stopped for a whole gate reads %0d kHz", c, frequency[c]));
          end
        end
      end
    end
    frequency_last = frequency;
  end

  // LOCKS AND PRESENCE
  // Each bit follows its source through two flops, so three reg_clk edges
  // after a change it must show the new level.
  logic [2:0] source_last;
  int         source_age = 0;
  int         status_checks = 0;

  always @(posedge reg_clk) begin
    logic [2:0] source;
    source = {!bridge_clock_absent, bridge_locked, system_locked};
    source_age = source == source_last ? source_age + 1 : 0;
    if (!reg_reset && reg_edges > 3 && source_age >= 3) begin
      status_checks++;
      if ({bridge_clock_present, deskew_pll_locked, system_pll_locked} != source)
        fail($sformatf("clock status %b, sources %b", {bridge_clock_present, deskew_pll_locked,
                                                       system_pll_locked}, source));
    end
    source_last = source;
  end

  initial forever begin
    #(200_000 + int'($urandom % 2_000_000));
    case ($urandom % 3)
      0: system_locked = !system_locked;
      1: bridge_locked = !bridge_locked;
      default: bridge_clock_absent = !bridge_clock_absent;
    endcase
  end

  // SEQUENCE
  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Start a training on new lanes and wait until the receiver is three
  // beats from the end of VERIFY, then offset more cycles. The receiver
  // enters ALIGNED three edges later and writes its holding register three
  // edges after that.
  task automatic train(input int offset);
    int guard;
    guard = 0;
    place_lanes();
    @(posedge rx_clk) rx_reset <= 1'b0;
    while (!(receiver.state == receiver.VERIFY && receiver.timer == 6'd0 && receiver.verify_count == 5'd3)) begin
      @(posedge rx_clk);
      guard++;
      if (guard > 20000)
        $fatal(1, "status_tb: receiver did not align");
    end
    model_due = 1;
    wait_rx(offset);
  endtask

  task automatic receive_reset(input int cycles);
    @(posedge rx_clk) rx_reset <= 1'b1;
    wait_rx(cycles);
  endtask

  // Toggle of port 1's stand-in, which runs on its own clock
  task automatic port1_capture();
    @(posedge rx1_clk);
    for (int lane = 0; lane < 16; lane++)
      held1[lane] <= 24'($urandom);
    @(posedge rx1_clk) toggle1 <= !toggle1;
  endtask

  task automatic check_clear(input string when);
    if (lane_figures != '0)
      fail($sformatf("lane figure copy not clear %s", when));
  endtask

  // The reg reset changes between edges, so that every check sees it
  // together with its effect
  task automatic reg_reset_pulse();
    @(negedge reg_clk) reg_reset <= 1'b1;
    wait_reg(4);
    check_clear("in the reg reset");
    @(negedge reg_clk) reg_reset <= 1'b0;
  endtask

  initial begin
    logic [15:0][23:0] held_before;
    bit                cut_seen;
    bit                whole_seen;
    int                copies_before;

    // Power-up
    #1;
    rx_reset      = 1'b1;
    rx_fifo_reset = 1'b1;
    reg_reset     = 1'b1;
    wait_reg(5);
    @(posedge rx_clk) rx_fifo_reset <= 1'b0;
    @(negedge reg_clk) reg_reset <= 1'b0;
    wait_rx(20);
    check_clear("after power-up");

    // First training, then port 1
    train(40);
    receive_reset(30);
    port1_capture();
    wait_reg(20);
    if (copies[0] != 1 || copies[1] != 1)
      fail($sformatf("%0d and %0d copies after the first captures", copies[0], copies[1]));
    $display("%0t first training copied", $time);

    // RECEIVE RESET DURING CAPTURE
    // The reset falls from two cycles before ALIGNED to four cycles into
    // it, so it cuts the capture or lets it through; either way the copy must hold exactly one
    // training and the holding register must survive the reset.
    cut_seen   = 0;
    whole_seen = 0;
    for (int offset = 0; offset < 7; offset++) begin
      copies_before = copies[0];
      held_before   = held0;
      train(offset);
      receive_reset(60);
      wait_reg(10);
      if (copies[0] == copies_before) begin
        cut_seen  = 1;
        model_due = 0;
        if (held0 != held_before)
          fail($sformatf("offset %0d: holding register changed without a toggle", offset));
      end else begin
        whole_seen = 1;
      end
      for (int lane = 0; lane < 16; lane++)
        if (lane_figures[0][lane] != {8'h80, held0[lane]})
          fail($sformatf("offset %0d: lane %0d copy %08h, holding register %06h after the receive reset",
                         offset, lane, lane_figures[0][lane], held0[lane]));
      $display("%0t receive reset %0d cycles after ALIGNED: capture %s", $time, offset - 2,
               copies[0] == copies_before ? "cut" : "whole");
    end
    if (!cut_seen || !whole_seen)
      fail("the receive resets did not straddle the capture");

    // Whole training after the sweep
    train(40);
    receive_reset(30);
    wait_reg(10);

    // REG RESET
    // Once with the port 0 toggle high and once low; the copies stay clear
    // until the next capture, and the first gate after the reset is whole.
    for (int round = 0; round < 2; round++) begin
      if (toggle0 == 1'(round)) begin
        train(40);
        receive_reset(30);
        wait_reg(10);
      end
      if (round == 0)
        port1_capture();
      wait_reg(10);
      reg_reset_pulse();
      wait_reg(2000);
      check_clear($sformatf("2000 cycles after a reg reset, toggles %b", {toggle1, toggle0}));
      wait (frequency_valid);
      wait_reg(5);
      check_clear("after the first gate since the reg reset");
      copies_before = copies[0];
      train(40);
      receive_reset(30);
      port1_capture();
      wait_reg(20);
      if (copies[0] != copies_before + 1)
        fail("no copy after the training that followed the reg reset");
      $display("%0t reg reset with toggle %b checked", $time, !toggle0);
    end

    // STOPPED CLOCKS
    // Cable 0 stops with its probe low and cable 1 with its probe high; the
    // lane figures stay as they are.
    held_before = held0;
    wait (!rx0_divider[3]);
    running[0] = 0;
    wait (rx1_divider[3]);
    running[1] = 0;
    running[2] = 0;
    wait_reg(2 * GATE + 100);
    if (lane_figures[0][0] != {8'h80, held_before[0]} || held0 != held_before)
      fail("lane figures changed with the receive clock stopped");
    running = '{1, 1, 1};
    wait_reg(2 * GATE + 100);
    $display("%0t stopped clocks checked, reading %0d, %0d and %0d kHz after the restart", $time,
             cable_frequency[0], cable_frequency[1], bridge_frequency);

    // FAST CLOCK
    // The probe synchroniser is good up to 400 MHz; the bridge clock runs
    // at 380 MHz for two whole gates
    bridge_half = 1316;
    nominal[2]  = 1_000_000_000 / (2 * bridge_half);
    wait_reg(3 * GATE);
    $display("%0t bridge clock of %0d kHz reads %0d kHz", $time, nominal[2], bridge_frequency);
    bridge_half = 5000;
    nominal[2]  = 100000;
    wait_reg(2 * GATE + 100);

    // TOGGLE AROUND THE END OF A REG RESET
    // Port 1's stand-in changes its toggle from five reg_clk cycles before
    // the reset ends to three after it. A training that ends once the reset
    // is over must be copied, one whose change has crossed during the reset
    // must not.
    for (int offset = -5; offset <= 3; offset++) begin
      copies_before = copies[1];
      for (int cycle = 0; cycle < 12; cycle++) begin
        @(negedge reg_clk);
        if (cycle == 0)
          reg_reset <= 1'b1;
        if (cycle == 6)
          reg_reset <= 1'b0;
        if (cycle == 5 + offset)
          for (int lane = 0; lane < 16; lane++)
            held1[lane] <= 24'($urandom);
        if (cycle == 6 + offset)
          toggle1 <= !toggle1;
      end
      wait_reg(20);
      if (offset >= 0 && copies[1] != copies_before + 1)
        fail($sformatf("toggle changed %0d cycles after a reg reset ended, %0d copies", offset,
                       copies[1] - copies_before));
      if (offset <= -4 && copies[1] != copies_before)
        fail($sformatf("toggle changed %0d cycles before a reg reset ended, copied", -offset));
      $display("%0t toggle %0d cycles from the end of a reg reset: %0d copies", $time, offset,
               copies[1] - copies_before);
    end

    // SUMMARY
    if (gate_checks < 13 || stopped_checks < 3)
      fail($sformatf("only %0d running and %0d stopped gate checks", gate_checks, stopped_checks));
    if (model_checks < 7 || status_checks < 1000)
      fail($sformatf("only %0d model and %0d status checks", model_checks, status_checks));
    $display("status_tb: %0d and %0d copies, %0d checked against the lane model, %0d running and %0d stopped gates, %0d status checks",
             copies[0], copies[1], model_checks, gate_checks, stopped_checks, status_checks);
    if (errors != 0)
      $fatal(1, "status_tb: FAIL, %0d errors", errors);
    $display("status_tb: PASS");
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $fatal(1, "status_tb: time limit");
  end

endmodule
