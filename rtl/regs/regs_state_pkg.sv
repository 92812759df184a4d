package regs_state_pkg;

  import regs_pkg::*;

  // report channels of the log: the units' channels and the log's own
  localparam int MAX_CHANNELS = 8;

  // values synchronized by each copy, exchanged and voted
  typedef struct packed {
    logic                     sck;
    logic                     cs_n;
    logic                     mosi;
    logic [2:0]               pll_locked;
    logic [NUM_DOMAINS-1:0]   domain_reset;
    regs_status_t             status;
    logic [NUM_MONITORS-1:0]  monitor;
    logic [NUM_DOMAINS-1:0]   bus_ack;
    logic                     clock_disagree;
  } regs_synced_t;

  typedef struct packed {
    // spi slave
    logic                          sck;
    logic                          cs_n;
    logic [6:0]                    bit_count;
    logic                          is_read;
    logic                          is_write;
    logic [15:0]                   address;
    logic [31:0]                   shift;
    logic                          miso;
    logic                          decode_pending;
    logic                          read_start;
    logic                          write_pending;
    logic [1:0]                    target;
    logic [3:0]                    owner;
    logic                          settings_write;
    logic                          read_pending;
    logic [5:0]                    read_timer;

    // registers
    regs_config_t                  settings;
    logic                          unserved;
    logic                          dropped;
    logic [3:0]                    refused_domain;
    logic [15:0]                   dropped_count;

    // reset supervision
    logic [NUM_DOMAINS-1:0]        reset_request;
    logic [4:0]                    request_timer;
    logic [NUM_DOMAINS-1:0]        domain_reset;
    logic [NUM_DOMAINS-1:0]        counter_clear;

    // clock monitors, the window is also the microsecond tick of the log
    logic [6:0]                    window;
    logic                          tick;
    logic [NUM_MONITORS-1:0]       monitor_last;
    logic [NUM_MONITORS-1:0]       monitor_seen;
    logic [NUM_MONITORS-1:0]       clock_present;

    // register bus and log
    logic [NUM_DOMAINS-1:0]        bus_request;
    logic                          log_request;
    logic                          log_write;
    logic                          restart_request;
    logic [1:0]                    log_select;
    logic [6:0]                    log_index;

    // voter disagreements of the reset synchronizers
    logic                          clock_disagree;
    logic                          clocks_upset;
    logic                          registers_upset;
  } regs_state_t;

  // what the log copies take from the register port copies
  typedef struct packed {
    logic                          tick;
    logic                          log_request;
    logic                          log_write;
    logic                          restart_request;
    logic [1:0]                    log_select;
    logic [6:0]                    log_index;
    logic [NUM_DOMAINS-1:0]        counter_clear;
    logic                          clocks_upset;
    logic                          registers_upset;
  } log_command_t;

  typedef enum logic [2:0] {
    OP_IDLE, OP_READ, OP_ANSWER, OP_REPORT, OP_COUNT, OP_SCRUB, OP_CLEAR, OP_WRITE
  } log_operation_t;

  // what the answer register of the log takes
  typedef enum logic [2:0] {
    VALUE_STATUS, VALUE_ZERO, VALUE_HIGH, VALUE_LOW, VALUE_WORD
  } value_source_t;

  // what the data path writes into the counter memory
  typedef enum logic [1:0] {
    MODE_INCREMENT, MODE_KEEP, MODE_ZERO, MODE_WRITE
  } counter_mode_t;

  typedef struct packed {
    // one operation at a time on the two memories
    log_operation_t              operation;
    logic [2:0]                  step;

    // memory ports, voted at the ports
    logic                        log_read;
    logic                        log_write;
    logic                        log_scrub;
    logic [8:0]                  log_address;
    logic                        counter_read;
    logic                        counter_write;
    counter_mode_t               counter_mode;
    logic [6:0]                  counter_address;

    // checks of the words read, voted into the data path
    logic                        check_log;
    logic                        check_counter;

    // report intake
    logic [2:0]                  channel;
    logic [MAX_CHANNELS-1:0]     ready;
    logic                        report_load;
    logic [4:0]                  report_unit;
    logic [1:0]                  report_kind;
    logic                        report_bad;
    logic                        report_lost;

    // log ring
    logic [8:0]                  head;
    logic [8:0]                  tail;
    logic [9:0]                  count;
    logic [15:0]                 lost;
    logic [1:0]                  lose_count;

    // register port access
    logic                        read_pending;
    logic [1:0]                  read_select;
    logic [6:0]                  read_index;
    logic                        read_done;
    logic                        value_load;
    value_source_t               value_source;
    logic                        write_pending;
    logic                        restart_pending;

    // counter clearing and scrubbing
    logic [NUM_DOMAINS-1:0]      clear_pending;
    logic                        clear_all;
    logic [6:0]                  clear_pointer;
    logic                        recount;
    logic                        scrub_due;
    logic [8:0]                  scrub_pointer;

    // microsecond time stamp
    logic [15:0]                 time_stamp;
  } log_state_t;

endpackage
