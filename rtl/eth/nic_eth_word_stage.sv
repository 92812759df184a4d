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
