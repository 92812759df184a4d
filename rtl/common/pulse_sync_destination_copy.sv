(* keep_hierarchy *)
module pulse_sync_destination_copy #(
  parameter int SYNC_STAGES = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_other,

  input  logic [2:0] seen_all,
  output logic       seen,
  input  logic [2:0] request_all,

  output logic       pulse,
  output logic       upset
);

  // a reset of either side holds this copy in reset until two clocks after both are released
  logic hold_reset, hold, in_reset;
  assign hold_reset = rst | rst_other;
  always_ff @(posedge clk or posedge hold_reset) begin
    if (hold_reset) {in_reset, hold} <= 2'b11;
    else {in_reset, hold} <= {hold, 1'b0};
  end

  logic [2:0] request_sync;
  sync_bits #(.WIDTH(3), .STAGES(SYNC_STAGES)) request_synchronizer (
    .clk(clk),
    .rst(in_reset),
    .in(request_all),
    .out(request_sync)
  );

  logic request_voted, seen_voted;
  tmr_vote #(.WIDTH(2)) vote (
    .a({request_sync[0], seen_all[0]}),
    .b({request_sync[1], seen_all[1]}),
    .c({request_sync[2], seen_all[2]}),
    .y({request_voted, seen_voted})
  );

  assign pulse = request_voted != seen_voted;
  assign upset = seen_all[0] != seen_all[1] || seen_all[0] != seen_all[2];

  // seen doubles as the acknowledgment that goes back to the source
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) seen <= 1'b0;
    else seen <= request_voted;
  end

endmodule
