// 10-bit characters are held as {j,h,g,f,i,e,d,c,b,a}, so bit 0 is sent first.
// Table literals below are written abcdei and fghj, leftmost bit first on the wire.
package link_pkg;

  // word lock
  localparam logic [1:0] LOCK_HUNT = 2'd0;
  localparam logic [1:0] LOCK_TRAIN = 2'd1;
  localparam logic [1:0] LOCK_LOCKED = 2'd2;

  // delay training
  localparam logic [2:0] TRAIN_DOWN = 3'd0;
  localparam logic [2:0] TRAIN_UP = 3'd1;
  localparam logic [2:0] TRAIN_DECIDE = 3'd2;
  localparam logic [2:0] TRAIN_JUMP = 3'd3;
  localparam logic [2:0] TRAIN_CENTRE = 3'd4;
  // the first window upwards, with the low bits of TRAIN_UP
  localparam logic [2:0] TRAIN_RISE = 3'd5;

  // fragment framing in the copies
  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_MARKER = 2'd1;
  localparam logic [1:0] FRAME_BODY = 2'd2;
  localparam logic [1:0] FRAME_CHECK = 2'd3;

  // fragment sections in the data path
  localparam logic [1:0] SECTION_HEADER = 2'd0;
  localparam logic [1:0] SECTION_PAYLOAD = 2'd1;
  localparam logic [1:0] SECTION_CRC = 2'd2;
  localparam logic [1:0] SECTION_DONE = 2'd3;

  // credit word character positions
  localparam logic [3:0] CREDIT_START = 4'd0;
  localparam logic [3:0] CREDIT_COMMA = 4'd9;

  // counter increments, in the order of the register map
  localparam int NUM_COUNTERS = 8;
  localparam int INCREMENT_W = 1;
  localparam int COUNT_FRAGMENTS = 0;
  localparam int COUNT_DISCARDS = 1;
  localparam int COUNT_CRC_ERRORS = 2;
  localparam int COUNT_REPLAYS = 3;
  localparam int COUNT_CHARACTER_ERRORS = 4;
  localparam int COUNT_LOCK_LOSSES = 5;
  localparam int COUNT_WORDS = 6;
  localparam int COUNT_HOLD_CLOCKS = 7;

  // time base, the long timers count ticks of 256 link clocks
  localparam int SLOW_TICK_W = 8;
  localparam int LOCK_COUNT_W = 10;
  localparam int REPLAY_TIMER_W = 6;

  // fragment FIFO pointers, with the wrap bit
  localparam int POINTER_W = 10;

  // state kept across a link reset, cleared only at power-on
  typedef struct packed {
    logic [15:0] expected_seq;
    logic [18:0] committed_words;
  } link_kept_t;

  // FIFO write side, cleared at power-on and by a core reset
  typedef struct packed {
    logic [POINTER_W-1:0] pointer;
    logic [POINTER_W-1:0] committed;
    logic [POINTER_W-1:0] published;
    logic                 publish_phase;
  } link_fifo_t;

  typedef struct packed {
    logic                      running;

    // gearbox
    logic [3:0]                fill;
    logic                      slip_pending;

    // word lock, one counter serves hunt length, training window and comma gap
    logic [1:0]                lock;
    logic                      trained;
    logic [1:0]                comma_hits;
    logic [1:0]                blank;
    logic [LOCK_COUNT_W-1:0]   lock_count;
    logic [2:0]                error_count;
    logic [5:0]                good_run;

    // delay line and training
    logic [6:0]                tap;
    logic [6:0]                target;
    logic [6:0]                edge_low;
    logic                      move;
    logic                      direction;
    logic [1:0]                settle;
    logic [2:0]                train_phase;
    logic                      jumped;
    logic                      window_error;

    // framing and replay
    logic [1:0]                frame;
    logic [7:0]                replay_count;
    logic                      replay_wait;
    logic [REPLAY_TIMER_W-1:0] replay_timer;
  } link_state_t;

  // decisions taken on a character clock and applied on the clock after it
  typedef struct packed {
    logic                 apply;
    logic                 tick;
    logic                 count_clear;
    logic                 lose;
    logic                 lock_write;
    logic [1:0]           lock_value;
    logic                 trained_write;
    logic                 trained_value;
    logic                 comma_clear;
    logic                 comma_step;
    logic                 blank_clear;
    logic                 blank_set;
    logic                 blank_step;
    logic                 error_clear;
    logic                 error_up;
    logic                 error_down;
    logic                 good_clear;
    logic                 good_step;
    logic                 phase_write;
    logic [2:0]           phase_value;
    logic                 window_write;
    logic                 window_value;
    logic                 jumped_write;
    logic                 jumped_value;
    logic                 target_load;
    logic                 target_halve;
    logic [7:0]           step;
    logic                 edge_write;
    logic                 edge_zero;
    logic                 frame_clear;
    logic                 frame_set;
    logic [1:0]           frame_value;
    logic                 discard;
    logic                 crc_fail;
    logic                 commit;
    logic                 push;
    logic                 drop;
    logic                 wait_clear;
    logic                 timer_tick;
    logic                 timer_last;
    logic [POINTER_W-1:0] pending;
  } link_decision_t;

  // character classes, registered in the data path with the running disparity
  typedef struct packed {
    logic       valid;
    logic       comma;
    logic       start;
    logic       stop;
    logic       marker;
    logic       data;
    logic       bad;
    logic       code_error;
    logic [7:0] value;
  } link_char_t;

  typedef struct packed {
    logic [7:0] data;
    logic       k;
    logic       code_error;
    logic       disparity_error;
  } decoded_char_t;

  function automatic link_char_t char_classes(decoded_char_t decoded, logic valid);
    link_char_t c;
    logic       clean_k;
    clean_k = decoded.k && !decoded.code_error && !decoded.disparity_error;
    c.valid = valid;
    c.value = decoded.data;
    c.bad = decoded.code_error || decoded.disparity_error;
    c.code_error = decoded.code_error;
    c.comma = decoded.k && !decoded.code_error && decoded.data == nic_pkg::K28_5_COMMA;
    c.start = clean_k && decoded.data == nic_pkg::K27_7_SOF;
    c.stop = clean_k && decoded.data == nic_pkg::K29_7_EOF;
    c.marker = clean_k && decoded.data == nic_pkg::K28_0_REPLAY;
    c.data = !decoded.k && !decoded.code_error && !decoded.disparity_error;
    return c;
  endfunction

  // comparison with a constant in plain logic, because synthesis builds a carry chain for a
  // less-than, which costs twice the cells of the few LUTs that a constant leaves
  function automatic logic below(logic [15:0] value, logic [15:0] limit);
    logic less, equal;
    less = 1'b0;
    equal = 1'b1;
    for (int i = 15; i >= 0; i--) begin
      less = less || (equal && !value[i] && limit[i]);
      equal = equal && value[i] == limit[i];
    end
    return less;
  endfunction

  // 5b/6b and 3b/4b forms for negative running disparity
  function automatic logic [5:0] code6_minus(logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4_minus(logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  localparam logic [5:0] CODE6_K28 = 6'b001111;
  localparam logic [3:0] CODE4_ALT7 = 4'b0111;

  function automatic logic [2:0] ones6(logic [5:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]) + 3'(v[4]) + 3'(v[5]);
  endfunction

  function automatic logic [2:0] ones4(logic [3:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]);
  endfunction

  function automatic logic alt7_minus(logic [4:0] x);
    return x == 5'd17 || x == 5'd18 || x == 5'd20;
  endfunction

  function automatic logic alt7_plus(logic [4:0] x);
    return x == 5'd11 || x == 5'd13 || x == 5'd14;
  endfunction

  function automatic logic k_x7(logic [4:0] x);
    return x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;
  endfunction

  // parts of a character's code that do not depend on the running disparity
  typedef struct packed {
    logic [5:0] six;
    logic       unbalanced6;
    logic       invert6;
    logic [3:0] four_minus;
    logic       unbalanced4_minus;
    logic [3:0] four_plus;
    logic       unbalanced4_plus;
  } encode_table_t;

  // 3b/4b code after a 6b block that left the running disparity at disparity6
  function automatic logic [4:0] encode_four(logic [7:0] value, logic k, logic disparity6);
    logic [4:0] x;
    logic [2:0] y;
    logic [3:0] four;
    logic [3:0] four_plus;
    logic       k28;
    logic       unbalanced4;
    logic       use_alt7;
    x = value[4:0];
    y = value[7:5];
    k28 = k && x == 5'd28;
    use_alt7 = y == 3'd7 && (k || (!disparity6 && alt7_minus(x)) || (disparity6 && alt7_plus(x)));
    four = use_alt7 ? CODE4_ALT7 : code4_minus(y);
    unbalanced4 = ones4(four) != 3'd2;
    four_plus = (unbalanced4 || (!use_alt7 && y == 3'd3)) ? ~four : four;
    // a K28 character after a positive start is the whole complement of its negative form
    if (k28) four = disparity6 ? four_plus : ~four_plus;
    else if (disparity6) four = four_plus;
    return {unbalanced4, four};
  endfunction

  function automatic encode_table_t encode_tables(logic [7:0] value, logic k);
    encode_table_t t;
    logic          k28;
    k28 = k && value[4:0] == 5'd28;
    t.six = k28 ? CODE6_K28 : code6_minus(value[4:0]);
    t.unbalanced6 = ones6(t.six) != 3'd3;
    t.invert6 = t.unbalanced6 || (!k && value[4:0] == 5'd7);
    {t.unbalanced4_minus, t.four_minus} = encode_four(value, k, 1'b0);
    {t.unbalanced4_plus, t.four_plus} = encode_four(value, k, 1'b1);
    return t;
  endfunction

  function automatic logic [10:0] encode_rules(encode_table_t t, logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic       disparity6;
    logic       unbalanced4;
    six = disparity && t.invert6 ? ~t.six : t.six;
    disparity6 = disparity ^ t.unbalanced6;
    four = disparity6 ? t.four_plus : t.four_minus;
    unbalanced4 = disparity6 ? t.unbalanced4_plus : t.unbalanced4_minus;
    return {disparity6 ^ unbalanced4,
            four[0], four[1], four[2], four[3],
            six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // returns {running disparity after, character}; disparity 1 is positive
  function automatic logic [10:0] encode_8b10b(logic [7:0] value, logic k, logic disparity);
    return encode_rules(encode_tables(value, k), disparity);
  endfunction

  // 5b/6b decode of both disparities, returns {found, x}, with K28 handled apart; the codes are
  // the encoder's and their complements where the encoder flips them, written as comparisons so
  // that synthesis builds no table that it could move ahead of the character register
  function automatic logic [5:0] decode6(logic [5:0] six);
    logic [5:0] minus;
    logic [5:0] result;
    result = '0;
    for (int x = 0; x < 32; x++) begin
      minus = code6_minus(5'(x));
      if (six == minus || (six == ~minus && (ones6(minus) != 3'd3 || x == 7))) result = {1'b1, 5'(x)};
    end
    return result;
  endfunction

  // 3b/4b decode of both disparities, returns {found, alternate 7, positive form, y}
  function automatic logic [5:0] decode4(logic [3:0] four);
    case (four)
      4'b1011: return 6'b100_000;
      4'b0100: return 6'b101_000;
      4'b1001: return 6'b101_001;
      4'b0101: return 6'b101_010;
      4'b1100: return 6'b100_011;
      4'b0011: return 6'b101_011;
      4'b1101: return 6'b100_100;
      4'b0010: return 6'b101_100;
      4'b1010: return 6'b101_101;
      4'b0110: return 6'b101_110;
      4'b1110: return 6'b100_111;
      4'b0001: return 6'b101_111;
      4'b0111: return 6'b110_111;
      4'b1000: return 6'b111_111;
      default: return '0;
    endcase
  endfunction

  // sub-block classes of a character, taken before the running disparity is known
  typedef struct packed {
    logic [4:0] x;
    logic [2:0] y;
    logic       found6;
    logic       found4;
    logic       k28;
    logic       alt7;
    logic       k28_four_ok;
    logic       plus6;
    logic       minus6;
    logic       six_000111;
    logic       six_111000;
    logic       bad6;
    logic       plus4;
    logic       minus4;
    logic       four_1100;
    logic       four_0011;
    logic       bad4;
    logic       four_0111;
    logic       four_1000;
    logic       four_1110;
    logic       four_0001;
  } decode_table_t;

  function automatic decode_table_t decode_tables(logic [9:0] code);
    logic [5:0]    six;
    logic [3:0]    four;
    logic [2:0]    count6;
    logic [2:0]    count4;
    decode_table_t t;
    six = {code[0], code[1], code[2], code[3], code[4], code[5]};
    four = {code[6], code[7], code[8], code[9]};
    t = '0;

    // 6b part
    {t.found6, t.x} = decode6(six);
    t.k28 = six == CODE6_K28 || six == ~CODE6_K28;
    if (t.k28) t.x = 5'd28;

    // 4b part, a K28 with a positive start carries the complement, and must use the positive form
    {t.found4, t.alt7, t.k28_four_ok, t.y} = decode4(six == ~CODE6_K28 ? ~four : four);

    // disparity classes of the sub-blocks
    count6 = ones6(six);
    count4 = ones4(four);
    t.plus6 = count6 == 3'd4;
    t.minus6 = count6 == 3'd2;
    t.six_000111 = six == 6'b000111;
    t.six_111000 = six == 6'b111000;
    t.bad6 = count6 < 3'd2 || count6 > 3'd4;
    t.plus4 = count4 == 3'd3;
    t.minus4 = count4 == 3'd1;
    t.four_1100 = four == 4'b1100;
    t.four_0011 = four == 4'b0011;
    t.bad4 = count4 == 3'd0 || count4 == 3'd4;
    t.four_0111 = four == CODE4_ALT7;
    t.four_1000 = four == ~CODE4_ALT7;
    t.four_1110 = four == 4'b1110;
    t.four_0001 = four == 4'b0001;
    return t;
  endfunction

  // returns {running disparity after, decoded character}
  function automatic logic [11:0] decode_rules(decode_table_t t, logic disparity);
    logic          valid;
    logic          k;
    logic          disparity6;
    logic          disparity_out;
    logic          disparity_bad;
    decoded_char_t result;

    // character class and the alternate 7 rule
    k = t.k28 || (t.alt7 && k_x7(t.x));
    valid = (t.found6 || t.k28) && t.found4;
    if (t.k28 && t.y == 3'd7 && !t.alt7) valid = 1'b0;
    if (t.k28 && !t.k28_four_ok) valid = 1'b0;
    if (!t.k28 && t.alt7 && !k_x7(t.x)) begin
      if (t.four_0111 && !alt7_minus(t.x)) valid = 1'b0;
      if (t.four_1000 && !alt7_plus(t.x)) valid = 1'b0;
    end
    if (!t.k28 && !t.alt7 && t.y == 3'd7) begin
      if (t.four_1110 && alt7_minus(t.x)) valid = 1'b0;
      if (t.four_0001 && alt7_plus(t.x)) valid = 1'b0;
    end

    // running disparity, checked per sub-block
    disparity_bad = 1'b0;
    if (t.plus6 || t.six_111000) disparity_bad = disparity;
    if (t.minus6 || t.six_000111) disparity_bad = !disparity;
    disparity6 = t.plus6 ? 1'b1 : t.minus6 ? 1'b0 : disparity;
    if ((t.plus4 || t.four_1100) && disparity6) disparity_bad = 1'b1;
    if ((t.minus4 || t.four_0011) && !disparity6) disparity_bad = 1'b1;
    disparity_out = t.plus4 ? 1'b1 : t.minus4 ? 1'b0 : disparity6;
    if (t.bad6 || t.bad4) valid = 1'b0;

    // sub-blocks that are legal alone but never meet under one running disparity
    if ((t.plus6 || t.six_000111) && (t.plus4 || t.four_1100)) valid = 1'b0;
    if ((t.minus6 || t.six_111000) && (t.minus4 || t.four_0011)) valid = 1'b0;

    result.data = {t.y, t.x};
    result.k = k && valid;
    result.code_error = !valid;
    result.disparity_error = valid && disparity_bad;
    return {disparity_out, result};
  endfunction

  function automatic logic [11:0] decode_8b10b(logic [9:0] code, logic disparity);
    return decode_rules(decode_tables(code), disparity);
  endfunction

  // CRC-16/CCITT-FALSE step over one byte, most significant bit first
  function automatic logic [15:0] crc16_update8(logic [15:0] crc, logic [7:0] value);
    logic [15:0] result;
    result = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++) result = result[15] ? {result[14:0], 1'b0} ^ 16'h1021 : {result[14:0], 1'b0};
    return result;
  endfunction

endpackage
