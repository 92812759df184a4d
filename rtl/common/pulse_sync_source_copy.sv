(* keep_hierarchy *)
module pulse_sync_source_copy #(
  parameter int SYNC_STAGES = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_other,

  input  logic [2:0] request_all,
  output logic       request,
  input  logic [2:0] acknowledge_all,

  input  logic       pulse,
  output logic       busy,
  output logic       upset
);

  // a reset of either side holds this copy in reset until two clocks after both are released
  logic hold_reset, hold, in_reset;
  assign hold_reset = rst | rst_other;
  always_ff @(posedge clk or posedge hold_reset) begin
    if (hold_reset) {in_reset, hold} <= 2'b11;
    else {in_reset, hold} <= {hold, 1'b0};
  end

  logic [2:0] acknowledge_sync;
  sync_bits #(.WIDTH(3), .STAGES(SYNC_STAGES)) acknowledge_synchronizer (
    .clk(clk),
    .rst(in_reset),
    .in(acknowledge_all),
    .out(acknowledge_sync)
  );

  logic acknowledge_voted, request_voted;
  tmr_vote #(.WIDTH(2)) vote (
    .a({acknowledge_sync[0], request_all[0]}),
    .b({acknowledge_sync[1], request_all[1]}),
    .c({acknowledge_sync[2], request_all[2]}),
    .y({acknowledge_voted, request_voted})
  );

  logic waiting;
  assign waiting = request_voted != acknowledge_voted;
  assign busy = waiting || in_reset;
  assign upset = request_all[0] != request_all[1] || request_all[0] != request_all[2];

  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) request <= 1'b0;
    else request <= request_voted ^ (pulse && !waiting);
  end

endmodule
