// Unit testbench of the SRAM self-test engine through both ZBT controllers, pin cells and SRAM models.
`timescale 1ps / 1ps

module sram_test_tb;

  localparam int DEVICE_WORDS = 1 << 20;
  localparam int PIPELINE_MAX = 16;     // cycles beyond 18 x WORDS that a test may take

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("sram_test_tb: ERROR %s at %0t ps", message, $time);
    if (errors >= 40)
      $fatal(1, "sram_test_tb: too many errors");
  endfunction

  // CLOCK
  logic     sram_clk = 1'b0;
  longint   cycle    = 0;

  always #3750 sram_clk = !sram_clk;

  always @(posedge sram_clk)
    cycle <= cycle + 1;

  // The pins leave reset two registers after the engine and controllers.
  // The reset rises just after time 0, so the asynchronous resets see an
  // edge before the first clock.
  logic   sram_reset  = 1'b0;
  longint reset_cycle = 0;

  initial #1 sram_reset = 1'b1;

  always @(posedge sram_clk)
    if (sram_reset)
      reset_cycle <= cycle;

  // ENGINES, CONTROLLERS, PIN CELLS AND SRAMS
  // One engine per device, started together with one background and WORDS
  // as the ring starts them. The ring's hold on its controllers is modelled
  // by a level from the start until both engines are idle. The controllers
  // get no page traffic, so every access at the pins is an engine's.
  logic        test_start      = 1'b0;
  logic [1:0]  test_background = '0;
  logic [20:0] test_words      = '0;
  logic        test_hold       = 1'b0;
  logic [1:0]  test_busy;

  wire        pad_clk [2];
  wire [19:0] pad_address [2];
  wire        pad_adv_ld [2], pad_cen_n [2], pad_ce_n [2], pad_we_n [2], pad_oe_n [2];
  wire [3:0]  pad_bw_n [2];
  wire [35:0] pad_data [2];
  wire        host_drive [2];

  always @(posedge sram_clk or posedge sram_reset)
    if (sram_reset)
      test_hold <= 1'b0;
    else if (test_start)
      test_hold <= 1'b1;
    else if (test_busy == 2'b00)
      test_hold <= 1'b0;

  for (genvar device = 0; device < 2; device++) begin : gen_device
    logic        access_read, access_write;
    logic [19:0] access_address;
    logic [35:0] access_data;
    logic        read_valid;
    logic [35:0] read_data;
    logic [31:0] error_count;
    logic        first_valid;
    logic [19:0] first_address;
    logic [2:0]  first_element;
    logic [35:0] first_expected, first_read;
    logic [19:0] address;
    logic        adv_ld, cen_n, ce_n, we_n, oe_n, write_drive;
    logic [3:0]  bw_n;
    logic [35:0] write_data;
    wire  [35:0] data;

    sram_test engine (
      .clk             (sram_clk),
      .reset           (sram_reset),
      .test_start      (test_start),
      .test_background (test_background),
      .test_words      (test_words),
      .test_busy       (test_busy[device]),
      .access_read     (access_read),
      .access_write    (access_write),
      .access_address  (access_address),
      .access_data     (access_data),
      .read_data       (read_data),
      .read_valid      (read_valid),
      .error_count     (error_count),
      .first_valid     (first_valid),
      .first_address   (first_address),
      .first_element   (first_element),
      .first_expected  (first_expected),
      .first_read      (first_read)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    zbt_controller controller (
      .clk              (sram_clk),
      .reset            (sram_reset),
      .write_valid      (1'b0),
      .write_data       (32'd0),
      .write_first      (1'b0),
      .write_last       (1'b0),
      .write_ready      (),
      .page_written     (),
      .idle             (),
      .read_request     (1'b0),
      .read_address     (20'd0),
      .read_tag         (1'b0),
      .return_valid     (),
      .return_data      (),
      .return_tag       (),
      .test_hold        (test_hold),
      .access_read      (access_read),
      .access_write     (access_write),
      .access_address   (access_address),
      .access_data      (access_data),
      .test_read_valid  (read_valid),
      .sram_address     (address),
      .sram_adv_ld      (adv_ld),
      .sram_cen_n       (cen_n),
      .sram_ce_n        (ce_n),
      .sram_we_n        (we_n),
      .sram_oe_n        (oe_n),
      .sram_bw_n        (bw_n),
      .sram_write_data  (write_data),
      .sram_write_drive (write_drive),
      .sram_read_data   (read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

`ifdef SRAM_TEST_CYCLE_PINS
    sram_pins_cycle io (
`else
    sram_io io (
`endif
      .clk         (sram_clk),
      .reset       (sram_reset),
      .address     (address),
      .adv_ld      (adv_ld),
      .cen_n       (cen_n),
      .ce_n        (ce_n),
      .we_n        (we_n),
      .oe_n        (oe_n),
      .bw_n        (bw_n),
      .write_data  (write_data),
      .write_drive (write_drive),
      .read_data   (read_data),
      .pad_clk     (pad_clk[device]),
      .pad_address (pad_address[device]),
      .pad_adv_ld  (pad_adv_ld[device]),
      .pad_cen_n   (pad_cen_n[device]),
      .pad_ce_n    (pad_ce_n[device]),
      .pad_we_n    (pad_we_n[device]),
      .pad_oe_n    (pad_oe_n[device]),
      .pad_bw_n    (pad_bw_n[device]),
      .pad_data    (data)
    );

