`timescale 1ps / 1fs

module nic_link_arrival_tb;
  import link_pkg::*;

  localparam realtime BIT_TIME = 1666.667;
  localparam realtime LINK_PERIOD = 4 * BIT_TIME;
  localparam int NUM_FRAGMENTS = 40;
  localparam int CRC_SEQ = 5;
  localparam int DELIMITER_SEQ = 11;
  localparam int LENGTH_SEQ = 17;
  localparam int ORDER_SEQ = 23;
  localparam int LONG_SEQ = 29;
  localparam int TIMEOUT_CYCLES = 200000;

  // The time base steps every 8 tag clocks (89 ns), far faster than the 1 us of the tag engine, so a
  // stamp taken at the start delimiter, at the header or when the FIFO publishes the words is several
  // steps off. The count starts where the 12-bit field wraps in the middle of the traffic.
  localparam int TIME_STEP = 8;
  localparam int TIME_START = 2500;

  // The commit comes on the character after K29.7, so it cannot come before that character has
  // arrived (t_follow). The window allows 6 link clocks before it for the tag clock Gray register and a
  // synchronizer of up to three stages with its vote, and 20 link clocks after it for the gearbox,
  // the decoder, the class register, the two steps of the copies and the FIFO write.
  localparam realtime LAG_BEFORE = 6 * LINK_PERIOD;
  localparam realtime LAG_AFTER = 20 * LINK_PERIOD;

  realtime board_phase = 700.0;
  realtime jitter = 250.0;

  // clocks and resets
  logic eclk = 1'b0;
  logic clk_core = 1'b0;
  logic clk_tag = 1'b0;
  logic [2:0] rst_link, rst_por, rst_core;
  logic clk_link;

  always #(BIT_TIME) eclk = ~eclk;
  always #6250 clk_core = ~clk_core;
  always #5556 clk_tag = ~clk_tag;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link));

  // time base of the tag engine, a counting Gray code in the tag clock
  int            time_count = TIME_START;
  int            time_divider = 0;
  realtime       time_change [$];
  logic [2:0][nic_pkg::TIME_W-1:0] time_gray;

  function automatic logic [nic_pkg::TIME_W-1:0] gray_of(int count);
    logic [nic_pkg::TIME_W-1:0] binary;
    binary = nic_pkg::TIME_W'(count);
    return binary ^ (binary >> 1);
  endfunction

  initial begin
    time_change.push_back(0.0);
    time_gray = {3{gray_of(TIME_START)}};
  end

  always @(posedge clk_tag) begin
    time_divider = time_divider + 1;
    if (time_divider == TIME_STEP) begin
      time_divider = 0;
      time_count = time_count + 1;
      time_change.push_back($realtime);
      time_gray <= {3{gray_of(time_count)}};
    end
  end

  // count of the time base at a given time, from the record of its steps
  function automatic int count_at(realtime when);
    int low, high;
    low = 0;
    high = time_change.size() - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (time_change[middle] <= when) low = middle;
      else high = middle - 1;
    end
    return TIME_START + low;
  endfunction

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

  // the time crosses into the link clock once a side
  logic [11:0] arrival_time;
  logic [7:0]  arrival_check;

`ifndef LINK_WITHOUT_TIME_BASE
  link_time time_base (
    .clk_link(clk_link), .rst_link(rst_link), .time_gray(time_gray),
    .arrival_time(arrival_time), .arrival_check(arrival_check)
  );
`endif

  // LINK_WITHOUT_TIME_BASE builds against a link that has no time base input
  nic_link #(.TRAIN_WINDOW(32), .SETTLE_CYCLES(8), .HUNT_LIMIT(4095)) dut (
    .clk_link(clk_link), .rst_link(rst_link), .rst_por(rst_por),
    .rx_bits(rx_bits), .credit_bits(tx_bits),
    .delay_move(delay_move), .delay_direction(delay_direction), .delay_loadn(delay_loadn),
    .credit_hold(credit_hold), .count_increment(count_increment), .locked(locked), .upset(upset),
`ifndef LINK_WITHOUT_TIME_BASE
    .arrival_time(arrival_time), .arrival_check(arrival_check),
