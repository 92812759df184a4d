module nic_filter
  import filter_pkg::*;
(
  input  logic                                  clk_core,
  input  logic [2:0]                            rst_core,

  // configuration and time base, three copies
  input  logic [2:0][NODE_W-1:0]                node_id,
  input  logic [2:0][INC_W-1:0]                 incarnation,
  input  logic [2:0][15:0]                      quiet_time,
  input  logic [2:0][TIME_W-1:0]                time_gray,

  // request records from the port FIFOs
  input  logic [PORTS-1:0][2:0]                 request_valid,
  output logic [PORTS-1:0][2:0]                 request_ready,
  input  logic [PORTS-1:0][RECORD_CODE_W-1:0]   request_data,
  input  logic [PORTS-1:0][2:0]                 request_flushed,

  // scheduler
  output logic [2:0]                            credit_valid,
  input  logic [2:0]                            credit_ready,
  output logic [CREDIT_CODE_W-1:0]              credit_data,
  output logic [2:0]                            pair_valid,
  input  logic [2:0]                            pair_ready,
  output logic [PAIR_CODE_W-1:0]                pair_data,
  input  logic [2:0]                            hello_valid,
  output logic [2:0]                            hello_ready,
  input  logic [HELLO_CODE_W-1:0]               hello_data,

  // packetizer
  output logic [2:0]                            assign_valid,
  input  logic [2:0]                            assign_ready,
  output logic [71:0]                           assign_range,
  output logic [NODE_CODE_W-1:0]                assign_node,

  // control frames to the buffer manager
  output logic [2:0]                            frame_valid,
  input  logic [2:0]                            frame_ready,
  output logic [2:0][1:0]                       frame_port,
  output logic [2:0][71:0]                      frame_words,

  // status, counters and upsets, three copies
  output logic [2:0]                            busy,
  output logic [2:0][COUNTERS-1:0][1:0]         count_increment,
  output upset_report_t [2:0]                   upset
);

  filter_state_t [2:0]       state;
  datapath_t [2:0]           datapath;
  memory_ports_t [2:0]       memory_by_copy;
  syndromes_t [2:0]          syndromes_by_copy;
  logic [2:0][PORTS-1:0]     ready_by_copy;

  logic [RECORD_CODE_W-1:0]  record_word;
  logic [HELLO_CODE_W-1:0]   hello_word;
  logic [WINDOW_CODE_W-1:0]  window_word, window_read;
  logic [QUEUE_CODE_W-1:0]   queue_read;

  (* keep_hierarchy *)
  nic_filter_copy copy_a (
    .clk_core(clk_core), .rst_core(rst_core[0]),
    .state_all(state), .state(state[0]),
    .quiet_time(quiet_time), .time_gray(time_gray),
    .request_valid(request_valid), .request_ready(ready_by_copy[0]), .record_word(record_word),
    .request_flushed(request_flushed),
    .hello_valid(hello_valid), .hello_ready(hello_ready[0]), .hello_word(hello_word),
    .credit_ready(credit_ready), .credit_valid(credit_valid[0]),
    .pair_ready(pair_ready), .pair_valid(pair_valid[0]),
    .assign_ready(assign_ready), .assign_valid(assign_valid[0]),
    .frame_ready(frame_ready), .frame_valid(frame_valid[0]), .frame_port(frame_port[0]),
    .window_word(window_word), .port_word(queue_read[QUEUE_CODE_W-1:2*HEADER_CODE_W]),
    .datapath(datapath[0]), .memory(memory_by_copy[0]), .syndromes(syndromes_by_copy[0]),
    .busy(busy[0]), .count_increment(count_increment[0]), .upset(upset[0])
  );

  (* keep_hierarchy *)
  nic_filter_copy copy_b (
    .clk_core(clk_core), .rst_core(rst_core[1]),
    .state_all(state), .state(state[1]),
    .quiet_time(quiet_time), .time_gray(time_gray),
    .request_valid(request_valid), .request_ready(ready_by_copy[1]), .record_word(record_word),
    .request_flushed(request_flushed),
    .hello_valid(hello_valid), .hello_ready(hello_ready[1]), .hello_word(hello_word),
    .credit_ready(credit_ready), .credit_valid(credit_valid[1]),
    .pair_ready(pair_ready), .pair_valid(pair_valid[1]),
    .assign_ready(assign_ready), .assign_valid(assign_valid[1]),
    .frame_ready(frame_ready), .frame_valid(frame_valid[1]), .frame_port(frame_port[1]),
    .window_word(window_word), .port_word(queue_read[QUEUE_CODE_W-1:2*HEADER_CODE_W]),
    .datapath(datapath[1]), .memory(memory_by_copy[1]), .syndromes(syndromes_by_copy[1]),
    .busy(busy[1]), .count_increment(count_increment[1]), .upset(upset[1])
  );

  (* keep_hierarchy *)
  nic_filter_copy copy_c (
    .clk_core(clk_core), .rst_core(rst_core[2]),
    .state_all(state), .state(state[2]),
    .quiet_time(quiet_time), .time_gray(time_gray),
    .request_valid(request_valid), .request_ready(ready_by_copy[2]), .record_word(record_word),
    .request_flushed(request_flushed),
    .hello_valid(hello_valid), .hello_ready(hello_ready[2]), .hello_word(hello_word),
    .credit_ready(credit_ready), .credit_valid(credit_valid[2]),
    .pair_ready(pair_ready), .pair_valid(pair_valid[2]),
    .assign_ready(assign_ready), .assign_valid(assign_valid[2]),
    .frame_ready(frame_ready), .frame_valid(frame_valid[2]), .frame_port(frame_port[2]),
    .window_word(window_word), .port_word(queue_read[QUEUE_CODE_W-1:2*HEADER_CODE_W]),
    .datapath(datapath[2]), .memory(memory_by_copy[2]), .syndromes(syndromes_by_copy[2]),
    .busy(busy[2]), .count_increment(count_increment[2]), .upset(upset[2])
  );

  for (genvar port = 0; port < PORTS; port++) begin : ready_out
    assign request_ready[port] = {ready_by_copy[2][port], ready_by_copy[1][port], ready_by_copy[0][port]};
  end

  // final voters where control meets the single data path and the memory ports
  datapath_t         control;
  memory_ports_t     memory;
  syndromes_t        syndrome;
  logic [NODE_W-1:0] own_node;
  logic [INC_W-1:0]  own_incarnation;
  // in the whole design Verilator merges this vote with the Ethernet ports' vote of the same three resets,
  // which those ports use synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic              rst_datapath;
  /* verilator lint_on SYNCASYNCNET */

  tmr_vote #(.WIDTH($bits(datapath_t))) datapath_vote (
    .a(datapath[0]),
    .b(datapath[1]),
    .c(datapath[2]),
    .y(control)
  );

  tmr_vote #(.WIDTH($bits(memory_ports_t))) memory_vote (
    .a(memory_by_copy[0]),
    .b(memory_by_copy[1]),
    .c(memory_by_copy[2]),
    .y(memory)
  );

  tmr_vote #(.WIDTH($bits(syndromes_t))) syndrome_vote (
    .a(syndromes_by_copy[0]),
    .b(syndromes_by_copy[1]),
    .c(syndromes_by_copy[2]),
    .y(syndrome)
  );

  tmr_vote #(.WIDTH(NODE_W + INC_W)) config_vote (
    .a({node_id[0], incarnation[0]}),
    .b({node_id[1], incarnation[1]}),
    .c({node_id[2], incarnation[2]}),
    .y({own_node, own_incarnation})
  );

  tmr_vote #(.WIDTH(1)) reset_vote (
    .a(rst_core[0]),
    .b(rst_core[1]),
    .c(rst_core[2]),
    .y(rst_datapath)
  );

  // record and hello words, corrected in place with the syndromes of the copies
  logic [71:0] record_error;
  logic [29:0] hello_error;

  assign record_error = secded_pkg::secded64_error(syndrome.record);
  assign hello_error = secded_pkg::secded24_error(syndrome.hello);

  always_ff @(posedge clk_core or posedge rst_datapath) begin
    if (rst_datapath) begin
      record_word <= '0;
      hello_word <= '0;
    end else begin
      record_word <= control.record_load ? request_data[control.port] : record_word ^ record_error;
      hello_word <= control.hello_load ? hello_data : hello_word ^ hello_error;
    end
  end

  // stream words and the ACK entry are built from the record words as they arrive. Each word is added to its
  // codeword only in a clock in which it checks clean, which is when the copies keep their fields
  logic        record_clean;
  logic [63:0] record;

  assign record_clean = secded_pkg::secded64_syndrome(record_word) == '0;
  assign record = record_word[63:0];

  logic [NODE_W-1:0] field_node;
  logic [INC_W-1:0]  field_incarnation, field_peer;
  logic [SEQ_W-1:0]  field_seq;
  logic [TAG_W-1:0]  field_tag;
  logic [31:0]       field_first, field_last;

  assign field_node = {record[17:16], record[31:24]};
  assign field_incarnation = record[55:48];
  assign field_peer = record[63:56];
  assign field_seq = {record[7:0], record[15:8], record[23:16]};
  assign field_tag = {record[35:32], record[47:40]};
  assign field_first = {record[39:32], record[47:40], record[55:48], record[63:56]};
  assign field_last = {record[7:0], record[15:8], record[23:16], record[31:24]};

  logic [63:0]  ack_head, ack_sequence;
  credit_word_t credit_head, credit_limit;
  pair_word_t   pair_head, pair_decision;

  always @* begin
    ack_head = {field_incarnation, own_incarnation, field_node[7:0], 6'd0, field_node[9:8], own_node[7:0], 6'd0,
                own_node[9:8], 8'd0, nic_pkg::TRANSPORT_VERSION, nic_pkg::MSG_ACK};
    ack_sequence = {16'd0, field_tag[7:0], 4'd0, field_tag[11:8], 8'd0, field_seq[7:0], field_seq[15:8], field_seq[23:16]};

    credit_head = '0;
    credit_head.node = field_node;
    credit_head.session = field_peer;
    credit_limit = '0;
    credit_limit.limit = field_first[SEQ_W-1:0];

    pair_head = '0;
    pair_head.node = field_node;
    pair_head.incarnation = field_incarnation;
    pair_head.peer_incarnation = field_peer;
    pair_head.syn = record[8 + nic_pkg::FLAG_SYN];
    pair_head.probe = record[8 + nic_pkg::FLAG_PROBE];
    pair_head.known = record[8 + nic_pkg::FLAG_KNOWN];
    pair_head.port = control.port;
    pair_decision = '0;
    pair_decision.kind = control.pair_kind;
    pair_decision.fresh = control.pair_fresh;
  end

  logic [HEADER_CODE_W-1:0] ack_head_code, ack_sequence_code;

  always_ff @(posedge clk_core or posedge rst_datapath) begin
    if (rst_datapath) begin
      ack_head_code <= '0;
      ack_sequence_code <= '0;
      credit_data <= '0;
      pair_data <= '0;
      assign_range <= '0;
      assign_node <= '0;
    end else begin
      if (record_clean && control.build[0]) begin
        ack_head_code <= {secded_pkg::secded64_encode(ack_head), ack_head};
        credit_data <= {secded_pkg::secded46_encode(credit_head), credit_head};
        pair_data <= {secded_pkg::secded36_encode(pair_head), pair_head};
        assign_node <= {secded_pkg::secded12_encode({2'd0, field_node}), 2'd0, field_node};
      end
      if (record_clean && control.build[1]) ack_sequence_code <= {secded_pkg::secded64_encode(ack_sequence), ack_sequence};
      if (record_clean && control.build[2]) begin
        credit_data <= credit_data ^ {secded_pkg::secded46_encode(credit_limit), credit_limit};
        assign_range <= {secded_pkg::secded64_encode({32'd0, field_first}), 32'd0, field_first};
      end
      if (record_clean && control.build[3]) assign_range <= assign_range ^ {secded_pkg::secded64_encode({field_last, 32'd0}), field_last, 32'd0};
      if (control.pair_commit) pair_data <= pair_data ^ {secded_pkg::secded36_encode(pair_decision), pair_decision};
    end
  end

  // working entry of the window table. Every change keeps it a codeword, so an upset in it stays a correctable
  // error in the table
  logic [ENTRY_CODE_W-1:0] entry_word, entry_error, restarted_code, change_code;
  logic [STATE_CODE_W-1:0] state_word, state_error, probed_code, sync_code;
  window_entry_t           entry, restarted;
  window_state_t           probed;
  logic [SEQ_W-1:0]        next_base;
  logic [63:0]             change;
  logic [BITMAP_W-1:0]     mark_bit;

  assign entry_word = window_word[ENTRY_CODE_W-1:0];
  assign state_word = window_word[WINDOW_CODE_W-1:ENTRY_CODE_W];
  assign entry = window_entry_t'(entry_word[63:0]);
  assign entry_error = secded_pkg::secded64_error(syndrome.entry);
  assign state_error = secded_pkg::secded12_error(syndrome.state);

  // a restart and a probe replace their fields whole, so the new value is encoded
  always @* begin
    restarted = '0;
    restarted.known = 1'b1;
    restarted.incarnation = control.incarnation;
    probed = '0;
    probed.probe_time = control.now;
    probed.probed = 1'b1;
  end

  assign restarted_code = {secded_pkg::secded64_encode(restarted), restarted};
  assign probed_code = {secded_pkg::secded12_encode(probed), probed};
  assign sync_code = {secded_pkg::secded12_encode(12'h001), 12'h001};

  assign next_base = entry.base + 1'b1;
  assign mark_bit = BITMAP_W'((32'd1 << control.mark_index) >> 1);

  always @* begin
    change = '0;
    if (control.window_mark) change[BITMAP_W-1:0] = mark_bit;
    if (control.window_advance) begin
      change[BITMAP_W-1:0] = entry.bitmap ^ (entry.bitmap >> 1);
      change[BITMAP_W+SEQ_W-1:BITMAP_W] = entry.base ^ next_base;
    end
  end

  assign change_code = {secded_pkg::secded64_encode(change), change};

  // the advance reads only the base and the bitmap
  /* verilator lint_off UNUSEDSIGNAL */
  logic entry_unused;
  assign entry_unused = ^{entry.known, entry.incarnation};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core or posedge rst_datapath) begin
    if (rst_datapath) begin
      window_word <= '0;
    end else if (control.window_load) begin
      window_word <= window_read;
    end else begin
      window_word[ENTRY_CODE_W-1:0] <= control.window_restart ? restarted_code : entry_word ^ change_code ^ entry_error;
      window_word[WINDOW_CODE_W-1:ENTRY_CODE_W] <= control.window_probe ? probed_code :
                                                   state_word ^ state_error ^ (control.window_sync_clear ? sync_code : '0);
    end
  end

  // window table, written with the working entry or the state after reset
  logic [WINDOW_CODE_W-1:0] window_write, window_initial;
  logic [11:0]              state_after_reset;

  assign state_after_reset = STATE_AFTER_RESET;
  assign window_initial = {secded_pkg::secded12_encode(state_after_reset), state_after_reset, 72'd0};
  assign window_write = memory.window_init ? window_initial : window_word;

  // unused second port
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_CODE_W-1:0] window_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  ebr_1kx18 #(.WIDTH(WINDOW_CODE_W), .OUTPUT_REG(1'b1)) window_table (
    .clk_a(clk_core),
    .enable_a(memory.window_enable),
    .write_a(memory.window_write),
    .address_a(memory.window_address),
    .write_data_a(window_write),
    .read_data_a(window_read),
    .clk_b(clk_core),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b(window_unused)
  );

  // acknowledgment queue. An entry holds the first two header codewords of its frame, so the frame leaves as it
  // was stored and the port checks it. A HELLO header is encoded from the voted request fields and the held window
  logic [63:0]              hello_head;
  logic [HEADER_CODE_W-1:0] hello_head_code;
  logic [PORT_CODE_W-1:0]   port_code;
  logic [QUEUE_CODE_W-1:0]  queue_write_code;
  logic [7:0]               hello_flags;

  assign hello_flags = {control.hello_syn, 1'b0, control.held_known, control.hello_probe, 4'd0};
  assign hello_head = {control.held_incarnation, control.hello_incarnation, control.hello_node[7:0], 6'd0,
                       control.hello_node[9:8], own_node[7:0], 6'd0, own_node[9:8], hello_flags,
                       nic_pkg::TRANSPORT_VERSION, nic_pkg::MSG_HELLO};
  assign hello_head_code = {secded_pkg::secded64_encode(hello_head), hello_head};
  assign port_code = {secded_pkg::secded12_encode({10'd0, memory.queue_port}), 10'd0, memory.queue_port};
  assign queue_write_code = memory.queue_hello ? {port_code, 72'd0, hello_head_code} :
                                                 {port_code, ack_sequence_code, ack_head_code};

  ebr_512x36 #(.WIDTH(QUEUE_CODE_W), .OUTPUT_REG(1'b1)) acknowledgment_queue (
    .clk_write(clk_core),
    .write(memory.queue_write),
    .write_address(memory.queue_write_address),
    .write_data(queue_write_code),
    .clk_read(clk_core),
    .read(memory.queue_read),
    .read_address(memory.queue_read_address),
    .read_data(queue_read)
  );

  // the third header word (age and length) is zero for ACK and HELLO
  always_ff @(posedge clk_core or posedge rst_datapath) begin
    if (rst_datapath) frame_words <= '0;
    else if (control.frame_load) frame_words <= {72'd0, queue_read[2*HEADER_CODE_W-1:0]};
  end

endmodule