`ifdef SRAM_TEST_CYCLE_PINS
    assign host_drive[device] = !io.tristate;
`else
    assign host_drive[device] = !io.gen_data[0].tristate;
`endif
    assign pad_data[device]   = data;

    zbt_sram #(.NAME (device == 0 ? "sram0" : "sram1")) model (
      .clk (pad_clk[device]), .cen_n (pad_cen_n[device]), .ce_n (pad_ce_n[device]), .we_n (pad_we_n[device]),
      .adv_ld (pad_adv_ld[device]), .oe_n (pad_oe_n[device]), .bw_n (pad_bw_n[device]),
      .address (pad_address[device]), .dq (data), .host_drive (host_drive[device])
    );

    // An engine accesses its device only while it is busy
    always @(posedge sram_clk)
      if ((access_read || access_write) && !test_busy[device])
        fail($sformatf("busy: device %0d engine accesses its SRAM while not busy", device));
  end

  // The engines run in step
  always @(posedge sram_clk)
    if (test_busy[0] !== test_busy[1])
      fail($sformatf("busy: engines out of step, busy %b", test_busy));

  // CORNERS
  // Figures of the SRAM timing budget in the interface specification, the
  // flight time folded into the FPGA output and the SRAM output delays. The
  // cycle-level pins have no corner, and the models drive at their edges.
  string corner;

  task automatic set_corner();
    longint to_output, output_hold;
`ifdef SRAM_TEST_CYCLE_PINS
    corner = "cycle";
    gen_device[0].model.cycle_mode = 1'b1;
    gen_device[1].model.cycle_mode = 1'b1;
