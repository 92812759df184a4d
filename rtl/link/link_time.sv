module link_time (
  input  logic            clk_link,
  input  logic [2:0]      rst_link,

  // tag clock, three copies
  input  logic [2:0][11:0] time_gray,

  output logic [11:0]     arrival_time,
  output logic [7:0]      arrival_check
);

  // each copy of the time is synchronized on its own chain
  logic [2:0][11:0] time_sync;

  for (genvar i = 0; i < 3; i++) begin : synchronizer
    sync_bits #(.WIDTH(12), .STAGES(2)) gray (
      .clk(clk_link),
      .rst(rst_link[i]),
      .in(time_gray[i]),
      .out(time_sync[i])
    );
  end

  logic [11:0] gray_voted, binary;
  tmr_vote #(.WIDTH(12)) time_vote (
    .a(time_sync[0]), .b(time_sync[1]), .c(time_sync[2]), .y(gray_voted)
  );

  always_comb begin
    for (int i = 0; i < 12; i++) binary[i] = ^(gray_voted >> i);
  end

  // the time and its check bits are registered side by side from the vote, so an upset of either
  // register leaves a single error in the header word that takes them
  logic rst_data;
  assign rst_data = (rst_link[0] & rst_link[1]) | (rst_link[0] & rst_link[2]) | (rst_link[1] & rst_link[2]);

  always_ff @(posedge clk_link) begin
    if (rst_data) begin
      arrival_time <= '0;
      arrival_check <= '0;
    end else begin
      arrival_time <= binary;
      arrival_check <= secded_pkg::secded64_encode({4'd0, binary, 48'd0});
    end
  end

endmodule
