(* keep_hierarchy *)
module counter_copy (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [7:0]       limit,
  input  logic [2:0][9:0]  state_all,
  output logic [9:0]       state
);

  logic [9:0] voted;
  tmr_vote #(.WIDTH(10)) vote (.a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted));

  logic [1:0] phase;
  logic [7:0] count;
  assign phase = voted[9:8];
  assign count = voted[7:0];

  logic [1:0] phase_next;
  logic [7:0] count_next;

  always_comb begin
    phase_next = phase;
    count_next = count;
    case (phase)
      2'd0: if (start) begin
        phase_next = 2'd1;
        count_next = '0;
      end
      2'd1: begin
        count_next = count + 8'd1;
        if (count_next == limit) phase_next = 2'd2;
      end
      default: phase_next = 2'd0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= '0;
    else state <= {phase_next, count_next};
  end

endmodule
