(* keep_hierarchy *)
module nic_counter_bank_copy #(
  parameter int                                 COUNTERS = 1,
  parameter int                                 INCREMENT_W = 1,
  parameter int                                 LEVELS = 0,
  parameter int                                 LEVEL_W = 16,
  parameter logic [16*(COUNTERS+LEVELS)-1:0]    ADDRESSES = '0,
  localparam int                                LEVEL_SLOTS = LEVELS > 0 ? LEVELS : 1,
  localparam int                                STATE_W = 32 * COUNTERS + 34
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  clear,

  input  logic [2:0][STATE_W-1:0]               state_all,
  output logic [STATE_W-1:0]                    state,
  input  logic [2:0][1:0]                       synced_all,
  output logic [1:0]                            synced,

  input  logic [COUNTERS-1:0][INCREMENT_W-1:0]  increment,
  input  logic [LEVEL_SLOTS-1:0][LEVEL_W-1:0]   level,
  input  logic [15:0]                           bus_address,
  input  logic                                  bus_request
);

  // state layout: counters above the seen toggle, the acknowledge toggle and the answered value
  localparam int SEEN = 33;
  localparam int ACK = 32;

  logic [STATE_W-1:0] voted, next;

  tmr_vote #(.WIDTH(STATE_W)) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted)
  );

  // the request toggle and the clear level come from other clocks
  sync_bits #(.WIDTH(2), .STAGES(2)) synchronizer (
    .clk(clk), .rst(rst), .in({clear, bus_request}), .out(synced)
  );

  logic clear_voted, request_voted;

  tmr_vote #(.WIDTH(2)) synced_vote (
    .a(synced_all[0]), .b(synced_all[1]), .c(synced_all[2]), .y({clear_voted, request_voted})
  );

  // the address is held from one request to the next, so it is read without a synchronizer
  logic [COUNTERS+LEVELS:0][31:0] chain;
  logic [COUNTERS-1:0][31:0]      counters, counters_next;

  assign counters = voted[STATE_W-1:34];
  assign chain[0] = '0;

  for (genvar index = 0; index < COUNTERS; index++) begin : counting
    assign counters_next[index] = counters[index] + 32'(increment[index]);
    assign chain[index + 1] = chain[index] | (bus_address == ADDRESSES[16*index +: 16] ? counters[index] : '0);
  end

  for (genvar index = 0; index < LEVELS; index++) begin : levels
    assign chain[COUNTERS + index + 1] = chain[COUNTERS + index] |
                                         (bus_address == ADDRESSES[16*(COUNTERS+index) +: 16] ? 32'(level[index]) : '0);
  end

  // a new request loads the value and answers; a reset of the owning domain clears everything
  logic answer;
  assign answer = request_voted != voted[SEEN];
  assign next = clear_voted ? '0 : {counters_next, request_voted, answer ? request_voted : voted[ACK],
                                    answer ? chain[COUNTERS+LEVELS] : voted[31:0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= '0;
    else state <= next;
  end

  if (LEVELS == 0) begin : no_levels
    logic unused;
    assign unused = ^level;
  end

endmodule
