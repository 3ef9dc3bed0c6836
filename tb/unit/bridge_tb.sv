// Developer testbench of the upload unit behind the bridge pins, with a bridge model, a drain stand-in and a host.
`timescale 1ns / 1ps

module bridge_tb;

  import "DPI-C" function void bridge_tb_dpi_counts(output int pages, output int registers,
                                                    output int events, output int bad);
  import "DPI-C" function int unsigned bridge_tb_zlib_crc(input int unsigned word, input int first);

  localparam int PAGES       = 96;
  localparam int PAGE_PERIOD = 1600;      // ns between pages entering the ring
  localparam int EVENTS      = 400;

  localparam logic [15:0] ADDRESS_ID           = 16'h000;
  localparam logic [15:0] ADDRESS_VERSION      = 16'h001;
  localparam logic [15:0] ADDRESS_CONTROL      = 16'h002;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h003;
  localparam logic [15:0] ADDRESS_ACK          = 16'h004;
  localparam logic [15:0] ADDRESS_RING_WRITTEN = 16'h005;
  localparam logic [15:0] ADDRESS_RING_SENT    = 16'h006;
  localparam logic [15:0] ADDRESS_RING_LEVEL   = 16'h007;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 30)
      $fatal(1, "bridge_tb: too many errors");
  endfunction

  // CLOCKS
  // reg_clk and core_clk wander around 50 and 100 MHz against the bridge clock.
  logic bridge_clk;
  logic reg_clk  = 1'b0;
  logic core_clk = 1'b0;
  real  reg_half  = 10.0;
  real  core_half = 4.97;

  initial forever begin
    #(reg_half) reg_clk = !reg_clk;
    if ($urandom_range(63) == 0)
      reg_half = 9.7 + real'($urandom_range(60)) / 100.0;
  end

  initial forever begin
    #(core_half) core_clk = !core_clk;
    if ($urandom_range(63) == 0)
      core_half = 4.85 + real'($urandom_range(30)) / 100.0;
  end

  // RESETS
  logic all_reset   = 1'b1;
  logic bridge_kill = 1'b0;
  logic reg_kill    = 1'b0;
  logic core_kill   = 1'b0;
  logic bridge_reset;
  logic reg_reset;
  logic core_reset;

  reset_sync bridge_reset_sync (
    .clk         (bridge_clk),
    .async_reset (all_reset || bridge_kill),
    .reset       (bridge_reset)
  );

  reset_sync reg_reset_sync (
    .clk         (reg_clk),
    .async_reset (all_reset || reg_kill),
    .reset       (reg_reset)
  );

  reset_sync core_reset_sync (
    .clk         (core_clk),
    .async_reset (all_reset || core_kill),
    .reset       (core_reset)
  );

  // BRIDGE CHIP AND PINS
  wire  [31:0] bridge_data;
  wire  [3:0]  bridge_be;
  logic        bridge_txe_n;
  logic        bridge_rxf_n;
  logic        bridge_wr_n;
  logic        bridge_rd_n;
  logic        bridge_oe_n;
  logic        bridge_siwu_n;
  logic        bridge_reset_n;

  usb_bridge #(.NAME("usb_bridge")) bridge (
    .bridge_clk (bridge_clk),
    .data       (bridge_data),
    .be         (bridge_be),
    .txe_n      (bridge_txe_n),
    .rxf_n      (bridge_rxf_n),
    .wr_n       (bridge_wr_n),
    .rd_n       (bridge_rd_n),
    .oe_n       (bridge_oe_n),
    .siwu_n     (bridge_siwu_n),
    .reset_n    (bridge_reset_n)
  );

  logic [31:0] write_data;
  logic [3:0]  write_be;
  logic        write_drive;
  logic [31:0] read_data;
  logic [3:0]  read_be;
  logic        txe_n;
  logic        rxf_n;
  logic        wr_n;
  logic        rd_n;
  logic        oe_n;
  logic        siwu_n;

  bridge_io io (
    .clk          (bridge_clk),
    .reset        (bridge_reset),
    .reg_clk      (reg_clk),
    .write_data   (write_data),
    .write_be     (write_be),
    .write_drive  (write_drive),
    .read_data    (read_data),
    .read_be      (read_be),
    .txe_n        (txe_n),
    .rxf_n        (rxf_n),
    .wr_n         (wr_n),
    .rd_n         (rd_n),
    .oe_n         (oe_n),
    .siwu_n       (siwu_n),
    .chip_reset_n (!all_reset),
    .pad_data     (bridge_data),
    .pad_be       (bridge_be),
    .pad_txe_n    (bridge_txe_n),
    .pad_rxf_n    (bridge_rxf_n),
    .pad_wr_n     (bridge_wr_n),
    .pad_rd_n     (bridge_rd_n),
    .pad_oe_n     (bridge_oe_n),
    .pad_siwu_n   (bridge_siwu_n),
    .pad_reset_n  (bridge_reset_n)
  );

  // DEVICE
  logic             drain_valid;
  logic             drain_ready;
  logic [31:0]      drain_data;
  logic             drain_first;
  logic             drain_last;
  logic [31:0]      drain_packet_number;
  logic             drain_abort = 1'b0;
  logic             page_done;
  logic             event_valid = 1'b0;
  logic [3:0]       event_type = '0;
  logic [95:0]      event_payload = '0;
  logic             event_ready;
  logic [4:0]       event_free;
  logic [1:0]       port_up = '0;
  logic [1:0]       port_training = '0;
  logic [1:0][31:0] port_frames = '0;
  logic [1:0][31:0] port_check_errors = '0;
  logic [1:0][31:0] port_link_losses = '0;
  logic [1:0][31:0] port_stall_us = '0;
  logic [1:0][47:0] port_last_cycle = '0;
  logic [31:0]      ring_written = '0;
  logic [31:0]      ring_sent;
  logic [31:0]      ring_acknowledged = '0;
  logic [7:0]       epoch = '0;
  logic             flush_complete = 1'b0;
  logic [1:0]       port_enable;
  logic             flush_request;
  logic             flush_busy;
  logic [31:0]      ack_value;
  logic             ack_write;
  logic             restart;
  logic [15:0]      dropped_command_words;
  logic             command_lost;
  logic             order_error;

  upload_unit dut (
    .bridge_clk            (bridge_clk),
    .bridge_reset          (bridge_reset),
    .reg_clk               (reg_clk),
    .reg_reset             (reg_reset),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .bridge_write_data     (write_data),
    .bridge_write_be       (write_be),
    .bridge_write_drive    (write_drive),
    .bridge_read_data      (read_data),
    .bridge_read_be        (read_be),
    .bridge_txe_n          (txe_n),
    .bridge_rxf_n          (rxf_n),
    .bridge_wr_n           (wr_n),
    .bridge_rd_n           (rd_n),
    .bridge_oe_n           (oe_n),
    .bridge_siwu_n         (siwu_n),
    .drain_valid           (drain_valid),
    .drain_ready           (drain_ready),
    .drain_data            (drain_data),
    .drain_first           (drain_first),
    .drain_last            (drain_last),
    .drain_packet_number   (drain_packet_number),
    .drain_abort           (drain_abort),
    .page_done             (page_done),
    .event_valid           (event_valid),
    .event_type            (event_type),
    .event_payload         (event_payload),
    .event_ready           (event_ready),
    .event_free            (event_free),
    .port_up               (port_up),
    .port_training         (port_training),
    .port_frames           (port_frames),
    .port_check_errors     (port_check_errors),
    .port_link_losses      (port_link_losses),
    .port_stall_us         (port_stall_us),
    .port_last_cycle       (port_last_cycle),
    .ring_written          (ring_written),
    .ring_sent             (ring_sent),
    .ring_acknowledged     (ring_acknowledged),
    .epoch                 (epoch),
    .flush_complete        (flush_complete),
    .port_enable           (port_enable),
    .flush_request         (flush_request),
    .flush_busy            (flush_busy),
    .ack_value             (ack_value),
    .ack_write             (ack_write),
    .restart               (restart),
    .dropped_command_words (dropped_command_words),
    .command_lost          (command_lost),
    .order_error           (order_error)
  );

  // REFERENCE CRC
  // Bit by bit over bytes, low byte of each word first, as zlib does.
  function automatic logic [31:0] reference_crc(input logic [31:0] words [$], input int count);
    logic [31:0] crc = '1;
    for (int w = 0; w < count; w++)
      for (int b = 0; b < 4; b++) begin
        logic [7:0] value = words[w][8*b +: 8];
        for (int i = 0; i < 8; i++) begin
          logic feedback = crc[0] ^ value[i];
          crc = (crc >> 1) ^ (feedback ? 32'hEDB8_8320 : 32'h0);
        end
      end
    return ~crc;
  endfunction

  function automatic logic [31:0] zlib_crc(input logic [31:0] words [$], input int count);
    logic [31:0] crc = '0;
    for (int w = 0; w < count; w++)
      crc = bridge_tb_zlib_crc(words[w], w == 0 ? 1 : 0);
    return crc;
  endfunction

  // PAGES IN THE RING
  logic [31:0] page_words [PAGES][256];
  int          page_length [PAGES];

  function automatic int used_bits(input int index);
    case (index % 9)
      0: return 0;
      1: return 1;
      2: return 32;
      3: return 33;
      4: return 8064;
      5: return 8046;
      default: return int'($urandom_range(8064));
    endcase
  endfunction

  initial
    for (int page = 0; page < PAGES; page++) begin
      automatic int used = used_bits(page);
      page_length[page] = 4 + (used + 31) / 32;
      page_words[page][0] = {16'(page), 8'h01, 1'b0, 1'(page % 2), 6'(page % 64)};
      page_words[page][1] = $urandom;
      page_words[page][2] = $urandom & 32'h0003_FFFF;
      page_words[page][3] = 32'(used) | (page % 5 == 0 ? 32'h2000 : 32'h0);
      for (int w = 4; w < 256; w++)
        page_words[page][w] = $urandom;
    end

  function automatic void page_packet(input int page, output logic [31:0] packet [$]);
    packet = {};
    packet.push_back({8'hA5, 4'd1, 4'd0, 16'(page_length[page])});
    packet.push_back(32'(page));
    for (int w = 0; w < page_length[page]; w++)
      packet.push_back(page_words[page][w]);
    packet.push_back(reference_crc(packet, packet.size()));
  endfunction

  // DRAIN STAND-IN
  // Plays the ring's drain reader and drain FIFO. S is the page being
  // streamed, A the acknowledged count, and a bridge reset sets S = A.
  int          pages_rewound = 0;
  int unsigned ring_send    = 0;
  int unsigned ring_highest = 0;
  int          word_index   = 0;
  bit          drain_gap    = 0;
  bit          drain_gaps   = 1;

  assign ring_sent           = ring_send;
  assign drain_valid         = !drain_abort && !drain_gap && ring_send < ring_written &&
                               ring_send < PAGES;
  assign drain_data          = page_words[ring_send % PAGES][word_index];
  assign drain_first         = word_index == 0;
  assign drain_last          = word_index == page_length[ring_send % PAGES] - 1;
  assign drain_packet_number = ring_send;

  always @(posedge bridge_clk or posedge bridge_reset)
    if (bridge_reset) begin
      if (ring_send > ring_acknowledged)
        pages_rewound = pages_rewound + int'(ring_send - ring_acknowledged);
      ring_send  <= ring_acknowledged;
      word_index <= 0;
      drain_gap  <= 0;
    end else begin
      drain_gap <= drain_gaps && $urandom_range(7) == 0;
      if (drain_abort)
        word_index <= 0;
      else if (drain_valid && drain_ready) begin
        if (drain_last) begin
          ring_send  <= ring_send + 1;
          word_index <= 0;
        end else
          word_index <= word_index + 1;
      end
      if (ring_send > ring_highest)
        ring_highest <= ring_send;
    end

  // An ACK of n is taken when n lies from A - 1 to H - 1.
  always @(posedge reg_clk)
    if (ack_write) begin
      if (ack_value - (ring_acknowledged - 1) <= ring_highest - ring_acknowledged)
        ring_acknowledged <= ack_value + 1;
    end

  initial begin
    wait (!all_reset);
    for (int page = 0; page < PAGES; page++) begin
      ring_written = ring_written + 1;
      #(PAGE_PERIOD);
    end
  end

  // EVENTS
  // Word 1 of every event carries its serial number, so the host can tell
  // lost events from reordered ones.
  logic [3:0]  sent_type    [EVENTS];
  logic [95:0] sent_payload [EVENTS];
  bit          event_lossy  [EVENTS];
  bit          event_seen   [EVENTS];
  int          events_pushed = 0;
  int          last_event    = -1;
  bit          event_pause   = 1'b0;

  function automatic logic [95:0] make_event(input int serial, output logic [3:0] kind);
    logic [31:0] first;
    if (serial % 3 == 0) begin
      kind  = 4'd4;
      first = {31'h0, 1'(serial)};
    end else begin
      kind  = 4'd3;
      first = {8'h0, 8'($urandom_range(4)), 8'($urandom_range(2, 1)), 7'h0, 1'(serial)};
    end
    return {16'h0, 16'($urandom), 32'(serial), first};
  endfunction

  bit event_eager = 1'b0;                  // offer an event every cycle

  always @(posedge core_clk) begin
    logic [3:0]  kind;
    logic [95:0] payload;
    bit          free;
    free = !event_valid;
    if (event_valid && event_ready) begin
      sent_type[events_pushed]    = event_type;
      sent_payload[events_pushed] = event_payload;
      events_pushed++;
      event_valid <= 1'b0;
      free = 1'b1;
    end
    if (free && events_pushed < EVENTS && !event_pause &&
        (event_eager || $urandom_range(199) == 0)) begin
      payload        = make_event(events_pushed, kind);
      event_payload <= payload;
      event_type    <= kind;
      event_valid   <= 1'b1;
    end
  end

  // HOST
  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    bit          may_lose;
  } expect_t;

  expect_t     expected [$];
  logic [31:0] host_buffer [$];
  int          next_page        = 0;
  int          last_acked       = -1;
  int          page_duplicates  = 0;
  int          bad_packets      = 0;
  int          skipped_words    = 0;
  int          good_pages       = 0;
  int          good_registers   = 0;
  int          good_events      = 0;
  int          responses_lost   = 0;
  bit          received [PAGES];
  logic [31:0] last_response;

  function automatic bit count_ok(input logic [3:0] kind, input int count);
    case (kind)
      4'd1:    return count >= 4 && count <= 256;
      4'd2:    return count == 2;
      4'd3:    return count == 3;
      4'd4:    return count == 3;
      default: return 0;
    endcase
  endfunction

  function automatic void take_page(input logic [31:0] packet [$]);
    logic [31:0] reference [$];
    int          number = int'(packet[1]);
    good_pages++;
    if (number >= PAGES) begin
      fail($sformatf("page packet number %0d out of range", number));
      return;
    end
    page_packet(number, reference);
    if (packet.size() != reference.size())
      fail($sformatf("page %0d has %0d words, expected %0d", number, packet.size(),
                     reference.size()));
    else
      for (int w = 0; w < packet.size(); w++)
        if (packet[w] !== reference[w]) begin
          fail($sformatf("page %0d word %0d is %h, expected %h", number, w, packet[w],
                         reference[w]));
          break;
        end
    if (number == next_page) begin
      received[number] = 1;
      next_page++;
    end else if (number < next_page)
      page_duplicates++;
    else
      fail($sformatf("page %0d arrived while %0d was expected", number, next_page));
  endfunction

  function automatic void take_register(input logic [31:0] packet [$]);
    logic [15:0] address = packet[2][15:0];
    logic [31:0] value   = packet[3];
    good_registers++;
    last_response = value;
    if (packet[1] != 0 || packet[2][31:16] != 0)
      fail($sformatf("register packet fields %h %h", packet[1], packet[2]));
    foreach (expected[i])
      if (expected[i].address == address && ((value ^ expected[i].value) & expected[i].mask) == 0) begin
        for (int j = 0; j < i; j++) begin
          if (!expected[0].may_lose)
            fail($sformatf("read of %h gave no answer before the read of %h", expected[0].address,
                           address));
          void'(expected.pop_front());
          responses_lost++;
        end
        void'(expected.pop_front());
        return;
      end
    fail($sformatf("unexpected read answer %h from %h", value, address));
  endfunction

  function automatic void take_event(input logic [31:0] packet [$]);
    int serial = int'(packet[3]);
    good_events++;
    if (packet[1] != 0)
      fail("event packet number not 0");
    if (serial <= last_event || serial >= events_pushed) begin
      fail($sformatf("event %0d after %0d", serial, last_event));
      return;
    end
    last_event = serial;
    event_seen[serial] = 1;
    if (packet[0][23:20] != sent_type[serial] ||
        {packet[4], packet[3], packet[2]} != sent_payload[serial])
      fail($sformatf("event %0d contents differ", serial));
  endfunction

  // Resynchronises after a bad packet by dropping the header word and
  // scanning for the next sync word, as the host driver does.
  function automatic void host_parse();
    forever begin
      logic [31:0] packet [$];
      logic [3:0]  kind;
      int          count;
      if (host_buffer.size() == 0)
        return;
      kind  = host_buffer[0][23:20];
      count = int'(host_buffer[0][15:0]);
      if (host_buffer[0][31:24] != 8'hA5 || host_buffer[0][19:16] != 0 || !count_ok(kind, count)) begin
        void'(host_buffer.pop_front());
        skipped_words++;
        continue;
      end
      if (host_buffer.size() < count + 3)
        return;
      for (int w = 0; w < count + 3; w++)
        packet.push_back(host_buffer[w]);
      if (reference_crc(packet, count + 2) != packet[count + 2]) begin
        void'(host_buffer.pop_front());
        bad_packets++;
        continue;
      end
      if (zlib_crc(packet, count + 2) != packet[count + 2])
        fail("zlib disagrees with the reference CRC");
      for (int w = 0; w < count + 3; w++)
        void'(host_buffer.pop_front());
      case (kind)
        4'd1:    take_page(packet);
        4'd2:    take_register(packet);
        default: take_event(packet);
      endcase
    end
  endfunction

  // COMMANDS
  task automatic host_read(input logic [15:0] address, input logic [31:0] value,
                           input logic [31:0] mask = '1);
    expect_t entry;
    entry.address  = address;
    entry.value    = value;
    entry.mask     = mask;
    entry.may_lose = 0;
    expected.push_back(entry);
    bridge.send_command({8'h5A, 4'd2, 4'd0, address}, 32'h0);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] value);
    bridge.send_command({8'h5A, 4'd1, 4'd0, address}, value);
  endtask

  function automatic int answers_due();
    int count = 0;
    foreach (expected[i])
      if (!expected[i].may_lose)
        count++;
    return count;
  endfunction

  // Answers to reads issued before a reset may never come and are not waited for.
  task automatic wait_answers(input int limit_ns = 20000);
    int waited = 0;
    while (answers_due() > 0 && waited < limit_ns) begin
      #100;
      waited += 100;
    end
    if (answers_due() > 0)
      fail($sformatf("%0d register answers missing", answers_due()));
  endtask

  // After a bridge reset no answer to an earlier read can arrive, because the
  // chip, the engine and both register FIFOs have dropped them. After a reg
  // reset the answers already past the response FIFO still come, in order.
  function automatic void mark_lossy(input bit bridge_side);
    if (bridge_side) begin
      responses_lost += expected.size();
      expected = {};
    end
    foreach (expected[i])
      expected[i].may_lose = 1;
    for (int i = 0; i < events_pushed; i++)
      if (!event_seen[i])
        event_lossy[i] = 1;
  endfunction

  // The host moves words out of the model, checks packets and acknowledges
  // the pages it holds in order.
  bit host_acks = 1'b1;

  always @(posedge reg_clk) begin
    while (bridge.host_words.size() > 0)
      host_buffer.push_back(bridge.host_words.pop_front());
    host_parse();
    if (host_acks && next_page - 1 > last_acked && (next_page - 1 - last_acked >= 6 ||
        next_page == PAGES)) begin
      last_acked = next_page - 1;
      host_write(ADDRESS_ACK, 32'(last_acked));
    end
  end

  // PROTOCOL MONITORS
  int first_cycle_checks = 0;

  bit reg_reset_phase = 1'b0;
  int words_past_rxf  = 0;                  // words written since rxf_n was seen low
  int longest_wait    = 0;

  // With a command waiting, the bus turns after at most 64 more words.
  always @(posedge bridge_clk)
    if (dut.bridge_interface.state == 2'd0 && !rxf_n && dut.bridge_interface.read_room) begin
      if (!wr_n)
        words_past_rxf++;
      if (words_past_rxf > longest_wait)
        longest_wait = words_past_rxf;
      if (words_past_rxf > 64)
        fail($sformatf("%0d words written with a command waiting", words_past_rxf));
    end else
      words_past_rxf = 0;

  always @(posedge bridge_clk) begin
    if (command_lost && !reg_reset_phase)
      fail("command lost at a full command FIFO");
    if (!io.gen_bus[0].tristate && !bridge_oe_n)
      fail("FPGA and chip drive the bus together");
    if (order_error)
      fail("bridge interface took a word after a refused one");
  end

  // Every port takes a transfer in the first cycle after its reset ends.
  int first_drain_takes  = 0;
  logic bridge_reset_seen = 1'b1;
  logic link_bridge_seen  = 1'b1;
  logic link_reg_seen     = 1'b1;
  logic event_core_seen   = 1'b1;

  always @(posedge bridge_clk) begin
    #0.1;
    if (bridge_reset_seen && !bridge_reset) begin
      first_cycle_checks++;
      if (drain_valid && drain_ready)
        first_drain_takes++;
      if (drain_valid && !drain_ready)
        fail("drain not taken in the first cycle after the bridge reset");
      if (!dut.bridge_interface.word_ready)
        fail("bridge interface not ready in the first cycle after the bridge reset");
    end
    if (link_bridge_seen && !dut.link_reset_bridge) begin
      first_cycle_checks++;
      if (!dut.command_fifo.write_ready)
        fail("command FIFO not ready in the first cycle after its reset");
    end
    bridge_reset_seen = bridge_reset;
    link_bridge_seen  = dut.link_reset_bridge;
  end

  always @(posedge reg_clk) begin
    #0.1;
    if (link_reg_seen && !dut.link_reset_reg) begin
      first_cycle_checks++;
      if (!dut.response_fifo.write_ready)
        fail("response FIFO not ready in the first cycle after its reset");
    end
    link_reg_seen = dut.link_reset_reg;
  end

  // An event is offered in the first core cycle after the event FIFO reset.
  int first_event_pushes = 0;

  always @(posedge core_clk) begin
    #0.1;
    if (event_core_seen && !dut.event_reset_core && !all_reset) begin
      first_cycle_checks++;
      if (!event_ready)
        fail("event FIFO not ready in the first cycle after its reset");
      if (event_valid && event_ready)
        first_event_pushes++;
    end
    event_core_seen = dut.event_reset_core;
  end

  int flush_pulses = 0;

  always @(posedge reg_clk)
    if (flush_request)
      flush_pulses++;

  int restart_pulses = 0;

  always @(posedge reg_clk)
    if (restart)
      restart_pulses++;

  // REGISTER FILE ALONE
  // A second register file checks an access in the very first cycle after
  // its reset ends, with the command presented at the releasing edge.
  logic        solo_reset = 1'b1;
  logic        solo_valid = 1'b0;
  logic        solo_write = 1'b0;
  logic [15:0] solo_address = '0;
  logic [31:0] solo_data = '0;
  logic        solo_take;
  logic        solo_response_valid;
  logic [15:0] solo_response_address;
  logic [31:0] solo_response_data;
  logic [1:0]  solo_enable;
  logic        solo_flush_request;
  logic        solo_flush_busy;
  logic [31:0] solo_ack_value;
  logic        solo_ack_write;
  logic        solo_restart;

  register_file solo (
    .clk               (reg_clk),
    .reset             (solo_reset),
    .command_valid     (solo_valid),
    .command_write     (solo_write),
    .command_address   (solo_address),
    .command_data      (solo_data),
    .command_take      (solo_take),
    .response_valid    (solo_response_valid),
    .response_address  (solo_response_address),
    .response_data     (solo_response_data),
    .response_ready    (1'b1),
    .port_up           (port_up),
    .port_training     (port_training),
    .port_frames       (port_frames),
    .port_check_errors (port_check_errors),
    .port_link_losses  (port_link_losses),
    .port_stall_us     (port_stall_us),
    .port_last_cycle   (port_last_cycle),
    .ring_written      (ring_written),
    .ring_sent         (ring_sent),
    .ring_acknowledged (ring_acknowledged),
    .epoch             (epoch),
    .flush_complete    (1'b0),
    .port_enable       (solo_enable),
    .flush_request     (solo_flush_request),
    .flush_busy        (solo_flush_busy),
    .ack_value         (solo_ack_value),
    .ack_write         (solo_ack_write),
    .restart           (solo_restart)
  );

  task automatic solo_first_cycle(input logic write, input logic [15:0] address,
                                  input logic [31:0] data);
    @(posedge reg_clk);
    #0.5;
    solo_reset = 1'b1;
    @(posedge reg_clk);
    #0.5;
    solo_reset   = 1'b0;
    solo_valid   = 1'b1;
    solo_write   = write;
    solo_address = address;
    solo_data    = data;
    #0.5;
    first_cycle_checks++;
    if (!solo_take)
      fail($sformatf("register file did not take a command in its first cycle"));
    if (!write && (!solo_response_valid || solo_response_data != 32'h3))
      fail($sformatf("first-cycle read of CONTROL gave %h", solo_response_data));
    @(posedge reg_clk);
    #0.5;
    solo_valid = 1'b0;
    if (write && solo_enable != data[1:0])
      fail("first-cycle write of CONTROL not taken");
  endtask

  // SCENARIO
  task automatic wait_page_midway();
    do @(posedge bridge_clk);
    while (!(dut.upload_engine.state == 3'd4 && dut.upload_engine.page &&
             dut.upload_engine.payload_count > 40 &&
             dut.upload_engine.payload_count - dut.upload_engine.payload_left > 12));
  endtask

  task automatic static_reads();
    host_read(ADDRESS_ID, 32'h5754_5531);
    host_read(ADDRESS_VERSION, 32'h1);
    host_read(16'h010, port_frames[0]);
    host_read(16'h021, port_check_errors[1]);
    host_read(16'h012, port_link_losses[0]);
    host_read(16'h023, port_stall_us[1]);
    host_read(16'h014, port_last_cycle[0][31:0]);
    host_read(ADDRESS_RING_SENT, 0, 0);
  endtask

  int          truncated_before;
  int          pages_before;
  bit          host_partial;
  int          first_oe_delay;
  logic [15:0] unmapped [11] = '{16'h008, 16'h00F, 16'h016, 16'h01F, 16'h026, 16'h030, 16'h100,
                                 16'h17F, 16'h1010, 16'h8002, 16'hFFFF};

  initial begin
    port_up            = 2'b01;
    port_training      = 2'b10;
    port_frames        = {32'h2222_0002, 32'h1111_0001};
    port_check_errors  = {32'h2222_0012, 32'h1111_0011};
    port_link_losses   = {32'h2222_0022, 32'h1111_0021};
    port_stall_us      = {32'h2222_0032, 32'h1111_0031};
    port_last_cycle    = {48'h0000_BEEF_2222_0042, 48'h0000_ABCD_1111_0041};
    epoch              = 8'h5C;

    #200;
    all_reset = 1'b0;
    #1000;

    // Register file alone, first cycle after reset
    solo_first_cycle(1'b0, ADDRESS_CONTROL, 32'h0);
    solo_first_cycle(1'b1, ADDRESS_CONTROL, 32'h1);

    // REGISTER MAP
    $display("%0t register map", $time);
    host_read(ADDRESS_ID, 32'h5754_5531);
    host_read(ADDRESS_VERSION, 32'h0000_0001);
    host_read(ADDRESS_CONTROL, 32'h0000_0003);
    host_read(ADDRESS_STATUS, {16'h0, 8'h5C, 8'b0000_1001}, 32'hFFFF_FFCF);
    host_read(16'h010, 32'h1111_0001);
    host_read(16'h011, 32'h1111_0011);
    host_read(16'h012, 32'h1111_0021);
    host_read(16'h013, 32'h1111_0031);
    host_read(16'h020, 32'h2222_0002);
    host_read(16'h021, 32'h2222_0012);
    host_read(16'h022, 32'h2222_0022);
    host_read(16'h023, 32'h2222_0032);
    foreach (unmapped[i])
      host_read(unmapped[i], 32'h0);
    wait_answers();

    // Writes, read-only addresses and the flush request
    host_write(ADDRESS_CONTROL, 32'h0000_0001);
    host_read(ADDRESS_CONTROL, 32'h0000_0001);
    host_write(ADDRESS_ID, 32'h0);
    host_write(ADDRESS_RING_WRITTEN, 32'hFFFF);
    host_write(16'h010, 32'h0);
    host_read(ADDRESS_ID, 32'h5754_5531);
    host_read(16'h010, 32'h1111_0001);
    wait_answers();
    if (port_enable != 2'b01)
      fail($sformatf("port_enable %b after CONTROL = 1", port_enable));

    host_write(ADDRESS_CONTROL, 32'h0000_0013);
    host_read(ADDRESS_CONTROL, 32'h0000_0003);
    host_read(ADDRESS_STATUS, 32'h0000_0040, 32'h0000_0040);
    host_write(ADDRESS_CONTROL, 32'h0000_0013);
    host_read(ADDRESS_STATUS, 32'h0000_0040, 32'h0000_0040);
    wait_answers();
    if (flush_pulses != 1)
      fail($sformatf("%0d flush requests for two writes during one flush", flush_pulses));
    @(posedge reg_clk);
    #0.5 flush_complete = 1'b1;
    @(posedge reg_clk);
    #0.5 flush_complete = 1'b0;
    host_read(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0040);
    wait_answers();

    // RESTART pulses once per write and reads back as 0
    host_write(ADDRESS_CONTROL, 32'h0000_0103);
    host_read(ADDRESS_CONTROL, 32'h0000_0003);
    wait_answers();
    if (restart_pulses != 1)
      fail($sformatf("%0d restart pulses for one CONTROL write with RESTART", restart_pulses));

    // LO then HI never tears
    host_read(16'h014, 32'h1111_0041);
    wait_answers();
    port_last_cycle[0][47:32] = 16'h7777;
    host_read(16'h015, 32'h0000_ABCD);
    host_read(16'h024, 32'h2222_0042);
    host_read(16'h014, 32'h1111_0041);
    host_read(16'h015, 32'h0000_7777);
    host_read(16'h025, 32'h0000_BEEF);
    wait_answers();

    // Bad first words are dropped alone
    bridge.push_word(32'h1234_5678);
    bridge.push_word({8'h5A, 4'd3, 4'd0, 16'h0});
    bridge.push_word({8'h5A, 4'd2, 4'd0, 16'h0}, 4'h7);
    host_read(ADDRESS_VERSION, 32'h1);
    wait_answers();
    if (dropped_command_words != 16'd2)
      fail($sformatf("%0d dropped command words, expected 2", dropped_command_words));

    // THROTTLED BRIDGE
    $display("%0t throttled bridge", $time);
    bridge.txe_stall_permille = 60;
    bridge.txe_stall_longest  = 12;
    bridge.rxf_gap_percent    = 30;
    for (int round = 0; round < 6; round++) begin
      static_reads();
      #(3000 + $urandom_range(2000));
    end
    wait_answers();

    // COMMAND BACKLOG
    // With the host stalled the response FIFO fills, the register file waits
    // and rd_n must stop before the command FIFO overflows.
    $display("%0t command backlog", $time);
    bridge.rate_numerator  = 0;
    bridge.rxf_gap_percent = 0;
    #15000;
    for (int i = 0; i < 8; i++)
      static_reads();
    #15000;
    if (dut.command_fifo.write_free > 5'd2)
      fail($sformatf("command FIFO not filled by the backlog, %0d free", dut.command_fifo.write_free));
    bridge.rate_numerator  = 11;
    bridge.rxf_gap_percent = 30;
    wait_answers(100000);

    // BRIDGE RESET IN THE MIDDLE OF A PAGE PACKET
    // A slow host first fills the chip, so the reset drops a full buffer.
    $display("%0t bridge reset mid-packet", $time);
    bridge.rate_numerator  = 2;
    bridge.rxf_gap_percent = 0;
    #20000;
    static_reads();
    truncated_before = bad_packets + skipped_words;
    wait_page_midway();
    fork
      bridge.usb_reset(3000.0);
      begin
        #100;
        bridge_kill = 1'b1;
        mark_lossy(1);
        host_partial = host_buffer.size() != 0;
        wait (bridge.running);
        #25;
        bridge_kill = 1'b0;
      end
    join
    // A command waits in the chip as the reset ends.
    bridge.rate_numerator = 11;
    if (bridge.words_dropped < 500)
      fail($sformatf("the bridge reset dropped only %0d words in the chip",
                     bridge.words_dropped));
    @(negedge bridge_reset);
    host_read(ADDRESS_ID, 32'h5754_5531);
    first_oe_delay = 0;
    while (bridge_oe_n && first_oe_delay < 20) begin
      @(posedge bridge_clk);
      first_oe_delay++;
    end
    if (first_oe_delay > 5)
      fail($sformatf("first read began %0d cycles after the bridge reset", first_oe_delay));
    bridge.rxf_gap_percent = 30;
    wait_answers();
    // The host sees a truncated packet unless its last word before the reset
    // ended a packet.
    if (host_partial && bad_packets + skipped_words == truncated_before)
      fail("no truncated packet seen after the bridge reset");
    if (!host_partial)
      $display("%0t the bridge reset fell between two packets at the host", $time);

    // Write rate with the ring backlog and a host that takes every word
    bridge.rate_numerator     = 16;
    bridge.rxf_gap_percent    = 0;
    bridge.txe_stall_permille = 0;
    drain_gaps                = 0;
    #2000;
    begin
      automatic longint written = bridge.words_written;
      automatic int     backlog = int'(ring_written - ring_send);
      #4000;
      written = bridge.words_written - written;
      $display("%0t %0d words written in 400 cycles with %0d pages waiting", $time, written,
               backlog);
      if (backlog < 4 || written < 360)
        fail($sformatf("write rate %0d words in 400 cycles, %0d pages waiting", written,
                       backlog));
    end

    // Commands in the middle of long write runs
    for (int i = 0; i < 20; i++) begin
      host_read(ADDRESS_VERSION, 32'h1);
      #300;
    end
    wait_answers();
    bridge.rate_numerator     = 11;
    bridge.rxf_gap_percent    = 30;
    bridge.txe_stall_permille = 60;
    drain_gaps                = 1;

    // REG RESET ALONE IN MID-TRAFFIC
    $display("%0t reg reset alone", $time);
    host_write(ADDRESS_CONTROL, 32'h2);
    host_read(ADDRESS_CONTROL, 32'h2);
    wait_answers();
    truncated_before = bad_packets + skipped_words;
    for (int i = 0; i < 4; i++)
      static_reads();
    #300;
    reg_reset_phase = 1'b1;
    reg_kill = 1'b1;
    mark_lossy(0);
    #300;
    reg_kill = 1'b0;
    @(negedge reg_reset);
    #1000 reg_reset_phase = 1'b0;
    host_read(ADDRESS_CONTROL, 32'h3);
    wait_answers();
    if (port_enable != 2'b11)
      fail($sformatf("port_enable %b after a reg reset", port_enable));
    if (bad_packets + skipped_words != truncated_before)
      fail("a reg reset disturbed the upstream packets");

    // DRAIN RESET IN THE MIDDLE OF A PAGE PACKET
    $display("%0t drain reset mid-packet", $time);
    truncated_before = bad_packets + skipped_words;
    wait_page_midway();
    pages_before = good_pages;
    #0.5 drain_abort = 1'b1;
    repeat (5) @(posedge bridge_clk);
    #0.5 drain_abort = 1'b0;
    for (int waited = 0; good_pages < pages_before + 2 && waited < 50; waited++)
      #1000;
    if (bad_packets + skipped_words == truncated_before)
      fail("no truncated packet seen after the drain reset");

    // CORE RESET ALONE
    // An event waits at the FIFO through the reset and goes in at once.
    $display("%0t core reset alone", $time);
    #300;
    core_kill = 1'b1;
    mark_lossy(0);
    event_eager = 1'b1;
    #200;
    core_kill = 1'b0;
    @(negedge dut.event_reset_core);
    @(posedge core_clk);
    event_eager = 1'b0;

    // END OF TRAFFIC
    $display("%0t waiting for the last pages", $time);
    bridge.txe_stall_permille = 0;
    bridge.rxf_gap_percent    = 0;
    event_pause = 1'b1;
    begin
      automatic int waited = 0;
      while ((next_page < PAGES || last_acked != PAGES - 1) && waited < 400_000) begin
        #1000;
        waited += 1000;
      end
    end
    #3000;
    host_read(ADDRESS_ACK, 32'(PAGES - 1));
    host_read(ADDRESS_RING_WRITTEN, 32'(PAGES));
    host_read(ADDRESS_RING_LEVEL, 32'h0);
    host_read(ADDRESS_STATUS, 32'h0000_0020, 32'h0000_0030);
    wait_answers();
    #2000;
    finish_checks();
  end

  // SUMMARY
  task automatic finish_checks();
    int dpi_pages;
    int dpi_registers;
    int dpi_events;
    int dpi_bad;

    for (int page = 0; page < PAGES; page++)
      if (!received[page])
        fail($sformatf("page %0d never arrived in order", page));
    for (int i = 0; i < events_pushed; i++)
      if (!event_seen[i] && !event_lossy[i])
        fail($sformatf("event %0d lost without a reset", i));
    if (bridge.protocol_errors != 0)
      fail($sformatf("%0d bridge protocol errors", bridge.protocol_errors));
    if (first_cycle_checks < 8)
      fail($sformatf("only %0d first-cycle checks ran", first_cycle_checks));
    if (first_drain_takes == 0 || first_event_pushes == 0)
      fail($sformatf("first-cycle transfers: %0d drain, %0d event", first_drain_takes,
                     first_event_pushes));
    if (bridge.words_refused == 0)
      fail("txe_n never refused a word");
    if (pages_rewound == 0)
      fail("no page was sent again after the bridge reset");

    bridge_tb_dpi_counts(dpi_pages, dpi_registers, dpi_events, dpi_bad);
    if (dpi_pages != good_pages || dpi_registers != good_registers || dpi_events != good_events)
      fail($sformatf("zlib parser counted %0d/%0d/%0d packets, host %0d/%0d/%0d", dpi_pages,
                     dpi_registers, dpi_events, good_pages, good_registers, good_events));

    $display("pages %0d (%0d duplicates, %0d rewound), registers %0d, events %0d of %0d pushed",
             good_pages, page_duplicates, pages_rewound, good_registers, good_events,
             events_pushed);
    $display("bad packets %0d, skipped words %0d, answers lost in resets %0d", bad_packets,
             skipped_words, responses_lost);
    $display("words written %0d, refused %0d, delivered %0d, dropped by the chip %0d, read %0d",
             bridge.words_written, bridge.words_refused, bridge.words_delivered,
             bridge.words_dropped, bridge.words_read);
    $display("first-cycle checks %0d, longest write run with a command waiting %0d words",
             first_cycle_checks, longest_wait);
    if (errors != 0)
      $fatal(1, "bridge_tb: %0d errors", errors);
    $display("bridge_tb: PASS");
    $finish;
  endtask

  initial begin
    #3ms;
    $fatal(1, "bridge_tb: timeout");
  end

endmodule
