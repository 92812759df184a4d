`timescale 1ps / 1fs

// waits for a condition at link clock edges, and fails the test after TIMEOUT_CYCLES
`define wait_for(condition, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition) && waited < TIMEOUT_CYCLES) begin \
        @(posedge clk_link); \
        waited++; \
      end \
      if (!(condition)) fail({"timed out waiting for ", what}); \
    end

module nic_link_tb;
  import link_pkg::*;

  localparam realtime BIT_TIME = 1666.667;
  localparam int NUM_FRAGMENTS = 48;
  localparam int FIRST_PHASE = 24;
  localparam int CRC_ERROR_SEQ = 5;
  localparam int LONG_SEQ = 9;
  localparam int HOLD_LIMIT = 30;
  localparam int RESET_SEQ = 33;
  localparam int LANE_LOSS_SEQ = 40;
  localparam int CORE_RESET_SEQ = 44;
  localparam int TIMEOUT_CYCLES = 40000;

  // board phase and edge jitter of the data lane
  realtime board_phase = 700.0;
  realtime jitter = 250.0;

  // clocks and resets
  logic eclk = 1'b0;
  logic clk_core = 1'b0;
  logic [2:0] rst_link, rst_por, rst_core;
  logic clk_link;

  always #(BIT_TIME) eclk = ~eclk;
  always #6250 clk_core = ~clk_core;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link));

  // device under test behind the I/O cell layer
  logic       lane_data, lane_credit, lane_clock;
  logic [3:0] rx_bits, tx_bits;
  logic       delay_move, delay_direction, delay_loadn, delay_cflag;

  nic_io_link io (
    .eclk(eclk), .clk_link(clk_link), .rst_link(rst_link[0]),
    .lvds_data_p(lane_data), .lvds_credit_p(lane_credit), .lvds_clk_p(lane_clock),
    .rx_bits(rx_bits), .tx_bits(tx_bits),
    .delay_move(delay_move), .delay_direction(delay_direction), .delay_loadn(delay_loadn),
    .delay_cflag(delay_cflag)
  );

  logic [2:0]                       credit_hold = '0;
  logic [2:0][NUM_COUNTERS-1:0][INCREMENT_W-1:0] count_increment;
  logic [2:0]                       locked, upset;
  logic [2:0]                       fragment_valid, fragment_upset;
  logic [2:0]                       fragment_ready;
  logic [71:0]                      fragment_data;
  logic [2:0][9:0]                  fragment_level;

  // microsecond time base of the tag engine, three gray copies, taken into the link clock as in the core
  logic [11:0]      time_us = '0;
  logic [2:0][11:0] time_gray;
  logic [11:0]      arrival_time;
  logic [7:0]       arrival_check;

  always #1000000 time_us = time_us + 12'd1;
  assign time_gray = {3{time_us ^ (time_us >> 1)}};

  link_time time_base (
    .clk_link(clk_link), .rst_link(rst_link), .time_gray(time_gray),
    .arrival_time(arrival_time), .arrival_check(arrival_check)
  );

  nic_link #(.TRAIN_WINDOW(32), .SETTLE_CYCLES(8), .HUNT_LIMIT(4095)) dut (
    .clk_link(clk_link), .rst_link(rst_link), .rst_por(rst_por),
    .rx_bits(rx_bits), .credit_bits(tx_bits),
    .delay_move(delay_move), .delay_direction(delay_direction), .delay_loadn(delay_loadn),
    .credit_hold(credit_hold), .arrival_time(arrival_time), .arrival_check(arrival_check),
    .count_increment(count_increment), .locked(locked), .upset(upset),
    .clk_core(clk_core), .rst_core(rst_core),
    .fragment_valid(fragment_valid), .fragment_ready(fragment_ready),
    .fragment_data(fragment_data), .fragment_level(fragment_level), .fragment_upset(fragment_upset)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%t FAIL: %s", $realtime, message);
  endtask

  // fragments of the board
  int           fragment_length [NUM_FRAGMENTS];
  logic [31:0]  fragment_event [NUM_FRAGMENTS];
  logic [7:0]   fragment_byte [NUM_FRAGMENTS][2040];
  int           fragment_words [NUM_FRAGMENTS];
  int           sent_count [NUM_FRAGMENTS];

  function automatic logic [31:0] crc32_bytes(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ 32'(value);
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [15:0] crc16_bytes(logic [15:0] crc, logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // credit state seen by the board
  logic        credit_seen = 1'b0;
  logic [15:0] credit_expected = '0;
  logic [7:0]  credit_count = '0;
  logic [15:0] credit_freed = '0;
  logic [7:0]  credit_status = '0;
  int          credit_words = 0;
  realtime     credit_word_time = 0.0;
  int          credit_crc_errors = 0;
  int          replay_requests = 0;
  logic        replay_request = 1'b0;
  logic        board_lock = 1'b0;

  // board character source: fragments, replay markers and commas
  logic [8:0] item [$];
  int         next_seq = 0;
  int         board_limit = FIRST_PHASE;
  int         markers_sent = 0;

  function automatic int words_before(int seq);
    int total = 0;
    for (int s = 0; s < seq; s++) total += fragment_words[s];
    return total;
  endfunction

  function automatic void build_fragment(int seq);
    logic [63:0] header;
    logic [31:0] crc;
    header = {16'(seq), 16'(fragment_length[seq]), fragment_event[seq]};
    crc = 32'hFFFFFFFF;
    item.push_back({1'b1, nic_pkg::K27_7_SOF});
    for (int i = 0; i < 8; i++) begin
      item.push_back({1'b0, header[8*i +: 8]});
      crc = crc32_bytes(crc, header[8*i +: 8]);
    end
    for (int i = 0; i < fragment_length[seq]; i++) begin
      item.push_back({1'b0, fragment_byte[seq][i]});
      crc = crc32_bytes(crc, fragment_byte[seq][i]);
    end
    crc = ~crc;
    if (seq == CRC_ERROR_SEQ && sent_count[seq] == 0) crc[0] = ~crc[0];
    for (int i = 0; i < 4; i++) item.push_back({1'b0, crc[8*i +: 8]});
    item.push_back({1'b1, nic_pkg::K29_7_EOF});
    item.push_back({1'b1, nic_pkg::K28_5_COMMA});
    sent_count[seq]++;
  endfunction

  function automatic logic [8:0] board_char();
    if (item.size() == 0) begin
      if (replay_request && board_lock) begin
        replay_request = 1'b0;
        item.push_back({1'b1, nic_pkg::K28_0_REPLAY});
        item.push_back({1'b0, credit_count});
        item.push_back({1'b1, nic_pkg::K28_5_COMMA});
        next_seq = int'(credit_expected);
        markers_sent++;
      end else if (board_lock && next_seq < board_limit &&
                   words_before(next_seq + 1) - 8 * int'(credit_freed) <= nic_pkg::FRAG_FIFO_WORDS) begin
        build_fragment(next_seq);
        next_seq++;
      end else begin
        return {1'b1, nic_pkg::K28_5_COMMA};
      end
    end
    return item.pop_front();
  endfunction

  // data lane serializer with edge jitter, a dead lane stays low
  logic board_disparity = 1'b0;
  logic lane_dead = 1'b0;
  initial begin
    logic [10:0] encoded;
    logic [8:0]  value;
    realtime     boundary;
    lane_data = 1'b0;
    boundary = board_phase + 10 * BIT_TIME;
    forever begin
      // a dead lane has no edges, so time is advanced here as well
      if (boundary - BIT_TIME / 2 > $realtime) #(boundary - BIT_TIME / 2 - $realtime);
      value = board_char();
      encoded = encode_8b10b(value[7:0], value[8], board_disparity);
      board_disparity = encoded[10];
      for (int i = 0; i < 10; i++) begin
        if ((encoded[i] && !lane_dead) != lane_data) begin
          #(boundary + ($urandom_range(2000) / 1000.0 - 1.0) * jitter - $realtime);
          lane_data = encoded[i] && !lane_dead;
        end
        boundary += BIT_TIME;
      end
    end
  end

  // credit lane receiver, sampled in the middle of each bit
  logic [9:0]  credit_window = '0;
  logic        credit_aligned = 1'b0;
  int          credit_bit_count = 0;
  logic        credit_disparity = 1'b0;
  int          credit_index = -1;
  logic [7:0]  credit_byte [8];
  logic [9:0]  comma_minus, comma_plus;

  initial begin
    logic [10:0] comma;
    comma = encode_8b10b(nic_pkg::K28_5_COMMA, 1'b1, 1'b0);
    comma_minus = comma[9:0];
    comma_plus = ~comma[9:0];
  end

  task automatic credit_char(logic [9:0] code);
    logic [11:0]   result;
    decoded_char_t value;
    logic [15:0]   crc;
    result = decode_8b10b(code, credit_disparity);
    credit_disparity = result[11];
    value = result[10:0];
    if (value.code_error || value.disparity_error) begin
      credit_aligned = 1'b0;
      credit_index = -1;
    end else if (value.k) begin
      credit_index = value.data == nic_pkg::K28_2_CREDIT ? 0 : -1;
    end else if (credit_index >= 0) begin
      credit_byte[credit_index] = value.data;
      credit_index++;
      if (credit_index == 8) begin
        credit_index = -1;
        crc = 16'hFFFF;
        for (int i = 0; i < 6; i++) crc = crc16_bytes(crc, credit_byte[i]);
        if (crc != {credit_byte[7], credit_byte[6]}) begin
          credit_crc_errors++;
        end else begin
          credit_words++;
          credit_word_time = $realtime;
          if (credit_seen && credit_byte[2] != credit_count) begin
            replay_request = 1'b1;
            replay_requests++;
          end
          if (credit_byte[5][0] && !board_lock) replay_request = credit_seen;
          board_lock = credit_byte[5][0];
          credit_seen = 1'b1;
          credit_expected = {credit_byte[1], credit_byte[0]};
          credit_count = credit_byte[2];
          credit_freed = {credit_byte[4], credit_byte[3]};
          credit_status = credit_byte[5];
        end
      end
    end
  endtask

  initial begin
    #(BIT_TIME / 2);
    forever begin
      @(eclk);
      #(BIT_TIME / 2);
      credit_window = {lane_credit, credit_window[9:1]};
      if (!credit_aligned) begin
        if (credit_window == comma_minus || credit_window == comma_plus) begin
          credit_aligned = 1'b1;
          credit_bit_count = 0;
          credit_disparity = credit_window == comma_plus;
          credit_char(credit_window);
        end
      end else begin
        credit_bit_count++;
        if (credit_bit_count == 10) begin
          credit_bit_count = 0;
          credit_char(credit_window);
        end
      end
    end
  end

  // fragment FIFO reader with stalls; after a core reset the FIFO has lost its unread words, so the
  // next word must head a fragment at or after the one being read
  int received = 0;
  int word_index = 0;
  int words_read = 0;
  int words_lost = 0;
  logic reader_stall = 1'b0;
  logic resync = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core != '0) begin
      fragment_ready <= '0;
    end else begin
      fragment_ready <= {3{!reader_stall && $urandom_range(99) < 70}};
      if (fragment_valid[0] != fragment_valid[1] || fragment_valid[0] != fragment_valid[2]) begin
        fail("fragment_valid copies differ");
      end
      if (fragment_valid[0] && fragment_ready[0]) begin
        logic [63:0] data;
        int found;
        data = fragment_data[63:0];
        words_read++;
        if (fragment_data[71:64] != secded_pkg::secded64_encode(data)) fail("FIFO word check bits");
        if (resync) begin
          resync = 1'b0;
          // the header word keeps no sequence number, so the fragment is found by its event
          found = -1;
          for (int i = received; i < NUM_FRAGMENTS; i++) if (found < 0 && fragment_event[i] == data[31:0]) found = i;
          if (found < 0) begin
            fail($sformatf("first word after the core reset: %h", data));
          end else begin
            words_lost = words_before(found) - words_before(received) - word_index;
            received = found;
            word_index = 0;
          end
        end
        if (received >= NUM_FRAGMENTS) begin
          fail("word after the last fragment");
        end else if (word_index == 0) begin
          // the arrival field is checked by nic_link_arrival_tb
          if (data[63:60] != 4'd0 || data[47:0] != {16'(fragment_length[received]), fragment_event[received]}) begin
            fail($sformatf("header of fragment %0d: %h", received, data));
          end
          word_index = 1;
        end else begin
          logic [63:0] expected;
          expected = '0;
          for (int i = 0; i < 8; i++) begin
            int position;
            position = 8 * (word_index - 1) + i;
            if (position < fragment_length[received]) expected[8*i +: 8] = fragment_byte[received][position];
          end
          if (data != expected) begin
            fail($sformatf("fragment %0d word %0d: %h expected %h", received, word_index, data, expected));
          end
          word_index++;
        end
        if (received < NUM_FRAGMENTS && word_index == fragment_words[received]) begin
          word_index = 0;
          received++;
        end
      end
    end
  end

  // The copies take a decision on a character clock and apply it on the next one, which holds only
  // if characters come at least two clocks apart, every other event of the data path comes with a
  // character, and the state that a decision reads does not change before it is applied. The
  // credit lane encodes a character between two loads, which must be two clocks apart as well.
  function automatic link_state_t held_part(link_state_t value);
    value.running = 1'b0;
    value.fill = '0;
    value.slip_pending = 1'b0;
    value.tap = '0;
    value.move = 1'b0;
    value.direction = 1'b0;
    value.settle = '0;
    return value;
  endfunction

  logic        character_before = 1'b0;
  logic        credit_load_before = 1'b0;
  logic        state_before = 1'b0;
  link_state_t event_state;
  link_kept_t  event_kept;

  always @(posedge clk_link) begin
    if (rst_link != '0) begin
      character_before = 1'b0;
      credit_load_before = 1'b0;
      state_before = 1'b0;
    end else begin
      if (dut.character.valid && character_before) fail("characters on two clocks in a row");
      if ((dut.fast_tick || dut.slow_tick || dut.word_event || dut.header_event) && !dut.character.valid) begin
        fail("data path event without a character");
      end
      // the lane loads only once the pipeline has left its reset pattern
      if (dut.tx_load && !dut.tx_reset && credit_load_before) fail("credit lane loads on two clocks in a row");
      if (state_before && dut.copies.copy_a.decision.apply &&
          (held_part(dut.copies.copy_a.voted) != held_part(event_state) || dut.copies.copy_a.kept_voted != event_kept)) begin
        fail("state changed between a decision and its application");
      end
      character_before = dut.character.valid;
      credit_load_before = dut.tx_load && !dut.tx_reset;
      event_state = dut.copies.copy_a.voted;
      event_kept = dut.copies.copy_a.kept_voted;
      state_before = 1'b1;
    end
  end

  // The first eye of the board phase ends at tap 0, so training moves the delay line one bit up.
  // A jump must land inside the delay line, because a target that wraps can still find an eye.
  int jumps = 0;
  always @(posedge clk_link) begin
    if (dut.copies.copy_a.decision.apply && dut.copies.copy_a.decision.jumped_write &&
        dut.copies.copy_a.decision.jumped_value) begin
      jumps++;
      if (int'(dut.copies.copy_a.voted.target) + int'($signed(dut.copies.copy_a.decision.step)) < 0 ||
          int'(dut.copies.copy_a.voted.target) + int'($signed(dut.copies.copy_a.decision.step)) > 127) begin
        fail("jump leaves the delay line");
      end
    end
  end

  // counters of the register map, summed from the increments and restarted by a link reset
  longint counter_sum [NUM_COUNTERS];

  initial for (int i = 0; i < NUM_COUNTERS; i++) counter_sum[i] = 0;

  always @(posedge clk_link) begin
    if (rst_link != '0) begin
      for (int i = 0; i < NUM_COUNTERS; i++) counter_sum[i] = 0;
    end else begin
      if (count_increment[0] != count_increment[1] || count_increment[0] != count_increment[2]) begin
        fail("count increment copies differ");
      end
      for (int i = 0; i < NUM_COUNTERS; i++) counter_sum[i] += longint'(count_increment[0][i]);
    end
  end

  task automatic read_counter(int index, output longint value);
    @(posedge clk_link);
    #1 value = counter_sum[index];
  endtask

  initial begin
    int cycles;
    int total_words;
    int unread;
    int credit_count_before;
    logic [18:0] committed_words;
    longint             counter [NUM_COUNTERS];
    logic [15:0]        held_freed;
    int                 committed_before;
    logic [POINTER_W-1:0] published_before;
    for (int s = 0; s < NUM_FRAGMENTS; s++) begin
      // the fragment ahead of the link reset is long, so its words are still being published then
      fragment_length[s] = s == LONG_SEQ || s == RESET_SEQ - 1 ? nic_pkg::FRAG_MAX_BYTES : s == 3 ? 1 : s == 4 ? 8 :
                           s == CORE_RESET_SEQ || s == RESET_SEQ ? 96 : 1 + $urandom_range(119);
      fragment_event[s] = 32'h1000 + 32'(s);
      for (int i = 0; i < fragment_length[s]; i++) fragment_byte[s][i] = 8'($urandom);
      fragment_words[s] = 1 + (fragment_length[s] + 7) / 8;
      sent_count[s] = 0;
    end

    // Inputs change 1 ps after a clock edge, never in its time step. Verilator with --timing can
    // show a value assigned there to the monitors at that edge while the logic still sees the old
    // one, so the monitors would check the copies a clock before they leave reset.
    rst_link = '1;
    rst_por = '1;
    rst_core = '1;
    repeat (11) @(posedge clk_core);
    #1 rst_core = '0;
    @(posedge clk_link);
    #1;
    rst_por = '0;
    rst_link = '0;

    // one CRC error and its replay
    cycles = 0;
    while (received < FIRST_PHASE && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_link);
      cycles++;
    end
    $display("first phase: trained to tap %0d with %0d jumps, %0d fragments after %0d link cycles",
             dut.voted.tap, jumps, received, cycles);
    if (jumps == 0) fail("no jump of the delay line");
    repeat (200) @(posedge clk_link);
    for (int i = 0; i < NUM_COUNTERS; i++) read_counter(i, counter[i]);
    if (received < FIRST_PHASE) fail("first phase incomplete");
    if (counter[COUNT_FRAGMENTS] < longint'(FIRST_PHASE)) fail("fragment counter");
    if (counter[COUNT_CRC_ERRORS] != longint'(1)) fail("CRC error counter");
    if (counter[COUNT_REPLAYS] != longint'(1)) fail("replay counter, one CRC error must cost one replay");
    if (counter[COUNT_DISCARDS] < longint'(1)) fail("discard counter");
    if (counter[COUNT_WORDS] != longint'(words_before(int'(counter[COUNT_FRAGMENTS])))) fail("word counter");
    if (counter[COUNT_HOLD_CLOCKS] != '0) fail("hold counter");
    if (credit_count != 8'd1 || replay_requests != 1) fail("replay count after one CRC error");
    if (sent_count[CRC_ERROR_SEQ] != 2) fail($sformatf("fragment %0d sent %0d times", CRC_ERROR_SEQ, sent_count[CRC_ERROR_SEQ]));
    $display("counters: fragments %0d, discards %0d, crc errors %0d, replays %0d, character errors %0d, lock losses %0d, words %0d, hold clocks %0d",
             counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[6], counter[7]);

    board_limit = HOLD_LIMIT;

    // credit hold freezes the freed-block count while fragments flow
    @(posedge clk_core);
    #1 credit_hold = 3'b111;
    `wait_for(credit_status[1], "credit held bit");
    held_freed = credit_freed;
    repeat (3000) begin
      @(posedge clk_link);
      if (credit_status[1] && credit_freed != held_freed) fail("freed blocks moved while credit was held");
    end
    if (!credit_status[1]) fail("credit held bit");
    read_counter(COUNT_HOLD_CLOCKS, counter[COUNT_HOLD_CLOCKS]);
    if (counter[COUNT_HOLD_CLOCKS] < longint'(3000)) fail("hold clock counter");
    @(posedge clk_core);
    #1 credit_hold = 3'b000;
    `wait_for(!credit_status[1], "credit released");
    board_limit = NUM_FRAGMENTS;

    // Link reset in the middle of a fragment, while the comma after a credit word is sent. A credit
    // character cut by the reset can decode as another valid one and fail the board's CRC-16.
    `wait_for(next_seq == RESET_SEQ + 1 && item.size() > 4 && item.size() < fragment_length[RESET_SEQ] + 8 &&
              $realtime - credit_word_time < 6000.0, "middle of the fragment before the link reset");
    #1 committed_before = int'(dut.kept_voted.expected_seq);
    @(posedge clk_link);
    #1 rst_link = '1;
    published_before = dut.fifo_voted.published;
    if (published_before == dut.fifo_voted.committed) fail("no committed word left to publish at the link reset");
    repeat (20) @(posedge clk_link);
    // the copies leave reset one clock apart
    #1 rst_link = 3'b110;
    if (dut.fifo_voted.published == published_before) fail("no word published while the link was in reset");
    @(posedge clk_link);
    #1 rst_link = 3'b100;
    @(posedge clk_link);
    #1 rst_link = 3'b000;
    @(posedge clk_link);
    #1;
    if (int'(dut.kept_voted.expected_seq) != committed_before) fail("expected sequence lost in a link reset");
    cycles = 0;
    while (locked != 3'b111 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_link);
      cycles++;
    end
    $display("link reset: locked again after %0d link cycles at tap %0d", cycles, dut.voted.tap);

    // lane lost in the middle of a fragment
    `wait_for(next_seq == LANE_LOSS_SEQ + 1 && item.size() > 4 && item.size() < fragment_length[LANE_LOSS_SEQ] + 8,
              "middle of the fragment before the lane loss");
    lane_dead = 1'b1;
    repeat (3000) @(posedge clk_link);
    if (locked != 3'b000) fail("lock kept on a dead lane");
    lane_dead = 1'b0;
    cycles = 0;
    while (locked != 3'b111 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_link);
      cycles++;
    end
    $display("lane loss: locked again after %0d link cycles at tap %0d", cycles, dut.voted.tap);

    // core reset in the middle of a fragment while the reader stalls, so the FIFO holds unread
    // words, with the copies released one core clock apart; the FIFO empties, the open fragment
    // is replayed and the freed count returns every unread word to the board
    `wait_for(next_seq == CORE_RESET_SEQ - 1, "fragments before the core reset");
    reader_stall = 1'b1;
    // the fragment has 13 words, and the reset comes after its first four are in the FIFO
    `wait_for(next_seq == CORE_RESET_SEQ + 1 && item.size() > 4 && item.size() < fragment_length[CORE_RESET_SEQ] - 30,
              "middle of the fragment before the core reset");
    #1;
    unread = int'(dut.fifo_voted.committed - dut.read_pointer_voted);
    committed_words = dut.kept_voted.committed_words;
    @(posedge clk_core);
    #1;
    rst_core = '1;
    resync = 1'b1;
    repeat (4) @(posedge clk_core);
    #1 rst_core = 3'b110;
    @(posedge clk_core);
    #1 rst_core = 3'b100;
    @(posedge clk_core);
    #1 rst_core = 3'b000;
    repeat (3) @(posedge clk_core);
    #1 reader_stall = 1'b0;
    repeat (12) begin
      @(posedge clk_core);
      #1;
      if (fragment_valid != '0 || fragment_level != '0) fail("FIFO not empty after the core reset");
    end
    credit_count_before = credit_words;
    `wait_for(credit_words > credit_count_before + 1, "credit words after the core reset");
    $display("core reset: %0d unread words, freed blocks %0d for %0d committed words", unread, credit_freed,
             committed_words);
    if (unread == 0) fail("no unread words at the core reset");
    if (credit_freed < 16'(committed_words >> 3)) fail("unread words not freed by the core reset");

    cycles = 0;
    while (received < NUM_FRAGMENTS && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_link);
      cycles++;
    end
    repeat (200) @(posedge clk_link);

    total_words = words_before(NUM_FRAGMENTS);
    $display("%0d credit words, %0d markers, %0d replay requests", credit_words, markers_sent, replay_requests);
    $display("%0d FIFO words read, %0d lost in the core reset", words_read, words_lost);
    if (received != NUM_FRAGMENTS) fail($sformatf("%0d of %0d fragments received", received, NUM_FRAGMENTS));
    if (words_read != total_words - words_lost) begin
      fail($sformatf("%0d words read, %0d sent, %0d lost in the core reset", words_read, total_words, words_lost));
    end
    if (words_lost == 0) fail("no words lost in the core reset");
    if (sent_count[CORE_RESET_SEQ] < 2) fail("fragment cut by the core reset was not replayed");
    if (locked != 3'b111) fail("link not locked");
    if (upset != '0 || fragment_upset != '0) fail("voter disagreement");
    if (credit_crc_errors != 0) fail($sformatf("%0d credit words failed CRC-16", credit_crc_errors));
    if (credit_expected != 16'(NUM_FRAGMENTS)) fail($sformatf("credit expected_seq %0d", credit_expected));
    if (credit_freed != 16'(total_words / 8)) fail($sformatf("freed blocks %0d expected %0d", credit_freed, total_words / 8));
    if (credit_status != 8'h01) fail($sformatf("credit status %h", credit_status));
    for (int i = 0; i < NUM_COUNTERS; i++) read_counter(i, counter[i]);
    if (counter[COUNT_LOCK_LOSSES] < longint'(1)) fail("lock loss counter");
    if (counter[COUNT_DISCARDS] < longint'(1) || counter[COUNT_REPLAYS] < longint'(1)) fail("no discard for the fragment cut by the lane loss");
    if (sent_count[LANE_LOSS_SEQ] < 2) fail("fragment cut by the lane loss was not replayed");
    $display("counters since the link reset: fragments %0d, discards %0d, crc errors %0d, replays %0d, character errors %0d, lock losses %0d, words %0d, hold clocks %0d",
             counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[6], counter[7]);

    if (errors == 0) $display("PASS nic_link_tb");
    else $display("FAIL nic_link_tb: %0d errors", errors);
    $finish;
  end

endmodule
