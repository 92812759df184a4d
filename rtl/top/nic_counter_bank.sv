module nic_counter_bank #(
  parameter int                                 COUNTERS = 1,
  parameter int                                 INCREMENT_W = 1,
  parameter int                                 LEVELS = 0,
  parameter int                                 LEVEL_W = 16,
  parameter logic [16*(COUNTERS+LEVELS)-1:0]    ADDRESSES = '0,
  localparam int                                LEVEL_SLOTS = LEVELS > 0 ? LEVELS : 1
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        clear,

  input  logic [2:0][COUNTERS-1:0][INCREMENT_W-1:0]   increment,
  input  logic [2:0][LEVEL_SLOTS-1:0][LEVEL_W-1:0]    level,

  // register bus of the owning domain, three copies
  input  logic [2:0][15:0]                            bus_address,
  input  logic [2:0]                                  bus_request,
  output logic [2:0]                                  bus_ack,
  output logic [2:0][31:0]                            bus_data
);

  localparam int STATE_W = 32 * COUNTERS + 34;

  logic [2:0][STATE_W-1:0] state;
  logic [2:0][1:0]         synced;

  (* keep_hierarchy *)
  nic_counter_bank_copy #(
    .COUNTERS(COUNTERS), .INCREMENT_W(INCREMENT_W), .LEVELS(LEVELS), .LEVEL_W(LEVEL_W), .ADDRESSES(ADDRESSES)
  ) copy_a (
    .clk(clk), .rst(rst), .clear(clear),
    .state_all(state), .state(state[0]), .synced_all(synced), .synced(synced[0]),
    .increment(increment[0]), .level(level[0]), .bus_address(bus_address[0]), .bus_request(bus_request[0])
  );

  (* keep_hierarchy *)
  nic_counter_bank_copy #(
    .COUNTERS(COUNTERS), .INCREMENT_W(INCREMENT_W), .LEVELS(LEVELS), .LEVEL_W(LEVEL_W), .ADDRESSES(ADDRESSES)
  ) copy_b (
    .clk(clk), .rst(rst), .clear(clear),
    .state_all(state), .state(state[1]), .synced_all(synced), .synced(synced[1]),
    .increment(increment[1]), .level(level[1]), .bus_address(bus_address[1]), .bus_request(bus_request[1])
  );

  (* keep_hierarchy *)
  nic_counter_bank_copy #(
    .COUNTERS(COUNTERS), .INCREMENT_W(INCREMENT_W), .LEVELS(LEVELS), .LEVEL_W(LEVEL_W), .ADDRESSES(ADDRESSES)
  ) copy_c (
    .clk(clk), .rst(rst), .clear(clear),
    .state_all(state), .state(state[2]), .synced_all(synced), .synced(synced[2]),
    .increment(increment[2]), .level(level[2]), .bus_address(bus_address[2]), .bus_request(bus_request[2])
  );

  // each register port copy takes the answer of its own copy
  for (genvar copy = 0; copy < 3; copy++) begin : answers
    assign bus_ack[copy] = state[copy][32];
    assign bus_data[copy] = state[copy][31:0];
  end

endmodule
