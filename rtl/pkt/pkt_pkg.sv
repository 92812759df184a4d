// not every constant is used by every module of the unit
/* verilator lint_off UNUSEDPARAM */
package pkt_pkg;

  localparam int LINKS      = nic_pkg::NUM_LINKS;
  localparam int NODE_W     = nic_pkg::NODE_W;
  localparam int SLOT_W     = nic_pkg::SLOT_W;
  localparam int DESC_W     = nic_pkg::DESC_W;
  localparam int SEQ_W      = nic_pkg::SEQ_W;
  localparam int TIME_W     = nic_pkg::TIME_W;
  localparam int COUNT_W    = DESC_W + 1;

  // admission of a fragment by free descriptors
  localparam int POOL_GUARD    = 24;
  localparam int POOL_RESERVE  = 64;
  localparam int POOL_CAP_FREE = 512;
  localparam int LIST_CAP      = 256;

  // background walks, in core clocks per entry
  localparam int WALK_INTERVAL        = 8;
  localparam int POOL_SCRUB_INTERVAL  = 256;
  localparam int ASSIGN_SCRUB_INTERVAL = 512;

  // codeword widths
  localparam int HEADER_CODE_W = 72;
  localparam int LINK_CODE_W   = 21;
  localparam int POOL_CODE_W   = 3 * LINK_CODE_W;
  localparam int NEXT_CODE_W   = 18;
  localparam int RING_CODE_W   = 18;
  localparam int ASSIGN_CODE_W = 43;
  localparam int BLOCK_CODE_W  = 53;
  localparam int BLOCKS_CODE_W = 72;
  localparam int SLOT_CODE_W   = 21;
  localparam int ADDRESS_CODE_W = 30;
  localparam int TIME_CODE_W   = 18;
  localparam int NODE_CODE_W   = 18;
  localparam int EVENT_CODE_W  = 22;
  localparam int CREDIT_CODE_W = 53;
  localparam int PAIR_CODE_W   = 43;
  localparam int HELLO_CODE_W  = 30;

  // upset log memory numbers
  localparam logic [2:0] MEMORY_DEST0   = 3'd0;
  localparam logic [2:0] MEMORY_DEST1   = 3'd1;
  localparam logic [2:0] MEMORY_POOL    = 3'd2;
  localparam logic [2:0] MEMORY_ASSIGN  = 3'd3;
  localparam logic [2:0] MEMORY_STREAM  = 3'd4;
  localparam logic [2:0] MEMORY_NEXT    = 3'd5;
  localparam logic [2:0] MEMORY_RING    = 3'd6;
  localparam logic [2:0] MEMORY_LINK    = 3'd7;

  // counter increments to the counter bank
  localparam int COUNTERS    = 11;
  localparam int INCREMENT_W = 5;
  localparam int CNT_DOWN_BY_RESENDS        = 0;
  localparam int CNT_DOWN_BY_CREDIT_WAIT    = 1;
  localparam int CNT_SLOTS_DROPPED_DOWN     = 2;
  localparam int CNT_FRAGMENTS_DROPPED_DOWN = 3;
  localparam int CNT_FRAGMENTS_UNASSIGNED   = 4;
  localparam int CNT_ASSIGN_PARTIAL         = 5;
  localparam int CNT_CAP_WAITS              = 6;
  localparam int CNT_SLOTS_DROPPED_RESTART  = 7;
  localparam int CNT_CORRECTED              = 8;
  localparam int CNT_UNCORRECTABLE          = 9;
  localparam int CNT_VOTER                  = 10;

  // pair events from the duplicate filter
  localparam logic [1:0] PAIR_HELLO = 2'd1;
  localparam logic [1:0] PAIR_PROBE = 2'd2;

  // link state of a pair
  localparam logic [1:0] LINK_UP   = 2'd0;
  localparam logic [1:0] LINK_DOWN = 2'd1;
  localparam logic [1:0] LINK_SYNC = 2'd2;

  // probing of pairs that are not up
  localparam int PROBE_SPACING = 320;
  localparam int BACKOFF_MAX   = 6;

  // fields of the link table, one (21,15) codeword per field and link
  localparam logic [2:0] FIELD_SLOT  = 3'd0;
  localparam logic [2:0] FIELD_TIME  = 3'd1;
  localparam logic [2:0] FIELD_DEST  = 3'd2;
  localparam logic [2:0] FIELD_COUNT = 3'd3;
  localparam logic [2:0] FIELD_WAIT  = 3'd4;
  localparam logic [2:0] FIELD_RESTRICT = 3'd5;
  localparam int         FIELDS      = 6;

  // destination table, first word
  typedef struct packed {
    logic [4:0]        resends;
    logic [1:0]        link;
    logic              syn;
    logic [7:0]        incarnation;
    logic [SEQ_W-1:0]  credit_limit;
    logic [SEQ_W-1:0]  next_seq;
  } dest_word0_t;

  // destination table, second word
  typedef struct packed {
    logic              restricting;
    logic [2:0]        backoff;
    logic [TIME_W-1:0] probe_time;
    logic [TIME_W-1:0] wait_start;
    logic              waiting;
    logic              in_ring;
    logic [COUNT_W-1:0] length;
    logic [DESC_W-1:0] tail;
    logic [DESC_W-1:0] head;
  } dest_word1_t;

  // assignment table entry, 36 data bits
  typedef struct packed {
    logic [2:0]        spare;
    logic [21:0]       block_tag;
    logic [NODE_W-1:0] node;
    logic              valid;
  } assign_entry_t;

  // a fragment header reduced to its length and assignment block, 46 data bits
  typedef struct packed {
    logic              spare;
    logic              double_error;
    logic              single_error;
    logic [10:0]       length;
    logic [31:0]       block;
  } fragment_block_t;

  // an ASSIGN range reduced to the blocks it covers, 64 data bits
  typedef struct packed {
    logic [17:0]       spare;
    logic [21:0]       tag;
    logic              valid;
    logic [1:0]        partial;
    logic [10:0]       count;
    logic [NODE_W-1:0] first;
  } range_blocks_t;

  // changes of the working destination words, applied in the data path with check bits from the change
  typedef struct packed {
    logic              clear;
    logic              seq_increment;
    logic              seq_zero;
    logic              credit_take;
    logic              credit_window;
    logic              incarnation_set;
    logic [7:0]        incarnation;
    logic              syn_set;
    logic              syn;
    logic              link_set;
    logic [1:0]        link;
    logic              resends_zero;
    logic              resends_increment;
  } word0_update_t;

  typedef struct packed {
    logic              clear;
    logic              head_set;
    logic [DESC_W-1:0] head;
    logic              tail_set;
    logic [DESC_W-1:0] tail;
    logic              length_increment;
    logic              length_decrement;
    logic              length_zero;
    logic              in_ring_set;
    logic              in_ring;
    logic              waiting_set;
    logic              waiting;
    logic              probe_set;
    logic              backoff_zero;
    logic              backoff_increment;
    logic              restricting_set;
    logic              restricting;
  } word1_update_t;

  // changes of both words, registered in each copy and applied in the next clock
  typedef struct packed {
    word0_update_t     word0;
    word1_update_t     word1;
    logic [TIME_W-1:0] now;
    logic [TIME_W-1:0] probe_tick;
  } word_changes_t;

  // HELLO request fields that the copies choose, node and session come from the entry
  typedef struct packed {
    logic [1:0]        command;
    logic [1:0]        port;
    logic              probe;
  } hello_choice_t;

  // memory port controls of one copy, registered and voted at the ports
  typedef struct packed {
    logic              dest_enable;
    logic              dest_write;
    logic [NODE_W-1:0] dest_address;
    logic              walk_enable;
    logic [NODE_W-1:0] walk_address;
    logic              pool_enable;
    logic              pool_write;
    logic              pool_correct;
    logic              pool_clear;
    logic [DESC_W-1:0] pool_address;
    logic [4:0]        pool_words;
    logic [NODE_W-1:0] pool_dest;
    logic              next_enable;
    logic              next_write;
    logic              next_correct;
    logic [DESC_W-1:0] next_address;
    logic [DESC_W-1:0] next_value;
    logic              ring_enable;
    logic              ring_write;
    logic              ring_correct;
    logic [NODE_W-1:0] ring_address;
    logic [NODE_W-1:0] ring_value;
    logic              assign_enable;
    logic              assign_write;
    logic              assign_correct;
    logic              assign_clear;
    logic [NODE_W-1:0] assign_address;
    logic              link_a_enable;
    logic              link_a_write;
    logic [1:0]        link_a_source;
    logic [5:0]        link_a_address;
    logic [14:0]       link_a_value;
    logic              link_b_enable;
    logic              link_b_write;
    logic              link_b_correct;
    logic [5:0]        link_b_address;
    logic [14:0]       link_b_value;
  } memory_ports_t;

  // port A write sources of the link table
  localparam logic [1:0] LINK_A_VALUE   = 2'd0;
  localparam logic [1:0] LINK_A_SLOT    = 2'd1;
  localparam logic [1:0] LINK_A_ARRIVAL = 2'd2;
  localparam logic [1:0] LINK_A_CORRECT = 2'd3;

  // data path controls of one copy, voted in the unit
  typedef struct packed {
    logic              head_load;
    logic [2:0]        head_link;
    logic              block_load;
    logic              slot_take;
    logic              slot_open;
    logic              slot_fetch;
    logic              slot_fetch_ahead;
    logic              slot_from_ahead;
    logic              buffer_load;
    logic              buffer_index;
    logic              buffer_header;
    logic              buffer_read;
    logic [2:0]        link;
    logic [5:0]        word;
    logic              chunk_last;
    logic [7:0]        chunk_length;
    logic [7:0]        chunk_offset;
    logic              event_take;
    logic              credit_take;
    logic              pair_take;
    logic              range_take;
    logic              range_reduce;
    logic              entry_load;
    logic              entry_wrapped;
    logic              enqueue_slot;
    logic              enqueue_time;
    logic              word_load;
    logic              request_load;
    logic              request_retire;
    logic              request_syn;
    logic [7:0]        request_incarnation;
    logic [NODE_W-1:0] dest;
    logic              hello_load;
    hello_choice_t     hello;
    logic              hello_unused;
    logic              release_load;
    logic              release_from_pool;
    logic [3:0]        report_source;
  } datapath_t;

  // upset report of one copy
  typedef struct packed {
    logic              valid;
    logic              double_error;
    logic              voter;
    logic [2:0]        memory;
    logic [DESC_W-1:0] address;
    logic [7:0]        syndrome;
  } upset_report_t;

  typedef enum logic [3:0] {
    PACK_IDLE, PACK_LOAD, PACK_DECODE, PACK_LOOKUP, PACK_CLOSE,
    PACK_CLOSE_WAIT, PACK_CHUNK, PACK_OPEN, PACK_PAYLOAD, PACK_END, PACK_DISCARD, PACK_AHEAD
  } pack_state_t;

  // lookahead of the next fragment while the last chunk of the current one is written
  typedef enum logic [1:0] {
    AHEAD_NONE, AHEAD_LOAD, AHEAD_DECODE, AHEAD_LOOKUP
  } ahead_state_t;

  typedef enum logic [4:0] {
    PATH_IDLE, PATH_LINK_DATA, PATH_RING_DATA, PATH_DEST_DATA, PATH_LOAD, PATH_DECIDE, PATH_POOL_DATA,
    PATH_DROP, PATH_DROP_DATA, PATH_DROP_RELEASE, PATH_RETIRE, PATH_HELLO, PATH_FINISH, PATH_WRITE,
    PATH_UNRESTRICT, PATH_SCRUB_DATA, PATH_REREAD
  } path_state_t;

  typedef enum logic [2:0] {
    OP_EVENT, OP_CREDIT, OP_PAIR, OP_CHECK, OP_ENQUEUE, OP_SCRUB, OP_SEND
  } op_t;

  // thresholds of the free descriptor count
  typedef struct packed {
    logic              some;
    logic              guard;
    logic              above_reserve;
    logic              above_cap;
  } pool_flags_t;

  // protected state of one copy, voted in its feedback path
  typedef struct packed {
    logic                               initialising;

    // links
    logic [LINKS-1:0]                   open_valid;
    logic [LINKS-1:0]                   unassigned;
    logic [LINKS-1:0]                   unassigned_late;
    logic [LINKS-1:0]                   restricted;
    logic [LINKS-1:0]                   restricted_cap;
    logic [LINKS-1:0]                   cap_waiting;
    logic                               fragment_ready;

    // packer
    pack_state_t                        pack;
    logic [2:0]                         link;
    logic [2:0]                         fetch;
    logic [1:0]                         step;
    logic [8:0]                         words_left;
    logic [NODE_W-1:0]                  dest;
    logic [NODE_W-1:0]                  open_dest;
    logic [NODE_W-1:0]                  restricted_dest;
    logic [5:0]                         fill;
    logic [4:0]                         fragments;
    logic [4:0]                         chunk_left;
    logic                               chunk_last;
    logic [7:0]                         chunk_offset;
    logic [2:0]                         tail;
    logic                               plan_last;
    logic [4:0]                         plan_words;
    logic [7:0]                         plan_length;
    logic                               header_pending;
    ahead_state_t                       ahead;
    logic [2:0]                         ahead_link;
    logic [5:0]                         ahead_fill;
    logic [4:0]                         ahead_fragments;

    // slot write buffer
    logic [1:0]                         buffer_count;
    logic                               buffer_read;
    logic                               buffer_write;

    // link table scan on the second port
    logic [5:0]                         scan_pointer;
    logic [2:0]                         scan_valid;
    logic [2:0][5:0]                    scan_address;
    logic [2:1]                         scan_stale;
    logic                               clear_active;
    logic [LINKS-1:0]                   clear_seen;

    // stream holding registers and the readies that follow them
    logic                               slot_ready;
    logic                               event_ready;
    logic                               credit_ready;
    logic                               pair_ready;
    logic                               range_ready;
    logic                               slot_full;
    logic                               event_full;
    logic                               credit_full;
    logic                               pair_full;
    logic                               event_settled;
    logic                               credit_settled;
    logic                               pair_settled;

    // assignment table port and writer
    logic [2:0]                         range_stage;
    logic [NODE_W-1:0]                  range_index;
    logic [10:0]                        range_left;
    logic                               range_wrapped;
    logic                               assign_reading;
    logic [1:0]                         assign_delay;
    logic                               assign_scrubbing;
    logic [NODE_W-1:0]                  assign_read_address;
    logic                               assign_cancel;
    logic                               assign_writeback;
    logic [8:0]                         assign_scrub_timer;
    logic [NODE_W-1:0]                  assign_scrub_pointer;
    logic                               lookup_done;
    logic                               lookup_match;

    // destination table path
    path_state_t                        path;
    op_t                                op;
    logic [2:0]                         delay;
    logic                               last_send;
    logic [NODE_W-1:0]                  op_dest;
    logic [2:0]                         op_link;
    logic [4:0]                         op_words;
    logic [4:0]                         op_fragments;
    logic [COUNT_W-1:0]                 ready_base;
    logic                               word_flags;
    logic [1:0]                         words_reported;
    logic                               word_ready;
    logic                               word_probe;
    logic                               word_expired;
    logic                               word_credit;
    logic                               word_unused;
    logic                               word_resend_limit;
    logic [7:0]                         word_incarnation;
    logic                               word_incarnation_later;
    logic [DESC_W-1:0]                  entry_next;
    logic [DESC_W-1:0]                  free_head;
    logic [COUNT_W-1:0]                 free_count;
    pool_flags_t                        pool;
    logic [NODE_W:0]                    ring_head;
    logic [NODE_W:0]                    ring_tail;
    logic                               ring_some;
    logic                               ring_held;
    logic [NODE_W-1:0]                  ring_head_dest;
    logic [1:0]                         ring_wait;
    logic                               pool_early;
    logic [COUNT_W-1:0]                 ready_count;
    logic                               drop_restart;
    logic                               reread_drop;
    logic                               op_retire;
    logic                               op_retire_syn;
    logic [7:0]                         op_retire_incarnation;
    logic                               op_hello;
    hello_choice_t                      op_hello_choice;
    logic [7:0]                         highest_incarnation;
    logic                               quiet;
    logic                               quiet_phase;
    logic [16:0]                        quiet_count;
    logic                               taking;
    logic [NODE_W:0]                    take_pointer;
    logic                               time_bit;
    logic [TIME_W-1:0]                  probe_tick;
    logic [8:0]                         probe_pace;
    logic [1:0]                         probe_port;
    logic [DESC_W-1:0]                  drop_pointer;
    logic [COUNT_W-1:0]                 drop_left;
    logic                               enqueue_pending;
    logic [2:0]                         enqueue_link;
    logic                               flush_pending;
    logic [2:0]                         flush_target;
    logic                               op_from_flush;
    logic                               close_fetch;
    logic [2:0]                         close_step;
    logic                               close_known;
    logic                               close_ready;
    logic [NODE_W-1:0]                  close_dest;

    // destination walk on the second port
    logic [2:0]                         walk_timer;
    logic [NODE_W-1:0]                  walk_pointer;
    logic [1:0]                         walk_delay;
    logic                               walk_busy;
    logic                               walk_collide;
    logic                               walk_due;
    logic                               check_pending;
    logic [NODE_W-1:0]                  check_dest;

    // pool and ring scrub
    logic [7:0]                         scrub_timer;
    logic                               scrub_due;
    logic [DESC_W-1:0]                  scrub_pointer;

    // sum of the fragment FIFO levels for the credit hold
    logic [2:0]                         level_link;
    logic [12:0]                        level_sum;
    logic [7:0]                         level_total;

    // outputs
    logic                               request_valid;
    logic                               hello_valid;
    logic                               release_valid;
  } pkt_state_t;

  function automatic logic seq_before(logic [SEQ_W-1:0] a, logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = b - a;
    return difference != '0 && !difference[SEQ_W-1];
  endfunction

  function automatic logic later(logic [7:0] a, logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference != 8'd0 && !difference[7];
  endfunction

  // one past the later of two incarnations, never zero
  function automatic logic [7:0] raise_past(logic [7:0] current, logic [7:0] other);
    logic [7:0] base;
    base = later(other, current) ? other : current;
    return base == 8'hFF ? 8'd1 : base + 8'd1;
  endfunction

  function automatic logic [TIME_W-1:0] from_gray(logic [TIME_W-1:0] value);
    logic [TIME_W-1:0] result;
    for (int i = 0; i < TIME_W; i++) result[i] = ^(value >> i);
    return result;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
