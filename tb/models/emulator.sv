// Behavioural emulator board at the far end of one cable: forwarded clock, 16 lanes, credit and link-status.
`timescale 1ps / 1ps

module emulator #(
  parameter int    PORT = 0,
  parameter string NAME = "emulator"
) (
  output logic        clock,
  output logic [15:0] lane,
  input  logic        credit,
  input  logic        link
);

  import "DPI-C" function longint unsigned tb_emulator_frame_begin(input int port, input longint unsigned now_ps,
                                                                   input int corrupt, input longint unsigned jump);
  import "DPI-C" function longint unsigned tb_emulator_frame_beat(input int port, input int beat);
  import "DPI-C" function void tb_emulator_frame_end(input int port, input longint unsigned now_ps,
                                                     input int abandoned);
  import "DPI-C" function int tb_emulator_frames_left(input int port);

  localparam logic [15:0] TRAIN  = 16'hF0A6;
  localparam logic [63:0] IDLE   = 64'hA5A5_A5A5_A5A5_A5A5;
  localparam real         UI_PS  = 1.0e6 / 600.0;   // 600 Mb/s

  // Wire modes of the clock and of the lanes
  localparam int NORMAL  = 0;
  localparam int STOPPED = 1;
  localparam int CHATTER = 2;

  // SETTINGS
  // Changed through hierarchical references, the timing ones before start.
  real    ppm            = 0.0;       // forwarded clock against nominal, positive is faster
  real    drift_ppm      = 0.0;       // amplitude of a slow sinusoidal wander
  real    drift_period_us = 200.0;
  int     base_ps        = 0;         // clock edge to lane edges
  int     skew_ps [16];               // per lane, up to 2 UI
  int     jitter_ps      = 60;        // each lane edge moves by up to this either way
  int     edge_grid_ps   = 25;        // lane edges are rounded to this grid
  int     sync_ps        = 100_000;   // credit and link-status input synchroniser
  int     overrun        = 8;         // frames started after credit is seen low
  longint cycle_period_ps = 500_000;  // emulated cycle, 2 M cycles/s
  int     extra_idle_max = 0;         // random idle beats added between frames
  int     run_frames     = 0;         // frames sent back to back, 0 keeps the cycle period's grid
  int     run_idle       = 0;         // idle beats after each run
  int     run_gap        = 0;         // idle beats between the frames of a run
  bit     frames_enabled = 1'b0;

  // FAULTS
  int     clock_mode       = NORMAL;
  int     lanes_mode       = NORMAL;
  int     chatter_min_ps   = 20_000;
  int     chatter_max_ps   = 200_000;
  logic [15:0] stuck_mask  = '0;
  logic [15:0] stuck_value = '0;
  bit     corrupt_next     = 1'b0;    // CRC error in the next frame
  longint jump_next        = 0;       // cycle numbers skipped before the next frame

  // FIGURES
  longint frames_started   = 0;
  longint first_frame_ps   = 0;       // start of the first frame and of the latest one
  longint last_frame_ps    = 0;
  longint frames_sent      = 0;
  longint frames_abandoned = 0;
  longint overrun_frames   = 0;
  longint stall_beats      = 0;       // beats where a frame was due and credit held it
  longint link_drops_seen  = 0;
  longint link_rises_seen  = 0;
  longint runs_started     = 0;       // frames that open a run, and when the latest one's
  longint run_start_ps     = 0;       // header leaves the pins, lane skew apart
  int     run_length       = 0;       // frames of the current run whose header follows a check beat
  int     run_longest      = 0;
  longint runs_whole       = 0;       // runs sent back to back from the first frame to the last
  longint check_beat       = -1;      // beat index of the latest check beat

  // CONTROL INPUTS
  // Both pairs reach the beat engine through the far end's synchroniser.
  logic credit_seen = 1'b0;
  logic link_seen   = 1'b0;

  always @(credit)
    see_credit(credit);
  always @(link)
    see_link(link);

  task automatic see_credit(input logic value);
    fork
      begin
        #(sync_ps * 1ps);
        credit_seen = value;
      end
    join_none
  endtask

  task automatic see_link(input logic value);
    fork
      begin
        #(sync_ps * 1ps);
        link_seen = value;
      end
    join_none
  endtask

  // UNIT INTERVAL TIMELINE
  // Start time of every unit interval, kept for the last 256 intervals so
  // that the clock and the skewed lanes read the same drifting timeline.
  real    ui_time [256];
  longint ui_filled = -1;

  function automatic real ui_start(input longint index);
    while (ui_filled < index) begin
      real now_ps;
      real rate;
      if (ui_filled < 0) begin
        ui_time[0] = 1000.0;
        ui_filled  = 0;
        continue;
      end
      now_ps = ui_time[ui_filled % 256];
      rate   = ppm + drift_ppm * $sin(2.0 * 3.14159265358979 * now_ps / (drift_period_us * 1.0e6));
      ui_time[(ui_filled + 1) % 256] = now_ps + UI_PS / (1.0 + rate * 1.0e-6);
      ui_filled++;
    end
    return ui_time[index % 256];
  endfunction

  // BEAT ENGINE
  // Beats are made in order as the lanes first need them, 64 kept.
  logic [63:0] beats [64];
  longint      beats_made    = 0;
  bit          in_frame      = 1'b0;
  int          frame_beat    = 0;
  int          idle_left     = 0;
  int          run_left      = 0;
  int          overrun_left  = 0;
  longint      next_frame_ps = 0;
  logic        link_last     = 1'b0;

  function automatic logic [63:0] training_beat(input longint index);
    logic [3:0] nibble;
    nibble = TRAIN[4 * int'(index % 4) +: 4];
    return {16{nibble}};
  endfunction

  function automatic logic [63:0] make_beat(input longint index);
    longint now_ps;
    now_ps = longint'($time);

    if (link_seen != link_last) begin
      if (link_seen)
        link_rises_seen++;
      else
        link_drops_seen++;
      link_last = link_seen;
    end

    // Link-status low: abandon any frame at once and train
    if (!link_seen) begin
      if (in_frame) begin
        tb_emulator_frame_end(PORT, now_ps, 1);
        frames_abandoned++;
        in_frame = 1'b0;
      end
      overrun_left = 0;
      return training_beat(index);
    end

    if (credit_seen)
      overrun_left = overrun;

    if (in_frame) begin
      logic [63:0] beat;
      beat = tb_emulator_frame_beat(PORT, frame_beat);
      frame_beat++;
      if (frame_beat == 66) begin
        in_frame = 1'b0;
        frames_sent++;
        check_beat = index;
        tb_emulator_frame_end(PORT, now_ps, 0);
        idle_left = extra_idle_max > 0 ? int'($urandom_range(extra_idle_max)) : 0;
        if (run_frames > 0) begin
          run_left--;
          idle_left = run_left > 0 ? run_gap : run_idle;
          if (run_left == 0 && run_length >= run_frames)
            runs_whole++;
        end
      end
      return beat;
    end

    if (idle_left > 0) begin
      idle_left--;
      return IDLE;
    end

    // Start a frame when one is due, there is stimulus and credit allows. In runs the
    // frames follow the idle beats at once.
    if (frames_enabled && (run_frames > 0 || now_ps >= next_frame_ps) && tb_emulator_frames_left(PORT) != 0) begin
      if (credit_seen || overrun_left > 0) begin
        if (!credit_seen) begin
          overrun_left--;
          overrun_frames++;
        end
        void'(tb_emulator_frame_begin(PORT, now_ps, int'(corrupt_next), jump_next));
        corrupt_next = 1'b0;
        jump_next    = 0;
        frames_started++;
        if (frames_started == 1)
          first_frame_ps = now_ps;
        last_frame_ps = now_ps;
        if (run_frames > 0 && run_left <= 0) begin
          run_left = run_frames;
          runs_started++;
          run_start_ps = longint'(ui_start(4 * index)) + longint'(base_ps);
        end
        run_length = index == check_beat + 1 ? run_length + 1 : 1;
        if (run_length > run_longest)
          run_longest = run_length;
        // Frame starts keep to the cycle period's grid, which restarts after a stall
        next_frame_ps = now_ps - next_frame_ps < cycle_period_ps ? next_frame_ps + cycle_period_ps
                                                                  : now_ps + cycle_period_ps;
        in_frame      = 1'b1;
        frame_beat    = 1;
        return tb_emulator_frame_beat(PORT, 0);
      end
      stall_beats++;
    end
    return IDLE;
  endfunction

  // End of the last unit interval of the latest check beat on the latest lane
  function automatic longint check_end_ps();
    int latest;
    latest = 0;
    for (int i = 0; i < 16; i++)
      if (skew_ps[i] > latest)
        latest = skew_ps[i];
    return longint'(ui_start(4 * check_beat + 4)) + longint'(base_ps + latest);
  endfunction

  function automatic logic [63:0] beat_at(input longint index);
    while (beats_made <= index) begin
      beats[beats_made % 64] = make_beat(beats_made);
      beats_made++;
    end
    return beats[index % 64];
  endfunction

  // WIRE DRIVER
  // One process keeps the next event of the clock and of every lane and
  // waits only for the earliest one that changes a pin.
  real    clock_next;
  longint clock_ui = 0;
  real    lane_next [16];
  longint lane_ui   [16];
  logic [15:0] lane_level = '0;         // what each lane pin carries

  // +lanes=sampled records the lane edges for the gearbox models and leaves
  // the pins still; +lanes=compare records them and drives the pins
  initial begin
    string mode;
    if ($value$plusargs("lanes=%s", mode))
      case (mode)
        "pins":    ;
        "sampled": begin ecp5_board::lanes_sampled = 1'b1; ecp5_board::lanes_recorded = 1'b1; end
        "compare": ecp5_board::lanes_recorded = 1'b1;
        default:   $fatal(1, "%s: +lanes=%s, expected pins, sampled or compare", NAME, mode);
      endcase
    // The compare check is shown to fail with every recorded edge one tap late
    if ($value$plusargs("break=%s", mode) && mode == "lane_delay")
      ecp5_board::record_extra_ps = ecp5_board::tap_ps;
  end

  final
    if (PORT == 0 && ecp5_board::lanes_recorded && !ecp5_board::lanes_sampled)
      $display("lanes compare: %0d gearbox samples, %0d differ on an edge at the sampling picosecond, %0d otherwise",
               ecp5_board::lane_samples, ecp5_board::lane_ties, ecp5_board::lane_mismatches);

  function automatic void set_lane(input int index, input logic value, input real at_ps);
    if (value == lane_level[index])
      return;
    lane_level[index] = value;
    if (ecp5_board::lanes_recorded)
      ecp5_board::record_edge(PORT, index, longint'(at_ps), value);
    if (!ecp5_board::lanes_sampled)
      lane[index] = value;
  endfunction

  initial begin
    clock = 1'b0;
    lane  = '0;
    for (int i = 0; i < 16; i++)
      if (skew_ps[i] < 0 || skew_ps[i] > 2 * int'(UI_PS) + 1)
        skew_ps[i] = 0;
  end

  function automatic real lane_edge(input int index, input longint ui);
    real jitter;
    jitter = jitter_ps > 0 ? real'($urandom_range(2 * jitter_ps)) - real'(jitter_ps) : 0.0;
    // Edges fall on a grid of edge_grid_ps, so that lanes share simulator time steps
    return real'(edge_grid_ps) * $floor((ui_start(ui) + real'(base_ps + skew_ps[index]) + jitter) /
                                          real'(edge_grid_ps) + 0.5);
  endfunction

  function automatic logic lane_bit(input int index, input longint ui);
    logic [63:0] beat;
    logic        value;
    beat  = beat_at(ui / 4);
    value = beat[4 * index + int'(ui % 4)];
    if (stuck_mask[index])
      value = stuck_value[index];
    return value;
  endfunction

  initial begin
    #1;
    clock_next = ui_start(0);
    for (int i = 0; i < 16; i++) begin
      lane_ui[i]   = 0;
      lane_next[i] = lane_edge(i, 0);
    end

    forever begin
      real earliest;
      int  source;
      earliest = clock_next;
      source   = -1;
      for (int i = 0; i < 16; i++)
        if (lane_next[i] < earliest) begin
          earliest = lane_next[i];
          source   = i;
        end
      // A lane edge that keeps its value needs no wait, once its beat is made
      if (source >= 0 && lanes_mode == NORMAL && lane_ui[source] / 4 < beats_made &&
          lane_bit(source, lane_ui[source]) == lane_level[source]) begin
        lane_ui[source]++;
        lane_next[source] = lane_edge(source, lane_ui[source]);
        continue;
      end

      // Sampled lanes wait only for the edges that make a beat, so that
      // every beat is still made at the time its first edge leaves
      if (earliest > real'($time) &&
          !(ecp5_board::lanes_sampled && source >= 0 && lane_ui[source] / 4 < beats_made))
        #((earliest - real'($time)) * 1ps);

      if (source < 0) begin
        case (clock_mode)
          NORMAL: begin
            clock      = !clock;
            clock_ui++;
            clock_next = ui_start(clock_ui);
          end
          STOPPED: begin
            clock      = 1'b0;
            clock_ui++;
            clock_next = ui_start(clock_ui);
          end
          default: begin
            clock      = !clock;
            clock_next = real'($time) + real'($urandom_range(chatter_max_ps, chatter_min_ps)) / 2.0;
            while (ui_start(clock_ui) < clock_next)
              clock_ui++;
          end
        endcase
      end else begin
        logic value;
        value = lane_bit(source, lane_ui[source]);
        case (lanes_mode)
          NORMAL:  set_lane(source, value, earliest);
          STOPPED: ;
          default: set_lane(source, 1'($urandom), earliest);
        endcase
        lane_ui[source]++;
        lane_next[source] = lane_edge(source, lane_ui[source]);
      end
    end
  end

endmodule
