// the syndrome is decoded once into two one-hot groups, so that each corrected bit costs a single LUT,
// and keep_hierarchy stops synthesis from folding the groups back into a wide compare per bit
(* keep_hierarchy *)
module buf_correct #(
  parameter int DATA_W = 64,
  localparam int CHECK_W = secded_pkg::check_width(DATA_W),
  localparam int CODE_W = DATA_W + CHECK_W,
  // bits left out of the mask pass uncorrected
  parameter logic [CODE_W-1:0] MASK = '1
) (
  input  logic [CODE_W-1:0]  codeword,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [CODE_W-1:0]  corrected
);

  localparam int HIGH_W = CHECK_W - 4;

  function automatic logic [CHECK_W-1:0] column(int index);
    logic [63:0] one;
    one = 64'd1 << index;
    if (index >= DATA_W) return CHECK_W'(1) << (index - DATA_W);
    case (DATA_W)
      15: return CHECK_W'(secded_pkg::secded15_encode(one[14:0]));
      24: return CHECK_W'(secded_pkg::secded24_encode(one[23:0]));
      30: return CHECK_W'(secded_pkg::secded30_encode(one[29:0]));
      32: return CHECK_W'(secded_pkg::secded32_encode(one[31:0]));
      default: return CHECK_W'(secded_pkg::secded64_encode(one));
    endcase
  endfunction

  logic [15:0]             low;
  logic [2**HIGH_W-1:0]    high;

  buf_syndrome_lines #(.CHECK_W(CHECK_W)) lines (.syndrome(syndrome), .low(low), .high(high));

  for (genvar i = 0; i < CODE_W; i++) begin : bits
    localparam logic [CHECK_W-1:0] COLUMN = column(i);
    if (MASK[i]) begin : corrected_bit
      assign corrected[i] = codeword[i] ^ (low[COLUMN[3:0]] & high[COLUMN[CHECK_W-1:4]]);
    end else begin : passed_bit
      assign corrected[i] = codeword[i];
    end
  end

  if (DATA_W != 15 && DATA_W != 24 && DATA_W != 30 && DATA_W != 32 && DATA_W != 64) begin : width_check
    $error("buf_correct: DATA_W must be 15, 24, 30, 32 or 64");
  end

endmodule
