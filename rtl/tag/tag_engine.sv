module tag_engine
  import tag_pkg::*;
(
  input  logic                               clk_tag,
  input  logic [2:0]                         rst_tag,

  // ALLOC and RETIRE requests
  input  logic [2:0]                         request_valid,
  output logic [2:0]                         request_ready,
  input  logic [REQUEST_W-1:0]               request_word,

  // first two words of each ACK record
  input  logic [PORTS-1:0][2:0]              ack_valid,
  output logic [PORTS-1:0][2:0]              ack_ready,
  input  logic [PORTS-1:0][DESCRIPTOR_W-1:0] ack_word,
  input  logic [PORTS-1:0][2:0]              ack_flushed,

  // SEND and FREE
  output logic [2:0]                         command_valid,
  input  logic [2:0]                         command_ready,
  output logic [COMMAND_W-1:0]               command_word,

  // destination events
  output logic [2:0]                         event_valid,
  input  logic [2:0]                         event_ready,
  output logic [EVENT_W-1:0]                 event_word,

  output logic [2:0][11:0]                   time_gray,

  // scrub port
  input  logic [2:0]                         scrub_valid,
  output logic [2:0]                         scrub_ready,
  input  logic [FREE_W-1:0]                  scrub_word,
  output logic [2:0]                         scrub_done,

  input  logic [2:0][10:0]                   timeout_us,
  input  logic [2:0][4:0]                    resend_limit,

  output logic [2:0][COUNTERS-1:0]           counter_increment,
  output logic [2:0][COUNT_W-1:0]            tags_in_use,
  output logic [2:0]                         walk_done,

  // upset report
  output logic [2:0][2:0]                    upset_valid,
  output logic [2:0]                         voter_upset,
  output logic [11:0]                        upset_address,
  output logic [7:0]                         upset_descriptor_syndrome,
  output logic [6:0]                         upset_timer_syndrome,
  output logic [5:0]                         upset_free_syndrome,
  output logic [2:0]                         upset_double
);

  control_t [2:0] state;
  logic [2:0][CONTROL_W-1:0] state_bits;
  control_t control;

  logic [DESCRIPTOR_W-1:0] descriptor_out, descriptor_in;
  logic [TIMER_W-1:0] timer_out, scan_out, timer_in;
  logic [3:0][FREE_W-1:0] free_out_all;
  logic [FREE_W-1:0] free_in;
  logic [1:0][DESCRIPTOR_W-1:0] ack_words;
  logic [1:0][FREE_W-1:0] prefetch;
  logic [FREE_W-1:0] free_word;

  logic [2:0][PORTS-1:0] ack_valid_copy, ack_ready_copy, ack_flushed_copy;

  for (genvar i = 0; i < 3; i++) begin : split
    for (genvar p = 0; p < PORTS; p++) begin : port
      assign ack_valid_copy[i][p] = ack_valid[p][i];
      assign ack_ready[p][i] = ack_ready_copy[i][p];
      assign ack_flushed_copy[i][p] = ack_flushed[p][i];
    end
    assign state_bits[i] = state[i];
  end

  // three copies of the control
  (* keep_hierarchy *)
  tag_control_copy copy_a (
    .clk_tag(clk_tag), .rst_tag(rst_tag[0]),
    .state_all(state_bits), .state(state[0]), .disagree(voter_upset[0]),
    .descriptor_out(descriptor_out), .timer_out(timer_out), .scan_out(scan_out),
    .prefetch(prefetch), .free_word(free_word), .ack_words(ack_words),
    .request_valid(request_valid[0]), .request_ready(request_ready[0]),
    .request_descriptor(request_word[DESCRIPTOR_W-1:0]),
    .ack_valid(ack_valid_copy[0]), .ack_ready(ack_ready_copy[0]), .ack_flushed_all(ack_flushed_copy),
    .command_room(command_ready[0]), .event_room(event_ready[0]),
    .scrub_valid(scrub_valid[0]), .scrub_ready(scrub_ready[0]), .scrub_word(scrub_word),
    .timeout_all(timeout_us), .resend_limit_all(resend_limit)
  );

  (* keep_hierarchy *)
  tag_control_copy copy_b (
    .clk_tag(clk_tag), .rst_tag(rst_tag[1]),
    .state_all(state_bits), .state(state[1]), .disagree(voter_upset[1]),
    .descriptor_out(descriptor_out), .timer_out(timer_out), .scan_out(scan_out),
    .prefetch(prefetch), .free_word(free_word), .ack_words(ack_words),
    .request_valid(request_valid[1]), .request_ready(request_ready[1]),
    .request_descriptor(request_word[DESCRIPTOR_W-1:0]),
    .ack_valid(ack_valid_copy[1]), .ack_ready(ack_ready_copy[1]), .ack_flushed_all(ack_flushed_copy),
    .command_room(command_ready[1]), .event_room(event_ready[1]),
    .scrub_valid(scrub_valid[1]), .scrub_ready(scrub_ready[1]), .scrub_word(scrub_word),
    .timeout_all(timeout_us), .resend_limit_all(resend_limit)
  );

  (* keep_hierarchy *)
  tag_control_copy copy_c (
    .clk_tag(clk_tag), .rst_tag(rst_tag[2]),
    .state_all(state_bits), .state(state[2]), .disagree(voter_upset[2]),
    .descriptor_out(descriptor_out), .timer_out(timer_out), .scan_out(scan_out),
    .prefetch(prefetch), .free_word(free_word), .ack_words(ack_words),
    .request_valid(request_valid[2]), .request_ready(request_ready[2]),
    .request_descriptor(request_word[DESCRIPTOR_W-1:0]),
    .ack_valid(ack_valid_copy[2]), .ack_ready(ack_ready_copy[2]), .ack_flushed_all(ack_flushed_copy),
    .command_room(command_ready[2]), .event_room(event_ready[2]),
    .scrub_valid(scrub_valid[2]), .scrub_ready(scrub_ready[2]), .scrub_word(scrub_word),
    .timeout_all(timeout_us), .resend_limit_all(resend_limit)
  );

  // the one final voter, at the table ports and the data path
  tmr_vote #(.WIDTH(CONTROL_W)) port_vote (
    .a(state_bits[0]),
    .b(state_bits[1]),
    .c(state_bits[2]),
    .y(control)
  );

  // per-copy outputs for triplicated consumers
  for (genvar i = 0; i < 3; i++) begin : outputs
    assign command_valid[i] = state[i].command_send || state[i].command_free;
    assign event_valid[i] = state[i].event_send;
    assign time_gray[i] = state[i].now_gray;
    assign scrub_done[i] = state[i].scrub_answer;
    assign counter_increment[i] = state[i].counters;
    assign tags_in_use[i] = COUNT_W'(TAGS) - state[i].free_tags;
    assign walk_done[i] = !state[i].walking;
    assign upset_valid[i] = state[i].upset_report;
  end

  // the single data path resets from the vote of the three reset wires
  logic rst_datapath;
  tmr_vote #(.WIDTH(1)) reset_vote (
    .a(rst_tag[0]),
    .b(rst_tag[1]),
    .c(rst_tag[2]),
    .y(rst_datapath)
  );

  tag_datapath datapath (
    .clk_tag(clk_tag), .rst_tag(rst_datapath), .control(control),
    .descriptor_out(descriptor_out), .timer_out(timer_out), .free_out_all(free_out_all),
    .request_word(request_word), .ack_word(ack_word),
    .ack_words(ack_words), .prefetch(prefetch), .free_word(free_word),
    .descriptor_in(descriptor_in), .timer_in(timer_in), .free_in(free_in),
    .command_word(command_word), .event_word(event_word),
    .upset_address(upset_address),
    .upset_descriptor_syndrome(upset_descriptor_syndrome),
    .upset_timer_syndrome(upset_timer_syndrome),
    .upset_free_syndrome(upset_free_syndrome),
    .upset_double(upset_double)
  );

  // descriptor table, port B unused
  /* verilator lint_off PINCONNECTEMPTY */
  ebr_4kx4 #(.WIDTH(DESCRIPTOR_W), .OUTPUT_REG(1'b1)) descriptor_table (
    .clk_a(clk_tag),
    .enable_a(control.table_read || control.descriptor_write),
    .write_a(control.descriptor_write),
    .address_a(control.tag),
    .write_data_a(descriptor_in),
    .read_data_a(descriptor_out),
    .clk_b(clk_tag),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // timer table, port B for the scanner
  ebr_4kx4 #(.WIDTH(TIMER_W), .OUTPUT_REG(1'b1)) timer_table (
    .clk_a(clk_tag),
    .enable_a(control.table_read || control.timer_write),
    .write_a(control.timer_write),
    .address_a(control.tag),
    .write_data_a(timer_in),
    .read_data_a(timer_out),
    .clk_b(clk_tag),
    .enable_b(control.scan_read),
    .write_b(1'b0),
    .address_b(control.scan_address),
    .write_data_b('0),
    .read_data_b(scan_out)
  );

  // free list, four 1K x 18 blocks in depth
  for (genvar i = 0; i < 4; i++) begin : free_list
    /* verilator lint_off PINCONNECTEMPTY */
    ebr_1kx18 #(.WIDTH(FREE_W), .OUTPUT_REG(1'b0)) block (
      .clk_a(clk_tag),
      .enable_a(control.free_write && control.free_write_address[11:10] == 2'(i)),
      .write_a(1'b1),
      .address_a(control.free_write_address[9:0]),
      .write_data_a(free_in),
      .read_data_a(),
      .clk_b(clk_tag),
      .enable_b(control.free_read && control.free_read_address[11:10] == 2'(i)),
      .write_b(1'b0),
      .address_b(control.free_read_address[9:0]),
      .write_data_b('0),
      .read_data_b(free_out_all[i])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
