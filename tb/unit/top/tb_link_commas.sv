`timescale 1ps / 1fs

module tb_link_commas;

  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
  localparam logic [9:0] COMMA_PLUS  = 10'b1010000011;

  logic       clk_link = 1'b0, clk_core = 1'b0;
  logic [2:0] rst_link = 3'b111, rst_por = 3'b111, rst_core = 3'b111;
  logic [3:0] credit_bits;

  always #3333.333 clk_link = !clk_link;
  always #6250 clk_core = !clk_core;

  /* verilator lint_off PINCONNECTEMPTY */
  nic_link #(.TRAIN_WINDOW(32), .SETTLE_CYCLES(8), .HUNT_LIMIT(4095)) dut (
    .clk_link(clk_link), .rst_link(rst_link), .rst_por(rst_por),
    .rx_bits(4'b0000), .credit_bits(credit_bits),
    .delay_move(), .delay_direction(), .delay_loadn(),
    .credit_hold(3'b000), .arrival_time(12'd0), .arrival_check(8'd0),
    .count_increment(), .locked(), .upset(),
    .clk_core(clk_core), .rst_core(rst_core),
    .fragment_valid(), .fragment_ready(3'b000),
    .fragment_data(), .fragment_level(), .fragment_upset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  integer passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // the credit lane as the board receives it, bit 0 of each clock first
  logic lane [$];

  always @(posedge clk_link) for (int k = 0; k < 4; k++) lane.push_back(credit_bits[k]);

  // characters of the lane from the first comma on, for the given number of characters; counts those that are
  // not a comma, and commas of the same disparity twice in a row
  task automatic count_commas(input int characters, output int commas, output int others);
    int   start;
    logic [9:0] character, previous;
    lane.delete();
    repeat ((characters + 3) * 10 / 4) @(posedge clk_link);
    start = -1;
    for (int position = 0; position + 10 <= lane.size() && start < 0; position++) begin
      for (int k = 0; k < 10; k++) character[k] = lane[position + k];
      if (character == COMMA_MINUS || character == COMMA_PLUS) start = position;
    end
    commas = 0;
    others = 0;
    previous = '0;
    if (start < 0) others = characters;
    else
      for (int index = 0; index < characters && start + 10 * index + 10 <= lane.size(); index++) begin
        for (int k = 0; k < 10; k++) character[k] = lane[start + 10 * index + k];
        if ((character == COMMA_MINUS || character == COMMA_PLUS) && character != previous) commas++;
        else others++;
        previous = character;
      end
  endtask

  // the lane as a board decodes it, from the bits in lane: a comma off the character boundary realigns,
  // every character on the boundary must decode without error, and data comes only as the 8 bytes of a credit
  // word between its K28.2 and a comma; characters before the first alignment are not counted
  task automatic count_misplaced(output int words, output int misplaced);
    int          phase, in_word;
    logic        disparity, comma;
    logic [9:0]  window;
    logic [11:0] decoded;
    words = 0;
    misplaced = 0;
    phase = -1;
    in_word = -1;
    disparity = 1'b0;
    window = '0;
    foreach (lane[position]) begin
      window = {lane[position], window[9:1]};
      comma = window == COMMA_MINUS || window == COMMA_PLUS;
      if (phase >= 0) phase++;
      if (comma && phase != 10) begin
        phase = 10;
        in_word = -1;
        disparity = window == COMMA_MINUS;
      end
      if (phase == 10) begin
        phase = 0;
        decoded = link_pkg::decode_8b10b(window, disparity);
        disparity = decoded[11];
        if (comma) begin
          if (in_word == 8) words++;
          else if (in_word >= 0) misplaced++;
          in_word = -1;
        end else if (decoded[1] || decoded[0]) misplaced++;
        else if (decoded[2] && decoded[10:3] == nic_pkg::K28_2_CREDIT) begin
          if (in_word >= 0) misplaced++;
          in_word = 0;
        end else if (!decoded[2] && in_word >= 0 && in_word < 8) in_word++;
        else misplaced++;
      end
    end
  endtask

  int commas, others, words, misplaced;

  initial begin
    repeat (4) @(posedge clk_link);
    #1 rst_por = 3'b000;
    rst_core = 3'b000;

    // in reset from power-on
    repeat (4) @(posedge clk_link);
    count_commas(40, commas, others);
    check(commas == 40 && others == 0, $sformatf("in reset: %0d alternating commas, %0d other characters", commas, others));

    // leaving reset, the lane goes on with commas and whole credit words
    lane.delete();
    repeat (20) @(posedge clk_link);
    #1 rst_link = 3'b000;
    repeat (150) @(posedge clk_link);
    count_misplaced(words, misplaced);
    check(words >= 4 && misplaced == 0, $sformatf("after the reset: %0d credit words, %0d characters misplaced or invalid",
                                                  words, misplaced));

    // running, then reset again as a cleared LINK_ENABLE holds it
    repeat (40) @(posedge clk_link);
    #1 rst_link = 3'b111;
    repeat (2) @(posedge clk_link);
    count_commas(40, commas, others);
    check(commas == 40 && others == 0, $sformatf("reset while running: %0d alternating commas, %0d other characters",
                                                 commas, others));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
