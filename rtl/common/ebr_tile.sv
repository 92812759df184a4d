module ebr_tile #(
  parameter int    MODE_WIDTH = 18,
  parameter bit    OUTPUT_REG = 1'b0,
  parameter        WRITEMODE_A = "NORMAL",
  parameter        WRITEMODE_B = "NORMAL",
  localparam int   ADDR_W = MODE_WIDTH == 36 ? 9 : MODE_WIDTH == 18 ? 10 : MODE_WIDTH == 9 ? 11 : 12
) (
  input  logic                  clk_a,
  input  logic                  enable_a,
  input  logic                  write_a,
  input  logic [ADDR_W-1:0]     address_a,
  input  logic [MODE_WIDTH-1:0] write_data_a,
  output logic [MODE_WIDTH-1:0] read_data_a,
  input  logic                  clk_b,
  input  logic                  enable_b,
  input  logic                  write_b,
  input  logic [ADDR_W-1:0]     address_b,
  input  logic [MODE_WIDTH-1:0] write_data_b,
  output logic [MODE_WIDTH-1:0] read_data_b
);

  localparam REGMODE = OUTPUT_REG ? "OUTREG" : "NOREG";

  logic [13:0] ada, adb;
  logic [17:0] dia, dib;
  logic        wea, web;

  // narrow modes leave the upper output pins and the 36-bit mode leaves port B inputs unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] doa, dob;
  logic        unused_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // address pins by mode, the low pins of x18 and x36 carry the byte enables
  generate
    case (MODE_WIDTH)
      4: begin : mode4
        assign ada = {address_a, 2'b00};
        assign adb = {address_b, 2'b00};
        assign dia = {14'd0, write_data_a};
        assign dib = {14'd0, write_data_b};
        assign read_data_a = doa[3:0];
        assign read_data_b = dob[3:0];
        assign wea = write_a;
        assign web = write_b;
        assign unused_b = 1'b0;
      end
      9: begin : mode9
        assign ada = {address_a, 3'b000};
        assign adb = {address_b, 3'b000};
        assign dia = {9'd0, write_data_a};
        assign dib = {9'd0, write_data_b};
        assign read_data_a = doa[8:0];
        assign read_data_b = dob[8:0];
        assign wea = write_a;
        assign web = write_b;
        assign unused_b = 1'b0;
      end
      18: begin : mode18
        assign ada = {address_a, 4'b0011};
        assign adb = {address_b, 4'b0011};
        assign dia = write_data_a;
        assign dib = write_data_b;
        assign read_data_a = doa;
        assign read_data_b = dob;
        assign wea = write_a;
        assign web = write_b;
        assign unused_b = 1'b0;
      end
      36: begin : mode36
        // pseudo dual port: A writes the low half on DIA and the high half on DIB, B reads both halves
        assign ada = {address_a, 5'b01111};
        assign adb = {address_b, 5'b00000};
        assign dia = write_data_a[17:0];
        assign dib = write_data_a[35:18];
        assign read_data_b = {dob, doa};
        assign read_data_a = '0;
        assign wea = 1'b1;
        assign web = 1'b0;
        assign unused_b = write_b | enable_a | |write_data_b;
      end
      default: begin : mode_missing
        $error("ebr_tile: MODE_WIDTH must be 4, 9, 18 or 36");
      end
    endcase
  endgenerate

  // in 36-bit mode WEA is held high and the port A clock enable gates the write
  logic cea, ceb;
  assign cea = MODE_WIDTH == 36 ? write_a : enable_a;
  assign ceb = enable_b;

  DP16KD #(
    .DATA_WIDTH_A(MODE_WIDTH),
    .DATA_WIDTH_B(MODE_WIDTH),
    .REGMODE_A(REGMODE),
    .REGMODE_B(REGMODE),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A(WRITEMODE_A),
    .WRITEMODE_B(WRITEMODE_B),
    .GSR("DISABLED")
  ) tile (
    .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), .DIA12(dia[12]),
    .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]),
    .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]),
    .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]),
    .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]),
    .ADA1(ada[1]), .ADA0(ada[0]),
    .CEA(cea), .OCEA(1'b1), .CLKA(clk_a), .WEA(wea), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]),
    .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),
    .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]), .DIB14(dib[14]), .DIB13(dib[13]), .DIB12(dib[12]),
    .DIB11(dib[11]), .DIB10(dib[10]), .DIB9(dib[9]), .DIB8(dib[8]), .DIB7(dib[7]), .DIB6(dib[6]),
    .DIB5(dib[5]), .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]), .DIB1(dib[1]), .DIB0(dib[0]),
    .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]),
    .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]),
    .ADB1(adb[1]), .ADB0(adb[0]),
    .CEB(ceb), .OCEB(1'b1), .CLKB(clk_b), .WEB(web), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
    .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
  );

endmodule
