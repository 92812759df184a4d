// the two stages are kept apart so that synthesis cannot merge them into one
(* keep_hierarchy *)
module nic_eth_word_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [71:0] checked,
  output logic [63:0] data,
  output logic [7:0]  syndrome
);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      data <= '0;
      syndrome <= '0;
    end else if (load) begin
      data <= checked[63:0];
      syndrome <= secded_pkg::secded64_syndrome(checked);
    end
  end

endmodule

// the residue compares of the receive checkers, instantiated once per copy
// kept beside the word stage, the other per-path module of the data path, so that the port's file list stays as it is
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module nic_eth_residue (
  input  logic [31:0] fcs,
  input  logic [31:0] crc,
  output logic        fcs_match,
  output logic        crc_match
);

  assign fcs_match = fcs == crc32_pkg::CRC32_RESIDUE;
  assign crc_match = crc == crc32_pkg::CRC32_RESIDUE;

endmodule
/* verilator lint_on DECLFILENAME */
