// I/O cell registers of the ECP5 (output, tristate and input flops) with pad timing.
`timescale 1ps / 1ps

// OUTPUT REGISTERS
// The pad follows the register after ecp5_board::output_ps. Each change is
// forked so that a delay longer than the clock period keeps every edge.
// The state is written with a blocking assignment. Verilator 5.046 drops
// a nonblocking one in a process that forks: when the fork starts in a
// later active iteration of the same time step, as it does when the clock
// comes from a flop, that iteration takes the copy of the old value again.
// Nothing outside the register reads the state.
module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);
  logic state = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    logic next;
    next = CD ? 1'b0 : SP ? D : state;
    if (next !== state)
      drive(next);
    state = next;
  end

  task automatic drive(input logic value);
    fork
      begin
        #(ecp5_board::output_ps * 1ps);
        Q = value;
      end
    join_none
  endtask
endmodule

module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);
  logic state = 1'b1;

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    logic next;
    next = PD ? 1'b1 : SP ? D : state;
    if (next !== state)
      drive(next);
    state = next;
  end

  task automatic drive(input logic value);
    fork
      begin
        #(ecp5_board::output_ps * 1ps);
        Q = value;
      end
    join_none
  endtask
endmodule

// INPUT REGISTERS
// A pad change within input_setup_ps before the edge is counted as an error.
module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic CD,
  input  logic D,
  output logic Q
);
  time last_change = 0;

  initial Q = 1'b0;

  always @(D)
    last_change = $time;

  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP) begin
      if (ecp5_board::input_setup_ps > 0 && last_change > 0 && $time != last_change &&
          $time - last_change < time'(ecp5_board::input_setup_ps))
        ecp5_board::fail($sformatf("%m setup, data %0d ps before the clock", $time - last_change));
      Q <= D;
    end
endmodule

module IFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic SP,
  input  logic PD,
  input  logic D,
  output logic Q
);
  time last_change = 0;

  initial Q = 1'b1;

  always @(D)
    last_change = $time;

  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP) begin
      if (ecp5_board::input_setup_ps > 0 && last_change > 0 && $time != last_change &&
          $time - last_change < time'(ecp5_board::input_setup_ps))
        ecp5_board::fail($sformatf("%m setup, data %0d ps before the clock", $time - last_change));
      Q <= D;
    end
endmodule

// OUTPUT DDR
// D0 leaves after the rising edge and D1 after the falling edge.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic second = 1'b0;
  logic state  = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      state  <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      state  <= D0;
      second <= D1;
    end else
      state <= second;

  always @(state)
    drive(state);

  task automatic drive(input logic value);
    fork
      begin
        #(ecp5_board::output_ps * 1ps);
        Q = value;
      end
    join_none
  endtask
endmodule

// BIDIRECTIONAL BUFFER
// T high releases the pad. The register ahead of it carries the pad delay.
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module IB (
  input  logic I,
  output logic O
);
  assign O = I;
endmodule

module OB (
  input  logic I,
  output logic O
);
  assign O = I;
endmodule
