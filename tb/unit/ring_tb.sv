// Developer testbench of the page ring with two ZBT models at one corner of the SRAM timing budget.
`timescale 1ps / 1ps

module ring_tb;

  localparam int          SLOTS        = 8192;
  localparam int          MAX_USED     = 8000;      // body bits, coded-format version 2
  localparam int          HEADER_WORDS = 6;
  localparam logic [31:0] NONE         = 32'hFFFF_FFFF;
  localparam real         WRITE_TARGET = 3.8;       // Gb/s
  localparam real         DRAIN_TARGET = 2.2;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s at %0t ps", message, $time);
    if (errors >= 20)
      $fatal(1, "ring_tb: too many errors");
  endtask

  // CLOCKS
  // The bridge clock wanders a little around 100 MHz and can be stopped
  logic sram_clk       = 1'b0;
  logic bridge_clk     = 1'b0;
  logic reg_clk        = 1'b0;
  int   bridge_half_ps = 5000;
  bit   bridge_stopped = 1'b0;

  always #3750 sram_clk = !sram_clk;
  always #10000 reg_clk = !reg_clk;

  initial forever begin
    #(bridge_half_ps * 1ps);
    if (!bridge_stopped)
      bridge_clk = !bridge_clk;
    if (($urandom % 32) == 0)
      bridge_half_ps = 4990 + int'($urandom % 21);
  end

  // DEVICE
  logic        all_reset    = 1'b1;
  logic        sram_reset   = 1'b1;
  logic        flush_reset  = 1'b1;
  logic        bridge_reset = 1'b1;
  logic        reg_reset    = 1'b1;

  logic        page_valid      = 1'b0;
  logic        page_ready;
  logic [7:0]  page_word_index = '0;
  logic [31:0] page_data       = '0;
  logic        page_last       = 1'b0;
  logic        ring_slot_free;

  logic        drain_valid;
  logic        drain_ready = 1'b0;
  logic [31:0] drain_data;
  logic        drain_first;
  logic        drain_last;
  logic [31:0] drain_packet_number;

  logic        ack_write = 1'b0;
  logic [31:0] ack_value = '0;
  logic [31:0] ring_written;
  logic [31:0] ring_sent;
  logic [31:0] ring_acknowledged;
  logic [31:0] ring_level;
  logic        ring_full;
  logic        ring_empty;

  logic        core_quiet           = 1'b1;
  logic        flush_idle           = 1'b1;
  logic        sram_test_start      = 1'b0;
  logic [1:0]  sram_test_background = '0;
  logic [20:0] sram_test_words      = '0;
  logic        sram_test_busy;
  logic        sram_test_passed;
  logic        sram_test_failed;
  logic        sram_test_aborted;
  logic        sram_test_refused;
  logic [7:0]  sram_test_answers;
  logic [1:0]  sram_test_tested_background;
  logic [31:0] sram_test_errors;
  logic        sram_test_device;
  logic [19:0] sram_test_address;
  logic [2:0]  sram_test_element;
  logic [35:0] sram_test_expected;
  logic [35:0] sram_test_read;
  logic        sram_test_running;

  logic [19:0] sram_address [2];
  logic        sram_adv_ld [2], sram_cen_n [2], sram_ce_n [2], sram_we_n [2], sram_oe_n [2];
  logic [3:0]  sram_bw_n [2];
  logic [35:0] sram_write_data [2];
  logic        sram_write_drive [2];
  logic [35:0] sram_read_data [2];

  page_ring dut (
    .sram_clk            (sram_clk),
    .sram_reset          (sram_reset),
    .flush_reset         (flush_reset),
    .all_reset           (all_reset),
    .page_valid          (page_valid),
    .page_ready          (page_ready),
    .page_word_index     (page_word_index),
    .page_data           (page_data),
    .page_last           (page_last),
    .ring_slot_free      (ring_slot_free),
    .bridge_clk          (bridge_clk),
    .bridge_reset        (bridge_reset),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_data          (drain_data),
    .drain_first         (drain_first),
    .drain_last          (drain_last),
    .drain_packet_number (drain_packet_number),
    .reg_clk             (reg_clk),
    .reg_reset           (reg_reset),
    .ack_write           (ack_write),
    .ack_value           (ack_value),
    .ring_written        (ring_written),
    .ring_sent           (ring_sent),
    .ring_acknowledged   (ring_acknowledged),
    .ring_level          (ring_level),
    .ring_full           (ring_full),
    .ring_empty          (ring_empty),
    .core_quiet                  (core_quiet),
    .flush_idle                  (flush_idle),
    .sram_test_start             (sram_test_start),
    .sram_test_background        (sram_test_background),
    .sram_test_words             (sram_test_words),
    .sram_test_busy              (sram_test_busy),
    .sram_test_passed            (sram_test_passed),
    .sram_test_failed            (sram_test_failed),
    .sram_test_aborted           (sram_test_aborted),
    .sram_test_refused           (sram_test_refused),
    .sram_test_answers           (sram_test_answers),
    .sram_test_tested_background (sram_test_tested_background),
    .sram_test_errors            (sram_test_errors),
    .sram_test_device            (sram_test_device),
    .sram_test_address           (sram_test_address),
    .sram_test_element           (sram_test_element),
    .sram_test_expected          (sram_test_expected),
    .sram_test_read              (sram_test_read),
    .sram_test_running           (sram_test_running),
    .sram0_address       (sram_address[0]),
    .sram0_adv_ld        (sram_adv_ld[0]),
    .sram0_cen_n         (sram_cen_n[0]),
    .sram0_ce_n          (sram_ce_n[0]),
    .sram0_we_n          (sram_we_n[0]),
    .sram0_oe_n          (sram_oe_n[0]),
    .sram0_bw_n          (sram_bw_n[0]),
    .sram0_write_data    (sram_write_data[0]),
    .sram0_write_drive   (sram_write_drive[0]),
    .sram0_read_data     (sram_read_data[0]),
    .sram1_address       (sram_address[1]),
    .sram1_adv_ld        (sram_adv_ld[1]),
    .sram1_cen_n         (sram_cen_n[1]),
    .sram1_ce_n          (sram_ce_n[1]),
    .sram1_we_n          (sram_we_n[1]),
    .sram1_oe_n          (sram_oe_n[1]),
    .sram1_bw_n          (sram_bw_n[1]),
    .sram1_write_data    (sram_write_data[1]),
    .sram1_write_drive   (sram_write_drive[1]),
    .sram1_read_data     (sram_read_data[1])
  );

  // BOARD
  wire        pad_clk [2];
  wire [19:0] pad_address [2];
  wire        pad_adv_ld [2], pad_cen_n [2], pad_ce_n [2], pad_we_n [2], pad_oe_n [2];
  wire [3:0]  pad_bw_n [2];
  wire [35:0] pad_data0;
  wire [35:0] pad_data1;

  sram_io io0 (
    .clk (sram_clk), .reset (sram_reset),
    .address (sram_address[0]), .adv_ld (sram_adv_ld[0]), .cen_n (sram_cen_n[0]),
    .ce_n (sram_ce_n[0]), .we_n (sram_we_n[0]), .oe_n (sram_oe_n[0]), .bw_n (sram_bw_n[0]),
    .write_data (sram_write_data[0]), .write_drive (sram_write_drive[0]),
    .read_data (sram_read_data[0]),
    .pad_clk (pad_clk[0]), .pad_address (pad_address[0]), .pad_adv_ld (pad_adv_ld[0]),
    .pad_cen_n (pad_cen_n[0]), .pad_ce_n (pad_ce_n[0]), .pad_we_n (pad_we_n[0]),
    .pad_oe_n (pad_oe_n[0]), .pad_bw_n (pad_bw_n[0]), .pad_data (pad_data0)
  );

  sram_io io1 (
    .clk (sram_clk), .reset (sram_reset),
    .address (sram_address[1]), .adv_ld (sram_adv_ld[1]), .cen_n (sram_cen_n[1]),
    .ce_n (sram_ce_n[1]), .we_n (sram_we_n[1]), .oe_n (sram_oe_n[1]), .bw_n (sram_bw_n[1]),
    .write_data (sram_write_data[1]), .write_drive (sram_write_drive[1]),
    .read_data (sram_read_data[1]),
    .pad_clk (pad_clk[1]), .pad_address (pad_address[1]), .pad_adv_ld (pad_adv_ld[1]),
    .pad_cen_n (pad_cen_n[1]), .pad_ce_n (pad_ce_n[1]), .pad_we_n (pad_we_n[1]),
    .pad_oe_n (pad_oe_n[1]), .pad_bw_n (pad_bw_n[1]), .pad_data (pad_data1)
  );

  zbt_sram #(.NAME ("sram0")) model0 (
    .clk (pad_clk[0]), .cen_n (pad_cen_n[0]), .ce_n (pad_ce_n[0]), .we_n (pad_we_n[0]),
    .adv_ld (pad_adv_ld[0]), .oe_n (pad_oe_n[0]), .bw_n (pad_bw_n[0]),
    .address (pad_address[0]), .dq (pad_data0),
    .host_drive (io0.gen_data[0].buffer.drive_enable)
  );

  zbt_sram #(.NAME ("sram1")) model1 (
    .clk (pad_clk[1]), .cen_n (pad_cen_n[1]), .ce_n (pad_ce_n[1]), .we_n (pad_we_n[1]),
    .adv_ld (pad_adv_ld[1]), .oe_n (pad_oe_n[1]), .bw_n (pad_bw_n[1]),
    .address (pad_address[1]), .dq (pad_data1),
    .host_drive (io1.gen_data[0].buffer.drive_enable)
  );

  // CORNERS
  // Figures of the SRAM timing budget in the interface specification, with
  // the flight time folded into the FPGA output and the SRAM output delays
  string corner;

  task automatic set_corner();
    if (!$value$plusargs("corner=%s", corner))
      corner = "max";
    if (corner == "min") begin
      ring_board::output_ps = 1500 + 300;
      foreach_model(1000 + 300, 1000 + 300, 1000 + 300, 3200 + 300);
    end else if (corner == "max") begin
      ring_board::output_ps = 4500 + 500;
      foreach_model(3200 + 500, 1000 + 500, 1000 + 500, 3200 + 500);
    end else
      $fatal(1, "unknown corner %s", corner);
    $display("corner %s: FPGA output %0d ps, SRAM output %0d ps, hold %0d ps",
             corner, ring_board::output_ps, model0.clock_to_output_ps, model0.output_hold_ps);
  endtask

  task automatic foreach_model(input longint to_output, input longint hold, input longint low_z, input longint high_z);
    model0.clock_to_output_ps = to_output;
    model0.output_hold_ps     = hold;
    model0.clock_to_low_z_ps  = low_z;
    model0.clock_to_high_z_ps = high_z;
    model1.clock_to_output_ps = to_output;
    model1.output_hold_ps     = hold;
    model1.clock_to_low_z_ps  = low_z;
    model1.clock_to_high_z_ps = high_z;
  endtask

  // PAGES
  // A page is known by its serial number, and every word follows from the
  // serial and the used bits. Packet numbers map back to serials.
  int unsigned serial_of [int unsigned];
  int          used_of   [int unsigned];
  int unsigned next_serial = 1;
  int unsigned next_number = 0;

  function automatic logic [31:0] mix(input int unsigned serial, input int index);
    logic [31:0] value;
    value = serial * 32'h9E37_79B9 ^ index * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [31:0] page_word(input int unsigned serial, input int used, input int index);
    case (index)
      0:       return serial;
      3:       return {17'd0, serial[1] && !serial[0], serial[0], 13'(used)};
      default: return mix(serial, index);
    endcase
  endfunction

  function automatic int page_length(input int used);
    return HEADER_WORDS + (used + 31) / 32;
  endfunction

  // SOURCE
  // Stands in for the flush reader. A token bucket sets the offered rate,
  // and a page starts only when the ring shows a free slot after the last
  // word of the page before. The testbench drives and samples at falling
  // edges, where every ready and valid of the ring is settled for the next
  // rising edge.
  real         source_rate   = 1.0;
  real         source_tokens = 0.0;
  longint      words_written = 0;
  int          pages_sent    = 0;
  bit          source_busy   = 1'b0;
  time         source_time   = 0;

  task automatic source_cycle();
    @(negedge sram_clk);
    source_time = $time;
    source_tokens += source_rate;
    if (source_tokens > 8.0)
      source_tokens = 8.0;
  endtask

  task automatic offer(input logic [31:0] data, input int index, input bit last);
    while (source_tokens < 1.0)
      source_cycle();
    page_valid      = 1'b1;
    page_data       = data;
    page_word_index = 8'(index);
    page_last       = last;
    while (!page_ready)
      source_cycle();
    source_tokens -= 1.0;
    words_written++;
    source_cycle();
    page_valid = 1'b0;
  endtask

  // Sends a page, or its first words only when cut is positive
  task automatic send_page(input int used, input int cut = 0);
    int unsigned serial;
    int          length;
    serial = next_serial++;
    length = page_length(used);
    if ($time != source_time)
      source_cycle();
    while (!ring_slot_free)
      source_cycle();
    for (int index = 0; index < length; index++) begin
      if (cut > 0 && index == cut)
        return;
      offer(page_word(serial, used, index), index, index == length - 1);
    end
    used_of[serial]        = used;
    serial_of[next_number] = serial;
    next_number++;
    pages_sent++;
  endtask

  typedef enum {
    MIXED,
    FULL,
    TINY
  } size_t;

  function automatic int pick_used(input size_t size);
    case (size)
      FULL:    return 7899 + int'($urandom % 84);
      TINY:    return 6 + int'($urandom % 27);
      default: begin
        case ($urandom % 8)
          0:       return 0;
          1:       return MAX_USED;
          2:       return 32 * int'($urandom % (MAX_USED / 32 + 1));
          default: return int'($urandom % (MAX_USED + 1));
        endcase
      end
    endcase
  endfunction

  task automatic send_pages(input int count, input size_t size);
    source_busy = 1'b1;
    for (int page = 0; page < count; page++)
      send_page(pick_used(size));
    source_busy = 1'b0;
  endtask

  // SINK
  // Stands in for the upload engine and the host. It checks every word,
  // keeps the last packet number received in order and drops duplicates.
  real         sink_rate      = 0.6875;
  real         sink_tokens    = 0.0;
  bit          sink_enabled   = 1'b1;
  bit          in_packet      = 1'b0;
  logic [31:0] packet_number;
  int          packet_index;
  logic [31:0] last_in_order  = NONE;
  longint      words_drained  = 0;
  int          duplicates     = 0;
  int          packets        = 0;
  bit          expect_restart = 1'b0;
  logic [31:0] restart_number;

  always @(negedge bridge_clk) begin
    sink_tokens += sink_rate;
    if (sink_tokens > 4.0)
      sink_tokens = 4.0;
    drain_ready = sink_enabled && sink_tokens >= 1.0;
    if (drain_valid && drain_ready)
      sink_tokens -= 1.0;
    if (bridge_reset) begin
      if (drain_valid)
        fail("drain_valid during a bridge reset");
      in_packet = 1'b0;
    end else if (drain_valid && drain_ready) begin
      if (drain_first) begin
        if (in_packet)
          fail("first word inside a packet");
        in_packet     = 1'b1;
        packet_number = drain_packet_number;
        packet_index  = 0;
        if (expect_restart) begin
          expect_restart = 1'b0;
          if (packet_number != restart_number)
            fail($sformatf("drain restarted at %0d, A was %0d", packet_number, restart_number));
        end
        if (!serial_of.exists(packet_number))
          fail($sformatf("packet %0d was never written", packet_number));
      end else if (!in_packet)
        fail("word outside a packet");
      if (in_packet && serial_of.exists(packet_number)) begin
        int unsigned serial;
        int          used;
        serial = serial_of[packet_number];
        used   = used_of[serial];
        if (drain_data != page_word(serial, used, packet_index))
          fail($sformatf("packet %0d word %0d is %h, expected %h", packet_number, packet_index,
                         drain_data, page_word(serial, used, packet_index)));
        if (drain_last != (packet_index == page_length(used) - 1))
          fail($sformatf("packet %0d: last on word %0d of %0d", packet_number, packet_index,
                         page_length(used)));
        words_drained++;
        packet_index++;
        if (drain_last) begin
          in_packet = 1'b0;
          packets++;
          if (packet_number == last_in_order + 32'd1)
            last_in_order = packet_number;
          else if (signed'(packet_number - last_in_order) <= 0)
            duplicates++;
          else
            fail($sformatf("packet %0d after %0d", packet_number, last_in_order));
        end
      end
    end
  end

  // HOST ACKNOWLEDGE
  bit          ack_auto   = 1'b1;
  logic [31:0] last_acked = NONE;
  int          ack_timer  = 0;

  // Writes one ACK every microsecond at most. With the process off, the
  // phases drive ack_write themselves.
  always @(negedge reg_clk) begin
    if (ack_auto)
      ack_write = 1'b0;
    ack_timer++;
    if (ack_auto && !reg_reset && ack_timer >= 50 && last_in_order != last_acked) begin
      ack_timer  = 0;
      ack_write  = 1'b1;
      ack_value  = last_in_order;
      last_acked = last_in_order;
    end
  end

  task automatic stop_auto_ack();
    ack_auto = 1'b0;
    @(negedge reg_clk);
    ack_write = 1'b0;
  endtask

  task automatic send_ack(input logic [31:0] value);
    @(negedge reg_clk);
    ack_write = 1'b1;
    ack_value = value;
    @(negedge reg_clk);
    ack_write = 1'b0;
  endtask

  // WAITS
  task automatic wait_drained(input int limit_us);
    time deadline;
    deadline = $time + time'(limit_us) * 1000000;
    while (last_in_order != next_number - 32'd1 || source_busy) begin
      #1us;
      if ($time > deadline) begin
        fail($sformatf("drain stalled: %0d of %0d pages in order", last_in_order + 1, next_number));
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] acknowledged, input logic [31:0] written,
                             input logic [31:0] sent, input string label);
    time deadline;
    deadline = $time + 64'd20_000_000;
    while (ring_acknowledged != acknowledged || ring_written != written || ring_sent != sent) begin
      #200ns;
      if ($time > deadline) begin
        fail($sformatf("%s: W %0d S %0d A %0d, expected W %0d S %0d A %0d", label, ring_written,
                       ring_sent, ring_acknowledged, written, sent, acknowledged));
        return;
      end
    end
    if (ring_level != written - acknowledged)
      fail($sformatf("%s: level %0d", label, ring_level));
    if (ring_empty != (written == acknowledged) || ring_full != (written - acknowledged == SLOTS))
      fail($sformatf("%s: full %0d empty %0d", label, ring_full, ring_empty));
  endtask

  task automatic wait_acknowledged(input logic [31:0] acknowledged, input string label);
    time deadline;
    deadline = $time + 64'd20_000_000;
    while (ring_acknowledged != acknowledged) begin
      #200ns;
      if ($time > deadline) begin
        fail($sformatf("%s: A %0d, expected %0d", label, ring_acknowledged, acknowledged));
        return;
      end
    end
  endtask

  // Releases a reset at a falling edge of its clock
  task automatic release_after(ref logic reset, ref logic clk);
    @(negedge clk);
    reset = 1'b0;
  endtask

  // PHASES
  task automatic phase_basic();
    $display("basic: 300 pages of mixed sizes, source at full rate");
    source_rate = 1.0;
    sink_rate   = 0.6875;
    send_pages(300, MIXED);
    wait_drained(2000);
    #5us;
    wait_status(next_number, next_number, next_number, "basic");
  endtask

  // Boundary fills one page at a time with the drain idle in between, so
  // every SRAM read in the window belongs to the page in hand.
  localparam int BOUNDARY_USED [12] = '{0, 1, 31, 32, 33, 64, 65, 4000, 7968, 7969, 7999, 8000};

  task automatic phase_lengths();
    longint reads_before;
    longint reads;
    int     drained_before;
    $display("page lengths: %0d header words and ceil(used/32) body words", HEADER_WORDS);
    source_rate = 1.0;
    sink_rate   = 1.0;
    foreach (BOUNDARY_USED[i]) begin
      wait_drained(200);
      #2us;
      reads_before   = model0.reads + model1.reads;
      drained_before = packets;
      send_page(BOUNDARY_USED[i]);
      wait_drained(200);
      #2us;
      reads = model0.reads + model1.reads - reads_before;
      if (packets != drained_before + 1)
        fail($sformatf("used %0d: %0d packets drained", BOUNDARY_USED[i], packets - drained_before));
      if (reads != longint'(page_length(BOUNDARY_USED[i])))
        fail($sformatf("used %0d: the drain read %0d words, expected %0d", BOUNDARY_USED[i], reads,
                       page_length(BOUNDARY_USED[i])));
    end
    $display("page lengths: %0d fills from 0 to %0d bits drained at their lengths", $size(BOUNDARY_USED),
             MAX_USED);
    sink_rate = 0.6875;
  endtask

  task automatic phase_throughput();
    longint written_start, drained_start, reads_start, writes_start;
    time    start;
    real    write_rate, drain_rate, busy;
    $display("throughput: full pages offered at %0.2f Gb/s, drain at %0.2f Gb/s", WRITE_TARGET, DRAIN_TARGET);
    source_rate = WRITE_TARGET / (32.0 * 133.333333 / 1000.0);
    sink_rate   = DRAIN_TARGET / 3.2;
    fork
      send_pages(150, FULL);
    join_none
    #40us;
    written_start = words_written;
    drained_start = words_drained;
    reads_start   = model0.reads + model1.reads;
    writes_start  = model0.writes + model1.writes;
    start         = $time;
    #250us;
    write_rate = real'(words_written - written_start) * 32.0 / real'(($time - start) / 1ps) * 1000.0;
    drain_rate = real'(words_drained - drained_start) * 32.0 / real'(($time - start) / 1ps) * 1000.0;
    busy = real'(model0.reads + model1.reads - reads_start + model0.writes + model1.writes - writes_start)
           / (2.0 * real'(($time - start) / 1ps) / 7500.0);
    $display("throughput: writes %0.3f Gb/s, drain %0.3f Gb/s, SRAM cycles with an access %0.1f %%",
             write_rate, drain_rate, 100.0 * busy);
    if (write_rate < WRITE_TARGET * 0.995)
      fail($sformatf("write rate %0.3f Gb/s below %0.2f", write_rate, WRITE_TARGET));
    if (drain_rate < DRAIN_TARGET * 0.99)
      fail($sformatf("drain rate %0.3f Gb/s below %0.2f", drain_rate, DRAIN_TARGET));

    // Largest write rate with the drain still at its rate
    wait (!source_busy);
    source_rate = 1.0;
    fork
      send_pages(60, FULL);
    join_none
    #10us;
    written_start = words_written;
    drained_start = words_drained;
    start         = $time;
    #80us;
    write_rate = real'(words_written - written_start) * 32.0 / real'(($time - start) / 1ps) * 1000.0;
    drain_rate = real'(words_drained - drained_start) * 32.0 / real'(($time - start) / 1ps) * 1000.0;
    $display("throughput: source unthrottled, writes %0.3f Gb/s, drain %0.3f Gb/s", write_rate, drain_rate);
    if (drain_rate < DRAIN_TARGET * 0.99)
      fail($sformatf("drain rate %0.3f Gb/s below %0.2f with writes unthrottled", drain_rate, DRAIN_TARGET));
    wait (!source_busy);
    sink_rate = 1.0;
    wait_drained(2000);
    sink_rate = 0.6875;
    #5us;
    wait_status(next_number, next_number, next_number, "throughput");
  endtask

  task automatic phase_ack_rules();
    logic [31:0] base;
    $display("ACK rules");
    stop_auto_ack();
    sink_enabled = 1'b0;
    base         = next_number;
    send_pages(20, TINY);
    wait_status(base, base + 20, base + 20, "pages held in the drain FIFO");

    send_ack(base + 20);
    #3us;
    wait_status(base, base + 20, base + 20, "ACK of H ignored");
    send_ack(base + 1000);
    #3us;
    wait_status(base, base + 20, base + 20, "ACK beyond H ignored");
    send_ack(base - 5);
    #3us;
    wait_status(base, base + 20, base + 20, "ACK going backwards ignored");
    send_ack(base - 1);
    #3us;
    wait_status(base, base + 20, base + 20, "ACK of A - 1 changes nothing");
    send_ack(base + 9);
    wait_status(base + 10, base + 20, base + 20, "ACK of a page in the drain FIFO taken");

    sink_enabled = 1'b1;
    wait_drained(200);
    send_ack(base + 19);
    wait_status(base + 20, base + 20, base + 20, "ACK of H - 1 taken");
    last_acked = base + 19;
    ack_auto   = 1'b1;
  endtask

  task automatic phase_bridge_reset();
    logic [31:0] acknowledged;
    logic [31:0] resent;
    int          duplicates_before;
    $display("bridge reset in the middle of a packet, clock stopped");
    duplicates_before = duplicates;
    sink_rate         = 0.6875;
    stop_auto_ack();
    fork
      send_pages(80, MIXED);
    join_none
    wait (last_in_order != NONE && last_in_order - last_acked >= 8);
    acknowledged = last_in_order - 32'd3;
    send_ack(acknowledged - 32'd1);
    last_acked = acknowledged - 32'd1;
    wait_acknowledged(acknowledged, "A before the bridge reset");
    wait (in_packet && packet_index > 2);
    #1371;
    bridge_reset   = 1'b1;
    bridge_stopped = 1'b1;
    #1us;
    bridge_stopped = 1'b0;
    #300ns;
    restart_number = acknowledged;
    expect_restart = 1'b1;
    $display("bridge reset: A %0d, last in order %0d, cut packet %0d", acknowledged, last_in_order, packet_number);
    resent = last_in_order - acknowledged + 32'd1;
    release_after(bridge_reset, bridge_clk);
    wait (!expect_restart && last_in_order == acknowledged + resent);
    ack_auto = 1'b1;
    wait_drained(3000);
    if (duplicates - duplicates_before != int'(resent))
      fail($sformatf("%0d pages sent again after the bridge reset, expected %0d",
                     duplicates - duplicates_before, resent));
    $display("bridge reset: %0d pages sent again and dropped as duplicates", duplicates - duplicates_before);
    #5us;
    wait_status(next_number, next_number, next_number, "bridge reset");
  endtask

  task automatic phase_core_reset();
    int unsigned aborted_serial;
    $display("core reset in the middle of a page");
    source_rate = 1.0;
    send_pages(3, MIXED);
    aborted_serial = next_serial;
    send_page(4000, 37);
    flush_reset = 1'b1;
    repeat (4) begin
      @(negedge sram_clk);
      if (page_ready)
        fail("page_ready during the core reset");
    end
    release_after(flush_reset, sram_clk);
    // The first cycle after the reset takes a page word
    send_page(5000);
    send_pages(3, MIXED);
    // A page cut after its first word only
    send_page(100, 1);
    flush_reset = 1'b1;
    @(negedge sram_clk);
    release_after(flush_reset, sram_clk);
    send_pages(3, MIXED);
    if (serial_of[next_number - 32'd7] != aborted_serial + 32'd1)
      fail("the page after the core reset did not take the dropped page's number");
    wait_drained(500);
    #5us;
    wait_status(next_number, next_number, next_number, "core reset");
  endtask

  task automatic phase_first_cycle();
    $display("a page word in the first cycle after the core reset");
    while (!ring_slot_free)
      @(negedge sram_clk);
    flush_reset = 1'b1;
    repeat (3) @(negedge sram_clk);
    flush_reset     = 1'b0;
    page_valid      = 1'b1;
    page_word_index = '0;
    page_data       = page_word(next_serial, 64, 0);
    page_last       = 1'b0;
    #1;
    if (!page_ready)
      fail("page word refused in the first cycle after the core reset");
    words_written++;
    @(negedge sram_clk);
    for (int index = 1; index < page_length(64); index++)
      offer(page_word(next_serial, 64, index), index, index == page_length(64) - 1);
    used_of[next_serial]   = 64;
    serial_of[next_number] = next_serial;
    next_serial++;
    next_number++;
    wait_drained(200);
  endtask

  task automatic phase_reg_reset();
    logic [31:0] written;
    $display("reg reset with an ACK crossing, then an ACK in the first cycle after it");
    stop_auto_ack();
    sink_enabled = 1'b1;
    send_pages(10, TINY);
    wait_drained(200);
    written = next_number;
    #3us;
    @(negedge reg_clk);
    ack_write = 1'b1;
    ack_value = written - 32'd5;
    @(negedge reg_clk);
    ack_write = 1'b0;
    #7ns;
    reg_reset = 1'b1;
    #2us;
    release_after(reg_reset, reg_clk);
    #1;
    if (ring_written != written)
      fail($sformatf("RING_WRITTEN reads %0d just after the reg reset", ring_written));
    ack_write = 1'b1;
    ack_value = written - 32'd1;
    @(negedge reg_clk);
    ack_write = 1'b0;
    wait_status(written, written, written, "ACK in the first cycle after the reg reset");
    last_acked = written - 32'd1;
    ack_auto   = 1'b1;
  endtask

  task automatic phase_full();
    time         stalled;
    logic [31:0] acknowledged;
    $display("ring full: %0d tiny pages with the drain stopped", SLOTS);
    stop_auto_ack();
    sink_enabled = 1'b0;
    source_rate  = 1.0;
    #2us;
    acknowledged = last_acked + 32'd1;
    wait_status(acknowledged, next_number, ring_sent, "before the fill");
    fork
      send_pages(SLOTS + 10, TINY);
    join_none
    wait (next_number - acknowledged == SLOTS);
    stalled = $time;
    #5us;
    if (next_number - acknowledged != SLOTS)
      fail("a page went into a full ring");
    if (ring_slot_free)
      fail("ring_slot_free with the ring full");
    wait_status(acknowledged, acknowledged + SLOTS, ring_sent, "ring full");
    if (!ring_full)
      fail("ring full not shown");
    $display("ring full: level %0d, full %0d after %0t", ring_level, ring_full, stalled);
    sink_rate    = 1.0;
    sink_enabled = 1'b1;
    ack_auto     = 1'b1;
    wait_drained(5000);
    sink_rate = 0.6875;
    #5us;
    wait_status(next_number, next_number, next_number, "after the fill");
  endtask

  // The I/O cells go to their reset values at once, and CEN high freezes
  // the SRAM pipeline, so a write cut by the reset takes an undriven bus at
  // the first enabled edge after it. The ring drops its pages anyway, and
  // the models excuse their complaints from the reset to shortly after it.
  task automatic phase_sram_reset();
    $display("sram reset with a core reset, packet numbers restart at 0");
    fork
      send_pages(40, MIXED);
    join_none
    #30us;
    stop_auto_ack();
    disable fork;
    @(negedge sram_clk);
    #1234;
    model0.excused = 1'b1;
    model1.excused = 1'b1;
    sram_reset   = 1'b1;
    flush_reset  = 1'b1;
    page_valid   = 1'b0;
    source_busy  = 1'b0;
    #1us;
    @(negedge bridge_clk);
    in_packet      = 1'b0;
    last_in_order  = NONE;
    last_acked     = NONE;
    next_number    = 0;
    serial_of.delete();
    source_tokens  = 0.0;
    fork
      release_after(flush_reset, sram_clk);
      release_after(sram_reset, sram_clk);
    join
    repeat (8) @(negedge sram_clk);
    model0.excused = 1'b0;
    model1.excused = 1'b0;
    ack_auto = 1'b1;
    send_pages(30, MIXED);
    wait_drained(2000);
    #5us;
    wait_status(next_number, next_number, next_number, "after the sram reset");
  endtask

  // SRAM TEST
  // The testbench stands in for the register file: one start pulse, then
  // the answer is the next answer count in the reg_clk results. A test
  // holds the ring for 18 cycles a word and TEST_TAIL more: the start, the
  // idle cycle after M0 and the way from the last read's command to its
  // count.
  localparam int TEST_TAIL = 13;

  int          tests_started = 0;
  int          test_cycles   = 0;          // accepting edge to finishing edge
  longint      test_writes [2];
  longint      test_reads [2];
  logic [31:0] test_pointers [3];
  int          held_pages    = 0;          // pages offered while a test ran

  function automatic logic [35:0] test_pattern(input logic [19:0] address, input logic [1:0] kind);
    case (kind)
      2'd1:    return address[0] ? 36'hA_AAAA_AAAA : 36'h5_5555_5555;
      2'd2:    return {address[15:0], address};
      default: return '0;
    endcase
  endfunction

  // The hold as the ring sees it: no slot offered, nothing sent to the
  // controllers or asked of them, and the pointers as they were
  always @(posedge sram_clk) begin
    static int     count = 0;
    static longint writes_before [2];
    static longint reads_before [2];
    if (dut.test_running && !sram_reset) begin
      if (count == 0) begin
        tests_started++;
        writes_before = '{model0.writes, model1.writes};
        reads_before  = '{model0.reads, model1.reads};
        test_pointers = '{dut.written, dut.sent, dut.acknowledged};
      end
      count++;
      if (ring_slot_free)
        fail("ring_slot_free during an SRAM test");
      if (dut.write_valid != '0 || dut.read_request != '0 || dut.page_done)
        fail("ring access during an SRAM test");
      if (source_busy)
        held_pages++;
    end else if (count != 0) begin
      if (!sram_reset) begin
        test_cycles = count;
        test_writes = '{model0.writes - writes_before[0], model1.writes - writes_before[1]};
        test_reads  = '{model0.reads - reads_before[0], model1.reads - reads_before[1]};
        if (dut.written != test_pointers[0] || dut.sent != test_pointers[1] ||
            dut.acknowledged != test_pointers[2] || dut.written != dut.acknowledged ||
            dut.sent != dut.acknowledged)
          fail($sformatf("pointers after the SRAM test W %0d S %0d A %0d, before W %0d S %0d A %0d",
                         dut.written, dut.sent, dut.acknowledged, test_pointers[0], test_pointers[1],
                         test_pointers[2]));
      end
      count = 0;
    end
  end

  // The bus rule at each controller's pad side: an idle cycle between a
  // read and a write in either order, tests or not
  always @(posedge sram_clk) begin
    static bit last_read [2]  = '{1'b0, 1'b0};
    static bit last_write [2] = '{1'b0, 1'b0};
    for (int device = 0; device < 2; device++) begin
      bit read_cycle, write_cycle;
      read_cycle  = !sram_ce_n[device] && sram_we_n[device];
      write_cycle = !sram_ce_n[device] && !sram_we_n[device];
      if ((read_cycle && last_write[device]) || (write_cycle && last_read[device]))
        fail($sformatf("SRAM %0d: change of direction without an idle cycle", device));
      last_read[device]  = read_cycle;
      last_write[device] = write_cycle;
    end
  end

  task automatic request_test(input logic [1:0] background, input int words);
    @(negedge reg_clk);
    sram_test_background = background;
    sram_test_words      = 21'(words);
    sram_test_start      = 1'b1;
    @(negedge reg_clk);
    sram_test_start = 1'b0;
    if (!sram_test_busy)
      fail("busy not shown in the cycle after a start");
  endtask

  // Waits for the answer count and checks the outcome flags. An answer
  // given while a test runs leaves busy set.
  task automatic expect_answer(input logic [7:0] answers, input string outcome, input string label,
                               input bit running = 1'b0);
    time deadline;
    deadline = $time + 64'd5_000_000_000;
    while (sram_test_answers != answers || (sram_test_busy && !running)) begin
      #100ns;
      if ($time > deadline) begin
        fail($sformatf("%s: no answer, %0d answers, busy %0d", label, sram_test_answers, sram_test_busy));
        return;
      end
    end
    if (outcome != "" &&
        {sram_test_passed, sram_test_failed, sram_test_aborted, sram_test_refused} !=
        {outcome == "passed", outcome == "failed", outcome == "aborted", outcome == "refused"})
      fail($sformatf("%s: passed %0d failed %0d aborted %0d refused %0d, expected %s", label,
                     sram_test_passed, sram_test_failed, sram_test_aborted, sram_test_refused, outcome));
  endtask

  task automatic check_traffic(input int words, input string label);
    if (test_cycles != 18 * words + TEST_TAIL)
      fail($sformatf("%s: held %0d cycles, expected %0d", label, test_cycles, 18 * words + TEST_TAIL));
    for (int device = 0; device < 2; device++)
      if (test_writes[device] != 5 * words || test_reads[device] != 5 * words)
        fail($sformatf("%s: SRAM %0d took %0d writes and %0d reads, expected %0d each", label, device,
                       test_writes[device], test_reads[device], 5 * words));
  endtask

  // Every word of a clean test's range holds D at the end, and the words
  // past it are untouched
  task automatic check_memory(input logic [1:0] background, input int words, input string label);
    for (int address = 0; address < words; address++)
      if (model0.memory[address] !== test_pattern(20'(address), background) ||
          model1.memory[address] !== test_pattern(20'(address), background)) begin
        fail($sformatf("%s: address %0d holds %h and %h, expected %h", label, address,
                       model0.memory[address], model1.memory[address], test_pattern(20'(address), background)));
        return;
      end
  endtask

  task automatic settle_ring(input string label);
    source_rate = 1.0;
    sink_rate   = 1.0;
    wait_drained(500);
    #5us;
    wait_status(next_number, next_number, next_number, label);
  endtask

  // Starts refused by the ring's state: pages not acknowledged, a page in
  // the writer, the core or the flush reader not quiet
  task automatic phase_test_refusals();
    logic [7:0]  answers;
    logic [31:0] base;
    int          started;
    $display("sram test: starts refused by the ring's state");
    settle_ring("before the SRAM tests");
    answers = sram_test_answers;
    started = tests_started;

    stop_auto_ack();
    base = next_number;
    send_pages(2, TINY);
    wait_drained(200);
    wait_status(base, base + 2, base + 2, "two pages not acknowledged");
    request_test(2'd0, 64);
    answers++;
    expect_answer(answers, "refused", "start with W != A");
    send_ack(base + 1);
    last_acked = base + 1;
    ack_auto   = 1'b1;
    wait_status(base + 2, base + 2, base + 2, "two pages acknowledged");

    send_page(4000, 37);
    request_test(2'd0, 64);
    answers++;
    expect_answer(answers, "refused", "start with a page in the writer");
    flush_reset = 1'b1;
    repeat (3) @(negedge sram_clk);
    release_after(flush_reset, sram_clk);

    core_quiet = 1'b0;
    #1us;
    request_test(2'd0, 64);
    answers++;
    expect_answer(answers, "refused", "start with the core not quiet");
    core_quiet = 1'b1;
    flush_idle = 1'b0;
    request_test(2'd0, 64);
    answers++;
    expect_answer(answers, "refused", "start with the flush reader busy");
    flush_idle = 1'b1;
    if (tests_started != started)
      fail("a refused start held the ring");
    $display("sram test: refused with W != A, a page in the writer, the core or the flush reader busy");
  endtask

  // A start swept over a page on its way through the writer and the write
  // FIFOs. Each start is either refused, or taken before the page began,
  // which then waits for the test and is written and drained whole.
  int judged_writer_busy = 0;
  int judged_written_behind = 0;

  // +show_judgement prints the flags of every judgement
  always @(posedge sram_clk)
    if (dut.decide && $test$plusargs("show_judgement"))
      $display("judged %0d at %0t: ok %0d ring %0d flush %0d quiet %0d running %0d writer %0d page %0d controllers %b reader %0d P %0d W %0d A %0d",
               dut.judged_count, $time, dut.judge_ok, dut.ring_idle, dut.flush_idle, dut.core_quiet_sram,
               dut.test_running, dut.writer_idle, dut.page_valid, dut.controller_idle, dut.reader_idle,
               dut.finished, dut.written, dut.acknowledged);

  always @(posedge sram_clk)
    if (dut.decide && !dut.accept) begin
      if (!dut.writer_idle || dut.page_valid)
        judged_writer_busy++;
      else if (dut.finished != dut.written)
        judged_written_behind++;
    end

  task automatic phase_test_sweep();
    logic [7:0] answers;
    int         accepted = 0;
    int         refused  = 0;
    $display("sram test: a start swept over a page's way into the ring");
    settle_ring("before the sweep");
    answers = sram_test_answers;
    for (int offset = -12; offset < 28; offset++) begin
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(negedge sram_clk);
          request_test(2'd1, 2);
        end
        begin
          repeat (offset > 0 ? offset : 0) @(negedge sram_clk);
          send_page(32);
        end
      join
      answers++;
      expect_answer(answers, "", "sweep", 1'b1);
      wait (!sram_test_busy);
      if (sram_test_passed)
        accepted++;
      else if (sram_test_refused)
        refused++;
      else
        fail($sformatf("sweep offset %0d: neither passed nor refused", offset));
      settle_ring("after a start of the sweep");
    end
    $display("sram test: %0d starts passed, %0d refused, %0d with the writer busy, %0d with P != W",
             accepted, refused, judged_writer_busy, judged_written_behind);
    if (accepted == 0 || judged_writer_busy == 0 || judged_written_behind == 0)
      fail("the sweep missed a passed start, a busy writer or a page not yet in W");
  endtask

  // Clean tests of each background, pages held while one runs, a second
  // start while the engines run, and a test through the other resets
  task automatic phase_test_clean();
    logic [7:0] answers;
    int         held_before;
    $display("sram test: a test at a page boundary, with pages offered during it");
    settle_ring("page boundary");
    answers = sram_test_answers;
    send_pages(3, MIXED);
    settle_ring("page boundary");
    held_before = held_pages;
    request_test(2'd1, 200);
    wait (dut.test_running);
    fork
      send_pages(2, MIXED);
    join_none
    answers++;
    expect_answer(answers, "passed", "test at a page boundary");
    check_traffic(200, "test at a page boundary");
    check_memory(2'd1, 200, "test at a page boundary");
    if (sram_test_errors != 0 || sram_test_tested_background != 2'd1)
      fail("test at a page boundary: figures of a passed test");
    if (held_pages == held_before)
      fail("test at a page boundary: no page was offered while it ran");
    wait (!source_busy);
    settle_ring("pages held during the test");
    $display("sram test: %0d words held the ring for %0d cycles, the held pages drained after it", 200,
             test_cycles);

    for (int background = 0; background < 4; background++) begin
      request_test(2'(background), 1 + background * 7);
      answers++;
      expect_answer(answers, "passed", $sformatf("background %0d", background));
      check_traffic(1 + background * 7, $sformatf("background %0d", background));
      check_memory(background == 3 ? 2'd0 : 2'(background), 1 + background * 7,
                   $sformatf("background %0d", background));
      if (sram_test_tested_background != (background == 3 ? 2'd0 : 2'(background)))
        fail($sformatf("background %0d shown as %0d", background, sram_test_tested_background));
    end
    $display("sram test: backgrounds 0 to 3 passed, 3 run as solid");

    request_test(2'd2, 300);
    wait (dut.test_running);
    #1us;
    request_test(2'd0, 64);
    answers += 2;
    expect_answer(answers, "refused", "start while the engines run", 1'b1);
    if (!sram_test_busy)
      fail("busy cleared by a start refused while the engines run");
    wait (!sram_test_busy);
    if (sram_test_answers != answers || !sram_test_passed)
      fail("the running test did not pass after a refused start");
    check_traffic(300, "test after a refused start");
    check_memory(2'd2, 300, "test after a refused start");
    $display("sram test: a start while the engines ran was refused and the test went on");

    $display("sram test: a test through a core reset, a bridge reset and a reg reset");
    request_test(2'd2, 400);
    wait (dut.test_running);
    #5us;
    flush_reset = 1'b1;
    #100ns;
    release_after(flush_reset, sram_clk);
    #5us;
    bridge_reset = 1'b1;
    #1us;
    release_after(bridge_reset, bridge_clk);
    #5us;
    reg_reset = 1'b1;
    #1us;
    release_after(reg_reset, reg_clk);
    #1;
    if (!sram_test_busy || sram_test_answers != answers)
      fail("busy or the answer count lost in the reg reset");
    answers++;
    expect_answer(answers, "passed", "test through the resets");
    check_traffic(400, "test through the resets");
    check_memory(2'd2, 400, "test through the resets");
  endtask

  // Words changed in the models while a test runs
  task automatic phase_test_faults();
    logic [7:0] answers;
    $display("sram test: words changed in the SRAM models during M1");
    settle_ring("before the faults");
    answers = sram_test_answers;
    request_test(2'd1, 64);
    wait (dut.gen_engine[0].engine.element == 3'd1);
    model0.memory[12] ^= 36'h0_0000_0008;
    model1.memory[12] ^= 36'h2_0000_0000;
    model1.memory[20] ^= 36'h8_0000_0000;
    answers++;
    expect_answer(answers, "failed", "test with changed words");
    check_traffic(64, "test with changed words");
    if (sram_test_errors != 3 || sram_test_device != 1'b0 || sram_test_address != 20'd12 ||
        sram_test_element != 3'd1 || sram_test_expected != test_pattern(20'd12, 2'd1) ||
        sram_test_read != (test_pattern(20'd12, 2'd1) ^ 36'h0_0000_0008))
      fail($sformatf("test with changed words: %0d errors, first SRAM %0d address %0d element %0d expected %h read %h",
                     sram_test_errors, sram_test_device, sram_test_address, sram_test_element,
                     sram_test_expected, sram_test_read));
    $display("sram test: %0d errors, first SRAM %0d address %0d element %0d expected %h read %h",
             sram_test_errors, sram_test_device, sram_test_address, sram_test_element, sram_test_expected,
             sram_test_read);

    // SRAM 1 first, in M3 on the way down, on a parity bit, and SRAM 1
    // alone on the last read of M5, which the engines still count in step
    request_test(2'd2, 64);
    wait (dut.gen_engine[0].engine.element == 3'd3);
    model0.memory[5]  ^= 36'h0_0001_0000;
    model1.memory[40] ^= 36'h4_0000_0000;
    wait (dut.gen_engine[0].engine.element == 3'd5);
    model1.memory[63] ^= 36'h0_0000_0001;
    answers++;
    expect_answer(answers, "failed", "test with a parity bit changed");
    if (sram_test_errors != 3 || sram_test_device != 1'b1 || sram_test_address != 20'd40 ||
        sram_test_element != 3'd3 || sram_test_expected != test_pattern(20'd40, 2'd2) ||
        sram_test_read != (test_pattern(20'd40, 2'd2) ^ 36'h4_0000_0000))
      fail($sformatf("test with a parity bit changed: %0d errors, first SRAM %0d address %0d element %0d expected %h read %h",
                     sram_test_errors, sram_test_device, sram_test_address, sram_test_element,
                     sram_test_expected, sram_test_read));

    // A refusal keeps the figures of the last test
    core_quiet = 1'b0;
    #1us;
    request_test(2'd0, 8);
    answers++;
    expect_answer(answers, "refused", "start refused after a failed test");
    core_quiet = 1'b1;
    if (sram_test_errors != 3 || sram_test_device != 1'b1 || sram_test_address != 20'd40)
      fail("a refused start changed the figures of the last test");
    $display("sram test: SRAM 1 first in M3 on parity bit 34, figures kept through a refusal");
    send_pages(4, MIXED);
    settle_ring("after the faults");
  endtask

  // The reset cuts the test's accesses, which the models excuse as in the
  // sram reset phase
  task automatic sram_reset_pulse();
    stop_auto_ack();
    model0.excused = 1'b1;
    model1.excused = 1'b1;
    sram_reset     = 1'b1;
    flush_reset    = 1'b1;
    #600ns;
    @(negedge bridge_clk);
    in_packet     = 1'b0;
    last_in_order = NONE;
    last_acked    = NONE;
    next_number   = 0;
    serial_of.delete();
    source_tokens = 0.0;
    fork
      release_after(flush_reset, sram_clk);
      release_after(sram_reset, sram_clk);
    join
    repeat (8) @(negedge sram_clk);
    model0.excused = 1'b0;
    model1.excused = 1'b0;
    ack_auto = 1'b1;
  endtask

  task automatic phase_test_abort();
    logic [7:0] answers;
    $display("sram test: a sram reset ends a test, and a start sent during a reset is judged after it");
    settle_ring("before the aborted test");
    answers = sram_test_answers;
    request_test(2'd0, 4096);
    wait (dut.gen_engine[0].engine.element == 3'd1);
    model1.memory[100] ^= 36'h0_0000_0100;
    wait (dut.gen_engine[0].engine.element == 3'd2);
    #5us;
    sram_reset_pulse();
    answers++;
    expect_answer(answers, "aborted", "test cut by the sram reset");
    if (tests_started == 0 || dut.test_running)
      fail("the test ran on through the sram reset");
    if (sram_test_errors != 1 || sram_test_device != 1'b1 || sram_test_address != 20'd100 ||
        sram_test_element != 3'd1 || sram_test_read != 36'h0_0000_0100)
      fail($sformatf("aborted test: %0d errors, first SRAM %0d address %0d element %0d read %h",
                     sram_test_errors, sram_test_device, sram_test_address, sram_test_element, sram_test_read));

    fork
      sram_reset_pulse();
      begin
        #300ns;
        request_test(2'd2, 100);
      end
    join
    answers++;
    expect_answer(answers, "passed", "start sent during the sram reset");
    check_traffic(100, "start sent during the sram reset");
    send_pages(10, MIXED);
    settle_ring("after the aborted test");
    $display("sram test: aborted with its figures, then the start from the reset passed, %0d tests held the ring",
             tests_started);
  endtask

  // The all-domain reset clears the answers and the figures that a sram
  // reset alone keeps
  task automatic phase_all_reset();
    $display("sram test: all-domain reset");
    request_test(2'd1, 16);
    wait (dut.gen_engine[0].engine.element == 3'd1);
    model0.memory[3] ^= 36'h0_0000_0004;
    expect_answer(sram_test_answers + 8'd1, "failed", "test before the all-domain reset");
    stop_auto_ack();
    model0.excused = 1'b1;
    model1.excused = 1'b1;
    {all_reset, sram_reset, flush_reset, bridge_reset, reg_reset} = '1;
    #1us;
    @(negedge bridge_clk);
    in_packet     = 1'b0;
    last_in_order = NONE;
    last_acked    = NONE;
    next_number   = 0;
    serial_of.delete();
    all_reset = 1'b0;
    fork
      release_after(sram_reset, sram_clk);
      release_after(flush_reset, sram_clk);
      release_after(bridge_reset, bridge_clk);
      release_after(reg_reset, reg_clk);
    join
    repeat (8) @(negedge sram_clk);
    model0.excused = 1'b0;
    model1.excused = 1'b0;
    ack_auto = 1'b1;
    #2us;
    if (sram_test_busy || sram_test_answers != 0 || sram_test_passed || sram_test_failed ||
        sram_test_aborted || sram_test_refused || sram_test_errors != 0 || sram_test_device ||
        sram_test_address != 0 || sram_test_expected != 0 || sram_test_read != 0 ||
        sram_test_tested_background != 0)
      fail($sformatf("after the all-domain reset: busy %0d answers %0d errors %0d address %0d",
                     sram_test_busy, sram_test_answers, sram_test_errors, sram_test_address));
    request_test(2'd2, 16);
    expect_answer(8'd1, "passed", "test after the all-domain reset");
    send_pages(5, MIXED);
    settle_ring("after the all-domain reset");
    $display("sram test: answers and figures cleared by the all-domain reset, a test passed after it");
  endtask

  // RUN
  initial begin
    set_corner();
    #100ns;
    all_reset = 1'b0;
    fork
      release_after(sram_reset, sram_clk);
      release_after(flush_reset, sram_clk);
      release_after(bridge_reset, bridge_clk);
      release_after(reg_reset, reg_clk);
    join
    // +sram_test_only leaves out the phases that do not involve the SRAM test
    if ($test$plusargs("sram_test_only")) begin
      phase_test_refusals();
      phase_test_sweep();
      phase_test_clean();
      phase_test_faults();
      phase_test_abort();
      phase_all_reset();
    end else begin
      phase_basic();
      phase_lengths();
      phase_throughput();
      phase_ack_rules();
      phase_bridge_reset();
      phase_core_reset();
      phase_first_cycle();
      phase_reg_reset();
      phase_test_refusals();
      phase_test_sweep();
      phase_test_clean();
      phase_test_faults();
      phase_full();
      phase_sram_reset();
      phase_test_abort();
      phase_all_reset();
    end

    errors += model0.errors + model1.errors + ring_board::errors;
    $display("sram reset: %0d model complaints excused around the asynchronous reset",
             model0.excused_errors + model1.excused_errors);
    $display("corner %s: %0d pages written, %0d packets drained, %0d duplicates, %0d unwritten reads",
             corner, pages_sent, packets, duplicates, model0.unwritten_reads + model1.unwritten_reads);
    if (errors != 0)
      $fatal(1, "ring_tb: %0d errors", errors);
    $display("ring_tb: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "ring_tb: timeout");
  end

endmodule
