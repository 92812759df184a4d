module nic_packetizer
  import pkt_pkg::*;
(
  input  logic                               clk_core,
  input  logic [2:0]                         rst_core,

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
  input  logic [2:0][15:0]                   quiet_time,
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
  output logic [2:0][COUNTERS-1:0][INCREMENT_W-1:0] count_increment,
  output logic [2:0][COUNT_W-1:0]            ready_slots,
  output upset_report_t [2:0]                upset
);

  pkt_state_t [2:0]       state;
  datapath_t [2:0]        datapath;
  word_changes_t [2:0]    changes_by_copy;
  memory_ports_t [2:0]    ports;
  logic [2:0][LINKS-1:0]  ready_by_copy;

  // data path registers, every word in them is a codeword
  logic [HEADER_CODE_W-1:0]     head_word;
  logic [39:0]                  event_code;
  logic [LINK_CODE_W-1:0]       arrival_code;
  logic [BLOCK_CODE_W-1:0]      block_word;
  logic [BLOCKS_CODE_W-1:0]     range_blocks;
  logic [ASSIGN_CODE_W-1:0]     assign_entry;
  logic [4:0]                   pool_errors;
  logic [1:0]                   slot_errors;
  logic                         slot_was_double;
  logic [71:0]                  word0_code, word1_code;
  logic [LINK_CODE_W-1:0]       current_slot, slot_hold, enqueue_slot, enqueue_time, link_a_fixed, link_b_fixed, ahead_slot;
  logic [EVENT_CODE_W-1:0]      event_word;
  logic [CREDIT_CODE_W-1:0]     credit_word;
  logic [PAIR_CODE_W-1:0]       pair_word;
  logic [71:0]                  range_word;
  logic [NODE_CODE_W-1:0]       node_word;
  logic                         walk_dirty;
  logic [15:0][7:0]             syndromes;
  logic [15:0]                  syndrome_nonzero, syndrome_column, double_repaired;
  upset_report_t [2:0]          upset_by_copy;

  // memory read data
  logic [143:0]                 dest_read, walk_read;
  logic [POOL_CODE_W-1:0]       pool_read;
  logic [NEXT_CODE_W-1:0]       next_read;
  logic [RING_CODE_W-1:0]       ring_read;
  logic [ASSIGN_CODE_W-1:0]     assign_read;
  logic [LINK_CODE_W-1:0]       link_a_read, link_b_read;

  (* keep_hierarchy *)
  nic_packetizer_copy copy_a (
    .clk_core(clk_core), .rst_core(rst_core[0]),
    .state_all(state), .state(state[0]),
    .traffic_enable(traffic_enable), .incarnation(incarnation), .flush_time(flush_time),
    .slot_threshold(slot_threshold), .credit_wait(credit_wait), .resend_limit(resend_limit),
    .node_id(node_id), .hello_period(hello_period), .quiet_time(quiet_time), .time_gray(time_gray),
    .fragment_valid(fragment_valid), .fragment_level(fragment_level),
    .free_slot_valid(free_slot_valid), .event_valid(event_valid), .credit_valid(credit_valid),
    .pair_valid(pair_valid), .assign_valid(assign_valid),
    .write_ready(write_ready), .request_ready(request_ready), .hello_ready(hello_ready),
    .release_ready(release_ready),
    .block_word(block_word), .word0_code(word0_code), .word1_code(word1_code),
    .event_word(event_word), .credit_word(credit_word), .pair_word(pair_word),
    .range_word(range_blocks), .assign_range_word(range_word), .assign_node_word(node_word), .pool_errors(pool_errors[4:3]), .slot_errors(slot_errors), .next_read(next_read), .ring_read(ring_read),
    .assign_read(assign_read), .link_a_read(link_a_read), .link_b_read(link_b_read),
    .walk_read(walk_read), .walk_dirty(walk_dirty), .syndrome_nonzero(syndrome_nonzero),
    .syndrome_column(syndrome_column), .double_repaired(double_repaired),
    .datapath(datapath[0]), .changes(changes_by_copy[0]), .memory(ports[0]), .fragment_ready(ready_by_copy[0]),
    .free_slot_ready(free_slot_ready[0]), .event_ready(event_ready[0]),
    .credit_ready(credit_ready[0]), .pair_ready(pair_ready[0]), .assign_ready(assign_ready[0]),
    .write_valid(write_valid[0]), .request_valid(request_valid[0]), .hello_valid(hello_valid[0]),
    .release_valid(release_valid[0]), .credit_hold(credit_hold[0]), .busy(busy[0]),
    .incarnation_used(incarnation_used[0]), .count_increment(count_increment[0]),
    .ready_slots(ready_slots[0]), .upset(upset_by_copy[0])
  );

  (* keep_hierarchy *)
  nic_packetizer_copy copy_b (
    .clk_core(clk_core), .rst_core(rst_core[1]),
    .state_all(state), .state(state[1]),
    .traffic_enable(traffic_enable), .incarnation(incarnation), .flush_time(flush_time),
    .slot_threshold(slot_threshold), .credit_wait(credit_wait), .resend_limit(resend_limit),
    .node_id(node_id), .hello_period(hello_period), .quiet_time(quiet_time), .time_gray(time_gray),
    .fragment_valid(fragment_valid), .fragment_level(fragment_level),
    .free_slot_valid(free_slot_valid), .event_valid(event_valid), .credit_valid(credit_valid),
    .pair_valid(pair_valid), .assign_valid(assign_valid),
    .write_ready(write_ready), .request_ready(request_ready), .hello_ready(hello_ready),
    .release_ready(release_ready),
    .block_word(block_word), .word0_code(word0_code), .word1_code(word1_code),
    .event_word(event_word), .credit_word(credit_word), .pair_word(pair_word),
    .range_word(range_blocks), .assign_range_word(range_word), .assign_node_word(node_word), .pool_errors(pool_errors[4:3]), .slot_errors(slot_errors), .next_read(next_read), .ring_read(ring_read),
    .assign_read(assign_read), .link_a_read(link_a_read), .link_b_read(link_b_read),
    .walk_read(walk_read), .walk_dirty(walk_dirty), .syndrome_nonzero(syndrome_nonzero),
    .syndrome_column(syndrome_column), .double_repaired(double_repaired),
    .datapath(datapath[1]), .changes(changes_by_copy[1]), .memory(ports[1]), .fragment_ready(ready_by_copy[1]),
    .free_slot_ready(free_slot_ready[1]), .event_ready(event_ready[1]),
    .credit_ready(credit_ready[1]), .pair_ready(pair_ready[1]), .assign_ready(assign_ready[1]),
    .write_valid(write_valid[1]), .request_valid(request_valid[1]), .hello_valid(hello_valid[1]),
    .release_valid(release_valid[1]), .credit_hold(credit_hold[1]), .busy(busy[1]),
    .incarnation_used(incarnation_used[1]), .count_increment(count_increment[1]),
    .ready_slots(ready_slots[1]), .upset(upset_by_copy[1])
  );

  (* keep_hierarchy *)
  nic_packetizer_copy copy_c (
    .clk_core(clk_core), .rst_core(rst_core[2]),
    .state_all(state), .state(state[2]),
    .traffic_enable(traffic_enable), .incarnation(incarnation), .flush_time(flush_time),
    .slot_threshold(slot_threshold), .credit_wait(credit_wait), .resend_limit(resend_limit),
    .node_id(node_id), .hello_period(hello_period), .quiet_time(quiet_time), .time_gray(time_gray),
    .fragment_valid(fragment_valid), .fragment_level(fragment_level),
    .free_slot_valid(free_slot_valid), .event_valid(event_valid), .credit_valid(credit_valid),
    .pair_valid(pair_valid), .assign_valid(assign_valid),
    .write_ready(write_ready), .request_ready(request_ready), .hello_ready(hello_ready),
    .release_ready(release_ready),
    .block_word(block_word), .word0_code(word0_code), .word1_code(word1_code),
    .event_word(event_word), .credit_word(credit_word), .pair_word(pair_word),
    .range_word(range_blocks), .assign_range_word(range_word), .assign_node_word(node_word), .pool_errors(pool_errors[4:3]), .slot_errors(slot_errors), .next_read(next_read), .ring_read(ring_read),
    .assign_read(assign_read), .link_a_read(link_a_read), .link_b_read(link_b_read),
    .walk_read(walk_read), .walk_dirty(walk_dirty), .syndrome_nonzero(syndrome_nonzero),
    .syndrome_column(syndrome_column), .double_repaired(double_repaired),
    .datapath(datapath[2]), .changes(changes_by_copy[2]), .memory(ports[2]), .fragment_ready(ready_by_copy[2]),
    .free_slot_ready(free_slot_ready[2]), .event_ready(event_ready[2]),
    .credit_ready(credit_ready[2]), .pair_ready(pair_ready[2]), .assign_ready(assign_ready[2]),
    .write_valid(write_valid[2]), .request_valid(request_valid[2]), .hello_valid(hello_valid[2]),
    .release_valid(release_valid[2]), .credit_hold(credit_hold[2]), .busy(busy[2]),
    .incarnation_used(incarnation_used[2]), .count_increment(count_increment[2]),
    .ready_slots(ready_slots[2]), .upset(upset_by_copy[2])
  );

  for (genvar link = 0; link < LINKS; link++) begin : ready_out
    assign fragment_ready[link] = {ready_by_copy[2][link], ready_by_copy[1][link], ready_by_copy[0][link]};
  end

  // final voters where control meets the single data path and the memory ports
  datapath_t     control;
  memory_ports_t memory;
  logic [3:0]    block_shift;
  logic          rst;

  tmr_vote #(.WIDTH($bits(datapath_t))) datapath_vote (
    .a(datapath[0]),
    .b(datapath[1]),
    .c(datapath[2]),
    .y(control)
  );

  word_changes_t changes;

  tmr_vote #(.WIDTH($bits(word_changes_t))) changes_vote (
    .a(changes_by_copy[0]),
    .b(changes_by_copy[1]),
    .c(changes_by_copy[2]),
    .y(changes)
  );

  tmr_vote #(.WIDTH($bits(memory_ports_t))) memory_vote (
    .a(ports[0]),
    .b(ports[1]),
    .c(ports[2]),
    .y(memory)
  );

  tmr_vote #(.WIDTH(4)) shift_vote (
    .a(assign_block[0]),
    .b(assign_block[1]),
    .c(assign_block[2]),
    .y(block_shift)
  );

  // the data path registers take the majority of the three copy resets
  assign rst = (rst_core[0] & rst_core[1]) | (rst_core[0] & rst_core[2]) | (rst_core[1] & rst_core[2]);

  // correctors, a register that holds still reloads its corrected word every clock
  logic [71:0]               head_fixed, word0_fixed, word1_fixed, range_fixed;
  logic [LINK_CODE_W-1:0]    slot_fixed, link_a_correct, link_b_correct;
  logic [EVENT_CODE_W-1:0]   event_fixed;
  logic [CREDIT_CODE_W-1:0]  credit_fixed;
  logic [PAIR_CODE_W-1:0]    pair_fixed;
  logic [NODE_CODE_W-1:0]    node_fixed, next_fixed, ring_fixed;
  logic [ASSIGN_CODE_W-1:0]  assign_fixed;
  logic [POOL_CODE_W-1:0]    pool_fixed;

  // only the corrected words are used here, the copies compute their own syndromes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] head_syndrome, word0_syndrome, word1_syndrome, range_syndrome;
  logic [6:0] credit_syndrome, pair_syndrome, assign_syndrome;
  logic [5:0] slot_syndrome, link_a_syndrome, link_b_syndrome, event_syndrome, node_syndrome;
  logic [5:0] next_syndrome, ring_syndrome;
  logic [2:0][5:0] pool_syndrome;
  /* verilator lint_on UNUSEDSIGNAL */

  pkt_corrector #(.DATA_W(64)) head_corrector (.codeword(head_word), .corrected(head_fixed), .syndrome(head_syndrome));
  pkt_corrector #(.DATA_W(64)) word0_corrector (.codeword(word0_code), .corrected(word0_fixed), .syndrome(word0_syndrome));
  pkt_corrector #(.DATA_W(64)) word1_corrector (.codeword(word1_code), .corrected(word1_fixed), .syndrome(word1_syndrome));
  pkt_corrector #(.DATA_W(64)) range_corrector (.codeword(range_word), .corrected(range_fixed), .syndrome(range_syndrome));
  pkt_corrector #(.DATA_W(15)) slot_corrector (.codeword(current_slot), .corrected(slot_fixed), .syndrome(slot_syndrome));
  pkt_corrector #(.DATA_W(15)) link_a_corrector (.codeword(link_a_read), .corrected(link_a_correct), .syndrome(link_a_syndrome));
  pkt_corrector #(.DATA_W(15)) link_b_corrector (.codeword(link_b_read), .corrected(link_b_correct), .syndrome(link_b_syndrome));
  pkt_corrector #(.DATA_W(16)) event_corrector (.codeword(event_word), .corrected(event_fixed), .syndrome(event_syndrome));
  pkt_corrector #(.DATA_W(46)) credit_corrector (.codeword(credit_word), .corrected(credit_fixed), .syndrome(credit_syndrome));
  pkt_corrector #(.DATA_W(36)) pair_corrector (.codeword(pair_word), .corrected(pair_fixed), .syndrome(pair_syndrome));
  pkt_corrector #(.DATA_W(12)) node_corrector (.codeword(node_word), .corrected(node_fixed), .syndrome(node_syndrome));
  pkt_corrector #(.DATA_W(12)) next_corrector (.codeword(next_read), .corrected(next_fixed), .syndrome(next_syndrome));
  pkt_corrector #(.DATA_W(12)) ring_corrector (.codeword(ring_read), .corrected(ring_fixed), .syndrome(ring_syndrome));
  pkt_corrector #(.DATA_W(36)) assign_corrector (.codeword(assign_read), .corrected(assign_fixed), .syndrome(assign_syndrome));

  for (genvar part = 0; part < 3; part++) begin : pool_parts
    pkt_corrector #(.DATA_W(15)) pool_corrector (
      .codeword(pool_read[part*LINK_CODE_W +: LINK_CODE_W]),
      .corrected(pool_fixed[part*LINK_CODE_W +: LINK_CODE_W]),
      .syndrome(pool_syndrome[part])
    );
  end

  // syndromes by upset source number, the other sources report flags of their own
  logic [15:0][7:0] syndrome_of;

  always @* begin
    syndrome_of = '0;
    syndrome_of[0] = 8'(event_syndrome);
    syndrome_of[1] = 8'(credit_syndrome);
    syndrome_of[2] = 8'(pair_syndrome);
    syndrome_of[3] = range_syndrome;
    syndrome_of[11] = 8'(node_syndrome);
    syndrome_of[5] = 8'(ring_syndrome);
    syndrome_of[6] = word0_syndrome;
    syndrome_of[7] = word1_syndrome;
    syndrome_of[8] = 8'(next_syndrome);
    syndrome_of[12] = 8'(assign_syndrome);
    syndrome_of[13] = 8'(link_a_syndrome);
    syndrome_of[14] = 8'(link_b_syndrome);
  end

  // a nonzero syndrome that names no column is a double error, whatever its weight
  logic [15:0] column_of, self_correcting, reload_of;
  logic        slot_double;

  always @* begin
    column_of = '0;
    column_of[0] = secded_pkg::secded16_error(event_syndrome) != '0;
    column_of[1] = secded_pkg::secded46_error(credit_syndrome) != '0;
    column_of[2] = secded_pkg::secded36_error(pair_syndrome) != '0;
    column_of[3] = secded_pkg::secded64_error(range_syndrome) != '0;
    column_of[11] = secded_pkg::secded12_error(node_syndrome) != '0;
    column_of[5] = secded_pkg::secded12_error(ring_syndrome) != '0;
    column_of[6] = secded_pkg::secded64_error(word0_syndrome) != '0;
    column_of[7] = secded_pkg::secded64_error(word1_syndrome) != '0;
    column_of[8] = secded_pkg::secded12_error(next_syndrome) != '0;
    column_of[12] = secded_pkg::secded36_error(assign_syndrome) != '0;
    column_of[13] = secded_pkg::secded15_error(link_a_syndrome) != '0;
    column_of[14] = secded_pkg::secded15_error(link_b_syndrome) != '0;
    // self-correcting registers that take a new word at this edge
    self_correcting = '0;
    self_correcting[0] = 1'b1;
    self_correcting[1] = 1'b1;
    self_correcting[2] = 1'b1;
    self_correcting[3] = 1'b1;
    self_correcting[6] = 1'b1;
    self_correcting[7] = 1'b1;
    self_correcting[11] = 1'b1;
    reload_of = '0;
    reload_of[0] = control.event_take;
    reload_of[1] = control.credit_take;
    reload_of[2] = control.pair_take;
    reload_of[3] = control.range_take;
    reload_of[11] = control.range_take;
    reload_of[6] = control.word_load;
    reload_of[7] = control.word_load;
  end

  assign slot_double = slot_syndrome != '0 && secded_pkg::secded15_error(slot_syndrome) == '0;

  // working destination words, every change updates the check bits from the change
  dest_word0_t old0, new0;
  dest_word1_t old1, new1;

  always @* begin
    old0 = changes.word0.clear ? '0 : dest_word0_t'(word0_fixed[63:0]);
    new0 = old0;
    if (changes.word0.seq_increment) new0.next_seq = old0.next_seq + 1'b1;
    if (changes.word0.seq_zero) new0.next_seq = '0;
    if (changes.word0.credit_take) new0.credit_limit = credit_fixed[33:10];
    if (changes.word0.credit_window) new0.credit_limit = SEQ_W'(nic_pkg::FARM_WINDOW);
    if (changes.word0.incarnation_set) new0.incarnation = changes.word0.incarnation;
    if (changes.word0.syn_set) new0.syn = changes.word0.syn;
    if (changes.word0.link_set) new0.link = changes.word0.link;
    if (changes.word0.resends_increment) new0.resends = old0.resends + 1'b1;
    if (changes.word0.resends_zero) new0.resends = '0;

    old1 = changes.word1.clear ? '0 : dest_word1_t'(word1_fixed[63:0]);
    new1 = old1;
    if (changes.word1.head_set) new1.head = changes.word1.head;
    if (changes.word1.tail_set) new1.tail = changes.word1.tail;
    if (changes.word1.length_increment) new1.length = old1.length + 1'b1;
    if (changes.word1.length_decrement) new1.length = old1.length - 1'b1;
    if (changes.word1.length_zero) new1.length = '0;
    if (changes.word1.in_ring_set) new1.in_ring = changes.word1.in_ring;
    if (changes.word1.waiting_set) new1.waiting = changes.word1.waiting;
    if (changes.word1.waiting_set && changes.word1.waiting) new1.wait_start = changes.now;
    if (changes.word1.probe_set) new1.probe_time = changes.probe_tick;
    if (changes.word1.backoff_increment) new1.backoff = old1.backoff + 1'b1;
    if (changes.word1.backoff_zero) new1.backoff = '0;
    if (changes.word1.restricting_set) new1.restricting = changes.word1.restricting;
  end

  logic [7:0] check0, check1;
  assign check0 = (changes.word0.clear ? 8'd0 : word0_fixed[71:64]) ^ secded_pkg::secded64_encode(old0 ^ new0);
  assign check1 = (changes.word1.clear ? 8'd0 : word1_fixed[71:64]) ^ secded_pkg::secded64_encode(old1 ^ new1);

  // an ASSIGN range reduced to the blocks it covers entirely, from the range word that the copies checked
  logic [31:0]   range_first, range_last, block_mask;
  logic          first_partial, last_partial, same_block;
  logic [32:0]   range_begin, range_end;
  logic [33:0]   range_difference;
  range_blocks_t reduced;

  always @* begin
    block_mask = ~(32'hFFFF_FFFF << block_shift);
    range_first = range_word[31:0];
    range_last = range_word[63:32];
    first_partial = (range_first & block_mask) != '0;
    last_partial = (range_last & block_mask) != block_mask;
    range_begin = {1'b0, range_first >> block_shift} + 33'(first_partial);
    range_end = {1'b0, range_last >> block_shift} + 33'(!last_partial);
    range_difference = {1'b0, range_end} - {1'b0, range_begin};
    reduced = '0;
    reduced.tag = range_begin[31:10];
    // a range inside one block covers that block in part once
    same_block = ((range_first ^ range_last) >> block_shift) == '0;
    reduced.partial = first_partial && last_partial && same_block ? 2'd1 : 2'(first_partial) + 2'(last_partial);
    // the count and the test for a covered block come from the one difference, without comparators
    reduced.valid = !range_difference[33] && range_difference != '0 && range_last >= range_first;
    reduced.count = range_difference[32:11] != '0 || (range_difference[10] && range_difference[9:0] != '0) ?
                    11'd1024 : range_difference[10:0];
    reduced.first = range_begin[NODE_W-1:0];
  end

  // encoders, each fed by voted fields or by corrected words
  logic [63:0]           chunk, descriptor;
  fragment_block_t       fragment;
  logic [14:0]           arrival;
  logic [21:0]           block_tag;
  range_blocks_t         blocks_held;
  logic [35:0]           assign_value;
  logic [23:0]           hello_value;
  dest_word0_t           session;
  logic [HELLO_CODE_W-1:0]   hello_code;
  logic [ADDRESS_CODE_W-1:0] address_code;

  assign session = dest_word0_t'(word0_fixed[63:0]);

  // fields that the encoders here do not take
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{range_blocks[71:64], blocks_held.spare, blocks_held.valid, blocks_held.partial,
                         blocks_held.count, blocks_held.first, node_fixed[17:10], session.resends, session.link, session.credit_limit};
  /* verilator lint_on UNUSEDSIGNAL */
  // The chunk header is the event codeword of the head register with the chunk fields of the copies added. The
  // code is linear, so the check bits of the fields are added to the registered check bits of the event number.
  assign chunk = {4'd0, control.chunk_last, control.link, control.chunk_length, 5'd0, control.chunk_offset, 3'b000,
                  32'd0};
  assign descriptor = control.request_retire ?
      {control.request_incarnation, control.request_syn, 5'd0, SLOT_W'(0), SEQ_W'(0), control.dest, 1'b0} :
      {session.incarnation, session.syn, pool_fixed[2*LINK_CODE_W+14 -: 5], pool_fixed[SLOT_W-1:0], session.next_seq,
       control.dest, 1'b1};
  // arrival time of the fragment at its link, taken from the corrected header for the TIME field of a new slot
  assign arrival = 15'(head_fixed[48 +: TIME_W]);
  // a nonzero syndrome that names no column is a double error, whatever its weight
  assign fragment = {1'b0, head_syndrome != '0 && secded_pkg::secded64_error(head_syndrome) == '0,
                     |secded_pkg::secded64_error(head_syndrome), head_fixed[42:32], head_fixed[31:0] >> block_shift};
  assign blocks_held = range_blocks_t'(range_blocks[63:0]);
  assign block_tag = blocks_held.tag + 22'(control.entry_wrapped);
  assign assign_value = {3'd0, block_tag, node_fixed[NODE_W-1:0], 1'b1};
  assign hello_value = {control.hello.command, control.hello.port, control.hello.probe, control.hello_unused,
                        session.incarnation, control.dest};
  assign hello_code = {secded_pkg::secded24_encode(hello_value), hello_value};
  assign address_code = {secded_pkg::secded24_encode({4'd0, slot_fixed[SLOT_W-1:0], control.word[4:0]}),
                         {4'd0, slot_fixed[SLOT_W-1:0], control.word[4:0]}};

  // data path registers
  logic [1:0][nic_pkg::CODE_W-1:0]  buffer_data;
  logic [1:0][ADDRESS_CODE_W-1:0]   buffer_address;
  logic [ADDRESS_CODE_W-1:0]        head_address;

  // the buffer manager copies decide on the write address, so it leaves from a register of its own: the entry
  // that the copies will read on the next clock, taken after the drain that they apply now
  logic write_valid_voted, write_ready_voted, read_next;

  assign write_valid_voted = (write_valid[0] & write_valid[1]) | (write_valid[0] & write_valid[2]) |
                             (write_valid[1] & write_valid[2]);
  assign write_ready_voted = (write_ready[0] & write_ready[1]) | (write_ready[0] & write_ready[2]) |
                             (write_ready[1] & write_ready[2]);
  assign read_next = control.buffer_read ^ (write_valid_voted & write_ready_voted);

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      head_word <= '0;
      arrival_code <= '0;
      event_code <= '0;
      block_word <= '0;
      word0_code <= '0;
      word1_code <= '0;
      current_slot <= '0;
      ahead_slot <= '0;
      slot_hold <= '0;
      enqueue_slot <= '0;
      enqueue_time <= '0;
      link_a_fixed <= '0;
      link_b_fixed <= '0;
      event_word <= '0;
      credit_word <= '0;
      pair_word <= '0;
      range_word <= '0;
      node_word <= '0;
      range_blocks <= '0;
      assign_entry <= '0;
      pool_errors <= '0;
      slot_errors <= '0;
      slot_was_double <= 1'b0;
      syndromes <= '0;
      syndrome_nonzero <= '0;
      syndrome_column <= '0;
      double_repaired <= '0;
      walk_dirty <= 1'b0;
      buffer_data <= '0;
      buffer_address <= '0;
      head_address <= '0;
      request_descriptor <= '0;
      request_time <= '0;
      hello_data <= '0;
      release_data <= '0;
    end else begin
      head_word <= control.head_load ? fragment_data[control.head_link] : head_fixed;
      arrival_code <= {secded_pkg::secded15_encode(arrival), arrival};
      event_code <= {secded_pkg::secded64_encode({32'd0, head_fixed[31:0]}), head_fixed[31:0]};
      if (control.block_load) block_word <= {secded_pkg::secded46_encode(fragment), fragment};
      word0_code <= control.word_load ? dest_read[71:0] : {check0, new0};
      word1_code <= control.word_load ? dest_read[143:72] : {check1, new1};
      current_slot <= control.slot_open ? slot_hold : control.slot_fetch ? link_a_read :
                      control.slot_from_ahead ? ahead_slot : slot_fixed;
      if (control.slot_fetch_ahead) ahead_slot <= link_a_read;
      if (control.slot_take) slot_hold <= free_slot_data;
      if (control.enqueue_slot) enqueue_slot <= link_b_read;
      if (control.enqueue_time) enqueue_time <= link_b_read;
      link_a_fixed <= link_a_correct;
      link_b_fixed <= link_b_correct;
      event_word <= control.event_take ? event_data : event_fixed;
      credit_word <= control.credit_take ? credit_data : credit_fixed;
      pair_word <= control.pair_take ? pair_data : pair_fixed;
      range_word <= control.range_take ? assign_range : range_fixed;
      node_word <= control.range_take ? assign_node : node_fixed;
      if (control.range_reduce) range_blocks <= {secded_pkg::secded64_encode(reduced), reduced};
      if (control.entry_load) assign_entry <= {secded_pkg::secded36_encode(assign_value), assign_value};
      pool_errors <= {pool_syndrome[0] != '0 && secded_pkg::secded15_error(pool_syndrome[0]) == '0 ||
                        pool_syndrome[1] != '0 && secded_pkg::secded15_error(pool_syndrome[1]) == '0 ||
                        pool_syndrome[2] != '0 && secded_pkg::secded15_error(pool_syndrome[2]) == '0,
                      |secded_pkg::secded15_error(pool_syndrome[0]) || |secded_pkg::secded15_error(pool_syndrome[1]) ||
                        |secded_pkg::secded15_error(pool_syndrome[2]),
                      pool_syndrome[2] != '0, pool_syndrome[1] != '0, pool_syndrome[0] != '0};
      // a double error of the current slot register is reported in the first clock of its word only
      slot_errors <= {slot_double && !slot_was_double, secded_pkg::secded15_error(slot_syndrome) != '0};
      slot_was_double <= slot_double && !control.slot_open && !control.slot_fetch && !control.slot_from_ahead;
      // syndromes of the words that the copies check by parity, by upset source number, and the registers that
      // hold a word whose parity their corrector repaired
      syndromes <= syndrome_of;
      for (int source = 0; source < 16; source++) begin
        syndrome_nonzero[source] <= syndrome_of[source] != '0;
        syndrome_column[source] <= column_of[source];
        double_repaired[source] <= self_correcting[source] && !reload_of[source] && syndrome_of[source] != '0 &&
                                   !column_of[source] && (^syndrome_of[source] || double_repaired[source]);
      end
      walk_dirty <= secded_pkg::secded64_syndrome(walk_read[71:0]) != '0 ||
                    secded_pkg::secded64_syndrome(walk_read[143:72]) != '0;
      if (control.buffer_load) begin
        buffer_data[control.buffer_index] <= control.buffer_header ?
            {secded_pkg::secded64_encode(chunk) ^ event_code[39:32], chunk[63:32], event_code[31:0]} :
            fragment_data[control.link];
        buffer_address[control.buffer_index] <= address_code;
      end
      head_address <= control.buffer_load && control.buffer_index == read_next ? address_code :
                      buffer_address[read_next];
      if (control.request_load) begin
        request_descriptor <= {secded_pkg::secded64_encode(descriptor), descriptor};
        request_time <= control.request_retire ? '0 :
            {secded_pkg::secded12_encode(pool_fixed[LINK_CODE_W +: 12]), pool_fixed[LINK_CODE_W +: 12]};
      end
      if (control.hello_load) hello_data <= hello_code;
      if (control.release_load) release_data <= control.release_from_pool ? pool_read[LINK_CODE_W-1:0] : enqueue_slot;
    end
  end

  // read addresses follow their data words, so a report names the word in which the copies saw the error
  logic [NODE_W-1:0] dest_read_address, dest_shown, word_address, ring_read_address, ring_shown;
  logic [NODE_W-1:0] assign_read_address, assign_shown;
  logic [DESC_W-1:0] next_read_address, next_shown, pool_read_address, pool_shown;
  logic [5:0]        link_a_read_address, link_a_shown, link_b_read_address, link_b_shown;
  logic [5:0]        link_a_prior, link_b_prior;

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      dest_read_address <= '0;
      dest_shown <= '0;
      word_address <= '0;
      ring_read_address <= '0;
      ring_shown <= '0;
      assign_read_address <= '0;
      assign_shown <= '0;
      next_read_address <= '0;
      next_shown <= '0;
      pool_read_address <= '0;
      pool_shown <= '0;
      link_a_read_address <= '0;
      link_a_shown <= '0;
      link_b_read_address <= '0;
      link_b_shown <= '0;
      link_a_prior <= '0;
      link_b_prior <= '0;
    end else begin
      if (memory.dest_enable && !memory.dest_write) dest_read_address <= memory.dest_address;
      if (memory.ring_enable && !memory.ring_write) ring_read_address <= memory.ring_address;
      if (memory.assign_enable && !memory.assign_write) assign_read_address <= memory.assign_address;
      if (memory.next_enable && !memory.next_write) next_read_address <= memory.next_address;
      if (memory.pool_enable && !memory.pool_write) pool_read_address <= memory.pool_address;
      if (memory.link_a_enable && !memory.link_a_write) link_a_read_address <= memory.link_a_address;
      if (memory.link_b_enable && !memory.link_b_write) link_b_read_address <= memory.link_b_address;
      dest_shown <= dest_read_address;
      ring_shown <= ring_read_address;
      assign_shown <= assign_read_address;
      next_shown <= next_read_address;
      pool_shown <= pool_read_address;
      link_a_shown <= link_a_read_address;
      link_b_shown <= link_b_read_address;
      link_a_prior <= link_a_shown;
      link_b_prior <= link_b_shown;
      if (control.word_load) word_address <= dest_shown;
    end
  end

  // memory, address and syndrome of the report that the copies choose, a clock behind their choice
  // memory, address and syndrome
  typedef struct packed {
    logic [2:0]        memory;
    logic [DESC_W-1:0] address;
    logic [7:0]        syndrome;
  } report_fields_t;

  report_fields_t report_fields, report_out;

  always @* begin
    report_fields = '0;
    case (control.report_source)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd11: begin
        report_fields.memory = MEMORY_STREAM;
        report_fields.address = control.report_source == 4'd11 ? DESC_W'(4) : DESC_W'(control.report_source) + 1'b1;
      end
      4'd4: begin
        report_fields.memory = MEMORY_STREAM;
        report_fields.address = DESC_W'({1'b1, control.link});
      end
      4'd5: begin
        report_fields.memory = MEMORY_RING;
        report_fields.address = DESC_W'(ring_shown);
      end
      4'd6, 4'd7: begin
        report_fields.memory = control.report_source == 4'd6 ? MEMORY_DEST0 : MEMORY_DEST1;
        report_fields.address = DESC_W'(word_address);
      end
      4'd8: begin
        report_fields.memory = MEMORY_NEXT;
        report_fields.address = next_shown;
      end
      4'd9: begin
        report_fields.memory = MEMORY_POOL;
        report_fields.address = pool_shown;
        report_fields.syndrome = 8'(pool_errors[2:0]);
      end
      4'd12: begin
        report_fields.memory = MEMORY_ASSIGN;
        report_fields.address = DESC_W'(assign_shown);
      end
      4'd13: begin
        report_fields.memory = MEMORY_LINK;
        report_fields.address = DESC_W'(link_a_prior);
      end
      4'd14: begin
        report_fields.memory = MEMORY_LINK;
        report_fields.address = DESC_W'(link_b_prior);
      end
      default: begin
        report_fields.memory = MEMORY_LINK;
        report_fields.address = DESC_W'(control.link);
      end
    endcase
  end

  // the copies name the source a clock after they saw the word, so the link addresses are held a clock longer
  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      report_out <= '0;
    end else begin
      report_out <= report_fields;
      if (syndromes[control.report_source] != '0) report_out.syndrome <= syndromes[control.report_source];
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : report_copy
    assign upset[copy] = {upset_by_copy[copy].valid, upset_by_copy[copy].double_error, upset_by_copy[copy].voter,
                          upset_by_copy[copy].voter ? 3'd0 : report_out.memory,
                          upset_by_copy[copy].voter ? DESC_W'(0) : report_out.address,
                          upset_by_copy[copy].voter ? 8'd0 : report_out.syndrome};
  end

  assign write_data = buffer_data[control.buffer_read];
  assign write_address = head_address;

  // destination table, both words of an entry side by side, second port for the walk
  ebr_1kx18 #(.WIDTH(144), .OUTPUT_REG(1'b1)) destination_table (
    .clk_a(clk_core),
    .enable_a(memory.dest_enable),
    .write_a(memory.dest_write),
    .address_a(memory.dest_address),
    .write_data_a({word1_code, word0_code}),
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

  // a closed slot moves the slot and time codewords of its link as they are
  logic [LINK_CODE_W-1:0] pool_words;
  assign pool_words = {secded_pkg::secded15_encode({memory.pool_words, memory.pool_dest}),
                       memory.pool_words, memory.pool_dest};

  ebr_2kx9 #(.WIDTH(POOL_CODE_W), .OUTPUT_REG(1'b1)) descriptor_pool (
    .clk_a(clk_core),
    .enable_a(memory.pool_enable),
    .write_a(memory.pool_write),
    .address_a(memory.pool_address),
    .write_data_a(memory.pool_clear ? '0 : memory.pool_correct ? pool_fixed : {pool_words, enqueue_time, enqueue_slot}),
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
    .write_data_a(memory.next_correct ? next_fixed :
                  {secded_pkg::secded12_encode({1'b0, memory.next_value}), 1'b0, memory.next_value}),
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
    .write_data_a(memory.ring_correct ? ring_fixed :
                  {secded_pkg::secded12_encode({2'd0, memory.ring_value}), 2'd0, memory.ring_value}),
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
    .write_data_a(memory.assign_clear ? '0 : memory.assign_correct ? assign_fixed :
                  assign_entry),
    .read_data_a(assign_read),
    .clk_b(clk_core),
    .enable_b(1'b0),
    .write_b(1'b0),
    .address_b('0),
    .write_data_b('0),
    .read_data_b(assign_unused)
  );

  // link table, one (21,15) codeword per field and link: port A for the packer, port B for the scan and the path
  logic [LINK_CODE_W-1:0] link_a_write, link_a_value, link_b_value;
  assign link_a_value = {secded_pkg::secded15_encode(memory.link_a_value), memory.link_a_value};
  assign link_b_value = {secded_pkg::secded15_encode(memory.link_b_value), memory.link_b_value};

  always @* begin
    case (memory.link_a_source)
      LINK_A_SLOT: link_a_write = slot_hold;
      LINK_A_ARRIVAL: link_a_write = arrival_code;
      LINK_A_CORRECT: link_a_write = link_a_fixed;
      default: link_a_write = link_a_value;
    endcase
  end

  ebr_1kx18 #(.WIDTH(LINK_CODE_W), .OUTPUT_REG(1'b1)) link_table (
    .clk_a(clk_core),
    .enable_a(memory.link_a_enable),
    .write_a(memory.link_a_write),
    .address_a({4'd0, memory.link_a_address}),
    .write_data_a(link_a_write),
    .read_data_a(link_a_read),
    .clk_b(clk_core),
    .enable_b(memory.link_b_enable),
    // a corrected word written back on port B gives way to a port A write of the same word
    .write_b(memory.link_b_write && !(memory.link_b_correct && memory.link_a_enable && memory.link_a_write &&
                                      memory.link_a_address == memory.link_b_address)),
    .address_b({4'd0, memory.link_b_address}),
    .write_data_b(memory.link_b_correct ? link_b_fixed : link_b_value),
    .read_data_b(link_b_read)
  );

endmodule
