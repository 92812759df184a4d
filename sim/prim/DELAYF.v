// behavioural model of the ECP5 DELAYF input delay, simulation only
// The delay is DEL_VALUE plus the moved taps, 25 ps a tap, 0 to 127 taps.
// LOADN low reloads DEL_VALUE. A rising MOVE steps once, up when DIRECTION is low.
// CFLAG is high while the delay sits at the end it is being moved towards.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

/* verilator lint_off UNUSEDPARAM */

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  localparam real TAP_PS = 25.0;

  integer taps = DEL_VALUE;

  initial Z = 1'b0;

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) taps <= DEL_VALUE;
    else if (!DIRECTION && taps < 127) taps <= taps + 1;
    else if (DIRECTION && taps > 0) taps <= taps - 1;
  end

  always @(A) Z <= #(taps * TAP_PS) A;

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == 127);

endmodule
