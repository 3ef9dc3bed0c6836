// Developer testbench of one receive port: emulator lanes, delay lines and a frame checker.
`timescale 1ps / 1ps

module rx_tb;

  localparam int          UI_PS     = 1667;
  localparam int          TAP_PS    = 25;
  localparam int          JITTER_PS = 150;
  localparam logic [15:0] TRAIN     = 16'hF0A6;
  localparam logic [63:0] IDLE      = 64'hA5A5_A5A5_A5A5_A5A5;
  localparam logic [31:0] MARKER    = 32'h3CA5_5AC3;

  // CLOCKS
  // The core clock wanders around 100 MHz so the two domains drift.
  logic rx_clk   = 1'b0;
  logic core_clk = 1'b0;
  int   core_half_ps = 5000;

  always #3333 rx_clk = !rx_clk;

  initial forever begin
    #(core_half_ps) core_clk = !core_clk;
    if (($urandom % 64) == 0)
      core_half_ps = 4900 + int'($urandom % 200);
  end

  // DEVICE
  logic         rx_reset        = 1'b1;
  logic         rx_fifo_reset   = 1'b1;
  logic         core_reset      = 1'b1;
  logic         core_fifo_reset = 1'b1;
  logic [63:0]  lane_data       = '0;
  logic [15:0]  delay_load_n;
  logic [15:0]  delay_move;
  logic [15:0]  delay_direction;
  logic [15:0]  delay_cflag;
  logic         symbol_toggle;
  logic         check_fail_toggle;
  logic         status_training;
  logic         status_aligned;
  logic         status_locked;
  logic         train_timeout;
  logic         pair_valid;
  logic         pair_ready      = 1'b0;
  logic [127:0] pair_data;
  logic [4:0]   pair_index;
  logic [47:0]  frame_cycle;
  logic         frame_gap;
  logic [4:0]   level;
  logic         frame_committed;
  logic [47:0]  last_commit_cycle;
  logic         flush_mark      = 1'b0;
  logic         flush_frames_due;
  logic [15:0][23:0] lane_figures;
  logic         figures_toggle;

  rx_port dut (.*);

  // CHECK HELPERS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20)
      $fatal(1, "rx_tb: too many errors");
  endfunction

  // Byte-wise zlib CRC, written apart from the receiver's matrix form.
  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [63:0] beat);
    logic [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      value ^= {24'h0, beat[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [63:0] payload(input logic [47:0] cycle, input int bank);
    logic [63:0] state;
    state = {cycle, 10'(bank), 6'h15} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int round = 0; round < 2; round++) begin
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      state  = state * 64'h2545_F491_4F6C_DD1D;
    end
    return state;
  endfunction

  initial begin
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    crc = crc_beat(crc, 64'h3837_3635_3433_3231);
    crc ^= 32'h39;
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    if (~crc != 32'hCBF4_3926)
      $fatal(1, "rx_tb: reference CRC gives %08x for the check string", ~crc);
  end

  // DELAY LINES
  int          tap [16];
  logic [15:0] move_last = '0;

  always_comb
    for (int i = 0; i < 16; i++)
      delay_cflag[i] = delay_direction[i] ? tap[i] == 0 : tap[i] == 127;

  // LANE SAMPLING
  // Lane bits are kept newest first; a lane delay of k bits samples k bits
  // further back, and a sample within the jitter of an edge is random.
  int          skew_ps [16];
  int          base_ps;
  logic [63:0] lane_history [16];
  int          stuck_lane = -1;
  logic [63:0] tx_beat = 64'hA5A5_A5A5_A5A5_A5A5;

  task automatic place_lanes();
    base_ps = 200 + int'($urandom % (4 * UI_PS));
    for (int i = 0; i < 16; i++)
      skew_ps[i] = int'($urandom % (2 * UI_PS + 1));
  endtask

  // Lane placement and the trained result, for the log
  logic aligned_last = 1'b0;
  logic [3:0] trained_delay [16];

  for (genvar i = 0; i < 16; i++) begin : gen_probe
    assign trained_delay[i] = {dut.receiver.gen_lane[i].lane_align.beat_delay,
                               dut.receiver.gen_lane[i].lane_align.slip};
  end

  always @(posedge rx_clk) begin
    if (status_aligned && !aligned_last) begin
      string line;
      line = $sformatf("base %0d ps; lane skew/tap/delay:", base_ps);
      for (int i = 0; i < 16; i++)
        line = {line, $sformatf(" %0d/%0d/%0d", skew_ps[i], tap[i], trained_delay[i])};
      $display("%0t %s", $time, line);
    end
    aligned_last <= status_aligned;
  end

  always @(posedge rx_clk) begin
    logic [63:0] sampled;
    for (int i = 0; i < 16; i++) begin
      if (!delay_load_n[i])
        tap[i] = 0;
      else if (delay_move[i] && !move_last[i])
        tap[i] = delay_direction[i] ? (tap[i] > 0 ? tap[i] - 1 : 0) : (tap[i] < 127 ? tap[i] + 1 : 127);
    end
    move_last <= delay_move;
    for (int i = 0; i < 16; i++) begin
      int delay_ps;
      int bits;
      int phase;
      lane_history[i] = {lane_history[i][59:0],
                         tx_beat[4*i], tx_beat[4*i+1], tx_beat[4*i+2], tx_beat[4*i+3]};
      delay_ps = base_ps + skew_ps[i] + TAP_PS * tap[i];
      bits     = delay_ps / UI_PS;
      phase    = delay_ps % UI_PS;
      for (int q = 0; q < 4; q++) begin
        int k;
        k = bits;
        if (phase < JITTER_PS)
          k = bits - int'($urandom % 2);
        else if (phase > UI_PS - JITTER_PS)
          k = bits + int'($urandom % 2);
        sampled[4*i+q] = lane_history[i][3 - q + k];
      end
      if (i == stuck_lane)
        sampled[4*i +: 4] = 4'h0;
    end
    lane_data <= sampled;
  end

  // LANE FIGURES
  // At every alignment the lane model works out what the receiver must
  // report: each lane's widest stable run over the 128 taps and its centre,
  // and bit delays that line the lanes up at the taps chosen. The holding
  // register must show them two cycles after status_aligned is seen and the
  // toggle must follow one cycle later, never at another time. A receive
  // reset near the capture may cancel the load, and then the register must
  // keep the last figures whole and the toggle must stay.
  logic [15:0][23:0] figures_seen;
  logic              toggle_seen;
  logic              figure_aligned_last = 1'b0;
  logic [15:0][23:0] figures_expected;
  logic [15:0][23:0] figures_before;
  int                figure_age = -1;
  int                figure_checks = 0;
  bit                figures_started = 0;
  bit                figure_reset_seen = 0;
  int                figures_kept = 0;

  // The lane placement and delay lines at the alignment, since a receive
  // reset before the check places the lanes again
  int align_base;
  int align_skew [16];
  int align_tap [16];

  function automatic int lane_bits(input int lane, input int lane_tap);
    return (align_base + align_skew[lane] + TAP_PS * lane_tap) / UI_PS;
  endfunction

  function automatic bit tap_stable(input int lane, input int lane_tap);
    int phase;
    phase = (base_ps + skew_ps[lane] + TAP_PS * lane_tap) % UI_PS;
    return phase >= JITTER_PS && phase <= UI_PS - JITTER_PS;
  endfunction

  task automatic expect_figures();
    align_base = base_ps;
    align_skew = skew_ps;
    align_tap  = tap;
    for (int i = 0; i < 16; i++) begin
      int run;
      int widest;
      int widest_end;
      run = 0;
      widest = 0;
      widest_end = 0;
      for (int t = 0; t < 128; t++) begin
        run = tap_stable(i, t) ? run + 1 : 0;
        if (run > widest) begin
          widest     = run;
          widest_end = t;
        end
      end
      figures_expected[i][7:0]   = 8'(widest);
      figures_expected[i][14:8]  = 7'(widest_end - widest / 2);
      figures_expected[i][15]    = 1'b0;
      figures_expected[i][19:16] = trained_delay[i];
      figures_expected[i][23:20] = 4'h0;
    end
  endtask

  // The rotation is not predicted from the model, only its relation to the
  // bit delays: a lane one bit later sees a rotation one lower, and the
  // fabric delay keeps the rotation's bit slip.
  task automatic check_figures();
    int total;
    int rotation_sum;
    int delay_least;
    total        = -1;
    rotation_sum = -1;
    delay_least  = 16;
    for (int i = 0; i < 16; i++) begin
      int bits;
      int delay;
      int rotation;
      bits     = lane_bits(i, int'(lane_figures[i][14:8]));
      delay    = int'(lane_figures[i][19:16]);
      rotation = int'(lane_figures[i][23:20]);
      if (lane_figures[i][7:0] != figures_expected[i][7:0])
        fail($sformatf("lane %0d eye width %0d taps, the model's widest run is %0d", i,
                       lane_figures[i][7:0], figures_expected[i][7:0]));
      if (lane_figures[i][14:8] != figures_expected[i][14:8] || int'(lane_figures[i][14:8]) != align_tap[i])
        fail($sformatf("lane %0d tap %0d, the model's centre is %0d and its delay line is at %0d", i,
                       lane_figures[i][14:8], figures_expected[i][14:8], align_tap[i]));
      if (lane_figures[i][15] != 1'b0)
        fail($sformatf("lane %0d figure bit 15 set", i));
      if (lane_figures[i][19:16] != figures_expected[i][19:16])
        fail($sformatf("lane %0d deskew delay %0d bits, the lane is set to %0d", i,
                       lane_figures[i][19:16], figures_expected[i][19:16]));
      if (total >= 0 && bits + delay != total)
        fail($sformatf("lane %0d deskew delay %0d bits with %0d bits on the cable, other lanes total %0d",
                       i, delay, bits, total));
      if (rotation_sum >= 0 && (rotation + bits) % 16 != rotation_sum)
        fail($sformatf("lane %0d rotation %0d with %0d bits on the cable, other lanes sum to %0d mod 16",
                       i, rotation, bits, rotation_sum));
      if (rotation % 4 != delay % 4)
        fail($sformatf("lane %0d rotation %0d does not match its deskew delay %0d in the bit slip", i,
                       rotation, delay));
      total        = bits + delay;
      rotation_sum = (rotation + bits) % 16;
      delay_least  = delay < delay_least ? delay : delay_least;
    end
    if (delay_least > 3)
      fail($sformatf("the latest lane is delayed %0d bits, more than its bit slip", delay_least));
  endtask

  always @(posedge rx_clk) begin
    if (status_aligned && !figure_aligned_last) begin
      if (figure_age >= 0)
        fail("alignment before the last one's figures were out");
      expect_figures();
      figure_age        = 0;
      figures_before    = lane_figures;
      figure_reset_seen = 0;
    end else if (figure_age >= 0) begin
      figure_age++;
    end
    if (figure_age >= 0 && rx_reset)
      figure_reset_seen = 1;
    if (figures_started && lane_figures != figures_seen && figure_age != 2)
      fail($sformatf("lane figures changed %0d cycles after an alignment", figure_age));
    if (figures_started && figures_toggle != toggle_seen && figure_age != 3)
      fail($sformatf("figure toggle changed %0d cycles after an alignment", figure_age));
    if (figure_age == 3) begin
      if (figures_toggle != toggle_seen) begin
        figure_checks++;
        check_figures();
      end else if (!figure_reset_seen) begin
        fail("figure toggle did not follow the lane figures");
      end else if (lane_figures != figures_before) begin
        fail("lane figures neither old nor new after a receive reset at the capture");
      end else begin
        figures_kept++;
      end
      figure_age = -1;
    end
    figures_seen        = lane_figures;
    toggle_seen         = figures_toggle;
    figures_started     = !rx_fifo_reset;
    figure_aligned_last = status_aligned;
  end

  // LINK MONITOR STAND-IN
  // Brings the link up a while after alignment and resets the receiver on
  // a check failure, a training timeout or a pulled cable.
  longint rx_cycles = 0;
  logic   link_up   = 1'b0;
  logic   link_seen = 1'b0;
  logic [31:0] link_delay = '0;
  logic   fail_last = 1'b0;
  int     reset_timer = 0;
  int     up_timer = 0;
  bit     pull_request = 0;
  int     resets = 0;
  int     fail_events = 0;
  int     timeouts = 0;
  longint reset_times [$];
  bit     reset_replace = 1;
  int     capture_reset_age = -1;    // reset the next alignment this many cycles after it is seen
  int     capture_age = -1;
  logic   capture_aligned_last = 1'b0;
  logic   receiver_aligned;

  assign receiver_aligned = dut.receiver.state == dut.receiver.ALIGNED;

  // One training pass takes about 4,400 cycles; a longer one means a retry.
  int     training_cycles = 0;
  int     longest_training = 0;
  bit     training_stuck = 0;

  always @(posedge rx_clk) begin
    if (rx_reset || status_aligned) begin
      if (!training_stuck && training_cycles > longest_training)
        longest_training = training_cycles;
      if (!training_stuck && training_cycles > 4800)
        fail($sformatf("training took %0d cycles", training_cycles));
      training_cycles = 0;
      training_stuck  = 0;
    end else begin
      training_cycles++;
      if (stuck_lane >= 0)
        training_stuck = 1;
    end
  end

  always @(posedge rx_clk) begin
    bit start;
    rx_cycles++;
    start = pull_request;
    if (check_fail_toggle != fail_last) begin
      fail_events++;
      start = 1;
    end
    fail_last = check_fail_toggle;
    if (train_timeout && !rx_reset) begin
      timeouts++;
      start = 1;
    end
    // Counted from the receiver's first cycle in its aligned state, one
    // cycle ahead of status_aligned, so that age 0 is two cycles before
    // the holding register's load
    if (capture_reset_age >= 0 && receiver_aligned && !capture_aligned_last)
      capture_age = 0;
    else if (capture_age >= 0)
      capture_age++;
    capture_aligned_last = receiver_aligned;
    if (capture_age >= 0 && capture_age == capture_reset_age) begin
      capture_age       = -1;
      capture_reset_age = -1;
      start             = 1;
    end
    if (start && !rx_reset) begin
      pull_request = 0;
      resets++;
      reset_times.push_back(rx_cycles);
      link_up     = 1'b0;
      reset_timer = 30;
      up_timer    = 0;
      rx_reset   <= 1'b1;
      if (reset_replace)
        place_lanes();
    end else if (rx_reset && !rx_fifo_reset && reset_timer > 0) begin
      reset_timer--;
      if (reset_timer == 0)
        rx_reset <= 1'b0;
    end else if (status_aligned && !link_up) begin
      up_timer++;
      if (up_timer == 40)
        link_up = 1'b1;
    end
    link_delay <= {link_delay[30:0], link_up};
    link_seen  <= link_delay[31];
  end

  // CREDIT
  logic         credit = 1'b1;
  logic [127:0] credit_delay = '1;
  logic         credit_seen;

  always @(posedge core_clk) begin
    if (32'(level) + 1 >= 6)
      credit <= 1'b0;
    else if (32'(level) + 1 <= 4)
      credit <= 1'b1;
  end

  always @(posedge rx_clk)
    credit_delay <= {credit_delay[126:0], credit};

  assign credit_seen = credit_delay[127];

  // EMULATOR
  typedef struct {
    logic [47:0] cycle;
    longint      end_time;
    bit          good;
  } sent_frame_t;

  sent_frame_t sent [$];
  logic [47:0] next_cycle   = 48'h0000_1234_5000;
  logic [47:0] frame_number;
  int          frame_beat   = -1;       // -1 outside a frame
  int          idle_left    = 0;
  int          train_phase  = 0;
  logic [31:0] tx_crc;
  bit          corrupt_next = 0;
  bit          jump_next    = 0;
  bit          frame_bad;
  bit          traffic      = 1;
  int          frames_sent  = 0;

  always @(posedge rx_clk) begin
    logic [63:0] beat;
    if (!link_seen) begin
      frame_beat = -1;
      beat    = {16{TRAIN[4*train_phase +: 4]}};
      train_phase = (train_phase + 1) % 4;
    end else if (frame_beat < 0) begin
      if (idle_left > 0 || !credit_seen || !traffic) begin
        beat = IDLE;
        if (idle_left > 0)
          idle_left--;
      end else begin
        frame_bad = 0;
        if (jump_next) begin
          next_cycle += 48'd3;
          jump_next = 0;
          frame_bad = 1;
        end
        frame_number = next_cycle;
        next_cycle  += 48'd1;
        beat      = {8'hD2, 8'h00, frame_number};
        tx_crc       = crc_beat(32'hFFFF_FFFF, beat);
        frame_beat   = 0;
      end
    end else if (frame_beat < 64) begin
      beat = payload(frame_number, frame_beat);
      if (frame_beat == 10 && corrupt_next) begin
        beat[37] = !beat[37];
        corrupt_next = 0;
        frame_bad    = 1;
      end else begin
        tx_crc = crc_beat(tx_crc, beat);
      end
      frame_beat++;
    end else begin
      beat    = {MARKER, ~tx_crc};
      frame_beat = -1;
      idle_left  = ($urandom % 4 == 0) ? int'($urandom % 6) : 0;
      sent.push_back('{frame_number, rx_cycles, !frame_bad});
      frames_sent++;
    end
    tx_beat <= beat;
  end

  // CONSUMER
  // Random ready with long stalls now and then, so the buffer fills and
  // the credit pair is exercised.
  int          stall_left = 0;
  bit          delivered [logic [47:0]];
  logic [47:0] last_cycle;
  bit          have_last = 0;
  int          expect_index = 0;
  logic [47:0] current_cycle;
  bit          current_gap;
  int          frames_read = 0;
  int          gaps_read = 0;
  int          max_level = 0;
  bit          hold_ready = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      expect_index = 0;
    end else begin
      if (pair_valid && pair_ready) begin
        if (32'(pair_index) != expect_index)
          fail($sformatf("pair %0d where %0d was due", pair_index, expect_index));
        if (pair_index == 5'd0) begin
          current_cycle = frame_cycle;
          current_gap   = frame_gap;
        end else if (frame_cycle != current_cycle || frame_gap != current_gap) begin
          fail("frame cycle or gap changed within a frame");
        end
        if (pair_data[63:0] != payload(frame_cycle, 2 * int'(pair_index)))
          fail($sformatf("cycle %0h bank %0d corrupt", frame_cycle, 2 * pair_index));
        if (pair_data[127:64] != payload(frame_cycle, 2 * int'(pair_index) + 1))
          fail($sformatf("cycle %0h bank %0d corrupt", frame_cycle, 2 * pair_index + 1));
        expect_index = (expect_index + 1) % 32;
        if (pair_index == 5'd31) begin
          if (have_last && !frame_gap && frame_cycle != last_cycle + 48'd1)
            fail($sformatf("cycle %0h follows %0h without a gap flag", frame_cycle, last_cycle));
          if (have_last && frame_cycle <= last_cycle)
            fail($sformatf("cycle %0h out of order after %0h", frame_cycle, last_cycle));
          if (delivered.exists(frame_cycle))
            fail($sformatf("cycle %0h delivered twice", frame_cycle));
          delivered[frame_cycle] = 1;
          last_cycle = frame_cycle;
          have_last  = 1;
          frames_read++;
          if (frame_gap)
            gaps_read++;
        end
      end
      if (int'(level) > max_level)
        max_level = int'(level);
      if (hold_ready) begin
        pair_ready <= 1'b0;
      end else if (stall_left > 0) begin
        stall_left--;
        pair_ready <= 1'b0;
      end else begin
        if ($urandom % 4000 == 0)
          stall_left = 2000 + int'($urandom % 3000);
        pair_ready <= ($urandom % 8) != 0;
      end
    end
  end

  // LEVEL AND THROUGHPUT
  // The level counts a frame until its last pair is taken: the level of
  // cycle t is the committed count of cycle t-1 less the last pairs taken
  // up to cycle t-2. With ready held high and a whole frame beyond the one
  // being read, a pair is presented in every cycle.
  logic [4:0] taken_frames;              // last pairs taken up to cycle t-1
  logic [4:0] taken_before;              // up to cycle t-2
  logic [4:0] committed_last;
  int         level_armed = 0;
  int         ready_run = 0;
  int         full_run = 0;
  int         since_reset = 0;
  int         level_checks = 0;
  int         stream_checks = 0;
  logic [4:0] mark_ref;                  // committed count at the last flush mark
  int         mark_checks = 0;
  int         marks = 0;
  int         due_cycles = 0;

  always @(posedge core_clk) begin
    if (core_fifo_reset) begin
      taken_frames   = '0;
      taken_before   = '0;
      committed_last = '0;
      level_armed    = 0;
      mark_ref       = '0;
    end else begin
      // FLUSH MARK: a frame is due while the last pairs taken up to the
      // previous cycle fall short of the committed count at the last mark.
      mark_checks++;
      due_cycles += int'(flush_frames_due === 1'b1);
      if (flush_frames_due !== (taken_frames != mark_ref))
        fail($sformatf("flush_frames_due %b with %0d frames taken and the mark at %0d", flush_frames_due,
                       taken_frames, mark_ref));
      if (flush_mark) begin
        mark_ref = dut.skid.committed_core;
        marks++;
      end
      flush_mark <= ($urandom % 300) == 0;
      if (level_armed >= 3) begin
        level_checks++;
        if (level != 5'(committed_last - taken_before))
          fail($sformatf("level %0d, expected %0d committed less %0d taken", level, committed_last, taken_before));
      end
      level_armed++;
      taken_before   = taken_frames;
      taken_frames   = taken_frames + 5'(pair_valid && pair_ready && pair_index == 5'd31);
      committed_last = dut.skid.committed_core;
    end

    ready_run   = pair_ready ? ready_run + 1 : 0;
    full_run    = level >= 5'd2 ? full_run + 1 : 0;
    since_reset = core_reset || core_fifo_reset ? 0 : since_reset + 1;
    if (ready_run >= 4 && full_run >= 4 && since_reset >= 8) begin
      stream_checks++;
      if (!pair_valid)
        fail($sformatf("no pair presented with ready high and level %0d", level));
    end
  end

  // GAP BOOKKEEPING
  // A receive reset after a committed frame owes one gap flag to the next
  // committed frame.
  bit ever_committed = 0;
  bit gap_owed = 0;
  int gaps_owed = 0;
  int commits = 0;

  always @(posedge rx_clk) begin
    if (rx_reset && ever_committed)
      gap_owed = 1;
    if (dut.frame_commit && !rx_reset) begin
      commits++;
      ever_committed = 1;
      if (gap_owed)
        gaps_owed++;
      gap_owed = 0;
    end
  end

  // SEQUENCE
  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frames_sent + count;
    while (frames_sent < target)
      @(posedge rx_clk);
  endtask

  task automatic wait_link();
    int guard;
    guard = 0;
    while (!link_seen) begin
      @(posedge rx_clk);
      guard++;
      if (guard > 40000)
        $fatal(1, "rx_tb: link did not come up");
    end
  endtask

  initial begin
    int resets_before;
    int timeouts_before;
    int capture_loads;
    int capture_kept;
    place_lanes();

    // Power-up: both FIFO resets together, then the link comes up
    wait_rx(10);
    @(posedge rx_clk) rx_fifo_reset <= 1'b0;
    @(posedge core_clk) begin
      core_fifo_reset <= 1'b0;
      core_reset      <= 1'b0;
    end
    wait_rx(20);
    @(posedge rx_clk) rx_reset <= 1'b0;
    wait_link();
    $display("%0t link up after first training", $time);
    wait_frames(60);

    // A corrupt payload fails the CRC and forces a retrain
    resets_before = resets;
    corrupt_next = 1;
    wait_frames(3);
    if (resets == resets_before)
      fail("corrupt frame did not take the link down");
    wait_link();
    $display("%0t link up after CRC error", $time);
    wait_frames(40);

    // A cycle jump fails the continuity check
    resets_before = resets;
    jump_next = 1;
    wait_frames(3);
    if (resets == resets_before)
      fail("cycle jump did not take the link down");
    wait_link();
    $display("%0t link up after cycle jump", $time);
    wait_frames(40);

    // Pulled cable in mid-frame
    while (frame_beat != 30)
      @(posedge rx_clk);
    pull_request = 1;
    wait_rx(100);
    wait_link();
    $display("%0t link up after pulled cable", $time);
    wait_frames(40);

    // A stuck lane never trains, so the training timeout fires
    timeouts_before = timeouts;
    stuck_lane    = 5;
    reset_replace = 0;
    pull_request  = 1;
    while (timeouts == timeouts_before) begin
      @(posedge rx_clk);
      if (link_seen && rx_reset == 1'b0 && status_aligned)
        fail("aligned with a stuck lane");
    end
    $display("%0t training timeout with a stuck lane", $time);
    stuck_lane    = -1;
    reset_replace = 1;
    wait_link();
    $display("%0t link up after the stuck lane", $time);
    wait_frames(30);

    // Receive reset swept from two cycles before the capture of the lane
    // figures to two after it. Each load is whole or cancelled whole, and
    // the sweep must see both.
    capture_loads = 0;
    capture_kept  = 0;
    for (int age = 0; age <= 4; age++) begin
      logic toggle_before;
      toggle_before     = figures_toggle;
      capture_reset_age = age;
      pull_request      = 1;
      while (capture_reset_age >= 0)
        @(posedge rx_clk);
      wait_rx(10);
      if (figures_toggle != toggle_before) begin
        capture_loads++;
        $display("%0t receive reset %0d cycles into the aligned state: lane figures loaded", $time, age);
      end else begin
        capture_kept++;
        $display("%0t receive reset %0d cycles into the aligned state: lane figures kept", $time, age);
      end
      wait_link();
      wait_frames(10);
    end
    if (capture_kept == 0 || capture_loads == 0)
      fail($sformatf("the receive reset sweep kept the figures %0d times and loaded them %0d times",
                     capture_kept, capture_loads));

    // Core reset in mid-frame: the frame is read again from its first pair
    while (!(pair_valid && pair_index == 5'd12))
      @(posedge core_clk);
    core_reset <= 1'b1;
    repeat (3) @(posedge core_clk);
    core_reset <= 1'b0;
    wait_frames(30);

    // Core reset with ready held low, so every read stage holds a pair
    while (!(pair_valid && pair_index == 5'd20))
      @(posedge core_clk);
    hold_ready = 1;
    repeat (12) @(posedge core_clk);
    if (!pair_valid)
      fail("no pair held before the core reset");
    core_reset <= 1'b1;
    repeat (2) @(posedge core_clk);
    core_reset <= 1'b0;
    repeat (6) @(posedge core_clk);
    hold_ready = 0;
    wait_frames(30);

    // Drain
    traffic = 0;
    wait_rx(20000);

    // SUMMARY
    foreach (sent[i]) begin
      bit near_reset;
      near_reset = 0;
      foreach (reset_times[r])
        if (sent[i].end_time > reset_times[r] - 200 && sent[i].end_time < reset_times[r] + 100)
          near_reset = 1;
      if (sent[i].good && !near_reset && !delivered.exists(sent[i].cycle))
        fail($sformatf("cycle %0h was sent whole and never delivered", sent[i].cycle));
      if (!sent[i].good && delivered.exists(sent[i].cycle))
        fail($sformatf("bad cycle %0h was delivered", sent[i].cycle));
    end
    if (frames_read != commits)
      fail($sformatf("%0d frames committed, %0d read", commits, frames_read));
    if (gaps_read != gaps_owed)
      fail($sformatf("%0d gap flags read, %0d owed", gaps_read, gaps_owed));
    if (level != 5'd0)
      fail($sformatf("level %0d after drain", level));
    if (level_checks < 20000 || stream_checks < 200)
      fail($sformatf("only %0d level and %0d stream checks ran", level_checks, stream_checks));
    if (timeouts != 1)
      fail($sformatf("%0d training timeouts where only the stuck lane's was due", timeouts));
    if (figure_checks < 5)
      fail($sformatf("lane figures checked after only %0d trainings", figure_checks));
    if (marks < 10 || due_cycles < 100)
      fail($sformatf("only %0d flush marks and %0d cycles with a frame due", marks, due_cycles));
    $display("rx_tb: lane figures checked after %0d trainings", figure_checks);
    $display("rx_tb: %0d flush marks, %0d cycles with a frame due, %0d mark checks", marks, due_cycles, mark_checks);

    $display("rx_tb: %0d frames sent, %0d read, %0d gaps, %0d resets, %0d check failures, %0d timeouts, max level %0d, longest training %0d cycles, %0d level and %0d stream checks",
             frames_sent, frames_read, gaps_read, resets, fail_events, timeouts, max_level, longest_training,
             level_checks, stream_checks);
    if (errors != 0)
      $fatal(1, "rx_tb: FAIL, %0d errors", errors);
    $display("rx_tb: PASS");
    $finish;
  end

  initial begin
    #(3_000_000_000);
    $fatal(1, "rx_tb: time limit");
  end

endmodule
