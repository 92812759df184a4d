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
  input  logic [2:0][4:0]               resend_limit,
  input  logic [2:0][NODE_W-1:0]        node_id,
  input  logic [2:0][15:0]              hello_period,
  input  logic [2:0][15:0]              quiet_time,
  input  logic [2:0][TIME_W-1:0]        time_gray,

  // stream valids and readies of the other side
  input  logic [LINKS-1:0][2:0]         fragment_valid,
  input  logic [LINKS-1:0][2:0][9:0]    fragment_level,
  input  logic [2:0]                    free_slot_valid,
  input  logic [2:0]                    event_valid,
  input  logic [2:0]                    credit_valid,
  input  logic [2:0]                    pair_valid,
  input  logic [2:0]                    assign_valid,
  input  logic [2:0]                    write_ready,
  input  logic [2:0]                    request_ready,
  input  logic [2:0]                    hello_ready,
  input  logic [2:0]                    release_ready,

  // codewords of the data path and the memories, checked here before any decision
  input  logic [BLOCK_CODE_W-1:0]       block_word,
  input  logic [71:0]                   word0_code,
  input  logic [71:0]                   word1_code,
  input  logic [EVENT_CODE_W-1:0]       event_word,
  input  logic [CREDIT_CODE_W-1:0]      credit_word,
  input  logic [PAIR_CODE_W-1:0]        pair_word,
  input  logic [BLOCKS_CODE_W-1:0]      range_word,
  input  logic [71:0]                   assign_range_word,
  input  logic [NODE_CODE_W-1:0]        assign_node_word,
  input  logic [1:0]                    pool_errors,
  input  logic [1:0]                    slot_errors,
  input  logic [NEXT_CODE_W-1:0]        next_read,
  input  logic [RING_CODE_W-1:0]        ring_read,
  input  logic [ASSIGN_CODE_W-1:0]      assign_read,
  input  logic [LINK_CODE_W-1:0]        link_a_read,
  input  logic [LINK_CODE_W-1:0]        link_b_read,
  input  logic [143:0]                  walk_read,
  input  logic                          walk_dirty,
  input  logic [15:0]                   syndrome_nonzero,
  input  logic [15:0]                   syndrome_column,
  input  logic [15:0]                   double_repaired,

  output datapath_t                     datapath,
  output word_changes_t                 changes,
  output memory_ports_t                 memory,
  output logic [LINKS-1:0]              fragment_ready,
  output logic                          free_slot_ready,
  output logic                          event_ready,
  output logic                          credit_ready,
  output logic                          pair_ready,
  output logic                          assign_ready,
  output logic                          write_valid,
  output logic                          request_valid,
  output logic                          hello_valid,
  output logic                          release_valid,
  output logic                          credit_hold,
  output logic                          busy,
  output logic [7:0]                    incarnation_used,
  output logic [COUNTERS-1:0][INCREMENT_W-1:0] count_increment,
  output logic [COUNT_W-1:0]            ready_slots,
  output upset_report_t                 upset
);

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  // a pair in SYNC under a new session, with nothing sent and one window of credit
  function automatic word0_update_t sync_pair(logic [7:0] session);
    word0_update_t update;
    update = '0;
    update.clear = 1'b1;
    update.link_set = 1'b1;
    update.link = LINK_SYNC;
    update.syn_set = 1'b1;
    update.syn = 1'b1;
    update.incarnation_set = 1'b1;
    update.incarnation = session;
    update.credit_window = 1'b1;
    return update;
  endfunction

  // free descriptor thresholds, kept as flags so that no decision waits for a comparison of the count
  function automatic pool_flags_t pool_flags(logic [COUNT_W-1:0] count);
    pool_flags_t flags;
    flags.some = count != '0;
    flags.guard = count >= COUNT_W'(POOL_GUARD);
    flags.above_reserve = count > COUNT_W'(POOL_RESERVE);
    flags.above_cap = count > COUNT_W'(POOL_CAP_FREE);
    return flags;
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
  localparam int CONFIG_W = 1 + 8 + 8 + 8 + 11 + 5 + NODE_W + 16;
  logic [2:0][CONFIG_W-1:0] config_all;
  logic [CONFIG_W-1:0]      config_voted;
  logic                     enable;
  logic [7:0]               own_incarnation, flush, threshold;
  logic [10:0]              wait_limit;
  logic [4:0]               resends_limit;
  logic [NODE_W-1:0]        own_node;
  logic [15:0]              probe_period;

  for (genvar i = 0; i < 3; i++) begin : config_copy
    assign config_all[i] = {traffic_enable[i], incarnation[i], flush_time[i], slot_threshold[i],
                            credit_wait[i], resend_limit[i], node_id[i], hello_period[i]};
  end

  tmr_vote #(.WIDTH(CONFIG_W)) config_vote (
    .a(config_all[0]),
    .b(config_all[1]),
    .c(config_all[2]),
    .y(config_voted)
  );

  assign {enable, own_incarnation, flush, threshold, wait_limit, resends_limit, own_node,
          probe_period} = config_voted;

  logic [15:0] quiet_limit;

  tmr_vote #(.WIDTH(16)) quiet_vote (
    .a(quiet_time[0]),
    .b(quiet_time[1]),
    .c(quiet_time[2]),
    .y(quiet_limit)
  );

  // time base, each copy synchronizes all three gray counts
  logic [2:0][TIME_W-1:0] time_sync;
  logic [TIME_W-1:0]      time_voted, now;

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

  // Every column of the codes has odd weight, so a single error makes the parity of the whole word odd,
  // and a copy decides on the stored bits of a word only when its parity is even. The syndromes are
  // registered once in the data path and name double errors a clock later.
  logic [15:0] double_error;
  assign double_error = syndrome_nonzero & ~syndrome_column;

  logic word0_single, word1_single, block_dirty, range_single, credit_single, credit_double;
  logic request_single, request_double;
  logic pair_single, pair_double, event_single, event_double, assign_single, assign_double;
  logic next_single, ring_single, link_a_single, link_b_single;
  logic pool_single, pool_double, word_single;

  assign word0_single = ^word0_code;
  assign word1_single = ^word1_code;
  assign block_dirty = ^block_word;
  assign range_single = ^range_word;
  assign request_single = ^assign_range_word || ^assign_node_word;
  assign request_double = double_error[3] || double_error[11];
  assign credit_single = ^credit_word;
  assign pair_single = ^pair_word;
  assign event_single = ^event_word;
  assign assign_single = ^assign_read;
  assign next_single = ^next_read;
  assign ring_single = ^ring_read;
  assign link_a_single = ^link_a_read;
  assign link_b_single = ^link_b_read;
  assign event_double = double_error[0];
  assign credit_double = double_error[1];
  assign pair_double = double_error[2];
  assign assign_double = double_error[12];
  // the pool word is checked once in the data path, a clock after the read data
  assign pool_single = pool_errors[0];
  assign pool_double = pool_errors[1];
  assign word_single = word0_single || word1_single;

  // stored fields
  dest_word0_t   word0, walk0;
  dest_word1_t   word1, walk1;
  assign_entry_t assign_entry;
  range_blocks_t blocks;
  fragment_block_t fragment;
  logic [15:0]   event_fields;
  logic [45:0]   credit_fields;
  logic [35:0]   pair_fields;
  logic [14:0]   link_a_data, link_b_data;

  assign word0 = dest_word0_t'(word0_code[63:0]);
  assign word1 = dest_word1_t'(word1_code[63:0]);
  assign walk0 = dest_word0_t'(walk_read[63:0]);
  assign walk1 = dest_word1_t'(walk_read[135:72]);
  assign assign_entry = assign_entry_t'(assign_read[35:0]);
  assign blocks = range_blocks_t'(range_word[31:0]);
  assign fragment = fragment_block_t'(block_word[45:0]);
  assign event_fields = event_word[15:0];
  assign credit_fields = credit_word[45:0];
  assign pair_fields = pair_word[35:0];
  assign link_a_data = link_a_read[14:0];
  assign link_b_data = link_b_read[14:0];

  // fields that only spare bits fill, and bits that the data path uses instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fields;
  assign unused_fields = ^{walk0.resends, walk0.syn, walk0.incarnation, walk0.credit_limit, walk0.next_seq,
                           walk1.restricting, walk1.head, walk1.tail, walk1.in_ring, fragment.spare, word0.syn,
                           next_read[17:11], ring_read[17:10], event_fields[15:13], credit_fields[45:42],
                           pair_fields[35:34], pair_fields[17:10], assign_entry.spare, blocks.spare, blocks.tag,
                           walk_read[143:136], walk_read[71:64],
                           link_a_data[14:11], link_b_data[14:12], probe_period[5:0], block_word[52:46],
                           word0_code[71:64], word1_code[71:64], assign_read[42:36], range_word[38:32],
                           credit_word[52:46], pair_word[42:36], event_word[21:16],
                           double_repaired[15:12], double_repaired[10:8], double_repaired[5:4]};
  /* verilator lint_on UNUSEDSIGNAL */

  // upset sources of this clock
  localparam int SOURCES = 16;
  logic [SOURCES-1:0]             source_single, source_double, source_use;
  logic [SOURCES-1:0]             registered_single, registered_double;

  typedef struct packed {
    logic              valid;
    logic              direct;
    logic              double_error;
    logic [3:0]        source;
    logic              disagree;
    logic [SOURCES-1:0] used;
    logic [SOURCES-1:0] singles;
    logic [SOURCES-1:0] doubles;
  } report_t;

  report_t report, report_next;
  logic [SOURCES-1:0] report_used;
  logic [3:0]         completed_source;
  assign report_used = report.used;
  logic [DESC_W-1:0]              descriptor_pointer;

  // registered outputs, recomputed every clock from the voted state
  memory_ports_t                       memory_next;
  word_changes_t                       changes_next;
  logic                                changes_pending, finish_pending;
  logic                                fragment_ready_next;
  logic                                hold_next;
  upset_report_t                       upset_next;
  logic [COUNTERS-1:0][INCREMENT_W-1:0] add;

  // per-link fields, read by index from the vote
  logic [LINKS-1:0]       open_valid_voted, unassigned_voted, unassigned_late_voted, restricted_voted, restricted_cap_voted, cap_waiting_voted;
  assign open_valid_voted = voted.open_valid;
  assign unassigned_voted = voted.unassigned;
  assign unassigned_late_voted = voted.unassigned_late;
  assign restricted_voted = voted.restricted;
  assign restricted_cap_voted = voted.restricted_cap;
  assign cap_waiting_voted = voted.cap_waiting;

  // per-link fields, written by index and put back into the next state
  logic [LINKS-1:0]       open_valid_next, unassigned_next, unassigned_late_next, restricted_next, restricted_cap_next, cap_waiting_next, clear_seen_next;

  // outputs as they are before the path decides, restored when the path stalls
  pkt_state_t             held_next;
  memory_ports_t          held_memory;
  word_changes_t          held_changes;
  logic [COUNTERS-1:0][INCREMENT_W-1:0] held_add;
  logic [LINKS-1:0]       held_open_valid, held_restricted, held_restricted_cap, held_clear_seen;

  // Addresses and values that count only with their enable or flag. A stall puts back the enables and flags of the
  // pool, next and ring ports and of the word changes, and leaves these as the path set them.
  function automatic memory_ports_t port_value_mask();
    memory_ports_t mask;
    mask = '0;
    mask.pool_address = '1;
    mask.pool_words = '1;
    mask.pool_dest = '1;
    mask.next_address = '1;
    mask.next_value = '1;
    mask.ring_address = '1;
    mask.ring_value = '1;
    return mask;
  endfunction

  function automatic word0_update_t word0_value_mask();
    word0_update_t mask;
    mask = '0;
    mask.incarnation = '1;
    mask.syn = 1'b1;
    mask.link = '1;
    return mask;
  endfunction

  function automatic word1_update_t word1_value_mask();
    word1_update_t mask;
    mask = '0;
    mask.head = '1;
    mask.tail = '1;
    mask.in_ring = 1'b1;
    mask.waiting = 1'b1;
    mask.restricting = 1'b1;
    return mask;
  endfunction

  localparam memory_ports_t PORT_VALUES = port_value_mask();
  localparam word0_update_t WORD0_VALUES = word0_value_mask();
  localparam word1_update_t WORD1_VALUES = word1_value_mask();
  localparam word_changes_t CHANGE_VALUES = {WORD0_VALUES, WORD1_VALUES, {2 * TIME_W{1'b1}}};

  // thresholds of the count after a descriptor is taken or returned
  pool_flags_t            pool_less, pool_more;
  assign pool_less = pool_flags(voted.free_count - 1'b1);
  assign pool_more = pool_flags(voted.free_count + 1'b1);

  // combinational helpers
  logic                   drain, request_taken, hello_taken, release_taken, take, disagree;
  logic [2:0]             pick;
  logic                   picked;
  logic [LINKS-1:0]       eligible;
  logic [5:0]             room;
  logic [4:0]             chunk_words;
  logic                   chunk_last;
  logic                   chunk_start, loaded, send_ok, table_request, ready_now, ready_after;
  // The stall is kept as a net of its own, so that synthesis leaves it the last choice of every bit that a waiting
  // decision changes and does not fold the parity checks into the decisions.
  (* keep *) logic        stall;
  logic [COUNT_W-1:0]     length_now;
  logic [3:0]             open_count;
  logic [12:0]            level_sum;
  logic [COUNT_W+1:0]     waiting_slots;
  logic [1:0]             needs_after_header;
  logic [9:0]             needs_after;
  logic [TIME_W-1:0]      age;
  logic                   expired, probe_due, walk_probe_due, declare_down, restart;
  logic [16:0]            probe_interval, walk_interval;
  logic [7:0]             new_incarnation, pair_incarnation;
  logic                   pair_restart;
  hello_choice_t          hello_choice;
  logic                   port_b_path, scan_current;
  logic [2:0]             scan_field, scan_link;
  logic [2:0]             fetch_field, fetch_link;
  logic [5:0]             scan_next;
  logic                   ahead_done, take_ahead;
  logic                   ring_some_path, ring_some_held, walk_hit_path, walk_hit_held, scan_read;

  always @* begin
    next = voted;
    open_valid_next = voted.open_valid;
    unassigned_next = voted.unassigned;
    unassigned_late_next = voted.unassigned_late;
    restricted_next = voted.restricted;
    restricted_cap_next = voted.restricted_cap;
    cap_waiting_next = voted.cap_waiting;
    clear_seen_next = voted.clear_seen;
    datapath = '0;
    memory_next = '0;
    changes_next = '0;
    fragment_ready_next = 1'b0;
    upset_next = '0;
    add = '0;
    source_single = '0;
    source_double = '0;
    source_use = '0;
    registered_single = '0;
    registered_double = '0;
    descriptor_pointer = '0;
    chunk_start = 1'b0;
    loaded = 1'b0;
    take = 1'b0;
    room = '0;
    chunk_words = '0;
    chunk_last = 1'b0;
    pick = '0;
    picked = 1'b0;
    eligible = '0;
    send_ok = 1'b0;
    table_request = 1'b0;
    ready_now = 1'b0;
    ready_after = 1'b0;
    stall = 1'b0;
    length_now = '0;
    needs_after_header = '0;
    needs_after = '0;
    age = '0;
    expired = 1'b0;
    probe_due = 1'b0;
    walk_probe_due = 1'b0;
    declare_down = 1'b0;
    restart = 1'b0;
    probe_interval = '0;
    walk_interval = '0;
    new_incarnation = '0;
    pair_incarnation = '0;
    pair_restart = 1'b0;
    hello_choice = '0;
    port_b_path = 1'b0;
    scan_current = 1'b0;
    scan_field = '0;
    scan_link = '0;
    fetch_field = '0;
    fetch_link = '0;
    scan_next = '0;
    ahead_done = 1'b0;
    take_ahead = 1'b0;
    ring_some_path = voted.ring_head != voted.ring_tail;
    ring_some_held = ring_some_path;
    walk_hit_path = 1'b0;
    walk_hit_held = 1'b0;
    scan_read = 1'b0;

    changes_next.now = now;
    changes_next.probe_tick = voted.probe_tick;

    // Quiet time after a reset, counted as the filter counts it. Its end fixes the incarnation of every pair
    // at one past INCARNATION as it is then, so a value written during the quiet time is the one used.
    next.quiet_phase = now[0];
    if (voted.quiet) begin
      if (now[0] != voted.quiet_phase) next.quiet_count = voted.quiet_count + 1'b1;
      if (voted.quiet_count > {1'b0, quiet_limit}) begin
        next.quiet = 1'b0;
        next.taking = 1'b1;
        next.take_pointer = '0;
        next.highest_incarnation = raise_past(own_incarnation, own_incarnation);
      end
    end

    // outputs taken by their consumers
    drain = voted.buffer_count != 2'd0 && majority(write_ready);
    request_taken = voted.request_valid && majority(request_ready);
    hello_taken = voted.hello_valid && majority(hello_ready);
    release_taken = voted.release_valid && majority(release_ready);
    if (request_taken) next.request_valid = 1'b0;
    if (hello_taken) next.hello_valid = 1'b0;
    if (release_taken) next.release_valid = 1'b0;

    // self-correcting registers of the data path show a single error for one clock
    source_single[6] = word0_single;
    source_use[6] = word0_single;
    source_single[7] = word1_single;
    source_use[7] = word1_single;
    source_single[0] = event_single;
    source_use[0] = event_single;
    source_single[1] = credit_single;
    source_use[1] = credit_single;
    source_single[2] = pair_single;
    source_use[2] = pair_single;
    source_single[3] = ^assign_range_word;
    source_use[3] = ^assign_range_word;
    source_single[11] = ^assign_node_word;
    source_use[11] = ^assign_node_word;
    source_single[15] = slot_errors[0];
    source_double[15] = slot_errors[1];

    // table initialisation walk
    if (voted.initialising) begin
      memory_next.pool_enable = 1'b1;
      memory_next.pool_write = 1'b1;
      memory_next.pool_clear = 1'b1;
      memory_next.pool_address = voted.scrub_pointer[DESC_W-1:0];
      memory_next.next_enable = 1'b1;
      memory_next.next_write = 1'b1;
      memory_next.next_address = voted.scrub_pointer[DESC_W-1:0];
      memory_next.next_value = voted.scrub_pointer[DESC_W-1:0] + 1'b1;
      // the working words hold the first entry two clocks after the walk starts
      if (voted.scrub_pointer >= DESC_W'(2) && voted.scrub_pointer < DESC_W'(nic_pkg::NUM_NODES + 2)) begin
        memory_next.dest_enable = 1'b1;
        memory_next.dest_write = 1'b1;
        memory_next.dest_address = NODE_W'(voted.scrub_pointer - DESC_W'(2));
      end
      if (!voted.scrub_pointer[DESC_W-1]) begin
        memory_next.ring_enable = 1'b1;
        memory_next.ring_write = 1'b1;
        memory_next.ring_address = voted.scrub_pointer[NODE_W-1:0];
        memory_next.assign_enable = 1'b1;
        memory_next.assign_write = 1'b1;
        memory_next.assign_clear = 1'b1;
        memory_next.assign_address = voted.scrub_pointer[NODE_W-1:0];
      end
      if (voted.scrub_pointer < DESC_W'(64)) begin
        memory_next.link_a_enable = 1'b1;
        memory_next.link_a_write = 1'b1;
        memory_next.link_a_source = LINK_A_VALUE;
        memory_next.link_a_address = voted.scrub_pointer[5:0];
      end
      // every pair starts in SYNC, and takes its incarnation when the quiet time ends
      changes_next.word0 = sync_pair('0);
      changes_next.word1.clear = 1'b1;
      next.probe_tick = {TIME_W{1'b1}};
      next.scrub_pointer = voted.scrub_pointer + 1'b1;
      next.fetch = 3'd7;
      if (voted.scrub_pointer == DESC_W'(nic_pkg::DESC_POOL - 1)) begin
        next.initialising = 1'b0;
        next.free_head = '0;
        next.free_count = COUNT_W'(nic_pkg::DESC_POOL);
        next.pool = pool_flags(COUNT_W'(nic_pkg::DESC_POOL));
      end
    end else begin

      // stream inputs are taken into the holding registers of the data path
      if (voted.slot_ready && majority(free_slot_valid)) begin
        datapath.slot_take = 1'b1;
        next.slot_full = 1'b1;
      end
      if (voted.event_ready && majority(event_valid)) begin
        datapath.event_take = 1'b1;
        next.event_full = 1'b1;
      end
      if (voted.credit_ready && majority(credit_valid)) begin
        datapath.credit_take = 1'b1;
        next.credit_full = 1'b1;
      end
      if (voted.pair_ready && majority(pair_valid)) begin
        datapath.pair_take = 1'b1;
        next.pair_full = 1'b1;
      end
      // a held word is used two clocks after it was taken, once its syndrome is registered
      next.event_settled = voted.event_full && !voted.event_ready;
      next.credit_settled = voted.credit_full && !voted.credit_ready;
      next.pair_settled = voted.pair_full && !voted.pair_ready;
      if (voted.range_ready && majority(assign_valid)) begin
        datapath.range_take = 1'b1;
        next.range_stage = 3'd1;
      end

      // An ASSIGN range settles for a clock so that its syndrome is registered, is reduced to its whole
      // blocks in the data path from the checked words, and is then written one block a clock.
      if (voted.range_stage == 3'd1) next.range_stage = 3'd2;
      if (voted.range_stage == 3'd2) begin
        // a word whose parity the data path repaired was reported in its first clock
        source_use[3] = request_double && !double_repaired[3];
        source_use[11] = request_double && !double_repaired[11];
        if (request_double) begin
          next.range_stage = 3'd0;
        end else if (!request_single) begin
          datapath.range_reduce = 1'b1;
          next.range_stage = 3'd3;
        end
      end
      if (voted.range_stage == 3'd3) begin
        if (range_single) begin
          next.range_stage = 3'd2;
        end else begin
          add[CNT_ASSIGN_PARTIAL] = INCREMENT_W'(blocks.partial);
          next.range_index = blocks.first;
          next.range_left = blocks.count;
          next.range_wrapped = 1'b0;
          next.range_stage = blocks.valid ? 3'd4 : 3'd0;
        end
      end

      // assignment table read data
      if (voted.assign_reading) begin
        if (voted.assign_delay != 2'd0) begin
          next.assign_delay = voted.assign_delay - 1'b1;
        end else begin
          next.assign_reading = 1'b0;
          source_single[12] = assign_single;
          source_use[12] = 1'b1;
          // a corrected word is written back at once, and a lookup that met it is read again
          if (assign_single && !voted.assign_cancel) begin
            next.assign_writeback = 1'b1;
          end
          if (!voted.assign_scrubbing && !assign_single && !block_dirty) begin
            next.lookup_done = 1'b1;
            next.lookup_match = !assign_double && assign_entry.valid && assign_entry.block_tag == fragment.block[31:10];
            next.dest = assign_entry.node;
          end
        end
      end

      // assignment table port, one access a clock
      if (voted.assign_scrub_timer != 9'h1FF) next.assign_scrub_timer = voted.assign_scrub_timer + 1'b1;
      if (voted.assign_writeback) begin
        memory_next.assign_enable = 1'b1;
        memory_next.assign_write = 1'b1;
        memory_next.assign_address = voted.assign_read_address;
        memory_next.assign_correct = 1'b1;
        next.assign_writeback = 1'b0;
      end else if (voted.range_stage == 3'd4 && range_single) begin
        // a reduced range with an error is reduced again before the next block is written
        datapath.range_reduce = 1'b1;
      end else if (voted.range_stage == 3'd4) begin
        datapath.entry_load = 1'b1;
        memory_next.assign_enable = 1'b1;
        memory_next.assign_write = 1'b1;
        memory_next.assign_address = voted.range_index;
        next.range_index = voted.range_index + 1'b1;
        if (voted.range_index == '1) next.range_wrapped = 1'b1;
        next.range_left = voted.range_left - 1'b1;
        if (voted.range_left == 11'd1) next.range_stage = 3'd0;
        if (voted.assign_reading && voted.assign_read_address == voted.range_index) next.assign_cancel = 1'b1;
      end else if ((voted.pack == PACK_LOOKUP || voted.ahead == AHEAD_LOOKUP) && !block_dirty && !voted.assign_reading &&
                   !voted.lookup_done) begin
        memory_next.assign_enable = 1'b1;
        memory_next.assign_address = fragment.block[NODE_W-1:0];
        next.assign_reading = 1'b1;
        next.assign_delay = 2'd3;
        next.assign_scrubbing = 1'b0;
        next.assign_cancel = 1'b0;
        next.assign_read_address = fragment.block[NODE_W-1:0];
      end else if (voted.assign_scrub_timer == 9'h1FF && !voted.assign_reading) begin
        memory_next.assign_enable = 1'b1;
        memory_next.assign_address = voted.assign_scrub_pointer;
        next.assign_reading = 1'b1;
        next.assign_delay = 2'd3;
        next.assign_scrubbing = 1'b1;
        next.assign_cancel = 1'b0;
        next.assign_read_address = voted.assign_scrub_pointer;
        next.assign_scrub_pointer = voted.assign_scrub_pointer + 1'b1;
        next.assign_scrub_timer = '0;
      end

      // fields of the picked link, read on port A of the link table while the header is decoded
      if (voted.fetch != 3'd7) next.fetch = voted.fetch + 1'b1;
      fetch_link = voted.ahead != AHEAD_NONE ? voted.ahead_link : voted.link;
      if ((voted.pack == PACK_LOAD || voted.pack == PACK_DECODE || voted.pack == PACK_LOOKUP ||
           voted.ahead != AHEAD_NONE) && voted.fetch < 3'd4) begin
        case (voted.fetch)
          3'd0: fetch_field = FIELD_DEST;
          3'd1: fetch_field = FIELD_COUNT;
          3'd2: fetch_field = FIELD_RESTRICT;
          default: fetch_field = FIELD_SLOT;
        endcase
        memory_next.link_a_enable = 1'b1;
        memory_next.link_a_address = {fetch_field, fetch_link};
      end
      if ((voted.pack == PACK_LOOKUP || voted.ahead != AHEAD_NONE) && voted.fetch >= 3'd3 && voted.fetch != 3'd7) begin
        source_single[13] = link_a_single;
        source_use[13] = 1'b1;
        if (link_a_single) begin
          // write the corrected field back and pick again
          memory_next.link_a_enable = 1'b1;
          memory_next.link_a_write = 1'b1;
          memory_next.link_a_source = LINK_A_CORRECT;
          case (voted.fetch)
            3'd3: memory_next.link_a_address = {FIELD_DEST, fetch_link};
            3'd4: memory_next.link_a_address = {FIELD_COUNT, fetch_link};
            3'd5: memory_next.link_a_address = {FIELD_RESTRICT, fetch_link};
            default: memory_next.link_a_address = {FIELD_SLOT, fetch_link};
          endcase
          next.fetch = 3'd7;
          if (voted.ahead != AHEAD_NONE) next.ahead = AHEAD_NONE;
          else next.pack = PACK_IDLE;
          if (voted.assign_reading) next.assign_scrubbing = 1'b1;
        end else if (voted.ahead != AHEAD_NONE) begin
          // the fill and count of the current slot are still in use, the other fields are not
          case (voted.fetch)
            3'd3: next.open_dest = link_a_data[NODE_W-1:0];
            3'd4: {next.ahead_fragments, next.ahead_fill} = link_a_data[10:0];
            3'd5: next.restricted_dest = link_a_data[NODE_W-1:0];
            default: datapath.slot_fetch_ahead = 1'b1;
          endcase
        end else begin
          case (voted.fetch)
            3'd3: next.open_dest = link_a_data[NODE_W-1:0];
            3'd4: {next.fragments, next.fill} = link_a_data[10:0];
            3'd5: next.restricted_dest = link_a_data[NODE_W-1:0];
            default: datapath.slot_fetch = 1'b1;
          endcase
        end
      end

      // packer
      chunk_last = voted.plan_last;
      chunk_words = voted.plan_words;
      take = voted.fragment_ready && link_valid[voted.link];

      // next link in round-robin order, the link that ends its fragment now waits for the next round
      for (int link = 0; link < LINKS; link++)
        eligible[link] = link_valid[link] &&
                         !(voted.enqueue_pending && voted.enqueue_link == 3'(link)) &&
                         !(voted.flush_pending && voted.flush_target == 3'(link)) &&
                         !((voted.pack == PACK_END || voted.pack == PACK_PAYLOAD) && voted.link == 3'(link));
      for (int step = 1; step <= LINKS; step++) begin
        if (!picked && eligible[3'(voted.link + 3'(step))]) begin
          picked = 1'b1;
          pick = 3'(voted.link + 3'(step));
        end
      end

      // the header word leaves the fragment FIFO while the chunk header is built
      if (take && voted.header_pending && (voted.pack == PACK_CLOSE || voted.pack == PACK_CHUNK || voted.pack == PACK_OPEN))
        next.header_pending = 1'b0;

      // Lookahead. Once the last chunk of a fragment is under way, the next link's header is loaded and
      // reduced, its block looked up and its link fields read. The fetch must issue its four reads before
      // PACK_END writes port A, so it starts only with five or more words of the chunk to go.
      case (voted.ahead)
        AHEAD_NONE: begin
          if (voted.pack == PACK_PAYLOAD && voted.chunk_last && !voted.header_pending && voted.chunk_left >= 5'd5 &&
              picked) begin
            next.ahead = AHEAD_LOAD;
            next.ahead_link = pick;
            next.fetch = '0;
          end
        end
        AHEAD_LOAD: begin
          datapath.head_load = 1'b1;
          if (voted.flush_pending && voted.flush_target == voted.ahead_link) begin
            next.ahead = AHEAD_NONE;
            next.fetch = 3'd7;
          end else begin
            next.ahead = AHEAD_DECODE;
          end
        end
        AHEAD_DECODE: begin
          datapath.block_load = 1'b1;
          next.lookup_done = 1'b0;
          next.ahead = AHEAD_LOOKUP;
        end
        default: begin
          if (block_dirty) datapath.block_load = 1'b1;
          ahead_done = voted.lookup_done && voted.fetch == 3'd7 && !block_dirty;
        end
      endcase

      case (voted.pack)
        PACK_IDLE: begin
          if (picked) begin
            next.link = pick;
            next.fetch = '0;
            next.pack = PACK_LOAD;
          end
        end

        PACK_LOAD: begin
          datapath.head_load = 1'b1;
          if (voted.flush_pending && voted.flush_target == voted.link) next.pack = PACK_IDLE;
          else next.pack = PACK_DECODE;
        end

        // the header is reduced in the data path to its length and block, from the corrected word
        PACK_DECODE: begin
          datapath.block_load = 1'b1;
          next.header_pending = 1'b1;
          next.lookup_done = 1'b0;
          next.step = 2'd0;
          next.pack = PACK_LOOKUP;
        end

        // a reduced header with an error is reduced again
        PACK_LOOKUP: if (!(voted.fetch >= 3'd3 && voted.fetch != 3'd7 && link_a_single)) begin
          if (block_dirty) begin
            datapath.block_load = 1'b1;
          end else if (voted.step == 2'd0) begin
            source_single[4] = fragment.single_error;
            source_double[4] = fragment.double_error;
            next.words_left = 9'((fragment.length + 11'd7) >> 3);
            next.tail = fragment.length[2:0];
            next.chunk_offset = '0;
            next.step = 2'd1;
          end
          if (voted.lookup_done && voted.fetch == 3'd7 && voted.step == 2'd1) begin
            next.lookup_done = 1'b0;
            if (voted.lookup_match) begin
              unassigned_next[voted.link] = 1'b0;
              if (!voted.pool.guard ||
                  (restricted_voted[voted.link] && voted.restricted_dest == voted.dest &&
                   !(restricted_cap_voted[voted.link] ? voted.pool.above_cap : voted.pool.above_reserve))) begin
                if (!cap_waiting_voted[voted.link]) add[CNT_CAP_WAITS] = INCREMENT_W'(1);
                cap_waiting_next[voted.link] = 1'b1;
                next.pack = PACK_IDLE;
              end else begin
                cap_waiting_next[voted.link] = 1'b0;
                fragment_ready_next = 1'b1;
                next.step = 2'd0;
                if (open_valid_voted[voted.link] &&
                    (voted.open_dest != voted.dest ||
                     (voted.words_left <= 9'd31 && 9'(voted.fill) + voted.words_left + 9'd1 > 9'd32)))
                  next.pack = PACK_CLOSE;
                else if (!open_valid_voted[voted.link] && voted.slot_full)
                  next.pack = PACK_OPEN;
                else
                  next.pack = PACK_CHUNK;
              end
            end else if (!unassigned_voted[voted.link]) begin
              unassigned_next[voted.link] = 1'b1;
              unassigned_late_next[voted.link] = 1'b0;
              memory_next.link_a_enable = 1'b1;
              memory_next.link_a_write = 1'b1;
              memory_next.link_a_source = LINK_A_VALUE;
              memory_next.link_a_address = {FIELD_WAIT, voted.link};
              memory_next.link_a_value = 15'(now);
              next.pack = PACK_IDLE;
            end else if (unassigned_late_voted[voted.link]) begin
              add[CNT_FRAGMENTS_UNASSIGNED] = INCREMENT_W'(1);
              unassigned_next[voted.link] = 1'b0;
              unassigned_late_next[voted.link] = 1'b0;
              fragment_ready_next = 1'b1;
              next.pack = PACK_DISCARD;
            end else begin
              next.pack = PACK_IDLE;
            end
          end
        end

        // the path reads the fill and fragment count of the slot from the link table
        PACK_CLOSE: begin
          if (!voted.enqueue_pending) begin
            memory_next.link_a_enable = 1'b1;
            memory_next.link_a_write = 1'b1;
            memory_next.link_a_source = LINK_A_VALUE;
            memory_next.link_a_address = {FIELD_COUNT, voted.link};
            memory_next.link_a_value = 15'({voted.fragments, voted.fill});
            next.enqueue_pending = 1'b1;
            next.enqueue_link = voted.link;
            next.pack = PACK_CLOSE_WAIT;
          end
        end

        PACK_CLOSE_WAIT: begin
          if (!open_valid_voted[voted.link]) begin
            next.step = 2'd0;
            if (voted.slot_full) next.pack = PACK_OPEN;
            else next.pack = PACK_CHUNK;
          end
        end

        PACK_CHUNK: begin
          if (!open_valid_voted[voted.link]) begin
            if (voted.slot_full) begin
              next.step = 2'd0;
              next.pack = PACK_OPEN;
            end
          end else begin
            chunk_start = 1'b1;
          end
        end

        // a new slot takes the arrival time of the fragment at its link, the slot number and the destination
        PACK_OPEN: begin
          case (voted.step)
            2'd0: begin
              memory_next.link_a_enable = 1'b1;
              memory_next.link_a_write = 1'b1;
              memory_next.link_a_source = LINK_A_ARRIVAL;
              memory_next.link_a_address = {FIELD_TIME, voted.link};
              next.fill = '0;
              next.step = 2'd1;
            end
            2'd1: begin
              memory_next.link_a_enable = 1'b1;
              memory_next.link_a_write = 1'b1;
              memory_next.link_a_source = LINK_A_SLOT;
              memory_next.link_a_address = {FIELD_SLOT, voted.link};
              datapath.slot_open = 1'b1;
              next.slot_full = 1'b0;
              next.step = 2'd2;
            end
            default: begin
              memory_next.link_a_enable = 1'b1;
              memory_next.link_a_write = 1'b1;
              memory_next.link_a_source = LINK_A_VALUE;
              memory_next.link_a_address = {FIELD_DEST, voted.link};
              memory_next.link_a_value = 15'(voted.dest);
              open_valid_next[voted.link] = 1'b1;
              next.open_dest = voted.dest;
              next.fragments = '0;
              next.pack = PACK_CHUNK;
              chunk_start = 1'b1;
            end
          endcase
        end

        PACK_PAYLOAD: begin
          if (take) begin
            if (voted.header_pending) begin
              next.header_pending = 1'b0;
            end else begin
              datapath.buffer_load = 1'b1;
              loaded = 1'b1;
              next.fill = voted.fill + 1'b1;
              next.chunk_left = voted.chunk_left - 1'b1;
              next.words_left = voted.words_left - 1'b1;
            end
          end
          // the chunk ends with its last payload word, the header pop comes first
          if (take && !voted.header_pending && voted.chunk_left == 5'd1) begin
            if (voted.chunk_last) next.fragments = voted.fragments + 1'b1;
            next.pack = PACK_END;
          end else begin
            case (voted.buffer_count)
              2'd0: fragment_ready_next = 1'b1;
              2'd1: fragment_ready_next = drain || !loaded;
              default: fragment_ready_next = drain && !loaded;
            endcase
          end
        end

        // a full slot is closed, and the next fragment is picked in the same clock
        PACK_END: begin
          memory_next.link_a_enable = 1'b1;
          memory_next.link_a_write = 1'b1;
          memory_next.link_a_source = LINK_A_VALUE;
          memory_next.link_a_address = {FIELD_COUNT, voted.link};
          memory_next.link_a_value = 15'({voted.fragments, voted.fill});
          if (!(voted.enqueue_pending && (voted.words_left != 9'd0 || voted.fill >= 6'd31))) begin
            if (voted.words_left != 9'd0 || voted.fill >= 6'd31) begin
              next.enqueue_pending = 1'b1;
              next.enqueue_link = voted.link;
            end
            if (voted.words_left != 9'd0) begin
              next.pack = PACK_CLOSE_WAIT;
            end else if (voted.ahead != AHEAD_NONE) begin
              take_ahead = ahead_done;
              if (!ahead_done) next.pack = PACK_AHEAD;
            end else if (picked) begin
              next.link = pick;
              next.fetch = '0;
              next.pack = PACK_LOAD;
            end else begin
              next.pack = PACK_IDLE;
            end
          end
        end

        PACK_AHEAD: begin
          take_ahead = ahead_done;
          if (voted.ahead == AHEAD_NONE) next.pack = PACK_IDLE;
        end

        PACK_DISCARD: begin
          if (take) begin
            if (voted.header_pending) next.header_pending = 1'b0;
            else next.words_left = voted.words_left - 1'b1;
          end
          needs_after_header = 2'(next.header_pending);
          needs_after = 10'(next.words_left) + 10'(needs_after_header);
          if (needs_after == 10'd0) begin
            next.pack = PACK_IDLE;
          end else begin
            fragment_ready_next = 1'b1;
          end
        end

        default: next.pack = PACK_IDLE;
      endcase

      // the looked-up fragment becomes current and is decided in the next clock
      if (take_ahead) begin
        source_single[4] = fragment.single_error;
        source_double[4] = fragment.double_error;
        next.link = voted.ahead_link;
        next.fill = voted.ahead_fill;
        next.fragments = voted.ahead_fragments;
        next.words_left = 9'((fragment.length + 11'd7) >> 3);
        next.tail = fragment.length[2:0];
        next.chunk_offset = '0;
        next.header_pending = 1'b1;
        next.step = 2'd1;
        next.ahead = AHEAD_NONE;
        next.pack = PACK_LOOKUP;
        datapath.slot_from_ahead = 1'b1;
      end

      // chunk header into the slot write buffer
      if (chunk_start && voted.buffer_count - 2'(drain) < 2'd2) begin
        datapath.buffer_load = 1'b1;
        datapath.buffer_header = 1'b1;
        loaded = 1'b1;
        next.fill = voted.fill + 1'b1;
        next.chunk_left = chunk_words;
        next.chunk_last = chunk_last;
        next.chunk_offset = voted.chunk_offset + 8'(chunk_words);
        fragment_ready_next = voted.buffer_count - 2'(drain) == 2'd0;
        next.pack = PACK_PAYLOAD;
      end

      // destination table path
      ready_now = word0.link == LINK_UP && voted.word_ready;
      send_ok = voted.ring_some && !voted.request_valid && enable;
      // a close is taken once its destination is read and decided once its other fields are
      table_request = (voted.pair_full && voted.pair_settled) || (voted.event_full && voted.event_settled) ||
                      (voted.credit_full && voted.credit_settled) || voted.check_pending ||
                      (voted.close_known && voted.pool.some);
      if (voted.scrub_timer == 8'hFF) next.scrub_due = 1'b1;
      next.scrub_timer = voted.scrub_timer + 1'b1;

      // probe clock of 64 us and the spacing of probes
      next.time_bit = now[5];
      if (voted.time_bit && !now[5]) next.probe_tick = voted.probe_tick + 1'b1;
      if (voted.probe_pace != '0) next.probe_pace = voted.probe_pace - 1'b1;
      probe_due = word0.link != LINK_UP && voted.op_dest != own_node && voted.probe_pace == '0 && voted.word_probe &&
                  !voted.quiet && !voted.taking;

      // fields of the request and HELLO words come straight from the voted state
      datapath.dest = voted.op_dest;
      datapath.request_retire = voted.path == PATH_RETIRE;
      datapath.request_incarnation = voted.op_retire_incarnation;
      datapath.request_syn = voted.op_retire_syn;
      datapath.hello = voted.op_hello_choice;
      datapath.release_from_pool = voted.path == PATH_DROP_RELEASE;
      // The request, HELLO and release registers follow their sources until the word is taken, so only the valids
      // are decided, and the working words load in the last clock of their read. No load waits behind a stall.
      datapath.request_load = !voted.request_valid;
      datapath.hello_load = !voted.hello_valid;
      datapath.release_load = !voted.release_valid;
      datapath.word_load = (voted.path == PATH_LINK_DATA || voted.path == PATH_DEST_DATA) && voted.delay == '0;
      datapath.hello_unused = voted.word_unused;
      datapath.entry_wrapped = voted.range_wrapped;

      // a decision waits one clock while a word it reads is corrected in its register
      case (voted.path)
        PATH_DECIDE: stall = word_single || !voted.word_flags || (voted.op == OP_EVENT && event_single) ||
                             (voted.op == OP_CREDIT && credit_single) || (voted.op == OP_PAIR && pair_single) ||
                             (voted.op == OP_ENQUEUE && !voted.close_ready);
        PATH_FINISH: stall = word_single || finish_pending || !voted.word_flags;
        PATH_HELLO: stall = changes_pending || !voted.word_flags;
        // the head of the list is taken from the second word
        PATH_POOL_DATA, PATH_REREAD: stall = word_single;
        default: stall = 1'b0;
      endcase

      // The ring head is read ahead in the states in which the path leaves the ring port alone and held once it is
      // clean, and a word with an error is left for the SEND to read again and correct. Only a write into an empty
      // ring reaches the head entry, so a held head stays valid until a SEND takes it.
      if (voted.ring_wait != 2'd0) begin
        next.ring_wait = voted.ring_wait - 1'b1;
        if (voted.ring_wait == 2'd1 && !ring_single) begin
          source_use[5] = 1'b1;
          next.ring_held = 1'b1;
          next.ring_head_dest = ring_read[NODE_W-1:0];
        end
      end else if (voted.ring_some && !voted.ring_held && voted.path != PATH_IDLE && voted.path != PATH_RING_DATA &&
                   voted.path != PATH_FINISH && voted.path != PATH_SCRUB_DATA) begin
        memory_next.ring_enable = 1'b1;
        memory_next.ring_address = voted.ring_head[NODE_W-1:0];
        next.ring_wait = 2'd3;
      end

      // A SEND reads its head descriptor while the decision waits for the registered comparisons. The read counts
      // only when the second word was clean, because only then was its address the head that the decision takes.
      if (voted.path == PATH_DECIDE && voted.op == OP_SEND && !voted.word_flags) begin
        memory_next.pool_enable = 1'b1;
        memory_next.pool_address = word1.head;
        memory_next.next_enable = 1'b1;
        memory_next.next_address = word1.head;
        next.pool_early = !word1_single;
      end

      // The blocks up to the snapshot below are kept by a stall. None of them changes what the path changes in a
      // clock in which the path waits.

      // The working words are reported one at a time in the first clocks of a decision that show even parity,
      // because a report names only one source a clock. A word whose parity its corrector repaired was reported
      // in its first clock.
      if (voted.path == PATH_DECIDE && !word_single) begin
        if (!voted.words_reported[0]) begin
          if (!double_repaired[6]) source_use[6] = 1'b1;
          next.words_reported[0] = 1'b1;
        end else if (!voted.words_reported[1]) begin
          if (!double_repaired[7]) source_use[7] = 1'b1;
          next.words_reported[1] = 1'b1;
        end
      end
      if (datapath.word_load) next.words_reported = '0;

      // the decision of a slot close writes port B
      port_b_path = voted.path == PATH_DECIDE && voted.op == OP_ENQUEUE;

      // Fields of a closed slot, read on port B while the path serves other operations. The packer picks no link
      // with a close pending, so none of these fields is written before the close is taken.
      if (voted.close_fetch) begin
        port_b_path = 1'b1;
        next.close_step = voted.close_step + 1'b1;
        if (voted.close_step < 3'd3 || voted.close_step == 3'd7) begin
          memory_next.link_b_enable = 1'b1;
          case (voted.close_step)
            3'd0: memory_next.link_b_address = {FIELD_COUNT, voted.op_link};
            3'd1: memory_next.link_b_address = {FIELD_SLOT, voted.op_link};
            3'd2: memory_next.link_b_address = {FIELD_TIME, voted.op_link};
            default: memory_next.link_b_address = {FIELD_DEST, voted.op_link};
          endcase
        end
        if (voted.close_step >= 3'd2 && voted.close_step != 3'd7) begin
          source_single[14] = link_b_single;
          source_use[14] = 1'b1;
          if (link_b_single) begin
            // the field is written back corrected and the same link is read again from DEST
            memory_next.link_b_enable = 1'b1;
            memory_next.link_b_write = 1'b1;
            memory_next.link_b_correct = 1'b1;
            case (voted.close_step)
              3'd2: memory_next.link_b_address = {FIELD_DEST, voted.op_link};
              3'd3: memory_next.link_b_address = {FIELD_COUNT, voted.op_link};
              3'd4: memory_next.link_b_address = {FIELD_SLOT, voted.op_link};
              default: memory_next.link_b_address = {FIELD_TIME, voted.op_link};
            endcase
            next.close_step = 3'd7;
          end else begin
            case (voted.close_step)
              3'd2: begin
                next.close_dest = link_b_data[NODE_W-1:0];
                next.close_known = 1'b1;
              end
              3'd3: begin
                next.op_words = 5'(link_b_data[5:0] - 6'd1);
                next.op_fragments = link_b_data[10:6];
              end
              3'd4: datapath.enqueue_slot = 1'b1;
              default: begin
                datapath.enqueue_time = 1'b1;
                next.close_fetch = 1'b0;
                next.close_ready = 1'b1;
              end
            endcase
          end
        end
      end else if (!voted.close_ready && (voted.enqueue_pending || voted.flush_pending)) begin
        port_b_path = 1'b1;
        next.close_fetch = 1'b1;
        next.close_step = '0;
        next.op_link = voted.enqueue_pending ? voted.enqueue_link : voted.flush_target;
        next.op_from_flush = !voted.enqueue_pending;
        memory_next.link_b_enable = 1'b1;
        memory_next.link_b_address = {FIELD_DEST, next.op_link};
      end

      // destination walk on the second port, the path re-reads what it finds
      if (voted.walk_timer != '0) next.walk_timer = voted.walk_timer - 1'b1;
      if (voted.walk_busy) begin
        if (voted.walk_delay != 2'd0) begin
          next.walk_delay = voted.walk_delay - 1'b1;
          // the read data is there a clock before the syndrome flag, which is when the walk's own tests are made
          expired = TIME_W'(now - walk1.wait_start) >= TIME_W'(wait_limit);
          walk_interval = (probe_period[15:6] == '0 ? 17'd1 : 17'(probe_period[15:6])) << walk1.backoff;
          walk_probe_due = walk0.link != LINK_UP && voted.walk_pointer != own_node && voted.probe_pace == '0 &&
                           !voted.quiet && !voted.taking &&
                           17'(TIME_W'(voted.probe_tick - walk1.probe_time)) >= (walk_interval > 17'd4095 ? 17'd4095 : walk_interval);
          next.walk_due = (walk1.waiting && walk1.length != '0 && expired) || walk_probe_due;
        end else begin
          next.walk_busy = 1'b0;
          if (!voted.walk_collide) begin
            if (voted.walk_due || walk_dirty) begin
              next.check_pending = 1'b1;
              next.check_dest = voted.walk_pointer;
            end
            next.walk_pointer = voted.walk_pointer + 1'b1;
          end
        end
      end else if (voted.walk_timer == '0 && !voted.check_pending) begin
        memory_next.walk_enable = 1'b1;
        memory_next.walk_address = voted.walk_pointer;
        next.walk_busy = 1'b1;
        // the syndrome flag of the read is registered once in the data path, a clock after the word
        next.walk_delay = 2'd3;
        next.walk_timer = 3'(WALK_INTERVAL - 1);
      end

      // The scan on port B reads every field of every link, writes a corrected field back, and decides
      // the flush, the unassigned wait and the release of restrictions on the way.
      scan_field = voted.scan_address[2][5:3];
      scan_link = voted.scan_address[2][2:0];
      scan_current = voted.scan_valid[2] && !voted.scan_stale[2] &&
                     !(memory.link_a_enable && memory.link_a_write && memory.link_a_address == voted.scan_address[2]);
      if (scan_current) begin
        if (link_b_single) begin
          source_single[14] = 1'b1;
          source_use[14] = 1'b1;
          if (!port_b_path) begin
            memory_next.link_b_enable = 1'b1;
            memory_next.link_b_write = 1'b1;
            memory_next.link_b_correct = 1'b1;
            memory_next.link_b_address = voted.scan_address[2];
          end
        end else begin
          source_use[14] = 1'b1;
          age = now - link_b_data[TIME_W-1:0];
          case (scan_field)
            FIELD_TIME: begin
              // a link that the packer picks in the same clock gives way in PACK_LOAD
              if (open_valid_voted[scan_link] && age >= TIME_W'(flush) && !voted.flush_pending &&
                  !(voted.enqueue_pending && voted.enqueue_link == scan_link) &&
                  !(voted.pack != PACK_IDLE && voted.link == scan_link) &&
                  !(voted.ahead != AHEAD_NONE && voted.ahead_link == scan_link)) begin
                next.flush_pending = 1'b1;
                next.flush_target = scan_link;
              end
            end
            FIELD_WAIT: unassigned_late_next[scan_link] = unassigned_voted[scan_link] && age >= TIME_W'(wait_limit);
            FIELD_RESTRICT: begin
              if (voted.clear_active) begin
                clear_seen_next[scan_link] = 1'b1;
                if (link_b_data[NODE_W-1:0] == voted.op_dest) restricted_next[scan_link] = 1'b0;
              end
            end
            default: ;
          endcase
        end
      end

      // next scan read when port B is free
      scan_read = !port_b_path && !(scan_current && link_b_single);
      if (scan_read) begin
        memory_next.link_b_enable = 1'b1;
        memory_next.link_b_address = voted.scan_pointer;
        scan_next = voted.scan_pointer + 1'b1;
        next.scan_pointer = scan_next[5:3] == 3'(FIELDS) ? 6'd0 : scan_next;
      end

      // The path decides as if it did not stall, and a stall puts back what the path changed. This keeps the
      // parity checks, which come late, out of the decision logic and leaves them only a final choice.
      held_next = next;
      held_memory = memory_next;
      held_changes = changes_next;
      held_add = add;
      held_open_valid = open_valid_next;
      held_restricted = restricted_next;
      held_restricted_cap = restricted_cap_next;
      held_clear_seen = clear_seen_next;

      case (voted.path)
        PATH_IDLE: begin
          next.delay = 3'd2;
          next.op_retire = 1'b0;
          next.op_hello = 1'b0;
          if (voted.taking) begin
            // Every pair is written again in SYNC under the incarnation taken at the end of the quiet time. Its
            // probe time is set 1,024 ticks back, beyond any first interval, so it stays due until it is probed.
            changes_next.word0 = sync_pair(voted.highest_incarnation);
            changes_next.word1.clear = 1'b1;
            changes_next.word1.probe_set = 1'b1;
            changes_next.probe_tick = voted.probe_tick - TIME_W'(1024);
            next.take_pointer = voted.take_pointer + 1'b1;
            if (voted.take_pointer >= (NODE_W+1)'(2)) begin
              memory_next.dest_enable = 1'b1;
              memory_next.dest_write = 1'b1;
              memory_next.dest_address = NODE_W'(voted.take_pointer - (NODE_W+1)'(2));
            end
            if (voted.take_pointer == (NODE_W+1)'(nic_pkg::NUM_NODES + 1)) next.taking = 1'b0;
          end else if (send_ok && (!voted.last_send || !(table_request || voted.scrub_due))) begin
            next.op = OP_SEND;
            next.last_send = 1'b1;
            next.ring_held = 1'b0;
            next.ring_wait = '0;
            if (voted.ring_held) begin
              next.ring_head = voted.ring_head + 1'b1;
              next.op_dest = voted.ring_head_dest;
              memory_next.dest_enable = 1'b1;
              memory_next.dest_address = voted.ring_head_dest;
              next.path = PATH_DEST_DATA;
            end else begin
              memory_next.ring_enable = 1'b1;
              memory_next.ring_address = voted.ring_head[NODE_W-1:0];
              next.path = PATH_RING_DATA;
            end
          end else if (table_request) begin
            next.last_send = 1'b0;
            next.path = PATH_DEST_DATA;
            if (voted.pair_full && voted.pair_settled) begin
              next.op = OP_PAIR;
              next.op_dest = pair_fields[9:0];
              if (!double_repaired[2]) source_use[2] = 1'b1;
              if (pair_single) next.path = PATH_IDLE;
              // only HELLO and probe events reach the table
              if (pair_double || (pair_fields[33:32] != PAIR_HELLO && pair_fields[33:32] != PAIR_PROBE)) begin
                next.pair_full = 1'b0;
                next.path = PATH_IDLE;
              end
            end else if (voted.event_full && voted.event_settled) begin
              next.op = OP_EVENT;
              next.op_dest = event_fields[9:0];
              if (!double_repaired[0]) source_use[0] = 1'b1;
              if (event_single) next.path = PATH_IDLE;
              // a retire sweep's report needs no table operation
              if (event_double || !(nic_pkg::dest_event_t'(event_fields[12:10]) == nic_pkg::DEST_EVENT_ACKED ||
                                    nic_pkg::dest_event_t'(event_fields[12:10]) == nic_pkg::DEST_EVENT_RESENT ||
                                    nic_pkg::dest_event_t'(event_fields[12:10]) == nic_pkg::DEST_EVENT_DROPPED)) begin
                next.event_full = 1'b0;
                next.path = PATH_IDLE;
              end
            end else if (voted.credit_full && voted.credit_settled) begin
              next.op = OP_CREDIT;
              next.op_dest = credit_fields[9:0];
              if (!double_repaired[1]) source_use[1] = 1'b1;
              if (credit_single) next.path = PATH_IDLE;
              if (credit_double) begin
                next.credit_full = 1'b0;
                next.path = PATH_IDLE;
              end
            end else if (voted.check_pending) begin
              next.op = OP_CHECK;
              next.op_dest = voted.check_dest;
            end else begin
              // a slot close, with the fields of its link read ahead on port B
              next.op = OP_ENQUEUE;
              next.op_dest = voted.close_dest;
              memory_next.next_enable = 1'b1;
              memory_next.next_address = voted.free_head;
              next.path = PATH_LINK_DATA;
            end
            if (next.path == PATH_DEST_DATA || next.path == PATH_LINK_DATA) begin
              memory_next.dest_enable = 1'b1;
              memory_next.dest_address = next.op_dest;
            end
          end else if (voted.scrub_due) begin
            next.op = OP_SCRUB;
            next.last_send = 1'b0;
            next.scrub_due = 1'b0;
            next.delay = 3'd3;
            memory_next.pool_enable = 1'b1;
            memory_next.pool_address = voted.scrub_pointer;
            memory_next.next_enable = 1'b1;
            memory_next.next_address = voted.scrub_pointer;
            memory_next.ring_enable = 1'b1;
            memory_next.ring_address = voted.scrub_pointer[NODE_W-1:0];
            next.ring_wait = '0;
            next.path = PATH_SCRUB_DATA;
          end
        end

        // the destination entry of a closed slot and the link word of the free descriptor that takes it
        PATH_LINK_DATA: begin
          if (voted.delay != '0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            next.path = PATH_DECIDE;
            source_single[8] = next_single;
            source_use[8] = 1'b1;
            next.entry_next = next_read[DESC_W-1:0];
            if (next_single) begin
              memory_next.next_enable = 1'b1;
              memory_next.next_write = 1'b1;
              memory_next.next_correct = 1'b1;
              memory_next.next_address = voted.free_head;
              next.path = PATH_IDLE;
            end
          end
        end

        PATH_RING_DATA: begin
          if (voted.delay != '0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            source_single[5] = ring_single;
            source_use[5] = 1'b1;
            if (ring_single) begin
              memory_next.ring_enable = 1'b1;
              memory_next.ring_write = 1'b1;
              memory_next.ring_correct = 1'b1;
              memory_next.ring_address = voted.ring_head[NODE_W-1:0];
              next.path = PATH_IDLE;
            end else begin
              next.ring_head = voted.ring_head + 1'b1;
              next.op_dest = ring_read[NODE_W-1:0];
              memory_next.dest_enable = 1'b1;
              memory_next.dest_address = ring_read[NODE_W-1:0];
              next.delay = 3'd2;
              next.path = PATH_DEST_DATA;
            end
          end
        end

        // both words of the entry go into the working registers
        PATH_DEST_DATA: begin
          if (voted.delay != '0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            next.path = PATH_DECIDE;
          end
        end

        PATH_DECIDE: begin
          next.ready_base = voted.ready_count - (ready_now ? word1.length : '0);
          next.path = PATH_FINISH;
          case (voted.op)
            OP_EVENT: begin
              case (event_fields[11:10])
                2'd1: begin
                  changes_next.word0.syn_set = 1'b1;
                  changes_next.word0.syn = 1'b0;
                  changes_next.word0.resends_zero = 1'b1;
                end
                2'd2: begin
                  if (word0.link == LINK_UP) begin
                    if (voted.word_resend_limit) declare_down = 1'b1;
                    else changes_next.word0.resends_increment = 1'b1;
                  end
                end
                default: begin
                  // an entry dropped at the resend limit, or by the retire sweep of a session already down
                  add[CNT_SLOTS_DROPPED_DOWN] = INCREMENT_W'(1);
                  if (word0.link == LINK_UP) declare_down = 1'b1;
                end
              endcase
              if (declare_down) add[CNT_DOWN_BY_RESENDS] = INCREMENT_W'(1);
            end

            OP_CREDIT: begin
              if (voted.word_credit) changes_next.word0.credit_take = 1'b1;
            end

            OP_PAIR: begin
              hello_choice = '0;
              hello_choice.port = pair_fields[31:30];
              if (pair_fields[33:32] == PAIR_PROBE) begin
                next.op_hello = 1'b1;
                hello_choice.probe = 1'b1;
                next.path = PATH_HELLO;
              end else begin
                // a restarted peer, or a down peer that answers
                restart = (pair_fields[27] && pair_fields[26] && !pair_fields[28] && pair_fields[29] &&
                           word0.link != LINK_SYNC) ||
                          (!pair_fields[27] && word0.link == LINK_DOWN);
                new_incarnation = voted.word_incarnation;
                if (!pair_fields[27] && word0.link == LINK_SYNC && pair_fields[28] &&
                    pair_fields[25:18] == word0.incarnation) begin
                  changes_next.word0.link_set = 1'b1;
                  changes_next.word0.link = LINK_UP;
                  changes_next.word1.backoff_zero = 1'b1;
                  next.op_hello = 1'b1;
                  hello_choice.command = 2'd1;
                end
                if (!pair_fields[27] && word0.link == LINK_DOWN) begin
                  changes_next.word0.link_set = 1'b1;
                  changes_next.word0.link = LINK_UP;
                  changes_next.word1.backoff_zero = 1'b1;
                end
                if (pair_fields[27]) next.op_hello = 1'b1;
                changes_next.word0.incarnation_set = 1'b1;
                changes_next.word0.incarnation = new_incarnation;
                if (voted.word_incarnation_later) next.highest_incarnation = new_incarnation;
                if (restart) begin
                  changes_next.word0.seq_zero = 1'b1;
                  changes_next.word0.credit_window = 1'b1;
                  changes_next.word0.syn_set = 1'b1;
                  changes_next.word0.syn = 1'b1;
                  changes_next.word0.resends_zero = 1'b1;
                  next.op_retire = word0.link == LINK_UP;
                  next.op_retire_syn = 1'b1;
                  next.op_retire_incarnation = word0.incarnation;
                  next.drop_restart = 1'b1;
                  next.drop_pointer = word1.head;
                  next.drop_left = word1.length;
                  next.path = PATH_DROP;
                end else if (next.op_hello) begin
                  next.path = PATH_HELLO;
                end
              end
              next.op_hello_choice = hello_choice;
            end

            OP_CHECK: begin
              if (word1.waiting && word1.length != '0 && word0.link == LINK_UP && !ready_now && voted.word_expired) begin
                add[CNT_DOWN_BY_CREDIT_WAIT] = INCREMENT_W'(1);
                declare_down = 1'b1;
              end else if (probe_due) begin
                hello_choice = '0;
                hello_choice.probe = 1'b1;
                hello_choice.port = voted.probe_port;
                next.op_hello_choice = hello_choice;
                next.op_hello = 1'b1;
                next.probe_port = voted.probe_port + 1'b1;
                next.probe_pace = 9'(PROBE_SPACING - 1);
                changes_next.word1.probe_set = 1'b1;
                if (word1.backoff != 3'(BACKOFF_MAX)) changes_next.word1.backoff_increment = 1'b1;
                next.path = PATH_HELLO;
              end
            end

            OP_ENQUEUE: begin
              if (word0.link == LINK_DOWN) begin
                if (voted.release_valid) begin
                  next.path = PATH_DECIDE;
                end else begin
                  next.release_valid = 1'b1;
                  add[CNT_SLOTS_DROPPED_DOWN] = INCREMENT_W'(1);
                  add[CNT_FRAGMENTS_DROPPED_DOWN] = INCREMENT_W'(voted.op_fragments);
                  open_valid_next[voted.op_link] = 1'b0;
                  if (voted.op_from_flush) next.flush_pending = 1'b0;
                  else next.enqueue_pending = 1'b0;
                  next.close_known = 1'b0;
                  next.close_ready = 1'b0;
                end
              end else begin
                memory_next.pool_enable = 1'b1;
                memory_next.pool_write = 1'b1;
                memory_next.pool_address = voted.free_head;
                memory_next.pool_dest = voted.op_dest;
                memory_next.pool_words = voted.op_words;
                if (word1.length != '0) begin
                  memory_next.next_enable = 1'b1;
                  memory_next.next_write = 1'b1;
                  memory_next.next_address = word1.tail;
                  memory_next.next_value = voted.free_head;
                end else begin
                  changes_next.word1.head_set = 1'b1;
                  changes_next.word1.head = voted.free_head;
                end
                changes_next.word1.tail_set = 1'b1;
                changes_next.word1.tail = voted.free_head;
                changes_next.word1.length_increment = 1'b1;
                next.free_head = voted.entry_next;
                next.free_count = voted.free_count - 1'b1;
                next.pool = pool_less;
                if (!ready_now || word1.length >= COUNT_W'(LIST_CAP - 1)) begin
                  restricted_next[voted.op_link] = 1'b1;
                  restricted_cap_next[voted.op_link] = word1.length >= COUNT_W'(LIST_CAP - 1);
                  memory_next.link_b_enable = 1'b1;
                  memory_next.link_b_write = 1'b1;
                  memory_next.link_b_address = {FIELD_RESTRICT, voted.op_link};
                  memory_next.link_b_value = 15'(voted.op_dest);
                  changes_next.word1.restricting_set = 1'b1;
                  changes_next.word1.restricting = 1'b1;
                end
                open_valid_next[voted.op_link] = 1'b0;
                if (voted.op_from_flush) next.flush_pending = 1'b0;
                else next.enqueue_pending = 1'b0;
                next.close_known = 1'b0;
                next.close_ready = 1'b0;
              end
            end

            OP_SEND: begin
              changes_next.word1.in_ring_set = 1'b1;
              changes_next.word1.in_ring = 1'b0;
              if (ready_now && word1.length != '0) begin
                memory_next.pool_enable = 1'b1;
                memory_next.pool_address = word1.head;
                memory_next.next_enable = 1'b1;
                memory_next.next_address = word1.head;
                next.delay = voted.pool_early ? 3'd2 : 3'd3;
                next.path = PATH_POOL_DATA;
              end
            end

            default: ;
          endcase

          // declaring a destination down drops its queue and retires its session
          if (declare_down) begin
            changes_next.word0.link_set = 1'b1;
            changes_next.word0.link = LINK_DOWN;
            changes_next.word0.resends_zero = 1'b1;
            changes_next.word1.backoff_zero = 1'b1;
            changes_next.word1.probe_set = 1'b1;
            next.op_retire = 1'b1;
            next.op_retire_syn = 1'b0;
            next.op_retire_incarnation = word0.incarnation;
            next.drop_restart = 1'b0;
            next.drop_pointer = word1.head;
            next.drop_left = word1.length;
            next.path = PATH_DROP;
          end
        end

        PATH_POOL_DATA, PATH_DROP_DATA: begin
          if (voted.delay != '0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            source_single[8] = next_single;
            source_use[8] = 1'b1;
            descriptor_pointer = voted.path == PATH_DROP_DATA ? voted.drop_pointer : word1.head;
            source_single[9] = pool_single;
            source_double[9] = pool_double;
            next.entry_next = next_read[DESC_W-1:0];
            if (pool_single || next_single) begin
              memory_next.pool_enable = pool_single;
              memory_next.pool_write = pool_single;
              memory_next.pool_correct = 1'b1;
              memory_next.pool_address = descriptor_pointer;
              memory_next.next_enable = next_single;
              memory_next.next_write = next_single;
              memory_next.next_correct = 1'b1;
              memory_next.next_address = descriptor_pointer;
              next.reread_drop = voted.path == PATH_DROP_DATA;
              next.path = PATH_REREAD;
            end else if (voted.path == PATH_DROP_DATA) begin
              next.path = PATH_DROP_RELEASE;
            end else begin
              // ALLOC, and the descriptor goes back to the free chain
              next.request_valid = 1'b1;
              changes_next.word0.seq_increment = 1'b1;
              memory_next.next_enable = 1'b1;
              memory_next.next_write = 1'b1;
              memory_next.next_address = word1.head;
              memory_next.next_value = voted.free_head;
              next.free_head = word1.head;
              next.free_count = voted.free_count + 1'b1;
              next.pool = pool_more;
              changes_next.word1.head_set = 1'b1;
              changes_next.word1.head = next_read[DESC_W-1:0];
              changes_next.word1.length_decrement = 1'b1;
              next.path = PATH_FINISH;
            end
          end
        end

        PATH_DROP: begin
          if (voted.drop_left == '0) begin
            changes_next.word1.head_set = 1'b1;
            changes_next.word1.tail_set = 1'b1;
            changes_next.word1.length_zero = 1'b1;
            if (voted.op_retire) next.path = PATH_RETIRE;
            else if (voted.op_hello) next.path = PATH_HELLO;
            else next.path = PATH_FINISH;
          end else begin
            memory_next.pool_enable = 1'b1;
            memory_next.pool_address = voted.drop_pointer;
            memory_next.next_enable = 1'b1;
            memory_next.next_address = voted.drop_pointer;
            next.delay = 3'd3;
            next.path = PATH_DROP_DATA;
          end
        end

        PATH_DROP_RELEASE: begin
          if (!voted.release_valid) begin
            next.release_valid = 1'b1;
            memory_next.next_enable = 1'b1;
            memory_next.next_write = 1'b1;
            memory_next.next_address = voted.drop_pointer;
            memory_next.next_value = voted.free_head;
            next.free_head = voted.drop_pointer;
            next.free_count = voted.free_count + 1'b1;
            next.pool = pool_more;
            next.drop_pointer = voted.entry_next;
            next.drop_left = voted.drop_left - 1'b1;
            if (voted.drop_restart) add[CNT_SLOTS_DROPPED_RESTART] = INCREMENT_W'(1);
            else add[CNT_SLOTS_DROPPED_DOWN] = INCREMENT_W'(1);
            next.path = PATH_DROP;
          end
        end

        // the retire follows every alloc of the session on the same request stream
        PATH_RETIRE: begin
          if (!voted.request_valid) begin
            next.request_valid = 1'b1;
            if (voted.op_hello) next.path = PATH_HELLO;
            else next.path = PATH_FINISH;
          end
        end

        // a hello answer carries the session as it is after this operation
        PATH_HELLO: begin
          if (!voted.hello_valid) begin
            next.hello_valid = 1'b1;
            next.path = PATH_FINISH;
          end
        end

        PATH_FINISH: begin
          ready_after = word0.link == LINK_UP && voted.word_ready;
          length_now = word1.length;
          next.ready_count = voted.ready_base + (ready_after ? length_now : '0);
          if (length_now != '0 && !ready_after && word0.link == LINK_UP) begin
            if (!word1.waiting) begin
              changes_next.word1.waiting_set = 1'b1;
              changes_next.word1.waiting = 1'b1;
            end
          end else if (word1.waiting) begin
            changes_next.word1.waiting_set = 1'b1;
            changes_next.word1.waiting = 1'b0;
          end
          if (ready_after && length_now != '0 && !word1.in_ring) begin
            memory_next.ring_enable = 1'b1;
            memory_next.ring_write = 1'b1;
            memory_next.ring_address = voted.ring_tail[NODE_W-1:0];
            memory_next.ring_value = voted.op_dest;
            next.ring_tail = voted.ring_tail + 1'b1;
            // a destination put into an empty ring is its head
            if (!voted.ring_some) begin
              next.ring_held = 1'b1;
              next.ring_head_dest = voted.op_dest;
            end
            changes_next.word1.in_ring_set = 1'b1;
            changes_next.word1.in_ring = 1'b1;
          end
          case (voted.op)
            OP_EVENT: next.event_full = 1'b0;
            OP_CREDIT: next.credit_full = 1'b0;
            OP_PAIR: next.pair_full = 1'b0;
            OP_CHECK: next.check_pending = 1'b0;
            default: ;
          endcase
          next.path = PATH_WRITE;
          // links restricted for this destination are released by one pass of the link table scan
          if (ready_after && length_now < COUNT_W'(LIST_CAP) && word1.restricting) begin
            changes_next.word1.restricting_set = 1'b1;
            changes_next.word1.restricting = 1'b0;
            next.clear_active = 1'b1;
            clear_seen_next = '0;
          end
        end

        // the entry is written in the clock after its last change is applied
        PATH_WRITE: begin
          memory_next.dest_enable = 1'b1;
          memory_next.dest_write = 1'b1;
          memory_next.dest_address = voted.op_dest;
          if (voted.clear_active) next.path = PATH_UNRESTRICT;
          else next.path = PATH_IDLE;
        end

        PATH_UNRESTRICT: begin
          if (voted.clear_seen == '1) begin
            next.clear_active = 1'b0;
            next.path = PATH_IDLE;
          end
        end

        PATH_REREAD: begin
          memory_next.pool_enable = 1'b1;
          memory_next.next_enable = 1'b1;
          memory_next.pool_address = voted.reread_drop ? voted.drop_pointer : word1.head;
          memory_next.next_address = memory_next.pool_address;
          next.delay = 3'd3;
          if (voted.reread_drop) next.path = PATH_DROP_DATA;
          else next.path = PATH_POOL_DATA;
        end

        PATH_SCRUB_DATA: begin
          if (voted.delay != '0) begin
            next.delay = voted.delay - 1'b1;
          end else begin
            source_single[8] = next_single;
            source_use[8] = 1'b1;
            source_single[9] = pool_single;
            source_double[9] = pool_double;
            source_single[5] = ring_single;
            source_use[5] = 1'b1;
            memory_next.pool_enable = pool_single;
            memory_next.pool_write = pool_single;
            memory_next.pool_correct = 1'b1;
            memory_next.pool_address = voted.scrub_pointer;
            memory_next.next_enable = next_single;
            memory_next.next_write = next_single;
            memory_next.next_correct = 1'b1;
            memory_next.next_address = voted.scrub_pointer;
            memory_next.ring_enable = ring_single;
            memory_next.ring_write = ring_single;
            memory_next.ring_correct = 1'b1;
            memory_next.ring_address = voted.scrub_pointer[NODE_W-1:0];
            next.scrub_pointer = voted.scrub_pointer + 1'b1;
            next.path = PATH_IDLE;
          end
        end

        default: next.path = PATH_IDLE;
      endcase

      // Whatever depends on the path's outcome is worked out for both outcomes, so that the stall remains the last
      // choice and the parity checks stay off the comparators.
      ring_some_path = next.ring_head != next.ring_tail;
      ring_some_held = held_next.ring_head != held_next.ring_tail;
      walk_hit_path = memory_next.dest_write && memory_next.dest_address == voted.walk_pointer;
      walk_hit_held = held_memory.dest_write && held_memory.dest_address == voted.walk_pointer;

      // In a state that waits, the blocks before the path use the pool, next and ring ports at most for the read that
      // the path makes itself, so a stall puts back only their enables.
      if (stall) begin
        next = held_next;
        memory_next = (held_memory & ~PORT_VALUES) | (memory_next & PORT_VALUES);
        changes_next = (held_changes & ~CHANGE_VALUES) | (changes_next & CHANGE_VALUES);
        add = held_add;
        open_valid_next = held_open_valid;
        restricted_next = held_restricted;
        restricted_cap_next = held_restricted_cap;
        clear_seen_next = held_clear_seen;
      end

      // a second-port read of the word that the path writes in the same clock is undefined
      if (memory_next.walk_enable) next.walk_collide = stall ? walk_hit_held : walk_hit_path;
    end

    // per-link fields back into the state
    next.open_valid = open_valid_next;
    next.unassigned = unassigned_next;
    next.unassigned_late = unassigned_late_next;
    next.restricted = restricted_next;
    next.restricted_cap = restricted_cap_next;
    next.cap_waiting = cap_waiting_next;
    next.clear_seen = clear_seen_next;

    // Scan pipeline. A read becomes stale when port A writes its word in the clock of the read or before the
    // data is seen. The port A writes are taken from this copy's registered port controls, a clock behind the
    // scan addresses, to keep the packer's port logic out of the scan.
    next.scan_valid = {voted.scan_valid[1:0], scan_read};
    next.scan_address = {voted.scan_address[1:0], voted.scan_pointer};
    next.scan_stale[1] = memory.link_a_enable && memory.link_a_write && memory.link_a_address == voted.scan_address[0];
    next.scan_stale[2] = voted.scan_stale[1] ||
        (memory.link_a_enable && memory.link_a_write && memory.link_a_address == voted.scan_address[1]);

    next.ring_some = stall ? ring_some_held : ring_some_path;

    // The comparisons that the path makes on the working words, the credit word and the pair word are taken
    // from the stored bits while all four parities are even and registered. They are valid from the clock
    // after, until a word is loaded or changed, so that no decision waits for a carry chain behind the parity.
    if (!word_single && !credit_single && !pair_single) begin
      // a restarted peer or a down peer that answers takes a new incarnation past both sides' own
      pair_restart = (pair_fields[27] && pair_fields[26] && !pair_fields[28] && pair_fields[29] && word0.link != LINK_SYNC) ||
                     (!pair_fields[27] && word0.link == LINK_DOWN);
      pair_incarnation = word0.incarnation;
      if (pair_restart && word0.next_seq != '0) pair_incarnation = raise_past(word0.incarnation, word0.incarnation);
      if (!pair_fields[27] && word0.link == LINK_DOWN && pair_fields[28] && later(pair_fields[25:18], pair_incarnation))
        pair_incarnation = raise_past(pair_incarnation, pair_fields[25:18]);
      if (!pair_fields[27] && word0.link == LINK_SYNC && pair_fields[28] && pair_fields[25:18] != word0.incarnation &&
          later(pair_fields[25:18], word0.incarnation))
        pair_incarnation = raise_past(word0.incarnation, pair_fields[25:18]);
      next.word_incarnation = pair_incarnation;
      next.word_incarnation_later = later(pair_incarnation, voted.highest_incarnation);
      next.word_unused = word0.next_seq == '0;
      next.word_credit = credit_fields[41:34] == word0.incarnation && seq_before(word0.credit_limit, credit_fields[33:10]);
      next.word_resend_limit = word0.resends + 5'd1 >= resends_limit;
      next.word_ready = seq_before(word0.next_seq, word0.credit_limit);
      probe_interval = (probe_period[15:6] == '0 ? 17'd1 : 17'(probe_period[15:6])) << word1.backoff;
      next.word_probe = 17'(TIME_W'(voted.probe_tick - word1.probe_time)) >=
                        (probe_interval > 17'd4095 ? 17'd4095 : probe_interval);
      next.word_expired = TIME_W'(now - word1.wait_start) >= TIME_W'(wait_limit);
    end
    next.word_flags = !(datapath.word_load || datapath.credit_take || datapath.pair_take || changes_pending) &&
                      (voted.word_flags || (!word_single && !credit_single && !pair_single));

    // The next chunk is planned a clock ahead from the voted fill and words left. A chunk starts only after
    // both have held still for a clock, which the first open step ensures by clearing the fill.
    room = 6'd31 - voted.fill;
    next.plan_last = voted.words_left <= 9'(room);
    next.plan_words = next.plan_last ? voted.words_left[4:0] : room[4:0];
    next.plan_length = next.plan_last && voted.tail != '0 ? {next.plan_words - 5'd1, voted.tail} : {next.plan_words, 3'b000};

    // slot write buffer
    next.buffer_count = voted.buffer_count - 2'(drain) + 2'(loaded);
    if (drain) next.buffer_read = !voted.buffer_read;
    if (loaded) next.buffer_write = !voted.buffer_write;
    datapath.buffer_index = voted.buffer_write;
    datapath.buffer_read = voted.buffer_read;
    datapath.link = voted.link;
    datapath.head_link = voted.ahead != AHEAD_NONE ? voted.ahead_link : voted.link;
    datapath.word = voted.fill;
    datapath.chunk_last = chunk_last;
    datapath.chunk_length = voted.plan_length;
    datapath.chunk_offset = voted.chunk_offset;
    next.fragment_ready = fragment_ready_next;

    // stream readies follow the holding registers
    next.slot_ready = !voted.initialising && !next.slot_full;
    next.event_ready = !voted.initialising && !next.event_full;
    next.credit_ready = !voted.initialising && !next.credit_full;
    next.pair_ready = !voted.initialising && !next.pair_full;
    next.range_ready = !voted.initialising && next.range_stage == 3'd0;
    // the table streams wait until every pair has its incarnation
    if (voted.quiet || voted.taking) begin
      next.event_ready = 1'b0;
      next.credit_ready = 1'b0;
      next.pair_ready = 1'b0;
      next.range_ready = 1'b0;
    end

    // link credit hold
    // the fragment FIFO levels are summed one link a clock, a new total every 8 clocks
    open_count = '0;
    for (int link = 0; link < LINKS; link++) open_count = open_count + 4'(open_valid_voted[link]);
    level_sum = (voted.level_link == '0 ? 13'd0 : voted.level_sum) + 13'(link_level[voted.level_link]);
    next.level_link = voted.level_link + 1'b1;
    next.level_sum = level_sum;
    if (voted.level_link == 3'(LINKS - 1)) next.level_total = level_sum[12:5];
    waiting_slots = (COUNT_W+2)'(voted.ready_count) + (COUNT_W+2)'(open_count) + (COUNT_W+2)'(voted.level_total);
    hold_next = !enable || voted.initialising || waiting_slots > (COUNT_W+2)'(threshold);

    // upset report, the first source of this clock is logged and every source is counted
    disagree = state_all[0].pack != state_all[1].pack || state_all[0].pack != state_all[2].pack ||
               state_all[0].path != state_all[1].path || state_all[0].path != state_all[2].path ||
               state_all[0].free_head != state_all[1].free_head || state_all[0].free_head != state_all[2].free_head ||
               state_all[0].free_count != state_all[1].free_count || state_all[0].free_count != state_all[2].free_count ||
               state_all[0].ring_head != state_all[1].ring_head || state_all[0].ring_head != state_all[2].ring_head ||
               state_all[0].ring_tail != state_all[1].ring_tail || state_all[0].ring_tail != state_all[2].ring_tail ||
               state_all[0].ready_count != state_all[1].ready_count || state_all[0].ready_count != state_all[2].ready_count ||
               state_all[0].open_valid != state_all[1].open_valid || state_all[0].open_valid != state_all[2].open_valid;
    // the report is chosen now and completed with the registered syndrome in the next clock,
    // an error seen now comes first and a word that was only used is reported if its syndrome shows one
    report_next = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (source_use[source]) begin
        report_next.valid = 1'b1;
        report_next.source = 4'(source);
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (source_single[source] || source_double[source]) begin
        report_next.valid = 1'b1;
        report_next.direct = !source_use[source];
        report_next.double_error = source_double[source];
        report_next.source = 4'(source);
      end
    end
    report_next.disagree = disagree;
    // a report of used words names the first of them whose registered syndrome shows an error
    completed_source = report.source;
    if (!report.direct)
      for (int source = SOURCES - 1; source >= 0; source--)
        if (report_used[source] && syndrome_nonzero[source]) completed_source = 4'(source);
    datapath.report_source = completed_source;
    report_next.used = source_use;
    report_next.singles = source_single & ~source_use & ~source_double;
    report_next.doubles = source_double & ~source_use;

    // second clock of the report
    for (int source = 0; source < SOURCES; source++) begin
      registered_single[source] = report_used[source] && syndrome_nonzero[source] && syndrome_column[source];
      registered_double[source] = report_used[source] && double_error[source];
    end
    if (report.valid && report.direct) begin
      upset_next.valid = 1'b1;
      upset_next.double_error = report.double_error;
    end else if (report.valid && (report_used & syndrome_nonzero) != '0) begin
      upset_next.valid = 1'b1;
      upset_next.double_error = !syndrome_column[completed_source];
    end else if (report.disagree) begin
      upset_next.valid = 1'b1;
      upset_next.voter = 1'b1;
    end
    add[CNT_CORRECTED] = INCREMENT_W'($countones(report.singles) + $countones(registered_single));
    add[CNT_UNCORRECTABLE] = INCREMENT_W'($countones(report.doubles) + $countones(registered_double));
    add[CNT_VOTER] = INCREMENT_W'(report.disagree);
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state <= '0;
      state.initialising <= 1'b1;
      state.quiet <= 1'b1;
      state.fetch <= 3'd7;
      now <= '0;
      memory <= '0;
      changes <= '0;
      credit_hold <= 1'b1;
      upset <= '0;
      report <= '0;
      count_increment <= '0;
    end else begin
      state <= next;
      now <= from_gray(time_voted);
      memory <= memory_next;
      changes <= changes_next;
      credit_hold <= hold_next;
      upset <= upset_next;
      report <= report_next;
      count_increment <= add;
    end
  end

  // a change still to be applied holds the readers of the working words for a clock
  assign changes_pending = (changes.word0 & ~WORD0_VALUES) != '0 || (changes.word1 & ~WORD1_VALUES) != '0;
  // FINISH waits only for a change of what it reads: the link state, the credit comparison, the list length and
  // the ring, wait and restriction flags
  assign finish_pending = changes.word0.clear || changes.word0.seq_increment || changes.word0.seq_zero ||
                          changes.word0.credit_take || changes.word0.credit_window || changes.word0.link_set ||
                          changes.word1.clear || changes.word1.length_increment || changes.word1.length_decrement ||
                          changes.word1.length_zero || changes.word1.in_ring_set || changes.word1.waiting_set ||
                          changes.word1.restricting_set;

  // own registers out
  assign fragment_ready = state.fragment_ready ? LINKS'(1) << state.link : '0;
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
  assign busy = state.initialising;
  assign ready_slots = state.ready_count;

endmodule
