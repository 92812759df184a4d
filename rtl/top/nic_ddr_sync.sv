module nic_ddr_sync (
  input  logic       clk,
  input  logic [2:0] rst,
  input  logic       locked,
  output logic       divider_reset,
  output logic       stop,
  output logic [2:0] done,
  output logic       disagree
);

  logic [2:0]      locked_sync;
  logic [2:0][2:0] step;
  logic [2:0]      divider_reset_copy;
  logic [2:0]      stop_copy;

  (* keep_hierarchy *)
  nic_ddr_sync_copy copy_a (
    .clk           (clk),
    .rst           (rst[0]),
    .locked        (locked),
    .locked_b      (locked_sync[1]),
    .locked_c      (locked_sync[2]),
    .step_b        (step[1]),
    .step_c        (step[2]),
    .locked_sync   (locked_sync[0]),
    .step          (step[0]),
    .divider_reset (divider_reset_copy[0]),
    .stop          (stop_copy[0]),
    .done          (done[0])
  );

  (* keep_hierarchy *)
  nic_ddr_sync_copy copy_b (
    .clk           (clk),
    .rst           (rst[1]),
    .locked        (locked),
    .locked_b      (locked_sync[2]),
    .locked_c      (locked_sync[0]),
    .step_b        (step[2]),
    .step_c        (step[0]),
    .locked_sync   (locked_sync[1]),
    .step          (step[1]),
    .divider_reset (divider_reset_copy[1]),
    .stop          (stop_copy[1]),
    .done          (done[1])
  );

  (* keep_hierarchy *)
  nic_ddr_sync_copy copy_c (
    .clk           (clk),
    .rst           (rst[2]),
    .locked        (locked),
    .locked_b      (locked_sync[0]),
    .locked_c      (locked_sync[1]),
    .step_b        (step[0]),
    .step_c        (step[1]),
    .locked_sync   (locked_sync[2]),
    .step          (step[2]),
    .divider_reset (divider_reset_copy[2]),
    .stop          (stop_copy[2]),
    .done          (done[2])
  );

  tmr_vote #(.WIDTH(1)) divider_vote (
    .a        (divider_reset_copy[0]),
    .b        (divider_reset_copy[1]),
    .c        (divider_reset_copy[2]),
    .y        (divider_reset)
  );

  tmr_vote #(.WIDTH(1)) stop_vote (
    .a        (stop_copy[0]),
    .b        (stop_copy[1]),
    .c        (stop_copy[2]),
    .y        (stop)
  );

  // registered, so the copies that read the flag start their cones at one flip-flop
  always_ff @(posedge clk) begin
    disagree <= |{divider_reset_copy ^ {divider_reset_copy[1:0], divider_reset_copy[2]},
                  stop_copy ^ {stop_copy[1:0], stop_copy[2]}};
  end

endmodule
