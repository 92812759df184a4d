(* keep_hierarchy *)
module nic_upset_log_copy
  import regs_pkg::*;
  import regs_state_pkg::*;
#(
  parameter int CHANNELS = 6
) (
  input  logic                             clk_core,
  input  logic                             rst,

  input  log_state_t [2:0]                 state_all,
  output log_state_t                       state,
  output logic                             parity,
  input  log_command_t [2:0]               command_all,

  // the valid of every channel copy, and the key of the report taken
  input  logic [CHANNELS-1:0][2:0]         report_valid,
  input  logic [KEY_CODE_W-1:0]            key_word
);

  // votes
  log_state_t             voted;
  log_command_t           command;
  logic [CHANNELS-1:0]    valid;

  tmr_vote #(.WIDTH($bits(log_state_t))) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted)
  );

  tmr_vote #(.WIDTH($bits(log_command_t))) command_vote (
    .a(command_all[0]), .b(command_all[1]), .c(command_all[2]), .y(command)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
    tmr_vote #(.WIDTH(1)) valid_vote (
      .a(report_valid[channel][0]), .b(report_valid[channel][1]), .c(report_valid[channel][2]), .y(valid[channel])
    );
  end

  // the key of the report taken is checked by every copy for itself
  report_key_t key;
  logic        key_double;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(12)) key_check (
    .codeword(key_word), .data(key), .corrected(), .single_error(), .double_error(key_double), .syndrome()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the memory field and the upset flags of the register port are the data path's
  logic unused;
  assign unused = ^{key.spare, key.memory, command.clocks_upset, command.registers_upset};

  // the first channel after the last one taken, or else the first one
  logic       any_valid, any_later;
  logic [2:0] pick, pick_later;

  always @* begin
    any_valid = 1'b0;
    any_later = 1'b0;
    pick = '0;
    pick_later = '0;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (valid[channel]) begin
        any_valid = 1'b1;
        pick = 3'(channel);
        if (3'(channel) > voted.channel) begin
          any_later = 1'b1;
          pick_later = 3'(channel);
        end
      end
    end
    if (any_later) pick = pick_later;
  end

  // only upset counters follow the resets of their domains
  function automatic logic clear_word(logic all, logic [NUM_DOMAINS-1:0] pending, logic [6:0] word);
    logic [15:0] padded;
    padded = 16'(pending);
    if (all) return 1'b1;
    return known_unit(word[6:2]) && word[1:0] != 2'd3 && padded[unit_domain(word[6:2])];
  endfunction

  // next state
  log_state_t next;
  logic       lose, lose_extra, lost_clear;

  always @* begin
    next = voted;
    next.log_read = 1'b0;
    next.log_write = 1'b0;
    next.counter_read = 1'b0;
    next.counter_write = 1'b0;
    next.check_log = 1'b0;
    next.check_counter = 1'b0;
    next.ready = '0;
    next.report_load = 1'b0;
    next.read_done = 1'b0;
    next.value_load = 1'b0;
    lose = 1'b0;
    lose_extra = 1'b0;
    lost_clear = 1'b0;

    // time stamp and scrub schedule, one word of each memory every 16 us
    if (command.tick) begin
      next.time_stamp = voted.time_stamp + 16'd1;
      if (voted.time_stamp[3:0] == 4'hF) next.scrub_due = 1'b1;
    end

    // requests from the register port and domain resets
    if (command.log_request) begin
      next.read_pending = 1'b1;
      next.read_select = command.log_select;
      next.read_index = command.log_index;
    end
    if (command.log_write) next.write_pending = 1'b1;
    if (command.restart_request) next.restart_pending = 1'b1;
    if (command.counter_clear != '0) next.clear_pending = voted.clear_pending | command.counter_clear;

    case (voted.operation)
      OP_IDLE: begin
        next.step = '0;
        next.log_scrub = 1'b0;
        if (voted.read_pending) begin
          if (voted.read_select == LOG_READ_STATUS || (voted.read_select != LOG_READ_WORD && voted.count == '0)) begin
            next.read_pending = 1'b0;
            next.value_load = 1'b1;
            if (voted.read_select == LOG_READ_STATUS) next.value_source = VALUE_STATUS;
            else next.value_source = VALUE_ZERO;
            next.operation = OP_ANSWER;
          end else begin
            next.operation = OP_READ;
          end
        end else if (voted.write_pending) begin
          next.write_pending = 1'b0;
          next.operation = OP_WRITE;
          next.counter_mode = MODE_WRITE;
          next.counter_address = WORD_MDIO;
        end else if (voted.restart_pending) begin
          next.restart_pending = 1'b0;
          next.operation = OP_COUNT;
          next.counter_address = WORD_RESTARTS;
        end else if (voted.clear_all || voted.clear_pending != '0) begin
          next.operation = OP_CLEAR;
          next.counter_mode = MODE_ZERO;
        end else if (voted.recount) begin
          next.recount = 1'b0;
          next.operation = OP_COUNT;
          next.counter_address = {voted.report_unit, voted.report_kind};
        end else if (any_valid) begin
          next.operation = OP_REPORT;
          next.channel = pick;
          next.ready = MAX_CHANNELS'(1) << pick;
          next.report_load = 1'b1;
        end else if (voted.scrub_due) begin
          next.scrub_due = 1'b0;
          next.operation = OP_SCRUB;
          next.log_scrub = 1'b1;
          next.counter_mode = MODE_KEEP;
        end
      end

      // the word is in the memory output register in step 3 and checked there, decoded in step 4
      OP_READ: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd0) begin
          if (voted.read_select == LOG_READ_WORD) begin
            next.counter_read = 1'b1;
            next.counter_address = voted.read_index;
          end else begin
            next.log_read = 1'b1;
            next.log_address = voted.head;
          end
        end
        if (voted.step == 3'd2) begin
          next.check_log = voted.read_select != LOG_READ_WORD;
          next.check_counter = voted.read_select == LOG_READ_WORD;
        end
        if (voted.step == 3'd4) begin
          next.value_load = 1'b1;
          if (voted.read_select == LOG_READ_WORD) next.value_source = VALUE_WORD;
          else if (voted.read_select == LOG_READ_HIGH) next.value_source = VALUE_HIGH;
          else next.value_source = VALUE_LOW;
          next.operation = OP_ANSWER;
          next.read_pending = 1'b0;
          if (voted.read_select == LOG_READ_LOW) begin
            next.head = voted.head + 9'd1;
            next.count = voted.count - 10'd1;
          end
        end
      end

      // the answer register is loaded, the register port sees done a clock later
      OP_ANSWER: begin
        next.read_done = 1'b1;
        next.operation = OP_IDLE;
        lost_clear = voted.value_source == VALUE_STATUS;
      end

      // the hand-over register is loaded in step 0, its key checked in step 1 and acted on in step 2
      OP_REPORT: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd1) begin
          next.report_unit = key.unit;
          next.report_kind = key.voter ? 2'd2 : key.uncorrectable ? 2'd1 : 2'd0;
          next.report_bad = key_double;
          next.report_lost = key.lost && !key_double;
        end
        if (voted.step == 3'd2) begin
          next.operation = OP_IDLE;
          lose_extra = voted.report_lost;
          if (voted.report_bad) begin
            lose = 1'b1;
          end else begin
            if (voted.count == 10'd512) begin
              lose = 1'b1;
            end else begin
              next.log_write = 1'b1;
              next.log_address = voted.tail;
              next.tail = voted.tail + 9'd1;
              next.count = voted.count + 10'd1;
            end
            if (known_unit(voted.report_unit)) begin
              next.operation = OP_COUNT;
              next.step = 3'd0;
              next.counter_address = {voted.report_unit, voted.report_kind};
            end
          end
        end
      end

      // counter raised by one: read in step 0, checked in step 3, new word in step 4, written in step 5
      OP_COUNT: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd0) begin
          next.counter_read = 1'b1;
          next.counter_mode = MODE_INCREMENT;
        end
        if (voted.step == 3'd2) next.check_counter = 1'b1;
        if (voted.step == 3'd4) next.counter_write = 1'b1;
        if (voted.step == 3'd5) next.operation = OP_IDLE;
      end

      // one word of each memory read, checked and written back corrected
      OP_SCRUB: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd0) begin
          next.log_read = 1'b1;
          next.log_address = voted.scrub_pointer;
          next.counter_read = 1'b1;
          next.counter_address = voted.scrub_pointer[6:0];
        end
        if (voted.step == 3'd2) begin
          next.check_log = 1'b1;
          next.check_counter = 1'b1;
        end
        if (voted.step == 3'd4) begin
          next.log_write = 1'b1;
          next.counter_write = 1'b1;
        end
        if (voted.step == 3'd5) begin
          next.scrub_pointer = voted.scrub_pointer + 9'd1;
          next.operation = OP_IDLE;
        end
      end

      // zero walk over the counters of the domains that were reset, a register port read interrupts it
      OP_CLEAR: begin
        next.step = 3'd1;
        if (voted.step == 3'd1) begin
          if (clear_word(voted.clear_all, voted.clear_pending, voted.clear_pointer)) begin
            next.counter_write = 1'b1;
            next.counter_address = voted.clear_pointer;
          end
          next.clear_pointer = voted.clear_pointer + 7'd1;
          if (voted.clear_pointer == 7'(MEMORY_WORDS - 1)) begin
            next.operation = OP_IDLE;
            next.clear_all = 1'b0;
            next.clear_pending = command.counter_clear;
            next.clear_pointer = '0;
          end
        end
        if (voted.read_pending || voted.write_pending) next.operation = OP_IDLE;
      end

      // a word written from the register port, the data path encodes it in step 0
      OP_WRITE: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd1) next.counter_write = 1'b1;
        if (voted.step == 3'd2) next.operation = OP_IDLE;
      end

      default: next.operation = OP_IDLE;
    endcase

    // a report whose count is not finished when a clear of its domain arrives is counted again after the walk,
    // so that every entry written after the clear request is counted. a clear that came during the report itself
    // is pending when the count starts
    if (voted.operation == OP_COUNT && clear_word(1'b0, voted.clear_pending | command.counter_clear,
                                                  voted.counter_address))
      next.recount = 1'b1;

    // a clear that arrives during a walk starts it again, because the words already passed are not yet cleared
    // for the new domain
    if (command.counter_clear != '0) next.clear_pointer = '0;

    // entries lost, saturating, cleared when read, counted a clock after the loss
    next.lose_count = 2'(lose) + 2'(lose_extra);
    if (lost_clear) next.lost = 16'(voted.lose_count);
    else if (&voted.lost[15:1]) next.lost = voted.lost | {15'h7FFF, voted.lose_count != 2'd0};
    else next.lost = voted.lost + 16'(voted.lose_count);
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      state <= '0;
      state.clear_all <= 1'b1;
      parity <= 1'b0;
    end else begin
      state <= next;
      parity <= ^state;
    end
  end

endmodule
