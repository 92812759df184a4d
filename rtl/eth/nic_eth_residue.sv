// the residue compares of the receive checkers, instantiated once per copy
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
