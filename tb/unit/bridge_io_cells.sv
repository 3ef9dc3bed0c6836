// Zero-delay models of the ECP5 I/O cells in bridge_io, for the bridge testbench.
module OFS1P3DX (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;
endmodule

module OFS1P3BX (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
endmodule

module IFS1P3DX (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;
endmodule

module IFS1P3BX (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
endmodule

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
