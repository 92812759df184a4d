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

  // slot bitmap, 1,024 words of 32 slots with (39,32) check bits
  localparam int BITMAP_WORDS   = 1024;
  localparam int WORD_W         = 10;
  localparam int BIT_W          = 5;
  localparam int BITMAP_DATA_W  = 32;
  localparam int BITMAP_CODE_W  = 39;
  localparam int OFFERS         = 4;

  // write ring and command ring between the core and sram sides
  localparam int RING_WORDS     = 512;
  localparam int RING_PTR_W     = 10;
  localparam int ENTRIES        = 32;
  localparam int ENTRY_PTR_W    = 6;
  localparam int BURST_IDLE_CLOSE = 3;

  // records, each built in its own region of the read buffer: four header words, then the payload
  localparam int RECORDS        = 4;
  localparam int RECORD_PTR_W   = 2;
  localparam int REGION_W       = 6;
  localparam int HEADER_WORDS   = 4;
  localparam int READ_COUNT_W   = 3;

  // a port takes a record while its FIFO holds at most this many words
  localparam int PORT_LEVEL_LIMIT = 36;

  // sram timing seen from the controller registers, assumed figures of the SRAM I/O budget:
  // the read word is in dq_in from the fourth edge after the command register is loaded,
  // and the write word must be in the dq register two edges after its command
  localparam int READ_EDGES     = 4;
  localparam int RETURN_STAGES  = READ_EDGES + 4;
  localparam int WRITE_DONE_STAGES = 7;
  localparam int ENTRY_SETTLE   = 5;
  localparam int SRAM_SCRUB_INTERVAL = 4096;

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

  // command ring entry, data bits, of which the reserved bit is zero and is not stored
  // a write burst whose first address has a double error is discarded: its ring words are read and not written
  typedef struct packed {
    logic                    reserved;
    logic                    discard;
    logic [RECORD_PTR_W-1:0] region;
    logic                    read;
    logic [4:0]              words_minus_one;
    logic [ADDR_W-1:0]       address;
  } entry_t;

  // decoded fields that the data path hands to the copies, with even parity over the whole word
  // each register reloads every clock from a source that holds still, so a copy that finds the parity
  // wrong waits a clock instead of acting on the word
  typedef struct packed {
    logic              parity;
    logic              double_error;
    logic              outstanding;
    logic [4:0]        words_minus_one;
    logic [SLOT_W-1:0] slot;
  } command_fields_t;

  typedef struct packed {
    logic              parity;
    logic              double_error;
    logic [SLOT_W-1:0] slot;
  } release_fields_t;

  typedef struct packed {
    logic              parity;
    logic              single_error;
    logic              double_error;
    logic              full;
    logic              bit_set;
    logic [BIT_W-1:0]  free_bit;
  } bitmap_fields_t;

  typedef struct packed {
    logic                    parity;
    logic                    double_error;
    logic                    discard;
    logic [RECORD_PTR_W-1:0] region;
    logic                    read;
    logic [4:0]              words_minus_one;
    logic [ADDR_W-1:0]       address;
  } entry_fields_t;

  typedef enum logic [2:0] {
    OP_IDLE, OP_READ, OP_WAIT, OP_CHECK, OP_DECIDE, OP_WRITE
  } op_state_t;

  typedef enum logic [1:0] {
    OP_ALLOC, OP_FREE, OP_RELEASE, OP_SCRUB
  } op_t;

  typedef enum logic [1:0] {
    SEND_IDLE, SEND_READ, SEND_DRAIN
  } send_state_t;

  // voted feedback state of a core copy
  typedef struct packed {
    // bitmap walk, allocator and operation path
    logic                           init_walk;
    logic [WORD_W-1:0]              scrub_word;
    logic [8:0]                     scrub_timer;
    logic                           scrub_due;
    logic [WORD_W-1:0]              scan_word;
    logic [1:0]                     offer_head;
    logic [1:0]                     offer_tail;
    logic [2:0]                     offer_count;
    op_state_t                      op_state;
    op_t                            op;
    logic                           op_retried;
    logic                           op_apply;
    logic [WORD_W-1:0]              op_word;
    logic [BIT_W-1:0]               op_bit;
    logic [15:0]                    slots_in_use;

    // slot writes and the two rings
    logic                           burst_open;
    logic [4:0]                     burst_words;
    logic [1:0]                     burst_idle;
    logic [RING_PTR_W-1:0]          data_head;
    logic [ENTRY_PTR_W-1:0]         entry_head;

    // records
    logic                           building;
    logic                           build_control;
    logic [1:0]                     build_step;
    logic                           prefer_control;
    logic [RECORD_PTR_W-1:0]        record_head;
    logic [RECORD_PTR_W-1:0]        record_tail;
    logic [RECORD_PTR_W:0]          record_count;
    logic [RECORDS-1:0][5:0]        record_words;
    logic [RECORDS-1:0][1:0]        record_port;
    logic [READ_COUNT_W-1:0]        reads_started;
    send_state_t                    send_state;
    logic [5:0]                     send_index;
    logic [1:0]                     send_port;
    logic                           send_broken;
  } core_state_t;

  // registers of a core copy that are loaded afresh every clock, so they need no vote of their own
  typedef struct packed {
    logic                           bitmap_read;
    logic                           bitmap_write;
    logic                           bitmap_clear;
    logic                           ring_write;
    logic                           entry_build;
    logic                           entry_build_read;
    logic [4:0]                     entry_build_words;
    logic                           entry_write;
    logic                           buffer_enable;
    logic                           buffer_write;
    logic [7:0]                     buffer_address;
    logic                           buffer_last;
    logic                           buffer_stamp;
    logic                           word_valid;
    logic                           word_last;
    logic                           word_stamp;
    logic                           record_valid;
    logic                           record_last;
    logic                           record_commit;
    logic                           record_abort;
    logic                           sram_ready;
    logic                           data_room;
    logic                           entry_room;
    logic                           command_settled;
    logic                           release_settled;
    logic [ENTRY_PTR_W-1:0]         entry_gray;
    logic                           parity;
  } core_pipe_t;

  // data path controls of the core side, voted before use
  typedef struct packed {
    logic                           offer_load;
    logic                           start_load;
    logic                           ring_load;
    logic                           command_report;
    logic                           release_report;
  } core_datapath_t;

  typedef enum logic [2:0] {
    SRAM_IDLE, SRAM_INIT, SRAM_WRITE, SRAM_READ, SRAM_SCRUB, SRAM_SCRUB_WAIT, SRAM_GAP, SRAM_WRITE_LEAD
  } sram_fsm_t;

  // dq register sources
  typedef enum logic [1:0] {
    DQ_RING, DQ_WRITEBACK, DQ_ZERO
  } dq_source_t;

  // voted feedback state of an sram copy
  typedef struct packed {
    // kept across an sram reset
    logic                               initialised;
    logic [ENTRY_PTR_W-1:0]             entry_done;
    logic [RING_PTR_W-1:0]              data_done;
    logic [READ_COUNT_W-1:0]            reads_done;
    logic [RING_PTR_W-1:0]              data_published;

    // cleared by an sram reset
    logic                               restart;
    logic                               halted;
    sram_fsm_t                          fsm;
    logic                               first;
    logic [ADDR_W-1:0]                  address;
    logic [4:0]                         left;
    logic [2:0]                         entry_settle;
    logic [ENTRY_PTR_W-1:0]             entry_issue;
    logic [RING_PTR_W-1:0]              data_issue;
    logic [RING_PTR_W-1:0]              data_written;
    logic [11:0]                        scrub_timer;
    logic                               scrub_due;
    logic [14:0]                        scrub_burst;
    logic                               scrub_advance;
    logic                               writeback_valid;
    logic [4:0]                         writeback_index;
    logic [RECORD_PTR_W-1:0]            region;
    logic                               discard;
  } sram_state_t;

  // registers of an sram copy that are loaded afresh every clock or shift a delay line
  typedef struct packed {
    logic                               pin_ce_n;
    // the burst length of this clock is zero, registered by each copy a clock ahead
    logic                               left_last;
    logic                               pin_we_n;
    logic                               pin_oe_n;
    logic [2:0]                         write_valid;
    logic [2:0][1:0]                    write_source;
    logic                               ring_read;
    logic [2:0]                         ring_fetch;
    logic [RETURN_STAGES-1:0]           return_valid;
    logic [RETURN_STAGES-1:0]           return_scrub;
    logic [RETURN_STAGES-1:0]           return_last;
    logic [RETURN_STAGES-1:0][RECORD_PTR_W-1:0] return_region;
    logic [RETURN_STAGES-1:0][4:0]      return_index;
    logic [WRITE_DONE_STAGES-1:0]       done_valid;
    logic [WRITE_DONE_STAGES-1:0]       done_last;
    logic                               scrub_correctable;
    logic                               buffer_write;
    logic [RECORD_PTR_W+REGION_W-1:0]   buffer_address;
    entry_fields_t                      entry;
    logic [1:0]                         entry_shown;
    logic                               entry_take;
    logic                               entry_halt;
    logic [ENTRY_PTR_W-1:0]             entry_done_gray;
    logic [RING_PTR_W-1:0]              data_done_gray;
    logic [READ_COUNT_W-1:0]            reads_done_gray;
    logic [RING_PTR_W-1:0]              data_done;
    logic [RING_PTR_W-1:0]              data_published;
    logic                               parity;
  } sram_pipe_t;

  // data path controls of the sram side, voted before use
  typedef struct packed {
    logic                               writeback_load;
    logic                               entry_upset;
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

  function automatic logic [READ_COUNT_W-1:0] count_to_gray(logic [READ_COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [READ_COUNT_W-1:0] count_from_gray(logic [READ_COUNT_W-1:0] value);
    logic [READ_COUNT_W-1:0] result;
    result[READ_COUNT_W-1] = value[READ_COUNT_W-1];
    for (int i = READ_COUNT_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
