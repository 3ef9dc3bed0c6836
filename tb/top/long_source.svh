// SCENARIOS
      "source_profile": begin
        // After an idle cable run the sources of +ports= (01 for port 0 alone, 11 by default)
        // run one profile at 100 MHz / D, and each is deselected once it has taken
        // +source_cycles= frames. The figures are taken from the end of the switch's page
        // copies to the moment the first port reaches that count, and the end checks decode
        // and compare every source cycle taken.
        string profile_name, regime;
        int  profile, sparse_count, divider, source_cycles, bits, active, wait_us;
        logic [1:0] ports, ended;
        logic [31:0] status, frames_before [2], frames_after [2], stall_before [2], stall_after [2];
        logic [31:0] held_before [2], held_after [2];
        longint taken [2], probe_before [2], writes_before, words_before, copies, level_high;
        time read_at, window_end, executed_before [2], executed_span [2];
        real rate [2], stall_share [2], window_us, nominal, demand, expected_rate, total;
        real sram_limit, bridge_limit, flush_limit, limit, copy_us, fill_ms, run_ms, writes_gbps, bridge_gbps;
        longint copy_ps, takes_before;
        bit  stalls, fills;

        if (!$value$plusargs("profile=%s", profile_name))      profile_name = "sparse";
        if (!$value$plusargs("sparse_count=%d", sparse_count)) sparse_count = 1;
        if (!$value$plusargs("divider=%d", divider))           divider = 50;
        if (!$value$plusargs("source_cycles=%d", source_cycles)) source_cycles = 1000;
        if (!$value$plusargs("ports=%b", ports))               ports = 2'b11;
        case (profile_name)
          "idle":      profile = 0;
          "sparse":    profile = 1;
          "bank_edge": profile = 2;
          "toggle":    profile = 3;
          "literal":   profile = 4;
          default: $fatal(1, "%s: FAILED, unknown source profile %s", test, profile_name);
        endcase
        if (ports == 2'b00 || divider < 32 || divider > 65535 || sparse_count < 1 || sparse_count > 8
            || source_cycles < 10)
          $fatal(1, "%s: FAILED, +ports=%b +divider=%0d +sparse_count=%0d +source_cycles=%0d outside what the checks expect",
                 test, ports, divider, sparse_count, source_cycles);

        // CODE RATE AGAINST THE LIMITS
        // Gb/s of codes asked for by the active ports, against the bridge (2.094 Gb/s) and
        // SRAM (3.664 Gb/s) limits of the specification's compression thresholds. The ring
        // holds 8,192 pages of at least 7,899 code bits, and fills at the surplus over the
        // bridge.
        bits    = profile == 1 ? 5 + 6 * sparse_count : profile == 2 ? 17 : profile >= 3 ? 66 : 0;
        active  = int'(ports[0]) + int'(ports[1]);
        nominal = 100.0 / real'(divider);
        demand  = real'(active) * nominal * 64.0 * real'(bits) / 1000.0;
        sram_limit   = bits > 0 ? 3.664e3 / (64.0 * real'(bits)) : 1.0e9;
        bridge_limit = bits > 0 ? 2.094e3 / (64.0 * real'(bits)) : 1.0e9;
        stalls  = demand > 3.664;
        expected_rate = stalls ? sram_limit / real'(active) : nominal;
        run_ms  = real'(source_cycles) / expected_rate / 1000.0;
        fill_ms = demand > 2.094 ? 8192.0 * 7899.0 / (((stalls ? 3.664 : demand) - 2.094) * 1.0e6) : 1.0e9;
        fills   = run_ms > fill_ms;
        regime  = stalls ? "past the SRAM limit" : demand > 2.094 ?
                  $sformatf("past the bridge limit, ring full after %.1f ms", fill_ms) : "below the bridge limit";
        $display("%0t ps: %s: %s on ports %b at D = %0d, %0d bits a bank and cycle, %.3f Gb/s of codes asked, %s; %0d source cycles take about %.2f ms",
                 $time, test, profile_name, ports, divider, bits, demand, regime, source_cycles, run_ms);

        while (frames_started(0) < frames || frames_started(1) < frames)
          #10us;
        #(20us);
        host_write(CONTROL, 32'h0);
        wait_link_low(2'b11, 20);
        takes_before = reader_takes;
        for (int p = 0; p < 2; p++)
          if (ports[p]) begin
            int unsigned source_seed;
            longint unsigned base;
            source_seed = 32'(seed) * 32'd7 + 32'(13 * p + 1);
            base        = p == 0 ? 48'h1_0000_0000 : 48'h8_0000_0000;
            // +break=divider runs the hardware at D + 10 against the rate expected at D
            source_configure(p, source_seed, profile, sparse_count, break_name == "divider" ? divider + 10 : divider,
                             base);
            // +break=seed records the next seed for the host, so no decoded word is the model's
            if (break_name == "seed")
              tb_source_config(p, source_seed + 1, profile, sparse_count, base | 48'h8000_0000_0000);
            source_select(p, 1'b1, profile, sparse_count, 500, status);
          end
        for (int p = 0; p < 2; p++)
          if (ports[p])
            source_frames_wait(p, 2, 300);

        // The switch's gap pass closes a page in each of a port's 64 banks. The window opens
        // once the flush reader has taken that many pages, about 128 us a port, so that their
        // writes are not counted as the profile's.
        read_at = $time;
        while (reader_takes < takes_before + 64 * active && $time - read_at < 1000us)
          #1us;
        $display("%0t ps: %s: flush reader took %0d pages since the switch", $time, test, reader_takes - takes_before);

        // WINDOW
        // A port's rate is taken from the source frames that admission took between the
        // executions of its two PORT_FRAMES reads, since answers wait behind pages in the
        // bridge chip
        copies  = copy_pages[0][0] + copy_pages[1][0];
        copy_ps = copy_time[0][0] + copy_time[1][0];
        for (int p = 0; p < 2; p++) begin
          host_read(PORT_FRAMES + 16'(16 * p), frames_before[p]);
          probe_before[p]    = read_source_frames[p];
          executed_before[p] = read_frames_time[p];
          host_read(PORT_STALL_US + 16'(16 * p), stall_before[p]);
          host_read(PORT_SOURCE_HELD + 16'(16 * p), held_before[p]);
        end
        writes_before = sram0.writes + sram1.writes;
        words_before  = bridge.words_delivered;
        read_at       = $time;
        level_high    = ring_level_seen();
        rate          = '{0.0, 0.0};
        stall_share   = '{0.0, 0.0};
        window_end    = 0;
        ended         = ~ports;
        wait_us       = int'(real'(source_cycles) / (0.5 * expected_rate)) + 1000;
        while (ended != 2'b11) begin
          #1us;
          if (ring_level_seen() > level_high)
            level_high = ring_level_seen();
          if (window_end == 0 && ((ports[0] && tb_source_frames(0) >= source_cycles)
                                  || (ports[1] && tb_source_frames(1) >= source_cycles))) begin
            window_end = $time;
            window_us  = real'(window_end - read_at) / 1.0e6;
            writes_gbps = real'(sram0.writes + sram1.writes - writes_before) * 32.0 / window_us / 1000.0;
            bridge_gbps = real'(bridge.words_delivered - words_before) * 32.0 / window_us / 1000.0;
            for (int p = 0; p < 2; p++) begin
              host_read(PORT_FRAMES + 16'(16 * p), frames_after[p]);
              taken[p]         = read_source_frames[p] - probe_before[p];
              executed_span[p] = read_frames_time[p] - executed_before[p];
              host_read(PORT_STALL_US + 16'(16 * p), stall_after[p]);
              host_read(PORT_SOURCE_HELD + 16'(16 * p), held_after[p]);
              if (ports[p])
                rate[p] = real'(taken[p]) / real'(executed_span[p]) * 1.0e6;
              stall_share[p] = real'(stall_after[p] - stall_before[p]) / (real'(executed_span[p]) / 1.0e6);
            end
          end
          for (int p = 0; p < 2; p++)
            if (!ended[p] && tb_source_frames(p) >= source_cycles) begin
              host_write(SOURCE_CONTROL + 16'(16 * p), source_control(1'b0, profile, sparse_count));
              ended[p] = 1'b1;
            end
          if (ended != 2'b11 && $time - read_at > wait_us * 1us) begin
            fail($sformatf("source frames %0d/%0d %0d us into the window, %0d per port expected", tb_source_frames(0),
                           tb_source_frames(1), wait_us, source_cycles));
            break;
          end
        end
        for (int p = 0; p < 2; p++)
          if (ports[p])
            source_wait(p, 1'b0, 2000, status);

        // FIGURES
        // The flush reader's limit is its copy time per page in this window, as in
        // source_rate, for all active ports together
        copy_us = copy_pages[0][0] + copy_pages[1][0] > copies ?
                  real'(copy_time[0][0] + copy_time[1][0] - copy_ps) / 1.0e6
                  / real'(copy_pages[0][0] + copy_pages[1][0] - copies) : 0.0;
        flush_limit = copy_us > 0.0 && bits > 0 ? 8000.0 / (64.0 * real'(bits)) / copy_us : 1.0e9;
        limit = flush_limit < sram_limit ? flush_limit : sram_limit;
        total = rate[0] + rate[1];
        if (window_end != 0) begin
          $display("%0t ps: %s %s: window %.1f us, %.4f/%.4f M cycles/s, PORT_SOURCE_HELD up by %0d/%0d, PORT_STALL_US up by %0d/%0d (%.1f/%.1f %% of us), PORT_FRAMES up by %0d/%0d",
                   $time, test, profile_name, window_us, rate[0], rate[1], held_after[0] - held_before[0],
                   held_after[1] - held_before[1], stall_after[0] - stall_before[0], stall_after[1] - stall_before[1],
                   stall_share[0] * 100.0, stall_share[1] * 100.0, frames_after[0] - frames_before[0],
                   frames_after[1] - frames_before[1]);
          $display("%0t ps: %s %s: SRAM writes %.3f Gb/s, bridge %.3f Gb/s, ring level up to %0d pages, copy %.3f us a page",
                   $time, test, profile_name, writes_gbps, bridge_gbps, level_high, copy_us);
          if (bits > 0)
            $display("%0t ps: %s %s: limits of the active ports together %.4f (SRAM), %.4f (flush reader), %.4f (bridge) M cycles/s, %.4f M cycles/s taken",
                     $time, test, profile_name, sram_limit, flush_limit, bridge_limit, total);
          figure("profile", profile_name);
          figure("ports", $sformatf("%b", ports));
          figure("divider", $sformatf("%0d", divider));
          figure("code_bits", $sformatf("%0d", bits), "bits a bank and cycle");
          figure("code_asked", $sformatf("%.3f", demand), "Gb/s");
          figure("source_window", $sformatf("%.1f", window_us), "us");
          for (int p = 0; p < 2; p++)
            if (ports[p]) begin
              string port;
              port = $sformatf("port%0d_", p);
              figure({port, "source_frames"}, $sformatf("%0d", tb_source_frames(p)));
              figure({port, "source_rate"}, $sformatf("%.4f", rate[p]), "M cycles/s");
              figure({port, "source_held"}, $sformatf("%0d", held_after[p] - held_before[p]), "core cycles");
              figure({port, "source_stall"}, $sformatf("%0d", stall_after[p] - stall_before[p]), "us");
              figure({port, "source_stall_share"}, $sformatf("%.1f", stall_share[p] * 100.0), "% of us");
              figure({port, "source_port_frames"}, $sformatf("%0d", frames_after[p] - frames_before[p]));
            end
          figure("source_sram_writes", $sformatf("%.3f", writes_gbps), "Gb/s");
          figure("source_bridge", $sformatf("%.3f", bridge_gbps), "Gb/s");
          figure("source_ring_level_high", $sformatf("%0d", level_high), "pages");
          figure("source_copy_time", $sformatf("%.3f", copy_us), "us");
          if (bits > 0) begin
            figure("sram_limit", $sformatf("%.4f", sram_limit), "M cycles/s");
            figure("flush_limit", $sformatf("%.4f", flush_limit), "M cycles/s");
            figure("bridge_limit", $sformatf("%.4f", bridge_limit), "M cycles/s");
            figure("rate_over_limit", $sformatf("%.3f", total / limit));
          end

          // CHECKS
          // PORT_FRAMES counts the source frames taken between the executions of its reads,
          // to within the 4 allowed in the bring-up sequence. A window of under 100 us
          // measures nothing, so it fails.
          if (window_us < 100.0)
            fail($sformatf("window of %.1f us, too short for the figures; +source_cycles=%0d is too few", window_us,
                           source_cycles));
          for (int p = 0; p < 2; p++)
            if (ports[p] && (longint'(frames_after[p] - frames_before[p]) > taken[p] + 4
                             || longint'(frames_after[p] - frames_before[p]) + 4 < taken[p]))
              fail($sformatf("port %0d PORT_FRAMES up by %0d, %0d source frames taken between the executions of its reads",
                             p, frames_after[p] - frames_before[p], taken[p]));
          if (!stalls && !fills) begin
            for (int p = 0; p < 2; p++)
              if (ports[p] && (stall_after[p] != stall_before[p] || held_after[p] != held_before[p]
                               || rate[p] < 0.99 * nominal || rate[p] > 1.01 * nominal))
                fail($sformatf("port %0d %s source at %.4f M cycles/s with PORT_STALL_US up by %0d and PORT_SOURCE_HELD by %0d, expected %.4f and no stall",
                               p, profile_name, rate[p], stall_after[p] - stall_before[p],
                               held_after[p] - held_before[p], nominal));
          end else begin
            // Past the SRAM limit the active ports together run at 0.7 to 1.4 times the
            // lower of the SRAM and flush reader limits, or from the bridge's limit once the
            // ring may have filled. Every stalled microsecond holds a cycle at least, less one
            // at each end of the window, as the two counters are read one after the other.
            if (total > 1.4 * limit || total < 0.7 * (fills ? bridge_limit : limit))
              fail($sformatf("%s sources at %.4f M cycles/s together, the lower limit %.4f (bridge %.4f)",
                             profile_name, total, limit, bridge_limit));
            if (stalls && held_after[0] + held_after[1] == held_before[0] + held_before[1])
              fail($sformatf("%s sources past the SRAM limit with no held cycle", profile_name));
            for (int p = 0; p < 2; p++)
              if (ports[p] && held_after[p] - held_before[p] + 2 < stall_after[p] - stall_before[p])
                fail($sformatf("port %0d: PORT_SOURCE_HELD up by %0d, fewer than the %0d microseconds stalled", p,
                               held_after[p] - held_before[p], stall_after[p] - stall_before[p]));
          end
        end
        expected_segments   = '{1 + int'(ports[0]), 1 + int'(ports[1])};
        expected_link_drops = '{1, 1};
      end
