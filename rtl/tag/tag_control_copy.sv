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

  // own decoders of every word that the decisions read
  logic [63:0] descriptor, request, ack0, ack1;
  logic [29:0] timer, scan;
  logic [11:0] prefetch_tag, scrub_tag;
  logic        descriptor_single, descriptor_double, timer_single, timer_double;
  logic        free_single, free_double, scan_single, scan_double;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) descriptor_check (
    .codeword(descriptor_out), .data(descriptor), .corrected(),
    .single_error(descriptor_single), .double_error(descriptor_double), .syndrome()
  );

  secded_dec #(.DATA_W(30)) timer_check (
    .codeword(timer_out), .data(timer), .corrected(),
    .single_error(timer_single), .double_error(timer_double), .syndrome()
  );

  secded_dec #(.DATA_W(30)) scan_check (
    .codeword(scan_out), .data(scan), .corrected(),
    .single_error(scan_single), .double_error(scan_double), .syndrome()
  );

  secded_dec #(.DATA_W(12)) prefetch_check (
    .codeword(prefetch[voted.queue_read]), .data(prefetch_tag), .corrected(),
    .single_error(), .double_error(), .syndrome()
  );

  secded_dec #(.DATA_W(12)) free_check (
    .codeword(free_word), .data(), .corrected(),
    .single_error(free_single), .double_error(free_double), .syndrome()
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
    .single_error(), .double_error(), .syndrome()
  );

  secded_dec #(.DATA_W(64)) ack1_check (
    .codeword(ack_words[1]), .data(ack1), .corrected(),
    .single_error(), .double_error(), .syndrome()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // fields, header bytes in network order
  nic_pkg::tag_desc_t entry, requested;
  logic [15:0] ack_source;
  logic [23:0] ack_sequence;
  logic [11:0] ack_tag;

  assign entry = descriptor;
  assign requested = request;
  assign ack_source = {ack0[23:16], ack0[31:24]};
  assign ack_sequence = {ack1[7:0], ack1[15:8], ack1[23:16]};
  assign ack_tag = {ack1[35:32], ack1[47:40]};

  // each copy ignores the fields of the words it does not decide on
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{ack0[63:32], ack0[15:0], ack1[63:48], ack1[31:24], ack1[39:36],
                    requested.seq, requested.slot, requested.words_minus_one,
                    entry.slot, entry.words_minus_one, entry.syn,
                    timer[24:13], timer[0], scan, scan_double};
  /* verilator lint_on UNUSEDSIGNAL */

  logic [11:0] scan_elapsed;
  logic timed_out;

  assign scan_elapsed = voted.now - scan_out[12:1];
  assign timed_out = voted.elapsed >= {1'b0, timeout};

  logic grant_point;
  logic [3:0] ready;
  logic [1:0] pick;
  logic picked;
  logic [1:0] queue_after;
  logic pushed, popped, fetch;
  logic scan_proposes, proposal_after, use_next;
  logic double_any;
  action_t decision;
  logic [2:0] decided_event;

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

    // time base
    if (voted.prescale == 7'(PRESCALE - 1)) begin
      next.prescale = '0;
      next.now = voted.now + 12'd1;
    end else begin
      next.prescale = voted.prescale + 7'd1;
    end
    next.now_gray = gray(next.now);

    // free list pushes complete at the end of their write cycle
    pushed = voted.free_write && !voted.free_write_scrub && !voted.walking;
    popped = 1'b0;

    queue_after = voted.queue_count + 2'(voted.queue_load);
    if (voted.queue_load)
      next.queue_count = queue_after;

    decision = ACTION_KEEP;
    decided_event = '0;
    double_any = voted.double_error[0] || voted.double_error[1];
    scan_proposes = 1'b0;
    use_next = 1'b0;
    grant_point = 1'b0;
    ready = '0;
    pick = voted.turn;
    picked = 1'b0;
    proposal_after = voted.proposal_valid;

    if (voted.walking) begin
      // initialization walk, ending with the cycle that writes the last word
      if (voted.descriptor_write && voted.tag == TAG_W'(TAGS - 1)) begin
        next.walking = 1'b0;
        next.head = '0;
        next.tail = '0;
        next.count = COUNT_W'(TAGS);
        next.free_tags = COUNT_W'(TAGS);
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
              next.outstanding = entry.outstanding;
              next.ack_match = {6'd0, entry.dest} == ack_source && entry.seq == ack_sequence;
              next.sweep_match = voted.sweep_active && entry.dest == voted.sweep_destination
                              && entry.incarnation == voted.sweep_incarnation;
              next.elapsed = voted.now - timer[12:1];
              next.at_limit = timer[29:25] >= resend_limit;
              next.single_error = {free_single && voted.op == OP_SCRUB, timer_single, descriptor_single};
              next.double_error = {free_double && voted.op == OP_SCRUB, timer_double, descriptor_double};
              next.upset_report = {(free_single || free_double) && voted.op == OP_SCRUB,
                                   timer_single || timer_double, descriptor_single || descriptor_double};
            end
            3'd4: begin
              // decide on the pipeline's own read
              if (!double_any) begin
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
                      end else if (timed_out) begin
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
              next.stage = 3'd5;
              next.action = decision;
              next.event_type = decision == ACTION_RESEND ? 3'd2 : decided_event;
              next.descriptor_write = decision != ACTION_KEEP
                                   || (voted.single_error[0] && !voted.double_error[0]);
              next.timer_write = decision != ACTION_KEEP
                              || (voted.single_error[1] && !voted.double_error[1]);
              if (decision != ACTION_KEEP) begin
                next.free_write = 1'b1;
                next.free_write_address = voted.tail;
                next.free_write_tag = voted.tag;
                next.tail = voted.tail + TAG_W'(1);
              end else if (voted.single_error[2] && !voted.double_error[2]) begin
                next.free_write = 1'b1;
                next.free_write_scrub = 1'b1;
                next.free_write_address = voted.tag;
              end
              next.command_free = decision == ACTION_FREE;
              next.event_send = decision == ACTION_FREE;
              next.counters[COUNT_ACCEPTED] = voted.op == OP_ACK && decision == ACTION_FREE;
              next.counters[COUNT_STALE] = voted.op == OP_ACK && decision == ACTION_KEEP;
              next.counters[COUNT_EXPIRED] = voted.op == OP_EXPIRE && voted.outstanding
                                          && timed_out && !voted.sweep_match && !double_any;
              next.counters[COUNT_RETIRED] = voted.op == OP_EXPIRE && decision == ACTION_FREE
                                          && voted.sweep_match;
            end
            3'd5: begin
              if (voted.action == ACTION_RESEND) begin
                // the fresh tag, popped from the prefetch prefetch
                next.stage = 3'd6;
                next.tag = prefetch_tag;
                next.queue_read = !voted.queue_read;
                queue_after = queue_after - 2'd1;
                next.queue_count = queue_after;
                popped = 1'b1;
                next.descriptor_write = 1'b1;
                next.timer_write = 1'b1;
                next.command_send = 1'b1;
                next.event_send = 1'b1;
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
          // raw bits are enough, because a word with an error is proposed anyway
          scan_proposes = scan_single || scan_double
                       || (scan_out[0] && (scan_elapsed >= {1'b0, timeout} || voted.scan_in_sweep));
          if (scan_proposes) begin
            next.proposal_valid = 1'b1;
            next.proposal_tag = voted.scan_result_address;
          end
          if (voted.scan_in_sweep && voted.sweep_left != '0)
            next.sweep_left = voted.sweep_left - COUNT_W'(1);
        end
        next.scan_pending = voted.scan_read;
        next.scan_result_address = voted.scan_address;
        next.scan_discard = voted.timer_write && voted.tag == voted.scan_address;
        next.scan_in_sweep = voted.sweep_active;
      end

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
      if (ack_fetch_enabled(voted) && voted.ack_words != 2'd2) begin
        if (ack_valid[voted.ack_port]) begin
          ack_ready[voted.ack_port] = 1'b1;
          next.ack_words = voted.ack_words + 2'd1;
        end else if (voted.ack_words == 2'd0) begin
          next.ack_port = voted.ack_port + 2'd1;
        end
      end

      // arbitration
      grant_point = last_stage(voted);
      ready[TURN_ACK] = voted.ack_words == 2'd2 && command_room && event_room;
      ready[TURN_SCAN] = voted.proposal_valid && voted.queue_count != '0 && command_room && event_room;
      ready[TURN_REQUEST] = voted.request_staged
        && (voted.request_alloc
            ? voted.queue_count != '0 && voted.free_tags > COUNT_W'(RESERVE) && command_room
            : !voted.sweep_active);
      ready[TURN_SCRUB] = voted.scrub_pending;
      for (int offset = 0; offset < 4; offset++) begin
        if (!picked && ready[2'(voted.turn + 2'(offset))]) begin
          picked = 1'b1;
          pick = 2'(voted.turn + 2'(offset));
        end
      end

      if (grant_point && picked) begin
        next.turn = turn_t'(pick + 2'd1);
        next.stage = 3'd1;
        next.outstanding = 1'b0;
        next.ack_match = 1'b0;
        next.sweep_match = 1'b0;
        next.elapsed = '0;
        next.at_limit = 1'b0;
        next.single_error = '0;
        next.double_error = '0;
        next.action = ACTION_KEEP;
        case (turn_t'(pick))
          TURN_ACK: begin
            next.op = OP_ACK;
            next.tag = ack_tag;
            next.table_read = 1'b1;
            next.ack_words = '0;
            next.ack_port = voted.ack_port + 2'd1;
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
          end
        endcase
      end
      proposal_after = next.proposal_valid;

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
      if (pushed && !popped) next.free_tags = voted.free_tags + COUNT_W'(1);
      if (popped && !pushed) next.free_tags = voted.free_tags - COUNT_W'(1);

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

      // prefetch, never in the cycles where a SCRUB uses the free list
      if (voted.free_read && !voted.free_read_scrub)
        next.queue_load = 1'b1;
      fetch = !next.free_read && !(next.op == OP_SCRUB && next.stage == 3'd5)
           && 2'(next.queue_count) + 2'(next.queue_load) < 2'd2
           && (voted.count != '0 || pushed);
      if (fetch) begin
        next.free_read = 1'b1;
        next.free_read_address = voted.head;
        next.head = voted.head + TAG_W'(1);
      end
      if (pushed && !fetch) next.count = voted.count + COUNT_W'(1);
      if (fetch && !pushed) next.count = voted.count - COUNT_W'(1);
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
