// behavioural model of the ECP5 EHXPLLL, simulation only
// Feedback from CLKOP or INT_OP. Lock follows 8 input periods within 1 ps of each other.
// Outputs start together at lock, each shifted by its CPHASE and FPHASE against CLKOP.
// Dynamic phase stepping, standby and the trim settings are not modelled.

`timescale 1ps / 1fs

// a timed model with string parameters and power-up values, never synthesized
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WAITCONST */
/* verilator lint_off ZERODLY */

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off REALCVT */

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter STDBY_ENABLE = "DISABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  real    last_edge;
  real    in_period;
  real    vco_period;
  integer stable;
  reg     locked;

  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP") begin
      $display("EHXPLLL %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
      $finish;
    end
    last_edge = -1.0;
    in_period = 0.0;
    vco_period = 0.0;
    stable = 0;
    locked = 1'b0;
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  // lock detect
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      locked = 1'b0;
      stable = 0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if ($realtime - last_edge > in_period - 1.0 && $realtime - last_edge < in_period + 1.0)
          stable = stable + 1;
        else
          stable = 0;
        in_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (stable >= 8 && !locked) begin
        vco_period = in_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
        locked = 1'b1;
      end else if (stable == 0) begin
        locked = 1'b0;
      end
    end
  end

  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  function real offset(input integer cphase, input integer fphase, input integer divider);
    real shift;
    begin
      shift = ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0) * vco_period;
      while (shift < 0.0) shift = shift + divider * vco_period;
      offset = shift;
    end
  endfunction

  // output dividers
  always begin
    CLKOP = 1'b0;
    wait (locked);
    while (locked) begin
      CLKOP = 1'b1;
      #(vco_period * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  always begin
    CLKOS = 1'b0;
    wait (locked && CLKOS_ENABLE == "ENABLED");
    #(offset(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV));
    while (locked) begin
      CLKOS = 1'b1;
      #(vco_period * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  always begin
    CLKOS2 = 1'b0;
    wait (locked && CLKOS2_ENABLE == "ENABLED");
    #(offset(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV));
    while (locked) begin
      CLKOS2 = 1'b1;
      #(vco_period * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco_period * CLKOS2_DIV / 2.0);
    end
  end

  always begin
    CLKOS3 = 1'b0;
    wait (locked && CLKOS3_ENABLE == "ENABLED");
    #(offset(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV));
    while (locked) begin
      CLKOS3 = 1'b1;
      #(vco_period * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      #(vco_period * CLKOS3_DIV / 2.0);
    end
  end

endmodule
