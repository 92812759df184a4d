// behavioural model of the ECP5 CLKDIVF, simulation only
// Only DIV "2.0" is modelled. The first rising output edge follows the first rising input edge after RST.
// A high ALIGNWD holds the output for one input cycle.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off PROCASSINIT */

/* verilator lint_off UNUSEDPARAM */

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided = 1'b0;

  initial begin
    if (DIV != "2.0") begin
      $display("CLKDIVF %m: DIV %s is not modelled", DIV);
      $finish;
    end
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) divided <= 1'b0;
    else if (!ALIGNWD) divided <= ~divided;
  end

  assign CDIVX = divided;

endmodule
