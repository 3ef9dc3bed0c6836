// Pin registers of the USB FIFO bridge on the deskewed bridge clock.
module bridge_io (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_clk,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_be,
  input  logic        write_drive,
  output logic [31:0] read_data,
  output logic [3:0]  read_be,
  output logic        txe_n,
  output logic        rxf_n,
  input  logic        wr_n,
  input  logic        rd_n,
  input  logic        oe_n,
  input  logic        siwu_n,
  input  logic        chip_reset_n,
  inout  wire  [31:0] pad_data,
  inout  wire  [3:0]  pad_be,
  input  logic        pad_txe_n,
  input  logic        pad_rxf_n,
  output logic        pad_wr_n,
  output logic        pad_rd_n,
  output logic        pad_oe_n,
  output logic        pad_siwu_n,
  output logic        pad_reset_n
);

  // DATA AND BYTE ENABLES

  logic [35:0] bus_out;
  logic [35:0] bus_in;

  assign bus_out = {write_be, write_data};
  assign {read_be, read_data} = bus_in;

  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : gen_bus
    logic drive_value;
    logic tristate;
    logic pad_value;

    OFS1P3DX output_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (reset),
      .D    (bus_out[bit_index]),
      .Q    (drive_value)
    );

    OFS1P3BX tristate_register (
      .SCLK (clk),
      .SP   (1'b1),
      .PD   (reset),
      .D    (!write_drive),
      .Q    (tristate)
    );

    IFS1P3DX input_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (reset),
      .D    (pad_value),
      .Q    (bus_in[bit_index])
    );

    if (bit_index < 32) begin : gen_data
      BB buffer (
        .I (drive_value),
        .T (tristate),
        .O (pad_value),
        .B (pad_data[bit_index])
      );
    end else begin : gen_be
      BB buffer (
        .I (drive_value),
        .T (tristate),
        .O (pad_value),
        .B (pad_be[bit_index-32])
      );
    end
  end

  // STATUS INPUTS

  IFS1P3BX txe_register (
    .SCLK (clk),
    .SP   (1'b1),
    .PD   (reset),
    .D    (pad_txe_n),
    .Q    (txe_n)
  );

  IFS1P3BX rxf_register (
    .SCLK (clk),
    .SP   (1'b1),
    .PD   (reset),
    .D    (pad_rxf_n),
    .Q    (rxf_n)
  );

  // STROBES

  logic [3:0] strobe;
  logic [3:0] pad_strobe;

  assign strobe = {siwu_n, oe_n, rd_n, wr_n};
  assign {pad_siwu_n, pad_oe_n, pad_rd_n, pad_wr_n} = pad_strobe;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_strobe
    OFS1P3BX strobe_register (
      .SCLK (clk),
      .SP   (1'b1),
      .PD   (reset),
      .D    (strobe[bit_index]),
      .Q    (pad_strobe[bit_index])
    );
  end

  // CHIP RESET

  // Registered on reg_clk: the bridge chip supplies bridge_clk, so a reset
  // held by the bridge domain would stop the clock that releases it.
  OFS1P3DX chip_reset_register (
    .SCLK (reg_clk),
    .SP   (1'b1),
    .CD   (1'b0),
    .D    (chip_reset_n),
    .Q    (pad_reset_n)
  );

endmodule
