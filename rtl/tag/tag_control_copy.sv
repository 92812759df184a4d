(* keep_hierarchy *)
module tag_control_copy
  import tag_pkg::*;
(
  input  logic                               clk_tag,
  input  logic                               rst_tag,

  input  logic [2:0][CONTROL_W-1:0]          state_all,
  output control_t                           state,
  output logic                               disagree,

  // table outputs
  input  logic [DESCRIPTOR_W-1:0]            descriptor_out,
  input  logic [TIMER_W-1:0]                 timer_out,
  input  logic [TIMER_W-1:0]                 scan_out,
  input  logic [1:0][FREE_W-1:0]             prefetch,
  input  logic [FREE_W-1:0]                  free_word,

  // inputs held by the data path
  input  logic [1:0][DESCRIPTOR_W-1:0]       ack_words,

  // request stream head
  input  logic                               request_valid,
  output logic                               request_ready,
  input  logic [DESCRIPTOR_W-1:0]            request_descriptor,

  input  logic [PORTS-1:0]                   ack_valid,
  output logic [PORTS-1:0]                   ack_ready,
  input  logic [2:0][PORTS-1:0]              ack_flushed_all,

  input  logic                               command_room,
  input  logic                               event_room,

  input  logic                               scrub_valid,
  output logic                               scrub_ready,
  input  logic [FREE_W-1:0]                  scrub_word,

  input  logic [2:0][10:0]                   timeout_all,
  input  logic [2:0][4:0]                    resend_limit_all
);

  control_t voted, next;

  tmr_vote #(.WIDTH(CONTROL_W)) vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  assign disagree = (state_all[0] != state_all[1]) || (state_all[0] != state_all[2]);

  // configuration from the core domain
  logic [2:0][15:0] configuration_raw, configuration_sync;
  logic [10:0] timeout;
  logic [4:0]  resend_limit;

  for (genvar i = 0; i < 3; i++) begin : configuration_copy
    assign configuration_raw[i] = {resend_limit_all[i], timeout_all[i]};
  end

  sync_bits #(.WIDTH(48)) configuration_sync_stage (
    .clk(clk_tag),
    .rst(rst_tag),
    .in(configuration_raw),
    .out(configuration_sync)
  );

  tmr_vote #(.WIDTH(16)) configuration_vote (
    .a(configuration_sync[0]),
    .b(configuration_sync[1]),
    .c(configuration_sync[2]),
    .y({resend_limit, timeout})
  );

  // A port's ACK FIFO is emptied when either side is reset. Its read copies flag that with
  // registers of the tag clock, which are voted here.
  logic [PORTS-1:0] ack_flushed;

  tmr_vote #(.WIDTH(PORTS)) ack_flushed_vote (
    .a(ack_flushed_all[0]),
    .b(ack_flushed_all[1]),
    .c(ack_flushed_all[2]),
    .y(ack_flushed)
  );

  // own decoders of the words that the decisions read
  logic [63:0] request, ack0, ack1;
  logic [11:0] prefetch_tag, scrub_tag;
  logic [7:0]  ack0_syndrome, ack1_syndrome;
  logic        ack0_double, ack1_double;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(12)) prefetch_check (
    .codeword(prefetch[voted.queue_read]), .data(prefetch_tag), .corrected(),
    .single_error(), .double_error(), .syndrome()
  );

  secded_dec #(.DATA_W(12)) scrub_check (
    .codeword(scrub_word), .data(scrub_tag), .corrected(),
    .single_error(), .double_error(), .syndrome()
  );

  secded_dec #(.DATA_W(64)) request_check (
    .codeword(request_descriptor), .data(request), .corrected(),
    .single_error(), .double_error(), .syndrome()
  );

  secded_dec #(.DATA_W(64)) ack0_check (
    .codeword(ack_words[0]), .data(ack0), .corrected(),
    .single_error(), .double_error(), .syndrome(ack0_syndrome)
  );

  secded_dec #(.DATA_W(64)) ack1_check (
    .codeword(ack_words[1]), .data(ack1), .corrected(),
    .single_error(), .double_error(), .syndrome(ack1_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // stored bits of the pipeline's read, compared without correction
  nic_pkg::tag_desc_t stored, requested;
  logic [7:0] descriptor_syndrome;
  logic [6:0] timer_syndrome, scan_syndrome;
  logic [5:0] free_syndrome;

  assign stored = descriptor_out[63:0];
  assign requested = request;
  assign descriptor_syndrome = secded_pkg::secded64_syndrome(descriptor_out);
  assign timer_syndrome = secded_pkg::secded30_syndrome(timer_out);
  assign free_syndrome = secded_pkg::secded12_syndrome(free_word);
  assign scan_syndrome = secded_pkg::secded30_syndrome(scan_out);

  // ack fields, header bytes in network order
  logic [15:0] ack_source;
  logic [23:0] ack_sequence;
  logic [11:0] ack_tag;
  logic [7:0]  ack_incarnation;
  logic        ack_usable;

  assign ack_source = {ack0[23:16], ack0[31:24]};
  assign ack_incarnation = ack0[63:56];
  assign ack_sequence = {ack1[7:0], ack1[15:8], ack1[23:16]};
  assign ack_tag = {ack1[35:32], ack1[47:40]};
  assign ack0_double = DOUBLE64[ack0_syndrome];
  assign ack1_double = DOUBLE64[ack1_syndrome];
  assign ack_usable = !ack0_double && !ack1_double && ack_source[15:10] == '0;

  // each copy ignores the fields of the words it does not decide on
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{ack0[55:32], ack0[15:0], ack1[63:48], ack1[31:24], ack1[39:36],
                    requested.seq, requested.slot, requested.words_minus_one,
                    stored.slot, stored.words_minus_one, stored.syn,
                    timer_out[24:13], timer_out[0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // decide stage, from the registered syndromes
  logic descriptor_error, timer_error;
  logic descriptor_single, timer_single, free_single;
  logic error_any, double_any, sweep_restart;

  assign descriptor_error = voted.descriptor_error;
  assign timer_error = voted.timer_error;
  assign descriptor_single = SINGLE64[voted.descriptor_syndrome];
  assign timer_single = SINGLE30[voted.timer_syndrome];
  assign free_single = SINGLE12[voted.free_syndrome];
  assign error_any = descriptor_error || timer_error;
  assign double_any = (descriptor_error && !descriptor_single) || (timer_error && !timer_single);

  // The time-out test checks a stamp against the window of the TIMEOUT most recent times, whose
  // low end is registered with the time base. A stamp read from a table then goes through two
  // compares side by side instead of a subtract and then a compare.
  function automatic logic expired(logic [11:0] stamp, logic [12:0] low, logic [11:0] now,
                                   logic zero);
    logic above, below;
    above = stamp >= low[11:0];
    below = stamp <= now;
    return zero || !(low[12] ? above || below : above && below);
  endfunction

  logic grant_point;
  logic [3:0] ready;
  logic [1:0] pick;
  logic picked;
  logic [1:0] queue_after;
  logic pushed, popped, fetch, scrub_read, scrub_write, pop_pending, queue_ready;
  logic [1:0] queue_level;
  logic scan_proposes, proposal_after, use_next;
  action_t decision;
  logic [2:0] decided_event;
  logic pipeline_stale, decode_stale;

  // both neighbours of the free list count are formed ahead of the late fetch decision
  logic [COUNT_W-1:0] count_up, count_down;

  assign count_up = voted.count + COUNT_W'(1);
  assign count_down = voted.count - COUNT_W'(1);

  always_comb begin
    next = voted;
    request_ready = 1'b0;
    ack_ready = '0;
    scrub_ready = 1'b0;

    // single-cycle port and output registers
    next.table_read = 1'b0;
    next.descriptor_write = 1'b0;
    next.timer_write = 1'b0;
    next.free_write = 1'b0;
    next.free_write_scrub = 1'b0;
    next.free_read = 1'b0;
    next.free_read_scrub = 1'b0;
    next.free_capture = 1'b0;
    next.scan_read = 1'b0;
    next.command_send = 1'b0;
    next.command_free = 1'b0;
    next.event_send = 1'b0;
    next.scrub_answer = 1'b0;
    next.upset_report = '0;
    next.counters = '0;
    next.queue_load = 1'b0;

    // stored-bit compares of the word on the table outputs, used after CHECK
    next.outstanding = stored.outstanding;
    next.ack_match = stored.dest == voted.ack_destination && stored.seq == voted.ack_sequence
                  && stored.incarnation == voted.ack_incarnation;
    next.sweep_match = voted.sweep_active && stored.dest == voted.sweep_destination
                    && stored.incarnation == voted.sweep_incarnation;
    next.timed_out = expired(timer_out[12:1], voted.window_low, voted.now, voted.no_timeout);
    next.at_limit = timer_out[29:25] >= resend_limit;
    next.descriptor_syndrome = descriptor_syndrome;
    next.timer_syndrome = timer_syndrome;
    next.free_syndrome = free_syndrome;
    next.descriptor_error = descriptor_syndrome != '0;
    next.timer_error = timer_syndrome != '0;

    // time base
    if (voted.prescale == 7'(PRESCALE - 1)) begin
      next.prescale = '0;
      next.now = voted.now + 12'd1;
    end else begin
      next.prescale = voted.prescale + 7'd1;
    end
    next.now_gray = gray(next.now);
    next.window_low = {1'b0, next.now} - 13'(timeout) + 13'd1;
    next.no_timeout = timeout == '0;

    // free list pushes complete at the end of their write cycle
    pushed = voted.free_write && !voted.free_write_scrub && !voted.walking;
    popped = 1'b0;

    queue_after = voted.queue_count + 2'(voted.queue_load);
    if (voted.queue_load)
      next.queue_count = queue_after;

    decision = ACTION_KEEP;
    decided_event = '0;
    pipeline_stale = 1'b0;
    decode_stale = 1'b0;
    sweep_restart = 1'b0;
    scan_proposes = 1'b0;
    use_next = 1'b0;
    grant_point = 1'b0;
    ready = '0;
    pick = voted.turn;
    picked = 1'b0;
    proposal_after = voted.proposal_valid;
    scrub_read = 1'b0;
    scrub_write = 1'b0;
    fetch = 1'b0;
    queue_level = '0;
    pop_pending = 1'b0;
    queue_ready = 1'b0;

    if (voted.walking) begin
      // initialization walk, ending with the cycle that writes the last word
      if (voted.descriptor_write && voted.tag == TAG_W'(TAGS - 1)) begin
        next.walking = 1'b0;
        next.head = '0;
        next.tail = '0;
        next.count = COUNT_W'(TAGS);
        next.free_tags = COUNT_W'(TAGS);
        next.above_reserve = 1'b1;
      end else begin
        next.descriptor_write = 1'b1;
        next.timer_write = 1'b1;
        next.tag = voted.walk_address;
        next.free_write = 1'b1;
        next.free_write_address = voted.walk_address;
        next.free_write_tag = voted.walk_address;
        next.walk_address = voted.walk_address + TAG_W'(1);
      end
    end else begin
      // operation stages
      case (voted.op)
        OP_ALLOC: begin
          if (voted.stage == 3'd1) begin
            next.stage = 3'd2;
            next.descriptor_write = 1'b1;
            next.timer_write = 1'b1;
            next.command_send = 1'b1;
            next.counters[COUNT_ALLOCATED] = 1'b1;
          end
        end
        OP_ACK, OP_EXPIRE, OP_SCRUB: begin
          case (voted.stage)
            3'd1: begin
              next.stage = 3'd2;
              next.free_capture = voted.op == OP_SCRUB;
            end
            3'd2: next.stage = 3'd3;
            3'd3: begin
              next.stage = 3'd4;
              next.upset_report = {free_syndrome != '0 && voted.op == OP_SCRUB,
                                   timer_syndrome != '0, descriptor_syndrome != '0};
            end
            3'd4: begin
              // an entry with any error gets the correction write-back only
              if (!error_any) begin
                case (voted.op)
                  OP_ACK: begin
                    if (voted.outstanding && voted.ack_match) begin
                      decision = ACTION_FREE;
                      decided_event = 3'd1;
                    end
                  end
                  OP_EXPIRE: begin
                    if (voted.outstanding) begin
                      if (voted.sweep_match) begin
                        decision = ACTION_FREE;
                        decided_event = voted.sweep_restart ? 3'd4 : 3'd3;
                      end else if (voted.timed_out) begin
                        if (voted.at_limit) begin
                          decision = ACTION_FREE;
                          decided_event = 3'd3;
                        end else begin
                          decision = ACTION_RESEND;
                        end
                      end
                    end
                  end
                  default: ;
                endcase
              end

              // the sweep may have counted this entry already, so it starts its count again
              sweep_restart = voted.op == OP_EXPIRE && voted.sweep_active && error_any && !double_any;

              next.stage = 3'd5;
              next.action = decision;
              next.event_type = decided_event;
              next.descriptor_write = decision != ACTION_KEEP || descriptor_single;
              next.timer_write = decision != ACTION_KEEP || timer_single;
              if (decision != ACTION_KEEP) begin
                next.free_write = 1'b1;
                next.free_write_address = voted.tail;
                next.free_write_tag = voted.tag;
                next.tail = voted.tail + TAG_W'(1);
              end else if (voted.op == OP_SCRUB && free_single) begin
                next.free_write = 1'b1;
                next.free_write_scrub = 1'b1;
                next.free_write_address = voted.tag;
              end
              next.command_free = decision == ACTION_FREE;
              next.event_send = decision == ACTION_FREE;
              next.counters[COUNT_ACCEPTED] = voted.op == OP_ACK && decision == ACTION_FREE;
              pipeline_stale = voted.op == OP_ACK
                            && (error_any || !(voted.outstanding && voted.ack_match));
              next.counters[COUNT_EXPIRED] = voted.op == OP_EXPIRE && voted.outstanding
                                          && voted.timed_out && !voted.sweep_match && !error_any;
              next.counters[COUNT_RETIRED] = voted.op == OP_EXPIRE && decision == ACTION_FREE
                                          && voted.sweep_match;
            end
            3'd5: begin
              if (voted.action == ACTION_RESEND) begin
                // the fresh tag, popped from the prefetch queue
                next.stage = 3'd6;
                next.tag = prefetch_tag;
                next.queue_read = !voted.queue_read;
                queue_after = queue_after - 2'd1;
                next.queue_count = queue_after;
                popped = 1'b1;
                next.descriptor_write = 1'b1;
                next.timer_write = 1'b1;
                next.command_send = 1'b1;
                next.counters[COUNT_RESENT] = 1'b1;
              end
              next.scrub_answer = voted.op == OP_SCRUB && voted.scrub_external;
            end
            default: ;
          endcase
        end
        default: ;
      endcase

      if (last_stage(voted)) begin
        next.op = OP_IDLE;
        next.stage = '0;
      end

      // scanner, one read every other cycle
      next.phase = !voted.phase;
      if (!voted.phase) begin
        if (voted.scan_pending && voted.scan_use) begin
          // stored bits are enough, because a word with an error is proposed anyway
          scan_proposes = scan_syndrome != '0
                       || (scan_out[0] && (expired(scan_out[12:1], voted.window_low, voted.now,
                                                   voted.no_timeout)
                                           || voted.scan_in_sweep));
          // a used read finds the proposal register empty, so its tag is loaded without the
          // time-out test, which keeps the test off the twelve tag bits
          if (scan_proposes) next.proposal_valid = 1'b1;
          next.proposal_tag = voted.scan_result_address;
          if (voted.scan_in_sweep && voted.sweep_left != '0)
            next.sweep_left = voted.sweep_left - COUNT_W'(1);
        end
        next.scan_pending = voted.scan_read;
        next.scan_result_address = voted.scan_address;
        next.scan_discard = voted.timer_write && voted.tag == voted.scan_address;
        next.scan_in_sweep = voted.sweep_active;
      end
      if (sweep_restart)
        next.sweep_left = COUNT_W'(TAGS);

      // retire sweep ends after its last proposal has been decided
      if (voted.sweep_active && voted.sweep_left == '0 && !voted.proposal_valid
          && voted.op != OP_EXPIRE)
        next.sweep_active = 1'b0;

      // scrub walker and scrub port
      next.scrub_timer = voted.scrub_timer + 7'd1;
      if (!voted.scrub_pending) begin
        if (voted.scrub_timer == 7'd127) begin
          next.scrub_pending = 1'b1;
          next.scrub_external = 1'b0;
          next.scrub_address = voted.scrub_walk;
          next.scrub_walk = voted.scrub_walk + TAG_W'(1);
        end else if (scrub_valid) begin
          scrub_ready = 1'b1;
          next.scrub_pending = 1'b1;
          next.scrub_external = 1'b1;
          next.scrub_address = scrub_tag;
        end
      end

      // ack holder, two record words from one port at a time
      // a lone first word belongs to a record that a reset emptied from the port's FIFO, so it is
      // dropped and the next word taken is a record head
      if (voted.ack_words == 2'd1 && ack_flushed[voted.ack_port]) begin
        next.ack_words = '0;
      end else if (voted.ack_words != 2'd2) begin
        if (ack_valid[voted.ack_port]) begin
          ack_ready[voted.ack_port] = 1'b1;
          next.ack_words = voted.ack_words + 2'd1;
        end else if (voted.ack_words == 2'd0) begin
          next.ack_port = voted.ack_port + 2'd1;
        end
      end

      // decoded fields free the holder, and an unusable record is dropped as stale
      if (ack_decode_enabled(voted)) begin
        next.ack_words = '0;
        next.ack_port = voted.ack_port + 2'd1;
        next.ack_decoded = ack_usable;
        next.ack_tag = ack_tag;
        next.ack_destination = ack_source[9:0];
        next.ack_sequence = ack_sequence;
        next.ack_incarnation = ack_incarnation;
        decode_stale = !ack_usable;
      end

      // A stale decision and an unusable record can meet in one clock. The second count is
      // carried to the next clock, which has neither, because ACK decisions are five clocks
      // apart and decodes three.
      next.counters[COUNT_STALE] = pipeline_stale || decode_stale || voted.stale_carry;
      next.stale_carry = (pipeline_stale && decode_stale) || (pipeline_stale && voted.stale_carry)
                      || (decode_stale && voted.stale_carry);

      // Room is registered to keep the FIFO level logic off the grant path. Two words
      // of room are enough, because writes are at least two cycles apart.
      next.command_room = command_room;
      next.event_room = event_room;

      // The pick is registered a cycle ahead of the grant, so the grant reads no
      // arbiter. Readiness can only be lost by a grant, which clears the pick, or by the
      // pop of a resend in its cycle 5, which the queue test allows for.
      grant_point = last_stage(voted) && voted.pick_valid;
      pop_pending = voted.stage == 3'd5 && voted.action == ACTION_RESEND;
      queue_ready = pop_pending ? voted.queue_count[1] : voted.queue_count != '0;
      ready[TURN_ACK] = voted.ack_decoded && voted.command_room && voted.event_room;
      ready[TURN_SCAN] = voted.proposal_valid && queue_ready && voted.command_room && voted.event_room;
      ready[TURN_REQUEST] = voted.request_staged
        && (voted.request_alloc ? queue_ready && voted.above_reserve && voted.command_room
                                : !voted.sweep_active);
      ready[TURN_SCRUB] = voted.scrub_pending;
      for (int offset = 0; offset < 4; offset++) begin
        if (!picked && ready[2'(voted.turn + 2'(offset))]) begin
          picked = 1'b1;
          pick = 2'(voted.turn + 2'(offset));
        end
      end
      next.pick = turn_t'(pick);
      next.pick_valid = picked && !grant_point;

      if (grant_point) begin
        next.turn = turn_t'(voted.pick + 2'd1);
        next.stage = 3'd1;
        next.action = ACTION_KEEP;
        case (voted.pick)
          TURN_ACK: begin
            next.op = OP_ACK;
            next.tag = voted.ack_tag;
            next.table_read = 1'b1;
            next.ack_decoded = 1'b0;
          end
          TURN_SCAN: begin
            next.op = OP_EXPIRE;
            next.tag = voted.proposal_tag;
            next.table_read = 1'b1;
            next.proposal_valid = 1'b0;
          end
          TURN_REQUEST: begin
            next.request_staged = 1'b0;
            if (voted.request_alloc) begin
              next.op = OP_ALLOC;
              next.tag = prefetch_tag;
              next.queue_read = !voted.queue_read;
              queue_after = queue_after - 2'd1;
              next.queue_count = queue_after;
              popped = 1'b1;
            end else begin
              next.op = OP_RETIRE;
              next.sweep_active = 1'b1;
              next.sweep_destination = voted.request_destination;
              next.sweep_incarnation = voted.request_incarnation;
              next.sweep_restart = voted.request_restart;
              next.sweep_left = COUNT_W'(TAGS);
            end
          end
          default: begin
            next.op = OP_SCRUB;
            next.tag = voted.scrub_address;
            next.table_read = 1'b1;
            next.free_read = 1'b1;
            next.free_read_scrub = 1'b1;
            next.free_read_address = voted.scrub_address;
            next.scrub_pending = 1'b0;
            scrub_read = 1'b1;
          end
        endcase
      end

      // Only a grant changes the proposal in an odd cycle, so the scanner's test of the even
      // cycle is left out here, which keeps it off the path to the scan address.
      proposal_after = voted.proposal_valid && !(grant_point && voted.pick == TURN_SCAN);

      // request stage, taken from the stream head and decoded here
      if (request_stage_open(voted) && request_valid) begin
        request_ready = 1'b1;
        next.request_staged = 1'b1;
        next.request_alloc = requested.outstanding;
        next.request_destination = requested.dest;
        next.request_incarnation = requested.incarnation;
        next.request_restart = requested.syn;
      end
      // one adder each, with the change of this cycle
      // the reserve test is kept as a flag, so the arbiter reads no comparator
      if (pushed && !popped) begin
        next.free_tags = voted.free_tags + COUNT_W'(1);
        next.above_reserve = voted.free_tags >= COUNT_W'(RESERVE);
      end
      if (popped && !pushed) begin
        next.free_tags = voted.free_tags - COUNT_W'(1);
        next.above_reserve = voted.free_tags > COUNT_W'(RESERVE + 1);
      end

      // scanner address for the next even cycle
      if (voted.phase) begin
        next.scan_read = 1'b1;
        if (voted.scan_pending) begin
          use_next = !voted.scan_discard && !proposal_after;
          next.scan_use = use_next;
          next.scan_address = use_next ? voted.scan_result_address + TAG_W'(1)
                                       : voted.scan_result_address;
        end
      end

      // prefetch, never in the cycles where a SCRUB reads or writes the free list
      if (voted.free_read && !voted.free_read_scrub)
        next.queue_load = 1'b1;
      scrub_write = voted.op == OP_SCRUB && voted.stage == 3'd4;
      // the level after this cycle is tested for both pop cases, so the grant selects last
      queue_level = voted.queue_count + 2'(voted.queue_load) + 2'(next.queue_load);
      fetch = !scrub_read && !scrub_write
           && (popped ? queue_level == 2'd1 || queue_level == 2'd2 : queue_level < 2'd2)
           && (voted.count != '0 || pushed);
      if (fetch) begin
        next.free_read = 1'b1;
        next.free_read_address = voted.head;
        next.head = voted.head + TAG_W'(1);
      end
      if (pushed && !fetch) next.count = count_up;
      if (fetch && !pushed) next.count = count_down;
    end
  end

  always_ff @(posedge clk_tag or posedge rst_tag) begin
    if (rst_tag) begin
      state <= '0;
      state.walking <= 1'b1;
    end else begin
      state <= next;
    end
  end

endmodule
