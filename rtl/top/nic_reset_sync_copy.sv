(* keep_hierarchy *)
module nic_reset_sync_copy #(
  parameter int STAGES = 4,
  parameter int LOW = 1
) (
  input  logic              clk,
  input  logic [LOW-1:0]    assert_low,
  input  logic              assert_reset,
  input  logic [STAGES-2:0] stages_b,
  input  logic [STAGES-2:0] stages_c,
  output logic [STAGES-1:0] stages
);

  logic [STAGES-2:0] voted;

  tmr_vote #(.WIDTH(STAGES - 1)) vote (
    .a        (stages[STAGES-2:0]),
    .b        (stages_b),
    .c        (stages_c),
    .y        (voted)
  );

  // the active-low sources are shared nets, so each copy makes its own assert from them; a domain reset
  // that sets a further synchronizer is also sampled as data by the sram pin registers
  /* verilator lint_off SYNCASYNCNET */
  logic assert_any;
  /* verilator lint_on SYNCASYNCNET */
  assign assert_any = assert_reset || !(&assert_low);

  // each stage shifts the voted value of the stage before it, so a flipped copy is repaired on the next edge
  always_ff @(posedge clk or posedge assert_any) begin
    if (assert_any) stages <= '1;
    else stages <= {voted, 1'b0};
  end

endmodule