`endif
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

  // every fragment sent, with the time its last character left the board
  int           attempt_seq [$];
  bit           attempt_good [$];
  realtime      attempt_end [$];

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
  int          credit_words = 0;
  int          replay_requests = 0;
  logic        replay_request = 1'b0;
  logic        board_lock = 1'b0;

  // board character source, each character with the attempt whose last character it is
  logic [8:0] item [$];
  int         item_attempt [$];
  int         next_seq = 0;
  int         markers_sent = 0;
  int         bogus_sent = 0;

  function automatic int words_before(int seq);
    int total = 0;
    for (int s = 0; s < seq; s++) total += fragment_words[s];
    return total;
  endfunction

  function automatic void push_char(logic k, logic [7:0] value, int attempt = -1);
    item.push_back({k, value});
    item_attempt.push_back(attempt);
  endfunction

  // one attempt of a fragment, broken in the way its sequence number selects on its first sending
  function automatic void build_attempt(int seq, logic [15:0] wire_seq, logic [31:0] event_number, bit first);
    logic [63:0] header;
    logic [31:0] crc;
    logic [15:0] length;
    bit          good;
    int          attempt;
    good = !(first && (seq == CRC_SEQ || seq == DELIMITER_SEQ || seq == LENGTH_SEQ)) && int'(wire_seq) == seq;
    length = first && seq == LENGTH_SEQ ? 16'd0 : 16'(fragment_length[seq]);
    attempt = attempt_seq.size();
    attempt_seq.push_back(good ? seq : -1);
    attempt_good.push_back(good);
    attempt_end.push_back(0.0);
    header = {wire_seq, length, event_number};
    crc = 32'hFFFFFFFF;
    push_char(1'b1, nic_pkg::K27_7_SOF);
    for (int i = 0; i < 8; i++) begin
      push_char(1'b0, header[8*i +: 8]);
      crc = crc32_bytes(crc, header[8*i +: 8]);
    end
    for (int i = 0; i < fragment_length[seq]; i++) begin
      logic [7:0] value;
      value = fragment_byte[seq][i];
      crc = crc32_bytes(crc, value);
      if (first && seq == CRC_SEQ && i == fragment_length[seq] / 2) value = value ^ 8'h10;
      push_char(1'b0, value);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) push_char(1'b0, crc[8*i +: 8]);
    if (first && seq == DELIMITER_SEQ) push_char(1'b1, nic_pkg::K28_5_COMMA, attempt);
    else push_char(1'b1, nic_pkg::K29_7_EOF, attempt);
    push_char(1'b1, nic_pkg::K28_5_COMMA);
  endfunction

  function automatic void build_fragment(int seq);
    bit first;
    first = sent_count[seq] == 0;
    // a well-formed fragment out of sequence, with an event number of its own, goes first
    if (first && seq == ORDER_SEQ) begin
      build_attempt(seq, 16'(seq + 7), 32'hDEAD0000 + 32'(bogus_sent), 1'b0);
      bogus_sent++;
    end
    build_attempt(seq, 16'(seq), fragment_event[seq], first);
    sent_count[seq]++;
  endfunction

  int char_attempt = -1;

  function automatic logic [8:0] board_char();
    char_attempt = -1;
    if (item.size() == 0) begin
      if (replay_request && board_lock) begin
        replay_request = 1'b0;
        push_char(1'b1, nic_pkg::K28_0_REPLAY);
        push_char(1'b0, credit_count);
        push_char(1'b1, nic_pkg::K28_5_COMMA);
        next_seq = int'(credit_expected);
        markers_sent++;
      end else if (board_lock && next_seq < NUM_FRAGMENTS &&
                   words_before(next_seq + 1) - 8 * int'(credit_freed) <= nic_pkg::FRAG_FIFO_WORDS) begin
        build_fragment(next_seq);
        next_seq++;
      end else begin
        return {1'b1, nic_pkg::K28_5_COMMA};
      end
    end
    char_attempt = item_attempt.pop_front();
    return item.pop_front();
  endfunction

  // data lane serializer with edge jitter
  logic board_disparity = 1'b0;
  initial begin
    logic [10:0] encoded;
    logic [8:0]  value;
    realtime     boundary;
    int          attempt;
    lane_data = 1'b0;
    boundary = board_phase + 10 * BIT_TIME;
    forever begin
      if (boundary - BIT_TIME / 2 > $realtime) #(boundary - BIT_TIME / 2 - $realtime);
      value = board_char();
      attempt = char_attempt;
      encoded = encode_8b10b(value[7:0], value[8], board_disparity);
      board_disparity = encoded[10];
      for (int i = 0; i < 10; i++) begin
        if (encoded[i] != lane_data) begin
          #(boundary + ($urandom_range(2000) / 1000.0 - 1.0) * jitter - $realtime);
          lane_data = encoded[i];
        end
        boundary += BIT_TIME;
      end
      if (attempt >= 0) attempt_end[attempt] = boundary;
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
        if (crc == {credit_byte[7], credit_byte[6]}) begin
          credit_words++;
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

  // the arrival field of a header read now, against the time base around the commit of the last
  // attempt of its fragment that has ended
  int arrival_checked = 0;
  int before_wrap = 0, after_wrap = 0;
  int offset_low = 1000, offset_high = -1000;

  task automatic check_arrival(int seq, logic [11:0] arrival);
    int      attempt, low, high, follow, offset;
    realtime follow_end;
    bit      in_window;
    attempt = -1;
    for (int i = attempt_seq.size() - 1; i >= 0 && attempt < 0; i--) begin
      if (attempt_seq[i] == seq && attempt_end[i] != 0.0 && attempt_end[i] <= $realtime) attempt = i;
    end
    if (attempt < 0) begin
      fail($sformatf("header of fragment %0d read before any good attempt of it ended", seq));
      return;
    end
    follow_end = attempt_end[attempt] + 10 * BIT_TIME;
    low = count_at(follow_end - LAG_BEFORE);
    high = count_at(follow_end + LAG_AFTER);
    follow = count_at(follow_end);
    in_window = 1'b0;
    for (int count = low; count <= high; count++) if (12'(count) == arrival) in_window = 1'b1;
    offset = int'($signed(12'(arrival - 12'(follow))));
    if (offset < offset_low) offset_low = offset;
    if (offset > offset_high) offset_high = offset;
    if (!in_window) begin
      fail($sformatf("fragment %0d arrival %0d, time base %0d to %0d around its commit (%0d steps off)",
                     seq, arrival, low % 4096, high % 4096, offset));
    end
    if (follow < 4096) before_wrap++;
    else after_wrap++;
    arrival_checked++;
  endtask

  // fragment FIFO reader with stalls, and pauses of 5 us in which headers wait in the FIFO long
  // after their commit
  int received = 0;
  int word_index = 0;
  int words_read = 0;
  logic reader_pause = 1'b0;

  initial forever begin
    #15us reader_pause = 1'b1;
    #5us reader_pause = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core != '0) begin
      fragment_ready <= '0;
    end else begin
      fragment_ready <= {3{!reader_pause && $urandom_range(99) < 70}};
      if (fragment_valid[0] && fragment_ready[0]) begin
        logic [63:0] data;
        data = fragment_data[63:0];
        words_read++;
        if (fragment_data[71:64] != secded_pkg::secded64_encode(data)) fail("FIFO word check bits");
        if (received >= NUM_FRAGMENTS) begin
          fail($sformatf("word after the last fragment: %h", data));
        end else if (word_index == 0) begin
          if (data[31:16] == 16'hDEAD) fail($sformatf("fragment sent out of sequence is visible: %h", data));
          if (data[31:0] != fragment_event[received] || int'(data[47:32]) != fragment_length[received])
            fail($sformatf("header of fragment %0d: event %h length %0d, expected %h and %0d", received,
                           data[31:0], data[47:32], fragment_event[received], fragment_length[received]));
          if (data[63:60] != 4'd0) fail($sformatf("header of fragment %0d: bits 63:60 are %h", received, data[63:60]));
          check_arrival(received, data[59:48]);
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

  // counters from the increments
  longint counter_sum [NUM_COUNTERS];
  initial for (int i = 0; i < NUM_COUNTERS; i++) counter_sum[i] = 0;
  always @(posedge clk_link) begin
    if (rst_link == '0) for (int i = 0; i < NUM_COUNTERS; i++) counter_sum[i] += longint'(count_increment[0][i]);
  end

  initial begin
    int cycles;
    for (int s = 0; s < NUM_FRAGMENTS; s++) begin
      fragment_length[s] = s == LONG_SEQ ? nic_pkg::FRAG_MAX_BYTES : s == 3 ? 1 : s == 4 ? 8 : 1 + $urandom_range(199);
      fragment_event[s] = 32'h2000 + 32'(s * 3);
      for (int i = 0; i < fragment_length[s]; i++) fragment_byte[s][i] = 8'($urandom);
      fragment_words[s] = 1 + (fragment_length[s] + 7) / 8;
      sent_count[s] = 0;
    end

    rst_link = '1;
    rst_por = '1;
    rst_core = '1;
    repeat (10) @(posedge clk_core);
    @(posedge clk_core) rst_core <= '0;
    @(posedge clk_link);
    rst_por <= '0;
    rst_link <= '0;

    cycles = 0;
    while (received < NUM_FRAGMENTS && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_link);
      cycles++;
    end
    repeat (400) @(posedge clk_link);

    $display("%0d fragments read in %0d link cycles, %0d attempts, %0d markers, %0d replay requests",
             received, cycles, attempt_seq.size(), markers_sent, replay_requests);
    $display("arrival checked on %0d headers, %0d before and %0d after the wrap, offsets %0d to %0d steps of %0d tag clocks",
             arrival_checked, before_wrap, after_wrap, offset_low, offset_high, TIME_STEP);
    $display("counters: fragments %0d, discards %0d, crc errors %0d, replays %0d",
             counter_sum[COUNT_FRAGMENTS], counter_sum[COUNT_DISCARDS], counter_sum[COUNT_CRC_ERRORS],
             counter_sum[COUNT_REPLAYS]);
    if (received != NUM_FRAGMENTS) fail($sformatf("%0d of %0d fragments read", received, NUM_FRAGMENTS));
    if (words_read != words_before(NUM_FRAGMENTS)) fail($sformatf("%0d words read, %0d committed", words_read, words_before(NUM_FRAGMENTS)));
    if (arrival_checked != NUM_FRAGMENTS) fail("arrival not checked on every fragment");
    if (before_wrap == 0 || after_wrap == 0) fail("no commits on both sides of the wrap of the time base");
    if (bogus_sent != 1) fail("the fragment out of sequence was not sent");
    for (int s = 0; s < NUM_FRAGMENTS; s++) begin
      if ((s == CRC_SEQ || s == DELIMITER_SEQ || s == LENGTH_SEQ || s == ORDER_SEQ) && sent_count[s] < 2)
        fail($sformatf("fragment %0d was not replayed after its discard", s));
    end
    if (counter_sum[COUNT_DISCARDS] < 4 || counter_sum[COUNT_CRC_ERRORS] < 1 || counter_sum[COUNT_REPLAYS] < 4)
      fail("fewer discards, CRC errors or replays than planted");
    if (counter_sum[COUNT_FRAGMENTS] != longint'(NUM_FRAGMENTS)) fail("fragment counter");
    if (upset != '0 || fragment_upset != '0) fail("voter disagreement");

    if (errors == 0) $display("PASS nic_link_arrival_tb");
    else $display("FAIL nic_link_arrival_tb: %0d errors", errors);
    $finish;
  end

endmodule
