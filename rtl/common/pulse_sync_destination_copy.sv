(* keep_hierarchy *)
module pulse_sync_destination_copy #(
  parameter int SYNC_STAGES = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_other,

  input  logic [2:0] seen_all,
  output logic       seen,
  input  logic       request,
  output logic       request_sync,
  input  logic [2:0] request_sync_all,

  output logic       pulse,
  output logic       upset
);

  // A reset of either side holds this copy in reset until two clocks after both are released.
  // The upset check waits six clocks more, because the other copies can leave reset up to two
  // clocks of the other side later when the three reset wires are released on different clocks.
  logic       hold_reset, in_reset, settling;
  (* keep *) logic [7:0] hold;
  assign hold_reset = rst | rst_other;
  always_ff @(posedge clk or posedge hold_reset) begin
    if (hold_reset) hold <= '1;
    else hold <= {hold[6:0], 1'b0};
  end
  assign in_reset = hold[1];
  assign settling = hold[7];

  // the source copy of the same letter, one synchronizer per copy, the three voted in every copy
  sync_bits #(.WIDTH(1), .STAGES(SYNC_STAGES)) request_synchronizer (
    .clk(clk),
    .rst(in_reset),
    .in(request),
    .out(request_sync)
  );

  logic request_voted, seen_voted;
  // kept as a module, because abc otherwise folds the votes into functions of seven inputs
  (* keep_hierarchy *)
  tmr_vote #(.WIDTH(2)) vote (
    .a({request_sync_all[0], seen_all[0]}),
    .b({request_sync_all[1], seen_all[1]}),
    .c({request_sync_all[2], seen_all[2]}),
    .y({request_voted, seen_voted})
  );

  assign pulse = request_voted != seen_voted;
  assign upset = !settling && (seen_all[0] != seen_all[1] || seen_all[0] != seen_all[2]);

  // seen doubles as the acknowledgment that goes back to the source
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) seen <= 1'b0;
    else seen <= request_voted;
  end

endmodule
