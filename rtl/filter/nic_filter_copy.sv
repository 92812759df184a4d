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

  // request records
  input  logic [PORTS-1:0][2:0]          request_valid,
  output logic [PORTS-1:0]               request_ready,
  input  logic [RECORD_CODE_W-1:0]       record_word,

  // hello requests from the scheduler
  input  logic [2:0]                     hello_valid,
  input  logic [HELLO_CODE_W-1:0]        hello_data,
  output logic                           hello_ready,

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

  // memory read data
  input  logic [WINDOW_CODE_W-1:0]       window_read,
  input  logic [QUEUE_CODE_W-1:0]        queue_read,

  output datapath_t                      datapath,
  output logic                           busy,
  output logic [COUNTERS-1:0][1:0]       count_increment,
  output upset_report_t                  upset
);

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  // own state, voted over the three copies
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

  // every copy decodes for itself. The syndrome of a word is registered and the word is corrected a clock
  // later, from the held codeword
  logic [71:0] record_error, entry_error, queue_error;
  logic [29:0] hello_error;
  logic [23:0] hello_fields;
  logic        hello_single, hello_double;

  // syndromes of correctable words, as constant tables, so a flag is one function of the syndrome bits
  logic [255:0] column64;
  logic [63:0]  column24, column12;

  for (genvar syndrome = 0; syndrome < 256; syndrome++) begin : table64
    assign column64[syndrome] = |secded_pkg::secded64_error(8'(syndrome));
  end

  for (genvar syndrome = 0; syndrome < 64; syndrome++) begin : table_narrow
    assign column24[syndrome] = |secded_pkg::secded24_error(6'(syndrome));
    assign column12[syndrome] = |secded_pkg::secded12_error(6'(syndrome));
  end

  assign hello_error = secded_pkg::secded24_error(voted.hello_syndrome);
  assign hello_fields = voted.hello_code[23:0] ^ hello_error[23:0];
  assign hello_single = column24[voted.hello_syndrome];
  assign hello_double = voted.hello_syndrome != '0 && !hello_single;

  logic [17:0] state_error;
  logic [63:0] record_data, entry_data, queue_data;
  logic [11:0] state_data;
  logic        record_single, record_double, entry_single, entry_double;
  logic        state_single, state_double, queue_single, queue_double;

  assign record_error = secded_pkg::secded64_error(voted.record_syndrome);
  assign record_data = record_word[63:0] ^ record_error[63:0];
  assign record_single = column64[voted.record_syndrome];
  assign record_double = voted.record_syndrome != '0 && !record_single;

  assign entry_error = secded_pkg::secded64_error(voted.entry_syndrome);
  assign entry_data = window_read[63:0] ^ entry_error[63:0];
  assign entry_single = column64[voted.entry_syndrome];
  assign entry_double = voted.entry_syndrome != '0 && !entry_single;

  assign state_error = secded_pkg::secded12_error(voted.state_syndrome);
  assign state_data = window_read[ENTRY_CODE_W+11:ENTRY_CODE_W] ^ state_error[11:0];
  assign state_single = column12[voted.state_syndrome];
  assign state_double = voted.state_syndrome != '0 && !state_single;

  assign queue_error = secded_pkg::secded64_error(voted.queue_syndrome);
  assign queue_data = queue_read[63:0] ^ queue_error[63:0];
  assign queue_single = column64[voted.queue_syndrome];
  assign queue_double = voted.queue_syndrome != '0 && !queue_single;

  window_entry_t stored_entry;
  window_state_t stored_state;
  hello_word_t   hello_request;
  queue_entry_t  queued;

  assign stored_entry = window_entry_t'(entry_data);
  assign stored_state = window_state_t'(state_data);
  assign hello_request = hello_word_t'(hello_fields);
  assign queued = queue_entry_t'(queue_data);

  // the frame builder in the data path reads the other fields of the queue entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fields;
  assign unused_fields = ^{queued.zero, queued.tag, queued.seq, queued.peer_incarnation, queued.known,
                           queued.probe, queued.syn, queued.hello, queued.node, voted.memory, voted.upset,
                           voted.increment, record_error[71:64], entry_error[71:64], state_error[17:12],
                           queue_error[71:64], hello_error[29:24], voted.hello_code[29:24], window_read[WINDOW_CODE_W-1:ENTRY_CODE_W+12]};
  /* verilator lint_on UNUSEDSIGNAL */

  // upset sources of this clock
  localparam int SOURCES = 4;
  logic [SOURCES-1:0]             source_single, source_double;
  logic [SOURCES-1:0][2:0]        source_memory;
  logic [SOURCES-1:0][NODE_W-1:0] source_address;
  logic [SOURCES-1:0][7:0]        source_syndrome;

  logic [COUNTERS-1:0][1:0] add;
  logic                     transfer, disagree, queue_room, start, restart, consumer_ready;
  logic [1:0]               candidate;
  logic [QUEUE_W:0]         queue_count;
  logic [SEQ_W-1:0]         offset;
  logic [BITMAP_W-1:0]      bitmap;
  logic [4:0]               bit_index;
  logic [WINDOW-1:0]        marks;
  logic [PORTS-1:0]         port_ready_voted, port_ready_next;
  logic [9:0]               probe_age;
  window_entry_t            entry_change;
  window_state_t            state_change;

  always @* begin
    next = voted;
    datapath = '0;
    next.memory = '0;
    next.upset = '0;
    add = '0;
    source_single = '0;
    source_double = '0;
    source_memory = '0;
    source_address = '0;
    source_syndrome = '0;
    transfer = 1'b0;
    start = 1'b0;
    restart = 1'b0;
    consumer_ready = 1'b0;
    candidate = '0;
    offset = '0;
    bitmap = '0;
    bit_index = '0;
    marks = '0;
    port_ready_voted = '0;
    port_ready_next = '0;
    probe_age = '0;
    entry_change = '0;
    state_change = '0;

    queue_count = voted.queue_write_pointer - voted.queue_read_pointer;
    queue_room = !queue_count[QUEUE_W];

    // time base and quiet time after a restart
    next.now = from_gray(time_voted);
    if (voted.quiet) begin
      if (next.now != voted.now) next.quiet_count = voted.quiet_count + 1'b1;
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

    // hello requests
    next.hello_loaded = voted.hello_ready && majority(hello_valid);
    if (next.hello_loaded) begin
      next.hello_code = hello_data;
      next.hello_syndrome = secded_pkg::secded24_syndrome(hello_data);
    end
    if (voted.hello_loaded) begin
      source_single[0] = hello_single;
      source_double[0] = hello_double;
      source_memory[0] = MEMORY_STREAM;
      source_address[0] = NODE_W'(PORTS);
      source_syndrome[0] = 8'(voted.hello_syndrome);
      if (!hello_double && !voted.quiet &&
          (hello_request.command == HELLO_SEND || hello_request.command == HELLO_UP)) begin
        next.hello_full = 1'b1;
        next.hello = hello_request;
      end
    end

    // record words, the syndrome in the clock after a word is taken and the fields in the clock after that
    if (voted.word_loaded) next.record_syndrome = secded_pkg::secded64_syndrome(record_word);
    next.word_checked = voted.word_loaded;
    if (voted.word_checked) begin
      source_single[1] = record_single;
      source_double[1] = record_double;
      source_memory[1] = MEMORY_STREAM;
      source_address[1] = NODE_W'(voted.take_port);
      source_syndrome[1] = voted.record_syndrome;
      if (record_double) next.record_bad = 1'b1;
      case (voted.word_index)
        2'd0: begin
          next.message_type = record_data[3:0];
          next.message_syn = record_data[8 + nic_pkg::FLAG_SYN];
          next.message_known = record_data[8 + nic_pkg::FLAG_KNOWN];
          next.message_probe = record_data[8 + nic_pkg::FLAG_PROBE];
          next.message_node = {record_data[17:16], record_data[31:24]};
          next.message_incarnation = record_data[55:48];
          next.message_peer = record_data[63:56];
          if (record_data[7:4] != nic_pkg::TRANSPORT_VERSION || record_data[23:18] != '0) next.record_bad = 1'b1;
        end
        2'd1: begin
          next.message_seq = {record_data[7:0], record_data[15:8], record_data[23:16]};
          next.message_tag = {record_data[35:32], record_data[47:40]};
        end
        2'd2: next.body_first = {record_data[39:32], record_data[47:40], record_data[55:48], record_data[63:56]};
        default: begin
          next.body_last = {record_data[7:0], record_data[15:8], record_data[23:16], record_data[31:24]};
          next.record_full = 1'b1;
        end
      endcase
    end

    // record words taken from the chosen port
    port_ready_voted = voted.port_ready;
    transfer = voted.taking && port_ready_voted[voted.take_port] && majority(request_valid[voted.take_port]);
    next.word_loaded = transfer;
    if (transfer) begin
      datapath.record_load = 1'b1;
      datapath.record_port = voted.take_port;
      next.word_index = voted.take_words[1:0];
      next.take_words = voted.take_words + 1'b1;
      if (voted.take_words == 3'd3) next.taking = 1'b0;
    end

    // next port in round-robin order, one record at a time
    if (!voted.initialising && !voted.taking && !voted.word_loaded && !voted.word_checked && !voted.record_full) begin
      for (int step = 4; step >= 1; step--) begin
        candidate = voted.take_port + 2'(step);
        if (majority(request_valid[candidate])) begin
          next.taking = 1'b1;
          next.take_port = candidate;
        end
      end
      if (next.taking) begin
        next.take_words = '0;
        next.record_bad = 1'b0;
      end
    end
    port_ready_next = '0;
    if (next.taking && !transfer) port_ready_next[next.take_port] = 1'b1;
    next.port_ready = port_ready_next;

    // window operations
    if (voted.initialising) begin
      next.memory.window_enable = 1'b1;
      next.memory.window_write = 1'b1;
      next.memory.window_init = 1'b1;
      next.memory.window_address = voted.init_count;
      next.init_count = voted.init_count + 1'b1;
      if (voted.init_count == NODE_W'(nic_pkg::NUM_NODES - 1)) begin
        next.initialising = 1'b0;
        next.op = OP_IDLE;
      end
    end else begin
      case (voted.op)
        OP_IDLE: begin
          next.outcome = OUT_NONE;
          next.probe_event = 1'b0;
          if (voted.hello_full) begin
            next.work = WORK_HELLO;
            next.address = voted.hello.node;
            start = 1'b1;
          end else if (voted.scrub_due) begin
            next.scrub_due = 1'b0;
            next.work = WORK_SCRUB;
            next.address = voted.scrub_pointer;
            next.scrub_pointer = voted.scrub_pointer + 1'b1;
            start = 1'b1;
          end else if (voted.record_full) begin
            next.work = WORK_RECORD;
            next.address = voted.message_node;
            case (voted.message_type)
              nic_pkg::MSG_CREDIT: consumer_ready = !voted.credit_valid && majority(credit_ready);
              nic_pkg::MSG_ASSIGN: consumer_ready = !voted.assign_valid && majority(assign_ready);
              default: consumer_ready = 1'b1;
            endcase
            consumer_ready = consumer_ready && !voted.pair_valid && majority(pair_ready);
            if (voted.quiet || voted.record_bad) begin
              next.record_full = 1'b0;
            end else begin
              case (voted.message_type)
                nic_pkg::MSG_CREDIT, nic_pkg::MSG_ASSIGN: begin
                  if (!queue_room) begin
                    add[CNT_QUEUE_FULL] = 2'd1;
                    next.record_full = 1'b0;
                  end else begin
                    start = consumer_ready;
                  end
                end
                nic_pkg::MSG_HELLO: start = consumer_ready;
                nic_pkg::MSG_NAK: begin
                  add[CNT_NAK_RECEIVED] = 2'd1;
                  next.record_full = 1'b0;
                end
                default: next.record_full = 1'b0;
              endcase
            end
          end
          if (start) begin
            next.memory.window_enable = 1'b1;
            next.memory.window_address = next.address;
            next.delay = 2'd1;
            next.op = OP_WAIT;
          end
        end

        // the read appears after the memory and its output register
        OP_WAIT: begin
          next.delay = voted.delay - 1'b1;
          if (voted.delay == '0) next.op = OP_SYNDROME;
        end

        OP_SYNDROME: begin
          next.entry_syndrome = secded_pkg::secded64_syndrome(window_read[ENTRY_CODE_W-1:0]);
          next.state_syndrome = secded_pkg::secded12_syndrome(window_read[WINDOW_CODE_W-1:ENTRY_CODE_W]);
          next.op = OP_CORRECT;
        end

        OP_CORRECT: begin
          source_single[2] = entry_single || state_single;
          source_double[2] = entry_double || state_double;
          source_memory[2] = MEMORY_WINDOW;
          source_address[2] = voted.address;
          source_syndrome[2] = entry_single || entry_double ? voted.entry_syndrome : 8'(voted.state_syndrome);
          next.entry = stored_entry;
          next.entry_state = stored_state;
          next.entry_single = entry_single || state_single;
          next.entry_double = entry_double || state_double;
          next.dirty = 1'b0;
          next.op = OP_CLASSIFY;
        end

        OP_CLASSIFY: begin
          // an uncorrectable entry is left as it is and the work is dropped
          if (voted.entry_double) begin
            next.op = OP_IDLE;
            if (voted.work == WORK_RECORD) next.record_full = 1'b0;
            if (voted.work == WORK_HELLO) next.hello_full = 1'b0;
          end else begin
            next.op = OP_DECIDE;
          end
          next.fresh = !voted.entry.known || incarnation_later(voted.message_incarnation, voted.entry.incarnation);
          next.same = voted.entry.known && voted.message_incarnation == voted.entry.incarnation;
          next.stale = voted.entry.known && incarnation_later(voted.entry.incarnation, voted.message_incarnation);

          // a resynchronising pair drops sequenced messages before their SYN is looked at
          restart = voted.message_syn && next.fresh &&
                    (voted.message_type == nic_pkg::MSG_HELLO || !voted.entry_state.sync);
          next.restart = restart;
          next.offset = restart ? voted.message_seq : voted.message_seq - voted.entry.base;
        end

        OP_DECIDE: begin
          next.op = OP_COMMIT;
          case (voted.work)
            WORK_HELLO: begin
              if (voted.hello.command == HELLO_UP) begin
                next.entry_state.sync = 1'b0;
                next.dirty = 1'b1;
              end
            end

            WORK_RECORD: begin
              if (voted.restart) begin
                next.dirty = 1'b1;
                next.entry.known = 1'b1;
                next.entry.incarnation = voted.message_incarnation;
                next.entry.base = '0;
                next.entry.bitmap = '0;
              end

              if (voted.message_type == nic_pkg::MSG_HELLO) begin
                next.outcome = OUT_HELLO;
                add[CNT_PAIR_RESTARTS] = 2'(voted.restart);
              end else if (voted.entry_state.sync) begin
                next.outcome = OUT_RESYNC;
              end else if (voted.same || voted.restart) begin
                add[CNT_PAIR_RESTARTS] = 2'(voted.restart);
                offset = voted.offset;
                bitmap = voted.restart ? '0 : voted.entry.bitmap;
                bit_index = offset[4:0];
                marks = {bitmap, 1'b0};
                if (offset[SEQ_W-1]) begin
                  next.outcome = OUT_DUPLICATE;
                end else if (offset < SEQ_W'(WINDOW)) begin
                  if (offset == '0) begin
                    next.dirty = 1'b1;
                    next.outcome = OUT_DELIVER;
                    next.op = OP_ADVANCE;
                  end else if (marks[bit_index]) begin
                    next.outcome = OUT_DUPLICATE;
                  end else begin
                    next.dirty = 1'b1;
                    next.outcome = OUT_DELIVER;
                    next.entry.bitmap = bitmap | BITMAP_W'((32'd1 << bit_index) >> 1);
                  end
                end else begin
                  next.outcome = OUT_BEYOND;
                end
              end else if (voted.stale) begin
                next.outcome = OUT_STALE;
              end else begin
                next.outcome = OUT_UNKNOWN;
                probe_age = voted.now[9:0] - voted.entry_state.probe_time;
                if (!voted.entry_state.probed || probe_age >= 10'(PROBE_SPACING)) begin
                  next.probe_event = 1'b1;
                  next.dirty = 1'b1;
                  next.entry_state.probed = 1'b1;
                  next.entry_state.probe_time = voted.now[9:0];
                end
              end
            end

            default: ;
          endcase
        end

        // the base moves past every seq already marked, one a clock
        OP_ADVANCE: begin
          next.entry.base = voted.entry.base + 1'b1;
          next.entry.bitmap = voted.entry.bitmap >> 1;
          if (!voted.entry.bitmap[0]) next.op = OP_COMMIT;
        end

        // a delivered request is handed to its consumer before its window is written and its ACK queued
        OP_COMMIT: begin
          next.op = OP_HANDOFF;
          if (voted.outcome == OUT_DELIVER && voted.message_type == nic_pkg::MSG_CREDIT) begin
            datapath.credit_load = 1'b1;
            next.credit_valid = 1'b1;
          end
          if (voted.outcome == OUT_DELIVER && voted.message_type == nic_pkg::MSG_ASSIGN) begin
            datapath.assign_load = 1'b1;
            next.assign_valid = 1'b1;
          end
          if (voted.outcome == OUT_HELLO || voted.probe_event) begin
            datapath.pair_load = 1'b1;
            next.pair_valid = 1'b1;
          end
        end

        OP_HANDOFF: begin
          if (!voted.credit_valid && !voted.assign_valid && !voted.pair_valid) next.op = OP_WRITE;
        end

        OP_WRITE: begin
          next.op = OP_IDLE;

          // check bits follow the change from the word as read
          entry_change = stored_entry ^ voted.entry;
          state_change = stored_state ^ voted.entry_state;
          if (voted.dirty || voted.entry_single) begin
            next.memory.window_enable = 1'b1;
            next.memory.window_write = 1'b1;
            next.memory.window_address = voted.address;
            next.memory.entry_change = entry_change;
            next.memory.state_change = state_change;
            next.memory.entry_syndrome = voted.entry_syndrome;
            next.memory.state_syndrome = voted.state_syndrome;
          end

          next.memory.queue_write_address = voted.queue_write_pointer[QUEUE_W-1:0];
          case (voted.work)
            WORK_RECORD: begin
              next.record_full = 1'b0;
              next.memory.queue_value.node = voted.message_node;
              next.memory.queue_value.port = voted.take_port;
              next.memory.queue_value.peer_incarnation = voted.message_incarnation;
              next.memory.queue_value.seq = voted.message_seq;
              next.memory.queue_value.tag = voted.message_tag;
              case (voted.outcome)
                OUT_DELIVER: begin
                  add[CNT_DELIVERED] = 2'd1;
                  next.memory.queue_write = 1'b1;
                end
                OUT_DUPLICATE: begin
                  add[CNT_DUPLICATE] = 2'd1;
                  next.memory.queue_write = 1'b1;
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
              next.hello_full = 1'b0;
              if (voted.hello.command == HELLO_SEND && queue_room) begin
                add[CNT_HELLO_SENT] = 2'd1;
                next.memory.queue_write = 1'b1;
                next.memory.queue_value.node = voted.hello.node;
                next.memory.queue_value.port = voted.hello.port;
                next.memory.queue_value.hello = 1'b1;
                next.memory.queue_value.syn = voted.hello.syn;
                next.memory.queue_value.probe = voted.hello.probe;
                next.memory.queue_value.known = voted.entry.known;
                next.memory.queue_value.peer_incarnation = voted.entry.known ? voted.entry.incarnation : '0;
                next.memory.queue_value.seq = SEQ_W'(voted.hello.incarnation);
              end
            end

            default: ;
          endcase
          if (next.memory.queue_write) next.queue_write_pointer = voted.queue_write_pointer + 1'b1;
        end

        default: next.op = OP_IDLE;
      endcase
    end

    // acknowledgment queue to the control frame output
    case (voted.frame)
      FRAME_EMPTY: begin
        if (queue_count != '0) begin
          next.memory.queue_read = 1'b1;
          next.memory.queue_read_address = voted.queue_read_pointer[QUEUE_W-1:0];
          next.frame = FRAME_ADDRESS;
        end
      end
      FRAME_ADDRESS: next.frame = FRAME_LATCH;
      FRAME_LATCH: next.frame = FRAME_SYNDROME;
      FRAME_SYNDROME: begin
        next.queue_syndrome = secded_pkg::secded64_syndrome(queue_read);
        next.memory.queue_syndrome = next.queue_syndrome;
        next.frame = FRAME_BUILD;
      end
      FRAME_BUILD: begin
        source_single[3] = queue_single;
        source_double[3] = queue_double;
        source_memory[3] = MEMORY_QUEUE;
        source_address[3] = NODE_W'(voted.queue_read_pointer[QUEUE_W-1:0]);
        source_syndrome[3] = voted.queue_syndrome;
        next.queue_read_pointer = voted.queue_read_pointer + 1'b1;
        if (queue_double) begin
          next.frame = FRAME_EMPTY;
        end else begin
          datapath.frame_load = 1'b1;
          next.frame_valid = 1'b1;
          next.frame_port = queued.port;
          next.frame = FRAME_FULL;
        end
      end
      default: ;
    endcase

    // stream words, encoded in the data path from the voted fields
    datapath.credit.node = voted.message_node;
    datapath.credit.limit = voted.body_first[SEQ_W-1:0];
    datapath.credit.session = voted.message_peer;
    datapath.pair.kind = voted.outcome == OUT_HELLO ? PAIR_HELLO : PAIR_PROBE;
    datapath.pair.port = voted.take_port;
    datapath.pair.fresh = voted.fresh;
    datapath.pair.known = voted.message_known;
    datapath.pair.probe = voted.message_probe;
    datapath.pair.syn = voted.message_syn;
    datapath.pair.peer_incarnation = voted.message_peer;
    datapath.pair.incarnation = voted.message_incarnation;
    datapath.pair.node = voted.message_node;
    datapath.assign_range = {voted.body_last, voted.body_first};
    datapath.assign_node = voted.message_node;

    // stream readies follow the holding registers
    next.hello_ready = !voted.initialising && !next.hello_full && !next.hello_loaded;

    // upset report, the first source of this clock is logged and every source is counted
    disagree = state_all[0].op != state_all[1].op || state_all[0].op != state_all[2].op ||
               state_all[0].frame != state_all[1].frame || state_all[0].frame != state_all[2].frame ||
               state_all[0].taking != state_all[1].taking || state_all[0].taking != state_all[2].taking ||
               state_all[0].record_full != state_all[1].record_full ||
               state_all[0].record_full != state_all[2].record_full ||
               state_all[0].queue_write_pointer != state_all[1].queue_write_pointer ||
               state_all[0].queue_write_pointer != state_all[2].queue_write_pointer ||
               state_all[0].queue_read_pointer != state_all[1].queue_read_pointer ||
               state_all[0].queue_read_pointer != state_all[2].queue_read_pointer ||
               state_all[0].entry != state_all[1].entry || state_all[0].entry != state_all[2].entry;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (source_single[source] || source_double[source]) begin
        next.upset.valid = 1'b1;
        next.upset.double_error = source_double[source];
        next.upset.voter = 1'b0;
        next.upset.memory = source_memory[source];
        next.upset.address = source_address[source];
        next.upset.syndrome = source_syndrome[source];
      end
    end
    if (!next.upset.valid && disagree) begin
      next.upset.valid = 1'b1;
      next.upset.voter = 1'b1;
    end
    add[CNT_CORRECTED] = 2'($countones(source_single & ~source_double));
    add[CNT_UNCORRECTABLE] = 2'($countones(source_double));
    add[CNT_VOTER] = 2'(disagree);

    next.increment = add;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state <= '0;
      state.initialising <= 1'b1;
      state.quiet <= 1'b1;
      state.op <= OP_INIT;
    end else begin
      state <= next;
    end
  end

  // own registers out
  assign request_ready = state.port_ready;
  assign hello_ready = state.hello_ready;
  assign credit_valid = state.credit_valid;
  assign pair_valid = state.pair_valid;
  assign assign_valid = state.assign_valid;
  assign frame_valid = state.frame_valid;
  assign frame_port = state.frame_port;
  assign busy = state.initialising;
  assign count_increment = state.increment;
  assign upset = state.upset;

endmodule
