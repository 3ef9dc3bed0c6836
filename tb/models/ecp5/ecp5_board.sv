// Board and I/O timing shared by the behavioural ECP5 primitive models.
`timescale 1ps / 1ps

package ecp5_board;

  // The testbench sets these before the first clock edge.
  int output_ps      = 0;       // output register clock to pad, plus flight time
  int input_setup_ps = 0;       // input register setup at the pad, 0 turns the check off
  int tap_ps         = 25;      // DELAYF and DELAYG step
  int errors         = 0;
  int setup_warnings = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR ecp5 model: %s", $time, message);
  endfunction

endpackage
