(* keep_hierarchy *)
module nic_link_copy
  import link_pkg::*;
#(
  parameter int REPLAY_TIMEOUT = 15000,
  parameter int TRAIN_WINDOW = 1024,
  parameter int SETTLE_CYCLES = 32,
  parameter int HUNT_LIMIT = 65535,
  parameter int COMMA_LIMIT = 4095,
  parameter int UI_TAPS = 67,
  parameter int LOCK_COMMAS = 3,
  parameter int LOSS_ERRORS = 4
) (
  input  logic                     clk_link,
  input  logic                     rst_link,
  input  logic                     rst_por,

  input  link_kept_t [2:0]         kept_all,
  output link_kept_t               kept,
  input  link_state_t [2:0]        state_all,
  output link_state_t              state,

  input  decoded_char_t            decoded,
  input  logic [31:0]              header,
  input  logic [31:0]              crc,
  input  logic [31:0]              crc_received,

  input  logic                     write_ready,
  input  logic [9:0]               write_level,

  input  logic [2:0]               credit_hold,
  input  logic [2:0]               counter_request,
  input  logic [2:0][2:0]          counter_select,

  output logic                     locked,
  output logic                     upset
);

  // votes of all three copies
  link_kept_t  kept_voted;
  link_state_t voted;

  tmr_vote #(.WIDTH($bits(link_kept_t))) kept_vote (
    .a(kept_all[0]),
    .b(kept_all[1]),
    .c(kept_all[2]),
    .y(kept_voted)
  );

  tmr_vote #(.WIDTH($bits(link_state_t))) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  // core clock inputs, every copy synchronizes all three and votes
  logic [2:0][4:0] core_sync;
  for (genvar i = 0; i < 3; i++) begin : core_synchronizer
    sync_bits #(.WIDTH(5), .STAGES(2)) core_inputs (
      .clk(clk_link),
      .rst(rst_link),
      .in({counter_select[i], counter_request[i], credit_hold[i]}),
      .out(core_sync[i])
    );
  end

  logic [4:0] core_voted;
  tmr_vote #(.WIDTH(5)) core_vote (
    .a(core_sync[0]),
    .b(core_sync[1]),
    .c(core_sync[2]),
    .y(core_voted)
  );

  logic       hold, request;
  logic [2:0] select;
  assign {select, request, hold} = core_voted;

  // pipeline registers, recomputed every cycle from voted state and data registers, so an
  // upset in one of them lasts a cycle and the next vote corrects what it caused
  logic        event_valid, comma, start_of_fragment, end_of_fragment, replay_marker;
  logic        bad_char, code_error, data_char, marker_match, header_bad, crc_good;
  logic [NUM_COUNTERS-1:0] count_q;
  logic [8:0]  commit_words_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // the low bits count words inside a block
  logic [18:0] freed_words;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0] header_length, header_seq;
  assign header_length = header[15:0];
  assign header_seq = header[31:16];

  logic [NUM_COUNTERS-1:0] count;
  logic [8:0]              commit_words;

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      event_valid <= 1'b0;
      comma <= 1'b0;
      start_of_fragment <= 1'b0;
      end_of_fragment <= 1'b0;
      replay_marker <= 1'b0;
      bad_char <= 1'b0;
      code_error <= 1'b0;
      data_char <= 1'b0;
      marker_match <= 1'b0;
      header_bad <= 1'b0;
      crc_good <= 1'b0;
      count_q <= '0;
      commit_words_q <= '0;
      freed_words <= '0;
    end else begin
      event_valid <= voted.decoded_valid;
      bad_char <= decoded.code_error || decoded.disparity_error;
      code_error <= decoded.code_error;
      comma <= decoded.k && !decoded.code_error && decoded.data == nic_pkg::K28_5_COMMA;
      start_of_fragment <= decoded.k && !decoded.code_error && !decoded.disparity_error &&
                           decoded.data == nic_pkg::K27_7_SOF;
      end_of_fragment <= decoded.k && !decoded.code_error && !decoded.disparity_error &&
                         decoded.data == nic_pkg::K29_7_EOF;
      replay_marker <= decoded.k && !decoded.code_error && !decoded.disparity_error &&
                       decoded.data == nic_pkg::K28_0_REPLAY;
      data_char <= !decoded.k && !decoded.code_error && !decoded.disparity_error;
      marker_match <= decoded.data == voted.replay_count;
      header_bad <= header_length == '0 || header_length > 16'(nic_pkg::FRAG_MAX_BYTES) ||
                    header_seq != kept_voted.expected_seq;
      crc_good <= crc_received == ~crc;
      count_q <= count;
      commit_words_q <= commit_words;
      freed_words <= kept_voted.committed_words - 19'(write_level) + 19'(voted.pending);
    end
  end

  link_kept_t  kept_next;
  link_state_t next;
  logic [10:0] remaining;
  logic        push, discard, lose_lock, fragment_open, measuring, window_bad, last_byte;
  logic [3:0]  fill_add, next_fill_add;
  logic        emit;
  logic [6:0]  centre;
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] counters, current;
  assign current = voted.counters;

  always @* begin
    kept_next = kept_voted;
    next = voted;
    next.byte_write = 1'b0;
    next.word_load = 1'b0;
    next.crc_init = 1'b0;
    next.crc_write = 1'b0;
    count = '0;
    commit_words = '0;
    discard = 1'b0;
    lose_lock = 1'b0;
    window_bad = 1'b0;
    last_byte = 1'b0;
    remaining = '0;
    centre = '0;
    next.running = 1'b1;
    next.loadn = 1'b1;
    next.write_commit = 1'b0;
    next.write_abort = 1'b0;

    // gearbox, a slip drops the oldest bit on a cycle without a character
    fill_add = voted.fill + 4'd4;
    emit = voted.char_load;
    next.fill = emit ? fill_add - 4'd10 : fill_add;
    if (voted.slip_pending && !emit) begin
      next.fill = fill_add - 4'd1;
      next.slip_pending = 1'b0;
    end
    next_fill_add = next.fill + 4'd4;
    next.char_load = next_fill_add >= 4'd10;
    next.char_offset = 3'(4'd14 - next_fill_add);
    next.char_valid = emit;
    next.decoded_valid = voted.char_valid;

    // delay line steps, one move pulse then a pause
    next.move = 1'b0;
    if (voted.move) begin
      next.move_wait = 2'd3;
    end else if (voted.move_wait != '0) begin
      next.move_wait = voted.move_wait - 2'd1;
    end else if (voted.tap != voted.tap_target) begin
      // direction settles a cycle ahead of the move pulse, because the delay cell samples it there
      next.direction = voted.tap_target < voted.tap;
      if (voted.direction == next.direction) begin
        next.move = 1'b1;
        next.tap = voted.direction ? voted.tap - 7'd1 : voted.tap + 7'd1;
        next.settle = 6'(SETTLE_CYCLES);
        next.lock_count = '0;
        next.window_error = 1'b0;
      end
    end else if (voted.settle != '0) begin
      next.settle = voted.settle - 6'd1;
    end
    measuring = !voted.move && voted.move_wait == '0 && voted.tap == voted.tap_target &&
                voted.settle == '0;

    // word lock
    case (voted.lock)
      LOCK_HUNT: begin
        if (event_valid) begin
          next.lock_count = voted.lock_count + 16'd1;
          if (voted.blank != '0) begin
            next.blank = voted.blank - 2'd1;
          end else if (code_error) begin
            next.slip_pending = 1'b1;
            next.blank = 2'd3;
            next.comma_hits = '0;
          end else if (comma && measuring) begin
            next.comma_hits = voted.comma_hits + 2'd1;
            if (voted.comma_hits == 2'(LOCK_COMMAS - 1)) begin
              next.comma_hits = '0;
              next.error_count = '0;
              next.good_run = '0;
              next.lock_count = '0;
              if (voted.trained) begin
                next.lock = LOCK_LOCKED;
              end else begin
                next.lock = LOCK_TRAIN;
                next.train_phase = TRAIN_DOWN;
                next.start_tap = voted.tap;
                next.tap_target = voted.tap;
                next.window_error = 1'b0;
              end
            end
          end
          // no lock at this alignment or any slip of it, so try half a bit later
          if (voted.lock_count == 16'(HUNT_LIMIT)) begin
            next.lock_count = '0;
            next.trained = 1'b0;
            next.tap_target = voted.tap + 7'd32;
          end
        end
      end

      LOCK_TRAIN: begin
        if (event_valid && measuring) begin
          window_bad = voted.window_error || bad_char;
          next.lock_count = voted.lock_count + 16'd1;
          next.window_error = window_bad;
          if (voted.lock_count == 16'(TRAIN_WINDOW - 1)) begin
            next.lock_count = '0;
            next.window_error = 1'b0;
            case (voted.train_phase)
              TRAIN_DOWN: begin
                if (window_bad || voted.tap == '0) begin
                  next.edge_low = window_bad ? voted.tap + 7'd1 : '0;
                  next.low_open = !window_bad;
                  next.train_phase = TRAIN_UP;
                  if (voted.start_tap == 7'd127) begin
                    next.edge_high = 7'd127;
                    next.high_open = 1'b1;
                    next.train_phase = TRAIN_DECIDE;
                  end else begin
                    next.tap_target = voted.start_tap + 7'd1;
                  end
                end else begin
                  next.tap_target = voted.tap - 7'd1;
                end
              end
              TRAIN_UP: begin
                if (window_bad || voted.tap == 7'd127) begin
                  next.edge_high = window_bad ? voted.tap - 7'd1 : 7'd127;
                  next.high_open = !window_bad;
                  next.train_phase = TRAIN_DECIDE;
                end else begin
                  next.tap_target = voted.tap + 7'd1;
                end
              end
              TRAIN_CENTRE: begin
                next.trained = 1'b1;
                next.jumped = 1'b0;
                next.lock = LOCK_HUNT;
                next.comma_hits = '0;
                next.blank = '0;
              end
              default: ;
            endcase
          end
        end
      end

      LOCK_LOCKED: begin
        if (event_valid) begin
          if (bad_char) begin
            count[COUNT_CHARACTER_ERRORS] = 1'b1;
            next.error_count = voted.error_count + 3'd1;
            next.good_run = '0;
            if (voted.error_count == 3'(LOSS_ERRORS - 1)) lose_lock = 1'b1;
          end else begin
            next.good_run = voted.good_run + 6'd1;
            if (voted.good_run == '1 && voted.error_count != '0) begin
              next.error_count = voted.error_count - 3'd1;
            end
          end
          next.lock_count = comma ? '0 : voted.lock_count + 16'd1;
          if (voted.lock_count == 16'(COMMA_LIMIT)) lose_lock = 1'b1;
        end
      end

      default: lose_lock = 1'b1;
    endcase

    // eye decision, spread over two cycles to keep the adders apart
    if (voted.lock == LOCK_TRAIN && voted.train_phase == TRAIN_DECIDE) begin
      centre = 7'((8'(voted.edge_low) + 8'(voted.edge_high)) >> 1);
      next.tap_target = centre;
      next.train_phase = TRAIN_CENTRE;
      next.lock_count = '0;
      next.window_error = 1'b0;
      if (voted.edge_high < voted.edge_low) begin
        // no tap without errors, so start again half a bit away
        next.tap_target = voted.tap + 7'd32;
        next.jumped = 1'b0;
        next.lock = LOCK_HUNT;
        next.comma_hits = '0;
        next.blank = '0;
      end else if (!voted.jumped && voted.low_open && voted.edge_high < 7'(127 - UI_TAPS)) begin
        // an eye cut off by the end of the delay line has a whole neighbour one bit away,
        // so move there once and train again at the new bit alignment
        next.jump_up = 1'b1;
      end else if (!voted.jumped && voted.high_open && voted.edge_low > 7'(UI_TAPS)) begin
        next.jump_down = 1'b1;
      end
    end
    if (voted.jump_up || voted.jump_down) begin
      next.tap_target = voted.jump_up ? voted.tap_target + 7'(UI_TAPS) : voted.tap_target - 7'(UI_TAPS);
      next.jump_up = 1'b0;
      next.jump_down = 1'b0;
      next.jumped = 1'b1;
      next.lock = LOCK_HUNT;
      next.comma_hits = '0;
      next.blank = '0;
    end

    if (lose_lock) begin
      count[COUNT_LOCK_LOSSES] = 1'b1;
      next.lock = LOCK_HUNT;
      next.trained = 1'b0;
      next.comma_hits = '0;
      next.blank = '0;
      next.lock_count = '0;
    end

    // framing
    fragment_open = voted.frame != FRAME_IDLE && voted.frame != FRAME_MARKER;
    if (voted.lock != LOCK_LOCKED || lose_lock) begin
      if (fragment_open) discard = 1'b1;
      next.frame = FRAME_IDLE;
    end else if (event_valid) begin
      case (voted.frame)
        FRAME_IDLE: begin
          if (start_of_fragment) begin
            if (voted.replay_wait) begin
              count[COUNT_DISCARDS] = 1'b1;
            end else begin
              next.frame = FRAME_HEADER;
              next.header_unchecked = 1'b0;
              next.fragment_bad = 1'b0;
              next.byte_pos = '0;
              next.overflow = 1'b0;
              next.crc_init = 1'b1;
            end
          end else if (replay_marker) begin
            next.frame = FRAME_MARKER;
          end
        end

        FRAME_MARKER: begin
          if (data_char && marker_match) next.replay_wait = 1'b0;
          next.frame = FRAME_IDLE;
        end

        // the length is taken from the word register with the first payload byte, and the
        // header check result joins the fragment a few cycles later
        FRAME_HEADER, FRAME_PAYLOAD: begin
          if (!data_char) begin
            discard = 1'b1;
          end else begin
            next.byte_write = 1'b1;
            next.byte_lane = voted.byte_pos;
            next.byte_pos = voted.byte_pos + 3'd1;
            if (voted.frame == FRAME_HEADER) begin
              if (voted.byte_pos == 3'd7) begin
                next.word_load = 1'b1;
                next.word_bytes = 4'd8;
                next.frame = FRAME_PAYLOAD;
                next.header_unchecked = 1'b1;
                next.header_wait = 2'd3;
              end
            end else begin
              next.header_unchecked = 1'b0;
              remaining = voted.header_unchecked ? 11'(header_length) : voted.remaining;
              next.remaining = remaining - 11'd1;
              last_byte = remaining == 11'd1;
              if (voted.byte_pos == 3'd7) begin
                next.word_load = 1'b1;
                next.word_bytes = 4'd8;
              end else if (last_byte) begin
                next.load_pending = 1'b1;
              end
              if (last_byte) begin
                next.frame = FRAME_CRC;
                next.crc_pos = '0;
              end
            end
          end
        end

        FRAME_CRC: begin
          if (!data_char) begin
            discard = 1'b1;
          end else begin
            next.crc_write = 1'b1;
            next.crc_lane = voted.crc_pos;
            next.crc_pos = voted.crc_pos + 2'd1;
            if (voted.crc_pos == 2'd3) next.frame = FRAME_EOF;
          end
        end

        FRAME_EOF: begin
          if (end_of_fragment) begin
            next.frame = FRAME_COMMIT;
            next.commit_wait = 1'b1;
          end else begin
            discard = 1'b1;
          end
        end

        FRAME_COMMIT: ;

        default: discard = 1'b1;
      endcase
    end

    // header check result and the commit decision, two cycles after K29.7 so that the
    // registered CRC comparison covers the last CRC byte
    if (voted.header_wait != '0) begin
      next.header_wait = voted.header_wait - 2'd1;
      if (voted.header_wait == 2'd1 && header_bad) next.fragment_bad = 1'b1;
    end
    if (voted.frame == FRAME_COMMIT && voted.lock == LOCK_LOCKED && !lose_lock) begin
      next.commit_wait = 1'b0;
      if (!voted.commit_wait) begin
        next.frame = FRAME_IDLE;
        if (crc_good && !voted.fragment_bad && !voted.overflow) begin
          next.write_commit = 1'b1;
        end else begin
          discard = 1'b1;
          if (!crc_good) count[COUNT_CRC_ERRORS] = 1'b1;
        end
      end
    end

    // a discard raises the replay count once, later fragments wait for the matching marker
    if (discard) begin
      next.frame = FRAME_IDLE;
      next.header_unchecked = 1'b0;
      next.header_wait = '0;
      next.load_pending = 1'b0;
      next.write_abort = 1'b1;
      count[COUNT_DISCARDS] = 1'b1;
      if (!voted.replay_wait) begin
        next.replay_wait = 1'b1;
        next.replay_timer = '0;
        next.replay_count = voted.replay_count + 8'd1;
        count[COUNT_REPLAYS] = 1'b1;
      end
    end

    // the timeout covers a 2,040-byte fragment already in flight (34 us) and the board's
    // turnaround with a margin of two, and stays far below the 100 ms recovery bound
    if (voted.replay_wait && !discard) begin
      next.replay_timer = voted.replay_timer + 16'd1;
      if (voted.replay_timer == 16'(REPLAY_TIMEOUT - 1)) begin
        next.replay_timer = '0;
        next.replay_count = voted.replay_count + 8'd1;
        count[COUNT_REPLAYS] = 1'b1;
      end
    end

    // a partial last word waits until the CRC has taken the word before it
    if (voted.load_pending && voted.crc_remaining == '0 && !voted.word_load && !discard) begin
      next.word_load = 1'b1;
      next.word_bytes = 4'(voted.byte_pos);
      next.load_pending = 1'b0;
    end

    // CRC of the word register, one byte a cycle from the cycle after its load
    if (voted.word_load) begin
      next.crc_remaining = voted.word_bytes;
      next.crc_index = '0;
    end else if (voted.crc_remaining != '0) begin
      next.crc_remaining = voted.crc_remaining - 4'd1;
      next.crc_index = voted.crc_index + 3'd1;
    end

    // FIFO write side, the bookkeeping moves in step with the FIFO's own pointers
    next.write_valid = voted.word_load && !discard;
    push = voted.write_valid && write_ready;
    if (voted.write_valid && !write_ready) next.overflow = 1'b1;
    if (voted.write_abort) begin
      next.pending = '0;
    end else if (voted.write_commit) begin
      next.pending = '0;
      commit_words = voted.pending + 9'(push);
      count[COUNT_FRAGMENTS] = 1'b1;
      kept_next.committed_words = kept_voted.committed_words + 19'(commit_words);
      kept_next.expected_seq = kept_voted.expected_seq + 16'd1;
    end else begin
      next.pending = voted.pending + 9'(push);
    end
    next.held = hold;
    if (!hold) kept_next.freed_report = freed_words[18:3];

    // credit lane, a character every 2.5 cycles
    next.tx_fill = (voted.tx_load ? voted.tx_fill + 4'd10 : voted.tx_fill) - 4'd4;
    next.tx_load = next.tx_fill < 4'd4;
    if (voted.tx_load) next.tx_index = voted.tx_index == CREDIT_COMMA ? CREDIT_START : voted.tx_index + 4'd1;

    // counters
    count[COUNT_HOLD_CLOCKS] = hold;
    // the increment is an adder operand rather than a multiplexer, to keep the counters small
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (i == COUNT_WORDS) counters[i] = current[i] + COUNT_W'(commit_words_q);
      else counters[i] = current[i] + COUNT_W'(count_q[i]);
    end
    next.counters = counters;

    // a counter read latches the value, then answers by toggling the acknowledge
    next.request_seen = request;
    if (request != voted.request_seen) begin
      next.value = current[select];
      next.ack = !voted.ack;
    end
  end

  // registers
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      state <= '0;
      state.write_abort <= 1'b1;
      state.tx_load <= 1'b1;
    end else begin
      state <= next;
    end
  end

  // kept state moves only while the link logic runs, so a link reset never half-updates it
  always_ff @(posedge clk_link or posedge rst_por) begin
    if (rst_por) kept <= '0;
    else if (voted.running) kept <= kept_next;
    else kept <= kept_voted;
  end

  assign locked = voted.lock == LOCK_LOCKED;
  assign upset = state_all[0] != state_all[1] || state_all[0] != state_all[2] ||
                 kept_all[0] != kept_all[1] || kept_all[0] != kept_all[2];

endmodule
