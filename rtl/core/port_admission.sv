// Port admission: reads bank pairs from the skid buffer or the pattern source and inserts gap, flush and mask passes.
module port_admission
  import coder_pkg::*;
(
    input  logic             core_clk,
    input  logic             core_reset,
    input  logic             core_fifo_reset,    // all-domain reset only

    // SKID BUFFER
    input  logic             pair_valid,
    output logic             pair_ready,
    input  logic [127:0]     pair_data,
    input  logic [4:0]       pair_index,
    input  logic [47:0]      frame_cycle,
    input  logic             frame_gap,
    input  logic [4:0]       level,              // committed frames not yet wholly consumed
    input  logic             receive_drained,    // receiver held in reset, no late commit can follow

    // PATTERN SOURCE
    input  logic             source_selection,   // synchronised, all-domain reset only
    output logic             source_acknowledge, // the source is in force
    output logic             source_start,       // registered: capture the configuration
    output logic             source_run,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [127:0]     source_data,
    input  logic [4:0]       source_index,
    input  logic [47:0]      source_cycle,
    output logic             source_frame,       // last pair of a source frame taken, with the visit
    output logic [47:0]      source_frame_cycle,

    // FLUSH
    input  logic             flush_request,      // one-cycle pulse
    input  logic             flush_frames_due,   // a frame committed before the request is unread
    output logic             flush_busy,
    output logic [47:0]      flush_cycle,        // last coded cycle, for FLUSH_DONE
    input  logic             lane_flush_done,    // last bundle of a flush pass left lane 0

    // MASK
    input  logic [1:0]       mask_selection,     // synchronised, steps one bit at a time
    output logic [1:0]       mask_acknowledge,

    // PAGE STATE
    input  logic [63:0]      bank_room_ok,
    input  logic [63:0]      other_half_free,

    // VISITS TO BOTH LANES
    output logic             visit_valid,
    output visit_kind_t      visit_kind,
    output logic [1:0]       visit_selection,
    output logic [4:0]       visit_k,
    output logic [1:0][63:0] visit_word,
    output logic [47:0]      visit_cycle,
    output logic             visit_last,

    // STATUS
    output logic             idle                // frame boundary, no pass due or running, no source
);

  // PASS AND FRAME STATE
  visit_kind_t pass_kind;      // VISIT_FRAME when no pass runs
  logic [4:0]  k;
  logic        in_frame;
  logic        gap_done;       // gap pass ran for the frame at the head
  logic        flush_pending;
  logic [47:0] last_cycle;
  logic [47:0] pass_cycle;
  logic [4:0]  k_after;        // k + 1

  // No pair is taken while the port is in reset or in its release cycle
  logic running;

  // STREAM IN FORCE
  // The skid buffer or, in source mode, the pattern source. The source has
  // no gap flag and no frames committed before a flush request.
  logic         source_state;   // all-domain reset only
  logic         gap_owed;       // a switch owes a gap pass before the next frame
  logic         switch_due;     // registered: the selection differs from the source state
  logic         in_valid;
  logic [127:0] in_data;
  logic [4:0]   in_index;
  logic [47:0]  in_cycle;
  logic         in_gap;
  logic         frames_due;

  always_comb begin
    in_valid   = source_state ? source_valid : pair_valid;
    in_data    = source_state ? source_data : pair_data;
    in_index   = source_state ? source_index : pair_index;
    in_cycle   = source_state ? source_cycle : frame_cycle;
    in_gap     = !source_state && frame_gap;
    frames_due = !source_state && flush_frames_due;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) running <= 1'b0;
    else running <= 1'b1;
  end

  // PAGE FLAGS ONE CYCLE AHEAD
  // The flags of pair k and of pair k + 1 are registered, and the issue of
  // the previous cycle picks the one that matches k. No path runs from k
  // through the 64-bank selects back to k, at the cost of flags one cycle
  // old. A close reaches them in time if other_half_free shows it within 16
  // cycles of its bundle, since the bank's next visit is admitted at least
  // 32 cycles after the previous one.
  logic [3:0] flags_same, flags_after;  // odd free, even free, odd room, even room
  logic       advanced;                 // k stepped in the previous cycle

  // ADMISSION RULE
  logic even_room, odd_room, even_free, odd_free;
  logic frame_ok, pass_ok, at_boundary, start_mask, start_flush, start_gap, frame_allowed, issue;
  logic take, gap_wanted, gap_before_frame, leaving_source, switch_now;
  logic mask_due;    // registered: the selection differs from the port's copy

  always_comb begin
    {odd_free, even_free, odd_room, even_room} = advanced ? flags_after : flags_same;
    frame_ok  = (even_room || even_free) && (odd_room || odd_free);
    pass_ok   = even_free && odd_free;

    at_boundary   = !in_frame && pass_kind == VISIT_FRAME;

    // The gap pass owed to a switch runs before the first cable frame, and
    // at once in source mode, where it carries the base cycle.
    gap_before_frame = (in_gap && !gap_done) || gap_owed;
    gap_wanted       = source_state ? gap_owed && !source_start : in_valid && gap_before_frame;
    leaving_source   = source_state && switch_due;

    // A due mask pass goes before any other pass that has not started. A
    // flush pass waits for the frames committed before its request, so a
    // frame, and the gap pass before it, goes first while any is due.
    start_mask    = at_boundary && mask_due;
    start_flush   = at_boundary && !mask_due && flush_pending && !frames_due;
    start_gap     = at_boundary && !mask_due && (!flush_pending || frames_due) && gap_wanted;
    frame_allowed = running && pass_kind == VISIT_FRAME && in_valid
                    && (in_frame || (!mask_due && (!flush_pending || frames_due)
                                     && !gap_before_frame && !leaving_source));

    take         = frame_allowed && frame_ok;
    pair_ready   = take && !source_state;
    source_ready = take && source_state;
    issue        = pass_kind == VISIT_FRAME ? take : running && pass_ok;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      flags_same  <= '1;
      flags_after <= '1;
      advanced    <= 1'b0;
    end else begin
      flags_same  <= {other_half_free[{k, 1'b1}], other_half_free[{k, 1'b0}],
                      bank_room_ok[{k, 1'b1}], bank_room_ok[{k, 1'b0}]};
      flags_after <= {other_half_free[{k_after, 1'b1}], other_half_free[{k_after, 1'b0}],
                      bank_room_ok[{k_after, 1'b1}], bank_room_ok[{k_after, 1'b0}]};
      advanced    <= issue;
    end
  end

  // LAST CODED CYCLE
  // Taken from the visit register to keep the admission decision off its
  // enables. A flush pass may start in the very next cycle, so it reads the
  // visit register directly then. Both sums are formed before that choice to
  // keep the visit register's valid off the carry chain.
  logic frame_end;
  assign frame_end = visit_valid && visit_kind == VISIT_FRAME && visit_last;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) last_cycle <= '0;
    else if (frame_end) last_cycle <= visit_cycle;
  end

  // SEQUENCING
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      pass_kind     <= VISIT_FRAME;
      k             <= 5'd0;
      k_after       <= 5'd1;
      in_frame      <= 1'b0;
      gap_done      <= 1'b0;
      flush_pending <= 1'b0;
      pass_cycle    <= '0;
    end else begin
      if (start_mask || start_flush) begin
        pass_kind  <= start_mask ? VISIT_MASK : VISIT_FLUSH;
        pass_cycle <= frame_end ? visit_cycle + 48'd1 : last_cycle + 48'd1;
      end else if (start_gap) begin
        pass_kind  <= VISIT_GAP;
        pass_cycle <= in_cycle;
      end

      // A request during a pass asks for one more pass
      if (flush_request) flush_pending <= 1'b1;
      else if (start_flush) flush_pending <= 1'b0;

      if (issue) begin
        k       <= k_after;
        k_after <= k_after + 5'd1;
        if (pass_kind == VISIT_FRAME) begin
          in_frame <= k != 5'd31;
          if (k == 5'd31) gap_done <= 1'b0;
        end else if (k == 5'd31) begin
          pass_kind <= VISIT_FRAME;
          if (pass_kind == VISIT_GAP) gap_done <= 1'b1;
        end
      end

      if (switch_now) gap_done <= 1'b0;
    end
  end

  // VISIT REGISTER
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) visit_valid <= 1'b0;
    else visit_valid <= issue;
  end

  always_ff @(posedge core_clk) begin
    visit_kind  <= pass_kind;
    visit_k     <= k;
    visit_word  <= pass_kind == VISIT_FRAME ? in_data : '0;
    visit_cycle <= pass_kind == VISIT_FRAME ? in_cycle : pass_cycle;
    visit_last  <= k == 5'd31;
  end

  // MASK SELECTION
  // The port's copy takes the new selection as a mask pass starts, so every
  // visit of the pass reads the new mask, and the acknowledge follows when
  // the pass's last visit is issued. During a core reset and its release
  // cycle both load the selection, so a reset adopts it without a pass.
  // Only the all-domain reset clears them, as it does the selection.
  logic [1:0] port_selection;
  logic [1:0] selection_next;

  assign selection_next = !running || start_mask ? mask_selection : port_selection;

  always_ff @(posedge core_clk or posedge core_fifo_reset) begin
    if (core_fifo_reset) begin
      port_selection   <= 2'b00;
      mask_acknowledge <= 2'b00;
    end else begin
      port_selection <= selection_next;
      if (!running) mask_acknowledge <= mask_selection;
      else if (issue && pass_kind == VISIT_MASK && k == 5'd31) mask_acknowledge <= port_selection;
    end
  end

  // Registered so that the selection's route from its synchroniser stays
  // off the admission decision. It reads 0 in the cycle after the copy
  // has been loaded.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) mask_due <= 1'b0;
    else mask_due <= mask_selection != selection_next;
  end

  always_ff @(posedge core_clk) visit_selection <= port_selection;

  // SOURCE SELECTION
  // The switch waits for a frame boundary with the port drained, the skid
  // buffer empty and no pass due or running. Cable frames go on being taken
  // until the skid buffer is empty, and source frames stop at the boundary.
  // Drained means the receiver has been held in reset long enough that no
  // late commit can follow. A gap pass owed to the cable waits for a cable
  // frame, which cannot come while the port is held down, so it does not
  // hold back a switch to the source, whose own gap pass replaces it. A
  // core reset keeps the state, the acknowledge and the owed gap pass, and
  // the switch waits until it ends.
  assign switch_now = running && switch_due && at_boundary && !mask_due && !flush_pending
                      && !(source_state && gap_owed) && level == 5'd0 && receive_drained;

  // The source captures its configuration in the cycle after the switch,
  // which keeps the switch decision off the capture enables, and the gap
  // pass waits that cycle for the base cycle.
  always_ff @(posedge core_clk or posedge core_fifo_reset) begin
    if (core_fifo_reset) begin
      source_state <= 1'b0;
      gap_owed     <= 1'b0;
      source_start <= 1'b0;
    end else begin
      source_start <= switch_now && !source_state;
      if (switch_now) begin
        source_state <= !source_state;
        gap_owed     <= 1'b1;
      end else if (issue && pass_kind == VISIT_GAP && k == 5'd31) begin
        gap_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) switch_due <= 1'b0;
    else switch_due <= source_selection != (source_state ^ switch_now);
  end

  // Source frames are counted with the visit of their last pair
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) source_frame <= 1'b0;
    else source_frame <= take && source_state && k == 5'd31;
  end

  assign source_frame_cycle = visit_cycle;
  assign source_acknowledge = source_state;
  assign source_run         = source_state && !gap_owed;

  assign idle = running && at_boundary && !mask_due && !flush_pending && !source_state
                && !switch_due && level == 5'd0;

  // FLUSH STATUS
  logic flush_draining;  // last visit of a pass still in the lanes

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) flush_draining <= 1'b0;
    else if (issue && pass_kind == VISIT_FLUSH && k == 5'd31) flush_draining <= 1'b1;
    else if (lane_flush_done) flush_draining <= 1'b0;
  end

  assign flush_cycle = last_cycle;
  assign flush_busy  = flush_pending || pass_kind == VISIT_FLUSH || flush_draining;

  // CHECKS
`ifndef SYNTHESIS
  // A visit's selection changes only at the first visit of a mask pass, and
  // the acknowledge only at a pass's last visit or in reset
  logic       visit_seen;
  logic [1:0] visit_selection_last;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) visit_seen <= 1'b0;
    else begin
      if (visit_valid) begin
        visit_seen           <= 1'b1;
        visit_selection_last <= visit_selection;
        assert (!visit_seen || visit_selection == visit_selection_last
                || (visit_kind == VISIT_MASK && visit_k == 5'd0))
          else $error("port_admission: selection %b of pair %0d changes outside a mask pass",
                      visit_selection, visit_k);
        assert (visit_kind != VISIT_MASK || visit_selection == port_selection)
          else $error("port_admission: mask pass visit with the old selection");
      end
    end
  end

  logic [1:0] acknowledge_last;
  logic       running_last;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) running_last <= 1'b0;
    else begin
      running_last <= running;
      if (running_last && mask_acknowledge != acknowledge_last)
        assert (visit_valid && visit_kind == VISIT_MASK && visit_last
                && visit_selection == mask_acknowledge)
          else $error("port_admission: acknowledge %b outside a mask pass's last visit",
                      mask_acknowledge);
    end
  end

  always_ff @(posedge core_clk) acknowledge_last <= mask_acknowledge;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
    end else begin
      assert (k_after == k + 5'd1) else $error("port_admission: k + 1 out of step");
      assert ($countones(selection_next ^ port_selection) <= 1 && port_selection != 2'b10)
        else $error("port_admission: selection %b after %b", selection_next, port_selection);
      if (in_valid && pass_kind == VISIT_FRAME)
        assert (in_index == k)
          else $error("port_admission: pair %0d presented while expecting %0d", in_index, k);
      if (switch_now)
        assert (!pair_valid && !in_frame && pass_kind == VISIT_FRAME)
          else $error("port_admission: source switch with a frame presented or under way");
    end
  end
`endif

endmodule
