module counter_tmr (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [7:0] limit,
  output logic       busy,
  output logic [7:0] count
);

  logic [2:0][9:0] state;

  (* keep_hierarchy *) counter_copy copy_a (.clk, .rst, .start, .limit, .state_all(state), .state(state[0]));
  (* keep_hierarchy *) counter_copy copy_b (.clk, .rst, .start, .limit, .state_all(state), .state(state[1]));
  (* keep_hierarchy *) counter_copy copy_c (.clk, .rst, .start, .limit, .state_all(state), .state(state[2]));

  logic [9:0] voted;
  tmr_vote #(.WIDTH(10)) output_vote (.a(state[0]), .b(state[1]), .c(state[2]), .y(voted));
  assign busy = voted[9:8] == 2'd1;
  assign count = voted[7:0];

endmodule
