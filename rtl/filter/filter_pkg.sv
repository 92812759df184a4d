// not every constant is used by every module of the unit
/* verilator lint_off UNUSEDPARAM */
package filter_pkg;

  localparam int PORTS   = nic_pkg::NUM_PORTS;
  localparam int NODE_W  = nic_pkg::NODE_W;
  localparam int SEQ_W   = nic_pkg::SEQ_W;
  localparam int INC_W   = nic_pkg::INC_W;
  localparam int TIME_W  = nic_pkg::TIME_W;
  localparam int TAG_W   = nic_pkg::TAG_W;

  // the window holds the lowest seq not received and the 31 above it
  localparam int WINDOW   = nic_pkg::RECV_WINDOW;
  localparam int BITMAP_W = WINDOW - 1;

  localparam int QUEUE_DEPTH = 512;
  localparam int QUEUE_W     = 9;

  localparam int SCRUB_INTERVAL = 512;
  localparam int PROBE_SPACING  = 5;

  // codeword widths
  localparam int ENTRY_CODE_W  = 72;
  localparam int STATE_CODE_W  = 18;
  localparam int WINDOW_CODE_W = ENTRY_CODE_W + STATE_CODE_W;
  localparam int QUEUE_CODE_W  = 162;
  localparam int RECORD_CODE_W = 72;
  localparam int CREDIT_CODE_W = 53;
  localparam int PAIR_CODE_W   = 43;
  localparam int HELLO_CODE_W  = 30;
  localparam int NODE_CODE_W   = 18;

  // upset log memory numbers
  localparam logic [2:0] MEMORY_WINDOW = 3'd0;
  localparam logic [2:0] MEMORY_QUEUE  = 3'd1;
  localparam logic [2:0] MEMORY_STREAM = 3'd4;

  // counter increments to the register port
  localparam int COUNTERS = 14;
  localparam int CNT_DELIVERED      = 0;
  localparam int CNT_DUPLICATE      = 1;
  localparam int CNT_BEYOND         = 2;
  localparam int CNT_QUEUE_FULL     = 3;
  localparam int CNT_UNKNOWN        = 4;
  localparam int CNT_PAIR_RESTARTS  = 5;
  localparam int CNT_HELLO_SENT     = 6;
  localparam int CNT_HELLO_RECEIVED = 7;
  localparam int CNT_NAK_RECEIVED   = 8;
  localparam int CNT_STALE          = 9;
  localparam int CNT_RESYNC_DROPPED = 10;
  localparam int CNT_CORRECTED      = 11;
  localparam int CNT_UNCORRECTABLE  = 12;
  localparam int CNT_VOTER          = 13;

  // pair event types (filter to scheduler)
  localparam logic [1:0] PAIR_HELLO = 2'd1;
  localparam logic [1:0] PAIR_PROBE = 2'd2;

  // hello request commands (scheduler to filter)
  localparam logic [1:0] HELLO_SEND = 2'd0;
  localparam logic [1:0] HELLO_UP   = 2'd1;

  // window table entry, data bits of the 72-bit word
  typedef struct packed {
    logic              known;
    logic [INC_W-1:0]  incarnation;
    logic [SEQ_W-1:0]  base;
    logic [BITMAP_W-1:0] bitmap;
  } window_entry_t;

  // window table state, data bits of the 18-bit word
  typedef struct packed {
    logic [9:0]        probe_time;
    logic              probed;
    logic              sync;
  } window_state_t;

  localparam logic [11:0] STATE_AFTER_RESET = 12'h001;

  // acknowledgment queue entry: the first two header codewords of the frame and the port as an (18,12) word
  localparam int HEADER_CODE_W = 72;
  localparam int PORT_CODE_W   = 18;

  // streams to and from the scheduler and the packetizer, data bits
  typedef struct packed {
    logic [3:0]        zero;
    logic [INC_W-1:0]  session;
    logic [SEQ_W-1:0]  limit;
    logic [NODE_W-1:0] node;
  } credit_word_t;

  typedef struct packed {
    logic [1:0]        zero;
    logic [1:0]        kind;
    logic [1:0]        port;
    logic              fresh;
    logic              known;
    logic              probe;
    logic              syn;
    logic [INC_W-1:0]  peer_incarnation;
    logic [INC_W-1:0]  incarnation;
    logic [NODE_W-1:0] node;
  } pair_word_t;

  typedef struct packed {
    logic [1:0]        command;
    logic [1:0]        port;
    logic              probe;
    logic              syn;
    logic [INC_W-1:0]  incarnation;
    logic [NODE_W-1:0] node;
  } hello_word_t;

  // request kinds the window operation tells apart
  typedef enum logic [2:0] {
    KIND_OTHER, KIND_CREDIT, KIND_ASSIGN, KIND_HELLO, KIND_NAK
  } kind_t;

  typedef enum logic [2:0] {
    INTAKE_IDLE, INTAKE_TAKE, INTAKE_CHECK, INTAKE_FIX, INTAKE_FULL
  } intake_t;

  typedef enum logic [1:0] {
    REQUEST_EMPTY, REQUEST_CHECK, REQUEST_FIX, REQUEST_FULL
  } request_t;

  typedef enum logic [3:0] {
    OP_INIT, OP_IDLE, OP_WAIT, OP_LOAD, OP_CLASSIFY, OP_CHECK, OP_FIX, OP_RESTART, OP_TEST, OP_ADVANCE,
    OP_ADVANCE_CHECK, OP_COMMIT, OP_HANDOFF, OP_WRITE
  } op_state_t;

  typedef enum logic [1:0] {
    WORK_RECORD, WORK_HELLO, WORK_SCRUB
  } work_t;

  typedef enum logic [2:0] {
    OUT_NONE, OUT_DELIVER, OUT_DUPLICATE, OUT_BEYOND, OUT_STALE, OUT_UNKNOWN, OUT_RESYNC, OUT_HELLO
  } outcome_t;

  typedef enum logic [2:0] {
    FRAME_EMPTY, FRAME_ADDRESS, FRAME_LATCH, FRAME_BUILD, FRAME_FULL
  } frame_state_t;

  // memory port controls of one copy, registered and voted at the ports
  typedef struct packed {
    logic               window_enable;
    logic               window_write;
    logic               window_init;
    logic [NODE_W-1:0]  window_address;
    logic               queue_write;
    logic               queue_hello;
    logic [1:0]         queue_port;
    logic [QUEUE_W-1:0] queue_write_address;
    logic               queue_read;
    logic [QUEUE_W-1:0] queue_read_address;
  } memory_ports_t;

  // syndromes of one copy for the corrections in the data path, zero except in the clock of a correction
  typedef struct packed {
    logic [7:0] record;
    logic [5:0] hello;
    logic [7:0] entry;
    logic [5:0] state;
  } syndromes_t;

  // data path controls of one copy, voted in the wrapper
  typedef struct packed {
    logic              record_load;
    logic [1:0]        port;
    logic [3:0]        build;
    logic              hello_load;
    logic              window_load;
    logic              window_restart;
    logic              window_mark;
    logic [4:0]        mark_index;
    logic              window_advance;
    logic              window_sync_clear;
    logic              window_probe;
    logic [9:0]        now;
    logic [INC_W-1:0]  incarnation;
    logic              pair_commit;
    logic [1:0]        pair_kind;
    logic              pair_fresh;
    logic              frame_load;
    logic [NODE_W-1:0] hello_node;
    logic [INC_W-1:0]  hello_incarnation;
    logic              hello_syn;
    logic              hello_probe;
    logic              held_known;
    logic [INC_W-1:0]  held_incarnation;
  } datapath_t;

  // upset report of one copy
  typedef struct packed {
    logic              valid;
    logic              double_error;
    logic              voter;
    logic [2:0]        memory;
    logic [NODE_W-1:0] address;
    logic [7:0]        syndrome;
  } upset_report_t;

  // protected state of one copy, voted in every copy
  typedef struct packed {
    // walk, time base, quiet time and scrub
    logic                     initialising;
    logic                     tick_phase;
    logic                     quiet;
    logic [15:0]              quiet_count;
    logic [8:0]               scrub_timer;
    logic                     scrub_due;
    logic [NODE_W-1:0]        walk_pointer;

    // record intake and the fields that decide
    intake_t                  intake;
    logic [1:0]               take_port;
    logic [1:0]               word_index;
    logic                     record_bad;
    kind_t                    kind;
    logic                     syn;
    logic [NODE_W-1:0]        node;
    logic [INC_W-1:0]         incarnation;
    logic [SEQ_W-1:0]         seq;

    // hello requests
    request_t                 request;
    logic [1:0]               hello_command;
    logic [NODE_W-1:0]        hello_node;
    logic [INC_W-1:0]         hello_incarnation;
    logic                     hello_syn;
    logic                     hello_probe;
    logic [1:0]               hello_port;

    // window operation and its decision
    op_state_t                op;
    work_t                    work;
    logic                     delay;
    logic [NODE_W-1:0]        address;
    logic                     dirty;
    logic                     fresh;
    logic                     same;
    logic                     stale;
    logic                     restart;
    logic                     sync;
    logic                     probe_due;
    logic                     below;
    logic                     in_window;
    logic                     zero;
    logic                     marked;
    logic [4:0]               index;
    logic                     held_known;
    logic [INC_W-1:0]         held_incarnation;
    outcome_t                 outcome;
    logic                     probe_event;

    // acknowledgment queue and frame output
    logic [QUEUE_W:0]         queue_write_pointer;
    logic [QUEUE_W:0]         queue_read_pointer;
    frame_state_t             frame;
    logic                     frame_valid;
    logic [1:0]               frame_port;

    // stream outputs
    logic                     credit_valid;
    logic                     pair_valid;
    logic                     assign_valid;
  } filter_state_t;

  function automatic logic incarnation_later(logic [INC_W-1:0] a, logic [INC_W-1:0] b);
    logic [INC_W-1:0] difference;
    difference = a - b;
    return difference != '0 && !difference[INC_W-1];
  endfunction

  function automatic logic [TIME_W-1:0] from_gray(logic [TIME_W-1:0] value);
    logic [TIME_W-1:0] result;
    for (int i = 0; i < TIME_W; i++) result[i] = ^(value >> i);
    return result;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
