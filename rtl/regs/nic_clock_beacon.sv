module nic_clock_beacon #(
  parameter int WIDTH = 7
) (
  input  logic       clk,
  input  logic [2:0] rst,
  output logic [2:0] toggle
);

  logic [2:0][WIDTH-1:0] count;

  (* keep_hierarchy *)
  nic_clock_beacon_copy #(.WIDTH(WIDTH)) copy_a (.clk(clk), .rst(rst[0]), .count(count[0]));

  (* keep_hierarchy *)
  nic_clock_beacon_copy #(.WIDTH(WIDTH)) copy_b (.clk(clk), .rst(rst[1]), .count(count[1]));

  (* keep_hierarchy *)
  nic_clock_beacon_copy #(.WIDTH(WIDTH)) copy_c (.clk(clk), .rst(rst[2]), .count(count[2]));

  // the top bit of each copy changes every 2^(WIDTH-1) clocks
  assign toggle = {count[2][WIDTH-1], count[1][WIDTH-1], count[0][WIDTH-1]};

endmodule
