(* keep_hierarchy *)
module nic_link_copy
  import link_pkg::*;
#(
  parameter int REPLAY_TICKS = 59,
  parameter int TRAIN_TICKS = 10,
  parameter int HUNT_TICKS = 640,
  parameter int COMMA_TICKS = 40,
  parameter int UI_TAPS = 67,
  parameter int LOCK_COMMAS = 3,
  parameter int LOSS_ERRORS = 4
) (
  input  logic                                    clk_link,
  input  logic                                    rst_link,
  input  logic                                    rst_por,
  input  logic                                    rst_core,

  input  link_state_t [2:0]                       state_all,
  output link_state_t                             state,
  input  link_kept_t [2:0]                        kept_all,
  output link_kept_t                              kept,
  input  link_fifo_t [2:0]                        fifo_all,
  output link_fifo_t                              fifo,

  // registered data path values, events only on character clocks
  input  link_char_t                              classes,
  input  logic                                    fast_tick,
  input  logic                                    slow_tick,
  input  logic                                    header_event,
  input  logic                                    length_bad,
  input  logic [15:0]                             header_seq,
  input  logic                                    body_complete,
  input  logic                                    crc_done,
  input  logic [31:0]                             crc,
  input  logic [31:0]                             crc_received,
  input  logic                                    word_event,

  // fragment FIFO write side
  output logic                                    push,
  output logic                                    commit,
  output logic [POINTER_W-1:0]                    gray,
  input  logic [POINTER_W-1:0]                    read_gray,
  output logic [POINTER_W-1:0]                    read_gray_sync,
  input  logic [2:0][POINTER_W-1:0]               read_gray_sync_all,
  output logic [POINTER_W-1:0]                    read_pointer,

  // credit hold from the core clock
  input  logic                                    credit_hold,
  output logic                                    hold_sync,
  input  logic [2:0]                              hold_sync_all,

  output logic [NUM_COUNTERS-1:0][INCREMENT_W-1:0] count_increment,
  output logic                                    locked,
  output logic                                    parity,
  input  logic [2:0]                              parity_all,
  output logic                                    upset
);

  function automatic logic [POINTER_W-1:0] to_gray(logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    for (int i = 0; i < POINTER_W; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // votes of all three copies
  link_state_t voted;
  link_kept_t  kept_voted;
  link_fifo_t  fifo_voted;

  tmr_vote #(.WIDTH($bits(link_state_t))) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted)
  );
  tmr_vote #(.WIDTH($bits(link_kept_t))) kept_vote (
    .a(kept_all[0]), .b(kept_all[1]), .c(kept_all[2]), .y(kept_voted)
  );
  tmr_vote #(.WIDTH($bits(link_fifo_t))) fifo_vote (
    .a(fifo_all[0]), .b(fifo_all[1]), .c(fifo_all[2]), .y(fifo_voted)
  );

  // credit hold, each copy synchronizes its own input and votes all three
  sync_bits #(.WIDTH(1), .STAGES(2)) hold_synchronizer (
    .clk(clk_link),
    .rst(rst_link),
    .in(credit_hold),
    .out(hold_sync)
  );

  logic hold;
  tmr_vote #(.WIDTH(1)) hold_vote (
    .a(hold_sync_all[0]), .b(hold_sync_all[1]), .c(hold_sync_all[2]), .y(hold)
  );

  // the FIFO write side leaves reset three clocks after power-on and core resets end, so
  // at least one character clock sees a core reset however short it was
  logic       fifo_reset, in_reset;
  logic [2:0] reset_hold;
  assign fifo_reset = rst_por | rst_core;
  always_ff @(posedge clk_link or posedge fifo_reset) begin
    if (fifo_reset) reset_hold <= '1;
    else reset_hold <= {reset_hold[1:0], 1'b0};
  end
  assign in_reset = reset_hold[2];

  // read pointer
  sync_bits #(.WIDTH(POINTER_W), .STAGES(2)) read_synchronizer (
    .clk(clk_link),
    .rst(in_reset),
    .in(read_gray),
    .out(read_gray_sync)
  );

  logic [POINTER_W-1:0] read_gray_voted;
  tmr_vote #(.WIDTH(POINTER_W)) read_vote (
    .a(read_gray_sync_all[0]), .b(read_gray_sync_all[1]), .c(read_gray_sync_all[2]), .y(read_gray_voted)
  );

  // the voted read pointer is registered before its conversion, which only delays a free slot
  logic [POINTER_W-1:0] read_gray_held;
  always_ff @(posedge clk_link or posedge in_reset) begin
    if (in_reset) begin
      read_gray_held <= '0;
      read_pointer <= '0;
      gray <= '0;
    end else begin
      read_gray_held <= read_gray_voted;
      read_pointer <= from_gray(read_gray_held);
      gray <= to_gray(fifo_voted.published);
    end
  end

  // decisions of a character clock, taken and registered below, and the next state; the apply bit
  // only marks the clock that applies a decision
  /* verilator lint_off UNUSEDSIGNAL */
  link_decision_t decide, decision;
  /* verilator lint_on UNUSEDSIGNAL */
  link_state_t    next;
  link_kept_t     kept_next;
  link_fifo_t     fifo_next;

  // one-hot forms of the next lock, training and frame states, the window error and the limits of
  // the small counters, registered every clock, so a character clock reads them without a vote;
  // each limit is compared with the value that its counter will have
  logic hunting, training, phase_down, phase_up, phase_decide, phase_jump, phase_centre, phase_rise;
  logic frame_idle, frame_marker, frame_body, frame_check, window_error;
  logic blank_zero, comma_last, error_last, error_any, good_full;
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      {blank_zero, comma_last, error_last, error_any, good_full} <= 5'b10000;
      {hunting, training} <= 2'b10;
      {phase_down, phase_up, phase_decide, phase_jump, phase_centre, phase_rise} <= '0;
      {frame_idle, frame_marker, frame_body, frame_check} <= 4'b1000;
      window_error <= 1'b0;
    end else begin
      blank_zero <= decision.blank_clear || (!decision.blank_set &&
                    (decision.blank_step ? voted.blank == 2'd1 : voted.blank == '0));
      comma_last <= !decision.comma_clear &&
                    (decision.comma_step ? voted.comma_hits == 2'(LOCK_COMMAS - 2) :
                                           voted.comma_hits == 2'(LOCK_COMMAS - 1));
      error_last <= !decision.error_clear &&
                    (decision.error_up ? voted.error_count == 3'(LOSS_ERRORS - 2) :
                     decision.error_down ? voted.error_count == 3'(LOSS_ERRORS) :
                                           voted.error_count == 3'(LOSS_ERRORS - 1));
      error_any <= !decision.error_clear && (decision.error_up ||
                   (decision.error_down ? voted.error_count != 3'd1 : voted.error_count != '0));
      good_full <= !decision.good_clear &&
                   (decision.good_step ? voted.good_run == 6'h3E : voted.good_run == '1);
      hunting <= next.lock == LOCK_HUNT;
      training <= next.lock == LOCK_TRAIN;
      // a training phase is set only while training; the first window upwards is a phase of its own,
      // and phase_up covers it as well
      phase_down <= next.lock == LOCK_TRAIN && next.train_phase == TRAIN_DOWN;
      phase_up <= next.lock == LOCK_TRAIN && next.train_phase[1:0] == TRAIN_UP[1:0];
      phase_decide <= next.lock == LOCK_TRAIN && next.train_phase == TRAIN_DECIDE;
      phase_jump <= next.lock == LOCK_TRAIN && next.train_phase == TRAIN_JUMP;
      phase_centre <= next.lock == LOCK_TRAIN && next.train_phase == TRAIN_CENTRE;
      phase_rise <= next.lock == LOCK_TRAIN && next.train_phase == TRAIN_RISE;
      frame_idle <= next.frame == FRAME_IDLE;
      frame_marker <= next.frame == FRAME_MARKER;
      frame_body <= next.frame == FRAME_BODY;
      frame_check <= next.frame == FRAME_CHECK;
      window_error <= next.window_error;
    end
  end

  // The unpublished flag resets with the FIFO write side, not with the link. Held by the link reset,
  // it let the copy whose reset wire was released first publish a word a clock ahead of the others.
  logic unpublished;
  always_ff @(posedge clk_link or posedge in_reset) begin
    if (in_reset) unpublished <= 1'b0;
    else unpublished <= fifo_voted.published != fifo_voted.committed;
  end

  // comparisons registered every clock from voted state, so they need no vote of their own; the
  // CRC and sequence number comparisons take two steps, which the data path waits for
  logic       full, crc_good, header_bad, limit_ready, limit_ready_next;
  logic [3:0] crc_match;
  logic [1:0] seq_match;
  logic tap_differs, tap_above, tap_zero, tap_top, below_edge, room_up, room_down, settled;
  logic low_open, high_open, target_wait;
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      full <= 1'b1;
      crc_match <= '0;
      crc_good <= 1'b0;
      seq_match <= '0;
      header_bad <= 1'b1;
      limit_ready <= 1'b0;
      tap_differs <= 1'b1;
      tap_above <= 1'b0;
      tap_zero <= 1'b0;
      tap_top <= 1'b0;
      below_edge <= 1'b0;
      room_up <= 1'b0;
      room_down <= 1'b0;
      settled <= 1'b0;
      low_open <= 1'b0;
      high_open <= 1'b0;
      target_wait <= 1'b0;
    end else begin
      full <= fifo_voted.pointer == {!read_pointer[POINTER_W-1], read_pointer[POINTER_W-2:0]};
      for (int i = 0; i < 4; i++) crc_match[i] <= crc_received[8*i +: 8] == ~crc[8*i +: 8];
      crc_good <= &crc_match;
      seq_match <= {header_seq[15:8] == kept_voted.expected_seq[15:8],
                    header_seq[7:0] == kept_voted.expected_seq[7:0]};
      header_bad <= length_bad || !(&seq_match);
      limit_ready <= limit_ready_next;
      tap_differs <= voted.tap != voted.target;
      tap_above <= voted.target < voted.tap;
      tap_zero <= voted.tap == '0;
      tap_top <= voted.tap == '1;
      below_edge <= voted.target < voted.edge_low;
      room_up <= below(16'(voted.target), 16'(127 - UI_TAPS));
      room_down <= !below(16'(voted.edge_low), 16'(UI_TAPS + 1));
      settled <= !tap_differs && voted.settle == '0 && !target_wait && !decision.target_load;
      // the eye reaches an end of the delay line when its low edge is tap 0 or its high edge,
      // held in the target at the decision, is tap 127
      low_open <= voted.edge_low == '0;
      high_open <= voted.target == '1;
      // the delay line waits a clock after a new target, until the comparisons above have it
      target_wait <= decision.target_load;
    end
  end

  // each copy takes the character classes into its own register, on the same clock as the data
  // path and its events; a character on the clock that applies a decision is dropped, so the valid
  // bit is the character clock
  link_char_t character;
  logic       event_next;
  assign event_next = classes.valid && !character.valid;
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      character <= '0;
    end else begin
      character <= classes;
      character.valid <= event_next;
    end
  end

  // character classes as plain signals
  logic       event_clock, char_comma, char_start, char_stop, char_marker, char_data, char_bad, char_code_error;
  logic [7:0] char_value;
  assign {event_clock, char_comma, char_start, char_stop, char_marker, char_data, char_bad, char_code_error,
          char_value} = character;

  // the character clock with the lock and frame states, registered from the next state like the
  // one-hot forms above
  logic event_hunting, event_training, event_locked, event_body, event_check, event_locked_body, event_locked_check;
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      {event_hunting, event_training, event_locked, event_body, event_check, event_locked_body, event_locked_check} <= '0;
    end else begin
      event_hunting <= event_next && next.lock == LOCK_HUNT;
      event_training <= event_next && next.lock == LOCK_TRAIN;
      event_locked <= event_next && next.lock == LOCK_LOCKED;
      event_body <= event_next && next.frame == FRAME_BODY;
      event_check <= event_next && next.frame == FRAME_CHECK;
      event_locked_body <= event_next && next.lock == LOCK_LOCKED && next.frame == FRAME_BODY;
      event_locked_check <= event_next && next.lock == LOCK_LOCKED && next.frame == FRAME_CHECK;
    end
  end

  // decisions are taken on a character clock from the voted state and applied on the next clock;
  // characters come at least two clocks apart and the data path issues ticks, words and header
  // checks only with a character, so the state that a decision reads holds until it is applied.
  // values are worked out without the event conditions, which only enable the writes
  logic           measuring, count_tick, at_limit, gap_limit, hunt_end;
  logic           comma_hit, locking, window_bad, train_end, take_decision, take_jump;
  logic           edge_found, top_found, edge_rise, jump_up, jump_down, in_body, end_char, unframe, passing, fail;

  always @* begin
    decide = '0;
    measuring = settled;
    decide.apply = event_clock;

    // one counter times the hunt, the training window and the comma gap
    count_tick = (event_training && fast_tick && measuring) || (event_clock && !event_training && slow_tick);
    at_limit = count_tick && limit_ready;
    gap_limit = slow_tick && limit_ready;
    hunt_end = event_hunting && slow_tick && limit_ready;
    decide.tick = count_tick;

    // word lock
    comma_hit = event_hunting && blank_zero && !char_code_error && char_comma && measuring;
    locking = comma_hit && comma_last;
    decide.lose = (event_locked && (gap_limit || (char_bad && error_last))) ||
                  (event_clock && !(event_hunting || event_training || event_locked));
    unframe = event_clock && (!event_locked || gap_limit || (char_bad && error_last));

    decide.blank_clear = event_clock && !event_hunting;
    decide.blank_set = event_hunting && blank_zero && char_code_error;
    decide.blank_step = event_hunting && !blank_zero;
    decide.comma_clear = (event_clock && !event_hunting) || locking || decide.blank_set;
    decide.comma_step = comma_hit;
    decide.error_clear = event_clock && !event_locked;
    decide.error_up = event_locked && char_bad;
    decide.error_down = event_locked && !char_bad && good_full && error_any;
    decide.good_clear = event_clock && (!event_locked || char_bad);
    decide.good_step = event_locked && !char_bad;

    // training, the target equals the tap whenever a window ends
    window_bad = window_error || char_bad;
    train_end = event_training && fast_tick && measuring && limit_ready;
    take_decision = event_training && phase_decide && !target_wait;
    take_jump = event_training && phase_jump && !target_wait;
    edge_found = window_bad || tap_zero;
    top_found = window_bad || tap_top;
    // the lane phase can wander by a tap in a window, so errors at the low edge on the way up
    // raise the edge by a tap instead of ending the eye there
    edge_rise = window_bad && phase_rise && !tap_top;
    // an eye cut off by the end of the delay line has a whole neighbour one bit away, so the
    // link moves there once and trains again at the new bit alignment
    jump_up = !voted.jumped && low_open && room_up;
    jump_down = !voted.jumped && high_open && room_down;

    decide.lock_value = hunting ? (voted.trained ? LOCK_LOCKED : LOCK_TRAIN) : LOCK_HUNT;
    decide.trained_value = training;
    decide.edge_zero = !window_bad;
    decide.jumped_value = phase_jump;
    decide.window_value = training && measuring && window_bad && !at_limit && !phase_decide;
    decide.target_halve = phase_decide && !below_edge;
    decide.phase_value = TRAIN_DOWN;
    decide.step = 8'd32;
    // the eye is measured downwards to its low edge and then upwards through it, the high edge
    // waits in the target for the decision, and no tap without errors up to tap 127 means a new
    // start half a bit away
    if (phase_down) begin
      decide.phase_value = TRAIN_RISE;
      decide.step = window_bad ? 8'd1 : tap_zero ? 8'd0 : 8'hFF;
    end else if (phase_up) begin
      decide.phase_value = top_found ? TRAIN_DECIDE : TRAIN_UP;
      decide.step = window_bad && !edge_rise ? 8'hFF : 8'd1;
    end else if (phase_decide) begin
      decide.phase_value = !below_edge && (jump_up || jump_down) ? TRAIN_JUMP : TRAIN_CENTRE;
      decide.step = below_edge ? 8'd32 : 8'(voted.edge_low);
    end else if (phase_jump) begin
      // a jump is taken up only from an eye open at tap 0, and down only from one open at tap 127
      decide.step = low_open ? 8'(UI_TAPS) : 8'(-UI_TAPS);
    end

    decide.lock_write = locking || decide.lose ||
                        (train_end && phase_centre) || (take_decision && below_edge) || take_jump;
    decide.trained_write = (hunt_end && !locking) || (train_end && phase_centre) ||
                           decide.lose;
    decide.phase_write = (locking && !voted.trained) || take_decision ||
                         (train_end && phase_down && edge_found) ||
                         (train_end && phase_up && (top_found || phase_rise) && !edge_rise);
    decide.window_write = event_training || locking;
    decide.edge_write = train_end && ((phase_down && edge_found) || edge_rise);
    decide.jumped_write = (train_end && phase_centre) || (take_decision && below_edge) || take_jump;
    decide.target_load = (hunt_end && !locking) || take_decision || take_jump ||
                         (train_end && phase_down) ||
                         (train_end && phase_up && (window_bad || !tap_top));

    // the window restarts on every character clock of training until the tap has settled
    decide.count_clear = locking || hunt_end || train_end || take_decision || take_jump || decide.lose ||
                         (event_locked && char_comma) || (event_training && !measuring);

    // framing, a fragment whose check passes is committed even when the character that follows
    // its late check loses the lock
    in_body = frame_body || frame_check;
    end_char = char_stop && body_complete;
    passing = crc_done && crc_good && ((event_locked_body && end_char && !gap_limit) || event_locked_check) &&
              !in_reset && !(header_event && header_bad) && !(word_event && full);
    decide.crc_fail = crc_done && !crc_good && ((event_locked_body && end_char) || event_locked_check);
    fail = decide.crc_fail ||
           (event_body && !end_char && (!char_data || body_complete)) ||
           (event_check && !crc_done) ||
           ((event_body || event_check) && ((header_event && header_bad) || (word_event && full) || in_reset));
    decide.discard = fail || (unframe && in_body && !passing);
    decide.commit = passing;
    decide.push = (event_body || event_check) && word_event && !full && !in_reset;
    decide.pending = passing ? fifo_voted.pointer - fifo_voted.committed : '0;

    // the frame after a character, a start delimiter directly after a passed late check opens
    // the next fragment
    decide.frame_clear = unframe || decide.discard;
    decide.frame_set = event_locked;
    if (frame_body) decide.frame_value = !end_char ? FRAME_BODY : crc_done ? FRAME_IDLE : FRAME_CHECK;
    else if (frame_marker) decide.frame_value = FRAME_IDLE;
    else if (frame_check && !crc_done) decide.frame_value = FRAME_CHECK;
    else if (char_start && !voted.replay_wait) decide.frame_value = FRAME_BODY;
    else if (char_marker) decide.frame_value = FRAME_MARKER;
    else decide.frame_value = FRAME_IDLE;
    decide.drop = event_locked && frame_idle && char_start && voted.replay_wait;

    // replay marker and timer
    decide.wait_clear = event_locked && frame_marker && char_data &&
                        char_value == voted.replay_count;
    decide.timer_tick = event_clock && slow_tick && voted.replay_wait;
    decide.timer_last = voted.replay_timer == REPLAY_TIMER_W'(REPLAY_TICKS - 1);
  end

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) decision <= '0;
    else decision <= decide;
  end

  // state updates, each field from its voted value and the registered decision
  logic [NUM_COUNTERS-1:0] count;
  logic                    emit, step_tap, publish, raise;
  logic [LOCK_COUNT_W-1:0] limit;
  logic [3:0]              fill_add;
  logic [7:0]              target_sum;

  assign target_sum = 8'(voted.target) + decision.step;

  always @* begin
    next = voted;
    kept_next = kept_voted;
    fifo_next = fifo_voted;
    count = '0;
    next.running = 1'b1;

    // gearbox, a slip drops the oldest bit on a clock without a character
    emit = !below(16'(voted.fill), 16'd6);
    fill_add = voted.fill + 4'd4;
    next.fill = emit ? fill_add - 4'd10 : fill_add;
    if (voted.slip_pending && !emit) begin
      next.fill = fill_add - 4'd1;
      next.slip_pending = 1'b0;
    end
    if (decision.blank_set) next.slip_pending = 1'b1;

    // the delay line steps one tap on a fast tick, at least five clocks apart, and waits a clock
    // after a new target; the direction settles a clock ahead of the move pulse, because the
    // delay cell samples it there
    step_tap = fast_tick && !target_wait && tap_differs && voted.direction == tap_above;
    next.move = step_tap;
    if (!voted.move && !target_wait && tap_differs) next.direction = tap_above;
    next.tap = voted.tap + {{6{step_tap && voted.direction}}, step_tap};
    if (step_tap) begin
      next.settle = 2'd2;
    end else if (!tap_differs && voted.settle != '0 && fast_tick) begin
      next.settle = voted.settle - 2'd1;
    end

    // lock counter, the limit is compared with the next count
    if (decision.count_clear) next.lock_count = '0;
    else next.lock_count = voted.lock_count + LOCK_COUNT_W'(decision.tick);
    limit = hunting ? LOCK_COUNT_W'(HUNT_TICKS - 1) : training ? LOCK_COUNT_W'(TRAIN_TICKS - 1) :
                                                    LOCK_COUNT_W'(COMMA_TICKS - 1);
    limit_ready_next = !decision.count_clear &&
                       (decision.tick ? voted.lock_count == limit - 1'b1 : voted.lock_count == limit);

    // word lock and training
    if (decision.lock_write) next.lock = decision.lock_value;
    if (decision.trained_write) next.trained = decision.trained_value;
    if (decision.comma_clear) next.comma_hits = '0;
    else next.comma_hits = voted.comma_hits + 2'(decision.comma_step);
    if (decision.blank_clear) next.blank = '0;
    else if (decision.blank_set) next.blank = 2'd3;
    else if (decision.blank_step) next.blank = voted.blank - 2'd1;
    if (decision.error_clear) next.error_count = '0;
    else if (decision.error_up) next.error_count = voted.error_count + 3'd1;
    else if (decision.error_down) next.error_count = voted.error_count - 3'd1;
    if (decision.good_clear) next.good_run = '0;
    else next.good_run = voted.good_run + 6'(decision.good_step);
    if (decision.phase_write) next.train_phase = decision.phase_value;
    if (decision.window_write) next.window_error = decision.window_value;
    if (decision.jumped_write) next.jumped = decision.jumped_value;

    // one adder moves the target: a step of the sweep, a jump, or the centre of the eye
    if (decision.target_load) next.target = decision.target_halve ? target_sum[7:1] : target_sum[6:0];
    if (decision.edge_write) next.edge_low = decision.edge_zero ? '0 : target_sum[6:0];

    // framing and replay, a discard raises the replay count once and later fragments wait for
    // the matching marker; the timeout covers a 2,040-byte fragment already in flight (34 us) and
    // the board's turnaround with a margin of two, and stays far below the 100 ms recovery bound
    if (decision.frame_clear) next.frame = FRAME_IDLE;
    else if (decision.frame_set) next.frame = decision.frame_value;
    raise = (decision.discard && !voted.replay_wait) ||
            (decision.timer_tick && decision.timer_last && !decision.discard);
    if (decision.discard) next.replay_wait = 1'b1;
    else if (decision.wait_clear) next.replay_wait = 1'b0;
    if (raise) next.replay_timer = '0;
    else next.replay_timer = voted.replay_timer + REPLAY_TIMER_W'(decision.timer_tick && !decision.discard);
    next.replay_count = voted.replay_count + 8'(raise);

    // FIFO write side, outside a fragment the write pointer stays on the committed one
    push = decision.push;
    commit = decision.commit;
    fifo_next.pointer = fifo_voted.pointer + POINTER_W'(push);
    if (decision.discard || !(frame_body || frame_check)) fifo_next.pointer = fifo_voted.committed;
    if (decision.commit) fifo_next.committed = fifo_voted.pointer;
    kept_next.committed_words = kept_voted.committed_words + 19'(decision.pending);
    kept_next.expected_seq = kept_voted.expected_seq + 16'(decision.commit);

    // the published pointer steps one word every other clock, so its Gray code changes one bit at
    // a time, and the comparison registered on the clock between steps sees the last step
    fifo_next.publish_phase = !fifo_voted.publish_phase;
    publish = fifo_voted.publish_phase && unpublished;
    fifo_next.published = fifo_voted.published + POINTER_W'(publish);

    count[COUNT_FRAGMENTS] = decision.commit;
    count[COUNT_DISCARDS] = decision.discard || decision.drop;
    count[COUNT_CRC_ERRORS] = decision.crc_fail;
    count[COUNT_REPLAYS] = raise;
    count[COUNT_CHARACTER_ERRORS] = decision.error_up;
    count[COUNT_LOCK_LOSSES] = decision.lose;
    count[COUNT_WORDS] = publish;
    count[COUNT_HOLD_CLOCKS] = hold;
  end

  // registers
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) state <= '0;
    else state <= next;
  end

  always_ff @(posedge clk_link or posedge rst_por) begin
    if (rst_por) kept <= '0;
    else kept <= kept_next;
  end

  always_ff @(posedge clk_link or posedge in_reset) begin
    if (in_reset) fifo <= '0;
    else fifo <= fifo_next;
  end

  always_ff @(posedge clk_link or posedge rst_por) begin
    if (rst_por) count_increment <= '0;
    else count_increment <= count;
  end

  // a flipped register shows in this copy's parity for one clock, before the vote repairs it;
  // the parity is taken in two registered steps to keep its tree short
  logic [3:0] parity_part;
  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      parity_part <= '0;
      parity <= 1'b0;
    end else begin
      parity_part <= {^state[$bits(state)-1:$bits(state)/2], ^state[$bits(state)/2-1:0], ^kept, ^fifo};
      parity <= ^parity_part;
    end
  end

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) locked <= 1'b0;
    else locked <= next.lock == LOCK_LOCKED;
  end

  assign upset = parity_all[0] != parity_all[1] || parity_all[0] != parity_all[2];

endmodule
