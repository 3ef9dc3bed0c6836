// Developer testbench of the upload unit behind the bridge pins, with a bridge model, a drain stand-in and a host.
`timescale 1ns / 1ps

module bridge_tb;

  import "DPI-C" function void bridge_tb_dpi_counts(output int pages, output int registers,
                                                    output int events, output int errors,
                                                    output int tests, output int bad);
  import "DPI-C" function int unsigned bridge_tb_zlib_crc(input int unsigned word, input int first);

  localparam int PAGES       = 96;
  localparam int PAGE_PERIOD = 1600;      // ns between pages entering the ring
  localparam int EVENTS      = 1200;

  localparam logic [15:0] ADDRESS_ID           = 16'h000;
  localparam logic [15:0] ADDRESS_VERSION      = 16'h001;
  localparam logic [15:0] ADDRESS_CONTROL      = 16'h002;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h003;
  localparam logic [15:0] ADDRESS_ACK          = 16'h004;
  localparam logic [15:0] ADDRESS_RING_WRITTEN = 16'h005;
  localparam logic [15:0] ADDRESS_RING_SENT    = 16'h006;
  localparam logic [15:0] ADDRESS_RING_LEVEL   = 16'h007;
  localparam logic [15:0] ADDRESS_MASK_CONTROL = 16'h008;
  localparam logic [15:0] ADDRESS_SCRATCH      = 16'h009;
  localparam logic [15:0] ADDRESS_TEST_CONTROL = 16'h00E;
  localparam logic [15:0] ADDRESS_COMMAND_ERRORS = 16'h00F;
  localparam logic [15:0] ADDRESS_MASK_STAGED  = 16'h016;   // + 16p
  localparam logic [15:0] ADDRESS_MASK_STAGING = 16'h100;   // + 128p + w
  localparam logic [31:0] VERSION              = 32'h0000_0202;
  localparam int          HEADER_WORDS         = 6;
  localparam int          BODY_BITS            = 8000;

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
  logic             mask_reset;
  logic [1:0][1:0]  mask_selection;
  logic             mask_write_enable;
  logic             mask_write_port;
  logic             mask_write_copy;
  logic [6:0]       mask_write_word;
  logic [31:0]      mask_write_data;
  logic [1:0][1:0]  mask_acknowledge;

  // The selection flops see the all-domain reset only.
  reset_sync mask_reset_sync (
    .clk         (reg_clk),
    .async_reset (all_reset),
    .reset       (mask_reset)
  );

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
    .order_error           (order_error),
    .mask_reset            (mask_reset),
    .mask_selection        (mask_selection),
    .mask_write_enable     (mask_write_enable),
    .mask_write_port       (mask_write_port),
    .mask_write_copy       (mask_write_copy),
    .mask_write_word       (mask_write_word),
    .mask_write_data       (mask_write_data),
    .mask_acknowledge      (mask_acknowledge),
    .port_trainings        ('0),
    .port_training_failures ('0),
    .port_loss_cause       ('0),
    .port_failure_cause    ('0),
    .port_source_held      ('0),
    .cable_clock_present   (2'b00),
    .system_pll_locked     (1'b1),
    .deskew_pll_locked     (1'b1),
    .bridge_clock_present  (1'b1),
    .frequency_valid       (1'b0),
    .cable_frequency       ('0),
    .bridge_frequency      ('0),
    .lane_figures          ('0),
    .source_select         (),
    .source_profile        (),
    .source_count          (),
    .source_seed           (),
    .source_divider        (),
    .source_base           (),
    .source_acknowledge    (2'b00),
    .sram_test_start       (),
    .sram_test_background  (),
    .sram_test_words       (),
    .sram_result_answers   ('0),
    .sram_result_refused   (1'b0),
    .sram_result_busy      (1'b0),
    .sram_result_passed    (1'b0),
    .sram_result_failed    (1'b0),
    .sram_result_aborted   (1'b0),
    .sram_result_background (2'b00),
    .sram_result_errors    ('0),
    .sram_result_device    (1'b0),
    .sram_result_address   ('0),
    .sram_result_element   ('0),
    .sram_result_expected  ('0),
    .sram_result_read      ('0),
    .sram_test_failed      (),
    .source_selected       ()
  );

  // CORE SIDE OF THE MASKS
  // Each port's core copy follows the selection, seen through two core_clk
  // flops, after a pass of pass_cycles core cycles. pass_hold keeps a pass
  // from ending. The copy comes back through two reg_clk flops as the
  // acknowledge, and only the all-domain reset clears any of them.
  logic [1:0][1:0] selection_meta   = '0;
  logic [1:0][1:0] selection_core   = '0;
  logic [1:0][1:0] core_copy        = '0;
  logic [1:0][1:0] acknowledge_meta = '0;
  logic [1:0][1:0] acknowledge_reg  = '0;
  bit   [1:0]      pass_hold        = '0;
  int              pass_cycles      = 32;
  int              pass_count [2]   = '{0, 0};

  always @(posedge core_clk or posedge all_reset)
    if (all_reset) begin
      selection_meta <= '0;
      selection_core <= '0;
      core_copy      <= '0;
      pass_count     <= '{0, 0};
    end else begin
      selection_meta <= mask_selection;
      selection_core <= selection_meta;
      for (int p = 0; p < 2; p++)
        if (selection_core[p] == core_copy[p] || pass_hold[p])
          pass_count[p] <= 0;
        else if (pass_count[p] >= pass_cycles - 1) begin
          core_copy[p]  <= selection_core[p];
          pass_count[p] <= 0;
        end else
          pass_count[p] <= pass_count[p] + 1;
    end

  always @(posedge reg_clk or posedge mask_reset)
    if (mask_reset) begin
      acknowledge_meta <= '0;
      acknowledge_reg  <= '0;
    end else begin
      acknowledge_meta <= core_copy;
      acknowledge_reg  <= acknowledge_meta;
    end

  assign mask_acknowledge = acknowledge_reg;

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
      4: return BODY_BITS;
      5: return BODY_BITS - 18;
      default: return int'($urandom_range(BODY_BITS));
    endcase
  endfunction

  initial
    for (int page = 0; page < PAGES; page++) begin
      automatic int used = used_bits(page);
      page_length[page] = HEADER_WORDS + (used + 31) / 32;
      page_words[page][0] = {16'(page), 8'h01, 1'b0, 1'(page % 2), 6'(page % 64)};
      page_words[page][1] = $urandom;
      page_words[page][2] = $urandom & 32'h0003_FFFF;
      page_words[page][3] = 32'(used) | (page % 5 == 0 ? 32'h2000 : page % 5 == 3 ? 32'h4000 : 32'h0);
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
  int          event_arrivals [EVENTS];
  int          events_pushed = 0;
  int          event_limit   = EVENTS;     // serials offered stop here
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

  // Serials at the host while a clock stop is followed, and of the last
  // event that the engine took from the FIFO
  bit          stop_watch  = 1'b0;
  int          stop_arrivals [$];
  int          fifo_taken  = -1;

  always @(posedge bridge_clk)
    if (dut.queued_event_valid && dut.queued_event_take)
      fifo_taken = int'(dut.queued_event_payload[63:32]);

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
    if (free && events_pushed < event_limit && !event_pause &&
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
    bit          error;                    // ERROR answer, value holds the rejected word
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
  int          good_errors      = 0;
  int          responses_lost   = 0;
  bit          received [PAGES];
  logic [31:0] last_response;

  function automatic bit count_ok(input logic [3:0] kind, input int count);
    case (kind)
      4'd1:    return count >= HEADER_WORDS && count <= 256;
      4'd2:    return count == 2;
      4'd3:    return count == 3;
      4'd4:    return count == 3;
      4'd5:    return count == 4;
      4'd6:    return count == 2;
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
      if (!expected[i].error && expected[i].address == address &&
          ((value ^ expected[i].value) & expected[i].mask) == 0) begin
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

  // An ERROR packet answers a rejected first word, in order with the reads.
  function automatic void take_error(input logic [31:0] packet [$]);
    logic [31:0] rejected = packet[3];
    good_errors++;
    if (packet[1] != 0 || packet[2] != 32'h0000_0002)
      fail($sformatf("error packet fields %h %h", packet[1], packet[2]));
    foreach (expected[i])
      if (expected[i].error && expected[i].value == rejected) begin
        for (int j = 0; j < i; j++) begin
          if (!expected[0].may_lose)
            fail($sformatf("answer %s%h missing before the error of %h",
                           expected[0].error ? "to the rejected word " : "from ",
                           expected[0].error ? expected[0].value : 32'(expected[0].address),
                           rejected));
          void'(expected.pop_front());
          responses_lost++;
        end
        void'(expected.pop_front());
        return;
      end
    fail($sformatf("unexpected error packet for the word %h", rejected));
  endfunction

  // TEST PACKETS
  // Every TEST_CONTROL write of N > 0 waits here until its packet 0 arrives.
  // Between two starts the numbers step by one and stay below N.
  int test_starts [$];
  int test_size     = 0;
  int test_next     = -1;                  // -1 once a bridge reset has ended the burst
  int test_received = 0;                   // packets of the burst being received
  int good_tests    = 0;

  function automatic logic [31:0] test_word(input int number, input int index);
    logic [31:0] one = 32'h1 << ((4 * number + index) % 32);
    return index % 2 == 1 ? ~one : one;
  endfunction

  initial
    if (test_word(1, 0) != 32'h0000_0010 || test_word(1, 1) != 32'hFFFF_FFDF ||
        test_word(1, 2) != 32'h0000_0040 || test_word(1, 3) != 32'hFFFF_FF7F)
      fail("testbench: TEST words differ from the interface example");

  function automatic void take_test(input logic [31:0] packet [$]);
    int number = int'(packet[1]);
    good_tests++;
    for (int j = 0; j < 4; j++)
      if (packet[2 + j] != test_word(number, j)) begin
        fail($sformatf("TEST packet %0d word %0d is %h, expected %h", number, j, packet[2 + j],
                       test_word(number, j)));
        break;
      end
    if (number == 0 && test_starts.size() > 0) begin
      test_size     = test_starts.pop_front();
      test_received = 0;
    end else if (number != test_next)
      fail($sformatf("TEST packet %0d where %0d was due", number, test_next));
    if (number >= test_size)
      fail($sformatf("TEST packet %0d of a burst of %0d", number, test_size));
    test_next = number + 1;
    test_received++;
  endfunction

  function automatic void take_event(input logic [31:0] packet [$]);
    int serial = int'(packet[3]);
    good_events++;
    if (packet[1] != 0)
      fail("event packet number not 0");
    if (serial >= 0 && serial < events_pushed) begin
      event_arrivals[serial]++;
      if (event_arrivals[serial] == 2)
        fail($sformatf("event %0d sent twice", serial));
      if (stop_watch)
        stop_arrivals.push_back(serial);
    end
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
        4'd5:    take_test(packet);
        4'd6:    take_error(packet);
        default: take_event(packet);
      endcase
    end
  endfunction

  // COMMANDS
  // CRC-16/CCITT-FALSE bit by bit over bytes, most significant bit first
  function automatic logic [15:0] command_crc(input logic [7:0] message [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (message[i])
      for (int b = 7; b >= 0; b--) begin
        logic feedback = crc[15] ^ message[i][b];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0);
      end
    return crc;
  endfunction

  function automatic logic [31:0] command_word(input logic [3:0] op, input logic [15:0] address,
                                               input logic [31:0] data);
    logic [15:0] low = {op, address[11:0]};
    if (address > 16'hFFF)
      fail($sformatf("testbench: address %h beyond the command's 12 bits", address));
    return {command_crc('{low[15:8], low[7:0], data[31:24], data[23:16], data[15:8], data[7:0]}),
            low};
  endfunction

  initial begin
    if (command_crc('{"1", "2", "3", "4", "5", "6", "7", "8", "9"}) != 16'h29B1)
      fail("testbench: command check misses its test vector");
    if (command_word(4'd2, 16'h000, 32'h0) != 32'h3B18_2000 ||
        command_word(4'd2, 16'h001, 32'h0) != 32'h9149_2001 ||
        command_word(4'd1, 16'h009, 32'h1234_5678) != 32'h08C4_1009)
      fail("testbench: command words differ from the interface examples");
  end

  // The parser rule of the interface specification, one word at a time.
  // A pair is a command if its check matches and its op is 1 or 2.
  function automatic bit command_passes(input logic [31:0] first, input logic [31:0] second);
    logic [15:0] low = first[15:0];
    return (low[15:12] == 4'd1 || low[15:12] == 4'd2) &&
           command_crc('{low[15:8], low[7:0], second[31:24], second[23:16], second[15:8],
                         second[7:0]}) == first[31:16];
  endfunction

  // Returns 1 when the word completes a pair, with the pair's first word
  // and whether it failed. A failed pair keeps its second word held.
  typedef struct {
    bit          holding;
    logic [31:0] held;
  } rule_t;

  function automatic bit rule_push(input rule_t state, input logic [31:0] word,
                                   output rule_t next, output bit error,
                                   output logic [31:0] first);
    error     = 1'b0;
    first     = state.held;
    next.held = word;
    if (!state.holding) begin
      next.holding = 1'b1;
      return 1'b0;
    end
    error        = !command_passes(state.held, word);
    next.holding = error;
    return 1'b1;
  endfunction

  // A word whose op field is neither 1 nor 2 fails as a first word, so it
  // is answered by an ERROR packet whatever follows it.
  function automatic logic [31:0] junk_word();
    logic [31:0] word;
    do word = $urandom;
    while (word[15:12] == 4'd1 || word[15:12] == 4'd2);
    return word;
  endfunction

  task automatic host_read(input logic [15:0] address, input logic [31:0] value,
                           input logic [31:0] mask = '1);
    expect_t entry;
    entry.address  = address;
    entry.value    = value;
    entry.mask     = mask;
    entry.may_lose = 0;
    expected.push_back(entry);
    bridge.send_command(command_word(4'd2, address, 32'h0), 32'h0);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] value);
    bridge.send_command(command_word(4'd1, address, value), value);
  endtask

  // A word that is not taken as a command is answered by an ERROR packet.
  task automatic host_rejected(input logic [31:0] word);
    expect_t entry;
    entry.value    = word;
    entry.error    = 1;
    entry.may_lose = 0;
    expected.push_back(entry);
    bridge.push_word(word);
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

  // PARSER ALONE
  // A second parser on its own fast clock takes words straight from the
  // testbench, and each entry is compared with the rule in the cycle after
  // the word that completes its pair. For a first word with a valid op and
  // a fixed upper half of the next word, exactly one of the 65,536 lower
  // halves passes, so every round of the sweep sees one pass.
  localparam int PARSER_SWEEPS = 2;

  typedef struct {
    bit          valid;
    bit          error;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } parser_entry_t;

  logic        parser_clk   = 1'b0;
  logic        parser_reset = 1'b1;
  logic        parser_valid = 1'b0;
  logic [31:0] parser_word  = '0;
  logic        parser_entry;
  logic        parser_error;
  logic        parser_write;
  logic [11:0] parser_address;
  logic [31:0] parser_data;

  command_parser solo_parser (
    .clk             (parser_clk),
    .reset           (parser_reset),
    .read_valid      (parser_valid),
    .read_word       (parser_word),
    .read_room       (),
    .command_valid   (parser_entry),
    .command_error   (parser_error),
    .command_write   (parser_write),
    .command_address (parser_address),
    .command_data    (parser_data),
    .command_ready   (1'b1),
    .command_free    (5'd16),
    .dropped_words   (),
    .command_lost    ()
  );

  initial forever #0.5 parser_clk = !parser_clk;

  logic [32:0]   parser_feed [$];          // {valid, word}
  parser_entry_t parser_due [$];
  rule_t         parser_rule    = '{1'b0, 32'h0};
  logic [31:0]   sweep_first    = '0;
  int            parser_entries = 0;
  int            parser_passes  = 0;
  int            sweep_passes [PARSER_SWEEPS];
  int            sweep_round    = -1;
  bit            parser_done    = 1'b0;

  always @(posedge parser_clk) begin
    logic [32:0]   feed;
    parser_entry_t due;
    bit            error;
    logic [31:0]   first;
    bit            paired;
    rule_t         next;

    // The outputs show the entry of the word presented two edges ago
    if (parser_due.size() >= 2) begin
      due = parser_due.pop_front();
      if (parser_entry !== due.valid)
        fail($sformatf("lone parser: entry %b where %b was due", parser_entry, due.valid));
      else if (due.valid && (parser_error !== due.error || parser_data !== due.data ||
               (!due.error && (parser_write !== due.write || parser_address !== due.address))))
        fail($sformatf("lone parser: entry error %b write %b address %h data %h, expected %b %b %h %h",
                       parser_error, parser_write, parser_address, parser_data, due.error,
                       due.write, due.address, due.data));
    end

    feed = parser_reset || parser_feed.size() == 0 ? 33'h0 : parser_feed.pop_front();
    parser_valid <= feed[32];
    parser_word  <= feed[31:0];
    due    = '{0, 0, 0, 12'h0, 32'h0};
    paired = 1'b0;
    if (feed[32]) begin
      paired      = rule_push(parser_rule, feed[31:0], next, error, first);
      parser_rule = next;
    end
    if (paired) begin
      due = '{1, error, first[15:12] == 4'd1, first[11:0], error ? first : feed[31:0]};
      parser_entries++;
      if (!error) begin
        parser_passes++;
        if (sweep_round >= 0 && first == sweep_first)
          sweep_passes[sweep_round]++;
      end
    end
    parser_due.push_back(due);
  end

  function automatic void parser_push(input logic [31:0] word);
    if ($urandom_range(15) == 0)
      parser_feed.push_back(33'h0);
    parser_feed.push_back({1'b1, word});
  endfunction

  initial begin
    logic [31:0] first;
    logic [15:0] upper;
    bit          clash;

    repeat (4) @(posedge parser_clk);
    #0.2 parser_reset = 1'b0;

    // Commands, lone first words, stray data words and junk in random order
    for (int item = 0; item < 20000; item++) begin
      automatic logic [31:0] data = $urandom;
      first = command_word(4'($urandom_range(1, 2)), 16'($urandom_range(4095)), data);
      case ($urandom_range(3))
        0: begin
          parser_push(first);
          parser_push(data);
        end
        1: parser_push(first);
        2: parser_push(data);
        default: parser_push($urandom_range(1) ? junk_word() : {$urandom} & 32'hFFFF_2FFF);
      endcase
    end

    // Each sweep alternates a fixed first word with every lower half under a
    // fixed upper half. The upper half is chosen so that no sweep word, as a
    // first word, passes with the fixed word behind it, which keeps the
    // pairs aligned.
    for (int round = 0; round < PARSER_SWEEPS; round++) begin
      while (parser_feed.size() != 0 || parser_due.size() > 2)
        @(posedge parser_clk);
      sweep_first = {16'($urandom), round == 0 ? 4'd2 : 4'd1, 12'($urandom)};
      do begin
        upper = 16'($urandom);
        clash = 1'b0;
        for (int low = 0; low < 65536 && !clash; low++)
          if (low[15:12] == 4'd1 || low[15:12] == 4'd2)
            clash = command_passes({upper, 16'(low)}, sweep_first);
      end while (clash);
      // A held word is answered, and the junk word after it fails ahead of
      // the sweep's first word
      if (parser_rule.holding)
        parser_push(junk_word());
      sweep_round = round;
      for (int low = 0; low < 65536; low++) begin
        parser_push(sweep_first);
        parser_push({upper, 16'(low)});
      end
    end
    while (parser_feed.size() != 0 || parser_due.size() > 2)
      @(posedge parser_clk);
    repeat (4) @(posedge parser_clk);
    parser_done = 1'b1;
  end

  // ENGINE OUTPUT
  // Follows the packets that leave the engine. A page, event or answer that
  // waits sees at most one TEST packet begin before it goes, and after a
  // burst ends by a write of 0 at most the one in progress, after a bridge
  // reset none. page_done never follows a packet other than a page.
  int         engine_left  = 0;
  logic [3:0] engine_type  = '0;
  int         engine_tests = 0;
  int         tests_past [3];
  int         tests_after_end = 0;
  int         test_end_limit  = 0;
  bit         test_ended      = 1'b1;
  int         priority_checks = 0;

  always @(posedge bridge_clk)
    if (bridge_reset) begin
      engine_left     = 0;
      tests_past      = '{0, 0, 0};
      test_ended      = 1'b1;
      test_end_limit  = 0;
      tests_after_end = 0;
    end else begin
      automatic bit waiting [3] = '{drain_valid, dut.queued_response_valid,
                                    dut.queued_event_valid};
      automatic string source [3] = '{"a page", "an answer", "an event"};
      for (int i = 0; i < 3; i++)
        if (!waiting[i])
          tests_past[i] = 0;
      if (page_done && engine_type != 4'd1)
        fail($sformatf("page_done after a packet of type %0d", engine_type));
      if (dut.upload_engine.cut)
        engine_left = 0;
      else if (dut.word_valid && dut.word_ready) begin
        if (engine_left == 0) begin
          engine_type = dut.word_data[23:20];
          engine_left = int'(dut.word_data[15:0]) + 2;
          if (engine_type == 4'd5) begin
            engine_tests++;
            for (int i = 0; i < 3; i++)
              if (waiting[i]) begin
                priority_checks++;
                tests_past[i]++;
                if (tests_past[i] > 1)
                  fail($sformatf("%0d TEST packets began while %s waited", tests_past[i],
                                 source[i]));
              end
            if (test_ended) begin
              tests_after_end++;
              if (tests_after_end > test_end_limit)
                fail($sformatf("%0d TEST packets began after the burst ended", tests_after_end));
            end
          end
        end else
          engine_left--;
      end
      if (dut.burst_start) begin
        test_ended      = !dut.burst_any;
        test_end_limit  = 1;
        tests_after_end = 0;
      end
    end

  // MASK HOST
  // The register file's mask state as the specification gives it. Every
  // expectation is taken from it when the command is sent. That holds
  // because a port's pass is held for as long as its apply is busy, and
  // end_pass waits for busy to clear before the next command.
  typedef struct packed {
    logic        port;
    logic        copy;
    logic [6:0]  word;
    logic [31:0] data;
  } mask_write_t;

  typedef struct {
    mask_write_t write;
    bit          lossy;                    // a reset may drop it
  } due_write_t;

  due_write_t  mask_writes_due [$];
  bit [127:0]  staged [2];
  logic [1:0]  model_selection [2] = '{2'b00, 2'b00};
  bit          apply_busy [2];
  bit          mask_error [2];
  int          applies_taken [2];
  int          mask_refusals    = 0;
  int          mask_writes_seen = 0;
  int          mask_writes_lost = 0;
  int          mask_checks      = 0;
  int          mask_serial      = 0;
  bit          stage_lossy      = 1'b0;

  function automatic logic staging_copy(input int port);
    return !(model_selection[port][0] && !model_selection[port][1]);
  endfunction

  function automatic logic [31:0] next_mask_data();
    mask_serial++;
    return {12'(mask_serial), 20'($urandom)};
  endfunction

  task automatic stage_word(input int port, input int word, input logic [31:0] data);
    due_write_t due;
    host_write(ADDRESS_MASK_STAGING + 16'(128 * port + word), data);
    if (apply_busy[port]) begin
      mask_error[port] = 1'b1;
      mask_refusals++;
      return;
    end
    due.write = '{1'(port), staging_copy(port), 7'(word), data};
    due.lossy = stage_lossy;
    mask_writes_due.push_back(due);
    if (!stage_lossy)
      staged[port][word] = 1'b1;
  endtask

  // Writes count distinct words in a shuffled order, a few of them twice
  task automatic stage_port(input int port, input int count, input int repeats = 3);
    int order [128];
    foreach (order[i])
      order[i] = i;
    order.shuffle();
    for (int i = 0; i < count; i++) begin
      stage_word(port, order[i], next_mask_data());
      if (i < repeats)
        stage_word(port, order[i], next_mask_data());
    end
  endtask

  task automatic stage_missing(input int port);
    for (int word = 0; word < 128; word++)
      if (!staged[port][word])
        stage_word(port, word, next_mask_data());
  endtask

  task automatic mask_control(input logic [31:0] value);
    host_write(ADDRESS_MASK_CONTROL, value);
    for (int port = 0; port < 2; port++)
      if (value[8 + port])
        mask_error[port] = 1'b0;
    for (int port = 0; port < 2; port++)
      if (value[port]) begin
        if (apply_busy[port] || $countones(staged[port]) != 128) begin
          mask_error[port] = 1'b1;
          mask_refusals++;
        end else begin
          if (!pass_hold[port])
            fail($sformatf("testbench: apply of port %0d without its pass held", port));
          model_selection[port] = model_selection[port] == 2'b01 ? 2'b11 : 2'b01;
          apply_busy[port]      = 1'b1;
          staged[port]          = '0;
          applies_taken[port]++;
        end
      end
  endtask

  // A reg reset clears the written maps and the error bits only.
  function automatic void reg_reset_masks();
    foreach (staged[port]) begin
      staged[port]     = '0;
      mask_error[port] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] status_masks();
    logic [31:0] value = '0;
    for (int port = 0; port < 2; port++) begin
      value[16 + port] = apply_busy[port];
      value[18 + port] = mask_error[port];
      value[20 + port] = model_selection[port] != 2'b00;
    end
    return value;
  endfunction

  // Mask in force is left out while the port's apply is busy, since the
  // switch may or may not have happened.
  function automatic logic [31:0] status_masks_known();
    logic [31:0] known = 32'h000F_0000;
    for (int port = 0; port < 2; port++)
      known[20 + port] = !apply_busy[port];
    return known;
  endfunction

  // Every write sent before the reads has been executed once they answer.
  // The write-only registers read 0 whatever the state.
  task automatic check_masks(input string label);
    int errors_before = errors;
    for (int port = 0; port < 2; port++)
      host_read(ADDRESS_MASK_STAGED + 16'(16 * port), 32'($countones(staged[port])));
    host_read(ADDRESS_STATUS, status_masks(), status_masks_known());
    host_read(ADDRESS_MASK_CONTROL, 32'h0);
    host_read(ADDRESS_MASK_STAGING + 16'($urandom_range(255)), 32'h0);
    wait_answers(200000);
    if (errors != errors_before)
      fail($sformatf("%s: register answers differ", label));
    while (mask_writes_due.size() > 0 && mask_writes_due[0].lossy) begin
      void'(mask_writes_due.pop_front());
      mask_writes_lost++;
    end
    if (mask_writes_due.size() != 0)
      fail($sformatf("%s: %0d staging writes never reached the write bus", label,
                     mask_writes_due.size()));
    mask_writes_due = {};
    for (int port = 0; port < 2; port++)
      if (mask_selection[port] !== model_selection[port])
        fail($sformatf("%s: port %0d selection %b, expected %b", label, port, mask_selection[port],
                       model_selection[port]));
    mask_checks++;
  endtask

  // Holds the pass a while with busy read back, then lets it end and waits
  // for busy to clear, which may happen only once the acknowledge matches.
  task automatic end_pass(input int port, input int hold_ns = 3000);
    int waited = 0;
    #(hold_ns);
    host_read(ADDRESS_STATUS, 32'h1 << (16 + port), 32'h1 << (16 + port));
    wait_answers(200000);
    pass_cycles     = $urandom_range(1, 120);
    pass_hold[port] = 1'b0;
    do begin
      host_read(ADDRESS_STATUS, 32'h0, 32'h0);
      wait_answers(200000);
      waited++;
      if (!last_response[16 + port] && mask_acknowledge[port] != mask_selection[port])
        fail($sformatf("port %0d apply busy cleared with acknowledge %b and selection %b", port,
                       mask_acknowledge[port], mask_selection[port]));
    end while (last_response[16 + port] && waited < 50);
    if (last_response[16 + port])
      fail($sformatf("port %0d apply busy did not clear after its pass", port));
    apply_busy[port] = 1'b0;
  endtask

  // WRITE BUS AND SELECTION MONITORS
  logic [1:0][1:0] selection_seen = '0;
  int              selection_steps [2];
  bit              reg_reset_before = 1'b1;

  always @(posedge reg_clk) begin
    if (mask_write_enable) begin
      automatic mask_write_t seen = '{mask_write_port, mask_write_copy, mask_write_word,
                                      mask_write_data};
      mask_writes_seen++;
      if (reg_reset && reg_reset_before)
        fail("staging write on the write bus during a reg reset");
      while (mask_writes_due.size() > 0 && mask_writes_due[0].lossy &&
             mask_writes_due[0].write != seen) begin
        void'(mask_writes_due.pop_front());
        mask_writes_lost++;
      end
      if (mask_writes_due.size() == 0)
        fail($sformatf("unexpected staging write: port %0d copy %0d word %0d data %h", seen.port,
                       seen.copy, seen.word, seen.data));
      else begin
        if (mask_writes_due[0].write != seen)
          fail($sformatf("staging write port %0d copy %0d word %0d data %h, expected %0d %0d %0d %h",
                         seen.port, seen.copy, seen.word, seen.data,
                         mask_writes_due[0].write.port, mask_writes_due[0].write.copy,
                         mask_writes_due[0].write.word, mask_writes_due[0].write.data));
        else if (mask_writes_due[0].lossy)
          staged[seen.port][seen.word] = 1'b1;
        void'(mask_writes_due.pop_front());
      end
    end
    reg_reset_before = reg_reset;

    for (int port = 0; port < 2; port++)
      if (mask_selection[port] != selection_seen[port]) begin
        if (!mask_reset && (reg_reset || reg_kill))
          fail($sformatf("port %0d selection moved during a reg reset", port));
        else if (!mask_reset && !(selection_seen[port] == 2'b00 && mask_selection[port] == 2'b01 ||
                   selection_seen[port] == 2'b01 && mask_selection[port] == 2'b11 ||
                   selection_seen[port] == 2'b11 && mask_selection[port] == 2'b01))
          fail($sformatf("port %0d selection stepped from %b to %b", port, selection_seen[port],
                         mask_selection[port]));
        if (!mask_reset)
          selection_steps[port]++;
        selection_seen[port] = mask_selection[port];
      end
  end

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
  logic        solo_mask_reset = 1'b1;
  logic [1:0][1:0] solo_selection;
  logic        solo_write_enable;
  logic        solo_write_port;
  logic        solo_write_copy;
  logic [6:0]  solo_write_word;
  logic [31:0] solo_write_data;
  logic [1:0][1:0] solo_acknowledge = '0;

  register_file solo (
    .clk               (reg_clk),
    .reset             (solo_reset),
    .command_valid     (solo_valid),
    .command_write     (solo_write),
    .command_error     (1'b0),
    .command_address   (solo_address),
    .command_data      (solo_data),
    .command_take      (solo_take),
    .response_valid    (solo_response_valid),
    .response_error    (),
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
    .restart           (solo_restart),
    .mask_reset        (solo_mask_reset),
    .mask_selection    (solo_selection),
    .mask_write_enable (solo_write_enable),
    .mask_write_port   (solo_write_port),
    .mask_write_copy   (solo_write_copy),
    .mask_write_word   (solo_write_word),
    .mask_write_data   (solo_write_data),
    .mask_acknowledge  (solo_acknowledge),
    .test_write        (),
    .test_count        (),
    .test_running      (1'b0),
    .port_trainings    ('0),
    .port_training_failures ('0),
    .port_loss_cause   ('0),
    .port_failure_cause ('0),
    .port_source_held  ('0),
    .cable_clock_present (2'b00),
    .system_pll_locked (1'b1),
    .deskew_pll_locked (1'b1),
    .bridge_clock_present (1'b1),
    .frequency_valid   (1'b0),
    .cable_frequency   ('0),
    .bridge_frequency  ('0),
    .lane_figures      ('0),
    .source_select     (),
    .source_profile    (),
    .source_count      (),
    .source_seed       (),
    .source_divider    (),
    .source_base       (),
    .source_acknowledge (2'b00),
    .sram_test_start   (),
    .sram_test_background (),
    .sram_test_words   (),
    .sram_result_answers ('0),
    .sram_result_refused (1'b0),
    .sram_result_busy  (1'b0),
    .sram_result_passed (1'b0),
    .sram_result_failed (1'b0),
    .sram_result_aborted (1'b0),
    .sram_result_background (2'b00),
    .sram_result_errors ('0),
    .sram_result_device (1'b0),
    .sram_result_address ('0),
    .sram_result_element ('0),
    .sram_result_expected ('0),
    .sram_result_read  ('0),
    .sram_test_failed  (),
    .source_selected   ()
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

  // Answers and staging writes of the lone register file, sampled at the
  // edges that take them
  logic [31:0] solo_answers [$];
  mask_write_t solo_writes [$];
  int          solo_mask_checks = 0;

  always @(posedge reg_clk) begin
    if (!solo_reset && solo_response_valid)
      solo_answers.push_back(solo_response_data);
    if (solo_write_enable)
      solo_writes.push_back('{solo_write_port, solo_write_copy, solo_write_word, solo_write_data});
  end

  // Called just after a rising edge, returns just after the edge that took
  // the command, so calls follow each other without a gap.
  task automatic solo_command(input logic write, input logic [15:0] address, input logic [31:0] data);
    solo_valid   = 1'b1;
    solo_write   = write;
    solo_address = address;
    solo_data    = data;
    @(negedge reg_clk);
    for (int waited = 0; !solo_take && waited < 8; waited++)
      @(negedge reg_clk);
    if (!solo_take)
      fail($sformatf("lone register file did not take the command to %h", address));
    @(posedge reg_clk);
    #0.5;
    solo_valid = 1'b0;
  endtask

  task automatic solo_read(input logic [15:0] address, output logic [31:0] value);
    solo_answers.delete();
    solo_command(1'b0, address, 32'h0);
    for (int waited = 0; solo_answers.size() == 0 && waited < 8; waited++) begin
      @(posedge reg_clk);
      #0.5;
    end
    value = '0;
    if (solo_answers.size() == 0)
      fail($sformatf("lone register file gave no answer from %h", address));
    else
      value = solo_answers.pop_front();
  endtask

  task automatic solo_expect(input logic [15:0] address, input logic [31:0] value,
                             input logic [31:0] known, input string label);
    logic [31:0] answer;
    solo_read(address, answer);
    if (((answer ^ value) & known) != 0)
      fail($sformatf("%s: %h reads %h, expected %h in bits %h", label, address, answer, value, known));
    solo_mask_checks++;
  endtask

  function automatic void solo_check_writes(input mask_write_t expected [$], input string label);
    if (solo_writes.size() != expected.size())
      fail($sformatf("%s: %0d writes on the write bus, expected %0d", label, solo_writes.size(),
                     expected.size()));
    else
      foreach (expected[i])
        if (solo_writes[i] != expected[i])
          fail($sformatf("%s: write %0d is port %0d copy %0d word %0d data %h, expected %0d %0d %0d %h",
                         label, i, solo_writes[i].port, solo_writes[i].copy, solo_writes[i].word,
                         solo_writes[i].data, expected[i].port, expected[i].copy, expected[i].word,
                         expected[i].data));
    solo_writes.delete();
    solo_mask_checks++;
  endfunction

  // The mask side cycle by cycle, with the acknowledge driven directly
  task automatic solo_masks();
    logic [1:0][1:0] selection;
    logic [31:0]     data;
    logic [31:0]     answer;
    mask_write_t     expected [$];
    int              reads;

    // All-domain reset
    @(posedge reg_clk);
    #0.5;
    solo_reset       = 1'b1;
    solo_mask_reset  = 1'b1;
    solo_acknowledge = '0;
    repeat (2) @(posedge reg_clk);
    #0.5;
    solo_mask_reset = 1'b0;
    @(posedge reg_clk);
    #0.5;

    // A staging write in the first cycle after the reset, registered onto
    // the bus in the next cycle and held there for one cycle only
    solo_writes.delete();
    data         = next_mask_data();
    solo_reset   = 1'b0;
    solo_valid   = 1'b1;
    solo_write   = 1'b1;
    solo_address = ADDRESS_MASK_STAGING + 16'(128 + 69);
    solo_data    = data;
    #0.5;
    if (!solo_take)
      fail("staging write not taken in the first cycle after the reset");
    if (solo_write_enable)
      fail("write bus follows a staging write in the cycle that takes it");
    @(posedge reg_clk);
    #0.5;
    solo_valid   = 1'b0;
    solo_address = ADDRESS_MASK_STAGING + 16'(5);
    solo_data    = ~data;
    #0.5;
    if (!solo_write_enable ||
        {solo_write_port, solo_write_copy, solo_write_word, solo_write_data} != {2'b11, 7'd69, data})
      fail($sformatf("write bus %b port %0d copy %0d word %0d data %h after a first-cycle write",
                     solo_write_enable, solo_write_port, solo_write_copy, solo_write_word,
                     solo_write_data));
    @(posedge reg_clk);
    #0.5;
    if (solo_write_enable)
      fail("write bus held for a second cycle");
    expected = '{'{1'b1, 1'b1, 7'd69, data}};
    solo_check_writes(expected, "first-cycle staging write");
    solo_expect(ADDRESS_MASK_STAGED + 16'h10, 32'd1, '1, "first-cycle staging write counted");
    solo_expect(ADDRESS_MASK_STAGED, 32'd0, '1, "port 0 count");
    solo_expect(ADDRESS_STATUS, 32'h0, 32'h003F_0000, "mask bits after the all-domain reset");
    if (solo_selection != '0)
      fail($sformatf("selection %b after the all-domain reset", solo_selection));

    // 128 words back to back, each on the bus once and in order
    expected = {};
    for (int word = 0; word < 128; word++) begin
      data = next_mask_data();
      expected.push_back('{1'b0, 1'b1, 7'(word), data});
      solo_command(1'b1, ADDRESS_MASK_STAGING + 16'(word), data);
    end
    @(posedge reg_clk);
    #0.5;
    solo_check_writes(expected, "back-to-back staging writes");
    solo_expect(ADDRESS_MASK_STAGED, 32'd128, '1, "port 0 complete");

    // An apply steps the selection flops at once or one edge later
    solo_command(1'b1, ADDRESS_MASK_CONTROL, 32'h1);
    for (int waited = 0; solo_selection[0] != 2'b01 && waited < 2; waited++) begin
      @(posedge reg_clk);
      #0.5;
    end
    if (solo_selection != {2'b00, 2'b01})
      fail($sformatf("selection %b after the first apply of port 0", solo_selection));
    solo_expect(ADDRESS_STATUS, 32'h0001_0000, 32'h000F_0000, "apply taken");
    solo_expect(ADDRESS_MASK_STAGED, 32'd0, '1, "map cleared by the apply");

    // Refused while busy
    solo_command(1'b1, ADDRESS_MASK_STAGING + 16'd3, next_mask_data());
    repeat (2) @(posedge reg_clk);
    #0.5;
    expected = {};
    solo_check_writes(expected, "staging write while busy");
    solo_expect(ADDRESS_STATUS, 32'h0005_0000, 32'h000F_0000, "staging write while busy refused");
    solo_expect(ADDRESS_MASK_STAGED, 32'd0, '1, "refused write not counted");

    // A reg reset alone keeps the selection and busy
    selection = solo_selection;
    solo_reset = 1'b1;
    repeat (3) begin
      @(posedge reg_clk);
      #0.5;
      if (solo_selection != selection)
        fail($sformatf("selection %b during a reg reset, was %b", solo_selection, selection));
    end
    solo_writes.delete();
    data         = next_mask_data();
    solo_reset   = 1'b0;
    solo_valid   = 1'b1;
    solo_write   = 1'b1;
    solo_address = ADDRESS_MASK_STAGING + 16'(128 + 127);
    solo_data    = data;
    #0.5;
    if (!solo_take)
      fail("staging write not taken in the first cycle after a reg reset");
    @(posedge reg_clk);
    #0.5;
    solo_valid = 1'b0;
    @(posedge reg_clk);
    #0.5;
    expected = '{'{1'b1, 1'b1, 7'd127, data}};
    solo_check_writes(expected, "staging write in the first cycle after a reg reset");
    if (solo_selection != selection)
      fail($sformatf("selection %b after a reg reset, was %b", solo_selection, selection));
    solo_expect(ADDRESS_STATUS, 32'h0001_0000, 32'h000F_0000, "reg reset keeps busy, clears the error");
    solo_expect(ADDRESS_MASK_STAGED, 32'd0, '1, "port 0 count after a reg reset");
    solo_expect(ADDRESS_MASK_STAGED + 16'h10, 32'd1, '1, "port 1 count after a reg reset");

    // Busy ends when the acknowledge matches the selection, not when it moves
    solo_acknowledge[0] = 2'b11;
    repeat (6)
      solo_expect(ADDRESS_STATUS, 32'h0001_0000, 32'h0001_0000, "busy with acknowledge 11, selection 01");
    solo_acknowledge[0] = 2'b01;
    reads = 0;
    do begin
      solo_read(ADDRESS_STATUS, answer);
      reads++;
    end while (answer[16] && reads < 8);
    if (reads > 3)
      fail($sformatf("busy cleared only at the %0d-th read after the acknowledge matched", reads));
    solo_expect(ADDRESS_STATUS, 32'h0010_0000, 32'h003F_0000, "switched, mask in force");

    // The all-domain reset returns the selection to 00
    solo_reset      = 1'b1;
    solo_mask_reset = 1'b1;
    repeat (2) @(posedge reg_clk);
    #0.5;
    solo_acknowledge = '0;
    if (solo_selection != '0)
      fail($sformatf("selection %b in the all-domain reset", solo_selection));
    solo_reset      = 1'b0;
    solo_mask_reset = 1'b0;
    @(posedge reg_clk);
    #0.5;
    solo_expect(ADDRESS_STATUS, 32'h0, 32'h003F_0000, "mask bits after the second all-domain reset");
  endtask

  // SCENARIO
  // Engine state 2 is BODY, the page words from the drain
  task automatic wait_page_midway();
    do @(posedge bridge_clk);
    while (!(dut.upload_engine.state == 3'd2 && dut.upload_engine.page &&
             dut.upload_engine.payload_count > 40 &&
             dut.upload_engine.payload_count - dut.upload_engine.payload_left > 12));
  endtask

  task automatic static_reads();
    host_read(ADDRESS_ID, 32'h5754_5531);
    host_read(ADDRESS_VERSION, VERSION);
    host_read(16'h010, port_frames[0]);
    host_read(16'h021, port_check_errors[1]);
    host_read(16'h012, port_link_losses[0]);
    host_read(16'h023, port_stall_us[1]);
    host_read(16'h014, port_last_cycle[0][31:0]);
    host_read(ADDRESS_RING_SENT, 0, 0);
  endtask

  // TEST BURSTS
  task automatic test_control(input int count);
    host_write(ADDRESS_TEST_CONTROL, 32'(count));
    if (count > 0)
      test_starts.push_back(count);
  endtask

  // Waits until the host holds packet first_count - 1 or later of the last
  // burst written
  task automatic wait_tests(input int first_count, input string label);
    int waited = 0;
    while (!(test_starts.size() == 0 && test_received >= first_count) && waited < 2000) begin
      #100;
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: %0d TEST packets received, %0d awaited", label, test_received,
                     first_count));
  endtask

  // The host holds the whole burst, and the running level has fallen on both
  // sides of the crossing.
  task automatic wait_test_burst(input int count, input string label);
    int waited = 0;
    while (!(test_starts.size() == 0 && test_size == count && test_received == count) &&
           waited < 8000) begin
      #100;
      waited++;
    end
    if (waited >= 8000)
      fail($sformatf("%s: %0d of %0d TEST packets received", label, test_received, count));
    repeat (4) @(posedge reg_clk);
    if (dut.burst_running || dut.test_crossing.running)
      fail($sformatf("%s: burst still shown running (bridge %b, reg %b)", label, dut.burst_running,
                     dut.test_crossing.running));
  endtask

  task automatic check_running(input string label);
    if (!dut.burst_running || !dut.test_crossing.running)
      fail($sformatf("%s: burst not shown running (bridge %b, reg %b)", label, dut.burst_running,
                     dut.test_crossing.running));
    running_checks++;
  endtask

  int          running_checks = 0;
  int          test_bursts_checked = 0;
  logic [31:0] command_errors_before;
  int          free_lowest = 16;
  bit          watch_free  = 1'b0;

  always @(posedge bridge_clk)
    if (watch_free && int'(dut.command_fifo.write_free) < free_lowest && !dut.link_reset_bridge)
      free_lowest = int'(dut.command_fifo.write_free);

  task automatic read_command_errors(output logic [31:0] value);
    host_read(ADDRESS_COMMAND_ERRORS, 32'h0, 32'h0);
    wait_answers();
    value = last_response;
  endtask

  // Words in random order through the pins: commands, lone first words,
  // stray data words and junk. The rule gives every answer, and a word that
  // would complete a pair that was not sent as a command is drawn again.
  int misaligned_errors = 0;

  task automatic misaligned_words(input int items, inout logic [31:0] scratch);
    rule_t rule = '{1'b0, 32'h0};
    for (int item = 0; item < items; item++) begin
      logic [31:0] words [$];
      int          kind;
      bit          clean;
      do begin
        automatic logic [31:0] data    = $urandom;
        automatic logic [15:0] address = $urandom_range(2) == 2 ? ADDRESS_SCRATCH :
                                         16'($urandom_range(1));
        automatic rule_t       trial   = rule;
        kind  = $urandom_range(4);
        words = {};
        case (kind)
          0: words = '{command_word(4'd2, address, data), data};
          1: words = '{command_word(4'd1, ADDRESS_SCRATCH, data), data};
          2: words = '{command_word(4'd2, address, data)};
          3: words = '{data};
          default: words = '{junk_word()};
        endcase
        clean = 1'b1;
        foreach (words[w]) begin
          bit          error;
          logic [31:0] first;
          bit          paired;
          rule_t       next;
          paired = rule_push(trial, words[w], next, error, first);
          trial  = next;
          if (paired && !error && !(kind <= 1 && w == 1))
            clean = 1'b0;
        end
      end while (!clean);

      foreach (words[w]) begin
        bit          error;
        logic [31:0] first;
        bit          paired;
        rule_t       next;
        paired = rule_push(rule, words[w], next, error, first);
        rule   = next;
        if (paired) begin
          if (error) begin
            expect_t entry;
            entry.value    = first;
            entry.error    = 1;
            entry.may_lose = 0;
            expected.push_back(entry);
            misaligned_errors++;
          end else if (kind == 1)
            scratch = words[1];
          else begin
            expect_t entry;
            entry.address  = first[11:0];
            entry.value    = first[11:0] == ADDRESS_SCRATCH ? scratch :
                             first[11:0] == ADDRESS_VERSION ? VERSION : 32'h5754_5531;
            entry.mask     = '1;
            entry.error    = 0;
            entry.may_lose = 0;
            expected.push_back(entry);
          end
        end
        bridge.push_word(words[w]);
      end
    end

    // A word still held is answered once the junk word behind it arrives,
    // and the junk word itself once the next command's first word does.
    if (rule.holding) begin
      automatic logic [31:0] junk = junk_word();
      if (command_passes(rule.held, junk))
        fail("testbench: junk word completes a command");
      expected.push_back('{16'h0, rule.held, '1, 0, 1});
      misaligned_errors++;
      host_rejected(junk);
      misaligned_errors++;
    end
  endtask

  // RESTART DURING A BRIDGE CLOCK STOP
  // With slot 0 or above the stop begins as the engine is about to take the
  // event in that FIFO slot, which the core side's first writes after a
  // reset go to. With slot -1 the host stalls first, so the engine waits
  // inside a packet with the FIFO full.
  task automatic restart_in_stop(input int slot, input int stop_ns, input int reset_ns,
                                 input int new_events);
    int     truncated = bad_packets + skipped_words;
    int     taken;
    int     first_new;
    int     next_new;
    int     old_after = 0;
    longint deadline  = $time + 50000;

    $display("%0t stop of %0d ns, core reset at %0d ns, %0d new events, %s", $time, stop_ns,
             reset_ns, new_events, slot >= 0 ? $sformatf("engine at slot %0d", slot) :
             "host stalled");

    // Events waiting in the FIFO
    event_eager = 1'b1;
    if (slot >= 0) begin
      bridge.rate_numerator = 16;
      #2000;
      do begin
        @(posedge bridge_clk);
        #0.1;
      end while (!(dut.upload_engine.choose && dut.queued_event_valid &&
                   !dut.queued_response_valid && dut.event_fifo.read_count[3:0] == 4'(slot)) &&
                 $time < deadline);
    end else begin
      bridge.rate_numerator = 0;
      do #100;
      while (!(bridge.txe_n && event_free == 0) && $time < deadline);
    end
    if ($time >= deadline)
      fail($sformatf("testbench: no stop point found for slot %0d", slot));

    fork
      bridge.clock_stop(real'(stop_ns));
    join_none
    wait (!bridge.running);
    taken         = fifo_taken;
    stop_arrivals = {};
    stop_watch    = 1'b1;

    // Core reset on a core_clk edge for nine cycles, as from RESTART
    #(reset_ns);
    @(posedge core_clk);
    #0.1 core_kill = 1'b1;
    first_new   = events_pushed;
    event_limit = first_new + new_events;
    for (int i = 0; i < first_new; i++)
      if (!event_seen[i])
        event_lossy[i] = 1;
    repeat (7) @(posedge core_clk);
    #0.1 core_kill = 1'b0;

    wait (bridge.running);
    if (events_pushed != first_new)
      fail($sformatf("%0d new events taken by the FIFO before the clock ran again",
                     events_pushed - first_new));

    // Host takes every word until the new events are in
    bridge.rate_numerator = 16;
    deadline = $time + 50000;
    while (!(events_pushed == event_limit && event_arrivals[event_limit - 1] != 0) &&
           $time < deadline)
      #500;
    #2000;
    stop_watch  = 1'b0;
    event_eager = 1'b0;
    event_limit = EVENTS;

    // Events taken from the FIFO after the stop began, old ones first and new
    // ones in order. Events that the engine held at the stop are left out.
    next_new = first_new;
    foreach (stop_arrivals[i]) begin
      automatic int serial = stop_arrivals[i];
      if (serial <= taken)
        continue;
      if (serial < first_new) begin
        old_after++;
        if (next_new != first_new)
          fail($sformatf("event %0d from before the RESTART sent after new event %0d", serial,
                         next_new - 1));
      end else begin
        if (serial != next_new)
          fail($sformatf("new event %0d sent where %0d was due", serial, next_new));
        next_new = serial + 1;
      end
    end
    if (old_after > 2)
      fail($sformatf("%0d events from before the RESTART left the FIFO after the stop",
                     old_after));
    if (next_new != first_new + new_events)
      fail($sformatf("new events %0d to %0d due, in order at the host up to %0d", first_new,
                     first_new + new_events - 1, next_new - 1));
    for (int serial = first_new; serial < first_new + new_events; serial++)
      if (event_arrivals[serial] != 1)
        fail($sformatf("new event %0d sent %0d times", serial, event_arrivals[serial]));
    if (bad_packets + skipped_words != truncated)
      fail($sformatf("%0d bad or skipped words after the stop",
                     bad_packets + skipped_words - truncated));
    $display("%0t %0d events from before the RESTART after the stop, %0d new", $time, old_after,
             next_new - first_new);
  endtask

  int          truncated_before;
  int          pages_before;
  bit          host_partial;
  int          first_oe_delay;
  logic [15:0] unmapped [13] = '{16'h009, 16'h00F, 16'h017, 16'h01F, 16'h027, 16'h030, 16'h0FF,
                                 16'h200, 16'hC10, 16'h900, 16'h802, 16'hF00, 16'hFFF};
  int          repeated_words [6] = '{0, 1, 1, 127, 0, 100};
  logic [15:0] beside_window [10] = '{16'h009, 16'h018, 16'h017, 16'h027, 16'h0FF, 16'h200,
                                      16'h280, 16'h900, 16'h980, 16'hF00};
  logic [15:0] read_zero [5] = '{ADDRESS_MASK_CONTROL, 16'h100, 16'h17F, 16'h180, 16'h1FF};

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
    solo_masks();

    // REGISTER MAP
    $display("%0t register map", $time);
    host_read(ADDRESS_ID, 32'h5754_5531);
    host_read(ADDRESS_VERSION, VERSION);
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
    foreach (read_zero[i])
      host_read(read_zero[i], 32'h0);
    check_masks("after the all-domain reset");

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

    // A failed pair rejects its first word alone, and its second word is
    // taken as the next first word. Here a stray word, a command with a
    // good check and op 3, and that command's data word are rejected in
    // turn, and a word with partial byte enables is dropped unseen.
    host_rejected(32'h1234_5678);
    host_rejected(command_word(4'd3, ADDRESS_VERSION, 32'h0));
    host_rejected(32'h0);
    bridge.push_word(command_word(4'd2, ADDRESS_VERSION, 32'h0), 4'h7);
    host_read(ADDRESS_VERSION, VERSION);
    wait_answers();
    if (dropped_command_words != 16'd3)
      fail($sformatf("%0d dropped command words, expected 3", dropped_command_words));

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
    // Port 1's staging words go out with the reset about 1 us behind them,
    // so the first are executed and the rest are lost in the chip or FIFO.
    stage_lossy = 1'b1;
    stage_port(1, 128, 0);
    repeat (60) @(posedge reg_clk);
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

    // The bridge reset clears both written maps, since it may have lost a
    // word written again, so the apply is refused.
    stage_lossy = 1'b0;
    $display("%0t %0d of 128 staging words of port 1 written before the bridge reset", $time,
             $countones(staged[1]));
    if ($countones(staged[1]) == 0)
      fail("no staging write reached the write bus before the bridge reset");
    staged[0] = '0;
    staged[1] = '0;
    check_masks("staging writes cut by a bridge reset");
    if (mask_writes_lost == 0)
      fail("no staging write was lost in the bridge reset");
    else begin
      mask_control(32'h0000_0002);
      check_masks("apply after staging words lost in a bridge reset");
      mask_control(32'h0000_0200);
    end

    // Write rate with the ring backlog and a host that takes every word. Each
    // short page or event costs a few idle cycles, and over 400 cycles their
    // number swings too much, so the window is 1,200 cycles.
    bridge.rate_numerator     = 16;
    bridge.rxf_gap_percent    = 0;
    bridge.txe_stall_permille = 0;
    drain_gaps                = 0;
    #2000;
    begin
      automatic longint written = bridge.words_written;
      automatic int     backlog = int'(ring_written - ring_send);
      #12000;
      written = bridge.words_written - written;
      $display("%0t %0d words written in 1200 cycles with %0d pages waiting", $time, written,
               backlog);
      if (backlog < 4 || written < 1080)
        fail($sformatf("write rate %0d words in 1200 cycles, %0d pages waiting", written,
                       backlog));
    end

    // Commands in the middle of long write runs
    for (int i = 0; i < 20; i++) begin
      host_read(ADDRESS_VERSION, VERSION);
      #300;
    end
    wait_answers();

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

    // TEST BURSTS
    // The burst is written with the ring backlog still waiting, so its
    // packets go only in the gaps between pages, events and answers. The
    // drain has no gaps here, so a page that waits shows drain_valid.
    $display("%0t TEST bursts behind pages, events and answers", $time);
    bridge.rate_numerator     = 11;
    bridge.rxf_gap_percent    = 30;
    bridge.txe_stall_permille = 60;
    test_control(400);
    for (int round = 0; round < 10; round++) begin
      static_reads();
      #(2000 + $urandom_range(2000));
    end
    wait_tests(60, "burst of 400");
    check_running("burst of 400");
    host_read(ADDRESS_TEST_CONTROL, 32'h8000_0190);
    if (ring_send >= ring_written)
      $display("%0t the ring backlog had drained when the burst reached packet 60", $time);
    wait_test_burst(400, "burst of 400 behind traffic");
    host_read(ADDRESS_TEST_CONTROL, 32'h0000_0190);
    wait_answers();
    test_bursts_checked++;

    // A write during a burst lets the packet in progress finish, and the new
    // burst follows it from 0.
    truncated_before = bad_packets + skipped_words;
    test_control(300);
    wait_tests(40, "burst of 300");
    test_control(25);
    wait_test_burst(25, "burst of 25 replacing one of 300");
    if (bad_packets + skipped_words != truncated_before)
      fail("a TEST_CONTROL write during a burst cut a packet");
    test_bursts_checked++;

    // A write of 0 ends the burst after at most the packet in progress.
    test_control(100000);
    wait_tests(30, "burst of 100000");
    check_running("burst of 100000");
    test_control(0);
    begin
      automatic int waited = 0;
      automatic int engine_before;
      while (dut.burst_running && waited < 5000) begin
        #10;
        waited += 10;
      end
      if (dut.burst_running)
        fail("a write of 0 did not end the burst");
      engine_before = engine_tests;
      #5000;
      if (engine_tests != engine_before)
        fail("TEST packets after the burst ended");
    end
    wait_answers();
    if (test_received >= 100000 || bad_packets + skipped_words != truncated_before)
      fail($sformatf("burst ended by a write of 0: %0d packets, %0d bad or skipped words",
                     test_received, bad_packets + skipped_words - truncated_before));
    test_bursts_checked++;
    bridge.rate_numerator     = 11;
    bridge.rxf_gap_percent    = 30;
    bridge.txe_stall_permille = 60;
    drain_gaps                = 1;

    // REG RESET ALONE IN MID-TRAFFIC
    $display("%0t reg reset alone", $time);
    host_write(ADDRESS_CONTROL, 32'h2);
    host_read(ADDRESS_CONTROL, 32'h2);
    wait_answers();

    // Port 0's apply stays busy through the reset, and both ports have
    // staged words and an error bit.
    pass_hold[0] = 1'b1;
    stage_port(0, 128);
    mask_control(32'h0000_0001);
    stage_word(0, 9, next_mask_data());
    stage_port(1, 10, 0);
    mask_control(32'h0000_0002);
    check_masks("before the reg reset");

    truncated_before = bad_packets + skipped_words;
    test_control(150);
    wait_tests(10, "burst of 150");
    for (int i = 0; i < 4; i++)
      static_reads();
    #300;
    reg_reset_phase = 1'b1;
    reg_kill = 1'b1;
    mark_lossy(0);
    // Staging writes wait in the chip and are executed after the reset.
    reg_reset_masks();
    for (int word = 100; word < 104; word++)
      stage_word(1, word, next_mask_data());
    #300;
    reg_kill = 1'b0;
    @(negedge reg_reset);
    // A reg reset neither starts nor ends a burst, and TEST_CONTROL reads 0.
    repeat (4) @(posedge reg_clk);
    if (dut.burst_running)
      check_running("burst through a reg reset");
    else
      fail("the burst of 150 ended before the reg reset did");
    #1000 reg_reset_phase = 1'b0;
    host_read(ADDRESS_CONTROL, 32'h3);
    host_read(ADDRESS_TEST_CONTROL, 32'h0, 32'h00FF_FFFF);
    wait_answers();
    wait_test_burst(150, "burst of 150 through a reg reset");
    test_bursts_checked++;
    check_masks("after the reg reset");
    end_pass(0);
    check_masks("pass ended after the reg reset");
    if (port_enable != 2'b11)
      fail($sformatf("port_enable %b after a reg reset", port_enable));
    if (bad_packets + skipped_words != truncated_before)
      fail("a reg reset disturbed the upstream packets");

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

    // RESTART DURING A BRIDGE CLOCK STOP
    // The clock stops for less than the watch's 2.06 us, so there is no
    // bridge reset, and the bridge side of the event FIFO takes the core
    // reset only when the clock runs again. Each stop has its own core reset
    // point and number of new events.
    $display("%0t RESTART during a bridge clock stop", $time);
    bridge.txe_stall_permille = 0;
    bridge.rxf_gap_percent    = 0;
    restart_in_stop(0, 1500, 100, 1);
    restart_in_stop(1, 1900, 900, 3);
    restart_in_stop(2, 600, 350, 4);
    restart_in_stop(5, 1900, 1500, 8);
    restart_in_stop(-1, 1900, 200, 20);
    restart_in_stop(0, 1000, 950, 2);
    bridge.rate_numerator     = 11;
    bridge.rxf_gap_percent    = 30;
    bridge.txe_stall_permille = 60;

    // MASKS
    $display("%0t masks", $time);
    foreach (repeated_words[i])
      stage_word(1, repeated_words[i], next_mask_data());
    foreach (beside_window[i])
      host_write(beside_window[i], next_mask_data());
    host_write(ADDRESS_MASK_STAGED, 32'h80);
    host_write(ADDRESS_MASK_STAGED + 16'h10, 32'hFF);
    host_write(ADDRESS_MASK_CONTROL, 32'hFFFF_FCFC);
    for (int address = 'h100; address < 'h200; address++)
      host_read(16'(address), 32'h0);
    check_masks("distinct words, other addresses and the whole window read");

    // Refusals and clears
    mask_control(32'h0000_0001);
    check_masks("apply with no words staged");
    mask_control(32'h0000_0101);
    check_masks("clear and refused apply in one write");
    mask_control(32'h0000_0200);
    check_masks("clear of the other port");
    mask_control(32'h0000_0100);
    check_masks("clear");
    mask_control(32'h0000_0002);
    check_masks("apply of port 1 with a few words");

    // Busy port 0 refuses, port 1 goes on
    stage_port(0, 128);
    stage_port(1, 60);
    pass_hold[0] = 1'b1;
    mask_control(32'h0000_0001);
    check_masks("apply of port 0");
    stage_word(0, 5, next_mask_data());
    mask_control(32'h0000_0001);
    stage_missing(1);
    check_masks("refused on the busy port, taken on the other");
    pass_hold[1] = 1'b1;
    mask_control(32'h0000_0202);
    check_masks("clear and apply of port 1 in one write");
    end_pass(1);
    check_masks("port 1 switched with port 0 busy");
    end_pass(0);
    check_masks("port 0 switched, error kept");

    // An incomplete map is kept, so the last word completes it
    stage_port(0, 127);
    pass_hold[0] = 1'b1;
    mask_control(32'h0000_0101);
    check_masks("apply with 127 words");
    stage_missing(0);
    mask_control(32'h0000_0101);
    check_masks("apply once the last word is written");
    mask_control(32'h0000_0002);
    stage_port(1, 128);
    pass_hold[1] = 1'b1;
    mask_control(32'h0000_0002);
    check_masks("error kept through an accepted apply");
    end_pass(0);
    end_pass(1);
    check_masks("both switched");

    // Both ports in one write
    stage_port(0, 128);
    stage_port(1, 128);
    pass_hold = 2'b11;
    mask_control(32'h0000_0303);
    check_masks("apply of both ports in one write");
    end_pass(1);
    check_masks("port 1 switched alone");
    end_pass(0);
    stage_port(0, 128);
    stage_port(1, 50);
    pass_hold[0] = 1'b1;
    mask_control(32'h0000_0003);
    check_masks("apply of both ports with port 1 incomplete");
    end_pass(0, 0);
    mask_control(32'h0000_0300);
    check_masks("last switch");

    // BRIDGE RESET DURING A TEST BURST (R57)
    // The chip drops its buffers, so no packet of the old burst reaches the
    // host afterwards, and none leaves the engine.
    $display("%0t bridge reset during a TEST burst", $time);
    host_acks = 1'b0;
    test_control(100000);
    wait_tests(40, "burst of 100000");
    check_running("burst before the bridge reset");
    fork
      bridge.usb_reset(2000.0);
      begin
        #100;
        bridge_kill = 1'b1;
        mark_lossy(1);
        repeat (4) @(posedge reg_clk);
        test_starts = {};
        test_next   = -1;
        wait (bridge.running);
        #25;
        bridge_kill = 1'b0;
      end
    join
    @(negedge bridge_reset);
    repeat (4) @(posedge reg_clk);
    if (dut.burst_running || dut.test_crossing.running)
      fail("burst shown running after the bridge reset");
    host_read(ADDRESS_TEST_CONTROL, 32'(100000));
    begin
      automatic int engine_before = engine_tests;
      automatic int host_before   = good_tests;
      #5000;
      if (engine_tests != engine_before || good_tests != host_before)
        fail("TEST packets after the bridge reset ended the burst");
    end
    test_bursts_checked++;

    // A write just after the reset starts a burst numbered from 0
    test_control(30);
    wait_test_burst(30, "burst of 30 after the bridge reset");
    wait_answers();
    test_bursts_checked++;

    // STALE DATA WORD AFTER A BRIDGE RESET (R45)
    // The reset falls after the first word of a SCRATCH write has been read,
    // with its data word 0x5A10_0002 still in the chip. The data word is
    // then a first word, refused and counted, and the next command is
    // executed whole.
    $display("%0t stale data word after a bridge reset", $time);
    bridge.rxf_gap_percent = 0;
    host_write(ADDRESS_SCRATCH, 32'h0BAD_F00D);
    read_command_errors(command_errors_before);
    begin
      automatic logic [31:0] first  = command_word(4'd1, ADDRESS_SCRATCH, 32'h5A10_0002);
      automatic int          waited = 0;
      bridge.push_word(first);
      while (!(dut.command_parser.held_valid && dut.command_parser.last_word == first) &&
             waited < 1000) begin
        @(posedge bridge_clk);
        waited++;
      end
      if (waited >= 1000)
        fail("the first word of the interrupted command was never held");
      bridge_kill = 1'b1;
      mark_lossy(1);
      host_rejected(32'h5A10_0002);
      #300;
      bridge_kill = 1'b0;
      @(negedge bridge_reset);
      host_write(ADDRESS_SCRATCH, 32'hC0DE_0045);
      host_read(ADDRESS_SCRATCH, 32'hC0DE_0045);
      host_read(ADDRESS_COMMAND_ERRORS, command_errors_before + 32'd1);
      wait_answers();
    end

    // FAILING WORDS BEHIND A FULL RESPONSE FIFO (R50)
    // With the host stalled the answers back up into the register file, and
    // then every junk word is an entry of its own. The read room must stop
    // rd_n before the command FIFO overflows, and every word is answered.
    $display("%0t failing words behind a full response FIFO", $time);
    read_command_errors(command_errors_before);
    bridge.rate_numerator = 0;
    #15000;
    free_lowest = 16;
    watch_free  = 1'b1;
    for (int i = 0; i < 3; i++)
      static_reads();
    for (int i = 0; i < 100; i++) begin
      host_rejected(junk_word());
      if (i % 25 == 24)
        host_read(ADDRESS_VERSION, VERSION);
    end
    #20000;
    if (free_lowest > 2)
      fail($sformatf("command FIFO not filled by the failing words, %0d free at the least",
                     free_lowest));
    $display("%0t %0d free command FIFO entries at the least behind the full response FIFO", $time,
             free_lowest);
    watch_free            = 1'b0;
    bridge.rate_numerator = 11;
    wait_answers(200000);
    host_read(ADDRESS_COMMAND_ERRORS, command_errors_before + 32'd100);
    wait_answers();

    // MISALIGNED WORDS
    $display("%0t misaligned words", $time);
    read_command_errors(command_errors_before);
    bridge.rxf_gap_percent = 30;
    misaligned_errors      = 0;
    begin
      automatic logic [31:0] scratch = 32'hC0DE_0045;
      misaligned_words(300, scratch);
      host_read(ADDRESS_SCRATCH, scratch);
    end
    wait_answers(200000);
    host_read(ADDRESS_COMMAND_ERRORS, command_errors_before + 32'(misaligned_errors));
    wait_answers();
    $display("%0t %0d of the misaligned words answered by ERROR packets", $time,
             misaligned_errors);
    host_acks = 1'b1;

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
    int dpi_errors;
    int dpi_tests;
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
    if (mask_checks < 25 || solo_mask_checks < 23)
      fail($sformatf("only %0d mask checks and %0d on the lone register file ran", mask_checks,
                     solo_mask_checks));
    for (int port = 0; port < 2; port++)
      if (selection_steps[port] != applies_taken[port])
        fail($sformatf("port %0d selection stepped %0d times for %0d applies taken", port,
                       selection_steps[port], applies_taken[port]));
    if (mask_writes_due.size() != 0)
      fail($sformatf("%0d staging writes never reached the write bus", mask_writes_due.size()));
    if (test_bursts_checked < 6 || running_checks < 4 || priority_checks == 0)
      fail($sformatf("only %0d TEST bursts, %0d running checks and %0d priority checks ran",
                     test_bursts_checked, running_checks, priority_checks));
    if (!parser_done)
      fail("the lone parser did not finish its words");
    for (int round = 0; round < PARSER_SWEEPS; round++)
      if (sweep_passes[round] != 1)
        fail($sformatf("sweep %0d: %0d of 65536 lower halves passed, expected 1", round,
                       sweep_passes[round]));

    bridge_tb_dpi_counts(dpi_pages, dpi_registers, dpi_events, dpi_errors, dpi_tests, dpi_bad);
    if (dpi_pages != good_pages || dpi_registers != good_registers || dpi_events != good_events ||
        dpi_errors != good_errors || dpi_tests != good_tests)
      fail($sformatf("zlib parser counted %0d/%0d/%0d/%0d/%0d packets, host %0d/%0d/%0d/%0d/%0d",
                     dpi_pages, dpi_registers, dpi_events, dpi_errors, dpi_tests, good_pages,
                     good_registers, good_events, good_errors, good_tests));

    $display("pages %0d (%0d duplicates, %0d rewound), registers %0d, errors %0d, events %0d of %0d pushed",
             good_pages, page_duplicates, pages_rewound, good_registers, good_errors, good_events,
             events_pushed);
    $display("bad packets %0d, skipped words %0d, answers lost in resets %0d", bad_packets,
             skipped_words, responses_lost);
    $display("TEST packets %0d at the host, %0d from the engine, %0d bursts checked, %0d priority checks",
             good_tests, engine_tests, test_bursts_checked, priority_checks);
    $display("lone parser: %0d entries, %0d passed, sweeps passed %0d and %0d of 65536",
             parser_entries, parser_passes, sweep_passes[0], sweep_passes[1]);
    $display("words written %0d, refused %0d, delivered %0d, dropped by the chip %0d, read %0d",
             bridge.words_written, bridge.words_refused, bridge.words_delivered,
             bridge.words_dropped, bridge.words_read);
    $display("first-cycle checks %0d, longest write run with a command waiting %0d words",
             first_cycle_checks, longest_wait);
    $display("masks: %0d staging writes on the bus, %0d lost in the bridge reset, %0d refused",
             mask_writes_seen, mask_writes_lost, mask_refusals);
    $display("masks: applies taken %0d and %0d, %0d checks, %0d on the lone register file",
             applies_taken[0], applies_taken[1], mask_checks, solo_mask_checks);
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
