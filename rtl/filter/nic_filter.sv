module nic_filter
  import filter_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_core,

  // configuration and time base, three copies
  input  logic [2:0][NODE_W-1:0]                node_id,
  input  logic [2:0][INC_W-1:0]                 incarnation,
  input  logic [2:0][15:0]                      quiet_time,
  input  logic [2:0][TIME_W-1:0]                time_gray,

  // request records from the port FIFOs
  input  logic [PORTS-1:0][2:0]                 request_valid,
  output logic [PORTS-1:0][2:0]                 request_ready,
  input  logic [PORTS-1:0][RECORD_CODE_W-1:0]   request_data,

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
  logic [2:0][PORTS-1:0]     ready_by_copy;

  logic [RECORD_CODE_W-1:0]  record_word;
  logic [WINDOW_CODE_W-1:0]  window_read;
  logic [QUEUE_CODE_W-1:0]   queue_read;

  (* keep_hierarchy *)
  nic_filter_copy copy_a (
    .clk_core(clk_core), .rst_core(rst_core),
    .state_all(state), .state(state[0]),
    .quiet_time(quiet_time), .time_gray(time_gray),
    .request_valid(request_valid), .request_ready(ready_by_copy[0]), .record_word(record_word),
    .hello_valid(hello_valid), .hello_data(hello_data), .hello_ready(hello_ready[0]),
    .credit_ready(credit_ready), .credit_valid(credit_valid[0]),
    .pair_ready(pair_ready), .pair_valid(pair_valid[0]),
    .assign_ready(assign_ready), .assign_valid(assign_valid[0]),
    .frame_ready(frame_ready), .frame_valid(frame_valid[0]), .frame_port(frame_port[0]),
    .window_read(window_read), .queue_read(queue_read),
    .datapath(datapath[0]), .busy(busy[0]), .count_increment(count_increment[0]), .upset(upset[0])
  );

  (* keep_hierarchy *)
  nic_filter_copy copy_b (
    .clk_core(clk_core), .rst_core(rst_core),
    .state_all(state), .state(state[1]),
    .quiet_time(quiet_time), .time_gray(time_gray),
    .request_valid(request_valid), .request_ready(ready_by_copy[1]), .record_word(record_word),
    .hello_valid(hello_valid), .hello_data(hello_data), .hello_ready(hello_ready[1]),
    .credit_ready(credit_ready), .credit_valid(credit_valid[1]),
    .pair_ready(pair_ready), .pair_valid(pair_valid[1]),
    .assign_ready(assign_ready), .assign_valid(assign_valid[1]),
    .frame_ready(frame_ready), .frame_valid(frame_valid[1]), .frame_port(frame_port[1]),
    .window_read(window_read), .queue_read(queue_read),
    .datapath(datapath[1]), .busy(busy[1]), .count_increment(count_increment[1]), .upset(upset[1])
  );

  (* keep_hierarchy *)
  nic_filter_copy copy_c (
    .clk_core(clk_core), .rst_core(rst_core),
    .state_all(state), .state(state[2]),
    .quiet_time(quiet_time), .time_gray(time_gray),
    .request_valid(request_valid), .request_ready(ready_by_copy[2]), .record_word(record_word),
    .hello_valid(hello_valid), .hello_data(hello_data), .hello_ready(hello_ready[2]),
    .credit_ready(credit_ready), .credit_valid(credit_valid[2]),
    .pair_ready(pair_ready), .pair_valid(pair_valid[2]),
    .assign_ready(assign_ready), .assign_valid(assign_valid[2]),
    .frame_ready(frame_ready), .frame_valid(frame_valid[2]), .frame_port(frame_port[2]),
    .window_read(window_read), .queue_read(queue_read),
    .datapath(datapath[2]), .busy(busy[2]), .count_increment(count_increment[2]), .upset(upset[2])
  );

  for (genvar port = 0; port < PORTS; port++) begin : ready_out
    assign request_ready[port] = {ready_by_copy[2][port], ready_by_copy[1][port], ready_by_copy[0][port]};
  end

  // final voters where control meets the single data path and the memory ports
  datapath_t     control;
  memory_ports_t memory;
  logic [NODE_W-1:0] own_node;
  logic [INC_W-1:0]  own_incarnation;

  tmr_vote #(.WIDTH($bits(datapath_t))) datapath_vote (
    .a(datapath[0]),
    .b(datapath[1]),
    .c(datapath[2]),
    .y(control)
  );

  tmr_vote #(.WIDTH($bits(memory_ports_t))) memory_vote (
    .a(state[0].memory),
    .b(state[1].memory),
    .c(state[2].memory),
    .y(memory)
  );

  tmr_vote #(.WIDTH(NODE_W + INC_W)) config_vote (
    .a({node_id[0], incarnation[0]}),
    .b({node_id[1], incarnation[1]}),
    .c({node_id[2], incarnation[2]}),
    .y({own_node, own_incarnation})
  );

  // record words are held with their check bits while the copies decode them
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) record_word <= '0;
    else if (control.record_load) record_word <= request_data[control.record_port];
  end

  // window table write data, the word as read with its check bits updated from the change
  logic [71:0] entry_fixed, entry_change_code, entry_write;
  logic [17:0] state_fixed, state_change_code, state_write, state_reset_code;

  // check bits of the encoders are also inside their codewords
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  entry_change_check;
  logic [5:0]  state_change_check, state_reset_check;
  /* verilator lint_on UNUSEDSIGNAL */

  // the word is corrected with the syndrome that the copies registered from the same read
  assign entry_fixed = window_read[ENTRY_CODE_W-1:0] ^ secded_pkg::secded64_error(memory.entry_syndrome);
  assign state_fixed = window_read[WINDOW_CODE_W-1:ENTRY_CODE_W] ^ secded_pkg::secded12_error(memory.state_syndrome);

  secded_enc #(.DATA_W(64)) entry_change_encoder (
    .data(memory.entry_change), .check(entry_change_check), .codeword(entry_change_code)
  );

  secded_enc #(.DATA_W(12)) state_change_encoder (
    .data(memory.state_change), .check(state_change_check), .codeword(state_change_code)
  );

  logic [11:0] state_reset;
  assign state_reset = STATE_AFTER_RESET;

  secded_enc #(.DATA_W(12)) state_reset_encoder (
    .data(state_reset), .check(state_reset_check), .codeword(state_reset_code)
  );

  assign entry_write = memory.window_init ? '0 : entry_fixed ^ entry_change_code;
  assign state_write = memory.window_init ? state_reset_code : state_fixed ^ state_change_code;

  // unused second port
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_CODE_W-1:0] window_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  ebr_1kx18 #(.WIDTH(WINDOW_CODE_W), .OUTPUT_REG(1'b1)) window_table (
    .clk_a(clk_core),
    .enable_a(memory.window_enable),
    .write_a(memory.window_write),
    .address_a(memory.window_address),
    .write_data_a({state_write, entry_write}),
    .read_data_a(window_read),
    .clk_b(clk_core),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b(window_unused)
  );

  // acknowledgment queue, entries encoded from the voted fields
  logic [71:0] queue_write_code;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] queue_write_check;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_enc #(.DATA_W(64)) queue_encoder (
    .data(memory.queue_value), .check(queue_write_check), .codeword(queue_write_code)
  );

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

  // header words of ACK and HELLO frames, encoded in the clock in which the entry is corrected
  logic [71:0]  queue_fixed;
  queue_entry_t entry;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][7:0] header_check;
  logic        entry_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign queue_fixed = queue_read ^ secded_pkg::secded64_error(memory.queue_syndrome);
  assign entry = queue_entry_t'(queue_fixed[63:0]);

  // the copies read the port of the entry
  assign entry_unused = ^{entry.zero, entry.port, queue_fixed[71:64]};

  logic [3:0]        message_type;
  logic [7:0]        flags, sender_incarnation;
  logic [SEQ_W-1:0]  ack_seq;
  logic [TAG_W-1:0]  tag;
  logic [2:0][63:0]  header;
  logic [2:0][71:0]  header_code;

  assign message_type = entry.hello ? nic_pkg::MSG_HELLO : nic_pkg::MSG_ACK;
  assign flags = {entry.syn, 1'b0, entry.known, entry.probe, 4'd0};
  assign sender_incarnation = entry.hello ? entry.seq[INC_W-1:0] : own_incarnation;
  assign ack_seq = entry.hello ? '0 : entry.seq;
  assign tag = entry.hello ? '0 : entry.tag;

  assign header[0] = {entry.peer_incarnation, sender_incarnation, entry.node[7:0], 6'd0, entry.node[9:8],
                      own_node[7:0], 6'd0, own_node[9:8], flags, nic_pkg::TRANSPORT_VERSION, message_type};
  assign header[1] = {16'd0, tag[7:0], 4'd0, tag[11:8], 8'd0, ack_seq[7:0], ack_seq[15:8], ack_seq[23:16]};
  assign header[2] = '0;

  for (genvar word = 0; word < 3; word++) begin : header_encoder
    secded_enc #(.DATA_W(64)) encoder (.data(header[word]), .check(header_check[word]), .codeword(header_code[word]));
  end

  // stream words
  logic [CREDIT_CODE_W-1:0] credit_code;
  logic [PAIR_CODE_W-1:0]   pair_code;
  logic [71:0]              range_code;
  logic [NODE_CODE_W-1:0]   node_code;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] credit_check, pair_check;
  logic [7:0] range_check;
  logic [5:0] node_check;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_enc #(.DATA_W(46)) credit_encoder (.data(control.credit), .check(credit_check), .codeword(credit_code));
  secded_enc #(.DATA_W(36)) pair_encoder (.data(control.pair), .check(pair_check), .codeword(pair_code));
  secded_enc #(.DATA_W(64)) range_encoder (.data(control.assign_range), .check(range_check), .codeword(range_code));
  secded_enc #(.DATA_W(12)) node_encoder (.data({2'd0, control.assign_node}), .check(node_check), .codeword(node_code));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      frame_words <= '0;
      credit_data <= '0;
      pair_data <= '0;
      assign_range <= '0;
      assign_node <= '0;
    end else begin
      if (control.frame_load) frame_words <= header_code;
      if (control.credit_load) credit_data <= credit_code;
      if (control.pair_load) pair_data <= pair_code;
      if (control.assign_load) begin
        assign_range <= range_code;
        assign_node <= node_code;
      end
    end
  end

endmodule
