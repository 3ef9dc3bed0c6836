// Pattern source runs that the host follows from its own writes and the registers, for the netlist build.
      "source_registers": begin
        // Port 0's source alone, then both ports, each at 2 M cycles/s on sparse N = 1 and
        // ended with a deselect and a flush. With no probe at admission the host opens its
        // record of a run when select busy clears, and closes it with the frames from the
        // base to PORT_LAST_CYCLE. PORT_FRAMES must have counted exactly those frames, and
        // every one of them is decoded and compared with the model's words.
        // +break=divider runs the sources at D = 60, +break=seed gives the host a seed one
        // higher than the board's, and +break=last_cycle takes each run as one cycle longer.
        int  source_us, divider;
        logic [31:0] status, frames_start [2], frames_end [2], losses [2][2], check_errors [2][2];
        logic [31:0] frames_read [2][2], stall_read [2][2], held_read [2][2];
        time sent_at [2][2], answered_at [2][2], start;
        longint unsigned base [2], last, run_last, done [2];
        longint counted;
        real shortest_us, longest_us;
        if (!$value$plusargs("source_us=%d", source_us)) source_us = 300;
        divider = break_name == "divider" ? 60 : 50;

        while (frames_started(0) < frames || frames_started(1) < frames)
          #10us;
        #(20us);
        host_write(CONTROL, 32'h0);
        wait_link_low(2'b11, 20);
        base = '{48'h8001_0000_0000, 48'h8002_0000_0000};

        // The host places a source run by its epoch, and with no probe on the core reset it
        // takes the power-up epoch from STATUS
        host_read(STATUS, status);
        if (status[15:8] !== 8'd1)
          fail($sformatf("STATUS %h, epoch 1 expected before the first RESTART", status));
        tb_core_reset_end();

        for (int phase = 0; phase < 2; phase++) begin
          logic [1:0] ports;
          string phase_name;
          ports      = phase == 0 ? 2'b01 : 2'b11;
          phase_name = phase == 0 ? "alone" : "both";

          // SELECT
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              host_read(PORT_FRAMES + 16'(16 * p), frames_start[p]);
              host_read(PORT_LINK_LOSSES + 16'(16 * p), losses[p][0]);
              host_read(PORT_CHECK_ERRORS + 16'(16 * p), check_errors[p][0]);
              source_configure(p, 32'(31 + phase + 2 * p), 1, 1, divider, base[p]);
              if (break_name == "seed")
                tb_source_config(p, 32'(32 + phase + 2 * p), 1, 1, base[p]);
              host_write(SOURCE_CONTROL + 16'(16 * p), source_control(1'b1, 1, 1));
            end
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              source_wait(p, 1'b1, 200, status);
              if (tb_source_switch(p, 1, longint'($time)) != 0)
                fail($sformatf("port %0d source run not opened in the host", p));
            end

          // The first frames come after the switch's gap pass
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              start = $time;
              do begin
                #5us;
                host_read(PORT_FRAMES + 16'(16 * p), frames_read[p][0]);
              end while (frames_read[p][0] - frames_start[p] < 2 && $time - start < 300us);
              if (frames_read[p][0] - frames_start[p] < 2)
                fail($sformatf("port %0d PORT_FRAMES up by %0d in 300 us after the select", p,
                               frames_read[p][0] - frames_start[p]));
            end

          // RATE
          // A read executes between its command and its answer, so the frames counted
          // between two reads bound the rate from both sides
          for (int r = 0; r < 2; r++) begin
            if (r == 1)
              #(source_us * 1us);
            for (int p = 0; p < 2; p++)
              if (ports[p]) begin
                sent_at[p][r] = $time;
                host_read(PORT_FRAMES + 16'(16 * p), frames_read[p][r]);
                answered_at[p][r] = $time;
                host_read(PORT_STALL_US + 16'(16 * p), stall_read[p][r]);
                host_read(PORT_SOURCE_HELD + 16'(16 * p), held_read[p][r]);
              end
          end
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              shortest_us = real'(sent_at[p][1] - answered_at[p][0]) / 1.0e6;
              longest_us  = real'(answered_at[p][1] - sent_at[p][0]) / 1.0e6;
              counted     = longint'(frames_read[p][1] - frames_read[p][0]);
              $display("%0t ps: port %0d source, ports %b: PORT_FRAMES up by %0d between reads %.3f to %.3f us apart (%.0f to %.0f at 2 M cycles/s), PORT_STALL_US up by %0d, PORT_SOURCE_HELD up by %0d",
                       $time, p, ports, counted, shortest_us, longest_us, 2.0 * shortest_us, 2.0 * longest_us,
                       stall_read[p][1] - stall_read[p][0], held_read[p][1] - held_read[p][0]);
              figure($sformatf("source_%s_port%0d_rate", phase_name, p),
                     $sformatf("%.4f", 2.0 * real'(counted) / (shortest_us + longest_us)), "M cycles/s");
              if (real'(counted) < 2.0 * shortest_us - 1.0 || real'(counted) > 2.0 * longest_us + 1.0
                  || stall_read[p][1] != stall_read[p][0] || held_read[p][1] != held_read[p][0])
                fail($sformatf("port %0d source, ports %b: PORT_FRAMES up by %0d in %.3f to %.3f us, PORT_STALL_US up by %0d, PORT_SOURCE_HELD up by %0d, expected 2 M cycles/s and no stall",
                               p, ports, counted, shortest_us, longest_us, stall_read[p][1] - stall_read[p][0],
                               held_read[p][1] - held_read[p][0]));
            end

          // DESELECT AND FLUSH
          for (int p = 0; p < 2; p++)
            if (ports[p])
              host_write(SOURCE_CONTROL + 16'(16 * p), source_control(1'b0, 1, 1));
          for (int p = 0; p < 2; p++)
            if (ports[p])
              source_wait(p, 1'b0, 200, status);
          flush_wait(2'b00, 500, done);

          // The host's record of each run, from the base to the last source cycle taken
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              read_last_cycle(p, last);
              host_read(PORT_FRAMES + 16'(16 * p), frames_end[p]);
              host_read(PORT_LINK_LOSSES + 16'(16 * p), losses[p][1]);
              host_read(PORT_CHECK_ERRORS + 16'(16 * p), check_errors[p][1]);
              $display("%0t ps: port %0d FLUSH_DONE %h, PORT_LAST_CYCLE %h, base %h, PORT_FRAMES up by %0d over the run",
                       $time, p, done[p], last, base[p], frames_end[p] - frames_start[p]);
              run_last = break_name == "last_cycle" ? last + 1 : last;
              if (last < base[p] || done[p] != last || longint'(frames_end[p] - frames_start[p]) != longint'(run_last - base[p] + 1)
                  || losses[p][1] !== losses[p][0] || check_errors[p][1] !== check_errors[p][0])
                fail($sformatf("port %0d source run from %h to %h: FLUSH_DONE %h, PORT_LAST_CYCLE %h, PORT_FRAMES up by %0d, link losses %0d to %0d, check errors %0d to %0d",
                               p, base[p], run_last, done[p], last, frames_end[p] - frames_start[p], losses[p][0],
                               losses[p][1], check_errors[p][0], check_errors[p][1]));
              if (run_last >= base[p] && run_last - base[p] < 48'h10_0000)
                for (longint unsigned cycle = base[p]; cycle <= run_last; cycle++)
                  tb_source_frame(p, cycle);
              if (tb_source_switch(p, 0, longint'($time)) != 0)
                fail($sformatf("port %0d source run not closed in the host", p));
              figure($sformatf("source_%s_port%0d_frames", phase_name, p),
                     $sformatf("%0d", tb_source_frames(p)));
              source_frame_ps[p] = $time;
              base[p] = ((run_last + 48'h1_0000) & 48'hFFFF_FFFF_0000) | 48'h8000_0000_0000;
            end
        end
        expected_segments   = '{3, 2};
        expected_link_drops = '{1, 1};
      end
