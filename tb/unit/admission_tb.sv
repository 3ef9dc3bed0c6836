// Developer testbench of the switch between the skid stream and the pattern source in port admission.
`timescale 1ps / 1ps

module admission_tb
  import coder_pkg::*;
#(
    parameter int RUN_CYCLES = 400_000
);

  localparam logic [47:0] SOURCE_BIT = 48'h8000_0000_0000;

  // CLOCK AND RESETS
  logic core_clk        = 1'b0;
  logic core_reset      = 1'b1;
  logic core_fifo_reset = 1'b1;

  always #5000 core_clk = !core_clk;

  // DEVICE
  logic             pair_valid       = 1'b0;
  logic             pair_ready;
  logic [127:0]     pair_data        = '0;
  logic [4:0]       pair_index       = '0;
  logic [47:0]      frame_cycle      = '0;
  logic             frame_gap        = 1'b0;
  logic [4:0]       level            = '0;
  logic             receive_drained  = 1'b0;
  logic             source_selection = 1'b0;
  logic             source_acknowledge;
  logic             source_start;
  logic             source_run;
  logic             source_valid;
  logic             source_ready;
  logic [127:0]     source_data;
  logic [4:0]       source_index;
  logic [47:0]      source_cycle;
  logic             source_frame;
  logic [47:0]      source_frame_cycle;
  logic             source_held;
  logic [31:0]      source_seed      = '0;
  logic [2:0]       source_profile   = '0;
  logic [3:0]       source_count     = '0;
  logic [15:0]      source_divider   = 16'd50;
  logic [47:0]      source_base      = SOURCE_BIT;
  logic             flush_request    = 1'b0;
  logic             flush_frames_due = 1'b0;
  logic             flush_busy;
  logic [47:0]      flush_cycle;
  logic             lane_flush_done  = 1'b0;
  logic [1:0]       mask_selection   = 2'b00;
  logic [1:0]       mask_acknowledge;
  logic [63:0]      bank_room_ok     = '1;
  logic [63:0]      other_half_free  = '1;
  logic             visit_valid;
  visit_kind_t      visit_kind;
  logic [1:0]       visit_selection;
  logic [4:0]       visit_k;
  logic [1:0][63:0] visit_word;
  logic [47:0]      visit_cycle;
  logic             visit_last;
  logic             idle;

  pattern_source source (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_fifo_reset (core_fifo_reset),
    .seed            (source_seed),
    .profile         (source_profile),
    .sparse_count    (source_count),
    .divider         (source_divider),
    .base            (source_base),
    .start           (source_start),
    .run             (source_run),
    .pair_valid      (source_valid),
    .pair_ready      (source_ready),
    .pair_data       (source_data),
    .pair_index      (source_index),
    .frame_cycle     (source_cycle),
    .held            (source_held)
  );

  port_admission dut (.*);

  // CHECK HELPERS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 30)
      $fatal(1, "admission_tb: too many errors");
  endfunction

  function automatic logic [63:0] cable_word(input logic [47:0] cycle, input int bank);
    return {cycle[31:0] ^ 32'h5A5A_0000, 26'(bank), 6'h2B} ^ {16'h0, cycle};
  endfunction

  function automatic bit chance(input int one_in);
    return ($urandom % one_in) == 0;
  endfunction

  // CABLE STAND-IN
  // Frames are committed while the port is up, and a frame whose check
  // passed just before the port went down may still commit a few cycles
  // later. The link monitor's part holds the port down while the select or
  // the acknowledge is set and reports it drained after 32 cycles down.
  typedef struct {
    logic [47:0] cycle;
    logic        gap;
  } frame_t;

  frame_t      committed [$];
  logic [47:0] next_cable_cycle = 48'h0000_0100_0000;
  int          head_k           = 0;
  int          commit_wait      = 0;
  int          down_cycles      = 0;
  int          up_wait          = 0;
  bit          port_up          = 1'b0;
  bit          gap_next         = 1'b0;
  int          late_commit      = -1;
  int          commits          = 0;
  int          consumed         = 0;
  int          flush_mark       = 0;
  int          late_commits     = 0;

  always @(posedge core_clk) begin
    bit held_down;
    int jump;

    jump = 1 + int'($urandom % 1000);

    // Take. A core reset presents the frame again from its first pair.
    if (core_reset) begin
      head_k = 0;
    end else if (pair_valid && pair_ready) begin
      if (committed.size() == 0 || 32'(pair_index) != head_k)
        fail($sformatf("pair %0d taken where none or pair %0d was presented", pair_index, head_k));
      head_k++;
      if (head_k == 32) begin
        void'(committed.pop_front());
        head_k = 0;
        consumed++;
      end
    end

    // Link
    held_down = source_selection || source_acknowledge;
    if (held_down) begin
      if (port_up) begin
        port_up  = 1'b0;
        gap_next = 1'b1;
        if (chance(2))
          late_commit = int'($urandom % 7);
      end
      down_cycles++;
      up_wait = 100 + int'($urandom % 200);
    end else begin
      down_cycles = 0;
      if (!port_up) begin
        if (up_wait > 0)
          up_wait--;
        else
          port_up = 1'b1;
      end
    end

    // Commit
    if ((port_up && commit_wait == 0) || late_commit == 0) begin
      if (gap_next)
        next_cable_cycle += 48'(jump);
      committed.push_back('{next_cable_cycle, gap_next});
      next_cable_cycle += 48'd1;
      gap_next    = 1'b0;
      commit_wait = 34 + int'($urandom % 40);
      commits++;
      if (late_commit == 0)
        late_commits++;
    end else if (commit_wait > 0) begin
      commit_wait--;
    end
    if (late_commit >= 0)
      late_commit--;
    if (flush_request)
      flush_mark = commits;

    // Presented pair, level and flags of the next cycle
    pair_valid      <= committed.size() != 0;
    pair_index      <= 5'(head_k);
    frame_cycle     <= committed.size() != 0 ? committed[0].cycle : '0;
    frame_gap       <= committed.size() != 0 && committed[0].gap;
    pair_data       <= committed.size() != 0 ? {cable_word(committed[0].cycle, 2 * head_k + 1),
                                                cable_word(committed[0].cycle, 2 * head_k)} : '0;
    level           <= 5'(committed.size());
    receive_drained <= down_cycles >= 32;
    flush_frames_due <= consumed < flush_mark;
  end

  // STIMULUS
  // Selects, mask steps and flushes at random, some of them aimed at a
  // switch that is due, page flags that hold pairs back, and core resets.
  int  select_wait   = 2000;
  int  reset_left    = 0;
  int  done_wait     = -1;
  int  room_left     = 0;
  int  aimed_masks   = 0;
  int  aimed_flushes = 0;
  int  quick_returns = 0;
  bit  ack_seen      = 1'b0;
  bit  quick_return  = 1'b0;

  always @(posedge core_clk) begin
    if (!core_fifo_reset) begin
      // Now and then a flush right behind a switch to the source and a
      // deselect at once, so that the switch back is due while the gap pass
      // of the base still waits behind the flush pass
      quick_return = source_acknowledge && !ack_seen && !flush_busy && chance(3);
      ack_seen     = source_acknowledge;
      if (quick_return) begin
        select_wait = 0;
        quick_returns++;
      end

      // Select, once the last one has been acknowledged
      if (source_selection == source_acknowledge) begin
        if (select_wait > 0) begin
          select_wait--;
        end else begin
          if (!source_selection) begin
            source_seed    <= $urandom;
            source_profile <= 3'($urandom % 5);
            source_count   <= 4'($urandom % 9);
            source_divider <= 16'(32 + $urandom % 40);
            source_base    <= SOURCE_BIT | 48'({$urandom % 4096, $urandom});
          end
          source_selection <= !source_selection;
          select_wait      = 500 + int'($urandom % 4000);
        end
      end

      // Mask selection steps one bit at a time, once adopted
      if (mask_selection == mask_acknowledge
          && (chance(3000) || (source_selection != source_acknowledge && chance(40)))) begin
        mask_selection <= mask_selection == 2'b01 ? 2'b11 : 2'b01;
        if (source_selection != source_acknowledge)
          aimed_masks++;
      end

      // Flush requests, one at a time
      flush_request <= 1'b0;
      if (!flush_busy && !flush_request
          && (chance(2500) || quick_return || (source_selection != source_acknowledge && chance(60)))) begin
        flush_request <= 1'b1;
        if (source_selection != source_acknowledge || quick_return)
          aimed_flushes++;
      end

      // The last visit of a flush pass leaves lane 0 some cycles later
      lane_flush_done <= 1'b0;
      if (visit_valid && visit_kind == VISIT_FLUSH && visit_last)
        done_wait = 14;
      else if (done_wait > 0)
        done_wait--;
      if (done_wait == 0) begin
        lane_flush_done <= 1'b1;
        done_wait = -1;
      end

      // Pages without room or a busy other half now and then
      if (room_left > 0) begin
        room_left--;
        if (room_left == 0) begin
          bank_room_ok    <= '1;
          other_half_free <= '1;
        end
      end else if (chance(400)) begin
        room_left       = 1 + int'($urandom % 60);
        bank_room_ok    <= {$urandom, $urandom} | {$urandom, $urandom};
        other_half_free <= {$urandom, $urandom} | {$urandom, $urandom} | {$urandom, $urandom};
      end

      // Core resets, sometimes in the middle of a switch or a pass
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          core_reset      <= 1'b0;
          done_wait       = -1;
        end
      end else if (chance(6000)) begin
        reset_left = 1 + int'($urandom % 5);
        core_reset <= 1'b1;
      end
    end
  end

  // VISIT CHECKS
  // A visit seen in cycle t was issued in cycle t - 1 with the source state
  // of that cycle. Units of 32 visits run from pair 0 to pair 31, and a core
  // reset may cut one short.
  bit          unit_open       = 1'b0;
  visit_kind_t unit_kind;
  logic [47:0] unit_cycle;
  int          unit_next       = 0;
  bit          unit_source;
  bit          gap_seen        = 1'b0;       // a gap pass ended, no frame since
  logic [47:0] gap_cycle;
  bit          source_gap_owed = 1'b0;
  bit          cable_gap_owed  = 1'b0;
  logic [47:0] switch_base;
  logic [47:0] source_next;
  bit          source_may_skip = 1'b0;       // a core reset may have hidden the last frame's end
  bit          cable_seen      = 1'b0;
  logic [47:0] cable_last;

  // Last cycle's values, for the switch made in it
  logic        ack_last        = 1'b0;
  logic [4:0]  level_last      = '0;
  bit          drained_last    = 1'b0;
  logic [1:0]  mask_ack_last   = '0;
  logic [1:0]  mask_sel_last   = '0;
  logic [1:0]  mask_sel_before = '0;
  bit          unit_open_last  = 1'b0;
  bit          flush_owed      = 1'b0;       // requested, pass not yet seen
  bit          flush_owed_last = 1'b0;
  bit          flush_owed_before = 1'b0;
  logic        reset_last      = 1'b1;
  bit          idle_last       = 1'b0;

  int switches_to_source = 0;
  int switches_to_cable  = 0;
  int source_frames      = 0;
  int cable_frames       = 0;
  int gap_passes         = 0;
  int resets_in_source   = 0;
  int idle_cycles        = 0;

  always @(posedge core_clk) begin
    if (core_fifo_reset) begin
      ack_last = 1'b0;
    end else begin
      // Ready stays low in a core reset and in the cycle after it
      if ((core_reset || reset_last) && (pair_ready || source_ready))
        fail("pair taken in a core reset or the cycle after it");

      // Switch made in the last cycle
      if (source_acknowledge != ack_last) begin
        if (level_last != 0)
          fail($sformatf("switch to the %s with skid level %0d", source_acknowledge ? "source" : "cable",
                         level_last));
        if (!drained_last)
          fail($sformatf("switch to the %s with the port not drained", source_acknowledge ? "source" : "cable"));
        if (unit_open_last || visit_valid)
          fail("switch inside a frame or a pass");
        if (mask_sel_before != mask_ack_last)
          fail($sformatf("switch with a mask pass due, selection %b adopted %b", mask_sel_before, mask_ack_last));
        if (flush_owed_before)
          fail("switch with a flush pass due");
        if (!source_acknowledge && source_gap_owed)
          fail("switch back to the cable before the source's gap pass");
        if (source_acknowledge) begin
          switches_to_source++;
          source_gap_owed = 1'b1;
          cable_gap_owed  = 1'b0;
          switch_base     = source_base;
          source_next     = source_base;
          source_may_skip = 1'b0;
        end else begin
          switches_to_cable++;
          cable_gap_owed = 1'b1;
        end
        gap_seen = 1'b0;
      end

      // No committed frame waits in source mode, so none is read after the switch back
      if (source_acknowledge && level != 0)
        fail($sformatf("skid level %0d in source mode", level));

      // Idle only at a frame boundary, with the cable in force, nothing committed and no pass
      if (idle_last) begin
        idle_cycles++;
        if (visit_valid || unit_open_last || ack_last || level_last != 0 || flush_owed_before)
          fail("idle with a visit, a frame, the source or a flush pass due");
      end

      // Units
      // A core reset clears the visit of the cycle before it, so a unit seen
      // up to pair 30 may have ended. Its frame's cycle may then have been
      // counted, and its gap pass may have cleared the gap that was owed.
      if (core_reset) begin
        if (unit_open && unit_next == 31) begin
          if (unit_source && unit_kind == VISIT_FRAME)
            source_may_skip = 1'b1;
          if (unit_kind == VISIT_GAP) begin
            gap_seen  = 1'b1;
            gap_cycle = unit_cycle;
            if (unit_source && unit_cycle == switch_base)
              source_gap_owed = 1'b0;
          end
        end
        if (source_acknowledge)
          resets_in_source++;
        unit_open  = 1'b0;
        flush_owed = 1'b0;
      end else if (visit_valid) begin
        if (visit_k == 5'd0) begin
          if (unit_open)
            fail($sformatf("%s unit of cycle %h left at pair %0d", visit_kind.name(), unit_cycle, unit_next));
          unit_open   = 1'b1;
          unit_kind   = visit_kind;
          unit_cycle  = visit_cycle;
          unit_next   = 0;
          unit_source = ack_last;
          if (visit_kind == VISIT_FLUSH)
            flush_owed = 1'b0;
        end
        if (!unit_open || visit_kind != unit_kind || 32'(visit_k) != unit_next || visit_cycle != unit_cycle
            || ack_last != unit_source)
          fail($sformatf("visit %s %0d of cycle %h inside %s unit of cycle %h at pair %0d", visit_kind.name(),
                         visit_k, visit_cycle, unit_kind.name(), unit_cycle, unit_next));
        if (visit_kind == VISIT_FRAME && !unit_source
            && visit_word != {cable_word(visit_cycle, 2 * visit_k + 1), cable_word(visit_cycle, 2 * visit_k)})
          fail($sformatf("cable cycle %h pair %0d with wrong words", visit_cycle, visit_k));
        unit_next++;
        if (visit_k == 5'd31 && unit_open) begin
          unit_open = 1'b0;
          case (unit_kind)
            VISIT_GAP: begin
              gap_passes++;
              gap_seen  = 1'b1;
              gap_cycle = unit_cycle;
              if (unit_source && source_gap_owed) begin
                if (unit_cycle != switch_base)
                  fail($sformatf("gap pass of cycle %h at the switch to base %h", unit_cycle, switch_base));
                source_gap_owed = 1'b0;
              end
            end
            VISIT_FRAME: begin
              if (unit_source) begin
                source_frames++;
                if (source_gap_owed)
                  fail($sformatf("source cycle %h before the switch's gap pass", unit_cycle));
                if (unit_cycle != source_next && !(source_may_skip && unit_cycle == source_next + 48'd1))
                  fail($sformatf("source cycle %h where %h was due", unit_cycle, source_next));
                source_next     = unit_cycle + 48'd1;
                source_may_skip = 1'b0;
              end else begin
                cable_frames++;
                if (unit_cycle[47])
                  fail($sformatf("source cycle %h coded as a cable frame", unit_cycle));
                if (cable_gap_owed && !(gap_seen && gap_cycle == unit_cycle))
                  fail($sformatf("first cable cycle %h after the switch without its gap pass", unit_cycle));
                if (cable_seen && unit_cycle <= cable_last)
                  fail($sformatf("cable cycle %h after %h", unit_cycle, cable_last));
                cable_gap_owed = 1'b0;
                cable_seen     = 1'b1;
                cable_last     = unit_cycle;
              end
              gap_seen = 1'b0;
            end
            default: ;
          endcase
        end
      end

      if (flush_request && !core_reset)
        flush_owed = 1'b1;

      ack_last          = source_acknowledge;
      level_last        = level;
      drained_last      = receive_drained;
      mask_ack_last     = mask_acknowledge;
      mask_sel_before   = mask_sel_last;
      mask_sel_last     = mask_selection;
      unit_open_last    = unit_open;
      flush_owed_before = flush_owed_last;
      flush_owed_last   = flush_owed;
    end
    reset_last = core_reset;
    idle_last  = idle && !core_reset;
  end

  // SEQUENCE
  initial begin
    $display("admission_tb: start");
    repeat (4) @(negedge core_clk);
    core_fifo_reset = 1'b0;
    repeat (4) @(negedge core_clk);
    core_reset = 1'b0;
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("admission_tb: %0d switches to the source and %0d back, %0d source and %0d cable frames, %0d gap passes",
             switches_to_source, switches_to_cable, source_frames, cable_frames, gap_passes);
    $display("admission_tb: %0d late commits, %0d mask steps and %0d flushes aimed at a switch, %0d quick returns, %0d core reset cycles in source mode, %0d idle cycles",
             late_commits, aimed_masks, aimed_flushes, quick_returns, resets_in_source, idle_cycles);
    if (switches_to_source < 40 || switches_to_cable < 40 || source_frames < 1000 || cable_frames < 1000
        || late_commits < 10 || aimed_masks < 10 || aimed_flushes < 10 || quick_returns < 10
        || resets_in_source < 5 || idle_cycles < 1000)
      fail("too few cases ran");
    if (errors != 0)
      $fatal(1, "admission_tb: FAIL, %0d errors", errors);
    $display("admission_tb: PASS");
    $finish;
  end

endmodule
