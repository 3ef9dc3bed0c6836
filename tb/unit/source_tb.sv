// Unit testbench of the pattern source, driven as admission drives it and checked against the model's frames.
module source_tb #(
    parameter int SHOWN_ERRORS = 10   // lines per check, the rest only counted
);

  import "DPI-C" function chandle wtu_source_new(input int unsigned seed, input int profile, input int count,
                                                 input longint unsigned base);
  import "DPI-C" function void wtu_source_free(input chandle source);
  import "DPI-C" function void wtu_source_next(input chandle source);
  import "DPI-C" function longint unsigned wtu_source_cycle(input chandle source);
  import "DPI-C" function longint unsigned wtu_source_bank(input chandle source, input int bank);
  import "DPI-C" function longint unsigned wtu_source_word(input int unsigned seed, input int profile, input int count,
                                                           input longint unsigned cycle, input int bank);
  import "DPI-C" function longint unsigned wtu_source_generator(input int unsigned seed, input longint unsigned cycle,
                                                                input int bank);
  import "DPI-C" function longint unsigned wtu_source_background(input int unsigned seed, input int bank);

  // The documents give the generator's latency no figure. A frame that is
  // to be presented at once, after run rises or a core reset ends, while
  // the generator is empty may come up to FILL cycles later: the issue
  // register, a stage per round and the output register, and the cycle of
  // the presentation.
  localparam int FILL = 6;

  localparam longint unsigned SOURCE_BIT = 64'h8000_0000_0000;   // cycle bit 47

  // Worked values for S = 1 (specification, Pattern source operation)
  localparam logic [63:0] WORKED_KEY        = 64'h0000_0001_9E37_79B8;
  localparam logic [63:0] WORKED_BACKGROUND = 64'h0505_0504_9B32_7CBD;   // R(5)
  localparam logic [63:0] WORKED_G00        = 64'hD031_3009_EAAA_AF96;
  localparam logic [63:0] WORKED_G25        = 64'h217E_F1AF_47B9_BA29;
  localparam logic [63:0] WORKED_SELECT     = 64'h0000_0000_0820_0100;   // sel_3(G(2, 5))
  localparam logic [63:0] WORKED_SPARSE     = 64'h0505_0504_9312_7DBD;   // N = 3, bank 5, cycle 3
  localparam int          WORKED_ROWS       = 6;

  // A unit that has stopped would run every later wait to its limit
  localparam int SEQUENCE_LIMIT = 20;

  // CLOCK
  logic core_clk = 1'b0;

  always #5 core_clk = !core_clk;

  // UNIT
  logic         core_reset      = 1'b1;
  logic         core_fifo_reset = 1'b1;
  logic [31:0]  seed            = '0;
  logic [2:0]   profile         = '0;
  logic [3:0]   sparse_count    = '0;
  logic [15:0]  divider         = 16'd50;
  logic [47:0]  base            = 48'h8000_0000_0000;
  logic         start           = 1'b0;
  logic         run             = 1'b0;
  logic         pair_ready      = 1'b0;
  logic         pair_valid;
  logic [127:0] pair_data;
  logic [4:0]   pair_index;
  logic [47:0]  frame_cycle;
  logic         held;

  pattern_source source (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_fifo_reset (core_fifo_reset),
    .seed            (seed),
    .profile         (profile),
    .sparse_count    (sparse_count),
    .divider         (divider),
    .base            (base),
    .start           (start),
    .run             (run),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_data       (pair_data),
    .pair_index      (pair_index),
    .frame_cycle     (frame_cycle),
    .held            (held)
  );

  // CHECK HELPERS
  // The sequence runs to its end whatever fails, so that one fault found
  // early does not hide the others. Every wait has its own time limit.
  int errors = 0;
  int now    = 0;                      // core cycles
  int check_errors [string];

  function automatic void fail(input string check, input string message);
    errors++;
    if (!check_errors.exists(check))
      check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= SHOWN_ERRORS)
      $display("cycle %0d ERROR %s: %s", now, check, message);
  endfunction

  function automatic bit abandoned();
    return check_errors.exists("sequence") && check_errors["sequence"] >= SEQUENCE_LIMIT;
  endfunction

  function automatic int later(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // REGISTER FILE
  // The host writes any value. The register file passes profiles 5 to 7 on
  // as 0, counts above 8 as 8, dividers below 32 as 32 and the base with
  // bit 47 set, so the unit only sees values that act as themselves. The
  // model takes the written profile and count and limits them itself.
  int unsigned     written_seed;
  int              written_profile;
  int              written_count;
  int              written_divider;
  longint unsigned written_base;
  int              pace;             // divider in force for the driver

  function automatic void write_configuration(input int unsigned seed_value, input int profile_value,
                                              input int count_value, input int divider_value,
                                              input longint unsigned base_value);
    written_seed    = seed_value;
    written_profile = profile_value;
    written_count   = count_value;
    written_divider = divider_value;
    written_base    = base_value & 64'hFFFF_FFFF_FFFF;
    seed            = seed_value;
    profile         = profile_value > 4 ? 3'd0 : 3'(profile_value);
    sparse_count    = count_value > 8 ? 4'd8 : 4'(count_value);
    divider         = divider_value < 32 ? 16'd32 : 16'(divider_value);
    base            = 48'(written_base | SOURCE_BIT);
  endfunction

  // Other values on the inputs after the capture. The unit must go on with
  // what it captured at the start, through core resets too.
  int scrambles = 0;

  function automatic void scramble_configuration();
    seed         = $urandom;
    profile      = 3'($urandom_range(4));
    sparse_count = 4'($urandom_range(8));
    divider      = 16'($urandom_range(300, 32));
    base         = 48'({$urandom, $urandom} | SOURCE_BIT);
    scrambles++;
  endfunction

  // WORKED VALUES IN THE MODEL
  // The model is the reference for every word, so it is first held to the
  // specification's own figures
  task automatic check_model_worked_values();
    logic [63:0] value;

    value = wtu_source_background(1, 0);
    if (value != WORKED_KEY)
      fail("worked value", $sformatf("model K = R(0) %h, specification %h", value, WORKED_KEY));
    value = wtu_source_background(1, 5);
    if (value != WORKED_BACKGROUND)
      fail("worked value", $sformatf("model R(5) %h, specification %h", value, WORKED_BACKGROUND));
    value = wtu_source_generator(1, 0, 0);
    if (value != WORKED_G00)
      fail("worked value", $sformatf("model G(0, 0) %h, specification %h", value, WORKED_G00));
    value = wtu_source_generator(1, 2, 5);
    if (value != WORKED_G25)
      fail("worked value", $sformatf("model G(2, 5) %h, specification %h", value, WORKED_G25));
    value = wtu_source_word(1, 1, 3, 3, 5);
    if (value != WORKED_SPARSE)
      fail("worked value", $sformatf("model sparse word N = 3, bank 5, cycle 3 %h, specification %h", value,
                                     WORKED_SPARSE));
    if ((value ^ wtu_source_background(1, 5)) != WORKED_SELECT)
      fail("worked value", $sformatf("model sel_3(G(2, 5)) %h, specification %h", value ^ wtu_source_background(1, 5),
                                     WORKED_SELECT));
    value = wtu_source_word(1, 1, 3, 2, 5);
    if (value != WORKED_BACKGROUND)
      fail("worked value", $sformatf("model sparse word N = 3, bank 5, cycle 2 %h, R(5) expected", value));
  endtask

  // WORKED VALUES ON THE UNIT
  // Judged by the unit's own frame_cycle, apart from the model. Cycles 0 to
  // 3 come after the wrap from a base of 2^48 - 1.
  bit  worked_seen [WORKED_ROWS];
  int  worked_checked = 0;

  function automatic void check_worked(input int unsigned run_seed, input int run_profile, input int run_count,
                                       input logic [47:0] cycle_value, input int bank, input logic [63:0] word);
    int          row;
    logic [63:0] expected;
    int          acting_profile;
    bit          background_cycle;

    if (run_seed != 1)
      return;
    acting_profile   = run_profile > 4 ? 0 : run_profile;
    background_cycle = acting_profile == 0 || (acting_profile != 4 && !cycle_value[0])
                       || (acting_profile == 1 && run_count == 0);
    row = -1;
    if (background_cycle && bank == 0) begin
      row      = 0;
      expected = WORKED_KEY;
    end else if (background_cycle && bank == 5) begin
      row      = 1;
      expected = WORKED_BACKGROUND;
    end else if (acting_profile == 4 && cycle_value == 48'd0 && bank == 0) begin
      row      = 2;
      expected = WORKED_G00;
    end else if (acting_profile == 4 && cycle_value == 48'd2 && bank == 5) begin
      row      = 3;
      expected = WORKED_G25;
    end else if (acting_profile == 1 && run_count == 3 && cycle_value == 48'd3 && bank == 5) begin
      row      = 4;
      expected = WORKED_SPARSE;
      if ((word ^ WORKED_BACKGROUND) != WORKED_SELECT)
        fail("worked value", $sformatf("sel_3(G(2, 5)) of the unit %h, specification %h", word ^ WORKED_BACKGROUND,
                                       WORKED_SELECT));
      worked_seen[5] = 1'b1;
    end
    if (row < 0)
      return;
    worked_seen[row] = 1'b1;
    worked_checked++;
    if (word != expected)
      fail("worked value", $sformatf("profile %0d cycle %h bank %0d: %h, specification %h", acting_profile,
                                     cycle_value, bank, word, expected));
  endfunction

  // SCOREBOARD
  // Samples every rising edge. The driver moves the inputs on falling edges.
  chandle          model             = null;
  bit              active            = 1'b0;   // a start since the all-domain reset
  int unsigned     run_seed;                   // written values captured with the last start
  int              run_profile;
  int              run_count;
  int              divider_used      = 32;
  int              expected_index    = 0;
  bit              last_valid        = 1'b0;   // presented, so valid while run was high
  bit              last_ready        = 1'b0;
  bit              last_reset        = 1'b1;
  bit              last_run          = 1'b0;
  logic [127:0]    last_data;
  logic [4:0]      last_index;
  logic [47:0]     last_cycle;
  int              first_taken       = -1;     // take of the latest pair 0
  int              frame_taken       = -1;     // take of the latest pair 31
  bit              reset_since_first = 1'b0;
  bit              stall_since_first = 1'b0;
  bit              run_since_first   = 1'b0;   // run rose again without a start
  bit              run_fresh         = 1'b0;   // nothing taken and no reset since the start
  int              run_rise          = -1;
  int              run_fall          = -1;
  int              reset_end         = -1;
  int              quiet             = 0;      // cycles without a pair while running
  bit              stopped_reported  = 1'b0;
  int              held_delay        = -1;     // 0 or 1 cycles, fixed at the first cycle that tells

  // Counts and figures
  int     frames_taken  = 0;
  int     pairs_checked = 0;
  int     held_cycles   = 0;
  int     core_resets   = 0;
  int     runs          = 0;
  int     reset_at_pair [33];                  // 32: in the wait between frames
  int     reset_after_last_take = 0;           // in the cycle right after a last take
  int     period_low [int];
  int     period_high [int];
  int     period_count [int];
  int     stall_late_worst = -1000;            // presentation after max(F + D, L + 1)
  int     stall_frames     = 0;
  int     first_latency_low = 1000, first_latency_high = -1;
  int     reset_latency_low = 100000, reset_latency_high = -1;
  int     resume_latency_high = -1;
  int     resumed_frames   = 0;
  bit     profile_seen [8];
  bit     count_seen [16];
  bit     base_without_bit47 = 1'b0;
  bit     wrap_seen = 1'b0;

  function automatic void record_period(input int d, input int period);
    if (!period_count.exists(d)) begin
      period_low[d]   = period;
      period_high[d]  = period;
      period_count[d] = 0;
    end
    if (period < period_low[d])
      period_low[d] = period;
    if (period > period_high[d])
      period_high[d] = period;
    period_count[d]++;
  endfunction

  always @(posedge core_clk) begin
    bit              continuing;
    bit              taken;
    bit              held_now;
    bit              held_before;
    longint unsigned expected_cycle;
    logic [63:0]     low_word;
    logic [63:0]     high_word;
    int              limit;
    int              restart;

    now++;

    // ALL-DOMAIN RESET
    if (core_fifo_reset) begin
      if (pair_valid)
        fail("reset", "pair presented in the all-domain reset");
      if (model != null)
        wtu_source_free(model);
      model          = null;
      active         = 1'b0;
      expected_index = 0;
      last_valid     = 1'b0;
      last_reset     = 1'b1;
      quiet          = 0;

    // CORE RESET
    end else if (core_reset) begin
      if (pair_valid)
        fail("reset", $sformatf("pair %0d presented in a core reset", pair_index));
      if (!last_reset) begin
        core_resets++;
        if (last_valid && !last_ready)
          reset_at_pair[int'(last_index)]++;
        else if (expected_index != 0)
          reset_at_pair[expected_index]++;
        else
          reset_at_pair[32]++;
        if (frame_taken >= 0 && now - frame_taken == 1 && expected_index == 0)
          reset_after_last_take++;
      end
      expected_index    = 0;
      reset_since_first = 1'b1;
      run_fresh         = 1'b0;
      last_valid        = 1'b0;
      last_reset        = 1'b1;
      quiet             = 0;

    end else begin
      if (last_reset)
        reset_end = now;

      // HELD
      // A pair presented and not taken, shown in the same cycle or, if the
      // unit registers it, in the next one. The first cycle that tells the
      // two apart fixes the delay for the rest of the run.
      held_now    = pair_valid && run && !pair_ready;
      held_before = last_valid && !last_ready;
      if (held_delay < 0 && held_now != held_before) begin
        if (held === held_now)
          held_delay = 0;
        else if (held === held_before)
          held_delay = 1;
      end
      if (held_delay < 0 ? held !== held_now : held !== (held_delay == 0 ? held_now : held_before))
        fail("held", $sformatf("held %0b, this cycle valid %0b and ready %0b, the one before valid %0b and ready %0b",
                               held, pair_valid && run, pair_ready, last_valid, last_ready));
      if (held_now)
        held_cycles++;

      // START AND RUN
      if (start) begin
        if (model != null)
          wtu_source_free(model);
        model = wtu_source_new(written_seed, written_profile, written_count, written_base | SOURCE_BIT);
        wtu_source_next(model);
        active            = 1'b1;
        run_seed          = written_seed;
        run_profile       = written_profile;
        run_count         = written_count > 8 ? 8 : written_count;
        divider_used      = written_divider < 32 ? 32 : written_divider;
        expected_index    = 0;
        run_fresh         = 1'b1;
        first_taken       = -1;
        frame_taken       = -1;
        reset_since_first = 1'b0;
        stall_since_first = 1'b0;
        run_since_first   = 1'b0;
        stopped_reported  = 1'b0;
        profile_seen[written_profile] = 1'b1;
        if (written_profile == 1)
          count_seen[written_count] = 1'b1;
        if (written_base[47] == 1'b0)
          base_without_bit47 = 1'b1;
      end
      if (run && !last_run) begin
        run_rise = now;
        if (!run_fresh)
          run_since_first = 1'b1;
      end
      if (!run && last_run)
        run_fall = now;

      // RUN LOW
      // Nothing is presented, and the frame starts again from pair 0
      if (!run) begin
        if (pair_valid)
          fail("run", $sformatf("pair %0d presented %0d cycles after run fell", pair_index, now - run_fall));
        expected_index = 0;
        quiet          = 0;

      end else if (pair_valid && active) begin
        continuing = last_valid && !last_ready;
        taken      = pair_ready;
        quiet      = 0;

        // PAIR AGAINST THE MODEL
        if (continuing && (pair_index != last_index || frame_cycle != last_cycle || pair_data != last_data))
          fail("held pair", $sformatf("pair %0d of cycle %h changed while not taken", last_index, last_cycle));
        if (pair_index != 5'(expected_index))
          fail("order", $sformatf("pair %0d presented, pair %0d expected", pair_index, expected_index));
        expected_cycle = wtu_source_cycle(model);
        if (frame_cycle != expected_cycle[47:0])
          fail("cycle", $sformatf("pair %0d of cycle %h presented, cycle %h expected", pair_index, frame_cycle,
                                  expected_cycle[47:0]));
        if (expected_cycle[47:0] == '0)
          wrap_seen = 1'b1;
        low_word  = wtu_source_bank(model, 2 * int'(pair_index));
        high_word = wtu_source_bank(model, 2 * int'(pair_index) + 1);
        if (pair_data[63:0] != low_word)
          fail("word", $sformatf("cycle %h bank %0d: %h, model %h", expected_cycle[47:0], 2 * pair_index,
                                 pair_data[63:0], low_word));
        if (pair_data[127:64] != high_word)
          fail("word", $sformatf("cycle %h bank %0d: %h, model %h", expected_cycle[47:0], 2 * pair_index + 1,
                                 pair_data[127:64], high_word));
        check_worked(run_seed, run_profile, run_count, frame_cycle, 2 * int'(pair_index), pair_data[63:0]);
        check_worked(run_seed, run_profile, run_count, frame_cycle, 2 * int'(pair_index) + 1, pair_data[127:64]);
        pairs_checked++;

        // PACING
        // Judged where a frame's pair 0 is first presented. The first frame
        // after a start goes at once, and so does the frame presented again
        // after a core reset, which restarts the pacing. Any other frame goes
        // D cycles after the previous pair 0 was taken, or in the cycle after
        // the last pair was taken if that is later, or once the generator
        // is full again after run rose.
        if (pair_index == 0 && !continuing) begin
          if (run_fresh) begin
            if (now - run_rise < first_latency_low)
              first_latency_low = now - run_rise;
            if (now - run_rise > first_latency_high)
              first_latency_high = now - run_rise;
            if (now - run_rise > FILL)
              fail("first frame", $sformatf("presented %0d cycles after run rose", now - run_rise));
          end else if (reset_since_first || first_taken < 0) begin
            restart = later(reset_end, run_rise);
            if (now - restart < reset_latency_low)
              reset_latency_low = now - restart;
            if (now - restart > reset_latency_high)
              reset_latency_high = now - restart;
            if (now - restart > FILL)
              fail("frame after reset", $sformatf("presented %0d cycles after the core reset", now - restart));
          end else begin
            if (now - first_taken < divider_used)
              fail("early frame", $sformatf("pair 0 presented %0d cycles after the last pair 0 was taken, D = %0d",
                                            now - first_taken, divider_used));
            limit = later(first_taken + divider_used, frame_taken + 1);
            if (run_since_first) begin
              resumed_frames++;
              if (now - later(limit, run_rise) > resume_latency_high)
                resume_latency_high = now - later(limit, run_rise);
              limit = later(limit, run_rise + FILL);
              if (now > limit)
                fail("late frame", $sformatf("pair 0 presented %0d cycles after run rose again, %0d after the last pair 0 was taken, D = %0d",
                                             now - run_rise, now - first_taken, divider_used));
            end else if (!stall_since_first) begin
              record_period(divider_used, now - first_taken);
              if (now > limit)
                fail("late frame", $sformatf("pair 0 presented %0d cycles after the last pair 0 was taken, D = %0d",
                                             now - first_taken, divider_used));
            end else begin
              stall_frames++;
              if (now - limit > stall_late_worst)
                stall_late_worst = now - limit;
              if (now > limit)
                fail("late frame", $sformatf("after a stall, pair 0 presented %0d cycles after the last pair 31 was taken and %0d after the last pair 0, D = %0d",
                                             now - frame_taken, now - first_taken, divider_used));
            end
          end
        end

        // TAKE
        if (taken) begin
          if (pair_index == 0) begin
            first_taken       = now;
            reset_since_first = 1'b0;
            stall_since_first = 1'b0;
            run_since_first   = 1'b0;
          end
          if (pair_index == 5'd31) begin
            wtu_source_next(model);
            frames_taken++;
            frame_taken    = now;
            run_fresh      = 1'b0;
            expected_index = 0;
          end else begin
            expected_index = int'(pair_index) + 1;
          end
        end else begin
          stall_since_first = 1'b1;
        end

      end else if (active) begin
        // BACK TO BACK
        // The next pair of a frame follows its predecessor's take at once,
        // and a pair once presented stays until it is taken
        if (last_valid && last_ready && last_index != 5'd31)
          fail("back to back", $sformatf("no pair in the cycle after pair %0d was taken", last_index));
        if (last_valid && !last_ready)
          fail("held pair", $sformatf("pair %0d of cycle %h withdrawn before it was taken", last_index, last_cycle));
        quiet++;
        if (quiet > divider_used + FILL + 2 && !stopped_reported) begin
          fail("stopped", $sformatf("no pair presented for %0d cycles, D = %0d", quiet, divider_used));
          stopped_reported = 1'b1;
        end
      end

      last_valid = pair_valid && run;
      last_ready = pair_ready;
      last_index = pair_index;
      last_cycle = frame_cycle;
      last_data  = pair_data;
      last_reset = 1'b0;
    end
    last_run = run && !core_fifo_reset;
  end

  // ADMISSION
  // Ready patterns of admission: always, random, long stretches either way,
  // and a chosen pair held for a chosen time. Ready is low in a core reset
  // and while ready_hold is set, and may be high in the first cycle after a
  // core reset.
  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_LONG, READY_TARGET } ready_mode_t;

  ready_mode_t ready_mode    = READY_ALWAYS;
  int          ready_percent = 50;
  bit          ready_hold    = 1'b0;
  bit          long_level    = 1'b1;
  int          long_left     = 0;
  int          target_index  = 0;
  int          target_length = 1;
  int          target_count  = 0;

  function automatic bit admission_ready();
    case (ready_mode)
      READY_RANDOM:
        return $urandom_range(99) < ready_percent;
      READY_LONG: begin
        if (long_left == 0) begin
          long_level = !long_level;
          long_left  = long_level ? $urandom_range(3 * pace, 1) : $urandom_range(4 * pace, 1);
        end
        long_left--;
        return long_level;
      end
      READY_TARGET: begin
        if (!(pair_valid && pair_index == 5'(target_index))) begin
          target_count = 0;
          return 1'b1;
        end
        if (target_count < target_length) begin
          target_count++;
          return 1'b0;
        end
        return 1'b1;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic step();
    @(negedge core_clk);
    pair_ready = !core_reset && !ready_hold && admission_ready();
  endtask

  function automatic void set_ready(input ready_mode_t mode, input int percent, input int index, input int length);
    ready_mode    = mode;
    ready_percent = percent;
    target_index  = index;
    target_length = length;
    target_count  = 0;
    long_left     = 0;
  endfunction

  // WAITS
  // Each returns on a falling edge, so the caller acts before the next take
  task automatic wait_frames(input int count);
    int target;
    int waited;
    target = frames_taken + count;
    waited = 0;
    while (frames_taken < target && waited <= count * (40 * pace + 400) + 2000) begin
      step();
      waited++;
    end
    if (frames_taken < target)
      fail("sequence", $sformatf("%0d frames not completed in %0d cycles", count, waited));
  endtask

  task automatic wait_pair(input int index);
    int waited;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!(pair_valid && pair_index == 5'(index)) && waited <= 40 * pace + 2000);
    if (!(pair_valid && pair_index == 5'(index)))
      fail("sequence", $sformatf("pair %0d not presented in %0d cycles", index, waited));
  endtask

  task automatic core_reset_for(input int length);
    core_reset = 1'b1;
    pair_ready = 1'b0;
    repeat (length)
      step();
    core_reset = 1'b0;
  endtask

  // The all-domain reset comes with a core reset that ends after it
  task automatic all_domain_reset();
    core_fifo_reset = 1'b1;
    core_reset      = 1'b1;
    run             = 1'b0;
    pair_ready      = 1'b0;
    repeat (3)
      step();
    core_fifo_reset = 1'b0;
    repeat (2)
      step();
    core_reset = 1'b0;
  endtask

  // RUN PLANS
  // A run is a switch to the source (start, the gap pass, run), frames
  // under a ready plan, a core reset plan and pauses of run, and a return
  // at a frame boundary: right after a last take, in the wait, with the
  // next pair 0 presented and not taken, or through the all-domain reset.
  typedef enum int { READY_PLAN_FIXED, READY_PLAN_RANDOM, READY_PLAN_PHASES, READY_PLAN_BOUNDARIES } ready_plan_t;
  typedef enum int { RESET_NONE, RESET_AT_PAIR, RESET_AFTER_LAST, RESET_HELD_PAIR, RESET_RANDOM } reset_plan_t;
  typedef enum int { OPEN_NORMAL, OPEN_RESET_BEFORE_RUN, OPEN_AFTER_RESET, OPEN_RUN_AFTER_RESET,
                     OPEN_AFTER_ALL_DOMAIN } opening_t;
  typedef enum int { END_AFTER_LAST, END_IN_WAIT, END_PAIR_PRESENTED, END_ALL_DOMAIN } ending_t;

  typedef struct {
    int unsigned     seed;
    int              profile;
    int              count;
    int              divider;
    longint unsigned base;
    ready_plan_t     ready;
    ready_mode_t     mode;             // of the fixed plan
    int              frames;
    reset_plan_t     resets;
    opening_t        opening;
    ending_t         ending;
    bit              scramble;         // other values on the inputs after the start
    bit              pauses;           // run low and high again between frames
  } run_t;

  run_t plan [$];
  bit   start_at_once = 1'b0;          // the last run ended in the all-domain reset
  int   openings_seen [5];
  int   pauses_seen [3];
  int   pauses_with_reset = 0;
  int   scrambled_resets  = 0;

  function automatic void add_run(input int unsigned seed_value, input int profile_value, input int count_value,
                                  input int divider_value, input longint unsigned base_value,
                                  input ready_plan_t ready_value, input ready_mode_t mode_value,
                                  input int frames_value, input reset_plan_t resets_value = RESET_NONE,
                                  input opening_t opening_value = OPEN_NORMAL,
                                  input ending_t ending_value = ending_t'($urandom_range(2)),
                                  input bit scramble_value = 1'b0, input bit pauses_value = 1'b0);
    run_t run_plan;
    run_plan.seed     = seed_value;
    run_plan.profile  = profile_value;
    run_plan.count    = count_value;
    run_plan.divider  = divider_value;
    run_plan.base     = base_value;
    run_plan.ready    = ready_value;
    run_plan.mode     = mode_value;
    run_plan.frames   = frames_value;
    run_plan.resets   = resets_value;
    run_plan.opening  = opening_value;
    run_plan.ending   = ending_value;
    run_plan.scramble = scramble_value;
    run_plan.pauses   = pauses_value;
    plan.push_back(run_plan);
  endfunction

  // Run falls at a frame boundary as at an ending, and rises again without
  // a start. A core reset may come while it is low.
  task automatic pause_run(input ending_t kind, input bit with_reset);
    if (kind != END_AFTER_LAST) begin
      ready_hold = 1'b1;
      pair_ready = 1'b0;
      if (kind == END_IN_WAIT)
        repeat ($urandom_range(pace, 1))
          step();
      else
        wait_pair(0);
    end
    run        = 1'b0;
    ready_hold = 1'b0;
    repeat ($urandom_range(2 * pace, 1))
      step();
    if (with_reset) begin
      core_reset_for($urandom_range(3, 1));
      pauses_with_reset++;
    end
    run = 1'b1;
    pauses_seen[int'(kind)]++;
  endtask

  task automatic perform(input run_t run_plan);
    int reset_length;
    int reset_pair;
    int lengths [5];
    int boundary_pairs [3] = '{31, 0, 17};

    // OPENING
    // The start may come in the first cycle after a core reset or the
    // all-domain reset, a core reset may fall between the start and the
    // run, and run may rise in the first cycle after it
    if (run_plan.opening == OPEN_AFTER_ALL_DOMAIN)
      all_domain_reset();
    write_configuration(run_plan.seed, run_plan.profile, run_plan.count, run_plan.divider, run_plan.base);
    pace = run_plan.divider < 32 ? 32 : run_plan.divider;
    if (!start_at_once && run_plan.opening != OPEN_AFTER_ALL_DOMAIN)
      repeat (2)
        step();
    start_at_once = 1'b0;
    if (run_plan.opening == OPEN_AFTER_RESET)
      core_reset_for(2);
    start = 1'b1;
    step();
    start = 1'b0;
    openings_seen[int'(run_plan.opening)]++;
    if (run_plan.scramble) begin
      repeat ($urandom_range(3))
        step();
      scramble_configuration();
    end
    repeat ($urandom_range(40, 1))
      step();
    if (run_plan.opening == OPEN_RESET_BEFORE_RUN) begin
      core_reset_for(2);
      repeat (5)
        step();
    end
    if (run_plan.opening == OPEN_RUN_AFTER_RESET)
      core_reset_for($urandom_range(3, 1));
    run = 1'b1;
    runs++;

    // FRAMES
    lengths = '{1, pace - 1, pace, pace + 7, 5 * pace};
    for (int f = 0; f < run_plan.frames && !abandoned(); f++) begin
      case (run_plan.ready)
        READY_PLAN_FIXED:
          if (f == 0)
            set_ready(run_plan.mode, $urandom_range(90, 20), $urandom_range(31), $urandom_range(2 * pace, 1));
        READY_PLAN_RANDOM:
          set_ready(ready_mode_t'($urandom_range(3)), $urandom_range(90, 20), $urandom_range(31),
                    $urandom_range(2 * pace, 1));
        READY_PLAN_PHASES:
          set_ready(f < 12 ? READY_ALWAYS : f < 18 ? READY_RANDOM : f < 24 ? READY_LONG : READY_ALWAYS, 70, 0, 1);
        READY_PLAN_BOUNDARIES:
          if (f % 3 == 0)
            set_ready(READY_TARGET, 0, boundary_pairs[(f / 3) % 3], lengths[(f / 3) % 5]);
        default: ;
      endcase

      reset_length = 0;
      reset_pair   = -1;
      case (run_plan.resets)
        RESET_AT_PAIR: begin
          reset_pair   = f % 32;
          reset_length = 1 + f % 5;
        end
        RESET_AFTER_LAST:
          if (f > 0) begin
            repeat (f - 1)
              step();
            reset_length = 1 + f % 3;
          end
        RESET_HELD_PAIR: begin
          set_ready(READY_TARGET, 0, (3 * f) % 32, 100000);
          reset_pair   = (3 * f) % 32;
          reset_length = $urandom_range(3, 1);
        end
        RESET_RANDOM:
          if ($urandom_range(2) == 0) begin
            repeat ($urandom_range(4 * pace))
              step();
            reset_length = $urandom_range(4, 1);
          end
        default: ;
      endcase
      if (reset_pair >= 0) begin
        wait_pair(reset_pair);
        if (run_plan.resets == RESET_HELD_PAIR)
          repeat ($urandom_range(20, 1))
            step();
      end
      if (reset_length > 0) begin
        core_reset_for(reset_length);
        if (run_plan.scramble)
          scrambled_resets++;
      end
      if (run_plan.resets == RESET_HELD_PAIR)
        set_ready(READY_ALWAYS, 0, 0, 1);

      wait_frames(1);
      if (run_plan.pauses && f % 2 == 1 && f + 1 < run_plan.frames)
        pause_run(ending_t'((f / 2) % 3), f % 4 == 3);
    end

    // ENDING
    if (run_plan.ending == END_ALL_DOMAIN) begin
      wait_pair(13);
      all_domain_reset();
      start_at_once = 1'b1;
    end else begin
      if (run_plan.ending != END_AFTER_LAST) begin
        ready_hold = 1'b1;
        pair_ready = 1'b0;
        if (run_plan.ending == END_IN_WAIT)
          repeat ($urandom_range(pace, 1))
            step();
        else
          wait_pair(0);
      end
      run        = 1'b0;
      ready_hold = 1'b0;
      repeat ($urandom_range(20, 2))
        step();
    end
  endtask

  function automatic longint unsigned random_base();
    return {$urandom, $urandom} & 64'hFFFF_FFFF_FFFF;
  endfunction

  function automatic int random_divider();
    int dividers [10] = '{0, 7, 31, 32, 33, 37, 50, 68, 41, 96};
    return dividers[$urandom_range(9)];
  endfunction

  // TEST SEQUENCE
  // Written dividers and bases. Bases near cycle 2^47 and 2^48 - 1 cross the
  // wrap within a run, and two cross a carry into bit 8 or bit 32.
  localparam int              DIVIDERS [13] = '{0, 1, 17, 31, 32, 33, 36, 37, 38, 50, 68, 100, 255};
  localparam longint unsigned BASES [10]    = '{64'h0000_0000_0000, 64'h8000_0000_0000, 64'h7FFF_FFFF_FFFE,
                                                64'hFFFF_FFFF_FFFB, 64'hFFFF_FFFF_FFFF, 64'h8000_FFFF_FFFD,
                                                64'h0000_0000_00FE, 64'h7FFF_FFFF_FFFF, 64'hC000_0000_0000,
                                                64'h0123_4567_89AB};

  initial begin
    for (int i = 0; i <= 32; i++)
      reset_at_pair[i] = 0;
    pace = 50;

    check_model_worked_values();

    // WORKED VALUES
    // Seed 1 from a base of 2^48 - 1, written once without bit 47, reaches
    // cycles 0 to 3 after the wrap. Profile 6 acts as idle.
    add_run(1, 4, 0, 32, 64'hFFFF_FFFF_FFFF, READY_PLAN_FIXED, READY_ALWAYS, 6);
    add_run(1, 1, 3, 50, 64'h7FFF_FFFF_FFFF, READY_PLAN_FIXED, READY_RANDOM, 6);
    add_run(1, 0, 0, 37, random_base(), READY_PLAN_FIXED, READY_LONG, 3);
    add_run(1, 6, 11, 17, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 3);

    // PROFILES
    // Every written profile under every ready pattern, each with two seeds
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 2; s++)
        add_run(s == 0 ? 32'd1 : $urandom, p, $urandom_range(15), random_divider(), random_base(),
                READY_PLAN_FIXED, ready_mode_t'((2 * p + s) % 4), 6);

    // SPARSE COUNTS
    for (int n = 0; n < 16; n++)
      add_run($urandom, 1, n, random_divider(), random_base(), READY_PLAN_RANDOM, READY_ALWAYS, 5);

    // DIVIDERS
    // Frame periods with nothing stalled, then under random and long stalls
    foreach (DIVIDERS[i])
      add_run($urandom, 4, 0, DIVIDERS[i], random_base(), READY_PLAN_PHASES, READY_ALWAYS, 28,
              RESET_NONE, OPEN_NORMAL, END_AFTER_LAST);

    // BASES
    foreach (BASES[i])
      add_run($urandom, i % 2 == 0 ? 4 : 1, 8, random_divider(), BASES[i], READY_PLAN_RANDOM, READY_ALWAYS, 8);

    // STALLS ACROSS FRAME BOUNDARIES
    // Pair 31, pair 0 and a middle pair held for 1, D - 1, D, D + 7 and 5D cycles
    foreach (DIVIDERS[i])
      if (DIVIDERS[i] >= 32 && DIVIDERS[i] <= 68)
        add_run($urandom, 4, 0, DIVIDERS[i], random_base(), READY_PLAN_BOUNDARIES, READY_TARGET, 45,
                RESET_NONE, OPEN_NORMAL, END_IN_WAIT);

    // RUN LOW AND HIGH AGAIN
    // After a last take, in the wait and with pair 0 presented, some with a
    // core reset while run is low
    add_run($urandom, 4, 0, 32, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 14, RESET_NONE, OPEN_NORMAL,
            END_AFTER_LAST, 1'b0, 1'b1);
    add_run($urandom, 1, 2, 50, random_base(), READY_PLAN_RANDOM, READY_ALWAYS, 14, RESET_NONE, OPEN_NORMAL,
            END_IN_WAIT, 1'b0, 1'b1);
    add_run($urandom, 3, 0, 41, random_base(), READY_PLAN_FIXED, READY_LONG, 14, RESET_NONE, OPEN_NORMAL,
            END_AFTER_LAST, 1'b1, 1'b1);

    // CORE RESETS
    // In every position of a frame: with pair k presented and pairs 0 to
    // k - 1 taken, in the cycle after a last take and later in the wait,
    // with a pair held, before the run and just before the start. Most
    // runs have other values on the inputs by then.
    add_run($urandom, 4, 0, 32, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 32, RESET_AT_PAIR,
            OPEN_NORMAL, ending_t'($urandom_range(2)), 1'b1);
    add_run($urandom, 1, 5, 50, random_base(), READY_PLAN_RANDOM, READY_ALWAYS, 32, RESET_AT_PAIR,
            OPEN_NORMAL, ending_t'($urandom_range(2)), 1'b1);
    add_run($urandom, 3, 0, 68, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 42, RESET_AFTER_LAST,
            OPEN_NORMAL, ending_t'($urandom_range(2)), 1'b1);
    add_run($urandom, 4, 0, 37, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 11, RESET_HELD_PAIR,
            OPEN_NORMAL, ending_t'($urandom_range(2)), 1'b1);
    add_run($urandom, 2, 0, 50, random_base(), READY_PLAN_FIXED, READY_RANDOM, 4, RESET_NONE,
            OPEN_RESET_BEFORE_RUN, END_AFTER_LAST, 1'b1);
    add_run($urandom, 4, 0, 33, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 3, RESET_NONE, OPEN_AFTER_RESET);
    add_run($urandom, 1, 8, 32, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 3, RESET_NONE, OPEN_RUN_AFTER_RESET,
            END_AFTER_LAST, 1'b1);

    // MIXED
    for (int r = 0; r < 500; r++)
      add_run($urandom, $urandom_range(7), $urandom_range(15), random_divider(), random_base(), READY_PLAN_RANDOM,
              READY_ALWAYS, 4, RESET_RANDOM, opening_t'($urandom_range(3)), ending_t'($urandom_range(2)),
              1'($urandom_range(1)), $urandom_range(3) == 0);

    // ALL-DOMAIN RESET
    // In mid-frame, then a start in the first cycle after it. The source
    // presents nothing in it and nothing until the next start and run.
    add_run($urandom, 1, 8, 50, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 2, RESET_NONE, OPEN_NORMAL,
            END_ALL_DOMAIN);
    add_run($urandom, 4, 0, 32, random_base(), READY_PLAN_FIXED, READY_RANDOM, 5, RESET_NONE, OPEN_NORMAL,
            END_ALL_DOMAIN, 1'b1);
    add_run($urandom, 2, 0, 32, random_base(), READY_PLAN_FIXED, READY_ALWAYS, 3, RESET_AT_PAIR,
            OPEN_AFTER_ALL_DOMAIN, END_AFTER_LAST);

    // Power-up: the all-domain reset, then nothing until a start
    repeat (4)
      step();
    core_fifo_reset = 1'b0;
    repeat (2)
      step();
    core_reset = 1'b0;
    repeat (20)
      step();

    foreach (plan[i])
      if (!abandoned())
        perform(plan[i]);
    if (abandoned())
      fail("sequence", $sformatf("run abandoned after %0d sequence errors", SEQUENCE_LIMIT));

    // COVERAGE
    for (int k = 0; k <= 32; k++)
      if (reset_at_pair[k] == 0)
        fail("coverage", k < 32 ? $sformatf("no core reset with pair %0d presented", k)
                                : "no core reset between frames");
    if (reset_after_last_take == 0)
      fail("coverage", "no core reset in the cycle after a last take");
    for (int p = 0; p < 8; p++)
      if (!profile_seen[p])
        fail("coverage", $sformatf("profile %0d not run", p));
    for (int n = 0; n < 16; n++)
      if (!count_seen[n])
        fail("coverage", $sformatf("sparse count %0d not run", n));
    if (!base_without_bit47)
      fail("coverage", "no base written with bit 47 clear");
    if (!wrap_seen)
      fail("coverage", "no frame at cycle 0 after the wrap");
    foreach (DIVIDERS[i])
      if (!period_count.exists(DIVIDERS[i] < 32 ? 32 : DIVIDERS[i]))
        fail("coverage", $sformatf("no unstalled frame period at D = %0d", DIVIDERS[i]));
    for (int w = 0; w < WORKED_ROWS; w++)
      if (!worked_seen[w])
        fail("coverage", $sformatf("worked value %0d of 6 (K, R(5), G(0, 0), G(2, 5), sparse word, sel_3) not presented", w + 1));
    for (int o = 0; o < 5; o++)
      if (openings_seen[o] == 0)
        fail("coverage", $sformatf("opening %0d not run", o));
    for (int k = 0; k < 3; k++)
      if (pauses_seen[k] == 0)
        fail("coverage", $sformatf("pause of run %0d not run", k));
    if (pauses_with_reset == 0 || scrambled_resets == 0 || resumed_frames == 0)
      fail("coverage", "no core reset while run was low, after other inputs, or no frame after run rose again");
    if (held_delay < 0)
      fail("coverage", "no cycle that tells the delay of held");

    // FIGURES
    $display("source_tb: %0d runs, %0d frames, %0d pairs checked, %0d held cycles, %0d core resets",
             runs, frames_taken, pairs_checked, held_cycles, core_resets);
    foreach (period_count[d])
      $display("source_tb: D = %0d, frame period %0d to %0d core cycles over %0d unstalled frames",
               d, period_low[d], period_high[d], period_count[d]);
    $display("source_tb: after a stall, %0d frames, pair 0 at most %0d cycles after max(F + D, L + 1)",
             stall_frames, stall_late_worst);
    $display("source_tb: first frame %0d to %0d cycles after run rose; after a core reset %0d to %0d cycles",
             first_latency_low, first_latency_high, reset_latency_low, reset_latency_high);
    $display("source_tb: %0d frames after run rose again, at most %0d cycles after max(F + D, L + 1, run rise)",
             resumed_frames, resume_latency_high);
    $display("source_tb: %0d words against the worked values, held shown with a delay of %0d cycles, %0d scrambles",
             worked_checked, held_delay, scrambles);
    if (model != null)
      wtu_source_free(model);
    foreach (check_errors[check])
      $display("source_tb: %0d errors of the %s check", check_errors[check], check);
    if (errors != 0)
      $fatal(1, "source_tb: %0d errors", errors);
    $display("source_tb: PASS");
    $finish;
  end

endmodule
