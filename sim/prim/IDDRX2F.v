// behavioural model of the ECP5 IDDRX2F 1:4 input gearing, simulation only
// D is sampled on both ECLK edges. The four samples of one SCLK period appear together
// one SCLK period later, Q0 the oldest. SCLK must be ECLK divided by 2 with aligned rising edges.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  reg [3:0] samples = 4'b0;
  reg [3:0] word = 4'b0;

  initial {Q3, Q2, Q1, Q0} = 4'b0;

  always @(posedge ECLK or negedge ECLK) samples <= {D, samples[3:1]};

  // a rising ECLK edge while SCLK is low starts the next SCLK period
  always @(posedge ECLK or posedge RST) begin
    if (RST) word <= 4'b0;
    else if (!SCLK) word <= samples;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else {Q3, Q2, Q1, Q0} <= word;
  end

endmodule
