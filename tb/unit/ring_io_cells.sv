// Behavioural models of the ECP5 I/O cells used by the SRAM pins, with board delays.
`timescale 1ps / 1ps

package ring_board;
  longint output_ps      = 0;       // clock to pad plus flight time to the SRAM
  longint tap_ps         = 25;      // DELAYG step
  longint input_setup_ps = 500;     // input register at the pad, after the delay
  longint input_hold_ps  = 500;
  int errors         = 0;
endpackage

module OFS1P3DX (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);
  logic state = 1'b0;
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)
      state <= 1'b0;
    else if (SP)
      state <= D;
  always @(state) delay_output(state);

  task automatic delay_output(input logic value);
    fork
      begin
        #(ring_board::output_ps * 1ps);
        Q = value;
      end
    join_none
  endtask
endmodule

module OFS1P3BX (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);
  logic state = 1'b1;
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)
      state <= 1'b1;
    else if (SP)
      state <= D;
  always @(state) delay_output(state);

  task automatic delay_output(input logic value);
    fork
      begin
        #(ring_board::output_ps * 1ps);
        Q = value;
      end
    join_none
  endtask
endmodule

module IFS1P3DX (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);
  time last_change = 0;
  time last_edge   = 0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP) begin
      if ($time > 0 && $time - last_change < ring_board::input_setup_ps) begin
        ring_board::errors++;
        $display("ERROR: input register setup violated at %0t ps", $time);
      end
      Q <= D;
    end

  always @(posedge SCLK)
    last_edge = $time;

  always @(D) begin
    if (last_edge > 0 && $time - last_edge < ring_board::input_hold_ps) begin
      ring_board::errors++;
      $display("ERROR: input register hold violated at %0t ps", $time);
    end
    last_change = $time;
  end
endmodule

module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic state = 1'b0;
  initial Q = 1'b0;
  // The nets settle at time 0, which is no clock edge
  always @(SCLK)
    if ($time > 0)
      state <= RST ? 1'b0 : (SCLK ? D0 : D1);
  always @(state) delay_output(state);

  task automatic delay_output(input logic value);
    fork
      begin
        #(ring_board::output_ps * 1ps);
        Q = value;
      end
    join_none
  endtask
endmodule

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  // The pad delay sits in the output and tristate registers ahead of it
  logic drive_enable;
  assign drive_enable = !T;
  assign B = drive_enable ? I : 1'bz;
  assign O = B;
endmodule

module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  always @(A) delay_input(A);

  task automatic delay_input(input logic value);
    fork
      begin
        #(DEL_VALUE * ring_board::tap_ps * 1ps);
        Z = value;
      end
    join_none
  endtask
  initial Z = 1'b0;
endmodule
