package tag_pkg;

  localparam int TAG_W = nic_pkg::TAG_W;
  localparam int TAGS = nic_pkg::NUM_TAGS;
  localparam int COUNT_W = TAG_W + 1;
  localparam int RESERVE = nic_pkg::TAG_RESERVE;
  localparam int PORTS = nic_pkg::NUM_PORTS;

  // codeword widths
  localparam int DESCRIPTOR_W = 72;
  localparam int TIMER_W = 37;
  localparam int FREE_W = 18;
  localparam int REQUEST_W = DESCRIPTOR_W + FREE_W;
  localparam int SEND_W = 37;
  localparam int COMMAND_W = SEND_W + DESCRIPTOR_W;
  localparam int EVENT_W = 22;

  // 90 tag clocks a microsecond
  localparam int PRESCALE = 90;

  typedef enum logic [2:0] {
    OP_IDLE   = 3'd0,
    OP_ALLOC  = 3'd1,
    OP_ACK    = 3'd2,
    OP_EXPIRE = 3'd3,
    OP_SCRUB  = 3'd4,
    OP_RETIRE = 3'd5
  } op_t;

  typedef enum logic [1:0] {
    ACTION_KEEP   = 2'd0,
    ACTION_FREE   = 2'd1,
    ACTION_RESEND = 2'd2
  } action_t;

  // grant order of the round-robin arbiter
  typedef enum logic [1:0] {
    TURN_ACK     = 2'd0,
    TURN_SCAN    = 2'd1,
    TURN_REQUEST = 2'd2,
    TURN_SCRUB   = 2'd3
  } turn_t;

  // counter increments
  localparam int COUNT_ALLOCATED = 0;
  localparam int COUNT_RESENT = 1;
  localparam int COUNT_ACCEPTED = 2;
  localparam int COUNT_STALE = 3;
  localparam int COUNT_EXPIRED = 4;
  localparam int COUNT_RETIRED = 5;
  localparam int COUNTERS = 6;

  typedef struct packed {
    // initialization walk
    logic                 walking;
    logic [TAG_W-1:0]     walk_address;

    // time base
    logic [6:0]           prescale;
    logic [11:0]          now;
    logic [11:0]          now_gray;
    logic [12:0]          window_low;
    logic                 no_timeout;

    // operation
    op_t                  op;
    logic [2:0]           stage;
    logic [TAG_W-1:0]     tag;
    action_t              action;
    logic [2:0]           event_type;

    // stored bits of the pipeline's own read, loaded every cycle and used in DECIDE
    logic                 outstanding;
    logic                 ack_match;
    logic                 sweep_match;
    logic                 timed_out;
    logic                 at_limit;
    logic [7:0]           descriptor_syndrome;
    logic [6:0]           timer_syndrome;
    logic [5:0]           free_syndrome;
    logic                 descriptor_error;
    logic                 timer_error;

    // port registers for the current cycle
    logic                 table_read;
    logic                 descriptor_write;
    logic                 timer_write;
    logic                 free_write;
    logic                 free_write_scrub;
    logic [TAG_W-1:0]     free_write_address;
    logic [TAG_W-1:0]     free_write_tag;
    logic                 free_read;
    logic [TAG_W-1:0]     free_read_address;
    logic                 free_read_scrub;
    logic                 free_capture;
    logic                 scan_read;
    logic [TAG_W-1:0]     scan_address;

    // outputs for the current cycle
    logic                 command_send;
    logic                 command_free;
    logic                 event_send;
    logic                 scrub_answer;
    logic [2:0]           upset_report;
    logic [COUNTERS-1:0]  counters;

    // free list
    logic [TAG_W-1:0]     head;
    logic [TAG_W-1:0]     tail;
    logic [COUNT_W-1:0]   count;
    logic [COUNT_W-1:0]   free_tags;
    logic                 above_reserve;
    logic [1:0]           queue_count;
    logic                 queue_read;
    logic                 queue_load;

    // scanner
    logic                 phase;
    logic                 scan_pending;
    logic                 scan_use;
    logic                 scan_discard;
    logic                 scan_in_sweep;
    logic [TAG_W-1:0]     scan_result_address;
    logic                 proposal_valid;
    logic [TAG_W-1:0]     proposal_tag;

    // retire sweep
    logic                 sweep_active;
    logic [9:0]           sweep_destination;
    logic [7:0]           sweep_incarnation;
    logic                 sweep_restart;
    logic [COUNT_W-1:0]   sweep_left;

    // request word staged and decoded by each copy
    logic                 request_staged;
    logic                 request_alloc;
    logic [9:0]           request_destination;
    logic [7:0]           request_incarnation;
    logic                 request_restart;

    // arbitration and inputs
    logic                 command_room;
    logic                 event_room;
    turn_t                turn;
    logic                 pick_valid;
    turn_t                pick;
    logic [1:0]           ack_port;
    logic [1:0]           ack_words;
    logic                 stale_carry;

    // ack fields decoded by each copy when the holder fills
    logic                 ack_decoded;
    logic [TAG_W-1:0]     ack_tag;
    logic [9:0]           ack_destination;
    logic [23:0]          ack_sequence;
    logic [7:0]           ack_incarnation;
    logic [6:0]           scrub_timer;
    logic [TAG_W-1:0]     scrub_walk;
    logic                 scrub_pending;
    logic                 scrub_external;
    logic [TAG_W-1:0]     scrub_address;
  } control_t;

  localparam int CONTROL_W = $bits(control_t);

  // Single and double errors by syndrome value, as the decoders define them: a single error
  // names a column, a double error is any other nonzero syndrome. Each test is then one
  // function of the syndrome bits, which maps to fewer LUT levels than a compare with every
  // column followed by an OR of the compares.
  function automatic logic [255:0] singles64();
    for (int value = 0; value < 256; value++)
      singles64[value] = secded_pkg::secded64_error(8'(value)) != '0;
  endfunction

  function automatic logic [127:0] singles30();
    for (int value = 0; value < 128; value++)
      singles30[value] = secded_pkg::secded30_error(7'(value)) != '0;
  endfunction

  function automatic logic [63:0] singles12();
    for (int value = 0; value < 64; value++)
      singles12[value] = secded_pkg::secded12_error(6'(value)) != '0;
  endfunction

  localparam logic [255:0] SINGLE64 = singles64();
  localparam logic [127:0] SINGLE30 = singles30();
  localparam logic [63:0] SINGLE12 = singles12();
  localparam logic [255:0] DOUBLE64 = ~SINGLE64 & ~256'd1;
  localparam logic [127:0] DOUBLE30 = ~SINGLE30 & ~128'd1;
  localparam logic [63:0] DOUBLE12 = ~SINGLE12 & ~64'd1;

  function automatic logic [11:0] gray(logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  // these functions read a few fields of the whole control word
  /* verilator lint_off UNUSEDSIGNAL */

  // the decoded ack fields are compared in CHECK, so they are replaced at its end at the earliest
  function automatic logic ack_decode_enabled(control_t state);
    return state.ack_words == 2'd2 && !state.ack_decoded
        && !(state.op == OP_ACK && (state.stage == 3'd1 || state.stage == 3'd2));
  endfunction

  function automatic logic last_stage(control_t state);
    case (state.op)
      OP_ALLOC:  return state.stage == 3'd2;
      OP_RETIRE: return state.stage == 3'd1;
      OP_ACK, OP_EXPIRE, OP_SCRUB:
        return state.stage == 3'd6 || (state.stage == 3'd5 && state.action != ACTION_RESEND);
      default:   return 1'b1;
    endcase
  endfunction

  // an ALLOC encodes from the request stage in its cycle 1, which is also the cycle of the refill
  function automatic logic request_stage_open(control_t state);
    return !state.request_staged;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
