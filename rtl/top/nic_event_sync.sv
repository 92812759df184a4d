module nic_event_sync #(
  parameter int EVENTS = 1,
  parameter int SYNC_STAGES = 2
) (
  input  logic                         clk_source,
  input  logic [2:0]                   rst_source,
  input  logic [2:0][EVENTS-1:0]       source_events,

  input  logic                         clk_destination,
  input  logic [2:0]                   rst_destination,
  output logic [2:0][EVENTS-1:0]       destination_events,
  output logic [2:0]                   upset
);

  localparam int SOURCE_W = 1 + 2 * EVENTS;

  logic [2:0][SOURCE_W-1:0] source_state;
  logic [2:0]               acknowledge, acknowledge_sync, request_sync;

  // copy names are what the netlist check looks for
  if (1) begin : source_side
    (* keep_hierarchy *)
    nic_event_sync_source_copy #(.EVENTS(EVENTS), .SYNC_STAGES(SYNC_STAGES)) copy_a (
      .clk(clk_source), .rst(rst_source[0]), .events(source_events[0]),
      .state_all(source_state), .state(source_state[0]),
      .acknowledge(acknowledge[0]), .acknowledge_sync(acknowledge_sync[0]), .acknowledge_sync_all(acknowledge_sync)
    );
    (* keep_hierarchy *)
    nic_event_sync_source_copy #(.EVENTS(EVENTS), .SYNC_STAGES(SYNC_STAGES)) copy_b (
      .clk(clk_source), .rst(rst_source[1]), .events(source_events[1]),
      .state_all(source_state), .state(source_state[1]),
      .acknowledge(acknowledge[1]), .acknowledge_sync(acknowledge_sync[1]), .acknowledge_sync_all(acknowledge_sync)
    );
    (* keep_hierarchy *)
    nic_event_sync_source_copy #(.EVENTS(EVENTS), .SYNC_STAGES(SYNC_STAGES)) copy_c (
      .clk(clk_source), .rst(rst_source[2]), .events(source_events[2]),
      .state_all(source_state), .state(source_state[2]),
      .acknowledge(acknowledge[2]), .acknowledge_sync(acknowledge_sync[2]), .acknowledge_sync_all(acknowledge_sync)
    );
  end

  if (1) begin : destination_side
    (* keep_hierarchy *)
    nic_event_sync_destination_copy #(.EVENTS(EVENTS), .SYNC_STAGES(SYNC_STAGES)) copy_a (
      .clk(clk_destination), .rst(rst_destination[0]), .source_all(source_state), .request(source_state[0][SOURCE_W-1]),
      .request_sync(request_sync[0]), .request_sync_all(request_sync),
      .acknowledge_all(acknowledge), .acknowledge(acknowledge[0]), .events(destination_events[0]),
      .upset(upset[0])
    );
    (* keep_hierarchy *)
    nic_event_sync_destination_copy #(.EVENTS(EVENTS), .SYNC_STAGES(SYNC_STAGES)) copy_b (
      .clk(clk_destination), .rst(rst_destination[1]), .source_all(source_state), .request(source_state[1][SOURCE_W-1]),
      .request_sync(request_sync[1]), .request_sync_all(request_sync),
      .acknowledge_all(acknowledge), .acknowledge(acknowledge[1]), .events(destination_events[1]),
      .upset(upset[1])
    );
    (* keep_hierarchy *)
    nic_event_sync_destination_copy #(.EVENTS(EVENTS), .SYNC_STAGES(SYNC_STAGES)) copy_c (
      .clk(clk_destination), .rst(rst_destination[2]), .source_all(source_state), .request(source_state[2][SOURCE_W-1]),
      .request_sync(request_sync[2]), .request_sync_all(request_sync),
      .acknowledge_all(acknowledge), .acknowledge(acknowledge[2]), .events(destination_events[2]),
      .upset(upset[2])
    );
  end

endmodule
