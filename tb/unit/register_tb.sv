// Unit testbench of the register file's bring-up registers, driven alone through its command and response ports.
`timescale 1ns / 1ps

// The test is a list of steps built by a script object and run by one
// executor, because Verilator inlines every task call of a long sequence
// into one coroutine and takes many minutes to compile it.
package register_script;

  // ADDRESSES
  localparam logic [15:0] ID                 = 16'h000;
  localparam logic [15:0] VERSION            = 16'h001;
  localparam logic [15:0] CONTROL            = 16'h002;
  localparam logic [15:0] STATUS             = 16'h003;
  localparam logic [15:0] MASK_CONTROL       = 16'h008;
  localparam logic [15:0] SCRATCH            = 16'h009;
  localparam logic [15:0] CLOCK_STATUS       = 16'h00A;
  localparam logic [15:0] CABLE0_FREQUENCY   = 16'h00B;
  localparam logic [15:0] CABLE1_FREQUENCY   = 16'h00C;
  localparam logic [15:0] BRIDGE_FREQUENCY   = 16'h00D;
  localparam logic [15:0] TEST_CONTROL       = 16'h00E;
  localparam logic [15:0] COMMAND_ERRORS     = 16'h00F;
  localparam logic [15:0] SRAM_TEST_CONTROL  = 16'h030;
  localparam logic [15:0] SRAM_TEST_WORDS    = 16'h031;
  localparam logic [15:0] SRAM_TEST_STATUS   = 16'h032;
  localparam logic [15:0] SRAM_TEST_ERRORS   = 16'h033;
  localparam logic [15:0] SRAM_TEST_ADDRESS  = 16'h034;
  localparam logic [15:0] SRAM_TEST_EXPECTED = 16'h035;
  localparam logic [15:0] SRAM_TEST_READ     = 16'h036;
  localparam logic [15:0] SRAM_TEST_PARITY   = 16'h037;
  localparam logic [15:0] LANE_FIGURES       = 16'h040;
  localparam logic [15:0] MASK_STAGING       = 16'h100;

  // Port space, 0x010 + 16p + offset
  localparam int SOURCE_CONTROL         = 7;
  localparam int SOURCE_SEED            = 8;
  localparam int SOURCE_DIVIDER         = 9;
  localparam int SOURCE_BASE_LO         = 10;
  localparam int SOURCE_BASE_HI         = 11;
  localparam int PORT_TRAININGS         = 12;
  localparam int PORT_TRAINING_FAILURES = 13;
  localparam int PORT_CAUSES            = 14;
  localparam int PORT_SOURCE_HELD       = 15;

  function automatic logic [15:0] port_address(input int port, input int offset);
    return 16'(32'h010 + 16 * port + offset);
  endfunction

  typedef enum {
    WRITE,         // command write, then the model's rules for it
    ERROR_ENTRY,   // failed command whose first word is data
    ISSUE_READ,    // read answered to a later RESPONSE step
    READ_MODEL,    // read compared with the model
    READ_EXPECT,   // read compared with the value in the step
    RESPONSE,      // next answer compared with error and data
    NO_RESPONSES,
    IDLE,
    SET,           // testbench input at a falling edge
    MARK,          // pulse counts to compare against
    PULSES,
    LEVEL,
    OUTPUTS,       // source settings sent to the core
    RESET,
    BRIDGE_RESET_PULSE,   // bridge reset seen in reg_clk for some cycles
    STICKY,
    NOTE
  } kind_t;

  typedef enum {
    NONE,
    ACKNOWLEDGE, TEST_RUNNING, CLOCK_LEVELS, DESKEW, BRIDGE, RESPONSE_READY, READY_LATER, FLUSH_COMPLETE,
    FREQUENCIES, BRIDGE_RESET,
    MASK_ACKNOWLEDGE, SNAPSHOT, LANES, SRAM_RESULTS, SRAM_RUNNING, SRAM_REFUSED, SRAM_END,
    PULSE_TEST, PULSE_FLUSH, PULSE_RESTART, PULSE_START,
    FLUSH_BUSY, FAILED_LED, MASK_STEADY
  } target_t;

  typedef struct {
    kind_t       kind;
    target_t     target;
    int          port;
    int          value;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          use_background;   // data [5:4] from the background in force
    bit          refused;          // source error of the port expected
    logic [1:0]  source_refused;   // CONTROL: source errors expected
    bit          sram_refused;     // SRAM test error expected
    logic [1:0]  enable;           // CONTROL: enables expected
    bit          start;            // SRAM test start expected
    int          command;          // RESET: 0 none, 1 write, 2 read, 3 failed command in the first cycle
    target_t     hook;             // input changed at the take of the command
    int          hook_port;
    int          hook_value;
    int          hook_delay;
    string       when;
  } step_t;

  class Script;
    step_t steps [$];

    function step_t blank(input kind_t kind, input string when);
      step_t step;
      step.kind           = kind;
      step.target         = NONE;
      step.port           = 0;
      step.value          = 0;
      step.address        = '0;
      step.data           = '0;
      step.expected       = '0;
      step.mask           = '1;
      step.use_background = 1'b0;
      step.refused        = 1'b0;
      step.source_refused = '0;
      step.sram_refused   = 1'b0;
      step.enable         = '0;
      step.start          = 1'b0;
      step.command        = 0;
      step.hook           = NONE;
      step.hook_port      = 0;
      step.hook_value     = 0;
      step.hook_delay     = 0;
      step.when           = when;
      return step;
    endfunction

    // BASIC STEPS
    function void note(input string text);
      steps.push_back(blank(NOTE, text));
    endfunction

    function void write(input logic [15:0] address, input logic [31:0] data, input string when = "",
                        input bit refused = 1'b0, input bit sram_refused = 1'b0);
      step_t step;
      step = blank(WRITE, when);
      step.address      = address;
      step.data         = data;
      step.refused      = refused;
      step.sram_refused = sram_refused;
      steps.push_back(step);
    endfunction

    // A write with an input changed delay falling edges after its take
    function void write_hooked(input logic [15:0] address, input logic [31:0] data, input bit refused,
                               input target_t hook, input int hook_port, input int hook_value,
                               input int hook_delay, input string when);
      step_t step;
      step = blank(WRITE, when);
      step.address    = address;
      step.data       = data;
      step.refused    = refused;
      step.hook       = hook;
      step.hook_port  = hook_port;
      step.hook_value = hook_value;
      step.hook_delay = hook_delay;
      steps.push_back(step);
    endfunction

    // A failed command carries its first word; its op may read as a read
    function void error_entry(input logic [31:0] word, input logic [15:0] address = SCRATCH,
                              input bit as_read = 1'b0);
      step_t step;
      step = blank(ERROR_ENTRY, "");
      step.address = address;
      step.data    = word;
      step.value   = int'(as_read);
      steps.push_back(step);
    endfunction

    function void issue_read(input logic [15:0] address);
      step_t step;
      step = blank(ISSUE_READ, "");
      step.address = address;
      steps.push_back(step);
    endfunction

    function void read_model(input logic [15:0] address, input string when);
      step_t step;
      step = blank(READ_MODEL, when);
      step.address = address;
      steps.push_back(step);
    endfunction

    function void read_expect(input logic [15:0] address, input logic [31:0] expected, input string when,
                              input logic [31:0] mask = '1);
      step_t step;
      step = blank(READ_EXPECT, when);
      step.address  = address;
      step.expected = expected;
      step.mask     = mask;
      steps.push_back(step);
    endfunction

    function void response(input bit error, input logic [31:0] expected, input string when);
      step_t step;
      step = blank(RESPONSE, when);
      step.value    = int'(error);
      step.expected = expected;
      steps.push_back(step);
    endfunction

    function void no_responses();
      steps.push_back(blank(NO_RESPONSES, "no answer left over"));
    endfunction

    function void idle(input int cycles);
      step_t step;
      step = blank(IDLE, "");
      step.value = cycles;
      steps.push_back(step);
    endfunction

    function void set(input target_t target, input int port, input int value);
      step_t step;
      step = blank(SET, "");
      step.target = target;
      step.port   = port;
      step.value  = value;
      steps.push_back(step);
    endfunction

    function void mark();
      steps.push_back(blank(MARK, ""));
    endfunction

    function void pulses(input target_t target, input int count, input string when, input logic [31:0] data = '0);
      step_t step;
      step = blank(PULSES, when);
      step.target = target;
      step.value  = count;
      step.data   = data;
      steps.push_back(step);
    endfunction

    function void level(input target_t target, input int port, input int value, input string when);
      step_t step;
      step = blank(LEVEL, when);
      step.target = target;
      step.port   = port;
      step.value  = value;
      steps.push_back(step);
    endfunction

    // A reg reset, or an all-domain reset, with a command presented through
    // it that the first edge after it must take (1 write, 2 read, 3 failed
    // command)
    function void reset(input bit all_domains, input string when, input int command = 0,
                        input logic [15:0] address = '0, input logic [31:0] data = '0, input bit refused = 1'b0,
                        input bit sram_refused = 1'b0);
      step_t step;
      step = blank(RESET, when);
      step.value        = int'(all_domains);
      step.command      = command;
      step.address      = address;
      step.data         = data;
      step.refused      = refused;
      step.sram_refused = sram_refused;
      steps.push_back(step);
    endfunction

    function void bridge_reset(input int cycles);
      step_t step;
      step = blank(BRIDGE_RESET_PULSE, "");
      step.value = cycles;
      steps.push_back(step);
    endfunction

    function void sticky(input int sticky_bit, input int offset);
      step_t step;
      step = blank(STICKY, "");
      step.value      = sticky_bit;
      step.hook_delay = offset;
      steps.push_back(step);
    endfunction

    // CHECK GROUPS
    function void check_status(input string when);
      read_model(STATUS, when);
    endfunction

    function void check_control(input string when);
      read_model(CONTROL, when);
    endfunction

    function void check_source(input int port, input string when);
      step_t step;
      for (int offset = SOURCE_CONTROL; offset <= SOURCE_BASE_HI; offset++)
        read_model(port_address(port, offset), when);
      step = blank(OUTPUTS, when);
      step.port = port;
      steps.push_back(step);
    endfunction

    function void check_sram(input string when);
      for (int address = 32'h030; address <= 32'h037; address++)
        read_model(16'(address), when);
    endfunction

    // WRITES WITH THEIR CHECKS
    function void source_write(input int port, input int offset, input logic [31:0] data, input bit refused,
                               input string when, input bit sram_refused = 1'b0);
      write(port_address(port, offset), data, when, refused, sram_refused);
      idle(2);
      check_status(when);
      check_source(port, when);
    endfunction

    // Refused parts of the write set the source errors and SRAM test error given
    function void control_write(input logic [31:0] data, input logic [1:0] enable, input string when,
                                input logic [1:0] source_refused = 2'b00, input bit sram_refused = 1'b0);
      step_t step;
      step = blank(WRITE, when);
      step.address        = CONTROL;
      step.data           = data;
      step.enable         = enable;
      step.source_refused = source_refused;
      step.sram_refused   = sram_refused;
      steps.push_back(step);
      idle(2);
      check_control(when);
      check_status(when);
    endfunction

    function void sram_control_write(input logic [31:0] data, input bit start, input bit refused,
                                     input string when, input bit use_background = 1'b0);
      step_t step;
      mark();
      step = blank(WRITE, when);
      step.address        = SRAM_TEST_CONTROL;
      step.data           = data;
      step.start          = start;
      step.sram_refused   = refused;
      step.use_background = use_background;
      steps.push_back(step);
      idle(4);
      pulses(PULSE_START, int'(start), when);
      check_status(when);
      read_model(SRAM_TEST_CONTROL, when);
    endfunction

    // Clear with the background in force, which is never a change of it
    function void sram_clear(input string when);
      sram_control_write(32'h0000_0100, 1'b0, 1'b0, when, 1'b1);
    endfunction

    function void stage_mask(input int port);
      for (int word = 0; word < 128; word++)
        write(16'(32'(MASK_STAGING) + 128 * port + word), $urandom);
    endfunction
  endclass

endpackage

module register_tb;
  import register_script::*;

  localparam logic [20:0] WHOLE_DEVICE = 21'h10_0000;

  // CLOCK AND RESETS
  logic clk        = 1'b0;
  logic reset      = 1'b1;   // reg reset
  logic mask_reset = 1'b1;   // all-domain reset

  always #10 clk = !clk;     // reg_clk, 50 MHz

  // DEVICE
  logic                   command_valid   = 1'b0;
  logic                   command_write   = 1'b0;
  logic                   command_error   = 1'b0;
  logic [15:0]            command_address = '0;
  logic [31:0]            command_data    = '0;
  logic                   command_take;
  logic                   response_valid;
  logic                   response_error;
  logic [15:0]            response_address;
  logic [31:0]            response_data;
  logic                   response_ready  = 1'b1;

  logic [1:0][31:0]       port_trainings         = '0;
  logic [1:0][31:0]       port_training_failures = '0;
  logic [1:0][2:0]        port_loss_cause        = '0;
  logic [1:0][2:0]        port_failure_cause     = '0;
  logic [1:0][31:0]       port_source_held       = '0;
  logic [1:0]             cable_clock_present    = '0;

  logic                   system_level     = 1'b1;
  logic                   deskew_level     = 1'b1;
  logic                   bridge_level     = 1'b1;
  logic                   frequency_valid  = 1'b0;
  logic [1:0][31:0]       cable_frequency  = '0;
  logic [31:0]            bridge_frequency = '0;
  logic                   bridge_reset_seen = 1'b0;
  logic [1:0][15:0][31:0] lane_figures     = '0;

  logic [1:0]             port_enable;
  logic                   flush_request;
  logic                   flush_busy;
  logic                   flush_complete   = 1'b0;
  logic                   restart;
  logic                   test_write;
  logic [23:0]            test_count;
  logic                   test_running     = 1'b0;

  logic [1:0][1:0]        mask_selection;
  logic [1:0][1:0]        mask_acknowledge = '0;

  logic [1:0]             source_select;
  logic [1:0][2:0]        source_profile;
  logic [1:0][3:0]        source_count;
  logic [1:0][31:0]       source_seed;
  logic [1:0][15:0]       source_divider;
  logic [1:0][47:0]       source_base;
  logic [1:0]             source_acknowledge = '0;
  logic [1:0]             source_selected;

  logic                   sram_test_start;
  logic [1:0]             sram_test_background;
  logic [20:0]            sram_test_words;
  logic                   sram_test_failed;
  logic [7:0]             sram_result_answers    = '0;
  logic                   sram_result_refused    = 1'b0;
  logic                   sram_result_busy       = 1'b0;
  logic                   sram_result_passed     = 1'b0;
  logic                   sram_result_failed     = 1'b0;
  logic                   sram_result_aborted    = 1'b0;
  logic [1:0]             sram_result_background = '0;
  logic [31:0]            sram_result_errors     = '0;
  logic                   sram_result_device     = 1'b0;
  logic [19:0]            sram_result_address    = '0;
  logic [2:0]             sram_result_element    = '0;
  logic [35:0]            sram_result_expected   = '0;
  logic [35:0]            sram_result_read       = '0;

  // The clock status unit's lock and presence synchronisers read 0 in the
  // reg reset and for two cycles after it, so the levels rise after the
  // reset ends and never fall out of it.
  int   settle = 0;
  logic system_pll_locked;
  logic deskew_pll_locked;
  logic bridge_clock_present;

  always @(posedge clk or posedge reset)
    if (reset)
      settle <= 0;
    else if (settle < 2)
      settle <= settle + 1;

  assign system_pll_locked    = system_level && settle == 2;
  assign deskew_pll_locked    = deskew_level && settle == 2;
  assign bridge_clock_present = bridge_level && settle == 2;

  register_file dut (
    .clk                    (clk),
    .reset                  (reset),
    .mask_reset             (mask_reset),
    .bridge_reset_seen      (bridge_reset_seen),
    .command_valid          (command_valid),
    .command_write          (command_write),
    .command_error          (command_error),
    .command_address        (command_address),
    .command_data           (command_data),
    .command_take           (command_take),
    .response_valid         (response_valid),
    .response_error         (response_error),
    .response_address       (response_address),
    .response_data          (response_data),
    .response_ready         (response_ready),
    .port_up                (2'b00),
    .port_training          (2'b00),
    .port_frames            ('0),
    .port_check_errors      ('0),
    .port_link_losses       ('0),
    .port_stall_us          ('0),
    .port_last_cycle        ('0),
    .port_trainings         (port_trainings),
    .port_training_failures (port_training_failures),
    .port_loss_cause        (port_loss_cause),
    .port_failure_cause     (port_failure_cause),
    .port_source_held       (port_source_held),
    .cable_clock_present    (cable_clock_present),
    .ring_written           (32'd0),
    .ring_sent              (32'd0),
    .ring_acknowledged      (32'd0),
    .epoch                  (8'd0),
    .flush_complete         (flush_complete),
    .system_pll_locked      (system_pll_locked),
    .deskew_pll_locked      (deskew_pll_locked),
    .bridge_clock_present   (bridge_clock_present),
    .frequency_valid        (frequency_valid),
    .cable_frequency        (cable_frequency),
    .bridge_frequency       (bridge_frequency),
    .lane_figures           (lane_figures),
    .port_enable            (port_enable),
    .flush_request          (flush_request),
    .flush_busy             (flush_busy),
    .ack_value              (),
    .ack_write              (),
    .restart                (restart),
    .test_write             (test_write),
    .test_count             (test_count),
    .test_running           (test_running),
    .mask_selection         (mask_selection),
    .mask_write_enable      (),
    .mask_write_port        (),
    .mask_write_copy        (),
    .mask_write_word        (),
    .mask_write_data        (),
    .mask_acknowledge       (mask_acknowledge),
    .source_select          (source_select),
    .source_profile         (source_profile),
    .source_count           (source_count),
    .source_seed            (source_seed),
    .source_divider         (source_divider),
    .source_base            (source_base),
    .source_acknowledge     (source_acknowledge),
    .sram_test_start        (sram_test_start),
    .sram_test_background   (sram_test_background),
    .sram_test_words        (sram_test_words),
    .sram_result_answers    (sram_result_answers),
    .sram_result_refused    (sram_result_refused),
    .sram_result_busy       (sram_result_busy),
    .sram_result_passed     (sram_result_passed),
    .sram_result_failed     (sram_result_failed),
    .sram_result_aborted    (sram_result_aborted),
    .sram_result_background (sram_result_background),
    .sram_result_errors     (sram_result_errors),
    .sram_result_device     (sram_result_device),
    .sram_result_address    (sram_result_address),
    .sram_result_element    (sram_result_element),
    .sram_result_expected   (sram_result_expected),
    .sram_result_read       (sram_result_read),
    .sram_test_failed       (sram_test_failed),
    .source_selected        (source_selected)
  );

  // CHECK HELPERS
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 100)
      $fatal(1, "register_tb: too many errors");
  endfunction

  function automatic string name_of(input logic [15:0] address);
    string port_names [16];
    string names [16];
    port_names = '{"PORT_FRAMES", "PORT_CHECK_ERRORS", "PORT_LINK_LOSSES", "PORT_STALL_US",
                   "PORT_LAST_CYCLE_LO", "PORT_LAST_CYCLE_HI", "MASK_STAGED", "SOURCE_CONTROL", "SOURCE_SEED",
                   "SOURCE_DIVIDER", "SOURCE_BASE_LO", "SOURCE_BASE_HI", "PORT_TRAININGS",
                   "PORT_TRAINING_FAILURES", "PORT_CAUSES", "PORT_SOURCE_HELD"};
    names      = '{"ID", "VERSION", "CONTROL", "STATUS", "ACK", "RING_WRITTEN", "RING_SENT", "RING_LEVEL",
                   "MASK_CONTROL", "SCRATCH", "CLOCK_STATUS", "CABLE0_FREQUENCY", "CABLE1_FREQUENCY",
                   "BRIDGE_FREQUENCY", "TEST_CONTROL", "COMMAND_ERRORS"};
    if (address < 16'h010)
      return names[address[3:0]];
    else if (address < 16'h030)
      return $sformatf("%s of port %0d", port_names[address[3:0]], address[5] ? 1 : 0);
    else if (address <= SRAM_TEST_PARITY)
      return $sformatf("%s", address == SRAM_TEST_CONTROL ? "SRAM_TEST_CONTROL" :
                             address == SRAM_TEST_WORDS ? "SRAM_TEST_WORDS" :
                             address == SRAM_TEST_STATUS ? "SRAM_TEST_STATUS" :
                             address == SRAM_TEST_ERRORS ? "SRAM_TEST_ERRORS" :
                             address == SRAM_TEST_ADDRESS ? "SRAM_TEST_ADDRESS" :
                             address == SRAM_TEST_EXPECTED ? "SRAM_TEST_EXPECTED" :
                             address == SRAM_TEST_READ ? "SRAM_TEST_READ" : "SRAM_TEST_PARITY");
    else if (address >= LANE_FIGURES && address < 16'h060)
      return $sformatf("LANE_FIGURES of port %0d lane %0d", address[4] ? 1 : 0, address[3:0]);
    return $sformatf("address %03h", address);
  endfunction

  // PULSE MONITORS
  int          test_writes    = 0;
  logic [23:0] test_count_seen;
  int          flush_requests = 0;
  int          restarts       = 0;
  int          starts         = 0;
  logic [1:0]  start_background;
  logic [20:0] start_words;

  always @(posedge clk) begin
    if (test_write) begin
      test_writes++;
      test_count_seen = test_count;
    end
    if (flush_request)
      flush_requests++;
    if (restart)
      restarts++;
    if (sram_test_start) begin
      starts++;
      start_background = sram_test_background;
      start_words      = sram_test_words;
    end
  end

  // No port takes or gives a transfer while the logic behind it is in reset
  always @(posedge clk)
    if (reset && (command_take || response_valid))
      fail($sformatf("command take %b, response valid %b in the reg reset", command_take, response_valid));

  // RESPONSES
  typedef struct packed {
    logic        error;
    logic [15:0] address;
    logic [31:0] data;
  } response_t;

  response_t responses [$];
  int        ready_countdown = 0;

  always @(posedge clk) begin
    if (response_valid && response_ready)
      responses.push_back('{response_error, response_address, response_data});
    if (ready_countdown > 0) begin
      ready_countdown <= ready_countdown - 1;
      if (ready_countdown == 1)
        response_ready <= 1'b1;
    end
  end

  // EXPECTED STATE
  // Kept from the rules of the interface specification; acknowledges,
  // snapshots and SRAM answers are the testbench's own inputs.
  logic [1:0]       enable_m;
  logic [1:0]       select_m;
  logic [1:0]       source_error_m;
  logic [1:0][2:0]  profile_m;
  logic [1:0][3:0]  count_m;
  logic [1:0][31:0] seed_m;
  logic [1:0][15:0] divider_m;
  logic [1:0][47:0] base_m;
  logic             sram_error_m;
  logic [1:0]       background_m;
  logic [20:0]      words_m;
  logic [7:0]       requests_m;          // starts accepted since the all-domain reset
  logic [1:0]       start_background_m;  // what an accepted start sends
  logic [20:0]      start_words_m;
  logic [31:0]      scratch_m;
  logic [23:0]      test_m;
  logic [31:0]      command_errors_m;
  logic             deskew_lost_m;
  logic             bridge_lost_m;

  function automatic void model_reg_reset();
    enable_m         = 2'b11;
    source_error_m   = '0;
    sram_error_m     = 1'b0;
    background_m     = '0;
    words_m          = WHOLE_DEVICE;
    scratch_m        = '0;
    test_m           = '0;
    command_errors_m = '0;
    deskew_lost_m    = 1'b0;
    bridge_lost_m    = 1'b0;
  endfunction

  function automatic void model_all_reset();
    model_reg_reset();
    select_m   = '0;
    profile_m  = '0;
    count_m    = '0;
    seed_m     = '0;
    divider_m  = '{16'd50, 16'd50};
    base_m     = '{48'h8000_0000_0000, 48'h8000_0000_0000};
    requests_m = '0;
  endfunction

  function automatic logic sram_busy_m();
    return requests_m != sram_result_answers || sram_result_busy;
  endfunction

  function automatic logic [31:0] status_m();
    return {2'b00, sram_error_m, sram_busy_m(), source_acknowledge, source_error_m, select_m ^ source_acknowledge,
            22'd0};
  endfunction

  function automatic logic [31:0] clock_status_m();
    return {21'd0, bridge_lost_m, deskew_lost_m, frequency_valid, 3'd0, cable_clock_present, bridge_level,
            deskew_level, system_level};
  endfunction

  // Value that a read must return
  function automatic logic [31:0] model_value(input logic [15:0] address);
    int port;
    port = address[5] ? 1 : 0;
    case (address)
      ID:                 return 32'h5754_5531;
      VERSION:            return 32'h0000_0202;
      CONTROL:            return {30'd0, enable_m};
      STATUS:             return status_m();
      SCRATCH:            return scratch_m;
      CLOCK_STATUS:       return clock_status_m();
      CABLE0_FREQUENCY:   return cable_frequency[0];
      CABLE1_FREQUENCY:   return cable_frequency[1];
      BRIDGE_FREQUENCY:   return bridge_frequency;
      TEST_CONTROL:       return {test_running, 7'd0, test_m};
      COMMAND_ERRORS:     return command_errors_m;
      SRAM_TEST_CONTROL:  return {26'd0, background_m, 4'd0};
      SRAM_TEST_WORDS:    return {11'd0, words_m};
      SRAM_TEST_STATUS:   return {23'd0, sram_result_device, 2'b00, sram_result_background, sram_result_aborted,
                                  sram_result_failed, sram_result_passed, sram_busy_m()};
      SRAM_TEST_ERRORS:   return sram_result_errors;
      SRAM_TEST_ADDRESS:  return {1'b0, sram_result_element, 3'd0, sram_result_device, 4'd0, sram_result_address};
      SRAM_TEST_EXPECTED: return sram_result_expected[31:0];
      SRAM_TEST_READ:     return sram_result_read[31:0];
      SRAM_TEST_PARITY:   return {12'd0, sram_result_read[35:32], 12'd0, sram_result_expected[35:32]};
      default: ;
    endcase
    if (address >= LANE_FIGURES && address < 16'h060)
      return lane_figures[address[4] ? 1 : 0][address[3:0]];
    if (address >= 16'h010 && address < 16'h030)
      case (int'(address[3:0]))
        SOURCE_CONTROL:         return {20'd0, count_m[port], 1'b0, profile_m[port], 3'd0, select_m[port]};
        SOURCE_SEED:            return seed_m[port];
        SOURCE_DIVIDER:         return {16'd0, divider_m[port]};
        SOURCE_BASE_LO:         return base_m[port][31:0];
        SOURCE_BASE_HI:         return {16'd0, base_m[port][47:32]};
        PORT_TRAININGS:         return port_trainings[port];
        PORT_TRAINING_FAILURES: return port_training_failures[port];
        PORT_CAUSES:            return {21'd0, port_failure_cause[port], 5'd0, port_loss_cause[port]};
        PORT_SOURCE_HELD:       return port_source_held[port];
        default: ;
      endcase
    return 32'd0;
  endfunction

  // STATUS is checked in bits 22 to 31, and the results of a test only
  // in busy while a new one is busy
  function automatic logic [31:0] model_mask(input logic [15:0] address);
    if (address == STATUS)
      return 32'hFFC0_0000;
    if (address == SRAM_TEST_STATUS && sram_busy_m())
      return 32'hFFFF_FE01;
    return 32'hFFFF_FFFF;
  endfunction

  // The rules of a write that the register file has executed
  function automatic void model_write(input logic [15:0] address, input logic [31:0] data, input step_t step);
    int port;
    int offset;
    port   = address[5] ? 1 : 0;
    offset = int'(address[3:0]);
    case (address)
      SCRATCH:      scratch_m = data;
      TEST_CONTROL: test_m = data[23:0];
      CONTROL: begin
        enable_m       = step.enable;
        source_error_m = source_error_m | step.source_refused;
        if (step.sram_refused)
          sram_error_m = 1'b1;
      end
      // Outside a test the background is written whether or not the start
      // is taken; while busy only a write that keeps it is taken.
      SRAM_TEST_CONTROL: begin
        if (data[8])
          sram_error_m = 1'b0;
        if (step.sram_refused)
          sram_error_m = 1'b1;
        if (!sram_busy_m() || data[5:4] == background_m)
          background_m = data[5:4];
        if (step.start) begin
          requests_m++;
          start_background_m = data[5:4] == 2'd3 ? 2'd0 : data[5:4];
          start_words_m      = words_m == 0 || words_m > WHOLE_DEVICE ? WHOLE_DEVICE : words_m;
        end
      end
      SRAM_TEST_WORDS:
        if (step.sram_refused)
          sram_error_m = 1'b1;
        else
          words_m = data[20:0];
      MASK_CONTROL:
        if (step.sram_refused)
          sram_error_m = 1'b1;
      default:
        if (address >= 16'h010 && address < 16'h030 && offset >= SOURCE_CONTROL && offset <= SOURCE_BASE_HI) begin
          if (offset == SOURCE_CONTROL && data[16])
            source_error_m[port] = 1'b0;
          if (step.sram_refused)
            sram_error_m = 1'b1;
          if (step.refused)
            source_error_m[port] = 1'b1;
          else
            case (offset)
              SOURCE_CONTROL: begin
                select_m[port]  = data[0];
                profile_m[port] = data[6:4];
                count_m[port]   = data[11:8];
              end
              SOURCE_SEED:    seed_m[port]        = data;
              SOURCE_DIVIDER: divider_m[port]     = data[15:0];
              SOURCE_BASE_LO: base_m[port][31:0]  = data;
              default:        base_m[port][47:32] = data[15:0] | 16'h8000;
            endcase
        end
    endcase
  endfunction

  // TESTBENCH INPUTS
  function automatic void set_input(input target_t target, input int port, input int value);
    case (target)
      ACKNOWLEDGE:    source_acknowledge[port] = value[0];
      TEST_RUNNING:   test_running = value[0];
      CLOCK_LEVELS: begin
        deskew_lost_m = deskew_lost_m || (deskew_level && !value[1]);
        bridge_lost_m = bridge_lost_m || (bridge_level && !value[2]);
        {frequency_valid, cable_clock_present, bridge_level, deskew_level, system_level} = value[5:0];
      end
      DESKEW: begin
        deskew_lost_m = deskew_lost_m || (deskew_level && !value[0]);
        deskew_level  = value[0];
      end
      BRIDGE: begin
        bridge_lost_m = bridge_lost_m || (bridge_level && !value[0]);
        bridge_level  = value[0];
      end
      FREQUENCIES: begin
        cable_frequency[0] = $urandom;
        cable_frequency[1] = $urandom;
        bridge_frequency   = $urandom;
      end
      BRIDGE_RESET:   bridge_reset_seen = value[0];
      RESPONSE_READY: response_ready = value[0];
      READY_LATER:    ready_countdown = value;
      FLUSH_COMPLETE: flush_complete = value[0];
      MASK_ACKNOWLEDGE: mask_acknowledge[port] = mask_selection[port];
      SNAPSHOT:
        for (int index = 0; index < 2; index++) begin
          port_trainings[index]         = $urandom;
          port_training_failures[index] = $urandom;
          port_loss_cause[index]        = 3'($urandom);
          port_failure_cause[index]     = 3'($urandom);
          port_source_held[index]       = $urandom;
        end
      LANES:
        for (int index = 0; index < 32; index++)
          lane_figures[index / 16][index % 16] = {1'b1, 7'd0, 24'($urandom)};
      SRAM_RESULTS:
        case (value)
          0: begin
            sram_result_passed     = 1'b1;
            sram_result_background = 2'd2;
            sram_result_errors     = 32'h0000_0011;
            sram_result_address    = 20'h0_1234;
            sram_result_element    = 3'd2;
            sram_result_expected   = 36'hA_5555_AAAA;
            sram_result_read       = 36'h5_AAAA_5555;
            sram_result_device     = 1'b1;
          end
          default: begin
            sram_result_errors   = 32'h0000_0123;
            sram_result_device   = 1'b1;
            sram_result_address  = 20'hA_BCDE;
            sram_result_element  = 3'd4;
            sram_result_expected = 36'h9_1234_5678;
            sram_result_read     = 36'h6_8765_4321;
          end
        endcase
      // The echo of the request; the held background and count must not
      // have moved since the start, whatever came between
      SRAM_RUNNING: begin
        if (sram_test_background !== start_background || sram_test_words !== start_words)
          fail($sformatf("background %0d and %0d words moved from %0d and %0d before the answer",
                         sram_test_background, sram_test_words, start_background, start_words));
        sram_result_answers    = requests_m;
        sram_result_busy       = 1'b1;
        sram_result_refused    = 1'b0;
        sram_result_passed     = 1'b0;
        sram_result_failed     = 1'b0;
        sram_result_aborted    = 1'b0;
        sram_result_background = start_background;
        sram_result_errors     = '0;
      end
      SRAM_REFUSED: begin
        sram_result_answers = requests_m;
        sram_result_refused = 1'b1;
        sram_result_busy    = 1'b0;
        sram_result_passed  = 1'b0;
        sram_result_failed  = 1'b0;
        sram_result_aborted = 1'b0;
        sram_error_m        = 1'b1;
      end
      SRAM_END: begin
        sram_result_busy    = 1'b0;
        sram_result_passed  = value[0];
        sram_result_failed  = value[1];
        sram_result_aborted = value[2];
      end
      default: ;
    endcase
  endfunction

  // COMMAND DRIVER
  // A command is presented at a falling edge and taken at the rising edge
  // at which command_take is high; take_edge marks the falling edge before
  // it, where a hooked input change is made.
  event    take_edge;
  bit      hook_armed = 1'b0;
  target_t hook_target;
  int      hook_port;
  int      hook_value;
  int      hook_delay;

  initial forever begin
    @(take_edge);
    if (hook_armed) begin
      hook_armed = 1'b0;
      repeat (hook_delay) @(negedge clk);
      set_input(hook_target, hook_port, hook_value);
    end
  end

  task automatic issue(input bit write, input bit error, input logic [15:0] address, input logic [31:0] data);
    int guard;
    guard = 0;
    @(negedge clk);
    command_valid   = 1'b1;
    command_write   = write;
    command_error   = error;
    command_address = address;
    command_data    = data;
    #1;
    while (!command_take) begin
      @(negedge clk);
      #1;
      if (++guard > 200) begin
        fail($sformatf("command to %s not taken in 200 cycles", name_of(address)));
        break;
      end
    end
    -> take_edge;
    @(posedge clk);
    #1 command_valid = 1'b0;
  endtask

  task automatic next_response(output response_t response);
    int guard;
    guard = 0;
    while (responses.size() == 0 && guard < 100) begin
      @(posedge clk);
      #1;
      guard++;
    end
    if (responses.size() == 0) begin
      fail("no answer in 100 cycles");
      response = '0;
    end else begin
      response = responses.pop_front();
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    response_t response;
    issue(1'b0, 1'b0, address, '0);
    next_response(response);
    if (response.error || response.address != address)
      fail($sformatf("read of %s answered with error %b for address %03h", name_of(address), response.error,
                     response.address));
    data = response.data;
  endtask

  // EXECUTOR
  int pulse_mark [4];

  task automatic execute(input step_t step);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    response_t   response;
    int          port;
    int          seen;
    port = step.port;
    if (step.hook != NONE) begin
      hook_target = step.hook;
      hook_port   = step.hook_port;
      hook_value  = step.hook_value;
      hook_delay  = step.hook_delay;
      hook_armed  = 1'b1;
    end
    case (step.kind)
      WRITE: begin
        data = step.data;
        if (step.use_background)
          data[5:4] = background_m;
        issue(1'b1, 1'b0, step.address, data);
        model_write(step.address, data, step);
      end

      ERROR_ENTRY: begin
        issue(step.value == 0, 1'b1, step.address, step.data);
        command_errors_m++;
      end

      ISSUE_READ:
        issue(1'b0, 1'b0, step.address, '0);

      READ_MODEL, READ_EXPECT: begin
        if (step.kind == READ_MODEL) begin
          expected = model_value(step.address);
          mask     = model_mask(step.address);
        end else begin
          expected = step.expected;
          mask     = step.mask;
        end
        read(step.address, data);
        checks++;
        if (step.kind == READ_MODEL && step.address == STATUS) begin
          string names [10];
          names = '{"port 0 select busy", "port 1 select busy", "port 0 source error", "port 1 source error",
                    "port 0 source selected", "port 1 source selected", "SRAM test busy", "SRAM test error",
                    "bit 30", "bit 31"};
          for (int index = 22; index < 32; index++)
            if (data[index] !== expected[index])
              fail($sformatf("%s: STATUS bit %0d (%s) reads %b", step.when, index, names[index - 22], data[index]));
          if (source_selected !== source_acknowledge)
            fail($sformatf("%s: source selected LEDs %b, acknowledges %b", step.when, source_selected,
                           source_acknowledge));
        end else if ((data & mask) !== (expected & mask)) begin
          fail($sformatf("%s: %s reads %08h, expected %08h (mask %08h)", step.when, name_of(step.address), data,
                         expected, mask));
        end
        if (step.address == CONTROL && port_enable !== enable_m)
          fail($sformatf("%s: port enables %b sent, %b expected", step.when, port_enable, enable_m));
        if (step.address == CLOCK_STATUS) begin
          deskew_lost_m = 1'b0;
          bridge_lost_m = 1'b0;
        end
      end

      RESPONSE: begin
        next_response(response);
        checks++;
        if (response.error !== step.value[0] || response.data !== step.expected)
          fail($sformatf("%s: answer is error %b, %08h; expected error %b, %08h", step.when, response.error,
                         response.data, step.value[0], step.expected));
      end

      NO_RESPONSES: begin
        repeat (4) @(posedge clk);
        if (responses.size() != 0)
          fail($sformatf("%0d answers nobody asked for", responses.size()));
      end

      IDLE:
        repeat (step.value) @(negedge clk);

      SET: begin
        @(negedge clk);
        set_input(step.target, port, step.value);
      end

      MARK:
        pulse_mark = '{test_writes, flush_requests, restarts, starts};

      PULSES: begin
        case (step.target)
          PULSE_TEST:    seen = test_writes - pulse_mark[0];
          PULSE_FLUSH:   seen = flush_requests - pulse_mark[1];
          PULSE_RESTART: seen = restarts - pulse_mark[2];
          default:       seen = starts - pulse_mark[3];
        endcase
        checks++;
        if (seen != step.value)
          fail($sformatf("%s: %0d %s pulses, %0d expected", step.when, seen, step.target.name(), step.value));
        else if (step.target == PULSE_TEST && seen != 0 && test_count_seen !== step.data[23:0])
          fail($sformatf("%s: TEST count %06h sent, %06h written", step.when, test_count_seen, step.data[23:0]));
        else if (step.target == PULSE_START && seen != 0 &&
                 (start_background !== start_background_m || start_words !== start_words_m))
          fail($sformatf("%s: start sent background %0d and %0h words, expected %0d and %0h", step.when,
                         start_background, start_words, start_background_m, start_words_m));
      end

      LEVEL: begin
        case (step.target)
          FLUSH_BUSY: seen = int'(flush_busy);
          FAILED_LED: seen = int'(sram_test_failed);
          default:    seen = int'(mask_selection[port] == mask_acknowledge[port]);
        endcase
        checks++;
        if (seen != step.value)
          fail($sformatf("%s: %s is %0d", step.when, step.target.name(), seen));
      end

      // Settings to the core carry the values that the written ones act as
      OUTPUTS: begin
        logic [2:0]  profile;
        logic [3:0]  count;
        logic [15:0] divider;
        profile = profile_m[port] > 3'd4 ? 3'd0 : profile_m[port];
        count   = count_m[port] > 4'd8 ? 4'd8 : count_m[port];
        divider = divider_m[port] < 16'd32 ? 16'd32 : divider_m[port];
        checks++;
        if (source_select[port] !== select_m[port])
          fail($sformatf("%s: port %0d select sent %b, written %b", step.when, port, source_select[port],
                         select_m[port]));
        if (source_profile[port] !== profile || source_count[port] !== count)
          fail($sformatf("%s: port %0d profile %0d and N %0d sent, %0d and %0d act as %0d and %0d", step.when, port,
                         source_profile[port], source_count[port], profile_m[port], count_m[port], profile, count));
        if (source_seed[port] !== seed_m[port] || source_divider[port] !== divider)
          fail($sformatf("%s: port %0d seed %08h and divider %0d sent, %08h and %0d expected", step.when, port,
                         source_seed[port], source_divider[port], seed_m[port], divider));
        if (source_base[port] !== base_m[port])
          fail($sformatf("%s: port %0d base %012h sent, %012h expected", step.when, port, source_base[port],
                         base_m[port]));
      end

      // A reset changes between edges, so the checks on every edge see it
      // with its effect. A command presented through it must be taken at
      // the first edge after it.
      RESET: begin
        @(negedge clk);
        reset = 1'b1;
        if (step.value != 0)
          mask_reset = 1'b1;
        if (step.command != 0) begin
          command_valid   = 1'b1;
          command_write   = step.command != 2;
          command_error   = step.command == 3;
          command_address = step.address;
          command_data    = step.data;
        end
        repeat (5) @(negedge clk);
        if (step.value != 0) begin
          mask_acknowledge       = '0;
          source_acknowledge     = '0;
          sram_result_answers    = '0;
          sram_result_refused    = 1'b0;
          sram_result_busy       = 1'b0;
          sram_result_passed     = 1'b0;
          sram_result_failed     = 1'b0;
          sram_result_aborted    = 1'b0;
          sram_result_background = '0;
          sram_result_errors     = '0;
          sram_result_device     = 1'b0;
          sram_result_address    = '0;
          sram_result_element    = '0;
          sram_result_expected   = '0;
          sram_result_read       = '0;
          model_all_reset();
        end else begin
          model_reg_reset();
        end
        reset      = 1'b0;
        mask_reset = 1'b0;
        if (step.command != 0) begin
          #1;
          checks++;
          if (!command_take)
            fail($sformatf("%s: first cycle after the %s reset, %s of %s not taken", step.when,
                           step.value != 0 ? "all-domain" : "reg",
                           step.command == 1 ? "write" : step.command == 2 ? "read" : "failed command",
                           name_of(step.address)));
          @(posedge clk);
          #1 command_valid = 1'b0;
          if (step.command == 1)
            model_write(step.address, step.data, step);
          else if (step.command == 3)
            command_errors_m++;
        end
      end

      // Only the written maps take the bridge reset, which the register file
      // sees in reg_clk; no command arrives meanwhile.
      BRIDGE_RESET_PULSE: begin
        @(negedge clk);
        bridge_reset_seen = 1'b1;
        repeat (step.value) @(negedge clk);
        bridge_reset_seen = 1'b0;
      end

      // A fall of deskew lock (bit 9) or bridge presence (bit 10) at an
      // offset from the cycle that executes a CLOCK_STATUS read, 0 being
      // that cycle. It must show in exactly one of that read and the next,
      // and in the next one where it falls in the read's own cycle.
      STICKY: begin
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] third;
        target_t     target;
        string       name;
        int          offset;
        offset = step.hook_delay;
        target = step.value == 9 ? DESKEW : BRIDGE;
        name   = step.value == 9 ? "deskew PLL lock lost" : "bridge clock lost";
        if (offset < 0) begin
          @(negedge clk);
          set_input(target, 0, 0);
          repeat (-offset - 1) @(negedge clk);
        end else begin
          hook_target = target;
          hook_port   = 0;
          hook_value  = 0;
          hook_delay  = offset;
          hook_armed  = 1'b1;
        end
        read(CLOCK_STATUS, first);
        repeat (6) @(negedge clk);
        deskew_level = 1'b1;
        bridge_level = 1'b1;
        repeat (4) @(negedge clk);
        read(CLOCK_STATUS, second);
        read(CLOCK_STATUS, third);
        deskew_lost_m = 1'b0;
        bridge_lost_m = 1'b0;
        checks++;
        if (first[step.value] + second[step.value] != 1 || third[step.value])
          fail($sformatf("%s %0d cycles from a CLOCK_STATUS read shows as %b, %b and %b in three reads", name,
                         offset, first[step.value], second[step.value], third[step.value]));
        else if (offset == 0 && (first[step.value] || !second[step.value]))
          fail($sformatf("%s in the cycle of a CLOCK_STATUS read shows in that read, not the next", name));
        if (third[10:9] != 2'b00 || third[2:0] != 3'b111)
          fail($sformatf("CLOCK_STATUS %08h after the sticky bits were read", third));
      end

      NOTE:
        $display("%0t %s", $time, step.when);

      default: ;
    endcase
  endtask

  // SCRIPT
  Script script;

  localparam logic [31:0] SCRATCH_WORDS [4] = '{32'h1234_5678, 32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};
  localparam logic [31:0] TEST_WORDS [3]    = '{32'h0010_0001, 32'h001F_FFFF, 32'h0000_0001};
  localparam logic [15:0] UNUSED [11]       = '{16'h038, 16'h03C, 16'h03F, 16'h060, 16'h07F, 16'h0FF, 16'h200,
                                                16'h440, 16'h7FF, 16'h840, 16'hFFF};

  // SOURCE_CONTROL word with the profile and N that the port holds at that
  // point of the script
  function automatic logic [31:0] source_control(input bit select, input bit clear, input logic [3:0] count,
                                                 input logic [2:0] profile);
    return {15'd0, clear, 4'd0, count, 1'b0, profile, 3'd0, select};
  endfunction

  function automatic void build();
    string name;
    script = new();

    // RESET VALUES
    script.reset(1, "all-domain reset");
    script.idle(4);
    script.read_expect(ID, 32'h5754_5531, "reset value");
    script.read_expect(VERSION, 32'h0000_0202, "reset value");
    script.read_expect(SCRATCH, 32'h0000_0000, "reset value");
    script.read_expect(TEST_CONTROL, 32'h0000_0000, "reset value");
    script.read_expect(COMMAND_ERRORS, 32'h0000_0000, "reset value");
    script.read_expect(SRAM_TEST_CONTROL, 32'h0000_0000, "reset value");
    script.read_expect(SRAM_TEST_WORDS, 32'h0010_0000, "reset value");
    for (int address = 32'h032; address <= 32'h037; address++)
      script.read_expect(16'(address), 32'h0000_0000, "reset value");
    script.read_expect(16'h038, 32'h0000_0000, "unused address");
    script.read_expect(16'h03F, 32'h0000_0000, "unused address");
    script.read_expect(CONTROL, 32'h0000_0003, "reset value");
    script.read_expect(STATUS, 32'h0000_0000, "reset value", 32'hFFC0_0000);
    script.read_expect(CLOCK_STATUS, 32'h0000_0007, "reset value");
    for (int port = 0; port < 2; port++) begin
      script.read_expect(port_address(port, SOURCE_CONTROL), 32'h0000_0000, "reset value");
      script.read_expect(port_address(port, SOURCE_SEED), 32'h0000_0000, "reset value");
      script.read_expect(port_address(port, SOURCE_DIVIDER), 32'h0000_0032, "reset value");
      script.read_expect(port_address(port, SOURCE_BASE_LO), 32'h0000_0000, "reset value");
      script.read_expect(port_address(port, SOURCE_BASE_HI), 32'h0000_8000, "reset value");
      script.check_source(port, "reset value");
    end
    script.pulses(PULSE_TEST, 0, "out of the reset");
    script.pulses(PULSE_START, 0, "out of the reset");
    script.pulses(PULSE_FLUSH, 0, "out of the reset");
    script.pulses(PULSE_RESTART, 0, "out of the reset");
    script.note("reset values checked");

    // SCRATCH AND READ-ONLY REGISTERS
    for (int index = 0; index < 4; index++) begin
      script.write(SCRATCH, SCRATCH_WORDS[index]);
      script.read_expect(SCRATCH, SCRATCH_WORDS[index], "SCRATCH written");
    end
    script.write(VERSION, 32'h1234_5678);
    script.write(ID, 32'h0);
    script.write(COMMAND_ERRORS, 32'h55);
    script.write(port_address(0, PORT_SOURCE_HELD), 32'h77);
    script.write(LANE_FIGURES, 32'h88);
    script.read_expect(VERSION, 32'h0000_0202, "write to read-only VERSION");
    script.read_expect(ID, 32'h5754_5531, "write to read-only ID");
    script.read_expect(COMMAND_ERRORS, 32'h0000_0000, "write to read-only COMMAND_ERRORS");
    script.read_expect(LANE_FIGURES, 32'h0000_0000, "write to read-only LANE_FIGURES");

    // Writes to the other read-only and unused addresses of the new map
    for (int address = 32'h00A; address <= 32'h00D; address++)
      script.write(16'(address), 32'hFFFF_FFFF);
    for (int address = 32'h032; address <= 32'h03F; address++)
      script.write(16'(address), 32'hFFFF_FFFF);
    for (int port = 0; port < 2; port++)
      for (int offset = PORT_TRAININGS; offset <= PORT_SOURCE_HELD; offset++)
        script.write(port_address(port, offset), 32'hFFFF_FFFF);
    script.write(16'h05F, 32'hFFFF_FFFF);
    script.write(16'h060, 32'hFFFF_FFFF);
    script.write(16'h0FF, 32'hFFFF_FFFF);
    script.check_sram("writes to read-only SRAM test registers");
    script.read_expect(CLOCK_STATUS, 32'h0000_0007, "write to read-only CLOCK_STATUS");
    for (int address = 32'h00B; address <= 32'h00D; address++)
      script.read_expect(16'(address), 32'h0000_0000, "write to a read-only frequency");
    for (int port = 0; port < 2; port++)
      for (int offset = PORT_TRAININGS; offset <= PORT_SOURCE_HELD; offset++)
        script.read_expect(port_address(port, offset), 32'h0000_0000, "write to a read-only core figure");
    script.read_expect(16'h05F, 32'h0000_0000, "write to read-only LANE_FIGURES");
    foreach (UNUSED[index])
      script.read_expect(UNUSED[index], 32'h0000_0000, "unused address");
    script.read_expect(MASK_CONTROL, 32'h0000_0000, "write-only MASK_CONTROL");
    script.read_expect(MASK_STAGING, 32'h0000_0000, "write-only MASK_STAGING");
    script.write(SCRATCH, 32'h0BAD_CAFE);

    // SNAPSHOT REGISTERS AND LANE FIGURES
    for (int round = 0; round < 3; round++) begin
      script.set(SNAPSHOT, 0, 0);
      script.set(FREQUENCIES, 0, 0);
      script.idle(2);
      for (int port = 0; port < 2; port++)
        for (int offset = PORT_TRAININGS; offset <= PORT_SOURCE_HELD; offset++)
          script.read_model(port_address(port, offset), "snapshot");
      for (int address = 32'h00B; address <= 32'h00D; address++)
        script.read_model(16'(address), "frequency");
    end
    for (int round = 0; round < 2; round++) begin
      script.set(LANES, 0, 0);
      script.idle(2);
      for (int address = 32'h040; address < 32'h060; address++)
        script.read_model(16'(address), "LANE_FIGURES");
      foreach (UNUSED[index])
        script.read_expect(UNUSED[index], 32'h0000_0000, "unused address beside the lane figures");
    end
    script.note("snapshot registers and lane figures checked");

    // CLOCK STATUS LEVELS AND STICKY BITS
    for (int round = 0; round < 24; round++) begin
      script.set(CLOCK_LEVELS, 0, round == 0 ? 32'h3F : 32'($urandom % 64));
      script.idle(4);
      script.read_model(CLOCK_STATUS, "clock levels");
      script.read_model(CLOCK_STATUS, "clock levels read again");
    end
    script.set(CLOCK_LEVELS, 0, 32'h3F);
    script.idle(4);
    script.read_model(CLOCK_STATUS, "clock levels restored");
    for (int offset = -3; offset <= 3; offset++) begin
      script.sticky(9, offset);
      script.sticky(10, offset);
    end

    // A loss still in force shows once
    script.set(DESKEW, 0, 0);
    script.idle(4);
    script.read_expect(CLOCK_STATUS, 32'h0000_031D, "deskew lock down");
    script.read_expect(CLOCK_STATUS, 32'h0000_011D, "deskew lock still down");
    script.set(BRIDGE, 0, 0);
    script.idle(4);
    script.read_expect(CLOCK_STATUS, 32'h0000_0519, "bridge clock absent");
    script.read_expect(CLOCK_STATUS, 32'h0000_0119, "bridge clock still absent");
    script.set(DESKEW, 0, 1);
    script.set(BRIDGE, 0, 1);
    script.idle(4);
    script.read_expect(CLOCK_STATUS, 32'h0000_011F, "clocks back");

    // Only a read clears them, never a write
    script.set(DESKEW, 0, 0);
    script.set(DESKEW, 0, 1);
    script.set(BRIDGE, 0, 0);
    script.set(BRIDGE, 0, 1);
    script.idle(2);
    script.write(CLOCK_STATUS, 32'h0000_0000);
    script.write(CLOCK_STATUS, 32'hFFFF_FFFF);
    script.read_expect(CLOCK_STATUS, 32'h0000_071F, "losses written over");
    script.read_expect(CLOCK_STATUS, 32'h0000_011F, "losses read");
    script.note("clock status checked");

    // TEST CONTROL
    script.mark();
    script.write(TEST_CONTROL, 32'h0000_0005);
    script.idle(3);
    script.pulses(PULSE_TEST, 1, "TEST_CONTROL write of 5", 32'h0000_0005);
    script.read_expect(TEST_CONTROL, 32'h0000_0005, "TEST_CONTROL written");
    script.set(TEST_RUNNING, 0, 1);
    script.idle(4);
    script.read_expect(TEST_CONTROL, 32'h8000_0005, "TEST_CONTROL with a burst running");
    script.mark();
    script.write(TEST_CONTROL, 32'hFF12_3456);
    script.idle(3);
    script.pulses(PULSE_TEST, 1, "TEST_CONTROL write of FF123456", 32'h0012_3456);
    script.read_expect(TEST_CONTROL, 32'h8012_3456, "TEST_CONTROL written with bits 31 to 24");
    script.mark();
    script.write(TEST_CONTROL, 32'h0000_0000);
    script.idle(3);
    script.pulses(PULSE_TEST, 1, "TEST_CONTROL write of 0", 32'h0000_0000);
    script.read_expect(TEST_CONTROL, 32'h8000_0000, "TEST_CONTROL write of 0, burst still running");
    script.set(TEST_RUNNING, 0, 0);
    script.idle(4);
    script.read_expect(TEST_CONTROL, 32'h0000_0000, "TEST_CONTROL after the burst ended");
    script.write(TEST_CONTROL, 32'h0000_0700);
    script.set(TEST_RUNNING, 0, 1);
    script.note("TEST_CONTROL checked");

    // COMMAND ERRORS
    // Stale writes of SCRATCH fail their check; they are answered in command
    // order and never executed, also behind a blocked response FIFO.
    script.set(RESPONSE_READY, 0, 0);
    script.set(READY_LATER, 0, 30);
    script.issue_read(SCRATCH);
    script.error_entry(32'h3B18_1009);
    script.issue_read(COMMAND_ERRORS);
    script.error_entry(32'h0000_2001);
    script.issue_read(COMMAND_ERRORS);
    script.response(0, 32'h0BAD_CAFE, "read of SCRATCH before an ERROR entry");
    script.response(1, 32'h3B18_1009, "ERROR answer with the rejected word");
    script.response(0, 32'd1, "COMMAND_ERRORS after one ERROR entry");
    script.response(1, 32'h0000_2001, "ERROR answer with the rejected word");
    script.response(0, 32'd2, "COMMAND_ERRORS after two ERROR entries");
    script.no_responses();
    script.read_expect(SCRATCH, 32'h0BAD_CAFE, "ERROR entries of SCRATCH writes not executed");
    script.read_model(COMMAND_ERRORS, "COMMAND_ERRORS after two ERROR entries");

    // A failed command whose word reads CLOCK_STATUS clears no loss
    script.set(DESKEW, 0, 0);
    script.set(DESKEW, 0, 1);
    script.idle(2);
    script.error_entry(32'h0000_200A, CLOCK_STATUS, 1'b1);
    script.response(1, 32'h0000_200A, "ERROR answer to a failed read of CLOCK_STATUS");
    script.read_expect(CLOCK_STATUS, 32'h0000_031F, "loss after a failed read of CLOCK_STATUS");
    script.read_model(COMMAND_ERRORS, "failed read of CLOCK_STATUS");
    script.no_responses();
    script.note("failed commands checked");

    // SOURCE REGISTERS
    for (int port = 0; port < 2; port++) begin
      logic [31:0] enabled_other;
      string       p;
      p             = $sformatf("port %0d", port);
      enabled_other = 32'h0000_0003 & ~(32'd1 << port);

      // Settings while deselected, enabled or not
      script.source_write(port, SOURCE_SEED, 32'h1357_9BDF + port, 0, {p, " seed"});
      script.source_write(port, SOURCE_DIVIDER, 32'hABCD_0010, 0, {p, " divider 16 acts as 32"});
      script.source_write(port, SOURCE_DIVIDER, 32'h0000_001F, 0, {p, " divider 31 acts as 32"});
      script.source_write(port, SOURCE_DIVIDER, 32'h0000_0021, 0, {p, " divider 33"});
      script.source_write(port, SOURCE_DIVIDER, 32'hFFFF_0400, 0, {p, " divider 1024"});
      script.source_write(port, SOURCE_BASE_LO, 32'h89AB_CDEF, 0, {p, " base LO"});
      script.source_write(port, SOURCE_BASE_HI, 32'h0000_1234, 0, {p, " base HI bit 15 always 1"});
      script.source_write(port, SOURCE_BASE_HI, 32'hFFFF_7FFF, 0, {p, " base HI, upper half written"});
      script.source_write(port, SOURCE_BASE_HI, 32'h0000_0000, 0, {p, " base HI 0 reads 0x8000"});
      script.source_write(port, SOURCE_BASE_HI, 32'h0000_8001, 0, {p, " base HI 0x8001"});
      script.source_write(port, SOURCE_CONTROL, 32'h0000_0C60, 0, {p, " profile 6 and N 12 act as 0 and 8"});
      script.source_write(port, SOURCE_CONTROL, 32'h0000_0F50, 0, {p, " profile 5 and N 15 act as 0 and 8"});
      script.source_write(port, SOURCE_CONTROL, 32'h0000_0970, 0, {p, " profile 7 and N 9 act as 0 and 8"});
      script.source_write(port, SOURCE_CONTROL, 32'h0000_0040, 0, {p, " profile 4 and N 0"});
      script.source_write(port, SOURCE_CONTROL, 32'hFFFE_F3AE, 0, {p, " profile 2 and N 3, other bits written"});
      script.source_write(port, SOURCE_CONTROL, 32'h0000_0810, 0, {p, " profile 1 and N 8"});

      // Select refused while enabled, and the clear applied first
      script.check_control({p, " before the select"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 0, 8, 1), 1, {p, " select while enabled"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 1, 8, 1), 1,
                          {p, " clear and select while enabled"});
      script.source_write(port, SOURCE_CONTROL, source_control(0, 1, 8, 1), 0, {p, " clear alone"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 0, 8, 1), 1, {p, " select while enabled again"});
      script.control_write(enabled_other, enabled_other[1:0], {p, " disabled"});

      // Select with a new profile and N, the error cleared in the same write
      script.source_write(port, SOURCE_CONTROL, 32'h0001_0211, 0, {p, " clear and select"});

      // Select busy
      script.source_write(port, SOURCE_SEED, 32'h0000_0001, 1, {p, " seed while select busy"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 1, 2, 1), 0, {p, " clear while select busy"});
      script.source_write(port, SOURCE_DIVIDER, 32'h0000_0100, 1, {p, " divider while select busy"});
      script.source_write(port, SOURCE_BASE_LO, 32'h0000_0002, 1, {p, " base LO while select busy"});
      script.source_write(port, SOURCE_BASE_HI, 32'h0000_0003, 1, {p, " base HI while select busy"});
      script.source_write(port, SOURCE_CONTROL, 32'h0000_0321, 1, {p, " profile and N while select busy"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 1, 2, 1), 0, {p, " clear, same select"});
      script.source_write(port, SOURCE_CONTROL, source_control(0, 0, 2, 1), 1, {p, " deselect while select busy"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 1, 2, 1), 0, {p, " clear again"});

      // An enable while select busy is refused, the other port's is kept
      script.control_write(32'h0000_0003, enabled_other[1:0], {p, " enable while select busy"}, 2'(1 << port));
      script.mark();
      script.control_write(32'h0000_0113, enabled_other[1:0], {p, " enable, flush and RESTART while select busy"},
                           2'(1 << port));
      script.pulses(PULSE_FLUSH, 1, {p, " flush beside a refused enable"});
      script.pulses(PULSE_RESTART, 1, {p, " RESTART beside a refused enable"});
      script.level(FLUSH_BUSY, 0, 1, {p, " flush beside a refused enable"});
      script.set(FLUSH_COMPLETE, 0, 1);
      script.set(FLUSH_COMPLETE, 0, 0);
      script.idle(2);
      script.level(FLUSH_BUSY, 0, 0, {p, " flush beside a refused enable completed"});
      script.control_write(enabled_other, enabled_other[1:0], {p, " enable 0 while select busy"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 1, 2, 1), 0,
                          {p, " clear after the refused enable"});

      // The acknowledge ends busy and puts the source in force
      script.set(ACKNOWLEDGE, port, 1);
      script.idle(1);
      script.check_status({p, " acknowledged"});
      script.source_write(port, SOURCE_SEED, 32'h0000_0004, 1, {p, " seed while selected"});
      script.source_write(port, SOURCE_DIVIDER, 32'h0000_0005, 1, {p, " divider while selected"});
      script.source_write(port, SOURCE_BASE_LO, 32'h0000_0006, 1, {p, " base LO while selected"});
      script.source_write(port, SOURCE_BASE_HI, 32'h0000_0007, 1, {p, " base HI while selected"});
      script.source_write(port, SOURCE_CONTROL, 32'h0001_0231, 1, {p, " clear, then profile while selected"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 1, 2, 1), 0, {p, " clear while selected"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 0, 2, 1), 0, {p, " same select, profile and N"});

      // An enable while the source is in force is kept; a deselect is then refused
      script.control_write(32'h0000_0003, 2'b11, {p, " enable while selected"});
      script.source_write(port, SOURCE_CONTROL, source_control(0, 0, 2, 1), 1, {p, " deselect while enabled"});
      script.control_write(enabled_other, enabled_other[1:0], {p, " disabled again"});
      script.source_write(port, SOURCE_CONTROL, source_control(0, 1, 2, 1), 0, {p, " clear and deselect"});

      // Deselect busy until the acknowledge falls
      script.source_write(port, SOURCE_SEED, 32'h0000_0008, 1, {p, " seed while deselect busy"});
      script.source_write(port, SOURCE_CONTROL, source_control(1, 1, 2, 1), 1, {p, " select while deselect busy"});
      script.control_write(32'h0000_0003, enabled_other[1:0], {p, " enable while deselect busy"}, 2'(1 << port));
      script.source_write(port, SOURCE_CONTROL, source_control(0, 1, 2, 1), 0, {p, " clear while deselect busy"});
      script.set(ACKNOWLEDGE, port, 0);
      script.idle(1);
      script.check_status({p, " deselected"});
      script.source_write(port, SOURCE_SEED, 32'h2468_ACE0 + port, 0, {p, " seed after the deselect"});

      // Requests in the cycle in which busy clears, and one cycle before it
      script.source_write(port, SOURCE_CONTROL, source_control(1, 0, 2, 1), 0, {p, " select again"});
      script.write_hooked(port_address(port, SOURCE_CONTROL), source_control(0, 0, 2, 1), 0, ACKNOWLEDGE, port, 1, 0,
                          {p, " deselect in the cycle of the acknowledge"});
      script.idle(2);
      script.check_status({p, " deselect in the cycle of the acknowledge"});
      script.check_source(port, {p, " deselect in the cycle of the acknowledge"});
      script.write_hooked(port_address(port, SOURCE_CONTROL), source_control(1, 0, 2, 1), 1, ACKNOWLEDGE, port, 0, 1,
                          {p, " select one cycle before the acknowledge"});
      script.idle(2);
      script.check_status({p, " select one cycle before the acknowledge"});
      script.check_source(port, {p, " select one cycle before the acknowledge"});
      script.source_write(port, SOURCE_CONTROL, source_control(0, 1, 2, 1), 0, {p, " cleared at the end"});
      script.control_write(32'h0000_0003, 2'b11, {p, " enabled at the end"});
      script.note({p, " source registers checked"});
    end

    // SRAM TEST START
    // Refused while a port is enabled, a source selected or select busy, or
    // a flush or an apply busy; no start pulse and the results unchanged.
    script.set(SRAM_RESULTS, 0, 0);
    script.idle(2);
    script.check_sram("results before any start");
    script.sram_control_write(32'h0000_0001, 0, 1, "start while both ports enabled");
    script.check_sram("refused start");
    script.sram_control_write(32'h0000_0031, 0, 1, "start with background 3 while both ports enabled");
    script.check_sram("refused start with a new background");
    script.sram_control_write(32'h0000_0110, 0, 0, "SRAM test error cleared, background 1");
    script.control_write(32'h0000_0001, 2'b01, "port 1 disabled");
    script.sram_control_write(32'h0000_0011, 0, 1, "start while port 0 enabled");
    script.control_write(32'h0000_0000, 2'b00, "both ports disabled");
    script.sram_clear("SRAM test error cleared");

    for (int port = 0; port < 2; port++) begin
      name = $sformatf("port %0d", port);
      script.source_write(port, SOURCE_CONTROL, source_control(1, 0, 2, 1), 0, {name, " selected for the start"});
      script.sram_control_write(32'h0000_0011, 0, 1, {"start while ", name, " select busy"});
      script.set(ACKNOWLEDGE, port, 1);
      script.sram_control_write(32'h0000_0111, 0, 1, {"clear and start while ", name, " source selected"});
      script.source_write(port, SOURCE_CONTROL, source_control(0, 0, 2, 1), 0, {name, " deselected for the start"});
      script.sram_control_write(32'h0000_0011, 0, 1, {"start while ", name, " deselect busy"});
      script.set(ACKNOWLEDGE, port, 0);
      script.sram_clear("SRAM test error cleared");
    end

    script.mark();
    script.write(CONTROL, 32'h0000_0010);
    script.idle(3);
    script.pulses(PULSE_FLUSH, 1, "flush with the ports disabled");
    script.level(FLUSH_BUSY, 0, 1, "flush with the ports disabled");
    script.sram_control_write(32'h0000_0011, 0, 1, "start while flush busy");
    script.set(FLUSH_COMPLETE, 0, 1);
    script.set(FLUSH_COMPLETE, 0, 0);
    script.idle(2);
    script.level(FLUSH_BUSY, 0, 0, "flush completed");
    script.sram_clear("SRAM test error cleared");

    for (int port = 0; port < 2; port++) begin
      script.stage_mask(port);
      script.write(MASK_CONTROL, 32'd1 << port);
      script.idle(2);
      script.read_expect(STATUS, 32'h0001_0000 << port, $sformatf("apply of port %0d", port), 32'h0003_0000);
      script.sram_control_write(32'h0000_0011, 0, 1, $sformatf("start while port %0d apply busy", port));
      script.set(MASK_ACKNOWLEDGE, port, 0);
      script.idle(2);
      script.read_expect(STATUS, 32'h0000_0000, $sformatf("apply of port %0d done", port), 32'h0003_0000);
      script.sram_clear("SRAM test error cleared");
    end

    // Accepted start; busy until the echo, whatever the results show
    script.write(SRAM_TEST_WORDS, 32'hFFE0_0400);
    script.read_expect(SRAM_TEST_WORDS, 32'h0000_0400, "SRAM_TEST_WORDS written with bits 31 to 21");
    script.sram_control_write(32'h0000_0011, 1, 0, "start accepted");
    script.idle(40);
    script.check_status("SRAM test busy with no echo yet");
    script.check_sram("SRAM test busy with no echo yet");

    // Refusals while busy, each followed by a clear that keeps the background
    script.control_write(32'h0000_0001, 2'b00, "port 0 enable while SRAM test busy", 2'b00, 1);
    script.sram_clear("SRAM test error cleared");
    script.control_write(32'h0000_0002, 2'b00, "port 1 enable while SRAM test busy", 2'b00, 1);
    script.sram_clear("SRAM test error cleared");
    script.mark();
    script.control_write(32'h0000_0010, 2'b00, "flush while SRAM test busy", 2'b00, 1);
    script.pulses(PULSE_FLUSH, 0, "flush while SRAM test busy");
    script.level(FLUSH_BUSY, 0, 0, "flush while SRAM test busy");
    script.sram_clear("SRAM test error cleared");
    script.mark();
    script.control_write(32'h0000_0100, 2'b00, "RESTART while SRAM test busy");
    script.pulses(PULSE_RESTART, 1, "RESTART while SRAM test busy");
    script.mark();
    script.control_write(32'h0000_0113, 2'b00, "enables, flush and RESTART while SRAM test busy", 2'b00, 1);
    script.pulses(PULSE_RESTART, 1, "RESTART beside refused enables and flush");
    script.pulses(PULSE_FLUSH, 0, "flush beside RESTART while SRAM test busy");
    script.level(FLUSH_BUSY, 0, 0, "flush beside RESTART while SRAM test busy");
    script.sram_clear("SRAM test error cleared");
    for (int port = 0; port < 2; port++) begin
      name = $sformatf("port %0d", port);
      script.source_write(port, SOURCE_CONTROL, source_control(1, 0, 2, 1), 1, {name, " select while SRAM test busy"}, 1);
      script.source_write(port, SOURCE_CONTROL, source_control(0, 1, 2, 1), 0, {name, " source error cleared while busy"});
      script.sram_clear("SRAM test error cleared");
      script.stage_mask(port);
      script.write(MASK_CONTROL, 32'd1 << port, {name, " apply while SRAM test busy"}, 0, 1);
      script.idle(2);
      script.check_status({name, " apply while SRAM test busy"});
      script.read_expect(STATUS, 32'h0000_0000, {name, " apply while SRAM test busy"}, 32'h0003_0000);
      script.level(MASK_STEADY, port, 1, {name, " apply while SRAM test busy"});
      script.sram_clear("SRAM test error cleared");
    end
    script.sram_control_write(32'h0000_0011, 0, 1, "second start while SRAM test busy");
    script.sram_clear("SRAM test error cleared");
    script.write(SRAM_TEST_WORDS, 32'h0000_0800, "SRAM_TEST_WORDS written while busy", 0, 1);
    script.check_status("SRAM_TEST_WORDS written while busy");
    script.read_model(SRAM_TEST_WORDS, "SRAM_TEST_WORDS written while busy");
    script.sram_clear("SRAM test error cleared");
    script.sram_control_write(32'h0000_0020, 0, 1, "background changed while busy");
    script.sram_control_write(32'h0000_0110, 0, 0, "clear with the background unchanged while busy");

    // Reg reset during the test, and a start in the first cycle after it
    script.mark();
    script.reset(0, "start in the first cycle after a reg reset during the test", 1, SRAM_TEST_CONTROL,
                 32'h0000_0001, 0, 1);
    script.idle(3);
    script.pulses(PULSE_START, 0, "start in the first cycle after a reg reset during the test");
    script.check_status("start in the first cycle after a reg reset during the test");
    script.check_control("reg reset during the SRAM test");
    script.check_sram("reg reset during the SRAM test");
    script.sram_clear("SRAM test error cleared");

    // Echo of the request with the engines running, then the end
    script.set(SRAM_RUNNING, 0, 0);
    script.idle(3);
    script.check_status("SRAM test answered and running");
    script.mark();
    script.reset(0, "reg reset with the SRAM test running");
    script.idle(3);
    script.check_status("reg reset with the SRAM test running");
    script.check_sram("reg reset with the SRAM test running");
    script.check_control("reg reset with the SRAM test running");
    script.idle(40);
    script.check_status("40 cycles after a reg reset with the SRAM test running");
    script.check_sram("40 cycles after a reg reset with the SRAM test running");
    script.pulses(PULSE_START, 0, "reg reset with the SRAM test running");

    // The host disables both ports and starts at once; busy refuses it
    script.reset(0, "CONTROL write of 0 with the SRAM test running", 1, CONTROL, 32'h0000_0000);
    script.sram_control_write(32'h0000_0001, 0, 1, "start right after a reg reset with the SRAM test running");
    script.check_sram("start right after a reg reset with the SRAM test running");
    script.sram_clear("SRAM test error cleared");
    script.set(SRAM_END, 0, 1);
    script.idle(3);
    script.check_status("SRAM test passed");
    script.check_sram("SRAM test passed");
    script.level(FAILED_LED, 0, 0, "SRAM test passed");

    // Failing test with WORDS 0 and background 3, acting as 2^20 and 0
    script.control_write(32'h0000_0000, 2'b00, "ports disabled for the second test");
    script.write(SRAM_TEST_WORDS, 32'h0000_0000);
    script.sram_control_write(32'h0000_0031, 1, 0, "start with WORDS 0 and background 3");
    script.set(SRAM_RUNNING, 0, 0);
    script.idle(3);
    script.set(SRAM_RESULTS, 0, 1);
    script.set(SRAM_END, 0, 2);
    script.idle(3);
    script.check_status("SRAM test failed");
    script.check_sram("SRAM test failed");
    script.read_expect(SRAM_TEST_ADDRESS, 32'h410A_BCDE, "SRAM test failed");
    script.read_expect(SRAM_TEST_PARITY, 32'h0006_0009, "SRAM test failed");
    script.read_expect(SRAM_TEST_STATUS, 32'h0000_0104, "SRAM test failed");
    script.level(FAILED_LED, 0, 1, "SRAM test failed");

    // WORDS above 2^20 and at 1
    for (int index = 0; index < 3; index++) begin
      script.write(SRAM_TEST_WORDS, TEST_WORDS[index]);
      script.sram_control_write({26'd0, 2'(index), 4'd1}, 1, 0, $sformatf("start with WORDS %0h", TEST_WORDS[index]));
      script.set(SRAM_RUNNING, 0, 0);
      script.set(SRAM_END, 0, index == 1 ? 1 : 4);
      script.idle(3);
      script.check_status("SRAM test ended");
      script.check_sram("SRAM test ended");
    end

    // Refused in sram_clk: busy clears, the error is set, no result shows
    script.sram_control_write(32'h0000_0001, 1, 0, "start refused later in sram_clk", 1);
    script.set(SRAM_REFUSED, 0, 0);
    script.idle(3);
    script.check_status("start refused in sram_clk");
    script.check_sram("start refused in sram_clk");
    script.read_expect(SRAM_TEST_STATUS, 32'h0000_0000, "start refused in sram_clk", 32'h0000_000F);
    script.sram_clear("SRAM test error cleared");

    // The refusal's snapshot stays until the next answer, which it must not stand for
    script.sram_control_write(32'h0000_0001, 1, 0, "start behind a refused answer");
    script.idle(20);
    script.check_status("start behind a refused answer");
    script.check_sram("start behind a refused answer");
    script.set(SRAM_RUNNING, 0, 0);
    script.set(SRAM_END, 0, 1);
    script.idle(3);
    script.check_status("SRAM test after a refusal passed");
    script.check_sram("SRAM test after a refusal passed");

    // Nothing but CONTROL keeps a start out right after a reg reset
    script.reset(0, "CONTROL write of 0", 1, CONTROL, 32'h0000_0000);
    script.sram_control_write(32'h0000_0021, 1, 0, "start in the second cycle after a reg reset");
    script.check_control("start in the second cycle after a reg reset");
    script.set(SRAM_RUNNING, 0, 0);
    script.set(SRAM_END, 0, 4);

    // The documents give no latency from a result to its copy, so the check
    // waits 20 cycles
    script.idle(20);
    script.check_status("SRAM test started after a reg reset, aborted");
    script.check_sram("SRAM test started after a reg reset, aborted");
    script.control_write(32'h0000_0003, 2'b11, "ports enabled after the SRAM tests");
    script.note("SRAM test checked");

    // REG RESET
    // Port 0 runs its source and port 1 has a select busy; everything that
    // the reg reset clears is set beforehand.
    script.control_write(32'h0000_0000, 2'b00, "ports disabled before the reg reset");
    script.source_write(0, SOURCE_SEED, 32'hC0FF_EE00, 0, "port 0 seed before the reg reset");
    script.source_write(0, SOURCE_BASE_HI, 32'h0000_0042, 0, "port 0 base before the reg reset");
    script.source_write(0, SOURCE_CONTROL, 32'h0000_0531, 0, "port 0 selected before the reg reset");
    script.set(ACKNOWLEDGE, 0, 1);
    script.source_write(1, SOURCE_DIVIDER, 32'h0000_0123, 0, "port 1 divider before the reg reset");
    script.source_write(1, SOURCE_CONTROL, 32'h0000_0141, 0, "port 1 select before the reg reset");
    script.source_write(0, SOURCE_SEED, 32'h0000_0000, 1, "port 0 source error before the reg reset");
    script.source_write(1, SOURCE_SEED, 32'h0000_0000, 1, "port 1 source error before the reg reset");
    script.sram_control_write(32'h0000_0001, 0, 1, "SRAM test error before the reg reset", 1);
    script.write(SRAM_TEST_WORDS, 32'h0000_1234);
    script.sram_control_write(32'h0000_0020, 0, 0, "background before the reg reset");
    script.write(SCRATCH, 32'h5A5A_A5A5);
    script.write(TEST_CONTROL, 32'h0000_0099);
    script.error_entry(32'h0000_0000);
    script.response(1, 32'h0000_0000, "ERROR entry before the reg reset");
    script.set(DESKEW, 0, 0);
    script.set(BRIDGE, 0, 0);
    script.set(DESKEW, 0, 1);
    script.set(BRIDGE, 0, 1);
    script.idle(3);

    // BRIDGE RESET
    // It ends the burst and clears nothing that the register file shows here
    script.mark();
    script.bridge_reset(3);
    script.set(TEST_RUNNING, 0, 0);
    script.idle(4);
    script.pulses(PULSE_TEST, 0, "bridge reset");
    script.read_expect(SCRATCH, 32'h5A5A_A5A5, "after a bridge reset");
    script.read_expect(TEST_CONTROL, 32'h0000_0099, "after a bridge reset that ended the burst");
    script.read_model(COMMAND_ERRORS, "after a bridge reset");
    script.read_model(SRAM_TEST_WORDS, "after a bridge reset");
    script.read_model(SRAM_TEST_CONTROL, "after a bridge reset");
    script.read_model(CLOCK_STATUS, "after a bridge reset, losses set before it");
    script.check_control("after a bridge reset");
    script.check_status("after a bridge reset");
    script.check_source(0, "after a bridge reset");
    script.check_source(1, "after a bridge reset");
    script.check_sram("after a bridge reset");
    script.write(TEST_CONTROL, 32'h0000_0099);
    script.set(TEST_RUNNING, 0, 1);
    script.set(DESKEW, 0, 0);
    script.set(BRIDGE, 0, 0);
    script.set(DESKEW, 0, 1);
    script.set(BRIDGE, 0, 1);
    script.idle(3);

    script.mark();
    script.reset(0, "reg reset");
    script.idle(4);
    script.pulses(PULSE_TEST, 0, "reg reset during a burst");
    script.read_expect(SCRATCH, 32'h0000_0000, "after a reg reset");
    script.read_expect(TEST_CONTROL, 32'h8000_0000, "after a reg reset with a burst running");
    script.read_expect(COMMAND_ERRORS, 32'h0000_0000, "after a reg reset");
    script.read_expect(SRAM_TEST_WORDS, 32'h0010_0000, "after a reg reset");
    script.read_expect(SRAM_TEST_CONTROL, 32'h0000_0000, "after a reg reset");
    script.read_expect(CLOCK_STATUS, 32'h0000_011F, "after a reg reset, sticky bits set before it");
    script.check_control("after a reg reset");
    script.check_status("after a reg reset");
    script.check_source(0, "after a reg reset");
    script.check_source(1, "after a reg reset");
    script.check_sram("after a reg reset");

    // The source runs on, and a deselect waits for the enable written 0
    script.source_write(0, SOURCE_CONTROL, 32'h0000_0530, 1, "port 0 deselect after a reg reset");
    script.control_write(32'h0000_0000, 2'b00, "ports disabled after a reg reset");
    script.source_write(0, SOURCE_CONTROL, 32'h0001_0530, 0, "port 0 deselect once disabled");
    script.set(ACKNOWLEDGE, 0, 0);
    script.set(ACKNOWLEDGE, 1, 1);
    script.idle(1);
    script.check_status("both acknowledges arrived after the reg reset");

    // First cycle after a reg reset: writes kept, reads answered
    script.reset(0, "SCRATCH write", 1, SCRATCH, 32'hFACE_0001);
    script.read_expect(SCRATCH, 32'hFACE_0001, "SCRATCH written in the first cycle after a reg reset");
    script.mark();
    script.reset(0, "TEST_CONTROL write", 1, TEST_CONTROL, 32'h0000_0042);
    script.idle(4);
    script.pulses(PULSE_TEST, 1, "TEST_CONTROL written in the first cycle after a reg reset", 32'h0000_0042);
    script.read_expect(TEST_CONTROL, 32'h8000_0042, "TEST_CONTROL written in the first cycle after a reg reset");
    script.reset(0, "source seed write", 1, port_address(0, SOURCE_SEED), 32'h0000_ABCD);
    script.check_source(0, "seed written in the first cycle after a reg reset");
    script.check_source(1, "seed written in the first cycle after a reg reset");
    script.reset(0, "failed command", 3, SCRATCH, 32'h1234_ABCD);
    script.response(1, 32'h1234_ABCD, "ERROR answer to a failed command in the first cycle after a reg reset");
    script.read_model(COMMAND_ERRORS, "failed command in the first cycle after a reg reset");
    script.read_expect(SCRATCH, 32'h0000_0000, "failed command in the first cycle after a reg reset not executed");
    script.reset(0, "SOURCE_CONTROL read", 2, port_address(1, SOURCE_CONTROL));
    script.response(0, 32'h0000_0141, "SOURCE_CONTROL of port 1 read in the first cycle after a reg reset");
    script.reset(0, "deselect", 1, port_address(1, SOURCE_CONTROL), 32'h0000_0140, 1);
    script.idle(2);
    script.check_status("deselect in the first cycle after a reg reset, CONTROL 0x3");
    script.check_source(1, "deselect in the first cycle after a reg reset, CONTROL 0x3");
    script.note("reg resets checked");

    // ALL-DOMAIN RESET
    script.reset(1, "source seed write", 1, port_address(1, SOURCE_SEED), 32'h5EED_0001);
    script.idle(4);
    script.read_expect(SCRATCH, 32'h0000_0000, "after the all-domain reset");
    script.read_expect(COMMAND_ERRORS, 32'h0000_0000, "after the all-domain reset");
    script.read_expect(TEST_CONTROL, 32'h0000_0000, "after the all-domain reset", 32'h00FF_FFFF);
    for (int port = 0; port < 2; port++) begin
      script.read_expect(port_address(port, SOURCE_DIVIDER), 32'h0000_0032, "after the all-domain reset");
      script.read_expect(port_address(port, SOURCE_BASE_HI), 32'h0000_8000, "after the all-domain reset");
      script.check_source(port, "after the all-domain reset");
    end
    script.check_status("after the all-domain reset");
    script.check_sram("after the all-domain reset");
    script.no_responses();
  endfunction

  // SEQUENCE
  initial begin
    build();
    @(negedge clk);
    foreach (script.steps[index])
      execute(script.steps[index]);

    if (checks < 1500)
      fail($sformatf("only %0d checks", checks));
    $display("register_tb: %0d steps, %0d checks, %0d TEST, %0d SRAM test start and %0d flush pulses",
             script.steps.size(), checks, test_writes, starts, flush_requests);
    if (errors != 0)
      $fatal(1, "register_tb: FAIL, %0d errors", errors);
    $display("register_tb: PASS");
    $finish;
  end

  initial begin
    #(5_000_000);
    $fatal(1, "register_tb: time limit");
  end

endmodule
