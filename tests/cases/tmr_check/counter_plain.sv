module counter_plain (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic [7:0] count
);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) count <= '0;
    else if (start) count <= count + 8'd1;
  end

endmodule
