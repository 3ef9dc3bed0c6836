// Developer testbench of the link monitors and credit flow against behavioural receive sides.
`timescale 1ps / 1ps

module link_tb;

  localparam realtime US = 1_000_000.0;
  localparam realtime DETECT_LIMIT = 10.0 * US;     // requirement
  localparam realtime LINK_LIMIT   = 2.1 * US;      // interface figure for link-status

  localparam logic [1:0] EVENT_DOWN = 2'd1;
  localparam logic [1:0] EVENT_UP   = 2'd2;

  // CLOCK AND RESET
  logic core_clk   = 1'b0;
  logic core_reset = 1'b1;

  always #5000 core_clk = !core_clk;

  // DEVICE
  logic [1:0]       port_enable = 2'b11;
  logic [1:0]       rx_clock_probe;
  logic [1:0]       symbol_toggle;
  logic [1:0]       check_fail_toggle;
  logic [1:0]       rx_aligned;
  logic [1:0]       rx_reset;
  logic [1:0]       clkdiv_reset;
  logic [1:0]       eclk_stop;
  logic [1:0]       frame_committed;
  logic [1:0][47:0] last_commit_cycle;
  logic [1:0][4:0]  level;
  logic [1:0]       credit;
  logic [1:0]       link;
  logic             event_valid;
  logic             event_ready = 1'b0;
  logic             event_port;
  logic [1:0]       event_kind;
  logic [2:0]       event_cause;
  logic [47:0]      event_cycle;
  logic [95:0]      event_payload;
  logic [1:0]       port_up;
  logic [1:0]       port_training;
  logic [1:0][31:0] frames;
  logic [1:0][31:0] check_errors;
  logic [1:0][31:0] link_losses;
  logic [1:0][31:0] stall_microseconds;
  logic [1:0]       source_mode  = '0;
  logic [1:0]       source_frame = '0;
  logic [1:0]       source_held  = '0;
  logic [1:0][31:0] source_held_cycles;
  logic             sram_test_running = 1'b0;
  logic [1:0]       receive_drained;
  logic [1:0][31:0] trainings;
  logic [1:0][31:0] training_failures;
  logic [1:0][2:0]  loss_cause;
  logic [1:0][2:0]  failure_cause;
  logic [1:0]       clock_present;

  link_control dut (.*);

  link_rx_standin side0 (
    .core_clk          (core_clk),
    .rx_reset_request  (rx_reset[0]),
    .clkdiv_reset      (clkdiv_reset[0]),
    .eclk_stop         (eclk_stop[0]),
    .credit            (credit[0]),
    .link              (link[0]),
    .rx_clock_probe    (rx_clock_probe[0]),
    .symbol_toggle     (symbol_toggle[0]),
    .check_fail_toggle (check_fail_toggle[0]),
    .rx_aligned        (rx_aligned[0]),
    .frame_committed   (frame_committed[0]),
    .last_commit_cycle (last_commit_cycle[0]),
    .level             (level[0])
  );

  link_rx_standin side1 (
    .core_clk          (core_clk),
    .rx_reset_request  (rx_reset[1]),
    .clkdiv_reset      (clkdiv_reset[1]),
    .eclk_stop         (eclk_stop[1]),
    .credit            (credit[1]),
    .link              (link[1]),
    .rx_clock_probe    (rx_clock_probe[1]),
    .symbol_toggle     (symbol_toggle[1]),
    .check_fail_toggle (check_fail_toggle[1]),
    .rx_aligned        (rx_aligned[1]),
    .frame_committed   (frame_committed[1]),
    .last_commit_cycle (last_commit_cycle[1]),
    .level             (level[1])
  );

  // CHECKS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0.3f us ERROR %s", $realtime / US, message);
    if (errors > 20)
      $fatal(1, "link_tb: too many errors");
  endfunction

  // EVENT SCOREBOARD
  // Expected events per port, pushed when link-status moves (or, for a
  // training timeout, by the test), popped when the event stream takes one.
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] cause;
  } expected_t;

  expected_t expected [2][$];
  logic [2:0] next_cause [2] = '{3'd0, 3'd0};
  int events_seen [2] = '{0, 0};
  int losses_seen [2] = '{0, 0};
  logic [2:0] loss_cause_seen [2] = '{3'd0, 3'd0};
  logic [1:0] link_last = '0;
  bit random_ready = 1'b1;
  bit hold_ready   = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      expected[0].delete();
      expected[1].delete();
      link_last = '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (link[p] && !link_last[p])
          expected[p].push_back('{kind: EVENT_UP, cause: 3'd0});
        if (!link[p] && link_last[p])
          expected[p].push_back('{kind: EVENT_DOWN, cause: next_cause[p]});
      end
      link_last = link;

      if (event_valid && event_ready) begin
        automatic int p = int'(event_port);
        automatic logic [47:0] cycle_now = p == 0 ? side0.last_commit_cycle : side1.last_commit_cycle;
        events_seen[p]++;
        if (expected[p].size() == 0) begin
          fail($sformatf("port %0d: unexpected event kind %0d cause %0d", p, event_kind, event_cause));
        end else begin
          automatic expected_t want = expected[p].pop_front();
          if (event_kind != want.kind || event_cause != want.cause)
            fail($sformatf("port %0d: event kind %0d cause %0d, expected kind %0d cause %0d",
                           p, event_kind, event_cause, want.kind, want.cause));
          if (event_kind == EVENT_DOWN && event_cycle != cycle_now)
            fail($sformatf("port %0d: down event cycle %h, last committed %h", p, event_cycle, cycle_now));
          if (event_payload != {16'h0, event_cycle[47:32], event_cycle[31:0], 8'h0, 8'(event_cause),
                                8'(event_kind), 7'h0, event_port})
            fail($sformatf("port %0d: packet payload %h", p, event_payload));
          if (event_kind == EVENT_UP && event_cycle != '0)
            fail($sformatf("port %0d: up event cycle %h", p, event_cycle));
          if (event_kind == EVENT_DOWN && event_cause != 3'd0) begin
            losses_seen[p]++;
            loss_cause_seen[p] = want.cause;
          end
        end
      end

      if (hold_ready)
        event_ready <= 1'b0;
      else
        event_ready <= random_ready ? 1'($urandom % 2) : 1'b1;
    end
  end

  // Offers must hold until taken
  logic        offer_waiting = 1'b0;
  logic [53:0] offer_last;

  always @(posedge core_clk) begin
    if (!core_reset && offer_waiting && offer_last != {event_port, event_kind, event_cause, event_cycle})
      fail("event fields changed under a waiting offer");
    if (!core_reset && offer_waiting && !event_valid)
      fail("event offer withdrawn");
    offer_waiting = !core_reset && event_valid && !event_ready;
    offer_last    = {event_port, event_kind, event_cause, event_cycle};
  end

  // LEVEL AND CREDIT PROPERTIES
  logic [1:0]      credit_last = '0;
  logic [1:0]      up_last     = '0;
  logic [1:0][4:0] level_last  = '0;

  // Stall time: every 100 cycles of credit low with the cable, and in
  // source mode every whole 1 us window with a held cycle, timed from the
  // change of mode
  longint          stall_expected [2] = '{0, 0};
  longint          held_expected [2]  = '{0, 0};
  int              stall_partial [2]  = '{0, 0};
  bit              held_in_window [2] = '{1'b0, 1'b0};
  logic [1:0]      mode_seen = '0;

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!core_reset) begin
        if (credit[p] && !credit_last[p] && !(level_last[p] + 1 <= 4))
          fail($sformatf("port %0d: credit rose at level %0d", p, level_last[p]));
        if (up_last[p] && level_last[p] + 1 >= 6 && credit[p])
          fail($sformatf("port %0d: credit high at level %0d", p, level_last[p]));
        if (up_last[p] && port_up[p] && level_last[p] + 1 <= 4 && !credit[p])
          fail($sformatf("port %0d: credit low at level %0d", p, level_last[p]));
        // Credit rises with link-status, else an emulator sees a stall at every start
        if (!up_last[p] && port_up[p] && level_last[p] + 1 <= 4 && !credit[p])
          fail($sformatf("port %0d: credit low as the port came up at level %0d", p, level_last[p]));
        if (credit[p] && !link[p])
          fail($sformatf("port %0d: credit high without link-status", p));
        if (link[p] && rx_reset[p])
          fail($sformatf("port %0d: link-status high with the receiver in reset", p));
        if (source_held[p])
          held_expected[p]++;
        if (source_mode[p] != mode_seen[p]) begin
          stall_partial[p]  = 0;
          held_in_window[p] = 1'b0;
        end else if (source_mode[p]) begin
          held_in_window[p] |= source_held[p];
          if (++stall_partial[p] == 100) begin
            stall_partial[p] = 0;
            if (held_in_window[p])
              stall_expected[p]++;
            held_in_window[p] = 1'b0;
          end
        end else if (!credit[p]) begin
          if (++stall_partial[p] == 100) begin
            stall_partial[p] = 0;
            stall_expected[p]++;
          end
        end
      end
    end
    mode_seen   = core_reset ? 2'b00 : source_mode;
    credit_last = credit;
    up_last     = port_up;
    level_last  = level;
  end

  // TRAININGS, CLOCK PRESENCE AND THE DRAINED RECEIVER
  // A training starts when the receive reset is released. It fails when the
  // reset returns before link-status rose, unless the port was disabled,
  // and its cause is read from the stand-in: a bad clock, a timeout after
  // 100 us, or else a check failure.
  int         trainings_seen [2]     = '{0, 0};
  int         failures_seen [2]      = '{0, 0};
  logic [2:0] failure_cause_seen [2] = '{3'd0, 3'd0};
  realtime    released_at [2];
  int         reset_run [2]          = '{0, 0};
  logic [1:0] rx_reset_last          = '1;
  logic [1:0] link_before            = '0;
  logic [1:0] unclocked_up           = '0;

  function automatic bit clock_bad_at(input int p);
    return p == 0 ? side0.clock_mode != side0.CLOCK_NORMAL || side0.garbage
                  : side1.clock_mode != side1.CLOCK_NORMAL || side1.garbage;
  endfunction

  always @(posedge core_clk) begin
    if (core_reset) begin
      trainings_seen     = '{0, 0};
      failures_seen      = '{0, 0};
      failure_cause_seen = '{3'd0, 3'd0};
      reset_run          = '{0, 0};
      rx_reset_last      = '1;
      link_before        = '0;
      unclocked_up       = '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (rx_reset_last[p] && !rx_reset[p]) begin
          trainings_seen[p]++;
          released_at[p] = $realtime;
        end
        if (!rx_reset_last[p] && rx_reset[p] && !link_before[p] && port_enable[p] && !source_mode[p]) begin
          failures_seen[p]++;
          failure_cause_seen[p] = clock_bad_at(p) ? 3'd1 : $realtime - released_at[p] > 99.0 * US ? 3'd4 : 3'd3;
        end
        reset_run[p] = rx_reset[p] ? reset_run[p] + 1 : 0;
        if (receive_drained[p] && reset_run[p] < 32)
          fail($sformatf("port %0d: receiver drained after %0d cycles of receive reset", p, reset_run[p]));
        // The window that takes the port down shows with it for one cycle
        if (port_up[p] && unclocked_up[p])
          fail($sformatf("port %0d: up without its clock present", p));
        unclocked_up[p] = port_up[p] && !clock_present[p];
      end
      rx_reset_last = rx_reset;
      link_before   = link;
    end
  end

  task automatic check_clock(input int p, input logic present, input string when);
    if (clock_present[p] !== present)
      fail($sformatf("port %0d %s: clock present %b, expected %b", p, when, clock_present[p], present));
  endtask

  // Divider reset only under a stopped edge clock and a good receive clock
  always @(posedge clkdiv_reset[0])
    if (!eclk_stop[0] || side0.clock_mode != side0.CLOCK_NORMAL)
      fail("port 0: CLKDIVF reset without the edge clock stopped or with a bad clock");

  always @(posedge clkdiv_reset[1])
    if (!eclk_stop[1] || side1.clock_mode != side1.CLOCK_NORMAL)
      fail("port 1: CLKDIVF reset without the edge clock stopped or with a bad clock");

  // STEPS
  string detections [$];

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Faults land anywhere in the clock window and the symbol stream
  task automatic random_phase();
    #(longint'($urandom % 1_000_000));
  endtask

  typedef enum int {LINK, RECEIVE_RESET, CREDIT, TRAINING} watched_t;

  function automatic logic watched(input watched_t which, input int p);
    case (which)
      LINK:          return link[p];
      RECEIVE_RESET: return rx_reset[p];
      CREDIT:        return credit[p];
      default:       return port_training[p];
    endcase
  endfunction

  task automatic wait_until_us(input realtime limit, input watched_t which, input int p,
                               input logic value, input string what);
    realtime start = $realtime;
    while (watched(which, p) !== value) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("port %0d: %s not seen within %0.1f us", p, what, limit / US));
        return;
      end
    end
  endtask

  task automatic wait_up(input int p);
    wait_until_us(200.0 * US, LINK, p, 1'b1, "link-status up");
    cycles(20);
  endtask

  // Records the time from the fault to link-status low (or, for a port not
  // up, to the receive reset) and checks it against both limits.
  task automatic detect(input string name, input int p, input realtime fault_time,
                        input int cause, input bit from_up, input realtime limit);
    realtime taken;
    realtime wait_limit = (limit > DETECT_LIMIT ? limit : DETECT_LIMIT) + US;
    if (from_up)
      wait_until_us(wait_limit, LINK, p, 1'b0, {name, ": link-status low"});
    else
      wait_until_us(wait_limit, RECEIVE_RESET, p, 1'b1, {name, ": receive reset"});
    taken = $realtime - fault_time;
    detections.push_back($sformatf("%-26s port %0d cause %0d %8.3f us", name, p, cause, taken / US));
    $display("%0.3f us port %0d %s: detected in %0.3f us", $realtime / US, p, name, taken / US);
    if (taken > DETECT_LIMIT && cause != 4)
      fail($sformatf("port %0d: %s took %0.3f us, above 10 us", p, name, taken / US));
    if (taken > limit)
      fail($sformatf("port %0d: %s took %0.3f us, above %0.2f us", p, name, taken / US, limit / US));
  endtask

  logic [2:0] monitor_cause [2];

  assign monitor_cause[0] = dut.gen_port[0].monitor.cause;
  assign monitor_cause[1] = dut.gen_port[1].monitor.cause;

  task automatic check_cause(input int p, input int cause);
    if (monitor_cause[p] != 3'(cause))
      fail($sformatf("port %0d: cause %0d, expected %0d", p, monitor_cause[p], cause));
  endtask

  task automatic drain_events();
    realtime start = $realtime;
    while (expected[0].size() != 0 || expected[1].size() != 0) begin
      @(posedge core_clk);
      if ($realtime - start > 20.0 * US) begin
        fail($sformatf("events still expected: port 0 %0d, port 1 %0d", expected[0].size(), expected[1].size()));
        return;
      end
    end
  endtask

  // Counter baselines, taken at each core reset
  int commits_base [2];
  int failures_base [2];
  int source_frames_sent [2] = '{0, 0};

  task automatic check_counters(input string when);
    int commits_now [2];
    int failures_now [2];
    cycles(10);
    #1;
    commits_now   = '{side0.commits, side1.commits};
    failures_now  = '{side0.failures, side1.failures};
    for (int p = 0; p < 2; p++) begin
      if (frames[p] != 32'(commits_now[p] - commits_base[p] + source_frames_sent[p]))
        fail($sformatf("port %0d %s: frames %0d, expected %0d", p, when, frames[p],
                       commits_now[p] - commits_base[p] + source_frames_sent[p]));
      if (check_errors[p] != 32'(failures_now[p] - failures_base[p]))
        fail($sformatf("port %0d %s: check errors %0d, expected %0d", p, when, check_errors[p],
                       failures_now[p] - failures_base[p]));
      if (link_losses[p] != 32'(losses_seen[p]))
        fail($sformatf("port %0d %s: link losses %0d, expected %0d", p, when, link_losses[p], losses_seen[p]));
      if (longint'(stall_microseconds[p]) != stall_expected[p])
        fail($sformatf("port %0d %s: stall %0d us, expected %0d", p, when, stall_microseconds[p], stall_expected[p]));
      if (longint'(source_held_cycles[p]) != held_expected[p])
        fail($sformatf("port %0d %s: held source cycles %0d, expected %0d", p, when, source_held_cycles[p],
                       held_expected[p]));
      if (trainings[p] != 32'(trainings_seen[p]))
        fail($sformatf("port %0d %s: trainings %0d, expected %0d", p, when, trainings[p], trainings_seen[p]));
      if (training_failures[p] != 32'(failures_seen[p]))
        fail($sformatf("port %0d %s: training failures %0d, expected %0d", p, when, training_failures[p],
                       failures_seen[p]));
      if (failure_cause[p] != failure_cause_seen[p])
        fail($sformatf("port %0d %s: failed training cause %0d, expected %0d", p, when, failure_cause[p],
                       failure_cause_seen[p]));
      if (loss_cause[p] != loss_cause_seen[p])
        fail($sformatf("port %0d %s: loss cause %0d, expected %0d", p, when, loss_cause[p], loss_cause_seen[p]));
    end
    $display("%0.3f us counters %s: frames %0d %0d, check errors %0d %0d, losses %0d %0d, stall us %0d %0d",
             $realtime / US, when, frames[0], frames[1], check_errors[0], check_errors[1],
             link_losses[0], link_losses[1], stall_microseconds[0], stall_microseconds[1]);
    $display("%0.3f us trainings %0d %0d, failed %0d %0d, causes of loss %0d %0d and failure %0d %0d, held %0d %0d",
             $realtime / US, trainings[0], trainings[1], training_failures[0], training_failures[1],
             loss_cause[0], loss_cause[1], failure_cause[0], failure_cause[1], source_held_cycles[0],
             source_held_cycles[1]);
  endtask

  task automatic wait_mid_frame(input int p);
    if (p == 0)
      while (!(side0.beat_in_frame > 10 && side0.beat_in_frame < 50)) @(posedge core_clk);
    else
      while (!(side1.beat_in_frame > 10 && side1.beat_in_frame < 50)) @(posedge core_clk);
  endtask

  // SCENARIOS
  realtime fault_time;
  realtime start_time;
  int      frames_before;
  int      first_port;
  int      trainings_before;
  int      events_before;
  logic [31:0] stall_before;

  initial begin
    $display("link_tb: start");
    commits_base  = '{0, 0};
    failures_base = '{0, 0};
    cycles(5);
    @(negedge core_clk) core_reset = 1'b0;

    // First cycle after reset: nothing offered, everything down
    event_ready = 1'b1;
    @(posedge core_clk);
    #1;
    if (event_valid || |credit || |link || rx_reset != 2'b11 || |frames || |check_errors || |link_losses
        || |trainings || |training_failures || |loss_cause || |failure_cause || |clock_present
        || |receive_drained || |source_held_cycles)
      fail("outputs not idle in the first cycle after reset");

    // Both ports train and run
    wait_up(0);
    wait_up(1);
    cycles(2000);
    check_counters("after the first training");
    check_clock(0, 1'b1, "running");
    check_clock(1, 1'b1, "running");

    // Credit hysteresis: the core stops reading port 0
    $display("%0.3f us credit hysteresis", $realtime / US);
    side0.consume_enable = 1'b0;
    wait_until_us(20.0 * US, CREDIT, 0, 1'b0, "credit drop");
    cycles(3000);
    if (side0.level_max > 15)
      fail($sformatf("port 0: skid held %0d frames", side0.level_max));
    $display("%0.3f us port 0 skid level %0d with credit low, at most %0d", $realtime / US, level[0], side0.level_max);
    side0.consume_enable = 1'b1;
    wait_until_us(20.0 * US, CREDIT, 0, 1'b1, "credit return");
    cycles(500);

    // Stuck symbols
    next_cause[0] = 3'd2;
    random_phase();
    fault_time = $realtime;
    side0.symbols_stuck = 1'b1;
    detect("stuck symbols", 0, fault_time, 2, 1'b1, LINK_LIMIT);
    cycles(5);
    check_cause(0, 2);
    side0.symbols_stuck = 1'b0;
    wait_up(0);

    // Check failure
    next_cause[1] = 3'd3;
    side1.corrupt_next = 1'b1;
    wait (side1.corrupt_next == 1'b0);
    while (side1.failed == 1'b0) @(posedge core_clk);
    detect("check failure", 1, side1.fail_time, 3, 1'b1, LINK_LIMIT);
    wait_up(1);

    // Cycle jump, then the port must stay up on the new base
    next_cause[0] = 3'd3;
    side0.jump_next = 1'b1;
    while (side0.failed == 1'b0) @(posedge core_clk);
    detect("cycle jump", 0, side0.fail_time, 3, 1'b1, LINK_LIMIT);
    wait_up(0);
    frames_before = frames[0];
    cycles(3000);
    if (!link[0] || frames[0] < frames_before + 40)
      fail($sformatf("port 0: no steady traffic after the cycle jump, %0d frames", frames[0] - frames_before));

    // Stopped clock
    next_cause[1] = 3'd1;
    random_phase();
    fault_time = $realtime;
    side1.clock_mode = side1.CLOCK_STOPPED;
    detect("stopped clock", 1, fault_time, 1, 1'b1, LINK_LIMIT);
    cycles(5);
    check_cause(1, 1);
    cycles(500);
    check_clock(1, 1'b0, "with its clock stopped");
    side1.clock_mode = side1.CLOCK_NORMAL;
    wait_up(1);
    check_clock(1, 1'b1, "with its clock back");

    // Chattering clocks; the toggles go on so only the clock window can tell
    next_cause[0] = 3'd1;
    random_phase();
    fault_time = $realtime;
    side0.garbage    = 1'b1;
    side0.clock_mode = side0.CLOCK_SLOW;
    detect("chattering 10 MHz", 0, fault_time, 1, 1'b1, LINK_LIMIT);
    cycles(5);
    check_cause(0, 1);
    start_time = $realtime;
    while ($realtime - start_time < 10.0 * US) begin
      @(posedge core_clk);
      if (!rx_reset[0] || port_training[0])
        fail("port 0: training started on a chattering clock");
    end
    check_clock(0, 1'b0, "on a 10 MHz clock");
    side0.clock_mode = side0.CLOCK_NORMAL;
    side0.garbage    = 1'b0;
    wait_up(0);

    next_cause[1] = 3'd1;
    random_phase();
    fault_time = $realtime;
    side1.garbage    = 1'b1;
    side1.clock_mode = side1.CLOCK_FAST;
    detect("chattering 400 MHz", 1, fault_time, 1, 1'b1, LINK_LIMIT);
    cycles(5);
    check_cause(1, 1);
    start_time = $realtime;
    while ($realtime - start_time < 10.0 * US) begin
      @(posedge core_clk);
      if (!rx_reset[1] || port_training[1])
        fail("port 1: training started on a chattering clock");
    end
    check_clock(1, 1'b0, "on a 400 MHz clock");
    side1.clock_mode = side1.CLOCK_NORMAL;
    side1.garbage    = 1'b0;
    wait_up(1);

    // Pulled cable mid-frame, plugged back 30 us later
    next_cause[0] = 3'd1;
    random_phase();
    wait_mid_frame(0);
    fault_time = $realtime;
    side0.clock_mode = side0.CLOCK_STOPPED;
    detect("pulled cable", 0, fault_time, 1, 1'b1, LINK_LIMIT);
    cycles(3000);
    start_time = $realtime;
    side0.clock_mode = side0.CLOCK_NORMAL;
    wait_up(0);
    $display("%0.3f us port 0 retrained %0.3f us after the plug", $realtime / US, ($realtime - start_time) / US);

    // Pulled cable mid-training: no event, since the port is already down
    next_cause[1] = 3'd1;
    side1.clock_mode = side1.CLOCK_STOPPED;
    wait_until_us(DETECT_LIMIT, LINK, 1, 1'b0, "link-status low");
    cycles(500);
    side1.clock_mode = side1.CLOCK_NORMAL;
    wait_until_us(20.0 * US, TRAINING, 1, 1'b1, "training");
    wait_until_us(20.0 * US, RECEIVE_RESET, 1, 1'b0, "receive reset release");
    cycles(500);
    random_phase();
    fault_time = $realtime;
    side1.clock_mode = side1.CLOCK_STOPPED;
    detect("cable pulled in training", 1, fault_time, 1, 1'b0, LINK_LIMIT);
    cycles(5);
    check_cause(1, 1);
    cycles(1000);
    side1.clock_mode = side1.CLOCK_NORMAL;
    wait_up(1);

    // Training timeout: symbols stop, then the far end sends no pattern
    next_cause[0] = 3'd2;
    side0.symbols_stuck = 1'b1;
    side0.no_pattern    = 1'b1;
    wait_until_us(DETECT_LIMIT, LINK, 0, 1'b0, "link-status low");
    side0.symbols_stuck = 1'b0;
    wait_until_us(20.0 * US, RECEIVE_RESET, 0, 1'b0, "receive reset release");
    start_time = $realtime;
    expected[0].push_back('{kind: EVENT_DOWN, cause: 3'd4});
    detect("training timeout", 0, start_time, 4, 1'b0, 100.1 * US);
    if ($realtime - start_time < 99.9 * US)
      fail("port 0: training timeout early");
    cycles(5);
    check_cause(0, 4);
    // A second timeout in a row is not reported again
    wait_until_us(20.0 * US, RECEIVE_RESET, 0, 1'b0, "receive reset release");
    wait_until_us(110.0 * US, RECEIVE_RESET, 0, 1'b1, "second training timeout");
    side0.no_pattern = 1'b0;
    wait_up(0);
    drain_events();
    check_counters("after the link faults");

    // Disable and enable
    next_cause[1] = 3'd0;
    @(negedge core_clk) port_enable[1] = 1'b0;
    fault_time = $realtime;
    detect("port disabled", 1, fault_time, 0, 1'b1, 50_000.0);
    cycles(2000);
    if (link[1] || port_training[1])
      fail("port 1: disabled port left down");
    @(negedge core_clk) port_enable[1] = 1'b1;
    wait_up(1);

    // Backpressure: the event stream takes nothing for a while. The port
    // granted last offers first, so the merge must hold its choice when
    // the other port's event arrives.
    $display("%0.3f us events under backpressure", $realtime / US);
    hold_ready = 1'b1;
    first_port = int'(dut.events.last_port);
    next_cause[0] = 3'd2;
    next_cause[1] = 3'd2;
    if (first_port == 0)
      side0.symbols_stuck = 1'b1;
    else
      side1.symbols_stuck = 1'b1;
    wait_until_us(DETECT_LIMIT, LINK, first_port, 1'b0, "link-status low");
    while (!event_valid) @(posedge core_clk);
    if (first_port == 0)
      side1.symbols_stuck = 1'b1;
    else
      side0.symbols_stuck = 1'b1;
    wait_until_us(DETECT_LIMIT, LINK, 1 - first_port, 1'b0, "link-status low");
    side0.symbols_stuck = 1'b0;
    side1.symbols_stuck = 1'b0;
    start_time = $realtime;
    while ($realtime - start_time < 40.0 * US) begin
      @(posedge core_clk);
      if (port_training != 2'b00 || link != 2'b00)
        fail("a port left DOWN with its down event not taken");
    end
    hold_ready = 1'b0;
    wait_up(0);
    wait_up(1);
    drain_events();

    // Up and down both waiting in one port's queue
    next_cause[0] = 3'd3;
    side0.corrupt_next = 1'b1;
    wait_until_us(DETECT_LIMIT, LINK, 0, 1'b0, "link-status low");
    wait_until_us(20.0 * US, TRAINING, 0, 1'b1, "training");
    hold_ready = 1'b1;
    wait_up(0);
    side0.corrupt_next = 1'b1;
    wait_until_us(DETECT_LIMIT, LINK, 0, 1'b0, "link-status low");
    cycles(100);
    if (!event_valid || event_kind != EVENT_UP || expected[0].size() != 2)
      fail("port 0: up and down events not both held");
    cycles(1000);
    hold_ready = 1'b0;
    wait_up(0);
    drain_events();
    check_counters("after backpressure");

    // Source mode: port 1 is disabled first, as the register file demands,
    // and then enabled again while its source is in force
    $display("%0.3f us source mode", $realtime / US);
    next_cause[1] = 3'd0;
    @(negedge core_clk) port_enable[1] = 1'b0;
    wait_until_us(DETECT_LIMIT, LINK, 1, 1'b0, "link-status low");
    cycles(100);
    drain_events();
    check_counters("before the switch to the source");
    trainings_before = trainings_seen[1];
    events_before    = events_seen[1];

    // Windows of 100 cycles from the change of mode, held cycles in windows
    // 0, 2, 3, 4 and 5 and none in 1 and 6
    @(negedge core_clk) source_mode[1] = 1'b1;
    @(posedge core_clk);
    stall_before = stall_microseconds[1];
    for (int n = 1; n <= 700; n++) begin
      @(negedge core_clk);
      port_enable[1]  = n >= 5;
      source_held[1]  = n == 50 || n == 300 || n == 301 || (n >= 480 && n < 520);
      source_frame[1] = n == 10 || n == 20 || n == 30;
      if (source_frame[1])
        source_frames_sent[1]++;
      if (!rx_reset[1] || port_training[1] || link[1] || credit[1] || !receive_drained[1])
        fail($sformatf("port 1: not held disabled in source mode, cycle %0d: receive reset %b, training %b, link %b, credit %b, drained %b",
                       n, rx_reset[1], port_training[1], link[1], credit[1], receive_drained[1]));
    end
    @(negedge core_clk) source_held[1] = 1'b0;
    source_frame[1] = 1'b0;
    if (stall_microseconds[1] - stall_before != 32'd5)
      fail($sformatf("port 1: %0d stalled windows in source mode, expected 5", stall_microseconds[1] - stall_before));

    start_time = $realtime;
    while ($realtime - start_time < 30.0 * US) begin
      @(posedge core_clk);
      if (!rx_reset[1] || port_training[1] || link[1] || credit[1])
        fail("port 1: trained in source mode");
    end
    if (trainings_seen[1] != trainings_before || events_seen[1] != events_before || expected[1].size() != 0)
      fail("port 1: training or events in source mode");
    check_counters("in source mode");

    @(negedge core_clk) source_mode[1] = 1'b0;
    wait_up(1);
    drain_events();
    check_counters("after the source");

    // SRAM test: the running level holds both ports down whatever their
    // enables. Port 1 is disabled first, as the register file demands, and
    // enabled during the test. Port 0 is still up, so it goes down as on a
    // disable, with a down event of cause 0 and no loss.
    $display("%0.3f us SRAM test hold", $realtime / US);
    next_cause[0] = 3'd0;
    next_cause[1] = 3'd0;
    @(negedge core_clk) port_enable[1] = 1'b0;
    wait_until_us(DETECT_LIMIT, LINK, 1, 1'b0, "link-status low");
    cycles(100);
    drain_events();
    check_counters("before the SRAM test");
    trainings_before = trainings_seen[0] + trainings_seen[1];
    events_before    = events_seen[0] + events_seen[1];

    @(negedge core_clk) sram_test_running = 1'b1;
    fault_time = $realtime;
    detect("SRAM test running", 0, fault_time, 0, 1'b1, 50_000.0);
    cycles(5);
    drain_events();
    if (events_seen[0] + events_seen[1] != events_before + 1)
      fail($sformatf("%0d events as the SRAM test started, expected port 0's down event alone",
                     events_seen[0] + events_seen[1] - events_before));
    events_before = events_seen[0] + events_seen[1];
    start_time = $realtime;
    while ($realtime - start_time < 40.0 * US) begin
      @(negedge core_clk);
      if ($realtime - start_time > 10.0 * US)
        port_enable[1] = 1'b1;
      for (int p = 0; p < 2; p++)
        if (!rx_reset[p] || port_training[p] || link[p] || credit[p]
            || (!receive_drained[p] && $realtime - fault_time > 0.5 * US))
          fail($sformatf("port %0d: not held down by the SRAM test: receive reset %b, training %b, link %b, credit %b, drained %b",
                         p, rx_reset[p], port_training[p], link[p], credit[p], receive_drained[p]));
    end
    if (trainings_seen[0] + trainings_seen[1] != trainings_before || events_seen[0] + events_seen[1] != events_before
        || expected[0].size() != 0 || expected[1].size() != 0)
      fail("training or events while the SRAM test runs");
    check_counters("during the SRAM test");

    @(negedge core_clk) sram_test_running = 1'b0;
    wait_up(0);
    wait_up(1);
    drain_events();
    check_counters("after the SRAM test");

    // Core reset alone in mid-traffic
    $display("%0.3f us core reset", $realtime / US);
    wait_mid_frame(1);
    #3333;
    core_reset = 1'b1;
    #1;
    if (|link || |credit || rx_reset != 2'b11 || event_valid)
      fail("link, credit or events not dropped at once by the core reset");
    cycles(4);
    losses_seen        = '{0, 0};
    loss_cause_seen    = '{3'd0, 3'd0};
    stall_expected     = '{0, 0};
    held_expected      = '{0, 0};
    stall_partial      = '{0, 0};
    held_in_window     = '{1'b0, 1'b0};
    source_frames_sent = '{0, 0};
    @(negedge core_clk) core_reset = 1'b0;
    commits_base  = '{side0.commits, side1.commits};
    failures_base = '{side0.failures, side1.failures};
    hold_ready  = 1'b1;
    event_ready = 1'b1;
    @(posedge core_clk);
    #1;
    if (event_valid || |credit || |link || rx_reset != 2'b11 || |frames || |check_errors || |link_losses
        || |stall_microseconds || |trainings || |training_failures || |loss_cause || |failure_cause
        || |clock_present || |receive_drained || |source_held_cycles)
      fail("outputs not idle in the first cycle after the core reset");
    hold_ready = 1'b0;
    wait_up(0);
    wait_up(1);
    cycles(3000);
    drain_events();
    check_counters("after the core reset");

    // SUMMARY
    $display("link_tb: detection times");
    foreach (detections[i])
      $display("  %s", detections[i]);
    $display("link_tb: events port 0 %0d, port 1 %0d, skid at most %0d and %0d frames",
             events_seen[0], events_seen[1], side0.level_max, side1.level_max);
    if (errors == 0) begin
      $display("link_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "link_tb: FAIL, %0d errors", errors);
    end
  end

  initial begin
    #(3000.0 * US);
    $fatal(1, "link_tb: FAIL, timeout");
  end

endmodule