`else
    if (!$value$plusargs("corner=%s", corner))
      corner = "max";
    if (corner == "min") begin
      ecp5_board::output_ps = 1500 + 300;
      to_output             = 1000 + 300;
      output_hold           = 1000 + 300;
    end else if (corner == "max") begin
      ecp5_board::output_ps = 4500 + 500;
      to_output             = 3200 + 500;
      output_hold           = 1000 + 500;
    end else
      $fatal(1, "sram_test_tb: unknown corner %s", corner);
    ecp5_board::input_setup_ps = 500;
    gen_device[0].model.clock_to_output_ps = to_output;
    gen_device[0].model.output_hold_ps     = output_hold;
    gen_device[0].model.clock_to_low_z_ps  = output_hold;
    gen_device[0].model.clock_to_high_z_ps = 3200 + 300;
    gen_device[1].model.clock_to_output_ps = to_output;
    gen_device[1].model.output_hold_ps     = output_hold;
    gen_device[1].model.clock_to_low_z_ps  = output_hold;
    gen_device[1].model.clock_to_high_z_ps = 3200 + 300;
`endif
  endtask

  // MARCH C-
  // Taken from the specification's table: background D of an address, and
  // for each element its order, the word its reads expect and the word it writes
  function automatic logic [35:0] pattern(input int address, input int kind);
    logic [19:0] a;
    a = 20'(address);
    case (kind)
      1:       return a[0] ? 36'hA_AAAA_AAAA : 36'h5_5555_5555;
      2:       return {a[15:0], a};
      default: return 36'h0;
    endcase
  endfunction

  function automatic bit element_down(input int element);
    return element == 3 || element == 4;
  endfunction

  function automatic bit element_reads(input int element);
    return element != 0;
  endfunction

  function automatic bit element_writes(input int element);
    return element != 5;
  endfunction

  function automatic bit read_inverse(input int element);
    return element == 2 || element == 4;
  endfunction

  function automatic bit write_inverse(input int element);
    return element == 1 || element == 3;
  endfunction

  // FAULTS
  // Parsed here from the same text as the models take, and applied by a
  // memory function of the testbench's own
  typedef struct {
    bit          stuck;
    int          stuck_address, stuck_bit, stuck_value;
    int          short_address [2];
    int          open_address;
    int          short_data [2];
  } fault_t;

  fault_t faults [2];

  function automatic void clear_fault(input int device);
    faults[device].stuck         = 1'b0;
    faults[device].short_address = '{-1, -1};
    faults[device].open_address  = -1;
    faults[device].short_data    = '{-1, -1};
  endfunction

  function automatic void parse_fault(input int device, input string kind, input string text);
    int first, second, third;
    if (kind == "stuck_cell" && $sscanf(text, "%h,%d,%d", first, second, third) == 3) begin
      faults[device].stuck         = 1'b1;
      faults[device].stuck_address = first;
      faults[device].stuck_bit     = second;
      faults[device].stuck_value   = third;
    end else if (kind == "short_address" && $sscanf(text, "%d,%d", first, second) == 2)
      faults[device].short_address = '{first, second};
    else if (kind == "open_address" && $sscanf(text, "%d", first) == 1)
      faults[device].open_address = first;
    else if (kind == "short_data" && $sscanf(text, "%d,%d", first, second) == 2)
      faults[device].short_data = '{first, second};
    else
      $fatal(1, "sram_test_tb: fault %s=%s not understood", kind, text);
    if (device == 0)
      gen_device[0].model.plant(kind, text);
    else
      gen_device[1].model.plant(kind, text);
  endfunction

  function automatic int cell_of(input int device, input int address);
    logic [19:0] a;
    logic        both;
    a = 20'(address);
    if (faults[device].short_address[0] >= 0) begin
      both = a[faults[device].short_address[0]] & a[faults[device].short_address[1]];
      a[faults[device].short_address[0]] = both;
      a[faults[device].short_address[1]] = both;
    end
    if (faults[device].open_address >= 0)
      a[faults[device].open_address] = 1'b0;
    return int'(a);
  endfunction

  function automatic logic [35:0] on_data_lines(input int device, input logic [35:0] word);
    logic both;
    if (faults[device].short_data[0] >= 0) begin
      both = word[faults[device].short_data[0]] & word[faults[device].short_data[1]];
      word[faults[device].short_data[0]] = both;
      word[faults[device].short_data[1]] = both;
    end
    return word;
  endfunction

  function automatic logic [35:0] in_cell(input int device, input int location, input logic [35:0] word);
    if (faults[device].stuck && location == faults[device].stuck_address)
      word[faults[device].stuck_bit] = 1'(faults[device].stuck_value);
    return word;
  endfunction

  // REFERENCE
  // March C- run over the faulty memory function of each device. Reads are
  // numbered in test order, so the first failure of the pair is the one
  // with the lower number, device 0 on a tie.
  logic [35:0] cells   [2][DEVICE_WORDS];
  bit          written [2][DEVICE_WORDS];

  typedef struct {
    longint      errors;
    longint      element_errors [6];
    bit          failing;
    longint      read_number;
    int          device;
    int          element;
    int          address;
    logic [35:0] expected;
    logic [35:0] read;
  } outcome_t;

  function automatic outcome_t reference(input int device, input int words, input int kind);
    outcome_t outcome;
    longint   number;
    outcome = '{errors: 0, element_errors: '{default: 0}, failing: 1'b0, read_number: 0, device: device,
                element: 0, address: 0, expected: '0, read: '0};
    number  = 0;
    for (int element = 0; element < 6; element++)
      for (int step = 0; step < words; step++) begin
        int          address, location;
        logic [35:0] expected, word;
        address = element_down(element) ? words - 1 - step : step;
        location    = cell_of(device, address);
        if (element_reads(element)) begin
          expected = pattern(address, kind) ^ {36{read_inverse(element)}};
          if (!written[device][location])
            fail($sformatf("reference: device %0d reads cell %05h before any write", device, location));
          word = on_data_lines(device, in_cell(device, location, cells[device][location]));
          if (word !== expected) begin
            if (!outcome.failing) begin
              outcome.failing     = 1'b1;
              outcome.read_number = number;
              outcome.element     = element;
              outcome.address     = address;
              outcome.expected    = expected;
              outcome.read        = word;
            end
            outcome.errors++;
            outcome.element_errors[element]++;
          end
          number++;
        end
        if (element_writes(element)) begin
          word = pattern(address, kind) ^ {36{write_inverse(element)}};
          cells[device][location]   = in_cell(device, location, on_data_lines(device, word));
          written[device][location] = 1'b1;
        end
      end
    return outcome;
  endfunction

  // The models must hold what the reference holds
  function automatic void compare_memory(input int limit);
    int mismatches;
    mismatches = 0;
    for (int address = 0; address < limit; address++)
      for (int device = 0; device < 2; device++) begin
        bit          model_written;
        logic [35:0] model_word;
        model_written = device == 0 ? gen_device[0].model.written[address] : gen_device[1].model.written[address];
        model_word    = device == 0 ? gen_device[0].model.memory[address] : gen_device[1].model.memory[address];
        if (model_written != written[device][address] ||
            (model_written && model_word !== cells[device][address])) begin
          if (mismatches < 4)
            fail($sformatf("memory: device %0d cell %05h holds %09h (written %0d), the reference %09h (written %0d)",
                           device, address, model_word, model_written, cells[device][address],
                           written[device][address]));
          mismatches++;
        end
      end
    if (mismatches >= 4)
      $display("sram_test_tb: %0d cells differ from the reference", mismatches);
  endfunction

  // After a test that did not run to its end the models are taken as they are
  function automatic void copy_memory();
    for (int address = 0; address < DEVICE_WORDS; address++) begin
      written[0][address] = gen_device[0].model.written[address];
      written[1][address] = gen_device[1].model.written[address];
      cells[0][address]   = gen_device[0].model.memory[address];
      cells[1][address]   = gen_device[1].model.memory[address];
    end
  endfunction

  // PINS
  // Each device's command stream is checked cycle by cycle against March C-
  // with the bus rule of the specification: elements 0 and 5 one cycle an
  // address, elements 1 to 4 read, idle, write, idle, and one idle cycle
  // between element 0 and element 1 for the change of direction. Write data
  // is checked at the pads two SRAM clock edges after its command.
  typedef enum int {
    IDLE,
    READ,
    WRITE
  } command_t;

  typedef struct {
    command_t    command;
    int          address;
    logic [35:0] data;
  } access_t;

  bit     pins_armed    [2] = '{0, 0};    // a test was started, its first command is awaited
  int     pins_words    = 0;
  int     pins_kind     = 0;
  longint pins_first    [2] = '{-1, -1};    // sram_clk cycle of the first command
  longint pins_position [2] = '{-1, -1};    // commands and idle cycles since the first, -1 before
  longint pins_last     [2] = '{-1, -1};    // sram_clk cycle of the last command
  int     pins_errors   [2] = '{0, 0};

  function automatic access_t expected_access(input longint position, input int words, input int kind);
    access_t access;
    longint  rest;
    access = '{command: IDLE, address: 0, data: '0};
    rest   = position;
    if (rest < words) begin
      access = '{command: WRITE, address: int'(rest), data: pattern(int'(rest), kind)};
      return access;
    end
    rest -= words;
    if (rest == 0)
      return access;
    rest -= 1;
    if (rest < 16 * longint'(words)) begin
      int element, step, address;
      element = 1 + int'(rest / (4 * longint'(words)));
      step    = int'((rest % (4 * longint'(words))) / 4);
      address = element_down(element) ? words - 1 - step : step;
      case (int'(rest % 4))
        0: access = '{command: READ, address: address, data: '0};
        2: access = '{command: WRITE, address: address,
                      data: pattern(address, kind) ^ {36{write_inverse(element)}}};
        default: ;
      endcase
      return access;
    end
    rest -= 16 * longint'(words);
    if (rest < words)
      access = '{command: READ, address: int'(rest), data: '0};
    return access;
  endfunction

  function automatic longint stream_length(input int words);
    return 18 * longint'(words) + 1;
  endfunction

  function automatic void pin_error(input int device, input string message);
    if (pins_errors[device] < 4)
      fail($sformatf("pins: device %0d %s", device, message));
    pins_errors[device]++;
  endfunction

  for (genvar device = 0; device < 2; device++) begin : gen_pins
    logic [35:0] data_due [$];
    longint      data_edge [$];
    longint      edges = 0;

    always @(posedge pad_clk[device]) begin
      command_t command;
      access_t  access;
      edges++;

      if (cycle > reset_cycle + 3) begin
        if (pad_cen_n[device] !== 1'b0 || pad_adv_ld[device] !== 1'b0)
          pin_error(device, $sformatf("cen_n %b, adv_ld %b", pad_cen_n[device], pad_adv_ld[device]));
        command = pad_ce_n[device] !== 1'b0 ? IDLE : pad_we_n[device] === 1'b0 ? WRITE : READ;
        if (command == WRITE && pad_bw_n[device] !== 4'h0)
          pin_error(device, $sformatf("write with bw_n %h", pad_bw_n[device]));

        if (pins_position[device] < 0 && pins_armed[device] && command != IDLE) begin
          pins_position[device] = 0;
          pins_first[device]    = cycle;
        end
        if (pins_position[device] >= 0) begin
          access = expected_access(pins_position[device], pins_words, pins_kind);
          if (command != access.command || (command != IDLE && pad_address[device] !== 20'(access.address)))
            pin_error(device, $sformatf("position %0d: %s %05h, expected %s %05h", pins_position[device],
                                        command.name(), pad_address[device], access.command.name(),
                                        access.address));
          if (command == WRITE) begin
            data_due.push_back(access.data);
            data_edge.push_back(edges + 2);
          end
          pins_position[device]++;
          if (pins_position[device] == stream_length(pins_words)) begin
            pins_position[device] = -1;
            pins_last[device]     = cycle;
            pins_armed[device]    = 1'b0;
          end
        end else if (command != IDLE)
          pin_error(device, $sformatf("%s %05h outside a test", command.name(), pad_address[device]));
      end

      // A reset drops the writes in flight
      if (sram_reset) begin
        data_due.delete();
        data_edge.delete();
      end
      while (data_edge.size() != 0 && data_edge[0] <= edges) begin
        logic [35:0] due;
        due = data_due.pop_front();
        if (data_edge.pop_front() == edges && pad_data[device] !== due)
          pin_error(device, $sformatf("write data %09h, expected %09h", pad_data[device], due));
      end
    end
  end

  function automatic void arm_pins(input int words, input int kind);
    pins_words    = words;
    pins_kind     = kind;
    pins_position = '{-1, -1};
    pins_first    = '{-1, -1};
    pins_last     = '{-1, -1};
    pins_errors   = '{0, 0};
    pins_armed    = '{1, 1};
  endfunction

  // CASES
  // One line a test: name, WORDS, background, then key=value items. Faults
  // name the device (sram0_stuck_cell=...). errors= (both devices) and
  // first= (device,element,address,expected,read) give figures worked out by
  // hand from the specification, which the reference must reproduce.
  // reset=N resets the engines N cycles into the test.
  string  case_name;
  int     case_words;
  int     case_background;
  longint hand_errors;
  string  hand_first;
  longint reset_at;
  longint pipeline_cycles = -1;
  longint first_command   = -1;
  int     cases_run       = 0;
  longint full_cycles     = 0;

  function automatic int acts_as_words(input int words);
    return (words == 0 || words > DEVICE_WORDS) ? DEVICE_WORDS : words;
  endfunction

  function automatic int acts_as_background(input int kind);
    return kind == 3 ? 0 : kind;
  endfunction

  function automatic void read_item(input string item);
    int    split;
    string key, value;
    split = -1;
    for (int i = 0; i < item.len(); i++)
      if (item[i] == "=" && split < 0)
        split = i;
    if (split <= 0)
      $fatal(1, "sram_test_tb: %s: item %s is not key=value", case_name, item);
    key   = item.substr(0, split - 1);
    value = item.substr(split + 1, item.len() - 1);
    if (key.len() > 6 && key.substr(0, 3) == "sram" && key[5] == "_" && (key[4] == "0" || key[4] == "1"))
      parse_fault(key[4] - "0", key.substr(6, key.len() - 1), value);
    else if (key == "errors")
      void'($sscanf(value, "%d", hand_errors));
    else if (key == "first")
      hand_first = value;
    else if (key == "reset")
      void'($sscanf(value, "%d", reset_at));
    else
      $fatal(1, "sram_test_tb: %s: unknown item %s", case_name, item);
  endfunction

  function automatic bit read_case(input string line);
    string items [$];
    string item;
    item = "";
    for (int i = 0; i <= line.len(); i++)
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (item.len() != 0)
          items.push_back(item);
        item = "";
      end else
        item = {item, string'(line[i])};
    if (items.size() == 0 || items[0][0] == "#")
      return 1'b0;
    if (items.size() < 3)
      $fatal(1, "sram_test_tb: case line '%s' needs a name, WORDS and a background", line);
    case_name   = items[0];
    hand_errors = -1;
    hand_first  = "";
    reset_at    = -1;
    void'($sscanf(items[1], "%d", case_words));
    void'($sscanf(items[2], "%d", case_background));
    for (int device = 0; device < 2; device++)
      clear_fault(device);
    gen_device[0].model.clear_faults();
    gen_device[1].model.clear_faults();
    for (int i = 3; i < items.size(); i++)
      read_item(items[i]);
    return 1'b1;
  endfunction

  // FIGURES OF ONE ENGINE
  typedef struct {
    logic        busy;
    logic [31:0] errors;
    logic        valid;
    logic [19:0] address;
    logic [2:0]  element;
    logic [35:0] expected;
    logic [35:0] read;
  } figures_t;

  function automatic figures_t figures(input int device);
    figures_t result;
    if (device == 0)
      result = '{gen_device[0].engine.test_busy, gen_device[0].error_count, gen_device[0].first_valid,
                 gen_device[0].first_address, gen_device[0].first_element, gen_device[0].first_expected,
                 gen_device[0].first_read};
    else
      result = '{gen_device[1].engine.test_busy, gen_device[1].error_count, gen_device[1].first_valid,
                 gen_device[1].first_address, gen_device[1].first_element, gen_device[1].first_expected,
                 gen_device[1].first_read};
    return result;
  endfunction

  function automatic void check_figures(input int device, input outcome_t outcome, input longint errors_now,
                                        input string label);
    figures_t now;
    now = figures(device);
    if (now.errors != 32'(errors_now))
      fail($sformatf("errors: %s device %0d counts %0d, expected %0d", label, device, now.errors, errors_now));
    if (now.valid !== (errors_now != 0))
      fail($sformatf("first failure: %s device %0d valid %b, expected %0d", label, device, now.valid,
                     errors_now != 0));
    else if (errors_now != 0 &&
             (now.address != 20'(outcome.address) || now.element != 3'(outcome.element) ||
              now.expected !== outcome.expected || now.read !== outcome.read))
      fail($sformatf("first failure: %s device %0d element %0d address %05h expected %09h read %09h, the reference %0d %05h %09h %09h",
                     label, device, now.element, now.address, now.expected, now.read, outcome.element,
                     outcome.address, outcome.expected, outcome.read));
  endfunction

  // RUN ONE CASE
  task automatic run_case();
    outcome_t    outcome [2];
    int          words, kind;
    longint      started, ended, limit, cycles;
    int          hand_device, hand_element, hand_address;
    logic [35:0] hand_expected, hand_read;

    words = acts_as_words(case_words);
    kind  = acts_as_background(case_background);

    // Reference, and the figures worked out by hand
    for (int device = 0; device < 2; device++)
      outcome[device] = reference(device, words, kind);
    if (hand_errors >= 0 && outcome[0].errors + outcome[1].errors != hand_errors)
      fail($sformatf("reference: %s gives %0d errors, worked out by hand %0d", case_name,
                     outcome[0].errors + outcome[1].errors, hand_errors));
    if (hand_first != "") begin
      if ($sscanf(hand_first, "%d,%d,%h,%h,%h", hand_device, hand_element, hand_address, hand_expected,
                  hand_read) != 5 || hand_device < 0 || hand_device > 1)
        $fatal(1, "sram_test_tb: %s: first=%s, expected device,element,address,expected,read", case_name,
               hand_first);
      if (!outcome[hand_device].failing || outcome[hand_device].element != hand_element ||
          outcome[hand_device].address != hand_address || outcome[hand_device].expected !== hand_expected ||
          outcome[hand_device].read !== hand_read)
        fail($sformatf("reference: %s first failure %0d %05h %09h %09h, worked out by hand %s", case_name,
                       outcome[hand_device].element, outcome[hand_device].address,
                       outcome[hand_device].expected, outcome[hand_device].read, hand_first));
    end

    // Start, as the ring gives it: one pulse with background and WORDS beside it
    arm_pins(words, kind);
    @(posedge sram_clk);
    test_start      <= 1'b1;
    test_background <= 2'(case_background);
    test_words      <= 21'(case_words);
    @(posedge sram_clk);
    started = cycle;
    test_start <= 1'b0;
    @(posedge sram_clk);
    if (test_busy != 2'b11)
      fail($sformatf("busy: %b in the cycle after the start", test_busy));

    // Sram reset in mid-test: the engines stop and keep the figures found so far
    if (reset_at >= 0) begin
      longint position;
      int     element;
      longint kept [2];
      while (cycle < started + reset_at)
        @(posedge sram_clk);
      position = pins_position[0];
      element  = position < words + 1 ? 0 : position < 17 * longint'(words) + 1 ?
                 1 + int'((position - words - 1) / (4 * longint'(words))) : 5;
      if (position < 0 || (position - (element == 0 ? 0 : words + 1)) % (4 * longint'(words)) < PIPELINE_MAX)
        $fatal(1, "sram_test_tb: %s: reset=%0d must fall inside an element, away from its start", case_name,
               reset_at);
      for (int device = 0; device < 2; device++) begin
        kept[device] = 0;
        for (int earlier = 0; earlier < element; earlier++)
          kept[device] += outcome[device].element_errors[earlier];
        if (outcome[device].element_errors[element] != 0)
          $fatal(1, "sram_test_tb: %s: reset=%0d falls in element %0d, which has failing reads", case_name,
                 reset_at, element);
      end
      // A write cut by the reset reaches the SRAM without its data, which
      // the models may report while they are excused
      gen_device[0].model.excused = 1'b1;
      gen_device[1].model.excused = 1'b1;
      sram_reset    <= 1'b1;
      pins_armed     = '{0, 0};
      pins_position  = '{-1, -1};
      repeat (4) @(posedge sram_clk);
      sram_reset <= 1'b0;
      repeat (4) @(posedge sram_clk);
      gen_device[0].model.excused = 1'b0;
      gen_device[1].model.excused = 1'b0;
      if (test_busy != 2'b00)
        fail($sformatf("reset in mid-test: busy %b after the reset", test_busy));
      for (int device = 0; device < 2; device++)
        check_figures(device, outcome[device], kept[device], $sformatf("after a reset in element %0d", element));
      repeat (32) @(posedge sram_clk);
      copy_memory();
      $display("%s: reset %0d cycles into the test, in element %0d, %0d and %0d errors so far", case_name,
               reset_at, element, kept[0], kept[1]);
      return;
    end

    // Run to the end
    limit = started + 18 * longint'(words) + 4096;
    ended = -1;
    while (ended < 0 && cycle < limit) begin
      @(posedge sram_clk);
      if (test_busy == 2'b00)
        ended = cycle;
    end
    if (ended < 0) begin
      fail($sformatf("run time: %s still busy %0d cycles after its start", case_name, cycle - started));
      return;
    end
    cycles = ended - started;
    if (pins_last[0] < 0)
      fail($sformatf("run time: busy fell %0d cycles after the start, at position %0d of %0d at the pins", cycles,
                     pins_position[0], stream_length(words)));
    else if (ended < pins_last[0] + 4)
      fail($sformatf("run time: busy fell %0d cycles after the last read at the pins, before its word was captured",
                     ended - pins_last[0]));
    if (words == DEVICE_WORDS)
      full_cycles += cycles;

    // Run time, 18 x WORDS and a pipeline that does not depend on WORDS
    if (cycles < 18 * longint'(words) || cycles > 18 * longint'(words) + PIPELINE_MAX)
      fail($sformatf("run time: %0d cycles for %0d words, expected 18 x %0d and at most %0d more", cycles,
                     words, words, PIPELINE_MAX));
    else if (pipeline_cycles < 0)
      pipeline_cycles = cycles - 18 * longint'(words);
    else if (cycles - 18 * longint'(words) != pipeline_cycles)
      fail($sformatf("run time: %0d cycles beyond 18 x WORDS, %0d in the tests before", cycles -
                     18 * longint'(words), pipeline_cycles));

    // Both devices saw the whole stream, in the same cycles
    if (pins_first[0] < 0 || pins_first[1] < 0 || pins_last[0] < 0 || pins_last[1] < 0)
      fail($sformatf("pins: stream incomplete, device 0 at %0d, device 1 at %0d", pins_position[0],
                     pins_position[1]));
    else if (pins_first[0] != pins_first[1])
      fail($sformatf("pins: devices out of step, first commands in cycles %0d and %0d", pins_first[0],
                     pins_first[1]));
    else if (first_command < 0)
      first_command = pins_first[0] - started;
    else if (pins_first[0] - started != first_command)
      fail($sformatf("pins: first command %0d cycles after the start, %0d in the tests before",
                     pins_first[0] - started, first_command));

    // Figures of each engine
    for (int device = 0; device < 2; device++)
      check_figures(device, outcome[device], outcome[device].errors, case_name);

    compare_memory(words == DEVICE_WORDS ? DEVICE_WORDS : (2 * words < DEVICE_WORDS ? 2 * words : DEVICE_WORDS));

    $display("%s: WORDS %0d background %0d, %0d cycles (18 x WORDS + %0d), errors %0d and %0d%s%s", case_name,
             words, kind, cycles, cycles - 18 * longint'(words), gen_device[0].error_count,
             gen_device[1].error_count,
             outcome[0].failing ? $sformatf(", device 0 first element %0d address %05h expected %09h read %09h",
                                            gen_device[0].first_element, gen_device[0].first_address,
                                            gen_device[0].first_expected, gen_device[0].first_read) : "",
             outcome[1].failing ? $sformatf(", device 1 first element %0d address %05h expected %09h read %09h",
                                            gen_device[1].first_element, gen_device[1].first_address,
                                            gen_device[1].first_expected, gen_device[1].first_read) : "");
  endtask

  // MAIN
  initial begin
    string path, line;
    int    file;
    clear_fault(0);
    clear_fault(1);
    set_corner();
    if (!$value$plusargs("cases=%s", path))
      $fatal(1, "sram_test_tb: no +cases= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "sram_test_tb: cannot open %s", path);

    // Released at a falling edge, so that the controller and the pin registers leave the
    // reset at one rising edge, as they do behind the reset synchroniser
    repeat (8) @(posedge sram_clk);
    @(negedge sram_clk);
    sram_reset = 1'b0;
    repeat (8) @(posedge sram_clk);

    while ($fgets(line, file) != 0)
      if (read_case(line)) begin
        run_case();
        cases_run++;
        repeat (20) @(posedge sram_clk);
      end
    $fclose(file);

    compare_memory(DEVICE_WORDS);
    errors += gen_device[0].model.errors + gen_device[1].model.errors + ecp5_board::errors;
    $display("sram_test_tb: %0d cases, corner %s, first command %0d cycles after the start, 18 x WORDS + %0d cycles a test",
             cases_run, corner, first_command, pipeline_cycles);
    $display("sram_test_tb: %0d cycles at 2^20 words, %0d reads and %0d writes at the pins, timing errors %0d",
             full_cycles, gen_device[0].model.reads + gen_device[1].model.reads,
             gen_device[0].model.writes + gen_device[1].model.writes,
             gen_device[0].model.errors + gen_device[1].model.errors + ecp5_board::errors);
    if (cases_run == 0)
      fail("no case in the file");
    if (errors != 0)
      $fatal(1, "sram_test_tb: FAIL, %0d errors", errors);
    $display("sram_test_tb: PASS");
    $finish;
  end

endmodule

// Cycle-level stand-in for the pin cells of one SRAM, for runs over the whole device
module sram_pins_cycle (
  input  logic        clk,
  input  logic        reset,
  input  logic [19:0] address,
  input  logic        adv_ld,
  input  logic        cen_n,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        oe_n,
  input  logic [3:0]  bw_n,
  input  logic [35:0] write_data,
  input  logic        write_drive,
  output logic [35:0] read_data,
  output logic        pad_clk,
  output logic [19:0] pad_address,
  output logic        pad_adv_ld,
  output logic        pad_cen_n,
  output logic        pad_ce_n,
  output logic        pad_we_n,
  output logic        pad_oe_n,
  output logic [3:0]  pad_bw_n,
  inout  wire  [35:0] pad_data
);

  logic [35:0] drive_value = '0;
  logic        tristate    = 1'b1;
  logic [35:0] settled     = '0;
  // As in the pin cells: a write launched just before a reset keeps its
  // data cycle, with the bus driven, during the reset.
  logic        write_launched  = 1'b0;
  logic        write_in_flight = 1'b0;

  initial begin
    pad_address = '0;
    pad_adv_ld  = 1'b0;
    {pad_bw_n, pad_oe_n, pad_we_n, pad_ce_n, pad_cen_n} = 8'hFF;
    read_data   = '0;
  end

  // The forwarded clock first rises at the falling edge after a rising edge of clk, as the
  // output DDR cell makes it, and not as the nets settle at time 0
  logic clock_started = 1'b0;

  always @(posedge clk)
    clock_started <= 1'b1;

  assign pad_clk  = !clk && clock_started;
  assign pad_data = tristate ? 36'bz : drive_value;

  always_ff @(posedge clk) begin
    pad_address <= address;
    pad_adv_ld  <= adv_ld;
    {pad_bw_n, pad_oe_n, pad_we_n, pad_ce_n, pad_cen_n} <= reset ? 8'hFE : {bw_n, oe_n, we_n, ce_n, cen_n};
    drive_value <= write_data;
    tristate    <= reset ? !write_in_flight : !write_drive;
    write_launched  <= !reset && !cen_n && !ce_n && !we_n;
    write_in_flight <= write_launched;
  end

  // The model drives a read from its edge after R2, which R3 already sees.
  // The extra register stands for the board and input delay that move the
  // capture to R4, four cycles after the pad address register.
  always_ff @(posedge clk) begin
    settled   <= pad_data;
    read_data <= settled;
  end

endmodule
