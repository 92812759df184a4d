module pkt_corrector #(
  parameter int  DATA_W = 64,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W
) (
  input  logic [CODE_W-1:0]  codeword,
  output logic [CODE_W-1:0]  corrected,
  output logic [CHECK_W-1:0] syndrome
);

  function automatic logic [CHECK_W-1:0] encode(logic [DATA_W-1:0] data);
    logic [63:0] padded;
    padded = 64'(data);
    case (DATA_W)
      12: return CHECK_W'(secded_pkg::secded12_encode(padded[11:0]));
      15: return CHECK_W'(secded_pkg::secded15_encode(padded[14:0]));
      16: return CHECK_W'(secded_pkg::secded16_encode(padded[15:0]));
      24: return CHECK_W'(secded_pkg::secded24_encode(padded[23:0]));
      32: return CHECK_W'(secded_pkg::secded32_encode(padded[31:0]));
      36: return CHECK_W'(secded_pkg::secded36_encode(padded[35:0]));
      46: return CHECK_W'(secded_pkg::secded46_encode(padded[45:0]));
      default: return CHECK_W'(secded_pkg::secded64_encode(padded));
    endcase
  endfunction

  function automatic logic [CHECK_W-1:0] column(int index);
    if (index < DATA_W) return encode(DATA_W'(1) << index);
    return CHECK_W'(1) << (index - DATA_W);
  endfunction

  assign syndrome = codeword[CODE_W-1:DATA_W] ^ encode(codeword[DATA_W-1:0]);

  // the syndrome is split into a low nibble and a high part, each decoded once, so every bit
  // costs one gate that combines two decoded terms with the stored bit
  localparam int HIGH_W = CHECK_W - 4;

  logic [15:0]            low_hot;
  logic [(1<<HIGH_W)-1:0] high_hot;

  for (genvar value = 0; value < 16; value++) begin : low_decode
    assign low_hot[value] = syndrome[3:0] == 4'(value);
  end

  for (genvar value = 0; value < (1 << HIGH_W); value++) begin : high_decode
    assign high_hot[value] = syndrome[CHECK_W-1:4] == HIGH_W'(value);
  end

  logic [CODE_W-1:0] flips;
  logic              repair;

  for (genvar index = 0; index < CODE_W; index++) begin : flip
    localparam logic [CHECK_W-1:0] COLUMN = column(index);
    assign flips[index] = low_hot[COLUMN[3:0]] & high_hot[COLUMN[CHECK_W-1:4]];
  end

  // An odd syndrome that names no column (three or more flipped bits) has the first check bit flipped as well,
  // so the word is even again and is read as the double error it is, instead of waiting for a correction.
  assign repair = ^syndrome && flips == '0;
  assign corrected = codeword ^ flips ^ (CODE_W'(repair) << DATA_W);

  if (DATA_W != 12 && DATA_W != 15 && DATA_W != 16 && DATA_W != 24 && DATA_W != 32 && DATA_W != 36 &&
      DATA_W != 46 && DATA_W != 64) begin : width_check
    $error("pkt_corrector: no code for this data width");
  end

endmodule
