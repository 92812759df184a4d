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
  localparam int QUEUE_CODE_W  = 72;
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

  // acknowledgment queue entry, data bits of the 72-bit word
  typedef struct packed {
    logic [3:0]        zero;
    logic [TAG_W-1:0]  tag;
    logic [SEQ_W-1:0]  seq;
    logic [INC_W-1:0]  peer_incarnation;
    logic              known;
    logic              probe;
    logic              syn;
    logic              hello;
    logic [1:0]        port;
    logic [NODE_W-1:0] node;
  } queue_entry_t;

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

  typedef enum logic [3:0] {
    OP_INIT, OP_IDLE, OP_WAIT, OP_SYNDROME, OP_CORRECT, OP_CLASSIFY, OP_DECIDE, OP_ADVANCE, OP_COMMIT, OP_HANDOFF,
    OP_WRITE
  } op_state_t;

  typedef enum logic [1:0] {
    WORK_RECORD, WORK_HELLO, WORK_SCRUB
  } work_t;

  typedef enum logic [2:0] {
    OUT_NONE, OUT_DELIVER, OUT_DUPLICATE, OUT_BEYOND, OUT_STALE, OUT_UNKNOWN, OUT_RESYNC, OUT_HELLO
  } outcome_t;

  typedef enum logic [2:0] {
    FRAME_EMPTY, FRAME_ADDRESS, FRAME_LATCH, FRAME_SYNDROME, FRAME_BUILD, FRAME_FULL
  } frame_state_t;

  // memory port controls of one copy, voted at the ports
  typedef struct packed {
    logic              window_enable;
    logic              window_write;
    logic              window_init;
    logic [NODE_W-1:0] window_address;
    window_entry_t     entry_change;
    window_state_t     state_change;
    logic [7:0]        entry_syndrome;
    logic [5:0]        state_syndrome;
    logic              queue_write;
    logic [QUEUE_W-1:0] queue_write_address;
    queue_entry_t      queue_value;
    logic              queue_read;
    logic [QUEUE_W-1:0] queue_read_address;
    logic [7:0]        queue_syndrome;
  } memory_ports_t;

  // data path controls of one copy, voted in the wrapper
  typedef struct packed {
    logic              record_load;
    logic [1:0]        record_port;
    logic              frame_load;
    logic              credit_load;
    credit_word_t      credit;
    logic              pair_load;
    pair_word_t        pair;
    logic              assign_load;
    logic [63:0]       assign_range;
    logic [NODE_W-1:0] assign_node;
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

  // protected state of one copy
  typedef struct packed {
    logic                     initialising;
    logic [NODE_W-1:0]        init_count;

    // time base and quiet time
    logic [TIME_W-1:0]        now;
    logic                     quiet;
    logic [15:0]              quiet_count;

    // record intake
    logic                     taking;
    logic [1:0]               take_port;
    logic [2:0]               take_words;
    logic                     word_loaded;
    logic                     word_checked;
    logic [1:0]               word_index;
    logic [7:0]               record_syndrome;
    logic [PORTS-1:0]         port_ready;
    logic                     record_full;
    logic                     record_bad;
    logic [3:0]               message_type;
    logic                     message_syn;
    logic                     message_probe;
    logic                     message_known;
    logic [NODE_W-1:0]        message_node;
    logic [INC_W-1:0]         message_incarnation;
    logic [INC_W-1:0]         message_peer;
    logic [SEQ_W-1:0]         message_seq;
    logic [TAG_W-1:0]         message_tag;
    logic [31:0]              body_first;
    logic [31:0]              body_last;

    // hello requests
    logic                     hello_ready;
    logic                     hello_loaded;
    logic [HELLO_CODE_W-1:0]  hello_code;
    logic [5:0]               hello_syndrome;
    logic                     hello_full;
    hello_word_t              hello;

    // window operation
    op_state_t                op;
    work_t                    work;
    logic [1:0]               delay;
    logic [NODE_W-1:0]        address;
    window_entry_t            entry;
    window_state_t            entry_state;
    logic [7:0]               entry_syndrome;
    logic [5:0]               state_syndrome;
    logic                     entry_single;
    logic                     entry_double;
    logic                     dirty;
    logic                     fresh;
    logic                     same;
    logic                     stale;
    logic                     restart;
    logic [SEQ_W-1:0]         offset;
    outcome_t                 outcome;
    logic                     probe_event;

    // scrub walk
    logic [8:0]               scrub_timer;
    logic                     scrub_due;
    logic [NODE_W-1:0]        scrub_pointer;

    // acknowledgment queue and frame output
    logic [QUEUE_W:0]         queue_write_pointer;
    logic [QUEUE_W:0]         queue_read_pointer;
    frame_state_t             frame;
    logic [7:0]               queue_syndrome;
    logic                     frame_valid;
    logic [1:0]               frame_port;

    // stream outputs
    logic                     credit_valid;
    logic                     pair_valid;
    logic                     assign_valid;

    memory_ports_t            memory;
    upset_report_t            upset;
    logic [COUNTERS-1:0][1:0] increment;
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
