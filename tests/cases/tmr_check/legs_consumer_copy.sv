(* keep_hierarchy *)
module legs_consumer_copy #(
  parameter bit VOTE = 1'b1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0]      done_all,
  input  logic [2:0][7:0] state_all,
  output logic [7:0]      state
);

  logic [7:0] voted;
  logic       done;
  tmr_vote #(.WIDTH(8)) vote (.a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted));

  // the faulty form reads only the first copy of the producer
  if (VOTE) begin : voted_legs
    tmr_vote #(.WIDTH(1)) done_vote (.a(done_all[0]), .b(done_all[1]), .c(done_all[2]), .y(done));
  end else begin : one_leg
    assign done = done_all[0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= '0;
    else state <= done ? voted + 8'd1 : voted;
  end

endmodule
