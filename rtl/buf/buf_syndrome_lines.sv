(* keep_hierarchy *)
module buf_syndrome_lines #(
  parameter int CHECK_W = 8,
  localparam int HIGH_W = CHECK_W - 4
) (
  input  logic [CHECK_W-1:0]    syndrome,
  output logic [15:0]           low,
  output logic [2**HIGH_W-1:0]  high
);

  for (genvar k = 0; k < 16; k++) begin : low_lines
    assign low[k] = syndrome[3:0] == 4'(k);
  end

  for (genvar k = 0; k < 2**HIGH_W; k++) begin : high_lines
    assign high[k] = syndrome[CHECK_W-1:4] == HIGH_W'(k);
  end

endmodule
