// Cable receiver: lane training, deskew and frame check of one cable.
module cable_receiver #(
  parameter int TAPS           = 128,
  parameter int SETTLE_BEATS   = 8,
  parameter int COMPARE_BEATS  = 20,
  parameter int MIN_EYE_TAPS   = 8,
  parameter int VERIFY_BEATS   = 16,
  parameter int TIMEOUT_CYCLES = 7500, // 50 us of rx_clk
  parameter bit DELAY_UP       = 1'b0  // DIRECTION level that adds delay
) (
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic        rx_fifo_reset,

  // LANES
  input  logic [63:0] lane_data,
  output logic [15:0] delay_load_n,
  output logic [15:0] delay_move,
  output logic [15:0] delay_direction,
  input  logic [15:0] delay_cflag,

  // FRAMES TO THE SKID BUFFER
  output logic        beat_valid,
  output logic [5:0]  beat_index,
  output logic [63:0] beat_data,
  output logic [47:0] frame_cycle,
  output logic        frame_commit,
  input  logic        frame_space,

  // STATUS FOR THE LINK MONITOR
  output logic        symbol_toggle,
  output logic        check_fail_toggle,
  output logic        status_training,
  output logic        status_aligned,
  output logic        status_locked,
  output logic        train_timeout,

  // LANE FIGURES OF THE LAST ALIGNED TRAINING
  output logic [15:0][23:0] lane_figures,  // rotation, delay bits, tap, eye taps per lane
  output logic        figures_toggle
);

  localparam logic [15:0] TRAIN         = 16'hF0A6;
  localparam int          LANES         = 16;
  localparam int          TIMEOUT_WIDTH = $clog2(TIMEOUT_CYCLES + 1);

  // LOCAL RESETS
  // A FIFO reset is a board reset, which restarts training as well. Both
  // resets come from synchronisers outside the port, so each passes through
  // a flop here that is set at once and released one cycle later. Their
  // wide fan-out then starts beside the receiver.
  logic link_reset_request;
  logic link_reset;
  logic toggle_reset;

  assign link_reset_request = rx_reset || rx_fifo_reset;

  always_ff @(posedge rx_clk or posedge link_reset_request)
    if (link_reset_request)
      link_reset <= 1'b1;
    else
      link_reset <= 1'b0;

  always_ff @(posedge rx_clk or posedge rx_fifo_reset)
    if (rx_fifo_reset)
      toggle_reset <= 1'b1;
    else
      toggle_reset <= 1'b0;

  // INPUT REGISTER
  logic [63:0] lane_q;

  always_ff @(posedge rx_clk)
    lane_q <= lane_data;

  // LANES
  logic             compare_clear;
  logic             compare_enable;
  logic             search_clear;
  logic             search_enable;
  logic             search_first;
  logic             search_last;
  logic [15:0]      pattern;
  logic [3:0]       rotation;
  logic [3:0]       search_rotation;
  logic [LANES-1:0] delay_load;
  logic [3:0]       delay_bits;

  logic [LANES-1:0]      mismatch;
  logic [LANES-1:0]      found;
  logic [LANES-1:0][3:0] lane_rotation;
  logic [63:0]           beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rx_lane lane_align (
      .rx_clk         (rx_clk),
      .raw            (lane_q[4*lane +: 4]),
      .compare_clear  (compare_clear),
      .compare_enable (compare_enable),
      .mismatch       (mismatch[lane]),
      .search_clear   (search_clear),
      .search_enable  (search_enable),
      .search_first   (search_first),
      .search_last    (search_last),
      .expected       (pattern[3:0]),
      .rotation       (search_rotation),
      .found          (found[lane]),
      .lane_rotation  (lane_rotation[lane]),
      .delay_load     (delay_load[lane]),
      .delay_bits     (delay_bits),
      .nibble         (beat[4*lane +: 4])
    );
  end

  // TRAINING BEAT CHECK
  // A good training beat has every lane equal and follows the previous
  // beat's place in the word; the result is registered before the sequencer.
  logic       lanes_equal;
  logic [3:0] lane0_nibble;
  logic       train_nibble;
  logic [1:0] train_phase;
  logic [1:0] last_phase;
  logic       train_good;

  always_ff @(posedge rx_clk) begin
    lanes_equal  <= beat == {LANES{beat[3:0]}};
    lane0_nibble <= beat[3:0];
  end

  always_comb begin
    train_nibble = 1'b1;
    train_phase  = 2'd0;
    case (lane0_nibble)
      TRAIN[3:0]:   train_phase = 2'd0;
      TRAIN[7:4]:   train_phase = 2'd1;
      TRAIN[11:8]:  train_phase = 2'd2;
      TRAIN[15:12]: train_phase = 2'd3;
      default:      train_nibble = 1'b0;
    endcase
  end

  always_ff @(posedge rx_clk) begin
    last_phase <= train_phase;
    train_good <= lanes_equal && train_nibble && train_phase == last_phase + 2'd1;
  end

  // TRAINING SEQUENCE
  // The delay line spans about 1.9 UI, so the scan crosses one or two bit
  // edges and normally holds one whole eye. The widest stable run is taken
  // and the lane is reloaded and stepped to its middle. Conditions that
  // need more than a few LUT levels are registered a cycle ahead.
  typedef enum logic [4:0] {
    LOAD, SETTLE, COMPARE, RECORD, MOVE, SCAN_DONE, CENTRE, RELOAD, STEP,
    STEP_GAP, STEP_WAIT, WAIT, SEARCH, SEARCH_DONE, SKEW, BASE, DELAY, VERIFY,
    ALIGNED
  } train_state_t;

  train_state_t     state;
  logic [5:0]       timer;
  logic [6:0]       tap;
  logic [6:0]       step;
  logic [4:0]       sweep;
  logic [LANES-1:0] lane_done;
  logic [3:0]       skew_min;      // earliest lane offset against lane 0, signed
  logic [3:0]       base;
  logic             delay_bad;
  logic [4:0]       verify_count;
  logic [1:0]       search_phase;
  logic             load_active;
  logic [LANES-1:0] move_lanes;
  logic             track_start;
  logic             track_active;
  logic             track_busy;
  logic             eyes_shut;
  logic             cflag_all;
  logic             scan_end;
  logic             found_all;

  always_ff @(posedge rx_clk) begin
    cflag_all <= &delay_cflag;
    scan_end  <= tap == 7'(TAPS - 1) || cflag_all;
    found_all <= &found;
  end

  // CENTRING STEPS
  logic [LANES-1:0][6:0] centre;
  logic [LANES-1:0][7:0] eye_width;
  logic [LANES-1:0]      step_match;

  always_ff @(posedge rx_clk)
    for (int i = 0; i < LANES; i++)
      step_match[i] <= step == centre[i];

  // SKEW AND DELAY PIPELINE
  // The latest lane has the lowest rotation and sets the base; every lane
  // is delayed by its rotation above the base plus the base's slip.
  logic [3:0] lane_select;
  logic [3:0] rotation_q;
  logic [3:0] rotation_lane;
  logic [3:0] skew_offset;
  logic [3:0] lane_skew;
  logic [3:0] skew_lane;
  logic [4:0] lane_delay;
  logic [3:0] delay_lane;

  assign lane_select = sweep[3:0];

  always_ff @(posedge rx_clk) begin
    rotation_q    <= lane_rotation[lane_select];
    rotation_lane <= lane_select;
    skew_offset   <= rotation_q - lane_rotation[0];
    lane_skew     <= rotation_q - base;
    skew_lane     <= rotation_lane;
    lane_delay    <= {3'd0, base[1:0]} + {1'b0, lane_skew};
    delay_lane    <= skew_lane;
  end

  always_ff @(posedge rx_clk or posedge link_reset)
    if (link_reset) begin
      state        <= LOAD;
      timer        <= '0;
      tap          <= '0;
      step         <= '0;
      sweep        <= '0;
      lane_done    <= '0;
      skew_min     <= '0;
      base         <= '0;
      delay_bad    <= 1'b0;
      verify_count <= '0;
      search_phase <= '0;
      pattern      <= TRAIN;
      rotation     <= '0;
      load_active  <= 1'b1;
      move_lanes   <= '0;
    end else begin
      move_lanes <= '0;
      case (state)
        LOAD: begin
          load_active <= 1'b1;
          tap         <= '0;
          timer       <= timer + 6'd1;
          if (timer == 6'd3) begin
            load_active <= 1'b0;
            timer       <= 6'(SETTLE_BEATS - 1);
            state       <= SETTLE;
          end
        end
        SETTLE: begin
          timer <= timer - 6'd1;
          if (timer == 6'd0) begin
            timer <= 6'(COMPARE_BEATS - 1);
            state <= COMPARE;
          end
        end
        COMPARE: begin
          timer <= timer - 6'd1;
          if (timer == 6'd0)
            state <= RECORD;
        end
        RECORD:
          if (scan_end) begin
            state <= SCAN_DONE;
          end else begin
            move_lanes <= '1;
            state      <= MOVE;
          end
        MOVE: begin
          tap   <= tap + 7'd1;
          timer <= 6'(SETTLE_BEATS - 1);
          state <= SETTLE;
        end
        SCAN_DONE:
          if (!track_busy)
            state <= CENTRE;
        CENTRE:
          if (!track_busy) begin
            timer <= '0;
            if (eyes_shut) begin
              state <= LOAD;
            end else begin
              load_active <= 1'b1;
              state       <= RELOAD;
            end
          end
        RELOAD: begin
          step      <= '0;
          lane_done <= '0;
          timer     <= timer + 6'd1;
          if (timer == 6'd3) begin
            load_active <= 1'b0;
            state       <= STEP;
          end
        end
        STEP: begin
          move_lanes <= ~(lane_done | step_match);
          lane_done  <= lane_done | step_match;
          state      <= STEP_GAP;
        end
        STEP_GAP:
          if (&lane_done) begin
            timer <= 6'(SETTLE_BEATS - 1);
            state <= WAIT;
          end else begin
            step  <= step + 7'd1;
            state <= STEP_WAIT;
          end
        STEP_WAIT:
          state <= STEP;
        WAIT: begin
          timer <= timer - 6'd1;
          if (timer == 6'd0) begin
            pattern      <= {TRAIN[11:0], TRAIN[15:12]};
            rotation     <= '0;
            search_phase <= '0;
            state        <= SEARCH;
          end
        end
        SEARCH: begin
          // Rotation r is seen as the newest nibble bits 12+r+4k of the
          // word on beat k; each candidate moves on by one more bit.
          search_phase <= search_phase + 2'd1;
          if (search_phase == 2'd3) begin
            pattern  <= {pattern[4:0], pattern[15:5]};
            rotation <= rotation + 4'd1;
          end else begin
            pattern <= {pattern[3:0], pattern[15:4]};
          end
          if (search_phase == 2'd3 && rotation == 4'd15)
            state <= SEARCH_DONE;
        end
        SEARCH_DONE: begin
          sweep    <= '0;
          skew_min <= '0;
          state    <= SKEW;
        end
        SKEW: begin
          // Offsets arrive two cycles after their lane is selected
          sweep <= sweep + 5'd1;
          if (sweep >= 5'd2 && $signed(skew_offset) < $signed(skew_min))
            skew_min <= skew_offset;
          if (sweep == 5'd17) begin
            if (found_all) begin
              state <= BASE;
            end else begin
              timer <= '0;
              state <= LOAD;
            end
          end
        end
        BASE: begin
          base      <= lane_rotation[0] + skew_min;
          sweep     <= '0;
          delay_bad <= 1'b0;
          state     <= DELAY;
        end
        DELAY: begin
          // Delays arrive three cycles after their lane is selected
          sweep <= sweep + 5'd1;
          if (sweep >= 5'd3 && lane_delay > 5'd15)
            delay_bad <= 1'b1;
          if (sweep == 5'd18) begin
            timer        <= 6'd15;
            verify_count <= 5'(VERIFY_BEATS - 1);
            state        <= VERIFY;
          end
        end
        VERIFY:
          if (delay_bad) begin
            timer <= '0;
            state <= LOAD;
          end else if (timer != 6'd0) begin
            timer <= timer - 6'd1;
          end else if (!train_good) begin
            state <= LOAD;
          end else begin
            verify_count <= verify_count - 5'd1;
            if (verify_count == 5'd0)
              state <= ALIGNED;
          end
        default: ;
      endcase
    end

  // EYE TRACKING
  // One shared tracker walks the lanes after every tap, well inside the
  // next settle and compare time, and keeps per-lane runs in a LUT memory.
  // A second walk after the scan turns each widest run into its centre.
  // Reads are registered, so a walk takes 17 cycles.
  logic             track_centre;
  logic [3:0]       track_lane;
  logic             track_valid;
  logic [3:0]       tracked_lane;
  logic [LANES-1:0] unstable;
  logic [6:0]       record_tap;
  logic [22:0]      eye_state [LANES];     // run taps, eye taps, eye end
  logic [22:0]      eye_read;
  logic             lane_unstable;
  logic [7:0]       run_taps;
  logic [7:0]       eye_taps;
  logic [6:0]       eye_end;
  logic [7:0]       next_run;
  logic [7:0]       next_taps;
  logic [6:0]       next_end;

  assign track_busy  = track_active || track_valid;
  assign track_start = state == RECORD || (state == SCAN_DONE && !track_busy);

  always_ff @(posedge rx_clk or posedge link_reset)
    if (link_reset) begin
      track_active <= 1'b0;
      track_centre <= 1'b0;
      track_lane   <= '0;
      track_valid  <= 1'b0;
    end else begin
      track_valid <= track_active;
      if (track_start) begin
        track_active <= 1'b1;
        track_centre <= state == SCAN_DONE;
        track_lane   <= '0;
      end else if (track_active) begin
        track_lane <= track_lane + 4'd1;
        if (track_lane == 4'd15)
          track_active <= 1'b0;
      end
    end

  always_ff @(posedge rx_clk)
    if (state == RECORD) begin
      unstable   <= mismatch;
      record_tap <= tap;
    end

  // The first tap starts every lane from an empty record.
  always_ff @(posedge rx_clk) begin
    eye_read      <= record_tap == 7'd0 && !track_centre ? 23'd0 : eye_state[track_lane];
    lane_unstable <= unstable[track_lane];
    tracked_lane  <= track_lane;
  end

  assign {run_taps, eye_taps, eye_end} = eye_read;

  always_comb begin
    next_run  = run_taps + 8'd1;
    next_taps = eye_taps;
    next_end  = eye_end;
    if (lane_unstable) begin
      next_run = '0;
    end else if (run_taps >= eye_taps) begin
      next_taps = run_taps + 8'd1;
      next_end  = record_tap;
    end
  end

  always_ff @(posedge rx_clk)
    if (track_valid && !track_centre)
      eye_state[tracked_lane] <= {next_run, next_taps, next_end};

  always_ff @(posedge rx_clk) begin
    if (track_start)
      eyes_shut <= 1'b0;
    else if (track_valid && track_centre && eye_taps < 8'(MIN_EYE_TAPS))
      eyes_shut <= 1'b1;
    if (track_valid && track_centre) begin
      centre[tracked_lane]    <= eye_end - eye_taps[7:1];
      eye_width[tracked_lane] <= eye_taps;
    end
  end

  // LANE CONTROLS
  assign compare_clear  = state == SETTLE;
  assign compare_enable = state == COMPARE;
  assign search_clear   = state == WAIT;

  always_ff @(posedge rx_clk) begin
    search_enable   <= state == SEARCH;
    search_first    <= search_phase == 2'd0;
    search_last     <= search_phase == 2'd3;
    search_rotation <= rotation;
  end

  always_ff @(posedge rx_clk) begin
    delay_bits <= lane_delay[3:0];
    for (int i = 0; i < LANES; i++)
      delay_load[i] <= state == DELAY && sweep >= 5'd3 && delay_lane == 4'(i);
  end

  always_ff @(posedge rx_clk or posedge link_reset)
    if (link_reset) begin
      delay_load_n <= '0;
      delay_move   <= '0;
    end else begin
      delay_load_n <= {LANES{!load_active}};
      delay_move   <= move_lanes;
    end

  // Every step adds delay; centring reloads and counts up again.
  assign delay_direction = {LANES{DELAY_UP}};

  // FRAME CHECK
  // The beat is registered once more so that the CRC trees start from
  // flops placed beside them rather than out at the lanes.
  logic [63:0] frame_beat;
  logic        symbol_event;
  logic        fail_event;

  always_ff @(posedge rx_clk)
    frame_beat <= beat;

  rx_frame_check frame_check (
    .rx_clk       (rx_clk),
    .rx_reset     (link_reset),
    .enable       (state == ALIGNED),
    .beat         (frame_beat),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .frame_cycle  (frame_cycle),
    .frame_commit (frame_commit),
    .frame_space  (frame_space),
    .symbol_event (symbol_event),
    .fail_event   (fail_event),
    .locked       (status_locked)
  );

  // LANE FIGURES
  // Every figure of a training sits in a register that holds still from the
  // centring walk or the delay step until the next scan. The figures and
  // the load enable are staged one cycle before the holding register in
  // flops that see the receive reset only as a synchronous clear. A receive
  // reset that asserts next to the capture can then upset only the stage,
  // which settles within the cycle, so the holding register takes all of
  // the new figures or none. The toggle follows one cycle after the load.
  logic [LANES-1:0][3:0]  deskew_delay;
  logic                   aligned_start;
  logic                   figures_capture;   // staged load enable
  logic [LANES-1:0][23:0] figures_staged;
  logic                   figures_written;

  always_ff @(posedge rx_clk)
    for (int i = 0; i < LANES; i++)
      if (delay_load[i])
        deskew_delay[i] <= delay_bits;

  always_ff @(posedge rx_clk or posedge link_reset)
    if (link_reset)
      aligned_start <= 1'b0;
    else
      aligned_start <= state == ALIGNED && !status_aligned;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rx_clk) begin
    if (link_reset)
      figures_capture <= 1'b0;
    else
      figures_capture <= aligned_start;
    if (aligned_start)
      for (int i = 0; i < LANES; i++)
        figures_staged[i] <= {lane_rotation[i], deskew_delay[i], 1'b0, centre[i], eye_width[i]};
  end
  /* verilator lint_on SYNCASYNCNET */

  // Holding register and flag, all-domain reset only
  always_ff @(posedge rx_clk or posedge toggle_reset)
    if (toggle_reset) begin
      figures_written <= 1'b0;
      figures_toggle  <= 1'b0;
      lane_figures    <= '0;
    end else begin
      figures_written <= figures_capture;
      figures_toggle  <= figures_toggle ^ figures_written;
      if (figures_capture)
        lane_figures <= figures_staged;
    end

  // STATUS
  logic [TIMEOUT_WIDTH-1:0] timeout_count;

  always_ff @(posedge rx_clk or posedge link_reset)
    if (link_reset) begin
      status_training <= 1'b0;
      status_aligned  <= 1'b0;
      train_timeout   <= 1'b0;
      timeout_count   <= '0;
    end else begin
      status_training <= state != ALIGNED;
      status_aligned  <= state == ALIGNED;
      if (!status_locked && !train_timeout) begin
        timeout_count <= timeout_count + 1'b1;
        if (timeout_count == TIMEOUT_WIDTH'(TIMEOUT_CYCLES - 1))
          train_timeout <= 1'b1;
      end
    end

  // The toggles live outside the receive reset so that a reset never reads
  // as an event in the core domain. A check beat and the header right after
  // it raise symbol events one rx_clk cycle apart, and two changes inside a
  // core_clk period can cancel at the link monitor. So symbol_toggle changes
  // at most once in four rx_clk cycles, and an event in between is held
  // until the next change.
  logic       symbol_pending;
  logic [1:0] symbol_spacing;

  always_ff @(posedge rx_clk or posedge toggle_reset)
    if (toggle_reset) begin
      symbol_toggle     <= 1'b0;
      symbol_pending    <= 1'b0;
      symbol_spacing    <= '0;
      check_fail_toggle <= 1'b0;
    end else begin
      if (symbol_spacing != 2'd0)
        symbol_spacing <= symbol_spacing - 2'd1;
      if ((symbol_event || symbol_pending) && symbol_spacing == 2'd0) begin
        symbol_toggle  <= !symbol_toggle;
        symbol_pending <= 1'b0;
        symbol_spacing <= 2'd3;
      end else if (symbol_event) begin
        symbol_pending <= 1'b1;
      end
      check_fail_toggle <= check_fail_toggle ^ fail_event;
    end

endmodule
