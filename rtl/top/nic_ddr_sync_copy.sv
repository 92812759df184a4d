(* keep_hierarchy *)
module nic_ddr_sync_copy (
  input  logic       clk,
  input  logic       rst,
  input  logic       locked,
  input  logic       locked_b,
  input  logic       locked_c,
  input  logic [2:0] step_b,
  input  logic [2:0] step_c,
  output logic       locked_sync,
  output logic [2:0] step,
  output logic       divider_reset,
  output logic       stop,
  output logic       done
);

  localparam logic [2:0] LAST_STEP = 3'd7;

  logic       locked_voted;
  logic [2:0] step_voted;

  // lock
  sync_bits #(.WIDTH(1), .STAGES(2)) lock_sync (
    .clk (clk),
    .rst (rst),
    .in  (locked),
    .out (locked_sync)
  );

  tmr_vote #(.WIDTH(1)) lock_vote (
    .a        (locked_sync),
    .b        (locked_b),
    .c        (locked_c),
    .y        (locked_voted)
  );

  // sequence
  tmr_vote #(.WIDTH(3)) step_vote (
    .a        (step),
    .b        (step_b),
    .c        (step_c),
    .y        (step_voted)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) step <= '0;
    else if (!locked_voted) step <= '0;
    else if (step_voted != LAST_STEP) step <= step_voted + 3'd1;
    else step <= step_voted;
  end

  // the divider leaves reset while the edge clock is stopped, so both restart on the same edge
  assign divider_reset = step < 3'd2;
  assign stop = step < 3'd4;
  assign done = step == LAST_STEP;

endmodule
