// SCENARIOS
      "r47_sram_test_write_fifo": begin
        // Design review R47. After a flush with both ports disabled the flush reader is held
        // with pages still queued, so that each page reaches the ring alone once every page
        // before it is acknowledged (W = A). A SRAM test request is held at the ring's side
        // of its crossing and let in at a chosen sram_clk cycle from the page's last word,
        // given as the offset of the first cycle that sees the new count. Every start from
        // two cycles before the last word to W stepping must be refused, and the page then
        // written once and sent intact. In the swept points core quiet and the flush
        // reader's idle level are held high over the judgement, as the review's case takes
        // them, so that the ring's own conditions decide. The last page of the flush is
        // then taken as built, and a test on the empty ring must pass.
        int  sram_words, targets [$], tries, queued, window, offset, cycles;
        int  covered [int];
        logic [7:0]  count_held;
        logic [31:0] status, test_status, written_before, written_after;
        longint unsigned done [2];
        longint writes_at [2], reads_at [2], pages_at;
        time trigger_at, last_word_at, w_step_at, arrival_at, start;
        bit  decided, accepted;
        if (!$value$plusargs("sram_words=%d", sram_words)) sram_words = 256;
        for (int a = 12; a >= -2; a--) targets.push_back(a);
        window = 0;

        #(60us);
        fault_start = '{$time, $time};
        flush_wait(2'b00, 1000, done);
        force `TB_READER.take = 1'b0;
        wait_link_low(2'b11, 20);
        pages_settle(2000);
        queued = queued_banks(1'b0);
        $display("%0t ps: flush reader held with %0d banks queued, ring empty", $time, queued);
        if (queued < targets.size() + 4)
          fail($sformatf("%0d banks queued after the flush, the sweep needs %0d", queued, targets.size() + 4));
        host_write(SRAM_TEST_WORDS, 32'(sram_words));

        // SWEEP, then the last page as built
        tries = 0;
        while (targets.size() > 0 && tries < 40) begin
          int a;
          a = targets.pop_front();
          if (queued_banks(1'b0) <= 1) begin
            fail("no held page left for the sweep");
            break;
          end
          tries++;
          writes_at = '{sram0.writes, sram1.writes};
          reads_at  = '{sram0.reads, sram1.reads};
          pages_at  = tb_host_pages();
          written_before = `TB_CORE.page_ring.written;

          // The start is taken by the register file and held at the ring
          count_held = `TB_CORE.page_ring.request_count;
          force `TB_CORE.page_ring.request_count = count_held;
          start = $time;
          host_write(SRAM_TEST_CONTROL, 32'h1);
          while (`TB_CORE.page_ring.test_crossing.count == count_held && $time - start < 50us)
            #100ns;
          if (`TB_CORE.page_ring.test_crossing.count == count_held)
            fail("the register file did not take the SRAM test start within 50 us");
          #(200ns);
          force `TB_CORE.page_ring.core_quiet_sram = 1'b1;
          force `TB_CORE.page_ring.flush_idle = 1'b1;
          // +break=fifo_ignored takes the ring as idle whatever its writer and FIFOs hold
          if (break_name == "fifo_ignored")
            force `TB_CORE.page_ring.ring_idle = 1'b1;

          // One page from the reader
          release `TB_READER.take;
          do @(posedge dut.sram_clk); while (`TB_READER.take !== 1'b1);
          @(negedge dut.sram_clk);
          force `TB_READER.take = 1'b0;

          // Word 250 is taken five cycles before the last word when the words run on
          trigger_at = $time;
          do begin
            @(posedge dut.sram_clk);
            #1ps;
          end while (!(`TB_CORE.page_ring.writer.accept === 1'b1 && `TB_CORE.page_ring.writer.main_index == 8'd250)
                     && $time - trigger_at < 10us);
          last_word_at = 0;
          w_step_at    = 0;
          arrival_at   = 0;
          decided      = 1'b0;
          accepted     = 1'b0;
          cycles       = 0;
          forever begin
            if (`TB_CORE.page_ring.writer.page_done === 1'b1 && last_word_at == 0) last_word_at = $time;
            if (`TB_CORE.page_ring.both_written === 1'b1 && w_step_at == 0) w_step_at = $time;
            if (`TB_CORE.page_ring.request_new === 1'b1 && arrival_at == 0) arrival_at = $time;
            if (`TB_CORE.page_ring.decide === 1'b1 && !decided) begin
              decided  = 1'b1;
              accepted = `TB_CORE.page_ring.accept;
            end
            if (cycles == a + 4) begin
              @(negedge dut.sram_clk);
              release `TB_CORE.page_ring.request_count;
            end
            if ((decided && w_step_at != 0) || cycles > 2000)
              break;
            @(posedge dut.sram_clk);
            #1ps;
            cycles++;
          end
          // The forces hold to the end of the deciding cycle
          @(posedge dut.sram_clk);
          #1ps;
          release `TB_CORE.page_ring.core_quiet_sram;
          release `TB_CORE.page_ring.flush_idle;
          if (break_name == "fifo_ignored")
            release `TB_CORE.page_ring.ring_idle;
          if (!decided || last_word_at == 0 || w_step_at == 0 || arrival_at == 0) begin
            fail($sformatf("offset %0d: the request, the page's last word or W stepping not seen within 2000 sram_clk cycles",
                           a));
            break;
          end
          offset = int'((longint'(arrival_at) - longint'(last_word_at)) / 7500);
          if (int'((w_step_at - last_word_at) / 7500) > window)
            window = int'((w_step_at - last_word_at) / 7500);

          // The answer, then the page in the ring and at the host
          start = $time;
          do begin
            host_read(SRAM_TEST_STATUS, test_status);
            if (test_status[0] === 1'b1)
              #5us;
          end while (test_status[0] === 1'b1 && $time - start < 500us);
          host_read(STATUS, status);
          $display("%0t ps: start at offset %0d (aimed at %0d) of the page's last word, W stepped at %0d: %s, SRAM_TEST_STATUS %h, STATUS %h",
                   $time, offset, a, (w_step_at - last_word_at) / 7500, accepted ? "accepted" : "refused", test_status,
                   status);
          if (accepted || test_status[3:0] !== 4'b0000 || status[29] !== 1'b1)
            fail($sformatf("start in cycle %0d from the page's last word (W steps in cycle %0d): %s, SRAM_TEST_STATUS %h, STATUS %h; it must be refused",
                           offset, (w_step_at - last_word_at) / 7500, accepted ? "accepted" : "refused",
                           test_status, status));
          host_write(SRAM_TEST_CONTROL, 32'h100);
          start = $time;
          while (tb_host_pages() == pages_at && $time - start < 200us)
            #1us;
          ack_written = tb_host_ack_value();
          host_write(ACK, ack_written);
          while (`TB_CORE.page_ring.acknowledged != `TB_CORE.page_ring.written && $time - start < 300us)
            #1us;
          written_after = `TB_CORE.page_ring.written;
          // The drain reads only the words that a page uses
          if (written_after != written_before + 1 || tb_host_pages() != pages_at + 1
              || sram0.writes - writes_at[0] != 128 || sram1.writes - writes_at[1] != 128
              || sram0.reads - reads_at[0] > 128 || sram1.reads - reads_at[1] > 128)
            fail($sformatf("offset %0d: W stepped by %0d, %0d pages received, SRAM writes %0d/%0d and reads %0d/%0d; one page written, 128 words a device, and read",
                           offset, written_after - written_before, tb_host_pages() - pages_at,
                           sram0.writes - writes_at[0], sram1.writes - writes_at[1], sram0.reads - reads_at[0],
                           sram1.reads - reads_at[1]));
          covered[offset] = 1;

          // Offsets that the words did not put in place are tried again
          if (targets.size() == 0)
            for (int b = -2; b <= window; b++)
              if (!covered.exists(b) && tries < 40)
                targets.push_back(b);
        end
        for (int b = -2; b <= window; b++)
          if (!covered.exists(b))
            fail($sformatf("no start landed in cycle %0d from the page's last word", b));
        figure("r47_window", $sformatf("%0d", window), "sram_clk cycles from the last word to W stepping");
        figure("r47_starts", $sformatf("%0d", tries));

        // The flush's last page as built: every other page sent and acknowledged first
        while (queued_banks(1'b0) > 1) begin
          release `TB_READER.take;
          do @(posedge dut.sram_clk); while (`TB_READER.take !== 1'b1);
          @(negedge dut.sram_clk);
          force `TB_READER.take = 1'b0;
          #(100ns);
        end
        pages_settle(3000);
        pages_at = tb_host_pages();
        written_before = `TB_CORE.page_ring.written;
        count_held = `TB_CORE.page_ring.request_count;
        force `TB_CORE.page_ring.request_count = count_held;
        host_write(SRAM_TEST_CONTROL, 32'h1);
        start = $time;
        while (`TB_CORE.page_ring.test_crossing.count == count_held && $time - start < 50us)
          #100ns;
        #(200ns);
        release `TB_READER.take;
        start = $time;
        do begin
          @(posedge dut.sram_clk);
          #1ps;
        end while (`TB_CORE.page_ring.writer.page_done !== 1'b1 && $time - start < 10us);
        @(negedge dut.sram_clk);
        release `TB_CORE.page_ring.request_count;
        start = $time;
        do begin
          host_read(SRAM_TEST_STATUS, test_status);
          if (test_status[0] === 1'b1)
            #5us;
        end while (test_status[0] === 1'b1 && $time - start < 500us);
        host_read(STATUS, status);
        $display("%0t ps: start in the cycle after the flush's last page's last word, as built: SRAM_TEST_STATUS %h, STATUS %h",
                 $time, test_status, status);
        if (test_status[3:0] !== 4'b0000 || status[29] !== 1'b1)
          fail($sformatf("start in the cycle after the last word of the flush's last page: SRAM_TEST_STATUS %h, STATUS %h; it must be refused",
                         test_status, status));
        host_write(SRAM_TEST_CONTROL, 32'h100);

        // The test on the empty ring passes and leaves W as it was
        pages_settle(2000);
        host_read(RING_WRITTEN, written_before);
        if (written_before != `TB_CORE.page_ring.written || tb_host_pages() != pages_at + 1)
          fail($sformatf("RING_WRITTEN %0d and %0d pages received after the flush's last page, one expected", written_before,
                         tb_host_pages() - pages_at));
        sram_test(0, sram_words, test_status);
        host_read(RING_WRITTEN, written_after);
        if (test_status !== 32'h2 || written_after !== written_before)
          fail($sformatf("SRAM_TEST_STATUS %h and RING_WRITTEN %0d (%0d before) after the test on an empty ring", test_status,
                         written_after, written_before));

        start = $time;
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};
      end
      "r48_sram_test_quiet": begin
        // Design review R48. Both ports carry idle frames, so no page is on its way and the
        // ring's other conditions hold, and port 1 stays disabled during the sweep. Port 0 is
        // disabled with a SRAM test start right behind it, the pair released at the
        // register file while port 0's admission is inside a frame. The start is held at
        // the ring's side of its crossing and let in at a chosen core cycle after the last
        // take (admission issuing the last pair of port 0's last frame, +r48_take=) or
        // after the link monitor asserts the receive reset (+r48_drain=), each a list or
        // all for 1 to 40. Core quiet must still be 0 there, so every start is refused. The
        // testbench reacts to each event, so cycle 0 is reached only in some clock phases.
        // Then a reg reset alone during a test, and a start in the first reg_clk cycle
        // after select busy clears at the end of a source run.
        `define R48_MONITOR0 `TB_CORE.link_control.gen_port[0].monitor
        string lists [2], list_text;
        int  points [$], attempts [int], take_hit [int], drain_hit [int];
        int  sram_words, reenables, kind, j, waited;
        longint take_offset, drain_offset;
        logic [7:0]  count_held;
        logic [31:0] status, test_status, trainings [2][2], written_before, written_after;
        longint unsigned done [2];
        longint first_frames;
        time start, risk_from, released_at, arrival_at;
        time last_take_at, down_at;
        logic [4:0] take_level;
        bit  watching, released, up_in_test, accepted;

        if (!$value$plusargs("r48_take=%s", lists[0]))  lists[0] = "1,2,5,20,40";
        if (!$value$plusargs("r48_drain=%s", lists[1])) lists[1] = "1,16,32";
        for (int k = 0; k < 2; k++)
          if (lists[k] == "all")
            for (int value_now = 1; value_now <= 40; value_now++) points.push_back(100 * k + value_now);
          else begin
            int value_now = 0;
            list_text = {lists[k], ","};
            foreach (list_text[i])
              if (list_text[i] == ",") begin points.push_back(100 * k + value_now); value_now = 0; end
              else value_now = value_now * 10 + (list_text[i] - "0");
          end
        if (!$value$plusargs("sram_words=%d", sram_words)) sram_words = 256;
        // +break=quiet_short lets core quiet follow the idle ports after one cycle, not 64
        if (break_name == "quiet_short")
          force `TB_CORE.quiet_cycles = '1;

        // Port 0's frame takes and the receive reset that each disable brings
        last_take_at = 0;
        down_at      = 0;
        watching     = 1'b1;
        fork
          while (watching) begin
            @(posedge dut.core_clk);
            #1ps;
            if (`TB_ADMISSION0.visit_valid === 1'b1 && `TB_ADMISSION0.visit_kind == 2'd0 && `TB_ADMISSION0.visit_last) begin
              last_take_at = $time - 1;
              take_level   = `TB_ADMISSION0.level;
            end
            if (down_at == 0 && `R48_MONITOR0.rx_reset === 1'b1)
              down_at = $time - 1;
          end
        join_none

        #(40us);
        fault_start[1] = $time;
        host_write(CONTROL, 32'h1);
        wait_link_low(2'b10, 20);
        host_write(SRAM_TEST_WORDS, 32'(sram_words));
        risk_from = $time;
        reenables = 0;

        // SWEEP
        while (points.size() > 0) begin
          j    = points.pop_front();
          kind = j / 100;
          j    = j % 100;
          attempts[100 * kind + j] = attempts.exists(100 * kind + j) ? attempts[100 * kind + j] + 1 : 1;

          // The gap pass after each training closes port 0's 64 pages, which must be sent
          // and acknowledged first, so that only core quiet can refuse the start
          if (link_pins[0] !== 1'b1) begin
            host_write(CONTROL, 32'h1);
            wait_link(0, 300);
            tb_check_risk(0, longint'(risk_from) - 1_000_000, longint'($time) + 2_000_000);
            reenables++;
            #(5us);
            pages_settle(2000);
          end
          first_frames = frames_started(0);
          start = $time;
          while (frames_started(0) < first_frames + 4 && $time - start < 50us)
            #500ns;

          // Disable and start held at the register file, the start also at the ring
          ack_enabled = 1'b0;
          #(2us);
          @(negedge dut.reg_clk);
          force `TB_REGISTERS.command_take = 1'b0;
          count_held = `TB_CORE.page_ring.request_count;
          force `TB_CORE.page_ring.request_count = count_held;
          host_write(CONTROL, 32'h0);
          host_write(SRAM_TEST_CONTROL, 32'h1);
          start = $time;
          while (!(`TB_REGISTERS.command_valid === 1'b1 && `TB_REGISTERS.command_write === 1'b1
                   && `TB_REGISTERS.command_address == CONTROL) && $time - start < 20us)
            @(negedge dut.reg_clk);
          #(1us);
          start = $time;
          do begin
            @(posedge dut.core_clk);
            #1ps;
          end while (!(`TB_ADMISSION0.in_frame === 1'b1 && `TB_ADMISSION0.k == 5'd2) && $time - start < 20us);
          if ($time - start >= 20us)
            fail("port 0 admission read no frame within 20 us with the port up");
          down_at = 0;
          @(negedge dut.reg_clk);
          release `TB_REGISTERS.command_take;
          risk_from = $time;

          // The start let in at the sram_clk edge whose cycle lies j core cycles on
          released = 1'b0;
          start = $time;
          while (!released && $time - start < 20us) begin
            @(negedge dut.sram_clk);
            if (down_at == 0)
              continue;
            if (kind == 1)
              released = $time + 3750 >= down_at + j * 10000;
            else
              // The frame taken was the last committed one: no other counts in the skid level
              released = last_take_at > down_at && take_level <= 5'd1 && $time + 3750 >= last_take_at + j * 10000;
          end
          release `TB_CORE.page_ring.request_count;
          released_at = $time;
          arrival_at  = released_at + 3750;
          if (!released)
            fail($sformatf("%s point %0d: no receive reset or last take within 20 us of the disable",
                           kind == 1 ? "drain" : "take", j));

          // The ring's answer, the last take seen once the port has drained
          accepted = 1'b0;
          start = $time;
          do begin
            @(posedge dut.sram_clk);
            #1ps;
            if (`TB_CORE.page_ring.decide === 1'b1)
              accepted = `TB_CORE.page_ring.accept;
          end while (`TB_CORE.page_ring.decide !== 1'b1 && $time - start < 2us);
          #(3us);
          ack_enabled = 1'b1;
          take_offset  = (longint'(arrival_at) - longint'(last_take_at)) / 10000;
          drain_offset = (longint'(arrival_at) - longint'(down_at)) / 10000;
          if (arrival_at < last_take_at)
            take_offset = -1;
          start = $time;
          do begin
            host_read(SRAM_TEST_STATUS, test_status);
            if (test_status[0] === 1'b1)
              #5us;
          end while (test_status[0] === 1'b1 && $time - start < 500us);
          host_read(STATUS, status);
          $display("%0t ps: %s point %0d: start let in %0d core cycles after the last take and %0d after the receive reset: %s, SRAM_TEST_STATUS %h, STATUS %h",
                   $time, kind == 1 ? "drain" : "take", j, take_offset, drain_offset, accepted ? "accepted" : "refused",
                   test_status, status);
          if (accepted || test_status[3:0] !== 4'b0000 || status[29] !== 1'b1)
            fail($sformatf("start %0d core cycles after port 0's last take and %0d after its receive reset: %s, SRAM_TEST_STATUS %h, STATUS %h; core quiet is 0 there, so it must be refused",
                           take_offset, drain_offset, accepted ? "accepted" : "refused", test_status, status));
          host_write(SRAM_TEST_CONTROL, 32'h100);
          if (take_offset >= 0 && take_offset <= 40)
            take_hit[int'(take_offset)] = 1;
          if (drain_offset >= 0 && drain_offset <= 40)
            drain_hit[int'(drain_offset)] = 1;
          // A take point lands only when the last frame's take follows the disable as planned
          if (kind == 0 && !take_hit.exists(j) && attempts[j] < 4)
            points.push_back(j);
        end
        foreach (attempts[point]) begin
          if (point < 100 && !take_hit.exists(point))
            fail($sformatf("no start landed %0d core cycles after the last take in %0d tries", point, attempts[point]));
          if (point >= 100 && !drain_hit.exists(point - 100))
            fail($sformatf("no start landed %0d core cycles after the receive reset", point - 100));
        end
        figure("r48_take_offsets", $sformatf("%0d", take_hit.num()));
        figure("r48_drain_offsets", $sformatf("%0d", drain_hit.num()));
        watching = 1'b0;

        // Reg reset alone during a test: CONTROL returns to 0x3, and still no port trains
        // or codes, and no page is written, until the test ends
        pages_settle(2000);
        host_read(RING_WRITTEN, written_before);
        for (int p = 0; p < 2; p++)
          host_read(PORT_TRAININGS + 16'(16 * p), trainings[p][0]);
        host_write(SRAM_TEST_WORDS, 32'h400);
        sram_test_start(0);
        #(20us);
        domain_reset("reg", 2, SRAM_TEST_STATUS);
        host_read(CONTROL, value);
        if (reset_read[0] !== 1'b1 || value !== 32'h3)
          fail($sformatf("SRAM_TEST_STATUS %h and CONTROL %h after a reg reset during the test", reset_read, value));
        // Port figures read while a later read still finds the test busy
        up_in_test = 1'b0;
        start = $time;
        do begin
          logic [31:0] now_trainings [2];
          bit ports_down;
          #5us;
          ports_down = link_pins == 2'b00;
          host_read(STATUS, status);
          for (int p = 0; p < 2; p++)
            host_read(PORT_TRAININGS + 16'(16 * p), now_trainings[p]);
          host_read(RING_WRITTEN, written_after);
          host_read(SRAM_TEST_STATUS, test_status);
          if (test_status[0] === 1'b1) begin
            trainings[0][1] = now_trainings[0];
            trainings[1][1] = now_trainings[1];
            if (!ports_down || status[3:0] !== 4'b0000 || written_after !== written_before)
              up_in_test = 1'b1;
          end
        end while (test_status[0] !== 1'b0 && $time - start < 1000us);
        sram_test_finish(0, 1024, 1'b1, test_status);
        $display("%0t ps: in the last reads of the test: PORT_TRAININGS %0d/%0d (%0d/%0d before)", $time, trainings[0][1],
                 trainings[1][1], trainings[0][0], trainings[1][0]);
        if (up_in_test || test_status !== 32'h2 || trainings[0][1] !== trainings[0][0]
            || trainings[1][1] !== trainings[1][0])
          fail($sformatf("reg reset during the test: a port up or training, or a page written, in the test %b, SRAM_TEST_STATUS %h, PORT_TRAININGS %0d/%0d from %0d/%0d",
                         up_in_test, test_status, trainings[0][1], trainings[1][1], trainings[0][0], trainings[1][0]));
        // CONTROL is 0x3, so both ports train once the test has ended
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(p == 0 ? risk_from : fault_start[1]) - 1_000_000, longint'($time) + 2_000_000);
        reenables++;

        // Source run on port 0, then a start in the first reg_clk cycle after select busy
        // clears
        #(20us);
        risk_from = $time;
        host_write(CONTROL, 32'h0);
        wait_link_low(2'b11, 20);
        pages_settle(2000);
        source_configure(0, 32'd48, 1, 1, 50, 48'h1_0000_0000);
        host_write(SOURCE_CONTROL, source_control(1'b1, 1, 1));
        source_wait(0, 1'b1, 200, status);
        source_frames_wait(0, 40, 300);
        // The deselect executes alone, and the start waits at the register file behind it
        ack_enabled = 1'b0;
        #(2us);
        @(negedge dut.reg_clk);
        force `TB_REGISTERS.command_take = 1'b0;
        host_write(SOURCE_CONTROL, source_control(1'b0, 1, 1));
        host_write(SRAM_TEST_CONTROL, 32'h1);
        start = $time;
        while (!(`TB_REGISTERS.command_valid === 1'b1 && `TB_REGISTERS.command_address == SOURCE_CONTROL)
               && $time - start < 20us)
          @(negedge dut.reg_clk);
        #(1us);
        @(negedge dut.reg_clk);
        release `TB_REGISTERS.command_take;
        @(posedge dut.reg_clk);
        #1ps;
        force `TB_REGISTERS.command_take = 1'b0;
        count_held = `TB_REGISTERS.request_count;
        if (`TB_REGISTERS.select_busy[0] !== 1'b1)
          fail("select busy not set by the deselect");
        waited = 0;
        while (`TB_REGISTERS.select_busy[0] !== 1'b0 && waited < 20000) begin
          @(negedge dut.reg_clk);
          waited++;
        end
        $display("%0t ps: select busy clear %0d reg_clk cycles after the deselect", $time, waited);
        if (!(`TB_REGISTERS.command_valid === 1'b1 && `TB_REGISTERS.command_address == SRAM_TEST_CONTROL))
          fail("the start was not waiting at the register file when select busy cleared");
        release `TB_REGISTERS.command_take;
        @(posedge dut.reg_clk);
        #1ps;
        ack_enabled = 1'b1;
        if (`TB_REGISTERS.request_count == count_held)
          fail("the start in the first reg_clk cycle after select busy cleared was not taken by the register file");
        start = $time;
        do begin
          host_read(SRAM_TEST_STATUS, test_status);
          if (test_status[0] === 1'b1)
            #5us;
        end while (test_status[0] === 1'b1 && $time - start < 500us);
        host_read(STATUS, status);
        $display("%0t ps: start as select busy cleared after the source run: SRAM_TEST_STATUS %h, STATUS %h", $time,
                 test_status, status);
        if (test_status[3:0] !== 4'b0000 || status[29] !== 1'b1)
          fail($sformatf("start at the end of a source run: SRAM_TEST_STATUS %h, STATUS %h; core quiet is 0, so it must be refused",
                         test_status, status));
        host_write(SRAM_TEST_CONTROL, 32'h100);
        flush_wait(2'b00, 1000, done);
        pages_settle(2000);
        host_read(RING_WRITTEN, written_before);
        // The reg reset returned SRAM_TEST_WORDS to the whole device
        host_write(SRAM_TEST_WORDS, 32'h400);
        sram_test(0, 1024, test_status);
        host_read(RING_WRITTEN, written_after);
        if (test_status !== 32'h2 || written_after !== written_before)
          fail($sformatf("SRAM_TEST_STATUS %h and RING_WRITTEN %0d (%0d before) after the source run's pages were sent",
                         test_status, written_after, written_before));

        // A RESTART ahead of the cable again, as the bring-up guide has it
        host_write(CONTROL, 32'h100);
        expected_epochs = 2;
        #(20us);
        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(risk_from) - 1_000_000, longint'($time) + 2_000_000);
        // Port 0: a segment per sweep point and one for the reg reset's training, the source
        // run, the cable after RESTART. Port 1: the reg reset's training and the cable after
        // RESTART
        expected_segments = '{reenables + 3, 3};
        // +frames is set high so that the sweep never runs out of frames; 40 more a port end it
        frames = int'(frames_started(0) < frames_started(1) ? frames_started(0) : frames_started(1)) + 40;
        tb_emulator_budget(0, 40);
        tb_emulator_budget(1, 40);
        `undef R48_MONITOR0
      end
      "r49_sram_test_status": begin
        // Design review R49, with both ports disabled and the ring empty. A start executed
        // in each reg_clk cycle of a result snapshot's period, with reads of busy and a
        // second start queued behind it at the register file; a reg reset alone during a
        // test with a read, CONTROL = 0, a start and more reads waiting in the bridge chip;
        // SRAM_TEST_WORDS and the background written during a test; and a reg reset
        // alone after a test, which must keep its results.
        int  period, phase, words, landing;
        logic [31:0] status, test_status, answers [6], value_read;
        time start, seen_at;
        if (!$value$plusargs("sram_words=%d", words)) words = 256;
        // +break=busy_from_engine lets busy follow the engines' snapshot alone
        if (break_name == "busy_from_engine")
          force `TB_REGISTERS.sram_test_busy = `TB_REGISTERS.result_busy;

        #(40us);
        fault_start = '{$time, $time};
        host_write(CONTROL, 32'h0);
        wait_link_low(2'b11, 20);
        pages_settle(2000);
        #(10us);
        host_write(SRAM_TEST_WORDS, 32'(words));

        // Snapshot period, from the landings in reg_clk
        period = 0;
        seen_at = 0;
        repeat (6) begin
          do begin
            @(posedge dut.reg_clk);
            #1ps;
          end while (`TB_CORE.page_ring.test_crossing.snapshot_valid !== 1'b1);
          if (seen_at != 0 && int'(($time - seen_at) / 20000) > period)
            period = int'(($time - seen_at) / 20000);
          seen_at = $time;
        end
        $display("%0t ps: result snapshots land every %0d reg_clk cycles at most", $time, period);
        figure("r49_snapshot_period", $sformatf("%0d", period), "reg_clk cycles");

        // START IN EACH PHASE OF THE SNAPSHOTS
        for (phase = 0; phase < period; phase++) begin
          ack_enabled = 1'b0;
          #(2us);
          @(negedge dut.reg_clk);
          force `TB_REGISTERS.command_take = 1'b0;
          host_write(SRAM_TEST_CONTROL, 32'h1);
          send_command(OP_READ, SRAM_TEST_STATUS, 32'h0);
          send_command(OP_READ, SRAM_TEST_STATUS, 32'h0);
          send_command(OP_READ, STATUS, 32'h0);
          host_write(SRAM_TEST_CONTROL, 32'h1);
          send_command(OP_READ, SRAM_TEST_STATUS, 32'h0);
          send_command(OP_READ, SRAM_TEST_STATUS, 32'h0);
          send_command(OP_READ, STATUS, 32'h0);
          start = $time;
          while (!(`TB_REGISTERS.command_valid === 1'b1 && `TB_REGISTERS.command_address == SRAM_TEST_CONTROL)
                 && $time - start < 20us)
            @(negedge dut.reg_clk);
          #(2us);
          sram_writes_at = '{sram0.writes, sram1.writes};
          sram_reads_at  = '{sram0.reads, sram1.reads};
          sram_started   = $time;
          do begin
            @(posedge dut.reg_clk);
            #1ps;
          end while (`TB_CORE.page_ring.test_crossing.snapshot_valid !== 1'b1);
          repeat (phase) @(posedge dut.reg_clk);
          @(negedge dut.reg_clk);
          release `TB_REGISTERS.command_take;
          // The next landing after the start
          landing = 0;
          do begin
            @(posedge dut.reg_clk);
            #1ps;
            landing++;
          end while (`TB_CORE.page_ring.test_crossing.snapshot_valid !== 1'b1 && landing < 50);
          ack_enabled = 1'b1;
          host_answer(SRAM_TEST_STATUS, answers[0]);
          host_answer(SRAM_TEST_STATUS, answers[1]);
          host_answer(STATUS, answers[2]);
          host_answer(SRAM_TEST_STATUS, answers[3]);
          host_answer(SRAM_TEST_STATUS, answers[4]);
          host_answer(STATUS, answers[5]);
          $display("%0t ps: start %0d reg_clk cycles after a snapshot landed, the next %0d cycles after it: SRAM_TEST_STATUS %h %h, STATUS %h, after a second start %h %h, STATUS %h",
                   $time, phase, landing, answers[0], answers[1], answers[2], answers[3], answers[4], answers[5]);
          if (answers[0][0] !== 1'b1 || answers[1][0] !== 1'b1 || answers[2][28] !== 1'b1 || answers[3][0] !== 1'b1
              || answers[4][0] !== 1'b1 || answers[5][28] !== 1'b1 || answers[5][29] !== 1'b1)
            fail($sformatf("start %0d reg_clk cycles after a snapshot landed: SRAM_TEST_STATUS %h %h, STATUS %h, then %h %h, STATUS %h; busy must read 1 from the start and the second start be refused",
                           phase, answers[0], answers[1], answers[2], answers[3], answers[4], answers[5]));
          sram_test_finish(0, words, 1'b1, test_status);
          if (test_status !== 32'h2)
            fail($sformatf("SRAM_TEST_STATUS %h after the start in phase %0d, expected passed", test_status, phase));
          host_write(SRAM_TEST_CONTROL, 32'h100);
        end

        // REG RESET DURING A TEST, THEN CONTROL AND A START
        host_write(SRAM_TEST_WORDS, 32'h400);
        sram_test_start(1);
        #(10us);
        ack_enabled = 1'b0;
        #(2us);
        $display("%0t ps: reg reset alone for 2 us during the test, CONTROL = 0 and a start waiting", $time);
        force dut.reg_reset = 1'b1;
        #(1us);
        send_command(OP_READ, SRAM_TEST_STATUS, 32'h0);
        host_write(CONTROL, 32'h0);
        host_write(SRAM_TEST_CONTROL, 32'h11);
        send_command(OP_READ, STATUS, 32'h0);
        send_command(OP_READ, SRAM_TEST_STATUS, 32'h0);
        send_command(OP_READ, SRAM_TEST_WORDS, 32'h0);
        send_command(OP_READ, CONTROL, 32'h0);
        #(1us);
        @(negedge dut.reg_clk);
        release dut.reg_reset;
        host_answer(SRAM_TEST_STATUS, answers[0], 50);
        host_answer(STATUS, answers[1], 50);
        host_answer(SRAM_TEST_STATUS, answers[2], 50);
        host_answer(SRAM_TEST_WORDS, answers[3], 50);
        host_answer(CONTROL, answers[4], 50);
        ack_enabled = 1'b1;
        $display("%0t ps: after the reg reset: SRAM_TEST_STATUS %h, STATUS %h after CONTROL and a start, SRAM_TEST_STATUS %h, SRAM_TEST_WORDS %h, CONTROL %h",
                 $time, answers[0], answers[1], answers[2], answers[3], answers[4]);
        if (answers[0][0] !== 1'b1 || answers[1][29:28] !== 2'b11 || answers[2][0] !== 1'b1
            || answers[3] !== 32'h0010_0000 || answers[4] !== 32'h0)
          fail($sformatf("reg reset during the test: SRAM_TEST_STATUS %h, STATUS %h after CONTROL and a start, SRAM_TEST_STATUS %h, SRAM_TEST_WORDS %h, CONTROL %h; the test busy throughout, the start refused",
                         answers[0], answers[1], answers[2], answers[3], answers[4]));
        // One test of 1,024 words in checkerboard, as sent before the reset
        sram_test_finish(1, 1024, 1'b1, test_status);
        if (test_status !== 32'h12)
          fail($sformatf("SRAM_TEST_STATUS %h after the test through a reg reset, expected 00000012", test_status));
        host_write(SRAM_TEST_CONTROL, 32'h100);

        // WORDS AND BACKGROUND WRITTEN DURING A TEST
        host_write(SRAM_TEST_WORDS, 32'h200);
        sram_test_start(2);
        #(10us);
        host_write(SRAM_TEST_WORDS, 32'h100);
        host_read(STATUS, status);
        host_read(SRAM_TEST_WORDS, value_read);
        if (status[29:28] !== 2'b11 || value_read !== 32'h200)
          fail($sformatf("SRAM_TEST_WORDS written during the test: STATUS %h, SRAM_TEST_WORDS %h; refused with the error bit",
                         status, value_read));
        host_write(SRAM_TEST_CONTROL, 32'h120);
        host_read(STATUS, status);
        host_read(SRAM_TEST_CONTROL, value_read);
        if (status[29] !== 1'b0 || value_read !== 32'h20)
          fail($sformatf("the same background written with a clear during the test: STATUS %h, SRAM_TEST_CONTROL %h",
                         status, value_read));
        host_write(SRAM_TEST_CONTROL, 32'h0);
        host_read(STATUS, status);
        host_read(SRAM_TEST_CONTROL, value_read);
        if (status[29] !== 1'b1 || value_read !== 32'h20)
          fail($sformatf("another background written during the test: STATUS %h, SRAM_TEST_CONTROL %h; refused with the error bit",
                         status, value_read));
        host_write(SRAM_TEST_CONTROL, 32'h120);
        sram_test_finish(2, 512, 1'b1, test_status);
        if (test_status !== 32'h22)
          fail($sformatf("SRAM_TEST_STATUS %h after the test with WORDS and the background written, expected 00000022",
                         test_status));
        host_write(SRAM_TEST_WORDS, 32'h100);
        host_read(SRAM_TEST_WORDS, value_read);
        if (value_read !== 32'h100)
          fail($sformatf("SRAM_TEST_WORDS %h after a write of 256 with no test running", value_read));
        sram_test(0, 256, test_status);
        if (test_status !== 32'h2)
          fail($sformatf("SRAM_TEST_STATUS %h after a 256-word test, expected passed", test_status));

        // REG RESET AFTER A TEST
        domain_reset("reg", 2, SRAM_TEST_STATUS);
        host_read(SRAM_TEST_ERRORS, value_read);
        host_read(SRAM_TEST_WORDS, status);
        if (reset_read !== 32'h2 || value_read !== 32'h0 || status !== 32'h0010_0000)
          fail($sformatf("after a reg reset: SRAM_TEST_STATUS %h, SRAM_TEST_ERRORS %h, SRAM_TEST_WORDS %h; the results kept and WORDS at its reset value",
                         reset_read, value_read, status));

        // CONTROL is 0x3 since the reg reset
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};
      end
      "r57_test_burst_reset": begin
        // Design review R57, with both ports disabled. A reg reset alone and a bridge reset
        // alone in a burst, a TEST_CONTROL write waiting in the bridge chip at the end of a
        // bridge reset, and writes executed just before a bridge reset, whose request
        // reaches the bridge side in it (the order is free, and TEST_CONTROL [31] must
        // tell whether a burst runs).
        int  bursts, delay_ns;
        longint last_sequence, packets_seen;
        logic [31:0] value_read, first_read;
        time start, released_at;
        tb_check_allow(1, 1);
        // +break=running_low holds the burst-running level that TEST_CONTROL [31] shows at 0
        if (break_name == "running_low")
          force `TB_UPLOAD.test_running = 1'b0;
        #(40us);
        fault_start = '{$time, $time};
        host_write(CONTROL, 32'h0);
        wait_link_low(2'b11, 20);
        pages_settle(2000);

        // REG RESET IN A BURST
        bursts = tb_host_test_bursts();
        host_write(TEST_CONTROL, 32'd2000);
        start = $time;
        while (tb_host_test_bursts() == bursts && $time - start < 100us)
          #1us;
        host_read(TEST_CONTROL, value_read);
        if (value_read !== 32'h8000_07D0)
          fail($sformatf("TEST_CONTROL %h during a burst of 2000, expected 800007D0", value_read));
        domain_reset("reg", 2, TEST_CONTROL);
        #(10us);
        host_read(TEST_CONTROL, value_read);
        $display("%0t ps: TEST_CONTROL %h in the first read after a reg reset in the burst, %h 10 us later, packet %0d",
                 $time, reset_read, value_read, tb_host_test_burst(-1, 4));
        if (reset_read !== 32'h8000_0000 || value_read !== 32'h8000_0000)
          fail($sformatf("TEST_CONTROL %h and %h after a reg reset in the burst, expected 80000000 while it runs", reset_read,
                         value_read));
        start = $time;
        while (tb_host_test_burst(-1, 4) < 1999 && $time - start < 1000us)
          #1us;
        #(5us);
        host_read(TEST_CONTROL, value_read);
        if (value_read !== 32'h0 || tb_host_test_bursts() != bursts + 1 || tb_host_test_burst(-1, 0) != 2000
            || tb_host_test_burst(-1, 1) != 0 || tb_host_test_burst(-1, 2) != 0 || tb_host_test_burst(-1, 3) != 0)
          fail($sformatf("burst through a reg reset: TEST_CONTROL %h once it ended, %0d bursts, %0d good, %0d bad, %0d missing, from %0d",
                         value_read, tb_host_test_bursts() - bursts, tb_host_test_burst(-1, 0), tb_host_test_burst(-1, 1),
                         tb_host_test_burst(-1, 2), tb_host_test_burst(-1, 3)));

        // BRIDGE RESET IN A BURST
        bursts = tb_host_test_bursts();
        host_write(TEST_CONTROL, 32'd2000);
        start = $time;
        while (tb_host_test_burst(-1, 4) < 100 || tb_host_test_bursts() == bursts)
          if ($time - start > 200us) break; else #1us;
        domain_reset("bridge", 2, TEST_CONTROL);
        packets_seen  = tb_host_test_burst(-1, 0) + tb_host_test_burst(-1, 1);
        last_sequence = tb_host_test_burst(-1, 4);
        #(30us);
        host_read(TEST_CONTROL, value_read);
        $display("%0t ps: TEST_CONTROL %h in the first read after a bridge reset in the burst, %h 30 us later; the burst ended at packet %0d with %0d good and %0d bad",
                 $time, reset_read, value_read, last_sequence, tb_host_test_burst(-1, 0), tb_host_test_burst(-1, 1));
        if (reset_read !== 32'h7D0 || value_read !== 32'h7D0)
          fail($sformatf("TEST_CONTROL %h and %h after a bridge reset in a burst of 2000, expected 000007D0", reset_read,
                         value_read));
        if (tb_host_test_bursts() != bursts + 1 || tb_host_test_burst(-1, 4) != last_sequence
            || tb_host_test_burst(-1, 0) + tb_host_test_burst(-1, 1) != packets_seen || last_sequence >= 1999
            || tb_host_test_burst(-1, 1) > 1 || tb_host_test_burst(-1, 2) != 0)
          fail($sformatf("burst cut by a bridge reset: %0d bursts, packet %0d (%0d at the reset), %0d bad, %0d missing; it must end with at most the cut packet bad",
                         tb_host_test_bursts() - bursts, tb_host_test_burst(-1, 4), last_sequence,
                         tb_host_test_burst(-1, 1), tb_host_test_burst(-1, 2)));

        // WRITE WAITING AT THE END OF A BRIDGE RESET
        bursts = tb_host_test_bursts();
        ack_enabled = 1'b0;
        #(2us);
        $display("%0t ps: bridge reset alone for 2 us, a TEST_CONTROL write of 500 waiting", $time);
        force dut.bridge_reset = 1'b1;
        #(1us);
        host_write(TEST_CONTROL, 32'd500);
        send_command(OP_READ, TEST_CONTROL, 32'h0);
        #(1us);
        @(negedge dut.bridge_pll_clk);
        release dut.bridge_reset;
        host_answer(TEST_CONTROL, first_read, 50);
        ack_enabled = 1'b1;
        start = $time;
        while (tb_host_test_bursts() == bursts && $time - start < 100us)
          #500ns;
        host_read(TEST_CONTROL, value_read);
        while (tb_host_test_burst(-1, 4) < 499 && $time - start < 500us)
          #1us;
        #(5us);
        $display("%0t ps: TEST_CONTROL %h right after the bridge reset, %h in the burst; burst of %0d good, %0d bad, %0d missing, from %0d to %0d",
                 $time, first_read, value_read, tb_host_test_burst(-1, 0), tb_host_test_burst(-1, 1),
                 tb_host_test_burst(-1, 2), tb_host_test_burst(-1, 3), tb_host_test_burst(-1, 4));
        if (first_read[23:0] !== 24'd500 || value_read !== 32'h8000_01F4)
          fail($sformatf("TEST_CONTROL %h right after the bridge reset and %h in its burst, expected [23:0] 500 and then 800001F4",
                         first_read, value_read));
        host_read(TEST_CONTROL, value_read);
        if (value_read !== 32'h1F4 || tb_host_test_bursts() != bursts + 1 || tb_host_test_burst(-1, 0) != 500
            || tb_host_test_burst(-1, 1) != 0 || tb_host_test_burst(-1, 2) != 0 || tb_host_test_burst(-1, 3) != 0)
          fail($sformatf("write at the end of a bridge reset: TEST_CONTROL %h once ended, %0d bursts, %0d good, %0d bad, %0d missing, from %0d; a whole burst numbered from 0",
                         value_read, tb_host_test_bursts() - bursts, tb_host_test_burst(-1, 0), tb_host_test_burst(-1, 1),
                         tb_host_test_burst(-1, 2), tb_host_test_burst(-1, 3)));

        // REQUEST REACHING THE BRIDGE SIDE DURING A BRIDGE RESET
        for (delay_ns = 0; delay_ns <= 80; delay_ns += 20) begin
          bursts = tb_host_test_bursts();
          packets_seen = tb_host_test_burst(-1, 0) + tb_host_test_burst(-1, 1);
          ack_enabled = 1'b0;
          #(2us);
          host_write(TEST_CONTROL, 32'd300);
          start = $time;
          do begin
            @(posedge dut.reg_clk);
            #1ps;
          end while (`TB_UPLOAD.test_write !== 1'b1 && $time - start < 20us);
          #(delay_ns * 1ns);
          force dut.bridge_reset = 1'b1;
          #(2us);
          @(negedge dut.bridge_pll_clk);
          release dut.bridge_reset;
          released_at = $time;
          #(2us);
          host_read(TEST_CONTROL, first_read);
          ack_enabled = 1'b1;
          #(50us);
          host_read(TEST_CONTROL, value_read);
          $display("%0t ps: bridge reset %0d ns after a TEST_CONTROL write of 300: TEST_CONTROL %h after it, %h 50 us later, %0d bursts begun, latest %0d good %0d bad %0d missing from %0d to %0d",
                   $time, delay_ns, first_read, value_read, tb_host_test_bursts() - bursts, tb_host_test_burst(-1, 0),
                   tb_host_test_burst(-1, 1), tb_host_test_burst(-1, 2), tb_host_test_burst(-1, 3), tb_host_test_burst(-1, 4));
          if (first_read[23:0] !== 24'd300 || value_read !== 32'h12C)
            fail($sformatf("bridge reset %0d ns after a write of 300: TEST_CONTROL %h, then %h; [23:0] must read 300 and the burst end",
                           delay_ns, first_read, value_read));
          // A burst that runs after the reset is whole from 0, one that does not sends at
          // most the packet that the reset cut
          if (first_read[31] === 1'b1 ? (tb_host_test_burst(-1, 0) != 300 || tb_host_test_burst(-1, 3) != 0
                                         || tb_host_test_burst(-1, 2) != 0)
                                      : (tb_host_test_bursts() > bursts + 1
                                         || (tb_host_test_bursts() == bursts
                                             && tb_host_test_burst(-1, 0) + tb_host_test_burst(-1, 1) > packets_seen + 1)
                                         || (tb_host_test_bursts() == bursts + 1
                                             && tb_host_test_burst(-1, 0) + tb_host_test_burst(-1, 1) > 1)))
            fail($sformatf("bridge reset %0d ns after a write of 300: TEST_CONTROL [31] %b after it, yet %0d bursts begun, latest %0d good %0d bad %0d missing from %0d",
                           delay_ns, first_read[31], tb_host_test_bursts() - bursts, tb_host_test_burst(-1, 0),
                           tb_host_test_burst(-1, 1), tb_host_test_burst(-1, 2), tb_host_test_burst(-1, 3)));
        end

        host_write(CONTROL, 32'h3);
        wait_link(0, 300);
        wait_link(1, 300);
        for (int p = 0; p < 2; p++)
          tb_check_risk(p, longint'(fault_start[p]) - 1_000_000, longint'($time) + 2_000_000);
        expected_segments = '{2, 2};
      end
