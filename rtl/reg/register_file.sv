// Register map of the uploader, executing host commands in order on reg_clk.
module register_file (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  mask_reset,          // all-domain reset, selections and source settings
  input  logic                  bridge_reset_seen,   // bridge reset in reg_clk, clears the written maps

  // COMMANDS
  input  logic                  command_valid,
  input  logic                  command_write,
  input  logic                  command_error,       // failed command, command_data holds its first word
  input  logic [15:0]           command_address,
  input  logic [31:0]           command_data,
  output logic                  command_take,

  // RESPONSES
  output logic                  response_valid,
  output logic                  response_error,      // ERROR packet, response_data holds the rejected word
  output logic [15:0]           response_address,
  output logic [31:0]           response_data,
  input  logic                  response_ready,

  // STATUS SNAPSHOT
  input  logic [1:0]            port_up,
  input  logic [1:0]            port_training,
  input  logic [1:0][31:0]      port_frames,
  input  logic [1:0][31:0]      port_check_errors,
  input  logic [1:0][31:0]      port_link_losses,
  input  logic [1:0][31:0]      port_stall_us,
  input  logic [1:0][47:0]      port_last_cycle,
  input  logic [1:0][31:0]      port_trainings,
  input  logic [1:0][31:0]      port_training_failures,
  input  logic [1:0][2:0]       port_loss_cause,
  input  logic [1:0][2:0]       port_failure_cause,
  input  logic [1:0][31:0]      port_source_held,
  input  logic [1:0]            cable_clock_present,
  input  logic [31:0]           ring_written,        // W
  input  logic [31:0]           ring_sent,           // S
  input  logic [31:0]           ring_acknowledged,   // A
  input  logic [7:0]            epoch,
  input  logic                  flush_complete,      // pulse, both FLUSH_DONE queued or core reset over

  // CLOCK STATUS
  input  logic                  system_pll_locked,
  input  logic                  deskew_pll_locked,
  input  logic                  bridge_clock_present,
  input  logic                  frequency_valid,
  input  logic [1:0][31:0]      cable_frequency,     // kHz
  input  logic [31:0]           bridge_frequency,    // kHz

  // LANE FIGURES
  input  logic [1:0][15:0][31:0] lane_figures,

  // CONTROL
  output logic [1:0]            port_enable,
  output logic                  flush_request,       // pulse
  output logic                  flush_busy,
  output logic [31:0]           ack_value,
  output logic                  ack_write,           // pulse with a new ack_value
  output logic                  restart,             // pulse, CONTROL.RESTART
  output logic                  test_write,          // pulse with a new test_count
  output logic [23:0]           test_count,
  input  logic                  test_running,        // burst running, bridge level through two flops

  // MASKS
  output logic [1:0][1:0]       mask_selection,
  output logic                  mask_write_enable,
  output logic                  mask_write_port,
  output logic                  mask_write_copy,     // staging copy at the write
  output logic [6:0]            mask_write_word,
  output logic [31:0]           mask_write_data,
  input  logic [1:0][1:0]       mask_acknowledge,    // synchronised into reg_clk

  // PATTERN SOURCES
  output logic [1:0]            source_select,
  output logic [1:0][2:0]       source_profile,
  output logic [1:0][3:0]       source_count,
  output logic [1:0][31:0]      source_seed,
  output logic [1:0][15:0]      source_divider,
  output logic [1:0][47:0]      source_base,
  input  logic [1:0]            source_acknowledge,  // synchronised into reg_clk

  // SRAM TEST
  output logic                  sram_test_start,     // pulse
  output logic [1:0]            sram_test_background,
  output logic [20:0]           sram_test_words,
  input  logic [7:0]            sram_result_answers, // starts answered, wraps
  input  logic                  sram_result_refused,
  input  logic                  sram_result_busy,
  input  logic                  sram_result_passed,
  input  logic                  sram_result_failed,
  input  logic                  sram_result_aborted,
  input  logic [1:0]            sram_result_background,
  input  logic [31:0]           sram_result_errors,
  input  logic                  sram_result_device,
  input  logic [19:0]           sram_result_address,
  input  logic [2:0]            sram_result_element,
  input  logic [35:0]           sram_result_expected,
  input  logic [35:0]           sram_result_read,

  // LEDS
  output logic                  sram_test_failed,
  output logic [1:0]            source_selected
);

  localparam logic [31:0] ID         = 32'h5754_5531;
  localparam logic [31:0] VERSION    = 32'h0000_0202;
  localparam logic [31:0] RING_SLOTS = 32'd8192;

  // ADDRESS DECODE
  localparam logic [15:0] ADDRESS_ID                 = 16'h000;
  localparam logic [15:0] ADDRESS_VERSION            = 16'h001;
  localparam logic [15:0] ADDRESS_CONTROL            = 16'h002;
  localparam logic [15:0] ADDRESS_STATUS             = 16'h003;
  localparam logic [15:0] ADDRESS_ACK                = 16'h004;
  localparam logic [15:0] ADDRESS_RING_WRITTEN       = 16'h005;
  localparam logic [15:0] ADDRESS_RING_SENT          = 16'h006;
  localparam logic [15:0] ADDRESS_RING_LEVEL         = 16'h007;
  localparam logic [15:0] ADDRESS_MASK_CONTROL       = 16'h008;
  localparam logic [15:0] ADDRESS_SCRATCH            = 16'h009;
  localparam logic [15:0] ADDRESS_CLOCK_STATUS       = 16'h00A;
  localparam logic [15:0] ADDRESS_CABLE0_FREQUENCY   = 16'h00B;
  localparam logic [15:0] ADDRESS_CABLE1_FREQUENCY   = 16'h00C;
  localparam logic [15:0] ADDRESS_BRIDGE_FREQUENCY   = 16'h00D;
  localparam logic [15:0] ADDRESS_TEST_CONTROL       = 16'h00E;
  localparam logic [15:0] ADDRESS_COMMAND_ERRORS     = 16'h00F;
  localparam logic [15:0] ADDRESS_SRAM_TEST_CONTROL  = 16'h030;
  localparam logic [15:0] ADDRESS_SRAM_TEST_WORDS    = 16'h031;
  localparam logic [15:0] ADDRESS_SRAM_TEST_STATUS   = 16'h032;
  localparam logic [15:0] ADDRESS_SRAM_TEST_ERRORS   = 16'h033;
  localparam logic [15:0] ADDRESS_SRAM_TEST_ADDRESS  = 16'h034;
  localparam logic [15:0] ADDRESS_SRAM_TEST_EXPECTED = 16'h035;
  localparam logic [15:0] ADDRESS_SRAM_TEST_READ     = 16'h036;
  localparam logic [15:0] ADDRESS_SRAM_TEST_PARITY   = 16'h037;
  localparam logic [7:0]  MASK_WORDS                 = 8'd128;

  // Port space registers
  localparam logic [3:0] SOURCE_CONTROL         = 4'h7;
  localparam logic [3:0] SOURCE_SEED            = 4'h8;
  localparam logic [3:0] SOURCE_DIVIDER         = 4'h9;
  localparam logic [3:0] SOURCE_BASE_LO         = 4'hA;
  localparam logic [3:0] SOURCE_BASE_HI         = 4'hB;
  localparam logic [3:0] PORT_TRAININGS         = 4'hC;
  localparam logic [3:0] PORT_TRAINING_FAILURES = 4'hD;
  localparam logic [3:0] PORT_CAUSES            = 4'hE;
  localparam logic [3:0] PORT_SOURCE_HELD       = 4'hF;

  logic        execute;
  logic        read;
  logic        write;
  logic        error_entry;
  logic        port_space;     // 0x010 to 0x01F or 0x020 to 0x02F
  logic        port;
  logic [3:0]  port_register;
  logic        lane_space;     // 0x040 to 0x05F
  logic [31:0] ring_level;
  logic [15:0] latched_high [2];
  logic [31:0] last_cycle_low;
  logic [15:0] last_cycle_high;
  logic        staging_space;  // 0x100 to 0x1FF
  logic [1:0]  apply_busy;
  logic [1:0]  mask_error;
  logic [1:0]  mask_in_force;
  logic [7:0]  staged [2];     // words in the written map
  logic [127:0] written [2];
  logic [31:0] scratch;
  logic [31:0] command_errors;
  logic [31:0] clock_status;
  logic        deskew_lock_lost;
  logic        bridge_clock_lost;
  logic [1:0]  select_busy;
  logic [1:0]  source_error;
  logic [1:0][2:0]  written_profile;
  logic [1:0][3:0]  written_count;
  logic [1:0][15:0] written_divider;
  logic        sram_test_busy;
  logic        sram_test_error;
  logic [1:0]  test_background;
  logic [20:0] test_words;
  logic        result_busy;        // reg copies of the SRAM test results
  logic        result_passed;
  logic        result_failed;
  logic        result_aborted;
  logic        result_refused;
  logic [7:0]  result_answers;     // echo of the request count
  logic [1:0]  result_background;
  logic [31:0] result_errors;
  logic        result_device;
  logic [19:0] result_address;
  logic [2:0]  result_element;
  logic [35:0] result_expected;
  logic [35:0] result_read;

  // Reads and failed commands are answered, so both wait for room
  assign command_take = !reset && command_valid &&
                        ((command_write && !command_error) || response_ready);
  assign execute      = command_take;
  assign error_entry  = execute && command_error;
  assign read         = execute && !command_error && !command_write;
  assign write        = execute && !command_error && command_write;

  assign port_space    = command_address[15:6] == '0 &&
                         (command_address[5:4] == 2'd1 || command_address[5:4] == 2'd2);
  assign port          = command_address[5];
  assign port_register = command_address[3:0];
  assign lane_space    = command_address[15:5] == 11'h002;
  assign staging_space = command_address[15:8] == 8'h01;
  assign ring_level    = ring_written - ring_acknowledged;
  assign last_cycle_low  = port ? port_last_cycle[1][31:0]  : port_last_cycle[0][31:0];
  assign last_cycle_high = port ? port_last_cycle[1][47:32] : port_last_cycle[0][47:32];

  assign clock_status = {21'h0, bridge_clock_lost, deskew_lock_lost, frequency_valid, 3'h0,
                         cable_clock_present, bridge_clock_present, deskew_pll_locked,
                         system_pll_locked};

  // READ DATA
  // One word per address group, gated by its decode and ORed, which maps
  // onto fewer LUTs than one priority chain over the whole map.
  logic        global_space;   // 0x000 to 0x00F
  logic        sram_space;     // 0x030 to 0x037
  logic [31:0] port_word;
  logic [31:0] lane_word;
  logic [31:0] global_word;
  logic [31:0] sram_word;

  assign global_space = command_address[15:4] == 12'h000;
  assign sram_space   = command_address[15:3] == 13'h0006;

  always_comb begin
    case (port_register)
      4'h0:                   port_word = port_frames[port];
      4'h1:                   port_word = port_check_errors[port];
      4'h2:                   port_word = port_link_losses[port];
      4'h3:                   port_word = port_stall_us[port];
      4'h4:                   port_word = last_cycle_low;
      4'h5:                   port_word = {16'h0, latched_high[port]};
      4'h6:                   port_word = {24'h0, staged[port]};
      SOURCE_CONTROL:         port_word = {20'h0, written_count[port], 1'b0, written_profile[port],
                                           3'h0, source_select[port]};
      SOURCE_SEED:            port_word = source_seed[port];
      SOURCE_DIVIDER:         port_word = {16'h0, written_divider[port]};
      SOURCE_BASE_LO:         port_word = source_base[port][31:0];
      SOURCE_BASE_HI:         port_word = {16'h0, source_base[port][47:32]};
      PORT_TRAININGS:         port_word = port_trainings[port];
      PORT_TRAINING_FAILURES: port_word = port_training_failures[port];
      PORT_CAUSES:            port_word = {21'h0, port_failure_cause[port], 5'h0,
                                           port_loss_cause[port]};
      PORT_SOURCE_HELD:       port_word = port_source_held[port];
    endcase

    lane_word = lane_figures[command_address[4]][command_address[3:0]];

    case (command_address[3:0])
      ADDRESS_ID[3:0]:               global_word = ID;
      ADDRESS_VERSION[3:0]:          global_word = VERSION;
      ADDRESS_CONTROL[3:0]:          global_word = {30'h0, port_enable};
      ADDRESS_STATUS[3:0]:           global_word = {2'b00, sram_test_error, sram_test_busy,
                                                    source_selected, source_error, select_busy,
                                                    mask_in_force, mask_error, apply_busy,
                                                    epoch, 1'b0, flush_busy,
                                                    ring_written == ring_acknowledged,
                                                    ring_level == RING_SLOTS,
                                                    port_training, port_up};
      ADDRESS_ACK[3:0]:              global_word = ring_acknowledged - 32'd1;
      ADDRESS_RING_WRITTEN[3:0]:     global_word = ring_written;
      ADDRESS_RING_SENT[3:0]:        global_word = ring_sent;
      ADDRESS_RING_LEVEL[3:0]:       global_word = ring_level;
      ADDRESS_SCRATCH[3:0]:          global_word = scratch;
      ADDRESS_CLOCK_STATUS[3:0]:     global_word = clock_status;
      ADDRESS_CABLE0_FREQUENCY[3:0]: global_word = cable_frequency[0];
      ADDRESS_CABLE1_FREQUENCY[3:0]: global_word = cable_frequency[1];
      ADDRESS_BRIDGE_FREQUENCY[3:0]: global_word = bridge_frequency;
      ADDRESS_TEST_CONTROL[3:0]:     global_word = {test_running, 7'h0, test_count};
      ADDRESS_COMMAND_ERRORS[3:0]:   global_word = command_errors;
      default:                       global_word = '0;     // MASK_CONTROL
    endcase

    case (command_address[2:0])
      ADDRESS_SRAM_TEST_CONTROL[2:0]:  sram_word = {26'h0, test_background, 4'h0};
      ADDRESS_SRAM_TEST_WORDS[2:0]:    sram_word = {11'h0, test_words};
      ADDRESS_SRAM_TEST_STATUS[2:0]:   sram_word = {23'h0, result_device, 2'b00, result_background,
                                                    result_aborted && !sram_test_busy,
                                                    result_failed && !sram_test_busy,
                                                    result_passed && !sram_test_busy,
                                                    sram_test_busy};
      ADDRESS_SRAM_TEST_ERRORS[2:0]:   sram_word = result_errors;
      ADDRESS_SRAM_TEST_ADDRESS[2:0]:  sram_word = {1'b0, result_element, 3'h0, result_device, 4'h0,
                                                    result_address};
      ADDRESS_SRAM_TEST_EXPECTED[2:0]: sram_word = result_expected[31:0];
      ADDRESS_SRAM_TEST_READ[2:0]:     sram_word = result_read[31:0];
      ADDRESS_SRAM_TEST_PARITY[2:0]:   sram_word = {12'h0, result_read[35:32], 12'h0,
                                                    result_expected[35:32]};
    endcase

    if (error_entry)
      response_data = command_data;
    else
      response_data = (port_space ? port_word : '0) | (lane_space ? lane_word : '0) |
                      (global_space ? global_word : '0) | (sram_space ? sram_word : '0);
  end

  assign response_valid   = read || error_entry;
  assign response_error   = error_entry;
  assign response_address = command_address;

  // CONTROL AND GLOBAL REGISTERS
  // An enable bit written 1 is refused and left 0 while the port's select
  // is busy (source error) or a SRAM test is busy (SRAM test error). A
  // flush is refused while the test is busy. The rest of the write takes
  // effect.
  logic       control_write;
  logic [1:0] enable_refused_select;
  logic [1:0] enable_refused_test;
  logic       flush_refused_test;
  logic       control_refused;

  assign control_write         = write && command_address == ADDRESS_CONTROL;
  assign enable_refused_select = control_write ? command_data[1:0] & select_busy : 2'b00;
  assign enable_refused_test   = control_write && sram_test_busy ? command_data[1:0] : 2'b00;
  assign flush_refused_test    = control_write && sram_test_busy && command_data[4];
  assign control_refused       = |enable_refused_test || flush_refused_test;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      port_enable     <= 2'b11;
      flush_request   <= 1'b0;
      flush_busy      <= 1'b0;
      ack_value       <= '1;
      ack_write       <= 1'b0;
      restart         <= 1'b0;
      latched_high[0] <= '0;
      latched_high[1] <= '0;
      scratch         <= '0;
      test_count      <= '0;
      test_write      <= 1'b0;
      command_errors  <= '0;
    end else begin
      flush_request <= 1'b0;
      ack_write     <= 1'b0;
      restart       <= 1'b0;
      test_write    <= 1'b0;

      if (flush_complete)
        flush_busy <= 1'b0;

      // A flush asked for while one runs is ignored.
      if (control_write) begin
        port_enable <= command_data[1:0] & ~enable_refused_select & ~enable_refused_test;
        restart     <= command_data[8];
        if (command_data[4] && !flush_busy && !sram_test_busy) begin
          flush_request <= 1'b1;
          flush_busy    <= 1'b1;
        end
      end

      if (write && command_address == ADDRESS_ACK) begin
        ack_value <= command_data;
        ack_write <= 1'b1;
      end

      if (write && command_address == ADDRESS_SCRATCH)
        scratch <= command_data;

      // A count of 0 is passed on too, it ends a burst
      if (write && command_address == ADDRESS_TEST_CONTROL) begin
        test_count <= command_data[23:0];
        test_write <= 1'b1;
      end

      if (error_entry)
        command_errors <= command_errors + 32'd1;

      // HI answers from the snapshot of the last LO read, so the pair never tears.
      if (read && port_space && port_register == 4'h4)
        latched_high[port] <= last_cycle_high;
    end

  // CLOCK LOSSES
  // A fall in the cycle of a CLOCK_STATUS read misses that read's answer
  // and sets the bit again for the next one.
  logic clock_status_read;
  logic deskew_locked_last;
  logic bridge_present_last;

  assign clock_status_read = read && command_address == ADDRESS_CLOCK_STATUS;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      deskew_locked_last  <= 1'b0;
      bridge_present_last <= 1'b0;
      deskew_lock_lost    <= 1'b0;
      bridge_clock_lost   <= 1'b0;
    end else begin
      deskew_locked_last  <= deskew_pll_locked;
      bridge_present_last <= bridge_clock_present;
      deskew_lock_lost    <= (deskew_lock_lost && !clock_status_read) ||
                             (deskew_locked_last && !deskew_pll_locked);
      bridge_clock_lost   <= (bridge_clock_lost && !clock_status_read) ||
                             (bridge_present_last && !bridge_clock_present);
    end

  // MASK APPLY AND STAGING
  // Selection steps 00, 01, 11, 01, 11 and so on. Bit 0 is the mask in force
  // and copy 1 is active only at 01, so the staging copy is the other one.
  logic [1:0] staging_copy;
  logic [1:0] apply;
  logic [1:0] clear_error;
  logic [1:0] stage;
  logic [1:0] apply_taken;
  logic [1:0] apply_refused;
  logic [1:0] apply_during_test;
  logic [1:0] stage_taken;
  logic [1:0] stage_refused;
  logic       staging_port;
  logic [6:0] staging_word;

  assign staging_port = command_address[7];
  assign staging_word = command_address[6:0];

  for (genvar p = 0; p < 2; p++) begin : gen_mask_port
    assign apply_busy[p]    = mask_selection[p] != mask_acknowledge[p];
    assign mask_in_force[p] = mask_selection[p][0];
    assign staging_copy[p]  = !(mask_selection[p][0] && !mask_selection[p][1]);

    assign apply[p]       = write && command_address == ADDRESS_MASK_CONTROL && command_data[p];
    assign clear_error[p] = write && command_address == ADDRESS_MASK_CONTROL && command_data[8 + p];
    assign stage[p]       = write && staging_space && staging_port == p;

    // The mask rule and the SRAM test each refuse on their own and set their own bit
    assign apply_refused[p]     = apply[p] && (apply_busy[p] || staged[p] != MASK_WORDS);
    assign apply_during_test[p] = apply[p] && sram_test_busy;
    assign apply_taken[p]       = apply[p] && !apply_refused[p] && !apply_during_test[p];
    assign stage_taken[p]       = stage[p] && !apply_busy[p];
    assign stage_refused[p]     = stage[p] && apply_busy[p];

    // Only the all-domain reset, so a reg reset never strands an apply
    always_ff @(posedge clk or posedge mask_reset)
      if (mask_reset)
        mask_selection[p] <= 2'b00;
      else if (apply_taken[p])
        mask_selection[p] <= mask_selection[p] == 2'b01 ? 2'b11 : 2'b01;

    // Written map and count
    // A bridge reset may have lost staging words, rewritten ones too, so the
    // map starts again. The command FIFO is empty meanwhile.
    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        written[p]    <= '0;
        staged[p]     <= '0;
        mask_error[p] <= 1'b0;
      end else begin
        if (apply_taken[p] || bridge_reset_seen) begin
          written[p] <= '0;
          staged[p]  <= '0;
        end else if (stage_taken[p]) begin
          written[p][staging_word] <= 1'b1;
          if (!written[p][staging_word])
            staged[p] <= staged[p] + 8'd1;
        end

        // A clear in the same write as an apply comes first
        mask_error[p] <= (mask_error[p] && !clear_error[p]) || apply_refused[p] ||
                         stage_refused[p];
      end
  end

  // STAGING WRITE BUS
  // Only the enable takes the reg reset. A reset landing on a write then
  // either lets it finish or drops it, but never turns its copy bit towards
  // the active copy.
  always_ff @(posedge clk or posedge reset)
    if (reset)
      mask_write_enable <= 1'b0;
    else
      mask_write_enable <= |stage_taken;

  always_ff @(posedge clk or posedge mask_reset)
    if (mask_reset) begin
      mask_write_port <= 1'b0;
      mask_write_copy <= 1'b0;
      mask_write_word <= '0;
      mask_write_data <= '0;
    end else if (|stage_taken) begin
      mask_write_port <= staging_port;
      mask_write_copy <= staging_copy[staging_port];
      mask_write_word <= staging_word;
      mask_write_data <= command_data;
    end

  // PATTERN SOURCES
  // The select and the settings take the all-domain reset only, so a reg
  // reset never changes a running source. The settings cannot change while
  // the port's source is selected or its select is busy, and the core
  // captures them at the switch.
  logic [1:0] source_control_write;
  logic [1:0] source_clear;
  logic [1:0] select_request;
  logic [1:0] select_taken;
  logic [1:0] select_refused;
  logic [1:0] select_during_test;
  logic [1:0] settings_locked;
  logic [1:0] settings_write;
  logic [1:0] settings_taken;
  logic [1:0] settings_refused;

  for (genvar p = 0; p < 2; p++) begin : gen_source_port
    logic port_write;

    assign source_selected[p] = source_acknowledge[p];
    assign select_busy[p]     = source_select[p] != source_acknowledge[p];
    assign settings_locked[p] = source_selected[p] || select_busy[p];

    assign port_write              = write && port_space && port == p;
    assign source_control_write[p] = port_write && port_register == SOURCE_CONTROL;
    assign source_clear[p]         = source_control_write[p] && command_data[16];

    assign select_request[p]     = source_control_write[p] && command_data[0] != source_select[p];
    assign select_refused[p]     = select_request[p] &&
                                   (port_enable[p] || select_busy[p] || sram_test_busy);
    assign select_during_test[p] = select_request[p] && sram_test_busy;
    assign select_taken[p]       = select_request[p] && !select_refused[p];

    // SOURCE_CONTROL counts as a settings write only where it changes the
    // profile or the count, so a select request alone sets no error.
    assign settings_write[p]   = (source_control_write[p] &&
                                  (command_data[6:4] != written_profile[p] ||
                                   command_data[11:8] != written_count[p])) ||
                                 (port_write && (port_register == SOURCE_SEED ||
                                                 port_register == SOURCE_DIVIDER ||
                                                 port_register == SOURCE_BASE_LO ||
                                                 port_register == SOURCE_BASE_HI));
    assign settings_taken[p]   = settings_write[p] && !settings_locked[p];
    assign settings_refused[p] = settings_write[p] && settings_locked[p];

    always_ff @(posedge clk or posedge mask_reset)
      if (mask_reset) begin
        source_select[p]   <= 1'b0;
        written_profile[p] <= '0;
        written_count[p]   <= '0;
        source_seed[p]     <= '0;
        written_divider[p] <= 16'd50;
        source_base[p]     <= 48'h8000_0000_0000;
      end else begin
        if (select_taken[p])
          source_select[p] <= command_data[0];

        if (settings_taken[p])
          case (port_register)
            SOURCE_CONTROL: begin
              written_profile[p] <= command_data[6:4];
              written_count[p]   <= command_data[11:8];
            end
            SOURCE_SEED:    source_seed[p]        <= command_data;
            SOURCE_DIVIDER: written_divider[p]    <= command_data[15:0];
            SOURCE_BASE_LO: source_base[p][31:0]  <= command_data;
            // Bit 47 stays 1, so source cycles lie above every emulator cycle
            SOURCE_BASE_HI: source_base[p][47:32] <= {1'b1, command_data[14:0]};
            default: ;
          endcase
      end

    // The core gets only values that act as themselves
    assign source_profile[p] = written_profile[p] > 3'd4 ? 3'd0 : written_profile[p];
    assign source_count[p]   = written_count[p] > 4'd8 ? 4'd8 : written_count[p];
    assign source_divider[p] = written_divider[p] < 16'd32 ? 16'd32 : written_divider[p];

    // A clear in the same write as a request comes first
    always_ff @(posedge clk or posedge reset)
      if (reset)
        source_error[p] <= 1'b0;
      else
        source_error[p] <= (source_error[p] && !source_clear[p]) || select_refused[p] ||
                           settings_refused[p] || enable_refused_select[p];
  end

  // SRAM TEST RESULTS
  // The ring's copies of the results take the reg reset and are reloaded
  // by the next result snapshot, which lands within 8 reg_clk cycles of the
  // end of the reset (two two-flop synchronisers each way). These copies
  // take only the all-domain reset and hold for 15 cycles after a reg
  // reset, so a reg reset alone keeps busy and the results.
  logic [3:0] snapshot_settle;
  logic       snapshot_settled;

  assign snapshot_settled = snapshot_settle == '1;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      snapshot_settle <= '0;
    else if (!snapshot_settled)
      snapshot_settle <= snapshot_settle + 4'd1;

  always_ff @(posedge clk or posedge mask_reset)
    if (mask_reset) begin
      result_busy       <= 1'b0;
      result_passed     <= 1'b0;
      result_failed     <= 1'b0;
      result_aborted    <= 1'b0;
      result_refused    <= 1'b0;
      result_answers    <= '0;
      result_background <= '0;
      result_errors     <= '0;
      result_device     <= 1'b0;
      result_address    <= '0;
      result_element    <= '0;
      result_expected   <= '0;
      result_read       <= '0;
    end else if (snapshot_settled) begin
      result_busy       <= sram_result_busy;
      result_passed     <= sram_result_passed;
      result_failed     <= sram_result_failed;
      result_aborted    <= sram_result_aborted;
      result_refused    <= sram_result_refused;
      result_answers    <= sram_result_answers;
      result_background <= sram_result_background;
      result_errors     <= sram_result_errors;
      result_device     <= sram_result_device;
      result_address    <= sram_result_address;
      result_element    <= sram_result_element;
      result_expected   <= sram_result_expected;
      result_read       <= sram_result_read;
    end

  // SRAM TEST START
  // Every accepted start steps the request count, and the ring echoes the
  // count of the last request answered. Busy holds while the two differ, so
  // a snapshot taken before the request arrived never clears it, and then
  // follows the engines.
  logic       sram_control_write;
  logic       words_write;
  logic       start_request;
  logic       start_taken;
  logic       start_refused;
  logic       sram_clear;
  logic       background_refused;
  logic       words_refused;
  logic [7:0] request_count;
  logic       request_open;
  logic       answer_refused;

  assign sram_control_write = write && command_address == ADDRESS_SRAM_TEST_CONTROL;
  assign words_write        = write && command_address == ADDRESS_SRAM_TEST_WORDS;
  assign start_request      = sram_control_write && command_data[0];
  assign sram_clear         = sram_control_write && command_data[8];
  assign start_taken        = start_request && !sram_test_busy &&
                              port_enable == 2'b00 && source_selected == 2'b00 &&
                              select_busy == 2'b00 && !flush_busy && apply_busy == 2'b00;
  assign start_refused      = start_request && !start_taken;
  assign background_refused = sram_control_write && sram_test_busy &&
                              command_data[5:4] != test_background;
  assign words_refused      = words_write && sram_test_busy;

  assign sram_test_busy = request_count != result_answers || result_busy;
  assign answer_refused = request_open && request_count == result_answers && result_refused;

  // Only the all-domain reset, like the echo
  always_ff @(posedge clk or posedge mask_reset)
    if (mask_reset)
      request_count <= '0;
    else if (start_taken)
      request_count <= request_count + 8'd1;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      test_background <= '0;
      test_words      <= 21'h10_0000;
      sram_test_start <= 1'b0;
      request_open    <= 1'b0;
      sram_test_error <= 1'b0;
    end else begin
      sram_test_start <= start_taken;
      request_open    <= request_count != result_answers;

      if (sram_control_write && !background_refused)
        test_background <= command_data[5:4];

      if (words_write && !words_refused)
        test_words <= command_data[20:0];

      // A clear in the same write as a start comes first
      sram_test_error <= (sram_test_error && !sram_clear) || start_refused || answer_refused ||
                         background_refused || words_refused || control_refused ||
                         |select_during_test || |apply_during_test;
    end

  // Loaded only by an accepted start and kept through a reg reset, so they
  // never move while a test runs.
  always_ff @(posedge clk or posedge mask_reset)
    if (mask_reset) begin
      sram_test_background <= '0;
      sram_test_words      <= 21'h10_0000;
    end else if (start_taken) begin
      sram_test_background <= command_data[5:4] == 2'd3 ? 2'd0 : command_data[5:4];
      sram_test_words      <= test_words == '0 || test_words > 21'h10_0000 ? 21'h10_0000 : test_words;
    end

  // LEDS
  assign sram_test_failed = result_failed && !sram_test_busy;

endmodule
