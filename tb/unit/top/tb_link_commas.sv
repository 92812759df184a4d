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

  // every code of the encoder at both running disparities, {legal, disparity after, k, value}
  logic [10:0] code_table [0:2047];

  function automatic logic [7:0] control_value(input int index);
    if (index < 8) return {3'(index), 5'd28};
    case (index)
      8: return 8'hF7;
      9: return 8'hFB;
      10: return 8'hFD;
      default: return 8'hFE;
    endcase
  endfunction

  initial begin
    logic [10:0] encoded;
    for (int code = 0; code < 2048; code++) code_table[code] = '0;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int value = 0; value < 256; value++) begin
        encoded = link_pkg::encode_8b10b(8'(value), 1'b0, disparity[0]);
        code_table[{disparity[0], encoded[9:0]}] = {1'b1, encoded[10], 1'b0, 8'(value)};
      end
      for (int index = 0; index < 12; index++) begin
        encoded = link_pkg::encode_8b10b(control_value(index), 1'b1, disparity[0]);
        code_table[{disparity[0], encoded[9:0]}] = {1'b1, encoded[10], 1'b1, control_value(index)};
      end
    end
  end

  // the whole lane since power-on
  logic received [$];
  int   link_clocks = 0;

  always @(posedge clk_link) begin
    for (int k = 0; k < 4; k++) received.push_back(credit_bits[k]);
    link_clocks++;
  end

  // groups of the reset pattern, 0 and 1 start K28.5 of negative disparity, 4 ends K28.5 of positive disparity
  function automatic logic [3:0] pattern_group(input int index);
    case (index)
      0: return 4'b1100;
      1: return 4'b0111;
      2: return 4'b1101;
      3: return 4'b0000;
      default: return 4'b1010;
    endcase
  endfunction

  function automatic int pattern_index(input logic [3:0] group);
    for (int index = 0; index < 5; index++) if (group === pattern_group(index)) return index;
    return -1;
  endfunction

  // group on the lane at the last clock of a reset of the given length, from the group before it
  function automatic int release_index(input logic [3:0] group, input int clocks);
    int index;
    index = pattern_index(group);
    repeat (clocks) index = index < 0 ? 0 : (index + 1) % 5;
    return index;
  endfunction

  // characters as the board decodes them: first bit, code, and {realigned, code error, disparity error, k, value}
  int          char_start [$];
  logic [9:0]  char_code [$];
  logic [11:0] char_class [$];

  function automatic bit is_comma(input logic [11:0] class_bits);
    return !class_bits[10] && class_bits[8] && class_bits[7:0] == nic_pkg::K28_5_COMMA;
  endfunction

  function automatic bit is_credit_start(input logic [11:0] class_bits);
    return class_bits[10:9] == 2'b00 && class_bits[8] && class_bits[7:0] == nic_pkg::K28_2_CREDIT;
  endfunction

  // a board locks on the first comma and realigns on every comma off its boundary; a code legal only at the
  // other running disparity is a disparity error, and the board takes that disparity on
  task automatic decode_lane(input int first, input int last);
    int          boundary;
    logic        disparity, realigned;
    logic [9:0]  window;
    logic [10:0] entry, other;
    logic [11:0] class_bits;
    char_start.delete();
    char_code.delete();
    char_class.delete();
    boundary = -1;
    disparity = 1'b0;
    window = 'x;
    if (first < 0) first = 0;
    if (last > received.size()) last = received.size();
    for (int position = first; position < last; position++) begin
      window = {received[position], window[9:1]};
      realigned = 1'b0;
      if (position >= first + 9 && (window == COMMA_MINUS || window == COMMA_PLUS) &&
          (boundary < 0 || (position - boundary) % 10 != 0)) begin
        if (boundary < 0) disparity = window == COMMA_PLUS;
        else realigned = 1'b1;
        boundary = position;
      end
      if (boundary >= 0 && (position - boundary) % 10 == 0) begin
        entry = code_table[{disparity, window}];
        other = code_table[{!disparity, window}];
        if (entry[10] === 1'b1) begin
          class_bits = {realigned, 2'b00, entry[8:0]};
          disparity = entry[9];
        end else if (other[10] === 1'b1) begin
          class_bits = {realigned, 2'b01, other[8:0]};
          disparity = other[9];
        end else class_bits = {realigned, 2'b10, 9'd0};
        char_start.push_back(position - 9);
        char_code.push_back(window);
        char_class.push_back(class_bits);
      end
    end
  endtask

  // one reset seen across its start and its end, with bit positions in received: reset_bit is the first bit
  // sent in reset, release_bit the first bit after it and limit the end of the decoded lane
  task automatic check_reset(input string name, input int reset_bit, input int release_bit, input int limit,
                             input int group, input int words_needed);
    int last_comma, first_comma, in_word, first_other;
    int start_invalid, start_disparity, start_phase, start_others;
    int end_invalid, end_disparity, end_phase, words, misplaced;
    logic [11:0] class_bits;
    string first_text;

    decode_lane(reset_bit - 240, limit);
    last_comma = -1;
    first_comma = -1;
    foreach (char_start[index]) begin
      if (is_comma(char_class[index]) && char_start[index] < release_bit) last_comma = index;
      if (is_comma(char_class[index]) && char_start[index] >= reset_bit && first_comma < 0) first_comma = index;
    end

    // start of the reset, from the character in flight to the last comma in reset
    start_invalid = 0;
    start_disparity = 0;
    start_phase = 0;
    start_others = 0;
    foreach (char_start[index])
      if (char_start[index] > reset_bit - 10 && index < last_comma) begin
        class_bits = char_class[index];
        if (class_bits[11]) start_phase++;
        if (is_comma(class_bits)) start_disparity += class_bits[9];
        else if (first_comma >= 0 && index > first_comma) start_others++;
        else if (class_bits[10] || class_bits[9]) start_invalid++;
      end

    // end of the reset, from the last comma in reset to the end of the decoded lane
    end_invalid = 0;
    end_disparity = 0;
    end_phase = 0;
    words = 0;
    misplaced = 0;
    in_word = -1;
    first_other = -1;
    if (last_comma >= 0)
      for (int index = last_comma; index < char_start.size() && char_start[index] + 10 <= limit; index++) begin
        class_bits = char_class[index];
        if (class_bits[11]) end_phase++;
        if (class_bits[10]) end_invalid++;
        if (class_bits[9]) end_disparity++;
        if (first_other < 0 && !is_comma(class_bits)) first_other = index;
        if (class_bits[10:9] != 2'b00) begin
          if (in_word >= 0) misplaced++;
          in_word = -1;
        end else if (is_comma(class_bits)) begin
          if (in_word == 8) words++;
          else if (in_word >= 0) misplaced++;
          in_word = -1;
        end else if (is_credit_start(class_bits)) begin
          if (in_word >= 0) misplaced++;
          in_word = 0;
        end else if (!class_bits[8] && in_word >= 0 && in_word < 8) in_word++;
        else begin
          misplaced++;
          in_word = -1;
        end
      end

    class_bits = first_other < 0 ? '0 : char_class[first_other];
    if (first_other < 0) first_text = "none";
    else if (is_credit_start(class_bits)) first_text = "K28.2";
    else if (class_bits[10]) first_text = $sformatf("invalid %03h", char_code[first_other]);
    else first_text = $sformatf("%s %02h", class_bits[8] ? "K" : "D", class_bits[7:0]);

    $display("case %s, release at group %0d: start %0d invalid, %0d disparity, %0d phase; end %0d invalid, %0d disparity, %0d phase, first %s, %0d credit words, %0d misplaced",
             name, group, start_invalid, start_disparity, start_phase, end_invalid, end_disparity, end_phase,
             first_text, words, misplaced);
    check(last_comma >= 0 && first_comma >= 0, $sformatf("%s: no comma in reset", name));
    check(start_invalid <= 1 && start_disparity <= 1 && start_phase <= 1 && start_others == 0,
          $sformatf("%s: start of the reset, %0d invalid, %0d comma disparity errors, %0d phase changes, %0d other characters in reset",
                    name, start_invalid, start_disparity, start_phase, start_others));
    check(end_invalid == 0 && end_disparity == 0 && end_phase == 0,
          $sformatf("%s: end of the reset, %0d invalid, %0d disparity errors, %0d phase changes",
                    name, end_invalid, end_disparity, end_phase));
    check(first_other >= 0 && is_credit_start(class_bits) && words >= words_needed && misplaced == 0,
          $sformatf("%s: after the reset, first %s, %0d whole credit words, %0d misplaced", name, first_text, words,
                    misplaced));
  endtask

  int reset_bit, release_bit, release_group;
  int hits_control = 0, hits_enable = 0;

  // a CONTROL request, 16 link clocks, begun where it will end on the target group
  task automatic control_reset(input int target);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_link);
      #1 waited++;
    end while (release_index(credit_bits, 16) != target && waited < 4000);
    check(waited < 4000, $sformatf("no start found for a CONTROL reset ending on group %0d", target));
    reset_bit = received.size() + 4;
    rst_link = 3'b111;
    repeat (16) @(posedge clk_link);
    #1 release_group = pattern_index(credit_bits);
    release_bit = received.size() + 4;
    rst_link = 3'b000;
    if (release_group >= 0) hits_control |= 1 << release_group;
  endtask

  // a LINK_ENABLE clear of about 2 us, set again on the target group
  task automatic enable_reset(input int target, input bit asserted);
    if (!asserted) begin
      reset_bit = received.size() + 4;
      rst_link = 3'b111;
    end
    repeat (300) @(posedge clk_link);
    #1;
    for (int waited = 0; waited < 5 && credit_bits !== pattern_group(target); waited++) begin
      @(posedge clk_link);
      #1;
    end
    release_group = pattern_index(credit_bits);
    release_bit = received.size() + 4;
    rst_link = 3'b000;
    if (release_group >= 0) hits_enable |= 1 << release_group;
  endtask

  int rapid_reset [4], rapid_release [4], rapid_group [4];

  int commas, others, words, misplaced;

  initial begin
    #300us;
    $display("FAIL time-out at %0d link clocks", link_clocks);
    $finish;
  end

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
    #1 reset_bit = received.size() + 4;
    rst_link = 3'b111;
    repeat (2) @(posedge clk_link);
    count_commas(40, commas, others);
    check(commas == 40 && others == 0, $sformatf("reset while running: %0d alternating commas, %0d other characters",
                                                 commas, others));

    // LINK_ENABLE cleared and set, ending on every group
    for (int target = 0; target < 5; target++) begin
      enable_reset(target, target == 0);
      repeat (200) @(posedge clk_link);
      check_reset($sformatf("enable %0d", target), reset_bit, release_bit, received.size(), release_group, 4);
    end

    // CONTROL requests of 16 clocks, ending on every group
    for (int target = 0; target < 5; target++) begin
      control_reset(target);
      repeat (200) @(posedge clk_link);
      check_reset($sformatf("control %0d", target), reset_bit, release_bit, received.size(), release_group, 4);
    end

    // CONTROL requests 50 clocks apart, each after one credit word
    for (int round = 0; round < 4; round++) begin
      repeat (50 + 3 * round) @(posedge clk_link);
      #1 rapid_reset[round] = received.size() + 4;
      rst_link = 3'b111;
      repeat (16) @(posedge clk_link);
      #1 rapid_group[round] = pattern_index(credit_bits);
      rapid_release[round] = received.size() + 4;
      rst_link = 3'b000;
    end
    repeat (200) @(posedge clk_link);
    for (int round = 0; round < 4; round++)
      check_reset($sformatf("in a row %0d", round), rapid_reset[round], rapid_release[round],
                  round < 3 ? rapid_reset[round + 1] : received.size(), rapid_group[round], round < 3 ? 1 : 4);

    check(hits_enable == 5'h1F && hits_control == 5'h1F,
          $sformatf("release groups reached: enable %05b, control %05b", 5'(hits_enable), 5'(hits_control)));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
