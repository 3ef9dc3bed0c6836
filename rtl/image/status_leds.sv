// Board LEDs: PLL lock, cable activity and a blink on SRAM errors.
module status_leds (
  input  logic       reg_clk,
  input  logic       reg_reset,
  input  logic       system_locked,
  input  logic       bridge_locked,
  input  logic [1:0] cable_activity,
  input  logic [1:0] sram_error,
  output logic [3:0] led
);

  logic [1:0]  error_synced;
  logic [23:0] blink_count;

  for (genvar sram = 0; sram < 2; sram++) begin : gen_error_sync
    bit_sync error_sync (
      .clk    (reg_clk),
      .reset  (reg_reset),
      .data   (sram_error[sram]),
      .synced (error_synced[sram])
    );
  end

  always_ff @(posedge reg_clk or posedge reg_reset)
    if (reg_reset)
      blink_count <= '0;
    else
      blink_count <= blink_count + 24'd1;

  // Lock is shown straight from the PLLs, because a register on reg_clk
  // could not show the loss of the clock it runs on.
  assign led[0] = system_locked && !((|error_synced) && blink_count[23]);
  assign led[1] = bridge_locked;
  assign led[3:2] = cable_activity;

endmodule
