// Behavioural pipelined ZBT (NoBL) synchronous SRAM, 1M x 36, with bus timing checks.
`timescale 1ps / 1ps

module zbt_sram #(
  parameter int    ADDRESS_BITS = 20,
  parameter string NAME         = "zbt_sram"
) (
  input  logic                    clk,
  input  logic                    cen_n,
  input  logic                    ce_n,
  input  logic                    we_n,
  input  logic                    adv_ld,
  input  logic                    oe_n,
  input  logic [3:0]              bw_n,
  input  logic [ADDRESS_BITS-1:0] address,
  inout  wire  [35:0]             dq,
  input  logic                    host_drive      // the other side drives dq, for contention checks
);

  // TIMING
  // Delays are as seen at the far end of the board, so they include the
  // flight time back to the controller. The testbench may change them
  // before the first clock.
  longint clock_to_output_ps  = 3200;
  longint output_hold_ps      = 1000;
  longint clock_to_low_z_ps   = 1000;
  longint clock_to_high_z_ps  = 3200;
  longint setup_ps            = 1400;
  longint hold_ps             = 400;

  int errors              = 0;
  longint reads               = 0;
  longint writes              = 0;
  int unwritten_reads     = 0;

  // STORAGE
  // Every word of the device is held, so a memory test over the whole device reads back
  // exactly what it wrote
  logic [35:0] memory  [1 << ADDRESS_BITS];
  bit          written [1 << ADDRESS_BITS];

  // PLANTED FAULTS
  // Set from plusargs named after the instance, for example +sram0_stuck_cell=1F00,7,1,
  // or by the testbench through plant() and clear_faults() between tests:
  //   stuck_cell=A,B,V     bit B of the cell at address A (hex) always holds V
  //   short_address=J,K    address lines J and K shorted, both read as their AND
  //   open_address=J       address line J open, read as 0 by the device
  //   short_data=I,J       data lines I and J shorted, both carry their AND either way
  // A short is taken as wired-AND and an open input as low, so the faults are repeatable.
  // The faults act on the cells and pins of this model only, so a cell that the
  // address faults never reach keeps what it held.
  bit                      stuck_on = 1'b0;
  logic [ADDRESS_BITS-1:0] stuck_address = '0;
  int                      stuck_bit = 0, stuck_value = 0;
  int                      short_address [2] = '{-1, -1};
  int                      open_address = -1;
  int                      short_data [2] = '{-1, -1};

  function automatic void clear_faults();
    stuck_on      = 1'b0;
    short_address = '{-1, -1};
    open_address  = -1;
    short_data    = '{-1, -1};
  endfunction

  function automatic void plant(input string kind, input string text);
    int first, second, third;
    if (kind == "stuck_cell") begin
      if ($sscanf(text, "%h,%d,%d", first, second, third) != 3 || first < 0 || first >= (1 << ADDRESS_BITS)
          || second < 0 || second > 35 || third < 0 || third > 1)
        $fatal(1, "%s: stuck_cell=%s, expected address,bit,value", NAME, text);
      stuck_on      = 1'b1;
      stuck_address = ADDRESS_BITS'(first);
      stuck_bit     = second;
      stuck_value   = third;
      $display("%s: cell %h bit %0d stuck at %0d", NAME, stuck_address, stuck_bit, stuck_value);
    end else if (kind == "short_address") begin
      if ($sscanf(text, "%d,%d", first, second) != 2 || first < 0 || second < 0 || first >= ADDRESS_BITS
          || second >= ADDRESS_BITS || first == second)
        $fatal(1, "%s: short_address=%s, expected two address lines", NAME, text);
      short_address = '{first, second};
      $display("%s: address lines %0d and %0d shorted", NAME, first, second);
    end else if (kind == "open_address") begin
      if ($sscanf(text, "%d", first) != 1 || first < 0 || first >= ADDRESS_BITS)
        $fatal(1, "%s: open_address=%s, no such address line", NAME, text);
      open_address = first;
      $display("%s: address line %0d open", NAME, first);
    end else if (kind == "short_data") begin
      if ($sscanf(text, "%d,%d", first, second) != 2 || first < 0 || second < 0 || first > 35 || second > 35
          || first == second)
        $fatal(1, "%s: short_data=%s, expected two data lines", NAME, text);
      short_data = '{first, second};
      $display("%s: data lines %0d and %0d shorted", NAME, first, second);
    end else
      $fatal(1, "%s: no fault named %s", NAME, kind);
  endfunction

  initial begin
    string text;
    if ($value$plusargs({NAME, "_stuck_cell=%s"}, text))
      plant("stuck_cell", text);
    if ($value$plusargs({NAME, "_short_address=%s"}, text))
      plant("short_address", text);
    if ($value$plusargs({NAME, "_open_address=%s"}, text))
      plant("open_address", text);
    if ($value$plusargs({NAME, "_short_data=%s"}, text))
      plant("short_data", text);
  end

  // Address of the cells that a command reaches
  function automatic logic [ADDRESS_BITS-1:0] cell_address(input logic [ADDRESS_BITS-1:0] value);
    logic both;
    if (short_address[0] >= 0) begin
      both = value[short_address[0]] & value[short_address[1]];
      value[short_address[0]] = both;
      value[short_address[1]] = both;
    end
    if (open_address >= 0)
      value[open_address] = 1'b0;
    return value;
  endfunction

  function automatic logic [35:0] shorted(input logic [35:0] value);
    logic both;
    if (short_data[0] >= 0) begin
      both = value[short_data[0]] & value[short_data[1]];
      value[short_data[0]] = both;
      value[short_data[1]] = both;
    end
    return value;
  endfunction

  function automatic logic [35:0] stored(input logic [ADDRESS_BITS-1:0] at, input logic [35:0] value);
    if (stuck_on && at == stuck_address)
      value[stuck_bit] = 1'(stuck_value);
    return value;
  endfunction

  // PIPELINE
  typedef enum logic [1:0] {
    DESELECT,
    READ,
    WRITE
  } operation_t;

  typedef struct packed {
    operation_t              operation;
    logic [ADDRESS_BITS-1:0] address;
    logic [3:0]              bw_n;
  } command_t;

  command_t                stage [2];
  command_t                loaded;
  logic [1:0]              burst_count;

  initial begin
    stage[0] = '{operation: DESELECT, address: '0, bw_n: '1};
    stage[1] = '{operation: DESELECT, address: '0, bw_n: '1};
    loaded   = '{operation: DESELECT, address: '0, bw_n: '1};
    burst_count = '0;
  end

  // While excused is set, complaints are counted apart, for windows in
  // which the testbench expects them (an asynchronous reset of the pins)
  bit excused         = 1'b0;
  int excused_errors  = 0;

  task automatic fail(input string message);
    if (excused) begin
      excused_errors++;
      $display("%s: %s at %0t ps (excused)", NAME, message, $time);
      return;
    end
    errors++;
    $display("ERROR: %s: %s at %0t ps", NAME, message, $time);
    if (errors >= 20)
      $fatal(1, "%s: too many errors", NAME);
  endtask

  // OUTPUT DRIVER
  // The SRAM drives dq from clock_to_low_z after the edge that starts a
  // read data cycle. The data is invalid from output_hold after each edge
  // until clock_to_output, and the bus floats clock_to_high_z after the
  // edge that ends the last read data cycle.
  logic        drive_on    = 1'b0;
  logic [35:0] drive_value = '0;
  int unsigned drive_serial = 0;
  int          drive_pending = 0;       // scheduled changes still to come, so that an idle edge can skip its own

  function automatic logic [35:0] invalid(input logic [35:0] value);
`ifdef VERILATOR
    return ~value ^ 36'h5_A5A5_A5A5;
