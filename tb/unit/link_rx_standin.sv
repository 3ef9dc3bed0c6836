// Behavioural receive side of one cable for the link testbench: clock, training, frames and skid level.
`timescale 1ps / 1ps

module link_rx_standin #(
  parameter int TRAIN_BEATS = 2000,      // about 13 us of rx_clk
  parameter int IDLE_BEATS  = 10,        // between frames, 76 beats a frame
  parameter int OVERRUN     = 8
) (
  input  logic        core_clk,
  input  logic        rx_reset_request,  // from the link monitor, asynchronous
  input  logic        clkdiv_reset,
  input  logic        eclk_stop,
  input  logic        credit,
  input  logic        link,

  output logic        rx_clock_probe,
  output logic        symbol_toggle,
  output logic        check_fail_toggle,
  output logic        rx_aligned,
  output logic        frame_committed,
  output logic [47:0] last_commit_cycle,
  output logic [4:0]  level
);

  // FAULT CONTROLS, SET BY THE TESTBENCH
  typedef enum int {CLOCK_NORMAL, CLOCK_STOPPED, CLOCK_SLOW, CLOCK_FAST} clock_mode_t;

  clock_mode_t clock_mode     = CLOCK_NORMAL;
  bit          no_pattern     = 1'b0;    // the far end sends no training pattern
  bit          symbols_stuck  = 1'b0;    // good beats stop, the clock runs on
  bit          corrupt_next   = 1'b0;    // next check beat is bad
  bit          jump_next      = 1'b0;    // next frame skips cycle numbers
  bit          consume_enable = 1'b1;
  bit          garbage        = 1'b0;    // data unusable but toggles go on (chattering cases)

  int          commits        = 0;       // since the last testbench clear
  int          failures       = 0;
  realtime     fail_time      = 0;
  int          level_max      = 0;

  // RECEIVE CLOCK
  // CLKDIVF in reset or a stopped edge clock holds rx_clk still.
  logic rx_clk = 1'b0;
  int   half_ps;

  always_comb
    case (clock_mode)
      CLOCK_SLOW: half_ps = 100000;      // 10 MHz on the pin, rx_clk 5 MHz
      CLOCK_FAST: half_ps = 2500;        // 400 MHz on the pin, rx_clk 200 MHz
      default:    half_ps = 3333;
    endcase

  initial forever
    if (clock_mode != CLOCK_STOPPED && !eclk_stop && !clkdiv_reset) begin
      #(half_ps);
      rx_clk = !rx_clk;
    end else begin
      if (clkdiv_reset)
        rx_clk = 1'b0;
      #1000;
    end

  // Never reset, like the divider in the cable I/O cell
  logic [3:0] probe_count = '0;

  always_ff @(posedge rx_clk)
    probe_count <= probe_count + 4'd1;

  assign rx_clock_probe = probe_count[3];

  // RECEIVE RESET
  logic rx_reset;

  reset_sync rx_reset_sync (
    .clk         (rx_clk),
    .async_reset (rx_reset_request),
    .reset       (rx_reset)
  );

  // FAR END
  // The emulator runs on the forwarded clock and sees link and credit
  // through its own synchronisers.
  logic [1:0]  link_seen_chain   = '0;
  logic [1:0]  credit_seen_chain = '0;
  logic        link_seen;
  logic        credit_seen;
  logic [47:0] emulator_cycle = 48'h1000;
  int          beat_in_frame  = -1;      // -1 between frames, 0 header, 1..64 payload, 65 check
  int          idle_left      = 0;
  int          overrun_count  = 0;
  bit          frame_bad;
  bit          was_linked     = 1'b0;

  always_ff @(posedge rx_clk) begin
    link_seen_chain   <= {link_seen_chain[0], link};
    credit_seen_chain <= {credit_seen_chain[0], credit};
  end

  assign link_seen   = link_seen_chain[1];
  assign credit_seen = credit_seen_chain[1];

  // RECEIVER
  typedef enum int {BEAT_TRAIN, BEAT_IDLE, BEAT_HEADER, BEAT_PAYLOAD, BEAT_CHECK, BEAT_NONE} beat_t;

  int          train_count;
  bit          locked;
  bit          armed;
  bit          broken;
  bit          failed;
  logic [47:0] frame_cycle;
  logic [47:0] base_cycle;
  logic        commit_toggle = 1'b0;
  logic [47:0] commit_cycle  = '0;
  beat_t       beat;
  logic [47:0] header_cycle;
  bit          check_good;

  initial begin
    symbol_toggle     = 1'b0;
    check_fail_toggle = 1'b0;
  end

  always @(posedge rx_clk) begin
    // Far end: one beat per rx_clk cycle
    beat = BEAT_NONE;
    if (!link_seen) begin
      if (beat_in_frame >= 0 || was_linked)
        emulator_cycle = emulator_cycle + 48'd1000;   // frames dropped while down
      beat_in_frame = -1;
      was_linked    = 1'b0;
      overrun_count = 0;
      if (!no_pattern)
        beat = BEAT_TRAIN;
    end else begin
      was_linked = 1'b1;
      if (credit_seen)
        overrun_count = 0;
      if (beat_in_frame < 0) begin
        if (idle_left > 0) begin
          idle_left--;
          beat = BEAT_IDLE;
        end else if (credit_seen || overrun_count < OVERRUN) begin
          if (!credit_seen)
            overrun_count++;
          if (jump_next) begin
            emulator_cycle = emulator_cycle + 48'd5;
            jump_next      = 1'b0;
          end
          frame_bad     = corrupt_next;
          corrupt_next  = 1'b0;
          header_cycle  = emulator_cycle;
          beat_in_frame = 0;
          beat          = BEAT_HEADER;
        end else begin
          beat = BEAT_IDLE;
        end
      end else if (beat_in_frame < 65) begin
        beat_in_frame++;
        beat = beat_in_frame == 65 ? BEAT_CHECK : BEAT_PAYLOAD;
        if (beat == BEAT_CHECK) begin
          check_good     = !frame_bad;
          beat_in_frame  = -1;
          idle_left      = IDLE_BEATS;
          emulator_cycle = emulator_cycle + 48'd1;
        end
      end
    end
    if (symbols_stuck && beat != BEAT_TRAIN)
      beat = BEAT_NONE;

    // Receiver
    if (rx_reset) begin
      train_count = 0;
      rx_aligned  = 1'b0;
      locked      = 1'b0;
      armed       = 1'b0;
      broken      = 1'b0;
      failed      = 1'b0;
    end else if (!rx_aligned) begin
      if (beat == BEAT_TRAIN && !garbage)
        train_count++;
      if (train_count >= TRAIN_BEATS)
        rx_aligned = 1'b1;
    end else if (garbage) begin
      symbol_toggle = !symbol_toggle;
    end else begin
      case (beat)
        BEAT_TRAIN:
          if (locked && !failed) begin
            failed            = 1'b1;
            check_fail_toggle = !check_fail_toggle;
          end
        BEAT_IDLE: begin
          locked        = 1'b1;
          symbol_toggle = !symbol_toggle;
        end
        BEAT_HEADER: begin
          locked        = 1'b1;
          symbol_toggle = !symbol_toggle;
          broken        = armed && header_cycle != base_cycle + 48'd1;
          frame_cycle   = header_cycle;
        end
        BEAT_CHECK: begin
          symbol_toggle = !symbol_toggle;
          if (check_good && !broken && !failed) begin
            commit_toggle = !commit_toggle;
            commit_cycle  = frame_cycle;
          end else if (!failed) begin
            failed            = 1'b1;
            check_fail_toggle = !check_fail_toggle;
            failures++;
            fail_time = $realtime;
          end
          armed      = 1'b1;
          base_cycle = frame_cycle;
        end
        default: ;
      endcase
    end
  end

  // SKID LEVEL
  // The commit toggle crosses like the skid's Gray count; the cycle number
  // is stable long before it. Outputs change on the clock edge through
  // nonblocking assignments, as from flops.
  logic [2:0] commit_chain = '0;
  int         committed_core = 0;
  int         consumed       = 0;
  int         read_cycles    = 0;

  initial begin
    frame_committed   = 1'b0;
    last_commit_cycle = '0;
    level             = '0;
    rx_aligned        = 1'b0;
  end

  always @(posedge core_clk) begin
    commit_chain <= {commit_chain[1:0], commit_toggle};
    if (commit_chain[2] != commit_chain[1]) begin
      committed_core++;
      last_commit_cycle <= commit_cycle;
    end
    frame_committed <= commit_chain[2] != commit_chain[1];

    // A frame takes the core 32 cycles
    if (consume_enable && committed_core != consumed) begin
      read_cycles++;
      if (read_cycles == 32) begin
        read_cycles = 0;
        consumed++;
      end
    end
    level <= 5'(committed_core - consumed);
    if (committed_core - consumed > level_max)
      level_max = committed_core - consumed;
    if (committed_core - consumed > 16)
      $error("link_rx_standin: skid overflow, %0d frames held", committed_core - consumed);
  end

  // Counted at the edge where the device counts them
  always @(posedge core_clk)
    if (frame_committed)
      commits++;

endmodule
