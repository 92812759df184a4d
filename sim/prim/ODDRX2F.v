// behavioural model of the ECP5 ODDRX2F 4:1 output gearing, simulation only
// The word taken at one SCLK rising edge is sent in the next SCLK period, D0 first,
// one bit on each ECLK edge. SCLK must be ECLK divided by 2 with aligned rising edges.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output Q
);

  reg [3:0] hold = 4'b0;
  reg [3:0] word = 4'b0;
  reg       rising_bit = 1'b0;
  reg       falling_bit = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) hold <= 4'b0;
    else hold <= {D3, D2, D1, D0};
  end

  // each bit is set up half an edge clock cycle ahead, so the output never glitches
  always @(posedge ECLK) begin
    if (!SCLK) begin
      word <= hold;
      falling_bit <= hold[1];
    end else begin
      falling_bit <= word[3];
    end
  end

  always @(negedge ECLK) rising_bit <= SCLK ? word[2] : hold[0];

  assign Q = ECLK ? rising_bit : falling_bit;

endmodule
