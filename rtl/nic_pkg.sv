// not every unit uses every constant, so unused ones are expected here
/* verilator lint_off UNUSEDPARAM */
package nic_pkg;

  // sizes
  localparam int NUM_LINKS      = 8;
  localparam int NUM_PORTS      = 4;
  localparam int NUM_TAGS       = 4096;
  localparam int TAG_W          = 12;
  localparam int TAG_RESERVE    = 16;
  localparam int NUM_NODES      = 1024;
  localparam int NODE_W         = 10;
  localparam int NUM_SLOTS      = 32768;
  localparam int SLOT_W         = 15;
  localparam int SLOT_WORDS     = 32;
  localparam int SLOT_BYTES     = 256;
  localparam int DESC_POOL      = 2048;
  localparam int DESC_W         = 11;
  localparam int SEQ_W          = 24;
  localparam int INC_W          = 8;
  localparam int TIME_W         = 12;
  localparam int AGE_W          = 16;
  localparam int RECV_WINDOW    = 32;
  localparam int FARM_WINDOW    = 512;
  localparam int FRAG_FIFO_WORDS = 512;
  localparam int FRAG_MAX_BYTES = 2040;
  localparam int CREDIT_BLOCK_WORDS = 8;
  localparam int SRAM_ADDR_W    = 20;
  localparam int DATA_W         = 64;
  localparam int CODE_W         = 72;

  // reset domains, in the order of the reset request and status bits
  localparam int NUM_RESET_DOMAINS = 10;
  localparam int RESET_CORE   = 0;
  localparam int RESET_TAG    = 1;
  localparam int RESET_SRAM   = 2;
  localparam int RESET_LINK_L = 3;
  localparam int RESET_LINK_R = 4;
  localparam int RESET_TX     = 5;
  localparam int RESET_RX0    = 6;

  // 8b/10b control characters on the link lanes
  localparam logic [7:0] K28_5_COMMA   = 8'hBC;
  localparam logic [7:0] K27_7_SOF     = 8'hFB;
  localparam logic [7:0] K29_7_EOF     = 8'hFD;
  localparam logic [7:0] K28_0_REPLAY  = 8'h1C;
  localparam logic [7:0] K28_2_CREDIT  = 8'h5C;

  // ethernet and transport
  localparam logic [15:0] ETHERTYPE_NIC = 16'h88B5;
  localparam int TRANSPORT_HDR_BYTES = 20;
  localparam logic [3:0] TRANSPORT_VERSION = 4'd1;

  typedef enum logic [3:0] {
    MSG_DATA   = 4'd1,
    MSG_ACK    = 4'd2,
    MSG_CREDIT = 4'd3,
    MSG_ASSIGN = 4'd4,
    MSG_NAK    = 4'd5,
    MSG_HELLO  = 4'd6
  } msg_type_t;

  localparam int FLAG_SYN   = 7;
  localparam int FLAG_RETRY = 6;
  localparam int FLAG_KNOWN = 5;
  localparam int FLAG_PROBE = 4;

  // fragment FIFO header word (link to packetizer), data bits
  typedef struct packed {
    logic [3:0]  reserved;
    logic [11:0] arrival;
    logic [15:0] length;
    logic [31:0] event_number;
  } frag_header_t;

  // chunk header word in an SRAM slot, data bits
  typedef struct packed {
    logic [3:0]  reserved;
    logic        last;
    logic [2:0]  link;
    logic [7:0]  length;
    logic [15:0] offset;
    logic [31:0] event_number;
  } chunk_header_t;

  // tag descriptor, data bits of the 72-bit descriptor codeword
  typedef struct packed {
    logic [INC_W-1:0]  incarnation;
    logic              syn;
    logic [4:0]        words_minus_one;
    logic [SLOT_W-1:0] slot;
    logic [SEQ_W-1:0]  seq;
    logic [NODE_W-1:0] dest;
    logic              outstanding;
  } tag_desc_t;

  // send word (tag engine to buffer manager), carried beside the descriptor codeword
  typedef struct packed {
    logic              reserved;
    logic              retry;
    logic [AGE_W-1:0]  age;
    logic [TAG_W-1:0]  tag;
  } send_word_t;

  // destination event (tag engine to scheduler)
  typedef enum logic [2:0] {
    DEST_EVENT_ACKED   = 3'd1,
    DEST_EVENT_RESENT  = 3'd2,
    DEST_EVENT_DROPPED = 3'd3,
    DEST_EVENT_RETIRED = 3'd4
  } dest_event_t;

  // tx record head word, data bits
  localparam logic [7:0] RECORD_MARK = 8'hA5;
  typedef enum logic [1:0] {
    RECORD_DATA    = 2'd0,
    RECORD_CONTROL = 2'd1
  } record_kind_t;

  typedef struct packed {
    logic [7:0]        mark;
    logic [35:0]       reserved;
    logic [1:0]        kind;
    logic [5:0]        payload_words;
    logic [TAG_W-1:0]  tag;
  } record_head_t;

endpackage
/* verilator lint_on UNUSEDPARAM */
