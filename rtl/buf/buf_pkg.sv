// not every constant is used by every module of the unit
/* verilator lint_off UNUSEDPARAM */
package buf_pkg;

  localparam int PORTS       = nic_pkg::NUM_PORTS;
  localparam int SLOT_W      = nic_pkg::SLOT_W;
  localparam int ADDR_W      = nic_pkg::SRAM_ADDR_W;
  localparam int CODE_W      = nic_pkg::CODE_W;
  localparam int LEVEL_W     = 10;

  // codeword widths of the streams
  localparam int SLOT_CODE_W    = 21;
  localparam int ADDRESS_CODE_W = 30;
  localparam int SEND_CODE_W    = 37;
  localparam int ENTRY_CODE_W   = 37;
  localparam int COMMAND_W      = SEND_CODE_W + CODE_W;

  // slot bitmap and the queue of free slots offered to the packetizer
  localparam int BITMAP_WORDS   = 512;
  localparam int BITMAP_SCRUB_INTERVAL = 1024;
  localparam int OFFERS         = 4;
  localparam int OFFER_PTR_W    = 2;

  // write ring and command ring between the core and sram sides
  localparam int RING_WORDS     = 512;
  localparam int RING_PTR_W     = 10;
  localparam int ENTRIES        = 32;
  localparam int ENTRY_PTR_W    = 6;
  localparam int BURST_IDLE_CLOSE = 3;

  // sends waiting for their payload
  localparam int PENDING        = 4;
  localparam int PENDING_PTR_W  = 2;

  // a port takes a record while its FIFO holds at most this many words
  localparam int PORT_LEVEL_LIMIT = 36;

  // sram timing seen from the controller registers, assumed figures of the SRAM I/O budget:
  // the read word is in dq_in from the fourth edge after the command register is loaded,
  // and the write word must be in the dq register two edges after its command
  localparam int READ_EDGES     = 4;
  localparam int RETURN_STAGES  = READ_EDGES + 3;
  localparam int WRITE_DONE_STAGES = 7;
  localparam int SRAM_SCRUB_INTERVAL = 3840;
  localparam int READ_BUFFER_LIMIT = 448;

  // upset log memory numbers
  localparam logic [2:0] MEMORY_BITMAP       = 3'd0;
  localparam logic [2:0] MEMORY_WRITE_BUFFER = 3'd1;
  localparam logic [2:0] MEMORY_READ_BUFFER  = 3'd2;
  localparam logic [2:0] MEMORY_SLOT_STATE   = 3'd3;
  localparam logic [2:0] MEMORY_STREAM       = 3'd4;
  localparam logic [2:0] MEMORY_COMMAND_RING = 3'd5;
  localparam logic [2:0] MEMORY_SRAM         = 3'd0;

  typedef struct packed {
    logic              valid;
    logic              double_error;
    logic [2:0]        memory;
    logic [ADDR_W-1:0] address;
    logic [7:0]        syndrome;
  } upset_report_t;

  // command ring entry, data bits
  typedef struct packed {
    logic [3:0]        reserved;
    logic              read;
    logic [4:0]        words_minus_one;
    logic [ADDR_W-1:0] address;
  } entry_t;

  typedef enum logic [2:0] {
    BITMAP_IDLE, BITMAP_READ, BITMAP_WAIT, BITMAP_CHECK, BITMAP_DECIDE, BITMAP_WRITE
  } bitmap_state_t;

  typedef enum logic [1:0] {
    OP_ALLOC, OP_FREE, OP_RELEASE, OP_SCRUB
  } bitmap_op_t;

  typedef enum logic [2:0] {
    RECORD_IDLE, RECORD_HEAD, RECORD_HEADER0, RECORD_HEADER1, RECORD_HEADER2, RECORD_PAYLOAD, RECORD_END
  } record_state_t;

  // record word sources of the core data path
  typedef enum logic [2:0] {
    WORD_DATA_HEAD, WORD_CONTROL_HEAD, WORD_HEADER0, WORD_HEADER1, WORD_HEADER2, WORD_PAYLOAD
  } word_source_t;

  typedef struct packed {
    // bitmap walk, allocator and free path
    logic                           init_walk;
    logic [8:0]                     scan_word;
    logic [OFFER_PTR_W-1:0]         offer_head;
    logic [OFFER_PTR_W-1:0]         offer_tail;
    logic [OFFER_PTR_W:0]           offer_count;
    bitmap_state_t                  bitmap_state;
    bitmap_op_t                     bitmap_op;
    logic [8:0]                     bitmap_word;
    logic [5:0]                     bitmap_bit;
    logic                           bitmap_read;
    logic                           bitmap_write;
    logic                           bitmap_apply;
    logic                           bitmap_clear;
    logic                           check_clean;
    logic                           check_double;
    logic                           check_full;
    logic                           check_bit_set;
    logic [5:0]                     check_free_bit;
    logic [9:0]                     scrub_timer;
    logic                           scrub_due;
    logic [8:0]                     scrub_word;
    logic [15:0]                    slots_in_use;
    logic                           free_pending;
    logic [SLOT_W-1:0]              free_slot;
    logic                           release_pending;
    logic [SLOT_W-1:0]              release_slot;

    // slot writes and the two rings
    logic                           burst_open;
    logic [4:0]                     burst_words;
    logic [ADDR_W-1:0]              burst_next;
    logic [1:0]                     burst_idle;
    logic [RING_PTR_W-1:0]          data_head;
    logic [ENTRY_PTR_W-1:0]         entry_head;
    logic [ENTRY_PTR_W-1:0]         entry_gray;
    logic                           data_room;
    logic                           entry_room_burst;
    logic                           entry_room_read;
    logic                           ring_write;
    logic [8:0]                     ring_address;
    logic                           entry_write;
    logic [4:0]                     entry_address;

    // sends waiting for their payload
    logic [PENDING_PTR_W:0]         pending_count;
    logic [PENDING_PTR_W-1:0]       pending_head;
    logic [PENDING_PTR_W-1:0]       pending_tail;
    logic [PENDING-1:0][4:0]        pending_words;
    logic                           head_moved;

    // record assembly
    record_state_t                  record_state;
    logic [1:0]                     record_port;
    logic                           record_control;
    logic [5:0]                     record_left;
    logic                           record_broken;
    logic                           record_valid;
    logic                           record_commit;
    logic                           record_abort;
    logic                           prefer_control;
    logic                           sram_ready;
  } core_state_t;

  // data path controls of the core side, voted before use
  typedef struct packed {
    logic                           offer_load;
    logic                           start_load;
    logic                           ring_load;
    logic                           entry_load;
    logic                           entry_read;
    logic [4:0]                     entry_words;
    logic                           pending_load;
    logic [PENDING_PTR_W-1:0]       pending_slot;
    logic                           word_load;
    word_source_t                   word_source;
  } core_datapath_t;

  typedef enum logic [2:0] {
    SRAM_IDLE, SRAM_INIT, SRAM_WRITE, SRAM_READ, SRAM_SCRUB, SRAM_SCRUB_WAIT, SRAM_GAP, SRAM_WRITE_LEAD
  } sram_fsm_t;

  // dq register sources
  typedef enum logic [1:0] {
    DQ_RING, DQ_WRITEBACK0, DQ_WRITEBACK1, DQ_ZERO
  } dq_source_t;

  typedef struct packed {
    logic                               initialised;
    logic [ENTRY_PTR_W-1:0]             entry_done;
    logic [RING_PTR_W-1:0]              data_done;
    logic [ENTRY_PTR_W-1:0]             entry_published;
    logic [RING_PTR_W-1:0]              data_published;
    logic [ENTRY_PTR_W-1:0]             entry_done_gray;
    logic [RING_PTR_W-1:0]              data_done_gray;

    // cleared by an sram reset
    logic                               restart;
    logic                               halted;
    sram_fsm_t                          fsm;
    logic [ADDR_W-1:0]                  address;
    logic [5:0]                         left;
    logic [RING_PTR_W-1:0]              data_written;
    logic [1:0]                         entry_settle;
    logic [ENTRY_PTR_W-1:0]             entry_issue;
    logic [RING_PTR_W-1:0]              data_issue;
    logic                               ring_read;
    logic [8:0]                         ring_address;
    logic [2:0]                         wait_count;
    logic [11:0]                        scrub_timer;
    logic                               scrub_due;
    logic [14:0]                        scrub_burst;
    logic [1:0]                         writeback_valid;
    logic [1:0][4:0]                    writeback_index;
    logic                               scrub_advance;
    logic [ADDR_W-1:0]                  pin_address;
    logic                               pin_ce_n;
    logic                               pin_we_n;
    logic                               pin_oe_n;
    logic [2:0]                         write_valid;
    logic [2:0][1:0]                    write_source;
    logic [1:0]                         ring_fetch;
    logic [RETURN_STAGES-1:0]           return_valid;
    logic [RETURN_STAGES-1:0]           return_scrub;
    logic [RETURN_STAGES-1:0]           return_last;
    logic [4:0]                         scrub_index;
    logic                               scrub_correctable;
    logic [WRITE_DONE_STAGES-1:0]       done_valid;
    logic [WRITE_DONE_STAGES-1:0]       done_last;
  } sram_state_t;

  // data path controls of the sram side, voted before use
  typedef struct packed {
    logic                               writeback_load;
    logic                               writeback_slot;
    logic                               entry_upset;
    logic                               entry_double;
    logic [6:0]                         entry_syndrome;
    logic [4:0]                         entry_index;
  } sram_datapath_t;

  function automatic logic [ENTRY_PTR_W-1:0] entry_to_gray(logic [ENTRY_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ENTRY_PTR_W-1:0] entry_from_gray(logic [ENTRY_PTR_W-1:0] value);
    logic [ENTRY_PTR_W-1:0] result;
    result[ENTRY_PTR_W-1] = value[ENTRY_PTR_W-1];
    for (int i = ENTRY_PTR_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [RING_PTR_W-1:0] ring_to_gray(logic [RING_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [RING_PTR_W-1:0] ring_from_gray(logic [RING_PTR_W-1:0] value);
    logic [RING_PTR_W-1:0] result;
    result[RING_PTR_W-1] = value[RING_PTR_W-1];
    for (int i = RING_PTR_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
