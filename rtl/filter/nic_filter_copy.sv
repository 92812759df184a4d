(* keep_hierarchy *)
module nic_filter_copy
  import filter_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core,

  input  filter_state_t [2:0]            state_all,
  output filter_state_t                  state,

  // configuration and time base, three copies
  input  logic [2:0][15:0]               quiet_time,
  input  logic [2:0][TIME_W-1:0]         time_gray,

  // request records and hello requests, the words are single registers of the data path
  input  logic [PORTS-1:0][2:0]          request_valid,
  output logic [PORTS-1:0]               request_ready,
  input  logic [RECORD_CODE_W-1:0]       record_word,
  input  logic [PORTS-1:0][2:0]          request_flushed,
  input  logic [2:0]                     hello_valid,
  output logic                           hello_ready,
  input  logic [HELLO_CODE_W-1:0]        hello_word,

  // streams out
  input  logic [2:0]                     credit_ready,
  output logic                           credit_valid,
  input  logic [2:0]                     pair_ready,
  output logic                           pair_valid,
  input  logic [2:0]                     assign_ready,
  output logic                           assign_valid,
  input  logic [2:0]                     frame_ready,
  output logic                           frame_valid,
  output logic [1:0]                     frame_port,

  // working entry of the window table and the port word of the acknowledgment queue output
  input  logic [WINDOW_CODE_W-1:0]       window_word,
  input  logic [PORT_CODE_W-1:0]         port_word,

  output datapath_t                      datapath,
  output memory_ports_t                  memory,
  output syndromes_t                     syndromes,
  output logic                           busy,
  output logic [COUNTERS-1:0][1:0]       count_increment,
  output upset_report_t                  upset
);

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  filter_state_t voted, next;

  tmr_vote #(.WIDTH($bits(filter_state_t))) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  logic [15:0] quiet_limit;

  tmr_vote #(.WIDTH(16)) config_vote (
    .a(quiet_time[0]),
    .b(quiet_time[1]),
    .c(quiet_time[2]),
    .y(quiet_limit)
  );

  // time base, each copy synchronizes all three gray counts
  logic [2:0][TIME_W-1:0] time_sync;
  logic [TIME_W-1:0]      time_voted;
  logic [9:0]             now;

  for (genvar i = 0; i < 3; i++) begin : time_synchronizer
    sync_bits #(.WIDTH(TIME_W), .STAGES(2)) gray (
      .clk(clk_core),
      .rst(rst_core),
      .in(time_gray[i]),
      .out(time_sync[i])
    );
  end

  tmr_vote #(.WIDTH(TIME_W)) time_vote (
    .a(time_sync[0]),
    .b(time_sync[1]),
    .c(time_sync[2]),
    .y(time_voted)
  );

  assign now = 10'(from_gray(time_voted));

  // correctable syndromes as constant tables
  logic [255:0] column64;
  logic [63:0]  column24, column12;

  for (genvar syndrome = 0; syndrome < 256; syndrome++) begin : table64
    assign column64[syndrome] = |secded_pkg::secded64_error(8'(syndrome));
  end

  for (genvar syndrome = 0; syndrome < 64; syndrome++) begin : table_narrow
    assign column24[syndrome] = |secded_pkg::secded24_error(6'(syndrome));
    assign column12[syndrome] = |secded_pkg::secded12_error(6'(syndrome));
  end

  // checks of the single data registers. A copy goes on with a field of a word only after a clock in which its
  // own syndrome of that word was zero
  logic [7:0] record_syndrome, entry_syndrome;
  logic [5:0] hello_syndrome, state_syndrome, port_syndrome;
  logic       record_clean, record_single, hello_clean, hello_single;
  logic       port_clean, port_single;

  assign record_syndrome = secded_pkg::secded64_syndrome(record_word);
  assign hello_syndrome = secded_pkg::secded24_syndrome(hello_word);
  assign entry_syndrome = secded_pkg::secded64_syndrome(window_word[ENTRY_CODE_W-1:0]);
  assign state_syndrome = secded_pkg::secded12_syndrome(window_word[WINDOW_CODE_W-1:ENTRY_CODE_W]);
  assign port_syndrome = secded_pkg::secded12_syndrome(port_word);

  assign record_clean = record_syndrome == '0;
  assign record_single = column64[record_syndrome];
  assign hello_clean = hello_syndrome == '0;
  assign hello_single = column24[hello_syndrome];

  // the header words of a queue entry go out as they are stored, and the copies check only its port word
  logic [17:0] port_error;
  assign port_clean = port_syndrome == '0;
  assign port_single = column12[port_syndrome];
  assign port_error = secded_pkg::secded12_error(port_syndrome);

  window_entry_t entry;
  window_state_t entry_state;
  hello_word_t   hello_request;

  assign entry = window_entry_t'(window_word[63:0]);
  assign entry_state = window_state_t'(window_word[ENTRY_CODE_W+11:ENTRY_CODE_W]);
  assign hello_request = hello_word_t'(hello_word[23:0]);

  // the check of the working entry is registered with the decisions taken from it in the same clock, and the
  // state machine goes on from both in the next clock
  logic [7:0] seen_entry;
  logic [5:0] seen_state;
  logic       seen_first, seen_clean, seen_single;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      seen_entry <= '0;
      seen_state <= '0;
      seen_first <= 1'b0;
    end else begin
      seen_entry <= entry_syndrome;
      seen_state <= state_syndrome;
      seen_first <= entry.bitmap[0];
    end
  end

  assign seen_clean = seen_entry == '0 && seen_state == '0;
  assign seen_single = !seen_clean && (seen_entry == '0 || column64[seen_entry]) &&
                       (seen_state == '0 || column12[seen_state]);

  // the data path reads the other bits of these words
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{port_error[17:2], port_word[17:2],
                         window_word[WINDOW_CODE_W-1:ENTRY_CODE_W+12]};
  /* verilator lint_on UNUSEDSIGNAL */

  // window test of a record, from the decision registered in OP_CLASSIFY. The function reads only those fields
  typedef struct packed {
    outcome_t outcome;
    logic     advance;
    logic     mark;
    logic     probe;
  } test_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic test_t window_test(filter_state_t decided);
    test_t result;
    result = '0;
    if (decided.kind == KIND_HELLO) begin
      result.outcome = OUT_HELLO;
    end else if (decided.sync) begin
      result.outcome = OUT_RESYNC;
    end else if (decided.same || decided.restart) begin
      if (decided.below || (decided.in_window && !decided.zero && decided.marked)) begin
        result.outcome = OUT_DUPLICATE;
      end else if (decided.in_window) begin
        result.outcome = OUT_DELIVER;
        result.advance = decided.zero;
        result.mark = !decided.zero;
      end else begin
        result.outcome = OUT_BEYOND;
      end
    end else if (decided.stale) begin
      result.outcome = OUT_STALE;
    end else begin
      result.outcome = OUT_UNKNOWN;
      result.probe = decided.probe_due;
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  test_t test;
  assign test = window_test(voted);

  // upset sources of this clock
  localparam int SOURCES = 4;
  logic [SOURCES-1:0]             source_single, source_double;
  logic [SOURCES-1:0][2:0]        source_memory;
  logic [SOURCES-1:0][NODE_W-1:0] source_address;
  logic [SOURCES-1:0][7:0]        source_syndrome;

  logic [COUNTERS-1:0][1:0] add;
  logic                     transfer, hello_transfer, disagree, queue_room, start, consumer_ready;
  logic [1:0]               candidate;
  logic [QUEUE_W:0]         queue_count;
  logic [INC_W-1:0]         difference;
  logic [SEQ_W-1:0]         offset;
  logic [9:0]               probe_age;
  logic [WINDOW-1:0]        marks;
  logic [PORTS-1:0]         port_ready;
  logic                     hello_ready_next;
  logic                     restart;
  logic                     record_load, hello_load;
  datapath_t                ahead, datapath_registered;
  syndromes_t               syndromes_next;
  memory_ports_t            memory_next;
  upset_report_t            upset_next;

  always @* begin
    next = voted;
    record_load = 1'b0;
    hello_load = 1'b0;
    memory_next = '0;
    syndromes_next = '0;
    add = '0;
    source_single = '0;
    source_double = '0;
    source_memory = {MEMORY_QUEUE, MEMORY_WINDOW, MEMORY_STREAM, MEMORY_STREAM};
    source_address = {NODE_W'(voted.queue_read_pointer[QUEUE_W-1:0]), voted.address, NODE_W'(voted.take_port),
                      NODE_W'(PORTS)};
    source_syndrome = {8'(port_syndrome), seen_entry != '0 ? seen_entry : 8'(seen_state), record_syndrome,
                       8'(hello_syndrome)};
    start = 1'b0;
    consumer_ready = 1'b0;
    candidate = '0;
    difference = '0;
    offset = '0;
    probe_age = '0;
    marks = '0;
    restart = 1'b0;

    queue_count = voted.queue_write_pointer - voted.queue_read_pointer;
    queue_room = !queue_count[QUEUE_W];

    // time base and quiet time after a restart
    next.tick_phase = now[0];
    if (voted.quiet) begin
      if (now[0] != voted.tick_phase) next.quiet_count = voted.quiet_count + 1'b1;
      if (voted.quiet_count > quiet_limit) next.quiet = 1'b0;
    end

    // scrub timer
    next.scrub_timer = voted.scrub_timer + 1'b1;
    if (voted.scrub_timer == 9'(SCRUB_INTERVAL - 1)) next.scrub_due = 1'b1;

    // outputs taken by their consumers
    if (voted.credit_valid && majority(credit_ready)) next.credit_valid = 1'b0;
    if (voted.pair_valid && majority(pair_ready)) next.pair_valid = 1'b0;
    if (voted.assign_valid && majority(assign_ready)) next.assign_valid = 1'b0;
    if (voted.frame_valid && majority(frame_ready)) begin
      next.frame_valid = 1'b0;
      next.frame = FRAME_EMPTY;
    end

    // hello requests, the fields are taken in every check and used once the word has checked clean
    hello_transfer = voted.request == REQUEST_EMPTY && hello_ready && majority(hello_valid);
    case (voted.request)
      REQUEST_EMPTY: if (hello_transfer) begin
        hello_load = 1'b1;
        next.request = REQUEST_CHECK;
      end
      REQUEST_CHECK: begin
        next.hello_command = hello_request.command;
        next.hello_node = hello_request.node;
        next.hello_incarnation = hello_request.incarnation;
        next.hello_syn = hello_request.syn;
        next.hello_probe = hello_request.probe;
        next.hello_port = hello_request.port;
        if (hello_clean) begin
          if (!voted.quiet && (hello_request.command == HELLO_SEND || hello_request.command == HELLO_UP))
            next.request = REQUEST_FULL;
          else
            next.request = REQUEST_EMPTY;
        end else begin
          source_single[0] = hello_single;
          source_double[0] = !hello_single;
          if (hello_single) begin
            syndromes_next.hello = hello_syndrome;
            next.request = REQUEST_FIX;
          end else begin
            next.request = REQUEST_EMPTY;
          end
        end
      end
      REQUEST_FIX: next.request = REQUEST_CHECK;
      default: ;
    endcase
    hello_ready_next = !voted.initialising && next.request == REQUEST_EMPTY;

    // record intake, one word every second clock at most
    transfer = voted.intake == INTAKE_TAKE && request_ready[voted.take_port] &&
               majority(request_valid[voted.take_port]);
    case (voted.intake)
      INTAKE_IDLE: begin
        if (!voted.initialising) begin
          for (int step = 4; step >= 1; step--) begin
            candidate = voted.take_port + 2'(step);
            if (majority(request_valid[candidate])) begin
              next.intake = INTAKE_TAKE;
              next.take_port = candidate;
            end
          end
          next.word_index = '0;
          next.record_bad = 1'b0;
        end
      end
      INTAKE_TAKE: if (transfer) begin
        record_load = 1'b1;
        next.intake = INTAKE_CHECK;
      end
      INTAKE_CHECK: begin
        if (!record_clean) begin
          source_single[1] = record_single;
          source_double[1] = !record_single;
        end
        if (!record_clean && record_single) begin
          syndromes_next.record = record_syndrome;
          next.intake = INTAKE_FIX;
        end else begin
          if (!record_clean) next.record_bad = 1'b1;
          next.word_index = voted.word_index + 1'b1;
          if (voted.word_index == 2'd3) next.intake = INTAKE_FULL;
          else next.intake = INTAKE_TAKE;
        end

        // the fields are kept in every check and used once the word has checked clean
        case (voted.word_index)
          2'd0: begin
            case (record_word[3:0])
              nic_pkg::MSG_CREDIT: next.kind = KIND_CREDIT;
              nic_pkg::MSG_ASSIGN: next.kind = KIND_ASSIGN;
              nic_pkg::MSG_HELLO: next.kind = KIND_HELLO;
              nic_pkg::MSG_NAK: next.kind = KIND_NAK;
              default: next.kind = KIND_OTHER;
            endcase
            next.syn = record_word[8 + nic_pkg::FLAG_SYN];
            next.node = {record_word[17:16], record_word[31:24]};
            next.incarnation = record_word[55:48];
            if (record_clean && (record_word[7:4] != nic_pkg::TRANSPORT_VERSION || record_word[23:18] != '0))
              next.record_bad = 1'b1;
          end
          2'd1: next.seq = {record_word[7:0], record_word[15:8], record_word[23:16]};
          default: ;
        endcase
      end
      INTAKE_FIX: next.intake = INTAKE_CHECK;
      default: ;
    endcase

    // a reset of the port's receive side empties its fifo, so a record still short of words is dropped
    if (majority(request_flushed[voted.take_port]) && (voted.intake == INTAKE_TAKE ||
        ((voted.intake == INTAKE_CHECK || voted.intake == INTAKE_FIX) && voted.word_index != 2'd3)))
      next.intake = INTAKE_IDLE;
    port_ready = '0;
    port_ready[next.take_port] = next.intake == INTAKE_TAKE && !transfer;

    // window operations

    if (voted.initialising) begin
      memory_next.window_enable = 1'b1;
      memory_next.window_write = 1'b1;
      memory_next.window_init = 1'b1;
      memory_next.window_address = voted.walk_pointer;
      next.walk_pointer = voted.walk_pointer + 1'b1;
      if (voted.walk_pointer == NODE_W'(nic_pkg::NUM_NODES - 1)) begin
        next.initialising = 1'b0;
        next.op = OP_IDLE;
      end
    end else begin
      case (voted.op)
        OP_IDLE: begin
          next.outcome = OUT_NONE;
          next.probe_event = 1'b0;
          next.restart = 1'b0;
          if (voted.request == REQUEST_FULL) begin
            next.work = WORK_HELLO;
            next.address = voted.hello_node;
            start = 1'b1;
          end else if (voted.scrub_due) begin
            next.scrub_due = 1'b0;
            next.work = WORK_SCRUB;
            next.address = voted.walk_pointer;
            next.walk_pointer = voted.walk_pointer + 1'b1;
            start = 1'b1;
          end else if (voted.intake == INTAKE_FULL) begin
            next.work = WORK_RECORD;
            next.address = voted.node;
            case (voted.kind)
              KIND_CREDIT: consumer_ready = !voted.credit_valid && majority(credit_ready);
              KIND_ASSIGN: consumer_ready = !voted.assign_valid && majority(assign_ready);
              default: consumer_ready = 1'b1;
            endcase
            consumer_ready = consumer_ready && !voted.pair_valid && majority(pair_ready);
            if (voted.quiet || voted.record_bad) begin
              next.intake = INTAKE_IDLE;
            end else begin
              case (voted.kind)
                KIND_CREDIT, KIND_ASSIGN: begin
                  if (!queue_room) begin
                    add[CNT_QUEUE_FULL] = 2'd1;
                    next.intake = INTAKE_IDLE;
                  end else begin
                    start = consumer_ready;
                  end
                end
                KIND_HELLO: start = consumer_ready;
                KIND_NAK: begin
                  add[CNT_NAK_RECEIVED] = 2'd1;
                  next.intake = INTAKE_IDLE;
                end
                default: next.intake = INTAKE_IDLE;
              endcase
            end
          end
          if (start) begin
            memory_next.window_enable = 1'b1;
            memory_next.window_address = next.address;
            next.delay = 1'b1;
            next.op = OP_WAIT;
          end
        end

        // the read appears after the memory and its output register
        OP_WAIT: begin
          next.delay = 1'b0;
          if (!voted.delay) next.op = OP_LOAD;
        end

        OP_LOAD: begin
          next.dirty = 1'b0;
          next.op = OP_CLASSIFY;
        end

        // decisions on the working entry, used in OP_CHECK only if the entry checked clean in this clock
        OP_CLASSIFY: begin
          difference = voted.incarnation - entry.incarnation;
          next.same = entry.known && difference == '0;
          next.fresh = !entry.known || (difference != '0 && !difference[INC_W-1]);
          next.stale = entry.known && difference[INC_W-1] && difference[INC_W-2:0] != '0;

          // a resynchronising pair drops sequenced messages before their SYN is looked at. Both offsets are
          // classified and the restart picks one, which keeps the restart off the carry path
          restart = voted.syn && next.fresh && (voted.kind == KIND_HELLO || !entry_state.sync);
          next.restart = restart;
          offset = voted.seq - entry.base;
          marks = {entry.bitmap, 1'b0};
          if (restart) begin
            next.below = voted.seq[SEQ_W-1];
            next.in_window = voted.seq[SEQ_W-1:5] == '0;
            next.zero = voted.seq == '0;
            next.index = voted.seq[4:0];
            next.marked = 1'b0;
          end else begin
            next.below = offset[SEQ_W-1];
            next.in_window = offset[SEQ_W-1:5] == '0;
            next.zero = offset == '0;
            next.index = offset[4:0];
            next.marked = marks[offset[4:0]];
          end
          next.sync = entry_state.sync;
          probe_age = now - entry_state.probe_time;
          next.probe_due = !entry_state.probed || probe_age >= 10'(PROBE_SPACING);
          next.held_known = entry.known;
          next.held_incarnation = entry.known ? entry.incarnation : '0;

          next.op = OP_CHECK;
        end

        OP_CHECK: begin
          if (!seen_clean) begin
            source_single[2] = seen_single;
            source_double[2] = !seen_single;
            if (seen_single) begin
              syndromes_next.entry = seen_entry;
              syndromes_next.state = seen_state;
              next.op = OP_FIX;
            end else begin
              // an uncorrectable entry is left as it is and the work is dropped
              next.op = OP_IDLE;
              if (voted.work == WORK_RECORD) next.intake = INTAKE_IDLE;
              if (voted.work == WORK_HELLO) next.request = REQUEST_EMPTY;
            end
          end else begin
            case (voted.work)
              WORK_RECORD: if (voted.restart) next.op = OP_RESTART; else next.op = OP_TEST;
              WORK_HELLO: next.op = OP_COMMIT;
              default: next.op = OP_WRITE;
            endcase
          end
        end

        // the data path corrects the working entry with the syndromes registered above
        OP_FIX: begin
          next.dirty = 1'b1;
          next.op = OP_CLASSIFY;
        end

        OP_RESTART: begin
          next.dirty = 1'b1;
          next.op = OP_TEST;
        end

        OP_TEST: begin
          next.outcome = test.outcome;
          next.probe_event = test.probe;
          if (test.advance || test.mark || test.probe) next.dirty = 1'b1;
          if (test.advance) next.op = OP_ADVANCE;
          else next.op = OP_COMMIT;
        end

        // the base moves past every marked seq, one step every second clock. A step taken on an entry that did
        // not check clean is thrown away by loading the entry again from the memory output
        OP_ADVANCE: next.op = OP_ADVANCE_CHECK;

        OP_ADVANCE_CHECK: begin
          if (!seen_clean) begin
            source_single[2] = seen_single;
            source_double[2] = !seen_single;
            next.op = OP_LOAD;
          end else if (seen_first) begin
            next.op = OP_ADVANCE;
          end else begin
            next.op = OP_COMMIT;
          end
        end

        // a delivered request is handed to its consumer before its window is written and its ACK queued
        OP_COMMIT: begin
          next.op = OP_HANDOFF;
          if (voted.work == WORK_RECORD) begin
            if (voted.outcome == OUT_DELIVER && voted.kind == KIND_CREDIT) next.credit_valid = 1'b1;
            if (voted.outcome == OUT_DELIVER && voted.kind == KIND_ASSIGN) next.assign_valid = 1'b1;
            if (voted.outcome == OUT_HELLO || voted.probe_event) begin
              next.pair_valid = 1'b1;
            end
          end
          if (voted.work == WORK_HELLO && voted.hello_command == HELLO_UP && voted.sync) next.dirty = 1'b1;
        end

        OP_HANDOFF: begin
          if (!voted.credit_valid && !voted.assign_valid && !voted.pair_valid) next.op = OP_WRITE;
        end

        OP_WRITE: begin
          next.op = OP_IDLE;
          if (voted.dirty) begin
            memory_next.window_enable = 1'b1;
            memory_next.window_write = 1'b1;
            memory_next.window_address = voted.address;
          end

          memory_next.queue_write_address = voted.queue_write_pointer[QUEUE_W-1:0];
          memory_next.queue_port = voted.work == WORK_HELLO ? voted.hello_port : voted.take_port;
          case (voted.work)
            WORK_RECORD: begin
              next.intake = INTAKE_IDLE;
              add[CNT_PAIR_RESTARTS] = 2'(voted.restart);
              case (voted.outcome)
                OUT_DELIVER: begin
                  add[CNT_DELIVERED] = 2'd1;
                  memory_next.queue_write = 1'b1;
                end
                OUT_DUPLICATE: begin
                  add[CNT_DUPLICATE] = 2'd1;
                  memory_next.queue_write = 1'b1;
                end
                OUT_BEYOND: add[CNT_BEYOND] = 2'd1;
                OUT_STALE: add[CNT_STALE] = 2'd1;
                OUT_UNKNOWN: add[CNT_UNKNOWN] = 2'd1;
                OUT_RESYNC: add[CNT_RESYNC_DROPPED] = 2'd1;
                OUT_HELLO: add[CNT_HELLO_RECEIVED] = 2'd1;
                default: ;
              endcase
            end

            WORK_HELLO: begin
              next.request = REQUEST_EMPTY;
              if (voted.hello_command == HELLO_SEND && queue_room) begin
                add[CNT_HELLO_SENT] = 2'd1;
                memory_next.queue_write = 1'b1;
                memory_next.queue_hello = 1'b1;
              end
            end

            default: ;
          endcase
          if (memory_next.queue_write) next.queue_write_pointer = voted.queue_write_pointer + 1'b1;
        end

        default: next.op = OP_IDLE;
      endcase
    end

    // acknowledgment queue to the control frame output
    case (voted.frame)
      FRAME_EMPTY: begin
        if (queue_count != '0) begin
          memory_next.queue_read = 1'b1;
          memory_next.queue_read_address = voted.queue_read_pointer[QUEUE_W-1:0];
          next.frame = FRAME_ADDRESS;
        end
      end
      FRAME_ADDRESS: next.frame = FRAME_LATCH;
      FRAME_LATCH: next.frame = FRAME_BUILD;
      FRAME_BUILD: begin
        source_single[3] = !port_clean && port_single;
        source_double[3] = !port_clean && !port_single;
        next.queue_read_pointer = voted.queue_read_pointer + 1'b1;
        if (!port_clean && !port_single) begin
          next.frame = FRAME_EMPTY;
        end else begin
          next.frame_valid = 1'b1;
          next.frame_port = port_word[1:0] ^ port_error[1:0];
          next.frame = FRAME_FULL;
        end
      end
      default: ;
    endcase

    // data path controls of the next clock, registered so that each path starts at a voter input. A restart is
    // applied in OP_TEST, a mark or a probe in OP_COMMIT and a sync clear in OP_HANDOFF, where nothing reads the entry
    ahead = '0;
    if ((voted.intake == INTAKE_TAKE && transfer) || voted.intake == INTAKE_FIX) ahead.build = 4'b0001 << voted.word_index;
    ahead.window_load = (voted.op == OP_WAIT && !voted.delay) || (voted.op == OP_ADVANCE_CHECK && !seen_clean);
    ahead.window_restart = voted.op == OP_RESTART;
    ahead.window_advance = (voted.op == OP_TEST && test.advance) ||
                           (voted.op == OP_ADVANCE_CHECK && seen_clean && seen_first);
    ahead.window_mark = voted.op == OP_TEST && test.mark;
    ahead.window_probe = voted.op == OP_TEST && test.probe;
    ahead.pair_commit = voted.op == OP_TEST && (test.outcome == OUT_HELLO || test.probe);
    ahead.pair_kind = test.outcome == OUT_HELLO ? PAIR_HELLO : PAIR_PROBE;
    ahead.pair_fresh = voted.fresh;
    ahead.mark_index = voted.index;
    ahead.window_sync_clear = voted.op == OP_COMMIT && voted.work == WORK_HELLO && voted.hello_command == HELLO_UP &&
                              voted.sync;
    ahead.frame_load = voted.frame == FRAME_LATCH;
    ahead.now = now;
    ahead.incarnation = voted.incarnation;
    ahead.hello_node = voted.hello_node;
    ahead.hello_incarnation = voted.hello_incarnation;
    ahead.hello_syn = voted.hello_syn;
    ahead.hello_probe = voted.hello_probe;
    ahead.held_known = voted.held_known;
    ahead.held_incarnation = voted.held_incarnation;

    disagree = state_all[0].op != state_all[1].op || state_all[0].op != state_all[2].op ||
               state_all[0].intake != state_all[1].intake || state_all[0].intake != state_all[2].intake ||
               state_all[0].request != state_all[1].request || state_all[0].request != state_all[2].request ||
               state_all[0].frame != state_all[1].frame || state_all[0].frame != state_all[2].frame ||
               state_all[0].queue_write_pointer != state_all[1].queue_write_pointer ||
               state_all[0].queue_write_pointer != state_all[2].queue_write_pointer ||
               state_all[0].queue_read_pointer != state_all[1].queue_read_pointer ||
               state_all[0].queue_read_pointer != state_all[2].queue_read_pointer;
  end

  // the upset sources are registered before they are logged and counted, which keeps the checks off the report
  // path
  logic [SOURCES-1:0]             found_single, found_double;
  logic [SOURCES-1:0][2:0]        found_memory;
  logic [SOURCES-1:0][NODE_W-1:0] found_address;
  logic [SOURCES-1:0][7:0]        found_syndrome;
  logic                           found_disagree;
  logic [COUNTERS-1:0][1:0]       increment;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      found_single <= '0;
      found_double <= '0;
      found_memory <= '0;
      found_address <= '0;
      found_syndrome <= '0;
      found_disagree <= 1'b0;
    end else begin
      found_single <= source_single;
      found_double <= source_double;
      found_memory <= source_memory;
      found_address <= source_address;
      found_syndrome <= source_syndrome;
      found_disagree <= disagree;
    end
  end

  // the first source of a clock is logged and every source is counted
  always @* begin
    upset_next = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (found_single[source] || found_double[source]) begin
        upset_next.valid = 1'b1;
        upset_next.double_error = found_double[source];
        upset_next.memory = found_memory[source];
        upset_next.address = found_address[source];
        upset_next.syndrome = found_syndrome[source];
      end
    end
    if (!upset_next.valid && found_disagree) begin
      upset_next.valid = 1'b1;
      upset_next.voter = 1'b1;
    end
    increment = add;
    increment[CNT_CORRECTED] = 2'($countones(found_single & ~found_double));
    increment[CNT_UNCORRECTABLE] = 2'($countones(found_double));
    increment[CNT_VOTER] = 2'(found_disagree);
  end

  // voted state, and registers recomputed every clock that need no vote of their own
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state <= '0;
      state.initialising <= 1'b1;
      state.quiet <= 1'b1;
      state.op <= OP_INIT;
      request_ready <= '0;
      hello_ready <= 1'b0;
      memory <= '0;
      datapath_registered <= '0;
      syndromes <= '0;
      upset <= '0;
      count_increment <= '0;
    end else begin
      state <= next;
      request_ready <= port_ready;
      hello_ready <= hello_ready_next;
      memory <= memory_next;
      datapath_registered <= ahead;
      syndromes <= syndromes_next;
      upset <= upset_next;
      count_increment <= increment;
    end
  end

  // the word loads follow the FIFO transfers of this clock
  always @* begin
    datapath = datapath_registered;
    datapath.record_load = record_load;
    datapath.hello_load = hello_load;
    datapath.port = state.take_port;
  end

  assign credit_valid = state.credit_valid;
  assign pair_valid = state.pair_valid;
  assign assign_valid = state.assign_valid;
  assign frame_valid = state.frame_valid;
  assign frame_port = state.frame_port;
  assign busy = state.initialising;

endmodule
