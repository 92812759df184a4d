module sync_bits #(
  parameter int               WIDTH = 1,
  parameter int               STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // keep stops yosys from merging this chain with an equal one in the same module
  (* keep, async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage <= {STAGES{RESET_VALUE}};
    else stage <= {stage[STAGES-2:0], in};
  end

  assign out = stage[STAGES-1];

  if (STAGES < 2 || STAGES > 3) begin : stages_check
    $error("sync_bits: STAGES must be 2 or 3");
  end

endmodule
