// Checks of the behavioural ECP5 primitive models against the documented behaviour they stand for.
`timescale 1ps / 1ps

module tb_ecp5;

  int errors = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ps ERROR %s", $time, message);
    end
  endfunction

  // PLL
  logic osc = 1'b0;
  bit   osc_running = 1'b1;
  logic clkop, clkos, clkos2, lock;

  always #5000 osc = osc_running ? !osc : 1'b0;

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (1), .FEEDBK_PATH ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"), .CLKOP_DIV (4), .CLKOP_CPHASE (3),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (3), .CLKOS_CPHASE (2),
    .CLKOS2_ENABLE ("ENABLED"), .CLKOS2_DIV (8), .CLKOS2_CPHASE (7)
  ) pll (
    .CLKI (osc), .CLKFB (clkop), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (clkop), .CLKOS (clkos), .CLKOS2 (clkos2), .CLKOS3 (),
    .LOCK (lock), .INTLOCK (), .REFCLK (), .CLKINTFB ());

  task automatic period(ref logic clock, input time expected, input string name);
    time first;
    @(posedge clock);
    first = $time;
    repeat (30) @(posedge clock);
    check(($time - first) == 30 * expected, $sformatf("%s period %0d ps, expected %0d", name, ($time - first) / 30,
                                                      expected));
  endtask

  // EDGE CLOCK, DIVIDER AND GEARBOX
  // 300 MHz edge clock, data centred between its edges
  localparam int UI = 1666;
  logic eclk_in = 1'b0;
  logic stop    = 1'b0;
  logic eclk, sclk;
  logic divider_reset = 1'b1;
  logic serial = 1'b0;
  logic delayed;
  logic load_n = 1'b0, move = 1'b0, direction = 1'b0;
  logic cflag;
  logic [3:0] word;

  always #(UI) eclk_in = !eclk_in;

  ECLKSYNCB edge_sync (.ECLKI (eclk_in), .STOP (stop), .ECLKO (eclk));
  CLKDIVF #(.DIV ("2.0")) divider (.CLKI (eclk), .RST (divider_reset), .ALIGNWD (1'b0), .CDIVX (sclk));
  DELAYF #(.DEL_VALUE (0)) delay (.A (serial), .LOADN (load_n), .MOVE (move), .DIRECTION (direction),
                                  .Z (delayed), .CFLAG (cflag));
  IDDRX2F gearbox (.D (delayed), .SCLK (sclk), .ECLK (eclk), .RST (divider_reset), .ALIGNWD (1'b0),
                   .Q0 (word[0]), .Q1 (word[1]), .Q2 (word[2]), .Q3 (word[3]));

  // Serial counter pattern: bit k of the stream is bit (k mod 8) of k / 8
  longint sent_bits = 0;
  initial begin
    #(UI / 2);
    forever begin
      @(eclk_in);
      #(UI / 2);
      serial = 1'(((sent_bits / 8) >> (sent_bits % 8)) & 1);
      sent_bits++;
    end
  end

  // The words must be four successive stream bits, Q0 the earliest
  longint word_checks = 0;
  longint word_errors = 0;
  logic [63:0] history = '0;
  longint received = 0;
  bit gearbox_check = 1'b0;

  always @(posedge sclk) begin
    history = {word, history[63:4]};
    received += 4;
  end

  function automatic bit stream_consistent();
    // Find an offset where the last 64 received bits match the pattern
    for (longint start = 0; start < sent_bits; start++) begin
      bit ok;
      ok = 1'b1;
      for (int k = 0; k < 64 && ok; k++) begin
        longint index;
        index = start + k;
        ok = history[k] == 1'(((index / 8) >> (index % 8)) & 1);
      end
      if (ok)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // OUTPUT DDR AND OUTPUT REGISTER
  logic ddr_clock = 1'b0;
  logic ddr_out, register_out;
  always #3750 ddr_clock = !ddr_clock;
  ODDRX1F forward (.SCLK (ddr_clock), .RST (1'b0), .D0 (1'b0), .D1 (1'b1), .Q (ddr_out));
  logic register_in = 1'b0;
  OFS1P3DX output_register (.SCLK (ddr_clock), .SP (1'b1), .CD (1'b0), .D (register_in), .Q (register_out));

  // Output registers on the divided clock, which a flop makes, and on the register clock
  bit pads_running = 1'b0;
  pad_follow_check divided_pads (.clock (sclk), .running (pads_running));
  pad_follow_check register_pads (.clock (ddr_clock), .running (pads_running));

  initial begin
    time t;

    // PLL outputs and lock
    ecp5_board::output_ps = 1800;
    wait (lock);
    check($time < 2us, "PLL lock later than 2 us");
    period(clkop, 10000, "CLKOP");
    period(clkos, 7500, "CLKOS");
    period(clkos2, 20000, "CLKOS2");
    @(posedge osc);
    #1;
    check(clkop == 1'b1, "CLKOP not in phase with CLKI");
    osc_running = 1'b0;
    #100ns;
    check(!lock, "PLL still locked 100 ns after CLKI stopped");
    osc_running = 1'b1;
    wait (lock);
    period(clkop, 10000, "CLKOP after relock");

    // Divider held in reset, then divides by two
    repeat (4) @(posedge eclk);
    check(sclk == 1'b0, "CLKDIVF output not held low in reset");
    divider_reset = 1'b0;
    period(sclk, 4 * UI, "CLKDIVF");
    pads_running = 1'b1;

    // Gearbox order with the delay at 0
    load_n = 1'b1;
    repeat (40) @(posedge sclk);
    check(stream_consistent(), "IDDRX2F words are not successive stream bits with Q0 earliest");

    // Delay steps, limits and flag
    for (int step = 0; step < 130; step++) begin
      #5ns move = 1'b1;
      #5ns move = 1'b0;
    end
    check(delay.tap == 127 && cflag, $sformatf("DELAYF at tap %0d, CFLAG %b after 130 moves up", delay.tap, cflag));
    // Edges still in flight from earlier bits arrive first
    @(serial);
    t = $time;
    fork
      begin
        while ($time - t < 127 * 25)
          @(delayed);
      end
      #(127 * 25 + 1);
    join_any
    disable fork;
    check($time - t == 127 * 25, $sformatf("DELAYF edge %0d ps after the input edge at tap 127", $time - t));
    repeat (40) @(posedge sclk);
    check(stream_consistent(), "IDDRX2F words with the delay at 127");
    direction = 1'b1;
    #1;
    check(!cflag, "CFLAG high moving down from 127");
    for (int step = 0; step < 130; step++) begin
      #5ns move = 1'b1;
      #5ns move = 1'b0;
    end
    check(delay.tap == 0 && cflag, "DELAYF not at 0 with CFLAG after 130 moves down");
    direction = 1'b0;
    repeat (3) begin
      #5ns move = 1'b1;
      #5ns move = 1'b0;
    end
    load_n = 1'b0;
    #1;
    check(delay.tap == 0, "LOADN does not load DEL_VALUE");
    load_n = 1'b1;

    // Edge clock gate stops the output whole
    @(posedge eclk_in);
    stop = 1'b1;
    #(3 * UI);
    t = $time;
    #(4 * UI);
    check(eclk == 1'b0, "ECLKSYNCB output not stopped");
    stop = 1'b0;
    @(posedge eclk);
    check(eclk_in == 1'b1, "ECLKSYNCB restarted off an input edge");

    // Forwarded clock rises half a period after the register clock, plus the pad delay
    @(negedge ddr_clock);
    t = $time;
    @(posedge ddr_out);
    check($time - t == 1800, $sformatf("ODDRX1F rises %0d ps after the falling edge", $time - t));
    @(negedge ddr_clock);
    register_in = 1'b1;
    @(posedge ddr_clock);
    t = $time;
    @(posedge register_out);
    check($time - t == 1800, $sformatf("OFS1P3DX pad delay %0d ps", $time - t));

    // Pads behind a delay longer than the divided clock's period
    ecp5_board::output_ps = 9000;
    repeat (300) @(posedge sclk);
    pads_running = 1'b0;
    #20ns;
    check(divided_pads.errors == 0 && register_pads.errors == 0,
          $sformatf("output pads differ from their registers at %0d and %0d edges", divided_pads.errors,
                    register_pads.errors));
    check(divided_pads.checks > 1000 && register_pads.checks > 1000,
          $sformatf("only %0d and %0d output register edges checked", divided_pads.checks, register_pads.checks));
    $display("tb_ecp5: pads against their registers at %0d edges of the divided clock and %0d of the register clock",
             divided_pads.checks, register_pads.checks);

    if (errors != 0)
      $fatal(1, "tb_ecp5: FAILED with %0d errors", errors);
    $display("tb_ecp5: PASSED");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "tb_ecp5: FAILED, time limit");
  end

endmodule

// Output registers of one clock against their pads. D and SP come from flops on the same
// clock, as in the design, and the clear and preset are pulsed at random times. Every pad
// must show, output_ps after each edge, the value that its register took at that edge.
module pad_follow_check #(
  parameter int BANK = 16
) (
  input  logic clock,
  input  logic running
);
  logic [BANK-1:0] data = '0, enable = '1;
  logic            clear = 1'b0, preset = 1'b0;
  logic [BANK-1:0] clear_pad, preset_pad;
  logic [BANK-1:0] clear_expected = '0, preset_expected = '1;
  longint          checks = 0;
  int              errors = 0;
  string           name;

  initial name = $sformatf("%m");

  for (genvar i = 0; i < BANK; i++) begin : gen_bit
    OFS1P3DX clear_register (.SCLK (clock), .SP (enable[i]), .CD (clear), .D (data[i]), .Q (clear_pad[i]));
    OFS1P3BX preset_register (.SCLK (clock), .SP (enable[i]), .PD (preset), .D (data[i]), .Q (preset_pad[i]));
  end

  always @(posedge clock) begin
    data   <= BANK'($urandom);
    enable <= BANK'($urandom) | BANK'($urandom);
  end

  initial forever begin
    int wait_ps;
    wait_ps = int'($urandom_range(300_000, 50_000));
    #(wait_ps * 1ps);
    if ($urandom_range(1)) begin
      clear = 1'b1;
      #1500ps clear = 1'b0;
    end else begin
      preset = 1'b1;
      #1500ps preset = 1'b0;
    end
  end

  // REFERENCE REGISTERS
  always @(posedge clock or posedge clear) begin
    clear_expected = clear ? '0 : (enable & data) | (~enable & clear_expected);
    if (running)
      expect_pads(1'b0, clear_expected);
  end

  always @(posedge clock or posedge preset) begin
    preset_expected = preset ? '1 : (enable & data) | (~enable & preset_expected);
    if (running)
      expect_pads(1'b1, preset_expected);
  end

  task automatic expect_pads(input bit preset_bank, input logic [BANK-1:0] value);
    fork
      begin
        #(ecp5_board::output_ps * 1ps + 1ps);
        checks++;
        if ((preset_bank ? preset_pad : clear_pad) !== value) begin
          errors++;
          if (errors <= 5)
            $display("%0t ps ERROR %s: %s pads %h, %0d ps after the edge the registers hold %h", $time, name,
                     preset_bank ? "OFS1P3BX" : "OFS1P3DX", preset_bank ? preset_pad : clear_pad,
                     ecp5_board::output_ps + 1, value);
        end
      end
    join_none
  endtask
endmodule
