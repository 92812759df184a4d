// 10-bit characters are held as {j,h,g,f,i,e,d,c,b,a}, so bit 0 is sent first.
// Table literals below are written abcdei and fghj, leftmost bit first on the wire.
package link_pkg;

  // word lock
  localparam logic [1:0] LOCK_HUNT = 2'd0;
  localparam logic [1:0] LOCK_TRAIN = 2'd1;
  localparam logic [1:0] LOCK_LOCKED = 2'd2;

  // delay training
  localparam logic [1:0] TRAIN_DOWN = 2'd0;
  localparam logic [1:0] TRAIN_UP = 2'd1;
  localparam logic [1:0] TRAIN_CENTRE = 2'd2;
  localparam logic [1:0] TRAIN_DECIDE = 2'd3;

  // fragment framing
  localparam logic [2:0] FRAME_IDLE = 3'd0;
  localparam logic [2:0] FRAME_MARKER = 3'd1;
  localparam logic [2:0] FRAME_HEADER = 3'd2;
  localparam logic [2:0] FRAME_PAYLOAD = 3'd3;
  localparam logic [2:0] FRAME_CRC = 3'd4;
  localparam logic [2:0] FRAME_EOF = 3'd5;
  localparam logic [2:0] FRAME_COMMIT = 3'd6;

  // credit word character positions
  localparam logic [3:0] CREDIT_START = 4'd0;
  localparam logic [3:0] CREDIT_COMMA = 4'd9;

  // link counters, in the order of the register map
  localparam int COUNT_W = 32;
  localparam int NUM_COUNTERS = 8;
  localparam int COUNT_FRAGMENTS = 0;
  localparam int COUNT_DISCARDS = 1;
  localparam int COUNT_CRC_ERRORS = 2;
  localparam int COUNT_REPLAYS = 3;
  localparam int COUNT_CHARACTER_ERRORS = 4;
  localparam int COUNT_LOCK_LOSSES = 5;
  localparam int COUNT_WORDS = 6;
  localparam int COUNT_HOLD_CLOCKS = 7;

  // state kept across a link reset, cleared only at power-on
  typedef struct packed {
    logic [15:0] expected_seq;
    logic [18:0] committed_words;
    logic [15:0] freed_report;
  } link_kept_t;

  typedef struct packed {
    logic                                  running;

    // gearbox and decoder pipeline
    logic [3:0]                            fill;
    logic                                  slip_pending;
    logic                                  char_load;
    logic [2:0]                            char_offset;
    logic                                  char_valid;
    logic                                  decoded_valid;

    // word lock, one counter serves hunt length, training window and comma gap
    logic [1:0]                            lock;
    logic                                  trained;
    logic [1:0]                            comma_hits;
    logic [1:0]                            blank;
    logic [15:0]                           lock_count;
    logic [2:0]                            error_count;
    logic [5:0]                            good_run;

    // delay line
    logic [6:0]                            tap;
    logic [6:0]                            tap_target;
    logic                                  move;
    logic                                  direction;
    logic                                  loadn;
    logic [1:0]                            move_wait;
    logic [5:0]                            settle;
    logic [1:0]                            train_phase;
    logic [6:0]                            start_tap;
    logic [6:0]                            edge_low;
    logic [6:0]                            edge_high;
    logic                                  low_open;
    logic                                  high_open;
    logic                                  jump_up;
    logic                                  jump_down;
    logic                                  jumped;
    logic                                  window_error;

    // framing and checks
    logic [2:0]                            frame;
    logic                                  header_unchecked;
    logic [1:0]                            header_wait;
    logic                                  fragment_bad;
    logic                                  commit_wait;
    logic [2:0]                            byte_pos;
    logic [10:0]                           remaining;
    logic [1:0]                            crc_pos;
    logic                                  load_pending;
    logic [3:0]                            crc_remaining;
    logic [2:0]                            crc_index;

    // data path strobes, one cycle after the decision
    logic                                  byte_write;
    logic [2:0]                            byte_lane;
    logic                                  word_load;
    logic [3:0]                            word_bytes;
    logic                                  crc_init;
    logic                                  crc_write;
    logic [1:0]                            crc_lane;

    // fragment FIFO write side
    logic                                  write_valid;
    logic                                  write_commit;
    logic                                  write_abort;
    logic                                  overflow;
    logic [8:0]                            pending;

    // replay
    logic [7:0]                            replay_count;
    logic                                  replay_wait;
    logic [15:0]                           replay_timer;

    // credit lane
    logic                                  held;
    logic                                  tx_load;
    logic [3:0]                            tx_fill;
    logic [3:0]                            tx_index;

    // counters and their read handshake
    logic [NUM_COUNTERS-1:0][COUNT_W-1:0]  counters;
    logic                                  request_seen;
    logic                                  ack;
    logic [COUNT_W-1:0]                    value;
  } link_state_t;

  typedef struct packed {
    logic [7:0] data;
    logic       k;
    logic       code_error;
    logic       disparity_error;
  } decoded_char_t;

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

  // returns {running disparity after, character}; disparity 1 is positive
  function automatic logic [10:0] encode_8b10b(logic [7:0] value, logic k, logic disparity);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic [3:0] four_plus;
    logic       k28;
    logic       unbalanced6;
    logic       unbalanced4;
    logic       disparity6;
    logic       use_alt7;
    x = value[4:0];
    y = value[7:5];
    k28 = k && x == 5'd28;

    six = k28 ? CODE6_K28 : code6_minus(x);
    unbalanced6 = ones6(six) != 3'd3;
    if (disparity && (unbalanced6 || (!k && x == 5'd7))) six = ~six;
    disparity6 = disparity ^ unbalanced6;

    use_alt7 = y == 3'd7 && (k || (!disparity6 && alt7_minus(x)) || (disparity6 && alt7_plus(x)));
    four = use_alt7 ? CODE4_ALT7 : code4_minus(y);
    unbalanced4 = ones4(four) != 3'd2;
    four_plus = (unbalanced4 || (!use_alt7 && y == 3'd3)) ? ~four : four;
    // a K28 character after a positive start is the whole complement of its negative form
    if (k28) four = disparity6 ? four_plus : ~four_plus;
    else if (disparity6) four = four_plus;

    return {disparity6 ^ unbalanced4,
            four[0], four[1], four[2], four[3],
            six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // returns {running disparity after, decoded character}
  function automatic logic [11:0] decode_8b10b(logic [9:0] code, logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic [3:0] four_k28;
    logic [4:0] x;
    logic [2:0] y;
    logic       found6;
    logic       k28;
    logic       found4;
    logic       alt7;
    logic       valid;
    logic       k;
    logic       disparity6;
    logic       disparity_out;
    logic       disparity_bad;
    logic [2:0] count6;
    logic [2:0] count4;
    decoded_char_t result;
    six = {code[0], code[1], code[2], code[3], code[4], code[5]};
    four = {code[6], code[7], code[8], code[9]};

    // 6b part, searched in the encoder's table
    x = '0;
    found6 = 1'b0;
    for (int i = 0; i < 32; i++) begin
      logic [5:0] minus;
      logic [5:0] plus;
      minus = code6_minus(5'(i));
      plus = (ones6(minus) != 3'd3 || i == 7) ? ~minus : minus;
      if (six == minus || six == plus) begin
        x = 5'(i);
        found6 = 1'b1;
      end
    end
    k28 = six == CODE6_K28 || six == ~CODE6_K28;
    if (k28) x = 5'd28;

    // 4b part, a K28 with a positive start carries the complement
    four_k28 = six == ~CODE6_K28 ? ~four : four;
    y = '0;
    found4 = 1'b0;
    alt7 = 1'b0;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] minus;
      logic [3:0] plus;
      minus = code4_minus(3'(i));
      plus = (ones4(minus) != 3'd2 || i == 3) ? ~minus : minus;
      if ((k28 ? four_k28 : four) == minus || (k28 ? four_k28 : four) == plus) begin
        y = 3'(i);
        found4 = 1'b1;
      end
    end
    if ((k28 ? four_k28 : four) == CODE4_ALT7 || (k28 ? four_k28 : four) == ~CODE4_ALT7) begin
      y = 3'd7;
      found4 = 1'b1;
      alt7 = 1'b1;
    end

    // character class and the alternate 7 rule
    k = k28 || (alt7 && k_x7(x));
    valid = (found6 || k28) && found4;
    if (k28 && y == 3'd7 && !alt7) valid = 1'b0;
    if (k28 && four_k28 != ((alt7 || ones4(code4_minus(y)) != 3'd2 || y == 3'd3) ?
                            ~(alt7 ? CODE4_ALT7 : code4_minus(y)) : code4_minus(y))) valid = 1'b0;
    if (!k28 && alt7 && !k_x7(x)) begin
      if (four == CODE4_ALT7 && !alt7_minus(x)) valid = 1'b0;
      if (four == ~CODE4_ALT7 && !alt7_plus(x)) valid = 1'b0;
    end
    if (!k28 && !alt7 && y == 3'd7) begin
      if (four == 4'b1110 && alt7_minus(x)) valid = 1'b0;
      if (four == 4'b0001 && alt7_plus(x)) valid = 1'b0;
    end

    // running disparity, checked per sub-block
    count6 = ones6(six);
    count4 = ones4(four);
    disparity_bad = 1'b0;
    if (count6 == 3'd4 || six == 6'b111000) disparity_bad = disparity;
    if (count6 == 3'd2 || six == 6'b000111) disparity_bad = !disparity;
    disparity6 = count6 == 3'd4 ? 1'b1 : count6 == 3'd2 ? 1'b0 : disparity;
    if ((count4 == 3'd3 || four == 4'b1100) && disparity6) disparity_bad = 1'b1;
    if ((count4 == 3'd1 || four == 4'b0011) && !disparity6) disparity_bad = 1'b1;
    disparity_out = count4 == 3'd3 ? 1'b1 : count4 == 3'd1 ? 1'b0 : disparity6;
    if (count6 < 3'd2 || count6 > 3'd4 || count4 == 3'd0 || count4 == 3'd4) valid = 1'b0;

    // sub-blocks that are legal alone but never meet under one running disparity
    if ((count6 == 3'd4 || six == 6'b000111) && (count4 == 3'd3 || four == 4'b1100)) valid = 1'b0;
    if ((count6 == 3'd2 || six == 6'b111000) && (count4 == 3'd1 || four == 4'b0011)) valid = 1'b0;

    result.data = {y, x};
    result.k = k && valid;
    result.code_error = !valid;
    result.disparity_error = valid && disparity_bad;
    return {disparity_out, result};
  endfunction

  // CRC-16/CCITT-FALSE step over one byte, most significant bit first
  function automatic logic [15:0] crc16_update8(logic [15:0] crc, logic [7:0] value);
    logic [15:0] result;
    result = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++) result = result[15] ? {result[14:0], 1'b0} ^ 16'h1021 : {result[14:0], 1'b0};
    return result;
  endfunction

endpackage
