(* keep_hierarchy *)
module nic_packetizer_copy
  import pkt_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core,

  input  pkt_state_t [2:0]              state_all,
  output pkt_state_t                    state,

  // configuration and time base, three copies
  input  logic [2:0]                    traffic_enable,
  input  logic [2:0][7:0]               incarnation,
  input  logic [2:0][7:0]               flush_time,
  input  logic [2:0][7:0]               slot_threshold,
  input  logic [2:0][10:0]              credit_wait,
  input  logic [2:0][3:0]               assign_block,
  input  logic [2:0][4:0]               resend_limit,
  input  logic [2:0][NODE_W-1:0]        node_id,
  input  logic [2:0][15:0]              hello_period,
  input  logic [2:0][TIME_W-1:0]        time_gray,

  // fragment streams
  input  logic [LINKS-1:0][2:0]         fragment_valid,
  input  logic [LINKS-1:0][2:0][9:0]    fragment_level,
  input  logic [HEADER_CODE_W-1:0]      head_word,
  output logic [LINKS-1:0]              fragment_ready,

  // streams in
  input  logic [2:0]                    free_slot_valid,
  input  logic [SLOT_CODE_W-1:0]        free_slot_data,
  output logic                          free_slot_ready,
  input  logic [2:0]                    event_valid,
  input  logic [EVENT_CODE_W-1:0]       event_data,
  output logic                          event_ready,
  input  logic [2:0]                    credit_valid,
  input  logic [CREDIT_CODE_W-1:0]      credit_data,
  output logic                          credit_ready,
  input  logic [2:0]                    pair_valid,
  input  logic [PAIR_CODE_W-1:0]        pair_data,
  output logic                          pair_ready,
  input  logic [2:0]                    assign_valid,
  input  logic [71:0]                   assign_range,
  input  logic [NODE_CODE_W-1:0]        assign_node,
  output logic                          assign_ready,

  // streams out
  input  logic [2:0]                    write_ready,
  output logic                          write_valid,
  input  logic [2:0]                    request_ready,
  output logic                          request_valid,
  input  logic [2:0]                    hello_ready,
  output logic                          hello_valid,
  input  logic [2:0]                    release_ready,
  output logic                          release_valid,

  // memory read data
  input  logic [143:0]                  dest_read,
  input  logic [143:0]                  walk_read,
  input  logic [POOL_CODE_W-1:0]        pool_read,
  input  logic [NEXT_CODE_W-1:0]        next_read,
  input  logic [RING_CODE_W-1:0]        ring_read,
  input  logic [ASSIGN_CODE_W-1:0]      assign_read,

  output datapath_t                     datapath,
  output logic                          credit_hold,
  output logic                          busy,
  output logic [7:0]                    incarnation_used,
  output logic [COUNTERS-1:0][5:0]      count_increment,
  output logic [COUNT_W-1:0]            ready_slots,
  output upset_report_t                 upset
);

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  // own state, voted over the three copies
  pkt_state_t voted, next;

  tmr_vote #(.WIDTH($bits(pkt_state_t))) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  // configuration
  localparam int CONFIG_W = 1 + 8 + 8 + 8 + 11 + 4 + 5 + NODE_W + 16;
  logic [2:0][CONFIG_W-1:0] config_all;
  logic [CONFIG_W-1:0]      config_voted;
  logic                     enable;
  logic [7:0]               own_incarnation, flush, threshold;
  logic [10:0]              wait_limit;
  logic [3:0]               block_shift;
  logic [4:0]               resends_limit;
  logic [NODE_W-1:0]        own_node;
  logic [15:0]              probe_period;

  for (genvar i = 0; i < 3; i++) begin : config_copy
    assign config_all[i] = {traffic_enable[i], incarnation[i], flush_time[i], slot_threshold[i],
                            credit_wait[i], assign_block[i], resend_limit[i], node_id[i], hello_period[i]};
  end

  tmr_vote #(.WIDTH(CONFIG_W)) config_vote (
    .a(config_all[0]),
    .b(config_all[1]),
    .c(config_all[2]),
    .y(config_voted)
  );

  assign {enable, own_incarnation, flush, threshold, wait_limit, block_shift, resends_limit, own_node,
          probe_period} = config_voted;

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

  // link inputs
  logic [LINKS-1:0]      link_valid;
  logic [LINKS-1:0][9:0] link_level;

  for (genvar link = 0; link < LINKS; link++) begin : link_vote
    assign link_valid[link] = majority(fragment_valid[link]);
    tmr_vote #(.WIDTH(10)) level (
      .a(fragment_level[link][0]),
      .b(fragment_level[link][1]),
      .c(fragment_level[link][2]),
      .y(link_level[link])
    );
  end

  // decoders, every copy decodes for itself
  logic [63:0] head_data, dest0_data, dest1_data, range_data;
  logic [45:0] pool_data;
  logic [11:0] next_data, ring_data, node_data;
  logic [35:0] assign_data, pair_fields;
  logic [45:0] credit_fields;
  logic [14:0] slot_data;
  logic [15:0] event_fields;

  logic head_single, head_double, dest0_single, dest0_double, dest1_single, dest1_double;
  logic pool_single, pool_double, next_single, next_double, ring_single, ring_double;
  logic assign_single, assign_double, slot_single, slot_double, event_single, event_double;
  logic credit_single, credit_double, pair_single, pair_double, range_single, range_double;
  logic node_single, node_double;
  logic [7:0] head_syndrome, dest0_syndrome, dest1_syndrome, range_syndrome;
  logic [6:0] pool_syndrome, assign_syndrome, credit_syndrome, pair_syndrome;
  logic [5:0] next_syndrome, ring_syndrome, slot_syndrome, event_syndrome, node_syndrome;

  // corrected codewords and the syndromes of the walk are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] range_corrected;
  logic [17:0] node_corrected;
  logic [42:0] pair_corrected;
  logic [52:0] credit_corrected;
  logic [20:0] slot_corrected;
  logic [21:0] event_corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  // words read from the tables and the head word are checked here and corrected in the data path,
  // a copy decides on the stored bits only when the syndrome is zero
  assign head_syndrome = secded_pkg::secded64_syndrome(head_word);
  assign dest0_syndrome = secded_pkg::secded64_syndrome(dest_read[71:0]);
  assign dest1_syndrome = secded_pkg::secded64_syndrome(dest_read[143:72]);
  assign pool_syndrome = secded_pkg::secded46_syndrome(pool_read);
  assign next_syndrome = secded_pkg::secded12_syndrome(next_read);
  assign ring_syndrome = secded_pkg::secded12_syndrome(ring_read);
  assign assign_syndrome = secded_pkg::secded36_syndrome(assign_read);

  assign head_data = head_word[63:0];
  assign dest0_data = dest_read[63:0];
  assign dest1_data = dest_read[135:72];
  assign pool_data = pool_read[45:0];
  assign next_data = next_read[11:0];
  assign ring_data = ring_read[11:0];
  assign assign_data = assign_read[35:0];

  // the walk only needs to see that a word is not clean, the path corrects it
  logic walk_error;
  assign walk_error = secded_pkg::secded64_syndrome(walk_read[71:0]) != '0 ||
                      secded_pkg::secded64_syndrome(walk_read[143:72]) != '0;

  // every column has odd weight, so a single error leaves an odd syndrome
  assign head_single = ^head_syndrome;
  assign head_double = head_syndrome != '0 && !head_single;
  assign dest0_single = ^dest0_syndrome;
  assign dest0_double = dest0_syndrome != '0 && !dest0_single;
  assign dest1_single = ^dest1_syndrome;
  assign dest1_double = dest1_syndrome != '0 && !dest1_single;
  assign pool_single = ^pool_syndrome;
  assign pool_double = pool_syndrome != '0 && !pool_single;
  assign next_single = ^next_syndrome;
  assign next_double = next_syndrome != '0 && !next_single;
  assign ring_single = ^ring_syndrome;
  assign ring_double = ring_syndrome != '0 && !ring_single;
  assign assign_single = ^assign_syndrome;
  assign assign_double = assign_syndrome != '0 && !assign_single;

  secded_dec #(.DATA_W(15)) slot_decoder (
    .codeword(free_slot_data), .data(slot_data), .corrected(slot_corrected),
    .single_error(slot_single), .double_error(slot_double), .syndrome(slot_syndrome)
  );

  secded_dec #(.DATA_W(16)) event_decoder (
    .codeword(event_data), .data(event_fields), .corrected(event_corrected),
    .single_error(event_single), .double_error(event_double), .syndrome(event_syndrome)
  );

  secded_dec #(.DATA_W(46)) credit_decoder (
    .codeword(credit_data), .data(credit_fields), .corrected(credit_corrected),
    .single_error(credit_single), .double_error(credit_double), .syndrome(credit_syndrome)
  );

  secded_dec #(.DATA_W(36)) pair_decoder (
    .codeword(pair_data), .data(pair_fields), .corrected(pair_corrected),
    .single_error(pair_single), .double_error(pair_double), .syndrome(pair_syndrome)
  );

  secded_dec #(.DATA_W(64)) range_decoder (
    .codeword(assign_range), .data(range_data), .corrected(range_corrected),
    .single_error(range_single), .double_error(range_double), .syndrome(range_syndrome)
  );

  secded_dec #(.DATA_W(12)) node_decoder (
    .codeword(assign_node), .data(node_data), .corrected(node_corrected),
    .single_error(node_single), .double_error(node_double), .syndrome(node_syndrome)
  );

  dest_word0_t   dest0, walk0;
  dest_word1_t   dest1, walk1;
  pool_entry_t   pool_entry;
  assign_entry_t assign_entry;
  assign dest0 = dest_word0_t'(dest0_data);
  assign dest1 = dest_word1_t'(dest1_data);
  assign walk1 = dest_word1_t'(walk_read[135:72]);
  assign walk0 = dest_word0_t'(walk_read[63:0]);
  assign pool_entry = pool_entry_t'(pool_data);
  assign assign_entry = assign_entry_t'(assign_data);

  // fields that only spare bits fill
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fields;
  assign unused_fields = ^{walk0.resends, walk0.syn, walk0.incarnation, walk0.credit_limit, walk0.next_seq,
                           walk1.spare, walk1.head, walk1.tail, walk1.in_ring, head_data[63:43],
                           next_data[11], ring_data[11:10], node_data[11:10], event_fields[15:13],
                           credit_fields[45:42], pair_fields[35:34], assign_entry.spare, dest1.spare,
                           pool_entry.spare, probe_period[5:0], voted.increment, voted.upset,
                           voted.memory, voted.old_length[COUNT_W-1]};
  /* verilator lint_on UNUSEDSIGNAL */

  // per-link fields as plain arrays, read from the vote and written into the next state
  logic [LINKS-1:0]                  open_valid_voted, open_valid_next;
  logic [LINKS-1:0][SLOT_W-1:0]      open_slot_voted, open_slot_next;
  logic [LINKS-1:0][5:0]             open_fill_voted, open_fill_next;
  logic [LINKS-1:0][NODE_W-1:0]      open_dest_voted, open_dest_next;
  logic [LINKS-1:0][TIME_W-1:0]      open_time_voted, open_time_next;
  logic [LINKS-1:0][4:0]             open_fragments_voted, open_fragments_next;
  logic [LINKS-1:0]                  seen_voted, seen_next;
  logic [LINKS-1:0][TIME_W-1:0]      head_time_voted, head_time_next;
  logic [LINKS-1:0]                  unassigned_voted, unassigned_next;
  logic [LINKS-1:0]                  unassigned_late_voted, unassigned_late_next;
  logic [LINKS-1:0][TIME_W-1:0]      unassigned_since_voted, unassigned_since_next;
  logic [LINKS-1:0]                  restricted_voted, restricted_next;
  logic [LINKS-1:0][NODE_W-1:0]      restricted_dest_voted, restricted_dest_next;
  logic [LINKS-1:0]                  restricted_cap_voted, restricted_cap_next;
  logic [LINKS-1:0]                  cap_waiting_voted, cap_waiting_next;
  logic [LINKS-1:0]                  fragment_ready_voted, fragment_ready_next;

  assign open_valid_voted = voted.open_valid;
  assign open_slot_voted = voted.open_slot;
  assign open_fill_voted = voted.open_fill;
  assign open_dest_voted = voted.open_dest;
  assign open_time_voted = voted.open_time;
  assign open_fragments_voted = voted.open_fragments;
  assign seen_voted = voted.seen;
  assign head_time_voted = voted.head_time;
  assign unassigned_voted = voted.unassigned;
  assign unassigned_late_voted = voted.unassigned_late;
  assign unassigned_since_voted = voted.unassigned_since;
  assign restricted_voted = voted.restricted;
  assign restricted_dest_voted = voted.restricted_dest;
  assign restricted_cap_voted = voted.restricted_cap;
  assign cap_waiting_voted = voted.cap_waiting;
  assign fragment_ready_voted = voted.fragment_ready;

  logic [SLOT_W-1:0] current_slot;
  logic [5:0]        current_fill;
  assign current_slot = open_slot_voted[voted.link];
  assign current_fill = open_fill_voted[voted.link];

  // upset sources of this clock
  localparam int SOURCES = 12;
  logic [SOURCES-1:0]             source_single, source_double;
  logic [SOURCES-1:0][2:0]        source_memory;
  logic [SOURCES-1:0][DESC_W-1:0] source_address;
  logic [SOURCES-1:0][7:0]        source_syndrome;

  // combinational helpers
  logic                   drain, request_taken, hello_taken, release_taken, take, disagree;
  logic [2:0]             pick;
  logic                   picked;
  logic [LINKS-1:0]       eligible;
  logic [COUNTERS-1:0][5:0] add;
  logic [5:0]             room;
  logic [4:0]             chunk_words;
  logic                   chunk_last;
  logic [7:0]             chunk_bytes;
  logic                   loaded, send_ok, table_request, ready_now, ready_after;
  logic [COUNT_W-1:0]     length_now;
  logic [3:0]             open_count;
  logic [12:0]            level_sum;
  logic [COUNT_W+1:0]     waiting_slots;
  logic [32:0]            range_first, range_last, range_begin, range_end, block_size;
  logic [31:0]            block;
  logic [1:0]             needs_after_header;
  logic [9:0]             needs_after;
  logic [TIME_W-1:0]      age;
  logic                   expired, unused_session, probe_due, walk_probe_due, declare_down, restart;
  logic [16:0]            probe_interval, walk_interval;
  logic [7:0]             new_incarnation;
  hello_fields_t          hello_fields;

  always @* begin
    next = voted;
    open_valid_next = voted.open_valid;
    open_slot_next = voted.open_slot;
    open_fill_next = voted.open_fill;
    open_dest_next = voted.open_dest;
    open_time_next = voted.open_time;
    open_fragments_next = voted.open_fragments;
    seen_next = voted.seen;
    head_time_next = voted.head_time;
    unassigned_next = voted.unassigned;
    unassigned_late_next = voted.unassigned_late;
    unassigned_since_next = voted.unassigned_since;
    restricted_next = voted.restricted;
    restricted_dest_next = voted.restricted_dest;
    restricted_cap_next = voted.restricted_cap;
    cap_waiting_next = voted.cap_waiting;
    fragment_ready_next = '0;
    datapath = '0;
    next.memory = '0;
    next.upset = '0;
    add = '0;
    source_single = '0;
    source_double = '0;
    source_memory = '0;
    source_address = '0;
    source_syndrome = '0;
    loaded = 1'b0;
    take = 1'b0;
    pick = '0;
    picked = 1'b0;
    eligible = '0;
    room = '0;
    chunk_words = '0;
    chunk_last = 1'b0;
    chunk_bytes = '0;
    send_ok = 1'b0;
    table_request = 1'b0;
    ready_now = 1'b0;
    ready_after = 1'b0;
    length_now = '0;
    needs_after_header = '0;
    needs_after = '0;
    age = '0;
    expired = 1'b0;
    unused_session = 1'b0;
    probe_due = 1'b0;
    walk_probe_due = 1'b0;
    declare_down = 1'b0;
    restart = 1'b0;
    probe_interval = '0;
    walk_interval = '0;
    new_incarnation = '0;
    hello_fields = '0;
    range_first = '0;
    range_last = '0;
    range_begin = '0;
    range_end = '0;
    block_size = '0;
    block = '0;

    next.now = from_gray(time_voted);

    // outputs taken by their consumers
    drain = voted.buffer_count != 2'd0 && majority(write_ready);
    request_taken = voted.request_valid && majority(request_ready);
    hello_taken = voted.hello_valid && majority(hello_ready);
    release_taken = voted.release_valid && majority(release_ready);
    if (request_taken) next.request_valid = 1'b0;
    if (hello_taken) next.hello_valid = 1'b0;
    if (release_taken) next.release_valid = 1'b0;

    // table initialisation walk
    if (voted.initialising) begin
      next.memory.pool_enable = 1'b1;
      next.memory.pool_write = 1'b1;
      next.memory.pool_address = voted.init_count[DESC_W-1:0];
      next.memory.next_enable = 1'b1;
      next.memory.next_write = 1'b1;
      next.memory.next_address = voted.init_count[DESC_W-1:0];
      next.memory.next_value = voted.init_count[DESC_W-1:0] + 1'b1;
      if (!voted.init_count[DESC_W-1]) begin
        next.memory.dest_enable = 1'b1;
        next.memory.dest_write = 1'b1;
        next.memory.dest_address = voted.init_count[NODE_W-1:0];
        next.memory.ring_enable = 1'b1;
        next.memory.ring_write = 1'b1;
        next.memory.ring_address = voted.init_count[NODE_W-1:0];
        next.memory.assign_enable = 1'b1;
        next.memory.assign_write = 1'b1;
        next.memory.assign_address = voted.init_count[NODE_W-1:0];
      end
      // every pair starts in SYNC under the next incarnation, with probes due at once
      next.word0 = '0;
      next.word0.link = LINK_SYNC;
      next.word0.syn = 1'b1;
      next.word0.incarnation = raise_past(own_incarnation, own_incarnation);
      next.word0.credit_limit = SEQ_W'(nic_pkg::FARM_WINDOW);
      next.word1 = '0;
      next.highest_incarnation = raise_past(own_incarnation, own_incarnation);
      next.probe_tick = {TIME_W{1'b1}};
      next.init_count = voted.init_count + 1'b1;
      if (voted.init_count == (DESC_W+1)'(nic_pkg::DESC_POOL - 1)) begin
        next.initialising = 1'b0;
        next.free_head = '0;
        next.free_count = COUNT_W'(nic_pkg::DESC_POOL);
      end
    end else begin

      // free slot stream
      if (voted.slot_ready && majority(free_slot_valid)) begin
        source_single[0] = slot_single;
        source_double[0] = slot_double;
        source_memory[0] = MEMORY_STREAM;
        source_syndrome[0] = 8'(slot_syndrome);
        if (!slot_double) begin
          next.slot_full = 1'b1;
          next.slot_value = slot_data;
        end
      end

      // destination events, a retire sweep's report needs no table operation
      if (voted.event_ready && majority(event_valid)) begin
        source_single[1] = event_single;
        source_double[1] = event_double;
        source_memory[1] = MEMORY_STREAM;
        source_address[1] = DESC_W'(1);
        source_syndrome[1] = 8'(event_syndrome);
        if (!event_double) begin
          case (nic_pkg::dest_event_t'(event_fields[12:10]))
            nic_pkg::DEST_EVENT_ACKED, nic_pkg::DEST_EVENT_RESENT, nic_pkg::DEST_EVENT_DROPPED: begin
              next.event_full = 1'b1;
              next.event_kind = event_fields[11:10];
              next.event_dest = event_fields[9:0];
            end
            default: ;
          endcase
        end
      end

      // credit updates
      if (voted.credit_ready && majority(credit_valid)) begin
        source_single[2] = credit_single;
        source_double[2] = credit_double;
        source_memory[2] = MEMORY_STREAM;
        source_address[2] = DESC_W'(2);
        source_syndrome[2] = 8'(credit_syndrome);
        if (!credit_double) begin
          next.credit_full = 1'b1;
          next.credit_dest = credit_fields[9:0];
          next.credit_limit = credit_fields[33:10];
          next.credit_session = credit_fields[41:34];
        end
      end

      // pair events
      if (voted.pair_ready && majority(pair_valid)) begin
        source_single[3] = pair_single;
        source_double[3] = pair_double;
        source_memory[3] = MEMORY_STREAM;
        source_address[3] = DESC_W'(3);
        source_syndrome[3] = 8'(pair_syndrome);
        if (!pair_double && (pair_fields[33:32] == PAIR_HELLO || pair_fields[33:32] == PAIR_PROBE)) begin
          next.pair_full = 1'b1;
          next.pair_dest = pair_fields[9:0];
          next.pair_incarnation = pair_fields[17:10];
          next.pair_peer = pair_fields[25:18];
          next.pair_syn = pair_fields[26];
          next.pair_probe = pair_fields[27];
          next.pair_known = pair_fields[28];
          next.pair_fresh = pair_fields[29];
          next.pair_port = pair_fields[31:30];
          next.pair_event_probe = pair_fields[33:32] == PAIR_PROBE;
        end
      end

      // assignments, only whole blocks are written
      if (voted.range_ready && majority(assign_valid)) begin
        source_single[4] = range_single || node_single;
        source_double[4] = range_double || node_double;
        source_memory[4] = MEMORY_STREAM;
        source_address[4] = DESC_W'(4);
        source_syndrome[4] = range_single || range_double ? range_syndrome : 8'(node_syndrome);
        if (!range_double && !node_double) begin
          block_size = 33'd1 << block_shift;
          range_first = {1'b0, range_data[31:0]};
          range_last = {1'b0, range_data[63:32]};
          range_begin = (range_first + block_size - 33'd1) >> block_shift;
          range_end = (range_last + 33'd1) >> block_shift;
          add[CNT_ASSIGN_PARTIAL] = 6'((range_begin << block_shift) != range_first)
                                  + 6'((range_end << block_shift) != range_last + 33'd1);
          if (range_end > range_begin && range_last >= range_first) begin
            next.range_full = 1'b1;
            next.range_block = range_begin;
            next.range_end = range_end;
            next.range_node = node_data[9:0];
            next.range_written = '0;
          end
        end
      end

      // assignment table read data
      if (voted.assign_reading) begin
        if (voted.assign_delay != 2'd0) begin
          next.assign_delay = voted.assign_delay - 1'b1;
        end else begin
          next.assign_reading = 1'b0;
          source_single[5] = assign_single;
          source_double[5] = assign_double;
          source_memory[5] = MEMORY_ASSIGN;
          source_address[5] = DESC_W'(voted.assign_read_address);
          source_syndrome[5] = 8'(assign_syndrome);
          // a corrected word is written back at once, and a lookup that met it is read again
          if (assign_single && !(voted.assign_scrubbing && voted.assign_cancel)) begin
            next.assign_writeback = 1'b1;
            next.assign_writeback_address = voted.assign_read_address;
          end
          if (!voted.assign_scrubbing && !assign_single) begin
            next.lookup_done = 1'b1;
            next.lookup_match = !assign_double && assign_entry.valid && assign_entry.block_tag == voted.block_tag;
            next.lookup_node = assign_entry.node;
          end
        end
      end

      // assignment table port, one access a clock
      if (voted.assign_scrub_timer != 9'h1FF) next.assign_scrub_timer = voted.assign_scrub_timer + 1'b1;
      if (voted.assign_writeback) begin
        next.memory.assign_enable = 1'b1;
        next.memory.assign_write = 1'b1;
        next.memory.assign_address = voted.assign_writeback_address;
        next.memory.assign_correct = 1'b1;
        next.assign_writeback = 1'b0;
      end else if (voted.range_full) begin
        next.memory.assign_enable = 1'b1;
        next.memory.assign_write = 1'b1;
        next.memory.assign_address = voted.range_block[NODE_W-1:0];
        next.memory.assign_value = {3'b000, voted.range_block[31:10], voted.range_node, 1'b1};
        next.range_block = voted.range_block + 1'b1;
        next.range_written = voted.range_written + 1'b1;
        if (voted.range_block + 33'd1 == voted.range_end || voted.range_written == 11'd1023) next.range_full = 1'b0;
        if (voted.assign_reading && voted.assign_scrubbing && voted.assign_read_address == voted.range_block[NODE_W-1:0])
          next.assign_cancel = 1'b1;
      end else if (voted.pack == PACK_LOOKUP && !voted.assign_reading && !voted.lookup_done) begin
        next.memory.assign_enable = 1'b1;
        next.memory.assign_address = voted.block_index;
        next.assign_reading = 1'b1;
        next.assign_delay = 2'd2;
        next.assign_scrubbing = 1'b0;
        next.assign_read_address = voted.block_index;
      end else if (voted.assign_scrub_timer == 9'h1FF && !voted.assign_reading) begin
        next.memory.assign_enable = 1'b1;
        next.memory.assign_address = voted.assign_scrub_pointer;
        next.assign_reading = 1'b1;
        next.assign_delay = 2'd2;
        next.assign_scrubbing = 1'b1;
        next.assign_cancel = 1'b0;
        next.assign_read_address = voted.assign_scrub_pointer;
        next.assign_scrub_pointer = voted.assign_scrub_pointer + 1'b1;
        next.assign_scrub_timer = '0;
      end

      // arrival time of each head fragment
      for (int link = 0; link < LINKS; link++) begin
        if (link_valid[link] && !seen_voted[link]) begin
          seen_next[link] = 1'b1;
          head_time_next[link] = voted.now;
        end
      end

      // packer
      room = 6'd31 - current_fill;
      chunk_last = voted.words_left <= 9'(room);
      chunk_words = chunk_last ? voted.words_left[4:0] : room[4:0];
      chunk_bytes = chunk_last ? voted.bytes_left[7:0] : {chunk_words, 3'b000};
      take = fragment_ready_voted[voted.link] && link_valid[voted.link];

      case (voted.pack)
        PACK_IDLE: begin
          for (int link = 0; link < LINKS; link++)
            eligible[link] = link_valid[link] && !(voted.enqueue_pending && voted.enqueue_link == 3'(link)) &&
                             !(voted.flush_pending && voted.flush_target == 3'(link));
          for (int step = 1; step <= LINKS; step++) begin
            if (!picked && eligible[3'(voted.link + 3'(step))]) begin
              picked = 1'b1;
              pick = 3'(voted.link + 3'(step));
            end
          end
          if (picked) begin
            next.link = pick;
            next.pack = PACK_LOAD;
          end
        end

        PACK_LOAD: begin
          datapath.head_load = 1'b1;
          if (voted.flush_pending && voted.flush_target == voted.link) next.pack = PACK_IDLE;
          else next.pack = PACK_DECODE;
        end

        PACK_DECODE: begin
          source_single[6] = head_single;
          source_double[6] = head_double;
          source_memory[6] = MEMORY_STREAM;
          source_address[6] = DESC_W'({1'b1, voted.link});
          source_syndrome[6] = head_syndrome;
          block = head_data[31:0] >> block_shift;
          if (head_single) begin
            datapath.head_correct = 1'b1;
          end else begin
          next.event_number = head_data[31:0];
          next.bytes_left = head_data[42:32];
          next.words_left = 9'((head_data[42:32] + 11'd7) >> 3);
          next.offset = '0;
          next.block_index = block[NODE_W-1:0];
          next.block_tag = block[31:10];
          next.header_pending = 1'b1;
          next.lookup_done = 1'b0;
          next.pack = PACK_LOOKUP;
          end
        end

        PACK_LOOKUP: begin
          if (voted.lookup_done) begin
            next.lookup_done = 1'b0;
            if (voted.lookup_match) begin
              next.dest = voted.lookup_node;
              unassigned_next[voted.link] = 1'b0;
              next.pack = PACK_MATCH;
            end else if (!unassigned_voted[voted.link]) begin
              unassigned_next[voted.link] = 1'b1;
              unassigned_since_next[voted.link] = voted.now;
              next.pack = PACK_IDLE;
            end else if (unassigned_late_voted[voted.link]) begin
              add[CNT_FRAGMENTS_UNASSIGNED] = 6'd1;
              unassigned_next[voted.link] = 1'b0;
              fragment_ready_next[voted.link] = 1'b1;
              next.pack = PACK_DISCARD;
            end else begin
              next.pack = PACK_IDLE;
            end
          end
        end

        PACK_MATCH: begin
          if (voted.free_count < COUNT_W'(POOL_GUARD) ||
              (restricted_voted[voted.link] && restricted_dest_voted[voted.link] == voted.dest &&
               voted.free_count <= (restricted_cap_voted[voted.link] ? COUNT_W'(POOL_CAP_FREE) : COUNT_W'(POOL_RESERVE)))) begin
            if (!cap_waiting_voted[voted.link]) add[CNT_CAP_WAITS] = 6'd1;
            cap_waiting_next[voted.link] = 1'b1;
            next.pack = PACK_IDLE;
          end else begin
            cap_waiting_next[voted.link] = 1'b0;
            if (open_valid_voted[voted.link] &&
                (open_dest_voted[voted.link] != voted.dest ||
                 (voted.words_left <= 9'd31 && 9'(current_fill) + voted.words_left + 9'd1 > 9'd32)))
              next.pack = PACK_CLOSE;
            else
              next.pack = PACK_CHUNK;
          end
        end

        PACK_CLOSE: begin
          if (!voted.enqueue_pending) begin
            next.enqueue_pending = 1'b1;
            next.enqueue_link = voted.link;
            next.pack = PACK_CLOSE_WAIT;
          end
        end

        PACK_CLOSE_WAIT: begin
          if (!open_valid_voted[voted.link]) next.pack = PACK_CHUNK;
        end

        PACK_CHUNK: begin
          if (!open_valid_voted[voted.link]) begin
            if (voted.slot_full) begin
              next.slot_full = 1'b0;
              open_valid_next[voted.link] = 1'b1;
              open_slot_next[voted.link] = voted.slot_value;
              open_fill_next[voted.link] = '0;
              open_dest_next[voted.link] = voted.dest;
              open_time_next[voted.link] = head_time_voted[voted.link];
              open_fragments_next[voted.link] = '0;
            end
          end else if (voted.buffer_count - 2'(drain) < 2'd2) begin
            datapath.buffer_load = 1'b1;
            datapath.buffer_header = 1'b1;
            loaded = 1'b1;
            open_fill_next[voted.link] = current_fill + 1'b1;
            next.chunk_left = chunk_words;
            next.chunk_bytes = chunk_bytes;
            next.chunk_last = chunk_last;
            fragment_ready_next[voted.link] = voted.buffer_count - 2'(drain) == 2'd0;
            next.pack = PACK_PAYLOAD;
          end
        end

        PACK_PAYLOAD: begin
          if (take) begin
            if (voted.header_pending) begin
              next.header_pending = 1'b0;
            end else begin
              datapath.buffer_load = 1'b1;
              loaded = 1'b1;
              open_fill_next[voted.link] = current_fill + 1'b1;
              next.chunk_left = voted.chunk_left - 1'b1;
              next.words_left = voted.words_left - 1'b1;
            end
          end
          // the chunk ends with its last payload word, the header pop comes first
          if (take && !voted.header_pending && voted.chunk_left == 5'd1) begin
            next.bytes_left = voted.bytes_left - 11'(voted.chunk_bytes);
            next.offset = voted.offset + 11'(voted.chunk_bytes);
            if (voted.chunk_last) open_fragments_next[voted.link] = open_fragments_voted[voted.link] + 1'b1;
            next.pack = PACK_END;
          end else begin
            case (voted.buffer_count)
              2'd0: fragment_ready_next[voted.link] = 1'b1;
              2'd1: fragment_ready_next[voted.link] = drain || !loaded;
              default: fragment_ready_next[voted.link] = drain && !loaded;
            endcase
          end
        end

        PACK_END: begin
          if (voted.words_left != 9'd0) begin
            next.pack = PACK_CLOSE;
          end else if (current_fill >= 6'd31) begin
            if (!voted.enqueue_pending) begin
              next.enqueue_pending = 1'b1;
              next.enqueue_link = voted.link;
              seen_next[voted.link] = 1'b0;
              next.pack = PACK_IDLE;
            end
          end else begin
            seen_next[voted.link] = 1'b0;
            next.pack = PACK_IDLE;
          end
        end

        PACK_DISCARD: begin
          if (take) begin
            if (voted.header_pending) next.header_pending = 1'b0;
            else next.words_left = voted.words_left - 1'b1;
          end
          needs_after_header = 2'(next.header_pending);
          needs_after = 10'(next.words_left) + 10'(needs_after_header);
          if (needs_after == 10'd0) begin
            seen_next[voted.link] = 1'b0;
            next.pack = PACK_IDLE;
          end else begin
            fragment_ready_next[voted.link] = 1'b1;
          end
        end

        default: next.pack = PACK_IDLE;
      endcase

      // flush of open slots whose oldest byte has waited, one link a clock
      // the unassigned wait is timed one link a clock, like the flush
      unassigned_late_next[voted.flush_link] = unassigned_voted[voted.flush_link] &&
          TIME_W'(voted.now - unassigned_since_voted[voted.flush_link]) >= TIME_W'(wait_limit);

      // a link that the packer picks in the same clock gives way in PACK_LOAD
      next.flush_link = voted.flush_link + 1'b1;
      age = voted.now - open_time_voted[voted.flush_link];
      if (open_valid_voted[voted.flush_link] && age >= TIME_W'(flush) && !voted.flush_pending &&
          !(voted.enqueue_pending && voted.enqueue_link == voted.flush_link) &&
          !(voted.pack != PACK_IDLE && voted.link == voted.flush_link)) begin
        next.flush_pending = 1'b1;
        next.flush_target = voted.flush_link;
      end

      // destination table path
      ready_now = voted.word0.link == LINK_UP && seq_before(voted.word0.next_seq, voted.word0.credit_limit);
      unused_session = voted.word0.next_seq == '0;
      send_ok = voted.ring_head != voted.ring_tail && !voted.request_valid && enable;
      table_request = voted.pair_full || voted.event_full || voted.credit_full || voted.check_pending ||
                      ((voted.enqueue_pending || voted.flush_pending) && voted.free_count != '0);
      if (voted.scrub_timer == 8'hFF) next.scrub_due = 1'b1;
      next.scrub_timer = voted.scrub_timer + 1'b1;

      // probe clock of 64 us and the spacing of probes
      next.time_bit = voted.now[5];
      if (voted.time_bit && !voted.now[5]) next.probe_tick = voted.probe_tick + 1'b1;
      if (voted.probe_pace != '0) next.probe_pace = voted.probe_pace - 1'b1;
      probe_interval = (probe_period[15:6] == '0 ? 17'd1 : 17'(probe_period[15:6])) << voted.word1.backoff;
      probe_due = voted.word0.link != LINK_UP && voted.op_dest != own_node && voted.probe_pace == '0 &&
                  17'(TIME_W'(voted.probe_tick - voted.word1.probe_time)) >= (probe_interval > 17'd4095 ? 17'd4095 : probe_interval);

      case (voted.path)
        PATH_IDLE: begin
          next.delay = 2'd2;
          next.op_retire = 1'b0;
          next.op_hello = 1'b0;
          if (send_ok && (!voted.last_send || !(table_request || voted.scrub_due))) begin
            next.op = OP_SEND;
            next.last_send = 1'b1;
            next.memory.ring_enable = 1'b1;
            next.memory.ring_address = voted.ring_head[NODE_W-1:0];
            next.path = PATH_RING_DATA;
          end else if (table_request) begin
            if (voted.pair_full) begin
              next.op = OP_PAIR;
              next.op_dest = voted.pair_dest;
            end else if (voted.event_full) begin
              next.op = OP_EVENT;
              next.op_dest = voted.event_dest;
            end else if (voted.credit_full) begin
              next.op = OP_CREDIT;
              next.op_dest = voted.credit_dest;
            end else if (voted.check_pending) begin
              next.op = OP_CHECK;
              next.op_dest = voted.check_dest;
            end else begin
              next.op = OP_ENQUEUE;
              next.op_link = voted.enqueue_pending ? voted.enqueue_link : voted.flush_target;
              next.op_from_flush = !voted.enqueue_pending;
              next.op_dest = open_dest_voted[next.op_link];
              next.memory.next_enable = 1'b1;
              next.memory.next_address = voted.free_head;
            end
            next.last_send = 1'b0;
            next.memory.dest_enable = 1'b1;
            next.memory.dest_address = next.op_dest;
            next.path = PATH_DEST_DATA;
          end else if (voted.scrub_due) begin
            next.op = OP_SCRUB;
            next.last_send = 1'b0;
            next.scrub_due = 1'b0;
            next.memory.pool_enable = 1'b1;
            next.memory.pool_address = voted.scrub_pointer;
            next.memory.next_enable = 1'b1;
            next.memory.next_address = voted.scrub_pointer;
            next.memory.ring_enable = 1'b1;
            next.memory.ring_address = voted.scrub_pointer[NODE_W-1:0];
            next.path = PATH_SCRUB_DATA;
          end
        end

        PATH_RING_DATA: begin
          if (voted.delay != 2'd0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            source_single[7] = ring_single;
            source_double[7] = ring_double;
            source_memory[7] = MEMORY_RING;
            source_address[7] = DESC_W'(voted.ring_head[NODE_W-1:0]);
            source_syndrome[7] = 8'(ring_syndrome);
            if (ring_single) begin
              next.memory.ring_enable = 1'b1;
              next.memory.ring_write = 1'b1;
              next.memory.ring_correct = 1'b1;
              next.memory.ring_address = voted.ring_head[NODE_W-1:0];
              next.path = PATH_IDLE;
            end else begin
              next.ring_head = voted.ring_head + 1'b1;
              next.op_dest = ring_data[NODE_W-1:0];
              next.memory.dest_enable = 1'b1;
              next.memory.dest_address = ring_data[NODE_W-1:0];
              next.delay = 2'd2;
              next.path = PATH_DEST_DATA;
            end
          end
        end

        PATH_DEST_DATA: begin
          if (voted.delay != 2'd0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            source_single[8] = dest0_single;
            source_double[8] = dest0_double;
            source_memory[8] = MEMORY_DEST0;
            source_address[8] = DESC_W'(voted.op_dest);
            source_syndrome[8] = dest0_syndrome;
            source_single[9] = dest1_single;
            source_double[9] = dest1_double;
            source_memory[9] = MEMORY_DEST1;
            source_address[9] = DESC_W'(voted.op_dest);
            source_syndrome[9] = dest1_syndrome;
            next.word0 = dest0;
            next.word1 = dest1;
            if (voted.op == OP_ENQUEUE) begin
              source_single[10] = next_single;
              source_double[10] = next_double;
              source_memory[10] = MEMORY_NEXT;
              source_address[10] = voted.free_head;
              source_syndrome[10] = 8'(next_syndrome);
              next.entry_next = next_data[DESC_W-1:0];
            end
            if (dest0_single || dest1_single || (voted.op == OP_ENQUEUE && next_single)) next.path = PATH_CORRECT;
            else next.path = PATH_DECIDE;
          end
        end

        PATH_DECIDE: begin
          next.old_ready = ready_now;
          next.old_length = voted.word1.length;
          next.path = PATH_FINISH;
          case (voted.op)
            OP_EVENT: begin
              case (voted.event_kind)
                2'd1: begin
                  next.word0.syn = 1'b0;
                  next.word0.resends = '0;
                end
                2'd2: begin
                  if (voted.word0.link == LINK_UP) begin
                    if (voted.word0.resends + 5'd1 >= resends_limit) declare_down = 1'b1;
                    else next.word0.resends = voted.word0.resends + 1'b1;
                  end
                end
                default: begin
                  // an entry dropped at the resend limit, or by the retire sweep of a session already down
                  add[CNT_SLOTS_DROPPED_DOWN] = 6'd1;
                  if (voted.word0.link == LINK_UP) declare_down = 1'b1;
                end
              endcase
              if (declare_down) add[CNT_DOWN_BY_RESENDS] = 6'd1;
            end

            OP_CREDIT: begin
              if (voted.credit_session == voted.word0.incarnation && seq_before(voted.word0.credit_limit, voted.credit_limit))
                next.word0.credit_limit = voted.credit_limit;
            end

            OP_PAIR: begin
              hello_fields = '0;
              hello_fields.node = voted.op_dest;
              hello_fields.port = voted.pair_port;
              if (voted.pair_event_probe) begin
                next.op_hello = 1'b1;
                hello_fields.probe = 1'b1;
              end else begin
                // a restarted peer, or a down peer that answers
                restart = (voted.pair_probe && voted.pair_syn && !voted.pair_known && voted.pair_fresh &&
                           voted.word0.link != LINK_SYNC) ||
                          (!voted.pair_probe && voted.word0.link == LINK_DOWN);
                new_incarnation = voted.word0.incarnation;
                if (restart && !unused_session) new_incarnation = raise_past(voted.word0.incarnation, voted.word0.incarnation);
                if (!voted.pair_probe && voted.word0.link == LINK_DOWN && voted.pair_known &&
                    later(voted.pair_peer, new_incarnation))
                  new_incarnation = raise_past(new_incarnation, voted.pair_peer);
                if (!voted.pair_probe && voted.word0.link == LINK_SYNC && voted.pair_known) begin
                  if (voted.pair_peer == voted.word0.incarnation) begin
                    next.word0.link = LINK_UP;
                    next.word1.backoff = '0;
                    next.op_hello = 1'b1;
                    hello_fields.command = 2'd1;
                  end else if (later(voted.pair_peer, voted.word0.incarnation)) begin
                    new_incarnation = raise_past(voted.word0.incarnation, voted.pair_peer);
                  end
                end
                if (!voted.pair_probe && voted.word0.link == LINK_DOWN) begin
                  next.word0.link = LINK_UP;
                  next.word1.backoff = '0;
                end
                if (voted.pair_probe) next.op_hello = 1'b1;
                next.word0.incarnation = new_incarnation;
                if (later(new_incarnation, voted.highest_incarnation)) next.highest_incarnation = new_incarnation;
                if (restart) begin
                  next.word0.next_seq = '0;
                  next.word0.credit_limit = SEQ_W'(nic_pkg::FARM_WINDOW);
                  next.word0.syn = 1'b1;
                  next.word0.resends = '0;
                  next.op_retire = voted.word0.link == LINK_UP;
                  next.op_retire_syn = 1'b1;
                  next.op_retire_incarnation = voted.word0.incarnation;
                  next.drop_restart = 1'b1;
                  next.drop_pointer = voted.word1.head;
                  next.drop_left = voted.word1.length;
                  next.path = PATH_DROP;
                end else if (next.op_hello) begin
                  next.path = PATH_HELLO;
                end
              end
              next.op_hello_fields = hello_fields;
              if (voted.pair_event_probe) next.path = PATH_HELLO;
            end

            OP_CHECK: begin
              expired = TIME_W'(voted.now - voted.word1.wait_start) >= TIME_W'(wait_limit);
              if (voted.word1.waiting && voted.word1.length != '0 && voted.word0.link == LINK_UP && !ready_now && expired) begin
                add[CNT_DOWN_BY_CREDIT_WAIT] = 6'd1;
                declare_down = 1'b1;
              end else if (probe_due) begin
                hello_fields = '0;
                hello_fields.node = voted.op_dest;
                hello_fields.probe = 1'b1;
                hello_fields.port = voted.probe_port;
                next.op_hello_fields = hello_fields;
                next.op_hello = 1'b1;
                next.probe_port = voted.probe_port + 1'b1;
                next.probe_pace = 9'(PROBE_SPACING - 1);
                next.word1.probe_time = voted.probe_tick;
                if (voted.word1.backoff != 3'(BACKOFF_MAX)) next.word1.backoff = voted.word1.backoff + 1'b1;
                next.path = PATH_HELLO;
              end
            end

            OP_ENQUEUE: begin
              if (voted.word0.link == LINK_DOWN) begin
                if (voted.release_valid) begin
                  next.path = PATH_DECIDE;
                end else begin
                  datapath.release_load = 1'b1;
                  datapath.release_slot = open_slot_voted[voted.op_link];
                  next.release_valid = 1'b1;
                  add[CNT_SLOTS_DROPPED_DOWN] = 6'd1;
                  add[CNT_FRAGMENTS_DROPPED_DOWN] = 6'(open_fragments_voted[voted.op_link]);
                  open_valid_next[voted.op_link] = 1'b0;
                  if (voted.op_from_flush) next.flush_pending = 1'b0;
                  else next.enqueue_pending = 1'b0;
                end
              end else begin
                next.memory.pool_enable = 1'b1;
                next.memory.pool_write = 1'b1;
                next.memory.pool_address = voted.free_head;
                next.memory.pool_value.dest = voted.op_dest;
                next.memory.pool_value.first_time = open_time_voted[voted.op_link];
                next.memory.pool_value.words_minus_one = 5'(open_fill_voted[voted.op_link] - 6'd1);
                next.memory.pool_value.slot = open_slot_voted[voted.op_link];
                if (voted.word1.length != '0) begin
                  next.memory.next_enable = 1'b1;
                  next.memory.next_write = 1'b1;
                  next.memory.next_address = voted.word1.tail;
                  next.memory.next_value = voted.free_head;
                end else begin
                  next.word1.head = voted.free_head;
                end
                next.word1.tail = voted.free_head;
                next.word1.length = voted.word1.length + 1'b1;
                next.free_head = voted.entry_next;
                next.free_count = voted.free_count - 1'b1;
                if (!ready_now || voted.word1.length + 1'b1 >= COUNT_W'(LIST_CAP)) begin
                  restricted_next[voted.op_link] = 1'b1;
                  restricted_dest_next[voted.op_link] = voted.op_dest;
                  restricted_cap_next[voted.op_link] = voted.word1.length + 1'b1 >= COUNT_W'(LIST_CAP);
                end
                open_valid_next[voted.op_link] = 1'b0;
                if (voted.op_from_flush) next.flush_pending = 1'b0;
                else next.enqueue_pending = 1'b0;
              end
            end

            OP_SEND: begin
              next.word1.in_ring = 1'b0;
              if (ready_now && voted.word1.length != '0) begin
                next.memory.pool_enable = 1'b1;
                next.memory.pool_address = voted.word1.head;
                next.memory.next_enable = 1'b1;
                next.memory.next_address = voted.word1.head;
                next.delay = 2'd2;
                next.path = PATH_POOL_DATA;
              end
            end

            default: ;
          endcase

          // declaring a destination down drops its queue and retires its session
          if (declare_down) begin
            next.word0.link = LINK_DOWN;
            next.word0.resends = '0;
            next.word1.backoff = '0;
            next.word1.probe_time = voted.probe_tick;
            next.op_retire = 1'b1;
            next.op_retire_syn = 1'b0;
            next.op_retire_incarnation = voted.word0.incarnation;
            next.drop_restart = 1'b0;
            next.drop_pointer = voted.word1.head;
            next.drop_left = voted.word1.length;
            next.path = PATH_DROP;
          end
        end

        PATH_POOL_DATA, PATH_DROP_DATA: begin
          if (voted.delay != 2'd0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            source_single[10] = next_single;
            source_double[10] = next_double;
            source_memory[10] = MEMORY_NEXT;
            source_address[10] = voted.path == PATH_DROP_DATA ? voted.drop_pointer : voted.word1.head;
            source_syndrome[10] = 8'(next_syndrome);
            source_single[11] = pool_single;
            source_double[11] = pool_double;
            source_memory[11] = MEMORY_POOL;
            source_address[11] = source_address[10];
            source_syndrome[11] = 8'(pool_syndrome);
            next.entry = pool_entry;
            next.entry_next = next_data[DESC_W-1:0];
            if (pool_single || next_single) begin
              next.memory.pool_enable = pool_single;
              next.memory.pool_write = pool_single;
              next.memory.pool_correct = 1'b1;
              next.memory.pool_address = source_address[10];
              next.memory.next_enable = next_single;
              next.memory.next_write = next_single;
              next.memory.next_correct = 1'b1;
              next.memory.next_address = source_address[10];
              next.reread_drop = voted.path == PATH_DROP_DATA;
              next.path = PATH_REREAD;
            end else if (voted.path == PATH_DROP_DATA) begin
              next.path = PATH_DROP_RELEASE;
            end else begin
              next.path = PATH_ALLOC;
            end
          end
        end

        PATH_ALLOC: begin
          datapath.request_load = 1'b1;
          datapath.request.outstanding = 1'b1;
          datapath.request.incarnation = voted.word0.incarnation;
          datapath.request.syn = voted.word0.syn;
          datapath.request.words_minus_one = voted.entry.words_minus_one;
          datapath.request.slot = voted.entry.slot;
          datapath.request.seq = voted.word0.next_seq;
          datapath.request.dest = voted.op_dest;
          datapath.request.first_time = voted.entry.first_time;
          next.request_valid = 1'b1;
          next.word0.next_seq = voted.word0.next_seq + 1'b1;
          next.memory.next_enable = 1'b1;
          next.memory.next_write = 1'b1;
          next.memory.next_address = voted.word1.head;
          next.memory.next_value = voted.free_head;
          next.free_head = voted.word1.head;
          next.free_count = voted.free_count + 1'b1;
          next.word1.head = voted.entry_next;
          next.word1.length = voted.word1.length - 1'b1;
          next.path = PATH_FINISH;
        end

        PATH_DROP: begin
          if (voted.drop_left == '0) begin
            next.word1.head = '0;
            next.word1.tail = '0;
            next.word1.length = '0;
            if (voted.op_retire) next.path = PATH_RETIRE;
            else if (voted.op_hello) next.path = PATH_HELLO;
            else next.path = PATH_FINISH;
          end else begin
            next.memory.pool_enable = 1'b1;
            next.memory.pool_address = voted.drop_pointer;
            next.memory.next_enable = 1'b1;
            next.memory.next_address = voted.drop_pointer;
            next.delay = 2'd2;
            next.path = PATH_DROP_DATA;
          end
        end

        PATH_DROP_RELEASE: begin
          if (!voted.release_valid) begin
            datapath.release_load = 1'b1;
            datapath.release_slot = voted.entry.slot;
            next.release_valid = 1'b1;
            next.memory.next_enable = 1'b1;
            next.memory.next_write = 1'b1;
            next.memory.next_address = voted.drop_pointer;
            next.memory.next_value = voted.free_head;
            next.free_head = voted.drop_pointer;
            next.free_count = voted.free_count + 1'b1;
            next.drop_pointer = voted.entry_next;
            next.drop_left = voted.drop_left - 1'b1;
            if (voted.drop_restart) add[CNT_SLOTS_DROPPED_RESTART] = 6'd1;
            else add[CNT_SLOTS_DROPPED_DOWN] = 6'd1;
            next.path = PATH_DROP;
          end
        end

        // the retire follows every alloc of the session on the same request stream
        PATH_RETIRE: begin
          if (!voted.request_valid) begin
            datapath.request_load = 1'b1;
            datapath.request.outstanding = 1'b0;
            datapath.request.incarnation = voted.op_retire_incarnation;
            datapath.request.syn = voted.op_retire_syn;
            datapath.request.dest = voted.op_dest;
            next.request_valid = 1'b1;
            if (voted.op_hello) next.path = PATH_HELLO;
            else next.path = PATH_FINISH;
          end
        end

        // a hello answer carries the session as it is after this operation
        PATH_HELLO: begin
          if (!voted.hello_valid) begin
            datapath.hello_load = 1'b1;
            datapath.hello = voted.op_hello_fields;
            datapath.hello.incarnation = voted.word0.incarnation;
            datapath.hello.syn = unused_session;
            next.hello_valid = 1'b1;
            next.path = PATH_FINISH;
          end
        end

        PATH_FINISH: begin
          ready_after = voted.word0.link == LINK_UP && seq_before(voted.word0.next_seq, voted.word0.credit_limit);
          length_now = voted.word1.length;
          next.ready_count = voted.ready_count - (voted.old_ready ? voted.old_length : '0) + (ready_after ? length_now : '0);
          if (length_now != '0 && !ready_after && voted.word0.link == LINK_UP) begin
            if (!voted.word1.waiting) begin
              next.word1.waiting = 1'b1;
              next.word1.wait_start = voted.now;
            end
          end else begin
            next.word1.waiting = 1'b0;
          end
          if (ready_after && length_now != '0 && !voted.word1.in_ring) begin
            next.memory.ring_enable = 1'b1;
            next.memory.ring_write = 1'b1;
            next.memory.ring_address = voted.ring_tail[NODE_W-1:0];
            next.memory.ring_value = voted.op_dest;
            next.ring_tail = voted.ring_tail + 1'b1;
            next.word1.in_ring = 1'b1;
          end
          if (ready_after && length_now < COUNT_W'(LIST_CAP)) begin
            for (int link = 0; link < LINKS; link++)
              if (restricted_dest_voted[link] == voted.op_dest) restricted_next[link] = 1'b0;
          end
          next.memory.dest_enable = 1'b1;
          next.memory.dest_write = 1'b1;
          next.memory.dest_address = voted.op_dest;
          case (voted.op)
            OP_EVENT: next.event_full = 1'b0;
            OP_CREDIT: next.credit_full = 1'b0;
            OP_PAIR: next.pair_full = 1'b0;
            OP_CHECK: next.check_pending = 1'b0;
            default: ;
          endcase
          next.path = PATH_IDLE;
        end

        // a table word with a single error is written back corrected and the operation starts again,
        // a destination taken from the ring goes back to its tail
        PATH_CORRECT: begin
          next.memory.dest_enable = 1'b1;
          next.memory.dest_write = 1'b1;
          next.memory.dest_correct = 1'b1;
          next.memory.dest_address = voted.op_dest;
          if (voted.op == OP_ENQUEUE) begin
            next.memory.next_enable = 1'b1;
            next.memory.next_write = 1'b1;
            next.memory.next_correct = 1'b1;
            next.memory.next_address = voted.free_head;
          end
          if (voted.op == OP_SEND) begin
            next.memory.ring_enable = 1'b1;
            next.memory.ring_write = 1'b1;
            next.memory.ring_address = voted.ring_tail[NODE_W-1:0];
            next.memory.ring_value = voted.op_dest;
            next.ring_tail = voted.ring_tail + 1'b1;
          end
          next.path = PATH_IDLE;
        end

        PATH_REREAD: begin
          next.memory.pool_enable = 1'b1;
          next.memory.next_enable = 1'b1;
          next.memory.pool_address = voted.reread_drop ? voted.drop_pointer : voted.word1.head;
          next.memory.next_address = next.memory.pool_address;
          next.delay = 2'd2;
          if (voted.reread_drop) next.path = PATH_DROP_DATA;
          else next.path = PATH_POOL_DATA;
        end

        PATH_SCRUB_DATA: begin
          if (voted.delay != 2'd0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            source_single[10] = next_single;
            source_double[10] = next_double;
            source_memory[10] = MEMORY_NEXT;
            source_address[10] = voted.scrub_pointer;
            source_syndrome[10] = 8'(next_syndrome);
            source_single[11] = pool_single;
            source_double[11] = pool_double;
            source_memory[11] = MEMORY_POOL;
            source_address[11] = voted.scrub_pointer;
            source_syndrome[11] = 8'(pool_syndrome);
            source_single[7] = ring_single;
            source_double[7] = ring_double;
            source_memory[7] = MEMORY_RING;
            source_address[7] = DESC_W'(voted.scrub_pointer[NODE_W-1:0]);
            source_syndrome[7] = 8'(ring_syndrome);
            next.memory.pool_enable = pool_single;
            next.memory.pool_write = pool_single;
            next.memory.pool_correct = 1'b1;
            next.memory.pool_address = voted.scrub_pointer;
            next.memory.next_enable = next_single;
            next.memory.next_write = next_single;
            next.memory.next_correct = 1'b1;
            next.memory.next_address = voted.scrub_pointer;
            next.memory.ring_enable = ring_single;
            next.memory.ring_write = ring_single;
            next.memory.ring_correct = 1'b1;
            next.memory.ring_address = voted.scrub_pointer[NODE_W-1:0];
            next.scrub_pointer = voted.scrub_pointer + 1'b1;
            next.path = PATH_IDLE;
          end
        end

        default: next.path = PATH_IDLE;
      endcase

      // destination walk on the second port, the path re-reads what it finds
      if (voted.walk_timer != '0) next.walk_timer = voted.walk_timer - 1'b1;
      if (voted.walk_busy) begin
        if (voted.walk_delay != 2'd0) begin
          next.walk_delay = voted.walk_delay - 1'b1;
        end else begin
          next.walk_busy = 1'b0;
          if (!voted.walk_collide) begin
            expired = TIME_W'(voted.now - walk1.wait_start) >= TIME_W'(wait_limit);
            walk_interval = (probe_period[15:6] == '0 ? 17'd1 : 17'(probe_period[15:6])) << walk1.backoff;
            walk_probe_due = walk0.link != LINK_UP && voted.walk_address != own_node && voted.probe_pace == '0 &&
                             17'(TIME_W'(voted.probe_tick - walk1.probe_time)) >= (walk_interval > 17'd4095 ? 17'd4095 : walk_interval);
            if ((walk1.waiting && walk1.length != '0 && expired) || walk_probe_due || walk_error) begin
              next.check_pending = 1'b1;
              next.check_dest = voted.walk_address;
            end
            next.walk_pointer = voted.walk_pointer + 1'b1;
          end
        end
      end else if (voted.walk_timer == '0 && !voted.check_pending) begin
        next.memory.walk_enable = 1'b1;
        next.memory.walk_address = voted.walk_pointer;
        next.walk_address = voted.walk_pointer;
        next.walk_busy = 1'b1;
        next.walk_delay = 2'd2;
        next.walk_timer = 3'(WALK_INTERVAL - 1);
      end
      // a second-port read of the word that the path writes in the same clock is undefined
      if (next.memory.walk_enable)
        next.walk_collide = next.memory.dest_write && next.memory.dest_address == next.memory.walk_address;
    end

    // slot write buffer
    next.buffer_count = voted.buffer_count - 2'(drain) + 2'(loaded);
    if (drain) next.buffer_read = !voted.buffer_read;
    if (loaded) next.buffer_write = !voted.buffer_write;
    datapath.buffer_index = voted.buffer_write;
    datapath.buffer_read = voted.buffer_read;
    datapath.link = voted.link;
    datapath.address = {current_slot, current_fill[4:0]};
    datapath.chunk.event_number = voted.event_number;
    datapath.chunk.offset = 16'(voted.offset);
    datapath.chunk.length = chunk_bytes;
    datapath.chunk.link = voted.link;
    datapath.chunk.last = chunk_last;

    // stream readies follow the holding registers
    next.slot_ready = !voted.initialising && !next.slot_full;
    next.event_ready = !voted.initialising && !next.event_full;
    next.credit_ready = !voted.initialising && !next.credit_full;
    next.pair_ready = !voted.initialising && !next.pair_full;
    next.range_ready = !voted.initialising && !next.range_full;

    // link credit hold
    open_count = '0;
    level_sum = '0;
    for (int link = 0; link < LINKS; link++) begin
      open_count = open_count + 4'(open_valid_voted[link]);
      level_sum = level_sum + 13'(link_level[link]);
    end
    waiting_slots = (COUNT_W+2)'(voted.ready_count) + (COUNT_W+2)'(open_count) + (COUNT_W+2)'(level_sum[12:5]);
    next.hold = !enable || voted.initialising || waiting_slots > (COUNT_W+2)'(threshold);

    // upset report, the first source of this clock is logged and every source is counted
    disagree = state_all[0].pack != state_all[1].pack || state_all[0].pack != state_all[2].pack ||
               state_all[0].path != state_all[1].path || state_all[0].path != state_all[2].path ||
               state_all[0].free_head != state_all[1].free_head || state_all[0].free_head != state_all[2].free_head ||
               state_all[0].free_count != state_all[1].free_count || state_all[0].free_count != state_all[2].free_count ||
               state_all[0].ring_head != state_all[1].ring_head || state_all[0].ring_head != state_all[2].ring_head ||
               state_all[0].ring_tail != state_all[1].ring_tail || state_all[0].ring_tail != state_all[2].ring_tail ||
               state_all[0].ready_count != state_all[1].ready_count || state_all[0].ready_count != state_all[2].ready_count ||
               state_all[0].open_valid != state_all[1].open_valid || state_all[0].open_valid != state_all[2].open_valid;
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
    add[CNT_CORRECTED] = 6'($countones(source_single));
    add[CNT_UNCORRECTABLE] = 6'($countones(source_double));
    add[CNT_VOTER] = 6'(disagree);

    next.increment = add;

    // per-link fields back into the state
    next.open_valid = open_valid_next;
    next.open_slot = open_slot_next;
    next.open_fill = open_fill_next;
    next.open_dest = open_dest_next;
    next.open_time = open_time_next;
    next.open_fragments = open_fragments_next;
    next.seen = seen_next;
    next.head_time = head_time_next;
    next.unassigned = unassigned_next;
    next.unassigned_late = unassigned_late_next;
    next.unassigned_since = unassigned_since_next;
    next.restricted = restricted_next;
    next.restricted_dest = restricted_dest_next;
    next.restricted_cap = restricted_cap_next;
    next.cap_waiting = cap_waiting_next;
    next.fragment_ready = fragment_ready_next;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state <= '0;
      state.initialising <= 1'b1;
      state.hold <= 1'b1;
    end else begin
      state <= next;
    end
  end

  // own registers out
  assign fragment_ready = state.fragment_ready;
  assign free_slot_ready = state.slot_ready;
  assign event_ready = state.event_ready;
  assign credit_ready = state.credit_ready;
  assign pair_ready = state.pair_ready;
  assign assign_ready = state.range_ready;
  assign write_valid = state.buffer_count != 2'd0;
  assign request_valid = state.request_valid;
  assign hello_valid = state.hello_valid;
  assign incarnation_used = state.highest_incarnation;
  assign release_valid = state.release_valid;
  assign credit_hold = state.hold;
  assign busy = state.initialising;
  assign count_increment = state.increment;
  assign ready_slots = state.ready_count;
  assign upset = state.upset;

endmodule
