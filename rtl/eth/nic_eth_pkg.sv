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

  // counter increments carried from the tx domain to the core domain in one handshake
  typedef struct packed {
    logic [1:0]  frames;
    logic [12:0] bytes;
    logic [1:0]  aborted;
    logic [1:0]  bad_heads;
    logic [1:0]  ecc_corrected;
    logic [1:0]  ecc_uncorrectable;
    logic [7:0]  syndrome;
  } tx_stats_t;

  typedef struct packed {
    logic [1:0]  frames;
    logic [12:0] bytes;
    logic [1:0]  fcs_errors;
    logic [1:0]  crc_errors;
    logic [1:0]  dropped;
  } rx_stats_t;

  // transmit control
  typedef enum logic [2:0] {
    TX_IDLE, TX_HEAD, TX_FLUSH, TX_SKIP, TX_LOAD, TX_SEND
  } tx_mode_t;

  typedef enum logic [2:0] {
    PH_IDLE, PH_PRE, PH_MAC, PH_DATA, PH_CRC, PH_PAD, PH_FCS, PH_GAP
  } tx_phase_t;

  typedef struct packed {
    tx_mode_t   mode;
    logic       pop_ok;
    logic [1:0] wait_count;
    logic       flushing;
    logic [4:0] quiet;
    logic [5:0] fetch_left;
    logic       fetch_more;
    logic       fetch_last;
    logic       r_full;
    logic       d_full;
    logic       moved;
    tx_phase_t  phase;
    tx_phase_t  phase2;
    logic [4:0] count;
    logic [4:0] hdr_index;
    logic [3:0] c_left;
    logic [1:0] c_index;
    logic [5:0] c_remaining;
    logic [4:0] pad;
    logic [8:0] frame_bytes;
    logic       aborting;
    logic       events_any;
    logic       pending_any;
    tx_stats_t  events;
    tx_stats_t  pending;
    tx_stats_t  xfer;
    logic       req;
  } tx_state_t;

  typedef enum logic [1:0] {
    BYTE_ZERO, BYTE_HDR, BYTE_DATA, BYTE_CRC
  } byte_sel_t;

  // data path moves of the serializer, decoded from the state alone
  typedef struct packed {
    byte_sel_t byte_sel;
    logic [4:0] hdr_index;
    logic      c_shift;
    logic      c_load;
    logic      crc_shift;
    logic      d_load;
    logic      hdr_load;
    logic      crc_init;
    logic      crc_update;
    logic      fcs_init;
    logic      fcs_update;
    logic      fcs_out;
    logic      tx_en;
    logic      tx_er;
  } tx_moves_t;

  typedef struct packed {
    logic      r_load;
    logic      d_load;
    logic      c_load;
    logic      c_shift;
    logic      hdr_load;
    logic [4:0] hdr_index;
    logic      crc_init;
    logic      crc_update;
    logic      crc_shift;
    byte_sel_t byte_sel;
    logic      fcs_init;
    logic      fcs_update;
    logic      fcs_out;
    logic      tx_en;
    logic      tx_er;
  } tx_ctrl_t;

  // receive control
  typedef enum logic [2:0] {
    RX_IDLE, RX_PRE, RX_FRAME, RX_END, RX_DROP
  } rx_mode_t;

  // header positions of the next byte, decoded one byte ahead
  typedef struct packed {
    logic mac;
    logic type_high;
    logic type_low;
    logic version;
    logic source;
    logic dest_high;
    logic dest_low;
    logic length_high;
    logic length_low;
    logic word_end;
    logic crc_start;
    logic crc_end_0;
    logic crc_end_4;
    logic crc_end_8;
  } rx_position_t;

  typedef struct packed {
    rx_mode_t     mode;
    logic [10:0]  pos;
    rx_position_t at;
    logic         first;
    logic         error_seen;
    logic         mac_ok;
    logic         type_ok;
    logic         version_ok;
    logic         source_ok;
    logic         dest_ok;
    logic         length_ok;
    logic         to_ack;
    logic         to_request;
    logic [3:0]   message;
    logic         high_ok;
    logic [1:0]   length_code;
    logic         overflow;
    logic         word_done;
    logic         crc_on;
    logic [1:0]   word_index;
    logic         keep_low;
    logic         keep_high;
    logic         ack_write;
    logic         request_write;
    logic         ack_close;
    logic         request_close;
    logic         closing;
    logic [3:0]   heartbeat;
    logic         events_any;
    logic         pending_any;
    rx_stats_t    events;
    rx_stats_t    pending;
    rx_stats_t    xfer;
    logic         req;
  } rx_state_t;

  typedef struct packed {
    logic fcs_first;
    logic fcs_update;
    logic crc_init;
    logic crc_update;
    logic word_shift;
    logic record_load;
    logic keep_low;
    logic keep_high;
  } rx_ctrl_t;

  // core side: handshakes and the receive clock monitor
  localparam int SILENCE_W = 7;

  typedef struct packed {
    logic                 tx_ack;
    logic                 rx_ack;
    logic                 heartbeat_seen;
    logic [SILENCE_W-1:0] silence;
    logic                 rx_clock_ok;
  } core_state_t;

  // saturating add of a 2-bit event count, so a burst never wraps a pending count
  function automatic logic [1:0] add_event(logic [1:0] count, logic event_now);
    return (event_now && count != 2'd3) ? count + 2'd1 : count;
  endfunction

  // (72,64) error classes from a syndrome, odd weight is a single error in the hsiao code
  function automatic logic syndrome_single(logic [7:0] syndrome);
    return ^syndrome;
  endfunction

  function automatic logic syndrome_double(logic [7:0] syndrome);
    return |syndrome && !(^syndrome);
  endfunction

endpackage
