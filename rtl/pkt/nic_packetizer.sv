module nic_packetizer
  import pkt_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_core,

  // configuration and time base, three copies
  input  logic [2:0]                         traffic_enable,
  input  logic [2:0][7:0]                    incarnation,
  input  logic [2:0][7:0]                    flush_time,
  input  logic [2:0][7:0]                    slot_threshold,
  input  logic [2:0][10:0]                   credit_wait,
  input  logic [2:0][3:0]                    assign_block,
  input  logic [2:0][4:0]                    resend_limit,
  input  logic [2:0][NODE_W-1:0]             node_id,
  input  logic [2:0][15:0]                   hello_period,
  input  logic [2:0][TIME_W-1:0]             time_gray,

  // fragment FIFOs of the links
  input  logic [LINKS-1:0][2:0]              fragment_valid,
  output logic [LINKS-1:0][2:0]              fragment_ready,
  input  logic [LINKS-1:0][HEADER_CODE_W-1:0] fragment_data,
  input  logic [LINKS-1:0][2:0][9:0]         fragment_level,
  output logic [2:0]                         credit_hold,

  // buffer manager
  input  logic [2:0]                         free_slot_valid,
  output logic [2:0]                         free_slot_ready,
  input  logic [SLOT_CODE_W-1:0]             free_slot_data,
  output logic [2:0]                         write_valid,
  input  logic [2:0]                         write_ready,
  output logic [ADDRESS_CODE_W-1:0]          write_address,
  output logic [nic_pkg::CODE_W-1:0]         write_data,
  output logic [2:0]                         release_valid,
  input  logic [2:0]                         release_ready,
  output logic [SLOT_CODE_W-1:0]             release_data,

  // tag engine, ALLOC and RETIRE share the request stream
  output logic [2:0]                         request_valid,
  input  logic [2:0]                         request_ready,
  output logic [nic_pkg::CODE_W-1:0]         request_descriptor,
  output logic [TIME_CODE_W-1:0]             request_time,
  input  logic [2:0]                         event_valid,
  output logic [2:0]                         event_ready,
  input  logic [EVENT_CODE_W-1:0]            event_data,

  // duplicate filter
  input  logic [2:0]                         credit_valid,
  output logic [2:0]                         credit_ready,
  input  logic [CREDIT_CODE_W-1:0]           credit_data,
  input  logic [2:0]                         pair_valid,
  output logic [2:0]                         pair_ready,
  input  logic [PAIR_CODE_W-1:0]             pair_data,
  input  logic [2:0]                         assign_valid,
  output logic [2:0]                         assign_ready,
  input  logic [nic_pkg::CODE_W-1:0]         assign_range,
  input  logic [NODE_CODE_W-1:0]             assign_node,
  output logic [2:0]                         hello_valid,
  input  logic [2:0]                         hello_ready,
  output logic [HELLO_CODE_W-1:0]            hello_data,

  // status, counters and upsets, three copies
  output logic [2:0]                         busy,
  output logic [2:0][7:0]                    incarnation_used,
  output logic [2:0][COUNTERS-1:0][5:0]      count_increment,
  output logic [2:0][COUNT_W-1:0]            ready_slots,
  output upset_report_t [2:0]                upset
);

  pkt_state_t [2:0]       state;
  datapath_t [2:0]        datapath;
  logic [2:0][LINKS-1:0]  ready_by_copy;

  // memory read data
  logic [143:0]                 dest_read, walk_read;
  logic [POOL_CODE_W-1:0]       pool_read;
  logic [NEXT_CODE_W-1:0]       next_read;
  logic [RING_CODE_W-1:0]       ring_read;
  logic [ASSIGN_CODE_W-1:0]     assign_read;
  logic [HEADER_CODE_W-1:0]     head_word;

  (* keep_hierarchy *)
  nic_packetizer_copy copy_a (
    .clk_core(clk_core), .rst_core(rst_core),
    .state_all(state), .state(state[0]),
    .traffic_enable(traffic_enable), .incarnation(incarnation), .flush_time(flush_time),
    .slot_threshold(slot_threshold), .credit_wait(credit_wait), .assign_block(assign_block),
    .resend_limit(resend_limit), .node_id(node_id), .hello_period(hello_period), .time_gray(time_gray),
    .fragment_valid(fragment_valid), .fragment_level(fragment_level), .head_word(head_word),
    .fragment_ready(ready_by_copy[0]),
    .free_slot_valid(free_slot_valid), .free_slot_data(free_slot_data), .free_slot_ready(free_slot_ready[0]),
    .event_valid(event_valid), .event_data(event_data), .event_ready(event_ready[0]),
    .credit_valid(credit_valid), .credit_data(credit_data), .credit_ready(credit_ready[0]),
    .pair_valid(pair_valid), .pair_data(pair_data), .pair_ready(pair_ready[0]),
    .assign_valid(assign_valid), .assign_range(assign_range), .assign_node(assign_node),
    .assign_ready(assign_ready[0]),
    .write_ready(write_ready), .write_valid(write_valid[0]),
    .request_ready(request_ready), .request_valid(request_valid[0]),
    .hello_ready(hello_ready), .hello_valid(hello_valid[0]),
    .release_ready(release_ready), .release_valid(release_valid[0]),
    .dest_read(dest_read), .walk_read(walk_read), .pool_read(pool_read), .next_read(next_read),
    .ring_read(ring_read), .assign_read(assign_read),
    .datapath(datapath[0]), .credit_hold(credit_hold[0]), .busy(busy[0]),
    .incarnation_used(incarnation_used[0]),
    .count_increment(count_increment[0]), .ready_slots(ready_slots[0]), .upset(upset[0])
  );

  (* keep_hierarchy *)
  nic_packetizer_copy copy_b (
    .clk_core(clk_core), .rst_core(rst_core),
    .state_all(state), .state(state[1]),
    .traffic_enable(traffic_enable), .incarnation(incarnation), .flush_time(flush_time),
    .slot_threshold(slot_threshold), .credit_wait(credit_wait), .assign_block(assign_block),
    .resend_limit(resend_limit), .node_id(node_id), .hello_period(hello_period), .time_gray(time_gray),
    .fragment_valid(fragment_valid), .fragment_level(fragment_level), .head_word(head_word),
    .fragment_ready(ready_by_copy[1]),
    .free_slot_valid(free_slot_valid), .free_slot_data(free_slot_data), .free_slot_ready(free_slot_ready[1]),
    .event_valid(event_valid), .event_data(event_data), .event_ready(event_ready[1]),
    .credit_valid(credit_valid), .credit_data(credit_data), .credit_ready(credit_ready[1]),
    .pair_valid(pair_valid), .pair_data(pair_data), .pair_ready(pair_ready[1]),
    .assign_valid(assign_valid), .assign_range(assign_range), .assign_node(assign_node),
    .assign_ready(assign_ready[1]),
    .write_ready(write_ready), .write_valid(write_valid[1]),
    .request_ready(request_ready), .request_valid(request_valid[1]),
    .hello_ready(hello_ready), .hello_valid(hello_valid[1]),
    .release_ready(release_ready), .release_valid(release_valid[1]),
    .dest_read(dest_read), .walk_read(walk_read), .pool_read(pool_read), .next_read(next_read),
    .ring_read(ring_read), .assign_read(assign_read),
    .datapath(datapath[1]), .credit_hold(credit_hold[1]), .busy(busy[1]),
    .incarnation_used(incarnation_used[1]),
    .count_increment(count_increment[1]), .ready_slots(ready_slots[1]), .upset(upset[1])
  );

  (* keep_hierarchy *)
  nic_packetizer_copy copy_c (
    .clk_core(clk_core), .rst_core(rst_core),
    .state_all(state), .state(state[2]),
    .traffic_enable(traffic_enable), .incarnation(incarnation), .flush_time(flush_time),
    .slot_threshold(slot_threshold), .credit_wait(credit_wait), .assign_block(assign_block),
    .resend_limit(resend_limit), .node_id(node_id), .hello_period(hello_period), .time_gray(time_gray),
    .fragment_valid(fragment_valid), .fragment_level(fragment_level), .head_word(head_word),
    .fragment_ready(ready_by_copy[2]),
    .free_slot_valid(free_slot_valid), .free_slot_data(free_slot_data), .free_slot_ready(free_slot_ready[2]),
    .event_valid(event_valid), .event_data(event_data), .event_ready(event_ready[2]),
    .credit_valid(credit_valid), .credit_data(credit_data), .credit_ready(credit_ready[2]),
    .pair_valid(pair_valid), .pair_data(pair_data), .pair_ready(pair_ready[2]),
    .assign_valid(assign_valid), .assign_range(assign_range), .assign_node(assign_node),
    .assign_ready(assign_ready[2]),
    .write_ready(write_ready), .write_valid(write_valid[2]),
    .request_ready(request_ready), .request_valid(request_valid[2]),
    .hello_ready(hello_ready), .hello_valid(hello_valid[2]),
    .release_ready(release_ready), .release_valid(release_valid[2]),
    .dest_read(dest_read), .walk_read(walk_read), .pool_read(pool_read), .next_read(next_read),
    .ring_read(ring_read), .assign_read(assign_read),
    .datapath(datapath[2]), .credit_hold(credit_hold[2]), .busy(busy[2]),
    .incarnation_used(incarnation_used[2]),
    .count_increment(count_increment[2]), .ready_slots(ready_slots[2]), .upset(upset[2])
  );

  for (genvar link = 0; link < LINKS; link++) begin : ready_out
    assign fragment_ready[link] = {ready_by_copy[2][link], ready_by_copy[1][link], ready_by_copy[0][link]};
  end

  // final voters where control meets the single data path and the memory ports
  datapath_t     control;
  memory_ports_t memory;
  dest_word0_t   word0;
  dest_word1_t   word1;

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

  tmr_vote #(.WIDTH($bits(dest_word0_t) + $bits(dest_word1_t))) word_vote (
    .a({state[0].word0, state[0].word1}),
    .b({state[1].word0, state[1].word1}),
    .c({state[2].word0, state[2].word1}),
    .y({word0, word1})
  );

  // encoders, each fed by voted fields
  logic [71:0] chunk_code, descriptor_code, word0_code, word1_code;
  logic [29:0] address_code, hello_code;
  logic [17:0] time_code, next_code, ring_code;
  logic [20:0] release_code;
  logic [52:0] pool_code;
  logic [42:0] assign_code;
  nic_pkg::chunk_header_t chunk;
  nic_pkg::tag_desc_t     descriptor;

  // check bits are also available inside the codewords
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] chunk_check, descriptor_check, word0_check, word1_check;
  logic [6:0] pool_check, assign_check;
  logic [5:0] address_check, time_check, hello_check, next_check, ring_check, release_check;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chunk = {4'd0, control.chunk.last, control.chunk.link, control.chunk.length, control.chunk.offset,
                   control.chunk.event_number};
  assign descriptor = {control.request.incarnation, control.request.syn, control.request.words_minus_one,
                       control.request.slot, control.request.seq, control.request.dest, control.request.outstanding};

  secded_enc #(.DATA_W(64)) chunk_encoder (.data(chunk), .check(chunk_check), .codeword(chunk_code));
  secded_enc #(.DATA_W(24)) address_encoder (.data({4'd0, control.address}), .check(address_check), .codeword(address_code));
  secded_enc #(.DATA_W(64)) descriptor_encoder (.data(descriptor), .check(descriptor_check), .codeword(descriptor_code));
  secded_enc #(.DATA_W(12)) time_encoder (.data(control.request.first_time), .check(time_check), .codeword(time_code));
  secded_enc #(.DATA_W(24)) hello_encoder (.data(control.hello), .check(hello_check), .codeword(hello_code));
  secded_enc #(.DATA_W(15)) release_encoder (.data(control.release_slot), .check(release_check), .codeword(release_code));
  secded_enc #(.DATA_W(64)) word0_encoder (.data(word0), .check(word0_check), .codeword(word0_code));
  secded_enc #(.DATA_W(64)) word1_encoder (.data(word1), .check(word1_check), .codeword(word1_code));
  secded_enc #(.DATA_W(46)) pool_encoder (.data(memory.pool_value), .check(pool_check), .codeword(pool_code));
  secded_enc #(.DATA_W(12)) next_encoder (.data({1'b0, memory.next_value}), .check(next_check), .codeword(next_code));
  secded_enc #(.DATA_W(12)) ring_encoder (.data({2'd0, memory.ring_value}), .check(ring_check), .codeword(ring_code));
  secded_enc #(.DATA_W(36)) assign_encoder (.data(memory.assign_value), .check(assign_check), .codeword(assign_code));

  // single correctors of the words that the copies only check, their output is written back as it is
  logic [71:0] head_corrected, dest0_corrected, dest1_corrected;
  logic [52:0] pool_corrected;
  logic [17:0] next_corrected, ring_corrected;
  logic [42:0] assign_corrected;

  // only the corrected codewords are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] head_fixed, dest0_fixed, dest1_fixed;
  logic [45:0] pool_fixed;
  logic [11:0] next_fixed, ring_fixed;
  logic [35:0] assign_fixed;
  logic [6:0]  flags_single, flags_double;
  logic [7:0]  head_fix_syndrome, dest0_fix_syndrome, dest1_fix_syndrome;
  logic [6:0]  pool_fix_syndrome, assign_fix_syndrome;
  logic [5:0]  next_fix_syndrome, ring_fix_syndrome;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_dec #(.DATA_W(64)) head_corrector (
    .codeword(head_word), .data(head_fixed), .corrected(head_corrected),
    .single_error(flags_single[0]), .double_error(flags_double[0]), .syndrome(head_fix_syndrome)
  );
  secded_dec #(.DATA_W(64)) dest0_corrector (
    .codeword(dest_read[71:0]), .data(dest0_fixed), .corrected(dest0_corrected),
    .single_error(flags_single[1]), .double_error(flags_double[1]), .syndrome(dest0_fix_syndrome)
  );
  secded_dec #(.DATA_W(64)) dest1_corrector (
    .codeword(dest_read[143:72]), .data(dest1_fixed), .corrected(dest1_corrected),
    .single_error(flags_single[2]), .double_error(flags_double[2]), .syndrome(dest1_fix_syndrome)
  );
  secded_dec #(.DATA_W(46)) pool_corrector (
    .codeword(pool_read), .data(pool_fixed), .corrected(pool_corrected),
    .single_error(flags_single[3]), .double_error(flags_double[3]), .syndrome(pool_fix_syndrome)
  );
  secded_dec #(.DATA_W(12)) next_corrector (
    .codeword(next_read), .data(next_fixed), .corrected(next_corrected),
    .single_error(flags_single[4]), .double_error(flags_double[4]), .syndrome(next_fix_syndrome)
  );
  secded_dec #(.DATA_W(12)) ring_corrector (
    .codeword(ring_read), .data(ring_fixed), .corrected(ring_corrected),
    .single_error(flags_single[5]), .double_error(flags_double[5]), .syndrome(ring_fix_syndrome)
  );
  secded_dec #(.DATA_W(36)) assign_corrector (
    .codeword(assign_read), .data(assign_fixed), .corrected(assign_corrected),
    .single_error(flags_single[6]), .double_error(flags_double[6]), .syndrome(assign_fix_syndrome)
  );

  // data path registers, every word in them carries check bits
  logic [1:0][nic_pkg::CODE_W-1:0]  buffer_data;
  logic [1:0][ADDRESS_CODE_W-1:0]   buffer_address;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      head_word <= '0;
      buffer_data <= '0;
      buffer_address <= '0;
      request_descriptor <= '0;
      request_time <= '0;
      hello_data <= '0;
      release_data <= '0;
    end else begin
      if (control.head_load) head_word <= fragment_data[control.link];
      else if (control.head_correct) head_word <= head_corrected;
      if (control.buffer_load) begin
        buffer_data[control.buffer_index] <= control.buffer_header ? chunk_code : fragment_data[control.link];
        buffer_address[control.buffer_index] <= address_code;
      end
      if (control.request_load) begin
        request_descriptor <= descriptor_code;
        request_time <= time_code;
      end
      if (control.hello_load) hello_data <= hello_code;
      if (control.release_load) release_data <= release_code;
    end
  end

  assign write_data = buffer_data[control.buffer_read];
  assign write_address = buffer_address[control.buffer_read];

  // destination table, both words of an entry side by side, second port for the walk
  ebr_1kx18 #(.WIDTH(144), .OUTPUT_REG(1'b1)) destination_table (
    .clk_a(clk_core),
    .enable_a(memory.dest_enable),
    .write_a(memory.dest_write),
    .address_a(memory.dest_address),
    .write_data_a(memory.dest_correct ? {dest1_corrected, dest0_corrected} : {word1_code, word0_code}),
    .read_data_a(dest_read),
    .clk_b(clk_core),
    .enable_b(memory.walk_enable),
    .write_b(1'b0),
    .address_b(memory.walk_address),
    .write_data_b('0),
    .read_data_b(walk_read)
  );

  // second ports of the other tables are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POOL_CODE_W-1:0]   pool_unused;
  logic [NEXT_CODE_W-1:0]   next_unused;
  logic [RING_CODE_W-1:0]   ring_unused;
  logic [ASSIGN_CODE_W-1:0] assign_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  ebr_2kx9 #(.WIDTH(POOL_CODE_W), .OUTPUT_REG(1'b1)) descriptor_pool (
    .clk_a(clk_core),
    .enable_a(memory.pool_enable),
    .write_a(memory.pool_write),
    .address_a(memory.pool_address),
    .write_data_a(memory.pool_correct ? pool_corrected : pool_code),
    .read_data_a(pool_read),
    .clk_b(clk_core),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b(pool_unused)
  );

  ebr_2kx9 #(.WIDTH(NEXT_CODE_W), .OUTPUT_REG(1'b1)) descriptor_links (
    .clk_a(clk_core),
    .enable_a(memory.next_enable),
    .write_a(memory.next_write),
    .address_a(memory.next_address),
    .write_data_a(memory.next_correct ? next_corrected : next_code),
    .read_data_a(next_read),
    .clk_b(clk_core),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b(next_unused)
  );

  ebr_1kx18 #(.WIDTH(RING_CODE_W), .OUTPUT_REG(1'b1)) ready_ring (
    .clk_a(clk_core),
    .enable_a(memory.ring_enable),
    .write_a(memory.ring_write),
    .address_a(memory.ring_address),
    .write_data_a(memory.ring_correct ? ring_corrected : ring_code),
    .read_data_a(ring_read),
    .clk_b(clk_core),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b(ring_unused)
  );

  ebr_1kx18 #(.WIDTH(ASSIGN_CODE_W), .OUTPUT_REG(1'b1)) assignment_table (
    .clk_a(clk_core),
    .enable_a(memory.assign_enable),
    .write_a(memory.assign_write),
    .address_a(memory.assign_address),
    .write_data_a(memory.assign_correct ? assign_corrected : assign_code),
    .read_data_a(assign_read),
    .clk_b(clk_core),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b(assign_unused)
  );

endmodule
