// behavioural model of the ECP5 IDDRX1F, simulation only
// Q0 holds the bit sampled at the previous rising SCLK edge, Q1 the bit sampled at the falling edge after it.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */

/* verilator lint_off UNUSEDPARAM */

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg rising_sample = 1'b0;
  reg falling_sample = 1'b0;

  initial {Q1, Q0} = 2'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) rising_sample <= 1'b0;
    else rising_sample <= D;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) falling_sample <= 1'b0;
    else falling_sample <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q1, Q0} <= 2'b0;
    else {Q1, Q0} <= {falling_sample, rising_sample};
  end

endmodule
