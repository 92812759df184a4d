// behavioural model of the ECP5 DP16KD block RAM, simulation only
// Covers the widths 1 to 36, NOREG and OUTREG, the three write modes, byte
// enables and the SYNC output reset. Chip selects are compared with CSDECODE.
// INITVAL and RESETMODE "ASYNC" are not modelled, the array starts at zero.
// A read of bits that the other port writes at the same time returns X, and
// two writes at the same time leave X in the array.

`timescale 1ns / 1ps

// string parameters and mixed widths are usual in a primitive model
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHCONCAT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "DISABLED";

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                     ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                     ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0] csa = {CSA2, CSA1, CSA0};
  wire [2:0] csb = {CSB2, CSB1, CSB0};

  // 1024 rows of 18 bits, the x1/x2/x4 modes use the eight data bits of each 9-bit byte
  reg [18431:0] array;

  reg [35:0] latch_a, latch_b, reg_a, reg_b;
  reg [35:0] shown_a, shown_b;
  reg        clka_q, clkb_q;
  reg        a_valid_time, b_valid_time;
  time       a_time, b_time;
  reg        a_wrote, b_wrote;
  integer    a_lo, a_hi, b_lo, b_hi;

  // chip select value from a "0bxyz" string
  function [2:0] cs_value;
    input [8*5-1:0] text;
    begin
      cs_value = {text[16], text[8], text[0]};
    end
  endfunction

  // flat array index of data bit k at address addr for a port of the given width
  function integer bit_index;
    input integer width;
    input [13:0] addr;
    input integer k;
    integer word, unit, position;
    begin
      case (width)
        36: begin word = addr[13:5]; unit = 4 * word + k / 9; bit_index = 9 * unit + k % 9; end
        18: begin word = addr[13:4]; unit = 2 * word + k / 9; bit_index = 9 * unit + k % 9; end
        9:  begin word = addr[13:3]; bit_index = 9 * word + k; end
        4:  begin position = 4 * addr[13:2] + k; bit_index = 9 * (position / 8) + position % 8; end
        2:  begin position = 2 * addr[13:1] + k; bit_index = 9 * (position / 8) + position % 8; end
        default: begin position = addr + k; bit_index = 9 * (position / 8) + position % 8; end
      endcase
    end
  endfunction

  // byte lane of data bit k is enabled for a write
  function lane_enabled;
    input integer width;
    input [13:0] addr;
    input integer k;
    begin
      case (width)
        36: lane_enabled = addr[k / 9];
        18: lane_enabled = addr[k / 9];
        default: lane_enabled = 1'b1;
      endcase
    end
  endfunction

  function [35:0] read_word;
    input integer width;
    input [13:0] addr;
    integer k;
    begin
      read_word = 36'd0;
      for (k = 0; k < width; k = k + 1) read_word[k] = array[bit_index(width, addr, k)];
    end
  endfunction

  // ports A and B in one process, so that a same-time access on the other port can be seen
  wire [35:0] write_data_a = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};
  wire a_selected = csa == cs_value(CSDECODE_A);
  wire b_selected = csb == cs_value(CSDECODE_B);
  wire a_write = WEA;
  wire b_write = WEB && DATA_WIDTH_B != 36 && DATA_WIDTH_A != 36;

  integer k, width_a, width_b;
  reg a_edge, b_edge;
  reg [35:0] old_word;

  initial begin
    for (k = 0; k < 18432; k = k + 1) array[k] = 1'b0;
    latch_a = 36'd0;
    latch_b = 36'd0;
    reg_a = 36'd0;
    reg_b = 36'd0;
    shown_a = 36'd0;
    shown_b = 36'd0;
    clka_q = 1'b0;
    clkb_q = 1'b0;
    a_time = 0;
    b_time = 0;
    a_valid_time = 1'b0;
    b_valid_time = 1'b0;
    a_wrote = 1'b0;
    b_wrote = 1'b0;
    a_lo = 0; a_hi = -1; b_lo = 0; b_hi = -1;
  end

  always @(CLKA or CLKB) begin
    width_a = DATA_WIDTH_A;
    width_b = DATA_WIDTH_B;
    a_edge = CLKA && !clka_q;
    b_edge = CLKB && !clkb_q;
    clka_q = CLKA;
    clkb_q = CLKB;
    // outputs change after the edge, as a flip-flop would, so that logic on the same clock samples the old word

    if (a_edge) begin
      if (OCEA) reg_a = latch_a;
      if (RSTA) begin
        latch_a = 36'd0;
        reg_a = 36'd0;
      end else if (CEA && a_selected) begin
        a_lo = bit_index(width_a, ada, 0);
        a_hi = bit_index(width_a, ada, width_a - 1);
        a_time = $time;
        a_valid_time = 1'b1;
        old_word = read_word(width_a, ada);
        if (a_write) begin
          a_wrote = 1'b1;
          for (k = 0; k < width_a; k = k + 1)
            if (lane_enabled(width_a, ada, k)) array[bit_index(width_a, ada, k)] = write_data_a[k];
          if (WRITEMODE_A == "WRITETHROUGH") latch_a = read_word(width_a, ada);
          else if (WRITEMODE_A == "READBEFOREWRITE") latch_a = old_word;
          if (b_valid_time && b_time == $time && a_lo <= b_hi && b_lo <= a_hi) begin
            if (b_wrote) for (k = a_lo; k <= a_hi; k = k + 1) array[k] = 1'bx;
            else latch_b = {36{1'bx}};
          end
        end else begin
          a_wrote = 1'b0;
          if (DATA_WIDTH_A != 36) latch_a = old_word;
          if (b_valid_time && b_time == $time && b_wrote && a_lo <= b_hi && b_lo <= a_hi)
            latch_a = {36{1'bx}};
        end
      end
    end

    if (b_edge) begin
      if (OCEB) reg_b = latch_b;
      if (RSTB) begin
        latch_b = 36'd0;
        reg_b = 36'd0;
      end else if (CEB && b_selected) begin
        b_lo = bit_index(width_b, adb, 0);
        b_hi = bit_index(width_b, adb, width_b - 1);
        b_time = $time;
        b_valid_time = 1'b1;
        old_word = read_word(width_b, adb);
        if (b_write) begin
          b_wrote = 1'b1;
          for (k = 0; k < width_b; k = k + 1)
            if (lane_enabled(width_b, adb, k)) array[bit_index(width_b, adb, k)] = dib[k];
          if (WRITEMODE_B == "WRITETHROUGH") latch_b = read_word(width_b, adb);
          else if (WRITEMODE_B == "READBEFOREWRITE") latch_b = old_word;
          if (a_valid_time && a_time == $time && a_lo <= b_hi && b_lo <= a_hi) begin
            if (a_wrote) for (k = b_lo; k <= b_hi; k = k + 1) array[k] = 1'bx;
            else latch_a = {36{1'bx}};
          end
        end else begin
          b_wrote = 1'b0;
          latch_b = old_word;
          if (a_valid_time && a_time == $time && a_wrote && a_lo <= b_hi && b_lo <= a_hi)
            latch_b = {36{1'bx}};
        end
      end
    end

    shown_a <= REGMODE_A == "OUTREG" ? reg_a : latch_a;
    shown_b <= REGMODE_B == "OUTREG" ? reg_b : latch_b;
  end

  wire [35:0] out_a = shown_a;
  wire [35:0] out_b = shown_b;

  // in 36-bit mode port B reads the whole word, low half on DOA and high half on DOB
  wire [17:0] doa = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  wire [17:0] dob = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHCONCAT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
