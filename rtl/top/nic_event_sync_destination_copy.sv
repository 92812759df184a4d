(* keep_hierarchy *)
module nic_event_sync_destination_copy #(
  parameter int EVENTS = 1,
  parameter int SYNC_STAGES = 2,
  localparam int SOURCE_W = 1 + 2 * EVENTS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [2:0][SOURCE_W-1:0] source_all,
  input  logic                     request,

  output logic                     request_sync,
  input  logic [2:0]               request_sync_all,
  input  logic [2:0]               acknowledge_all,
  output logic                     acknowledge,
  output logic [EVENTS-1:0]        events,
  output logic                     upset
);

  logic [EVENTS-1:0]   offered_voted;
  logic                request_voted, acknowledge_voted, take;

  sync_bits #(.WIDTH(1), .STAGES(SYNC_STAGES)) request_synchronizer (
    .clk(clk), .rst(rst), .in(request), .out(request_sync)
  );

  tmr_vote #(.WIDTH(1)) request_vote (
    .a(request_sync_all[0]), .b(request_sync_all[1]), .c(request_sync_all[2]), .y(request_voted)
  );

  tmr_vote #(.WIDTH(EVENTS)) offered_vote (
    .a(source_all[0][SOURCE_W-2 -: EVENTS]), .b(source_all[1][SOURCE_W-2 -: EVENTS]),
    .c(source_all[2][SOURCE_W-2 -: EVENTS]), .y(offered_voted)
  );

  tmr_vote #(.WIDTH(1)) acknowledge_vote (
    .a(acknowledge_all[0]), .b(acknowledge_all[1]), .c(acknowledge_all[2]), .y(acknowledge_voted)
  );

  assign take = request_voted != acknowledge_voted;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acknowledge <= 1'b0;
      events <= '0;
      upset <= 1'b0;
    end else begin
      acknowledge <= request_voted;
      events <= take ? offered_voted : '0;
      upset <= acknowledge_all[0] != acknowledge_all[1] || acknowledge_all[0] != acknowledge_all[2];
    end
  end

endmodule
