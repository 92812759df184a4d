`timescale 1ps / 1fs

module nic_link_credit_tb;
  import link_pkg::*;

  localparam realtime BIT_TIME = 1666.667;
  localparam realtime MICROSECOND = 1000000.0;
  localparam int WORD_CLOCKS = 25;
  localparam int WORD_BITS = 100;
  localparam int CLASSES = 10;
  localparam int FRAGMENT_WINDOW = 6;
  localparam int MIN_COMMITS = 4;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int SHOWN_FAILURES = 20;

  // The board is clocked by the forwarded clock, so its characters keep one phase against the link
  // clock and a commit can reach only 10 of the 25 clocks of a credit word. The board therefore moves
  // its lane by whole bits between groups of fragments, and the link trains again each time.
`ifdef QUICK
  localparam int ALIGNMENTS = 3;
  localparam int SHIFT_BITS = 4;
  localparam int COMMITS_PER_CLASS = 5;
  localparam int SHORT_PERCENT = 30;
  localparam realtime READ_WAIT_MIN = 0.5 * MICROSECOND;
  localparam realtime READ_WAIT_MAX = 2.0 * MICROSECOND;
`else
  localparam int ALIGNMENTS = 10;
  localparam int SHIFT_BITS = 2;
  localparam int COMMITS_PER_CLASS = 8;
  localparam int SHORT_PERCENT = 0;
  localparam realtime READ_WAIT_MIN = 1.0 * MICROSECOND;
  localparam realtime READ_WAIT_MAX = 3.0 * MICROSECOND;
`endif
  localparam int NUM_FRAGMENTS = ALIGNMENTS * CLASSES * COMMITS_PER_CLASS;

  // the word that the memory output stage holds for the reader
  localparam int READ_STAGES = 1;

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

  // check tally
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOWN_FAILURES) $display("%0.3f us FAIL: %s", $realtime / MICROSECOND, message);
    end
  endtask

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ 32'(value);
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // fragments of the board, with words_end counting words from power-on up to and including each
  int          fragment_length [NUM_FRAGMENTS];
  int          words_end [NUM_FRAGMENTS];
  int          sent_count [NUM_FRAGMENTS];

  function automatic logic [31:0] event_of(int seq);
    return 32'h5A000000 + 32'(seq);
  endfunction

  function automatic logic [7:0] payload_byte(int seq, int position);
    logic [31:0] mix;
    mix = 32'(seq) * 32'h9E3779B1 + 32'(position) * 32'h85EBCA77;
    return mix[23:16] ^ mix[7:0];
  endfunction

  function automatic int words_before(int seq);
    return seq == 0 ? 0 : words_end[seq - 1];
  endfunction

  // credit state seen by the board
  logic        credit_seen = 1'b0;
  logic [15:0] credit_expected = '0;
  logic [7:0]  credit_count = '0;
  logic [15:0] credit_freed = '0;
  logic [7:0]  credit_status = '0;
  logic        board_lock = 1'b0;
  logic        replay_request = 1'b0;
  int          markers_sent = 0;

  // the credit rule of the LVDS link, from the last credit word
  function automatic bit credit_allows(int seq);
    int covered, uncovered;
    covered = 8 * int'(credit_freed);
    if (words_end[seq] > covered + nic_pkg::FRAG_FIFO_WORDS) return 1'b0;
    uncovered = 0;
    for (int s = seq - 1; s >= 0 && words_end[s] > covered; s--) uncovered++;
    return uncovered < FRAGMENT_WINDOW;
  endfunction

  // board character source
  logic [8:0] item [$];
  int         next_seq = 0;
  int         board_quota = 0;
  logic       board_pause = 1'b0;
  int         board_index = -1;
  int         gap_left = -1;
  int         class_sent [CLASSES];
  int         shift_pending = 0;

  function automatic void build_fragment(int seq);
    logic [63:0] header;
    logic [31:0] crc;
    header = {16'(seq), 16'(fragment_length[seq]), event_of(seq)};
    crc = 32'hFFFFFFFF;
    item.push_back({1'b1, nic_pkg::K27_7_SOF});
    for (int i = 0; i < 8; i++) begin
      item.push_back({1'b0, header[8*i +: 8]});
      crc = crc32_byte(crc, header[8*i +: 8]);
    end
    for (int i = 0; i < fragment_length[seq]; i++) begin
      item.push_back({1'b0, payload_byte(seq, i)});
      crc = crc32_byte(crc, payload_byte(seq, i));
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) item.push_back({1'b0, crc[8*i +: 8]});
    item.push_back({1'b1, nic_pkg::K29_7_EOF});
    item.push_back({1'b1, nic_pkg::K28_5_COMMA});
    sent_count[seq]++;
  endfunction

  // The commit comes on the character after K29.7, which is character len + 14 of the fragment, and a
  // credit word is 10 characters, so the gap picks the character of the credit word that the commit
  // lands on. The least used one is taken, and now and then whole credit words are added to the gap.
  function automatic int steer_gap(int seq);
    int landing, chosen, lowest, ties;
    landing = (board_index + fragment_length[seq] + 14) % CLASSES;
    lowest = class_sent[0];
    for (int c = 1; c < CLASSES; c++) if (class_sent[c] < lowest) lowest = class_sent[c];
    chosen = 0;
    ties = 0;
    for (int c = 0; c < CLASSES; c++) begin
      if (class_sent[c] == lowest) begin
        ties++;
        if ($urandom_range(ties - 1) == 0) chosen = c;
      end
    end
    class_sent[chosen]++;
    return (chosen - landing + CLASSES) % CLASSES + ($urandom_range(3) == 0 ? CLASSES * $urandom_range(1, 3) : 0);
  endfunction

  function automatic logic [8:0] board_char();
    board_index++;
    if (item.size() == 0) begin
      if (replay_request && board_lock) begin
        replay_request = 1'b0;
        item.push_back({1'b1, nic_pkg::K28_0_REPLAY});
        item.push_back({1'b0, credit_count});
        item.push_back({1'b1, nic_pkg::K28_5_COMMA});
        next_seq = int'(credit_expected);
        gap_left = -1;
        markers_sent++;
      end else if (gap_left > 0) begin
        gap_left--;
        return {1'b1, nic_pkg::K28_5_COMMA};
      end else if (board_lock && !board_pause && next_seq < board_quota && credit_allows(next_seq)) begin
        if (gap_left < 0) gap_left = steer_gap(next_seq);
        if (gap_left > 0) begin
          gap_left--;
          return {1'b1, nic_pkg::K28_5_COMMA};
        end
        gap_left = -1;
        build_fragment(next_seq);
        next_seq++;
      end else begin
        return {1'b1, nic_pkg::K28_5_COMMA};
      end
    end
    return item.pop_front();
  endfunction

  // data lane serializer with edge jitter; a pending shift delays the lane by whole bits
  logic board_disparity = 1'b0;
  initial begin
    logic [10:0] encoded;
    logic [8:0]  value;
    realtime     boundary;
    lane_data = 1'b0;
    boundary = board_phase + 10 * BIT_TIME;
    forever begin
      if (boundary - BIT_TIME / 2 > $realtime) #(boundary - BIT_TIME / 2 - $realtime);
      if (shift_pending != 0) begin
        boundary += shift_pending * BIT_TIME;
        shift_pending = 0;
      end
      value = board_char();
      encoded = encode_8b10b(value[7:0], value[8], board_disparity);
      board_disparity = encoded[10];
      for (int i = 0; i < 10; i++) begin
        if (encoded[i] != lane_data) begin
          #(boundary + ($urandom_range(2000) / 1000.0 - 1.0) * jitter - $realtime);
          lane_data = encoded[i];
        end
        boundary += BIT_TIME;
      end
    end
  end

  // link clock count, commits and their phase against the last K28.2 seen on the credit lane
  int cycle = 0;
  int word_start_cycle = -1;
  int commit_count = 0;
  int commit_cycle [$];
  realtime commit_time [$];
  int commits_at [WORD_CLOCKS];
  int alignment_commits_at [WORD_CLOCKS];
  event commit_seen;

  always @(posedge clk_link) begin
    cycle++;
    if (count_increment[0][COUNT_FRAGMENTS]) begin
      commit_count++;
      commit_cycle.push_back(cycle);
      if (commit_cycle.size() > 4) commit_cycle.delete(0);
      commit_time.push_back($realtime);
      if (word_start_cycle >= 0) begin
        commits_at[(cycle - word_start_cycle) % WORD_CLOCKS]++;
        alignment_commits_at[(cycle - word_start_cycle) % WORD_CLOCKS]++;
      end
      -> commit_seen;
    end
  end

  // fragment FIFO reader, which leaves each header at the head for a random wait before reading on
  realtime read_time [$];
  int      received = 0;
  int      word_index = 0;
  int      read_words = 0;
  realtime head_release = -1.0;

  // reads or commits up to a given time, from their records
  function automatic int count_until(bit commits, realtime when);
    int low, high;
    low = 0;
    high = commits ? commit_time.size() : read_time.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if ((commits ? commit_time[middle] : read_time[middle]) <= when) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core != '0) begin
      fragment_ready <= '0;
    end else begin
      if (fragment_valid[0] && fragment_ready[0]) begin
        logic [63:0] data;
        data = fragment_data[63:0];
        read_words++;
        read_time.push_back($realtime);
        if (fragment_data[71:64] != secded_pkg::secded64_encode(data)) check(1'b0, "FIFO word check bits");
        if (received >= NUM_FRAGMENTS) begin
          check(1'b0, "word after the last fragment");
        end else if (word_index == 0) begin
          check(data[63:60] == 4'd0 && data[47:0] == {16'(fragment_length[received]), event_of(received)},
                $sformatf("header of fragment %0d: %h", received, data));
          word_index = 1;
        end else begin
          logic [63:0] expected;
          expected = '0;
          for (int i = 0; i < 8; i++) begin
            int position;
            position = 8 * (word_index - 1) + i;
            if (position < fragment_length[received]) expected[8*i +: 8] = payload_byte(received, position);
          end
          if (data != expected) check(1'b0, $sformatf("fragment %0d word %0d: %h expected %h", received, word_index, data, expected));
          word_index++;
        end
        if (received < NUM_FRAGMENTS && word_index == words_end[received] - words_before(received)) begin
          word_index = 0;
          received++;
          head_release = -1.0;
        end
      end
      if (word_index == 0 && fragment_valid[0] && head_release < 0.0) begin
        head_release = $realtime + READ_WAIT_MIN + $urandom_range(1000) / 1000.0 * (READ_WAIT_MAX - READ_WAIT_MIN);
      end
      fragment_ready <= {3{(word_index != 0 || (head_release >= 0.0 && $realtime >= head_release)) &&
                           $urandom_range(99) < 80}};
    end
  end

  // credit lane as a board decodes it, from a table of every code the encoder gives
  logic [10:0] code_table [0:2047];

  function automatic logic [7:0] control_value(int index);
    if (index < 8) return {3'(index), 5'd28};
    case (index)
      8: return 8'hF7;
      9: return 8'hFB;
      10: return 8'hFD;
      default: return 8'hFE;
    endcase
  endfunction

  logic [9:0] comma_minus, comma_plus;

  initial begin
    logic [10:0] encoded;
    for (int code = 0; code < 2048; code++) code_table[code] = '0;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int value = 0; value < 256; value++) begin
        encoded = encode_8b10b(8'(value), 1'b0, disparity[0]);
        code_table[{disparity[0], encoded[9:0]}] = {1'b1, encoded[10], 1'b0, 8'(value)};
      end
      for (int index = 0; index < 12; index++) begin
        encoded = encode_8b10b(control_value(index), 1'b1, disparity[0]);
        code_table[{disparity[0], encoded[9:0]}] = {1'b1, encoded[10], 1'b1, control_value(index)};
      end
    end
    encoded = encode_8b10b(nic_pkg::K28_5_COMMA, 1'b1, 1'b0);
    comma_minus = encoded[9:0];
    comma_plus = ~encoded[9:0];
  end

  // credit words and their checks
  int          credit_words = 0;
  int          held_words = 0;
  int          credit_crc_errors = 0;
  int          lane_errors = 0;
  int          misplaced = 0;
  int          credit_failed = 0;
  logic [15:0] freed_before = '0;
  logic        word_before = 1'b0;
  realtime     word_start_time = 0.0;
  int          word_start_bit = -1;
  int          word_phase = -1;
  int          words_after [WORD_CLOCKS];
  int          failed_after [WORD_CLOCKS];
  int          most_ahead = 0;
  int          most_back = 0;
  int          most_staged = 0;

  // true when value lies ahead of reference in the modulo 65,536 order
  function automatic bit ahead(logic [15:0] value, logic [15:0] reference);
    logic [15:0] difference;
    difference = value - reference;
    return difference != 16'd0 && difference < 16'h8000;
  endfunction

  // The snapshot of a credit word is latched at its K28.2, so no word read after the first bit of
  // the K28.2 on the pin can be in its count. Reads cross into the link clock with a delay, which only
  // lowers the count. The count covers the words that have left the FIFO memory, and the memory output
  // stage fetches one word ahead of the reader, but never a word that is not committed.
  task automatic credit_word(logic [7:0][7:0] bytes);
    logic [15:0] freed, bound;
    logic [7:0]  status;
    int          read_bound, committed, limit, failed_before;
    string       context_text, offsets;
    freed = {bytes[4], bytes[3]};
    status = bytes[5];
    read_bound = count_until(1'b0, word_start_time);
    committed = count_until(1'b1, word_start_time);
    committed = committed == 0 ? 0 : words_end[committed - 1];
    limit = read_bound + READ_STAGES < committed ? read_bound + READ_STAGES : committed;
    bound = 16'(limit / 8);
    if (8 * int'(freed) - read_bound > most_staged) most_staged = 8 * int'(freed) - read_bound;
    failed_before = failed;
    credit_words++;
    if (status[1]) held_words++;

    word_phase = -1;
    offsets = "";
    foreach (commit_cycle[i]) begin
      if (word_start_cycle - commit_cycle[i] >= 0 && word_start_cycle - commit_cycle[i] < 2 * WORD_CLOCKS) begin
        offsets = {offsets, $sformatf(" %0d", word_start_cycle - commit_cycle[i])};
        word_phase = ((commit_cycle[i] - word_start_cycle) % WORD_CLOCKS + WORD_CLOCKS) % WORD_CLOCKS;
      end
    end
    context_text = $sformatf("word %0d, status %h, %0d words committed and %0d read at its K28.2, %0d read now, commits%s link clocks before it",
                             credit_words, status, committed, read_bound, read_words, offsets);

    check(status[7:2] == 6'd0, $sformatf("status bits 7:2 set, %s", context_text));
    check(!ahead(freed, bound), $sformatf("freed_blocks %0d ahead of %0d words / 8 = %0d, %s",
                                          freed, limit, bound, context_text));
    if (ahead(freed, bound) && int'(16'(freed - bound)) > most_ahead) most_ahead = int'(16'(freed - bound));
    if (word_before) begin
      check(!ahead(freed_before, freed), $sformatf("freed_blocks %0d after %0d, %s", freed, freed_before, context_text));
      if (ahead(freed_before, freed) && int'(16'(freed_before - freed)) > most_back) most_back = int'(16'(freed_before - freed));
      if (status[1]) begin
        check(freed == freed_before, $sformatf("freed_blocks %0d with credit held, %0d sent last, %s",
                                               freed, freed_before, context_text));
      end
    end

    if (failed != failed_before) credit_failed++;
    if (word_phase >= 0) begin
      words_after[word_phase]++;
      failed_after[word_phase] += failed - failed_before;
    end
    freed_before = freed;
    word_before = 1'b1;

    // board view
    if (credit_seen && bytes[2] != credit_count) replay_request = 1'b1;
    if (status[0] && !board_lock) replay_request = credit_seen;
    board_lock = status[0];
    credit_seen = 1'b1;
    credit_expected = {bytes[1], bytes[0]};
    credit_count = bytes[2];
    credit_freed = freed;
    credit_status = status;
  endtask

  // A board aligns on the first comma and realigns on a comma off its boundary. Every character must
  // decode, and a credit word is K28.2, 8 data bytes and K28.5, every 10 characters.
  initial begin
    logic [9:0]  window;
    logic        disparity;
    int          bit_count, boundary, index;
    logic [7:0][7:0] bytes;
    logic [10:0] entry;
    logic [15:0] crc;
    window = '0;
    disparity = 1'b0;
    bit_count = 0;
    boundary = -1;
    index = -1;
    #(BIT_TIME / 2);
    forever begin
      @(eclk);
      #(BIT_TIME / 2);
      window = {lane_credit, window[9:1]};
      bit_count++;
      if ((window == comma_minus || window == comma_plus) && (boundary < 0 || (bit_count - boundary) % 10 != 0)) begin
        if (boundary >= 0) misplaced++;
        boundary = bit_count;
        disparity = window == comma_plus;
        index = -1;
      end
      if (boundary >= 0 && (bit_count - boundary) % 10 == 0) begin
        entry = code_table[{disparity, window}];
        if (entry[10] !== 1'b1) begin
          lane_errors++;
          index = -1;
        end else begin
          disparity = entry[9];
          if (entry[8] && entry[7:0] == nic_pkg::K28_2_CREDIT) begin
            if (index >= 0) misplaced++;
            if (word_start_bit >= 0) begin
              check(bit_count - word_start_bit == WORD_BITS,
                    $sformatf("K28.2 %0d bits after the one before", bit_count - word_start_bit));
            end
            word_start_bit = bit_count;
            word_start_cycle = cycle;
            word_start_time = $realtime - 9.5 * BIT_TIME;
            index = 0;
          end else if (entry[8]) begin
            if (entry[7:0] != nic_pkg::K28_5_COMMA || (index >= 0 && index < 8)) misplaced++;
            if (index == 8) begin
              crc = 16'hFFFF;
              for (int i = 0; i < 6; i++) crc = crc16_byte(crc, bytes[i]);
              if (crc == {bytes[7], bytes[6]}) credit_word(bytes);
              else credit_crc_errors++;
            end
            index = -1;
          end else if (index >= 0 && index < 8) begin
            bytes[index] = entry[7:0];
            index++;
          end else begin
            misplaced++;
          end
        end
      end
    end
  end

  // credit hold, raised at random times and right after commits
  logic    traffic = 1'b0;
  logic    hold_idle = 1'b1;
  int      hold_pulses = 0;
  int      hold_long = 0;
  int      hold_after_commit = 0;

  initial begin
    realtime length;
    int      held_at_start;
    wait (traffic);
    while (traffic) begin
      if ($urandom_range(1) == 0) begin
        #(2.0 * MICROSECOND + $urandom_range(6000) * 1000.0);
      end else begin
        @(commit_seen);
        repeat ($urandom_range(30)) @(posedge clk_link);
        hold_after_commit++;
      end
      if (traffic) begin
        hold_idle = 1'b0;
        @(posedge clk_core);
        #1 credit_hold = 3'b111;
        held_at_start = held_words;
        hold_pulses++;
        length = 0.2 * MICROSECOND + $urandom_range(2300) * 1000.0;
        #(length);
        @(posedge clk_core);
        #1 credit_hold = 3'b000;
        // 1 us leaves a wide margin over the crossing and one credit word
        if (length >= MICROSECOND) begin
          hold_long++;
          check(held_words > held_at_start, $sformatf("no credit word with credit held in a hold of %0.2f us",
                                                      length / MICROSECOND));
        end
        #(MICROSECOND);
        check(!credit_status[1], "credit held 1 us after the hold fell");
        hold_idle = 1'b1;
      end
    end
  end

  int alignment = 0;

  initial begin
    int cycles, lock_cycles, phases, words_total;
    string list;
    realtime start_time;
    for (int s = 0; s < NUM_FRAGMENTS; s++) begin
      fragment_length[s] = $urandom_range(99) < SHORT_PERCENT ? $urandom_range(1, 48) : $urandom_range(1, 400);
      words_end[s] = words_before(s) + 1 + (fragment_length[s] + 7) / 8;
      sent_count[s] = 0;
    end
    for (int p = 0; p < WORD_CLOCKS; p++) begin
      commits_at[p] = 0;
      words_after[p] = 0;
      failed_after[p] = 0;
    end

    rst_link = '1;
    rst_por = '1;
    rst_core = '1;
    repeat (11) @(posedge clk_core);
    #1 rst_core = '0;
    @(posedge clk_link);
    #1;
    rst_por = '0;
    rst_link = '0;
    traffic = 1'b1;

    for (alignment = 0; alignment < ALIGNMENTS; alignment++) begin
      start_time = $realtime;
      if (alignment > 0) begin
        // every fragment sent is committed before the lane moves
        board_pause = 1'b1;
        cycles = 0;
        while ((item.size() != 0 || int'(credit_expected) != next_seq) && cycles < TIMEOUT_CYCLES) begin
          @(posedge clk_link);
          cycles++;
        end
        check(cycles < TIMEOUT_CYCLES, "fragments committed before the lane moves");
        shift_pending = SHIFT_BITS;
        cycles = 0;
        while (locked == 3'b111 && cycles < TIMEOUT_CYCLES) begin
          @(posedge clk_link);
          cycles++;
        end
        check(locked != 3'b111, $sformatf("word lock kept after a lane shift of %0d bits", SHIFT_BITS));
      end
      cycles = 0;
      while ((locked != 3'b111 || !board_lock) && cycles < TIMEOUT_CYCLES) begin
        @(posedge clk_link);
        cycles++;
      end
      check(cycles < TIMEOUT_CYCLES, $sformatf("word lock in alignment %0d", alignment));
      lock_cycles = cycles;
      for (int c = 0; c < CLASSES; c++) class_sent[c] = 0;
      for (int p = 0; p < WORD_CLOCKS; p++) alignment_commits_at[p] = 0;
      gap_left = -1;
      board_quota = (alignment + 1) * CLASSES * COMMITS_PER_CLASS;
      board_pause = 1'b0;

      cycles = 0;
      while (int'(credit_expected) < board_quota && cycles < 20 * TIMEOUT_CYCLES) begin
        @(posedge clk_link);
        cycles++;
      end
      check(int'(credit_expected) == board_quota, $sformatf("alignment %0d: %0d of %0d fragments committed",
                                                           alignment, int'(credit_expected), board_quota));
      phases = 0;
      list = "";
      for (int p = 0; p < WORD_CLOCKS; p++) begin
        if (alignment_commits_at[p] != 0) begin
          phases++;
          list = {list, $sformatf(" %0d", p)};
        end
      end
      $display("alignment %0d: lane moved %0d bits, locked after %0d link clocks, %0d commits at %0d phases:%s, %0.1f us",
               alignment, alignment * SHIFT_BITS, lock_cycles, CLASSES * COMMITS_PER_CLASS, phases, list,
               ($realtime - start_time) / MICROSECOND);
    end

    // reads catch up, and the last credit words carry every block read
    words_total = words_end[NUM_FRAGMENTS - 1];
    cycles = 0;
    while (read_words < words_total && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_link);
      cycles++;
    end
    traffic = 1'b0;
    wait (hold_idle);
    #(2.0 * MICROSECOND);
    check(received == NUM_FRAGMENTS && read_words == words_total,
          $sformatf("%0d of %0d fragments and %0d of %0d words read", received, NUM_FRAGMENTS, read_words, words_total));
    check(credit_freed == 16'(words_total / 8),
          $sformatf("freed_blocks %0d after every word is read, expected %0d", credit_freed, words_total / 8));
    check(credit_expected == 16'(NUM_FRAGMENTS), $sformatf("expected_seq %0d at the end", credit_expected));
    check(credit_crc_errors == 0, $sformatf("%0d credit words failed CRC-16", credit_crc_errors));
    check(lane_errors == 0 && misplaced == 0,
          $sformatf("credit lane: %0d characters that do not decode, %0d misplaced", lane_errors, misplaced));
    check(hold_long > 0 && hold_after_commit > 0, "credit hold not exercised");
    for (int s = 0; s < NUM_FRAGMENTS; s++) check(sent_count[s] == 1, $sformatf("fragment %0d sent %0d times", s, sent_count[s]));

    // summary by groups of five phases
    for (int group = 0; group < WORD_CLOCKS; group += 5) begin
      int words_group;
      string failed_list;
      words_group = 0;
      list = "";
      failed_list = "";
      for (int p = group; p < group + 5; p++) begin
        list = {list, $sformatf(" %0d", commits_at[p])};
        failed_list = {failed_list, $sformatf(" %0d", failed_after[p])};
        words_group += words_after[p];
      end
      $display("phases %0d to %0d: commits%s, %0d credit words after them, failed checks%s", group, group + 4,
               list, words_group, failed_list);
    end
    phases = 0;
    list = "";
    for (int p = 0; p < WORD_CLOCKS; p++) begin
      list = {list, $sformatf(" %0d", commits_at[p])};
      if (commits_at[p] >= MIN_COMMITS) phases++;
      check(commits_at[p] >= MIN_COMMITS, $sformatf("%0d commits at phase %0d", commits_at[p], p));
    end
    $display("commits per phase:%s", list);
    $display("%0d credit words checked, %0d with credit held, %0d failed; most ahead %0d blocks, largest step back %0d, at most %0d words freed beyond those read",
             credit_words, held_words, credit_failed, most_ahead, most_back, most_staged);
    $display("%0d fragments, %0d commits, %0d words read, final freed_blocks %0d, %0d replay markers; %0d hold pulses, %0d over 1 us, %0d after a commit",
             NUM_FRAGMENTS, commit_count, read_words, credit_freed, markers_sent, hold_pulses, hold_long, hold_after_commit);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && phases == WORD_CLOCKS) $display("PASS nic_link_credit_tb");
    else $display("FAIL nic_link_credit_tb: %0d failed checks, %0d of %0d phases with %0d commits", failed, phases,
                  WORD_CLOCKS, MIN_COMMITS);
    $finish;
  end

  // a run that stalls ends with a failure
  initial begin
    #(ALIGNMENTS * 600.0 * MICROSECOND + 1000.0 * MICROSECOND);
    $display("FAIL nic_link_credit_tb: timed out in alignment %0d, %0d commits", alignment, commit_count);
    $finish;
  end

endmodule
