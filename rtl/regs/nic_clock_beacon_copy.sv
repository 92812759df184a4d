(* keep_hierarchy *)
module nic_clock_beacon_copy #(
  parameter int WIDTH = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [2:0][WIDTH-1:0] count_all,
  output logic [WIDTH-1:0]      count
);

  logic [WIDTH-1:0] voted;

  tmr_vote #(.WIDTH(WIDTH)) vote (
    .a(count_all[0]), .b(count_all[1]), .c(count_all[2]), .y(voted)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) count <= '0;
    else count <= voted + WIDTH'(1);
  end

endmodule
