// Link monitor of one port: loss detection, training control, link events and counters.
module link_monitor #(
  parameter int SYMBOL_CYCLES  = 200,    // 2 us
  parameter int TRAIN_CYCLES   = 10000,  // 100 us
  parameter int SYNC_CYCLES    = 8,      // per step of the clock restart
  parameter int DRAIN_CYCLES   = 32,     // rx reset held before the last cycle is taken
  parameter int WINDOW_CYCLES  = 100,
  parameter int EDGES_MIN      = 8,
  parameter int EDGES_MAX      = 11
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        port_enable,
  input  logic        source_mode,       // the pattern source drives the port
  input  logic        sram_test_running, // synchronised, the SRAM test holds every port down

  // RECEIVE SIDE, ASYNCHRONOUS
  input  logic        rx_clock_probe,
  input  logic        symbol_toggle,
  input  logic        check_fail_toggle,
  input  logic        rx_aligned,
  output logic        rx_reset,
  output logic        clkdiv_reset,
  output logic        eclk_stop,

  // FRAMES
  input  logic        frame_committed,   // one cycle per commit
  input  logic [47:0] last_commit_cycle,
  input  logic        source_frame,      // last pair of a source frame taken

  // PORT LEVELS
  output logic        port_up,
  output logic        port_training,
  output logic        link,
  output logic        receive_drained,   // receive reset held long enough that no commit follows
  output logic        clock_present,     // the last clock window was in range

  // LINK EVENTS
  output logic        event_valid,
  input  logic        event_ready,
  output logic [1:0]  event_kind,
  output logic [2:0]  event_cause,
  output logic [47:0] event_cycle,

  // COUNTERS
  output logic [31:0] frames,
  output logic [31:0] check_errors,
  output logic [31:0] link_losses,
  output logic [31:0] trainings,
  output logic [31:0] training_failures,
  output logic [2:0]  loss_cause,
  output logic [2:0]  failure_cause
);

  localparam logic [1:0] EVENT_DOWN = 2'd1;
  localparam logic [1:0] EVENT_UP   = 2'd2;

  localparam logic [2:0] CAUSE_NONE     = 3'd0;
  localparam logic [2:0] CAUSE_CLOCK    = 3'd1;
  localparam logic [2:0] CAUSE_SYMBOL   = 3'd2;
  localparam logic [2:0] CAUSE_CHECK    = 3'd3;
  localparam logic [2:0] CAUSE_TRAINING = 3'd4;

  localparam int TIMER_WIDTH = 14;

  // RECEIVE STATUS
  logic symbol_synced;
  logic fail_synced;
  logic aligned;
  logic symbol_last;
  logic fail_last;
  logic [1:0] settle;                    // synchronisers filled after a reset
  logic symbol_seen;
  logic fail_seen;

  bit_sync symbol_sync (
    .clk    (core_clk),
    .reset  (core_reset),
    .data   (symbol_toggle),
    .synced (symbol_synced)
  );

  bit_sync fail_sync (
    .clk    (core_clk),
    .reset  (core_reset),
    .data   (check_fail_toggle),
    .synced (fail_synced)
  );

  bit_sync aligned_sync (
    .clk    (core_clk),
    .reset  (core_reset),
    .data   (rx_aligned),
    .synced (aligned)
  );

  // The toggles outlive a core reset, so their first synchronised values
  // are taken as the reference rather than counted as events.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      settle      <= '0;
      symbol_last <= 1'b0;
      fail_last   <= 1'b0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      symbol_last <= symbol_synced;
      fail_last   <= fail_synced;
    end

  assign symbol_seen = settle == 2'd3 && symbol_synced != symbol_last;
  assign fail_seen   = settle == 2'd3 && fail_synced != fail_last;

  // CLOCK WINDOW
  logic window_restart;
  logic window_end;
  logic window_good;
  logic clock_bad;

  link_clock_window #(
    .WINDOW_CYCLES (WINDOW_CYCLES),
    .EDGES_MIN     (EDGES_MIN),
    .EDGES_MAX     (EDGES_MAX)
  ) clock_window (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .probe       (rx_clock_probe),
    .restart     (window_restart),
    .window_end  (window_end),
    .window_good (window_good)
  );

  assign clock_bad     = window_end && !window_good;
  assign clock_present = window_good;

  // A port in source mode or during the SRAM test is seen as disabled, so
  // its receiver stays in reset and it neither trains nor reports a loss
  logic enabled;

  assign enabled = port_enable && !source_mode && !sram_test_running;

  // PORT STATE
  typedef enum logic [1:0] {DOWN, SYNC, TRAINING, UP} port_state_t;

  port_state_t            state;
  logic [TIMER_WIDTH-1:0] timer;
  logic [2:0]             cause;
  logic                   clock_ready;   // a whole window in range since going down
  logic                   down_due;      // down event still to be queued
  logic                   timeout_told;  // training timeout already reported
  logic                   queue_empty;
  logic                   drained;
  logic                   fault;
  logic [2:0]             fault_cause;

  // EVENT QUEUE
  // Room for one up and one down event. A port leaves DOWN only with the
  // queue empty, so neither event ever waits for a slot.
  logic        up_pending;
  logic        down_pending;
  logic [2:0]  down_cause;
  logic [47:0] down_cycle;
  logic        event_taken;

  assign queue_empty = !up_pending && !down_pending;
  assign drained     = timer == TIMER_WIDTH'(DRAIN_CYCLES - 1);
  assign event_taken = event_valid && event_ready;

  // Faults while up, in order of precedence
  always_comb begin
    fault       = 1'b1;
    fault_cause = CAUSE_NONE;
    if (clock_bad)
      fault_cause = CAUSE_CLOCK;
    else if (fail_seen)
      fault_cause = CAUSE_CHECK;
    else if (timer == TIMER_WIDTH'(SYMBOL_CYCLES - 1) && !symbol_seen)
      fault_cause = CAUSE_SYMBOL;
    else if (!enabled)
      fault_cause = CAUSE_NONE;
    else
      fault = 1'b0;
  end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      state             <= DOWN;
      timer             <= '0;
      cause             <= CAUSE_NONE;
      clock_ready       <= 1'b0;
      down_due          <= 1'b0;
      timeout_told      <= 1'b0;
      window_restart    <= 1'b1;
      rx_reset          <= 1'b1;
      clkdiv_reset      <= 1'b0;
      eclk_stop         <= 1'b0;
      up_pending        <= 1'b0;
      down_pending      <= 1'b0;
      down_cause        <= CAUSE_NONE;
      down_cycle        <= '0;
      link_losses       <= '0;
      loss_cause        <= CAUSE_NONE;
      trainings         <= '0;
      training_failures <= '0;
      failure_cause     <= CAUSE_NONE;
    end else begin
      window_restart <= 1'b0;

      if (event_taken) begin
        if (up_pending)
          up_pending <= 1'b0;
        else
          down_pending <= 1'b0;
      end

      case (state)
        DOWN: begin
          if (!drained)
            timer <= timer + 1'b1;
          // A window ending in the first cycle began before the fault
          if (window_end && !window_restart)
            clock_ready <= window_good;

          // The rx reset has cut off any late commit by now
          if (drained && down_due) begin
            down_due     <= 1'b0;
            down_pending <= 1'b1;
            down_cycle   <= last_commit_cycle;
            down_cause   <= cause;
            if (cause != CAUSE_NONE) begin
              link_losses <= link_losses + 32'd1;
              loss_cause  <= cause;
            end
          end

          if (drained && !down_due && queue_empty && clock_ready && enabled) begin
            state          <= SYNC;
            timer          <= '0;
            window_restart <= 1'b1;
            eclk_stop      <= 1'b1;
          end
        end

        // Edge clock stopped, divider reset and released, edge clock started
        SYNC: begin
          timer          <= timer + 1'b1;
          window_restart <= 1'b1;
          clkdiv_reset   <= timer >= TIMER_WIDTH'(SYNC_CYCLES - 1)
                            && timer < TIMER_WIDTH'(2 * SYNC_CYCLES - 1);
          eclk_stop      <= timer < TIMER_WIDTH'(3 * SYNC_CYCLES - 1);
          if (!enabled) begin
            state          <= DOWN;
            timer          <= '0;
            clock_ready    <= 1'b0;
            clkdiv_reset   <= 1'b0;
            eclk_stop      <= 1'b0;
          end else if (timer == TIMER_WIDTH'(4 * SYNC_CYCLES - 1)) begin
            state          <= TRAINING;
            timer          <= '0;
            window_restart <= 1'b0;
            rx_reset       <= 1'b0;
            trainings      <= trainings + 32'd1;
          end
        end

        // The symbol window is not armed while the delays are scanned
        TRAINING: begin
          timer <= timer + 1'b1;
          if (clock_bad || fail_seen || !enabled) begin
            state          <= DOWN;
            cause          <= clock_bad ? CAUSE_CLOCK : fail_seen ? CAUSE_CHECK : CAUSE_NONE;
            timer          <= '0;
            clock_ready    <= 1'b0;
            window_restart <= 1'b1;
            rx_reset       <= 1'b1;
            if (clock_bad || fail_seen) begin
              training_failures <= training_failures + 32'd1;
              failure_cause     <= clock_bad ? CAUSE_CLOCK : CAUSE_CHECK;
            end
          end else if (timer == TIMER_WIDTH'(TRAIN_CYCLES - 1)) begin
            state             <= DOWN;
            cause             <= CAUSE_TRAINING;
            training_failures <= training_failures + 32'd1;
            failure_cause     <= CAUSE_TRAINING;
            down_due          <= !timeout_told;
            timeout_told      <= 1'b1;
            timer             <= '0;
            clock_ready       <= 1'b0;
            window_restart    <= 1'b1;
            rx_reset          <= 1'b1;
          end else if (aligned) begin
            state        <= UP;
            timer        <= '0;
            up_pending   <= 1'b1;
            timeout_told <= 1'b0;
          end
        end

        // Symbol window armed from the moment link-status rises
        UP: begin
          timer <= symbol_seen ? '0 : timer + 1'b1;
          if (fault) begin
            state          <= DOWN;
            cause          <= fault_cause;
            down_due       <= 1'b1;
            timer          <= '0;
            clock_ready    <= 1'b0;
            window_restart <= 1'b1;
            rx_reset       <= 1'b1;
          end
        end

        default: state <= DOWN;
      endcase
    end

  assign port_up       = state == UP;
  assign port_training = state == SYNC || state == TRAINING;
  assign link          = state == UP;

  assign receive_drained = state == DOWN && drained;

  assign event_valid = up_pending || down_pending;
  assign event_kind  = up_pending ? EVENT_UP : EVENT_DOWN;
  assign event_cause = up_pending ? CAUSE_NONE : down_cause;
  assign event_cycle = up_pending ? 48'd0 : down_cycle;

  // COUNTERS
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      frames       <= '0;
      check_errors <= '0;
    end else begin
      if (frame_committed || source_frame)
        frames <= frames + 32'(frame_committed) + 32'(source_frame);
      if (fail_seen)
        check_errors <= check_errors + 32'd1;
    end

`ifndef SYNTHESIS
  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk)
    if (!core_reset) begin
      assert (!(state == TRAINING && aligned && up_pending))
        else $error("link_monitor: up event queued over a pending one");
      assert (!(state == DOWN && drained && down_due && down_pending))
        else $error("link_monitor: down event queued over a pending one");
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
