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
  logic [35:0] memory  [1 << ADDRESS_BITS];
  bit          written [1 << ADDRESS_BITS];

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

  function automatic logic [35:0] invalid(input logic [35:0] value);
`ifdef VERILATOR
    return ~value ^ 36'h5_A5A5_A5A5;
`else
    return 36'bx;
`endif
  endfunction

  assign dq = (drive_on && !oe_n) ? drive_value : 36'bz;

  task automatic schedule_output(input bit reading, input logic [35:0] value, input bit known);
    int unsigned serial;
    drive_serial++;
    serial = drive_serial;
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
    logic [35:0] value;

    // Setup of the inputs sampled at this edge
    if (started && $time - last_input_change < setup_ps)
      fail("address or control setup violated");
    last_edge = $time;
    started   = 1'b1;

    if (!cen_n) begin
      // Write data two edges after its address
      if (stage[1].operation == WRITE) begin
        if ($time - last_data_change < setup_ps)
          fail("write data setup violated");
        if (!host_drive)
          fail("write data cycle with the bus not driven");
        value = written[stage[1].address] ? memory[stage[1].address] : 36'b0;
        for (int lane = 0; lane < 4; lane++)
          if (!stage[1].bw_n[lane]) begin
            value[8*lane +: 8] = dq[8*lane +: 8];
            value[32 + lane]   = dq[32 + lane];
          end
        if ($isunknown(value))
          fail("unknown write data");
        memory[stage[1].address]  = value;
        written[stage[1].address] = 1'b1;
        writes++;
      end

      // Read data after the second edge following its address
      if (stage[1].operation == READ) begin
        reads++;
        if (!written[stage[1].address])
          unwritten_reads++;
        schedule_output(1'b1, memory[stage[1].address], written[stage[1].address]);
      end else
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
