// behavioural model of the ECP5 DELAYG fixed input delay, simulation only
// The delay is DEL_VALUE taps of 25 ps, as in the DELAYF model. Only DEL_MODE "USER_DEFINED" is modelled.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

/* verilator lint_off UNUSEDPARAM */

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output reg Z
);

  localparam real TAP_PS = 25.0;

  initial Z = 1'b0;

  always @(A) Z <= #(DEL_VALUE * TAP_PS) A;

endmodule
