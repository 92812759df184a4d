// behavioural model of the ECP5 ODDRX1F, simulation only
// The pair taken at a rising SCLK edge is sent in the next cycle, D0 while SCLK is high and D1 while it is low.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */

/* verilator lint_off UNUSEDPARAM */

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg [1:0] hold = 2'b0;
  reg       first = 1'b0;
  reg       second = 1'b0;

  // each bit is set up half a cycle ahead, so the output never glitches
  always @(posedge SCLK or posedge RST) begin
    if (RST) {second, hold} <= 3'b0;
    else {second, hold} <= {hold[1], D1, D0};
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) first <= 1'b0;
    else first <= hold[0];
  end

  assign Q = SCLK ? first : second;

endmodule
