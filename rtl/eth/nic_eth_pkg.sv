package nic_eth_pkg;

  // transmit record fifo and receive record fifos
  localparam int TX_FIFO_WORDS  = 512;
  localparam int ACK_FIFO_WORDS = 512;
  localparam int REQ_FIFO_WORDS = 512;
  localparam int FILL_W         = 10;

  // frame sizes in bytes
  localparam int PREAMBLE_BYTES = 8;
  localparam int MAC_HDR_BYTES  = 14;
  localparam int MIN_FRAME      = 64;
  localparam int MAX_FRAME      = 1518;
  localparam int GAP_BYTES      = 12;
  localparam int MAX_PAYLOAD_WORDS = 32;

  // counter increments, one bit a clock each, in the order of the port counters
  localparam int TX_COUNTERS        = 4;
  localparam int TX_DATA_SENT       = 0;
  localparam int TX_CONTROL_SENT    = 1;
  localparam int TX_ABORTED         = 2;
  localparam int TX_FLUSHES         = 3;

  localparam int RX_COUNTERS        = 7;
  localparam int RX_RECEIVED        = 0;
  localparam int RX_FCS_ERRORS      = 1;
  localparam int RX_CRC_ERRORS      = 2;
  localparam int RX_IGNORED         = 3;
  localparam int RX_REJECTED        = 4;
  localparam int RX_OVERFLOWS       = 5;
  localparam int RX_ACK_RECORDS     = 6;

  // transmit control
  typedef enum logic [2:0] {
    TX_IDLE, TX_HEAD, TX_LOAD, TX_SEND, TX_SKIP, TX_FLUSH
  } tx_mode_t;

  typedef enum logic [2:0] {
    PH_IDLE, PH_PRE, PH_MAC, PH_DATA, PH_CRC, PH_PAD, PH_FCS, PH_GAP
  } tx_phase_t;

  typedef struct packed {
    tx_mode_t   mode;
    logic       flushing;
    logic [5:0] counter;
    logic       pop_ok;
    logic       word_full;
    logic       head_kind;
    logic [1:0] head_short;
    tx_phase_t  phase;
    logic [4:0] count;
    logic [1:0] header_word;
    logic       c_load;
    logic       c_loaded;
    logic       aborting;
    logic       frame_kind;
    logic [1:0] frame_short;
  } tx_state_t;

  // what the data path takes from the copies, voted once
  typedef struct packed {
    tx_phase_t  phase;
    logic [4:0] count;
    logic       c_load;
    logic       aborting;
  } tx_ctrl_t;

  // receive control
  typedef enum logic [2:0] {
    RX_IDLE, RX_PRE, RX_FRAME, RX_END, RX_DROP
  } rx_mode_t;

  // in-band status of a link up at 1000 Mb/s and full duplex, and the run of idle clocks that changes the link
  localparam logic [3:0] STATUS_GIGABIT_FULL = 4'b1101;
  localparam int         STATUS_RUN_W = 4;

  // header positions of the next byte, decoded one byte ahead
  typedef struct packed {
    logic address_end;
    logic type_end;
    logic fields_end;
    logic length_end;
    logic word_end;
    logic crc_start;
    logic crc_end_0;
    logic crc_end_4;
    logic crc_end_8;
  } rx_position_t;

  typedef struct packed {
    rx_mode_t     mode;
    logic [10:0]  pos;
    logic         error_seen;
    logic         ours;
    logic         format_ok;
    logic         addressed;
    logic         to_ack;
    logic         to_request;
    logic [1:0]   body;
    logic         overflow;
    logic         crc_on;
    logic [1:0]   word_index;
    logic         heartbeat;
    logic [STATUS_RUN_W-1:0] status_run;
    logic         phy_link;
  } rx_state_t;

  typedef struct packed {
    logic fcs_init;
    logic crc_init;
    logic crc_update;
    logic record_load;
    logic keep_low;
    logic keep_high;
  } rx_ctrl_t;

  // core side, the receive clock monitor counts ticks of 16 core clocks
  localparam int SILENCE_W = 3;
  localparam int TICK_W = 4;

  typedef struct packed {
    logic                 heartbeat_seen;
    logic [SILENCE_W-1:0] silence;
    logic                 rx_clock_ok;
  } core_state_t;

  // (72,64) error classes, from a syndrome and whether it names a column
  // a nonzero syndrome that names no column is a double error whatever its weight, because three flipped bits
  // can give an odd syndrome that no single bit has
  function automatic logic syndrome_column(logic [7:0] syndrome);
    return |secded_pkg::secded64_error(syndrome);
  endfunction

  function automatic logic syndrome_double(logic [7:0] syndrome, logic column_named);
    return |syndrome && !column_named;
  endfunction

endpackage
