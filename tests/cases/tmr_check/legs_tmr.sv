module legs_tmr #(
  parameter bit VOTE = 1'b1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  output logic [7:0] count
);

  logic [2:0][3:0] producer;
  logic [2:0]      done;
  logic [2:0][7:0] consumer;

  if (1) begin : producer_side
    (* keep_hierarchy *) legs_producer_copy copy_a (.clk, .rst, .step, .state_all(producer), .state(producer[0]), .done(done[0]));
    (* keep_hierarchy *) legs_producer_copy copy_b (.clk, .rst, .step, .state_all(producer), .state(producer[1]), .done(done[1]));
    (* keep_hierarchy *) legs_producer_copy copy_c (.clk, .rst, .step, .state_all(producer), .state(producer[2]), .done(done[2]));
  end

  if (1) begin : consumer_side
    (* keep_hierarchy *) legs_consumer_copy #(.VOTE(VOTE)) copy_a (.clk, .rst, .done_all(done), .state_all(consumer), .state(consumer[0]));
    (* keep_hierarchy *) legs_consumer_copy #(.VOTE(VOTE)) copy_b (.clk, .rst, .done_all(done), .state_all(consumer), .state(consumer[1]));
    (* keep_hierarchy *) legs_consumer_copy #(.VOTE(VOTE)) copy_c (.clk, .rst, .done_all(done), .state_all(consumer), .state(consumer[2]));
  end

  tmr_vote #(.WIDTH(8)) output_vote (.a(consumer[0]), .b(consumer[1]), .c(consumer[2]), .y(count));

endmodule
