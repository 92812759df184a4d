module nic_reset_sync #(
  parameter int STAGES = 4,
  parameter int LOW = 1
) (
  input  logic       clk,
  input  logic [LOW-1:0] assert_low,
  input  logic [2:0] assert_reset,
  output logic [2:0] rst,
  output logic       disagree
);

  logic [STAGES-1:0] stages_a, stages_b, stages_c;

  (* keep_hierarchy *)
  nic_reset_sync_copy #(.STAGES(STAGES), .LOW(LOW)) copy_a (
    .clk          (clk),
    .assert_low   (assert_low),
    .assert_reset (assert_reset[0]),
    .stages_b     (stages_b[STAGES-2:0]),
    .stages_c     (stages_c[STAGES-2:0]),
    .stages       (stages_a)
  );

  (* keep_hierarchy *)
  nic_reset_sync_copy #(.STAGES(STAGES), .LOW(LOW)) copy_b (
    .clk          (clk),
    .assert_low   (assert_low),
    .assert_reset (assert_reset[1]),
    .stages_b     (stages_c[STAGES-2:0]),
    .stages_c     (stages_a[STAGES-2:0]),
    .stages       (stages_b)
  );

  (* keep_hierarchy *)
  nic_reset_sync_copy #(.STAGES(STAGES), .LOW(LOW)) copy_c (
    .clk          (clk),
    .assert_low   (assert_low),
    .assert_reset (assert_reset[2]),
    .stages_b     (stages_a[STAGES-2:0]),
    .stages_c     (stages_b[STAGES-2:0]),
    .stages       (stages_c)
  );

  // every copy of a unit takes the chain of its own letter, so no single net resets all three
  assign rst = {stages_c[STAGES-1], stages_b[STAGES-1], stages_a[STAGES-1]};

  // registered, so the copies that read the flag start their cones at one flip-flop
  always_ff @(posedge clk) begin
    disagree <= (stages_a[STAGES-1] ^ stages_b[STAGES-1]) | (stages_a[STAGES-1] ^ stages_c[STAGES-1]);
  end

endmodule