`else
    return 36'bx;
`endif
  endfunction

  assign dq = (drive_on && !oe_n) ? drive_value : 36'bz;

  // In cycle mode the outputs change at the clock edge itself. It serves
  // runs over the whole device behind a cycle-level stand-in for the pin
  // cells, and leaves the bus timing to the timed runs.
  bit cycle_mode = 1'b0;

  task automatic schedule_output(input bit reading, input logic [35:0] value, input bit known);
    int unsigned serial;
    drive_serial++;
    if (cycle_mode) begin
      drive_on    = reading;
      drive_value = (reading && known) ? value : invalid(value);
      return;
    end
    serial = drive_serial;
    drive_pending++;
    fork
      begin
        if (reading) begin
          if (drive_on) begin
            #(output_hold_ps * 1ps);
            if (serial == drive_serial)
              drive_value = invalid(drive_value);
            #((clock_to_output_ps - output_hold_ps) * 1ps);
          end else begin
            #(clock_to_low_z_ps * 1ps);
            if (serial == drive_serial) begin
              drive_on    = 1'b1;
              drive_value = invalid(value);
            end
            #((clock_to_output_ps - clock_to_low_z_ps) * 1ps);
          end
          if (serial == drive_serial)
            drive_value = known ? value : invalid(value);
        end else if (drive_on) begin
          #(output_hold_ps * 1ps);
          if (serial == drive_serial)
            drive_value = invalid(drive_value);
          #((clock_to_high_z_ps - output_hold_ps) * 1ps);
          if (serial == drive_serial)
            drive_on = 1'b0;
        end
        drive_pending--;
      end
    join_none
  endtask

  // CLOCK EDGE
  time last_edge         = 0;
  time last_input_change = 0;
  time last_data_change  = 0;
  bit  started           = 1'b0;

  always @(posedge clk) begin
    command_t   next;
    logic [35:0] value, bus;
    logic [ADDRESS_BITS-1:0] at;

    // Setup of the inputs sampled at this edge
    if (started && $time - last_input_change < setup_ps)
      fail("address or control setup violated");
    last_edge = $time;
    started   = 1'b1;

    // The board holds the clock enable low in every cycle, in reset too
    if (cen_n !== 1'b0)
      fail($sformatf("cen_n %b at a clock edge", cen_n));

    if (!cen_n) begin
      // Write data two edges after its address
      if (stage[1].operation == WRITE) begin
        if ($time - last_data_change < setup_ps)
          fail("write data setup violated");
        if (!host_drive)
          fail("write data cycle with the bus not driven");
        at    = cell_address(stage[1].address);
        bus   = shorted(dq);
        value = written[at] ? memory[at] : 36'b0;
        for (int lane = 0; lane < 4; lane++)
          if (!stage[1].bw_n[lane]) begin
            value[8*lane +: 8] = bus[8*lane +: 8];
            value[32 + lane]   = bus[32 + lane];
          end
        if ($isunknown(value))
          fail("unknown write data");
        memory[at]  = stored(at, value);
        written[at] = 1'b1;
        writes++;
      end

      // Read data after the second edge following its address
      if (stage[1].operation == READ) begin
        at = cell_address(stage[1].address);
        reads++;
        if (!written[at])
          unwritten_reads++;
        schedule_output(1'b1, shorted(stored(at, memory[at])), written[at]);
      end else if (drive_on || drive_pending != 0)
        schedule_output(1'b0, '0, 1'b0);

      // New command, or the next address of a linear burst
      if (!adv_ld) begin
        if (ce_n)
          next = '{operation: DESELECT, address: address, bw_n: bw_n};
        else if (!we_n)
          next = '{operation: WRITE, address: address, bw_n: bw_n};
        else
          next = '{operation: READ, address: address, bw_n: bw_n};
        loaded      = next;
        burst_count = '0;
      end else begin
        burst_count = burst_count + 2'd1;
        next = loaded;
        next.address[1:0] = loaded.address[1:0] + burst_count;
        if (loaded.operation == WRITE)
          next.bw_n = bw_n;
      end
      if ($isunknown({cen_n, ce_n, we_n, adv_ld}) ||
          (next.operation != DESELECT && $isunknown(next.address)))
        fail("unknown address or control");

      stage[1] = stage[0];
      stage[0] = next;
    end
  end

  // INPUT TIMING
  always @(address or ce_n or we_n or adv_ld or bw_n or cen_n) begin
    if (started && $time - last_edge < hold_ps)
      fail("address or control hold violated");
    last_input_change = $time;
  end

  always @(dq) begin
    if (host_drive) begin
      if (stage[1].operation == WRITE && started && $time - last_edge < hold_ps)
        fail("write data hold violated");
      last_data_change = $time;
    end
  end

  // CONTENTION
  always @(drive_on or oe_n or host_drive)
    if (drive_on && !oe_n && host_drive)
      fail("bus contention, both sides drive dq");

endmodule
