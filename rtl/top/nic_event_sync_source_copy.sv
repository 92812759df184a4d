(* keep_hierarchy *)
module nic_event_sync_source_copy #(
  parameter int EVENTS = 1,
  parameter int SYNC_STAGES = 2,
  localparam int STATE_W = 1 + 2 * EVENTS
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [EVENTS-1:0]       events,

  input  logic [2:0][STATE_W-1:0] state_all,
  output logic [STATE_W-1:0]      state,

  input  logic                    acknowledge,
  output logic                    acknowledge_sync,
  input  logic [2:0]              acknowledge_sync_all
);

  // state: request toggle, the offered events, events still waiting
  logic [STATE_W-1:0] voted;
  logic               request, acknowledge_voted, idle;
  logic [EVENTS-1:0]  offered, waiting, gathered;

  tmr_vote #(.WIDTH(STATE_W)) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted)
  );

  sync_bits #(.WIDTH(1), .STAGES(SYNC_STAGES)) acknowledge_synchronizer (
    .clk(clk), .rst(rst), .in(acknowledge), .out(acknowledge_sync)
  );

  tmr_vote #(.WIDTH(1)) acknowledge_vote (
    .a(acknowledge_sync_all[0]), .b(acknowledge_sync_all[1]), .c(acknowledge_sync_all[2]), .y(acknowledge_voted)
  );

  assign {request, offered, waiting} = voted;
  assign idle = request == acknowledge_voted;
  assign gathered = waiting | events;

  // offered stays still from the toggle until the acknowledge returns, so the other clock reads it without a synchronizer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= '0;
    else if (idle && gathered != '0) state <= {!request, gathered, {EVENTS{1'b0}}};
    else state <= {request, offered, gathered};
  end

endmodule
