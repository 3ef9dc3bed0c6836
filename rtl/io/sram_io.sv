// Pin registers of one ZBT SRAM, all on sram_clk.
module sram_io (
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

  // FORWARDED CLOCK

  // The SRAM clock rises at the falling edge of sram_clk, so address,
  // control and write data are centred on it with half a period each side.
  ODDRX1F clock_out (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (pad_clk)
  );

  // ADDRESS
  // The output and tristate registers take the reset through their D
  // inputs, so a reset deselects the SRAM and releases the bus at a rising
  // edge, launched like any other cycle. An asynchronous clear would
  // move the pins inside the SRAM's setup window. At configuration the
  // preset registers start high.

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : gen_address
    OFS1P3DX address_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (address[bit_index]),
      .Q    (pad_address[bit_index])
    );
  end

  OFS1P3DX adv_ld_register (
    .SCLK (clk),
    .SP   (1'b1),
    .CD   (1'b0),
    .D    (adv_ld),
    .Q    (pad_adv_ld)
  );

  // CONTROLS

  // In reset the SRAM is deselected with its clock still enabled: ce_n,
  // we_n, oe_n and bw_n high and cen_n low. A clock enable held high would
  // freeze a write issued just before the reset in the SRAM's pipeline, and
  // its data cycle would come after the release with the bus released.
  logic [7:0] control;
  logic [7:0] pad_control;

  assign control = reset ? 8'hFE : {bw_n, oe_n, we_n, ce_n, cen_n};
  assign {pad_bw_n, pad_oe_n, pad_we_n, pad_ce_n, pad_cen_n} = pad_control;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_control
    OFS1P3BX control_register (
      .SCLK (clk),
      .SP   (1'b1),
      .PD   (1'b0),
      .D    (control[bit_index]),
      .Q    (pad_control[bit_index])
    );
  end

  // WRITES IN FLIGHT
  // A write launched on the pins in the cycle before a reset, or the one
  // before that, has its data cycle during the reset. These two registers
  // follow each launched write to its data cycle without a reset of their
  // own, so the bus is driven there with the write's data, which the
  // controller's data stages carry on without a reset. A reset is sampled
  // high on at least two edges, so only these writes are still in flight.
  logic write_launched = 1'b0;
  logic write_in_flight = 1'b0;

  always_ff @(posedge clk) begin
    write_launched  <= !reset && !cen_n && !ce_n && !we_n;
    write_in_flight <= write_launched;
  end

  logic release_bus;

  assign release_bus = reset ? !write_in_flight : !write_drive;

  // DATA

  // Read data is captured at the rising edge behind a fixed input delay
  // of 64 taps (1.6 ns), which moves the SRAM's data eye onto that edge.
  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : gen_data
    logic drive_value;
    logic tristate;
    logic pad_value;
    logic delayed;

    OFS1P3DX output_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (write_data[bit_index]),
      .Q    (drive_value)
    );

    OFS1P3BX tristate_register (
      .SCLK (clk),
      .SP   (1'b1),
      .PD   (1'b0),
      .D    (release_bus),
      .Q    (tristate)
    );

    BB buffer (
      .I (drive_value),
      .T (tristate),
      .O (pad_value),
      .B (pad_data[bit_index])
    );

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (64)
    ) input_delay (
      .A (pad_value),
      .Z (delayed)
    );

    // No clear here: the data pin's I/O cell has one LSR for its input,
    // output and tristate registers, and read data in reset is ignored.
    IFS1P3DX input_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (delayed),
      .Q    (read_data[bit_index])
    );
  end

endmodule
