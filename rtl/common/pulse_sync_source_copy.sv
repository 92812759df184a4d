(* keep_hierarchy *)
module pulse_sync_source_copy #(
  parameter int SYNC_STAGES = 2
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_other,

  input  logic [2:0]      request_all,
  output logic            request,
  input  logic            seen,
  output logic            seen_sync,
  input  logic [2:0]      seen_sync_all,

  input  logic            pulse,
  output logic            busy,
  output logic            upset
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

  // The destination copy of the same letter, one synchronizer per copy, the three voted in every
  // copy. The chain resets to the opposite of the request, so the source is busy while most copies
  // are in reset and for SYNC_STAGES clocks after, and the copies agree on it.
  sync_bits #(.WIDTH(1), .STAGES(SYNC_STAGES), .RESET_VALUE(1'b1)) seen_synchronizer (
    .clk(clk),
    .rst(in_reset),
    .in(seen),
    .out(seen_sync)
  );

  logic acknowledge, request_voted;
  // kept as a module, because abc otherwise folds the votes into functions of seven inputs
  (* keep_hierarchy *)
  tmr_vote #(.WIDTH(2)) vote (
    .a({seen_sync_all[0], request_all[0]}),
    .b({seen_sync_all[1], request_all[1]}),
    .c({seen_sync_all[2], request_all[2]}),
    .y({acknowledge, request_voted})
  );

  assign busy = request_voted != acknowledge;
  assign upset = !settling && (request_all[0] != request_all[1] || request_all[0] != request_all[2]);

  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) request <= 1'b0;
    else request <= request_voted ^ (pulse && !busy);
  end

endmodule
