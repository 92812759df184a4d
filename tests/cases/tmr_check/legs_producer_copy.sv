(* keep_hierarchy *)
module legs_producer_copy (
  input  logic            clk,
  input  logic            rst,
  input  logic            step,
  input  logic [2:0][3:0] state_all,
  output logic [3:0]      state,
  output logic            done
);

  logic [3:0] voted;
  tmr_vote #(.WIDTH(4)) vote (.a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted));

  // combinational output, read by the consumer copies
  assign done = voted == 4'd9 && step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= '0;
    else if (step) state <= voted + 4'd1;
    else state <= voted;
  end

endmodule
