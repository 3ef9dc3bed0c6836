// Board LEDs: PLL locks, ports up or on their pattern source, and a blink on SRAM trouble.
module status_leds (
  input  logic       reg_clk,
  input  logic       reg_reset,
  input  logic       system_locked,
  input  logic       bridge_locked,
  input  logic [1:0] sram_error,         // ring full or exerciser error, any domain
  input  logic       sram_test_failed,   // reg_clk
  input  logic [1:0] port_up,            // any domain
  input  logic [1:0] source_selected,    // reg_clk
  output logic [3:0] led
);

  logic [1:0]  error_synced;
  logic [23:0] blink_count;
  logic        blink;

  for (genvar sram = 0; sram < 2; sram++) begin : gen_error_sync
    bit_sync error_sync (
      .clk    (reg_clk),
      .reset  (reg_reset),
      .data   (sram_error[sram]),
      .synced (error_synced[sram])
    );
  end

  // About 3 Hz from bit 23 at 50 MHz
  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset)
      blink_count <= '0;
    else
      blink_count <= blink_count + 24'd1;

  assign blink = blink_count[23];

  // Lock is shown straight from the PLLs, because a register on reg_clk
  // could not show the loss of the clock it runs on.
  assign led[0] = system_locked && !((|error_synced || sram_test_failed) && blink);
  assign led[1] = bridge_locked;

  // A port on its pattern source is down to the link monitor, so its LED
  // blinks instead of showing the link.
  for (genvar port = 0; port < 2; port++) begin : gen_port_led
    assign led[2 + port] = source_selected[port] ? blink : port_up[port];
  end

endmodule
