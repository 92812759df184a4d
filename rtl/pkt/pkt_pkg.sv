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
  localparam int POOL_CODE_W   = 53;
  localparam int NEXT_CODE_W   = 18;
  localparam int RING_CODE_W   = 18;
  localparam int ASSIGN_CODE_W = 43;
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

  // counter increments to the register port
  localparam int COUNTERS = 11;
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
    logic              spare;
    logic [2:0]        backoff;
    logic [TIME_W-1:0] probe_time;
    logic [TIME_W-1:0] wait_start;
    logic              waiting;
    logic              in_ring;
    logic [COUNT_W-1:0] length;
    logic [DESC_W-1:0] tail;
    logic [DESC_W-1:0] head;
  } dest_word1_t;

  // descriptor pool entry, 46 data bits
  typedef struct packed {
    logic [3:0]        spare;
    logic [NODE_W-1:0] dest;
    logic [TIME_W-1:0] first_time;
    logic [4:0]        words_minus_one;
    logic [SLOT_W-1:0] slot;
  } pool_entry_t;

  // assignment table entry, 36 data bits
  typedef struct packed {
    logic [2:0]        spare;
    logic [21:0]       block_tag;
    logic [NODE_W-1:0] node;
    logic              valid;
  } assign_entry_t;

  // chunk header fields, encoded once from the voted copy
  typedef struct packed {
    logic [31:0]       event_number;
    logic [15:0]       offset;
    logic [7:0]        length;
    logic [2:0]        link;
    logic              last;
  } chunk_fields_t;

  // request fields (ALLOC, or RETIRE with outstanding clear), encoded once from the voted copy
  typedef struct packed {
    logic              outstanding;
    logic [7:0]        incarnation;
    logic              syn;
    logic [4:0]        words_minus_one;
    logic [SLOT_W-1:0] slot;
    logic [SEQ_W-1:0]  seq;
    logic [NODE_W-1:0] dest;
    logic [TIME_W-1:0] first_time;
  } request_fields_t;

  // HELLO request fields
  typedef struct packed {
    logic [1:0]        command;
    logic [1:0]        port;
    logic              probe;
    logic              syn;
    logic [7:0]        incarnation;
    logic [NODE_W-1:0] node;
  } hello_fields_t;

  // memory port controls of one copy, voted at the ports
  typedef struct packed {
    logic              dest_enable;
    logic              dest_write;
    logic              dest_correct;
    logic [NODE_W-1:0] dest_address;
    logic              walk_enable;
    logic [NODE_W-1:0] walk_address;
    logic              pool_enable;
    logic              pool_write;
    logic              pool_correct;
    logic [DESC_W-1:0] pool_address;
    pool_entry_t       pool_value;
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
    logic [NODE_W-1:0] assign_address;
    logic [35:0]       assign_value;
  } memory_ports_t;

  // data path controls of one copy, voted in the wrapper
  typedef struct packed {
    logic              head_load;
    logic              head_correct;
    logic              buffer_load;
    logic              buffer_index;
    logic              buffer_header;
    logic              buffer_read;
    logic [2:0]        link;
    logic [19:0]       address;
    chunk_fields_t     chunk;
    logic              request_load;
    request_fields_t   request;
    logic              hello_load;
    hello_fields_t     hello;
    logic              release_load;
    logic [SLOT_W-1:0] release_slot;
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
    PACK_IDLE, PACK_LOAD, PACK_DECODE, PACK_LOOKUP, PACK_MATCH, PACK_CLOSE,
    PACK_CLOSE_WAIT, PACK_CHUNK, PACK_PAYLOAD, PACK_END, PACK_DISCARD
  } pack_state_t;

  typedef enum logic [4:0] {
    PATH_IDLE, PATH_INIT, PATH_RING_DATA, PATH_DEST_DATA, PATH_DECIDE, PATH_POOL_DATA,
    PATH_ALLOC, PATH_DROP, PATH_DROP_DATA, PATH_DROP_RELEASE, PATH_RETIRE, PATH_HELLO, PATH_FINISH,
    PATH_SCRUB_DATA, PATH_CORRECT, PATH_REREAD
  } path_state_t;

  typedef enum logic [2:0] {
    OP_EVENT, OP_CREDIT, OP_PAIR, OP_CHECK, OP_ENQUEUE, OP_SCRUB, OP_SEND
  } op_t;

  // protected state of one copy
  typedef struct packed {
    logic                               initialising;
    logic [DESC_W:0]                    init_count;
    logic [TIME_W-1:0]                  now;

    // links
    logic [LINKS-1:0]                   open_valid;
    logic [LINKS-1:0][SLOT_W-1:0]       open_slot;
    logic [LINKS-1:0][5:0]              open_fill;
    logic [LINKS-1:0][NODE_W-1:0]       open_dest;
    logic [LINKS-1:0][TIME_W-1:0]       open_time;
    logic [LINKS-1:0][4:0]              open_fragments;
    logic [LINKS-1:0]                   seen;
    logic [LINKS-1:0][TIME_W-1:0]       head_time;
    logic [LINKS-1:0]                   unassigned;
    logic [LINKS-1:0]                   unassigned_late;
    logic [LINKS-1:0][TIME_W-1:0]       unassigned_since;
    logic [LINKS-1:0]                   restricted;
    logic [LINKS-1:0][NODE_W-1:0]       restricted_dest;
    logic [LINKS-1:0]                   restricted_cap;
    logic [LINKS-1:0]                   cap_waiting;
    logic [LINKS-1:0]                   fragment_ready;

    // packer
    pack_state_t                        pack;
    logic [2:0]                         link;
    logic [31:0]                        event_number;
    logic [21:0]                        block_tag;
    logic [NODE_W-1:0]                  block_index;
    logic [10:0]                        bytes_left;
    logic [8:0]                         words_left;
    logic [10:0]                        offset;
    logic [NODE_W-1:0]                  dest;
    logic [4:0]                         chunk_left;
    logic [7:0]                         chunk_bytes;
    logic                               chunk_last;
    logic                               header_pending;
    logic [2:0]                         flush_link;

    // slot write buffer
    logic [1:0]                         buffer_count;
    logic                               buffer_read;
    logic                               buffer_write;

    // free slot stream
    logic                               slot_full;
    logic [SLOT_W-1:0]                  slot_value;
    logic                               slot_ready;

    // assignment table port
    logic                               assign_reading;
    logic [1:0]                         assign_delay;
    logic                               assign_scrubbing;
    logic [NODE_W-1:0]                  assign_read_address;
    logic                               assign_cancel;
    logic                               assign_writeback;
    logic [NODE_W-1:0]                  assign_writeback_address;
    logic [8:0]                         assign_scrub_timer;
    logic [NODE_W-1:0]                  assign_scrub_pointer;
    logic                               lookup_done;
    logic                               lookup_match;
    logic [NODE_W-1:0]                  lookup_node;

    // assignment stream
    logic                               range_full;
    logic                               range_ready;
    logic [32:0]                        range_block;
    logic [32:0]                        range_end;
    logic [NODE_W-1:0]                  range_node;
    logic [10:0]                        range_written;

    // destination event, credit and pair streams
    logic                               event_full;
    logic                               event_ready;
    logic [1:0]                         event_kind;
    logic [NODE_W-1:0]                  event_dest;
    logic                               credit_full;
    logic                               credit_ready;
    logic [NODE_W-1:0]                  credit_dest;
    logic [SEQ_W-1:0]                   credit_limit;
    logic                               credit_session_match;
    logic [7:0]                         credit_session;
    logic                               pair_full;
    logic                               pair_ready;
    logic [NODE_W-1:0]                  pair_dest;
    logic [7:0]                         pair_incarnation;
    logic [7:0]                         pair_peer;
    logic                               pair_syn;
    logic                               pair_probe;
    logic                               pair_known;
    logic                               pair_fresh;
    logic [1:0]                         pair_port;
    logic                               pair_event_probe;

    // destination table path
    path_state_t                        path;
    op_t                                op;
    logic [1:0]                         delay;
    logic                               last_send;
    logic [NODE_W-1:0]                  op_dest;
    logic [2:0]                         op_link;
    dest_word0_t                        word0;
    dest_word1_t                        word1;
    logic                               old_ready;
    logic [COUNT_W-1:0]                 old_length;
    pool_entry_t                        entry;
    logic [DESC_W-1:0]                  entry_next;
    logic [DESC_W-1:0]                  free_head;
    logic [COUNT_W-1:0]                 free_count;
    logic [NODE_W:0]                    ring_head;
    logic [NODE_W:0]                    ring_tail;
    logic [COUNT_W-1:0]                 ready_count;
    logic                               drop_restart;
    logic                               reread_drop;
    logic                               op_retire;
    logic                               op_retire_syn;
    logic [7:0]                         op_retire_incarnation;
    logic                               op_hello;
    hello_fields_t                      op_hello_fields;
    logic [7:0]                         highest_incarnation;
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

    // destination walk on the second port
    logic [2:0]                         walk_timer;
    logic [NODE_W-1:0]                  walk_pointer;
    logic [NODE_W-1:0]                  walk_address;
    logic [1:0]                         walk_delay;
    logic                               walk_busy;
    logic                               walk_collide;
    logic                               check_pending;
    logic [NODE_W-1:0]                  check_dest;

    // pool and ring scrub
    logic [7:0]                         scrub_timer;
    logic                               scrub_due;
    logic [DESC_W-1:0]                  scrub_pointer;

    // outputs
    logic                               request_valid;
    logic                               hello_valid;
    logic                               release_valid;
    logic                               hold;
    memory_ports_t                      memory;
    upset_report_t                      upset;
    logic [COUNTERS-1:0][5:0]           increment;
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
