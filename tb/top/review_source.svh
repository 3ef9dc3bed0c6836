      "r46_source_late_commit": begin
        // Port 0 is disabled and its source selected by two commands that are held at the
        // register file and released together, so that they execute in consecutive reg_clk
        // cycles. The release is swept over the frame period after a commit in equal steps
        // (+coarse_points=, 2 unless given), and then in 10 ns steps (+fine_points=, 4 unless
        // given) that bring the receive reset up to the next commit, where a frame whose
        // check has just passed commits after the reset. Every frame committed before a switch
        // must be taken before it. The last point adds an enable to the two commands, which
        // select busy must refuse, and then writes the enable with the source in force,
        // where it is kept and ignored and a deselect is refused.
        // Each switch's gap pass closes every page of the port, and the next switch's gap
        // pass waits for those pages to be copied, so a point waits until the port's credit
        // has stayed high for 10 us and allows 600 us for the first source frame. After each
        // source run the emulator skips above the source's cycles, as in the other source
        // cases, so that the whole sweep stays in one epoch. +break=drain_skipped shows
        // admission the port drained throughout each sweep point and holds the receiver out
        // of reset for 2 us, with the emulator seeing link-status drop as late, and
        // +break=enable_kept lets the enable through while select is busy.
        int  coarse_points, fine_points, commands, late_here, late_commits, points_late;
        bit  enable_point;
        longint delay_ps, latency_ps, period_ps, words_before, source_before;
        longint unsigned base, committed_last, target;
        logic [31:0] status, value_read, trainings_before;
        time commit_before, commit_at, release_at, reset_at, last_commit, control_at, select_at, enable_at, start;
        time credit_since, switch_seen_at, late_delay;
        int  after_switch;

        if (!$value$plusargs("coarse_points=%d", coarse_points)) coarse_points = 2;
        if (!$value$plusargs("fine_points=%d", fine_points))     fine_points = 4;
        late_commits  = 0;
        points_late   = 0;
        latency_ps    = 60_000;
        #(20us);
        for (int point = 0; point <= coarse_points + fine_points; point++) begin
          enable_point = point == coarse_points + fine_points;
          commands     = enable_point ? 3 : 2;
          start = $time;
          credit_since = $time;
          while ($time - credit_since < 10us && $time - start < 2000us) begin
            #100ns;
            if (credit_pins[0] !== 1'b1 || link_pins[0] !== 1'b1)
              credit_since = $time;
          end
          if ($time - credit_since < 10us)
            fail($sformatf("sweep point %0d: port 0 credit not high for 10 us within 2 ms", point));
          base = tb_emulator_next_cycle(0) > tb_source_last(0) ? tb_emulator_next_cycle(0) : tb_source_last(0);
          base = (base + 48'h1000) & ~48'hFFF;
          source_configure(0, 32'h0000_4600 + 32'(point), 1, 1, 50, base);

          // Commands held at the head of the command FIFO
          ack_enabled = 1'b0;
          #(2us);
          @(negedge dut.reg_clk);
          force `TB_REGISTERS.command_take = 1'b0;
          words_before = bridge.words_read;
          host_write(CONTROL, 32'h2);
          host_write(SOURCE_CONTROL, source_control(1'b1, 1, 1));
          if (enable_point)
            host_write(CONTROL, 32'h3);
          start = $time;
          while (bridge.words_read < words_before + 2 * commands && $time - start < 20us)
            #10ns;
          #(1us);
          if (break_name == "drain_skipped" && !enable_point) begin
            force `TB_ADMISSION0.receive_drained = 1'b1;
            emulator0.sync_ps = 2_000_000;
          end
          if (break_name == "enable_kept" && enable_point)
            force `TB_REGISTERS.enable_refused_select = 2'b00;

          // Two commits give the frame period, and the release follows the second
          commit_before = 0;
          commit_at     = 0;
          start = $time;
          while (commit_at == 0 && $time - start < 20us) begin
            @(posedge dut.core_clk);
            if (`TB_CORE.frame_committed[0] === 1'b1) begin
              if (commit_before == 0)
                commit_before = $time;
              else
                commit_at = $time;
            end
          end
          if (commit_at == 0) begin
            release `TB_REGISTERS.command_take;
            fail($sformatf("sweep point %0d: port 0 committed no two frames within 20 us", point));
            break;
          end
          period_ps = longint'(commit_at - commit_before);
          if (point < coarse_points)
            delay_ps = period_ps * point / coarse_points;
          else
            delay_ps = period_ps - latency_ps - 10_000 * (fine_points - 1 - (point - coarse_points));
          if (delay_ps < 0)
            delay_ps += period_ps;
          #(delay_ps * 1ps);
          @(negedge dut.reg_clk);
          release `TB_REGISTERS.command_take;
          release_at = $time;

          // The commands' execution, the receive reset and the commits up to 1 us after the switch
          control_at  = 0;
          select_at   = 0;
          enable_at   = 0;
          reset_at    = 0;
          last_commit = commit_at;
          late_here   = 0;
          late_delay  = 0;
          after_switch   = 0;
          switch_seen_at = 0;
          fork
            for (int cycle = 0; cycle < 8; cycle++) begin
              @(posedge dut.reg_clk);
              if (`TB_REGISTERS.command_take === 1'b1 && `TB_REGISTERS.command_write === 1'b1) begin
                if (`TB_REGISTERS.command_address == SOURCE_CONTROL)
                  select_at = $time;
                else if (`TB_REGISTERS.command_address == CONTROL && control_at == 0)
                  control_at = $time;
                else if (`TB_REGISTERS.command_address == CONTROL)
                  enable_at = $time;
              end
            end
            begin
              time watch_start;
              watch_start = $time;
              while ((switch_seen_at == 0 || $time - switch_seen_at < 1us) && $time - watch_start < 300us) begin
                @(posedge dut.core_clk);
                if (switch_seen_at == 0 && source_state_seen[0])
                  switch_seen_at = $time;
                if (`TB_CORE.frame_committed[0] === 1'b1) begin
                  if (switch_seen_at != 0)
                    after_switch++;
                  else if (reset_at == 0)
                    last_commit = $time;
                  else begin
                    late_here++;
                    late_delay = $time - reset_at;
                  end
                end
                if (reset_at == 0 && dut.gen_uploader.rx_reset_request[0] === 1'b1)
                  reset_at = $time;
              end
            end
            // The receiver kept out of reset for 2 us, and the emulator sees link-status
            // drop 2 us late, so frames go on committing
            if (break_name == "drain_skipped" && !enable_point) begin
              force dut.rx0_reset = 1'b0;
              #2us;
              release dut.rx0_reset;
            end
          join
          if (break_name == "drain_skipped" && !enable_point) begin
            release `TB_ADMISSION0.receive_drained;
            emulator0.sync_ps = 100_000;
          end
          if (break_name == "enable_kept" && enable_point)
            release `TB_REGISTERS.enable_refused_select;
          ack_enabled = 1'b1;
          committed_last = `TB_CORE.last_commit_cycle[0];
          late_commits += late_here;
          if (late_here > 0)
            points_late++;
          $display("%0t ps: sweep point %0d: release %0d ns after a commit, receive reset %0d ns after the last commit before it, %0d commits after it (the last %0d ns after it), switch %0d ns after the release; last committed %h, last taken %h",
                   $time, point, delay_ps / 1000, reset_at > 0 ? longint'(reset_at - last_commit) / 1000 : -1, late_here,
                   late_delay / 1000, (source_switch_time[0] - release_at) / 1000, committed_last, cable_last_taken[0]);
          if (control_at == 0 || select_at != control_at + 20ns || (enable_point && enable_at != select_at + 20ns))
            fail($sformatf("sweep point %0d: the held commands executed at %0d, %0d and %0d ps, not in consecutive reg_clk cycles",
                           point, control_at, select_at, enable_at));
          if (after_switch != 0)
            fail($sformatf("sweep point %0d: %0d cable frames committed in the microsecond after the switch to the source",
                           point, after_switch));
          if (reset_at == 0 || !source_state_seen[0]) begin
            fail($sformatf("sweep point %0d: receive reset at %0d ps, no switch to the source within 300 us", point,
                           reset_at));
            break;
          end
          latency_ps = longint'(reset_at - commit_at) - delay_ps;
          if (cable_last_taken[0] != committed_last)
            fail($sformatf("sweep point %0d: port 0 switched to the source with cable frame %h committed and frame %h the last taken",
                           point, committed_last, cable_last_taken[0]));

          if (!enable_point) begin
            source_wait(0, 1'b1, 200, status);
            source_frames_wait(0, 2, 600);
            source_select(0, 1'b0, 1, 1, 600, status);
          end else begin
            // The enable written while select was busy is refused and sets the source error
            host_read(CONTROL, value_read);
            if (value_read !== 32'h2)
              fail($sformatf("CONTROL %h after an enable written while port 0's select was busy, expected 00000002",
                             value_read));
            start = $time;
            do begin
              host_read(STATUS, status);
              if (status[22] === 1'b1)
                #2us;
            end while (status[22] === 1'b1 && $time - start < 200us);
            if (status[22] !== 1'b0 || status[24] !== 1'b1 || status[26] !== 1'b1)
              fail($sformatf("STATUS %h after the select with a refused enable, expected busy clear, source error and source selected",
                             status));

            // Enable with the source in force: kept, ignored, and a deselect refused
            source_frames_wait(0, 2, 600);
            host_write(SOURCE_CONTROL, 32'h1_0000 | source_control(1'b1, 1, 1));
            host_read(PORT_TRAININGS, trainings_before);
            source_before = tb_source_frames(0);
            host_write(CONTROL, 32'h3);
            host_read(CONTROL, value_read);
            host_read(STATUS, status);
            if (value_read !== 32'h3 || status[24] !== 1'b0)
              fail($sformatf("CONTROL %h and STATUS %h after an enable with the source in force, expected it kept without a source error",
                             value_read, status));
            #(40us);
            host_read(PORT_TRAININGS, value_read);
            if (link_pins[0] !== 1'b0 || last_rise[0] > release_at || value_read !== trainings_before
                || tb_source_frames(0) < source_before + 60)
              fail($sformatf("port 0 enabled with the source in force: link-status %b, PORT_TRAININGS %0d (%0d before), %0d source frames in 40 us",
                             link_pins[0], value_read, trainings_before, tb_source_frames(0) - source_before));
            host_write(SOURCE_CONTROL, source_control(1'b0, 1, 1));
            host_read(STATUS, status);
            host_read(SOURCE_CONTROL, value_read);
            if (status[24] !== 1'b1 || status[26] !== 1'b1 || status[22] !== 1'b0 || value_read[0] !== 1'b1)
              fail($sformatf("STATUS %h and SOURCE_CONTROL %h after a deselect with port 0 enabled, expected it refused",
                             status, value_read));
            host_write(CONTROL, 32'h2);
            host_write(SOURCE_CONTROL, 32'h1_0000 | source_control(1'b0, 1, 1));
            source_wait(0, 1'b0, 600, status);
          end

          // Back to the cable, the emulator above the source's cycles
          target = (tb_source_frames(0) > 0 ? tb_source_last(0) : base | 48'h8000_0000_0000) + 48'h100;
          emulator0.jump_next = longint'(target - tb_emulator_next_cycle(0));
          host_write(CONTROL, 32'h3);
          wait_link(0, 300);
          tb_check_risk(0, longint'(release_at) - 1_000_000, longint'($time) + 2_000_000);
        end
        $display("%0t ps: %0d frames committed after the receive reset asserted, in %0d of %0d sweep points", $time,
                 late_commits, points_late, coarse_points + fine_points + 1);
        figure("late_commits", $sformatf("%0d", late_commits));
        figure("points_with_late_commit", $sformatf("%0d", points_late));
        if (late_commits == 0)
          fail("no frame committed after the receive reset asserted at any point of the sweep, so the window was not reached");
        expected_segments[0] = 1 + 2 * tb_source_runs(0);

        // Forty more frames a port
        frames = int'(frames_started(0) < frames_started(1) ? frames_started(0) : frames_started(1)) + 40;
        tb_emulator_budget(0, 40);
        tb_emulator_budget(1, 40);
      end
      "r51_cable_after_source": begin
        // A cable run on port 0, a source run from a base written as 0, which the register
        // file takes with bit 47 set so that the run lies above the cable's cycles, a flush
        // with every page received, RESTART, and the cable again. The emulator resumes one
        // above the last cycle that it began, in the new epoch. The host checks that no
        // number is decoded twice and that cycles rise within each epoch, so the fall to
        // the cable's numbers may come only at the epoch change. +break=no_restart leaves
        // the RESTART out.
        logic [31:0] status, value_read, frames_read;
        longint unsigned done [2], last, resume, first_after;
        int  resets_before;
        time start, flush_at;
        #(60us);
        fault_start[0] = $time;
        host_write(CONTROL, 32'h2);
        wait_link_low(2'b01, 20);
        tb_check_risk(0, longint'(fault_start[0]) - 1_000_000, longint'(last_drop[0]) + 1_000_000);
        #(5us);
        resume = tb_emulator_next_cycle(0);

        // Source run from base 0, taken as 2^47
        source_configure(0, 32'h0000_5101, 1, 1, 50, 48'h0);
        host_read(SOURCE_BASE_HI, value_read);
        if (value_read !== 32'h0000_8000)
          fail($sformatf("SOURCE_BASE_HI %h after a write of 0, bit 15 (cycle bit 47) must read 1", value_read));
        source_select(0, 1'b1, 1, 1, 500, status);
        source_frames_wait(0, 40, 300);
        source_select(0, 1'b0, 1, 1, 500, status);
        $display("%0t ps: port 0 cable run to %h, source run %h to %h", $time, resume - 1, 48'h8000_0000_0000,
                 tb_source_last(0));
        if (tb_source_last(0) < 48'h8000_0000_0000 || resume >= 48'h8000_0000_0000)
          fail($sformatf("source run to %h after the cable's %h, source cycles must lie at or above 2^47",
                         tb_source_last(0), resume - 1));
        flush_at = $time;
        flush_wait(2'b10, 1000, done);
        read_last_cycle(0, last);
        if (done[0] != tb_source_last(0) || last != done[0])
          fail($sformatf("port 0 FLUSH_DONE %h and PORT_LAST_CYCLE %h after a source run to %h", done[0], last,
                         tb_source_last(0)));
        pages_settle(2000);

        // RESTART with port 1 enabled; its frames after the flush may be lost with the stager
        host_read(STATUS, status);
        resets_before = core_resets_ended;
        if (break_name != "no_restart") begin
          host_write(CONTROL, 32'h102);
          expected_epochs = 2;
          #(20us);
          host_read(STATUS, value_read);
          host_read(PORT_FRAMES, frames_read);
          if (value_read[15:8] !== status[15:8] + 8'd1 || frames_read !== 32'h0)
            fail($sformatf("STATUS epoch %0d and port 0 PORT_FRAMES %0d after RESTART, epoch %0d before",
                           value_read[15:8], frames_read, status[15:8]));
          wait_link(1, 300);
        end
        tb_check_risk(1, longint'(flush_at) - 1_000_000, longint'($time) + 2_000_000);

        // Cable again: the first frame taken
        start = $time;
        host_write(CONTROL, 32'h3);
        first_after = 0;
        while (first_after == 0 && $time - start < 400us) begin
          @(posedge dut.core_clk);
          if (`TB_ADMISSION0.visit_valid === 1'b1 && `TB_ADMISSION0.visit_kind == 2'd0 && `TB_ADMISSION0.visit_k == 5'd0)
            first_after = `TB_ADMISSION0.visit_cycle;
        end
        wait_link(0, 300);
        tb_check_risk(0, longint'(start) - 1_000_000, longint'($time) + 2_000_000);
        $display("%0t ps: port 0 back on the cable at %h, %0d core resets since the source run", $time, first_after,
                 core_resets_ended - resets_before);
        if (first_after != resume)
          fail($sformatf("port 0's first cable frame after the source run is %h, the emulator resumed at %h", first_after,
                         resume));
        if (core_resets_ended != resets_before + 1)
          fail($sformatf("port 0's cycles fell from %h to %h after %0d core resets, only at an epoch change allowed",
                         tb_source_last(0), first_after, core_resets_ended - resets_before));
        #(20us);
        read_last_cycle(0, last);
        if (last <= first_after || last >= 48'h8000_0000_0000)
          fail($sformatf("port 0 PORT_LAST_CYCLE %h on the cable after %h", last, first_after));

        // Cable and source in the first epoch, cable in the second
        expected_segments = '{3, -1};

        // Forty more frames a port
        frames = int'(frames_started(0) < frames_started(1) ? frames_started(0) : frames_started(1)) + 40;
        tb_emulator_budget(0, 40);
        tb_emulator_budget(1, 40);
      end
      "r52_lane_figures_reset": begin
        // Both ports have trained once. A reg reset alone clears every lane figure, and none
        // may come back until its port trains again: after one training on each port, then
        // after a second training of port 0, and each port's figures return with its own
        // training only. +break=sync_reset clears the copy's toggle synchroniser and edge
        // flop with the reg reset, which copies a port's last training again after it.
        logic [31:0] value_read, trainings, failures;
        int  nonzero;
        int  order [3];
        if (break_name == "sync_reset")
          fork
            forever begin
              @(posedge dut.reg_reset);
              force `TB_CORE.lane_figure_copy.gen_port[0].toggle_sync = 2'b00;
              force `TB_CORE.lane_figure_copy.gen_port[0].toggle_last = 1'b0;
              force `TB_CORE.lane_figure_copy.gen_port[1].toggle_sync = 2'b00;
              force `TB_CORE.lane_figure_copy.gen_port[1].toggle_last = 1'b0;
              @(negedge dut.reg_reset);
              release `TB_CORE.lane_figure_copy.gen_port[0].toggle_sync;
              release `TB_CORE.lane_figure_copy.gen_port[0].toggle_last;
              release `TB_CORE.lane_figure_copy.gen_port[1].toggle_sync;
              release `TB_CORE.lane_figure_copy.gen_port[1].toggle_last;
            end
          join_none
        for (int p = 0; p < 2; p++) begin
          host_read(PORT_TRAININGS + 16'(16 * p), trainings);
          host_read(PORT_TRAINING_FAILURES + 16'(16 * p), failures);
          if (trainings - failures !== 32'd1)
            fail($sformatf("port %0d PORT_TRAININGS %0d and PORT_TRAINING_FAILURES %0d at the start, one good training expected",
                           p, trainings, failures));
          check_lanes(p);
        end

        // Round 0 retrains port 0, round 1 port 1 and then port 0
        order = '{0, 1, 0};
        for (int round = 0; round < 2; round++) begin
          #(10us);
          domain_reset("reg", 2, LANE_FIGURES);
          if (reset_read !== 32'h0)
            fail($sformatf("LANE_FIGURES %h in the first read after reg reset %0d", reset_read, round));
          #(10us);
          nonzero = 0;
          for (int p = 0; p < 2; p++)
            for (int i = 0; i < 16; i++) begin
              host_read(LANE_FIGURES + 16'(16 * p + i), value_read);
              if (value_read !== 32'h0) begin
                if (nonzero < 4)
                  fail($sformatf("port %0d lane %0d figures %h 10 us after reg reset %0d", p, i, value_read, round));
                nonzero++;
              end
            end
          $display("%0t ps: reg reset %0d: %0d lane figures not 0 after it", $time, round, nonzero);
          for (int step = round; step < 2 * round + 1; step++) begin
            int p;
            p = order[step];
            fault_start[p] = $time;
            host_write(CONTROL, p == 0 ? 32'h2 : 32'h1);
            wait_link_low(2'b01 << p, 20);
            host_write(CONTROL, 32'h3);
            wait_link(p, 300);
            tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'($time) + 2_000_000);
            #(5us);
            host_read(PORT_TRAININGS + 16'(16 * p), trainings);
            host_read(PORT_TRAINING_FAILURES + 16'(16 * p), failures);
            $display("%0t ps: port %0d retrained, PORT_TRAININGS %0d, PORT_TRAINING_FAILURES %0d", $time, p, trainings,
                     failures);
            check_lanes(p);
            // The other port has not trained since the reset
            if (step == round)
              for (int i = 0; i < 16; i++) begin
                host_read(LANE_FIGURES + 16'(16 * (1 - p) + i), value_read);
                if (value_read !== 32'h0)
                  fail($sformatf("port %0d lane %0d figures %h after port %0d alone trained", 1 - p, i, value_read, p));
              end
          end
        end
        // Port 0 retrained twice, port 1 once
        expected_segments = '{3, 2};

        // Forty more frames a port
        frames = int'(frames_started(0) < frames_started(1) ? frames_started(0) : frames_started(1)) + 40;
        tb_emulator_budget(0, 40);
        tb_emulator_budget(1, 40);
      end
      "r53_clock_sticky": begin
        // CLOCK_STATUS through a deskew PLL unlock (a bridge clock stop of 500 ns, below the
        // watch's 2.06 us), a bridge clock stop of 5 us with the PLL holding LOCK, and one
        // with the PLL losing it. Each loss must show in bit 9 or 10 of the next answered read
        // and be cleared by that read, and bits 0 to 2 read 1 in every answer. Then port 1 is
        // disabled and cable 0 fails every training on a stuck lane. Over a whole gate
        // CABLE1_FREQUENCY must read the cable's clock, and CABLE0_FREQUENCY the rx_clk
        // edges that the testbench counted in the gate, which fall short of the clock.
        // +break=sticky_cleared holds both sticky bits clear.
        logic [31:0] status, value_read, failures_before, failures_after, causes;
        logic [1:0] expected_lost;
        int  gates;
        longint rx_edges, gate_edges, edges_at;
        bit  watching;
        real clock0;
        time start;
        tb_check_allow(1, 1);
        if (break_name == "sticky_cleared") begin
          force `TB_REGISTERS.deskew_lock_lost = 1'b0;
          force `TB_REGISTERS.bridge_clock_lost = 1'b0;
        end

        // Cables attached and no loss since the first read
        host_read(CLOCK_STATUS, status);
        host_read(CLOCK_STATUS, value_read);
        $display("%0t ps: CLOCK_STATUS %h, then %h", $time, status, value_read);
        if (value_read !== 32'h0000_001F)
          fail($sformatf("CLOCK_STATUS %h in the second read before the first gate, expected 0000001F", value_read));

        for (int stop = 0; stop < 3; stop++) begin
          ack_enabled = 1'b0;
          #(5us);
          case (stop)
            0: begin
              $display("%0t ps: bridge clock stopped for 500 ns, the deskew PLL loses lock", $time);
              bridge.clock_stop(500.0);
              expected_lost = 2'b01;
            end
            1: begin
              $display("%0t ps: bridge clock stopped for 5 us with the deskew PLL holding LOCK", $time);
              force dut.bridge_locked = 1'b1;
              bridge.clock_stop(5000.0);
              expected_lost = 2'b10;
            end
            default: begin
              $display("%0t ps: bridge clock stopped for 5 us", $time);
              bridge.clock_stop(5000.0);
              expected_lost = 2'b11;
            end
          endcase
          #(5us);
          if (stop == 1)
            release dut.bridge_locked;
          #(2us);
          host_read(CLOCK_STATUS, status);
          host_read(CLOCK_STATUS, value_read);
          ack_enabled = 1'b1;
          $display("%0t ps: CLOCK_STATUS %h, then %h", $time, status, value_read);
          if (status === 'x || status[10:9] !== expected_lost || status[2:0] !== 3'b111)
            fail($sformatf("CLOCK_STATUS %h in the first read after stop %0d, expected bits 10 and 9 %b and bits 2 to 0 set",
                           status, stop, expected_lost));
          if (value_read === 'x || value_read[10:9] !== 2'b00 || value_read[2:0] !== 3'b111)
            fail($sformatf("CLOCK_STATUS %h in the second read after stop %0d, the first read must clear bits 9 and 10",
                           value_read, stop));
          #(20us);
        end

        // Port 1 disabled and cable 0 failing its trainings
        fault_start = '{$time, $time};
        host_write(CONTROL, 32'h1);
        wait_link_low(2'b10, 20);
        $display("%0t ps: port 1 disabled, lane 4 of cable 0 stuck", $time);
        set_fault(0, "stuck", 1'b1);
        while (link_pins[0] && $time - fault_start[0] < 20us)
          #100ns;
        if (link_pins[0])
          fail("port 0 still up 20 us after its lane 4 stuck");
        host_read(PORT_TRAINING_FAILURES, failures_before);
        watching   = 1'b1;
        rx_edges   = 0;
        edges_at   = 0;
        gate_edges = 0;
        gates      = 0;
        fork
          while (watching) begin
            @(posedge dut.rx0_clk);
            rx_edges++;
          end
          while (watching) begin
            @(posedge dut.reg_clk);
            if (`TB_CORE.clock_status.gate_end === 1'b1) begin
              gate_edges = rx_edges - edges_at;
              edges_at   = rx_edges;
              gates++;
            end
          end
        join_none
        start = $time;
        while (gates < 2 && $time - start < 2500us)
          #1us;
        #(2us);
        host_read(CABLE0_FREQUENCY, value_read);
        clock0 = clock_khz(0);
        watching = 1'b0;
        host_read(CLOCK_STATUS, status);
        check_frequency("cable1_frequency_disabled", CABLE0_FREQUENCY + 16'd1, 1);
        host_read(PORT_TRAINING_FAILURES, failures_after);
        host_read(PORT_CAUSES, causes);
        $display("%0t ps: CABLE0_FREQUENCY %0d kHz while its trainings fail, %0d rx_clk edges in the gate, testbench clock %.1f kHz; PORT_TRAINING_FAILURES %0d to %0d, PORT_CAUSES %h, CLOCK_STATUS %h",
                 $time, value_read, gate_edges, clock0, failures_before, failures_after, causes, status);
        figure("cable0_frequency_failing", $sformatf("%0d (rx_clk edges %0d, testbench %.1f)", value_read, gate_edges,
                                                     clock0), "kHz");
        if (gates < 2)
          fail($sformatf("%0d frequency gates ended in 2.5 ms", gates));
        if (status[8] !== 1'b1 || status[4] !== 1'b1 || status[2:0] !== 3'b111)
          fail($sformatf("CLOCK_STATUS %h after two gates, expected figures valid and cable 1 present", status));
        if (failures_after - failures_before < 5 || causes[10:8] !== 3'd4)
          fail($sformatf("port 0 with a stuck lane: PORT_TRAINING_FAILURES %0d to %0d and PORT_CAUSES %h, failing trainings expected",
                         failures_before, failures_after, causes));
        if (value_read === 'x || real'(value_read) > real'(gate_edges) + 48.0 || real'(value_read) + 48.0 < real'(gate_edges))
          fail($sformatf("CABLE0_FREQUENCY %0d kHz, the gate counted %0d rx_clk edges", value_read, gate_edges));
        if (value_read === 'x || real'(value_read) >= clock0 - 16.5)
          fail($sformatf("CABLE0_FREQUENCY %0d kHz while its trainings fail, the clock %.1f kHz, it must read below",
                         value_read, clock0));

        // Both ports back
        set_fault(0, "stuck", 1'b0);
        host_write(CONTROL, 32'h3);
        wait_link(0, 400);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};

        // Forty more frames a port
        frames = int'(frames_started(0) < frames_started(1) ? frames_started(0) : frames_started(1)) + 40;
        tb_emulator_budget(0, 40);
        tb_emulator_budget(1, 40);
      end
