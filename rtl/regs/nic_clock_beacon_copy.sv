(* keep_hierarchy *)
module nic_clock_beacon_copy #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst,
  output logic [WIDTH-1:0] count
);

  // A beacon only has to change while its clock runs, and an upset copy still does, so the copies
  // are not voted. The register port votes the three synchronized top bits.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) count <= '0;
    else count <= count + WIDTH'(1);
  end

endmodule
