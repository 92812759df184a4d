// synthesis-only declarations of the ECP5 primitives that the RTL instantiates
// read_slang passes instance parameters only to blackboxes that declare them, so the library cells are declared here

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);
endmodule

(* blackbox *)
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
endmodule

(* blackbox *)
module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
endmodule

(* blackbox *)
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
endmodule

(* blackbox *)
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
endmodule

(* blackbox *)
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);
endmodule

(* blackbox *)
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);
endmodule

(* blackbox *)
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
endmodule

(* blackbox *)
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
endmodule

(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string GSR = "ENABLED",
  parameter string INIT_DATA = "STATIC"
) (
  input  logic DIA17,
  input  logic DIA16,
  input  logic DIA15,
  input  logic DIA14,
  input  logic DIA13,
  input  logic DIA12,
  input  logic DIA11,
  input  logic DIA10,
  input  logic DIA9,
  input  logic DIA8,
  input  logic DIA7,
  input  logic DIA6,
  input  logic DIA5,
  input  logic DIA4,
  input  logic DIA3,
  input  logic DIA2,
  input  logic DIA1,
  input  logic DIA0,
  input  logic ADA13,
  input  logic ADA12,
  input  logic ADA11,
  input  logic ADA10,
  input  logic ADA9,
  input  logic ADA8,
  input  logic ADA7,
  input  logic ADA6,
  input  logic ADA5,
  input  logic ADA4,
  input  logic ADA3,
  input  logic ADA2,
  input  logic ADA1,
  input  logic ADA0,
  input  logic CEA,
  input  logic OCEA,
  input  logic CLKA,
  input  logic WEA,
  input  logic RSTA,
  input  logic CSA2,
  input  logic CSA1,
  input  logic CSA0,
  output logic DOA17,
  output logic DOA16,
  output logic DOA15,
  output logic DOA14,
  output logic DOA13,
  output logic DOA12,
  output logic DOA11,
  output logic DOA10,
  output logic DOA9,
  output logic DOA8,
  output logic DOA7,
  output logic DOA6,
  output logic DOA5,
  output logic DOA4,
  output logic DOA3,
  output logic DOA2,
  output logic DOA1,
  output logic DOA0,
  input  logic DIB17,
  input  logic DIB16,
  input  logic DIB15,
  input  logic DIB14,
  input  logic DIB13,
  input  logic DIB12,
  input  logic DIB11,
  input  logic DIB10,
  input  logic DIB9,
  input  logic DIB8,
  input  logic DIB7,
  input  logic DIB6,
  input  logic DIB5,
  input  logic DIB4,
  input  logic DIB3,
  input  logic DIB2,
  input  logic DIB1,
  input  logic DIB0,
  input  logic ADB13,
  input  logic ADB12,
  input  logic ADB11,
  input  logic ADB10,
  input  logic ADB9,
  input  logic ADB8,
  input  logic ADB7,
  input  logic ADB6,
  input  logic ADB5,
  input  logic ADB4,
  input  logic ADB3,
  input  logic ADB2,
  input  logic ADB1,
  input  logic ADB0,
  input  logic CEB,
  input  logic OCEB,
  input  logic CLKB,
  input  logic WEB,
  input  logic RSTB,
  input  logic CSB2,
  input  logic CSB1,
  input  logic CSB0,
  output logic DOB17,
  output logic DOB16,
  output logic DOB15,
  output logic DOB14,
  output logic DOB13,
  output logic DOB12,
  output logic DOB11,
  output logic DOB10,
  output logic DOB9,
  output logic DOB8,
  output logic DOB7,
  output logic DOB6,
  output logic DOB5,
  output logic DOB4,
  output logic DOB3,
  output logic DOB2,
  output logic DOB1,
  output logic DOB0
);
endmodule
