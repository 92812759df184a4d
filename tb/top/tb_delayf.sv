`timescale 1ps / 1fs

// DELAYF for the verilator testbench. Verilator treats an intra-assignment delay as inertial and drops every
// pulse shorter than the delay, which the delay line does not, so each edge is queued with its due time.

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

  real  edge_due [$];
  logic edge_value [$];

  always @(A) begin
    edge_due.push_back($realtime + taps * TAP_PS);
    edge_value.push_back(A);
  end

  initial forever begin
    wait (edge_due.size() != 0);
    if (edge_due[0] > $realtime) #(edge_due[0] - $realtime);
    Z = edge_value.pop_front();
    void'(edge_due.pop_front());
  end

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == 127);

endmodule
