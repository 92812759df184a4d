// behavioural model of the ECP5 ECLKSYNCB, simulation only
// STOP is sampled while the clock is low, so the output never shortens a pulse.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped = 1'b1;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
